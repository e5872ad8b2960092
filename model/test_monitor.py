"""The receive side, unit by unit and end to end."""

import unittest

from lmon import aligner
from lmon import cases
from lmon import code64b66b
from lmon import code8b10b
from lmon import counters as cnt
from lmon import crc
from lmon import credit
from lmon import deskew
from lmon import monitor
from lmon import packets as pk
from lmon import parser
from lmon import transmit as tx

import make_cases


def encode_bytes(items, rd=-1):
    symbols = []
    for value, control in items:
        symbol, rd = code8b10b.encode(value, control, rd)
        symbols.append(symbol)
    return "".join(symbols), rd


def words_of(bits):
    return [bits[n:n + 40] for n in range(0, len(bits) - 39, 40)]


IDLE_WORD = [(0, False)] * 4
SKIP_WORD = pk.ordered_set("SKIP", 0)


class Align8b10bTest(unittest.TestCase):
    def setUp(self):
        self.counters = cnt.Counters()
        self.record = aligner.LaneRecord()
        self.lane = aligner.Align8b10b(1, self.counters, self.record)

    def feed(self, bits):
        for word in words_of(bits):
            self.lane.push(word, 0)

    def test_lock_after_four_commas(self):
        bits, _ = encode_bytes(IDLE_WORD * 2 + SKIP_WORD * 4 + IDLE_WORD * 3)
        words = words_of("0000000" + bits)
        for word in words[:6]:
            self.lane.push(word, 0)
        self.assertFalse(self.lane.locked)
        # the search looks at the previous word, so lock follows one word later
        self.lane.push(words[6], 0)
        self.assertTrue(self.lane.locked)
        self.assertEqual(self.lane.offset, 7)
        self.assertEqual(self.counters.get(1, cnt.LOCK_ACQUIRED), 1)
        for word in words[7:]:
            self.lane.push(word, 0)
        # the word with the fourth comma is not delivered
        self.assertEqual(self.record.values, [0] * 8)

    def test_errors_and_loss_of_lock(self):
        items = IDLE_WORD + SKIP_WORD * 4 + IDLE_WORD * 2
        bits, rd = encode_bytes(items)
        self.feed(bits)
        self.assertTrue(self.lane.locked)

        bad = code8b10b.invalid_symbol(rd)
        idle, rd = encode_bytes([(0, False)] * 3, rd)
        wrong, _ = code8b10b.encode(0x20, False, -rd)
        tail, rd = encode_bytes([(0, False)] * 3 + IDLE_WORD, rd)
        self.feed(bad + idle + wrong + tail)
        self.assertEqual(self.counters.get(1, cnt.CODE_VIOLATION), 1)
        self.assertEqual(self.counters.get(1, cnt.DISPARITY_ERROR), 1)
        self.assertEqual(self.record.errors[-8:], [True, False, False, False, True, False, False, False])

        for _ in range(2):
            bad = code8b10b.invalid_symbol(rd)
            idle, rd = encode_bytes([(0, False)] * 3, rd)
            self.feed(bad + idle)
        self.assertTrue(self.lane.locked)
        idle, rd = encode_bytes(IDLE_WORD, rd)
        self.feed(idle)
        self.assertFalse(self.lane.locked)
        self.assertEqual(self.counters.get(1, cnt.LOCK_LOST), 1)
        self.assertEqual(self.counters.get(1, cnt.CODE_VIOLATION), 3)

    def test_relock_at_new_offset(self):
        bits, rd = encode_bytes(IDLE_WORD + SKIP_WORD * 4 + IDLE_WORD * 2)
        for _ in range(4):
            bad = code8b10b.invalid_symbol(rd)
            idle, rd = encode_bytes([(0, False)] * 3, rd)
            bits += bad + idle
        again, _ = encode_bytes(SKIP_WORD * 4 + IDLE_WORD * 2, rd)
        self.feed(bits + "01" + again)
        self.assertEqual(self.counters.get(1, cnt.LOCK_ACQUIRED), 1)
        self.assertEqual(self.counters.get(1, cnt.REALIGN), 1)

    def spaced_faults(self, good_words):
        bits, rd = encode_bytes(IDLE_WORD + SKIP_WORD * 4 + IDLE_WORD * 2)
        for _ in range(5):
            bad = code8b10b.invalid_symbol(rd)
            idle, rd = encode_bytes([(0, False)] * 3 + IDLE_WORD * good_words, rd)
            bits += bad + idle
        self.feed(bits)

    def test_good_words_clear_the_bad_count(self):
        self.spaced_faults(16)
        self.assertTrue(self.lane.locked)
        self.assertEqual(self.counters.get(1, cnt.CODE_VIOLATION), 5)
        self.assertEqual(self.counters.get(1, cnt.LOCK_LOST), 0)

    def test_fifteen_good_words_do_not(self):
        self.spaced_faults(15)
        self.assertEqual(self.counters.get(1, cnt.CODE_VIOLATION), 4)
        self.assertEqual(self.counters.get(1, cnt.LOCK_LOST), 1)

    def test_other_control_codes_are_violations(self):
        bits, rd = encode_bytes(IDLE_WORD + SKIP_WORD * 4 + IDLE_WORD + [(0x9C, True)] + [(0, False)] * 7, -1)
        self.feed(bits)
        self.assertEqual(self.counters.get(1, cnt.CODE_VIOLATION), 1)


    def lock(self):
        """Locks the lane and returns the sender's disparity after the lock word."""
        bits, rd = encode_bytes(IDLE_WORD + SKIP_WORD * 4, -1)
        self.feed(bits)
        return rd

    def test_flipped_h_bit_costs_one_disparity_error(self):
        rd = self.lock()
        idle, rd = encode_bytes(IDLE_WORD * 2, rd)
        symbol, after = code8b10b.encode(0, False, rd)
        flipped = symbol[:tx.BIT_H] + ("1" if symbol[tx.BIT_H] == "0" else "0") + symbol[tx.BIT_H + 1:]
        tail, _ = encode_bytes([(0, False)] * 3 + IDLE_WORD * 20, after)
        self.feed(idle + flipped + tail)
        self.assertEqual(self.counters.get(1, cnt.DISPARITY_ERROR), 1)
        self.assertEqual(self.counters.get(1, cnt.CODE_VIOLATION), 0)
        self.assertTrue(self.lane.locked)

    def test_unbalanced_invalid_code_costs_one_violation(self):
        rd = self.lock()
        idle, rd = encode_bytes(IDLE_WORD * 2, rd)
        _, after = code8b10b.encode(0, False, rd)
        tail, _ = encode_bytes([(0, False)] * 3 + IDLE_WORD * 20, after)
        self.feed(idle + tx.UNBALANCED_INVALID[rd] + tail)
        self.assertEqual(self.counters.get(1, cnt.CODE_VIOLATION), 1)
        self.assertEqual(self.counters.get(1, cnt.DISPARITY_ERROR), 0)

    def test_neutral_first_symbols_are_not_checked(self):
        # D10.2 is legal at both disparities and ends where it began, so the disparity
        # stays unknown until D0.0 at RD+ fixes it, with no error counted
        self.lock()
        neutral, rd = encode_bytes([(0x4A, False)] * 4, 1)
        tail, _ = encode_bytes(IDLE_WORD * 4, rd)
        self.feed(neutral + tail)
        self.assertEqual(self.counters.get(1, cnt.DISPARITY_ERROR), 0)


