#!/usr/bin/env python3
"""Vectors for the outer Chien and Forney unit bench.

Each case is an errata pattern on RS(1023,1007) over GF(2^10), x^10 + x^3 + 1,
generator roots beta^0 to beta^15. The errata locator Psi and the evaluator
Omega = S Psi mod x^16 are built from the pattern, scaled by a random nonzero
factor as the key equation may do, and checked here by a plain Chien search and
Forney's formula. The expected list is the injected pattern itself.

Usage: gen_ochien_vectors.py [OUTFILE]   (default tests/cases/ochien_vectors.hex)
"""

import os
import random
import sys

M = 10
N = 1023
POLY = 0x409
T2 = 16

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
    assert a != 0
    return EXP[(N - LOG[a]) % N]


def beta(power):
    return EXP[power % N]


def poly_mul(p, q):
    out = [0] * (len(p) + len(q) - 1)
    for i, pi in enumerate(p):
        for j, qj in enumerate(q):
            out[i + j] ^= mul(pi, qj)
    return out


def poly_eval(p, x):
    acc = 0
    for coef in reversed(p):
        acc = mul(acc, x) ^ coef
    return acc


def locator(positions):
    # product of (1 + X x), X = beta^(1022 - j)
    psi = [1]
    for j in positions:
        psi = poly_mul(psi, [1, beta(1022 - j)])
    return psi


def syndromes(errata):
    out = []
    for i in range(T2):
        s = 0
        for j, y in errata.items():
            s ^= mul(y, beta((1022 - j) * i))
        out.append(s)
    return out


def reference_search(psi, omega):
    """Plain Chien search and Forney: Y = X Omega(X^-1) / Psi'(X^-1)."""
    found = []
    deriv = [psi[i] if i % 2 == 1 else 0 for i in range(1, len(psi))]
    for j in range(N):
        x = beta(1022 - j)
        xinv = inv(x)
        if poly_eval(psi, xinv) == 0:
            den = poly_eval(deriv, xinv)
            y = mul(mul(x, poly_eval(omega, xinv)), inv(den)) if den else 0
            found.append((j, y))
    return found


def degree(p):
    deg = 0
    for i, c in enumerate(p):
        if c:
            deg = i
    return deg


class Case:
    def __init__(self, name, psi, omega, deg, fail, flag, errata, spacing=256, free_delay=3):
        self.name = name
        self.psi = (psi + [0] * 17)[:17]
        self.omega = (omega + [0] * 16)[:16]
        self.deg = deg
        self.fail = fail
        self.flag = flag
        self.errata = sorted(errata.items()) if not flag else []
        self.spacing = spacing
        self.free_delay = free_delay
        self.cw = 0
        self.blk = 0

    def word(self):
        w = 0
        for i, c in enumerate(self.psi):
            w |= c << (10 * i)
        for i, c in enumerate(self.omega):
            w |= c << (170 + 10 * i)
        w |= self.deg << 330
        w |= self.fail << 335
        w |= self.cw << 336
        w |= self.blk << 340
        w |= self.spacing << 341
        w |= self.flag << 352
        w |= len(self.errata) << 353
        for i, (j, y) in enumerate(self.errata):
            w |= j << (358 + 10 * i)
            w |= y << (518 + 10 * i)
        w |= self.free_delay << 678
        return w


def pattern_case(name, rng, erasures, errors, zero_erasures=0, positions=None, spacing=256, free_delay=3):
    """Errors and erasures at distinct positions; some erasures may carry value 0."""
    count = erasures + errors
    if positions is None:
        positions = rng.sample(range(N), count)
    errata = {}
    for n, j in enumerate(positions):
        if n < zero_erasures:
            errata[j] = 0
        else:
            errata[j] = rng.randrange(1, N + 1)
    psi = locator(positions)
    syn = syndromes(errata)
    omega = poly_mul(syn, psi)[:T2]
    scale = rng.randrange(1, N + 1)
    psi = [mul(scale, c) for c in psi]
    omega = [mul(scale, c) for c in omega]
    found = reference_search(psi, omega)
    assert found == sorted(errata.items()), name
    assert erasures + 2 * errors <= 16
    return Case(name, psi, omega, len(positions), 0, 0, errata, spacing, free_delay)


