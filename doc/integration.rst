=============================
Dalaman-FTM integration notes
=============================

Dalaman-FTM is the fine timing measurement engine of the access point SoC. It is hardened once as a flat
ASAP7 block (``ftm_top``) and placed three times, one instance per radio. Each instance takes its radio's
channel estimates from the PHY, exchanges descriptors and reports with the MAC, is controlled over
AXI4-Lite, and carries a 2 x 288-bit fabric link from its west edge to its east edge. What is seen at the
ports and registers is given in the Dalaman-FTM interface specification, and how the block works in the
Dalaman-FTM specification.


Outline
=======

The block is a rectangle of 273.024 x 170.64 um (46,588.8 um2) with its origin at the south-west corner.
The views describe it in R0, and no other orientation has been tried. The core, which holds the rows
and the macros, is inset by 1.08 um on every side (270.864 x 168.48 um, 624 rows). M1 to M7 carry the
block's signals and M8 and M9 its power grid. The LEF abstract blocks M1 to M7 over the whole outline, so
SoC signals are routed around the block, not across it.

The through-bus band runs along the south edge across the whole width, 25.92 um tall (y from 1.08 to
27.00 um). It holds only the through-bus flops, their port buffers and repeaters, and the buffers that
bring fab_clk, fab_rst_n and scan_en to them. Above the band the units follow the data flow north, from
the ingress under the PHY pins in the south-west to the MAC interface and the registers against the
north edge.

Pins
----

Every pin sits on the die edge, reaches 0.2 um into the block, and is centred on a track of its layer at
the layer's minimum width (24 nm on M4 and M5, 32 nm on M6 and M7). In the table, positions are pin
centres, measured from the west edge for north and south pins and from the south edge for west and east
pins. The figures were read from the routed database of the first full pass. The pins are placed by
script from the outline and the port names, so the map holds for every run with this outline.

.. list-table:: Signal pins by edge and layer
   :header-rows: 1
   :widths: 9 16 47 8 20

   * - Edge
     - Position, um
     - Ports
     - Pins
     - Layer
   * - South
     - 10.5 to 11.5
     - ``phy_clk``, ``phy_rst_n``
     - 2
     - M7
   * - South
     - 12.3 to 51.7
     - ``phy_data[63:0]``, ``phy_sof``, ``phy_valid``
     - 66
     - M5 and M7 in turn
   * - South
     - 136.0 to 137.0
     - ``fab_clk``, ``fab_rst_n``
     - 2
     - M7
   * - North
     - 14.1 to 108.8
     - ``axi_*``, ``irq``
     - 107
     - M5 and M7 in turn
   * - North
     - 113.3 to 121.5
     - ``ctl_clk``, ``ctl_rst_n``, ``core_clk``, ``core_rst_n``
     - 4
     - M7
   * - North
     - 125.8 to 149.9
     - ``scan_en``, ``scan_in[23:0]``, ``scan_mode``, ``scan_out[23:0]``
     - 50
     - M5 and M7 in turn
   * - North
     - 154.3 to 157.0
     - ``mac_clk``, ``mac_rst_n``
     - 2
     - M7
   * - North
     - 161.3 to 259.1
     - ``mac_desc_*``, ``mac_rpt_*``, ``mac_tsf_gray[63:0]``
     - 197
     - M5 and M7 in turn
   * - West
     - 1.21 to 26.84
     - ``fab_req_in[287:0]``
     - 288
     - M4
   * - West
     - 1.23 to 26.83
     - ``fab_rsp_out[287:0]``
     - 288
     - M6
   * - East
     - 1.21 to 26.84
     - ``fab_req_out[287:0]``
     - 288
     - M4
   * - East
     - 1.23 to 26.83
     - ``fab_rsp_in[287:0]``
     - 288
     - M6

