from dataclasses import dataclass

COEF_WIDTH_DEFAULT = 12
COEF_WIDTH_RANGE = range(10, 15)

FIRST_ACCEPTED_CYCLE = 12
FIRST_FULL_WINDOW = 3
LOOP_CYCLES = 25


@dataclass(frozen=True)
class Config:
    track_en: int = 1
    step: int = 3
    gain: int = 16
    floor: int = 64

