# Memory self-test reference model

from collections import namedtuple

BAND_MEMORIES = 16
DELAY_MEMORIES = 6
BAND_WORDS = 128
BAND_BITS = 64
DELAY_WORDS = 256
DELAY_BITS = 128
LANES = 4
LANE_BITS = 16

SELFTEST_CONTROL = 0x04
SELFTEST_STATUS = 0x05
VERSION = 0x02

STATUS_RUNNING = 1 << 0
STATUS_DONE = 1 << 1
STATUS_PASS = 1 << 2
STATUS_REFUSED = 1 << 3
MEMORY_SHIFT = 8
ADDRESS_SHIFT = 16
ELEMENT_SHIFT = 24
BACKGROUND_SHIFT = 28

SOLID = 0
CHECKERBOARD = 1

UP = 1
DOWN = -1
READ = "read"
WRITE = "write"

# March C-, each operation as (kind, polarity), polarity 1 for ~D
MARCH = (
    (UP, ((WRITE, 0),)),
    (UP, ((READ, 0), (WRITE, 1))),
    (UP, ((READ, 1), (WRITE, 0))),
    (DOWN, ((READ, 0), (WRITE, 1))),
    (DOWN, ((READ, 1), (WRITE, 0))),
    (UP, ((READ, 0),)),
)

# Band steps run macro m of all four banks together, delay steps one macro each
STEPS = tuple((m, 4 + m, 8 + m, 12 + m) for m in range(4)) + tuple((16 + k,) for k in range(6))

# Cycles that a run lasts beyond its last operation
PIPELINE = 3

# Energy per access from the workload figures: 16 band macros at 1.5 mW share
# 4.25 accesses per cycle, each delay macro takes 2 accesses in 16 cycles at 2.5 mW
CLOCK_GHZ = 1.0
BAND_ENERGY_PJ = 16 * 1.5 / (4.25 * CLOCK_GHZ)
DELAY_ENERGY_PJ = 2.5 / (2 / 16 * CLOCK_GHZ)
POWER_LIMIT_MW = 16 * 1.5 + 6 * 2.5

Operation = namedtuple("Operation", "background element address kind polarity lane")
Status = namedtuple("Status", "passed memory address element background length")

StuckAt = namedtuple("StuckAt", "memory address bit value")
Transition = namedtuple("Transition", "memory address bit rising")
Decoder = namedtuple("Decoder", "memory address word port")
Coupling = namedtuple("Coupling", "memory aggressor_address aggressor_bit victim_address victim_bit trigger")


def is_band(memory):
    return memory < BAND_MEMORIES


def shape(memory):
    return (BAND_WORDS, BAND_BITS) if is_band(memory) else (DELAY_WORDS, DELAY_BITS)


def instance(memory):
    if is_band(memory):
        return f"u_band.g_bank[{memory // 4}].g_macro[{memory % 4}].u_ram.u_macro"
    if memory < BAND_MEMORIES + 2:
        return f"u_delay.g_disp_ram[{memory - 16}].u_ram.u_macro"
    return f"u_delay.g_flow_ram[{memory - 18}].u_ram.u_macro"


