# Outcrop-SCH reference model

from dataclasses import dataclass, field

QUEUE_DEPTH = 25
SHELF_DEPTH = 128
WINDOW_DEPTH = 12
REGISTERS = 128
ROB_IDS = 128
PORTS = 4
SLOTS = 4

CLASS_ALU = 0
CLASS_MEMORY = 1
CLASS_BRANCH = 2
CLASS_MULTIPLY = 3


class ContractError(Exception):
    """An event that the interface specification says never happens."""


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass
class MicroOp:
    prediction: bool
    kind: int
    latency: int
    rob: int
    destination: int
    destination_valid: bool
    source1: int
    source1_valid: bool
    source2: int
    source2_valid: bool
    payload: int
    port: int = 0
    shelf: bool = False

    @classmethod
    def decode(cls, word):
        return cls(
            prediction=bool(field_of(word, 1, 1)),
            kind=field_of(word, 2, 2),
            latency=field_of(word, 4, 2),
            rob=field_of(word, 6, 7),
            destination=field_of(word, 13, 7),
            destination_valid=bool(field_of(word, 20, 1)),
            source1=field_of(word, 21, 7),
            source1_valid=bool(field_of(word, 28, 1)),
            source2=field_of(word, 29, 7),
            source2_valid=bool(field_of(word, 36, 1)),
            payload=field_of(word, 37, 46),
        )

    def sources(self):
        found = []
        if self.source1_valid:
            found.append(self.source1)
        if self.source2_valid:
            found.append(self.source2)
        return found

    def reads(self, register):
        return register in self.sources()

    def writes(self):
        return self.destination if self.destination_valid else None

    def issue_word(self, payload):
        word = payload
        word |= self.rob << 46
        word |= self.destination << 53
        word |= self.source1 << 60
        word |= self.source2 << 67
        word |= self.kind << 74
        return word


@dataclass
class Packet:
    shelf_enable: bool
    override: bool
    mask: int
    ignored: bool

    @classmethod
    def decode(cls, word):
        mask = field_of(word, 3, 2)
        reserved = field_of(word, 83, 13)
        return cls(
            shelf_enable=bool(field_of(word, 1, 1)),
            override=bool(field_of(word, 2, 1)),
            mask=mask,
            ignored=(mask == 0 or reserved != 0),
        )


EMPTY = "empty"
DROPPED = "dropped"


@dataclass
class Inputs:
    rst_n: int = 0
    disp_valid: int = 0
    disp_uop: list = field(default_factory=lambda: [0] * SLOTS)
    lhit_valid: int = 0
    lhit_tag: list = field(default_factory=lambda: [0, 0])
    flush_valid: int = 0
    commit_valid: int = 0
    commit_rob_id: int = 0


@dataclass
class Outputs:
    disp_ready: int
    iss_valid: list
    iss_uop: list
    select: list
    transferred: bool


@dataclass
class QueueEntry:
    uop: MicroOp
    ready1: bool
    ready2: bool


@dataclass
class Tag:
    register: int
    origin: str
    index: int
    latency: int = 0
    from_shelf: bool = False


@dataclass
class Grant:
    uop: MicroOp
    from_shelf: bool


