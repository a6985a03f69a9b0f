=====================
Rapla-FRM interface
=====================

Rapla-FRM meets its board at 81 signal pads: the line bus and its clock from
the deserializer, the packet bus with its forwarded clock, the system clock
and reset, the register ring and JTAG. Wherever two requests can meet on one
address or resource, the outcome is stated, or that the order is free.

Rapla-FRM-J, the derivative that stores jumbo packets whole, has the same
pins, pin timing, bus protocols and register addresses. Where one of its
values differs, the tables below give it beside that of Rapla-FRM.

Pins
----

Each signal passes through an IHP pad cell. Inputs use ``sg13g2_IOPadIn``, the
packet bus and ``pkt_clk`` use ``sg13g2_IOPadOut16mA``, ``ring_out`` uses
``sg13g2_IOPadOut30mA``, and ``tdo`` uses the tri-state
``sg13g2_IOPadTriOut16mA``. The pad instance of a
port is named ``u_pad_<port>``, or ``u_pad_<port>_<bit>`` for a bus bit.

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 13 52

   * - Port
     - Dir
     - Pads
     - Edge
     - Function
   * - ``line_clk``
     - in
     - 1
     - south, east end
     - 77.76 MHz line clock forwarded by the deserializer
   * - ``line_data[18:0]``
     - in
     - 19
     - south
     - line bus, bit-unaligned, ``line_data[31]`` first in time
   * - ``line_data[31:19]``
     - in
     - 13
     - west
     - line bus
   * - ``rst_n``
     - in
     - 1
     - west
     - chip reset, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     - west
     - 25 MHz ring clock, bussed to all framers
   * - ``ring_in``
     - in
     - 1
     - west
     - ring serial input
   * - ``ring_out``
     - out
     - 1
     - west
     - ring serial output, rests at 1 and is 1 during reset
   * - ``tck``
     - in
     - 1
     - west
     - JTAG test clock
   * - ``tms``
     - in
     - 1
     - west
     - JTAG test mode select
   * - ``tdi``
     - in
     - 1
     - west
     - JTAG test data input
   * - ``tdo``
     - out
     - 1
     - west
     - JTAG test data output, driven in Shift-DR and Shift-IR and high
       impedance otherwise (tri-state pad)
   * - ``pkt_data[31:12]``
     - out
     - 20
     - north
     - packet data, first byte in [31:24]
   * - ``pkt_data[11:0]``
     - out
     - 12
     - east
     - packet data
   * - ``pkt_val``, ``pkt_sop``, ``pkt_eop``, ``pkt_mod[1:0]``, ``pkt_err``
     - out
     - 6
     - east
     - packet bus control
   * - ``pkt_clk``
     - out
     - 1
     - east
     - ``sys_clk`` forwarded with the packet bus
   * - ``sys_clk``
     - in
     - 1
     - east
     - 100 MHz system clock

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pad order
   * - south
     - from the west: ``line_data[18]`` to ``line_data[9]``, core pair, I/O
       pair, ``line_data[8]`` to ``line_data[0]``, ``line_clk``
   * - west
     - from the south: ``line_data[19]`` to ``line_data[31]``, core pair,
       ``rst_n``, ``ring_clk``, ``ring_in``, ``ring_out``, ``tck``, ``tms``,
       ``tdi``, ``tdo``
   * - north
     - from the west: ``pkt_data[31]`` to ``pkt_data[22]``, core pair, I/O
       pair, ``pkt_data[21]`` to ``pkt_data[12]``
   * - east
     - from the south: ``pkt_err``, ``pkt_mod[0]``, ``pkt_mod[1]``,
       ``pkt_eop``, ``pkt_sop``, ``pkt_val``, ``pkt_data[0]`` to
       ``pkt_data[2]``, core pair, ``sys_clk``, ``pkt_clk``, I/O pair,
       ``pkt_data[3]`` to ``pkt_data[11]``

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Supply pads
     - Cells
     - Edges
   * - ``u_pad_vdd_<edge>``, ``u_pad_vss_<edge>``
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - one core pair on each of south, west, north and east
   * - ``u_pad_iovdd_<edge>``, ``u_pad_iovss_<edge>``
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - one I/O pair on each of south, north and east

