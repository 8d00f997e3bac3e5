Power of release 1.1's build
============================

The 1.1 RTL (commit c2f0ee6) in the release 1.1 build of commit 5d62a6d (``runs/release-1.1.rst``: a
fresh clone, ``make signoff`` from an empty build folder) draws 117.98 mW at TT on the bench's workload
run, against 147.59 mW for release 1.0 and the target of 132 mW. The figures come from the sign-off power
check of that build's sign-off run (``signoff run signoff/ftm.toml --record``, its ``power/instances.tsv``,
``layout/final.v`` and ``report.json``), split by ``tools/power/power_breakdown.py`` exactly as the 1.0
figures in ``runs/power-1.0.rst``, with the access counts of ``tools/power/sram_access.sh`` on the 1.1
RTL. The first 1.1 layout (``runs/power-run-1.rst``) drew 118.07 mW; its column is left out here, since
every row moved by less than 0.1 mW but the leakage (2.259 mW there, 2.221 mW here), nor the third 1.1
run's (``runs/power-run-3.rst``, 118.005 mW), whose rows lie within 0.03 mW of these. The SRAMs have a
typical-only abstract Liberty, so every SRAM figure is an estimate.

By kind
-------

==================================  =======  =======  =======
Kind, mW                            1.0      1.1      Change
==================================  =======  =======  =======
SRAM macros (13 instances)          43.009   17.680   -25.329
SRAM allowance added by the check   52.000   52.000   0
Clock network                       17.542   15.501   -2.041
Registers                           18.579   16.315   -2.264
Combinational                       16.457   16.480   +0.023
Total                               147.587  117.976  -29.611
Leakage, inside the rows above      2.221    2.221    0.000
==================================  =======  =======  =======

The clock network now has 27 ICG cells (16 in 1.0) and the SRAM gates' tap and pad buffers, and lost the leaf buffers of
the pending tables' registers. The registers lost the clock-pin power of the tables' 1,624 gated flops.
Leakage is that of 1.0: the routed-database ECO took the SLVT share back to 27.00% of logic cells
(27.59% in 1.0; 29.7% and 2.259 mW of leakage in the first 1.1 layout).

By unit
-------

==============  ======  ======  =======
Unit, mW        1.0     1.1     Change
==============  ======  ======  =======
u_ifft          31.107  31.136  +0.029
top level       18.733  16.636  -2.097
u_firstpath     13.494  1.991   -11.503
u_session       9.706   1.503   -8.203
u_ingress       5.464   3.008   -2.456
u_mac_if        4.878   1.864   -3.014
u_window        4.758   2.402   -2.356
u_timebase      3.647   3.645   -0.002
u_fab_pipe      3.170   3.175   +0.005
u_regs          0.594   0.580   -0.014
==============  ======  ======  =======

The top level holds the clock tree, whose buffers behind the new gates now switch only when their gate
is open, and the hold buffers (2,935 at the top level against 2,119).

By fix, against its estimate
----------------------------

Each fix's saving is the 1.0 power of the rows it answers less their 1.1 power. The estimate is the one
made from the 1.0 access counts before the RTL changed (``runs/power-1.0.rst``, Candidates).

================================================  ===============  ===============  ======  ========
Fix                                               1.0 rows, mW     1.1 rows, mW     Saving  Estimate
================================================  ===============  ===============  ======  ========
Gates on the four first-path RAMs                 12.625           1.121            11.50   11.42
Gates on the two session record RAMs              6.310            0.359            5.95    5.91
Gate on the report FIFO write port                4.446            1.436            3.01    2.99
Gate on the ingress FIFO read port                4.886            2.423            2.46    2.44
Gate on the weight RAM                            3.172            0.773            2.40    2.38
Gates on the session pending tables               4.280            0.187            4.09    4.27
Total                                                                               29.41   29.41
================================================  ===============  ===============  ======  ========

The SRAM rows are the macro instances, whose power follows their pin edges: a gated first-path RAM sees
1,105 edges in the workload, its 1,052 accesses and 53 in reset, and draws 0.280 mW, of which 0.129 mW is
leakage. The table rows are the tables' registers and their leaf clock cells; the gates themselves, the
tap buffers and the SRAM gates' buffers sit in the clock network row (27 ICGs from 0.39 to 1.61 uW, the
``sram_clock_*`` buffers, taps and pads up to 21.3 uW each). The other 0.2 mW of the 29.61 mW difference lies
in the rest of the clock tree and the hold buffers, whose count differs between the two layouts.

What is left
------------

The largest groups that still idle on the workload are the time base's control registers (5.2 mW at
most, active in 0.88% of cycles), the report FIFO's read port and the ingress FIFO's write port (1.26 and
1.14 mW, kept ungated for their clock lead), and the second gate on IFFT stage 1's banks (2.7 mW, not
planned). None is needed for the target.
