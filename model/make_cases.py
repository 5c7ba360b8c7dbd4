#!/usr/bin/env python3
"""Writes the testbench's scripts into tests/cases/, with every expected result taken from ifu_ref."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ifu_ref as ref  # noqa: E402

GENERATOR = "model/make_cases.py"

# script operations, one 320-bit record each (see tb/ifu_tb_pkg.sv)
END = 0x00
WAIT = 0x01
RESET = 0x02
MARK = 0x03
QUIET = 0x04
PHASE = 0x05
ENTRIES = 0x06
RECEIVER = 0x07
RECEIVER_SEEN = 0x08
MEM = 0x10
MEM_BEGIN = 0x11
MEM_WAIT = 0x12
MEM_STREAM = 0x13
THREAD_GO = 0x20
THREAD_HALT = 0x21
REDIRECT = 0x22
CHANNELS = 0x23
DEC_READY = 0x24
WAIT_BUNDLES = 0x25
EXPECT_BUNDLE = 0x26
LOOP = 0x27
CODE_STABLE = 0x28
FAULTED = 0x29
RANDOM_REDIRECTS = 0x2A
RANDOM_CHANNELS = 0x2B
EXPECTED_DONE = 0x2C
DESC = 0x30
ISSUE_READY = 0x31
RETIRE_MODE = 0x32
RETIRE = 0x33
WAIT_ISSUED = 0x34
NOT_ISSUED = 0x35
WAIT_ALL_ISSUED = 0x36
BURST = 0x37
WAIT_RETIRED = 0x38
LIST_LOOP = 0x39
LIST_STOP = 0x3A
HELD = 0x3B
ONE_OF = 0x3C
CFG_WRITE = 0x40
CFG_READ = 0x41
CFG_POLL = 0x42
CFG_RAW = 0x43
CFG_WAIT = 0x44
EGRESS = 0x45
EGRESS_COUNT = 0x46
INGRESS_CREDITS = 0x47

READY_LOW, READY_HIGH, READY_RANDOM, READY_RECEIVER = range(4)
RECEIVER_DECODE, RECEIVER_ISSUE = range(2)
RETIRE_HOLD, RETIRE_AUTO = range(2)
RETIRE_RECORD, RETIRE_INDEX, RETIRE_ALL = range(3)
EGRESS_DRAIN, EGRESS_HOLD, EGRESS_SLOW = range(3)
REDIRECT_IGNORED = 1
REDIRECT_NOW = 2

MARK_WORKLOAD_START, MARK_WORKLOAD_END, MARK_IDLE_START, MARK_IDLE_END, MARK_SINGLE_START, MARK_SINGLE_END = range(6)

CODE_BASE = 0x0000
LIST_BASE = 0x1000
DATA_BASE = 0x2000

# register file entries the scripts are written for, DESC_ENTRIES as built unless --entries says otherwise
entry_count = ref.DESC_ENTRIES

# the read port rule for free entries that the scripts are written for
free_reads_zero = ref.FREE_ENTRY_READS_ZERO

# sustained rates of the specification in parts per ten thousand, with the measurement's margin
FETCH_LEAST = 9950
DESC_LEAST = 4950
LOAD_LEAST = 19900
STORE_LEAST = 9950

# one thread alone must reach the full descriptor rate, less one issue where the window cuts
SINGLE_LEAST = 5000


def record(op, sub=0, a=0, b=0, c=0, d=0, e=0, f=0):
    value = (op & 0xFF) << 312
    value |= (sub & 0xFF) << 304
    value |= (a & 0xFFFF) << 288
    value |= (b & 0xFFFFFFFF) << 256
    value |= (c & 0xFFFFFFFF) << 224
    value |= (d & 0xFFFFFFFF) << 192
    value |= (e & ((1 << 64) - 1)) << 128
    value |= f & ((1 << 128) - 1)
    return value


class Script:
    """A test as the bench runs it, built step by step while the model follows the block's state."""

    def __init__(self, name, seed=0):
        self.name = name
        self.records = []
        self.random = random.Random(seed)
        self.entries = entry_count
        self.registers = ref.Registers(self.entries)
        self.image = {}          # word address: value, as stored through dp_st
        self.register_file = ref.RegisterFile(self.entries)
        self.descriptors = []    # record id: Descriptor
        self.tag = 0
        self.phase_number = 0
        self.lists = ref.StartedLists()
        self.add(ENTRIES, a=self.entries, b=1 if free_reads_zero else 0)

    def add(self, *fields, **named):
        self.records.append(record(*fields, **named))
        # a wait that the bench passes only after issues tells the model which descriptors have issued
        operation = fields[0]
        if operation == WAIT_ISSUED:
            self.lists.issued(named.get("a", 0))
        elif operation in (WAIT_ALL_ISSUED, RESET):
            self.lists.clear()

    def phase(self):
        self.phase_number += 1
        self.add(PHASE, a=self.phase_number)

    # memory

    def store(self, address, value, gap=0):
        self.lists.store(address)
        self.image[address] = value
        self.add(MEM, sub=ref.STORE, a=gap, b=address, e=value)

    def load(self, port, address, gap=0):
        self.add(MEM, sub=port, a=gap, b=address)

    def store_image(self, words):
        """Store words through dp_st, then load the last word stored to each bank so that every store is seen complete."""
        last = {}
        for address, value in words.items():
            self.store(address, value)
            last[address % ref.BANKS] = address
        for position, address in enumerate(sorted(last.values())):
            self.load(position % 2, address)
        self.add(MEM_WAIT, a=4000)

    def memory_phase(self, requests):
        """Requests (port, earliest cycle, address, data) from an idle start, with the model's expected results."""
        streams = [[] for _ in range(3)]
        for port, cycle, address, data in sorted(requests, key=lambda item: (item[1], item[0])):
            streams[port].append((cycle, address, data))
        # gaps count from the cycle after the previous take, which the model gives
        taken = ref.MemoryPorts(self.image).run(streams, absolute=True)
        gapped = [[] for _ in range(3)]
        for port in range(3):
            for position, (cycle, address, data) in enumerate(streams[port]):
                start = 0 if position == 0 else taken[port][position - 1][0] + 1
                gapped[port].append((max(0, cycle - start), address, data))
        self.memory_streams(gapped)

    def memory_streams(self, streams, ready_from=0):
        model = ref.MemoryPorts(self.image, ready_from)
        results = model.run(streams)
        self.add(MEM_BEGIN, a=4000)
        merged = []
        for port in range(3):
            for (gap, address, data), (take, issue, ready, value) in zip(streams[port], results[port]):
                merged.append((port, gap, address, data, take, ready, value))
        for port, gap, address, data, take, ready, value in merged:
            known = value is not None
            expected = ((ready or 0) << 16) | take
            self.add(MEM, sub=port, a=gap, b=address, c=1, d=expected, e=data or 0,
                     f=((1 << 64) if known else 0) | (value or 0))
        self.image = dict(model.memory)

    # configuration

    def next_tag(self):
        self.tag = (self.tag + 1) % 64
        return self.tag

    def write(self, address, data, reserved=0):
        self.add(CFG_WRITE, b=ref.header(ref.PACKET_WRITE, self.next_tag(), address, reserved), c=data)
        self.registers.write(address & 0xFFF, data)

    def read(self, address, mask=0xFFFFFFFF, expected=None, reserved=0, poll=0):
        request = ref.header(ref.PACKET_READ, self.next_tag(), address, reserved)
        value = self.registers.read(address & 0xFFF) if expected is None else expected
        self.add(CFG_POLL if poll else CFG_READ, a=poll, b=request, c=mask, d=value, e=ref.reply_header(request))

    def raw(self, word):
        self.add(CFG_RAW, b=word)
        self.registers.packet(word)

    def config_wait(self, timeout=3000):
        self.add(CFG_WAIT, a=timeout)

    # threads

    def set_start(self, thread, pc):
        self.write(ref.thread_register(thread, ref.THREAD_START), pc)

    def go(self, thread):
        self.add(THREAD_GO, sub=thread, b=self.registers.thread_start[thread])
        self.registers.write(ref.thread_register(thread, ref.THREAD_STATE), 1)

    def halt(self, thread):
        self.add(THREAD_HALT, sub=thread)
        self.registers.write(ref.thread_register(thread, ref.THREAD_STATE), 2)

    def redirect(self, thread, op, pc, channel=0, delay=0, now=False, levels=0):
        taken = self.registers.state[thread] == ref.STATE_RUNNING
        flags = (REDIRECT_IGNORED | REDIRECT_NOW) if not taken else (REDIRECT_NOW if now else 0)
        self.add(REDIRECT, sub=thread, a=delay, b=pc, c=op, d=channel, e=flags)
        self.registers.redirect(thread, op, channel)
        if op == ref.OP_WAIT and taken and (levels >> channel) & 1:
            self.registers.wake(thread)

    def channels(self, levels):
        self.add(CHANNELS, b=levels)
        for thread in range(ref.THREADS):
            if self.registers.state[thread] == ref.STATE_WAITING and (levels >> self.registers.channel[thread]) & 1:
                self.registers.wake(thread)

    def expect_bundles(self, thread, pc, count):
        for bundle_pc, value in ref.bundles(self.image, pc, count):
            known = value is not None
            self.add(EXPECT_BUNDLE, sub=thread, b=bundle_pc, e=value or 0, f=1 if known else 0)

    def invalidate(self):
        self.write(ref.REG_CONTROL, 1)
        self.add(CODE_STABLE)

    # descriptors

    def descriptor(self, list_thread, base, length, stride, kind, writes=False, channel=0, thread=None, control=None):
        if control is None:
            control = self.random.getrandbits(48)
        raw = ref.make_descriptor(base, length, stride, kind, writes, channel,
                                  list_thread if thread is None else thread, control)
        return ref.Descriptor(raw, list_thread)

    def declare(self, descriptor, listed=True):
        """Give the bench the descriptor's record: raw, model entry, error code, list thread.

        A listed record is expected to issue at once, others when a looping list arms their block.
        """
        identity = len(self.descriptors)
        self.descriptors.append(descriptor)
        raw = descriptor.raw
        self.add(DESC, sub=descriptor.list_thread | (0 if listed else 0x80), a=identity, b=descriptor.error,
                 c=raw >> 96, d=(raw >> 64) & 0xFFFFFFFF, e=raw & ((1 << 64) - 1),
                 f=descriptor.entry if descriptor.error == ref.ERROR_NONE else 0)
        return identity

    def place_list(self, thread, address, descriptors, arm=True):
        """Declare what the model says issues from a stored list, and arm it. Returns the record ids."""
        identities = []
        for descriptor in descriptors:
            identities.append(self.declare(descriptor))
            if descriptor.error != ref.ERROR_NONE:
                break
        if arm:
            self.arm(thread, address, descriptors)
            issuing = identities[:-1] if descriptors[len(identities) - 1].error != ref.ERROR_NONE else identities
            self.lists.start(thread, address, issuing)
        return identities

    def store_list(self, address, descriptors):
        words = {}
        for position, descriptor in enumerate(descriptors):
            word = (address >> 3) + 2 * position
            words[word] = descriptor.raw & ((1 << 64) - 1)
            words[word + 1] = descriptor.raw >> 64
        return words

    def arm(self, thread, address, descriptors):
        self.write(ref.thread_register(thread, ref.DLIST_ADDR), address)
        self.write(ref.thread_register(thread, ref.DLIST_COUNT), len(descriptors))
        fault = ref.list_outcome(descriptors)[1]
        if fault:
            self.registers.descriptor_error(thread, fault)
        else:
            self.registers.dlist_address[thread] = (address + 16 * len(descriptors)) & 0x7FF0
            self.registers.dlist_count[thread] = 0

    def text(self):
        lines = [f"// generated by {GENERATOR} ({self.name}); one 320-bit record per line, see tb/ifu_tb_pkg.sv"]
        for value in self.records + [record(END)]:
            lines.append(f"{value:080x}")
        return "\n".join(lines) + "\n"


