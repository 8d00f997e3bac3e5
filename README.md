# Dalaman-FTM

Dalaman-FTM is the fine timing measurement engine of a Wi-Fi 7 access point SoC. It takes the PHY's
channel estimates of four receive chains, windows them, turns each chain into an impulse response with a
512-point IFFT, finds the earliest path and its fractional delay, and time-stamps every ranging frame in
picoseconds against a counter locked to the PHY's sample clock. It pairs those times with the MAC's
descriptors in 256 session records, computes the round-trip time and reports to the MAC. It is one flat
ASAP7 block (level `ftm`, top module `ftm_top`) with 13 SRAMs and five clocks, core_clk at 1.125 GHz,
in two modes, `func` and scan shift (`shift`).

![release 1.2 layout, cells coloured by unit](runs/release-1.2.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the
integration notes in `doc/integration.rst`, the design reviews in `doc/design_review.rst`, and the
sign-off setup, own scripts and the proofs of the timing exceptions in `doc/signoff.rst`. Every run that
decided something has its record in `runs/`.

## Status

Release 1.2 changes the block's function to correct four faults of release 1.1 that a read of its RTL
against the specification and the interface specification found (design review findings 37 to 48), at
the same ports, clocks, outline and targets. Its RTL is frozen at commit c95ce11. Release 1.2 is signed
off at commit 535a716: `signoff run signoff/ftm.toml` ended `SIGNOFF PASS` in func and shift at SS, TT
and FF, every own script of `make signoff` passed, and `signoff run --release` ended `SIGNOFF PASS` (29 checks, the record included)
(`runs/release-1.2.rst`). That build was put together from two runs. `make signoff` in a fresh clone of
f669415, whose layout inputs equal 535a716's, then rebuilt it in one run from an empty build folder:
all 17 steps passed, `signoff run --release` ended `SIGNOFF PASS` (29 checks), the record was written
unchanged, and the SPEF and GDS equal the release build's apart from their dates
(`runs/release-1.2-rebuild.rst`). The 1.2 column below comes from either build.

The current layout, built from commit d880cc2, is not signed off, because one of its own sign-off
scripts, `make check-short-gaps`, fails on it; that miss stands in `signoff/pending` with its figure
and cause. On that layout `signoff run signoff/ftm.toml` ends `SIGNOFF PASS` (28 checks) with every
figure of `runs/signoff.csv` as in release 1.2, and every other own script passes
(`runs/m8-strap-ends.rst`). It differs from release 1.2 only at three VSS M8 strap ends beside the
reports RAM, which in release 1.2 break M8.L.1 (40 nm minimum feature length) at (180.860, 142.0),
(180.860, 152.8) and (180.860, 163.6) um (design review finding 51). The same check on the release 1.2
layout was not run.

Besides the function, release 1.2 bounds the ingress read pointer's crossing into phy_clk by one core
period, since the pointer can step in every core cycle (design review finding 49, checked by
`tools/check_crossing_bounds.py`), and its hold report times the scan links in shift behind the clock
gates that shift holds open (finding 50, `runs/hold-report.rst`).

What changes for software and for the SoC (`doc/integration.rst`, Changes in release 1.2):

- A header's time (its `ps_now` for the loop and its TSF) is stamped when the header enters a
  four-entry queue in front of the time base, 11 or 12 core cycles after the phy_clk edge that takes it
  at the port, whatever else the block is doing. In release 1.1 a received header just behind a
  transmitted one was stamped 6 to 17 ns late. Software puts the nominal 11.5 cycles (10,222 ps) into
  RX_DELAY.
- A header count lower than the latest one is no longer taken as a 48-bit wrap, so a transmitted header
  of a later frame may come ahead of a received one.
- No reset clears the session records. Release 1.1 zeroed all 256 after every core reset, against its
  own specification; software writes the records it uses once after power-up.
- The interface specification states the rates the block is built for: bursts of up to 4 headers and at
  most 4 in any 256 core cycles, descriptors paced by `mac_desc_ready`, and 8 waiting descriptors and 8
  waiting events. HEADERS_LATE (0x058) and IRQ_STATUS bit 7 show headers beyond that rate, and
  FRAME_CYCLES (0x05C) gives the longest received frame at the ingress read side, which is where the
  bench now reads its frame time.
- The unit benches (`make unit`) run in `make ci` and in `make signoff`.

These tests fail on the release 1.1 RTL and pass on 1.2 (top-level bench runs of `design.json`):

| Change | Test | What it checks |
|---|---|---|
| Header time (finding 37) | `timing` | LOOP_ERROR, loop off and on, and the reports' TSF stamps of received headers with a transmitted header 1 to 17 phy_clk cycles ahead, in a burst during a session update and across the result job, against lone headers, within one core period |
| Records kept (finding 38) | `reset_core` | a record written before traffic reads back unchanged after a core reset, and the next exchange filters from the kept state |
| Frame time at the ingress (finding 39) | `workload` | FRAME_CYCLES read and printed as `FIGURE frame_cycles`, held to the PHY model's pace within 2 cycles |
| Rates (finding 40) | `timing` | HEADERS_LATE and IRQ_STATUS[7] at the bound and beyond it, 8 and 9 waiting descriptors and events |
| Count order (finding 42) | `ftm_timebase_tb` (events mode) | event times after out-of-order counts and a count from before the 48-bit boundary |

Release 1.1 is commit 5d62a6d, signed off from a clean checkout (`runs/release-1.1.rst`, RTL frozen at
c2f0ee6), at 117.98 mW against the 132 mW target. Release 1.0 is commit 4dd4163, signed off the same way
(`runs/release-1.0.rst`, RTL frozen at 7660eae). Each stays buildable: `git checkout 5d62a6d` (or
4dd4163) and `make signoff` rebuild it with the scripts of that commit.

The limits are the specification's, and the power target is release 1.1's.

| Target | Release 1.1 (5d62a6d) | Release 1.2 (535a716, RTL c95ce11) | Source |
|---|---|---|---|
| Power on the workload at TT, at most 132 mW (release 1.1's target) | 117.98 mW | 120.10 mW | signoff power |
| Setup at SS, TT and FF, both modes | met; func +19.0 ps at SS | met; func +7.9 ps at SS | signoff slack |
| Hold at SS, TT and FF, both modes | met; +1.82 ps at FF (into the weight RAM) | met; +0.51 ps at FF in func and shift (fab_req_in[81]) | signoff slack |
| Hold buffers under 10% of cell area | 4,481, 1.85% | 1.61% | tools/check_cells.py |
| Skew 80 ps per domain, SRAM pins included | core_clk 77.1 ps at SS, 56.2 at FF | core_clk 66.5 ps at SS, 43.6 at FF | tools/check_clock.py |
| core_clk against ctl_clk, 80 ps | ctl_clk +4.0 ps at SS | ctl_clk +4.7 ps at SS, -11.5 at FF | tools/check_clock.py |
| Insertion delay 350 ps | core_clk 298.7 ps at SS | core_clk 286.0 ps at SS | tools/check_clock.py |
| SRAM clock pins 0 to 40 ps ahead at SS | +13.6 to +31.6 ps on core_clk, +19.8 on phy_clk, +26.6 on mac_clk | +7.2 to +32.8 ps on core_clk, +18.8 on phy_clk, +39.4 on mac_clk | tools/check_clock.py |
| Through-bus port registers within 50 ps of their mean | 31.6 ps at SS | 34.7 ps at SS | tools/check_clock.py |
| SLVT at most 28% of cells | 27.00% | 26.99% | tools/check_cells.py |
| Static IR drop 3% per rail, 4 mW per SRAM | VDD 1.48% (10.3 mV) | VDD 1.57% (11.0 mV) | signoff ir |
| DRC, LVS | no judged DRC marker; LVS passes | no judged DRC marker; LVS passes | signoff drc, lvs |
| M8 and M9 edges of 40 nm or more on the whole die (M8.L.1, M9.L.1) | not measured | 535a716: 6 M8 edges of 8 nm at 3 places; d880cc2: none | design review finding 51, `runs/m8-strap-ends.rst` |
| Gaps at short edges at the rules' spacing, M1 to M3, M8, M9 | not measured | d880cc2: 41,781 M1 gaps at V1 via pads (18 to 29 nm against 25 to 31); none on M2, M3, M8, M9 | tools/check_short_gaps.py |
| Routing | 0 router violations, 775,311 um | 0 router violations, 784,219 um | signoff routing |
| Slew, capacitance, clock slew | no pin over (worst 300.2 ps at SS); clock slew 50.2 ps at TT | no pin over (worst 290.0 ps at SS); clock slew 50.8 ps at TT | signoff electrical, clocks |
| Clock-domain crossings | pass | pass | signoff crossings |
| Crossing bounds within the capture period and the source's change interval | not checked (read pointer 1,562.5 ps) | 10 sets within (read pointer 888.9 ps) | tools/check_crossing_bounds.py |
| Final netlist against the RTL | pass | pass | signoff rtl |
| 24 scan chains within 5% | 662 to 663 flops, 4 lockup latches | 695 to 696 flops, 4 lockup latches | tools/check_scan_chains.py |
| Scan shift through every chain | 24 chains pass | 24 chains pass | tools/scan_sim.py |
| No control output unknown after reset | 9 known after reset | 9 known after reset | tools/reset_sim.py |
| Last tone out of ingress to last report word, 1,300 cycles | 755 | 755 | signoff bench |
| One received frame at the PHY's maximum rate, 2,100 cycles | 2,057 (PHY model's pace) | 2,056 (FRAME_CYCLES, at the ingress read side) | signoff bench, `workload` |
| Outline, die area at most 46,600 um2 | 46,588.8 um2; 55.8% used | 46,588.8 um2; 57.3% used | config, tools/check_cells.py |
| Mutants: 26 of 30, and 14 of 20 in control logic | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | signoff mutants |
| Coverage, 90% of lines and branches | 97.9%, 96.4% | 98.4%, 96.9% | signoff coverage |

The cell count is 130,683 at synthesis in the release 1.2 build (126,053 in the 1.1 build) against the plan's
48,000; the specification's Budgets, Outline gives the count by unit and why the IFFT keeps 512 points.
Release 1.0's figures are in `runs/release-1.0.rst`.

## Tools

The project needs these installed tools, all on the `chip` machine image: `signoff` (the sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, KLayout, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices, and Python 3 with NumPy and
KLayout's module (`klayout`). CI installs pytest, NumPy and klayout from PyPI.

## Test command

    bash .ci/run

It runs `make ci`: the model's tests, `make crossing-bounds`, a check that the committed cases equal what
the model writes, the short-gap check on its nine cases (`make check-short-gaps-fail`), the formal proofs, `signoff run signoff/ftm.toml --only lock,design,bench,coverage` and
the mutants check, one after another; beside them from the start, the flow through detailed placement
and the unit benches of `tb/unit/` (`make unit`); and once the flow has ended, `signoff run --early` on
the placed database and the own floorplan and constraint checks side by side. It closes with
`ci: N passed, N failed`. On commit e8f9dfc it passed in a fresh clone with an empty HOME, alone on the
machine, in 26 minutes (1,549 s, 11 passed): synthesis and placement took 1,427 s of it, the
placed-database steps 120 s after them, and the unit benches, nearly all of it in the time base's loop
bench (about 590 s of simulation on one thread), 693 s beside. On commit 59292e6, which adds
`signoff/pending`, it passed in a fresh clone with an empty HOME, alone on the machine (12 passed, 0
failed, 1,575 s).

`make signoff` rebuilds the layout to GDS, runs `signoff run signoff/ftm.toml` in both modes at SS, TT
and FF, then the own scripts of `doc/signoff.rst` with their bad-input tests, and builds the hand-off
views into `build/handoff/` (`make handoff`); the unit benches run beside it. In the second 1.2 run the
stages to GDS took 2 h 25 min from an empty build folder (`DRT_CORES=12 make gds`; detailed routing
1 h 1 min at 12 threads, 44.4 GB at its peak), and in the release build the sign-off took 26 min at 14
jobs and the own checks and hand-off views 43 min (`make signoff` 4,197 s in all with the layout up to date).

## Closed and open

Closed:
- Full-size RTL of every unit, its specification, interface specification, integration notes and review
  tables in `doc/`. Release 1.0's RTL is frozen at 7660eae, release 1.1's at c2f0ee6, release 1.2's at
  c95ce11.
- The function of release 1.2 (design review findings 37 to 48): header stamps at a fixed latency,
  count extension by nearest epoch, records kept over a core reset, FRAME_CYCLES and HEADERS_LATE, the
  header and descriptor rates in the interface specification, and the read-through's documentation fixes.
  The tests in the table under Status fail on the 1.1 RTL and pass on 1.2.
- The specification and interface specification state the time base's load, step and integrator timing,
  the count extension before the first boundary, the reset synchronizers' assertion and release, the
  drain handshake's length, the headers that a cut frame's drain can take, and the age of a header's TSF.
- Crossing bounds: each is no longer than the capture period and the shortest time between two changes
  at the source (finding 49), held by `tools/check_crossing_bounds.py`, which fails on the old bound.
- Bit-accurate Python reference model (`model/`) that writes the bench's cases (`tests/cases/`).
- Top-level bench with twelve runs that passes on the 1.2 RTL and, under `signoff gatesim`, on the
  synthesized and final netlists of the release 1.2 build; coverage 98.4% and 96.9%; mutants 28 of 30
  and 20 of 20. Survivor 26 (the weight RAM enable stuck high) has the k-induction proof in
  `tests/cases/proofs`; survivor 15 (the report FIFO's write gate stuck open, which changes only power) is
  caught by `tools/power/sram_access.sh`. The unit benches run in `make ci` and `make signoff`.
- Constraints by mode, with a reason above every exception and the proofs of those inside one clock in
  `doc/signoff.rst`.
- Releases 1.0, 1.1 and 1.2: `SIGNOFF PASS` in func and shift at SS, TT and FF, every own target and the
  hand-off views (`runs/release-1.0.rst`, `runs/release-1.1.rst`, `runs/release-1.2.rst`), each built in
  one run from a clean checkout (release 1.2 by `runs/release-1.2-rebuild.rst`).
- Hold report of the release 1.2 build (`runs/hold-report.rst`), with the scan links in shift timed
  behind the clock gates that shift holds open (finding 50).
- CI: `.ci/run` passed whole in a fresh clone of commit 59292e6 with an empty HOME (12 passed, 0 failed,
  1,575 s). Later commits change only documents.
- M8 strap ends beside a macro (finding 51): no M8 or M9 edge under 40 nm on the d880cc2 layout, which
  passes sign-off with the same figures as release 1.2 (`runs/m8-strap-ends.rst`).
- Gaps at short edges on M1 to M3, M8 and M9 over the whole GDS, which the kit's deck drops (finding 52):
  `tools/check_short_gaps.py`, with nine cases that give their verdicts in `make ci`.

Open:
- Gaps at short edges on M1 (finding 52): `make check-short-gaps` fails on the d880cc2 layout, so
  `make signoff` ends with one failed step; the figure and cause are in `signoff/pending`. No layout
  with a router rule that keeps a VIA12's M1 pad inside a pin's end was built.
- Hold at FF is met by 0.51 ps at fab_req_in[81]. Its stage-1 flop trades that input's hold against its
  scan link's, and the band's nets take no delay cell, so the through-bus inputs keep little margin.
- The SRAMs have typical-only timing views and no layout, so timing through them, their power and the IR
  drop are estimates.
- The split at global route picks nets by their load count, not by their routed slew. In the release
  1.2 build the worst pin reads 290.0 ps at SS against 320 ps.
- The scan_out crossing entry names the registers that end chains 21 and 22, which the chain order after
  placement chooses, so a new layout can move them.
- CI runs for about 26 minutes against its aim of 20. Synthesis and placement alone take 24 of them
  (global placement about 10), and every other step runs beside them but the placed-database checks.
