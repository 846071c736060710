from dataclasses import dataclass

import numpy as np

SRAMS = 16
DEPTH = 64
CYCLES_PER_BLOCK = 12
BLOCK_CYCLES = 16
BLOCK_STRIDE = 192
BEATS = 4


@dataclass
class Block:
    index: int
    valid: int
    first_cycle: int
    beats: tuple


def first_write_cycle(field_valid):
    complete = np.flatnonzero(np.asarray(field_valid).all(axis=1))
    return int(complete[0]) if len(complete) else None


def word_location(t, lane):
    word = 4 * t + lane
    return word % SRAMS, (word >> 4) % DEPTH


def beat_address(block, beat):
    return (3 * block + beat) % DEPTH


def sample_of_beat(block, beat, position):
    return BLOCK_STRIDE * block + 64 * beat + position


def frame(words, field_valid, start):
    if start is None:
        return []
    memory = np.zeros((SRAMS, DEPTH), dtype=np.uint64)
    writes = len(words) - start
    blocks = []
    for t in range(writes):
        for lane in range(4):
            sram, address = word_location(t, lane)
            memory[sram, address] = words[start + t, lane]

        # read block b as soon as its last word (t = 12b + 15) is written, which gives
        # the same data as any reader lag shorter than the 256-cycle ring
        last = t - (BLOCK_CYCLES - 1)
        if last >= 0 and last % CYCLES_PER_BLOCK == 0:
            blocks.append(read_block(memory, last // CYCLES_PER_BLOCK, field_valid, start))
    return blocks


def read_block(memory, index, field_valid, start):
    beats = []
    for beat in range(BEATS):
        address = beat_address(index, beat)
        data = 0
        for sram in range(SRAMS):
            data |= int(memory[sram, address]) << (64 * sram)
        beats.append(data)
    first = start + CYCLES_PER_BLOCK * index
    valid = int(np.asarray(field_valid[first:first + BLOCK_CYCLES]).all())
    return Block(index=index, valid=valid, first_cycle=first, beats=tuple(beats))
