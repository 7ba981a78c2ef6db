"""Self-test of the reference model and the slot cycle model."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pfe_force
import pfe_model as m
import slot_cycle_model as cycle_model

FORCE_MODULUS = 1 << pfe_force.FORCE_BITS
PARAMS = m.Params(a_ij=[25, 30, 35, 40, 25, 30, 35, 25, 30, 25], gamma=45, sigma=48, step=0x123456)


def bead(x, y, z, index=0, vel=(0, 0, 0), type=0, tag=0):
    return m.Bead(pos=(x, y, z), vel=vel, type=type, id=0x100 + index, tag=tag)


def random_beads(rng, count, base_id, spread=10000):
    beads = []
    for number in range(count):
        beads.append(
            m.Bead(
                pos=tuple(rng.randrange(spread) for _ in range(3)),
                vel=tuple(rng.randrange(-4000, 4000) for _ in range(3)),
                type=rng.randrange(4),
                id=base_id + number,
                tag=rng.randrange(16),
            )
        )
    return beads


# checks, each seen to fail on a bad input below
def check_newton(result):
    """Every pair adds F and -F, so every component sums to 0 modulo 2^21."""
    for axis in range(3):
        total = sum(force[axis] for force in result.home_forces + result.halo_forces)
        assert total % FORCE_MODULUS == 0, f"axis {axis} sums to {total}"


def check_merge(home_beads, halo_beads, params, result):
    """Tile records of every batch, merged by index, give the step's forces."""
    store = [m.ZERO_FORCE] * (m.HALO_BASE + m.MAX_HALO)
    pairs = 0
    for batch in range(m.batches(len(home_beads))):
        for tile in range(m.NUM_TILES):
            for record in m.tile_returns(home_beads, halo_beads, params, batch, tile):
                store[record.index] = pfe_force.add_force(store[record.index], record.force)
                pairs += record.pairs
    home = store[: len(home_beads)]
    halo = store[m.HALO_BASE : m.HALO_BASE + len(halo_beads)]
    assert home == result.home_forces
    assert halo == result.halo_forces
    assert pairs == result.pairs


# record formats
def test_bead_fields():
    record = m.Bead(pos=(0x1234, 0xFFFF, 0), vel=(-1, 0x7FFF, -0x8000), type=2, id=0xABCDEF)
    word = m.pack_bead(record)
    assert word & 0xFFFF == 0x1234
    assert (word >> 16) & 0xFFFF == 0xFFFF
    assert (word >> 48) & 0xFFFF == 0xFFFF
    assert (word >> 64) & 0xFFFF == 0x7FFF
    assert (word >> 80) & 0xFFFF == 0x8000
    assert (word >> 96) & 0x3 == 2
    assert word >> 98 == 0xABCDEF
    assert m.unpack_bead(word) == record


def test_words_and_flits():
    record = bead(1, 2, 3, index=5, tag=9)
    assert m.home_record(record) >> 122 == 0
    flit = m.halo_flit(record)
    assert flit >> 126 == 0b01
    assert (flit >> 122) & 0xF == 9
    assert flit & ((1 << 122) - 1) == m.pack_bead(record)

    force = (-1, 5, -(1 << 20))
    flit = m.force_flit(force, 0x123456, 0xA)
    assert flit >> 126 == 0b10
    assert (flit >> 87) & ((1 << 35) - 1) == 0
    assert m.parse_force_flit(flit) == (force, 0x123456, 0xA)

    word = m.home_force_word(force, 0x654321, 1023)
    assert word >> 126 == 0b11
    assert (word >> 98) & ((1 << 28) - 1) == 0
    assert m.parse_home_force_word(word) == (force, 0x654321, 1023)


def test_param_field():
    word = m.param_field(PARAMS)
    assert word & 0xFF == 25
    assert (word >> 72) & 0xFF == 25
    assert (word >> 80) & 0xFF == 45
    assert (word >> 88) & 0xFF == 48
    assert (word >> 96) & 0xFFFFFF == 0x123456
    assert m.unpack_param_field(word) == PARAMS


def test_batches():
    assert [m.batches(n) for n in (0, 1, 127, 128, 129, 1000, 1024)] == [0, 1, 1, 1, 2, 8, 8]


# pair force
def test_hand_computed_force():
    # u = 1/4 is segment 8 at fraction 0, where w/r = 1.0 (4096 in Q4.12)
    params = m.Params(a_ij=[25] * 10, gamma=0, sigma=0, step=0)
    home = bead(12048, 5000, 5000, index=0)
    cand = bead(10000, 5000, 5000, index=1)
    result = m.run_step([home, cand], [], params)
    assert result.home_forces == [(3200, 0, 0), (-3200, 0, 0)]
    assert result.pairs == 1


