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

Keep the board's load on ``tdo`` at 9.5 pF or less, traces, connector and
the next device's input together. Its tri-state pad is characterized only up
to 10 pF at its pin, of which the pad itself takes 0.25 pF. Every other output
is timed into 10 pF.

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
  forwarded with a bad FCS or cut by a system soft reset or by the start of
  BIST, and a cut packet ends with an extra word of zeros.

Packet bus drivers and power
----------------------------

From release 2.0 the packet bus, ``pkt_clk`` included, is driven by the
kit's 16 mA output pad. ``ring_out`` keeps the 30 mA pad and ``tdo`` its
16 mA tri-state pad. Into 10 pF the 16 mA pad is about as fast as the 30 mA
pad of release 1.3 but has a slower edge. Allow for these at the receiver's
input (0.25 ns at the pad's core side, from the kit's tables):

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Corner
     - Release
     - Delay into 10 pF, rise / fall (ns)
     - Edge 10% to 90%, rise / fall (ns)
   * - slow
     - 1.3
     - 4.17 / 3.91
     - 2.44 / 2.54
   * - slow
     - 2.0
     - 4.33 / 4.05
     - 3.75 / 3.55
   * - typical
     - 1.3
     - 2.60 / 2.21
     - 1.62 / 1.67
   * - typical
     - 2.0
     - 2.67 / 2.28
     - 2.45 / 2.26
   * - fast
     - 1.3
     - 1.89 / 1.47
     - 1.18 / 1.22
   * - fast
     - 2.0
     - 1.90 / 1.51
     - 1.73 / 1.61

``pkt_clk`` leaves through the same kind of pad as its data, so their delays
change together. The pin timing of *Rapla-FRM interface* holds for both
releases.

Budget the supply for the chip's power under steady traffic. In the workload
of the testbench, back-to-back minimum packets at the full line rate, the
chip draws the following at 1.2 V and 25 C (runs r23 and r26):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 2.0
   * - under traffic, frames 4 to 11
     - 144.9 mW
     - 114.3 mW
   * - of which the pads
     - 114.6 mW
     - 89.6 mW
   * - whole run of 1.54 ms, with the frames before the framer is in frame
     - 104.4 mW
     - 81.7 mW

Most of the pads' share is the board's 10 pF on each packet bus pin, which
the chip cannot lower.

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

The SCAN instruction (code 0010) puts the chip into test mode. Its 16 scan
chains then take their inputs on ``line_data[15:0]`` and show their outputs
on ``pkt_data[15:0]``, chain k from ``line_data[k]`` to ``pkt_data[k]``. Test
mode lasts until the TAP passes Test-Logic-Reset or ``rst_n`` falls, so keep
``rst_n`` high from the TAP sequence to the end of the test.

To load SCAN, release ``rst_n`` and hold ``tms`` high for at least five rising
edges of ``tck``, which leaves the TAP in Test-Logic-Reset. Then apply the
sequence below. The TAP samples ``tms`` and ``tdi`` on the rising edge of
``tck``, so change them after the falling edge.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - ``tck`` edge
     - ``tms``
     - ``tdi``
     - TAP state after the edge
   * - 1
     - 0
     - 0
     - Run-Test/Idle
   * - 2, 3
     - 1, 1
     - 0
     - Select-DR-Scan, Select-IR-Scan
   * - 4
     - 0
     - 0
     - Capture-IR
   * - 5
     - 0
     - 0
     - Shift-IR, with 0001 captured in the instruction register
   * - 6 to 9
     - 0, 0, 0, 1
     - 0, 1, 0, 0
     - Shift-IR, then Exit1-IR after edge 9. The tester strobes 1, 0, 0, 0
       on ``tdo`` at the falling edges that follow these edges.
   * - 10
     - 1
     - 0
     - Update-IR. Test mode begins at the following falling edge.
   * - 11
     - 0
     - 0
     - Run-Test/Idle

