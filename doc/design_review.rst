=============
Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and
who worked concrete cases through it to find faults they could show. Findings 1 to 15 come from that
review. A second review, again from the plan and the requirements alone, found 16 to 21. Every fix is in the specification.
The last column names the testbench run, unit bench or flow run that covers each finding, and results are
recorded with those runs.

.. list-table::
   :header-rows: 1
   :widths: 4 20 8 24 24 20

   * - No.
     - Finding
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - 1
     - Flush slots push the IFFT off its 512-slot block boundary
     - Serious
     - About 570 flush slots after frame A put frame B's tone 0 at phase 58, so later frames mix chains.
       Waiting for the block end instead needs twice the ingress FIFO.
     - One whole block of 512 zero slots after each received frame, covered by the 1 us gap
     - ``workload``, ``errors``, ftm_window_tb.sv, ftm_ifft_tb.sv
   * - 2
     - Multiplier tree and final add do not fit one stage at SS within the SLVT limit
     - Serious
     - A 19 x 17 array product with its 36-bit add takes about 910 ps in RVT against about 690 ps. In
       SLVT the 18 multipliers take 23 to 37% of all cells.
     - Radix-4 Booth rows, tree registered in carry-save form, carry-propagate add in its own stage
     - runs/placement-first.rst (no IFFT multiplier path among the worst at SS), ``signoff --early``
   * - 3
     - Synchronous reset never reaches gated control
     - Serious
     - core_rst_n at chain 1 slot 700 closes all gates, and the stage counters keep their phase through
       reset. All later frames are misaligned.
     - Every clock gate is open while its domain is in reset
     - ``reset_core``, ftm_ifft_tb.sv
   * - 4
     - The 48-bit sample count wraps every 20.4 days
     - Serious
     - 2^48 x 6,250 ps is not a power of two. t4 - t1 across the wrap is wrong and the loop sees a 20-day
       step.
     - Count extended to 64 bits, all times and the loop error formed from it
     - ``review``, ftm_timebase_tb.sv, model/test_model.py
   * - 5
     - A phy_clk reset alone loses frame alignment for good
     - Serious
     - With framing by word count only, a release in mid-frame takes a tone as a header and the core side
       stays misframed.
     - ``phy_sof`` marks headers, any ingress reset restarts at a ``phy_sof`` word, misplaced or missing
       ``phy_sof`` is a framing error
     - ``reset_phy``, ``reset_core``, ftm_ingress_tb.sv
   * - 6
     - A reset cuts a four-word report and the MAC cannot tell
     - Serious
     - The MAC takes words 0 and 1, a core reset empties the FIFO, and the next report's words 0 and 1
       are taken as words 2 and 3.
     - ``mac_rpt_last`` on word 3, reports published whole, the next word after a cut is a word 0
     - ``reset_core``, ``reset_mac``, ftm_mac_if_tb.sv
   * - 7
     - Report latency depended on the next frame's rate
     - Serious
     - With frame B's tones draining frame A at one word in 3 phy_clk cycles, A's latency is about 1,720
       cycles against 1,300.
     - Fixed by 1, the flush block drains each frame on its own
     - ``workload``, ``review`` (the last frame at one word in 3 phy_clk cycles)
   * - 8
     - TSF samples can agree while mixed
     - Moderate
     - With an 889 ps bound and 80 ps of capture skew, two samples can agree on a mixed word after a TSF
       write.
     - Crossing bound of 444 ps, half a core period
     - ``signoff --early``, ``review``, ftm_timebase_tb.sv
   * - 9
     - Crossing bounds used an option that OpenSTA lacks
     - Moderate
     - ``set_max_delay -datapath_only`` does not read, and all crossing constraints fail.
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``
     - ``signoff --early``
   * - 10
     - The search ignored that the response is circular
     - Moderate
     - A path 3 taps before the start sample lands on taps 508 to 510, so the later path is reported,
       18.75 ns late, and the noise mean rises by about 59%.
     - Taps 480 to 511 are delays -32 to -1 and are searched first, noise from taps 256 to 447
     - ``review``, ftm_firstpath_tb.sv, model/test_model.py
   * - 11
     - The session record could not hold four 64-bit times
     - Moderate
     - Four 64-bit times fill the 256-bit record before peer, parameters, errors and filter.
     - Low 32 bits of each time in the record, RTT modulo 2^32 ps, full times in reports
     - ``review``, ftm_session_tb.sv, model/test_model.py
   * - 12
     - Unnamed transmitted frames flood the MAC with error reports
     - Moderate
     - Every beacon and data frame ages out unnamed, about 10,000 error reports a second, and ranging
       reports are dropped.
     - An aged event is only counted, an aged descriptor is reported
     - ``review``, ftm_session_tb.sv
   * - 13
     - The SRAM clock lead was set at FF and breaks skew at SS
     - Moderate
     - A 50 ps lead at FF is 57 to 103 ps at SS, over the 80 ps skew target that counts SRAM pins.
     - Lead of at most 40 ps at SS (about 20 ps at FF), HB1xp67 cells only where still short
     - Not covered yet. Needs the skew and hold-buffer area measurement after clock tree synthesis.
   * - 14
     - The through-bus estimate and band rule left out the bus's own buffers
     - Moderate
     - 1,152 port buffers and at least 576 repeaters make about 2,900 cells against 1,400, and a hard
       band blockage bars them.
     - The band admits by query the fab flops, port buffers, repeaters and their fab_clk and scan_en
       buffers. Estimate 3,000 cells.
     - flow/check_floorplan.py, runs/placement-first.rst
   * - 15
     - The block took the whole 3% IR-drop budget
     - Moderate
     - The SoC's drop above the block's M9 pins would add to the block's own.
     - None. The block is one level and the specification's 3% per rail is its own drop, fed at its M9
       pins.
     - Not covered in CI. The IR check of the full sign-off run.
   * - 16
     - The peer's timestamps had no way into the session record
     - Serious
     - t2 and t3 come from the peer. The mask cannot fill, and no RTT is computed.
     - Kind 1 descriptor with session, slot and 32-bit peer time goes straight to the session unit. RTT
       only when the valid mask holds all four times of the exchange.
     - ``workload``, ``review``, ftm_session_tb.sv, model/test_model.py
   * - 17
     - A report FIFO word pointer moving by four is unsafe as a Gray crossing
     - Serious
     - Two bits change per report, and skew can show the reader words not yet written.
     - Gray count of complete reports, one bit per report, at least four core cycles apart
     - ``workload``, ``reset_mac``, ftm_mac_if_tb.sv
   * - 18
     - A discarded partial frame left the IFFT out of phase
     - Serious
     - After an overflow mid-chain all later frames enter the IFFT at a wrong phase.
     - Block-start flag and tag on each block, each stage re-aligns on a block start, abort-marker slot
       from the window, void result from the first-path unit. Nothing of an earlier frame is cleared.
     - ``errors``, ``reset_phy``, ``corners`` (seven frames cut at different tone words), ftm_window_tb.sv,
       ftm_ifft_tb.sv, ftm_firstpath_tb.sv
   * - 19
     - Resets asserted asynchronously into synchronous-reset flops of running domains
     - Serious
     - A raw reset reaches synchronous-reset flops at any point of the clock period, so in a running
       domain some flops take it a cycle before others.
     - Two plain flops after each reset synchronizer make assertion synchronous too. Two-clock units
       reset each side from synchronized resets of both domains.
     - ``reset_core``, ``reset_ctl``, ``reset_phy``, ``reset_mac``, ``reset_fab``
   * - 20
     - The time-base loop had no known time at which a sample count was true
     - Serious
     - The header's arrival has no fixed relation to its counted sample, so the loop has no reference.
     - The received-frame header comes a fixed RX_DELAY after its sample (RX_DELAY register), subtracted
       in the phase comparison. Only received-frame headers update the loop.
     - ``workload`` (LOOP_ERROR after each received header, and a reload after the loop is switched
       off and on), ftm_timebase_tb.sv, model/test_model.py
   * - 21
     - Software writes to a session record could be lost or undo a hardware update
     - Moderate
     - A software write between a hardware read and write-back is overwritten, or overwrites the update.
     - The session unit performs each software access itself, one at a time, within its read-modify-write
       sequence
     - ``review``, ftm_session_tb.sv, ftm_regs_tb.sv


