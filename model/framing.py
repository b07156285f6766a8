"""Block framing: payload -> outer codewords -> interleaved stream -> inner words -> line beats.

Bit arrays are numpy uint8, one bit an element, in line order. Beats are Python ints,
40 bits, bit 39 first on the line.
"""

from dataclasses import dataclass

import numpy as np

from . import bch, rs

BEAT_BITS = 40
WORDS = 84
WORD_BITS = 2048
BLOCK_FILL = 8
BLOCK_BITS = WORDS * WORD_BITS + BLOCK_FILL
BEATS = BLOCK_BITS // BEAT_BITS
CODEWORDS = 16
SYMBOL_BITS = 10
STREAM_BITS = WORDS * bch.K
STREAM_SYMBOLS = CODEWORDS * rs.N
STREAM_FILL = STREAM_BITS - STREAM_SYMBOLS * SYMBOL_BITS
PAYLOAD_SYMBOLS = CODEWORDS * rs.K
CLIENT_SYMBOLS_PER_BEAT = 4
CLIENT_BEATS = PAYLOAD_SYMBOLS // CLIENT_SYMBOLS_PER_BEAT

assert BLOCK_BITS == 172040 and BEATS == 4301
assert STREAM_BITS == 164556 and STREAM_FILL == 876
assert PAYLOAD_SYMBOLS == 16112 and CLIENT_BEATS == 4028


def random_payload(rng):
    return rng.integers(0, 1 << SYMBOL_BITS, PAYLOAD_SYMBOLS, dtype=np.int64)


def payload_to_codewords(payload):
    payload = np.asarray(payload, dtype=np.int64)
    if payload.shape != (PAYLOAD_SYMBOLS,):
        raise ValueError("payload is %d symbols" % PAYLOAD_SYMBOLS)
    return rs.encode_many(payload.reshape(CODEWORDS, rs.K))


def codewords_to_stream(codewords):
    """Stream symbol s = codeword s mod 16, position s div 16."""
    return np.asarray(codewords, dtype=np.int64).T.reshape(-1).copy()


def stream_to_codewords(stream):
    return np.asarray(stream, dtype=np.int64).reshape(rs.N, CODEWORDS).T.copy()


def symbols_to_bits(symbols):
    """Symbol bit 9 first."""
    symbols = np.asarray(symbols, dtype=np.int64)
    shifts = np.arange(SYMBOL_BITS - 1, -1, -1)
    return ((symbols[:, None] >> shifts[None, :]) & 1).astype(np.uint8).reshape(-1)


def bits_to_symbols(bits):
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, SYMBOL_BITS)
    weights = 1 << np.arange(SYMBOL_BITS - 1, -1, -1)
    return (bits * weights[None, :]).sum(axis=1)


def stream_to_info_bits(stream):
    bits = symbols_to_bits(stream)
    return np.concatenate([bits, np.zeros(STREAM_FILL, dtype=np.uint8)])


def info_bits_to_block_bits(info_bits):
    info_bits = np.asarray(info_bits, dtype=np.uint8).reshape(WORDS, bch.K)
    words = [np.concatenate([bch.encode(info_bits[w]), np.zeros(1, dtype=np.uint8)])
             for w in range(WORDS)]
    return np.concatenate(words + [np.zeros(BLOCK_FILL, dtype=np.uint8)])


def bits_to_beats(bits):
    bits = np.asarray(bits, dtype=np.uint8)
    if bits.shape != (BLOCK_BITS,):
        raise ValueError("a block is %d bits" % BLOCK_BITS)
    packed = np.packbits(bits).tobytes()
    return [int.from_bytes(packed[5 * b:5 * b + 5], "big") for b in range(BEATS)]


def beats_to_bits(beats):
    if len(beats) != BEATS:
        raise ValueError("a block is %d beats" % BEATS)
    raw = b"".join(int(beat).to_bytes(5, "big") for beat in beats)
    return np.unpackbits(np.frombuffer(raw, dtype=np.uint8)).copy()


def word_code_bits(block_bits, word):
    start = word * WORD_BITS
    return block_bits[start:start + bch.N]


def info_bit_to_block_bit(b):
    """Block bit index of information bit b of the stream."""
    return (b // bch.K) * WORD_BITS + (b % bch.K)


def symbol_words(s):
    """Inner words holding the bits of stream symbol s."""
    return range((SYMBOL_BITS * s) // bch.K, (SYMBOL_BITS * s + SYMBOL_BITS - 1) // bch.K + 1)


def erased_positions(flagged_words, codeword):
    """Positions j of a codeword with a bit in a flagged inner word."""
    flagged = set(flagged_words)
    if not flagged:
        return []
    return [j for j in range(rs.N)
            if any(w in flagged for w in symbol_words(CODEWORDS * j + codeword))]


def payload_to_client_beats(payload):
    payload = np.asarray(payload, dtype=np.int64).reshape(CLIENT_BEATS, CLIENT_SYMBOLS_PER_BEAT)
    return [int((row[0] << 30) | (row[1] << 20) | (row[2] << 10) | row[3]) for row in payload]


def client_beats_to_payload(beats):
    out = np.zeros((len(beats), CLIENT_SYMBOLS_PER_BEAT), dtype=np.int64)
    for k, beat in enumerate(beats):
        for i in range(CLIENT_SYMBOLS_PER_BEAT):
            out[k, i] = (beat >> (30 - 10 * i)) & 0x3FF
    return out.reshape(-1)


@dataclass
class EncodedBlock:
    payload: np.ndarray
    codewords: np.ndarray
    sent_codewords: np.ndarray
    bits: np.ndarray

    @property
    def beats(self):
        return bits_to_beats(self.bits)


def encode_block(payload, symbol_errors=None):
    """Encode one block.

    symbol_errors maps (codeword, position) to an error value added to that outer symbol
    before inner encoding, so the inner decoder passes it on and the outer decoder sees it.
    """
    codewords = payload_to_codewords(payload)
    sent = codewords.copy()
    for (c, j), value in (symbol_errors or {}).items():
        sent[c, j] ^= value
    info_bits = stream_to_info_bits(codewords_to_stream(sent))
    return EncodedBlock(np.asarray(payload, dtype=np.int64), codewords, sent,
                        info_bits_to_block_bits(info_bits))
