# Lemur-KDB test case generator

import argparse
import random
import sys
from pathlib import Path

from kdb_model import (ALL_KEEP, MAX_POINTS, META_FIELDS, ModelError, beats_from_points,
                       input_beat_word, pack_point, read_counted, run_tile, split_input_word,
                       uniform_points, unpack_node, write_hex)

DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"


class CaseFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseFailure(message)


def random_points(rng, count, x=(0, 65535), y=(0, 65535), z=(0, 65535), index=None):
    points = []
    for i in range(count):
        number = i if index is None else index(i)
        points.append(pack_point(rng.randint(*x), rng.randint(*y), rng.randint(*z), number))
    return points


def renumber(points):
    return [(p & ((1 << 48) - 1)) | (i << 48) for i, p in enumerate(points)]


def filler(rng):
    return [rng.getrandbits(64) for _ in range(4)]


def records(model, level=None):
    levels = model.trace if level is None else [model.trace[level]]
    return [record for records_ in levels for record in records_]


def node_fields(model, node_id):
    return unpack_node(model.node_table[node_id])


def root_record(model):
    require(model.trace, "no level ran")
    return model.trace[0][0]


def median_bin_range(record):
    width = 1 << record["shift"]
    low = record["minimum"] + record["median"] * width
    return low, low + width - 1


# Workload tiles

def case_work(seed):
    def make(bins):
        return beats_from_points(uniform_points(seed)), None
    return make, f"2,048 uniform random points, seed {seed}"


# Tile sizes and last-beat keeps

SIZE_KEEPS = {
    0: (0x00000000, False),
    1: (0xFFFF00FF, False),
    2: (0x00000101, False),
    7: (0x00FFFFFF, False),
    8: (0xFEFEFEFE, True),
    9: (0xFFFFFE01, False),
    16: (0xFFFFFFFF, False),
    17: (0x000000FF, False),
    100: (0x81818181, False),
    2048: (0x01010101, False),
}


def case_size(size):
    keep, empty_last = SIZE_KEEPS[size]

    def make(bins):
        rng = random.Random(1000 + size)
        index = None if size < 100 else (lambda i: rng.getrandbits(16))
        points = random_points(rng, size, index=index)
        other_keep = ALL_KEEP
        if size in (17, 100):
            other_keep = 0 if size == 17 else rng.getrandbits(32)
        beats = beats_from_points(points, last_keep=keep, other_keep=other_keep,
                                  empty_last=empty_last, filler=filler(rng))

        def check(model):
            require(model.status["points"] == size, f"loader kept {model.status['points']} points")
            require(model.status["overlong"] == 0, "marked overlong")
            if size <= 16:
                require(model.status["nodes"] == 1, "a tile of at most 16 points must be a leaf root")
            else:
                require(model.status["nodes"] > 1, "the root did not split")
        return beats, check
    how = f"{size} random point{'' if size == 1 else 's'}, last beat tkeep {keep:08x}"
    if empty_last:
        how += " on an empty tlast beat"
    return make, how


# Overlong tiles

def case_overlong(sent, seed):
    def make(bins):
        rng = random.Random(seed)
        points = random_points(rng, sent)
        beats = beats_from_points(points)

        def check(model):
            require(model.status["overlong"] == 1, "not marked overlong")
            require(model.status["points"] == MAX_POINTS, "did not keep 2,048 points")
            reference, _ = run_tile(beats_from_points(points[:MAX_POINTS]), bins)
            require(reference.status == dict(model.status, overlong=0),
                    "result differs from that of the first 2,048 points")
        return beats, check
    return make, f"{sent} random points sent, the first 2,048 kept"


def case_full_empty_last():
    def make(bins):
        points = uniform_points(77)
        beats = beats_from_points(points, last_keep=0, empty_last=True)

        def check(model):
            require(model.status["points"] == MAX_POINTS, "did not keep 2,048 points")
            require(model.status["overlong"] == 0, "an empty last beat made the tile overlong")
        return beats, check
    return make, "2,048 uniform random points, then an empty tlast beat"


# Pivot rules

