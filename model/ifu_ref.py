"""Reference model of sandgrouse_ifu as seen at its ports.

It follows the interface specification rule by rule: the order and timing of the memory request
ports, the descriptor end address, errors, hazard and reservation decisions, per-thread issue order,
fetch bundles from a memory image, and the configuration registers and packets. The testbench's
expected results are generated from it by make_cases.py.
"""

THREADS = 8
DESC_ENTRIES = 20
WORDS = 4096
BANKS = 16
INGRESS_DEPTH = 4
EGRESS_DEPTH = 4

# a read port shows 0 for a free register file entry
FREE_ENTRY_READS_ZERO = True

ELEMENT_BYTES = (2, 4, 1, 8)
TYPE_BF16, TYPE_FP32, TYPE_INT8, TYPE_WORD = range(4)

OP_JUMP, OP_WAIT, OP_HALT = range(3)

STATE_IDLE, STATE_RUNNING, STATE_WAITING, STATE_FAULT = range(4)

ERROR_NONE, ERROR_LENGTH, ERROR_RANGE, ERROR_THREAD = range(4)

LOAD0, LOAD1, STORE = range(3)

# register addresses
REG_ID = 0x000
REG_CONTROL = 0x001
REG_STATUS = 0x002
REG_THREAD_BASE = 0x010
THREAD_START, THREAD_STATE, DLIST_ADDR, DLIST_COUNT = range(4)

PACKET_WRITE, PACKET_READ, PACKET_REPLY = 1, 2, 3


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def thread_register(thread, offset):
    return REG_THREAD_BASE + 4 * thread + offset


# descriptors

def make_descriptor(base, length, stride, kind, writes, channel, thread, control=0):
    """The 128-bit descriptor word from its fields."""
    value = base & 0xFFFF
    value |= (length & 0xFFFF) << 16
    value |= (stride & 0xFFFF) << 32
    value |= (kind & 3) << 48
    value |= (1 if writes else 0) << 50
    value |= (channel & 0x1F) << 51
    value |= (thread & 7) << 56
    value |= (control & ((1 << 48) - 1)) << 80
    return value


class Descriptor:
    """One descriptor as read from a thread's list."""

    def __init__(self, raw, list_thread):
        self.raw = raw
        self.list_thread = list_thread
        self.base = bits(raw, 0, 16)
        self.length = bits(raw, 16, 16)
        self.stride = bits(raw, 32, 16)
        self.kind = bits(raw, 48, 2)
        self.writes = bool(bits(raw, 50, 1))
        self.channel = bits(raw, 51, 5)
        self.thread = bits(raw, 56, 3)

    @property
    def end(self):
        """Last byte touched, computed without overflow."""
        return self.base + (self.length - 1) * self.stride + ELEMENT_BYTES[self.kind] - 1

    @property
    def error(self):
        if self.length == 0:
            return ERROR_LENGTH
        if self.end > 0x7FFF:
            return ERROR_RANGE
        if self.thread != self.list_thread:
            return ERROR_THREAD
        return ERROR_NONE

    @property
    def entry(self):
        """Register file content: bits [79:64] hold {0, end[14:0]}, bits [63:59] are 0."""
        low = self.raw & ((1 << 59) - 1)
        end_field = (self.end & 0x7FFF) << 64
        control = self.raw & (((1 << 48) - 1) << 80)
        return control | end_field | low

    @property
    def first_word(self):
        return bits(self.base, 3, 12)

    @property
    def last_word(self):
        return bits(self.end, 3, 12)


def is_hazard(candidate, held):
    """Word ranges overlap and at least one of the two writes memory."""
    if not (candidate.writes or held.writes):
        return False
    return candidate.first_word <= held.last_word and held.first_word <= candidate.last_word


class RegisterFile:
    """Valid entries of the descriptor register file and the issue rules."""

    def __init__(self, entries=DESC_ENTRIES):
        self.entries = [None] * entries

    def held(self, thread):
        return sum(1 for entry in self.entries if entry is not None and entry.list_thread == thread)

    def free_count(self):
        return sum(1 for entry in self.entries if entry is None)

    def may_take(self, thread):
        """A thread holding none can always take an entry, others only while free entries outnumber the threads holding none."""
        free = self.free_count()
        if free == 0:
            return False
        if self.held(thread) == 0:
            return True
        holding_none = sum(1 for other in range(THREADS) if self.held(other) == 0)
        return free > holding_none

    def hazard(self, candidate):
        return any(entry is not None and is_hazard(candidate, entry) for entry in self.entries)

    def can_issue(self, candidate):
        return candidate.error == ERROR_NONE and not self.hazard(candidate) and self.may_take(candidate.list_thread)

    def issue(self, candidate):
        index = self.entries.index(None)
        self.entries[index] = candidate
        return index

    def retire(self, index):
        if 0 <= index < len(self.entries):
            self.entries[index] = None


