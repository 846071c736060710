import math
from dataclasses import dataclass, field

from .fixed import round_shift, sat_signed, sign, wrap_signed

ONE = 16384
Q_RESET = (ONE, 0, 0, 0)
ISQ = tuple([0] * 16 + [math.isqrt((1 << 34) // m) for m in range(16, 256)])


def product(a, b):
    return (a * b) >> 13


def rotation(q):
    w, x, y, z = q
    xx, yy, zz = product(x, x), product(y, y), product(z, z)
    xy, xz, yz = product(x, y), product(x, z), product(y, z)
    wx, wy, wz = product(w, x), product(w, y), product(w, z)
    return (
        (ONE - (yy + zz), xy - wz, xz + wy),
        (xy + wz, ONE - (xx + zz), yz - wx),
        (xz - wy, yz + wx, ONE - (xx + yy)),
    )


def totals(lane_sums, lane_full, track_en):
    t0 = sum(int(lane_sums[k][0]) for k in range(4))
    t1, t2, t3 = (sum(int(lane_sums[k][f]) for k in range(4)) for f in (1, 2, 3))
    window_ok = int(all(int(full) for full in lane_full)) & track_en
    return (t0, t1, t2, t3), window_ok


@dataclass
class Update:
    rotated: tuple
    signs: tuple
    q: tuple
    power: int


def update(total, q, step):
    t0, t1, t2, t3 = total
    rows = rotation(q)
    rotated = tuple(r1 * t1 + r2 * t2 + r3 * t3 for r1, r2, r3 in rows)
    m1 = rotated[0] >> 14
    s2, s3 = sign(rotated[1]), sign(rotated[2])

    shift = 6 + step
    w, x, y, z = q
    dw, dx, dy, dz = w >> shift, x >> shift, y >> shift, z >> shift
    stepped = (
        w - s3 * dy + s2 * dz,
        x + s3 * dz + s2 * dy,
        y + s3 * dw - s2 * dx,
        z - s2 * dw - s3 * dx,
    )

    # renormalize with the norm of the old q, one Newton step toward 1
    norm = (w * w + x * x + y * y + z * z) >> 14
    factor = (49152 - norm) >> 1
    q_new = tuple(sat_signed((v * factor) >> 14, 16) for v in stepped)

    power = (t0 + m1) >> 1
    return Update(rotated=rotated, signs=(s2, s3), q=q_new, power=power)


def inverse_sqrt(p):
    e = 0
    while (p >> (2 * e)) >= 256:
        e += 1
    return ISQ[p >> (2 * e)] >> e


def floored_power(power, floor):
    return max(power, max(floor, 16))


def coefficients(q, power, gain, floor, coef_width):
    rows = rotation(q)
    p = floored_power(power, floor)
    h = inverse_sqrt(p) * gain
    shift = 34 - coef_width
    return tuple(sat_signed(round_shift(r * h, shift), coef_width) for r in rows[1] + rows[2])


def coef_word(coefs, coef_width):
    mask = (1 << coef_width) - 1
    return sum((c & mask) << (coef_width * i) for i, c in enumerate(coefs))


def coef_unpack(word, coef_width):
    return tuple(wrap_signed(word >> (coef_width * i), coef_width) for i in range(6))


@dataclass
class TrackerState:
    input_sums: tuple = ((0, 0, 0, 0),) * 4
    input_full: tuple = (0, 0, 0, 0)
    total: tuple = (0, 0, 0, 0)
    window_ok: int = 0
    q: tuple = Q_RESET
    power: int = 0
    coefs: tuple = (0,) * 6
    last_update: Update = field(default=None)


class Tracker:
    def __init__(self, config, coef_width, coef_reset=(0,) * 6):
        self.config = config
        self.coef_width = coef_width
        self.coef_reset = tuple(coef_reset)
        self.reset()

    def reset(self):
        self.state = TrackerState(coefs=self.coef_reset)

    def edge(self, lane_sums, lane_full, in_reset=False):
        if in_reset:
            self.reset()
            return self.state
        old = self.state
        config = self.config

        coefs = coefficients(old.q, old.power, config.gain, config.floor, self.coef_width)

        result = update(old.total, old.q, config.step)
        if old.window_ok:
            q, power = result.q, result.power
        else:
            q, power = old.q, old.power

        total, window_ok = totals(old.input_sums, old.input_full, config.track_en)

        self.state = TrackerState(
            input_sums=tuple(tuple(int(v) for v in lane) for lane in lane_sums),
            input_full=tuple(int(v) for v in lane_full),
            total=total,
            window_ok=window_ok,
            q=q,
            power=power,
            coefs=coefs,
            last_update=result,
        )
        return self.state
