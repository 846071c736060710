import numpy as np
import pytest

import svrmodel
from svrmodel import LOOP_CYCLES
from svrmodel.tracker import coef_unpack, coef_word


def step_stimulus(window, cycles=360):
    samples = np.zeros((cycles, 16, 4), dtype=np.int64)
    samples[:, :, 0] = 2
    samples[:, 0::2, 1] = 112
    samples[:, 1:15:2, 1] = -128
    samples[4 * window:4 * window + 4, :, 2] = 20
    return samples


def changes(result):
    used = result.coef_used
    return list(np.flatnonzero((used[17:] != used[16:-1]).any(axis=1)) + 17)


def test_loop_latency_constant():
    assert LOOP_CYCLES == 25


@pytest.mark.parametrize("window", [20, 40, 41])
@pytest.mark.parametrize("coef_width", [10, 12, 14])
def test_one_update_reaches_port_cycle(window, coef_width):
    result = svrmodel.run(step_stimulus(window), np.full(360, 0xF), coef_width=coef_width)
    first = 4 * window + 24
    assert changes(result) == [first]

    one = 1 << (coef_width - 2)
    assert tuple(result.coef_used[first - 1]) == (0, one, 0, 0, 0, one)
    assert result.coef_used[first][0] < 0
    assert result.window(window).coefs == tuple(result.coef_used[first])
    assert result.window(window - 1).coefs == tuple(result.coef_used[first - 1])
    assert [w.index for w in result.windows if w.signs != (0, 0)] == [window]


def test_window_not_full_is_skipped():
    flags = np.full(360, 0xF)
    flags[4 * 40 + 2] = 0x7
    result = svrmodel.run(step_stimulus(40), flags)
    assert result.window(40).window_ok == 0
    assert changes(result) == []


def test_track_en_low_freezes_the_rotation():
    result = svrmodel.run(step_stimulus(40), np.full(360, 0xF), svrmodel.Config(track_en=0))
    assert all(window.window_ok == 0 for window in result.windows)
    assert changes(result) == []
    assert all(window.power == 0 for window in result.windows)


@pytest.mark.parametrize("coef_width", [10, 12, 14])
def test_fields_show_the_update(coef_width):
    window = 40
    result = svrmodel.run(step_stimulus(window), np.full(360, 0xF), coef_width=coef_width)
    first = 4 * window + 24
    in_phase = result.fields[:, :, 0]
    assert (in_phase[200:, 1:15:2] == 1).all()
    assert (in_phase[first:, 1:15:2] == 1).all()
    assert (in_phase[first - 1 - 16:first, 1:15:2] == 0).all()
    assert (in_phase[4 * window:4 * window + 4] == 20).all()


@pytest.mark.parametrize("coef_width", [10, 12, 14])
def test_reset_coefficients_reach_cycles_12_to_15(coef_width):
    one = 1 << (coef_width - 2)
    samples = step_stimulus(40)
    samples[:, :, 1:] = 5
    result = svrmodel.run(samples, np.full(360, 0xF), coef_width=coef_width)
    assert (result.coef_used[12] == 0).all()
    assert (result.coef_used[13:17] == (0, one, 0, 0, 0, one)).all()
    assert (result.fields[12] == 0).all()
    assert (result.fields[13:17] == 5).all()

    result = svrmodel.run(samples, np.full(360, 0xF), coef_width=coef_width, coef_reset=(0, 1, 0, 0, 0, 1))
    assert (result.coef_used[13:16] == (0, 1, 0, 0, 0, 1)).all()
    assert (result.fields[13:16] == 0).all()
    assert (result.fields[16] == 5).all()


def test_coef_word_layout():
    coefs = (-1, 2, -3, 4, -2048, 2047)
    word = coef_word(coefs, 12)
    assert word & 0xFFF == 0xFFF
    assert (word >> 12) & 0xFFF == 2
    assert (word >> 60) & 0xFFF == 0x7FF
    assert coef_unpack(word, 12) == coefs