That is 1,582 signal pins, 70 on the south edge, 360 on the north edge and 576 on each of the west and
east edges. Within a group the pins are spread evenly in the dictionary order of their names, so
``axi_araddr[0]`` is the westmost AXI pin, and bit 0 of every through-bus port is the lowest, at the
bottom of the band. The supply pins are described under Power.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 17 29 17 25

   * - Clock
     - Pin
     - Source
     - Frequency
     - Relation
   * - ``core_clk``
     - North, 118.7 um
     - SoC PLL
     - 1.125 GHz (888.889 ps)
     - Main clock of the datapath and SRAMs
   * - ``ctl_clk``
     - North, 113.3 um
     - The same PLL output as core_clk, divided by two outside the block
     - 562.5 MHz
     - Edge-aligned to core_clk and timed with it
   * - ``phy_clk``
     - South, 10.5 um
     - PHY of the instance's radio
     - 640 MHz
     - Asynchronous
   * - ``mac_clk``
     - North, 154.3 um
     - MAC
     - 480 MHz
     - Asynchronous
   * - ``fab_clk``
     - South, 136.0 um (the middle)
     - Fabric
     - 1.0 GHz
     - Asynchronous, through bus only

core_clk and ctl_clk are one timing domain. The constraints declare both on their pins with rising edges
at time zero, and every path between them is timed as a synchronous path. The SoC must therefore divide
ctl_clk from the core_clk that it sends to the block and deliver the two with their rising edges aligned
at the pins. Any offset between them at the pins, together with the PLL's jitter, has to fit inside the
clock uncertainty that the block was closed with: 3% of each period for setup (26.7 ps on core_clk) and
8 ps for hold. The two pins stand 5.4 um apart on the north edge, so the SoC can bring both from one
point. The AXI4-Lite ports and ``irq`` are timed on ctl_clk itself, so the interconnect that drives
them runs on that same ctl_clk and needs no other phase information.

phy_clk, mac_clk and fab_clk need no phase relation to anything. Every crossing inside the block is
synchronized and bounded for these periods, and the block is timed at these frequencies and no higher.
Note that core_clk must not run slower than stated while the PHY streams at its full rate. The PHY sends
up to 7 words in 8 phy_clk cycles, 1,120 Mtone/s, and the core takes one tone per cycle, 1,125 Mtone/s,
so a slower core_clk would overflow the ingress FIFO.

In scan shift the tester drives all five clock pins at 100 MHz, and the five are timed together.


Clock trees
===========

Each clock has its own tree from its pin, built after placement. The specification's targets are a skew
within 80 ps per domain, SRAM clock pins included, and an insertion delay within 350 ps at SS. The
ctl_clk tree is padded at its root until its mean arrival matches that of core_clk, so that edges aligned
at the pins are also aligned at the registers. The fab_clk tree runs from the pin at the middle of the
south edge to the flop columns at both ends of the band, and every through-bus flop sees the clock within
50 ps of their mean arrival, because each of them is a port register. The 18 register clock gates are ICG cells on
taps of the core_clk register tree, and 9 more gate SRAM clock ports, each hung with its buffer where the
macro keeps its clock lead. Every gate has its test enable on ``scan_en``. Both clock pins of each IFFT
register file hang on one net.

The trees of the release 1.1 run, from the routed parasitics (skew and latest arrival by
``tools/check_clock.py``, the means by the sign-off command; Dalaman-FTM run records, Release 1.1). The
release 1.0 figures are in these notes at commit 4dd4163.

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew at SS, ps
     - Latest arrival at SS, ps
     - Mean arrival at the port registers, SS / TT / FF, ps
   * - core_clk
     - 77.1
     - 298.7
     - 235.4 / 180.9 / 153.9
   * - ctl_clk
     - 27.0
     - 273.6
     - 243.8 / 178.0 / 141.7
   * - phy_clk
     - 31.5
     - 110.8
     - 91.7 / 69.0 / 57.7
   * - mac_clk
     - 31.9
     - 118.8
     - 105.0 / 79.7 / 67.0
   * - fab_clk
     - 60.3
     - 204.0
     - 162.4 / 128.5 / 111.1

What the SoC takes from the trees is the mean arrival of each clock at the block's port registers, at
each corner (the last column). The port budgets count from that arrival, and the Liberty models carry it
in their arcs. To line the block's registers up with a neighbour's, the SoC's tree delivers the clock to
the block's pin earlier than to the neighbour's registers by that mean arrival.


