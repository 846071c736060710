import numpy as np

from .config import FIRST_ACCEPTED_CYCLE

LANES = 4
SAMPLES_PER_LANE = 4
SAMPLES_PER_CYCLE = LANES * SAMPLES_PER_LANE
SUM_WIDTH = 12


def unpack_stokes(words):
    raw = b"".join(int(word).to_bytes(64, "little") for word in words)
    octets = np.frombuffer(raw, dtype=np.uint8).reshape(-1, SAMPLES_PER_CYCLE, 4)
    samples = octets.astype(np.int64)
    samples[:, :, 1:] = octets[:, :, 1:].view(np.int8)
    return samples


def pack_stokes(samples):
    octets = np.asarray(samples, dtype=np.int64).astype(np.uint8)
    return [int.from_bytes(row.tobytes(), "little") for row in octets]


def as_samples(stokes):
    if isinstance(stokes, np.ndarray) and stokes.ndim == 3:
        samples = stokes.astype(np.int64)
        if samples.shape[1:] != (SAMPLES_PER_CYCLE, 4):
            raise ValueError("samples must have shape (cycles, 16, 4)")
        if samples[:, :, 0].min(initial=0) < 0 or samples[:, :, 0].max(initial=0) > 255:
            raise ValueError("S0 out of range")
        if samples[:, :, 1:].min(initial=0) < -128 or samples[:, :, 1:].max(initial=0) > 127:
            raise ValueError("S1..S3 out of range")
        return samples
    return unpack_stokes(stokes)


def accepted_valid(valid):
    valid = np.asarray(valid, dtype=np.int64) & 0xF
    cycle = np.arange(len(valid))
    bits = (valid[:, None] >> np.arange(LANES)) & 1
    bits[cycle < FIRST_ACCEPTED_CYCLE] = 0
    return bits


def window_sums(samples, lane_valid, window):
    cycles = slice(4 * window, 4 * window + 4)
    block = samples[cycles].reshape(4, LANES, SAMPLES_PER_LANE, 4)
    totals = block.sum(axis=(0, 2))
    modulus = 1 << SUM_WIDTH
    sums = totals % modulus
    sums[:, 1:] = np.where(sums[:, 1:] >= modulus // 2, sums[:, 1:] - modulus, sums[:, 1:])
    full = lane_valid[cycles].all(axis=0).astype(np.int64)
    if 4 * window < FIRST_ACCEPTED_CYCLE:
        sums[:] = 0
    return sums, full


def fields(samples, coefs, coef_width):
    shift = coef_width - 2
    stokes = samples[:, :, 1:]
    coefs = np.asarray(coefs, dtype=np.int64)
    in_phase = np.einsum("csf,cf->cs", stokes, coefs[:, 0:3])
    quadrature = np.einsum("csf,cf->cs", stokes, coefs[:, 3:6])
    result = np.empty(samples.shape[:2] + (2,), dtype=np.int64)
    result[:, :, 0] = np.clip((in_phase + (1 << (shift - 1))) >> shift, -128, 127)
    result[:, :, 1] = np.clip((quadrature + (1 << (shift - 1))) >> shift, -128, 127)
    return result


def field_words(field_values):
    octets = np.asarray(field_values, dtype=np.int64).astype(np.uint8)
    words = octets.reshape(len(octets), LANES, 2 * SAMPLES_PER_LANE)
    return words.copy().view("<u8")[:, :, 0]
