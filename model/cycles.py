#!/usr/bin/env python3
"""Cycle model of the lunella-rsp transform schedule, lockstep stall and intake."""

import argparse
import collections
import random
import sys

READ_TO_WRITE = 7
PAIRS_PER_BLOCK = 12
SLOTS = 2
SKID_DEPTH = 2
FIFO_DEPTH = 16
FIFO_MARGIN = 4
CFAR_PASS = 160
LAG = 2
BUDGET = 13500
STAGES = {"range": 8, "doppler": 7}


class Slot:
    __slots__ = ("read_bank", "read_word", "read_tag", "write_bank", "write_word", "write_tag",
                 "beat_pair", "beat_word", "stage_zero")

    def __init__(self):
        self.read_bank = None
        self.read_word = None
        self.read_tag = None
        self.write_bank = None
        self.write_word = None
        self.write_tag = None
        self.beat_pair = None
        self.beat_word = None
        self.stage_zero = False


class Pair:
    def __init__(self, number, slot, base):
        self.number = number
        self.slot = slot
        self.base = base
        self.stage = 0
        self.group = 0
        self.started = False
        self.done = False

    def write_bank(self, stage):
        return self.base if stage % 2 == 0 else 1 - self.base


class Sequencer:
    """Primary read commands, one slot per advancing cycle."""

    def __init__(self, mode, doppler_rule):
        self.stages = STAGES[mode]
        self.points = 1 << self.stages
        self.groups = self.points // 4
        self.doppler_rule = doppler_rule
        self.front = None
        self.zero = None
        self.turn = "front"
        self.group_thread = None
        self.bubbles = 0
        self.pending = None
        self.previous = None
        self.loaded = collections.deque()
        self.cfar_done = set()
        self.cfar_waits = 0
        self.last_stage_starts = {}
        self.clock = 0

    def base_for_next(self):
        if self.previous is None:
            return 0
        if self.doppler_rule == "opposite":
            return 1 - self.previous.base
        last_read = self.previous.write_bank(self.stages - 2)
        return 1 - last_read

    def may_start_zero(self):
        if self.zero is not None or not self.loaded:
            return False
        return self.front is None or (self.front.stage == self.stages - 1 and self.front.started)

    def start_zero(self):
        number, slot = self.loaded.popleft()
        self.zero = Pair(number, slot, self.base_for_next())
        self.previous = self.zero

    def last_stage_blocked(self, pair):
        # the first last stage of a range bin makes its first commit, so it waits
        # for the previous bin's CFAR pass in both copies
        if self.stages != STAGES["doppler"]:
            return False
        block = pair.number // PAIRS_PER_BLOCK
        first = pair.number % PAIRS_PER_BLOCK == 0
        return first and block > 0 and (block - 1) not in self.cfar_done

    def choose(self):
        if self.front is None and self.zero is not None and self.zero.done:
            self.front, self.zero = self.zero, None
            self.front.stage, self.front.group = 1, 0
        if self.may_start_zero():
            self.start_zero()
        front = self.front
        if front is not None and front.stage == self.stages - 1:
            if not front.started:
                if self.last_stage_blocked(front):
                    self.cfar_waits += 1
                    return None, 1
                front.started = True
                self.last_stage_starts[front.number] = self.clock
                self.turn = "front"
                if self.may_start_zero():
                    self.start_zero()
            if self.turn == "front":
                self.turn = "other"
                return front, 0
            self.turn = "front"
            if self.zero is not None and not self.zero.done:
                return self.zero, 0
            return None, 2
        if front is not None:
            return front, 0
        if self.zero is not None and not self.zero.done:
            return self.zero, 0
        return None, 1

    def next_slot(self):
        slot = Slot()
        if self.group_thread is None and self.bubbles == 0:
            thread, bubbles = self.choose()
            if thread is None:
                self.bubbles = bubbles
            else:
                self.group_thread = [thread, 0]

        if self.bubbles:
            self.bubbles -= 1
            self.attach(slot, self.pending)
            self.pending = None
            return slot

        pair, half = self.group_thread
        word = pair.group + half * self.groups
        if pair.stage == 0:
            slot.read_bank = "retained"
            slot.read_word = pair.slot * 128 + word
            slot.stage_zero = True
        else:
            slot.read_bank = pair.write_bank(pair.stage - 1)
            slot.read_word = word
            slot.read_tag = (pair.number, pair.stage - 1)
        if half == 0:
            self.attach(slot, self.pending)
            self.pending = None
            self.group_thread[1] = 1
        else:
            self.attach(slot, (pair, pair.stage, 2 * pair.group))
            self.pending = (pair, pair.stage, 2 * pair.group + 1)
            self.group_thread = None
            self.end_group(pair)
        return slot

    def attach(self, slot, output):
        if output is None:
            return
        pair, stage, butterfly = output
        if stage == self.stages - 1:
            slot.beat_pair = pair.number
            slot.beat_word = butterfly
        else:
            slot.write_bank = pair.write_bank(stage)
            slot.write_word = butterfly
            slot.write_tag = (pair.number, stage)

    def end_group(self, pair):
        pair.group += 1
        if pair.group < self.groups:
            return
        if pair is self.zero:
            pair.done = True
        elif pair.stage < self.stages - 1:
            pair.stage += 1
            pair.group = 0
        else:
            self.front = None


