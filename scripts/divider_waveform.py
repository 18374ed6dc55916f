#!/usr/bin/env python3
"""Waveform picture of the divider sync testbench, drawn from its VCD."""

import argparse
import struct
import zlib
from pathlib import Path

SCOPE = "tb_divider_sync"

# rows: label, signal, colour
ROWS = [
    ("clk_core", "clk_core", (90, 90, 90)),
    ("div_sync", "div_sync", (150, 40, 150)),
    ("rst_n", "rst_n", (150, 40, 150)),
    ("clk_div2 block", "observed_div2", (20, 70, 180)),
    ("clk_div2 reference", "reference_div2", (220, 120, 20)),
    ("clk_div4 block", "observed_div4", (20, 70, 180)),
    ("clk_div4 reference", "reference_div4", (220, 120, 20)),
    ("host_valid", "host_valid", (30, 130, 60)),
]

# 5 x 8 glyphs, rows top to bottom
GLYPHS = {
    " ": "..... ..... ..... ..... ..... ..... ..... .....",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###. .....",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###. .....",
    "2": ".###. #...# ....# ...#. ..#.. .#... ##### .....",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###. .....",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#. .....",
    "5": "##### #.... ####. ....# ....# #...# .###. .....",
    "6": "..##. .#... #.... ####. #...# #...# .###. .....",
    "7": "##### ....# ...#. ..#.. .#... .#... .#... .....",
    "8": ".###. #...# #...# .###. #...# #...# .###. .....",
    "9": ".###. #...# #...# .#### ....# ...#. .##.. .....",
    "a": "..... ..... .###. ....# .#### #...# .#### .....",
    "b": "#.... #.... ####. #...# #...# #...# ####. .....",
    "c": "..... ..... .###. #.... #.... #...# .###. .....",
    "d": "....# ....# .#### #...# #...# #...# .#### .....",
    "e": "..... ..... .###. #...# ##### #.... .###. .....",
    "f": "..##. .#..# .#... ###.. .#... .#... .#... .....",
    "g": "..... ..... .#### #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...# .....",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###. .....",
    "j": "...#. ..... ..##. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#. .....",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###. .....",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...# .....",
    "n": "..... ..... #.##. ##..# #...# #...# #...# .....",
    "o": "..... ..... .###. #...# #...# #...# .###. .....",
    "p": "..... ..... ####. #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #.... .....",
    "s": "..... ..... .#### #.... .###. ....# ####. .....",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##. .....",
    "u": "..... ..... #...# #...# #...# #..## .##.# .....",
    "v": "..... ..... #...# #...# #...# .#.#. ..#.. .....",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#. .....",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...# .....",
    "y": "..... ..... #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... ##### .....",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "-": "..... ..... ..... .###. ..... ..... ..... .....",
    ",": "..... ..... ..... ..... ..... ..#.. ..#.. .#...",
    ".": "..... ..... ..... ..... ..... ..... ..#.. .....",
    ":": "..... ..... ..#.. ..... ..... ..#.. ..... .....",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#. .....",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. ..... .....",
    "/": "....# ...#. ...#. ..#.. .#... .#... #.... .....",
    "=": "..... ..... ##### ..... ##### ..... ..... .....",
}
SCALE = 2
CHAR_WIDTH = 6 * SCALE


def read_vcd(path):
    """Value changes of the bench's one-bit signals, as (time, value) lists."""
    codes = {}
    scope = []
    changes = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == [SCOPE] and words[2] == "1":
                codes.setdefault(words[3], []).append(words[4])
            elif words[0] == "$enddefinitions":
                changes = {name: [] for names in codes.values() for name in names}
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                value = 1 if words[0][0] == "1" else 0
                for name in codes[words[0][1:]]:
                    changes[name].append((time, value))
    return changes


