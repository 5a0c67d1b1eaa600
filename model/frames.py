# Dot-pattern frame generator

import math
import random

import numpy as np

FINE = 64

# Dot shape per symbol: x radius and y radius in 1/64 pixel, amplitude, boost of the peak pixel, exponent.
# The boost picks one peak pixel where a symmetric dot would tie, and keeps the half-peak count of each
# symbol inside its class for every sub-pixel position and for 85% to 100% of the amplitude.
DOT_SHAPES = {
    0: (120, 120, 120, 100, 2),
    1: (184, 184, 180, 48, 2),
    2: (120, 200, 180, 16, 1),
    3: (208, 208, 180, 4, 1),
}

BACKGROUND_LEVEL = 10
STREAM_END = 0xC000
LONGEST_GAP = 0x3FFF


class Random:
    """Seeded integers drawn from random() alone, which keeps its sequence across Python versions."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def below(self, limit):
        return int(self.generator.random() * limit)

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.below(index + 1)
            items[index], items[other] = items[other], items[index]
        return items


class SymbolGrid:
    """Projector symbol grid whose 3x3 windows are unique over one vertical period."""

    def __init__(self, rows, columns, seed, first_column=0):
        self.rows = rows
        self.columns = columns
        self.first_column = first_column
        rng = Random(seed)
        self.symbols = [[rng.below(4) for _ in range(columns)] for _ in range(rows)]

        # Repair repeated windows until every codeword is unique
        while True:
            owners = {}
            repeated = []
            for i in range(rows):
                for j in range(2, columns):
                    codeword = self.codeword(i, j)
                    if codeword in owners:
                        repeated.append((i, j))
                    else:
                        owners[codeword] = (i, j)
            if not repeated:
                break
            for i, j in repeated:
                row = (i - rng.below(3)) % rows
                column = j - rng.below(3)
                self.symbols[row][column] = rng.below(4)

    def symbol(self, i, j):
        return self.symbols[i % self.rows][j]

    def triple(self, i, j):
        return (self.symbol(i, j - 2) << 4) | (self.symbol(i, j - 1) << 2) | self.symbol(i, j)

    def codeword(self, i, j):
        return (self.triple(i - 2, j) << 12) | (self.triple(i - 1, j) << 6) | self.triple(i, j)

    def projector_column(self, j):
        return self.first_column + j

    def windows(self):
        return [(self.codeword(i, j), self.projector_column(j)) for i in range(self.rows) for j in range(2, self.columns)]


class PatternDot:
    def __init__(self, x, y, symbol, amplitude=100, peak=None, grid_row=None, grid_column=None):
        self.x = x
        self.y = y
        self.symbol = symbol
        self.amplitude = amplitude
        self.peak = peak if peak is not None else ((x + FINE // 2) // FINE, (y + FINE // 2) // FINE)
        self.grid_row = grid_row
        self.grid_column = grid_column


def fixed_angle(degrees):
    radians = math.radians(degrees)
    return round(math.cos(radians) * 65536), round(math.sin(radians) * 65536)


def grid_dots(grid, width, height, pitch, origin, rows, columns, tilt=0.0, jitter=0, amplitude=(85, 100),
              seed=1, keep=None, index_origin=(0, 0)):
    """Place grid dots (i, j) at pitch (1/64 pixel), with dot index_origin at origin, rotated by tilt degrees.

    Positive tilt lowers the rows to the right. Dots whose peak pixel cannot be tested are left out.
    """
    rng = Random(seed)
    cosine, sine = fixed_angle(tilt)
    dots = []
    for i in rows:
        for j in columns:
            along = (j - index_origin[1]) * pitch
            across = (i - index_origin[0]) * pitch
            x = origin[0] + ((along * cosine - across * sine + 32768) >> 16)
            y = origin[1] + ((along * sine + across * cosine + 32768) >> 16)
            if jitter:
                x += rng.between(-jitter, jitter)
                y += rng.between(-jitter, jitter)
            level = rng.between(*amplitude)
            dot = PatternDot(x, y, grid.symbol(i, j), level, grid_row=i, grid_column=j)
            column, row = dot.peak
            if not (2 <= column <= width - 3 and 2 <= row <= height - 3):
                continue
            if keep is not None and not keep(dot):
                continue
            dots.append(dot)
    return dots


def render(width, height, dots, background=BACKGROUND_LEVEL, texture=None):
    image = np.full((height, width), background, dtype=np.int64)
    if texture is not None:
        image += texture
    for dot in dots:
        radius_x, radius_y, amplitude, boost, exponent = DOT_SHAPES[dot.symbol]
        amplitude = amplitude * dot.amplitude // 100
        norm = (radius_x * radius_y) ** 2
        first_x = max((dot.x - radius_x) // FINE, 0)
        last_x = min((dot.x + radius_x) // FINE + 1, width - 1)
        first_y = max((dot.y - radius_y) // FINE, 0)
        last_y = min((dot.y + radius_y) // FINE + 1, height - 1)
        for py in range(first_y, last_y + 1):
            for px in range(first_x, last_x + 1):
                dx = FINE * px - dot.x
                dy = FINE * py - dot.y
                distance = dx * dx * radius_y * radius_y + dy * dy * radius_x * radius_x
                if distance < norm:
                    image[py, px] += amplitude * (norm - distance) ** exponent // norm ** exponent
        column, row = dot.peak
        if 0 <= column < width and 0 <= row < height:
            image[row, column] += boost
    return np.minimum(image, 255).astype(np.int32)


def add_pixels(image, column, row, levels):
    """Add levels at (column, row) offsets from a pixel, clipped as render clips."""
    for (dx, dy), level in levels.items():
        image[row + dy, column + dx] = min(int(image[row + dy, column + dx]) + level, 255)
    return image


def ribbed_texture(width, height, first_x, last_x, first_y, last_y, seed=1):
    """Horizontal ribs every 6 lines with bumps every 3 pixels, each bump a peak of its own."""
    rng = Random(seed)
    texture = np.zeros((height, width), dtype=np.int64)
    for y in range(first_y, last_y + 1):
        phase = y % 6
        for x in range(first_x, last_x + 1):
            if phase == 0:
                texture[y, x] = 40 + (45 + rng.below(20) if x % 3 == 0 else 0)
            elif phase in (1, 5):
                texture[y, x] = 20
    return texture


class Stream:
    """Pixel stream in the stream.memh word format."""

    def __init__(self):
        self.words = []
        self.beats = 0

    def gap(self, cycles):
        while cycles > 0:
            length = min(cycles, LONGEST_GAP)
            self.words.append(0x8000 | length)
            cycles -= length

    def beat(self, data, tuser=0, tlast=0):
        self.words.append((tuser << 9) | (tlast << 8) | (int(data) & 0xFF))
        self.beats += 1

    def frame(self, image, hblank=0, tuser=True, missing_tlast=(), short_lines=None, stop=None):
        """Send the lines of an image.

        missing_tlast lists lines sent without tlast, short_lines maps a line to its shortened length,
        and stop = (line, pixels) ends the frame early after that many pixels of that line.
        """
        short_lines = short_lines or {}
        height, width = image.shape
        first = True
        for line in range(height):
            length = short_lines.get(line, width)
            if stop is not None and line == stop[0]:
                length = stop[1]
            for column in range(length):
                last = column == length - 1 and line not in missing_tlast
                if stop is not None and line == stop[0]:
                    last = False
                self.beat(image[line, column], tuser=int(first and tuser), tlast=int(last))
                first = False
            if stop is not None and line == stop[0]:
                return
            if hblank and line < height - 1:
                self.gap(hblank)

    def end(self):
        return self.words + [STREAM_END]


def window_complete(dot, placed):
    """True when the eight other dots of the dot's 3x3 window were placed too."""
    i, j = dot.grid_row, dot.grid_column
    return all((i - di, j - dj) in placed for di in range(3) for dj in range(3))


def codebook_entries(grid, dots):
    """Codebook entries of the windows that end at a placed dot, in a fixed order."""
    entries = {}
    for dot in dots:
        if dot.grid_row is None or dot.grid_column < 2:
            continue
        codeword = grid.codeword(dot.grid_row, dot.grid_column)
        entries[codeword] = grid.projector_column(dot.grid_column)
    return sorted(entries.items(), key=lambda item: (item[1], item[0]))
