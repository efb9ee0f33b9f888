# Reference model unit tests

import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dict_model as model
import make_cases


def stripe_of(texts, **options):
    return model.encode_stripe([model.text_key(text) for text in texts], **options)


def entry(text):
    return (model.KIND_ENTRY, 0, model.key_entry(model.text_key(text)))


def status(rows, distinct, flags=0):
    return (model.KIND_STATUS, 1, rows | (distinct << 16) | (flags << 32))


# Hash
def test_crc_check_value():
    assert model.crc32c(b"123456789") == 0xE3069283


def test_hash_message_layout():
    key = model.text_key(b"ab")
    assert model.hash_message(key) == bytes([2]) + b"ab" + bytes(12)
    assert model.hash_set(0x12345678) == 0x78
    assert model.hash_fingerprint(0x12345678) == 0x23456


def test_fast_hash_matches_reference():
    hasher = model.FastHash()
    generator = random.Random(7)
    for key in model.random_distinct_keys(generator, 3000):
        assert hasher(key) == model.key_hash(key)


# Words
def test_masking_and_ignored_fields():
    plain = model.string_word(b"ab")
    noisy = model.string_word(b"ab", column=5, filler=b"XYZ" * 4, spare=0xC3)
    assert model.word_key(noisy) == model.word_key(plain)
    assert model.word_key(plain) == (int.from_bytes(b"ab" + bytes(12), "big") << 4) | 2
    assert model.word_column(noisy) == 5
    assert not model.word_is_close(noisy)


def test_length_fifteen_is_fourteen():
    text = b"abcdefghijklmn"
    assert model.word_key(model.string_word(text, length_field=15)) == model.text_key(text)


def test_close_word_carries_no_string():
    words = [model.string_word(b"a"), model.close_word(noise=(1 << 116) - 1, spare=0xFF)]
    assert model.run_lane(words) == [entry(b"a"), (model.KIND_IDS, 0, 0), status(1, 1)]


# Sort order
def test_sort_order():
    texts = [b"b", b"aa", b"a\0", b"a"]
    keys = sorted(model.text_key(text) for text in texts)
    assert [model.key_text(key) for key in keys] == [b"a", b"a\0", b"aa", b"b"]


# Hand-worked stripes
def test_small_stripe():
    stripe = stripe_of([b"b", b"a", b"b", b"aa"])
    assert stripe.row_ids == [0, 1, 0, 2]
    assert stripe.ranks() == [2, 0, 1]
    assert stripe.sorted_ids() == [2, 0, 2, 1]
    assert stripe.results() == [
        (0, 0, (1 << 112) | (0x61 << 104)),
        (0, 0, (2 << 112) | (0x6161 << 96)),
        (0, 0, (1 << 112) | (0x62 << 104)),
        (1, 0, 0x01020002),
        (2, 1, 0x0003_0004),
    ]


def test_zero_bytes_and_empty_string():
    stripe = stripe_of([b"a\0", b"", b"a", b"\0", b"", b"a\0"])
    assert stripe.row_ids == [0, 1, 2, 3, 1, 0]
    assert [model.key_text(key) for key in stripe.sorted_keys()] == [b"", b"\0", b"a", b"a\0"]
    assert stripe.sorted_ids() == [3, 0, 2, 1, 0, 3]


def test_packed_ids_cross_a_word():
    texts = [bytes([65 + index]) for index in range(17)]
    results = stripe_of(texts[::-1]).results()
    identifiers = [result for result in results if result[0] == model.KIND_IDS]
    expected_first = sum((16 - slot) << (8 * slot) for slot in range(16))
    assert identifiers == [(1, 0, expected_first), (1, 0, 0)]
    assert results[-1] == status(17, 17)


def test_empty_stripe():
    assert model.run_lane([model.close_word()]) == [status(0, 0)]


def test_stripes_are_independent():
    words = [model.string_word(b"x"), model.string_word(b"y"), model.close_word(),
             model.string_word(b"y"), model.close_word()]
    assert model.run_lane(words) == [
        entry(b"x"), entry(b"y"), (1, 0, 0x0100), status(2, 2),
        entry(b"y"), (1, 0, 0), status(1, 1),
    ]


# Collisions and placement
def test_collision_construction():
    generator = random.Random(3)
    first, second = make_cases.colliding_texts(make_cases.printable(generator, 14), [(), (0,)])
    assert first != second
    hashes = [model.key_hash(model.text_key(text)) for text in (first, second)]
    assert hashes[0] & 0x7FFFFFF == hashes[1] & 0x7FFFFFF
    stripe = stripe_of([first, second, second, first])
    assert stripe.row_ids == [0, 1, 1, 0]
    assert stripe.placements == [(hashes[0] & 0xFF, ("way", 0)), (hashes[0] & 0xFF, ("way", 1))]