def random_words(rng, first, count):
    return {first + i: rng.getrandbits(64) for i in range(count)}


# tests

def workload():
    script = Script("workload", seed=11)
    rng = script.random
    script.phase()

    # Descriptor lists sit in bank pairs 0 to 3 as blocks of four, and the datapath streams use banks
    # 8 to 15, so that the internal port always finds its bank pair free.
    blocks = 8
    block_stride = 0x80
    code = random_words(rng, CODE_BASE >> 3, 512)
    data_base = 0x3000
    data = random_words(rng, data_base >> 3, 256)
    descriptors = {}
    words = dict(code)
    words.update(data)
    for thread in range(ref.THREADS):
        chosen = []
        for position in range(4 * blocks):
            if position % 4 == 3:
                base = 0x6000 + thread * 0x400 + position * 0x20
                chosen.append(script.descriptor(thread, base, 4, 4, ref.TYPE_FP32, writes=True, channel=thread))
            else:
                base = 0x2000 + rng.randrange(0, 0x3000, 8)
                chosen.append(script.descriptor(thread, base, rng.randrange(1, 64), 8, ref.TYPE_WORD, channel=thread))
        descriptors[thread] = chosen
        for block in range(blocks):
            words.update(script.store_list(LIST_BASE + thread * 0x400 + block * block_stride,
                                           chosen[4 * block:4 * block + 4]))
    script.store_image(words)
    script.invalidate()

    # every thread loops over the same 3.5 KB of cached code, starting 448 bytes apart
    loop_last = CODE_BASE + 447 * 8
    script.add(LOOP, sub=0xFF, b=loop_last, c=CODE_BASE)
    script.add(DEC_READY, sub=READY_HIGH)
    for thread in range(ref.THREADS):
        script.set_start(thread, CODE_BASE + thread * 448)
        script.go(thread)
    script.add(ISSUE_READY, sub=READY_HIGH)
    script.add(RETIRE_MODE, sub=RETIRE_AUTO, a=3, b=6)
    firsts = []
    for thread in range(ref.THREADS):
        first = len(script.descriptors)
        firsts.append(first)
        for descriptor in descriptors[thread]:
            script.declare(descriptor, listed=False)
        script.add(LIST_LOOP, sub=thread, a=first, b=LIST_BASE + thread * 0x400, c=4, d=block_stride, e=blocks)
    for thread in range(ref.THREADS):
        script.add(WAIT_BUNDLES, sub=thread, a=16, b=1000)
    for first in firsts:
        script.add(WAIT_ISSUED, a=first, b=1000)
    script.add(WAIT, a=400)
    # two loads and a store each cycle on banks 8 to 15, three banks apart, past both ends of the window
    script.add(MEM_STREAM, sub=7, a=3000, b=data_base >> 3, c=256, d=0x88163)
    script.add(WAIT, a=200)
    script.add(MARK, sub=MARK_WORKLOAD_START)
    script.add(WAIT, a=2400)
    script.add(MARK, sub=MARK_WORKLOAD_END, b=FETCH_LEAST, c=DESC_LEAST, d=LOAD_LEAST, e=STORE_LEAST)

    # receivers with exactly the room of the registered ready drop it during bursts of one a cycle
    script.phase()
    script.add(RECEIVER, sub=RECEIVER_DECODE, a=4, b=70)
    script.add(RECEIVER, sub=RECEIVER_ISSUE, a=3, b=45)
    script.add(WAIT, a=800)
    script.add(RECEIVER_SEEN, sub=RECEIVER_DECODE, a=10)
    script.add(RECEIVER_SEEN, sub=RECEIVER_ISSUE, a=10)
    script.add(DEC_READY, sub=READY_HIGH)
    script.add(ISSUE_READY, sub=READY_HIGH)
    script.add(LIST_STOP, sub=0xFF)
    script.add(MEM_WAIT, a=2000)
    script.add(WAIT_ALL_ISSUED, b=3000)
    script.add(WAIT_RETIRED, b=500)
    script.config_wait()
    return script


def idle():
    script = Script("idle", seed=12)
    rng = script.random
    script.phase()

    # each thread's list: a stream that receives from the fabric into the thread's buffer, then a read
    # of that buffer, which waits in the thread's slot on the hazard until the first retires
    image = random_words(rng, CODE_BASE >> 3, 128)
    lists = {}
    for thread in range(ref.THREADS):
        buffer = 0x4000 + 0x100 * thread
        chosen = [script.descriptor(thread, buffer, 16, 8, ref.TYPE_WORD, writes=True, channel=8 + thread),
                  script.descriptor(thread, buffer, 16, 8, ref.TYPE_WORD, channel=8 + thread)]
        lists[thread] = (LIST_BASE + 0x40 * thread, chosen)
        image.update(script.store_list(*lists[thread]))
    script.store_image(image)
    script.invalidate()
    script.add(DEC_READY, sub=READY_HIGH)
    script.add(ISSUE_READY, sub=READY_HIGH)
    script.add(RETIRE_MODE, sub=RETIRE_HOLD)
    for thread in range(ref.THREADS):
        script.set_start(thread, CODE_BASE + thread * 0x80)
        script.go(thread)
    identities = {}
    for thread in range(ref.THREADS):
        identities[thread] = script.place_list(thread, *lists[thread])
    for thread in range(ref.THREADS):
        script.add(WAIT_BUNDLES, sub=thread, a=4, b=400)
    for thread in range(ref.THREADS):
        script.add(WAIT_ISSUED, a=identities[thread][0], b=400)
    script.registers.valid_entries = ref.THREADS

    script.phase()
    for thread in range(ref.THREADS):
        script.redirect(thread, ref.OP_WAIT, CODE_BASE + 0x40 + thread * 0x80, channel=8 + thread)
    script.add(WAIT, a=40)
    for thread in range(ref.THREADS):
        script.add(NOT_ISSUED, a=identities[thread][1])
    script.read(ref.REG_STATUS)
    script.config_wait()

    # the router keeps two replies, so the block's egress credits are spent when idle begins
    script.phase()
    script.add(EGRESS, sub=EGRESS_HOLD)
    script.read(ref.REG_STATUS)
    script.read(ref.thread_register(5, ref.THREAD_STATE))
    script.add(WAIT, a=60)
    script.add(EGRESS_COUNT, a=4)
    script.add(MARK, sub=MARK_IDLE_START)
    script.add(EGRESS, sub=EGRESS_SLOW, a=120)
    script.add(WAIT, a=800)
    script.add(MARK, sub=MARK_IDLE_END)
    script.add(EGRESS_COUNT, a=0)
    script.add(EGRESS, sub=EGRESS_DRAIN)
    script.read(ref.REG_STATUS)
    script.config_wait()
    script.add(INGRESS_CREDITS, a=4)

    # a retire releases the blocked read of its buffer, and the other reads stay blocked
    script.phase()
    script.add(RETIRE, sub=RETIRE_RECORD, a=identities[3][0])
    script.add(WAIT_ISSUED, a=identities[3][1], b=40)
    for thread in range(ref.THREADS):
        if thread != 3:
            script.add(NOT_ISSUED, a=identities[thread][1])
    script.add(RETIRE, sub=RETIRE_ALL)
    script.add(WAIT_ALL_ISSUED, b=200)
    script.add(RETIRE, sub=RETIRE_ALL)
    script.add(WAIT_RETIRED, b=200)
    script.registers.valid_entries = 0

    # wake one thread
    script.phase()
    script.channels(1 << 11)
    script.add(WAIT_BUNDLES, sub=3, a=8, b=400)
    script.read(ref.REG_STATUS)
    script.read(ref.thread_register(3, ref.THREAD_STATE), mask=0x33)
    script.read(ref.thread_register(4, ref.THREAD_STATE))
    script.config_wait()
    return script