class Align64b66bTest(unittest.TestCase):
    def build(self, blocks, faults=()):
        link = tx.Link(tx.ENCODING_64B66B, 1)
        link.idle(8 * 150)
        start = len(link)
        for block in blocks:
            for j, item in enumerate(block):
                link.raw([item] * 4)
        for block, kind in faults:
            link.fault(start + 32 * block, kind)
        link.idle(16)
        return tx.serialize_64b66b(link, 0, 17, 0x5A5A5A5A5)

    def run_lane(self, bits):
        counters = cnt.Counters()
        record = aligner.LaneRecord()
        lane = aligner.Align64b66b(0, counters, record)
        buffer = aligner.WordBuffer(0, counters, record)
        words = words_of(bits)
        cycle = 0
        while words:
            made = lane.push(words.pop(0), cycle) if tx.window_limit(cycle) else []
            buffer.cycle(made, cycle)
            cycle += 1
        for _ in range(20):
            buffer.cycle([], cycle)
            cycle += 1
        self.assertEqual(counters.get(0, cnt.WORD_BUFFER_OVERFLOW), 0)
        return counters, record

    def test_lock_and_decode(self):
        block = [(pk.COM, True), (pk.SKP, True), (pk.SKP, True), (pk.SKP, True)] + [(0x33, False)] * 4
        counters, record = self.run_lane(self.build([block]))
        self.assertEqual(counters.get(0, cnt.LOCK_ACQUIRED), 1)
        position = record.values.index(pk.COM)
        self.assertEqual(record.values[position:position + 8], [pk.COM, pk.SKP, pk.SKP, pk.SKP] + [0x33] * 4)
        self.assertEqual(record.controls[position:position + 8], [True] * 4 + [False] * 4)
        self.assertEqual(position % 8, 0)

    def lock_loss(self, bad_headers, lost_bits=0):
        """bad_headers invalid headers in a row, from the 5th block of a window."""
        link = tx.Link(tx.ENCODING_64B66B, 1)
        link.idle(8 * 150)
        probe = aligner.Align64b66b(0, cnt.Counters(), aligner.LaneRecord())
        bits = tx.serialize_64b66b(link, 0, 17, 0x5A5A5A5A5)
        for start in range(0, len(bits) - 39, 40):
            probe.push(bits[start:start + 40], 0)
        window = (probe.lock_consumed - 17) // 66
        first = len(link) // 32
        link.idle(8 * 300)
        start = first + 4 + (window - first) % 64
        for block in range(start, start + bad_headers):
            link.fault(32 * block, "header")
        link.slip(32 * (start + bad_headers - 1), lost_bits)
        return self.run_lane(tx.serialize_64b66b(link, 0, 17, 0x5A5A5A5A5))

    def test_fifteen_invalid_headers_keep_lock(self):
        counters, record = self.lock_loss(15)
        self.assertEqual(counters.get(0, cnt.INVALID_SYNC_HEADER), 15)
        self.assertEqual(counters.get(0, cnt.LOCK_LOST), 0)
        self.assertEqual(record.hazards, [])

    def test_sixteen_lose_lock(self):
        counters, record = self.lock_loss(16)
        self.assertEqual(counters.get(0, cnt.INVALID_SYNC_HEADER), 16)
        self.assertEqual(counters.get(0, cnt.LOCK_LOST), 1)
        self.assertEqual(counters.get(0, cnt.LOCK_ACQUIRED), 2)
        self.assertEqual(counters.get(0, cnt.REALIGN), 0)
        self.assertEqual(record.hazards, [])

    def test_relock_after_lost_bits(self):
        counters, _ = self.lock_loss(16, lost_bits=7)
        self.assertEqual(counters.get(0, cnt.LOCK_ACQUIRED), 1)
        self.assertEqual(counters.get(0, cnt.REALIGN), 1)

    def test_header_and_block_errors(self):
        data = [(0x11, False)] * 8
        counters, record = self.run_lane(self.build([data, data, data], faults=[(0, "header"), (2, "block")]))
        self.assertEqual(counters.get(0, cnt.INVALID_SYNC_HEADER), 1)
        self.assertEqual(counters.get(0, cnt.BLOCK_ERROR), 1)
        self.assertEqual(counters.get(0, cnt.CODE_VIOLATION), 0)
        self.assertEqual(sum(record.errors), 16)


