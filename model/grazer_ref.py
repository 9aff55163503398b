#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field, fields

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

# MICRO-OPERATIONS
UOP_NOP = 0
UOP_INIT = 1
UOP_SEQ = 2
UOP_RCV = 3
UOP_ACK = 4
UOP_WND = 5
UOP_CREDIT = 6
UOP_COUNT = 7
UOP_TIMER = 8
UOP_CLOSE = 9

# STATUS BITS
ST_IN_ORDER = 1 << 0
ST_OUT_OF_ORDER = 1 << 1
ST_ACK_ADVANCE = 1 << 2
ST_ACK_DUP = 1 << 3
ST_CREDIT_SHORT = 1 << 4
ST_TIMER_EXPIRE = 1 << 5
ST_CLOSED = 1 << 6
ST_INIT = 1 << 7

# CONNECTION STATES
STATE_IDLE = 0
STATE_OPEN = 1
STATE_CLOSED = 2

# FIELD LAYOUTS, LSB FIRST
EVENT_FIELDS = (
    ("conn", 11), ("opcode", 4), ("flags", 8), ("length", 16),
    ("seq", 32), ("ack", 32), ("window", 16), ("tag", 9),
)
CONTEXT_FIELDS = (
    ("rcv_nxt", 32), ("snd_una", 32), ("snd_nxt", 32), ("rcv_wnd", 16),
    ("snd_wnd", 16), ("credit", 16), ("packets", 32), ("bytes", 48),
    ("timer", 16), ("state", 4), ("flags_seen", 8), ("errors", 4),
)
RESULT_FIELDS = (
    ("conn", 11), ("opcode", 4), ("tag", 9), ("status", 8),
    ("rcv_nxt", 32), ("snd_una", 32), ("packets", 16), ("credit", 16),
)


def pack_fields(layout, values):
    word = 0
    position = 0
    for name, width in layout:
        value = values[name]
        if value < 0 or value >> width:
            raise ValueError(f"{name}={value} does not fit {width} bits")
        word |= value << position
        position += width
    return word


def unpack_fields(layout, word):
    values = {}
    position = 0
    for name, width in layout:
        values[name] = (word >> position) & ((1 << width) - 1)
        position += width
    return values


@dataclass
class Event:
    conn: int = 0
    opcode: int = 0
    flags: int = 0
    length: int = 0
    seq: int = 0
    ack: int = 0
    window: int = 0
    tag: int = 0

    def pack(self):
        return pack_fields(EVENT_FIELDS, vars(self))

    @classmethod
    def unpack(cls, word):
        return cls(**unpack_fields(EVENT_FIELDS, word))


@dataclass
class Context:
    rcv_nxt: int = 0
    snd_una: int = 0
    snd_nxt: int = 0
    rcv_wnd: int = 0
    snd_wnd: int = 0
    credit: int = 0
    packets: int = 0
    bytes: int = 0
    timer: int = 0
    state: int = STATE_IDLE
    flags_seen: int = 0
    errors: int = 0

    def pack(self):
        return pack_fields(CONTEXT_FIELDS, vars(self))

    @classmethod
    def unpack(cls, word):
        return cls(**unpack_fields(CONTEXT_FIELDS, word))

    def copy(self):
        return Context(**vars(self))


@dataclass
class Result:
    conn: int = 0
    opcode: int = 0
    tag: int = 0
    status: int = 0
    rcv_nxt: int = 0
    snd_una: int = 0
    packets: int = 0
    credit: int = 0

    def pack(self):
        return pack_fields(RESULT_FIELDS, vars(self))

    @classmethod
    def unpack(cls, word):
        return cls(**unpack_fields(RESULT_FIELDS, word))


# OPCODE TABLE
@dataclass
class Row:
    last: int
    ops: list = field(default_factory=lambda: [0, 0, 0, 0])

    def word(self):
        return self.last | (self.ops[0] << 4) | (self.ops[1] << 8) | (self.ops[2] << 12) | (self.ops[3] << 16)

    @classmethod
    def from_word(cls, word):
        return cls(word & 3, [(word >> shift) & 15 for shift in (4, 8, 12, 16)])

    def program(self):
        return self.ops[:self.last + 1]