def config():
    script = Script("config", seed=13)
    rng = script.random
    mapped = [ref.REG_ID, ref.REG_CONTROL, ref.REG_STATUS] + list(range(0x010, 0x030))

    # reset values, and unmapped addresses
    script.phase()
    for address in mapped + [0x003, 0x00F, 0x030, 0x031, 0x100, 0x410, 0x802, 0xFFF]:
        script.read(address)
    script.config_wait()

    # write and read back with the fields each register keeps
    script.phase()
    for pattern in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A):
        for thread in range(ref.THREADS):
            script.set_start(thread, pattern ^ (thread * 0x1234))
            script.write(ref.thread_register(thread, ref.DLIST_ADDR), pattern ^ (thread * 0x4321))
        for thread in range(ref.THREADS):
            script.read(ref.thread_register(thread, ref.THREAD_START))
            script.read(ref.thread_register(thread, ref.DLIST_ADDR))
    script.config_wait()

    # read-only, write-only and unmapped writes change nothing
    script.phase()
    for address in (ref.REG_ID, ref.REG_STATUS, 0x003, 0x030, 0x3FF, 0x810, 0x811, 0xC12):
        script.write(address, 0xFFFFFFFF)
    script.write(ref.REG_CONTROL, 0xFFFFFFFE)
    for address in [ref.REG_ID, ref.REG_CONTROL, ref.REG_STATUS, 0x003, 0x030, 0x010, 0x011, 0x012, 0x013]:
        script.read(address)
    # reserved header bits and tags are ignored, and tags come back
    script.add(CFG_WRITE, b=ref.header(ref.PACKET_WRITE, 0x3F, 0x014, reserved=0xABC), c=0x1238)
    script.registers.write(0x014, 0x1238)
    script.read(0x014, reserved=0xFFF)
    for tag in range(0, 64, 9):
        request = ref.header(ref.PACKET_READ, tag, ref.REG_ID)
        script.add(CFG_READ, b=request, c=0xFFFFFFFF, d=script.registers.identity(), e=ref.reply_header(request))
    script.config_wait()

    # dropped packets: op 0 and 3 headers, while data words with those top bits are not headers
    script.phase()
    script.raw(ref.header(0, 1, ref.REG_ID))
    script.raw(ref.header(ref.PACKET_REPLY, 2, ref.REG_STATUS))
    script.read(ref.REG_STATUS)
    script.write(ref.thread_register(6, ref.THREAD_START), 0x00000010)
    script.write(ref.thread_register(6, ref.DLIST_ADDR), 0xC0000120)
    script.read(ref.REG_STATUS)
    script.read(ref.thread_register(6, ref.THREAD_START))
    script.read(ref.thread_register(6, ref.DLIST_ADDR))
    for count in range(300):
        script.raw(ref.header(rng.choice((0, 3)), rng.getrandbits(6), rng.getrandbits(12), rng.getrandbits(12)))
        if count in (10, 252, 253, 254):
            script.read(ref.REG_STATUS)
    script.read(ref.REG_STATUS)
    script.config_wait()

    # credit flow: six reads against a router buffer that is not drained
    script.phase()
    script.add(EGRESS, sub=EGRESS_HOLD)
    for thread in range(6):
        script.read(ref.thread_register(thread, ref.THREAD_START))
    script.add(WAIT, a=80)
    script.add(EGRESS_COUNT, a=4)
    script.add(WAIT, a=80)
    script.add(EGRESS_COUNT, a=4)
    script.add(EGRESS, sub=EGRESS_SLOW, a=7)
    script.config_wait()
    script.add(EGRESS, sub=EGRESS_DRAIN)
    for repeat in range(3):
        for address in (ref.REG_ID, ref.REG_STATUS, 0x010):
            script.read(address)
    script.config_wait()
    script.add(INGRESS_CREDITS, a=4)

    # list registers: a thread in fault reads no descriptors, so the values stay as written
    script.phase()
    empty = script.descriptor(0, 0x100, 0, 8, ref.TYPE_WORD)
    script.store_image(script.store_list(0x1000, [empty]))
    for thread in range(ref.THREADS):
        script.write(ref.thread_register(thread, ref.DLIST_ADDR), 0x1000)
        script.write(ref.thread_register(thread, ref.DLIST_COUNT), 1)
        script.registers.descriptor_error(thread, ref.ERROR_LENGTH)
    for thread in range(ref.THREADS):
        script.read(ref.thread_register(thread, ref.THREAD_STATE), poll=60)
        script.read(ref.thread_register(thread, ref.DLIST_COUNT))
    script.read(ref.REG_STATUS)
    for pattern in (0xFFFFFFFF, 0x0000A5A5, 0x12345678, 0):
        for thread in range(ref.THREADS):
            script.write(ref.thread_register(thread, ref.DLIST_ADDR), pattern ^ (thread << 4))
            script.write(ref.thread_register(thread, ref.DLIST_COUNT), pattern ^ (thread << 8))
        for thread in range(ref.THREADS):
            script.read(ref.thread_register(thread, ref.DLIST_ADDR))
            script.read(ref.thread_register(thread, ref.DLIST_COUNT))
    for thread in range(ref.THREADS):
        script.write(ref.thread_register(thread, ref.DLIST_COUNT), 0)
    script.config_wait()

    # start clears the fault code, halt wins over start in one write
    script.phase()
    script.store_image(random_words(rng, CODE_BASE >> 3, 64))
    script.invalidate()
    script.add(DEC_READY, sub=READY_HIGH)
    script.set_start(2, 0x0040)
    script.go(2)
    script.add(WAIT_BUNDLES, sub=2, a=6, b=300)
    script.read(ref.thread_register(2, ref.THREAD_STATE))
    script.halt(2)
    script.read(ref.thread_register(2, ref.THREAD_STATE), poll=20)
    script.write(ref.thread_register(3, ref.THREAD_STATE), 3)
    script.read(ref.thread_register(3, ref.THREAD_STATE), mask=0x03)
    script.read(ref.REG_STATUS)
    script.config_wait()
    return script


def memory():
    script = Script("memory", seed=14)
    rng = script.random
    region = (DATA_BASE >> 3)
    script.phase()
    script.store_image(random_words(rng, region, 64))
    script.add(WAIT, a=60)

    # isolated accesses to each column after idle
    script.phase()
    for column in range(4):
        bank = 4 * column + rng.randrange(4)
        script.memory_phase([(ref.LOAD0, 0, region + bank, None)])
        script.add(WAIT, a=40)
        script.memory_phase([(ref.LOAD1, 0, region + 16 + bank, None)])
        script.add(WAIT, a=40)
        script.memory_phase([(ref.STORE, 0, region + 32 + bank, rng.getrandbits(64))])
        script.add(WAIT, a=40)
        script.memory_phase([(ref.LOAD0 + column % 2, 0, region + 32 + bank, None)])
        script.add(WAIT, a=40)

    # a thread missing through code keeps the internal port busy from here on
    script.phase()
    script.store_image(random_words(rng, 0x800, 256))
    script.invalidate()
    script.add(DEC_READY, sub=READY_HIGH)
    script.set_start(0, 0x4000)
    script.go(0)
    script.set_start(1, 0x4800)
    script.go(1)

    # same word, load and store in one cycle and in neighbouring cycles
    script.phase()
    word = region + 5
    script.memory_phase([(ref.LOAD0, 2, word, None), (ref.STORE, 2, word, rng.getrandbits(64))])
    script.memory_phase([(ref.STORE, 2, word, rng.getrandbits(64)), (ref.LOAD1, 3, word, None)])
    script.memory_phase([(ref.LOAD1, 2, word, None), (ref.STORE, 3, word, rng.getrandbits(64)),
                         (ref.LOAD0, 4, word, None)])
    script.memory_phase([(ref.STORE, 1, word, 0x1111), (ref.STORE, 2, word, 0x2222), (ref.LOAD0, 2, word, None),
                         (ref.LOAD1, 3, word, None), (ref.STORE, 3, word, 0x3333), (ref.LOAD0, 3, word, None)])

    # two loads to one bank, three ports to one bank, and the next conflict-free load
    script.phase()
    script.memory_phase([(ref.LOAD0, 1, region + 7, None), (ref.LOAD1, 1, region + 23, None)])
    script.memory_phase([(ref.LOAD0, 1, region + 9, None), (ref.LOAD1, 1, region + 25, None),
                         (ref.STORE, 1, region + 41, rng.getrandbits(64)), (ref.LOAD1, 3, region + 12, None),
                         (ref.LOAD0, 2, region + 3, None)])
    script.memory_phase([(ref.LOAD0, 1, region + 4, None), (ref.STORE, 1, region + 20, rng.getrandbits(64)),
                         (ref.LOAD1, 2, region + 6, None), (ref.LOAD1, 3, region + 36, None),
                         (ref.LOAD0, 2, region + 52, None)])

    # both load ports on one bank for many cycles, which fills the queues and drops ready
    script.phase()
    requests = []
    for cycle in range(24):
        requests.append((ref.LOAD0, cycle, region + 16 * (cycle % 4) + 2, None))
        requests.append((ref.LOAD1, cycle, region + 16 * ((cycle + 1) % 4) + 2, None))
        if cycle % 3 == 0:
            requests.append((ref.STORE, cycle, region + 16 * (cycle % 4) + 2, rng.getrandbits(64)))
    script.memory_phase(requests)

    # sustained conflict-free traffic on all ports
    script.phase()
    requests = []
    for cycle in range(64):
        requests.append((ref.LOAD0, cycle, region + 16 * (cycle % 4) + cycle % 16, None))
        requests.append((ref.LOAD1, cycle, region + 16 * ((cycle + 2) % 4) + (cycle + 5) % 16, None))
        requests.append((ref.STORE, cycle, region + 16 * ((cycle + 1) % 4) + (cycle + 10) % 16, rng.getrandbits(64)))
    script.memory_phase(requests)

    # random conflicts on a small set of words
    script.phase()
    words = [region + rng.randrange(64) for _ in range(12)]
    streams = [[(rng.choice((0, 0, 0, 1, 2)), rng.choice(words), rng.getrandbits(64) if port == ref.STORE else None)
                for _ in range(150)] for port in range(3)]
    script.memory_streams(streams)
    script.add(MEM_WAIT, a=3000)
    script.halt(0)
    script.halt(1)
    script.config_wait()
    return script


def descriptor_setup(name, seed):
    """A script with issue flow control low, no retires, a little code, and lists placed 256 bytes apart."""
    script = Script(name, seed=seed)
    script.phase()
    script.add(ISSUE_READY, sub=READY_LOW)
    script.add(RETIRE_MODE, sub=RETIRE_HOLD)
    script.store_image(random_words(script.random, CODE_BASE >> 3, 32))
    script.invalidate()
    address = [0x1000]

    def place(thread, descriptors):
        first = address[0]
        address[0] += 0x100
        assert first + 16 * len(descriptors) <= 0x8000 and len(descriptors) <= 16
        return first, script.store_list(first, descriptors)

    return script, place


