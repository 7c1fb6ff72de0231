# Lemur-KDB reference model

import argparse
import random
import sys
from pathlib import Path

MAX_POINTS = 2048
ROWS = 256
LANES = 8
LEAF_SIZE = 16
MAX_DEPTH = 7
HALF_SLOTS = 128
TABLE_ENTRIES = 256
PIVOT_GAP = 9
LATENCY_CYCLES = 60
WORD_DIGITS = 73
ALL_KEEP = 0xFFFFFFFF
TUSER_NODE = 0
TUSER_POINT = 1


class ModelError(Exception):
    pass


# Point fields

def pack_point(x, y, z, index):
    return (index << 48) | (z << 32) | (y << 16) | x


def coordinate(point, axis):
    return (point >> (16 * axis)) & 0xFFFF


def point_index(point):
    return point >> 48


# Table entries

def pack_node(split=0, axis=0, left=0, right=0, start=0, count=0,
              leaf=0, reversed_=0, depth=0):
    return (split
            | axis << 16
            | left << 18
            | right << 26
            | start << 34
            | count << 45
            | leaf << 57
            | reversed_ << 58
            | depth << 59)


def unpack_node(entry):
    return {
        "split": entry & 0xFFFF,
        "axis": (entry >> 16) & 0x3,
        "left": (entry >> 18) & 0xFF,
        "right": (entry >> 26) & 0xFF,
        "start": (entry >> 34) & 0x7FF,
        "count": (entry >> 45) & 0xFFF,
        "leaf": (entry >> 57) & 0x1,
        "reversed": (entry >> 58) & 0x1,
        "depth": (entry >> 59) & 0x7,
    }


def pack_bounds(low, high):
    entry = 0
    for axis in range(3):
        entry |= low[axis] << (16 * axis)
        entry |= high[axis] << (48 + 16 * axis)
    return entry


def unpack_bounds(entry):
    low = [(entry >> (16 * axis)) & 0xFFFF for axis in range(3)]
    high = [(entry >> (48 + 16 * axis)) & 0xFFFF for axis in range(3)]
    return low, high


def pack_leaf(start, count, reversed_, node):
    return start | count << 11 | reversed_ << 23 | node << 24


def unpack_leaf(entry):
    return (entry & 0x7FF,
            (entry >> 11) & 0xFFF,
            (entry >> 23) & 0x1,
            (entry >> 24) & 0xFF)


def point_bounds(points):
    if not points:
        return [0, 0, 0], [0, 0, 0]
    low = [min(coordinate(p, axis) for p in points) for axis in range(3)]
    high = [max(coordinate(p, axis) for p in points) for axis in range(3)]
    return low, high


# Point storage

