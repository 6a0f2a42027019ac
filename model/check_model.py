#!/usr/bin/env python3
# ============================================================================
# check_model.py  Bit-accurate model against floating-point references
# ============================================================================

import sys

import numpy as np

import beamformer_setup as setup
import make_cases
import onehunga_model as model

results = []


def record(name, passed, figure):
    results.append(passed)
    print(f"  {'ok  ' if passed else 'FAIL'} {name:44s} {figure}")


def signal_to_error(reference, measured):
    error = np.sum(np.abs(measured - reference) ** 2)
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / error)


# ============================================================================
# Units
# ============================================================================

def check_units():
    print("Units")
    rng = np.random.default_rng(1)

    # Transform against the exact DFT
    width = model.IQ_WIDTH
    data_i = rng.integers(-(1 << width), 1 << width, (200, 64)) // 4
    data_q = rng.integers(-(1 << width), 1 << width, (200, 64)) // 4
    out_i, out_q = model.fft64(data_i, data_q)
    exact = np.fft.fft(data_i + 1j * data_q, axis=-1)
    ratio = signal_to_error(exact, out_i + 1j * out_q)
    record("fft64 forward against the DFT", ratio > 80, f"{ratio:6.1f} dB")

    swapped_q, swapped_i = model.fft64(data_q, data_i)
    exact = np.fft.ifft(data_i + 1j * data_q, axis=-1) * 64
    ratio = signal_to_error(exact, swapped_i + 1j * swapped_q)
    record("fft64 inverse by I/Q swap", ratio > 80, f"{ratio:6.1f} dB")

    # Phase accumulation against the closed form
    matches = True
    for _ in range(100):
        c0, c1, c2 = (int(value) for value in rng.integers(0, 1 << 32, 3))
        phases = model.phase_generator(c0, c1, c2)
        closed = [(c0 + c1 * n + c2 * n * n) % (1 << 32) for n in range(32)]
        matches &= list(phases) == closed
    record("phase accumulation equals c0 + c1 n + c2 n^2", matches, "")

    # Table weights against the ideal phasor
    phases = rng.integers(0, 1 << 32, 10000)
    weight_i, weight_q = model.sine_weight(phases, model.standard_sine_table())
    ideal = 32767 * np.exp(2j * np.pi * ((phases >> 21) + 0.5) / 2048)
    error = np.max(np.abs(weight_i + 1j * weight_q - ideal))
    record("sine table weight error", error < 1.0, f"{error:6.2f} LSB")


# ============================================================================
# Beamformer
# ============================================================================

def programmed_state(registers, bins, table=None):
    state = model.reset_state()
    writes = setup.register_writes(registers)
    writes += setup.table_writes(table or model.standard_sine_table())
    for bin_index in bins:
        writes += setup.kernel_writes(registers, bin_index)
    for address, data in writes:
        model.axi_write(state, address, data)
    return state


def beamform(state, bin_index, focus_range, fields, width):
    data_i = model.field_to_value(fields[0], width)
    data_q = model.field_to_value(fields[1], width)
    table = model.table_from_words(state["table_words"])
    beams_i, beams_q, beam_exp = model.process_bin(bin_index, focus_range, data_i, data_q,
                                                   state["registers"], table,
                                                   state["kernel_words"], width)
    measured = (beams_i + 1j * beams_q) * 2.0 ** beam_exp
    frequency = setup.bin_frequency(state["registers"], bin_index)
    reference = setup.reference_beams(data_i + 1j * data_q, frequency, focus_range)
    reference *= setup.expected_gain(state["registers"], bin_index)
    return measured, reference


def peak(beams):
    return tuple(int(index) for index in np.unravel_index(np.argmax(np.abs(beams)), beams.shape))


def check_beamformer():
    registers = setup.standard_registers()
    state = programmed_state(registers, [10, 16, 22])
    rng = np.random.default_rng(2)

    target = make_cases.target_fields(registers, 16, 21, 21, 0.15, 16000)
    tone = make_cases.tone_fields(registers, 10, 20, 9, 16000)
    noise = make_cases.random_fields(rng, 16000)
    scenes = [("focused point target, bin 16, R 150", 16, 150, target, (21, 21)),
              ("single tone, bin 10, R 0", 10, 0, tone, (9, 20)),
              ("random plane, bin 22, R 500", 22, 500, noise, None)]

    for width in (16, 12, 10):
        print(f"Beamformer against the direct sum, W = {width}")
        limit = 6 * width - 45
        for name, bin_index, focus_range, fields, expected_peak in scenes:
            measured, reference = beamform(state, bin_index, focus_range, fields, width)
            ratio = signal_to_error(reference, measured)
            figure = f"{ratio:6.1f} dB (limit {limit} dB)"
            if expected_peak:
                figure += f", peak (v, u) = {peak(measured)}"
            passed = ratio >= limit and (expected_peak is None or peak(measured) == expected_peak)
            record(name, passed, figure)

    # Focusing gain of the direct sum on the point target
    frequency = setup.bin_frequency(registers, 16)
    elements = target[0] + 1j * target[1]
    focused = np.max(np.abs(setup.reference_beams(elements, frequency, 150)))
    unfocused = np.max(np.abs(setup.reference_beams(elements, frequency, 0)))
    gain = 20 * np.log10(focused / unfocused)
    record("Fresnel term raises the point target peak", gain > 3, f"{gain:6.1f} dB")


# ============================================================================
# Corner samples
# ============================================================================

def check_corners():
    print("Full-scale corner case")
    stream = make_cases.case_full_scale()
    model.saturations.clear()
    output, _ = model.run_stream(stream.beats, stream.writes)
    counts = dict(model.saturations)
    record("saturation reached in the corner case", bool(counts),
           ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))

    # Pre-weight results that need the extra integer bit
    registers = setup.standard_registers()
    table = model.standard_sine_table()
    width = model.IQ_WIDTH
    limit = 1 << (width - 1)
    extended = 0
    for bin_index, field in ((7, 32767), (15, -32768)):
        coefficients = model.bin_coefficients(registers, bin_index, 0)[0]["pre"]
        weight_i, weight_q = model.sine_weight(model.phase_generator(*coefficients), table)
        value = model.field_to_value(np.full(32, field, dtype=np.int64), width)
        pre_i, pre_q = model.complex_multiply(value, value, weight_i, weight_q,
                                              width + 1, "pre_weight")
        outside = (pre_i >= limit) | (pre_i < -limit) | (pre_q >= limit) | (pre_q < -limit)
        extended += int(np.count_nonzero(outside))
    record("pre-weight results beyond W bits, standard table", extended > 0,
           f"{extended} of 64 samples in two rows")


def main():
    check_units()
    check_beamformer()
    check_corners()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
