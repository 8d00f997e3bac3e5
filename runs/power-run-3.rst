Third layout run of release 1.1, the release attempt
====================================================

``SIGNOFF_ARGS=--record JOBS=14 DRT_CORES=12 make signoff`` in a fresh clone of commit e173f5c with an
empty build folder, started at 19:34:24 UTC on 2026-12-23 and meant as the release run. The RTL is the
frozen RTL of commit c2f0ee6. The layout was built to GDS, and the sign-off command failed on slew at TT
and FF on one session net and passed every other check. A routed-database ECO that splits such a net
(commit a0a6917) was tried on this build and stopped in its detailed route, and it was taken out of the
flow again (commit 4740aae), so release 1.1 is not made. The build stands as the best 1.1 layout: on it,
``signoff run signoff/ftm.toml`` with the slew miss on the pending list, and the own steps of ``make
signoff``, ran again at commit 4740aae, whose flow equals e173f5c's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis
     - 4 min 28 s
     - 1
   * - Floorplan
     - 3 min 25 s
     - 8
   * - Placement
     - 18 min 6 s (global placement 11 min 5 s)
     - 8
   * - Clock tree, with the post-tree script and its repair
     - 37 min 22 s
     - 12
   * - Global route, with repair
     - 13 min 27 s
     - 12
   * - Detailed route
     - 1 h 3 min 22 s (44.1 GB at its peak)
     - 12
   * - Routed-database ECO (flavour swaps), fill, final report and GDS
     - about 15 min
     - 8 to 12
   * - ``signoff run signoff/ftm.toml --record -j 14``
     - 31 min 53 s (1,913 s)
     - 14
   * - Net split (flavour ECO again, then the split session), stopped
     - 35 min 42 s
     - 8 and 12
   * - ``signoff run signoff/ftm.toml -j 12``, second run with the pending row
     - 27 min 16 s (1,636 s)
     - 12

Placement
---------

``3_place.odb`` has the same SHA-1 (ffdc4d71) as in the second 1.1 run's two builds, since nothing that
placement reads changed and it ran at 8 threads.

Tree stage
----------

The SRAM branch search with the pad buffer (commit 4655340) ran in a whole tree stage for the first time.
It put IFFT stage 1's bank 0 and stage 2's register file and the report FIFO's gated write port behind a
pad buffer, and left every macro 14.3 to 30.3 ps ahead of its clock's register mean at SS at the hang::

   SRAM u_ifft/g_stage\[2\].u_stage/g_ram_line.u_line/g_bank\[0\].g_128.u_ram/u_macro: 1.9 ps ahead behind sram_clock_6, -5.5 ps hung straight; buffer kept
   SRAM u_ifft/g_stage\[2\].u_stage/g_ram_line.u_line/g_bank\[0\].g_128.u_ram/u_macro: 11 branches tried, 21.2 ps ahead behind sram_clock_6 on clknet_0_u_ifft\/g_stage\[2\].u_stage\/gclk behind a pad buffer

The new read at the end of the stage (commit e173f5c), after the ctl_clk root pads, the band restitch,
timing repair and legalization, found every macro between 9.6 ps (the low session record RAM, 14.3 ps at
the hang) and 31.8 ps (the weight RAM, 30.3 ps at the hang), all inside its 6 to 37 ps window, so no
search ran again. In this tree the leads moved by -4.7 to +2.9 ps after the hang, not the -10 ps of the
second 1.1 tree. The stage's hold repair inserted 3,639 buffers, and the stage took 37 min at 12 threads
(the second 1.1 tree: about 90 min under load).

Global route, detailed route and the first ECO
----------------------------------------------