def reset_row(opcode):
    table = {
        0: (2, [UOP_SEQ, UOP_RCV, UOP_COUNT, UOP_NOP]),
        1: (2, [UOP_ACK, UOP_WND, UOP_CREDIT, UOP_NOP]),
        2: (3, [UOP_SEQ, UOP_ACK, UOP_RCV, UOP_COUNT]),
        3: (1, [UOP_INIT, UOP_COUNT, UOP_NOP, UOP_NOP]),
        4: (1, [UOP_COUNT, UOP_CLOSE, UOP_NOP, UOP_NOP]),
        5: (1, [UOP_WND, UOP_CREDIT, UOP_NOP, UOP_NOP]),
        6: (1, [UOP_TIMER, UOP_COUNT, UOP_NOP, UOP_NOP]),
        7: (2, [UOP_TIMER, UOP_ACK, UOP_COUNT, UOP_NOP]),
        8: (2, [UOP_SEQ, UOP_CREDIT, UOP_COUNT, UOP_NOP]),
        9: (3, [UOP_ACK, UOP_TIMER, UOP_COUNT, UOP_CREDIT]),
    }
    last, ops = table.get(opcode, (2, [UOP_SEQ, UOP_ACK, UOP_COUNT, UOP_NOP]))
    return Row(last, list(ops))


def reset_table():
    return [reset_row(opcode) for opcode in range(16)]


def set_hash(conn):
    return (conn & 15) ^ ((conn >> 4) & 15) ^ ((conn >> 8) & 7)


# SERIAL NUMBER COMPARE
def after(a, b):
    difference = (a - b) & MASK32
    return 0 < difference < (1 << 31)


# MICRO-OPERATION UNIT
def micro_op(op, e, c):
    """Apply one micro-operation in place and return its status bits."""
    status = 0

    if op == UOP_INIT:
        for name, _ in CONTEXT_FIELDS:
            setattr(c, name, 0)
        c.rcv_nxt = e.seq
        c.snd_una = e.ack
        c.snd_nxt = e.ack
        c.rcv_wnd = e.window
        c.snd_wnd = e.window
        c.state = STATE_OPEN
        c.flags_seen = e.flags
        status = ST_INIT

    elif op == UOP_SEQ:
        if e.seq == c.rcv_nxt:
            c.rcv_nxt = (c.rcv_nxt + e.length) & MASK32
            status = ST_IN_ORDER
        else:
            c.errors = min(c.errors + 1, 15)
            status = ST_OUT_OF_ORDER

    elif op == UOP_RCV:
        c.flags_seen |= e.flags
        c.rcv_wnd = c.rcv_wnd - e.length if c.rcv_wnd > e.length else 0

    elif op == UOP_ACK:
        advance = after(e.ack, c.snd_una)
        beyond = after(e.ack, c.snd_nxt)
        if advance:
            c.snd_una = e.ack
            status = ST_ACK_ADVANCE
        else:
            status = ST_ACK_DUP
        if beyond:
            c.snd_nxt = e.ack

    elif op == UOP_WND:
        c.snd_wnd = e.window

    elif op == UOP_CREDIT:
        total = c.credit + e.window
        if total >= e.length:
            c.credit = min(total - e.length, MASK16)
        else:
            c.credit = 0
            status = ST_CREDIT_SHORT

    elif op == UOP_COUNT:
        c.packets = (c.packets + 1) & MASK32
        c.bytes = (c.bytes + e.length) & MASK48

    elif op == UOP_TIMER:
        if e.flags & 0x80:
            c.timer = e.window
        elif c.timer == 0:
            status = ST_TIMER_EXPIRE
        else:
            c.timer -= 1

    elif op == UOP_CLOSE:
        c.state = STATE_CLOSED
        c.credit = 0
        c.timer = 0
        status = ST_CLOSED

    return status


def make_result(e, c, status):
    return Result(conn=e.conn, opcode=e.opcode, tag=e.tag, status=status, rcv_nxt=c.rcv_nxt,
                  snd_una=c.snd_una, packets=c.packets & MASK16, credit=c.credit)


def context_words(word):
    """The eight CTX_DATA words of a packed context, CTX_DATA[0] first."""
    return [(word >> (32 * n)) & MASK32 for n in range(8)]


# CONTEXT STORE
class Reference:
    def __init__(self):
        self.contexts = [Context() for _ in range(2048)]
        self.table = reset_table()
        self.history = [[0] for _ in range(2048)]

    def write_row(self, opcode, word):
        self.table[opcode] = Row.from_word(word)

    def run(self, e, row=None):
        row = row or self.table[e.opcode]
        c = self.contexts[e.conn]
        status = 0
        for op in row.program():
            status |= micro_op(op, e, c)
        self.history[e.conn].append(c.pack())
        return make_result(e, c, status)

    def core_reset(self):
        self.__init__()

    def context(self, conn):
        return self.contexts[conn].pack()

    def read_prefix(self, conn, word, included, accepted):
        """Prefix of the connection's events whose context a context read returned, or None.

        included counts the events whose results were transferred before the CTX_CONN write's
        request, accepted those accepted before the acknowledge of the read that saw done."""
        states = self.history[conn]
        for prefix in range(included, min(accepted, len(states) - 1) + 1):
            if states[prefix] == word:
                return prefix
        return None