def case_wall():
    def make(bins):
        rng = random.Random(2)
        wall = random_points(rng, 1100, x=(1000, 1000), y=(0, 499), z=(0, 499))
        spread = random_points(rng, 948, x=(0, 999), y=(0, 499), z=(0, 499))
        points = wall + spread
        rng.shuffle(points)
        points = renumber(points)

        def check(model):
            root = root_record(model)
            require(root["kind"] == "split", "the root did not split")
            require(root["axis"] == 0, "the root did not split on x")
            low, high = median_bin_range(root)
            require(low <= 1000 <= high, "the wall is not in the median bin")
            require(root["upper"] >= root["maximum"], "the upper edge is legal")
            left = root["left_count"]
            require(0 < left < MAX_POINTS, "a child of the root is empty")
        return beats_from_points(points), check
    return make, "1,100 points at x = 1,000 and 948 spread below, y and z below 500"


def case_wall_top():
    def make(bins):
        rng = random.Random(3)
        wall = random_points(rng, 1100, x=(65535, 65535), y=(0, 30000), z=(0, 30000))
        spread = random_points(rng, 947, x=(1, 65534), y=(0, 30000), z=(0, 30000))
        points = wall + spread + [pack_point(1, 0, 0, 0)]
        rng.shuffle(points)
        points = renumber(points)

        def check(model):
            root = root_record(model)
            require(root["axis"] == 0, "the root did not split on x")
            require(root["upper"] > 0xFFFF, "the upper edge fits in 16 bits")
            require(root["kind"] == "split", "the root did not split")
        return beats_from_points(points), check
    return make, "1,100 points at x = 65,535 and 948 spread down to 1"


def case_top_bin():
    def make(bins):
        # Only lane 1 samples the top bin, 16 times, so that an error in the
        # lane sum's carry at bit 4 moves the median bin
        points = []
        for number in range(MAX_POINTS):
            row, position = divmod(number, 8)
            lane = position // 2
            sample = row // 2
            x = 10
            if row % 2 == 0 and position % 2 == 0:
                if lane == 1 and sample < 16:
                    x = 1000
                elif lane == 3 or (lane == 2 and sample >= 20):
                    x = 520
            points.append(pack_point(x, 0, 0, number))

        def check(model):
            root = root_record(model)
            require(root["kind"] == "split" and root["axis"] == 0, "the root did not split on x")
            if bins == 16:
                require(root["histogram"][-1] == 16, "the top bin does not hold 16 samples")
                require(root["median"] == 0, f"median bin {root['median']}, not 0")
        return beats_from_points(points), check
    return make, "sampled x of 10, 520 and 1,000, with the top bin sampled by lane 1 alone"


def case_equal():
    def make(bins):
        points = [pack_point(12345, 54321, 777, i) for i in range(MAX_POINTS)]

        def check(model):
            root = root_record(model)
            require(root["kind"] == "oneway", "the root did not split one way")
            require(root["pivot"] == 12345, "the zero-range pivot is not the value")
            require(model.status["nodes"] == 1 and model.status["leaves"] == 1,
                    "the root is not the only node")
            fields = node_fields(model, 0)
            require(fields["leaf"] == 1 and fields["count"] == MAX_POINTS,
                    "the root is not one leaf of 2,048")
        return beats_from_points(points), check
    return make, "2,048 identical points"


def case_equal_right():
    def make(bins):
        rng = random.Random(4)
        points = [pack_point(60000, 30000, 30000, 0) for _ in range(1100)]
        points += random_points(rng, 948, x=(0, 50000), y=(0, 50000), z=(0, 50000))
        rng.shuffle(points)
        points = renumber(points)

        def check(model):
            right_id = root_record(model)["children"][1]
            node = next(r for r in records(model, 1) if r["node"] == right_id)
            require(node["kind"] == "oneway" and node["count"] == 1100,
                    "the root's right child is not a one-way leaf of 1,100")
            copies = [r for r in records(model) if r["node"] == right_id and r["kind"] == "copy"]
            require(copies, "the one-way leaf is never copied")
            require(node_fields(model, right_id)["reversed"] == 0, "the copied leaf is reversed")
        return beats_from_points(points), check
    return make, "1,100 identical points at x = 60,000 and 948 spread below 50,000"


def case_alternate():
    def make(bins):
        points = [pack_point(10 + (i % 2), 0, 0, i) for i in range(MAX_POINTS)]

        def check(model):
            root = root_record(model)
            require(root["kind"] == "split" and root["axis"] == 0, "the root did not split on x")
            require(root["pivot"] == 10, f"pivot {root['pivot']}, not 10")
            require(root["left_count"] == 1024, f"left count {root['left_count']}, not 1,024")
        return beats_from_points(points), check
    return make, "x alternating 10 and 11, y = z = 0"


