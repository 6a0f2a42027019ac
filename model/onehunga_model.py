# ============================================================================
# onehunga_model.py  Bit-accurate model of the beamformer
# ============================================================================

import math
import re
from collections import Counter
from pathlib import Path

import numpy as np

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "onehunga_pkg.sv"


def package_parameter(name):
    match = re.search(rf"^\s*localparam\s+int\s+{name}\s*=\s*(\d+)\s*;",
                      PACKAGE.read_text(), re.M)
    if match is None:
        raise RuntimeError(f"{PACKAGE}: no localparam {name}")
    return int(match.group(1))


# The width is read from the RTL package, to keep the model, the cases and
# the design on one value.
IQ_WIDTH = package_parameter("IQ_WIDTH")
FIELD_WIDTH = 16
POINTS = 32
FRAME = 64
BINS = 32
BEATS_PER_BIN = 512

# DISCARD_COUNT fields saturate here
DISCARD_LIMIT = 0xFFFF

# Saturation events per unit, for the corner cases
saturations = Counter()

# Plane A exponents after P3, one array per bin, for the corner cases
column_exponents = []


# ============================================================================
# Number format
# ============================================================================

def round_half_up(value, shift):
    value = np.asarray(value, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    half = np.left_shift(np.int64(1), np.maximum(shift - 1, 0))
    rounded = np.right_shift(value + half, shift)
    return np.where(shift > 0, rounded, value)


def saturate(value, bits, unit):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    value = np.asarray(value, dtype=np.int64)
    clipped = np.clip(value, low, high)
    count = int(np.count_nonzero(clipped != value))
    if count:
        saturations[unit] += count
    return clipped


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field_to_value(field, width):
    # Upper W bits of a 16-bit field
    return np.right_shift(np.asarray(field, dtype=np.int64), FIELD_WIDTH - width)


def value_to_field(value, width):
    return np.left_shift(np.asarray(value, dtype=np.int64), FIELD_WIDTH - width) & 0xFFFF


def pack_sample(real, imag):
    return (int(imag) & 0xFFFF) << 16 | (int(real) & 0xFFFF)


def unpack_sample(word):
    return signed(word & 0xFFFF, 16), signed(word >> 16, 16)


# ============================================================================
# Sine table and weights
# ============================================================================

def standard_sine_table():
    return [math.floor(32767 * math.sin(2 * math.pi * (i + 0.5) / 2048) + 0.5)
            for i in range(512)]


def table_words(table):
    return [(table[511 - a] & 0xFFFF) << 16 | (table[a] & 0xFFFF) for a in range(256)]


def table_from_words(words):
    table = [0] * 512
    for a, word in enumerate(words):
        table[a] = signed(word & 0xFFFF, 16)
        table[511 - a] = signed(word >> 16, 16)
    return table


def sine_weight(phase, table):
    phase = np.asarray(phase, dtype=np.int64)
    table = np.asarray(table, dtype=np.int64)
    quadrant = (phase >> 30) & 3
    index = (phase >> 21) & 511
    sine = table[index]
    cosine = table[511 - index]

    weight_i = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                         [cosine, -sine, -cosine], sine)
    weight_q = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                         [sine, cosine, -sine], -cosine)
    return weight_i, weight_q


def phase_generator(c0, c1, c2, count=POINTS):
    mask = 0xFFFFFFFF
    phase = c0 & mask
    step = (c1 + c2) & mask
    phases = []
    for _ in range(count):
        phases.append(phase)
        phase = (phase + step) & mask
        step = (step + 2 * c2) & mask
    return np.array(phases, dtype=np.int64)


# ============================================================================
# Lane units
# ============================================================================

def input_aligner(data_i, data_q, in_shift, width=IQ_WIDTH):
    aligned_i = round_half_up(data_i, in_shift)
    aligned_q = round_half_up(data_q, in_shift)

    bound = np.sum(np.abs(aligned_i) + np.abs(aligned_q), axis=-1)
    frame_shift = np.full(bound.shape, 7, dtype=np.int64)
    for shift in range(7, -1, -1):
        frame_shift = np.where(bound < (1 << (width - 1 + shift)), shift, frame_shift)
    return aligned_i, aligned_q, frame_shift


