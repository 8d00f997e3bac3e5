Second closure run
==================

The second closure run rebuilds the block from an empty build folder, from the RTL of commit 7660eae,
with the flow as it stands at the commits named below. It had three aims: route the setup misses of the
first closure run through a routed-database ECO that fits in memory, buffer the ``scan_mode`` net, and
take the stray band flops and the late record SRAM off the clock trees' critical ends.

Synthesis, floorplan and placement ran at 8 threads on the scripts of commit 770f6b3, which no later
commit changes. The tree ran three times at 12 threads on the placed database, with the scripts of
commits listed in the table below; global route ran at 12 threads and detailed route at 10 on the third
tree (commit b42342d), and the ECO and the final stages on the scripts of commit f8aa170.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis
     - 7 min 8 s
     - 1
   * - Floorplan
     - 5 min 18 s
     - 8
   * - Placement
     - 29 min 5 s (global placement 16 min 52 s)
     - 8
   * - Clock tree (tree 3), with the post-tree script and its repair
     - 27 min 31 s (the post-tree script 19 min 10 s)
     - 12
   * - Global route, with repair
     - 29 min 15 s
     - 12

Clock trees
-----------

Each tree was judged at the tree stage with ``tools/check_clock.py`` at SS on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Target
     - First closure run, tree stage
     - Tree 1
     - Tree 2
     - Tree 3 (kept)
   * - core_clk skew, SS (80 ps)
     - 115.7
     - 125.0
     - 125.0
     - 125.0
   * - core_clk insertion, SS (350 ps)
     - 359.1
     - 371.7
     - 371.7
     - 371.7
   * - core_clk SRAM lead, SS (0 to 40 ps)
     - -78.6 to +37.1
     - -54.0 to +13.0
     - -54.2 to +12.8
     - -54.2 to +12.8
   * - fab_clk skew, SS (80 ps)
     - not recorded
     - 90.7
     - 213.8
     - 76.9
   * - fab port registers from their mean, SS (50 ps)
     - 30.6
     - 82.9
     - 114.7
     - 45.3

Tree 1 (the scripts of commit 770f6b3 with the SRAM and ``scan_mode`` changes below): the tree builder
clustered two stage-1 flops at the east end of the band onto a leaf at the west end, through a repair
buffer (``wire29405``, BUFx6f): 276 ps at SS and 174 ps at FF against a band mean of 196 and 125 ps,
with 90 ps of slew. That made fab_clk's skew 90.7 ps, and the post-tree hold repair ended at -70.3 ps on
``u_fab_pipe/rsp_stage[9]``'s input, which the band's fence leaves. Since the fab_clk skew was already
over 74 ps, the post-tree script put no stage-2 buffer in.

Tree 2 (commit f6917f7): every band flop whose leaf buffer stands more than 30 um away, or drives fewer
than five band flops, moves to the nearest leaf that drives five or more (``ftm_band_strays``); 112 flops
moved. The stage-2 buffers then went in, and a new pass padded each early stage-2 buffer with BUFx2 cells,
one for each 8 ps it was early at FF. A pad gave more than 8 ps at FF, so the padded buffers overshot
the latest, which moved the target up in every pass (latest stage-2 mean 137.6, 146.7, 152.0, 157.8,
163.2 ps at FF over five passes, 289 pads). At SS the pads count about twice, and fab_clk's skew became
213.8 ps. The pass was dropped (commit b42342d).

Tree 3 (commit b42342d) keeps the moves of the stray flops and one stage-2 buffer a leaf, and passes the
fab_clk skew and the fab port target. The SRAM hang now counts distance from the clock pin rather than
the macro's outline and takes back a move that left a macro further from its lead:
``u_session/u_record_high`` went from 84 ps late (first closure run, routed) to 12.5 ps late at the tree
stage, and the first-path RAMs from 33 ps late (tree 1) to 11.6 ps late or better. The RAM behind the
IFFT stage 3 clock gate (``g_bank[0].g_64``) stays 54 ps late: it can only hang on that gate's tree,
whose registers come 43 ps after the core_clk mean on average and spread over 92 ps inside the gated
tree. That gated tree, the clock-gate balance (24 ps off after four passes) and the insertion of the
gated registers set core_clk's skew and insertion; they were not changed in this run.

The 112 moved flops include bottom-row flops that were only more than 30 um from a good leaf buffer
above the band, not only the strays. Their new leaves broke the order of the scan chains in the band,
which was stitched before the tree: see hold below. A limit of about 60 um would move only the strays.

``scan_mode``
-------------

