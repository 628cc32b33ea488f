# ----------------------------------------------------------------------------
# lkf_model.py -- reference model of the LIKE filter partition and merge
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

END_SLOTS      = 1
LANES          = 16
BANKS          = 8
BANK_WORDS     = 256
TABLE_WORDS    = BANKS * BANK_WORDS
TABLE_ENTRIES  = 6144
INDEX_MODULUS  = 8192
PATTERN_CPS    = 16
RANGES         = 8
CHANNELS       = 8
BLOCK_ROWS     = 64
CP_MASK        = 0x1FFFFF
COLUMN_MODULUS = 256

INVALID = -1

REVISIONS = ("A0", "B0")


class UnknownTableEntry(Exception):
    pass


# ----------------------------------------------------------------------------
# UTF-8 decoder
# ----------------------------------------------------------------------------

def _lead(byte):
    """Continuations needed, allowed range of the next byte, and payload bits."""
    if 0xC2 <= byte <= 0xDF:
        return 1, 0x80, 0xBF, byte & 0x1F
    if byte == 0xE0:
        return 2, 0xA0, 0xBF, byte & 0x0F
    if 0xE1 <= byte <= 0xEC or 0xEE <= byte <= 0xEF:
        return 2, 0x80, 0xBF, byte & 0x0F
    if byte == 0xED:
        return 2, 0x80, 0x9F, byte & 0x0F
    if byte == 0xF0:
        return 3, 0x90, 0xBF, byte & 0x07
    if 0xF1 <= byte <= 0xF3:
        return 3, 0x80, 0xBF, byte & 0x07
    if byte == 0xF4:
        return 3, 0x80, 0x8F, byte & 0x07
    return None


class Decoder:
    """Byte-serial decoder with maximal-subpart handling of ill-formed input."""

    def __init__(self):
        self.discard()

    def discard(self):
        self.need  = 0
        self.low   = 0x80
        self.high  = 0xBF
        self.value = 0

    @property
    def open(self):
        return self.need > 0

    def feed(self, byte, end):
        """Returns the code points that this byte completes, in text order."""
        out = []

        # open sequence
        if self.need:
            if self.low <= byte <= self.high:
                self.value = (self.value << 6) | (byte & 0x3F)
                self.need -= 1
                self.low, self.high = 0x80, 0xBF
                if self.need == 0:
                    out.append(self.value)
                elif end:
                    out.append(INVALID)
                    self.discard()
                return out
            out.append(INVALID)
            self.discard()

        # first byte of a sequence
        if byte < 0x80:
            out.append(byte)
            return out
        lead = _lead(byte)
        if lead is None:
            out.append(INVALID)
            return out
        if end:
            out.append(INVALID)
            return out
        self.need, self.low, self.high, self.value = lead
        return out


def decode(data, ends=None):
    """Decodes one byte string. Returns (rows, tail): rows as lists of code
    points, tail the code points after the last end (padding)."""
    if ends is None:
        ends = [False] * (len(data) - 1) + [True] if data else []
    decoder = Decoder()
    rows = []
    current = []
    for byte, end in zip(data, ends):
        current.extend(decoder.feed(byte, end))
        if end:
            rows.append(current)
            current = []
    return rows, current


# ----------------------------------------------------------------------------
# Configuration and table
# ----------------------------------------------------------------------------

@dataclass
class Range:
    low:    int  = 0
    high:   int  = 0
    delta:  int  = 0
    enable: bool = False


@dataclass
class Config:
    ranges:        list = field(default_factory=lambda: [Range() for _ in range(RANGES)])
    prefix_length: int  = 0
    suffix_length: int  = 0
    prefix:        list = field(default_factory=lambda: [0] * PATTERN_CPS)
    suffix:        list = field(default_factory=lambda: [0] * PATTERN_CPS)

    def write(self, addr, data):
        """Register write (cfg_table = 0). Unlisted addresses are ignored."""
        if 0 <= addr < RANGES:
            self.ranges[addr] = Range(low    = data & CP_MASK,
                                      high   = (data >> 21) & CP_MASK,
                                      delta  = (data >> 42) & 0x1FFF,
                                      enable = bool((data >> 55) & 1))
        elif addr == 8:
            self.prefix_length = min(data & 0x1F, PATTERN_CPS)
            self.suffix_length = min((data >> 8) & 0x1F, PATTERN_CPS)
        elif 16 <= addr <= 21 or 24 <= addr <= 29:
            target = self.prefix if addr < 24 else self.suffix
            base = 3 * ((addr - 16) % 8)
            for entry in range(3):
                if base + entry < PATTERN_CPS:
                    target[base + entry] = (data >> (21 * entry)) & CP_MASK