def case_axis_tie():
    def make(bins):
        rng = random.Random(5)
        points = [pack_point(0, 0, 0, 0), pack_point(1000, 1000, 1000, 1)]
        points += random_points(rng, 298, x=(0, 1000), y=(0, 1000), z=(0, 1000))
        points = renumber(points)

        def check(model):
            require(root_record(model)["axis"] == 0, "a three-way tie did not pick x")
            axes = {r["axis"] for r in records(model) if r["kind"] == "split"}
            require(axes == {0, 1, 2}, "not every axis was split on")
        return beats_from_points(points), check
    return make, "300 points with equal ranges of 1,000 on x, y and z"


def case_duplicates():
    def make(bins):
        rng = random.Random(6)
        group = random_points(rng, 72, x=(0, 9), y=(0, 15), z=(0, 15))
        group += random_points(rng, 900, x=(10, 10), y=(0, 15), z=(0, 15))
        group += random_points(rng, 52, x=(11, 40), y=(0, 15), z=(0, 15))
        group[0] = pack_point(0, 0, 0, 0)
        rng.shuffle(group)
        padding = random_points(rng, 1024, x=(40000, 65535), y=(0, 30000), z=(0, 30000))
        points = renumber(group + padding)

        def check(model):
            root = root_record(model)
            require(root["left_count"] == 1024, "the root did not split off the duplicate node")
            node = next(r for r in records(model, 1) if r["node"] == 1)
            require(node["kind"] == "split" and node["axis"] == 0,
                    "the duplicate node did not split on x")
            low, high = median_bin_range(node)
            require(low <= 10 <= high, "the duplicates are not in the median bin")
        return beats_from_points(points), check
    return make, "a node of 1,024 points with 900 at x = 10, padded with 1,024 far points"


def case_small_mix():
    def make(bins):
        rng = random.Random(8)
        values = (0, 100, 4000)
        points = [pack_point(100, 200, 300, 0) for _ in range(20)]
        points += [pack_point(rng.choice(values), rng.choice(values), rng.choice(values), 0)
                   for _ in range(17)]
        rng.shuffle(points)
        points = renumber(points)

        def check(model):
            oneway = [r for r in records(model) if r["kind"] == "oneway"]
            require(any(r["count"] > 16 for r in oneway), "no one-way leaf above the leaf size")
        return beats_from_points(points), check
    return make, "37 points, 20 identical and 17 from three values per axis"


# Node boundaries at each row offset

def case_boundary(offset):
    def make(bins):
        rng = random.Random(20 + offset)
        left_count = 1032 + offset
        left = random_points(rng, left_count, x=(0, 1000), y=(0, 20000), z=(0, 20000))
        left[0] = pack_point(0, 0, 0, 0)
        right = random_points(rng, 8, x=(40000, 40000), y=(0, 20000), z=(0, 20000))
        right += random_points(rng, MAX_POINTS - left_count - 8, x=(40000, 65535),
                               y=(0, 20000), z=(0, 20000))
        points = renumber(left + right)

        def check(model):
            root = root_record(model)
            require(root["left_count"] % 8 == offset,
                    f"the level 1 boundary is at row offset {root['left_count'] % 8}")
            right_id = root["children"][1]
            node = next(r for r in records(model, 1) if r["node"] == right_id)
            require(node["reversed"] == 1, "the right child is not reversed")
            row, mask, left_mask = node["row_masks"][0]
            require(mask == 0xFF, "the first row read by the right child is not full")
            require(left_mask in (0x00, 0xFF), "the first row read by the right child is split")
        return beats_from_points(points), check
    return make, f"root left count at row offset {offset}, a full row one way after it"


# Tree shapes

def case_clustered():
    def make(bins):
        rng = random.Random(9)
        sizes = (900, 560, 330, 170, 88)
        points = []
        for size in sizes:
            centre = [rng.randint(2000, 63000) for _ in range(3)]
            spread = rng.choice((40, 120, 300))
            points += [pack_point(*(rng.randint(c - spread, c + spread) for c in centre), 0)
                       for _ in range(size)]
        rng.shuffle(points)
        points = renumber(points)

        def check(model):
            require(model.status["depth"] == 7, f"depth {model.status['depth']}, not 7")
            depths = [node_fields(model, n)["depth"] for n in range(model.node_count)
                      if node_fields(model, n)["leaf"]]
            require(max(depths) - min(depths) >= 2, "the tree is not uneven")
        return beats_from_points(points), check
    return make, "2,048 points in 5 tight clusters"


