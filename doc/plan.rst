=====================
Adige-LMON plan
=====================

Adige-LMON is an InfiniBand 4x link-layer monitor for one direction of one
transponder port, built in ASAP7 at 1.0 GHz. Four 40-bit lane words pass from
the PCS on the west edge to the line-side DSP on the east edge in exactly three
clk_core cycles, untouched. A registered copy of the same words feeds the
monitor. It locks and decodes each lane in 8b/10b or 64b/66b, deskews the four
lanes on ordered sets, parses packets from the 256-bit deskewed word, checks
ICRC, VCRC and LPCRC, rebuilds the per-VL credit state, and counts everything
in 14 counter banks. Software reads the counters over AHB-Lite on clk_fab, and a
board time base on clk_ref cuts counter epochs at the same instant in all four
instances.

Everything seen at the ports and registers is specified in the interface
document, and the notes for chip integration are kept separately.

The block is built flat as one level, ``adige_lmon``, with the parameter
``DATA_VLS`` at its default of 4, set from the trial synthesis (see Sizes). The
plan was about 50,000 cells and 18 small macros, for which a flat run takes two to
three hours. The pass-through, the tap fanout and the
scheduled clock offsets all cross unit boundaries, and a partition would put port
budgets on exactly those 1 GHz paths, so we keep one level.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - unit (module)
     - clock
     - function
   * - ``lmon_passthru``
     - core
     - ingress, middle and egress registers for 164 bits, and a tap register on
       the same pins for the monitor
   * - ``lmon_lane`` x4
     - core
     - one lane: ``lmon_align_8b10b`` (with four ``lmon_decode_8b10b``) and
       ``lmon_align_64b66b``, the unused one clock-gated, both giving canonical
       lane words, and the lane's 16-word buffer
   * - ``lmon_deskew``
     - core
     - four ``lmon_deskew_lane`` (128x64 FIFO, ordered-set classification),
       alignment, 256-bit word assembly, encoding-change hold
   * - ``lmon_parser``
     - core
     - delimiters, LRH fields, data packet checks, the four-slot link packet path
   * - ``lmon_crc``
     - core
     - CRC-32 (ICRC) and CRC-16 (VCRC) engines for the parser, with
       ``lmon_crc_data`` and ``lmon_crc_shift``; ``lmon_crc_link`` checks LPCRC
   * - ``lmon_credit``
     - core
     - per-VL block counts, FCTBS and FCCL checks, the ``peer_`` exchange
   * - ``lmon_cnt_front`` x9
     - core
     - a bank's input stages (registered updates, then same-counter updates
       merged), for each lane bank and the error bank; the five flow banks
       share one pair of input registers in the top, because the parser gives
       them equal updates
   * - ``lmon_cnt_bank`` x14
     - core
     - update queue, read-modify-write engine, snapshot state, read slot
   * - ``lmon_event_merge``
     - core
     - pending counts per event kind on one bank input, one update per cycle
   * - ``lmon_snapshot_ctl``
     - core
     - merges snapshot requests, waits for old updates to drain, sends snapshot
       and clear to every bank, counts snapshots
   * - ``lmon_core_regs``
     - core
     - core side of the register interface: counter reads, SNAP_COUNT, COMMAND,
       the core's copy of CONFIG
   * - ``lmon_control``
     - all
     - holds the register interface, the time base and every crossing
   * - ``lmon_ahb``
     - fab
     - AHB-Lite slave, configuration registers, counter read latch
   * - ``lmon_cdc_handshake``, ``lmon_cdc_toggle``
     - two
     - request and acknowledge crossings, and event toggles, reset-aware
   * - ``lmon_reset_delay``
     - each
     - the delayed crossing reset and reset span of one domain
   * - ``lmon_timebase``
     - ref
     - 48-bit time base, epoch phase (by a 48-step division), ticks, time stamp
   * - wrappers
     -
     - ``lmon_ram_32x46``, ``lmon_ram_128x64``, ``lmon_clock_gate`` (ICGx1),
       ``lmon_sync`` (two flops), ``lmon_reset_sync``, ``lmon_reset_stretch``,
       ``lmon_clock_mux`` (one per domain)

Pass-through
------------

The pass-through is three stages of bare registers with no logic between them:
an ingress register beside the west pins, a middle register near the centre
line and an egress register beside the east pins. The valid bits are reset with
the core and the data bits are not. The tap is a second register on the same
pins, so the monitor's fanout never loads the pass-through. Synthesis keeps the
tap and ingress registers apart, because otherwise it merges them as
equivalent flops.

Lanes
-----

Each lane takes the tap word and its valid. The 8b/10b aligner searches for a
comma at ten bit offsets over the previous and current words, locks, and then
runs four symbol decoders with the running-disparity chain through the word.
The 64b/66b aligner runs a 40-to-66 gearbox with a one-bit slip, the block lock
machine, the descrambler and the block decoder. Both give canonical lane words
(four bytes, four control flags, four error flags), one per 8b/10b lane word and
two per 66-bit block, and a lock level. The lock machine and the decoder each
drive one input of the lane's bank A, each through an ``lmon_event_merge`` that
keeps a pending count per event kind and sends one kind per cycle, round robin,
so that no count is lost when several kinds move at once.

The word buffer takes the two words of a 64b/66b block into an even entry and the
odd one after it, and one word leaves every cycle it is not empty. A block that
finds the buffer full is dropped whole and counted, which keeps every entry fed
from a fixed source.

Deskew
------

