Runs
====

One row a run that decided something. Timing is setup at SS unless the column says otherwise; hold is
before repair where no clock tree was built. Each run has its record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (RTL, flow)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - synthesis-first
     - f3332f5
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 127,023 cells, 16,170 um2
   * - placement-first
     - f3332f5, b7b40d1
     - detailed placement
     - +24.7 (core_clk)
     - 0
     - -11.1 (ideal clocks)
     - not run
     - not run
     - 145,344 instances, 55.4% utilization, die 273.0 x 170.6 um
   * - cts-groute-trial
     - f3332f5, d297af2 with flow/cts.tcl, post_cts.tcl, grt.tcl
     - clock tree; global route only in a scratch session
     - +1.1 after the tree, -94.3 at global route
     - 0, then -1,483
     - -13.3 at FF after the tree (523 fenced band inputs), -18.4 at global route
     - 0 with scan_en skipped; GRT-0229 with it
     - not run
     - 4,522 hold buffers (1.8% of cell area), core_clk insertion 391 ps mean
   * - first-full-pass
     - f3332f5, d6162d9
     - GDS and the full sign-off (detailed route stopped after three passes)
     - func -565 (scan inputs behind a lockup latch), -29.8 on functional paths (ctl_clk to u_session/record); shift met
     - func -1,915 at SS (24 endpoints)
     - func -16.7 at FF (455), shift -190 at SS (137)
     - 0 at global route; 33,827 router markers after detailed route
     - V8 14,224, M7 width 4,210 and 45 more judged rules; 84 LVS shorts
     - 131,307 logic cells, 17,907 um2, 5,672 hold buffers (2.3%), 56.3% utilization, die 273.0 x 170.6 um
   * - closure-run
     - 7660eae, 7a3aea1 to a6fa8aa
     - GDS and the full sign-off (detailed route to its own end, routed-database ECO off)
     - func -10.8 (u_session/op_slot to diff_late); met at TT and FF; shift met
     - func -11.6 at SS (2 endpoints)
     - func -4.9 at FF (13 band inputs), shift -15.1 at FF (41 band chain links)
     - 0 at global route; 0 router violations after nine passes
     - no judged marker (76,506 in stock classes); LVS clean
     - 132,091 logic cells, 17,859 um2, 5,729 hold buffers (2.34%), 56.2% utilization, die 273.0 x 170.6 um
   * - closure-run-2
     - 7660eae, b42342d (tree, global and detailed route), d70a926 (ECO, final stages)
     - GDS and the full sign-off (three trees judged, threshold-swap ECO)
     - met in func and shift at every corner (ECO: -0.7 to 0 by 12 swaps)
     - 0
     - func -44.5 at FF (93 band inputs), shift -53.9 at FF (146 band chain links)
     - 0 at global route; 0 router violations after eight passes
     - no judged marker (76,179 in stock classes); LVS passes
     - 131,131 logic cells, 17,785 um2, 4,731 hold buffers (1.94%), 56.0% utilization, die 273.0 x 170.6 um
   * - closure-run-3
     - 7660eae, 4ab23a3 (pending list of d72322b)
     - GDS; the sign-off stopped with the machine after 39 minutes, build folder lost
     - setup met by the ECO (-9.3 before, 24 swaps), flow view
     - not judged
     - flow view (scan_en free) -7.1 on 30 endpoints after the ECO
     - 0 at global route; 0 router violations after six passes
     - not judged (lvs passed before the stop)
     - 3,848 hold buffers (1.58%), 55.9% utilization, die 273.0 x 170.6 um
   * - closure-run-4
     - 7660eae, 3b5345b (placement at d72322b)
     - GDS, the full sign-off, the own checks and the hand-off views
     - func +0.3 at SS; met at TT and FF and in shift
     - 0
     - func -1.0 at FF (5 through-bus inputs), shift -3.9 at FF (1 band chain link)
     - 0 at global route; 0 router violations after six passes
     - no judged marker (76,491 in stock classes); LVS passes
     - 116,996 logic cells, 17,737 um2, 3,683 hold buffers (1.52%), 55.9% utilization, die 273.0 x 170.6 um
   * - closure-run-5
     - 7660eae, dc575c6 with 8fbfb42 pulled before the ECO; the ECO and later stages again at 23f4159
     - GDS and the full sign-off from an empty build folder (the release attempt), own checks and hand-off views
     - func +3.6 at SS; met at every corner in both modes
     - 0
     - -1.8 at FF on 5 through-bus inputs (24 endpoints); after the second ECO -0.3 (5 endpoints); met at SS and TT
     - 0 at global route; 0 router violations
     - no judged marker (76,633 in stock classes); LVS passes
     - 116,996 logic cells, 17,736 um2, 3,624 hold buffers (1.49%), 55.9% utilization, die 273.0 x 170.6 um
   * - release-1.0
     - 7660eae, 4dd4163
     - GDS, the full sign-off (``SIGNOFF PASS``), the own checks and the hand-off views, from a clean checkout with an empty build folder
     - func +3.6 at SS; met at every corner in both modes
     - 0
     - met; +0.4 at FF (``fab_req_in[27]``), func and shift
     - 0 at global route; 0 router violations
     - no judged marker (76,633 in stock classes); LVS passes
     - 116,996 logic cells, 17,736 um2, 3,624 hold buffers (1.49%), 55.9% utilization, die 273.0 x 170.6 um
   * - power-run-1
     - c2f0ee6, 63a27f4 (tree) and 03698e1 (later stages)
     - GDS, the full sign-off (``SIGNOFF FAIL``: crossings entry, 17 slew pins at FF, record), the own clock, cell and scan checks and the scan and reset simulations; 118.07 mW
     - func +5.2 at SS; met at every corner in both modes
     - 0
     - met; +1.4 at FF in shift, +2.7 in func
     - 0 at global route; 0 router violations
     - no judged marker (76,179 in stock classes); LVS passes
     - 115,932 logic cells, 17,707 um2, 4,567 hold buffers (1.88%), SLVT 29.74%, 55.8% utilization, die 273.0 x 170.6 um
   * - power-run-2
     - c2f0ee6, 19ee7e2 (working build) and 62401b6 (fresh clone, ``make signoff``)
     - working build: global route; the clone's run ended in detailed routing when that session ended, with no result
     - +1.37 after global-route repair (working build)
     - not read
     - 279 hold buffers at global route; not timed after routing yet
     - 0 at global route
     - not run yet
     - 122,279 logic cells at placement (29.94% SLVT), 3,675 hold buffers at the tree stage; SRAM leads 5.0 to 30.4 ps at the tree stage
   * - power-run-3
     - c2f0ee6, e173f5c (fresh clone, ``make signoff``); a0a6917 (net split, stopped)
     - GDS, the full sign-off (``SIGNOFF FAIL`` on one net's slew at TT and FF, every other check passed), the own checks; 118.01 mW
     - func +16.1 at SS; met at every corner in both modes
     - 0
     - met; +0.84 at FF (``fab_req_in[53]``), func and shift
     - 0 at global route; 0 router violations
     - no judged marker (76,032 in stock classes); LVS passes
     - 115,932 logic cells, 17,709 um2, 4,481 hold buffers (1.85%), SLVT 27.00%, 55.8% utilization, die 273.0 x 170.6 um; SRAM leads 13.4 to 30.8 ps
   * - release-1.1
     - c2f0ee6, 5d62a6d
     - GDS, the full sign-off (``SIGNOFF PASS``), the own checks and the hand-off views, from a clean checkout with an empty build folder; 117.98 mW
     - func +19.0 at SS; met at every corner in both modes
     - 0
     - met; +1.82 at FF (into the weight RAM), func and shift
     - 0 at global route; 0 router violations
     - no judged marker (76,002 in stock classes); LVS passes
     - 115,932 logic cells, 17,713 um2, 4,481 hold buffers (1.85%), SLVT 27.00%, 55.8% utilization, die 273.0 x 170.6 um; SRAM leads 13.6 to 31.6 ps
   * - layout-1.2-run-1
     - c95ce11, efcb3f3 (fresh clone, ``make gds``), then 338cf2e (``make signoff``)
     - GDS, the full sign-off (``SIGNOFF FAIL``: crossings, slack, rtl), the own checks; 120.43 mW
     - func +9.1 at SS; met at every corner in both modes
     - 0
     - func and shift -1.2 at FF (26 through-bus inputs); met at SS and TT
     - 0 at global route; 0 router violations
     - no judged marker (77,947 in stock classes); LVS passes
     - 122,472 logic cells, 18,580 um2, hold buffers 1.65%, SLVT 27.00%, 57.7% utilization, die 273.0 x 170.6 um; SRAM leads 10.1 to 34.4 ps
   * - layout-1.2-run-2
     - ce07612 (fresh clone, ``make gds``), then 3515657 (``make signoff``)
     - GDS, the full sign-off (``SIGNOFF OPEN``: hold in shift at FF); own checks not run; 120.11 mW
     - func +7.9 at SS; met at every corner in both modes
     - 0
     - shift -1.78 at FF (2 scan links in the band); func +0.63 at FF
     - 0 at global route; 0 router violations
     - no judged marker; LVS passes
     - 120,224 logic cells, 18,382 um2, 57.3% utilization
   * - release-1.2
     - c95ce11, 535a716 (the second run's build to detailed route, the ECO and finish again at a4653d7)
     - GDS, the full sign-off (``SIGNOFF PASS``, 28 checks; ``--release`` 29), every own check; 120.10 mW
     - func +7.9 at SS; met at every corner in both modes
     - 0
     - +0.51 at FF in func and shift
     - 0 at global route; 0 router violations
     - no judged marker; LVS passes
     - 120,224 logic cells, 18,382 um2, hold buffers 1.61%, SLVT 26.99%, 57.3% utilization
   * - release-1.2-rebuild
     - c95ce11, f669415 (fresh clone, empty build folder, ``make signoff``)
     - GDS, the full sign-off (``SIGNOFF PASS``, 28 checks; ``--release`` 29), every own check; 120.10 mW;
       SPEF and GDS equal to release-1.2's apart from dates
     - func +7.9 at SS; met at every corner in both modes
     - 0
     - +0.51 at FF in func and shift
     - 0 at global route; 0 router violations
     - no judged marker; LVS passes
     - 120,224 logic cells, 18,382 um2, hold buffers 1.61%, SLVT 26.99%, 57.3% utilization
   * - m8-strap-ends
     - c95ce11, d880cc2 (fresh clone, empty build folder, ``make signoff``)
     - GDS, the full sign-off (``SIGNOFF PASS``, 28 checks; ``--only drc --seed 16`` passes), own checks;
       ``runs/signoff.csv`` unchanged; no M8 or M9 edge under 40 nm; short-edge gaps: 41,781 on M1 at
       VIA12 pads, none on M2, M3, M8, M9
     - func +7.9 at SS; met at every corner in both modes
     - 0
     - +0.51 at FF in func and shift
     - 0 at global route; 0 router violations
     - no judged marker; LVS passes
     - 120,224 logic cells, 18,382 um2, hold buffers 1.61%, SLVT 26.99%, 57.3% utilization
