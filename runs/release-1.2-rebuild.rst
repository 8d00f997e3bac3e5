Release 1.2 rebuilt from a clean checkout
=========================================

``SIGNOFF_ARGS=--record JOBS=14 DRT_CORES=12 make signoff`` in a fresh clone of commit f669415 with an
empty build folder, started at 08:54 UTC on 2026-12-25. f669415 reads the same layout inputs as 535a716,
the commit that release 1.2 was signed off at (``git diff 535a716 f669415`` is empty for ``rtl``,
``flow``, ``constraints``, ``signoff``, ``tb``, ``tools``, ``tests``, ``Makefile`` and
``design.json``). The release build (``runs/release-1.2.rst``) was put together from two runs, so this
run checks that the committed files rebuild it in one.

``make signoff`` passed all 17 steps in 14,989 s. Its sign-off ended ``SIGNOFF PASS`` in func and shift at
SS, TT and FF (28 checks passed, the lock included). ``signoff run signoff/ftm.toml --release -j 6
--out build/signoff/release``, started beside the own steps once the sign-off step had ended, ended
``SIGNOFF PASS`` with 29 checks passed, the record included (2,651 s)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ftm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same layout
---------------

The rebuild equals the release build, compared file by file with the release build's folder on this
machine:

- ``runs/signoff.csv``, written again by ``--record``, is unchanged (``git diff`` in the clone is empty):
  120.099 mW, setup +7.939 ps, hold +0.514 ps, 784,219 um of wire, 130,683 cells at synthesis and
  18,381.7 um2 of cell area.
- ``6_final.spef`` is equal apart from its ``*DATE`` line.
- ``6_final.gds`` is equal record by record apart from the dates in its 303 BGNLIB and BGNSTR records.
- The flow's metrics after detailed placement, the clock tree, global route, detailed route, fill and
  the final report are equal apart from run times and memory.
- The ECO's fast-corner session put 19 of 132 faster registers back to their flavour and read a worst
  hold of 0.51 ps at FF, as before.
- ``tools/check_clock.py`` at SS gave the same figures: core_clk skew 66.5 ps, insertion 286.0 ps,
  ctl_clk +4.7 ps from core_clk, SRAM leads 7.2 to 32.8 ps on core_clk, 18.8 on phy_clk and 39.4 on
  mac_clk, through-bus port registers within 34.7 ps of their mean. ``tools/check_cells.py``: hold
  buffers 1.61% of logic-cell area, SLVT 26.99%, 57.3% of the core used.
- The hold report written by ``make handoff`` has the same tables as ``runs/hold-report.rst``; only the
  lines that name the command and the database differ.

Time
----

The first 28 minutes ran beside a CI run at the lowest priority, which lengthened synthesis and
placement against the second 1.2 run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis
     - 4 min 56 s
     - 1
   * - Floorplan and placement
     - 20 min 36 s (global placement 9 min 37 s)
     - 8
   * - Clock tree, scan stitching and repair after the tree
     - 31 min 53 s
     - 12
   * - Global route
     - 16 min 18 s
     - 12
   * - Detailed route
     - 1 h 6 min 34 s
     - 12
   * - Routed-database ECO, its fast-corner check, fill, final report and GDS
     - 21 min 38 s
     - 8, then 12
   * - ``make gds`` in all
     - 2 h 42 min 21 s (9,741 s)
     -
   * - ``signoff run signoff/ftm.toml --record -j 14``
     - 32 min (1,920 s)
     - 14
   * - Own scripts and hand-off views, after the sign-off (the release run beside them)
     - 55 min (hand-off views 1,249 s, own-check cases 481 s, SRAM access and its broken copies 860 s)
     - 1 to 2 each
   * - Unit benches, beside the layout
     - 717 s
     - 2

What was not compared
---------------------

- The databases (``6_final.odb``) were not compared byte by byte; the SPEF, the GDS and the metrics
  above were.
- The hand-off views other than the hold report were built and read back by ``make handoff`` but not
  compared with the release build's.
