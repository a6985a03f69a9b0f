=======================
Rapla-FRM integration
=======================

Rapla-FRM sits on a line card between the deserializer of one OC-48 line and
the packet processor. The card's controller configures and monitors it over
the register ring, and a tester reaches it through JTAG. The pins, registers
and protocols are defined in *Rapla-FRM interface*, and the behaviour behind
them in *Rapla-FRM specification*.

Board connections
-----------------

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Pins
     - Connect to
     - Note
   * - ``line_clk``, ``line_data[31:0]``
     - forwarded clock and parallel output of the deserializer
     - ``line_data[31]`` carries the first bit in time
   * - ``sys_clk``
     - system clock source
     - also leaves the chip as ``pkt_clk``
   * - ``pkt_clk``, ``pkt_data[31:0]``, ``pkt_val``, ``pkt_sop``,
       ``pkt_eop``, ``pkt_mod[1:0]``, ``pkt_err``
     - receive port of the packet processor
     - no back-pressure
   * - ``ring_clk``
     - ring clock of the controller, bussed to every framer
     -
   * - ``ring_in``, ``ring_out``
     - the previous and the next device of the ring
     - section Register ring
   * - ``rst_n``
     - card reset, shared with the packet receiver
     - asynchronous, active low
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - board JTAG chain
     - ``tdo`` floats outside Shift-DR and Shift-IR

The chip's inputs have no pull-ups. Give ``tms`` and ``tdi`` a pull-up where
the JTAG chain can leave them undriven. On a card that does not use JTAG, tie
``tck`` low and ``tms`` and ``tdi`` high. The TAP then stays in reset after
``rst_n`` and ``tdo`` floats.

Power-up and reset
------------------

``rst_n`` asserts every reset in the chip at once, so no clock needs to run
while it is low. Each domain leaves reset on its own clock after ``rst_n``
rises. ``line_clk`` can start later, once the deserializer has locked, and the
line domain leaves reset then. Bring the chip up as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - Step
     - Action
     - Done when
   * - 1
     - Hold ``rst_n`` low while the supplies ramp and the clocks start.
     - ``sys_clk`` and ``ring_clk`` run
   * - 2
     - Release ``rst_n``.
     -
   * - 3
     - Keep ``ring_in`` of the first framer at 1 for the run of ones that
       *Rapla-FRM interface*, section Register ring, requires after
       ``rst_n``. Every framer drives ones on ``ring_out`` meanwhile.
     -
   * - 4
     - Read ``CHIP_ID`` of each framer, then ``RING_STATUS``.
     - ``RING_STATUS`` bits 0 and 1 are 0
   * - 5
     - Write ``LINE_CFG``, ``SYS_CFG``, ``MIN_LEN`` and ``MAX_LEN`` where the
       reset values do not suit the line.
     -
   * - 6
     - Read ``LINE_STATUS`` until the framer is in frame with a normal
       pointer.
     - ``LINE_STATUS`` bit 5 is 1
   * - 7
     - Clear ``LINE_ALARM`` and ``SYS_ALARM``, and the counters through
       ``CNT_CLEAR`` and ``STAT_CLEAR`` if you want them to start from 0.
     - the alarms read 0

The OOF and LOP alarms are set from reset until the framer is in frame with a
normal pointer, which is why step 7 comes last. Payload reaches the POS engine
from the first J1 after the pointer has been accepted.

A domain whose clock does not run stays in reset. A missing ``line_clk`` shows
as ``RING_STATUS`` bit 0 and ``SYS_STATUS`` bit 1, not as ``LOS_CLK``, because
the loss-of-clock detector holds its state while the line domain is in reset.

After a soft reset, write the configuration of that domain again. The
statistics counters keep their values through the system soft reset, and only
``rst_n`` clears them.

Clocks
------

The clock periods are given in *Rapla-FRM specification*, section Clocks and
modes.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Clock
     - Needed for
     - While it is stopped
   * - ``sys_clk``
     - system domain, packet bus and ``pkt_clk``, statistics, system BIST
       engine
     - ``pkt_clk`` stops too. Ring accesses to the system domain answer
       status 10.
   * - ``line_clk``
     - line domain, writes into the elastic store, line BIST engine
     - Ring accesses to the line domain answer status 10 and ``LOS_CLK``
       rises. The framer acquires the frame again when the clock returns.
   * - ``ring_clk``
     - register ring and soft reset requests
     - No register can be accessed and no soft reset requested. The line and
       system domains keep running.
   * - ``tck``
     - TAP, test mode, BIST start and result
     - The TAP keeps its state. After ``rst_n`` it stays in reset until
       ``tck`` runs.

Packet bus receiver
-------------------

