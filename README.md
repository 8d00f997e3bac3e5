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

Release 1.0 is commit 4dd4163, and it is signed off. `make signoff` in a fresh clone of that commit with
an empty build folder ended `SIGNOFF PASS` in func and shift at SS, TT and FF (28 checks passed), every
own script passed, and the hand-off views were built (`runs/release-1.0.rst`). `signoff run --release` on
that build, with its `runs/signoff.csv` committed, passed too (29 checks, the record included). Its RTL
is frozen at commit 7660eae. It stays buildable: `git checkout 4dd4163` and `make signoff` rebuild it
with the scripts of that commit.

Release 1.1 takes the block's power down at the same function, ports, timing targets and outline, to at
most 132 mW on the workload at TT against 147.59 mW for 1.0 (`runs/power-1.0.rst`, and the
specification's Power section). Its RTL is frozen at commit c2f0ee6: clock gates on the six idle core_clk
SRAM clock ports and on the session unit's two pending tables. The first layout of that RTL
(`runs/power-run-1.rst`) draws 118.1 mW, with setup and hold met in func and shift at SS, TT and FF, but
it is not signed off: the sign-off command ended `SIGNOFF FAIL` on a stale scan_out crossing entry, 17 slew
pins at FF and the record, and two own targets (one SRAM lead, the SLVT share) were missed. The flow
fixes for those (commits 19ee7e2 and 62401b6: a wider SRAM branch search, SLVT recovery and slew read at
each corner in the routed-database ECO, slew repair 20% under the limit at global route) are in the
second 1.1 run (`runs/power-run-2.rst`), a `make signoff` in a fresh clone of 62401b6. Its tree stage
leaves IFFT stage 2's register file 5.0 ps ahead at SS and three more macros under 10 ps, so the SRAM
lead is expected to be missed again after routing; the SLVT recovery took the global-route database of
the same placement from 29.80% to 27.00% in a trial. Release 1.1 is therefore not made yet, and 1.0 is
the signed-off design. The limits are the specification's, and the power target is release 1.1's.

| Target | Release 1.0 (4dd4163) | 1.1, first layout run (c2f0ee6) | Source |
|---|---|---|---|
| Power on the workload at TT, at most 132 mW (release 1.1's target) | 147.59 mW | 118.07 mW | signoff power |
| Setup at SS, TT and FF, both modes | met; func +3.6 ps at SS | met; func +5.2 ps at SS | signoff slack |
| Hold at SS, TT and FF, both modes | met; +0.4 ps at FF (`fab_req_in[27]`) | met; +2.7 ps at FF in func, +1.4 in shift | signoff slack |
| Hold buffers under 10% of cell area | 3,624, 1.49% | 4,567, 1.88% | tools/check_cells.py |
| Skew 80 ps per domain, SRAM pins included | core_clk 65.0 ps at SS, 49.1 at FF | core_clk 77.1 ps at SS, 56.1 at FF | tools/check_clock.py |
| core_clk against ctl_clk, 80 ps | ctl_clk +5.1 ps at SS | ctl_clk +3.0 ps at SS | tools/check_clock.py |
| Insertion delay 350 ps | core_clk 289.7 ps at SS | core_clk 298.3 ps at SS | tools/check_clock.py |
| SRAM clock pins 0 to 40 ps ahead at SS | +4.2 to +27.1 ps | **missed**: IFFT stage 2's register file -5.0 ps; gated macros +8.9 to +28.7 ps | tools/check_clock.py |
| Through-bus port registers within 50 ps of their mean | 31.9 ps at SS | 34.0 ps at SS | tools/check_clock.py |
| SLVT at most 28% of cells | 27.59% | **missed**: 29.74% | tools/check_cells.py |
| Static IR drop 3% per rail, 4 mW per SRAM | VDD 2.24% (15.7 mV) | 1.47% (10.3 mV) | signoff ir |
| DRC, LVS | no judged DRC marker; LVS passes | no judged DRC marker; LVS passes | signoff drc, lvs |
| Routing | 0 router violations, 771,839 um | 0 router violations, 775,063 um | signoff routing |
| Slew, capacitance, clock slew | no pin over (worst 285.1 ps); clock slew 54.4 ps at TT | **missed**: 17 pins of one net at 328.1 ps at FF (limit 320); clock slew 49.7 ps | signoff electrical, clocks |
| Clock-domain crossings | pass | **missed**: the scan_out entry named a flop that no longer ends chain 21; passes with the renewed entry | signoff crossings |
| 24 scan chains within 5% | 662 to 663 flops, 4 lockup latches | 662 to 663 flops, 4 lockup latches | tools/check_scan_chains.py |
| Scan shift through every chain | 24 chains pass | 24 chains pass | tools/scan_sim.py |
| No control output unknown after reset | 9 known after reset | 9 known after reset | tools/reset_sim.py |
| Last tone out of ingress to last report word, 1,300 cycles | 755 | 755 | signoff bench |
| One received frame at the PHY's maximum rate, 2,100 cycles | 2,057 | 2,057 | signoff bench, `workload` |
| Outline, die area at most 46,600 um2 | 46,588.8 um2; 55.9% used | 46,588.8 um2; 55.8% used | config, tools/check_cells.py |
| Mutants: 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | signoff mutants |
| Coverage, 90% of lines and branches | 97.9%, 96.4% | 97.9%, 96.4% | signoff coverage |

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
views into `build/handoff/` (`make handoff`). In the release 1.0 run the stages to GDS took 2 h 14 min
from an empty build folder (detailed routing 1 h 4 min at 10 threads, 43.1 GB at its peak), the
sign-off 25 min at 14 jobs, and the own checks and hand-off views 33 min.

## Closed and open

Closed:
- Full-size RTL of every unit, its specification, interface specification, integration notes and review
  tables in `doc/`. Release 1.0's RTL is frozen at 7660eae, release 1.1's at c2f0ee6.
- Bit-accurate Python reference model (`model/`) that writes the bench's cases (`tests/cases/`).
- Top-level bench with eleven runs, locked from release 1.0 on, that passes on the 1.1 RTL and, under
  `signoff gatesim`, on the synthesized and routed netlists of the first 1.1 layout; mutants 28 of 30 and
  20 of 20. Survivor 26 (the weight RAM enable stuck high) has the k-induction proof in
  `tests/cases/proofs`; survivor 15 (the report FIFO's write gate stuck open, which changes only power) is
  caught by `tools/power/sram_access.sh`, which counts each gated port's edges against its accesses and
  fails on a copy with that gate stuck open. Coverage 97.9% and 96.4%.
- Constraints by mode, with a reason above every exception and the proofs of those inside one clock in
  `doc/signoff.rst`.
- Release 1.0: `SIGNOFF PASS` in func and shift at SS, TT and FF from a clean checkout, every own target,
  the hand-off views and the hold report (`runs/release-1.0.rst`, `runs/hold-report.rst`).
- Power of release 1.1: the 1.0 breakdown and access shares (`runs/power-1.0.rst`), the Power section of
  the specification and its review (findings 30 to 34), the RTL, and 118.07 mW in the first 1.1 layout
  against the 132 mW target, each fix within 0.2 mW of its estimate (`runs/power-1.1.rst`).
- CI: `.ci/run` passed whole in a fresh clone of commit 9c22953 (the 1.1 RTL) with an empty HOME: 9
  passed, 0 failed, in about 29 minutes. The commits since change the flow after placement, the pending
  list, the specification and `runs/`; the whole `.ci/run` was not run again on them.

Open (listed in `tb/pending`):
- Release 1.1 is not signed off. The first 1.1 layout ended `SIGNOFF FAIL` on the scan_out crossing
  entry (renewed since), 17 pins of one session net at 328.1 ps of slew at FF, and the record. The flow
  now repairs slew 20% under the limit at global route and the ECO reads slew at each corner; the second
  run's sign-off had not ended when this README was written.
- SRAM clock lead: in the second run's tree stage IFFT stage 2's register file leads by 5.0 ps at SS,
  stage 1's two banks by 7.4 and 8.1 ps and the weight RAM by 8.4 ps, and on the finished tree database
  stage 2's reads -5.0 ps. The branch search found no branch between 10 and 38 ps for them: on the stage
  gates' shallow trees one level up is more than 30 ps earlier. Commit 4655340 lets the search
  try such an early branch behind a pad buffer; in a search session on that tree database it took stage
  2's register file to 22.3 ps. It has not run in a whole tree stage or a routed run yet.
- SLVT share: 29.74% in the first layout; the ECO's recovery to 27% is in the second run and took the
  global-route database from 29.80% to 27.00% in a trial, with no cell sent back.
- The clean-checkout `make signoff` of 1.1 to `SIGNOFF PASS`, `signoff run --release`,
  `runs/release-1.1.rst`, the hold report and the hand-off views of 1.1 are not made yet.
- The SRAMs have typical-only timing views and no layout, so timing through them, their power and the IR
  drop are estimates.
- CI runs for about 30 minutes against its aim of 20; placement takes most of it.
