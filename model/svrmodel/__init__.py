from .config import Config, COEF_WIDTH_DEFAULT, FIRST_ACCEPTED_CYCLE, FIRST_FULL_WINDOW, LOOP_CYCLES
from .top import Result, Window, coef_windows, run

__all__ = [
    "Config", "COEF_WIDTH_DEFAULT", "FIRST_ACCEPTED_CYCLE", "FIRST_FULL_WINDOW", "LOOP_CYCLES",
    "Result", "Window", "coef_windows", "run",
]
