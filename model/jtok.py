import runpy
import sys
from pathlib import Path

WHITESPACE = frozenset(b" \t\n\r")
STRUCTURAL = frozenset(b"{}[]:,")
QUOTE = ord('"')
BACKSLASH = ord("\\")

KIND_EMPTY = 0x0
KIND_OPEN_OBJECT = 0x1
KIND_CLOSE_OBJECT = 0x2
KIND_OPEN_ARRAY = 0x3
KIND_CLOSE_ARRAY = 0x4
KIND_COLON = 0x5
KIND_COMMA = 0x6
KIND_QUOTE = 0x7
KIND_SCALAR = 0x8
KIND_UPPER = 0xE
KIND_END = 0xF

STRUCTURAL_KIND = {
    ord("{"): KIND_OPEN_OBJECT,
    ord("}"): KIND_CLOSE_OBJECT,
    ord("["): KIND_OPEN_ARRAY,
    ord("]"): KIND_CLOSE_ARRAY,
    ord(":"): KIND_COLON,
    ord(","): KIND_COMMA,
}

CHUNK_BYTES = 128
UPPER_CHUNKS = 8192

FLAG_BELOW_ZERO = 1
FLAG_ABOVE_255 = 2
FLAG_FINAL_NOT_ZERO = 4
FLAG_OPEN_STRING = 8


def entry(kind, depth, offset):
    return (kind << 28) | ((depth & 0xFF) << 20) | (offset & 0xFFFFF)


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def stream_tape(data):
    """Entries of one stream, the end entry included."""
    data = bytes(data)
    tape = []
    depth = 0
    flags = 0
    in_string = False
    backslash_run = 0
    previous_other = False

    for offset, byte in enumerate(data):
        # upper offset ahead of every 2^20-byte chunk
        if offset and offset % (CHUNK_BYTES * UPPER_CHUNKS) == 0:
            tape.append(entry(KIND_UPPER, 0, offset >> 20))

        escaped = backslash_run % 2 == 1
        if byte == BACKSLASH:
            backslash_run += 1
        else:
            backslash_run = 0

        if byte == QUOTE:
            # escaped quotes keep class quote for the scalar rule
            if not escaped:
                tape.append(entry(KIND_QUOTE, depth, offset))
                in_string = not in_string
            previous_other = False
            continue

        if byte in WHITESPACE:
            previous_other = False
            continue

        if byte in STRUCTURAL:
            previous_other = False
            if in_string:
                continue
            kind = STRUCTURAL_KIND[byte]
            if kind in (KIND_OPEN_OBJECT, KIND_OPEN_ARRAY):
                depth = wrap16(depth + 1)
                if depth > 255:
                    flags |= FLAG_ABOVE_255
                tape.append(entry(kind, depth, offset))
            elif kind in (KIND_CLOSE_OBJECT, KIND_CLOSE_ARRAY):
                tape.append(entry(kind, depth, offset))
                depth = wrap16(depth - 1)
                if depth < 0:
                    flags |= FLAG_BELOW_ZERO
            else:
                tape.append(entry(kind, depth, offset))
            continue

        # class other
        if not in_string and not previous_other:
            tape.append(entry(KIND_SCALAR, depth, offset))
        previous_other = True

    if depth != 0:
        flags |= FLAG_FINAL_NOT_ZERO
    if in_string:
        flags |= FLAG_OPEN_STRING
    tape.append(entry(KIND_END, depth, flags))
    return tape


def tape(streams):
    """Non-empty output entries of a list of streams, in tape order."""
    result = []
    for data in streams:
        if len(data) == 0:
            raise ValueError("a stream holds at least one byte")
        result.extend(stream_tape(data))
    return result


def beats(data):
    """Input beats of one stream as (data, last, count) with bytes 0 first."""
    rows = []
    for start in range(0, len(data), 32):
        piece = data[start:start + 32]
        last = start + 32 >= len(data)
        count = len(piece) % 32 if last else 0
        rows.append((piece, last, count))
    return rows


if __name__ == "__main__":
    generator = Path(__file__).resolve().parents[1] / "tests" / "gen_cases.py"
    sys.argv[0] = str(generator)
    runpy.run_path(str(generator), run_name="__main__")
