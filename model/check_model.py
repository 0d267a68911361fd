# Reference model checks

import argparse
import math
import time

import numpy as np

import asp_model as model

PITCH = 59840
WAVELENGTHS = (8512, 8320, 7200)
DISTANCES = (50_000_000, 20_000_000, 10_000_000, 5_000_000)
FAR_DISTANCES = (500_000_000, 2_190_047_353, 2**32 - 1)
C_DISTANCES = (700_000_000, 800_000_000, 950_000_000)
FINE_PITCH = 5107
PHASE_LIMIT = 2.0**-8
BIT_REVERSED = model.bit_reverse(model.POSITIONS)

outcomes = []


def report(name, passed, detail):
    print("%s  %-34s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
    outcomes.append(passed)


def random_rows(generator, rows, amplitude):
    i = generator.integers(-amplitude, amplitude, (rows, model.SIZE))
    q = generator.integers(-amplitude, amplitude, (rows, model.SIZE))
    return i, q


def error_figures(i, q, reference):
    error = np.abs(np.stack((i - reference.real, q - reference.imag)))
    return error.max(), math.sqrt((error**2).mean())


def check_forward(generator, amplitude, shift, max_limit, rms_limit):
    i, q = random_rows(generator, 256, amplitude)
    out_i, out_q, saturated = model.forward_transform(i, q, shift)
    reference = np.fft.fft(i + 1j * q, axis=1)[:, BIT_REVERSED] * 2.0 ** -(shift + 3)
    largest, rms = error_figures(out_i, out_q, reference)
    passed = largest <= max_limit and rms <= rms_limit and not saturated.any()
    detail = "f=%d input +-%d: max %.2f LSB (limit %d), rms %.3f LSB (limit %.1f)" % (shift, amplitude, largest, max_limit, rms, rms_limit)
    report("forward against numpy.fft.fft", passed, detail)


def check_inverse(generator, amplitude, shift, max_limit, rms_limit):
    i, q = random_rows(generator, 256, amplitude)
    out_i, out_q, saturated = model.inverse_transform(i, q, shift)
    spectrum = np.empty(i.shape, dtype=complex)
    spectrum[:, BIT_REVERSED] = i + 1j * q
    reference = np.fft.ifft(spectrum, axis=1) * model.SIZE * 2.0 ** -(shift + 3)
    largest, rms = error_figures(out_i, out_q, reference)
    passed = largest <= max_limit and rms <= rms_limit and not saturated.any()
    detail = "i=%d input +-%d: max %.2f LSB (limit %d), rms %.3f LSB (limit %.1f)" % (shift, amplitude, largest, max_limit, rms, rms_limit)
    report("inverse against numpy.fft.ifft", passed, detail)


def check_round_trip(generator, amplitude, forward_shift, inverse_shift, max_limit, rms_limit):
    i, q = random_rows(generator, 256, amplitude)
    spectrum_i, spectrum_q, _ = model.forward_transform(i, q, forward_shift)
    out_i, out_q, saturated = model.inverse_transform(spectrum_i, spectrum_q, inverse_shift)
    largest, rms = error_figures(out_i, out_q, i + 1j * q)
    passed = largest <= max_limit and rms <= rms_limit and not saturated.any()
    detail = "f=%d i=%d input +-%d: max %.2f LSB (limit %d), rms %.3f LSB (limit %.1f)" % (forward_shift, inverse_shift, amplitude, largest, max_limit, rms, rms_limit)
    report("forward then inverse", passed, detail)


def check_floor_sqrt(generator):
    roots = generator.integers(0, 2**24, 20000)
    values = np.concatenate((roots * roots, roots * roots - 1, roots * roots + 1, generator.integers(0, 2**48, 20000), [0, 2**48]))
    values = np.maximum(values, 0)
    expected = np.array([math.isqrt(int(value)) for value in values])
    mismatches = int((model.floor_sqrt(values) != expected).sum())
    report("floor square root", mismatches == 0, "%d values up to 2**48, %d mismatches" % (values.size, mismatches))


def exact_phase(k1, k2, wavelength, dz, pitch_register=PITCH):
    ratio = (wavelength / 16) / (1024 * pitch_register / 16)
    distance = dz / (wavelength / 16)
    cycles = distance * np.sqrt(1 - ratio**2 * (k1 * k1 + k2 * k2))
    return cycles - np.floor(cycles)


def check_phase(wavelength, dz, pitch_register=PITCH):
    constants = model.step_constants(wavelength, pitch_register, dz)
    if constants["coef_c"] == 2**34 - 1:
        raise ValueError("coef_c saturates at %d nm %d nm" % (wavelength // 16, dz))
    limit = constants["k_limit"]
    band = np.arange(-limit, limit + 1, dtype=np.int64)
    k1 = band[None, :]
    k2 = band[:, None]
    ph = model.bin_phase(k1, k2, constants["frac_a"], constants["coef_b"], constants["coef_c"])

    # Judge only propagating bins
    propagating = constants["coef_b"] * (k1 * k1 + k2 * k2) <= 2**50
    exact = exact_phase(k1.astype(float), k2.astype(float), wavelength, dz, pitch_register)
    error = np.where(propagating, ph / 2.0**16 - np.nan_to_num(exact), 0.0)
    error = np.abs(error - np.round(error)).max()
    distance = "%d mm" % (dz // 1_000_000) if dz >= 1_000_000 else "%d um" % (dz // 1000)
    name = "phase %d nm %s pitch %d" % (wavelength // 16, distance, pitch_register)
    report(name, error <= PHASE_LIMIT, "max error %.3g cycle (%.4f of 2**-8) over %d bins, k_limit %d" % (error, error / PHASE_LIMIT, band.size**2, limit))


def check_band_limit(wavelength, dz, pitch_register=PITCH):
    constants = model.step_constants(wavelength, pitch_register, dz)
    pitch = pitch_register / 16
    bound = 1024 * pitch / ((wavelength / 16) * math.sqrt(1 + (dz / (512 * pitch)) ** 2))
    expected = min(511, math.floor(bound))
    name = "k_limit %d nm %d mm" % (wavelength // 16, dz // 1_000_000)
    report(name, constants["k_limit"] == expected, "k_limit %d, bound %.3f" % (constants["k_limit"], bound))


def check_bench_limit():
    limit = model.step_constants(8512, PITCH, 50_000_000)["k_limit"]
    report("k_limit at 50 mm 532 nm 3.74 um", limit == 275, "k_limit %d, expected 275" % limit)


def scalar_mix32(value):
    x = value % 2**32
    x ^= x >> 16
    x = (x * 0x7FEB352D) % 2**32
    x ^= x >> 15
    x = (x * 0x846CA68B) % 2**32
    x ^= x >> 16
    return x


def scalar_sign_extend12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def check_test_data():
    points = [(0, 0), (0, 1), (1, 0), (511, 600), (512, 512), (1023, 1023), (700, 300)]
    mismatches = 0
    for colour in range(3):
        field_i, field_q = model.field_samples(colour)
        for row, column in points:
            h = scalar_mix32(0x9E3779B9 * (colour + 1) + row * 1024 + column)
            expected = (scalar_sign_extend12(h), scalar_sign_extend12(h >> 16))
            mismatches += (int(field_i[row, column]), int(field_q[row, column])) != expected
    for step in (0, 5, 11):
        pixels = model.layer_pixels(step)
        for row, column in points:
            h = scalar_mix32(0x85EBCA6B * (step + 1) + row * 1024 + column)
            silhouette = int((row - 512) ** 2 + (column - 512) ** 2 < (100 + 50 * (step % 4)) ** 2)
            amplitude = (h >> 2) & 0x3F if silhouette else 0
            expected = (amplitude << 8) | (((h >> 8) & 0x7F) << 1) | silhouette
            mismatches += int(pixels[row, column]) != expected
    report("field and layer formulas", mismatches == 0, "%d points, %d mismatches" % (len(points) * 6, mismatches))


def check_row_hash(generator):
    words = generator.integers(0, 2**32, (4, model.SIZE)).astype(np.uint32)
    hashes = model.row_hash(words)
    mismatches = 0
    for row in range(words.shape[0]):
        h = 0xCBF29CE484222325
        for word in words[row]:
            h = ((h ^ int(word)) * 0x100000001B3) % 2**64
        mismatches += int(hashes[row]) != h
    report("row hash", mismatches == 0, "4 rows, %d mismatches" % mismatches)


def check_step(wavelength, dz, step, rms_limit):
    colour = WAVELENGTHS.index(wavelength)
    constants = model.step_constants(wavelength, PITCH, dz)
    field_i, field_q = model.field_samples(colour)
    pixels = model.layer_pixels(step)
    start = time.time()
    out_i, out_q, _, saturation = model.run_step(field_i, field_q, pixels, constants, 2, 2)
    elapsed = time.time() - start

    # Propagate the lane input in floating point
    in_i, in_q = model.mask_and_add(field_i, field_q, pixels)
    band = model.signed_index(np.arange(model.SIZE))
    ky = band[:, None].astype(float)
    kx = band[None, :].astype(float)
    transfer = np.exp(2j * np.pi * exact_phase(kx, ky, wavelength, dz))
    limit = constants["k_limit"]
    transfer[(np.abs(kx) > limit) | (np.abs(ky) > limit)] = 0
    reference = np.fft.ifft2(np.fft.fft2(in_i + 1j * in_q) * transfer)

    largest, rms = error_figures(out_i, out_q, reference)
    signal = math.sqrt((np.abs(reference) ** 2).mean())
    saturated = int(saturation["c"].sum() + saturation["d"].sum())
    name = "step %d nm %d mm against float" % (wavelength // 16, dz // 1_000_000)
    detail = "rms %.2f LSB (limit %.1f), max %.1f LSB, signal rms %.0f, %d saturated, %.1f s" % (rms, rms_limit, largest, signal, saturated, elapsed)
    report(name, rms <= rms_limit, detail)


# Propagate one step of a field with an empty layer, against the exact transfer function
# Evanescent bins get their true decay, which is below 1e-5 at the distances used here.
def check_propagation(name, wavelength, pitch_register, dz, field_i, field_q, rms_limit):
    constants = model.step_constants(wavelength, pitch_register, dz)
    pixels = np.zeros((model.SIZE, model.SIZE), dtype=np.int64)
    start = time.time()
    out_i, out_q, _, _ = model.run_step(field_i, field_q, pixels, constants, 2, 2)
    elapsed = time.time() - start
    band = model.signed_index(np.arange(model.SIZE))
    ky = band[:, None].astype(float)
    kx = band[None, :].astype(float)
    ratio = (wavelength / 16) / (1024 * pitch_register / 16)
    root = np.sqrt((1 - ratio**2 * (kx * kx + ky * ky)).astype(complex))
    transfer = np.exp(2j * np.pi * (dz / (wavelength / 16)) * root)
    limit = constants["k_limit"]
    transfer[(np.abs(kx) > limit) | (np.abs(ky) > limit)] = 0
    reference = np.fft.ifft2(np.fft.fft2(field_i + 1j * field_q) * transfer)
    signal = math.sqrt((np.abs(reference) ** 2).mean())
    error = math.sqrt((np.abs(out_i + 1j * out_q - reference) ** 2).mean())
    detail = "relative rms %.4f (limit %.2f), signal rms %.1f, k_limit %d, coef_c %09x, %.1f s" % (error / signal, rms_limit, signal, limit, constants["coef_c"], elapsed)
    report(name, error / signal <= rms_limit, detail)


def spot_field(generator):
    rows = np.arange(model.SIZE, dtype=float)[:, None] - 512
    columns = np.arange(model.SIZE, dtype=float)[None, :] - 512
    spot = np.floor(150 * np.exp(-(rows**2 + columns**2) / (2 * 160.0**2)) + 0.5).astype(np.int64)
    noise_i, noise_q = random_rows(generator, model.SIZE, 4)
    return spot + noise_i, noise_q


def check_respin_flags(generator):
    # Only row 6, which lane 2 transforms, is loud enough to saturate at i = 0
    i, q = random_rows(generator, 8, 2**9)
    i[6], q[6] = random_rows(generator, 1, 2**15)
    _, _, saturated = model.inverse_transform(i, q, 0)
    counts = saturated.sum(axis=1)
    flags = model.lane_flags({"c": counts, "d": np.zeros_like(counts)})
    quiet = model.lane_flags({"c": np.zeros_like(counts), "d": np.zeros_like(counts)})
    passed = flags == 0b0100 and quiet == 0 and counts[6] > 0
    report("respin lane flags", passed, "saturated per row %s, flags %s (expected 0100), %s without events" % (" ".join(str(count) for count in counts), format(flags, "04b"), format(quiet, "04b")))


def check_respin_credits():
    figures = []
    passed = True
    for latency in (1, 15, 16, 23, 40):
        for respin in (False, True):
            credits = model.read_credits(respin)
            loop = model.credit_loop(latency, respin)
            rate = min(1.0, credits / (latency + 1))
            passed = passed and loop["peak"] == min(credits, latency + 1) and abs(loop["rate"] - rate) < 0.01
            figures.append("%d/%d peak %d" % (latency, credits, loop["peak"]))
    report("respin credit loop", passed and model.read_credits(True) == 24, ", ".join(figures))


def inject_twiddle():
    cosine, sine = model.STAGE_FACTORS[1][1]
    model.STAGE_FACTORS[1] = ("coefficient", (cosine, -sine))


def inject_narrowing():
    original = model.round_shift
    model.round_shift = lambda values, shift: original(values, shift + 1)


def inject_phase():
    original = model.step_constants

    def shifted(wavelength, pitch, dz):
        constants = dict(original(wavelength, pitch, dz))
        constants["frac_a"] = (constants["frac_a"] + 1024) % 2**16
        return constants

    model.step_constants = shifted


def inject_limit():
    original = model.step_constants

    def widened(wavelength, pitch, dz):
        constants = dict(original(wavelength, pitch, dz))
        constants["k_limit"] += 1
        return constants

    model.step_constants = widened


def inject_sqrt():
    model.floor_sqrt = lambda values: np.floor(np.sqrt(np.asarray(values, dtype=np.float64))).astype(np.int64) + 1


def inject_data():
    original = model.mix32
    model.mix32 = lambda values: original(values) ^ np.uint32(1)
    model.FNV_OFFSET ^= 1


def inject_lanes():
    original = model.lane_flags
    model.lane_flags = lambda saturation: (original(saturation) << 1) & 0xF


def inject_credits():
    model.RESPIN_READ_CREDITS = 23


FAULTS = {
    "twiddle": inject_twiddle,
    "narrowing": inject_narrowing,
    "phase": inject_phase,
    "limit": inject_limit,
    "sqrt": inject_sqrt,
    "data": inject_data,
    "lanes": inject_lanes,
    "credits": inject_credits,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", choices=sorted(FAULTS), help="perturb the model to show that the checks fail")
    arguments = parser.parse_args()
    if arguments.inject:
        print("injecting fault: %s" % arguments.inject, flush=True)
        FAULTS[arguments.inject]()
    start = time.time()
    generator = np.random.default_rng(20261221)

    # Transforms
    check_forward(generator, 2**13, 2, 32, 2.5)
    check_forward(generator, 2**11, 0, 128, 10.0)
    check_inverse(generator, 2**11, 2, 4, 1.0)
    check_inverse(generator, 2**9, 0, 6, 1.0)
    check_round_trip(generator, 2**11, 2, 2, 16, 3.0)
    check_round_trip(generator, 2**11, 1, 3, 16, 3.0)

    # Phase generator
    check_floor_sqrt(generator)
    for wavelength in WAVELENGTHS:
        for dz in DISTANCES:
            check_phase(wavelength, dz)
    for wavelength in WAVELENGTHS:
        for dz in DISTANCES:
            check_band_limit(wavelength, dz)
    check_bench_limit()

    # Far distances, where G exceeds 32 bits
    for dz in FAR_DISTANCES:
        check_phase(8512, dz)
        check_band_limit(8512, dz)
    check_band_limit(8512, 600_000_000, 16000)

    # C beyond 1/4, and a pitch under 0.71 wavelengths
    for dz in C_DISTANCES:
        check_phase(8512, dz, 16000)
    check_phase(8512, 40_000, FINE_PITCH)
    check_propagation("step 532 nm 1 um 800 mm spot against exact", 8512, 16000, 800_000_000, *spot_field(generator), 0.1)
    check_propagation("step 532 nm 1 um 450 mm spot against exact", 8512, 16000, 450_000_000, *spot_field(generator), 0.1)
    check_propagation("step 532 nm 319 nm 40 um against exact", 8512, FINE_PITCH, 40_000, *random_rows(generator, model.SIZE, 3000), 0.02)

    # Test data
    check_test_data()
    check_row_hash(generator)

    # Respin
    check_respin_flags(generator)
    check_respin_credits()

    # Layer steps
    check_step(8512, 20_000_000, 1, 6.0)
    check_step(7200, 50_000_000, 11, 6.0)

    print("elapsed %.1f s" % (time.time() - start))
    passed = sum(outcomes)
    print("%d passed, %d failed" % (passed, len(outcomes) - passed))
    return 0 if passed == len(outcomes) else 1


if __name__ == "__main__":
    raise SystemExit(main())