def test_colliding_group_uses_ways_then_stash():
    generator = random.Random(4)
    combinations = [(), (0,), (1,), (0, 1), (2,), (0, 2)]
    group = make_cases.colliding_texts(make_cases.printable(generator, 9), combinations)
    stripe = stripe_of(group + group[::-1])
    assert stripe.row_ids == list(range(6)) + list(range(5, -1, -1))
    places = [place for _, place in stripe.placements]
    assert places == [("way", 0), ("way", 1), ("way", 2), ("way", 3), ("stash", 0), ("stash", 1)]


def test_stash_shared_between_sets():
    generator = random.Random(5)
    first = make_cases.texts_of_set(generator, 1, 6)
    second = make_cases.texts_of_set(generator, 2, 5)
    stripe = stripe_of(first[:5] + second + first[5:])
    stash_places = [(set_index, place) for set_index, place in stripe.placements if place[0] == "stash"]
    assert stash_places == [(1, ("stash", 0)), (2, ("stash", 1)), (1, ("stash", 2))]


# Flags
def test_stash_full():
    generator = random.Random(6)
    group = make_cases.texts_of_set(generator, 0x40, 29)
    stripe = stripe_of(group + group[:3])
    assert stripe.flags == model.FLAG_STASH_FULL
    assert stripe.distinct == 28
    assert stripe.rows == 32
    assert stripe.flag_row == 28
    assert stripe.results() == [status(32, 28, model.FLAG_STASH_FULL)]


def test_eight_entry_stash_fills_sooner():
    generator = random.Random(6)
    group = make_cases.texts_of_set(generator, 0x40, 13)
    assert stripe_of(group[:12], stash_entries=8).flags == 0
    assert stripe_of(group, stash_entries=8).flags == model.FLAG_STASH_FULL


def test_distinct_overflow():
    texts = make_cases.random_texts(random.Random(8), 260)
    stripe = stripe_of(texts[:257] + texts[:3] + texts[257:])
    assert stripe.flags == model.FLAG_DISTINCT_OVERFLOW
    assert stripe.distinct == 256
    assert stripe.results() == [status(263, 256, model.FLAG_DISTINCT_OVERFLOW)]


def test_exactly_256_distinct_is_not_flagged():
    texts = make_cases.random_texts(random.Random(9), 256)
    stripe = stripe_of(texts + texts[:10])
    assert stripe.flags == 0
    assert len(stripe.results()) == 256 + 17 + 1


def test_rows_overflow():
    texts = [b"p", b"q", b"r"]
    rows = [texts[index % 3] for index in range(4096)] + [b"new", b"p"]
    stripe = stripe_of(rows)
    assert stripe.flags == model.FLAG_ROWS_OVERFLOW
    assert stripe.distinct == 3
    assert stripe.flag_row == 4096
    assert stripe.results() == [status(4098, 3, model.FLAG_ROWS_OVERFLOW)]


def test_4096_rows_are_not_flagged():
    stripe = stripe_of([b"p"] * 4096)
    assert stripe.flags == 0
    assert len(stripe.results()) == 1 + 256 + 1


def test_rows_saturate_in_status():
    stripe = stripe_of([b"p"] * 8200)
    assert stripe.results() == [status(8191, 1, model.FLAG_ROWS_OVERFLOW)]


def test_rows_overflow_comes_first_in_its_row():
    texts = make_cases.random_texts(random.Random(10), 257)
    rows = texts[:256] + [texts[0]] * (4096 - 256) + [texts[256]]
    stripe = stripe_of(rows)
    assert stripe.flags == model.FLAG_ROWS_OVERFLOW
    assert stripe.distinct == 256


def test_rows_overflow_after_another_flag():
    texts = make_cases.random_texts(random.Random(11), 257)
    rows = texts + [texts[0]] * (4097 - 257)
    stripe = stripe_of(rows)
    assert stripe.flags == model.FLAG_DISTINCT_OVERFLOW | model.FLAG_ROWS_OVERFLOW
    assert stripe.flag_row == 256


def test_distinct_overflow_before_stash_full():
    generator = random.Random(12)
    crowded = make_cases.texts_of_set(generator, 0x77, 29)
    others = make_cases.texts_outside_set(generator, 0x77, 228, exclude=crowded)
    stripe = stripe_of(crowded[:28] + others + crowded[28:])
    assert stripe.distinct == 256
    assert stripe.flags == model.FLAG_DISTINCT_OVERFLOW
    assert stripe_of(crowded[:28] + others[:10] + crowded[28:]).flags == model.FLAG_STASH_FULL


# Cluster
def test_steering_by_column():
    words = [model.string_word(b"a", column=column) for column in (3, 0, 7)]
    lanes = model.steer([(1, words[0]), (1, words[1]), (0, 0), (1, words[2])])
    assert lanes == {3: words[0], 0: words[1], 7: words[2]}


def test_steering_rejects_two_strings_of_one_column():
    words = [model.string_word(b"a", column=2), model.string_word(b"b", column=2)]
    with pytest.raises(model.ProtocolError):
        model.steer([(1, words[0]), (1, words[1]), (0, 0), (0, 0)])