def background_word(background, address, bits):
    """D of a word: zero, or 0x5555... at even addresses and 0xAAAA... at odd ones."""
    if background == SOLID:
        return 0
    fives = int("5" * (bits // 4), 16)
    return fives if address % 2 == 0 else fives << 1


def expected_word(background, address, polarity, bits):
    word = background_word(background, address, bits)
    return word ^ ((1 << bits) - 1) if polarity else word


# Schedule

def step_operations(step):
    """Controller operations of a step, one per cycle."""
    band = is_band(STEPS[step][0])
    words = BAND_WORDS if band else DELAY_WORDS
    lanes = range(LANES) if band else (None,)
    for background in (SOLID, CHECKERBOARD):
        for element, (order, operations) in enumerate(MARCH):
            addresses = range(words) if order == UP else range(words - 1, -1, -1)
            for address in addresses:
                for kind, polarity in operations:
                    if kind == READ:
                        for lane in lanes:
                            yield Operation(background, element, address, READ, polarity, lane)
                    else:
                        yield Operation(background, element, address, WRITE, polarity, None)


def step_cycles(step):
    band = is_band(STEPS[step][0])
    words = BAND_WORDS if band else DELAY_WORDS
    reads = LANES if band else 1
    per_background = 0
    for _, operations in MARCH:
        per_background += words * sum(reads if kind == READ else 1 for kind, _ in operations)
    return 2 * per_background


def operation_count():
    return sum(step_cycles(step) for step in range(len(STEPS)))


def run_length():
    return operation_count() + PIPELINE


def access_edges():
    """Every macro access of a run as (edge, memory, kind, address), edges counted from the
    edge that takes the request."""
    cycle = 0
    for step, memories in enumerate(STEPS):
        for operation in step_operations(step):
            for memory in memories:
                yield cycle + 2, memory, operation.kind, operation.address
            cycle += 1


def macro_power(step):
    """Power of every macro in a step in mW, each at one access per cycle or idle."""
    power = {}
    for memory in range(BAND_MEMORIES + DELAY_MEMORIES):
        if memory not in STEPS[step]:
            power[instance(memory)] = 0.0
        elif is_band(memory):
            power[instance(memory)] = BAND_ENERGY_PJ * CLOCK_GHZ
        else:
            power[instance(memory)] = DELAY_ENERGY_PJ * CLOCK_GHZ
    return power


# Arrays and their faults

class Array:
    def __init__(self, memory, faults, initial):
        self.memory = memory
        self.words, self.bits = shape(memory)
        self.mask = (1 << self.bits) - 1
        self.faults = [fault for fault in faults if fault.memory == memory]
        for fault in self.faults:
            if isinstance(fault, Decoder) and not is_band(memory) and fault.port != "both":
                raise ValueError("a delay macro has one decoder for reads and writes")
        if callable(initial):
            self.data = [initial(memory, address) & self.mask for address in range(self.words)]
        else:
            self.data = [initial & self.mask] * self.words
        for address in range(self.words):
            self.data[address] = self.force(address, self.data[address])

    def decode(self, address, port):
        for fault in self.faults:
            if isinstance(fault, Decoder) and fault.address == address and fault.port in (port, "both"):
                return fault.word
        return address

    def force(self, word, value):
        for fault in self.faults:
            if isinstance(fault, StuckAt) and fault.address == word:
                value = value | 1 << fault.bit if fault.value else value & ~(1 << fault.bit)
        return value

    def read(self, address):
        return self.data[self.decode(address, "read")]

    def write(self, address, value):
        word = self.decode(address, "write")
        old = self.data[word]
        new = value & self.mask
        for fault in self.faults:
            if isinstance(fault, Transition) and fault.address == word:
                before = old >> fault.bit & 1
                after = new >> fault.bit & 1
                if before != after and after == int(fault.rising):
                    new ^= 1 << fault.bit
        new = self.force(word, new)
        self.data[word] = new

        # flip the victims of this write
        # A flip follows the write, so a victim in the written word is inverted after it
        # takes its new value.
        for fault in self.faults:
            if not isinstance(fault, Coupling) or fault.aggressor_address != word:
                continue
            before = old >> fault.aggressor_bit & 1
            after = new >> fault.aggressor_bit & 1
            if (fault.trigger == "write"
                    or (fault.trigger == "rising" and (before, after) == (0, 1))
                    or (fault.trigger == "falling" and (before, after) == (1, 0))):
                victim = fault.victim_address
                self.data[victim] = self.force(victim, self.data[victim] ^ 1 << fault.victim_bit)


class RegisterFile:
    """Band macro: read and write ports on one clock, read data registered and held."""

    def __init__(self, array):
        self.array = array
        self.output = 0

    def clock(self, read_address=None, write=None):
        # A read and a write of one word on one edge have no order, so the read is unknown.
        if read_address is not None:
            clash = (write is not None
                     and self.array.decode(read_address, "read") == self.array.decode(write[0], "write"))
            self.output = None if clash else self.array.read(read_address)
        if write is not None:
            self.array.write(*write)


class SinglePortRam:
    """Delay macro: one access per edge, read data in the cycle after and held over writes."""

    def __init__(self, array):
        self.array = array
        self.output = 0

    def clock(self, read_address=None, write=None):
        if read_address is not None and write is not None:
            raise ValueError("two accesses on one edge of a single-port macro")
        if read_address is not None:
            self.output = self.array.read(read_address)
        if write is not None:
            self.array.write(*write)


# Run

def run(faults=(), initial=0):
    """Status of a run for the given faults and start contents."""
    macros = {}
    for memory in range(BAND_MEMORIES + DELAY_MEMORIES):
        array = Array(memory, faults, initial)
        macros[memory] = RegisterFile(array) if is_band(memory) else SinglePortRam(array)

    def operations():
        for step, memories in enumerate(STEPS):
            for operation in step_operations(step):
                yield memories, operation

    feed = operations()
    count = operation_count()
    length = count + PIPELINE
    command = None
    accessed = None
    compared = None
    registers = {}
    failure = None

    for edge in range(1, length + 1):
        # capture the first mismatch of the words compared in the last cycle
        if compared is not None and failure is None:
            memories, operation = compared
            for memory in memories:
                bits = LANE_BITS if is_band(memory) else DELAY_BITS
                word = expected_word(operation.background, operation.address, operation.polarity,
                                     shape(memory)[1])
                if operation.lane is not None:
                    word = word >> (LANE_BITS * operation.lane) & ((1 << bits) - 1)
                if registers[memory] is None:
                    raise ValueError(f"unknown read data from memory {memory} at edge {edge - 1}")
                if registers[memory] != word:
                    failure = (memory, operation.address, operation.element, operation.background)
                    break

        # load the lane and word registers from the macros read at the last edge
        next_registers = {}
        if accessed is not None and accessed[1].kind == READ:
            memories, operation = accessed
            for memory in memories:
                output = macros[memory].output
                if output is not None and operation.lane is not None:
                    output = output >> (LANE_BITS * operation.lane) & ((1 << LANE_BITS) - 1)
                next_registers[memory] = output

        # clock the macros with the registered command
        if command is not None:
            memories, operation = command
            for memory in memories:
                if operation.kind == READ:
                    macros[memory].clock(read_address=operation.address)
                else:
                    value = expected_word(operation.background, operation.address, operation.polarity,
                                          shape(memory)[1])
                    macros[memory].clock(write=(operation.address, value))

        compared = accessed if accessed is not None and accessed[1].kind == READ else None
        registers = next_registers
        accessed = command
        command = next(feed) if edge <= count else None

    if failure is None:
        return Status(True, None, None, None, None, length)
    return Status(False, *failure, length)


def status_word(status):
    """SELFTEST_STATUS after the run."""
    if status.passed:
        return STATUS_DONE | STATUS_PASS
    return (STATUS_DONE
            | status.memory << MEMORY_SHIFT
            | status.address << ADDRESS_SHIFT
            | status.element << ELEMENT_SHIFT
            | status.background << BACKGROUND_SHIFT)
