"""Line channel: bit errors on a block's 172,040 line bits.

Every function returns a new bit array and leaves its input unchanged.
Outer symbol errors that the inner decoder must not see are added at encoding
(framing.encode_block, symbol_errors).
"""

import numpy as np

from . import bch, rs
from .framing import WORD_BITS, CODEWORDS, SYMBOL_BITS, info_bit_to_block_bit


def flip(bits, positions):
    out = np.array(bits, dtype=np.uint8, copy=True)
    out[np.asarray(list(positions), dtype=np.int64)] ^= 1
    return out


def random_errors(bits, ber, rng):
    """Independent bit errors with probability ber on every line bit, fill included."""
    hits = np.nonzero(rng.random(len(bits)) < ber)[0]
    return flip(bits, hits)


def word_errors(bits, word, count, rng=None, positions=None):
    """count errors on distinct code bits of one inner word, or at the given line bits of it."""
    if positions is None:
        positions = rng.choice(bch.N, size=count, replace=False)
    positions = [int(p) for p in positions]
    if any(p < 0 or p >= bch.N for p in positions):
        raise ValueError("position outside the word's code bits")
    return flip(bits, [word * WORD_BITS + p for p in positions])


def flagged_word(bits, word, rng, count=12):
    """Errors on one word that the inner decoder flags (patterns that it would correct are redrawn)."""
    if count <= bch.T:
        raise ValueError("a flagged word needs more than %d errors" % bch.T)
    start = word * WORD_BITS
    while True:
        trial = word_errors(bits, word, count, rng)
        if bch.decode(trial[start:start + bch.N]).flag:
            return trial


def burst(bits, start, length, rng=None, density=1.0):
    """Errors on line bits start .. start+length-1, each with probability density."""
    span = np.arange(start, start + length)
    if density < 1.0:
        span = span[rng.random(length) < density]
    return flip(bits, span)


def symbol_error_set(codeword, count, rng, value_rng=None, exclude=()):
    """count random outer symbol errors in one codeword, as framing.encode_block takes them."""
    value_rng = value_rng or rng
    candidates = [j for j in range(rs.N) if j not in set(exclude)]
    positions = rng.choice(candidates, size=count, replace=False)
    return {(codeword, int(j)): int(value_rng.integers(1, 1 << SYMBOL_BITS)) for j in positions}


def symbol_line_bits(codeword, position):
    """Line bits of one outer symbol in the block, bit 9 first."""
    s = CODEWORDS * position + codeword
    return [info_bit_to_block_bit(SYMBOL_BITS * s + k) for k in range(SYMBOL_BITS)]

