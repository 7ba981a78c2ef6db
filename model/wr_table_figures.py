#!/usr/bin/env python3
"""Figures of the w/r table: BASE and DLT ranges and the interpolation error.

Prints a reStructuredText table for the plan (Force arithmetic), the bounds of
the intermediate values of pairs inside the cutoff, and the largest force
component that one pair can give. Run from the repository root:
python3 model/wr_table_figures.py
"""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pfe_force import CUTOFF_SQ, WR_BASE, WR_DLT, rne, w_over_r  # noqa: E402

SEGMENTS = 32
SEGMENT_R2 = CUTOFF_SQ // SEGMENTS
FRACTION_STEP = 256
LSB = 4096.0


def exact(r2):
    root = math.sqrt(r2 / CUTOFF_SQ)
    return (1.0 - root) / root


def segment_error(segment):
    """Largest |table - exact| over a segment, in Q4.12 LSBs, and its r squared.

    The table value is constant over each run of 256 r squared values (bits 7:0
    are not used) and the exact curve falls monotonically, so the largest error
    of a run is at one of its two ends.
    """
    worst = 0.0
    worst_r2 = None
    first = segment * SEGMENT_R2
    for start in range(first, first + SEGMENT_R2, FRACTION_STEP):
        table = w_over_r(start)
        for r2 in (start, start + FRACTION_STEP - 1):
            if r2 == 0:
                continue
            error = abs(table - exact(r2) * LSB)
            if error > worst:
                worst = error
                worst_r2 = r2
    return worst, worst_r2


def inside_cutoff_bounds():
    """Upper bounds of the intermediates over every pair inside the fine cutoff.

    Every coefficient is 255 and theta is -2,048. For each run of 256 r squared
    values the table output is constant, and the dot product is bounded by
    65,535 x (|dx| + |dy| + |dz|) <= 65,535 x sqrt(3 r2) at the run's top.
    """
    bounds = {}

    def keep(name, value, r2):
        if abs(value) > bounds.get(name, (0, 0))[0]:
            bounds[name] = (abs(value), r2)

    for r2 in range(0, CUTOFF_SQ, FRACTION_STEP):
        top = r2 + FRACTION_STEP - 1
        wr = w_over_r(r2)
        dot = math.floor(65535 * math.sqrt(3 * top))
        dots = rne(dot, 16)
        gw = rne(255 * rne(wr * wr, 12), 8)
        dissipative = gw * dots
        random_product = 32640 * wr
        coefficient = rne(255 * wr, 8) + rne(dissipative, 8) + rne(random_product, 12)
        keep("dot", dot, r2)
        keep("dots", dots, r2)
        keep("gw x dots", dissipative, r2)
        keep("diss", rne(dissipative, 8), r2)
        keep("sw x wr", random_product, r2)
        keep("rand", rne(random_product, 12), r2)
        keep("coef", coefficient, r2)
        keep("coef x d", math.floor(coefficient * math.sqrt(top)), r2)
    return bounds


def largest_force():
    """Largest |fx| of one pair, over d = (a, b, b) on a 4-unit grid.

    Every coefficient is 255, theta is -2,048 and the velocities are full scale
    and opposite along every axis, which makes the dissipative and random terms
    add. The search follows the model's steps for that case.
    """
    worst = (0, 0, 0)
    for a in range(4, 4096, 4):
        for b in range(0, a + 1, 4):
            r2 = a * a + 2 * b * b
            if r2 >= CUTOFF_SQ:
                break
            wr = w_over_r(r2)
            wr2 = rne(wr * wr, 12)
            dots = rne((a + 2 * b) * 65535, 16)
            cons = rne(255 * wr, 8)
            diss = rne(rne(255 * wr2, 8) * dots, 8)
            rand = rne(rne(255 * -2048, 4) * wr, 12)
            force = abs(rne((cons - diss + rand) * a, 8))
            if force > worst[0]:
                worst = (force, a, b)
    return worst


def main():
    rule = "=======  ================  ======  =====  =========  =======  ========"
    print(rule)
    print("segment  u = r^2 / rc^2    BASE    DLT    max error  at r     relative")
    print("                                          (LSB)      (rc)")
    print(rule)
    worst_overall = (0.0, None)
    for segment in range(SEGMENTS):
        low = segment / SEGMENTS
        high = (segment + 1) / SEGMENTS
        if segment == 0:
            print(f"{segment:<7d}  [{low:.4f}, {high:.4f})  {WR_BASE[0]:<6d}  {WR_DLT[0]:<5d}  "
                  f"{'held':<9s}  {'-':<7s}  -")
            continue
        error, r2 = segment_error(segment)
        radius = math.sqrt(r2 / CUTOFF_SQ)
        value = exact(r2) * LSB
        print(f"{segment:<7d}  [{low:.4f}, {high:.4f})  {WR_BASE[segment]:<6d}  {WR_DLT[segment]:<5d}  "
              f"{error:<9.1f}  {radius:<7.4f}  {error / value:.2%}")
        if error > worst_overall[0]:
            worst_overall = (error, segment)
    print(rule)
    print()

    base_used = WR_BASE
    delta_used = WR_DLT[1:]
    print(f"BASE range: {min(base_used)} to {max(base_used)} "
          f"({max(base_used).bit_length()} bits unsigned, Q4.12)")
    print(f"DLT range (segments 1 to 31): {min(delta_used)} to {max(delta_used)} "
          f"({max(delta_used).bit_length()} bits unsigned)")
    print(f"Segment 0 holds w/r = {WR_BASE[0] / LSB:.4f} (u = 1/32, r = {math.sqrt(1 / 32):.4f} rc)")
    print(f"Largest error: {worst_overall[0]:.1f} LSB in segment {worst_overall[1]}")

    print()
    print("Bounds inside the cutoff (magnitude, bits, r where reached):")
    for name, (value, r2) in inside_cutoff_bounds().items():
        print(f"  {name:<10s} {value:>13,d}  {value.bit_length():>2d} bits  r = {math.sqrt(r2) / 4096:.3f} rc")
    print()

    force, a, b = largest_force()
    radius = math.sqrt(a * a + 2 * b * b) / 4096
    print(f"Largest force component of one pair: {force} at d = ({a}, {b}, {b}), "
          f"r = {radius:.3f} rc (21-bit range: {(1 << 20) - 1})")


if __name__ == "__main__":
    main()
