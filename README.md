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

Figures come from the closure run (runs/closure-run.rst): RTL of 7660eae, flow of 7a3aea1 to a6fa8aa,
sign-off by `signoff run signoff/ftm.toml --record -j 10` at commit a6fa8aa plus the crossing entry for
the scan outputs. That run ended `SIGNOFF FAIL` with 18 checks passing. Slack, electrical, the clock
slew of one pin and the own core_clk skew and SRAM lead checks miss; crossings then passed with the
scan_out entry
(`--only crossings`); drc, lvs, ir, routing, sdc and constrained failed only because their pending rows
no longer covered anything, and those rows are gone. Each remaining miss stands in `signoff/pending`
with its figure and cause.

| Target (the specification's) | Measured | Source |
|---|---|---|
| Setup at SS, TT and FF, both modes | func: -10.8 ps at SS on 2 endpoints (`u_session/op_slot` to `diff_late`), met at TT and FF; shift met | signoff slack |
| Hold at SS, TT and FF, both modes | func: -4.9 ps at FF on 13 through-bus inputs, met at SS and TT; shift: -15.1 ps at FF on 41 band chain links, -0.6 ps at SS on 1 | signoff slack |
| Hold buffers under 10% of cell area | 5,729 buffers, 2.34% of logic-cell area | tools/check_cells.py |
| Skew 80 ps per domain, SRAM pins included | core_clk 122.2 ps at SS, 108.4 at FF; ctl, phy, mac, fab 24.5, 28.2, 49.6, 72.7 at SS | tools/check_clock.py |
| core_clk against ctl_clk, 80 ps | ctl_clk +11.2 ps at SS, -3.8 at FF | tools/check_clock.py |
| Insertion delay 350 ps | core_clk 336.6 ps at SS; others 106 to 272 | tools/check_clock.py |
| SRAM clock pins 0 to 40 ps ahead at SS | core_clk SRAMs -84.4 (`u_session/u_record_high`) to +37.8 ps; phy +17.9, mac +28.4 | tools/check_clock.py |
| Through-bus port registers within 50 ps of their mean | 36.6 ps at SS, 21.3 at FF | tools/check_clock.py |
| SLVT at most 28% of cells | 27.24% of logic cells | tools/check_cells.py |
| Static IR drop 3% per rail, 4 mW per SRAM | VDD 2.24% (15.7 mV at the reports RAM), VSS 1.40%, at 147.7 mW | signoff ir, power |
| DRC, LVS | no judged DRC marker (76,506 in 19 rule classes that stock blocks also break); LVS clean | signoff drc, lvs |
| Routing | 0 router violations after nine passes, 772,899 um of wire | signoff routing |
| Slew, capacitance | slew up to 0.52 ns on 11 reset-synchronizer pins fed by the `scan_mode` buffer; clock slew 76.7 ps at TT on one band flop (limit 60) | signoff electrical, clocks |
| 24 scan chains within 5% | 24 chains of 662 to 663 flops, spread 0.15%, 4 lockup latches | tools/check_scan_chains.py |
| Scan shift through every chain | 24 chains pass on the routed netlist; the copy with one chain cut fails | tools/scan_sim.py |
| No control output unknown after reset | 9 control outputs known after reset on the routed netlist | tools/reset_sim.py |
| Last tone out of ingress to last report word, 1,300 cycles | 755 (an upper bound, measured at the ports) | signoff bench |
| One received frame at the PHY's maximum rate, 2,100 cycles | 2,057 | signoff bench, `workload` |
| Outline, die area at most 46,600 um2 | 273.024 x 170.64 um, 46,588.8 um2; 56.2% of the core used | config, tools/check_cells.py |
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
views into `build/handoff/` (`make handoff`). It takes about four hours, and detailed routing needs about
42 GB at 10 threads.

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
- The power grid with narrow via stacks: routing to zero violations, and DRC, LVS, IR and routing pass.
- Through-bus band sized for slew and capacitance, with fillers and taps in every row.
- 24 scan chains, and the shift and reset simulations of the routed netlist.
- Hand-off views of the closure run with their read-backs and broken-copy tests (`make handoff`, all
  fourteen read-backs pass), and the hold report by mode and corner (`make hold-report`,
  runs/hold-report.rst).
- CI: a dry run of `.ci/run` in a fresh clone at commit a6fa8aa with an empty HOME ended
  `ci: 9 passed, 0 failed` (place 2,020 s, mutants 204 s).

Open (each with its figure in `signoff/pending`):
- Setup, -10.8 ps at SS on two session paths in the closure run. The routed-database ECO that added
  cells ran out of memory there; it is now a threshold-swap ECO (`flow/eco.tcl`) that changes no wire,
  run in the second closure run (runs/closure-run-2.rst), whose figures are not in yet.
- Hold at FF on 13 endpoints (-4.9 ps), through-bus inputs and the ingress FIFO's write data, and shift
  hold on 41 band chain links (-15.1 ps), where the band takes no hold buffer; the band's need the fab_clk
  leaves of the band balanced to a few ps.
- Slew on the `scan_mode` net to the reset synchronizers (0.52 ns), which repair skips because the port is
  held by case analysis.
- core_clk skew (122 ps at SS) and SRAM lead: one SRAM (`u_session/u_record_high`) is clocked 84 ps after
  the register mean. Two attempts to re-hang it by arrival (taps, and leaf moves in the ECO) made the tree
  worse and were dropped.
- Release 1.0 has not been made: `make signoff` has not passed from a clean checkout.