def range_word(low, high, delta, enable=True):
    return (low & CP_MASK) | ((high & CP_MASK) << 21) | ((delta & 0x1FFF) << 42) | (int(enable) << 55)


def length_word(prefix_length, suffix_length):
    return (prefix_length & 0x1F) | ((suffix_length & 0x1F) << 8)


def pattern_words(cps):
    """Register data for addresses 16 to 21 (or 24 to 29) holding cps."""
    padded = list(cps) + [0] * (18 - len(cps))
    return [padded[3 * k] | (padded[3 * k + 1] << 21) | (padded[3 * k + 2] << 42) for k in range(6)]


def config_writes(config):
    """Register writes (addr, data) that load config."""
    writes = []
    for index, item in enumerate(config.ranges):
        writes.append((index, range_word(item.low, item.high, item.delta, item.enable)))
    writes.append((8, length_word(config.prefix_length, config.suffix_length)))
    for k, data in enumerate(pattern_words(config.prefix[:PATTERN_CPS])):
        writes.append((16 + k, data))
    for k, data in enumerate(pattern_words(config.suffix[:PATTERN_CPS])):
        writes.append((24 + k, data))
    return writes


class Table:
    """Eight banks of 256 words of three 21-bit entries; unknown until written."""

    def __init__(self):
        self.words = [None] * TABLE_WORDS

    def write(self, addr, data):
        self.words[addr & (TABLE_WORDS - 1)] = data & ((1 << 64) - 1)

    def entry(self, index):
        word = self.words[index & (TABLE_WORDS - 1)]
        if word is None:
            raise UnknownTableEntry(f"table index {index} read before it was written")
        return (word >> (21 * (index >> 11))) & CP_MASK


def table_address(index):
    return index & (TABLE_WORDS - 1)


def bank_of(index):
    return index & (BANKS - 1)


def index_of(bank, word, entry):
    return bank | (word << 3) | (entry << 11)


# ----------------------------------------------------------------------------
# Folding and matching
# ----------------------------------------------------------------------------

def lookup_index(cp, config):
    """Table index of a lookup, or None when the code point needs none."""
    if cp == INVALID or cp < 0x80:
        return None
    for item in config.ranges:
        if item.enable and item.low <= cp <= item.high:
            index = (cp + item.delta) % INDEX_MODULUS
            return index if index < TABLE_ENTRIES else None
    return None


def fold(cp, config, table):
    """Folded code point and the table index it used (or None)."""
    if cp == INVALID:
        return INVALID, None
    if cp < 0x80:
        return (cp + 0x20 if 0x41 <= cp <= 0x5A else cp), None
    index = lookup_index(cp, config)
    if index is None:
        return cp, None
    return table.entry(index), index


def row_matches(folded, config):
    prefix_length = config.prefix_length
    suffix_length = config.suffix_length
    if len(folded) < prefix_length + suffix_length:
        return False
    if folded[:prefix_length] != config.prefix[:prefix_length]:
        return False
    if suffix_length and folded[len(folded) - suffix_length:] != config.suffix[:suffix_length]:
        return False
    return True


# ----------------------------------------------------------------------------
# Cycle cost
# ----------------------------------------------------------------------------

@dataclass
class WordCost:
    ends:       int
    lookups:    list
    extra_end:  int
    conflict:   dict

    def cost(self, revision="A0"):
        return 1 + self.extra_end + self.conflict[revision]


def conflict_cycles(lookups, revision):
    """Cycles that the bank arbiter holds a word with these table indices."""
    counted = []
    for slot, index in enumerate(lookups):
        if revision == "B0" and slot > 0 and table_address(index) == table_address(lookups[slot - 1]):
            continue
        counted.append(bank_of(index))
    if not counted:
        return 0
    return max(counted.count(bank) for bank in set(counted)) - 1


def word_cost(tuser, lookups, end_slots=END_SLOTS):
    if len(lookups) > BANKS:
        raise AssertionError(f"{len(lookups)} lookups in one word")
    ends = bin(tuser & 0xFFFF).count("1")
    return WordCost(ends      = ends,
                    lookups   = list(lookups),
                    extra_end = max(0, ends - end_slots),
                    conflict  = {revision: conflict_cycles(lookups, revision) for revision in REVISIONS})


# ----------------------------------------------------------------------------
# Partition stream
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Beat:
    data:  int
    last:  bool
    empty: bool


