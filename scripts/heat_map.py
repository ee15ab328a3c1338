"""Heat maps over the die as PNG, written with zlib and struct alone."""

import struct
import zlib

EMPTY = (40, 40, 40)
OUTLINE = (255, 255, 255)
BACKGROUND = (0, 0, 0)
RAMP = [(0.0, (20, 30, 140)), (0.25, (0, 150, 220)), (0.5, (40, 190, 70)),
        (0.75, (250, 210, 0)), (1.0, (220, 20, 20))]

# 3 x 5 glyphs for the colour bar's figures
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "-": "000000111000000", " ": "000000000000000",
}


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (start, low), (end, high) in zip(RAMP, RAMP[1:]):
        if fraction <= end:
            share = (fraction - start) / (end - start)
            return tuple(round(a + (b - a) * share) for a, b in zip(low, high))
    return RAMP[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, x0), min(self.width, x1)
        y0, y1 = max(0, y0), min(self.height, y1)
        if x0 >= x1:
            return
        span = bytes(rgb) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(span)] = span

    def frame(self, x0, y0, x1, y1, rgb):
        self.fill(x0, y0, x1, y0 + 1, rgb)
        self.fill(x0, y1 - 1, x1, y1, rgb)
        self.fill(x0, y0, x0 + 1, y1, rgb)
        self.fill(x1 - 1, y0, x1, y1, rgb)

    def text(self, x, y, words, rgb, size=2):
        for character in words:
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for index, bit in enumerate(glyph):
                if bit == "1":
                    column, row = index % 3, index // 3
                    self.fill(x + column * size, y + row * size,
                              x + (column + 1) * size, y + (row + 1) * size, rgb)
            x += 4 * size

    def save(self, path):
        raw = bytearray()
        stride = self.width * 3
        for y in range(self.height):
            raw.append(0)
            raw += self.pixels[y * stride:(y + 1) * stride]

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", header))
            png.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            png.write(chunk(b"IEND", b""))


def draw(path, grid, low, high, outlines=(), pixel=2, unit="%", digits=2):
    """grid[row][column] from the die's lower left, None where nothing was measured.

    outlines are boxes in grid cells (column0, row0, column1, row1), drawn over the map.
    """
    rows = len(grid)
    columns = len(grid[0])
    bar_width = 110
    margin = 10
    canvas = Canvas(columns * pixel + bar_width + 2 * margin, rows * pixel + 2 * margin)
    span = (high - low) or 1.0

    # map, north up
    for row, values in enumerate(grid):
        top = margin + (rows - 1 - row) * pixel
        for column, value in enumerate(values):
            rgb = EMPTY if value is None else colour((value - low) / span)
            left = margin + column * pixel
            canvas.fill(left, top, left + pixel, top + pixel, rgb)
    for column0, row0, column1, row1 in outlines:
        canvas.frame(margin + column0 * pixel, margin + (rows - row1) * pixel,
                     margin + column1 * pixel, margin + (rows - row0) * pixel, OUTLINE)
    canvas.frame(margin - 1, margin - 1, margin + columns * pixel + 1, margin + rows * pixel + 1, OUTLINE)

    # colour bar with its top, middle and bottom figures
    bar_left = margin * 2 + columns * pixel
    bar_top = margin
    bar_height = rows * pixel
    for y in range(bar_height):
        canvas.fill(bar_left, bar_top + y, bar_left + 24, bar_top + y + 1,
                    colour(1.0 - y / max(bar_height - 1, 1)))
    canvas.frame(bar_left - 1, bar_top - 1, bar_left + 25, bar_top + bar_height + 1, OUTLINE)
    for share in (1.0, 0.5, 0.0):
        y = bar_top + round((1.0 - share) * (bar_height - 10))
        label = f"{low + share * span:.{digits}f}{unit}"
        canvas.text(bar_left + 30, y, label, OUTLINE)
    canvas.save(path)
