#!/usr/bin/env python3
import argparse
import heapq
import random
import sys
from collections import deque
from dataclasses import dataclass, field

from grazer_ref import reset_row, set_hash

# PIPELINE CONSTANTS
SETS = 16
WAYS = 4
SLOTS = 512
LANE_DEPTH = 3
DISPATCH_DEPTH = 4
EGRESS_DEPTH = 8
READ_RETURN = 5                                  # ctx_valid at grant + 5
WRITE_LATENCY = 2                                # W = completion grant + 2
WAKE_TO_QUEUE = 3                                # picked in p, in the waiter queue at the end of p + 3

# The context is loaded into the entry buffer in the cycle ctx_valid is high, so the first micro-op runs one cycle later.
CONTEXT_TO_MICRO_OP = 1

# WORKLOAD
OPCODE_MIX = ((0, 1, 7, 8), (0, 1, 7, 8), (3, 4, 5, 6), (2, 9))    # 3, 3, 2 and 4 micro-ops, 3 on average


@dataclass(eq=False)
class Event:
    conn: int
    micro_ops: int
    serial: int
    accepted: int = 0
    released: int = -1                           # cycle W of the holder whose release woke this event


@dataclass(eq=False)
class Lock:
    conn: int
    set_index: int
    way: int
    handoff: bool = False
    waiters: deque = field(default_factory=deque)    # (slot, event), head first


@dataclass(eq=False)
class Entry:
    event: Event
    lock: Lock
    state: str = "read"                          # read, reading, running, done
    ready: int = 0
    left: int = 0


@dataclass(eq=False)
class Wake:
    lock: Lock
    slot: int
    event: Event
    last: bool
    since: int


class Workload:
    def __init__(self, seed, connections=1024, collide=0.1):
        self.random = random.Random(seed)
        self.busy = self.random.sample(range(2048), connections)
        self.collide = collide
        self.serials = {}

    def next(self, model):
        if model.conn_lock and self.random.random() < self.collide:
            conn = self.random.choice(list(model.conn_lock))
        else:
            while True:
                conn = self.random.choice(self.busy)
                if conn not in model.conn_lock:
                    break
        opcode = self.random.choice(self.random.choice(OPCODE_MIX))
        serial = self.serials.get(conn, 0)
        self.serials[conn] = serial + 1
        return Event(conn, reset_row(opcode).last + 1, serial)


class Script:
    def __init__(self, events):
        self.events = deque(events)
        self.serials = {}

    def next(self, model):
        if not self.events:
            return None
        conn, micro_ops = self.events.popleft()
        serial = self.serials.get(conn, 0)
        self.serials[conn] = serial + 1
        return Event(conn, micro_ops, serial)


