import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(__file__))

import ebp_model as m


def blank_codebooks():
    return np.zeros((m.SUBSPACES, m.CODES, m.DIMS), dtype=np.int8)


def test_row_word_byte_order():
    word = 0x0F0E0D0C0B0A09080706050403020100
    assert m.row_codes(word) == list(range(16))
    assert m.row_word(list(range(16))) == word


def test_centroid_byte_order():
    word = 0x80FF7F0102030405
    assert m.centroid_from_word(word) == [5, 4, 3, 2, 1, 127, -1, -128]
    assert m.centroid_word([5, 4, 3, 2, 1, 127, -1, -128]) == word


def test_one_index_returns_its_centroids():
    books = blank_codebooks()
    books[0, 7] = [1, 2, 3, 4, 5, 6, 7, 8]
    books[15, 200] = [-1, -2, -3, -4, -5, -6, -7, -8]
    codes = [7] + [0] * 14 + [200]
    result = m.pool_bag([(3, 1)], {3: codes}, books)
    assert result[0].tolist() == [1, 2, 3, 4, 5, 6, 7, 8]
    assert result[15].tolist() == [-1, -2, -3, -4, -5, -6, -7, -8]
    assert not result[1:15].any()


def test_weights_add_in_one_bin():
    # weights 3 and -5 on one row give -2 times its centroid
    books = blank_codebooks()
    books[4, 9] = [10, -10, 127, -128, 0, 1, -1, 50]
    rows = {1: [9] * 16}
    result = m.pool_bag([(1, 3), (1, -5)], rows, books)
    assert result[4].tolist() == [-20, 20, -254, 256, 0, -2, 2, -100]


def test_two_rows_two_codes():
    # row 1 has code 1 and row 2 code 2 in subspace 0; 2*c1 + 3*c2
    books = blank_codebooks()
    books[0, 1] = [1, 0, 0, 0, 0, 0, 0, 0]
    books[0, 2] = [0, 1, 0, 0, 0, 0, 0, 100]
    rows = {1: [1] + [0] * 15, 2: [2] + [0] * 15}
    result = m.pool_bag([(1, 2), (2, 3)], rows, books)
    assert result[0].tolist() == [2, 3, 0, 0, 0, 0, 0, 300]


def test_error_row_adds_nothing():
    books = blank_codebooks()
    books[:, 5] = 1
    rows = {10: [5] * 16, 11: [5] * 16}
    result = m.pool_bag([(10, 4), (11, 7), (10, 1)], rows, books, error_rows={11})
    assert (result == 5).all()
    only_error = m.pool_bag([(11, 7)], rows, books, error_rows={11})
    assert not only_error.any()


def test_extreme_product():
    # -32768 * -128 = 4,194,304
    books = blank_codebooks()
    books[2, 255] = [-128] * 8
    result = m.pool_bag([(0, -32768)], {0: [255] * 16}, books)
    assert result[2].tolist() == [4194304] * 8


def test_wrap_modulo_2_32():
    # 2,048 x 32,767 x (-128) = -8,589,672,448, and adding 2^33 gives 262,144
    books = blank_codebooks()
    books[6, 3] = [-128, 127, 0, 0, 0, 0, 0, 0]
    bag = [(8, 32767)] * 2048
    result = m.pool_bag(bag, {8: [3] * 16}, books)
    assert result[6, 0] == 262144
    # 2,048 x 32,767 x 127 = 8,522,565,632, less 2^33 gives -67,368,960
    assert result[6, 1] == -67368960


def test_int32_overflow_without_wrap_of_2_32():
    # 600 x 32,767 x 127 = 2,496,845,400, read as INT32 is -1,798,121,896
    books = blank_codebooks()
    books[0, 1] = [127] * 8
    result = m.pool_bag([(4, 32767)] * 600, {4: [1] * 16}, books)
    assert result[0, 0] == -1798121896


def test_count_bin_wrap_matches_direct_sum():
    # 65,540 x 32,767 overflows a 32-bit count bin
    books = blank_codebooks()
    books[1, 1] = [3, -3, 5, -5, 7, -7, 127, -128]
    bag = [(2, 32767)] * 65540
    rows = {2: [1] * 16}
    direct = m.pool_bag(bag, rows, books)
    counted = m.pool_bag_by_counts(bag, rows, books)
    assert (direct == counted).all()
    assert direct[1, 0] == m.to_int32(65540 * 32767 * 3)


def test_random_bags_agree_with_counting():
    generator = np.random.default_rng(11)
    books = generator.integers(-128, 128, size=(16, 256, 8), dtype=np.int64).astype(np.int8)
    rows = {r: list(generator.integers(0, 256, size=16)) for r in range(40)}
    errors = {3, 17}
    for _ in range(20):
        length = int(generator.integers(1, 200))
        bag = [(int(generator.integers(0, 40)), int(generator.integers(-32768, 32768))) for _ in range(length)]
        assert (m.pool_bag(bag, rows, books, errors) == m.pool_bag_by_counts(bag, rows, books, errors)).all()


