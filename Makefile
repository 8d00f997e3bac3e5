# Dalaman-FTM: model, bench, flow and sign-off entry points

SHELL     := /bin/bash
PYTHON    ?= python3
SIGNOFF   ?= signoff
CONFIG    := signoff/ftm.toml
JOBS      ?= 8
PLACED    := build/flow/results/3_place.odb

include flow/flow.mk
include tools/sims.mk

.PHONY: ci cases check-cases unit model-test bench mutants early signoff gds signoff-run \
	check-clock-ss check-clock-ff check-cells test-own-checks

# the test command of the README
ci:
	tools/ci_steps.sh

UNIT_VECTORS := ifft firstpath timebase window

cases:
	$(PYTHON) model/gen_cases.py
	for name in $(UNIT_VECTORS); do $(PYTHON) model/unit_vectors/$$name.py || exit 1; done

# the committed cases equal what the model writes now
check-cases:
	rm -rf build/cases && $(PYTHON) model/gen_cases.py --out build/cases
	for name in $(UNIT_VECTORS); do $(PYTHON) model/unit_vectors/$$name.py --out build/cases/unit_$$name || exit 1; done
	diff -r tests/cases build/cases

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
