=========================
Rapla-FRM specification
=========================

Design
------

Rapla-FRM is a receive framer for one OC-48/STM-16 line that carries packets
over SONET. Your deserializer delivers the line as a 32-bit bus at 77.76 MHz
with its clock, aligned to no particular bit. The framer finds the frame,
removes the section scrambling, checks the parity bytes, follows the pointer of
one STS-48c path and keeps only the payload. The payload crosses into the
100 MHz system domain through an elastic store. There the POS engine undoes the
payload scrambling, delineates the HDLC frames, checks each frame check
sequence and stores the packet whole. Packets that arrive complete and intact
leave the chip on a push-only 32-bit bus in the style of POS-PHY Level 3 that
comes with a forwarded clock. For test instruments a configuration bit also
lets packets with a bad FCS through, marked as errored.

You configure and monitor the framer over a serial register ring at 25 MHz,
which passes from chip to chip so that one controller reaches all framers on a
line card. For production test the chip has full scan, BIST for its memories
and an IEEE 1149.1 TAP.

The chip is made in IHP SG13G2 in a ring of 95 pads. It is laid out flat as
one level, ``rapla_frm``, with about 24,500 standard cells from synthesis
(about 33,200 once placed with scan, clock trees and repair) and seven SRAM
macros. The pins, registers and bus protocols are given in *Rapla-FRM
interface*.

Rapla-FRM-J, a derivative with a larger packet buffer, stores jumbo packets
whole. It is built from the same sources with its own top, ``rapla_frm_j``, and
its own outline. Section Rapla-FRM-J gives every difference. Elsewhere this
specification describes release 2.0 of Rapla-FRM.

Units
~~~~~

The units are listed along the data path, followed by the control and test
units.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Clock
     - Function
   * - ``line_in``
     - line
     - input registers beside the line pads, heartbeat for the loss-of-clock
       detector
   * - ``frm_align``
     - line
     - A1/A2 search at all 32 bit offsets, word alignment, OOF, LOF and LOS
   * - ``frm_descramble``
     - line
     - frame-synchronous descrambler (x^7 + x^6 + 1), 32 bits a cycle
   * - ``frm_bip``
     - line
     - B1 and the 48 B2 checks, bit error counts
   * - ``ptr_interp``
     - line
     - H1/H2 pointer states (normal, LOP, AIS), justifications, new data flag
   * - ``spe_extract``
     - line
     - J1 tracking, path overhead capture, B3, removal of path overhead and
       fixed stuff
   * - ``es_write``
     - line
     - pairs payload words into 64-bit words, Gray-coded write pointer
   * - ``es_read``
     - sys
     - read pointer, fill level, 64-to-32-bit unpacking
   * - ``pos_descramble``
     - sys
     - self-synchronous x^43 + 1 descrambler, 32 bits a cycle
   * - ``hdlc_delin``
     - sys
     - flags, aborts, 0x7D escapes, byte compaction
   * - ``fcs_check``
     - sys
     - CRC-32 over one to four bytes a cycle in two lanes
   * - ``pkt_write``
     - sys
     - length checks, packet buffer write, drop by rewind, descriptor push
   * - ``desc_fifo``, ``pb_arbiter``
     - sys
     - descriptor FIFO, bank arbitration of the packet buffer
   * - ``pkt_read``
     - sys
     - descriptor pop, packet buffer read with a two-word prefetch
   * - ``pl3_out``
     - sys
     - output bus registers beside the pads
   * - ``stats``, ``clock_loss``
     - sys
     - statistics counters, line clock loss detector
   * - ``regs_line``, ``regs_sys``
     - line, sys
     - configuration and status of each domain
   * - ``ring_if``
     - ring
     - frame receive and forward, domain handshakes, time-out
   * - ``jtag_tap``
     - tck
     - TAP controller, instruction and data registers, test mode
   * - ``mbist_line``, ``mbist_sys``
     - line, sys
     - March C- tests through the macros' BIST ports

Clocks and modes
----------------

The four input clocks are asynchronous to one another. Signals cross between
them only through two-flop synchronizers, Gray-coded pointers, or a held bus
qualified by a synchronized request and acknowledge toggle.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 12 42

   * - Clock
     - Pin
     - Frequency
     - Period
     - Serves
   * - ``line_clk``
     - southeast corner of the south edge
     - 77.76 MHz
     - 12.86 ns
     - line capture, framing, overhead, pointer, elastic store write
   * - ``sys_clk``
     - east edge
     - 100 MHz
     - 10 ns
     - elastic store read, POS engine, packet buffer, output, statistics
   * - ``ring_clk``
     - west edge
     - 25 MHz
     - 40 ns
     - register ring
   * - ``tck``
     - west edge
     - 25 MHz
     - 40 ns
     - TAP (test modes)
   * - ``pkt_clk``
     - east edge (output)
     - 100 MHz
     - 10 ns
     - ``sys_clk`` forwarded with the packet bus

Timing is closed at the slow corner (1.08 V, 125 C) for setup and at both the
slow and the fast corner for hold. The setup uncertainty is 3% of each period
and the hold uncertainty 50 ps. The line clock comes from the deserializer and
stops when the deserializer loses lock. Outside BIST, no system-side logic
waits on it without a time-out (section BIST).

Five modes are timed. ``tck`` is defined in all of them so that the TAP
registers are always constrained.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 14 52

   * - Mode
     - test_mode
     - scan_en
     - BIST
     - Clocks
   * - ``func``
     - 0
     - 0
     - off
     - functional periods
   * - ``shift``
     - 1
     - 1
     - off
     - ``line_clk``, ``sys_clk`` and ``ring_clk`` at 25 MHz from the tester,
       in phase at their pads
   * - ``capture``
     - 1
     - 0
     - off
     - functional periods
   * - ``bist``
     - 0
     - 0
     - running
     - functional periods
   * - ``jtag``
     - 0
     - 0
     - result read
     - functional periods, ``tck`` shifting

Byte and bit order
------------------

The first byte in time is bits [31:24] of a 32-bit word and bits [63:56] of a
64-bit word, and within a byte the most significant bit comes first. This
holds on the line bus (``line_data[31]`` is the first bit in time), in the
elastic store, in the packet buffer and on the packet bus. The x^43 + 1
descrambler works on the bit stream in this order (RFC 2615, section 4). The
frame check sequence is computed over bytes as RFC 1662, section C.3 defines
it (reflected CRC-32, preset 0xFFFFFFFF, complemented and sent least
significant byte first), and a frame that is received intact leaves the
residue 0xDEBB20E3.

Line side
---------

Framing
~~~~~~~

An STS-48 frame is 9 rows of 4,320 bytes, which the line bus delivers as 9 rows
of 1,080 words, one word a line cycle, in 9,720 cycles (125 us).

``frm_align`` looks for the framing pattern at all 32 bit offsets. The pattern
is an exact match of words 11 and 12 of row 0, that is the last four A1 bytes
followed by the first four A2 bytes. A match found while hunting counts as the
first correct pattern, and the check at the same offset one frame later as the
second, after which the framer is in frame. Bit offset k, as ``LINE_STATUS``
reports it, means that the first bit of each frame word arrives on
``line_data[31-k]``. The field takes the offset of a hunt match at once, before
the second pattern confirms it. If the pattern matches at two offsets in one
word, the lower offset is taken. Four consecutive errored framing patterns put the framer
out of frame (OOF), and it hunts again.

Loss of frame (LOF) is declared ``LINE_CFG.LOF_FRAMES`` frame periods of 9,720
line cycles after OOF begins, and it is cleared ``LOF_FRAMES`` frame periods
after the framer is in frame again. Loss of signal (LOS) is declared after 2^n
consecutive all-zero words, n being ``LINE_CFG.LOS_WORDS_LOG2``. It is cleared
by two good framing patterns with no such run between them, and a hunt match
counts as the first of the two. In other respects these criteria follow
GR-253-CORE.

Once the frame is word-aligned, each 32-bit word is wholly overhead or wholly
payload, because the transport overhead, the pointer offset unit and the
justification opportunities of an STS-48 are all multiples of 48 bytes. Rows
and words are counted from 0.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Row
     - Words
   * - transport overhead
     - every row
     - 0 to 35 (144 bytes)
   * - H1, H2, H3
     - 3
     - 0 to 11, 12 to 23, 24 to 35
   * - B2
     - 4
     - 0 to 11
   * - negative justification opportunity
     - 3
     - the 12 H3 words
   * - positive justification opportunity
     - 3
     - the 12 words after H3
   * - pointer offset unit
     -
     - 12 words (48 bytes)

``frm_descramble`` removes the frame-synchronous scrambling when
``LINE_CFG`` bit 0 is set. ``frm_bip`` checks B1 over the scrambled frame and
the 48 B2 bytes, one per STS-1, and counts the errored bits. Because the
parity bytes of a frame cover the frame before, B1 and B2 are checked only
when the previous frame was received whole while in frame. The errored bits
of a frame are added to ``CNT_B1`` and ``CNT_B2`` once, at the end of the
check.

Pointer and payload
~~~~~~~~~~~~~~~~~~~

``ptr_interp`` reads the H1/H2 pointer of the concatenated path once a frame
and follows it through the normal, LOP and AIS states of ITU-T G.783. It
applies increments, decrements and new data flags (NDF) and reports each
event. The following points are specific to this design:

* An increment or decrement is accepted only if the last NDF, increment or
  decrement was more than three frames earlier. Only frames whose pointer is
  read count. A frame whose pointer is skipped after a failed framing
  pattern, or that passes while the framer is OOF, does not.
* An NDF takes the AIS state back to normal. From LOP only three equal new
  pointers lead back to normal.
* The eighth NDF in a row takes the interpreter to LOP, and it is still
  counted in ``CNT_NDF`` and ``LINE_ALARM`` bit 8. An NDF received in LOP is
  not counted.
* The SS bits are ignored.
* After reset the state is LOP with the pointer at 0.
* The interpreter is frozen while the framer is OOF, and it skips the pointer
  of a frame whose framing pattern failed, because after a bit slip that
  pointer is noise that could pass for an NDF.
* A pointer is trusted only when the concatenation indication surrounds it:
  at least 9 of the 12 H1 words and the H2 word that holds the pointer byte
  carry H1* = 1001ss11 and H2* = 0xFF (or all ones under AIS), with one errored
  byte allowed in a word. Otherwise the frame counts as an invalid pointer and
  is never read as a justification or an NDF, so eight such frames give LOP.
  This catches the frame in which ``line_clk`` stops and returns at another
  bit offset after its framing pattern has already passed.

``spe_extract`` follows J1, checks B3, captures C2, G1, H4 and J1, and removes
the path overhead. Payload extraction starts at the first J1 after the pointer
has been accepted and stops while the framer is OOF or the pointer is in LOP or
AIS. After an NDF or a new pointer it starts again at the J1 of the new
position. When OOF ends with the pointer in its normal state, it starts again
at the next J1. B3 is checked only when the previous SPE was received whole,
and the errored bits of one SPE are added to ``CNT_B3`` once.

An STS-48c SPE row is 4,176 bytes (1,044 words). It begins with the path
overhead byte and N/3 - 1 = 15 fixed-stuff bytes, which together fill the first
four words counted from J1. The remaining 1,040 words of each row are payload,
so the payload rate is

   9 rows x 1,040 words x 32 bits x 8,000 frames/s = 2,396.16 Mb/s.

Payload words thus reach ``es_write`` whole, with gaps where overhead and stuff
were removed. ``es_write`` pairs the words into 64-bit words and writes one
into the elastic store at most every second line cycle.

Elastic store
~~~~~~~~~~~~~

The elastic store holds 256 words of 64 bits, written on ``line_clk`` and read
on ``sys_clk``. Each side passes its 9-bit pointer (8 address bits and a wrap
bit) in Gray code to the other side, where each bit goes through a two-flop
synchronizer. The reader drains faster than the writer fills (next section),
so the store normally holds only a few words and often runs empty. An empty
store is normal and is not counted. A write that finds the store full is
dropped and counted as an overflow (``CNT_ES_OVF``), which happens only when
the system side stops reading.

Packet side
-----------

Throughput
~~~~~~~~~~

``es_read`` hands the POS engine at most one 32-bit word a system cycle, and
the engine can accept one in each cycle. The line payload needs

   2,396.16 Mb/s / (32 bits x 100 MHz) = 0.749 words a system cycle,

so a quarter of the system cycles are spare. At a ``sys_clk`` period of
13.2 ns the payload needs 0.749 x 1.32 = 0.99 words a cycle, and the slowsys
run of the testbench uses this period to show that the engine takes a word in
each cycle. The output bus moves one 32-bit word a cycle (3.2 Gb/s) and always
outpaces the line.

Delineation and FCS
~~~~~~~~~~~~~~~~~~~