def case_sorted():
    def make(bins):
        rng = random.Random(10)
        xs = sorted(rng.randint(0, 65535) for _ in range(MAX_POINTS))
        xs[0] = 0
        xs[-1] = 65535
        points = [pack_point(x, rng.randint(0, 30000), rng.randint(0, 30000), i)
                  for i, x in enumerate(xs)]

        def check(model):
            root = root_record(model)
            require(root["axis"] == 0, "the root did not split on x")
            pivot = root["pivot"]
            require(all(x <= pivot for x in xs[:root["left_count"]]),
                    "the root's left child is not the first arrivals")
        return beats_from_points(points), check
    return make, "2,048 points arriving in ascending x"


def case_full_tree():
    def make(bins):
        points = [pack_point(i, 0, 0, i) for i in range(MAX_POINTS)]

        def check(model):
            require(model.status["nodes"] == 255 and model.status["leaves"] == 128,
                    f"{model.status['nodes']} nodes and {model.status['leaves']} leaves, not full")
        return beats_from_points(points), check
    return make, "x = arrival number 0 to 2,047, y = z = 0"


CASES = {}
for number in range(4):
    CASES[f"work_{number}"] = case_work(number + 1)
for size in SIZE_KEEPS:
    CASES[f"size_{size}"] = case_size(size)
CASES["overlong"] = case_overlong(2100, 11)
CASES["overlong_1"] = case_overlong(2049, 12)
CASES["full_empty_last"] = case_full_empty_last()
CASES["wall"] = case_wall()
CASES["wall_top"] = case_wall_top()
CASES["top_bin"] = case_top_bin()
CASES["equal"] = case_equal()
CASES["equal_right"] = case_equal_right()
CASES["alternate"] = case_alternate()
CASES["axis_tie"] = case_axis_tie()
CASES["duplicates"] = case_duplicates()
CASES["small_mix"] = case_small_mix()
for offset in range(8):
    CASES[f"boundary_{offset}"] = case_boundary(offset)
CASES["clustered"] = case_clustered()
CASES["sorted"] = case_sorted()
CASES["full_tree"] = case_full_tree()


# Write and check one case

def generate(name, bins, out):
    make, how = CASES[name]
    beats, check = make(bins)
    model, output = run_tile(beats, bins)
    if check:
        check(model)
    comment = f"generated by model/gen_cases.py --bins {bins}, case {name}: {how}"
    in_words = [input_beat_word(*beat) for beat in beats]
    write_hex(out / f"{name}.in.hex", comment, [len(in_words)] + in_words)
    write_hex(out / f"{name}.out.hex", comment, [len(output)] + output)
    meta = [model.status[field] for field in META_FIELDS]
    write_hex(out / f"{name}.meta.hex", comment, meta, digits=8)

    # Read the files back
    again = [split_input_word(word) for word in read_counted(out / f"{name}.in.hex")]
    require(again == [tuple(beat) for beat in beats], "input file does not read back")
    require(read_counted(out / f"{name}.out.hex") == output, "output file does not read back")
    status = model.status
    print(f"{name:16s} beats in {len(beats):3d} out {len(output):3d}  points {status['points']:4d}"
          f" nodes {status['nodes']:3d} leaves {status['leaves']:3d} depth {status['depth']}"
          f" overlong {status['overlong']}  estimate_cycles {model.estimate_cycles}")


def main():
    parser = argparse.ArgumentParser(description="Lemur-KDB test case generator")
    parser.add_argument("--bins", type=int, default=16)
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--case", action="append", help="generate only this case")
    args = parser.parse_args()
    names = args.case or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        print(f"ERROR unknown case {' '.join(unknown)}")
        return 2
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"generating {len(names)} cases for BINS {args.bins} into {args.out}")
    failures = 0
    for name in names:
        try:
            generate(name, args.bins, args.out)
        except (CaseFailure, ModelError) as error:
            print(f"FAIL {name}: {error}")
            failures += 1
    if failures:
        print(f"FAIL {failures} of {len(names)} cases")
        return 1
    print(f"PASS {len(names)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
