Fifth closure run (the release attempt)
=======================================

``SIGNOFF_ARGS=--record JOBS=14 make signoff`` in a fresh clone of commit dc575c6 with an empty build
folder, started at 15:29:56 UTC on 2026-12-22. At 15:59:52, during the tree stage, commit 8fbfb42 was
pulled into the clone. It changes only ``flow/eco.tcl`` and ``flow/eco.sh`` (the ECO's slew round and its
stamp), which nothing reads before the routed-database ECO, so the stages ran on the files of commit
8fbfb42. Because of that pull, the run is not the single ``make signoff`` at one commit from a clean
checkout that release 1.0 asks for.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis
     - 4 min 18 s
     - 1
   * - Floorplan
     - 2 min 57 s
     - 8
   * - Placement
     - 16 min 12 s (global placement 9 min 49 s)
     - 8
   * - Clock tree, with the post-tree script (18 min 22 s, the SRAM branch search included) and its repair
     - 22 min 19 s
     - 12
   * - Global route, with repair
     - 12 min 35 s
     - 12
   * - Detailed route
     - 1 h 9 min 58 s (42.7 GB at its peak)
     - 10
   * - Routed-database ECO (2 min 36 s), fill, final report and GDS
     - about 12 min
     - 8
   * - ``make gds`` from the empty build folder
     - 2 h 20 min 40 s (8,440 s)
     -
   * - ``signoff run signoff/ftm.toml --record -j 14``
     - 26 min 7 s (1,567 s)
     - 14

Tree stage
----------

The SRAM step of commit cc82066 and e0f7342, from the tree stage's log::

   SRAM u_firstpath/g_ram\[0\].u_ram/u_macro: 3.8 ps ahead behind sram_clock_0, -18.3 ps hung straight; buffer kept
   SRAM u_firstpath/g_ram\[0\].u_ram/u_macro: 9 branches tried, 19.7 ps ahead behind sram_clock_0 on clknet_3_2_0_core_clk
   SRAM u_firstpath/g_ram\[1\].u_ram/u_macro: 3.2 ps ahead behind sram_clock_1, 5.3 ps hung straight; buffer kept
   SRAM u_firstpath/g_ram\[1\].u_ram/u_macro: 9 branches tried, 16.0 ps ahead behind sram_clock_1 on clknet_3_2_0_core_clk
   SRAM u_ingress/u_fifo/u_macro wclk: 19.4 ps ahead of the phy_clk mean at SS, straight on clknet_0_phy_clk

``tools/check_clock.py`` on the tree database at SS (placement parasitics): core_clk skew 66.7 ps,
insertion 313.5 ps, SRAM lead 9.5 to 19.0 ps on core_clk, 19.4 on phy_clk and 28.8 on mac_clk, fab port
registers within 30.1 ps of their mean; every target passed at SS and FF. 9 stray band flops moved, the
band chains restitched (worst step at FF 6.5 ps to 0.0), 2,930 hold buffers after the tree.

Global route, detailed route and ECO
------------------------------------

Global route: no overflow (M2 48.4%, M3 26.4%, M4 27.7% used), 980,069 um. The repair with 10% margins
on slew and capacitance inserted 19 buffers in 13 nets and resized one cell; setup after repair +4.1 ps
(39 cells resized); hold repair found 674 endpoints under the 10 ps margin, added 149 buffers and ended
at -5.0 ps on ``u_fab_pipe/req_stage[53]/D``, a band input.

The router ended with no violation: 48,917, 7,877, ..., 224, 2, 1, 0 violations; 771,839 um of wire and
1,373,373 vias. The ECO (commit 8fbfb42)::

   ECO after detailed routing: setup 1 endpoints, worst -6.2 ps; hold 44 endpoints, worst -6.6 ps
   ECO setup round 0, 12 cells faster: setup 0 endpoints, worst 0.0 ps; hold 44 endpoints, worst -6.6 ps
   ECO hold round 0: 214 endpoints under the 4 ps margin before it
   ECO hold round 0, 385 cells slower: setup 0 endpoints, worst 0.0 ps; hold 35 endpoints, worst -2.3 ps
   ECO hold round 1: 127 endpoints under the 4 ps margin before it
   ECO hold round 1, 125 cells slower: setup 0 endpoints, worst 0.0 ps; hold 3 endpoints, worst -0.1 ps
   ECO hold round 2: 77 endpoints under the 4 ps margin before it
   ECO hold round 2, 0 cells slower: setup 0 endpoints, worst 0.0 ps; hold 3 endpoints, worst -0.1 ps
   ECO slew round 0: 3 drivers of nets over 304 ps, 3 cells faster
   ECO slew: 0 drivers of nets over 304 ps left
   ECO: 525 threshold swaps listed

Sign-off
--------

