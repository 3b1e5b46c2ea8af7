"""Derives the composite-field constants of the AES round unit and checks them against the RTL."""
import re
import sys
from pathlib import Path

from aes_golden import SBOX, multiply

NORM_SCALE = 0xB      # y^2 = y + 0xB over GF(2^4) modulo x^4 + x + 1
BASIS_ROOT = 0x58     # image of the AES generator x in the composite field


def multiply4(a, b):
    product = 0
    for bit in range(4):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(7, 3, -1):
        if product >> bit & 1:
            product ^= 0x13 << (bit - 4)
    return product


def multiply_field(p, q):
    a, b, c, d = p >> 4, p & 15, q >> 4, q & 15
    ac = multiply4(a, c)
    return (ac ^ multiply4(a, d) ^ multiply4(b, c)) << 4 | (multiply4(ac, NORM_SCALE) ^ multiply4(b, d))


def invert_field(p):
    a, b = p >> 4, p & 15
    norm = multiply4(multiply4(a, a), NORM_SCALE) ^ multiply4(a, b) ^ multiply4(b, b)
    norm_inverse = next((x for x in range(16) if multiply4(norm, x) == 1), 0)
    return multiply4(a, norm_inverse) << 4 | multiply4(a ^ b, norm_inverse)


powers = [1]
for _ in range(7):
    powers.append(multiply_field(powers[-1], BASIS_ROOT))


def to_field(x):
    value = 0
    for bit in range(8):
        if x >> bit & 1:
            value ^= powers[bit]
    return value


FROM = {to_field(x): x for x in range(256)}


def _linear(x):
    """Linear part of the S-box affine map."""
    result = 0
    for shift in range(5):
        result ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
    return result


def matrix(function):
    rows = [sum(((function(1 << j) >> i) & 1) << j for j in range(8)) for i in range(8)]
    return "".join(f"{row:02x}" for row in reversed(rows))


def constants():
    values = {
        "MIX1": matrix(lambda v: to_field(_linear(FROM[v]))),
        "MIX2": matrix(lambda v: to_field(multiply(2, _linear(FROM[v])))),
        "MIX3": matrix(lambda v: to_field(multiply(3, _linear(FROM[v])))),
        "AFFINE": f"{to_field(0x63):02x}",
        "TO_FIELD": matrix(to_field),
        "FROM_FIELD": matrix(lambda v: FROM[v]),
    }
    rounds = [1]
    for _ in range(9):
        rounds.append(multiply(rounds[-1], 2))
    values["FIELD_CONSTANTS"] = "".join(f"{to_field(c):02x}" for c in reversed(rounds))
    return values


def main():
    assert len(FROM) == 256
    for x in range(256):
        assert to_field(SBOX[x]) == to_field(_linear(FROM[invert_field(to_field(x))])) ^ to_field(0x63)
    text = "".join(Path(name).read_text() for name in sys.argv[1:])
    errors = 0
    for name, value in constants().items():
        found = re.search(rf"localparam logic \[\d+:0\]\s+{name} = \d+'h([0-9a-f]+);", text)
        if not found or found.group(1) != value:
            print(f"FAIL {name}: RTL {found.group(1) if found else None}, derived {value}")
            errors += 1
    print("field constants match" if errors == 0 else f"{errors} constants differ")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