Pin timing
~~~~~~~~~~

Delays are given at the pins against the named clock edge at its pin. Each
output drives 10 pF, except ``tdo``, which drives 9.5 pF. The derivations are in *Rapla-FRM specification*,
section Clocking and I/O timing.

.. list-table::
   :header-rows: 1
   :widths: 26 22 13 13 26

   * - Ports
     - Reference
     - Minimum
     - Maximum
     - Meaning
   * - ``line_data[31:0]``
     - ``line_clk`` rising
     - 1.0 ns
     - 5.8 ns
     - input delay, sampled at the next rising edge
   * - ``pkt_data``, ``pkt_val``, ``pkt_sop``, ``pkt_eop``, ``pkt_mod``,
       ``pkt_err``
     - ``pkt_clk`` rising
     - 0 ns
     - 4.5 ns
     - output delay (receiver hold and setup), launched on ``sys_clk``
       rising, sampled at the next ``pkt_clk`` rising edge
   * - ``ring_in``
     - ``ring_clk`` rising
     - 0 ns
     - 16 ns
     - input delay
   * - ``ring_out``
     - ``ring_clk`` rising
     - 0 ns
     - 16 ns
     - output delay, launched on the rising edge
   * - ``tms``, ``tdi``
     - ``tck`` rising
     - 0 ns
     - 16 ns
     - input delay
   * - ``tdo``
     - ``tck`` falling
     - 0 ns
     - 16 ns
     - output delay, launched on the falling edge, strobed by the tester at
       the following falling edge
   * - scan inputs and outputs (test mode)
     - shift clock rising
     - 0 ns
     - 16 ns
     - input and output delay in ``shift`` at 25 MHz

``rst_n`` is asynchronous. It may be asserted at any time and is released into
each domain through that domain's reset synchronizer.

Packet bus
----------

The packet bus is push-only. The chip sends a word whenever it has one, and
the receiver must accept every word, because there is no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Meaning
   * - ``pkt_val``
     - the word on ``pkt_data`` belongs to a packet
   * - ``pkt_sop``
     - first word of a packet (with ``pkt_val``)
   * - ``pkt_eop``
     - last word of a packet (with ``pkt_val``)
   * - ``pkt_mod[1:0]``
     - number of invalid bytes in the last word, valid with ``pkt_eop``. 0
       means all four bytes are valid. The invalid bytes are the low-order
       ones, and their content is undefined
   * - ``pkt_err``
     - the packet is errored, valid with ``pkt_eop``
   * - ``pkt_data[31:0]``
     - four packet bytes, the first in time in bits [31:24]

Rules:

* A packet of n bytes is sent as ceil(n / 4) words with ``pkt_val`` = 1. The
  first carries ``pkt_sop`` and the last ``pkt_eop``, and a one-word packet
  carries both.
* ``pkt_val`` can drop between the words of a packet. The next packet can
  start in the cycle after ``pkt_eop``.
* While ``pkt_val`` is 0, ``pkt_data`` and all control signals are 0.
* A packet carries the bytes between its flags without the four FCS bytes.
  ``pkt_err`` = 1 marks a packet forwarded with a bad FCS
  (``SYS_CFG.FWD_ERR`` = 1) or a packet cut by a system soft reset or by the
  start of BIST. A cut packet ends with one extra word with ``pkt_eop`` = 1,
  ``pkt_err`` = 1, ``pkt_mod`` = 0 and ``pkt_data`` = 0.
* From the start of BIST until the next ``rst_n`` the bus is closed. A packet
  open at the start is cut, then ``pkt_val`` stays 0 while ``pkt_clk`` keeps
  running, and the packets still in the chip are lost. ``SYS_STATUS`` bit 3
  shows the close. The ``rst_n`` that reopens the bus also clears
  ``TX_CUT_PKTS``, so read the counter before you apply it (*Rapla-FRM
  specification*, section Packet bus during BIST).
* ``rst_n`` drops all outputs at once, and a packet in progress then ends
  without ``pkt_eop``. The receiver's reset must discard it.