The post-tree script lifts the case analysis on ``scan_mode`` for one electrical repair and sets it
again. The repair found 8 slew violations and inserted 16 buffers in 8 nets.

Global route
------------

No overflow (M2 48.9%, M3 26.3%, M4 27.8% used). Setup after repair +0.54 ps (43 cells resized). Hold
repair added 352 buffers and ended at -56.5 ps on ``u_fab_pipe/req_stage[51]/SI``, a chain link inside
the band, where no hold buffer goes; the post-tree hold repair had added 3,830.

Routed-database ECO
-------------------

The first closure run's ECO added cells and routed them again in the same session as the extracted
parasitics, which reached 49 GB. This run first split it into a repair session and a routing session.
It was tried on the platform's small ``gcd`` block, routed with a tighter clock in a scratch folder:

- With incremental global routing started before the repair, ``repair_timing`` stopped with RSZ-0074
  (a global route short of a pin), also after a fresh global route.
- With incremental global routing started after the repair, the first pin swap stopped the session
  (signal 11 in the global router's dirty-net record).
- With buffering, cloning and buffer removal left out, the repair ran, but the detailed route of the
  changed nets failed its connectivity check (DRT-0206, guides that miss pins).

The ECO is therefore threshold swaps only (``flow/eco.tcl``): the flavours of an ASAP7 cell share outline
and pins, so the routed wires stay. On ``gcd`` with a 240 ps clock and 45 ps of hold uncertainty it
swapped 172 cells, setup went from -62.0 to -38.7 ps and hold from -17.0 to -14.0 ps, and a second call
found its stamp and did nothing.

Detailed route
--------------

The router ran to its own end at 10 threads: no violation after eight passes, in 2 h 18 min of routing
(2 h 31 min for the step) at a peak of 43.2 GB::

   [INFO DRT-0199]   Number of violations = 48215.     (pass 0, 40 min)
   [INFO DRT-0199]   Number of violations = 7514.
   [INFO DRT-0199]   Number of violations = 6438.
   [INFO DRT-0199]   Number of violations = 313.
   [INFO DRT-0199]   Number of violations = 0.         (pass 7)
   Total wire length = 772105 um.
   Total number of vias = 1376173.

The ECO on the routed database, in a session of its own at 8 threads, took about 5 minutes (commit
f8aa170)::

   ECO after detailed routing: setup 1 endpoints, worst -0.7 ps; hold 157 endpoints, worst -47.4 ps
   ECO setup round 0, 12 cells faster: setup 0 endpoints, worst 0.0 ps; hold 157 endpoints, worst -47.4 ps
   ECO hold round 0, 7 cells slower: setup 0 endpoints, worst 0.0 ps; hold 153 endpoints, worst -47.4 ps
   ECO hold round 1, 0 cells slower: setup 0 endpoints, worst 0.0 ps; hold 153 endpoints, worst -47.4 ps
   ECO: 19 threshold swaps, routed database written

Its timing is the flow's: the functional constraints with ``scan_en`` free, so the 153 hold endpoints
left are mostly chain links in the band, whose cells it leaves. The fill step took the band's 778
blockages off and placed 159,889 filler and decap cells.

The router's patches
--------------------

That ECO wrote the routed database from the session in which it had extracted the parasitics, and
``extract_parasitics`` drops the router's patches from the database in memory. The first sign-off of the
run (commit f8aa170, ``signoff run signoff/ftm.toml --record -j 10``, stopped after 34 minutes once the
cause was known) failed lvs and drc on it::

   fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS: on M2 at
     262.194 47.403 um, on M2 at 50.736 63.297 um, ... and 10 more
   fail rule/V1.M2.EN.2: 31538 of 'enclosure of V1 by M2 on one side : 5nm' ...
   fail rule/M3.S.6: 2566 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   fail rule/M2.S.6: 498 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...

None of the 19 swapped cells lies at those places. The ECO now only lists its swaps, and a second
session without extraction (``flow/eco_apply.tcl``) applies them to the router's database (commit
d70a926). The ECO, fill and final stages ran again from the same routed database in a copy of the build
folder at 4 threads: the same 19 swaps, and a Verilog netlist identical to the first one (``cmp``), so
the scan and reset simulations of the first one stand for it.

The same sign-off failed crossings: chain 21 now ends on ``u_mac_if.freed_gray[1]``, which the
synchroniser entry names, so that entry took the crossing to ``scan_out[21]`` and failed it. The
scan_out entry now comes first and names that flop (commit d70a926).

Its other results, which the second pass of the ECO does not change (same cells, same wires apart from
the patches):