``pos_descramble`` removes the x^43 + 1 scrambling when ``SYS_CFG`` bit 0 is
set. ``hdlc_delin`` takes four bytes a cycle. It finds the flags (0x7E),
removes each escape byte (0x7D) and inverts bit 5 of the byte after it, and
recognizes an abort (0x7D followed by 0x7E), as RFC 1662, section 4 describes.
It then closes up the surviving bytes. The packet length L is the number of
bytes between two flags after the escapes are removed, with the four FCS bytes
included. The address, control and protocol fields of PPP are not interpreted
and pass as packet data.

When packets follow each other with a single shared flag, the same word may
hold the last bytes of one packet and the first bytes of the next. For that
case the compactor delivers up to two segments a cycle, one closing the old
packet and one opening the new, and ``fcs_check`` runs two lanes in the same
cycle. The tail lane completes the old CRC, and the head lane starts a new one
from the preset. Two rules keep this to two segments:

* A frame that opens and closes inside one 32-bit word is discarded by
  ``hdlc_delin`` and counted as a runt, whatever ``MIN_LEN`` holds. Such a
  frame has at most two bytes and cannot be a valid packet.
* Two flags with nothing between them enclose no frame. They are idle fill and
  are not counted.

A lone 0x7D between two flags delimits a frame. Inside one word that frame is
a runt, and across a word boundary it is an abort (``RX_ABORT``).

Outcome of a frame
~~~~~~~~~~~~~~~~~~

Each frame that is delimited is counted in ``RX_FRAMES`` and in one outcome
counter. A frame inside one word is always a runt. For any other frame the
first matching row of the table decides, when the frame ends. A giant is
recognized, and its writing stops, as soon as L passes ``MAX_LEN``, and the
writing also stops where the buffer runs out of room. A frame found to be a
giant stays one to its end, even if ``MAX_LEN`` is raised above L meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Condition
     - Result
     - Counter
   * - L exceeds ``MAX_LEN``
     - dropped
     - ``RX_GIANT``
   * - ended by an abort, or cut by an elastic store flush
     - dropped
     - ``RX_ABORT``
   * - L below ``MIN_LEN``
     - dropped
     - ``RX_RUNT``
   * - no room in the packet buffer
     - dropped
     - ``DROP_BUF_FULL``
   * - bad FCS, ``SYS_CFG.FWD_ERR`` = 0
     - dropped
     - ``RX_FCS_ERR``
   * - no free descriptor
     - dropped
     - ``DROP_DESC_FULL``
   * - bad FCS, ``SYS_CFG.FWD_ERR`` = 1
     - stored, sent with ``pkt_err`` on its last word
     - ``RX_FWD_ERR``
   * - none of the above
     - stored and sent
     - ``RX_GOOD_PKTS``, ``RX_GOOD_BYTES`` (L - 4)

Packet store
~~~~~~~~~~~~

The packet buffer holds 16 KB as 2,048 words of 64 bits in two banks. Word n
lies in bank n mod 2. ``pkt_write`` writes the banks alternately, and
``pkt_read`` normally reads the other one. A packet starts on a 64-bit word
boundary and fills ceil(L / 8) words, FCS included. ``pkt_write`` keeps the
start address of the packet in progress and drops a packet by rewinding its
write pointer to that address. The writer sees the free room as 2,048 words
minus the distance from the reader's released pointer to the write pointer.

A packet that is kept pushes a 16-bit descriptor, ``{2'b00, err, length}``,
with the length L - 4 in 13 bits and ``err`` set for a forwarded FCS error.
Two descriptors share one 32-bit entry of the descriptor FIFO through the
macro's bit mask (descriptor 2n in bits [31:16] of entry n, 2n + 1 in bits
[15:0]). The FIFO therefore holds 512 descriptors. Its full flag
(``df_full``) rises when 511 are stored, because the writer decides one cycle
before it pushes, and one push can be under way when the flag rises. That push
still finds the last entry.

``pkt_read`` pops a descriptor, reads the words that hold the L - 4 packet
bytes and passes them to ``pl3_out``. A word that holds only FCS bytes is not
read but is released with the packet. On average the writer and the reader each
use a bank every second cycle. At packet ends, however, a short tail and the
first word of the following packet can both need one bank. The writer always
gets the bank, from a small staging buffer, and does not stall. The reader
loses that cycle (counted in ``BANK_STALLS``), and its two-word prefetch
normally keeps the loss off the output bus. The exception is a packet that
starts in the cycle after the previous packet's ``pkt_eop``. Counted as in
section Two-cycle read, two prefetched words that include a one-cycle tail last
three cycles on the bus, while a read that loses its bank cycle needs four. The
lost cycle can then reach the bus as one cycle with ``pkt_val`` = 0 after the
packet's second word, which ``TX_GAP_CYCLES`` counts. A testbench run with
``sys_clk`` at 10 ns and back-to-back packets of L = 13 to 16 at line rate gave
41 such cycles in 4,709 packets, with 3,327 counts in ``BANK_STALLS``.

Runt and giant lengths
~~~~~~~~~~~~~~~~~~~~~~

The giant limit is chosen so that, behind the longest packet, the descriptors
last as long as the buffer (*Rapla-FRM design review*, R4). Consider a packet of
G bytes followed by minimum packets at line rate. The long packet leaves only
when it is complete and then occupies the output for G / 4 system cycles.
Meanwhile the line delivers 0.749 x G / 4 words, or 0.749 G bytes, and with
minimum packets of s line bytes each, 0.749 G / s packets arrive, each taking
one descriptor.

With the default ``MIN_LEN`` of 8, a minimum packet occupies s = 9 line bytes,
because back-to-back packets share one flag. The writer stops at 511
descriptors (section Packet store), and the reader pops the descriptor of the
long packet as it starts to read that packet, so all 511 are left for the
minimum packets. They would last while

   G <= 511 x 9 / 0.749 = 6,140 bytes

if the long packet left at once and at one word every cycle. It does not: its
descriptor passes the FCS check, the descriptor memory and the reader's
prefetch before the first word leaves, and the reader loses a cycle whenever the
writer takes its bank. Allowing 64 system cycles for these, during which
0.749 x 4 x 64 / 9 = 21 more minimum packets arrive, leaves 490 descriptors and

   G <= 490 x 9 / 0.749 = 5,888 bytes,

which is the default ``MAX_LEN`` (736 64-bit words). The buffer is not the limit
there, because the long packet and 511 minimum packets fill only 736 + 511 =
1,247 of the 2,048 words. If you raise ``MAX_LEN``, minimum packets that follow
a packet longer than 5,888 bytes can find no descriptor and are dropped
(``DROP_DESC_FULL``).

The checks use ``MIN_LEN`` raised to at least 4 and ``MAX_LEN`` lowered to at
most 8,195, the longest length that the 13-bit descriptor can carry with the
FCS. With ``MIN_LEN`` at 4, a frame that holds only its FCS counts as good but
sends no word.

Output
~~~~~~

``pl3_out`` sends L - 4 bytes of each packet as ceil((L - 4) / 4) words. The
bus has no back-pressure, and ``pkt_val`` can drop between the words of a
packet. The protocol and its timing are given in *Rapla-FRM interface*,
section Packet bus.

Memories
--------

All seven macros sit behind wrappers that tie the macros' delay inputs to 1,
bypass the read data in test mode and give the BIST engines the macros'
BIST pins. Read data are registered in the first flop after each wrapper,
because the 1024x32 read takes about 7.5 ns of the 10 ns cycle at the slow
corner (about 5.3 ns for the 256x32), which leaves no room for logic behind
it. The two-port macros have no conflict handling, and the logic around them
reads no entry in the cycle in which it is written.

.. list-table::
   :header-rows: 1
   :widths: 22 28 14 18 18

   * - Instances
     - Macro
     - Size (um)
     - Organization
     - Ports and clocks
   * - ``u_es_ram0``, ``u_es_ram1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 703 x 137
     - 256 x 64 (bits [63:32] in ram0)
     - A write on ``line_clk``, B read on ``sys_clk``
   * - ``u_pb_ram0`` to ``u_pb_ram3``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 417 x 336
     - two banks of 1024 x 64 (bank 0 = ram0, ram1, bank 1 = ram2, ram3, high
       half first)
     - ``sys_clk``
   * - ``u_df_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 703 x 137
     - 256 x 32, two descriptors an entry
     - A write and B read, both on ``sys_clk``

Register ring
-------------

The ring connects one controller to up to 16 framers. Each framer receives on
``ring_in`` and sends on ``ring_out``, both on the rising edge of ``ring_clk``,
which is bussed to all framers. A frame holds 75 bits (3 us at 25 MHz), and
the line rests at 1 between frames. Its format and the status codes are given
in *Rapla-FRM interface*, section Register ring.

Forwarding
~~~~~~~~~~

Each framer passes the frame from ``ring_in`` to ``ring_out`` with a latency of
6 ``ring_clk`` cycles: a bit sampled on ``ring_in`` at rising edge n is
launched on ``ring_out`` at rising edge n + 6. A ring of N framers returns each
frame 6N bits after it was sent. Each framer forwards the hop count decremented
by one, modulo 16, and the framer that receives hop count 0 executes the
access. It inserts the read data into the data field and writes the status
field. The controller addresses framer k (the first after the controller is
framer 0) with hop count k. A frame that comes back with status 11 was executed
by no framer.

The CRC-8 (x^8 + x^2 + x + 1, preset 0, no final inversion) covers the hop
count, command, address and data, most significant bit first. Because the
preset is 0 and there is no final inversion, the CRC is linear, which means
that the CRC of two equal-length messages combined by XOR is the XOR of their
CRCs. A framer does not compute the CRC afresh. It forwards the received CRC
XOR the CRC of the bits it changed, that is of the old hop count XOR the new
one and, for an executed read, of the old data XOR the read data. An error that
entered the frame upstream therefore stays visible to all framers downstream
and to the controller, which checks the returned frame with the same CRC.

The executing framer checks the received CRC. A write is committed only when
the CRC is good, otherwise the status is 01. A read is executed before its CRC
has arrived, and for that reason no register has a side effect on read. A read
with a bad CRC also returns status 01.

Arming
~~~~~~

``ring_out`` rests at 1 and is driven to 1 during reset. After a reset a
receiver looks for a start bit only after 80 consecutive ones, and until then it
drives ones on ``ring_out`` instead of forwarding what it receives. No legal
frame holds a run of more than 74 ones (hop, command and address all ones, the
first gap, all-ones data, a CRC of 0xFF, the second gap and the status), so a
framer that leaves reset in the middle of a frame takes no bit of that frame for
a start bit, and the rest of the frame does not reach its neighbour. Once a
receiver has taken a whole frame, it arms again after a shorter run of ones.
The ones that the controller must send after ``rst_n`` and between frames are
given in *Rapla-FRM interface*, section Register ring. After ``rst_n`` they
include the edges that the ring domain's reset synchronizer takes.

Domain access and time-out
~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers of the ring domain answer at once. An access to the line or system
domain is passed to that domain with a request toggle and a held address and
data bus, and the domain returns an acknowledge toggle. Each toggle goes
through a two-flop synchronizer. At nominal clocks an access takes about
3 domain cycles for the request, 2 for the register, and 3 ring cycles for the
acknowledge, about 5 ring bits in all.

A read is executed on its request, and the acknowledge brings the data back.
A write takes two requests. The first, sent once the CRC has been found good,
hands the address and data to the domain, which keeps them and acknowledges
without writing. Only when that acknowledge is back in time does a second
request commit the write, and the status 00 leaves without waiting for the
second acknowledge.

The ring gives each access 14 bits. A read starts when the address is
complete, and its data must be ready when the first data bit leaves, which is
the 8 bits of the first gap plus the 6 bits of latency later. A write starts
when its CRC has been checked, and its first acknowledge must be back when the
status leaves, 8 bits of the second gap plus 6 bits of latency later. If the
acknowledge has not returned by then, the status is 10 (time-out). The same
status answers at once an access to a domain that is in reset or still busy
with an earlier request, to address space 3, or with a reserved command.

A request that timed out is marked cancelled, and ``RING_STATUS`` shows it
pending until its late acknowledge has returned. Meanwhile each further access
to the domain answers status 10, and the late acknowledge only ends the
cancellation, so it cannot complete another access. A write that timed out is
never committed, because its second request is not sent. A write answered
with 00 is committed within a few cycles of the domain's clock. If that clock
stops, or the domain enters a soft reset, before the commit, the write takes
effect once the clock runs again and the reset has ended.

Floorplan
---------

Pad ring and die
~~~~~~~~~~~~~~~~

The pad ring holds 81 signal pads and 14 supply pads (four core and three I/O
supply pairs), 24 on the south, north and east edges and 23 on the west edge.
Each pad cell measures 80 um along the edge and 180 um into the die, each
corner cell 180 um by 180 um, and outside the pads the bond pads and the seal
ring add 140 um. The 24 pads of an edge abut each other between its corners,
so the ring sets the die side to

   2 x (140 + 180) + 24 x 80 = 640 + 1,920 = 2,560 um.

