=========================
Adige-LMON interface
=========================

Adige-LMON watches one direction of an InfiniBand 4x port. Four 40-bit lane words
enter from the PCS on ``pcs_data`` and leave for the line-side DSP on ``dsp_data``
exactly three clk_core cycles later, unchanged. A copy of the same words is decoded,
deskewed and parsed, and every lane event, packet, CRC fault and credit fault is
counted in 14 counter banks. Software reads the counters over a 32-bit AHB-Lite
slave on clk_fab, and a board time base on clk_ref cuts counter epochs (snapshots)
at the same instant in all four instances of the transponder.

This document gives everything that can be seen at the ports and through the
registers, so that the design can be verified from it alone. The design is the
full-size one, with the parameter ``DATA_VLS`` (data VLs tracked besides VL15) at
its default of 4, which the trial synthesis set (see the plan, section Sizes).
``DATA_VLS`` is accepted from 4 to 15 and only changes which VLs have their own
counters and credit checks.

Clock edges of clk_core are numbered in this document from the first rising edge
after the event in question, which is applied between edges. "After edge n" means
the value that a register sampling at edge n+1 would see.


Ports
=====

Every data port is timed on one clock. Input and output delays are given as
minimum and maximum, relative to the rising edge of that clock at the block's
registers: before the clock tree is built that is the edge at the clock pin, and
after it the mean arrival of the clock at the domain's registers. The other side
is then expected to clock its own register at that same instant.

The three functional clocks are supported at their rated frequencies only
(clk_core 1.0 GHz, clk_fab 250 MHz, clk_ref 156.25 MHz), with any phase between
them. The 24-cycle stretch of the core reset sets the slowest clk_fab and clk_ref
that the resets allow, and the wait-state and reload figures hold at the rated
frequencies.

Every input is driven in constraints by a BUFx4_ASAP7_75t_L and every output
drives 10 fF. The neighbouring blocks are expected to register or buffer their
side of each signal right at their pins, and BUFx4 is the mid-strength buffer
that a block places there. Its input capacitance is about 0.51 fF, close to a
DFFHQNx1 D pin (0.52 fF). The 10 fF load is one such pin plus about 55 um of
wire at the kit's average signal wire capacitance of 0.17 fF/um, which covers
the route into an abutting block with margin. The DSP sits one block away,
so the route between the blocks is buffered by the integrator within that
distance of our pins, and its delay is part of the 450 ps output delay.

West edge (clk_core)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - port
     - dir
     - width
     - delay min / max
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - 1.00 GHz from the transponder PLL; clock root at the pin
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, through the reset synchroniser
   * - ``pcs_data[159:0]``
     - in
     - 160
     - 0 / 400 ps
     - lane k in bits 40k+39:40k, bit 40k first on the wire
   * - ``pcs_valid[3:0]``
     - in
     - 4
     - 0 / 400 ps
     - bit k qualifies lane k

Lane 0 is placed at the north end of the west edge, and each lane's valid sits
beside its data.

East edge (clk_core)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - port
     - dir
     - width
     - delay min / max
     - function
   * - ``dsp_data[159:0]``
     - out
     - 160
     - 0 / 450 ps
     - ``pcs_data`` three cycles later
   * - ``dsp_valid[3:0]``
     - out
     - 4
     - 0 / 450 ps
     - ``pcs_valid`` three cycles later, 0 in core reset

The east pins are in the same order as the west pins, so every bit runs
straight across the block.

North edge (clk_fab)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - port
     - dir
     - width
     - delay min / max
     - function
   * - ``clk_fab``
     - in
     - 1
     -
     - 250 MHz fabric clock, asynchronous to the others (HCLK)
   * - ``rst_fab_n``
     - in
     - 1
     - 0 / 2.0 ns
     - HRESETn, released synchronously to clk_fab
   * - ``ahb_hsel``
     - in
     - 1
     - 0 / 2.0 ns
     - slave select
   * - ``ahb_haddr[15:0]``
     - in
     - 16
     - 0 / 2.0 ns
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - 0 / 2.0 ns
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - 0 / 2.0 ns
     - write when 1
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - 0 / 2.0 ns
     - only 2 (32 bits) is accepted
   * - ``ahb_hburst[2:0]``
     - in
     - 3
     - 0 / 2.0 ns
     - ignored
   * - ``ahb_hprot[3:0]``
     - in
     - 4
     - 0 / 2.0 ns
     - ignored
   * - ``ahb_hmastlock``
     - in
     - 1
     - 0 / 2.0 ns
     - ignored
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - 0 / 2.0 ns
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - 0 / 2.0 ns
     - bus ready (HREADY)
   * - ``ahb_hreadyout``
     - out
     - 1
     - 0 / 2.0 ns
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - 0 / 2.0 ns
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - 0 / 2.0 ns
     - read data

South edge
----------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 14 40

   * - port
     - dir
     - width
     - clock
     - delay min / max
     - function
   * - ``clk_ref``
     - in
     - 1
     -
     -
     - 156.25 MHz board reference, asynchronous
   * - ``rst_ref_n``
     - in
     - 1
     - clk_ref
     - 0.5 / 3.0 ns
     - time base reset, released in the same clk_ref cycle at all four
       instances, used without a synchroniser
   * - ``peer_out_valid``
     - out
     - 1
     - clk_core
     - 0 / 500 ps
     - one flow-control report this cycle
   * - ``peer_out_vl[3:0]``
     - out
     - 4
     - clk_core
     - 0 / 500 ps
     - VL of the report
   * - ``peer_out_fccl[11:0]``
     - out
     - 12
     - clk_core
     - 0 / 500 ps
     - FCCL of the report
   * - ``peer_in_valid``
     - in
     - 1
     - clk_core
     - 0 / 500 ps
     - report from the other direction's instance
   * - ``peer_in_vl[3:0]``
     - in
     - 4
     - clk_core
     - 0 / 500 ps
     - VL of the report
   * - ``peer_in_fccl[11:0]``
     - in
     - 12
     - clk_core
     - 0 / 500 ps
     - FCCL of the report
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - 100 MHz shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - selects ``scan_clk`` for every domain and holds every domain in reset
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 0 / 4.0 ns
     - shift enable, also enables every clock gate
   * - ``scan_in[15:0]``
     - in
     - 16
     - scan_clk
     - 0 / 4.0 ns
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - scan_clk
     - 0 / 4.0 ns
     - chain outputs, 0 in the RTL until the chains are stitched

Budgets not set by the target list are derived as follows.

``peer_`` ports run between two identical instances that sit side by side,
on one PLL, with a register at both ends and no logic between the pins. The
clk_core period is split evenly between the sender and the receiver, so each
instance gets an output delay of 500 ps and an input delay of 500 ps. Both
budgets count from the mean clk_core arrival at the registers, so the two
instances' trees must deliver clk_core at the same time, and the ``peer_out``
registers are placed at their pins to keep the output side short.

