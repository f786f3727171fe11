#!/usr/bin/env python3
"""Port-level reference model of the Dakara-SQ stream queue.

The model has no notion of cycles. Registers that move with traffic are
predicted only at a quiet point, where every queued beat has left on egress
and no DRAM transfer is outstanding.
"""

import argparse
import random
import sys
from pathlib import Path

QUEUES = 12
CONFIG_QID = 31
FRAMES = 64
BEATS_PER_SEGMENT = 16
MASK32 = (1 << 32) - 1
MASK22 = (1 << 22) - 1

OP_WRITE = 1
OP_READ = 2
OP_DROPPED = 15

DONE = 0
BAD_OP = 1
BAD_ADDRESS = 2
READ_ONLY = 3
NO_QUEUE = 4
QUEUE_DISABLED = 5

ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
PT_BASE = 0x0003
RING_BASE = 0x0004
RING_SIZE = 0x0005
RING_HEAD = 0x0006
RING_TAIL = 0x0007
BEATS_IN = 0x0010
BEATS_OUT = 0x0011
SPILLS = 0x0012
REFILLS = 0x0013
MAP_MISSES = 0x0014
WRITEBACKS = 0x0015
DROPPED = 0x0016
AXI_ERRORS = 0x0017
QUEUE_BASE = 0x0100
QCONFIG, QHEAD, QSPILL, QCOUNT = range(4)

COUNTERS = (BEATS_IN, BEATS_OUT, SPILLS, REFILLS, MAP_MISSES, WRITEBACKS,
            DROPPED, AXI_ERRORS)
BASE_MASK = ((1 << 40) - 1) & ~0x1F
WRITE_MASKS = {
    CONTROL: 0x1,
    PT_BASE: BASE_MASK,
    RING_BASE: BASE_MASK,
    RING_SIZE: (1 << 20) - 1,
    RING_HEAD: MASK32,
    RING_TAIL: MASK32,
}
DRAM_REGISTERS = (PT_BASE, RING_BASE, RING_SIZE, RING_HEAD, RING_TAIL)
QCONFIG_MASK = 0xF01

# kinds of transfer in AXI_ERRORS[61:59]; the reads come back on R, the writes on B
SEGMENT_WRITE, SEGMENT_READ, TABLE_READ, TABLE_WRITE, RING_READ, RING_WRITE = range(6)
READ_KINDS = (SEGMENT_READ, TABLE_READ, RING_READ)

# reply check kinds in the vector files
CHECK_EXACT = 0
CHECK_WINDOW_EMPTY = 1
CHECK_END = 0xFF

# stimulus flags in the vector files
FLAG_QUIET = 0x01
FLAG_END = 0x02


def queue_address(queue, field):
    return QUEUE_BASE + 4 * queue + field


def make_packet(op, tag, address, value=0, junk=0):
    """Packet beat; junk fills the bits that packets ignore."""
    ignored = ((0xF << 4) | (MASK32 << 32) | (((1 << 128) - 1) << 128))
    data = (op & 0xF) | ((tag & 0xFF) << 8) | ((address & 0xFFFF) << 16)
    data |= (value & ((1 << 64) - 1)) << 64
    return data | (junk & ignored)


def make_reply(op, tag, status, qid=0, value=0):
    return ((op & 0xF) | ((tag & 0xFF) << 8) | ((status & 0xFF) << 16)
            | ((qid & 0x1F) << 24) | ((value & ((1 << 64) - 1)) << 64))


def split_reply(beat):
    return {
        "op": beat & 0xF,
        "tag": (beat >> 8) & 0xFF,
        "status": (beat >> 16) & 0xFF,
        "qid": (beat >> 24) & 0x1F,
        "value": (beat >> 64) & ((1 << 64) - 1),
        "other": beat & ~((0xF) | (0xFF << 8) | (0xFF << 16) | (0x1F << 24)
                          | (((1 << 64) - 1) << 64)),
    }


def make_beat(queue, position, epoch, filler):
    """Queue beat: position [31:0], queue [36:32], epoch [47:40], filler above."""
    data = (position & MASK32) | ((queue & 0x1F) << 32) | ((epoch & 0xFF) << 40)
    return data | ((filler & ((1 << 208) - 1)) << 48)