Review of the power grid and clock trees
========================================

The power grid and the clock trees were redone after the first full pass. The changed grid
(narrow via stacks, 1.0 um M9 straps every 4.32 um, M8 straps on rails of their own net) and the changed
trees (clock gates tapped into the register tree by arrival, SRAM clock pins hung by arrival, a buffer
ahead of the through-bus stage-2 flops) were reviewed by a reviewer who had no part in them, from the
specification and the changes alone, on the databases of the trial runs. Findings 22 to 29 come from that
review. The closure run is recorded in runs/closure-run.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 20 8 24 24 20

   * - No.
     - Finding
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - 22
     - core_clk skew misses 80 ps, set by the stage-1 gated subtree and the SRAM pins
     - Serious
     - 102.7 ps at SS and 84.6 ps at FF on the trial tree. The 745 sinks under the stage-1 gate have a
       mean 52 ps after the free registers and spread 91.4 ps on their own; gate balancing stops 21.7 ps
       off its aim and nothing measures the gates again after the SRAM pins are hung.
     - Not fixed. A second trial with SRAM taps and range-centred gate balancing oscillated (198 ps).
       The registers alone span about 65 ps; the SRAM pins set the rest.
     - tools/check_clock.py on the closure run
   * - 23
     - An IFFT multiplier path fails hold at FF and cannot take hold buffers
     - Serious
     - ``u_k2/save_sum[0]`` to ``product[0]``: -7.82 ps at FF, 54 ps of skew inside the stage-1 gated
       tree between launch and capture.
     - No change. Moving each product flop onto the leaf of its save_sum flop was tried (810 flops
       moved) only together with the oscillating SRAM taps. In the closure run no multiplier path is
       among the hold misses at FF, which are through-bus inputs and the ingress FIFO's write data.
     - signoff slack, closure run
   * - 24
     - The SRAM lead is aimed at the clock's register mean, not at the flops that feed each SRAM
     - Moderate
     - IFFT stage-1 bank 0 leads its 57 feeding flops by 84 to 89 ps while the check reports +25.3 ps;
       ``u_firstpath/g_ram[0]`` trails its feeders by 45 to 65 ps.
     - Not fixed. The specification states the lead against the register mean, and the check measures
       that. Hold at the SRAM inputs is repaired by buffers at the pins.
     - tools/check_clock.py, signoff slack
   * - 25
     - Through-bus input hold at FF still short after the stage-2 delay buffers
     - Serious
     - ``fab_req_in[2]`` to ``u_fab_pipe/req_stage[2]/D``: -0.55 ps at FF on placement parasitics; the
       stage-1 flops lead the fab_clk mean by 2.3 ps against an aim of 12 ps.
     - Not fixed. One buffer level ahead of the stage-2 flops is all that the 80 ps fab_clk skew allows
       at SS with the cells tried.
     - signoff slack, closure run
   * - 26
     - Clock-gate enables keep almost no setup margin once the gates are clocked early
     - Moderate
     - ``u_ifft/g_stage[2]`` gate enable: +0.96 ps at SS after the trial tree, +33.0 ps on the old one.
     - Setup repair after the tree and at global route, and the routed-database ECO
     - signoff slack, closure run
   * - 27
     - Every rail stack has a single V5 cut
     - Moderate
     - All 17,538 VDD V5 vias are one cut, since ``-ongrid M5`` holds the M5 pad to one track. At the
       reports RAM, 18 stacks carry 0.67 mA each, about 7.9 mV over V5 alone (estimate).
     - Not changed. Both rails meet 3% (VDD 2.24%, VSS 1.40% in the trial IR run).
     - signoff ir, closure run
   * - 28
     - Inside a hierarchy the block takes most of the IR budget
     - Moderate
     - 15.7 mV of the 21 mV allowed is used by the block alone with ideal supplies at M9.
     - The integration notes state the block's own drop as the share it needs.
     - doc/integration.rst
   * - 29
     - V8 spacing errors remain where rails end beside a macro
     - Serious
     - Seven V8.S.1-2 markers at 52 to 56 nm against 57 nm, for example at (87.42, 28.33).
     - The M8 strap vias are removed where a stack passes (``flow/pdn_vias.tcl``). The grid alone then
       had no V8 marker, and the closure run's DRC has no judged marker.
     - signoff drc, closure run


