# ----------------------------------------------------------------------------
# test_lkf_model.py -- hand-worked cases for the reference model
# ----------------------------------------------------------------------------

import pytest

from lkf_model import (END_SLOTS, INVALID, Beat, Config, Decoder, Partition, Table, UnknownTableEntry,
                       config_writes, conflict_cycles, decode, fold, index_of, length_word,
                       merge, merge_column, pack_words, pattern_words, range_word, row_matches,
                       rows_to_bytes, word_cost)

X = INVALID


def cps(text):
    return [ord(ch) for ch in text]


def single_row(data):
    rows, tail = decode(bytes(data))
    assert tail == []
    assert len(rows) == 1
    return rows[0]


def make_config(prefix="", suffix="", ranges=()):
    config = Config()
    config.prefix_length = len(prefix)
    config.suffix_length = len(suffix)
    config.prefix[:len(prefix)] = cps(prefix) if isinstance(prefix, str) else prefix
    config.suffix[:len(suffix)] = cps(suffix) if isinstance(suffix, str) else suffix
    for number, (low, high, delta) in enumerate(ranges):
        config.write(number, range_word(low, high, delta))
    return config


def segment(partition, rows, padding_words=0):
    data, ends = rows_to_bytes(rows)
    words = pack_words(data, ends, last=padding_words == 0)
    for _ in range(padding_words):
        words.append((0, 0, False))
    if padding_words:
        words[-1] = (0, 0, True)
    for word in words:
        partition.word(*word)
    return words


# ----------------------------------------------------------------------------
# Well-formed and ill-formed sequences
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("data, expected", [
    ([0x41],                   [0x41]),
    ([0xC2, 0x80],             [0x80]),
    ([0xDF, 0xBF],             [0x7FF]),
    ([0xE0, 0xA0, 0x80],       [0x800]),
    ([0xED, 0x9F, 0xBF],       [0xD7FF]),
    ([0xEE, 0x80, 0x80],       [0xE000]),
    ([0xF0, 0x90, 0x80, 0x80], [0x10000]),
    ([0xF4, 0x8F, 0xBF, 0xBF], [0x10FFFF]),
    ([0xF1, 0x80, 0x80, 0x80], [0x40000]),
    ([0xEC, 0xBF, 0xBF],       [0xCFFF]),
    ([0xEF, 0xBF, 0xBD],       [0xFFFD]),
    ([0xF3, 0xBF, 0xBF, 0xBF], [0xFFFFF]),
])
def test_well_formed(data, expected):
    assert single_row(data) == expected


@pytest.mark.parametrize("data, expected", [
    ([0x80],                   [X]),
    ([0xBF, 0x80],             [X, X]),
    ([0xC0, 0xAF],             [X, X]),
    ([0xC1, 0xBF],             [X, X]),
    ([0xF5, 0x80, 0x80, 0x80], [X, X, X, X]),
    ([0xFF],                   [X]),
    ([0xFE, 0x41],             [X, 0x41]),
    ([0xE0, 0x9F, 0x80],       [X, X, X]),
    ([0xE0, 0x80, 0x80],       [X, X, X]),
    ([0xED, 0xA0, 0x80],       [X, X, X]),
    ([0xED, 0xBF, 0xBF],       [X, X, X]),
    ([0xF0, 0x8F, 0xBF, 0xBF], [X, X, X, X]),
    ([0xF4, 0x90, 0x80, 0x80], [X, X, X, X]),
    ([0xE1, 0x80, 0x41],       [X, 0x41]),
    ([0xF1, 0x80, 0x80, 0x41], [X, 0x41]),
    ([0xF0, 0x90, 0x41],       [X, 0x41]),
    ([0xE0, 0xA0, 0xC3, 0xA9], [X, 0xE9]),
    ([0xC3, 0xC3, 0xA9],       [X, 0xE9]),
])
def test_maximal_subparts(data, expected):
    assert single_row(data) == expected