Resets
======

Each clock has its own active-low reset pin. A reset is asserted asynchronously at the pin, but inside
the block only the first two flops of each reset synchronizer clear asynchronously, and every other flop
takes the reset on a clock edge. The clocks must therefore run while a reset is low. Each reset pin is
held low for at least four cycles of the slowest clock that sees it, and the block releases it 3 to 4
cycles of each clock after the pin rises. A reset pin must be free of glitches, because any low pulse
clears the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Pin
     - Pin place
     - Synchronized into
     - Shortest low time
   * - ``core_rst_n``
     - North
     - core_clk, phy_clk, mac_clk
     - 8.33 ns (four mac_clk cycles)
   * - ``ctl_rst_n``
     - North
     - ctl_clk
     - 7.11 ns (four ctl_clk cycles)
   * - ``phy_rst_n``
     - South
     - phy_clk, core_clk
     - 6.25 ns (four phy_clk cycles)
   * - ``mac_rst_n``
     - North
     - mac_clk, core_clk
     - 8.33 ns (four mac_clk cycles)
   * - ``fab_rst_n``
     - South, beside fab_clk
     - fab_clk
     - 4 ns (four fab_clk cycles)

Reset order
-----------

At power-up the SoC holds all five resets low, with the clocks running, for at least the times above.
The block then accepts the releases in any order, because each two-clock unit stays in reset until both
of its domains are out. The order we recommend follows what software must do before traffic starts. The
weight RAM and the session records are cleared by no reset and hold unknown data after power-up, so
software writes all 256 weight words and every record it will use, and sets RX_DELAY, CAL0 to CAL3,
TX_OFFSET, THRESHOLD and LOOP, before the MAC names any frame. We therefore release ctl_rst_n and
core_rst_n first, wait for STATUS[0] to read 0, configure, and then release mac_rst_n and phy_rst_n.
fab_rst_n is independent of the others, and the fabric link can run before the rest of the block is
out of reset.

Each reset alone
----------------

A reset of one domain acts on that domain and on the side of each two-clock unit that it shares. No port
accepts a transfer while the logic behind it is in reset, and the PHY stream, which has no ready, drops
its words instead. The interface specification gives every port during and after each reset, cycle by
cycle. In short:

.. list-table::
   :header-rows: 1
   :widths: 13 50 37

   * - Reset
     - At the ports while it lasts
     - When it ends
   * - core_rst_n
     - PHY words dropped and not counted. ``mac_desc_ready`` and ``mac_rpt_valid`` low, and a report
       being read is cut, ``mac_rpt_valid`` falling before ``mac_rpt_last``. AXI accesses to the
       weights, the sessions, the event counters, FRAME_CYCLES, TIME, LOOP_ERROR and TSF answer SLVERR.
       ``irq`` keeps its value.
     - The ingress restarts at the next ``phy_sof`` word. Software waits for STATUS[0] = 0.
   * - ctl_rst_n
     - AXI ready and valid outputs low, transfers in flight end with no response, ``irq`` low. The SoC
       resets the AXI master with it.
     - Registers at their reset values, and an access in the first cycle is accepted.
   * - phy_rst_n
     - PHY words dropped and not counted. The frame in flight gives a void result.
     - A ``phy_sof`` word in the first cycle starts a frame.
   * - mac_rst_n
     - ``mac_desc_ready`` and ``mac_rpt_valid`` low, report FIFO emptied, TSF register held at 0.
       Reports made meanwhile are dropped and counted.
     - The first report word presented is a word 0.
   * - fab_rst_n
     - ``fab_req_out`` and ``fab_rsp_out`` read zero.
     - The word in the first cycle after the release leaves two cycles later.

No reset other than fab_rst_n touches the through bus.


Port budgets
============

