from dataclasses import dataclass, field

# REQUEST FIELDS
RD, RFO, INV, WC, WB, EVICT = range(6)
OPCODE_NAMES = ("RD", "RFO", "INV", "WC", "WB", "EVICT", "ILLEGAL6", "ILLEGAL7")

LINE_BITS = 40
REQUESTERS = 10

# ERRLOG CAUSES
CAUSE_PARITY = 0
CAUSE_OPCODE = 1
CAUSE_REQUESTER = 2
CAUSE_ARRAY_CORRECTED = 3
CAUSE_ARRAY_UNCORRECTABLE = 4
CAUSE_FILL_CORRECTED = 5
CAUSE_FILL_UNCORRECTABLE = 6
CAUSE_CONFIG = 7

ENTRY_MASK = (1 << 15) - 1
WORD_MASK = (1 << 128) - 1


def parity64(value):
    return bin(value & ((1 << 64) - 1)).count("1") & 1


def encode_request(line, opcode, requester, tag, reserved=0, bad_parity=False):
    word = (line & ((1 << LINE_BITS) - 1)) | (opcode & 7) << 40 | (requester & 15) << 43
    word |= (tag & 0x7F) << 47 | (reserved & 0x1FF) << 54
    if parity64(word) ^ bad_parity:
        word |= 1 << 63
    return word


@dataclass(frozen=True)
class Request:
    line: int
    opcode: int
    requester: int
    tag: int
    reserved: int
    parity_ok: bool


def decode_request(word):
    return Request(
        line=word & ((1 << LINE_BITS) - 1),
        opcode=word >> 40 & 7,
        requester=word >> 43 & 15,
        tag=word >> 47 & 0x7F,
        reserved=word >> 54 & 0x1FF,
        parity_ok=parity64(word) == 0,
    )


# ADDRESS MAP
def line_address(pa):
    return pa >> 6 & ((1 << LINE_BITS) - 1)


def entry_index(line):
    return line & 31


def bank_of(line):
    return line >> 3 & 3


def set_of(line):
    return line >> 5 & 63


def tag_of(line):
    return line >> 11


def directory_line(line):
    """PA[45:11] of a data line, the key of its directory line."""
    return line >> 5


def directory_address(line):
    """mc_req_addr of the directory line that holds a data line's entry."""
    return 0b11111 << 41 | directory_line(line) << 6


# ENTRIES
def make_entry(owner=None, sharers=()):
    entry = 0
    if owner is not None:
        entry |= 0x10 | owner
    for requester in sharers:
        entry |= 1 << (5 + requester)
    return entry


def owner_of(entry):
    return entry & 0xF if entry & 0x10 else None


def sharers_of(entry):
    return [r for r in range(REQUESTERS) if entry >> (5 + r) & 1]


def update(entry, opcode, requester):
    owned = owner_of(entry) == requester
    sharer_bit = 1 << (5 + requester)
    if opcode == RD:
        return entry if owned else entry | sharer_bit
    if opcode in (RFO, INV):
        return 0x10 | requester
    if opcode == WC:
        return 0
    if opcode == WB:
        return (entry & ~0x1F if owned else entry) | sharer_bit
    if opcode == EVICT:
        return (entry & ~0x1F if owned else entry) & ~sharer_bit & ENTRY_MASK
    raise ValueError(f"no update for opcode {opcode}")


# SEC-DED (128,120)
# Data bit j sits at the j-th position in 1..127 that is not a power of two.
DATA_POSITIONS = [p for p in range(1, 128) if p & (p - 1)]
assert len(DATA_POSITIONS) == 120


def secded_check(data):
    check = 0
    for i in range(7):
        bit = 0
        for j, position in enumerate(DATA_POSITIONS):
            if position >> i & 1:
                bit ^= data >> j & 1
        check |= bit << i
    overall = bin(data).count("1") + bin(check).count("1")
    return check | (overall & 1) << 7


def secded_encode(data):
    data &= (1 << 120) - 1
    return secded_check(data) << 120 | data


OK, CORRECTED, UNCORRECTABLE = "ok", "corrected", "uncorrectable"


def secded_decode(word):
    """Return (data, status) of a 128-bit word."""
    data = word & ((1 << 120) - 1)
    check = word >> 120 & 0xFF
    syndrome = (secded_check(data) ^ check) & 0x7F
    overall = bin(word & WORD_MASK).count("1") & 1
    if syndrome == 0 and overall == 0:
        return data, OK
    if overall == 0:
        return data, UNCORRECTABLE
    if syndrome in DATA_POSITIONS:
        data ^= 1 << DATA_POSITIONS.index(syndrome)
    return data, CORRECTED


# DIRECTORY LINE LAYOUT
def pack_line(entries):
    """Encode 32 entries as the 512-bit line seen on mc_rdata and mc_wdata."""
    line = 0
    for bank in range(4):
        data = 0
        for k in range(8):
            data |= (entries[8 * bank + k] & ENTRY_MASK) << (15 * k)
        line |= secded_encode(data) << (128 * bank)
    return line


def unpack_line(value):
    """Return (32 entries, worst status over the four words)."""
    entries = []
    worst = OK
    for bank in range(4):
        data, status = secded_decode(value >> (128 * bank) & WORD_MASK)
        if status == UNCORRECTABLE or (status == CORRECTED and worst == OK):
            worst = status
        entries.extend(data >> (15 * k) & ENTRY_MASK for k in range(8))
    return entries, worst


# TRANSACTIONS
@dataclass
class Config:
    sockets: int = 8
    clusters: int = 0b11

    def legal_requester(self, requester):
        if requester < self.sockets:
            return True
        if requester in (8, 9):
            return bool(self.clusters >> (requester - 8) & 1)
        return False


@dataclass
class Outcome:
    entry: int          # entry before this request's update, 0 for ERROR
    error: bool         # answered ERROR, by response or by fill notice
    cause: int | None   # ERRLOG cause when the error is logged


@dataclass
class DirectoryModel:
    config: Config = field(default_factory=Config)
    memory: dict = field(default_factory=dict)   # PA[45:11] -> 512-bit line

    def __post_init__(self):
        self.lines = {}
        self.touched = set()

    def _line(self, key):
        if key not in self.lines:
            self.lines[key] = unpack_line(self.memory.get(key, 0))
        return self.lines[key]

    def request(self, word):
        request = decode_request(word)
        if not request.parity_ok:
            return Outcome(0, True, CAUSE_PARITY)
        if request.opcode > EVICT:
            return Outcome(0, True, CAUSE_OPCODE)
        if not self.config.legal_requester(request.requester):
            return Outcome(0, True, CAUSE_REQUESTER)

        key = directory_line(request.line)
        entries, status = self._line(key)
        if status == UNCORRECTABLE:
            return Outcome(0, True, CAUSE_FILL_UNCORRECTABLE)

        index = entry_index(request.line)
        before = entries[index]
        entries[index] = update(before, request.opcode, request.requester)
        self.touched.add(key)
        return Outcome(before, False, None)

    def flush(self):
        """Memory image after the disable sequence has written back every line."""
        image = dict(self.memory)
        for key in self.touched:
            image[key] = pack_line(self.lines[key][0])
        return image

    def entries(self, key):
        return list(self._line(key)[0])
