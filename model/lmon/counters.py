"""Counter banks and their index map."""

BANKS = 14
ERROR_BANK = 13
VL_PACKETS = 8
VL_BYTES = 9
VL_BLOCKS = 10
SL_PACKETS = 11
SL_BYTES = 12

# lane bank A
CODE_VIOLATION = 0
DISPARITY_ERROR = 1
LOCK_ACQUIRED = 2
LOCK_LOST = 3
REALIGN = 4
INVALID_SYNC_HEADER = 5
BLOCK_ERROR = 6
WORD_BUFFER_OVERFLOW = 7

# lane bank B
TS1 = 0
TS2 = 1
SKIP = 2
UNKNOWN_ORDERED_SET = 3
OUT_OF_STEP = 4
FIFO_OVERFLOW = 5

# port-wide spares: (bank, index)
FRAMING_ERROR = (0, 12)
BAD_LPCRC = (0, 13)
BAD_PACKET_DELIMITER = (0, 14)
PEER_QUEUE_OVERFLOW = (0, 15)
ALIGNMENT_LOST = (4, 12)
ALIGNMENT_GAINED = (4, 13)
ENCODING_CHANGE = (4, 14)
OVERFLOW_CYCLE = (4, 15)

# error bank kinds
VCRC = 0
ICRC = 1
FCTBS = 2
FCCL = 3

DATA_VLS = 4


def bank_size(bank):
    return 64 if bank == ERROR_BANK else 16


def bank_width(bank):
    return 64 if bank == ERROR_BANK else 46


def vl_index(vl, data_vls=DATA_VLS):
    if vl < data_vls:
        return vl
    if vl == 15:
        return 15
    return 14


class Counters:
    def __init__(self):
        self.values = {(bank, index): 0 for bank in range(BANKS) for index in range(bank_size(bank))}
        # (line, bank, index, increment) of every update while a trace is kept, where line is the first
        # stimulus line on which the event can have been seen
        self.trace = None
        self.line = 0

    def add(self, bank, index, increment=1):
        if increment == 0:
            return
        mask = (1 << bank_width(bank)) - 1
        self.values[(bank, index)] = (self.values[(bank, index)] + increment) & mask
        if self.trace is not None:
            self.trace.append((self.line, bank, index, increment))

    def copy(self):
        twin = Counters()
        twin.values = dict(self.values)
        if self.trace is not None:
            twin.trace = list(self.trace)
        return twin

    def port(self, event, increment=1):
        self.add(event[0], event[1], increment)

    def get(self, bank, index):
        return self.values[(bank, index)]

    def nonzero(self):
        return {key: value for key, value in sorted(self.values.items()) if value}

    def lines(self):
        for bank in range(BANKS):
            for index in range(bank_size(bank)):
                yield "%02X%02X%016X" % (bank, index, self.values[(bank, index)])
