#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import meq_model as meq

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEVELS = [16 * r - 248 for r in range(32)]
SYMBOL_POWER = 2 * sum(level * level for level in LEVELS) / len(LEVELS)
SLICER_POWER = 64 * SYMBOL_POWER

WORKLOAD_STEP = 10
WORKLOAD_KP = 4
WORKLOAD_KI = 10
SWEEP_KP = 1
SWEEP_KI = 4
STRESS_KP = 2
STRESS_KI = 1


def loop_word(kp, ki):
    return kp | ki << 8


# channel

def gauss(rng):
    # Box-Muller on random() only, because it is the one stream Python keeps stable
    u = 1.0 - rng.random()
    v = rng.random()
    return math.sqrt(-2.0 * math.log(u)) * math.cos(2.0 * math.pi * v)


def raised_cosine(rolloff, span):
    pulse = {}
    for m in range(-span, span + 1):
        t = m / 2
        if m == 0:
            pulse[m] = 1.0
        elif m % 2 == 0:
            pulse[m] = 0.0
        else:
            pulse[m] = (math.sin(math.pi * t) / (math.pi * t)
                        * math.cos(math.pi * rolloff * t) / (1 - (2 * rolloff * t) ** 2))
    return pulse


def random_path(rng, offsets):
    path = {}
    for offset, relative_db in offsets:
        path[offset] = 10 ** (relative_db / 20) * cmath.exp(2j * math.pi * rng.random())
    return path


def make_channel(rng, pulse, isi_db, cross_db):
    channel = {}
    for rx in range(meq.STREAMS):
        for tx in range(meq.STREAMS):
            if rx == tx:
                path = random_path(rng, [(-1, -6), (1, 0), (2, -3), (3, -9)])
            else:
                delay = int(rng.random() * 3) - 1
                path = random_path(rng, [(delay, 0), (delay + 1, -6), (delay + 2, -12)])
            channel[rx, tx] = path

    # scale echoes and cross paths to the wanted distortion at identity taps
    for rx in range(meq.STREAMS):
        isi = symbol_spaced_power(channel[rx, rx], pulse)
        cross = sum(symbol_spaced_power(channel[rx, tx], pulse)
                    for tx in range(meq.STREAMS) if tx != rx)
        for tx in range(meq.STREAMS):
            power = isi if tx == rx else cross
            target = isi_db if tx == rx else cross_db
            scale = math.sqrt(10 ** (target / 10) / power)
            channel[rx, tx] = {delay: h * scale for delay, h in channel[rx, tx].items()}
        channel[rx, rx][0] = 1.0
    return channel


def symbol_spaced_power(path, pulse):
    power = 0.0
    for m in range(-12, 13):
        c = sum(h * pulse.get(2 * m - delay, 0.0) for delay, h in path.items())
        power += abs(c) ** 2
    return power


def make_signal(seed, symbols, isi_db, cross_db, snr_db, offsets, phases, ramp=None, gain=1.0,
                corners=False):
    rng = random.Random(seed)
    pulse = raised_cosine(0.25, 12)
    channel = make_channel(rng, pulse, isi_db, cross_db)
    margin = 16
    total = symbols + 2 * margin

    levels = [gain * level for level in ((LEVELS[0], LEVELS[-1]) if corners else LEVELS)]
    count = len(levels)
    sent = []
    for tx in range(meq.STREAMS):
        sent.append([complex(levels[int(rng.random() * count)], levels[int(rng.random() * count)])
                     for n in range(total)])

    # shaped and rotated per transmitter, T/2 spaced
    shaped = []
    for tx in range(meq.STREAMS):
        wave = [0j] * (2 * total)
        for n, a in enumerate(sent[tx]):
            for m, g in pulse.items():
                index = 2 * n + m
                if 0 <= index < 2 * total and g != 0.0:
                    wave[index] += a * g
        for index in range(2 * total):
            if ramp is None:
                angle = phases[tx] + 2 * math.pi * offsets[tx] * (index / 2 - 2 * margin)
            else:
                turns = ramped_turns(offsets[tx], ramp, index / 2 - margin)
                angle = phases[tx] + 2 * math.pi * turns
            wave[index] *= cmath.exp(1j * angle)
        shaped.append(wave)

    sigma = math.sqrt(SYMBOL_POWER / 10 ** (snr_db / 10) / 2)
    received = []
    for rx in range(meq.STREAMS):
        wave = []
        for index in range(2 * total):
            value = 0j
            for tx in range(meq.STREAMS):
                for delay, h in channel[rx, tx].items():
                    if 0 <= index - delay < 2 * total:
                        value += h * shaped[tx][index - delay]
            value += complex(sigma * gauss(rng), sigma * gauss(rng))
            wave.append((quantize(value.real), quantize(value.imag)))
        received.append(wave)

    pairs = []
    for n in range(symbols):
        index = 2 * (n + margin)
        pairs.append(tuple(received[j][index] + received[j][index + 1] for j in range(meq.STREAMS)))
    truth = [[sent[tx][n + margin] for n in range(symbols)] for tx in range(meq.STREAMS)]
    return pairs, truth