The bond pads, 70 um wide on an 80 um pitch, are then 10 um apart, above the
kit's recommended 8.4 um. The west edge's 23 pads are spread evenly over the
same length, with I/O fillers of 3 to 4 um between them. Fillers between the
pads of a full edge serve no function and would only widen the die.

Inside the pads 2,560 - 640 = 1,920 um remain. The core stops about 62 um
inside the pads to leave room for the core supply ring and lies on the site
and row grid: 3,741 sites of 0.48 um by 475 rows of 3.78 um, a core of
1,795.68 x 1,795.50 um, or 3.224 mm2.

The core is square and sized for 52% utilization, or at the pad ring's minimum
if that is larger. At RTL freeze the standard cells take 0.630 mm2 (33,223
placed cells with scan, clock trees and repair, run r06) and the seven macros
0.850 mm2 (3 x 0.096 mm2 + 4 x 0.140 mm2), 1.480 mm2 together. At 52% that
needs 1.480 / 0.52 = 2.845 mm2, a core of 1,687 um. The pad ring therefore
decides, and the utilization is 1.480 / 3.224 = 45.9%. The ring would stop
deciding only if the placed area exceeded 0.52 x 3.224 = 1.677 mm2.

Edges
~~~~~

Data flow from the southwest to the northeast.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pads
   * - south
     - ``line_clk`` at the east end, ``line_data[18:0]``, one core and one I/O
       supply pair
   * - west
     - ``line_data[31:19]`` from the south end, then ``rst_n``, the ring and
       the JTAG pads, one core supply pair
   * - north
     - ``pkt_data[31:12]``, one core and one I/O supply pair
   * - east
     - ``pkt_data[11:0]``, ``pkt_val``, ``pkt_sop``, ``pkt_eop``,
       ``pkt_mod[1:0]``, ``pkt_err``, ``pkt_clk``, ``sys_clk``, one core and
       one I/O supply pair

Pad drivers
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 26 28

   * - Pads
     - Cell
     - Count
   * - ``line_clk``, ``line_data[31:0]``, ``sys_clk``, ``ring_clk``,
       ``ring_in``, ``rst_n``, ``tck``, ``tms``, ``tdi``
     - ``sg13g2_IOPadIn``
     - 40
   * - ``pkt_data[31:0]``, ``pkt_val``, ``pkt_sop``, ``pkt_eop``,
       ``pkt_mod[1:0]``, ``pkt_err``, ``pkt_clk``
     - ``sg13g2_IOPadOut16mA`` (``sg13g2_IOPadOut30mA`` up to release 1.3)
     - 39
   * - ``ring_out``
     - ``sg13g2_IOPadOut30mA``
     - 1
   * - ``tdo``
     - ``sg13g2_IOPadTriOut16mA``
     - 1
   * - core supply, I/O supply
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd``,
       ``sg13g2_IOPadIOVss``
     - 4, 4, 3, 3

The packet bus switches the board's 10 pF on every edge, and its pads spend
energy of their own on each edge as well. Into 10 pF at the typical corner the
30 mA pad spends 9.7 pJ on a rising and 39.6 pJ on a falling edge, and the
16 mA pad 6.0 and 8.8 pJ. Release 2.0 therefore drives the whole bus, the
forwarded ``pkt_clk`` included, with the 16 mA pad, so that the clock keeps
the delay of its data. The 16 mA pad is nearly as fast into 10 pF but has a
slower edge, which also lowers the current that the outputs draw together
from the I/O supply on a ``pkt_clk`` edge. ``ring_out`` and ``tdo`` keep
their pads, because each drives another device's input that must see a
complete edge within a short budget. That is 16 ns at the next framer's
``ring_in``, and less at a TDI that samples ``tdo`` on the rising edge of
``tck`` (*Rapla-FRM integration*, section TAP sequences).

The pad tables give, with 0.25 ns at ``c2p`` (``make pad_edges``):

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Corner
     - Pad
     - Delay rise / fall (ns)
     - Edge rise / fall (ns)
     - Energy rise / fall (pJ)
   * - slow
     - 30 mA
     - 4.17 / 3.91
     - 2.44 / 2.54
     - 7.6 / 29.5
   * - slow
     - 16 mA
     - 4.33 / 4.05
     - 3.75 / 3.55
     - 4.8 / 6.8
   * - typical
     - 30 mA
     - 2.60 / 2.21
     - 1.62 / 1.67
     - 9.7 / 39.6
   * - typical
     - 16 mA
     - 2.67 / 2.28
     - 2.45 / 2.26
     - 6.0 / 8.8
   * - fast
     - 30 mA
     - 1.89 / 1.47
     - 1.18 / 1.22
     - 12.1 / 52.7
   * - fast
     - 16 mA
     - 1.90 / 1.51
     - 1.73 / 1.61
     - 7.4 / 11.5

Edges are from 10% to 90%. The packet bus budgets (section Packet bus) are
timed with the 16 mA pads by sign-off in every mode, setup at the slow corner
and hold at the fast one.

Placement
~~~~~~~~~

Each pad edge keeps a band free of macros for its input or output registers.
The capture registers of the line bus are placed in the pad bands of the south
and west edges, with the line logic in the southwest quadrant of the core.
Directly north of the line logic the two elastic store macros are placed next
to each other (2 x 703 um with a 100 um channel between them, 1,506 um of the
1,796 um) in MX orientation,
which turns their pins north towards the reader and the POS engine. The
writer, at the west end of the row, reaches that pin edge within a full line
clock period.

The four packet buffer macros would need 4 x 416.6 + 8 x 40 = 1,987 um in one
row with their halos and would wall off the north output band (*Rapla-FRM
design review*, R9). They form two pairs stacked in the northwest half, north
of the POS engine, the lower pair in MX and the upper pair in R0, so that their
pin edges face a shared channel that holds the bank ports of ``pkt_write`` and
``pkt_read``. A pair needs 2 x 416.6 + 10 + 2 x 40 = 923 um. The descriptor
FIFO is placed in the northeast next to ``pl3_out``, and the output registers
of ``pl3_out`` occupy the pad bands of the north and east edges. ``ring_if``,
``jtag_tap`` and the register blocks sit by the west pads.

The macros have their pins on Metal2 along one long side, which allows only
the orientations R0 and MX. Pin edges get a 40 um halo, and neighbouring
macros in one row keep 10 um apart.
Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry the power
grid and the core ring.

Clocking and I/O timing
-----------------------

Line input capture
~~~~~~~~~~~~~~~~~~

The line data reach the pins with an input delay of 1.0 ns minimum and 5.8 ns
maximum after the rising edge of ``line_clk`` at its pin. Each word is
therefore valid from 5.8 ns to 12.86 + 1.0 = 13.86 ns after the edge that
launched it. Data and clock both enter through input pads, whose delays cancel
for like edges. A falling data edge leaves the input pad about 0.7 ns later
than a rising clock edge at the slow corner, which costs setup only.

The capture flops use the rising edge, and the layout adds hold delay in front
of them. This is chosen over falling-edge capture because falling-edge flops
would have to be kept apart when the scan chains are ordered, and because the
rising edge keeps more than 5 ns of setup margin whatever the clock insertion
turns out to be.

With L the clock insertion from the pad to a capture flop, D the delay added
in the data path and m the minimum input delay, the next word may not reach
the flop before the clock (the flop's hold time is close to zero in this kit,
and the uncertainty is 0.05 ns):

   m + D >= L + 0.05, so D >= L + 0.05 - m.

In functional modes m is 1.0 ns. In ``shift`` the tester may change the scan
inputs (``line_data[16:0]``) as early as 0 ns after the edge, and the layout
therefore sizes the hold delay of the whole line bus for m = 0 in all modes, so
that one set of delay cells closes both.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Insertion L
     - D for m = 1.0 ns
     - D for m = 0 ns
   * - slow
     - 3.5 ns (the cap)
     - 2.55 ns
     - 3.55 ns
   * - fast
     - about 1.7 ns
     - about 0.75 ns
     - about 1.75 ns

The delay cells (``sg13g2_dlygate4sd3_1``, about 0.65 ns slow and 0.3 ns
fast) scale with the clock tree, but the external minimum does not. Unusually,
the slow corner therefore sets the hold delay here, about six cells at the
cap. The setup slack at the slow corner, with 0.3 ns flop setup and 0.39 ns
uncertainty, is

   (12.86 + L) - 0.3 - 0.39 - (5.8 + 0.7 + D) = 5.67 + L - D,

which is 5.62 ns with D = L + 0.05 and does not depend on L, since D follows L.
Falling-edge capture would have needed no hold delay in functional modes but
would leave (6.43 + L) - 0.69 - 6.5 = L - 0.76 ns, 2.74 ns at the cap and less
with a shorter tree.

Line clock tree
~~~~~~~~~~~~~~~

``line_clk`` enters at the southeast corner, and its capture flops sit in the
bands along the whole south edge and the southern half of the west edge. The
trunk runs in those bands, about 1.9 mm along the south edge to the southwest
corner and 1.0 mm up the west edge to ``line_data[31]``, about 2.9 mm in all.
Each capture flop must see the edge within 3.5 ns of the pad, and the tree must
keep its skew, including the flops of the line logic in the southwest quadrant,
within 0.6 ns.

As an estimate before clock tree synthesis, a buffer every 0.5 mm drives about
0.1 pF of wire and costs about 0.15 ns at the slow corner, and the trunk takes
about 0.9 ns. With 0.2 ns for the pad and about 1 ns for three local levels,
the farthest flops see about 2.1 ns, and 1.4 ns of the cap remain for detours
and balancing. The taps near the corner and the tree of the line logic are
delayed to match the far end. A nanosecond saved in insertion also saves a
nanosecond of hold delay on the line bus.

Packet bus
~~~~~~~~~~

The packet bus is launched on the rising edge of ``sys_clk``. ``pkt_clk`` is
``sys_clk`` taken at the root of its tree, behind the clock pad, through one
buffer (``u_pkt_clk_buffer``) and sent out through the same 16 mA output pad
as the data. The pad delays, about 4 ns into 10 pF at the slow corner, cancel.
The data therefore leave their flops later than ``pkt_clk`` reaches its pad,
by the insertion of the ``sys_clk`` tree plus the clock to output. The
receiver needs 4.5 ns of setup and no hold time (output delay
4.5 ns maximum, 0 ns minimum, against ``pkt_clk`` at its pin). For setup this
leaves

   10 - 4.5 - 0.3 = 5.2 ns

for the tree insertion to the output flops (at most 3.5 ns) and their clock to
output (about 0.4 ns), less the delay of the buffer, so at least 1.3 ns are
spare. For hold each data bit must change at its pin at least 0.05 ns after
the ``pkt_clk`` edge. At the fast corner the output pad passes a falling edge
about 0.35 ns sooner than a rising one (about 1.45 ns against 1.8 ns into
10 pF), so a falling data bit must leave its flop at least 0.4 ns after the
clock leaves the buffer. The tree insertion, about half the slow figure at the
fast corner, covers this several times over. For this reason the ``pkt_clk``
branch stays at the root and is not moved to the leaves of the tree.

Ring and JTAG
~~~~~~~~~~~~~

``ring_in``, ``tms`` and ``tdi`` are sampled, and ``ring_out`` is launched, on
the rising edge of their 40 ns clocks with 16 ns of external delay, which
leaves 40 - 16 - 1.2 = 22.8 ns (1.2 ns uncertainty) for the pads and the
on-chip paths. With a minimum input delay of 0 ns the layout adds hold delay
equal to the small insertion of those trees.

IEEE 1149.1 has ``tdo`` change on the falling edge of ``tck``, and the tester
samples it at the next falling edge. The budget is counted to that edge, 40 -
16 = 24 ns, of which 22.8 ns remain after the uncertainty for the ``tck`` pad,
the tree, the flop and the output pad, about 3.4 to 5.9 ns at the slow corner.
Counted to the rising edge in between, the budget would be 20 - 16 - 1.2 = 2.8
ns, too little for the pads (*Rapla-FRM design review*, R2). The output delay
of ``tdo`` is therefore given against the falling edge.

``tdo`` leaves through a tri-state pad (``sg13g2_IOPadTriOut16mA``), so that
it can float outside the shift states. The kit characterizes every tri-state
pad only up to 10 pF at its pin, and the pad adds 0.25 pF of its own, so the
board may load ``tdo`` with at most 9.5 pF. Every other output drives 10 pF.

Power
-----

The power grid consists of a core ring and a mesh on TopMetal1 and TopMetal2,
Metal1 rails in the standard-cell rows, and Metal5 straps across the SRAMs,
whose supply pins are on Metal4. The grid is fed by one core supply pair on
each edge.

The static IR drop may reach 2% of the supply per rail at 1.25 times the power
of the workload, which is back-to-back minimum packets with flag-dense payload
at the full line rate. Static drop grows linearly with current, so the limit
at the workload's own power is

   2% / 1.25 = 1.6% (19.2 mV of 1.2 V).

