#!/usr/bin/env python3
"""Test vectors for the inner key equation and the inner Chien search.

BCH(2047,1959) over GF(2^11) with x^11 + x^2 + 1, t = 8. The reference takes an error
pattern, forms the odd syndromes S1 to S15, runs the Berlekamp-Massey algorithm with
inversion over S1 to S16, and finds the roots of the locator by trying every code position.
A root alpha^-i locates line bit n = 2046 - i.
"""

import argparse
import random

M = 11
N = 2047
T = 8
POLY = 0x805

EXP = [0] * (2 * N)
LOG = [0] * (N + 1)
value = 1
for power in range(N):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & (1 << M):
        value ^= POLY
for power in range(N, 2 * N):
    EXP[power] = EXP[power - N]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    return EXP[(N - LOG[a]) % N]


def alpha(power):
    return EXP[power % N]


def syndromes(positions):
    """S1 to S2t of the error pattern; position n is the coefficient of x^(2046 - n)."""
    syn = [0] * (2 * T + 1)
    for k in range(1, 2 * T + 1):
        for n in positions:
            syn[k] ^= alpha(k * (2046 - n))
    return syn


def berlekamp_massey(syn):
    """Locator (lambda_0 = 1) and its length L over S1 to S2t."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last = 1
    for step in range(2 * T):
        delta = syn[step + 1]
        for i in range(1, length + 1):
            if i < len(locator):
                delta ^= mul(locator[i], syn[step + 1 - i])
        if delta == 0:
            shift += 1
            continue
        scale = mul(delta, inv(last))
        update = locator + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            update[i + shift] ^= mul(scale, coefficient)
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            last = delta
            shift = 1
        else:
            shift += 1
        locator = update
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def evaluate(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = mul(result, x) ^ coefficient
    return result


def roots(poly):
    """Line bit indices n whose position is a root, in increasing n."""
    found = []
    for n in range(N):
        if evaluate(poly, alpha(n + 1)) == 0:
            found.append(n)
    return found


def record(poly, degree, fail):
    """Expected error record: flag, count and positions."""
    found = roots(poly)
    flag = fail or degree > T or len(found) != degree
    if flag:
        return 1, 0, []
    return 0, len(found), found


def pack(values, width):
    word = 0
    for i, v in enumerate(values):
        word |= v << (width * i)
    return word


def line(kind, slot, zero, fail, degree, syn_word, lambda_word, flag, count, positions):
    text = "%x %x %x %x %x %022x %025x %x %x" % (
        kind, slot, zero, fail, degree, syn_word, lambda_word, flag, count)
    padded = positions + [0] * (T - len(positions))
    return text + " " + " ".join("%03x" % n for n in padded)


def word_case(positions, slot):
    """A word given by its error positions, driven as syndromes."""
    syn = syndromes(positions)
    odd = [syn[k] for k in range(1, 2 * T, 2)]
    zero = int(all(s == 0 for s in odd))
    locator, length = berlekamp_massey(syn)
    fail = int(length > T)
    degree = len(locator) - 1
    if fail:
        degree = 0
        locator = [1]
    flag, count, found = record(locator, degree, fail)
    if len(positions) <= T:
        assert not flag and found == positions, positions
    coefficients = (locator + [0] * (T + 1))[:T + 1]
    return line(0, slot, zero, fail, degree, pack(odd, M), pack(coefficients, M),
                flag, count, found)


def syndrome_case(odd, slot):
    """A word given by arbitrary odd syndromes (even ones are their squares)."""
    syn = [0] * (2 * T + 1)
    for i, s in enumerate(odd):
        syn[2 * i + 1] = s
    for k in range(2, 2 * T + 1, 2):
        syn[k] = mul(syn[k // 2], syn[k // 2])
    zero = int(all(s == 0 for s in odd))
    locator, length = berlekamp_massey(syn)
    fail = int(length > T)
    degree = len(locator) - 1
    if fail:
        degree = 0
        locator = [1]
    flag, count, found = record(locator, degree, fail)
    coefficients = (locator + [0] * (T + 1))[:T + 1]
    return line(0, slot, zero, fail, degree, pack(odd, M), pack(coefficients, M),
                flag, count, found)


def direct_case(coefficients, degree, fail, slot):
    """A locator driven straight into the Chien search."""
    flag, count, found = record(coefficients, degree, fail)
    return line(1, slot, 0, fail, degree, 0, pack(coefficients, M), flag, count, found)


def locator_of(positions):
    poly = [1]
    for n in positions:
        x = alpha(2046 - n)
        poly = [a ^ mul(x, b) for a, b in zip(poly + [0], [0] + poly)]
    return poly


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=2047)
    parser.add_argument("--random", type=int, default=40, help="random words per error count")
    parser.add_argument("--out", default="tests/cases/inner_vectors.txt")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    lines = []
    slot = 0

    def add(text):
        nonlocal slot
        lines.append(text)

    def next_slot(step=1):
        nonlocal slot
        slot = (slot + step) % 8
        return slot

    # edge positions
    for positions in ([0], [2046], [0, 2046], [0, 1, 2046], [2045, 2046], list(range(0, 8)),
                      list(range(2039, 2047)), [0, 2046] + rng.sample(range(1, 2046), 6)):
        add(word_case(sorted(positions), next_slot()))

    # positions that alias the masked tail of the last search cycle
    for first in range(0, 24, 3):
        add(word_case(list(range(first, first + 3)), next_slot()))

    # eight errors inside one search group, and across group boundaries
    for width in (42, 48, 64):
        cycles = (N + width - 1) // width
        for group in (0, 1, cycles // 2, cycles - 2, cycles - 1):
            low = group * width
            high = min(low + width, N)
            if high - low >= 8:
                add(word_case(sorted(rng.sample(range(low, high), 8)), next_slot()))
                add(word_case(list(range(high - 8, high)), next_slot()))
        for boundary in (width, 2 * width, 20 * width):
            add(word_case(list(range(boundary - 4, boundary + 4)), next_slot()))

    # 1 to 8 errors at random positions
    for count in range(1, T + 1):
        for _ in range(args.random):
            add(word_case(sorted(rng.sample(range(N), count)), next_slot()))

    # 9 to 20 errors: flagged unless the pattern lies within 8 of another codeword
    for count in range(T + 1, 21):
        for _ in range(args.random // 2):
            add(word_case(sorted(rng.sample(range(N), count)), next_slot()))

    # arbitrary syndromes, and an all-zero word that the key equation ignores
    for _ in range(args.random):
        add(syndrome_case([rng.randrange(1 << M) for _ in range(T)], next_slot()))
    add(syndrome_case([0] * T, next_slot()))
    add(word_case(sorted(rng.sample(range(N), 5)), next_slot()))

    # same record set twice in a row (a zero-syndrome word between them)
    add(word_case(sorted(rng.sample(range(N), 8)), next_slot(2)))
    add(word_case(sorted(rng.sample(range(N), 7)), next_slot(2)))

    # locators driven straight into the Chien search
    for count in range(0, T + 1):
        positions = sorted(rng.sample(range(N), count))
        poly = locator_of(positions)
        scale = rng.randrange(1, 1 << M)
        poly = [mul(scale, c) for c in poly]
        coefficients = (poly + [0] * (T + 1))[:T + 1]
        add(direct_case(coefficients, count, 0, next_slot()))
        add(direct_case(coefficients, count, 1, next_slot()))
        if count < T:
            add(direct_case(coefficients, count + 1, 0, next_slot()))
    for degree in range(T + 1, 16):
        poly = locator_of(sorted(rng.sample(range(N), T)))
        add(direct_case((poly + [0] * (T + 1))[:T + 1], degree, 0, next_slot()))
    for _ in range(args.random):
        poly = [rng.randrange(1, 1 << M)] + [rng.randrange(1 << M) for _ in range(T)]
        degree = max(i for i, c in enumerate(poly) if c)
        add(direct_case(poly, degree, 0, next_slot()))
    poly = locator_of(list(range(0, 8)))
    add(direct_case(poly, 8, 0, next_slot()))

    with open(args.out, "w") as handle:
        handle.write("# generated by tests/unit/gen_inner_vectors.py --seed %d --random %d; "
                     "do not edit\n" % (args.seed, args.random))
        handle.write("# kind slot zero fail deg syn lambda flag cnt pos0..pos7 (hex)\n")
        for text in lines:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
