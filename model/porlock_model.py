#!/usr/bin/env python3
# Porlock-SLD reference model

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

NUM_CANDIDATES = 10

# Register offsets
REG_CTRL = 0x004
REG_COMMIT = 0x008
REG_FRAME_LINES = 0x010
REG_LINE_PIXELS = 0x014
REG_PEAK_THRESHOLD = 0x018
REG_BACKGROUND = 0x01C
REG_SYMBOL_THRESHOLDS = 0x020
REG_PITCH = 0x024
REG_ACCEPT = 0x028
REG_LINK_LAG = 0x02C

# Loader result codes
LOAD_SUCCESS = 1
LOAD_DUPLICATE = 2
LOAD_FULL = 3
LOAD_REFUSED = 4

RESULT_NAMES = {LOAD_SUCCESS: "success", LOAD_DUPLICATE: "duplicate", LOAD_FULL: "full", LOAD_REFUSED: "refused"}

STREAM_END = 0xC000
CODEBOOK_WORDS = 512
RELOCATION_MOVES = 128
LFSR_SEED = 0x5A


class Config:
    def __init__(self):
        self.enable = 0
        self.frame_lines = 800
        self.line_pixels = 1280
        self.peak_threshold = 64
        self.background = 16
        self.symbol_thresholds = (4, 8, 12)
        self.pitch = 160
        self.accept = 32
        self.link_lag = 2

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        return other

    def write(self, address, data):
        if address == REG_CTRL:
            self.enable = data & 1
        elif address == REG_FRAME_LINES:
            self.frame_lines = min(max(data & 0x7FF, 5), 1024)
        elif address == REG_LINE_PIXELS:
            self.line_pixels = min(max(data & 0x7FF, 64), 1280) & ~7
        elif address == REG_PEAK_THRESHOLD:
            self.peak_threshold = data & 0xFF
        elif address == REG_BACKGROUND:
            self.background = data & 0xFF
        elif address == REG_SYMBOL_THRESHOLDS:
            self.symbol_thresholds = (data & 0x1F, (data >> 8) & 0x1F, (data >> 16) & 0x1F)
        elif address == REG_PITCH:
            self.pitch = min(max(data & 0x1FF, 128), 511)
        elif address == REG_ACCEPT:
            self.accept = data & 0x3F
        elif address == REG_LINK_LAG:
            self.link_lag = (data & 3) or 1

    def describe(self):
        return (f"enable {self.enable}, {self.line_pixels} x {self.frame_lines}, pitch {self.pitch}, "
                f"accept {self.accept}, link lag {self.link_lag}, peak threshold {self.peak_threshold}, "
                f"background {self.background}, symbol thresholds {self.symbol_thresholds}")


def effective_config(writes):
    registers = Config()
    effective = Config()
    for address, data in writes:
        if address == REG_COMMIT:
            if data & 1:
                effective = registers.copy()
        else:
            registers.write(address, data)
    return effective


# Codeword hashes

def xtime(value):
    shifted = (value << 1) & 0x1FF
    return shifted ^ 0x011 if value & 0x100 else shifted


def hashes(codeword):
    low = codeword & 0x1FF
    high = codeword >> 9
    return low ^ high, low ^ xtime(high)


def lfsr_step(state):
    feedback = ((state >> 6) ^ (state >> 5)) & 1
    return ((state << 1) | feedback) & 0x7F


