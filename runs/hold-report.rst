Hold by corner and mode
=======================

Measured by ``tools/handoff/hold_report.py`` (``make handoff at 3b5345b with uncommitted changes, 490 s on two threads``) on ``build/flow/results/6_final.odb`` with ``build/flow/results/6_final.spef``, one OpenROAD session a mode and corner, clocks propagated. Every min-delay check counts (hold, removal, and hold at the outputs).

===== ====== ======== ======== ======= ====================
mode  corner worst ps total ps failing untimed hold buffers
===== ====== ======== ======== ======= ====================
func  SS     25.9     0.0      0       0
func  TT     11.5     0.0      0       0
func  FF     -1.0     -4.8     11      0
shift SS     15.7     0.0      0       2332
shift TT     4.3      0.0      0       2332
shift FF     -3.9     -9.1     11      2332
===== ====== ======== ======== ======= ====================

Hold buffers
------------

3683 hold buffers (hold<N>, scan_hold_<N> and HB cells) take 268.5 um2, 1.52% of the standard-cell area of 17714.0 um2, against the limit of 10% (met).

Each buffer is given the kind of the pins that it feeds, through any further buffers and inverters: a fakeregfile's pins (two clock pins on core_clk), a scan input or lockup latch whose launching register is on another clock tree or on the same one, a ctl_clk register with core_clk registers in its fan-in, or anything else. Delay is the earliest rising arrival at the buffer's output less that at its input, summed over the buffers of a kind. A buffer that no timed path of the mode crosses has no arrival and adds nothing (the untimed column above).

======================== ======= ======== ========== ========== ========== =========== =========== ===========
kind                     buffers area um2 func SS ps func TT ps func FF ps shift SS ps shift TT ps shift FF ps
======================== ======= ======== ========== ========== ========== =========== =========== ===========
core to ctl              0       0.0      0          0          0          0           0           0
two-clock macro pins     557     40.6     17270      11514      8214       10191       6766        4811
scan shift between trees 0       0.0      0          0          0          0           0           0
scan shift within a tree 2425    176.8    65034      44059      31811      11950       8038        5773
other                    701     51.1     21784      14542      10344      19995       13338       9474
======================== ======= ======== ========== ========== ========== =========== =========== ===========

A buffer is on an IFFT multiplier net when the net into it or out of it, its chain's driver or a pin that it feeds belongs to a rotator's u_k1, u_k2 or u_k3. Those that feed only scan inputs sit on a branch of a multiplier register's output to the next flop of its chain, and are counted apart.

- Hold buffers on an IFFT multiplier's data path: 0.
- Hold buffers on a scan link from or to an IFFT multiplier register: 505, such as hold32992, scan_hold_032445, scan_hold_033119, scan_hold_10032545, scan_hold_10132546.
- Hold buffers in the through-bus band: 0.