The constraints give each interface the specification's share of its clock period outside the block.
A budget counts from the mean arrival of the port's clock at the block's registers, not from the clock
pin, so the neighbour works against the clock as the block's registers see it. Every input is assumed
driven by a BUFx4_ASAP7_75t_R, and every output loaded with 4 fF (10 fF on the through-bus outputs). The
same budgets apply at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 18 10 28 14 10 20

   * - Interface
     - Clock
     - Ports
     - Outside, ps
     - Minimum, ps
     - Left inside, ps
   * - PHY stream
     - phy_clk
     - ``phy_valid``, ``phy_sof``, ``phy_data``
     - 700
     - 0
     - 815.6
   * - MAC
     - mac_clk
     - ``mac_*``, inputs and outputs
     - 830
     - 0
     - 1,190.8
   * - AXI4-Lite
     - ctl_clk
     - ``axi_*`` and ``irq``, inputs and outputs
     - 890
     - 0
     - 834.4
   * - Through bus
     - fab_clk
     - ``fab_*``, inputs and outputs
     - 550
     - 0
     - 420.0
   * - Scan, in shift
     - core_clk
     - ``scan_in``, ``scan_out``
     - 5,000
     - 0
     - 4,700.0

What is left inside is the period less the budget and the setup uncertainty, before the 5% derate. For
the PHY that is 1,562.5 ps less 700 ps and 46.9 ps, or 815.6 ps. Take the PHY as an example of an input.
It launches a word on its phy_clk edge, and its clock-to-output and wire must bring the word to the
block's pin within 700 ps of that edge as the block's registers see it. The word must not change before
that edge. For an output, take the MAC. The block has its word at the pin at most 1,253.3 ps (the 2,083.3
ps period less 830 ps) after the mac_clk edge, and the MAC has 830 ps for its wire, logic and setup. The
block's outputs may change from the edge onwards, so the neighbour's hold time must be covered by its own
delay from the pin to its register.

These are the budgets that the block was closed against. The SoC's own timing of the assembled design
uses the Liberty models, which carry the block's real arcs at each corner.

Hold at the through-bus inputs has little to spare at FF. In the release 1.0 run the worst input
(``fab_req_in[27]``) keeps 0.4 ps, with the budget's minimum of 0 ps outside, so the fabric must hold each
word until its fab_clk edge as the block's registers see it. The SoC should check these inputs in its own
timing, because its parasitics and clock arrival at the block's pins are not the ones the block was
closed with.

The reset pins carry no budget. Each is bounded inside the block, from the pin to the clear pins of its
synchronizers, by one period of the synchronizer's clock. ``scan_en`` and ``scan_mode`` are held
constant in each mode and are not timed.


Through bus
===========

The fabric's request link enters on the west edge (``fab_req_in``) and leaves on the east edge
(``fab_req_out``). The response link runs the other way, from ``fab_rsp_in`` on the east edge to
``fab_rsp_out`` on the west edge. Each bit passes two register stages on fab_clk, so it leaves the block
two fab_clk cycles after it arrives, and nothing else in the block reads or drives these bits. The 1,152
flops belong to this block.

Stage 1 of each direction stands in a column at its input edge and stage 2 in a column at its output
edge. The paths from the input pins to stage 1 and from stage 2 to the output pins are therefore short,
and 550 ps of each cycle on either side is left to the neighbours, which are far away. The net from stage
1 to stage 2 crosses the core, about 271 um, within one fab_clk cycle on M4 and M6, with repeaters at
most 100 um apart.

All of this stands in the band along the south edge, which keeps every other cell out. The pins of bit i
of ``fab_req_in`` and ``fab_req_out`` are at the same height on M4, and those of ``fab_rsp_in`` and
``fab_rsp_out`` at the same height on M6. The link thus runs straight through the block on the band's
horizontal tracks, and the SoC continues it on the same layers at both edges. The PHY pins on the south
edge cross the band on M5 and M7.

fab_clk and fab_rst_n enter at the middle of the south edge, right under the band, and fan out to both
ends. fab_rst_n clears both stages, and the outputs read zero, the fabric's idle, until two fab_clk
cycles after the release. Other resets leave the bus alone, so the fabric link keeps running while the
rest of the block is in reset.


