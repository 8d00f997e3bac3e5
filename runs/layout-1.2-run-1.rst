First layout run of release 1.2
===============================

``DRT_CORES=12 make gds`` in a fresh clone of commit efcb3f3 (the 1.2 RTL of c95ce11) with an empty
build folder, started at 07:40 UTC on 2026-12-24. When the layout was done the clone was fast-forwarded
to commit 338cf2e, which changes only the bench, the documents and the records, and
``SIGNOFF_ARGS=--record JOBS=14 DRT_CORES=12 make signoff`` ran there with the layout stages up to date.
The sign-off ended ``SIGNOFF FAIL`` on three checks, so this run is not a release. Every own step
passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis
     - 5 min 5 s
     - 1
   * - Floorplan and placement
     - 19 min 22 s (global placement 9 min 49 s)
     - 8
   * - Clock tree, with the post-tree script and its repair
     - 34 min 2 s
     - 12
   * - Global route, with the split and repair
     - 16 min 2 s
     - 12
   * - Detailed route
     - 1 h 4 min 20 s (44.8 GB at its peak)
     - 12
   * - ``make gds`` in all
     - 2 h 36 min (9,367 s)
     -
   * - ``signoff run signoff/ftm.toml --record -j 14``
     - 40 min 35 s (2,435 s)
     - 14

Synthesis and layout
--------------------

The header queue adds about 750 flops to the time base: 24,192 um2 at synthesis against 23,367 in the
1.1 build, macros included, and the core is 57.7% used against 55.8%. Placement met setup by 19.5 ps
(1.1: 32.3). The tree stage inserted 3,386 hold buffers. Global route split 23 nets of 64 loads or more,
ended with no overflow, and its repair reached +0.02 ps. The router ended with no violation, 792,321 um
of wire and 1,434,189 vias. The ECO::

   ECO after detailed routing: setup 5 endpoints, worst -11.1 ps; hold 4 endpoints, worst -3.7 ps
   ECO hold round 0, 42 cells slower: setup 0 endpoints, worst 0.0 ps; hold 0 endpoints, worst 0.0 ps
   ECO SLVT: 2017 cells to LVT, 36784 of 136240 logic cells SLVT (27.00%)
   ECO slew: 0 drivers of nets over 304 ps left

Sign-off
--------

::

   FAIL  crossings    6 of 8 items passed, 319 s
   FAIL  slack        37 of 39 items passed, 1058 s
           fail hold/func/FF: -0.001201 ns (at least 0), fab_req_in[154] to u_fab_pipe/req_stage[154]$_SDFF_PN0_/D; 26 of 17525 endpoints miss, by 0.01788 ns in all
           fail hold/shift/FF: -0.001158 ns (at least 0), fab_req_in[154] to u_fab_pipe/req_stage[154]$_SDFF_PN0_/D; 26 of 34195 endpoints miss, by 0.01677 ns in all
   FAIL  rtl          3 of 6 items passed, 1221 s
           fail outputs: 2 of 685 outputs differ from the RTL: axi_bresp[1], axi_rresp[1]
           fail registers: 3039 of 15691 registers' next states differ from the RTL: u_session.op_kind[0], ...
           fail macros: 2 of 1493 macro inputs differ from the RTL: u_ifft.g_stage[3]...u_macro/wen_in, ...

Every other check passed: design, bench, coverage, mutants, gatesim (all twelve runs on the synthesized
and the final netlists), equiv, lvs, drc, ir, power, electrical, clocks, routing, sdc, constrained,
exceptions, corners and goals.

- crossings: the chains' order follows the layout, and chain 21 now ends on ``u_mac_if.queue[0][26]``
  where the scan_out entry named ``u_mac_if.desc_hold[45]``. The entry now names the new register
  (commit 125999b), and ``signoff run --only crossings`` on this run's database then passed 8 of 8.
- slack: 26 through-bus inputs miss hold at FF by up to 1.2 ps. The ECO repairs hold to a 4 ps margin
  by its own timing, so its reading of these port inputs and the sign-off's differ by about 5 ps. Not
  diagnosed yet.
- rtl: the sign-off's comparison of the final netlist with the RTL finds 524 registers whose next states
  differ, all in the session unit (records, pending-table data, ages and keys, report words, op_kind,
  rtt_valid), 2,515 registers it cannot match, in the IFFT, time base and registers among others, and the
  two AXI response bits that carry SLVERR. equiv proves the final netlist equal to the synthesized one,
  and gatesim passes every run on both, so the difference lies between the RTL as the check reads it and
  the synthesized netlist. Release 1.1 passed the same check. The only change of 1.2 in the session unit
  is the removal of its record-clearing state, after which its one-hot state machine resets to the
  encoding 0 state (IDLE) where 1.1 reset to CLEAR. The check's log folder holds only the points
  (``rtl/points.txt``); the cause was not found in this session.

Both misses stand in ``tb/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Release 1.1
   * - Power at TT on the workload
     - 120.43 mW
     - 117.98 mW
   * - Setup, func at SS
     - +9.1 ps
     - +19.0 ps
   * - Hold at FF, func and shift
     - -1.2 ps (26 through-bus inputs)
     - +1.82 ps
   * - Worst slew
     - 287.7 ps at FF (``u_timebase/_13071_/A2``)
     - 300.2 ps at SS
   * - Clock slew at TT
     - 58.3 ps
     - 50.2 ps
   * - IR drop, VDD
     - 1.49% (10.4 mV)
     - 1.48%
   * - Wire, vias, router violations
     - 792,322 um, 1,434,189, 0
     - 775,311 um, 1,366,164, 0
   * - Judged DRC markers; LVS
     - 0 (77,947 in stock classes); passes
     - 0; passes
   * - Logic cells, utilization
     - 122,472 in the final netlist, 57.7%
     - 115,932, 55.8%

Own steps
---------

From the logs of ``make signoff``:

- ``tools/check_scan_chains.py``: 24 chains, 16,723 scan flops, 696 to 697 long (0.14% spread), 4 lockup
  latches; it failed on both broken copies.
- ``tools/check_clock.py`` at SS: skew core_clk 74.0 ps, ctl_clk 31.2, phy_clk 40.0, mac_clk 34.2, fab_clk
  63.4 (limit 80); insertion core_clk 294.6 ps (limit 350); ctl_clk mean +15.4 ps from core_clk's; SRAM
  leads 10.1 to 34.4 ps on core_clk, 32.0 on phy_clk and 28.9 on mac_clk (limit 0 to 40); the 1,152
  through-bus port registers within 34.3 ps of their mean (limit 50). At FF: core_clk skew 54.2 ps,
  ports within 19.8 ps.
- ``tools/check_cells.py``: hold buffers 1.65% of logic-cell area (limit 10%), SLVT 27.00% (limit 28%).
- ``tools/test_own_checks.sh``, ``tools/power/sram_access.sh`` (19 ports, 58 register groups) and its
  broken copies, ``tools/scan_sim.py`` (24 chains) and ``tools/reset_sim.py`` (9 control outputs known
  after reset), each with its failing broken copy.
- ``make unit``, beside the other steps: 8 benches passed in 1,030 s.

Bench figures of the sign-off: report latency 753 to 755 cycles (limit 1,300), ``frame_cycles`` 2,056
from FRAME_CYCLES (limit 2,100; the PHY model's pace, ``phy_frame_cycles``, 2,057), coverage 98.4% of
lines and 96.9% of branches, mutants 28 of 30 and 20 of 20.

Layout picture
--------------

``runs/layout-1.2-run-1.png`` is drawn from this run's ``6_final.odb`` by ``flow/placed_image.py``.
