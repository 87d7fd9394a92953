#!/usr/bin/env python3
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import vdi_model as vdi  # noqa: E402
from vdi_model import (ABORT_COUNT, CTRL, DIFFRACTION, ERROR, FULL_SCALE, LINE, MASK_BASE,  # noqa: E402
                       MASK_ENABLE, OKAY, ORPHAN_COUNT, RANDOM, SAT_COUNT, STATUS, TAG_COUNT)

EITHER = 2
NONSEQ, IDLE, BUSY = 2, 0, 1

# COMMAND CODES
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_RANGE = 0x03
OP_MASK_LOAD = 0x04
OP_MASK_CHECK = 0x05
OP_PIX = 0x06
OP_DRAIN = 0x07
OP_CYCLES = 0x08
OP_BEAT = 0x09
OP_CORE_RESET = 0x0A
OP_AHB_RESET = 0x0B
OP_BOTH_RESET = 0x0C
OP_SWEEP = 0x0D
OP_GROUP = 0x0E
OP_BUSY_PROBE = 0x0F
OP_BUSY_CHECK = 0x10
OP_TEST_MODE = 0x11
OP_MARK = 0x12
OP_RESET_STREAM = 0x13
OP_WATCHDOG = 0x14
OP_RESET_QUEUE = 0x15

# SWEEP KINDS
SWEEP_CORE = 0
SWEEP_AHB = 1
SWEEP_BOTH = 2
WRITE_MASK, READ_MASK, WRITE_CTRL, READ_LINE = 0, 1, 2, 3

REGISTERS = [CTRL, STATUS, LINE, MASK_ENABLE, ABORT_COUNT, ORPHAN_COUNT, TAG_COUNT, SAT_COUNT]


