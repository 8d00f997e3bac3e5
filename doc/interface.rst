=====================================
Dalaman-FTM interface specification
=====================================

Dalaman-FTM takes the PHY's channel estimates on a 64-bit stream, exchanges descriptors and reports with
the MAC, and is controlled over AXI4-Lite. A 2 x 288-bit fabric link passes through it from edge to edge.
Each interface runs on its own clock, and each clock has its own reset. This document gives what is seen
at the ports and registers, including the outcome wherever two requests meet on one address or resource.
How the block computes its results is given in the Dalaman-FTM specification.


Ports
=====

All resets are active low and asserted asynchronously. Their release is synchronized inside the block. A
transfer on a valid/ready interface happens in a cycle where both are high, and the sender holds its data
while valid is high and ready is low.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 24 6 6 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.125 GHz from the SoC PLL, datapath
   * - ``ctl_clk``
     - in
     - 1
     -
     - 562.5 MHz, core_clk divided by two outside the block, edge-aligned to it
   * - ``phy_clk``
     - in
     - 1
     -
     - 640 MHz from the PHY, asynchronous
   * - ``mac_clk``
     - in
     - 1
     -
     - 480 MHz from the MAC, asynchronous
   * - ``fab_clk``
     - in
     - 1
     -
     - 1.0 GHz from the fabric, asynchronous
   * - ``core_rst_n``, ``ctl_rst_n``, ``phy_rst_n``, ``mac_rst_n``, ``fab_rst_n``
     - in
     - 1 each
     - asynchronous
     - Reset of the clock of the same name

.. list-table:: PHY stream
   :header-rows: 1
   :widths: 24 6 6 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``phy_valid``
     - in
     - 1
     - phy_clk
     - A word is present. There is no ready, the PHY cannot be stalled.
   * - ``phy_sof``
     - in
     - 1
     - phy_clk
     - The word is a header
   * - ``phy_data``
     - in
     - 64
     - phy_clk
     - Header or tone word

.. list-table:: MAC
   :header-rows: 1
   :widths: 24 6 6 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mac_desc_valid``
     - in
     - 1
     - mac_clk
     - Descriptor present
   * - ``mac_desc_ready``
     - out
     - 1
     - mac_clk
     - Descriptor accepted in this cycle if valid
   * - ``mac_desc_data``
     - in
     - 64
     - mac_clk
     - Descriptor
   * - ``mac_rpt_valid``
     - out
     - 1
     - mac_clk
     - Report word present
   * - ``mac_rpt_ready``
     - in
     - 1
     - mac_clk
     - The MAC takes the word
   * - ``mac_rpt_last``
     - out
     - 1
     - mac_clk
     - The word is word 3 of its report
   * - ``mac_rpt_data``
     - out
     - 64
     - mac_clk
     - Report word
   * - ``mac_tsf_gray``
     - in
     - 64
     - mac_clk
     - TSF in microseconds, Gray-coded

.. list-table:: AXI4-Lite and interrupt
   :header-rows: 1
   :widths: 24 6 6 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - ctl_clk
     - Write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - ctl_clk
     - Write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - ctl_clk
     - Write data handshake
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - ctl_clk
     - Write data and byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - ctl_clk
     - Write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ctl_clk
     - OKAY (2'b00) or SLVERR (2'b10)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - ctl_clk
     - Read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - ctl_clk
     - Read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - ctl_clk
     - Read data handshake
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - ctl_clk
     - Read data, OKAY or SLVERR
   * - ``irq``
     - out
     - 1
     - ctl_clk
     - Interrupt, level, from a register

There are no ``axi_awprot`` and ``axi_arprot`` ports. The AXI ports and ``irq`` are timed on ctl_clk
itself.

.. list-table:: Through bus
   :header-rows: 1
   :widths: 24 6 6 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fab_req_in``
     - in
     - 288
     - fab_clk
     - Request link, west edge
   * - ``fab_req_out``
     - out
     - 288
     - fab_clk
     - ``fab_req_in`` two fab_clk cycles later, east edge
   * - ``fab_rsp_in``
     - in
     - 288
     - fab_clk
     - Response link, east edge
   * - ``fab_rsp_out``
     - out
     - 288
     - fab_clk
     - ``fab_rsp_in`` two fab_clk cycles later, west edge