def ramped_turns(offset, ramp, time):
    # the offset rises linearly from zero at the first pair, so that the loop can follow it
    if time <= 0:
        return 0.0
    if time < ramp:
        return offset * time * time / (2 * ramp)
    return offset * (time - ramp / 2)


def quantize(value):
    return meq.saturate(int(math.floor(value + 0.5)), meq.SAMPLE_BITS)


# figures

def figures(result, truth, sources, first, last):
    delay = (meq.centre_tap(result.taps) - 1) // 2
    lines = []
    for i in range(meq.STREAMS):
        row = []
        for start, stop in (first, last):
            start = max(start, delay)
            power = 0.0
            wrong = 0
            for n in range(start, stop):
                z_i, z_q, d_i, d_q = result.symbols[n][i]
                a = truth[i][sources[n - delay]]
                power += (z_i - 8 * a.real) ** 2 + (z_q - 8 * a.imag) ** 2
                if meq.decision(d_i) != 8 * a.real or meq.decision(d_q) != 8 * a.imag:
                    wrong += 1
            mse = 10 * math.log10(power / (stop - start) / SLICER_POWER) if power else -99.0
            row.append("%7.1f dB %6.4f" % (mse, wrong / (stop - start)))
        lines.append("  stream %d  MSE, SER %d..%d: %s   %d..%d: %s"
                     % (i, first[0], first[1] - 1, row[0], last[0], last[1] - 1, row[1]))
    return lines


def loop_lines(result):
    lines = []
    for i in range(meq.STREAMS):
        moved = 0
        previous = 0
        for row in result.theta:
            step = (row[i] - previous) & meq.PHASE_MASK
            moved += step - (1 << 24) if step >> 23 else step
            previous = row[i]
        low = min(row[i] for row in result.frequency)
        high = max(row[i] for row in result.frequency)
        lines.append("  stream %d  phase moved %+.2f turns, f from %d to %d"
                     % (i, moved / (1 << 24), low, high))
    return lines


# cases

def workload(taps):
    frames = 2000 if taps in (10, 12) else 600
    pairs, truth = make_signal(1000 + taps, frames, -35.0, -33.0, 40.0,
                               [4e-5, -5e-5, 2.5e-5, -3e-5], [0.01, -0.008, 0.004, -0.012])
    valid = [16 * q for q in range(frames)]
    events = [(0, meq.ADDRESS_STEP, WORKLOAD_STEP),
              (0, meq.ADDRESS_LOOP, loop_word(WORKLOAD_KP, WORKLOAD_KI))]
    return pairs, valid, events, frames, truth


def events_case(taps):
    frames = 500
    pairs, truth = make_signal(2000 + taps, frames, -37.0, -35.0, 40.0,
                               [-3e-5, 5e-5, 1e-5, -4e-5], [-0.006, 0.01, 0.0, 0.008])
    valid = [16 * q for q in range(frames)]
    events = [(0, meq.ADDRESS_STEP, 9),
              (0, meq.ADDRESS_LOOP, loop_word(3, 10)),
              (120, meq.ADDRESS_STEP, 11),
              (150, meq.ADDRESS_COMMAND, 1),
              (200, meq.ADDRESS_LOOP, loop_word(5, 12)),
              (330, meq.ADDRESS_COMMAND, 2),
              (380, meq.ADDRESS_COMMAND, 3),
              (381, meq.ADDRESS_COMMAND, 1),
              (420, meq.ADDRESS_CONTROL, 1),
              (440, meq.ADDRESS_COMMAND, 2)]
    return pairs, valid, events, frames, truth


def valid_case(taps):
    frames = 300
    rng = random.Random(3000 + taps)
    sent = frames + 2
    pairs, truth = make_signal(3000 + taps, sent, -37.0, -35.0, 40.0,
                               [2e-5, -2e-5, 3e-5, -1e-5], [0.005, -0.01, 0.008, 0.0])
    # anywhere between two takes
    valid = [0]
    for q in range(1, sent):
        valid.append(meq.take_cycle(q - 1) + 1 + int(rng.random() * 16))

    # on a take cycle, then in the cycle after it
    valid[60] = meq.take_cycle(60)
    valid[61] = meq.take_cycle(60) + 1

    # pair 100 late, so frame 100 finds none
    for q in range(100, sent):
        valid[q] += 16

    # pairs 180 and 181 before one take
    valid[180] = meq.take_cycle(180) + 3
    valid[181] = meq.take_cycle(180) + 9
    valid[182] = meq.take_cycle(181) + 5
    for q in range(183, sent):
        valid[q] -= 16

    valid[240] = meq.take_cycle(240)
    last = meq.take_cycle(frames - 1)
    kept = [q for q in range(sent) if valid[q] <= last]
    events = [(0, meq.ADDRESS_STEP, WORKLOAD_STEP),
              (0, meq.ADDRESS_LOOP, loop_word(WORKLOAD_KP, WORKLOAD_KI))]
    truth = [[row[q] for q in kept] for row in truth]
    return [pairs[q] for q in kept], [valid[q] for q in kept], events, frames, truth


