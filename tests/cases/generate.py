#!/usr/bin/env python3
import argparse
import json
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "model"))
import sqm_model as m  # noqa: E402

# BENCH TIMING, AS tb/sqm_tb.sv DRIVES IT
TICK_PS = 48875
CORE_PS = 6982
SPI_HALF_PS = 50000
SPI_GAP_PS = 100000
RESET_RELEASE_PS = 300000
SPI_RESET_PS = 100000         # first frame after rst_n rises
BAND_START_PS = 2000000
CYCLES_PER_TICK = TICK_PS / CORE_PS
EPOCH_HIGH_TICKS = 1000000 / TICK_PS

# CHIP TIMING ASSUMED BY THE SCHEDULE
SLOT_MIN = m.BLOCK_SAMPLES
SLOT_MAX = m.SIZES["SLOT_CYCLES_MAX"]
BLOCK_BUSY_TICKS = 6 * SLOT_MAX / CYCLES_PER_TICK
MONITOR_TICKS = 300
WRITE_ARRIVAL_PS = 100000
MARGIN_TICKS = 24
DROP_WORDS = 156              # a block is dropped once L1 has completed word 64k + DROP_WORDS

# Read requests aimed at one core cycle take these latencies, measured on the RTL. A change to them
# moves the aim of such a read but none of its expected values.
REQUEST_EDGE_PS = SPI_HALF_PS + 23 * 2 * SPI_HALF_PS   # rising spi_sclk of the last address bit
REQUEST_CYCLES = 5            # first clk_core edge after it to the engine's host request
REGISTER_CYCLES = 4           # first clk_core edge after it to the edge that takes a register's value
COPY_FIRST_CYCLES = 543       # block start to the first snapshot copy of slot 0 in a swap block
COPY_CYCLES = 47              # span of one slot's copies, which fall on every other cycle
SWAP_SLOT_CYCLES = 551        # slot to slot in a swap block, on average

# Epochs aimed at the core cycle in which a block's last L2 word is counted take these, also measured
# on the RTL. The expected values hold for an edge in that cycle or any before it. An aim that comes out
# later can let the block start first, and the case then fails.
BAND_FIRST_EDGES = 2          # band clock edges from the first after rst_n to the first counted sample
POINTER_CYCLES = 2            # first clk_core edge after a band edge that moves a word pointer to the cycle that counts it
EPOCH_CYCLES = 1              # first clk_core edge after the epoch pin rises to the cycle of its edge in the core
EDGE_CLEARANCE_PS = 200       # least time between a band edge and the clk_core edge that first samples it

# MEMORY SELF-TEST
# Only the operation counts of the runs are specified. A run takes at least one core cycle an operation and
# one band cycle a fill word, and the cases allow it these cycles more: at a memory's start and end, at each
# fill pass's handshake and reset release, and at the run's start and end. Every BIST_CYCLES read is held to
# these bounds.
BIST_MEMORY_ALLOWANCE = 256
BIST_FILL_ALLOWANCE = 512
BIST_RUN_ALLOWANCE = 64
BIST_RESTART_TICKS = 40       # restart pulse and the state clear after a run
SNAPSHOT_AFTER_TEST = int("10" * 32, 2)
ABORT_CYCLES = 16             # BIST_CYCLES of an aborted run against the spacing of its start and abort writes
POLL_NS = 20000               # spacing of the testbench's BIST reads while it waits for a run to end
SEQUENCE_CYCLES = 1           # the buffers' sequence reads busy this long after its run has ended

# FILE LAYOUT, AS tb/sqm_tb.sv READS IT
CANDIDATES = 8
HEADER_WORDS = 16
FAULT_WORD = 9                # the run's +sram_fault text, eight characters a word, to the end of the header
PERIOD = 8192

OP = {name: code for code, name in enumerate([
    "END", "WAIT_TICK", "WAIT_NS", "EPOCH", "WRITE", "CHECK", "WRITE_CUT", "COMMAND", "PIN_RESET",
    "RESET_IN_WRITE", "CORE_PAUSE", "BAND_STOP", "BANDS_OFF", "ALARM_PIN", "STAMPS", "SLOT_FIGURE",
    "RESET_IN_READ", "DITHER_SEEN", "READ_CUT", "WAIT_PS", "BIST_WAIT", "BIST_CYCLES", "TEST_MODE"])}

REGISTER_NAMES = {m.ID: "ID", m.CONTROL: "CONTROL", m.STATUS: "STATUS", m.OFFSET: "OFFSET",
                  m.COHERENT: "COHERENT", m.MONITOR: "MONITOR", m.ALARM: "ALARM", m.EVENTS: "EVENTS",
                  m.DROPPED: "DROPPED", m.SLOT_CYCLES: "SLOT_CYCLES", m.BLOCK: "BLOCK",
                  m.L1_STAMP: "L1_STAMP", m.L2_STAMP: "L2_STAMP", m.EPOCHS: "EPOCHS", m.BIST: "BIST",
                  m.BIST_CYCLES: "BIST_CYCLES"}
ALL = (1 << 64) - 1
LAST_SWAP = 0xFFFFFFFF << 32


def register_name(address):
    if address in REGISTER_NAMES:
        return REGISTER_NAMES[address]
    if m.PEAK <= address < m.PEAK + m.SATELLITES:
        return f"PEAK[{address - m.PEAK}]"
    if m.BIST_RESULT <= address < m.BIST_RESULT + len(m.MEMORIES):
        return f"BIST_RESULT[{address - m.BIST_RESULT}]"
    if m.STATE <= address < m.STATE + 512:
        return f"STATE e{(address - m.STATE) // 256} a{(address - m.STATE) % 256}"
    if m.SNAPSHOT <= address < m.SNAPSHOT + 512:
        return f"SNAPSHOT e{(address - m.SNAPSHOT) // 256} a{(address - m.SNAPSHOT) % 256}"
    return f"0x{address:04x}"


class ScheduleError(Exception):
    pass


def engine_memory_bounds(faults=None):
    """Core cycles from a taken start of the engines' run to the end of each of memories 0 to 5, as (least, most)
    pairs. Each engine tests its own three memories one after another."""
    faults = faults or {}
    bounds = []
    for engine in (0, 1):
        least = 0
        for position, index in enumerate(m.ENGINE_MEMORIES[3 * engine:3 * engine + 3]):
            least += m.march_length(index, faults.get(index, ()))
            bounds.append((int(least), int(least + BIST_RUN_ALLOWANCE + BIST_MEMORY_ALLOWANCE * (position + 1))))
    return bounds


def bist_bounds(kind, fills=None, faults=None):
    """Core cycles from a taken start to the end of each memory's test, as (least, most) pairs.

    fills gives, for each buffer, the fill passes that its band clock completes (2 when it runs). faults, as
    model.parse_faults gives them, end a memory's March at its first failing read, and a buffer's test there.
    Both engines test their memories side by side, so the engines' pairs span both engines' memories of the
    same place in the order, and the run ends with the later engine."""
    faults = faults or {}
    if kind == 0:
        memories = engine_memory_bounds(faults)
        pairs = [(min(first[0], second[0]), max(first[1], second[1])) for first, second in zip(memories[:3], memories[3:])]
        return pairs[:2] + [(max(memories[2][0], memories[5][0]), pairs[2][1])]
    ends = []
    least = 0
    allowance = BIST_RUN_ALLOWANCE
    for position, index in enumerate(m.BUFFER_MEMORIES):
        words = m.MEMORIES[index][1]
        operations = m.march_length(index, faults.get(index, ()))
        least += operations
        allowance += BIST_MEMORY_ALLOWANCE
        if operations == m.march_operations(words):
            done = 2 if fills is None else fills[position]
            least += done * (words * CYCLES_PER_TICK + words)
            allowance += done * BIST_FILL_ALLOWANCE
            if done < 2:
                least += m.FILL_TIMEOUT_CYCLES
        ends.append((int(least), int(np.ceil(least + allowance))))
    return ends


# SIGNALS
@dataclass
class Component:
    tau: int                   # L2 lags L1 by this many samples
    f1: int = 0                # carrier step per sample, in the NCO's units
    f2: int = 0
    amplitude1: float = 1.0
    amplitude2: float = 1.0
    phase1: float = 0.0
    phase2: float = 0.0
    chip_samples: int = 2


