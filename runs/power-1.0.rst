Power at release 1.0
====================

Release 1.0 draws 147.59 mW at TT on the bench's workload run (``power_mw`` of the sign-off power
check). Release 1.1 must bring that to at most 132 mW at the same function, so we took the 1.0 figure apart to
see which clock edges do no work. The power figures come from the sign-off power check of the rebuild of
commit 4dd4163 (``make signoff``), namely its instance table ``build/signoff/ftm/power/instances.tsv``,
the macro Liberty copies beside it, the netlist that it read (``build/signoff/ftm/layout/final.v``) and
``build/signoff/ftm/report.json``. The access and register counts come from one run of
``tools/power/sram_access.sh`` on the RTL of that commit, which is still the RTL at 5b0f2b3 (all 29 files
have the SHA-256 that the sign-off report lists as its inputs). ``tools/power/power_breakdown.py`` joins
the two, and the tables below are its output, rounded::

   git archive 4dd4163 rtl | tar -x -C /tmp/ftm-1.0
   SRAM_GATES=0 tools/power/sram_access.sh /tmp/ftm-1.0/rtl > sram_access.txt
   python3 tools/power/power_breakdown.py --power build/signoff/ftm/power \
       --netlist build/signoff/ftm/layout/final.v --report build/signoff/ftm/report.json \
       --access sram_access.txt --groups tools/power/register_groups.txt

The SRAMs have a typical-only abstract Liberty, so every SRAM figure here is an estimate.

Workload
--------

The workload case holds 8 frames on the PHY stream, 4 received ranging frames of 1,025 words and 4
transmitted headers (4,104 words), with 16 descriptors and 16 reports. The bench prints one note per
received header, four in all. Power is averaged over the whole run, reset included.

===========================================  =============================  ==============
Figure                                       Value                          Source
===========================================  =============================  ==============
``workload_ns``                              19,863.9                       report.json
core_clk rising edges                        22,345                         sram_access.sh
phy_clk, mac_clk, ctl_clk, fab_clk edges     12,709, 9,536, 11,173, 19,864  sram_access.sh
Received frames                              4                              bench notes
``frame_cycles``, ``report_latency_cycles``  2,057, 755                     bench figures
===========================================  =============================  ==============

The sign-off bench log counts 22,343 core_clk edges at the stated period, two fewer than the edges of
the whole run.

By kind
-------

==================================  ==================  =======  =======
Kind                                Internal+switching  Leakage  Total
==================================  ==================  =======  =======
SRAM macros (13 instances)          41.333              1.676    43.009
SRAM allowance added by the check   52.000              0        52.000
Clock network                       17.470              0.072    17.542
Registers                           18.536              0.044    18.579
Combinational                       16.028              0.429    16.457
Total                               145.367             2.221    147.587
==================================  ==================  =======  =======

All figures are mW. A cell is in the clock network when it lies on a path from one of the five clock
ports through buffers, inverters and ICG cells (CLK to GCLK) in the netlist, whatever its name. That is
2,756 cells: the 16 ICGs, the tree buffers (``clkbuf_*``, ``clock_tap_*``, ``sram_clock_*``,
``ctl_clk_pad_*``) and 1,130 ``clkload*`` cells (inputs only, 0.579 mW) that the tree builder hangs on
its nets. Registers are the sequential cells (``SDFH*``, ``DFFASRHQN*`` and the ``DLL*`` lockup latches;
the netlist has no ``DHL*``). Everything else is combinational, the through-bus repeaters, port buffers
and hold buffers included. Fill, decap and tap cells draw nothing.

This split gives report.json's groups to the microwatt: ``clock_power_mw`` 17.54,
``sequential_power_mw`` 18.58, ``combinational_power_mw`` 16.46, and ``macro_power_mw`` 95.01 is the
43.01 mW of the macro instances plus the 52.0 mW allowance. report.json's ``leakage_power_mw`` 2.22 is
not a fourth group but the leakage inside the other groups, shown in its own column above.
``power_mw`` is the sum of the four groups.

Most of the power is clock. The macros' 41.33 mW of dynamic power is 41.29 mW on their clock pins and
0.05 mW on data pins, and the clock network adds 17.54 mW. The registers' share is mostly their own
clock pins too, since a flop of an idle group (the session event table) still draws about 1.4 uW.

By unit
-------