Each lane's canonical words enter the lane's 128x64 FIFO at up to one word per
cycle. Ordered sets are found and classified on the write side, per lane, once
the word after the COM has arrived, and are counted in bank B. Each lane records
its latest SKIP, TS1 and TS2 start. A set is no start when the byte before it
was not received since lock or ends a set of its kind, or when a set of its own
kind, an unknown set or a flagged byte lies within its length before it. A run
of training sets then gives one start per lane, its first set, and none on a
lane that locks within the run or on which that set is damaged, so such a lane
waits for the next kind. Alignment places
the four read pointers, with byte offsets, on the starts of one kind once all
four lanes hold one within their last 14 words, which covers a skew of ten
canonical words. Pairing by kind keeps a SKIP next to a training set from
pairing with it on a skewed lane. While aligned, one word per lane is read and
byte-shifted per cycle, and two cycles make one 256-bit word (32 bytes, 32
control flags, 32 error flags) with the InfiniBand 4x byte striping. Alignment
is dropped on a change of lock, an overflow or an out-of-step ordered set, and
the parser then gets an abort.

Parser and CRC
--------------

The parser takes one deskewed word every two cycles. Stages 1 to 4 reduce each
word to delimiter vectors, its first two data-packet ends, the link-packet slots
and the CRC contributions. Stage 5 joins them with the packet carried from the
earlier words, which is the only loop, and stage 6 checks and counts. Data
packets may start at any byte offset and at most two may end in a word. Link packets have a
fixed-format path with four 8-byte slots at multiples of 4, because a
flow-control burst puts four link packets in one word. Events leave in wire
order.

The CRC loops are kept to one level of logic around the state register. The
word's own contribution (masked bytes, with the initial value folded into the
first bytes of a packet that starts in the word) is computed in the stage
before the loop. The single-cycle update is then the state times the fixed
256-bit advance matrix, XORed with that contribution. A packet that ends inside
a word is finished after the loop by undoing the advance over its trailing zero
bytes, in five conditional stages that are pipelined. A packet that starts and
ends in one word never enters the loop.

The ICRC takes every variant field as ones by its byte position in the packet
(the whole LRH, BTH Resv8a and, behind a GRH, TClass, FlowLabel and HopLmt), so
the packet carried into a word brings its byte offset and LNH along, and fields
up to two words after the SDP are found. Raw packets (LNH 00 and 01) have only
their VCRC checked. A 26-byte packet takes 28 bytes with its delimiters, so one
packet can lie whole in a word behind the carried packet's end. The engines
therefore take each word twice, in the two cycles that it stays, the second
time for that whole packet, and its result follows the first to bank 13 a cycle
later.

Credit
------

Credit keeps, per tracked VL, a 12-bit block count, a count-known bit, the
peer's FCCL and an FCCL-known bit. Blocks are counted at each data packet's end
delimiter, good or bad. Each good flow-control packet is checked for FCTBS and
reported to the peer through a 16-entry queue, and each ``peer_in`` report is
checked for FCCL. The count-known bit lets monitoring start on a link that is
already busy without false FCTBS errors.

Counter banks
-------------

Every bank has one two-port SRAM whose address is {half, index}, with the half
in the top bit. Role (which half is live), copied and a valid bit per half are
kept in flops. An update is (index, 16-bit increment). Updates of one counter
that arrive in the same cycle on different inputs are combined first, and the
queue then merges an update into any entry with the same index that is not
marked old. The queue holds 4 x inputs - 2 entries (2, 6 or 10), and 4 more in
bank 13.

The engine runs in three stages:

1. Dispatch. The head entry is taken, its role and copied bits are decided and
   changed, and the SRAM read of the live half is started.
2. Add. Read data, or a forward from one of the two writes in flight when the
   full SRAM address matches, goes through a 3:1 mux into the add, and the sum
   lands in the result register.
3. Write. The sum is written to the half chosen at dispatch.

The first update of a counter after a snapshot reads the live half, writes the
sum to the other half, and makes that half live with copied set. Every later
update, including one dispatched in the next cycle, sees the new role at
dispatch. A snapshot marks every queued and in-flight entry old, and old entries write the
half that becomes the snapshot and never merge with new ones. A clear drops the
queue, stops the writes in flight and clears the valid bits, so a half reads as
zero until it is written again, and reset needs no SRAM sweep.

An AHB read takes the SRAM read port only when at most one entry is waiting,
so it never forces an update out, and the next read is not granted until its
data is out. Its data passes through the same forward. A snapshot read waits
until the bank holds no old entry. Each bank has an overflow pulse for the
testbench to watch, and no register shows it.

The queue depths follow from the update rates. The shortest legal data packet
is 26 bytes between its delimiters, or 28 with them, and the parser takes at
most 16 bytes per cycle, so each per-VL and per-SL bank (8 to 12) gets at most
16/28 = 0.57 updates per cycle on average. A word holds two data-packet ends at
most, and the second update follows the first in the next cycle, so these banks
never get more than one update in a cycle. With one input the engine issues
the head in every cycle that no read takes, and a read is granted only with one
entry waiting at most, so two entries are never exceeded and nothing is
refused at any rate up to one update per cycle. For the same reason a second
entry waits only after a read, so under the densest legal traffic a live read
is granted in the cycle it arrives and takes the 6 wait states of an idle
bank. The lane banks see lane events, ordered sets and port-wide faults, which
come far less often on a healthy link.

Bank 13 takes the CRC errors from the parser and the credit errors. The parser
sends one update for the carried packet's end and, in the next cycle, one for
the packet that lies whole in the word, so at most three in a row and at most
8 in 14 cycles (eight 28-byte packets in seven words). The credit unit sends
one per cycle at most. A healthy link moves neither input. When both carry
errors for a long time their sum can exceed one update per cycle, and then
only the merge bounds the queue. Behind the head every counter that can move
holds one new entry at most, and with ``DATA_VLS`` = 4 that is 1 + 12 + 8 = 21
entries (VCRC and ICRC on six VL indices, FCTBS and FCCL on four VLs), so bank
13's queue is sized 2 x (``DATA_VLS`` + 2) + 2 x ``DATA_VLS`` + 1 = 21 and the
other banks keep the default depth. While such a storm lasts the queue never
falls to one entry, so in release 1.3 a live read of bank 13 waited until the
errors stopped. ECO 1 (below) grants bank 13's reads at once.

