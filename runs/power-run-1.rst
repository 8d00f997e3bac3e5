First layout run of release 1.1
===============================

The first layout of the 1.1 RTL (commit c2f0ee6: the SRAM clock gates and the pending-table gates),
built stage by stage in one build folder from an empty flow folder on 2026-12-23. Synthesis and placement
ran on the scripts of c2f0ee6, the tree stage on those of commit 63a27f4, and global route, detailed
route, ECO, fill and GDS on those of 03698e1, which changes only comments in ``flow/cts.tcl``. Every stage
ran once. It is a closure run, not the release run: the release asks for one ``make signoff`` at one
commit from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis
     - 3 min 47 s
     - 1
   * - Floorplan
     - 3 min 6 s
     - 8
   * - Placement
     - 17 min 27 s (global placement 10 min 20 s)
     - 8
   * - Clock tree, with the post-tree script (the SRAM hang and its branch searches about 18 min) and
       its repair
     - 38 min 27 s
     - 8
   * - Global route, with repair
     - 12 min 46 s
     - 11
   * - Detailed route
     - 1 h 2 min 4 s (42.9 GB at its peak)
     - 10
   * - Routed-database ECO, fill, final report and GDS
     - about 16 min
     - 8 to 12
   * - ``signoff run signoff/ftm.toml -j 13``
     - 23 min 45 s (1,425 s)
     - 13

Tree stage
----------

