import numpy as np
import pytest

from svrmodel import lane
from svrmodel.fixed import round_shift, sat_signed, sign, wrap_signed
from svrmodel.tracker import ISQ, coefficients, floored_power, inverse_sqrt, rotation, update

IDENTITY = (16384, 0, 0, 0)


def one_sample(s1, s2, s3, coefs, coef_width):
    samples = np.zeros((1, 16, 4), dtype=np.int64)
    samples[0, 0, 1:] = (s1, s2, s3)
    return tuple(lane.fields(samples, [coefs], coef_width)[0, 0])


def test_saturation():
    assert sat_signed(127, 8) == 127
    assert sat_signed(128, 8) == 127
    assert sat_signed(-128, 8) == -128
    assert sat_signed(-129, 8) == -128
    assert sat_signed(2048, 12) == 2047
    assert sat_signed(-5000, 12) == -2048
    assert wrap_signed(0x800, 12) == -2048
    assert wrap_signed(4080, 12) == -16


def test_round_half_up():
    assert round_shift(511, 10) == 0
    assert round_shift(512, 10) == 1
    assert round_shift(-512, 10) == 0
    assert round_shift(-513, 10) == -1
    assert round_shift(1535, 10) == 1
    assert round_shift(1536, 10) == 2


@pytest.mark.parametrize("coef_width", range(10, 15))
def test_field_rounding_edges(coef_width):
    one = 1 << (coef_width - 2)
    half = one // 2

    # c0 * S1 lands exactly on a half LSB
    assert one_sample(1, 0, 0, (half, 0, 0, 0, 0, 0), coef_width) == (1, 0)
    assert one_sample(-1, 0, 0, (half, 0, 0, 0, 0, 0), coef_width) == (0, 0)
    assert one_sample(1, 0, 0, (half - 1, 0, 0, 0, 0, 0), coef_width) == (0, 0)
    assert one_sample(-1, 0, 0, (half + 1, 0, 0, 0, 0, 0), coef_width) == (-1, 0)
    assert one_sample(0, 37, -5, (0, one, 0, 0, 0, one), coef_width) == (37, -5)


@pytest.mark.parametrize("coef_width", range(10, 15))
def test_field_saturation(coef_width):
    top = (1 << (coef_width - 1)) - 1
    bottom = -(1 << (coef_width - 1))
    assert one_sample(127, 127, 127, (top, top, top, bottom, bottom, bottom), coef_width) == (127, -128)
    assert one_sample(-128, -128, -128, (top, top, top, bottom, bottom, bottom), coef_width) == (-128, 127)


def test_isq_table_ends():
    assert ISQ[16] == 32768
    assert ISQ[64] == 16384
    assert ISQ[255] == 8208
    assert all(ISQ[m] > ISQ[m + 1] for m in range(16, 255))


def test_inverse_sqrt_ranges():
    assert inverse_sqrt(16) == 32768
    assert inverse_sqrt(255) == 8208
    assert inverse_sqrt(256) == 8192
    assert inverse_sqrt(1023) == ISQ[255] >> 1
    assert inverse_sqrt(1024) == 4096
    assert inverse_sqrt(32767) == ISQ[127] >> 4


def test_carrier_power_floor():
    assert floored_power(0, 64) == 64
    assert floored_power(-3000, 64) == 64
    assert floored_power(10, 64) == 64
    assert floored_power(100, 64) == 100
    assert floored_power(10, 0) == 16
    assert floored_power(-1, 5) == 16
    assert floored_power(12, 15) == 16
    assert floored_power(17, 15) == 17
    assert floored_power(100, 4000) == 4000


@pytest.mark.parametrize("power", [-20000, -1, 0, 1, 15, 16])
def test_coefficients_at_the_floor(power):
    assert coefficients(IDENTITY, power, 16, 64, 12) == (0, 1024, 0, 0, 0, 1024)
    assert coefficients(IDENTITY, power, 16, 0, 12) == (0, 2047, 0, 0, 0, 2047)
    assert coefficients(IDENTITY, power, 16, 15, 12) == (0, 2047, 0, 0, 0, 2047)