def test_hash_symmetric_in_ids():
    rng = random.Random(2)
    for _ in range(200):
        step = rng.randrange(1 << 24)
        first = rng.randrange(1 << 24)
        second = rng.randrange(1 << 24)
        assert pfe_force.pair_hash(step, first, second) == pfe_force.pair_hash(step, second, first)
        assert pfe_force.theta(step, first, second) == pfe_force.theta(step, second, first)


def test_force_antisymmetric():
    rng = random.Random(3)
    params = PARAMS.as_dict()
    for first, second in zip(random_beads(rng, 200, 0, 3000), random_beads(rng, 200, 500, 3000)):
        forward = pfe_force.pair_force(first.as_dict(), second.as_dict(), params)
        backward = pfe_force.pair_force(second.as_dict(), first.as_dict(), params)
        assert forward == pfe_force.neg_force(backward)


def test_pair_once():
    home = [bead(5000, 5000, 5000, 0), bead(5500, 5000, 5000, 1), bead(5000, 5600, 5000, 2)]
    halo = [bead(5000, 5000, 5700, 3)]
    result = m.run_step(home, halo, PARAMS)
    assert result.pairs == 3 + 3

    # batch 0 streams home candidates from index 1; each pairs with the lower entries
    records = m.tile_returns(home, halo, PARAMS, 0, 0)
    partials = {record.index: record.pairs for record in records if record.kind == m.RT_PARTIAL}
    assert partials == {1: 1, 2: 2, 1024: 3}
    assert [record.index for record in records if record.kind == m.RT_UNLOAD] == [0, 1, 2]


def test_pair_once_across_batches():
    # bead 0 and bead 200 meet only in batch 0, as entry 0 and candidate 200
    home = [bead(9000, 9000, 9000, 0)] + [bead(60000, 60000, 60000, n) for n in range(1, 200)]
    home.append(bead(9300, 9000, 9000, 200))
    result = m.run_step(home, [], PARAMS)
    far_pairs = 199 * 198 // 2
    assert result.pairs == 1 + far_pairs
    check_merge(home, [], PARAMS, result)


def test_wrap_on_each_axis():
    for axis in range(3):
        near = [5000, 5000, 5000]
        far = [5000, 5000, 5000]
        near[axis] = 100
        far[axis] = 65500
        wrapped = m.run_step([bead(*near, index=0, vel=(10, -20, 30))], [bead(*far, index=1)], PARAMS)

        # the same pair shifted by 136 units on that axis, with no wrap
        near[axis] = 236
        far[axis] = 100
        plain = m.run_step([bead(*near, index=0, vel=(10, -20, 30))], [bead(*far, index=1)], PARAMS)

        assert wrapped.pairs == 1
        assert wrapped.home_forces == plain.home_forces
        assert wrapped.halo_forces == plain.halo_forces

        # repulsive across the boundary without the random term
        calm = m.Params(a_ij=[25] * 10, gamma=0, sigma=0, step=0)
        near[axis] = 100
        far[axis] = 65500
        repulsed = m.run_step([bead(*near, index=0)], [bead(*far, index=1)], calm)
        assert repulsed.home_forces[0][axis] > 0
        assert repulsed.halo_forces[0][axis] < 0


def test_coarse_match_edge():
    home = [bead(10000, 10000, 10000, 0)]
    inside = bead(10000 + 4095, 10000, 10000, 1)
    outside = bead(10000 - 4096, 10000, 10000, 2)
    result = m.run_step(home, [inside, outside], PARAMS)
    assert result.pairs == 1
    assert result.halo_forces[1] == m.ZERO_FORCE


def test_beyond_fine_cutoff():
    # each axis within the coarse cutoff, r squared = 2 * 4000^2 = 32e6 > 2^24
    home = [bead(10000, 10000, 10000, 0, vel=(100, 100, 100))]
    halo = [bead(14000, 14000, 10000, 1)]
    result = m.run_step(home, halo, PARAMS)
    assert result.pairs == 1
    assert result.home_forces == [m.ZERO_FORCE]
    assert result.halo_forces == [m.ZERO_FORCE]
    assert m.tile_returns(home, halo, PARAMS, 0, 0)[0].pairs == 1


def test_home_count_zero():
    rng = random.Random(4)
    halo = random_beads(rng, 20, 0x800000)
    result = m.run_step([], halo, PARAMS)
    assert m.batches(0) == 0
    assert result.pairs == 0
    assert result.ie_out_words() == []
    flits = result.nl_tx_flits()
    assert len(flits) == 20
    for record, flit in zip(halo, flits):
        assert m.parse_force_flit(flit) == (m.ZERO_FORCE, record.id, record.tag)