def level(trace, time):
    value = 0
    for when, new in trace:
        if when > time:
            break
        value = new
    return value


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([255] * (width * height * 3))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, min(x0, x1)), min(self.width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height, max(y0, y1))
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    def text(self, x, y, string, colour=(0, 0, 0)):
        for char in string.lower():
            glyph = GLYPHS.get(char, GLYPHS[" "]).split()
            for row in range(8):
                for column in range(5):
                    if glyph[row][column] == "#":
                        self.fill(x + column * SCALE, y + row * SCALE, x + (column + 1) * SCALE,
                                  y + (row + 1) * SCALE, colour)
            x += CHAR_WIDTH

    def write(self, path):
        rows = b"".join(b"\0" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("png")
    parser.add_argument("--title", required=True)
    parser.add_argument("--window", action="append", required=True,
                        help="first:last:label, in core edges of the run")
    parser.add_argument("--cycle-width", type=int, default=14)
    arguments = parser.parse_args()

    changes = read_vcd(arguments.vcd)
    core_edges = [time for time, value in changes["clk_core"] if value == 1]

    # The reference is known from the edge after the first pulse.
    known = next(core_edges[index + 1] for index, time in enumerate(core_edges[:-1])
                 if level(changes["div_sync"], time - 1))
    windows = []
    for window in arguments.window:
        first, last, label = window.split(":", 2)
        windows.append((int(first), int(last), label))

    label_width = 20 * CHAR_WIDTH
    row_height = 26
    panel_height = 40 + row_height * len(ROWS) + 24
    cycles = max(last - first for first, last, _ in windows)
    width = label_width + cycles * arguments.cycle_width + 30
    canvas = Canvas(width, 40 + panel_height * len(windows))
    canvas.text(10, 10, arguments.title)

    for index, (first, last, label) in enumerate(windows):
        top = 40 + index * panel_height
        canvas.text(10, top + 8, label, (60, 60, 60))

        def x_of(time):
            edge = first + (time - core_edges[first - 1]) / (core_edges[1] - core_edges[0])
            return int(label_width + (edge - first) * arguments.cycle_width)

        start, end = core_edges[first - 1], core_edges[last - 1]
        base = top + 40

        # core edges, numbered every fifth; pulses marked where div_sync is taken
        for edge in range(first, last + 1):
            x = x_of(core_edges[edge - 1])
            shade = (200, 200, 200) if edge % 5 else (150, 150, 150)
            canvas.fill(x, base - 6, x + 1, base + row_height * len(ROWS), shade)
            if edge % 5 == 0:
                canvas.text(x - len(str(edge)) * CHAR_WIDTH // 2, base + row_height * len(ROWS) + 4, str(edge),
                            (110, 110, 110))
            if level(changes["div_sync"], core_edges[edge - 1] - 1):
                canvas.fill(x - 1, base - 6, x + 2, base + row_height * len(ROWS), (200, 60, 200))

        # block against reference, cycles that differ in red
        for edge in range(first, last):
            middle = core_edges[edge - 1] + 1
            if core_edges[edge - 1] < known:
                continue
            for block, reference, row in (("observed_div2", "reference_div2", 3), ("observed_div4", "reference_div4", 5)):
                if level(changes[block], middle) != level(changes[reference], middle):
                    canvas.fill(x_of(core_edges[edge - 1]), base + row * row_height - 2,
                                x_of(core_edges[edge]), base + (row + 2) * row_height - 6, (255, 190, 190))

        for row, (name, signal, colour) in enumerate(ROWS):
            high = base + row * row_height
            low = high + row_height - 10
            canvas.text(10, high + 1, name, colour)
            trace_start = max(start, known) if signal.startswith("reference") else start
            trace = [(trace_start, level(changes[signal], trace_start))]
            trace += [(time, value) for time, value in changes[signal] if trace_start < time <= end]
            for (time, value), (next_time, _) in zip(trace, trace[1:] + [(end, None)]):
                y = high if value else low
                canvas.fill(x_of(time), y, x_of(next_time) + 1, y + 2, colour)
                if next_time < end:
                    canvas.fill(x_of(next_time), high, x_of(next_time) + 2, low + 2, colour)

    canvas.write(arguments.png)


if __name__ == "__main__":
    main()