def hazard():
    script, place = descriptor_setup("hazard", 15)

    # each pair: the two slots are full when ready rises, and the model decides the hazard
    def pair(first, second, note_thread=(4, 5)):
        one, two = note_thread
        a_addr, a_words = place(one, [first])
        b_addr, b_words = place(two, [second])
        words = dict(a_words)
        words.update(b_words)
        script.store_image(words)
        a_id = script.place_list(one, a_addr, [first])[0]
        b_id = script.place_list(two, b_addr, [second])[0]
        script.add(WAIT, a=60)
        if ref.is_hazard(first, second):
            script.add(BURST, a=1)
            script.add(WAIT, a=30)
            script.add(ONE_OF, a=a_id, b=b_id)
            script.add(RETIRE, sub=RETIRE_ALL)
            script.add(WAIT_ISSUED, a=a_id, b=100)
            script.add(WAIT_ISSUED, a=b_id, b=100)
        else:
            script.add(BURST, a=2)
        script.add(ISSUE_READY, sub=READY_LOW)
        script.add(WAIT, a=4)
        script.add(RETIRE, sub=RETIRE_ALL)
        script.add(WAIT_RETIRED, b=100)

    # a held entry strictly inside the candidate's range, issued first
    def inside(held, candidate):
        h_addr, h_words = place(4, [held])
        c_addr, c_words = place(5, [candidate])
        words = dict(h_words)
        words.update(c_words)
        script.store_image(words)
        script.add(ISSUE_READY, sub=READY_HIGH)
        h_id = script.place_list(4, h_addr, [held])[0]
        script.add(WAIT_ISSUED, a=h_id, b=200)
        c_id = script.place_list(5, c_addr, [candidate])[0]
        script.add(WAIT, a=60)
        if ref.is_hazard(candidate, held):
            script.add(NOT_ISSUED, a=c_id)
        else:
            script.add(WAIT_ISSUED, a=c_id, b=1)
        script.add(RETIRE, sub=RETIRE_RECORD, a=h_id)
        script.add(WAIT_ISSUED, a=c_id, b=100)
        script.add(ISSUE_READY, sub=READY_LOW)
        script.add(WAIT, a=4)
        script.add(RETIRE, sub=RETIRE_ALL)
        script.add(WAIT_RETIRED, b=100)

    # R1 and R4: hazards at word granularity, checked on consecutive cycles
    script.phase()
    fp32_write = lambda t: script.descriptor(t, 0x100, 2, 4, ref.TYPE_FP32, writes=True)
    pair(fp32_write(4), script.descriptor(5, 0x106, 1, 2, ref.TYPE_BF16))
    pair(fp32_write(4), script.descriptor(5, 0x108, 1, 2, ref.TYPE_BF16))
    pair(script.descriptor(4, 0x301, 1, 1, ref.TYPE_INT8, writes=True),
         script.descriptor(5, 0x305, 1, 1, ref.TYPE_INT8, writes=True))
    pair(script.descriptor(4, 0x307, 1, 1, ref.TYPE_INT8, writes=True),
         script.descriptor(5, 0x308, 1, 1, ref.TYPE_INT8, writes=True))
    pair(script.descriptor(4, 0x300, 8, 1, ref.TYPE_INT8), script.descriptor(5, 0x304, 1, 1, ref.TYPE_INT8))
    pair(script.descriptor(4, 0x200, 3, 16, ref.TYPE_WORD, writes=True), script.descriptor(5, 0x220, 1, 8, ref.TYPE_WORD))
    pair(script.descriptor(4, 0x200, 3, 16, ref.TYPE_WORD, writes=True), script.descriptor(5, 0x228, 1, 8, ref.TYPE_WORD))
    pair(script.descriptor(4, 0x500, 5, 0, ref.TYPE_BF16, writes=True), script.descriptor(5, 0x4F8, 1, 2, ref.TYPE_BF16))
    pair(script.descriptor(4, 0x1000, 64, 8, ref.TYPE_WORD, writes=True), script.descriptor(5, 0x1100, 1, 2, ref.TYPE_BF16))
    pair(script.descriptor(4, 0x0000, 100, 8, ref.TYPE_WORD), script.descriptor(5, 0x318, 1, 8, ref.TYPE_WORD, writes=True))
    pair(script.descriptor(4, 0x7FF8, 1, 8, ref.TYPE_WORD, writes=True), script.descriptor(5, 0x7FFF, 1, 1, ref.TYPE_INT8))
    pair(script.descriptor(4, 0x0FF0, 3, 8, ref.TYPE_FP32, writes=True), script.descriptor(5, 0x1000, 2, 8, ref.TYPE_INT8))
    pair(script.descriptor(6, 0x0700, 2, 4, ref.TYPE_FP32, writes=True),
         script.descriptor(7, 0x0708, 1, 1, ref.TYPE_INT8, writes=True), note_thread=(6, 7))
    inside(script.descriptor(4, 0x0840, 1, 8, ref.TYPE_WORD, writes=True), script.descriptor(5, 0x0800, 32, 4, ref.TYPE_FP32))
    inside(script.descriptor(4, 0x0A10, 2, 2, ref.TYPE_BF16), script.descriptor(5, 0x0A00, 8, 8, ref.TYPE_WORD, writes=True))
    inside(script.descriptor(4, 0x0C00, 1, 8, ref.TYPE_WORD), script.descriptor(5, 0x0B00, 64, 8, ref.TYPE_WORD))

    # dependent descriptors of one thread, and a burst from eight full slots
    script.phase()
    lists = {}
    words = {}
    for thread in range(ref.THREADS):
        if thread == 3:
            chosen = [script.descriptor(3, 0x2400, 8, 8, ref.TYPE_WORD, writes=True),
                      script.descriptor(3, 0x2438, 1, 8, ref.TYPE_WORD)]
        else:
            chosen = [script.descriptor(thread, 0x2800 + 0x80 * thread, 4, 8, ref.TYPE_WORD, writes=thread % 2 == 0),
                      script.descriptor(thread, 0x3000 + 0x80 * thread, 4, 8, ref.TYPE_WORD)]
        lists[thread] = (place(thread, chosen)[0], chosen)
        words.update(script.store_list(lists[thread][0], chosen))
    script.store_image(words)
    identities = {}
    for thread in range(ref.THREADS):
        identities[thread] = script.place_list(thread, lists[thread][0], lists[thread][1])
    script.add(WAIT, a=80)
    script.add(BURST, a=8)
    script.add(WAIT, a=40)
    script.add(NOT_ISSUED, a=identities[3][1])
    script.add(RETIRE, sub=RETIRE_RECORD, a=identities[3][0])
    script.add(WAIT_ISSUED, a=identities[3][1], b=100)
    # with 12 entries the register file is full by now, and the rest issue as entries retire
    script.add(RETIRE, sub=RETIRE_ALL)
    script.add(WAIT_ALL_ISSUED, b=200)
    script.add(RETIRE, sub=RETIRE_ALL)
    script.add(WAIT_RETIRED, b=100)
    script.add(ISSUE_READY, sub=READY_LOW)

    # eight full slots into a receiver of five places that never drains: five issues arrive, the last
    # two of them while ready is low, and the other three wait until the receiver drains
    script.phase()
    words = {}
    lists = {}
    for thread in range(ref.THREADS):
        chosen = [script.descriptor(thread, 0x3400 + 0x40 * thread, 4, 8, ref.TYPE_WORD)]
        lists[thread] = (place(thread, chosen)[0], chosen)
        words.update(script.store_list(lists[thread][0], chosen))
    script.store_image(words)
    for thread in range(ref.THREADS):
        script.place_list(thread, *lists[thread])
    script.add(WAIT, a=80)
    script.add(RECEIVER, sub=RECEIVER_ISSUE, a=5, b=0)
    script.add(WAIT, a=30)
    script.add(RECEIVER_SEEN, sub=RECEIVER_ISSUE, a=1, b=6)
    script.add(RECEIVER, sub=RECEIVER_ISSUE, a=5, b=100)
    script.add(WAIT_ALL_ISSUED, b=100)
    script.add(ISSUE_READY, sub=READY_LOW)
    script.add(RETIRE, sub=RETIRE_ALL)
    script.add(WAIT_RETIRED, b=100)

    # R1 errors: each stops its thread with the code in THREAD_STATE, and later descriptors never issue
    script.phase()
    errors = [
        (script.descriptor(0, 0x7FC0, 40, 2, ref.TYPE_BF16), "range past 32 KB"),
        (script.descriptor(1, 0x0400, 0, 8, ref.TYPE_WORD), "length 0"),
        (script.descriptor(2, 0x0400, 4, 8, ref.TYPE_WORD, thread=5), "thread field"),
        (script.descriptor(3, 0x0400, 0, 8, ref.TYPE_WORD, thread=6), "length 0 before thread"),
        (script.descriptor(4, 0x8000, 1, 1, ref.TYPE_INT8), "base past 32 KB"),
        (script.descriptor(5, 0x0000, 0xFFFF, 0xFFFF, ref.TYPE_WORD), "product overflow"),
        (script.descriptor(6, 0x0000, 0x8001, 1, ref.TYPE_INT8, thread=1), "range before thread"),
        (script.descriptor(7, 0x7FF0, 2, 8, ref.TYPE_WORD, writes=True), "end 0x7FFF is legal"),
    ]
    words = {}
    placed = []
    for thread, (bad, _) in enumerate(errors):
        chosen = [script.descriptor(thread, 0x6000 + 0x100 * thread, 2, 8, ref.TYPE_WORD), bad,
                  script.descriptor(thread, 0x6800 + 0x100 * thread, 2, 8, ref.TYPE_WORD)]
        where = place(thread, chosen)[0]
        words.update(script.store_list(where, chosen))
        placed.append((thread, where, chosen))
    script.store_image(words)
    script.add(ISSUE_READY, sub=READY_HIGH)
    script.add(RETIRE_MODE, sub=RETIRE_AUTO, a=1, b=4)
    for thread, where, chosen in placed:
        script.place_list(thread, where, chosen)
    script.add(WAIT, a=200)
    for thread in range(ref.THREADS):
        script.read(ref.thread_register(thread, ref.THREAD_STATE), poll=40)
        script.read(ref.thread_register(thread, ref.DLIST_COUNT))
    script.read(ref.REG_STATUS, mask=0x0000FFFF)
    script.config_wait()
    script.add(WAIT_ALL_ISSUED, b=300)
    script.add(WAIT_RETIRED, b=200)

    list_written_in_fault(script, place)

    # a start clears the fault, and the thread's list works again
    script.phase()
    script.set_start(2, CODE_BASE)
    script.add(DEC_READY, sub=READY_HIGH)
    script.go(2)
    script.halt(2)
    script.read(ref.thread_register(2, ref.THREAD_STATE), poll=20)
    again = [script.descriptor(2, 0x6200, 1, 8, ref.TYPE_WORD)]
    where = place(2, again)[0]
    script.store_image(script.store_list(where, again))
    identity = script.place_list(2, where, again)[0]
    script.add(WAIT_ISSUED, a=identity, b=200)
    script.add(WAIT_RETIRED, b=100)
    script.config_wait()

    # a halt takes the other threads out of fault, so their lists are read again
    for thread in range(ref.THREADS):
        if script.registers.state[thread] == ref.STATE_FAULT:
            script.halt(thread)
    script.config_wait()
    end_address_sweep(script, place)
    fault_while_waiting(script, place)
    return script