class Grazer:
    def __init__(self, lanes, source, ready=lambda cycle: True, context_to_micro_op=CONTEXT_TO_MICRO_OP):
        self.lanes = lanes
        self.context_to_micro_op = context_to_micro_op
        self.source = source
        self.ready = ready
        self.cycle = 0

        # lock table and parking
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.conn_lock = {}
        self.free_slots = [list(range(0, 256)), list(range(256, 512))]
        self.wake_pending = deque()
        self.wake_reads = deque()                # (enter cycle, Wake)
        self.waiter_queue = deque()

        # dispatch, lanes, completion, egress
        self.dispatch = deque()
        self.lane_entries = [[] for _ in range(lanes)]
        self.lane_running = [None] * lanes
        self.dispatch_pointer = 0
        self.completion_pointer = 0
        self.bank_pointer = [0] * 8
        self.completion = deque()                # (W, event, lock)
        self.egress = deque()
        self.output = None

        self.new_event = None
        self.last_serial = {}
        self.stats = dict(delivered=0, accepted=0, parks=0, wakes=0, checks=0, set_full=0, park_full=0,
                          pointer_conflict=0, new_checks=0, dispatch_room=0, waiter_wait=0, bank_conflict=0,
                          write_priority=0, completion_wait=0, egress_full=0, micro_op_busy=0,
                          lane_full=0, dispatch_empty=0)
        self.wake_latency = []
        self.release_cycles = []
        self.check_cycles = []
        self.last_delivery = 0

    # PARKING SLOTS
    def take_slot(self, avoid_half):
        halves = [half for half in (0, 1) if half != avoid_half and self.free_slots[half]]
        if not halves:
            return None
        half = min(halves, key=lambda h: self.free_slots[h][0])
        return heapq.heappop(self.free_slots[half])

    def step(self):
        t = self.cycle
        stats = self.stats

        # REGISTERED VIEWS AT THE START OF THE CYCLE
        egress_free = EGRESS_DEPTH - len(self.egress)
        dispatch_free = DISPATCH_DEPTH - len(self.dispatch)
        waiters_in_flight = len(self.waiter_queue) + len(self.wake_reads)
        room = [len(entries) < LANE_DEPTH for entries in self.lane_entries]

        # COMPLETION GRANT
        write_bank = None
        requests = [lane for lane in range(self.lanes)
                    if any(entry.state == "done" and entry.ready <= t for entry in self.lane_entries[lane])]
        if requests:
            if egress_free - len(self.completion) >= 1:
                lane = min(requests, key=lambda l: (l - self.completion_pointer) % self.lanes)
                self.completion_pointer = (lane + 1) % self.lanes
                entry = next(e for e in self.lane_entries[lane] if e.state == "done" and e.ready <= t)
                self.lane_entries[lane].remove(entry)
                self.completion.append((t + WRITE_LATENCY, entry.event, entry.lock))
                write_bank = entry.event.conn & 7
                stats["completion_wait"] += len(requests) - 1
            else:
                stats["egress_full"] += 1
                stats["completion_wait"] += len(requests)

        # READ CROSSBAR
        wanted = {}
        for lane in range(self.lanes):
            entry = next((e for e in self.lane_entries[lane] if e.state == "read"), None)
            if entry is not None:
                wanted.setdefault(entry.event.conn & 7, []).append((lane, entry))
        for bank, lanes in wanted.items():
            if bank == write_bank:
                stats["write_priority"] += len(lanes)
                continue
            lane, entry = min(lanes, key=lambda item: (item[0] - self.bank_pointer[bank]) % self.lanes)
            self.bank_pointer[bank] = (lane + 1) % self.lanes
            entry.state = "reading"
            entry.ready = t + READ_RETURN + self.context_to_micro_op
            stats["bank_conflict"] += len(lanes) - 1

        # MICRO-OP UNITS
        for lane in range(self.lanes):
            entry = self.lane_running[lane]
            if entry is None:
                entry = next((e for e in self.lane_entries[lane] if e.state == "reading" and e.ready <= t), None)
                if entry is not None:
                    entry.state = "running"
                    entry.left = entry.event.micro_ops
                    self.lane_running[lane] = entry
            if entry is not None:
                stats["micro_op_busy"] += 1
                entry.left -= 1
                if entry.left == 0:
                    entry.state = "done"
                    entry.ready = t + 1
                    self.lane_running[lane] = None

        # RELEASE AT W
        commits = []
        while self.completion and self.completion[0][0] == t:
            _, event, lock = self.completion.popleft()
            commits.append(event)
            if lock.waiters:
                slot, waiter = lock.waiters.popleft()
                lock.handoff = True
                waiter.released = t
                self.wake_pending.append(Wake(lock, slot, waiter, not lock.waiters, t))
                self.release_cycles.append(t)
            else:
                self.ways[lock.set_index][lock.way] = None
                del self.conn_lock[lock.conn]
        assert len(commits) <= 1

        # WAKE SCHEDULER
        wake = None
        if self.wake_pending and self.wake_pending[0].since < t and waiters_in_flight < self.lanes:
            wake = self.wake_pending.popleft()
            self.wake_reads.append((t + WAKE_TO_QUEUE, wake))

        # DISPATCH TO A LANE
        if self.dispatch:
            candidates = [lane for lane in range(self.lanes) if room[lane]]
            if candidates:
                lane = min(candidates, key=lambda l: (l - self.dispatch_pointer) % self.lanes)
                self.dispatch_pointer = (lane + 1) % self.lanes
                event, lock = self.dispatch.popleft()
                self.lane_entries[lane].append(Entry(event, lock))
            else:
                stats["lane_full"] += 1
        else:
            stats["dispatch_empty"] += 1

        # LOCK CHECK
        if self.waiter_queue:
            event, lock = self.waiter_queue[0]
            if dispatch_free >= 1:
                self.waiter_queue.popleft()
                lock.handoff = False
                self.dispatch.append((event, lock))
                self.wake_latency.append(t - event.released)
                self.check_cycles.append(t)
                stats["checks"] += 1
            else:
                stats["waiter_wait"] += 1
        elif self.new_event is not None:
            event = self.new_event
            lock = self.conn_lock.get(event.conn)
            if lock is not None:
                avoid = wake.slot >> 8 if wake else None
                pointer_half = lock.waiters[-1][0] >> 8 if lock.waiters else None
                if not any(self.free_slots[half] for half in (0, 1) if half != avoid):
                    stats["park_full"] += 1
                elif wake and not wake.last and pointer_half == wake.slot >> 8:
                    stats["pointer_conflict"] += 1
                else:
                    slot = self.take_slot(avoid)
                    lock.waiters.append((slot, event))
                    self.new_event = None
                    stats["parks"] += 1
                    stats["new_checks"] += 1
                    stats["checks"] += 1
            else:
                set_index = set_hash(event.conn)
                free_ways = [way for way in range(WAYS) if self.ways[set_index][way] is None]
                if not free_ways:
                    stats["set_full"] += 1
                elif dispatch_free > waiters_in_flight:
                    lock = Lock(event.conn, set_index, free_ways[0])
                    self.ways[set_index][free_ways[0]] = lock
                    self.conn_lock[event.conn] = lock
                    self.dispatch.append((event, lock))
                    self.new_event = None
                    stats["new_checks"] += 1
                    stats["checks"] += 1
                else:
                    stats["dispatch_room"] += 1

        # EGRESS
        if self.output is not None and self.ready(t):
            self.deliver(self.output)
            self.output = None
        for event in commits:
            if self.output is None and not self.egress:
                self.output = event
            else:
                self.egress.append(event)
        if self.output is None and self.egress:
            self.output = self.egress.popleft()

        # WAITER QUEUE FILL
        while self.wake_reads and self.wake_reads[0][0] == t:
            _, entering = self.wake_reads.popleft()
            self.waiter_queue.append((entering.event, entering.lock))
            heapq.heappush(self.free_slots[entering.slot >> 8], entering.slot)
            stats["wakes"] += 1

        # INGRESS
        if self.new_event is None:
            self.new_event = self.source.next(self)
            if self.new_event is not None:
                self.new_event.accepted = t + 1
                stats["accepted"] += 1

        self.cycle += 1
        if self.cycle - self.last_delivery > 5000 and self.busy():
            raise RuntimeError(f"no result for 5000 cycles at cycle {self.cycle} (deadlock)")

    def deliver(self, event):
        previous = self.last_serial.get(event.conn, -1)
        if event.serial != previous + 1:
            raise RuntimeError(f"connection {event.conn} result {event.serial} after {previous}")
        self.last_serial[event.conn] = event.serial
        self.stats["delivered"] += 1
        self.last_delivery = self.cycle

    def busy(self):
        return bool(self.conn_lock or self.new_event or self.output)