class Script:
    def __init__(self, name, seed, watchdog_ms=10):
        self.name = name
        self.rng = random.Random(seed)
        self.model = vdi.Vdi()
        self.commands = []
        self.results = []
        self.mask_seed = 0
        self.mask_mode = RANDOM
        self.streaming = False
        self.concurrent = False
        self.op(OP_WATCHDOG, watchdog_ms * 1000)

    def settle(self):
        """AHB accesses wait for queued beats unless the scenario overlaps them on purpose."""
        if self.streaming and not self.concurrent:
            self.drain(0)

    def op(self, code, a=0, b=0, c=0, d=0):
        if not 0 <= a <= 0xFFFFFF:
            raise ValueError(f"{self.name}: command field {a:#x} does not fit 24 bits")
        self.commands.append((code, a, b & vdi.MASK, c & vdi.MASK, d & vdi.MASK))

    def group(self, text):
        raw = text.encode("ascii")[:12].ljust(12, b" ")
        self.op(OP_GROUP, 0, int.from_bytes(raw[0:4], "big"), int.from_bytes(raw[4:8], "big"), int.from_bytes(raw[8:12], "big"))

    # AHB
    @staticmethod
    def control(address, size, trans, deselect):
        return address | size << 16 | trans << 19 | deselect << 21

    def write(self, address, data, size=2, trans=NONSEQ, deselect=False, expect=None):
        self.settle()
        served = trans == NONSEQ and not deselect
        response = self.model.write(address, data, size) if served else OKAY
        self.op(OP_WRITE, self.control(address, size, trans, deselect), data, response if expect is None else expect)
        return response

    def read(self, address, size=2, trans=NONSEQ, deselect=False, mask=vdi.MASK, expect=None):
        self.settle()
        served = trans == NONSEQ and not deselect
        response, data = self.model.read(address, size) if served else (OKAY, 0)
        if not served or response == ERROR:
            mask = 0
        self.op(OP_READ, self.control(address, size, trans, deselect), data or 0, response if expect is None else expect, mask)
        return response, data

    def read_range(self, address, low, high, mask=vdi.MASK):
        self.settle()
        self.op(OP_RANGE, address, low, high, mask)

    def check_registers(self, busy_free=True):
        for address in REGISTERS:
            self.read(address, mask=vdi.MASK if busy_free else ~1)

    def mask_load(self, seed, first=0, count=vdi.WORDS, mode=RANDOM, expect=None):
        self.settle()
        response = OKAY
        for word in range(first, first + count):
            response = self.model.write(MASK_BASE + 4 * word, vdi.mask_word(seed, word, mode))
        if first == 0 and count == vdi.WORDS:
            self.mask_seed, self.mask_mode = seed, mode
        self.op(OP_MASK_LOAD, first | mode << 13, seed, count, response if expect is None else expect)

    def mask_check(self, seed, first=0, count=vdi.WORDS, mode=RANDOM, stride=1, expect=None):
        self.settle()
        response = OKAY
        for word in range(first, first + count, stride):
            response, data = self.model.read(MASK_BASE + 4 * word)
            if response == OKAY and data != vdi.mask_word(seed, word, mode):
                raise ValueError(f"{self.name}: mask word {word} is not of seed {seed:#x}")
        self.op(OP_MASK_CHECK, first | mode << 13, seed, count, (response if expect is None else expect) | stride << 16)

    def line(self, length, passes):
        self.write(LINE, passes << 16 | (length & 0x1FF))

    # PIXEL STREAM
    def pix(self, beats=vdi.BEATS, tag=None, seed=None, mode=RANDOM, gap=0, repeat=1, sop=True, modelled=None, checked=True,
            ratios=False):
        """Queue a segment of beats. modelled stops the model early, for a register write that lands mid-segment.
        ratios judges the result by the ratio of its mask sums to I, for a pattern streamed in test mode."""
        seed = seed if seed is not None else self.rng.getrandbits(32) | 1
        self.streaming = True
        due = None
        for _ in range(repeat):
            sent = self.model.beats(beats if modelled is None else modelled, sop, tag or 0, seed, mode)
            if due is None:
                due = bool(sent)
            elif due != bool(sent):
                raise ValueError(f"{self.name}: repeated segment changes whether a result is sent")
            if checked:
                self.results.extend(sent)
        due = due and checked
        if not 0 < beats <= 0xFFFF or gap > 0xFFFF:
            raise ValueError(f"{self.name}: a segment holds 1 to 65535 beats and a gap below 65536 cycles")
        if ratios and (self.mask_mode != FULL_SCALE or self.mask_seed & 0xFFFF != self.mask_seed >> 16):
            raise ValueError(f"{self.name}: a result judged by its ratios needs a constant mask fill")
        flags = (tag or 0) | sop << 12 | due << 13 | mode << 14 | (ratios and due) << 16
        self.op(OP_PIX, flags, seed, beats | gap << 16, repeat)

    def pattern(self, position, passes, **options):
        self.pix(tag=passes << 8 | position, **options)

    def drain(self, cycles=40):
        self.streaming = False
        self.op(OP_DRAIN, cycles)

    def cycles(self, count):
        self.op(OP_CYCLES, count)

    def beat(self, index):
        """Wait for a beat of the last queued segment. The next access overlaps the rest of the stream."""
        self.streaming = False
        self.op(OP_BEAT, index)

    def enable(self, value=1):
        self.write(CTRL, value)

    # RESETS
    def core_reset(self, cycles=32):
        self.model.core_reset()
        self.op(OP_CORE_RESET, cycles)

    def ahb_reset(self, cycles=4):
        self.model.ahb_reset()
        self.op(OP_AHB_RESET, cycles)

    def both_resets(self, core_cycles=32, ahb_cycles=4):
        self.model.core_reset()
        self.op(OP_BOTH_RESET, core_cycles, ahb_cycles)

    def sweep(self, domain, kind, offsets=24):
        """Reset of one domain or both started in each core cycle of one transfer. Ends with a core reset."""
        self.model.core_reset()
        self.op(OP_SWEEP, domain | kind << 4, self.mask_seed, offsets, self.mask_mode)

    # OUTPUT
    def save(self):
        self.op(OP_END, len(self.results))
        header = f"// Generated by tests/cases/gen_cases.py from model/vdi_model.py; do not edit.\n"
        with open(os.path.join(HERE, f"{self.name}.hex"), "w") as file:
            file.write(header)
            for code, a, b, c, d in self.commands:
                file.write(f"{code:02x}{a:06x}{b:08x}{c:08x}{d:08x}\n")
        with open(os.path.join(HERE, f"{self.name}_results.hex"), "w") as file:
            file.write(header)
            for position, record in self.results:
                file.write(f"{position:02x}{record:064x}\n")
            if not self.results:
                file.write(f"{0:066x}\n")
        return len(self.commands), len(self.results)