Keep ``tms`` low afterwards. ``tck`` may then stop. Shift and capture as
follows.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Pin
     - Shift
     - Capture
   * - ``line_data[16]`` (scan enable)
     - 1
     - 0
   * - ``line_clk``, ``sys_clk``, ``ring_clk``
     - 25 MHz, in phase at the pins
     - functional periods
   * - ``line_data[15:0]``
     - scan inputs, changed after the falling clock edge
     - functional inputs
   * - ``pkt_data[15:0]``
     - scan outputs, strobed before the rising clock edge
     - last cell of each chain
   * - ``pkt_data[31:16]``, ``pkt_val``, ``pkt_sop``, ``pkt_eop``,
       ``pkt_mod[1:0]``, ``pkt_err``
     - toggle with their output flops, mask them
     - mask them
   * - ``rst_n``
     - 1
     - 1
   * - ``tms``
     - 0
     - 0

The multiplexer in front of the ``pkt_data[15:0]`` pads follows test mode and
not the scan enable. In capture these pins therefore still show the last cell
of each chain, and after the capture edge they show its captured value, which
is the first bit to unload. The functional values of ``pkt_data[15:0]`` never
reach the pins in test mode. Their output flops lie in the chains and are
read by shifting. Every flop of a chain samples on the rising edge, and the
lockup latches between clock domains add no shift cycle, so a chain of n
flops loads and unloads in n shift cycles. The bit shifted in first ends in
the last cell. Give a shorter chain leading fill bits.

Leave test mode by a TMS reset, and apply ``rst_n`` before normal use.

``doc/scan_chains.txt`` describes the chains of one layout. For each chain it
gives the scan-in and scan-out pins, the number of flops and of lockup
latches, and then the cells from scan in to scan out, each with the clock
input that drives it and the edge or level on which it samples. It is traced net by
net in the final layout database (``make scan_description LAYOUT_RUN=...``)
and holds only for that layout, because placement decides the order. Its
first line names the run it was traced in. Take it from the signed-off run,
together with that run's netlist.

BIST
~~~~

Two engines test the seven macros through their BIST ports with a March C-
test, at the functional clocks. ``mbist_line`` runs on ``line_clk`` and tests
port A of both elastic store macros. ``mbist_sys`` runs on ``sys_clk`` and
tests the packet buffer, both ports of the descriptor FIFO and then port B of
the elastic store, once the line engine has finished a run that started after
the load. You start both engines through the TAP and read their result in
BIST_STATUS.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - Keep ``rst_n`` high, and run ``line_clk`` and ``sys_clk`` at their
       functional periods until step 4.
   * - 2
     - Load BIST (0011) once. The engines start at the falling edge of
       ``tck`` in Update-IR. With both clocks running, a further load starts
       them again from the beginning.
   * - 3
     - Load BIST_STATUS (0100) and read its 16 bits until bit 0 (done) is 1.
       At the functional clocks this takes 1.03 ms from step 2 (1.54 ms on
       Rapla-FRM-J). If bit 0 is still 0 after 2 ms, stop and follow section
       When done does not rise.
   * - 4
     - Compare the value with 0x0015. Any other value with bit 0 set is a
       failure, and bits [12:6] name the failing macros (bits [10:6] on
       Rapla-FRM-J, whose five macros are listed in *Rapla-FRM interface*,
       section JTAG).
   * - 5
     - Apply ``rst_n`` before normal use, because BIST overwrites the
       memories. The packet bus stays closed until then.

When done does not rise
^^^^^^^^^^^^^^^^^^^^^^^

