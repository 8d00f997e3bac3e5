Release 1.0
===========

``SIGNOFF_ARGS=--record JOBS=14 make signoff`` in a fresh clone of commit 4dd4163 with an empty build
folder, started at 20:33:04 UTC on 2026-12-22. Nothing was pulled into the clone during the run. The
sign-off command (version 1.6d) ended ``SIGNOFF PASS`` in func and shift at SS, TT and FF, every own
script of ``make signoff`` passed, and ``make handoff`` built the views. The RTL is the frozen RTL of
commit 7660eae.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis
     - 4 min 19 s
     - 1
   * - Floorplan
     - 3 min 4 s
     - 8
   * - Placement
     - 16 min 22 s (global placement 10 min 9 s)
     - 8
   * - Clock tree, with the post-tree script and its repair
     - 21 min 50 s
     - 12
   * - Global route, with repair
     - 11 min 33 s
     - 12
   * - Detailed route
     - 1 h 3 min 58 s (43.1 GB at its peak)
     - 10
   * - Routed-database ECO, fill, final report and GDS
     - about 12 min (the ECO 3 min 13 s)
     - 8
   * - ``make gds`` from the empty build folder
     - 2 h 13 min 40 s (8,020 s)
     -
   * - ``signoff run signoff/ftm.toml --record -j 14``
     - 24 min 33 s (1,473 s)
     - 14

The last hold miss
------------------

The fifth closure run left five through-bus inputs (``fab_req_in[23, 26, 29, 32, 35]`` into their
stage-1 flops) 0.2 to 0.3 ps short of hold at FF, while the ECO's own view had read them met. We looked
for the difference first. The ECO loaded both flow corners and read its SPEF once, without ``-corner``.
On the fifth run's final database, with the sign-off command's FF parasitics, the worst of the five read
+1.33 ps that way and -0.29 ps with the SPEF read for each corner, which is what sign-off reads. The ECO's
extraction also took every via as a short, since the technology LEF gives the cut layers no resistance.
The ECO now reads the SPEF for each corner and gives the cut layers the resistance of the platform's RC
file (17.2 ohm on V1 to V3, down to 6.3 ohm on V8). The via fix was not measured on its own.

With its view corrected, the ECO saw the same five misses and still had no slower flavour to give the
paths, whose port buffer and AND2 are RVT. A faster register has a shorter hold time, though: SDFHx1 from
LVT to SLVT took 2.4 ps off the check at D. The ECO now takes a capture register still under the hold
margin one flavour faster where the worst hold over its own inputs and the paths through its outputs
rises. ``req_stage[35]`` then left its scan link into ``req_stage[39]`` at -0.5 ps, so the rule moves
the driven register with it when that raises the worst of the pair. Setup through every swapped cell
keeps its 5 ps.

We tried the new ECO (commit 4dd4163) on the fifth run's router database in a scratch folder, and timed
its 315 swaps in OpenSTA with the sign-off command's SPEF of that run, since a swap changes no wire::

   ECO hold round 2, 0 cells slower: setup 0 endpoints, worst 0.0 ps; hold 5 endpoints, worst -0.3 ps
   ECO register faster: u_fab_pipe/req_stage\[29\]$_SDFF_PN0_, worst hold around -0.29 ps before, 2.21 ps after
   ECO register faster: u_fab_pipe/req_stage\[35\]$_SDFF_PN0_ with u_fab_pipe/req_stage\[39\]$_SDFF_PN0_, worst hold around -0.29 ps before, 0.49 ps after
   ECO capture registers, 59 faster: setup 0 endpoints, worst 0.0 ps; hold 0 endpoints, worst 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure, sign-off parasitics of the fifth run
     - Fifth run (sign-off)
     - New ECO on the same database (OpenSTA)
   * - Hold at FF, func and shift
     - -0.29 ps, 5 endpoints, -1.1 ps in all
     - +0.39 ps
   * - Hold at TT, func and shift
     - met
     - +14.4 ps and +4.5 ps
   * - Hold at SS, func and shift
     - met
     - +28.3 ps and +11.5 ps
   * - Setup at SS, func
     - +3.6 ps
     - +3.6 ps
   * - SLVT share of logic cells
     - 27.56%
     - 27.59%

Flow
----

