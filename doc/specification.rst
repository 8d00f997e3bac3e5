=========================
Dalaman-FTM specification
=========================

Dalaman-FTM is the fine timing measurement engine of a Wi-Fi 7 access point SoC. For each received
ranging frame the PHY streams the channel estimate of four receive chains, 512 tones each, together with
the frame's start sample count. The block windows the tones, turns each chain into an impulse response
with a 512-point IFFT, finds the earliest path and its fractional delay, and gives the frame a time of
arrival in picoseconds. A transmitted frame gets its departure time from its sample count alone. A
picosecond counter is kept locked to the PHY's sample clock, and the MAC's TSF is latched with each
frame. The MAC names the frames that belong to a ranging exchange, and the block pairs their times with
256 session records, computes the round-trip time (RTT), filters it and reports each step to the MAC. It
is one flat ASAP7 block (level ``ftm``, top module ``ftm_top``) at 1.125 GHz, 273.024 x 170.64 um, with
127,045 standard cells in the synthesis of commit 7660eae, 13 SRAMs, five clocks and two modes, ``func``
and scan shift (``shift``). Ports, word layouts and registers are specified in the Dalaman-FTM interface
specification, and what chip integration needs in the Dalaman-FTM integration notes.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 14 50 22 14

   * - Unit
     - Job
     - Memories
     - Clock
   * - ``ftm_ingress``
     - Frame tracking and error detection on the write side, two-clock FIFO with Gray pointers, word
       counting on the read side
     - 1 x fakeregfile_128x64
     - phy_clk write, core_clk read
   * - ``ftm_window``
     - One real weight per tone (Hann times calibration, loaded by software), two multipliers, 18-bit I
       and Q, flush and abort slots, header hand-off
     - 1 x fakeram7_256x32
     - core_clk
   * - ``ftm_ifft``
     - 512-point radix-2 decimation-in-frequency single-delay-feedback IFFT, 9 stages, fixed scaling,
       three-multiplier complex products with radix-4 Booth multipliers, twiddles in logic
     - 3 x fakeregfile_128x64, 1 x fakeregfile_64x64
     - core_clk
   * - ``ftm_firstpath``
     - Tap magnitudes, noise sum, threshold, earliest tap in circular order, peak walk, parabolic
       fraction
     - 4 x fakeram_256x64 (two ping-pong banks)
     - core_clk
   * - ``ftm_timebase``
     - Header queue, count extension to 64 bits, picosecond counter with a PI loop, TSF capture, event
       times
     - none
     - core_clk
   * - ``ftm_session``
     - Pairing of events with descriptors, record read-modify-write, RTT, range filter, reports
     - 2 x fakeram_256x128
     - core_clk
   * - ``ftm_mac_if``
     - Descriptor crossing, report FIFO, TSF input register
     - 1 x fakeregfile_64x64
     - mac_clk, core_clk
   * - ``ftm_regs``
     - AXI4-Lite slave, registers, interrupt, bridge to the weight RAM and the session records
     - none
     - ctl_clk, bridge on core_clk
   * - ``ftm_fab_pipe``
     - Two register stages each way on the through bus (1,152 flops), nothing else
     - none
     - fab_clk

``ftm_top`` holds the reset synchronizers and the scan ports and wires the units. SRAMs, clock gates,
synchronizers and reset synchronizers are used only through ``ftm_sram_*``, ``ftm_clock_gate``,
``ftm_sync`` and ``ftm_reset_sync``. The write masks of the register files are tied high.

A received frame moves through the core at one tone per core cycle. The ingress FIFO gives the window one
64-bit word (two tones) at a time, the window sends one slot a cycle into the IFFT, and the IFFT hands
each chain's impulse response to the first-path unit in bit-reversed order. After chain 3 the window
feeds one block of 512 zero slots, which pushes the last chain out of the IFFT without waiting for the
next frame. The first-path result goes to the time base, which turns it into an event. The session unit
pairs the event with the MAC's descriptor and writes a four-word report into the report FIFO. Headers
take a short path from the window to the time base, and transmitted frames produce an event there at
once.


Data flow and unit interfaces
=============================

Every unit below is on core_clk unless a signal is marked otherwise. A pulse is high for exactly one
cycle of the unit's clock. Unit resets are active low and synchronous in both assertion and release.

Ingress
-------

The write side watches ``phy_sof``. A header of type 8'h01 (received ranging frame) is followed by 1,024
tone words, and other types have none. The write side counts words to know where the next header must
fall, and it detects overflow and framing errors, whose handling is given in the interface specification.
The read side counts words the same way to mark headers and the last tone word, and it raises ``abort``
when a partial frame downstream is void. Both sides reset together when either phy_clk or core_clk is in
reset (``wr_rst_n`` in phy_clk, ``rd_rst_n`` in core_clk). Write pointers cross into core_clk through 3
flops and read pointers into phy_clk through 2, Gray-coded.

.. list-table:: Ingress to window
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Width
     - Meaning
   * - ``word_valid``, ``word_ready``
     - 1, 1
     - Word handshake (``word_ready`` from the window)
   * - ``word_data``
     - 64
     - Header or tone word as received
   * - ``word_header``
     - 1
     - The word is a header
   * - ``word_last``
     - 1
     - Last tone word of a received frame
   * - ``abort``
     - 1
     - A partial frame downstream is void. High while ``rd_rst_n`` is low and for one cycle when the read
       side discards a partial frame
   * - ``ovf_event``, ``framing_event``
     - 1, 1
     - One pulse per overflow and per framing error, to the registers

Window
------

The window multiplies each tone by the real weight of its bin. The weight RAM holds 512 unsigned Q1.15
weights (32768 is 1.0), two per word, with bin k in word k >> 1, bits [15:0] for even k and [31:16] for
odd k. The same weights serve all four chains. Software loads the Hann window times each bin's
calibration gain, following the choice of window in "Design of Spectrum Processing Chiplet Based on FFT
Algorithm" (Micromachines 14(2), 402), Section 3.2. With I, Q signed 16-bit and w unsigned 16-bit,

.. math::

   re = \mathrm{sat18}\big((I \cdot w + 4096) \gg 13\big), \qquad
   im = \mathrm{sat18}\big((Q \cdot w + 4096) \gg 13\big)

where the shift is arithmetic and sat18 clamps to [-131072, 131071]. The output is 4 × I × (w / 32768),
so weights up to 1.0 cannot saturate. For example I = 1000 with w = 16384 (0.5) gives (16,384,000 + 4096)
>> 13 = 2000.

The window sends one slot a cycle while tones are available and stalls otherwise. A slot carries a 4-bit
tag that stays constant across its 512-slot block, and ``slot_start`` marks the first slot of a block.

.. list-table:: Slot tag
   :header-rows: 1
   :widths: 20 80

   * - ``slot_tag``
     - Meaning
   * - [3:2] = 0
     - Chain data, chain in [1:0], slot n of the block is bin n
   * - [3:2] = 1
     - Flush block of 512 zero slots, [1:0] = 0
   * - [3:2] = 2
     - Abort marker, a single slot of value 0 with ``slot_start`` = 1

After the last tone of a received frame the window feeds one flush block at one slot a cycle, and the
next frame's tones wait in the ingress FIFO until it has gone in. When ``abort`` arrives inside a
received frame (its header taken, its last tone not yet sent), the window stops the frame, sends one
abort marker and goes idle.

The window holds one header word and passes it to the time base when ``hdr_ready`` is high. It can take
the next header word from the ingress in the cycle in which it passes one on, so header words leave the
ingress as fast as its read side delivers them, at most two words in three core cycles. A received-frame header is taken only when the window is
idle, that is after the previous flush block. A header word that reaches the window's input and cannot
be taken in the same cycle, because the time base's header queue is full or a received-frame header waits
for the flush block, is late. When it is finally taken, the window pulses ``hdr_late`` once for it.