def split_beat(beat):
    return {
        "position": beat & MASK32,
        "queue": (beat >> 32) & 0x1F,
        "epoch": (beat >> 40) & 0xFF,
    }


def first_error_field(kind, tag, address):
    """AXI_ERRORS[63:32] for an error on a transfer of this kind, AXI ID and DRAM address."""
    if kind not in range(6) or not 0 <= tag < 16:
        raise ValueError(f"no transfer of kind {kind} with ID {tag}")
    channel = 1 if kind in READ_KINDS else 0
    return (1 << 31) | (channel << 30) | (kind << 27) | (tag << 23) | ((address >> 11) & ((1 << 23) - 1))


class Unspecified(Exception):
    """A request whose outcome interface.rst leaves open."""


class Model:
    def __init__(self, queues=QUEUES):
        self.queues = queues
        self.reset()

    def reset(self):
        self.registers = {address: 0 for address in WRITE_MASKS}
        self.counters = {address: 0 for address in COUNTERS}
        self.first_error = 0
        self.enable = [1] * self.queues
        self.lookahead = [8] * self.queues
        self.contents = [[] for _ in range(self.queues)]
        self.appended = [0] * self.queues
        self.dequeued = [0] * self.queues
        self.replies = []
        self.region_powered = 1
        self.power_ack = 0
        self.last_check = CHECK_EXACT

    # ingress

    def ingress(self, qid, data):
        """Handle one beat taken from ingress; returns the reply or None."""
        self.last_check = CHECK_EXACT
        if qid == CONFIG_QID:
            reply = self.packet(data)
        elif qid >= self.queues:
            reply = self.drop(qid, NO_QUEUE)
        elif not self.enable[qid]:
            reply = self.drop(qid, QUEUE_DISABLED)
        else:
            self.contents[qid].append(data)
            self.appended[qid] = (self.appended[qid] + 1) & MASK32
            self.count(BEATS_IN)
            reply = None
        if reply is not None:
            self.replies.append(reply)
        return reply

    def drop(self, qid, status):
        self.count(DROPPED)
        return make_reply(OP_DROPPED, 0, status, qid)

    def count(self, counter, amount=1):
        self.counters[counter] = (self.counters[counter] + amount) & MASK32

    # DRAM completions, in the order in which the region completes them

    def completion(self, kind, tag, address, error):
        """A transfer completed; an error counts, and the first since reset is kept."""
        field = first_error_field(kind, tag, address)
        if error:
            self.count(AXI_ERRORS)
            if not self.first_error:
                self.first_error = field

    def axi_errors(self):
        return self.counters[AXI_ERRORS] | (self.first_error << 32)

    # egress

    def egress(self, queue):
        """Beat of queue leaving on egress, in order."""
        beat = self.contents[queue].pop(0)
        self.dequeued[queue] = (self.dequeued[queue] + 1) & MASK32
        self.count(BEATS_OUT)
        return beat

    def drain(self):
        for queue in range(self.queues):
            while self.contents[queue]:
                self.egress(queue)

    def quiet(self):
        return not any(self.contents)

    # configuration packets

    def packet(self, data):
        self.last_check = CHECK_EXACT
        op = data & 0xF
        tag = (data >> 8) & 0xFF
        address = (data >> 16) & 0xFFFF
        value = (data >> 64) & ((1 << 64) - 1)
        if op not in (OP_WRITE, OP_READ):
            return make_reply(op, tag, BAD_OP)
        if not self.known(address):
            return make_reply(op, tag, BAD_ADDRESS)
        if op == OP_READ:
            return make_reply(op, tag, DONE, value=self.read(address))
        if not self.writable(address):
            return make_reply(op, tag, READ_ONLY)
        self.write(address, value)
        return make_reply(op, tag, DONE)

    def known(self, address):
        if address in (ID, STATUS) or address in WRITE_MASKS or address in COUNTERS:
            return True
        return QUEUE_BASE <= address < QUEUE_BASE + 4 * self.queues

    def writable(self, address):
        if address in WRITE_MASKS:
            return True
        return address >= QUEUE_BASE and (address - QUEUE_BASE) % 4 == QCONFIG

    def write(self, address, value):
        if address in DRAM_REGISTERS and self.registers[CONTROL] & 1:
            raise Unspecified("DRAM register written while dram_enable is 1")
        if address in WRITE_MASKS:
            value &= WRITE_MASKS[address]
            if address == RING_SIZE and (value & (value - 1) or not 16 <= value <= 524288):
                raise Unspecified("RING_SIZE is not a power of two from 16 to 524288")
            if address in (RING_HEAD, RING_TAIL) and value % 8:
                raise Unspecified("ring count is not a multiple of 8")
            self.registers[address] = value
            return
        queue = (address - QUEUE_BASE) // 4
        self.enable[queue] = value & 1
        self.lookahead[queue] = (value >> 8) & 0xF

    def read(self, address):
        if address == ID:
            return 0x5351 | (self.queues << 16) | (1 << 24)
        if address == STATUS:
            if not self.quiet():
                raise Unspecified("STATUS free frames move with traffic")
            return 1 | (self.region_powered << 1) | (self.power_ack << 2) | (self.free_frames() << 8)
        if address in WRITE_MASKS:
            return self.registers[address]
        if address in COUNTERS:
            if not self.quiet():
                raise Unspecified("counter moves with traffic")
            if address == AXI_ERRORS:
                return self.axi_errors()
            return self.counters[address]
        queue, field = divmod(address - QUEUE_BASE, 4)
        if field == QCONFIG:
            return self.enable[queue] | (self.lookahead[queue] << 8)
        if not self.quiet():
            raise Unspecified("queue position moves with traffic")
        if field == QHEAD:
            return (self.dequeued[queue] & MASK22) | ((self.appended[queue] & MASK22) << 32)
        if field == QSPILL:
            # positions start at 0, but an empty window may sit anywhere once traffic has passed
            if self.appended[queue]:
                self.last_check = CHECK_WINDOW_EMPTY
            return 0
        return self.appended[queue] | (self.dequeued[queue] << 32)

    def free_frames(self):
        """At a quiet point a queue keeps a partly read tail frame."""
        held = sum(1 for queue in range(self.queues)
                   if self.appended[queue] % BEATS_PER_SEGMENT)
        return FRAMES - held


