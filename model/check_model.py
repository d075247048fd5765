#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sqm_model as m  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print(f"ok    {name}")
    else:
        results["failed"] += 1
        print(f"FAIL  {name} {detail}")


def raises(function):
    try:
        function()
    except AssertionError:
        return True
    return False


def random_bands(rng, length=1 << 14):
    l1 = rng.integers(0, 16, length)
    l2 = rng.integers(0, 16, length)
    return l1, l2, (lambda first, count: l1[first:first + count]), (lambda first, count: l2[first:first + count])


# SIZES AGAINST THE RTL PACKAGE
sizes = m.package_sizes(ROOT / "rtl" / "sqm_pkg.sv")
for name, value in [("SLOTS", m.SLOTS), ("BLOCK_SAMPLES", m.BLOCK_SAMPLES),
                    ("RING_WORDS", m.RING_WORDS), ("PHASE_BITS", m.PHASE_BITS), ("DELAY_BITS", m.DELAY_BITS),
                    ("LANE_BITS", m.LANE_BITS), ("COHERENT_BITS", m.COHERENT_BITS),
                    ("NONCOHERENT_BITS", m.NONCOHERENT_BITS), ("POWER_SHIFT", m.POWER_SHIFT),
                    ("DELAY_LIMIT", m.DELAY_LIMIT)]:
    check(f"package {name} = {value}", sizes.get(name) == value, f"package has {sizes.get(name)}")

# SAMPLES AND RING
check("sample code round trip", all(m.encode_sample(*m.decode_sample(n)) == n for n in range(16)))
check("sample 0 is +1 +1 and 15 is -3 -3", m.decode_sample(0) == (1, 1) and m.decode_sample(15) == (-3, -3))
check("ring location of sample 2053", m.ring_location(2053) == (0, 20))
check("ring location of sample 2047", m.ring_location(2047) == (255, 28))
words = m.pack_words(np.arange(16) % 16)
check("packing puts sample n mod 8 at bits 4n", int(words[0]) == 0x76543210 and int(words[1]) == 0xFEDCBA98)

# WIPE-OFF
check("wiped values lie in -3 to 3", m.WIPED_I.min() >= -3 and m.WIPED_I.max() <= 3
      and m.WIPED_Q.min() >= -3 and m.WIPED_Q.max() <= 3)
check("phase 0 halves the sample", m.wipe(3, -1, 0) == (3, -1))
check("phase 2 turns by a quarter cycle", m.wipe(3, 1, 2 << 21) == (1, -3))
check("phase 1 rounds down", m.wipe(1, -3, 1 << 21) == (-1, -2))
check("worst lane sum fits 16 bits", 18 * m.BLOCK_SAMPLES < (1 << 15))

# LANE SUMS AGAINST THE PAIRING RULE, SAMPLE BY SAMPLE
rng = np.random.default_rng(1)
l1, l2, l1_view, l2_view = random_bands(rng)
state = m.SlotState(f1=0x012345, f2=0xABCDE1, rate=0, p1=0x7F0000, p2=0x123456, delay=(-5 << 16) & 0x3FFFFFF,
                    echo=0, reseeded=False)
k, offset = 7, 37
li, lq = m.lane_sums(l1_view, l2_view, k, offset, state)
d = state.steered
m0 = m.l2_window_start(k, offset, d)
slow_i = [0] * m.LAGS
slow_q = [0] * m.LAGS
for lane in range(m.LAGS):
    for t in range(m.BLOCK_SAMPLES):
        n = m.BLOCK_SAMPLES * k + t
        sample = n + offset + d + m.HALF_LAGS - lane
        a_i, a_q = m.wipe(*m.decode_sample(int(l1[n])), (state.p1 + t * state.f1) & m.PHASE_MASK)
        b_i, b_q = m.wipe(*m.decode_sample(int(l2[sample])), (state.p2 + (sample - m0) * state.f2) & m.PHASE_MASK)
        slow_i[lane] += a_i * b_i + a_q * b_q
        slow_q[lane] += a_q * b_i - a_i * b_q
check("lane sums match the pairing rule", list(li) == slow_i and list(lq) == slow_q)

# DELAYED COPY PEAKS AT LANE LAGS/2 + d - tau
tau = 9
l2_delayed = np.roll(l1, tau)
for d_aid in (tau, tau - m.HALF_LAGS, tau + m.HALF_LAGS - 1, tau - 5):
    aided = m.SlotState(0, 0, 0, 0, 0, (d_aid << 16) & 0x3FFFFFF, 0, False)
    li, lq = m.lane_sums(l1_view, lambda first, count: l2_delayed[first:first + count], 4, 0, aided)
    expected = m.HALF_LAGS + d_aid - tau
    peak = int(np.argmax(li))
    check(f"delayed copy with d = {d_aid} peaks at lane {expected}", peak == expected, f"peak at {peak}")