def start(script, mask_seed=None, mode=RANDOM):
    script.group("reset values")
    script.check_registers()
    script.group("mask load")
    script.mask_load(mask_seed if mask_seed is not None else script.rng.getrandbits(32), mode=mode)


def line_run(script, length, passes, positions=None, mode=RANDOM, gap=0):
    for passes_index in range(passes):
        for position in positions if positions is not None else range(length):
            script.pattern(position, passes_index, mode=mode, gap=gap)


# RUNS
def workload():
    script = Script("workload", 1)
    start(script, 0x5EED0001)
    script.group("workload")
    script.line(16, 4)
    script.enable()
    script.op(OP_MARK, 1)
    line_run(script, 16, 4, mode=DIFFRACTION)
    script.drain()
    script.op(OP_MARK, 2)
    script.check_registers()
    return script


def random_run():
    script = Script("random", 2)
    rng = script.rng
    start(script, 0x0A11CE01)

    script.group("lines")
    for length, passes in ((3, 2), (1, 1), (1, 16)):
        script.line(length, passes)
        script.enable()
        line_run(script, length, passes, gap=rng.choice((0, 0, 3)))
        script.drain()
        script.enable(0)
        script.check_registers()

    script.group("long line")
    script.line(256, 2)
    script.enable()
    for passes in range(2):
        for position in (0, 1, 255, 128):
            script.pattern(position, passes, gap=rng.randrange(4))
    script.drain()
    script.enable(0)

    script.group("wide line")
    script.line(256, 2)
    script.enable()
    positions = rng.sample(range(256), 32)
    for position in positions:
        script.pattern(position, 0)
    for position in positions[:24] + rng.sample(range(256), 8):
        script.pattern(position, 1)
    script.drain()
    script.enable(0)

    script.group("new masks")
    script.mask_load(0x0A11CE02, first=0, count=1024)
    script.mask_load(0x0A11CE03, first=4096, count=1024)
    script.mask_check(0x0A11CE02, first=0, count=1024, stride=7)
    script.mask_check(0x0A11CE03, first=4096, count=1024, stride=5)

    script.group("random tags")
    script.line(5, 3)
    script.write(MASK_ENABLE, 0xB)
    script.enable()
    for _ in range(24):
        choice = rng.random()
        position, passes = rng.randrange(6), rng.randrange(4)
        if choice < 0.75:
            script.pattern(position, passes, gap=rng.choice((0, 0, 1, 17)), mode=rng.choice((RANDOM, DIFFRACTION)))
        elif choice < 0.85:
            first = rng.randrange(1, 2047)
            script.pattern(position, passes, beats=first, gap=rng.choice((0, 5)))
            script.pix(sop=False, beats=2048 - first, gap=rng.choice((0, 2)))
        elif choice < 0.95:
            script.pattern(position, passes, beats=rng.randrange(1, 2048))
        else:
            script.pix(sop=False, beats=rng.randrange(1, 40), gap=2)
    script.drain()
    script.check_registers(busy_free=True)
    script.enable(0)
    return script