The window also measures the length of each received frame in core cycles, from the cycle in which it
takes tone word 0 to the cycle in which it takes tone word 1,023. The registers keep the largest count
over complete frames in FRAME_CYCLES, and an aborted frame is not counted.

.. list-table:: Window to time base and IFFT
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Width
     - Meaning
   * - ``hdr_valid``, ``hdr_ready``
     - 1, 1
     - Header handshake (``hdr_ready`` from the time base)
   * - ``hdr_rx``
     - 1
     - Frame type is 8'h01
   * - ``hdr_type``, ``hdr_seq``
     - 8, 8
     - Frame type and PHY sequence number
   * - ``hdr_count``
     - 48
     - Start sample count
   * - ``slot_valid``, ``slot_start``
     - 1, 1
     - Slot strobe, first slot of a block
   * - ``slot_tag``
     - 4
     - Kind and chain, as above
   * - ``slot_re``, ``slot_im``
     - 18, 18
     - Windowed tone, signed
   * - ``void_event``
     - 1
     - Pulse per aborted frame; left open at the top, where VOID_FRAMES counts the time base's void results
   * - ``hdr_late``
     - 1
     - Pulse per header word taken after it waited at the window's input, to the registers

Software reaches the weight RAM through the register bridge with ``wt_req`` (pulse), ``wt_write``,
``wt_addr[7:0]`` and ``wt_wdata[31:0]``, and the window answers with ``wt_ack`` (pulse) and
``wt_rdata[31:0]``.

IFFT
----

The IFFT computes, for each 512-slot block,

.. math::

   X[k] = \frac{1}{512} \sum_{n=0}^{511} x[n]\, e^{+j 2 \pi n k / 512}

as a radix-2 decimation-in-frequency single-delay-feedback pipeline of nine stages, the structure of
Section 3.3 of the reference paper. Stage s (1 to 9) has a delay line of L = 256 >> (s-1) entries and
forms the butterfly of a = x[n] and b = x[n+L] on each I and Q component,

.. math::

   sum = (a + b + 1) \gg 1, \qquad diff = (a - b + 1) \gg 1

which rounds half up (a + b = -3 gives -1). The nine halvings are the 1/512. The result stays within 18
bits except for one difference, a = 131071 and b = -131072, which gives 131072 and saturates to 131071. In
stages 1 to 7 the difference is multiplied by W = e^{+j 2 π m / (2L)}, where m = 0 to L-1 is its position
in the half block. Stage 8 multiplies by 1 or +j without rounding, by swapping and negating, and negating
-131072 saturates to 131071. Stage 9 has no twiddle.

Twiddle constants are C = floor(32768 cos θ + 0.5) and S = floor(32768 sin θ + 0.5). Note that this
rounds half up, not half to even as Python's ``round`` does. The tables hold C, S - C and C + S as 17-bit
signed values, and C = 32768 at θ = 0 fits because the range is -65536 to 65535. The complex product uses
three multipliers, as in Equation (4) of the reference paper:

.. math::

   k_1 = C (a + b), \quad k_2 = a (S - C), \quad k_3 = b (C + S)

   re = \mathrm{sat18}\big((k_1 - k_3 + 16384) \gg 15\big), \quad
   im = \mathrm{sat18}\big((k_1 + k_2 + 16384) \gg 15\big)

At θ = π/4, C = S = 23170, and a = 1000, b = 0 gives re = im = (23,170,000 + 16384) >> 15 = 707. The
largest product is a + b (19 bits) times a 17-bit constant. Each multiplier is radix-4 Booth with four
pipeline stages: the pre-add, the Booth rows and compression to registered carry-save form, the
carry-propagate add, and the post-add.

Output m of a block is bin bitrev9(m). Four consecutive outputs 4q to 4q+3 are therefore taps r, r+256,
r+128 and r+384 with r = bitrev7(q), which the first-path unit stores as one word.

Each stage advances on its own input valid, and every delay-line entry carries its block's start flag and
tag. A slot with ``slot_start`` re-aligns the stage it reaches to phase 0, so a partial block cannot
misalign the blocks after it. A complete block yields exactly 512 outputs, with ``out_start`` and its tag on
the first, before the next block's ``out_start``. A block's outputs are complete only after the next block's
slots have pushed them through, which is what the flush block does for chain 3. The IFFT's latency is 548
cycles from a block's first slot to its ``out_start``, and the last output of a block leaves 36 cycles
after the last slot of the block that pushes it.

An abort marker (``slot_start`` with kind 2) is not data. Each stage that receives it drops the contents of
its delay line, which can only belong to the void frame or to a flush block, returns to phase 0 and passes
the marker on at once. The marker leaves the IFFT 37 cycles later as a single cycle with ``out_valid`` and
``out_start`` high and the marker's tag, behind every output that had already left a delay line.

Stage 1 keeps its 256-entry delay line in two fakeregfile_128x64, stage 2 in one fakeregfile_128x64 and
stage 3 in one fakeregfile_64x64, each holding 36 bits (I and Q) per entry. Stages 4 to 9 use flops. Each
stage sits behind its own ``ftm_clock_gate``, and the flop delay lines of stages 4 to 9 behind a second one
that opens only in cycles that shift the line. The IFFT ports are ``clk``, ``rst_n``, ``scan_en``, the
``slot_*`` inputs above and the matching ``out_valid``, ``out_start``, ``out_tag[3:0]``, ``out_re[17:0]``
and ``out_im[17:0]``.

First path
----------

The magnitude of each output is the usual max-plus-half-min estimate, capped at 16 bits:

.. math::

   mag = \min\big(65535,\; \max(|re|, |im|) + (\min(|re|, |im|) \gg 1)\big)

Magnitudes are stored in two banks of two fakeram_256x64, and frames alternate banks. In bank b, RAM 2b
holds chains 0 and 2 (chain 2 at addresses 128 to 255) and RAM 2b+1 holds chains 1 and 3. The word at
address r of a chain packs tap r in [15:0], r+256 in [31:16], r+128 in [47:32] and r+384 in [63:48].
While a chain is written, the unit sums the magnitudes of taps 256 to 447 (192 taps, 24 bits) as the
noise sum and forms the threshold

.. math::

   T = (noise\_sum \cdot thr\_scale) \gg 16

The default ``thr_scale`` of 0x0800 gives T = noise_sum / 32, six times the mean noise magnitude.

Because the response is circular, a path that arrives before the PHY's start sample lands in the top
taps. Taps 480 to 511 are delays -32 to -1 and are searched first, in the order 480 to 511 and then 0 to
479. The crossing tap c is the first tap in this order with mag > T. The chain detects a path if there is
one. From c the unit walks to the first local peak p, the first t of c, c+1, ..., c+15 (mod 512) with
mag[t+1] < mag[t], or c+15 if there is none. The fraction comes from a parabola through y0 = mag[p-1], y1
= mag[p] and y2 = mag[p+1] (indices mod 512):

.. math::

   num = 128 (y_2 - y_0), \qquad den = 2 y_1 - y_0 - y_2

   frac = \begin{cases} 0 & den \le 0 \\ \mathrm{clamp}(\mathrm{trunc}(num / den), -128, 128) & \text{otherwise} \end{cases}

with the quotient truncated toward zero. frac is in units of 1/256 sample. The tap delay is d = p for p <
480 and d = p - 512 otherwise.

For example, with T = 600, taps 480 to 505 below T and magnitudes 500, 700, 900 and 800 at taps 506 to
509, the crossing is c = 507 and the peak p = 508. Then num = 128 × (800 - 700) = 12,800, den = 1,800 -
700 - 800 = 300, frac = 42 and d = -4, which puts the path 3.84 samples before the start sample.