``rst_ref_n`` comes from a clk_ref register in the transponder. The maximum of
3.0 ns leaves 3.4 ns of the 6.4 ns period, less uncertainty, to spread the
release over the time base. The minimum of 0.5 ns is the least clock-to-output
and route delay of that register to any instance, and it lets all four
instances capture the release at the same clk_ref edge while their clk_ref
arrivals differ by less than 0.5 ns.

Scan ports get 40% of the 10 ns ``scan_clk`` period outside the block in both
directions, which is ample for tester routing at 100 MHz. In shift mode every
functional port is driven and sampled by the tester against ``scan_clk`` with
the same budget. ``scan_mode`` is
static and set by case analysis in each mode (0 in ``func``, 1 in ``shift``),
and ``scan_en`` is 0 by case analysis in ``func``.

``rst_core_n`` is asynchronous. It ends only on the two reset synchroniser flops,
and its release is resynchronised there, so it has no input delay. This is the
only data port without a budget.


Pass-through
============

For every lane k and every cycle, ``dsp_valid[k]`` after edge n+2 equals
``pcs_valid[k]`` sampled at edge n, and while ``dsp_valid[k]`` is 1 the lane's
``dsp_data`` bits equal the ``pcs_data`` bits sampled at edge n. The latency is
three registers for every lane and both encodings, whatever the monitor is doing.
``dsp_data`` is not reset and carries no meaning in a cycle whose ``dsp_valid``
bit is 0, so a testbench compares it only where the valid bit is set.


Line coding at pcs_data
=======================

The monitor decodes the lane words for counting only. The rules below are what
it expects, and any departure from them is counted, never corrected.

Control symbols
---------------

Both encodings deliver the same canonical lane word to the deskew unit: four
bytes in wire order, with a control flag and a code-error flag per byte. Control
symbols carry the byte value of their 8b/10b K code in both encodings.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - symbol
     - 8b/10b
     - byte
   * - COM (comma)
     - K28.5
     - 0xBC
   * - SKP (skip)
     - K28.0
     - 0x1C
   * - SDP (start data packet)
     - K27.7
     - 0xFB
   * - SLP (start link packet)
     - K28.2
     - 0x5C
   * - EGP (end good packet)
     - K29.7
     - 0xFD
   * - EBP (end bad packet)
     - K30.7
     - 0xFE
   * - PAD
     - K23.7
     - 0xF7

Any other K code received in 8b/10b counts as a code violation. The idle byte between
packets is the data byte 0x00.

8b/10b
------

A lane word is four 10-bit symbols, and bit 0 is the first on the wire. Each
symbol is sent in the order abcdei fghj, a first. The aligner searches for a
comma at all ten bit offsets of the previous and current words, where a comma is
the 7-bit sequence 0011111 or 1100000 in abcdeif order.

While searching, the commas of each word are taken in bit order. A comma at an
offset other than the candidate's makes it the new candidate with a count of 1,
and a comma at the candidate offset raises the count. If any of the four symbols
at the candidate offset is an invalid code (including a K code other than the
seven above), the count is cleared, even in the word that holds the fourth comma,
and the lane does not lock. Disparity is not checked while searching.
The lane locks when the count reaches 4, and the first canonical word is the one
after the word that holds the fourth comma, so the lock word itself is never
delivered or counted.

While locked, a comma at another offset is ignored (it will show as a code
error). A bad-word count is raised by every lane word with a code or disparity
error and cleared after 16 good words in a row. Lock is lost when the count
reaches 4, and the search then restarts. The word that brings the count to 4 is
still delivered and its errors counted. The lock offset (0 to 9) is kept, and a
lock at a different offset from the previous lock is a realign.

Running disparity follows the IEEE 802.3 clause 36 sub-block rules (the 6-bit
sub-block, then the 4-bit one), computed from the received bits after every
symbol, also after an error. After lock the disparity is unknown, and no symbol
is checked for disparity until one fixes it: a symbol that is legal at one entry
disparity only, or that has a sub-block which ends positive or negative whatever
the disparity before it. The disparity then follows from that symbol, which is
not checked itself. A neutral first symbol (D10.2) sent at RD+, for example, is
not counted against the receiver.

A symbol with an invalid code gives the byte 0x00 with the control flag clear and
the error flag set. A symbol with a disparity error gives its decoded byte with
the error flag set. A byte with the error flag never starts an ordered set and is
never a delimiter. Outside a packet it is ignored, and inside one it marks the
packet as a framing error at its end. A locked lane gives one canonical word per
valid lane word.

64b/66b
-------

The gearbox takes 40 bits on every valid cycle and forms 66-bit blocks, bit 0
first on the wire. The sync header h[1:0] has h[0] first on the wire, as in IEEE
802.3 clause 49. A data block has h = 2'b10 (first bit 0), a control block has
h = 2'b01, and 2'b00 and 2'b11 are invalid.

The lane locks after 64 valid headers in a row, and the block with the 64th
header is not delivered. Until then, every invalid header slips the block
boundary by one bit. While locked, 16 invalid headers within one of the fixed
windows of 64 blocks counted from the lock, as in clause 49, lose lock, slip one
bit and restart the search. The lock position is the number of bits taken since
the aligner's reset, modulo 66, and a lock at a different position from the
previous lock is a realign.

The 64 payload bits are descrambled in wire order with the self-synchronising
polynomial x^58 + x^39 + 1, so out[i] = in[i] ^ s[i-39] ^ s[i-58], where s is
the payload of every received block, invalid headers included, without the
headers. Payload byte j is bits 8j+7:8j, byte 0 first. Every byte of a data
block is data. In a control block, each byte equal to one of the seven control
values above is a control symbol and every other byte is data. A control block
that holds no control value is a block error, and both of its canonical words
are flagged as code errors on all bytes. A block with an invalid header is
flagged the same way.

Note that this makes a line rule of the monitor: the sender must never place a
data byte equal to a control value in a control block. Each block gives two
canonical words, bytes 0 to 3 and then bytes 4 to 7.

Encoding select
---------------

``CONFIG.ENCODING`` selects 8b/10b (0) or 64b/66b (1) for all four lanes. The
unused aligner is clock-gated. An encoding change is described under
`Requests that meet`_.

Ordered sets and deskew
-----------------------

Ordered sets are sent on all four lanes at once, and on each lane they can start
at any byte of a lane word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ordered set
     - length
     - bytes on each lane
   * - SKIP
     - 4
     - COM, SKP, SKP, SKP
   * - TS1
     - 16
     - COM, lane number, then 14 bytes of 0x4A
   * - TS2
     - 16
     - COM, lane number, then 14 bytes of 0x45

An ordered set is classified from the COM and the three bytes after it. The lane
number must equal the lane it arrives on (0 to 3), and any other COM sequence is
an unknown ordered set. A COM in a lane's last canonical word before it loses
lock is not classified.