def saturation():
    script = Script("saturation", 3, watchdog_ms=32)
    script.group("reset values")
    script.check_registers()
    script.group("mask fill")
    # Mask 0 at +7, mask 1 at -8, mask 2 at +1, mask 3 at -1.
    script.mask_load(0xF187F187, mode=FULL_SCALE)
    script.line(3, 3)
    script.enable()

    script.group("saturation")
    for position in range(3):
        script.pattern(position, 0, mode=FULL_SCALE)
    script.pattern(1, 1, mode=FULL_SCALE, repeat=20)
    script.pattern(1, 2, mode=FULL_SCALE)
    script.pattern(2, 1, mode=FULL_SCALE, repeat=66)
    script.pattern(2, 2, mode=FULL_SCALE)
    script.pattern(0, 1, mode=FULL_SCALE, repeat=1030)
    script.pattern(0, 2, mode=FULL_SCALE)
    script.drain()
    script.check_registers()

    script.group("test mode")
    # Idle cycles inside the pattern, both mask pairs, and test_mode low again before the pattern closes.
    script.enable(0)
    script.line(1, 1)
    script.enable()
    script.op(OP_TEST_MODE, 1)
    gapped(script, 0, 0, [(40, 3), (700, 1), (701, 6), (1023, 2), (1300, 4)], ratios=True)
    script.beat(1600)
    script.op(OP_TEST_MODE, 0)
    script.drain()
    script.check_registers()
    return script


def abort_run():
    script = Script("abort", 4)
    rng = script.rng
    start(script, 0xAB047001)

    script.group("disabled")
    script.line(4, 2)
    script.pattern(0, 0, beats=100)
    script.pix(sop=False, beats=50)
    script.pattern(7, 0)
    script.drain()
    script.check_registers()

    script.group("late sop")
    script.enable()
    script.pattern(0, 0, beats=2046)
    script.pattern(1, 0, beats=2047)
    script.pattern(2, 0)
    script.pattern(3, 0)
    script.pattern(0, 1)
    script.pattern(1, 1)
    script.pattern(2, 1)
    script.pattern(3, 1)
    script.drain()
    script.check_registers()

    script.group("orphans")
    script.pix(sop=False, beats=1, gap=3)
    script.pattern(1, 0, beats=2048 + 5, gap=2)
    script.pix(sop=False, beats=7)
    script.pattern(1, 1)
    script.drain()
    script.check_registers()

    script.group("bad tags")
    script.pattern(4, 0)
    script.pattern(2, 2)
    script.pattern(255, 15, beats=300)
    script.pattern(3, 0)
    script.pattern(3, 1)
    script.drain()
    script.check_registers()

    script.group("sticky bits")
    script.write(STATUS, 1 << 9)
    script.read(STATUS)
    script.write(STATUS, 0xFFFFFFFF)
    script.read(STATUS)
    for address in (ABORT_COUNT, ORPHAN_COUNT, TAG_COUNT):
        script.write(address, rng.getrandbits(32))
        script.read(address)
    script.write(STATUS, 0)
    script.check_registers()

    script.group("enable clear")
    script.pattern(0, 0)
    script.pattern(1, 0, modelled=701)
    script.beat(700)
    script.enable(0)
    script.model.beats(2048 - 701)
    script.drain()
    script.check_registers()
    script.write(LINE, 2 << 16 | 4)
    script.write(MASK_ENABLE, 0x6)
    script.mask_load(0xAB047002, first=4000, count=64)
    script.mask_check(0xAB047002, first=4000, count=64)
    # ENABLE set mid-way through a pattern: its beats are orphans.
    script.pix(tag=1, beats=2048)
    script.beat(900)
    script.write(CTRL, 1)
    script.drain()
    script.read_range(ORPHAN_COUNT, 2047 - 900 - 48, 2047 - 900)
    script.write(ORPHAN_COUNT, 0)
    script.model.counters[ORPHAN_COUNT] = 0
    script.model.sticky |= vdi.STICKY_ORPHAN
    script.pattern(1, 0)
    script.pattern(1, 1)
    script.pattern(0, 1)
    script.drain()
    script.check_registers()
    script.enable(0)

    script.group("saturating")
    script.write(LINE, 1 << 16 | 1)
    script.enable()
    script.pix(sop=False, beats=13108, repeat=5)
    script.pix(tag=0x0F0, beats=1, repeat=65537)
    script.pix(sop=False, beats=2047)
    script.drain()
    script.check_registers()
    script.write(STATUS, 0x1F00)
    script.pix(sop=False, beats=1)
    script.pix(tag=0x0F0, beats=1, repeat=2)
    script.drain()
    script.check_registers()
    script.enable(0)
    return script


