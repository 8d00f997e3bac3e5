Release 1.1
===========

``SIGNOFF_ARGS=--record JOBS=14 DRT_CORES=12 make signoff`` in a fresh clone of commit 5d62a6d with an
empty build folder, started at 01:45:50 UTC on 2026-12-24. Nothing was pulled into the clone during the
run. The sign-off command (version 1.6d) ended ``SIGNOFF PASS`` in func and shift at SS, TT and FF (28
checks passed, the lock included), every own script of ``make signoff`` passed, and ``make handoff``
built the views. The RTL is the frozen RTL of commit c2f0ee6. The block draws 117.98 mW at TT on the
workload, against 147.59 mW for release 1.0 and the 132 mW target. ``runs/signoff.csv`` is that run's
record, committed unchanged. ``signoff run signoff/ftm.toml --release -j 6`` on that build, beside the
own steps, ended ``SIGNOFF PASS`` with 29 checks passed, the lock and the record included.

The only flow change since the third 1.1 run (``runs/power-run-3.rst``, commit e173f5c) is the split of
nets of many loads at global route (commit 5d62a6d); the stages before it read the same files.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis
     - 4 min 36 s
     - 1
   * - Floorplan
     - 3 min 2 s
     - 8
   * - Placement
     - 16 min 2 s (global placement 10 min 4 s)
     - 8
   * - Clock tree, with the post-tree script and its repair
     - 37 min 25 s (CI ran beside it at a lower priority)
     - 12
   * - Global route, with the split and repair
     - 12 min 31 s
     - 12
   * - Detailed route
     - 1 h 1 min 36 s (44.1 GB at its peak)
     - 12
   * - Routed-database ECO (flavour swaps), fill, final report and GDS
     - about 15 min
     - 8 to 12
   * - ``make gds`` from the empty build folder
     - 2 h 30 min (9,000 s)
     -
   * - ``signoff run signoff/ftm.toml --record -j 14``
     - 31 min 40 s (1,900 s)
     - 14
   * - Own steps and hand-off views
     - 46 min 16 s (2,776 s), hand-off views 21 min 45 s
     - 1 to 8
   * - ``signoff run signoff/ftm.toml --release -j 6``, beside the own steps
     - 39 min 52 s (2,392 s)
     - 6

Placement and tree
------------------

``3_place.odb`` has the same SHA-1 (ffdc4d71) and ``4_cts.odb`` the same SHA-1 (dbf7cc10) as in the third
1.1 run, so the tree is that run's: three macros behind a pad buffer, SRAM leads 9.6 to 31.8 ps at the
end of the tree stage, and 3,639 hold buffers.

The split at global route
-------------------------