.. list-table:: Test
   :header-rows: 1
   :widths: 24 6 6 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - all clocks, 100 MHz
     - Shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode, makes each reset synchronizer pass its reset input straight through
   * - ``scan_in``
     - in
     - 24
     - all clocks, 100 MHz
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - all clocks, 100 MHz
     - Scan chain outputs, tied low until the chains are stitched

``scan_en`` and ``scan_mode`` are low in functional operation.


PHY stream
==========

A frame is a header word, marked by ``phy_sof``, followed by its tone words. A received ranging frame
(type 8'h01) has 1,024 tone words, chain 0 first, each chain 256 words in bin order. A transmitted frame
(type 8'h02) is the header alone. A header of any other type is treated like a transmitted frame without
tones. It advances the count extension and gives no event.

.. list-table:: Header word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:56]
     - Frame type
   * - [55:48]
     - PHY sequence number
   * - [47:0]
     - Start sample count, 160 MHz samples of 6,250 ps

.. list-table:: Tone word w of a chain
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [15:0]
     - I of bin 2w, signed
   * - [31:16]
     - Q of bin 2w, signed
   * - [47:32]
     - I of bin 2w+1, signed
   * - [63:48]
     - Q of bin 2w+1, signed

For example, the header 64'h012A_0000_00F4_2400 is a received ranging frame with sequence number 0x2A
that starts at sample 16,000,000, which is 100 ms on the sample clock. Tone word 3 of chain 1 is the
260th tone word of the frame and holds bins 6 and 7.

The PHY sends at most 7 valid words in any 8 consecutive phy_clk cycles. It leaves at least 1 us between
the last word of a received frame and the header of the next received frame. Transmitted-frame headers
may come at any time between frames, within the header rate given under Where requests meet, Header and
descriptor rates. A received-frame header is presented at the port exactly RX_DELAY after the sample that
its count names. RX_DELAY is fixed by the PHY and written to the RX_DELAY register by software.


MAC interface
=============

Descriptors
-----------

.. list-table:: Descriptor
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:62]
     - Kind. 0 names a frame, 1 carries a peer timestamp, 2 and 3 are reserved
   * - [61:60]
     - Slot, 0 to 3 for t1 to t4
   * - [59:52]
     - Session
   * - [51:49]
     - 0
   * - [48]
     - New exchange, clear the valid mask before storing
   * - [47:40]
     - Kind 0, PHY sequence number of the frame. Kind 1, 0
   * - [39:32]
     - 0
   * - [31:0]
     - Kind 1, the peer's time in ps (low 32 bits). Kind 0, 0

As an example, an access point that responds to a ranging request names its own transmitted frame as t1
and the received acknowledgement as t4 with kind 0 descriptors, and passes the peer's t2 and t3 with kind
1 descriptors. Once the fourth time of an exchange is stored, the report carries the RTT.

Reports
-------

A report is four 64-bit words. ``mac_rpt_valid`` stays high from word 0 to word 3, and ``mac_rpt_last``
is high on word 3. Valid falls inside a report only when a reset cuts it short, and the next word
presented after that is always a word 0.

.. list-table:: Report word 0
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:60]
     - Kind. 1 timestamp, 2 peer timestamp stored, 3 descriptor error
   * - [59:52]
     - Session
   * - [51:50]
     - Slot
   * - [49:48]
     - 0
   * - [47:40]
     - PHY sequence number
   * - [39:36]
     - Chains that detected a path
   * - [35:34]
     - First chain
   * - [33]
     - Received frame
   * - [32]
     - RTT valid
   * - [31:28]
     - Valid mask after the update
   * - [27:16]
     - Session error count
   * - [15:0]
     - 0