The system engine tests the elastic store's port B only after a line engine
run that started after the load, so BIST never ends without ``line_clk``.
While it waits, BIST_STATUS bits 0 and 4 are 0, and bits 2 and 3 still hold
the line engine's earlier result. Read ``SYS_STATUS`` over the register ring
to find the cause.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``SYS_STATUS`` bit 0 (``LOS_CLK``)
     - Cause and recovery
   * - 1
     - ``line_clk`` is missing. The system engine tests the packet buffer
       and the descriptor FIFO and then waits. After a single load, BIST goes
       on when the clock returns and ends about 235 us later (the line run
       and port B of the elastic store), or 1.03 ms after the load if that is
       later. If you are not sure of a single load, apply ``rst_n``, restore
       the clock and load BIST once.
   * - 0
     - BIST was loaded twice before the line engine saw the first load, with
       ``line_clk`` stopped or after ``rst_n`` before the clock returned. The
       start is a toggle, so the line engine sees only the parity of such
       loads, and after an even number it does not start. Bit 0 then stays
       0 until ``rst_n``, and no stale pass is reported. Apply ``rst_n`` and
       load BIST once with both clocks running.

``rst_n`` ends BIST at any time, and no engine starts when ``line_clk``
returns after it.

Do not stop ``line_clk`` during a BIST, and above all not near the end of the
line engine's run, about 132 us after the load. Two narrow windows there can
give a wrong result (*Rapla-FRM specification*, section Limits at the end of a
line run):

* A second load within about three line cycles before the line run ends,
  with ``line_clk`` stopping before the line engine sees it. The system
  engine passes its wait on the earlier run's done and reports the earlier
  line result.
* ``line_clk`` stopping one or two line cycles before the line run ends, and
  then a load. When the clock returns, a done pulse of one or two line
  cycles can let the system engine test port B while the line engine tests
  port A again.

Each needs the clock to stay stopped until the system engine has finished the
packet buffer and the descriptor FIFO, about 922 us after the load.

TAP sequences
^^^^^^^^^^^^^

``tms`` and ``tdi`` are sampled on the rising edge of ``tck``. ``tdo``
changes on the falling edge, and the tester strobes it at the following
falling edge, against which its 16 ns output delay is given (*Rapla-FRM
interface*, section Pin timing). A device that samples ``tdo`` on the rising
edge, as the next device of a board's scan chain does, has half a period less
the chip's ``tck``-to-``tdo`` delay for the trace and its own setup. That is
about 14 ns at 25 MHz and the slow corner, not 16 ns, and a slower ``tck``
gives more. Instructions and data shift least significant bit first. Starting
from Test-Logic-Reset, the following cycles load BIST.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - ``tck`` cycle
     - ``tms``
     - ``tdi``
     - State after the rising edge
   * - 1
     - 0
     - 0
     - Run-Test/Idle
   * - 2, 3
     - 1, 1
     - 0, 0
     - Select-DR-Scan, Select-IR-Scan
   * - 4, 5
     - 0, 0
     - 0, 0
     - Capture-IR, Shift-IR
   * - 6 to 9
     - 0, 0, 0, 1
     - 1, 1, 0, 0
     - Shift-IR for three cycles, then Exit1-IR. ``tdo`` shows the captured
       0001 meanwhile, bit 0 first.
   * - 10
     - 1
     - 0
     - Update-IR, and the engines start at the falling edge
   * - 11
     - 0
     - 0
     - Run-Test/Idle

BIST_STATUS is loaded in the same way from Run-Test/Idle (cycles 2 to 11),
with ``tdi`` at 0, 0, 1, 0 in cycles 6 to 9. The status is then read by a data
scan of 21 cycles. ``tms`` is 1, 0, 0 to reach Shift-DR, 0 for fifteen shift
cycles and 1 for the sixteenth, then 1 for Update-DR and 0 for Run-Test/Idle.
The tester strobes BIST_STATUS bit 0 on ``tdo`` at the falling edge of the
first shift cycle and bit 15 at that of the sixteenth. The instruction stays
current, so you can repeat the data scan alone while you poll. Loading
BIST_STATUS does not start BIST.

Algorithm
^^^^^^^^^

Each engine tests one port at a time. The six March C- elements are the
following, with 0 and 1 standing for a data word and its complement.