The example shows a packet A of 9 bytes with a pause after its second word,
followed directly by a packet B of 4 bytes. Each column is one ``pkt_clk``
cycle, and the receiver samples each word at the next rising edge of
``pkt_clk``.

::

   cycle       1        2        3        4          5
   pkt_val     1        1        0        1          1
   pkt_sop     1        0        0        0          1
   pkt_eop     0        0        0        1          1
   pkt_mod     0        0        0        3          0
   pkt_err     0        0        0        0          0
   pkt_data    A0..A3   A4..A7   0        A8,-,-,-   B0..B3

Register ring
-------------

Framers are daisy-chained from ``ring_out`` to ``ring_in``, starting and
ending at the controller. Framer k, counted from 0 after the controller, is
addressed with hop count k, and a ring holds up to 16 framers. Each framer
delays the stream by 6 ``ring_clk`` cycles. A bit sampled on ``ring_in`` at
rising edge n is driven on ``ring_out`` from rising edge n + 6.

Frame format
~~~~~~~~~~~~

A frame is 75 bits, sent most significant bit first within each field. Bit
positions are counted from the start bit.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Field
     - Bits
     - Position
     - Content
   * - start
     - 1
     - 0
     - 0
   * - hop
     - 4
     - 1 to 4
     - hop count. A framer that receives 0 executes, and each framer
       forwards the received value minus 1, modulo 16
   * - cmd
     - 2
     - 5 to 6
     - 00 read, 01 write, 10 and 11 reserved
   * - addr
     - 10
     - 7 to 16
     - word address, whose bits [9:8] select the domain (0 ring, 1 line,
       2 system, 3 none)
   * - gap1
     - 8
     - 17 to 24
     - ones (turnaround for a read)
   * - data
     - 32
     - 25 to 56
     - write data, or the read data inserted by the executing framer
   * - crc
     - 8
     - 57 to 64
     - CRC-8 over hop, cmd, addr and data as they stand in the frame
   * - gap2
     - 8
     - 65 to 72
     - ones (turnaround for a write)
   * - status
     - 2
     - 73 to 74
     - sent as 11, written by the executing framer

The CRC uses the polynomial x^8 + x^2 + x + 1 with preset 0 and no final
inversion, over the 48 bits of hop, cmd, addr and data in frame order. A
framer forwards the received CRC XOR the CRC of the bits it changed, so the
CRC of a returned frame matches its fields only when no bit was corrupted on
the way. For example, a write of 0x12345678 to ``SCRATCH`` (0x001) of
framer 2 is sent with hop 2 and CRC 0xE1. Framers 0 and 1 forward hop 1 with
CRC 0x44 and hop 0 with CRC 0xDA, and framer 2 executes and forwards hop 15
with CRC 0xE5. A read of ``CHIP_ID`` at framer 0, sent with data 0 and CRC
0x00, returns with hop 15, data 0x52464D01 and CRC 0xA1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 00
     - done. A write is committed, a read carries valid data.
   * - 01
     - received CRC bad. A write is not committed, and read data must not be
       used.
       This status takes precedence over 10
   * - 10
     - time-out, domain in reset, domain busy with an earlier or cancelled
       request, address space 3 or reserved command. The access had no effect,
       and the data field is forwarded as received.
   * - 11
     - no framer executed the frame (hop count beyond the ring)

Controller rules:

* Keep the line at 1 when idle. After ``rst_n`` rises, send at least 84
  ones before the first start bit. A receiver arms only after a long run of
  ones (*Rapla-FRM specification*, section Arming), which it counts from the
  third rising edge of ``ring_clk`` after the release.
* Between frames, send at least 16 ones. A receiver that has taken a whole
  frame arms again after that many.
* Send the data field of a read as any value. The executing framer replaces
  it and corrects the CRC.
* Check the returned CRC, hop count and status. The hop count of a frame
  executed by framer k in a ring of N framers returns as (k - N) modulo 16.
* Reads have no side effects, so a read can be repeated safely. A write
  answered with status 10 or 01 has not been committed and can be sent again.

Access budget
~~~~~~~~~~~~~