class Engine:
    def __init__(self, name, words):
        self.name = name
        self.pipe = [None] * READ_TO_WRITE
        self.drained = False
        self.tags = [[None] * words for _ in range(2)]
        self.consumed = [[True] * words for _ in range(2)]
        self.overwritten = 0
        self.stale = 0

    def writeback(self):
        slot = self.pipe[-1]
        if slot is None or slot.write_bank is None or self.drained:
            return None
        return slot

    def conflict(self, slot):
        pending = self.writeback()
        return (slot is not None and slot.read_bank in (0, 1) and pending is not None
                and pending.write_bank == slot.read_bank)

    def write(self, slot):
        bank, word = slot.write_bank, slot.write_word
        if not self.consumed[bank][word]:
            self.overwritten += 1
        self.tags[bank][word] = slot.write_tag
        self.consumed[bank][word] = False

    def read(self, slot):
        bank, word = slot.read_bank, slot.read_word
        if self.tags[bank][word] != slot.read_tag:
            self.stale += 1
        self.consumed[bank][word] = True

    def drain(self):
        self.write(self.writeback())
        self.drained = True

    def advance(self, slot):
        pending = self.writeback()
        if pending is not None:
            self.write(pending)
        if slot is not None and slot.read_bank in (0, 1):
            self.read(slot)
        leaving = self.pipe[-1]
        self.pipe = [slot] + self.pipe[:-1]
        self.drained = False
        return leaving


class Dma:
    def __init__(self, kind, rate, seed):
        self.kind = kind
        self.rate = rate
        self.valid = False
        self.ready_cycles = 0
        self.offered = 0
        self.random = random.Random(seed)

    def offer(self, ready):
        if self.valid or self.kind == "always":
            self.valid = True
        elif self.kind == "model":
            # as the testbench does it: the offer is due once the offers fall
            # behind the rate, and it comes at random up to three beats early
            if self.offered < self.rate * (self.ready_cycles + 1) + self.random.uniform(0.0, 3.0):
                self.valid = True
        elif ready and self.random.random() < self.rate:
            self.valid = True
        if ready:
            self.ready_cycles += 1
            self.offered += self.valid
        return self.valid


class Sink:
    def __init__(self, kind, seed):
        self.kind = kind
        self.dropped = False
        self.drops = 0
        self.cycles = 0
        self.random = random.Random(seed + 1000)

    def ready(self):
        # isolated single cycles, one in ten and never more
        self.cycles += 1
        if (self.kind == "drops" and not self.dropped and self.random.random() < 1.0 / 9.0
                and 10 * (self.drops + 1) <= self.cycles):
            self.dropped = True
            self.drops += 1
            return False
        self.dropped = False
        return True


