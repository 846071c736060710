from dataclasses import dataclass

import numpy as np

from . import framer, lane
from .config import COEF_WIDTH_DEFAULT, COEF_WIDTH_RANGE, FIRST_ACCEPTED_CYCLE, FIRST_FULL_WINDOW, LOOP_CYCLES, Config
from .tracker import Tracker

RESET_EDGES = 12


@dataclass
class Window:
    index: int
    lane_sums: np.ndarray
    lane_full: np.ndarray
    total: tuple
    window_ok: int
    rotated: tuple
    signs: tuple
    q: tuple
    power: int
    coefs: tuple


@dataclass
class Result:
    coef_width: int
    config: Config
    cycles: int
    samples: np.ndarray
    lane_valid: np.ndarray
    windows: list
    coef_used: np.ndarray
    fields: np.ndarray
    field_valid: np.ndarray
    first_cycle: int
    blocks: list

    def window(self, index):
        return self.windows[index - FIRST_FULL_WINDOW]


def stage_edge(window, stage):
    return 4 * window + 7 + 4 * stage


def coef_windows(cycles):
    return range(FIRST_FULL_WINDOW, (cycles - 1 - LOOP_CYCLES + 1) // 4 + 1)


def unity_coefs(coef_width):
    one = 1 << (coef_width - 2)
    return (0, one, 0, 0, 0, one)


def run(stokes, valid, config=None, coef_width=COEF_WIDTH_DEFAULT, coef_reset=None):
    config = config or Config()
    if coef_reset is None:
        coef_reset = unity_coefs(coef_width)
    if coef_width not in COEF_WIDTH_RANGE:
        raise ValueError(f"COEF_WIDTH {coef_width} outside 10..14")
    samples = lane.as_samples(stokes)
    cycles = len(samples)
    lane_valid = lane.accepted_valid(valid)
    if len(lane_valid) != cycles:
        raise ValueError("stokes and valid differ in length")

    # lane sum registers
    window_count = cycles // 4
    sums = [lane.window_sums(samples, lane_valid, j) for j in range(window_count)]
    no_window = (np.zeros((4, 4), dtype=np.int64), np.zeros(4, dtype=np.int64))

    # tracker on the quarter edges 7, 11, 15, ..., its input register taking the lane sum
    # register of the edge before
    tracker = Tracker(config, coef_width, coef_reset)
    states = {}
    for edge in range(stage_edge(0, 0), stage_edge(window_count, 4) + 1, 4):
        window = (edge - 11) // 4
        lane_sums, lane_full = sums[window] if 0 <= window < window_count else no_window
        states[edge] = tracker.edge(lane_sums, lane_full, in_reset=edge <= RESET_EDGES)

    windows = []
    for j in range(FIRST_FULL_WINDOW, window_count):
        stage1 = states[stage_edge(j, 2)]
        stage2 = states[stage_edge(j, 3)]
        stage3 = states[stage_edge(j, 4)]
        windows.append(Window(
            index=j,
            lane_sums=sums[j][0],
            lane_full=sums[j][1],
            total=stage1.total,
            window_ok=stage1.window_ok,
            rotated=stage2.last_update.rotated,
            signs=stage2.last_update.signs,
            q=stage2.q,
            power=stage2.power,
            coefs=stage3.coefs,
        ))

    # port cycle c multiplies with the tracker coefficient register as it was after edge c - 1,
    # except cycle 12, which meets the lane coefficient register still in reset (zero)
    coef_used = np.zeros((cycles, 6), dtype=np.int64)
    for c in range(FIRST_ACCEPTED_CYCLE + 1, cycles):
        edge = c - 1 - ((c - 1 - 3) % 4)
        coef_used[c] = states[edge].coefs if edge > RESET_EDGES else coef_reset

    field_values = lane.fields(samples, coef_used, coef_width)
    field_values[:FIRST_ACCEPTED_CYCLE] = 0

    start = framer.first_write_cycle(lane_valid)
    blocks = framer.frame(lane.field_words(field_values), lane_valid, start)

    return Result(
        coef_width=coef_width,
        config=config,
        cycles=cycles,
        samples=samples,
        lane_valid=lane_valid,
        windows=windows,
        coef_used=coef_used,
        fields=field_values,
        field_valid=lane_valid,
        first_cycle=start,
        blocks=blocks,
    )