# DRAIN
word = m.pack_lag(524000, -524000, 100)
new, snap = m.drain(word, 1000, -1000, fresh=False, swap=False, fold=False)
check("coherent sums saturate", m.unpack_lag(new) == (524287, -524288, 100) and snap is None)
new, snap = m.drain(m.pack_lag(3, 4, (1 << 24) - 2), 4093, 0, fresh=False, swap=False, fold=True)
check("fold adds power and clears the coherent sums", m.unpack_lag(new) == (0, 0, (1 << 24) - 1))
new, snap = m.drain(m.pack_lag(5, 6, 7), 1, 2, fresh=False, swap=True, fold=False)
check("swap starts from zero and copies the old word", m.unpack_lag(new) == (1, 2, 0) and snap == m.pack_lag(5, 6, 7))
new, snap = m.drain(m.pack_lag(5, 6, 7), 1, 2, fresh=True, swap=True, fold=False)
check("fresh block writes no snapshot", snap is None and m.unpack_lag(new) == (1, 2, 0))

# STATE WORDS
host = m.HostWords(f1=0x100000, f2=0x0C0000, rate=-3, seed_p1=0x1234, seed_p2=0xABCD,
                   seed_delay=m.HostWords.seed_for_delay(-300), count=1)
loaded = m.read_ahead([host.word0(), host.word1(), 0, 0])
check("reseed loads seeds with low bits zero", loaded.reseeded and loaded.p1 == 0x123400 and loaded.p2 == 0xABCD00)
check("steered delay is limited to -256", loaded.steered == -256)
word2, word3 = m.write_back(loaded)
check("delay write-back is limited to -256 samples", m.signed(word3, 26) == -256 << 16)
check("echo copies the request count", word2 >> 56 == 1)
check("no reseed while count equals echo", not m.read_ahead([host.word0(), host.word1(), word2, word3]).reseeded)

# MONITOR
flat = [0] * m.LAGS
flat[10] = flat[20] = 500
check("peak lane is the lowest of equal maxima", m.peak_shape(flat, m.MonitorSettings()).lane == 10)
shape = [0] * m.LAGS
shape[14], shape[16], shape[18] = 300, 1000, 300
result = m.peak_shape(shape, m.MonitorSettings())
check("clean peak passes both tests", not result.symmetry_fail and not result.width_fail)
shape[18] = 40
check("lopsided peak fails symmetry", m.peak_shape(shape, m.MonitorSettings()).symmetry_fail)
edge = [0] * m.LAGS
edge[0], edge[2] = 1000, 400
check("peak at lane 0 reads E as zero", m.peak_shape(edge, m.MonitorSettings()).symmetry_fail)


# CARRIER-PHASE CONTINUITY OVER A DRIFTING DELAY
def run_chip(rule):
    chip = m.Chip(l1_view, l2_view, offset=40, coherent=3, l2_phase_rule=rule)
    words = m.HostWords(f1=0x01F3A5, f2=0x0C1234, rate=23000, seed_p1=0x0100, seed_p2=0x0200,
                        seed_delay=m.HostWords.seed_for_delay(3), count=1)
    for satellite in range(m.SATELLITES):
        chip.host_write(satellite, 0, words.word0())
        chip.host_write(satellite, 1, words.word1())
    for k in range(4, 12):
        chip.run_block(k, fresh=(k == 4), swap=(k == 8))
    chip.check_continuity()
    return chip


chip = run_chip(None)
steered = [state.steered for _, state in chip.history[0]]
check("drifting delay changes d during the test", len(set(steered)) > 2, f"d = {steered}")
check("continuity rule holds for the specified update", not raises(lambda: run_chip(None)))
check("continuity check catches an L2 phase stepped 512 + LAGS - 1",
      raises(lambda: run_chip(lambda d, d_next: m.BLOCK_SAMPLES + m.LAGS - 1)))
check("continuity check catches an L2 phase stepped 512 alone",
      raises(lambda: run_chip(lambda d, d_next: m.BLOCK_SAMPLES)))

# MEMORY SELF-TEST
operations = list(m.march(64, 64))
check("March of 64 words has 28 operations a word", len(operations) == m.march_operations(64) == 28 * 64)
check("March passes run 0 to 15 in order", [op[0] for op in operations] == sorted(op[0] for op in operations)
      and {op[0] for op in operations} == set(range(16)))
check("checkerboard has ones in the odd bits at even addresses",
      operations[0][1:4] == (0, "w", 0xAAAAAAAAAAAAAAAA) and operations[1][1:4] == (1, "w", 0x5555555555555555))
down = [op[1] for op in operations if op[0] == 3 and op[2] == "r"]
check("pass 3 runs down the addresses", down == list(range(63, -1, -1)))
check("write-mask passes read back even ones, even ones, all ones, odd ones",
      [op[3] for op in operations if op[0] >= 12 and op[1] == 0 and op[2] == "r"]
      == [0x5555555555555555, 0x5555555555555555, (1 << 64) - 1, 0xAAAAAAAAAAAAAAAA])
