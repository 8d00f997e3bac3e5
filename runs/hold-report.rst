Hold by corner and mode
=======================

Measured by ``tools/handoff/hold_report.py`` (``make hold-report at 8ca3ed4, 469 s on two threads``) on ``/var/cache/ftm/rel12b-build/flow/results/6_final.odb`` with ``/var/cache/ftm/rel12b-build/flow/results/6_final.spef``, one OpenROAD session a mode and corner, clocks propagated. Every min-delay check counts (hold, removal, and hold at the outputs).

The database is the final one of the release 1.2 build (make signoff at commit 535a716, runs/release-1.2.rst), read from that build folder.

===== ====== ======== ======== ======= ====================
mode  corner worst ps total ps failing untimed hold buffers
===== ====== ======== ======== ======= ====================
func  SS     30.6     0.0      0       0
func  TT     9.3      0.0      0       0
func  FF     0.5      0.0      0       0
shift SS     17.3     0.0      0       0
shift TT     7.3      0.0      0       0
shift FF     0.5      0.0      0       0
===== ====== ======== ======== ======= ====================

Hold buffers
------------

4042 hold buffers (hold<N>, scan_hold_<N> and HB cells) take 294.7 um2, 1.61% of the standard-cell area of 18358.0 um2, against the limit of 10% (met).

Each buffer is given the kind of the pins that it feeds, through any further buffers and inverters: a fakeregfile's pins (two clock pins on core_clk), a scan input or lockup latch whose launching register is on another clock tree or on the same one, a ctl_clk register with core_clk registers in its fan-in, or anything else. Delay is the earliest rising arrival at the buffer's output less that at its input, summed over the buffers of a kind. A buffer that no timed path of the mode crosses has no arrival and adds nothing (the untimed column above).

OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is held at 1, because the true condition of the gate's falling arc disables its default arc, and every register behind such a gate would then go untimed. Each gate that a mode holds open is measured with SE at 0 instead, which leaves its enable free and its clock arc unchanged: func 0, shift 27 gates.

======================== ======= ======== ========== ========== ========== =========== =========== ===========
kind                     buffers area um2 func SS ps func TT ps func FF ps shift SS ps shift TT ps shift FF ps
======================== ======= ======== ========== ========== ========== =========== =========== ===========
core to ctl              0       0.0      0          0          0          0           0           0
two-clock macro pins     498     36.3     15923      10572      7512       15923       10572       7512
scan shift between trees 0       0.0      0          0          0          0           0           0
scan shift within a tree 3033    221.1    82023      55506      40070      82023       55506       40070
other                    511     37.3     15324      10258      7316       15324       10258       7316
======================== ======= ======== ========== ========== ========== =========== =========== ===========

A buffer is on an IFFT multiplier net when the net into it or out of it, its chain's driver or a pin that it feeds belongs to a rotator's u_k1, u_k2 or u_k3. Those that feed only scan inputs sit on a branch of a multiplier register's output to the next flop of its chain, and are counted apart.

- Hold buffers on an IFFT multiplier's data path: 0.
- Hold buffers on a scan link from or to an IFFT multiplier register: 489, such as hold34852, hold34874, hold34895, hold34911, scan_hold_034341.
- Hold buffers in the through-bus band: 0.