class WordBufferTest(unittest.TestCase):
    def test_block_every_cycle(self):
        # occupancy after cycle k is k + 2 until it reaches 16 after cycle 14,
        # then blocks alternate between dropped (16 waiting) and taken (15 waiting)
        counters = cnt.Counters()
        record = aligner.LaneRecord()
        buffer = aligner.WordBuffer(2, counters, record)
        block = [[(n, False, False)] * 4 for n in range(2)]
        dropped = [cycle for cycle in range(20) if buffer.cycle(block, cycle)]
        self.assertEqual(dropped, [15, 17, 19])
        self.assertEqual(counters.get(2, cnt.WORD_BUFFER_OVERFLOW), 3)
        self.assertEqual(len(buffer.words), 15)
        self.assertEqual([cycle for cycle, kind in record.events if kind == "overflow"], dropped)

        for cycle in range(20, 40):
            buffer.cycle([], cycle)
        self.assertEqual(len(record.values), 4 * 2 * 17)
        self.assertEqual(record.values[::4], [0, 1] * 17)

    def test_burst_over_the_limit(self):
        """Four periods at the window limit lock every lane and leave the gearbox at
        a block boundary (132 valid cycles are 80 blocks). After 40 idle cycles the
        buffer is empty, and a burst of 99 valid cycles follows.

        In any 33 valid cycles from a block boundary, blocks complete in cycles 1, 3,
        4, 6, 8, 9, 11, 13, 14, 16, 18, 19, 21, 23, 24, 26, 28, 29, 31 and 32, and
        the occupancy gains 7 words. The first 33 cycles end at 9 (nothing leaves
        in cycles 0 and 1), the next 33 at 16, and the last 33 drop the blocks of
        cycles 70, 80, 90 and 98. Lanes 2 and 3 run 10 cycles behind lanes 0 and 1,
        so their drops fall in cycles 80, 90, 100 and 108, and six cycles hold an
        overflow."""
        link = tx.Link(tx.ENCODING_64B66B, 3)
        link.idle(8 * 140)
        lanes = [tx.serialize_64b66b(link, lane, 0, 0x155 + lane) for lane in range(4)]

        def pattern(step):
            if step < 0 or 160 <= step < 200 or step >= 299:
                return False
            return step >= 200 or step % 40 < 33

        stimulus = tx.Stimulus(tx.ENCODING_64B66B)
        positions = [0] * 4
        for step in range(360):
            valid = 0
            words = []
            for lane in range(4):
                if pattern(step - (10 if lane >= 2 else 0)):
                    valid |= 1 << lane
                    words.append(lanes[lane][positions[lane]:positions[lane] + 40])
                    positions[lane] += 40
                else:
                    words.append("0" * 40)
            stimulus.valid.append(valid)
            stimulus.words.append(words)
            stimulus.peer.append(None)
        self.assertEqual(positions, [9240] * 4)

        counters = cnt.Counters()
        records, _, backlog = monitor.receive(stimulus, counters)
        for lane in range(4):
            first = 200 + (10 if lane >= 2 else 0)
            drops = [cycle - first for cycle, kind in records[lane].events if kind == "overflow"]
            self.assertEqual(drops, [70, 80, 90, 98])
            self.assertEqual(counters.get(lane, cnt.LOCK_ACQUIRED), 1)
            self.assertEqual(counters.get(lane, cnt.WORD_BUFFER_OVERFLOW), 4)
            # 76 blocks delivered after the lock block, 4 of them dropped
            self.assertEqual(len(records[lane].values), 8 * (76 - 4))
        self.assertEqual(counters.get(*cnt.OVERFLOW_CYCLE), 6)
        self.assertEqual(backlog, [16] * 4)