Register interface
------------------

``lmon_ahb`` decodes every transfer on clk_fab and answers configuration reads
itself. Core-side accesses cross to ``lmon_core_regs`` as a held request with a
toggle and return as held data with an acknowledge. CONFIG crosses to the core
and EPOCH to the time base the same way, each with its own acknowledge. The
slave reloads its CONFIG and EPOCH copies from their domains after a fab reset.

Every crossing sees the other side's reset through a synchroniser. While either
end is in reset, the receiver's last-seen toggle follows its synchroniser, so a
reset never shows as a request on the other side. The fab side drops an
acknowledge for a request that it has already ended.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 30

   * - macro
     - count
     - role
     - organisation
   * - fakeregfile_128x64
     - 4
     - deskew FIFO, one per lane
     - 128 canonical words, 40 of 64 bits used
   * - fakeregfile_32x46
     - 8
     - lane banks 0 to 7
     - 16 counters x live and snapshot
   * - fakeregfile_32x46
     - 5
     - banks 8 to 12, per VL and per SL
     - 16 counters x live and snapshot
   * - fakeregfile_128x64
     - 1
     - bank 13, per-VL errors
     - 64 counters x live and snapshot

All 18 macros are two-port, with rclk and wclk tied to the same clock pin net
in the wrapper. The kit ships only a typical Liberty view for them (218 ps clock
to data, 50 ps setup and hold), so every figure that rests on them is an
estimate and carries the 10% derate of sign-off. The behavioural models are our
own, because the kit's model does not compile and ORs writes. Read during write
to one address returns the old data, and the design never relies on it.


Sizes
=====

Area
----

The first cut of the outline is taken from the planned cell count. It is fixed
from the first synthesis, and the figures below are planned values until then.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - planned value
   * - standard cells
     - 50,000 x 0.11 um2 = 5,500 um2
   * - 13 x fakeregfile_32x46 (6.08 x 16.80 um)
     - 1,328 um2
   * - 5 x fakeregfile_128x64 (8.36 x 33.60 um)
     - 1,404 um2
   * - total
     - 8,232 um2
   * - core at 53% utilisation
     - 15,530 um2
   * - core outline at 1.4:1
     - 147.4 x 105.3 um

The macros take 18% of the core, and the cells fill 43% of the area that the
macros leave, which keeps room for the channels, the hold buffers and the
pass-through repeaters.

Trial synthesis
---------------

The first synthesis of the full design (Yosys through the flow at the slow
corner, LVT, RVT and SLVT, macros as black boxes) gave far more cells than the
plan. ``DATA_VLS`` moves the count by only about 500 cells a VL, because the
per-VL state is small next to the 14 counter banks (about 40,000 cells with
their queues, forwards and snapshot bits), the parser with its CRC trees (about
28,000) and the four lanes (about 30,000).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``DATA_VLS``
     - cells after synthesis
     - cell area (um2, macros included)
   * - 4
     - 116,289
     - 17,700
   * - 8
     - 118,093
     - 18,000
   * - 15
     - 121,864
     - 18,400

The rule was to take the value that comes nearest 50,000 cells, so
``DATA_VLS`` is 4. The first estimate of about 50,000 cells was an estimate
made before any RTL existed, and at ``DATA_VLS`` = 4, the smallest value
accepted, the planned size is corrected to about 117,000 cells at synthesis.
The size row of the targets compares the measured count with that corrected
plan. The outline follows the real area: at 53% utilisation and 1.4:1 the
floorplan gave a die of 229.07 x 163.62 um from run R2 on.

RTL freeze: the RTL was frozen at commit a9dd2b7 with that outline, and the
outline has stayed fixed since (``FLOOR_DIE_WIDTH`` and ``FLOOR_DIE_HEIGHT`` in
the flow's configuration, die 229.068 x 163.620 um, 37,480.1 um2, core
226.908 x 161.460 um). Run R9 still sized its die from the netlist and came out
at 229.45 x 163.89 um, which the fixed outline now prevents. After the freeze
the RTL changed only for reasons from a report, a review or a failing test: the
parser's line rules (review rows L1 to L3), bank 13's queue depth (L5) and
registers that synthesis merged (L4). With those changes a netlist starts at
54.6% on the fixed outline (run R10).

The table gives the cells of run R10's synthesised netlist by unit
(``flow/cell_table.tcl``). The netlist is flat, so registers and macros count
by their names and every other cell counts with the nearest register or macro
that it feeds.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - unit
     - cells
     - area (um2)
   * - lanes (four aligners and decoders)
     - 38,220
     - 4,649.9
   * - parser and CRC
     - 29,146
     - 4,014.4
   * - lane banks (8 banks)
     - 19,282
     - 2,535.0
   * - error bank
     - 8,213
     - 1,007.8
   * - credit
     - 7,644
     - 962.8
   * - flow banks (5 banks)
     - 6,867
     - 910.5
   * - deskew
     - 6,269
     - 815.6
   * - AHB slave, registers and crossings
     - 5,584
     - 753.7
   * - pass-through
     - 997
     - 206.8
   * - ports, ties, snapshots, clocks and resets
     - 454
     - 42.0
   * - register files (18 macros)
     - 18
     - 2,732.4
   * - total
     - 122,694
     - 18,630.9

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 42 10 12 24

   * - edge
     - ports
     - pins
     - layer
     - span
   * - west
     - ``clk_core``, ``rst_core_n``, ``pcs_data``, ``pcs_valid``
     - 166
     - M4
     - full edge, lane 0 north
   * - east
     - ``dsp_data``, ``dsp_valid``
     - 164
     - M4
     - full edge, same order
   * - north
     - ``clk_fab``, ``rst_fab_n``, ``ahb_*``
     - 100
     - M5
     - centre band
   * - south
     - ``clk_ref``, ``rst_ref_n``, ``scan_*``, ``peer_*``
     - 71
     - M5
     - centre band

