=========================
Sign-off and own checks
=========================

The project's sign-off is the installed ``signoff`` command, run as ``signoff run signoff/ftm.toml``. It
judges everything it checks, and the project writes no copy, wrapper or test of those checks. What the
command does not measure is covered by the scripts below. ``make signoff`` runs the unit benches of
``tb/unit/`` (``make unit``, also a step of ``make ci``), rebuilds the layout, runs the command in both
modes at SS, TT and FF, then these scripts and their bad-input tests, and builds the hand-off views.

Own scripts
===========

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Script
     - Target
     - Make target
     - Bad-input test
   * - ``tools/check_scan_chains.py``
     - 24 chains within 5%, every scan flop on one chain, a lockup latch at each change of clock, no chain
       ending on a synchronizer's first stage
     - ``check-scan``
     - ``check-scan-fail`` (one scan input cut, one lockup latch removed)
   * - ``tools/check_clock.py``
     - skew per domain over every sink (SRAM pins included) within 80 ps, core_clk against ctl_clk within
       80 ps, insertion within 350 ps, SRAM clock lead 0 to 40 ps at SS, through-bus port registers within
       50 ps of their mean
     - ``check-clock-ss``, ``check-clock-ff``
     - ``test-own-checks``
   * - ``tools/check_cells.py``
     - hold-buffer area under 10% of standard-cell area, SLVT at most 28% of cells, utilization
     - ``check-cells``
     - ``test-own-checks``
   * - ``tools/scan_sim.py``
     - a pattern flushed through every chain of the final netlist in shift mode
     - ``scan-sim``
     - ``scan-sim-fail`` (one chain broken)
   * - ``tools/reset_sim.py``
     - four-state Icarus run in which no control output is unknown after reset
     - ``reset-sim``
     - ``reset-sim-fail`` (no reset, and a cut reset)
   * - ``tools/power/sram_access.sh``
     - on the bench's workload run, each gated SRAM port sees a clock edge without an access in under 1% of
       its clock's edges (the gate open in reset), and every port's access share for the power record
     - ``sram-access``
     - ``sram-access-fail`` (a wrapper missing, a macro renamed, the report FIFO's write gate stuck open)
   * - ``tests/cases/proofs``
     - the k-induction proof that the weight RAM enable mutant changes only a software write pending at
       core reset
     - ``proofs``
     - the proof on a broken copy of ``ftm_window`` must fail
   * - ``tools/check_crossing_bounds.py``
     - every crossing bound of the functional SDC no longer than the capture period and the shortest
       time between two changes at the source (the rule of the specification's Crossings), with each
       source's change interval and its reason from the RTL listed in the script
     - ``crossing-bounds``
     - the ingress read pointer bounded by the phy period (1,562.5 ps) must fail
   * - ``tools/check_short_gaps.py``
     - no gap at a short edge on M1 to M3, M8 or M9 of the whole GDS under the spacing that the kit's
       rule gives for the two edges' lengths (M1 to M3: 25, 27 or 31 nm; M8 and M9: 43 or 46 nm). The
       kit's deck, which the sign-off command runs, keeps only those gaps that touch no edge of the length
       that the rule names, and so reports none of these (see Gaps at short edges below). Gaps inside a
       kit cell's own M1 are counted and not judged.
     - ``check-short-gaps``
     - ``check-short-gaps-fail`` (the nine layouts of ``tests/cases/short_gaps``: six must fail with
       their rules, two pass, one without M9 must stop)
   * - ``tools/handoff/``
     - each hand-off view read back by the tool that uses it
     - ``handoff``
     - ``handoff-fail`` (a broken copy of each view)

Flat timing across levels of a hierarchy does not apply, since ``ftm`` is a single level.

Gaps at short edges
===================

The kit's deck writes M1 to M3 S.2 (25 nm where one edge is over 36 nm), S.3 (27 nm, both edges 24 to
36 nm) and S.4-5 (31 nm, both at most 24 nm) as a space check whose markers are kept only when they
touch no edge of the lengths named, and M8 and M9 S.2 (43 nm, one edge under 80 nm) the same way. A
gap's marker touches the edges that bound it and, at its corners, the edges that meet them, which on a
wire are its long sides, so nearly every gap that these rules are for is dropped. Run on the cases of
``tests/cases/short_gaps``, the deck gives no marker for an M2 line end 24 nm from a wire's side, two
30 nm M3 ends 26 nm apart, or a 30 nm notch between two 20 nm M1 edges. M8 and
M9 S.3 (46 nm, both edges under 80 nm) does mark, but the sign-off command counts it among the rules
that stock blocks break and does not judge it. ``tools/check_short_gaps.py`` measures these gaps on
the whole die, without the sign-off's windows.

The rules give no spacing for an edge under 24 nm against one of 24 to 36 nm; the script takes S.3's
27 nm there. It reads the metal of datatype 0, as the deck does.

Timing exceptions inside one clock
==================================

The sign-off command lists the false paths that lie inside one clock as needing the project's proof.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Exception
     - Proof
   * - ``set_false_path -hold`` to every SI pin in ``func``
     - ``scan_en`` is held at 0 by case analysis in the same mode, and the scan flop (SDFH) takes D
       whenever SE is 0 by its Liberty function, so nothing on SI is captured. The bench ties ``scan_en``
       to 0 in every run.
   * - ``set_false_path -hold`` through the synchronizer inputs and the descriptor register in ``func``
     - The constraints find those nets by name: the inputs of the first stages of ``ftm_sync`` and of the
       descriptor register. In the RTL they are fed only from registers of the other domain (the Gray
       pointers, toggles and TSF bits, and ``u_mac_if.desc_hold``), so every path through them starts in
       another clock. The command's ``crossings`` check passes with those crossings declared under
       ``[[crossing]]`` in ``signoff/ftm.toml``.
   * - ``set_false_path -hold`` to the D pins of the synchronizer first stages and the descriptor
       register in ``shift``
     - ``scan_en`` is held at 1 in ``shift``, so every scan flop takes SI, and these flops are scan flops
       on the chains (the flow swaps every flop for its scan twin).
