# ORFS design configuration for ftm_top on asap7

FTM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Design
export PLATFORM         = asap7
export DESIGN_NAME      = ftm_top
export DESIGN_NICKNAME  = ftm
export VERILOG_FILES   ?= $(sort $(wildcard $(FTM_ROOT)/rtl/*.sv))
# The flow times with the functional constraints alone: the scan exceptions of ftm_func.sdc would stop
# hold repair on the chains
export SDC_FILE         = $(FTM_ROOT)/constraints/ftm_func_common.sdc
# POST_CTS_TCL reads the SDC again, when SDC_FILE is no longer set
export FTM_SDC          = $(SDC_FILE)
export NUM_CORES       ?= 4

# SRAM macros, kept as black boxes in synthesis
FTM_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS  = $(foreach m,$(FTM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(FTM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SYNTH_BLACKBOXES = $(FTM_MACROS)

# Libraries and corners
# LVT first: it gives the flops and clock buffers. SLVT stays within the specification's share.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 888.889
# The stock adder map and ABC's default flow leave the Booth trees short of the core period at SS.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
# The IFFT twiddle tables are ROMs mapped to logic; the largest holds 13,056 bits.
export SYNTH_MEMORY_MAX_BITS  = 16384
export SYNTH_CANONICALIZE_TCL = $(FTM_ROOT)/flow/synth_canonicalize.tcl

# Floorplan
export FTM_BAND_HEIGHT   = 25.92
# Sized at the first synthesis for 52% utilization: 16,170 um2 of cells and 7,561 um2 of SRAM
# over 624 rows by 5,016 sites, with the die 1.6 times as wide as it is tall.
export DIE_AREA         ?= 0 0 273.024 170.64
export CORE_AREA        ?= 1.08 1.08 271.944 169.56
export FOOTPRINT_TCL     = $(FTM_ROOT)/flow/io.tcl
export POST_FLOORPLAN_TCL = $(FTM_ROOT)/flow/scan_swap.tcl
# Macros by script; the through-bus band after the taps, since the macro placer refuses fixed cells
export MACRO_PLACEMENT_TCL = $(FTM_ROOT)/flow/floorplan.tcl
export POST_TAPCELL_TCL  = $(FTM_ROOT)/flow/band.tcl
export PDN_TCL           = $(FTM_ROOT)/flow/pdn.tcl
export POST_PDN_TCL      = $(FTM_ROOT)/flow/pdn_vias.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY     = 0.65
# band.tcl buffers every port at floorplan, so that the through-bus buffers stand in the band
export DONT_BUFFER_PORTS = 1
export POST_DETAIL_PLACE_TCL = $(FTM_ROOT)/flow/post_place.tcl

# Clock tree: port budgets follow the built tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
# SRAM clock pins and the band flops are taken off before the tree and put back after it
export PRE_CTS_TCL       = $(FTM_ROOT)/flow/cts.tcl
# SLVT tree buffers keep the insertion delay under 350 ps across the die
# Without -no_insertion_delay the builder puts the 16 clock gates on a tree of their own and pads the
# register tree above them by 17 buffers; post_cts.tcl taps the gates into the register tree instead.
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                           -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL
export POST_CTS_TCL      = $(FTM_ROOT)/flow/post_cts.tcl
# Setup repair, then hold repair with the multiplier and band nets held
export PRE_GLOBAL_ROUTE_TCL = $(FTM_ROOT)/flow/grt.tcl
# grt.tcl splits nets of this many loads or more before the global-route repair
export FTM_SPLIT_LOADS   = 64
export HOLD_SLACK_MARGIN = 10
# The route stage drops HOLD_SLACK_MARGIN, and the routed-database ECO (flow/eco.sh) repairs to the
# same margin
export FTM_HOLD_MARGIN   = $(HOLD_SLACK_MARGIN)
# The routed-database ECO's hold target in ps, for the difference between its extraction and sign-off's
export FTM_ECO_HOLD_MARGIN = 4
# SLVT recovery in the routed-database ECO: SLVT cells with this much setup slack (ps) go to LVT until
# this share of the logic cells is SLVT (the specification allows 28%); a path through a recovered cell
# keeps the given setup slack (ps)
export FTM_ECO_SLVT_SHARE = 0.27
export FTM_ECO_SLVT_SLACK = 40
export FTM_ECO_SLVT_KEEP  = 20

# Fill
# The band's hard blockages go before filler placement, so that its rows get fillers and their wells taps
export PRE_FILLCELL_TCL  = $(FTM_ROOT)/flow/fill.tcl

# Final report and GDS
export PRE_FINAL_REPORT_TCL = $(FTM_ROOT)/flow/final.tcl
# The register files ship no layout
export GDS_ALLOW_EMPTY   = fake.*