.. list-table:: Report words 1 to 3
   :header-rows: 1
   :widths: 10 16 74

   * - Word
     - Bits
     - Field
   * - 1
     - [63:0]
     - Kind 1, the event time in ps. Kind 2, the peer value, zero-extended. Kind 3, 0
   * - 2
     - [63:0]
     - Kind 1, the TSF latched with the frame's header. Otherwise 0
   * - 3
     - [63:32]
     - RTT in ps if RTT valid, else 0
   * - 3
     - [31:0]
     - Range filter state after the update


A kind 2 report has sequence, chains, first chain and received frame at 0. A kind 3 report carries the
descriptor's session, slot and bits [47:40], the record's valid mask unchanged, the error count after its
increment, RTT valid at 0 and the record's filter state. Chains, first chain and received frame are 0.

When the mask reaches 4'b1111, the report shows RTT valid = 1 and a mask after update of 4'b0000, because
the mask is cleared for the next exchange.

TSF
---

``mac_tsf_gray`` is registered in mac_clk and sampled by core_clk. A new value is used once two
consecutive core_clk samples agree. A TSF write by the MAC changes many bits at once, and the block then
latches either the old or the new value, not a mix.

The TSF latched with a header (report word 2) is the value that ``mac_tsf_gray`` held 5 to 6 core cycles
plus up to one mac_clk cycle before the core cycle that gives the header its time (Dalaman-FTM
specification, Time base), that is 4.4 to 7.4 ns before it.


Session record
==============

A record is eight 32-bit words. Software reads and writes them through SESSION_SELECT and SESSION_WORD0
to SESSION_WORD7.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Word
     - Bits
     - Field
   * - 0
     - [31:0]
     - Peer address [31:0]
   * - 1
     - [15:0]
     - Peer address [47:32]
   * - 1
     - [31:16]
     - Parameters [15:0]. Bits [3:0] are the filter shift a, the rest are software's
   * - 2
     - [15:0]
     - Parameters [31:16], software's
   * - 2
     - [27:16]
     - Error count, saturating at 4,095
   * - 2
     - [31:28]
     - Valid mask, bit s set when slot s holds a time of the current exchange
   * - 3
     - [31:0]
     - Range filter state, signed ps
   * - 4 to 7
     - [31:0]
     - t1 to t4, low 32 bits of the time in ps


No reset clears the session records or the weight RAM. A core reset is the recovery for the datapath,
after a watchdog for example, and the records hold software's configuration, which it expects to find
afterwards, as it does the weights. Software therefore does nothing to the records after a core reset.
An exchange in flight loses its pending entries and starts again with the next descriptor that has the
new-exchange bit set. The contents are unknown after power-up, so software writes all weights and the
records it uses before it enables traffic. A record whose filter state is 0 takes the next RTT as its
state.


Registers
=========