def test_string_end_cuts_sequence():
    # row ends on the lead, on a continuation, and on a byte that breaks the sequence
    data = [0x61, 0xE2, 0x62, 0xE2, 0x82, 0x63, 0xF0, 0x9F, 0x98]
    ends = [False, True, False, False, True, False, False, False, True]
    rows, tail = decode(data, ends)
    assert rows == [[0x61, X], [0x62, X], [0x63, X]]
    assert tail == []

    rows, _ = decode([0xC3, 0x41], [False, True])
    assert rows == [[X, 0x41]]

    # a continuation after a cut row is a stray byte of the next row
    rows, _ = decode([0xC3, 0xA9, 0xA9], [True, False, True])
    assert rows == [[X], [X, X]]


def test_latin1_word_is_sixteen_invalid_code_points():
    latin1 = [0xC4, 0xD6, 0xDC, 0xE4, 0xE9, 0xF6, 0xFC, 0xDF, 0xC0, 0xC9, 0xE8, 0xF1, 0xD1, 0xC7, 0xE7, 0xFF]
    partition = Partition()
    partition.write(0, 0, range_word(0x80, 0x7FF, 0))
    cost = partition.word(*pack_words(latin1, [False] * 15 + [True])[0])
    assert partition.rows[0][0] == [X] * 16
    assert cost.lookups == []
    assert cost.cost("A0") == 1


# ----------------------------------------------------------------------------
# Sequences across lane words
# ----------------------------------------------------------------------------

def test_character_split_across_words():
    partition = Partition()
    table = partition.table
    table.write(0x69, 0x7 << 0)
    partition.write(0, 0, range_word(0x80, 0x7FF, 0x1FFF & -0x80))
    word0 = int.from_bytes(b"abcdefghijklmno\xc3", "little")
    word1 = int.from_bytes(b"\xa9" + b"z" * 15, "little")
    cost0 = partition.word(word0, 0, False)
    cost1 = partition.word(word1, 1 << 15, True)
    assert cost0.lookups == []
    assert cost1.lookups == [0x69]
    assert partition.rows[0][0] == cps("abcdefghijklmno") + [7] + cps("z" * 15)


def test_four_byte_prefix_then_sixteen_ascii():
    partition = Partition()
    word0 = int.from_bytes(b"0123456789abc\xf0\x9f\x98", "little")
    word1 = int.from_bytes(b"ABCDEFGHIJKLMNOP", "little")
    partition.word(word0, 0, False)
    partition.word(word1, 1 << 15, True)
    row = partition.rows[0][0]
    assert row == cps("0123456789abc") + [X] + cps("abcdefghijklmnop")
    assert len(row) - 13 == 17


def test_word_end_cut_by_string_end_in_next_word():
    data = b"xyz\xe2\x82" + b"." * 11 + b"\xac"
    ends = [False] * 16 + [True]
    rows, _ = decode(data, ends)
    assert rows[0][:4] == [0x78, 0x79, 0x7A, X]
    rows, _ = decode(b"\xe2\x82\xac", [False, False, True])
    assert rows == [[0x20AC]]
    partition = Partition()
    partition.word(int.from_bytes(b"." * 14 + b"\xe2\x82", "little"), 0, False)
    partition.word(int.from_bytes(b"\xac" + b"\x00" * 15, "little"), 1, True)
    assert partition.rows[0][0] == [0x2E] * 14 + [0x20AC]
    partition.word(int.from_bytes(b"." * 14 + b"\xe2\x82", "little"), 0, False)
    partition.word(int.from_bytes(b"\x41" + b"\x00" * 15, "little"), 1, True)
    assert partition.rows[1][0] == [0x2E] * 14 + [X, 0x61]


def test_tlast_discards_open_sequence():
    partition = Partition()
    word = int.from_bytes(b"ab" + b"\x00" * 13 + b"\xe2", "little")
    partition.word(word, 1 << 1, True)
    partition.word(int.from_bytes(b"\x82\xacq" + b"\x00" * 13, "little"), 1 << 2, True)
    assert [row for row, _ in partition.rows] == [[0x61, 0x62], [X, X, 0x71]]
    assert partition.beats == [Beat(1, True, False), Beat(1, True, False)]


# ----------------------------------------------------------------------------
# Folding
# ----------------------------------------------------------------------------

