# Gate-level simulations of the netlist: scan shift and four-state reset

NETLIST ?= build/flow/results/6_final.v
CHAINS  ?= build/flow/results/scan_chains.txt
SIM_DIR := build/sims

.PHONY: scan-sim scan-sim-fail reset-sim reset-sim-fail

scan-sim:
	$(PYTHON) tools/scan_sim.py --netlist $(NETLIST) --chains $(CHAINS) --work $(SIM_DIR)/scan

# Chain 5 has one SI tied low in a copy of the netlist, so the run must report a mismatch (exit 1).
scan-sim-fail:
	$(PYTHON) tools/scan_sim.py --netlist $(NETLIST) --chains $(CHAINS) --work $(SIM_DIR)/scan_fail \
		--break-chain 5; test $$? -eq 1

reset-sim:
	$(PYTHON) tools/reset_sim.py --netlist $(NETLIST) --work $(SIM_DIR)/reset

# Two runs that must report unknown control outputs (exit 1): one in which the resets are never
# asserted, and one on a copy of a flat netlist in which the irq flop holds its own value.
reset-sim-fail:
	mkdir -p $(SIM_DIR)
	$(PYTHON) tools/reset_sim.py --netlist $(NETLIST) --work $(SIM_DIR)/reset_fail --no-reset; \
		test $$? -eq 1
	$(PYTHON) tools/reset_sim.py --netlist $(NETLIST) --work $(SIM_DIR)/reset_cut --cut-output irq \
		| tee $(SIM_DIR)/reset_cut.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^irq .*UNKNOWN" $(SIM_DIR)/reset_cut.log
