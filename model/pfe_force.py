"""Bit-exact pair force of the Elvan-PFE force pipeline.

Every integer step below is the one the RTL performs. The RTL matches this
function bit for bit; the plan, section Force arithmetic, explains the widths.
"""

import math

MASK32 = 0xFFFFFFFF
CUTOFF = 4096
CUTOFF_SQ = 1 << 24
FORCE_BITS = 21


def rne(value, shift):
    """Round value / 2**shift to the nearest integer, ties to even."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


def wrap(value, bits):
    """Two's complement wrap to the given width, as a Python int."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def axis_difference(home, cand):
    """Position difference modulo 65,536, read as signed 16 bits."""
    return wrap(home - cand, 16)


def coarse_match(home_pos, cand_pos):
    """Coarse distance test of the match units: every axis within one cutoff."""
    return all(abs(axis_difference(h, c)) < CUTOFF for h, c in zip(home_pos, cand_pos))


# w/r table, 32 segments on r squared (u = r^2 / rc^2)
def _w_over_r(u):
    root = math.sqrt(u)
    return (1.0 - root) / root


def _q12(x):
    return int(round(x * 4096.0))


def build_wr_table():
    """BASE and DLT per segment, Q4.12 unsigned.

    Segment s covers u in [s/32, (s+1)/32). Segment 0 is held at the value of
    u = 1/32, because w/r grows without bound as r goes to zero.
    """
    base = []
    delta = []
    for seg in range(32):
        start = _q12(_w_over_r(max(seg, 1) / 32.0))
        end = _q12(_w_over_r((seg + 1) / 32.0)) if seg + 1 < 32 else 0
        base.append(start)
        delta.append(0 if seg == 0 else start - end)
    return base, delta


WR_BASE, WR_DLT = build_wr_table()


def w_over_r(r2):
    """Interpolated w/r, Q4.12, for r2 below CUTOFF_SQ."""
    seg = (r2 >> 19) & 0x1F
    frac = (r2 >> 8) & 0x7FF
    return WR_BASE[seg] - rne(WR_DLT[seg] * frac, 11)


# random term
def _rotl(x, n):
    return ((x << n) | (x >> (32 - n))) & MASK32


HASH_ROUNDS = 4
HASH_A = 0x9E3779B9
HASH_B = 0x85EBCA6B
HASH_C = 0xC2B2AE35


def pair_hash(step, id_a, id_b):
    """32-bit hash of the step and both IDs, symmetric in the IDs.

    Each half round is one pipeline stage in the RTL (one 32-bit add).
    """
    low = min(id_a, id_b)
    high = max(id_a, id_b)
    a = low ^ HASH_A
    b = high ^ HASH_B
    c = (step & 0xFFFFFF) ^ HASH_C
    for _ in range(HASH_ROUNDS):
        a = (a + b) & MASK32
        c = _rotl(c ^ a, 16)
        b = (b + c) & MASK32
        a = _rotl(a ^ b, 12)
    return c


def theta(step, id_a, id_b):
    """Random variable, signed 12 bits, uniform over -2048..2047."""
    return wrap(pair_hash(step, id_a, id_b), 12)


# type pairs 00 01 02 03 11 12 13 22 23 33
def type_pair(type_a, type_b):
    low = min(type_a, type_b)
    high = max(type_a, type_b)
    return (0, 4, 7, 9)[low] + high - low


def pair_force(home, cand, params):
    """Force on the home bead from the candidate, 3 x 21-bit wrapped.

    home and cand are dicts with pos (3 x u16), vel (3 x s16), type, id.
    params has a_ij (10 x u8), gamma (u8), sigma (u8) and step (u24).
    The candidate takes the negated force.
    """
    d = [axis_difference(h, c) for h, c in zip(home["pos"], cand["pos"])]
    dv = [h - c for h, c in zip(home["vel"], cand["vel"])]

    # r squared and the fine cutoff
    r2 = d[0] * d[0] + d[1] * d[1] + d[2] * d[2]
    if r2 >= CUTOFF_SQ:
        return (0, 0, 0)

    # weight, Q4.12
    wr = w_over_r(r2)
    wr2 = rne(wr * wr, 12)

    # relative velocity along the pair
    dot = d[0] * dv[0] + d[1] * dv[1] + d[2] * dv[2]
    dots = rne(dot, 16)

    # scalar coefficient, Q4
    a_ij = params["a_ij"][type_pair(home["type"], cand["type"])]
    cons = rne(a_ij * wr, 8)
    gw = rne(params["gamma"] * wr2, 8)
    diss = rne(gw * dots, 8)
    sw = rne(params["sigma"] * theta(params["step"], home["id"], cand["id"]), 4)
    rand = rne(sw * wr, 12)
    coef = cons - diss + rand

    return tuple(wrap(rne(coef * axis, 8), FORCE_BITS) for axis in d)


def add_force(a, b):
    return tuple(wrap(x + y, FORCE_BITS) for x, y in zip(a, b))


def neg_force(a):
    return tuple(wrap(-x, FORCE_BITS) for x in a)


def pack_force(force):
    """63-bit packed force: fx in bits 20:0, fy in 41:21, fz in 62:42."""
    word = 0
    for axis, value in enumerate(force):
        word |= (value & ((1 << FORCE_BITS) - 1)) << (FORCE_BITS * axis)
    return word


def unpack_force(word):
    return tuple(wrap(word >> (FORCE_BITS * axis), FORCE_BITS) for axis in range(3))