#. ascending, write 0
#. ascending, read 0 and write 1
#. ascending, read 1 and write 0
#. descending, read 0 and write 1
#. descending, read 1 and write 0
#. ascending, read 0

That is ten operations a word. The engine runs the elements twice, first with
0 = 0x0000_0000 and then with 0 = 0x5555_5555, so that neighbouring bits
also hold opposite values. Every write uses the full byte mask. Each read is
compared two cycles after the macro has sampled it, and a mismatch sets the
engine's sticky fail bit for that port. The engine does not stop on a
failure, so the run time is the same for a good and a faulty chip.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 22 26

   * - Macro
     - Ports tested
     - Words
     - Engines
     - BIST_STATUS bit
   * - ``u_es_ram0``
     - A, B
     - 256
     - line (A), system (B)
     - [6]
   * - ``u_es_ram1``
     - A, B
     - 256
     - line (A), system (B)
     - [7]
   * - ``u_pb_ram0`` to ``u_pb_ram3``
     - the single port
     - 1024
     - system
     - [8] to [11]
   * - ``u_df_ram``
     - A, B
     - 256
     - system
     - [12]

The other bits are listed in *Rapla-FRM interface*, section JTAG. A fault in
an elastic store macro is normally seen through both ports, so it sets the
failed bits of both engines.

Run time
^^^^^^^^

The run time of each engine follows from the sequence. Counted in rising edges
of its clock from the toggle of the start in Update-IR, three edges take the
start through the two-flop synchronizer and detect it. Each port then takes
20 N + 5 edges for N words: one launch edge, 20 N operations for the two
passes, three edges to drain the read compare and one edge in which the
sequencer sees the port finish. The system engine spends one more edge
waiting for the line engine before it tests the elastic store.

.. list-table::
   :header-rows: 1
   :widths: 16 40 16 14 14

   * - Engine
     - Derivation
     - Cycles
     - Measured
     - Cycles x period
   * - line
     - 3 + 2 (20 x 256 + 5)
     - 10,253
     - 10,253
     - 131.9 us
   * - system
     - 3 + 4 (20 x 1024 + 5) + 4 (20 x 256 + 5) + 1
     - 102,444
     - 102,444
     - 1024.4 us

The measured counts are printed by ``make bist_netlist``, which counts the
clock edges between the start toggle and each engine's done flop in the
netlist simulation, and fails if they differ from the derived ones. The
figures above come from that run on the final netlist of the signed-off
layout (runs r10 and r11, and again r13 for release 1.1), with the periods 12.86 ns and 10 ns. The done bits reach
BIST_STATUS two ``tck`` cycles later through its synchronizers. The system
engine reaches the elastic store after 92,193 cycles (922 us), so the line
engine has finished by then unless ``line_clk`` is slower than about 90 ns.
With a slower ``line_clk`` the system engine waits for it.

Results
^^^^^^^

A passing run reads 0x0015, that is done, line engine done and system engine
done. With one stuck cell in ``u_es_ram1`` and one in ``u_pb_ram2``, the
netlist simulation of ``make bist_netlist_fails`` reads 0x04BF. Bits [5:0]
are all set, so both engines have failed, and bits [7] and [10] name the two
macros. In that run the cell at word 0x5A, bit 13 of ``u_es_ram1`` and the
cell at word 0x2A7, bit 13 of ``u_pb_ram2`` always read 1.

Rapla-FRM-J on the board
------------------------

Rapla-FRM-J goes onto the same boards as release 2.0. Its pins, pin timing,
supplies, power under traffic and register addresses are those of release
2.0, and its die is larger (2,691 um square against 2,560 um). Software can
tell the parts apart only through the TAP, whose IDCODE is 0x1524_A001 on
Rapla-FRM-J, because the ring's ``CHIP_ID`` is the same. On Rapla-FRM-J,
read ``BUF_LEVEL`` with its wider fields, expect ``MAX_LEN`` to reset to
12,040, and allow 1.54 ms for BIST. Packets of up to 16,383 bytes can be
kept when you raise ``MAX_LEN``, and minimum packets that follow a packet
longer than 12,040 bytes can then find no descriptor.

