Hold by corner and mode
=======================

Measured by ``tools/handoff/hold_report.py`` (``make handoff at 4dd4163 with uncommitted changes, 482 s on two threads``) on ``build/flow/results/6_final.odb`` with ``build/flow/results/6_final.spef``, one OpenROAD session a mode and corner, clocks propagated. Every min-delay check counts (hold, removal, and hold at the outputs).

===== ====== ======== ======== ======= ====================
mode  corner worst ps total ps failing untimed hold buffers
===== ====== ======== ======== ======= ====================
func  SS     28.5     0.0      0       0
func  TT     14.4     0.0      0       0
func  FF     0.4      0.0      0       0
shift SS     11.5     0.0      0       2347
shift TT     4.5      0.0      0       2347
shift FF     0.4      0.0      0       2347
===== ====== ======== ======== ======= ====================

Hold buffers
------------

3624 hold buffers (hold<N>, scan_hold_<N> and HB cells) take 264.2 um2, 1.49% of the standard-cell area of 17712.6 um2, against the limit of 10% (met).

Each buffer is given the kind of the pins that it feeds, through any further buffers and inverters: a fakeregfile's pins (two clock pins on core_clk), a scan input or lockup latch whose launching register is on another clock tree or on the same one, a ctl_clk register with core_clk registers in its fan-in, or anything else. Delay is the earliest rising arrival at the buffer's output less that at its input, summed over the buffers of a kind. A buffer that no timed path of the mode crosses has no arrival and adds nothing (the untimed column above).

======================== ======= ======== ========== ========== ========== =========== =========== ===========
kind                     buffers area um2 func SS ps func TT ps func FF ps shift SS ps shift TT ps shift FF ps
======================== ======= ======== ========== ========== ========== =========== =========== ===========
core to ctl              0       0.0      0          0          0          0           0           0
two-clock macro pins     557     40.6     17245      11499      8205       10167       6751        4802
scan shift between trees 0       0.0      0          0          0          0           0           0
scan shift within a tree 2398    174.8    64236      43514      31414      10718       7209        5179
other                    669     48.8     20554      13749      9799       18762       12543       8928
======================== ======= ======== ========== ========== ========== =========== =========== ===========

A buffer is on an IFFT multiplier net when the net into it or out of it, its chain's driver or a pin that it feeds belongs to a rotator's u_k1, u_k2 or u_k3. Those that feed only scan inputs sit on a branch of a multiplier register's output to the next flop of its chain, and are counted apart.

- Hold buffers on an IFFT multiplier's data path: 0.
- Hold buffers on a scan link from or to an IFFT multiplier register: 506, such as hold32958, scan_hold_032414, scan_hold_033077, scan_hold_10032514, scan_hold_10132515.
- Hold buffers in the through-bus band: 0.