Each lane's canonical words are written into its own 128-word FIFO. A SKIP, TS1
or TS2 is a start when the byte before its COM was received after the lane's
last lock change and is not the last byte of a set of the same kind (SKP for a
SKIP, data 0x4A for a TS1, data 0x45 for a TS2), and no set of its own kind, no
unknown ordered set and no byte with the error flag lies within the set's length
before its COM (4 bytes for a SKIP, 16 for a TS1 or TS2). In a run of identical
sets only the first is therefore a start, such as the first TS1 and the first
TS2 of link training. A set of the run that is flagged or reads as unknown on
one lane does not make the set after it a start. A lane that locks within a
run, or on which the run's first set is damaged, has no start for that run, so
the lanes then align on the first set of the next kind (the first TS2 of
training) rather than on different sets of one run. Unknown ordered sets are
never starts. A start is recorded when the word after its COM is written, and
each lane keeps the position (word and byte) of its latest start of each kind.

While unaligned, a start is usable from the cycle after it is recorded, as long
as the word that holds its COM is among the lane's 14 newest words. Alignment is
gained in the first cycle in which all four lanes hold a usable start of one
kind (a SKIP ahead of a TS1 ahead of a TS2, when several kinds qualify). Each
read pointer is then placed on its lane's COM of that kind and reading starts.
With the same valid pattern on the four lanes, this covers a skew of ten
canonical words (40 bytes) at any bit and byte offset in either encoding,
because the earliest lane's start is then at most 12 words old when the latest
lane records its own, and the 64b/66b word buffer adds up to two words of block
phase. With different valid patterns the difference in words written between the
lanes counts against the same window. Runs of one kind must begin more than the
skew apart, or the earliest lane replaces its start before the latest lane
records the matching one. When a clear falls between the
earliest and the latest lane's starts of one set, the latest lane's start is
paired with the earliest lane's next one unless starts of that kind are more
than the skew plus 12 words apart (plus 14 in 64b/66b).

Losing alignment, for any cause, and an overflow (a word-buffer drop at any
time, or a FIFO overflow while aligned) clear the recorded starts of all four
lanes, so a new alignment needs new starts on every lane. A lock change on a
lane clears that lane's own starts and everything it has received, and the
other lanes keep theirs. A start recorded in the cycle of a clear is cleared
with it.

While aligned, one word per lane is read in each cycle in which every lane's
FIFO holds an unread word, and two reads make one 256-bit deskewed word in which
byte 4j+k is the j-th byte of lane k. A deskewed word therefore starts at an
ordered set when alignment is gained.

While aligned, every ordered set must start at the same byte on all four lanes,
compared by the positions of COMs without the error flag, so a lane whose COM
carries the flag is out of step. When the four lanes do not agree, a lane that
differs from a pattern shared by the other three is out of step, and if no three
lanes agree every lane is. Alignment is dropped on any lane's change of lock, on
a FIFO or word-buffer overflow, and on an out-of-step ordered set. While
unaligned nothing is parsed, and words not yet read when alignment drops are
discarded. A packet that was open is counted once as a framing error.

Packets
-------

In the deskewed byte stream, start delimiters (SDP, SLP) are placed on lane 0 and
end delimiters (EGP, EBP) on lane 3, as InfiniBand framing requires. The parser
does not rely on this for data packets and finds a data packet at any byte
offset.

A data packet is SDP, the LRH (8 bytes), the rest of the packet, the ICRC (4
bytes) and the VCRC (2 bytes), then EGP or EBP. Its length L is the number of
bytes between the delimiters, and it must equal 4*PktLen + 2 and be at least 26.
Packet bytes are numbered from 0, the first byte after SDP.

The shortest legal packet is an LRH, a BTH (12 bytes) and the two CRCs, such as a
SEND Only with no payload. With its delimiters it takes 28 bytes, so a 32-byte
deskewed word can hold the end of one data packet and the whole of the next, and
both are checked.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - LRH byte
     - content
   * - 0
     - VL[3:0], LVer[3:0]
   * - 1
     - SL[3:0], reserved[1:0], LNH[1:0]
   * - 2, 3
     - DLID, byte 2 high
   * - 4
     - reserved[4:0], PktLen[10:8]
   * - 5
     - PktLen[7:0]
   * - 6, 7
     - SLID, byte 6 high

PktLen counts 4-byte words from the LRH through the ICRC. LNH tells what follows
the LRH.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - LNH
     - next header
     - ICRC
   * - 00
     - raw
     - none
   * - 01
     - IPv6 raw
     - none
   * - 10
     - IBA local: BTH from byte 8
     - checked
   * - 11
     - IBA global: GRH in bytes 8 to 47, BTH from byte 48
     - checked

A raw packet carries no ICRC. Its last four bytes before the VCRC are payload, and
only the VCRC is checked on it. The length rule above holds for raw packets too.

A link (flow-control) packet is SLP, six bytes and EGP, eight bytes in all, and it
starts at a multiple of 4. A deskewed word can hold four of them.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - byte
     - content
   * - 0
     - Op[3:0], FCTBS[11:8]
   * - 1
     - FCTBS[7:0]
   * - 2
     - VL[3:0], FCCL[11:8]
   * - 3
     - FCCL[7:0]
   * - 4, 5
     - LPCRC, least significant byte first

Op 0 is a normal flow-control packet and Op 1 an Init packet. Any other Op is a
framing error.

CRCs
----

All three CRCs are reflected (least significant bit first), start from all ones,
are inverted at the end, and are stored least significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - CRC
     - polynomial
     - bytes covered
   * - ICRC
     - 0x04C11DB7
     - LRH through the byte before the ICRC (bytes 0 to L-7), with the
       variant fields below replaced by ones, on LNH 10 and 11 only
   * - VCRC
     - 0x100B
     - LRH through the ICRC (bytes 0 to L-3)
   * - LPCRC
     - 0x100B
     - link packet bytes 0 to 3

The ICRC covers the fields that stay the same from end to end. Before it is
computed, every variant field (one that a switch or a router may rewrite) is
replaced by ones, as the InfiniBand Architecture Specification describes in
Volume 1, chapter Link Layer, section Invariant CRC. In a local packet (LNH 10)
only the LRH VL and the BTH Resv8a are variant, because a switch may change the
VL and nothing else in the LRH. In a global packet (LNH 11) the whole LRH is
variant, because every router on the path replaces it, and so are the GRH
TClass, FlowLabel and HopLmt and the BTH Resv8a.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 62

   * - packet byte
     - bits
     - LNH
     - field
   * - 0
     - 7:4
     - 10
     - LRH VL
   * - 12
     - 7:0
     - 10
     - BTH Resv8a
   * - 0 to 7
     - 7:0
     - 11
     - the whole LRH
   * - 8
     - 3:0
     - 11
     - GRH TClass[7:4]
   * - 9
     - 7:0
     - 11
     - GRH TClass[3:0], FlowLabel[19:16]
   * - 10, 11
     - 7:0
     - 11
     - GRH FlowLabel[15:0]
   * - 15
     - 7:0
     - 11
     - GRH HopLmt
   * - 52
     - 7:0
     - 11
     - BTH Resv8a