def ahb_run():
    script = Script("ahb", 5)
    rng = script.rng
    script.group("reset values")
    script.check_registers()

    script.group("sizes")
    for size in (0, 1, 3, 4, 5, 6, 7):
        script.write(CTRL, 1, size=size)
        script.read(CTRL, size=size)
        script.write(MASK_BASE + 8, 0x1234, size=size)
        script.read(LINE, size=size)
    script.group("alignment")
    for offset in (1, 2, 3):
        script.write(CTRL + offset, 1)
        script.read(LINE + offset)
        script.write(MASK_BASE + 0x40 + offset, 0x5555)
        script.read(MASK_BASE + 0x40 + offset)
    script.group("unmapped")
    for address in (0x20, 0x24, 0x3C, 0x100, 0x1000, 0x4000, 0x7FFC, 0x20 + 4 * rng.randrange(8000)):
        script.write(address, rng.getrandbits(32))
        script.read(address)
    # Errors of size, alignment and address may be answered before the core, so ACCESS_ERROR is not judged here.
    script.write(STATUS, 1 << 12)
    script.check_registers()

    script.group("idle busy")
    script.write(CTRL, 1, trans=IDLE)
    script.write(LINE, 0x000200FF, trans=BUSY)
    script.read(CTRL, trans=IDLE)
    script.read(LINE, trans=BUSY)
    script.write(CTRL, 1, deselect=True)
    script.write(LINE, 0x00030003, deselect=True)
    script.read(LINE, deselect=True)
    script.check_registers()

    script.group("line range")
    for length, passes in ((0, 1), (257, 1), (511, 1), (1, 0), (1, 17), (1, 31), (0, 0)):
        script.write(LINE, passes << 16 | length)
        script.read(LINE)
    script.write(LINE, 0xFFE0FE00 | 16 << 16 | 256)
    script.read(LINE)
    script.write(LINE, 0x00010001)
    script.read(LINE)
    script.write(MASK_ENABLE, 0xFFFFFFF5)
    script.read(MASK_ENABLE)
    script.write(MASK_ENABLE, 0xF)
    script.write(CTRL, 0xFFFFFFFE)
    script.read(CTRL)
    script.write(STATUS, 0x1F00)
    script.check_registers()

    script.group("mask window")
    script.mask_load(0xA4B00001)
    script.mask_check(0xA4B00001)

    script.group("enable set")
    script.line(12, 1)
    script.enable()
    for address in (LINE, MASK_ENABLE):
        script.write(address, 0x00010001)
        script.read(address)
    script.write(MASK_BASE, 0)
    script.read(MASK_BASE + 4 * 8191)
    script.read(STATUS)
    script.write(STATUS, 1 << 12)
    script.read(STATUS)

    script.group("traffic")
    script.op(OP_BUSY_PROBE, 12)
    line_run(script, 12, 1)
    script.concurrent = True
    for index in range(12):
        word = rng.randrange(vdi.WORDS)
        if index % 3 == 0:
            script.write(MASK_BASE + 4 * word, rng.getrandbits(32))
        else:
            script.read(MASK_BASE + 4 * word)
        script.write(LINE if index % 2 else MASK_ENABLE, 0x00020002)
        script.read(LINE)
        script.read(MASK_ENABLE)
        script.read(CTRL)
        script.read(STATUS, mask=~1)
        script.cycles(rng.randrange(300, 900))
    script.concurrent = False
    script.drain()
    script.op(OP_BUSY_CHECK)
    script.check_registers()

    script.group("busy")
    script.write(STATUS, 0x1F00)
    script.pattern(0, 0)
    script.pattern(0, 1)
    script.beat(2047)
    script.enable(0)
    script.read(MASK_BASE + 40, expect=EITHER)
    script.write(LINE, script.model.line, expect=EITHER)
    script.write(MASK_ENABLE, script.model.mask_enable, expect=EITHER)
    script.drain()
    script.write(STATUS, 0x1F00)
    script.check_registers()
    script.mask_check(0xA4B00001, first=0, count=vdi.WORDS, stride=61)
    return script


