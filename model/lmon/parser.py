"""Packet framing and CRC checks on the deskewed byte stream."""

from . import counters as cnt
from . import crc
from .packets import SDP, SLP, EGP, EBP, LRH_BYTES, MIN_DATA_LENGTH, OP_NORMAL, OP_INIT, RAW_HEADERS, blocks

MAX_DATA_ENDS = 2


class Parser:
    def __init__(self, counters, data_vls=cnt.DATA_VLS):
        self.counters = counters
        self.data_vls = data_vls
        self.kind = None
        self.body = []
        # packet byte of the first code error or control symbol, None while the packet is clean
        self.marked = None
        self.events = []
        # first stimulus line of the word that ends each event
        self.lines = []
        self.words = 0
        self.data_ends = 0

    def word(self, values, controls, errors, time, line=None):
        """line is the first stimulus line that carries a byte of the word, time if not given."""
        self.words += 1
        self.data_ends = 0
        self.counters.line = time if line is None else line
        for value, control, error in zip(values, controls, errors):
            self._byte(value, control, error, time)

    def abort(self):
        if self.kind is not None:
            self.counters.port(cnt.FRAMING_ERROR)
        self.kind = None

    def reset(self):
        self.kind = None

    def _byte(self, value, control, error, time):
        if error:
            if self.kind is not None:
                self._mark()
                self.body.append(value)
            return
        if not control:
            if self.kind is not None:
                self.body.append(value)
            return
        if value in (SDP, SLP):
            self.abort()
            self.kind = "data" if value == SDP else "link"
            self.body = []
            self.marked = None
        elif value in (EGP, EBP):
            if self.kind is None:
                self.counters.port(cnt.FRAMING_ERROR)
            elif self.kind == "data":
                self._data_end(value, time)
            else:
                self._link_end(value, time)
        elif self.kind is not None:
            # COM, SKP or PAD inside a packet: counted when the packet ends
            self._mark()
            self.body.append(value)

    def _mark(self):
        if self.marked is None:
            self.marked = len(self.body)

    def _data_end(self, delimiter, time):
        body = self.body
        self.kind = None
        self.data_ends += 1
        if self.data_ends > MAX_DATA_ENDS:
            self.counters.port(cnt.FRAMING_ERROR)
            return

        length = len(body)
        # VL, SL and PktLen are unknown when the LRH is short or damaged
        if length < LRH_BYTES or (self.marked is not None and self.marked < LRH_BYTES):
            self.counters.port(cnt.FRAMING_ERROR)
            return
        vl = body[0] >> 4
        sl = body[1] >> 4
        pkt_len = ((body[4] & 0x07) << 8) | body[5]
        index = cnt.vl_index(vl, self.data_vls)

        # counted whenever the LRH is complete and clean, good or bad
        self.counters.add(cnt.VL_PACKETS, index)
        self.counters.add(cnt.VL_BYTES, index, length)
        self.counters.add(cnt.VL_BLOCKS, index, blocks(length))
        self.counters.add(cnt.SL_PACKETS, sl)
        self.counters.add(cnt.SL_BYTES, sl, length)
        self.events.append((time, "data", vl, blocks(length)))
        self.lines.append(self.counters.line)

        # then one fault at most: framing, EBP, VCRC, ICRC
        if self.marked is not None or length != 4 * pkt_len + 2 or length < MIN_DATA_LENGTH:
            self.counters.port(cnt.FRAMING_ERROR)
            return
        if delimiter == EBP:
            self.counters.port(cnt.BAD_PACKET_DELIMITER)
            return
        with_icrc = bytes(body[:length - 2])
        if crc.vcrc(with_icrc) != body[length - 2] | (body[length - 1] << 8):
            self.counters.add(cnt.ERROR_BANK, index * 4 + cnt.VCRC)
            return
        # raw packets carry no ICRC
        if (body[1] & 0x03) in RAW_HEADERS:
            return
        expected_icrc = int.from_bytes(bytes(body[length - 6:length - 2]), "little")
        if crc.icrc(bytes(body[:length - 6])) != expected_icrc:
            self.counters.add(cnt.ERROR_BANK, index * 4 + cnt.ICRC)

    def _link_end(self, delimiter, time):
        body = self.body
        self.kind = None
        if self.marked is not None or delimiter != EGP or len(body) != 6:
            self.counters.port(cnt.FRAMING_ERROR)
            return
        if crc.lpcrc(bytes(body[:4])) != body[4] | (body[5] << 8):
            self.counters.port(cnt.BAD_LPCRC)
            return
        op = body[0] >> 4
        if op not in (OP_NORMAL, OP_INIT):
            self.counters.port(cnt.FRAMING_ERROR)
            return
        fctbs = ((body[0] & 0x0F) << 8) | body[1]
        vl = body[2] >> 4
        fccl = ((body[2] & 0x0F) << 8) | body[3]
        self.events.append((time, "link", vl, op, fctbs, fccl))
        self.lines.append(self.counters.line)