Registers are 32 bits wide at byte addresses. AXI allows one outstanding read and one outstanding write.
The write address and write data may arrive in either order, and a write completes when both have
arrived. A register byte whose strobe is 0 keeps its value. A write to the weight or session window with
``axi_wstrb`` other than 4'b1111 is applied as a read-modify-write of the 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46544D01
     -
   * - 0x004
     - CTRL
     - RW
     - 0x0
     - [0] loop_enable
   * - 0x008
     - STATUS
     - RO
     - see text
     - [0] core domain in reset
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0x0
     - [0] overflow, [1] framing, [2] report dropped, [3] descriptor aged, [4] event aged, [5] void
       frame, [6] header overrun, [7] header late
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x0
     - Same bits as IRQ_STATUS
   * - 0x014
     - THRESHOLD
     - RW
     - 0x0800
     - [15:0] thr_scale
   * - 0x018
     - RX_DELAY
     - RW
     - 0x0
     - [31:0] rx_delay_ps
   * - 0x01C
     - TX_OFFSET
     - RW
     - 0x0
     - [31:0] tx_offset_ps, signed
   * - 0x020 to 0x02C
     - CAL0 to CAL3
     - RW
     - 0x0
     - [31:0] calibration offset of chain 0 to 3, signed ps
   * - 0x030
     - LOOP
     - RW
     - 0x1601
     - [4:0] kp_shift, [12:8] ki_shift
   * - 0x034
     - AGE_LIMIT
     - RW
     - 0x0040
     - [15:0] age_limit, ticks of 1,024 core cycles, 0 disables aging
   * - 0x040
     - OVERFLOWS
     - RO, write clears
     - 0x0
     - [15:0] count
   * - 0x044
     - FRAMING_ERRORS
     - RO, write clears
     - 0x0
     - [15:0] count
   * - 0x048
     - REPORTS_DROPPED
     - RO, write clears
     - 0x0
     - [15:0] count
   * - 0x04C
     - EVENTS_AGED
     - RO, write clears
     - 0x0
     - [15:0] count
   * - 0x050
     - DESCRIPTORS_AGED
     - RO, write clears
     - 0x0
     - [15:0] count
   * - 0x054
     - VOID_FRAMES
     - RO, write clears
     - 0x0
     - [15:0] count
   * - 0x058
     - HEADERS_LATE
     - RO, write clears
     - 0x0
     - [15:0] count
   * - 0x05C
     - FRAME_CYCLES
     - RO, write clears
     - 0x0
     - [15:0] largest frame length, core cycles
   * - 0x060
     - TIME_LO
     - RO
     -
     - ps_now[31:0]. A read latches ps_now[63:32] into TIME_HI
   * - 0x064
     - TIME_HI
     - RO
     -
     - ps_now[63:32] as latched
   * - 0x068
     - LOOP_ERROR
     - RO
     -
     - Last phase error, signed ps
   * - 0x070
     - TSF_LO
     - RO
     -
     - tsf_now[31:0]. A read latches tsf_now[63:32] into TSF_HI
   * - 0x074
     - TSF_HI
     - RO
     -
     - tsf_now[63:32] as latched
   * - 0x080
     - SESSION_SELECT
     - RW
     - 0x0
     - [7:0] session
   * - 0x0A0 to 0x0BC
     - SESSION_WORD0 to 7
     - RW
     -
     - Word k of the selected record, through the session unit
   * - 0x400 to 0x7FC
     - WEIGHTS
     - RW
     -
     - Weight word n at 0x400 + 4n, bin 2n in [15:0] and bin 2n+1 in [31:16], unsigned Q1.15

LOOP resets to kp_shift = 1 and ki_shift = 22. The default THRESHOLD makes the threshold six times the
mean noise magnitude. STATUS[0] is 1 while the core domain's synchronized reset is asserted.

The seven counters count one per event and stop at 0xFFFF. IRQ_STATUS bits are set by the same events,
and ``irq`` is high, one ctl_clk cycle after the change, while any bit is set in both IRQ_STATUS and
IRQ_ENABLE. HEADERS_LATE counts the headers that had to wait at the window's input (Where requests meet,
Header and descriptor rates), and IRQ_STATUS[7] is set by the same event. FRAME_CYCLES holds a maximum,
not a count. It is the largest number of core cycles from the first to the last tone word of one received
frame leaving the ingress, over the complete frames since the core reset or the last write to it, and
stops at 0xFFFF. An aborted frame is not counted. Reading TIME_LO and then TIME_HI gives one consistent
64-bit time, and TSF_LO and TSF_HI likewise.

An unmapped address reads 0 with OKAY, and a write to it is ignored with OKAY. The weight and session
windows, the seven counters, FRAME_CYCLES, TIME_LO, TIME_HI, LOOP_ERROR, TSF_LO and TSF_HI answer SLVERR
and do nothing while the core domain is in reset. Every other register keeps working during a core reset.


A write to ID, STATUS, TIME, LOOP_ERROR or TSF is ignored with OKAY. Reserved bits read 0 and ignore
writes. ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are ignored. A write to a counter clears it whatever
its data and strobes, and so does a write to FRAME_CYCLES. The seven event counters, FRAME_CYCLES and
LOOP_ERROR are kept in the core domain, so they answer SLVERR during a core reset and restart from zero
after it.


Where requests meet
===================

Weight RAM, software and the window
-----------------------------------


The window's own weight reads have priority. It reads one weight word per tone word, which leaves at
least one cycle in two free, and a software access waits at most two core cycles. A weight written while
a frame is being windowed applies to the tones read after the write, and the frame may use a mix of old
and new weights. Software writes the weights between received frames.