========================  ======  ======  =========  =============  ======
Unit                      SRAM    Clock   Registers  Combinational  Total
========================  ======  ======  =========  =============  ======
u_ifft                    11.569  4.551   6.292      8.694          31.107
top level                 0       12.922  0.002      5.809          18.733
u_firstpath               12.625  0.069   0.615      0.185          13.494
u_session                 6.310   0       3.345      0.051          9.706
u_ingress                 4.886   0       0.481      0.098          5.464
u_mac_if                  4.446   0       0.426      0.006          4.878
u_window                  3.172   0       0.876      0.710          4.758
u_timebase                0       0       3.477      0.170          3.647
u_fab_pipe                0       0       2.478      0.692          3.170
u_regs                    0       0       0.552      0.042          0.594
u_rst_*, 9 synchronizers  0       0       0.036      0              0.036
========================  ======  ======  =========  =============  ======

A unit is the first name of the instance path. The gated clock trees of the IFFT stages and of the
first-path search carry their unit in the net name (``clkbuf_leaf_0_u_ifft/...``) and are counted with
it. The rest of the clock network and the cells that the flow inserts have no unit:

=======================================  =====  ======
Top-level cells                          Count  mW
=======================================  =====  ======
Clock tree                               2,043  12.922
Through-bus repeaters and stage buffers  1,824  4.177
Port buffers                             1,509  1.417
Hold buffers                             2,119  0.130
Scan buffers and lockup latches          631    0.070
Resizer buffers and others               445    0.017
=======================================  =====  ======

SRAM macros
-----------

Every clock pin of the five macro Liberty files (``clk``; ``wclk`` and ``rclk``) has an
``internal_power`` group with ``rise_power`` 1.345 and ``fall_power`` 1.345 at both input transitions
(0.009 and 0.227 ns) and no ``when`` condition. With 1 V and 1 pF as units that is 1.345 pJ on each
rising and each falling edge, 2.69 pJ per clock cycle, whether the port is enabled or not. A clock pin
therefore draws 3.026 mW on core_clk (1.125 GHz), 1.722 mW on phy_clk and 1.291 mW on mac_clk. The
signal inputs cost 0.013 pJ per transition, the outputs have no power table, and the leakage is 128.9 uW
per macro. A single-port macro on core_clk therefore draws 3.026 mW whatever it does, a two-clock
register file draws that once per core_clk pin, and the IFFT register files draw less because both their
pins sit behind the stage gate.

==================================================  ==================  =================  ========  ======
Macro                                               Cell                Clock pins         Internal  Total
==================================================  ==================  =================  ========  ======
u_ingress/u_fifo                                    fakeregfile_128x64  phy_clk, core_clk  4.752     4.886
u_window/u_weights                                  fakeram7_256x32     core_clk           3.032     3.172
u_ifft stage 1, bank 0                              fakeregfile_128x64  stage 1 gate (2)   2.804     2.933
u_ifft stage 1, bank 1                              fakeregfile_128x64  stage 1 gate (2)   2.804     2.934
u_ifft stage 2                                      fakeregfile_128x64  stage 2 gate (2)   2.734     2.868
u_ifft stage 3                                      fakeregfile_64x64   stage 3 gate (2)   2.699     2.834
u_firstpath/g_ram[0] to [3], each                   fakeram_256x64      core_clk           3.027     3.156
u_session/u_record_low, u_record_high, each         fakeram_256x128     core_clk           3.026     3.155
u_mac_if/u_reports                                  fakeregfile_64x64   core_clk, mac_clk  4.317     4.446
==================================================  ==================  =================  ========  ======

Each macro is ``u_macro`` inside its wrapper. The IFFT macros are
``u_ifft/g_stage[s].u_stage/g_ram_line.u_line/g_bank[b].g_128.u_ram/u_macro`` (``g_64`` in stage 3).
Every clock pin hangs on an ``sram_clock_*`` buffer, except the ingress write port, which is on
``clknet_0_phy_clk``. Pin edges times 2.69 pJ over the workload time give each macro's internal power
within 0.006 mW, the share of its data pins (stage 1, bank 0: 2 x 10,352 edges, 2.8038 mW).

SRAM ports on the workload
--------------------------

``tools/power/sram_access.sh`` builds the locked bench under Verilator with a monitor bound into every
macro model. It counts, over the whole run, the edges of each port's block clock, the edges that reach
the macro's clock pin, and the pin edges at which the port's enable (``ce_in``, ``wen_in`` or
``ren_in``) is high. The share is accesses over block clock edges.

