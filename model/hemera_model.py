# HEMERA-RTS reference model

import math

LINE_SAMPLES = 512
SLICE_BINS = 128
WINDOW_WORDS = 191
TAPS = 64
SCATTERERS = 4096
TABLE_WORDS = 256

SHIFT_DEFAULT = 15
K_DEFAULT = 0

# 411775 = round(2*pi*2^16)
DELTA_SCALE = 411775


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def neg16(value):
    return 32767 if value == -32768 else -value


def pack_iq(i_part, q_part):
    return ((q_part & 0xFFFF) << 16) | (i_part & 0xFFFF)


def unpack_iq(word):
    return signed(word, 16), signed(word >> 16, 16)


# Word formats

def scatterer_word(x, y, amplitude, phase):
    return ((phase & 0xFFFF) << 48) | ((amplitude & 0xFFFF) << 32) | ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def unpack_scatterer(word):
    return signed(word, 16), signed(word >> 16, 16), (word >> 32) & 0xFFFF, (word >> 48) & 0xFFFF


def motion_word(aspect, offset, count):
    return ((count & 0xFFFF) << 48) | ((offset & 0xFFFFFFFF) << 16) | (aspect & 0xFFFF)


def unpack_motion(word):
    return word & 0xFFFF, signed(word >> 16, 32), (word >> 48) & 0xFFFF


# Quadrant fold

def fold(table, angle):
    word = table[angle & 0xFF]
    s = signed(word, 16)
    c = signed(word >> 16, 16)
    quadrant = (angle >> 8) & 3
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return neg16(s), c
    if quadrant == 2:
        return neg16(c), neg16(s)
    return s, neg16(c)


# Aspect with first-order refinement

def aspect_trig(table, aspect):
    c0, s0 = fold(table, (aspect >> 6) & 0x3FF)
    delta = ((aspect & 0x3F) * DELTA_SCALE) >> 8
    cos_a = sat16(c0 - ((s0 * delta + (1 << 23)) >> 24))
    sin_a = sat16(s0 + ((c0 * delta + (1 << 23)) >> 24))
    return cos_a, sin_a


# Range, bin and carrier phase of one scatterer

def contribution(table, cos_a, sin_a, k_setting, offset, word):
    x, y, amplitude, start_phase = unpack_scatterer(word)
    range_fine = ((x * cos_a + y * sin_a) >> 6) + offset
    range_bin = range_fine >> 16
    valid = 0 <= range_bin < LINE_SAMPLES
    fraction = ((k_setting * (range_fine & 0x1FFFFFF)) >> 20) & 0xFFFF
    phase = (start_phase + fraction) & 0xFFFF
    angle = ((phase + 32) >> 6) & 0x3FF
    c, s = fold(table, angle)
    i_part = (amplitude * c + (1 << 15)) >> 16
    q_part = (amplitude * s + (1 << 15)) >> 16
    return valid, range_bin, i_part, q_part


def contributions(scene, table, k_setting, motion):
    aspect, offset, count = unpack_motion(motion)
    count = min(count, SCATTERERS)
    cos_a, sin_a = aspect_trig(table, aspect)
    return [contribution(table, cos_a, sin_a, k_setting, offset, scene[index]) for index in range(count)]


# Window accumulation of one slice

def accumulate(contribs, slice_index):
    window_i = [0] * (WINDOW_WORDS + 1)
    window_q = [0] * (WINDOW_WORDS + 1)
    for valid, range_bin, i_part, q_part in contribs:
        if not valid:
            continue
        w = range_bin - SLICE_BINS * slice_index + 63
        if 0 <= w < WINDOW_WORDS:
            window_i[w] = sat16(window_i[w] + i_part)
            window_q[w] = sat16(window_q[w] + q_part)
    return window_i, window_q


# Convolution, rounding and saturation

def convolve(window_i, window_q, taps, shift):
    tap_i = [signed(t, 16) for t in taps]
    tap_q = [signed(t >> 16, 16) for t in taps]
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    outputs = []
    for j in range(SLICE_BINS):
        acc_i = 0
        acc_q = 0
        for k in range(TAPS):
            xi = window_i[j + 63 - k]
            xq = window_q[j + 63 - k]
            acc_i += tap_i[k] * xi - tap_q[k] * xq
            acc_q += tap_i[k] * xq + tap_q[k] * xi
        out_i = sat16((acc_i + rounding) >> shift)
        out_q = sat16((acc_q + rounding) >> shift)
        outputs.append(pack_iq(out_i, out_q))
    return outputs


# One echo line in stream order

def line(scene, table, taps, k_setting, shift, motion):
    contribs = contributions(scene, table, k_setting & 0xFFFFFF, motion)
    echo = []
    for slice_index in range(4):
        window_i, window_q = accumulate(contribs, slice_index)
        if not any(window_i) and not any(window_q):
            echo.extend([0] * SLICE_BINS)
            continue
        echo.extend(convolve(window_i, window_q, taps[slice_index], shift & 0x1F))
    return echo


# Standard quarter-wave table

def round_half_up(value):
    return int(math.floor(value + 0.5))


def standard_table():
    table = []
    for i in range(TABLE_WORDS):
        s = round_half_up(32767 * math.sin(math.pi * i / 512))
        c = round_half_up(32767 * math.cos(math.pi * i / 512))
        table.append(pack_iq(s, c))
    return table


# Linear FM chirp, Q1.15

def chirp(length=TAPS, amplitude=0.5, sweep=0.9, start_phase=0.0):
    taps = []
    for k in range(length):
        t = k / (length - 1) - 0.5
        window = 0.54 - 0.46 * math.cos(2 * math.pi * k / (length - 1))
        phase = start_phase + math.pi * sweep * (length / 2) * t * t
        i_part = round_half_up(32767 * amplitude * window * math.cos(phase))
        q_part = round_half_up(32767 * amplitude * window * math.sin(phase))
        taps.append(pack_iq(sat16(i_part), sat16(q_part)))
    return taps