Hand-off views
--------------

The views of the chip are built from the final database of the layout with
``make handoff``, all into ``build/handoff/``. A file ``SHA256SUMS`` there
lists them. ``make handoff_check`` reads them back. Run r08 records their
build and read-back from the database of the signed-off run r10, and again
from that of the release run r11. Run r12 records the timing models as they
are now written, from the database of r11. Run r13 builds them again from the
database of release 1.1 and reads them back: the abstract is the same, byte for
byte, as that of release 1.0, and the board read-back of the models gives the
figures of r12. Run r17 records the same for release 1.2, from a build whose
final DEF and netlist equal the record run's byte for byte. The abstract is
again that of release 1.0, and the board figures are within 3 ps of r13's. Take the views only from a build of the signed-off commit.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - File
     - Format
     - Use
   * - ``rapla_frm.gds``
     - GDSII
     - the whole chip with pads, macros, seal ring and fill, for the mask
       order and the bond diagram
   * - ``rapla_frm.lef``
     - LEF
     - outline, bond pads and blockages, for package and board tools that
       place the chip as one block
   * - ``rapla_frm_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Liberty
     - the chip's pin timing at each corner, for timing at the board
   * - ``rapla_frm.v``
     - Verilog
     - the routed netlist with the scan chains stitched, for gate-level
       simulation and for timing with the SPEF
   * - ``rapla_frm_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - SPEF
     - parasitics of the routed nets, named by corner
   * - ``rapla_frm_func.sdc``, ``_shift.sdc``, ``_capture.sdc``,
       ``_bist.sdc``, ``_jtag.sdc``
     - SDC
     - the constraints of each timing mode, for timing of the netlist
   * - ``doc/scan_chains.txt``
     - text
     - the scan chains in shift order (section Scan)
   * - ``doc/pinout.rst``, ``doc/pinout.csv``
     - table
     - every pad with its signal, direction, cell, edge and bond pad
       centre, for the package and the board

The corners are those of sign-off.

