import numpy as np


def jones_rotation(tilt, retardance, ellipticity=0.0):
    # the S1 axis moves by 2 * tilt in Stokes space, the rest turns about S1
    cos_t, sin_t = np.cos(tilt), np.sin(tilt)
    mix = np.array([[cos_t, -sin_t], [sin_t, cos_t]], dtype=complex)
    phase = np.diag([np.exp(1j * retardance), np.exp(-1j * retardance)])
    twist = np.array([[np.cos(ellipticity), 1j * np.sin(ellipticity)],
                      [1j * np.sin(ellipticity), np.cos(ellipticity)]])
    return twist @ mix @ phase


def qpsk(rng, count, amplitude):
    bits = rng.integers(0, 2, size=(count, 2))
    return amplitude * ((2 * bits[:, 0] - 1) + 1j * (2 * bits[:, 1] - 1))


def qam16(rng, count, amplitude):
    levels = rng.integers(0, 4, size=(count, 2)) * 2 - 3
    return amplitude * (levels[:, 0] + 1j * levels[:, 1])


def stokes(x_pol, y_pol):
    s0 = np.abs(x_pol) ** 2 + np.abs(y_pol) ** 2
    s1 = np.abs(x_pol) ** 2 - np.abs(y_pol) ** 2
    cross = x_pol * np.conj(y_pol)
    return np.stack([s0, s1, 2 * cross.real, -2 * cross.imag], axis=-1)


def quantize(values):
    rounded = np.rint(values).astype(np.int64)
    rounded[..., 0] = np.clip(rounded[..., 0], 0, 255)
    rounded[..., 1:] = np.clip(rounded[..., 1:], -128, 127)
    return rounded


def self_coherent(rng, cycles, carrier_power, symbols, matrix, noise_sigma):
    count = cycles * 16
    carrier = np.full(count, np.sqrt(carrier_power), dtype=complex)
    jones = matrix @ np.stack([carrier, symbols])
    noise = rng.normal(scale=noise_sigma, size=(2, count)) + 1j * rng.normal(scale=noise_sigma, size=(2, count))
    jones = jones + noise
    return quantize(stokes(jones[0], jones[1])).reshape(cycles, 16, 4)


def stokes_axis_angle(matrix):
    rotated = stokes(*(matrix @ np.array([1.0, 0.0])))
    return float(np.arccos(np.clip(rotated[1] / rotated[0], -1.0, 1.0)))