Review of the power recovery plan
=================================

The Power section of the specification (access-driven gates on the SRAM clock ports and on the session
unit's pending tables, at the same function, ports, timing targets and outline) was read against the
requirements and the design as built at release 1.0 before the RTL was changed. Findings 30 and 31 were
found by reading the plan against the design. Findings 32 to 34 come from a reviewer who had no part in
the plan, who read it with the specification, the RTL draft and the 1.0 release database (one OpenSTA
arrival query at SS and FF) and ran no bench or flow.

.. list-table::
   :header-rows: 1
   :widths: 4 20 8 24 24 20

   * - No.
     - Finding
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - 30
     - A gate in front of an SRAM clock port costs the macro its clock lead
     - Serious
     - An ICGx1 where the macro's clock buffer stands drives the 25 fF pin in about 216 ps at SS with
       about 430 ps of slew. With the buffer kept behind it, the 1.0 core_clk leads of +4.2 to +22.7 ps
       become about -33 to -14 ps, and the lead that covers the macros' 50 ps input hold at FF is gone.
     - The buffer stays behind the gate. The flow takes an SRAM gate as a macro gate: off the tree
       before it is built, then hung with its buffer on the branch whose lead, measured through the gate,
       is 0 to 40 ps. The ingress write port stays ungated, and the IFFT register files get no second
       gate.
     - tools/check_clock.py at SS and FF (SRAM lead through each gate), signoff slack (hold at FF on the
       macro inputs)
   * - 31
     - Four units have no ``scan_en``, so their new gates would close during shift
     - Serious
     - A gate in the session unit with its test enable low follows an enable decoded from flops that are
       themselves shifting, so the entry registers of the event table miss shift edges and every chain
       through them is corrupted.
     - ``ftm_ingress``, ``ftm_window``, ``ftm_session`` and ``ftm_mac_if`` gain a ``scan_en`` input, which
       every new gate takes at its test enable. The unit benches pass unchanged.
     - tools/scan_sim.py on the routed netlist, all 24 chains, and its broken-copy run
   * - 32
     - The report FIFO's read-port gate on mac_clk cannot keep the macro's lead
     - Moderate
     - In 1.0 the read port's buffer hangs on mac_clk's root net, 27.1 ps ahead of the mac_clk register
       mean at SS. An ICGx1 in front of it adds about 42 ps, which puts the port about 15 ps behind at SS
       and takes about 20 ps of its input hold at FF. The tree has no earlier branch.
     - The read port stays ungated, like the ingress write port (about 1.3 mW)
     - tools/check_clock.py (mac_clk SRAM lead), signoff slack
   * - 33
     - No bench can tell a gate that never closes
     - Minor
     - A gate whose enable is stuck at 1, or whose reset term is inverted, passes every bench run,
       because release 1.0 is that design. Only the power goal would see it, and one such gate costs at
       most about 3 mW.
     - An own check counts the clock edges that reach each gated macro port on the workload run against
       its accesses, and fails on a copy with one gate stuck open
     - tools/power/sram_access.sh and its broken-copy run
   * - 34
     - Figures in the plan were off, and the plan did not show its saving
     - Minor
     - The ingress write port is worth 1.73 mW, not 1.2 mW. The IFFT stage gates are open in about 46% of
       the workload, not most of it. The integration notes still counted 16 gates. The plan stated the
       15.6 mW needed without estimating what the gates save.
     - Figures corrected, and the saving of each gate estimated from the access counts of the workload
       (Dalaman-FTM run records, Power at release 1.0)
     - signoff power on the 1.1 layout
   * - 35
     - An IFFT register file behind its stage gate finds no branch for a 0 to 40 ps lead
     - Serious
     - The stage gates' trees are two or three levels deep. A register file's buffer hung on the level
       of its stage's registers comes a few ps late or early, and one level up more than 30 ps earlier.
       In the first 1.1 layout IFFT stage 2's register file led by 1.9 ps at the tree stage and -5.0 ps
       after routing; in the second 1.1 tree, with the branches above its own searched too, stage 2's led
       by 5.0 ps and stage 1's two banks by 7.4 and 8.1 ps. The same search left the gated weight RAM at
       8.4 ps.
     - The branch search tries each branch that leads by more than 38 ps once more behind a pad
       buffer (BUFx12) at the branch. In a search session on the finished tree database of the second
       1.1 run it took stage 2's register file from -5.0 to 22.3 ps, one level up behind a pad. The
       leads are also read again at the end of the tree stage, and a macro outside 6 to 37 ps is searched
       again. In the third 1.1 run, a fresh-clone build of commit e173f5c, the search put three macros
       behind a pad, and on the routed database every SRAM led by 13.4 to 30.8 ps at SS (Dalaman-FTM
       run records, Third layout run of release 1.1).
     - tools/check_clock.py (SRAM lead at SS)
   * - 36
     - A net of many loads in a tall column breaks the slew limit on its wire, and global route does not
       see it
     - Serious
     - In the third 1.1 run one session net of 85 loads, a BUFx10 at the foot of a 30 um column, read
       344.4 ps at FF and 322.7 ps at TT in sign-off against 320 ps, 114 ps of it wire delay. A
       global-route estimate of the same database read it at 224 ps, below nets that came out under
       215 ps. The routed-database ECO could only swap flavours, and a split in that ECO stopped its
       incremental detailed route on DRT-1231.
     - Global route splits every buffer-driven net of 64 loads or more right after its design repair,
       the farther half of the loads behind a new buffer of the driver's cell (27 nets). In the release
       1.1 build the nearer half of that net read 122.4 ps at FF, and the worst pin of the block 300.2
       ps at SS (Dalaman-FTM run records, Release 1.1).
     - signoff electrical (slew at SS, TT and FF)


Release 1.2
===========

Release 1.2 changes the function of the block to fix findings 37 to 41, which are faults of release 1.1.
They were found by reading the RTL of release 1.1 against the specification and the interface
specification, together with an earlier plan for area recovery that was read against the same RTL and
its bench. That plan was withdrawn before it was filed, because the causes it named did not account for
the area that its target needed. The fixes of 37 to 40 are in the specification and the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 20 8 24 24 20

   * - No.
     - Finding
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - 37
     - A header's time depends on the time base's queue
     - Serious
     - The time base sampled ``ps_now`` and the TSF when its sequencer took a header. A received header
       just behind a transmitted one waited about 7 cycles for the transmitted header's job, and up to
       about 12 more while the session unit finished an update. Its ``loop_err`` was then 6 to 17 ns
       off, and with the loop on the counter stepped by half of that. The specification allows one core
       cycle of variation, and the bench's 20 ns loop bound did not see it.
     - A header queue of four entries in front of the sequencer stamps each header with ``ps_now`` and
       the TSF of the cycle in which it enters, and the sequencer uses the stamps. The window hands on
       header words as fast as the ingress read side gives them, so the latency from the port is fixed
       (11 or 12 core cycles with the clock phase) for every header spacing that the
       interface allows. A header that waited at the window's input is counted in HEADERS_LATE and sets
       IRQ_STATUS[7].
     - ``timing``, ftm_timebase_tb.sv
   * - 38
     - The session records were cleared after every core reset
     - Serious
     - The session unit wrote all 256 records to zero after each core reset, 256 cycles before its first
       input, while the specification's reset table and the interface specification say a core reset
       keeps the SRAM contents. After a watchdog reset software would find its peer addresses,
       parameters and filter states gone.
     - No reset clears the records. The clearing state is removed, and the unit takes inputs from the
       first cycle after its reset. The pending tables are still cleared, and an exchange in flight
       starts again with the new-exchange bit.
     - ``reset_core``
   * - 39
     - The frame time was measured at the stimulus
     - Moderate
     - The workload run computed ``FIGURE frame_cycles`` from the PHY model's own pace, not at the
       ingress read side where the specification defines it. A core that took longer over a frame than
       the PHY would not show in the figure.
     - FRAME_CYCLES (0x05C) holds the largest count of core cycles from tone word 0 to tone word 1,023
       of a complete frame leaving the ingress. The workload run prints the figure from that register
       and checks it against its estimate from the PHY model's pace.
     - ``workload``
   * - 40
     - The interface specification gave no header or descriptor rate
     - Moderate
     - About 170 transmitted headers back to back overflow the ingress FIFO, and a header that finds
       the time base busy is late by its wait. Nothing told the PHY or the MAC what they may send.
     - The interface specification states the rates: bursts of up to 4 header words back to back and
       at most 4 headers in any 256 core cycles, descriptors paced by ``mac_desc_ready``, and 8 waiting
       entries in each pending table, a ninth evicting the oldest.
     - ``timing``
   * - 41
     - The unit benches ran in neither CI nor the sign-off build
     - Moderate
     - ``make unit`` was called by neither ``.ci/run`` nor ``make signoff``, so a fault that only a unit
       bench reaches would pass both.
     - ``make unit`` is a step of ``make ci``, which ``.ci/run`` runs, and of ``make signoff``.
     - ``.ci/run``, ``make signoff``


Three expected values of the top-level bench change with the function: IRQ_ENABLE bit 7 now reads back
after a write of 0xFFFF_FF80, the bench's interrupt mask and clear writes widen from 0x7F to 0xFF, and
``FIGURE frame_cycles`` is read from FRAME_CYCLES (2,056 in the ``workload`` run), while the figure taken
from the PHY model's pace stays as ``phy_frame_cycles`` (2,057, the value that release 1.1 reported as
its frame time). No check was removed or loosened. Every run now writes the records it uses before
traffic, since the records are no longer cleared.

