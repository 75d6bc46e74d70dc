#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import meq_model as meq
import gen_vectors

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def check_rounding():
    cases = [(5, 1, 3), (-5, 1, -2), (-3, 1, -1), (-6, 2, -1), (-2, 2, 0),
             (-10, 2, -2), (-384, 7, -3), (-320, 7, -2), (-7, 0, -7), (-1, 12, 0)]
    for value, shift, want in cases:
        got = meq.round_shift(value, shift)
        assert got == want, "round(%d, %d) = %d, want %d" % (value, shift, got, want)


def check_saturation():
    assert meq.saturate(1 << 22, 23) == (1 << 22) - 1
    assert meq.saturate(-(1 << 22) - 1, 23) == -(1 << 22)
    assert meq.saturate(-(1 << 22), 23) == -(1 << 22)
    assert meq.saturate(4096, 13) == 4095
    assert meq.saturate(-4097, 13) == -4096
    assert meq.saturate(1 << 25, 26) == (1 << 25) - 1
    assert meq.adapt(((1 << 22) - 2, -(1 << 22) + 2), (5, -5)) == ((1 << 22) - 1, -(1 << 22))


def check_sine_table():
    table = meq.SINE
    assert len(table) == 256
    assert table[0] == 3 and table[255] == 1024, (table[0], table[255])
    assert all(b >= a for a, b in zip(table, table[1:]))
    assert meq.phasor(0) == (1024, 3)
    for index in range(1024):
        c, s = meq.phasor(index << 14)
        assert meq.phasor((1023 - index) << 14) == (c, -s), index
        assert meq.phasor(((index + 256) % 1024) << 14) == (-s, c), index
        assert meq.phasor((index << 14) | 0x3FFF) == (c, s), index


def check_sine_rtl():
    path = os.path.join(ROOT, "rtl", "meq_sine.sv")
    with open(path) as handle:
        text = handle.read()
    entries = {int(a): int(v) for a, v in re.findall(r"8'd(\d+):\s*value = 11'd(\d+);", text)}
    assert entries == dict(enumerate(meq.SINE)), "rtl/meq_sine.sv differs from the model's table"


def check_slicer():
    cases = [(-2048, 0, -1984, 64), (2047, 31, 1984, -63), (-1, 15, -64, -63),
             (0, 16, 64, 64), (127, 16, 64, -63), (128, 17, 192, 64), (-1985, 0, -1984, 1)]
    for z, d, dec, e in cases:
        got = meq.slicer((z, z))
        assert got == ((d, d), (dec, dec), (e, e)), (z, got)
    for z in range(-2048, 2048):
        bits = z & 0xFFF
        assert meq.decision_index(z) == ((~bits >> 11) & 1) << 4 | (bits >> 7) & 15, z
        e = meq.slicer((z, 0))[2][0]
        assert -63 <= e <= 64, z


def check_identity_gain():
    centre = meq.centre_tap(12)
    assert centre == 7 and meq.centre_tap(7) == 3 and meq.centre_tap(16) == 9
    memory = meq.identity_taps(12)
    for x in (-512, -200, -1, 0, 1, 248, 511):
        product = meq.lane_product(memory[centre][5], (x, -1 - x))
        y = meq.fir_output(meq.accumulate([meq.tree_sum([product])]))
        assert y == (8 * x, 8 * (-1 - x)), (x, y)


def check_tree_width():
    # full-scale taps and samples at TAPS = 16
    w = (-(1 << 22), -(1 << 22))
    x = (-512, -512)
    products = [meq.lane_product(w, x) for k in range(16)]
    sum_i, sum_q = meq.tree_sum(products)
    assert sum_q == 1 << 25, sum_q
    assert sum_q > (1 << 25) - 1, "the imaginary sum fits 26 bits"
    assert -(1 << 26) <= sum_q < 1 << 26
    worst_i = max(abs(meq.lane_product((a, b), (c, d))[0])
                  for a in (-(1 << 22), (1 << 22) - 1) for b in (-(1 << 22), (1 << 22) - 1)
                  for c in (-512, 511) for d in (-512, 511))
    assert 16 * worst_i < 1 << 25, worst_i
    assert meq.accumulate([(sum_i, sum_q)]) == (0, (1 << 25) - 1)


def check_input_alignment():
    take = meq.take_cycle
    pairs = ["a", "b", "c", "d", "e", "f"]
    valid = [0, take(1), take(1) + 1, take(3) + 2, take(3) + 5, take(5)]
    taken, missed, overrun = meq.align_input(pairs, valid, 7)
    assert taken == ["a", "b", "c", "c", "e", "f", "f"], taken
    assert (missed, overrun) == (2, 1), (missed, overrun)


