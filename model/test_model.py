#!/usr/bin/env python3
# Reference model self-checks

import sys
import tempfile
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
import porlock_model as model
from frames import FINE, PatternDot, Stream, SymbolGrid, codebook_entries, grid_dots, render, window_complete


def stream_of(image):
    stream = Stream()
    stream.frame(image)
    return stream.end()


def test_hashes_one_to_one():
    seen = set()
    for codeword in range(1 << 18):
        seen.add(model.hashes(codeword))
    assert len(seen) == 1 << 18, f"{(1 << 18) - len(seen)} codewords share a hash pair"


def test_cuckoo_undo_restores_codebook():
    # 25 codewords whose hash pairs fall into 5 words of each way cannot all fit into 20 slots
    codebook = model.Codebook()
    inverse = {high ^ model.xtime(high): high for high in range(512)}
    closed = []
    for index0 in (3, 77, 150, 301, 480):
        for index1 in (9, 64, 200, 333, 411):
            high = inverse[index0 ^ index1]
            closed.append((high << 9) | (index0 ^ high))

    loaded = []
    full = 0
    for number, codeword in enumerate(closed):
        before = codebook.snapshot()
        result, moves = codebook.insert(codeword, number)
        if result == model.LOAD_SUCCESS:
            loaded.append((codeword, number))
            continue
        assert (result, moves) == (model.LOAD_FULL, model.RELOCATION_MOVES), f"load {number} gave {result}"
        assert codebook.snapshot() == before, f"load {number} reported full but changed the codebook"
        full += 1
    assert full >= 5 and len(loaded) <= 20, f"{len(loaded)} loads succeeded, {full} reported full"
    for codeword, number in loaded:
        assert codebook.lookup(codeword) == (1, number)
        assert codebook.insert(codeword, 0)[0] == model.LOAD_DUPLICATE


def test_peak_suppression_and_centroid():
    config = model.Config()
    config.line_pixels = 64
    image = np.full((12, 64), 10, dtype=np.int32)

    # Peaks 7 columns apart are both kept, a third 6 columns on is dropped
    for column in (10, 17, 23):
        image[5, column] = 200
    image[5, 11] = 100
    dots, dropped = model.detect(image, config)
    assert [(dot.row, dot.column) for dot in dots] == [(5, 10), (5, 17)], [(dot.row, dot.column) for dot in dots]
    assert dropped == 1

    # S = 184 + 84, Sx = 84, so ox = (16 * 84) / 268 = 5 after truncation
    first = dots[0]
    assert (first.x, first.y) == (16 * 10 + 5, 16 * 5), (first.x, first.y)
    assert first.symbol == 0


def test_symbols_from_dot_size():
    config = model.Config()
    config.line_pixels = 64
    for symbol in range(4):
        for amplitude in (85, 100):
            for oy in range(-32, 33, 8):
                for ox in range(-32, 33, 8):
                    dot = PatternDot(20 * FINE + ox, 10 * FINE + oy, symbol, amplitude, peak=(20, 10))
                    dots, _ = model.detect(render(64, 24, [dot]), config)
                    assert len(dots) == 1 and dots[0].symbol == symbol, \
                        f"symbol {symbol} at offset ({ox}, {oy})/64 amplitude {amplitude}% detected as {[d.symbol for d in dots]}"