The gated macros hang behind a tap buffer, their gate and their own buffer, one or two levels up the
core_clk tree (from the stage's log)::

   clk of u_firstpath/g_ram\[0\].u_ram/u_macro behind sram_clock_0_tap, u_firstpath/g_ram\[0\].u_gate/u_icg and sram_clock_0 on clknet_1_0_0_core_clk
   SRAM u_session/u_record_high/u_macro clk: 23.8 ps ahead of the core_clk mean at SS, behind sram_clock_12_tap, u_session/u_record_high_gate/u_icg and sram_clock_12 on clknet_0_core_clk
   SRAM u_window/u_weights/u_macro: 9 branches tried, 33.8 ps ahead behind sram_clock_14_tap on clknet_1_0_0_core_clk
   SRAM u_ifft/g_stage\[2\].u_stage/g_ram_line.u_line/g_bank\[0\].g_128.u_ram/u_macro: 9 branches tried, 1.9 ps ahead behind sram_clock_6 on clknet_2_0_0_u_ifft\/g_stage\[2\].u_stage\/gclk

``tools/check_clock.py`` on the tree database at SS (placement parasitics) missed two targets: core_clk
skew 82.2 ps, set by the flop line of IFFT stage 4 (latest, 325.5 ps) against that of stage 7 (243.3
ps), both behind the line gates nested inside their stage gates, which the gate balancing does not reach;
and the lead of IFFT stage 2's register file, -8.4 ps. Every gated macro led by 9.2 to 32.2 ps. At FF
every target passed. The tree stage's hold repair added 3,664 buffers (2,930 in the release 1.0 run) and
stopped at its margin on scan inputs (RSZ-0064), as in 1.0.

Global route, detailed route and ECO
------------------------------------

Global route: no overflow (M2 48.2%, M3 26.7%, M4 27.4% used), 982,791 um. Setup after repair +1.2 ps
(13 cells resized); hold repair found 847 endpoints under the 10 ps margin, added 285 buffers and ended
at -4.7 ps on ``u_fab_pipe/req_stage[53]/D``, the band input that ended 1.0's global route too.

The router ended with no violation after 33,425, 6,975, 5,329, 266, 11, 5, 5 and 0; 775,063 um of wire
and 1,366,629 vias. The ECO::

   ECO after detailed routing: setup 9 endpoints, worst -34.8 ps; hold 109 endpoints, worst -5.8 ps
   ECO setup round 0, 38 cells faster: setup 0 endpoints, worst 0.0 ps; hold 109 endpoints, worst -5.8 ps
   ECO hold round 0, 320 cells slower: setup 0 endpoints, worst 0.0 ps; hold 72 endpoints, worst -4.7 ps
   ECO hold round 1, 225 cells slower: setup 0 endpoints, worst 0.0 ps; hold 34 endpoints, worst -2.5 ps
   ECO capture registers, 121 faster: setup 0 endpoints, worst 0.0 ps; hold 5 endpoints, worst -0.5 ps
   ECO slew: 1 drivers of nets over 304 ps left
   ECO: 516 cells with a new flavour listed, after 711 swaps

Sign-off
--------

::

   SIGNOFF FAIL ftm (not signed off): 26 passed; failed: crossings, electrical, record; not applicable:
   frozen, antenna, rebuilt, levels, faults

   FAIL  crossings    6 of 8 items passed
     fail other/u_fab_pipe.rsp_stage: u_mac_if.freed_gray[1]: matches no crossing that an earlier entry has not taken
     fail qualified/u_mac_if.desc_hold: scan_out[21] takes u_mac_if.desc_hold with no select, enable or clock gate
          that follows from a listed synchroniser out of mac_clk
   FAIL  electrical   11 of 13 items passed
     fail slew/func/FF: 17 pins over; worst u_session/_13544_/C 0.3281 ns (at most 0.32)
     fail slew/shift/FF: 17 pins over; worst u_session/_13544_/C 0.3281 ns (at most 0.32)
   FAIL  record       15 of 17 items passed
     fail excepted_endpoints: 32662, recorded as 32660 (within 0.02)
     fail power_mw: 118.07, recorded as 147.59 (within 2.95)
   PASS  slack, clocks, power, ir, drc, lvs, routing, gatesim, equiv, rtl, goals and the rest

Setup and hold are met in both modes at every corner: setup +5.2 ps at SS in func, hold +2.7 ps at FF in
func and +1.4 ps in shift (1.0: +3.6 and +0.4 ps). Power is 118.07 mW against the 132 mW goal, which
passes. IR drop 1.47% (10.3 mV, 1.0: 2.24%), clock slew 49.7 ps at TT, 775,063 um of wire, no router
violation and no judged DRC marker (76,179 in stock classes).

The crossings miss is the scan_out entry of ``signoff/ftm.toml``. The chain order after this placement
ends chain 21 on ``u_mac_if.desc_hold[45]`` rather than ``u_mac_if.freed_gray[1]``, so the entry named a
flop that ends no chain, and the qualified entry for ``desc_hold`` took the scan_out crossing. The entry
now names ``desc_hold[45]``, and ``signoff run --only crossings`` on this build with the new entry passed
(8 of 8 items).

The slew miss is one net in the session unit whose 17 loads see 328.1 ps at FF and 304.8 ps at SS. The
ECO's slew round measures at SS only, against 95% of the limit (304 ps), so it left the net. It must
read both corners; that fix is not made yet. The record miss is the power itself: ``runs/signoff.csv``
holds release 1.0's figures until the release run records 1.1's.

Own scripts
-----------

On the final database: ``make check-clock-ss`` missed one target, the lead of IFFT stage 2's register
file at -5.0 ps (the gated macros led by 8.9 to 28.7 ps, phy_clk's port by 18.9 and mac_clk's by 27.8);
core_clk skew 77.1 ps, insertion 298.3 ps, ctl_clk +3.0 ps from core_clk, fab port registers within 34.0
ps of their mean. ``make check-clock-ff`` passed (skew 56.1 ps). ``make check-cells``: hold buffers
4,567, 1.88% of logic-cell area; SLVT 29.74% of logic cells, over the 28% limit; utilization 55.8%.
``make check-scan`` passed (24 chains of 662 to 663 flops, 4 lockup latches), and so did ``make
scan-sim`` (24 chains shift their pattern) and ``make reset-sim`` (9 control outputs known after reset).
Their broken-copy runs, ``test-own-checks`` and the hand-off views were not run on this database.

The IFFT stage 2 register file hangs only on its stage gate's tree, and the hang takes its candidates
from the nets below the gate's output, never the output net itself. On this placement no such branch
came early enough: 1.9 ps ahead at the tree stage, -5.0 ps after routing. The next attempt lets an
ungated macro behind a stage gate take the gate's output net.

SLVT rose before the tree: synthesis of c2f0ee6 maps 36.0% of its cells to SLVT against 33.5% for the
1.0 RTL, and placement leaves 26.4% against 24.2% (1.0: 27.6% at the end). Why synthesis chose more SLVT
for RTL that changed only around the SRAMs and the tables was not looked into. Setup has 5.2 ps of
slack, so the next attempt takes SLVT cells with setup margin one flavour slower in the routed-database
ECO until the share is under 28%, where hold and slew allow.