class Codebook:
    def __init__(self):
        self.clear()

    def clear(self):
        self.slots = [[[None, None] for _ in range(CODEBOOK_WORDS)] for _ in range(2)]
        self.count = 0

    def snapshot(self):
        return [[list(word) for word in way] for way in self.slots]

    def candidate_slots(self, codeword):
        indices = hashes(codeword)
        for way in (0, 1):
            for slot in (0, 1):
                yield way, indices[way], slot

    def lookup(self, codeword):
        for way, index, slot in self.candidate_slots(codeword):
            entry = self.slots[way][index][slot]
            if entry is not None and entry[0] == codeword:
                return 1, entry[1]
        return 0, 0

    def insert(self, codeword, column):
        """Return (result, moves) of one insert command."""
        for way, index, slot in self.candidate_slots(codeword):
            entry = self.slots[way][index][slot]
            if entry is not None and entry[0] == codeword:
                return LOAD_DUPLICATE, 0

        for way, index, slot in self.candidate_slots(codeword):
            if self.slots[way][index][slot] is None:
                self.slots[way][index][slot] = (codeword, column)
                self.count += 1
                return LOAD_SUCCESS, 0

        # Relocate, recording each move for the undo
        carried = (codeword, column)
        lfsr = LFSR_SEED
        moves = []
        for move in range(RELOCATION_MOVES):
            lfsr = lfsr_step(lfsr)
            way = move % 2
            index = hashes(carried[0])[way]
            slot = lfsr & 1
            evicted = self.slots[way][index][slot]
            self.slots[way][index][slot] = carried
            moves.append((way, index, slot, evicted))
            carried = evicted

            other = 1 - way
            other_index = hashes(carried[0])[other]
            for free_slot in (0, 1):
                if self.slots[other][other_index][free_slot] is None:
                    self.slots[other][other_index][free_slot] = carried
                    self.count += 1
                    return LOAD_SUCCESS, move + 1

        for way, index, slot, evicted in reversed(moves):
            self.slots[way][index][slot] = evicted
        return LOAD_FULL, RELOCATION_MOVES


def load_codebook(entries):
    codebook = Codebook()
    results = [codebook.insert(codeword, column)[0] for codeword, column in entries]
    return codebook, results


# Pixel input

class Frame:
    def __init__(self, number, long_frame, config):
        self.number = number
        self.config = config
        self.lines = []
        self.early_start = 0
        self.long_line = 0
        self.short_line = 0
        self.long_frame = long_frame
        self.complete = False
        self.partial_line = False

    def image(self, line_pixels):
        if not self.lines:
            return np.zeros((0, line_pixels), dtype=np.int32)
        return np.array(self.lines, dtype=np.int32)


def stream_beats(words):
    for word in words:
        if word == STREAM_END:
            return
        if word & 0x8000:
            if word & 0x4000:
                raise ValueError(f"stream word {word:04x} is neither a beat nor a gap")
            continue
        yield word & 0xFF, (word >> 9) & 1, (word >> 8) & 1
    raise ValueError("stream has no end word")


def config_of_frame(number, config, later=None):
    """Configuration in effect for the given frame. later = (frame, config) takes over from that frame on."""
    if later is not None and number >= later[0]:
        return later[1]
    return config


def split_frames(words, config, later=None):
    """Cut the accepted pixel stream into frames, padding short lines."""
    frames = []
    frame = None
    line = []
    column = 0
    long_frame_pending = 0

    def end_line():
        nonlocal line, column
        line.extend([0] * (frame.config.line_pixels - len(line)))
        frame.lines.append(line)
        line = []
        column = 0

    for data, tuser, tlast in stream_beats(words):
        # Early start
        if frame is not None and tuser:
            if column > 0:
                end_line()
            frame.early_start = 1
            frame.complete = True
            frame = None

        if frame is None:
            upcoming = config_of_frame(len(frames), config, later)
            if not upcoming.enable:
                continue
            if not tuser:
                long_frame_pending = 1
                continue
            frame = Frame(len(frames), long_frame_pending, upcoming)
            frames.append(frame)
            long_frame_pending = 0

        if column < frame.config.line_pixels:
            line.append(data)
        else:
            frame.long_line = 1
        column += 1

        if tlast:
            if column < frame.config.line_pixels:
                frame.short_line = 1
            end_line()
            if len(frame.lines) == frame.config.frame_lines:
                frame.complete = True
                frame = None

    # A frame cut off by the end of the stream keeps its started line for the sweep count
    if frame is not None and column > 0:
        frame.partial_line = True
    return frames


# Detector

class Dot:
    __slots__ = ("row", "column", "x", "y", "symbol", "intensity", "bin", "shifted",
                 "pair", "pair_valid", "triple_valid", "up_triple", "up_triple_valid")

    def __init__(self, row, column, x, y, symbol, intensity, bin_index, shifted):
        self.row = row
        self.column = column
        self.x = x
        self.y = y
        self.symbol = symbol
        self.intensity = intensity
        self.bin = bin_index
        self.shifted = shifted
        self.pair = 0
        self.pair_valid = 0
        self.triple_valid = 0
        self.up_triple = 0
        self.up_triple_valid = 0

    def triple(self):
        return (self.pair << 2) | self.symbol