- slack: setup met in both modes at every corner, so the setup row of ``signoff/pending`` covers nothing.
  func hold -21.0 ps at SS, -33.8 at TT and -44.5 at FF on through-bus inputs (78 to 93 endpoints,
  ``fab_req_in[16]`` to ``u_fab_pipe/req_stage[16]``); shift hold -35.5 ps at SS, -46.6 at TT and -53.9
  at FF on band chain links (92 to 146 endpoints, ``req_stage[64]`` to ``req_stage[63]/SI``). Both are
  worse than in the first closure run (-4.9 and -15.1 ps at FF).
- electrical: the ``scan_mode`` net passes; one pin is over, ``scan_in_19_buffer/A`` at 0.3315 ns at SS
  (limit 0.32).
- power, parasitics, corners, equiv, gatesim, grid, rtl, bench, coverage, mutants, design, structure,
  placement, size and lock passed.

The likely cause of the worse band hold, from the tree stage's log and the geometry, not measured leaf
by leaf: the stray-flop pass moved 112 flops rather than the few strays. With the leaf buffers above the
band, a flop in the band's lowest rows can lie more than 30 um from its leaf buffer, so flops of the
bottom rows moved onto other leaves, which then carried more load and came later. Stage 1 is clocked after the mean there (the post-tree script measured its
latest flop 13.1 ps after the mean at FF), and the chains, stitched in the band before the tree, now
link flops on different leaves. The next tree should move only flops whose leaf is across the band
(more than about 60 um away), and stitch the band's chain links after the tree by leaf.

Sign-off
--------

``signoff run signoff/ftm.toml --record -j 10`` at commit d70a926 on the final database, with the own
scripts beside it at 2 threads, took 64 min and ended::

   SIGNOFF FAIL ftm (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=46589 cell_area_um2=17808 wire_length_um=7.7211e+05 power_mw=147.67
   setup_slack_ns=0.011496 hold_slack_ns=-0.053947

Its checks::

   PASS  lock, placement, size, structure, design, bench, grid, coverage, equiv
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim, power, parasitics, corners, mutants, macros, rtl
   PASS  ir           2 of 2 items passed      (VDD 2.24%, 15.7 mV; VSS 1.40%, 9.8 mV; 148 mW)
   PASS  drc          3 of 3 items passed      (76,179 markers in 18 stock classes, not judged)
   PASS  routing      6 of 6 items passed
   PASS  sdc, constrained, exceptions, goals
   OPEN  clocks       29 of 31 items passed    (clock slew 161.8 ps at TT on 92 band flop clock pins,
                                                u_fab_pipe/req_stage[4]/CLK; limit 60)
   OPEN  electrical   11 of 13 items passed    (scan_in_19_buffer/A, 0.3315 ns at SS)
   FAIL  slack        33 of 40 items passed    (band hold in func and shift, and the setup row of
                                                signoff/pending, which now covers nothing)

The pending file that the run read still had the first closure run's setup row; it is gone now.

Own scripts on the final database and its SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - First closure run
     - Second closure run
   * - core_clk skew, SS / FF (80 ps)
     - 122.2 / 108.4
     - 99.2 / 72.9
   * - core_clk insertion at SS (350 ps)
     - 336.6
     - 324.5
   * - SRAM lead at SS (0 to 40 ps)
     - -84.4 to +37.8
     - -37.7 to +21.3
   * - ctl_clk mean against core_clk, SS / FF
     - +11.2 / -3.8
     - +6.9 / -7.0
   * - fab port registers from their mean, SS / FF (50 ps)
     - 36.6 / 21.3
     - 42.1 / 22.2
   * - hold buffers, share of logic-cell area
     - 5,729, 2.34%
     - 4,731, 1.94%
   * - SLVT share of logic cells (28%)
     - 27.24%
     - 27.43%
   * - scan chains
     - 24 of 662 to 663, 4 lockup latches
     - 24 of 662 to 663, 4 lockup latches
   * - scan shift simulation
     - pass; the broken copy fails
     - pass (328 s); the broken copy fails
   * - reset simulation
     - 9 control outputs known
     - 9 control outputs known, ``mac_rpt_last`` among them; the copies without reset fail

``tools/test_own_checks.sh`` passed every case. The hand-off views and the hold report were not rebuilt
on this database.

Failed or unchecked
-------------------

- Band hold in func and shift and the band's clock slew, worse than in the first closure run (see
  above), and the one slew pin.
- core_clk skew at SS and the SRAM lead, set by the IFFT stage 3 gated tree.
- The hand-off views, the hold report and CI were not run on this database or commit.
- The run was not one ``make signoff`` from a clean checkout: the tree ran three times and the ECO twice,
  on scripts committed between the stages as said above.