@pytest.mark.parametrize("coef_width", range(10, 15))
def test_coefficient_rounding_and_saturation(coef_width):
    one = 1 << (coef_width - 2)
    assert coefficients(IDENTITY, 64, 16, 64, coef_width) == (0, one, 0, 0, 0, one)
    assert coefficients(IDENTITY, 256, 16, 64, coef_width) == (0, one // 2, 0, 0, 0, one // 2)

    # at p = 64 and GAIN = 16, h = 2^18 and r21 = 2z, so this z puts r21 * h exactly at -0.5 LSB
    z = -(1 << (14 - coef_width))
    assert rotation((16384, 0, 0, z))[1][0] * (1 << 18) == -(1 << (33 - coef_width))
    assert coefficients((16384, 0, 0, z), 64, 16, 64, coef_width)[0] == 0
    assert coefficients((16384, 0, 0, z - 1), 64, 16, 64, coef_width)[0] == -1
    assert coefficients((16384, 0, 0, -z), 64, 16, 64, coef_width)[0] == 1

    top = (1 << (coef_width - 1)) - 1
    assert coefficients(IDENTITY, 16, 255, 16, coef_width) == (0, top, 0, 0, 0, top)
    flipped = (0, 16384, 0, 0)
    assert coefficients(flipped, 16, 255, 16, coef_width) == (0, -top - 1, 0, 0, 0, -top - 1)


def test_rotation_identity_and_half_turn():
    assert rotation(IDENTITY) == ((16384, 0, 0), (0, 16384, 0), (0, 0, 16384))
    assert rotation((0, 16384, 0, 0)) == ((16384, 0, 0), (0, -16384, 0), (0, 0, -16384))


def test_update_signs_and_step():
    result = update((0, 1000, 500, -300), IDENTITY, 3)
    assert result.signs == (1, -1)
    assert result.q == (16384, 0, -32, -32)
    assert result.power == 500

    result = update((100, -60, 0, 0), IDENTITY, 7)
    assert result.signs == (0, 0)
    assert result.q == IDENTITY
    assert result.power == 20

    result = update((0, 0, -1, 1), IDENTITY, 7)
    assert result.signs == (-1, 1)
    assert result.q == (16384, 0, 2, 2)


def test_update_general_state():
    result = update((0, 3000, -1500, 800), (16000, 1000, -2000, 3000), 3)
    assert result.rotated == (50717200, -8052800, 23608200)
    assert result.signs == (-1, 1)
    assert result.q == (15952, 1006, -1963, 3021)
    assert result.power == 1547


def test_update_saturates_q():
    assert update((0, 0, 0, 0), (32767,) * 4, 3).q == (-32768,) * 4


def test_update_renormalizes():
    grown = (16500, 0, 0, 0)
    assert update((0, 0, 0, 0), grown, 3).q == ((16500 * ((49152 - (16500 * 16500 >> 14)) >> 1)) >> 14, 0, 0, 0)
    assert update((0, 0, 0, 0), grown, 3).q[0] < 16500


def test_sign():
    assert (sign(-7), sign(0), sign(9)) == (-1, 0, 1)


def test_lane_sums_and_full():
    samples = np.zeros((24, 16, 4), dtype=np.int64)
    samples[:, :, 0] = 255
    samples[:, :, 1] = -128
    samples[:, :, 2] = 127
    samples[:, 4:8, 3] = np.arange(4)
    valid = np.full(24, 0xF)
    valid[20] = 0xD
    bits = lane.accepted_valid(valid)

    sums, full = lane.window_sums(samples, bits, 3)
    assert sums[:, 0].tolist() == [4080] * 4
    assert sums[:, 1].tolist() == [-2048] * 4
    assert sums[:, 2].tolist() == [2032] * 4
    assert sums[:, 3].tolist() == [0, 24, 0, 0]
    assert full.tolist() == [1, 1, 1, 1]

    sums, full = lane.window_sums(samples, bits, 5)
    assert full.tolist() == [1, 0, 1, 1]

    sums, full = lane.window_sums(samples, bits, 2)
    assert full.tolist() == [0, 0, 0, 0]
