# Dalaman-FTM

Dalaman-FTM is the fine timing measurement engine of a Wi-Fi 7 access point SoC. It takes the PHY's
channel estimates of four receive chains, windows them, turns each chain into an impulse response with a
512-point IFFT, finds the earliest path and its fractional delay, and time-stamps every ranging frame in
picoseconds against a counter locked to the PHY's sample clock. It pairs those times with the MAC's
descriptors in 256 session records, computes the round-trip time and reports to the MAC. It is one flat
ASAP7 block (level `ftm`, top module `ftm_top`) with 13 SRAMs and five clocks, core_clk at 1.125 GHz,
in two modes, `func` and scan shift (`shift`).

![routed layout](runs/routed.png)

The routed block, 273.0 x 170.6 um (runs/first-full-pass.rst): IFFT blue, first path green, time base
yellow, session purple, MAC interface cyan, registers pink, window orange, ingress red, SRAMs grey, and
the through-bus band along the south edge with its flop and repeater columns in white.

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, and the
review of the plan with the test that covers each finding in `doc/design_review.rst`.

## RTL freeze

The RTL is frozen at commit 7e3b1c9. The last change before it qualifies `mac_rpt_last` with
`mac_rpt_valid`, because the four-state reset simulation of the first full pass found the output unknown
after reset (runs/first-full-pass.rst). Any later RTL change needs such a reason. The layout of the first
full pass was built from the RTL of commit f3332f5, before that change, so its netlist still has the
unknown output. The next run rebuilds from the frozen RTL.

## Targets and results

Layout figures come from the first full pass (runs/first-full-pass.rst): RTL of commit f3332f5, flow of
commit d6162d9, sign-off by `make signoff` at commit d6162d9. Bench, coverage and mutants, rerun on the
RTL of the freeze commit, gave the same figures. Nothing is signed off: the run ended `SIGNOFF FAIL`,
with 20 checks passing and routing, ir, drc, lvs, slack, electrical, sdc and constrained failing. Every
failing item now stands in `signoff/pending` with its figure.

