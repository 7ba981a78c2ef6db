#!/usr/bin/env python3
"""Write the force pipeline's test vectors from the reference model.

Output, in tests/cases/pipe/ (or the folder given as the first argument):
  params.hex  word 0 is the batch count, then one word per batch:
              step[119:96] sigma[95:88] gamma[87:80] a_ij[79:0]
  pairs.hex   word 0 is the pair count, then one word per pair:
              reset[345:338] batch[337:330] gap[329:322] entry[321:318]
              slot[317:315] home[314:193] cand[192:71] force[62:0]
              (bits 70:63 are zero)
A pair with a nonzero reset field is preceded by that many cycles of reset,
which drops every pair still in the pipeline.
"""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import pfe_force as model  # noqa: E402

SEED = 20261223
PAIRS_PER_BATCH = 560
CUTOFF = model.CUTOFF
EXTREMES = (-32768, 32767)

random_source = random.Random(SEED)


def randint(low, high):
    return random_source.randint(low, high)


def choice(items):
    return random_source.choice(items)


# parameters
def batch_params(kind):
    if kind == "maximum":
        return dict(a_ij=[255] * 10, gamma=255, sigma=255, step=0xFFFFFF)
    if kind == "zero":
        return dict(a_ij=[0] * 10, gamma=0, sigma=0, step=0)
    if kind == "typical":
        return dict(a_ij=[25, 30, 40, 80, 25, 35, 60, 25, 50, 25], gamma=45, sigma=3, step=randint(0, 0xFFFFFF))
    return dict(
        a_ij=[randint(0, 255) for _ in range(10)],
        gamma=randint(0, 255),
        sigma=randint(0, 255),
        step=randint(0, 0xFFFFFF),
    )


# beads
def home_position():
    # Often near the ends of the 16-bit range, so differences wrap.
    if randint(0, 9) < 4:
        return [choice((randint(0, 5000), randint(60536, 65535))) for _ in range(3)]
    return [randint(0, 65535) for _ in range(3)]


def velocity():
    if randint(0, 9) < 4:
        return [choice(EXTREMES) for _ in range(3)]
    return [randint(-32768, 32767) for _ in range(3)]


def bead_id():
    pick = randint(0, 19)
    if pick == 0:
        return 0
    if pick == 1:
        return 0xFFFFFF
    return randint(0, 0xFFFFFF)


def bead(position, speed=None, identity=None, bead_type=None):
    return dict(
        pos=[p & 0xFFFF for p in position],
        vel=speed if speed is not None else velocity(),
        type=bead_type if bead_type is not None else randint(0, 3),
        id=identity if identity is not None else bead_id(),
    )


def offset_pair(offsets, home=None):
    if home is None:
        home = bead(home_position())
    cand = bead([h - o for h, o in zip(home["pos"], offsets)])
    if randint(0, 9) < 2:
        cand["id"] = home["id"]
    return home, cand


def shell_offsets(target):
    """Offsets with r squared within a few units of target."""
    while True:
        dx = randint(-4095, 4095)
        rest = target - dx * dx
        if rest < 0:
            continue
        dy = randint(-int(math.isqrt(rest)), int(math.isqrt(rest)))
        rest -= dy * dy
        dz = math.isqrt(rest) + randint(-1, 1)
        if abs(dz) > 4095:
            continue
        offsets = [dx, dy, dz * choice((-1, 1))]
        random_source.shuffle(offsets)
        return offsets


def opposed_velocities(home, cand):
    """Largest relative velocity, along the pair."""
    home["vel"] = [32767 if o >= 0 else -32768 for o in offsets_of(home, cand)]
    cand["vel"] = [-32768 if v > 0 else 32767 for v in home["vel"]]


def offsets_of(home, cand):
    return [model.axis_difference(h, c) for h, c in zip(home["pos"], cand["pos"])]