A gate that opens only for accesses would save the port's idle pin edges, (pin edges - accesses) x 2.69
pJ over 19,863.9 ns, less its own power. For the gate we take the largest ICGx1 of the 1.0 layout
(1.60 uW) and the largest ``sram_clock_*`` BUFx12 (25.62 uW), both at their 1.0 activity, 0.027 mW in
all. In 1.1 each gate is also held open in reset, and the bench holds core_rst_n low for the first
42.9 ns (the sign-off bench log), so a gated port will see about 50 edges more than its accesses
(0.007 mW).

=======================  =====  ========  ======  ======  ========  =====  ========  ======
Port                     Pin    Clock     Edges   At pin  Accesses  Share  Clock mW  Saving
=======================  =====  ========  ======  ======  ========  =====  ========  ======
u_ingress/u_fifo         write  phy_clk   12,709  12,709  4,104     32.3%  1.721     1.138
u_ingress/u_fifo         read   core_clk  22,345  22,345  4,104     18.4%  3.026     2.443
u_window/u_weights       clk    core_clk  22,345  22,345  4,608     20.6%  3.026     2.375
u_ifft stage 1, bank 0   write  core_clk  22,345  10,352  5,120     22.9%  1.402     0.681
u_ifft stage 1, bank 0   read   core_clk  22,345  10,352  5,120     22.9%  1.402     0.681
u_ifft stage 1, bank 1   write  core_clk  22,345  10,352  5,120     22.9%  1.402     0.681
u_ifft stage 1, bank 1   read   core_clk  22,345  10,352  5,120     22.9%  1.402     0.681
u_ifft stage 2           write  core_clk  22,345  10,095  9,984     44.7%  1.367     -0.012
u_ifft stage 2           read   core_clk  22,345  10,095  9,984     44.7%  1.367     -0.012
u_ifft stage 3           write  core_clk  22,345  9,966   9,856     44.1%  1.350     -0.012
u_ifft stage 3           read   core_clk  22,345  9,966   9,856     44.1%  1.350     -0.012
u_firstpath/g_ram[0]     clk    core_clk  22,345  22,345  1,052     4.7%   3.026     2.856
u_firstpath/g_ram[1]     clk    core_clk  22,345  22,345  1,052     4.7%   3.026     2.856
u_firstpath/g_ram[2]     clk    core_clk  22,345  22,345  1,052     4.7%   3.026     2.856
u_firstpath/g_ram[3]     clk    core_clk  22,345  22,345  1,055     4.7%   3.026     2.856
u_session/u_record_low   clk    core_clk  22,345  22,345  320       1.4%   3.026     2.955
u_session/u_record_high  clk    core_clk  22,345  22,345  320       1.4%   3.026     2.955
u_mac_if/u_reports       write  core_clk  22,345  22,345  64        0.3%   3.026     2.990
u_mac_if/u_reports       read   mac_clk   9,536   9,536   64        0.7%   1.291     1.255
=======================  =====  ========  ======  ======  ========  =====  ========  ======

The shares agree with the enable duty cycles in the sign-off activity file of the netlist run, where
``ce_in`` of the weight RAM is high 20.6% of the time and that of the session RAMs 1.4%. The IFFT ports
are already behind their stage gates, which are open in 44 to 46% of the cycles. Stage 1's two banks each
take half of its steps, so only there would a second gate find idle edges.

Register groups
---------------

The same run counts register activity. ``tools/power/register_activity.py`` takes every flip-flop and
register array of the RTL from yosys (``read_slang``, ``proc``), and a module bound into ``ftm_top``
compares them through hierarchical references at every edge of their own block clock. A group is active
in a cycle when any of its registers differs from its value at the edge before. This is the share that
an ideal gate would have to stay open. A real enable is decoded a cycle ahead and is wider, so the
savings below are upper bounds. Groups are the units, their direct sub-instances, each unit's own
registers (``_own``), and two named groups in ``tools/power/register_groups.txt``: ``session_control``
(``u_session`` less its two tables and the age prescaler, which counts on every cycle) and
``timebase_control`` (``u_timebase`` less the picosecond counter and the TSF synchronizer).

The power of a group is that of its sequential cells in the netlist plus its part of the leaf clock
cells. A leaf cell is a buffer or ICG whose output net reaches a register clock pin, and it is shared
between groups by register count, together with the ``clkload*`` cells on its net. The saving is
(1 - active share) x that power, less one ICGx1 (1.6 uW). It counts all of the registers' power as clock
power, which the idle groups nearly are.