class ParserTest(unittest.TestCase):
    def setUp(self):
        self.counters = cnt.Counters()
        self.parser = parser.Parser(self.counters)

    def feed(self, items):
        """items are (value, control) or (value, control, error)."""
        items = [tuple(item) + (False,) * (3 - len(item)) for item in items]
        items += [(0, False, False)] * (-len(items) % 32)
        for start in range(0, len(items), 32):
            word = items[start:start + 32]
            self.parser.word(*[[item[n] for item in word] for n in range(3)], start)

    def packet(self, vl, sl, pkt_len, ending=pk.EGP, **options):
        body = pk.data_body(vl, sl, pkt_len, bytes(4 * pkt_len - 12), **options)
        return [(pk.SDP, True)] + [(value, False) for value in body] + [(ending, True)]

    def test_good_packets(self):
        self.feed(self.packet(3, 9, 7) + self.packet(12, 1, 20) + self.packet(15, 15, 8))
        self.assertEqual(self.counters.get(cnt.VL_PACKETS, 3), 1)
        self.assertEqual(self.counters.get(cnt.VL_BYTES, 3), 30)
        self.assertEqual(self.counters.get(cnt.VL_BLOCKS, 14), 2)
        self.assertEqual(self.counters.get(cnt.VL_PACKETS, 15), 1)
        self.assertEqual(self.counters.get(cnt.SL_BYTES, 1), 82)
        self.assertEqual(self.counters.nonzero().get(cnt.FRAMING_ERROR), None)

    def test_check_order(self):
        both = self.packet(2, 0, 9)
        both[20] = (both[20][0] ^ 1, False)
        vcrc_only = self.packet(2, 0, 9)
        vcrc_only[-2] = (vcrc_only[-2][0] ^ 1, False)
        ebp = self.packet(2, 0, 9, ending=pk.EBP)
        ebp[20] = (ebp[20][0] ^ 1, False)
        self.feed(both + vcrc_only + ebp + self.packet(2, 0, 9, length_field=10))
        self.assertEqual(self.counters.get(cnt.ERROR_BANK, 8), 2)
        self.assertEqual(self.counters.get(cnt.ERROR_BANK, 9), 0)
        self.assertEqual(self.counters.get(*cnt.BAD_PACKET_DELIMITER), 1)
        self.assertEqual(self.counters.get(*cnt.FRAMING_ERROR), 1)
        self.assertEqual(self.counters.get(cnt.VL_PACKETS, 2), 4)

    def test_framing(self):
        self.feed([(pk.SDP, True), (0, False), (pk.EGP, True), (0, False)])
        self.feed(self.packet(1, 0, 7)[:10] + [(0, False)] * 2 + self.packet(1, 0, 7))
        self.feed([(0, False)] * 3 + [(pk.EBP, True)])
        self.assertEqual(self.counters.get(*cnt.FRAMING_ERROR), 3)
        self.assertEqual(self.counters.get(cnt.VL_PACKETS, 1), 1)

    DAMAGE = {"error": (0, False, True), "flagged control": (pk.EGP, True, True),
              "PAD": (pk.PAD, True, False), "SKP": (pk.SKP, True, False)}

    def damaged(self, vl, sl, byte, kind):
        """A packet whose byte `byte` carries the error flag or is replaced by a control symbol."""
        items = self.packet(vl, sl, 16)
        value = items[1 + byte][0]
        items[1 + byte] = (value, False, True) if kind == "flagged data" else self.DAMAGE[kind]
        return items

    def test_damaged_lrh(self):
        kinds = ("error", "flagged data", "flagged control", "PAD", "SKP")
        for kind in kinds:
            for byte in range(pk.LRH_BYTES):
                self.feed(self.damaged(2, 6, byte, kind))
            self.feed(self.damaged(3, 9, pk.LRH_BYTES, kind))
        self.feed(self.damaged(2, 6, 4, "error")[:-1] + [(pk.EBP, True)])
        self.assertEqual(self.counters.get(*cnt.FRAMING_ERROR), len(kinds) * (pk.LRH_BYTES + 1) + 1)
        for bank in (cnt.VL_PACKETS, cnt.VL_BYTES, cnt.VL_BLOCKS):
            self.assertEqual([self.counters.get(bank, index) for index in (0, 1, 2, 14, 15)], [0] * 5)
        for bank in (cnt.SL_PACKETS, cnt.SL_BYTES):
            self.assertEqual([self.counters.get(bank, index) for index in (0, 1, 6, 15)], [0] * 4)
        self.assertEqual(self.counters.get(cnt.VL_PACKETS, 3), len(kinds))
        self.assertEqual(self.counters.get(cnt.SL_BYTES, 9), len(kinds) * 66)
        self.assertEqual(self.counters.get(*cnt.BAD_PACKET_DELIMITER), 0)
        # credit sees the packets damaged after the LRH alone
        self.assertEqual([event[1:] for event in self.parser.events], [("data", 3, 2)] * len(kinds))

    def test_third_end_in_a_word(self):
        short = [(pk.SDP, True)] + [(0x10, False)] * 8 + [(pk.EGP, True)]
        self.feed(short * 3)
        self.assertEqual(self.counters.get(*cnt.FRAMING_ERROR), 3)
        self.assertEqual(self.counters.get(cnt.VL_PACKETS, 1), 2)

    def test_minimum_length(self):
        self.feed(self.packet(1, 0, 6) + self.packet(1, 0, 5))
        self.assertEqual(self.counters.get(*cnt.FRAMING_ERROR), 1)
        self.assertEqual(self.counters.get(cnt.VL_PACKETS, 1), 2)
        self.assertEqual(self.counters.get(cnt.VL_BYTES, 1), 26 + 22)
        self.assertEqual(self.counters.nonzero().get((cnt.ERROR_BANK, 4 + cnt.ICRC)), None)

    def test_raw_packets_carry_no_icrc(self):
        for lnh in (pk.LNH_RAW, pk.LNH_IPV6, pk.LNH_LOCAL, pk.LNH_GLOBAL):
            self.feed(self.packet(lnh, 0, 9, lnh=lnh, icrc_field=b"\x01\x02\x03\x04"))
        bad_vcrc = self.packet(0, 0, 9, lnh=pk.LNH_RAW)
        bad_vcrc[-2] = (bad_vcrc[-2][0] ^ 0x10, False)
        self.feed(bad_vcrc)
        self.assertEqual([self.counters.get(cnt.ERROR_BANK, 4 * vl + cnt.ICRC) for vl in range(4)], [0, 0, 1, 1])
        self.assertEqual(self.counters.get(cnt.ERROR_BANK, cnt.VCRC), 1)

    def rewritten(self, lnh, pkt_len, byte, bit):
        """A packet with one bit changed after its ICRC was made and the VCRC made again."""
        items = self.packet(2, 0, pkt_len, lnh=lnh)
        body = bytearray(value for value, _ in items[1:-1])
        body[byte] ^= 1 << bit
        body[-2:] = crc.little_endian(crc.vcrc(bytes(body[:-2])), 2)
        return [items[0]] + [(value, False) for value in body] + [items[-1]]

    def test_rewritten_fields(self):
        # (LNH, PktLen, byte, bit) on VL 2; byte 0 bit 5 moves the packet to VL 0
        masked = [(pk.LNH_LOCAL, 16, 0, 5), (pk.LNH_LOCAL, 16, 12, 3), (pk.LNH_GLOBAL, 18, 0, 5),
                  (pk.LNH_GLOBAL, 18, 0, 0), (pk.LNH_GLOBAL, 18, 1, 4), (pk.LNH_GLOBAL, 18, 6, 0),
                  (pk.LNH_GLOBAL, 18, 8, 2), (pk.LNH_GLOBAL, 18, 15, 7), (pk.LNH_GLOBAL, 18, 52, 1),
                  (pk.LNH_GLOBAL, 6, 15, 0), (pk.LNH_GLOBAL, 6, 3, 0)]
        invariant = [(pk.LNH_LOCAL, 16, 0, 0), (pk.LNH_LOCAL, 16, 1, 4), (pk.LNH_LOCAL, 16, 2, 0),
                     (pk.LNH_LOCAL, 16, 6, 0), (pk.LNH_LOCAL, 16, 15, 0), (pk.LNH_LOCAL, 16, 52, 0),
                     (pk.LNH_LOCAL, 6, 7, 7), (pk.LNH_GLOBAL, 18, 8, 4), (pk.LNH_GLOBAL, 18, 12, 0),
                     (pk.LNH_GLOBAL, 18, 53, 7)]
        for flip in masked + invariant:
            self.feed(self.rewritten(*flip))
        icrc_errors = [self.counters.get(cnt.ERROR_BANK, 4 * index + cnt.ICRC) for index in range(16)]
        self.assertEqual(icrc_errors[2], len(invariant))
        self.assertEqual(sum(icrc_errors), len(invariant))
        self.assertEqual(self.counters.get(cnt.VL_PACKETS, 0), 2)
        self.assertEqual(self.counters.get(cnt.ERROR_BANK, 2 * 4 + cnt.VCRC), 0)
        self.assertEqual(self.counters.get(*cnt.FRAMING_ERROR), 0)

    def test_two_minimum_packets_in_one_word(self):
        # the first ends at byte 2 of the second word, and the second lies in bytes 3 to 30 of it
        first = self.packet(1, 0, 6)
        second = self.packet(2, 0, 6)
        second[20] = (second[20][0] ^ 0x40, False)
        second[-3:-1] = [(value, False) for value in crc.little_endian(
            crc.vcrc(bytes(value for value, _ in second[1:-3])), 2)]
        self.feed([(0, False)] * 7 + first + second)
        self.assertEqual(self.parser.words, 2)
        self.assertEqual(self.parser.data_ends, 2)
        self.assertEqual(self.counters.get(cnt.VL_PACKETS, 1) + self.counters.get(cnt.VL_PACKETS, 2), 2)
        self.assertEqual(self.counters.get(cnt.ERROR_BANK, 2 * 4 + cnt.ICRC), 1)
        self.assertEqual(self.counters.get(cnt.ERROR_BANK, 1 * 4 + cnt.ICRC), 0)

    def test_link_packets(self):
        good = [(pk.SLP, True)] + [(v, False) for v in pk.link_body(0, 4, 100, 300)] + [(pk.EGP, True)]
        bad = [(pk.SLP, True)] + [(v, False) for v in pk.link_body(0, 4, 100, 300)[:5]] + [(0, False), (pk.EGP, True)]
        op = [(pk.SLP, True)] + [(v, False) for v in pk.link_body(2, 4, 100, 300)] + [(pk.EGP, True)]
        self.feed(good + bad + op + good)
        self.assertEqual(self.counters.get(*cnt.BAD_LPCRC), 1)
        self.assertEqual(self.counters.get(*cnt.FRAMING_ERROR), 1)
        self.assertEqual([event[1:] for event in self.parser.events], [("link", 4, 0, 100, 300)] * 2)


