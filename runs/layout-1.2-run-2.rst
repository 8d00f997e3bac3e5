Second layout run of release 1.2
================================

``DRT_CORES=12 make gds`` in a fresh clone of commit ce07612 with an empty build folder, started at
03:06 UTC on 2026-12-25. When the layout was done the clone was fast-forwarded to commit 3515657, which
changes no file that the layout reads, and ``SIGNOFF_ARGS=--record JOBS=14 DRT_CORES=12 make signoff``
ran there. The sign-off ended ``SIGNOFF OPEN``: every check passed but ``slack``, where two scan links in
the through-bus band missed hold at FF in shift. The own steps after the sign-off were stopped, since the
fix below changes the layout.

What this run changed against the first 1.2 run:

- The paths into the ingress's phy_clk synchronizers are bounded by one core period (888.889 ps) in
  place of one phy period, because the read pointer can step in every core cycle (design review
  finding 49).
- Synthesis maps every register array to flops word by word, and recodes no state machine
  (``flow/synth_canonicalize.tcl``).
- The routed-database ECO reads the SDC again after its extraction, so that its port budgets count from
  the routed tree.

Synthesis and the rtl check
---------------------------

The first start of this run, at commit 37b3a94, had only the state-machine setting. Sign-off's ``rtl``
check on its synthesized netlist and floorplan database (``signoff run --only rtl`` with a scratch
configuration that named those two files) still failed, with 201 registers differing::

   fail registers: 2717 of 15700 registers' next states differ from the RTL: u_session.u_desc_table.age[1][0], ...
   note: 1251 registers of the final netlist have no partner: u_ifft.g_stage[1].u_stage.g_ram_line.u_line._1524_, ...

Yosys had packed each small register array into a memory of fewer, wider words before mapping it to
flops. The session table's eight 17-bit ages became two 68-bit words, so the netlist's ``age[1][0]`` is
entry 4, bit 0, while the RTL's is entry 1, bit 0, and the check paired the two by name. The same
packing covered the time base's header tags, the ingress synchronizer stages and the register file's
counters. With ``memory_map`` run before synthesis's own passes (commit ce07612) the same check passed
7 of 7 items in 147 s, and the run was started again from an empty build folder. The cell count fell
from 132,595 to 130,696, and the cell area from 24,171 to 23,949 um2, macros included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis
     - 4 min 13 s
     - 1
   * - Floorplan and placement
     - 19 min 28 s (global placement 9 min 36 s)
     - 8
   * - Clock tree, with the post-tree script and its repair
     - 29 min 32 s
     - 12
   * - Global route, with the split and repair
     - 14 min 28 s
     - 12
   * - Detailed route
     - 1 h 0 min 49 s (44.4 GB at its peak)
     - 12
   * - Routed-database ECO
     - 6 min
     - 8
   * - ``make gds`` in all
     - 2 h 25 min (8,694 s)
     -
   * - ``signoff run signoff/ftm.toml --record -j 14``
     - 31 min

Global route ended with no overflow and setup at +0.55 ps, and split 42 nets of 64 loads or more. The
router ended with no violation, 784,219 um of wire and 1,410,348 vias. The ECO, now with the port budgets
taken on the routed tree::

   ECO after detailed routing: setup 0 endpoints, worst 0.0 ps; hold 126 endpoints, worst -8.4 ps
   ECO hold round 2, 1 cells slower: setup 0 endpoints, worst 0.0 ps; hold 68 endpoints, worst -5.1 ps
   ECO SLVT: 1153 cells to LVT, 36193 of 134049 logic cells SLVT (27.00%)
   ECO after the slew rounds: setup 0 endpoints, worst 0.0 ps; hold 45 endpoints, worst -3.0 ps

Sign-off
--------

::

   PASS  crossings    8 of 8 items passed, 310 s
   PASS  rtl          6 of 6 items passed, 594 s
   OPEN  slack        38 of 39 items passed, 822 s
           fail hold/shift/FF: -0.001781 ns (at least 0), u_fab_pipe/req_stage[81]$_SDFF_PN0_/QN to u_fab_pipe/req_stage[57]$_SDFF_PN0_/SI; 2 of 34268 endpoints miss, by 0.003533 ns in all
   SIGNOFF OPEN ftm (not signed off): 27 passed; open: slack

Every other check passed, ``rtl`` and ``crossings`` among them. Hold at FF in func, which the first run
missed by 1.2 ps on 26 through-bus inputs, was met (+0.63 ps). The power was 120.11 mW, setup +7.9 ps at
SS, the static drop 1.57% (11.0 mV).

The two misses are scan links inside the band, from a stage-1 flop's QN straight to the next stage-1
flop's SI. The ECO had made both launching flops SLVT to help their own inputs from fab_req_in, and
reads those inputs about 5 ps worse than sign-off does: it loads both corners in one session, where
``at_mean_arrival`` takes the register nearest the mean arrival over both corners as each port budget's
reference, while sign-off loads one corner at a time. The band's nets take no hold buffer, so the
shorter clock-to-output came straight off the link. A timing session of our own on sign-off's FF
parasitics and Liberty read the same -1.78 and -1.75 ps, and with the two flops back in LVT it read
+3.78 and +3.82 ps on the links and +0.44 and +1.48 ps on their inputs.

The fix is a third ECO session (``flow/eco_hold_ff.tcl``), which loads the fast corner alone, as
sign-off does, and puts each register that the ECO made faster back to its flavour where that raises
the worst hold slack at its inputs and through its outputs. Run on this database it read the two links
as sign-off does (-1.78 ps) and put 19 of the 132 registers back, with the worst hold at FF then
+0.51 ps in its own reading.

Shift-mode hold of the scan links
---------------------------------

In shift, ``scan_en`` holds the SE pin of all 27 clock gates at 1, and OpenSTA with the kit's ICG
Liberty then passes no rising edge through a gate. On this run's final database, read with the FF
Liberty and ``constraints/ftm_shift.sdc``, 9,024 of 16,738 register clock pins had no rising arrival,
and 1,252 of the 1,636 hold buffers that feed a scan input directly had no timed path. With the 27 SE
pins set to 0 by case analysis, none was left untimed. Through ``hold32611``, as read and then with SE
at 0::

   No paths found.

   Startpoint: u_session/u_event_table/data[0][72]$_DFFE_PP_
   Endpoint: u_session/op_tsf[57]$_DFFE_PP_
     17.67   75.52 ^ u_session/u_event_table/u_entry_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
     32.66  170.54 v u_session/u_event_table/data[0][72]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     16.97  187.51 v hold32611/Y (BUFx2_ASAP7_75t_R)
             19.39   slack (MET)

The sign-off command removes the condition that disables the gate's default arc from its own copy of
the Liberty, so its shift mode times these links (34,268 hold endpoints in shift), and its two misses
above are such links. The hold report now
measures the same way (design review finding 50).