def reset_common(script):
    script.group("reset values")
    script.check_registers()
    script.group("mask load")
    script.mask_load(0x0C0E0001 + len(script.name))


def random_state(script, cut):
    """Registers, counters and sticky bits away from their reset values, and a pattern open at beat cut."""
    rng = script.rng
    script.line(rng.randrange(2, 9), rng.randrange(2, 5))
    script.write(MASK_ENABLE, rng.randrange(16))
    script.enable()
    script.pattern(0, 0, beats=rng.randrange(10, 2000))
    script.pattern(1, 9)
    script.pix(sop=False, beats=rng.randrange(1, 20), gap=4)
    script.pattern(1, 0, modelled=cut + 1)
    script.beat(cut)


def core_reset_run():
    script = Script("core_reset", 6)
    reset_common(script)

    script.group("sweep write")
    script.sweep(SWEEP_CORE, WRITE_MASK)
    script.sweep(SWEEP_CORE, WRITE_CTRL)
    script.group("sweep read")
    script.sweep(SWEEP_CORE, READ_MASK)
    script.sweep(SWEEP_CORE, READ_LINE)
    script.check_registers()

    script.group("mask stream")
    script.op(OP_RESET_STREAM, 0, script.mask_seed, 0x0C0E5555, script.mask_mode)
    script.model.core_reset()
    script.check_registers()

    script.group("reset queue")
    script.op(OP_RESET_QUEUE, 0, script.mask_seed, 24, script.mask_mode)
    script.model.core_reset()
    script.check_registers()

    script.group("mid traffic")
    random_state(script, 1000)
    script.core_reset()
    script.drain()
    script.check_registers()
    script.line(3, 2)
    script.enable()
    script.pattern(0, 1)
    script.pattern(0, 0)
    script.pattern(1, 0)
    script.pattern(0, 1)
    script.pattern(1, 1)
    script.beat(2047)
    script.cycles(9)
    script.core_reset()
    script.drain()
    script.check_registers()

    script.group("after reset")
    script.line(2, 1)
    script.enable()
    script.pattern(0, 0)
    script.pattern(1, 0)
    script.drain()
    script.check_registers()
    script.enable(0)

    script.group("reset masks")
    # Every mask holds weights of a cut pattern through the reset, and two are switched off after it.
    script.line(2, 1)
    script.enable()
    script.pattern(0, 0)
    script.pattern(1, 0, modelled=1301)
    script.beat(1300)
    script.core_reset()
    script.drain()
    script.write(MASK_ENABLE, 0xA)
    script.line(2, 1)
    script.enable()
    script.pattern(1, 0)
    script.pattern(0, 0, gap=3)
    script.drain()
    script.check_registers()
    script.enable(0)
    script.mask_check(script.mask_seed, stride=37)
    return script


def ahb_reset_run():
    script = Script("ahb_reset", 7)
    reset_common(script)

    script.group("sweep write")
    script.sweep(SWEEP_AHB, WRITE_MASK)
    script.sweep(SWEEP_AHB, WRITE_CTRL)
    script.group("sweep read")
    script.sweep(SWEEP_AHB, READ_MASK)
    script.sweep(SWEEP_AHB, READ_LINE)
    script.check_registers()

    script.group("mid traffic")
    script.line(4, 2)
    script.enable()
    line_run(script, 4, 2)
    script.concurrent = True
    script.cycles(3000)
    script.ahb_reset()
    script.read(LINE)
    script.cycles(5000)
    script.ahb_reset(9)
    script.read(CTRL)
    script.concurrent = False
    script.drain()
    script.check_registers()
    script.enable(0)
    script.mask_check(script.mask_seed, stride=41)
    return script