The chip is a single level, and the whole limit belongs to it. The power is
taken from the activity of the workload run of the testbench.

Power under traffic
~~~~~~~~~~~~~~~~~~~

A line card budgets for the power under steady traffic. The workload run of
the testbench (test=workload) sends packets from the start, but the POS engine
sees payload only once the framer is in frame with a normal pointer, about
424 us after the start, and the line is drained after frame 11. The power is
therefore judged in frames 4 to 11, 500 to 1,375 us after the start, in the
functional mode at the typical corner, on the final netlist with extracted
parasitics. Release 2.0 must meet two goals there:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Goal
     - Release 1.3 (run r23)
     - Release 2.0 (run r26)
   * - ``power_mw``, the whole chip
     - at most 118.0 mW
     - 144.9 mW
     - 114.3 mW
   * - ``core_power_mw``, ``power_mw`` less the pads
     - at most 27.0 mW
     - 30.3 mW
     - 24.7 mW

The board's load on the packet bus takes 78.7 mW of switching power under
traffic, which no change inside the chip lowers. The rest comes from four
levers, each judged on a routed layout (run r24) and derived as follows:

#. Packet bus drivers. The 39 pads of the packet bus switch on most
   ``pkt_clk`` edges. The 16 mA pad spends 6.0 and 8.8 pJ of its own on a
   rising and a falling edge into 10 pF, against 9.7 and 39.6 pJ for the
   30 mA pad (section Pad drivers), which saves 25.0 mW and leaves the core
   as it was. ``ring_out`` and ``tdo`` keep their pads.
#. Clock gating of the registers that hold under traffic (section Clock
   gating). A free-running flop draws 3.4 to 6.2 uW of clock power and one
   behind a closed gate about 0.5 uW, so each gated register saves about
   4 uW. 3,426 registers of 5,669 sit behind gates, against 2,368, which
   saves 3.6 mW in the core.
#. Clock tree. The leaves are aimed at 150 ps of slew at the slow corner
   rather than the library's 84 ps, so that smaller buffers drive the eight
   sinks of a leaf, and a gate keeps up to 16 registers on leaves of its own.
   The tree's buffers and gates then draw 1.8 mW less. The slew at the
   registers stays under 100 ps at the typical corner, where the limit is
   150 ps, and insertion and skew stay within their limits.
#. Sizing. Cells on paths with over 0.5 ns of setup slack are sized down
   after the clock trees, which keeps the worst setup slack above 0.3 ns.
   It gained nothing that a layout of the same netlist does not move by
   itself: the record run's core is 0.29 mW above that of the layout without
   it (run r24, L3), since synthesis and repair already pick small cells.

The macros offer nothing: every port is enabled only in a cycle that reads or
writes it, and the kit's models charge nothing for an enabled idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part (mW)
     - Release 1.3 (run r23)
     - Release 2.0 (run r26)
     - Change
   * - packet bus pads
     - 114.33
     - 89.37
     - -24.97
   * - other pads
     - 0.27
     - 0.27
     - -0.00
   * - flops and latches
     - 14.97
     - 11.84
     - -3.13
   * - clock tree buffers
     - 7.12
     - 4.75
     - -2.38
   * - clock gates
     - 0.51
     - 0.39
     - -0.12
   * - logic and other buffers
     - 3.61
     - 3.66
     - +0.04
   * - macros
     - 4.04
     - 4.04
     - -0.00
   * - all
     - 144.86
     - 114.31
     - -30.55

Over the whole workload run, which releases 1.0 to 1.3 quoted, release 1.3
draws 104.4 mW and release 2.0 81.7 mW (``signoff/rapla_frm_2_0_run.toml``).

Resets
------

The pad ``rst_n`` resets the whole chip. Each clock domain has a reset
synchronizer, and its output is the domain's reset. It asserts with ``rst_n``
at once and releases on the domain's clock, two edges after ``rst_n`` rises
for the ring domain and the TAP and three edges after it for the line and
system domains. ``rst_n`` reaches the registers of a domain directly only in
test mode (section Scan). Bits 0 and 1 of ``SOFT_RESET``, which clear
themselves, reset the line domain and the system domain, each by itself, and
holding TMS high for five ``tck`` cycles resets only the TAP. The ring domain
is reset by ``rst_n`` only.

A soft reset is a request that is synchronized into its domain. It is asserted
and released on the domain's clock, and it lasts at least four cycles of that
clock. It returns the domain to its reset state, its registers included, so
configuration and alarms take their reset values and you must write the
configuration again afterwards. A line soft reset also clears the line
counters, ``CNT_B1`` to ``CNT_ES_OVF``. Only the statistics counters ``STAT_k``
of the system domain keep their values. They are reset by ``rst_n`` only, so a
packet cut by the system soft reset can still be read in ``TX_CUT_PKTS``.
``RING_STATUS`` shows while each domain is in reset. While a domain is in
reset, its ports take no transfers. Line data are ignored, and a ring access to
that domain returns status 10. The first line word and the first ring access
after the reset ends are taken normally.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Resets
     - Seen by the other domains
   * - ``rst_n``
     - the whole chip, TAP included
     - All outputs drop at once (``pkt_val`` = 0, ``ring_out`` = 1). A
       packet in progress ends without ``pkt_eop``, and the receiver's board
       reset must discard it.
   * - ``SOFT_RESET`` bit 0
     - line domain
     - The system side aborts the frame in progress and hunts for a flag.
       Stored packets are still sent. The framer hunts for a new frame.
   * - ``SOFT_RESET`` bit 1
     - system domain
     - An open packet is closed first. Stored packets are lost. The line
       domain keeps framing, and its payload is discarded while the reset
       lasts.
   * - TMS high for five ``tck`` cycles
     - TAP
     - ``test_mode`` returns to 0 and the instruction to IDCODE. BIST already
       started runs to its end.
   * - (none)
     - ring domain
     - The ring interface is reset by ``rst_n`` alone.

System soft reset and the open packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the system soft reset is requested, the reset controller first asks
``pl3_out`` to close. If a packet is open on the bus, ``pl3_out`` ends it with
one more word that carries ``pkt_eop`` = 1, ``pkt_err`` = 1, ``pkt_mod`` = 0
and ``pkt_data`` = 0, and it counts the packet in ``TX_CUT_PKTS``, which the
reset leaves as it is. Only then is the domain held in reset. Your receiver
therefore sees no packet without an end, and it discards the cut packet for its
error flag (*Rapla-FRM design review*, R8).

Elastic store at a one-sided reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store's pointers are reset by ``rst_n`` only, and a soft reset cannot make
a Gray pointer jump.

* During a line soft reset, ``es_write`` writes nothing and drops a half-filled
  pair. The system side sees the line domain's reset state through a
  synchronizer. When it rises, ``es_read`` signals a flush, ``hdlc_delin``
  aborts the frame in progress (``RX_ABORT``) and hunts for a flag, and the
  flush is counted in ``ES_FLUSHES`` and flagged in ``SYS_ALARM``. Words still
  in the store are read out as usual and searched for the next flag.
* During a system soft reset, ``es_read`` steps its read pointer by one each
  cycle until it equals the synchronized write pointer, so that its Gray copy
  changes one bit at a time. The reader steps faster than the writer fills,
  so the store stays nearly empty, the line side does not see it fill, and no
  overflow is counted.

Loss of the line clock
----------------------

When the fiber is cut, the deserializer stops ``line_clk``, and with it all
line-domain alarms and counters (*Rapla-FRM design review*, R7). ``line_in``
toggles a heartbeat every fourth line cycle, reset by ``rst_n`` only so that a
line soft reset does not stop it. The system domain synchronizes the heartbeat
and raises ``LOS_CLK`` when it has seen no toggle for 32 system cycles, about
six missed toggles. ``LOS_CLK`` shows in ``SYS_STATUS``, latches in
``SYS_ALARM`` and is counted in ``LOS_CLK_EVENTS``, and it clears with the next
toggle. The detector holds its state while the line domain is in reset.

While the clock is stopped, ring accesses to the line domain return status 10,
and the elastic store receives nothing. When the clock returns, the line
domain carries on from its state and reacquires the frame by the usual
criteria. You can apply a line soft reset then to abort the frame in progress
and start the search at once.

Test
----

Scan
~~~~

The flow replaces all flops except those of the TAP with a scan flop
(``sg13g2_sdfrbpq_1``) and stitches 16 chains in placement order, whose lengths
differ by eight flops at most. The spare flops of release 1.2 are not scan
flops either (section Spare cells). Where a chain passes from one clock tree to
another, a lockup latch (``sg13g2_dllrq_1``) follows the last flop on the first
tree. In ``shift`` each domain keeps its tree from its clock pad, and the hold
of the crossings closes at the fast corner. The scan pins share the line and
packet bus pins (*Rapla-FRM interface*, section Test mode).

You enter scan by loading the SCAN instruction into the TAP, which sets
``test_mode``. With ``test_mode`` = 1 the clock gates (``sg13g2_slgcp_1``) take
``scan_en`` on their test input, the reset synchronizers of the line, system
and ring domains pass ``rst_n`` to the reset of every scan flop, and the SRAM
wrappers replace the read data with a known value. Scan shift through all
chains is simulated on the final netlist.

Release 1.3 puts one spare flop to use for the system BIST engine's wait on
the line run (section BIST). It stands in no chain, so the chain description
is unchanged. Its only load is the HOLD condition of the engine's state
register, and in capture that condition therefore depends on a flop that the
tester cannot load. The flop is reset by the pad reset and otherwise follows
its own logic.

BIST
~~~~

BIST runs a March C- test on all seven macros through their BIST ports, at the
functional clocks. The BIST clock pin of a port is tied to that port's
functional clock, because the Liberty data give the read timing only from the
functional clock pin. Each load of the BIST instruction toggles a start bit in
the TAP, and each engine starts when its own synchronizer shows that bit
changed (section Start parity). ``mbist_line`` tests the elastic store through
port A. ``mbist_sys`` tests the four packet buffer macros and both ports of
the descriptor FIFO, and then the elastic store through port B once the line
engine has finished. The BIST_STATUS instruction reads the result. Each
engine raises done on the edge that sets its last fail bit, and in the TAP
each done passes three synchronizer stages against the fail bits' two, so a
done bit that reads 1 comes with every fail bit of its run for any skew below
one ``tck`` period. BIST overwrites the macros, so you must apply ``rst_n`` before you pass traffic
again. BIST is simulated on the final netlist, with ``line_clk`` running and
with it stopped.

Waiting for the line run
^^^^^^^^^^^^^^^^^^^^^^^^

A BIST finishes only after a line engine run that started after it. The
system engine waits in its state HOLD, before port B of the elastic store,
until the line engine has finished such a run. With ``line_clk`` running the
wait costs no time, because the line run ends long before the system engine
reaches HOLD (section Timing of the wait).

With ``line_clk`` stopped, the system engine tests the packet buffer and the
descriptor FIFO and then waits. BIST_STATUS bits 0 and 4 stay 0, and bits 2
and 3 keep the line engine's earlier result (0 after ``rst_n``) until the line
engine sees the start. Bits 1, 6 and 7 include an earlier line failure as
well, so the result is valid only once bit 0 is 1. When ``line_clk`` returns,
the line engine runs, and the system engine then tests port B and raises done
with results of this run only. The two ports of a store macro are never
marched at once, apart from the second window in section Limits at the end of
a line run. A BIST without ``line_clk`` never ends. The tester's time-out and
``SYS_STATUS`` bit 0 (``LOS_CLK``) tell why (*Rapla-FRM integration*, section
BIST).

``rst_n`` during the wait ends BIST, as it does at any other time. It clears
the start bit in the TAP and resets both engines, so no engine starts when
``line_clk`` returns afterwards.

The wait is made by one register in ``mbist_sys``, ``line_done_cleared``. It
runs on the system clock and is reset by the pad reset, like the engine. It is
set in every cycle in which the synchronized done of the line engine is 0, and
otherwise it is cleared by the system engine's start. HOLD passes only when
the line engine's done and the register are both 1. A done left at 1 by an
earlier run must therefore fall, which it does when the line engine sees the
start, before the end of the new run can release HOLD. The first BIST after
``rst_n`` sets the register at once, because the line engine's done is 0 from
reset.

Start parity
^^^^^^^^^^^^

The start is a toggle, so the line engine sees only the parity of the loads
made while its clock is stopped. An odd number acts as one load and an even
number as none. With ``line_clk`` running, every load restarts both engines,
because two loads lie at least five ``tck`` cycles (200 ns) apart and the line
engine sees a load within three line cycles. A restarted engine issues no
macro access in the cycle in which it sees the start, and the reads of the
interrupted run still in its compare pipeline are dropped, so a restarted run
reports as a run from idle, at the same run time.