def complex_multiply(x_i, x_q, w_i, w_q, bits, unit):
    real = round_half_up(x_i * w_i - x_q * w_q, 15)
    imag = round_half_up(x_i * w_q + x_q * w_i, 15)
    return saturate(real, bits, unit), saturate(imag, bits, unit)


def rotate_negative_j(v_i, v_q, power):
    power %= 4
    if power == 0:
        return v_i, v_q
    if power == 1:
        return v_q, -v_i
    if power == 2:
        return -v_i, -v_q
    return -v_q, v_i


def twiddle_constants(exponent, points):
    angle = 2 * math.pi * exponent / points
    cosine = math.floor(16384 * math.cos(angle) + 0.5)
    sine = math.floor(-16384 * math.sin(angle) + 0.5)
    return cosine, sine


def twiddle(v_i, v_q, exponents, points, bits, unit):
    constants = [twiddle_constants(e, points) for e in exponents]
    cosine = np.array([c for c, _ in constants], dtype=np.int64)
    sine = np.array([s for _, s in constants], dtype=np.int64)
    real = round_half_up(v_i * cosine - v_q * sine, 14)
    imag = round_half_up(v_i * sine + v_q * cosine, 14)
    return saturate(real, bits, unit), saturate(imag, bits, unit)


def fft64_stages(x_i, x_q, width=IQ_WIDTH):
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    shape = x_i.shape[:-1]

    # First radix-4 step
    z1_i = np.zeros(shape + (4, 16), dtype=np.int64)
    z1_q = np.zeros(shape + (4, 16), dtype=np.int64)
    m = np.arange(16)
    for k1 in range(4):
        sum_i = np.zeros(shape + (16,), dtype=np.int64)
        sum_q = np.zeros(shape + (16,), dtype=np.int64)
        for n1 in range(4):
            term_i, term_q = rotate_negative_j(x_i[..., 16 * n1:16 * n1 + 16],
                                               x_q[..., 16 * n1:16 * n1 + 16], n1 * k1)
            sum_i = sum_i + term_i
            sum_q = sum_q + term_q
        z1_i[..., k1, :], z1_q[..., k1, :] = twiddle(sum_i, sum_q, m * k1, 64,
                                                     width + 3, "twiddle1")

    # Second radix-4 step
    z2_i = np.zeros(shape + (4, 4, 4), dtype=np.int64)
    z2_q = np.zeros(shape + (4, 4, 4), dtype=np.int64)
    m2 = np.arange(4)
    for k1 in range(4):
        for k2 in range(4):
            sum_i = np.zeros(shape + (4,), dtype=np.int64)
            sum_q = np.zeros(shape + (4,), dtype=np.int64)
            for m1 in range(4):
                term_i, term_q = rotate_negative_j(z1_i[..., k1, 4 * m1:4 * m1 + 4],
                                                   z1_q[..., k1, 4 * m1:4 * m1 + 4], m1 * k2)
                sum_i = sum_i + term_i
                sum_q = sum_q + term_q
            z2_i[..., k1, k2, :], z2_q[..., k1, k2, :] = twiddle(
                sum_i, sum_q, m2 * k2, 16, width + 5, "twiddle2")

    # Last radix-4 step, natural order
    out_i = np.zeros(shape + (64,), dtype=np.int64)
    out_q = np.zeros(shape + (64,), dtype=np.int64)
    for k1 in range(4):
        for k2 in range(4):
            for k3 in range(4):
                sum_i = np.zeros(shape, dtype=np.int64)
                sum_q = np.zeros(shape, dtype=np.int64)
                for step in range(4):
                    term_i, term_q = rotate_negative_j(z2_i[..., k1, k2, step],
                                                       z2_q[..., k1, k2, step], step * k3)
                    sum_i = sum_i + term_i
                    sum_q = sum_q + term_q
                out_i[..., k1 + 4 * k2 + 16 * k3] = sum_i
                out_q[..., k1 + 4 * k2 + 16 * k3] = sum_q

    return {"z1": (z1_i, z1_q), "z2": (z2_i, z2_q), "x": (out_i, out_q)}