Global route: no overflow (M2 48.2%, M3 26.7%, M4 27.4% used), 983,071 um. Slew repair inserted 52
buffers in 30 nets; setup after repair +0.09 ps at SS (34 cells resized); hold repair inserted 216
buffers. The router ended with no violation after 48,602, 7,497, 6,149, 252, 5 and 0; 775,134 um of wire
and 1,366,603 vias. The ECO::

   ECO after detailed routing: setup 4 endpoints, worst -5.4 ps; hold 65 endpoints, worst -4.8 ps
   ECO setup round 0, 18 cells faster: setup 0 endpoints, worst 0.0 ps; hold 65 endpoints, worst -4.8 ps
   ECO hold round 0, 219 cells slower: setup 0 endpoints, worst 0.0 ps; hold 33 endpoints, worst -3.7 ps
   ECO hold round 1, 159 cells slower: setup 0 endpoints, worst 0.0 ps; hold 12 endpoints, worst -1.5 ps
   ECO capture registers, 91 faster: setup 0 endpoints, worst 0.0 ps; hold 0 endpoints, worst 0.0 ps
   ECO SLVT: 38619 of 129654 logic cells (29.79%), 3613 to recover for 27.0%
   ECO SLVT: 3613 cells to LVT, 35006 of 129654 logic cells SLVT (27.00%)
   ECO slew: 2 drivers of nets over 304 ps left
   ECO: 3963 cells with a new flavour listed, after 4101 swaps

The SLVT recovery of commit 19ee7e2 ran in a routed run for the first time: 3,613 cells to LVT, none sent
back, with setup and hold still met in the ECO's view.

First sign-off
--------------