A second load before the line engine has seen the first leaves BIST waiting in
HOLD until ``rst_n``, even after ``line_clk`` returns. This happens with
``line_clk`` stopped, and also after ``rst_n`` with two loads before the clock
returns. The system engine restarts at each load, but the line engine does not
start. Its done stays at 1 from the earlier run, which each load has cleared
from the register, or at 0 from reset. Neither lets HOLD pass, so such a BIST
never reports a stale pass. To recover, apply ``rst_n`` and then load BIST
once with ``line_clk`` running.

Timing of the wait
^^^^^^^^^^^^^^^^^^

The figures follow from the RTL, at 12.86 ns for ``line_clk`` and 10 ns for
``sys_clk``. An engine detects the start on the third edge of its clock after
the toggle, two edges for the synchronizer and one for the compare. The line
engine clears its done on that edge. The register is set on the third system
edge after the done falls, again two for the synchronizer and one for the
register. One port of N words takes 20 N + 5 edges of its engine's clock: a
launch edge, 20 N operations for two passes of ten operations a word, three
edges that drain the read compare and one in which the sequencer sees the
port finish. That is 20,485 edges for a 1024-word port and 5,125 for a
256-word port.

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Event
     - Edges from the toggle
     - Time from the toggle
   * - line engine's done falls
     - 3 line edges
     - at most 38.6 ns
   * - ``line_done_cleared`` set
     - 3 system edges after the done falls
     - about 69 ns, at most about 91 ns
   * - line run ends
     - 3 + 2 x 5,125 = 10,253 line edges
     - 131.9 us
   * - system engine reaches HOLD
     - 3 + 4 x 20,485 + 2 x 5,125 = 92,193 system edges
     - 921.9 us
   * - system run ends
     - 92,193 + 1 + 2 x 5,125 = 102,444 system edges
     - 1,024.4 us

The line run itself is thus 10,250 line cycles (about 132 us) and the system
run about 102,440 cycles (1.02 ms), and the one system edge in HOLD is the
only cost of the wait. The 69 ns are three cycles of each clock. The 91 ns
allow each synchronizer one more edge, for a first stage that settles late.
The netlist simulation of BIST measures 10,253 and 102,444 edges (runs r10,
r11 and r13, *Rapla-FRM integration*, section Run time).

The register is set at most about 91 ns after the load, and the system engine
reaches HOLD about 922 us after it, so with ``line_clk`` running the register
holds its value for this run more than 921 us before HOLD reads it. The line
run ends about 790 us before HOLD, and the system engine waits there only when
``line_clk`` is stopped or slower than about 90 ns.

Limits at the end of a line run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two narrow windows at the end of a line run stay open in release 1.3
(*Rapla-FRM design review*, M5). Each needs a load during a BIST and
``line_clk`` stopping within a few line cycles of the end of the line run,
and the clock must then stay stopped until the system engine reaches HOLD.
The widths are given against a line run of 10,250 line cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Window
     - Width
     - Result
   * - A load that the system engine detects within about three line cycles
       before the line run ends, and ``line_clk`` stopping after the end but
       before the line engine sees the load
     - about 3 line cycles (39 ns)
     - The register is set because the line engine's done is still 0. The
       done of the earlier run then rises and releases HOLD. BIST_STATUS
       reports the earlier line result, and the line engine marches port A
       once ``line_clk`` returns.
   * - ``line_clk`` stopping with one or two line edges left in the line run,
       and then a load
     - 2 line cycles (26 ns)
     - The register is set because the done is 0. When ``line_clk`` returns,
       the line engine finishes the old run, and on the third edge it sees
       the start and restarts port A. Its done is 1 for one or two line
       cycles, which can release HOLD, so port B is marched against the
       restarted march of port A.

Closing them needs the line engine's start echoed back into the system domain
through a synchronizer, that is two more flops in a second spare cluster and a
new clock crossing, which release 1.3 does not take. Keep ``line_clk``
running through a BIST (*Rapla-FRM integration*, section BIST).

Packet bus during BIST
^^^^^^^^^^^^^^^^^^^^^^

A packet that is being read takes its words and lengths from the macros under
test, so the packet bus is closed from the start of BIST until the next
``rst_n``. The close follows ``bist_en`` of ``mbist_sys``, which rises when
the system engine detects the start. From the cycle after it rises the bus
carries no transfer, with one exception. A packet that is open at that moment
gets one closing word from ``pl3_out``, the same as at a system soft reset
(``pkt_eop`` = 1, ``pkt_err`` = 1, ``pkt_mod`` = 0, ``pkt_data`` = 0), and is
counted in ``TX_CUT_PKTS``. After that word ``pkt_val`` stays at 0 and every
word that the reader passes on is dropped. ``pkt_clk`` keeps running.

Packets held in the buffer when BIST starts are lost. A packet whose last word
would have left in the first closed cycle is cut like any other open packet,
and one whose first word would have left then never appears on the bus.

A system soft reset during or after BIST leaves the bus closed. Its close
handshake completes at once, because the output is already closed, and the
reset of the system domain does not clear ``bist_en``. ``SYS_STATUS`` bit 3
reads ``bist_en``, so it shows that the bus is closed for BIST.

Only the ``rst_n`` that ends BIST reopens the bus, and the same ``rst_n``
clears the statistics counters. ``TX_CUT_PKTS`` can therefore be read only
before it. After the close, ``TX_PKTS``, ``TX_BYTES``, ``TX_ERR_PKTS`` and
``TX_GAP_CYCLES`` count nothing. The counters of received frames and packets
keep counting, but the POS engine then works on data that BIST has written, so
their counts have no meaning.

The close does not affect test mode, because the scan outputs take over
``pkt_data[15:0]`` between ``pl3_out`` and the pads (*Rapla-FRM interface*,
section Test mode).

JTAG
~~~~

The TAP follows IEEE 1149.1 without the optional TRST. It is reset by
``rst_n`` and by TMS. Its instructions and data registers are listed in
*Rapla-FRM interface*, section JTAG.

Clock gating
------------

Release 2.0 stops the clock of the registers that hold under steady traffic.
Each such group of registers sits behind one ``clock_gate``, a wrapper of the
kit's ``sg13g2_slgcp_1``, in the clock domain that it had before. Release 1.0
gated the statistics, the line counters, the B2 sums and the macros' capture
registers. Release 2.0 adds the groups in the second table below. In the
workload none of them loads on more than about a quarter of the cycles of its
clock, and most load on none.

The gates are written into the RTL as ``clock_gate`` instances, and
synthesis keeps them as written. Synthesis could infer gates from the
registers' enables, but not while it keeps every register of the RTL, which
sign-off's rtl check and the equivalence proofs need: trials on release 1.3's
RTL with its gating turned on added no gate, with the registers kept and
without (*Tools*, section Clock gating in synthesis). Gates in the
RTL are also seen alike by the testbench, the equivalence proofs and sign-off,
and each has the enable that the tables below give.

Every gate follows these rules:

- The gate's test pin takes ``scan_en``. Scan shift therefore opens every gate,
  and in capture, with ``scan_en`` low, each gate follows its enable as in
  functional mode.
- No gate clocks a synchronizer (``sync_bit``), a reset synchronizer
  (``reset_sync``), a lockup latch or the TAP (``jtag_tap``).
- The enable covers every load of its registers, synchronous clears included.
  In the cycles that it leaves out, the registers would load the value that they
  already hold, so each register holds the same value as in release 1.3 in
  every cycle. Asynchronous resets stay on the flops.
- The enable of every gate added in release 2.0 also holds while its
  registers' reset is asserted, so that they see clock edges in reset as in
  release 1.3. A simulator that starts with the reset already asserted sees
  no reset edge, and a register with a reset value other than zero would
  otherwise keep its start value behind a closed gate (sign-off's testbench
  read 0 from ``LINE_CFG`` after reset without it).
- The registers behind a gate load their data without a hold multiplexer. An
  enable may include cycles in which a load changes nothing, such as the drain
  of a March engine, in which its port flops load the values that they hold.
- The enable comes from flops through little logic, because the gate's clock
  pin sits upstream of the leaf buffers that it may drive, so the enable has
  less time than the data of a flop. The deepest are the packet writer's
  ``store`` and write port enables, which follow the outcome of a frame, about
  as deep as the enables of the B2 sums of release 1.0.
- A gate sits in the module of its registers, except for the March engine
  ``mbist_march``. It gives its ``active`` flag to its parent, which gates its
  clock: ``mbist_line`` itself, and for ``mbist_sys`` the top level
  (``u_sys_bist_engine_gate``). The equivalence proofs of surviving mutants in
  ``tests/mutants`` elaborate ``mbist_sys`` and ``mbist_march`` alone, without
  the gate cell.

Gates of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Registers
     - Enable
   * - ``stats``
     - each of the 32 counters
     - its event, or its clear
   * - ``regs_line``
     - each of the 8 line counters
     - its event, or its clear
   * - ``frm_bip``
     - each B2 group sum, the held sums
     - frame start or the group's own words; frame start
   * - SRAM wrappers
     - capture registers of each port
     - ``test_mode``, or the port's BIST enable

Gates added in release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Unit
     - Registers
     - Enable
     - Why they hold under traffic
   * - ``mbist_line``
     - ``state``, ``start_last``, ``phase``, ``es_bist_en``, ``done``,
       ``fail``
     - a new start (``start_seen`` differs from ``start_last``), or
       ``state`` not IDLE
     - BIST runs only after a load of the BIST instruction
   * - ``mbist_line``, ``mbist_sys``
     - every register of the March engine ``u_march``
     - ``start``, ``running``, or ``drain`` not zero
     - as above; outside a run the port and compare flops already hold what
       they would load
   * - ``reg_target``, both
     - ``state``, ``ack``, ``bus_rdata``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``
     - a new request (``req_seen`` differs from ``ack``), or ``state`` not
       IDLE
     - an access takes a whole ring frame (3 us), about 300 system cycles
   * - ``regs_line``
     - ``cfg_descramble_en``, ``cfg_lof_frames``, ``cfg_los_log2``
     - write of ``LINE_CFG``
     - configuration
   * - ``regs_line``
     - ``alarm_clear``; ``counter_clear`` (a gate each)
     - write of ``LINE_ALARM`` or ``CNT_CLEAR``, or the mask not zero
     - written by the controller only
   * - ``regs_line``
     - ``reg_rdata``
     - ``reg_req``
     - register accesses
   * - ``regs_sys``
     - ``cfg_pos_descramble_en`` and ``cfg_fwd_err``; ``cfg_min_len``;
       ``cfg_max_len`` (a gate each)
     - write of ``SYS_CFG``, ``MIN_LEN`` or ``MAX_LEN``
     - configuration
   * - ``regs_sys``
     - ``stat_clear``
     - write of ``STAT_CLEAR``, or ``stat_clear`` not zero
     - written by the controller only
   * - ``regs_sys``
     - ``reg_rdata``
     - a read (``reg_req`` and not ``reg_write``)
     - register accesses
   * - ``ring_if``
     - ``scratch``
     - committed write of ring register 01
     - written by the controller only
   * - ``ring_if``
     - ``is_write``, ``domain``, ``local_addr``
     - end of the address in a frame that this framer executes
     - once a frame, and only in the executing framer
   * - ``ring_if``
     - ``request``
     - in a frame, up to the end of the address
     - 16 of the 78 positions of a frame, and no position between frames
   * - ``ring_if``
     - ``data``
     - read data to insert or to shift out, or the data field of a frame
     - 32 of the 78 positions of a frame, and no position between frames
   * - ``ring_channel``, both
     - ``state``, ``req``, ``done``, ``bus_write``, ``bus_commit``,
       ``bus_addr``, ``bus_wdata``
     - ``launch``, or ``state`` not IDLE
     - register accesses
   * - ``pkt_read``
     - ``slot_data`` and ``slot_tag`` of each slot (a gate each)
     - ``ready_valid`` with ``slot_write_select`` at the slot
     - each slot takes every second word read from the buffer
   * - ``pkt_read``
     - ``hold_data``, ``hold_eop``, ``hold_mod``, ``hold_err``
     - ``slot_pop`` of a word with bytes in both halves
     - the workload's minimum packets have no such word
   * - ``desc_fifo``
     - ``buffer_desc`` of each head entry (a gate each)
     - ``fetch_pending`` with ``buffer_write_select`` at the entry
     - one descriptor a packet, in turn over three entries
   * - ``pkt_write``
     - ``min_limit``, ``max_limit``
     - ``cfg_min_len`` or ``cfg_max_len`` differs from its limit
     - configuration; a limit always holds a clamped value
   * - ``pkt_write``
     - ``half_data``
     - a single word that starts a pair (``word_valid``, ``word_count`` 1,
       not ``word_end``, no half held)
     - the first word of each pair only
   * - ``pkt_write``
     - ``free_limit``, ``free_limit_less``
     - ``pb_free_ptr`` moved (its copy differs from ``free_limit``)
     - the reader frees words once a packet
   * - ``pkt_write``
     - ``pb_wr_ptr``, ``descriptor_fields``
     - ``store``
     - once a stored packet
   * - ``pkt_write``
     - ``pbw_addr``, ``pbw_data``
     - ``staged_valid`` or ``write_first``
     - one 64-bit write for every two data words
   * - ``frm_align``
     - ``zero_count``
     - an all-zero word below the count's stop, or the count not zero
     - a scrambled line carries no run of zero words
   * - ``frm_align``
     - ``bit_offset``
     - a match while hunting
     - in frame the framer does not hunt

