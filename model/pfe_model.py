"""Bit-exact reference model of one Elvan-PFE step."""

from dataclasses import dataclass, field

import pfe_force

# sizes
NUM_TILES = 8
NUM_ENTRIES = 16
BATCH_SIZE = NUM_TILES * NUM_ENTRIES
MAX_HOME = 1024
MAX_HALO = 1024
HALO_BASE = 1024
NUM_TYPE_PAIRS = 10

# chain record kinds
KIND_PARAM = 0
KIND_LOAD = 1
KIND_CAND = 2
KIND_FLUSH = 3

# return record kinds
RT_PARTIAL = 0
RT_UNLOAD = 1

# flit and word kinds, bits 127:126
FLIT_HALO = 0b01
FLIT_FORCE = 0b10
FLIT_HOME_FORCE = 0b11

ZERO_FORCE = (0, 0, 0)


def _field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def _check_range(name, value, low, high):
    if not isinstance(value, int) or value < low or value > high:
        raise ValueError(f"{name} = {value!r} is outside {low}..{high}")


@dataclass
class Bead:
    pos: tuple
    vel: tuple
    type: int
    id: int
    tag: int = 0

    def check(self):
        if len(self.pos) != 3 or len(self.vel) != 3:
            raise ValueError("pos and vel need three components")
        for value in self.pos:
            _check_range("pos", value, 0, 0xFFFF)
        for value in self.vel:
            _check_range("vel", value, -0x8000, 0x7FFF)
        _check_range("type", self.type, 0, 3)
        _check_range("id", self.id, 0, 0xFFFFFF)
        _check_range("tag", self.tag, 0, 0xF)

    def as_dict(self):
        return {"pos": tuple(self.pos), "vel": tuple(self.vel), "type": self.type, "id": self.id}


@dataclass
class Params:
    a_ij: list = field(default_factory=lambda: [0] * NUM_TYPE_PAIRS)
    gamma: int = 0
    sigma: int = 0
    step: int = 0

    def check(self):
        if len(self.a_ij) != NUM_TYPE_PAIRS:
            raise ValueError("a_ij needs ten values")
        for value in self.a_ij:
            _check_range("a_ij", value, 0, 0xFF)
        _check_range("gamma", self.gamma, 0, 0xFF)
        _check_range("sigma", self.sigma, 0, 0xFF)
        _check_range("step", self.step, 0, 0xFFFFFF)

    def as_dict(self):
        return {"a_ij": list(self.a_ij), "gamma": self.gamma, "sigma": self.sigma, "step": self.step}


# bead record, 122 bits
def pack_bead(bead):
    bead.check()
    word = 0
    for axis in range(3):
        word |= bead.pos[axis] << (16 * axis)
        word |= (bead.vel[axis] & 0xFFFF) << (48 + 16 * axis)
    word |= bead.type << 96
    word |= bead.id << 98
    return word


def unpack_bead(word, tag=0):
    pos = tuple(_field(word, 16 * axis, 16) for axis in range(3))
    vel = tuple(pfe_force.wrap(_field(word, 48 + 16 * axis, 16), 16) for axis in range(3))
    return Bead(pos=pos, vel=vel, type=_field(word, 96, 2), id=_field(word, 98, 24), tag=tag)


# words and flits, 128 bits
def home_record(bead):
    """ie_in word: the bead record, bits 127:122 zero."""
    return pack_bead(bead)


def halo_flit(bead):
    """nl_rx halo record: kind 01, tag in 125:122, bead record in 121:0."""
    return (FLIT_HALO << 126) | (bead.tag << 122) | pack_bead(bead)


def force_flit(force, id, tag):
    """Force flit (kind 10): force in 62:0, ID in 86:63, tag in 125:122."""
    _check_range("id", id, 0, 0xFFFFFF)
    _check_range("tag", tag, 0, 0xF)
    return (FLIT_FORCE << 126) | (tag << 122) | (id << 63) | pfe_force.pack_force(force)


def home_force_word(force, id, index):
    """ie_out home force (kind 11): force in 62:0, ID in 86:63, index in 97:87."""
    _check_range("id", id, 0, 0xFFFFFF)
    _check_range("index", index, 0, MAX_HOME - 1)
    return (FLIT_HOME_FORCE << 126) | (index << 87) | (id << 63) | pfe_force.pack_force(force)


def flit_kind(word):
    return _field(word, 126, 2)


def parse_force_flit(word):
    """(force, id, tag) of a kind 10 flit."""
    return (pfe_force.unpack_force(_field(word, 0, 63)), _field(word, 63, 24), _field(word, 122, 4))


def parse_home_force_word(word):
    """(force, id, index) of a kind 11 word."""
    return (pfe_force.unpack_force(_field(word, 0, 63)), _field(word, 63, 24), _field(word, 87, 11))