def synthesize(seed, components, noise=1.0):
    """Two-bit L1 and L2 streams, indexed by sample tick and repeating every PERIOD samples."""
    rng = np.random.default_rng(seed)
    t = np.arange(PERIOD)
    l1 = noise * (rng.standard_normal(PERIOD) + 1j * rng.standard_normal(PERIOD)) / np.sqrt(2)
    l2 = noise * (rng.standard_normal(PERIOD) + 1j * rng.standard_normal(PERIOD)) / np.sqrt(2)
    for component in components:
        for step in (component.f1, component.f2):
            assert (step * PERIOD) % (1 << m.PHASE_BITS) == 0, "carrier must repeat with the stream"
        chips = rng.choice([-1.0, 1.0], size=PERIOD // component.chip_samples)
        code = np.repeat(chips, component.chip_samples)
        code = 0.5 * code + 0.25 * np.roll(code, 1) + 0.25 * np.roll(code, -1)
        turn = 2 * np.pi / (1 << m.PHASE_BITS)
        l1 += component.amplitude1 * code * np.exp(1j * (turn * component.f1 * t + component.phase1))
        l2 += component.amplitude2 * np.roll(code, component.tau) * np.exp(1j * (turn * component.f2 * t + component.phase2))
    return quantize(l1), quantize(l2)


def quantize(samples):
    def bits(values):
        threshold = np.sqrt(np.mean(values ** 2))
        return (np.abs(values) > threshold).astype(np.int64), (values < 0).astype(np.int64)

    magnitude_i, sign_i = bits(samples.real)
    magnitude_q, sign_q = bits(samples.imag)
    return magnitude_i | sign_i << 1 | magnitude_q << 2 | sign_q << 3


# BAND SAMPLE TIMES
class Band:
    """Ticks of a band's captured samples since its last restart, with clock stops."""

    def __init__(self, first):
        self.first = first
        self.stops = []

    def ticks(self, first, count):
        t = self.first + np.arange(first, first + count, dtype=np.int64)
        for stop, resume in self.stops:
            t = np.where(t >= stop, t + (resume - stop), t)
        return t

    def tick(self, n):
        return int(self.ticks(n, 1)[0])

    def sees_epoch(self, t):
        """True when the clock runs through an epoch strobe rising at tick t, False when it is stopped
        from before the rise until after the fall, and None when it stops part way."""
        for stop, resume in self.stops:
            if stop <= t - 1 and resume >= t + EPOCH_HIGH_TICKS + 3:
                return False
            if stop < t + EPOCH_HIGH_TICKS + 3 and resume > t - 2:
                return None
        return True

    def count(self, t):
        """Samples captured at ticks up to t."""
        if t < self.first:
            return 0
        total = int(np.floor(t)) - self.first + 1
        for stop, resume in self.stops:
            if t >= resume:
                total -= resume - stop
            elif t >= stop:
                total -= int(np.floor(t)) - stop + 1
        return total


# RUN DESCRIPTION
@dataclass
class Event:
    tick: float
    kind: str
    data: tuple = ()
    order: int = 0


@dataclass
class Entry:
    group: int
    address: int
    domain: int = 0
    mask: int = ALL
    values: list = field(default_factory=list)


class Run:
    def __init__(self, name, title, stream, l2_start=0, l2_phase_ps=0, first_frame_ns=1000):
        self.name = name
        self.title = title
        self.stream = stream
        self.l1_stream, self.l2_stream = stream_samples(stream)
        self.l2_start = l2_start
        self.l2_phase_ps = l2_phase_ps
        self.ops = []
        self.events = []
        self.groups = []
        self.first_frame_ns = first_frame_ns
        self.core_after_reset = False       # clk_core starts once rst_n has been released
        self.now = RESET_RELEASE_PS + (first_frame_ns * 1000 if first_frame_ns else CORE_PS)
        self.domains = 1
        self.control = 0
        self.l1_origin = 0
        self.faults = ""                    # +sram_fault of the run, in the header too

    # time
    @staticmethod
    def tick_ps(tick):
        return BAND_START_PS + round(tick * TICK_PS)

    @staticmethod
    def ps_tick(ps):
        return (ps - BAND_START_PS) / TICK_PS

    def event(self, tick, kind, *data):
        self.events.append(Event(tick, kind, data, len(self.events)))

    def op(self, words, comment):
        self.ops.append((words, comment))

    def wait_tick(self, tick):
        target = self.tick_ps(tick)
        if target < self.now:
            raise ScheduleError(f"{self.name}: tick {tick} lies {(self.now - target) / 1e6:.2f} us in the past")
        self.now = target
        self.op([OP["WAIT_TICK"] << 56 | tick], f"wait for tick {tick}")

    def wait_ns(self, ns):
        self.now += ns * 1000
        self.op([OP["WAIT_NS"] << 56 | ns], f"wait {ns} ns")

    def wait_ps(self, ps):
        self.now += ps
        self.op([OP["WAIT_PS"] << 56 | ps], f"wait {ps} ps")

    @staticmethod
    def core_edge_ps(cycle):
        """Rising clk_core edge of a cycle, for runs whose core clock never stops."""
        return CORE_PS // 2 + cycle * CORE_PS

    @staticmethod
    def core_cycle(ps):
        """First rising clk_core edge at or after a time."""
        return int(np.ceil((ps - CORE_PS // 2) / CORE_PS))

    def frame_ps(self, bits):
        return SPI_HALF_PS + bits * 2 * SPI_HALF_PS + SPI_GAP_PS

    # host operations
    def epoch(self, tick, offset_ps=TICK_PS // 2):
        self.wait_tick(tick)
        self.op([OP["EPOCH"] << 56 | offset_ps], f"epoch {offset_ps} ps after tick {tick}")
        self.event(tick + offset_ps / TICK_PS, "epoch")
        self.now += offset_ps

    def epoch_in_cycle(self, cycle, block):
        """An epoch whose edge reaches the core in a given cycle, no later than the cycle in which block's last
        L2 word is counted. The model takes it CANDIDATES ticks early, so that no band framing starts the block first."""
        pin = self.core_edge_ps(cycle - EPOCH_CYCLES) - CORE_PS // 2
        tick = (pin - BAND_START_PS) // TICK_PS
        self.wait_tick(tick)
        offset_ps = pin - self.tick_ps(tick)
        self.op([OP["EPOCH"] << 56 | offset_ps], f"epoch {offset_ps} ps after tick {tick}, in core cycle {cycle}")
        self.event(self.ps_tick(pin) - CANDIDATES, "epoch", block)
        self.now += offset_ps

    def write(self, address, words, comment=None):
        start = self.now
        if address == m.CONTROL:
            released = self.control & ~words[0] & 0x6
            self.control = words[0] & 0x7
            self.domains += bool(released)
            if released & 2:
                arrival = start + SPI_HALF_PS + (24 + 63) * 2 * SPI_HALF_PS + WRITE_ARRIVAL_PS
                self.l1_origin = int(np.floor(self.ps_tick(arrival))) + 1
        self.op([OP["WRITE"] << 56 | len(words) << 16 | address] + list(words),
                comment or f"write {register_name(address)}" + (f" and {len(words) - 1} more" if len(words) > 1 else ""))
        for index, value in enumerate(words):
            last_bit = start + SPI_HALF_PS + (24 + 64 * (index + 1) - 1) * 2 * SPI_HALF_PS
            self.event(self.ps_tick(last_bit + WRITE_ARRIVAL_PS), "write", address + index, value)
        self.now = start + self.frame_ps(24 + 64 * len(words))

    def write_state(self, satellite, host_words):
        self.write(m.state_address(satellite, 0), [host_words.word0(), host_words.word1()],
                   f"write state words 0 and 1 of satellite {satellite}")

    def write_arriving_at(self, tick, address, value, comment):
        """Start a one-word write so that its last bit reaches the core at the given tick."""
        start = self.tick_ps(tick) - WRITE_ARRIVAL_PS - SPI_HALF_PS - (24 + 63) * 2 * SPI_HALF_PS
        if start < self.now:
            raise ScheduleError(f"{self.name}: write for tick {tick} would start in the past")
        self.op([OP["WAIT_NS"] << 56 | (start - self.now) // 1000], "line up the next write")
        self.now += (start - self.now) // 1000 * 1000
        self.write(address, [value], comment)

    def check(self, label, addresses, masks=None, taken=None):
        """Reads held to the model over their frames, or at the tick given as taken."""
        group = len(self.groups)
        masks = masks or {}
        entries = [Entry(group, address, mask=masks.get(address, ALL)) for address in addresses]
        self.groups.append((label, entries))
        self.op([OP["CHECK"] << 56 | group], f"check {label}")
        start = self.now
        for burst in bursts(addresses):
            self.now += self.frame_ps(32 + 64 * len(burst))
        self.event(self.ps_tick(start) if taken is None else taken, "check", group, "begin")
        self.event(self.ps_tick(self.now) if taken is None else taken, "check", group, "end")

    def check_taken_at(self, label, address, cycle, masks=None):
        """A one-word register read that takes its value in the given core cycle."""
        edge = self.core_edge_ps(cycle - REGISTER_CYCLES) - CORE_PS // 2
        start = edge - REQUEST_EDGE_PS
        if start < self.now:
            raise ScheduleError(f"{self.name}: read for cycle {cycle} would start in the past")
        self.wait_ps(start - self.now)
        self.check(label, [address], masks, taken=self.ps_tick(self.core_edge_ps(cycle)))

    def check_requested_at(self, label, address, cycle):
        """A one-word read whose request reaches the engines in the given core cycle."""
        edge = self.core_edge_ps(cycle - REQUEST_CYCLES) - CORE_PS // 2
        start = edge - REQUEST_EDGE_PS
        if start < self.now:
            raise ScheduleError(f"{self.name}: read for cycle {cycle} would start in the past")
        self.wait_ps(start - self.now)
        self.check(label, [address])

    def write_cut(self, address, value, bits):
        self.op([OP["WRITE_CUT"] << 56 | bits << 16 | address, value],
                f"write {register_name(address)} cut after {bits} data bits")
        self.now += self.frame_ps(24 + bits)

    def read_cut(self, address, bits):
        self.op([OP["READ_CUT"] << 56 | bits << 16 | address], f"read {register_name(address)} cut after {bits} data bits")
        self.now += self.frame_ps(32 + bits)

    def command(self, command, clocks):
        self.op([OP["COMMAND"] << 56 | clocks << 16 | command], f"command 0x{command:02x} for {clocks} clocks")
        self.now += self.frame_ps(clocks)

    def pin_reset(self, ns=200):
        self.op([OP["PIN_RESET"] << 56 | ns], f"rst_n low for {ns} ns")
        self.event(self.ps_tick(self.now), "pin_reset", self.ps_tick(self.now + ns * 1000))
        self.now += ns * 1000
        self.restarted(self.now)
        self.now += CORE_PS

    def reset_in_write(self, address, value, bit, cycles=0, ns=200):
        """A write frame during which rst_n falls some core cycles after the rising edge of the given bit."""
        self.op([OP["RESET_IN_WRITE"] << 56 | cycles << 40 | ns << 24 | bit << 16 | address, value],
                f"write {register_name(address)} cut by rst_n {cycles} core cycles after bit {bit}")
        low = self.now + SPI_HALF_PS + bit * 2 * SPI_HALF_PS + cycles * CORE_PS
        self.event(self.ps_tick(low), "pin_reset", self.ps_tick(low + ns * 1000))
        self.now += max(self.frame_ps(24 + 64), low + ns * 1000 - self.now + SPI_GAP_PS)
        self.restarted(low + ns * 1000)

    def reset_in_read(self, address, cycles, ns=200):
        """A read frame during which rst_n falls the given core cycles after the last address bit."""
        self.op([OP["RESET_IN_READ"] << 56 | ns << 24 | cycles << 16 | address],
                f"read {register_name(address)} cut by rst_n {cycles} core cycles after the address")
        low = self.now + SPI_HALF_PS + 23 * 2 * SPI_HALF_PS + cycles * CORE_PS
        self.event(self.ps_tick(low), "pin_reset", self.ps_tick(low + ns * 1000))
        self.now += max(self.frame_ps(32), low + ns * 1000 - self.now + SPI_GAP_PS)
        self.restarted(low + ns * 1000)

    def test_mode(self, patterns, shift_cycles, epoch_pattern, reset_pattern):
        """Scan patterns in test mode, left with rst_n low, as the bench's test_mode_patterns drives them."""
        self.op([OP["TEST_MODE"] << 56 | reset_pattern << 40 | epoch_pattern << 24 | shift_cycles << 16 | patterns],
                f"test mode for {patterns} patterns of {shift_cycles} shift cycles, epoch in capture {epoch_pattern}, "
                f"rst_n in capture {reset_pattern}")
        start = self.now
        low = start + CORE_PS * (patterns * (shift_cycles + 1) + 2)
        high = low + RESET_RELEASE_PS
        self.event(self.ps_tick(start), "test_mode", self.ps_tick(high))
        self.now = high
        self.restarted(high)
        self.now += SPI_RESET_PS

    def restarted(self, release_ps):
        self.domains += 1
        self.l1_origin = int(np.floor(self.ps_tick(release_ps))) + 1

    def core_pause(self, ns):
        self.op([OP["CORE_PAUSE"] << 56 | ns], f"clk_core stopped for {ns} ns")
        self.event(self.ps_tick(self.now), "core_pause", self.ps_tick(self.now + ns * 1000))
        self.now += ns * 1000

    def band_stop(self, band, ticks, wait=True):
        """Stop a band clock from the next tick on; returns the tick at which it runs again."""
        self.op([OP["BAND_STOP"] << 56 | ticks << 8 | band], f"l{band}_clk stopped for {ticks} sample periods")
        start = int(np.floor(self.ps_tick(self.now))) + 1
        self.event(self.ps_tick(self.now), "band_stop", band, start, start + ticks)
        if wait:
            self.wait_tick(start + ticks)
        return start + ticks

    def bands_off(self):
        self.op([OP["BANDS_OFF"] << 56], "stop both band clocks")
        self.event(self.ps_tick(self.now), "bands_off")

    def alarm_pin(self, value=None):
        """The alarm pin against a value, or against bit 32 of the last ALARM read when none is given."""
        if value is None:
            self.op([OP["ALARM_PIN"] << 56 | 2], "alarm pin equals the ALARM register")
        else:
            self.op([OP["ALARM_PIN"] << 56 | value], f"alarm pin is {value}")
            self.event(self.ps_tick(self.now), "alarm_pin", value)

    def bist_start(self, value, comment):
        self.write(m.BIST, [value], comment)

    def bist_wait(self, busy_mask, start_tick, least, most, aborted_after=None):
        """Wait for a run to end, polling BIST, then hold BIST_CYCLES to its bounds.

        An aborted run is held to the spacing of its start and abort instead, given in core cycles."""
        limit_ns = int(most / CYCLES_PER_TICK * TICK_PS / 1000) + 200000
        self.op([OP["BIST_WAIT"] << 56 | limit_ns << 8 | busy_mask], f"poll BIST until busy bits {busy_mask} clear")
        if aborted_after is not None:
            least, most = aborted_after - ABORT_CYCLES, aborted_after + ABORT_CYCLES
        self.op([OP["BIST_CYCLES"] << 56 | (aborted_after is not None) << 8 | busy_mask, least, most],
                f"BIST_CYCLES within {least} to {most}")
        end = start_tick + (most if aborted_after is None else least) / CYCLES_PER_TICK
        self.now = max(self.now, self.tick_ps(end)) + POLL_NS * 1000 + 2 * self.frame_ps(96)
        self.wait_tick(int(self.ps_tick(self.now)) + BIST_RESTART_TICKS + MARGIN_TICKS)

    def write_arrival(self):
        """Tick at which the next one-word write takes effect."""
        return self.ps_tick(self.now + SPI_HALF_PS + (24 + 63) * 2 * SPI_HALF_PS + WRITE_ARRIVAL_PS)

    def stamps(self, dither_allowed):
        self.op([OP["STAMPS"] << 56 | dither_allowed], "epoch stamps against OFFSET")
        self.now += self.frame_ps(32 + 64) + self.frame_ps(32 + 128)

    def dither_seen(self, minimum):
        self.op([OP["DITHER_SEEN"] << 56 | minimum], f"at least {minimum} epochs with stamps one sample off")

    def slot_figure(self):
        self.op([OP["SLOT_FIGURE"] << 56], "SLOT_CYCLES figure")
        self.now += self.frame_ps(32 + 64)

    # common sequences
    def setup(self, satellites, coherent=1):
        if coherent != 1:
            self.write(m.COHERENT, [coherent])
        for satellite, words in enumerate(satellites):
            if words is not None:
                self.write_state(satellite, words)

    def check_results(self, label, snapshot=()):
        """Peaks, alarm and status after a monitor pass, and snapshot words (satellite, lanes)."""
        self.check(f"{label} status", [m.STATUS, m.OFFSET], {m.STATUS: 0x7})
        self.check(f"{label} peaks", [m.PEAK + s for s in range(m.SATELLITES)] + [m.ALARM])
        for satellite, lanes in snapshot:
            self.check(f"{label} snapshot of satellite {satellite}",
                       [m.snapshot_address(satellite, lane) for lane in lanes])


def bursts(addresses, longest=32):
    runs = []
    for address in addresses:
        if runs and address == runs[-1][-1] + 1 and len(runs[-1]) < longest:
            runs[-1].append(address)
        else:
            runs.append([address])
    return runs


# MODEL TIMELINE OF ONE FRAMING
@dataclass
class BlockRecord:
    k: int
    start: float
    fresh: bool
    swap: bool
    offset: int
    coherent: int
    monitor: m.MonitorSettings
    done: bool = False


class Timeline:
    """The chip's schedule and registers for one assumed band framing per start."""

    def __init__(self, run, framing):
        self.run = run
        self.framing = framing
        self.domain = 0
        self.band_domains = (0, 0)
        self.l1 = Band(framing[0])
        self.l2 = Band(run.l2_start + framing[0])
        self.chip = m.Chip(self.l1_samples, self.l2_samples, offset=0)
        self.reset_registers()
        self.values = {}

    def l1_samples(self, first, count):
        assert first >= 0, "L1 sample before the band started"
        return self.run.l1_stream[self.l1.ticks(first, count) % PERIOD]

    def l2_samples(self, first, count):
        assert first >= 0, "L2 window reaches before the band started"
        return self.run.l2_stream[self.l2.ticks(first, count) % PERIOD]

    def reset_registers(self):
        self.coherent = 1
        self.monitor = m.MonitorSettings()
        self.control = 0
        self.events = 0
        self.dropped = 0
        self.epochs = 0
        self.last_block = 0
        self.last_swap = 0
        self.start_scheduler()
        self.alarm = 0
        self.results_tick = None
        self.any_block = False
        self.stamps_cleared = [True, True]
        self.bist_run = None
        self.bist_refused = 0
        self.bist_results = [(0, ALL)] * len(m.MEMORIES)
        self.bist_ran = False
        self.sequence_end = -1e9
        self.bands_unknown = False
        self.clear_until = -1e9

    def clear_records(self):
        """The scheduler's counters and block numbers, which the core reset clears with it."""
        self.dropped = 0
        self.epochs = 0
        self.last_block = 0
        self.last_swap = 0

    def start_scheduler(self):
        """A start: A invalid, blocks stopped, results invalid until the second swap block."""
        self.offset = None
        self.offset_unknown = False
        self.alarm = 0
        self.pending_offset = None
        self.measure_epoch = None
        self.next_k = None
        self.fresh_pending = False
        self.epoch_seen = False
        self.epoch_index = 0
        self.blocks = []
        self.core_paused = []
        self.chip.restart()

    # schedule
    def in_reset(self):
        return bool(self.control & 0x7)

    def block_ready(self, k, offset):
        l1_ready = self.l1.tick(m.BLOCK_SAMPLES * k + m.BLOCK_SAMPLES - 1)
        needed = m.BLOCK_SAMPLES * k + m.BLOCK_SAMPLES - 1 + offset + m.DELAY_LIMIT + m.HALF_LAGS
        l2_ready = self.l2.tick(needed // 8 * 8 + 7)
        return max(l1_ready, l2_ready) + 1

    def offset_for_next(self):
        if self.pending_offset is not None and self.epoch_seen and self.epoch_index >= self.pending_offset[1]:
            return self.pending_offset[0]
        return self.offset

    def engines_free(self):
        if not self.blocks:
            return -1e9
        free = self.blocks[-1].start + BLOCK_BUSY_TICKS
        for pause_start, pause_end in self.core_paused:
            if pause_start < free and pause_end > self.blocks[-1].start:
                free += pause_end - max(pause_start, self.blocks[-1].start)
        return free

    def core_running_at(self, t):
        for pause_start, pause_end in self.core_paused:
            if pause_start <= t < pause_end:
                return pause_end
        return t

    def next_start(self, horizon):
        """Start tick of the next block, with the drops decided before the horizon."""
        if self.offset is None or self.in_reset() or self.next_k is None or self.control & m.CONTROL_HOLD:
            return None
        while True:
            offset = self.offset_for_next()
            ready = self.core_running_at(self.block_ready(self.next_k, offset))
            if ready >= horizon:
                return max(ready, self.engines_free())
            outcomes = []
            for when in (ready, max(ready, self.engines_free())):
                words = self.l1.count(when) // 8
                outcomes.append(words // 64 if words >= 64 * self.next_k + DROP_WORDS else None)
            if outcomes[0] != outcomes[1]:
                raise ScheduleError(f"{self.run.name}: drop of block {self.next_k} depends on engine timing")
            if outcomes[0] is None:
                return max(ready, self.engines_free())
            self.dropped += outcomes[0] - self.next_k
            self.events |= 1
            self.next_k = outcomes[0]

    def advance(self, t):
        self.settle_bist(t)
        while True:
            start = self.next_start(t)
            if start is None or start >= t:
                return start
            self.start_block(start)

    def start_block(self, start):
        self.chip.pending_writes = [(self.next_k, *write[1:]) if write[0] is None else write
                                    for write in self.chip.pending_writes]
        fresh = self.fresh_pending
        swap = self.epoch_seen and not fresh
        if swap and self.pending_offset is not None and self.epoch_index >= self.pending_offset[1]:
            self.offset = self.pending_offset[0]
            self.pending_offset = None
        self.any_block = True
        record = BlockRecord(self.next_k, start, fresh, swap, self.offset, self.coherent, self.monitor)
        self.blocks.append(record)
        self.last_block = self.next_k
        if swap:
            self.last_swap = self.next_k
            self.epochs += 1
        self.fresh_pending = False
        self.epoch_seen = False
        self.next_k += 1

    def finish_blocks(self, t, everything=False):
        for record in self.blocks:
            if record.done or (not everything and record.start + BLOCK_BUSY_TICKS + 2 > t):
                continue
            self.chip.offset = record.offset
            self.chip.coherent = min(32, max(1, record.coherent))
            self.chip.monitor = record.monitor
            alarm_before = self.alarm
            self.chip.run_block(record.k, record.fresh, record.swap)
            record.done = True
            if record.swap and self.chip.snapshot_valid:
                self.alarm = self.chip.alarm >> 32 & 1
                self.results_tick = record.start + BLOCK_BUSY_TICKS + MONITOR_TICKS
                if self.alarm and not alarm_before:
                    self.events |= 4

    def in_progress(self, t):
        return [r for r in self.blocks if r.start <= t < r.start + BLOCK_BUSY_TICKS + 2]

    # memory self-test
    def running_at(self, t):
        """STATUS.running at t, where the blocks' lengths decide it."""
        for record in self.blocks:
            if record.start - 2 <= t < record.start + 6 * SLOT_MIN / CYCLES_PER_TICK - 2:
                return True
            if record.start - 2 <= t < record.start + BLOCK_BUSY_TICKS + 2:
                raise ScheduleError(f"{self.run.name}: STATUS.running read or used at {t:.1f} as block {record.k} ends")
        upcoming = self.next_start(t + MARGIN_TICKS)
        if upcoming is not None and upcoming - t < MARGIN_TICKS:
            raise ScheduleError(f"{self.run.name}: STATUS.running read or used at {t:.1f} as a block starts")
        if self.scheduling():
            raise ScheduleError(f"{self.run.name}: STATUS.running read or used at {t:.1f} between blocks without hold")
        return False

    def scheduling(self):
        """Blocks follow one another, and between them STATUS.running is the implementation's choice."""
        return (self.offset is not None and self.next_k is not None and not self.in_reset()
                and not self.control & m.CONTROL_HOLD)

    def sequence_check(self, t):
        """The buffers' sequence releases the bands a cycle after its run ends or is aborted, and reads busy and
        refuses a start until then. The model places that cycle only to a few ticks."""
        if self.sequence_end - 2 <= t <= self.sequence_end + SEQUENCE_CYCLES / CYCLES_PER_TICK + 2:
            raise ScheduleError(f"{self.run.name}: BIST read or written at {t:.1f} as the buffers' sequence ends")

    def fill_runs(self, t, most):
        """Fill passes each band clock can complete in a buffers' run from t: 2 when it runs, 0 when stopped."""
        runs = []
        for band in (self.l1, self.l2):
            stopped = [(stop, resume) for stop, resume in band.stops if stop < t + most and resume > t]
            if not stopped:
                runs.append(2)
            elif any(stop <= t and resume >= t + most for stop, resume in stopped):
                runs.append(0)
            else:
                raise ScheduleError(f"{self.run.name}: a band clock stops or starts inside a buffers' run")
        return runs

    def bist_write(self, t, value):
        if value & 3 == 0:
            raise ScheduleError(f"{self.run.name}: a BIST write without a start bit")
        if t < self.clear_until:
            raise ScheduleError(f"{self.run.name}: BIST start at {t:.1f} while the state memories may be clearing")
        self.sequence_check(t)
        reasons = m.start_refusal(value, self.control, self.running_at(t), self.bist_run is not None)
        if reasons:
            self.bist_refused = reasons
            return
        kind = 0 if value & 1 else 1
        fills = None
        if kind == 1:
            fills = self.fill_runs(t, bist_bounds(1, (0, 2))[-1][1] / CYCLES_PER_TICK)
        faults = m.parse_faults(self.run.faults)
        ends = [(t + least / CYCLES_PER_TICK, t + most / CYCLES_PER_TICK)
                for least, most in bist_bounds(kind, fills, faults)]
        if kind == 0:
            ends_of = [(t + least / CYCLES_PER_TICK, t + most / CYCLES_PER_TICK)
                       for least, most in engine_memory_bounds(faults)]
        else:
            ends_of = [None] * len(m.ENGINE_MEMORIES) + ends
        memories = m.ENGINE_MEMORIES if kind == 0 else m.BUFFER_MEMORIES
        self.bist_run = {"kind": kind, "start": t, "ends": ends, "ends_of": ends_of, "fills": fills,
                         "memories": memories}
        self.bist_refused = 0
        self.bist_ran = True
        for index in memories:
            self.bist_results[index] = (0, ALL)
        if kind == 0:
            self.chip.snapshot = [[None] * 256 for _ in range(2)]
        else:
            self.stamps_cleared = [True, True]
            self.start_scheduler()

    def settle_bist(self, t):
        run = self.bist_run
        if run is None or t < run["ends"][-1][0]:
            return
        if t <= run["ends"][-1][1] + (SEQUENCE_CYCLES / CYCLES_PER_TICK if run["kind"] == 1 else 0):
            raise ScheduleError(f"{self.run.name}: event at tick {t:.1f} while the self-test run may be ending")
        self.end_bist(run["ends"][-1][1])

    def end_bist(self, t, aborted=False):
        run = self.bist_run
        for index in run["memories"]:
            position = index - m.BUFFER_MEMORIES[0]
            least, most = run["ends_of"][index]
            if aborted and t < least:
                outcome = m.result_word("aborted")
            elif aborted and t <= most:
                raise ScheduleError(f"{self.run.name}: abort at {t:.1f} as memory {index} may be ending its test")
            elif run["kind"] == 0:
                outcome = fault_result(index, self.run.faults)
            else:
                fills = run["fills"][position]
                outcome = fault_result(index, self.run.faults, fill_runs=(fills > 0, fills > 1))
            self.bist_results[index] = (outcome, m.RESULT_ALL if outcome & m.RESULT_FAIL else m.RESULT_FLAGS)
        self.bist_run = None
        self.clear_until = t + BIST_RESTART_TICKS
        if run["kind"] == 0:
            # A passing March leaves every word of the snapshot with ones in its odd bits, and the
            # restart clears only the state memory.
            if all(self.bist_results[index][0] & m.RESULT_PASS for index in run["memories"]):
                self.chip.snapshot = [[SNAPSHOT_AFTER_TEST] * 256 for _ in range(2)]
            self.finish_blocks(t, everything=True)
            self.chip.clear_state()
            self.clear_records()
            self.start_scheduler()
        else:
            self.sequence_end = t
            self.bands_unknown = True
            self.stamps_cleared = [True, True]
            self.start_scheduler()

    # events
    def simulate(self):
        for event in sorted(self.run.events, key=lambda e: (e.tick, e.order)):
            self.advance(event.tick)
            getattr(self, "on_" + event.kind)(event)
        return self.values

    def on_epoch(self, event):
        t = event.tick
        aimed = event.data[0] if event.data else None
        if self.in_reset():
            raise ScheduleError(f"{self.run.name}: epoch during a reset")
        if self.bist_run is not None:
            raise ScheduleError(f"{self.run.name}: epoch during a self-test run")
        if self.bands_unknown:
            # The bands restarted at the run's end, which the model does not know to the tick.
            if not self.control & m.CONTROL_HOLD:
                raise ScheduleError(f"{self.run.name}: blocks would run on bands restarted by a self-test run")
            self.offset = 0
            self.offset_unknown = True
            self.next_k = None
            self.stamps_cleared = [False, False]
            return
        for record in self.blocks[-1:]:
            if t - record.start < MARGIN_TICKS:
                raise ScheduleError(f"{self.run.name}: epoch at {t:.1f} too close to block {record.k}")
        upcoming = self.next_start(t + MARGIN_TICKS)
        if aimed is not None and (upcoming is None or self.next_k != aimed):
            raise ScheduleError(f"{self.run.name}: epoch aimed at block {aimed} finds block {self.next_k} waiting")
        if upcoming is not None and upcoming - t < MARGIN_TICKS and aimed is None:
            raise ScheduleError(f"{self.run.name}: epoch at {t:.1f} too close to block {self.next_k}")
        seen = (self.l1.sees_epoch(t), self.l2.sees_epoch(t))
        if None in seen:
            raise ScheduleError(f"{self.run.name}: a band clock stops during the epoch at {t:.1f}")
        self.stamps_cleared = [cleared and not band_seen for cleared, band_seen in zip(self.stamps_cleared, seen)]
        stamped = all(seen)
        latch = np.floor(t) + 1
        measured = (self.l2.count(latch) - self.l1.count(latch)) & m.COUNT_MASK
        measured = m.signed(measured, 32)
        if self.offset is None and not stamped:
            return
        if self.offset is None:
            firsts = {(self.l1.count(latch + extra) // 8) // 64 + 1 for extra in (0, 1, 2, 3, 5)}
            if len(firsts) != 1:
                raise ScheduleError(f"{self.run.name}: first block after the epoch at {t:.1f} is not certain")
            self.offset = measured
            self.next_k = firsts.pop()
            self.fresh_pending = True
            self.epoch_seen = False
        else:
            if self.measure_epoch is not None and stamped:
                self.pending_offset = (measured, self.epoch_index + 2)
                self.measure_epoch = None
                self.control &= ~0x10
            self.epoch_seen = True
            self.epoch_index += 1
            # The block that waited for its last word must now wait for the new offset's words.
            later = self.next_start(t + 2 * MARGIN_TICKS)
            if aimed is not None and (later is None or later - t < 2 * MARGIN_TICKS):
                raise ScheduleError(f"{self.run.name}: epoch aimed at block {aimed} leaves its start as it was")

    def on_write(self, event):
        address, value = event.data
        t = event.tick
        if m.STATE <= address < m.STATE + 512:
            self.state_write(t, address, value)
        elif address == m.COHERENT:
            self.coherent = value & 0x3F
        elif address == m.MONITOR:
            self.monitor = m.MonitorSettings(value & 0xFF, value >> 8 & 0xFF, value >> 16 & 0xFF,
                                             value >> 24 & 0xF, value >> 32 & 0xFFF)
            self.monitor_write(t)
        elif address == m.EVENTS:
            self.events &= ~value & 0x7
        elif address == m.OFFSET:
            if self.offset is None and not self.in_reset():
                self.offset = m.signed(value, 32)
                self.next_k = (self.l1.count(t + 1) // 8) // 64 + 1
                self.fresh_pending = True
            elif self.offset is not None:
                self.pending_offset = (m.signed(value, 32), self.epoch_index + 1)
        elif address == m.CONTROL:
            self.control_write(t, value)
        elif address == m.BIST:
            self.bist_write(t, value)

    def monitor_write(self, t):
        """A pass takes MONITOR as it stands when the pass starts, once both engines have written the swap
        block's snapshot. A write before then applies to that block's pass, and a later one to the next."""
        for record in self.blocks:
            if not record.swap or record.done:
                continue
            if t < record.start + 6 * SLOT_MIN / CYCLES_PER_TICK - 2:
                record.monitor = self.monitor
            elif t <= record.start + BLOCK_BUSY_TICKS + 2:
                raise ScheduleError(f"{self.run.name}: MONITOR written at {t:.1f} as the pass of block {record.k} "
                                    "may start")

    def control_write(self, t, value):
        before = self.control
        self.control = value & 0x37 | (before & 0x10)
        released_hold = before & ~self.control & m.CONTROL_HOLD
        run = self.bist_run
        if run is not None and (value & 1 or (run["kind"] == 1 and value & 6) or released_hold):
            self.end_bist(t, aborted=True)
        if value & 0x10:
            self.measure_epoch = self.epoch_index
            self.control |= 0x10
        raised = self.control & ~before & 0x7
        released = before & ~self.control & 0x7
        if raised & 6 and self.in_progress(t):
            self.require_reset_safe()
        for band in (0, 1):
            if raised & (2 << band):
                self.stamps_cleared[band] = True
        if raised:
            self.finish_blocks(t, everything=not raised & 1)
            if raised & 1:
                self.chip.clear_state()
                self.clear_records()
            self.start_scheduler()
        if released & 6:
            self.domain += 1
            first = int(np.floor(t)) + 1 + self.framing[self.domain]
            l1_domain, l2_domain = self.band_domains
            if released & 2:
                self.l1 = Band(first)
                l1_domain = self.domain
            if released & 4:
                self.l2 = Band(first)
                l2_domain = self.domain
            self.band_domains = (l1_domain, l2_domain)
        self.core_reset_end = t if released & 1 else getattr(self, "core_reset_end", None)
        if released & 6 == 6:
            self.bands_unknown = False
        elif released & 6 and self.bands_unknown:
            raise ScheduleError(f"{self.run.name}: one band restarted while the other's start is unknown")
        if released_hold and self.offset is not None and not self.in_reset():
            if self.offset_unknown:
                raise ScheduleError(f"{self.run.name}: hold released on bands restarted by a self-test run")
            words = self.l1.count(t + 1) // 8
            if len({(self.l1.count(t + extra) // 8) // 64 for extra in (-2, 0, 1, 3)}) != 1:
                raise ScheduleError(f"{self.run.name}: first block after the hold release is not certain")
            self.next_k = words // 64 + 1
            self.fresh_pending = True
            self.epoch_seen = False
            self.chip.restart()

    def require_reset_safe(self):
        """A band reset may stop an engine inside a block, and whether that block's state write-back
        happens is the implementation's choice. Carriers of whole cycles per block and no delay rate
        make the write-back leave the state as it was."""
        for satellite in range(m.SATELLITES):
            words = m.host_fields(*self.chip.words(satellite)[:2])
            if words.rate or (words.f1 * m.BLOCK_SAMPLES) & m.PHASE_MASK or (words.f2 * m.BLOCK_SAMPLES) & m.PHASE_MASK:
                raise ScheduleError(f"{self.run.name}: satellite {satellite} would depend on the reset's timing")

    def state_write(self, t, address, value):
        engine, word_address = divmod(address - m.STATE, 256)
        if self.control & 1 or word_address >= 4 * m.SLOTS or word_address % 4 >= 2:
            return
        if self.bist_run is not None and self.bist_run["kind"] == 0:
            return
        slot, word = divmod(word_address, 4)
        satellite = engine * m.SLOTS + slot
        current = self.in_progress(t)
        if not current:
            upcoming = self.next_start(t + MARGIN_TICKS)
            if upcoming is not None and upcoming - t < MARGIN_TICKS:
                raise ScheduleError(f"{self.run.name}: state write at {t:.1f} too close to a block start")
            if self.blocks and slot == 0:
                self.finish_blocks(t)
                # Slot 0 of the next block that starts was read ahead in slot 5 of the last one.
                self.chip.schedule_write(None, satellite, word, value, after_read_ahead=True)
            else:
                k = self.next_k if self.next_k is not None else 0
                self.chip.schedule_write(k, satellite, word, value, after_read_ahead=False)
            return
        record = current[-1]
        if slot == 0:
            window = (record.start + 5 * SLOT_MIN / CYCLES_PER_TICK, record.start + 6 * SLOT_MAX / CYCLES_PER_TICK)
            before, after = record.k + 1, record.k + 2
        else:
            window = (record.start + (slot - 1) * SLOT_MIN / CYCLES_PER_TICK,
                      record.start + slot * SLOT_MAX / CYCLES_PER_TICK)
            before, after = record.k, record.k + 1
        if window[0] - 2 < t < window[1] + 2:
            raise ScheduleError(f"{self.run.name}: state write at {t:.1f} inside the read-ahead window {window}")
        self.chip.schedule_write(before if t <= window[0] else after, satellite, word, value, after_read_ahead=False)

    def on_pin_reset(self, event):
        low, high = event.tick, event.data[0]
        self.finish_blocks(low, everything=True)
        self.chip = m.Chip(self.l1_samples, self.l2_samples, offset=0)
        self.chip.snapshot = [[None] * 256 for _ in range(2)]
        self.reset_registers()
        self.alarm = 0
        self.domain += 1
        first = int(np.floor(high)) + 1 + self.framing[self.domain]
        self.l1 = Band(first)
        self.l2 = Band(first)
        self.band_domains = (self.domain, self.domain)

    def on_test_mode(self, event):
        """Memory enables are held off in test mode, so a snapshot that no swap block is writing stays through
        it and through the rst_n that ends it. Every register is undefined until then."""
        start, high = event.tick, event.data[0]
        for record in self.in_progress(start):
            if record.swap:
                raise ScheduleError(f"{self.run.name}: test mode entered during swap block {record.k}")
            record.done = True
        self.finish_blocks(start, everything=True)
        snapshot = self.chip.snapshot
        self.on_pin_reset(Event(start, "pin_reset", (high,)))
        self.chip.snapshot = snapshot

    def on_alarm_pin(self, event):
        self.finish_blocks(event.tick)
        if self.alarm != event.data[0]:
            raise ScheduleError(f"{self.run.name}: the model has the alarm at {self.alarm} at tick {event.tick:.0f}")

    def on_core_pause(self, event):
        self.core_paused.append((event.tick, event.data[0]))

    def on_band_stop(self, event):
        band, stop, resume = event.data
        (self.l1 if band == 1 else self.l2).stops.append((stop, resume))

    def on_bands_off(self, event):
        upcoming = self.next_start(event.tick + MARGIN_TICKS)
        if upcoming is not None and upcoming - event.tick < MARGIN_TICKS:
            raise ScheduleError(f"{self.run.name}: band clocks stop too close to a block start")
        for band in (self.l1, self.l2):
            band.stops.append((int(np.floor(event.tick)) + 1, 10 ** 9))

    def on_check(self, event):
        group, phase = event.data
        t = event.tick
        self.finish_blocks(t)
        label, entries = self.run.groups[group]
        for entry in entries:
            seen = self.register(entry.address, t, entry.mask)
            key = (group, entry.address)
            if phase == "begin":
                self.values[key] = seen
            elif self.values[key] != seen:
                raise ScheduleError(f"{self.run.name}: {register_name(entry.address)} changes during check '{label}'")
        self.values[("domains", group)] = self.band_domains

    # registers
    def register(self, address, t, mask):
        busy = self.in_progress(t)
        results_ready = self.results_tick is not None and self.results_tick < t and self.chip.snapshot_valid
        pending_swap = [r for r in busy if r.swap]
        monitor_busy = self.results_tick is not None and self.results_tick >= t
        if m.SNAPSHOT <= address < m.SNAPSHOT + 512 and pending_swap:
            # A swap copies each word in turn, so only a word that the copy leaves as it was has one value.
            engine, word_address = divmod(address - m.SNAPSHOT, 256)
            if any(not r.done for r in self.blocks if r.start < pending_swap[-1].start):
                raise ScheduleError(f"{self.run.name}: {register_name(address)} read as a swap block starts")
            if self.chip.snapshot[engine][word_address] != self.chip.accumulator[engine][word_address]:
                raise ScheduleError(f"{self.run.name}: {register_name(address)} read while a swap block copies it")
        if (address in (m.ALARM, m.STATUS) or m.PEAK <= address < m.PEAK + m.SATELLITES) \
                and (pending_swap or monitor_busy):
            raise ScheduleError(f"{self.run.name}: {register_name(address)} read while a swap block runs")
        if address == m.ID:
            value = m.ID_VALUE
        elif address == m.CONTROL:
            value = self.control
        elif address == m.STATUS:
            pending = self.pending_offset is not None
            value = (self.offset is not None) | results_ready << 1 | pending << 2
            if mask & m.STATUS_RUNNING:
                value |= self.running_at(t) << 3
            value |= (self.bist_run is not None) << 4
            if mask & m.STATUS_BIST_BUSY:
                self.sequence_check(t)
        elif address == m.OFFSET:
            value = self.offset & m.COUNT_MASK if self.offset is not None else 0
            mask = mask if self.offset is not None and not self.offset_unknown else 0
        elif address == m.COHERENT:
            value = self.coherent
        elif address == m.MONITOR:
            value = self.monitor.word()
        elif address == m.ALARM:
            value = self.chip.alarm if results_ready else 0
            mask = mask if results_ready else 1 << 32
        elif address == m.EVENTS:
            value = self.events
        elif address == m.DROPPED:
            value = self.dropped
        elif address == m.BLOCK:
            if busy and busy[-1].start > t - 2:
                raise ScheduleError(f"{self.run.name}: BLOCK read as a block starts")
            value = self.last_block | self.last_swap << 32
        elif address == m.EPOCHS:
            value = self.epochs
        elif address == m.BIST:
            self.sequence_check(t)
            run = self.bist_run
            value = self.bist_refused | (run is not None and run["kind"] == 0) | (run is not None and run["kind"] == 1) << 1
        elif address == m.BIST_CYCLES:
            value, mask = 0, (0 if self.bist_ran else ALL)
        elif m.BIST_RESULT <= address < m.BIST_RESULT + len(m.MEMORIES):
            value, result_mask = self.bist_results[address - m.BIST_RESULT]
            mask &= result_mask
        elif address == m.SLOT_CYCLES:
            value, mask = 0, (ALL if not self.any_block else 0)
        elif address in (m.L1_STAMP, m.L2_STAMP):
            value, mask = 0, (ALL if self.stamps_cleared[address - m.L1_STAMP] else 0)
        elif m.PEAK <= address < m.PEAK + m.SATELLITES:
            if results_ready:
                value = self.chip.peaks[address - m.PEAK].word()
            else:
                value, mask = 0, 1 << 34
        elif m.STATE <= address < m.STATE + 512 and self.bist_run is not None and self.bist_run["kind"] == 0:
            value = 0
        elif m.SNAPSHOT <= address < m.SNAPSHOT + 512 and self.bist_run is not None and self.bist_run["kind"] == 0:
            value = 0
        elif m.STATE <= address < m.STATE + 512:
            if busy:
                raise ScheduleError(f"{self.run.name}: state read while a block runs")
            engine, word_address = divmod(address - m.STATE, 256)
            if self.control & 1:
                value = 0
            elif word_address >= 4 * m.SLOTS:
                value = 0
            else:
                for write in self.chip.pending_writes:
                    self.chip.host_write(write[1], write[2], write[3])
                self.chip.pending_writes = []
                value = self.chip.state[engine][word_address]
        elif m.SNAPSHOT <= address < m.SNAPSHOT + 512:
            engine, word_address = divmod(address - m.SNAPSHOT, 256)
            value = 0 if self.control & 1 else self.chip.snapshot[engine][word_address]
            if value is None:
                raise ScheduleError(f"{self.run.name}: snapshot word read before any swap wrote it")
        else:
            value = 0
        return value & mask, mask


# EXPECTED VALUES OVER ALL FRAMINGS
FRAMING_FREE = {m.ID, m.CONTROL, m.STATUS, m.COHERENT, m.MONITOR, m.EVENTS, m.DROPPED, m.EPOCHS}

def evaluate(run):
    """Expected values for every candidate framing of the band starts that a check depends on.

    A band's first counted sample after a start lies a few clock edges after the reset's release,
    as the synchronizers decide. Each start is simulated with every framing from 0 to CANDIDATES - 1
    edges while the others stay at a nominal framing, and an expected word is tied to the one start
    that moves it. The bench keeps only the framings that match what it reads.
    """
    nominal = 3
    reference = Timeline(run, [nominal] * run.domains)
    reference_values = reference.simulate()
    reference.chip.check_continuity()
    sensitive = [group for group, (_, entries) in enumerate(run.groups)
                 if any(entry.address not in FRAMING_FREE for entry in entries)]
    relevant = sorted({d for group in sensitive for d in reference_values[("domains", group)]})
    tables = {}
    for domain in relevant:
        for candidate in range(CANDIDATES):
            framing = [nominal] * run.domains
            framing[domain] = candidate
            timeline = Timeline(run, framing)
            tables[(domain, candidate)] = timeline.simulate()
            timeline.chip.check_continuity()
    for group, (label, entries) in enumerate(run.groups):
        for entry in entries:
            key = (group, entry.address)
            moving = [d for d in relevant if len({tables[(d, c)][key] for c in range(CANDIDATES)}) > 1]
            if len(moving) > 1 and entry.address == m.OFFSET:
                entry.domain, entry.mask, entry.values = 0, 0, [0] * CANDIDATES
                continue
            if len(moving) > 1:
                raise ScheduleError(f"{run.name}: {register_name(entry.address)} depends on two band starts")
            entry.domain = moving[0] if moving else 0
            observed = ([tables[(entry.domain, c)][key] for c in range(CANDIDATES)] if moving
                        else [reference_values[key]] * CANDIDATES)
            masks = {mask for _, mask in observed}
            if len(masks) != 1:
                raise ScheduleError(f"{run.name}: mask of {register_name(entry.address)} depends on the framing")
            entry.mask = masks.pop()
            entry.values = [value for value, _ in observed]
    for other in (0, CANDIDATES - 1):
        for domain in relevant:
            framing = [other] * run.domains
            framing[domain] = nominal
            values = Timeline(run, framing).simulate()
            for group, (label, entries) in enumerate(run.groups):
                for entry in entries:
                    if entry.mask and entry.domain == domain and values[(group, entry.address)][0] != entry.values[nominal]:
                        raise ScheduleError(f"{run.name}: {register_name(entry.address)} depends on another band start")
    return reference


def fault_words(text):
    data = text.encode("ascii")
    room = 8 * (HEADER_WORDS - FAULT_WORD)
    if len(data) > room:
        raise ScheduleError(f"memory fault text {text!r} is longer than the header's {room} characters")
    data = data.ljust(room, b"\0")
    return [int.from_bytes(data[index:index + 8], "big") for index in range(0, room, 8)]


def write_case(run, path):
    evaluate(run)
    op_words = [word for words, _ in run.ops for word in words] + [OP["END"] << 56]
    entries = [entry for _, group in run.groups for entry in group]
    lines = ["// Generated by tests/cases/generate.py from the reference model; do not edit.",
             f"// {run.name}: {run.title}"]
    if run.faults:
        lines.append(f"// memory faults, run with +sram_fault={run.faults}")
    lines.append("// header")
    simulated_ns = run.now // 1000
    header = [CANDIDATES, len(op_words), len(entries), run.l2_start, run.l2_phase_ps, run.stream.number,
              simulated_ns * 3 // 2 + 200000, run.first_frame_ns, run.core_after_reset]
    header += [0] * (FAULT_WORD - len(header)) + fault_words(run.faults)
    lines += [f"{word:016x}" for word in header]
    lines.append("// operations")
    for words, comment in run.ops:
        lines.append(" ".join(f"{word:016x}" for word in words) + f"  // {comment}")
    lines.append(f"{OP['END'] << 56:016x}  // end")
    lines.append("// expected reads: group, domain and address; mask; value for each band framing")
    for group, (label, group_entries) in enumerate(run.groups):
        lines.append(f"// group {group}: {label}")
        for entry in group_entries:
            fields = [entry.group << 32 | entry.domain << 16 | entry.address, entry.mask] + entry.values
            lines.append(" ".join(f"{word:016x}" for word in fields) + f"  // {register_name(entry.address)}")
    path.write_text("\n".join(lines) + "\n")
    return simulated_ns, len(entries)


# SCHEDULE HELPERS
def block_start_phase(offset=0, framing=3):
    needed = m.BLOCK_SAMPLES - 1 + offset + m.DELAY_LIMIT + m.HALF_LAGS
    return needed // 8 * 8 + 7 - offset + framing + 1


def nominal_start(run, k):
    return run.l1_origin + m.BLOCK_SAMPLES * k + block_start_phase()


EPOCH_PHASE = (block_start_phase() + m.BLOCK_SAMPLES // 2) % m.BLOCK_SAMPLES   # mid-way between block starts


def next_epoch_tick(run, after_blocks=0):
    phase = run.l1_origin + EPOCH_PHASE
    j = int(np.ceil((run.ps_tick(run.now) - phase) / m.BLOCK_SAMPLES)) + after_blocks
    return m.BLOCK_SAMPLES * j + phase


def epoch_tick_after(run, tick):
    phase = run.l1_origin + EPOCH_PHASE
    return phase + m.BLOCK_SAMPLES * int(np.ceil((tick - phase) / m.BLOCK_SAMPLES))


def first_block(run, epoch_tick):
    return (epoch_tick - run.l1_origin - EPOCH_PHASE) // m.BLOCK_SAMPLES + 1


def epochs(run, gaps, first=None):
    tick = next_epoch_tick(run) if first is None else first
    ticks = []
    for gap in [0] + list(gaps):
        tick += m.BLOCK_SAMPLES * gap
        run.epoch(tick)
        ticks.append(tick)
    return ticks


def results_tick(epoch_tick):
    """First tick at which the monitor pass of the swap block after this epoch is done."""
    return epoch_tick + 256 + m.BLOCK_SAMPLES + MONITOR_TICKS + MARGIN_TICKS


def aided(rng, delay, f1=0, f2=0, rate=0, fraction=0x80, count=1):
    return m.HostWords(f1=f1 & m.PHASE_MASK, f2=f2 & m.PHASE_MASK, rate=rate,
                       seed_p1=int(rng.integers(0, 1 << 16)), seed_p2=int(rng.integers(0, 1 << 16)),
                       seed_delay=m.HostWords.seed_for_delay(delay, fraction), count=count)


def around(offset, width=4):
    """Lanes either side of a peak that lies offset lanes from the centre."""
    centre = m.HALF_LAGS + offset
    return range(max(0, centre - width), min(m.LAGS, centre + width + 1))


def aid_all(rng, stream, offsets=None):
    offsets = offsets or CENTRED
    return [aided(rng, stream.tau + offset, stream.f1, stream.f2) for offset in offsets]


CENTRED = [0, 1, -1, 2, -2, 3, 0, -1, 1, -3, 2, 0]
SWAP_STEP = 200               # an armed offset this much larger needs 25 more L2 words
ALARM_WATCH = 0x40


def alarm_watch(run, on):
    run.op([OP["ALARM_PIN"] << 56 | ALARM_WATCH | on], "alarm pin held low" if on else "alarm pin free")


# STREAMS
STEP_PERIODIC = 1 << 11       # carrier that repeats with the 8192-sample streams
STEP_WHOLE = 1 << 15          # carrier of whole cycles per block


@dataclass
class Stream:
    number: int
    name: str
    tau: int
    f1: int
    f2: int
    satellites: list = None

    def samples(self):
        if self.name == "workload":
            return synthesize(12, workload_components())
        if self.name == "clean":
            return clean_samples(20 + self.number, self.tau)
        return synthesize(20 + self.number, [Component(self.tau, self.f1, self.f2, 1.0, 0.9, 0.3, 1.1, 4)])


def clean_samples(seed, tau):
    """Noise-free samples of magnitude 3 with random signs, L2 equal to L1 delayed by tau.

    At the steered delay and with equal carrier phases every sample pair adds 18 to its lane, so
    a coherent interval of about thirty blocks drives the noncoherent sum into saturation.
    """
    rng = np.random.default_rng(seed)
    signs = rng.integers(0, 2, size=(2, PERIOD))
    l1 = 0b0101 | signs[0] << 1 | signs[1] << 3
    return l1, np.roll(l1, tau)


def workload_components():
    rng = np.random.default_rng(11)
    components = []
    for _ in range(m.SATELLITES):
        tau = int(rng.integers(0, 7))
        m1 = int(rng.integers(-12, 13))
        m2 = int(round(m1 * 60 / 77)) + int(rng.integers(-1, 2))
        components.append(Component(tau, m1 * STEP_PERIODIC, m2 * STEP_PERIODIC, 0.42, 0.32,
                                    float(rng.uniform(0, 6.3)), float(rng.uniform(0, 6.3))))
    return components


WORKLOAD = Stream(0, "workload", 0, 0, 0)
STRONG = Stream(1, "strong", 5, 13 * STEP_PERIODIC, -10 * STEP_PERIODIC)
WHOLE = Stream(2, "whole", 4, STEP_WHOLE, -STEP_WHOLE)
CLEAN = Stream(3, "clean", 6, 0, 0)
STREAMS = (WORKLOAD, STRONG, WHOLE, CLEAN)
_samples = {}


def stream_samples(stream):
    if stream.name not in _samples:
        _samples[stream.name] = stream.samples()
    return _samples[stream.name]


def write_stream(stream, path):
    l1, l2 = stream_samples(stream)
    lines = ["// Generated by tests/cases/generate.py; do not edit.",
             f"// {stream.name}: {PERIOD} samples a band, repeated; bits 31:0 carry eight L1 samples and "
             "bits 63:32 the L2 samples of the same ticks, the first in the lowest bits"]
    for l1_word, l2_word in zip(m.pack_words(l1), m.pack_words(l2)):
        lines.append(f"{int(l2_word) << 32 | int(l1_word):016x}")
    path.write_text("\n".join(lines) + "\n")


# RUNS
def results(run, label, snapshot, gaps=(9, 9), setup=None, coherent=1, first=None):
    """Optional state setup, then epochs; the results of the last are checked."""
    alarm_watch(run, 1)
    if setup is not None:
        run.setup(setup, coherent)
    ticks = epochs(run, gaps[:-1], first=first)
    alarm_watch(run, 0)
    ticks += epochs(run, [], first=ticks[-1] + m.BLOCK_SAMPLES * gaps[-1])
    run.wait_tick(results_tick(ticks[-1]))
    run.check_results(label, snapshot)
    run.alarm_pin()
    return ticks


def run_workload():
    rng = np.random.default_rng(11)
    satellites = []
    for s, component in enumerate(workload_components()):
        error = int(rng.integers(-3, 4))
        rate = {2: 900, 7: -1300}.get(s, 0)
        fraction = {2: 0xF8, 7: 0x04}.get(s, 0x80)
        satellites.append(aided(rng, component.tau + error, component.f1, component.f2, rate, fraction))
    run = Run("workload", "twelve satellites at full rate over three epochs", WORKLOAD)
    alarm_watch(run, 1)
    run.setup(satellites, coherent=4)
    ticks = epochs(run, [9])
    run.wait_tick(results_tick(ticks[1]))
    run.check("first epoch", [m.STATUS, m.PEAK], {m.STATUS: 0x3, m.PEAK: 1 << 34})
    alarm_watch(run, 0)
    ticks += epochs(run, [], first=ticks[1] + 10 * m.BLOCK_SAMPLES)
    swap = nominal_start(run, int(np.ceil((ticks[2] - nominal_start(run, 0)) / m.BLOCK_SAMPLES)))
    run.wait_tick(int(swap + BLOCK_BUSY_TICKS) + 8)
    run.check("snapshot during the monitor pass",
              [m.snapshot_address(0, m.HALF_LAGS), m.snapshot_address(6, m.HALF_LAGS)])
    run.wait_tick(max(results_tick(ticks[2]), int(run.ps_tick(run.now)) + 1))
    run.check_results("second epoch", [(0, range(m.LAGS)), (11, range(m.LAGS))])
    run.alarm_pin()
    run.check("counters", [m.DROPPED, m.EVENTS, m.EPOCHS, m.BLOCK], {m.BLOCK: LAST_SWAP})
    run.stamps(0)
    run.slot_figure()
    return run


# Two MONITOR settings for one pass: a width band that every peak fails, and tests ten lanes out. The second
# is written during the pass and applies only from the next one. Its write is aimed into the shape tests of
# satellite 1, about 2 us after the pass starts near cycle 3,350 of the swap block, where a pass that read
# MONITOR as it went would mix the two. The aim moves none of the expected values.
PASS_SETTINGS = m.MonitorSettings(threshold=255, width_min=0, width_max=0, width=1)
LATER_SETTINGS = m.MonitorSettings(threshold=47, width_min=26, width_max=144, width=10)
PASS_WRITE_CYCLES = 3656


def monitor_in_pass(run):
    run.write(m.MONITOR, [PASS_SETTINGS.word()], "MONITOR for the next pass")
    ticks = epochs(run, [])
    swap = int(np.ceil((ticks[0] - nominal_start(run, 0)) / m.BLOCK_SAMPLES))
    run.write_arriving_at(nominal_start(run, swap) + PASS_WRITE_CYCLES / CYCLES_PER_TICK, m.MONITOR,
                          LATER_SETTINGS.word(), "MONITOR written during the pass")
    run.wait_tick(results_tick(ticks[0]))
    run.check("MONITOR as written during the pass", [m.MONITOR])
    run.check_results("pass with MONITOR written during it", [])
    run.alarm_pin()
    ticks += epochs(run, [], first=ticks[0] + 9 * m.BLOCK_SAMPLES)
    run.wait_tick(results_tick(ticks[1]))
    run.check_results("next pass, with MONITOR as written", [])
    run.alarm_pin()


def run_peaks():
    rng = np.random.default_rng(21)
    offsets = [0, -m.HALF_LAGS, m.HALF_LAGS - 1, 1, 2, 3, 4, 5, 6, -3, -9, 9]
    if len({(STRONG.tau + offset) % 8 for offset in offsets}) != 8:
        raise ScheduleError("peaks: the steered delays miss a residue modulo 8")
    satellites = aid_all(rng, STRONG, offsets)
    satellites[5] = aided(rng, STRONG.tau + 3, STRONG.f1, STRONG.f2, rate=0x3000, fraction=0xC0)
    run = Run("peaks", "programmed delay at every residue of the steered delay, the span's centre and ends, "
              "a carrier held over a nine-block coherent interval, and MONITOR written during a pass", STRONG)
    results(run, "second epoch", [(0, around(0)), (1, range(0, 5)), (2, range(m.LAGS - 5, m.LAGS)), (5, around(3)),
                                  (8, around(6))], setup=satellites, coherent=9)
    monitor_in_pass(run)
    run.wait_tick(next_epoch_tick(run))
    run.bands_off()
    run.wait_ns(30000)
    for satellite in (0, 5, 6, 11):
        run.check(f"state of satellite {satellite}", [m.state_address(satellite, w) for w in range(4)])
    run.check("counters", [m.DROPPED, m.EPOCHS, m.BLOCK])
    return run


def run_late_l2():
    rng = np.random.default_rng(31)
    run = Run("late_l2", "l2_clk starts 2,300 samples after l1_clk, then scan patterns in test mode and a "
              "measurement after them", STRONG, l2_start=2300)
    results(run, "second epoch", [(6, around(0))], setup=aid_all(rng, STRONG))
    run.stamps(0)
    run.check("counters", [m.DROPPED, m.EPOCHS])
    test_mode_sequence(run, rng, [m.snapshot_address(s, lane) for s in (0, 6) for lane in around(0, 3)])
    run.faults = BUFFER_FAULTS
    faulted_self_test(run, 2, "buffers' run with a faulted memory")
    return run


def last_word_ps(run, k, offset):
    """Time of the L2 clock edge that moves the word pointer past the last word block k needs at an offset."""
    needed = m.BLOCK_SAMPLES * k + m.BLOCK_SAMPLES - 1 + offset + m.DELAY_LIMIT + m.HALF_LAGS
    edge = run.l2_start + BAND_FIRST_EDGES + needed // 8 * 8 + 8
    return BAND_START_PS + run.l2_phase_ps + edge * TICK_PS


def armed_swaps(run, rng, epoch_tick, early_cycles):
    """A larger offset armed, and an epoch that reaches the core as the block waiting for its last L2 word at the
    old offset gets it. That block is the swap block and must wait for the new offset's words. A smaller offset
    applied at the next epoch brings the blocks back, and that epoch's snapshot holds the swap block's lag sums."""
    timeline = Timeline(run, [3] * run.domains)
    timeline.simulate()
    offset = timeline.offset
    run.write(m.COHERENT, [32])
    k = first_block(run, run.ps_tick(run.now))
    run.wait_tick(int(run.ps_tick(last_word_ps(run, k, offset))) + MARGIN_TICKS)
    # Slot 0 at the longest delay reads the newest L2 words first, which a block started on the old
    # offset's count would find missing.
    for satellite in (0, 6):
        run.write_state(satellite, aided(rng, m.DELAY_LIMIT, STRONG.f1, STRONG.f2, count=2))
    for early in early_cycles:
        run.write(m.OFFSET, [(offset + SWAP_STEP) & m.COUNT_MASK], "arm a larger offset")
        k = first_block(run, epoch_tick)
        while run.ps_tick(last_word_ps(run, k, offset)) < max(epoch_tick + 9 * m.BLOCK_SAMPLES,
                                                              run.ps_tick(run.now) + 1):
            k += 1
        edge_ps = last_word_ps(run, k, offset)
        cycle = run.core_cycle(edge_ps)
        if run.core_edge_ps(cycle) - edge_ps < EDGE_CLEARANCE_PS:
            raise ScheduleError(f"{run.name}: the last L2 word of block {k} meets a clk_core edge")
        run.epoch_in_cycle(cycle + POINTER_CYCLES - early, k)
        swap = int(run.ps_tick(last_word_ps(run, k, offset + SWAP_STEP)))
        run.wait_tick(swap + 2 * MARGIN_TICKS)
        run.write(m.OFFSET, [offset], "arm the offset in use before")
        epoch_tick = swap + 9 * m.BLOCK_SAMPLES + m.BLOCK_SAMPLES // 2
        run.epoch(epoch_tick)
        run.wait_tick(epoch_tick + 2 * m.BLOCK_SAMPLES + MARGIN_TICKS)
        run.check(f"lag sums of swap block {k}, epoch {early} cycles before its last L2 word",
                  [m.snapshot_address(s, lane) for s in (0, 6) for lane in range(4)])


def run_epoch_phase():
    rng = np.random.default_rng(41)
    run = Run("epoch_phase", "l2_clk 12.2 ns after l1_clk, epochs swept across the band clock edges, and epochs "
              "that reach the core with a block's last L2 word while a larger offset is armed", STRONG,
              l2_phase_ps=12200)
    alarm_watch(run, 1)
    run.setup(aid_all(rng, STRONG))
    ticks = epochs(run, [9])
    for offset_ps in (3000, 30000, 8000):
        ticks.append(ticks[-1] + 9 * m.BLOCK_SAMPLES)
        run.epoch(ticks[-1], offset_ps)
        if len(ticks) == 3:
            alarm_watch(run, 0)
        if len(ticks) >= 3:
            run.wait_tick(results_tick(ticks[-1]))
            run.check(f"peaks after epoch {len(ticks) - 1}", [m.OFFSET] + [m.PEAK + s for s in range(m.SATELLITES)])
            run.stamps(1)
    run.dither_seen(1)
    armed_swaps(run, rng, ticks[-1], (0, 1, 0))
    run.check("counters", [m.DROPPED, m.EPOCHS, m.OFFSET, m.STATUS], {m.STATUS: 0x7})
    return run


def run_reseed():
    rng = np.random.default_rng(51)
    stream = STRONG
    run = Run("reseed", "reseeds before the read-ahead, between read-ahead and write-back, and after the write-back",
              stream)
    alarm_watch(run, 1)
    run.setup(aid_all(rng, stream))
    first = epochs(run, [])[0]
    kb = first_block(run, first) + 2
    before = aided(rng, stream.tau + 2, stream.f1, stream.f2, count=2)
    between = aided(rng, stream.tau - 3, stream.f1, stream.f2, count=2)
    after = aided(rng, stream.tau + 1, stream.f1, stream.f2, count=2)
    run.write_arriving_at(nominal_start(run, kb) + 300 / CYCLES_PER_TICK, m.state_address(3, 1),
                          before.word1() | 0x3F << 50, "reseed satellite 3 before its read-ahead")
    run.write_arriving_at(nominal_start(run, kb + 1) + 2000 / CYCLES_PER_TICK, m.state_address(9, 1),
                          between.word1(), "reseed satellite 9 between its read-ahead and write-back")
    run.write_arriving_at(nominal_start(run, kb + 2) + 3400 / CYCLES_PER_TICK, m.state_address(10, 1),
                          after.word1(), "reseed satellite 10 after its write-back")
    run.write(m.state_address(4, 2), [0x0123456789ABCDEF], "write engine-owned word 2 of satellite 4")
    run.write(m.STATE + 4 * m.SLOTS, [0xFEDCBA9876543210], "write unused state address 24")
    ticks = epochs(run, [], first=first + 9 * m.BLOCK_SAMPLES)
    alarm_watch(run, 0)
    ticks += epochs(run, [], first=ticks[0] + 9 * m.BLOCK_SAMPLES)
    run.wait_tick(results_tick(ticks[1]))
    run.check_results("second epoch", [(3, around(0, 2)), (9, around(-3, 3))])
    run.wait_tick(next_epoch_tick(run))
    run.bands_off()
    run.wait_ns(30000)
    for satellite in (3, 9, 10, 4, 0):
        run.check(f"state of satellite {satellite}", [m.state_address(satellite, w) for w in range(4)])
    run.check("unused state addresses", [m.STATE + 24, m.STATE + 63, m.STATE + 256 + 24])
    run.check("counters", [m.DROPPED, m.EVENTS, m.BLOCK])
    run.faults = MORE_ENGINE_FAULTS
    faulted_self_test(run, 1, "engines' run with faulted memories")
    return run


def run_spi():
    rng = np.random.default_rng(61)
    run = Run("spi", "frames back to back, cut short and cut by rst_n, burst reads, thresholds and the alarm pin",
              STRONG, first_frame_ns=0)
    alarm_watch(run, 1)
    run.check("identity after reset", [m.ID, m.CONTROL, m.STATUS, m.COHERENT, m.MONITOR, m.EVENTS])
    run.write(m.COHERENT, [5])
    run.check("COHERENT written back to back", [m.COHERENT])
    settings = m.MonitorSettings(threshold=40, width_min=20, width_max=200, width=3, enable=0x5A5)
    run.write(m.MONITOR, [settings.word() | 0xF0 << 24 | 0xFFFF_F000 << 32])
    run.check("MONITOR fields written back", [m.MONITOR])
    run.write(m.ID, [0])
    run.write(m.SLOT_CYCLES, [0xFFFF])
    run.check("read-only and unlisted addresses", [m.ID, m.SLOT_CYCLES, 0x000E, 0x000F, 0x00FF, 0x0FFF, 0x3000])
    run.write_cut(m.COHERENT, 7, 40)
    run.check("write cut after 40 bits is dropped", [m.COHERENT])
    run.write_cut(m.COHERENT, 7, 63)
    run.check("write cut after 63 bits is dropped", [m.COHERENT])
    run.read_cut(m.MONITOR, 20)
    run.check("frame after a cut read", [m.MONITOR])
    run.command(0x03, 88)
    run.command(0x0A, 96)
    run.check("unknown commands are ignored", [m.COHERENT, m.MONITOR])
    run.check("register burst", list(range(m.ID, m.EPOCHS + 1)), {m.STATUS: 0x7})
    run.reset_in_write(m.COHERENT, 9, bit=50)
    run.check("write cut by rst_n is dropped", [m.COHERENT, m.MONITOR])
    run.write(m.COHERENT, [9])
    run.check("next complete frame is accepted", [m.COHERENT])
    run.write(m.MONITOR, [m.MonitorSettings(threshold=0).word()])
    run.setup(aid_all(rng, STRONG))
    run.write_arriving_at(next_epoch_tick(run) + 240, m.OFFSET, 0, "write OFFSET while A is not valid")
    run.check("offset written", [m.STATUS, m.OFFSET], {m.STATUS: 0x7})
    ticks = epochs(run, [], first=next_epoch_tick(run, 1))
    alarm_watch(run, 0)
    run.wait_tick(ticks[0] + 4 * m.BLOCK_SAMPLES)
    run.write(m.OFFSET, [2], "write OFFSET while A is valid")
    run.check("offset write pending", [m.STATUS, m.OFFSET], {m.STATUS: 0x7})
    ticks += epochs(run, [], first=ticks[0] + 9 * m.BLOCK_SAMPLES)
    run.wait_tick(results_tick(ticks[1]))
    run.check_results("alarm raised", [])
    run.alarm_pin()
    run.check("alarm event", [m.EVENTS])
    run.write(m.EVENTS, [3])
    run.check("EVENTS keeps bits written 0", [m.EVENTS])
    run.write(m.EVENTS, [4])
    run.check("EVENTS cleared by writing 1", [m.EVENTS])
    run.write(m.MONITOR, [m.MonitorSettings(threshold=0, enable=0).word()])
    ticks += epochs(run, [], first=ticks[1] + 9 * m.BLOCK_SAMPLES)
    run.wait_tick(results_tick(ticks[2]))
    run.check_results("alarm cleared", [])
    run.alarm_pin()
    run.check("events after the clear", [m.EVENTS])
    return run


def run_overrun():
    rng = np.random.default_rng(71)
    run = Run("overrun", "clk_core stopped until blocks are dropped, then l2_clk stopped and A measured again",
              STRONG)
    alarm_watch(run, 1)
    run.setup(aid_all(rng, STRONG), coherent=3)
    ticks = epochs(run, [9])
    paused = first_block(run, ticks[1])
    resume = run.l1_origin + m.BLOCK_SAMPLES * (paused + 4) + 64 + 3
    run.wait_tick(int(nominal_start(run, paused)) + 257)
    run.core_pause(round((resume - run.ps_tick(run.now)) * TICK_PS / 1000))
    run.wait_tick(resume + m.BLOCK_SAMPLES)
    run.check("blocks dropped", [m.EVENTS, m.DROPPED])
    run.write(m.EVENTS, [1])
    run.check("dropped event cleared", [m.EVENTS, m.DROPPED])
    resume = run.band_stop(2, m.BLOCK_SAMPLES, wait=False)
    last = (resume - m.BLOCK_SAMPLES - 1 - nominal_start(run, 0)) // m.BLOCK_SAMPLES
    if nominal_start(run, last + 1) - (resume - m.BLOCK_SAMPLES) < 8:
        raise ScheduleError("overrun: l2_clk stops as a block starts")
    idle = nominal_start(run, last) + BLOCK_BUSY_TICKS + 2 + MARGIN_TICKS
    for satellite, arrival in ((0, idle), (6, idle + 200)):
        words = aided(rng, STRONG.tau + 2, STRONG.f1, STRONG.f2, count=2)
        run.write_arriving_at(arrival, m.state_address(satellite, 1), words.word1(),
                              f"reseed satellite {satellite} while blocks wait for l2_clk, after its read-ahead")
    run.wait_tick(max(resume, int(run.ps_tick(run.now)) + 1))
    run.write(m.CONTROL, [0x10])
    run.check("measurement requested", [m.CONTROL, m.STATUS], {m.STATUS: 0x7})
    run.wait_tick(int(run.ps_tick(run.now)) + m.BLOCK_SAMPLES)
    run.check("no block dropped after the l2_clk stop", [m.DROPPED])
    alarm_watch(run, 0)
    ticks += epochs(run, [], first=ticks[1] + 12 * m.BLOCK_SAMPLES)
    run.wait_tick(results_tick(ticks[2]))
    run.check("measurement taken", [m.CONTROL, m.STATUS, m.OFFSET], {m.STATUS: 0x5})
    ticks += epochs(run, [], first=ticks[2] + 9 * m.BLOCK_SAMPLES)
    run.wait_tick(results_tick(ticks[3]))
    run.check("new offset applied", [m.STATUS, m.OFFSET], {m.STATUS: 0x5})
    ticks += epochs(run, [], first=ticks[3] + 9 * m.BLOCK_SAMPLES)
    run.wait_tick(results_tick(ticks[4]))
    run.check_results("epoch after the new offset", [(4, around(0))])
    run.check("counters", [m.DROPPED, m.EPOCHS])
    run.wait_tick(next_epoch_tick(run))
    run.bands_off()
    run.wait_ns(30000)
    for satellite in (0, 6, 1):
        run.check(f"state of satellite {satellite}", [m.state_address(satellite, w) for w in range(4)])
    return run


def run_reset_core():
    rng = np.random.default_rng(81)
    run = Run("reset_core", "core reset alone in mid-traffic", WHOLE)
    satellites = aid_all(rng, WHOLE)
    alarm_watch(run, 1)
    run.setup(satellites, coherent=3)
    first = epochs(run, [])[0]
    run.wait_tick(first + 3 * m.BLOCK_SAMPLES)
    run.check("traffic", [m.STATUS], {m.STATUS: 0x3})
    run.write(m.CONTROL, [1])
    run.write(m.state_address(0, 0), [0x5555_5555_5555_5555])
    run.check("during the core reset", [m.CONTROL, m.STATUS, m.state_address(0, 0), m.state_address(0, 2),
                                         m.snapshot_address(0, 0), m.PEAK], {m.STATUS: 0x7, m.PEAK: 1 << 34})
    run.write(m.CONTROL, [0])
    run.check("first access after the core reset", [m.state_address(0, w) for w in range(4)])
    results(run, "after the core reset", [(1, around(0, 2)), (7, around(0, 2))], setup=satellites)
    run.check("events", [m.EVENTS])
    run.faults = ENGINE_FAULTS
    faulted_self_test(run, 1, "engines' run with faulted memories")
    kind, start = bist_run(run, 1, "engines' run with faulted memories")
    bist_abort(run, kind, start, HOLD | 1, 1800, "core reset after the failed accumulator's test")
    run.write(m.CONTROL, [HOLD], "release the core reset")
    run.check("aborted run: the failed accumulator keeps its result", [m.STATUS] + BIST_REGISTERS + BIST_RESULTS,
              SELF_TEST_STATUS)
    return run


def reset_band(run, band):
    rng = np.random.default_rng(90 + band)
    alarm_watch(run, 1)
    run.setup(aid_all(rng, WHOLE), coherent=3)
    first = epochs(run, [])[0]
    run.write_arriving_at(first + 600, m.OFFSET, 5, "write OFFSET while A is valid")
    run.check("offset write pending before the reset", [m.STATUS], {m.STATUS: 0x7})
    bit = 2 << (band - 1)
    base = first + 2 * m.BLOCK_SAMPLES
    for phase in range(8):
        run.write_arriving_at(base + 1300 * bool(phase) + 400 * phase + phase * 9 / 8, m.CONTROL, bit,
                              f"L{band} reset, phase {phase}")
        if phase == 0:
            run.check(f"during the L{band} reset", [m.CONTROL, m.STATUS, m.L1_STAMP, m.L2_STAMP], {m.STATUS: 0x7})
        run.write(m.CONTROL, [0])
        if phase == 0:
            run.check(f"after the L{band} reset", [m.CONTROL, m.STATUS, m.L1_STAMP, m.L2_STAMP], {m.STATUS: 0x7})
    missed = next_epoch_tick(run)
    run.wait_tick(missed - 8)
    resume = run.band_stop(band, 64, wait=False)
    run.epoch(missed)
    run.wait_tick(resume)
    if band == 1:
        run.l1_origin += 64          # the blocks move with the L1 samples
    run.check(f"epoch missed by l{band}_clk takes no offset", [m.CONTROL, m.STATUS], {m.STATUS: 0x7})
    results(run, f"after the L{band} resets", [(2, around(0, 2)), (8, around(0, 2))],
            first=epoch_tick_after(run, missed + 9 * m.BLOCK_SAMPLES))
    run.stamps(0)


def run_reset_bands():
    run = Run("reset_bands", "L1 reset alone in mid-traffic at each phase of an L1 word, then all three soft resets, "
              "then the same for L2", WHOLE)
    reset_band(run, 1)
    run.write(m.CONTROL, [7], "core and band resets between the two sequences")
    run.write(m.CONTROL, [0])
    run.check("restart between the sequences", [m.CONTROL, m.STATUS], {m.STATUS: 0x7})
    reset_band(run, 2)
    return run


def run_reset_pin():
    rng = np.random.default_rng(101)
    run = Run("reset_pin", "clk_core held through the first reset, then rst_n in each core cycle of a register "
              "read and write, and in mid-traffic", WHOLE, first_frame_ns=0)
    run.core_after_reset = True
    alarm_watch(run, 1)
    run.write(m.COHERENT, [6])
    for cycles in range(25):
        run.reset_in_read(m.COHERENT, cycles)
        run.check(f"first access after rst_n {cycles} cycles into a read", [m.ID])
    run.check("register after the read sweep", [m.COHERENT])
    for cycles in range(6):
        run.write(m.COHERENT, [6])
        run.reset_in_write(m.COHERENT, 7, bit=87, cycles=cycles)
        run.check(f"first access after rst_n {cycles} cycles after a write", [m.COHERENT])
    first = epochs(run, [])[0]
    run.wait_tick(first + 3 * m.BLOCK_SAMPLES)
    run.check("traffic", [m.STATUS], {m.STATUS: 0x3})
    run.write(m.CONTROL, [7])
    run.check("during the three soft resets", [m.CONTROL, m.STATUS, m.state_address(5, 1), m.snapshot_address(5, 0)],
              {m.STATUS: 0x7})
    run.pin_reset()
    run.check("first access after rst_n with the soft resets held", [m.ID, m.CONTROL, m.STATUS], {m.STATUS: 0x7})
    results(run, "after rst_n", [(0, around(0, 2)), (11, around(0, 2))], setup=aid_all(rng, WHOLE))
    run.check("counters", [m.DROPPED, m.EPOCHS, m.EVENTS])
    return run


def run_saturation():
    stream = CLEAN

    def clean(offset, seed_p1=0, seed_p2=0, rate=0, fraction=0x80):
        return m.HostWords(rate=rate, seed_p1=seed_p1, seed_p2=seed_p2,
                           seed_delay=m.HostWords.seed_for_delay(stream.tau + offset, fraction), count=1)

    satellites = [clean(0), clean(0, seed_p2=0x2000), clean(-2, rate=0x0625, fraction=0xF0),
                  clean(3, rate=-0x0A63, fraction=0x10), clean(1, 0x6000, 0x6000), clean(-1, 0xE000, 0xE000),
                  clean(2), clean(0, 0x4000, 0x4000), clean(-4, rate=0x3A45, fraction=0x20),
                  clean(-3, 0x8000, 0xA000), clean(0, 0x2000, 0x2000), clean(5, rate=-0x01E5)]
    run = Run("saturation", "lag sums into saturation over a thirty-block coherent interval, snapshot reads "
              "inside the swap copy, delay rates across sample boundaries and a core reset in mid-slot", stream)
    alarm_watch(run, 1)
    run.write(m.COHERENT, [30])
    first = epochs(run, [])[0]
    run.write_arriving_at(nominal_start(run, first_block(run, first) + 2) + 2.5 * SLOT_MIN / CYCLES_PER_TICK,
                          m.CONTROL, 1, "core reset in the middle of slot 2")
    run.write(m.CONTROL, [0])
    run.setup(satellites)
    ticks = epochs(run, [9])
    run.wait_tick(results_tick(ticks[1]))
    run.check("first epoch, shorter than the coherent interval",
              [m.snapshot_address(s, lane) for s in (0, 6) for lane in around(-2, 2)])
    alarm_watch(run, 0)
    ticks += epochs(run, [], first=ticks[1] + 32 * m.BLOCK_SAMPLES)
    run.wait_tick(results_tick(ticks[2]))
    run.check_results("saturated epoch", [(0, around(0, 2)), (1, around(0, 2)), (6, around(2, 2)), (7, around(0, 2))])
    run.alarm_pin()

    # Each epoch now spans two periods of the stream, so a swap finds every snapshot word of the
    # zero-rate satellites as it writes it, and a read during the copy has one answer. The copies
    # take every other cycle, and the two reads lie an odd number of cycles apart, so one of them
    # meets a copy whichever parity the copies have.
    ticks += epochs(run, [], first=ticks[2] + 32 * m.BLOCK_SAMPLES)
    swap = int(np.ceil((ticks[3] - nominal_start(run, 0)) / m.BLOCK_SAMPLES))
    start = run.core_cycle(run.tick_ps(nominal_start(run, swap)))
    first_copy = start + COPY_FIRST_CYCLES + COPY_CYCLES // 2
    later_copy = first_copy + 2 * (3 * SWAP_SLOT_CYCLES // 2) + 1
    run.check_requested_at("snapshot read inside the copy of slot 0", m.snapshot_address(0, m.HALF_LAGS), first_copy)
    run.check_requested_at("snapshot read inside the copy of slot 3",
                           m.snapshot_address(0, m.HALF_LAGS - 1), later_copy)
    run.wait_tick(max(results_tick(ticks[3]), int(run.ps_tick(run.now)) + 1))
    run.check("peaks after the next epoch", [m.PEAK, m.PEAK + 1, m.PEAK + 6, m.ALARM])
    run.wait_tick(next_epoch_tick(run))
    run.bands_off()
    run.wait_ns(30000)
    for satellite in (2, 3, 8, 11):
        run.check(f"state of satellite {satellite}", [m.state_address(satellite, w) for w in range(4)])
    run.check("counters", [m.DROPPED, m.EPOCHS, m.EVENTS])
    return run


# MEMORY SELF-TEST RUNS
HOLD = m.CONTROL_HOLD
BIST_REGISTERS = [m.BIST, m.BIST_CYCLES]
BIST_RESULTS = [m.BIST_RESULT + index for index in range(len(m.MEMORIES))]
SELF_TEST_STATUS = {m.STATUS: 0x1F}


def bist_run(run, value, label, checks_during=(), refuse_during=None):
    """A taken start, reads while the run is busy, and the wait for its end."""
    kind = 0 if value & 1 else 1
    start = run.write_arrival()
    run.bist_start(value, f"start the {label}")
    for check_label, addresses, masks in checks_during:
        run.check(check_label, addresses, masks)
    if refuse_during is not None:
        run.bist_start(refuse_during, "start again while the run is busy")
        run.check("second start refused as busy", [m.BIST])
    return kind, start


def bist_end(run, kind, start, fills=None):
    least, most = bist_bounds(kind, fills, m.parse_faults(run.faults))[-1]
    run.bist_wait(1 << kind, start, least, most)


def bist_abort(run, kind, start, control, cycles, label):
    """A CONTROL write aimed to take effect the given core cycles after a run's start."""
    arrival = start + cycles / CYCLES_PER_TICK
    run.write_arriving_at(arrival, m.CONTROL, control, label)
    run.bist_wait(1 << kind, start, 0, 0, aborted_after=round((arrival - start) * CYCLES_PER_TICK))


def bands_restart(run, control):
    """Both bands reset from CONTROL, so that their starts are known again."""
    run.write(m.CONTROL, [control | 6], "reset both bands")
    run.write(m.CONTROL, [control], "release both bands")


PEAK_OFFSETS = [0, -m.HALF_LAGS, m.HALF_LAGS - 1, 1, 2, 3, 4, 5, 6, -3, -9, 9]


def peaks_after(run, rng, label):
    """A full run on the strong stream after a restart: results invalid after the first swap block, then
    every satellite's peak at its programmed lag after the second."""
    satellites = aid_all(rng, STRONG, PEAK_OFFSETS)
    alarm_watch(run, 1)
    run.setup(satellites, coherent=9)
    ticks = epochs(run, [9])
    run.wait_tick(results_tick(ticks[1]))
    run.check(f"{label}: results invalid after the first swap block", [m.STATUS, m.PEAK], {m.STATUS: 0x1F, m.PEAK: 1 << 34})
    ticks += epochs(run, [], first=ticks[1] + 9 * m.BLOCK_SAMPLES)
    alarm_watch(run, 0)
    run.wait_tick(results_tick(ticks[2]))
    run.check_results(label, [(0, around(0)), (1, range(0, 5)), (2, range(m.LAGS - 5, m.LAGS)), (8, around(6))])
    run.alarm_pin()
    return ticks


def fault_result(memory, text, fill_runs=(True, True)):
    """Expected BIST_RESULT of a memory in a run with the given +sram_fault text. The result of a faulted
    memory must not depend on the words that operation left in it."""
    faults = m.parse_faults(text).get(memory, ())
    width = m.MEMORIES[memory][2]
    fills = (0, ALL, 0x5A5A5A5A5A5A5A5A) if faults else (0,)
    outcomes = {m.memory_test(memory, faults, fill=fill & ((1 << width) - 1), fill_runs=fill_runs) for fill in fills}
    if len(outcomes) != 1:
        raise ScheduleError(f"faults {faults} in memory {memory} depend on the start contents")
    outcome = outcomes.pop()
    if faults and not outcome & m.RESULT_FAIL:
        raise ScheduleError(f"faults {faults} in memory {memory} are not found by the self-test")
    return outcome


# Faults that the SRAM models take from +sram_fault, in runs that end with a self-test of the faulted
# memories. Engine faults lie in words that operation never uses (accumulator and snapshot words from
# SLOTS * LAGS on), and a buffer's fault holds a pin of port B, which only the self-test writes, so the
# run's other checks are unchanged.
# In engine 0's accumulator, bit 42 (binary 101010) of word 200 is stuck at 1: the failing bit number has
# bit 5 set, and within its byte bit 0 clear and bit 1 set. In engine 0's snapshot, a rise of word 201
# bit 12 sets word 180 bit 21 to 1; only pass 4, which runs down, finds it, and with pass 4 run up pass 9
# finds it instead.
ENGINE_FAULTS = "stuck:0:200:42:1,coupling:1:201:12:1:180:21"
# The byte search finds the lowest failing bit of each byte through a chain of selects. Bit 54 of engine 0's
# state memory, and bits 22 and 62 of engine 1's accumulator and snapshot, are each bit 6 (binary 110) of
# their byte, so a select below them that loses or gains a bit of the search shows, in three more bytes. The
# state words from 4 * SLOTS on are never used by operation.
MORE_ENGINE_FAULTS = "stuck:2:40:54:1,stuck:3:150:22:1,stuck:4:170:62:1"
# Port B's write data bit 26 of the L1 buffer held at 1 fails the March at word 0, where the checkerboard
# writes it 0. Bit 26 is bit 2 (binary 010) of its byte.
BUFFER_FAULTS = "data_pin:6:B:26:1"
DOWN_ONLY = (1, 4)            # memory and pass of the fault that only a descending element finds


def check_down_only():
    faults = m.parse_faults(ENGINE_FAULTS)[DOWN_ONLY[0]]
    found = m.memory_test(DOWN_ONLY[0], faults)
    upward = m.memory_test(DOWN_ONLY[0], faults, upward=(4, 10))
    if found >> 25 != DOWN_ONLY[1] or upward == found:
        raise ScheduleError(f"coupling fault found in pass {found >> 25}, and with passes 4 and 10 run up as "
                            f"{upward:08x} against {found:08x}")


def faulted_self_test(run, value, label):
    """A self-test at the end of a run, with the memories that the run's +sram_fault names failing."""
    run.write(m.CONTROL, [HOLD], f"hold for the {label}")
    run.wait_tick(int(run.ps_tick(run.now) + BLOCK_BUSY_TICKS) + MARGIN_TICKS)
    kind, start = bist_run(run, value, label)
    bist_end(run, kind, start)
    run.check(f"{label}: results", [m.STATUS] + BIST_REGISTERS + BIST_RESULTS, SELF_TEST_STATUS)


def bist_passes(run):
    rng = np.random.default_rng(111)
    alarm_watch(run, 1)
    run.check("self-test registers after reset", [m.CONTROL, m.STATUS] + BIST_REGISTERS + BIST_RESULTS,
              SELF_TEST_STATUS)
    run.bist_start(1, "start the engines' run without hold")
    run.check("refused as not held", [m.BIST])
    run.write(m.CONTROL, [HOLD | 1], "hold and core reset")
    run.bist_start(2, "start the buffers' run in a core reset")
    run.check("refused as in reset", [m.CONTROL, m.BIST])
    run.write(m.CONTROL, [HOLD], "release the core reset, keep hold")
    run.bist_start(3, "start both runs at once")
    run.check("refused as busy", [m.BIST])
    satellites = aid_all(rng, STRONG, PEAK_OFFSETS)
    run.setup(satellites)
    epochs(run, [])
    run.check("A measured while held", [m.STATUS, m.OFFSET, m.BLOCK] + [m.state_address(0, w) for w in range(2)],
              {m.STATUS: 0x1F})
    kind, start = bist_run(run, 1, "engines' run", checks_during=[
        ("engines' run busy", [m.STATUS], SELF_TEST_STATUS),
        ("state and snapshot read zero while busy", [m.state_address(6, 0), m.state_address(6, 1),
                                                     m.snapshot_address(0, m.HALF_LAGS)], {}),
        ("registers read as before while busy", [m.ID, m.CONTROL], {})],
        refuse_during=2)
    bist_end(run, kind, start)
    run.check("engines' results", [m.STATUS] + BIST_REGISTERS + BIST_RESULTS, SELF_TEST_STATUS)
    run.check("state cleared by the restart", [m.state_address(0, w) for w in range(4)] + [m.EVENTS])
    run.check("snapshot words as the passing test left them",
              [m.SNAPSHOT + 256 * engine + word for engine in range(2) for word in (0, 63, 64, 255)])
    kind, start = bist_run(run, 2, "buffers' run", checks_during=[
        ("buffers' run busy", [m.STATUS, m.BIST, m.L1_STAMP, m.L2_STAMP], SELF_TEST_STATUS)])
    bist_end(run, kind, start)
    run.check("buffers' results, engines' results kept", [m.STATUS] + BIST_REGISTERS + BIST_RESULTS, SELF_TEST_STATUS)
    epochs(run, [])
    run.check("A measured again after the buffers' run", [m.CONTROL, m.STATUS, m.OFFSET], SELF_TEST_STATUS)
    bands_restart(run, HOLD)
    run.write(m.CONTROL, [0], "release hold")
    peaks_after(run, rng, "after both runs")
    run.check("counters", [m.DROPPED, m.EVENTS, m.EPOCHS] + BIST_RESULTS)


# Aims into the last slot of a held block, in core cycles from its start. The blocks of these runs take
# about 551 cycles a slot, so the last slot starts near cycle 2,755, and no block ends before cycle 3,072.
LAST_SLOT_READ = 2947
LAST_SLOT_START = 3024


def bist_modes(run):
    rng = np.random.default_rng(121)
    alarm_watch(run, 1)
    run.setup(aid_all(rng, STRONG, PEAK_OFFSETS))
    first = epochs(run, [])[0]
    k = first_block(run, first) + 2
    run.write_arriving_at(nominal_start(run, k) + 20, m.CONTROL, HOLD, f"hold just after block {k} starts")
    run.bist_start(1, "start the engines' run while the block runs")
    start = run.core_cycle(run.tick_ps(nominal_start(run, k)))
    run.check_taken_at("running in the held block's last slot", m.STATUS, start + LAST_SLOT_READ, SELF_TEST_STATUS)
    run.check("refused as running", [m.BIST])
    run.wait_tick(int(nominal_start(run, k + 2)) + MARGIN_TICKS)
    run.check("held: the block ended and no other started", [m.STATUS, m.BLOCK, m.DROPPED], SELF_TEST_STATUS)
    run.write_arriving_at(nominal_start(run, k + 4) + m.BLOCK_SAMPLES // 2, m.CONTROL, 0, "release hold")
    ticks = epochs(run, [], first=epoch_tick_after(run, run.ps_tick(run.now) + 3 * m.BLOCK_SAMPLES))
    run.wait_tick(results_tick(ticks[0]))
    run.check("first swap block after the hold, results invalid", [m.STATUS, m.PEAK, m.DROPPED],
              {m.STATUS: 0x1F, m.PEAK: 1 << 34})

    k = int(np.ceil((run.write_arrival() - 20 - nominal_start(run, 0)) / m.BLOCK_SAMPLES))
    run.write_arriving_at(nominal_start(run, k) + 20, m.CONTROL, HOLD, f"hold just after block {k} starts")
    run.write_arriving_at(nominal_start(run, k) + LAST_SLOT_START / CYCLES_PER_TICK, m.BIST, 1,
                          "start the engines' run in the held block's last slot")
    run.check("refused as running in the last slot", [m.BIST])
    run.wait_tick(max(int(nominal_start(run, k) + BLOCK_BUSY_TICKS) + MARGIN_TICKS, int(run.ps_tick(run.now)) + 1))
    run.check("held: the block ended", [m.STATUS], SELF_TEST_STATUS)
    kind, start = bist_run(run, 1, "engines' run")
    bist_abort(run, kind, start, HOLD | 1, 15136, "core reset in the state memories' test")
    run.write(m.CONTROL, [HOLD], "release the core reset")
    run.check("engines' run aborted by a core reset", [m.STATUS] + BIST_REGISTERS + BIST_RESULTS, SELF_TEST_STATUS)

    kind, start = bist_run(run, 2, "buffers' run")
    least, most = bist_bounds(1)[0]
    bist_abort(run, kind, start, 0, most + 1000, "release hold after the L1 buffer's test")
    run.check("buffers' run aborted by hold released", [m.CONTROL, m.STATUS] + BIST_REGISTERS + BIST_RESULTS,
              SELF_TEST_STATUS)
    bands_restart(run, HOLD)
    epochs(run, [])
    run.check("A measured after the aborted buffers' run", [m.STATUS, m.OFFSET], SELF_TEST_STATUS)

    kind, start = bist_run(run, 1, "engines' run")
    bist_abort(run, kind, start, 0, 8668, "release hold in the snapshots' test")
    run.check("engines' run aborted by hold released", [m.CONTROL, m.STATUS] + BIST_REGISTERS + BIST_RESULTS,
              SELF_TEST_STATUS)

    run.write(m.CONTROL, [HOLD], "hold")
    fills = (0, 2)
    span = bist_bounds(1, fills)[-1][1] / CYCLES_PER_TICK
    resume = run.band_stop(1, int(span) + 800, wait=False)
    kind, start = bist_run(run, 2, "buffers' run with l1_clk stopped")
    bist_end(run, kind, start, fills)
    run.check("L1 buffer not run, L2 buffer passed", [m.STATUS] + BIST_REGISTERS + BIST_RESULTS, SELF_TEST_STATUS)
    run.wait_tick(max(resume, int(run.ps_tick(run.now))) + MARGIN_TICKS)
    bands_restart(run, HOLD)
    run.write(m.CONTROL, [0], "release hold")
    peaks_after(run, rng, "after the aborted runs")
    run.check("counters", [m.DROPPED, m.EVENTS] + BIST_RESULTS)


def test_mode_sequence(run, rng, kept):
    """Scan patterns after a measurement, with an epoch and rst_n pulsed in capture, then the snapshot words
    kept, and a full measurement again."""
    alarm_watch(run, 0)
    run.test_mode(160, 64, 2, 150)
    run.check("registers after test mode", [m.ID, m.CONTROL, m.STATUS, m.COHERENT, m.MONITOR, m.EVENTS, m.BIST],
              SELF_TEST_STATUS)
    run.check("snapshot kept through test mode", kept)
    results(run, "after test mode", [(0, around(0)), (2, range(m.LAGS - 5, m.LAGS))],
            setup=aid_all(rng, STRONG, PEAK_OFFSETS), coherent=9)


def run_bist():
    run = Run("bist", "self-test of all eight memories with both band clocks running, refused starts, reads while "
              "busy and the restart after each run, then hold during traffic, runs aborted by a core reset and by "
              "hold released, a buffers' run with l1_clk stopped, and a full run after each part", STRONG)
    bist_passes(run)
    run.write(m.CONTROL, [HOLD], "hold before the second part")
    run.wait_tick(int(run.ps_tick(run.now) + BLOCK_BUSY_TICKS) + MARGIN_TICKS)
    run.write(m.CONTROL, [HOLD | 7], "core and band resets between the parts")
    run.write(m.CONTROL, [0])
    run.check("restart between the parts", [m.CONTROL, m.STATUS, m.BIST], SELF_TEST_STATUS)
    bist_modes(run)
    return run


# FAULT INJECTION
# Faults that the fault bench puts into the kit's SRAM models, one a memory in each run. Cell faults are
# deposited into the model's array after every clock edge, pin faults are forced on the macro's pins.
FAULT_KINDS = ("stuck", "transition", "alias", "coupling", "mask_pin", "data_pin", "address_pin")


def fault(kind, port="A", address=0, bit=0, value=0, other=0, other_bit=0):
    return {"kind": kind, "port": port, "address": address, "bit": bit, "value": value, "other": other,
            "other_bit": other_bit}


FAULT_RUNS = [
    (0, {0: fault("data_pin", bit=17, value=0),
         1: fault("stuck", address=77, bit=40, value=1),
         2: fault("address_pin", bit=3, value=1),
         3: fault("transition", address=200, bit=4, value=1),
         4: fault("alias", address=18, other=147),
         5: fault("mask_pin", bit=9, value=1)}),
    (0, {0: fault("coupling", address=100, bit=12, other=99, other_bit=30, value=1),
         1: fault("mask_pin", bit=20, value=0),
         2: fault("stuck", address=63, bit=63, value=0),
         3: fault("address_pin", bit=7, value=0),
         4: fault("data_pin", bit=0, value=1),
         5: fault("transition", address=31, bit=2, value=0)}),
    (1, {6: fault("data_pin", port="A", bit=5, value=0),
         7: fault("stuck", address=33, bit=7, value=1)}),
    (1, {6: fault("address_pin", port="B", bit=1, value=1),
         7: fault("address_pin", port="A", bit=6, value=0)}),
    (1, {6: fault("data_pin", port="B", bit=30, value=0),
         7: fault("mask_pin", port="B", bit=3, value=1)}),
    (1, {6: fault("alias", address=5, other=250),
         7: fault("transition", address=128, bit=30, value=1)}),
    (1, {6: fault("coupling", address=60, bit=8, other=20, other_bit=21, value=1),
         7: fault("mask_pin", port="A", bit=12, value=0)}),
    (0, {0: fault("mask_pin", bit=8, value=1),
         2: fault("alias", address=9, other=41),
         4: fault("mask_pin", bit=62, value=1),
         5: fault("coupling", address=20, bit=5, other=19, other_bit=44, value=1)}),
    (0, {2: fault("data_pin", bit=33, value=1),
         3: fault("coupling", address=7, bit=50, other=200, other_bit=1, value=0),
         5: fault("mask_pin", bit=14, value=1)}),
    (1, {6: fault("mask_pin", port="B", bit=6, value=1),
         7: fault("data_pin", port="B", bit=17, value=1)}),
    # Both accumulators fail in the upper half of a word, so that every bit of the failing bit number's
    # register is seen at 1 in an accumulator's result too.
    (0, {0: fault("stuck", address=150, bit=42, value=0),
         3: fault("stuck", address=9, bit=37, value=1)}),
]


def fault_expectation(memory, spec):
    """Expected BIST_RESULT of a faulted memory. The bench clears an engine's memories before a run, but the
    bands write the buffers until the run starts, so a buffer's result must not depend on its contents."""
    words, width = m.MEMORIES[memory][1:]
    fills = (0, (1 << width) - 1, 0x5A5A5A5A5A5A5A5A & ((1 << width) - 1)) if memory in m.BUFFER_MEMORIES else (0,)
    outcomes = {m.memory_test(memory, [spec], fill=fill) for fill in fills}
    if len(outcomes) != 1:
        raise ScheduleError(f"fault {spec} in memory {memory} depends on the start contents")
    outcome = outcomes.pop()
    if not outcome & m.RESULT_FAIL:
        raise ScheduleError(f"fault {spec} in memory {memory} is not found by the self-test")
    return outcome


def write_fault_case(path):
    lines = ["// Generated by tests/cases/generate.py from the reference model; do not edit.",
             "// fault runs: kind and fault count, a word a fault, then each memory's expected result and mask",
             f"{len(FAULT_RUNS):016x}  // runs"]
    for kind, faults in FAULT_RUNS:
        memories = m.ENGINE_MEMORIES if kind == 0 else m.BUFFER_MEMORIES
        lines.append(f"{kind | len(faults) << 8:016x}  // {'engines' if kind == 0 else 'buffers'}' run")
        for memory, spec in faults.items():
            word = (FAULT_KINDS.index(spec["kind"]) + 1 | memory << 8 | (spec["port"] == "B") << 16
                    | spec["value"] << 17 | spec["bit"] << 24 | spec["address"] << 32 | spec["other"] << 40
                    | spec["other_bit"] << 48)
            lines.append(f"{word:016x}  // memory {memory}: {spec['kind']} {spec}")
        for memory in memories:
            expected = fault_expectation(memory, faults[memory]) if memory in faults else m.result_word("pass")
            mask = m.RESULT_ALL if expected & m.RESULT_FAIL else m.RESULT_FLAGS
            lines.append(f"{expected:016x} {mask:016x}  // memory {memory} {m.MEMORIES[memory][0]}")
    path.write_text("\n".join(lines) + "\n")


RUNS = {"workload": run_workload, "peaks": run_peaks, "late_l2": run_late_l2, "epoch_phase": run_epoch_phase,
        "reseed": run_reseed, "spi": run_spi, "overrun": run_overrun, "reset_core": run_reset_core,
        "reset_bands": run_reset_bands, "reset_pin": run_reset_pin, "saturation": run_saturation, "bist": run_bist}


def check_plusargs(run):
    """Each design's bench runs a case with the memory faults that its header records."""
    entry = f"+test={run.name}" + (f" +sram_fault={run.faults}" if run.faults else "")
    for design in sorted((ROOT / "designs").glob("*.json")):
        runs = [plusargs for plusargs in json.loads(design.read_text())["bench"]["plusargs"]
                if plusargs.split()[0] == f"+test={run.name}"]
        if runs != [entry]:
            raise ScheduleError(f"{design.name} runs {runs}, and the case file wants {entry!r}")


def main():
    parser = argparse.ArgumentParser(description="Write the bench's case files from the reference model.")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", type=Path, default=HERE)
    arguments = parser.parse_args()
    check_down_only()
    for stream in STREAMS:
        write_stream(stream, arguments.out / f"stream_{stream.name}.hex")
    write_fault_case(arguments.out / "bist_faults.hex")
    total = 0
    for name in arguments.runs:
        run = RUNS[name]()
        check_plusargs(run)
        simulated_ns, entries = write_case(run, arguments.out / f"{name}.hex")
        total += simulated_ns
        print(f"{name:12s} {simulated_ns / 1e6:6.3f} ms simulated, {entries:4d} checked words")
    print(f"{'total':12s} {total / 1e6:6.3f} ms simulated")


if __name__ == "__main__":
    main()