def sweep_case(taps):
    frames = 1600
    pairs, truth = make_signal(4000 + taps, frames, -45.0, -45.0, 45.0,
                               [9e-4, -8.5e-4, 8e-4, -9.5e-4], [0.0] * meq.STREAMS, ramp=300)
    valid = [16 * q for q in range(frames)]

    # the restore comes before any save, so it must bring back the identity taps of init
    events = [(0, meq.ADDRESS_STEP, WORKLOAD_STEP),
              (0, meq.ADDRESS_LOOP, loop_word(SWEEP_KP, SWEEP_KI)),
              (40, meq.ADDRESS_COMMAND, 2),
              (600, meq.ADDRESS_COMMAND, 1),
              (1000, meq.ADDRESS_COMMAND, 2),
              (frames - 100, meq.ADDRESS_CONTROL, 1)]
    return pairs, valid, events, frames, truth


def stress_case(taps):
    spin = 330
    frames = spin + 800

    # corner symbols alone keep the loop gain steady, so the loop follows the offset up to the
    # frequency limit of half a turn per symbol
    first, first_truth = make_signal(5000 + taps, spin, -60.0, -60.0, 60.0,
                                     [0.52, -0.52, 0.52, -0.52], [0.0] * meq.STREAMS,
                                     ramp=300, corners=True)

    # full-scale symbols with heavy echoes at STEP 0, which runs the taps into both limits
    second, second_truth = make_signal(5100 + taps, frames - spin, -10.0, -10.0, 40.0,
                                       [0.0] * meq.STREAMS, [0.0] * meq.STREAMS, gain=2.0)

    pairs = first + second
    truth = [a + b for a, b in zip(first_truth, second_truth)]
    valid = [16 * q for q in range(frames)]

    # restored before any save, and frozen in a frame where taps sit on both limits at TAPS = 12,
    # so that the readback sees them
    events = [(0, meq.ADDRESS_STEP, 0),
              (0, meq.ADDRESS_LOOP, loop_word(STRESS_KP, STRESS_KI)),
              (0, meq.ADDRESS_CONTROL, 1),
              (5, meq.ADDRESS_COMMAND, 2),
              (spin, meq.ADDRESS_CONTROL, 0),
              (frames - 25, meq.ADDRESS_CONTROL, 1)]
    return pairs, valid, events, frames, truth


CASES = {"workload": workload, "events": events_case, "valid": valid_case, "sweep": sweep_case,
         "stress": stress_case}


# files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print("  wrote %s (%d lines)" % (os.path.relpath(path, ROOT), len(lines)))


def write_case(directory, taps, pairs, valid, events, frames, result):
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "input.hex"),
                ["%08x%040x" % (v, meq.pack_pair(pair)) for v, pair in zip(valid, pairs)])
    write_lines(os.path.join(directory, "expect.hex"),
                ["%034x" % word for word in result.sym_data()])
    write_lines(os.path.join(directory, "events.hex"),
                ["%08x%08x%08x" % event for event in events] + ["f" * 24])
    write_lines(os.path.join(directory, "taps.hex"),
                ["%012x" % meq.pack_tap(result.active_taps[k][p])
                 for k in range(taps) for p in range(meq.FIRS)])
    write_lines(os.path.join(directory, "count.hex"), ["%08x" % frames])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=10)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--case", choices=sorted(CASES), action="append")
    args = parser.parse_args()

    for name in args.case or list(CASES):
        pairs, valid, events, frames, truth = CASES[name](args.taps)
        result = meq.run(args.taps, pairs, valid, events, frames)
        print("taps%d/%s: %d symbols, MISSED %d, OVERRUN %d, frame modes %s"
              % (args.taps, name, frames, result.missed, result.overrun,
                 ", ".join("%s %d" % (mode, n) for n, mode in enumerate(result.modes)
                           if mode != "normal") or "none"))
        sources = meq.align_input(list(range(len(pairs))), valid, frames)[0]
        window = min(500, frames // 3)
        for line in figures(result, truth, sources, (0, window), (frames - window, frames)):
            print(line)
        for line in loop_lines(result):
            print(line)
        write_case(os.path.join(args.out, "taps%d" % args.taps, name),
                   args.taps, pairs, valid, events, frames, result)


if __name__ == "__main__":
    main()