class CreditTest(unittest.TestCase):
    def test_load_check_and_reload(self):
        counters = cnt.Counters()
        state = credit.Credit(counters)
        state.data_end(2, 5)
        state.flow_control(2, pk.OP_NORMAL, 40, 0, 0)
        state.data_end(2, 3)
        state.flow_control(2, pk.OP_NORMAL, 43, 0, 0)
        state.flow_control(2, pk.OP_NORMAL, 50, 0, 0)
        state.flow_control(2, pk.OP_NORMAL, 50, 0, 0)
        state.flow_control(2, pk.OP_INIT, 7, 0, 0)
        state.flow_control(2, pk.OP_NORMAL, 7, 0, 0)
        self.assertEqual(counters.get(cnt.ERROR_BANK, 2 * 4 + cnt.FCTBS), 1)

    def test_limit_window(self):
        counters = cnt.Counters()
        state = credit.Credit(counters)
        state.peer(1, 100)
        state.flow_control(1, pk.OP_INIT, 4000, 0, 0)
        state.data_end(1, 196)
        state.data_end(1, 1)
        state.peer(1, 101 + 2048)
        state.peer(1, 101 + 2049)
        self.assertEqual(counters.get(cnt.ERROR_BANK, 1 * 4 + cnt.FCCL), 2)

    def test_untracked(self):
        counters = cnt.Counters()
        state = credit.Credit(counters)
        state.flow_control(9, pk.OP_NORMAL, 5, 5, 0)
        state.peer(15, 0)
        self.assertEqual(state.reports, [])
        self.assertEqual(counters.nonzero(), {})


class CountersTest(unittest.TestCase):
    def test_index_map(self):
        self.assertEqual([cnt.vl_index(vl) for vl in range(16)], list(range(4)) + [14] * 11 + [15])
        self.assertEqual([cnt.vl_index(vl, data_vls=8) for vl in range(16)], list(range(8)) + [14] * 7 + [15])
        self.assertEqual(cnt.vl_index(14, data_vls=15), 14)
        self.assertEqual(len(list(cnt.Counters().lines())), 13 * 16 + 64)

    def test_wrap(self):
        counters = cnt.Counters()
        counters.add(9, 0, (1 << 46) - 1)
        counters.add(9, 0, 2)
        counters.add(13, 0, (1 << 46) + 1)
        self.assertEqual(counters.get(9, 0), 1)
        self.assertEqual(counters.get(13, 0), (1 << 46) + 1)


