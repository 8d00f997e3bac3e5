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
that build, with its `runs/signoff.csv` committed, passed too (29 checks, the record included). The RTL
is frozen at commit 7660eae: the frozen RTL of 7e3b1c9 plus one change, justified by the first full
pass's setup miss, that takes the software request into core_clk before it steers the session record. The
figures below come from that run.

| Target (the specification's) | Measured | Source |
|---|---|---|
| Setup at SS, TT and FF, both modes | met; func +3.6 ps at SS | signoff slack |
| Hold at SS, TT and FF, both modes | met; +0.4 ps at FF (`fab_req_in[27]`, func and shift), +14.4 and +4.5 ps at TT, +28.5 and +11.5 ps at SS | signoff slack |
| Hold buffers under 10% of cell area | 3,624 buffers, 1.49% of logic-cell area | tools/check_cells.py |
| Skew 80 ps per domain, SRAM pins included | core_clk 65.0 ps at SS, 49.1 at FF; ctl, phy, mac, fab 27.8, 28.2, 31.8, 59.4 at SS | tools/check_clock.py |
| core_clk against ctl_clk, 80 ps | ctl_clk +5.1 ps at SS, -7.7 at FF | tools/check_clock.py |
| Insertion delay 350 ps | core_clk 289.7 ps at SS; others 111 to 267 | tools/check_clock.py |
| SRAM clock pins 0 to 40 ps ahead at SS | core_clk +4.2 (`u_firstpath/g_ram[2]`) to +22.7 ps; phy +16.2; mac +27.1 | tools/check_clock.py |
| Through-bus port registers within 50 ps of their mean | 31.9 ps at SS, 18.1 at FF (sign-off: 29.3 ps) | tools/check_clock.py, signoff clocks |
| SLVT at most 28% of cells | 27.59% of logic cells | tools/check_cells.py |
| Static IR drop 3% per rail, 4 mW per SRAM | VDD 2.24% (15.7 mV), VSS 1.40% (9.8 mV), at 147.6 mW | signoff ir, power |
| DRC, LVS | no judged DRC marker (76,633 in rule classes that stock blocks also break); LVS passes | signoff drc, lvs |
| Routing | 0 router violations, 771,839 um of wire; the sign-off routing check passes | signoff routing |
| Slew, capacitance, clock slew | no pin over (worst 285.1 ps at SS, limit 320); clock slew 54.4 ps at TT (limit 60) | signoff electrical, clocks |
| 24 scan chains within 5% | 24 chains of 662 to 663 flops, spread 0.15%, 4 lockup latches | tools/check_scan_chains.py |
| Scan shift through every chain | 24 chains pass on the routed netlist; the copy with one chain cut fails | tools/scan_sim.py |
| No control output unknown after reset | 9 control outputs known after reset on the routed netlist, `mac_rpt_last` among them | tools/reset_sim.py |
| Last tone out of ingress to last report word, 1,300 cycles | 755 (an upper bound, measured at the ports) | signoff bench |
| One received frame at the PHY's maximum rate, 2,100 cycles | 2,057 | signoff bench, `workload` |
| Outline, die area at most 46,600 um2 | 273.024 x 170.64 um, 46,588.8 um2; 55.9% of the core used | config, tools/check_cells.py |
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
views into `build/handoff/` (`make handoff`). In the release 1.0 run the stages to GDS took 2 h 14 min
from an empty build folder (detailed routing 1 h 4 min at 10 threads, 43.1 GB at its peak), the
sign-off 25 min at 14 jobs, and the own checks and hand-off views 33 min.

## Closed and open

Closed:
- Full-size RTL of every unit, its specification, interface specification, integration notes and review
  tables in `doc/`, frozen at 7660eae.
- Bit-accurate Python reference model (`model/`) that writes the bench's cases (`tests/cases/`).
- Top-level bench with eleven runs that passes on the RTL and, under `signoff gatesim`, on the synthesized
  and routed netlists; mutants 29 of 30 and 20 of 20, the last survivor (the weight RAM enable stuck
  high) answered by a k-induction proof in `tests/cases/proofs`; coverage 97.9% and 96.4%.
- Constraints by mode, with a reason above every exception and the proofs of those inside one clock in
  `doc/signoff.rst`.
- Sign-off: `SIGNOFF PASS` in func and shift at SS, TT and FF from a clean checkout (release 1.0), with
  an empty `signoff/pending`.
- Every own target: clock skew, insertion, core_clk against ctl_clk, SRAM lead, fab port registers,
  hold-buffer area, SLVT share, 24 chains, and the scan shift and reset simulations of the routed netlist.
- Hand-off views with their read-backs and broken-copy tests (`make handoff`), and the hold report by
  mode and corner (`runs/hold-report.rst`), from the release run.
- CI: `.ci/run` passed whole at commit 4dd4163 with an empty HOME, in 1,816 s.

Open:
- Hold at FF keeps under 1 ps at the worst through-bus inputs and on the band's scan link from
  `req_stage[35]` to `req_stage[39]` (+0.4 ps). It is met, with no margin left for a different
  extraction. The tree change that would give it margin (hanging the stage-1 flops on a nearer fab_clk
  leaf) was not made; the last 0.3 ps came from the ECO, which takes a capture register one threshold
  flavour faster.
- The SRAMs have typical-only timing views and no layout, so timing through them, their power and the IR
  drop are estimates.
- CI runs for about 30 minutes against its aim of 20; placement takes most of it.