WINDOW_OFFSETS = [(j, i) for j in range(-2, 3) for i in range(-2, 3)]
COLUMN_WEIGHTS = np.array([[i for i in range(-2, 3)] for _ in range(5)], dtype=np.int64)
ROW_WEIGHTS = COLUMN_WEIGHTS.T.copy()


def truncated_offset(moment, total):
    if total == 0:
        return 0
    magnitude = (16 * abs(moment)) // total
    return -magnitude if moment < 0 else magnitude


def find_peaks(image, threshold):
    height, width = image.shape
    if height < 5 or width < 5:
        return []
    centre = image[2:height - 2, 2:width - 2]
    peak = centre > threshold
    for position, (j, i) in enumerate(WINDOW_OFFSETS):
        if (j, i) == (0, 0):
            continue
        neighbour = image[2 + j:height - 2 + j, 2 + i:width - 2 + i]
        peak &= (centre >= neighbour) if position < 12 else (centre > neighbour)
    rows, columns = np.nonzero(peak)
    return list(zip((rows + 2).tolist(), (columns + 2).tolist()))


def detect(image, config):
    """Return the dots of one frame in detection order and the number of dropped peaks."""
    dots = []
    dropped = 0
    bins = config.line_pixels // 8
    t1, t2, t3 = config.symbol_thresholds
    current_row = -1
    last_peak = None
    last_bin = None

    for row, column in find_peaks(image, config.peak_threshold):
        if row != current_row:
            current_row = row
            last_peak = None
            last_bin = None

        # Suppress peaks closer than 7 columns
        if last_peak is not None and column - last_peak < 7:
            dropped += 1
            continue
        last_peak = column

        # Centroid and symbol
        window = image[row - 2:row + 3, column - 2:column + 3].astype(np.int64)
        intensity = int(window[2, 2])
        weight = np.maximum(window - config.background, 0)
        total = int(weight.sum())
        ox = truncated_offset(int((weight * COLUMN_WEIGHTS).sum()), total)
        oy = truncated_offset(int((weight * ROW_WEIGHTS).sum()), total)
        size = int((2 * window >= intensity).sum())
        symbol = (size >= t1) + (size >= t2) + (size >= t3)
        x = 16 * column + ox
        y = 16 * row + oy

        # Bin assignment
        natural_bin = x // 128
        bin_index = natural_bin
        shifted = 0
        if last_bin is not None and last_bin >= natural_bin:
            bin_index = last_bin + 1
            shifted = 1
        if bin_index >= natural_bin + 2 or bin_index >= bins:
            dropped += 1
            continue
        last_bin = bin_index
        dots.append(Dot(row, column, x, y, symbol, intensity, bin_index, shifted))
    return dots, dropped


# Linker

class VoteEntry:
    __slots__ = ("row", "column", "found")

    def __init__(self, row, column, found):
        self.row = row
        self.column = column
        self.found = found


NEIGHBOUR_NAMES = ("L", "UL", "U", "UR")


