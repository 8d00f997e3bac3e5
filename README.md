# Dalaman-FTM

Dalaman-FTM is the fine timing measurement engine of a Wi-Fi 7 access point SoC. It takes the PHY's
channel estimates of four receive chains, windows them, turns each chain into an impulse response with a
512-point IFFT, finds the earliest path and its fractional delay, and time-stamps every ranging frame in
picoseconds against a counter locked to the PHY's sample clock. It pairs those times with the MAC's
descriptors in 256 session records, computes the round-trip time and reports to the MAC. It is one flat
ASAP7 block (level `ftm`, top module `ftm_top`) with 13 SRAMs and five clocks, core_clk at 1.125 GHz,
in two modes, `func` and scan shift (`shift`).

![routed layout](runs/routed.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the
integration notes in `doc/integration.rst`, the design reviews in `doc/design_review.rst`, and the
sign-off setup, own scripts and the proofs of the timing exceptions in `doc/signoff.rst`. Every run that
decided something has its record in `runs/`.

## Status

Not signed off, and not released. The RTL is frozen at commit 7660eae: the frozen RTL of 7e3b1c9 plus one
change, justified by the first full pass's setup miss, that takes the software request into core_clk
before it steers the session record.

Figures come from the second closure run (runs/closure-run-2.rst): RTL of 7660eae, rebuilt from an empty
build folder, the tree and global route on commit b42342d, the ECO and final stages on d70a926, sign-off
by `signoff run signoff/ftm.toml --record -j 10` at commit d70a926. That run ended `SIGNOFF FAIL` with 25 checks passing (routing, drc, lvs, ir, crossings, sdc, constrained and exceptions among them); slack failed, clocks and electrical are open. Setup
now passes; hold in the band, one slew pin and the own core_clk skew and SRAM lead miss. Each miss
stands in `signoff/pending` with its figure and cause.

| Target (the specification's) | Measured | Source |
|---|---|---|
| Setup at SS, TT and FF, both modes | met in func and shift at every corner (the ECO swapped 12 cells for -0.7 ps) | signoff slack |
| Hold at SS, TT and FF, both modes | func: -44.5 ps at FF, -21.0 at SS, on up to 93 through-bus inputs; shift: -53.9 ps at FF, -35.5 at SS, on up to 146 band chain links | signoff slack |
| Hold buffers under 10% of cell area | 4,731 buffers, 1.94% of logic-cell area | tools/check_cells.py |
| Skew 80 ps per domain, SRAM pins included | core_clk 99.2 ps at SS, 72.9 at FF; ctl, phy, mac, fab 28.2, 28.9, 44.2, 77.8 at SS | tools/check_clock.py |
| core_clk against ctl_clk, 80 ps | ctl_clk +6.9 ps at SS, -7.0 at FF | tools/check_clock.py |
| Insertion delay 350 ps | core_clk 324.5 ps at SS; others 109 to 271 | tools/check_clock.py |
| SRAM clock pins 0 to 40 ps ahead at SS | core_clk SRAMs -37.7 (IFFT stage 3's RAM, behind its clock gate) to +21.3 ps, the record RAMs -0.0 and +1.9; phy +17.5, mac +31.5 | tools/check_clock.py |
| Through-bus port registers within 50 ps of their mean | 42.1 ps at SS, 22.2 at FF | tools/check_clock.py |
| SLVT at most 28% of cells | 27.43% of logic cells | tools/check_cells.py |
| Static IR drop 3% per rail, 4 mW per SRAM | VDD 2.24% (15.7 mV), VSS 1.40% (9.8 mV), at 148 mW | signoff ir, power |
| DRC, LVS | no judged DRC marker (76,179 in 18 rule classes that stock blocks also break); LVS clean | signoff drc, lvs |
| Routing | 0 router violations after eight passes, 772,105 um of wire; the sign-off routing check passes | signoff routing |
| Slew, capacitance | one pin over, `scan_in_19_buffer/A` at 0.3315 ns at SS (limit 0.32); the `scan_mode` net passes; clock slew up to 161.8 ps at TT on 92 band flop clock pins (limit 60) | signoff electrical, clocks |
| 24 scan chains within 5% | 24 chains of 662 to 663 flops, spread 0.15%, 4 lockup latches | tools/check_scan_chains.py |
| Scan shift through every chain | 24 chains pass on the routed netlist; the copy with one chain cut fails | tools/scan_sim.py |
| No control output unknown after reset | 9 control outputs known after reset on the routed netlist, `mac_rpt_last` among them | tools/reset_sim.py |
| Last tone out of ingress to last report word, 1,300 cycles | 755 (an upper bound, measured at the ports) | signoff bench |
| One received frame at the PHY's maximum rate, 2,100 cycles | 2,057 | signoff bench, `workload` |
| Outline, die area at most 46,600 um2 | 273.024 x 170.64 um, 46,588.8 um2; 56.0% of the core used | config, tools/check_cells.py |
| Mutants: 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | signoff mutants |
| Coverage, 90% of lines and branches | 97.9% of lines, 96.4% of branches | signoff coverage |

The cell count is 127,045 at synthesis against the plan's 48,000; the specification's Budgets, Outline
gives the count by unit and why the IFFT keeps 512 points.

## Tools

The project needs these installed tools, all on the `chip` machine image: `signoff` (the sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, KLayout, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices, and Python 3 with NumPy.
CI installs pytest from PyPI.

## Test command

    bash .ci/run

It runs `make ci`: the model's tests, a check that the committed cases equal what the model writes, the
formal proofs, `signoff run signoff/ftm.toml --only lock,design,bench,coverage`, the mutants check, the
flow through detailed placement, `signoff run --early` on the placed database, and the own floorplan and
constraint checks. It closes with `ci: N passed, N failed`.

`make signoff` rebuilds the layout to GDS, runs `signoff run signoff/ftm.toml` in both modes at SS, TT
and FF, then the own scripts of `doc/signoff.rst` with their bad-input tests, and builds the hand-off
views into `build/handoff/` (`make handoff`). In the second closure run the stages to GDS took about 4 h
40 min (detailed routing 2 h 31 min at 10 threads, 43.2 GB at its peak) and the sign-off about 40 min.

## Closed and open

Closed:
- Full-size RTL of every unit, its specification, interface specification, integration notes and review
  tables in `doc/`, frozen at 7660eae.
- Bit-accurate Python reference model (`model/`) that writes the bench's cases (`tests/cases/`).
- Top-level bench with eleven runs that passes on the RTL and, under `signoff gatesim`, on the synthesized
  and routed netlists; mutants 29 of 30 and 20 of 20, the last survivor (the weight RAM enable stuck
  high) answered by a k-induction proof in `tests/cases/proofs`; coverage 97.9% and 96.4%.
- Constraints by mode, with a reason above every exception and the proofs of those inside one clock in
  `doc/signoff.rst`; sdc passes.
- The power grid with narrow via stacks; routing to zero violations in both closure runs.
- Setup in both modes at every corner, through the threshold-swap ECO on the routed database
  (`flow/eco.sh`, `flow/eco.tcl`, `flow/eco_apply.tcl`), which changes no wire.
- The `scan_mode` net's slew, and the record SRAM's clock (from 84 ps late to on the register mean).
- core_clk insertion (324.5 ps at SS), and skew at FF (72.9 ps).
- 24 scan chains, and the shift and reset simulations of the routed netlist.
- Hand-off views of the first closure run with their read-backs and broken-copy tests (`make handoff`),
  and the hold report by mode and corner (`make hold-report`, runs/hold-report.rst). Neither was
  rebuilt on the second closure run.
- CI: a dry run of `.ci/run` in a fresh clone at commit a6fa8aa with an empty HOME ended
  `ci: 9 passed, 0 failed`. It was not run again; the later commits change the flow after placement,
  the ECO, the sign-off configuration's crossing entries and the documents.

Open (each with its figure in `signoff/pending`):
- Hold in the band: func -44.5 ps at FF on through-bus inputs and shift -53.9 ps at FF on band chain
  links, both worse than in the first closure run (-4.9 and -15.1). The tree stage's stray-flop pass
  moved 112 band flops to other fab_clk leaves, where only the few strays across the band should move,
  and the band's chains were stitched before the tree. The band takes no hold buffer.
- Slew of 0.3315 ns (limit 0.32) on one scan port buffer's input, and clock slew up to 161.8 ps at TT on
  92 band flop clock pins, from the same stray-flop moves.
- core_clk skew at SS (99.2 ps) and SRAM lead (-37.7 ps): the IFFT stage 3 gated tree and its RAM.
  Three attempts in all (SRAM taps, leaf moves in an ECO, hang by arrival from the clock pin) have
  moved the record RAM onto the mean but not this gated tree.
- Release 1.0 has not been made: `make signoff` has not passed from a clean checkout.