def test_fold_ascii_and_ranges():
    table = Table()
    table.write(0, 0x111 | (0x222 << 21) | (0x333 << 42))
    config = make_config(ranges=[(0x100, 0x1FF, 0x2000 - 0x100),
                                 (0x100, 0x100, 2048 - 0x100),
                                 (0x200, 0x2FF, 6144 - 0x200),
                                 (0x300, 0x300, 4096 - 0x300)])
    assert fold(0x41, config, table) == (0x61, None)
    assert fold(0x5A, config, table) == (0x7A, None)
    assert fold(0x40, config, table) == (0x40, None)
    assert fold(0x5B, config, table) == (0x5B, None)
    assert fold(0x7A, config, table) == (0x7A, None)
    assert fold(X, config, table) == (X, None)
    assert fold(0x100, config, table) == (0x111, 0)
    assert fold(0x200, config, table) == (0x200, None)
    assert fold(0x300, config, table) == (0x333, 4096)
    assert fold(0x400, config, table) == (0x400, None)


def test_fold_index_wraps_modulo_8192():
    table = Table()
    table.write(5, 0x1ABCD)
    config = make_config(ranges=[(0x10005, 0x10005, 0)])
    assert fold(0x10005, config, table) == (0x1ABCD, 5)


def test_disabled_range_is_skipped():
    table = Table()
    table.write(0, 0x42)
    config = Config()
    config.write(0, range_word(0x80, 0xFF, 0x1FFF & -0x80, enable=False))
    config.write(1, range_word(0x80, 0xFF, 0x1FFF & -0x80))
    assert fold(0x80, config, table) == (0x42, 0)
    config.write(1, range_word(0x80, 0xFF, 0x1FFF & -0x80, enable=False))
    assert fold(0x80, config, table) == (0x80, None)


def test_table_entries_by_index():
    table = Table()
    assert index_of(bank=5, word=200, entry=2) == 5 | (200 << 3) | (2 << 11)
    table.write(5 | (200 << 3), (1 << 63) | (0x1FFFFF << 42) | (0x12345 << 21) | 0x54321)
    assert table.entry(index_of(5, 200, 0)) == 0x54321
    assert table.entry(index_of(5, 200, 1)) == 0x12345
    assert table.entry(index_of(5, 200, 2)) == 0x1FFFFF
    with pytest.raises(UnknownTableEntry):
        table.entry(index_of(4, 200, 0))


# ----------------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------------

def test_register_decode():
    config = Config()
    config.write(8, length_word(31, 17))
    assert (config.prefix_length, config.suffix_length) == (16, 16)
    config.write(21, 0x1 | (0x2 << 21) | (0x3 << 42))
    assert config.prefix[15] == 0x1
    config.write(29, 0x4 | (0x5 << 21))
    assert config.suffix[15] == 0x4
    before = Config()
    for addr in (9, 15, 22, 23, 30, 31, 100, 2047):
        before.write(addr, (1 << 64) - 1)
    assert before == Config()
    config.write(3, range_word(0x10FFFF, 0x1FFFFF, 0x1FFF))
    assert config.ranges[3].low == 0x10FFFF
    assert config.ranges[3].high == 0x1FFFFF
    assert config.ranges[3].delta == 0x1FFF
    assert config.ranges[3].enable


def test_config_writes_round_trip():
    config = make_config(prefix="abcdefghijklmnop", suffix="qrs", ranges=[(0x80, 0x24F, 0x1F80)])
    loaded = Config()
    for addr, data in config_writes(config):
        loaded.write(addr, data)
    assert loaded == config
    assert pattern_words(cps("abc"))[0] == 0x61 | (0x62 << 21) | (0x63 << 42)


# ----------------------------------------------------------------------------
# Row match
# ----------------------------------------------------------------------------

def test_prefix_suffix_and_length():
    config = make_config(prefix="ab", suffix="ba")
    assert not row_matches(cps("aba"), config)
    assert row_matches(cps("abba"), config)
    assert row_matches(cps("ab--ba"), config)
    assert not row_matches(cps("ab-b"), config)
    assert row_matches([X], make_config())
    assert not row_matches([X], make_config(prefix="a"))
    assert not row_matches([X], make_config(suffix="a"))


