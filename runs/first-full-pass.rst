First full pass: scan, clock trees, routing and sign-off
=======================================================

This run took the block from RTL to GDS in one build folder (build/flow) and ran the whole sign-off on
the result. It is the first run with stitched scan chains, a padded ctl_clk root, detailed routing and a
GDS. RTL is that of commit f3332f5. The flow is that of commit d6162d9, whose hooks were written while
the run went on: scan_swap.tcl, cts.tcl, post_cts.tcl and grt.tcl were final before their stages ran,
and the one change to band.tcl (the names of its branch nets) came after the floorplan, so this run got
the same names through the renaming step in grt.tcl instead. Placement ran at 8 threads, every later
stage at 12.

.. code-block:: sh

   make -f flow/flow.mk place                    # 31 min
   make -f flow/flow.mk cts                      # 13 min
   make -f flow/flow.mk orfs-do-grt NUM_CORES=12 # 20 min
   make -f flow/flow.mk NUM_CORES=12 orfs-do-5_2_route orfs-do-5_3_fillcell orfs-do-5_route \
       orfs-do-5_route.sdc                       # 78 min
   make -f flow/flow.mk NUM_CORES=12 orfs-do-finish orfs-do-gds
   JOBS=14 SIGNOFF_ARGS=--record make signoff    # flow steps up to date   # 12 min

The do- targets were used from global route on, because a checkout of an RTL file during the run made
it newer than the synthesized netlist, and the plain targets then start synthesis again.

Scan chains
-----------

flow/scan_stitch.tcl runs first in the clock-tree step, on the detail-placed database. It orders the
scan flops by clock domain (core, ctl, phy, mac, fab) and along a serpentine over their places, and cuts
the sequence into 24 chains::

   Scan chains: 24 over 15856 flops, 660 to 661 long, 4 lockup latches, 48 port buffers, 0 end swaps,
   15880 tie cells removed, 3.636 s

Chains 0 to 19 are core_clk only. Chain 20 passes from core_clk to ctl_clk, chain 21 from ctl_clk to
phy_clk to mac_clk, and chain 22 from mac_clk to fab_clk, each through a DLLx1 lockup latch on the
launching clock. Chain 23 is fab_clk only. No chain ends on a synchronizer's first stage. Each scan port
has a buffer beside its chain's first or last flop.

With scan_en left free in the flow (scan_swap.tcl undoes the functional case analysis), the shift paths
get hold repair. Repair also saw shift paths between unrelated clocks at functional periods, from the
scan ports and through the lockup latches, and chased them (-919 ps on ``req_stage[0]/SI``). The first
attempt at the tree was stopped there. post_cts.tcl now declares those paths false for the flow only.
The shift mode times them at sign-off.

Clock trees
-----------

The trees use BUFx12 and BUFx16f in SLVT with clock wires estimated on M5. The tree builder still puts
the 16 clock gates on a shallow tree of their own. post_cts.tcl then pads the ctl_clk root with a chain of
BUFx4 until its mean arrival is within 25 ps of core_clk's::

   ctl_clk root: core_clk mean 313.9 ps, ctl_clk mean 116.1 ps at SS, 0 pad buffers
   ctl_clk root: core_clk mean 313.9 ps, ctl_clk mean 304.8 ps at SS, 6 pad buffers

Setup after the tree and repair was +4.1 ps. The fenced hold pass found 3,336 endpoints and inserted
4,897 buffers. The scan inputs that hang on held multiplier nets then got 197 buffers of their own at the
pin, and none was left short.

The own clock check (tools/check_clock.py) on the tree database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Target
     - SS, late
     - FF, early
   * - core_clk sinks: min, mean, max
     -
     - 313.5, 336.7, 423.9
     - 168.3, 185.9, 273.9
   * - core_clk skew, SRAM pins included
     - 80
     - 110.3
     - 105.5
   * - core_clk insertion
     - 350
     - 423.9 (a first-path SRAM pin)
     - 273.9
   * - ctl_clk mean against core_clk
     - 80
     - -10.4
     - -23.7
   * - skew of ctl, phy, mac, fab
     - 80
     - 15.3, 27.4, 42.2, 13.2
     - 14.2, 11.3, 24.5, 13.9
   * - SRAM clock lead on core_clk
     - 0 to 40
     - -87.2 to +23.1
     - -88.0 to +9.0
   * - fab port registers from their mean
     - 50
     - 6.9
     - 5.9

Against the trial, core_clk insertion fell from 391 to 337 ps mean with the SLVT tree, and ctl_clk
moved from 241 ps early to 10 ps early. Two targets are missed. The four first-path SRAMs hang on a leaf
of the gated search clock, because cts.tcl picks the leaf of the nearest register of the same clock,
which there is a gated one. They are clocked 33 to 87 ps after their registers, which sets both the
core_clk insertion and most of its skew. Hanging the pins by arrival is the fix for the next run.

