import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np


def package_sizes(path):
    """Integer localparams of the RTL package."""
    text = Path(path).read_text()
    return {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "sqm_pkg.sv"
SIZES = package_sizes(PACKAGE)

# SIZES
LAGS = SIZES["LAGS"]
HALF_LAGS = LAGS // 2
SLOTS = 6
SATELLITES = 2 * SLOTS
BLOCK_SAMPLES = 512
RING_WORDS = 256
SAMPLES_PER_WORD = 8
L2_WINDOW = BLOCK_SAMPLES + LAGS - 1

# WIDTHS
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
DELAY_BITS = 26
DELAY_FRACTION_BITS = 16
DELAY_LIMIT = 256
LANE_BITS = 16
COHERENT_BITS = 20
NONCOHERENT_BITS = 24
POWER_SHIFT = 12
COUNT_MASK = (1 << 32) - 1

# REGISTER ADDRESSES
ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
OFFSET = 0x0003
COHERENT = 0x0004
MONITOR = 0x0005
ALARM = 0x0006
EVENTS = 0x0007
DROPPED = 0x0008
SLOT_CYCLES = 0x0009
BLOCK = 0x000A
L1_STAMP = 0x000B
L2_STAMP = 0x000C
EPOCHS = 0x000D
BIST = 0x000E
BIST_CYCLES = 0x000F
PEAK = 0x0010
BIST_RESULT = 0x0020
STATE = 0x1000
SNAPSHOT = 0x2000
ID_VALUE = (0x53514D31 << 32) | LAGS


def state_address(satellite, word):
    return STATE + 256 * (satellite // SLOTS) + 4 * (satellite % SLOTS) + word


def snapshot_address(satellite, lane):
    return SNAPSHOT + 256 * (satellite // SLOTS) + LAGS * (satellite % SLOTS) + lane


# SAMPLES
def decode_sample(nibble):
    i = (3 if nibble & 1 else 1) * (-1 if nibble & 2 else 1)
    q = (3 if nibble & 4 else 1) * (-1 if nibble & 8 else 1)
    return i, q


def encode_sample(i, q):
    return (abs(i) == 3) | ((i < 0) << 1) | ((abs(q) == 3) << 2) | ((q < 0) << 3)


def ring_location(n):
    """Ring word and lowest bit of sample n of a band."""
    return (n // SAMPLES_PER_WORD) % RING_WORDS, 4 * (n % SAMPLES_PER_WORD)


def pack_words(nibbles):
    nibbles = np.asarray(nibbles, dtype=np.int64)
    assert len(nibbles) % SAMPLES_PER_WORD == 0
    shifts = 4 * np.arange(SAMPLES_PER_WORD, dtype=np.int64)
    return (nibbles.reshape(-1, SAMPLES_PER_WORD) << shifts).sum(axis=1)


# WIPE-OFF
WIPE_COS = (2, 1, 0, -1, -2, -1, 0, 1)
WIPE_SIN = (0, 1, 2, 1, 0, -1, -2, -1)


def wipe(i, q, phase):
    p = (phase >> 21) & 7
    c, s = WIPE_COS[p], WIPE_SIN[p]
    return (i * c + q * s) >> 1, (q * c - i * s) >> 1


def _wipe_tables():
    wiped_i = np.zeros((16, 8), dtype=np.int64)
    wiped_q = np.zeros((16, 8), dtype=np.int64)
    for nibble in range(16):
        i, q = decode_sample(nibble)
        for p in range(8):
            wiped_i[nibble, p], wiped_q[nibble, p] = wipe(i, q, p << 21)
    return wiped_i, wiped_q


WIPED_I, WIPED_Q = _wipe_tables()


def wipe_stream(nibbles, phase, step):
    count = len(nibbles)
    phases = (phase + step * np.arange(count, dtype=np.int64)) & PHASE_MASK
    p = phases >> 21
    return WIPED_I[nibbles, p], WIPED_Q[nibbles, p]


# NUMBER FORMATS
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate_signed(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def steered_delay(delay):
    """Integer delay d of a 26-bit delay state, limited to the span."""
    return max(-DELAY_LIMIT, min(DELAY_LIMIT, signed(delay, DELAY_BITS) >> DELAY_FRACTION_BITS))


# STATE WORDS
@dataclass
class HostWords:
    f1: int = 0
    f2: int = 0
    rate: int = 0
    seed_p1: int = 0
    seed_p2: int = 0
    seed_delay: int = 0
    count: int = 0

    def word0(self):
        return (self.f1 & PHASE_MASK) | (self.f2 & PHASE_MASK) << 24 | (self.rate & 0xFFFF) << 48

    def word1(self):
        return ((self.seed_p1 & 0xFFFF) | (self.seed_p2 & 0xFFFF) << 16
                | (self.seed_delay & 0x3FFFF) << 32 | (self.count & 0xFF) << 56)

    @staticmethod
    def seed_for_delay(samples, fraction=0):
        """Delay seed field for a delay in samples plus fraction / 256."""
        return ((samples << 8) + fraction) & 0x3FFFF


HOST_WORD_MASKS = ((1 << 64) - 1, 0xFF03FFFFFFFFFFFF)


def host_fields(word0, word1):
    return HostWords(f1=word0 & PHASE_MASK, f2=(word0 >> 24) & PHASE_MASK, rate=signed(word0 >> 48, 16),
                     seed_p1=word1 & 0xFFFF, seed_p2=(word1 >> 16) & 0xFFFF,
                     seed_delay=(word1 >> 32) & 0x3FFFF, count=(word1 >> 56) & 0xFF)


def engine_words(p1, p2, echo, delay):
    return (p1 & PHASE_MASK) | (p2 & PHASE_MASK) << 24 | (echo & 0xFF) << 56, delay & ((1 << DELAY_BITS) - 1)


@dataclass
class SlotState:
    """What an engine works with in one slot, after its read-ahead."""
    f1: int
    f2: int
    rate: int
    p1: int
    p2: int
    delay: int
    echo: int
    reseeded: bool

    @property
    def steered(self):
        return steered_delay(self.delay)


def read_ahead(words):
    """Slot state from the four state words, with the reseed rule applied."""
    host = host_fields(words[0], words[1])
    p1 = words[2] & PHASE_MASK
    p2 = (words[2] >> 24) & PHASE_MASK
    echo = (words[2] >> 56) & 0xFF
    delay = words[3] & ((1 << DELAY_BITS) - 1)
    reseeded = host.count != echo
    if reseeded:
        p1 = host.seed_p1 << 8
        p2 = host.seed_p2 << 8
        delay = host.seed_delay << 8
        echo = host.count
    return SlotState(host.f1, host.f2, host.rate, p1, p2, delay, echo, reseeded)


def write_back(state, l2_phase_rule=None):
    """Engine words 2 and 3 after a slot."""
    limit = DELAY_LIMIT << DELAY_FRACTION_BITS
    next_delay = max(-limit, min(limit, signed(state.delay, DELAY_BITS) + state.rate))
    d = state.steered
    d_next = steered_delay(next_delay)
    p1 = (state.p1 + BLOCK_SAMPLES * state.f1) & PHASE_MASK
    steps = BLOCK_SAMPLES + d_next - d if l2_phase_rule is None else l2_phase_rule(d, d_next)
    p2 = (state.p2 + steps * state.f2) & PHASE_MASK
    return engine_words(p1, p2, state.echo, next_delay)


# LANES
def l2_window_start(k, offset, d):
    return BLOCK_SAMPLES * k + offset + d - HALF_LAGS + 1


def lane_sums(l1, l2, k, offset, state):
    """Lane sums (li, lq) of one slot; l1 and l2 map chip sample counts to sample nibbles."""
    d = state.steered
    first_l1 = BLOCK_SAMPLES * k
    first_l2 = l2_window_start(k, offset, d)
    w1i, w1q = wipe_stream(l1(first_l1, BLOCK_SAMPLES), state.p1, state.f1)
    w2i, w2q = wipe_stream(l2(first_l2, L2_WINDOW), state.p2, state.f2)
    windows_i = np.lib.stride_tricks.sliding_window_view(w2i, BLOCK_SAMPLES)[::-1]
    windows_q = np.lib.stride_tricks.sliding_window_view(w2q, BLOCK_SAMPLES)[::-1]
    li = windows_i @ w1i + windows_q @ w1q
    lq = windows_i @ w1q - windows_q @ w1i
    bound = 1 << (LANE_BITS - 1)
    assert np.all(np.abs(li) < bound) and np.all(np.abs(lq) < bound), "lane sum overflow"
    return li, lq


# LAG SUMS
def pack_lag(coherent_i, coherent_q, noncoherent):
    return ((coherent_i & 0xFFFFF) | (coherent_q & 0xFFFFF) << 20 | (noncoherent & 0xFFFFFF) << 40)


def unpack_lag(word):
    return signed(word, 20), signed(word >> 20, 20), (word >> 40) & 0xFFFFFF


def drain(stored, li, lq, fresh, swap, fold):
    """New accumulator word and the snapshot word (None when none is written)."""
    base = 0 if (fresh or swap) else stored
    base_i, base_q, base_noncoherent = unpack_lag(base)
    coherent_i = saturate_signed(base_i + li, COHERENT_BITS)
    coherent_q = saturate_signed(base_q + lq, COHERENT_BITS)
    noncoherent = base_noncoherent
    if fold:
        power = (coherent_i * coherent_i + coherent_q * coherent_q) >> POWER_SHIFT
        noncoherent = saturate_unsigned(base_noncoherent + power, NONCOHERENT_BITS)
        coherent_i = coherent_q = 0
    snapshot = stored if (swap and not fresh) else None
    return pack_lag(coherent_i, coherent_q, noncoherent), snapshot


# MONITOR
@dataclass
class MonitorSettings:
    threshold: int = 64
    width_min: int = 32
    width_max: int = 224
    width: int = 2
    enable: int = 0xFFF

    def word(self):
        return (self.threshold | self.width_min << 8 | self.width_max << 16 | self.width << 24
                | self.enable << 32)


@dataclass
class PeakResult:
    lane: int
    power: int
    symmetry_fail: bool
    width_fail: bool
    valid: bool = True

    def word(self):
        return (self.lane | self.power << 8 | self.symmetry_fail << 32 | self.width_fail << 33
                | self.valid << 34)


def peak_shape(noncoherent, settings):
    lane = max(range(LAGS), key=lambda j: (noncoherent[j], -j))
    power = noncoherent[lane]

    def at(j):
        return noncoherent[j] if 0 <= j < LAGS else 0

    early = at(lane - settings.width)
    late = at(lane + settings.width)
    symmetry_fail = abs(early - late) * 256 > settings.threshold * power
    width_fail = ((early + late) * 128 < settings.width_min * power
                  or (early + late) * 128 > settings.width_max * power)
    return PeakResult(lane, power, symmetry_fail, width_fail)


def alarm_word(peaks, settings):
    symmetry = sum(peak.symmetry_fail << s for s, peak in enumerate(peaks))
    width = sum(peak.width_fail << s for s, peak in enumerate(peaks))
    alarm = bool((symmetry | width) & settings.enable)
    return symmetry | width << 16 | alarm << 32


# CARRIER-PHASE CONTINUITY
def check_phase_continuity(history, offset):
    """Hold a satellite's slot history to continuous NCO stepping over each band's sample stream.

    history holds (k, state) for consecutive processed blocks since the last reseed. The phase of
    the first sample of every window must equal the first window's phase stepped over the samples
    in between, so the L1 phase moves 512 steps per block and the L2 phase 512 + d(k+1) - d(k).
    """
    k_first, first = history[0]
    l2_first = l2_window_start(k_first, offset, first.steered)
    for k, state in history[1:]:
        l1_steps = BLOCK_SAMPLES * (k - k_first)
        l2_steps = l2_window_start(k, offset, state.steered) - l2_first
        expected_p1 = (first.p1 + l1_steps * first.f1) & PHASE_MASK
        expected_p2 = (first.p2 + l2_steps * first.f2) & PHASE_MASK
        if state.p1 != expected_p1 or state.p2 != expected_p2:
            raise AssertionError(
                f"carrier phase not continuous at block {k}: P1 {state.p1:06x} against {expected_p1:06x}, "
                f"P2 {state.p2:06x} against {expected_p2:06x}")


# ENGINES AND SCHEDULE
class Chip:
    """Both engines, the block flags and the monitor, stepped one processed block at a time.

    The l1 and l2 callables return the nibbles of chip sample counts first .. first+count-1.
    A host write of a state word is applied with host_write() between slots, at the point where it
    reaches the state memory relative to the engines' read-aheads.
    """

    def __init__(self, l1, l2, offset, coherent=1, monitor=None, l2_phase_rule=None):
        self.l1 = l1
        self.l2 = l2
        self.offset = offset
        self.coherent = min(32, max(1, coherent))
        self.monitor = monitor or MonitorSettings()
        self.l2_phase_rule = l2_phase_rule
        self.state = [[0] * 64 for _ in range(2)]
        self.accumulator = [[0] * 256 for _ in range(2)]
        self.snapshot = [[0] * 256 for _ in range(2)]
        self.swaps = 0
        self.snapshot_valid = False
        self.interval_count = 0
        self.peaks = None
        self.alarm = None
        self.history = {s: [] for s in range(SATELLITES)}
        self.blocks = []
        self.pending_writes = []

    def restart(self):
        """A start after a reset that makes A invalid: results invalid until the second swap block."""
        self.swaps = 0
        self.snapshot_valid = False
        self.peaks = None
        self.alarm = None
        self.interval_count = 0

    def clear_state(self):
        self.state = [[0] * 64 for _ in range(2)]
        self.pending_writes = []
        self.history = {s: [] for s in range(SATELLITES)}

    def host_write(self, satellite, word, value):
        if word < 2:
            self.state[satellite // SLOTS][4 * (satellite % SLOTS) + word] = value & HOST_WORD_MASKS[word]

    def schedule_write(self, k, satellite, word, value, after_read_ahead):
        """A host write that reaches the state memory in block k before or after the satellite's read-ahead."""
        self.pending_writes.append((k, satellite, word, value, after_read_ahead))

    def words(self, satellite):
        engine, slot = divmod(satellite, SLOTS)
        return self.state[engine][4 * slot:4 * slot + 4]

    def run_block(self, k, fresh, swap):
        if fresh or swap:
            self.interval_count = 0
        self.interval_count += 1
        fold = self.interval_count == self.coherent
        if fold:
            self.interval_count = 0
        self.blocks.append((k, fresh, swap, fold))
        for slot in range(SLOTS):
            for engine in range(2):
                satellite = engine * SLOTS + slot
                self._apply_writes(k, satellite, after_read_ahead=False)
                state = read_ahead(self.words(satellite))
                self._apply_writes(k, satellite, after_read_ahead=True)
                if state.reseeded:
                    self.history[satellite] = []
                self.history[satellite].append((k, state))
                li, lq = lane_sums(self.l1, self.l2, k, self.offset, state)
                for lane in range(LAGS):
                    address = slot * LAGS + lane
                    stored = self.accumulator[engine][address]
                    new, copy = drain(stored, int(li[lane]), int(lq[lane]), fresh, swap, fold)
                    self.accumulator[engine][address] = new
                    if copy is not None:
                        self.snapshot[engine][address] = copy
                word2, word3 = write_back(state, self.l2_phase_rule)
                self.state[engine][4 * slot + 2] = word2
                self.state[engine][4 * slot + 3] = word3
        if swap and not fresh:
            self.swaps += 1
            if self.swaps >= 2:
                self.snapshot_valid = True
            if self.snapshot_valid:
                self._run_monitor()

    def _apply_writes(self, k, satellite, after_read_ahead):
        keep = []
        for write in self.pending_writes:
            wk, ws, word, value, after = write
            if ws == satellite and (wk < k or (wk == k and after == after_read_ahead)):
                self.host_write(ws, word, value)
            else:
                keep.append(write)
        self.pending_writes = keep

    def noncoherent(self, satellite):
        engine, slot = divmod(satellite, SLOTS)
        return [unpack_lag(self.snapshot[engine][slot * LAGS + lane])[2] for lane in range(LAGS)]

    def _run_monitor(self):
        self.peaks = [peak_shape(self.noncoherent(s), self.monitor) for s in range(SATELLITES)]
        self.alarm = alarm_word(self.peaks, self.monitor)

    def check_continuity(self):
        for satellite, history in self.history.items():
            run = []
            for k, state in history:
                if run and k != run[-1][0] + 1:
                    check_phase_continuity(run, self.offset)
                    run = []
                run.append((k, state))
            if len(run) > 1:
                check_phase_continuity(run, self.offset)


# MEMORY SELF-TEST
MEMORIES = (("engine 0 accumulator", 256, 64), ("engine 0 snapshot", 256, 64), ("engine 0 state", 64, 64),
            ("engine 1 accumulator", 256, 64), ("engine 1 snapshot", 256, 64), ("engine 1 state", 64, 64),
            ("L1 sample buffer", 256, 32), ("L2 sample buffer", 256, 32))
ENGINE_MEMORIES = (0, 1, 2, 3, 4, 5)
BUFFER_MEMORIES = (6, 7)
FILL_TIMEOUT_CYCLES = 16384

# CONTROL and BIST bits
CONTROL_HOLD = 1 << 5
CONTROL_RESETS = 0x7
STATUS_RUNNING = 1 << 3
STATUS_BIST_BUSY = 1 << 4
BIST_ENGINES_BUSY = 1 << 0
BIST_BUFFERS_BUSY = 1 << 1
BIST_REFUSED = 1 << 8
BIST_NOT_HELD = 1 << 9
BIST_RUNNING = 1 << 10
BIST_IN_RESET = 1 << 11
BIST_BUSY = 1 << 12

# BIST_RESULT fields
RESULT_DONE = 1 << 0
RESULT_PASS = 1 << 1
RESULT_FAIL = 1 << 2
RESULT_ABORTED = 1 << 3
RESULT_NOT_RUN = 1 << 4
RESULT_FLAGS = 0x1F
RESULT_ALL = 0x1F | 0xFF << 8 | 0x3F << 16 | 1 << 24 | 0xF << 25


def result_word(outcome, address=0, bit=0, port=0, march_pass=0):
    """BIST_RESULT value for an outcome of "pass", "fail", "aborted" or "not_run"."""
    flags = {"pass": RESULT_DONE | RESULT_PASS, "fail": RESULT_DONE | RESULT_FAIL,
             "aborted": RESULT_ABORTED, "not_run": RESULT_DONE | RESULT_NOT_RUN}[outcome]
    if outcome != "fail":
        return flags
    return flags | address << 8 | bit << 16 | port << 24 | march_pass << 25


def start_refusal(value, control, running, busy, cleared=True):
    """Reason bits of a refused BIST start, or 0 when the start is taken."""
    reasons = 0
    if not control & CONTROL_HOLD:
        reasons |= BIST_NOT_HELD
    if running:
        reasons |= BIST_RUNNING
    if control & CONTROL_RESETS or not cleared:
        reasons |= BIST_IN_RESET
    if busy or (value & 3) == 3:
        reasons |= BIST_BUSY
    return reasons | BIST_REFUSED if reasons else 0


def bit_masks(width):
    even = sum(1 << i for i in range(0, width, 2))
    return even, even << 1


def march(words, width, upward=()):
    """The March C- passes 0 to 15 as (pass, address, operation, data, mask); operation is "w" or "r".

    Passes listed in upward run up even where the algorithm runs them down, to show what a fault needs."""
    ones = (1 << width) - 1
    even, odd = bit_masks(width)
    up = range(words)
    down = range(words - 1, -1, -1)
    for base, background in ((0, lambda a: odd if a % 2 == 0 else even), (6, lambda a: 0)):
        steps = ((up, ((False, "w"),)), (up, ((False, "r"), (True, "w"))), (up, ((True, "r"), (False, "w"))),
                 (down, ((False, "r"), (True, "w"))), (down, ((True, "r"), (False, "w"))), (up, ((False, "r"),)))
        for number, (order, operations) in enumerate(steps):
            if base + number in upward:
                order = up
            for a in order:
                for inverted, operation in operations:
                    data = background(a) ^ (ones if inverted else 0)
                    yield base + number, a, operation, data, ones
    masked = ((12, ones, even, even), (13, 0, odd, even), (14, ones, odd, ones), (15, 0, even, odd))
    for number, data, mask, expected in masked:
        for a in up:
            yield number, a, "w", data, mask
            yield number, a, "r", expected, ones


def march_operations(words):
    """Operations of one memory's March, one a cycle at the full rate."""
    return 28 * words


class FaultyMemory:
    """A memory array with cell and pin faults, in the order a read and a write meet them.

    Cell faults act after each write, as the testbench applies them to the kit model's array:
    a blocked transition, two addresses sharing one word, a rising aggressor bit that sets a
    victim bit, and a stuck bit. Pin faults hold one bit of a port's address, write data or
    write mask."""

    def __init__(self, words, width, faults=(), fill=0):
        self.words = words
        self.width = width
        self.array = [fill] * words
        self.faults = list(faults)

    def _pins(self, port, address, data, mask):
        for fault in self.faults:
            if fault.get("port", port) != port:
                continue
            kind = fault["kind"]
            if kind == "address_pin":
                address = address & ~(1 << fault["bit"]) | fault["value"] << fault["bit"]
            elif kind == "data_pin":
                data = data & ~(1 << fault["bit"]) | fault["value"] << fault["bit"]
            elif kind == "mask_pin":
                mask = mask & ~(1 << fault["bit"]) | fault["value"] << fault["bit"]
        return address, data, mask

    def write(self, port, address, data, mask):
        address, data, mask = self._pins(port, address, data, mask)
        before = list(self.array)
        self.array[address] = self.array[address] & ~mask | data & mask
        for fault in self.faults:
            kind = fault["kind"]
            if kind == "transition":
                a, b = fault["address"], fault["bit"]
                rose = not before[a] >> b & 1 and self.array[a] >> b & 1
                fell = before[a] >> b & 1 and not self.array[a] >> b & 1
                if (rose and fault["value"] == 1) or (fell and fault["value"] == 0):
                    self.array[a] ^= 1 << b
            elif kind == "alias":
                first, second = fault["address"], fault["other"]
                if self.array[first] != before[first]:
                    self.array[second] = self.array[first]
                elif self.array[second] != before[second]:
                    self.array[first] = self.array[second]
        for fault in self.faults:
            if fault["kind"] == "coupling":
                a, b = fault["address"], fault["bit"]
                if not before[a] >> b & 1 and self.array[a] >> b & 1:
                    victim = fault["other"]
                    self.array[victim] = self.array[victim] & ~(1 << fault["other_bit"]) | fault["value"] << fault["other_bit"]
        self.stick()

    def stick(self):
        for fault in self.faults:
            if fault["kind"] == "stuck":
                a, b = fault["address"], fault["bit"]
                self.array[a] = self.array[a] & ~(1 << b) | fault["value"] << b

    def read(self, port, address):
        address, _, _ = self._pins(port, address, 0, 0)
        return self.array[address]


def first_mismatch(seen, expected):
    difference = seen ^ expected
    return (difference & -difference).bit_length() - 1 if difference else None


def memory_test(memory_index, faults=(), fill=0, fill_runs=(True, True), upward=()):
    """Expected BIST_RESULT of one memory with the given faults.

    fill_runs says for each fill pass of a buffer whether its band clock completes it."""
    return _memory_run(memory_index, faults, fill, fill_runs, upward)[0]


def march_length(memory_index, faults=(), fill=0):
    """March operations that the sequencer issues up to the read that fails, or all of them."""
    return _memory_run(memory_index, faults, fill)[1]


def _memory_run(memory_index, faults=(), fill=0, fill_runs=(True, True), upward=()):
    _, words, width = MEMORIES[memory_index]
    memory = FaultyMemory(words, width, faults, fill)
    memory.stick()
    buffer = memory_index in BUFFER_MEMORIES
    port = "B" if buffer else "A"
    for count, (number, a, operation, data, mask) in enumerate(march(words, width, upward)):
        if operation == "w":
            memory.write(port, a, data, mask)
        else:
            bit = first_mismatch(memory.read(port, a), data)
            if bit is not None:
                return result_word("fail", a, bit, 0, number), count + 1
    operations = march_operations(words)
    if not buffer:
        return result_word("pass"), operations
        return result_word("pass")
    ones = (1 << width) - 1
    for number in (0, 1):
        if not fill_runs[number]:
            return result_word("not_run"), operations
        for a in range(words):
            memory.write("A", a, (a * 0x01010101) ^ (ones if number else 0), ones)
        for a in range(words):
            expected = (a * 0x01010101) ^ (ones if number else 0)
            bit = first_mismatch(memory.read("B", a), expected)
            if bit is not None:
                return result_word("fail", a, bit, 1, number), operations
    return result_word("pass"), operations


# FAULT TEXT
# The form of +sram_fault, which the SRAM models under tb/sram read: faults separated by commas, each
#   stuck:MEMORY:ADDRESS:BIT:VALUE
#   coupling:MEMORY:ADDRESS:BIT:VALUE:OTHER:OTHER_BIT   a rise of ADDRESS.BIT sets OTHER.OTHER_BIT to VALUE
#   data_pin:MEMORY:PORT:BIT:VALUE                       PORT A or B
# with MEMORY the number of the memory's BIST_RESULT.
FAULT_FIELDS = {"stuck": ("address", "bit", "value"), "coupling": ("address", "bit", "value", "other", "other_bit"),
                "data_pin": ("port", "bit", "value")}


def parse_faults(text):
    """Faults of a +sram_fault text, as {memory: [fault, ...]}."""
    faults = {}
    for item in filter(None, text.split(",")):
        kind, *fields = item.split(":")
        if kind not in FAULT_FIELDS or len(fields) != 1 + len(FAULT_FIELDS[kind]):
            raise ValueError(f"bad memory fault {item!r}")
        memory = int(fields[0])
        _, words, width = MEMORIES[memory]
        fault = {"kind": kind}
        for name, value in zip(FAULT_FIELDS[kind], fields[1:]):
            fault[name] = value if name == "port" else int(value)
        if (fault.get("port", "A") not in ("A", "B") or fault.get("port") == "B" and memory not in BUFFER_MEMORIES
                or max(fault.get("address", 0), fault.get("other", 0)) >= words
                or max(fault["bit"], fault.get("other_bit", 0)) >= width or fault["value"] not in (0, 1)):
            raise ValueError(f"memory fault {item!r} lies outside memory {memory}")
        faults.setdefault(memory, []).append(fault)
    return faults