| Target (the specification's) | Measured | Source |
|---|---|---|
| Setup at SS, TT and FF, both modes | func at SS: 24 endpoints miss, scan inputs behind the lockup latches and from the scan ports (-565 ps) and ctl_clk to core_clk paths into `u_session/record` (-29.8 ps); TT and FF only scan inputs. shift: met | signoff slack |
| Hold at SS, TT and FF, both modes | func: -16.7 ps at FF (455 endpoints: scan inputs from the scan ports, through-bus inputs at -14.9 ps and multiplier pipeline paths at -3.7 ps), -11.3 ps at SS (3). shift: -190 ps at SS (137 endpoints), on functional crossings into synchronizer first stages that shift mode times at 10 ns, and 2 scan_out paths (-52 ps) | signoff slack |
| Hold buffers under 10% of cell area | 5,672 buffers, 2.31% of logic-cell area | tools/check_cells.py |
| Skew 80 ps per domain, SRAM pins included | core_clk 123.1 ps at SS, 97.1 at FF; ctl, phy, mac, fab 18.8, 35.3, 40.8, 25.8 at SS | tools/check_clock.py |
| core_clk against ctl_clk, 80 ps | ctl_clk +7.1 ps at SS, -15.3 at FF | tools/check_clock.py |
| Insertion delay 350 ps | core_clk 411.8 ps at SS (mean 312.7); others 118 to 331 | tools/check_clock.py |
| SRAM clock pins 0 to 40 ps ahead at SS | core_clk SRAMs -60.4 to +18.5 ps; phy +27.7, mac +23.8 | tools/check_clock.py |
| Through-bus port registers within 50 ps of their mean | 11.8 ps at SS | tools/check_clock.py |
| SLVT at most 28% of cells | 27.49% of logic cells | tools/check_cells.py |
| Static IR drop 3% per rail | VDD within the limit, VSS 3.21% (22.5 mV) just above the west end of the band, at 147.1 mW | signoff ir, power |
| Routing clean, DRC, LVS | 33,035 router markers (24,458 of them M3 shorts), 18,583 judged DRC markers, 84 LVS shorts, 96 n-wells without a tap | signoff routing, drc, lvs |
| 24 scan chains within 5% | 24 chains of 660 to 661 flops, spread 0.15%, 4 lockup latches | tools/check_scan_chains.py |
| Scan shift through every chain | 24 chains pass on the routed netlist (Verilator, 609 s); the copy with one chain cut fails | tools/scan_sim.py |
| No control output unknown after reset | mac_rpt_last unknown on the layout's netlist (RTL of f3332f5); fixed in the frozen RTL | tools/reset_sim.py |
| Last tone out of ingress to last report word, 1,300 cycles | 755 (measured at the ports, an upper bound) | signoff bench |
| One received frame at the PHY's maximum rate, 2,100 cycles | 2,057 | signoff bench, `workload` |
| Cells: planned 48,000, ceiling 96,000 | 127,023 at synthesis, of which 117,007 logic cells by the size check's count (passes); 131,307 logic cells routed | signoff size, tools/check_cells.py |
| 52% starting utilization, outline 1.6 to 1 | 52.0% at floorplan, 56.3% routed (cells, taps and macros over the core), die 273.0 x 170.6 um | tools/check_cells.py |
| Mutants: 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | signoff mutants |
| Coverage from the bench, 90% of lines and branches | 97.9% of lines, 96.4% of branches, no exclusions | signoff coverage |
| Equivalence, RTL against layout, gate-level bench | pass (func only; scan outputs not compared) | signoff equiv, rtl, gatesim |


## Tools

The project needs these installed tools, all on the `chip` machine image: `signoff` (the sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, KLayout, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog and Python 3 with NumPy. CI installs pytest from PyPI.

## Test command

    bash .ci/run

It runs `make ci`, which runs in order: the model's own tests, a check that the committed cases equal what
the model writes, `signoff run signoff/ftm.toml --only lock,design,bench,coverage`, the mutants check, the
flow through global and detailed placement, `signoff run --early` on the placed database, and the
project's own floorplan and constraint checks. It closes with `ci: N passed, N failed`.

`make signoff` rebuilds the layout to GDS (synthesis, floorplan and placement at 8 threads, the later
stages at 12), runs `signoff run signoff/ftm.toml` with every group in both modes at SS, TT and FF, then
the own scripts below and their bad-input tests, and closes with `signoff steps: N passed, N failed`. It
takes about four hours and 43 GB of memory at its peak (detailed routing). Other entry points:
`make unit` (unit benches), `make cases` (regenerate `tests/cases/`), `make synth floorplan place`.

## Own scripts

`signoff` judges everything it checks. These scripts cover the targets that it does not measure, and
`make signoff` runs each of them after it, on the final database and netlist:

| Script | Target | Make target | Bad-input test |
|---|---|---|---|
| `tools/check_scan_chains.py` | 24 chains within 5%, every scan flop on one chain, a lockup latch at each change of clock, no chain ending on a synchronizer's first stage | `check-scan` | `check-scan-fail` (one scan input cut, one lockup latch removed) |
| `tools/check_clock.py` | skew per domain over every sink (SRAM pins included) within 80 ps, core_clk against ctl_clk within 80 ps, insertion within 350 ps, SRAM clock lead 0 to 40 ps at SS, through-bus port registers within 50 ps of their mean | `check-clock-ss`, `check-clock-ff` | `test-own-checks` |
| `tools/check_cells.py` | hold-buffer area under 10% of standard-cell area, SLVT at most 28% of cells, utilization | `check-cells` | `test-own-checks` |
| `tools/scan_sim.py` | a pattern flushed through every chain of the final netlist in shift mode | `scan-sim` | `scan-sim-fail` (one chain broken) |
| `tools/reset_sim.py` | four-state Icarus run in which no control output is unknown after reset | `reset-sim` | `reset-sim-fail` (no reset, and a cut reset) |

Flat timing across levels of a hierarchy does not apply: `ftm` is a single level.

## Closed and open

Closed:
- Full-size RTL of every unit (512-point IFFT, 13 SRAMs, clock gates and synchronizers behind wrappers),
  its specification, interface specification and review table in `doc/`, frozen as stated above.
- Bit-accurate Python reference model (`model/`) that writes the bench's cases (`tests/cases/`).
- Top-level bench with ten runs that passes on the RTL and, under `signoff gatesim`, on the synthesized
  and the routed netlists from random and all-ones starts; mutants (28 of 30, 19 of 20) and coverage
  (97.9% of lines, 96.4% of branches) in CI; eight unit benches (`make unit`).
- Constraints for `func` and `shift` with a reason above every exception; `signoff run --early` passes on
  the placed database.
- The whole flow to GDS, run stage by stage and then found up to date by `make signoff`: floorplan with
  the through-bus band, 24 scan chains
  stitched by placement with lockup latches, clock trees with the ctl_clk root padded to core_clk, hold
  repair with the delay kept off the multiplier nets and out of the band, routing on M2 to M7 with the grid
  on M8 and M9, and the full sign-off run in both modes at SS, TT and FF. The checks that pass there:
  lock, placement, size, structure, design, bench, grid, coverage, mutants, equiv, gatesim, crossings,
  power, corners, macros and rtl.
- Own scripts for the targets that `signoff` does not measure, each seen to fail on a bad input.

Open (each with its figure in `signoff/pending` and runs/first-full-pass.rst):
- Detailed routing leaves 33,827 markers after three passes, 24,461 of them M3 shorts. 95% of the M3
  markers touch VDD or VSS: the grid joins every M2 rail to the M9 straps with a via stack, 14,953 of
  them, and their pads block M3 to M8 along each strap. The grid needs intermediate straps, and that
  needs a new floorplan. The shorts also fail LVS (84 shorts), and 96 n-wells in the band's blocked row
  stretches reach no tap because no filler stands there.
- Timing in `func`: most setup misses (-565 ps at SS) and the scan-input hold misses are shift paths
  that the functional constraints still time, from the scan ports and through the lockup latches; the
  functional constraints need false paths for them, with scan_en at 0 as the reason. Five ctl_clk to
  core_clk paths from `u_regs/ss_addr` into `u_session/record` miss setup by up to 29.8 ps at SS. The 441 through-bus
  inputs miss hold at FF by up to 13 ps, because the band takes no hold buffer; an earlier fab_clk branch
  to the stage-1 columns is the planned fix.
- Timing in `shift`: hold misses of up to 190 ps at SS on the functional crossings into synchronizer
  first stages (for example `tsf_gray_q` to `u_tsf/u_sync/stage[0]`), which the shift mode times
  between trees 190 ps apart, and two `scan_out` paths.
- Electrical: slew up to 0.97 ns and capacitance up to 61 fF in the through-bus band (scan inputs of the
  band flops, repeater inputs), where the band's repeater pitch and flop drive were never sized.
- Clock trees: core_clk skew 123 ps and insertion 412 ps at SS. The four first-path SRAMs hang on a leaf
  of the gated search clock and are clocked up to 60 ps after their registers; the clock gates are on a
  shallow tree of their own.
- The four-state reset simulation of the routed netlist finds `mac_rpt_last` unknown; the frozen RTL
  fixes it, and the next run will show it.
- Cell count: 127,023 at synthesis against the plan's 48,000 (runs/synthesis-first.rst).
- The tool's exceptions check notes the four crossing `set_false_path -hold` lines as not proved; a
  `-from` clock on them crashed OpenSTA in the tool's session (signal 11 in ExceptionThru::matches).
- Mutant survivors: the mac reset synchronizer's first flop not reset, the weight RAM's chip enable
  stuck high, and an arm of the session's pairing that no reachable state takes.
