"""Composition tables, frames and expected output beats for the testbenches."""

import argparse
import math
import random
import re
from pathlib import Path

from model import dm_model

REPO_ROOT = Path(__file__).resolve().parents[1]
PACKAGE_FILE = REPO_ROOT / "rtl" / "dm_pkg.sv"

ALL_ONES = (1 << dm_model.FRAME_BITS) - 1


def package_width(path=PACKAGE_FILE):
    match = re.search(r"localparam\s+int\s+W\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise ValueError(f"no W in {path}")
    return int(match.group(1))


# composition tables

def capacity_bits(n, k):
    # floor(log2 C(n, k)), exact for integers
    return math.comb(n, k).bit_length() - 1


def composition(k1, k_in, k_out):
    m1 = capacity_bits(dm_model.BLOCK_LEN, k1)
    m_in = capacity_bits(dm_model.BLOCK_LEN - k1, k_in)
    m_out = capacity_bits(k1, k_out)
    return dm_model.make_entry(k1, k_in, k_out, m1, m_in, m_out)


def random_composition(rng, k1):
    k_in = round(rng.uniform(0.25, 0.5) * (dm_model.BLOCK_LEN - k1))
    k_out = round(rng.uniform(0.15, 0.45) * k1)
    return composition(k1, k_in, k_out)


def workload_table(rng):
    # k1 from 20 to 108 in even steps, shuffled over the selectors
    k1_values = [20 + round(88 * index / 63) for index in range(dm_model.TABLE_ENTRIES)]
    rng.shuffle(k1_values)
    return [random_composition(rng, k1) for k1 in k1_values]


def extreme_entries():
    entries = [
        composition(0, 0, 0),
        composition(128, 0, 0),
        composition(128, 0, 128),
        composition(0, 128, 0),
        composition(64, 64, 64),
        composition(64, 32, 32),
        composition(1, 127, 1),
        composition(127, 0, 0),
        composition(127, 1, 126),
        composition(2, 63, 1),
        composition(126, 1, 63),
        composition(16, 56, 8),
        composition(112, 8, 56),
    ]
    # lengths that the capacity rule never gives, 0 and 128 among them
    entries += [
        dm_model.make_entry(64, 32, 32, 128, 61, 61),
        dm_model.make_entry(64, 32, 32, 0, 0, 0),
        dm_model.make_entry(0, 64, 0, 0, 128, 0),
        dm_model.make_entry(128, 0, 64, 0, 0, 128),
        dm_model.make_entry(40, 44, 20, 128, 122, 0),
        dm_model.make_entry(96, 16, 48, 0, 122, 128),
        dm_model.make_entry(0, 0, 0, 128, 122, 0),
    ]
    return entries


def varied_table(rng):
    table = extreme_entries()
    while len(table) < dm_model.TABLE_ENTRIES:
        k1 = rng.randint(0, dm_model.BLOCK_LEN)
        k_in = rng.randint(0, dm_model.BLOCK_LEN - k1)
        k_out = rng.randint(0, k1)
        table.append(composition(k1, k_in, k_out))
    return table


def dirty_entries(rng):
    return [
        dm_model.make_entry(130, 10, 20, 100, 20, 30),
        dm_model.make_entry(255, 255, 255, 255, 255, 255),
        dm_model.make_entry(129, 0, 0, 0, 0, 0),
        dm_model.make_entry(100, 29, 10, 80, 27, 40),
        dm_model.make_entry(60, 100, 10, 120, 60, 30),
        dm_model.make_entry(30, 50, 31, 100, 60, 25),
        dm_model.make_entry(10, 90, 200, 40, 70, 30),
        dm_model.make_entry(64, 32, 32, 129, 40, 40),
        dm_model.make_entry(64, 32, 32, 60, 200, 40),
        dm_model.make_entry(64, 32, 32, 60, 40, 130),
        dm_model.make_entry(64, 32, 32, 124, 120, 60),
        dm_model.make_entry(64, 32, 32, 128, 128, 128),
        dm_model.make_entry(64, 32, 32, 100, 100, 51),
        dm_model.make_entry(64, 32, 32, 250, 0, 0),
        dm_model.make_entry(rng.randint(129, 255), rng.randint(0, 255), rng.randint(0, 255),
                            rng.randint(0, 255), rng.randint(0, 255), rng.randint(0, 255)),
        dm_model.make_entry(rng.randint(0, 128), 255, 255, 200, 200, 200),
    ]


def dirty_table(rng):
    table = []
    for entry in dirty_entries(rng):
        table.append(entry)
        table.append(random_composition(rng, rng.randint(20, 108)))
    # clean entries whose unused bytes are set
    while len(table) < dm_model.TABLE_ENTRIES:
        entry = random_composition(rng, rng.randint(0, 128))
        table.append(entry | (rng.randint(1, 255) << 24) | (rng.randint(1, 255) << 56))
    return table


# frames

def frame_with_entry(payload, entry_index):
    return (payload & ~(dm_model.TABLE_ENTRIES - 1)) | entry_index


def random_frames(rng, count, entry_indices):
    return [frame_with_entry(rng.getrandbits(dm_model.FRAME_BITS), rng.choice(entry_indices))
            for _ in range(count)]


def varied_frames(rng, table, count):
    # frames f and f + 1 (neighbouring tiles) and f and f + 8 (one tile in
    # consecutive groups) alternate between low and high k1, and every extreme
    # entry is used before random ones
    by_k1 = sorted(range(len(table)), key=lambda index: dm_model.clean_entry(table[index])[0])
    sides = [by_k1[:len(by_k1) // 2], by_k1[len(by_k1) // 2:]]
    extremes = len(extreme_entries())
    pending = [[index for index in side if index < extremes] for side in sides]
    payloads = [ALL_ONES, 0, 0x5555555555555555555555555555555555555555555555555555555555555555]

    frames = []
    for number in range(count):
        side = (number + number // dm_model.TILES) % 2
        if pending[side]:
            entry_index = pending[side].pop(0)
        else:
            entry_index = rng.choice(sides[side])
        if number % 3 == 0:
            payload = rng.choice(payloads)
        else:
            payload = rng.getrandbits(dm_model.FRAME_BITS)
        frames.append(frame_with_entry(payload, entry_index))
    return frames


def dirty_frames(rng, table, count):
    # every other frame takes the next dirty entry in turn
    dirty = [index for index, entry in enumerate(table) if dm_model.clean_entry(entry)[6]]
    clean = [index for index, entry in enumerate(table) if not dm_model.clean_entry(entry)[6]]
    frames = []
    for number in range(count):
        if number % 2 == 0:
            entry_index = dirty[(number // 2) % len(dirty)]
        else:
            entry_index = rng.choice(clean)
        frames.append(frame_with_entry(rng.getrandbits(dm_model.FRAME_BITS), entry_index))
    return frames


# cases

def build_case(name, seed, width):
    rng = random.Random(seed)
    all_entries = range(dm_model.TABLE_ENTRIES)
    table2 = None

    if name == "workload":
        table = workload_table(rng)
        frames = random_frames(rng, 400, all_entries)
    elif name == "varied":
        table = varied_table(rng)
        frames = varied_frames(rng, table, 120)
    elif name == "dirty":
        table = dirty_table(rng)
        frames = dirty_frames(rng, table, 80)
    elif name == "rewrite":
        table = workload_table(rng)
        used = rng.sample(all_entries, 4)
        frames = random_frames(rng, 160, used)
        table2 = list(table)
        for entry_index in used:
            table2[entry_index] = random_composition(rng, rng.randint(0, 128))
    elif name == "short":
        table = workload_table(rng)
        frames = random_frames(rng, 40, all_entries)
    else:
        raise ValueError(f"unknown case {name}")

    files = {
        "table.hex": [f"{entry:016x}" for entry in table],
        "frames.hex": [f"{beat:08x}" for frame in frames for beat in dm_model.frame_beats(frame)],
        "expect.hex": [f"{beat:04x}" for beat in dm_model.output_stream(frames, table, width)],
    }
    unclean = sum(dm_model.clean_entry(dm_model.lookup(frame, table))[6] for frame in frames)
    files["meta.hex"] = [f"{len(frames):08x}", f"{unclean:08x}", f"{width:08x}"]
    if table2 is not None:
        files["table2.hex"] = [f"{entry:016x}" for entry in table2]
        files["expect2.hex"] = [f"{beat:04x}" for beat in dm_model.output_stream(frames, table2, width)]
    return files


CASES = {
    "workload": 1001,
    "varied": 1002,
    "dirty": 1003,
    "rewrite": 1004,
    "short": 1005,
}


def write_cases(out, width):
    for name, seed in CASES.items():
        folder = Path(out) / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, lines in build_case(name, seed, width).items():
            (folder / file_name).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder that receives one folder per case")
    parser.add_argument("--width", type=int, help="interval width W (default: W of rtl/dm_pkg.sv)")
    arguments = parser.parse_args()

    width = arguments.width if arguments.width is not None else package_width()
    if width not in dm_model.WIDTHS:
        parser.error(f"width {width} outside 14..18")
    write_cases(arguments.out, width)


if __name__ == "__main__":
    main()