.. list-table::
   :header-rows: 1

   * - Corner
     - Core
     - Pads
     - Temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typ
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C (the SRAMs' view -55 C)

Abstract
~~~~~~~~

Each signal pin is its bond pad, 70 by 70 um on TopMetal2. The supply pins
``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` have one port for each of their pads.
Every routing layer is blocked over the whole die, and TopMetal2 everywhere
but the bond pads. The abstract carries no antenna figures and no passivation
opening, because the technology LEF has no such layer. Take the openings and
the seal ring from the GDS.

Timing models
~~~~~~~~~~~~~

The models hold the functional mode alone. Each corner's model was written in
a process of its own from the final database, its SPEF and the functional SDC
without the board drivers, so the board's drivers and loads are yours to
give. The output tables run from the pad's own capacitance (1.6 pF, on
``tdo`` 1.9 pF) to 30 pF (on ``tdo`` 10 pF). ``pkt_clk`` appears as an arc
from ``sys_clk``.

The models have no power or leakage figures and no inner timing. The model
writer leaves out every exception with ``-to`` or ``-through``, and in the
functional SDC one of them covers pin paths: the 20 ns bound on the scan data
inputs of chains that start outside the line domain, which ``line_data[15:10]``
feed in the system domain. Holding test mode low does not remove these checks
either, because the kit's scan flop checks its scan data pin whatever scan
enable holds. The models are therefore written with every scan data check
disabled, by the constraints in ``flow/handoff_model.sdc``, which the hand-off
step adds to the functional SDC. This is what the functional mode means, since
scan enable is low and no scan data pin captures. Each input pin then has
arcs only to the clock of its own input delay, and ``rst_n`` keeps its 10 ns
bound, which has no ``-to``. Time the scan modes with the netlist.

An input pin of a model shows about 1.86 pF, which is the pad cell's pin and
the 1.62 pF that the SPEF gives its net (section Netlist timing against
sign-off).

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The netlist leaves out the cells without a logic function: fill cells, bond
pads, pad corners and pad fillers, and the antenna diodes. The SPEF still
names the pins of the bond pads and antenna diodes, so a reader warns about
them. The platform has a single extraction rule file with one model, so the
three SPEF files are copies of one extraction and hold no spread of
resistance or capacitance between corners. Sign-off extracts its own
parasitics at maximum and minimum RC.

Constraints
~~~~~~~~~~~

Each mode's SDC joins the files that sign-off reads for that mode, in their
order. Its first line names them. A line above them propagates the clocks of
the routed trees. The files use Tcl (``if``, ``proc`` and queries), so read
them with a timer that runs Tcl, on the flat netlist.

Read-back
~~~~~~~~~

``make handoff_check`` reads the abstract with each model on a board that
holds only the chip, and times that board with the constraints that made the
model. It then times the netlist in every mode at every corner from the SDC
and SPEF views. It fails on a missing or unreadable view, on a pin that the
abstract and a model do not share, on negative setup or hold slack in any
group on the board, on a mode without clocks, on a net with a load but no
parasitics, and on a register without a clock, unless a tie cell holds its
clock pin as it holds those of the spare flops. The netlist's slack is
reported but judged only by sign-off. ``make handoff_check_fails`` shows each
of these faults on a broken view from ``tests/cases/``, or on the functional
constraints with ``ring_clk`` held at 0. Its board fault comes
from a model written with scan enable held low by case analysis alone, which
is equal, byte for byte, to the model of r08 and fails setup by 9.824 ns at
``line_data[13]`` on the slow board.

Netlist timing against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If you time the hand-off netlist with its SDC and SPEF, paths from the input
pins show less slack than sign-off reports for them. The SPEF gives each of
the 81 signal port nets, which join the bond pad to the pad cell through
their pins and have no wire, 1.62 pF. Sign-off extracts its own parasitics
and writes no net for the ports, so it loads each port with the pad cell's
pin alone. The SDC drives the input pins with ``sg13g2_buf_8``, and at the
slow corner that cell's edge then takes 1.18 ns into 1.85 pF instead of
0.16 ns into 0.23 pF. The pin and the input pad together take 2.37 ns
instead of 0.86 ns. Paths inside the chip differ from sign-off by less than
0.1 ns, because sign-off scales its capacitance by 1.12 at the slow corner and
by 0.88 at the fast one, while the three SPEF views are one extraction.

The 10 ns bound on ``rst_n`` in capture and shift shows the largest
difference. In these modes test mode takes ``rst_n`` past the reset
synchronizers into the system domain's logic, and in both timings its worst
path ends at ``u_sys_target.reg_wdata[25]``. In the functional mode
``rst_n`` reaches only the synchronizers, with more than 6 ns of slack in
both.

.. list-table:: Slack of the ``rst_n`` bound in capture and shift, ns (run r12)
   :header-rows: 1

   * - Corner
     - Hand-off netlist, SDC and SPEF
     - Same with sign-off's parasitics
     - Sign-off
   * - slow
     - +0.345
     - +1.749
     - +1.748
   * - typ
     - +3.977
     - +4.899
     - +4.899
   * - fast
     - +6.003
     - +6.685
     - +6.684

With sign-off's parasitics the hand-off netlist and SDC also give sign-off's
worst slack within 7 ps in every group of the functional mode at the slow
corner, so the two timings differ in the port nets' parasitics alone. Which
load is nearer the silicon has not been measured. Your board's driver takes
the place of the SDC's driving cell, so give it the pin capacitance of the
model or your package's own figure for the pad.