A frame is the sequence of chain blocks 0, 1, 2 and 3. After chain 3 is searched the unit gives one
result with ``fp_void`` = 0. A frame whose chain blocks are cut (an abort marker or a flush block arrives
before chain 3 completes, or a chain arrives out of order) gives one result with ``fp_void`` = 1 as soon
as that is known. An abort marker with no frame open also gives a void result, because the window sent it
for a frame whose header it had taken. Each received-frame header passed to the time base gets exactly
one first-path result. The search and fraction of a chain start as soon as its last tap is stored. They
sit behind their own clock gate and must finish within 132 and 30 cycles.

.. list-table:: First path to time base
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Width
     - Meaning
   * - ``fp_valid``
     - 1
     - Pulse, one per frame
   * - ``fp_void``
     - 1
     - The frame was cut, other fields are meaningless
   * - ``fp_detect``
     - 4
     - Bit c set when chain c detected a path
   * - ``fp_tap``
     - 40
     - Tap delay d of chain c in [10c+9:10c], signed
   * - ``fp_frac``
     - 36
     - Fraction of chain c in [9c+8:9c], signed, 1/256 sample

Time base
---------

Sample counts are extended to 64 bits so that the 48-bit count can wrap (every 20.4 days) without a step
in any time. The extension is ext = {hi16, count48}, with count48 placed in the epoch that brings it
nearest the latest count seen, headers of all types included. A count that is ahead of the latest by less
than 2^47 becomes the latest, and hi16 increments when such a step crosses the 48-bit boundary: a count of
0x0000_0000_0100 after 0xFFFF_FFFF_FF00 moves hi16 by one. A count that is behind the latest by up to
2^47 keeps the latest's epoch (hi16 - 1 modulo 2^16 when it lies before the boundary that the latest has
crossed, so a count from before the first boundary gets hi16 = 0xFFFF and a negative time) and does not
become the latest. Headers do not reach the block in the order of their counts: the PHY can
present a transmitted header of a later frame ahead of the header of a received frame whose channel
estimate took longer, so a lower count is not taken as a wrap. The first header after a core reset takes hi16 = 0.

For a received frame the arrival time of chain c is

.. math::

   toa_c = (ext + d_c) \cdot 6250 + \big((frac_c \cdot 6250) \gg 8\big) + cal_c

