Fourth closure run
==================

The fourth closure run rebuilds the block from an empty build folder in a fresh clone, after the third
run's build folder was lost with its machine. ``make place`` ran at commit d72322b, and ``make signoff``
at commit 3b5345b, which changes only the tree stage (``flow/cts.tcl``), so the placed database is that of
either commit. It ran on a faster machine of the same kind than the earlier runs: its stage times are not
comparable with theirs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis
     - 3 min 40 s
     - 1
   * - Floorplan
     - 2 min 36 s
     - 8
   * - Placement
     - 14 min 26 s (global placement 8 min 39 s)
     - 8
   * - Clock tree, with the post-tree script (10 min 15 s) and its repair
     - 13 min 57 s
     - 12
   * - Global route, with repair
     - 11 min 20 s
     - 12
   * - Detailed route
     - 57 min 28 s (43.0 GB at its peak)
     - 10
   * - Routed-database ECO, fill, final report and GDS
     - about 10 min
     - 8
   * - Tree stage to GDS (``make gds``)
     - 1 h 33 min 30 s (5,610 s)
     -
   * - ``signoff run signoff/ftm.toml --record -j 14``
     - 25 min 54 s (1,554 s)
     - 14

Tree stage
----------

Commit 3b5345b hangs an SRAM whose clock pins still lead their clock's mean by less than 8 ps after the
branch search straight on the buffer's branch, without its buffer, where that brings the lead nearer
20 ps. From the tree stage's log::

   SRAM u_firstpath/g_ram\[0\].u_ram/u_macro: 3.8 ps ahead behind sram_clock_0, -18.3 ps hung straight; buffer kept
   SRAM u_firstpath/g_ram\[1\].u_ram/u_macro: 3.2 ps ahead behind sram_clock_1, 14.4 ps hung straight on clknet_5_11_0_core_clk; buffer removed
   SRAM u_ingress/u_fifo/u_macro: -10.2 ps ahead behind sram_clock_8, 18.8 ps hung straight on clknet_0_phy_clk; buffer removed

``tools/check_clock.py`` on the tree database at SS (placement parasitics): core_clk skew 67.1 ps,
insertion 313.9 ps, SRAM lead 2.0 (``g_ram[0]``) to 25.5 ps on core_clk, 19.4 on phy_clk and 28.8 on
mac_clk, fab port registers within 30.1 ps of their mean; every target passed at SS and FF. The other
tree-stage figures equal the third run's: 9 stray band flops moved, no fab_clk buffer sized, band chains
restitched (worst step at FF 6.5 ps to 0.0), 2,961 hold buffers after the tree.

On that database, a search that tries each of the eight branches nearest the target with the buffer on
it and measures the lead took ``g_ram[0]`` from 2.0 to 21.2 ps ahead (scratch session; commit cc82066).

Global route and detailed route
-------------------------------

No overflow (M2 48.4%, M3 26.4% used). Setup after repair +1.0 ps (46 cells resized). Hold repair found
698 endpoints under the 10 ps margin, added 178 buffers and ended at -5.4 ps on
``u_fab_pipe/fab_rsp_out[11]/SI``, a band chain link, where no buffer goes. The router ended with no
violation after six passes::

   [INFO DRT-0199]   Number of violations = 48806.
   [INFO DRT-0199]   Number of violations = 7585.
   [INFO DRT-0199]   Number of violations = 6132.
   [INFO DRT-0199]   Number of violations = 275.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The ECO (``flow/eco.tcl``)::

   ECO after detailed routing: setup 11 endpoints, worst -25.9 ps; hold 20 endpoints, worst -8.2 ps
   ECO setup round 0, 47 cells faster: setup 0 endpoints, worst 0.0 ps; hold 20 endpoints, worst -8.2 ps
   ECO hold round 0, 21 cells slower: setup 0 endpoints, worst 0.0 ps; hold 4 endpoints, worst -3.7 ps
   ECO: 68 threshold swaps listed

Sign-off
--------

``signoff run signoff/ftm.toml --record -j 14`` on the final database ended::

   SIGNOFF FAIL ftm (not signed off): 25 passed; failed: crossings, slack, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

   FAIL  crossings    6 of 8 items passed
     unlisted/func: u_fab_pipe.rsp_stage[202] (fab_clk) to scan_out[22] (core_clk)
     other/u_fab_pipe.rsp_stage[203]: matches no crossing that an earlier entry has not taken
   FAIL  slack        37 of 39 items passed
     hold/func/FF   -0.000965 ns, fab_req_in[29] to u_fab_pipe/req_stage[29]/D; 11 of 16686 endpoints miss, by 0.004795 ns in all
     hold/shift/FF  -0.003949 ns, u_fab_pipe/fab_rsp_out[6]/QN to u_fab_pipe/fab_rsp_out[7]/SI; 11 of 32528 endpoints miss, by 0.009098 ns in all
   FAIL  electrical   11 of 13 items passed
     slew/func/SS and slew/shift/SS: 4 pins over; worst u_session/_12545_/B 0.3388 ns (at most 0.32)
   PASS  lock, size, placement, structure, design, bench, grid, coverage, mutants, equiv, lvs, gatesim,
         macros, power, parasitics, corners, drc, rtl, ir, routing, constrained, clocks, exceptions, sdc, goals