def measure(lanes, seed, cycles, warmup, ready=lambda cycle: True, context_to_micro_op=CONTEXT_TO_MICRO_OP,
            collide=0.1):
    model = Grazer(lanes, Workload(seed, collide=collide), ready, context_to_micro_op)
    for _ in range(warmup):
        model.step()
    start = dict(model.stats)
    wake_start = len(model.wake_latency)
    for _ in range(cycles):
        model.step()
    delta = {name: model.stats[name] - start[name] for name in model.stats}
    delta["wake_latency"] = model.wake_latency[wake_start:]
    return delta


def uncontended_wakeup(lanes):
    model = Grazer(lanes, Script([(5, 3), (5, 3)]))
    for _ in range(100):
        model.step()
    if len(model.release_cycles) != 1 or len(model.check_cycles) != 1:
        raise RuntimeError("wakeup scenario did not park and wake exactly one event")
    return model.check_cycles[0] - model.release_cycles[0]


def main():
    parser = argparse.ArgumentParser(description="Grazer-CUE cycle-level performance model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 3, 4, 5])
    parser.add_argument("--collide", type=float, default=0.1, help="share of events aimed at a locked connection")
    args = parser.parse_args()

    need = 0.541
    goal = need * 1.1

    print(f"workload: 1024 busy connections, {100 * args.collide:.1f}% aimed at a locked connection, 3 micro-ops on average, "
          f"seed {args.seed}, {args.cycles} cycles after {args.warmup} of warm-up")
    print()
    header = ("LANES", "events/cycle", "events/kcycle", "parked", "wake mean", "wake max", "set full",
              "bank conflict", "write first", "lane full", "micro-op busy")
    print("| " + " | ".join(header) + " |")
    first = None
    runs = {}
    for lanes in args.lanes:
        run = measure(lanes, args.seed, args.cycles, args.warmup, collide=args.collide)
        runs[lanes] = run
        rate = run["delivered"] / args.cycles
        latency = run["wake_latency"]
        parked = run["parks"] / max(1, run["new_checks"])
        row = (f"{lanes}", f"{rate:.3f}", f"{1000 * rate:.0f}", f"{100 * parked:.1f}%",
               f"{sum(latency) / max(1, len(latency)):.2f}", f"{max(latency, default=0)}",
               f"{run['set_full']}", f"{run['bank_conflict']}", f"{run['write_priority']}",
               f"{run['lane_full']}", f"{run['micro_op_busy'] / (lanes * args.cycles):.2f}")
        print("| " + " | ".join(row) + " |")
        if first is None and rate >= goal:
            first = lanes
    print()
    print(f"need {need} events/cycle, goal with 10% margin {goal:.3f}: "
          f"{'first met at LANES=' + str(first) if first else 'not met in the range'}")

    print()
    print("lock check use, per 1000 cycles:")
    header = ("LANES", "checks", "waiter checks", "held: set full", "held: dispatch room", "held: parking full",
              "held: pointer conflict", "waiter held")
    print("| " + " | ".join(header) + " |")
    for lanes, run in runs.items():
        scale = 1000 / args.cycles
        row = [f"{lanes}"] + [f"{run[name] * scale:.1f}" for name in
                              ("checks", "wakes", "set_full", "dispatch_room", "park_full", "pointer_conflict",
                               "waiter_wait")]
        print("| " + " | ".join(row) + " |")

    print()
    print("context used in its arrival cycle (first micro-op at grant + 5 instead of grant + 6):")
    for lanes in args.lanes:
        run = measure(lanes, args.seed, args.cycles, args.warmup, context_to_micro_op=0, collide=args.collide)
        print(f"  LANES={lanes}: {run['delivered'] / args.cycles:.3f} events/cycle")
    # The specification allows at most 6 cycles from a write-back to its waiter's lock check.
    print()
    status = 0
    for lanes in args.lanes:
        latency = uncontended_wakeup(lanes)
        print(f"uncontended wakeup, LANES={lanes}: waiter in the lock check at W+{latency}")
        if latency > 6:
            print(f"FAIL wakeup {latency} cycles exceeds 6")
            status = 1

    print()
    print("output stalls (LANES=4):")
    patterns = (
        ("res_ready 50% random", lambda cycle, rng=random.Random(args.seed + 7): rng.random() < 0.5),
        ("res_ready low 100 of every 400 cycles", lambda cycle: cycle % 400 >= 100),
        ("res_ready low 2000 cycles, then high", lambda cycle: not (args.warmup <= cycle < args.warmup + 2000)),
    )
    for name, ready in patterns:
        run = measure(4, args.seed, args.cycles // 4, args.warmup, ready, collide=args.collide)
        rate = run["delivered"] / (args.cycles // 4)
        print(f"  {name}: {rate:.3f} events/cycle, completion held by a full egress in {run['egress_full']} cycles, "
              f"order kept, no deadlock")
    return status


if __name__ == "__main__":
    sys.exit(main())