::

   SIGNOFF FAIL ftm (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

   FAIL  slack        37 of 39 items passed
     hold/func/FF  -0.001774 ns (at least 0), fab_req_in[29] to u_fab_pipe/req_stage[29]/D; 24 of 16686 endpoints miss, by 0.0211 ns in all
     hold/shift/FF -0.001774 ns (at least 0), fab_req_in[29] to u_fab_pipe/req_stage[29]/D; 24 of 32528 endpoints miss, by 0.0211 ns in all
   PASS  crossings, electrical, clocks, drc, lvs, ir, routing, power, parasitics, corners, equiv, gatesim,
         macros, rtl, constrained, exceptions, sdc, goals, lock, size, placement, structure, design,
         bench, grid, coverage, mutants

Figures: setup slack +3.6 ps; IR drop VDD 2.24% (15.7 mV), VSS 1.40%; power 147.5 mW; cell area
17,736 um2; no slew pin over (worst 285.1 ps at SS); clock slew 52.9 ps at TT; fab port skew 29.2 ps; 0
router violations and no judged DRC marker (76,633 in stock classes).

The misses are five through-bus inputs, ``fab_req_in[23, 26, 29, 32, 35]`` into their stage-1 flops, at
-1.6 to -1.8 ps at FF (the other corners pass). On the worst, the ECO had taken the band's AND2 to RVT
(+3.2 ps of data delay), but it had also taken the capture flop ``req_stage[29]`` to RVT for the chain
link that the flop launches, and the RVT flop's hold time at D is 10.2 ps against 8.4 ps for LVT; with
0.8 ps more clock arrival, that left the input 1.8 ps short. The ECO checked setup through each swapped
cell, but not hold at the swapped cell's own inputs. Commit 23f4159 adds that check.

Own scripts
-----------

``make signoff``'s steps after the sign-off command, on this database: check-scan and its broken copies
passed; ``make check-clock-ss``: core_clk skew 65.0 ps, insertion 289.7 ps, ctl_clk +5.1 ps from
core_clk, SRAM lead 4.2 (``u_firstpath/g_ram[2]``) to 22.7 ps on core_clk, 16.2 on phy_clk, 27.1 on
mac_clk, fab port registers 31.9 ps from their mean; ``make check-clock-ff``: core_clk skew 49.1 ps,
fab port registers 18.0 ps; every clock target passed; ``make check-cells``: 3,624 hold buffers, 1.49%
of logic-cell area, SLVT 27.56%, utilization 55.9%. The steps were then stopped, during the bad-input
tests of the own scripts, so that the ECO could run again in the same build folder: the scan and reset
simulations and the hand-off views were not run on this database.

The ECO again (commit 23f4159)
------------------------------

Commit 23f4159 keeps a cell's flavour where a slower one would leave its own data inputs under the hold
margin and worse than before. It was pulled into the same clone, and ``SIGNOFF_ARGS=--record JOBS=14 make
signoff`` ran again there at 18:21: the ECO's stamp saw its scripts changed and ran it again from the
router's database, and fill, final report and GDS followed (``make gds`` 643 s)::

   ECO hold round 0: 214 endpoints under the 4 ps margin before it
   ECO hold round 0, 260 cells slower: setup 0 endpoints, worst 0.0 ps; hold 9 endpoints, worst -0.8 ps
   ECO hold round 1: 106 endpoints under the 4 ps margin before it
   ECO hold round 1, 112 cells slower: setup 0 endpoints, worst 0.0 ps; hold 0 endpoints, worst 0.0 ps
   ECO hold round 2: 51 endpoints under the 4 ps margin before it
   ECO slew: 0 drivers of nets over 304 ps left
   ECO: 387 threshold swaps listed

The sign-off (1,482 s)::

   SIGNOFF FAIL ftm (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   FAIL  slack        37 of 39 items passed
     hold/func/FF  -0.000286 ns (at least 0), fab_req_in[29] to u_fab_pipe/req_stage[29]/D; 5 of 16686 endpoints miss, by 0.001095 ns in all
     hold/shift/FF -0.000286 ns (at least 0), fab_req_in[29] to u_fab_pipe/req_stage[29]/D; 5 of 32528 endpoints miss, by 0.001095 ns in all
   figures: setup_slack_ns=0.003552 hold_slack_ns=-0.000286 power_mw=147.56 clock_slew_ps=53.8

The same five inputs miss by 0.2 to 0.3 ps at FF. On the worst, the port buffer and the band's AND2 are
both RVT, the slowest flavour, and the capture flop is LVT again (hold time 8.4 ps); the flop is clocked
15.3 ps of wire after its leaf buffer, with 48.5 ps of clock slew, 10.6 ps after the reference pin of the
input delay. No threshold swap is left on that path: what remains is the tree, which would hang these
stage-1 flops on a nearer fab_clk leaf (the stray-flop rule moves a band flop only from more than 60 um).
That change was not made in this session.

Every other step of ``make signoff`` ran on this database: check-scan and its broken copies, clock
targets at SS and FF (the figures above, fab port registers 31.9 and 18.1 ps), cells (3,624 hold
buffers, 1.49%, SLVT 27.56%), the bad-input tests of the own scripts, scan shift simulation (171 s) and
its broken copy, reset simulation and its copies without reset, and the hand-off views with their
read-backs and broken-copy tests (``make handoff``, below). ``runs/signoff.csv`` and
``runs/hold-report.rst`` come from this pass.
