Third closure run
=================

The third closure run rebuilds the block from an empty build folder in a fresh clone at commit d72322b
(the RTL of commit 7660eae, the flow of commit 4ab23a3), with ``make signoff``. It reached GDS; a
shutdown of the machine stopped its sign-off after 39 minutes, with lock, size, placement, structure,
design, bench, grid, coverage, equiv and lvs passed, and the build folder was lost with the machine. The
figures below are those it had written to its logs before then, read on that machine. The fourth closure
run then rebuilt the block from an empty build folder with one change to the tree stage (below).

Aims: end the band hold and band clock slew misses of the second closure run at their cause (stray band
flops moved only from across the band, band chain links in order of clock arrival after the tree), take
each SRAM's clock pins off shared branches, size the fab_clk tree for slew, and buffer each scan input
at its pin and at its first flop.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis
     - 9 min
     - 1
   * - Floorplan
     - 7 min
     - 8
   * - Placement
     - 32 min (global placement 20 min)
     - 8
   * - Clock tree, with the post-tree script and its repair
     - 28 min 44 s
     - 12
   * - Global route, with repair
     - 25 min 54 s
     - 12
   * - Detailed route
     - 2 h 21 min 46 s (routing 2 h 10 min, 43.5 GB at its peak)
     - 10
   * - Routed-database ECO, fill, final report and GDS
     - about 24 min
     - 8
   * - Stages to GDS
     - 4 h 25 min (15,921 s)
     -

Tree stage
----------

- The stray-flop rule (a band flop moves only if its leaf buffer is more than 60 um away and a band leaf
  is less than half as far, at most four to a leaf) moved 9 flops, against 112 in the second closure run.
- Through-bus stage 1 against the fab_clk mean at FF: -5.1 ps before, +4.2 ps ahead after the stage-2
  buffers; fab_clk skew 55.2 ps at SS. Sink slew on fab_clk at most 57.6 ps at SS, so no buffer was sized.
- Clock gates 24.2 ps off after the balance passes; SRAM passes up to 30.2 ps off 20 ps; ctl_clk root
  padded by 4 buffers.
- Band chain runs restitched in order of clock arrival: worst launch-to-capture step at FF 6.5 ps to 0.0,
  link length 2,545 to 3,416 um.
- Post-tree hold repair: 3,126 buffers, ended at -44.8 ps on ``u_ifft/g_stage[3]...bf_re[10]/SI``.
- ``tools/check_clock.py`` at SS on placement parasitics: core_clk skew 66.7 ps, insertion 313.5 ps, SRAM
  lead +1.9 to +25.3 ps on core_clk, +28.8 on mac_clk and -10.1 on phy_clk (fails), fab port registers
  30.1 ps; at FF every target passed.

Global route
------------

No overflow (M2 48.5%, M3 26.4%, M4 27.8% used), 980,386 um. Setup after repair +1.06 ps (46 cells
resized). Hold before repair: 712 endpoints under the 10 ps margin, worst -11.7 ps (``age_limit[2]/SI``);
repair added 178 buffers and ended 8.3 ps short of the margin on ``u_ingress/u_fifo/u_macro/wdata_in[19]``.
No band endpoint was among the worst.

Detailed route and ECO
----------------------

The router ran to its own end at 10 threads::

   [INFO DRT-0199]   Number of violations = 47766.
   [INFO DRT-0199]   Number of violations = 7472.
   [INFO DRT-0199]   Number of violations = 6208.
   [INFO DRT-0199]   Number of violations = 226.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.

The ECO took setup from -9.3 ps to met with 24 threshold swaps, and hold in the flow's view (``scan_en``
free) from 41 endpoints at -14.7 ps to 30 endpoints at -7.1 ps with 23 more; 47 swaps in all.

Own scripts on the final database
---------------------------------

core_clk skew 65.9 ps at SS and 47.1 at FF; ctl, phy, mac and fab 49.6, 15.6, 31.6 and 64.7 ps at SS;
core_clk insertion 290.1 ps at SS; ctl_clk mean +11.9 ps at SS and -3.6 at FF against core_clk; fab port
registers 34.1 and 19.5 ps from their mean; SRAM lead at SS -0.0 ps (``u_firstpath/g_ram[1]``) to +22.4 on
core_clk, +27.0 on mac_clk, -10.3 on phy_clk, so ``make check-clock-ss`` failed on two targets; FF passed.
Hold buffers 3,848, 1.58% of logic-cell area; SLVT 27.62% of logic cells; utilization 55.9%. Scan chains:
24 of 662 to 663 flops, spread 0.15%, 4 lockup latches. Scan shift and reset simulations passed on the
routed netlist (9 control outputs known, ``mac_rpt_last`` among them).

Failed or unchecked
-------------------

- The sign-off stopped with the machine; slack, clocks, electrical, drc, ir and routing were not judged.
- The SRAM lead on phy_clk (-10.3 ps) and on ``u_firstpath/g_ram[1]`` (-0.0 ps).
- The bad-input tests of the own scripts, the hand-off views and the hold report were not run.