class Scheduler:
    def __init__(self, queue_depth=QUEUE_DEPTH):
        self.queue_depth = queue_depth
        self.cycle = 0
        self.synchronizer = [0, 0]
        self.events = {}
        self.payload = [None] * ROB_IDS
        self.reset_state()

    def count(self, name, amount=1):
        self.events[name] = self.events.get(name, 0) + amount

    # Reset
    def reset_state(self):
        self.shelf_enable = True
        self.override = False
        self.mask = 0b11
        self.toggle = 0
        self.head = 0
        self.ready = [True] * REGISTERS
        self.reserved = [False] * REGISTERS
        self.d0 = []
        self.rewritten_group = None
        self.disp_ready_register = True
        self.flush_register = False
        self.lhit_register = []
        self.queue = []
        self.head_waiting = None
        self.previous_head = None
        self.empty_shelf()
        self.empty_issue()
        self.iss_valid_register = [False] * PORTS
        self.iss_word = [0] * PORTS
        self.iss_defined = [False] * PORTS

    def empty_shelf(self):
        self.shelf = {}
        self.present_from = {}
        self.shelf_head = 0
        self.shelf_tail = 0
        self.shelf_fetch = 0

    def empty_issue(self):
        self.stage_is2 = [None] * PORTS
        self.stage_ip = [None] * PORTS
        self.broadcasts = {}
        self.result_slots = [set() for _ in range(PORTS)]

    def in_reset(self, rst_n):
        return rst_n == 0 or self.synchronizer[1] == 0

    def clock_synchronizer(self, rst_n):
        if rst_n == 0:
            self.synchronizer = [0, 0]
        else:
            self.synchronizer = [1, self.synchronizer[0]]

    # Program order
    def age(self, rob):
        return (rob - self.head) % ROB_IDS

    # One cycle
    def step(self, inputs):
        now = self.cycle
        if self.in_reset(inputs.rst_n):
            outputs = Outputs(0, [0] * PORTS, [None] * PORTS, [None] * PORTS, False)
            self.reset_state()
            self.clock_synchronizer(inputs.rst_n)
            self.cycle += 1
            return outputs

        # Drive outputs from registers
        disp_ready = self.disp_ready_register
        iss_valid = [int(v) for v in self.iss_valid_register]
        iss_uop = [self.iss_word[p] if self.iss_defined[p] else None for p in range(PORTS)]

        tags = self.broadcast_tags(now)
        flushing = self.flush_register

        # Dispatch D1
        placed = []
        entries = []
        if not flushing:
            placed, entries = self.place_group(tags)

        # Select
        grants = self.select(now, tags)

        # Shelf window fill
        if not flushing:
            self.fill_window(now, [uop for uop in placed if uop.shelf])

        # Scoreboard and queue writes
        self.write_scoreboard(placed, grants, tags, flushing)
        self.write_queue(entries, grants, tags)
        self.retire_heads(grants)
        self.book_results(now, grants)

        # Payload write and read
        self.access_payload(placed)

        # Issue pipeline
        self.advance_issue(grants, inputs.flush_valid, flushing)

        # Dispatch D0
        transferred = bool(disp_ready and inputs.disp_valid)
        if transferred:
            self.d0.append(self.decode_group(inputs.disp_valid, inputs.disp_uop))

        # Flush
        if flushing:
            self.apply_flush()

        self.disp_ready_register = len(self.d0) <= 1

        # Input registers
        self.flush_register = bool(inputs.flush_valid)
        self.lhit_register = [(pipe, inputs.lhit_tag[pipe]) for pipe in range(2) if (inputs.lhit_valid >> pipe) & 1]
        if inputs.commit_valid:
            self.head = inputs.commit_rob_id

        self.clock_synchronizer(inputs.rst_n)
        self.cycle += 1
        select = [grants[p].uop.rob if grants[p] else None for p in range(PORTS)]
        return Outputs(int(disp_ready), iss_valid, iss_uop, select, transferred)

    # Broadcast tags
    def broadcast_tags(self, now):
        tags = list(self.broadcasts.pop(now, []))
        ports = [tag.index for tag in tags]
        if len(ports) != len(set(ports)):
            raise ContractError(f"cycle {now}: two port tags on one port")
        for pipe, register in self.lhit_register:
            tags.append(Tag(register, "lhit", pipe))
        return tags

    @staticmethod
    def matching(tags, register):
        for tag in tags:
            if tag.register == register:
                return tag
        return None

    # Dispatch
    def decode_group(self, valid, words):
        group = []
        robs = []
        for slot in range(SLOTS):
            if not (valid >> slot) & 1:
                group.append(EMPTY)
            elif words[slot] & 1:
                group.append(Packet.decode(words[slot]))
            else:
                uop = MicroOp.decode(words[slot])
                robs.append(uop.rob)
                group.append(uop)
        for earlier, later in zip(robs, robs[1:]):
            if later != (earlier + 1) % ROB_IDS:
                raise ContractError(f"cycle {self.cycle}: ROB IDs {robs} of a group are not consecutive")
        return group

    def bind_port(self, uop):
        if uop.kind == CLASS_MEMORY:
            return 2
        if uop.kind in (CLASS_BRANCH, CLASS_MULTIPLY):
            return 3
        if self.mask == 0b01:
            port = 0
        elif self.mask == 0b10:
            port = 1
        else:
            port = self.toggle
        self.toggle ^= 1
        return port

    def place_group(self, tags):
        if not self.d0:
            return [], []
        group = self.d0[0]
        queue_free = self.queue_depth - len(self.queue)
        shelf_free = SHELF_DEPTH - (self.shelf_tail - self.shelf_head)
        queue_placed = 0
        shelf_placed = 0
        written = set()
        placed = []
        entries = []

        while group:
            slot = group[0]
            if isinstance(slot, Packet):
                if not slot.ignored:
                    self.shelf_enable = slot.shelf_enable
                    self.override = slot.override
                    self.mask = slot.mask
                else:
                    self.count("packet_ignored")
                self.count("packet_placed")
                group.pop(0)
                continue
            if not isinstance(slot, MicroOp):
                group.pop(0)
                continue

            uop = slot
            uop.shelf = self.shelf_enable and (uop.prediction or self.override)
            if uop.shelf:
                if shelf_free <= shelf_placed:
                    self.count("d1_hold_shelf_full")
                    break
                destination = uop.writes()
                if destination is not None:
                    if destination in written:
                        self.count("d1_hold_same_group_write")
                        self.rewritten_group = group
                        break
                    if not self.ready[destination] or self.reserved[destination]:
                        self.count("d1_hold_pending_write")
                        if group is self.rewritten_group:
                            self.count("d1_hold_after_same_group_write")
                        break
                shelf_placed += 1
            else:
                if queue_free <= queue_placed:
                    self.count("d1_hold_queue_full")
                    break
                entry = QueueEntry(uop, True, True)
                if uop.source1_valid:
                    entry.ready1 = self.capture(uop.source1, written, tags)
                if uop.source2_valid:
                    entry.ready2 = self.capture(uop.source2, written, tags)
                entries.append(entry)
                queue_placed += 1

            uop.port = self.bind_port(uop)
            group.pop(0)
            placed.append(uop)
            if uop.destination_valid:
                written.add(uop.destination)

        if not group:
            self.d0.pop(0)
        return placed, entries

    def capture(self, register, written, tags):
        if register in written:
            self.count("d1_source_written_in_group")
            return False
        if self.ready[register] and not self.reserved[register]:
            return True
        tag = self.matching(tags, register)
        if tag is None:
            return False
        self.count(f"d1_capture_{tag.origin}_{tag.index}")
        if tag.origin == "lhit":
            self.count("d1_capture_lhit_tag")
        elif tag.latency == 1:
            self.count("d1_capture_port_tag")
        else:
            self.count("d1_capture_delayed_tag")
        return True

    # Queue
    def source_ready(self, entry, tags):
        ready1 = entry.ready1 or self.matching(tags, entry.uop.source1) is not None
        ready2 = entry.ready2 or self.matching(tags, entry.uop.source2) is not None
        return ready1 and ready2

    def slot_free(self, uop, now):
        if uop.latency == 0:
            return True
        return now + uop.latency not in self.result_slots[uop.port]

    def held_latencies(self, uop, now):
        slots = self.result_slots[uop.port]
        if uop.latency == 1 and now + 1 in slots:
            return {2, 3} if now + 2 in slots else {2}
        if uop.latency == 2 and now + 2 in slots:
            return {3}
        return set()

    def head_held_latencies(self, now):
        heads = self.heads()
        if not heads or heads[0].rob != self.head_waiting:
            return set()
        return self.held_latencies(heads[0], now)

    def queue_held_latencies(self, now):
        held = [set() for _ in range(PORTS)]
        if self.previous_head is None:
            return held
        for entry in self.queue:
            if self.age(entry.uop.rob) >= self.age(self.previous_head):
                continue
            if entry.ready1 and entry.ready2:
                held[entry.uop.port] |= self.held_latencies(entry.uop, now)
        return held

    def queue_candidates(self, now, tags):
        requesters = [None] * PORTS
        held = [set() for _ in range(PORTS)]
        for entry in self.queue:
            port = entry.uop.port
            if requesters[port] is not None:
                continue
            if not self.source_ready(entry, tags):
                continue
            if not self.slot_free(entry.uop, now):
                self.count("result_slot_blocked")
                if entry.ready1 and entry.ready2:
                    held[port] |= self.held_latencies(entry.uop, now)
                continue
            requesters[port] = entry

        # The oldest requester is no candidate while a waiting micro-op holds its latency
        candidates = list(requesters)
        heads = self.heads()
        head_held = self.head_held_latencies(now)
        for port, entry in enumerate(requesters):
            if entry is None:
                continue
            if entry.uop.latency in held[port]:
                self.count("slot_held_for_older_queue")
                candidates[port] = None
            elif entry.uop.latency in head_held and port == heads[0].port and self.age(entry.uop.rob) > self.age(heads[0].rob):
                self.count("slot_held_for_head")
                candidates[port] = None
        return requesters, candidates

    # Shelf
    def heads(self):
        return [self.shelf[position] for position in range(self.shelf_head, min(self.shelf_head + 4, self.shelf_tail))]

    def present(self, position, now):
        return position < self.shelf_fetch and self.present_from[position] <= now

    def hazard(self, uop):
        destination = uop.writes()
        if destination is None:
            return False
        for entry in self.queue:
            older = entry.uop
            if self.age(older.rob) >= self.age(uop.rob):
                continue
            if older.reads(destination) or older.writes() == destination:
                return True
        return False

    def fill_window(self, now, shelf_placed):
        fetch = self.shelf_fetch
        occupancy = fetch - self.shelf_head
        reads = min(4, WINDOW_DEPTH - occupancy, self.shelf_tail - fetch)
        for position in range(fetch, fetch + reads):
            self.present_from[position] = now + 2
        fetch += reads
        direct = 0
        if fetch == self.shelf_tail:
            direct = min(len(shelf_placed), WINDOW_DEPTH - occupancy - reads)
        for position in range(self.shelf_tail, self.shelf_tail + direct):
            self.present_from[position] = now + 1
        fetch += direct
        if reads:
            self.count("window_bank_reads", reads)
        if direct:
            self.count("window_direct_writes", direct)
            self.count(f"window_direct_after_{reads}_reads")
        for uop in shelf_placed:
            self.shelf[self.shelf_tail] = uop
            self.shelf_tail += 1
        self.shelf_fetch = fetch

    def retire_heads(self, grants):
        issued = sum(1 for grant in grants if grant and grant.from_shelf)
        for position in range(self.shelf_head, self.shelf_head + issued):
            del self.shelf[position]
            del self.present_from[position]
        self.shelf_head += issued

    # Select
    def select(self, now, tags):
        requesters, candidates = self.queue_candidates(now, tags)
        heads = self.heads()
        to_queue = [False] * PORTS
        for port in range(PORTS):
            if requesters[port] is None:
                continue
            if not heads:
                to_queue[port] = True
                continue
            queue_rob = requesters[port].uop.rob
            to_queue[port] = self.age(queue_rob) < self.age(heads[0].rob)
            if to_queue[port] != (queue_rob < heads[0].rob):
                self.count("age_decided_across_wrap")

        grants = [None] * PORTS
        taken_ports = set()
        head_writes = set()
        queue_held = self.queue_held_latencies(now)
        for k, uop in enumerate(heads):
            position = self.shelf_head + k
            if not self.present(position, now):
                break
            if not all((self.ready[s] or self.matching(tags, s) is not None) and s not in head_writes for s in uop.sources()):
                if k and tags:
                    self.count(f"shelf_head_{k}_waits_after_issue")
                break
            if self.hazard(uop):
                self.count("shelf_hazard_blocked")
                if k:
                    self.count(f"shelf_head_{k}_hazard_after_issue")
                break
            if uop.port in taken_ports:
                break
            if not self.slot_free(uop, now):
                self.count("result_slot_blocked")
                break
            if uop.latency in queue_held[uop.port]:
                self.count("slot_held_for_older_queue")
                break
            if to_queue[uop.port]:
                self.count("queue_older_than_shelf")
                break
            if requesters[uop.port] is not None:
                self.count("shelf_older_than_queue")
            if any(not self.ready[s] for s in uop.sources()):
                self.count(f"shelf_head_{k}_woken_by_tag")
            grants[uop.port] = Grant(uop, True)
            taken_ports.add(uop.port)
            if uop.destination_valid:
                head_writes.add(uop.destination)

        for port in range(PORTS):
            if grants[port] is None and candidates[port] is not None:
                grants[port] = Grant(candidates[port].uop, False)

        self.previous_head = heads[0].rob if heads else None
        self.head_waiting = None
        if heads and self.present(self.shelf_head, now) and not self.hazard(heads[0]):
            head = heads[0]
            granted = grants[head.port] is not None and grants[head.port].uop is head
            if not granted and all(self.ready[s] or self.matching(tags, s) is not None for s in head.sources()):
                self.head_waiting = head.rob

        self.note_back_to_back(grants, tags)
        return grants

    def note_back_to_back(self, grants, tags):
        for grant in grants:
            if grant is None:
                continue
            for source in grant.uop.sources():
                tag = self.matching(tags, source)
                if tag is None or tag.origin != "port" or tag.latency != 1:
                    continue
                producer = "shelf" if tag.from_shelf else "queue"
                consumer = "shelf" if grant.from_shelf else "queue"
                self.count(f"back_to_back_{producer}_{consumer}")

    def book_results(self, now, grants):
        for port, grant in enumerate(grants):
            if grant is None or grant.uop.latency == 0:
                continue
            due = now + grant.uop.latency
            if due in self.result_slots[port]:
                raise ContractError(f"cycle {now}: result slot {due} of port {port} taken twice")
            self.result_slots[port].add(due)
            if grant.uop.destination_valid:
                tag = Tag(grant.uop.destination, "port", port, grant.uop.latency, grant.from_shelf)
                self.broadcasts.setdefault(due, []).append(tag)
        for port in range(PORTS):
            self.result_slots[port] = {due for due in self.result_slots[port] if due > now}

    # Scoreboard
    def write_scoreboard(self, placed, grants, tags, flushing):
        ready_clear = set()
        reserved_set = set()
        for uop in placed:
            if uop.destination_valid:
                if uop.shelf:
                    reserved_set.add(uop.destination)
                else:
                    ready_clear.add(uop.destination)
        for grant in grants:
            if grant and grant.from_shelf and grant.uop.destination_valid:
                ready_clear.add(grant.uop.destination)
        broadcast = {tag.register for tag in tags}

        for register in sorted(ready_clear & broadcast):
            raise ContractError(f"cycle {self.cycle}: ready bit of register {register} set and cleared in one cycle")
        for register in sorted(reserved_set & broadcast):
            raise ContractError(f"cycle {self.cycle}: reserved bit of register {register} set and cleared in one cycle")

        for register in broadcast:
            self.ready[register] = True
            self.reserved[register] = False
        for register in ready_clear:
            self.ready[register] = False
        for register in reserved_set:
            self.reserved[register] = True

        if flushing:
            if ready_clear or reserved_set:
                self.count("flush_wins_over_clear")
            self.ready = [True] * REGISTERS
            self.reserved = [False] * REGISTERS

    def write_queue(self, entries, grants, tags):
        granted = {id(grant.uop) for grant in grants if grant and not grant.from_shelf}
        self.queue = [entry for entry in self.queue if id(entry.uop) not in granted]
        for entry in self.queue:
            if self.matching(tags, entry.uop.source1) is not None:
                entry.ready1 = True
            if self.matching(tags, entry.uop.source2) is not None:
                entry.ready2 = True
        self.queue.extend(entries)

    # Payload
    def access_payload(self, placed):
        reading = {uop.rob for uop in self.stage_is2 if uop is not None}
        for uop in placed:
            if uop.rob in reading:
                raise ContractError(f"cycle {self.cycle}: payload of ROB ID {uop.rob} written and read in one cycle")
        for uop in placed:
            self.payload[uop.rob] = uop.payload

    # Issue pipeline
    def advance_issue(self, grants, flush_valid, flushing):
        for port in range(PORTS):
            in_ip = self.stage_ip[port]
            if in_ip is not None:
                self.iss_word[port] = in_ip
                self.iss_defined[port] = True
            self.iss_valid_register[port] = in_ip is not None and not flush_valid and not flushing
            in_is2 = self.stage_is2[port]
            if in_is2 is not None:
                payload = self.payload[in_is2.rob]
                if payload != in_is2.payload:
                    raise ContractError(f"cycle {self.cycle}: payload of ROB ID {in_is2.rob} was overwritten before it was read")
                self.stage_ip[port] = in_is2.issue_word(payload)
            else:
                self.stage_ip[port] = None
            self.stage_is2[port] = grants[port].uop if grants[port] else None

    # Flush
    def apply_flush(self):
        self.queue = []
        self.empty_shelf()
        self.empty_issue()
        self.head_waiting = None
        self.previous_head = None
        for group in self.d0:
            for slot, item in enumerate(group):
                if isinstance(item, MicroOp):
                    group[slot] = DROPPED
                if isinstance(item, Packet):
                    self.count("packet_kept_at_flush")
        self.count("flush")