def test_newton_third_law():
    rng = random.Random(5)
    home = random_beads(rng, 150, 0, 9000)
    halo = random_beads(rng, 60, 0x400000, 9000)
    result = m.run_step(home, halo, PARAMS)
    assert result.pairs > 1000
    check_newton(result)


def test_newton_with_wrapping_sums():
    # 300 beads on one spot: the home sums pass 2^20 and wrap
    params = m.Params(a_ij=[255] * 10, gamma=0, sigma=0, step=0)
    home = [bead(30000, 30000, 30000 + (n % 3), n) for n in range(300)]
    result = m.run_step(home, [], params)
    assert result.pairs == 300 * 299 // 2
    check_newton(result)


def test_tiles_merge_to_step():
    rng = random.Random(6)
    home = random_beads(rng, 140, 0, 8000)
    halo = random_beads(rng, 30, 0x200000, 8000)
    check_merge(home, halo, PARAMS, m.run_step(home, halo, PARAMS))


def test_batch_chain():
    rng = random.Random(7)
    home = random_beads(rng, 130, 0)
    halo = random_beads(rng, 3, 0x300000)
    records = m.batch_chain(home, halo, PARAMS, 1)
    kinds = [record.kind for record in records]
    assert kinds == [m.KIND_PARAM] + [m.KIND_LOAD] * 2 + [m.KIND_CAND] * 4 + [m.KIND_FLUSH]
    assert [record.index for record in records[1:3]] == [128, 129]
    assert [record.index for record in records[3:7]] == [129, 1024, 1025, 1026]
    assert len(m.batch_chain(home, halo, PARAMS, 0)) == 1 + 128 + 129 + 3 + 1
    assert records[-2].index == 1026
    assert m.chain_out(records[0]).index == 1
    assert m.chain_out(records[1]) == records[1]


# registers
def test_expected_registers():
    rng = random.Random(9)
    home = random_beads(rng, 20, 0, 5000)
    result = m.run_step(home, [], PARAMS)
    expected = m.expected_registers(result, PARAMS)
    assert expected["PAIRS"] == (result.pairs, 0xFFFFFFFF)
    assert expected["HOME_COUNT"][0] == 0
    assert expected["HALO_COUNT"][0] == 0
    assert expected["A_IJ9"] == (25, 0xFFFFFFFF)
    assert expected["STATUS"] == (0b0010, 0b1111)
    assert m.REGISTER_ADDRESS["A_IJ9"] == 0x11
    assert m.REGISTER_ADDRESS["CAND_CYCLES"] == 0x15
    assert m.registers_before_start(7, 3)["HALO_COUNT"] == (3, 0xFFFFFFFF)


# slot cycle model
def test_cycle_model_one_pair():
    # PARAM in 0, LOAD in 1, CAND 1024 issued in 2 reaches tile 0 in 3, mask
    # complete in 8, pair out in 8 + 21, offered in 30, far tile FIFO in 32,
    # force store written in 34
    config = cycle_model.Config(num_slots=8, pipe_depth=20, home_count=1, halo_count=1)
    [result] = cycle_model.run_step(config)
    assert (result.pairs, result.first_cand, result.last_merge) == (1, 2, 34)


def test_cycle_model_counts_pairs():
    config = cycle_model.Config(num_slots=8, pipe_depth=18, home_count=130, halo_count=40)
    results = cycle_model.run_step(config)
    assert len(results) == 2
    assert sum(result.pairs for result in results) == 130 * 129 // 2 + 130 * 40


def test_cycle_model_slot_check():
    tile = cycle_model.Tile(0, list(range(16)), True)
    config = cycle_model.Config(num_slots=2)
    tile.take_slot(0, 1024, config)
    tile.take_slot(4, 1025, config)
    try:
        tile.take_slot(8, 1026, config)
    except AssertionError:
        pass
    else:
        raise AssertionError("a third CAND took one of two slots")


# the checks themselves
def test_checks_fail_on_bad_input():
    rng = random.Random(8)
    home = random_beads(rng, 40, 0, 6000)
    result = m.run_step(home, [], PARAMS)
    assert result.pairs > 0
    check_newton(result)

    damaged = m.run_step(home, [], PARAMS)
    fx, fy, fz = damaged.home_forces[0]
    damaged.home_forces[0] = (fx + 1, fy, fz)
    try:
        check_newton(damaged)
    except AssertionError:
        pass
    else:
        raise AssertionError("check_newton passed a damaged result")

    try:
        check_merge(home, [], PARAMS, damaged)
    except AssertionError:
        pass
    else:
        raise AssertionError("check_merge passed a damaged result")

    try:
        m.pack_bead(m.Bead(pos=(0x10000, 0, 0), vel=(0, 0, 0), type=0, id=0))
    except ValueError:
        pass
    else:
        raise AssertionError("pack_bead took a 17-bit position")


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {error!r}")
    sys.exit(1 if failures else 0)