def fft64(x_i, x_q, width=IQ_WIDTH):
    return fft64_stages(x_i, x_q, width)["x"]


def frame_shift_output(x_i, x_q, frame_shift, width=IQ_WIDTH):
    shift = np.asarray(frame_shift, dtype=np.int64)[..., np.newaxis]
    out_i = saturate(round_half_up(x_i, shift), width, "frame_shift")
    out_q = saturate(round_half_up(x_q, shift), width, "frame_shift")
    return out_i, out_q


def forward_frame(data_i, data_q, in_shift, pre_coefficients, table, kernel_i, kernel_q,
                  width=IQ_WIDTH):
    """Samples (..., 32) in, 64 outputs and the frame shift out."""
    data_i = np.asarray(data_i, dtype=np.int64)
    data_q = np.asarray(data_q, dtype=np.int64)
    aligned_i, aligned_q, shift = input_aligner(data_i, data_q, in_shift, width)

    # Pre-weight
    weight_i, weight_q = sine_weight(phase_generator(*pre_coefficients), table)
    pre_i, pre_q = complex_multiply(aligned_i, aligned_q, weight_i, weight_q,
                                    width + 1, "pre_weight")

    # Transform of 32 samples and 32 zeros
    pad = np.zeros(pre_i.shape[:-1] + (FRAME - POINTS,), dtype=np.int64)
    x_i, x_q = fft64(np.concatenate([pre_i, pad], axis=-1),
                     np.concatenate([pre_q, pad], axis=-1), width)
    x_i, x_q = frame_shift_output(x_i, x_q, shift, width)

    # Kernel, widened from W bits
    kernel_i = np.left_shift(field_to_value(kernel_i, width), FIELD_WIDTH - width)
    kernel_q = np.left_shift(field_to_value(kernel_q, width), FIELD_WIDTH - width)
    out_i, out_q = complex_multiply(x_i, x_q, kernel_i, kernel_q, width, "kernel")
    return out_i, out_q, shift


def inverse_frame(data_i, data_q, in_shift, post_coefficients, table, width=IQ_WIDTH):
    """Samples (..., 64) in, 32 outputs and the frame shift out."""
    data_i = np.asarray(data_i, dtype=np.int64)
    data_q = np.asarray(data_q, dtype=np.int64)
    aligned_i, aligned_q, shift = input_aligner(data_i, data_q, in_shift, width)

    # Swap at both ends of the forward transform
    swapped_i, swapped_q = fft64(aligned_q, aligned_i, width)
    x_i, x_q = frame_shift_output(swapped_q, swapped_i, shift, width)

    # Post-weight
    weight_i, weight_q = sine_weight(phase_generator(*post_coefficients), table)
    out_i, out_q = complex_multiply(x_i[..., :POINTS], x_q[..., :POINTS],
                                    weight_i, weight_q, width, "post_weight")
    return out_i, out_q, shift


# ============================================================================
# Coefficients
# ============================================================================

AXIS_REGISTERS = ("PRE_C1", "PRE_C2", "FRESNEL_K", "POST_C1", "POST_C2")


def scale_by_bin(coefficient, scale):
    return ((signed(coefficient, 32) * scale) >> 16) & 0xFFFFFFFF


def bin_coefficients(registers, bin_index, focus_range):
    scale = (registers["BIN_BASE"] & 0xFFFF) + bin_index * (registers["BIN_STEP"] & 0xFFFF)
    coefficients = []
    for axis in range(2):
        value = {name: registers[f"{name}[{axis}]"] for name in AXIS_REGISTERS}
        pre_c2 = scale_by_bin(value["PRE_C2"], scale)
        if focus_range:
            # Division truncates toward zero
            dividend = signed(scale_by_bin(value["FRESNEL_K"], scale), 32)
            quotient = abs(dividend) // focus_range
            pre_c2 += quotient if dividend >= 0 else -quotient
        coefficients.append({
            "pre": (0, scale_by_bin(value["PRE_C1"], scale), pre_c2 & 0xFFFFFFFF),
            "post": (0, scale_by_bin(value["POST_C1"], scale),
                     scale_by_bin(value["POST_C2"], scale)),
        })
    return coefficients