check("every memory passes without a fault", all(m.memory_test(index) == m.RESULT_DONE | m.RESULT_PASS
                                                  for index in range(len(m.MEMORIES))))
stuck = m.memory_test(0, [{"kind": "stuck", "address": 37, "bit": 40, "value": 0}])
check("stuck-at-0 cell is found at its address and bit", stuck == m.result_word("fail", 37, 40, 0, 1), hex(stuck))
stuck = m.memory_test(2, [{"kind": "stuck", "address": 6, "bit": 2, "value": 0}])
check("stuck-at-0 cell that the checkerboard writes 0 is found in pass 2", stuck == m.result_word("fail", 6, 2, 0, 2),
      hex(stuck))
stuck = m.memory_test(2, [{"kind": "stuck", "address": 6, "bit": 2, "value": 1}])
check("stuck-at-1 cell with a zero background is found in pass 1", stuck == m.result_word("fail", 6, 2, 0, 1),
      hex(stuck))
mask = m.memory_test(3, [{"kind": "mask_pin", "port": "A", "bit": 9, "value": 1}])
check("write mask bit held on shows in pass 12", mask == m.result_word("fail", 0, 9, 0, 12), hex(mask))
mask = m.memory_test(3, [{"kind": "mask_pin", "port": "A", "bit": 8, "value": 0}])
check("even write mask bit held off fails the first read of a one", mask == m.result_word("fail", 1, 8, 0, 1), hex(mask))
mask = m.memory_test(3, [{"kind": "mask_pin", "port": "A", "bit": 11, "value": 0}])
check("odd write mask bit held off fails the first read of a one", mask == m.result_word("fail", 0, 11, 0, 1), hex(mask))
mask = m.memory_test(3, [{"kind": "mask_pin", "port": "A", "bit": 8, "value": 1}])
check("even write mask bit held on fails pass 13, which writes zeros past it", mask == m.result_word("fail", 0, 8, 0, 13),
      hex(mask))
fill = m.memory_test(7, [{"kind": "data_pin", "port": "A", "bit": 13, "value": 1}])
check("a write-port data bit held high fails fill pass 0", fill == m.result_word("fail", 0, 13, 1, 0), hex(fill))
fill = m.memory_test(7, [{"kind": "data_pin", "port": "B", "bit": 13, "value": 1}])
check("a read-port data bit held high fails the March", fill == m.result_word("fail", 1, 13, 0, 1), hex(fill))
check("a stopped band clock leaves the buffer not run", m.memory_test(6, fill_runs=(False, True))
      == m.RESULT_DONE | m.RESULT_NOT_RUN)
check("only one outcome flag in each result", all(bin(m.result_word(o) & 0x1E).count("1") == 1
                                                   for o in ("pass", "fail", "aborted", "not_run")))
check("start without hold is refused as not held",
      m.start_refusal(1, 0, False, False) == m.BIST_REFUSED | m.BIST_NOT_HELD)
check("start with both bits is refused as busy",
      m.start_refusal(3, m.CONTROL_HOLD, False, False) == m.BIST_REFUSED | m.BIST_BUSY)
check("start in a core reset during a block is refused for both",
      m.start_refusal(1, m.CONTROL_HOLD | 1, True, False) == m.BIST_REFUSED | m.BIST_IN_RESET | m.BIST_RUNNING)
check("held, idle start is taken", m.start_refusal(2, m.CONTROL_HOLD, False, False) == 0)

# FAULT TEXT
faults = m.parse_faults("stuck:0:200:42:1,coupling:1:201:12:1:180:21,data_pin:6:B:26:1")
check("fault text gives each memory its faults", faults == {
    0: [{"kind": "stuck", "address": 200, "bit": 42, "value": 1}],
    1: [{"kind": "coupling", "address": 201, "bit": 12, "value": 1, "other": 180, "other_bit": 21}],
    6: [{"kind": "data_pin", "port": "B", "bit": 26, "value": 1}]}, str(faults))


def refused(text):
    try:
        m.parse_faults(text)
    except ValueError:
        return True
    return False


check("fault text outside a memory or short of fields is refused",
      all(refused(text) for text in ("stuck:2:64:0:1", "data_pin:0:B:1:1", "stuck:0:1:2", "stuck:0:1:64:1")))
coupled = m.memory_test(1, faults[1])
check("coupling to a lower word after a rise is found by pass 4", coupled == m.result_word("fail", 180, 21, 0, 4),
      hex(coupled))
upward = m.memory_test(1, faults[1], upward=(4, 10))
check("the same coupling with pass 4 run up is found by pass 9", upward == m.result_word("fail", 180, 21, 0, 9),
      hex(upward))
check("a failing March stops at its failing read", m.march_length(0, faults[0]) < m.march_operations(256)
      and m.march_length(0) == m.march_operations(256))

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