An access to the line or system domain must complete within 14 ring bits. For
a read they count from its last address bit (position 16) until its first data
bit leaves, and for a write from its last CRC bit (position 64) until its
status leaves. A
framer that has no answer by then returns status 10 and marks the request
cancelled. ``RING_STATUS`` bits 2 and 3 show a cancelled request pending until
its late acknowledge has returned.

Registers
---------

Addresses are 10-bit ring addresses. Access types:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Type
     - Behaviour
   * - RO
     - read only. A write completes with status 00 and has no effect.
   * - RW
     - read and write
   * - RW1C
     - sticky bits set by the hardware. Writing 1 to a bit clears it, writing 0
       has no effect
   * - W
     - write only with a side effect. Reads return 0.

Addresses that are not listed read 0 and ignore writes, with status 00. Bits
outside the fields of ``LINE_CFG``, ``SYS_CFG``, ``MIN_LEN`` and ``MAX_LEN``
are ignored on write and read 0. The registers of the line and system domains
return to their reset values on ``rst_n`` and on a soft reset of their domain,
so a line soft reset clears ``CNT_B1`` to ``CNT_ES_OVF``. Only the statistics
counters ``STAT_k`` of the system domain keep their values, and only ``rst_n``
resets them. The configuration registers need to be written again after a soft
reset. The registers of the ring domain are reset by ``rst_n`` only. Status
registers show the current state and have no reset value of their own.

Ring domain
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``CHIP_ID``
     - RO
     - 0x5246_4D01
     - chip identifier
   * - 0x001
     - ``SCRATCH``
     - RW
     - 0
     - free for the controller
   * - 0x002
     - ``SOFT_RESET``
     - W
     - 0
     - [0] line domain soft reset, [1] system domain soft reset, both
       self-clearing
   * - 0x003
     - ``RING_STATUS``
     - RO
     - status
     - [0] line domain in reset, [1] system domain in reset, [2] line access
       cancelled and pending, [3] system access cancelled and pending

Line domain
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x100
     - ``LINE_CFG``
     - RW
     - 0x0008_1801
     - [0] frame-synchronous descrambler enable (1), [12:8] ``LOF_FRAMES``,
       frame periods of continuous OOF before LOF (24, 3 ms), [20:16]
       ``LOS_WORDS_LOG2``, LOS after 2^n consecutive all-zero words (8)
   * - 0x101
     - ``LINE_STATUS``
     - RO
     - status
     - [0] OOF, [1] LOF, [2] LOS, [3] LOP-P, [4] AIS-P, [5] in frame with the
       pointer in its normal state, [12:8] bit offset of the frame (0 to 31)
   * - 0x102
     - ``LINE_ALARM``
     - RW1C
     - 0
     - [0] OOF, [1] LOF, [2] LOS, [3] LOP, [4] AIS, [5] B1 error, [6] B2
       error, [7] B3 error, [8] new data flag, [9] pointer increment, [10]
       pointer decrement, [11] elastic store overflow. Bits 0 to 4 are set
       in every cycle in which their condition holds, so a clear takes hold
       only once the condition has ended. The others are set by events.
   * - 0x103
     - ``POINTER``
     - RO
     - status
     - [9:0] pointer value in use
   * - 0x104
     - ``PATH_OH``
     - RO
     - status
     - last captured [7:0] C2, [15:8] G1, [23:16] H4, [31:24] J1
   * - 0x108
     - ``CNT_B1``
     - RO
     - 0
     - B1 bit errors
   * - 0x109
     - ``CNT_B2``
     - RO
     - 0
     - B2 bit errors
   * - 0x10A
     - ``CNT_B3``
     - RO
     - 0
     - B3 bit errors
   * - 0x10B
     - ``CNT_OOF``
     - RO
     - 0
     - entries into OOF from the in-frame state. The OOF state after
       ``rst_n`` or a line soft reset is not counted.
   * - 0x10C
     - ``CNT_PTR_INC``
     - RO
     - 0
     - pointer increments
   * - 0x10D
     - ``CNT_PTR_DEC``
     - RO
     - 0
     - pointer decrements
   * - 0x10E
     - ``CNT_NDF``
     - RO
     - 0
     - new data flags
   * - 0x10F
     - ``CNT_ES_OVF``
     - RO
     - 0
     - 64-bit words lost to elastic store overflow
   * - 0x11F
     - ``CNT_CLEAR``
     - W
     - 0
     - writing 1 to bit k clears the counter at 0x108 + k (k = 0 to 7)