def list_written_in_fault(script, place):
    """A list written while its thread is in fault, read once a start (thread 1) or a halt (thread 3) clears it."""
    script.phase()
    script.add(DEC_READY, sub=READY_HIGH)
    script.set_start(1, CODE_BASE + 0x40)
    for thread, command in ((1, "start"), (3, "halt")):
        assert script.registers.state[thread] == ref.STATE_FAULT
        chosen = [script.descriptor(thread, 0x6400 + 0x100 * thread, 2, 8, ref.TYPE_WORD),
                  script.descriptor(thread, 0x6480 + 0x100 * thread, 2, 8, ref.TYPE_WORD, writes=True)]
        where = place(thread, chosen)[0]
        script.store_image(script.store_list(where, chosen))
        identities = script.place_list(thread, where, chosen, arm=False)

        # Nothing is read while the thread is in fault. A prefetch gate that closes here and misses
        # the fault's clear never reads the list.
        script.write(ref.thread_register(thread, ref.DLIST_ADDR), where)
        script.write(ref.thread_register(thread, ref.DLIST_COUNT), len(chosen))
        script.lists.start(thread, where, identities)
        script.read(ref.thread_register(thread, ref.DLIST_COUNT))
        script.read(ref.thread_register(thread, ref.THREAD_STATE), mask=0x33)
        script.config_wait()
        script.add(WAIT, a=40)
        if command == "start":
            script.go(thread)
        else:
            script.halt(thread)
        script.config_wait()
        for identity in identities:
            script.add(WAIT_ISSUED, a=identity, b=200)
        script.registers.dlist_address[thread] = (where + 16 * len(chosen)) & 0x7FF0
        script.registers.dlist_count[thread] = 0
        script.read(ref.thread_register(thread, ref.DLIST_ADDR))
        script.read(ref.thread_register(thread, ref.DLIST_COUNT))
        script.add(WAIT_RETIRED, b=100)
        if command == "start":
            script.halt(thread)
        script.read(ref.thread_register(thread, ref.THREAD_STATE), mask=0x03, poll=20)
        script.config_wait()


def operand_fits(base, length, stride, kind):
    return base + (length - 1) * stride + ref.ELEMENT_BYTES[kind] - 1 <= 0x7FFF


def end_address_sweep(script, place):
    """Every partial product of the end address multiplier alone, random operands, and ends on both sides of 32 KB.

    Each of 32 lists holds legal descriptors, whose entries the read port shows with their end, then a range
    error that stops the list, then a descriptor that must not issue.
    """
    rng = script.random
    legal = []
    beyond = []
    for length_bit in range(16):
        for stride_bit in range(16):
            kind = rng.randrange(4)
            length = 1 << length_bit
            stride = 1 << stride_bit
            if operand_fits(0, length, stride, kind):
                room = 0x7FFF - ((length - 1) * stride + ref.ELEMENT_BYTES[kind] - 1)
                legal.append((rng.randrange(room + 1), length, stride, kind))
            else:
                beyond.append((rng.randrange(0x8000), length, stride, kind))
    while len(legal) < 256:
        kind = rng.randrange(4)
        stride = rng.getrandbits(rng.randrange(17))
        length = max(1, rng.getrandbits(rng.randrange(17)))
        base = rng.randrange(0x8000)
        if operand_fits(base, length, stride, kind):
            legal.append((base, length, stride, kind))
            # the same operands with the end moved to exactly 0x7FFF and one byte past it
            last = base + (length - 1) * stride + ref.ELEMENT_BYTES[kind] - 1
            if length > 1 and rng.random() < 0.25:
                legal.append((base + 0x7FFF - last, length, stride, kind))
                beyond.append((base + 0x8000 - last, length, stride, kind))
    rng.shuffle(legal)
    rng.shuffle(beyond)

    lists = []
    words = {}
    for position in range(32):
        thread = position % ref.THREADS
        group = legal[8 * position:8 * position + 8]
        chosen = [script.descriptor(thread, *operands) for operands in group[:7]]
        chosen.append(script.descriptor(thread, *beyond[position]))
        chosen.append(script.descriptor(thread, *group[7]))
        assert [descriptor.error for descriptor in chosen] == [ref.ERROR_NONE] * 7 + [ref.ERROR_RANGE, ref.ERROR_NONE]
        where = place(thread, chosen)[0]
        words.update(script.store_list(where, chosen))
        lists.append((thread, where, chosen))
    script.phase()
    script.store_image(words)
    script.add(ISSUE_READY, sub=READY_HIGH)
    script.add(RETIRE_MODE, sub=RETIRE_AUTO, a=1, b=4)
    for round_number in range(4):
        for thread, where, chosen in lists[8 * round_number:8 * round_number + 8]:
            script.place_list(thread, where, chosen)
        script.add(WAIT, a=100)
        for thread in range(ref.THREADS):
            script.read(ref.thread_register(thread, ref.THREAD_STATE), mask=0x33, poll=40)
            script.read(ref.thread_register(thread, ref.DLIST_COUNT))
        script.config_wait()
        script.add(WAIT_ALL_ISSUED, b=300)
        for thread in range(ref.THREADS):
            script.halt(thread)
        script.config_wait()
    script.add(WAIT_RETIRED, b=200)


def fault_while_waiting(script, place):
    """A descriptor error of a waiting thread: it stays in fault when its channel rises, and fetches nothing."""
    script.phase()
    chosen = {}
    words = {}
    for thread in range(ref.THREADS):
        first = script.descriptor(thread, 0x6000 + 0x40 * thread, 2, 8, ref.TYPE_WORD)
        chosen[thread] = [first]
        if thread != 7:
            chosen[thread].append(script.descriptor(thread, 0x7F00, 65, 4, ref.TYPE_FP32))
        where = place(thread, chosen[thread])[0]
        words.update(script.store_list(where, chosen[thread]))
        chosen[thread] = (where, chosen[thread])
    script.store_image(words)
    script.add(DEC_READY, sub=READY_HIGH)
    for thread in range(ref.THREADS):
        script.set_start(thread, CODE_BASE + 0x10 * thread)
        script.go(thread)
    for thread in range(ref.THREADS):
        script.add(WAIT_BUNDLES, sub=thread, a=4, b=400)
    for thread in range(ref.THREADS):
        script.redirect(thread, ref.OP_WAIT, CODE_BASE + 0x08 * thread, channel=8 + thread)
    script.add(WAIT, a=20)
    for thread in range(ref.THREADS):
        script.place_list(thread, *chosen[thread])
    for thread in range(ref.THREADS):
        script.read(ref.thread_register(thread, ref.THREAD_STATE), mask=0x33 if thread != 7 else 0xFFFFFFFF, poll=40)
    script.config_wait()
    for thread in range(7):
        script.add(FAULTED, sub=thread)
    script.add(WAIT, a=50)
    script.channels(0xFF << 8)
    script.add(WAIT_BUNDLES, sub=7, a=8, b=400)
    script.add(WAIT, a=60)
    script.read(ref.REG_STATUS, mask=0x0000FFFF)
    for thread in range(ref.THREADS):
        script.read(ref.thread_register(thread, ref.THREAD_STATE), mask=0x33)
    script.config_wait()
    for thread in range(ref.THREADS):
        script.halt(thread)
    script.channels(0)
    script.add(WAIT_ALL_ISSUED, b=300)
    script.add(WAIT_RETIRED, b=200)
    script.config_wait()