def test_sixteen_code_point_patterns():
    prefix = "abcdefghijklmnop"
    suffix = "ponmlkjihgfedcba"
    config = make_config(prefix=prefix, suffix=suffix)
    assert row_matches(cps(prefix + suffix), config)
    assert row_matches(cps(prefix + "x" + suffix), config)
    assert not row_matches(cps(prefix + suffix[1:]), config)
    assert not row_matches(cps(prefix[:-1] + suffix), config)
    assert row_matches(cps(prefix), make_config(prefix=prefix))
    assert not row_matches(cps(prefix[:-1]), make_config(prefix=prefix))


def test_empty_row_byte():
    partition = Partition()
    segment(partition, [b"", b"a", b""])
    assert [row for row, _ in partition.rows] == [[X], [0x61], [X]]
    assert partition.beats == [Beat(0b111, True, False)]
    partition.write(0, 8, length_word(1, 0))
    partition.write(0, 16, pattern_words(cps("a"))[0])
    segment(partition, [b"", b"a", b""])
    assert partition.beats[-1] == Beat(0b010, True, False)


# ----------------------------------------------------------------------------
# Bitmap beats
# ----------------------------------------------------------------------------

def test_empty_rows_at_word_and_block_edges():
    partition = Partition()
    partition.write(0, 8, length_word(0, 1))
    partition.write(0, 24, pattern_words(cps("x"))[0])
    rows = [b""] + [b"x"] * 14 + [b""] + [b"", b"x", b"", b"x"] + [b"x"] * 43 + [b""] + [b""] + [b"x"]
    segment(partition, rows)
    expected = 0
    for number, row in enumerate(rows[:64]):
        expected |= int(row == b"x") << number
    assert partition.beats == [Beat(expected, False, False), Beat(0b10, True, False)]
    assert partition.costs[0].ends == 16
    assert partition.costs[0].extra_end == 16 - END_SLOTS


def test_full_block_then_padding_tlast_word():
    partition = Partition()
    words = segment(partition, [b"ab"] * 64, padding_words=1)
    assert len(words) == 9
    assert words[7][1] >> 15 == 1
    assert partition.beats == [Beat((1 << 64) - 1, True, False)]


def test_512_rows_then_padding_word():
    partition = Partition()
    segment(partition, [b"abc"] * 64 + [b"d"] * 448, padding_words=1)
    assert len(partition.beats) == 8
    assert all(not beat.last for beat in partition.beats[:7])
    assert partition.beats[7] == Beat((1 << 64) - 1, True, False)


def test_hundred_rows_and_empty_segment():
    partition = Partition()
    segment(partition, [b"r"] * 100)
    partition.word(0, 0, True)
    partition.word(0, 0, False)
    partition.word(int.from_bytes(b"\xe2\x82", "little"), 0, True)
    assert partition.beats == [Beat((1 << 64) - 1, False, False),
                               Beat((1 << 36) - 1, True, False),
                               Beat(0, True, True),
                               Beat(0, True, True)]
    assert partition.column == 3


def test_column_count_wraps():
    partition = Partition()
    partition.word(0, 0, False)
    assert partition.in_column
    partition.word(0, 0, True)
    assert not partition.in_column
    for _ in range(257):
        partition.word(0, 0, True)
    assert partition.column == 2


def test_reset_keeps_table_and_clears_config():
    partition = Partition()
    partition.write(1, 0, 0x7A)
    partition.write(0, 0, range_word(0x80, 0x80, 0x1FFF & -0x80))
    partition.write(0, 8, length_word(1, 0))
    partition.reset()
    assert partition.config == Config()
    assert partition.table.entry(0) == 0x7A
    assert partition.column == 0


# ----------------------------------------------------------------------------
# Cycle cost
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("multiplicity", range(1, 9))
def test_bank_multiplicity(multiplicity):
    lookups = [index_of(0, word, 0) for word in range(multiplicity)]
    lookups += [index_of(bank, 100, 0) for bank in range(1, 9 - multiplicity)]
    cost = word_cost(0, lookups)
    assert cost.conflict["A0"] == multiplicity - 1
    assert cost.conflict["B0"] == multiplicity - 1
    assert cost.cost("A0") == multiplicity