The west edge gives 0.63 um per pin, which is 13 M4 tracks. The north and south
pins sit in the 35 um between the west and east macros, 0.35 um (7 M5 tracks)
per pin on the north edge. The ``peer_out`` and ``peer_in`` pins alternate bit
by bit, so that when the integrator mirrors one instance of a port about the x
axis each output faces its input one pitch away.


Budgets
=======

The slow corner is SS, 0.63 V, 100 C. Gate delays below are mid-table values
of the kit's RVT SS views (DFFHQNx1 clock to Q 95 ps, XOR2x1 45 ps), and SRAM
figures are derated estimates.

Read-modify-write loop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - path at SS
     - needed
     - available
   * - SRAM read (240 derated) + wire 30 + mux 40 + add 300 + setup 30 +
       uncertainty 30, into the result register
     - 670 ps
     - 1000 + 60 + 60 ps
   * - forward: result register (95) + wire 30 + mux 40 + add 300 + setup 30 +
       uncertainty 30
     - 525 ps
     - 1000 ps
   * - dispatch register to SRAM address (95 + 30 + setup 50 + 30)
     - 205 ps
     - 1000 - 60 ps
   * - result register to SRAM write data (95 + 30 + setup 50 + 30)
     - 205 ps
     - 1000 - 120 ps

The SRAM path is the one at risk. Its 240 ps rest on a typical-only view, and
the real SS clock to data can be well above it, so the schedule below gives it
the planned 60 ps at each end. The write and address paths pay for that and keep
ample slack. The add is a 46-bit (64-bit in bank 13) adder with a 16-bit
increment, and 300 ps is its planned depth at SS.

CRC loop
--------

The state update is a 32-input XOR tree (five XOR2 levels) for the advance
matrix, one more level for the word's contribution, and a load mux. At SS that
is 95 (clock to Q) + 6 x 45 + 40 (mux) + 30 (wire) + 30 (setup) + 30
(uncertainty) = 495 ps of 1000, so no offset is planned for the CRC state
registers.

Other budgets
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - budget
   * - pass-through
     - three stages of bare registers, about 70 um of wire per stage
   * - hold buffers
     - under 10% of standard-cell area
   * - SLVT cells
     - at most 25% of cells, LVT unrestricted
   * - clk_core insertion and skew at SS
     - at most 350 ps at the latest unscheduled register, and 80 ps
   * - setup uncertainty
     - 3% of each period (30 ps on clk_core), hold uncertainty 8 ps

Hold repair is planned where the schedule and the pass-through need it. The
+60 ps result registers hold 13 x 46 + 64 = 662 bits fed from unscheduled
registers, and one or two delay cells of about 0.1 um2 on each is 70 to
130 um2, or 1.3% to 2.4% of cell area (planned).


Floorplan
=========

The outline is 1.4:1 with the long side west to east. Data flows west to east,
so the lanes sit in the west half and the packet and VL logic in the east half.
The sketch gives the planned first cut, with x from the west edge and y from
the south edge in um. F0 to F3 are the deskew FIFOs and the numbers are bank
ids, so each lane's bank A sits over its bank B.

.. code-block:: text

    y=105  +----+---+--+--+----+--+--+---+-----------------+---+-+--+----------------+
           |    |F0 |  |0 |    |1 |  |F1 |AHB pins         |13 | |8 |          :     |
           |    |MY |  +--+    +--+  |R0 |                 |MY | +--+          :     |
           |    |   |  |4 |    |5 |  |   |                 |   | |9 |          :     |
           |    |   |  |  |    |  |  |   |                 |   | |  |          :     |
     71.4  |    +---+  +--+    +--+  +---+                 +---+ +--+          :     |
           |    :lanes 0, 1               middle reg,        credit,           :     |
           |in  :                         deskew read,       bank logic        : eg  |
           |    :                         parser, CRC                          :     |
           |    :lanes 2, 3               core regs                            :     |
     33.6  |    +---+  +--+    +--+  +---+                 +--+                :     |
           |    |F2 |  |2 |    |3 |  |F3 |                 |10|                :     |
           |    |MY |  |  |    |  |  |R0 |                 |  |                :     |
           |    |   |  +--+    +--+  |   |ref, scan,       +--+ +--+           :     |
           |    |   |  |6 |    |7 |  |   |peer pins        |11| |12|           :     |
      y=0  +----+---+--+--+----+--+--+---+-----------------+--+-+--+-----------------+
   x =     0    10                       60                95                  137   147

- The west strip, 10 um wide and free of macros, holds the ingress and tap
  registers beside their pins and the clk_core root. The east strip holds the
  egress registers.
- Lanes 0 and 1 sit along the north edge of the west half and lanes 2 and 3
  along the south edge. Each lane has its FIFO and its two counter macros,
  stacked to the FIFO's height, with the aligner logic between them and the
  centre line.
- The five VL and SL banks and the error bank sit along the north and south
  edges of the east half, around the parser and credit logic in the middle.
- The middle pass-through register, the deskew read side and the parser sit in
  the centre band. Pass-through bits cross over the macros on M5 to M7 where they
  must, since the macros block only M1 to M4.

Macros are placed in pairs, one R0 and one MY, so that their pin edges (all pins
are on one side, on M4) face each other across a 5 um channel (planned) that
holds the hold buffers on their inputs. The pairs are F0 with banks 0 and 4,
banks 1 and 5 with F1, and the same in the south-west for lanes 2 and 3, then
bank 13 with banks 8 and 9, and banks 10 and 11 with bank 12. Every macro is flush with the north or
south core edge, so that no short row is left between a macro and the edge
without tap cells. Each macro gets a halo for its own routing, set in the
floorplan script.