The registers that load on most cycles under traffic keep a free-running
clock: the line input, the framing pattern search, the descramblers, the HDLC
delineator, the FCS check, the packet bus output and the bank arbiter's read
register. So do the pointer interpreter, the SPE extractor, the elastic store's
reader and writer and the sequencer of ``mbist_sys``, which the same proofs
elaborate without the gate cell.

Layout of release 1.1
---------------------

Release 1.1 changes the RTL after release 1.0 was signed off, so its layout is
an ECO on the database of 1.0 and not a new layout. The RTL in ``rtl/`` is that
of 1.1, and ``eco/packet_bus_bist.patch`` holds the change. The build takes the
change back out of a copy of the RTL, checks the copy against the checksums of
1.0's sources, and lays it out with the flow of 1.0. The writer of the GDS puts
the time into the file, so the rebuilt database is judged equal to 1.0's by its
final DEF and netlist, whose checksums come from the build of the release
commit. The build stops if either differs.

The RTL of 1.1 is synthesized on its own, and that netlist is the one that
sign-off proves the final layout equal to. The patch compares it with 1.0's
netlist over random patterns, finds the register, macro and pad inputs whose
function changed, and mends them with as little new logic as it can find. It
feeds the part of an old net's fan-out that leads only to changed inputs from a
new net, and copies a gate where that gate also leads to unchanged ones. For
1.1 it finds two such moves. The loads of ``u_sys_reset.close_request`` in the
output logic of ``pl3_out`` take ``close_request | bist_en`` (two cells, and a
copy of one inverter), and one gate input of the read path of
``reg_rdata[3]`` takes a term with ``bist_en`` from three new cells. The six new cells are placed on free sites beside
the pins they join, with every cell of 1.0 locked, and only the changed nets are
routed again. Sign-off's frozen check then holds every cell of 1.0 in place and
keeps the ports, pins, pad order, outline and clock trees of 1.0.

Layout of release 1.2
---------------------

Release 1.2 has the RTL of release 1.1 and changes no function. Its layout is
release 1.1's database with spare cells added, so that a later logic fix can
be made in the metal layers alone. The build lays out release 1.1 again as the
previous section describes, holds its final DEF and netlist to the checksums
of the build of release 1.1's commit, and then runs one scripted stage on that
database. Every cell of 1.1 is locked in that stage, and the spares go only
into sites that held fill.

The same stage mirrors five pads in their slots. Rule M2.f of the kit asks for
0.6 um between Metal2 lines where one is wider than 10 um. The IOVSS pad has
such a plate at one side, and the mirrored IOVDD pad beside it has a line
0.42 um inside the facing side. The three IOVSS pads are mirrored, and so are
the 30 mA output pads of ``pkt_data[3]`` and ``pkt_data[21]``, which would
otherwise face the plate with a line 0.3 um inside their side. No pad moves
out of its slot, and the pinout is unchanged.

Spare cells
~~~~~~~~~~~

The spares stand in clusters of 17 cells:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Cells
     - Names
     - Use
   * - 2 ``sg13g2_dfrbpq_1``
     - ``dff0``, ``dff1``
     - a state bit or a pipeline stage, with asynchronous reset
   * - 2 ``sg13g2_inv_1``, 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``
     - ``inv0``, ``inv1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - any small function
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``
     - ``aoi``, ``oai``, ``mux``, ``xor``
     - compact terms, selects, parity and compares
   * - ``sg13g2_buf_4``
     - ``buf``
     - a long wire or a high load
   * - 4 ``sg13g2_tielo``
     - ``tie0`` to ``tie3``
     - the low level on every input of the cluster, eight inputs at most
       each, the fan-out limit of the library

A spare is named ``spare_<cluster>_<cell>``, with the cluster numbered from
south to north in bands of 300 um and from west to east in each band. Every
input, the flops' ``CLK``, ``D`` and ``RESET_B`` included, is tied low, so each
spare flop is held in reset with ``Q`` low, and its clock pin is on no clock
tree. Every output is open. The spares are marked dont_touch, so that no
repair step of a later run sizes or removes them.

The clusters follow the logic. A unit with registers is the first level of the
cell names, or the second inside ``u_line_core``, ``u_pos_core`` and
``u_pkt_core``, which only group units. The stage places them in this order:

#. one cluster in the channel between the packet buffer pairs, whose rows lie
   more than 300 um from any other free area, at the longest run of fill there;
#. one cluster within 60 um of a register of each unit that has none yet,
   the smallest units first;
#. more clusters until every register lies within 280 um (Manhattan) of one,
   each where it reaches the most registers still uncovered;
#. then the clusters that the others make redundant are dropped.

No cluster sits in a macro's halo, or in a channel of 150 um or less between
two halos other than the packet buffer channel. The margin of 20 um below the
rule of 300 um leaves room for the legalizer, which places each cluster's
flops first. A cluster in the packet buffer channel goes to the nearest run
of fill there that takes a flop. In release 1.2 the rules give 35 clusters,
595 cells, about one cluster for every 950 placed cells of release 1.1, and
the farthest register lies 281.0 um from a spare flop (run r17).

``doc/spare_cells.csv`` lists every spare with its cluster, the cluster's
middle and nearest unit, its master, place and orientation. It is generated
from the final database, and sign-off holds it equal to the one that each
build writes.

The spare flops have no scan pins, so they stand in no scan chain and the
chains and their description are those of release 1.1. A spare flop that a
later ECO puts to use is not covered by scan, and neither is logic that only
it feeds or reads.

Using the spares
~~~~~~~~~~~~~~~~

A logic fix in a later release takes the nearest cluster from the list and
changes only the metal and via layers. An input is freed by cutting it from
its tie net and joined to the logic that it needs, and an output is joined to
its loads. A spare flop needs a clock leaf of its domain, which adds one load
to that leaf and is judged by the clock tree check and sign-off's timing, and
the reset of its domain. The ECO's own sign-off configuration keeps
``base_layers`` in its frozen check, which holds every cell, fill included, in
its place. The ties of the spares that stay unused stay in place.

Layout of release 1.3
---------------------

Release 1.3 makes the system BIST engine wait for its own line run (section
BIST) in the metal and via layers alone. The build lays out release 1.2 again
as the previous sections describe, holds its final DEF and netlist to the
checksums of the build of release 1.2's commit, and then runs one scripted
stage on that database. The stage finds the nets and the spares by query,
moves spare pins from their tie nets to the nets of the change and routes only
the changed nets. No cell is added, removed, moved or resized, and the ties
stay in place, also where they lose every load.

The stage takes the cluster nearest the pins that the change joins: the last
stage of the line done synchronizer, the start synchronizer, ``start_last``
and the HOLD logic of the engine's state register. That is cluster 28, which lies
about 70 um west and 45 um south of the line done synchronizer. The layout's own XNOR of ``start_last`` and the
start synchronizer already drives eight loads, the library's limit, so the
spare XOR2 makes the start pulse again.

.. list-table::
   :header-rows: 1
   :widths: 34 18 10 38

   * - Function
     - Cell
     - Pin
     - Net
   * - register ``line_done_cleared``
     - ``spare_28_dff0``
     - ``Q``
     - ``u_mbist_sys.line_done_cleared``
   * - its clock, an ungated system clock leaf
     - ``spare_28_dff0``
     - ``CLK``
     - ``clknet_leaf_56__00426_``
   * - its reset, a branch of the engine's pad reset
     - ``spare_28_dff0``
     - ``RESET_B``
     - ``net9058``
   * - next state, OAI21 of the inverted register, the start pulse and
       the line done
     - ``spare_28_oai``
     - ``A1``, ``A2``, ``B1``, ``Y``
     - ``eco_1_3_line_done_cleared_n``, ``eco_1_3_start_pulse``,
       ``u_mbist_sys.u_sync_line_done.stage[1]``, ``eco_1_3_cleared_next``
   * - register inverted
     - ``spare_28_inv0``
     - ``A``, ``Y``
     - ``u_mbist_sys.line_done_cleared``, ``eco_1_3_line_done_cleared_n``
   * - start pulse
     - ``spare_28_xor``
     - ``A``, ``B``, ``X``
     - ``u_mbist_sys.u_sync_bist_start.stage[1]``,
       ``u_mbist_sys.start_last``, ``eco_1_3_start_pulse``
   * - HOLD exit, the line done once the register is set (``A0`` stays on
       its tie)
     - ``spare_28_mux``
     - ``S``, ``A1``, ``X``
     - ``u_mbist_sys.line_done_cleared``,
       ``u_mbist_sys.u_sync_line_done.stage[1]``, ``eco_1_3_hold_exit``
   * - the HOLD logic's input that took the line done
     - ``_34495_`` (``sg13g2_a221oi_1``)
     - ``B2``
     - ``eco_1_3_hold_exit``

The register's next state is NOT ((NOT register OR start pulse) AND line
done): it is set while the line done is low, and otherwise cleared by a start
pulse. The HOLD exit is the line done while the register is set, and low
otherwise. The line done keeps its scan path to the start synchronizer's
first stage. The flop's output takes the name of the RTL register, so that
the equivalence checks can pair the two.

The clock leaf is chosen among the ungated leaves of ``sys_clk_core`` with the
polarity of the engine's registers and seven sinks or fewer, leaving out every
leaf that clocks one of the fifty worst hold endpoints, as the one nearest the
spare flop. The reset branch is the nearest net of the engine's pad reset tree
with seven loads or fewer. The stage reports both with their fan-out, and the
arrival and hold slack of the leaf's sinks before and after the change. The
nets that only gain a pin keep their wires. The router's incremental session
would drop them, so the stage takes each wire off its net for the session,
puts it back after it, and the router adds the branch to the new pin.

The stage writes its netlist before routing, and two checks of that netlist
gate the route. The BIST simulation with ``line_clk`` stopped runs on it
(``make metal_sim``), and the equivalence tool proves it equal to release
1.3's RTL in two steps (``make metal_proof``): the synthesis of that RTL
against the RTL, and the wired netlist against that synthesis. Compared with
the RTL directly, the equivalence tool gives no answer on the routed netlists
of this chip, release 1.2's included (``tools/README.rst``). The route step
stops if the netlist that it routes differs from the checked one. Sign-off's
equivalence checks prove the routed netlist again.

Masks
~~~~~

``make metal_masks`` compares every layer of the final GDS with release 1.2's,
and fails if a base layer, Metal1 or a top metal changes. In run r20 twelve of
the 57 layers changed, all inside a box of about 100 x 57 um around cluster 28
and the engine's registers:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Change
   * - Metal2, Metal3, Metal4, Metal5
     - the new wires, and their metal fill redrawn beside them
   * - Via1, Via2, Via3, Via4
     - the new cuts, Via1 on the spares' pins
   * - every base layer (Activ, GatPoly, Cont, the wells and implants), Metal1,
       TopVia1, TopMetal1, TopVia2, TopMetal2, and their fill
     - unchanged

Metal1 keeps its shapes, but sign-off's frozen check counts the new Via1 cuts
on the spares' pins as Metal1 changes, so its ``layers`` entry keeps only the
top metals and their vias.

Layout of release 2.0
---------------------

Release 2.0 is a new mask set, laid out again from its RTL by the flow of
release 1.0 with the settings of ``flow/config_2_0.mk``. It keeps the
floorplan, the pad ring with its pad order, the power grid and the outline,
and takes the 16 mA pads of the packet bus (section Pad drivers). Its spare
clusters follow the rules of release 1.2 (section Spare cells) and are added
to the routed database by the same stage. Sign-off's frozen check starts from
release 1.3's final DEF, rebuilt and held to the checksums of run r22, and
keeps the ports, the pin shapes, the pin order and the outline.

The settings that differ from release 1.0 are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Why
   * - Cell density at most 60% in the strip between the packet buffer pairs,
       during global placement only
     - The strip fills up with the macros' capture registers, and the spare
       stage needs runs of free sites there after routing.
   * - Up to 16 registers a clock gate, on leaves of its own
     - The leaves behind a gate stop with its registers (review P3). With 64
       the gated branches took the system clock's insertion to 3.67 ns after
       routing, over its limit of 3.5 ns.
   * - Clock leaves aimed at 150 ps of slew at the slow corner, against the
       library's 84 ps
     - Smaller buffers drive each leaf's eight sinks. The slew stays near
       90 ps at the typical corner, where sign-off allows 150 ps.
   * - Power recovery after the clock trees, above 0.5 ns of setup slack
     - Cells on paths with slack are sized down, and the margin keeps the
       worst setup slack above 0.3 ns after routing in every mode.
   * - Spare clusters seated within 40 um of a unit's registers, and fill
       cleared up to 120 um high around a seed
     - A cluster settles up to about 45 um from its seed on the routed
       layout, and a seed may lie in a narrow band between halos.

