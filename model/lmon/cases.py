"""Stimulus recipes for the testbench runs."""

import itertools
import random

from . import aligner
from . import counters as cnt
from . import packets as pk
from . import transmit as tx

# lane skew: (idle symbols ahead of the stream, loose bits ahead of those)
LANES_8B10B = [(0, 3), (2, 0), (1, 7), (3, 5)]
# lane skew: (bits ahead of the first block, scrambler seed)
LANES_64B66B = [(3, 0x2D5A3C1F00B), (21, 0x17E4A9), (40, 0x3A0F55C2E1), (13, 0x1C4B)]

LOCK_IDLE_BLOCKS = 260
# far longer than the 14 words in which a start is usable, so that ordered sets
# seen before a lane relocks can never be paired with the ones it sees afterwards
RELOCK_GAP = 420
HEALTHY_MARGIN = 600
TRACKED = range(8)
# LNH of random traffic: mostly IBA local, then global, and both raw kinds
LNH_MIX = (pk.LNH_LOCAL,) * 5 + (pk.LNH_GLOBAL,) * 2 + pk.RAW_HEADERS


class Build:
    def __init__(self, encoding, seed, skews=None):
        self.encoding = encoding
        if skews is None:
            skews = LANES_8B10B if encoding == tx.ENCODING_8B10B else LANES_64B66B
        self.skews = skews
        self.link = tx.Link(encoding, seed)
        self.random = random.Random(seed + 7)
        self.grant = [(200 + 37 * vl) % 4096 for vl in range(16)]
        self.flow_seen = [False] * 16
        self.marks = []

    # training and alignment
    def lock_burst(self):
        self.link.pad(8)
        for _ in range(4):
            self.link.ordered_set("SKIP")

    def training(self):
        for kind in ("TS1", "TS1", "TS2", "TS2", "SKIP"):
            self.link.pad(8)
            self.link.ordered_set(kind)
            self.link.idle(24)
        self.link.pad(8)

    def preamble(self):
        if self.encoding == tx.ENCODING_8B10B:
            self.link.idle(8)
            self.lock_burst()
            self.link.idle(16)
        else:
            self.link.idle(8 * LOCK_IDLE_BLOCKS)
        self.training()

    def relock(self):
        self.link.idle(16)
        self.lock_burst()
        self.link.idle(RELOCK_GAP)
        self.training()

    def tail(self):
        self.link.idle(96)
        self.link.pad(8)

    # lane faults
    def spaced_faults(self, count, words):
        """Code faults on every lane in idle, `words` lane words apart, invalid codes
        and disparity errors in turn."""
        link = self.link
        start = len(link)
        link.idle(4 * words * count + 8)
        for n in range(count):
            for lane in range(4):
                kind = "invalid" if (n + lane) % 2 == 0 else "disparity"
                link.fault(start + 4 * (4 * words * n + 4) + lane, kind)

    def out_of_step(self, lanes):
        """The next SKIP starts one byte late on the given lanes, and those lanes stay
        one byte behind from then on."""
        link = self.link
        link.pad(8)
        for lane in lanes:
            link.insert(len(link) + lane, 1)
        link.ordered_set("SKIP")
        link.idle(32)
        self.training()

    def next_block(self):
        self.link.pad(8)
        return len(self.link) // 32

    def block_fault(self, lane, block, kind):
        self.link.fault(32 * block + lane, kind)

    def window(self, lane):
        """First block of the windows that follow the lane's latest lock so far."""
        prefix, seed = self.skews[lane]
        bits = tx.serialize_64b66b(self.link, lane, prefix, seed)
        probe = aligner.Align64b66b(lane, cnt.Counters(), aligner.LaneRecord())
        locks = []
        for start in range(0, len(bits) - 39, 40):
            probe.push(bits[start:start + 40], 0)
            if probe.lock_consumed is not None and probe.lock_consumed not in locks:
                locks.append(probe.lock_consumed)
        lost = sum(count for where, count in self.link.slips.items() if where % 4 == lane)
        blocks, rest = divmod(locks[-1] + lost - prefix, 66)
        assert rest == 0
        return blocks

    # packets
    def flow_control(self, vl, **options):
        self.grant[vl] = (self.grant[vl] + self.random.randrange(1, 40)) % 4096
        if "op" not in options and not self.flow_seen[vl] and vl % 2:
            options["op"] = pk.OP_INIT
        self.flow_seen[vl] = True
        return self.link.link_packet(vl, self.grant[vl], **options)

    def data(self, vl, pkt_len=None, sl=None, **options):
        if pkt_len is None:
            pkt_len = self.random.choice((6, 7, 8, 12, 16, 24, 32, 48, 64, 80, 130))
        if sl is None:
            sl = self.random.randrange(16)
        if "lnh" not in options:
            # an ICRC fault needs a packet that carries an ICRC
            if options.get("damage") in ("icrc", "both"):
                options["lnh"] = self.random.choice((pk.LNH_LOCAL, pk.LNH_GLOBAL))
            else:
                options["lnh"] = self.random.choice(LNH_MIX)
        return self.link.data_packet(vl, sl, pkt_len, **options)

    def to_word(self, offset=0):
        """Idle up to byte `offset` of the next deskewed word."""
        link = self.link
        link.raw([tx.IDLE] * (-len(link) % 4))
        link.pad(8)
        link.raw([tx.IDLE] * offset)

    def report(self, vl, fccl=None):
        """Marks a peer report at the current stream position."""
        if fccl is None:
            fccl = (self.link.blocks_sent[vl] + HEALTHY_MARGIN) % 4096
        self.marks.append((len(self.link), vl, fccl))

    def traffic(self, lane_bytes, vls=(0, 1, 2, 3, 4, 5, 6, 7, 9, 12, 15), gap=3, flow_every=6,
                skip_every=1500, report_every=0):
        end = len(self.link) + 4 * lane_bytes
        since_skip = 0
        since_report = 0
        count = 0
        while len(self.link) < end:
            vl = self.random.choice(vls)
            before = len(self.link)
            self.data(vl)
            count += 1
            if vl in TRACKED and self.random.randrange(flow_every) == 0:
                self.flow_control(vl)
            if gap:
                self.link.idle(self.random.randrange(gap + 1))
            since_skip += len(self.link) - before
            since_report += len(self.link) - before
            if since_skip >= 4 * skip_every:
                self.link.ordered_set("SKIP")
                since_skip = 0
            if report_every and since_report >= 4 * report_every:
                self.report(self.random.choice(TRACKED))
                since_report = 0
        return count

    # wire
    def lanes(self):
        if self.encoding == tx.ENCODING_8B10B:
            return [tx.serialize_8b10b(self.link, lane, *self.skews[lane]) for lane in range(4)]
        return [tx.serialize_64b66b(self.link, lane, *self.skews[lane]) for lane in range(4)]

    def cycle_of(self, position, first_cycle, pattern):
        """Cycle in which stream byte `position` has fully arrived on its lane."""
        lane = position % 4
        j = position // 4
        link = self.link
        lost = sum(count for where, count in link.slips.items() if where % 4 == lane and where < position)
        if self.encoding == tx.ENCODING_8B10B:
            skew, bits = self.skews[lane]
            extra = sum(count for where, count in link.inserts.items() if where % 4 == lane and where <= position)
            end = bits + 10 * (skew + extra + j + 1) - lost
        else:
            end = self.skews[lane][0] + 66 * (j // 8) + 2 + 8 * (j % 8 + 1) - lost
        valid_index = (end - 1) // 40
        step = 0
        while True:
            if pattern(step) >> lane & 1:
                if valid_index == 0:
                    return first_cycle + step
                valid_index -= 1
            step += 1

    def send(self, stimulus, pattern):
        first = stimulus.send(self.lanes(), pattern)
        for position, vl, fccl in self.marks:
            cycle = self.cycle_of(position, first, pattern)
            while stimulus.peer[cycle] is not None:
                cycle += 1
            stimulus.report(cycle, vl, fccl)
        return first


def _single(encoding, seed, body, pattern=None):
    build = Build(encoding, seed)
    build.preamble()
    body(build)
    build.tail()
    stimulus = tx.Stimulus(encoding)
    if pattern is None:
        pattern = tx.full_rate if encoding == tx.ENCODING_8B10B else tx.window_limit
    build.send(stimulus, pattern)
    return stimulus, build


def workload():
    def body(build):
        for vl in TRACKED:
            build.flow_control(vl)
        build.traffic(18600, gap=2, report_every=400)
    stimulus, build = _single(tx.ENCODING_8B10B, 101, body)
    return stimulus, {"sent": build.link.sent}


def enc64():
    def body(build):
        for vl in TRACKED:
            build.flow_control(vl)
        build.traffic(20000, gap=2, report_every=400)
    stimulus, build = _single(tx.ENCODING_64B66B, 202, body)
    return stimulus, {"sent": build.link.sent}


def errors():
    def body(build):
        link = build.link
        for vl in TRACKED:
            build.flow_control(vl)
        build.traffic(2000, vls=TRACKED, flow_every=3)

        build.data(1, 24, damage="icrc")
        build.data(2, 16, damage="vcrc")
        build.data(3, 40, damage="both")
        build.traffic(300, vls=TRACKED, flow_every=3)

        # code and disparity errors in idle, 20 lane words apart
        for lane, kind in ((0, "invalid"), (1, "invalid"), (2, "invalid"), (3, "disparity"), (1, "disparity")):
            link.idle(2)
            link.fault(len(link) - 8 + lane, kind)
            build.traffic(80, vls=TRACKED, flow_every=3)

        # isolated faults with 16 good lane words between them on every lane: the bad-word
        # count is cleared each time, so five of them keep the lock
        build.spaced_faults(5, 17)
        build.traffic(100, vls=TRACKED, flow_every=3)

        # code error inside a packet: counted, then one framing error
        start = build.data(4, 32)
        link.fault(start + 41, "invalid")
        build.traffic(300, vls=TRACKED, flow_every=3)

        # lost data packet, then one FCTBS error at the next flow control
        build.data(3, 48, transmitted=False)
        build.traffic(100, vls=(0, 1, 2, 4, 5, 6, 7))
        build.flow_control(3)
        build.traffic(300, vls=TRACKED, flow_every=3)

        # packets too short to be legal, two ends in every word on one VL and SL, so the
        # same counters are updated in every cycle
        link.pad(8)
        for _ in range(128):
            build.data(1, 3, sl=5)
        build.traffic(200, vls=TRACKED, flow_every=3)

        build.flow_control(6, damage="lpcrc")
        build.traffic(200, vls=TRACKED, flow_every=3)

        build.data(0, 20, ending=pk.EBP, damage="vcrc")
        build.traffic(100, vls=TRACKED, flow_every=3)
        build.data(7, 64, ending=pk.EBP)
        build.traffic(200, vls=TRACKED, flow_every=3)

        # framing: SDP inside a packet, EGP alone, wrong PktLen, PAD inside, bad Op
        truncated = pk.data_body(9, 2, 20, bytes(68))[:30]
        link.raw([(pk.SDP, True)] + [(value, False) for value in truncated] + [(0, False)])
        build.data(9, 12)
        build.traffic(100, vls=TRACKED, flow_every=3)
        link.raw([(0, False)] * 3 + [(pk.EGP, True)])
        build.traffic(100, vls=TRACKED, flow_every=3)
        build.data(0, 16, length_field=17)
        build.traffic(100, vls=TRACKED, flow_every=3)
        padded = bytearray(pk.data_body(10, 4, 12, bytes(range(36))))
        link.raw([(pk.SDP, True)] + [(value, False) for value in padded[:20]] + [(pk.PAD, True)]
                 + [(value, False) for value in padded[21:]] + [(pk.EGP, True)])
        build.traffic(100, vls=TRACKED, flow_every=3)
        link.link_packet(12, 5, op=3)
        build.traffic(600, vls=TRACKED, flow_every=3, report_every=150)

        # the peer reports a limit below what was sent: one error for the report
        # and one for the next packet on that VL, until a healthy report
        quiet = (0, 1, 3, 4, 5, 6, 7)
        build.traffic(300, vls=quiet)
        build.report(2, (link.blocks_sent[2] - 20) % 4096)
        build.traffic(300, vls=quiet)
        build.data(2, 32)
        build.traffic(300, vls=quiet)
        build.report(2)
        build.traffic(300, vls=quiet)
        build.traffic(1500, vls=TRACKED, flow_every=3, report_every=300)
        for vl in TRACKED:
            build.flow_control(vl)

    stimulus, build = _single(tx.ENCODING_8B10B, 303, body)
    return stimulus, {"sent": build.link.sent}


def fcburst():
    def body(build):
        link = build.link
        for vl in TRACKED:
            build.flow_control(vl)
        build.traffic(200, vls=TRACKED, gap=0)
        build.report(0)

        # a data-packet end and the flow-control packet that counts it, in one word
        for vl in (2, 5):
            link.pad(8)
            link.idle(6)
            build.data(vl, 7)
            build.flow_control(vl)
            build.traffic(40, vls=TRACKED, gap=0)

        # 16 good flow-control packets at every 4-byte offset of a word
        for offset in range(8):
            link.pad(8)
            link.idle(offset)
            for n in range(16):
                build.flow_control(n % 8)
            build.traffic(60, vls=(0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 13, 14, 15), gap=0)
            build.report(offset)

        # VLs above DATA_VLS and VL15 in a burst: checked for LPCRC only
        link.pad(8)
        for vl in (8, 9, 10, 11, 12, 13, 14, 15, 8, 9, 10, 11, 12, 13, 14, 15):
            build.flow_control(vl)
        build.traffic(60, vls=(8, 9, 14, 15), gap=0)

        # bad LPCRCs in every link slot of a word: in each slot each LPCRC bit inverted,
        # and each bit of the CRC over the whole packet changed alone
        for damage in ("lpcrc", "residue"):
            for offset in (0, 1):
                link.pad(8)
                link.idle(offset)
                for n in range(64):
                    build.flow_control(n % 4, damage=damage, flip=n // 4)
                build.traffic(40, vls=TRACKED, gap=0)

        # a burst in which every packet fails: bad LPCRC, then wrong FCTBS
        link.pad(8)
        link.idle(3)
        for n in range(16):
            build.flow_control(n % 8, damage="lpcrc")
        build.traffic(60, vls=TRACKED, gap=0)
        link.pad(8)
        link.idle(5)
        for n in range(16):
            vl = n % 8
            build.flow_control(vl, fctbs=(link.blocks_sent[vl] + 1 + n) % 4096)
        build.traffic(40, vls=(9, 15), gap=0)
        for vl in TRACKED:
            build.flow_control(vl, op=pk.OP_INIT)
        build.traffic(120, vls=TRACKED, gap=0)

        # peer model: healthy reports, then one overrun on VL 3 while VL 3 is quiet
        for vl in TRACKED:
            build.report(vl)
            build.traffic(40, vls=TRACKED, gap=1)
        build.traffic(200, vls=(0, 1, 2, 4, 5, 6, 7), gap=1)
        build.report(3, (link.blocks_sent[3] - 30) % 4096)
        build.traffic(60, vls=(0, 1, 2, 4, 5, 6, 7), gap=1)
        build.report(3)
        build.traffic(200, vls=(0, 1, 2, 4, 5, 6, 7), gap=1)
        build.traffic(1200, vls=TRACKED, gap=1, report_every=150)
        for vl in TRACKED:
            build.flow_control(vl)

    stimulus, build = _single(tx.ENCODING_8B10B, 404, body)
    return stimulus, {"sent": build.link.sent}


def snapshots():
    def body(build):
        build.flow_control(0, op=pk.OP_INIT)
        for n in range(900):
            build.data(0, 6, sl=0)
            if n % 16 == 15:
                build.flow_control(0)
            if n % 120 == 119:
                build.link.ordered_set("SKIP")
        build.traffic(3600, vls=(0, 1), gap=0, flow_every=4)
        build.flow_control(0)
    stimulus, build = _single(tx.ENCODING_8B10B, 505, body)
    return stimulus, {"sent": build.link.sent}


def resets():
    """Two stretches of traffic, each from its own lock burst and training. The bench
    resets the core in the first stretch and plays the second from its start line,
    so the second is also expected on its own, from a fresh start."""
    build = Build(tx.ENCODING_8B10B, 606)
    build.preamble()
    for vl in TRACKED:
        build.flow_control(vl)
    # frequent SKIPs let the lanes lock and align again soon after a reset
    build.traffic(8000, gap=2, skip_every=100, report_every=500)
    build.tail()

    restart = len(build.link)
    build.preamble()
    for vl in TRACKED:
        build.flow_control(vl)
    build.traffic(5000, gap=2, skip_every=100, report_every=500)
    build.tail()

    stimulus = tx.Stimulus(tx.ENCODING_8B10B)
    first = build.send(stimulus, tx.full_rate)
    # a few lines early, where every lane still carries idle
    after = build.cycle_of(restart, first, tx.full_rate) - 8
    return stimulus, {"after": after, "sent": build.link.sent}


GAP_BEFORE_SWITCH = 100
GAP_AFTER_SWITCH = 300


def encchange():
    first = Build(tx.ENCODING_8B10B, 707)
    first.preamble()
    for vl in TRACKED:
        first.flow_control(vl)
    first.traffic(5000, gap=2, report_every=500)
    first.tail()

    second = Build(tx.ENCODING_64B66B, 708)
    second.preamble()
    for vl in TRACKED:
        second.flow_control(vl)
    second.traffic(7000, gap=2, report_every=500)
    second.tail()

    # the lanes stay valid with 8b/10b idle across the switch, and the 64b/66b
    # aligner hunts through it without locking
    first.link.idle(4 * (GAP_BEFORE_SWITCH + GAP_AFTER_SWITCH))
    stimulus = tx.Stimulus(tx.ENCODING_8B10B)
    first.send(stimulus, tx.full_rate)
    switch = len(stimulus) - GAP_AFTER_SWITCH
    stimulus.change_encoding(switch, tx.ENCODING_64B66B)
    second.send(stimulus, tx.window_limit)
    return stimulus, {"switch": switch, "sent": (first.link.sent, second.link.sent)}


OVERLOAD_IDLE_BLOCKS = 460
RELOCK_BLOCKS = 300
OVERLOAD_START = 100
OVERLOAD_CYCLES = 640
DRAIN_CYCLES = 30


def sync_faults(build):
    """Invalid sync headers and block errors in idle. Every lane first takes 15
    invalid headers in a row and three block errors and keeps its lock. Then every
    lane twice takes 16 in one window and loses it. Each lane relocks once at its
    position and once, after losing 7 bits, at a new one."""
    first = build.next_block()
    build.link.idle(8 * 120)
    for lane in range(4):
        for block in range(first + 4, first + 19):
            build.block_fault(lane, block, "header")
        for block in (first + 24, first + 30, first + 36):
            build.block_fault(lane, block, "block")

    for same in ((0, 2), (1, 3)):
        first = build.next_block()
        build.link.idle(8 * 100)
        for lane in range(4):
            # on odd lanes the last bad header is the last block of a window, on even lanes the first opens one
            phase = 48 if lane % 2 else 0
            start = first + 4 + (build.window(lane) + phase - first - 4) % 64
            for block in range(start, start + 16):
                build.block_fault(lane, block, "header")
            if lane not in same:
                build.link.slip(32 * (start + 15) + lane, 7)
        build.link.idle(8 * RELOCK_BLOCKS)
        build.training()
        build.traffic(400, gap=2)


def overflow():
    build = Build(tx.ENCODING_64B66B, 808)
    build.preamble()
    for vl in TRACKED:
        build.flow_control(vl)
    build.traffic(3000, gap=2)
    sync_faults(build)
    build.link.pad(8)
    quiet = len(build.link)
    build.link.idle(8 * OVERLOAD_IDLE_BLOCKS)
    build.training()
    build.traffic(3000, gap=2)
    for vl in TRACKED:
        build.flow_control(vl)
    build.tail()

    # 34 valid cycles in every 40 while the lanes carry idle, then a short pause
    # that empties the word buffers
    overload = build.cycle_of(quiet + 3, 0, tx.window_limit) + OVERLOAD_START
    overload -= overload % 40
    end = overload + OVERLOAD_CYCLES

    def pattern(cycle):
        if overload <= cycle < end:
            return 0xF if (cycle - overload) % 40 < 34 else 0x0
        if end <= cycle < end + DRAIN_CYCLES:
            return 0x0
        return tx.window_limit(cycle)

    stimulus = tx.Stimulus(tx.ENCODING_64B66B)
    build.send(stimulus, pattern)
    return stimulus, {"overload": (overload, end), "sent": build.link.sent}


def lockslip():
    def body(build):
        link = build.link
        for vl in TRACKED:
            build.flow_control(vl)
        build.traffic(1200, vls=TRACKED, flow_every=3)

        # lane 1 loses lock in mid-packet and comes back one symbol early. Its faults are
        # 16 lane words apart, so only 15 good words lie between them.
        start = build.data(2, 400)
        lane_byte = start // 4 + 60
        for n in range(4):
            link.fault(4 * (lane_byte + 64 * n) + 1, "invalid")
        link.slip(4 * (lane_byte + 196) + 1, 10)
        build.relock()
        build.traffic(1600, vls=TRACKED, flow_every=3)

        # lane 2 the same, slipping three bits, so it relocks at a new offset
        start = build.data(6, 400)
        lane_byte = start // 4 + 150
        for n in range(4):
            link.fault(4 * (lane_byte + 4 * n) + 2, "invalid")
        link.slip(4 * (lane_byte + 16) + 2, 3)
        build.relock()
        build.traffic(1600, vls=TRACKED, flow_every=3)

        # each delimiter corrupted in turn
        for target in ("SDP", "SLP", "EGP data", "EGP link", "EBP"):
            if target == "SDP":
                link.fault(build.data(9, 20), "invalid")
            elif target == "SLP":
                link.fault(build.flow_control(4), "invalid")
            elif target == "EGP data":
                start = build.data(9, 20)
                link.fault(start + 4 * 20 + 3, "invalid")
            elif target == "EGP link":
                start = build.flow_control(4)
                link.fault(start + 7, "invalid")
            else:
                start = build.data(9, 24, ending=pk.EBP)
                link.fault(start + 4 * 24 + 3, "invalid")
            build.traffic(200, vls=TRACKED, flow_every=3)

        # ordered sets out of step while aligned: one lane late, then two lanes late
        for lanes in ((2,), (0,), (2,), (0, 1)):
            build.out_of_step(lanes)
            build.traffic(150, vls=TRACKED, flow_every=3)
        for vl in TRACKED:
            build.flow_control(vl)

    stimulus, build = _single(tx.ENCODING_8B10B, 909, body)
    return stimulus, {"sent": build.link.sent}


def light(seed):
    def body(build):
        for vl in TRACKED:
            build.flow_control(vl)
        build.traffic(8000, gap=48, skip_every=200, report_every=600)
    stimulus, build = _single(tx.ENCODING_8B10B, seed, body)
    return stimulus, {"sent": build.link.sent}


def dense():
    def body(build):
        for vl in TRACKED:
            build.flow_control(vl, op=pk.OP_INIT)
        for n in range(1300):
            vl = (0, 1, 2, 3, 9, 15)[n % 6]
            build.data(vl, 6, sl=n % 16)
            if n % 40 == 39:
                build.flow_control(n % 4)
            if n % 40 == 39:
                build.link.ordered_set("SKIP")
        for vl in TRACKED:
            build.flow_control(vl)
    stimulus, build = _single(tx.ENCODING_8B10B, 1010, body)
    return stimulus, {"sent": build.link.sent}


# Byte offsets in the deskewed word that put bytes 12, 15 and 52 into the next word or the one after
VARIANT_OFFSETS = (0, 1, 2, 3, 13, 29, 30, 31)

# Single-bit flips (byte, bit), the VCRC recomputed after each. Masked ones must count nothing, and
# invariant ones, each next to a masked field or masked only under the other LNH, one ICRC error.
# LRH bits that a local packet covers and a global one masks: LVer, SL, both reserved fields, DLID, SLID
LRH_COVERED_LOCAL = ((0, 0), (0, 3), (1, 4), (1, 7), (1, 2), (1, 3), (2, 7), (3, 0), (4, 3), (4, 7), (6, 7),
                     (7, 0))
# VL bits move the packet to VL 0 (VL_GOOD), whose counters must stay free of errors
LOCAL_MASKED = ((0, 4), (12, 0), (12, 7))
# LNH 10 to 11 turns the packet global, so it is checked under the other mask set
LOCAL_INVARIANT = LRH_COVERED_LOCAL + ((1, 0), (8, 7), (9, 0), (10, 3), (11, 0), (13, 7), (15, 0), (52, 0))
GLOBAL_MASKED = LRH_COVERED_LOCAL + ((0, 5), (2, 0), (7, 7), (8, 0), (8, 3), (9, 4), (10, 0), (11, 0), (15, 0),
                                     (15, 7), (52, 0), (52, 7))
GLOBAL_INVARIANT = ((8, 4), (8, 7), (12, 7), (13, 0), (14, 0), (16, 7), (47, 0), (48, 7), (51, 0), (53, 7))
# a packet of 26 bytes covers bytes 0 to 19 alone
SHORT_LOCAL_MASKED = ((0, 4), (12, 3))
SHORT_LOCAL_INVARIANT = ((0, 1), (1, 5), (3, 7), (6, 0), (8, 0), (13, 0), (19, 7))
SHORT_GLOBAL_MASKED = ((0, 1), (6, 0), (8, 0), (11, 0), (15, 0))
SHORT_GLOBAL_INVARIANT = ((12, 0), (16, 0), (19, 7))
# Global packets around the length at which Resv8a (byte 52) enters the BTH. With PktLen 13 byte 52 is
# the first VCRC byte and with 14 the first ICRC byte, both covered as sent; from 15 on it is masked.
SHORT_BTH_LENGTHS = (12, 13, 14, 15, 16)
RESV8A_BITS = ((52, 0), (52, 7))
RESV8A_IN_ICRC = 14
RESV8A_MASKED = (15, 16)

# One VL index for each kind of packet, so that a miscount shows which kind it is
VL_GOOD = 0
VL_LOCAL_MASKED = 1
VL_GLOBAL_MASKED = 2
VL_LOCAL_INVARIANT = 3
VL_GLOBAL_INVARIANT = 15
VL_RAW = 9


class Headers:
    """Transport headers and LRH fields with non-default values in every field."""

    def __init__(self, generator):
        self.random = generator

    def nonzero(self, bits):
        return self.random.randrange(1, 1 << bits)

    def lrh_fields(self):
        return {"lver": self.nonzero(4), "dlid": self.nonzero(16), "slid": self.nonzero(16),
                "reserved1": self.nonzero(2), "reserved4": self.nonzero(5)}

    def bth(self):
        return pk.bth(self.nonzero(8), self.nonzero(16), self.nonzero(24), self.nonzero(24),
                      resv8a=self.nonzero(8), flags=self.nonzero(8), acknowledge=1, resv7=self.nonzero(7))

    def grh(self, pkt_len):
        gids = [bytes(self.nonzero(8) for _ in range(16)) for _ in range(2)]
        payload_length = max(4 * pkt_len - pk.LRH_BYTES - pk.GRH_BYTES, 0)
        return pk.grh(self.nonzero(8), self.nonzero(20), payload_length, self.nonzero(8), self.nonzero(8),
                      gids[0], gids[1])

    def packet(self, lnh, pkt_len):
        """(headers, LRH fields) for a packet; a short global packet takes what fits of the GRH."""
        room = 4 * pkt_len - 12
        if lnh == pk.LNH_LOCAL:
            headers = self.bth()
        elif lnh == pk.LNH_GLOBAL:
            headers = self.grh(pkt_len) + self.bth()
        else:
            headers = b""
        return headers[:room], self.lrh_fields()


def variant():
    def body(build):
        headers = Headers(build.random)

        def send(vl, lnh, pkt_len, **options):
            header_bytes, fields = headers.packet(lnh, pkt_len)
            build.data(vl, pkt_len, sl=headers.nonzero(4), lnh=lnh, headers=header_bytes, **options, **fields)

        for vl in TRACKED:
            build.flow_control(vl)
        build.traffic(200, vls=TRACKED, flow_every=3)

        # good packets at every byte offset of a word
        for offset in range(32):
            for lnh, pkt_len in ((pk.LNH_LOCAL, 6), (pk.LNH_LOCAL, 16), (pk.LNH_GLOBAL, 17), (pk.LNH_GLOBAL, 6)):
                build.to_word(offset)
                send(VL_GOOD, lnh, pkt_len)
            if offset % 8 == 7:
                build.to_word()
                build.flow_control(VL_GOOD)
                build.report(VL_GOOD)

        # one bit flipped in a masked or an invariant field
        kinds = ((VL_LOCAL_MASKED, pk.LNH_LOCAL, 16, LOCAL_MASKED),
                 (VL_LOCAL_MASKED, pk.LNH_LOCAL, 6, SHORT_LOCAL_MASKED),
                 (VL_GLOBAL_MASKED, pk.LNH_GLOBAL, 18, GLOBAL_MASKED),
                 (VL_GLOBAL_MASKED, pk.LNH_GLOBAL, 6, SHORT_GLOBAL_MASKED),
                 (VL_LOCAL_INVARIANT, pk.LNH_LOCAL, 16, LOCAL_INVARIANT),
                 (VL_LOCAL_INVARIANT, pk.LNH_LOCAL, 6, SHORT_LOCAL_INVARIANT),
                 (VL_GLOBAL_INVARIANT, pk.LNH_GLOBAL, 18, GLOBAL_INVARIANT),
                 (VL_GLOBAL_INVARIANT, pk.LNH_GLOBAL, 6, SHORT_GLOBAL_INVARIANT))
        for vl, lnh, pkt_len, flips in kinds:
            for offset in VARIANT_OFFSETS:
                for flip in flips:
                    build.to_word(offset)
                    send(vl, lnh, pkt_len, flip=flip)
            build.to_word()
            build.traffic(40, vls=TRACKED, flow_every=2)
            build.report(build.random.choice(TRACKED))

        # raw packets: only the VCRC is checked, whatever their last four bytes hold
        for offset in VARIANT_OFFSETS:
            for lnh in pk.RAW_HEADERS:
                for options in ({}, {"tail": "wrong"}, {"tail": "wrong", "flip": (12, 0)}, {"damage": "vcrc"}):
                    build.to_word(offset)
                    send(VL_RAW, lnh, build.random.choice((6, 9, 16, 17)), **options)
        build.to_word()
        build.traffic(40, vls=TRACKED, flow_every=2)

        # global packets too short for a whole BTH, good and with one covered bit flipped
        for offset in VARIANT_OFFSETS:
            for pkt_len in SHORT_BTH_LENGTHS:
                build.to_word(offset)
                send(VL_GOOD, pk.LNH_GLOBAL, pkt_len)
                build.to_word(offset)
                send(VL_GLOBAL_INVARIANT, pk.LNH_GLOBAL, pkt_len, damage="icrc")
            for flip in RESV8A_BITS:
                build.to_word(offset)
                send(VL_GLOBAL_INVARIANT, pk.LNH_GLOBAL, RESV8A_IN_ICRC, flip=flip)
                for pkt_len in RESV8A_MASKED:
                    build.to_word(offset)
                    send(VL_GLOBAL_MASKED, pk.LNH_GLOBAL, pkt_len, flip=flip)
        build.to_word()
        build.flow_control(VL_GOOD)
        build.flow_control(VL_GLOBAL_MASKED)
        build.traffic(200, vls=TRACKED, flow_every=3)
        for vl in TRACKED:
            build.flow_control(vl)

    stimulus, build = _single(tx.ENCODING_8B10B, 1313, body)
    short_global = len(SHORT_BTH_LENGTHS) + len(RESV8A_BITS)
    intended = {
        "ICRC errors intended, no GRH": len(VARIANT_OFFSETS) * (len(LOCAL_INVARIANT) + len(SHORT_LOCAL_INVARIANT)),
        "ICRC errors intended, GRH": len(VARIANT_OFFSETS) * (len(GLOBAL_INVARIANT) + len(SHORT_GLOBAL_INVARIANT)
                                                             + short_global),
        "raw VCRC errors intended": len(VARIANT_OFFSETS) * len(pk.RAW_HEADERS),
    }
    return stimulus, dict(intended, sent=build.link.sent)


def minpkt():
    def body(build):
        link = build.link
        for vl in TRACKED:
            build.flow_control(vl)
        build.traffic(200, vls=TRACKED, flow_every=3)

        # alone, at every byte offset
        for offset in range(32):
            for lnh in (pk.LNH_LOCAL, pk.LNH_GLOBAL, pk.LNH_RAW, pk.LNH_IPV6):
                build.to_word(offset)
                build.data(0, 6, lnh=lnh)
        build.to_word()
        build.flow_control(0)

        # two in one word: the first ends at byte `first_end` and the second lies whole in the same word
        # from byte `second_start`, with either one bad
        for damage in (None, "icrc", "vcrc"):
            for bad in (1, 2):
                for first_end in range(4):
                    for second_start in range(first_end + 1, 5):
                        build.to_word(first_end + 5)
                        build.data(1, 6, damage=damage if bad == 1 else None)
                        link.raw([tx.IDLE] * (second_start - first_end - 1))
                        build.data(2, 6, damage=damage if bad == 2 else None)
                build.to_word()
                build.flow_control(1)
                build.flow_control(2)
                build.report(1 + build.random.randrange(2))

        # back to back for a while, good on VL 3 and a fault now and then on VL 15 or VL 9
        for run in range(3):
            build.to_word(4 * run)
            for n in range(96):
                if n % 11 == 5:
                    build.data(15, 6, damage="icrc")
                elif n % 13 == 7:
                    build.data(9, 6, damage="vcrc")
                else:
                    build.data(3, 6)
            build.to_word()
            build.flow_control(3)
            build.traffic(60, vls=TRACKED, gap=0)
        for vl in TRACKED:
            build.flow_control(vl)

    stimulus, build = _single(tx.ENCODING_8B10B, 1414, body)
    return stimulus, {"sent": build.link.sent}


# Global packets whose PktLen has bits 10:8 set, from SDP offsets 22 to 31. Up to offset 26 the LRH byte with
# PktLen[10:8] lies in the SDP's word, from 27 on in the next one; at 26 PktLen[7:0] is the next word's first
# byte. PktLen[7:0] is below 15 in both lengths, so only the high bits make byte 52 (Resv8a) masked. The
# longest packet of a 4,096-byte MTU is sent at the three offsets around 26.
LONG_GLOBAL_OFFSETS = range(22, 32)
LONG_GLOBAL_LENGTHS = (256, 270)
LONGEST_GLOBAL = 1038
LONGEST_GLOBAL_OFFSETS = (25, 26, 27)
LONG_GLOBAL_COVERED = (53, 0)


def long_global():
    """Global packets of 1,026 and 1,082 bytes at each SDP offset from 22 to 31: good, with a Resv8a bit
    flipped (masked: no error) and with a bit of byte 53 flipped (covered: one ICRC error); and packets of
    4,154 bytes with a Resv8a bit flipped at offsets 25 to 27."""
    def body(build):
        headers = Headers(build.random)

        def send(vl, pkt_len, offset, **options):
            header_bytes, fields = headers.packet(pk.LNH_GLOBAL, pkt_len)
            build.to_word(offset)
            assert len(build.link) % 32 == offset
            build.data(vl, pkt_len, sl=headers.nonzero(4), lnh=pk.LNH_GLOBAL, headers=header_bytes, **options,
                       **fields)

        for vl in TRACKED:
            build.flow_control(vl)
        build.traffic(100, vls=TRACKED, flow_every=3)
        for offset in LONG_GLOBAL_OFFSETS:
            for pkt_len in LONG_GLOBAL_LENGTHS:
                send(VL_GOOD, pkt_len, offset)
                for flip in RESV8A_BITS:
                    send(VL_GLOBAL_MASKED, pkt_len, offset, flip=flip)
                send(VL_GLOBAL_INVARIANT, pkt_len, offset, flip=LONG_GLOBAL_COVERED)
            if offset in LONGEST_GLOBAL_OFFSETS:
                send(VL_GLOBAL_MASKED, LONGEST_GLOBAL, offset, flip=RESV8A_BITS[offset % 2])
            build.to_word()
            build.flow_control(VL_GOOD)
            build.flow_control(VL_GLOBAL_MASKED)
            build.report(build.random.choice((VL_GOOD, VL_GLOBAL_MASKED)))
            build.link.ordered_set("SKIP")
        build.traffic(100, vls=TRACKED, flow_every=3)
        for vl in TRACKED:
            build.flow_control(vl)

    stimulus, build = _single(tx.ENCODING_8B10B, 2525, body)
    intended = len(LONG_GLOBAL_OFFSETS) * len(LONG_GLOBAL_LENGTHS)
    return stimulus, {"ICRC errors intended, GRH": intended, "sent": build.link.sent}


# A code error or a control symbol in the LRH hides VL, SL and PktLen, so such a packet moves the framing
# count alone. Damage from byte 8 on leaves the packet counted. Each kind has its own VL and SL.
VL_LRH_DAMAGED = 2
SL_LRH_DAMAGED = 6
VL_BODY_DAMAGED = 3
SL_BODY_DAMAGED = 9
VL_CLEAN = 1
SL_CLEAN = 4
DAMAGE_PKT_LEN = 16
DAMAGED_BYTES = range(pk.LRH_BYTES + 1)
# SDP offsets: the LRH inside one word, ending at its last byte, split four and four, and in the next word
DAMAGE_OFFSETS = (0, 5, 23, 27, 31)
DAMAGE_SYMBOLS = (pk.PAD, pk.SKP)
EBP_DAMAGED_BYTES = (0, 5, 8)
# 17 lane words, so that the 8b/10b bad-word count is cleared between code errors
DAMAGE_SPACING = 68


def lane_block(position):
    """Stream bytes that share a 64b/66b block with this one: its lane in one 32-byte row."""
    row = position - position % 32
    return [row + position % 4 + 4 * n for n in range(8)]


def block_offsets(byte):
    """SDP offsets at which a 64b/66b block fault flags packet byte `byte` first, one per lane."""
    return [(row_byte - 1 - byte) % 32 for row_byte in range(4)]


def damaged_lrh(encoding, seed):
    counts = {"LRH damaged": 0, "damaged after the LRH": 0}

    def body(build):
        link = build.link
        for vl in TRACKED:
            build.flow_control(vl)
        for _ in range(8):
            build.data(VL_CLEAN, DAMAGE_PKT_LEN, sl=SL_CLEAN, lnh=pk.LNH_LOCAL)
        build.to_word()
        for vl in range(cnt.DATA_VLS):
            build.flow_control(vl)

        def send(byte, offset, ending=pk.EGP, control=None, fault=None):
            in_lrh = byte < pk.LRH_BYTES
            vl, sl = (VL_LRH_DAMAGED, SL_LRH_DAMAGED) if in_lrh else (VL_BODY_DAMAGED, SL_BODY_DAMAGED)
            build.to_word(offset)
            # the expected FCTBS leaves out a damaged LRH, for which the monitor adds no blocks
            start = build.data(vl, DAMAGE_PKT_LEN, sl=sl, lnh=pk.LNH_LOCAL, ending=ending, counted=not in_lrh,
                               control=None if control is None else (byte, control))
            target = start + 1 + byte
            if fault is not None:
                flagged = lane_block(target) if fault in ("header", "block") else [target]
                if any(link.controls[position] for position in flagged):
                    raise RuntimeError("code fault at stream byte %d would hide a control symbol" % target)
                first = min(position for position in flagged if position > start) - start - 1
                if first != byte:
                    raise RuntimeError("code fault meant for packet byte %d flags byte %d first" % (byte, first))
                link.fault(target, fault)
            counts["LRH damaged" if in_lrh else "damaged after the LRH"] += 1
            # flow control on every tracked VL shows any blocks counted from the packet
            build.to_word()
            for flow_vl in range(cnt.DATA_VLS):
                build.flow_control(flow_vl)
            link.idle(DAMAGE_SPACING)

        faults = 0
        for byte in DAMAGED_BYTES:
            for offset in DAMAGE_OFFSETS:
                for symbol in DAMAGE_SYMBOLS:
                    send(byte, offset, control=symbol)
            if encoding == tx.ENCODING_8B10B:
                for offset in DAMAGE_OFFSETS:
                    send(byte, offset, fault="invalid")
            else:
                # a 64b/66b fault flags the whole lane block, placed so that this byte is the first in the packet
                for offset in block_offsets(byte):
                    send(byte, offset, fault=("header", "block")[(faults + byte) % 2])
                    faults += 1
            build.data(VL_CLEAN, DAMAGE_PKT_LEN, sl=SL_CLEAN, lnh=pk.LNH_LOCAL)

        for byte in EBP_DAMAGED_BYTES:
            send(byte, DAMAGE_OFFSETS[0], ending=pk.EBP, control=pk.PAD)
            if encoding == tx.ENCODING_8B10B:
                send(byte, DAMAGE_OFFSETS[-1], ending=pk.EBP, fault="invalid")
            else:
                send(byte, block_offsets(byte)[0], ending=pk.EBP, fault="block")
        for _ in range(4):
            build.data(VL_CLEAN, DAMAGE_PKT_LEN, sl=SL_CLEAN, lnh=pk.LNH_LOCAL)
        for vl in TRACKED:
            build.flow_control(vl)

    stimulus, build = _single(encoding, seed, body)
    return stimulus, dict(counts, sent=build.link.sent)


# Error storm: back-to-back 26-byte packets, each with a bad VCRC or ICRC, on VLs 0 to 2, 9 and 15, a bad
# FCTBS in every flow-control packet on VLs 0 and 3, and a peer report in every cycle whose limit trails the
# blocks sent on its VL, so that every report and every packet end on VLs 0 to 2 is an FCCL error. Groups
# of ordered sets between the packets keep the lane banks B busy as well.
STORM_VLS = (0, 1, 2, 9, 15)
STORM_PACKETS = 4600
STORM_FLOW_EVERY = 12
STORM_FLOW_VLS = (0, 3)
STORM_SETS = (("SKIP",), ("UNKNOWN", "SKIP"), ("TS1", "SKIP"), ("SKIP", "SKIP", "SKIP"), ("TS2", "UNKNOWN"),
              ("SKIP", "UNKNOWN", "SKIP"), ("SKIP", "IDLE", "SKIP"))
STORM_LIMIT_LAG = 300
# peer reports start this many cycles before the first bad packet and go on this many after the last,
# both beyond the model's shift of the reports, and the traffic around the storm keeps clear of them
STORM_LEAD = 120
STORM_TRAIL = 16
STORM_QUIET = 240
# the prefix counts of bank 13 are given every CUT_STEP stimulus lines
CUT_STEP = 16
# code faults after the storm, for the lane banks A
STORM_BURSTS = 64
STORM_BURST_WORDS = 2
STORM_BURST_GAP = 20


def word_start(link, lane):
    """Stream position of the first byte of the lane's next canonical word, from its skew in symbols."""
    position = len(link) + lane
    while (position // 4 + LANES_8B10B[lane][0]) % 4:
        position += 4
    return position


def code_bursts(link, count):
    """On every lane, a canonical word with two invalid codes and the next one with a disparity error, then
    enough good words that the bad-word count clears, so the lock is kept."""
    for _ in range(count):
        starts = [word_start(link, lane) for lane in range(4)]
        link.idle(4 * (STORM_BURST_WORDS + STORM_BURST_GAP + 1))
        for position in starts:
            link.fault(position, "invalid")
            link.fault(position + 8, "invalid")
            link.fault(position + 20, "disparity")


def lock_loss(link):
    """Four bad canonical words in a row on every lane, the last with two invalid codes."""
    starts = [word_start(link, lane) for lane in range(4)]
    link.idle(4 * (4 * 4 + 1))
    for position in starts:
        for word in range(4):
            link.fault(position + 16 * word, "invalid")
        link.fault(position + 16 * 3 + 8, "invalid")


def unknown_ordered_set(link):
    """COM and three data bytes on every lane, which is neither SKIP nor a training sequence."""
    return link.raw([(pk.COM, True)] * 4 + [tx.IDLE] * 12)


def storm():
    build = Build(tx.ENCODING_8B10B, 1717)
    link = build.link
    build.preamble()
    for vl in range(cnt.DATA_VLS):
        build.flow_control(vl, op=pk.OP_INIT)
    build.traffic(600, vls=TRACKED, gap=2)
    for vl in range(cnt.DATA_VLS):
        build.flow_control(vl)
    build.to_word()
    link.idle(4 * STORM_QUIET)

    start = len(link)
    limits = [(link.blocks_sent[vl] - STORM_LIMIT_LAG) % 4096 for vl in range(cnt.DATA_VLS)]
    flows = 0
    for n in range(STORM_PACKETS):
        vl = STORM_VLS[n % len(STORM_VLS)]
        damage = "vcrc" if vl >= cnt.DATA_VLS or n // len(STORM_VLS) % 2 == 0 else "icrc"
        build.data(vl, 6, sl=n % 16, damage=damage)
        if n % STORM_FLOW_EVERY == STORM_FLOW_EVERY - 1:
            # successive FCTBS values on one VL are off by 1 and 2 in turn, so each differs from the count
            flow_vl = STORM_FLOW_VLS[flows % len(STORM_FLOW_VLS)]
            offset = 1 + flows // len(STORM_FLOW_VLS) % 2
            build.flow_control(flow_vl, fctbs=(link.blocks_sent[flow_vl] + offset) % 4096)
            flows += 1
        if n % STORM_FLOW_EVERY == STORM_FLOW_EVERY // 2 - 1:
            for kind in STORM_SETS[n // STORM_FLOW_EVERY % len(STORM_SETS)]:
                if kind == "UNKNOWN":
                    unknown_ordered_set(link)
                elif kind == "IDLE":
                    link.idle(4)
                else:
                    link.ordered_set(kind)
    end = len(link)

    # healthy limits, then flow control on every tracked VL, with no traffic in between
    link.idle(4 * STORM_QUIET)
    for vl in range(cnt.DATA_VLS):
        build.report(vl)
    link.idle(4 * STORM_QUIET)
    for vl in range(cnt.DATA_VLS):
        build.flow_control(vl)
    build.to_word()
    link.idle(4 * STORM_QUIET)
    bursts = len(link)
    code_bursts(link, STORM_BURSTS)
    bursts_end = len(link)

    # every lane loses its lock, then the lanes lock and align again
    link.idle(4 * STORM_BURST_GAP)
    lock_loss(link)
    build.relock()
    for vl in range(cnt.DATA_VLS):
        build.flow_control(vl)
    build.tail()

    stimulus = tx.Stimulus(tx.ENCODING_8B10B)
    first = build.send(stimulus, tx.full_rate)
    storm_first = build.cycle_of(start, first, tx.full_rate)
    storm_last = build.cycle_of(end - 1, first, tx.full_rate)
    reports_from = storm_first - STORM_LEAD
    reports_end = storm_last + STORM_TRAIL
    for cycle in range(reports_from, reports_end):
        vl = cycle % cnt.DATA_VLS
        if stimulus.peer[cycle] is None:
            stimulus.report(cycle, vl, limits[vl])
    return stimulus, {"storm": (storm_first, reports_end), "cut": CUT_STEP,
                      "bursts": (build.cycle_of(bursts, first, tx.full_rate),
                                 build.cycle_of(bursts_end - 1, first, tx.full_rate)),
                      "sent": link.sent}


# Error flood: every counter of bank 13 that its inputs reach moves, and no snapshot is taken, so the
# queue can fill to its full depth. Back-to-back SKIPs on every lane follow, for a SNAPSHOT command that
# the lane banks B must not hold back.
FLOOD_VLS = (0, 1, 2, 3, 9, 15)
FLOOD_PACKETS = 1800
FLOOD_FLOW_EVERY = 3
FLOOD_SKIPS = 700
# invalid codes in three lane words in a row on every lane, for queue merges in the lane banks A
FLOOD_RUNS = 80
FLOOD_RUN_WORDS = 3
FLOOD_RUN_GAP = 33


def code_runs(link, count):
    """On every lane, one invalid code in each of FLOOD_RUN_WORDS canonical words in a row, then enough good
    words that the bad-word count clears."""
    for _ in range(count):
        starts = [word_start(link, lane) for lane in range(4)]
        link.idle(4 * (FLOOD_RUN_WORDS + FLOOD_RUN_GAP + 1))
        for position in starts:
            for word in range(FLOOD_RUN_WORDS):
                link.fault(position + 16 * word, "invalid")


def flood():
    build = Build(tx.ENCODING_8B10B, 1818)
    link = build.link
    build.preamble()
    for vl in range(cnt.DATA_VLS):
        build.flow_control(vl, op=pk.OP_INIT)
    build.traffic(300, vls=TRACKED, gap=2)
    for vl in range(cnt.DATA_VLS):
        build.flow_control(vl)
    build.to_word()
    link.idle(4 * STORM_QUIET)

    start = len(link)
    limits = [(link.blocks_sent[vl] - STORM_LIMIT_LAG) % 4096 for vl in range(cnt.DATA_VLS)]
    flows = 0
    for n in range(FLOOD_PACKETS):
        vl = FLOOD_VLS[n % len(FLOOD_VLS)]
        damage = "vcrc" if n // len(FLOOD_VLS) % 2 == 0 else "icrc"
        build.data(vl, 6, sl=n % 16, damage=damage)
        if n % FLOOD_FLOW_EVERY == FLOOD_FLOW_EVERY - 1:
            flow_vl = flows % cnt.DATA_VLS
            offset = 1 + flows // cnt.DATA_VLS % 2
            build.flow_control(flow_vl, fctbs=(link.blocks_sent[flow_vl] + offset) % 4096)
            flows += 1
    end = len(link)

    link.idle(4 * STORM_QUIET)
    for vl in range(cnt.DATA_VLS):
        build.report(vl)
    link.idle(4 * STORM_QUIET)
    for vl in range(cnt.DATA_VLS):
        build.flow_control(vl)
    build.to_word()
    link.idle(4 * STORM_QUIET)

    # SKIPs back to back
    link.pad(8)
    skips = len(link)
    for _ in range(FLOOD_SKIPS):
        link.ordered_set("SKIP")
    skips_end = len(link)
    link.idle(4 * STORM_QUIET)
    runs = len(link)
    code_runs(link, FLOOD_RUNS)
    runs_end = len(link)
    link.idle(4 * STORM_QUIET)
    for vl in range(cnt.DATA_VLS):
        build.flow_control(vl)
    build.tail()

    stimulus = tx.Stimulus(tx.ENCODING_8B10B)
    first = build.send(stimulus, tx.full_rate)
    flood_first = build.cycle_of(start, first, tx.full_rate)
    flood_last = build.cycle_of(end - 1, first, tx.full_rate)
    for cycle in range(flood_first - STORM_LEAD, flood_last + STORM_TRAIL):
        vl = cycle % cnt.DATA_VLS
        if stimulus.peer[cycle] is None:
            stimulus.report(cycle, vl, limits[vl])
    return stimulus, {"storm": (flood_first, flood_last + STORM_TRAIL), "cut": CUT_STEP,
                      "bursts": (build.cycle_of(skips, first, tx.full_rate),
                                 build.cycle_of(skips_end - 1, first, tx.full_rate)),
                      "runs": (build.cycle_of(runs, first, tx.full_rate),
                               build.cycle_of(runs_end - 1, first, tx.full_rate)),
                      "sent": link.sent}


def lane_faults(build, kind, gap=40):
    """One fault of the kind on an idle byte of each lane in turn, in the middle of
    `gap` idle lane bytes, with traffic between."""
    link = build.link
    for lane in range(4):
        link.pad(8)
        link.idle(gap)
        link.fault(len(link) - 2 * gap + lane, kind)
        build.traffic(120, vls=TRACKED, flow_every=3)


def disparity():
    """Running disparity by sub-block: a flipped h bit turns idle D0.0 into D0.6 (or
    D0.1 at RD+), which costs one disparity error on the next symbol, and an invalid
    code with six ones ends at the sender's disparity."""
    def body(build):
        for vl in TRACKED:
            build.flow_control(vl)
        build.traffic(600, vls=TRACKED, flow_every=3)
        for kind in ("bit h", "unbalanced", "bit h", "unbalanced"):
            lane_faults(build, kind)
        for vl in TRACKED:
            build.flow_control(vl)
    stimulus, build = _single(tx.ENCODING_8B10B, 1818, body)
    return stimulus, {"sent": build.link.sent}


def com_disparity():
    """A COM from the wrong disparity column: alone in idle on each lane, followed by
    a data packet, and as the COM of a SKIP on one lane, which puts that lane out
    of step."""
    def body(build):
        link = build.link
        for vl in TRACKED:
            build.flow_control(vl)
        build.traffic(600, vls=TRACKED, flow_every=3)

        for lane in range(4):
            link.pad(8)
            link.idle(40)
            position = len(link) - 80 + lane
            link.values[position] = pk.COM
            link.controls[position] = True
            link.fault(position, "column")
            link.idle(8)
            build.data(lane, 16, sl=lane)
            build.traffic(120, vls=TRACKED, flow_every=3)

        for lane in range(4):
            link.pad(8)
            start = link.ordered_set("SKIP")
            link.fault(start + lane, "column")
            link.idle(32)
            build.training()
            build.traffic(150, vls=TRACKED, flow_every=3)
        for vl in TRACKED:
            build.flow_control(vl)
    stimulus, build = _single(tx.ENCODING_8B10B, 1919, body)
    return stimulus, {"sent": build.link.sent}


# lane 3 late by 200 bits (five canonical words), and each round adds symbols
TRAINING_SKEWS = [(0, 3), (0, 3), (0, 3), (20, 3)]
TRAINING_ROUNDS = ((0, 200), (4, 60), (5, 60), (6, 60))
TRAINING_RUN = 16
TRAINING_SKIP_EVERY = 20


def lose_alignment(link, lane):
    """A SKIP whose COM is replaced by idle on one lane, which puts that lane out of step."""
    link.pad(8)
    link.idle(16)
    start = link.ordered_set("SKIP")
    link.values[start + lane] = 0x00
    link.controls[start + lane] = False
    link.idle(24)


def after_training(build, packets, lengths=(6, 7, 8, 12, 16)):
    """Data packets of the given PktLen with a SKIP after every 20, then mixed traffic."""
    for n in range(packets):
        build.data(TRACKED[n % 4], build.random.choice(lengths))
        if n % TRAINING_SKIP_EVERY == TRAINING_SKIP_EVERY - 1:
            build.link.ordered_set("SKIP")
    build.traffic(100, vls=TRACKED, flow_every=3)
    for vl in range(4):
        build.flow_control(vl)


def training_runs():
    """Lane 3 late by 200 to 350 bits. In each round alignment is lost at
    a SKIP whose COM is missing on one lane, and 16 TS1 and 16 TS2 back to back
    come before data packets with a SKIP after every 20."""
    build = Build(tx.ENCODING_8B10B, 2020, skews=TRAINING_SKEWS)
    link = build.link
    build.preamble()
    for vl in TRACKED:
        build.flow_control(vl)
    build.traffic(300, vls=TRACKED, flow_every=3)
    delay = 0
    for round_number, (extra, packets) in enumerate(TRAINING_ROUNDS):
        lose_alignment(link, round_number)
        if extra:
            link.insert(len(link) + 3, extra)
            delay += extra
        link.idle(24)
        link.pad(8)
        for kind in ("TS1", "TS2"):
            for _ in range(TRAINING_RUN):
                link.ordered_set(kind)
        after_training(build, packets)
    build.tail()
    stimulus = tx.Stimulus(tx.ENCODING_8B10B)
    build.send(stimulus, tx.full_rate)
    lane_three = TRAINING_SKEWS[3][0] * 10 + TRAINING_SKEWS[3][1] - TRAINING_SKEWS[0][1]
    return stimulus, {"lane 3 late by (bits)": [lane_three + 10 * sum(extra for extra, _ in TRAINING_ROUNDS[:n + 1])
                                                 for n in range(len(TRAINING_ROUNDS))],
                      "sent": build.link.sent}


def training_sets(link, kind, count=TRAINING_RUN):
    """A run of identical training sets; returns the stream position of each."""
    return [link.ordered_set(kind) for _ in range(count)]


# idle lane bytes after the lock burst, more than a ten-word skew
LOCK_SETTLE = 64


def _begin(skews, seed):
    """Lock and training with room for a late lane to lock before the first TS1."""
    build = Build(tx.ENCODING_8B10B, seed, skews=skews)
    build.link.idle(8)
    build.lock_burst()
    build.link.idle(LOCK_SETTLE)
    build.training()
    for vl in TRACKED:
        build.flow_control(vl)
    build.traffic(300, vls=TRACKED, flow_every=3)
    return build


def _finish(build):
    build.tail()
    stimulus = tx.Stimulus(tx.ENCODING_8B10B)
    build.send(stimulus, tx.full_rate)
    return stimulus, {"sent": build.link.sent}


NO_SKEW = [(0, 3)] * 4
TS_DAMAGE_PACKETS = 60
# lane whose COM is missing at the drop, damaged lane, fault, byte of the TS1, symbols added to lane 3.
# The last round's invalid code reads as lane 0's number, so its TS1 stays a TS1 and a start.
TS_DAMAGE_ROUNDS = ((2, 1, "column", 0, 0), (0, 2, "invalid", 1, 40), (1, 0, "invalid", 1, 0))


def damaged_training():
    """Training runs in which the first TS1 is damaged on one lane: its COM from
    the wrong disparity column on lane 1 with no skew, then its lane number an
    invalid code on lane 2 with lane 3 ten words late. The next TS1 lies within
    16 bytes of the flagged byte, so it is no start either, and alignment waits
    for the first TS2. A last round puts the invalid code in lane 0's number."""
    build = _begin(NO_SKEW, 2424)
    link = build.link
    for drop_lane, damaged_lane, fault, byte, late in TS_DAMAGE_ROUNDS:
        lose_alignment(link, drop_lane)
        if late:
            link.insert(len(link) + 3, late)
        link.idle(64)
        link.pad(8)
        first = training_sets(link, "TS1")[0]
        link.fault(first + 4 * byte + damaged_lane, fault)
        training_sets(link, "TS2")
        after_training(build, TS_DAMAGE_PACKETS)
    return _finish(build)


# lane 3 two words late
TWO_WORDS_LATE = [(0, 3), (0, 3), (0, 3), (8, 3)]
SKIP_NEXT_PACKETS = 60
# TS1 whose COM is missing on lane 0, and the TS1 that the SKIP follows
SKIP_NEXT_BROKEN = 5
SKIP_NEXT_SPLIT = 10


def skip_next_to_training():
    """While unaligned and with lane 3 two words late, a SKIP right before the
    first TS1 of a run, then a SKIP right after a TS1 in the middle of a run
    that lost alignment at a TS1 whose COM is missing on lane 0. The early
    lanes record the TS1 after the SKIP before lane 3 records the SKIP, and
    alignment must still take the SKIP on every lane."""
    build = _begin(TWO_WORDS_LATE, 2525)
    link = build.link

    # SKIP, then the TS1 run
    lose_alignment(link, 0)
    link.idle(24)
    link.pad(8)
    link.ordered_set("SKIP")
    training_sets(link, "TS1")
    training_sets(link, "TS2")
    after_training(build, SKIP_NEXT_PACKETS)

    # SKIP in the middle of a TS1 run
    link.idle(24)
    link.pad(8)
    broken = training_sets(link, "TS1", SKIP_NEXT_SPLIT)[SKIP_NEXT_BROKEN]
    link.values[broken] = 0x00
    link.controls[broken] = False
    link.ordered_set("SKIP")
    training_sets(link, "TS1", TRAINING_RUN - SKIP_NEXT_SPLIT)
    training_sets(link, "TS2")
    after_training(build, SKIP_NEXT_PACKETS)
    return _finish(build)


def hold_unlocked(link, starts, lane):
    """An invalid code in byte 8 of each set on the lane, so that no four commas
    in a row reach the lane's lock search."""
    for start in starts:
        link.fault(start + 4 * 8 + lane, "invalid")


def lose_lock(link, start, lane):
    """Four bad canonical words in a row on the lane, from stream byte `start` on."""
    for byte in range(0, 16, 4):
        link.fault(start + 4 * byte + lane, "invalid")


# lane 3 six words late, then eight
SIX_WORDS_LATE = [(0, 3), (0, 3), (0, 3), (24, 3)]
RELOCK_PACKETS = 60
# sets of the TS1 run that keep lane 3 from locking, so that its first set is TS1 14
RELOCK_MID_HELD = range(1, 9)
# and here TS2 1
RELOCK_LATE_HELD = range(12)
RELOCK_LATE_SYMBOLS = 8


def relock_mid_run():
    """Lane 3, six words late, loses lock at the first TS1 of a run while the
    other lanes hold their starts and alignment is already lost, and relocks
    late in the run, so that its first set is a TS1 that the early lanes see
    as no start. Alignment must take the first TS2."""
    build = _begin(SIX_WORDS_LATE, 2626)
    link = build.link
    lose_alignment(link, 0)
    link.idle(24)
    link.pad(8)
    ts1 = training_sets(link, "TS1")
    lose_lock(link, ts1[0], 3)
    hold_unlocked(link, [ts1[n] for n in RELOCK_MID_HELD], 3)
    training_sets(link, "TS2")
    after_training(build, RELOCK_PACKETS)
    return _finish(build)


def relock_late():
    """Lane 3, eight words late, loses lock in idle and relocks on the last four
    TS1 of the run, so that its first set is the first TS2, recorded after the
    early lanes have recorded theirs. Alignment must take the first TS2."""
    build = _begin(SIX_WORDS_LATE, 2727)
    link = build.link
    link.pad(8)
    link.idle(100)
    start = len(link)
    link.idle(20)
    lose_lock(link, start + 16, 3)
    link.insert(len(link) + 3, RELOCK_LATE_SYMBOLS)
    link.idle(24)
    link.pad(8)
    ts1 = training_sets(link, "TS1")
    hold_unlocked(link, [ts1[n] for n in RELOCK_LATE_HELD], 3)
    training_sets(link, "TS2")
    after_training(build, RELOCK_PACKETS)
    return _finish(build)


# lane 1 earliest, lanes 0, 2 and 3 late by 200, 235 and 267 bits
EARLY_LANE_SKEWS = [(20, 3), (0, 3), (23, 8), (27, 0)]
EARLY_LANE = 1
# symbols added to the late lanes before each round's training, and the byte of lane 1's word where the TS1 run starts
EARLY_RELOCK_ROUNDS = ((0, 0), (5, 2), (7, 3))
# idle lane bytes ahead of the lock loss, so that the late lanes carry no packet near the drop
EARLY_RELOCK_LEAD = 160
RELOCK_IDLE_WORDS = 15
TRAINING_PACKETS = 200
# 26 to 122 bytes
LONG_PACKETS = range(6, 31)


def relock_early():
    """The earliest lane, 200 to 387 bits ahead of the others, loses lock in idle,
    which drops alignment, and relocks on the first four TS1 of the next run, so
    that its first set after lock is TS1 5. That set follows a TS1 and is no start,
    and alignment must take the first TS2."""
    build = _begin(EARLY_LANE_SKEWS, 2828)
    link = build.link
    for symbols, offset in EARLY_RELOCK_ROUNDS:
        link.pad(8)
        link.idle(EARLY_RELOCK_LEAD)
        start = len(link)
        link.idle(16)
        lose_lock(link, start, EARLY_LANE)
        for lane in range(4):
            if symbols and lane != EARLY_LANE:
                link.insert(len(link) + lane, symbols)
        link.idle(4 * RELOCK_IDLE_WORDS + offset)
        training_sets(link, "TS1")
        training_sets(link, "TS2")
        after_training(build, TRAINING_PACKETS, LONG_PACKETS)
    stimulus, details = _finish(build)

    bits = [10 * symbols + loose for symbols, loose in EARLY_LANE_SKEWS]
    added = 0
    late = []
    for symbols, _ in EARLY_RELOCK_ROUNDS:
        added += symbols
        late.append([bits[lane] + 10 * added - bits[EARLY_LANE] for lane in range(4) if lane != EARLY_LANE])
    return stimulus, dict(details, **{"lanes 0, 2 and 3 late by (bits)": late})


# lanes 1, 2 and 3 late by 53, 88 and 35 bits
UNKNOWN_SKIP_SKEWS = [(0, 3), (5, 6), (9, 1), (3, 8)]
UNKNOWN_SKIP_LANE = 2
# idle lane bytes between the sets, more than the 14 words in which a start is usable
UNKNOWN_SKIP_GAP = 64
UNKNOWN_SKIP_PACKETS = 60


def unknown_before_skip(extra_com=True):
    """While unaligned, lane 2 takes a COM in the idle byte right before its COM
    of a SKIP and sees COM, COM, SKP, SKP, SKP, both COMs in bytes 0 and 1 of one
    lane word. The first COM is an unknown set within the SKIP's length, so that
    SKIP is no start on lane 2. The next SKIP has no COM on lane 2, and alignment
    must take the SKIP after it. A design that takes the first SKIP aligns on it
    and loses alignment at the next one."""
    build = _begin(UNKNOWN_SKIP_SKEWS, 3030)
    link = build.link
    lose_alignment(link, 0)
    link.idle(UNKNOWN_SKIP_GAP)
    link.pad(8)
    start = link.ordered_set("SKIP")
    if extra_com:
        link.values[start - 4 + UNKNOWN_SKIP_LANE] = pk.COM
        link.controls[start - 4 + UNKNOWN_SKIP_LANE] = True
    link.idle(UNKNOWN_SKIP_GAP)
    lose_alignment(link, UNKNOWN_SKIP_LANE)
    link.idle(UNKNOWN_SKIP_GAP)
    link.pad(8)
    link.ordered_set("SKIP")
    link.idle(24)
    after_training(build, UNKNOWN_SKIP_PACKETS)
    stimulus, details = _finish(build)
    return stimulus, dict(details, **{"damaged SKIP at stream byte": start})


SKIP_SPACING_WORDS = 25
SKEW_IDLE_INTERVALS = 3


def spaced_skips(build, count, words=SKIP_SPACING_WORDS, traffic=True):
    """SKIPs whose COMs are `words` canonical words apart, with minimum and short
    data packets between them, or idle."""
    link = build.link
    for _ in range(count):
        end = link.ordered_set("SKIP") + 16 * words
        while traffic:
            pkt_len = build.random.choice((6, 7, 8))
            if len(link) + 4 * pkt_len + 4 + 16 > end:
                break
            build.data(TRACKED[build.random.randrange(4)], pkt_len)
        link.raw([tx.IDLE] * (end - len(link)))


def skew_stage(build, late):
    """The given (lane, symbols) fall further behind in idle, then SKIPs realign the
    lanes with idle around them before traffic resumes."""
    link = build.link
    spaced_skips(build, 1, traffic=False)
    for lane, symbols in late:
        link.insert(len(link) + 16 + lane, symbols)
    spaced_skips(build, SKEW_IDLE_INTERVALS, traffic=False)
    spaced_skips(build, 12)


# lane 3 exactly nine canonical words behind the others
SKEW_8B10B = [(0, 3), (0, 3), (0, 3), (36, 3)]
SKEW_STAGES = (((3, 2),), ((3, 1),), ((3, 1),), ((0, 40), (1, 40)), ((2, 37),))


def skew():
    """One lane 360 bits late, then 380, 390 and 400, then lanes 0, 1 and 3 ten words
    behind lane 2, then lane 2 three symbols ahead. SKIPs come every 25 canonical
    words."""
    build = Build(tx.ENCODING_8B10B, 2121, skews=SKEW_8B10B)
    link = build.link
    link.idle(8)
    build.lock_burst()
    link.idle(16)
    link.pad(8)
    spaced_skips(build, SKEW_IDLE_INTERVALS, traffic=False)
    for vl in range(4):
        build.flow_control(vl, op=pk.OP_INIT)
    spaced_skips(build, 12)
    for late in SKEW_STAGES:
        skew_stage(build, late)
    for vl in range(4):
        build.flow_control(vl)
    build.tail()
    stimulus = tx.Stimulus(tx.ENCODING_8B10B)
    build.send(stimulus, tx.full_rate)
    return stimulus, {"stages": SKEW_STAGES, "sent": build.link.sent}


# lane 3 five blocks (ten canonical words) behind lane 0, lanes 1 and 2 in between
SKEW_64B66B = [(5, 0x2D5A3C1F00B), (5 + 297, 0x17E4A9), (5 + 170, 0x3A0F55C2E1), (5 + 330, 0x1C4B)]


def skew64():
    build = Build(tx.ENCODING_64B66B, 2222, skews=SKEW_64B66B)
    build.link.idle(8 * LOCK_IDLE_BLOCKS)
    spaced_skips(build, SKEW_IDLE_INTERVALS, traffic=False)
    for vl in range(4):
        build.flow_control(vl, op=pk.OP_INIT)
    spaced_skips(build, 40)
    for vl in range(4):
        build.flow_control(vl)
    build.tail()
    stimulus = tx.Stimulus(tx.ENCODING_64B66B)
    build.send(stimulus, tx.window_limit)
    return stimulus, {"sent": build.link.sent}


# lane 3 330, 297 and 269 bits behind lanes 0, 1 and 2
LATE_LANE_64B66B = [(5, 0x2D5A3C1F00B), (38, 0x17E4A9), (66, 0x3A0F55C2E1), (335, 0x1C4B)]
LATE_LANE = 3
# early lane whose second TS1 takes the flipped bit, and the first TS1's byte in a lane block
FLIP_ROUNDS = ((0, 0), (1, 3), (2, 6))
# lane number of the set, and its bit 0
FLIP_BYTE = 1
FLIP_BIT = 0


def flipped_training64():
    """Lane 3 is eight to ten canonical words late. After each lost alignment,
    bit 0 of the lane number of an early lane's second TS1 is inverted on the
    wire, so that set is an unknown ordered set. The TS1 after it follows an
    unknown set and is no start, and alignment must take the first TS1."""
    build = Build(tx.ENCODING_64B66B, 2929, skews=LATE_LANE_64B66B)
    link = build.link
    link.idle(8 * LOCK_IDLE_BLOCKS)
    spaced_skips(build, SKEW_IDLE_INTERVALS, traffic=False)
    for vl in TRACKED:
        build.flow_control(vl)
    build.traffic(300, vls=TRACKED, flow_every=3)
    for early, offset in FLIP_ROUNDS:
        lose_alignment(link, LATE_LANE)
        link.idle(64)
        link.pad(8)
        link.idle(offset)
        second = training_sets(link, "TS1")[1]
        link.flip(second + 4 * FLIP_BYTE + early, FLIP_BIT)
        training_sets(link, "TS2")
        after_training(build, TRAINING_PACKETS, LONG_PACKETS)
    build.tail()
    stimulus = tx.Stimulus(tx.ENCODING_64B66B)
    build.send(stimulus, tx.window_limit)
    late = [LATE_LANE_64B66B[LATE_LANE][0] - LATE_LANE_64B66B[early][0] for early, _ in FLIP_ROUNDS]
    return stimulus, {"lane 3 late by (bits)": late, "sent": build.link.sent}


CREDIT_STORM_WORDS = 400


def credit_storm():
    """After an Init packet on each tracked VL, a deskewed word every two cycles that
    holds four normal flow-control packets on VLs 0 to 3, each with a random FCTBS."""
    def body(build):
        link = build.link
        for vl in range(cnt.DATA_VLS):
            build.flow_control(vl, op=pk.OP_INIT)
        build.traffic(200, vls=range(cnt.DATA_VLS), gap=1)
        build.to_word()
        for _ in range(CREDIT_STORM_WORDS):
            for vl in range(cnt.DATA_VLS):
                build.flow_control(vl, fctbs=build.random.randrange(4096))
        link.idle(64)
        for vl in range(cnt.DATA_VLS):
            build.flow_control(vl, op=pk.OP_INIT)
        build.traffic(300, vls=range(cnt.DATA_VLS), gap=1)
        for vl in range(cnt.DATA_VLS):
            build.flow_control(vl)
    stimulus, build = _single(tx.ENCODING_8B10B, 2323, body)
    return stimulus, {"sent": build.link.sent}


# VLs for the four slots of a word: three tracked ones and one above DATA_VLS
SLOT_VLS = (0, 1, 2, 6)
# 1, 2, 3 and 5 blocks
SLOT_DATA_LENGTHS = (6, 16, 40, 64)


def credit_slots():
    """Words that hold four credit events, on every assignment of VLs 0, 1, 2 and 6 to the slots: a data-packet
    end at byte 3 and three flow-control packets behind it, then four flow-control packets from byte 0. In
    every third word one flow-control packet carries an FCTBS 1 to 15 blocks off, and in every fifth one is an
    Init. Peer reports leave 600 blocks of room, so no FCCL check fails."""
    def body(build):
        link = build.link
        for vl in TRACKED:
            build.flow_control(vl, op=pk.OP_INIT)
        build.traffic(100, vls=TRACKED, gap=1)
        for n, vls in enumerate(itertools.product(SLOT_VLS, repeat=4)):
            pkt_len = SLOT_DATA_LENGTHS[n % len(SLOT_DATA_LENGTHS)]
            for first_data in (True, False):
                build.to_word((-4 * pkt_len) % 32 if first_data else 0)
                if first_data:
                    build.data(vls[0], pkt_len)
                    assert len(link) % 32 == 4
                wrong = n % 4 if n % 3 == 0 else None
                init = (n + 2) % 4 if n % 5 == 0 else None
                for slot in range(1 if first_data else 0, 4):
                    vl = vls[slot]
                    options = {}
                    if slot == wrong:
                        miss = build.random.randrange(1, 16) * build.random.choice((-1, 1))
                        options["fctbs"] = (link.blocks_sent[vl] + miss) % 4096
                    if slot == init:
                        options["op"] = pk.OP_INIT
                    build.flow_control(vl, **options)
                assert len(link) % 32 == (28 if first_data else 0)
                # room for the peer queue to drain
                link.idle(16)
            if n % 8 == 7:
                build.report(vls[0])
        build.traffic(100, vls=TRACKED, gap=1)
        for vl in TRACKED:
            build.flow_control(vl)
    stimulus, build = _single(tx.ENCODING_8B10B, 2626, body)
    return stimulus, {"sent": build.link.sent}


CASES = {
    "workload": workload,
    "enc64": enc64,
    "errors": errors,
    "fcburst": fcburst,
    "snapshots": snapshots,
    "resets": resets,
    "encchange": encchange,
    "overflow": overflow,
    "lockslip": lockslip,
    "ahb": dense,
    "variant": variant,
    "minpkt": minpkt,
    "lrhdamage": lambda: damaged_lrh(tx.ENCODING_8B10B, 1515),
    "lrhdamage64": lambda: damaged_lrh(tx.ENCODING_64B66B, 1616),
    "timebase": lambda: light(1111),
    "scanexit": lambda: light(1212),
    "storm": storm,
    "flood": flood,
    "disparity": disparity,
    "comdisparity": com_disparity,
    "training": training_runs,
    "tsdamage": damaged_training,
    "skipnext": skip_next_to_training,
    "relockmid": relock_mid_run,
    "relocklate": relock_late,
    "relockearly": relock_early,
    "skipunknown": unknown_before_skip,
    "skew": skew,
    "skew64": skew64,
    "tsflip64": flipped_training64,
    "creditstorm": credit_storm,
    "longglobal": long_global,
    "creditslots": credit_slots,
}
