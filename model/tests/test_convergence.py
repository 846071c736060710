import numpy as np

import svrmodel
from svrmodel import signals

CYCLES = 1600


def tracked_carrier(seed=7):
    rng = np.random.default_rng(seed)
    matrix = signals.jones_rotation(0.22, 0.7, 0.12)
    samples = signals.self_coherent(rng, CYCLES, 90.0, np.zeros(CYCLES * 16), matrix, 0.7)
    return signals.stokes_axis_angle(matrix), svrmodel.run(samples, np.full(CYCLES, 0xF))


def off_axis(window):
    a1, a2, a3 = window.rotated
    return a2 / a1, a3 / a1


def test_rotation_is_large_at_start():
    angle, result = tracked_carrier()
    assert 0.45 < angle < 0.55
    first = np.hypot(*off_axis(result.windows[0]))
    assert first > 0.4


def test_off_axis_falls_to_noise_level():
    _, result = tracked_carrier()
    late = np.array([off_axis(window) for window in result.windows[-150:]])

    # window-mean noise is about 2 * sqrt(90) * 0.7 / 8 / 90 = 0.018 of the carrier axis
    assert np.abs(late).mean(axis=0).max() < 0.025
    assert np.abs(late.mean(axis=0)).max() < 0.005


def test_rotation_norm_stays_at_one():
    _, result = tracked_carrier()
    norms = [np.sqrt(sum(v * v for v in window.q)) / 16384 for window in result.windows]
    assert max(abs(norm - 1) for norm in norms) < 1e-3
    assert sum(window.signs != (0, 0) for window in result.windows) > len(result.windows) // 2
