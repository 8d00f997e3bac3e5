Second layout run of release 1.1
================================

The flow fixes that the first 1.1 layout (``runs/power-run-1.rst``) asked for, tried on the RTL frozen at
commit c2f0ee6, on 2026-12-23. Two builds ran side by side: a working build, stage by stage, up to global
route, and ``SIGNOFF_ARGS=--record JOBS=14 DRT_CORES=12 make signoff`` in a fresh clone of commit
62401b6 with an empty build folder, which is meant as the release run if it passes everything.

The fixes
---------

- Commit 19ee7e2, tree stage: the SRAM branch search also tries the nets above the macro's own branch,
  up to the top of its tree (the gate's output for a macro behind a stage gate), and an ungated macro that
  leads by less than 12 ps (8 ps before) goes to the search.
- Commit 19ee7e2, routed-database ECO: SLVT cells with 40 ps or more of setup slack go to LVT, most slack
  first, until SLVT is 27% of the logic cells; a recovered cell goes back where a path through it falls
  under 20 ps or its net passes 288 ps of slew at either corner. The slew round reads each corner on its
  own.
- Commit 19ee7e2, global route: slew repair keeps 20% under the 320 ps limit (10% before).
- Commit fa8aa30: the pending list emptied for the release run.
- Commit 62401b6, tree stage: the search prefers a measured lead of 10 to 38 ps, nearest 20 ps, to any
  lead outside it, and gated macros outside 10 to 38 ps are searched again.

A first release attempt, a fresh clone of fa8aa30 started at 12:21 UTC, was stopped at 13:49 in its tree
stage, by the command that stopped the working build's tree stage, and gave no result.

Placement
---------

The working build (commit 19ee7e2) and the clone of 62401b6 wrote the same ``3_place.odb`` (SHA-1
ffdc4d71), since nothing that placement reads changed and both ran at 8 threads. ``tools/check_cells.py``
on it: 122,279 logic cells, 29.94% SLVT, utilization 55.5%.

Tree stage
----------

The working build's tree stage (scripts of 62401b6, 6 threads, 1 h 45 min beside the clone's placement)
and the clone's (12 threads) printed the same leads at SS, with placement parasitics::

   u_firstpath/g_ram[0..3]                 11.4, 30.4, 22.9, 28.6 ps (gated)
   u_ifft stage 1, bank 0 and bank 1        7.4, 8.1 ps (behind the stage gate, on the gate's own output)
   u_ifft stage 2, bank 0                   5.0 ps (on clknet_2_0_0 of the stage gate's tree)
   u_ifft stage 3, bank 0                  20.4 ps
   u_ingress/u_fifo wclk, rclk             22.0 (phy_clk), 26.3 ps (gated)
   u_mac_if/u_reports wclk, rclk           12.3 (gated), 30.3 ps (mac_clk)
   u_session/u_record_high, u_record_low   26.8, 17.8 ps (gated)
   u_window/u_weights                       8.4 ps (gated)

The branches above the macro's own did reach the search: stage 1's bank 0 went from 11.7 to 17.0 ps on
its stage gate's output. But for four macros no branch measured between 10 and 38 ps: each search tried
11 or 12 branches, and stage 2's register file rose only from 1.9 to 5.2 ps. The weight RAM led by 38.3
ps after the passes, just outside the new window, and its search took it to 8.4 ps; under the 8 to 32 ps
range of 19ee7e2 it would have gone to the same branch. Its two later search rounds changed nothing and
cost about 14 minutes. In the first 1.1 layout routing lowered a lead by up to 7 ps, so IFFT stage 2's
register file is expected to miss the 0 to 40 ps target again, and stage 1's banks and the weight RAM may.

The cause is the step between branches: on the stage gates' shallow trees, a macro whose buffer hangs
one level up comes more than 30 ps earlier (the search kept 5.2 ps for stage 2's register file, so
every branch above its own measured more than 34.8 ps), and on the same level a few ps late. The SRAM
gates, which stand at their macros behind a tap on the register tree, came out at 11.4 to 30.4 ps.

The leads also fell after the hang. On the working build's finished tree database (``4_1_cts.odb``,
after the ctl_clk root pads, the band restitch, timing repair and legalization), read in a session of
its own with the tree stage's clock wire setting and placement parasitics, IFFT stage 2's register file
led by -5.0 ps, not 5.0, and the weight RAM by 5.4 ps, not 8.4. Which step moved them was not looked
into.

Pad buffer, trial. The search now also tries each branch that leads by more than 38 ps once more behind
a BUFx12 at the branch, which drives the wire to the macro's path (``ftm_sram_pad`` in
``flow/cts.tcl``). ``ftm_sram_search`` with it, run in that session on stage 2's register file::

   before: u_ifft/g_stage\[2\].u_stage/g_ram_line.u_line/g_bank\[0\].g_128.u_ram/u_macro -5.0 ps
   SRAM u_ifft/g_stage\[2\].u_stage/g_ram_line.u_line/g_bank\[0\].g_128.u_ram/u_macro: 11 branches tried, 22.3 ps ahead behind sram_clock_6 on clknet_0_u_ifft\/g_stage\[2\].u_stage\/gclk behind a pad buffer
   search took 758 s

The weight RAM's search in the same session was stopped before it ended, to keep memory for the clone's
detailed route. The pad is not yet tried in a whole tree stage, and the clone of 62401b6 runs without
it.

The tree stage's hold repair inserted 3,675 buffers (3,664 in the first 1.1 layout).

Global route (working build)
----------------------------

No overflow (M2 48.2%, M3 26.7%, M4 27.6%), 983,514 um. Slew repair at the 20% margin found 33 slew
violations and one capacitance violation, inserted 51 buffers in 28 nets and resized 6 cells; setup
after repair +1.37 ps at SS, and hold repair inserted 279 buffers. 36 min at 6 threads beside the
clone's tree stage.

SLVT recovery, trial
--------------------

The ECO's procedures on the working build's global-route database, with placement parasitics (a session
of its own, 4 threads, no swap written)::

   ECO SLVT: 38690 of 129823 logic cells (29.80%), 3638 to recover for 27.0%
   ECO SLVT: 35351 SLVT cells with 40 ps of setup slack or more
   ECO SLVT: 3638 cells to LVT, 35052 of 129823 logic cells SLVT (27.00%)

No cell went back to SLVT, and the recovery took 162 s. Slew at 288 ps: no driver over at either corner.
