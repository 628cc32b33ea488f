#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_part_vectors.py -- partition testbench vectors from the model
# ----------------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from lkf_model import (BANKS, COLUMN_MODULUS, END_SLOTS, INDEX_MODULUS, INVALID, LANES, TABLE_ENTRIES,
                       TABLE_WORDS, Config, Decoder, Partition, Range, config_writes, decode,
                       fold, index_of, length_word, lookup_index, pack_words, rows_to_bytes)

GENERATOR = "model/gen_part_vectors.py"

# ----------------------------------------------------------------------------
# Record format (160 bits, tag in [159:152])
# ----------------------------------------------------------------------------

TAG_WORD        = 0x01   # [144] tlast, [143:128] tuser, [127:0] tdata
TAG_STOP        = 0x02   # [7:0] column held at, [15:8] target column
TAG_BARRIER     = 0x03   # [7:0] target column
TAG_CFG         = 0x04   # [75] table, [74:64] addr, [63:0] data
TAG_TABLE_IMAGE = 0x05   # write every word of part_table.hex
TAG_RELEASE     = 0x06
TAG_RESET       = 0x07   # [15:0] length in cycles, [31:16] idle cycles before
TAG_BEAT        = 0x08   # [65] empty, [64] last, [63:0] data
TAG_MEASURE     = 0x0A   # start of a timed section
TAG_MEASURE_END = 0x0B   # [31:0] extra cycles A0, [63:32] extra cycles B0, [64] print figure
TAG_TOTALS      = 0x0C   # [31:0] conflict A0, [63:32] conflict B0, [95:64] extra end,
                         # [127:96] words, [135:128] column
TAG_SETTINGS    = 0x0D   # [7:0] source gap %, [15:8] sink stall %, [31:16] long stop,
                         # [47:32] long stop interval, [63:48] random idle before reset
TAG_END         = 0xFF

RESET_CYCLES   = 48
SLOTS_PER_WORD = 8

# ----------------------------------------------------------------------------
# Table image and range layout
# ----------------------------------------------------------------------------

# (low, high, table base) of each mapped block
LATIN       = (0x0080, 0x024F, 0)
GREEK       = (0x0370, 0x03FF, 2048)
CYRILLIC    = (0x0400, 0x052F, 4096)
LATIN_EXTRA = (0x1E00, 0x1EFF, 464)
FULLWIDTH   = (0xFF21, 0xFF5A, 720)
DESERET     = (0x10400, 0x1044F, 778)
GREEK_EXTRA = (0x1F00, 0x1FFF, 900)
KANA        = (0x3040, 0x30FF, 6144)
SHADOW      = (0x0100, 0x017F, 6000)
ARMENIAN    = (0x0531, 0x0587, 1200)

MAPPED = [LATIN, GREEK, CYRILLIC, LATIN_EXTRA, FULLWIDTH, DESERET, GREEK_EXTRA]


def delta_of(block):
    low, _, base = block
    return (base - low) % INDEX_MODULUS


def simple_fold(cp):
    lower = chr(cp).lower()
    return ord(lower) if len(lower) == 1 else cp


def table_entries():
    entries = [0x100000 | index for index in range(TABLE_ENTRIES)]
    for low, high, base in MAPPED:
        for cp in range(low, high + 1):
            entries[base + cp - low] = simple_fold(cp)
    # the shadow block lies under LATIN and must never be used
    low, high, base = SHADOW
    for cp in range(low, high + 1):
        entries[base + cp - low] = 0x1FFFFF - (cp - low)
    return entries


def table_image(entries):
    words = []
    for addr in range(TABLE_WORDS):
        word = 0
        for entry in range(3):
            word |= entries[addr | (entry << 11)] << (21 * entry)
        words.append(word)
    return words


def standard_config(prefix=(), suffix=()):
    config = Config()
    blocks = [LATIN, GREEK, CYRILLIC, LATIN_EXTRA, FULLWIDTH, DESERET, KANA, SHADOW]
    for number, block in enumerate(blocks):
        config.ranges[number] = Range(block[0], block[1], delta_of(block), True)
    set_pattern(config, prefix, suffix)
    return config


def set_pattern(config, prefix, suffix):
    config.prefix_length = len(prefix)
    config.suffix_length = len(suffix)
    config.prefix = list(prefix)[:16] + [0] * (16 - len(prefix))
    config.suffix = list(suffix)[:16] + [0] * (16 - len(suffix))


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

def span(low, high):
    return list(range(low, high + 1))


ALPHABETS = {
    "ascii":    span(0x41, 0x5A) + span(0x61, 0x7A) + span(0x30, 0x39) + [0x20, 0x2E, 0x2D, 0x5F],
    "latin":    span(0xC0, 0xD6) + span(0xD8, 0xF6) + span(0xF8, 0xFF) + span(0x100, 0x17F),
    "greek":    span(0x391, 0x3A1) + span(0x3A3, 0x3A9) + span(0x3B1, 0x3C9),
    "cyrillic": span(0x410, 0x44F),
    "extra":    span(0x1E00, 0x1EFF),
    "wide":     span(0xFF21, 0xFF3A) + span(0xFF41, 0xFF5A),
    "deseret":  span(0x10400, 0x1044F),
    "kana":     span(0x3041, 0x3096),
    "cjk":      span(0x4E00, 0x4FFF),
    "emoji":    span(0x1F600, 0x1F64F),
}

BROKEN = [b"\x80", b"\xbf", b"\xc0", b"\xc1", b"\xf5", b"\xff", b"\xc3", b"\xe2\x82",
          b"\xf0\x9f\x98", b"\xe0\x80", b"\xed\xa0\x80", b"\xf4\x90", b"\xf0\x8f"]