The masks follow the byte position and the LNH alone, so the same byte can be
variant in one packet and covered as sent in another. In a local packet, LVer,
SL, the reserved LRH bits, LNH, DLID, PktLen and SLID are covered, and so are
bytes 8 to 11, 15 and 52. In a global packet, byte 12 is the high byte of PayLen
and is covered.

A mask is applied only to a byte that the ICRC covers (bytes 0 to L-7), so a
packet too short for its headers is masked only where it reaches. For example,
a 26-byte packet with LNH 11 has its ICRC over bytes 0 to 19, with bytes 0 to 7,
the low half of 8, 9 to 11 and 15 replaced, and a 26-byte packet with LNH 10
has the high half of byte 0 and byte 12 replaced. A mask position that falls in
the ICRC or the VCRC is not applied there, and both fields are compared as
received. A global packet with PktLen 13 (L = 54) has byte 52 as its first VCRC
byte, and one with PktLen 14 (L = 58) has it as its first ICRC byte, so byte 52
is taken as sent in both. It is Resv8a, and masked, only from PktLen 15 on.

The VCRC covers every byte as sent. A switch or router that rewrites a variant
field computes the VCRC again, and the ICRC still passes.

Framing errors
--------------

Each of the following counts one port-wide framing error:

- SDP or SLP while a packet is open (the open packet is aborted and counted),
- EGP or EBP with no open packet,
- a control symbol other than a delimiter inside a packet,
- a data packet whose length is not 4*PktLen + 2 or is below 26 bytes,
- a third or later data-packet end in one deskewed word,
- a link packet that is not exactly eight bytes or has an Op other than 0 and 1,
- a link packet whose SLP is not at a byte that is a multiple of 4 (counted at
  its end, with no report and no credit change),
- a packet aborted by lost alignment,
- a packet with a code-error byte inside it (counted once, at its end).

A packet with several of these faults counts one framing error. A data packet
whose code-error byte or control symbol lies in its LRH (packet bytes 0 to 7)
is counted only as that framing error. Its VL, SL and PktLen were read from a
damaged byte, so it moves no counter of banks 8 to 12 and adds no credit
blocks. When the first such byte lies at byte 8 or later, the LRH is intact
and the packet is counted in banks 8 to 12 and in credit like any other. For
example, a PAD in place of byte 5 (PktLen[7:0]) counts one framing error and
nothing else, while a code error in byte 8 also adds one packet, L bytes and
ceil(L/64) blocks to the VL and SL given by the LRH.

Outside a packet, COM, SKP, PAD and bytes with the error flag are ignored.

Credit
------

Credit is rebuilt for each tracked VL (0 to ``DATA_VLS``-1) from a 12-bit block
count modulo 4096, a count-known bit, the peer's FCCL and an FCCL-known bit.
Events of one deskewed word are taken in wire order, by the position of their end
delimiter.

- A data packet that reaches EGP or EBP with a complete LRH adds ceil(L/64)
  blocks to its VL's count, good or bad, as the sender counts them. A packet
  whose LRH holds a code-error byte or a control symbol adds nothing, because
  its VL is not known (see `Framing errors`_).
- A link packet with a bad LPCRC is counted once, port-wide, and checks nothing.
- A good flow-control packet on a tracked VL is reported on ``peer_out``. An Init
  packet, or any packet while the count is not known, loads the count from FCTBS
  and sets count-known without a check. A normal packet with the count known is
  checked, and if FCTBS differs from the count an FCTBS error is counted and the
  count is loaded from FCTBS, so one lost data packet counts exactly once.
- A report on ``peer_in`` for a tracked VL stores its FCCL and sets FCCL-known.
  If the count is known and (FCCL - count) mod 4096 > 2048, an FCCL error is
  counted.
- After a data packet's blocks are added, if both bits are known and
  (FCCL - count) mod 4096 > 2048, the sender has overrun its limit and one FCCL
  error is counted for that packet.

Reset and an encoding change clear both known bits. The count-known bit means
that monitoring can start on a link that is already carrying traffic. The first
flow-control packet seen on each VL loads the count, and no false FCTBS error is
raised.

Credit is not checked on VL15 nor on VLs above ``DATA_VLS``-1.


Accepted input rates
====================

In 8b/10b every lane may be valid in every cycle. The 4x line rate of 10 Gb/s per
lane uses 25% of cycles.

In 64b/66b a 66-bit block makes two canonical words, so a run of valid cycles
makes 40/33 = 1.21 words per cycle against one FIFO write per cycle. The accepted
input on each lane is therefore a window limit: at most 33 valid cycles in any 40
consecutive clk_core cycles. The longest run of valid cycles it allows is 33, and
the 4x line rate of 25.78125 Gb/s uses 64.5% of cycles.

A 16-word buffer is placed in front of each FIFO write port. In each cycle, one
word leaves the buffer for the FIFO if one was waiting at the start of the
cycle, and the two words of a block completed in that cycle enter together. A
block that finds 16 words waiting at the start of the cycle is dropped whole.

We size the buffer from the backlog, which is the words made in an interval less
the cycles in it. Over any interval of n cycles with v valid cycles, at most
2*floor((40v + 65)/66) words are made, the 65 being the bits the gearbox can
already hold. Under the window limit the largest backlog is 8 words (n = v = 30),
so the buffer holds at most 8 or 9 words depending on the block phase. A lone run
of 40 valid cycles, above the limit, would leave 10 or 11. The buffer therefore
has 7 words of margin at the limit.

Input beyond the limit fills the buffer by about 1.2 words for every 40 cycles
per extra valid cycle. Each dropped block is counted, the lanes lose alignment
and realign on the next ordered sets, and no other counter is disturbed. How
often alignment is lost and gained there depends on the block phase and is not
specified.

The block accepts one deskewed word every two cycles (16 bytes per ns), above the
4x line rate in both encodings, and every counter bank takes one update per cycle.


Counters
========

Bank map
--------

Every counter has a live copy and a snapshot copy. Counters are 46 bits wide,
except in bank 13, where they are 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - bank
     - macro
     - counters
     - content
   * - 0 to 3
     - 32x46
     - 16
     - lane k = bank: code errors and lock events (lane bank A)
   * - 4 to 7
     - 32x46
     - 16
     - lane k = bank - 4: ordered sets and deskew events (lane bank B)
   * - 8
     - 32x46
     - 16
     - packets per VL index
   * - 9
     - 32x46
     - 16
     - bytes per VL index
   * - 10
     - 32x46
     - 16
     - credit blocks per VL index
   * - 11
     - 32x46
     - 16
     - packets per SL
   * - 12
     - 32x46
     - 16
     - bytes per SL
   * - 13
     - 128x64
     - 64
     - errors per VL index, index = 4 * VL index + kind