Session records, software and hardware updates
----------------------------------------------

The session unit performs a software access itself, as one step of its read-modify-write sequence. A
software write lands wholly before or wholly after any hardware update of the same record, and neither
undoes the other. A software read returns the word as it was before or after an update.


A software access waits for the hardware update in progress to finish. Events and expired descriptors
that wait at that moment go first, so that a paired event reaches its report within 25 cycles, and the
access is served at the first idle cycle after them. New descriptors are held off (``mac_desc_ready``
low) while an access waits. Within the header rate below, at most 4 events and 8 expired descriptors can
go first, so an access waits for at most 13 record updates, about 160 core cycles, and delays the next
update by the length of one access. Each 32-bit access is atomic, but the eight words of a record are not read or written as one.
SESSION_SELECT is taken when the access is accepted on AXI.

AXI reads and writes together
-----------------------------


A read and a write in flight together are performed in either order. A read of the address being written
returns the old or the new value. Software that needs the new value waits for the write response. When
both go to core-side resources, the bridge serves them one at a time.

Register writes and hardware events
-----------------------------------


An IRQ_STATUS bit that is cleared by software in the same cycle as its event stays set, and the event is
not lost. A counter cleared in the same cycle as an event reads 1 afterwards, and FRAME_CYCLES written in
the same cycle as a frame's update holds that frame's length. IRQ_STATUS bits are set whether or not they
are enabled. A configuration register takes effect in the core from the core edge after the ctl_clk edge
that writes it. Which of the frames or events in flight at that moment see the old value and which the
new one is free. Software therefore changes THRESHOLD, RX_DELAY, TX_OFFSET, CAL0 to CAL3 and LOOP between
frames. AGE_LIMIT applies to all pending entries from the next age tick.

Descriptors and events
----------------------

Events come from the time base, one per received frame with a valid result and one per transmitted frame.
Kind 0 descriptors and events wait in two pending tables of eight entries each and pair by PHY sequence
number. A new entry pairs with the oldest waiting entry of the other table that has the same sequence
number. The outcome is the same whichever arrives first. Each pair gives one record update and one kind 1
report. Kind 1 descriptors do not wait and go straight to the record, giving a kind 2 report. A
descriptor of a reserved kind (2 or 3) is answered at once with a kind 3 report and increments the
session's error count. It is not counted in DESCRIPTORS_AGED.

An age tick comes every 1,024 core cycles, and an entry older than AGE_LIMIT ticks is removed. A removed
event is counted in EVENTS_AGED and sets IRQ_STATUS[4], with no report. A removed descriptor is reported
with kind 3, counted in DESCRIPTORS_AGED and sets IRQ_STATUS[3]. When a table is full, a new entry evicts
its oldest entry with the same outcome. A slot that already holds a time of the current exchange is
overwritten without an error.


An entry is removed at the (AGE_LIMIT + 1)-th tick after it entered its table. It waits more than
AGE_LIMIT × 1,024 and at most (AGE_LIMIT + 1) × 1,024 core cycles. An event and a descriptor with the
same sequence number that arrive in the same cycle pair with each other unless an older entry of either
table matches first. Two descriptors naming the same sequence number pair with two events in order of
arrival. A void frame gives no event, and its descriptor ages out.

Header and descriptor rates
---------------------------

The block is built for headers of any type in bursts of up to 4 header words back to back, and at most 4
headers in any 256 core cycles. Real traffic stays far below this. The PHY serves one radio, which sends
or receives one PPDU at a time and gives at most one header per PPDU, and the shortest PPDU, a legacy
preamble and SIG alone, lasts 20 us. Real headers therefore come at least 22,500 core cycles apart.

Within the bound, a header enters the time base's header queue without waiting, and its time has the
fixed latency from the port that the Dalaman-FTM specification gives under Time base. Beyond the bound, a
header can find the queue full. It then waits at the window's input, is counted in HEADERS_LATE and sets
IRQ_STATUS[7], and its time is late by its wait. Far beyond the bound, at about 170 transmitted-frame
header words back to back, the ingress FIFO overflows, which is counted in OVERFLOWS like any other
overflow.

