# Propagation engine reference model

import collections
import math

import numpy as np

SIZE = 1024
LANES = 4
READ_CREDITS = 16
RESPIN_READ_CREDITS = 24
POSITIONS = np.arange(SIZE, dtype=np.int64)
PHASE_NAMES = ("a_p", "ct1_q", "b_q", "c_q", "ct2_p", "d_f")
FNV_OFFSET = 0xCBF29CE484222325
FNV_PRIME = 0x100000001B3


def bit_reverse(values):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(10):
        result |= ((values >> bit) & 1) << (9 - bit)
    return result


def signed_index(values):
    values = np.asarray(values, dtype=np.int64) & (SIZE - 1)
    return np.where(values >= SIZE // 2, values - SIZE, values)


def saturate(values, width):
    return np.clip(values, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def round_shift(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def coefficient_pair(exponent, points):
    angle = 2 * np.pi * np.asarray(exponent, dtype=np.float64) / points
    cosine = np.floor(np.cos(angle) * 2**14 + 0.5).astype(np.int64)
    sine = np.floor(-np.sin(angle) * 2**14 + 0.5).astype(np.int64)
    return cosine, sine


def position_bit(weight):
    return (POSITIONS // weight) & 1


def stage_factor(stage):
    if stage in (0, 4):
        block = SIZE >> stage
        turned = position_bit(block // 2) & position_bit(block // 4)
        return "quarter", turned.astype(bool)
    if stage in (1, 5):
        block = SIZE >> (stage - 1)
        column = 2 * position_bit(block // 8) + position_bit(block // 16)
        row = position_bit(block // 2) + 2 * position_bit(block // 4)
        return "coefficient", coefficient_pair(column * row, 16)
    if stage in (2, 6):
        block = SIZE >> (stage - 2)
        turned = position_bit(block // 8) & position_bit(block // 16)
        return "quarter", turned.astype(bool)
    if stage == 3:
        row = position_bit(512) + 2 * position_bit(256) + 4 * position_bit(128) + 8 * position_bit(64)
        return "coefficient", coefficient_pair((POSITIONS % 64) * row, 1024)
    if stage == 7:
        row = position_bit(32) + 2 * position_bit(16) + 4 * position_bit(8) + 8 * position_bit(4)
        return "coefficient", coefficient_pair((POSITIONS % 4) * row, 64)
    if stage == 8:
        turned = position_bit(2) & position_bit(1)
        return "quarter", turned.astype(bool)
    return "none", None


STAGE_FACTORS = [stage_factor(stage) for stage in range(10)]


def rotate_stage(i, q, stage, width, conjugate):
    kind, table = STAGE_FACTORS[stage]
    if kind == "quarter":
        if conjugate:
            turned_i, turned_q = -q, i
        else:
            turned_i, turned_q = q, -i
        turned_i = saturate(turned_i, width)
        turned_q = saturate(turned_q, width)
        return np.where(table, turned_i, i), np.where(table, turned_q, q)
    if kind == "coefficient":
        cosine, sine = table
        if conjugate:
            sine = -sine
        product_i = (i * cosine - q * sine + 2**13) >> 14
        product_q = (i * sine + q * cosine + 2**13) >> 14
        return saturate(product_i, width), saturate(product_q, width)
    return i, q


def butterfly(values, span):
    rows = values.shape[0]
    blocks = values.reshape(rows, SIZE // (2 * span), 2, span)
    upper = blocks[:, :, 0, :]
    lower = blocks[:, :, 1, :]
    return np.stack((upper + lower, upper - lower), axis=2).reshape(rows, SIZE)


def halve(values):
    # Saturate because 32767 - (-32768) halves to 32768.
    return saturate((values + 1) >> 1, 16)


def narrow(i, q, shift):
    wide_i = round_shift(i, shift)
    wide_q = round_shift(q, shift)
    narrow_i = saturate(wide_i, 16)
    narrow_q = saturate(wide_q, 16)
    saturated = (narrow_i != wide_i) | (narrow_q != wide_q)
    return narrow_i, narrow_q, saturated


def forward_transform(i, q, shift):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    for stage in range(10):
        span = 512 >> stage
        i = butterfly(i, span)
        q = butterfly(q, span)
        if stage <= 2:
            i = halve(i)
            q = halve(q)
            width = 16
        else:
            width = stage + 14
        i, q = rotate_stage(i, q, stage, width, False)
    return narrow(i, q, shift)


def inverse_transform(i, q, shift):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    saturated = None
    for stage in range(9, -1, -1):
        span = 512 >> stage
        if stage == 9 or stage <= 2:
            width = 16
        else:
            width = 25 - stage
        i, q = rotate_stage(i, q, stage, width, True)
        i = butterfly(i, span)
        q = butterfly(q, span)
        if stage <= 2:
            i = halve(i)
            q = halve(q)
        if stage == 3:
            i, q, saturated = narrow(i, q, shift)
    return i, q, saturated


def floor_sqrt(values):
    values = np.asarray(values, dtype=np.int64)
    root = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)

    # Correct the float estimate by one in either direction.
    root = np.where(root * root > values, root - 1, root)
    root = np.where((root + 1) * (root + 1) <= values, root + 1, root)
    return root


def bin_phase(k1, k2, frac_a, coef_b, coef_c):
    k1 = np.asarray(k1, dtype=np.int64)
    k2 = np.asarray(k2, dtype=np.int64)
    k_square = k1 * k1 + k2 * k2
    product = np.int64(coef_b) * k_square
    u = np.maximum(0, 2**50 - product) >> 26
    s = floor_sqrt(u << 24)
    denominator = 2**24 + s
    quotient = (k_square << 36) // denominator

    # Keep bits 45:30 of the 64-bit product, which wrapping leaves intact.
    wide = np.uint64(coef_c) * quotient.astype(np.uint64)
    t = ((wide >> np.uint64(30)) & np.uint64(0xFFFF)).astype(np.int64)
    return (frac_a - t) & 0xFFFF


def phase_table(function):
    angle = 2 * np.pi * np.arange(SIZE, dtype=np.float64) / SIZE
    values = np.floor(function(angle) * 2**15 + 0.5).astype(np.int64)
    return np.minimum(32767, values)


PHASE_COSINE = phase_table(np.cos)
PHASE_SINE = phase_table(np.sin)


def rotate_spectrum(i, q, row_indices, frac_a, coef_b, coef_c, k_limit):
    k1 = signed_index(bit_reverse(POSITIONS))[None, :]
    k2 = signed_index(bit_reverse(row_indices))[:, None]
    ph = bin_phase(k1, k2, frac_a, coef_b, coef_c)
    h = ((ph + 32) >> 6) % SIZE
    cosine = PHASE_COSINE[h]
    sine = PHASE_SINE[h]
    rotated_i = saturate((i * cosine - q * sine + 2**14) >> 15, 16)
    rotated_q = saturate((i * sine + q * cosine + 2**14) >> 15, 16)
    k_square = k1.astype(np.int64) ** 2 + k2.astype(np.int64) ** 2
    evanescent = np.int64(coef_b) * k_square > 2**50
    outside = (np.abs(k1) > k_limit) | (np.abs(k2) > k_limit) | evanescent
    return np.where(outside, 0, rotated_i), np.where(outside, 0, rotated_q)


def lane(i, q, inverse, rotate, scale, frac_a, coef_b, coef_c, k_limit, row_indices):
    if inverse:
        return inverse_transform(i, q, scale)
    i, q, saturated = forward_transform(i, q, scale)
    if rotate:
        i, q = rotate_spectrum(i, q, row_indices, frac_a, coef_b, coef_c, k_limit)
    return i, q, saturated


def step_constants(wavelength, pitch, dz):
    if wavelength == 0 or pitch == 0:
        return {"frac_a": 0, "coef_b": 0, "coef_c": 0, "k_limit": 0}
    a16 = (dz << 20) // wavelength
    ratio = (wavelength << 32) // pitch
    if ratio >= 2**33:
        raise ValueError("pitch must be above half a wavelength")
    coef_b = min(2**32 - 1, (ratio * ratio) >> 34)
    coef_c = min(2**34 - 1, (a16 * coef_b) >> 32)
    growth = (dz * dz << 16) // (1024 * pitch * pitch)
    spread = 2**16 + growth
    # Keep the divisor to 33 bits
    # Far distances give up to 70 bits, so the divisor keeps its leading 33 and the dividend
    # drops as many, which moves the bound by less than 2**-32 of itself.
    shift = max(0, spread.bit_length() - 33)
    k_limit = 511
    if coef_b > 0:
        k_limit = min(511, math.isqrt((2**66 >> shift) // (coef_b * (spread >> shift))))
    return {"frac_a": a16 % 2**16, "coef_b": coef_b, "coef_c": coef_c, "k_limit": k_limit}


def layer_table(function):
    angle = 2 * np.pi * np.arange(128, dtype=np.float64) / 128
    return np.floor(127 * function(angle) + 0.5).astype(np.int64)


LAYER_COSINE = layer_table(np.cos)
LAYER_SINE = layer_table(np.sin)


def mask_and_add(field_i, field_q, pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    amplitude = (pixels >> 8) & 255
    phase = (pixels >> 1) & 127
    silhouette = (pixels & 1) == 1
    i = saturate(np.where(silhouette, 0, field_i) + amplitude * LAYER_COSINE[phase], 16)
    q = saturate(np.where(silhouette, 0, field_q) + amplitude * LAYER_SINE[phase], 16)
    return i, q


def pack(i, q):
    words = ((np.asarray(i, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(q, dtype=np.int64) & 0xFFFF)
    return words.astype(np.uint32)


def unpack(words):
    words = np.asarray(words, dtype=np.int64)
    i = ((words >> 16) ^ 0x8000) - 0x8000
    q = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    return i, q


def scale_fields(scale):
    return scale & 7, (scale >> 4) & 7


def run_step(field_i, field_q, pixels, constants, forward_shift, inverse_shift):
    rows = np.arange(SIZE)
    checkpoints = {}
    saturation = {}

    # Phase A
    i, q = mask_and_add(field_i, field_q, pixels)
    i, q, _ = forward_transform(i, q, forward_shift)
    checkpoints["a_p"] = pack(i, q)

    # Phase CT1
    i = i.T.copy()
    q = q.T.copy()
    checkpoints["ct1_q"] = pack(i, q)

    # Phase B
    i, q, _ = forward_transform(i, q, forward_shift)
    i, q = rotate_spectrum(i, q, rows, constants["frac_a"], constants["coef_b"], constants["coef_c"], constants["k_limit"])
    checkpoints["b_q"] = pack(i, q)

    # Phase C
    i, q, saturated = inverse_transform(i, q, inverse_shift)
    saturation["c"] = saturated.sum(axis=1)
    checkpoints["c_q"] = pack(i, q)

    # Phase CT2
    i = i.T.copy()
    q = q.T.copy()
    checkpoints["ct2_p"] = pack(i, q)

    # Phase D
    i, q, saturated = inverse_transform(i, q, inverse_shift)
    saturation["d"] = saturated.sum(axis=1)
    checkpoints["d_f"] = pack(i, q)
    return i, q, checkpoints, saturation


def lane_flags(saturation):
    # Lane k transforms rows 4n + k of every pass
    flags = 0
    for counts in saturation.values():
        for lane in range(LANES):
            if np.any(counts[lane::LANES]):
                flags |= 1 << lane
    return flags


def run_frame(registers, fields, layers, progress=None, respin=False):
    forward_shift, inverse_shift = scale_fields(registers["SCALE"])
    fields = dict(fields)
    results = {}
    flags = 0
    for step in range(12):
        if not (registers["STEPS"] >> step) & 1:
            continue
        colour, layer = divmod(step, 4)
        constants = step_constants(registers["WAVELENGTH%d" % colour], registers["PITCH"], registers["DZ%d" % layer])
        if layer == 0:
            field_i = np.zeros((SIZE, SIZE), dtype=np.int64)
            field_q = np.zeros((SIZE, SIZE), dtype=np.int64)
        else:
            field_i, field_q = fields[colour]
        i, q, checkpoints, saturation = run_step(field_i, field_q, layers[step], constants, forward_shift, inverse_shift)
        fields[colour] = (i, q)
        results[step] = {"constants": constants, "checkpoints": checkpoints, "saturation": saturation}

        # The respin's SATURATION register after the step, cleared before the frame
        if respin:
            flags |= lane_flags(saturation)
            results[step]["flags"] = flags
        if progress:
            progress(step, results[step])
    return fields, results


def read_credits(respin=False):
    return RESPIN_READ_CREDITS if respin else READ_CREDITS


def credit_loop(latency, respin=False, cycles=4000):
    # Run the read engine's credit loop with a read wanted in every cycle and ready high
    # A credit comes back in the cycle of its return, and the request that takes it is at
    # the port in the next cycle.
    credits = read_credits(respin)
    count = 0
    request_valid = False
    due = collections.deque()
    accepted = 0
    peak = 0
    for cycle in range(cycles):
        if request_valid:
            due.append(cycle + latency)
            if cycle >= cycles // 2:
                accepted += 1
        peak = max(peak, len(due))
        returned = bool(due) and due[0] == cycle
        if returned:
            due.popleft()
        load = count < credits or returned
        if load and not returned:
            count += 1
        elif returned and not load:
            count -= 1
        request_valid = load
    return {"peak": peak, "rate": accepted / (cycles - cycles // 2)}


def mix32(values):
    x = np.asarray(values, dtype=np.uint64) & np.uint64(0xFFFFFFFF)
    x = x.astype(np.uint32)
    x ^= x >> np.uint32(16)
    x *= np.uint32(0x7FEB352D)
    x ^= x >> np.uint32(15)
    x *= np.uint32(0x846CA68B)
    x ^= x >> np.uint32(16)
    return x


def seed_grid(multiplier, index):
    rows = np.arange(SIZE, dtype=np.uint64)[:, None]
    columns = np.arange(SIZE, dtype=np.uint64)[None, :]
    offset = (multiplier * (index + 1)) % 2**32
    return (np.uint64(offset) + rows * np.uint64(SIZE) + columns) & np.uint64(0xFFFFFFFF)


def sign_extend12(values):
    return ((values & 0xFFF) ^ 0x800) - 0x800


def field_samples(colour):
    h = mix32(seed_grid(0x9E3779B9, colour)).astype(np.int64)
    return sign_extend12(h), sign_extend12(h >> 16)


def layer_pixels(step):
    h = mix32(seed_grid(0x85EBCA6B, step)).astype(np.int64)
    rows = np.arange(SIZE, dtype=np.int64)[:, None]
    columns = np.arange(SIZE, dtype=np.int64)[None, :]
    radius = 100 + 50 * (step % 4)
    silhouette = ((rows - 512) ** 2 + (columns - 512) ** 2 < radius**2).astype(np.int64)
    amplitude = np.where(silhouette == 1, (h >> 2) & 0x3F, 0)
    phase = (h >> 8) & 0x7F
    return (amplitude << 8) | (phase << 1) | silhouette


def row_hash(words):
    words = np.asarray(words, dtype=np.uint64)
    h = np.full(words.shape[0], FNV_OFFSET, dtype=np.uint64)
    prime = np.uint64(FNV_PRIME)
    for column in range(words.shape[1]):
        h = (h ^ words[:, column]) * prime
    return h