Figures: setup slack +0.3 ps (func SS), hold -3.9 ps (shift FF); IR drop 2.24% (15.7 mV); 0 router
violations and no judged DRC marker (76,491 in stock classes); power 147.6 mW; wire 771,910 um; cell
area 17,737 um2; clock slew 52.1 ps; port skew 28.9 ps.

Causes, read from the reports:

- crossings: the band chain order after the tree (``ftm_band_restitch``) chose ``rsp_stage[202]`` for
  the end of chain 22, where the scan_out entry of ``signoff/ftm.toml`` named ``rsp_stage[203]``.
- slack, func FF: five through-bus inputs (``fab_req_in[23, 26, 29, 32, 35]``) at -0.8 to -1.0 ps. The
  stage-1 flop ``req_stage[29]`` hangs 14.8 ps of wire from its leaf buffer (47 ps of clock slew at FF)
  and is clocked 10.6 ps after the reference pin; the data path is the port buffer (already RVT) and an
  AND2 in the band, which the ECO left since band cells were held.
- slack, shift FF: the chain link ``fab_rsp_out[6]`` to ``[7]`` inside the band; the capture flop's
  stage-2 net (``fab_stage2_37``) came 27.8 ps after the launch flop's in the routed parasitics, against
  4.4 ps with placement parasitics at the tree stage (scratch session on the tree database).
- electrical: the global-route repair left these pins under 320 ps on its own estimate; sign-off's
  extraction read them over (``u_session/_12544_`` into ``_12545_`` at 338.8 ps, ``u_firstpath/u_search/_3321_/A2``
  at 322.0, ``scan_in_1_near/A`` at 320.8).

Own scripts on the final database
---------------------------------

``make signoff``'s steps after the sign-off command: 12 passed, the sign-off command's step failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth closure run
   * - core_clk skew, SS / FF (80 ps)
     - 69.2 / 53.2
   * - ctl, phy, mac, fab skew at SS
     - 49.1, 28.7, 33.0, 60.0
   * - core_clk insertion at SS (350 ps)
     - 293.4
   * - SRAM lead at SS (0 to 40 ps)
     - core_clk 5.2 (``g_ram[0]``) to 22.3; phy_clk 14.9; mac_clk 27.6
   * - ctl_clk mean against core_clk, SS / FF
     - +13.4 / -3.0
   * - fab port registers from their mean, SS / FF (50 ps)
     - 31.6 / 17.9
   * - hold buffers, share of logic-cell area
     - 3,683, 1.52%
   * - SLVT share of logic cells (28%)
     - 27.66%
   * - utilization
     - 55.9%
   * - scan chains
     - 24 of 662 to 663 flops, 4 lockup latches; the broken copies fail
   * - scan shift simulation
     - pass (172 s); the broken copy fails
   * - reset simulation
     - 9 control outputs known, ``mac_rpt_last`` among them; the copies without reset fail
   * - bad-input tests of the own scripts
     - every case passed
   * - hand-off views and read-backs
     - every view written and read back; every read-back fails on its broken copy

Fixes taken into the next run (commits e0f7342, dc575c6 and 8fbfb42)
---------------------------------------------------------------------

- The scan_out crossing entry names ``u_fab_pipe.rsp_stage`` as a register.
- The routed-database ECO repairs hold to 4 ps in its own view (``FTM_ECO_HOLD_MARGIN``), and may swap a
  band cell one flavour slower (never faster), its dont_touch mark lifted for the swap only. On this
  run's routed database it made 47 cells faster and 449 slower: setup met, hold in its own view from 20
  endpoints at -8.2 ps to 1 at -0.4 ps (33 under the margin).
- Repair at global route keeps 10% under the slew and capacitance limits.
- An SRAM whose pins hung straight still lead by less than 8 ps keeps its buffer and gets the measured
  branch search.
- The ECO ends with a slew round: the driver of a net with a pin over 95% of the 320 ps limit goes one
  flavour faster where the hold margin stays. On this run's routed database it took 6 RVT drivers
  faster, and none was left over 304 ps in its view.

Trial of the fixes on this run's database
-----------------------------------------

The ECO of commit 8fbfb42 ran on this run's router database in a scratch folder (6 threads): 47 cells
faster for setup, 449 slower for hold, 6 faster for slew, 502 swaps in all::

   ECO hold round 0: 194 endpoints under the 4 ps margin before it
   ECO hold round 0, 344 cells slower: setup 0 endpoints, worst 0.0 ps; hold 1 endpoints, worst -0.4 ps
   ECO hold round 1, 105 cells slower: setup 0 endpoints, worst 0.0 ps; hold 1 endpoints, worst -0.4 ps
   ECO slew round 0: 5 drivers of nets over 304 ps, 5 cells faster
   ECO slew round 1: 1 drivers of nets over 304 ps, 1 cells faster
   ECO slew: 0 drivers of nets over 304 ps left

Its swaps were applied to a copy of the final database, with no new fill, GDS or routing, and the sign-off
command judged that copy with the scan_out entry of commit e0f7342 (``--only crossings``, then
``--only slack,electrical``)::

   PASS  crossings    8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   figures: period_ns=0.88889 setup_slack_ns=0.000335 hold_slack_ns=0.000873

That copy is no result of the flow: its GDS was not written again, and drc, lvs and the other checks did
not judge it.
