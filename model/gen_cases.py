#!/usr/bin/env python3
# Outcrop-SCH test cases

import argparse
import os
import random
import sys
from collections import deque
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sch_model import (  # noqa: E402
    CLASS_ALU,
    CLASS_BRANCH,
    CLASS_MEMORY,
    CLASS_MULTIPLY,
    PORTS,
    QUEUE_DEPTH,
    REGISTERS,
    ROB_IDS,
    SLOTS,
    WINDOW_DEPTH,
    Inputs,
    Scheduler,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

ARCHITECTURAL = 80
RETIRE_WIDTH = 4
INITIAL_RESET = 3
LOAD_PIPES = 2
PHASES = {None: 0, "sustained": 1, "idle": 2, "shelf": 3}
RESTART_ROB = 120


# Program items
@dataclass
class Instruction:
    kind: int
    latency: int
    destination: int = None
    sources: list = field(default_factory=list)
    predicted: bool = False
    mispredict: bool = False
    hit_delay: int = None
    wrong: bool = False
    shadow: int = None


@dataclass
class Config:
    shelf_enable: bool = True
    override: bool = False
    mask: int = 0b11
    reserved: int = 0
    shadow: int = None

    def ignored(self):
        return self.mask == 0 or self.reserved != 0


# An empty slot whose bus word names a register as a valid destination
@dataclass
class Ghost:
    register: int


@dataclass
class Group:
    slots: list
    gap: int = 0

    def __post_init__(self):
        if not 0 < len(self.slots) <= SLOTS:
            raise ValueError(f"a group holds 1 to {SLOTS} slots, not {len(self.slots)}")


@dataclass
class Wait:
    condition: object


@dataclass
class Phase:
    name: str


@dataclass
class Idle:
    cycles: int


@dataclass
class Call:
    action: object


def alu(destination, sources=(), predicted=False, latency=1, **extra):
    return Instruction(CLASS_ALU, latency, destination, list(sources), predicted, **extra)


def load(destination, sources=(), predicted=False, hit_delay=None, **extra):
    return Instruction(CLASS_MEMORY, 0, destination, list(sources), predicted, hit_delay=hit_delay, **extra)


def store(sources=(), predicted=False, **extra):
    return Instruction(CLASS_MEMORY, 0, None, list(sources), predicted, **extra)


def branch(sources=(), predicted=False, destination=None, mispredict=False, **extra):
    latency = 0 if destination is None else 1
    return Instruction(CLASS_BRANCH, latency, destination, list(sources), predicted, mispredict=mispredict, **extra)


def multiply(destination, sources=(), predicted=False, **extra):
    return Instruction(CLASS_MULTIPLY, 3, destination, list(sources), predicted, **extra)


# Rename
@dataclass
class InFlight:
    instruction: Instruction
    rob: int
    destination: int
    freed: int
    complete: int = None


class Rename:
    def __init__(self, bench):
        self.bench = bench
        self.rng = bench.rng
        self.program = deque()
        self.reset()

    def reset(self):
        count = self.bench.architectural
        self.map = list(range(count))
        self.committed = list(range(count))
        self.free = deque(range(count, REGISTERS))
        self.next_rob = self.bench.rob_after_reset
        self.shelf_enable = True
        self.override = False
        self.bus = None
        self.bus_items = None
        self.idle = 0
        self.speculating = False
        self.recent = deque(maxlen=8)

    def lose_bus(self):
        if self.bus_items is not None:
            self.program.appendleft(Group(self.bus_items))
        self.bus = None
        self.bus_items = None

    def recover(self, restart):
        self.map = list(self.committed)
        used = set(self.committed)
        self.free = deque(r for r in range(REGISTERS) if r not in used)
        self.next_rob = restart
        self.speculating = False
        if self.bus_items is not None:
            kept = [item if isinstance(item, Config) else None for item in self.bus_items]
            self.bus = None
            self.bus_items = None
            if any(kept):
                self.program.appendleft(Group(kept))
        packets = []
        while self.program and self.wrong_path(self.program[0]):
            kept = [i if isinstance(i, Config) else None for i in self.program.popleft().slots]
            if any(kept):
                packets.append(Group(kept))
        self.program.extendleft(reversed(packets))

    @staticmethod
    def wrong_path(step):
        return isinstance(step, Group) and any(isinstance(i, Instruction) and i.wrong for i in step.slots)

    def to_shelf(self, instruction):
        return self.shelf_enable and (instruction.predicted or self.override)

    def present(self):
        if self.bus is None:
            self.form()
        if self.bus is None:
            return 0, self.bench.idle_bus()
        return self.bus

    def form(self):
        while self.program:
            step = self.program[0]
            if self.speculating and not isinstance(step, Group):
                return
            if isinstance(step, Idle):
                if self.idle < step.cycles:
                    self.idle += 1
                    return
                self.idle = 0
                self.program.popleft()
                continue
            if isinstance(step, Phase):
                self.bench.phase = step.name
                self.program.popleft()
                continue
            if isinstance(step, Call):
                step.action(self.bench)
                self.program.popleft()
                continue
            if isinstance(step, Wait):
                if not step.condition(self.bench):
                    return
                self.program.popleft()
                continue
            break
        if not self.program:
            return
        group = self.program[0]
        if self.idle < group.gap:
            self.idle += 1
            return
        instructions = [i for i in group.slots if isinstance(i, Instruction)]
        if self.speculating and not all(i.wrong for i in instructions):
            return
        fresh = 0
        shelf_enable, override = self.shelf_enable, self.override
        for item in group.slots:
            if isinstance(item, Config) and not item.ignored():
                shelf_enable, override = item.shelf_enable, item.override
            elif isinstance(item, Instruction) and item.destination is not None:
                if not (shelf_enable and (item.predicted or override)):
                    fresh += 1
        if fresh > len(self.free) or self.bench.rob.count() + len(instructions) > ROB_IDS:
            self.bench.count("rename_stall")
            return
        self.program.popleft()
        self.idle = 0
        valid = 0
        words = []
        for slot, item in enumerate(group.slots + [None] * (SLOTS - len(group.slots))):
            if item is None:
                words.append(self.bench.filler_slot())
                continue
            if isinstance(item, Ghost):
                word = self.bench.filler_slot() & ~self.destination_bits(0xFF)
                words.append(word | self.destination_bits(self.map[item.register] | 0x80))
                continue
            valid |= 1 << slot
            if isinstance(item, Config):
                words.append(self.encode_config(item))
                if not item.ignored():
                    self.shelf_enable, self.override = item.shelf_enable, item.override
                continue
            words.append(self.encode(item))
        self.bus = (valid, words)
        self.bus_items = list(group.slots)

    def encode_config(self, item):
        word = 1
        word |= int(item.shelf_enable) << 1
        word |= int(item.override) << 2
        word |= item.mask << 3
        word |= self.bench.filler(78) << 5
        if item.shadow is not None:
            word = word & ~self.destination_bits(0xFF) | self.destination_bits(self.map[item.shadow] | 0x80)
        word |= item.reserved << 83
        return word

    # Place a value in the destination field and its valid bit
    @staticmethod
    def destination_bits(value):
        return value << 13

    def encode(self, instruction):
        rob = self.next_rob
        self.next_rob = (self.next_rob + 1) % ROB_IDS
        tags = [self.map[s] for s in instruction.sources]
        while len(tags) < 2:
            tags.append(None)
        shadow = None if instruction.shadow is None else self.map[instruction.shadow]
        freed = None
        if instruction.destination is None:
            destination = None
        elif self.to_shelf(instruction):
            destination = self.map[instruction.destination]
        else:
            destination = self.free.popleft()
            freed = self.map[instruction.destination]
            self.map[instruction.destination] = destination
        if instruction.mispredict:
            self.speculating = True
        self.bench.rob.allocate(InFlight(instruction, rob, destination, freed))
        if destination is not None:
            self.recent.append(destination)

        word = int(instruction.predicted) << 1
        word |= instruction.kind << 2
        word |= instruction.latency << 4
        word |= rob << 6
        word |= self.tag_bits(destination, shadow) << 13
        word |= self.tag_bits(tags[0], shadow) << 21
        word |= self.tag_bits(tags[1], shadow) << 29
        payload = self.rng.getrandbits(46)
        self.bench.payloads.setdefault(rob, set()).add(payload)
        word |= payload << 37
        word |= self.bench.filler(13) << 83
        return word

    # Put a recent or chosen register in an invalid tag field
    def tag_bits(self, tag, shadow):
        if tag is not None:
            return tag | 0x80
        if shadow is not None:
            return shadow
        if self.bench.shadow and self.recent and self.rng.random() < 0.7:
            return self.rng.choice(self.recent)
        return self.bench.filler(7)

    def accepted(self):
        self.bus = None
        self.bus_items = None


# Reorder buffer
class Reorder:
    def __init__(self, bench):
        self.bench = bench
        self.reset()

    def reset(self):
        self.entries = deque()
        self.by_rob = {}
        self.recovering = None

    def count(self):
        return len(self.entries)

    def allocate(self, entry):
        if self.recovering is not None:
            return
        self.entries.append(entry)
        self.by_rob[entry.rob] = entry

    def oldest(self):
        if self.entries:
            return self.entries[0].rob
        return self.bench.rename.next_rob

    def retire(self, cycle):
        retired = 0
        flushing = None
        while self.entries and retired < RETIRE_WIDTH:
            entry = self.entries[0]
            if entry.complete is None or entry.complete >= cycle:
                break
            self.entries.popleft()
            del self.by_rob[entry.rob]
            retired += 1
            self.bench.count("retired")
            if entry.instruction.destination is not None:
                self.bench.rename.committed[entry.instruction.destination] = entry.destination
                if entry.freed is not None:
                    self.bench.rename.free.append(entry.freed)
            if entry.instruction.mispredict:
                flushing = entry
                break
        if flushing is not None:
            restart = (flushing.rob + 1) % ROB_IDS
            self.entries.clear()
            self.by_rob.clear()
            self.recovering = restart
            return 1, restart, 1
        if retired:
            return 1, self.oldest(), 0
        return 0, None, 0

    def issued(self, rob, cycle):
        entry = self.by_rob.get(rob)
        if entry is None:
            return None
        instruction = entry.instruction
        if instruction.latency:
            entry.complete = cycle + instruction.latency
        elif instruction.destination is None:
            entry.complete = cycle + 1
        return entry


# Execution
class Execution:
    def __init__(self, bench):
        self.bench = bench
        self.reset()

    def reset(self):
        self.pending = {}

    def issued(self, entry, cycle):
        instruction = entry.instruction
        if instruction.latency or instruction.destination is None:
            return
        delay = instruction.hit_delay if instruction.hit_delay is not None else self.bench.rng.randint(*self.bench.hit_delay)
        self.pending.setdefault(cycle + delay, []).append(entry)

    def hits(self, cycle):
        due = self.pending.pop(cycle, [])
        if len(due) > LOAD_PIPES:
            self.pending.setdefault(cycle + 1, []).extend(due[LOAD_PIPES:])
            due = due[:LOAD_PIPES]
        for entry in due:
            entry.complete = cycle + 1
        return due


# Bench harness
class Bench:
    def __init__(self, name, seed, filler=False, shadow=False, hit_delay=(2, 5), architectural=ARCHITECTURAL):
        self.name = name
        self.shadow = shadow
        self.architectural = architectural
        self.rng = random.Random(seed)
        self.filler_enabled = filler
        self.hit_delay = hit_delay
        self.model = Scheduler()
        self.rob_after_reset = 0
        self.overrides = {}
        self.rename = Rename(self)
        self.rob = Reorder(self)
        self.execution = Execution(self)
        self.phase = None
        self.lines = []
        self.resets = set(range(INITIAL_RESET))
        self.hooks = []
        self.tally = {}
        self.cycle = 0
        self.flush_cycles = []
        self.recover_at = None
        self.phases = []
        self.history = []
        self.payloads = {}
        self.grants = []

    def count(self, name, amount=1):
        self.tally[name] = self.tally.get(name, 0) + amount

    def filler(self, width):
        return self.rng.getrandbits(width) if self.filler_enabled else 0

    def filler_slot(self):
        return self.filler(96)

    def idle_bus(self):
        return [self.filler_slot() for _ in range(SLOTS)]

    def add(self, *steps):
        self.rename.program.extend(steps)

    def reset_for(self, start, length):
        self.resets.update(range(start, start + length))

    def scheduler_empty(self):
        model = self.model
        busy = model.d0 or model.queue or model.shelf or any(model.stage_is2) or any(model.stage_ip)
        return not busy and self.rename.bus is None

    def drained(self):
        return self.scheduler_empty() and self.rob.count() == 0

    # One cycle
    def step(self):
        cycle = self.cycle
        for hook in self.hooks:
            hook(self, cycle)
        inputs = Inputs()
        inputs.rst_n = 0 if cycle in self.resets else 1
        running = self.model.synchronizer[1] == 1
        if running:
            self.drive(inputs, cycle)
        else:
            inputs.disp_uop = self.idle_bus()
            inputs.lhit_tag = [self.filler(7), self.filler(7)]
            inputs.commit_rob_id = self.filler(7)

        for override in self.overrides.get(cycle, []):
            override(self, inputs, cycle)

        outputs = self.model.step(inputs)

        if inputs.rst_n == 0:
            self.rename.lose_bus()
            self.rename.reset()
            self.rob.reset()
            self.execution.reset()
        elif running:
            self.observe(outputs, cycle)

        self.record(inputs, outputs)
        self.cycle += 1

    def drive(self, inputs, cycle):
        recovering = self.rob.recovering
        if recovering is not None and cycle >= self.recover_at:
            self.rename.recover(recovering)
            self.rob.recovering = None
        commit_valid, commit_rob, flush = self.rob.retire(cycle) if self.rob.recovering is None else (0, None, 0)
        if flush:
            self.recover_at = cycle + 2
            self.flush_cycles.append((cycle, self.occupancy()))
            self.execution.reset()
        if not commit_valid and self.filler_enabled and self.rng.random() < 0.2 and self.rob.recovering is None:
            commit_valid, commit_rob = 1, self.rob.oldest()
        inputs.commit_valid = commit_valid
        inputs.commit_rob_id = commit_rob if commit_valid else self.filler(7)
        inputs.flush_valid = flush

        hits = self.execution.hits(cycle)
        inputs.lhit_tag = [self.filler(7), self.filler(7)]
        for pipe, entry in enumerate(hits):
            inputs.lhit_valid |= 1 << pipe
            inputs.lhit_tag[pipe] = entry.destination
        inputs.disp_valid, inputs.disp_uop = self.rename.present()

    def observe(self, outputs, cycle):
        if outputs.transferred:
            self.rename.accepted()
        for port in range(PORTS):
            granted = self.rob.by_rob.get(outputs.select[port])
            if granted is not None:
                self.grants.append((cycle, port, granted.instruction))
        for port in range(PORTS):
            if not outputs.iss_valid[port]:
                continue
            rob = (outputs.iss_uop[port] >> 46) & 0x7F
            entry = self.rob.issued(rob, cycle)
            if entry is not None:
                self.execution.issued(entry, cycle)

    def occupancy(self):
        model = self.model
        return {
            "d0": len(model.d0),
            "queue": len(model.queue),
            "shelf": model.shelf_tail - model.shelf_head,
            "is2": sum(1 for u in model.stage_is2 if u is not None),
            "ip": sum(1 for u in model.stage_ip if u is not None),
            "delay": sum(len(v) for v in model.broadcasts.values()),
        }

    def record(self, inputs, outputs):
        self.phases.append(self.phase)
        self.history.append((inputs, outputs))
        disp_uop = 0
        for slot in range(SLOTS):
            disp_uop |= inputs.disp_uop[slot] << (96 * slot)
        lhit_tag = inputs.lhit_tag[0] | inputs.lhit_tag[1] << 7
        iss_valid = 0
        defined = 0
        iss_uop = 0
        select_valid = 0
        select_rob = 0
        for port in range(PORTS):
            iss_valid |= outputs.iss_valid[port] << port
            if outputs.iss_uop[port] is not None:
                defined |= 1 << port
                iss_uop |= outputs.iss_uop[port] << (76 * port)
            if outputs.select[port] is not None:
                select_valid |= 1 << port
                select_rob |= outputs.select[port] << (7 * port)
        self.lines.append(
            f"{self.cycle} {inputs.rst_n} {inputs.flush_valid} {inputs.commit_valid} {inputs.commit_rob_id:x} "
            f"{inputs.lhit_valid:x} {lhit_tag:x} {inputs.disp_valid:x} {disp_uop:x} "
            f"{outputs.disp_ready} {iss_valid:x} {defined:x} {iss_uop:x} {select_valid:x} {select_rob:x}"
        )

    def run(self, until, limit):
        while not until(self):
            if self.cycle >= limit:
                raise RuntimeError(f"{self.name}: not finished after {limit} cycles")
            self.step()

    def mark(self, first, last, phase):
        for cycle in range(first, last + 1):
            self.phases[cycle] = phase

    def window(self, phase):
        return [cycle for cycle, name in enumerate(self.phases) if name == phase]

    def rate(self, phase):
        cycles = self.window(phase)
        issued = sum(sum(self.history[cycle][1].iss_valid) for cycle in cycles)
        return issued / len(cycles) if cycles else 0.0

    # Check select to issue port as the testbench does
    def check_select_latency(self):
        for cycle in range(3, len(self.history)):
            granted = self.history[cycle - 3][1].select
            outputs = self.history[cycle][1]
            flushed = any(self.history[c][0].flush_valid for c in range(cycle - 4, cycle) if c >= 0)
            reset = any(self.history[c][0].rst_n == 0 for c in range(cycle - 3, cycle + 1))
            for port in range(PORTS):
                driven = granted[port] is not None and not flushed and not reset
                if outputs.iss_valid[port] != driven:
                    raise RuntimeError(f"{self.name}: cycle {cycle} port {port}: select of cycle {cycle - 3} breaks the three-cycle rule")
                if driven and (outputs.iss_uop[port] >> 46) & 0x7F != granted[port]:
                    raise RuntimeError(f"{self.name}: cycle {cycle} port {port}: wrong ROB ID three cycles after select")

    def write(self, directory, note):
        path = os.path.join(directory, f"{self.name}.vec")
        with open(path, "w") as out:
            out.write("# generated by model/gen_cases.py; do not edit\n")
            out.write(f"# cycles {len(self.lines)} run {self.name}: {note}\n")
            for line, phase in zip(self.lines, self.phases):
                out.write(f"{line} {PHASES[phase]}\n")
        return path


def finished(bench):
    return not bench.rename.program and bench.drained()


def require(bench, events):
    seen = dict(bench.model.events)
    seen.update(bench.tally)
    missing = [name for name in events if not seen.get(name)]
    if missing:
        raise RuntimeError(f"{bench.name}: scenario not reached: {', '.join(missing)}")
    return ", ".join(f"{name} {seen[name]}" for name in events)


# Runs
def rotation(first, last):
    while True:
        yield from range(first, last)


def address(destination, sources=(), predicted=False, **extra):
    return Instruction(CLASS_MEMORY, 1, destination, list(sources), predicted, **extra)


def link(destination, sources=(), predicted=False, **extra):
    return branch(sources, predicted, destination=destination, **extra)


def head_group(sources, destinations, predicted=True):
    makers = [alu, alu, address, link]
    return Group([maker(destination, source, predicted) for maker, destination, source in zip(makers, destinations, sources)])


def packed(items, rng, largest=SLOTS):
    groups = []
    while items:
        size = rng.randint(1, largest)
        groups.append(Group(items[:size]))
        items = items[size:]
    return groups


class Traffic:
    def __init__(self, rng, first=8, last=ARCHITECTURAL, constants=8):
        self.rng = rng
        self.constants = constants
        self.destinations = rotation(first, last)
        self.recent = deque(maxlen=10)

    def sources(self, count, dependent):
        picks = []
        for _ in range(count):
            if self.recent and self.rng.random() < dependent:
                picks.append(self.rng.choice(self.recent))
            else:
                picks.append(self.rng.randrange(self.constants))
        return picks

    def instruction(self, dependent=0.4, predicted=0.5, mispredict=0.0, wrong=False, hit_delay=None):
        rng = self.rng
        choice = rng.random()
        count = rng.randint(0, 2)
        extra = {"predicted": rng.random() < predicted, "wrong": wrong}
        if choice < 0.45:
            destination = next(self.destinations)
            instruction = alu(destination, self.sources(count, dependent), latency=rng.choice((1, 1, 1, 2, 3)), **extra)
        elif choice < 0.62:
            destination = next(self.destinations)
            instruction = load(destination, self.sources(count, dependent), hit_delay=hit_delay, **extra)
        elif choice < 0.72:
            destination = None
            instruction = store(self.sources(count, dependent), **extra)
        elif choice < 0.85:
            destination = next(self.destinations) if rng.random() < 0.3 else None
            instruction = branch(self.sources(count, dependent), destination=destination, mispredict=rng.random() < mispredict, **extra)
        else:
            destination = next(self.destinations)
            instruction = multiply(destination, self.sources(count, dependent), **extra)
        if destination is not None:
            self.recent.append(destination)
        return instruction

    def group(self, holes=0.0, **options):
        slots = []
        for _ in range(self.rng.randint(1, SLOTS)):
            slots.append(None if self.rng.random() < holes else self.instruction(**options))
        if not any(slots):
            slots[0] = self.instruction(**options)
        return Group(slots)


def run_sustained(groups=2800, warmup=60, linked=False):
    bench = Bench("sustained", 101)
    rng = bench.rng
    destinations = rotation(8, ARCHITECTURAL)

    def constant():
        return rng.randrange(8)

    # Two ALU, one load or store, one branch or multiply, in random order
    for index in range(groups):
        if index == warmup:
            bench.add(Phase("sustained"))
        if index == groups - warmup:
            bench.add(Phase(None))
        slots = [alu(next(destinations), [constant()]), alu(next(destinations), [constant(), constant()])]
        if rng.random() < 0.5:
            slots.append(load(next(destinations), [constant()]))
        else:
            slots.append(store([constant(), constant()]))
        if rng.random() < 0.5:
            slots.append(link(next(destinations), [constant()]) if linked else branch([constant()]))
        else:
            slots.append(multiply(next(destinations), [constant()]))
        for instruction in rng.sample(slots, 2):
            instruction.predicted = True
        rng.shuffle(slots)
        bench.add(Group(slots))

    bench.run(finished, 20000)
    rate = bench.rate("sustained")
    return bench, f"model sustained_issue_rate {rate:.3f} over {len(bench.window('sustained'))} cycles"


def run_idle():
    bench = Bench("idle", 202)
    traffic = Traffic(bench.rng, first=8, last=40)
    for _ in range(60):
        bench.add(traffic.group())

    # Load hit arriving in the idle window
    bench.add(Group([load(50, [1], hit_delay=200)]))
    bench.add(Wait(Bench.scheduler_empty), Phase("idle"), Idle(600), Phase(None))
    bench.add(Group([alu(51, [50]), alu(52, [2], predicted=True)]))

    # Flush arriving while idle
    bench.add(Group([load(53, [3], hit_delay=70), branch([4], mispredict=True)]))
    bench.add(Group([load(54, [5], predicted=True, hit_delay=500, wrong=True)]))
    bench.add(Idle(150))
    bench.add(Group([alu(55, [54]), alu(56, [53], predicted=True)]))
    for _ in range(30):
        bench.add(traffic.group())
    bench.run(finished, 5000)

    window = bench.window("idle")
    hits = [c for c in window if bench.history[c][0].lhit_valid]
    flush, state = bench.flush_cycles[-1]
    if not hits or any(state.values()) or not window[-1] < flush:
        raise RuntimeError("idle: the load hit or the flush did not arrive while idle")
    hit_cycles = ", ".join(str(c) for c in hits)
    return bench, f"idle window of {len(window)} cycles from cycle {window[0]}, load hits in cycles {hit_cycles}, flush in cycle {flush} with nothing valid"


def run_backtoback():
    bench = Bench("backtoback", 303)
    rng = bench.rng
    destinations = rotation(8, ARCHITECTURAL)
    makers = [alu, alu, address, link]
    for _ in range(110):
        previous = next(destinations)
        items = [load(previous, [rng.randrange(8)], hit_delay=rng.randint(6, 12))]
        for _ in range(rng.randint(5, 9)):
            destination = next(destinations)
            maker = rng.choice(makers)
            items.append(maker(destination, [previous], predicted=rng.random() < 0.5))
            previous = destination
        bench.add(*packed(items, rng))
    bench.run(finished, 5000)
    kinds = ["back_to_back_queue_queue", "back_to_back_queue_shelf", "back_to_back_shelf_queue", "back_to_back_shelf_shelf"]
    return bench, require(bench, kinds)


# Fail when a load that holds a scenario has hit too early
def still_pending(register, what):
    def check(bench):
        if bench.model.ready[bench.rename.map[register]]:
            raise RuntimeError(f"{bench.name}: the load hit before {what}")
    return Call(check)


# Wait for dispatch to place everything, with count entries left in the queue
def settled(count=0):
    def condition(bench):
        return not bench.model.d0 and len(bench.model.queue) == count
    return condition


# Insert steps worked out from the state when rename reaches this point
def expand(build):
    def action(bench):
        for index, step in enumerate(build(bench)):
            bench.rename.program.insert(1 + index, step)
    return Call(action)


# Bring the next shelf position to a window slot with quick shelf micro-ops
def align_shelf(slot):
    def build(bench):
        count = (slot - bench.model.shelf_tail) % WINDOW_DEPTH
        quick = [branch([bench.rng.randrange(8)], predicted=True) for _ in range(count)]
        return packed(quick, bench.rng) + [Wait(Bench.drained)]
    return [Wait(Bench.drained), expand(build)]


# Readers and writers per group in each pass of the stream. One reader a cycle keeps the queue full,
# so each reader takes the entry that the oldest one left and readers cycle through every entry.
# Three writers a group give ranks 0 to 2, and the four-writer passes give rank 3.
STREAM_PASSES = [[(1, 3), (1, 0), (1, 0)]] * 3 + [[(0, 4), (2, 0), (1, 0), (1, 0)]] * 2


def hazard_stream(bench, patterns, lag, first_slot, pairs=QUEUE_DEPTH * WINDOW_DEPTH):
    rng = bench.rng
    registers = rotation(40, ARCHITECTURAL)

    # Hold the first readers behind a load so that a backlog forms
    bench.add(*align_shelf(first_slot))
    bench.add(Group([load(9, [1], hit_delay=30)]), Wait(settled()))

    # One older queue reader per in-place writer. With 17 readers ahead, about eight writers wait
    # in the window, so a group of four still goes in directly; with 6 ahead they come from the banks.
    readers = []
    writers = []
    for _ in patterns:
        for _ in range(pairs):
            register = next(registers)
            readers.append(store([register, 9] if rng.random() < 0.5 else [9, register]))
            writers.append(alu(register, [rng.randrange(8)], predicted=True))
    groups = [Group(readers[start:start + SLOTS]) for start in range(0, lag, SLOTS)]

    # Readers and writers a group as each pass's pattern gives them
    sent_readers = lag
    sent_writers = 0
    for number, pattern in enumerate(patterns):
        if number:
            # Move the writers' ranks against the window slots for the next pass. The reader beside
            # the extra shelf micro-op keeps the queue full, so freed entries are taken in order.
            groups.append(Group([readers[sent_readers], branch([rng.randrange(8)], predicted=True)]))
            sent_readers += 1
        end_writers = (number + 1) * pairs
        while sent_writers < end_writers:
            for reader_count, writer_count in pattern:
                slots = readers[sent_readers:sent_readers + reader_count]
                slots += writers[sent_writers:min(sent_writers + writer_count, end_writers)]
                sent_readers += reader_count
                sent_writers = min(sent_writers + writer_count, end_writers)
                if slots:
                    groups.append(Group(slots))
    bench.add(*groups, Wait(Bench.drained))


# Group shapes: u reads the destination of the next w, q and s are other queue and shelf micro-ops
SAME_GROUP_SHAPES = ["uw", "uwuw", "uuww", "uwqq", "uwq", "quw", "qquw", "usw", "suw", "ussw", "qsuw", "quws"]


def same_group_episode(bench, padding):
    rng = bench.rng
    registers = iter(rng.sample(range(40, ARCHITECTURAL), WINDOW_DEPTH))

    # Readers held by a load, in entries from the padding up
    bench.add(*align_shelf(rng.randrange(WINDOW_DEPTH)))
    bench.add(Group([load(13, [1], hit_delay=24)]), Wait(settled()))
    bench.add(*packed([branch([13, rng.randrange(8)]) for _ in range(padding)], rng))

    # Each writer in the same group as its reader, in every shape that fits
    queue_room = QUEUE_DEPTH - padding
    shelf_room = WINDOW_DEPTH
    while True:
        shape = rng.choice(SAME_GROUP_SHAPES)
        if shape.count("u") + shape.count("q") > queue_room or shape.count("w") + shape.count("s") > shelf_room:
            break
        queue_room -= shape.count("u") + shape.count("q")
        shelf_room -= shape.count("w") + shape.count("s")
        pending = []
        slots = []
        for letter in shape:
            if letter == "u":
                pending.append(next(registers))
                slots.append(store([pending[-1], 13] if rng.random() < 0.5 else [13, pending[-1]]))
            elif letter == "w":
                slots.append(alu(pending.pop(0), [rng.randrange(8)], predicted=True))
            elif letter == "q":
                slots.append(store([rng.randrange(8), 13]))
            else:
                slots.append(branch([rng.randrange(8)], predicted=True))
        bench.add(Group(slots))
    bench.add(Wait(Bench.drained))


def ghost_episode(bench):
    rng = bench.rng
    read = rng.randrange(40, 60)
    written = rng.sample(range(60, ARCHITECTURAL), SLOTS * (SLOTS - 1))

    # Every queue entry waiting for a load and reading one register
    bench.add(Wait(Bench.drained), Group([load(14, [1], hit_delay=60)]), Wait(settled()))
    bench.add(*packed([store([read, 14]) for _ in range(QUEUE_DEPTH)], rng))

    # A writer beside an empty slot or a packet whose unused destination field names that register.
    # The writer must not wait for the entries, whichever slots the two take. The gaps let the
    # window drain, so that the writer goes into it directly.
    quick = [lambda: alu(None, [rng.randrange(8)], predicted=True), lambda: branch([rng.randrange(8)], predicted=True)]
    index = 0
    for ghost_slot in range(SLOTS):
        for writer_slot in range(SLOTS):
            if writer_slot == ghost_slot:
                continue
            slots = [rng.choice(quick)() for _ in range(SLOTS)]
            slots[ghost_slot] = Ghost(read) if index % 2 == 0 else Config(shadow=read)
            slots[writer_slot] = alu(written[index], [rng.randrange(8)], predicted=True)
            bench.add(Group(slots, gap=2))
            index += 1
    bench.add(still_pending(14, "the last writer was sent"), Wait(Bench.drained))


def stale_rows_episode(bench, first_slot):
    rng = bench.rng
    writers = [40 + index for index in range(WINDOW_DEPTH)]
    rng.shuffle(writers)

    # Readers in every queue entry, writers waiting for a load in every window slot
    bench.add(*align_shelf(first_slot))
    bench.add(Group([load(10, [1], hit_delay=20), load(11, [2], hit_delay=36), load(12, [3], hit_delay=48)]), Wait(settled()))
    readers = []
    for entry in range(QUEUE_DEPTH):
        register = writers[entry % WINDOW_DEPTH]
        maker = [alu, alu, store, branch][entry % 4]
        readers.append(maker(None, [register, 10]) if maker is alu else maker([register, 10]))
    bench.add(*packed(readers, rng))
    bench.add(*packed([alu(register, [11], predicted=True) for register in writers], rng))

    # Younger entries take over every queue entry before the writers wake
    younger = []
    for entry in range(QUEUE_DEPTH):
        maker = [alu, alu, store, branch][entry % 4]
        younger.append(maker(None, [12]) if maker is alu else maker([12]))
    bench.add(*packed(younger, rng), Wait(settled(QUEUE_DEPTH)), still_pending(11, "the younger entries took every queue entry"))
    bench.add(Wait(Bench.drained))


def run_hazard():
    bench = Bench("hazard", 404, shadow=True)
    rng = bench.rng
    traffic = Traffic(rng, first=8, last=30)
    for round_number in range(14):
        wait = 30 + round_number % 6

        # Shift the shelf window by a few quick shelf micro-ops
        bench.add(*packed([alu(None, [rng.randrange(8)], predicted=True) for _ in range(rng.randrange(12))] or [alu(None, [1])], rng))

        # Queue reader and in-place writer in one group, in either order and any slots
        for older_reader in (True, False):
            slots = [None] * SLOTS
            first, second = sorted(rng.sample(range(SLOTS), 2))
            reader = alu(None, [46, wait + 5] if older_reader else [46])
            writer = alu(46, [rng.randrange(8)], predicted=True)
            slots[first], slots[second] = (reader, writer) if older_reader else (writer, reader)
            bench.add(Group([load(wait + 5, [1], hit_delay=rng.randint(3, 12))]), Group(slots))

        # Self-reading in-place writers
        bench.add(Group([load(wait, [1], hit_delay=8), alu(40, [40, wait], predicted=True)]))
        bench.add(Group([alu(40, [40], predicted=True)]), Group([alu(40, [40], predicted=True), alu(41, [40])]))

        # Older shelf reader of an in-place destination
        bench.add(Group([load(wait + 10, [2], hit_delay=10), alu(42, [43, wait + 10], predicted=True), alu(43, [3], predicted=True)]))

        # Older queue reader of an in-place destination
        bench.add(Group([load(wait + 20, [3], hit_delay=12), alu(44, [45, wait + 20]), alu(45, [4], predicted=True)]))
        bench.add(Group([alu(46, [45, 47]), traffic.instruction()]), Group([alu(47, [5], predicted=True), alu(48, [47])]))

        # In-place writer behind heads that issue, held by an older queue reader
        later = round_number % 3 + 1
        sources = [[wait + 10, rng.randrange(8)] for _ in range(later)] + [[rng.randrange(8)]]
        destinations = [52, 53, 54, 55]
        destinations[later] = 56
        bench.add(Group([load(wait + 10, [1], hit_delay=6), load(wait + 20, [2], hit_delay=18), alu(57, [56, wait + 20])]))
        bench.add(head_group(sources, destinations))

        # Older queue entry whose invalid fields name the in-place register
        bench.add(Group([load(wait + 30, [3], hit_delay=16), alu(None, [wait + 30], shadow=58), alu(58, [4], predicted=True)]))

        # Queue full of older entries whose invalid fields name the in-place registers
        if round_number % 5 == 0:
            writers = rng.sample(range(60, 76), 4)
            bench.add(Wait(Bench.drained), Group([load(wait + 40, [5], hit_delay=45)]))
            for _ in range(8):
                bench.add(Group([alu(None, [wait + 40], shadow=rng.choice(writers)) for _ in range(4)]))
            bench.add(head_group([[rng.randrange(8)] for _ in range(4)], writers))

        # Younger queue readers of an in-place destination never hold its writer
        if round_number % 2:
            spacing = [alu(None, [rng.randrange(8)]) for _ in range(rng.randrange(1, 90))]
            bench.add(*packed(spacing, rng))
            bench.add(Group([load(76, [1], hit_delay=30), alu(None, [76], predicted=True), alu(77, [2], predicted=True)]))
            for _ in range(7):
                bench.add(Group([alu(None, [77, rng.randrange(8)]) for _ in range(4)]))

        # Two in-place writes of one register in one group
        bench.add(Group([alu(49, [wait], predicted=True, latency=2), alu(50, [6]), alu(49, [7], predicted=True), alu(51, [49])]))
        for _ in range(rng.randint(2, 6)):
            bench.add(traffic.group())
    # In-place writers entering the window, directly or from the banks, behind older queue readers
    for episode in range(20):
        writers = rng.sample(range(60, 72), 4)
        bench.add(Wait(Bench.drained))
        shift = [alu(None, [rng.randrange(8)], predicted=True) for _ in range(rng.randrange(12))]
        if shift:
            bench.add(*packed(shift, rng))
        if episode % 2:
            filler = [alu(None, [rng.randrange(8)], predicted=True) for _ in range(11)]
            bench.add(Group([load(69, [2], hit_delay=24), alu(None, [69], predicted=True)]), *packed(filler, rng))

        # Readers wait for a load, or queue up behind each other on port 0
        readers = []
        if episode % 4 < 2:
            bench.add(Group([load(68, [1], hit_delay=40)]))
            for _ in range(32):
                pair = [68, rng.choice(writers)]
                rng.shuffle(pair)
                readers.append(alu(None, pair))
        else:
            bench.add(Group([Config(mask=0b01)]))
            readers = [alu(None, rng.sample(writers, 2)) for _ in range(32)]
        bench.add(*packed(readers, rng, largest=4))
        bench.add(head_group([[rng.randrange(8)] for _ in range(4)], writers), Group([Config()]))
    bench.add(Wait(Bench.drained))

    # One older queue reader per in-place writer, through every entry, window slot and path
    hazard_stream(bench, STREAM_PASSES, 17, 0)
    hazard_stream(bench, [[(1, 1)]], 6, 5)

    # Readers allocated in the same cycle as their writers
    for padding in (0, 13, 4, 17, 8, 19, 0, 13):
        same_group_episode(bench, padding)

    # Writers placed beside slots that hold no micro-op
    for _ in range(2):
        ghost_episode(bench)

    # Hazard bits of reused queue entries cleared by the allocation
    for first_slot in range(WINDOW_DEPTH):
        stale_rows_episode(bench, first_slot)

    bench.run(finished, 12000)
    events = ["shelf_hazard_blocked", "d1_hold_same_group_write", "d1_hold_pending_write"]
    events += [f"shelf_head_{k}_hazard_after_issue" for k in range(1, 4)]
    note = require(bench, events)
    events = bench.model.events
    stall = events["d1_hold_same_group_write"] + events.get("d1_hold_after_same_group_write", 0)
    return bench, f"{note}, two in-place writes of one register in one group stall dispatch {stall} cycles"


PRODUCERS = ["lhit_0", "lhit_1", "port_0", "port_1", "port_2", "port_3", "delayed", "multiply"]


def producer(kind, register, root):
    if kind == "lhit_0":
        return [load(register, [1], hit_delay=8)]
    if kind == "lhit_1":
        return [load(root, [1], hit_delay=9), load(register, [2], hit_delay=8)]
    root_load = load(root, [1], hit_delay=6)
    if kind == "port_0":
        return [root_load, Config(mask=0b01), alu(register, [root]), Config()]
    if kind == "port_1":
        return [root_load, Config(mask=0b10), alu(register, [root]), Config()]
    if kind == "port_2":
        return [root_load, address(register, [root])]
    if kind == "port_3":
        return [root_load, link(register, [root])]
    if kind == "delayed":
        return [root_load, alu(register, [root], latency=2)]
    return [root_load, multiply(register, [root])]


def operands(rng, register):
    pair = [rng.randrange(8), rng.randrange(8)]
    pair[rng.randrange(2)] = register
    return pair


def run_wakeup():
    bench = Bench("wakeup", 505)
    rng = bench.rng
    arrival = {"lhit_0": 12, "lhit_1": 13, "delayed": 12, "multiply": 13}

    # Consumers in D1 in the cycle of each kind of tag
    for kind in PRODUCERS:
        for offset in range(-2, 3):
            gap = arrival.get(kind, 11) + offset
            consumers = [alu(21 + slot, [20, 20]) for slot in range(SLOTS)]
            bench.add(Group(producer(kind, 20, 19)), Group(consumers, gap=gap), Wait(Bench.drained))

    # Shelf heads woken by each kind of tag, with a later head still waiting
    for kind in PRODUCERS:
        for later, operand in ((1, None), (2, None), (3, 0), (3, 1), (4, None)):
            sources = [operands(rng, 20) for _ in range(later)]
            steps = [Group(producer(kind, 20, 19))]
            if later < SLOTS:
                if operand is None and rng.random() < 0.4:
                    sources.append(operands(rng, 33 + rng.randrange(later)))
                else:
                    sources.append(operands(rng, 30))
                    if operand is not None:
                        sources[-1] = [rng.randrange(8), rng.randrange(8)]
                        sources[-1][operand] = 30
                    steps.append(Group([load(30, [3], hit_delay=25)]))
            while len(sources) < SLOTS:
                sources.append([rng.randrange(8)])
            steps.append(head_group(sources, [33, 34, 35, 36]))
            for _ in range(3):
                steps.append(Group([alu(37 + slot, [rng.randrange(8)]) for slot in range(3)]))
            bench.add(*steps, Wait(Bench.drained))

    # Heads woken together that read earlier heads' destinations, or registers one bit away
    for _ in range(24):
        destinations = rng.sample(range(41, ARCHITECTURAL), 4)
        sources = [operands(rng, 20)]
        for later in range(1, 4):
            earlier = destinations[rng.randrange(later)]
            roll = rng.random()
            if roll < 0.4:
                other = earlier
            elif roll < 0.8:
                other = earlier ^ (1 << rng.randrange(6))
                other = other if 41 <= other < ARCHITECTURAL and other not in destinations else rng.randrange(8)
            else:
                other = rng.randrange(8)
            pair = [20, other] if rng.random() < 0.5 else [other, 20]
            sources.append(pair)
        bench.add(Group(producer(rng.choice(PRODUCERS), 20, 19)), head_group(sources, destinations), Wait(Bench.drained))

    # Producer and consumer in one group
    for producer_shelf in (False, True):
        for consumer_shelf in (False, True):
            bench.add(Group([alu(25, [3], predicted=producer_shelf), alu(26, [25], predicted=consumer_shelf)]))
            bench.add(Group([load(27, [4]), alu(28, [27], predicted=consumer_shelf), alu(27, [5], predicted=producer_shelf)]))
            bench.add(Group([multiply(29, [6], predicted=producer_shelf), store([29]), alu(30, [29, 29], predicted=consumer_shelf)]))
            bench.add(Wait(Bench.drained))
    bench.run(finished, 8000)
    events = [f"d1_capture_port_{p}" for p in range(PORTS)] + ["d1_capture_lhit_0", "d1_capture_lhit_1"]
    events += ["d1_capture_delayed_tag", "d1_source_written_in_group"]
    events += [f"shelf_head_{k}_woken_by_tag" for k in range(4)]
    events += [f"shelf_head_{k}_waits_after_issue" for k in range(1, 4)]
    return bench, require(bench, events)


def run_latency():
    bench = Bench("latency", 606, shadow=True, hit_delay=(4, 24))
    rng = bench.rng
    traffic = Traffic(rng, first=8, last=72)
    for _ in range(420):
        slots = []
        for _ in range(rng.randint(2, 4)):
            roll = rng.random()
            destination = next(traffic.destinations)
            sources = traffic.sources(rng.randint(1, 2), 0.7)
            predicted = rng.random() < 0.4
            if roll < 0.5:
                slots.append(alu(destination, sources, predicted, latency=rng.choice((1, 2, 3))))
            elif roll < 0.7:
                slots.append(multiply(destination, sources, predicted))
            elif roll < 0.85:
                slots.append(link(destination, sources, predicted))
            else:
                slots.append(load(destination, sources, predicted))
            traffic.recent.append(destination)
        bench.add(Group(slots))
    bench.add(Wait(Bench.drained))
    episodes = add_slot_age_episodes(bench)
    sweep = add_slot_hold_sweep(bench)
    bench.run(finished, 12000)
    note = require(bench, ["result_slot_blocked", "slot_held_for_older_queue", "slot_held_for_head"])
    return bench, f"{note}, {check_slot_age(bench, episodes)}, {check_slot_age(bench, sweep, len(episodes))}"


# Sixteen older micro-ops, the late one, then 163 younger ones, as fast as dispatch takes them
def slot_age_episode(bench, make, late, cycles, older_count=4 * SLOTS, younger_count=SLOTS - 1 + 40 * SLOTS):
    older = [make() for _ in range(older_count)]
    younger = [make() for _ in range(younger_count)]
    items = older + [late] + younger
    bench.add(Call(lambda bench: cycles.append(bench.cycle)))
    bench.add(*[Group(items[start:start + SLOTS]) for start in range(0, len(items), SLOTS)])
    bench.add(Wait(Bench.drained), Call(lambda bench: cycles.append(bench.cycle)))
    return older


def grant_distance(bench, older, late, port):
    granted = {id(instruction): (cycle, where) for cycle, where, instruction in bench.grants}
    cycle, where = granted[id(late)]
    if where != port:
        raise RuntimeError(f"{bench.name}: the late micro-op was granted on port {where}, not {port}")
    return cycle - max(granted[id(instruction)][0] for instruction in older)


def add_slot_age_episodes(bench):
    # Link branches on port 3 behind multiplies, from the queue and as shelf head 0
    episodes = []
    for predicted in (False, True):
        late = link(10, predicted=predicted)
        cycles = []
        older = slot_age_episode(bench, lambda: multiply(None), late, cycles)
        episodes.append(("link", "multiply", 3, 3, older, late, cycles))

    # One-cycle ALU micro-op behind two-cycle ones, all on port 0
    late = alu(11)
    cycles = []
    bench.add(Group([Config(mask=0b01)]))
    older = slot_age_episode(bench, lambda: alu(None, latency=2), late, cycles)
    bench.add(Group([Config()]), Wait(Bench.drained))
    episodes.append(("one-cycle ALU micro-op", "two-cycle one", 0, 2, older, late, cycles))
    return episodes


# A one-cycle queue micro-op waiting in each queue entry in turn, older than three-cycle
# ones on the shelf, on the branch port and on each ALU port. ALU micro-ops that wait for a
# late load fill the entries below it, so it takes the next one. Its hold on the shelf
# starts once it is older than the last cycle's head 0, so one shelf micro-op passes.
def add_slot_hold_sweep(bench):
    episodes = []
    ports = [(3, 0b11, lambda: multiply(None, predicted=True), lambda: link(10), "link", "shelf multiply")]
    for port, mask in ((0, 0b01), (1, 0b10)):
        ports.append((port, mask, lambda: alu(None, predicted=True, latency=3), lambda: alu(11), "one-cycle ALU micro-op", "shelf three-cycle one"))
    for port, mask, make, make_late, name, other in ports:
        bench.add(Wait(Bench.drained), Group([Config(mask=mask)]))
        for padding in range(QUEUE_DEPTH):
            bench.add(Wait(Bench.drained))
            bench.add(Group([load(20, [1], hit_delay=40)]), Wait(settled()))
            bench.add(*packed([alu(None, [20]) for _ in range(padding)], bench.rng))
            late = make_late()
            cycles = []
            older = slot_age_episode(bench, make, late, cycles, 6, 8)
            episodes.append((f"{name} in entry {padding}", other, port, 4, older, late, cycles))
    bench.add(Wait(Bench.drained), Group([Config()]))
    return episodes


def check_slot_age(bench, episodes, first=0):
    # Compare each late grant with the last older grant on its port
    figures = []
    failures = []
    for number, (name, other, port, limit, older, late, cycles) in enumerate(episodes, first + 1):
        distance = grant_distance(bench, older, late, port)
        figure = f"episode {number}: {name} granted {distance} cycles after the last older {other}"
        print(f"{bench.name}: {figure}, episode drained in {cycles[1] - cycles[0]} cycles", flush=True)
        figures.append(distance)
        if distance > limit:
            failures.append(f"{figure}, more than {limit}")
    if failures:
        raise RuntimeError(f"{bench.name}: " + "; ".join(failures))
    return f"late micro-op granted {min(figures)} to {max(figures)} cycles after the last older one in episodes {first + 1} to {first + len(episodes)}"


def flush_episode(bench, traffic, delay, blocked, mask):
    rng = bench.rng
    fresh = traffic.destinations

    # Older load and the branch that flushes at its retirement
    bench.add(Group([load(next(fresh), [1], hit_delay=delay), branch([2], mispredict=True, predicted=rng.random() < 0.5)]))

    # Wrong path: a load never answered, a queue chain and a shelf multiply chain that keep issuing
    stuck = next(fresh)
    items = [load(stuck, [3], hit_delay=900, wrong=True)]
    chain = 4
    product = 5
    length = 60 if blocked else 16
    for step in range(length):
        destination = next(fresh)
        items.append(alu(destination, [chain], wrong=True))
        chain = destination
        if step % 3 == 0 and step < 21:
            destination = next(fresh)
            items.append(multiply(destination, [product], predicted=True, wrong=True))
            product = destination
        if step % (2 if blocked else 5) == 1:
            items.append(alu(next(fresh), [stuck], wrong=True))
        if step == min(22, length - 2):
            items.append(alu(39, [stuck], predicted=True, wrong=True))
        if step > 8 and step % 4 == 3:
            items.append(Config(mask=mask if step % 8 == 3 else 0b11 ^ mask))
    groups = packed(items, rng)
    if not blocked:
        groups += [Group([alu(next(fresh), [6], wrong=True) for _ in range(rng.randint(1, 4))]) for _ in range(30)]
        groups[-28].slots[-1] = Config(mask=mask)
    bench.add(*groups)

    # Correct path: readers of registers that the wrong path left pending
    bench.add(Group([alu(next(fresh), [39]), alu(next(fresh), [stuck]), alu(next(fresh), [chain], predicted=True), alu(next(fresh), [product])]))
    bench.add(Group([alu(next(fresh), [1]), alu(next(fresh), [2]), Config(mask=0b11)]))
    for _ in range(rng.randint(2, 5)):
        bench.add(traffic.group())


def run_flush():
    bench = Bench("flush", 707, architectural=40)
    traffic = Traffic(bench.rng, first=8, last=39)
    for _ in range(10):
        bench.add(traffic.group())
    for delay in (4, 8, 12, 16, 20, 24):
        for blocked in (True, False):
            flush_episode(bench, traffic, delay, blocked, 0b01 if delay % 2 else 0b10)
            bench.add(Wait(Bench.drained))
    bench.run(finished, 8000)

    stages = ["d0", "queue", "shelf", "is2", "ip", "delay"]
    full = [cycle for cycle, state in bench.flush_cycles if all(state[stage] for stage in stages)]
    for stage in stages:
        if not any(state[stage] for _, state in bench.flush_cycles):
            raise RuntimeError(f"flush: no flush with {stage} occupied")
    dropped = sum(bench.history[cycle][1].transferred + bench.history[cycle + 1][1].transferred for cycle, _ in bench.flush_cycles)
    note = require(bench, ["flush", "packet_kept_at_flush", "flush_wins_over_clear"])
    note += f", {len(full)} flushes with every stage occupied, {dropped} groups transferred in f or f+1"
    if not full or not dropped:
        raise RuntimeError(f"flush: scenario not reached: {note}")
    return bench, note


def run_reset():
    bench = Bench("reset", 808)
    rng = bench.rng
    traffic = Traffic(rng, first=8, last=48)
    plan = {"armed": None, "falls": [], "ends": [], "on_bus": [], "kinds": [], "busy": []}

    # Assert rst_n once the armed reset finds its state: queue entries waiting, a group on
    # the bus while disp_ready is high, micro-ops issuing, or the block idle
    def fire(bench, cycle):
        if plan["armed"] is None:
            return
        length, entries, on_bus, kind = plan["armed"]
        model = bench.model
        if len(model.queue) < entries:
            return
        if on_bus and (not model.disp_ready_register or bench.rename.bus is not None or not bench.rename.program):
            return
        if kind == "noise" and not any(model.iss_valid_register):
            return
        if kind in ("quiet", "flush") and not bench.drained():
            return
        bench.reset_for(cycle, length)
        first = cycle + length + 2
        if kind == "noise":
            for busy_cycle in range(cycle, first):
                bench.overrides.setdefault(busy_cycle, []).append(reset_noise)
        if kind == "quiet":
            bench.rob_after_reset = RESTART_ROB
            bench.overrides.setdefault(first, []).append(commit_first)
        if kind == "flush":
            bench.overrides.setdefault(first, []).append(flush_now)
        if on_bus:
            for held_cycle in range(cycle + 1, first):
                bench.overrides.setdefault(held_cycle, []).append(hold_bus)
        plan["falls"].append(cycle)
        plan["ends"].append(cycle + length - 1)
        plan["on_bus"].append(on_bus)
        plan["kinds"].append(kind)
        plan["busy"].append(any(model.iss_valid_register))
        plan["armed"] = None

    def arm(length, entries, on_bus, kind=None):
        def action(bench):
            plan["armed"] = (length, entries, on_bus, kind)
        return Call(action)

    def fired(count):
        return Wait(lambda bench: len(plan["falls"]) >= count)

    def ended(count):
        return Wait(lambda bench: len(plan["falls"]) >= count and bench.cycle not in bench.resets)

    # Hold the group that rst_n met on the bus until disp_ready rises, as rename does with a
    # group that was not taken. A D0 that leaves reset early takes it while disp_ready is low.
    def hold_bus(bench, inputs, cycle):
        held = bench.history[plan["falls"][-1]][0]
        inputs.disp_valid = held.disp_valid
        inputs.disp_uop = list(held.disp_uop)

    # Keep driving load hits, a flush and a commit while the reset is asserted. The commit
    # names the shelf store of the contest below, so a commit head taken in reset would
    # let that store pass the older queue store.
    contest = {}

    def reset_noise(bench, inputs, cycle):
        ahead = []
        groups = [bench.rename.bus_items or []] + [step.slots for step in bench.rename.program if isinstance(step, Group)]
        for slots in groups:
            for item in slots:
                if item is contest["shelf"]:
                    inputs.commit_valid = 1
                    inputs.commit_rob_id = (bench.rob_after_reset + len(ahead)) % ROB_IDS
                    inputs.flush_valid = 1
                    inputs.lhit_valid = 0b11
                    inputs.lhit_tag = [5, 6]
                    return
                if isinstance(item, Instruction):
                    ahead.append(item)
        raise RuntimeError(f"reset: the contest was sent before the reset of cycle {cycle}")

    # Commit the ID that rename restarts from in the first cycle after a quiet reset. No
    # load-hit tag is legal there, since no load can have been granted after the fall.
    def commit_first(bench, inputs, cycle):
        inputs.commit_valid = 1
        inputs.commit_rob_id = bench.rob.oldest()
        bench.rob_after_reset = 0

    # Flush in the first cycle after a reset, dropping the group transferred in that cycle
    def flush_now(bench, inputs, cycle):
        rob = bench.rob
        restart = rob.entries[0].rob if rob.entries else bench.rename.next_rob
        rob.entries.clear()
        rob.by_rob.clear()
        rob.recovering = restart
        bench.recover_at = cycle + 2
        bench.flush_cycles.append((cycle, bench.occupancy()))
        bench.execution.reset()
        inputs.flush_valid = 1
        inputs.commit_valid = 1
        inputs.commit_rob_id = restart

    bench.hooks.append(fire)
    for _ in range(40):
        bench.add(traffic.group())
    configs = [Config(override=True), Config(shelf_enable=False, mask=0b10), Config(mask=0b01), Config(mask=0b10)]
    for length, readers, entries, on_bus in ((3, 4, 10, True), (1, 4, 10, True), (5, 4, 10, True), (2, 10, QUEUE_DEPTH, False)):
        bench.add(Group([load(50, [1], predicted=True, hit_delay=300)]))
        bench.add(Group([load(60, [2], hit_delay=120)]))
        # arm the reset with a full queue before its readers, since a full queue stops the packet behind them
        if not on_bus:
            bench.add(Group([configs.pop(0)]), arm(length, entries, on_bus))
        for _ in range(readers):
            bench.add(Group([alu(None, [60]) for _ in range(3)] + [traffic.instruction()]))
        if on_bus:
            bench.add(Group([configs.pop(0)]), arm(length, entries, on_bus))
        for _ in range(50):
            bench.add(traffic.group())
        bench.add(Group([alu(70, [50]), alu(71, [60]), alu(72, [3]), alu(73, [4])]))

    # Reset in mid-traffic on every port: micro-ops issuing, load hits, a flush and a commit
    # driven through the reset, and on the bus a group that rename sends again after it. In
    # that group a queue store and the shelf store after it wait for one load, and nothing
    # commits before they wake, so the queue store wins port 2 only if the head is still 0.
    for _ in range(30):
        bench.add(traffic.group())
    contest["shelf"] = store([74], predicted=True)
    bench.add(arm(2, 0, True, "noise"), fired(5), Group([load(74, [1], hit_delay=20), store([74, 2]), contest["shelf"]]))
    for _ in range(20):
        bench.add(traffic.group())

    # Reset alone, with the block idle. Rename restarts at ROB ID 120 and the core commits
    # it in the first cycle after reset, so a queue store at 127 is older than a shelf store at 0.
    bench.add(Wait(Bench.drained), arm(2, 0, False, "quiet"), ended(6))
    bench.add(Group([load(75, [1], hit_delay=25), alu(None, [2]), alu(None, [3]), alu(None, [4])]))
    bench.add(Group([alu(None, [5]), alu(None, [6]), alu(None, [7]), store([75, 2])]))
    bench.add(Group([store([75, 3], predicted=True)]))
    for _ in range(20):
        bench.add(traffic.group())

    # Reset alone, then a flush in the first cycle after it. The group transferred with the
    # flush is dropped and rename sends the correct path again.
    bench.add(Wait(Bench.drained), arm(3, 0, False, "flush"), ended(7))
    bench.add(Group([alu(76, [1], wrong=True), store([2], predicted=True, wrong=True), branch([3], mispredict=True, wrong=True)]))
    bench.add(Group([alu(77, [1]), alu(78, [2], predicted=True), store([77, 78])]))
    for _ in range(20):
        bench.add(traffic.group())
    bench.run(finished, 8000)

    if len(plan["falls"]) != 7:
        raise RuntimeError(f"reset: only {len(plan['falls'])} resets placed")
    for fall, end, on_bus, kind, busy in zip(plan["falls"], plan["ends"], plan["on_bus"], plan["kinds"], plan["busy"]):
        inputs, outputs = bench.history[fall]
        if on_bus and (not inputs.disp_valid or outputs.disp_ready):
            raise RuntimeError(f"reset: no group on the bus when rst_n fell in cycle {fall}")
        first = end + 3
        if on_bus:
            for cycle in range(fall + 1, first):
                held, shown = bench.history[cycle]
                if held.disp_valid != inputs.disp_valid or held.disp_uop != inputs.disp_uop or shown.disp_ready:
                    raise RuntimeError(f"reset: the group of cycle {fall} is not held on the bus in cycle {cycle}")
        if not bench.history[first][1].transferred:
            raise RuntimeError(f"reset: no transfer in the first cycle after reset, cycle {first}")
        if kind == "noise":
            driven = [bench.history[cycle][0] for cycle in range(fall, first)]
            if not busy or not all(i.lhit_valid == 0b11 and i.flush_valid and i.commit_valid for i in driven):
                raise RuntimeError(f"reset: the reset of cycle {fall} did not fall in mid-traffic on every port")
        if kind == "quiet":
            inputs = bench.history[first][0]
            if inputs.commit_valid != 1 or inputs.commit_rob_id != RESTART_ROB or inputs.lhit_valid != 0:
                raise RuntimeError(f"reset: no commit alone in the first cycle after reset, cycle {first}")
        if kind == "flush" and not bench.history[first][0].flush_valid:
            raise RuntimeError(f"reset: no flush in the first cycle after reset, cycle {first}")
    note = require(bench, ["queue_older_than_shelf", "age_decided_across_wrap", "flush"])
    falls = ", ".join(str(c) for c in plan["falls"])
    return bench, f"rst_n falls in cycles {falls}: queue entries waiting, the queue full, mid-traffic on every port, idle; {note}"


def run_config():
    bench = Bench("config", 909)
    rng = bench.rng
    traffic = Traffic(rng, first=8, last=60)

    def blocked_shelf(register):
        return Group([load(register, [1], hit_delay=14), alu(next(traffic.destinations), [register], predicted=True)])

    # Packets in every slot position with in-place micro-ops on both sides
    for position in range(SLOTS):
        packets = [Config(shelf_enable=False), Config(override=True), Config(mask=0b01), Config(shelf_enable=False, mask=0b10)]
        packets += [Config(shelf_enable=False, reserved=1 << rng.randrange(13)), Config(shelf_enable=False, mask=0b00)]
        for packet in packets:
            bench.add(blocked_shelf(61))
            slots = [alu(next(traffic.destinations), [2], predicted=True) for _ in range(SLOTS - 1)]
            slots.insert(position, packet)
            bench.add(Group(slots[:SLOTS]))
            bench.add(Group([alu(next(traffic.destinations), [3], predicted=True), alu(next(traffic.destinations), [4])]))
            bench.add(Group([Config()]), Wait(Bench.drained))

    # Mask changes with bound entries waiting
    bench.add(Group([load(62, [1], hit_delay=20), alu(63, [62]), alu(64, [62]), alu(65, [62], predicted=True)]))
    bench.add(Group([Config(mask=0b01), alu(66, [2]), alu(67, [3]), alu(68, [4])]))
    bench.add(Group([Config(mask=0b10), alu(69, [62]), alu(70, [5])]))
    bench.add(Group([Config(mask=0b00), alu(71, [6]), alu(72, [7]), alu(73, [1])]))
    bench.add(Group([Config(mask=0b01, reserved=0x1000), alu(74, [2]), alu(75, [3])]))
    bench.add(Group([Config(shelf_enable=False, reserved=1), alu(76, [3], predicted=True), alu(77, [62], predicted=True)]))
    bench.add(Group([Config(), alu(78, [4]), alu(79, [5]), alu(40, [6])]), Wait(Bench.drained))

    # Shelf disabled, then override, with traffic
    bench.add(Group([Config(shelf_enable=False)]))
    for _ in range(12):
        bench.add(traffic.group())
    bench.add(Group([Config(override=True)]), blocked_shelf(61))
    for _ in range(12):
        bench.add(traffic.group())
    bench.add(Group([Config(override=True, mask=0b10)]))
    for _ in range(6):
        bench.add(traffic.group())
    bench.add(Group([Config()]))
    for _ in range(10):
        bench.add(traffic.group())
    bench.run(finished, 5000)
    return bench, require(bench, ["packet_placed", "packet_ignored"])


def run_full():
    bench = Bench("full", 1010)
    rng = bench.rng
    traffic = Traffic(rng, first=8, last=72)

    # Queue full behind one or two loads, every entry waking in one cycle
    for episode in range(4):
        makers = [alu, alu, address, link] if episode % 2 else [alu]
        bench.add(Group([load(20, [1], hit_delay=60), load(21, [2], hit_delay=50 + 5 * episode)]))
        for _ in range(14):
            slots = []
            for _ in range(rng.randint(1, 4)):
                maker = rng.choice(makers)
                slots.append(maker(next(traffic.destinations), operands(rng, rng.choice((20, 21))), rng.random() < 0.2))
            bench.add(Group(slots))
        bench.add(Wait(Bench.drained))

    # Queue refilled in a shuffled slot order, then every entry requests at once
    for episode in range(12):
        roots = list(range(30, 38))
        bench.add(*packed([load(root, [index % 8], hit_delay=rng.randint(12, 60)) for index, root in enumerate(roots)], rng))
        bench.add(*packed([alu(None, [rng.choice(roots)]) for _ in range(32)], rng))
        bench.add(Group([load(28, [5], hit_delay=80)]))
        if episode % 2:
            wave = [rng.choice([alu, alu, multiply, link])(None if rng.random() < 0.5 else next(traffic.destinations), [28]) for _ in range(32)]
            for instruction in wave:
                if instruction.kind == CLASS_ALU:
                    instruction.latency = rng.randint(1, 3)
                if instruction.kind == CLASS_MULTIPLY and instruction.destination is None:
                    instruction.destination = next(traffic.destinations)
        else:
            wave = [store([28, rng.randrange(8)]) for _ in range(32)]
        bench.add(*packed(wave, rng))
        bench.add(Wait(Bench.drained))

    # Queue entries woken in a shuffled order and refilled while older ones wait
    for episode in range(6):
        roots = [30, 31, 32, 33]
        bench.add(Group([load(root, [index], hit_delay=rng.randint(10, 60)) for index, root in enumerate(roots)]))
        for _ in range(16):
            slots = []
            for _ in range(rng.randint(1, 4)):
                maker = rng.choice([alu, alu, address, link])
                slots.append(maker(next(traffic.destinations), operands(rng, rng.choice(roots))))
            bench.add(Group(slots, gap=rng.randint(0, 3)))
        bench.add(Wait(Bench.drained))

    # Everything to the shelf, with short stalls behind loads
    bench.add(Group([Config(override=True)]))
    for _ in range(120):
        slots = []
        for _ in range(rng.randint(1, 4)):
            if rng.random() < 0.1:
                slots.append(load(next(traffic.destinations), [rng.randrange(8)], hit_delay=rng.randint(3, 20)))
            else:
                maker = rng.choice([alu, alu, address, link])
                slots.append(maker(next(traffic.destinations), traffic.sources(rng.randint(0, 2), 0.3)))
            traffic.recent.append(slots[-1].destination)
        bench.add(Group(slots, gap=rng.choice((0, 0, 0, 1, 3))))
    bench.add(Group([Config()]), Wait(Bench.drained))

    # Shelf backlog in the banks drained while smaller groups keep arriving
    pattern = [alu, alu, store, branch]
    for episode in range(8):
        bench.add(Group([Config(override=True), load(29, [1], hit_delay=12 + episode), alu(None, [29])]))
        for _ in range(4 + episode % 4):
            bench.add(Group([maker(None, [rng.randrange(8)]) if maker is alu else maker([rng.randrange(8)]) for maker in pattern]))
        position = 0
        for _ in range(36):
            size = rng.choice((1, 1, 2, 2, 3))
            slots = []
            for _ in range(size):
                maker = pattern[position % 4]
                slots.append(maker(None, [rng.randrange(8)]) if maker is alu else maker([rng.randrange(8)]))
                position += 1
            bench.add(Group(slots))
        bench.add(Group([Config()]), Wait(Bench.drained))

    # Shelf as full as the reorder buffer allows
    bench.add(Group([load(21, [1], hit_delay=150), alu(22, [21], predicted=True)]))
    for index in range(34):
        bench.add(Group([alu(None, [2], predicted=True), alu(None, [3], predicted=True), store([4], predicted=True), branch([5], predicted=True)]))
    bench.add(Wait(Bench.drained))

    # Shelf-only throughput, refilled from the banks
    bench.add(Group([Config(override=True), load(23, [1], hit_delay=40), alu(None, [23])]))
    for index in range(30):
        bench.add(Group([alu(None, [2]), alu(None, [3]), store([4]), branch([5])]))
    bench.add(Group([Config()]), Wait(Bench.drained))
    for _ in range(10):
        bench.add(traffic.group())

    watch = {"peak": 0, "armed": False, "head": 0, "start": None, "end": None}

    def follow(bench, cycle):
        model = bench.model
        occupancy = model.shelf_tail - model.shelf_head
        watch["peak"] = max(watch["peak"], occupancy)
        if model.override and occupancy >= 60:
            watch["armed"] = True
        if watch["armed"] and watch["start"] is None and model.shelf_head > watch["head"]:
            watch["start"] = cycle + 2
        if watch["start"] is not None and watch["end"] is None and occupancy == 0:
            watch["end"] = cycle + 1
        watch["head"] = model.shelf_head

    bench.hooks.append(follow)
    bench.run(finished, 5000)

    # Measure issue on the ports while the shelf drains
    bench.mark(watch["start"], watch["end"], "shelf")
    rate = bench.rate("shelf")
    events = ["d1_hold_queue_full", "window_bank_reads", "rename_stall"]
    events += [f"window_direct_after_{reads}_reads" for reads in range(4)]
    note = require(bench, events)
    return bench, f"{note}, highest shelf occupancy {watch['peak']}, shelf-only issue rate {rate:.3f}"


def full_window_round(bench, variant):
    rng = bench.rng

    # Move the commit head to a random ROB ID
    spacing = [alu(None, [rng.randrange(8)]) for _ in range(rng.randrange(1, 128))]
    bench.add(*packed(spacing, rng), Wait(Bench.drained))

    # Oldest load, then 128 micro-ops in flight with the two contenders at the ends
    first = [load(20, [1], hit_delay=75)]
    if variant == "shelf_oldest":
        first.append(address(21, [20], predicted=True))
        last = store([20, rng.randrange(8)])
    elif variant == "queue_oldest":
        first.append(store([20, rng.randrange(8)]))
        last = address(21, [20], predicted=True)
    else:
        first.append(alu(None, [22, 20]))
        last = alu(22, [rng.randrange(8)], predicted=True)
    fillers = [alu(None, [rng.randrange(8)]) for _ in range(ROB_IDS - 3)]
    bench.add(*packed(first + fillers + [last], rng), Wait(Bench.drained))


def wrap_age_episode(bench, padding, young, aligned):
    rng = bench.rng

    # Move the commit head to the first ROB ID from here that the episode wants
    def build(bench):
        count = 0
        while not aligned((bench.rename.next_rob + count) % ROB_IDS):
            count += 1
        spacing = [alu(None, [rng.randrange(8)]) for _ in range(count)]
        return packed(spacing, rng) + [Wait(Bench.drained)]

    bench.add(Wait(Bench.drained), expand(build))

    # Oldest load and a shelf store waiting for it, queue entries held below the young ones
    bench.add(Group([load(20, [1], hit_delay=55), store([20], predicted=True)]), Wait(settled()))
    bench.add(*packed([branch([20, rng.randrange(8)]) for _ in range(padding)], rng))

    # Fill the reorder buffer, then the youngest stores take the next queue entries
    makers = [alu, alu, branch, store]
    fillers = []
    for index in range(ROB_IDS - 2 - padding - young):
        maker = makers[index % 4]
        fillers.append(maker(None, [rng.randrange(8)]) if maker is alu else maker([rng.randrange(8)]))
    bench.add(*packed(fillers, rng), Wait(settled(padding)), still_pending(20, "the young stores were sent"))
    bench.add(*packed([store([20, rng.randrange(8)]) for _ in range(young)], rng), Wait(Bench.drained))


def alu_reader(sources, predicted=False):
    return alu(None, sources, predicted)


def age_contest_episode(bench, padding, contender=store):
    rng = bench.rng
    count = QUEUE_DEPTH - padding
    registers = [20 + index for index in range(count)]

    # One load per contest, the hits three cycles apart
    bench.add(Wait(Bench.drained))
    bench.add(*packed([load(register, [rng.randrange(8)], hit_delay=30 + 2 * index) for index, register in enumerate(registers)], rng))
    bench.add(Wait(settled()))
    bench.add(*packed([branch([registers[-1], rng.randrange(8)]) for _ in range(padding)], rng))

    # A queue store next to a shelf store in program order, older or younger, both woken by the same hit
    items = []
    for index, register in enumerate(registers):
        pair = [contender([register, rng.randrange(8)]), contender([register, rng.randrange(8)], predicted=True)]
        items += pair if index % 2 == 0 else pair[::-1]
    bench.add(*packed(items, rng), Wait(Bench.drained))


def run_wrap():
    bench = Bench("wrap", 1111)
    rng = bench.rng
    traffic = Traffic(rng, first=8, last=72)
    for _ in range(300):
        bench.add(traffic.group(dependent=0.5, predicted=0.5))
    for round_number in range(9):
        full_window_round(bench, ["shelf_oldest", "queue_oldest", "hazard"][round_number % 3])

    # Queue entries past the ROB ID wrap against a shelf head before it, per entry and age bit
    wrap_age_episode(bench, 0, QUEUE_DEPTH, lambda head: head % 64 == 32)
    for padding in (0, 8, 16):
        wrap_age_episode(bench, padding, 8 + padding // 16, lambda head: head % 16 == 8)
    for padding in (0, QUEUE_DEPTH - 16):
        wrap_age_episode(bench, padding, 16, lambda head: head % 32 == 16)

    # Queue entries one ROB ID older or younger than the shelf head, in every entry
    for padding in (0, 1, 0):
        age_contest_episode(bench, padding)

    # The same contests on each ALU port and on the branch port
    for mask, contender in ((0b01, alu_reader), (0b10, alu_reader), (0b11, branch)):
        bench.add(Group([Config(mask=mask)]))
        age_contest_episode(bench, 0, contender)
    bench.add(Group([Config()]))

    for _ in range(100):
        bench.add(traffic.group(dependent=0.5, predicted=0.5))
    occupancy = {"peak": 0, "full": 0}

    def follow(bench, cycle):
        count = bench.rob.count()
        occupancy["peak"] = max(occupancy["peak"], count)
        occupancy["full"] += count == ROB_IDS

    bench.hooks.append(follow)
    bench.run(finished, 8000)
    if occupancy["peak"] != ROB_IDS:
        raise RuntimeError(f"wrap: at most {occupancy['peak']} micro-ops in flight")
    rewritten = [rob for rob in range(ROB_IDS) if len(bench.payloads.get(rob, ())) >= 2]
    if len(rewritten) != ROB_IDS:
        raise RuntimeError(f"wrap: only {len(rewritten)} ROB IDs rewritten with new data")
    laps = min(len(bench.payloads[rob]) for rob in range(ROB_IDS))
    note = require(bench, ["age_decided_across_wrap", "shelf_hazard_blocked", "queue_older_than_shelf", "shelf_older_than_queue"])
    return bench, f"{note}, {occupancy['full']} cycles with 128 micro-ops in flight, every ROB ID written with new data at least {laps} times"


def random_packet(rng):
    return Config(shelf_enable=rng.random() < 0.8, override=rng.random() < 0.15,
                  mask=rng.choice((0b01, 0b10, 0b11, 0b11, 0b00)),
                  reserved=rng.choice((0, 0, 0, 0, 1 << rng.randrange(13))))


def run_random():
    bench = Bench("random", 1212, filler=True, shadow=True, hit_delay=(2, 12))
    rng = bench.rng
    traffic = Traffic(rng, first=8, last=24)
    for _ in range(1800):
        group = traffic.group(holes=0.15, dependent=0.5, mispredict=0.03)
        if rng.random() < 0.06:
            group.slots[rng.randrange(len(group.slots))] = random_packet(rng)
        bench.add(group)
        if any(isinstance(item, Instruction) and item.mispredict for item in group.slots):
            for _ in range(rng.randint(1, 5)):
                bench.add(traffic.group(holes=0.15, dependent=0.5, wrong=True))
        if rng.random() < 0.02:
            bench.add(Idle(rng.randint(5, 40)))
    bench.add(Group([Config()]))
    bench.run(finished, 12000)
    return bench, require(bench, ["flush", "packet_ignored", "d1_hold_pending_write", "shelf_hazard_blocked"])


RUNS = {
    "sustained": run_sustained,
    "idle": run_idle,
    "backtoback": run_backtoback,
    "hazard": run_hazard,
    "wakeup": run_wakeup,
    "latency": run_latency,
    "flush": run_flush,
    "reset": run_reset,
    "config": run_config,
    "full": run_full,
    "wrap": run_wrap,
    "random": run_random,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: every run)")
    parser.add_argument("--directory", default=CASES, help="where to write the case files")
    parser.add_argument("--linked-rate", action="store_true", help="print the sustained rate with branch-and-link micro-ops in place of the branches, and write nothing")
    args = parser.parse_args()
    if args.linked_rate:
        print("sustained with branch-and-link: running the model", flush=True)
        bench, note = run_sustained(linked=True)
        print(f"sustained with branch-and-link: {note}")
        return
    names = args.runs or list(RUNS)
    os.makedirs(args.directory, exist_ok=True)
    total = 0
    for name in names:
        print(f"{name}: running the model", flush=True)
        bench, note = RUNS[name]()
        bench.check_select_latency()
        bench.write(args.directory, note)
        total += len(bench.lines)
        print(f"{name}: {len(bench.lines)} cycles, {note}", flush=True)
    print(f"{total} cycles in {len(names)} runs")


if __name__ == "__main__":
    main()
