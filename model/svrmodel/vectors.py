from .tracker import coef_word


def stimulus_line(valid, data):
    return f"{valid & 0xF:01x}{data:0128x}"


def block_line(block):
    return f"{block.valid:01x}" + "".join(f"{beat:0256x}" for beat in block.beats)


def coef_line(coefs, coef_width):
    digits = (6 * coef_width + 3) // 4
    return f"{coef_word(coefs, coef_width):0{digits}x}"


def parse_stimulus_line(line):
    line = line.strip()
    if len(line) != 129:
        raise ValueError(f"stimulus line of {len(line)} digits")
    return int(line[0], 16), int(line[1:], 16)


def parse_block_line(line):
    line = line.strip()
    if len(line) != 1025:
        raise ValueError(f"block line of {len(line)} digits")
    beats = tuple(int(line[1 + 256 * j:1 + 256 * (j + 1)], 16) for j in range(4))
    return int(line[0], 16), beats
