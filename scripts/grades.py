"""Settings, constraints and SRAM plan of each configuration of the top, by GRADE in the environment: empty for
the 1.0 GHz grade, 1g2 for the 1.2 GHz grade and rf128 for the derivative RF128."""

import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GRADE = os.environ.get("GRADE", "")

# a beat of blk_data is sixteen words of 64 bits, and SRAM i of n gives the words i, i + n, ...
BEAT_WORDS = 16
WORD_BITS = 64
SRAM_INSTANCES = {
    "fakeregfile_64x64": "u_framer.u_sram{}.u_macro",
    "fakeregfile_128x64": "u_framer.g_rf128.u_sram{}.u_macro",
}
# a 128-deep SRAM is read twice a beat, and its first read waits a sample cycle in the staging register, a word for
# each SRAM
STAGING_REGISTERS = {"fakeregfile_128x64": "u_framer.g_rf128.staging"}


def level_grade(level, grade=GRADE):
    """The grade whose settings and constraints a level follows. A grade without lane settings of its own, such as
    the derivative, places the 1.0 GHz grade's lane."""
    if level == "svr_lane" and grade and not (ROOT / "flow" / "svr_lane" / f"grade_{grade}.tcl").exists():
        return ""
    return grade


def level_name(level, grade=GRADE):
    """The level's name in file names of its grade, such as svr_top_rf128."""
    own = level_grade(level, grade)
    return f"{level}_{own}" if own else level


def tcl_values(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def settings(level, grade=GRADE):
    """The single-word settings of a level: the kit's, the level's, then its grade's."""
    values = tcl_values(ROOT / "flow" / "common" / "kit.tcl")
    values.update(tcl_values(ROOT / "flow" / level / "settings.tcl"))
    own = level_grade(level, grade)
    if own:
        path = ROOT / "flow" / level / f"grade_{own}.tcl"
        if not path.exists():
            raise FileNotFoundError(path)
        values.update(tcl_values(path))
    return values


def setting_path(value):
    return Path(value.replace("$root", str(ROOT)))


def constraints(level, mode, grade=GRADE):
    """The level's constraints of a mode (func, shift, or flat for the top) in a grade."""
    values = settings(level, grade)
    if mode == "func":
        return setting_path(values["sdc_file"])
    if mode == "shift" and "shift_sdc" in values:
        return setting_path(values["shift_sdc"])
    if mode == "shift":
        return ROOT / "constraints" / f"{level}.shift.sdc"
    if mode == "flat" and level == "svr_top":
        return ROOT / "constraints" / f"{level_name(level, grade)}.flat.sdc"
    raise ValueError(f"no {mode} constraints of {level}")


def sram_master(grade=GRADE):
    return settings("svr_top", grade)["sram_master"]


def sram_library(grade=GRADE):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return flow_home / "platforms" / "asap7" / "lib" / "NLDM" / f"{sram_master(grade)}.lib"


def sram_plan(grade=GRADE):
    """The SRAM macro of the top, its instance names by index, and the words of a beat that each one gives."""
    master = sram_master(grade)
    if master not in SRAM_INSTANCES:
        raise ValueError(f"no SRAM plan for the macro {master}")
    depth = int(re.fullmatch(r"fakeregfile_(\d+)x64", master).group(1))
    count = BEAT_WORDS * 64 // depth
    names = {index: SRAM_INSTANCES[master].format(index) for index in range(count)}
    words = {index: list(range(index, BEAT_WORDS, count)) for index in range(count)}
    return master, names, words


def staging_register(grade=GRADE):
    """The register that holds the first read of every SRAM, and its width, or None where the SRAMs are read once."""
    master, names, _words = sram_plan(grade)
    if master not in STAGING_REGISTERS:
        return None
    return STAGING_REGISTERS[master], len(names) * WORD_BITS