Layout of release 2.1
---------------------

Release 2.1 is release 2.0 with four faults of the shared units mended: a
giant whose ``MAX_LEN`` is raised while it arrives stays a giant (section
Outcome of a frame), a BIST load during a run restarts it cleanly (section
Start parity), done reaches BIST_STATUS only with every fail bit of its run
(section BIST), and ``RX_FRAMES`` and ``RX_RUNT`` count up to two frame ends
a cycle (*Rapla-FRM interface*, counter list). It is a new mask set, laid out
again from its RTL with release 2.0's floorplan, pad ring, power grid, outline
and settings. Sign-off's frozen check starts from release 2.0's final DEF,
built at its commit and held to the checksums of run r27, and keeps the
ports, the pin shapes, the pin order and the outline. Rapla-FRM-J carries the
same mends.

Rapla-FRM-J
-----------

Rapla-FRM-J is a derivative of release 2.0 that stores jumbo packets whole.
A jumbo packet carries a 9,216-byte information field, so with the PPP header
and the FCS its length L is 9,224 bytes, and it passes with the part's default
settings. Rapla-FRM-J has the ports, pad order, clocks, modes, test access,
register addresses, power budget and every target of Rapla-FRM. Its top cell
is ``rapla_frm_j``. It is built from the same unit sources as release 2.0,
with its sizes set by parameters at its top, and release 2.0 stays the part in
production.