# ============================================================================
# Element loader
# ============================================================================

def element_loader(beats, width=IQ_WIDTH):
    """Beats are (header, data) pairs. Returns the complete bins and flags.

    The flags also hold the DISCARD_COUNT fields, counted from 0 with no
    clear during the stream.
    """
    bins = []
    flags = {"HEADER_ERROR": 0, "ORPHAN_ERROR": 0, "HEADER_DISCARDS": 0, "ORPHAN_DROPS": 0}
    open_bin = None
    for position, (header, data) in enumerate(beats):
        if header:
            if open_bin is not None:
                flags["HEADER_ERROR"] = 1
                flags["HEADER_DISCARDS"] = min(flags["HEADER_DISCARDS"] + 1, DISCARD_LIMIT)
            open_bin = {"bin": data & 0x1F, "range": (data >> 16) & 0xFFFF, "words": []}
            continue

        if open_bin is None:
            flags["ORPHAN_ERROR"] = 1
            flags["ORPHAN_DROPS"] = min(flags["ORPHAN_DROPS"] + 1, DISCARD_LIMIT)
            continue

        open_bin["words"].append(data)
        if len(open_bin["words"]) == BEATS_PER_BIN:
            fields = np.zeros((POINTS, POINTS, 2), dtype=np.int64)
            for beat, word in enumerate(open_bin["words"]):
                row, column = divmod(beat, 16)
                for half in range(2):
                    fields[row, 2 * column + half] = unpack_sample(word >> (32 * half))
            values = field_to_value(fields, width)
            bins.append({"bin": open_bin["bin"], "range": open_bin["range"],
                         "data_i": values[..., 0], "data_q": values[..., 1],
                         "last_beat": position})
            open_bin = None
    return bins, flags


def discard_count(flags):
    """DISCARD_COUNT register value from the flags of element_loader."""
    return flags["ORPHAN_DROPS"] << 16 | flags["HEADER_DISCARDS"]


# ============================================================================
# Kernel store
# ============================================================================

def kernel_index(bin_index, axis, sample):
    # Kernel window word index of one sample (byte offset / 4)
    return 128 * bin_index + 64 * axis + sample


def kernel_samples(kernel_words, bin_index, axis):
    start = kernel_index(bin_index, axis, 0)
    words = kernel_words[start:start + FRAME]
    pairs = np.array([unpack_sample(int(word)) for word in words], dtype=np.int64)
    return pairs[:, 0], pairs[:, 1]


# ============================================================================
# Passes and drain
# ============================================================================

def process_bin(bin_index, focus_range, data_i, data_q, registers, table, kernel_words,
                width=IQ_WIDTH):
    """Element plane (y, x) in, beams (v, u) and the drain exponent out."""
    coefficients = bin_coefficients(registers, bin_index, focus_range)
    row_kernel = kernel_samples(kernel_words, bin_index, 0)
    column_kernel = kernel_samples(kernel_words, bin_index, 1)

    # P1, rows
    plane_a_i, plane_a_q, shift = forward_frame(data_i, data_q, 0, coefficients[0]["pre"],
                                                table, *row_kernel, width)
    exponent_a = shift

    # P2, rows
    plane_b_i, plane_b_q, shift = inverse_frame(plane_a_i, plane_a_q, 0,
                                                coefficients[0]["post"], table, width)
    exponent_b = exponent_a + shift

    # P3, columns aligned to the largest row exponent
    largest = int(exponent_b.max())
    in_shift = np.minimum(largest - exponent_b, 31)[np.newaxis, :]
    plane_a_i, plane_a_q, shift = forward_frame(plane_b_i.T, plane_b_q.T, in_shift,
                                                coefficients[1]["pre"], table,
                                                *column_kernel, width)
    exponent_a = largest + shift
    column_exponents.append(exponent_a)

    # P4, columns
    plane_b_i, plane_b_q, shift = inverse_frame(plane_a_i, plane_a_q, 0,
                                                coefficients[1]["post"], table, width)
    exponent_b = exponent_a + shift

    # Drain aligned to the largest column exponent
    beam_exp = int(exponent_b.max())
    align = np.minimum(beam_exp - exponent_b, 31)[:, np.newaxis]
    beams_i = round_half_up(plane_b_i, align).T
    beams_q = round_half_up(plane_b_q, align).T
    return beams_i, beams_q, beam_exp