class EndToEndTest(unittest.TestCase):
    def stream(self, encoding):
        link = tx.Link(encoding, 9)
        link.idle(8 if encoding == tx.ENCODING_8B10B else 8 * 200)
        if encoding == tx.ENCODING_8B10B:
            for _ in range(4):
                link.ordered_set("SKIP")
            link.idle(16)
        for kind in ("TS1", "TS2", "SKIP"):
            link.pad(8)
            link.ordered_set(kind)
            link.idle(24)
        link.pad(8)
        link.link_packet(3, 77, op=pk.OP_INIT, fctbs=0)
        for n in range(6):
            link.data_packet(3, n, 7 + 13 * n)
        link.link_packet(3, 78)
        link.data_packet(9, 2, 30, damage="icrc")
        link.idle(64)
        link.pad(8)
        return link

    def test_8b10b(self):
        link = self.stream(tx.ENCODING_8B10B)
        stimulus = tx.Stimulus(tx.ENCODING_8B10B)
        stimulus.send([tx.serialize_8b10b(link, lane, lane, 2 * lane) for lane in range(4)], tx.full_rate)
        self.check(monitor.run(stimulus), skips=1)

    def test_64b66b(self):
        link = self.stream(tx.ENCODING_64B66B)
        stimulus = tx.Stimulus(tx.ENCODING_64B66B)
        stimulus.send([tx.serialize_64b66b(link, lane, 9 * lane + 5, 77 + lane) for lane in range(4)], tx.window_limit)
        result = self.check(monitor.run(stimulus), skips=1)
        self.assertEqual(result.counters.get(*cnt.ENCODING_CHANGE), 1)
        self.assertLessEqual(max(result.backlog), 9)

    def test_out_of_step(self):
        for late, counts in (((0,), [1, 0, 0, 0]), ((2,), [0, 0, 1, 0]), ((1, 3), [1, 1, 1, 1])):
            link = self.stream(tx.ENCODING_8B10B)
            link.pad(8)
            for lane in late:
                link.insert(len(link) + lane, 1)
            link.ordered_set("SKIP")
            for kind in ("TS1", "SKIP"):
                link.idle(24)
                link.pad(8)
                link.ordered_set(kind)
            link.idle(24)
            link.data_packet(2, 1, 9)
            link.idle(64)
            stimulus = tx.Stimulus(tx.ENCODING_8B10B)
            stimulus.send([tx.serialize_8b10b(link, lane, lane, 2 * lane) for lane in range(4)], tx.full_rate)
            result = monitor.run(stimulus)
            self.assertEqual(result.hazards, [])
            values = result.counters
            self.assertEqual([values.get(4 + lane, cnt.OUT_OF_STEP) for lane in range(4)], counts)
            self.assertEqual(values.get(*cnt.ALIGNMENT_LOST), 1)
            self.assertEqual(values.get(*cnt.ALIGNMENT_GAINED), 2)
            self.assertEqual(values.get(cnt.VL_PACKETS, 2), 1)

    def test_runs_of_training_sets_start_once(self):
        link = self.stream(tx.ENCODING_8B10B)
        link.pad(8)
        for kind in ("TS1", "TS2"):
            for _ in range(16):
                link.ordered_set(kind)
        link.idle(64)
        stimulus = tx.Stimulus(tx.ENCODING_8B10B)
        stimulus.send([tx.serialize_8b10b(link, lane, 4 * lane, 2 * lane) for lane in range(4)], tx.full_rate)
        records, _, _ = monitor.receive(stimulus, cnt.Counters())
        starts = deskew.count_ordered_sets(records, cnt.Counters())
        for lane_starts in starts:
            # the training of the stream, then the first TS1 and the first TS2 of the runs
            self.assertEqual([start.kind for start in lane_starts], ["TS1", "TS2", "SKIP", "TS1", "TS2"])

    def test_ten_word_skew_aligns(self):
        link = self.stream(tx.ENCODING_8B10B)
        stimulus = tx.Stimulus(tx.ENCODING_8B10B)
        skews = [(0, 3), (0, 3), (40, 3), (0, 3)]
        stimulus.send([tx.serialize_8b10b(link, lane, *skews[lane]) for lane in range(4)], tx.full_rate)
        self.check(monitor.run(stimulus), skips=1)

    def test_flagged_lane_number_is_read_by_value(self):
        link = self.stream(tx.ENCODING_8B10B)
        link.pad(8)
        start = link.ordered_set("TS1")
        for lane in (0, 1):
            link.fault(start + 4 + lane, "invalid")
        link.idle(64)
        stimulus = tx.Stimulus(tx.ENCODING_8B10B)
        stimulus.send([tx.serialize_8b10b(link, lane, lane, 2 * lane) for lane in range(4)], tx.full_rate)
        result = monitor.run(stimulus)
        values = result.counters
        self.assertEqual(result.hazards, [])
        # an invalid code reads 0x00, which is lane 0's number only
        self.assertEqual([values.get(4 + lane, cnt.TS1) for lane in range(4)], [2, 1, 2, 2])
        self.assertEqual([values.get(4 + lane, cnt.UNKNOWN_ORDERED_SET) for lane in range(4)], [0, 1, 0, 0])
        self.assertEqual([values.get(4 + lane, cnt.OUT_OF_STEP) for lane in range(4)], [0] * 4)

    def test_flagged_com_puts_its_lane_out_of_step(self):
        link = self.stream(tx.ENCODING_8B10B)
        link.pad(8)
        start = link.ordered_set("SKIP")
        link.fault(start + 2, "column")
        link.idle(32)
        for kind in ("TS1", "SKIP"):
            link.pad(8)
            link.ordered_set(kind)
            link.idle(24)
        link.data_packet(2, 1, 9)
        link.idle(64)
        stimulus = tx.Stimulus(tx.ENCODING_8B10B)
        stimulus.send([tx.serialize_8b10b(link, lane, lane, 2 * lane) for lane in range(4)], tx.full_rate)
        result = monitor.run(stimulus)
        values = result.counters
        self.assertEqual(result.hazards, [])
        self.assertEqual([values.get(4 + lane, cnt.OUT_OF_STEP) for lane in range(4)], [0, 0, 1, 0])
        self.assertEqual([values.get(4 + lane, cnt.SKIP) for lane in range(4)], [3, 3, 2, 3])
        self.assertEqual(values.get(2, cnt.DISPARITY_ERROR), 1)
        self.assertEqual(values.get(cnt.VL_PACKETS, 2), 1)

    def test_wire_flip_reaches_three_payload_bits(self):
        link = tx.Link(tx.ENCODING_64B66B, 9)
        link.idle(64)
        link.ordered_set("TS1")
        link.idle(64)
        clean = tx.serialize_64b66b(link, 2, 0, 0x5A5)
        link.flip(4 * 65 + 2, 0)
        flipped = tx.serialize_64b66b(link, 2, 0, 0x5A5)
        payloads = []
        for bits in (clean, flipped):
            payload = [int(bits[66 * block + n]) for block in range(len(bits) // 66) for n in range(2, 66)]
            payloads.append(code64b66b.Scrambler(0x5A5).descramble(payload))
        self.assertEqual(sum(a != b for a, b in zip(clean, flipped)), 1)
        self.assertEqual([n for n, (a, b) in enumerate(zip(*payloads)) if a != b], [8 * 65, 8 * 65 + 39, 8 * 65 + 58])

    def check(self, result, skips):
        values = result.counters
        self.assertEqual(result.hazards, [])
        for lane in range(4):
            self.assertEqual(values.get(lane, cnt.LOCK_ACQUIRED), 1)
            self.assertEqual(values.get(4 + lane, cnt.TS1), 1)
            self.assertEqual(values.get(4 + lane, cnt.TS2), 1)
            self.assertEqual(values.get(4 + lane, cnt.SKIP), skips)
        self.assertEqual(values.get(*cnt.ALIGNMENT_GAINED), 1)
        self.assertEqual(values.get(cnt.VL_PACKETS, 3), 6)
        self.assertEqual(values.get(cnt.VL_BYTES, 3), sum(4 * (7 + 13 * n) + 2 for n in range(6)))
        self.assertEqual(values.get(cnt.ERROR_BANK, 14 * 4 + cnt.ICRC), 1)
        self.assertEqual(values.get(cnt.ERROR_BANK, 3 * 4 + cnt.FCTBS), 0)
        self.assertEqual(result.reports, [(3, 77), (3, 78)])
        return result



class CaseTest(unittest.TestCase):
    def test_variant_counts_what_it_intends(self):
        stimulus, details = cases.variant()
        values = monitor.run(stimulus).counters
        self.assertEqual(values.get(cnt.ERROR_BANK, 4 * cases.VL_LOCAL_INVARIANT + cnt.ICRC),
                         details["ICRC errors intended, no GRH"])
        self.assertEqual(values.get(cnt.ERROR_BANK, 4 * cases.VL_GLOBAL_INVARIANT + cnt.ICRC),
                         details["ICRC errors intended, GRH"])
        raw = cnt.vl_index(cases.VL_RAW)
        self.assertEqual(values.get(cnt.ERROR_BANK, 4 * raw + cnt.VCRC), details["raw VCRC errors intended"])
        quiet = [4 * index + kind for index in (cases.VL_GOOD, cases.VL_LOCAL_MASKED, cases.VL_GLOBAL_MASKED)
                 for kind in range(4)] + [4 * raw + cnt.ICRC, 4 * raw + cnt.FCTBS]
        self.assertEqual([values.get(cnt.ERROR_BANK, index) for index in quiet], [0] * len(quiet))
        self.assertEqual(values.get(*cnt.FRAMING_ERROR), 0)

    def test_damaged_lrh_moves_no_packet_counter(self):
        for name in ("lrhdamage", "lrhdamage64"):
            stimulus, details = cases.CASES[name]()
            result = monitor.run(stimulus)
            values = result.counters
            damaged = details["LRH damaged"] + details["damaged after the LRH"]
            self.assertEqual(result.hazards, [])
            self.assertEqual(values.get(*cnt.FRAMING_ERROR), damaged)
            self.assertEqual(values.get(*cnt.BAD_PACKET_DELIMITER), 0)
            for bank in (cnt.VL_PACKETS, cnt.VL_BYTES, cnt.VL_BLOCKS):
                self.assertEqual([values.get(bank, index) for index in (0, cases.VL_LRH_DAMAGED, 14, 15)], [0] * 4)
            self.assertEqual(values.get(cnt.SL_PACKETS, cases.SL_LRH_DAMAGED), 0)
            self.assertEqual(values.get(cnt.VL_PACKETS, cases.VL_BODY_DAMAGED), details["damaged after the LRH"])
            self.assertEqual(values.get(cnt.SL_PACKETS, cases.SL_BODY_DAMAGED), details["damaged after the LRH"])
            self.assertEqual(values.get(cnt.VL_BYTES, cases.VL_BODY_DAMAGED),
                             details["damaged after the LRH"] * (4 * cases.DAMAGE_PKT_LEN + 2))
            self.assertEqual(values.get(cnt.SL_PACKETS, cases.SL_CLEAN), values.get(cnt.VL_PACKETS, cases.VL_CLEAN))
            self.assertEqual([values.get(cnt.ERROR_BANK, index) for index in range(64)], [0] * 64)
            for lane in range(4):
                self.assertEqual(values.get(lane, cnt.LOCK_LOST), 0)
            self.assertEqual(values.get(*cnt.ALIGNMENT_LOST), 0)
        self.assertGreaterEqual(details["LRH damaged"], 8 * len(cases.DAMAGE_OFFSETS))

    def test_training_after_a_lost_alignment_counts_every_packet(self):
        for name, gained in (("tsdamage", 4), ("skipnext", 3), ("relockmid", 2), ("relocklate", 2)):
            stimulus, details = cases.CASES[name]()
            result = monitor.run(stimulus)
            values = result.counters
            self.assertEqual(result.hazards, [])
            self.assertEqual(sum(values.get(cnt.VL_PACKETS, index) for index in range(16)), details["sent"]["data"])
            self.assertEqual(values.get(*cnt.FRAMING_ERROR), 0)
            self.assertEqual(values.get(*cnt.ALIGNMENT_GAINED), gained)

    def test_relock_of_the_earliest_lane_counts_every_packet(self):
        stimulus, details = cases.CASES["relockearly"]()
        result = monitor.run(stimulus)
        values = result.counters
        rounds = len(cases.EARLY_RELOCK_ROUNDS)
        early = cases.EARLY_LANE
        self.assertEqual(sum(values.get(cnt.VL_PACKETS, index) for index in range(16)), details["sent"]["data"])
        self.assertEqual(result.hazards, [])
        self.assertEqual(values.get(early, cnt.LOCK_LOST), rounds)
        # the lane locks on the commas of TS1 1 to 4 and sees none of those sets
        others = [lane for lane in range(4) if lane != early]
        for lane in others:
            self.assertEqual(values.get(4 + early, cnt.TS1), values.get(4 + lane, cnt.TS1) - 4 * rounds)
        self.assertEqual(values.get(*cnt.FRAMING_ERROR), 0)
        self.assertEqual(values.get(*cnt.ALIGNMENT_GAINED), rounds + 1)
        self.assertEqual([values.get(4 + lane, cnt.OUT_OF_STEP) for lane in range(4)], [0] * 4)

    def test_unknown_set_before_a_skip_in_one_lane_word(self):
        stimulus, details = cases.CASES["skipunknown"]()
        result = monitor.run(stimulus)
        values = result.counters
        damaged = cases.UNKNOWN_SKIP_LANE
        self.assertEqual(result.hazards, [])
        self.assertEqual(sum(values.get(cnt.VL_PACKETS, index) for index in range(16)), details["sent"]["data"])

        # COM, COM in bytes 0 and 1 of one lane word, and no SKIP start there
        records, _, _ = monitor.receive(stimulus, cnt.Counters())
        record = records[damaged]
        pairs = [index for index in range(len(record.values) - 1)
                 if all(record.controls[n] and record.values[n] == pk.COM for n in (index, index + 1))]
        self.assertEqual(len(pairs), 1)
        self.assertEqual(pairs[0] % deskew.WORD_BYTES, 0)
        starts = deskew.count_ordered_sets(records, cnt.Counters())
        self.assertNotIn(pairs[0] + 1, [start.index for start in starts[damaged]])

        self.assertEqual([values.get(4 + lane, cnt.UNKNOWN_ORDERED_SET) for lane in range(4)],
                         [int(lane == damaged) for lane in range(4)])
        self.assertEqual(values.get(*cnt.ALIGNMENT_GAINED), 2)
        self.assertEqual(values.get(*cnt.ALIGNMENT_LOST), 1)
        self.assertEqual([values.get(4 + lane, cnt.OUT_OF_STEP) for lane in range(4)], [1, 0, 0, 0])

        # without the extra COM the SKIP is a start, and the next SKIP puts lane 2 out of step
        plain = monitor.run(cases.unknown_before_skip(extra_com=False)[0]).counters
        self.assertEqual(plain.get(*cnt.ALIGNMENT_GAINED), 3)
        self.assertEqual(plain.get(*cnt.ALIGNMENT_LOST), 2)
        self.assertEqual([plain.get(4 + lane, cnt.OUT_OF_STEP) for lane in range(4)],
                         [int(lane in (0, damaged)) for lane in range(4)])

    def test_flipped_lane_number_in_64b66b_training_counts_every_packet(self):
        stimulus, details = cases.CASES["tsflip64"]()
        result = monitor.run(stimulus)
        values = result.counters
        rounds = len(cases.FLIP_ROUNDS)
        flipped = [early for early, _ in cases.FLIP_ROUNDS]
        self.assertEqual(sum(values.get(cnt.VL_PACKETS, index) for index in range(16)), details["sent"]["data"])
        self.assertEqual(result.hazards, [])
        self.assertEqual([values.get(4 + lane, cnt.UNKNOWN_ORDERED_SET) for lane in range(4)],
                         [flipped.count(lane) for lane in range(4)])
        self.assertEqual(values.get(*cnt.FRAMING_ERROR), 0)
        self.assertEqual(values.get(*cnt.ALIGNMENT_GAINED), rounds + 1)
        # only the late lane's missing COMs are out of step
        self.assertEqual([values.get(4 + lane, cnt.OUT_OF_STEP) for lane in range(4)],
                         [rounds if lane == cases.LATE_LANE else 0 for lane in range(4)])

    def test_minpkt_has_two_ends_in_a_word(self):
        stimulus, _ = cases.minpkt()
        ends = []
        original = parser.Parser.word

        def word(self, *arguments):
            original(self, *arguments)
            ends.append(self.data_ends)

        parser.Parser.word = word
        try:
            values = monitor.run(stimulus).counters
        finally:
            parser.Parser.word = original
        self.assertGreaterEqual(ends.count(2), 60)
        self.assertEqual(max(ends), 2)
        self.assertEqual(values.get(*cnt.FRAMING_ERROR), 0)


class StormTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.stimulus, cls.details = cases.storm()
        cls.result = monitor.run(cls.stimulus, trace=True)

    def test_trace_adds_up(self):
        totals = {}
        for _, bank, index, increment in self.result.trace:
            totals[(bank, index)] = totals.get((bank, index), 0) + increment
        self.assertEqual(self.result.hazards, [])
        self.assertEqual({key: value for key, value in totals.items() if value}, self.result.counters.nonzero())

    def test_errors_in_every_cycle(self):
        first, end = self.details["storm"]
        lines = {(line, index % 4) for line, bank, index, _ in self.result.trace if bank == cnt.ERROR_BANK}
        for line in range(first, end):
            self.assertIn((line, cnt.FCCL), lines)
        crc = sum(1 for line, bank, index, _ in self.result.trace
                  if bank == cnt.ERROR_BANK and index % 4 in (cnt.VCRC, cnt.ICRC) and first <= line < end)
        self.assertGreater(crc, (end - first) * 2 // 5)

    def test_fourteen_counters_at_most(self):
        moved = [index for (bank, index) in self.result.counters.nonzero() if bank == cnt.ERROR_BANK]
        self.assertLessEqual(len(moved), 14)

    def test_cut_ends_with_the_totals(self):
        step = self.details["cut"]
        rows = list(make_cases.cut_lines(self.result.trace, len(self.stimulus) + 1, step))
        self.assertEqual(len(rows) % 64, 0)
        last = [int(value, 16) for value in rows[-64:]]
        self.assertEqual(last, [self.result.counters.get(cnt.ERROR_BANK, index) for index in range(64)])
        for row in range(64, len(rows), 64):
            for index in range(64):
                self.assertLessEqual(int(rows[row - 64 + index], 16), int(rows[row + index], 16))


class StimulusFileTest(unittest.TestCase):
    def test_hex_layout(self):
        stimulus = tx.Stimulus(tx.ENCODING_8B10B)
        stimulus.send(["1" + "0" * 39 + "01" + "0" * 38, "0" * 39 + "1" + "0" * 40, "0" * 80, "1" * 80],
                      lambda step: 0b1011)
        stimulus.report(1, 0xA, 0x123)
        lines = list(stimulus.hex_lines())
        self.assertEqual(len(lines), 3)
        self.assertTrue(all(len(line) == 46 for line in lines))
        first = int(lines[0], 16)
        self.assertEqual(first & ((1 << 40) - 1), 1)
        self.assertEqual((first >> 40) & ((1 << 40) - 1), 1 << 39)
        self.assertEqual((first >> 80) & ((1 << 40) - 1), 0)
        self.assertEqual((first >> 120) & ((1 << 40) - 1), (1 << 40) - 1)
        self.assertEqual((first >> 160) & 0xF, 0b1011)
        second = int(lines[1], 16)
        self.assertEqual((second >> 1) & 1, 1)
        self.assertEqual(second >> 164, (1 << 16) | (0xA << 12) | 0x123)
        self.assertEqual(lines[2], "0" * 46)


if __name__ == "__main__":
    unittest.main()
