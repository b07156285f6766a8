#!/usr/bin/env python3
"""Vectors for the unit benches of the outer erasure unit and the outer key equation.

RS(1023,1007) over GF(2^10) with x^10 + x^3 + 1, generator roots beta^0 to beta^15.
Position j is the coefficient of x^(1022 - j); its locator is X = beta^(1022 - j).
Writes tests/cases/outer_okes.txt and tests/cases/outer_oera.txt.
"""

import argparse
import pathlib
import random

N = 1023
K = 1007
ROOTS = 16
POLY = 0x409
WORD_INFO_BITS = 1959
WORDS = 84
CODEWORDS = 16

EXP = [0] * (2 * N)
LOG = [0] * (N + 1)
value = 1
for power in range(N):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x400:
        value ^= POLY
for power in range(N, 2 * N):
    EXP[power] = EXP[power - N]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    return EXP[(N - LOG[a]) % N]


def beta(power):
    return EXP[power % N]


def poly_mul(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, u in enumerate(a):
        for j, v in enumerate(b):
            out[i + j] ^= mul(u, v)
    return out


def poly_eval(p, x):
    acc = 0
    for coefficient in reversed(p):
        acc = mul(acc, x) ^ coefficient
    return acc


def locator(j):
    return beta(N - 1 - j)


# code

GENERATOR = [1]
for i in range(ROOTS):
    GENERATOR = poly_mul(GENERATOR, [beta(i), 1])


def encode(info):
    """info[j], j = 0 to 1006; returns the codeword by position j."""
    remainder = [0] * ROOTS
    for symbol in info:
        feedback = symbol ^ remainder[ROOTS - 1]
        for i in range(ROOTS - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ mul(feedback, GENERATOR[i])
        remainder[0] = mul(feedback, GENERATOR[0])
    return list(info) + [remainder[ROOTS - 1 - i] for i in range(ROOTS)]


def syndromes(word):
    out = []
    for i in range(ROOTS):
        acc = 0
        for symbol in word:
            acc = mul(acc, beta(i)) ^ symbol
        out.append(acc)
    return out


def erasure_locator(positions):
    gamma = [1]
    for j in positions:
        gamma = poly_mul(gamma, [1, locator(j)])
    return gamma + [0] * (ROOTS + 1 - len(gamma))


def key_equation(s, gamma, e):
    """Berlekamp-Massey with erasures: Psi starts at Gamma, length at e."""
    psi = list(gamma)
    prev = list(gamma)
    length = e
    for r in range(e, ROOTS):
        discrepancy = 0
        for k in range(r + 1):
            discrepancy ^= mul(psi[k], s[r - k])
        shifted = [0] + prev[:ROOTS]
        if discrepancy == 0:
            prev = shifted
            continue
        update = [psi[i] ^ mul(discrepancy, shifted[i]) for i in range(ROOTS + 1)]
        if 2 * length <= r + e:
            prev = [mul(c, inv(discrepancy)) for c in psi]
            length = r + 1 + e - length
        else:
            prev = shifted
        psi = update
    omega = poly_mul(s, psi)[:ROOTS]
    degree = max(i for i in range(ROOTS + 1) if psi[i])
    fail = (2 * degree - e > ROOTS) or (degree != length)
    return psi, omega, degree, fail


def chien_forney(psi, omega):
    """Errata positions and values; None when the root count differs from deg Psi."""
    degree = max(i for i in range(ROOTS + 1) if psi[i])
    derivative = [psi[i] if i % 2 == 1 else 0 for i in range(1, ROOTS + 1)]
    found = {}
    for j in range(N):
        x = locator(j)
        x_inverse = inv(x)
        if poly_eval(psi, x_inverse) == 0:
            found[j] = mul(mul(x, poly_eval(omega, x_inverse)), inv(poly_eval(derivative, x_inverse)))
    if len(found) != degree:
        return None
    return found


# erasures from flagged inner words


def erased_positions(flags, c):
    out = []
    for j in range(N):
        s = 16 * j + c
        first = (10 * s) // WORD_INFO_BITS
        last = (10 * s + 9) // WORD_INFO_BITS
        if any(flags >> w & 1 for w in range(first, last + 1)):
            out.append(j)
    return out


def check_word_counts():
    """One flagged word erases 6 to 13 positions of a codeword; any two erase more than 16."""
    ranges = [[erased_positions(1 << w, c) for c in range(CODEWORDS)] for w in range(WORDS)]
    sizes = [len(r) for row in ranges for r in row]
    assert min(sizes) >= 6 and max(sizes) <= 13, (min(sizes), max(sizes))
    least = 99
    for c in range(CODEWORDS):
        for a in range(WORDS):
            for b in range(a + 1, WORDS):
                least = min(least, len(set(ranges[a][c]) | set(ranges[b][c])))
    assert least > ROOTS, least
    return min(sizes), max(sizes), least


# cases


def hexfield(values, width):
    acc = 0
    for i, v in enumerate(values):
        acc |= v << (width * i)
    digits = (width * len(values) + 3) // 4
    return format(acc, "0{}x".format(digits))


class OkesCase:
    def __init__(self, rng, errors, erasures=None, erasure_count=0, erased_wrong=True, zero=False):
        info = [rng.randrange(1024) for _ in range(K)]
        word = encode(info)
        assert not any(syndromes(word))
        received = list(word)
        if erasures is None:
            erasures = rng.sample(range(N), erasure_count)
        others = [j for j in range(N) if j not in set(erasures)]
        error_positions = rng.sample(others, errors)
        for j in erasures:
            if erased_wrong and not zero:
                received[j] ^= rng.randrange(1024)
        for j in error_positions:
            if not zero:
                received[j] ^= rng.randrange(1, 1024)
        s = syndromes(received)
        self.zero = not any(s)
        self.over = len(erasures) > ROOTS
        used = [] if self.over else list(erasures)
        self.e = len(used)
        self.s = s
        self.gamma = erasure_locator(used)
        pattern = {j: word[j] ^ received[j] for j in range(N) if word[j] != received[j]}
        for j in used:
            pattern.setdefault(j, 0)
        self.pattern = pattern
        self.decodable = False
        if self.zero:
            self.psi = [1] + [0] * ROOTS
            self.omega = [0] * ROOTS
            self.degree = 0
            self.fail = False
            return
        self.psi, self.omega, self.degree, self.fail = key_equation(s, self.gamma, self.e)
        nu = len([j for j in pattern if j not in set(used)])
        self.decodable = self.e + 2 * nu <= ROOTS
        if self.decodable:
            assert not self.fail
            assert chien_forney(self.psi, self.omega) == pattern

    def line(self, index):
        listed = sorted(self.pattern.items()) if self.decodable else []
        count = len(listed)
        listed = listed + [(0, 0)] * (ROOTS - count)
        fields = [
            format(index, "x"),
            format(int(self.zero), "x"),
            format(self.e, "x"),
            format(int(self.over), "x"),
            hexfield(self.s, 10),
            hexfield(self.gamma, 10),
            hexfield(self.psi, 10),
            hexfield(self.omega, 10),
            format(self.degree, "x"),
            format(int(self.fail), "x"),
            format(count, "x"),
        ]
        fields += [hexfield([j, v], 10) for j, v in listed[:ROOTS]]
        return " ".join(fields)


def okes_cases(rng, extra):
    cases = []
    cases.append(("clean", OkesCase(rng, 0, zero=True)))
    cases.append(("clean_erased", OkesCase(rng, 0, erasure_count=5, zero=True)))
    for nu in range(1, 9):
        for _ in range(6):
            cases.append(("errors_{}".format(nu), OkesCase(rng, nu)))
    for e, nu in [(16, 0), (14, 1), (2, 7), (0, 8), (12, 2), (6, 5), (1, 7), (15, 0), (8, 4)]:
        for _ in range(8):
            cases.append(("erasures_{}_errors_{}".format(e, nu), OkesCase(rng, nu, erasure_count=e)))
    for _ in range(4):
        cases.append(("erasures_16_unchanged_errors_0", OkesCase(rng, 0, erasure_count=16, erased_wrong=False)))
        cases.append(("erasures_10_unchanged_errors_3", OkesCase(rng, 3, erasure_count=10, erased_wrong=False)))
    for w in (0, 17, 41, 83):
        for c in (0, 7, 15):
            positions = erased_positions(1 << w, c)
            cases.append(("word_{}_cw_{}_errors_1".format(w, c), OkesCase(rng, 1, erasures=positions)))
    for e, nu in [(15, 1), (13, 2)]:
        for _ in range(12):
            case = OkesCase(rng, nu, erasure_count=e)
            assert case.fail, (e, nu)
            cases.append(("erasures_{}_errors_{}".format(e, nu), case))
    for _ in range(12):
        cases.append(("errors_9", OkesCase(rng, 9)))
    for e, nu in [(17, 1), (20, 3), (26, 8), (40, 2)]:
        for _ in range(3):
            cases.append(("erasures_{}_errors_{}_over".format(e, nu),
                          OkesCase(rng, nu, erasure_count=e, erased_wrong=False)))
    for w in (5, 60):
        positions = erased_positions((1 << w) | (1 << (w + 1)), 3)
        cases.append(("two_words_errors_4_over", OkesCase(rng, 4, erasures=positions, erased_wrong=False)))
    for _ in range(extra):
        e = rng.randrange(21)
        nu = rng.randrange(11)
        cases.append(("random", OkesCase(rng, nu, erasure_count=e, erased_wrong=rng.randrange(2) == 1)))
    rng.shuffle(cases)
    return cases


def oera_blocks(rng):
    blocks = [("none", 0)]
    for w in range(WORDS):
        blocks.append(("word_{}".format(w), 1 << w))
    for w in (0, 40, 82):
        blocks.append(("words_{}_{}".format(w, w + 1), 3 << w))
    blocks.append(("words_0_83", 1 | 1 << 83))
    blocks.append(("words_10_50", 1 << 10 | 1 << 50))
    for i in range(3):
        flags = 0
        for w in rng.sample(range(WORDS), rng.randrange(3, 12)):
            flags |= 1 << w
        blocks.append(("random_{}".format(i), flags))
    blocks.append(("all", (1 << WORDS) - 1))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parents[1] / "cases"))
    parser.add_argument("--seed", type=int, default=1023)
    parser.add_argument("--random", type=int, default=0, help="further codewords with random e and nu")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    rng = random.Random(args.seed)
    header = "// generated by tests/unit/gen_outer_vectors.py --seed {} --random {}; do not edit".format(
        args.seed, args.random)

    least, most, pair = check_word_counts()
    print("one flagged word erases {} to {} positions; two erase at least {}".format(least, most, pair))

    cases = okes_cases(rng, args.random)
    with open(out / "outer_okes.txt", "w") as f:
        f.write(header + "\n")
        f.write("// index zero e over syn gamma psi omega deg fail count then 16 x {position, value}\n")
        for index, (name, case) in enumerate(cases):
            f.write(case.line(index) + "\n")
    print("outer_okes.txt: {} codewords, {} flagged, {} with zero syndromes".format(
        len(cases), sum(c.fail for _, c in cases), sum(c.zero for _, c in cases)))

    blocks = oera_blocks(rng)
    with open(out / "outer_oera.txt", "w") as f:
        f.write(header + "\n")
        f.write("// flags codeword count over gamma\n")
        for name, flags in blocks:
            for c in range(CODEWORDS):
                positions = erased_positions(flags, c)
                over = len(positions) > ROOTS
                gamma = erasure_locator([] if over else positions)
                f.write("{} {:x} {:x} {:x} {}\n".format(
                    format(flags, "021x"), c, 0 if over else len(positions), int(over), hexfield(gamma, 10)))
    print("outer_oera.txt: {} blocks of {} codewords".format(len(blocks), CODEWORDS))


if __name__ == "__main__":
    main()
