import numpy as np
import pytest

import svrmodel
from svrmodel import framer, lane, vectors


def random_run(seed=11, cycles=300, flags=None):
    rng = np.random.default_rng(seed)
    samples = np.zeros((cycles, 16, 4), dtype=np.int64)
    samples[:, :, 0] = rng.integers(0, 256, size=(cycles, 16))
    samples[:, :, 1:] = rng.integers(-128, 128, size=(cycles, 16, 3))
    if flags is None:
        flags = np.full(cycles, 0xF)
    return svrmodel.run(samples, flags)


def field_of(result, sample):
    t, position = divmod(sample, 16)
    return result.fields[result.first_cycle + t, position]


def test_word_mapping():
    assert framer.word_location(0, 0) == (0, 0)
    assert framer.word_location(0, 3) == (3, 0)
    assert framer.word_location(1, 2) == (6, 0)
    assert framer.word_location(3, 3) == (15, 0)
    assert framer.word_location(4, 1) == (1, 1)
    assert framer.word_location(255, 2) == (14, 63)
    assert framer.word_location(256, 0) == (0, 0)


def test_beat_addresses():
    assert [framer.beat_address(0, j) for j in range(4)] == [0, 1, 2, 3]
    assert [framer.beat_address(1, j) for j in range(4)] == [3, 4, 5, 6]
    assert [framer.beat_address(21, j) for j in range(4)] == [63, 0, 1, 2]


def test_blocks_match_sample_indices():
    result = random_run()
    assert result.first_cycle == 12
    assert len(result.blocks) == (300 - 12 - 16) // 12 + 1
    for block in result.blocks:
        for beat, data in enumerate(block.beats):
            for n in range(64):
                field = (data >> (16 * n)) & 0xFFFF
                expected = field_of(result, framer.sample_of_beat(block.index, beat, n))
                assert field & 0xFF == expected[0] & 0xFF
                assert field >> 8 == expected[1] & 0xFF


def test_blocks_overlap_by_64_samples():
    result = random_run()
    mask = (1 << 1024) - 1
    for previous, block in zip(result.blocks, result.blocks[1:]):
        assert previous.beats[3] & mask == block.beats[0] & mask
        assert block.first_cycle - previous.first_cycle == 12


def test_start_rule_and_validity():
    flags = np.full(300, 0xF)
    flags[12:17] = [0x0, 0x7, 0xE, 0x3, 0xB]
    flags[101] = 0xD
    flags[200:202] = 0x0
    result = random_run(flags=flags)
    assert result.first_cycle == 17

    invalid = [block.index for block in result.blocks if not block.valid]
    cycles = [17 + 12 * b for b in invalid]
    assert all(any(first <= c < first + 16 for c in (101, 200, 201)) for first in cycles)
    assert invalid == [6, 7, 14, 15]


def test_no_start_without_valid_cycle():
    flags = np.full(60, 0xF)
    flags[12:] = 0x7
    assert random_run(cycles=60, flags=flags).blocks == []


def test_vector_lines_round_trip():
    result = random_run(cycles=60)
    block = result.blocks[0]
    line = vectors.block_line(block)
    assert len(line) == 1025
    assert vectors.parse_block_line(line) == (block.valid, block.beats)

    line = vectors.stimulus_line(0xA, (1 << 511) | 5)
    assert len(line) == 129 and line[0] == "a" and line[1] == "8" and line.endswith("05")
    assert vectors.parse_stimulus_line(line) == (0xA, (1 << 511) | 5)

    assert vectors.coef_line((0, 1024, 0, 0, 0, 1024), 12) == "400000000000400000"
    assert len(vectors.coef_line((0,) * 6, 10)) == 15
    assert len(vectors.coef_line((0,) * 6, 11)) == 17
    assert len(vectors.coef_line((0,) * 6, 14)) == 21


@pytest.mark.parametrize("sample", [0, 1, 4, 15])
def test_stokes_bit_layout(sample):
    samples = np.zeros((1, 16, 4), dtype=np.int64)
    samples[0, sample] = (0x81, -1, 2, -128)
    word = lane.pack_stokes(samples)[0]
    assert (word >> (32 * sample)) & 0xFFFFFFFF == 0x80_02_FF_81
    assert (lane.unpack_stokes([word]) == samples).all()
