==========================
Adige-LMON design review
==========================

The plan was reviewed against the requirements before design work started, and
every finding was shown with a failing case. The plan review gave findings R1
to R20. A second review of the plan gave six more cases, S1 to S6. Findings L1
to L7 came from the bench and the RTL comparison on the first layouts. Findings
M1 to M6 were filed against release 1.2. G6 and H1 to H4 were filed against
releases 1.2 and 1.3, and E1 to E23 came from the review of ECO 1's plan, made
from the interface document and the change's plan alone. F1 to F7 were filed
against release 1.3's RTL and target script, and D1 to D6 came from a review of
the repaired deskew rules, made from the interface document and the plan alone. Every fix below is now part of the
plan and the interface document, and every finding is covered by a testbench
run (``test=`` names the run) or by a later check, or is marked open.

Three checks that this table names were written for the first full pass and
run on every release since: the offset measurement (``flow/clock_report.tcl``,
run by ``make targets`` on sign-off's extracted parasitics), the scan shift
simulation through every chain (``make scan``) and the four-state Icarus reset
simulation of the final netlist (``make xprop``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - FCCL in one direction's flow-control packets is the limit granted to the
       other direction's sender. On a healthy VL0 where A sent 1000 blocks and
       grants B an FCCL of 138, checking 1000 against 138 flags every packet,
       and a real overrun by B is never seen.
     - serious
     - The ``peer_`` ports carry each good flow-control packet's VL and FCCL to
       the other direction's instance, which checks its own block count against
       it. FCTBS is still checked against the own count.
     - ``test=workload`` (peer model on ``peer_in``, healthy link, no credit
       error), ``test=errors`` (overrun counted)
   * - R2
     - A flow-control burst on VL0 to VL3 puts four 8-byte link packets in one
       32-byte word. With two packet ends per word, two LPCRC and FCTBS checks
       are lost and the next packet is misframed.
     - serious
     - Link packets have a fixed-format path with four slots per word. Data
       packets keep two ends per word, and a third is a counted framing error.
     - ``test=fcburst`` (16 back-to-back flow-control packets at every offset)
   * - R3
     - With role and copied changed at write time, two updates of one counter in
       consecutive cycles after a snapshot both take the first-update path, and
       the live copy reads 1000 where the snapshot reads 1002.
     - serious
     - Role and copied are decided at dispatch, and the first update sets the role
       to the half it writes. AHB reads pass through the same forward.
     - ``test=snapshots``
   * - R4
     - An update dispatched the cycle before a clear writes 5001 after it and
       revalidates the half, and the next update forwards from it.
     - serious
     - The clear is a barrier: queued updates are dropped, dispatched ones write
       nothing, and the forwards are invalidated.
     - ``test=snapshots`` (clear with one counter updated in every cycle around
       it)
   * - R5
     - One event makes two updates in one bank: a payload bit error fails both
       ICRC and VCRC, a code error that drops lock counts twice in one lane
       bank, and a CRC and a credit error reach the error bank together.
     - serious
     - One update per event and bank input, by a fixed order (framing, EBP,
       VCRC, ICRC, and LPCRC before credit). Lock loss is counted with the next
       lane word. The lane and error banks take two inputs per cycle.
     - ``test=errors``, ``test=fcburst``, ``test=lockslip``
   * - R6
     - A reset on one side of a toggle crossing makes a false event: a lone
       ``rst_ref_n`` snapshots one instance, a lone ``rst_fab_n`` replays the last
       COMMAND (a clear), and a lone ``rst_core_n`` replays a request already
       answered with ERROR.
     - serious
     - Every crossing sees the other side's reset, and while either end is in
       reset the receiver's last-seen toggle follows its synchroniser. The fab
       side drops acknowledges for ended requests.
     - ``test=resets`` (each reset alone in mid-traffic, no unrequested
       snapshot, clear or write)
   * - R7
     - The slave, still in a synchronised reset, drops a NONSEQ write sampled at
       the first edge after HRESETn and answers OKAY.
     - serious
     - HRESETn is used directly as a synchronous reset. Core-side addresses
       answer ERROR until the core is ready.
     - ``test=resets``, ``test=ahb`` (write and read in the first cycle after
       each reset)
   * - R8
     - Clock-gated aligners miss their synchronous reset, come up unknown, and
       feed X or stale lock state into the FIFOs after an encoding change.
     - serious
     - Every clock gate is forced on in reset. An encoding change holds the new
       aligners, the deskew and the parser in reset for 16 cycles, and nothing
       is counted from a lane until it locks.
     - ``test=encchange`` (8b/10b to 64b/66b in mid-traffic), four-state reset
       simulation. The change from 64b/66b back to 8b/10b has no run yet.
   * - R9
     - With alternating indices at one update per cycle, an AHB read every 12
       cycles displaces an update that never drains, and the fifth read loses a
       count.
     - serious
     - The queue merges updates of one counter, and a read takes the read port
       only when the queue has room. The longest wait is bounded and measured.
     - ``test=ahb`` (polling during the densest legal traffic, wait measured,
       no count lost)
   * - R10
     - Offsets shrink at FF (HB4xp67 78 ps at SS, 41 ps at FF), so a +60 ps
       offset measures about +33 ps at FF, 27 ps off plan against 15 allowed.
     - serious
     - The schedule gives each offset's planned value at SS and at FF, and both
       are measured.
     - offset measurement script at both corners
   * - R11
     - A run of valid 64b/66b cycles gives 1.21 words per cycle against one FIFO
       write per cycle, so 33 valid cycles then 7 idle leave 7 words waiting.
     - moderate
     - The accepted input is a window limit (33 valid cycles in any 40), and a
       16-word buffer before each FIFO is sized from it. Beyond it, words lost
       are counted and the lanes realign.
     - ``test=enc64`` (at the limit, no loss), ``test=overflow`` (above it,
       overflow counted)
   * - R12
     - ``dsp_valid`` stays 1 for the reset tree's latency after ``rst_core_n`` is
       asserted, against a plan that said 0 during reset.
     - moderate
     - The interface document states assertion and release latencies in cycles
       for every port.
     - ``test=resets`` (``dsp_valid`` checked cycle by cycle)
   * - R13
     - A one-bit epoch tag aliases across two snapshots close together, so an
       entry queued across both is lost from the second, and a snapshot read in
       the drain window returns 1000 where the final value is 1001.
     - serious
     - Entries are marked old at each snapshot. A snapshot waits until old
       entries drain, same-cycle requests make one, and snapshot reads wait for
       the drain.
     - ``test=snapshots`` (snapshots 0 to 3 cycles apart with the queue busy,
       reads at each offset)
   * - R14
     - The configuration crossing fails under resets: a fab reset reloads default
       configuration into the running core, two writes during a core reset
       leave the toggle parity unchanged, and a second write 4 ns after the
       first changes the held bus while the core samples it.
     - serious
     - The crossing is acknowledged, a second write waits for the acknowledge,
       and after a core reset the core takes the whole configuration again.
       S2 and S3 refine this.
     - ``test=ahb`` (back-to-back writes), ``test=resets`` (writes during and
       after each reset)
   * - R15
     - The credit check never resynchronises: one lost data packet leaves every
       later FCTBS mismatched, a bad LPCRC checks a corrupt FCTBS, and a
       flow-control packet after a data-packet end in the same word is checked
       before the data packet's blocks are counted.
     - serious
     - The count is reloaded from FCTBS after a mismatch and on Init. A bad LPCRC
       counts once and checks nothing. Blocks are counted at every data packet's
       end, and events are taken in wire order.
     - ``test=errors`` (one lost packet gives one mismatch), ``test=fcburst``
       (data end and flow-control packet in one word, no error)
   * - R16
     - A lane slips a symbol on relock within the FIFO depth, deskew never
       notices, every later packet fails its CRC, and garbled LRH fields count
       on random VLs and SLs.
     - serious
     - Alignment is dropped on any lock change, overflow or out-of-step ordered
       set, nothing is parsed while unaligned, and the open packet is counted
       once.
     - ``test=lockslip`` (lock loss mid-packet with a one-symbol slip, each
       delimiter corrupted in turn)
   * - R17
     - Leaving scan shift without a reset puts chain contents on ``dsp_valid``
       and on the crossing toggles.
     - moderate
     - ``scan_mode`` holds every domain in reset, and a reset follows scan.
     - ``test=scanexit``, scan shift simulation ending with random chain data
   * - R18
     - The four time bases differ by one clk_ref cycle (6.4 ns) when each
       resolves an asynchronous ``rst_ref_n`` release alone.
     - moderate
     - ``rst_ref_n`` is released synchronously to clk_ref at the transponder and
       used directly. A lone clk_ref reset leaves that instance out of step, as
       the integration notes state.
     - ``test=timebase`` (ticks counted from release in two time bases)
   * - R19
     - A 46-bit counter read as two words tears across a carry (0x0000_FFFF_FFF0
       read low, then high after it reaches 0x0001_0000_0100).
     - moderate
     - A low-word read latches the whole counter for the high-word read.
       Counters wrap, and the polling interval is stated.
     - ``test=ahb`` (wide read across a carry)
   * - R20
     - VLs above ``DATA_VLS``, AHB error cases and SRAM read during write have no
       defined outcome.
     - moderate
     - VLs above ``DATA_VLS`` share one entry, the AHB error cases are defined,
       and the macro model defines read during write, which the design never
       relies on.
     - ``test=workload`` (traffic on VLs above ``DATA_VLS``), ``test=ahb``
       (each error case)
   * - S1
     - The forward matched on the index alone, so a snapshot read of a counter
       whose live half is being written returned the live value in flight.
     - serious
     - The forward matches the full SRAM address, index and half.
     - ``test=snapshots``
   * - S2
     - After a fab-only reset the slave held default configuration and sent it to
       the running core, which switched encoding and stopped counting in
       mid-traffic.
     - serious
     - The core keeps its configuration. After ``rst_fab_n`` release the slave
       reloads CONFIG from the core and EPOCH from the time base, with wait
       states on those registers until done.
     - ``test=resets``
   * - S3
     - During a core reset no acknowledge can come back, so a second
       configuration write waits for as long as the core stays in reset and
       hangs the bus.
     - serious
     - While the destination is in reset, configuration writes complete at once,
       and the whole configuration is transferred after release.
     - ``test=resets``
   * - S4
     - A ``rst_core_n`` pulse of a few nanoseconds gives an internal reset shorter
       than two clk_fab periods, the fab side never sees it, and the core runs on
       with default configuration.
     - serious
     - The internal core reset is stretched to at least 24 clk_core cycles after
       the synchronised release, longer than two clk_fab and two clk_ref periods.
     - ``test=resets`` (sub-period pulse)
   * - S5
     - When monitoring starts on a link already carrying traffic, the block count
       starts at 0 against a sender's FCTBS that is not, and the first
       flow-control packet on every VL counts a false FCTBS error.
     - moderate
     - A count-known bit per VL: the first flow-control packet, or an Init, loads
       the count without a check. Reset and an encoding change clear it.
     - ``test=resets`` (core reset in mid-traffic, no credit error after),
       ``test=encchange``
   * - S6
     - ``rst_ref_n`` drives the time base directly but had no timing budget, so
       nothing made the four instances capture its release at the same edge.
     - moderate
     - ``rst_ref_n`` is timed on clk_ref with input delays of 0.5 ns minimum and
       3.0 ns maximum and is not synchronised.
     - setup and hold at both corners in sign-off (port budgets),
       ``test=timebase``
   * - L1
     - Only LRH VL was taken as ones for the ICRC. A good packet whose BTH
       Resv8a is sent as 0, or a global packet whose LRH or GRH HopLmt a router
       has rewritten (with the VCRC computed again), counts an ICRC error.
     - serious
     - Every variant field is taken as ones by its byte position in the packet
       before the word's ICRC contribution. A local packet (LNH 10) has VL and
       Resv8a (byte 12) taken as ones; a global packet (LNH 11) has the whole
       LRH, TClass, FlowLabel, HopLmt and Resv8a (byte 52, where the packet
       reaches it). The packet carried into a word brings its byte offset and
       LNH, so fields up to two words after the SDP are found, and an LNH that
       arrives a word after the LRH's first byte corrects that byte's share.
     - ``test=errors`` (variant case: good packets with and without a GRH at
       every offset, one bit flipped in each masked field and next to it, with
       the VCRC computed again)
   * - L2
     - A good raw packet (LNH 00 or 01) counts an ICRC error, because the four
       bytes before its VCRC are payload.
     - serious
     - Only the VCRC is checked on LNH 00 and 01.
     - ``test=errors`` (variant case: raw packets with a wrong ICRC field, with
       and without a VCRC error)
   * - L3
     - A zero-length SEND Only (L = 26) counts a framing error. With its
       delimiters it takes 28 bytes, so after the carried packet's end a second
       packet can lie whole in the word, and only the first end had its CRCs
       checked.
     - serious
     - The length rule is L = 4*PktLen + 2 with L of at least 26. The CRC
       engines take each word in two passes, the second for the one packet
       that can lie whole in the word, and the two results reach bank 13 in
       consecutive cycles.
     - ``test=fcburst`` (minpkt case: 26-byte packets alone at every offset,
       two in one word with either one bad, and back to back)
   * - L4
     - Synthesis merged equal registers: the ICRC and VCRC engines each kept
       the same control (valid, state flags, end position, undo counts), some
       of it equal to parser stage registers, and several bank-update outputs
       had a register each for one value. The RTL comparison found these
       registers without a partner.
     - moderate
     - One control pipeline serves both engines and takes the parser's own
       stage registers. Outputs with one value share one register, and
       constant or always-clear bits are not registered.
     - ``rtl`` check of sign-off, which has not run on a layout of this RTL yet
   * - L5
     - With both data-packet ends of a word checked, a CRC error on every
       28-byte packet and a credit error in every cycle give bank 13 more than
       one update per cycle for as long as they last. Its 10-entry queue then
       overflowed (28,569 overflow cycles in 200,000 in a simulation of the
       bank alone).
     - moderate
     - Bank 13's queue holds one entry for every counter that its two inputs
       reach, plus the read room: 2 x (``DATA_VLS`` + 2) + 2 x ``DATA_VLS`` + 1
       = 21 entries. The same simulation then had no overflow and a peak of 18.
       A live read of bank 13 still waits until such a storm ends; that stays
       open.
     - no bench case yet; the bank simulation is not committed
   * - L6
     - A data packet with a code-error byte or a stray control symbol in LRH
       bytes 0 to 7: the interface document moved banks 8 to 12 for it
       "whatever its faults", with a VL, SL and length read from the damaged
       bytes. The RTL counted only the framing error and the model counted the
       packet too, and no case held such a packet.
     - moderate
     - The interface document settles it: such a packet counts one framing
       error and moves no VL, SL or credit counter; damage from byte 8 on is
       counted as before.
     - ``test=lockslip`` and ``test=enc64`` (cases lrhdamage and lrhdamage64:
       each LRH byte and the byte after it damaged, at five word offsets)
   * - L7
     - A global packet of PktLen 13 or 14 has no BTH byte 52: it lies in the
       packet's VCRC or ICRC. The parser took it as Resv8a and masked it, so
       every such good packet counted an ICRC error.
     - moderate
     - Byte 52 is masked from PktLen 15 on only.
     - ``test=errors`` (variant case: good and bad global packets of PktLen 12
       to 16 at eight offsets)
   * - M1
     - Two result groups stayed out of their scheduled offset on sign-off's
       extraction through three clock-tree schedules (R9, R12, R13), all judged
       at the tree's own wire estimate: the tree's trim step is about 23 ps at
       SS, and the extraction moved lane bank 0's code group 9.4 ps later and
       flow bank 0's group 3.9 ps earlier than the estimate.
     - serious
     - The tree stage aims those two groups at their plan less the bias that
       R14 measured. A clock trim stage after detailed routing measures every
       group on the routing's extraction at SS and FF and swaps the threshold
       voltage of buffers that clock one group alone, with hold checked on
       every path at the group's sinks.
     - ``make targets`` (offsets on sign-off's extraction at SS and FF), the
       trim stage's own before and after table
   * - M2
     - R14 ran ``make signoff THREADS=8 FLOW_THREADS=8``, while the Makefile
       and the flow defaulted to four threads, so ``make signoff`` as the
       README gave it built another layout than the release.
     - moderate
     - Both defaults are eight, the pinned count of every release run, and the
       README gives the release command.
     - the release record names the command that it ran
   * - M3
     - The release run had no lock beside its clone, so the lock check was not
       applicable, and the record check compared with R12's figures, two runs
       old.
     - moderate
     - The release clone has the locked limits beside it, and the figures of
       the release run are recorded with ``--record``.
     - ``lock`` and ``record`` checks of sign-off in the release run
   * - M4
     - The release record gave figures but no path, so what limits the block
       could not be seen without running the flow.
     - moderate
     - ``make paths`` writes excerpts of the worst setup path at SS, the worst
       hold paths at FF in both modes and the worst path into a result
       register, and the clock report names the clock pin furthest from plan
       in every group.
     - the release record's path excerpts
   * - M5
     - A live read of bank 13 waits for as long as an error storm lasts (see
       L5), and the transponder's AHB master stalls with it.
     - moderate
     - Open, for a later functional change.
     - open; no bench case yet
   * - M6
     - The hand-off timing views have no shift-mode arcs and no ``rst_core_n``
       arc.
     - moderate
     - Open.
     - open; the views check covers the functional arcs only
   * - G6
     - A live read of bank 13 waits for as long as an error storm lasts, and the transponder's AHB master stalls with it (M5).
     - serious
     - ECO 1: bank 13 grants a read at once unless old entries drain (``READ_FIRST``). The bound is 12 wait states under any traffic (Adige-LMON interface, section Wait states).
     - ``test=ahb`` storm phase: 9,462 cycles at about 1.5 updates per cycle on 14 counters, back-to-back live, snapshot and wide reads, longest wait 7 (live) and 9 (snapshot); on release 1.3's RTL the same run fails at 2,333 wait states
   * - H1
     - The block had no working way to add a cell after routing; ``make eco-cells`` routed the whole block on R12.
     - serious
     - The ECO stage clears the guides of every net that keeps its wires, and hides the routed nets outside the change's window from the router for the routing session; see the ECO 1 run record for the cause.
     - ECO 1 run record: cells added and removed, nets rerouted, violations by pass, time and memory
   * - H2
     - R15 was made in three parts at three commits.
     - moderate
     - The release 1.4 run is one ``make signoff`` at the release commit from an empty build folder, resumed only at that commit.
     - R19: one ``make signoff`` at e227eb8 from an empty build folder, not resumed
   * - H3
     - The released layout sits at the edge of several limits (insertion 348.0 ps, clock slew 58.1 ps, flow bank 1 13.2 ps early, FF hold +7.3 and +5.3 ps).
     - moderate
     - ECO 1 adds no flop and leaves the clock tree alone; ``make targets`` and ``make paths`` run on the ECO database.
     - ECO 1 run record, before and after
   * - H4
     - runs/signoff.csv held R12's figures and the integration notes' tables named R14.
     - moderate
     - ``SIGNOFF_FLAGS=--record`` on the release run of each level, and the tables refilled from it.
     - R19: runs/signoff.csv written by its sign-off; the integration notes' insertion, power, chain and model tables and the plan's measured offsets give R19's figures
   * - E1
     - Storm at the highest rate of both inputs: a live read of bank 13 must take 6 wait states.
     - minor
     - None needed.
     - ``test=ahb`` storm phase (longest live read 7)
   * - E2
     - The lag of a live read was given in entries, not in cycles, and left out the input stages.
     - moderate
     - The interface document gives the lag as the entries queued for that counter and the two input stages.
     - ``test=ahb`` storm phase bounds every live read by the model's count at its answer and by the last snapshot below
   * - E3
     - Credit events can come faster than the one update per cycle that the credit unit sends, so its pending counts grow while they last.
     - moderate
     - Open. Counts are exact once the storm ends.
     - ``test=fcburst`` and the storm phase check exact totals after the drain
   * - E4
     - "A storm can never fill the queue" is wrong: with 20 counters moving the queue fills to 21 entries but never overflows.
     - minor
     - Wording corrected.
     - open: no run moves all 20 counters yet
   * - E5
     - The queue depth of bank 13 follows ``DATA_VLS``, which the document did not say.
     - moderate
     - The depth is 4 x ``DATA_VLS`` + 5, which the plan gives.
     - sign-off runs at ``DATA_VLS`` = 4 only
   * - E6
     - A read leaves out the queued entries of its counter, and the next read returns them.
     - minor
     - None needed.
     - ``test=ahb`` storm phase (monotone live reads, exact totals)
   * - E7
     - A live read during a counter's first update after a snapshot could miss the forward of the writes in flight.
     - moderate
     - None in the design: the forward matches the full SRAM address, half included.
     - open: the storm phase did not catch a planted fault that skips the forward
   * - E8
     - Which side of the cut an update lands on can only be checked by totals, since the port-to-bank latency is not given.
     - minor
     - None needed.
     - ``test=snapshots`` epoch cut sweep and the storm phase's snapshot bounds
   * - E9
     - The wait bound of 12 is derived, but the bench holds reads to 16.
     - minor
     - The bench prints both figures.
     - ``test=ahb`` storm phase (FIGURE lines)
   * - E10
     - The plan's read room did not say that a snapshot read still waits for old entries.
     - serious
     - The grant keeps the snapshot gate (``~rd_copy | ~old_queued``); the plan says so.
     - ``test=ahb`` storm phase snapshot reads right after each SNAPSHOT
   * - E11
     - After a snapshot in a storm that moves more than 14 of bank 13's counters, old and new entries can overflow the queue and lose an update, as in release 1.3.
     - serious
     - Open. The queue counts one new entry for each counter, not the old ones. A fix needs a deeper queue or back-pressure on the producers, which is not an ECO-sized change.
     - open; the storm phase stays at 14 counters, and a 20-counter trial with snapshots did not overflow
   * - E12
     - At 14 counters the overflow bound leaves less than one entry of margin, and old updates in the input stages add to it.
     - moderate
     - Open with E11.
     - open with E11
   * - E13
     - A second snapshot right after a drain could make a waiting read sit through two drains.
     - moderate
     - None in the design: a read is granted in the first cycle that no old entry is queued, and the next snapshot waits until the writes in flight are done too.
     - ``test=ahb`` storm phase with 15 epoch ticks (EPOCH = 19)
   * - E14
     - A core reset in mid-storm with a read in flight: the answer window is not exact.
     - minor
     - None needed for ECO 1.
     - ``test=resets``
   * - E15
     - A wide read's latch across a core or fab reset is not specified.
     - moderate
     - Open.
     - open
   * - E16
     - The first access in the cycle STATUS[5] falls is not defined.
     - minor
     - None needed for ECO 1.
     - ``test=resets``
   * - E17
     - The no-tearing rule was stated for 46-bit counters only.
     - minor
     - The rule covers every counter, read low then high.
     - ``test=ahb`` storm phase wide reads (high word from the latch)
   * - E18
     - A CLEAR during a storm: input stages and pending counts are not covered, and a clear during a drain is not described.
     - moderate
     - Open.
     - ``test=enc64`` clear check; open for the storm
   * - E19
     - Banks 0 and 4 to 7 can get one update per cycle for a long time (continuous SKIP ordered sets, peer drops during flow-control bursts), and then their reads can wait as bank 13's did.
     - serious
     - Open. Their queues are sized for bursts on top of one read room, so ECO 1 leaves their grant as released.
     - open; no run holds one update per cycle on those banks
   * - E20
     - The storm is the same in both encodings, and a generator that breaks the 64b/66b window weakens it.
     - minor
     - None needed.
     - the storm phase runs in 8b/10b
   * - E21
     - The wait formula builds in the 1 GHz to 250 MHz clock ratio.
     - minor
     - None needed.
     - ``test=ahb``
   * - E22
     - The plan said "at once unless old entries are draining", while the grant also comes with one old entry queued.
     - minor
     - Wording corrected.
     - ``test=ahb`` storm phase
   * - E23
     - A fab reset while a bank-13 read waits on a drain.
     - minor
     - None needed for ECO 1.
     - ``test=resets``
   * - F1
     - 8b/10b idle (D0.0 at RD-) with bit h of one symbol flipped (received as D0.6): the running disparity was taken from the whole symbol's ones count, so D0.0, with five ones in sub-blocks of opposite sign, never brought the receiver back in step. Every later symbol was a disparity error and the lane lost lock. The invalid code 1110110100 did the same.
     - serious
     - Disparity by sub-block from the received bits (clause 36.2.4.4), 6-bit then 4-bit.
     - ``test=errors``, case disparity
   * - F2
     - CONFIG 0x3 taken, then a core reset: the core loads CONFIG at the edge that ends the deskew's reset, so in the first cycle after it ENCODING 1 differed from the select and an encoding change was counted.
     - moderate
     - The encoding select follows CONFIG in the first cycle after reset too.
     - ``test=resets``, last phase
   * - F3
     - Lane 3 five to eight words late, 16 TS1 and 16 TS2 after lost alignment: the early lanes already held a later TS1 when the late lane recorded its first, so the lanes were aligned on different sets and 20 packets were lost.
     - serious
     - Only a set that does not follow one of its own kind within its length is a start (D1 to D4 refine it).
     - ``test=lockslip``, case training
   * - F4
     - A skew of nine canonical words: the early lanes' starts had expired when the late lane recorded its own, so the lanes never aligned.
     - serious
     - A start is usable among its lane's 14 newest words, which covers ten words with the 64b/66b block phase.
     - ``test=encchange``, cases skew and skew64; a sweep of 1,204 runs aligned skews up to 12.9 words
   * - F5
     - A storm of FCTBS errors on VLs 0 to 3: the credit unit's rotating priority was loaded with the entries below the last pick, so the lowest busy entry always won and the others' 8-bit pending counts wrapped (256 lost each time).
     - serious
     - The priority starts after the last pick.
     - ``test=fcburst``, case creditstorm
   * - F6
     - A K28.5 received in the column of the wrong disparity decoded as a flagged COM and started an ordered set.
     - serious
     - A flagged COM is no COM in classification and in the in-step comparison.
     - ``test=lockslip``, case comdisparity
   * - F7
     - clk_core insertion was judged at the mean arrival over the unscheduled registers (348.0 ps in R15), while the latest one was about 366 ps.
     - moderate
     - ``make targets`` judges the latest unscheduled register at SS against 350 ps.
     - ``make targets`` on release 1.4's layout (R19): 342.2 ps at deskew.read_index[6] on sign-off's parasitics
   * - D1
     - The first-of-run rule of F3: a disparity error on TS1 number 1's COM on one lane made TS1 number 2 that lane's start, 16 bytes off the others, and only the traffic after the training showed it.
     - serious
     - A set is no start when a byte with the error flag lies within its length before its COM.
     - ``test=lockslip``, case tsdamage
   * - D2
     - A SKIP directly before or after a TS1, one lane two words late: the early lanes held the TS1 as their latest start when the late lane recorded the SKIP, so different sets were paired.
     - serious
     - Each lane keeps its latest start of each kind, and the lanes align on one kind.
     - ``test=lockslip``, case skipnext
   * - D3
     - A lagging lane that relocks in a TS1 run takes a late TS1 as its start, which was paired with the others' first TS2.
     - serious
     - Pairing by kind (D2).
     - ``test=lockslip``, case relockmid
   * - D4
     - A late lane that locks just before the TS2 run cleared every lane's starts, so the others' TS2 starts were lost and alignment waited for the next SKIP. When the clear fell was not specified.
     - moderate
     - A lock change clears only its own lane's starts; the interface document says which clears take a start recorded in the same cycle.
     - ``test=lockslip``, case relocklate
   * - D5
     - The ten-word window assumes the four lanes write their FIFOs in step. With different valid patterns a lane's word buffer can hold a backlog of up to 8 words, and the early lane's start ages by that much more.
     - moderate
     - The interface document counts the skew in words written, and gives the window's cover for equal valid patterns.
     - ``test=encchange``, skew64 (equal patterns); different patterns open
   * - D6
     - Several sentences of the deskew and 8b/10b sections left outcomes open: the last word before a lock loss, a flagged COM while aligned, reads with an empty FIFO, whether the fixing symbol after lock is checked, and what clears the starts.
     - minor
     - Each is stated in the interface document.
     - ``test=lockslip``, ``test=errors``
   * - D7
     - A lane whose run of identical training sets starts at a later set than the other lanes' runs took that set as its start: the earliest lane relocking on the commas of TS1 1 to 4 (8b/10b), or a line error reading an early lane's second TS1 as unknown (64b/66b). Its start was paired with the other lanes' first set, the lanes fell out of step at the end of training, and the packets up to the next SKIP were lost (180 of 200 in every round).
     - serious
     - A set is a start only if the byte before its COM was received since the lane's lock change and is not the last byte of a set of its kind, and no unknown set lies within its length before it. Such a lane has no start for that run, and the lanes align on the next kind's first set.
     - ``test=lockslip``, case relockearly; ``test=encchange``, case tsflip64
   * - D8
     - An unknown set whose COM lay earlier in the same lane word as a SKIP's COM left that SKIP a start, against the rule of D7.
     - minor
     - Unknown sets earlier in the same word are compared too.
     - ``test=lockslip``, case skipunknown