class Linker:
    def __init__(self, config, codebook, num_candidates=NUM_CANDIDATES):
        if num_candidates % 2 or not 8 <= num_candidates <= 16:
            raise ValueError("NUM_CANDIDATES must be even, 8 to 16")
        self.config = config
        self.codebook = codebook
        self.bins = config.line_pixels // 8
        width = num_candidates // 2
        self.left_reach = width // 2
        self.right_reach = width - 1 - self.left_reach
        self.clear()

    def clear(self):
        self.entries = [[None] * 4 for _ in range(self.bins)]
        self.pointers = [0] * self.bins
        self.votes = [[None, None] for _ in range(self.bins)]

    def write_dot(self, dot):
        self.entries[dot.bin][self.pointers[dot.bin]] = dot
        self.pointers[dot.bin] = (self.pointers[dot.bin] + 1) % 4

    def window_bins(self, dot):
        first = max(dot.bin - self.left_reach, 0)
        last = min(dot.bin + self.right_reach, self.bins - 1)
        return range(first, last + 1)

    def candidates(self, dot, sweep):
        """Current-row and up-row candidate of each window bin, as (bin, entry) lists."""
        accept = self.config.accept
        up_y = dot.y - self.config.pitch
        current = []
        upper = []
        for bin_index in self.window_bins(dot):
            best_current = None
            best_upper = None
            for entry in self.entries[bin_index]:
                if entry is None or entry is dot or entry.row > sweep - 4:
                    continue
                if abs(entry.y - dot.y) <= accept:
                    if best_current is None or entry.row > best_current.row:
                        best_current = entry
                if abs(entry.y - up_y) <= accept:
                    if best_upper is None or entry.row > best_upper.row:
                        best_upper = entry
            if best_current is not None:
                current.append((bin_index, best_current))
            if best_upper is not None:
                upper.append((bin_index, best_upper))
        return current, upper

    def nearest(self, candidates, expected_x, expected_y):
        accept = self.config.accept
        best = None
        best_key = None
        for bin_index, entry in candidates:
            dx = abs(entry.x - expected_x)
            dy = abs(entry.y - expected_y)
            if dx > accept or dy > accept:
                continue
            key = (dx + dy, bin_index)
            if best_key is None or key < best_key:
                best_key = key
                best = entry
        return best

    def neighbours(self, dot, sweep):
        pitch = self.config.pitch
        current, upper = self.candidates(dot, sweep)
        left = self.nearest(current, dot.x - pitch, dot.y)
        up_left = self.nearest(upper, dot.x - pitch, dot.y - pitch)
        up = self.nearest(upper, dot.x, dot.y - pitch)
        up_right = self.nearest(upper, dot.x + pitch, dot.y - pitch)
        return (left, up_left, up, up_right), current, upper

    def vote_entry(self, bin_index, row):
        for entry in self.votes[bin_index]:
            if entry is not None and entry.row == row:
                return entry
        return None

    def pass_a(self, dot, sweep):
        (left, _, _, _), _, _ = self.neighbours(dot, sweep)
        if left is not None:
            dot.pair = left.symbol
            dot.pair_valid = 1
        else:
            dot.pair = 0
            dot.pair_valid = 0
        dot.triple_valid = 0

    def pass_b(self, dot, sweep):
        (left, _, up, _), _, _ = self.neighbours(dot, sweep)
        if left is not None:
            dot.pair = ((left.pair & 3) << 2) | left.symbol
            dot.pair_valid = 1
            dot.triple_valid = left.pair_valid
        else:
            dot.pair = 0
            dot.pair_valid = 0
            dot.triple_valid = 0

        if up is not None and up.triple_valid:
            dot.up_triple = up.triple()
            dot.up_triple_valid = 1
        else:
            dot.up_triple = 0
            dot.up_triple_valid = 0

        found, column = 0, 0
        if dot.triple_valid and up is not None and up.triple_valid and up.up_triple_valid:
            codeword = (up.up_triple << 12) | (up.triple() << 6) | dot.triple()
            found, column = self.codebook.lookup(codeword)

        # Vote slot: first invalid one, else the older row
        slots = self.votes[dot.bin]
        entry = VoteEntry(dot.row, column, found)
        if slots[0] is None:
            slots[0] = entry
        elif slots[1] is None:
            slots[1] = entry
        elif slots[0].row < slots[1].row:
            slots[0] = entry
        else:
            slots[1] = entry

    def pass_c(self, dot, sweep):
        found_neighbours, _, _ = self.neighbours(dot, sweep)
        own = self.vote_entry(dot.bin, dot.row)
        own_found = own.found if own is not None else 0
        own_column = own.column if own is not None else 0

        found_bits = 0
        agreement = 0
        for position, (neighbour, delta) in enumerate(zip(found_neighbours, (-1, -1, 0, 1))):
            if neighbour is None:
                continue
            found_bits |= 8 >> position
            vote = self.vote_entry(neighbour.bin, neighbour.row)
            if own_found and vote is not None and vote.found and vote.column == (own_column + delta) % 4096:
                agreement += 1
        flagged = 0 if (own_found and agreement >= 3) else 1

        record = ((dot.x << 48) | (dot.y << 34) | (own_column << 22) | (dot.symbol << 20)
                  | (found_bits << 16) | (agreement << 13) | (own_found << 12) | (flagged << 11)
                  | (dot.intensity << 3))
        return record, own_found, flagged

    def hazard(self, dot, sweep, later_counts, current, upper):
        """True when dots not yet written at the start of the sweep could evict an entry that this pass uses."""
        selected = {id(entry) for _, entry in current + upper}
        selected.add(id(dot))
        for bin_index in set(self.window_bins(dot)) | {dot.bin}:
            count = later_counts.get(bin_index, 0)
            for step in range(min(count, 4)):
                entry = self.entries[bin_index][(self.pointers[bin_index] + step) % 4]
                if entry is not None and id(entry) in selected:
                    return True
        return False

    def run_frame(self, dots, height, last_sweep=None):
        """Process one frame's sweeps and return its records and statistics."""
        lag = self.config.link_lag
        first_pass = lag + 4
        final_sweep = height + 3 * lag + 1
        if last_sweep is None:
            last_sweep = final_sweep
        rows = defaultdict(list)
        for dot in dots:
            rows[dot.row].append(dot)
        last_row = height - 3

        records = []
        stats = {"records": 0, "decoded": 0, "flagged": 0, "lost": 0, "hazards": 0}
        written = -1
        for sweep in range(last_sweep + 1):
            # Write the rows that every timing has written before the sweep starts
            while written < sweep - 4:
                written += 1
                for dot in rows.get(written, ()):
                    self.write_dot(dot)

            # Rows s - 3 to s - 1 may arrive during the sweep. They are never eligible, but they can
            # evict an entry, so a pass whose entries they could evict is counted as a hazard.
            later_counts = defaultdict(int)
            for row in range(sweep - 3, min(sweep - 1, last_row) + 1):
                for dot in rows.get(row, ()):
                    later_counts[dot.bin] += 1

            due = []
            for work, offset in enumerate((first_pass, first_pass + lag, first_pass + 2 * lag)):
                for dot in rows.get(sweep - offset, ()):
                    due.append((dot.bin, work, dot))
            due.sort(key=lambda item: (item[0], item[1]))

            for bin_index, work, dot in due:
                if not any(entry is dot for entry in self.entries[bin_index]):
                    if work == 2:
                        stats["lost"] += 1
                    continue
                _, current, upper = self.neighbours(dot, sweep)
                if self.hazard(dot, sweep, later_counts, current, upper):
                    stats["hazards"] += 1
                if work == 0:
                    self.pass_a(dot, sweep)
                elif work == 1:
                    self.pass_b(dot, sweep)
                else:
                    record, found, flagged = self.pass_c(dot, sweep)
                    records.append(record)
                    stats["records"] += 1
                    stats["decoded"] += found and not flagged
                    stats["flagged"] += flagged
        return records, stats