class Side:
    def __init__(self):
        self.rows = [0] * ROWS

    def read_row(self, row):
        word = self.rows[row]
        return [(word >> (64 * lane)) & ((1 << 64) - 1) for lane in range(LANES)]

    def write_row(self, row, points):
        word = 0
        for lane, point in enumerate(points):
            word |= point << (64 * lane)
        self.rows[row] = word

    def read_point(self, address):
        return self.read_row(address // LANES)[address % LANES]


# Stream beats

def input_beat_word(tdata, tkeep, tlast):
    return tlast << 288 | tkeep << 256 | tdata


def output_beat_word(tdata, tkeep, tuser, tlast):
    return tlast << 290 | tuser << 288 | tkeep << 256 | tdata


def split_input_word(word):
    if word >> 289:
        raise ModelError("input beat has bits set above tlast")
    return word & ((1 << 256) - 1), (word >> 256) & ALL_KEEP, (word >> 288) & 1


# Fill the unused lanes of the last beat with filler, which the loader ignores
def beats_from_points(points, last_keep=None, other_keep=ALL_KEEP,
                      empty_last=False, filler=None):
    beats = []
    chunks = [points[i:i + 4] for i in range(0, len(points), 4)]
    if empty_last or not chunks:
        chunks.append([])
    for number, chunk in enumerate(chunks):
        last = number == len(chunks) - 1
        lanes = list(chunk)
        if last:
            keep = last_keep
            if keep is None:
                keep = 0
                for lane in range(len(chunk)):
                    keep |= 0xFF << (8 * lane)
            while len(lanes) < 4:
                lanes.append(filler[len(lanes)] if filler else 0)
        else:
            keep = other_keep
        tdata = 0
        for lane, point in enumerate(lanes):
            tdata |= point << (64 * lane)
        beats.append((tdata, keep, 1 if last else 0))
    return beats


def kept_lanes(tkeep):
    lanes = 0
    while lanes < 4 and (tkeep >> (8 * lanes)) & 1:
        lanes += 1
    return lanes


# Tile model

class KdbModel:
    def __init__(self, bins=16):
        if not 16 <= bins <= 48:
            raise ModelError(f"BINS {bins} is outside 16 to 48")
        self.bins = bins
        self.sides = [Side(), Side()]
        self.node_table = [0] * TABLE_ENTRIES
        self.bounds_table = [0] * TABLE_ENTRIES
        self.leaf_table = [0] * TABLE_ENTRIES
        self.trace = []

    # Loader

    def load(self, beats):
        points = []
        overlong = 0
        for number, (tdata, tkeep, tlast) in enumerate(beats):
            lanes = kept_lanes(tkeep) if tlast else 4
            for lane in range(lanes):
                point = (tdata >> (64 * lane)) & ((1 << 64) - 1)
                if len(points) < MAX_POINTS:
                    points.append(point)
                else:
                    overlong = 1
            if tlast and number != len(beats) - 1:
                raise ModelError(f"beat {number} has tlast but is not the last beat")
        if not beats or not beats[-1][2]:
            raise ModelError("the tile has no beat with tlast")

        # Write side A in whole rows
        for row in range((len(points) + LANES - 1) // LANES):
            chunk = points[row * LANES:(row + 1) * LANES]
            self.sides[0].write_row(row, chunk + [0] * (LANES - len(chunk)))
        # Track arrival numbers beside both sides to prove each leaf stable
        self.arrival = [list(range(len(points))) + [None] * (MAX_POINTS - len(points)),
                        [None] * MAX_POINTS]
        return points, overlong

    # Read a node row by row in arrival order, as the partition does
    def read_rows(self, side, start, count, reversed_):
        first_row = start // LANES
        last_row = (start + count - 1) // LANES
        rows = range(last_row, first_row - 1, -1) if reversed_ else range(first_row, last_row + 1)
        reads = []
        for row in rows:
            words = self.sides[side].read_row(row)
            lanes = range(LANES - 1, -1, -1) if reversed_ else range(LANES)
            selected = []
            mask = 0
            for lane in lanes:
                address = row * LANES + lane
                if start <= address < start + count:
                    selected.append((address, words[lane]))
                    mask |= 1 << lane
            reads.append((row, mask, selected))
        return reads

    # Widest axis, bins and pivot

    def choose_pivot(self, side, start, count, low, high):
        ranges = [high[axis] - low[axis] for axis in range(3)]
        axis = ranges.index(max(ranges))
        minimum = low[axis]
        maximum = high[axis]
        span = ranges[axis]
        shift = 0
        while span >> shift >= self.bins:
            shift += 1
        width = 1 << shift

        # Sample half 0 of every other row
        first_row = start // LANES
        last_row = (start + count - 1) // LANES
        histogram = [0] * self.bins
        sample_rows = 0
        for row in range(first_row, last_row + 1, 2):
            sample_rows += 1
            words = self.sides[side].read_row(row)
            for lane in range(0, LANES, 2):
                address = row * LANES + lane
                if start <= address < start + count:
                    histogram[(coordinate(words[lane], axis) - minimum) >> shift] += 1
        total = sum(histogram)

        # Median bin and edges
        prefix = 0
        median = None
        for bin_number, samples in enumerate(histogram):
            below = prefix
            prefix += samples
            if 2 * prefix >= total:
                median = bin_number
                break
        upper = minimum + (median + 1) * width - 1
        lower = minimum + median * width - 1
        prefer_upper = 2 * prefix - total <= total - 2 * below
        candidates = [upper, lower] if prefer_upper else [lower, upper]
        pivot = minimum
        for candidate in candidates:
            if minimum <= candidate < maximum:
                pivot = candidate
                break
        if span > 0 and not minimum <= pivot < maximum:
            raise ModelError("no legal pivot for a node with range above zero")
        return {
            "axis": axis, "shift": shift, "histogram": histogram,
            "samples": total, "sample_rows": sample_rows, "median": median,
            "upper": upper, "lower": lower, "prefer_upper": prefer_upper,
            "pivot": pivot, "minimum": minimum, "maximum": maximum,
        }

    # Build

    def write_frontier_entry(self, half, slot, node_id, start, count, reversed_):
        if slot >= HALF_SLOTS:
            raise ModelError("frontier longer than 128 nodes")
        self.leaf_table[half * HALF_SLOTS + slot] = pack_leaf(start, count, reversed_, node_id)

    def build(self, count, root_low, root_high):
        self.node_count = 1
        self.levels = 0
        self.level_cycles = []
        root_leaf = 1 if count <= LEAF_SIZE else 0
        self.node_table[0] = pack_node(start=0, count=count, leaf=root_leaf)
        self.bounds_table[0] = pack_bounds(root_low, root_high)
        self.write_frontier_entry(0, 0, 0, 0, count, 0)
        frontier_length = 1
        half = 0
        any_inner = not root_leaf

        while any_inner:
            if self.levels >= MAX_DEPTH:
                raise ModelError("more than seven levels")
            frontier_length, any_inner = self.run_level(half, frontier_length, count)
            half ^= 1
            self.levels += 1

        self.final_half = half
        self.final_side = self.levels % 2
        self.final_length = frontier_length

    def run_level(self, half, frontier_length, tile_count):
        source = self.levels % 2
        target = source ^ 1
        destination = [0] * MAX_POINTS
        arrival_out = [None] * MAX_POINTS
        next_frontier = []
        cycles = 0
        records = []

        for slot in range(frontier_length):
            start, count, reversed_, node_id = unpack_leaf(self.leaf_table[half * HALF_SLOTS + slot])
            node = unpack_node(self.node_table[node_id])
            low, high = unpack_bounds(self.bounds_table[node_id])
            rows = (start + count - 1) // LANES - start // LANES + 1
            reads = self.read_rows(source, start, count, reversed_)
            ordered = [item for _, _, selected in reads for item in selected]
            record = {"node": node_id, "start": start, "count": count,
                      "reversed": reversed_, "depth": node["depth"]}

            # Copy a leaf
            if node["leaf"]:
                for offset, (address, point) in enumerate(ordered):
                    destination[start + offset] = point
                    arrival_out[start + offset] = self.arrival[source][address]
                next_frontier.append([node_id, start, count, 0])
                cycles += rows + 1
                record["kind"] = "copy"
                records.append(record)
                continue

            # Sample and pivot
            choice = self.choose_pivot(source, start, count, low, high)
            axis = choice["axis"]
            pivot = choice["pivot"]
            cycles += choice["sample_rows"] + PIVOT_GAP + rows + 1

            # Partition, left up from the start, right down from the end
            left_points = []
            right_points = []
            row_masks = []
            for row, mask, selected in reads:
                left_mask = 0
                for address, point in selected:
                    if coordinate(point, axis) <= pivot:
                        left_mask |= 1 << (address % LANES)
                        left_points.append((address, point))
                    else:
                        right_points.append((address, point))
                row_masks.append((row, mask, left_mask))
            for offset, (address, point) in enumerate(left_points):
                destination[start + offset] = point
                arrival_out[start + offset] = self.arrival[source][address]
            for offset, (address, point) in enumerate(right_points):
                destination[start + count - 1 - offset] = point
                arrival_out[start + count - 1 - offset] = self.arrival[source][address]
            record.update(choice)
            record["left_count"] = len(left_points)
            record["row_masks"] = row_masks

            # One-way split makes a leaf
            if not left_points or not right_points:
                all_right = 1 if not left_points else 0
                self.node_table[node_id] = pack_node(start=start, count=count, leaf=1,
                                                     reversed_=all_right, depth=node["depth"])
                next_frontier.append([node_id, start, count, all_right])
                record["kind"] = "oneway"
                records.append(record)
                continue

            # Make two children
            left_id = self.node_count
            right_id = self.node_count + 1
            self.node_count += 2
            if right_id >= TABLE_ENTRIES:
                raise ModelError("more than 255 nodes")
            depth = node["depth"] + 1
            left_count = len(left_points)
            right_count = count - left_count
            children = ((left_id, start, left_count, 0, [p for _, p in left_points]),
                        (right_id, start + left_count, right_count, 1, [p for _, p in right_points]))
            for child_id, child_start, child_count, child_reversed, child_points in children:
                child_low, child_high = point_bounds(child_points)
                self.bounds_table[child_id] = pack_bounds(child_low, child_high)
                leaf = 1 if child_count <= LEAF_SIZE or depth == MAX_DEPTH else 0
                self.node_table[child_id] = pack_node(start=child_start, count=child_count,
                                                      leaf=leaf, reversed_=child_reversed,
                                                      depth=depth)
                next_frontier.append([child_id, child_start, child_count, child_reversed])
            # Keep the reversed flag the node had on the frontier
            self.node_table[node_id] = pack_node(split=pivot, axis=axis, left=left_id,
                                                 right=right_id, start=start, count=count,
                                                 leaf=0, reversed_=reversed_,
                                                 depth=node["depth"])
            record["kind"] = "split"
            record["children"] = (left_id, right_id)
            records.append(record)

        # Write the other side in whole rows
        for row in range((tile_count + LANES - 1) // LANES):
            self.sides[target].write_row(row, destination[row * LANES:(row + 1) * LANES])
        self.arrival[target] = arrival_out

        # Write the next frontier and rewrite its node entries
        next_half = half ^ 1
        any_inner = False
        for slot, (node_id, start, count, reversed_) in enumerate(next_frontier):
            self.write_frontier_entry(next_half, slot, node_id, start, count, reversed_)
            node = unpack_node(self.node_table[node_id])
            if node["leaf"]:
                self.node_table[node_id] = pack_node(left=slot, start=start, count=count,
                                                     leaf=1, reversed_=reversed_,
                                                     depth=node["depth"])
            else:
                any_inner = True
                self.node_table[node_id] = pack_node(start=start, count=count, leaf=0,
                                                     reversed_=reversed_, depth=node["depth"])

        self.level_cycles.append(cycles)
        self.trace.append(records)
        return len(next_frontier), any_inner

    # Drain

    def drain(self):
        beats = []
        leaf_base = self.final_half * HALF_SLOTS
        for node_id in range(self.node_count):
            node = unpack_node(self.node_table[node_id])
            tdata = self.node_table[node_id] | (self.bounds_table[node_id] & ((1 << 96) - 1)) << 64
            if node["leaf"]:
                tdata |= self.leaf_table[leaf_base + node["left"]] << 160
            beats.append([tdata, ALL_KEEP, TUSER_NODE, 0])

        points = []
        self.leaf_sizes = []
        for slot in range(self.final_length):
            start, count, reversed_, node_id = unpack_leaf(self.leaf_table[leaf_base + slot])
            self.leaf_sizes.append(count)
            order = []
            for _, _, selected in self.read_rows(self.final_side, start, count, reversed_):
                for address, point in selected:
                    points.append(point)
                    order.append(self.arrival[self.final_side][address])
            if order != sorted(order):
                raise ModelError(f"leaf {slot} does not keep arrival order")
            self.drained_order.extend(order)

        for first in range(0, len(points), 4):
            chunk = points[first:first + 4]
            tdata = 0
            keep = 0
            for lane, point in enumerate(chunk):
                tdata |= point << (64 * lane)
                keep |= 0xFF << (8 * lane)
            beats.append([tdata, keep, TUSER_POINT, 0])
        beats[-1][3] = 1
        return [output_beat_word(*beat) for beat in beats]

    # Whole tile

    def run(self, beats):
        points, overlong = self.load(beats)
        low, high = point_bounds(points)
        self.build(len(points), low, high)
        self.drained_order = []
        output = self.drain()
        if sorted(self.drained_order) != list(range(len(points))):
            raise ModelError("the result does not hold every point once")
        depth = max(unpack_node(self.node_table[n])["depth"] for n in range(self.node_count))
        point_beats = (len(points) + 3) // 4
        self.estimate_cycles = (len(beats) + sum(self.level_cycles)
                                + self.node_count + point_beats + LATENCY_CYCLES)
        self.status = {
            "points": len(points),
            "nodes": self.node_count,
            "leaves": self.final_length,
            "depth": depth,
            "overlong": overlong,
        }
        return output

    # Table dump

    def print_tables(self, out=sys.stdout):
        print("node table (node id, entry, fields)", file=out)
        for node_id in range(self.node_count):
            fields = unpack_node(self.node_table[node_id])
            text = " ".join(f"{k}={v}" for k, v in fields.items())
            print(f"  {node_id:3d} {self.node_table[node_id]:016x} {text}", file=out)
        print("bounds table (node id, minimum x y z, maximum x y z)", file=out)
        for node_id in range(self.node_count):
            low, high = unpack_bounds(self.bounds_table[node_id])
            print(f"  {node_id:3d} {low} {high}", file=out)
        for half in range(2):
            print(f"leaf table half {half} (slot, start, count, reversed, node id)", file=out)
            for slot in range(HALF_SLOTS):
                entry = self.leaf_table[half * HALF_SLOTS + slot]
                if entry:
                    print(f"  {slot:3d} {unpack_leaf(entry)}", file=out)


# Hex files

def read_hex_words(path, digits=WORD_DIGITS):
    path = Path(path)
    if not path.is_file():
        raise ModelError(f"{path} not found")
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if number == 1 and text.startswith("//"):
            continue
        if not text:
            continue
        if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
            raise ModelError(f"{path}:{number}: not a {digits}-digit hex word")
        words.append(int(text, 16))
    return words


def read_counted(path):
    words = read_hex_words(path)
    if not words or words[0] != len(words) - 1:
        raise ModelError(f"{path}: the count on line 1 does not match the beats that follow")
    return words[1:]


def write_hex(path, comment, words, digits=WORD_DIGITS):
    lines = [f"// {comment}"] + [f"{word:0{digits}x}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


META_FIELDS = ("points", "nodes", "leaves", "depth", "overlong")


# Random tiles

def uniform_points(seed, count=MAX_POINTS):
    rng = random.Random(seed)
    return [pack_point(rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16), i)
            for i in range(count)]


def run_tile(beats, bins):
    model = KdbModel(bins)
    output = model.run(beats)
    return model, output


# Command line

def describe(word):
    tdata = word & ((1 << 256) - 1)
    return (f"tlast={(word >> 290) & 1} tuser={(word >> 288) & 3} "
            f"tkeep={(word >> 256) & ALL_KEEP:08x} tdata={tdata:064x}")


def check_case(input_path, bins, show_tables):
    input_path = Path(input_path)
    if not input_path.name.endswith(".in.hex"):
        raise ModelError(f"{input_path} is not a .in.hex file")
    stem = str(input_path)[:-len(".in.hex")]
    beats = [split_input_word(word) for word in read_counted(input_path)]
    print(f"loading {input_path}: {len(beats)} input beats, BINS {bins}")
    model, output = run_tile(beats, bins)
    status = model.status
    sizes = model.leaf_sizes
    print("result: " + " ".join(f"{k} {status[k]}" for k in META_FIELDS)
          + f" beats {len(output)} levels {model.levels}"
          + f" leaf sizes {min(sizes)} to {max(sizes)}")
    print(f"estimate_cycles {model.estimate_cycles}")
    if show_tables:
        model.print_tables()

    failures = 0
    expected_path = Path(stem + ".out.hex")
    if expected_path.exists():
        expected = read_counted(expected_path)
        if len(expected) != len(output):
            print(f"MISMATCH beat count: expected {len(expected)}, model {len(output)}")
            failures += 1
        for number, (want, got) in enumerate(zip(expected, output)):
            if want != got:
                failures += 1
                if failures <= 5:
                    print(f"MISMATCH beat {number}")
                    print(f"  expected {describe(want)}")
                    print(f"  model    {describe(got)}")
        print(f"checked {len(expected)} beats against {expected_path}")
    meta_path = Path(stem + ".meta.hex")
    if meta_path.exists():
        meta = read_hex_words(meta_path, digits=8)
        if len(meta) != len(META_FIELDS):
            raise ModelError(f"{meta_path}: expected {len(META_FIELDS)} words, found {len(meta)}")
        for field, value in zip(META_FIELDS, meta):
            if value != status[field]:
                print(f"MISMATCH {field}: expected {value}, model {status[field]}")
                failures += 1
        print(f"checked status against {meta_path}")
    return failures


def print_stats(bins):
    sizes = []
    worst = 0
    for seed in range(1, 21):
        model, _ = run_tile(beats_from_points(uniform_points(seed)), bins)
        sizes.extend(model.leaf_sizes)
        worst = max(worst, model.estimate_cycles)
        print(f"tile seed {seed:2d}: nodes {model.status['nodes']} leaves {model.status['leaves']}"
              f" depth {model.status['depth']} leaf sizes {min(model.leaf_sizes)} to"
              f" {max(model.leaf_sizes)} estimate_cycles {model.estimate_cycles}")
    print(f"leaf sizes at BINS {bins}, 20 tiles of 2,048 uniform random points")
    print(f"  leaves {len(sizes)} min {min(sizes)} mean {sum(sizes) / len(sizes):.2f} max {max(sizes)}")
    buckets = [(1, 4), (5, 8), (9, 12), (13, 16), (17, 20), (21, 24), (25, 32), (33, MAX_POINTS)]
    for low, high in buckets:
        number = sum(1 for s in sizes if low <= s <= high)
        label = f"{low}-{high}" if high < MAX_POINTS else f"{low}+"
        print(f"  {label:>6} {number:5d} {100.0 * number / len(sizes):6.2f}%")
    print(f"worst estimate_cycles {worst}")


def main():
    parser = argparse.ArgumentParser(description="Lemur-KDB reference model")
    parser.add_argument("--bins", type=int, default=16)
    parser.add_argument("--in", dest="input", help="case input file NAME.in.hex")
    parser.add_argument("--stats", action="store_true",
                        help="leaf sizes and cycles of 20 uniform random tiles")
    parser.add_argument("--tables", action="store_true", help="print the final tables")
    args = parser.parse_args()
    if not args.input and not args.stats:
        parser.error("give --in or --stats")
    try:
        failures = 0
        if args.input:
            failures += check_case(args.input, args.bins, args.tables)
        if args.stats:
            print_stats(args.bins)
    except ModelError as error:
        print(f"ERROR {error}")
        return 2
    if failures:
        print(f"FAIL {failures} mismatches")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
