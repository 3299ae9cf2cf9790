"""Reference model of the ray-queue combiner at its ports.

The model is transaction level. Records are taken in one legal interleaving of the two ports, a
flush or commit acts at once, and each write's B response is taken to arrive with the write.
"""

import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "rqc_pkg.sv"


def package_value(name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        raise ValueError(f"{PACKAGE} has no integer literal {name}")
    return int(match.group(1))


QUEUES_PER_SLICE = package_value("QUEUES_PER_SLICE")
SLICES = package_value("SLICES")
QUEUES = QUEUES_PER_SLICE * SLICES
SLOTS = 16
FIELDS = 4
LINE_BYTES = 64
ADDR_MASK = (1 << 40) - 1
MASK32 = 0xFFFFFFFF
RING_LOG2_MAX = 20

# block register offsets
BLOCK_BASE = 0x200
DESC_BASE_LO = BLOCK_BASE + 0
DESC_BASE_HI = BLOCK_BASE + 1
DESC_SIZE = BLOCK_BASE + 2
COMMAND = BLOCK_BASE + 3
BLOCK_STATUS = BLOCK_BASE + 4
UNEXPECTED_B = BLOCK_BASE + 5
WRITE_ERRORS = BLOCK_BASE + 6
INFO = BLOCK_BASE + 7

# queue register offsets
COUNT = 0
INDEX = 1
STATUS = 2
CONTROL = 3

# position of each field in a record tuple (ray_index, tag, hit_distance, primitive_index, barycentrics)
FIELD_POSITION = (0, 2, 3, 4)

OP_FLUSH = 1
OP_COMMIT = 2

# tag modes of a record stream
TAG_UNIFORM = 0
TAG_SINGLE = 1
TAG_SLICE = 2
TAG_ALTERNATE = 3
TAG_WEIGHTED = 4
TAG_ROTATE = 5


def queue_register(queue, offset):
    return (queue << 3) | offset


def queue_of(tag):
    return tag % QUEUES


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def stream_records(port, count, mode, argument, seed, serial):
    """Records of one stream, as (ray_index, tag, hit_distance, primitive_index, barycentrics).

    The testbench generates the same records from the same five numbers and the port's serial.
    """
    state = seed & MASK32 or 1
    records = []
    for number in range(count):
        state = xorshift(state)
        draw = state
        if mode == TAG_UNIFORM:
            tag = draw & 63
        elif mode == TAG_SINGLE:
            tag = argument & 63
        elif mode == TAG_SLICE:
            tag = ((draw >> 6) & 15) * 4 + (argument & 3)
        elif mode == TAG_ALTERNATE:
            tag = (argument if number % 2 == 0 else argument >> 6) & 63
        elif mode == TAG_WEIGHTED:
            tag = argument & 63 if draw & 1 else (draw >> 1) & 63
        elif mode == TAG_ROTATE:
            tag = (argument >> (6 * (number % 4))) & 63
        else:
            raise ValueError(f"tag mode {mode}")
        fields = []
        for _ in range(3):
            state = xorshift(state)
            fields.append(state)
        ray_index = (port << 31) | ((serial + number) & 0x7FFFFFFF)
        records.append((ray_index, tag, *fields))
    return records


class Queue:
    def __init__(self):
        self.base = 0
        self.size = 0
        self.reset()

    def reset(self):
        self.enable = 0
        self.index = 0
        self.count = 0
        self.overflow = 0
        self.dropped = 0
        self.restart()

    def restart(self):
        self.records = []
        self.flushed = 0

    @property
    def sets(self):
        return 1 << self.size


class Rqc:
    def __init__(self):
        self.queues = [Queue() for _ in range(QUEUES)]
        self.writes = []
        self.core_reset()

    def core_reset(self):
        for queue in self.queues:
            queue.reset()
        self.staging_base = 0
        self.staging_size = 0
        self.unexpected_b = 0
        self.write_errors = 0

    # ingress

    def accept(self, record):
        number = queue_of(record[1])
        queue = self.queues[number]
        queue.records.append(record)
        if len(queue.records) % SLOTS == 0:
            self._emit(number, SLOTS)

    def _emit(self, number, count):
        queue = self.queues[number]
        first = (len(queue.records) - 1) // SLOTS * SLOTS
        line_set = queue.records[first:first + count]
        if not queue.enable:
            queue.dropped = 1
            # A discarded full set gives up its record numbers, so the next set starts at slot 0 of the same
            # index. Records of it that a flush wrote stay in COUNT, and the next set is counted in full.
            if count == SLOTS:
                del queue.records[first:]
                queue.flushed = 0
            return
        strobe = (1 << (4 * count)) - 1
        for field in range(FIELDS):
            address = (queue.base + (((field << queue.size) | queue.index) * LINE_BYTES)) & ADDR_MASK
            words = [record[FIELD_POSITION[field]] for record in line_set]
            self.writes.append((number, address, strobe, words))
        queue.count = (queue.count + count - queue.flushed) & MASK32
        if count == SLOTS:
            queue.flushed = 0
            queue.index += 1
            if queue.index == queue.sets:
                queue.index = 0
                queue.overflow = 1
        else:
            queue.flushed = count

    def flush(self):
        for number, queue in enumerate(self.queues):
            if len(queue.records) % SLOTS:
                self._emit(number, len(queue.records) % SLOTS)

    def commit(self, number):
        if number >= QUEUES:
            return
        self.flush()
        queue = self.queues[number]
        queue.base = self.staging_base
        queue.size = self.staging_size
        queue.index = 0
        queue.count = 0
        queue.overflow = 0
        queue.dropped = 0
        queue.restart()

    # AXI

    def unexpected_response(self):
        self.unexpected_b = (self.unexpected_b + 1) & MASK32

    def error_responses(self, count):
        self.write_errors = (self.write_errors + count) & MASK32

    def take_writes(self):
        writes, self.writes = self.writes, []
        return writes

    # register port

    def reg_write(self, address, data):
        if address < BLOCK_BASE:
            number, offset = (address >> 3) & 63, address & 7
            if number >= QUEUES:
                return
            queue = self.queues[number]
            if offset == STATUS:
                queue.overflow &= ~data & 1
                queue.dropped &= ~(data >> 1) & 1
            elif offset == CONTROL:
                queue.enable = data & 1
        elif address == DESC_BASE_LO:
            self.staging_base = (self.staging_base & ~0xFFFFFFFF) | (data & 0xFFFFFFC0)
        elif address == DESC_BASE_HI:
            self.staging_base = (self.staging_base & 0xFFFFFFFF) | ((data & 0xFF) << 32)
        elif address == DESC_SIZE:
            self.staging_size = min(data & 31, RING_LOG2_MAX)
        elif address == COMMAND:
            operation = (data >> 8) & 3
            if operation == OP_FLUSH:
                self.flush()
            elif operation == OP_COMMIT:
                self.commit(data & 63)

    def reg_read(self, address):
        if address < BLOCK_BASE:
            number = (address >> 3) & 63
            if number >= QUEUES:
                return 0
            queue = self.queues[number]
            return {COUNT: queue.count, INDEX: queue.index, STATUS: queue.overflow | queue.dropped << 1,
                    CONTROL: queue.enable}.get(address & 7, 0)
        return {DESC_BASE_LO: self.staging_base & 0xFFFFFFC0, DESC_BASE_HI: (self.staging_base >> 32) & 0xFF,
                DESC_SIZE: self.staging_size, BLOCK_STATUS: 1, UNEXPECTED_B: self.unexpected_b,
                WRITE_ERRORS: self.write_errors, INFO: QUEUES}.get(address, 0)

    # memory image of one queue

    def window(self, number):
        """(base, size, first, last) of the records of the queue's current ring that memory holds after a flush."""
        queue = self.queues[number]
        total = len(queue.records)
        full, partial = divmod(total, SLOTS)
        kept = queue.sets - 1 if partial else queue.sets
        first = max(0, full - kept) * SLOTS
        return queue.base, queue.size, first, total

    def port_order(self, number, port):
        return [record[0] for record in self.queues[number].records if record[0] >> 31 == port]