The counters are 32 bits wide and wrap.

System domain
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x200
     - ``SYS_CFG``
     - RW
     - 0x0000_0001
     - [0] x^43 + 1 descrambler enable (1), [1] ``FWD_ERR``, forward packets
       with a bad FCS marked by ``pkt_err`` (0)
   * - 0x201
     - ``SYS_STATUS``
     - RO
     - status
     - [0] ``LOS_CLK``, no line clock toggle seen for 32 system cycles, [1]
       line domain in reset, [2] packet buffer empty (both counts of
       ``BUF_LEVEL`` at 0), [3] BIST started since the last ``rst_n``,
       packet bus closed
   * - 0x202
     - ``SYS_ALARM``
     - RW1C
     - 0
     - [0] ``LOS_CLK``, [1] packet dropped for a full buffer, [2] packet
       dropped for a full descriptor FIFO, [3] elastic store flushed. Bit 0
       is set in every cycle in which ``LOS_CLK`` holds.
   * - 0x203
     - ``MIN_LEN``
     - RW
     - 8
     - [13:0] shortest packet length L that is kept. Values below 4 act as 4.
   * - 0x204
     - ``MAX_LEN``
     - RW
     - 5,888
     - [13:0] longest packet length L that is kept. Values above 8,195 act as
       8,195. Rapla-FRM-J resets to 12,040 and takes every value as written.
   * - 0x205
     - ``BUF_LEVEL``
     - RO
     - status
     - [11:0] 64-bit buffer words in use, [25:16] descriptors in use.
       Rapla-FRM-J: [12:0] words in use (0 to 4,096), [26:16] descriptors in
       use (0 to 1,024). The words are those of stored packets, the packet
       being sent included until the reader has read its last word, and not
       those of the frame being written. A descriptor leaves the count when
       the reader starts its packet.
   * - 0x21F
     - ``STAT_CLEAR``
     - W
     - 0
     - writing 1 to bit k clears statistics counter k
   * - 0x220 + k
     - ``STAT_k``
     - RO
     - 0
     - statistics counter k, 32 bits, wraps

