# ============================================================================
# beamformer_setup.py  Register settings, kernels and floating reference
# ============================================================================

import math

import numpy as np

import onehunga_model as model

# Array and units
SOUND_SPEED = 1500.0
PITCH = 1.5e-3
FREQUENCY_UNIT = 8.0
RANGE_UNIT = 1.0e-3

# Beam grid in tangent of the angle, from element 0 of each axis
GRID_START = -0.5
GRID_STEP = 1.0 / 32

# Bins from 368 kHz in steps of 4 kHz
BIN_BASE = 46000
BIN_STEP = 500

SCALE = 2.0 ** 48


def standard_registers():
    pre_c1 = round(-GRID_START * FREQUENCY_UNIT * PITCH / SOUND_SPEED * SCALE)
    chirp = round(-GRID_STEP * FREQUENCY_UNIT * PITCH / (2 * SOUND_SPEED) * SCALE)
    fresnel = round(FREQUENCY_UNIT * PITCH ** 2 / (2 * SOUND_SPEED * RANGE_UNIT) * SCALE)

    registers = {"CTRL": 0, "BIN_BASE": BIN_BASE, "BIN_STEP": BIN_STEP}
    for axis in range(2):
        registers[f"PRE_C1[{axis}]"] = pre_c1 & 0xFFFFFFFF
        registers[f"PRE_C2[{axis}]"] = chirp & 0xFFFFFFFF
        registers[f"FRESNEL_K[{axis}]"] = fresnel & 0xFFFFFFFF
        registers[f"POST_C1[{axis}]"] = 0
        registers[f"POST_C2[{axis}]"] = chirp & 0xFFFFFFFF
    return registers


def bin_scale(registers, bin_index):
    return registers["BIN_BASE"] + bin_index * registers["BIN_STEP"]


def bin_frequency(registers, bin_index):
    return bin_scale(registers, bin_index) * FREQUENCY_UNIT


# ============================================================================
# Kernel spectra
# ============================================================================

def chirp_spectrum(registers, bin_index, axis):
    scale = bin_scale(registers, bin_index)
    chirp = model.signed(model.scale_by_bin(registers[f"PRE_C2[{axis}]"], scale), 32)
    taps = np.zeros(model.FRAME, dtype=complex)
    for offset in range(-(model.POINTS - 1), model.POINTS):
        turns = (chirp * offset * offset) % (1 << 32) / 2.0 ** 32
        taps[offset % model.FRAME] = np.exp(-2j * np.pi * turns)
    return np.fft.fft(taps)


def kernel_words(registers, bin_index, axis, gain=1.0):
    spectrum = chirp_spectrum(registers, bin_index, axis)
    spectrum *= gain * 32767 / np.max(np.abs(spectrum))
    words = []
    for value in spectrum:
        real = math.floor(value.real + 0.5)
        imag = math.floor(value.imag + 0.5)
        words.append(model.pack_sample(real, imag))
    return words


def kernel_gain(registers, bin_index, axis):
    """Gain of one axis's kernel multiply and inverse transform."""
    spectrum = chirp_spectrum(registers, bin_index, axis)
    return model.FRAME * 32767 / (32768 * np.max(np.abs(spectrum)))


# ============================================================================
# Programming writes
# ============================================================================

def register_writes(registers):
    writes = []
    for name, offset in model.REGISTER_OFFSETS.items():
        if name != "CTRL":
            writes.append((offset, registers[name] & 0xFFFFFFFF))
    return writes


def table_writes(table):
    return [(model.SINE_WINDOW + 4 * a, word) for a, word in enumerate(model.table_words(table))]


def kernel_writes(registers, bin_index, gain=1.0):
    writes = []
    for axis in range(2):
        for sample, word in enumerate(kernel_words(registers, bin_index, axis, gain)):
            address = model.KERNEL_WINDOW + 4 * model.kernel_index(bin_index, axis, sample)
            writes.append((address, word))
    return writes


def enable_write():
    return (model.REGISTER_OFFSETS["CTRL"], 1)


# ============================================================================
# Floating reference
# ============================================================================

def steering_matrix(frequency, focus_range):
    start = frequency * PITCH * GRID_START / SOUND_SPEED
    step = frequency * PITCH * GRID_STEP / SOUND_SPEED
    fresnel = 0.0
    if focus_range:
        fresnel = frequency * PITCH ** 2 / (2 * SOUND_SPEED * focus_range * RANGE_UNIT)
    beam = np.arange(model.POINTS)[:, np.newaxis]
    element = np.arange(model.POINTS)[np.newaxis, :]
    turns = fresnel * element ** 2 - (start + beam * step) * element
    return np.exp(2j * np.pi * turns)


def reference_beams(elements, frequency, focus_range):
    """Direct sum over the elements (y, x), beams (v, u)."""
    steering = steering_matrix(frequency, focus_range)
    return steering @ elements @ steering.T


def expected_gain(registers, bin_index, table_amplitude=32767):
    weight = table_amplitude / 32768
    gain = weight ** 4
    for axis in range(2):
        gain *= kernel_gain(registers, bin_index, axis)
    return gain


# ============================================================================
# Element fields
# ============================================================================

def quantize(values):
    real = np.clip(np.floor(values.real + 0.5), -32768, 32767).astype(np.int64)
    imag = np.clip(np.floor(values.imag + 0.5), -32768, 32767).astype(np.int64)
    return real, imag


def beam_direction(beam):
    return GRID_START + beam * GRID_STEP


def point_target(frequency, beam_u, beam_v, depth, amplitude):
    """Spherical wave from a point at the centre of beam (v, u)."""
    wavenumber = 2 * np.pi * frequency / SOUND_SPEED
    x = np.arange(model.POINTS)[np.newaxis, :] * PITCH
    y = np.arange(model.POINTS)[:, np.newaxis] * PITCH
    target_x = depth * beam_direction(beam_u)
    target_y = depth * beam_direction(beam_v)
    distance = np.sqrt((x - target_x) ** 2 + (y - target_y) ** 2 + depth ** 2)
    return amplitude * np.exp(-1j * wavenumber * (distance - depth))


def plane_tone(frequency, beam_u, beam_v, amplitude):
    per_element = frequency * PITCH / SOUND_SPEED
    x = np.arange(model.POINTS)[np.newaxis, :]
    y = np.arange(model.POINTS)[:, np.newaxis]
    turns = per_element * (beam_direction(beam_u) * x + beam_direction(beam_v) * y)
    return amplitude * np.exp(2j * np.pi * turns)