Global route
------------

scan_en was buffered by repair at placement this time (BUFx16f trees), so global routing ran with every
net. The first attempt stopped in repair::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_fab_pipe/req_stage\[0\]$_SDFF_PN0_/SI' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_lockup_22_0_net

The lockup latch of chain 22 stands at its launching mac_clk flop and feeds a band flop, which is held.
grt.tcl now puts a buffer just above the band in front of that flop. The second attempt routed with no
overflow::

   M2              978801        505772           51.67%             0 /  0 /  0
   Total          5215888       1382425           26.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1034133 um

Repair after global route inserted 27 buffers for slew and capacitance, resized 51 cells for setup and
added 391 hold buffers and 25 scan-input buffers. The flow's own figures at the end of the step were
setup -27.9 ps (TNS -82.0 ps, on three through-bus outputs such as ``fab_rsp_out[116]``, which repair
may not touch) and hold -18.7 ps (470 endpoints).

Detailed route, GDS and sign-off
--------------------------------

The first detailed route, with up to 30 passes, was stopped in its third pass. It had kept most of its
markers through the second, at 25 minutes and 42 GB a pass::

   [INFO DRT-0199]   Number of violations = 100338.     (pass 0)
   [INFO DRT-0199]   Number of violations = 35314.      (pass 1)

config.mk now stops routing after the third pass, so that this run reaches GDS. The second attempt
ended like this, after 71 minutes and a peak of 43.5 GB::

   [INFO DRT-0199]   Number of violations = 33827.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Short                0    447      1  24461      0     11      0      2      0      0      0
   eolKeepOut           0   4500      0    236      0    158      0      7      0     12      0
   Total wire length = 791282 um.
   Total number of vias = 1359296.

Of the 12,157 M3 markers in the router's report (5_route_drc.rpt), 11,541 name VDD or VSS. The grid
connects the M1 and M2 rails straight to the M9 straps, so each of the 14,953 crossings of a rail with a
strap carries a via stack from M2 to M9 (VIA23_1_5_80_340 and up), whose M3 to M8 pads cut every routing
layer into short bars along each strap, row after row. Signal routes on M3 run into those pads. The fix
is in the grid, not in the router: straps on an intermediate layer (for example M5 over the rails at a
coarse pitch) with the M9 straps joined to them, so that far fewer stacks reach down to M2. That needs a
new floorplan and a full run.

The final report of the flow writes 6_final.odb, the SPEF and the GDS in 12 minutes. Its own drop
analysis, with the flow's default sources, gave 45.9 mV on VDD and 83.5 mV on VSS at worst.

``JOBS=14 SIGNOFF_ARGS=--record make signoff`` at commit d6162d9 found every flow step up to date
(only the GDS merge ran again, 21 s) and ran ``signoff run signoff/ftm.toml -j 14 --record``. The own
scripts ran beside it from a separate script, with the same make targets, so that their figures came in
while the tool worked. Lines from the tool::

   PASS  placement    4 of 4 items passed, 66 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 357 s
   PASS  gatesim      20 of 20 items passed, 497 s
   PASS  crossings    7 of 7 items passed, 697 s
   PASS  power        7 of 7 items passed, 718 s
   FAIL  electrical   0 of 13 items passed, 745 s
           fail slew/func/SS: 1429 pins over; worst u_fab_pipe/fab_rsp_out[171]$_SDFF_PN0_/SI 0.9733 ns (at most 0.32)
   FAIL  slack        27 of 39 items passed, 753 s
           fail setup/func/SS: -0.56541 ns (at least 0), scan_lockup_21_0/Q to u_ingress/in_data[0]$_DFF_P_/SI; 24 of 32712 endpoints miss
           fail hold/func/FF: -0.016726 ns (at least 0), scan_in[11] to u_timebase/u_counter/segment[89]$_SDFF_PP0_/SI; 455 of 32503 endpoints miss
           fail hold/shift/SS: -0.19038 ns (at least 0), u_mac_if/tsf_gray_q[58]$_SDFF_PN0_/QN to u_timebase/u_tsf/u_sync/stage[0][58]$_DFF_P_/D; 137 of 32712 endpoints miss
   PASS  corners      11 of 11 items passed, 753 s
   FAIL  lvs          5 of 7 items passed, 845 s
           fail wells: 96 n-wells reach no tap (fill every row)
           fail shorts: 84 shorts
   PASS  rtl          6 of 6 items passed, 909 s
   FAIL  drc          3 of 10 items passed, 914 s
           fail rule/M7.W.2: 4210 of 'Max. horizontal width of M7 : 640nm'
           fail rule/V8.S.1-2: 14224 of 'Min. spacing between V8 : 57.nm'
   FAIL  ir           1 of 2 items passed, 1087 s
           fail drop/VSS: 3.2134 % (at most 3), 22.5 mV at clkbuf_leaf_30_fab_clk (11.988, 29.16)