The packet length L counts the bytes between the flags after escapes are
removed, the FCS included. The number of statistics counters is set by the
top-level parameter ``STAT_COUNTERS`` (16 to 32), which keeps the first
``STAT_COUNTERS`` entries of the list below. This chip is built with 32, so
every counter of the list exists. With a smaller setting, the address of a
counter that is not built reads 0.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - k
     - Name
     - Counts
   * - 0
     - ``RX_GOOD_PKTS``
     - packets received intact and stored
   * - 1
     - ``RX_GOOD_BYTES``
     - bytes of those packets (L - 4 each)
   * - 2
     - ``RX_FCS_ERR``
     - packets dropped for a bad FCS
   * - 3
     - ``RX_ABORT``
     - frames ended by an abort or cut by an elastic store flush
   * - 4
     - ``RX_RUNT``
     - frames shorter than ``MIN_LEN``, and frames inside one word, each
       counted, up to two a cycle
   * - 5
     - ``RX_GIANT``
     - frames longer than ``MAX_LEN``
   * - 6
     - ``DROP_BUF_FULL``
     - packets dropped for lack of buffer room
   * - 7
     - ``DROP_DESC_FULL``
     - packets dropped for lack of a descriptor
   * - 8
     - ``TX_PKTS``
     - packets sent complete from the buffer, errored ones included. A good
       packet of L = 4 sends no word and is not counted.
   * - 9
     - ``TX_BYTES``
     - bytes of those packets
   * - 10
     - ``TX_ERR_PKTS``
     - packets sent with ``pkt_err`` for a bad FCS
   * - 11
     - ``RX_FWD_ERR``
     - packets with a bad FCS stored for forwarding
   * - 12
     - ``RX_FRAMES``
     - frames delimited, whatever their outcome (two flags with no byte
       between them delimit no frame), each counted, up to two a cycle
   * - 13
     - ``RX_ESCAPES``
     - escape bytes (0x7D) removed inside frames, each counted, up to two a
       cycle, those of a frame inside one word included. A 0x7D followed by
       a flag, as in an abort, is not counted.
   * - 14
     - ``TX_CUT_PKTS``
     - packets closed by a system soft reset or by the start of BIST
   * - 15
     - ``ES_FLUSHES``
     - elastic store flushes after a line domain reset
   * - 16
     - ``LOS_CLK_EVENTS``
     - rises of ``LOS_CLK``
   * - 17
     - ``BANK_STALLS``
     - cycles in which the buffer reader lost a bank to the writer
   * - 18
     - ``RX_FCS_ERR_BYTES``
     - bytes (L - 4) of packets dropped for a bad FCS
   * - 19
     - ``DROP_FULL_BYTES``
     - bytes (L - 4) of packets dropped for lack of buffer room or of a
       descriptor
   * - 20
     - ``RX_MIN_PKTS``
     - good packets whose length L equals ``MIN_LEN`` as written, so nothing
       is counted while ``MIN_LEN`` is below 4
   * - 21
     - ``DESC_HIGH_WATER``
     - rises of the descriptors in use to 384 (three quarters of 512) or more,
       in Rapla-FRM-J to 768 (three quarters of 1,024) or more
   * - 22
     - ``BUF_HIGH_WATER``
     - rises of the buffer words in use to 1,536 (three quarters of 2,048) or
       more, in Rapla-FRM-J to 3,072 (three quarters of 4,096) or more
   * - 23
     - ``TX_GAP_CYCLES``
     - cycles with ``pkt_val`` = 0 inside a packet on the bus
   * - 24
     - ``RX_PKTS_64``
     - good packets with L of 64 bytes or less
   * - 25
     - ``RX_PKTS_65_127``
     - good packets with L from 65 to 127 bytes
   * - 26
     - ``RX_PKTS_128_255``
     - good packets with L from 128 to 255 bytes
   * - 27
     - ``RX_PKTS_256_511``
     - good packets with L from 256 to 511 bytes
   * - 28
     - ``RX_PKTS_512_1023``
     - good packets with L from 512 to 1,023 bytes
   * - 29
     - ``RX_PKTS_1024_1518``
     - good packets with L from 1,024 to 1,518 bytes
   * - 30
     - ``RX_PKTS_1519_MAX``
     - good packets with L of 1,519 bytes or more
   * - 31
     - ``RX_FWD_ERR_BYTES``
     - bytes (L - 4) of packets with a bad FCS stored for forwarding