Power grid
----------

The grid has M1 and M2 rails along the rows, M5 and M6 straps over the whole
core, and M7 straps as the stack needs to reach M8 and M9. M8 and M9 carry power
only and hold the block's supply pins, so signals stay on M1 to M7. Macros get
their own M5 straps over their M4 pins. The strap pitches are planned from the
static IR-drop run, whose limit is 2% per rail with 0.8 mW per 32x46 and 2.0 mW
per 128x64 macro. These macro figures are estimates, as no characterised power
exists. The kit's register-file views carry placeholder power of their own
(about 5.5 mW a macro at 1 GHz, whatever its size), so sign-off reads copies of
the views without it and the estimates alone give the macros' power.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - clock
     - period
     - use
   * - ``clk_core``
     - 1.0 ns
     - pass-through, monitor, SRAMs; from the transponder PLL, west edge
   * - ``clk_fab``
     - 4.0 ns
     - AHB-Lite slave, asynchronous
   * - ``clk_ref``
     - 6.4 ns
     - time base, asynchronous
   * - ``scan_clk``
     - 10.0 ns
     - every flop in scan shift

The SDC clock names are the port names. There are two modes. ``func`` covers
both encodings in one constraint set, with ``scan_mode`` and ``scan_en`` held at
0 by case analysis. In ``shift``, ``scan_mode`` selects ``scan_clk`` through each
domain's clock mux, so every flop, SRAM clock pin and clock gate runs on
``scan_clk`` at 100 MHz, and ``scan_en`` opens every clock gate.

The three functional clocks are asynchronous to each other. Every crossing is a
handshake or a two-flop synchroniser behind a wrapper, and the crossings are
constrained by clock groups with the synchroniser paths given a maximum delay of
one destination period (planned).

Clock tree
----------

Each domain has one tree from its clock mux, built with BUFx12 (LVT) buffers and
routed on M5 to M7. Before the tree is built, the 36 SRAM clock pins are taken
off the clock nets, because the tree builder would otherwise put the macros on a
tree of their own and clock them far from their flops. The three clock muxes are
sized from AO21x1 to AO21x2 (SLVT) at the same point, since the x1 cell took 103
ps with a 159 ps output slew at SS and the LVT x2 cell still 56 ps. The offset
schedule below then hangs every SRAM back on the register tree through a BUFx12
of its own. Port registers carry no offset.

A register behind the clk_core tree passes the mux and eight or nine buffer
levels, and at LVT the latest one arrived about 366 ps after the clock pin at SS
(R15), over the 350 ps limit. After the tree is built, and before the schedule
measures anything, the top seven buffer levels under the mux (182 buffers) are
taken to SLVT. With six levels the latest one arrived at 342.2 ps on sign-off's
parasitics (release 1.4, run R19), and the current schedule put it at 379.7 ps
on the tree stage's wire estimate, where R19's tree had read 373.0; with seven,
the estimate reads 354.1 ps. Every register of the register tree lies below
them, so those arrivals move alike and the schedule taps against them. The tree builder also
balances the eight aligner clock gates against the register tree with delay
buffers, and it left one lane's gated registers 35 ps late. A delay buffer is
taken out when every gated branch below it still arrives more than half its
delay after the register tree's mean.

Every clk_core tree net above the leaves carries a non-default rule of double
spacing on M2 to M7 (about 240 nets), and the leaf nets, those that reach a
register, latch, clock gate or SRAM pin, keep the default rule, so that pin
access is not crowded. The plan asked for double width as well, but the kit's
width table allows only 1, 5, 9 and more times the minimum width on M2 to M7
(0.024, 0.12 and 0.216 um on M4 and M5, for example). Run R10 routed its tree at
double width, and after three passes the router still had 3,719 faults against
that table (reported as RECTONLY), where R9 had none, so the width stays at the
minimum.

Scheduled offsets
-----------------

Delays at FF are about 0.55 of their SS value, so every offset has a planned
value at each corner and is measured at both. Offsets are measured against the
mean arrival at unscheduled registers, must stay within 15 ps of their planned
value, and are never above 150 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - sinks
     - SS
     - FF
     - how
   * - rclk (and wclk) of the 14 counter-bank SRAMs
     - -60 ps
     - -33 ps
     - tapped higher in the tree
   * - result registers of each read-modify-write engine
     - +60 ps
     - +33 ps
     - delay cells on their clock pins
   * - CRC state registers, deskew FIFOs, all other sinks
     - 0
     - 0
     - no offset

The offsets, the 164-bit pass-through running past 18 macros, and short scan
paths carry the hold risk at FF. The schedule is fixed from the first placed
timing, and its measured values are part of the hand-off.

Measured offsets
~~~~~~~~~~~~~~~~