def every_entry(script, place):
    """A held write in every entry, which the next descriptor of every thread must wait for.

    For each entry e the register file is filled one issue at a time, so entry k goes to thread
    (k + e // 2) % 8 and every thread passes through every entry. Entry N-1 (entry 0 when e is N-1)
    holds a write H, and the next descriptors of all threads, reads that overlap H and a second
    write W, wait in their slots. Entry e is then retired and W, from the thread that held it, issues
    into it while seven slots are full, and the eighth slot fills behind W. Once every other entry
    is retired, only W holds the reads back.
    """
    entries = script.entries
    held_first = lambda t: script.descriptor(t, 0x7000, 8, 8, ref.TYPE_WORD, writes=True)
    later = lambda t: script.descriptor(t, 0x7100, 8, 8, ref.TYPE_WORD, writes=True)
    reader = lambda t: script.descriptor(t, 0x7000, 40, 8, ref.TYPE_WORD)
    filler = lambda t: script.descriptor(t, 0x6000 + 0x10 * t, 1, 8, ref.TYPE_WORD)
    lists = {}
    words = {}
    for thread in range(ref.THREADS):
        for name, chosen in (("filler", [filler(thread)]), ("held", [held_first(thread)]),
                             ("reader", [reader(thread)]), ("later", [later(thread), reader(thread)])):
            where = place(thread, chosen)[0]
            words.update(script.store_list(where, chosen))
            lists[name, thread] = (where, chosen)
    script.phase()
    script.store_image(words)
    script.add(ISSUE_READY, sub=READY_HIGH)
    script.add(RETIRE_MODE, sub=RETIRE_HOLD)
    for entry in range(entries):
        shift = entry // 2
        held_position = entries - 1 if entry < entries - 1 else 0
        model = ref.RegisterFile(entries)
        owner = {}
        for position in range(entries):
            thread = (position + shift) % ref.THREADS
            name = "held" if position == held_position else "filler"
            where, chosen = lists[name, thread]
            assert model.can_issue(chosen[0]) and model.issue(chosen[0]) == position
            owner[position] = thread
            identity = script.place_list(thread, where, chosen)[0]
            script.add(WAIT_ISSUED, a=identity, b=200)
        writer = owner[entry]
        readers = []
        for thread in range(ref.THREADS):
            if thread != writer:
                readers += script.place_list(thread, *lists["reader", thread])
        identities = script.place_list(writer, *lists["later", writer])
        script.add(WAIT, a=30)
        for identity in readers:
            script.add(NOT_ISSUED, a=identity)
        script.add(RETIRE, sub=RETIRE_INDEX, a=entry)
        script.add(WAIT_ISSUED, a=identities[0], b=100)
        readers.append(identities[1])
        for position in range(entries):
            if position != entry:
                script.add(RETIRE, sub=RETIRE_INDEX, a=position)
        script.add(WAIT, a=30)
        for identity in readers:
            script.add(NOT_ISSUED, a=identity)
        script.add(RETIRE, sub=RETIRE_INDEX, a=entry)
        script.add(WAIT_ALL_ISSUED, b=200)
        script.add(RETIRE, sub=RETIRE_ALL)
        script.add(WAIT_RETIRED, b=200)


def blocking():
    script, place = descriptor_setup("blocking", 18)

    # R2: a thread blocked by a hazard does not hold back another thread, and retires that are ignored
    script.phase()
    blocker = [script.descriptor(0, 0x4000, 16, 8, ref.TYPE_WORD, writes=True)]
    blocked = [script.descriptor(1, 0x4010, 1, 8, ref.TYPE_WORD), script.descriptor(1, 0x5000, 1, 8, ref.TYPE_WORD)]
    # six, or as many as the reservation leaves thread 2 beside the blocker's entry
    others = [script.descriptor(2, 0x5100 + 0x40 * i, 2, 8, ref.TYPE_WORD, writes=i % 2 == 1)
              for i in range(min(6, script.entries - ref.THREADS + 1))]
    addresses = [place(t, d)[0] for t, d in ((0, blocker), (1, blocked), (2, others))]
    words = {}
    for where, chosen in zip(addresses, (blocker, blocked, others)):
        words.update(script.store_list(where, chosen))
    script.store_image(words)
    script.add(ISSUE_READY, sub=READY_HIGH)
    blocker_id = script.place_list(0, addresses[0], blocker)[0]
    script.add(WAIT_ISSUED, a=blocker_id, b=200)
    blocked_ids = script.place_list(1, addresses[1], blocked)
    other_ids = script.place_list(2, addresses[2], others)
    script.add(WAIT_ISSUED, a=other_ids[-1], b=400)
    script.add(NOT_ISSUED, a=blocked_ids[0])
    script.add(NOT_ISSUED, a=blocked_ids[1])
    script.add(ISSUE_READY, sub=READY_LOW)
    script.add(WAIT, a=4)
    for index in (script.entries, script.entries + 1, 31, script.entries - 1, script.entries - 2):
        script.add(RETIRE, sub=RETIRE_INDEX, a=index)
        script.add(WAIT, a=2)
    script.add(ISSUE_READY, sub=READY_HIGH)
    script.add(WAIT, a=30)
    script.add(NOT_ISSUED, a=blocked_ids[0])
    script.add(RETIRE, sub=RETIRE_RECORD, a=blocker_id)
    script.add(WAIT_ISSUED, a=blocked_ids[0], b=200)
    # the second of thread 1 also needs the reservation, which 12 entries do not leave it
    model = ref.RegisterFile(script.entries)
    for descriptor in others + blocked[:1]:
        model.issue(descriptor)
    if model.may_take(1):
        script.add(WAIT_ISSUED, a=blocked_ids[1], b=20)
    else:
        script.add(WAIT, a=20)
        script.add(NOT_ISSUED, a=blocked_ids[1])
    script.add(RETIRE, sub=RETIRE_ALL)
    script.add(WAIT_ISSUED, a=blocked_ids[1], b=200)
    script.add(RETIRE, sub=RETIRE_ALL)
    script.add(WAIT_RETIRED, b=100)

    every_entry(script, place)

    # R2: one thread fills the register file up to the reservation, then every other thread gets its entry
    script.phase()
    many = [script.descriptor(0, 0x5800 + 0x10 * i, 1, 8, ref.TYPE_WORD) for i in range(14)]
    singles = {t: [script.descriptor(t, 0x5A00 + 0x20 * t, 2, 8, ref.TYPE_WORD),
                   script.descriptor(t, 0x5B00 + 0x20 * t, 2, 8, ref.TYPE_WORD)] for t in range(1, 8)}
    where_many = place(0, many)[0]
    where_single = {t: place(t, singles[t])[0] for t in singles}
    words = script.store_list(where_many, many)
    for t in singles:
        words.update(script.store_list(where_single[t], singles[t]))
    script.store_image(words)
    model = ref.RegisterFile(script.entries)
    alone = 0
    for descriptor in many:
        if not model.can_issue(descriptor):
            break
        model.issue(descriptor)
        alone += 1
    many_ids = script.place_list(0, where_many, many)
    script.add(WAIT, a=200)
    script.add(HELD, sub=0, a=alone)
    script.registers.valid_entries = alone
    script.read(ref.REG_STATUS, mask=0x001F0000)
    script.config_wait()
    script.add(NOT_ISSUED, a=many_ids[alone])
    single_ids = {}
    for t in singles:
        single_ids[t] = script.place_list(t, where_single[t], singles[t])
        model.issue(singles[t][0])
    script.add(WAIT, a=200)
    for t in singles:
        script.add(HELD, sub=t, a=1)
        script.add(NOT_ISSUED, a=single_ids[t][1])
    script.add(HELD, sub=0, a=alone)
    script.registers.valid_entries = script.entries
    script.read(ref.REG_STATUS, mask=0x001F0000)
    script.config_wait()
    # the entry freed goes to one of the two threads that still wait
    script.add(RETIRE, sub=RETIRE_RECORD, a=many_ids[0])
    script.add(WAIT, a=40)
    script.read(ref.REG_STATUS, mask=0x001F0000)
    script.config_wait()
    script.add(RETIRE_MODE, sub=RETIRE_AUTO, a=2, b=9)
    script.add(RETIRE, sub=RETIRE_ALL)
    script.add(WAIT_ALL_ISSUED, b=600)
    script.add(WAIT_RETIRED, b=200)
    script.add(RETIRE_MODE, sub=RETIRE_HOLD)
    script.registers.valid_entries = 0

    script.config_wait()
    return script