The third 1.1 run failed the slew limit on one session net, ``u_session/net27955``: a BUFx10 at the foot
of a 30 um column of 85 loads, 344.4 ps at FF and 322.7 ps at TT on its farthest loads against 320 ps,
114 ps of it wire delay. A routed-database ECO that split it stopped in its incremental detailed route
(``runs/power-run-3.rst``). The split now comes before detailed routing. The global-route estimate could
not choose the nets: on the third run's database it read that net at 224 ps and its neighbour
``u_session/net27954`` (72 loads, 306.0 ps in sign-off) at 213 ps, while nets that it read at 240 to 265
ps came out under 215 ps in sign-off. So the stage splits every buffer-driven net of 64 loads or more,
right after its design repair: the farther half of the loads goes behind a new buffer of the driver's
cell at their centre, and the stage's incremental global route, legalization and timing repair follow
(``flow/grt.tcl``, and the specification's Floorplan section under Clock trees, beside the ECO). Put
ahead of the design repair, the split stopped that repair with EST-0104 (inconsistent parasitics state),
in a scratch run on the third run's tree database; after it, that scratch run and this one printed the
same split lines::

   Split: u_session/net27955, 85 loads, 43 farthest behind ftm_split_26 (BUFx10_ASAP7_75t_L) at (248.76, 126.00)
   Split 27 nets of 64 loads or more

Global route: no overflow, 983,071 um before repair. Slew repair inserted 52 buffers in 30 nets, setup
after repair +0.090 ps at SS (15 cells resized), and hold repair inserted 216 buffers, as in the third
run.

Detailed route and ECO
----------------------

The router ended with no violation after 48,612, 7,590, 6,265, 242, 8 and 0; 775,310 um of wire and
1,366,164 vias. The ECO::

   ECO after detailed routing: setup 0 endpoints, worst 0.0 ps; hold 71 endpoints, worst -4.0 ps
   ECO hold round 0, 219 cells slower: setup 0 endpoints, worst 0.0 ps; hold 41 endpoints, worst -2.9 ps
   ECO hold round 1, 169 cells slower: setup 0 endpoints, worst 0.0 ps; hold 6 endpoints, worst -0.7 ps
   ECO capture registers, 85 faster: setup 0 endpoints, worst 0.0 ps; hold 0 endpoints, worst 0.0 ps
   ECO SLVT: 38601 of 129681 logic cells (29.77%), 3588 to recover for 27.0%
   ECO SLVT: 3588 cells to LVT, 35013 of 129681 logic cells SLVT (27.00%)
   ECO slew round 0: 1 drivers of nets over 304 ps, 1 cells faster
   ECO slew: 0 drivers of nets over 304 ps left
   ECO: 3918 cells with a new flavour listed, after 4062 swaps

In the third run the ECO had left two drivers over 304 ps, the drivers of the two session nets above.

Sign-off
--------

::

   PASS  electrical   13 of 13 items passed, 728 s
   PASS  slack        39 of 39 items passed, 737 s
   PASS  power        7 of 7 items passed, 863 s
   PASS  ir           2 of 2 items passed, 1252 s
   PASS  routing      6 of 6 items passed, 1767 s
   PASS  clocks       31 of 31 items passed, 1885 s
   SIGNOFF PASS ftm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record is not applicable in a ``--record`` run, which writes it. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
     - Third 1.1 run (``runs/power-run-3.rst``)
   * - Power at TT on the workload
     - 117.976 mW
     - 118.005 mW
   * - Setup, func at SS
     - +19.0 ps (``u_timebase/u_tsf/u_sync``)
     - +16.1 ps
   * - Hold, func and shift at FF
     - +1.82 ps (``u_window/wt_pending_wdata[13]`` into the weight RAM)
     - +0.84 ps
   * - Worst slew
     - 300.2 ps at SS (``u_session/_07193_/Y``), 273.7 ps at FF (``u_firstpath/u_threshold``, 43 loads, not split)
     - 344.4 ps at FF (limit 320)
   * - Clock slew at TT
     - 50.2 ps
     - 51.9 ps
   * - IR drop, VDD
     - 1.48% (10.3 mV)
     - 1.48%
   * - Wire, vias, router violations
     - 775,311 um, 1,366,164, 0
     - 775,134 um, 0
   * - Judged DRC markers; LVS
     - 0 (76,002 in stock classes); passes
     - 0; passes

In OpenSTA with the sign-off command's FF parasitics, the nearer half of ``u_session/net27955`` (43 loads)
now reads 122.4 ps at its farthest load, against 344.4 ps for the whole net in the third run, and
``u_session/net27954`` 90.4 ps against 306.0 ps. The new nets read up to 135.7 ps (``ftm_split_3_net``,
47 loads).

Own steps
---------

``make signoff`` ended ``signoff steps: 15 passed, 0 failed``. From their logs:

- ``tools/check_scan_chains.py``: 24 chains, 15,895 of 15,895 scan flops, 662 to 663 long (0.15% of the
  mean), 4 lockup latches; the check failed on its two broken copies (a cut scan input and a missing
  lockup latch).
- ``tools/check_clock.py`` at SS: skew core_clk 77.1 ps, ctl_clk 27.0, phy_clk 31.5, mac_clk 31.9,
  fab_clk 60.3 (limit 80); insertion core_clk 298.7 ps (limit 350); ctl_clk mean +4.0 ps from core_clk's;
  SRAM leads 13.6 to 31.6 ps on core_clk, 19.8 on phy_clk and 26.6 on mac_clk (limit 0 to 40); the 1,152
  through-bus port registers within 31.6 ps of their mean (limit 50). At FF: core_clk skew 56.2 ps,
  ports within 17.9 ps.
- ``tools/check_cells.py``: 4,481 hold buffers, 1.85% of logic-cell area (limit 10%); SLVT 27.00% of
  logic cells (limit 28%); 55.8% of the core used.
- ``tools/test_own_checks.sh``: every own-check case.
- ``tools/power/sram_access.sh``: 19 ports and 58 register groups counted on the workload, PASS; it
  failed on each broken copy (the report FIFO's write gate held open among them).
- ``tools/scan_sim.py``: 24 chains shift their pattern; ``tools/reset_sim.py``: 9 control outputs known
  after reset; each failed on its broken copy.
- ``make handoff``: the views, every read-back, and each read-back failing on its broken copy. The hold
  report, ``runs/hold-report.rst``, is copied unchanged from that step; it names the tree as "5d62a6d with
  uncommitted changes" because the ``--record`` run had rewritten ``runs/signoff.csv`` in the clone, the
  file committed after this run. Its worst hold is 1.8 ps at FF in both modes, 0 failing, and 0 hold
  buffers on an IFFT multiplier's data path or in the through-bus band.

Release run
-----------

``signoff run signoff/ftm.toml --release -j 6 --out build/signoff-release`` started once the sign-off
step had passed, on the same build and the same working tree (``runs/signoff.csv`` as that step wrote
it), beside the own steps::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2377 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ftm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report lists the release bars as applied (``"release": true``) and no check left out.

Layout picture
--------------

``runs/release-1.1.png`` is drawn from this build's ``6_final.odb`` by ``flow/placed_image.py``: cells
coloured by unit, macros in grey, the through-bus band along the bottom edge.
