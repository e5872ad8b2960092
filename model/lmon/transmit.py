"""The sending side: a 4x byte stream built from ordered sets and packets,
striped over the lanes (stream byte 4j+k is byte j of lane k) and coded onto
40-bit lane words, one per valid cycle."""

import random

from . import code8b10b
from . import code64b66b
from . import packets as pk

ENCODING_8B10B = 0
ENCODING_64B66B = 1
IDLE = (0x00, False)
# D0.1 has an unbalanced 6b and a balanced 4b sub-block, so sending it with the
# wrong running disparity gives one disparity error and no disagreement after it
DISPARITY_FAULT_BYTE = 0x20
# invalid codes whose sub-blocks end at the disparity that the sender keeps over
# idle, while the whole symbol has six ones (four at RD+)
UNBALANCED_INVALID = {-1: "1110110100", 1: "0001001011"}
# bit h of a symbol, in abcdei fghj order
BIT_H = 8


class Link:
    def __init__(self, encoding, seed):
        self.encoding = encoding
        self.random = random.Random(seed)
        self.values = []
        self.controls = []
        self.faults = {}
        self.slips = {}
        self.inserts = {}
        self.flips = {}
        self.blocks_sent = [0] * 16
        self.sent = {"data": 0, "link": 0, "ordered sets": 0}

    def __len__(self):
        return len(self.values)

    def _append(self, items):
        for value, control in items:
            self.values.append(value)
            self.controls.append(control)

    def _conflict(self, start):
        """A 64b/66b control block may not carry a data byte equal to a control value."""
        if self.encoding != ENCODING_64B66B:
            return False
        first_block = (start // 4) // 8
        last_block = ((len(self.values) - 1) // 4) // 8
        for lane in range(4):
            for block in range(first_block, last_block + 1):
                positions = [4 * j + lane for j in range(8 * block, 8 * block + 8) if 4 * j + lane < len(self.values)]
                if not any(self.controls[p] for p in positions):
                    continue
                if any(not self.controls[p] and self.values[p] in pk.CONTROL_VALUES for p in positions):
                    return True
        return False

    def _place(self, make_items, regenerate=False):
        """Appends the items, padding with idle until no control block breaks the rule."""
        for attempt in range(64):
            start = len(self.values)
            self._append(make_items(attempt))
            if not self._conflict(start):
                return start
            del self.values[start:]
            del self.controls[start:]
            if not regenerate or attempt % 8 == 7:
                self.idle(1)
        raise RuntimeError("cannot place item at stream byte %d" % len(self.values))

    def idle(self, lane_bytes):
        self._append([IDLE] * (4 * lane_bytes))

    def pad(self, lane_bytes):
        while (len(self.values) // 4) % lane_bytes:
            self.idle(1)

    def ordered_set(self, kind):
        per_lane = [pk.ordered_set(kind, lane) for lane in range(4)]
        items = [per_lane[lane][j] for j in range(len(per_lane[0])) for lane in range(4)]
        self.sent["ordered sets"] += 1
        return self._place(lambda attempt: items)

    def _payload(self, count):
        if self.encoding == ENCODING_64B66B:
            choices = [value for value in range(256) if value not in pk.CONTROL_VALUES]
            return bytes(self.random.choice(choices) for _ in range(count))
        return bytes(self.random.getrandbits(8) for _ in range(count))

    def data_packet(self, vl, sl, pkt_len, ending=pk.EGP, damage=None, length_field=None,
                    counted=True, transmitted=True, lnh=pk.LNH_LOCAL, headers=b"", flip=None,
                    tail=None, control=None, **fields):
        """damage: 'icrc' (last byte that the ICRC covers flipped, VCRC recomputed),
        'vcrc' (VCRC bit flipped) or 'both' (that byte flipped, VCRC left as sent).

        headers start the payload (a GRH, a BTH), and random bytes follow them.
        flip (byte, bit) inverts one bit of the packet after its ICRC is made and
        recomputes the VCRC, as a switch or router does when it rewrites a field. tail
        'wrong' sends four bytes other than the ICRC in its place, which is how a
        raw packet looks with arbitrary payload there. control (byte, symbol) sends
        a control symbol in place of that packet byte. fields are LRH fields
        (lver, dlid, slid, reserved1, reserved4).
        """

        def make(attempt):
            payload = bytearray(self._payload(4 * pkt_len - 12))
            payload[:len(headers)] = headers
            icrc_field = None
            if tail == "wrong":
                good = pk.data_body(vl, sl, pkt_len, payload, length_field=length_field, lnh=lnh, **fields)
                icrc_field = bytearray(good[-6:-2])
                icrc_field[self.random.randrange(4)] ^= self.random.randrange(1, 256)
            body = bytearray(pk.data_body(vl, sl, pkt_len, payload, length_field=length_field, lnh=lnh,
                                          icrc_field=icrc_field, **fields))
            if flip is not None:
                body[flip[0]] ^= 1 << flip[1]
                body[-2:] = pk.crc.little_endian(pk.crc.vcrc(bytes(body[:-2])), 2)
            if damage in ("icrc", "both"):
                body[-7] ^= 0x01
            if damage == "icrc":
                body[-2:] = pk.crc.little_endian(pk.crc.vcrc(bytes(body[:-2])), 2)
            elif damage == "vcrc":
                body[-1] ^= 0x80
            items = [(pk.SDP, True)] + [(value, False) for value in body] + [(ending, True)]
            if control is not None:
                items[1 + control[0]] = (control[1], True)
            return items

        # a flipped VL bit sends the packet on another VL, and its blocks count there
        wire_vl = vl
        if flip is not None and flip[0] == 0 and flip[1] >= 4:
            wire_vl ^= 1 << (flip[1] - 4)
        start = None
        if transmitted:
            start = self._place(make, regenerate=True)
            self.sent["data"] += 1
        if counted:
            self.blocks_sent[wire_vl] = (self.blocks_sent[wire_vl] + pk.blocks(4 * pkt_len + 2)) % 4096
        return start

    def link_packet(self, vl, fccl, op=pk.OP_NORMAL, fctbs=None, damage=None, flip=2):
        """damage 'lpcrc' sends bit `flip` (0 to 15) of the LPCRC inverted, and
        'residue' changes the LPCRC so that the CRC over all six bytes differs from
        a good packet's in bit `flip` alone."""
        if fctbs is None:
            fctbs = self.blocks_sent[vl]
        body = bytearray(pk.link_body(op, vl, fctbs, fccl))
        if damage == "lpcrc":
            body[4 + flip // 8] ^= 1 << (flip % 8)
        elif damage == "residue":
            for n, value in enumerate(pk.crc.little_endian(pk.crc.crc16_error(flip), 2)):
                body[4 + n] ^= value
        items = [(pk.SLP, True)] + [(value, False) for value in body] + [(pk.EGP, True)]
        self.sent["link"] += 1
        return self._place(lambda attempt: items)

    def raw(self, items):
        """Appends bytes as they are, for framing errors."""
        start = len(self.values)
        self._append(items)
        return start

    def fault(self, position, kind):
        """kind: 'invalid' or 'disparity' (8b/10b), 'header' or 'block' (64b/66b).
        In 8b/10b also 'unbalanced' (an invalid code from UNBALANCED_INVALID in
        place of an idle byte), 'bit h' (the byte's symbol with bit h inverted on
        the wire) and 'column' (the byte sent from the other disparity column).
        The sender's running disparity is not changed by 'unbalanced' or 'bit h'."""
        if kind in ("disparity", "unbalanced"):
            if (self.values[position], self.controls[position]) != IDLE:
                raise ValueError("%s faults go on idle bytes" % kind)
        if kind == "disparity":
            self.values[position] = DISPARITY_FAULT_BYTE
        self.faults[position] = kind

    def slip(self, position, bits):
        """The lane of this stream byte loses the given bits right after it (in
        64b/66b, right after the block that holds it)."""
        self.slips[position] = bits

    def insert(self, position, symbols):
        """The lane of this stream byte sends that many idle symbols before it, so
        the lane falls behind the others by as many bytes (8b/10b only)."""
        self.inserts[position] = symbols

    def flip(self, position, bit):
        """Bit `bit` of this stream byte is inverted on the wire after scrambling
        (64b/66b only). The descrambler then also inverts the bits 39 and 58 after it."""
        self.flips[position] = bit

    def lane(self, lane):
        return self.values[lane::4], self.controls[lane::4]


def serialize_8b10b(link, lane, skew_symbols, offset_bits):
    rd = -1
    parts = ["0" * offset_bits]
    for _ in range(skew_symbols):
        symbol, rd = code8b10b.encode(0, False, rd)
        parts.append(symbol)
    values, controls = link.lane(lane)
    remove = 0
    for j, (value, control) in enumerate(zip(values, controls)):
        position = 4 * j + lane
        for _ in range(link.inserts.get(position, 0)):
            symbol, rd = code8b10b.encode(IDLE[0], IDLE[1], rd)
            parts.append(symbol)
        fault = link.faults.get(position)
        if fault == "invalid":
            symbol = code8b10b.invalid_symbol(rd)
            rd = code8b10b.running_disparity_after(symbol, rd)
        elif fault in ("disparity", "column"):
            symbol, rd = code8b10b.encode(value, control, -rd)
        elif fault == "unbalanced":
            symbol = UNBALANCED_INVALID[rd]
            _, rd = code8b10b.encode(value, control, rd)
        elif fault == "bit h":
            symbol, rd = code8b10b.encode(value, control, rd)
            symbol = symbol[:BIT_H] + ("1" if symbol[BIT_H] == "0" else "0") + symbol[BIT_H + 1:]
        else:
            symbol, rd = code8b10b.encode(value, control, rd)
        if remove:
            cut = min(remove, len(symbol))
            symbol = symbol[cut:]
            remove -= cut
        parts.append(symbol)
        remove += link.slips.get(position, 0)
    return "".join(parts)


def serialize_64b66b(link, lane, prefix_bits, seed):
    scrambler = code64b66b.Scrambler(seed)
    parts = ["0" * prefix_bits]
    values, controls = link.lane(lane)
    remove = 0
    for block in range(len(values) // 8):
        block_values = values[8 * block: 8 * block + 8]
        control = any(controls[8 * block: 8 * block + 8])
        positions = [4 * j + lane for j in range(8 * block, 8 * block + 8)]
        kinds = {link.faults.get(position) for position in positions}
        bits = code64b66b.block_bits(block_values, control or "block" in kinds, scrambler)
        for byte, position in enumerate(positions):
            if position in link.flips:
                bits[2 + 8 * byte + link.flips[position]] ^= 1
        if "header" in kinds:
            bits[0:2] = [bits[0], bits[0]]
        parts.append("".join(str(bit) for bit in bits[remove:]))
        remove = sum(link.slips.get(position, 0) for position in positions)
    return "".join(parts)


def window_limit(cycle):
    """33 valid cycles in every 40, the accepted 64b/66b input."""
    return 0xF if cycle % 40 < 33 else 0x0


def full_rate(cycle):
    return 0xF


class Stimulus:
    def __init__(self, initial_encoding):
        self.initial_encoding = initial_encoding
        self.valid = []
        self.words = []
        self.peer = []
        self.encoding_changes = {}

    def __len__(self):
        return len(self.valid)

    def send(self, lane_bits, pattern):
        """Sends the lane bit strings until one lane runs out; returns the first cycle."""
        first = len(self.valid)
        positions = [0] * 4
        step = 0
        while True:
            valid = pattern(step)
            if any(valid >> lane & 1 and positions[lane] + 40 > len(lane_bits[lane]) for lane in range(4)):
                return first
            words = []
            for lane in range(4):
                if valid >> lane & 1:
                    words.append(lane_bits[lane][positions[lane]:positions[lane] + 40])
                    positions[lane] += 40
                else:
                    words.append("0" * 40)
            self.valid.append(valid)
            self.words.append(words)
            self.peer.append(None)
            step += 1

    def slice(self, first):
        """Lines from `first` on, as a stimulus played after a reset."""
        part = Stimulus(self.initial_encoding)
        for cycle, encoding in sorted(self.encoding_changes.items()):
            if cycle <= first:
                part.initial_encoding = encoding
            else:
                part.encoding_changes[cycle - first] = encoding
        part.valid = self.valid[first:]
        part.words = self.words[first:]
        part.peer = self.peer[first:]
        return part

    def gap(self, cycles):
        for _ in range(cycles):
            self.valid.append(0)
            self.words.append(["0" * 40] * 4)
            self.peer.append(None)

    def change_encoding(self, cycle, encoding):
        self.encoding_changes[cycle] = encoding

    def report(self, cycle, vl, fccl):
        if self.peer[cycle] is not None:
            raise ValueError("two peer reports in cycle %d" % cycle)
        self.peer[cycle] = (vl, fccl)

    def hex_lines(self):
        for valid, words, peer in zip(self.valid, self.words, self.peer):
            value = 0
            for lane in range(4):
                value |= int(words[lane][::-1], 2) << (40 * lane)
            value |= valid << 160
            if peer is not None:
                value |= ((1 << 16) | (peer[0] << 12) | peer[1]) << 164
            yield "%046X" % value
        yield "0" * 46