Descriptors are paced by ``mac_desc_ready``, one per crossing handshake, which takes 5
mac_clk cycles (4 to 6 with the phase of the two clocks, and longer while the session unit is busy), and none is lost. At most 8 kind 0 descriptors wait for their events. A ninth evicts the
oldest, which is reported with kind 3 and counted in DESCRIPTORS_AGED. Events are held the same way. At
most 8 wait for their descriptors, and a ninth evicts the oldest, which is counted in EVENTS_AGED.

Full report FIFO
----------------

A report that finds fewer than four free words in the report FIFO is dropped, counted in REPORTS_DROPPED
and sets IRQ_STATUS[2]. Nothing stalls. Reports already in the FIFO are delivered unchanged.


The record update behind a dropped report is still written back. The record stays correct, and only the
MAC misses the report.

Ingress overflow and framing errors
-----------------------------------

An overflow is a valid word that arrives while the ingress FIFO is full, which happens only when the PHY
breaks its word rate or its 1 us gap, or sends headers far beyond the header rate. A framing error is a
``phy_sof`` word where a tone is expected, or a word without ``phy_sof`` where a header is expected. For an
overflow and for a ``phy_sof`` word where a tone is expected, the rest of the frame is dropped, the error is
counted (OVERFLOWS or FRAMING_ERRORS) and sets its IRQ_STATUS bit, and the core side discards its partial
frame and drains the FIFO through a toggle handshake. The drain empties the whole FIFO, so complete header
words that were still queued ahead of the bad word are lost too, and they are not counted. After an
overflow that can be every header in the FIFO. A ``phy_sof`` word where a tone is expected, within the word
rate, the 1 us gap and the header rate, loses at most the header words that the port took up to 2 phy_clk
cycles before it. Writing resumes at the next ``phy_sof`` word after that handshake has completed. With
phy_clk at 640 MHz, a ``phy_sof`` word taken 10 or more phy_clk cycles after the bad word starts a frame,
one taken 7 to 9 cycles after it may start a frame or be dropped, with the phase of the clocks and the
delay of the crossings, and earlier words are dropped without a count. The misplaced ``phy_sof`` word is
itself dropped. If the cut frame was a received frame whose header had reached the window, it gives a
void result and counts once in VOID_FRAMES, and a descriptor that names it ages out.

A word without ``phy_sof`` where a header is expected, that is right after a header of any type but 8'h01
or after the 1,024th tone of a received frame, is dropped, counted in FRAMING_ERRORS and sets its
IRQ_STATUS bit. Nothing is drained, so the frame before it is kept, and the next ``phy_sof`` word starts a
frame, even in the next phy_clk cycle.


Every error counts once. Words dropped while the write side waits for the next ``phy_sof`` are not
counted again, and this includes the words that follow a stray word without ``phy_sof``. A frame cut short
counts once in VOID_FRAMES even though the window and the time base both report it.

Header overrun
--------------

A received-frame header that finds the two-entry queue of headers waiting for their first-path result
full drops the oldest entry and sets IRQ_STATUS[6]. It has no counter. This happens only when the PHY
breaks its 1 us gap.


Resets
======

Every reset acts on its own domain, and a two-clock unit is reset on both sides when either of its
domains is in reset. Inside the block a reset asserts 1 to 2 cycles of each clock after its port falls
and releases 3 to 4 cycles after the port rises. No port accepts a transfer while the logic behind it is
in reset, and the PHY stream, which has no ready, drops its words instead.


Each reset input is held low for at least four cycles of the slowest clock that sees it (mac_clk for
core_rst_n and mac_rst_n, phy_clk for phy_rst_n, ctl_clk for ctl_rst_n, fab_clk for fab_rst_n).

