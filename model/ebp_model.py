"""Reference model of the pooled results of Sharjah-EBP.

For every bag the engine returns result[s][d], the sum over the bag's indices
of weight times the centroid value of the row's code in subspace s, as INT32
with wrap-around modulo 2^32. An index whose table read returns an error
response adds nothing.
"""

import numpy as np

SUBSPACES = 16
CODES = 256
DIMS = 8
MASK32 = (1 << 32) - 1


def to_int32(value):
    """Read the low 32 bits of an integer as two's complement."""
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def row_codes(word):
    """Codes of a 128-bit row word, subspace 0 in the low byte."""
    return [(word >> (8 * s)) & 0xFF for s in range(SUBSPACES)]


def row_word(codes):
    """128-bit row word from sixteen codes."""
    word = 0
    for s, code in enumerate(codes):
        word |= (code & 0xFF) << (8 * s)
    return word


def centroid_from_word(word):
    """Eight signed values of a 64-bit centroid word, dimension 0 in the low byte."""
    values = [(word >> (8 * d)) & 0xFF for d in range(DIMS)]
    return [v - 256 if v & 0x80 else v for v in values]


def centroid_word(values):
    """64-bit centroid word from eight signed values."""
    word = 0
    for d, value in enumerate(values):
        word |= (value & 0xFF) << (8 * d)
    return word


def check_weight(weight):
    if not -32768 <= weight <= 32767:
        raise ValueError(f"weight {weight} is not a signed 16-bit value")


def pool_bag(bag, rows, codebooks, error_rows=frozenset()):
    """Results of one bag as a 16 x 8 int32 array.

    bag: sequence of (row, weight); rows: mapping of row to its 16 codes or its
    128-bit word; codebooks: 16 x 256 x 8 array of int8; error_rows: rows
    whose read returns an error response.
    """
    codebooks = np.asarray(codebooks, dtype=np.int64)
    if codebooks.shape != (SUBSPACES, CODES, DIMS):
        raise ValueError(f"codebooks have shape {codebooks.shape}")
    total = np.zeros((SUBSPACES, DIMS), dtype=np.int64)
    subspace = np.arange(SUBSPACES)
    for row, weight in bag:
        check_weight(weight)
        if row in error_rows:
            continue
        codes = rows[row]
        if isinstance(codes, int):
            codes = row_codes(codes)
        total += weight * codebooks[subspace, np.asarray(codes)]
        # keep the partial sums small; the result is only defined modulo 2^32
        total &= MASK32
    return np.vectorize(to_int32)(total).astype(np.int32)


def pool_bag_by_counts(bag, rows, codebooks, error_rows=frozenset()):
    """The same results, computed as the engine does, with 32-bit count bins."""
    codebooks = np.asarray(codebooks, dtype=np.int64)
    counts = [[0] * CODES for _ in range(SUBSPACES)]
    for row, weight in bag:
        check_weight(weight)
        if row in error_rows:
            continue
        codes = rows[row]
        if isinstance(codes, int):
            codes = row_codes(codes)
        for s, code in enumerate(codes):
            counts[s][code] = (counts[s][code] + weight) & MASK32
    result = np.zeros((SUBSPACES, DIMS), dtype=np.int32)
    for s in range(SUBSPACES):
        for d in range(DIMS):
            value = 0
            for code in range(CODES):
                if counts[s][code]:
                    value = (value + counts[s][code] * int(codebooks[s, code, d])) & MASK32
            result[s, d] = to_int32(value)
    return result


def pool(bags, rows, codebooks, error_rows=frozenset()):
    """Results of every bag, in bag order."""
    return [pool_bag(bag, rows, codebooks, error_rows) for bag in bags]
