# Dalaman-FTM

Dalaman-FTM is the fine timing measurement engine of a Wi-Fi 7 access point SoC. It takes the PHY's
channel estimates of four receive chains, windows them, turns each chain into an impulse response with a
512-point IFFT, finds the earliest path and its fractional delay, and time-stamps every ranging frame in
picoseconds against a counter locked to the PHY's sample clock. It pairs those times with the MAC's
descriptors in 256 session records, computes the round-trip time and reports to the MAC. It is one flat
ASAP7 block (level `ftm`, top module `ftm_top`) with 13 SRAMs and five clocks, core_clk at 1.125 GHz,
in two modes, `func` and scan shift (`shift`).

![release 1.1 layout, cells coloured by unit](runs/release-1.1.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the
integration notes in `doc/integration.rst`, the design reviews in `doc/design_review.rst`, and the
sign-off setup, own scripts and the proofs of the timing exceptions in `doc/signoff.rst`. Every run that
decided something has its record in `runs/`.

## Status

Release 1.1 is commit 5d62a6d, and it is signed off. It takes the block's power down to 117.98 mW on the
workload at TT, against 147.59 mW for 1.0 and the target of 132 mW, at the same function, ports, timing
targets and outline (`runs/power-1.0.rst`, `runs/power-1.1.rst`, and the specification's Power section).
`make signoff` in a fresh clone of that commit with an empty build folder ended `SIGNOFF PASS` in func
and shift at SS, TT and FF (28 checks passed, the lock included), every own script passed, and the
hand-off views were built (`runs/release-1.1.rst`). `signoff run --release` on that build, with the
record that the build wrote (committed unchanged as `runs/signoff.csv`), passed too (29 checks, the lock
and the record included). Its RTL is frozen at commit c2f0ee6: clock gates on the six idle core_clk SRAM
clock ports and on the session unit's two pending tables. The figures in the 1.1 column below come from
that build.

Release 1.0 is commit 4dd4163, also signed off the same way (`runs/release-1.0.rst`), with its RTL frozen
at commit 7660eae. It stays buildable: `git checkout 4dd4163` and `make signoff` rebuild it with the
scripts of that commit.

The limits are the specification's, and the power target is release 1.1's.

| Target | Release 1.0 (4dd4163) | Release 1.1 (5d62a6d) | Source |
|---|---|---|---|
| Power on the workload at TT, at most 132 mW (release 1.1's target) | 147.59 mW | 117.98 mW | signoff power |
| Setup at SS, TT and FF, both modes | met; func +3.6 ps at SS | met; func +19.0 ps at SS | signoff slack |
| Hold at SS, TT and FF, both modes | met; +0.4 ps at FF (`fab_req_in[27]`) | met; +1.82 ps at FF in func and shift (into the weight RAM) | signoff slack |
| Hold buffers under 10% of cell area | 3,624, 1.49% | 4,481, 1.85% | tools/check_cells.py |
| Skew 80 ps per domain, SRAM pins included | core_clk 65.0 ps at SS, 49.1 at FF | core_clk 77.1 ps at SS, 56.2 at FF | tools/check_clock.py |
| core_clk against ctl_clk, 80 ps | ctl_clk +5.1 ps at SS | ctl_clk +4.0 ps at SS | tools/check_clock.py |
| Insertion delay 350 ps | core_clk 289.7 ps at SS | core_clk 298.7 ps at SS | tools/check_clock.py |
| SRAM clock pins 0 to 40 ps ahead at SS | +4.2 to +27.1 ps | +13.6 to +31.6 ps on core_clk, +19.8 on phy_clk, +26.6 on mac_clk | tools/check_clock.py |
| Through-bus port registers within 50 ps of their mean | 31.9 ps at SS | 31.6 ps at SS | tools/check_clock.py |
| SLVT at most 28% of cells | 27.59% | 27.00% | tools/check_cells.py |
| Static IR drop 3% per rail, 4 mW per SRAM | VDD 2.24% (15.7 mV) | VDD 1.48% (10.3 mV) | signoff ir |
| DRC, LVS | no judged DRC marker; LVS passes | no judged DRC marker; LVS passes | signoff drc, lvs |
| Routing | 0 router violations, 771,839 um | 0 router violations, 775,311 um | signoff routing |
| Slew, capacitance, clock slew | no pin over (worst 285.1 ps); clock slew 54.4 ps at TT | no pin over (worst 300.2 ps at SS); clock slew 50.2 ps at TT | signoff electrical, clocks |
| Clock-domain crossings | pass | pass | signoff crossings |
| 24 scan chains within 5% | 662 to 663 flops, 4 lockup latches | 662 to 663 flops, 4 lockup latches | tools/check_scan_chains.py |
| Scan shift through every chain | 24 chains pass | 24 chains pass | tools/scan_sim.py |
| No control output unknown after reset | 9 known after reset | 9 known after reset | tools/reset_sim.py |
| Last tone out of ingress to last report word, 1,300 cycles | 755 | 755 | signoff bench |
| One received frame at the PHY's maximum rate, 2,100 cycles | 2,057 | 2,057 | signoff bench, `workload` |
| Outline, die area at most 46,600 um2 | 46,588.8 um2; 55.9% used | 46,588.8 um2; 55.8% used | config, tools/check_cells.py |
| Mutants: 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | signoff mutants |
| Coverage, 90% of lines and branches | 97.9%, 96.4% | 97.9%, 96.4% | signoff coverage |

The cell count is 126,053 at synthesis in the 1.1 build (127,045 in 1.0) against the plan's 48,000; the
specification's Budgets, Outline gives the count by unit and why the IFFT keeps 512 points.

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
views into `build/handoff/` (`make handoff`). In the release 1.1 run the stages to GDS took 2 h 30 min
from an empty build folder (`SIGNOFF_ARGS=--record JOBS=14 DRT_CORES=12 make signoff`; detailed routing
1 h 2 min at 12 threads, 44.1 GB at its peak), the sign-off 32 min at 14 jobs, and the own checks and
hand-off views 46 min. At the default of 10 router threads, detailed routing took 1 h 4 min in the
release 1.0 run.

## Closed and open

Closed:
- Full-size RTL of every unit, its specification, interface specification, integration notes and review
  tables in `doc/`. Release 1.0's RTL is frozen at 7660eae, release 1.1's at c2f0ee6.
- Bit-accurate Python reference model (`model/`) that writes the bench's cases (`tests/cases/`).
- Top-level bench with eleven runs, locked from release 1.0 on, that passes on the 1.1 RTL and, under
  `signoff gatesim`, on the synthesized and routed netlists of the release 1.1 build; mutants 28 of 30 and
  20 of 20. Survivor 26 (the weight RAM enable stuck high) has the k-induction proof in
  `tests/cases/proofs`; survivor 15 (the report FIFO's write gate stuck open, which changes only power) is
  caught by `tools/power/sram_access.sh`, which counts each gated port's edges against its accesses and
  fails on a copy with that gate stuck open. Coverage 97.9% and 96.4%.
- Constraints by mode, with a reason above every exception and the proofs of those inside one clock in
  `doc/signoff.rst`.
- Release 1.0: `SIGNOFF PASS` in func and shift at SS, TT and FF from a clean checkout, every own target,
  the hand-off views and its hold report (`runs/release-1.0.rst`; the hold report is `runs/hold-report.rst`
  at commit 4ed3037).
- Release 1.1: `SIGNOFF PASS` in func and shift at SS, TT and FF from a clean checkout of 5d62a6d, every
  own target, `signoff run --release` (29 checks), the hand-off views and the hold report
  (`runs/release-1.1.rst`, `runs/hold-report.rst`).
- Power of release 1.1: the 1.0 breakdown and access shares (`runs/power-1.0.rst`), the Power section of
  the specification and its review (findings 30 to 34), the RTL, and 117.98 mW against the 132 mW target,
  each fix within 0.2 mW of its estimate (`runs/power-1.1.rst`).
- The misses of the earlier 1.1 layouts: the SRAM clock lead (every macro 13.6 to 31.6 ps ahead at SS,
  with the branch search's pad buffer and a second read of the leads at the end of the tree stage; design
  review finding 35), the SLVT share (27.00% after the routed-database ECO's recovery), the scan_out
  crossing entry, and the slew of one session net of 85 loads (344.4 ps at FF in the third 1.1 run), now
  split with every other buffer-driven net of 64 loads or more at global route (27 nets; the nearer half
  reads 122.4 ps; design review finding 36).
- CI: `.ci/run` passed whole in a fresh clone of commit 723298f with an empty HOME: 9 passed, 0 failed,
  in 34 minutes (and on 5d62a6d, the release's flow commit, in 30.5). The commits after 723298f change
  only the README and a table of `runs/power-1.1.rst`.

Open:
- The SRAMs have typical-only timing views and no layout, so timing through them, their power and the IR
  drop are estimates.
- Hold at FF is met by 1.82 ps at its worst, into the weight RAM; a top level that adds its own margin
  should read `runs/hold-report.rst`.
- The split at global route picks nets by their load count, not by their routed slew, which global route
  cannot estimate for such nets. In the release 1.1 build the worst pin reads 300.2 ps at SS (a driver's
  output in the session unit) and the worst net at FF 273.7 ps (43 loads, not split), against 320 ps; a
  later layout may need the split's bar lowered.
- CI runs for about 30 minutes against its aim of 20; placement takes most of it.