::

   FAIL  electrical   9 of 13 items passed
     fail slew/func/TT: 11 pins over; worst u_session/_11271_/C 0.3227 ns (at most 0.32)
     fail slew/func/FF: 26 pins over; worst u_session/_11271_/C 0.3444 ns (at most 0.32)
     fail slew/shift/TT: 11 pins over; worst u_session/_11271_/C 0.3227 ns (at most 0.32)
     fail slew/shift/FF: 26 pins over; worst u_session/_11271_/C 0.3444 ns (at most 0.32)
   SIGNOFF FAIL ftm (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

Every other check passed: setup +16.1 ps at SS in func, hold +0.84 ps at FF (``fab_req_in[53]``), power
118.01 mW, IR drop 1.48%, no router violation and no judged DRC marker. The lock was not applicable
because the clone stood where the locked files could not be found; the second run compared it.

All 26 pins lie on one net, ``u_session/net27955``: a BUFx10 at the foot of a 30 um column of 85 loads
(the operation-slot decode). In OpenSTA with the sign-off command's FF parasitics, the buffer's own output
slew is 13.4 ps and the pin at the top of the column sees 342.5 ps after 114.3 ps of wire delay on 19.9
fF of wire: the wire's resistance, not the driver, sets the slew, so no flavour or size of the driver
mends it. The ECO's view had listed that driver and the one of the neighbouring net (72 loads) as over
304 ps and had no faster flavour for either. Its slew is first known after detailed routing: the global
route's estimate at 20% under the limit did not see it.

The net split, tried
--------------------

Commit a0a6917 added ``flow/eco_slew.tcl``, a third ECO session: each driver that the flavour rounds leave
over 95% of the limit keeps its nearer half of loads, and the farther half goes behind a new buffer of
the driver's cell at those loads' centre, legalized with every other cell locked; the two nets lose their
wires and are routed again by the incremental global router and the detailed router with the flow's own
arguments. The clone was brought to commit 627933d (a0a6917 and the emptied pending list) and ``make gds
DRT_CORES=12`` ran the ECO again from the router's database::

   ECO split: u_session/net27955, 85 loads, 43 farthest behind ftm_slew_split_0
   ECO split: u_session/net27954, 72 loads, 36 farthest behind ftm_slew_split_1
   ECO split: ftm_slew_split_0 at (248.83, 127.17)
   ECO split: ftm_slew_split_1 at (248.13, 145.80)
   [INFO DRT-0199]   Number of violations = 199.
   [INFO DRT-0199]   Number of violations = 128.
   [ERROR DRT-1231] Pin u_ifft/g_stage\[7\].u_stage/g_flop_line.line\[2\]\[7\]$_DFF_P_/SI does not have access point

Each of the detailed router's passes went over the whole die (about 9.5 minutes at 12 threads, 41 GB),
and the third stopped on a pin of an untouched net far from the split. The error is known from other
blocks: the remedy is to take that net's wires off as well and route again, once per such pin, each time
from the router's first pass. That did not fit in the time left for a release, so the split was taken
out of the flow (commit 4740aae) and the slew miss is on the pending list. The build's routed database
is the one the first sign-off read: after the stopped session, ``5_2_route.odb`` has the same SHA-1
(d9e2e481) as the one the first ECO wrote, and the final database and GDS are the first build's.

Sign-off with the pending row
-----------------------------

The clone at commit 4740aae, whose ``tb/pending`` lists the slew miss, with the locked files where the
sign-off command finds them; ``signoff run signoff/ftm.toml -j 12 --out build/signoff-open`` on the
build's final database::

   PASS  lock         3 of 3 items passed
     fail slew/func/FF: 26 pins over; worst u_session/_11271_/C 0.3444 ns (at most 0.32) [open: ...]
   PASS  slack        39 of 39 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN ftm (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

The figures are the first run's, and the record check compares them with the ``runs/signoff.csv`` that
the first run wrote (commit a0a6917).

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
     - +16.1
     - +191.1
     - +265.0
     - +4,168.2
     - +4,315.4
     - +4,389.1
   * - Hold
     - +24.6
     - +12.3
     - +0.8
     - +13.8
     - +8.7
     - +0.8

Power 118.01 mW at TT on the workload, IR drop 1.48% on VDD and 1.15% on VSS, clock slew 51.9 ps at TT,
fab_clk port skew 29.3 ps at SS, 775,134 um of wire, no router violation, no judged DRC marker (76,032
in the stock classes), LVS, crossings, equivalence and the gate-level simulations pass.

Own scripts
-----------

The first ``make signoff`` ran the own steps up to ``sram-access`` before it was stopped for the split;
the rest ran on the same build at commit 4740aae, with ``check-scan`` and ``check-clock-ss`` again::

   PASS check-scan: 24 chains, 15895 of 15895 scan flops, 662 to 663 long, spread 0.15% of the mean, 4 lockup latches
   PASS check-scan-fail
   PASS check-clock-ss
   PASS skew core_clk 76.3 ps (limit 80)
   PASS insertion core_clk 298.6 ps (limit 350)
   PASS pair ctl_clk mean +4.3 ps from core_clk mean (limit 80 either way)
   PASS sram_lead core_clk 13.4 to 30.8 ps ahead (limit 0 to 40)
   PASS sram_lead phy_clk 19.5 to 19.5 ps ahead (limit 0 to 40)
   PASS sram_lead mac_clk 26.1 to 26.1 ps ahead (limit 0 to 40)
   PASS fab_ports 1152 registers within 32.0 ps of their mean 175.7 ps (limit 50)
   PASS check-clock-ff: skew core_clk 55.8 ps (limit 80)
   PASS check-cells: hold_area 1.85% of logic-cell area (limit 10%), slvt_share 27.00% of logic cells (limit 28%)
   PASS test-own-checks
   PASS sram-access
   PASS sram-access-fail (250 s)
   PASS scan-sim (193 s)
   PASS scan-sim-fail (168 s)
   PASS reset-sim (33 s)
   PASS reset-sim-fail (59 s)
   handoff: views and read-backs in 544 s, 0 failed
   PASS handoff-fail: every read-back fails on its broken copy

The hold report that ``make handoff`` wrote on this build (``tools/handoff/hold_report.py``) reads the
worst hold at 24.6, 12.3 and 0.8 ps in func at SS, TT and FF and 20.2, 9.9 and 0.8 ps in shift, and
4,481 hold buffers, 1.85% of the standard-cell area. It is not committed as ``runs/hold-report.rst``,
which stays release 1.0's, since this build is not signed off.

``runs/power-run-3.png`` is the final database drawn by ``flow/placed_image.py`` (generated).

Not checked
-----------

The SRAMs have typical-only timing views and no layout, so paths through them, their power and the IR
drop are estimates, as the sign-off command notes. The DRC deck ran on a part of the die's windows, which
is the sign-off command's own choice. Hold at FF is met with under 1 ps at its worst endpoint, the
through-bus input ``fab_req_in[53]``, where no delay cell may go. ``make handoff`` on this build wrote
views of a design that is not signed off.