class CaseWriter:
    """Builds a directed stimulus and its expected replies."""

    def __init__(self, model, seed):
        self.model = model
        self.random = random.Random(seed)
        self.stimulus = []
        self.expected = []
        self.positions = [0] * model.queues
        self.epoch = 1
        self.tags = 0

    def junk(self):
        return self.random.getrandbits(256)

    def tag(self):
        self.tags = (self.tags + 37) & 0xFF
        return self.tags

    def send(self, qid, data, quiet=False):
        flags = FLAG_QUIET if quiet else 0
        if quiet:
            self.model.drain()
        self.stimulus.append((flags, qid, data))
        reply = self.model.ingress(qid, data)
        if reply is not None:
            self.expected.append((self.model.last_check, reply))
        return reply

    def beats(self, queue, count):
        for _ in range(count):
            position = self.positions[queue] if queue < self.model.queues else 0
            self.send(queue, make_beat(queue, position, self.epoch,
                                       self.random.getrandbits(208)))
            if queue < self.model.queues and self.model.enable[queue]:
                self.positions[queue] += 1

    def read(self, address, quiet=False):
        return self.send(CONFIG_QID, make_packet(OP_READ, self.tag(), address,
                                                 self.random.getrandbits(64), self.junk()),
                         quiet)

    def write(self, address, value, quiet=False):
        return self.send(CONFIG_QID, make_packet(OP_WRITE, self.tag(), address,
                                                 value, self.junk()), quiet)

    def raw(self, op, address, value, quiet=False):
        return self.send(CONFIG_QID, make_packet(op, self.tag(), address, value,
                                                 self.junk()), quiet)

    def all_registers(self):
        for address in (ID, CONTROL, STATUS, *DRAM_REGISTERS, *COUNTERS):
            self.read(address, quiet=True)
        for queue in range(self.model.queues):
            for field in range(4):
                self.read(queue_address(queue, field), quiet=True)

    def write_files(self, folder, name, command):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// generated by model/sq_model.py ({command}); do not edit\n"
        stimulus = [header]
        for flags, qid, data in self.stimulus:
            stimulus.append(f"{flags:02x}{qid:02x}{data:064x}\n")
        stimulus.append(f"{FLAG_END:02x}{0:02x}{0:064x}\n")
        (folder / f"{name}_stimulus.hex").write_text("".join(stimulus))
        expected = [header]
        for kind, reply in self.expected:
            expected.append(f"{kind:02x}{reply:064x}\n")
        expected.append(f"{CHECK_END:02x}{0:064x}\n")
        (folder / f"{name}_replies.hex").write_text("".join(expected))