class Partition:
    """One lkf_part: configuration, table, value stream in, bitmap beats out.

    end_slots is the partition's END_SLOTS, which sets only the cycle cost."""

    def __init__(self, end_slots=END_SLOTS):
        if not 1 <= end_slots <= 4:
            raise ValueError(f"END_SLOTS {end_slots} is outside 1 to 4")
        self.end_slots = end_slots
        self.table = Table()
        self.reset()

    def reset(self):
        self.config           = Config()
        self.decoder          = Decoder()
        self.row              = []
        self.segment_rows     = 0
        self.block            = 0
        self.column           = 0
        self.in_column        = False
        self.beats            = []
        self.costs            = []
        self.rows             = []
        self.padding_lookups  = 0
        self.lookups_since_end = 0

    def write(self, table, addr, data):
        if table:
            self.table.write(addr, data)
        else:
            self.config.write(addr, data)

    def word(self, tdata, tuser, tlast):
        lookups = []
        for lane in range(LANES):
            byte = (tdata >> (8 * lane)) & 0xFF
            end = bool((tuser >> lane) & 1)
            for cp in self.decoder.feed(byte, end):
                folded, index = fold(cp, self.config, self.table)
                if index is not None:
                    lookups.append(index)
                    self.lookups_since_end += 1
                self.row.append(folded)
            if end:
                self._row_done()

        # segment end discards the open row and decoder state
        if tlast:
            self.padding_lookups += self.lookups_since_end
            if self.segment_rows == 0:
                self.beats.append(Beat(0, True, True))
            else:
                self.beats.append(Beat(self.block, True, False))
            self.decoder.discard()
            self.row = []
            self.segment_rows = 0
            self.block = 0
            self.column = (self.column + 1) % COLUMN_MODULUS
            self.in_column = False
        else:
            self.in_column = True

        cost = word_cost(tuser, lookups, self.end_slots)
        self.costs.append(cost)
        return cost

    def _row_done(self):
        match = row_matches(self.row, self.config)
        self.rows.append((list(self.row), match))
        if self.segment_rows and self.segment_rows % BLOCK_ROWS == 0:
            self.beats.append(Beat(self.block, False, False))
            self.block = 0
        self.block |= int(match) << (self.segment_rows % BLOCK_ROWS)
        self.segment_rows += 1
        self.row = []
        self.lookups_since_end = 0

    def totals(self, revision="A0"):
        return {"words":     len(self.costs),
                "conflict":  sum(cost.conflict[revision] for cost in self.costs),
                "extra_end": sum(cost.extra_end for cost in self.costs),
                "cycles":    sum(cost.cost(revision) for cost in self.costs)}


def pack_words(data, ends, last=True):
    """Splits bytes and end flags into lane words (tdata, tuser, tlast); the
    last word is padded with zero bytes."""
    data = list(data)
    ends = list(ends)
    while len(data) % LANES or not data:
        data.append(0)
        ends.append(False)
    words = []
    for start in range(0, len(data), LANES):
        tdata = 0
        tuser = 0
        for lane in range(LANES):
            tdata |= data[start + lane] << (8 * lane)
            tuser |= int(ends[start + lane]) << lane
        words.append((tdata, tuser, False))
    if last:
        tdata, tuser, _ = words[-1]
        words[-1] = (tdata, tuser, True)
    return words


def rows_to_bytes(rows):
    """Concatenates rows (byte strings) with the end flag on each last byte.
    An empty row is sent as the byte 0xFF."""
    data = []
    ends = []
    for row in rows:
        row = bytes(row) if row else b"\xff"
        data.extend(row)
        ends.extend([False] * (len(row) - 1) + [True])
    return data, ends


# ----------------------------------------------------------------------------
# Top merge
# ----------------------------------------------------------------------------

def split_segments(beats):
    """Groups one channel's beats into segments, each ending with a last beat."""
    segments = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            segments.append(current)
            current = []
    if current:
        raise ValueError("beats after the last bitmap_last")
    return segments


def merge_column(channel_segments):
    """Result words (data, tlast) of one column from eight channels' segments."""
    if len(channel_segments) != CHANNELS:
        raise ValueError("a column needs one segment from every channel")
    blocks = [[beat.data for beat in segment if not beat.empty] for segment in channel_segments]
    count = max(len(channel) for channel in blocks)
    if count == 0:
        return [(0, True)]
    words = []
    for block in range(count):
        data = 0
        for channel in range(CHANNELS):
            if block < len(blocks[channel]):
                data |= blocks[channel][block] << (64 * channel)
        words.append((data, block == count - 1))
    return words


def merge(channel_beats):
    """Result words of every column from eight channels' beat streams."""
    per_channel = [split_segments(beats) for beats in channel_beats]
    columns = len(per_channel[0])
    if any(len(segments) != columns for segments in per_channel):
        raise ValueError("channels carry different numbers of segments")
    words = []
    for column in range(columns):
        words.extend(merge_column([segments[column] for segments in per_channel]))
    return words
