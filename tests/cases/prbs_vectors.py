#!/usr/bin/env python3
import pathlib

POLYS = [(7, [7, 6]), (9, [9, 5]), (13, [13, 12, 2, 1]), (15, [15, 14]), (31, [31, 28])]
SEED = 0x4D2B5E17
OFFSETS = ["0", "1", "period-1", "2^32-1", "12345"]


def bits_after(length, delays, state, count):
    history = [(state >> k) & 1 for k in range(length)][::-1]  # oldest first
    out = []
    for _ in range(count):
        bit = 0
        for d in delays:
            bit ^= history[-d]
        history.append(bit)
        out.append(bit)
    return out


def step_state(length, delays, state, steps):
    history = [(state >> k) & 1 for k in range(length)][::-1]
    for _ in range(steps):
        bit = 0
        for d in delays:
            bit ^= history[-d]
        history.append(bit)
    recent = history[-length:][::-1]
    return sum(b << k for k, b in enumerate(recent))


def poly_mod(a, m):
    top = m.bit_length() - 1
    while a.bit_length() - 1 >= top:
        a ^= m << (a.bit_length() - 1 - top)
    return a


def poly_mulmod(a, b, m):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a = poly_mod(a << 1, m)
    return poly_mod(result, m)


# The jump reduces z^offset modulo the characteristic polynomial, which keeps
# these answers independent of the model's matrix squaring.
def jump(length, delays, state, offset):
    charpoly = 1 << length
    for d in delays:
        charpoly |= 1 << (length - d)
    remainder, base, exponent = 1, 0b10, offset
    while exponent:
        if exponent & 1:
            remainder = poly_mulmod(remainder, base, charpoly)
        base = poly_mulmod(base, base, charpoly)
        exponent >>= 1
    result = 0
    for i in range(length):
        if (remainder >> i) & 1:
            result ^= step_state(length, delays, state, i)
    return result


def main():
    lines = []
    for poly, (length, delays) in enumerate(POLYS):
        mask = (1 << length) - 1
        seed = SEED & mask
        period = mask
        stream = bits_after(length, delays, seed, 384)
        for w in range(2):
            word = sum(b << j for j, b in enumerate(stream[192 * w:192 * (w + 1)]))
            lines.append(f"{word:048x}  // poly {poly} word {w}")
        values = [0, 1, period - 1, (1 << 32) - 1, 12345]
        for name, offset in zip(OFFSETS, values):
            state = jump(length, delays, seed, offset)
            if offset < 20000:
                assert state == step_state(length, delays, seed, offset)
            lines.append(f"{state:048x}  // poly {poly} offset {name}")
    path = pathlib.Path(__file__).with_name("prbs_vectors.hex")
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