class Text:
    """Rows built from a small vocabulary in each script, with random case,
    so that patterns taken from one row match a fair share of the others."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.vocabulary = {}

    def token(self, script):
        rnd = self.random
        if script not in self.vocabulary:
            self.vocabulary[script] = [[rnd.choice(ALPHABETS[script]) for _ in range(rnd.randrange(1, 5))]
                                       for _ in range(6)]
        out = bytearray()
        for cp in rnd.choice(self.vocabulary[script]):
            text = chr(cp)
            changed = text.upper() if rnd.random() < 0.5 else text.lower()
            out += (changed if len(changed) == 1 else text).encode()
        return bytes(out)

    def row(self, scripts=None, max_length=24, broken=0.05):
        rnd = self.random
        length = rnd.randrange(0, max_length + 1)
        if length == 0:
            return b""
        scripts = scripts or list(ALPHABETS)
        script = rnd.choice(scripts)
        out = bytearray()
        while len(out.decode(errors="replace")) < length:
            if rnd.random() < broken:
                out += rnd.choice(BROKEN)
            elif rnd.random() < 0.3:
                out += self.token("ascii")
            else:
                out += self.token(script)
            if rnd.random() < 0.3:
                out += b" "
        return bytes(out)

    def rows(self, count, **options):
        return [self.row(**options) for _ in range(count)]


def folded_row(row, config, entries):
    """Folded code points of one row, as the model gives them."""
    partition = Partition()
    partition.config = config
    for addr, word in enumerate(table_image(entries)):
        partition.table.write(addr, word)
    data, ends = rows_to_bytes([row])
    for word in pack_words(data, ends):
        partition.word(*word)
    return partition.rows[0][0]


def valid_head(cps):
    head = []
    for cp in cps:
        if cp == INVALID:
            break
        head.append(cp)
    return head


def valid_tail(cps):
    return list(reversed(valid_head(list(reversed(cps)))))


# ----------------------------------------------------------------------------
# Vector file
# ----------------------------------------------------------------------------

class Vectors:
    def __init__(self, name, note, seed=1, end_slots=END_SLOTS):
        self.name = name
        self.note = note
        self.lines = []
        self.model = Partition(end_slots)
        self.random = random.Random(seed)
        self.entries = table_entries()
        self.segment_starts = []
        self.last_control = 0
        self.extra = {"A0": 0, "B0": 0}
        self.measuring = False
        self.registers = {}

    # records
    def record(self, tag, payload=0):
        self.lines.append(f"{(tag << 152) | payload:040x}")

    def settings(self, gap=0, stall=0, long_stop=0, interval=0, reset_idle=0):
        self.record(TAG_SETTINGS, gap | (stall << 8) | (long_stop << 16) | (interval << 32) | (reset_idle << 48))

    # stream
    def word(self, tdata, tuser, tlast):
        if not self.model.in_column:
            self.segment_starts.append(len(self.lines))
        cost = self.model.word(tdata, tuser, tlast)
        if self.measuring:
            for revision in self.extra:
                self.extra[revision] += cost.cost(revision) - 1
        self.record(TAG_WORD, tdata | (tuser << 128) | (int(tlast) << 144))
        return cost

    def words(self, words):
        return [self.word(*word) for word in words]

    def segment(self, rows, padding_words=0):
        data, ends = rows_to_bytes(rows)
        words = pack_words(data, ends, last=padding_words == 0)
        words += [(0, 0, False)] * padding_words
        if padding_words:
            words[-1] = (0, 0, True)
        return self.words(words)

    def raw_segment(self, data, ends):
        return self.words(pack_words(data, ends))

    # configuration through the column barrier
    def barrier(self, writes=(), config=None, image=False, lead=0):
        if self.model.in_column:
            raise ValueError("barrier inside a column")
        target = self.model.column
        if lead:
            if len(self.segment_starts) < lead:
                raise ValueError("lead reaches before the stream")
            position = self.segment_starts[-lead]
            if position < self.last_control:
                raise ValueError("lead crosses another control record")
        else:
            position = len(self.lines)
        held = (target - lead) % COLUMN_MODULUS
        self.lines.insert(position, f"{(TAG_STOP << 152) | held | (target << 8):040x}")
        self.record(TAG_BARRIER, target)
        if image:
            self.record(TAG_TABLE_IMAGE)
            for addr, word in enumerate(table_image(self.entries)):
                self.model.write(1, addr, word)
        writes = list(writes)
        if config is not None:
            # registers already holding the value since the last reset are skipped
            writes += [(0, addr, data) for addr, data in config_writes(config)
                       if self.registers.get(addr) != data]
        for table, addr, data in writes:
            self.model.write(table, addr, data)
            if not table:
                self.registers[addr] = data
            self.record(TAG_CFG, data | (addr << 64) | (table << 75))
        self.record(TAG_RELEASE)
        self.last_control = len(self.lines)

    def table_write(self, index, value):
        """Writes one entry by rewriting its whole word."""
        self.entries[index] = value
        addr = index & (TABLE_WORDS - 1)
        word = 0
        for entry in range(3):
            word |= self.entries[addr | (entry << 11)] << (21 * entry)
        return (1, addr, word)

    def fold_row(self, row):
        return folded_row(row, self.model.config, self.entries)

    def fold_text(self, row, config):
        """Folded code points of one row under config and the table as written."""
        cps = decode(list(row))[0][0]
        return [fold(cp, config, self.model.table)[0] for cp in cps]

    # resets
    def flush_beats(self):
        for beat in self.model.beats:
            self.record(TAG_BEAT, beat.data | (int(beat.last) << 64) | (int(beat.empty) << 65))
        if self.model.padding_lookups:
            raise ValueError("padding holds lookups, whose cost the specification leaves open")

    def reset(self, idle=0):
        self.flush_beats()
        self.record(TAG_RESET, RESET_CYCLES | (idle << 16))
        self.model.reset()
        self.registers = {}
        self.segment_starts = []
        self.last_control = len(self.lines)

    # timed section
    def measure(self):
        self.record(TAG_MEASURE)
        self.measuring = True
        self.extra = {"A0": 0, "B0": 0}

    def measure_end(self, figure=False):
        self.measuring = False
        self.record(TAG_MEASURE_END, self.extra["A0"] | (self.extra["B0"] << 32) | (int(figure) << 64))

    def write(self, directory):
        self.flush_beats()
        totals = {revision: self.model.totals(revision) for revision in ("A0", "B0")}
        self.record(TAG_TOTALS,
                    totals["A0"]["conflict"]
                    | (totals["B0"]["conflict"] << 32)
                    | (totals["A0"]["extra_end"] << 64)
                    | (totals["A0"]["words"] << 96)
                    | (self.model.column << 128))
        self.record(TAG_END)
        path = directory / f"part_{self.name}.hex"
        header = [f"// generated by {GENERATOR}", f"// {self.note}"]
        path.write_text("\n".join(header + self.lines) + "\n")
        return path


def encode(cps):
    return "".join(chr(cp) for cp in cps).encode()


def cp_of_index(index):
    """A two-byte code point whose table index is index, in LATIN, GREEK or CYRILLIC."""
    for low, high, base in (LATIN, GREEK, CYRILLIC):
        if base <= index <= base + high - low:
            return low + index - base
    raise ValueError(f"no two-byte code point has index {index}")


# ----------------------------------------------------------------------------
# Placed rows: code points at chosen compact positions
# ----------------------------------------------------------------------------

# Lower-case letters by UTF-8 length, each folding to itself through the table
LETTERS = {
    1: span(0x61, 0x7A),
    2: span(0xE0, 0xF6) + span(0xF8, 0xFE) + span(0x3B1, 0x3C9) + span(0x430, 0x44F),
    3: list(range(0x1E01, 0x1E95, 2)) + span(0xFF41, 0xFF5A),
    4: span(0x10428, 0x1044F),
}


def letter_case(rnd, cp):
    """The letter in random case, where both cases have the same length."""
    text = chr(cp)
    upper = text.upper()
    if (rnd.random() < 0.5 and len(upper) == 1 and len(upper.encode()) == len(text.encode())
            and simple_fold(ord(upper)) == cp):
        return upper.encode()
    return text.encode()


def other_letter(rnd, cp):
    """A different letter of the same UTF-8 length."""
    width = len(chr(cp).encode())
    return rnd.choice([other for other in LETTERS[width] if other != cp])


class Layout:
    """Rows of one segment, each placed behind a filler row so that one of
    its code points lands at a chosen compact position. The compact position
    of a code point is its order among the code points that complete in its
    lane word, the carry lane first."""

    def __init__(self, rnd, filler=b"z"):
        self.random = rnd
        self.filler = filler
        self.data = []
        self.ends = []
        self.count = 0

    def _positions(self, rows):
        """Compact position of every code point of the last row, as placed
        after the bytes so far."""
        decoder = Decoder()
        offset = len(self.data)
        count = self.count
        positions = []
        for row in rows:
            positions = []
            for number, byte in enumerate(row):
                if offset % LANES == 0:
                    count = 0
                for _ in decoder.feed(byte, number == len(row) - 1):
                    positions.append(count)
                    count += 1
                offset += 1
        return positions, count

    def _append(self, row):
        _, self.count = self._positions([row])
        self.data.extend(row)
        self.ends.extend([False] * (len(row) - 1) + [True])

    def place(self, row, anchor, target, tail=b"", lead=False):
        """Places row so that its code point anchor sits at position target,
        behind a filler row that ends with tail. With lead, the row may also
        open with a lone lead byte on the last byte of a word, which puts 17
        code points in the next word. Returns False when nothing fits."""
        lead_at = (LANES - 1 - len(self.data)) % LANES
        fillers = [self.filler * count + tail for count in range(LANES + 1)]
        fillers += [self.filler * lead_at + b"\xc3" + self.filler * count + tail
                    for count in range(0 if tail else 1, LANES)]
        choices = [(filler, row) for filler in fillers if filler]
        if not tail:
            choices.append((b"", row))
        self.random.shuffle(choices)
        if lead:
            front = self.filler * lead_at
            choices += [(front, b"\xc3" + self.filler * count + row) for count in range(LANES)]
        for filler, placed in choices:
            rows = [filler, placed] if filler else [placed]
            positions, _ = self._positions(rows)
            if positions[anchor] == target:
                if filler:
                    self._append(filler)
                self._append(placed)
                return True
        return False

    def words(self):
        return pack_words(self.data, self.ends)


def sweep_letters(rnd, kind, length):
    """Pattern letters of one sweep: one letter repeated, mixed lengths, or
    two-byte letters between NUL code points."""
    if kind == "uniform":
        return [0x61] * length
    if kind == "nul":
        parity = rnd.randrange(2)
        return [rnd.choice(LETTERS[2]) if number % 2 == parity else 0x00 for number in range(length)]
    return [rnd.choice(LETTERS[rnd.choice([1, 1, 1, 2, 2, 3, 4])]) for _ in range(length)]


def near_misses(rnd, kind, letters, count):
    """Copies of letters with one letter changed, at count of the indices."""
    indices = list(range(len(letters)))
    if count < len(indices):
        indices = sorted(rnd.sample(indices, count))
    out = []
    for index in indices:
        changed = list(letters)
        changed[index] = 0x62 if kind == "uniform" else other_letter(rnd, letters[index])
        out.append(changed)
    return out


def spell(rnd, letters):
    return b"".join(letter_case(rnd, cp) for cp in letters)


def suffix_sweep(vectors, kind):
    """Suffixes of 1 to 16 code points ending at every compact position 0 to
    16, with a near miss at each suffix index and a row one code point short
    whose filler supplies the missing code point. A row whose letters are too
    wide to reach a position is left out."""
    rnd = vectors.random
    misses = 4 if kind == "mixed" else 16
    filler = b"a" if kind == "uniform" else b"z"
    for length in range(1, 17):
        letters = sweep_letters(rnd, kind, length)
        vectors.barrier(config=standard_config((), letters))
        layout = Layout(rnd, filler)
        for end in range(17):
            head = sweep_letters(rnd, kind, rnd.randrange(0, 4))
            rows = [(head + letters, b"")]
            rows += [(head + changed, b"") for changed in near_misses(rnd, kind, letters, misses)]
            if length > 1:
                rows.append((letters[1:], letter_case(rnd, letters[0])))
            for row, tail in rows:
                layout.place(spell(rnd, row), -1, end, tail=tail, lead=not tail)
        vectors.words(layout.words())


def prefix_sweep(vectors, kind, lengths):
    """Prefixes starting at every compact position 0 to 16, with a near miss
    at each prefix index, a row one code point short, and a row that runs one
    letter past the prefix."""
    rnd = vectors.random
    filler = b"a" if kind == "uniform" else b"z"
    for length in lengths:
        misses = length if length == 16 else 3
        letters = sweep_letters(rnd, kind, length)
        vectors.barrier(config=standard_config(letters, ()))
        layout = Layout(rnd, filler)
        for start in range(17):
            tail = sweep_letters(rnd, kind, rnd.randrange(0, 4))
            rows = [letters + tail, letters[:-1], letters + [other_letter(rnd, 0x61)]]
            rows += [changed + tail for changed in near_misses(rnd, kind, letters, misses)]
            for row in rows:
                if row:
                    layout.place(spell(rnd, row), 0, start)
        vectors.words(layout.words())


# ----------------------------------------------------------------------------
# rows: empty rows (R6), prefixes from every position
# ----------------------------------------------------------------------------

def build_rows(directory):
    vectors = Vectors("rows", "empty rows at word and block edges, prefixes from every position")
    vectors.settings(gap=10, stall=20)
    vectors.barrier(config=standard_config(), image=True)

    # empty rows at the start, middle and end of words
    rows = [b"", b"abc", b"", b"", b"defgh", b"ij", b""]
    rows += [b"x"] * 3 + [b""] + [b"klmnopqrstu"] + [b""]
    rows += [b""] * 16
    rows += [b"ab"] * 7 + [b""]
    patterns = [((), ()), (b"a", ()), ((), b"b"), (b"a", b"b"), (b"x", b"x")]
    for prefix, suffix in patterns:
        vectors.barrier(config=standard_config(list(prefix), list(suffix)))
        vectors.segment(rows)

    # empty rows at the start, middle and end of 64-row blocks
    block_rows = []
    for number in range(200):
        empty = number % 64 in (0, 31, 63) or number in (64, 127, 128, 199)
        block_rows.append(b"" if empty else b"xy"[number % 2:number % 2 + 1])
    for prefix, suffix in [((), ()), (b"x", ()), ((), b"y")]:
        vectors.barrier(config=standard_config(list(prefix), list(suffix)))
        vectors.segment(block_rows)
        vectors.segment([b""] * 64 + [b"x"])
        vectors.segment([b"x"] * 63 + [b""])

    # segments of empty rows only
    vectors.segment([b""] * 100)
    vectors.segment([b""])

    # prefixes from every compact position
    prefix_sweep(vectors, "uniform", [16] + list(range(1, 16, 2)))
    prefix_sweep(vectors, "mixed", [16] + list(range(2, 16, 2)))

    # rows long enough to saturate the count of carried code points
    vectors.barrier(config=standard_config([0x61] * 16, ()))
    vectors.segment([b"a" * 16 + b"b" * count for count in (47, 48, 49, 60, 100, 200)])
    vectors.write(directory)


# ----------------------------------------------------------------------------
# utf8: ill-formed and split sequences (R7)
# ----------------------------------------------------------------------------

UTF8_CASES = [
    b"\xe0\xa0\x80", b"\xe0\x9f\x80", b"\xe0\x80\x80", b"\xed\x9f\xbf", b"\xed\xa0\x80",
    b"\xed\xbf\xbf", b"\xf0\x90\x80\x80", b"\xf0\x8f\xbf\xbf", b"\xf4\x8f\xbf\xbf",
    b"\xf4\x90\x80\x80", b"\xc0\xaf", b"\xc1\xbf", b"\xf5\x80", b"\xf8\x88\x80\x80\x80",
    b"\xfe", b"\xff", b"\x80", b"\xbf\xbf", b"\xc3", b"\xe2\x82", b"\xf0\x9f\x98",
    b"\xe1\x80", b"\xf1\x80\x80", b"\xc3\xc3\xa9", b"\xe0\xa0\xc3\xa9", b"\xf0\x90\x80\xc3\x89",
    "é".encode(), "Σ".encode(), "Ж".encode(), "Ḁ".encode(), "Ａ".encode(), "𐐀".encode(),
    "ぁ".encode(), "一".encode(), "😀".encode(), "\u0130".encode(),
]


def utf8_probe(vectors, middle, probe_head=b"qZ", probe_tail=b"Xw"):
    """A row with valid probes around the case bytes, its pattern derived so
    that a misdecoded boundary changes the bit, and two near misses."""
    row = probe_head + middle + probe_tail
    folded = vectors.fold_row(row)
    head = valid_head(folded)[:16]
    tail = valid_tail(folded)[-16:]
    if len(head) + len(tail) > len(folded):
        tail = tail[len(head) + len(tail) - len(folded):]
    config = standard_config(head, tail)
    vectors.barrier(config=config)
    near = [probe_head + middle + probe_tail[:-1], probe_head[1:] + middle + probe_tail]
    return row, near


def build_utf8(directory):
    vectors = Vectors("utf8", "maximal subparts, split characters, cuts by string end and tlast")
    vectors.settings(gap=15, stall=15)
    vectors.barrier(config=standard_config(), image=True)

    # each case between valid probes, under its own pattern
    for case in UTF8_CASES:
        row, near = utf8_probe(vectors, case)
        vectors.segment([row] + near + [case, row])

    # every split point of 2, 3 and 4 byte characters across a word end
    for character in ("é", "Ω", "ж", "€", "Ḁ", "Ａ", "𐐀", "😀"):
        data = character.encode()
        for split in range(1, len(data)):
            lead = b"." * (LANES - split)
            row = lead + data + b"z"
            vectors.barrier(config=standard_config([0x2E], vectors.fold_row(row)[-2:]))
            vectors.segment([row, lead[:-1] + data, row])

            # the same split, cut by a string end in the next word
            vectors.raw_segment(list(lead + data[:split + 1]), [False] * LANES + [True])

            # the same split, cut by tlast
            padding = b"\x00" * (LANES - 2 - split)
            vectors.words([(int.from_bytes(b"ab" + padding + data[:split], "little"), 0b10, True)])
            vectors.segment([data[split:] + b"z"])

    # cut at the string end on the word's last byte, the next row opening with a continuation
    vectors.barrier(config=standard_config([0x61], [0x7A]))
    vectors.raw_segment(list(b"a" * 15 + b"\xc3" + b"\xa9z"), [False] * 15 + [True, False, True])
    vectors.raw_segment(list(b"a" * 14 + b"\xe2\x82" + b"\xacaz"), [False] * 15 + [True, False, False, True])

    # Latin-1 text: sixteen invalid code points in one word
    latin1 = bytes([0xC4, 0xD6, 0xDC, 0xE4, 0xE9, 0xF6, 0xFC, 0xDF, 0xC0, 0xC9, 0xE8, 0xF1, 0xD1, 0xC7, 0xE7, 0xFF])
    for prefix, suffix in [((), ()), ((0x61,), ()), ((), (0x7A,))]:
        vectors.barrier(config=standard_config(list(prefix), list(suffix)))
        vectors.raw_segment(list(latin1 * 3), [False] * 47 + [True])
        vectors.raw_segment(list(b"a" + latin1 + b"z"), [False] * 17 + [True])
        vectors.raw_segment(list(latin1), [True] * 16)

    # four-byte lead at a word end, then sixteen ASCII bytes
    row = b"0123456789abc\xf0\x9f\x98" + b"ABCDEFGHIJKLMNOP"
    folded = vectors.fold_row(row)
    vectors.barrier(config=standard_config(valid_head(folded), valid_tail(folded)))
    vectors.segment([row, row[:-1], row[1:]])
    vectors.barrier(config=standard_config(list(b"0123456789abc"), list(b"abcdefghijklmnop")))
    vectors.segment([row, row + b"p", b"0123456789abc" + b"abcdefghijklmnop"])
    vectors.barrier(config=standard_config(list(b"0123456789abc"), list(b"\x00bcdefghijklmnop")))
    vectors.segment([row])

    # random text with many broken sequences
    text = Text(7)
    vectors.barrier(config=standard_config())
    for _ in range(6):
        rows = text.rows(40, broken=0.3)
        folded = vectors.fold_row(rows[0] or b"a")
        vectors.barrier(config=standard_config(valid_head(folded)[:2], valid_tail(folded)[-1:]))
        vectors.segment(rows)
    vectors.write(directory)


# ----------------------------------------------------------------------------
# columns: segment shapes and the column count (R9)
# ----------------------------------------------------------------------------

def build_columns(directory):
    vectors = Vectors("columns", "100 and 512 row columns, padding words, empty segments, column wrap")
    vectors.settings(gap=10, stall=25)
    text = Text(11)
    vectors.barrier(config=standard_config([0x61], ()), image=True)

    # a 100-row column, as channel 0 and channel 1 of the top see it
    rows = [b"a" + bytes([0x61 + number % 3]) for number in range(100)]
    vectors.segment(rows[:64])
    vectors.segment(rows[64:])
    vectors.words([(0, 0, True)])

    # 64 and 512 rows ending exactly before a padding tlast word
    vectors.segment([b"ab"] * 64, padding_words=1)
    vectors.segment([b"abc"] * 64 + [b"b"] * 64 + [b"ab"] * 384, padding_words=1)
    vectors.segment([b"ab" * 8] * 64, padding_words=2)

    # 512 rows whose last row ends in the tlast word
    vectors.segment([b"a"] * 511 + [b"abcdefghijklmnopq"])

    # empty segments: one word, several words, an open sequence
    vectors.words([(0, 0, True)])
    vectors.words([(int.from_bytes(b"padding", "little"), 0, False), (0, 0, False), (0, 0, True)])
    vectors.words([(int.from_bytes(b"\x00" * 15 + b"\xf0", "little"), 0, False),
                   (int.from_bytes(b"\x9f\x98", "little"), 0, True)])

    # one row per segment, 65 rows, and rows filling a word exactly
    vectors.segment([b"a"])
    vectors.segment([b"a"] * 65)
    vectors.segment([b"a" * 16])

    # enough one-word segments to wrap the column count
    while vectors.model.column != 250:
        kind = vectors.random.randrange(4)
        if kind == 0:
            vectors.words([(0, 0, True)])
        else:
            vectors.segment(text.rows(vectors.random.randrange(1, 6), scripts=["ascii", "latin"], max_length=3))
    for _ in range(9):
        vectors.segment(text.rows(3, scripts=["ascii"], max_length=4))

    # a barrier whose target has wrapped while the partition is behind it
    vectors.barrier(config=standard_config([0x61], [0x61]), lead=5)
    vectors.segment(rows)
    vectors.words([(0, 0, True)])
    vectors.segment([b"a"] * 64, padding_words=1)
    vectors.write(directory)


# ----------------------------------------------------------------------------
# barrier: configuration changes between columns (R4, R5)
# ----------------------------------------------------------------------------

def random_pattern(vectors, text, rows):
    rnd = vectors.random
    source = [row for row in rows if row] or [b"a"]
    folded = vectors.fold_row(rnd.choice(source))
    head = valid_head(folded)[:rnd.choice([0, 1, 1, 2, 3, 16])]
    folded = vectors.fold_row(rnd.choice(source))
    tail = valid_tail(folded)
    tail = tail[len(tail) - min(len(tail), rnd.choice([0, 0, 1, 1, 2, 4, 16])):]
    return head, tail


def build_barrier(directory):
    vectors = Vectors("barrier", "configuration changes through the column barrier, leads 0 to 3")
    vectors.settings(gap=30, stall=30)
    text = Text(21)
    vectors.barrier(config=standard_config(), image=True)
    scripts = ["ascii", "latin", "greek", "cyrillic", "extra"]

    columns = 0
    for step in range(16):
        lead = step % 4
        while columns < lead + 1:
            vectors.segment(text.rows(vectors.random.randrange(1, 20), scripts=scripts, max_length=12))
            columns += 1
        rows = text.rows(20, scripts=scripts, max_length=12)
        prefix, suffix = random_pattern(vectors, text, rows)
        config = standard_config(prefix, suffix)
        writes = []

        # every fourth change moves tables and ranges together
        if step % 4 == 3:
            for _ in range(6):
                cp = vectors.random.choice(ALPHABETS["latin"] + ALPHABETS["greek"])
                index = lookup_index(cp, config)
                writes.append(vectors.table_write(index, vectors.random.choice([0x61, 0x62, cp, 0x3C9])))
            if step % 8 == 7:
                config.ranges[1] = Range(GREEK[0], GREEK[1], delta_of(GREEK), False)
        vectors.barrier(writes=writes, config=config, lead=lead)
        columns = 0
        vectors.segment(rows)
        vectors.segment(text.rows(vectors.random.randrange(0, 70), scripts=scripts, max_length=4))
        columns += 2

    # the pattern 'abc' changes to 'xyz' in one step
    vectors.barrier(config=standard_config(list(b"abc"), ()))
    abc_rows = [b"abc", b"xyz", b"abz", b"xbc", b"ABCdef", b"XYZ"] * 12
    vectors.segment(abc_rows)
    vectors.segment(abc_rows)
    vectors.barrier(config=standard_config(list(b"xyz"), ()), lead=1)
    vectors.segment(abc_rows)

    register_sweep(vectors)
    vectors.write(directory)


# Upper-case letters of the blocks that the register test maps
UPPER = {
    LATIN:       span(0xC0, 0xD6) + span(0xD8, 0xDE) + list(range(0x100, 0x12F, 2)),
    GREEK:       span(0x391, 0x3A1) + span(0x3A3, 0x3A9),
    CYRILLIC:    span(0x410, 0x42F),
    LATIN_EXTRA: list(range(0x1E00, 0x1E95, 2)),
    FULLWIDTH:   span(0xFF21, 0xFF3A),
    DESERET:     span(0x10400, 0x10427),
    GREEK_EXTRA: span(0x1F08, 0x1F0F) + span(0x1F18, 0x1F1D) + span(0x1F28, 0x1F2F),
    ARMENIAN:    span(0x531, 0x556),
}


def register_sweep(vectors):
    """Every range, length and pattern register written with its own value,
    in a new order each time, among writes to unlisted addresses and table
    writes that leave the table as it is. One row then needs all of them."""
    rnd = vectors.random
    blocks = list(UPPER)
    unlisted = [9, 10, 11, 12, 13, 14, 15, 22, 23, 30, 31, 32, 40, 255, 1024, 2047]
    for trial in range(6):
        # every second trial rewrites the same values in another order
        if trial % 2 == 0:
            rnd.shuffle(blocks)
            config = standard_config()
            for number, block in enumerate(blocks):
                config.ranges[number] = Range(block[0], block[1], delta_of(block), True)
            letters = [rnd.choice(UPPER[block]) for block in blocks for _ in range(4)]
            rnd.shuffle(letters)
            text = encode(letters)
            folded = vectors.fold_text(text, config)
            set_pattern(config, folded[:16], folded[-16:])

        image = table_image(vectors.entries)
        registers = [(0, addr, data) for addr, data in config_writes(config)]
        others = [(0, addr, rnd.getrandbits(64)) for addr in unlisted]
        others += [(1, addr, image[addr]) for addr in range(32)]
        writes = registers + others
        rnd.shuffle(writes)
        if trial == 1:
            writes = registers + others
        vectors.barrier(writes=writes)

        # the row in mixed case, and near misses that change one letter of a block
        lower = [ord(chr(cp).lower()) for cp in letters]
        folds = {cp: vectors.fold_text(chr(cp).encode(), config)
                 for cp in lower + [cp for block in blocks for cp in UPPER[block]]}
        mixed = [low if folds[low] == folds[cp] and rnd.random() < 0.5 else cp for cp, low in zip(letters, lower)]
        rows = [text, encode(mixed), encode(lower), text + b"!", b"!" + text]
        for block in blocks:
            changed = list(letters)
            index = rnd.choice([number for number, cp in enumerate(changed) if block[0] <= cp <= block[1]])
            changed[index] = rnd.choice([cp for cp in UPPER[block] if folds[cp] != folds[letters[index]]])
            rows.append(encode(changed))
        vectors.segment(rows)


# ----------------------------------------------------------------------------
# conflicts: bank multiplicity, extra string ends, table rows
# ----------------------------------------------------------------------------

def lookup_word(indices, ends=()):
    """A lane word of eight two-byte characters with the given table indices."""
    data = b"".join(chr(cp_of_index(index)).encode() for index in indices)
    data += b"." * (LANES - len(data))
    tuser = 0
    for lane in ends:
        tuser |= 1 << lane
    return int.from_bytes(data, "little"), tuser


def build_conflicts(directory):
    vectors = Vectors("conflicts", "bank multiplicity 1 to 8, shared reads, up to 16 ends a word")
    vectors.settings()
    vectors.barrier(config=standard_config((), [0x2E]), image=True)
    rnd = vectors.random
    vectors.measure()

    # multiplicity m in bank 0, the other slots in distinct banks
    for multiplicity in range(1, 9):
        for order in range(3):
            indices = [index_of(0, word, 0) for word in range(8, 8 + multiplicity)]
            indices += [index_of(bank, 20, 0) for bank in range(1, 9 - multiplicity)]
            if order:
                rnd.shuffle(indices)
            data, tuser = lookup_word(indices, ends=(15,) if order == 2 else ())
            vectors.words([(data, tuser, order == 2)])

    # equal addresses in adjacent slots: shared in B0, not in A0
    same = index_of(3, 12, 0)
    other_entry = index_of(3, 12, 1)
    other_word = index_of(3, 13, 0)
    cases = [[same] * 8,
             [same, other_entry] * 4,
             [same, other_word] * 4,
             [same, same, other_word, other_word, same, same, other_entry, other_entry],
             [same, index_of(4, 12, 0), same, index_of(5, 12, 0)],
             [index_of(bank, 30, 2) for bank in range(8)],
             [index_of(7, word, word % 3) for word in range(8)],
             [index_of(6, 12, entry) for entry in (0, 1, 2, 0, 1, 2, 0, 1)]]
    for indices in cases:
        data, tuser = lookup_word(indices, ends=(1, 15))
        vectors.words([(data, tuser, False)])
    vectors.words([(0, 0, True)])

    # string ends 0 to 16 in a word, with and without conflicts
    for ends in range(17):
        lanes = sorted(rnd.sample(range(16), ends))
        data = bytes(rnd.choice(b"aeiouxyz.") for _ in range(16))
        tuser = sum(1 << lane for lane in lanes)
        vectors.words([(int.from_bytes(data, "little"), tuser, ends % 5 == 4)])
    for ends in (3, 8, 16):
        indices = [index_of(2, word, 0) for word in range(4)] + [index_of(bank, 50, 0) for bank in (3, 4, 5, 6)]
        data, _ = lookup_word(indices)
        tuser = sum(1 << lane for lane in range(16 - ends, 16))
        vectors.words([(data, tuser, False)])
    data, _ = lookup_word([index_of(1, word, 0) for word in range(8)])
    vectors.words([(data, 0xAAAA, True)])

    # a carried character in slot 0 against the word's own slots
    for multiplicity in (2, 5, 8):
        carried = chr(cp_of_index(index_of(4, 44, 0))).encode()
        head = b"." * 15 + carried[:1]
        indices = [index_of(4, 45 + k, 0) for k in range(multiplicity - 1)]
        body = carried[1:] + b"".join(chr(cp_of_index(index)).encode() for index in indices)
        body += b"." * (LANES - len(body))
        vectors.words([(int.from_bytes(head, "little"), 0, False),
                       (int.from_bytes(body, "little"), 1 << 15, multiplicity == 8)])

    # random words of lookups and ends
    for _ in range(120):
        count = rnd.randrange(0, 9)
        indices = [index_of(rnd.randrange(8), rnd.randrange(2) * 8 + rnd.randrange(40), rnd.randrange(3))
                   for _ in range(count)]
        indices = [index if index < 464 or 2048 <= index < 2048 + 144 or 4096 <= index < 4096 + 304
                   else index & 0xFF for index in indices]
        last = rnd.random() < 0.05
        ends = rnd.sample(range(1, 15, 2), rnd.randrange(0, 5)) + ([15] if last else [])
        data, tuser = lookup_word(indices, ends=ends)
        vectors.words([(data, tuser, last)])
    vectors.words([(0, 1, True)])

    # equal lookups with other code points between them
    # The kana range maps to indices of 6144 or more and no range holds CJK,
    # emoji or Armenian, so these are valid non-ASCII code points without a
    # lookup. Each row is one word, or two with a carried character.
    lookup      = chr(cp_of_index(index_of(5, 21, 0))).encode()
    other_entry = chr(cp_of_index(index_of(5, 21, 2))).encode()
    other_word  = chr(cp_of_index(index_of(5, 22, 0))).encode()
    kana        = chr(KANA[0] + 2).encode()
    cjk         = chr(0x4E00).encode()
    emoji       = chr(0x1F600).encode()
    armenian    = chr(0x0561).encode()
    separated = [([lookup, kana, lookup],                                1, 0),
                 ([lookup, cjk, lookup],                                 1, 0),
                 ([lookup, emoji, lookup],                               1, 0),
                 ([lookup, armenian, lookup],                            1, 0),
                 ([lookup, kana, lookup, cjk, lookup, armenian, lookup], 3, 0),
                 ([lookup, lookup, kana, lookup, lookup],                3, 0),
                 ([armenian, lookup] * 4,                                3, 0),
                 ([lookup, kana, other_entry],                           1, 0),
                 ([lookup, kana, other_word],                            1, 1),
                 ([lookup, b".", lookup],                                1, 0),
                 ([lookup, b"\xff", lookup],                             1, 0),
                 ([b"." * 15, lookup, kana, lookup],                     1, 0),
                 ([b"." * 14, kana, lookup, cjk, lookup],                1, 0)]

    for pieces, conflict_a0, conflict_b0 in separated:
        data = b"".join(pieces)
        data += b"." * (-len(data) % LANES)
        costs = vectors.words(pack_words(data, [False] * (len(data) - 1) + [True], last=False))
        found = tuple(sum(cost.conflict[revision] for cost in costs) for revision in ("A0", "B0"))
        if found != (conflict_a0, conflict_b0):
            raise ValueError(f"{data.hex()} costs {found} conflict cycles, expected {(conflict_a0, conflict_b0)}")
    vectors.words([(0, 1, True)])
    vectors.measure_end()

    table_row_sweep(vectors)
    vectors.write(directory)


# Two-byte code points whose eight windows of eight the ranges map to table rows
ROW_WINDOWS = 0x100


def table_row_sweep(vectors):
    """Lookups from every request slot into every bank, with table rows that
    set and clear every row bit. Each row of 32 lookups is checked by a 16
    code point prefix and suffix taken from its own folded text."""
    rnd = vectors.random
    for step in range(16):
        bit = 1 << (step % 8)
        rows = [0x00, 0xFF, bit, 0xFF ^ bit, 0x55, 0xAA, rnd.randrange(256), rnd.randrange(256)]
        rnd.shuffle(rows)
        config = standard_config()
        for window, row in enumerate(rows):
            low = ROW_WINDOWS + 8 * window
            base = index_of(0, row, rnd.randrange(3))
            config.ranges[window] = Range(low, low + 7, (base - low) % INDEX_MODULUS, True)

        # slot s of word w reads bank s + w + step, from a window that moves with the word
        cps = []
        for word in range(4):
            for slot in range(SLOTS_PER_WORD):
                bank = (slot + word + step) % BANKS
                window = (3 * slot + word + step) % len(rows)
                cps.append(ROW_WINDOWS + 8 * window + bank)
        text = encode(cps)
        folded = vectors.fold_text(text, config)
        set_pattern(config, folded[:16], folded[16:])
        vectors.barrier(config=config)
        vectors.segment([text, b"z", text, b"zzz", text])


# ----------------------------------------------------------------------------
# patterns: 16 code points, length check, register decode, suffix positions
# ----------------------------------------------------------------------------

def build_patterns(directory):
    vectors = Vectors("patterns", "16 code point patterns, length check, folding, suffixes at every position")
    vectors.settings(gap=10, stall=10)
    vectors.barrier(config=standard_config(), image=True)

    # 16 code points each side, with the length check at its edge
    prefix = b"abcdefghijklmnop"
    suffix = b"ponmlkjihgfedcba"
    vectors.barrier(config=standard_config(list(prefix), list(suffix)))
    rows = [prefix + suffix, prefix + b"-" + suffix, prefix + suffix[1:], prefix[:-1] + suffix,
            prefix + suffix.upper(), prefix, suffix, b""]
    for position in range(32):
        row = bytearray(prefix + suffix)
        row[position] ^= 0x01
        rows.append(bytes(row))
    vectors.segment(rows)

    # overlapping prefix and suffix
    vectors.barrier(config=standard_config(list(b"abab"), list(b"baba")))
    vectors.segment([b"ababa", b"abababa", b"abababab", b"ABABABAB", b"ab", b"abab-baba"])
    vectors.barrier(config=standard_config(list(b"aaaaaaaaaaaaaaaa"), list(b"aaaaaaaaaaaaaaaa")))
    vectors.segment([b"a" * length for length in range(1, 40)])
    vectors.barrier(config=standard_config(list(b"aaaaaaaaaaaaaaaa"), ()))
    vectors.segment([b"a" * length for length in range(14, 19)])
    vectors.barrier(config=standard_config((), list(b"aaaaaaaaaaaaaaaa")))
    vectors.segment([b"a" * length for length in range(14, 19)])

    # folded non-ASCII patterns from every mapped block
    samples = ["ΣΊΣΥΦΟΣ", "ЖУРНАЛ", "ÀÉÎÕÜŸĀ", "ḀḂḄẞ", "ＡＢＣＤ", "𐐀𐐁𐐂", "ぁあぃ", "一丁七", "😀😁", "Ǆǅǆ"]
    for sample in samples:
        row = sample.encode()
        folded = vectors.fold_row(row)
        vectors.barrier(config=standard_config(folded[:2], folded[-2:]))
        vectors.segment([row, sample.lower().encode(), row + b"x", b"x" + row, row * 3])

    # sixteen non-ASCII code points on both sides, in a row spanning words
    long_text = "ΑΒΓΔΕΖΗΘΙΚΛΜΝΞΟΠ" + "абвгдежзийклмнопрстуфхцчшщ" + "ÀÁÂÃÄÅÆÇÈÉÊËÌÍÎÏ"
    row = long_text.encode()
    folded = vectors.fold_row(row)
    vectors.barrier(config=standard_config(folded[:16], folded[-16:]))
    vectors.segment([row, row.lower(), row[:-2], row[2:], long_text.lower().encode()])

    # lengths above 16, entries beyond 15, unlisted addresses
    config = standard_config(list(b"abcdefghijklmnop"), list(b"qrstuvwxyz012345"))
    writes = [(0, addr, data) for addr, data in config_writes(config)]
    writes.append((0, 8, length_word(31, 17)))
    writes.append((0, 21, 0x70 | (0x1FFFFF << 21) | (0x1FFFFF << 42)))
    writes.append((0, 29, 0x35 | (0x1FFFFF << 21) | (0x1FFFFF << 42)))
    for addr in (9, 10, 15, 22, 23, 30, 31, 32, 100, 1024, 2047):
        writes.append((0, addr, (1 << 64) - 1))
    vectors.barrier(writes=writes)
    rows = [b"abcdefghijklmnoqrstuvwxyz012345", b"abcdefghijklmnopqrstuvwxyz012345",
            b"abcdefghijklmnopqrstuvwxyz01234p", b"abcdefghijklmnopqrstuvwxyz012345" * 2]
    vectors.segment(rows)

    # range priority, disabled ranges and an index that wraps modulo 8192
    config = standard_config([simple_fold(0x100)], ())
    vectors.barrier(config=config)
    vectors.segment([chr(0x100).encode(), chr(0x101).encode(), b"\xc4\x80xyz"])
    config.ranges[0] = Range(LATIN[0], LATIN[1], delta_of(LATIN), False)
    set_pattern(config, [0x1FFFFF], ())
    vectors.barrier(config=config)
    vectors.segment([chr(0x100).encode(), chr(0x101).encode(), "À".encode()])
    config = standard_config([0x1F00], ())
    config.ranges[7] = Range(GREEK_EXTRA[0], GREEK_EXTRA[1], delta_of(GREEK_EXTRA), True)
    vectors.barrier(config=config)
    vectors.segment(["ἈἀἈ".encode(), "ἀ".encode(), "Ἀ".encode()])
    set_pattern(config, [0x1F08], ())
    config.ranges[7] = Range(GREEK_EXTRA[0], GREEK_EXTRA[1], delta_of(GREEK_EXTRA), False)
    vectors.barrier(config=config)
    vectors.segment(["ἈἀἈ".encode(), "ἀ".encode(), "Ἀ".encode()])
    config = standard_config([0x1FFFFF], ())
    config.ranges[0] = Range(LATIN[1], LATIN[0], delta_of(LATIN), True)
    vectors.barrier(config=config)
    vectors.segment([chr(0x100).encode(), "Ā".encode()])

    # range boundaries on both sides
    boundary_sweep(vectors)

    # suffixes ending at every compact position
    suffix_sweep(vectors, "uniform")
    suffix_sweep(vectors, "mixed")

    # NUL code points after two-byte letters
    suffix_sweep(vectors, "nul")
    vectors.write(directory)


def boundary_sweep(vectors):
    """Each range in turn from 0xFFFFF to 0x100000, where LO and HI differ in
    every bit, beside ranges of two-byte and four-byte code points. One row
    holds the code points on both sides of every bound."""
    rnd = vectors.random
    for turn in range(8):
        config = standard_config()
        cps = []
        for number, _ in enumerate(config.ranges):
            if number == turn:
                low, high = 0xFFFFF, 0x100000
            elif number % 2:
                low = 0x80000 + 0x10000 * number + rnd.randrange(0xFF00)
                high = low + rnd.randrange(1, 32)
            else:
                low = 0x100 + 0x80 * number + rnd.randrange(0x40)
                high = low + rnd.randrange(1, 32)
            base = 1300 + 64 * number
            config.ranges[number] = Range(low, high, (base - low) % INDEX_MODULUS, True)
            cps += [low - 1, low, high, high + 1]
        rnd.shuffle(cps)
        text = encode(cps)
        folded = vectors.fold_text(text, config)
        set_pattern(config, folded[:16], folded[16:])
        vectors.barrier(config=config)
        vectors.segment([text, b"z", text, b"zz", text, b"zzz", text])


# ----------------------------------------------------------------------------
# mixed random text: back-pressure and random runs
# ----------------------------------------------------------------------------

def build_mixed(directory, name, note, seed, settings, barriers):
    vectors = Vectors(name, note, seed=seed)
    vectors.settings(**settings)
    text = Text(seed)
    vectors.barrier(config=standard_config(), image=True)
    for step in range(barriers):
        rows = text.rows(vectors.random.randrange(20, 70), max_length=16)
        prefix, suffix = random_pattern(vectors, text, rows)
        vectors.barrier(config=standard_config(prefix, suffix), lead=min(step % 3, step))
        vectors.segment(rows)
        for _ in range(vectors.random.randrange(1, 3)):
            vectors.segment(text.rows(vectors.random.randrange(0, 80), max_length=vectors.random.choice([2, 8, 16])))
    vectors.write(directory)


# ----------------------------------------------------------------------------
# reset: rst_n alone in mid-traffic
# ----------------------------------------------------------------------------

def build_reset(directory):
    vectors = Vectors("reset", "rst_n alone in mid-traffic, first word right after reset", seed=31)
    vectors.settings(gap=10, stall=40, long_stop=60, interval=400, reset_idle=24)
    text = Text(31)
    vectors.barrier(config=standard_config([0x61], ()), image=True)
    for _ in range(3):
        vectors.segment(text.rows(50, scripts=["ascii", "latin", "greek"]))

    # cut a segment in its middle
    rows = text.rows(60, scripts=["ascii", "latin", "greek"])
    data, ends = rows_to_bytes(rows)
    words = pack_words(data, ends)
    vectors.words(words[:len(words) // 2])
    vectors.reset(idle=3)

    # reset configuration until the next barrier, table kept
    vectors.segment(text.rows(40, scripts=["ascii", "latin", "greek"]))
    vectors.segment([b""] * 3)
    rows = text.rows(50, scripts=["ascii", "latin", "greek", "cyrillic"])
    vectors.barrier(config=standard_config(*random_pattern(vectors, text, rows)))
    vectors.segment(rows)
    vectors.segment(text.rows(70, scripts=["ascii", "latin", "greek"]))

    # reset while held at the barrier
    target = vectors.model.column
    vectors.lines.append(f"{(TAG_STOP << 152) | target | (target << 8):040x}")
    vectors.reset(idle=0)
    vectors.segment(text.rows(30))

    # reset right after a word
    vectors.words(pack_words(*rows_to_bytes(text.rows(20)))[:3])
    vectors.reset(idle=0)
    vectors.segment(text.rows(30))

    # cut a run of bank conflicts, while held words fill the lookup stages
    vectors.barrier(config=standard_config((), [0x2E]))
    for number in range(12):
        indices = [index_of(number % BANKS, 8 + slot, 0) for slot in range(SLOTS_PER_WORD)]
        data, tuser = lookup_word(indices, ends=(1, 7, 15))
        vectors.words([(data, tuser, number % 4 == 3)])
    vectors.reset(idle=0)
    vectors.segment(text.rows(30))
    rows = text.rows(80)
    vectors.barrier(config=standard_config(*random_pattern(vectors, text, rows)), lead=1)
    vectors.segment(rows)
    vectors.write(directory)


# ----------------------------------------------------------------------------
# workload: sustained rate, then mixed text for activity
# ----------------------------------------------------------------------------

def conflict_free_words(rnd, count):
    """Lane words whose lookups use distinct banks and with at most END_SLOTS ends.
    A tlast word ends its last row on its last byte, so it holds no padding."""
    letters = ALPHABETS["latin"] + ALPHABETS["greek"] + ALPHABETS["cyrillic"]
    config = standard_config()
    by_bank = {bank: [cp for cp in letters if lookup_index(cp, config) % BANKS == bank]
               for bank in range(BANKS)}
    words = []
    row_left = rnd.randrange(3, 30)
    for number in range(count):
        last = number % 40 == 39 or number == count - 1
        data = bytearray()
        ends = []
        banks = set()
        while len(data) < LANES:
            free = [bank for bank in range(BANKS) if bank not in banks]
            if len(data) <= LANES - 2 and free and rnd.random() < 0.5:
                bank = rnd.choice(free)
                banks.add(bank)
                token = chr(rnd.choice(by_bank[bank])).encode()
            elif row_left <= 1 and rnd.random() < 0.5:
                token = b"e"
            else:
                token = bytes([rnd.choice(ALPHABETS["ascii"])])
            data += token
            row_left -= 1
            limit = END_SLOTS - 1 if last else END_SLOTS
            end = (row_left <= 0 and sum(ends) < limit) or (last and len(data) == LANES)
            ends += [False] * (len(token) - 1) + [end]
            if end:
                row_left = rnd.randrange(3, 30)
        tuser = sum(1 << lane for lane, end in enumerate(ends) if end)
        words.append((int.from_bytes(bytes(data), "little"), tuser, last))
    return words


SHORT_SECTION_WORDS = 60


def short_segment(rnd, length):
    """A segment of length words, each one row of 16 equal letters."""
    words = []
    for number in range(length):
        data = bytes([rnd.choice(b"ab")]) * LANES
        words.append((int.from_bytes(data, "little"), 1 << (LANES - 1), number == length - 1))
    return words


def build_workload(directory):
    vectors = Vectors("workload", "conflict-free rate sections, then mixed text for activity", seed=41)
    vectors.settings()
    text = Text(41)
    vectors.barrier(config=standard_config((), [0x65]), image=True)

    vectors.measure()
    costs = vectors.words(conflict_free_words(vectors.random, 1000))
    if any(cost.cost("A0") != 1 for cost in costs):
        raise ValueError("rate section has a word that costs more than one cycle")
    vectors.measure_end(figure=True)

    # segments of one to four words, one row of "a" or "b" to a word
    vectors.barrier(config=standard_config([0x61], ()))
    for length in range(1, 5):
        vectors.measure()
        for _ in range(SHORT_SECTION_WORDS // length):
            costs = vectors.words(short_segment(vectors.random, length))
            if any(cost.cost("A0") != 1 or cost.cost("B0") != 1 for cost in costs):
                raise ValueError("short segment has a word that costs more than one cycle")
        vectors.measure_end(figure=True)

    vectors.barrier(config=standard_config((), [0x65]))
    for _ in range(6):
        vectors.segment(text.rows(40))
    vectors.write(directory)


# ----------------------------------------------------------------------------
# ends1 to ends4: many string ends per word, for a partition built with that
# END_SLOTS (section 3 of the design specification allows 1 to 4)
# ----------------------------------------------------------------------------

# Short rows whose results differ from end to end of a word. "e" with its
# acute accent takes a table lookup, so folding stays in the path.
SHORT_LETTERS = [b"a", b"A", b"b", b"B", b"c", "\u00e9".encode(), "\u00c9".encode()]
SHORT_PATTERNS = [([0x61], ()), ((), [0x62]), ([0x61], [0x62]), ([0xE9], ()), ((), [0x61, 0x62])]


def short_row(rnd, longest):
    return b"".join(rnd.choice(SHORT_LETTERS) for _ in range(rnd.randrange(0, longest + 1)))


def exact_ends_word(rnd, count):
    """Sixteen one-byte ASCII letters with string ends on count lanes, the
    last lane among them, so that the word holds count whole rows."""
    lanes = sorted(rnd.sample(range(LANES - 1), count - 1)) + [LANES - 1]
    data = bytes(rnd.choice(b"aAbBc") for _ in range(LANES))
    tuser = sum(1 << lane for lane in lanes)
    return int.from_bytes(data, "little"), tuser


def build_end_slots(directory, end_slots):
    vectors = Vectors(f"ends{end_slots}",
                      f"1 to 16 string ends per word, for END_SLOTS {end_slots}",
                      seed=70 + end_slots, end_slots=end_slots)
    vectors.settings(gap=10, stall=20)
    rnd = vectors.random
    vectors.barrier(config=standard_config(), image=True)
    for prefix, suffix in SHORT_PATTERNS:
        vectors.barrier(config=standard_config(prefix, suffix))

        # every count of ends in a word, each in words of its own and in the
        # segment's last word
        for count in range(1, LANES + 1):
            words = [exact_ends_word(rnd, count) for _ in range(4)]
            vectors.words([(tdata, tuser, number == len(words) - 1)
                           for number, (tdata, tuser) in enumerate(words)])

        # random short rows, so that most words hold more ends than slots
        for _ in range(6):
            vectors.segment([short_row(rnd, rnd.choice([1, 2, 3, 5]))
                             for _ in range(rnd.randrange(1, 120))])
    vectors.write(directory)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the partition testbench vectors.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()
    directory = pathlib.Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)

    image = table_image(table_entries())
    lines = [f"// generated by {GENERATOR}", "// table image, one 64-bit word for each address"]
    (directory / "part_table.hex").write_text("\n".join(lines + [f"{word:016x}" for word in image]) + "\n")

    build_rows(directory)
    build_utf8(directory)
    build_columns(directory)
    build_barrier(directory)
    build_conflicts(directory)
    build_patterns(directory)
    build_mixed(directory, "backpressure", "mixed text under long sink stops and source gaps", 51,
                dict(gap=30, stall=50, long_stop=300, interval=900), 6)
    build_mixed(directory, "random", "mixed text with random pattern changes", 61,
                dict(gap=25, stall=25, long_stop=40, interval=300), 8)
    build_reset(directory)
    build_workload(directory)
    for end_slots in range(1, 5):
        build_end_slots(directory, end_slots)


if __name__ == "__main__":
    main()
