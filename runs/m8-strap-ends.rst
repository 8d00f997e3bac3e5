M8 strap ends and gaps at short edges
=====================================

The release 1.2 GDS (commit 535a716) breaks M8.L.1, M8's 40 nm minimum feature length, at three VSS
strap ends east of ``u_mac_if/u_reports`` (design review finding 51). Commit d880cc2 corrects the grid
in ``flow/pdn_vias.tcl``; no other input of the layout changed. This run rebuilt the layout from a
clean checkout and measured the gaps at short edges that the kit's deck drops (finding 52).

The fault
---------

The merged M8 shapes of the grid, read from the floorplan database of 57800cf (the release's layout
inputs), had six edges under 40 nm, all 8 nm long, two at each of (180.860, 142.0), (180.860, 152.8) and
(180.860, 163.6) um; M9 had none. The straps start at x = 180.864 um, 2.04 um from the macro's east
edge, while the rows there start at 180.846 um and the rail stacks' M8 pads and pdngen's DRCFILL patches
over them (188 x 40 nm) start at 180.856 um. The post-PDN step now extends a strap end over the M8
shapes of its net that overlap it. On the floorplan database of d880cc2 it logged
``Extended 3 M8 strap ends over the M8 shapes at their ends`` beside the 1,569 strap vias it removes, and
the merged M8 grid had no edge under 40 nm and no gap under 60 nm.

The rebuild
-----------

``SIGNOFF_ARGS=--record JOBS=14 DRT_CORES=12 make signoff`` in a fresh clone of d880cc2 with an empty
build folder, started at 09:22 UTC on 2026-12-26. d880cc2's ``tools/signoff_steps.sh`` does not yet
hold the short-gap steps; those were run by hand on the same GDS (below).

- ``make gds``: 9,865 s. Detailed route 1 h 10 min 42 s at 12 threads, 0 violations, 44.5 GB at its
  peak; a CI run at the lowest priority shared the machine from 10:02 to 10:32.
- ``signoff run signoff/ftm.toml --record -j 14``: ``SIGNOFF PASS``, 28 checks, 2,080 s.
  ``runs/signoff.csv``, written again by ``--record``, is unchanged: 120.099 mW, setup +7.939 ps, hold
  +0.514 ps at FF, 784,219 um of wire, 130,683 cells at synthesis. drc: 3 of 3 items, no judged marker,
  101 of the die's 504 windows.
- ``signoff run signoff/ftm.toml --only drc --seed 16 --out build/signoff/drc-seed16``: PASS, 3 of 3
  items, 692 s, 101 windows. Window 66, whose cells span (174.52, 132.06) to (186.36, 142.80) um, holds
  the first of the three places.
- The whole GDS read with KLayout (merged layers 80/0 and 90/0): no M8 or M9 edge under 40 nm.
- ``make signoff`` passed all 17 of d880cc2's steps (the own checks, their bad-input tests and the
  hand-off views, with the unit benches beside them), in about 4 h 10 min (09:22 to 13:32 UTC).
- ``tools/check_clock.py`` at SS and ``tools/check_cells.py`` gave the release's figures: core_clk skew
  66.5 ps, insertion 286.0 ps, hold buffers 1.61%, SLVT 26.99%, 57.3% used.
- ``signoff run signoff/ftm.toml --release -j 6 --out build/signoff/release``, beside the own steps once
  the sign-off step had ended: ``SIGNOFF PASS``, 29 checks, the record included, 2,580 s.
- In the same clone at e39b596, ``make check-short-gaps`` on this GDS failed as below (3 min 32 s), and
  ``make check-short-gaps-fail`` passed, all nine cases giving their verdicts.

Gaps at short edges
-------------------

``python3 tools/check_short_gaps.py build/flow/results/6_final.gds`` at e39b596 on this run's GDS,
4 min 47 s, exit 1::

   M1: 1148225 merged shapes, 1930636 gaps under 31 nm measured, 41781 under their rule, 0 inside the kit's cells
   M2: 642929 merged shapes, 513641 gaps under 31 nm measured, 0 under their rule, 0 inside the kit's cells
   M3: 436986 merged shapes, 274181 gaps under 31 nm measured, 0 under their rule, 0 inside the kit's cells
   M8: 33518 merged shapes, 0 gaps under 46 nm measured, 0 under their rule, 0 inside the kit's cells
   M9: 125 merged shapes, 0 gaps under 46 nm measured, 0 under their rule, 0 inside the kit's cells
   FAIL short-edge gaps: 41781 under their rule, 0 inside the kit's cells (not judged)

The 41,781 M1 gaps split into 23,662 under S.2 (25 nm), 5,725 under S.3 (27 nm) and 12,394 under
S.4-5 (31 nm), at 18 to 29 nm. A second script that split the design's M1 by its source found that the
only M1 outside the kit cells' own is the pads of the router's VIA12 vias (169,533 pieces, of 432,485
VIA12 instances), and every one of the 41,781 gaps has such a piece on one side. The VIA12 pad is
18 x 22 nm over an 18 nm cut (the 2 nm enclosure that V1.M1.EN.1 asks for), so where the router puts
the cut at the end of a pin, the pad stands 2 nm past it, for example at (211.507, 164.635) um, where
its 18 nm end lies 19 nm from the next shape of the XOR2x2 cell. The check found no gap under its
rule inside the kit cells' own M1; in a 10 um window of a GDS streamed from the placed database, their
gaps with a short edge sat at 25 nm (S.2) and at 31 nm (S.4-5) and over.

These gaps stay open. The technology LEF gives the router no M1 rule that keeps a via's pad inside a
pin's end, and no layout with such a rule was built.

Time
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis
     - 4 min 3 s
     - 1
   * - Floorplan and placement (the grid 45 s)
     - 20 min
     - 8
   * - Clock tree, scan stitching and repair after the tree
     - 33 min 27 s
     - 12
   * - Global route
     - 16 min 5 s
     - 12
   * - Detailed route
     - 1 h 10 min 42 s
     - 12
   * - Routed-database ECO, its fast-corner check, fill, final report and GDS
     - about 20 min
     - 8, then 12
   * - ``make gds`` in all
     - 2 h 44 min 25 s (9,865 s)
     -
   * - ``signoff run signoff/ftm.toml --record -j 14``
     - 34 min 40 s (2,080 s)
     - 14
   * - ``tools/check_short_gaps.py`` on the final GDS
     - 4 min 47 s
     - 1

What was not done
-----------------

- The release 1.2 build's GDS is not on the machine, so the new GDS was not compared with it shape by
  shape; the M8 grid of the two floorplan databases and the figures above were.
- No layout was built with an M1 rule for the VIA12 pads.