def mismatch_case(name, rng, roots):
    """Psi = (roots) x (an irreducible quadratic): deg = roots + 2, fewer roots found."""
    while True:
        c = rng.randrange(1, N + 1)
        quad = [c, 1, 1]
        if all(poly_eval(quad, beta(p)) != 0 for p in range(N)):
            break
    positions = rng.sample(range(N), roots)
    psi = poly_mul(locator(positions), quad)
    omega = [rng.randrange(0, N + 1) for _ in range(T2)]
    assert len(reference_search(psi, omega)) == roots
    return Case(name, psi, omega, degree(psi), 0, 1, {})


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "cases", "ochien_vectors.hex")
    rng = random.Random(1007)
    cases = []

    # no errata: Psi a nonzero constant
    cases.append(Case("none", [rng.randrange(1, N + 1)], [0], 0, 0, 0, {}))
    cases.append(pattern_case("one error", rng, 0, 1))
    cases.append(pattern_case("one error at j=0", rng, 0, 1, positions=[0]))
    cases.append(pattern_case("one error at j=1022", rng, 0, 1, positions=[1022]))
    cases.append(pattern_case("eight errors", rng, 0, 8))
    cases.append(pattern_case("sixteen erasures, three zero", rng, 16, 0, zero_erasures=3))
    cases.append(pattern_case("ten erasures, three errors", rng, 10, 3))
    cases.append(pattern_case("fourteen erasures, one error", rng, 14, 1))
    cases.append(pattern_case("twelve erasures, two errors, edges", rng, 12, 2,
                              positions=[0, 1, 2, 3, 4, 5, 1016, 1017, 1018, 1019, 1020, 1021, 1022, 511]))
    cases.append(mismatch_case("three roots of degree five", rng, 3))
    cases.append(mismatch_case("no roots of degree two", rng, 0))
    failed = pattern_case("key equation fail", rng, 4, 2)
    failed.fail = 1
    failed.flag = 1
    failed.errata = []
    cases.append(failed)
    # back to back at 256 cycles: 16 roots in the last four groups, then 16 in the first four
    cases.append(pattern_case("sixteen at the end", rng, 16, 0, positions=list(range(1007, 1023))))
    cases.append(pattern_case("sixteen at the start", rng, 16, 0, positions=list(range(0, 16))))
    cases.append(pattern_case("sixteen in the last four groups", rng, 16, 0,
                              positions=list(range(1007, 1023))))
    cases.append(pattern_case("eight errors, late free", rng, 0, 8, free_delay=200))
    # random mixes, back to back
    for n in range(24):
        errors = rng.randrange(0, 9)
        erasures = rng.randrange(0, 17 - 2 * errors)
        spacing = rng.choice([256, 256, 257, 260, 300])
        cases.append(pattern_case("random %d" % n, rng, erasures, errors,
                                  zero_erasures=rng.randrange(0, erasures + 1) // 4,
                                  spacing=spacing, free_delay=rng.randrange(0, 40)))

    # codeword indices: consecutive, one skipped now and then (a zero-syndrome codeword),
    # so that two codewords in a row may use the same set
    cw = 0
    blk = 0
    for n, case in enumerate(cases):
        case.cw = cw
        case.blk = blk
        step = 2 if n % 7 == 3 else 1
        if step == 2:
            case.spacing = max(case.spacing, 512)
        cw += step
        if cw >= 16:
            cw -= 16
            blk ^= 1

    with open(out, "w") as f:
        f.write("// generated by tests/unit/gen_ochien_vectors.py; do not edit\n")
        for case in cases:
            f.write("// %s\n" % case.name)
            f.write("%0172x\n" % case.word())
        f.write("// end of cases\n")
        f.write("f" * 172 + "\n")
    print("%d cases written to %s" % (len(cases), out))


if __name__ == "__main__":
    main()