The schedule as measured on the release 1.4 layout (run R19), with sign-off's extracted parasitics, is
below, in ps against the mean arrival at the unscheduled registers (314.4 ps at SS and 197.9 ps at
FF). Three result groups lie outside their plan there, and the signoff pending list names them. Each value is the group's mean, and the range its lowest and highest clock pin. ``make views``
writes the same table as a plain text file for the hand-off. The SS extraction serves both corners,
because the platform's rules hold one.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - plan SS
     - SS
     - range SS
     - plan FF
     - FF
     - range FF
     - within plan
   * - ``error_bank.large_ram.ram.sram``
     - 2
     - -60
     - -53.2
     - -53.2..-53.1
     - -33
     - -31.9
     - -31.9..-31.8
     - yes
   * - ``g_flow_bank[0].flow_bank.small_ram.ram.sram``
     - 2
     - -60
     - -56.0
     - -56.0..-56.0
     - -33
     - -34.5
     - -34.6..-34.5
     - yes
   * - ``g_flow_bank[1].flow_bank.small_ram.ram.sram``
     - 2
     - -60
     - -57.3
     - -57.4..-57.3
     - -33
     - -35.8
     - -35.8..-35.7
     - yes
   * - ``g_flow_bank[2].flow_bank.small_ram.ram.sram``
     - 2
     - -60
     - -56.2
     - -56.7..-55.8
     - -33
     - -39.7
     - -40.1..-39.3
     - yes
   * - ``g_flow_bank[3].flow_bank.small_ram.ram.sram``
     - 2
     - -60
     - -58.5
     - -59.0..-58.1
     - -33
     - -36.3
     - -36.8..-35.9
     - yes
   * - ``g_flow_bank[4].flow_bank.small_ram.ram.sram``
     - 2
     - -60
     - -60.8
     - -61.2..-60.3
     - -33
     - -38.7
     - -39.1..-38.2
     - yes
   * - ``g_lane_bank[0].code_bank.small_ram.ram.sram``
     - 2
     - -60
     - -57.7
     - -57.7..-57.6
     - -33
     - -31.6
     - -31.6..-31.5
     - yes
   * - ``g_lane_bank[0].set_bank.small_ram.ram.sram``
     - 2
     - -60
     - -59.7
     - -59.7..-59.6
     - -33
     - -33.5
     - -33.5..-33.4
     - yes
   * - ``g_lane_bank[1].code_bank.small_ram.ram.sram``
     - 2
     - -60
     - -61.5
     - -61.6..-61.5
     - -33
     - -35.4
     - -35.4..-35.4
     - yes
   * - ``g_lane_bank[1].set_bank.small_ram.ram.sram``
     - 2
     - -60
     - -63.5
     - -63.5..-63.4
     - -33
     - -37.2
     - -37.2..-37.1
     - yes
   * - ``g_lane_bank[2].code_bank.small_ram.ram.sram``
     - 2
     - -60
     - -55.0
     - -55.1..-55.0
     - -33
     - -37.5
     - -37.5..-37.5
     - yes
   * - ``g_lane_bank[2].set_bank.small_ram.ram.sram``
     - 2
     - -60
     - -54.5
     - -54.5..-54.4
     - -33
     - -35.5
     - -35.6..-35.5
     - yes
   * - ``g_lane_bank[3].code_bank.small_ram.ram.sram``
     - 2
     - -60
     - -55.2
     - -55.6..-54.7
     - -33
     - -36.1
     - -36.5..-35.7
     - yes
   * - ``g_lane_bank[3].set_bank.small_ram.ram.sram``
     - 2
     - -60
     - -59.7
     - -60.0..-59.4
     - -33
     - -36.8
     - -37.1..-36.5
     - yes
   * - ``deskew.lanes[0].write_side.fifo.sram``
     - 1
     - +0
     - +11.2
     - +11.2..+11.2
     - +0
     - +9.6
     - +9.6..+9.6
     - yes
   * - ``deskew.lanes[1].write_side.fifo.sram``
     - 1
     - +0
     - +9.0
     - +9.0..+9.0
     - +0
     - +8.9
     - +8.9..+8.9
     - yes
   * - ``deskew.lanes[2].write_side.fifo.sram``
     - 1
     - +0
     - +0.8
     - +0.8..+0.8
     - +0
     - -1.7
     - -1.7..-1.7
     - yes
   * - ``deskew.lanes[3].write_side.fifo.sram``
     - 1
     - +0
     - +5.0
     - +5.0..+5.0
     - +0
     - +2.4
     - +2.4..+2.4
     - yes
   * - ``error_bank.rd_data``
     - 64
     - +60
     - +56.2
     - +50.1..+69.6
     - +33
     - +38.1
     - +31.9..+52.0
     - no (FF)
   * - ``g_flow_bank[0].flow_bank.rd_data``
     - 46
     - +60
     - +58.5
     - +56.3..+60.0
     - +33
     - +36.8
     - +34.8..+38.0
     - yes
   * - ``g_flow_bank[1].flow_bank.rd_data``
     - 46
     - +60
     - +63.9
     - +59.4..+65.9
     - +33
     - +46.1
     - +43.1..+49.7
     - no (FF)
   * - ``g_flow_bank[2].flow_bank.rd_data``
     - 46
     - +60
     - +56.3
     - +55.0..+57.5
     - +33
     - +35.3
     - +34.0..+36.4
     - yes
   * - ``g_flow_bank[3].flow_bank.rd_data``
     - 46
     - +60
     - +54.6
     - +52.2..+57.4
     - +33
     - +33.4
     - +31.2..+35.9
     - yes
   * - ``g_flow_bank[4].flow_bank.rd_data``
     - 46
     - +60
     - +54.2
     - +53.3..+55.0
     - +33
     - +33.1
     - +32.1..+34.0
     - yes
   * - ``g_lane_bank[0].code_bank.rd_data``
     - 46
     - +60
     - +56.2
     - +54.7..+58.2
     - +33
     - +35.6
     - +34.2..+37.5
     - yes
   * - ``g_lane_bank[0].set_bank.rd_data``
     - 46
     - +60
     - +50.0
     - +44.6..+54.5
     - +33
     - +32.5
     - +29.3..+34.7
     - no (SS)
   * - ``g_lane_bank[1].code_bank.rd_data``
     - 46
     - +60
     - +56.9
     - +55.1..+58.3
     - +33
     - +38.6
     - +37.0..+39.9
     - yes
   * - ``g_lane_bank[1].set_bank.rd_data``
     - 46
     - +60
     - +54.5
     - +53.0..+56.5
     - +33
     - +36.2
     - +34.9..+38.0
     - yes
   * - ``g_lane_bank[2].code_bank.rd_data``
     - 46
     - +60
     - +55.3
     - +54.2..+56.4
     - +33
     - +36.4
     - +35.0..+37.6
     - yes
   * - ``g_lane_bank[2].set_bank.rd_data``
     - 46
     - +60
     - +56.8
     - +55.0..+58.7
     - +33
     - +36.6
     - +35.2..+38.1
     - yes
   * - ``g_lane_bank[3].code_bank.rd_data``
     - 46
     - +60
     - +54.5
     - +52.0..+58.4
     - +33
     - +34.1
     - +32.1..+37.3
     - yes
   * - ``g_lane_bank[3].set_bank.rd_data``
     - 46
     - +60
     - +63.1
     - +61.7..+65.0
     - +33
     - +37.9
     - +36.5..+39.8
     - yes