def random_pair():
    kind = randint(0, 99)
    if kind < 45:
        return offset_pair([randint(-4095, 4095) for _ in range(3)])
    if kind < 55:
        return offset_pair([randint(-4300, 4300) for _ in range(3)])
    if kind < 62:
        return bead(home_position()), bead(home_position())
    if kind < 74:
        return offset_pair(shell_offsets(model.CUTOFF_SQ + randint(-6, 6)))
    if kind < 84:
        boundary = randint(1, 31) << 19
        return offset_pair(shell_offsets(boundary + randint(-300, 300)))
    if kind < 88:
        home, cand = offset_pair([0, 0, 0])
        return home, cand
    if kind < 94:
        # Largest dissipative term, just above r^2 = 2^19.
        side = math.isqrt((1 << 19) // 3) + randint(0, 3)
        home, cand = offset_pair([side * choice((-1, 1)) for _ in range(3)])
        opposed_velocities(home, cand)
        return home, cand
    home, cand = offset_pair([randint(-4095, 4095) for _ in range(3)])
    opposed_velocities(home, cand)
    return home, cand


# rounding ties
def ties(home, cand, params):
    """Names of the rounding steps of model.pair_force that meet an exact tie."""
    d = offsets_of(home, cand)
    dv = [h - c for h, c in zip(home["vel"], cand["vel"])]
    r2 = sum(x * x for x in d)
    if r2 >= model.CUTOFF_SQ:
        return []
    found = []
    seg = (r2 >> 19) & 0x1F
    frac = (r2 >> 8) & 0x7FF
    if (model.WR_DLT[seg] * frac) & 0x7FF == 0x400:
        found.append("weight")
    wr = model.w_over_r(r2)
    if (wr * wr) & 0xFFF == 0x800:
        found.append("weight_square")
    wr2 = model.rne(wr * wr, 12)
    dot = sum(x * v for x, v in zip(d, dv))
    if dot & 0xFFFF == 0x8000:
        found.append("dot")
    dots = model.rne(dot, 16)
    if (params["gamma"] * wr2) & 0xFF == 0x80:
        found.append("gamma")
    gw = model.rne(params["gamma"] * wr2, 8)
    if (gw * dots) & 0xFF == 0x80:
        found.append("dissipative")
    theta = model.theta(params["step"], home["id"], cand["id"])
    if (params["sigma"] * theta) & 0xF == 0x8:
        found.append("sigma")
    sw = model.rne(params["sigma"] * theta, 4)
    if (sw * wr) & 0xFFF == 0x800:
        found.append("random")
    a_ij = params["a_ij"][model.type_pair(home["type"], cand["type"])]
    if (a_ij * wr) & 0xFF == 0x80:
        found.append("conservative")
    diss = model.rne(gw * dots, 8)
    rand = model.rne(sw * wr, 12)
    coef = model.rne(a_ij * wr, 8) - diss + rand
    if any((coef * x) & 0xFF == 0x80 for x in d):
        found.append("force")
    return found


def tie_pairs(params, per_kind, budget):
    """Pairs that meet each kind of tie, found by search, plus directed dot ties."""
    wanted = {}
    for _ in range(budget):
        home, cand = offset_pair([randint(-4095, 4095) for _ in range(3)])
        if randint(0, 1):
            home["vel"] = [choice(EXTREMES) for _ in range(3)]
        for name in ties(home, cand, params):
            kept = wanted.setdefault(name, [])
            if len(kept) < per_kind:
                kept.append((home, cand))
    for _ in range(per_kind):
        # d = (odd, 0, 0) and dv = (32768, 0, 0) make dot an odd multiple of 2^15.
        dx = randint(0, 2047) * 2 + 1
        home, cand = offset_pair([dx, 0, 0])
        home["vel"][0] = 16384
        cand["vel"][0] = -16384
        home["vel"][1] = cand["vel"][1]
        home["vel"][2] = cand["vel"][2]
        wanted.setdefault("dot", []).append((home, cand))
    pairs = [pair for kept in wanted.values() for pair in kept]
    random_source.shuffle(pairs)
    return pairs, {name: len(kept) for name, kept in wanted.items()}


def exact_offsets(low, high):
    """Offsets with r squared in low..high (a range of at most a few hundred)."""
    while True:
        dx = randint(-min(4095, math.isqrt(high)), min(4095, math.isqrt(high)))
        rest = high - dx * dx
        dy = randint(-math.isqrt(rest), math.isqrt(rest))
        rest -= dy * dy
        dz = math.isqrt(rest)
        if high - rest + dz * dz >= low and dz <= 4095:
            offsets = [dx, dy, dz * choice((-1, 1))]
            random_source.shuffle(offsets)
            return offsets


def weight_tie_pairs():
    """One pair for every table segment and fraction whose w/r rounding is a tie."""
    pairs = []
    for seg in range(32):
        for frac in range(2048):
            if (model.WR_DLT[seg] * frac) & 0x7FF == 0x400:
                low = (seg << 19) | (frac << 8)
                pairs.append(offset_pair(exact_offsets(low, low + 255)))
    return pairs


def exact_dot_pairs(count):
    """dot an odd multiple of 2^16, so dots is odd and exact."""
    pairs = []
    for _ in range(count):
        axis = randint(0, 2)
        offsets = [0, 0, 0]
        offsets[axis] = (randint(0, 1023) * 2 + 1) * 2 * choice((-1, 1))
        home, cand = offset_pair(offsets)
        home["vel"] = list(cand["vel"])
        home["vel"][axis] = choice((16384, -16384))
        cand["vel"][axis] = -home["vel"][axis]
        pairs.append((home, cand))
    return pairs


def type_sweep():
    pairs = []
    for home_type in range(4):
        for cand_type in range(4):
            home, cand = offset_pair([randint(-2000, 2000) for _ in range(3)])
            home["type"] = home_type
            cand["type"] = cand_type
            pairs.append((home, cand))
    return pairs


# issue pattern
def gap():
    pick = randint(0, 99)
    if pick < 55:
        return 0
    if pick < 90:
        return randint(1, 6)
    if pick < 98:
        return randint(7, 30)
    return randint(31, 60)


def pack_bead(record):
    word = 0
    for axis in range(3):
        word |= (record["pos"][axis] & 0xFFFF) << (16 * axis)
        word |= (record["vel"][axis] & 0xFFFF) << (48 + 16 * axis)
    word |= (record["type"] & 0x3) << 96
    word |= (record["id"] & 0xFFFFFF) << 98
    return word


def pack_params(params):
    word = 0
    for index, value in enumerate(params["a_ij"]):
        word |= value << (8 * index)
    word |= params["gamma"] << 80
    word |= params["sigma"] << 88
    word |= params["step"] << 96
    return word


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases", "pipe")
    os.makedirs(folder, exist_ok=True)

    kinds = ["maximum", "typical", "random", "random", "zero", "random", "random", "random", "maximum"]
    batches = [batch_params(kind) for kind in kinds]
    records = []
    tie_counts = {}
    resets = 0
    nonzero = 0
    cut = 0

    for number, params in enumerate(batches):
        pairs = [random_pair() for _ in range(PAIRS_PER_BATCH)]
        pairs += type_sweep()
        if number in (0, 1, 3):
            found, counts = tie_pairs(params, per_kind=12, budget=30000)
            pairs += found
            for name, count in counts.items():
                tie_counts[name] = tie_counts.get(name, 0) + count
        if number == 1:
            found = weight_tie_pairs()
            pairs += found
            tie_counts["weight"] = tie_counts.get("weight", 0) + len(found)
        if number in (2, 6):
            pairs += exact_dot_pairs(20)
        random_source.shuffle(pairs)

        for index, (home, cand) in enumerate(pairs):
            force = model.pair_force(home, cand, params)
            reset = 0
            if index > 20 and randint(0, 199) == 0:
                reset = choice((1, 2, 3, 8, 16))
                resets += 1
            if force != (0, 0, 0):
                nonzero += 1
            r2 = sum(x * x for x in offsets_of(home, cand))
            if r2 < model.CUTOFF_SQ:
                cut += 1
            word = model.pack_force(force)
            word |= pack_bead(cand) << 71
            word |= pack_bead(home) << 193
            word |= randint(0, 7) << 315
            word |= randint(0, 15) << 318
            word |= gap() << 322
            word |= number << 330
            word |= reset << 338
            records.append(word)

    with open(os.path.join(folder, "params.hex"), "w") as handle:
        handle.write("// Generated by tests/pipe/gen_vectors.py from model/pfe_force.py; do not edit\n")
        handle.write(f"{len(batches):030x}\n")
        for params in batches:
            handle.write(f"{pack_params(params):030x}\n")

    with open(os.path.join(folder, "pairs.hex"), "w") as handle:
        handle.write("// Generated by tests/pipe/gen_vectors.py from model/pfe_force.py; do not edit\n")
        handle.write(f"{len(records):088x}\n")
        for word in records:
            handle.write(f"{word:088x}\n")

    print(f"{len(records)} pairs in {len(batches)} batches, {cut} inside the cutoff, "
          f"{nonzero} with a nonzero force, {resets} resets")
    print("ties: " + ", ".join(f"{name} {count}" for name, count in sorted(tie_counts.items())))


if __name__ == "__main__":
    main()