# PARAM record's bead field
def param_field(params):
    """A_IJk in bits 8k+7:8k, GAMMA 87:80, SIGMA 95:88, STEP 119:96."""
    params.check()
    word = 0
    for pair, value in enumerate(params.a_ij):
        word |= value << (8 * pair)
    word |= params.gamma << 80
    word |= params.sigma << 88
    word |= params.step << 96
    return word


def unpack_param_field(word):
    return Params(
        a_ij=[_field(word, 8 * pair, 8) for pair in range(NUM_TYPE_PAIRS)],
        gamma=_field(word, 80, 8),
        sigma=_field(word, 88, 8),
        step=_field(word, 96, 24),
    )


# step
def batches(home_count):
    """Batches in a step: ceil(home_count / 128), none for 0."""
    return (home_count + BATCH_SIZE - 1) // BATCH_SIZE


def pair_once(home_index, cand_index):
    """A candidate is paired with a home entry only when its index is greater."""
    return cand_index > home_index


def _check_inputs(home_beads, halo_beads, params):
    if len(home_beads) > MAX_HOME:
        raise ValueError(f"{len(home_beads)} home beads, at most {MAX_HOME}")
    if len(halo_beads) > MAX_HALO:
        raise ValueError(f"{len(halo_beads)} halo beads, at most {MAX_HALO}")
    for bead in list(home_beads) + list(halo_beads):
        bead.check()
    params.check()


def candidates(home_beads, halo_beads, first_home=0):
    """(index, bead) of the candidates in feeder order, home from first_home, then halo."""
    listing = [(index, home_beads[index]) for index in range(first_home, len(home_beads))]
    listing += [(HALO_BASE + slot, bead) for slot, bead in enumerate(halo_beads)]
    return listing


def batch_candidates(home_beads, halo_beads, batch):
    """Candidates of batch b: home beads from 128b + 1 on, then every halo bead.

    Home beads up to 128b make no pair in batch b, so the feeder leaves them out.
    """
    return candidates(home_beads, halo_beads, batch * BATCH_SIZE + 1)


@dataclass
class StepResult:
    home_beads: list
    halo_beads: list
    home_forces: list
    halo_forces: list
    pairs: int

    def ie_out_words(self):
        """Home force words in index order."""
        return [
            home_force_word(force, bead.id, index)
            for index, (bead, force) in enumerate(zip(self.home_beads, self.home_forces))
        ]

    def nl_tx_flits(self):
        """Force flits of the halo beads in slot order, zero forces included."""
        return [force_flit(force, bead.id, bead.tag) for bead, force in zip(self.halo_beads, self.halo_forces)]


def run_step(home_beads, halo_beads, params):
    """Forces of one step.

    Home bead i meets every candidate c of greater index (home beads above i,
    then every halo bead). A pair that passes the coarse match is computed and
    counted, even when the fine cutoff makes its force zero. The force goes to
    the home bead and its negation to the candidate, in 21-bit wrapping sums.
    """
    _check_inputs(home_beads, halo_beads, params)
    param_dict = params.as_dict()
    listing = [bead.as_dict() for _, bead in candidates(home_beads, halo_beads)]
    forces = [ZERO_FORCE] * len(listing)
    pairs = 0

    for home_index, home in enumerate(listing[: len(home_beads)]):
        for position in range(home_index + 1, len(listing)):
            cand = listing[position]
            if not pfe_force.coarse_match(home["pos"], cand["pos"]):
                continue
            force = pfe_force.pair_force(home, cand, param_dict)
            forces[home_index] = pfe_force.add_force(forces[home_index], force)
            forces[position] = pfe_force.add_force(forces[position], pfe_force.neg_force(force))
            pairs += 1

    home_count = len(home_beads)
    return StepResult(
        home_beads=list(home_beads),
        halo_beads=list(halo_beads),
        home_forces=forces[:home_count],
        halo_forces=forces[home_count:],
        pairs=pairs,
    )


# chain and return records of one batch
@dataclass
class ChainRecord:
    kind: int
    index: int
    bead: int


@dataclass
class ReturnRecord:
    kind: int
    index: int
    force: tuple
    pairs: int


def batch_home_indices(home_count, batch):
    first = batch * BATCH_SIZE
    return range(first, min(home_count, first + BATCH_SIZE))


def tile_of(index):
    """Tile that keeps home index i: bits 6:4."""
    return (index >> 4) & 0x7


def entry_of(index):
    return index & 0xF