def redirect():
    script = Script("redirect", seed=16)
    rng = script.random
    script.phase()
    image = random_words(rng, CODE_BASE >> 3, 512)
    image.update(random_words(rng, 0x7E00 >> 3, 64))
    image.update(random_words(rng, 0x3000 >> 3, 512))
    script.store_image(image)
    script.invalidate()
    script.add(DEC_READY, sub=READY_HIGH)

    # start at a second word, and wrap at the top of memory
    script.set_start(0, 0x0104)
    script.go(0)
    script.expect_bundles(0, 0x0104, 40)
    script.add(EXPECTED_DONE, a=600)
    script.set_start(1, 0x7FD4)
    script.go(1)
    script.expect_bundles(1, 0x7FD4, 24)
    script.add(EXPECTED_DONE, a=600)
    script.redirect(1, ref.OP_HALT, 0)

    # jumps in every phase of the fetch pipeline, to cached and to missing lines, with ready high and toggling
    script.phase()
    for ready_mode in (READY_HIGH, READY_RANDOM):
        script.add(DEC_READY, sub=ready_mode, a=70)
        for delay in range(10):
            cached = CODE_BASE + 8 * rng.randrange(0, 200)
            missing = 0x3000 + 0x20 * rng.randrange(0, 64) + 8 * rng.randrange(4)
            script.redirect(0, ref.OP_JUMP, cached | (rng.getrandbits(17) << 15) | rng.choice((0, 4)), delay=delay, now=True)
            script.redirect(0, ref.OP_JUMP, missing, delay=delay, now=True)
            script.redirect(0, ref.OP_JUMP, CODE_BASE + 8 * rng.randrange(0, 200) + 4, delay=delay + 1, now=True)
        script.add(WAIT_BUNDLES, sub=0, a=8, b=300)
    script.add(DEC_READY, sub=READY_HIGH)

    # jumps while a miss is being filled
    script.phase()
    for delay in range(1, 12):
        first = 0x3000 + 0x20 * rng.randrange(64, 128)
        second = 0x3000 + 0x20 * rng.randrange(64, 128) + 4
        script.redirect(0, ref.OP_JUMP, first, delay=2, now=True)
        script.redirect(0, ref.OP_JUMP, second, delay=delay, now=True)
    script.add(WAIT_BUNDLES, sub=0, a=8, b=300)

    # wait and halt in every phase, wake by a channel, and a wait on a channel that is already high
    script.phase()
    for delay in range(8):
        script.redirect(0, ref.OP_JUMP, 0x3000 + 0x20 * rng.randrange(0, 128), delay=1, now=True)
        script.redirect(0, ref.OP_WAIT, CODE_BASE + 0x200 + 8 * delay, channel=17, delay=delay, now=True)
        script.add(WAIT, a=30)
        script.read(ref.thread_register(0, ref.THREAD_STATE))
        script.config_wait()
        script.channels(1 << 17)
        script.add(WAIT_BUNDLES, sub=0, a=3, b=300)
        script.channels(0)
    for delay in range(8):
        script.redirect(0, ref.OP_HALT if delay % 2 else 3, 0, delay=delay)
        script.add(WAIT, a=30)
        script.read(ref.thread_register(0, ref.THREAD_STATE), mask=0x33)
        script.set_start(0, CODE_BASE + 0x40 * delay)
        script.go(0)
        script.add(WAIT_BUNDLES, sub=0, a=2, b=300)
    script.channels(1 << 29)
    script.redirect(0, ref.OP_WAIT, 0x0300, channel=29, delay=3, levels=1 << 29)
    script.add(WAIT_BUNDLES, sub=0, a=4, b=300)
    script.channels(0)

    # redirects for threads that are not running are ignored
    script.phase()
    for op in (ref.OP_JUMP, ref.OP_WAIT, ref.OP_HALT):
        script.redirect(6, op, 0x0100, channel=2)
    script.channels(1 << 2)
    script.add(WAIT, a=40)
    script.read(ref.thread_register(6, ref.THREAD_STATE), mask=0x33)
    script.read(ref.REG_STATUS)
    script.config_wait()
    script.channels(0)

    # several threads with misses, one stopped by decode flow control at random
    script.phase()
    script.add(DEC_READY, sub=READY_RANDOM, a=60)
    for thread in range(1, 6):
        script.set_start(thread, 0x3000 + 0x100 * thread + 4 * (thread % 2))
        script.go(thread)
    for thread in range(1, 6):
        script.add(WAIT_BUNDLES, sub=thread, a=20, b=2000)
    for thread in range(1, 6):
        script.redirect(thread, ref.OP_JUMP, CODE_BASE + 0x300 + 0x10 * thread, delay=thread)
    for thread in range(1, 6):
        script.add(WAIT_BUNDLES, sub=thread, a=10, b=2000)
    script.add(DEC_READY, sub=READY_LOW)
    script.add(WAIT, a=50)
    script.add(DEC_READY, sub=READY_HIGH)
    for thread in range(0, 6):
        script.redirect(thread, ref.OP_HALT, 0)
    script.add(WAIT, a=20)
    script.read(ref.REG_STATUS)
    script.config_wait()

    # redirects while decode holds ready low, so that the output buffer holds bundles of two threads
    # and the one behind the redirected thread's bundle must come out first
    script.phase()
    script.add(DEC_READY, sub=READY_HIGH)
    for thread in (2, 3):
        script.set_start(thread, CODE_BASE + 0x200 * (thread - 1))
        script.go(thread)
    for thread in (2, 3):
        script.add(WAIT_BUNDLES, sub=thread, a=8, b=400)
    for round_number in range(16):
        thread = 2 + (round_number // 2) % 2
        script.add(DEC_READY, sub=READY_LOW)
        script.add(WAIT, a=4 + round_number % 5)
        script.redirect(thread, ref.OP_JUMP, CODE_BASE + 0x200 * (thread - 1) + 8 * rng.randrange(16), delay=0)
        script.add(WAIT, a=round_number % 4)
        script.add(DEC_READY, sub=READY_HIGH)
        script.add(WAIT_BUNDLES, sub=thread, a=4, b=300)
        script.add(WAIT_BUNDLES, sub=5 - thread, a=4, b=300)
    for thread in (2, 3):
        script.redirect(thread, ref.OP_HALT, 0)
    script.add(WAIT, a=20)
    script.read(ref.REG_STATUS)
    script.config_wait()

    # new code after an invalidate replaces what the cache held
    script.phase()
    fresh = random_words(rng, CODE_BASE >> 3, 64)
    script.store_image(fresh)
    script.invalidate()
    script.set_start(7, CODE_BASE)
    script.go(7)
    script.expect_bundles(7, CODE_BASE, 48)
    script.add(EXPECTED_DONE, a=600)
    script.redirect(7, ref.OP_HALT, 0)
    script.add(WAIT, a=20)
    script.read(ref.REG_STATUS)
    script.config_wait()

    # an invalidate while every thread waits on the fabric, so that no fetch, fill or bundle keeps the
    # cache's clock on, after new code was stored over lines that the cache holds
    script.phase()
    region = 0x0800
    old_code = random_words(rng, region >> 3, 128)
    script.store_image(old_code)
    script.invalidate()
    script.add(DEC_READY, sub=READY_HIGH)
    for thread in range(ref.THREADS):
        script.set_start(thread, region + 0x80 * thread)
        script.go(thread)
        script.expect_bundles(thread, region + 0x80 * thread, 16)
    script.add(EXPECTED_DONE, a=1000)
    for thread in range(ref.THREADS):
        script.redirect(thread, ref.OP_WAIT, region + 0x80 * thread, channel=8 + thread)
    script.add(WAIT, a=60)
    script.read(ref.REG_STATUS)
    script.config_wait()
    new_code = random_words(rng, region >> 3, 128)
    script.store_image(new_code)
    script.add(WAIT, a=60)
    script.invalidate()
    script.config_wait()
    script.add(WAIT, a=60)

    # configuration writes to the prefetcher while its gate is closed: a list address read back, and a
    # one-descriptor list that must issue
    script.write(ref.thread_register(5, ref.DLIST_ADDR), 0x1230)
    script.read(ref.thread_register(5, ref.DLIST_ADDR))
    script.config_wait()
    single = [script.descriptor(2, 0x5000, 4, 8, ref.TYPE_WORD)]
    script.store_image(script.store_list(0x1400, single))
    script.add(WAIT, a=60)
    script.add(ISSUE_READY, sub=READY_HIGH)
    identity = script.place_list(2, 0x1400, single)[0]
    script.add(WAIT_ISSUED, a=identity, b=200)
    script.add(RETIRE, sub=RETIRE_RECORD, a=identity)
    script.add(WAIT_RETIRED, b=100)
    script.add(ISSUE_READY, sub=READY_LOW)
    script.read(ref.REG_STATUS)
    script.config_wait()
    script.add(WAIT, a=60)

    # the first thread woken must fetch the new code, and so must every other
    script.expect_bundles(3, region + 0x180, 16)
    script.channels(1 << 11)
    script.add(EXPECTED_DONE, a=600)
    for thread in range(ref.THREADS):
        if thread != 3:
            script.expect_bundles(thread, region + 0x80 * thread, 16)
    script.channels(0xFF00)
    script.add(EXPECTED_DONE, a=1000)
    for thread in range(ref.THREADS):
        script.redirect(thread, ref.OP_HALT, 0)
    script.add(WAIT, a=20)
    script.read(ref.REG_STATUS)
    script.config_wait()
    return script


def reset():
    script = Script("reset", seed=17)
    rng = script.random
    script.phase()
    image = random_words(rng, CODE_BASE >> 3, 256)
    image.update(random_words(rng, DATA_BASE >> 3, 128))
    lists = {}
    for thread in range(4):
        chosen = [script.descriptor(thread, 0x2000 + 0x400 * thread + 0x20 * i, 3, 8, ref.TYPE_WORD, writes=i % 3 == 0)
                  for i in range(24)]
        lists[thread] = (LIST_BASE + 0x200 * thread, chosen)
        image.update(script.store_list(*lists[thread]))
    script.store_image(image)
    script.invalidate()

    for round_number, low_cycles in enumerate((1, 2, 6)):
        script.phase()
        script.add(DEC_READY, sub=READY_HIGH if round_number != 1 else READY_RANDOM, a=70)
        script.add(ISSUE_READY, sub=READY_HIGH if round_number != 2 else READY_RANDOM, a=60)
        script.add(RETIRE_MODE, sub=RETIRE_AUTO, a=1, b=8)
        for thread in range(4):
            script.set_start(thread, CODE_BASE + 0x100 * thread + 0x40 * round_number)
            script.go(thread)
            script.place_list(thread, *lists[thread])
        # memory traffic with conflicts and stores, running into the reset
        for port in range(3):
            for _ in range(60):
                address = (DATA_BASE >> 3) + rng.randrange(128)
                script.add(MEM, sub=port, a=rng.choice((0, 0, 1)), b=address, e=rng.getrandbits(64))
        script.add(WAIT, a=30 + 7 * round_number)
        # a packet cut in the middle, and replies held in the router's buffer
        script.add(EGRESS, sub=EGRESS_HOLD)
        script.read(ref.REG_ID)
        script.read(ref.REG_ID)
        script.read(ref.REG_ID)
        script.add(CFG_RAW, b=ref.header(ref.PACKET_WRITE, 5, ref.thread_register(0, ref.THREAD_START)))
        script.add(WAIT, a=12)
        script.add(RESET, a=low_cycles)
        script.registers.reset()
        # the first cycle after reset: a load, a store, a retire, a redirect and a read are all presented
        script.add(EGRESS, sub=EGRESS_DRAIN)
        word = (DATA_BASE >> 3) + 3 + round_number
        value = rng.getrandbits(64)
        script.add(MEM, sub=ref.STORE, b=word, e=value)
        script.add(MEM, sub=ref.LOAD0, b=word)
        script.add(MEM, sub=ref.LOAD1, b=(DATA_BASE >> 3) + 40)
        script.add(RETIRE, sub=RETIRE_INDEX, a=0)
        script.redirect(1, ref.OP_JUMP, 0x0100, now=True)
        script.read(ref.REG_STATUS)
        script.read(ref.thread_register(0, ref.THREAD_START))
        script.read(ref.thread_register(0, ref.DLIST_COUNT))
        script.config_wait()
        script.add(INGRESS_CREDITS, a=4)
        script.add(MEM_WAIT, a=2000)
        script.add(WAIT_RETIRED, b=300)

    # everything works after the last reset
    script.phase()
    script.add(ISSUE_READY, sub=READY_HIGH)
    for thread in range(4):
        script.set_start(thread, CODE_BASE + 0x80 * thread)
        script.go(thread)
        script.place_list(thread, *lists[thread])
    for thread in range(4):
        script.add(WAIT_BUNDLES, sub=thread, a=16, b=1000)
    script.add(WAIT_ALL_ISSUED, b=2000)
    script.add(WAIT_RETIRED, b=300)
    for word in range(DATA_BASE >> 3, (DATA_BASE >> 3) + 128):
        script.add(MEM, sub=word % 2, b=word)
    script.add(MEM_WAIT, a=2000)
    for thread in range(4):
        script.redirect(thread, ref.OP_HALT, 0)
    script.config_wait()

    # a reset while every thread waits and every unit gate is closed must still reach the cache, the
    # prefetcher and the configuration registers
    script.phase()
    region = 0x0800
    script.store_image(random_words(rng, region >> 3, 64))
    script.invalidate()
    script.add(DEC_READY, sub=READY_HIGH)
    for thread in range(ref.THREADS):
        script.set_start(thread, region + 0x40 * (thread % 4))
        script.go(thread)
        script.write(ref.thread_register(thread, ref.DLIST_ADDR), 0x1800 + 0x100 * thread)
    script.expect_bundles(0, region, 8)
    script.add(EXPECTED_DONE, a=600)
    for thread in range(ref.THREADS):
        script.add(WAIT_BUNDLES, sub=thread, a=4, b=600)
        script.redirect(thread, ref.OP_WAIT, region, channel=8 + thread)
    for _ in range(3):
        script.raw(ref.header(0, 9, 0x002))
    script.read(ref.REG_STATUS)
    script.config_wait()
    script.store_image(random_words(rng, region >> 3, 64))
    script.add(WAIT, a=60)
    script.add(RESET, a=2)
    script.registers.reset()
    for thread in range(ref.THREADS):
        script.read(ref.thread_register(thread, ref.THREAD_START))
        script.read(ref.thread_register(thread, ref.THREAD_STATE))
        script.read(ref.thread_register(thread, ref.DLIST_ADDR))
    script.read(ref.REG_STATUS)
    script.config_wait()
    script.set_start(0, region)
    script.go(0)
    script.expect_bundles(0, region, 32)
    script.add(EXPECTED_DONE, a=600)
    script.redirect(0, ref.OP_HALT, 0)
    script.config_wait()

    # memory requests presented from the first cycle after resets of several lengths
    reset_memory(script)
    return script


def reset_memory(script):
    """Resets of one, two and five cycles, each followed by a load and a store presented from the first
    cycle after it and held until taken, then the loaded and the stored words read back."""
    rng = script.random
    script.phase()
    image = random_words(rng, DATA_BASE >> 3, 64)
    script.store_image(image)
    for round_number, low_cycles in enumerate((1, 2, 5)):
        script.phase()
        script.add(RESET, a=low_cycles)
        script.registers.reset()
        # the phase begins in cycle r+1, so the ports are ready from its cycle MEMORY_READY_AFTER_RESET - 1
        load_word = (DATA_BASE >> 3) + rng.randrange(64)
        store_word = (DATA_BASE >> 3) + rng.randrange(64)
        if round_number == 1:
            store_word = load_word  # the load is ordered before the store of the same cycle
        value = rng.getrandbits(64)
        script.memory_streams([[(0, load_word, None)], [], [(0, store_word, value)]],
                              ready_from=ref.MEMORY_READY_AFTER_RESET - 1)
        script.memory_streams([[(0, store_word, None)], [(0, load_word, None)], []])
        script.add(MEM_WAIT, a=2000)


def single():
    """One thread with a long list of independent descriptors: bursts from prefetched descriptors and the issue rate."""
    script = Script("single", seed=18)
    rng = script.random
    script.phase()
    script.add(ISSUE_READY, sub=READY_LOW)
    script.add(RETIRE_MODE, sub=RETIRE_HOLD)

    # reads of 0x6800 to 0x6FFF, and every eighth a write of a word of its own above 0x7000
    chosen = []
    for position in range(1400):
        if position % 8 == 7:
            chosen.append(script.descriptor(0, 0x7000 + 8 * (position // 8), 1, 8, ref.TYPE_WORD, writes=True))
        else:
            chosen.append(script.descriptor(0, 0x6800 + rng.randrange(0, 0x700, 8), rng.randrange(1, 32), 8,
                                            ref.TYPE_WORD))
    for first in range(len(chosen)):
        for second in range(first + 1, len(chosen)):
            assert not ref.is_hazard(chosen[first], chosen[second])
    script.store_image(script.store_list(LIST_BASE, chosen))
    identities = script.place_list(0, LIST_BASE, chosen)

    # once the list is prefetched, issues come back to back
    script.add(WAIT, a=200)
    script.add(BURST, a=2)
    script.add(WAIT_ISSUED, a=identities[1], b=100)

    # the rate over 2,000 cycles with entries retired 3 to 6 cycles after issue
    script.phase()
    script.add(ISSUE_READY, sub=READY_HIGH)
    script.add(RETIRE_MODE, sub=RETIRE_AUTO, a=3, b=6)
    script.add(WAIT, a=200)
    script.add(MARK, sub=MARK_SINGLE_START)
    script.add(WAIT, a=2000)
    script.add(MARK, sub=MARK_SINGLE_END, c=SINGLE_LEAST)
    script.add(WAIT_ALL_ISSUED, b=12000)
    script.add(RETIRE, sub=RETIRE_ALL)
    script.add(WAIT_RETIRED, b=200)
    return script


def random_case(seed):
    script = Script(f"random seed {seed}", seed=100 + seed)
    rng = script.random
    script.phase()
    code = random_words(rng, CODE_BASE >> 3, 512)
    image = dict(code)
    plans = {}
    faulting = set(rng.sample(range(ref.THREADS), 2))
    for thread in range(ref.THREADS):
        chosen = []
        for position in range(rng.randrange(12, 40)):
            kind = rng.randrange(4)
            chosen.append(script.descriptor(thread, 0x4000 + rng.randrange(0, 0x400), rng.randrange(1, 12),
                                            rng.choice((0, 1, 2, 4, 8, 16)), kind, writes=rng.random() < 0.3,
                                            channel=rng.randrange(32)))
        if thread in faulting:
            bad = rng.choice([
                script.descriptor(thread, 0x7F00, 200, 4, ref.TYPE_FP32),
                script.descriptor(thread, 0x4000, 0, 4, ref.TYPE_FP32),
                script.descriptor(thread, 0x4000, 2, 4, ref.TYPE_FP32, thread=(thread + 1) % 8),
            ])
            chosen.insert(rng.randrange(1, len(chosen)), bad)
        assert 16 * len(chosen) <= 0x400
        plans[thread] = (LIST_BASE + 0x400 * thread, chosen)
        image.update(script.store_list(*plans[thread]))
    script.store_image(image)
    script.invalidate()

    # fetch with random decode flow control, jumps and waits
    script.add(DEC_READY, sub=READY_RANDOM, a=75)
    healthy = [thread for thread in range(ref.THREADS) if thread not in faulting]
    for thread in healthy:
        script.set_start(thread, CODE_BASE + 8 * rng.randrange(0, 480) + rng.choice((0, 4)))
        script.go(thread)
    script.add(RANDOM_CHANNELS, a=60)
    script.add(RANDOM_REDIRECTS, sub=0b011, a=40, b=CODE_BASE, c=0x0F00, d=0x000000FF)

    # descriptors with hazards and errors, random issue flow control and retire delays
    script.add(ISSUE_READY, sub=READY_RANDOM, a=65)
    script.add(RETIRE_MODE, sub=RETIRE_AUTO, a=0, b=14)
    for thread in range(ref.THREADS):
        script.place_list(thread, *plans[thread])

    # memory traffic with conflicts on a small set of words, and its model results
    words = [(0x6000 >> 3) + rng.randrange(256) for _ in range(40)]
    script.store_image({word: rng.getrandbits(64) for word in sorted(set(words))})
    streams = [[], [], []]
    for port in range(3):
        for _ in range(1500):
            gap = rng.choice((0, 0, 0, 0, 1, 2, 5))
            data = rng.getrandbits(64) if port == ref.STORE else None
            streams[port].append((gap, rng.choice(words), data))
    script.memory_streams(streams)

    # configuration traffic in between
    for _ in range(60):
        choice = rng.randrange(3)
        if choice == 0:
            script.read(ref.REG_ID)
        elif choice == 1:
            thread = rng.choice(sorted(faulting))
            script.write(ref.thread_register(thread, ref.THREAD_START), rng.getrandbits(32))
            script.read(ref.thread_register(thread, ref.THREAD_START))
        else:
            script.raw(ref.header(0, rng.getrandbits(6), rng.getrandbits(12)))
        script.add(WAIT, a=rng.randrange(5, 60))
    script.add(MEM_WAIT, a=20000)
    script.add(WAIT_ALL_ISSUED, b=20000)
    script.add(RANDOM_REDIRECTS, sub=0)
    script.add(RETIRE_MODE, sub=RETIRE_AUTO, a=0, b=3)
    script.add(WAIT_RETIRED, b=2000)
    for thread in sorted(faulting):
        script.read(ref.thread_register(thread, ref.THREAD_STATE), mask=0x33, poll=40)
    for thread in range(ref.THREADS):
        script.read(ref.thread_register(thread, ref.DLIST_COUNT), poll=40)
    script.registers.valid_entries = 0
    script.read(ref.REG_STATUS, mask=0xFF1F0000)
    script.config_wait()
    return script


CASES = {
    "workload": workload,
    "idle": idle,
    "config": config,
    "memory": memory,
    "hazard": hazard,
    "blocking": blocking,
    "redirect": redirect,
    "reset": reset,
    "single": single,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3])
    parser.add_argument("--entries", type=int, default=ref.DESC_ENTRIES, choices=range(12, 21),
                        help="register file entries of the design, DESC_ENTRIES")
    arguments = parser.parse_args()
    global entry_count
    entry_count = arguments.entries
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    scripts = [(name, build()) for name, build in CASES.items()]
    scripts += [(f"random_{seed}", random_case(seed)) for seed in arguments.seeds]
    for name, script in scripts:
        if len(script.records) >= 16383:
            raise SystemExit(f"{name}: {len(script.records)} records, more than the bench holds")
        (folder / f"{name}.hex").write_text(script.text())
        print(f"{name}: {len(script.records)} records")


if __name__ == "__main__":
    main()