def list_outcome(descriptors):
    """Descriptors of one list that issue, in order, and the fault code that stops the list (0 when none)."""
    issued = []
    for descriptor in descriptors:
        if descriptor.error != ERROR_NONE:
            return issued, descriptor.error
        issued.append(descriptor)
    return issued, ERROR_NONE


class ListRuleError(RuntimeError):
    """A store to a descriptor of a started list before that descriptor has issued."""


class StartedLists:
    """Descriptors of started lists that have not issued yet, and the memory words that hold them.

    A list must be completely written before it is started, and each of its descriptors must stay
    unchanged until it has issued, because the prefetcher may read it at any time in between. A store
    to one of those words breaks the rule, and store() raises ListRuleError for it.
    """

    def __init__(self):
        self.waiting = [[] for _ in range(THREADS)]  # per thread in list order: (record, first word)

    def start(self, thread, address, records):
        """A list of the given descriptor records starts at byte address on thread."""
        first = bits(address, 3, 12)
        self.waiting[thread] = [(record, position, (first + 2 * position) % WORDS)
                                for position, record in enumerate(records)]

    def issued(self, record):
        """The record has issued, and with it every earlier descriptor of its thread."""
        for thread in range(THREADS):
            records = [waiting[0] for waiting in self.waiting[thread]]
            if record in records:
                del self.waiting[thread][:records.index(record) + 1]

    def clear(self):
        """Every list has issued, or a reset has cleared them all."""
        self.waiting = [[] for _ in range(THREADS)]

    def store(self, word):
        for thread in range(THREADS):
            for record, position, first in self.waiting[thread]:
                if word in (first, (first + 1) % WORDS):
                    raise ListRuleError(f"store to word {word:03x}, which holds descriptor {position} of thread "
                                        f"{thread}'s started list (record {record}), before it has issued")


# local memory

# Memory port ready rises in cycle r+3, r the first cycle in which rst_n is sampled high again.
MEMORY_READY_AFTER_RESET = 3


class MemoryPorts:
    """The two load ports and the store port, cycle by cycle.

    A request is taken in a cycle when its valid and the port's ready are high. It issues to its bank
    at the first cycle after it was taken in which the port's older request and every older request
    for its bank have issued. Loads read in issue order, so a load returns the value of the last store
    to its word taken before it, and a load and store taken in one cycle see the load first. A load
    returns three cycles after it issues, which is cycle t+4 without a conflict.
    """

    def __init__(self, image=None, ready_from=0):
        self.memory = dict(image or {})
        self.ready_from = ready_from  # no port is ready before this cycle
        self.bank_issue = [-1] * BANKS
        self.port_issue = [-1] * 3
        self.queued = [[] for _ in range(3)]  # issue cycles of taken requests
        self.cycle = 0

    def ready(self, port):
        """High from cycle ready_from when fewer than two requests taken before this cycle issue after it."""
        if self.cycle < self.ready_from:
            return False
        return sum(1 for issue in self.queued[port] if issue > self.cycle) < 2

    def take(self, port, address, data=None):
        bank = address & (BANKS - 1)
        issue = max(self.cycle + 1, self.port_issue[port] + 1, self.bank_issue[bank] + 1)
        self.port_issue[port] = issue
        self.bank_issue[bank] = issue
        self.queued[port] = [cycle for cycle in self.queued[port] if cycle > self.cycle] + [issue]
        if port == STORE:
            self.memory[address] = data
            return issue, None
        return issue, self.memory.get(address)

    def run(self, streams, absolute=False):
        """Run request streams, one list of (gap, address, data) per port, from cycle 0 with empty queues.

        A port presents its first request in cycle gap and each later one gap cycles after the cycle
        following the previous take, and holds it until taken. With absolute set, the first field is
        instead the earliest cycle in which the request is presented. Returns per port a list of
        (take cycle, issue cycle, return cycle, data) for each request, data None when unknown.
        """
        results = [[] for _ in range(3)]
        position = [0, 0, 0]
        present = [stream[0][0] if stream else None for stream in streams]
        while any(position[port] < len(streams[port]) for port in range(3)):
            taken = []
            for port in range(3):
                if position[port] < len(streams[port]) and present[port] <= self.cycle and self.ready(port):
                    taken.append(port)
            # loads of a cycle are ordered before its store
            for port in taken:
                gap, address, data = streams[port][position[port]]
                issue, value = self.take(port, address, data)
                results[port].append((self.cycle, issue, issue + 3 if port != STORE else None, value))
                position[port] += 1
                if position[port] < len(streams[port]):
                    following = streams[port][position[port]][0]
                    if absolute:
                        present[port] = max(following, self.cycle + 1)
                    else:
                        present[port] = self.cycle + 1 + following
            self.cycle += 1
            if self.cycle > 1_000_000:
                raise RuntimeError("memory streams did not finish")
        return results