The VL index of a packet is its VL when VL < ``DATA_VLS``, 15 for VL15, and 14 for
every other VL (the shared entry). With ``DATA_VLS`` = 15, index 14 is VL 14
itself. With the default of 4, VL indices 4 to 13 never move.

Error kinds in bank 13 are 0 VCRC, 1 ICRC, 2 FCTBS and 3 FCCL. Kinds 2 and 3
never move on index 15, nor on index 14 unless ``DATA_VLS`` is 15.

.. list-table:: Lane bank A (banks 0 to 3)
   :header-rows: 1
   :widths: 10 90

   * - index
     - counter
   * - 0
     - 8b/10b code violations, in symbols
   * - 1
     - 8b/10b disparity errors, in symbols
   * - 2
     - locks at the previous position, and the first lock
   * - 3
     - locks lost
   * - 4
     - realigns (locks at a new position)
   * - 5
     - 64b/66b invalid sync headers, in blocks
   * - 6
     - 64b/66b block errors, in blocks
   * - 7
     - word-buffer overflow, in dropped 64b/66b blocks
   * - 8 to 11
     - unused, read 0
   * - 12 to 15
     - port-wide spares in bank 0, unused in banks 1 to 3

.. list-table:: Lane bank B (banks 4 to 7)
   :header-rows: 1
   :widths: 10 90

   * - index
     - counter
   * - 0
     - TS1
   * - 1
     - TS2
   * - 2
     - SKIP
   * - 3
     - unknown ordered sets
   * - 4
     - ordered sets out of step
   * - 5
     - FIFO overflow (this lane), in lost words
   * - 6 to 11
     - unused, read 0
   * - 12 to 15
     - port-wide spares in bank 4, unused in banks 5 to 7

.. list-table:: Port-wide spare entries
   :header-rows: 1
   :widths: 50 15 15

   * - event
     - bank
     - index
   * - framing error
     - 0
     - 12
   * - link packet with a bad LPCRC
     - 0
     - 13
   * - data packet ended by EBP
     - 0
     - 14
   * - peer report dropped (queue full)
     - 0
     - 15
   * - alignment lost
     - 4
     - 12
   * - alignment gained
     - 4
     - 13
   * - encoding change
     - 4
     - 14
   * - cycles with an overflow on any lane (FIFO or word buffer)
     - 4
     - 15

Events and updates
------------------

The table gives every counter that moves for each event, by bank and index
(A\ :sub:`k` is bank k, B\ :sub:`k` is bank k + 4, v is the VL index, s the SL).
Nothing is counted from a lane until it has locked, and no counter moves while
``CONFIG.MONITOR_ENABLE`` is 0. Lock, alignment, credit state and ``peer_out``
carry on while counting is disabled.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - counters moved
   * - 8b/10b lane word with invalid-code symbols
     - A\ :sub:`k`\ [0] + number of such symbols
   * - 8b/10b lane word with disparity errors
     - A\ :sub:`k`\ [1] + number of such symbols
   * - 64b/66b block with an invalid header
     - A\ :sub:`k`\ [5] + 1
   * - 64b/66b control block without a control value
     - A\ :sub:`k`\ [6] + 1
   * - first lock, or lock at the previous position
     - A\ :sub:`k`\ [2] + 1
   * - lock at a new position
     - A\ :sub:`k`\ [4] + 1
   * - lock lost
     - A\ :sub:`k`\ [3] + 1, and bank 4 [12] + 1 if aligned
   * - 64b/66b block dropped by the word buffer
     - A\ :sub:`k`\ [7] + 1, and bank 4 [15] + 1 for the cycle
   * - TS1, TS2, SKIP, unknown ordered set on a locked lane, aligned or not
     - B\ :sub:`k`\ [0], [1], [2] or [3] + 1
   * - ordered set out of step
     - B\ :sub:`k`\ [4] + 1 on each lane out of step, and bank 4 [12] + 1
       once
   * - word lost by the deskew FIFO (a write while aligned with 128 words
       unread; no overflow is counted while unaligned)
     - B\ :sub:`k`\ [5] + 1, and bank 4 [15] + 1 for the cycle
   * - alignment gained
     - bank 4 [13] + 1
   * - ENCODING changed by a CONFIG write, counted only if that write leaves
       MONITOR_ENABLE at 1
     - bank 4 [14] + 1
   * - data packet end (EGP or EBP) with L of at least 8 and no code-error
       byte or control symbol in bytes 0 to 7, whatever its other faults
     - bank 8 [v] + 1, bank 9 [v] + L, bank 10 [v] + ceil(L/64),
       bank 11 [s] + 1, bank 12 [s] + L, then at most one of framing, EBP,
       VCRC and ICRC, and the FCCL check of `Credit`_ whatever those faults
   * - data packet end with L below 8, or with a code-error byte or a control
       symbol in bytes 0 to 7
     - bank 0 [12] + 1 (its framing error) and nothing else
   * - framing error
     - bank 0 [12] + 1
   * - data packet ended by EBP, no framing error
     - bank 0 [14] + 1, CRCs not checked
   * - VCRC failed
     - bank 13 [4v + 0] + 1
   * - ICRC failed, VCRC good (LNH 10 or 11)
     - bank 13 [4v + 1] + 1
   * - link packet with a bad LPCRC
     - bank 0 [13] + 1
   * - FCTBS differs from the block count
     - bank 13 [4v + 2] + 1
   * - FCCL overrun (packet end or peer report)
     - bank 13 [4v + 3] + 1
   * - peer report dropped
     - bank 0 [15] + 1

A data packet with several faults is counted once, under the first failing
check in this fixed order: framing, EBP, VCRC, ICRC. A raw packet has no ICRC
check. A link packet that ends with EBP, holds a code-error byte or is not eight
bytes long is a framing error and checks nothing more. Otherwise its LPCRC is
checked next, and a bad one counts once and checks nothing more. Then an Op other
than 0 and 1 is a framing error. An alignment loss caused by an overflow counts
only as an overflow in bank 4.

Where one event moves several counters on one bank input (for example a lane word
with both invalid codes and disparity errors), the producer keeps each kind's
count pending and sends one update per cycle, so no count is lost and the counts
may land a few cycles apart.

Updates, snapshots and clear
----------------------------

Every update to a counter is added exactly once, whatever the spacing, including
updates of one counter in consecutive cycles. A counter wraps modulo 2 to the
power of its width.

A snapshot (from an epoch tick or ``COMMAND.SNAPSHOT``) is taken in one cycle in
all 14 banks. Every update that has reached a bank by that cycle, queued or in
flight, lands in the snapshot copy, and every later update lands only in the live
copy. The live copy is never reset by a snapshot, so after a snapshot the live
value equals the snapshot value plus the later updates.