Each frame that is delimited counts once in ``RX_FRAMES`` and once in one
of ``RX_GOOD_PKTS``, ``RX_FCS_ERR``, ``RX_ABORT``, ``RX_RUNT``,
``RX_GIANT``, ``DROP_BUF_FULL``, ``DROP_DESC_FULL`` and ``RX_FWD_ERR``. The
order in which they are decided is given in *Rapla-FRM specification*, section
Outcome of a frame.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Writer and reader of the packet buffer need the same bank in one cycle
     - The writer gets the bank. The reader loses that cycle and repeats the
       read in the next one, and ``BANK_STALLS`` counts the lost cycle. The
       reader's prefetch keeps the lost cycle off the output bus, except in a
       packet that starts in the cycle after the previous packet's
       ``pkt_eop``. There it can show as one cycle with ``pkt_val`` = 0 after
       the packet's second word, counted in ``TX_GAP_CYCLES``.
   * - Packet buffer word read and written in one cycle
     - Cannot occur. The reader reads only words of packets whose descriptor
       has been pushed, and the writer writes only words that the reader has
       released.
   * - Descriptor FIFO entry read while its other half is written
     - The write goes first. The read of that entry waits one cycle, and no
       descriptor is lost or reordered.
   * - Elastic store entry read and written in one cycle
     - Cannot occur. The reader reads only entries that the synchronized write
       pointer shows written, and the writer drops a word rather than
       overwrite an entry that has not been read.
   * - Counter incremented in the cycle it is read
     - The read returns the value before the increment, and the increment is
       kept.
   * - Counter incremented in the cycle it is cleared
     - The increment is kept. The counter then holds the amount of that
       increment, such as 1 for an event or the bytes of a packet.
   * - Write to ``LINE_ALARM``, ``CNT_CLEAR`` or ``STAT_CLEAR``
     - The clear takes effect one domain cycle after the access, which is not
       visible from the ring.
   * - Hardware sets an alarm bit in the cycle a ring write clears it
     - The bit stays set.
   * - Ring write to ``LINE_CFG``, ``SYS_CFG``, ``MIN_LEN`` or ``MAX_LEN``
       while a frame or packet is in progress
     - The new value applies within two domain cycles of the write. A frame
       or packet that is in progress may be handled with either value.
   * - Line soft reset while the system side reads the elastic store
     - The writer stops and its pointer keeps its value. The system side
       aborts the frame in progress (``RX_ABORT``), counts the flush
       (``ES_FLUSHES``), reads out the words left in the store and hunts for a
       flag in them. Packets already stored are sent.
   * - System soft reset while the line side writes the elastic store
     - The reader steps its pointer up to the write pointer, one entry a
       cycle, so the store stays nearly empty and no overflow is counted.
       Payload that arrives during the reset is lost.
   * - Ring access to a domain in reset, or whose clock is stopped
     - Status 10, with no effect on the domain.
   * - Ring access to a domain with a cancelled request pending
     - Status 10, until the domain has acknowledged the cancelled request.
   * - Acknowledge that returns after the access timed out
     - Clears the pending cancellation. It completes no other access, and a
       write whose first acknowledge came late is never committed.
   * - Write answered 00 whose domain stops its clock or enters a soft reset
       before the commit
     - The write takes effect once the clock runs and the reset has ended.
   * - Both bits of ``SOFT_RESET`` written at once
     - Both domains are reset. The system domain closes its open packet
       first. The order in which the two domains enter reset is free.
   * - BIST starts in the cycle in which the first or the last word of a
       packet would leave
     - The word is dropped. A packet that loses its last word is cut and
       counted in ``TX_CUT_PKTS``, and one that loses its first word never
       appears on the bus.
   * - BIST starts while a system soft reset closes the open packet
     - The packet gets one closing word and is counted once in
       ``TX_CUT_PKTS``.
   * - System soft reset during or after BIST
     - The close of the soft reset completes at once, because the bus is
       already closed, and the bus stays closed after the reset.
   * - ``rst_n`` during a soft reset, a system packet close or BIST
     - ``rst_n`` wins and resets the whole chip at once.
   * - Frames following each other on the ring
     - Each framer handles them in the order received. An access to a domain
       that is still busy with an earlier request, or has one cancelled,
       answers status 10.

JTAG
----

The TAP follows IEEE 1149.1 without TRST. It is reset by ``rst_n`` and by
``tms`` held high for five rising edges of ``tck``, which select IDCODE. After
``rst_n`` rises, the TAP stays in reset through two rising edges of ``tck``,
and the third rising edge is the first on which it acts. The instruction
register has 4 bits and captures 0001 in Capture-IR. Data registers shift least
significant bit first. ``tms`` and ``tdi`` are sampled on the rising edge of
``tck``, and ``tdo`` changes on its falling edge.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Code
     - Instruction
     - Data register
     - Effect
   * - 0001
     - IDCODE
     - IDCODE, 32 bits
     - default after reset
   * - 0010
     - SCAN
     - BYPASS, 1 bit
     - ``test_mode`` = 1 while SCAN is the current instruction
   * - 0011
     - BIST
     - BYPASS, 1 bit
     - each Update-IR that makes BIST current toggles the start of both BIST
       engines (see below)
   * - 0100
     - BIST_STATUS
     - BIST_STATUS, 16 bits
     - captures the BIST result in Capture-DR
   * - 1111 and all other codes
     - BYPASS
     - BYPASS, 1 bit
     - none