Power
=====

The block has one supply, VDD and VSS, with no other rail and no power switch. Its supply pins are the
M9 straps, which run north to south over the whole height of the core, and the SoC's grid must contact
every one of them.

The specification's limit of 3% static drop per rail (21 mV at the nominal 0.7 V) covers the whole
path from the SoC's supply to the block's cells, because the drops of the SoC's grid and of the block's
own grid add. The block's own drop is computed with every M9 pin held at the supply, at the power of the
bench's workload, with 4 mW added for each of the 13 SRAMs (52 mW in all) as the specification assumes.
We give the block 2.5% of the 3% (17.5 mV) and leave the SoC 0.5% (3.5 mV) from its supply to the block's
M9 pins, straps included. In the release 1.0 run the block's own drop is 2.24% on VDD (15.7 mV, at the
reports RAM) and 1.40% on VSS. Each of the three instances needs the same share at its own pins.

Power grid
----------

The M1 and M2 rails follow the cell rows and carry VDD and VSS to the cells. M9 straps 1.0 um wide run
north to south, a VDD and a VSS strap every 4.32 um, and every M2 rail is joined to every M9 strap of its
net that it crosses by a via stack through M3 to M8. Each stack has at most two cuts a level at 0.1 um
pitch, so its pads stay under 0.16 um wide and take about five of the 83 M3 tracks under a strap. M8
straps 0.24 um wide lie along rails of their own net every 10.8 um and join the M9 straps through those
rails' stacks. The SRAMs' M4 supply pins reach the M9 straps above them through stacks of four cuts a
level. M3 to M7 carry no straps, so they stay free for signals.


Scan
====

The block has 24 scan chains, from ``scan_in[23:0]`` to ``scan_out[23:0]``, balanced within 5% of each
other. They are stitched after placement. The flops are ordered by clock domain (core, ctl, phy, mac,
fab) and along their places, and the sequence is cut into 24 chains of equal length. A chain stays within
one clock tree where it can. Where it passes from one tree to the next it goes through a lockup latch
(DLLx1) on the launching clock, which is transparent only while that clock is low. No chain ends on the
first stage of a synchronizer. Each ``scan_in`` pin has a buffer beside it. Once the clock trees are
built, the flops that a chain passes in one end of the through-bus band are stitched again in order of
their clock arrival, latest first. The flow writes the order of every chain (chain, position, instance,
kind, domain) to ``scan_chains.txt`` beside the final database.

Shift works like this:

- ``scan_mode`` is high for the whole test. Each reset synchronizer then passes its reset pin straight
  through, so the tester controls every reset directly. The resets are held high while shifting.
- ``scan_en`` high selects the scan inputs of every flop. It is also the test enable of the 27 clock
  gates, which stay open while it is high.
- The tester drives all five clocks at 100 MHz and pulses them together. The shift mode times the five
  together, with 300 ps of setup uncertainty, and the lockup latches cover the skew between trees.
- ``scan_in`` is sampled and ``scan_out`` presented with the tester's half period, 5 ns, counted from
  core_clk's mean arrival.

Only shift is a timing mode of the block, and no test patterns have been generated. Capture is not timed
as a mode of its own, and ``scan_en``, which each mode holds constant, is not timed in either.
``make signoff`` runs a shift simulation of the final netlist through every chain.


Three instances in the SoC
==========================

The SoC has three instances, one per radio, all built from the same hand-off views. Each has its own
pins, so each gets its own five clocks and resets. core_clk and ctl_clk come from the SoC PLL, phy_clk
from the instance's PHY, mac_clk from the MAC and fab_clk from the fabric. Each instance answers on its
own 4 KB AXI4-Lite window (12-bit address) and has its own ``irq``. The ID register reads 0x46544D01 in
all three, so software tells them apart by their base address. Each has its own 24 scan chains, 72 in
the SoC. The IR share above holds for each instance.

Where the SoC passes one fabric link through more than one instance, each instance adds two fab_clk
cycles in each direction. Bit i of every bus stands at the same height on the west and east edges, so
the link from one instance's east edge to the next one's west edge runs straight on M4 and M6.