Updates from one event reach different banks after different pipeline delays, so
the counts of one packet (packets, bytes, blocks, errors) can fall on different
sides of a snapshot. Totals are exact, and the order across banks is free.

``COMMAND.CLEAR`` sets both copies of every counter to zero in one cycle in all
banks. Updates queued or in flight in a bank at that cycle are dropped, and
updates that reach the bank later count from zero.

Polling interval
----------------

Software must read each counter often enough that it cannot advance by 2^46
(2^64 in bank 13) between two reads. The difference of two reads, taken modulo
2^46, is then exact even across a wrap.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - counter
     - largest rate
     - wraps after
   * - bytes (banks 9 and 12)
     - 16 per ns
     - 73.3 minutes
   * - code violations (bank A index 0)
     - 4 per ns
     - 4.9 hours
   * - any other 46-bit counter
     - 1 per ns
     - 19.5 hours
   * - error bank (64 bits)
     - 1 per ns
     - 584 years

A polling interval of one hour therefore covers every counter.


AHB-Lite slave
==============

Transfers
---------

The slave accepts only single 32-bit transfers (``ahb_hsize`` = 2 and an aligned
address). Bursts are served as single transfers, and ``ahb_hburst``,
``ahb_hprot`` and ``ahb_hmastlock`` are ignored. IDLE and BUSY transfers get a
zero-wait OKAY. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and a
NONSEQ or SEQ ``ahb_htrans`` are sampled together.

An ERROR response takes two cycles: ``ahb_hreadyout`` 0 with ``ahb_hresp`` 1,
then ``ahb_hreadyout`` 1 with ``ahb_hresp`` 1. A transfer gets ERROR for any of
the following:

- ``ahb_hsize`` other than 2, or an address that is not a multiple of 4,
- a write to a read-only register or to counter space,
- an unmapped address (0x0024 to 0x7FFF, banks 14 and 15, and indices at or
  above the bank's counter count),
- a core-side access while the core side is not ready (see `Resets`_).

Reads of fab-side registers have no wait state, and so do CONFIG and EPOCH
writes unless an earlier write to the same register is still being transferred
(see `Requests that meet`_). Core-side accesses (a COMMAND write, a SNAP_COUNT
read, a counter read) wait until the core answers.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - RO
     - 0x4C4D_0100
     - "LM", version 1.0
   * - 0x0004
     - PARAM
     - RO
     - ``DATA_VLS``
     - [3:0] ``DATA_VLS``
   * - 0x0008
     - CONFIG
     - RW
     - 0x0000_0002
     - [0] ENCODING (0 8b/10b, 1 64b/66b), [1] MONITOR_ENABLE
   * - 0x000C
     - EPOCH
     - RW
     - 0
     - [31:0] epoch interval in clk_ref cycles, 0 for no ticks
   * - 0x0010
     - COMMAND
     - WO, core side
     -
     - write 1 to [0] SNAPSHOT or [1] CLEAR
   * - 0x0014
     - STATUS
     - RO
     -
     - [3:0] lane locked, [4] aligned, [5] core not ready,
       [6] configuration pending
   * - 0x0018
     - SNAP_COUNT
     - RO, core side
     - 0
     - [15:0] snapshots taken since core reset
   * - 0x001C
     - EPOCH_TIME_LO
     - RO
     - 0
     - time base count at the last epoch tick, bits 31:0
   * - 0x0020
     - EPOCH_TIME_HI
     - RO
     - 0
     - [15:0] time base count at the last epoch tick, bits 47:32

Unused bits read 0 and are ignored on writes. A read of COMMAND gets ERROR, like
a write to a read-only register, and a COMMAND write of 0 is a legal access that
does nothing. A COMMAND write with SNAPSHOT set completes once
the snapshot has been taken, so a snapshot read after it always sees the new
copy. If SNAPSHOT and CLEAR are both written in one COMMAND, the clear is taken
first and the snapshot follows, so both copies read zero.

STATUS[3:0] and [4] cross from the core through synchronisers and lag the core
by up to three clk_fab cycles. STATUS[5] is 1 while core-side accesses would get
ERROR. STATUS[6] is 1 while the core or the time base has not taken the
current CONFIG or EPOCH. That covers a write in flight, and also the time after a
reset of either side until the whole configuration has been transferred again, so
STATUS[6] reads 1 from reset until both have been loaded once.

EPOCH_TIME_LO and EPOCH_TIME_HI change together, but a tick can fall between
two reads. Software reads HI, LO and HI again, and repeats if the two HI values
differ.

Counter space
-------------

A counter word is at 0x8000 + bank * 0x800 + index * 16 + copy * 8 + word * 4,
so bank is ``haddr[14:11]``, index ``haddr[10:4]``, copy ``haddr[3]`` (0 live,
1 snapshot) and word ``haddr[2]`` (0 bits 31:0, 1 the bits above). The upper
word of a 46-bit counter holds bits 45:32 in [13:0] with zeros above. For
example, the snapshot copy of the bytes counter of VL 3 (bank 9, index 3) is at
0xC830 (low) and 0xC834 (high).

A low-word read fetches the whole counter from the core and latches it. A
high-word read of the same bank, index and copy as the latch returns the latched
bits at once, with no core access. A high-word
read that does not match the latch is fetched from the core like a low-word read
and latches too. A counter read low then high (46 or 64 bits) is therefore never torn by a
carry between the reads.

Wait states
-----------

A counter read takes at most 4 + ceil((N + 7)/4) clk_fab wait states, where N is
the number of clk_core cycles the bank takes from the request to the data. An
idle bank gives 6 or 7 wait states, depending on the phase of clk_fab against
clk_core. A SNAP_COUNT read takes 5 to 6, a COMMAND write 6
to 8 plus any drain of old updates before a snapshot, and a second CONFIG write
right after a first one 5 to 6. These figures come from the control unit's own
simulation over several clock ratios. We plan on 16 wait states for every
counter read under any traffic, which allows N up to 41, or 40 cycles more than
an idle bank.

A live counter read of banks 0 to 12 waits in its bank until at most one update
is queued, which under the densest legal traffic is a few cycles. The block
takes at most 32 bytes every two cycles, and a data packet takes at least 28
bytes with its delimiters, so the per-VL and per-SL banks get at most 16/28 =
0.571 updates per cycle each. The queues also merge updates of one counter.

Bank 13 takes CRC errors and credit errors, whose sum can stay above one update
per cycle for as long as a link is bad (an error storm). Its reads therefore
never wait for the queue to empty. A live read of bank 13 takes the SRAM port in
the first cycle that it reaches the bank, however many updates are queued,
unless updates from before the last snapshot are still queued. It then waits
until they are gone or at most one update is queued.

A snapshot read of any bank waits until the bank holds no update from before
the last snapshot. The engine issues one queued update in every cycle that no
read takes. Bank 13's queue holds 21 entries (4 x ``DATA_VLS`` + 5) and its two input
stages hold old updates for two cycles after the snapshot, so the old updates are gone at most
21 + 2 cycles after the snapshot, and one cycle later if a live read was
granted meanwhile. A read of bank 13 therefore waits at most 24 cycles, N is at
most 25 and the read takes at most 12 wait states, whatever the traffic. The
testbench measures the longest live and snapshot read of bank 13 during a storm,
and the longest counter read under back-to-back packets of 26 bytes, and holds
both to 16.

A live read returns the counter with every update that the bank has issued to
it before the read took the port. The two updates still being added and
written are forwarded into it. Updates of that counter that are still queued,
or still in the two input stages, are not included, and the next read returns
them. During a storm, a live read of bank 13 can therefore lag the errors of a
counter by its queued entries (the head and at most one behind it) and by the
two input stages. An entry waits at most 21 cycles in the queue, so a live read
includes every update that entered the bank 24 cycles or more before the read
took the port. A read never adds to or writes a counter, so no update is lost
or counted twice by it, and a read delays the update at the head of the queue
by one cycle. Which side of a snapshot an update lands on does not depend on
reads.

Bank 13's queue holds one new entry behind the head for each of the 20 counters
that its inputs can move, so without a snapshot a storm can fill it but never
overflow it. In
the cycles after a snapshot the old entries take no merges, so old and new
entries share the queue until the old ones drain. With K counters moving, the
old entries drain at one per cycle while new entries appear at no more than the
11/7 updates per cycle of both inputs together, so the queue holds at most
K + 1 + 4K/11 entries. That is within 21 for a storm that moves 14 counters or
fewer. A storm that moves more of them while a snapshot is taken can overflow
the queue and lose an update. Bank 13's overflow pulse shows
it to the testbench, and no register shows it.


Peer exchange
=============

Each good flow-control packet on a tracked VL raises one report on ``peer_out``,
a single cycle with ``peer_out_valid`` 1 and its VL and FCCL. Reports leave in
the order of their packets, at most one per cycle, from a 16-entry queue. A
report that finds 16 reports queued at the start of its cycle is dropped and
counted (bank 0 index 15), even if one leaves in that cycle. ``peer_out_vl`` and
``peer_out_fccl`` carry no meaning while ``peer_out_valid`` is 0.

``peer_in`` is registered on entry. A report with ``peer_in_valid`` 1 is taken in
every cycle, and a report on a VL at or above ``DATA_VLS`` is ignored.


Time base and epochs
====================

The time base counts clk_ref cycles in 48 bits. After the k-th clk_ref edge that
samples ``rst_ref_n`` high, the count is k. It is used without a synchroniser,
so the four instances count in step when ``rst_ref_n`` is released to all of them
in the same clk_ref cycle.

With EPOCH = E (not 0), an epoch tick is raised at every edge after which the
count is a nonzero multiple of E, that is at E, 2E, 3E and so on. The tick stores
that count for EPOCH_TIME and requests a snapshot in the core. Because ticks
follow the count and not the time of the write, the four instances tick together
whenever they hold the same E, whatever order they were written in.

A new EPOCH value reaches the time base through the configuration crossing, and
a 48-step division then finds the count modulo E. No tick is raised during the
division, so the first tick under a new value is at the first multiple of E that
the count reaches at least 49 clk_ref cycles after the value arrives. For
example, with E = 40 written during a clk_ref reset, the tick at count 40 is not
raised and the first is at 80. Writing 0 stops the ticks.

A tick reaches the core through a toggle synchroniser, and the snapshot is taken
within 20 ns of the clk_ref edge at which the count reached the multiple, later
only while an earlier snapshot drains (planned bound). The snapshots of the four
instances therefore fall within a few clk_core cycles of each other. EPOCH_TIME
changes within 6 clk_fab cycles of the tick (planned bound). If ticks come faster
than a time stamp can cross (about 3 clk_ref and 3 clk_fab cycles), the stamps in
between are skipped and EPOCH_TIME shows the latest.

The count wraps at 2^48, after about 20.8 days. Ticks then keep their spacing and
stay in step across the instances, but they no longer fall on multiples of the
wrapped count.


Resets
======

Each domain has its own reset. Logic uses synchronous resets, so a domain's
clock must run while its reset is asserted.

rst_core_n
----------

The core reset is asserted at once and released through a two-flop synchroniser.
A counter then stretches the internal reset to at least 24 cycles after the
synchronised release, so that even a pulse shorter than one period gives an
internal reset long enough for clk_fab and clk_ref to see it. Two register levels
distribute it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - port
     - rst_core_n falls
     - rst_core_n rises
   * - ``dsp_valid``
     - 0 after edge 3; after edges 1 and 2 it still shows the pipeline
     - first 1 after edge 31 (from ``pcs_valid`` sampled at edge 29)
   * - ``pcs_data``, ``pcs_valid``
     - samples from edge 1 on are lost
     - passed through from edge 29 on, monitored once the core has taken CONFIG
   * - ``peer_out_valid``
     - 0 after edge 3
     - 0 until the first good flow-control packet after lock and alignment
   * - STATUS[3:0]
     - every lane's lock is cleared at one clk_core edge, and the bits fall
       through their synchronisers
     - each bit rises as its lane locks
   * - ``peer_in_*``
     - reports from edge 1 on are ignored
     - taken once the core has taken CONFIG
   * - AHB core side
     - ERROR from about two clk_fab cycles after the reset starts, and for a
       transfer in flight, except one whose answer the core had already sent,
       which completes OKAY with that answer up to 4 clk_fab cycles into the
       reset
     - ERROR until STATUS[5] is 0

The core reset clears every counter (both copies read zero), SNAP_COUNT, lock,
alignment and credit state. Monitoring and counting stop during the reset. The
core's copy of CONFIG is cleared and loaded again from the AHB slave after
release. The lanes, deskew, parser and credit stay in reset until it has been
loaded, so the monitor always starts in the configured encoding. The
configuration registers on the fab side stay readable and writable, and writes
to them complete at once. The reset reaches the crossings one edge after
``rst_core_n`` falls and leaves them 34 edges after it rises, and STATUS[5]
falls once the core has taken CONFIG. The control unit's own simulation
measured 71 ns from the release of ``rst_core_n`` to that point, and the bound
we plan on is 100 ns.

rst_fab_n
---------

``rst_fab_n`` is HRESETn, released synchronously to clk_fab, and the slave uses
it directly as a synchronous reset. At the first clk_fab edge that samples it low,
``ahb_hreadyout`` goes to 1, ``ahb_hresp`` to OKAY and ``ahb_hrdata`` to 0. At
the first edge that samples it high, a transfer on the bus is taken.

A fab reset alone does not disturb the core or the time base. Monitoring and
counting go on, the core keeps its configuration, and a counter read in flight
is dropped on the fab side without hanging the core side. After release the
slave reloads its copy of CONFIG from the core and its copy of EPOCH from the
time base, and the time base sends its last time stamp again (EPOCH_TIME reads 0
until it arrives). A CONFIG or EPOCH access in that window, including one in the
first cycle after release, waits with ``ahb_hreadyout`` low until that
register's reload is done, and then completes normally. Core-side accesses wait
for the CONFIG reload in the same way. At the rated clocks, asynchronous to each
other, a CONFIG read in the first cycle after release takes 15 or 16 wait states,
and an EPOCH read, whose reload crosses from clk_ref, 20 to 23. A domain that is itself in reset is not read back, and the default
value stands and is transferred at its release.

A COMMAND write whose transfer was ended by a fab reset may or may not be carried
out, and is never carried out twice.

rst_ref_n
---------

``rst_ref_n`` holds the time base at zero and stops epoch ticks, so snapshots come
only from COMMAND. The time base's copy of EPOCH returns to 0 and is loaded again
from the AHB slave after release. EPOCH_TIME keeps its last value. After release
the count restarts as described under `Time base and epochs`_. A clk_ref reset of
one instance alone leaves that instance's epochs out of step with the others until
the next common release.

No reset is ever seen as an event on another domain. A reset on one side of a
crossing never makes a snapshot, a clear, a COMMAND or a configuration transfer
that software did not ask for.

Leaving scan
------------

``scan_mode`` holds every domain in reset and selects ``scan_clk`` for every
domain. To leave scan, ``scan_en`` is set to 0 and at least four ``scan_clk``
cycles are given with ``scan_mode`` still 1, so that every flop takes its reset
value. ``scan_mode`` is then set to 0 with the clocks stopped, and the functional
clocks start. The core leaves reset on its own as after ``rst_core_n`` (edge 29),
and ``rst_fab_n`` and ``rst_ref_n`` are released by the transponder in the usual
way. No chain contents reach ``dsp_valid``, ``peer_out_valid`` or a crossing.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Updates of one counter in consecutive cycles
     - Each is added once. A same-address forward on the full SRAM address,
       index and copy together, supplies the value in flight.
   * - Snapshot against queued and in-flight updates
     - Updates that reached the bank by the snapshot cycle, that cycle
       included, land in the snapshot copy. The first update after the snapshot reads the live copy,
       writes the sum to the other copy and makes it live. Later updates,
       including one in the next cycle, write the new live copy.
   * - Two snapshots close together
     - A snapshot request waits until every bank has drained the updates from
       before the last snapshot (a few cycles), then is taken. Requests in the
       same cycle, or while one is waiting, make one snapshot. SNAP_COUNT counts
       snapshots taken.
   * - Clear against updates
     - Updates queued or in flight at the clear are dropped, and updates after it
       count from zero. Whether an update raised near the command lands before or
       after it is free.
   * - AHB live read against updates
     - The read returns the counter with every update dispatched before the read
       took the SRAM read port. Updates still queued are not included, and the
       order is free.
   * - AHB snapshot read against updates
     - The read waits until the bank holds no update from before the last
       snapshot, so it returns the final snapshot value.
   * - AHB access during and right after a core reset
     - Core-side accesses get ERROR, including one in flight when the reset
       starts, until STATUS[5] is 0, except one whose answer the core had
       already sent, which completes OKAY with that answer up to 4 clk_fab
       cycles into the reset. The first access after that is served
       normally. Configuration registers are served throughout.
   * - AHB access during and right after a fab reset
     - None is accepted in reset. A transfer in the first cycle after release is
       taken. CONFIG, EPOCH and core-side accesses wait until the reload from the
       core and the time base is done.
   * - AHB access during and right after a ref reset
     - All are served. An EPOCH write completes at once and is transferred after
       release.
   * - Configuration writes back to back
     - A second CONFIG write waits while the first is not yet taken by the core,
       and EPOCH likewise with the time base. While the destination is in reset,
       every write completes at once, and the last value is transferred after
       release. A read always returns the last value written.
   * - Encoding change in mid-traffic
     - The new encoding's aligners, the deskew and the parser are held in reset
       for 16 clk_core cycles. One encoding change is counted. The open packet is
       dropped without a framing count, no lock loss or alignment loss is
       counted, and credit state is cleared. Both aligners start from reset and
       forget their previous lock position, so the next lock of each lane counts
       at index 2. Counting resumes as the lanes lock and align again.
   * - CONFIG taken by the core after a core reset
     - This is not an encoding change, whatever its ENCODING. The monitor leaves
       reset in that encoding, and nothing is counted in bank 4 index 14.
   * - Core-side access right after a CONFIG write
     - It waits until the core has taken that CONFIG, so a COMMAND or a counter
       read is always served under the CONFIG written before it.
   * - Writing the same ENCODING value
     - Nothing happens and nothing is counted.
   * - Third data-packet end in one word
     - The third and any later data-packet end in the word each count one
       framing error, and those packets are not counted in banks 8 to 12 nor
       in credit.
   * - Peer report against a data-packet end on the same VL
     - The packet is checked against the FCCL of the last report sampled on
       ``peer_in`` at least two clk_core cycles before the check. Counted from
       the edge that samples the lane word carrying the packet's EGP on the
       latest lane, a report sampled up to 16 cycles later is used (17 in
       8b/10b). With the same valid pattern on every lane, one sampled this
       many cycles later or more is not: in 8b/10b 29 at the 4x line rate
       (one cycle in four, evenly spaced) and 22 with every cycle valid; in
       64b/66b 23 at the 4x line rate (165 cycles in 256, evenly spaced) and
       29 at 33 cycles of every 40 (33 valid, then 7 not). Longer gaps in the
       valid pattern delay that bound further, and between the two the order
       is free.
   * - MONITOR_ENABLE against traffic
     - A new MONITOR_ENABLE also applies to events still in the pipeline when
       the core takes it. Whether an event is counted is free for lane events
       sampled on ``pcs_data`` up to 7 cycles before the take, and for packet
       and credit events sampled on the latest lane up to 32 cycles before it.
       The counters of one packet can then be decided differently.
   * - Flow-control burst
     - Up to four link packets in one word are all checked, in wire order with
       any data-packet end in the same word. Every bad LPCRC, FCTBS error and
       FCCL error is counted, with no loss in the error bank.
   * - VL above ``DATA_VLS`` - 1, other than VL15
     - Counted in index 14 of banks 8 to 10 and 13. Credit is not checked, no
       report is sent on ``peer_out``, and a ``peer_in`` report for it is
       ignored.
   * - AHB error cases
     - See `Transfers`_. A transfer that gets ERROR changes no register and no
       counter.
   * - Leaving scan
     - See `Leaving scan`_.