The schedule is a script step after the tree (``flow/skew_schedule.tcl``). Each
SRAM's buffer is moved to the tree net, within 100 um, whose arrival lies
nearest to its planned offset plus the buffer's own delay, and every SRAM that is
still more than 8 ps off its plan is tried again once the result registers are
done. The result registers of each bank are split in halves across the longer
side until each part holds at most 16 registers within 20 um (half perimeter).
Each part gets a BUFx12 at its centroid, and a bank of more than one part gets a
BUFx12 at the bank's centroid ahead of them all, so that no leaf wire of the
schedule is long enough to break the clock slew limit. Delay stages (BUFx4, then
BUFx2 for the last few picoseconds) go in front of a group's buffer, or an
SRAM's, while it is more than 8 ps early, and a late group loses a stage or
moves one level up the tree, and gets delay stages if that leaves it early.
The registers that drive a deskew FIFO's read address and read enable through
buffers and inverters alone get a clock buffer of their own at their centroid,
tapped within 60 um, staged and sized (BUFx2 to BUFx12) like an SRAM's buffer so
that they arrive with the FIFO's clock pin, because the FIFO needs 50 ps of
hold and those registers sat on a leaf that arrived 37 ps before the FIFO's
clock on R9. A last pass taps again any SRAM that the later steps have moved
more than 8 ps from its plan, and then any read-index buffer whose registers
no longer follow their FIFO within 5 ps. The SDC is then read again
with ``::clock_tree_built`` set, so that the port budgets count from the built tree,
and timing is repaired at SS. From global routing on, repair sees SS and FF
together, with 5 ps of setup margin, 15 ps of hold margin and 15% of slew
margin over the limits. The flow measures the clock slew of every clock pin
at TT, a corner that it does not otherwise load, on the tree stage's wire
estimate and again on the routing's extraction (``flow/clock_slew.tcl``), and
stops on a pin over the limit before global routing or before the clock trim.
The hold margin comes from R9: on the endpoints that
repair had left at its margin, extraction took at most 8.5 ps of FF hold, and
at most 14.4 ps on those up to 20 ps above it (``flow/parasitic_correlation.tcl``).
Every group is aimed at its plan. After detailed routing a clock trim stage (``flow/clock_trim.tcl``)
measures every group at SS and FF on the routing's extraction, and a group with
a pin more than 7.5 ps from its plan's centre gets threshold-voltage swaps on
the buffers that clock it alone, as long as hold at its sinks stays at the 15 ps
margin and setup above -15 ps. After the trim an ECO stage extracts the routing's parasitics, reads
the SDC again at SS and FF, and repairs setup by threshold-voltage swaps alone.
A swap keeps the cell's outline and its wires, so the routing stays as it is.
The swaps are chosen in one session and made on the routed database in another,
because OpenRCX rewrites every net's wires in the database it extracts. The
final database is the result (flow variant ``eco``). An ECO that also adds hold
buffers exists as its own target (``make eco-cells``: extraction, repair, a
routing session for the touched nets, extraction again), but it is not in the
main chain, because its routing session on R12 still had 1,042 violations after
two passes (43 minutes at 38 GB), where R12's hold needed no new cells.
``flow/clock_report.tcl`` measures insertion at the latest unscheduled register,
skew, and every offset against the mean arrival at unscheduled registers, at one
corner a run.


Resets
======

Each domain has its own reset, and logic uses synchronous resets only, because
ASAP7 has no scan flop with an asynchronous reset. Control registers are reset,
wide datapath registers are not. Every clock gate is forced on while its domain
is in reset, so gated logic is reset too.

- ``rst_core_n`` passes through ``lmon_reset_sync``, two DFFASRHQNx1 flops with
  asynchronous assertion and synchronous release. ``lmon_reset_stretch`` then
  holds the reset for 24 more cycles, so that any pulse gives an internal reset
  long enough for two clk_fab and two clk_ref periods, and a two-level register
  tree spreads it to the units. Units leave reset 27 edges after the
  synchroniser releases (edge 29 after ``rst_core_n`` rises).
- ``rst_fab_n`` is HRESETn, which AHB releases synchronously to HCLK, so the
  fab domain uses it directly as a synchronous reset and can take a transfer in
  the first cycle after release.
- ``rst_ref_n`` is released by the transponder synchronously to clk_ref, to all
  four instances in the same cycle, and the time base uses it directly with a
  timed input delay, so the four time bases count in step.
- ``scan_mode`` asserts every domain's reset.

After a core reset, the lanes, the deskew, the parser and the credit unit stay in
reset until the core has taken CONFIG from the AHB slave, so the monitor always
starts in the configured encoding. Each domain resets its crossing flops a few
edges after its own reset, through ``lmon_reset_delay``, and exports a reset span
that reaches the other side before any toggle that the reset clears (6 stages
in the core, 3 in the fab domain and 2 in the ref domain).

An encoding change holds the new encoding's aligners, the deskew and the parser
in reset for 16 cycles.