def config_case(queues=QUEUES, seed=1):
    """Every register, bad addresses and ops, drops and the enable order."""
    model = Model(queues)
    case = CaseWriter(model, seed)
    rng = case.random

    # reset values
    case.all_registers()

    # read and write registers
    case.write(PT_BASE, rng.getrandbits(64))
    case.write(RING_BASE, rng.getrandbits(64))
    case.write(RING_SIZE, (rng.getrandbits(44) << 20) | 0x400)
    case.write(RING_HEAD, (rng.getrandbits(32) << 32) | 0x1238)
    case.write(RING_TAIL, (rng.getrandbits(32) << 32) | 0x1238)
    for address in DRAM_REGISTERS:
        case.read(address)
    case.write(RING_SIZE, 16)
    case.write(RING_SIZE, 524288)
    case.read(RING_SIZE)
    case.write(CONTROL, rng.getrandbits(64) | 1)
    case.read(CONTROL)
    case.write(CONTROL, rng.getrandbits(64) & ~1)
    case.read(CONTROL)
    for queue in range(model.queues):
        case.write(queue_address(queue, QCONFIG),
                   (rng.getrandbits(64) & ~0xF01) | 1 | (rng.randint(1, 15) << 8))
        case.read(queue_address(queue, QCONFIG))

    # read-only registers keep their value
    for address in (ID, STATUS, *COUNTERS):
        case.write(address, rng.getrandbits(64))
    for queue in (0, 7, model.queues - 1):
        for field in (QHEAD, QSPILL, QCOUNT):
            case.write(queue_address(queue, field), rng.getrandbits(64))
    case.read(ID)
    case.read(STATUS, quiet=True)

    # addresses outside the map
    holes = [0x0008, 0x000F, 0x0018, 0x001F, 0x0020, 0x00FF,
             QUEUE_BASE + 4 * model.queues, QUEUE_BASE + 4 * model.queues + 3,
             0x0200, 0x1001, 0x8000, 0xFFFF]
    for address in holes:
        case.read(address)
        case.write(address, rng.getrandbits(64))

    # ops other than read and write do nothing
    for op in (0, 3, 4, 7, 8, 12, 14, 15):
        case.raw(op, CONTROL, 1)
        case.raw(op, 0xFFFF, 1)
    case.raw(0, queue_address(3, QCONFIG), 0)
    case.read(CONTROL)
    case.read(queue_address(3, QCONFIG))

    # data beats, drops and replies interleaved
    for queue in range(model.queues):
        case.beats(queue, 3 + queue % 5)
    for qid in range(model.queues, CONFIG_QID):
        case.beats(qid, 1)
        case.read(ID)
    for _ in range(40):
        choice = rng.random()
        if choice < 0.7:
            case.beats(rng.randrange(model.queues), 1)
        elif choice < 0.85:
            case.beats(rng.randrange(model.queues, CONFIG_QID), 1)
        else:
            case.read(rng.choice((ID, CONTROL, PT_BASE, RING_SIZE,
                                  queue_address(rng.randrange(model.queues), QCONFIG))))

    # a disable acts on the very next beat, and so does the enable
    target = 5
    keep = model.lookahead[target] << 8
    case.write(queue_address(target, QCONFIG), keep | 0)
    case.beats(target, 3)
    case.beats(target + 1, 1)
    case.read(queue_address(target, QCONFIG))
    case.beats(target, 1)
    case.write(queue_address(target, QCONFIG), keep | 1)
    case.beats(target, 2)
    case.write(queue_address(target, QCONFIG), keep | 0)
    case.write(queue_address(target, QCONFIG), keep | 1)
    case.beats(target, 1)

    # a segment's worth for two queues
    case.beats(2, 40)
    case.beats(9, 17)

    # counters and positions at a quiet point
    case.all_registers()

    # a lookahead of 0 reads back as 0, and a disabled queue still empties
    case.write(queue_address(1, QCONFIG), 0x001)
    case.read(queue_address(1, QCONFIG))
    case.beats(4, 20)
    case.write(queue_address(4, QCONFIG), 0x800)
    case.beats(4, 2)
    case.read(queue_address(4, QCOUNT), quiet=True)
    case.write(queue_address(4, QCONFIG), 0x801)

    # lookahead and enable restored
    for queue in range(model.queues):
        case.write(queue_address(queue, QCONFIG), 0x801)
    case.read(queue_address(model.queues - 1, QCONFIG))
    case.read(DROPPED, quiet=True)
    return case