def both_resets_run():
    script = Script("both_resets", 8)
    reset_common(script)

    script.group("sweep")
    script.sweep(SWEEP_BOTH, WRITE_MASK)
    script.sweep(SWEEP_BOTH, READ_LINE)
    script.check_registers()

    script.group("random state")
    for _ in range(3):
        random_state(script, script.rng.randrange(50, 2000))
        script.both_resets()
        script.drain()
        script.check_registers()

    script.group("after reset")
    script.line(2, 2)
    script.enable()
    line_run(script, 2, 2)
    script.drain()
    script.check_registers()
    script.enable(0)

    script.group("test mode")
    # Sums are not judged with test_mode high, only that the core reset acts without the synchroniser.
    script.line(1, 1)
    script.enable()
    script.op(OP_TEST_MODE, 1)
    script.pattern(0, 0, checked=False)
    script.beat(2047)
    script.cycles(8)
    script.core_reset()
    script.drain()
    script.op(OP_TEST_MODE, 0)
    script.check_registers()
    script.mask_check(script.mask_seed, stride=43)
    return script


def review():
    script = Script("review", 9)
    start(script, 0x4E71E001)

    script.group("R6 repeats")
    script.line(2, 2)
    script.enable()
    script.pattern(1, 0)
    script.pattern(1, 0)
    script.pattern(1, 1)
    script.pattern(0, 1)
    script.drain()

    script.group("enable write")
    script.enable(0)
    script.line(2, 3)
    script.enable()
    script.pattern(0, 0)
    script.pattern(1, 0)
    script.enable()
    script.pattern(0, 1)
    script.pattern(0, 2)
    script.enable(0)
    script.enable()
    script.pattern(1, 1)
    script.pattern(1, 2)
    script.drain()

    script.group("R3 restart")
    script.enable(0)
    script.line(4, 4)
    script.enable()
    line_run(script, 4, 4, gap=1)
    script.pattern(2, 0, beats=500)
    for position in (0, 1, 3):
        script.pattern(position, 0)
    for passes in range(1, 4):
        for position in range(4):
            script.pattern(position, passes)
    script.drain()
    script.check_registers()

    script.group("c stale bit")
    script.enable(0)
    script.line(8, 4)
    for clear_enable in (True, False):
        script.enable()
        for passes in range(4):
            script.pattern(5, passes, beats=2048 if passes < 3 else 1200)
            script.pattern(6, passes)
        if clear_enable:
            script.enable(0)
            script.enable()
        else:
            script.enable()
        script.pattern(5, 0, beats=800)
        script.pattern(6, 0)
        script.pattern(5, 1)
        script.pattern(5, 2)
        script.pattern(5, 3)
        script.pattern(6, 1)
        script.drain()
        script.enable(0)
    script.line(4, 2)
    script.enable()
    script.pattern(3, 0)
    script.drain()
    script.enable(0)
    script.line(4, 1)
    script.enable()
    script.pattern(3, 0)
    script.pattern(2, 0)
    script.drain()
    script.enable(0)
    script.line(4, 3)
    script.enable()
    script.pattern(3, 1)
    script.pattern(3, 2)
    script.enable()
    script.pattern(2, 2)
    script.drain()
    script.check_registers()

    script.group("e 16 passes")
    script.enable(0)
    script.line(2, 16)
    script.enable()
    script.pattern(0, 0, beats=1500)
    script.pattern(1, 0)
    for passes in range(1, 16):
        script.pattern(0, passes)
        script.pattern(1, passes)
    script.drain()
    script.check_registers()

    script.group("R8 disable")
    script.enable(0)
    script.line(1, 1)
    script.write(MASK_ENABLE, 0xF)
    script.enable()
    script.pattern(0, 0)
    script.drain()
    script.enable(0)
    script.write(MASK_ENABLE, 0x7)
    script.enable()
    script.pattern(0, 0)
    script.pattern(0, 0)
    script.drain()
    script.enable(0)
    script.write(MASK_ENABLE, 0x0)
    script.enable()
    script.pattern(0, 0)
    script.drain()
    script.enable(0)
    script.write(MASK_ENABLE, 0xA)
    script.enable()
    script.pattern(0, 0)
    script.drain()
    script.check_registers()
    script.enable(0)
    return script


