from dataclasses import dataclass, field

from .formats import (CHIP_ID_BASE, CHIP_STRIPS, CHIPS, FRAME_CHARACTERS, K_EOF, K_IDLE,
                      MAX_PAIRS)

# A token is ("D", byte), ("K", byte) or ("E", None). A frame period is a list of 80 tokens,
# or None when the link sends nothing.
CODE_ERROR = ("E", None)


def token_text(token):
    kind, value = token
    return "E" if kind == "E" else f"{kind}{value:02X}"


def token_parse(text):
    if text == "E":
        return CODE_ERROR
    if text[0] in "DK" and len(text) == 3:
        return (text[0], int(text[1:], 16))
    raise ValueError(f"bad link token {text!r}")


def encode_frame(hybrid, number, hits, status=0, freeze=False):
    """Characters of one frame period. hits are (hybrid strip, pulse height) in strip order."""
    assert len(hits) <= MAX_PAIRS, "frame exceeds the link capacity"
    tokens = [("D", int(freeze) << 7 | hybrid), ("D", number & 0xFF), ("D", number >> 8 & 0xFF),
              ("D", status & 0xFF)]
    for chip in range(CHIPS):
        tokens += [("D", CHIP_ID_BASE + chip), ("D", 0x00)]
        for strip, pulse in hits:
            if strip // CHIP_STRIPS == chip:
                tokens += [("D", strip % CHIP_STRIPS), ("D", pulse & 0xFF)]
    tokens.append(("K", K_EOF))
    tokens += [("K", K_IDLE)] * (FRAME_CHARACTERS - len(tokens))
    assert len(tokens) == FRAME_CHARACTERS
    return tokens


@dataclass
class ReceivedFrame:
    header: bool = False
    number: int = 0
    freeze: bool = False
    ended: bool = False
    invalid: bool = False
    hits: list = field(default_factory=list)


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def receive_frame(tokens, hybrid):
    """Frame checker on one frame period of characters."""
    frame = ReceivedFrame()
    if tokens is None:
        return frame

    position = 0
    while position < len(tokens) and tokens[position][0] != "D":
        position += 1
    if position == len(tokens):
        return frame
    frame.header = True
    start = position

    header = []
    state = "header"
    chip = -1
    last_strip = -1
    strip = 0
    failed = False
    for position in range(start, len(tokens)):
        kind, value = tokens[position]
        if position - start >= FRAME_CHARACTERS - 1 and not (kind == "K" and value == K_EOF):
            failed = True
            break
        if kind == "K" and value == K_EOF:
            if state == "header" or failed:
                frame.invalid = True
            elif chip != CHIPS - 1 or state != "data":
                frame.invalid = True
            frame.ended = True
            break
        if failed:
            continue
        if kind != "D":
            failed = True
            continue

        if state == "header":
            header.append(value)
            if len(header) == 4:
                frame.freeze = bool(header[0] & 0x80)
                frame.number = header[1] | header[2] << 8
                if header[0] & 0x1F != hybrid:
                    failed = True
                state = "data"
        elif state == "chip_status":
            state = "data"
        elif state == "pulse":
            frame.hits.append((chip * CHIP_STRIPS + strip, signed_byte(value)))
            state = "data"
        elif value & 0x80:
            if value != CHIP_ID_BASE + chip + 1:
                failed = True
                continue
            chip += 1
            last_strip = -1
            state = "chip_status"
        else:
            if chip < 0 or value <= last_strip:
                failed = True
                continue
            strip = value
            last_strip = value
            state = "pulse"

    frame.invalid = frame.invalid or failed
    if not frame.ended:
        frame.invalid = True
    return frame


def count_code_errors(stream):
    """Largest number of code errors inside any 64-character window of a stream."""
    positions = [index for index, token in enumerate(stream) if token == CODE_ERROR]
    worst = 0
    low = 0
    for high in range(len(positions)):
        while positions[high] - positions[low] >= 64:
            low += 1
        worst = max(worst, high - low + 1)
    return worst