def batch_chain(home_beads, halo_beads, params, batch):
    """Records that the feeder sends into tile 0 for one batch.

    FLUSH carries no data; the model sends index 0 and bead field 0.
    """
    records = [ChainRecord(KIND_PARAM, 0, param_field(params))]
    for index in batch_home_indices(len(home_beads), batch):
        records.append(ChainRecord(KIND_LOAD, index, pack_bead(home_beads[index])))
    for index, bead in batch_candidates(home_beads, halo_beads, batch):
        records.append(ChainRecord(KIND_CAND, index, pack_bead(bead)))
    records.append(ChainRecord(KIND_FLUSH, 0, 0))
    return records


def chain_out(record):
    """The record that a tile passes on at ch_out: PARAM's index plus one."""
    if record.kind == KIND_PARAM:
        return ChainRecord(record.kind, (record.index + 1) & 0x7FF, record.bead)
    return ChainRecord(record.kind, record.index, record.bead)


def tile_returns(home_beads, halo_beads, params, batch, tile):
    """Records on tile t's rt_* port for one batch.

    One PARTIAL per CAND in candidate order (negated force sum and pair
    count, zero included), then one UNLOAD per valid entry in entry order.
    rt_pairs of an UNLOAD record is not specified; the model gives 0.
    """
    _check_inputs(home_beads, halo_beads, params)
    param_dict = params.as_dict()
    entries = {}
    for index in batch_home_indices(len(home_beads), batch):
        if tile_of(index) == tile:
            entries[entry_of(index)] = index
    accumulators = {entry: ZERO_FORCE for entry in entries}
    records = []

    for cand_index, cand in batch_candidates(home_beads, halo_beads, batch):
        partial = ZERO_FORCE
        count = 0
        for entry in sorted(entries):
            home_index = entries[entry]
            home = home_beads[home_index]
            if not pair_once(home_index, cand_index):
                continue
            if not pfe_force.coarse_match(home.pos, cand.pos):
                continue
            force = pfe_force.pair_force(home.as_dict(), cand.as_dict(), param_dict)
            accumulators[entry] = pfe_force.add_force(accumulators[entry], force)
            partial = pfe_force.add_force(partial, pfe_force.neg_force(force))
            count += 1
        records.append(ReturnRecord(RT_PARTIAL, cand_index, partial, count))

    for entry in sorted(entries):
        records.append(ReturnRecord(RT_UNLOAD, entries[entry], accumulators[entry], 0))
    return records


# registers after a step
REGISTER_ADDRESS = {
    "CTRL": 0x00,
    "STATUS": 0x01,
    "ERROR": 0x02,
    "STEP": 0x03,
    "HOME_COUNT": 0x04,
    "HALO_COUNT": 0x05,
    "GAMMA": 0x06,
    "SIGMA": 0x07,
    **{f"A_IJ{pair}": 0x08 + pair for pair in range(NUM_TYPE_PAIRS)},
    "CYCLES": 0x12,
    "PAIRS": 0x13,
    "STALL_CYCLES": 0x14,
    "CAND_CYCLES": 0x15,
}

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_PHASE = 0x3 << 2
PHASE_IDLE = 0


def expected_registers(result, params):
    """{name: (value, mask)} read back after a step that ended without errors.

    A read must equal value in the bits of mask. STATUS bits 4 and 5 follow
    the link and the timing counters (CYCLES, STALL_CYCLES, CAND_CYCLES)
    depend on the schedule, so the model leaves them out.
    """
    params.check()
    expected = {
        "CTRL": (0, 0xFFFFFFFF),
        "STATUS": (STATUS_DONE | (PHASE_IDLE << 2), STATUS_BUSY | STATUS_DONE | STATUS_PHASE),
        "ERROR": (0, 0xFFFFFFFF),
        "STEP": (params.step, 0xFFFFFFFF),
        "HOME_COUNT": (0, 0xFFFFFFFF),
        "HALO_COUNT": (0, 0xFFFFFFFF),
        "GAMMA": (params.gamma, 0xFFFFFFFF),
        "SIGMA": (params.sigma, 0xFFFFFFFF),
        "PAIRS": (result.pairs, 0xFFFFFFFF),
    }
    for pair, value in enumerate(params.a_ij):
        expected[f"A_IJ{pair}"] = (value, 0xFFFFFFFF)
    return expected


def registers_before_start(home_count, halo_count):
    """{name: (value, mask)} in IDLE with the records stored, before START."""
    _check_range("home_count", home_count, 0, MAX_HOME)
    _check_range("halo_count", halo_count, 0, MAX_HALO)
    return {
        "STATUS": (PHASE_IDLE << 2, STATUS_BUSY | STATUS_PHASE),
        "HOME_COUNT": (home_count, 0xFFFFFFFF),
        "HALO_COUNT": (halo_count, 0xFFFFFFFF),
    }