class Model:
    def __init__(self, mode="range", pairs=72, dma="model", rate=0.32, seed=1,
                 doppler_rule="rule", input_rule="rule", deadlock_limit=20000, sink=None):
        self.mode = mode
        self.stages = STAGES[mode]
        self.points = 1 << self.stages
        self.words = self.points // 2
        self.total_pairs = pairs
        self.input_rule = input_rule
        self.deadlock_limit = deadlock_limit
        self.sequencer = Sequencer(mode, doppler_rule)
        self.primary = Engine("primary", 128)
        self.checker = Engine("checker", 128)
        self.dma = Dma(dma, rate, seed)
        if sink is None:
            sink = "drops" if dma == "model" else "always"
        self.sink = Sink(sink, seed)

        self.current = self.sequencer.next_slot()
        self.delay = [None] * LAG
        self.compare_delay = [None] * LAG
        self.misaligned = 0

        self.slot_owner = [None] * SLOTS
        self.slot_release = []
        self.intake_pair = 0
        self.intake_beat = 0
        self.skid = collections.deque()
        self.half = None
        self.packed = collections.defaultdict(int)
        self.ready = True

        self.fifo = collections.deque()
        self.fifo_full = False
        self.fifo_peak = 0

        self.cfar_timers = {}
        self.cfar_finish = {}
        self.pair_done = {}
        self.pair_leave = {}
        self.stalls = collections.Counter()
        self.stall_log = []
        self.cycle = 0
        self.deadlock = False

    # intake

    def slot_of(self, pair):
        for index, owner in enumerate(self.slot_owner):
            if owner == pair:
                return index
        return None

    def free_slot(self):
        for index, owner in enumerate(self.slot_owner):
            if owner is None:
                return index
        return None

    def intake_ready(self):
        if self.intake_pair >= self.total_pairs or len(self.skid) > SKID_DEPTH - 1:
            return False
        if self.input_rule == "skid_only":
            return True
        return self.intake_beat > 0 or self.free_slot() is not None

    def accept(self):
        pair = self.intake_pair
        if self.intake_beat == 0 and self.input_rule != "skid_only":
            self.slot_owner[self.free_slot()] = pair
        self.skid.append((pair, self.intake_beat))
        self.intake_beat += 1
        if self.intake_beat == self.points:
            self.intake_pair += 1
            self.intake_beat = 0

    def word_ready(self):
        if self.half is None or not self.skid:
            return False
        pair = self.half[0]
        if self.slot_of(pair) is None:
            slot = self.free_slot()
            if slot is None:
                return False
            self.slot_owner[slot] = pair
        return True

    def pack(self, port_busy):
        if self.half is None:
            if self.skid:
                self.half = self.skid.popleft()
            return
        if port_busy or not self.word_ready():
            return
        pair = self.half[0]
        self.skid.popleft()
        self.half = None
        self.packed[pair] += 1
        if self.packed[pair] == self.words:
            self.sequencer.loaded.append((pair, self.slot_of(pair)))

    # outputs

    def leave(self, checker_slot, primary_slot):
        if checker_slot is not None and checker_slot.beat_pair is not None:
            if primary_slot is None or (primary_slot.beat_pair, primary_slot.beat_word) != \
                    (checker_slot.beat_pair, checker_slot.beat_word):
                self.misaligned += 1
            pair = checker_slot.beat_pair
            last = checker_slot.beat_word == self.words - 1
            self.fifo.append((pair, False, self.cycle))
            self.fifo.append((pair, last, self.cycle))
            if last:
                self.pair_done[pair] = self.cycle
                self.slot_release.append((self.cycle + 1, pair))
                if self.mode == "doppler" and pair % PAIRS_PER_BLOCK == PAIRS_PER_BLOCK - 1:
                    self.cfar_timers[pair // PAIRS_PER_BLOCK] = CFAR_PASS + LAG + 1
        elif primary_slot is not None and primary_slot.beat_pair is not None:
            self.misaligned += 1

    def step(self):
        sequencer = self.sequencer
        primary_slot = self.current
        checker_slot = self.delay[0]

        conflict_primary = self.primary.conflict(primary_slot)
        conflict_checker = self.checker.conflict(checker_slot)
        stage_zero_read = primary_slot is not None and primary_slot.stage_zero
        if self.input_rule == "skid_only":
            input_stall = len(self.skid) == SKID_DEPTH
        else:
            input_stall = (len(self.skid) == SKID_DEPTH and self.half is not None
                           and stage_zero_read and self.word_ready())
        output_stall = self.fifo_full
        stall = conflict_primary or conflict_checker or input_stall or output_stall

        if stall:
            causes = []
            if conflict_primary and conflict_checker:
                causes.append("bank conflict, both copies")
            elif conflict_primary:
                causes.append("bank conflict, primary only")
            elif conflict_checker:
                causes.append("bank conflict, checker only")
            if input_stall:
                causes.append("input")
            if output_stall:
                causes.append("output")
            self.stalls.update(causes)
            self.stall_log.append((self.cycle, causes))
            if conflict_primary:
                self.primary.drain()
            if conflict_checker:
                self.checker.drain()
            port_busy = False
        else:
            port_busy = stage_zero_read
            primary_leaving = self.primary.advance(primary_slot)
            checker_leaving = self.checker.advance(checker_slot)
            self.leave(checker_leaving, self.compare_delay[0])
            self.compare_delay = self.compare_delay[1:] + [primary_leaving]
            self.delay = self.delay[1:] + [primary_slot]
            for block in list(self.cfar_timers):
                self.cfar_timers[block] -= 1
                if self.cfar_timers[block] == 0:
                    del self.cfar_timers[block]
                    sequencer.cfar_done.add(block)
                    self.cfar_finish[block] = self.cycle
            sequencer.clock = self.cycle + 1
            self.current = sequencer.next_slot()

        self.pack(port_busy)
        if self.dma.offer(self.ready) and self.ready:
            self.dma.valid = False
            self.accept()

        sink_ready = self.sink.ready()
        if self.fifo and self.fifo[0][2] < self.cycle and sink_ready:
            pair, last, _ = self.fifo.popleft()
            if last:
                self.pair_leave[pair] = self.cycle
        self.fifo_peak = max(self.fifo_peak, len(self.fifo))
        if len(self.fifo) > FIFO_DEPTH:
            raise RuntimeError("spectrum FIFO overflow")

        for release in [r for r in self.slot_release if r[0] == self.cycle]:
            self.slot_owner[self.slot_owner.index(release[1])] = None
            self.slot_release.remove(release)
        self.fifo_full = len(self.fifo) >= FIFO_DEPTH - FIFO_MARGIN
        self.ready = self.intake_ready()
        self.cycle += 1
        return stall

    def run(self):
        last_progress = 0
        progress = None
        while len(self.pair_leave) < self.total_pairs:
            self.step()
            marker = (len(self.pair_leave), self.intake_pair, self.intake_beat)
            if marker != progress:
                progress = marker
                last_progress = self.cycle
            if self.cycle - last_progress > self.deadlock_limit:
                self.deadlock = True
                break
        return self

    # figures

    def block_ends(self):
        blocks = self.total_pairs // PAIRS_PER_BLOCK
        return [self.pair_leave[PAIRS_PER_BLOCK * (b + 1) - 1] for b in range(blocks)
                if PAIRS_PER_BLOCK * (b + 1) - 1 in self.pair_leave]

    def steady(self):
        ends = self.block_ends()
        periods = [b - a for a, b in zip(ends[1:], ends[2:])]
        return periods

    def stalls_between(self, start, end):
        counts = collections.Counter()
        for cycle, causes in self.stall_log:
            if start < cycle <= end:
                counts["all"] += 1
                counts.update(causes)
        return counts

    def cfar_slack(self):
        starts = self.sequencer.last_stage_starts
        return [starts[PAIRS_PER_BLOCK * (block + 1)] - finish
                for block, finish in self.cfar_finish.items()
                if PAIRS_PER_BLOCK * (block + 1) in starts]


CAUSES = ("bank conflict, primary only", "bank conflict, checker only",
          "bank conflict, both copies", "input", "output")


def describe(model, label):
    lines = [label]
    if model.deadlock:
        lines.append(f"  DEADLOCK: no beat in or out for {model.deadlock_limit} cycles "
                     f"from cycle {model.cycle - model.deadlock_limit}, "
                     f"{len(model.pair_leave)} pairs out")
        return lines, None
    ends = model.block_ends()
    block = "chirp" if model.mode == "range" else "range bin"
    lines.append(f"  first {PAIRS_PER_BLOCK} pairs from empty: {ends[0]} cycles")
    windows = list(zip(ends[1:], ends[2:]))
    worst = None
    if windows:
        start, end = max(windows, key=lambda window: window[1] - window[0])
        worst = end - start
        periods = [b - a for a, b in windows]
        counts = model.stalls_between(start, end)
        lines.append(f"  steady state per {block}: {worst} cycles (worst of {len(periods)}, "
                     f"best {min(periods)}), {counts['all']} of them stalls")
        lines.append("  stalls in that " + block + ": " + ", ".join(
            f"{cause} {counts[cause]}" for cause in CAUSES))
    lines.append(f"  whole run: {model.cycle} cycles, {len(model.stall_log)} stalls ("
                 + ", ".join(f"{cause} {model.stalls[cause]}" for cause in CAUSES) + ")")
    lines.append(f"  spectrum FIFO peak {model.fifo_peak} beats, sink not ready in "
                 f"{model.sink.drops} of {model.cycle} cycles")
    if model.dma.ready_cycles:
        lines.append(f"  DMA offered a beat in {model.dma.offered} of {model.dma.ready_cycles} "
                     f"ready cycles ({model.dma.offered / model.dma.ready_cycles:.4f})")
    if model.mode == "doppler":
        slack = model.cfar_slack()
        lines.append(f"  CFAR wait held the last stage for {model.sequencer.cfar_waits} slots, "
                     f"pass end to next first last stage at least "
                     f"{min(slack) if slack else 'n/a'} cycles")
    for engine in (model.primary, model.checker):
        lines.append(f"  {engine.name}: {engine.overwritten} words overwritten before read, "
                     f"{engine.stale} stale reads")
    lines.append(f"  compare misalignments: {model.misaligned}")
    return lines, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chirps", type=int, default=6, help="chirps or range bins per run")
    parser.add_argument("--rate", type=float, default=0.32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mode", choices=sorted(STAGES), help="run one configuration only")
    parser.add_argument("--dma", choices=["model", "always", "random"], default="model")
    arguments = parser.parse_args()
    pairs = arguments.chirps * PAIRS_PER_BLOCK

    if arguments.mode:
        model = Model(mode=arguments.mode, pairs=pairs, dma=arguments.dma, rate=arguments.rate,
                      seed=arguments.seed).run()
        lines, worst = describe(model, f"{arguments.mode}, DMA {arguments.dma}")
        print("\n".join(lines))
        return 1 if model.deadlock else 0

    print(f"read-to-write latency {READ_TO_WRITE} cycles (second read of a group to "
          f"first write), checker lag {LAG} advancing cycles")
    print("interleave: last stage of pair n and stage 0 of pair n + 1 alternate in groups "
          "of two reads, last stage first")
    print("stage 0 of pair n + 1 writes the bank that the last stage of pair n does not read: "
          "range alternates (pair n + 1 stage 0 on B when pair n stage 0 was on A), "
          "Doppler keeps bank A")
    print(f"assumed: spectrum FIFO flag at {FIFO_DEPTH - FIFO_MARGIN} beats, CFAR pass "
          f"{CFAR_PASS} advancing cycles, skid {SKID_DEPTH} beats with a one-beat packer half "
          f"register, DMA at {arguments.rate} beats per ready cycle, spectrum sink not ready in "
          f"isolated single cycles (one in ten) with the DMA model")
    print()

    failures = []
    runs = [
        ("range, DMA model", dict(mode="range", dma="model")),
        ("range, DMA always valid", dict(mode="range", dma="always")),
        ("range, DMA random at the model rate", dict(mode="range", dma="random")),
        ("doppler, DMA model", dict(mode="doppler", dma="model")),
        ("doppler, DMA always valid", dict(mode="doppler", dma="always")),
    ]
    results = {}
    for label, options in runs:
        model = Model(pairs=pairs, rate=arguments.rate, seed=arguments.seed, **options).run()
        lines, worst = describe(model, label)
        print("\n".join(lines))
        results[label] = worst
        hazards = (model.primary.overwritten + model.primary.stale + model.checker.overwritten
                   + model.checker.stale + model.misaligned)
        if model.deadlock or hazards:
            failures.append(label)

    range_cycles = results["range, DMA model"]
    print()
    if range_cycles is not None and range_cycles <= BUDGET:
        print(f"range cycles per chirp {range_cycles} with the DMA model, within {BUDGET}")
    else:
        print(f"range cycles per chirp {range_cycles} with the DMA model, NOT within {BUDGET}")
        failures.append("range budget")

    # checks against the two rules that the plan had wrong
    print()
    flawed = Model(mode="doppler", pairs=24, dma="always", doppler_rule="opposite").run()
    lines, _ = describe(flawed, "doppler with stage 0 on the opposite bank (flawed rule)")
    print("\n".join(lines))
    if flawed.primary.overwritten == 0:
        failures.append("flawed bank rule not detected")
    skid = Model(mode="range", pairs=24, dma="always", input_rule="skid_only",
                 deadlock_limit=5000).run()
    lines, _ = describe(skid, "range, DMA always valid, stall whenever the skid is full "
                              "(flawed rule)")
    print("\n".join(lines))
    if not skid.deadlock:
        failures.append("flawed input rule did not deadlock")

    print()
    if failures:
        print("FAIL: " + ", ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
