"""Binary extension fields GF(2^m) with log and antilog tables.

An element is an int whose bit k is the coefficient of alpha^k.
Polynomials over the field are lists of ints, index i = coefficient of x^i.
"""

import numpy as np


class Field:
    def __init__(self, m, poly):
        self.m = m
        self.poly = poly
        self.size = 1 << m
        self.order = self.size - 1

        # antilog table is doubled so a sum of two logs needs no reduction
        exp = np.zeros(2 * self.order, dtype=np.int64)
        log = np.full(self.size, -1, dtype=np.int64)
        value = 1
        for k in range(self.order):
            exp[k] = value
            if log[value] != -1:
                raise ValueError("polynomial 0x%x is not primitive" % poly)
            log[value] = k
            value <<= 1
            if value & self.size:
                value ^= poly
        if value != 1:
            raise ValueError("polynomial 0x%x is not primitive" % poly)
        exp[self.order:] = exp[:self.order]
        self.exp = exp
        self.log = log

    def alpha(self, k):
        return int(self.exp[k % self.order])

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return int(self.exp[self.log[a] + self.log[b]])

    def inv(self, a):
        if a == 0:
            raise ZeroDivisionError("inverse of zero")
        return int(self.exp[(self.order - self.log[a]) % self.order])

    def div(self, a, b):
        return self.mul(a, self.inv(b))

    def pow(self, a, n):
        if a == 0:
            return 0 if n else 1
        return int(self.exp[(self.log[a] * n) % self.order])

    def mul_bitwise(self, a, b):
        """Shift-and-add product, independent of the tables."""
        product = 0
        for k in range(self.m):
            if (b >> k) & 1:
                product ^= a << k
        for k in range(2 * self.m - 2, self.m - 1, -1):
            if (product >> k) & 1:
                product ^= self.poly << (k - self.m)
        return product

    # polynomials over the field

    def poly_eval(self, p, x):
        result = 0
        for coefficient in reversed(p):
            result = self.mul(result, x) ^ coefficient
        return result

    def poly_mul(self, p, q):
        result = [0] * (len(p) + len(q) - 1)
        for i, a in enumerate(p):
            if a == 0:
                continue
            for j, b in enumerate(q):
                result[i + j] ^= self.mul(a, b)
        return result

    def poly_scale(self, p, a):
        return [self.mul(c, a) for c in p]

    def poly_add(self, p, q):
        length = max(len(p), len(q))
        return [(p[i] if i < len(p) else 0) ^ (q[i] if i < len(q) else 0)
                for i in range(length)]

    def poly_deriv(self, p):
        # characteristic 2: only odd powers survive
        return [p[i] if i % 2 == 1 else 0 for i in range(1, len(p))]

    def roots_at_powers(self, p, n):
        """Exponents i in 0..n-1 with p(alpha^-i) = 0, vectorised."""
        i = np.arange(n, dtype=np.int64)
        total = np.zeros(n, dtype=np.int64)
        for j, coefficient in enumerate(p):
            if coefficient == 0:
                continue
            exponent = (self.log[coefficient] - i * j) % self.order
            total ^= self.exp[exponent]
        return [int(k) for k in np.nonzero(total == 0)[0]]


def degree(p):
    for i in range(len(p) - 1, -1, -1):
        if p[i]:
            return i
    return -1


def trim(p):
    d = degree(p)
    return list(p[:d + 1]) if d >= 0 else [0]


INNER = Field(11, (1 << 11) | (1 << 2) | 1)
OUTER = Field(10, (1 << 10) | (1 << 3) | 1)
