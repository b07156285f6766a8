"""Inner code: binary BCH(2047,1959), t = 8, over GF(2^11) with x^11 + x^2 + 1.

A word is a numpy uint8 array of 2047 code bits in line order: line bit n is the
coefficient of x^(2046 - n). GF(2) polynomials held as ints have bit k = coefficient of x^k.
"""

from dataclasses import dataclass, field

import numpy as np

from .gf import INNER, degree

N = 2047
K = 1959
T = 8
PARITY = N - K
SYNDROME_POWERS = tuple(range(1, 2 * T, 2))


def minimal_polynomial(power):
    """Minimal polynomial of alpha^power over GF(2), as an int."""
    coset = []
    c = power % N
    while c not in coset:
        coset.append(c)
        c = (2 * c) % N
    p = [1]
    for c in coset:
        p = INNER.poly_mul(p, [INNER.alpha(c), 1])
    if any(coefficient > 1 for coefficient in p):
        raise ArithmeticError("minimal polynomial has coefficients outside GF(2)")
    return sum(coefficient << k for k, coefficient in enumerate(p))


def gf2_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def gf2_mod(a, m):
    top = m.bit_length()
    while a.bit_length() >= top:
        a ^= m << (a.bit_length() - top)
    return a


def generator_polynomial():
    g = 1
    seen = []
    for power in SYNDROME_POWERS:
        mp = minimal_polynomial(power)
        if mp not in seen:
            seen.append(mp)
            g = gf2_mul(g, mp)
    return g


GENERATOR = generator_polynomial()
assert GENERATOR.bit_length() - 1 == PARITY


def bits_to_int(bits):
    """First bit is the most significant."""
    return int.from_bytes(np.packbits(np.concatenate(
        [np.zeros((-len(bits)) % 8, dtype=np.uint8), np.asarray(bits, dtype=np.uint8)])).tobytes(), "big")


def int_to_bits(value, width):
    raw = np.frombuffer(value.to_bytes((width + 7) // 8, "big"), dtype=np.uint8)
    return np.unpackbits(raw)[-width:].copy()


def encode(info_bits):
    """1959 information bits in line order -> 2047 code bits in line order."""
    info_bits = np.asarray(info_bits, dtype=np.uint8)
    if info_bits.shape != (K,):
        raise ValueError("BCH encoder takes %d bits" % K)
    shifted = bits_to_int(info_bits) << PARITY
    parity = gf2_mod(shifted, GENERATOR)
    return np.concatenate([info_bits, int_to_bits(parity, PARITY)])


def syndromes(word):
    """S_1 .. S_16 (index 0 unused); even ones from S_2k = S_k^2."""
    word = np.asarray(word, dtype=np.uint8)
    exponents = (N - 1) - np.nonzero(word)[0].astype(np.int64)
    s = [0] * (2 * T + 1)
    for power in SYNDROME_POWERS:
        if len(exponents):
            s[power] = int(np.bitwise_xor.reduce(INNER.exp[(exponents * power) % N]))
    for power in range(2, 2 * T + 1, 2):
        s[power] = INNER.mul(s[power // 2], s[power // 2])
    return s


def berlekamp_massey(s, count):
    """Shortest LFSR for s[1..count]: returns (locator, length)."""
    f = INNER
    c = [1]
    b = [1]
    length = 0
    shift = 1
    last = 1
    for n in range(count):
        d = s[n + 1]
        for i in range(1, length + 1):
            if i < len(c):
                d ^= f.mul(c[i], s[n + 1 - i])
        if d == 0:
            shift += 1
            continue
        update = [0] * shift + f.poly_scale(b, f.div(d, last))
        new_c = f.poly_add(c, update)
        if 2 * length <= n:
            b = c
            length = n + 1 - length
            last = d
            shift = 1
        else:
            shift += 1
        c = new_c
    return c, length


@dataclass
class InnerResult:
    corrected: np.ndarray
    flag: bool
    count: int
    positions: list = field(default_factory=list)
    zero: bool = False
    locator: list = field(default_factory=lambda: [1])
    length: int = 0

    @property
    def info(self):
        return self.corrected[:K]


def decode(word):
    """Decode 2047 received bits by the rules of the inner decoder."""
    word = np.asarray(word, dtype=np.uint8)
    if word.shape != (N,):
        raise ValueError("BCH decoder takes %d bits" % N)
    s = syndromes(word)
    if not any(s[p] for p in SYNDROME_POWERS):
        return InnerResult(word.copy(), False, 0, [], True)

    locator, length = berlekamp_massey(s, 2 * T)
    d = degree(locator)
    locator = locator[:d + 1]
    if d > T:
        return InnerResult(word.copy(), True, 0, [], False, locator, length)
    roots = INNER.roots_at_powers(locator, N)
    if len(roots) != d:
        return InnerResult(word.copy(), True, 0, [], False, locator, length)

    # root alpha^-i locates x^i, which is line bit 2046 - i
    positions = sorted((N - 1) - i for i in roots)
    corrected = word.copy()
    corrected[positions] ^= 1
    return InnerResult(corrected, False, len(positions), positions, False, locator, length)


def is_codeword(word):
    s = syndromes(word)
    return not any(s[p] for p in SYNDROME_POWERS)