A read-through of the whole release 1.1 RTL against the specification and the interface specification,
unit by unit, came next. It worked through back-to-back frames, headers around a received frame, abort
markers, descriptors and software accesses during updates, resets in mid-frame and in mid-report, shift,
counter races, the TSF crossing, a full report FIFO and table eviction. The IFFT, the Booth multipliers
and the first-path threshold were not read in it. Findings 42 to 48 come from it, and 43 from a case that
it worked through on the new header queue. 42 and 43 are fixed in the RTL. The others are moderate or
minor and are fixed in the documents, because they lie beyond the interface's rates or concern what a
register reads.

.. list-table::
   :header-rows: 1
   :widths: 4 20 8 24 24 20

   * - No.
     - Finding
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - 42
     - Any lower header count was taken as a wrap of the 48-bit count
     - Serious
     - A received header with count 0x0000_0100_0000 follows a transmitted header with count
       0x0000_0100_1000, whose frame started later but whose header came first. hi16 moved by one, every
       later time was 2^48 x 6,250 ps off, the loop error saturated, and a locked counter stepped by about
       1 ms a frame until the loop was switched off.
     - A count is placed in the epoch nearest the latest count seen. Only a step of under 2^47 forward
       across the boundary is a wrap, and a count behind the latest keeps its epoch and does not become
       the latest. The model follows the same rule.
     - model/test_model.py, ftm_timebase_tb.sv (events mode, out-of-order counts and a count from before
       the boundary; seven event mismatches with the release 1.1 rule)
   * - 43
     - A void result could overtake its own header in the header queue
     - Moderate
     - Results went ahead of queued headers. A frame cut just after its header gives a void result about
       45 core cycles later, while the header can wait up to about 35 cycles in the queue within the rate
       bound. With a smaller margin the void result would pop an older received header from the result
       queue, and every later result would pair with the wrong header. No failing case was found inside
       the bound; the margin was about 10 cycles.
     - Results wait while a received header is in the header queue or at its input.
     - Not covered by a directed test
   * - 44
     - A software access to a record waits behind every waiting event
     - Moderate
     - Four kind 0 descriptors wait, and their events arrive as the time base paces them. A SESSION_WORD
       read requested just after the first event is answered after 55 core cycles, while the interface
       specification promised at most one update (25 cycles).
     - Events keep their priority, because the 25-cycle bound on a paired event's report sets the
       session's share of the latency budget. The interface specification states the rule and the bound
       within the header rate, at most 13 updates or about 160 core cycles.
     - ``timing`` (a read and a write after a burst of four paired events: 62 core cycles against
       177)
   * - 45
     - An overflow or a ``phy_sof`` word where a tone is expected drains the whole ingress FIFO
     - Moderate
     - 200 transmitted headers back to back with a slow reader: header 178 overflows, and headers 43 to
       177, complete and queued, are lost while OVERFLOWS reads 1.
     - No RTL change. An overflow happens only beyond the word rate, the gap or the header rate. A
       ``phy_sof`` word where a tone is expected, within them, loses at most the header words that the port
       took up to 2 phy_clk cycles before it. A word without ``phy_sof`` where a header is expected drains
       nothing. The interface specification states which headers are lost and that they are not counted.
     - ``errors`` (the overflow and framing cases of release 1.1). The headers lost to a ``phy_sof`` word
       where a tone is expected, within the rates, have no directed test.
   * - 46
     - The TSF path keeps sampling through a core reset
     - Minor
     - The interface specification said that TSF sampling stops in a core reset and that TSF_LO reads 0
       after it until two samples agree. The TSF path has no reset, and the first read returns the MAC's
       TSF.
     - The interface specification states what the RTL does.
     - None needed beyond the document
   * - 47
     - The ingress read side gives at most two words in three core cycles
     - Minor
     - Finding 37's first wording said header words leave the ingress one a cycle. With a standing backlog
       they leave two in three cycles. At the PHY's rate the latency stays within one core cycle, 7.76 to
       8.75 core cycles from port to window over 14 phases.
     - The specification states the read rate and the measured latency.
     - ``timing``
   * - 48
     - What a ctl reset does to the new registers was not stated
     - Minor
     - The counters are cleared by a ctl reset too, and the core-side decode of release 1.1 covered only
       0x040 to 0x054, so the two new registers would have read 0 with OKAY during a core reset.
     - The decode covers 0x040 to 0x05C, and the interface specification names HEADERS_LATE and
       FRAME_CYCLES among what a ctl reset clears.
     - ftm_regs_tb.sv
   * - 49
     - The ingress read pointer's crossing bound was longer than its change interval
     - Moderate
     - The paths into ``u_rd_gray_sync`` were bounded by one phy_clk period, 1,562.5 ps, while
       ``rd_gray`` can change in every core cycle, 888.9 ps apart. With bit 1 arriving after 100 ps and
       bit 0 after 1,300 ps, both within the bound, a phy_clk edge 150 ps after the second of two steps
       (0, 1, 2) takes 010, which decodes to 3. Near full the write side then overwrites a word not yet
       read. The routed delays are far below the bound, so no layout failed.
     - Every path into the phy_clk synchronizers is bounded by one core period. The specification's
       Crossings gives the rule that no bound exceeds the destination period or the shortest time
       between two changes at the source, and every other crossing already kept it. The drain
       acknowledge still comes after the pointer has held for two core cycles, later than the pointer's
       bound.
     - ``tools/check_crossing_bounds.py`` (``make crossing-bounds``), which fails on the old bound, and
       the sign-off's ``crossings`` and ``slack`` checks
   * - 50
     - The hold report left most registers untimed in shift
     - Moderate
     - The hold report of release 1.1 counted 3,327 of 4,481 hold buffers as untimed in shift and none
       in func, and gave a reason that cannot hold (a D input with scan_en at 1). The cause is OpenSTA's
       reading of the ASAP7 clock gate: with SE held at 1 the true condition of its falling arc disables
       its default arc, so no rising edge passes, and the registers behind the 27 clock gates had no clock
       (9,024 of 16,738 in the second 1.2 layout). The sign-off command times them with that condition removed, and the flow's hold repair
       times every chain link with scan_en free, so the layout was not affected.
     - The hold report measures each gate that a mode holds open with SE at 0, which leaves the clock's
       arc through the gate unchanged, and states this. The hand-off notes say how to time shift in
       OpenSTA.
     - ``make hold-report`` on the final database (untimed buffers in shift against func)