def self_test():
    model = Model()
    assert model.ingress(CONFIG_QID, make_packet(OP_READ, 9, ID)) == \
        make_reply(OP_READ, 9, DONE, value=0x01000000 | (QUEUES << 16) | 0x5351)
    assert model.ingress(20, 0) == make_reply(OP_DROPPED, 0, NO_QUEUE, 20)
    assert model.ingress(CONFIG_QID, make_packet(OP_WRITE, 1, queue_address(3, QCONFIG), 0x800)) \
        == make_reply(OP_WRITE, 1, DONE)
    assert model.ingress(3, 5) == make_reply(OP_DROPPED, 0, QUEUE_DISABLED, 3)
    assert model.ingress(4, 5) is None
    model.ingress(CONFIG_QID, make_packet(OP_WRITE, 8, queue_address(4, QCONFIG), 0x000))
    assert model.ingress(4, 6) == make_reply(OP_DROPPED, 0, QUEUE_DISABLED, 4)
    assert model.contents[4] == [5] and model.read(queue_address(4, QCONFIG)) == 0
    model.ingress(CONFIG_QID, make_packet(OP_WRITE, 9, queue_address(4, QCONFIG), 0x801))
    assert model.counters[DROPPED] == 3 and model.counters[BEATS_IN] == 1
    assert model.ingress(CONFIG_QID, make_packet(OP_WRITE, 2, ID, 1)) == \
        make_reply(OP_WRITE, 2, READ_ONLY)
    assert model.ingress(CONFIG_QID, make_packet(OP_READ, 3, 0x0140)) == \
        make_reply(OP_READ, 3, BAD_ADDRESS)
    assert model.ingress(CONFIG_QID, make_packet(9, 4, CONTROL, 1)) == make_reply(9, 4, BAD_OP)
    assert model.registers[CONTROL] == 0
    model.ingress(CONFIG_QID, make_packet(OP_WRITE, 5, PT_BASE, (1 << 64) - 1, junk=(1 << 256) - 1))
    assert model.registers[PT_BASE] == BASE_MASK
    assert model.egress(4) == 5 and model.quiet()
    assert model.read(QUEUE_BASE + 4 * 4 + QCOUNT) == 1 | (1 << 32)
    assert model.read(QUEUE_BASE + 4 * 4 + QHEAD) == 1 | (1 << 32)
    assert model.read(STATUS) == 1 | 2 | (63 << 8)
    beat = make_beat(7, 1234, 3, (1 << 208) - 1)
    assert split_beat(beat) == {"position": 1234, "queue": 7, "epoch": 3}
    assert split_reply(make_reply(2, 3, 4, 5, 6))["value"] == 6
    try:
        model.ingress(CONFIG_QID, make_packet(OP_WRITE, 6, CONTROL, 1))
        model.ingress(CONFIG_QID, make_packet(OP_WRITE, 7, RING_HEAD, 8))
        raise AssertionError("ring write with DRAM enabled was accepted")
    except Unspecified:
        pass
    assert Model(12).ingress(12, 0) == make_reply(OP_DROPPED, 0, NO_QUEUE, 12)

    # AXI_ERRORS: the count, and the first error since reset, which later errors leave alone
    model = Model()
    assert model.read(AXI_ERRORS) == 0
    model.completion(SEGMENT_WRITE, 3, 0x12_3456_7800, error=False)
    assert model.read(AXI_ERRORS) == 0
    model.completion(TABLE_READ, 9, 0x40_0000_1004, error=True)
    first = (1 << 31) | (1 << 30) | (TABLE_READ << 27) | (9 << 23) | 0x000002
    assert model.read(AXI_ERRORS) == 1 | (first << 32)
    model.completion(RING_WRITE, 15, 0xFF_FFFF_FFE0, error=True)
    model.completion(SEGMENT_READ, 0, 0x8_0000_0600, error=True)
    assert model.read(AXI_ERRORS) == 3 | (first << 32)
    reply = model.ingress(CONFIG_QID, make_packet(OP_READ, 4, AXI_ERRORS))
    assert split_reply(reply)["value"] == 3 | (first << 32)
    assert model.ingress(CONFIG_QID, make_packet(OP_WRITE, 5, AXI_ERRORS, 0)) == \
        make_reply(OP_WRITE, 5, READ_ONLY)
    assert model.read(AXI_ERRORS) >> 32 == first
    model.reset()
    assert model.read(AXI_ERRORS) == 0
    fields = {kind: first_error_field(kind, 5, 0x3_FFFF_F800) for kind in range(6)}
    assert [fields[kind] >> 30 & 1 for kind in range(6)] == [0, 1, 1, 0, 1, 0]
    assert all(fields[kind] >> 27 & 7 == kind and fields[kind] >> 23 & 0xF == 5
               and fields[kind] & 0x7FFFFF == 0x7FFFFF for kind in range(6))
    # address bits above [33:11] do not fit the field
    assert first_error_field(RING_READ, 1, 1 << 34) & 0x7FFFFF == 0
    for kind in range(6):
        model = Model()
        model.completion(kind, kind + 2, 0x1000 * (kind + 1), error=True)
        model.completion((kind + 1) % 6, 0, 0, error=True)
        assert model.read(AXI_ERRORS) == 2 | first_error_field(kind, kind + 2, 0x1000 * (kind + 1)) << 32
    try:
        first_error_field(6, 0, 0)
        raise AssertionError("a seventh kind of transfer was accepted")
    except ValueError:
        pass
    case = config_case(12)
    assert case.expected and len(case.stimulus) > len(case.expected) // 2
    drops = sum(1 for _, reply in case.expected if reply & 0xF == OP_DROPPED)
    assert drops >= 20

    # the vectors have no DRAM, so every AXI_ERRORS read gives 0 in all 64 bits
    replay = Model(12)
    errors_read = []
    for flags, qid, data in case.stimulus:
        if flags & FLAG_QUIET:
            replay.drain()
        reply = replay.ingress(qid, data)
        if qid == CONFIG_QID and data & 0xF == OP_READ and (data >> 16) & 0xFFFF == AXI_ERRORS:
            errors_read.append(split_reply(reply))
    assert len(errors_read) >= 2 and all(read["status"] == DONE and read["value"] == 0 for read in errors_read)
    print("model self-test: 1 passed, 0 failed")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("test")
    cases = sub.add_parser("cases")
    cases.add_argument("--queues", type=int, default=QUEUES)
    cases.add_argument("folder")
    arguments = parser.parse_args()
    if arguments.command == "test":
        self_test()
    else:
        command = f"python3 model/sq_model.py cases --queues {arguments.queues} {arguments.folder}"
        config_case(arguments.queues).write_files(arguments.folder, f"config_q{arguments.queues}", command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