def gapped(script, position, passes, cuts, mode=RANDOM, ratios=False):
    """One pattern with idle cycles inside: cuts holds (beat, gap) pairs, the gap following that beat."""
    seed = script.rng.getrandbits(32) | 1
    first = True
    sent = 0
    for beat, gap in sorted(cuts) + [(vdi.BEATS - 1, 0)]:
        script.pix(beats=beat + 1 - sent, tag=passes << 8 | position, seed=seed, mode=mode, gap=gap, sop=first,
                   ratios=ratios)
        sent = beat + 1
        first = False


def started_run():
    script = Script("started", 10, watchdog_ms=16)
    rng = script.rng
    start(script, 0x57A27ED1)

    script.group("gaps")
    script.line(8, 2)
    script.enable()
    cuts = [
        [(0, 1)],
        [(40, 3)],
        [(2046, 5)],
        [(10, 2), (500, 7), (1023, 1), (1900, 4)],
        [(beat, 1) for beat in range(0, 2047, 97)],
        [(31, 1), (32, 2), (33, 1)],
        [(1023, 9)],
        [(beat, 1 + beat % 3) for beat in range(1, 2047, 211)],
    ]
    for passes in range(2):
        for position in range(8):
            gapped(script, position, passes, cuts[(position + 3 * passes) % len(cuts)],
                   mode=DIFFRACTION if position % 2 else RANDOM)
    script.drain()
    # Single beats with a one-cycle gap after each keep every gated stage loading every other cycle.
    script.pattern(5, 0, beats=700)
    script.pix(sop=False, beats=1, gap=1, repeat=1347)
    script.pix(sop=False, beats=1, gap=3)
    script.pattern(5, 1, beats=1, gap=3)
    script.pix(sop=False, beats=1, gap=1, repeat=2046)
    script.pix(sop=False, beats=1)
    script.drain()
    script.check_registers()
    script.enable(0)

    script.group("last aborts")
    # A sop in the slot of beat 2047 aborts a pattern of the last pass, which then sends no result.
    for passes in (1, 2):
        script.line(4, passes)
        script.enable()
        script.pattern(0, passes - 1, beats=2047)
        script.pattern(1, passes - 1, beats=2047, gap=2)
        script.pattern(2, passes - 1)
        script.drain()
        script.check_registers()
        script.enable(0)

    script.group("started bits")
    # Pass 0 is skipped, so every position is read once expecting its bit clear (pass 1) and once
    # expecting it set (pass 2). Each read follows a long pattern of another position.
    script.line(256, 3)
    script.enable()
    script.pattern(rng.randrange(256), 1, beats=100)
    seeds = [rng.getrandbits(32) | 1 for _ in range(16)]
    for passes in (1, 2):
        for position in range(256):
            script.pattern(position, passes, seed=seeds[(position + passes) % 16])
    script.drain()
    script.check_registers()
    script.enable(0)
    return script


RUNS = [workload, random_run, saturation, abort_run, ahb_run, core_reset_run, ahb_reset_run, both_resets_run, review,
        started_run]

if __name__ == "__main__":
    wanted = sys.argv[1:]
    for build in RUNS:
        script = build()
        if wanted and script.name not in wanted:
            continue
        commands, results = script.save()
        print(f"{script.name}: {commands} commands, {results} results")
