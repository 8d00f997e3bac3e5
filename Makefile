# Dalaman-FTM: model, bench, flow and sign-off entry points

SHELL     := /bin/bash
PYTHON    ?= python3
SIGNOFF   ?= signoff
CONFIG    := signoff/ftm.toml
JOBS      ?= 8
PLACED    := build/flow/results/3_place.odb

include flow/flow.mk
include tools/sims.mk

.PHONY: ci cases crossing-bounds check-cases proofs unit model-test bench mutants early signoff gds signoff-run \
	check-clock-ss check-clock-ff check-cells test-own-checks check-short-gaps check-short-gaps-fail

# the test command of the README
ci:
	tools/ci_steps.sh

UNIT_VECTORS := ifft firstpath timebase window

cases:
	$(PYTHON) model/gen_cases.py
	for name in $(UNIT_VECTORS); do $(PYTHON) model/unit_vectors/$$name.py || exit 1; done

# Crossing bounds against the source's change interval, and a copy with the read pointer bounded by
# the phy period, which must fail
crossing-bounds:
	$(PYTHON) tools/check_crossing_bounds.py constraints/ftm_func_common.sdc
	mkdir -p build/crossing-bounds
	sed 's/^\(set_max_delay -ignore_clock_latency\) 888.889 \(-through \$$phy_synchronizers\)/\1 1562.5 \2/' \
		constraints/ftm_func_common.sdc >build/crossing-bounds/phy_period.sdc
	grep -q '1562.5 -through .phy_synchronizers' build/crossing-bounds/phy_period.sdc
	if $(PYTHON) tools/check_crossing_bounds.py build/crossing-bounds/phy_period.sdc >build/crossing-bounds/phy_period.log; \
		then echo 'MISS: the read pointer bounded by the phy period passed'; exit 1; \
		else echo 'caught: the read pointer bounded by the phy period fails'; tail -n 1 build/crossing-bounds/phy_period.log; fi

# the committed cases equal what the model writes now
check-cases:
	rm -rf build/cases && $(PYTHON) model/gen_cases.py --out build/cases
	for name in $(UNIT_VECTORS); do $(PYTHON) model/unit_vectors/$$name.py --out build/cases/unit_$$name || exit 1; done
	# folders that the model writes; tests/cases also holds hand-written inputs
	for dir in build/cases/*; do diff -r tests/cases/$${dir##*/} $$dir || exit 1; done

# formal proofs of tests/cases/proofs, each also run on a broken copy
proofs:
	$(MAKE) -C tests/cases/proofs OUT=$(CURDIR)/build/proofs

# unit benches of tb/unit/ under Verilator
unit:
	tools/unit_benches.sh

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

early: $(PLACED)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACED) --out build/signoff/early

# Layout to GDS, sign-off in both modes and the own checks
FINAL_DB   := build/flow/results/6_final.odb
FINAL_SPEF := build/flow/results/6_final.spef

signoff:
	tools/signoff_steps.sh

gds: place
	$(MAKE) -f flow/flow.mk cts grt route finish

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS)

check-clock-ss check-clock-ff: check-clock-%:
	openroad -python -exit -no_init -threads 2 tools/check_clock.py --corner $* --spef $(FINAL_SPEF) \
		$(FINAL_DB) constraints/ftm_func.sdc

check-cells:
	openroad -python -exit -no_init tools/check_cells.py $(FINAL_DB)

test-own-checks:
	DB=$(FINAL_DB) SDC=constraints/ftm_func.sdc WORK=build/clockcheck/test tools/test_own_checks.sh

# Gaps at short edges on M1-M3, M8 and M9 of the whole GDS, which the kit's deck does not measure, and
# the check on the layouts of tests/cases/short_gaps, each of which must give its verdict
check-short-gaps:
	$(PYTHON) tools/check_short_gaps.py build/flow/results/6_final.gds

check-short-gaps-fail:
	$(PYTHON) tools/test_short_gaps.py build/short_gaps_test

# SRAM clock edges against accesses on the workload run, and the tool's broken copies
.PHONY: sram-access sram-access-fail
sram-access:
	tools/power/sram_access.sh rtl build/power

sram-access-fail:
	tools/power/sram_access_fail.sh rtl build/power_fail

# Hand-off views into build/handoff, each read back, the read-backs' broken-copy tests and the hold report.
# MODE_SDCS names each mode's SDC files (comma-separated when a mode has several).
MODE_SDCS   ?= func=constraints/ftm_func.sdc shift=constraints/ftm_shift.sdc
FINAL_GDS   := build/flow/results/6_final.gds
HANDOFF     := build/handoff
BAND_HEIGHT := $(shell sed -n 's/^export FTM_BAND_HEIGHT *= *//p' flow/config.mk)
HANDOFF_ENV  = FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF) FINAL_GDS=$(FINAL_GDS) MODE_SDCS='$(MODE_SDCS)' \
	HANDOFF=$(HANDOFF) BAND_HEIGHT=$(BAND_HEIGHT) FLOW_HOME=$(FLOW_HOME) THREADS=2

.PHONY: handoff handoff-views handoff-fail hold-report

handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-fail
	$(HANDOFF_ENV) HOLD_WORK=$(HANDOFF)/hold HOLD_COMMAND="make handoff" tools/handoff/hold_report.sh $(HANDOFF)/hold-report.rst

handoff-views:
	$(HANDOFF_ENV) tools/handoff/handoff.sh

handoff-fail:
	$(HANDOFF_ENV) tools/handoff/handoff_fail.sh

# The committed hold report, from the final database; HOLD_NOTE adds a sentence on the run
HOLD_REPORT ?= runs/hold-report.rst
HOLD_NOTE   ?=
hold-report:
	$(HANDOFF_ENV) HOLD_WORK=$(HANDOFF)/hold-report HOLD_NOTE='$(HOLD_NOTE)' tools/handoff/hold_report.sh $(HOLD_REPORT)
