#!/usr/bin/env python3
"""Cycle model of the slot credits, for sizing the candidate slots."""

import argparse
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, field, replace

NUM_TILES = 8
NUM_ENTRIES = 16
BATCH_SIZE = NUM_TILES * NUM_ENTRIES
NUM_PIPES = 2
HALO_BASE = 1024
CAND_SPACING = 4
MATCH_CYCLES = 4
FIFO_DEPTH = 8
FAR_TILES = (0, 3, 4, 7)
BANKS = 8
BANK_BUSY = 2
GOAL = 15.0


@dataclass
class Config:
    num_slots: int = 8
    pipe_depth: int = 18
    home_count: int = 128
    halo_count: int = 1024
    fifo_depth: int = FIFO_DEPTH
    far_tiles: tuple = FAR_TILES
    empty_slot_cycles: int = 0
    all_home: bool = False
    home_apart: bool = False


@dataclass
class Slot:
    index: int
    pairs: int
    mask_ready: int
    remaining: int
    last_out: int = 0
    visited: bool = False
    returned: bool = False

    def finished(self, cycle, config):
        """Mask complete and empty, and the last pair accumulated."""
        if self.mask_ready > cycle or self.remaining > 0 or self.last_out > cycle:
            return False
        return self.pairs > 0 or self.visited or config.empty_slot_cycles == 0


@dataclass
class Record:
    kind: str
    index: int


@dataclass
class Tile:
    number: int
    entries: list
    far: bool
    slots: deque = field(default_factory=deque)
    schedule_wait: int = 0
    register: Record = None
    flush_at: int = None
    unload_next: int = 0
    in_flight: deque = field(default_factory=deque)
    fifo: deque = field(default_factory=deque)

    def take_slot(self, cycle, candidate, config):
        count = pairs_of(config, candidate, self.entries)
        self.slots.append(Slot(candidate, count, cycle + 1 + MATCH_CYCLES, count))
        assert len(self.slots) <= config.num_slots, "CAND with no free slot"

    def schedule(self, cycle, config):
        """Pairs issued this cycle from the oldest slot with work."""
        if self.schedule_wait > 0:
            self.schedule_wait -= 1
            return 0
        for slot in self.slots:
            if slot.mask_ready > cycle:
                return 0

            # the RTL's pointer spends a cycle on a slot without pairs
            if slot.pairs == 0 and config.empty_slot_cycles and not slot.visited:
                slot.visited = True
                self.schedule_wait = config.empty_slot_cycles - 1
                return 0
            if slot.remaining == 0:
                continue

            issued = min(NUM_PIPES, slot.remaining)
            slot.remaining -= issued
            slot.last_out = cycle + config.pipe_depth + 1
            return issued
        return 0

    def return_port(self, cycle, config, credit_events):
        """Registered rt_* port: accept the record held, then load the next one."""
        if self.register is not None and len(self.fifo) + len(self.in_flight) < config.fifo_depth:
            arrival = cycle + (2 if self.far else 1)
            self.in_flight.append((arrival, self.register))
            if self.register.kind == "partial":
                self.slots.popleft()
                credit_events[arrival + 1].append(self.number)
            self.register = None

        if self.register is None:
            waiting = [slot for slot in self.slots if not slot.returned]
            if waiting:
                if waiting[0].finished(cycle, config):
                    self.register = Record("partial", waiting[0].index)
                    waiting[0].returned = True
            elif not self.slots and self.flush_at is not None and cycle > self.flush_at:
                if self.unload_next < len(self.entries):
                    self.register = Record("unload", self.entries[self.unload_next])
                    self.unload_next += 1

        while self.in_flight and self.in_flight[0][0] == cycle:
            self.fifo.append(self.in_flight.popleft()[1])

    def busy(self):
        return bool(self.slots or self.fifo or self.in_flight or self.register)


@dataclass
class BatchResult:
    pairs: int
    first_cand: int
    last_merge: int
    batch_cycles: int
    stall_cycles: int

    @property
    def cand_cycles(self):
        return self.last_merge - self.first_cand + 1


def batch_entries(config, batch):
    first = batch * BATCH_SIZE
    indices = range(first, min(config.home_count, first + BATCH_SIZE))
    return [[index for index in indices if (index >> 4) & 7 == tile] for tile in range(NUM_TILES)]


