# Physical flow through detailed placement, on OpenROAD-flow-scripts

FTM_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= $(FTM_ROOT)/build/flow
NUM_CORES  ?= 8
# From the clock tree on, the stages run alone on the machine
ROUTE_CORES ?= 12
# Detailed routing peaked at 43.5 GB with 12 threads in the first full pass, on a 48 GB machine
DRT_CORES   ?= 10
# The ECO's session
export ECO_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin; SDF* stays usable so that the swapped scan flops can be sized.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FTM_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	RESULTS_DIR=$(FLOW_BUILD)/results \
	LOG_DIR=$(FLOW_BUILD)/logs \
	REPORTS_DIR=$(FLOW_BUILD)/reports \
	OBJECTS_DIR=$(FLOW_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts grt route finish check-floorplan check-constraints check-scan check-scan-fail placed-image flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts grt finish:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) $@

# Detailed route, the routed-database ECO in a session of its own (flow/eco.sh), then fill
route:
	$(ORFS) NUM_CORES=$(DRT_CORES) 5_2_route
	$(FTM_ROOT)/flow/eco.sh $(FLOW_BUILD)/results $(ORFS)
	$(ORFS) NUM_CORES=$(DRT_CORES) route

# Any ORFS target, such as orfs-do-2_3_floorplan_tapcell to run one step again
orfs-%:
	$(ORFS) $*

# Own checks on the placed database
PLACED_DB = $(FLOW_BUILD)/results/3_place.odb
CHECK_LIBS = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,L R SL,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
	$(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram_256x128,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

check-floorplan:
	cd $(FTM_ROOT) && openroad -python -exit flow/check_floorplan.py $(PLACED_DB) --config flow/config.mk

check-constraints:
	cd $(FTM_ROOT) && FTM_DB=$(PLACED_DB) FTM_SDC=constraints/ftm_func.sdc LIB_FILES="$(CHECK_LIBS)" \
		openroad -no_init -threads $(NUM_CORES) -exit flow/check_constraints.tcl

# Own scan chain checks on the final database; flow/scan_stitch.tcl builds the chains at the clock-tree step
SCAN_DB    ?= $(FLOW_BUILD)/results/6_final.odb
SCAN_BUILD ?= $(FTM_ROOT)/build/scan

check-scan:
	cd $(FTM_ROOT) && openroad -python -exit tools/check_scan_chains.py $(SCAN_DB)

# The chain check must fail on copies of SCAN_DB with one scan input cut and with a lockup latch taken out
check-scan-fail:
	cd $(FTM_ROOT) && tools/check_scan_fail.sh $(SCAN_DB) $(SCAN_BUILD)

# save_image fails headless on this machine (GUI-0078), so the picture is drawn from the database
placed-image:
	cd $(FTM_ROOT) && openroad -python -exit flow/placed_image.py $(PLACED_DB) $(FLOW_BUILD)/placed.png

flow-clean:
	rm -rf $(FLOW_BUILD)