==============================  ========  =========  ======  ======  ======
Group                           Clock     Registers  mW      Active  Saving
==============================  ========  =========  ======  ======  ======
u_session/u_event_table         core_clk  1,336      3.385   0.09%   3.380
u_session/u_desc_table          core_clk  344        0.895   0.36%   0.890
session_control                 core_clk  710        1.902   2.89%   1.845
u_session_own                   core_clk  720        1.932   99.76%  0.003
timebase_control                core_clk  1,950      5.008   0.88%   4.962
u_timebase_own                  core_clk  1,397      3.615   0.52%   3.595
u_timebase/u_counter            core_clk  372        1.012   99.76%  0.001
u_timebase/u_scale              core_clk  297        0.737   0.27%   0.734
u_timebase/u_tsf                core_clk  384        0.986   0.54%   0.979
u_window                        core_clk  567        1.568   53.71%  0.724
u_regs                          ctl_clk   476        0.718   22.46%  0.555
u_regs                          core_clk  154        0.430   7.09%   0.398
u_mac_if_own                    core_clk  140        0.364   0.61%   0.360
u_mac_if_own                    mac_clk   342        0.364   1.51%   0.357
u_ingress_own                   core_clk  174        0.502   36.79%  0.316
u_ingress_own                   phy_clk   172        0.293   36.99%  0.183
u_firstpath_own                 core_clk  277        0.749   46.21%  0.401
u_firstpath/u_threshold         core_clk  99         0.275   0.14%   0.273
u_fab_pipe                      fab_clk   1,152      3.789   99.76%  0.007
u_ifft, behind its stage gates  core_clk  6,974      10.201  46.68%  5.438
==============================  ========  =========  ======  ======  ======

The register counts are the netlist's. ``u_session_own`` and ``u_timebase`` are busy on every cycle only
because of the age prescaler and the picosecond counter, which must keep running. The synchronizers
(``u_mac_if`` and ``u_ingress`` sub-instances, ``u_timebase/u_tsf/u_sync``) sample asynchronous inputs
and are left out of the candidates. The IFFT row is there for scale only: its stages already have gates,
and its 46.68% is close to theirs. The through bus changes on every cycle of the workload.

Candidates
----------

=================================================  ===========================================  ===========
Candidate                                          Rows it removes                              Saving (mW)
=================================================  ===========================================  ===========
Gates on the four first-path RAMs                  u_firstpath/g_ram[0] to [3] clk              11.42
Gates on the two session record RAMs               u_session/u_record_low, u_record_high clk    5.91
Gate on the report FIFO write port                 u_mac_if/u_reports write                     2.99
Gate on the ingress FIFO read port                 u_ingress/u_fifo read                        2.44
Gate on the weight RAM                             u_window/u_weights clk                       2.38
Gates on the session pending tables                u_session/u_event_table, u_desc_table        4.27
Total of the above                                                                              29.41
Gate on the time-base control registers            timebase_control                             4.96
Gate on the session control registers              session_control                              1.85
Gates on the remaining idle groups                 u_regs, u_mac_if_own, u_window,              3.57
                                                   u_ingress_own, u_firstpath_own,
                                                   u_firstpath/u_threshold
Report FIFO read port (mac_clk), held back         u_mac_if/u_reports read                      (1.26)
Ingress FIFO write port (phy_clk), held back       u_ingress/u_fifo write                       (1.14)
Second gate on IFFT stage 1's banks, held back     u_ifft stage 1 write and read                (2.72)
=================================================  ===========================================  ===========

The first six rows come to 29.41 mW, which would put the workload at about 118.2 mW against the 132 mW
target. The SRAM gates alone save 25.14 mW (122.4 mW). The next three rows are a further 10.37 mW at
most. The last three are held back by the design review of the power recovery plan: the two ports on
phy_clk and mac_clk hang on their tree's root net with no earlier branch that keeps the macro's clock
lead, and the IFFT register files get no second gate behind their stage gates.

What was not measured
---------------------

Every saving is an estimate from 1.0 activity and 1.0 cell power. Nothing was placed or routed with a
gate, so the gated trees, the enable logic and any buffers that the tree builder adds or removes are
not in it. The register savings are upper bounds, for the reasons above, and the leaf clock cells are
shared by register count rather than by capacitance. Only the workload run was counted, not shift mode
or the other bench runs. The tool counts the RTL with the bench's behavioural macro and ICG
models, while the power check counts its own run of the netlist, so the two agree only where the edge
counts do. They do here, since every macro's internal power follows from the tool's pin edges within
0.006 mW.

``tools/power/sram_access_fail.sh`` runs the tool on two broken copies of this RTL, and it failed on
both as it must: without ``ftm_sram_256x32.sv`` it stops at yosys (unknown module), and with the weight
wrapper's macro instance renamed it ends ``sram_access: FAIL missing port u_window.u_weights.u_macro
clk``.