def candidate_list(config, batch):
    """Home candidates from 128b + 1 on, then every halo bead.

    With all_home the feeder sends every home bead, as the first plan had it.
    """
    home = range(batch * BATCH_SIZE + 1, config.home_count)
    if config.all_home:
        home = range(config.home_count)
    return list(home) + [HALO_BASE + slot for slot in range(config.halo_count)]


def pairs_of(config, candidate, entries):
    """Pairs of one candidate in one tile.

    Every bead is within the coarse cutoff of every other, as in the
    testbench's workload, so a halo candidate pairs with every entry and a
    home candidate with the entries that the pair-once rule leaves.

    With home_apart the home beads are out of each other's reach, so only
    halo candidates make pairs.
    """
    if config.home_apart and candidate < HALO_BASE:
        return 0
    return sum(1 for home_index in entries if candidate > home_index)


def run_batch(config, batch):
    """One batch from its PARAM (cycle 0) to the end of its last UNLOAD write.

    A record is in the named register in the cycle given. The feeder sends
    PARAM in cycle 0 and the LOADs in the cycles after it. A CAND issued in
    cycle I is in tile k's ch_in register in I + 1 + 2k, where it takes a
    slot, and its mask is complete 1 + MATCH_CYCLES cycles later. A pair
    picked in cycle S has left the pipeline and been accumulated by
    S + depth + 1. The slot's PARTIAL is loaded into the return register in
    that cycle or later and is offered on rt_* from the next cycle. A record
    accepted in cycle H enters the return FIFO in H + 1 (H + 2 from a far
    tile), and a PARTIAL's credit is seen by the feeder one cycle after that.
    A merge pop in cycle P reads the force store in P + 1 and writes it in
    P + 2, and its bank takes no other pop until then.
    """
    entries = batch_entries(config, batch)
    tiles = [Tile(tile, entries[tile], tile in config.far_tiles) for tile in range(NUM_TILES)]
    pending = deque(candidate_list(config, batch))
    unloads_due = sum(len(tile_entries) for tile_entries in entries)

    credits = [config.num_slots] * NUM_TILES
    credit_events = defaultdict(list)
    arrivals = defaultdict(list)
    next_issue = 1 + unloads_due
    first_cand = None
    flush_issue = None
    last_merge = None
    last_unload_pop = None
    stall_cycles = 0
    pairs = 0
    unloads_done = 0
    bank_free = [0] * BANKS
    unload_turn = 0
    limit = 1000 + 40 * (len(pending) + unloads_due)

    for cycle in range(limit):
        # credits seen by the feeder
        for tile in credit_events.pop(cycle, []):
            credits[tile] += 1

        # feeder
        if pending and cycle >= next_issue:
            if min(credits) > 0:
                candidate = pending.popleft()
                for tile in range(NUM_TILES):
                    credits[tile] -= 1
                    arrivals[cycle + 1 + 2 * tile].append((tile, candidate))
                if first_cand is None:
                    first_cand = cycle
                next_issue = cycle + CAND_SPACING
            else:
                stall_cycles += 1
        elif not pending and flush_issue is None:
            flush_issue = cycle
            for tile in tiles:
                tile.flush_at = cycle + 1 + 2 * tile.number

        # tiles
        for tile, candidate in arrivals.pop(cycle, []):
            tiles[tile].take_slot(cycle, candidate, config)
        for tile in tiles:
            pairs += tile.schedule(cycle, config)
            tile.return_port(cycle, config, credit_events)

        # merge, a candidate group when all heads hold it, else one UNLOAD
        heads = [tile.fifo[0] if tile.fifo else None for tile in tiles]
        if all(head is not None and head.kind == "partial" for head in heads):
            index = heads[0].index
            assert all(head.index == index for head in heads), "return FIFO heads disagree"
            if bank_free[index % BANKS] <= cycle:
                for tile in tiles:
                    tile.fifo.popleft()
                bank_free[index % BANKS] = cycle + 1 + BANK_BUSY
                last_merge = cycle + BANK_BUSY
        else:
            for offset in range(NUM_TILES):
                tile = tiles[(unload_turn + offset) % NUM_TILES]
                if not tile.fifo or tile.fifo[0].kind != "unload":
                    continue
                bank = tile.fifo[0].index % BANKS
                if bank_free[bank] <= cycle:
                    tile.fifo.popleft()
                    bank_free[bank] = cycle + 1 + BANK_BUSY
                    unloads_done += 1
                    last_unload_pop = cycle
                    unload_turn = (tile.number + 1) % NUM_TILES
                    break

        # batch end, store written and the next PARAM free to go
        if flush_issue is not None and unloads_done == unloads_due and not any(tile.busy() for tile in tiles):
            end = max(last_merge or 0, (last_unload_pop or 0) + BANK_BUSY)
            return BatchResult(pairs, first_cand, last_merge, end + 1, stall_cycles)

    raise RuntimeError(f"batch {batch} did not finish in {limit} cycles ({config})")