Scan
====

The RTL has no scan muxes. After floorplan, a project script swaps every DFFHQN
for SDFHx1 (which has QN only, so chains invert), and ``flow/scan_stitch.tcl``
stitches the chains by location on the placed database. DFFHQx4 is a dont-use.
There are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, of 1,207 or
1,208 flops. Flops are taken domain by domain, in horizontal bands that run
alternately east and west. The scan ports sit together on the south edge while a
chain can start or end anywhere, so each port's line gets a BUFx4 repeater every
60 um (54 of them on R12's placement) to keep its slew inside the limit. Chain 0
passes through the three domains in a fixed order, clk_ref, clk_fab and then
clk_core, through two DLLx1 lockup latches, and the other 15 chains are all
clk_core, so chain 0 starts in clk_ref and every chain ends in clk_core, as the
functional SDC's scan port budgets assume. After the stitch the flow times each
scan port against its chain in the functional mode (``flow/check_scan_ports.tcl``)
and stops where a port has no timed path or its path crosses domains. A
synchroniser's first stage is never the last flop of a chain or the flop ahead of
a lockup latch, because its output must feed only the second stage. The two
reset synchroniser flops (DFFASRHQNx1) are not scanned. Each ``scan_in`` port
reaches its chain through a BUFx2 beside the port, and each chain ends in a BUFx2
into its ``scan_out`` port.

The stitched database starts its own flow variant (``scan``), so that placement
stays as it was. In the flow's constraints ``scan_en`` is free, and the
functional ports carry the tester's ``scan_clk`` budgets beside their own, so
hold repair covers the shift paths, through the ports too. It also repairs functional paths between domains, which
``scan_clk`` clocks through different trees in shift. Those buffers cost area
but no function, because a flop takes SI in shift.

Scan in the finished database is checked by ``tests/scan/check_chains.tcl``,
which traces every chain through the buffers that repair inserted, and by a
Verilator shift simulation of the final netlist through every chain
(``make scan``). The check knows a lockup latch by its Liberty cell, a latch
that is transparent while its clock is low, of any drive and flavour, because
repair may resize it (R9's repair made one a DLLx2). ``make scan-selftest``
breaks a copy of the finished database twice, with a floating scan input and
with a lockup latch swapped for the transparent-high latch, and expects the
check to fail on both and the shift simulation on the first. The simulation has
no delays, so a latch open on the wrong phase still shifts correctly there.


ECO 1: bank 13's read grant
===========================

Release 1.3 grants a counter read only while at most one update is queued in
the bank. During an error storm bank 13's queue never falls that low, so
``ahb_hreadyout`` stayed low for as long as the storm lasted. ECO 1 changes the
grant of bank 13 alone and is made as a functional ECO on release 1.3's routed
database.

Change
------

``lmon_cnt_bank`` gets a parameter ``READ_FIRST``, set only on ``error_bank``.
With it the read room becomes

    ``read_room = ~entry_valid[1] | ~old_queued``

so a read takes the SRAM port at once unless old entries are draining and two
or more entries are queued. A snapshot read still waits until no old entry is
queued (``~rd_copy | ~old_queued``), where ``old_queued`` covers the queue and
both input stages. A granted read keeps the head for one cycle and writes
nothing. Bank 13's queue
holds one new entry behind the head for every counter that its inputs reach,
so an arrival always finds an entry to merge into or a free one, and the read
can never push an update out. While old entries drain after a snapshot they
take no merges, and a read then waits, so that the drain is made longer by
one cycle at most.
The wait bound, what a read returns and the overflow limit after a snapshot are
derived in the interface document (Adige-LMON interface, section Wait states).

The other 13 banks keep the released grant. Their queues are sized for bursts
on top of one read room, not for every counter, so a read that took the port
whatever the queue held could push a burst over their depth. Their inputs stay
below one update per cycle on average, so their reads are granted within a few
cycles. Changing one instance keeps the ECO to one grant net. A change in every
instance would be a fourteen-fold patch that buys nothing for those banks.

Size of the change
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - change
   * - modules
     - ``lmon_cnt_bank`` (parameter and read room), ``adige_lmon`` (parameter on ``error_bank``)
   * - instances
     - ``error_bank`` only
   * - registers added
     - none
   * - netlist
     - new logic for ``error_bank.read_grant`` only; every other net keeps its driver

The grant net carries a keep attribute in the patched RTL, so synthesis leaves
it as a net of its own. The released netlist has its own grant net, which the
ECO finds by its function, and the new logic drives that net's loads. Every
register and SRAM pin downstream then computes what the patched RTL's
synthesis computes, and nothing else changes.

ECO stage
---------

The ECO runs on release 1.3's final database in a build folder of its own.

1. The patched RTL is synthesised with the release flow's settings.
2. ``flow/eco_netlist.py`` simulates the released netlist and the new synthesis
   from the same random register values and finds every register, SRAM pin and
   output whose function differs. It finds the released grant net by its
   function, builds the new grant from the new synthesis, reusing every
   released net with the same function, removes the gates left without loads,
   and checks every register, SRAM pin and output against the new synthesis.
3. The OpenROAD stage applies the change list, places the new cells with every
   other cell locked, takes the wires off the nets whose pins changed, routes
   them incrementally (global route between -start_incremental and
   -end_incremental, then detailed route), repairs antennas, fills and joins
   the supplies, and repairs any setup, hold or slew miss that the change
   causes, on the new cells only.
4. Sign-off runs at the level ``adige_lmon_eco1``, whose limits equal release
   1.3's, with [frozen] keeping ports, pins, pin order, outline, placement and
   the clock tree against release 1.3's final database. The project's own
   checks (scan, four-state reset, targets, paths and views) run on the ECO
   database.

No flop is added, so the clock tree is not touched.