def process(events, table=None, contexts=None):
    """Results of a list of events, in acceptance order (which keeps per-connection order)."""
    model = Reference()
    if table is not None:
        model.table = [Row(row.last, list(row.ops)) for row in table]
    if contexts is not None:
        for conn, context in contexts.items():
            model.contexts[conn] = context.copy()
    return [model.run(e) for e in events]


def by_connection(results):
    streams = {}
    for result in results:
        streams.setdefault(result.conn, []).append(result)
    return streams


# SELF-TEST
def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got!r}, expected {expected!r}")

    # layouts
    e = Event(conn=0x7FF, opcode=0xA, flags=0x81, length=0x1234, seq=0xDEADBEEF, ack=0x01020304,
              window=0xBEEF, tag=0x1A5)
    word = e.pack()
    check("event conn", word & 0x7FF, 0x7FF)
    check("event opcode", (word >> 11) & 0xF, 0xA)
    check("event seq", (word >> 39) & MASK32, 0xDEADBEEF)
    check("event tag", word >> 119, 0x1A5)
    check("event round trip", Event.unpack(word), e)
    c = Context(errors=0xF, bytes=0x123456789ABC, state=STATE_OPEN)
    check("context errors", c.pack() >> 252, 0xF)
    check("context bytes", (c.pack() >> 176) & MASK48, 0x123456789ABC)
    check("context state", (c.pack() >> 240) & 0xF, 1)
    check("context width", Context(errors=15).pack().bit_length(), 256)
    r = Result(conn=3, opcode=2, tag=0x100, status=0x85, rcv_nxt=1, snd_una=2, packets=3, credit=0xFFFF)
    check("result layout", r.pack(), 3 | (2 << 11) | (0x100 << 15) | (0x85 << 24) | (1 << 32) | (2 << 64)
          | (3 << 96) | (0xFFFF << 112))
    check("row word", reset_row(9).word(), 3 | (UOP_ACK << 4) | (UOP_TIMER << 8) | (UOP_COUNT << 12)
          | (UOP_CREDIT << 16))
    check("set hash", set_hash(0b101_1100_0011), 0b0011 ^ 0b1100 ^ 0b0101)

    # INIT, COUNT and then SEQ in order
    results = process([
        Event(conn=5, opcode=3, flags=0x12, seq=1000, ack=500, window=4096, tag=1),
        Event(conn=5, opcode=0, flags=0x01, length=100, seq=1000, tag=2),
    ])
    check("init status", results[0].status, ST_INIT)
    check("init result", (results[0].rcv_nxt, results[0].snd_una, results[0].packets), (1000, 500, 1))
    check("in-order status", results[1].status, ST_IN_ORDER)
    check("in-order rcv_nxt", results[1].rcv_nxt, 1100)
    check("in-order packets", results[1].packets, 2)

    # sequence wrap and RCV window floor
    model = Reference()
    model.contexts[7] = Context(rcv_nxt=0xFFFFFFF0, rcv_wnd=0x20)
    result = model.run(Event(conn=7, opcode=0, length=0x20, seq=0xFFFFFFF0, flags=0x04))
    check("seq wrap", result.rcv_nxt, 0x10)
    check("rcv_wnd floor", model.contexts[7].rcv_wnd, 0)
    check("flags_seen", model.contexts[7].flags_seen, 0x04)
    model.contexts[7].rcv_wnd = 50
    model.run(Event(conn=7, opcode=0, length=0x20, seq=0x10))
    check("rcv_wnd subtract", model.contexts[7].rcv_wnd, 18)

    # out of order, errors saturate at 15
    model.contexts[8] = Context(rcv_nxt=10, errors=14)
    for _ in range(3):
        result = model.run(Event(conn=8, opcode=0, seq=11, length=1))
    check("out-of-order status", result.status, ST_OUT_OF_ORDER)
    check("errors saturate", model.contexts[8].errors, 15)

    # ACK across the 32-bit wrap, then a duplicate
    model.contexts[9] = Context(snd_una=0xFFFFFF00, snd_nxt=0xFFFFFF80)
    result = model.run(Event(conn=9, opcode=1, ack=0x00000010, window=0, length=0))
    check("ack advance over wrap", (result.status, result.snd_una), (ST_ACK_ADVANCE, 0x10))
    check("snd_nxt follows", model.contexts[9].snd_nxt, 0x10)
    result = model.run(Event(conn=9, opcode=1, ack=0x80000010, window=0, length=0))
    check("half-range ack is a duplicate", result.status & (ST_ACK_ADVANCE | ST_ACK_DUP), ST_ACK_DUP)

    # credit saturation and shortfall
    model.contexts[10] = Context(credit=0xFFF0)
    result = model.run(Event(conn=10, opcode=5, window=0x100, length=0x10))
    check("credit saturates", result.credit, 0xFFFF)
    result = model.run(Event(conn=10, opcode=5, window=0, length=0xFFFF))
    check("credit exact", (result.credit, result.status), (0, 0))
    result = model.run(Event(conn=10, opcode=5, window=3, length=4))
    check("credit short", (result.credit, result.status), (0, ST_CREDIT_SHORT))

    # timer load, count down, expiry
    model.contexts[11] = Context()
    model.run(Event(conn=11, opcode=6, flags=0x80, window=1))
    check("timer load", model.contexts[11].timer, 1)
    result = model.run(Event(conn=11, opcode=6))
    check("timer count", (model.contexts[11].timer, result.status), (0, 0))
    result = model.run(Event(conn=11, opcode=6))
    check("timer expire", result.status, ST_TIMER_EXPIRE)

    # packets wrap, bytes 48 bits, close
    model.contexts[12] = Context(packets=MASK32, bytes=MASK48, credit=9, timer=9)
    result = model.run(Event(conn=12, opcode=4, length=2))
    check("packets wrap", result.packets, 0)
    check("bytes wrap", model.contexts[12].bytes, 1)
    check("close", (result.status, result.credit, model.contexts[12].state), (ST_CLOSED, 0, STATE_CLOSED))

    # rewritten row and unused codes
    model.write_row(15, Row(3, [UOP_WND, 12, 15, UOP_NOP]).word())
    result = model.run(Event(conn=13, opcode=15, window=77))
    check("row rewrite", (model.contexts[13].snd_wnd, result.status), (77, 0))

    # per-connection order
    results = process([Event(conn=20, opcode=3, seq=0, tag=1), Event(conn=21, opcode=3, seq=0, tag=2),
                       Event(conn=20, opcode=0, seq=0, length=5, tag=3),
                       Event(conn=20, opcode=0, seq=5, length=5, tag=4)])
    streams = by_connection(results)
    check("order tags", [result.tag for result in streams[20]], [1, 3, 4])
    check("order rcv_nxt", [result.rcv_nxt for result in streams[20]], [0, 5, 10])

    # context read: every field, the prefix bounds and a mix of two updates
    model = Reference()
    model.run(Event(conn=30, opcode=3, flags=0x21, length=7, seq=100, ack=200, window=300))
    model.run(Event(conn=30, opcode=2, flags=0x40, length=10, seq=100, ack=250))
    model.run(Event(conn=30, opcode=9, flags=0x80, length=5, ack=260, window=40))
    check("context words", context_words(model.context(30)),
          [110, 260, 260, 290 | (300 << 16), 35 | (3 << 16), 22 << 16, 0, 40 | (1 << 16) | (0x61 << 20)])
    after_init = model.history[30][1]
    after_seq = model.history[30][2]
    mixed = (after_init & ((1 << 128) - 1)) | (after_seq >> 128 << 128)
    check("read after every event", model.read_prefix(30, model.context(30), 0, 3), 3)
    check("read of an older prefix", model.read_prefix(30, after_init, 0, 3), 1)
    check("read below the included bound", model.read_prefix(30, after_init, 2, 3), None)
    check("read above the accepted bound", model.read_prefix(30, model.context(30), 0, 2), None)
    check("mix of two updates", model.read_prefix(30, mixed, 0, 3), None)
    check("untouched connection", model.read_prefix(31, 0, 0, 0), 0)
    model.core_reset()
    check("zeroed by a core reset", model.read_prefix(30, 0, 0, 0), 0)

    for failure in failures:
        print("FAIL", failure)
    print(f"self-test: {'PASS' if not failures else 'FAIL'} ({len(failures)} failures)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Grazer-CUE functional reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked cases")
    parser.add_argument("--events", help="file of events, one 128-bit hexadecimal word per line")
    parser.add_argument("--read", type=int, metavar="CONN",
                        help="after the events, print the CTX_DATA words of one connection")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test() else 1

    if args.events:
        with open(args.events) as source:
            events = [Event.unpack(int(line, 16)) for line in source if line.strip()]
        model = Reference()
        for e in events:
            print(f"{model.run(e).pack():032x}")
        if args.read is not None:
            for n, word in enumerate(context_words(model.context(args.read))):
                print(f"CTX_DATA[{n}] {word:08x}")
        return 0

    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