def run_step(config):
    batches = (config.home_count + BATCH_SIZE - 1) // BATCH_SIZE
    return [run_batch(config, batch) for batch in range(batches)]


def rates(results):
    pairs = sum(result.pairs for result in results)
    cand_cycles = sum(result.cand_cycles for result in results)
    batch_cycles = sum(result.batch_cycles for result in results)
    return pairs, pairs / cand_cycles, pairs / batch_cycles


def bound(config):
    """Pairs over the cycles of the busiest tile at 2 pairs per cycle, or of the
    feeder at one CAND every 4 cycles where that is longer, summed over the
    batches."""
    pairs = 0
    cycles = 0
    for batch in range((config.home_count + BATCH_SIZE - 1) // BATCH_SIZE):
        entries = batch_entries(config, batch)
        listing = candidate_list(config, batch)
        work = [sum(pairs_of(config, candidate, entries[tile]) for candidate in listing) for tile in range(NUM_TILES)]
        pairs += sum(work)
        feeder = CAND_SPACING * len(listing)
        cycles += max(max((count + NUM_PIPES - 1) // NUM_PIPES for count in work), feeder)
    return pairs / cycles


def table(slot_counts, depths, base):
    lines = []
    header = "NUM_SLOTS " + " ".join(f"{'depth ' + str(depth):>13}" for depth in depths)
    lines.append(header)
    for slots in slot_counts:
        cells = []
        for depth in depths:
            config = replace(base, num_slots=slots, pipe_depth=depth)
            _, without, including = rates(run_step(config))
            cells.append(f"{without:6.2f} /{including:6.2f}")
        lines.append(f"{slots:>9} " + " ".join(f"{cell:>13}" for cell in cells))
    return lines


def smallest_slots(base, depth, slot_counts):
    for slots in slot_counts:
        config = replace(base, num_slots=slots, pipe_depth=depth)
        if rates(run_step(config))[1] >= GOAL:
            return slots
    return None


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slots", type=int, nargs="+", default=[6, 8, 10, 12, 16], help="NUM_SLOTS values")
    parser.add_argument("--depths", type=int, nargs="+", default=[16, 18, 20, 22], help="PIPE_DEPTH values")
    parser.add_argument("--home", type=int, nargs="+", default=[128], help="home bead counts")
    parser.add_argument("--halo", type=int, nargs="+", default=[512, 1024], help="halo bead counts")
    parser.add_argument("--empty-slot-cycles", type=int, default=0, help="scheduler cycles spent on a slot without pairs")
    parser.add_argument("--all-home", action="store_true", help="send every home candidate in every batch")
    parser.add_argument("--home-apart", action="store_true", help="home beads out of each other's reach")
    parser.add_argument("--goal-depth", type=int, default=20, help="depth at which the smallest NUM_SLOTS is searched")
    options = parser.parse_args(arguments)

    search = sorted(set(options.slots) | set(range(min(options.slots), max(options.slots) + 1)))
    for home in options.home:
        for halo in options.halo:
            base = Config(
                home_count=home,
                halo_count=halo,
                empty_slot_cycles=options.empty_slot_cycles,
                all_home=options.all_home,
                home_apart=options.home_apart,
            )
            pairs = rates(run_step(base))[0]
            print(f"home {home}, halo {halo}: {pairs} pairs, bound {bound(base):.2f} pairs per cycle")
            print("pairs per cycle, first CAND to last PARTIAL merged / PARAM to last UNLOAD written")
            for line in table(options.slots, options.depths, base):
                print(line)
            slots = smallest_slots(base, options.goal_depth, search)
            reached = f"NUM_SLOTS = {slots}" if slots else f"not reached up to NUM_SLOTS = {max(search)}"
            print(f"smallest NUM_SLOTS for {GOAL} at depth {options.goal_depth}: {reached}")
            print()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
