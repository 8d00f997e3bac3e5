Hold by corner and mode
=======================

Measured by ``tools/handoff/hold_report.py`` (``make handoff at 5d62a6d with uncommitted changes, 591 s on two threads``) on ``build/flow/results/6_final.odb`` with ``build/flow/results/6_final.spef``, one OpenROAD session a mode and corner, clocks propagated. Every min-delay check counts (hold, removal, and hold at the outputs).

===== ====== ======== ======== ======= ====================
mode  corner worst ps total ps failing untimed hold buffers
===== ====== ======== ======== ======= ====================
func  SS     25.2     0.0      0       0
func  TT     13.0     0.0      0       0
func  FF     1.8      0.0      0       0
shift SS     20.1     0.0      0       3327
shift TT     9.6      0.0      0       3327
shift FF     1.8      0.0      0       3327
===== ====== ======== ======== ======= ====================

Hold buffers
------------

4481 hold buffers (hold<N>, scan_hold_<N> and HB cells) take 326.7 um2, 1.85% of the standard-cell area of 17689.2 um2, against the limit of 10% (met).

Each buffer is given the kind of the pins that it feeds, through any further buffers and inverters: a fakeregfile's pins (two clock pins on core_clk), a scan input or lockup latch whose launching register is on another clock tree or on the same one, a ctl_clk register with core_clk registers in its fan-in, or anything else. Delay is the earliest rising arrival at the buffer's output less that at its input, summed over the buffers of a kind. A buffer that no timed path of the mode crosses has no arrival and adds nothing (the untimed column above).

======================== ======= ======== ========== ========== ========== =========== =========== ===========
kind                     buffers area um2 func SS ps func TT ps func FF ps shift SS ps shift TT ps shift FF ps
======================== ======= ======== ========== ========== ========== =========== =========== ===========
core to ctl              0       0.0      0          0          0          0           0           0
two-clock macro pins     444     32.4     13576      9066       6475       6864        4556        3236
scan shift between trees 0       0.0      0          0          0          0           0           0
scan shift within a tree 3281    239.2    86907      58904      42576      10125       6826        4903
other                    756     55.1     23210      15521      11073      19158       12779       9088
======================== ======= ======== ========== ========== ========== =========== =========== ===========

A buffer is on an IFFT multiplier net when the net into it or out of it, its chain's driver or a pin that it feeds belongs to a rotator's u_k1, u_k2 or u_k3. Those that feed only scan inputs sit on a branch of a multiplier register's output to the next flop of its chain, and are counted apart.

- Hold buffers on an IFFT multiplier's data path: 0.
- Hold buffers on a scan link from or to an IFFT multiplier register: 592, such as hold33448, hold33489, hold33517, hold33520, hold33542.
- Hold buffers in the through-bus band: 0.