The receiver samples the bus on the rising edge of ``pkt_clk`` with the
setup and hold of *Rapla-FRM interface*, section Pin timing. Its duties are
the following.

* Accept a word in every cycle in which ``pkt_val`` is 1, because the chip has
  no back-pressure. Allow pauses inside a packet.
* Discard a packet that is open when ``rst_n`` is asserted. That packet ends
  without ``pkt_eop``.
* Ignore the invalid bytes of the last word. ``pkt_mod`` gives their number,
  and their content is undefined.
* Treat a packet that ends with ``pkt_err`` as errored. It was either
  forwarded with a bad FCS or cut by a system soft reset, and a cut packet
  ends with an extra word of zeros.

Register ring
-------------

The framers and the controller form one loop. Framer k, counted from the
controller's output, is addressed with hop count k.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Device
     - ``ring_in`` from
     - ``ring_out`` to
     - Hop count
   * - controller
     - last framer
     - framer 0
     -
   * - framer 0
     - controller
     - framer 1
     - 0
   * - framer k
     - framer k - 1
     - framer k + 1
     - k
   * - last framer, N - 1
     - framer N - 2
     - controller
     - N - 1

Bus ``ring_clk`` and ``rst_n`` to every framer, so that all receivers arm on
the same run of ones after a reset. The largest ring, the latency that each
framer adds and the ones that the controller sends after ``rst_n`` and between
frames are given in *Rapla-FRM interface*, section Register ring. A frame
returns to the controller after the latency of every framer on the ring, and
the controller must expect it then.

Each link from ``ring_out`` to the next ``ring_in`` is timed against the
shared ``ring_clk``. Route the clock so that its skew between neighbours,
added to the trace, keeps each ``ring_in`` within the input delays of
*Rapla-FRM interface*, section Pin timing.

Test access
-----------

Scan
~~~~

The SCAN instruction sets test mode. The scan pins share the line and packet
buses as *Rapla-FRM interface*, section Test mode, lists them.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - Keep ``rst_n`` high throughout. A low ``rst_n`` resets the TAP and ends
       test mode.
   * - 2
     - Shift SCAN into the instruction register, pass Update-IR and keep
       ``tms`` low.
   * - 3
     - Shift with ``line_data[16]`` at 1, clocking ``line_clk``, ``sys_clk``
       and ``ring_clk`` together at the shift rate of *Rapla-FRM
       specification*, section Clocks and modes. Chain k takes its input
       on ``line_data[k]`` and shows its output on ``pkt_data[k]``.
   * - 4
     - Capture with ``line_data[16]`` at 0 and the functional clock periods.
   * - 5
     - Leave test mode by a TMS reset, and apply ``rst_n`` before normal use.

The layout flow writes the chain description together with the placed
netlist. For each chain it gives the scan input and output pins, the number of
flops and of lockup latches, and then the cells from scan in to scan out, each
with its clock and edge. The description belongs to the netlist it was written
with, so take it again after every layout run. The copy in
``doc/scan_chains.txt`` belongs to the layout of run r06.

BIST
~~~~

BIST is started and read through the TAP.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - Keep ``rst_n`` high, and run ``line_clk`` and ``sys_clk`` at their
       functional periods.
   * - 2
     - Load BIST. Each Update-IR that makes BIST current starts both engines.
   * - 3
     - Load BIST_STATUS and read it through Capture-DR and Shift-DR until
       bit 0 (done) is 1. In the testbench the run takes about 1 ms.
   * - 4
     - Read bit 1 for any failure and bits [12:6] for the failing macro
       (*Rapla-FRM interface*, section JTAG).
   * - 5
     - Apply ``rst_n`` before normal use, because BIST overwrites the
       memories.

Hand-off views
--------------

The build makes the following views of the chip. The layout flow stops after
placement at present, so the views that need the routed design are not built
yet.

.. list-table::
   :header-rows: 1
   :widths: 22 12 44 22

   * - View
     - Format
     - Content
     - State
   * - gate-level netlist
     - Verilog
     - the chip after synthesis, and after routing with the scan chains
       stitched (``6_final.v``)
     - built by ``make finish``
   * - timing constraints
     - SDC
     - clocks, ports and crossings of the five timing modes
     - available
   * - scan chain description
     - text
     - the chains in shift order (section Scan)
     - written with placement
   * - layout
     - GDSII
     - the whole chip with its pads and macros, seal ring and fill
     - built by ``make gds``
   * - physical abstract
     - LEF
     - the die outline, pads and blockages
     - not built yet
   * - timing model
     - Liberty
     - pin-to-pin timing of the chip at each corner
     - not built yet
   * - parasitics
     - SPEF
     - resistance and capacitance of the routed nets
     - built by ``make finish`` (``6_final.spef``)