Differences from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 2.0
     - Rapla-FRM-J
   * - Packet buffer
     - 16 KB, four RM_IHPSG13_1P_1024x32 in two banks of 1024 x 64
     - 32 KB, two RM_IHPSG13_1P_2048x64, one macro a bank, word n in bank
       n mod 2
   * - Words of a packet
     - ceil(L / 8), FCS included
     - ceil((L - 4) / 8), no word that holds only FCS bytes
   * - Read of a buffer word
     - one cycle
     - two cycles (section Two-cycle read)
   * - Descriptor FIFO
     - RM_IHPSG13_2P_256x32, 512 descriptors, full at 511
     - RM_IHPSG13_2P_512x32, 1,024 descriptors, full at 1,023
   * - Descriptor
     - ``{2'b00, err, length}``, L - 4 in 13 bits
     - ``{1'b0, err, length}``, L - 4 in 14 bits
   * - ``MAX_LEN``
     - default 5,888, values above 8,195 act as 8,195
     - default 12,040, every value up to 16,383 acts as written
   * - ``BUF_LEVEL``
     - words in [11:0], descriptors in [25:16]
     - words in [12:0], descriptors in [26:16]
   * - ``DESC_HIGH_WATER``, ``BUF_HIGH_WATER``
     - 384 descriptors, 1,536 words
     - 768 descriptors, 3,072 words
   * - Macros under BIST
     - seven
     - five, each through every port
   * - JTAG IDCODE
     - 0x1524_6001, part number 0x5246
     - 0x1524_A001, part number 0x524A
   * - Die
     - 2,560 um, set by the pad ring
     - about 2,704 um, set by 52% utilization (section Outline of
       Rapla-FRM-J)

The elastic store, the line side, the POS engine, the output bus, the
register ring and the ring's ``CHIP_ID`` are those of release 2.0. The ring
therefore cannot tell the two parts apart, and a board that carries both reads
the IDCODE through the TAP.

Packet store of Rapla-FRM-J
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 4,096 words of 64 bits. Word n lies in bank n mod 2, at row
n / 2 of the bank's macro. The write, free and read pointers have 13 bits, the
word address and a wrap bit. A packet starts on a 64-bit word boundary and
fills ceil((L - 4) / 8) words. The writer does not store a word that would
hold only FCS bytes, so the next packet starts right after the packet's last
byte of payload, and two consecutive reads always go to different banks
(*Rapla-FRM design review*, J1). Release 2.0 reserves such a word and skips
its read, so that packets of 9 to 12 bytes all start in bank 0.

The descriptor is ``{1'b0, err, length}`` with L - 4 in 14 bits. Two
descriptors share one 32-bit entry of the 512 x 32 macro through its bit mask,
as in release 2.0, so the FIFO holds 1,024 descriptors and its full flag rises
when 1,023 are stored. The push that can be under way when the flag rises
still finds the last entry. The descriptor memory's read is one cycle into a
register beside the macro. The 512 x 32 macro reads in 6.56 ns at the slow
corner.

Buffer and descriptor sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sizes follow from jumbo traffic at line rate, as in section Runt and giant
lengths. A jumbo packet occupies ceil(9,220 / 8) = 1,153 words. It leaves only
when it is complete, and while its 2,305 words of 32 bits go out, the line
brings 0.749 x 9,220 = 6,906 bytes, or 864 words. Two jumbo packets, or one
with the minimum packets behind it, must fit together with the 64 cycles of
latency allowed below. In 2,048 words there is no margin, since two jumbo
packets alone take 2,306 words, and every short packet rounds up to a whole
word. With 4,096 words the descriptors decide again.

Behind a packet of G bytes the line brings 0.749 G / 9 minimum packets of
9 line bytes each, one descriptor each. The writer stops at 1,023 descriptors,
and the reader pops the long packet's descriptor as it starts to read the
packet, so all 1,023 are left for the minimum packets. With the 64 system
cycles allowed for the descriptor's path to the first output word and the lost
bank cycles, during which 0.749 x 4 x 64 / 9 = 21 minimum packets arrive,
1,002 descriptors remain and

   G <= 1,002 x 9 / 0.749 = 12,040 bytes,

which is the default ``MAX_LEN`` (1,505 words). The buffer is not the limit
there, since the long packet and 1,023 minimum packets of one word each fill
2,528 of the 4,096 words, and a stream of packets at ``MAX_LEN`` holds at most
two of them, 3,010 words. A jumbo packet of 9,224 bytes lies well inside the
default. If you raise ``MAX_LEN`` above 12,040, minimum packets that follow a
longer packet can find no descriptor and are dropped (``DROP_DESC_FULL``).

``MAX_LEN`` takes every value up to 16,383, the top of its 14-bit field, and
the descriptor carries the L - 4 of such a packet. The writer's length count
goes on past 16,383, so a frame longer than 16,383 bytes is a giant at any
setting. A packet of 16,383 bytes fills 2,048 words, half the buffer.
``MIN_LEN`` keeps its default of 8 and acts as at least 4.

Two-cycle read
~~~~~~~~~~~~~~

The 2048 x 64 macro gives its read data 9.0 ns after its clock at the slow
corner, against 7.25 ns for the 1024 x 32. With the 0.3 ns of setup
uncertainty, the capture register's setup, the wire from pins spread over
784 um and 5% OCV, a read in one system cycle does not close. A read of a bank
therefore takes two cycles, by three rules:

1. At edge t0 the macro takes the bank's address with ``A_MEN`` and
   ``A_REN`` high.
2. At edge t1 the bank starts no access. ``A_DOUT`` changes only on a read or
   a write-through, so it holds the read data. A write that wants the bank
   waits in the writer's staging buffer.
3. At edge t2 the bank's read register loads ``A_DOUT``. It loads at no
   other edge.

The constraints time every path from a packet buffer macro's ``A_CLK``
through ``A_DOUT`` over two cycles for setup and one for hold. The exception
covers the functional read register and the wrapper's BIST capture register
(*Rapla-FRM design review*, J6), because BIST reads through the macro's BIST
port, which is as slow, and its March elements leave the cycle after each
packet buffer read idle. The three rules are written as assertions at each
bank, in the bank arbiter for functional reads and in the wrapper for BIST
reads, and every RTL run of the testbench checks them (J4). The netlist runs
cannot see them, since the netlists keep none of the names. A netlist
therefore rests on its proof of equivalence with the RTL and on the
constraint.

Each read holds its bank for two cycles. At the output's full rate the reader
needs a 64-bit word every second cycle. Consecutive reads alternate between
the banks, which leaves each bank free for half of the time, against the
writer's 0.375 words a cycle. The writer has priority at t0 and waits at t1.

A read granted in cycle c is taken by the macro at the end of c (t0), holds
the bank in c + 1 (t1), loads the bank's read register at the end of c + 2
(t2) and reaches the reader's prefetch in c + 3, so a word can leave in
c + 4. From a prefetch slot that empties to the word that refills it is thus
four cycles, against three in release 2.0. The arbiter gives a bank to the
writer first at t0, and a write to a bank that is held at t1 waits. The reader
is refused a bank that is written in the same cycle, a bank that is held, and
the bank of a word that waits in the writer's staging entry.

The writer's staging buffer is its write port register and one entry. The
writer of Rapla-FRM-J hands over at most one word a cycle, because the second
word of a frame end in release 2.0 holds only FCS bytes and is no longer
stored. A write waits at most one cycle, since a bank held in one cycle cannot
start a read in the next and the writer goes first. A word that arrives while
the port waits goes into the entry, and in the next cycle the port writes while
the reader is kept off the entry's bank, so that word writes one cycle later
without waiting. The port therefore never waits while the entry is full, at any
``MIN_LEN`` and in any bank order. Short packets raise the writer's rate above
the 0.375 words a cycle of long ones (0.57 for L = 13 at 13.2 ns). Without the
rule that keeps the reader off the entry's bank, a reader at full rate and a
writer above 0.5 words a cycle lock into a pattern in which every write waits,
and the queue grows without bound. An assertion in the writer checks that a
word never finds the port and the entry both taken.

The reader's prefetch holds four words. A read granted when a slot empties must
be in its slot by the time the N words ahead of it have left. At a packet's
end those words hold one short tail (1 to 4 bytes, one cycle on the bus) and
take 2N - 1 cycles, while the read needs four cycles and can lose two issue
cycles in a row, one to a write of its bank and one to a word in the staging
entry for that bank. Hence 2N - 1 >= 4 + 2, and N = 4. A third lost cycle in a
row would need three words from the writer in three cycles, which takes a
``MIN_LEN`` below 7, and four words still cover it with no slack. With three
words the reader's lead at a packet's end is one cycle short.

The directed test of this case queues a 9,224-byte packet, so that the reader
runs at full rate for about 2,300 cycles, and sends back-to-back packets of
L = 13 to 16 behind it at line rate with ``sys_clk`` at 13.2 ns. The first
word of such a packet can want the bank that was read in the cycle before,
waits a cycle, and its tail arrives into the staging entry. Every packet must
arrive intact, with no drop, no idle cycle inside a packet on the bus and no
failed assertion, while ``BANK_STALLS`` counts.

From the writer's decision at a frame's end to the first word of the packet
on the bus takes 10 cycles, or 11 when its first read loses a bank cycle,
within the 64 cycles allowed in section Buffer and descriptor sizes. A
packet's last word is written at least three cycles before the reader's first
read of that packet.

``BUF_LEVEL`` and the high-water marks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Behind a packet at the default ``MAX_LEN``, 1,023 descriptors and the push in
flight make 1,024, which needs 11 bits, and up to 4,096 words need 13
(*Rapla-FRM design review*, J5). In Rapla-FRM-J, ``BUF_LEVEL`` keeps its
address and holds the words in use in bits [12:0] and the descriptors in use
in bits [26:16]. The other bits read 0. ``DESC_HIGH_WATER`` counts rises of
the descriptors in use to 768 or more, and ``BUF_HIGH_WATER`` rises of the
words in use to 3,072 or more, three quarters of each as in release 2.0.

BIST of Rapla-FRM-J
~~~~~~~~~~~~~~~~~~~

BIST runs the March C- test of release 2.0 on the five macros of
Rapla-FRM-J, each through every port. ``mbist_line`` is unchanged and tests
port A of both elastic store macros on ``line_clk``. ``mbist_sys`` tests
``u_pb_ram0``, ``u_pb_ram1``, port A and port B of ``u_df_ram``, then waits
in HOLD for a line run that started after the load, and then tests port B of
``u_es_ram0`` and ``u_es_ram1``. Both backgrounds, all zeros and 0x5555, are
written and read in whole words, 64 bits in the packet buffer.

A packet buffer read follows the rules of section Two-cycle read. The engine
starts no access to the macro at the edge after each read, and the wrapper's
capture register loads ``A_DOUT`` only at t2 of a BIST read. The compare
follows one edge later than on a one-cycle port. The wrapper's assertions
check the idle edge, the load at t2 and the absence of any other load.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Element
     - One-cycle port (``u_df_ram``, ``u_es_ram*``)
     - Packet buffer port
   * - 1
     - up (w0)
     - up (w0)
   * - 2
     - up (r0, w1)
     - up (r0, idle, w1)
   * - 3
     - up (r1, w0)
     - up (r1, idle, w0)
   * - 4
     - down (r0, w1)
     - down (r0, idle, w1)
   * - 5
     - down (r1, w0)
     - down (r1, idle, w0)
   * - 6
     - up (r0)
     - up (r0, idle)
   * - Edges a word, both backgrounds
     - 20
     - 30

A port of N words takes a launch edge, its March operations, three edges that
drain the read compare and one in which the sequencer sees the port finish,
that is 30 N + 5 edges for a packet buffer macro and 20 N + 5 for the other
ports.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Port
     - Words
     - Edges
   * - ``u_pb_ram0``, ``u_pb_ram1``
     - 2,048
     - 61,445 each
   * - ``u_df_ram`` port A and port B
     - 512
     - 10,245 each
   * - ``u_es_ram0``, ``u_es_ram1``, port A (line) and port B (system)
     - 256
     - 5,125 each

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Event
     - Edges from the toggle
     - Time from the toggle
   * - line engine's done falls
     - 3 line edges
     - at most 38.6 ns
   * - ``line_done_cleared`` set
     - 3 system edges after the done falls
     - about 69 ns, at most about 91 ns
   * - line run ends
     - 3 + 2 x 5,125 = 10,253 line edges
     - 131.9 us
   * - system engine reaches HOLD
     - 3 + 2 x 61,445 + 2 x 10,245 = 143,383 system edges
     - 1,433.8 us
   * - system run ends
     - 143,383 + 1 + 2 x 5,125 = 153,634 system edges
     - 1,536.3 us

The system run thus takes about 153,630 cycles (1.54 ms, against 1.02 ms in
release 2.0), and the line run is unchanged. With ``line_clk`` running, the
line run ends about 1,302 us before HOLD, and the system engine waits there
only when ``line_clk`` is stopped or slower than about 140 ns. The windows at
the end of a line run (section Limits at the end of a line run) are on the
line side and keep their widths. A tester's time-out for BIST must allow more
than 1.54 ms.

``BIST_STATUS`` keeps its layout. Bits [6] to [10] give the failure of
``u_es_ram0``, ``u_es_ram1``, ``u_pb_ram0``, ``u_pb_ram1`` and ``u_df_ram``,
each over all its ports, and bits [15:11] read 0. A BIST without a fault reads
0x0015, as in release 2.0.

JTAG of Rapla-FRM-J
~~~~~~~~~~~~~~~~~~~

The IDCODE of Rapla-FRM-J is 0x1524_A001: version 1, part number 0x524A and
the manufacturer field of release 2.0. The instructions, the other data
registers and the TAP's behaviour are those of release 2.0.

Outline of Rapla-FRM-J
~~~~~~~~~~~~~~~~~~~~~~

The five macros of Rapla-FRM-J take 1.326 mm2: two 2048 x 64 of
784.48 x 626.70 um, the 512 x 32 of 685.49 x 219.77 um and the two
elastic store macros of 702.83 x 136.97 um. With the standard cells of about
0.63 mm2 they fill 61% of release 2.0's 1,795.7 um core, so the rule of 52%
utilization, not the pad ring, sets the outline (*Rapla-FRM design review*,
J2). The outline is fixed at RTL freeze from the placed trial (run r28). The
placed cells, with the scan flops, lockup latches and the placer's repairs,
take 604,544 um2 and the macros 1,326,451 um2, 1,930,994 um2 in all, which
at 52% needs a square core of 1,927.0 um. The core is 4,013 sites by 510
rows, 1,926.24 x 1,927.80 um, 52.0% full, with its lower left corner on
release 2.0's grid at (382.08, 381.78) um. With the 382 um that the core
supply ring, the pads, the bond pads and the seal ring take on each side,
the die is 2,691 um square, against 2,560 um for release 2.0 and the plan's
first estimate of 2,704 um.

The pads keep their order and sides. Each pad row is 2,051 um long between
the corners, and the kit's I/O fillers of 5, 2 and 1 um close the gaps: about
5.2 um between the 24 pads of the south, north and east edges and 8.8 um
between the 23 of the west edge, so that no two pads abut. The packet buffer pair stands side by side across the north
half of the core, in R0, so that the pins of both macros face south onto the
channel that holds the bank ports of ``pkt_write``, ``pkt_read`` and the
arbiter. The band beside the north pads stays free of macros for the output
registers of ``pl3_out``. The descriptor FIFO stands on the east side, below
the channel and near ``pl3_out``. The elastic store row and the line logic
stay in the south, and the POS engine lies between the store and the channel,
so data still flow from the southwest to the northeast. Halos, orientations
and the power grid follow the rules of release 1.0, scaled to the new core.
The descriptor FIFO stands below the ``sys_clk`` pad's input pin with its
halo, because in front of it the system tree grew from 14 to 20 levels and
missed its 3.5 ns insertion after routing (3.532 ns). The elastic store row
stands at 302 um from the core's south edge, 38 um lower than in release 2.0,
so that the channel between it and the FIFO is wide enough for spare
clusters.

Verification
------------

The self-checking testbench and a reference model are written from this
specification. Each run is selected with ``+test=`` and its name.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Shows
   * - ``test=workload``
     - Back-to-back minimum packets with flag-dense payload at the full
       STS-48c rate for at least 11 frames. It reports ``FIGURE payload_mbps``,
       the offered payload rate scaled by the share of good packets that
       arrive intact. The chip starts extracting at the first J1 after it
       accepts the pointer, which can come up to a frame later, so packets
       are counted from the first frame after the ring read that shows the
       framer in frame with a normal pointer. The goal is 2,396 Mb/s.
   * - ``test=long``
     - Packets from 1,500 bytes to ``MAX_LEN`` over many rows, through a
       decrement from pointer 0 (J1 in the H3 bytes) and an increment from
       782, all delivered intact, so that no overhead or stuff byte reaches a
       packet.
   * - ``test=slowsys``
     - ``sys_clk`` slowed to the period named in section Throughput, and
       back-to-back 10-byte packets without escapes. No packet is lost and
       the elastic store does not overflow. A last stretch at 16 ns makes it
       overflow: ``CNT_ES_OVF`` counts and the alarm is set, and packets after
       the clock returns to 10 ns arrive intact.
   * - ``test=giant``
     - A packet of ``MAX_LEN`` bytes followed by minimum packets at line rate
       with no drop, and buffer-full and descriptor-full drops each forced and
       counted. ``MAX_LEN`` raised from 128 to 2,048 while a 1,600-byte frame
       arrives: the frame is a giant or arrives intact, never with wrong
       bytes, and the packet behind it arrives intact.
   * - ``test=hdlc``
     - Flags, escapes, aborts, runts, giants and FCS errors, including a frame
       inside one word, and 64 packets whose received residue misses the good
       one in exactly one bit, each bit once, through both CRC lanes. The
       bytes 7E 41 7E 42 in 2,000 consecutive payload words end 1.5 frames a
       system cycle, and ``RX_FRAMES`` and ``RX_RUNT`` each count all 4,000.
   * - ``test=ring``
     - Reads and writes along the ring, a frame with a flipped bit that is not
       committed and whose error reaches the controller, a framer reset in
       mid-frame that commits no write, arming after ``rst_n`` and between
       frames, time-outs with a stopped clock and a cancelled access.
   * - ``test=jtag``
     - IDCODE after ``rst_n`` and by instruction, the value captured in
       Capture-IR, BYPASS for its own code and an unused one, the reset by
       TMS, and BIST started through the TAP with its result read through
       BIST_STATUS, followed by ``rst_n`` and normal access.
   * - ``test=losclk``
     - ``line_clk`` stopped in mid-traffic, ``LOS_CLK`` read over the ring,
       the clock restarted and the frame reacquired.
   * - ``test=resets``
     - Each reset applied alone during traffic, followed by an access in the
       first cycle after it ends. No packet on the output lacks its end. A
       system soft reset while the store is idle replays nothing.
   * - ``test=framing``
     - B1, B2 and B3 errors counted exactly, LOS after a long run of zero
       words but not after a short one, OOF and LOF after errored framing
       patterns, a new hunt that finds the frame at another bit offset, and
       each of the 32 offsets found by a hunt after a line soft reset.
   * - ``test=pointer``
     - A single corrupted pointer that is ignored, an NDF to a new value,
       AIS-P, LOP-P and the acceptance of a new pointer that ends LOP.
   * - ``test=bist_close``
     - BIST started through the TAP while a packet is open on the bus. The
       packet ends with one word that carries ``pkt_eop`` and ``pkt_err``,
       and ``pkt_val`` stays low in every cycle until ``rst_n``, through a
       system soft reset. ``SYS_STATUS`` bit 3 and ``TX_CUT_PKTS`` are read
       before ``rst_n`` and found cleared after it. A BIST with ``line_clk``
       stopped for longer than the system run keeps BIST_STATUS bits 0 and 4
       at 0 and bits 2 and 3 at the earlier result, with ``SYS_STATUS`` bit 0
       set, and passes once the clock returns. Two loads with ``line_clk``
       stopped wait past the clock's return until ``rst_n``, and one load
       after it passes. ``rst_n`` during the wait, the clock's return and
       traffic follow, no engine starts and the packets arrive intact.
       ``line_clk`` returned while the system engine waits before port B
       gives a pass, and the two ports of a store macro are never marched at
       once. Packets pass again after ``rst_n``, which is followed by an
       access in its first cycle. A second load 700 us into a run, with both
       clocks running, reads 0x0015 at the full run time from that load.

An RTL bench of its own runs BIST through the TAP on both parts.
``make bist_done_skew`` puts a fault into port B of ``u_es_ram1`` and delays
the system engine's fail bit by 35 ns against done at the TAP's
synchronizer, and puts a fault into port A and lets the line engine's fail
bit reach its synchronizer just after the first ``tck`` edge that follows
line done. At every ``tck`` edge a done bit of 1 must come with its engine's
fail bits, and a tester's poll must read 0x00B7 and 0x008E. ``make
bist_line_restart`` loads BIST again 90 us after the first load, while the
line engine marches ``u_es_ram1``, and must read 0x0015 at the full run time
from that load.

Rapla-FRM-J has the same twelve runs, built with the define ``RAPLA_FRM_J``,
which makes the testbench instantiate ``rapla_frm_j`` and take the
derivative's sizes into its model and checks. Sign-off allows no more than
twelve runs (*Rapla-FRM design review*, J3), so the derivative's cases go
into the existing runs. Every run of release 2.1 keeps what it checks and
passes on release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Adds in Rapla-FRM-J
   * - ``test=long``
     - Jumbo traffic over eight frames: 9,224-byte packets back to back and
       between bursts of 250, 800, 60 and 1,500 minimum packets at line rate,
       through the pointer decrement and increment. It reports ``FIGURE
       jumbo_mbps``, computed as ``payload_mbps`` is, and any lost or
       corrupted packet fails the run. The byte counters take the 14-bit
       lengths.
   * - ``test=slowsys``
     - ``BUF_LEVEL`` read through the 9,000 short packets, with
       ``DROP_DESC_FULL`` and ``DESC_HIGH_WATER`` at 0 (*Rapla-FRM design
       review*, J1). Then the worst case of section Two-cycle read: a
       9,224-byte packet followed by 2,000 packets of 13 to 16 bytes, with no
       drop, no idle cycle inside a packet and ``BANK_STALLS`` at 100 or more.
       Release 2.0 runs the same case behind a 4,000-byte packet, where the
       short packets may show the one-cycle gap of section Packet store.
   * - ``test=giant``
     - ``MAX_LEN`` at 16,383: a packet of that length passes, and frames of
       16,384, 16,484 and 32,790 bytes are giants. A packet at the default
       ``MAX_LEN`` followed by minimum packets at line rate with no drop. The
       descriptor-full drop behind a 16,383-byte packet, with 1,023 or 1,024
       packets stored before the first drop and ``BUF_LEVEL`` at 1,024
       descriptors. The buffer-full drop at 13.2 ns, after packets that fill
       exactly 4,096 words and 1,023 descriptors, with ``BUF_LEVEL`` at 4,096
       words (J5). At 13.2 ns and ``MIN_LEN`` 4, the ends of three short
       packets in three consecutive words at the FIFO's top: 1,023 or 1,024
       packets are stored, every one arrives, and no packet arrives after an
       earlier one was dropped.
   * - ``test=jtag``
     - The IDCODE of Rapla-FRM-J, and the BIST done within 1 us of 153,634
       system cycles after the load (102,444 in release 2.0).
   * - ``test=bist_close``
     - The same cases with the derivative's BIST run time.

Every RTL run of Rapla-FRM-J also checks the assertions of the two-cycle read
at each bank and of the writer's staging entry (section Two-cycle read). The
netlist runs cannot see them, because the netlists keep none of the names, so
a netlist rests on its proof of equivalence with the RTL and on the
multicycle constraint for these rules (J4).