in 64-bit two's complement. The first chain is the detecting chain with the smallest toa (the lowest
index on a tie), and its toa is the event time. With ext = 1,000,000, d = 5, frac = 64 and cal = -300,
toa = 6,250,031,250 + 1,562 - 300 = 6,250,032,512 ps. The shift rounds down, and frac = -64 contributes
-1,563. When no chain detects a path the event time is ext × 6250 + cal_0 with ``ev_chains`` = 0 and
``ev_first`` = 0. A transmitted frame (type 8'h02) gets ext × 6250 + tx_offset. Headers of other types
give no event.

Headers reach the time base through a header queue of four entries in front of its sequencer, which
runs one job at a time, a header or a first-path result. Each entry holds the header's received flag,
type, sequence number and 48-bit count, together with the ``ps_now`` and ``tsf_now`` of the cycle in which
the header entered the queue. ``hdr_ready`` is high while an entry is free. The sequencer takes the oldest
entry when it is idle and no event waits for the session unit. A first-path result goes ahead of
transmitted headers, but not while a received header is in the queue or at its input: a void result of a
frame cut just after its header can come before that header has left the queue, and it must not pop an
older received header from the result queue. It uses
the entry's stamps for the loop's phase error and as the event's TSF, rather than the values of the
cycle in which it takes the entry. A header that waits there behind another header's job or a session
update thus keeps the time at which it arrived.

A header's time is therefore the cycle in which it enters the queue. That cycle comes a fixed number of
core cycles after its word leaves the ingress FIFO, and, with phy_clk at 640 MHz, 11 or 12 core cycles
after the phy_clk edge that takes the word at the port, depending on the phase of phy_clk to core_clk
(400 headers at varying phases in simulation: 11 cycles 190 times, 12 cycles 210 times). The nominal
latency is 11.5 core cycles, 10,222 ps. This
holds for every header spacing that the interface specification allows, and software includes the nominal
latency in RX_DELAY. Beyond the header rate of the interface specification, a header can find the queue
full and wait at the window's input (Window, above), and its time is then late by its wait.

The TSF arrives Gray-coded from a mac_clk register, and ``tsf_now`` updates only when two consecutive
core_clk samples agree, after a Gray-to-binary conversion.

The counter is 96 bits wide in Q64.32 picoseconds and adds ``incr`` on each core cycle. Its add is split
into segments with registered carries, and a read always returns a consistent value. ``ps_now`` is the
integer part. ``incr`` is the nominal period 0x378_E38E_38E4 (888.888889 ps) plus the integrator. The
loop runs on received-frame headers only, because only those have a known delay from their counted sample
to the port (RX_DELAY). For each one the phase error is

.. math::

   e = \mathrm{sat32}\big(ext \cdot 6250 + rx\_delay\_ps - ps\_entry\big)

where ps_entry is the ``ps_now`` stamp of the header's queue entry, and ``loop_err`` = e. With
``loop_enable`` high the counter takes a one-time step of e >>> kp_shift ps and the integrator (40 bits,
signed, Q.32 ps per cycle) adds e << (32 - ki_shift). With the default kp_shift = 1 and ki_shift = 22, an
error of 2,000 ps steps the counter by 1,000 ps and raises ``incr`` by 2,048,000 / 2^32 ps. The step
and the integrator update act in the cycle in which the sequencer handles the header, which can be later
than its stamp. With ``loop_enable`` low the counter runs at nominal plus the held integrator. The
defaults are to be confirmed by analysis or simulation. A counter 100 ppm off must settle to an error within 1 ns in about
30 received frames at 1 ms spacing, without overshoot beyond twice the first error, and a 2^48 count wrap
must cause no step.


After a core reset the counter, the integrator and hi16 are zero, and the header queue and the result
queue are empty. The counter's origin before the first load is free. The error of the first
received-frame header handled with ``loop_enable`` high, after a core reset, or when ``loop_enable`` has
been low at any time since the previous received-frame header, would hold the loop in saturation for a
long time. That header therefore loads the counter in place of a phase step. The load adds the whole
unsaturated e and clears the fraction, so the counter reads ext × 6250 + rx_delay_ps at the header's own
stamp, or 1 ps less, because a carry still pending in the fraction is dropped. The integrator is left as
it is, and ``loop_err`` still shows its e. The integrator saturates at its 40-bit range.


Once the sequencer has handled a received header, the header waits for its first-path result in a result
queue of two (ext, sequence, TSF), and each result pops the oldest. A received header that finds the
result queue full drops the oldest and pulses ``hdr_overrun``. Every void result pulses ``void_event``.


A void result gives no event, because the frame has no valid time.

.. list-table:: Time base interfaces
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Width
     - Meaning
   * - ``tsf_gray``
     - 64
     - From the mac_clk TSF register in ``ftm_mac_if``, asynchronous
   * - ``ev_valid``, ``ev_ready``
     - 1, 1
     - Event handshake to the session unit
   * - ``ev_rx``, ``ev_seq``
     - 1, 8
     - Received frame, PHY sequence number
   * - ``ev_time``
     - 64
     - ToA or departure time, ps
   * - ``ev_tsf``
     - 64
     - TSF latched with the header, us
   * - ``ev_chains``, ``ev_first``
     - 4, 2
     - Detecting chains, first chain
   * - ``ps_now``, ``tsf_now``
     - 64, 64
     - Status for TIME and TSF
   * - ``loop_err``
     - 32
     - Last phase error, signed, saturated
   * - ``void_event``, ``hdr_overrun``
     - 1, 1
     - Pulses to the registers

Session
-------

The session unit keeps 256 records of 256 bits, bits 127:0 in one fakeram_256x128 and 255:128 in the
other. A record holds the peer address, 32 bits of parameters, an error count, a valid mask, the range
filter state and the low 32 bits of the four times t1 to t4 (slots 0 to 3) of the current exchange. The
layout is in the interface specification. Parameter bits [3:0] are the filter shift a, and the other
parameter bits are software's.

The MAC sends descriptors of two kinds. Kind 0 names a frame by its PHY sequence number and gives the
session and the slot its time goes to. Kind 1 carries a time measured by the peer, on the peer's clock,
straight to the record. Events and kind 0 descriptors wait in two pending tables of eight entries and
pair by sequence number, oldest first, in either order. An age tick comes every 1,024 core cycles, and an
entry older than ``age_limit`` ticks (0 disables aging) is removed. A removed event is only counted
(``ev_aged``), because most transmitted frames are not named. A removed descriptor is reported as an
error and counted (``desc_aged``). A full table evicts its oldest entry in the same way.

Each paired kind 0 descriptor, and each kind 1 descriptor, starts one update of the record:

#. Read the record. If the descriptor has its new-exchange bit set, clear the valid mask.
#. Store time[31:0] in the slot and set the slot's mask bit.
#. If the mask is 4'b1111, compute rtt = (t4 - t1) - (t3 - t2) mod 2^32, update the filter and clear the
   mask. The filter takes state = rtt when state is 0, else state = state + ((rtt - state) >>> a), in
   32-bit signed arithmetic.
#. Write the record back and emit a report.

The RTT is exact across a 2^32 ps boundary as long as the exchange lasts less than 4.29 ms. With t1 =
0xFFFF_F000 and t4 = 0x000F_3240, t4 - t1 mod 2^32 is 1,000,000 ps. If the filter state is 1,000,000 and
the next RTT is 1,000,800 with a = 2, the state becomes 1,000,200.

A descriptor error (kind 3 report) also increments the session's error count with a record
read-modify-write, saturating at 4,095. Reports are written four words in four consecutive cycles and
only when ``rpt_space`` shows room for four words. Otherwise the report is dropped and counted
(``rpt_dropped``), and nothing stalls. A paired event reaches its last report word within 25 cycles.

Software accesses to a record are performed by the session unit itself, as one request of its
read-modify-write sequence, one at a time. A software write lands wholly before or wholly after any
hardware update of the same record.

No reset clears the records, and the unit takes inputs from the first cycle after its reset. A core
reset is how the datapath is recovered, after a watchdog for example, and the records hold software's
configuration (peer address, parameters, filter state), which software expects to find afterwards, as it
does the weights. The pending tables are flops and are cleared, so an exchange in flight loses its
pending entries, and its next descriptor with the new-exchange bit clears the valid mask.

.. list-table:: Session interfaces
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Width
     - Meaning
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - 1, 1, 64
     - Descriptor from ``ftm_mac_if``
   * - ``rpt_space``
     - 1
     - Level, at least four free words in the report FIFO
   * - ``rpt_wvalid``, ``rpt_wdata``
     - 1, 64
     - Report words, four in consecutive cycles
   * - ``ss_req``, ``ss_write``
     - 1, 1
     - Software access (pulse) from the bridge
   * - ``ss_addr``
     - 11
     - Session in [10:3], word in [2:0]
   * - ``ss_wdata``, ``ss_wstrb``
     - 32, 4
     - Write data and byte strobes
   * - ``ss_ack``, ``ss_rdata``
     - 1, 32
     - Completion (pulse) and read data
   * - ``ev_aged``, ``desc_aged``, ``rpt_dropped``
     - 1, 1, 1
     - Pulses to the registers

MAC interface
-------------

A descriptor crosses from mac_clk to core_clk by a toggle handshake with its data held in a mac_clk
register. ``mac_desc_ready`` is low while that register is full or the mac side is in reset. The report
FIFO is one fakeregfile_64x64 holding 16 reports of four words. The write side publishes a Gray-coded
count of complete reports (5 bits), and the read side returns a Gray count of reports read. A report
takes four core cycles to write, and the published count changes by one bit per report, at least four
core cycles apart. The mac_clk side presents a published report from word 0 to word 3 and marks word 3
with ``mac_rpt_last``. The unit also registers ``mac_tsf_gray`` in mac_clk (``tsf_gray_q``) and resets
that register with the mac reset alone. Both sides reset when mac_clk or core_clk is in reset.

Registers
---------

``ftm_regs`` is the AXI4-Lite slave. It keeps the configuration in ctl_clk registers (``thr_scale``,
``rx_delay_ps``, ``tx_offset_ps``, ``cal_offset_ps[127:0]``, ``kp_shift``, ``ki_shift``, ``loop_enable``,
``age_limit``), counts the status pulses and keeps the largest frame length that the window measures
(FRAME_CYCLES). The counters and FRAME_CYCLES are kept on the core side. A core_clk bridge carries
software accesses to the window (``wt_*``) and the session unit (``ss_*``). Core logic that takes a
single-cycle action from a ctl_clk register does it on the core edge after a ctl_clk edge, known from a
ctl_clk toggle register sampled in core_clk.

Through bus
-----------

``ftm_fab_pipe`` carries the fabric's 288-bit request link from west to east and its 288-bit response
link from east to west, each through two register stages on fab_clk. Nothing in the block reads or drives
these bits otherwise.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Instance role
     - Macro
     - Words x bits, um
     - Clocks
   * - Ingress FIFO
     - fakeregfile_128x64
     - 128 x 64, 8.36 x 33.6
     - write phy_clk, read core_clk
   * - Window weights
     - fakeram7_256x32
     - 256 x 32, 8.36 x 42.0
     - core_clk
   * - IFFT stage 1, entries 0 to 127
     - fakeregfile_128x64
     - 128 x 64, 8.36 x 33.6
     - core_clk, both ports
   * - IFFT stage 1, entries 128 to 255
     - fakeregfile_128x64
     - 128 x 64, 8.36 x 33.6
     - core_clk, both ports
   * - IFFT stage 2
     - fakeregfile_128x64
     - 128 x 64, 8.36 x 33.6
     - core_clk, both ports
   * - IFFT stage 3
     - fakeregfile_64x64
     - 64 x 64, 8.36 x 28.0
     - core_clk, both ports
   * - First path, bank 0, chains 0 and 2
     - fakeram_256x64
     - 256 x 64, 16.72 x 42.0
     - core_clk
   * - First path, bank 0, chains 1 and 3
     - fakeram_256x64
     - 256 x 64, 16.72 x 42.0
     - core_clk
   * - First path, bank 1, chains 0 and 2
     - fakeram_256x64
     - 256 x 64, 16.72 x 42.0
     - core_clk
   * - First path, bank 1, chains 1 and 3
     - fakeram_256x64
     - 256 x 64, 16.72 x 42.0
     - core_clk
   * - Session records, bits 127:0
     - fakeram_256x128
     - 256 x 128, 16.72 x 84.0
     - core_clk
   * - Session records, bits 255:128
     - fakeram_256x128
     - 256 x 128, 16.72 x 84.0
     - core_clk
   * - Report FIFO
     - fakeregfile_64x64
     - 64 x 64, 8.36 x 28.0
     - write core_clk, read mac_clk

The SRAMs have only a typical timing view. They carry a 10% derate in timing, and figures that rest on
them are estimates. Their 218 ps clock-to-output means read data is registered at once, and each SRAM
input comes straight from a register.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 18 30

   * - Clock
     - Source
     - Period, ps
     - Setup uncertainty, ps
     - Drives
   * - core_clk
     - SoC PLL, 1.125 GHz
     - 888.889
     - 26.667
     - Datapath, SRAMs, bridge
   * - ctl_clk
     - core_clk divided by two outside the block
     - 1,777.778
     - 53.333
     - Registers, AXI, irq
   * - phy_clk
     - PHY, 640 MHz, asynchronous
     - 1,562.5
     - 46.875
     - Ingress write side
   * - mac_clk
     - MAC, 480 MHz, asynchronous
     - 2,083.333
     - 62.5
     - MAC side of ``ftm_mac_if``
   * - fab_clk
     - Fabric, 1.0 GHz, asynchronous
     - 1,000
     - 30
     - Through bus only

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps for all clocks. In ``shift`` all five
clocks run at 10 ns with 300 ps of setup uncertainty, and the five clocks are timed together.

ctl_clk is edge-aligned to core_clk. The two are one domain for timing, and paths between them are timed.
Their trees are balanced to each other within the 80 ps skew target, the ctl_clk tree being padded at its
root to the core_clk tree's latency. The ctl_clk ports are timed against ctl_clk itself. The other three
clocks are asynchronous to core_clk and to each other.

Each domain has a skew target of 80 ps, SRAM clock pins included, and an insertion delay within 350 ps.
Clock gates use ``ftm_clock_gate`` with ``test_en`` = ``scan_en``, and their enable is (enable | ~rst_n),
so a gate is open while its domain is in reset and the synchronous reset reaches the gated control.


Resets
======

Each clock has its own active-low reset input, asserted asynchronously. ``ftm_reset_sync`` has two flops
with asynchronous clear, the only such flops in the design, followed by two plain flops. Its output
asserts and releases synchronously, 1 to 2 cycles after the raw reset falls and 3 to 4 cycles after it
rises. In ``scan_mode`` its output is its input. Every other flop uses a synchronous reset or none,
because the ASAP7 scan flops have no asynchronous reset. ``ftm_top`` makes these unit resets:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Unit reset
     - Clock
     - Used by
   * - ``core_rst_n_core``
     - core_clk
     - Window, IFFT, first path, time base, session, core side of ``ftm_ingress``, ``ftm_mac_if`` and the
       bridge
   * - ``phy_rst_n_core``
     - core_clk
     - Read side of ``ftm_ingress``
   * - ``mac_rst_n_core``
     - core_clk
     - Core side of ``ftm_mac_if``
   * - ``ctl_rst_n_ctl``
     - ctl_clk
     - ``ftm_regs``
   * - ``phy_rst_n_phy``, ``core_rst_n_phy``
     - phy_clk
     - Write side of ``ftm_ingress``
   * - ``mac_rst_n_mac``, ``core_rst_n_mac``
     - mac_clk
     - Mac side of ``ftm_mac_if``, and ``mac_rst_n_mac`` alone for the TSF register
   * - ``fab_rst_n_fab``
     - fab_clk
     - Both register stages of ``ftm_fab_pipe``

A two-clock unit resets a side when either of its domains is in reset, using the resets of both domains
synchronized into that side's clock. Core units reset on core only. The effect of each reset alone:

.. list-table::
   :header-rows: 1
   :widths: 13 42 45

   * - Reset
     - What it resets
     - Effect on traffic
   * - core_rst_n
     - Every core unit, both sides of the ingress FIFO and of ``ftm_mac_if``, the core side of the
       bridge. Counter, loop, header queue, result queue, pending tables, event counters, FRAME_CYCLES
       and report FIFO are cleared. SRAM contents are kept, the session records and the weights among
       them.
     - The frame in flight, headers in the time base, pending events and descriptors and unread reports
       are lost. An exchange in flight starts again with the new-exchange bit. The next frame starts at
       a header. AXI accesses to the weights, sessions, event counters, FRAME_CYCLES, TIME, LOOP_ERROR
       and TSF end in SLVERR.
   * - ctl_rst_n
     - ``ftm_regs`` on ctl_clk. Registers, counters and IRQ_STATUS return to their reset values.
     - Core units keep running with the reset configuration.
   * - phy_rst_n
     - Both sides of the ingress FIFO.
     - The frame in flight is aborted and gives a void result. Writing restarts at a ``phy_sof`` word.
   * - mac_rst_n
     - Both sides of ``ftm_mac_if`` and the TSF register.
     - Queued reports and a descriptor in the crossing are lost. Reports made meanwhile are dropped and
       counted.
   * - fab_rst_n
     - Both register stages of the through bus.
     - The bus reads zero until two fab_clk cycles after the release.

What each port shows during and after each reset is specified in the interface specification.


Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Crossing
     - Scheme
     - Bound
   * - Ingress FIFO write pointer, phy_clk to core_clk
     - Gray, 3 flops into core_clk
     - Core period (888.9 ps), the destination period. The pointer changes at most once a phy_clk cycle.
   * - Ingress FIFO read pointer, core_clk to phy_clk
     - Gray, 2 flops into phy_clk
     - Core period (888.9 ps), shorter than the destination period, because the pointer can step in every
       core cycle
   * - Report FIFO counts, core_clk to mac_clk and back
     - Gray count of complete reports, one bit per report, at least four core cycles apart
     - Destination period
   * - Descriptor, mac_clk to core_clk
     - Toggle handshake, data held in a mac_clk register
     - Destination period
   * - TSF, mac_clk register to core_clk
     - Gray per bit, taken when two consecutive samples agree. A TSF write by the MAC breaks the one-bit
       rule, which the agreement rule covers.
     - 444 ps, half a core period, so skew cannot make two mixed samples agree
   * - Overflow and drain requests, phy_clk and core_clk
     - Toggle handshake
     - Core period in both directions. The drain acknowledge into phy_clk shares the read pointer's bound.
   * - Resets into other domains
     - ``ftm_reset_sync``, synchronous assertion and release at the output
     - Destination period
   * - core_clk and ctl_clk
     - None, one timing domain
     - Timed paths

Every bound is a ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on the same paths.
No bound is longer than the shorter of the destination period and the shortest time between two changes
at the source, because a Gray-coded pointer crosses safely only while the skew between its bits stays
below the time between two pointer changes. The longest bound, one mac_clk period, is 2.083 ns.


Floorplan
=========

The die is 273.024 x 170.64 um, and the core is inset by 1.08 um on every side (270.864 x 168.48 um).
The core is 1.6 times as wide (west to east) as it is tall, and it was sized at the first synthesis for
52% starting utilization by cells and macros, as derived under Budgets, Outline.

The fabric's through bus runs in a band about 26 um tall along the south edge, across the whole width.
Its pins are on M4 and M6 on the west and east edges within the band. The 576 pins of one edge take 61%
of the 947 tracks that the band offers on those layers (541 on M4 at 48 nm pitch, 406 on M6 at 64 nm).
Stage-1 flops sit in a column at the input end of each direction and stage-2 flops at the output end. The
nets between them run on M4 and M6 with repeaters that the floorplan script places at a fixed pitch.
fab_clk enters at the middle of the south edge and fans out to both ends as a balanced tree, because each
of these flops is a port register and must stay within 50 ps of the mean arrival. The band is a hard
placement blockage for all cells except these classes, which the scripts find by query: the fab flops,
the buffers at the fab ports, the repeaters, and the fab_clk and scan_en buffers that serve them. The PHY
pins on the south edge cross the band on M5 and M7.

Above the band the data flows north. The ingress FIFO, the weight RAM and the window sit just above the
band under the PHY pins. The IFFT follows, stages 1 to 3 beside their four register files, then stages 4
to 9. The first-path banks, the time base and the session RAMs lie further north, and the report FIFO,
``ftm_mac_if`` and ``ftm_regs`` sit against the north edge under the MAC pins (east half) and the AXI
pins (west half). Macros are placed at the core edges or in columns outside the band, oriented R0 or MY
so that their M4 pin edge faces the logic that uses it, with channels wide enough for pin escape and hold
buffers. The scripts find macros, port groups and register groups by query.


The core_clk and core_rst_n pins sit in the west half of the north edge beside ctl_clk, because the two
trees are balanced to each other. fab_rst_n sits beside fab_clk.

.. list-table:: Pins by side
   :header-rows: 1
   :widths: 18 58 10 14

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``fab_req_in[287:0]``, ``fab_rsp_out[287:0]``, within the band
     - 576
     - M4, M6
   * - East
     - ``fab_req_out[287:0]``, ``fab_rsp_in[287:0]``, within the band
     - 576
     - M4, M6
   * - South
     - ``phy_*``, phy_clk, phy_rst_n, and fab_clk and fab_rst_n at the middle
     - 70
     - M5, M7
   * - North, east half
     - ``mac_*``, mac_clk, mac_rst_n
     - 199
     - M5, M7
   * - North, west half
     - ``axi_*``, irq, ctl_clk, ctl_rst_n, core_clk, core_rst_n, ``scan_*``
     - 161
     - M5, M7

Power grid
----------

M1 to M7 carry signals and M8 and M9 carry power. The M1 and M2 rails follow the rows, 0.54 um apart,
so a rail of one net comes every 1.08 um. M9 straps 1.0 um wide run north to south with a VDD and a VSS
strap every 4.32 um, and each rail is joined to every strap of its net by a via stack through M3 to M8.
M8 straps 0.24 um wide lie on rails of their own net every 10.8 um, where the rails' stacks join them to
the M9 straps. Beside a macro a strap ends over the M8 pad of its rail's last stack, so that the M8
outline has no edge under the 40 nm minimum feature length. The SRAMs' M4 supply pins reach the straps above them through stacks of four cuts a level.

The first grid joined 1.6 um straps every 8.64 um to the rails with stacks as wide as the strap. Their
pads took 40 of the 100 M3 tracks under a strap, were wider than M7 allows, and broke the V8 spacing
rule, so routing never closed. The stacks are now narrow by construction: two cuts a level, 0.1 um apart,
with the M3, M4, M5 and M7 pads on the routing grid and every pad under 0.16 um. A stack takes five of
the 83 M3 tracks under its strap, over 28 nm of every 0.54 um.

The strap pitch comes from the drop budget. With every M9 strap held at the supply, the drop is that of
the stacks and of the rails between them. At the wider pitch the rows that start beside the ingress
FIFO had their first stack dropped at the macro's edge and were fed from a strap 7 um away, which gave
3.21% on VSS. At 4.32 um no point of a rail is more than 2.16 um from a stack of its net, and the offset
puts a VSS strap over those row starts. The largest drop is then at the SRAMs, which draw their own
power and the 4 mW assumed for each through the 18 to 38 stacks that reach them. The block's drop is
its share of the SoC's budget (2.5% of the 3%, the Dalaman-FTM integration notes, Power).

Clock trees
-----------

Each clock has its own tree from its pin, built after placement with SLVT buffers (BUFx16f at the root,
BUFx12 below) and wires estimated on M5. At 1.0 core_clk has 6,340 free sinks and 16 clock gates, and 1.1
adds the two pending-table gates and nine SRAM gates (Power, Gates in the clock tree). Its tree has
six H-tree levels above the leaves and at least seven buffers from the pin to a register, which gives a
mean arrival of about 280 ps and a latest of about 360 ps at SS from the pin in the west half of the
north edge. The clock gates hang on taps of the register tree chosen by arrival, so that each gated
group's mean comes near the free registers' mean, rather than on a tree of their own. The SRAM clock pins
are taken off before the tree is built. Each macro's clock pins then hang behind a BUFx12 of their own,
placed at the first clock pin, on the branch of their own clock whose arrival puts them about 20 ps ahead
of the register mean; a move that leaves a macro further from that lead is taken back. The buffer keeps
the macro's 50 fF of clock pins off the branch: hung straight on a branch 40 um away, the IFFT stage 3
RAM had slowed seven leaves of that gated tree to 220 ps of slew at SS. A macro that still leads by less
than 12 ps after that search lacks the buffer's own delay, about 20 ps at SS, on a tree with no earlier
branch: phy_clk's tree is two levels deep. Its pins then hang straight on the buffer's branch, and the
buffer goes, where that brings the lead nearer 20 ps; otherwise the buffer keeps the pins, and the eight
branches nearest the target and up to three above the macro's own are each tried with the buffer on them
and measured. A branch that leads by more than 38 ps is tried again behind a pad buffer (BUFx12) at the
branch. A lead of 10 to 38 ps, nearest 20 ps, is kept before any other, since routing and the steps after
the hang lowered leads by up to 10 ps. Once the tree stage's timing repair and legalization are done,
each macro's lead is read again, and one outside 6 to 37 ps that hangs behind a buffer or gate of its own
gets the same search once more, before a last legalization. An SRAM behind a clock gate can
only take a branch of the gated tree, so its lead follows that tree: on the stage gates' two- and
three-level trees one level up is more than 30 ps earlier, which the pad buffer bridges. ctl_clk's tree is padded at its root
with four buffers to core_clk's mean. A band flop whose fab_clk leaf buffer stands more than 60 um away
(across the band) moves to the nearest leaf that drives five or more band flops, if that leaf is less
than half as far, and a flop on a leaf that drives fewer than five moves to a nearer one; no leaf takes
more than four. The tree builder had left flops at the east end on a leaf at the west end. The
through-bus stage-2 flops then hang behind one buffer on each fab_clk leaf, so stage 1 is clocked ahead
of the fab_clk mean for its input hold and stage 1 to stage 2 gains the step for setup. A fab_clk buffer
whose sinks see more than 60 ps of slew at SS takes the next larger size. Last, each run of band flops
that a scan chain passes straight in one end of the band is stitched again in order of clock arrival at
FF, latest first, so that no link inside the band launches before it captures; band nets take no hold
buffer.

After detailed routing, a threshold-swap ECO (``flow/eco.tcl``) reads slack on the extracted wires and
moves cells on setup-short paths one flavour faster and cells on paths with less than 4 ps of hold one
flavour slower, where 5 ps of setup stays. Its extraction gives the vias the platform's resistance, and
its SPEF is read for each corner, so that it reads hold as the sign-off command does; the 4 ps cover what
difference is left. A band cell takes no new cell and no move, but may go one flavour slower for hold.
A capture register still short of the hold margin then goes one flavour faster, band registers
included, because a faster register has a shorter hold time (SDFHx1 from LVT to SLVT gains 2.4 ps at D
at FF). The swap stands where it raises the worst hold over the register's inputs and the paths through
its outputs, and a register that it drives goes faster with it where that link would otherwise fall.
Then SLVT cells with at least 40 ps of setup slack go to LVT, most slack first, until SLVT is 27% of
the logic cells, within the 28% that the requirements allow; a recovered cell goes back where a path
through it falls under 20 ps of setup slack or the net it drives passes 90% of the slew limit at either
corner. Registers, band cells and the clock tree keep their flavour here. Last, the driver of a net with
a pin over 95% of the 320 ps slew limit at either corner goes one flavour faster where the hold margin
stays. The flavours share outline and pins, so no wire changes. Slew repair at global route keeps 20%
under the limit and capacitance repair 10%, for the same reason: with 10% for slew, one session net
read 328.1 ps at FF in sign-off in the first 1.1 layout, behind a driver with no faster flavour.

A margin alone does not hold a net whose wire sets its slew. In the third 1.1 run, one session net of 85
loads, a BUFx10 at the foot of a 30 um column, read 344.4 ps at FF in sign-off, 114 ps of it wire delay,
where a global-route estimate of the same database read 224 ps; a neighbour of 72 loads read 306 ps
against 213, while nets that the estimate put at 240 to 265 ps came out under 215 ps. The estimate does
not rank such nets, and a larger driver does not shorten the wire. So, in the global-route stage, right
after its design repair, every buffer-driven net of 64 loads or more keeps its nearer half of loads and
hands the farther half to a new buffer of the same cell at those loads' centre; the stage's incremental
global route, legalization and timing repair follow. On that run's tree database this split 27 nets.
Clock nets, nets with a port, held nets and nets that touch a multiplier cell or the band are left out,
as the hold fence leaves them.


Budgets
=======

Stage time
----------

A core_clk stage at SS (0.63 V, 100 C) has about 700 ps for logic and wire:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Left, ps
   * - Period
     - 888.9
     - 888.9
   * - Setup uncertainty, 3%
     - -26.7
     - 862.2
   * - OCV derate, 5% of the rest
     - -43.1
     - 819.1
   * - Scan flop clock-to-output and setup at SS, estimate
     - about -120
     - about 700

A radix-4 Booth tree for the 19 x 17 product has 9 partial-product rows. With its 36-bit add it needs
about 900 ps in RVT. The tree is therefore registered in carry-save form and the add has its own stage.
The time-base counter's 96-bit add is a one-cycle loop and is split into segments with registered
carries. The TSF Gray-to-binary conversion is a parallel-prefix XOR followed by a register.

Latency
-------

From the last tone leaving the ingress to the last report word written, the specification's limit is
1,300 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Core cycles
   * - Window pipeline
     - 8
   * - IFFT drain, the 512-slot flush block plus about 70 pipeline registers
     - 582
   * - Magnitude, write, threshold
     - 10
   * - Search of the last chain, 128 words
     - 132
   * - Fraction, three reads and an iterative divide
     - 30
   * - ToA and chain selection
     - 8
   * - Pairing, record read-modify-write, RTT, filter
     - 25
   * - Report, four words
     - 4
   * - Total
     - 799

This holds when the frame's descriptor has arrived by the last tone, and it does not depend on what the
PHY sends afterwards. The testbench prints ``FIGURE report_latency_cycles N``, the largest over a run.

Frame time
----------

At its maximum rate of 7 words in 8 phy_clk cycles, the PHY sends the 1,024 tone words of a frame in
1,024 × 8 / 7 = 1,170 phy_clk cycles, or 1,828.6 ns. That is about 2,057 core cycles, and the core,
taking one tone per cycle, needs 2,048 of them. The frame time is set by the PHY, and the specification's
limit is 2,100. It is measured at the ingress read side. FRAME_CYCLES holds the largest count of core
cycles from the cycle in which the window takes tone word 0 of a received frame to the cycle in which it
takes tone word 1,023, over complete frames. The workload run sends frames 1 us apart, reads FRAME_CYCLES
at its end and prints ``FIGURE frame_cycles N`` with the value read. Before release 1.2 the bench took
the figure from the PHY model's pace instead. The 1 us gap is 1,125 core cycles and covers the 512-cycle
flush block, so the ingress FIFO starts each frame empty.

Outline
-------

The outline is sized from the synthesized design. The table counts the standard cells of each top-level
unit in the synthesis of commit 7660eae (ORFS Yosys with the flow's settings, SRAMs as black boxes), from
its statistics report. Each unit includes its own clock gates, synchronizers and SRAM wrappers, and
``ftm_top`` holds the nine reset synchronizers. Area is the cells' Liberty area as Yosys reports it. The
plan's estimate stands beside each unit.

.. list-table:: Cells by unit, synthesis of commit 7660eae
   :header-rows: 1
   :widths: 24 14 14 16 10 22

   * - Unit
     - Cells
     - Flip-flops
     - Area, um2
     - SRAMs
     - Plan, cells
   * - ``ftm_ifft``
     - 72,705
     - 6,974
     - 8,965.1
     - 4
     - 21,000
   * - ``ftm_timebase``
     - 15,144
     - 2,456
     - 1,995.5
     - 0
     - 4,500
   * - ``ftm_session``
     - 14,957
     - 2,400
     - 1,932.4
     - 2
     - 5,000
   * - ``ftm_firstpath``
     - 7,465
     - 795
     - 908.4
     - 4
     - 6,000
   * - ``ftm_window``
     - 5,245
     - 606
     - 656.6
     - 1
     - 2,000
   * - ``ftm_regs``
     - 4,214
     - 630
     - 515.9
     - 0
     - 3,000
   * - ``ftm_fab_pipe``
     - 3,584
     - 1,152
     - 507.8
     - 0
     - 3,000
   * - ``ftm_mac_if``
     - 2,092
     - 534
     - 291.9
     - 1
     - 2,500 with the ingress
   * - ``ftm_ingress``
     - 1,520
     - 397
     - 214.7
     - 1
     -
   * - ``ftm_top``
     - 119
     - 36
     - 17.5
     - 0
     - 1,000 with clock gates and test
   * - Total
     - 127,045
     - 15,980
     - 16,005.7
     - 13
     - 48,000

The cells take 16,005.7 um2 and the 13 SRAMs 7,560.8 um2 (their outlines are under Memories), 23,566.5
um2 in all. At 52% that needs a core of 45,320 um2, or 269.3 x 168.3 um at 1.6 to 1. The core as built
is 270.864 x 168.48 um (45,635.2 um2, 624 rows of 0.27 um by 5,016 sites of 0.054 um). It was sized at
the first synthesis of the full design and holds the synthesis of 7660eae at 51.6%. With 1.08 um on
every side the die is 273.024 x 170.64 um (46,588.8 um2).

The design is 2.6 times the plan's estimate of 48,000 cells. Most of the difference is in the IFFT, where
each of the 21 radix-4 Booth multipliers maps to about 1,900 cells and the unit takes 72,705 cells
against 21,000. The time base and the session unit are each about three times their estimates.

The IFFT length was to be set at the first synthesis to come nearest the estimate (512 planned, 256
accepted). At 256 points the first stage would go, with its delay-line control, its butterfly, its
rotator with three multipliers and its 256-entry twiddle table. That is 11,080 cells in the synthesis of
7660eae, and it would leave 115,965 cells, still 2.4 times the estimate. The length therefore stays at
512. It keeps the 13 SRAMs of the plan, the first stage's two delay-line register files among them, and
the full response span of 512 taps (3.2 us at 6.25 ns a tap), which 256 points over every eighth tone
would halve.

Hold
----

Setup is closed at SS and hold at SS, TT and FF, in both modes, with hold buffers under 10% of the
standard-cell area. Three groups of paths need added delay at FF:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Handling
   * - core_clk to ctl_clk
     - The ctl_clk tree is padded at its root to the core_clk latency. Hold that remains is fixed at the
       ctl-side registers in the register area.
   * - Two-clock register files on core_clk
     - Both clock pins of each IFFT register file hang on one tree leaf. SRAM clock pins are scheduled
       ahead of the registers that feed them by at most 40 ps at SS (about 20 ps at FF), which with the
       feeding flop's clock-to-output covers their 50 ps input hold. HB1xp67 cells go only on SRAM pins
       that still fall short.
   * - Scan shift between trees
     - Chains stay within one clock tree where they can, with a lockup latch at each change of tree, and
       no chain ends on a synchronizer's first stage. Delay goes on scan inputs and near the receiving
       pins.

Hold delay stays off the IFFT multiplier paths, which are short of setup slack at SS, and out of the
through-bus channel.


Power
=====

Where the power goes
--------------------

Release 1.0 draws 147.59 mW at TT on the bench's workload run, by the sign-off power check of its rebuild
(Dalaman-FTM run records, Power at release 1.0). Of that, 52.0 mW is the specification's 4 mW for each of
the 13 SRAMs, which the check adds and no design change moves. The rest, 95.59 mW, is the instances' own
power. The SRAMs take 43.0 mW of it, and nearly all of that is internal power on their clock pins: the
macros' Liberty charges the same energy on every clock edge whether the port is enabled or not, so each
core_clk macro draws about 3.03 mW whatever it does. The logic takes the other 52.6 mW: the clock network
about 17.5 mW, the registers 18.6 mW and the combinational cells 16.5 mW, with 2.2 mW of leakage in all.

The target for release 1.1 is 132 mW on the same workload, at the same function, ports, timing targets
and outline. The saving has to come from the 95.59 mW, so it must be at least 15.6 mW. An idle macro
clock edge is the largest waste, so we gate the SRAM clock ports first and then the register groups that
idle. The IFFT multipliers and the through-bus band keep their 1.0 form.

SRAM clock gates
----------------

Each SRAM port that idles on the workload gets a clock gate of its own, an ``ftm_clock_gate`` in the
unit beside the macro, whose output drives that one port's clock pin and nothing else. The gate's enable
is the port's own access enable (``ce`` of a single-port RAM, ``wen`` or ``ren`` of a register-file
port) ORed with the inverted reset of the port's domain, and its test enable is ``scan_en``. A two-clock
macro is gated on each port by its own side's enable and reset. The access enables are registers already,
because every SRAM input comes straight from a register, so the enable is settled a whole cycle before
the edge that it lets through. Software accesses to the weights and the session records set the same
enables, so they are clocked as before.

The gate changes no function. A port that is not enabled ignores its clock edge, and a port that gets no
edge does the same: it writes nothing and its read data holds its last value. In reset the gates are
open, as every gate in the design is, and in ``shift`` ``scan_en`` opens them, so that the macros see the
same edges as in 1.0 whenever the enable itself could be wrong.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 30 9 9

   * - Port
     - Clock
     - Enable
     - Gate
     - Access share
     - Saving, mW
   * - Weight RAM
     - core_clk
     - ``ram_ce``
     - ``u_window/u_weights_gate``
     - 20.6%
     - 2.38
   * - First-path RAM 0 to 3, each
     - core_clk
     - ``ram_ce[i]``
     - ``u_firstpath/g_ram[i].u_gate``
     - 4.7%
     - 2.86
   * - Session records, bits 127:0
     - core_clk
     - ``ram_ce``
     - ``u_session/u_record_low_gate``
     - 1.4%
     - 2.96
   * - Session records, bits 255:128
     - core_clk
     - ``ram_ce``
     - ``u_session/u_record_high_gate``
     - 1.4%
     - 2.96
   * - Ingress FIFO, read port
     - core_clk
     - ``ren``
     - ``u_ingress/u_read_gate``
     - 18.4%
     - 2.44
   * - Report FIFO, write port
     - core_clk
     - ``wen``
     - ``u_mac_if/u_write_gate``
     - 0.3%
     - 2.99

The access share is the port's accesses over its clock's edges in the workload run, and the saving is
(1 - share) times the port's 3.03 mW less about 0.03 mW for the gate and its buffer (Dalaman-FTM run
records, Power at release 1.0). The SRAM gates come to about 25.1 mW.
Six ports stay on their ungated clocks. The ingress FIFO's write port hangs on the root net of
phy_clk's two-level tree, and the report FIFO's read port on the root net of mac_clk's tree, 27 ps
ahead of the mac_clk registers at SS in 1.0. Neither tree has an earlier branch from which a gate could
keep the port's clock lead: an ICGx1 in front of the report FIFO's buffer adds about 42 ps at SS, which
would put the port about 15 ps behind its registers and take about 20 ps from its input hold at FF. The
two ports are worth about 1.7 and 1.3 mW. The four IFFT register files already sit behind their stage
gates, which are open in about 46% of the workload's cycles. A second gate in series there would buy at
most the idle share of stage 1's two banks, about 2.7 mW, and would cost the clock lead that these macros
need for their input hold.