The stages before the ECO repeat the fifth closure run exactly: ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb`` and the router's ``5_2_route_router.odb`` have the same SHA-1 as that run's (and the
placement the same as CI's at this commit), since no file that they read changed and every stage runs
at a fixed thread count. Global route had no overflow (M2 48.4%, M3 26.4%, M4 27.7% used, 980,069 um),
and the router ended with no violation, 771,839 um of wire and 1,373,373 vias. The ECO listed the same
315 swaps as the trial above::

   ECO: resistance of 8 via layers from /opt/orfs/flow/platforms/asap7/setRC.tcl
   ECO after detailed routing: setup 1 endpoints, worst -6.2 ps; hold 58 endpoints, worst -4.0 ps
   ECO setup round 0, 12 cells faster: setup 0 endpoints, worst 0.0 ps; hold 58 endpoints, worst -4.0 ps
   ECO hold round 0, 228 cells slower: setup 0 endpoints, worst 0.0 ps; hold 37 endpoints, worst -2.4 ps
   ECO hold round 1, 128 cells slower: setup 0 endpoints, worst 0.0 ps; hold 5 endpoints, worst -0.3 ps
   ECO hold round 2, 0 cells slower: setup 0 endpoints, worst 0.0 ps; hold 5 endpoints, worst -0.3 ps
   ECO capture registers, 59 faster: setup 0 endpoints, worst 0.0 ps; hold 0 endpoints, worst 0.0 ps
   ECO slew: 0 drivers of nets over 304 ps left
   ECO: 315 cells with a new flavour listed, after 430 swaps

Sign-off
--------

::

   PASS  slack        39 of 39 items passed, 599 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ftm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  0.003552 ns (at least 0), u_session/op_slot[1]$_DFFE_PP_/QN to u_session/diff_late[28]$_DFFE_PP_/D
   hold/func/FF   0.000388 ns (at least 0), fab_req_in[27] to u_fab_pipe/req_stage[27]$_SDFF_PN0_/D
   hold/shift/TT  0.004545 ns (at least 0), u_fab_pipe/req_stage[35]$_SDFF_PN0_/QN to u_fab_pipe/req_stage[39]$_SDFF_PN0_/SI
   drop/VDD       2.2436 % (at most 3), 15.7 mV at u_mac_if/u_reports/u_macro (174.644, 155.28)
   slew/func/TT   54.364 ps (at most 60), u_fab_pipe/req_stage[53]$_SDFF_PN0_/CLK; 0 of 15917 pins over
   port_skew/func/SS/fab_clk  0.029282 ns (at most 0.05), 0 of 1152 port registers over

.. list-table::
   :header-rows: 1

   * - Slack, ps
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - Setup
     - +3.6
     - +209.1
     - +315.3
     - +4,143.3
     - +4,304.7
     - +4,381.5
   * - Hold
     - +28.5
     - +14.4
     - +0.4
     - +11.5
     - +4.5
     - +0.4

Every other check passed as well: crossings, electrical (no slew or capacitance pin over, worst slew
285.1 ps at SS), clocks (clock slew 54.4 ps at TT, fab port skew 29.3 ps), DRC (no judged marker, 76,633
in the 18 rule classes that stock blocks also break), LVS, IR drop (VDD 2.24%, VSS 1.40%), routing,
power (147.6 mW at TT on the workload), sdc, constrained and exceptions. ``runs/signoff.csv`` comes from
this run. Against the fifth run's second pass, only hold moved (-0.29 ps to +0.39 ps at FF) and power
(147.56 to 147.59 mW).

The worst hold endpoints keep less than 1 ps at FF. They are through-bus inputs and the scan link from
``req_stage[35]`` to ``req_stage[39]``, both in the band, where no delay cell may go.

Own scripts and hand-off
------------------------

The steps of ``make signoff`` after the sign-off command took 33 min, and all 13 passed::

   PASS check-scan (4 s)
   24 chains, 15895 of 15895 scan flops, 662 to 663 long, spread 0.15% of the mean, 4 lockup latches
   PASS check-scan-fail (14 s)
   PASS check-clock-ss (66 s)
   PASS skew core_clk 65.0 ps (limit 80)
   PASS insertion core_clk 289.7 ps (limit 350)
   PASS pair ctl_clk mean +5.1 ps from core_clk mean (limit 80 either way)
   PASS sram_lead core_clk 4.2 to 22.7 ps ahead (limit 0 to 40)
   PASS fab_ports 1152 registers within 31.9 ps of their mean 178.3 ps (limit 50)
   PASS check-clock-ff (67 s)
   PASS skew core_clk 49.1 ps (limit 80)
   PASS check-cells (4 s)
   PASS hold_area 1.49% of logic-cell area (limit 10%)
   PASS slvt_share 27.59% of logic cells (limit 28%)
   PASS test-own-checks (332 s)
   PASS scan-sim (151 s)
   SCAN SIM PASS: 24 chains shift their pattern
   PASS scan-sim-fail (178 s)
   PASS reset-sim (30 s)
   RESET SIM PASS: 9 control outputs known after reset
   PASS reset-sim-fail (59 s)
   handoff: views and read-backs in 546 s, 0 failed
   PASS handoff-fail: every read-back fails on its broken copy
   signoff steps: 13 passed, 0 failed

The clock figures equal the fifth run's, since the ECO changed no clock cell. ``mac_rpt_last`` is 0 after
reset on the routed netlist. The timing models were written one corner a session; the FF model's
clock-to-output of ``fab_req_out[0]`` at its smallest load is 183.4 ps, against 296.9 ps at SS.
``runs/hold-report.rst`` and ``runs/routed.png`` come from this run's final database: no hold buffer is
on an IFFT multiplier's data path or in the band.

``make signoff`` ran from 20:33:04 to 23:43:49, 3 h 10 min 45 s in all.

The release bars
----------------

After commit 4ed3037 had committed this run's ``runs/signoff.csv``, the clone was brought to that commit
and ``signoff run signoff/ftm.toml --release -j 14 --out build/signoff-release`` ran on the same build
folder (1,645 s). It passed, with the figures within the record's bounds::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ftm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

The SRAMs have typical-only timing views and no layout, so paths through them, their power and the IR
drop are estimates, as the sign-off command notes. The DRC deck ran on 101 of the die's 504 windows,
which is the sign-off command's own choice. Hold at FF is met with under 1 ps at its worst endpoints, and
no run here tells how much of it would stand with another extraction.