def check_bus_formats():
    pair = ((-512, 511, -1, 1), (3, -3, 100, -100), (0, 0, 0, 0), (-2, 2, -256, 255))
    value = meq.pack_pair(pair)
    assert meq.unpack_pair(value) == pair
    assert value & 0x3FF == 0x200 and (value >> 10) & 0x3FF == 0x1FF
    assert (value >> 20) & 0x3FF == 0x3FF and (value >> 30) & 0x3FF == 1
    assert (value >> 120) & 0x3FF == 0x3FE and (value >> 150) & 0x3FF == 0x0FF
    symbol = [(0, 0, 16, 16)] * 3 + [(-1, 5, 31, 1)]
    value = meq.pack_symbol(symbol)
    assert value >> 136 == 0
    assert (value >> 102) & 0xFFF == 0xFFF and (value >> 114) & 0xFFF == 5
    assert (value >> 126) & 31 == 31 and (value >> 131) & 31 == 1
    assert meq.pack_tap((-1, 1)) == 1 << 23 | 0x7FFFFF


def check_save_restore_order():
    modes = meq.frame_modes([set(), {"save", "restore"}, {"save"}, set(), {"restore"}])
    assert modes == ["normal", "restore", "save", "normal", "restore"], modes


def check_ramped_turns():
    ramp = 300
    assert gen_vectors.ramped_turns(1e-3, ramp, -5) == 0.0
    assert gen_vectors.ramped_turns(1e-3, ramp, 0) == 0.0
    below = gen_vectors.ramped_turns(1e-3, ramp, ramp - 1e-6)
    above = gen_vectors.ramped_turns(1e-3, ramp, ramp + 1e-6)
    assert abs(above - below) < 1e-8, (below, above)
    turns = [gen_vectors.ramped_turns(1e-3, ramp, ramp + time) for time in (9, 10)]
    assert abs(turns[1] - turns[0] - 1e-3) < 1e-12, turns


def run_case(name, taps):
    pairs, valid, events, frames, truth = gen_vectors.CASES[name](taps)
    return meq.run(taps, pairs, valid, events, frames), pairs, valid, frames, truth


def check_sweep_case():
    result, pairs, valid, frames, truth = run_case("sweep", 12)
    addresses = set()
    for i, direction in enumerate((1, -1, 1, -1)):
        moved = 0
        previous = 0
        for row in result.theta:
            step = (row[i] - previous) & meq.PHASE_MASK
            moved += step - (1 << 24) if step >> 23 else step
            previous = row[i]
            addresses |= {(row[i] >> 14) & 255, 255 - ((row[i] >> 14) & 255)}
        assert direction * moved > 1 << 24, "stream %d moved %.2f turns" % (i, moved / (1 << 24))

    # every decision right, so the loops never slipped
    delay = (meq.centre_tap(12) - 1) // 2
    for n in range(delay, frames):
        for i in range(meq.STREAMS):
            d_i, d_q = result.symbols[n][i][2:]
            sent = truth[i][n - delay]
            assert (meq.decision(d_i), meq.decision(d_q)) == (8 * sent.real, 8 * sent.imag), (n, i)
    assert len(addresses) == 256, "%d table addresses reached" % len(addresses)


def check_stress_case():
    limits = set()
    adapt = meq.adapt
    fir_output = meq.fir_output
    lane = [0]

    # the model adapts the taps of one FIR lane by lane
    def watched_adapt(w, u):
        for part in (0, 1):
            total = w[part] + u[part]
            if total > (1 << 22) - 1 or total < -(1 << 22):
                limits.add(("tap", lane[0] % 12, part, total > 0))
        lane[0] += 1
        return adapt(w, u)

    def watched_fir_output(acc):
        y = fir_output(acc)
        limits.update(("y", value) for value in y if value in (4095, -4096))
        return y

    meq.adapt = watched_adapt
    meq.fir_output = watched_fir_output
    try:
        result = run_case("stress", 12)[0]
    finally:
        meq.adapt = adapt
        meq.fir_output = fir_output

    missing = [(k, part, positive) for k in range(12) for part in (0, 1)
               for positive in (False, True) if ("tap", k, part, positive) not in limits]
    assert not missing, "taps that never reach a limit (lane, part, positive): %s" % missing
    assert ("y", 4095) in limits and ("y", -4096) in limits
    frequencies = {f for row in result.frequency for f in row}
    assert (1 << 23) - 1 in frequencies and -(1 << 23) in frequencies


CHECKS = [check_rounding, check_saturation, check_sine_table, check_sine_rtl, check_slicer,
          check_identity_gain, check_tree_width, check_input_alignment, check_bus_formats,
          check_save_restore_order, check_ramped_turns, check_sweep_case, check_stress_case]


def main():
    if not __debug__:
        print("FAIL  the checks need assertions, run without -O")
        return 1
    failed = 0
    for check in CHECKS:
        try:
            check()
            print("pass  %s" % check.__name__)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %s: %s" % (check.__name__, type(error).__name__, error))
    print("%d of %d checks failed" % (failed, len(CHECKS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