# Whole decode

def trailer(frame, stats, dropped):
    return ((1 << 63) | ((stats["records"] & 0x7FFF) << 48) | ((stats["decoded"] & 0x7FFF) << 33)
            | ((stats["flagged"] & 0x7FFF) << 18) | (frame.early_start << 17) | (frame.long_line << 16)
            | (frame.long_frame << 15) | (frame.short_line << 14) | ((1 if dropped else 0) << 13)
            | (frame.number & 7))


def decode(words, config, codebook, num_candidates=NUM_CANDIDATES, later=None):
    """Return the output records of a pixel stream and per-frame statistics.

    later = (frame, config) is a second configuration committed during the frame before that frame.
    """
    records = []
    frame_stats = []
    for frame in split_frames(words, config, later):
        image = frame.image(frame.config.line_pixels)
        height = image.shape[0]
        dots, dropped = detect(image, frame.config)
        linker = Linker(frame.config, codebook, num_candidates)
        if frame.complete:
            frame_records, stats = linker.run_frame(dots, height)
        else:
            started = height + (1 if frame.partial_line else 0)
            frame_records, stats = linker.run_frame(dots, height, last_sweep=started - 1)
        records.extend(record | (frame.number & 7) for record in frame_records)
        if frame.complete:
            records.append(trailer(frame, stats, dropped))
        stats.update(frame=frame.number, lines=height, peaks_dropped=dropped, errors=describe_errors(frame, dropped))
        frame_stats.append(stats)
    return records, frame_stats


def describe_errors(frame, dropped):
    names = []
    for name, value in (("early start", frame.early_start), ("long line", frame.long_line),
                        ("long frame", frame.long_frame), ("short line", frame.short_line),
                        ("dropped peaks", dropped)):
        if value:
            names.append(name)
    return ", ".join(names) or "none"


# Case files