def test_combine_and_distribute():
    streams = [[model.string_word(bytes([65 + row]), column=column) for row in range(column + 1)]
               for column in range(model.COLUMNS)]
    beats = model.combine_columns(streams)
    assert all(len(beat) == 4 for beat in beats)
    assert model.distribute(beats) == streams


def cluster_expectation():
    expected = [[] for _ in range(model.COLUMNS)]
    expected[1] = model.run_lane([model.string_word(b"one"), model.close_word()])
    expected[6] = model.run_lane([model.string_word(b"six"), model.string_word(b"s"), model.close_word()])
    return expected


def test_collector_trace_in_order():
    expected = cluster_expectation()
    trace = [
        [(1, *expected[1][0]), (6, *expected[6][0])],
        [(6, *expected[6][1]), (6, *expected[6][2])],
        [None, None],
        [(1, *expected[1][1]), (6, *expected[6][3])],
        [(1, *expected[1][2]), None],
    ]
    assert model.check_collector_trace(trace, expected) == []


def test_collector_trace_errors():
    expected = cluster_expectation()
    swapped = [
        [(6, *expected[6][1]), (6, *expected[6][0])],
    ]
    errors = model.check_collector_trace(swapped, expected)
    assert any("result 0" in error for error in errors)
    assert any("column 1: 3 results missing" in error for error in errors)

    wrong_last = [[(1, expected[1][0][0], 1, expected[1][0][2]), None]]
    assert any("last flag" in error for error in model.check_collector_trace(wrong_last, expected))


def test_collector_trace_credits():
    expected = [[] for _ in range(model.COLUMNS)]
    expected[0] = model.run_lane([model.string_word(b"a"), model.close_word()])
    trace = [[(0, *expected[0][0]), (0, *expected[0][1])], [(0, *expected[0][2]), None]]
    assert model.check_collector_trace(trace, expected, credits=[2, 1]) != []
    assert model.check_collector_trace([[None, None]] + trace, expected, credits=[2, 1]) == []


# New cases of the testbenches
def test_stash_repeat_uses_every_stash_entry_without_a_flag():
    case = make_cases.case_stash_repeat()
    stripe = case.stripes()[0]
    stash_places = {place for _, place in stripe.placements if place[0] == "stash"}
    assert stripe.flags == 0
    assert len(stash_places) == model.STASH_ENTRIES
    assert stripe.distinct == 34


def test_collision_stash_fills_four_stash_entries():
    case = make_cases.case_collision_stash()
    stripe = case.stripes()[0]
    stash_places = [place for _, place in stripe.placements if place[0] == "stash"]
    assert stripe.flags == 0
    assert stripe.distinct == 8
    assert stash_places == [("stash", entry) for entry in range(4)]


def test_rows_saturate_holds_the_largest_row_count():
    case = make_cases.case_rows_saturate()
    assert len(case.entries) == make_cases.MAX_DATA_LINES
    stripe = case.stripes()[0]
    assert stripe.flags == model.FLAG_ROWS_OVERFLOW
    assert case.results()[-1] == status(8191, 40, model.FLAG_ROWS_OVERFLOW)


def test_merge_shapes_cover_small_and_power_of_two_counts():
    counts = [stripe.distinct for stripe in make_cases.case_merge_shapes().stripes()]
    assert counts[:40] == list(range(1, 41))
    assert {63, 64, 65, 127, 128, 129, 255} <= set(counts)


def test_one_crc_group_agrees_in_all_32_bits():
    group = make_cases.one_crc_group(random.Random(13), 6, 32)
    hashes = {model.key_hash(model.text_key(text)) for text in group}
    assert len(hashes) == 1
    assert len(set(group)) == 32
    assert {len(text) for text in group} == {6}


def test_flag_cases_and_their_front_end_cycles():
    wanted = [
        (make_cases.case_stash_full_rows, model.FLAG_STASH_FULL, 28, 378, 636),
        (make_cases.case_distinct_overflow_rows, model.FLAG_DISTINCT_OVERFLOW, 256, 351, 1065),
        (make_cases.case_rows_overflow_rows, model.FLAG_ROWS_OVERFLOW, 4096, 351, 4697),
    ]
    for build, flags, flag_row, stalls, cycles in wanted:
        stripe = build().stripes()[0]
        assert stripe.flags == flags
        assert stripe.flag_row == flag_row
        assert stripe.rows == flag_row + 1 + 200
        assert stripe.candidate_stalls == stalls
        assert stripe.ingest_cycles == cycles


def test_candidate_case_and_its_front_end_cycles():
    stripe = make_cases.case_candidate_rows().stripes()[0]
    assert stripe.flags == model.FLAG_STASH_FULL
    assert stripe.flag_row == stripe.rows - 1 == 633
    assert stripe.candidate_stalls == 957
    assert stripe.ingest_cycles == 1625


# Case files
def test_case_files_match_model():
    script = Path(__file__).resolve().parent / "make_cases.py"
    completed = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    assert completed.returncode == 0, completed.stdout + completed.stderr
