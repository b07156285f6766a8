"""Outer code: RS(1023,1007) over GF(2^10) with x^10 + x^3 + 1, generator roots beta^0 .. beta^15.

A codeword is a sequence of 1023 symbols by position: position j is the coefficient
of x^(1022 - j); positions 0 to 1006 are information, 1007 to 1022 parity.
"""

from dataclasses import dataclass, field

import numpy as np

from .gf import OUTER, degree

N = 1023
K = 1007
NROOTS = N - K
T = NROOTS // 2


def generator_polynomial():
    g = [1]
    for i in range(NROOTS):
        g = OUTER.poly_mul(g, [OUTER.alpha(i), 1])
    return g


GENERATOR = generator_polynomial()
assert len(GENERATOR) == NROOTS + 1 and GENERATOR[NROOTS] == 1


def _mul_vec(a, b):
    """Element-wise product of two integer arrays of field elements."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    product = OUTER.exp[(OUTER.log[a] + OUTER.log[b]) % OUTER.order]
    return np.where((a == 0) | (b == 0), 0, product)


def encode_many(info):
    """info: (codewords, 1007) symbols -> (codewords, 1023) systematic codewords."""
    info = np.atleast_2d(np.asarray(info, dtype=np.int64))
    if info.shape[1] != K:
        raise ValueError("RS encoder takes %d symbols a codeword" % K)
    if info.min() < 0 or info.max() >= (1 << OUTER.m):
        raise ValueError("symbol out of range")
    g = np.array(GENERATOR[:NROOTS], dtype=np.int64)

    # remainder register, column k = coefficient of x^k
    remainder = np.zeros((info.shape[0], NROOTS), dtype=np.int64)
    for j in range(K):
        feedback = info[:, j] ^ remainder[:, NROOTS - 1]
        shifted = np.zeros_like(remainder)
        shifted[:, 1:] = remainder[:, :-1]
        remainder = shifted ^ _mul_vec(feedback[:, None], g[None, :])
    parity = remainder[:, ::-1]
    return np.concatenate([info, parity], axis=1)


def encode(info):
    return encode_many([info])[0]


def syndromes(codeword):
    """S_0 .. S_15, S_i = r(beta^i)."""
    r = np.asarray(codeword, dtype=np.int64)
    j = np.nonzero(r)[0]
    s = []
    for i in range(NROOTS):
        if len(j) == 0:
            s.append(0)
            continue
        exponent = (OUTER.log[r[j]] + i * ((N - 1) - j)) % OUTER.order
        s.append(int(np.bitwise_xor.reduce(OUTER.exp[exponent])))
    return s


def locator_of(positions):
    """prod (1 + X x), X = beta^(1022 - j)."""
    p = [1]
    for j in positions:
        p = OUTER.poly_mul(p, [1, OUTER.alpha((N - 1) - j)])
    return p


def errata_berlekamp_massey(s, gamma, e):
    """Berlekamp-Massey over S_0..S_15 started from the erasure locator."""
    f = OUTER
    psi = list(gamma)
    b = list(gamma)
    length = e
    for r in range(e + 1, NROOTS + 1):
        d = 0
        for j in range(min(length, len(psi) - 1) + 1):
            if r - 1 - j >= 0:
                d ^= f.mul(psi[j], s[r - 1 - j])
        if d == 0:
            b = [0] + b
            continue
        new_psi = f.poly_add(psi, [0] + f.poly_scale(b, d))
        if 2 * length <= r - 1 + e:
            b = f.poly_scale(psi, f.inv(d))
            length = r - length + e
        else:
            b = [0] + b
        psi = new_psi
    d = degree(psi)
    return psi[:d + 1], length


@dataclass
class OuterResult:
    corrected: np.ndarray
    flag: bool
    count: int
    erasures: int
    errata: list = field(default_factory=list)
    zero: bool = False
    psi: list = field(default_factory=lambda: [1])
    omega: list = field(default_factory=list)
    errors_only: bool = False


def decode(received, erasures=()):
    """Decode 1023 received symbols with erasure positions by the rules of the outer decoder."""
    r = np.asarray(received, dtype=np.int64)
    if r.shape != (N,):
        raise ValueError("RS decoder takes %d symbols" % N)
    erasures = sorted(set(int(j) for j in erasures))
    errors_only = len(erasures) > NROOTS
    if errors_only:
        erasures = []
    e = len(erasures)

    s = syndromes(r)
    if not any(s):
        return OuterResult(r.copy(), False, 0, e, [], True, errors_only=errors_only)

    gamma = locator_of(erasures)
    psi, _ = errata_berlekamp_massey(s, gamma, e)
    omega = OUTER.poly_mul(s, psi)[:NROOTS]
    d = degree(psi)
    nu = d - e
    if e + 2 * nu > NROOTS:
        return OuterResult(r.copy(), True, 0, e, [], False, psi, omega, errors_only)

    roots = OUTER.roots_at_powers(psi, N)
    if len(roots) != d:
        return OuterResult(r.copy(), True, 0, e, [], False, psi, omega, errors_only)

    derivative = OUTER.poly_deriv(psi)
    errata = []
    for i in roots:
        x = OUTER.alpha(i)
        x_inv = OUTER.alpha(-i)
        denominator = OUTER.poly_eval(derivative, x_inv)
        if denominator == 0:
            return OuterResult(r.copy(), True, 0, e, [], False, psi, omega, errors_only)
        value = OUTER.div(OUTER.mul(x, OUTER.poly_eval(omega, x_inv)), denominator)
        errata.append(((N - 1) - i, value))
    errata.sort()

    corrected = r.copy()
    for j, value in errata:
        corrected[j] ^= value
    count = sum(1 for _, value in errata if value)
    return OuterResult(corrected, False, count, e, errata, False, psi, omega, errors_only)


def is_codeword(codeword):
    return not any(syndromes(codeword))
