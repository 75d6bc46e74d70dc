import math
from dataclasses import dataclass, field, replace

STREAMS = 4
FIRS = 16
FRAME_CYCLES = 16
TAKE_PHASE = 11

SAMPLE_BITS = 10
TAP_BITS = 23
TAP_ONE = 1 << 21
ACC_BITS = 26
Y_BITS = 13
Z_BITS = 12
EB_BITS = 12
FREQUENCY_BITS = 24
PHASE_MASK = (1 << 24) - 1

ADDRESS_CONTROL = 0x04
ADDRESS_STEP = 0x08
ADDRESS_LOOP = 0x0C
ADDRESS_COMMAND = 0x10

RESET_STEP = 12
RESET_KP = 4
RESET_KI = 11


# number formats

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    low = -(1 << (bits - 1))
    if value < low:
        return low
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# sine table and phasor

def sine_table():
    return [math.floor(1024 * math.sin(2 * math.pi * (a + 0.5) / 1024) + 0.5)
            for a in range(256)]


SINE = sine_table()


def phasor(theta):
    quadrant = (theta >> 22) & 3
    a = (theta >> 14) & 255
    near = SINE[a]
    far = SINE[255 - a]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


# lanes and sum

def centre_tap(taps):
    return 2 * (taps // 4) + 1


def multiplier_tap(w):
    return w >> 11


def lane_product(w, x):
    w12_i = multiplier_tap(w[0])
    w12_q = multiplier_tap(w[1])
    return w12_i * x[0] - w12_q * x[1], w12_i * x[1] + w12_q * x[0]


def tree_sum(products):
    return sum(p[0] for p in products), sum(p[1] for p in products)


def accumulate(sums):
    acc_i = saturate(sums[0][0], ACC_BITS)
    acc_q = saturate(sums[0][1], ACC_BITS)
    for s in sums[1:]:
        acc_i = saturate(acc_i + s[0], ACC_BITS)
        acc_q = saturate(acc_q + s[1], ACC_BITS)
    return acc_i, acc_q


def fir_output(acc):
    return saturate(round_shift(acc[0], 7), Y_BITS), saturate(round_shift(acc[1], 7), Y_BITS)


# phase tracker

def derotate(y, c, s):
    z_i = saturate(round_shift(y[0] * c + y[1] * s, 10), Z_BITS)
    z_q = saturate(round_shift(y[1] * c - y[0] * s, 10), Z_BITS)
    return z_i, z_q


def decision_index(z):
    return (z + 2048) >> 7


def decision(d):
    return 128 * d - 1984


def slicer(z):
    d = (decision_index(z[0]), decision_index(z[1]))
    dec = (decision(d[0]), decision(d[1]))
    e = (dec[0] - z[0], dec[1] - z[1])
    return d, dec, e


def phase_detector(e, dec):
    return e[0] * dec[1] - e[1] * dec[0]


def rotate_back(e, c, s):
    eb_i = saturate(round_shift(e[0] * c - e[1] * s, 6), EB_BITS)
    eb_q = saturate(round_shift(e[0] * s + e[1] * c, 6), EB_BITS)
    return eb_i, eb_q


def loop_update(theta, frequency, pd, kp, ki):
    frequency = saturate(frequency + round_shift(pd, ki), FREQUENCY_BITS)
    theta = (theta + frequency + round_shift(pd, kp)) & PHASE_MASK
    return theta, frequency


# tap update

def tap_update(eb, x, step, freeze):
    if freeze:
        return 0, 0
    u_i = round_shift(eb[0] * x[0] + eb[1] * x[1], step)
    u_q = round_shift(eb[1] * x[0] - eb[0] * x[1], step)
    return u_i, u_q


def adapt(w, u):
    return saturate(w[0] + u[0], TAP_BITS), saturate(w[1] + u[1], TAP_BITS)


def identity_taps(taps):
    centre = centre_tap(taps)
    memory = [[[0, 0] for p in range(FIRS)] for k in range(taps)]
    for i in range(STREAMS):
        memory[centre][4 * i + i][0] = TAP_ONE
    return memory


# bus formats

def pack_pair(pair):
    value = 0
    for j, (early_i, early_q, late_i, late_q) in enumerate(pair):
        word = (early_i & 0x3FF) | (early_q & 0x3FF) << 10 | (late_i & 0x3FF) << 20 | (late_q & 0x3FF) << 30
        value |= word << (40 * j)
    return value


def unpack_pair(value):
    pair = []
    for j in range(STREAMS):
        word = value >> (40 * j)
        pair.append(tuple(to_signed(word >> (10 * f), SAMPLE_BITS) for f in range(4)))
    return tuple(pair)


def pack_symbol(symbol):
    value = 0
    for i, (z_i, z_q, d_i, d_q) in enumerate(symbol):
        word = (z_i & 0xFFF) | (z_q & 0xFFF) << 12 | d_i << 24 | d_q << 29
        value |= word << (34 * i)
    return value


def pack_tap(w):
    return (w[1] & 0x7FFFFF) << 23 | (w[0] & 0x7FFFFF)


# input and frame alignment

def take_cycle(frame):
    return FRAME_CYCLES * frame + TAKE_PHASE


def align_input(pairs, valid_cycles, frames):
    if len(pairs) != len(valid_cycles):
        raise ValueError("one valid cycle is needed per pair")
    if not pairs or valid_cycles[0] != 0:
        raise ValueError("the first pair must have V = 0")
    for a, b in zip(valid_cycles, valid_cycles[1:]):
        if b <= a:
            raise ValueError("valid cycles must increase")

    taken = []
    missed = 0
    overrun = 0
    holding = None
    full = False
    q = 0
    for m in range(frames):
        # pairs in the register before the take executes
        while q < len(pairs) and valid_cycles[q] <= take_cycle(m):
            if full:
                overrun += 1
            holding = pairs[q]
            full = True
            q += 1
        if not full:
            missed += 1
        taken.append(holding)
        full = False
    return taken, min(missed, 0xFFFF), min(overrun, 0xFFFF)


# settings and commands

@dataclass
class Settings:
    step: int = RESET_STEP
    freeze: int = 0
    kp: int = RESET_KP
    ki: int = RESET_KI


def settings_by_frame(events, frames):
    current = Settings()
    table = []
    requests = [set() for frame in range(frames)]
    ordered = sorted(events, key=lambda event: event[0])
    index = 0
    for frame in range(frames):
        while index < len(ordered) and ordered[index][0] <= frame:
            when, address, data = ordered[index]
            if address == ADDRESS_CONTROL:
                current = replace(current, freeze=data & 1)
            elif address == ADDRESS_STEP:
                current = replace(current, step=data & 31)
            elif address == ADDRESS_LOOP:
                current = replace(current, kp=data & 31, ki=(data >> 8) & 31)
            elif address == ADDRESS_COMMAND:
                if data & 1:
                    requests[when].add("save")
                if data & 2:
                    requests[when].add("restore")
            else:
                raise ValueError("register 0x%02x cannot be written by a frame event" % address)
            index += 1
        table.append(current)
    return table, requests


def frame_modes(requests):
    modes = []
    pending = set()
    for written in requests:
        pending |= written
        if "restore" in pending:
            pending.discard("restore")
            modes.append("restore")
        elif "save" in pending:
            pending.discard("save")
            modes.append("save")
        else:
            modes.append("normal")
    return modes


# symbol-level run

@dataclass
class Result:
    taps: int
    symbols: list
    active_taps: list
    bank: int
    missed: int
    overrun: int
    modes: list
    theta: list = field(default_factory=list)
    frequency: list = field(default_factory=list)
    errors: list = field(default_factory=list)

    def sym_data(self):
        return [pack_symbol(symbol) for symbol in self.symbols]

    def readback(self, lane, fir):
        w = self.active_taps[lane][fir]
        return w[0] & 0xFFFFFFFF, w[1] & 0xFFFFFFFF


def run(taps, pairs, valid_cycles, events, frames):
    if not 6 <= taps <= 16:
        raise ValueError("TAPS must be 6 to 16")
    for when, address, data in events:
        if when < 0 or when >= frames:
            raise ValueError("event frame %d outside the case" % when)

    taken, missed, overrun = align_input(pairs, valid_cycles, frames)
    settings, requests = settings_by_frame(events, frames + 1)
    modes = frame_modes(requests[:frames])

    # samples per stream, zero before symbol 0
    pad = taps + 4
    samples = [[(0, 0)] * pad for j in range(STREAMS)]
    for pair in taken:
        for j in range(STREAMS):
            early_i, early_q, late_i, late_q = pair[j]
            samples[j].append((early_i, early_q))
            samples[j].append((late_i, late_q))

    memory = [identity_taps(taps), identity_taps(taps)]
    bank = 0
    theta = [0] * STREAMS
    frequency = [0] * STREAMS
    eb_history = [[(0, 0)] * STREAMS, [(0, 0)] * STREAMS]

    result = Result(taps, [], [], 0, missed, overrun, modes)
    for n in range(frames):
        step = settings[n].step
        freeze = settings[n].freeze
        mode = modes[n]
        read_half = 1 - bank if mode == "restore" else bank
        write_half = 1 - bank if mode == "save" else bank
        read = memory[read_half]
        write = memory[write_half]
        eb_old = eb_history[0]
        base = pad + 2 * n

        sums = [[] for i in range(STREAMS)]
        for p in range(FIRS):
            i = p % 4
            j = p // 4
            x = samples[j]
            eb = eb_old[i]
            products = []
            for k in range(taps):
                u = tap_update(eb, x[base - 3 - k], step, freeze)
                w = adapt(read[k][p], u)
                write[k][p] = [w[0], w[1]]
                products.append(lane_product(w, x[base + 1 - k]))
            sums[i].append(tree_sum(products))
        if mode == "save":
            bank = 1 - bank

        # the loop update from symbol n is governed by KP and KI in force in frame n+1
        loop = settings[n + 1]
        symbol = []
        eb_new = []
        errors = []
        for i in range(STREAMS):
            c, s = phasor(theta[i])
            y = fir_output(accumulate(sums[i]))
            z = derotate(y, c, s)
            d, dec, e = slicer(z)
            pd = phase_detector(e, dec)
            eb_new.append(rotate_back(e, c, s))
            symbol.append((z[0], z[1], d[0], d[1]))
            errors.append(e)
            theta[i], frequency[i] = loop_update(theta[i], frequency[i], pd, loop.kp, loop.ki)
        eb_history = [eb_history[1], eb_new]

        result.symbols.append(symbol)
        result.errors.append(errors)
        result.theta.append(list(theta))
        result.frequency.append(list(frequency))

    result.active_taps = [[tuple(w) for w in lane] for lane in memory[bank]]
    result.bank = bank
    return result
