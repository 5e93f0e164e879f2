"""Reference model of the pooled results of Sharjah-EBP.

For every bag the engine returns result[s][d], the sum over the bag's indices
of weight times the centroid value of the row's code in subspace s, as INT32
with wrap-around modulo 2^32. An index whose table read returns an error
response adds nothing.

The AHB-Lite slave's rule of which transfers are served or answered with
ERROR is modelled for each release, with the word that a narrow read returns.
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


# AHB-Lite slave

REGISTERS = {
    0x000: "ID",
    0x004: "SYS",
    0x008: "CTRL",
    0x00C: "STATUS",
    0x010: "BASE_LO",
    0x014: "BASE_HI",
    0x018: "CB_ADDR",
    0x01C: "CB_DATA_LO",
    0x020: "CB_DATA_HI",
    0x024: "HITS",
    0x028: "MISSES",
    0x02C: "BAGS",
}
AHB_DOMAIN = frozenset({"ID", "SYS"})
READ_ONLY = frozenset({"ID", "SYS", "HITS", "MISSES", "BAGS"})
RELEASES = ("1.0", "1.1", "1.2")


def check_transfer(hsize, haddr, release):
    if release not in RELEASES:
        raise ValueError(f"no release {release}")
    if not 0 <= hsize <= 7:
        raise ValueError(f"hsize {hsize} is not a 3-bit value")
    if not 0 <= haddr <= MASK32:
        raise ValueError(f"haddr {haddr:#x} is not a 32-bit address")


def ahb_size_served(write, hsize, haddr, release="1.2"):
    """Whether the size and alignment of a transfer are served; any other gets ERROR.

    Every release serves aligned words. Release 1.2 also serves byte reads at
    any address and halfword reads at even addresses; writes stay words only.
    """
    check_transfer(hsize, haddr, release)
    low = haddr & 3
    if hsize == 2:
        return low == 0
    if write or release != "1.2":
        return False
    if hsize == 0:
        return True
    return hsize == 1 and low & 1 == 0


def ahb_register(haddr):
    """Name of the register whose word holds haddr, or None in the unmapped range."""
    return REGISTERS.get(haddr & 0xFFC)


def ahb_response(write, hsize, haddr, core_ready=True, release="1.2"):
    """OKAY or ERROR for a transfer.

    The writes that are refused while the engine is not stopped and idle are
    left to the caller, because they depend on the engine's state.
    """
    if not ahb_size_served(write, hsize, haddr, release):
        return "ERROR"
    name = ahb_register(haddr)
    if name is None or (write and name in READ_ONLY):
        return "ERROR"
    if name not in AHB_DOMAIN and not core_ready:
        return "ERROR"
    return "OKAY"


def ahb_read_lanes(hrdata, hsize, haddr):
    """The byte, halfword or word that a master takes from the whole word on ahb_hrdata."""
    if not 0 <= hsize <= 2:
        raise ValueError(f"hsize {hsize} is wider than the bus")
    width = 8 << hsize
    shift = 8 * (haddr & 3 & ~((1 << hsize) - 1))
    return (hrdata >> shift) & ((1 << width) - 1)