Register groups
---------------

The entry registers of the session unit's two pending tables (keys, data, order and ages: 1,308 flops in
the event table and 316 in the descriptor table) change only on an insert or an age tick. They sit behind
one gate in each table whose enable is (insert | tick | ~rst_n). On the workload the event table's
registers change in 0.09% of the cycles and the descriptor table's in 0.36%, so the two gates save up to
3.4 and 0.9 mW. The insert is decoded from the session
state register and a registered lookup, one AND deep, and the tick from the age prescaler, so the enable
is settled well before the gate's clock edge even though the gate's clock runs ahead of its registers.
The valid bits and the registered lookup stay on the free clock.

With the SRAM gates that makes about 29.4 mW, which puts the workload at about 118 mW, 14 mW under the
target. Further groups idle too, the time base's loop, scaling and event registers above all (up to
5.0 mW), but they are left on the free clock in this release: the target is met without them, and each
gate adds a branch to balance in the tree and an enable path to close at SS. The IFFT, the window
while a frame streams, the picosecond counter and the TSF synchronizer run on every cycle.

Gates in the clock tree
-----------------------

A gate in front of a macro adds its own delay to the macro's clock path. In 1.0 each macro hung behind a
BUFx12 on the branch that put its pins 4 to 23 ps ahead of its clock's register mean at SS, and that lead
helps the macros' 50 ps input hold at FF. An ICGx1 driving a macro's 25 fF clock pin itself would take
about 216 ps at SS with about 430 ps of slew, beyond the macro's clock table and the slew limit. The
BUFx12 therefore stays, behind the gate, and the flow takes the gate as a macro gate, not as a register
gate: the gate's clock pin is taken off before the tree is built, and after the tree the gate and its
buffer are placed at the macro's first clock pin and hung on the branch whose arrival, measured through
the gate and the buffer, puts the pins 0 to 40 ps ahead of the register mean, aiming at 20 ps. That
branch lies one or two tree levels earlier than in 1.0, often far from the macro, so the gate's clock
pin hangs behind a tap buffer that stands at the branch's nearest load and drives the wire to the gate,
as the register gates' taps do. Hung straight on those early branches, the gates' wires loaded the trunk:
in the first trial six gates went onto one level-1 net of core_clk, and each gate that was moved shifted
the macros already placed by up to 25 ps. A gated macro never hangs on a gate output without its buffer,
and one whose lead lies outside 10 to 38 ps after the passes gets the measured branch search, repeated
until every gated macro is inside. The register-group gates of the pending tables are balanced inside
the register tree as the other register gates are.

The enable of an SRAM gate is a register on the macro's own clock, and the gate's clock arrives ahead of
that register by the macro's lead plus the delay of the gate and its buffer, about 140 ps at SS in the
worst case. The path is one register and one OR gate, so the 700 ps of a core_clk stage cover it. A
register-group gate's clock comes up to about 205 ps ahead of the latest register that drives its
enable, which leaves about 500 ps for the five or so gates of the table enables.

Scan
----

In 1.0 ``scan_en`` reached only the IFFT and the first-path unit. A gate whose test enable is low during
shift follows an enable decoded from flops that are themselves shifting, so its registers or its macro
would miss shift edges and every chain through them would break. ``ftm_ingress``, ``ftm_window``,
``ftm_session`` and ``ftm_mac_if`` therefore gain a ``scan_en`` input, which ``ftm_top`` connects to the
port. No other port of a unit or of the block changes.