.. list-table:: Ports during a reset of one domain
   :header-rows: 1
   :widths: 14 22 18 16 18 12

   * - Port
     - core_rst_n
     - ctl_rst_n
     - phy_rst_n
     - mac_rst_n
     - fab_rst_n
   * - PHY stream
     - Words dropped, not counted
     - No effect
     - Words dropped, not counted
     - No effect
     - No effect
   * - MAC descriptors
     - ``mac_desc_ready`` low
     - No effect
     - No effect
     - ``mac_desc_ready`` low
     - No effect
   * - MAC reports
     - ``mac_rpt_valid`` low, FIFO emptied
     - No effect
     - No effect
     - ``mac_rpt_valid`` low, FIFO emptied
     - No effect
   * - MAC TSF
     - Sampling goes on
     - No effect
     - No effect
     - TSF register held at 0
     - No effect
   * - AXI
     - Core-side resources answer SLVERR
     - Ready and valid outputs low
     - No effect
     - No effect
     - No effect
   * - ``irq``
     - Kept
     - Low
     - No effect
     - No effect
     - No effect
   * - Through bus
     - Forwards
     - Forwards
     - Forwards
     - Forwards
     - Reads zero

A core reset loses the frame in flight, the headers queued in the time base, the pending events and
descriptors and the reports not yet read. The session records and the weights are kept. The counter, the
loop and the count extension restart from zero. A report that the MAC was reading is cut short,
``mac_rpt_valid`` falling before ``mac_rpt_last``. A ctl reset returns the registers, counters (HEADERS_LATE and
FRAME_CYCLES included) and IRQ_STATUS bits to their reset values, LOOP_ERROR keeps its value, and the core
units carry on with the reset configuration. A phy
reset aborts a received frame in flight, which gives a void result. A mac reset loses the descriptor in
the crossing and the reports in the FIFO, cuts a report that is being read, and reports made while it
lasts are dropped and counted in REPORTS_DROPPED.


Events that occur during a ctl reset are not counted. A frame lost to a core reset is not counted in
VOID_FRAMES, because the units that would report it are in reset too. A software access that the bridge
has passed to the core side when core_rst_n asserts ends with SLVERR, and such a write may or may not
have taken effect. When ctl_rst_n asserts, AXI transfers in flight end without a response, and a weight
or session access already passed to the core side completes there and its acknowledge is ignored. The SoC
resets the AXI master together with ctl_rst_n. During a MAC reset TSF_LO and TSF_HI read 0 and events
latch a TSF of 0.


Both register stages of the through bus are cleared by the fabric reset, so ``fab_req_out`` and
``fab_rsp_out`` read zero (idle) from a few fab_clk cycles after ``fab_rst_n`` falls until two fab_clk
cycles after the synchronized reset is released. Outside a fabric reset they repeat their inputs two
fab_clk cycles later. Other resets do not touch the bus.

After a reset
-------------

Once a reset ends inside the block, each port works normally from its first cycle.

.. list-table:: First access after a reset ends
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Outcome
   * - core_rst_n
     - The ingress write side takes the first ``phy_sof`` word it sees after its own release, and drops
       earlier words without counting them. ``mac_desc_ready`` rises when both sides of the MAC interface
       are out of reset. An AXI access to the weights or a session word that reaches the bridge after its
       core side is released is served normally. An access accepted while STATUS[0] is 1 may still answer
       SLVERR, and software waits for STATUS[0] = 0. The TSF path has no reset and samples the MAC's TSF
       through a core reset, so TSF_LO reads the MAC's TSF from the first access.
   * - ctl_rst_n
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low until the release. An access
       presented in the first cycle after the release is accepted and sees the registers at their reset
       values.
   * - phy_rst_n
     - A ``phy_sof`` word presented in the first phy_clk cycle after the write side is released starts a
       frame normally. Words before it are dropped without counting.
   * - mac_rst_n
     - A descriptor presented in the first cycle after ``mac_rst_n`` rises waits, with ``mac_desc_ready``
       low, until both sides are out of reset and is then taken. ``mac_rpt_valid`` stays low until a new
       report is published, and its first word is a word 0. The TSF register takes ``mac_tsf_gray`` from
       the first mac_clk cycle after the release.
   * - fab_rst_n
     - The word presented in the first fab_clk cycle after the synchronized release appears two
       cycles later.


After a reset of phy_clk or core_clk the write side drops words without counting them until the first
``phy_sof`` word. A reset in the middle of a frame gives no framing error.