Worst paths at SS in ``func`` (from the tool's setup.rpt). The scan-input paths cross unrelated clocks at
functional periods and are shift paths that the functional constraints do not yet exclude. The ctl_clk
to core_clk session paths are the functional misses::

   scan_lockup_21_0 (latch, ctl_clk)   -> u_ingress/in_data[0]/SI          -565.4 ps
   scan_lockup_22_0 (latch, mac_clk)   -> u_fab_pipe/req_stage[0]/SI       -379.8 ps
   scan_in[22]                         -> u_mac_if/queue[0][152]/SI        -337.1 ps
   u_regs/ss_addr[0] (ctl_clk)         -> u_session/record[172]/D           -29.8 ps

Worst hold paths (hold.rpt)::

   func FF   scan_in[11] -> u_timebase/u_counter/segment[89]/SI                        -16.7 ps
   func FF   fab_req_in[38] -> u_fab_pipe/req_stage[38]/D                              -14.9 ps
   func FF   u_k3/save_sum[5] -> u_k3/product[5] (IFFT stage 1 multiplier)                -3.7 ps
   shift SS  u_mac_if/tsf_gray_q[58] -> u_timebase/u_tsf/u_sync/stage[0][58]/D         -190.4 ps
   shift SS  u_ingress/wr_gray[1] -> u_ingress/u_wr_gray_sync/stage[0][1]/D            -187.1 ps

The own scripts on the final database and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-scan
     - pass: 24 chains of 660 to 661 flops, spread 0.15%, 4 lockup latches
   * - check-clock-ss (6_final.spef)
     - fail: core_clk skew 123.1 ps, insertion 411.8 ps, SRAM lead -60.4 to +18.5 ps; ctl_clk +7.1 ps
       from core_clk; through-bus registers within 11.8 ps of their mean
   * - check-clock-ff
     - fail: core_clk skew 97.1 ps; insertion 253.0 ps and ctl_clk -15.3 ps pass
   * - check-cells
     - pass: hold buffers 5,672, 2.31% of logic-cell area; SLVT 27.49% of logic cells; utilization 56.3%
   * - scan-sim
     - pass: 24 chains shift their pattern, 609 s
   * - reset-sim
     - fail: ``mac_rpt_last`` unknown after reset, the other eight control outputs known
   * - check-scan-fail, scan-sim-fail, reset-sim-fail, test-own-checks
     - each check fails on its bad input, as it must

The routed outline is the floorplan's: die 273.024 x 170.64 um, core 45,635 um2, 56.3% of the core
taken by cells, taps and macros (131,307 logic cells, 17,907 um2, and 7,561 um2 of SRAM).


What failed or was not checked
------------------------------

Everything that failed stands in signoff/pending with its figure. The causes, in the order in which a
next run should take them:

- The grid. Stacks from every M2 rail to the M9 straps give the M3 shorts, the M7 width and V8 spacing
  errors, and most of the router's markers. Intermediate straps and a wider V8 cut pitch need a new
  floorplan.
- The functional constraints time shift paths (scan ports, lockup latches), and the shift constraints
  time functional crossings into synchronizers. Each mode needs false paths for the other's paths, with
  scan_en as the reason.
- The through-bus band: input hold at FF, slew and capacitance on its scan and repeater nets, and n-wells
  without filler under its blockages.
- The core_clk tree: SRAM pins hung by arrival, not by the nearest register, and the clock gates on the
  register tree.

The tool's routing check took 34 minutes and ended::

   FAIL  routing      4 of 30 items passed, 2052 s
   FAIL  constrained  18 of 19 items passed, 2067 s
           fail output_delay/func: 24 outputs have no set_output_delay: scan_out[0], scan_out[10], ...
   FAIL  sdc          25 of 26 items passed, 2068 s
   SIGNOFF FAIL ftm (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, electrical, sdc,
   constrained; not applicable: frozen, antenna, rebuilt, levels, faults, record

with router_violations = 33,035, drc_violations = 18,583 and power_mw = 147.1 among its figures, which
--record wrote to runs/signoff.csv. make signoff was stopped after that step, because its own-check
steps had already run beside it. Not done in this run: an ECO stage, an extraction per corner in the
flow's own report, and a CI run of make signoff (CI runs through placement).