Short edges in the release 1.2 layout
=====================================

The sign-off's DRC reads about a fifth of the die's 10 um windows, drawn by its seed, and the windows of
the release 1.2 sign-off held none of the places below. The kit's deck, on the windows that ``signoff run
--only drc --seed 16`` draws, marks M8.L.1 at the first. The merged M8 and M9 grid of the floorplan database
gave all three, and no other M8 or M9 edge under 40 nm (the layers that the deck holds to a feature
length). Finding 52 concerns rules that the deck is
written so that it cannot mark.

.. list-table::
   :header-rows: 1
   :widths: 4 20 8 24 24 20

   * - No.
     - Finding
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - 51
     - M8 straps end 8 nm short of the rail stacks beside a macro
     - Serious
     - pdngen cuts the M8 straps 2.04 um east of ``u_mac_if/u_reports``, while the rows there, and so
       the rails and their stacks, start 2.02 um from it. The stack's M8 pad and the DRCFILL patch that
       pdngen lays over it (188 nm wide) stood 8 nm past three VSS strap ends, which left two 8 nm edges
       at each of (180.860, 142.0), (180.860, 152.8) and (180.860, 163.6) um against M8.L.1's 40 nm.
     - The post-PDN step (``flow/pdn_vias.tcl``) moves each strap end out over the M8 shapes of its net
       that overlap it, and stops the flow if one crosses a strap's side. It extends those three.
     - the merged M8 grid of the floorplan database (no edge under 40 nm), ``signoff run --only drc
       --seed 16`` on the rebuilt layout (``runs/m8-strap-ends.rst``)
   * - 52
     - The kit's deck drops the gaps at short edges
     - Moderate
     - M1 to M3 S.2 to S.5, and M8 and M9 S.2, keep a marker only when it touches no edge of the lengths
       that the rule names; a gap's marker touches the long sides of the shapes at its corners. The deck
       gives no marker for an M2 line end 24 nm from a wire, two 30 nm M3 ends 26 nm apart or a 30 nm
       notch between two 20 nm M1 edges. M8 and M9 S.3 marks, but the sign-off command does not judge it.
       On the rebuilt layout, M2, M3, M8 and M9 have no gap under its rule. M1 has 41,781, every one at
       the M1 pad of a VIA12 onto a kit cell's pin: the pad is 22 nm long for an 18 nm cut, and where the
       router puts the cut at a pin's end the pad stands 2 nm past it, 18 to 29 nm from the next M1
       shape (169,533 pieces of VIA12 pads lie outside the cells' M1, of 432,485 VIA12 in
       all).
     - ``tools/check_short_gaps.py`` measures these gaps on the whole GDS and fails on the M1 gaps,
       which stay open: the router has no M1 rule that keeps a via's pad inside a pin's end, and a
       layout with one was not built.
     - ``make check-short-gaps`` and ``check-short-gaps-fail`` (``tests/cases/short_gaps``)