Hand-off views
==============

``make handoff`` builds the views from the final database into ``build/handoff/``. None of them is
committed.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Contents
   * - Layout
     - ``ftm_top.gds``
     - The block's GDS. The platform's SRAM macros have no layout, so the 13 SRAMs are empty cells
       named after their masters.
   * - Routed database
     - ``ftm_top.odb``, ``ftm_top.def``
     - The final database and its DEF
   * - Netlist
     - ``ftm_top.v``
     - Verilog without physical-only cells (taps, fillers), for simulation and timing
   * - Netlist, physical
     - ``ftm_top_physical.v``
     - Verilog with every instance and its supply connections
   * - Parasitics
     - ``ftm_top.spef``
     - Extracted from the routed database
   * - Abstract
     - ``ftm_top.lef``
     - Outline, pins by edge and layer, M1 to M7 obstructions, VDD and VSS on M8 and M9
   * - Timing models
     - ``ftm_top_SS.lib``, ``ftm_top_TT.lib``, ``ftm_top_FF.lib``
     - The block as one cell, from the routed design, its parasitics and the functional constraints,
       one corner a session
   * - Constraints
     - ``ftm_func.sdc``, ``ftm_shift.sdc``
     - Each mode's constraints evaluated on the routed design and written out with every object and
       port budget resolved, so that they read on their own. They are generated, and each keeps the
       written reason above its exceptions.
   * - Hold report
     - ``hold-report.rst``
     - Hold slack by mode and corner, and the hold buffers by kind of path

The SRAMs have only a typical timing view, which the timing models use at every corner, so arcs
through an SRAM are estimates.

In shift, ``scan_en`` holds the SE pin of each of the 27 clock gates at 1. OpenSTA with the kit's
Liberty then passes no rising edge through a gate, because the true condition of the gate's falling arc
disables its default arc, and every register behind a gate goes untimed. To time shift in OpenSTA, add
``set_case_analysis 0`` on those SE pins after ``ftm_shift.sdc``, as the hold report does. The clock's
arc through the gate is the same, and the sign-off command, which removes that condition from its copy
of the Liberty, times the same paths.

``make signoff`` rebuilds the block from a clean checkout, runs the sign-off and the project's own
checks, and ends with ``make handoff``. After a sign-off run, ``make handoff`` alone builds the views
again from ``build/flow/results``. It reads each view back with the tool that will use it: the LEF and
the netlists in OpenROAD, each timing model in OpenSTA with the block as a cell under a small test top,
and each SDC on the routed netlist, where every query must find its object and every exception must have
its reason. It then checks (``make handoff-fail``) that each read-back fails on a copy of its view with
one planted fault.


Changes in release 1.2
======================

Release 1.2 changes the block's function as software, the PHY and the MAC see it. The Dalaman-FTM
specification and interface specification give the details.

- A header's time is taken when it enters the time base's header queue, 11 or 12 core cycles
  after the phy_clk edge that takes the header word at the port, with the phase of phy_clk to core_clk.
  Software includes the nominal 11.5 cycles (10,222 ps) in RX_DELAY.
- A header count that is lower than the latest one is no longer taken as a 48-bit wrap. Only a step of
  under 2^47 forward across the boundary is, so a transmitted header of a later frame may come ahead of a
  received one.
- A core reset keeps the session records, as it keeps the weights, so software does not write them
  again after one. An exchange that was in flight starts again with a descriptor that has the
  new-exchange bit set.
- The block is built for bursts of up to 4 header words back to back and at most 4 headers in any 256
  core cycles. Descriptors are paced by ``mac_desc_ready``, and up to 8 kind 0 descriptors and 8 events
  wait to pair.
- Two registers are added, HEADERS_LATE at 0x058 (headers that had to wait, beyond that rate) and
  FRAME_CYCLES at 0x05C (the longest received frame at the ingress read side, in core cycles), and
  IRQ_STATUS and IRQ_ENABLE gain bit 7, header late.