IDCODE is 0x1524_6001: version 1 in [31:28], part number 0x5246 in [27:12],
manufacturer field 0 in [11:1] and 1 in [0]. Rapla-FRM-J has part number
0x524A and IDCODE 0x1524_A001, so a tester and the board can tell the parts
apart. The BYPASS register captures 0.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - BIST_STATUS
     - Meaning
   * - [0]
     - done, both engines finished
   * - [1]
     - fail, any macro failed
   * - [2]
     - line engine done
   * - [3]
     - line engine failed
   * - [4]
     - system engine done
   * - [5]
     - system engine failed
   * - [12:6]
     - failure per macro: [6] ``u_es_ram0``, [7] ``u_es_ram1``, [8] to [11]
       ``u_pb_ram0`` to ``u_pb_ram3``, [12] ``u_df_ram``. Rapla-FRM-J has
       five macros: [6] ``u_es_ram0``, [7] ``u_es_ram1``, [8] ``u_pb_ram0``,
       [9] ``u_pb_ram1``, [10] ``u_df_ram``, and [12:11] are 0
   * - [15:13]
     - 0

BIST runs on ``line_clk`` and ``sys_clk``, which must run at their functional
periods while it does, and the done bits rise when it has finished. Starting
BIST closes the packet bus until the next ``rst_n`` (section Packet bus).

A BIST finishes only after a run of the line engine that started after the
load. With ``line_clk`` stopped, bits 0 and 4 stay 0, and bits 2 and 3 keep
the line engine's earlier result (0 after ``rst_n``) until ``line_clk``
returns and the line engine starts. Bits 1, 6 and 7 can show that earlier
result too, so read the failure bits only once bit 0 is 1. Bit 0 reads 1
only once every failure bit of the run is in place. Without
``line_clk`` BIST never finishes, and ``SYS_STATUS`` bit 0 (``LOS_CLK``) is 1.
``rst_n`` ends BIST at any time, and no engine starts when ``line_clk``
returns after it.

The start is a toggle. The line engine therefore sees only whether the number
of loads made while ``line_clk`` is stopped is odd or even, and with the clock
running it sees every load. Two loads before the line engine has seen the
first, with ``line_clk`` stopped or after ``rst_n`` before the clock returns,
leave bits 0 and 4 at 0 until the next ``rst_n``, even once ``line_clk``
returns. To recover, apply ``rst_n`` and load BIST once with ``line_clk``
running.

Test mode
---------

``test_mode`` is set while SCAN is the current instruction. The scan pins then
share the line and packet buses as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pin
     - Use in test mode
   * - ``line_data[15:0]``
     - scan inputs of chains 0 to 15
   * - ``line_data[16]``
     - scan enable (``scan_en`` = ``test_mode`` AND ``line_data[16]``)
   * - ``line_data[31:17]``
     - captured by their input flops like any functional input
   * - ``pkt_data[15:0]``
     - scan outputs of chains 0 to 15
   * - ``pkt_data[31:16]``, ``pkt_val``, ``pkt_sop``, ``pkt_eop``,
       ``pkt_mod``, ``pkt_err``
     - driven by their output flops, which are in the chains (ignore them)
   * - ``line_clk``, ``sys_clk``, ``ring_clk``
     - shift clocks at 25 MHz, in phase at the pads, and functional periods
       in capture
   * - ``rst_n``
     - drives the flop resets directly. Keep it high while you scan, because
       it also resets the TAP and ends test mode.
   * - ``tck``, ``tms``
     - hold the TAP with SCAN current (``tms`` low, ``tck`` may stop)
   * - ``ring_in``, ``ring_out``, ``tdi``, ``tdo``
     - functional

To enter scan, release ``rst_n``, shift 0010 into the instruction register and
pass Update-IR, then keep ``tms`` low. A packet bus closed by an earlier BIST
does not affect the scan outputs, which take over ``pkt_data[15:0]`` behind
the packet bus logic. The chain lengths and the order of flops in each chain
are listed in the chain description that the layout flow writes with the
placed netlist (*Rapla-FRM integration*, section Test access).
