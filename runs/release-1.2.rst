Release 1.2
===========

The third layout of the 1.2 RTL, signed off. ``signoff run signoff/ftm.toml`` ended ``SIGNOFF PASS`` in
func and shift at SS, TT and FF (28 checks passed, the lock included), and the own scripts of
``make signoff`` passed (17 steps, the unit benches and ``make handoff`` included). ``signoff run signoff/ftm.toml --release -j 6`` on the same build,
beside the own steps, ended ``SIGNOFF PASS`` with 29 checks passed, the lock and the record included (2,109 s). The RTL is the frozen RTL of commit c95ce11. The block
draws 120.10 mW at TT on the workload, against 117.98 mW for release 1.1 and the 132 mW target.
``runs/signoff.csv`` is this run's record, committed unchanged.

How the build was made
----------------------

This release was not built in one run from a clean checkout. The stages through detailed routing are
those of the second 1.2 run (``runs/layout-1.2-run-2.rst``): a fresh clone of commit ce07612 built from
an empty build folder with ``DRT_CORES=12 make gds``. Commit a4653d7 then added the fast-corner check to
the routed-database ECO (``flow/eco_hold_ff.tcl``) and changed no other file that the layout reads. The
clone was fast-forwarded to it, and ``make gds`` ran the ECO again from the router's database, because
its scripts' checksum had changed, then fill, the final report and the GDS (1,026 s). The clone was then
fast-forwarded to 535a716, which changes only records and documents, and
``SIGNOFF_ARGS=--record JOBS=14 DRT_CORES=12 make signoff`` ran there with the layout up to date. The
stages before the ECO read the same files at ce07612 and at 535a716, and every stage ran at a fixed
thread count. ``make signoff`` in a fresh clone of f669415, whose layout inputs equal 535a716's, rebuilt
this layout with the same SPEF and GDS apart from their dates (``runs/release-1.2-rebuild.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis to detailed route (second run)
     - 2 h 19 min
     - 1 to 12
   * - Routed-database ECO with its fast-corner check, fill, final report and GDS
     - 17 min 6 s (1,026 s)
     - 8, then 12
   * - ``signoff run signoff/ftm.toml --record -j 14``
     - 26 min 25 s (1,585 s)
     - 14
   * - Own scripts, unit benches and hand-off views
     - 43 min (``make signoff`` 4,197 s in all)
     - 1 to 2 each

The fast-corner check
---------------------

The ECO's third session loaded the fast corner alone, read the second run's two band scan links as
sign-off had (-1.78 ps), and put 19 of the 132 registers that the ECO had made faster back to their
flavour::

   ECO back at FF: u_fab_pipe/req_stage\[81\]$_SDFF_PN0_ to SDFHx1_ASAP7_75t_L, worst hold around -1.78 ps before, 0.44 ps after
   ECO back at FF: u_fab_pipe/req_stage\[82\]$_SDFF_PN0_ to SDFHx1_ASAP7_75t_L, worst hold around -1.78 ps before, 1.48 ps after
   ECO at FF: 19 of 132 faster registers back to their flavour
   ECO at FF: worst hold 0.51 ps
   ECO: 1673 threshold swaps applied

Sign-off then read the same worst hold at FF, in both modes::

   PASS  slack        39 of 39 items passed, 616 s
   hold/func/FF 0.000514 ns (at least 0), fab_req_in[81] to u_fab_pipe/req_stage[81]$_SDFF_PN0_/D
   hold/shift/FF 0.000514 ns (at least 0), fab_req_in[81] to u_fab_pipe/req_stage[81]$_SDFF_PN0_/D
   SIGNOFF PASS ftm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The margin at that input is 0.5 ps. Its register in SLVT gives the input 2.9 ps and its scan link
-1.8 ps, so the two flavours leave no layout with both above a few picoseconds without a delay on the
scan link, which the band's nets do not take.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.2
     - Source
   * - Power on the workload at TT, at most 132 mW
     - 117.98 mW
     - 120.10 mW
     - signoff power
   * - Setup, both modes, SS, TT and FF
     - +19.0 ps at SS
     - +7.9 ps at SS (func)
     - signoff slack
   * - Hold, both modes, SS, TT and FF
     - +1.82 ps at FF
     - +0.51 ps at FF (func and shift)
     - signoff slack
   * - Static IR drop, 3% per rail
     - VDD 1.48%
     - VDD 1.57% (11.0 mV), VSS 1.15%
     - signoff ir
   * - Slew 320 ps, clock slew 60 ps at TT
     - 300.2 ps; 50.2 ps
     - 290.0 ps at SS; 50.8 ps
     - signoff electrical, clocks
   * - Skew 80 ps per domain
     - core_clk 77.1 ps at SS
     - core_clk 66.5 ps at SS, 43.6 at FF
     - tools/check_clock.py
   * - core_clk against ctl_clk, 80 ps
     - +4.0 ps at SS
     - +4.7 ps at SS, -11.5 at FF
     - tools/check_clock.py
   * - Insertion delay, 350 ps
     - 298.7 ps
     - core_clk 286.0 ps at SS
     - tools/check_clock.py
   * - SRAM clock pins 0 to 40 ps ahead at SS
     - +13.6 to +31.6 ps (core_clk)
     - +7.2 to +32.8 ps on core_clk, +18.8 on phy_clk, +39.4 on mac_clk
     - tools/check_clock.py
   * - Through-bus port registers within 50 ps of their mean
     - 31.6 ps
     - 34.7 ps at SS
     - tools/check_clock.py
   * - Hold buffers under 10% of cell area, SLVT at most 28%
     - 1.85%, 27.00%
     - 1.61%, 26.99%
     - tools/check_cells.py
   * - Routing, DRC, LVS
     - 0 violations; pass
     - 0 router violations, 784,219 um; no judged DRC marker; LVS passes
     - signoff routing, drc, lvs
   * - Cells
     - 126,053 at synthesis
     - 130,683 at synthesis, 120,224 logic cells, 57.3% of the core used
     - signoff size, placement

Own scripts and hold report
---------------------------

- The own scripts' figures above come from that ``make signoff``: 24 chains of 695 to 696 flops with
  4 lockup latches, a shift simulation through all 24 and 9 control outputs known after reset.
- The hold report (``runs/hold-report.rst``) was measured on this build's database: no hold buffer is
  untimed in either mode, and the scan links in shift take the same delay as in func (40,070 ps at FF).
