import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import jtok  # noqa: E402


def entries(*rows):
    return [(kind << 28) | ((depth & 0xFF) << 20) | offset for kind, depth, offset in rows]


def end(depth=0, flags=0):
    return entries((0xF, depth, flags))


def test_small_object():
    assert jtok.tape([b'{"a":1}']) == entries(
        (0x1, 1, 0), (0x7, 1, 1), (0x7, 1, 3), (0x5, 1, 4), (0x8, 1, 5), (0x2, 1, 6)) + end()


def test_array_members_and_commas():
    assert jtok.tape([b"[1, true]"]) == entries(
        (0x3, 1, 0), (0x8, 1, 1), (0x6, 1, 2), (0x8, 1, 4), (0x4, 1, 8)) + end()


def test_nested_depths():
    assert jtok.tape([b'{"k":[[]]}']) == entries(
        (0x1, 1, 0), (0x7, 1, 1), (0x7, 1, 3), (0x5, 1, 4),
        (0x3, 2, 5), (0x3, 3, 6), (0x4, 3, 7), (0x4, 2, 8), (0x2, 1, 9)) + end()


def test_escaped_quote_inside_string():
    assert jtok.tape([b'"a\\"b"']) == entries((0x7, 0, 0), (0x7, 0, 5)) + end()


def test_escaped_backslash_before_quote():
    assert jtok.tape([b'"a\\\\"x']) == entries((0x7, 0, 0), (0x7, 0, 4), (0x8, 0, 5)) + end()


def test_odd_run_outside_string():
    # the run starts a scalar and hides the quote, which then ends it
    assert jtok.tape([b'\\\\\\"b']) == entries((0x8, 0, 0), (0x8, 0, 4)) + end()


def test_even_run_outside_string():
    assert jtok.tape([b'\\\\"b"']) == entries((0x8, 0, 0), (0x7, 0, 2), (0x7, 0, 4)) + end()


def test_structural_inside_string():
    assert jtok.tape([b'"{,:]}"']) == entries((0x7, 0, 0), (0x7, 0, 6)) + end()


def test_escaped_structural_outside_string():
    assert jtok.tape([b"\\{}"]) == entries((0x8, 0, 0), (0x1, 1, 1), (0x2, 1, 2)) + end()


def test_scalar_rule():
    assert jtok.tape([b"truefalse 12\t-3"]) == entries((0x8, 0, 0), (0x8, 0, 10), (0x8, 0, 13)) + end()
    assert jtok.tape([b'"x"y']) == entries((0x7, 0, 0), (0x7, 0, 2), (0x8, 0, 3)) + end()


def test_below_zero():
    assert jtok.tape([b"]"]) == entries((0x4, 0, 0)) + end(-1, 0x5)


def test_below_zero_then_back():
    assert jtok.tape([b"][]["]) == entries(
        (0x4, 0, 0), (0x3, 0, 1), (0x4, 0, 2), (0x3, 0, 3)) + end(0, 0x1)


def test_above_255():
    data = b"[" * 256 + b"]" * 256
    tape = jtok.tape([data])
    assert tape[255] == entries((0x3, 0, 255))[0]
    assert tape[256] == entries((0x4, 0, 256))[0]
    assert tape[-1] == end(0, 0x2)[0]


def test_final_depth_and_open_string():
    assert jtok.tape([b'{"ab']) == entries((0x1, 1, 0), (0x7, 1, 1)) + end(1, 0xC)


def test_sixteen_bit_depth():
    tape = jtok.tape([b"[" * 32768])
    assert tape[-2] == entries((0x3, 0, 32767))[0]
    assert tape[-1] & 0xFFF00006 == end(0, 0x6)[0]


def test_streams_are_independent():
    assert jtok.tape([b'"a', b'b"']) == (
        entries((0x7, 0, 0)) + end(0, 0x8) + entries((0x8, 0, 0), (0x7, 0, 1)) + end(0, 0x8))


def test_upper_offset_entry():
    data = b" " * (1 << 20) + b"7"
    assert jtok.tape([data]) == entries((0xE, 0, 1), (0x8, 0, 0)) + end()


def test_upper_offset_without_entries():
    data = b"[" + b" " * ((1 << 20) + 10) + b"]"
    assert jtok.tape([data]) == (
        entries((0x3, 1, 0), (0xE, 0, 1), (0x4, 1, 11)) + end())


def test_no_upper_offset_at_exactly_one_mebibyte():
    data = b"1" + b" " * ((1 << 20) - 1)
    assert jtok.tape([data]) == entries((0x8, 0, 0)) + end()


def test_beats():
    data = bytes(range(65))
    rows = jtok.beats(data)
    assert [(len(piece), last, count) for piece, last, count in rows] == [
        (32, False, 0), (32, False, 0), (1, True, 1)]
    assert [(last, count) for _, last, count in jtok.beats(b"x" * 32)] == [(True, 0)]