def test_extra_ends():
    assert word_cost(0b1, []).cost("A0") == 1
    assert word_cost((1 << END_SLOTS) - 1, []).cost("A0") == 1
    assert word_cost((1 << (END_SLOTS + 1)) - 1, []).cost("A0") == 2
    assert word_cost(0xFFFF, []).extra_end == 16 - END_SLOTS
    assert word_cost(0xFFFF, [0, 8, 16]).cost("A0") == 1 + 16 - END_SLOTS + 2


def test_extra_ends_at_each_end_slots_value():
    for end_slots in range(1, 5):
        assert word_cost((1 << end_slots) - 1, [], end_slots).cost("A0") == 1
        assert word_cost(0xFFFF, [], end_slots).extra_end == 16 - end_slots
        partition = Partition(end_slots)
        segment(partition, [b"x"] * 16)
        assert partition.totals()["extra_end"] == 16 - end_slots
    for end_slots in (0, 5):
        try:
            Partition(end_slots)
        except ValueError:
            continue
        raise AssertionError(f"END_SLOTS {end_slots} accepted")


def test_b0_shares_equal_adjacent_addresses():
    same = index_of(3, 7, 0)
    other_entry = index_of(3, 7, 2)
    other_word = index_of(3, 8, 0)
    assert conflict_cycles([same] * 8, "A0") == 7
    assert conflict_cycles([same] * 8, "B0") == 0
    assert conflict_cycles([same, other_entry], "B0") == 0
    assert conflict_cycles([same, other_entry], "A0") == 1
    assert conflict_cycles([same, other_word, same], "B0") == 2
    assert conflict_cycles([same, same, other_word, other_word], "B0") == 1
    assert conflict_cycles([same, same, other_word, other_word], "A0") == 3
    with pytest.raises(AssertionError):
        word_cost(0, [0] * 9)


def test_b0_share_passes_over_code_points_without_lookup():
    partition = Partition()
    partition.table.write(0x68, 0xE8)
    partition.write(0, 0, range_word(0x80, 0x24F, 0x1FFF & -0x80))
    partition.write(0, 1, range_word(0x3040, 0x30FF, (6144 - 0x3040) % 8192))
    text = "\u00e8\u3042\u00e8\u4e00\u00e8\u0561\u00e8".encode()
    cost = partition.word(int.from_bytes(text, "little"), 1 << (len(text) - 1), True)
    assert cost.lookups == [0x68] * 4
    assert cost.conflict["A0"] == 3
    assert cost.conflict["B0"] == 0


def test_padding_lookups_are_counted():
    partition = Partition()
    partition.table.write(0, 0)
    partition.write(0, 0, range_word(0x80, 0xFF, 0x1FFF & -0x80))
    partition.word(int.from_bytes(b"a\xc2\x80", "little"), 1, True)
    assert partition.padding_lookups == 1


# ----------------------------------------------------------------------------
# Top merge
# ----------------------------------------------------------------------------

def test_merge_hundred_rows():
    full = Beat((1 << 64) - 1, True, False)
    part = Beat((1 << 36) - 1, True, False)
    empty = Beat(0, True, True)
    words = merge_column([[full], [part]] + [[empty]] * 6)
    assert words == [((1 << 64) - 1 | (((1 << 36) - 1) << 64), True)]


def test_merge_empty_column_and_uneven_segments():
    empty = Beat(0, True, True)
    assert merge_column([[empty]] * 8) == [(0, True)]
    first = [Beat(1, False, False), Beat(2, False, False), Beat(3, True, False)]
    words = merge_column([first] + [[Beat(5, True, False)]] + [[empty]] * 6)
    assert words == [(1 | (5 << 64), False), (2, False), (3, True)]
    streams = [[Beat(1, True, False), empty]] + [[empty, Beat(2, True, False)]] * 7
    assert merge(streams) == [(1, True), (sum(2 << (64 * channel) for channel in range(1, 8)), True)]
    assert pack_words([0x41], [True])[0][2]


def test_decoder_state_is_visible():
    decoder = Decoder()
    assert decoder.feed(0xF0, False) == []
    assert decoder.open
    decoder.discard()
    assert not decoder.open