# fetch

def bundles(image, pc, count):
    """(dec_pc, bundle) of the next count bundles of a thread that starts or resumes at byte address pc."""
    result = []
    word = bits(pc, 3, 12)
    second = bits(pc, 2, 1)
    for _ in range(count):
        result.append(((word << 3) | (second << 2), image.get(word)))
        word = (word + 1) % WORDS
        second = 0
    return result


# configuration

def header(op, tag, address, reserved=0):
    return ((op & 3) << 30) | ((tag & 0x3F) << 24) | ((reserved & 0xFFF) << 12) | (address & 0xFFF)


def reply_header(request):
    return header(PACKET_REPLY, bits(request, 24, 6), bits(request, 0, 12))


class Registers:
    """Configuration registers and the thread states they show.

    Thread states change here only by the commands that the caller applies: configuration writes,
    redirects, wake-ups and descriptor errors.
    """

    def __init__(self, entries=DESC_ENTRIES):
        self.entries = entries
        self.reset()

    def reset(self):
        self.thread_start = [0] * THREADS
        self.state = [STATE_IDLE] * THREADS
        self.fault = [0] * THREADS
        self.channel = [0] * THREADS
        self.dlist_address = [0] * THREADS
        self.dlist_count = [0] * THREADS
        self.dropped = 0
        self.valid_entries = 0

    def identity(self):
        return (0x5A16 << 16) | ((self.entries & 0xFF) << 8) | 1

    def drop(self):
        self.dropped = min(255, self.dropped + 1)

    def packet(self, word):
        """Effect of a one-word packet that the block drops (op 0 or 3). Returns True when dropped."""
        if bits(word, 30, 2) in (0, PACKET_REPLY):
            self.drop()
            return True
        return False

    def write(self, address, data):
        if REG_THREAD_BASE <= address < REG_THREAD_BASE + 4 * THREADS:
            thread, offset = divmod(address - REG_THREAD_BASE, 4)
            if offset == THREAD_START:
                self.thread_start[thread] = data & 0x7FFC
            elif offset == THREAD_STATE:
                if data & 2:
                    self.state[thread] = STATE_IDLE
                elif data & 1:
                    self.state[thread] = STATE_RUNNING
                    self.fault[thread] = 0
            elif offset == DLIST_ADDR:
                self.dlist_address[thread] = data & 0x7FF0
            else:
                self.dlist_count[thread] = data & 0xFFFF

    def redirect(self, thread, op, channel):
        """A redirect is taken only for a running thread."""
        if self.state[thread] != STATE_RUNNING:
            return False
        if op == OP_WAIT:
            self.state[thread] = STATE_WAITING
            self.channel[thread] = channel & 0x1F
        elif op != OP_JUMP:
            self.state[thread] = STATE_IDLE
        return True

    def wake(self, thread):
        if self.state[thread] == STATE_WAITING:
            self.state[thread] = STATE_RUNNING

    def descriptor_error(self, thread, code):
        self.state[thread] = STATE_FAULT
        self.fault[thread] = code
        self.dlist_count[thread] = 0

    def status(self):
        states = 0
        for thread in range(THREADS):
            states |= self.state[thread] << (2 * thread)
        return (self.dropped << 24) | ((self.valid_entries & 0x1F) << 16) | states

    def read(self, address):
        if address == REG_ID:
            return self.identity()
        if address == REG_STATUS:
            return self.status()
        if REG_THREAD_BASE <= address < REG_THREAD_BASE + 4 * THREADS:
            thread, offset = divmod(address - REG_THREAD_BASE, 4)
            if offset == THREAD_START:
                return self.thread_start[thread]
            if offset == THREAD_STATE:
                return self.state[thread] | (self.fault[thread] << 4) | (self.channel[thread] << 8)
            if offset == DLIST_ADDR:
                return self.dlist_address[thread]
            return self.dlist_count[thread]
        return 0


class Link:
    """Credit flow on the configuration link, counted from the router's side."""

    def __init__(self):
        self.ingress_credits = INGRESS_DEPTH
        self.egress_held = 0

    def can_send(self):
        return self.ingress_credits > 0

    def send(self):
        if self.ingress_credits == 0:
            raise RuntimeError("ingress word sent without a credit")
        self.ingress_credits -= 1

    def credit_returned(self):
        if self.ingress_credits == INGRESS_DEPTH:
            raise RuntimeError("more ingress credits returned than words sent")
        self.ingress_credits += 1

    def egress_word(self):
        if self.egress_held == EGRESS_DEPTH:
            raise RuntimeError("egress word sent into a full router buffer")
        self.egress_held += 1

    def egress_freed(self):
        self.egress_held -= 1