def read_memh(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        for token in text.split():
            if token.startswith("@"):
                raise ValueError(f"{path}: address records are not used in case files")
            values.append(int(token.replace("_", ""), 16))
    return values


def counted(values, path):
    if not values or values[0] != len(values) - 1:
        raise ValueError(f"{path}: word 0 does not match the number of words that follow")
    return values[1:]


def read_case(folder):
    folder = Path(folder)
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in counted(read_memh(folder / "config.memh"), "config.memh")]
    entries = [((word >> 12) & 0x3FFFF, word & 0xFFF) for word in counted(read_memh(folder / "codebook.memh"), "codebook.memh")]
    words = read_memh(folder / "stream.memh")
    expected_loads = None
    if (folder / "load_results.memh").exists():
        expected_loads = counted(read_memh(folder / "load_results.memh"), "load_results.memh")
    expected = counted(read_memh(folder / "expected.memh"), "expected.memh")
    return writes, entries, words, expected_loads, expected


def read_later_writes(folder):
    """Return (frame, writes) of config2.memh, or None when the case has no second configuration."""
    path = Path(folder) / "config2.memh"
    if not path.exists():
        return None
    values = counted(read_memh(path), "config2.memh")
    if not values:
        raise ValueError("config2.memh: no frame number in word 1")
    return values[0], [(word >> 32, word & 0xFFFFFFFF) for word in values[1:]]


def describe_record(record):
    frame = record & 7
    if record >> 63:
        return (f"trailer frame {frame}: records {(record >> 48) & 0x7FFF}, decoded {(record >> 33) & 0x7FFF}, "
                f"flagged {(record >> 18) & 0x7FFF}, errors {(record >> 13) & 0x1F:05b}")
    found_bits = (record >> 16) & 0xF
    found = "".join(name for bit, name in zip((8, 4, 2, 1), NEIGHBOUR_NAMES) if found_bits & bit) or "-"
    return (f"dot frame {frame}: x {(record >> 48) & 0x7FFF}, y {(record >> 34) & 0x3FFF}, "
            f"column {(record >> 22) & 0xFFF}, symbol {(record >> 20) & 3}, found {found}, "
            f"agree {(record >> 13) & 7}, codeword found {(record >> 12) & 1}, flagged {(record >> 11) & 1}, "
            f"intensity {(record >> 3) & 0xFF}")


def check_case(folder, num_candidates=NUM_CANDIDATES, show=5):
    """Re-run the model on a case folder and compare with its expected files. Return the number of faults."""
    writes, entries, words, expected_loads, expected = read_case(folder)
    config = effective_config(writes)
    print(f"case {folder}: {config.describe()}")
    later = read_later_writes(folder)
    if later is not None:
        later = (later[0], effective_config(writes + later[1]))
        print(f"  from frame {later[0]}: {later[1].describe()}")
    codebook, results = load_codebook(entries)
    faults = 0
    if expected_loads is not None:
        for index, (got, want) in enumerate(zip(results, expected_loads)):
            if got != want:
                faults += 1
                if faults <= show:
                    print(f"  load {index}: model {RESULT_NAMES.get(got)}, expected {RESULT_NAMES.get(want)}")
        if len(results) != len(expected_loads):
            faults += 1
            print(f"  {len(results)} loads but {len(expected_loads)} expected results")
    print(f"  codebook: {len(entries)} loads, {codebook.count} entries")

    records, frame_stats = decode(words, config, codebook, num_candidates, later)
    for stats in frame_stats:
        print(f"  frame {stats['frame']}: {stats['lines']} lines, {stats['records']} dots, "
              f"{stats['decoded']} decoded, {stats['flagged']} flagged, errors {stats['errors']}")

    mismatches = 0
    for index, (got, want) in enumerate(zip(records, expected)):
        if got != want:
            mismatches += 1
            if mismatches <= show:
                print(f"  record {index}: model    {got:016x} {describe_record(got)}")
                print(f"  record {index}: expected {want:016x} {describe_record(want)}")
    if len(records) != len(expected):
        print(f"  model gives {len(records)} records, expected.memh holds {len(expected)}")
        mismatches += 1
    faults += mismatches
    print(f"  {len(expected)} expected records compared, {faults} faults")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Re-run the reference model on a test case folder.")
    parser.add_argument("--case", required=True, nargs="+", help="folder holding stream, config, codebook and expected files")
    parser.add_argument("--num-candidates", type=int, default=NUM_CANDIDATES)
    parser.add_argument("--show", type=int, default=5, help="mismatches to print")
    arguments = parser.parse_args()
    faults = 0
    for folder in arguments.case:
        faults += check_case(folder, arguments.num_candidates, arguments.show)
    print("MODEL PASS" if faults == 0 else "MODEL FAIL")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
