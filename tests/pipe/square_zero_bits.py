#!/usr/bin/env python3
"""Carry-save bits of pfe_square_csa that are zero for every operand value.

Follows the module's row merging and 3:2 levels exactly, runs every operand
value, and prints the ZERO parameter for each square of the force pipeline.
The product test (tests/pipe/mul_check.sh) then checks the module with it.
"""


def square_zero(width, signed, word):
    mask = (1 << word) - 1
    magnitude_width = width - 1 if signed else width

    def row_top(row):
        return 2 * row if row == magnitude_width - 1 else row + magnitude_width

    tops = []
    merged_of = []
    for row in range(magnitude_width):
        place = next((index for index, top in enumerate(tops) if top < 2 * row), len(tops))
        if place == len(tops):
            tops.append(0)
        tops[place] = row_top(row)
        merged_of.append(place)
    merged = len(tops)
    rows = merged + (1 if signed else 0)

    def rows_after(levels):
        count = rows
        for _ in range(levels):
            count -= count // 3
        return count

    levels = 0
    while rows_after(levels) > 2:
        levels += 1

    def reduce(values, combine):
        for level in range(levels):
            count = rows_after(level)
            groups = count // 3
            following = list(values)
            for group in range(groups):
                x, y, z = values[3 * group:3 * group + 3]
                following[2 * group], following[2 * group + 1] = combine(x, y, z)
            for row in range(3 * groups, count):
                following[row - groups] = values[row]
            values = following
        return values[0], values[1]

    def compress(x, y, z):
        return x ^ y ^ z, (((x & y) | (x & z) | (y & z)) << 1) & mask

    live = [0] * rows
    for row in range(magnitude_width):
        for bit in range(2 * row, row_top(row) + 1):
            if bit != 2 * row + 1 and bit < word:
                live[merged_of[row]] |= 1 << bit
    if signed:
        live[rows - 1] = (1 << (magnitude_width + 1)) - 1
    live_sum, live_carry = reduce(live, lambda x, y, z: (x | y | z, (((x & y) | (x & z) | (y & z)) << 1) & mask))

    seen_sum = 0
    seen_carry = 0
    for value in range(1 << width):
        operand = value - (1 << width) if signed and value >> (width - 1) else value
        sign = 1 if operand < 0 else 0
        magnitude = (value ^ (((1 << magnitude_width) - 1) if sign else 0)) & ((1 << magnitude_width) - 1)
        words = [0] * rows
        for row in range(magnitude_width):
            if magnitude >> row & 1:
                words[merged_of[row]] |= ((magnitude >> (row + 1)) << (2 * row + 2) | 1 << (2 * row)) & mask
        if signed and sign:
            words[rows - 1] = (magnitude << 1) | 1
        total_sum, total_carry = reduce(words, compress)
        assert (total_sum + total_carry) & mask == (operand * operand) & mask
        seen_sum |= total_sum
        seen_carry |= total_carry
    return live_sum & ~seen_sum, live_carry & ~seen_carry


def main():
    for name, width, signed, word in (("d^2", 13, True, 26), ("(w/r)^2", 15, False, 29)):
        zero_sum, zero_carry = square_zero(width, signed, word)
        print(f"{name}: ZERO = {{{word}'h{zero_carry:x}, {word}'h{zero_sum:x}}}")


if __name__ == "__main__":
    main()
