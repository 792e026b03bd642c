#!/usr/bin/env python3

AES_POLY = 0x11B   # x^8 + x^4 + x^3 + x + 1
GF16_POLY = 0x13   # x^4 + x + 1
NU = 0x9           # y^2 + y + nu over GF(2^4), nu = x^3 + 1
AFFINE_CONSTANT = 0x63


def gf16_mul(a, b):
    product = 0
    for bit in range(4):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in (7, 6, 5, 4):
        if (product >> bit) & 1:
            product ^= GF16_POLY << (bit - 4)
    return product


def gf256_mul(a, b):
    product = 0
    for bit in range(8):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(14, 7, -1):
        if (product >> bit) & 1:
            product ^= AES_POLY << (bit - 8)
    return product


def composite_mul(a, b):
    # Element = high * y + low, with y^2 = y + nu.
    a_high, a_low = a >> 4, a & 15
    b_high, b_low = b >> 4, b & 15
    high_high = gf16_mul(a_high, b_high)
    high = high_high ^ gf16_mul(a_high, b_low) ^ gf16_mul(a_low, b_high)
    low = gf16_mul(high_high, NU) ^ gf16_mul(a_low, b_low)
    return (high << 4) | low


def composite_power(a, exponent):
    result = 1
    for _ in range(exponent):
        result = composite_mul(result, a)
    return result


def check_nu():
    for y in range(16):
        if gf16_mul(y, y) ^ y == NU:
            raise SystemExit(f"y^2 + y + {NU:#x} has the root {y:#x} in GF(2^4)")


def aes_poly_roots():
    roots = []
    for alpha in range(256):
        value = 0
        for bit in range(9):
            if (AES_POLY >> bit) & 1:
                value ^= composite_power(alpha, bit)
        if value == 0:
            roots.append(alpha)
    return roots


def matrix_apply(columns, value):
    result = 0
    for bit in range(8):
        if (value >> bit) & 1:
            result ^= columns[bit]
    return result


def matrix_inverse(columns):
    table = {matrix_apply(columns, value): value for value in range(256)}
    if len(table) != 256:
        raise SystemExit("basis change is singular")
    return [table[1 << bit] for bit in range(8)]


def affine_columns():
    columns = []
    for bit in range(8):
        column = 0
        for shift in (0, 4, 5, 6, 7):
            column |= 1 << ((bit - shift) % 8)
        columns.append(column)
    return columns


def compose(outer, inner):
    return [matrix_apply(outer, inner[bit]) for bit in range(8)]


def rows_of(columns):
    rows = []
    for out_bit in range(8):
        rows.append([bit for bit in range(8) if (columns[bit] >> out_bit) & 1])
    return rows


def weight(columns):
    return sum(len(row) for row in rows_of(columns))


def gf256_inverse(value):
    for candidate in range(1, 256):
        if gf256_mul(value, candidate) == 1:
            return candidate
    return 0


def composite_inverse(value):
    high, low = value >> 4, value & 15
    total = high ^ low
    delta = gf16_mul(total, low) ^ gf16_mul(gf16_mul(high, high), NU)
    delta_inverse = next((c for c in range(16) if gf16_mul(delta, c) == 1), 0)
    return (gf16_mul(high, delta_inverse) << 4) | gf16_mul(total, delta_inverse)


def main():
    check_nu()
    roots = aes_poly_roots()
    if len(roots) != 8:
        raise SystemExit(f"expected 8 roots, found {len(roots)}")

    # Pick the root with the fewest XOR inputs over both matrices.
    candidates = []
    for alpha in roots:
        to_composite = [composite_power(alpha, bit) for bit in range(8)]
        output = compose(affine_columns(), matrix_inverse(to_composite))
        candidates.append((weight(to_composite) + weight(output), alpha, to_composite, output))
    candidates.sort()
    _, alpha, to_composite, output = candidates[0]

    for value in range(256):
        expected = matrix_apply(affine_columns(), gf256_inverse(value)) ^ AFFINE_CONSTANT
        mapped = composite_inverse(matrix_apply(to_composite, value))
        if matrix_apply(output, mapped) ^ AFFINE_CONSTANT != expected:
            raise SystemExit(f"S-box mismatch at {value:#04x}")

    print(f"roots of x^8+x^4+x^3+x+1 in GF((2^4)^2): {' '.join(f'{r:02x}' for r in roots)}")
    print(f"chosen root alpha = {alpha:02x}, x^i maps to alpha^i")
    print("to composite (out bit: input bits):")
    for out_bit, row in enumerate(rows_of(to_composite)):
        print(f"  {out_bit}: {' '.join(str(bit) for bit in row)}")
    print("inverse map and affine (out bit: input bits), then xor 8'h63:")
    for out_bit, row in enumerate(rows_of(output)):
        print(f"  {out_bit}: {' '.join(str(bit) for bit in row)}")
    print("all 256 inputs match the GF(2^8) definition")


if __name__ == "__main__":
    main()