def beam_beats(bin_index, beam_exp, beams_i, beams_q, width=IQ_WIDTH):
    fields_i = value_to_field(beams_i, width)
    fields_q = value_to_field(beams_q, width)
    beats = []
    for beat in range(BEATS_PER_BIN):
        row, column = divmod(beat, 16)
        data = 0
        for half in range(2):
            u = 2 * column + half
            data |= pack_sample(fields_i[row, u], fields_q[row, u]) << (32 * half)
        beats.append((int(beat == BEATS_PER_BIN - 1), bin_index, beam_exp, data))
    return beats


# ============================================================================
# Control state and streams
# ============================================================================

REGISTER_OFFSETS = {"CTRL": 0x0004, "BIN_BASE": 0x0010, "BIN_STEP": 0x0014}
for _axis, _base in ((0, 0x0020), (1, 0x0040)):
    for _slot, _name in enumerate(AXIS_REGISTERS):
        REGISTER_OFFSETS[f"{_name}[{_axis}]"] = _base + 4 * _slot

SINE_WINDOW = 0x1000
KERNEL_WINDOW = 0x8000


def reset_state():
    return {"registers": {name: 0 for name in REGISTER_OFFSETS},
            "table_words": [0] * 256,
            "kernel_words": np.zeros(BINS * 128, dtype=np.int64)}


def axi_write(state, address, data):
    if SINE_WINDOW <= address < SINE_WINDOW + 0x400:
        state["table_words"][(address - SINE_WINDOW) >> 2] = data
        return
    if KERNEL_WINDOW <= address < KERNEL_WINDOW + 0x4000:
        state["kernel_words"][(address - KERNEL_WINDOW) >> 2] = data
        return
    for name, offset in REGISTER_OFFSETS.items():
        if offset == address:
            state["registers"][name] = data
            return
    raise ValueError(f"no writable location at 0x{address:04X}")


def run_stream(beats, writes, width=IQ_WIDTH):
    """Writes are (beat, address, data), made before that element beat.

    A bin uses the state after every write placed at or before its last
    sample beat.
    """
    state = reset_state()
    bins, flags = element_loader(beats, width)
    pending = sorted(writes, key=lambda write: write[0])
    output = []
    for loaded in bins:
        while pending and pending[0][0] <= loaded["last_beat"]:
            _, address, data = pending.pop(0)
            axi_write(state, address, data)
        table = table_from_words(state["table_words"])
        beams_i, beams_q, beam_exp = process_bin(loaded["bin"], loaded["range"],
                                                 loaded["data_i"], loaded["data_q"],
                                                 state["registers"], table,
                                                 state["kernel_words"], width)
        output.append({"bin": loaded["bin"], "range": loaded["range"], "exp": beam_exp,
                       "beams_i": beams_i, "beams_q": beams_q})
    return output, flags


# ============================================================================
# Element beats
# ============================================================================

def header_beat(bin_index, focus_range):
    return (1, (focus_range & 0xFFFF) << 16 | (bin_index & 0x1F))


def sample_beats(fields_i, fields_q):
    beats = []
    for beat in range(BEATS_PER_BIN):
        row, column = divmod(beat, 16)
        data = 0
        for half in range(2):
            x = 2 * column + half
            data |= pack_sample(fields_i[row, x], fields_q[row, x]) << (32 * half)
        beats.append((0, data))
    return beats