def test_clean_frame_decodes():
    width, height = 256, 80
    grid = SymbolGrid(6, 40, seed=5, first_column=200)
    dots = grid_dots(grid, width, height, 10 * FINE, (4 * FINE + 23, 4 * FINE + 41), range(0, 8), range(26), seed=6)
    config = model.effective_config(make_cases.register_writes(width, height, 160, 32, 2))
    codebook, results = model.load_codebook(codebook_entries(grid, dots))
    assert all(result == model.LOAD_SUCCESS for result in results)
    records, stats = model.decode(stream_of(render(width, height, dots)), config, codebook)
    assert stats[0]["hazards"] == 0 and stats[0]["lost"] == 0

    placed = {(dot.grid_row, dot.grid_column): dot for dot in dots}
    by_position = {}
    for record in records[:-1]:
        by_position[((record >> 48) & 0x7FFF, (record >> 34) & 0x3FFF)] = record
    complete = 0
    for dot in dots:
        matches = [record for (x, y), record in by_position.items()
                   if abs(4 * x - dot.x) <= FINE // 2 and abs(4 * y - dot.y) <= FINE // 2]
        assert len(matches) == 1, f"dot {dot.grid_row},{dot.grid_column} has {len(matches)} records"
        record = matches[0]
        if not window_complete(dot, placed):
            continue
        complete += 1
        assert (record >> 12) & 1, f"dot {dot.grid_row},{dot.grid_column}: codeword not found"
        assert (record >> 22) & 0xFFF == grid.projector_column(dot.grid_column)

        # Three decoded neighbours must confirm the column
        i, j = dot.grid_row, dot.grid_column
        decoded_neighbours = sum(1 for key in ((i, j - 1), (i - 1, j - 1), (i - 1, j), (i - 1, j + 1))
                                 if key in placed and window_complete(placed[key], placed))
        if decoded_neighbours >= 3:
            assert not (record >> 11) & 1, f"dot {i},{j} flagged: {model.describe_record(record)}"
    assert complete > 50, f"only {complete} complete windows"


def test_second_configuration_from_its_frame():
    width, height = 128, 40
    grid = SymbolGrid(6, 30, seed=9, first_column=400)
    dots = grid_dots(grid, width, height, 10 * FINE, (4 * FINE + 17, 4 * FINE + 29), range(0, 4), range(14), seed=10)
    image = render(width, height, dots)
    stream = Stream()
    for _ in range(3):
        stream.frame(image)
    words = stream.end()
    writes = make_cases.register_writes(width, height, 160, 32, 2)
    later_writes = writes + [(model.REG_BACKGROUND, 60), (model.REG_COMMIT, 1)]
    codebook, _ = model.load_codebook(codebook_entries(grid, dots))

    # Frames 0 and 1 keep the first configuration, frame 2 decodes as a stream under the second alone
    old, _ = model.decode(words, model.effective_config(writes), codebook)
    new, _ = model.decode(words, model.effective_config(later_writes), codebook)
    mixed, stats = model.decode(words, model.effective_config(writes), codebook,
                                later=(2, model.effective_config(later_writes)))
    per_frame = len(old) // 3
    assert len(stats) == 3 and len(mixed) == len(old) == len(new)
    assert mixed[:2 * per_frame] == old[:2 * per_frame], "the second configuration applied before frame 2"
    assert mixed[2 * per_frame:] == new[2 * per_frame:], "frame 2 does not run with the second configuration"
    assert mixed[2 * per_frame:] != old[2 * per_frame:], "BACKGROUND 60 changed no record"


def test_check_fails_on_wrong_expected():
    case = make_cases.small_case("selfcheck", 7, 100)
    with tempfile.TemporaryDirectory() as folder:
        root = Path(folder)
        make_cases.write_case(case, root, model.NUM_CANDIDATES)
        assert model.check_case(root / "selfcheck", show=0) == 0, "fresh case does not match its own model"

        path = root / "selfcheck" / "expected.memh"
        lines = path.read_text().splitlines()
        record = int(lines[3], 16) ^ (1 << 22)
        lines[3] = f"{record:016x}"
        path.write_text("\n".join(lines) + "\n")
        assert model.check_case(root / "selfcheck", show=1) > 0, "a changed expected record was not noticed"


TESTS = [
    test_hashes_one_to_one,
    test_cuckoo_undo_restores_codebook,
    test_peak_suppression_and_centroid,
    test_symbols_from_dot_size,
    test_clean_frame_decodes,
    test_second_configuration_from_its_frame,
    test_check_fails_on_wrong_expected,
]


def main():
    failures = 0
    for test in TESTS:
        start = time.time()
        print(f"{test.__name__} ...", flush=True)
        try:
            test()
        except AssertionError as error:
            failures += 1
            print(f"{test.__name__}: FAIL {error}")
        except Exception as error:
            failures += 1
            print(f"{test.__name__}: FAIL, stopped by {type(error).__name__}: {error}")
        else:
            print(f"{test.__name__}: pass ({time.time() - start:.1f} s)")
    print(f"{len(TESTS) - failures} of {len(TESTS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