def test_order_of_indices_is_free():
    generator = np.random.default_rng(5)
    books = generator.integers(-128, 128, size=(16, 256, 8), dtype=np.int64).astype(np.int8)
    rows = {r: list(generator.integers(0, 256, size=16)) for r in range(10)}
    bag = [(int(generator.integers(0, 10)), int(generator.integers(-32768, 32768))) for _ in range(50)]
    assert (m.pool_bag(bag, rows, books) == m.pool_bag(bag[::-1], rows, books)).all()


def test_pool_keeps_bag_order():
    books = blank_codebooks()
    books[0, 1] = [1] * 8
    rows = {0: [1] * 16}
    results = m.pool([[(0, 1)], [(0, 2)], [(0, 3)]], rows, books)
    assert [int(r[0, 0]) for r in results] == [1, 2, 3]


def test_weight_out_of_range_is_refused():
    with pytest.raises(ValueError):
        m.pool_bag([(0, 32768)], {0: [0] * 16}, blank_codebooks())


# (write, hsize, haddr[1:0]) of every transfer that release 1.2 serves
SERVED_1_2 = {(False, 0, 0), (False, 0, 1), (False, 0, 2), (False, 0, 3), (False, 1, 0), (False, 1, 2),
              (False, 2, 0), (True, 2, 0)}
SERVED_1_1 = {(False, 2, 0), (True, 2, 0)}


def rule_misses(rule, served):
    """Transfers on which a size rule and a table of served transfers disagree."""
    misses = []
    for write in (False, True):
        for hsize in range(8):
            for low in range(4):
                # the bits above [1:0] take no part in the rule
                for haddr in (low, 0xABCD_E010 | low, 0xFFFF_FFFC | low):
                    if rule(write, hsize, haddr) != ((write, hsize, low) in served):
                        misses.append((write, hsize, haddr))
    return misses


def test_size_rule_of_release_1_2():
    assert rule_misses(m.ahb_size_served, SERVED_1_2) == []


def test_size_rule_of_releases_1_0_and_1_1():
    for release in ("1.0", "1.1"):
        assert rule_misses(lambda w, s, a: m.ahb_size_served(w, s, a, release), SERVED_1_1) == []


def test_table_catches_a_wrong_rule():
    def narrow_writes_too(write, hsize, haddr):
        return m.ahb_size_served(False, hsize, haddr)

    def odd_halfwords_too(write, hsize, haddr):
        return m.ahb_size_served(write, hsize, haddr) or (not write and hsize == 1)

    def unaligned_words_too(write, hsize, haddr):
        return m.ahb_size_served(write, hsize, haddr) or hsize == 2

    def doublewords_too(write, hsize, haddr):
        return m.ahb_size_served(write, hsize, haddr) or (not write and hsize == 3 and haddr & 7 == 0)

    wrong = [narrow_writes_too, odd_halfwords_too, unaligned_words_too, doublewords_too,
             lambda w, s, a: m.ahb_size_served(w, s, a, "1.1")]
    for rule in wrong:
        assert rule_misses(rule, SERVED_1_2), rule
    assert rule_misses(m.ahb_size_served, SERVED_1_1)


def test_responses_follow_the_register_map():
    assert m.ahb_response(False, 0, 0x003) == "OKAY"
    assert m.ahb_response(False, 1, 0x02E) == "OKAY"
    assert m.ahb_response(False, 0, 0x030) == "ERROR"
    assert m.ahb_response(False, 1, 0xFFE) == "ERROR"
    assert m.ahb_response(True, 2, 0x018) == "OKAY"
    assert m.ahb_response(True, 2, 0x024) == "ERROR"
    assert m.ahb_response(True, 0, 0x018) == "ERROR"
    assert m.ahb_response(False, 0, 0x005, core_ready=False) == "OKAY"
    assert m.ahb_response(False, 0, 0x00D, core_ready=False) == "ERROR"
    assert m.ahb_response(False, 1, 0x00A, core_ready=False) == "ERROR"
    assert m.ahb_response(False, 0, 0x001, release="1.1") == "ERROR"
    assert m.ahb_response(False, 2, 0x1234_5000) == "OKAY"


def test_narrow_read_takes_its_lanes():
    # ID is 0x45425031, byte 0 on bits 7 to 0
    word = 0x45425031
    assert [m.ahb_read_lanes(word, 0, a) for a in range(4)] == [0x31, 0x50, 0x42, 0x45]
    assert [m.ahb_read_lanes(word, 1, a) for a in (0, 2)] == [0x5031, 0x4542]
    assert m.ahb_read_lanes(word, 2, 0) == word


def test_transfer_out_of_range_is_refused():
    with pytest.raises(ValueError):
        m.ahb_size_served(False, 8, 0)
    with pytest.raises(ValueError):
        m.ahb_size_served(False, 0, 1 << 32)
    with pytest.raises(ValueError):
        m.ahb_size_served(False, 0, 0, release="2.0")
    with pytest.raises(ValueError):
        m.ahb_read_lanes(0, 3, 0)
