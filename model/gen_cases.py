#!/usr/bin/env python3
"""Write the test cases of tests/cases from fixed seeds, with expected values from the bit-exact model."""

import argparse
import math
import os
import sys

import numpy as np

import rast_features
import rast_model
from rast_features import convex_feature, rectangle_points
from rast_model import edge_word, feature_word

CASES_PATH = os.path.join(rast_model.ROOT, "tests", "cases")


class Case:

    def __init__(self, name, formats):
        self.name = name
        self.formats = formats
        self.words = []
        self.config = []
        self.notes = []

    def add_set(self, edges, features, order="interleaved", extra=None):
        """Append one bin set: edges and features are (word) lists, the last word carries fill_last."""
        words = []
        if order == "edges_first":
            words += [(0, 0, word) for word in edges]
            words += [(1, 0, word) for word in features]
        elif order == "features_first":
            words += [(1, 0, word) for word in features]
            words += [(0, 0, word) for word in edges]
        else:
            # each feature record follows the edges that it names
            edge_index = 0
            for word in features:
                record = rast_model.decode_feature(word)
                end = min(len(edges), record["first"] + record["count"])
                while edge_index < end:
                    words.append((0, 0, edges[edge_index]))
                    edge_index += 1
                words.append((1, 0, word))
            words += [(0, 0, word) for word in edges[edge_index:]]
        if extra is not None:
            words.append(extra)
        sel, _, data = words[-1]
        words[-1] = (sel, 1, data)
        self.words += words

    def add_features(self, features, radius=rast_model.RADIUS_DEFAULT, order="interleaved"):
        edges = []
        records = []
        for feature in features:
            words, record = rast_features.encode_feature(feature, len(edges), self.formats.dist_frac, radius)
            edges += words
            records.append(record)
        assert len(edges) <= rast_model.EDGE_DEPTH and len(records) <= rast_model.FEATURE_DEPTH
        self.add_set(edges, records, order)

    def write_config(self, tile, corrections, radius, enable=1, tone=0):
        for lane, (dx, dy) in enumerate(corrections):
            self.config.append((tile, lane, (dx & 7) | ((dy & 7) << 3)))
        self.config.append((tile, rast_model.REG_RADIUS, radius))
        self.config.append((tile, rast_model.REG_CONTROL, enable | (tone << 2)))

    def render(self, table):
        return rast_model.run_case(self.words, self.config, self.formats, table)

    def write(self, root, table):
        results = self.render(table)
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        rast_model.write_fill_hex(os.path.join(folder, "fill.hex"), self.words)
        rast_model.write_tiles_hex(os.path.join(folder, "tiles.hex"), results)
        rast_model.write_status_hex(os.path.join(folder, "status.hex"), results)
        with open(os.path.join(folder, "config.hex"), "w") as handle:
            for tile, address, data in self.config:
                handle.write("%02x%02x%04x\n" % (tile, address, data))
        configs = rast_model.tile_configs(self.config, len(results))
        lines = ["case %s" % self.name, "tiles %d" % len(results)]
        lines.append("issued edges per tile %s" % " ".join(str(result.issued_edges) for result in results))
        lines.append("features per tile %s" % " ".join(str(result.features) for result in results))
        lines.append("rendered features per tile %s" % " ".join(str(result.valid_features) for result in results))
        lines.append("empty groups per tile %s" % " ".join(str(result.empty_groups) for result in results))
        lines.append("radius per tile %s" % " ".join(str(config.radius) for config in configs))
        if any(config.tone for config in configs):
            lines.append("tone per tile %s" % " ".join(str(config.tone) for config in configs))
        lines += self.notes
        with open(os.path.join(folder, "info.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return results


def random_set(rng, blur, limit_features=rast_model.FEATURE_DEPTH, limit_edges=rast_model.EDGE_DEPTH, spread=40.0):
    features = []
    edges = 0
    while len(features) < limit_features:
        feature = rast_features.random_feature(rng, blur, spread)
        if edges + len(feature.edges) > limit_edges:
            break
        features.append(feature)
        edges += len(feature.edges)
    return features


def hexagon(centre_x, centre_y, radius, angle, blur):
    points = [(centre_x + radius * math.cos(angle + k * math.pi / 3.0),
               centre_y + radius * math.sin(angle + k * math.pi / 3.0)) for k in range(6)]
    return convex_feature(points, blur)


def group_touches(feature, formats, radius):
    _, record = rast_features.encode_feature(feature, 0, formats.dist_frac, radius)
    fields = rast_model.decode_feature(record)
    columns = rast_model.group_span(fields["x0"], fields["x1"], radius)
    rows = rast_model.group_span(fields["y0"], fields["y1"], radius)
    member = np.zeros((16, 16), dtype=bool)
    if columns is not None and rows is not None:
        member[rows[0]:rows[1] + 1, columns[0]:columns[1] + 1] = True
    return member


# cases

def case_basic(formats, table):
    case = Case("basic", formats)
    rng = np.random.default_rng(101)
    for tile in range(3):
        case.add_features(random_set(rng, rng.uniform(1.0, 4.0), 24))
    return case


def case_workload(formats, table):
    """One bin set of 40 hexagons that touches every group and issues exactly 6,144 edges."""
    case = Case("workload", formats)
    rng = np.random.default_rng(202)
    target = 6144 // 6
    params = []
    for index in range(40):
        row, column = divmod(index, 8)
        params.append([-28.0 + 8.0 * column + rng.uniform(-2.0, 2.0), -26.0 + 13.0 * row + rng.uniform(-2.0, 2.0),
                       rng.uniform(1.5, 4.0), rng.uniform(0.0, math.pi / 3.0), rng.uniform(1.0, 2.0)])

    def score(values):
        masks = [group_touches(hexagon(*value), formats, rast_model.RADIUS_DEFAULT) for value in values]
        touches = sum(int(mask.sum()) for mask in masks)
        covered = np.any(masks, axis=0)
        return abs(touches - target) + 10 * int((~covered).sum()), touches

    best, touches = score(params)
    steps = 0
    while best > 0 and steps < 20000:
        steps += 1
        trial = [list(value) for value in params]
        index = int(rng.integers(len(trial)))
        trial[index][0] = float(np.clip(trial[index][0] + rng.normal(0.0, 2.0), -34.0, 34.0))
        trial[index][1] = float(np.clip(trial[index][1] + rng.normal(0.0, 2.0), -34.0, 34.0))
        trial[index][2] = float(np.clip(trial[index][2] + rng.normal(0.0, 0.5), 1.0, 5.0))
        value, count = score(trial)
        if value <= best:
            best, touches, params = value, count, trial
    if best != 0:
        raise RuntimeError("workload search ended at %d group touches" % touches)
    features = [hexagon(*value) for value in params]
    for tile in range(4):
        case.add_features(features)
    results = case.render(table)
    first = results[0]
    case.notes.append("the walker issues exactly %d edges per tile with the default radius" % first.issued_edges)
    case.notes.append("group 0 selects %d features and issues %d edges"
                      % (first.group_features[0], first.group_edges[0]))
    return case


def case_gray_clamp(formats, table):
    """Overlapping wide ramps, so that sums pass 1019 to 1023 and saturate."""
    case = Case("gray_clamp", formats)
    far = 200.0
    for tile, (offset, angle, blur) in enumerate(((6.0, 0.3, 4.0), (-4.0, 1.1, 3.0))):
        cosine = math.cos(angle)
        sine = math.sin(angle)
        # a wide ramp over the whole tile, and overlapping blocks over part of it
        ramp = rectangle_points(-far / 2.0 + offset * cosine, offset * sine, far, far, angle)
        features = [convex_feature(ramp, blur),
                    convex_feature(rectangle_points(-10.0, 22.0, 40.0, 24.0, 0.0), 1.0),
                    convex_feature(rectangle_points(-28.0, -28.0, 12.0, 12.0, 0.0), 1.5),
                    convex_feature(rectangle_points(20.0, 24.0, 14.0, 10.0, 0.5), 2.5)]
        case.add_features(features, order="features_first" if tile else "edges_first")
    results = case.render(table)
    seen = set()
    saturated = 0
    for result in results:
        seen.update(int(value) for value in result.sums[(result.sums >= 1015)])
        saturated += int((result.unsaturated > 1023).sum())
    missing = [value for value in range(1017, 1024) if value not in seen]
    if missing or saturated == 0:
        raise RuntimeError("gray_clamp misses sums %s, saturated %d" % (missing, saturated))
    counts = []
    for value in range(1017, 1024):
        counts.append("%d:%d" % (value, sum(int((result.sums == value).sum()) for result in results)))
    case.notes.append("pixels by sum %s" % " ".join(counts))
    case.notes.append("pixels whose sum saturates %d" % saturated)
    return case


def rectangles(rng, count, blur):
    result = []
    for _ in range(count):
        result.append(convex_feature(rectangle_points(rng.uniform(-34.0, 34.0), rng.uniform(-34.0, 34.0),
                                                      rng.uniform(1.0, 4.0), rng.uniform(1.0, 4.0),
                                                      rng.uniform(0.0, math.pi)), blur))
    return result


def doubled_set(case, features, extra_feature=False):
    """Each feature's edges once and its record twice, so 64 features give 128 records on 256 edges."""
    edges = []
    records = []
    for feature in features:
        words, record = rast_features.encode_feature(feature, len(edges), case.formats.dist_frac,
                                                     rast_model.RADIUS_DEFAULT)
        edges += words
        records += [record, record]
    extra = None
    if extra_feature:
        extra = (1, 0, records[0])
    case.add_set(edges, records, "edges_first", extra)


def case_overflow(formats, table):
    case = Case("overflow", formats)
    rng = np.random.default_rng(404)

    # 129 feature records, the dropped one carries fill_last
    doubled_set(case, rectangles(rng, 64, 1.0), extra_feature=True)

    # 257 edge records, the dropped one carries fill_last
    features = rectangles(rng, 64, 1.5)
    edges = []
    records = []
    for feature in features:
        words, record = rast_features.encode_feature(feature, len(edges), formats.dist_frac, rast_model.RADIUS_DEFAULT)
        edges += words
        records.append(record)
    case.add_set(edges, records, "features_first", extra=(0, 0, edges[0]))

    case.add_features(random_set(rng, 2.0, 12))
    case.notes.append("tile 0 set has 129 feature records and tile 1 set has 257 edge records")
    return case


def invalid_records(broken_first, edge_count):
    """Feature records that the walker skips, one of each kind, and records just inside each limit."""
    box = (-40, -40, 40, 40)
    skipped = [
        feature_word(*box, first=broken_first, count=0),
        feature_word(40, -40, -40, 40, broken_first, 4),
        feature_word(-40, 40, 40, -40, broken_first, 4),
        feature_word(*box, first=edge_count - 3, count=4),
        # widened boxes that end one eighth outside the tile, on each side
        feature_word(-1024, -40, -321, 40, broken_first, 4),
        feature_word(320, -40, 1023, 40, broken_first, 4),
        feature_word(-40, -1024, 40, -321, broken_first, 4),
        feature_word(-40, 320, 40, 1023, broken_first, 4),
    ]
    kept = [
        feature_word(-1024, -40, -320, 40, 0, 4),
        feature_word(319, -40, 1023, 40, 0, 4),
        feature_word(-40, -1024, 40, -320, 0, 4),
        feature_word(-40, 319, 40, 1023, 0, 4),
    ]
    return skipped, kept


def encode_list(features, formats, radius=rast_model.RADIUS_DEFAULT):
    edges = []
    records = []
    for feature in features:
        words, record = rast_features.encode_feature(feature, len(edges), formats.dist_frac, radius)
        edges += words
        records.append(record)
    return edges, records


def case_format(formats, table):
    case = Case("format", formats)
    rng = np.random.default_rng(505)

    # every kind of skipped feature, naming edges whose eof bits are wrong
    features = [convex_feature(rectangle_points(-8.0, 6.0, 12.0, 9.0, 0.2), 1.5),
                convex_feature(rectangle_points(12.0, -10.0, 7.0, 14.0, 0.0), 2.0),
                convex_feature(rectangle_points(-20.0, -22.0, 6.0, 6.0, 0.7), 1.0)]
    edges, records = encode_list(features, formats)
    broken_first = len(edges)
    edges += [edge_word(0, 0, 1 << 18, 0, eof) for eof in (1, 0, 1, 0)]
    last_words, last_record = rast_features.encode_feature(
        convex_feature(rectangle_points(22.0, 20.0, 5.0, 8.0, 0.3), 1.0), len(edges), formats.dist_frac,
        rast_model.RADIUS_DEFAULT)
    edges += last_words
    skipped, kept = invalid_records(broken_first, len(edges))
    case.add_set(edges, records[:1] + skipped + records[1:] + kept + [last_record], "edges_first")
    case.notes.append("tile 0 set holds %d skipped feature records (count 0, x0 > x1, y0 > y1, first + count > E, "
                      "and a widened box one eighth outside on each side), and records just inside each limit"
                      % len(skipped))

    # eof set on an edge that is not its feature's last
    features = random_set(rng, 2.0, 6)
    edges, records = encode_list(features, formats)
    edges[1] |= 1 << 45
    case.add_set(edges, records)
    case.notes.append("tile 1 edge 1 has eof set although it is not the last edge of feature 0")

    case.add_features(random_set(rng, 3.0, 10))
    return case


def case_format_last(formats, table):
    case = Case("format_last", formats)
    rng = np.random.default_rng(606)
    case.add_features(random_set(rng, 1.5, 10))
    features = random_set(rng, 2.5, 8)
    edges, records = encode_list(features, formats)
    last = rast_model.decode_feature(records[2])
    edges[last["first"] + last["count"] - 1] &= ~(1 << 45)
    case.add_set(edges, records)
    case.notes.append("tile 1 edge %d has eof clear although it is the last edge of feature 2"
                      % (last["first"] + last["count"] - 1))
    return case


def case_config(formats, table):
    case = Case("config", formats)
    rng = np.random.default_rng(707)
    features = random_set(rng, 2.0, 5, spread=24.0)
    settings = [
        ([(int(rng.integers(-4, 4)), int(rng.integers(-4, 4))) for _ in range(16)], 64),
        ([(-4, 3) if lane % 2 else (3, -4) for lane in range(16)], 0),
        ([(int(rng.integers(-4, 4)), int(rng.integers(-4, 4))) for _ in range(16)], 511),
    ]
    for tile, (corrections, radius) in enumerate(settings):
        case.write_config(tile, corrections, radius)
        case.add_features(features, rast_model.RADIUS_DEFAULT)
    case.notes.append("the same bin set in every tile, boxes encoded for radius 64, so radius 0 in tile 1 "
                      "cuts the blur at group edges")
    return case


def case_edges(formats, table):
    case = Case("edges", formats)
    rng = np.random.default_rng(808)

    # features that reach past the tile, some with saturated boxes
    features = [
        convex_feature(rectangle_points(-150.0, 0.0, 250.0, 20.0, 0.0), 1.0),
        convex_feature(rectangle_points(0.0, 160.0, 12.0, 260.0, 0.05), 2.0),
        convex_feature(rectangle_points(36.0, -36.0, 10.0, 10.0, 0.4), 3.0),
        convex_feature([(-60.0, 30.0), (-30.0, 50.0), (-40.0, 70.0)], 1.5),
        convex_feature(rectangle_points(31.0, 10.0, 3.0, 30.0, 0.0), 1.0),
        convex_feature([(-36.0, -36.0), (-20.0, -33.0), (-33.0, -20.0)], 4.0),
    ]
    case.add_features(features, order="features_first")

    # edges only, every group is empty
    edges, _ = encode_list(random_set(rng, 2.0, 3), formats)
    case.add_set(edges, [], "edges_first")

    # 128 features on 256 edges
    doubled_set(case, rectangles(rng, 64, 1.0))

    # one feature of 256 edges, a small disc
    points = [(5.0 + 3.0 * math.cos(2.0 * math.pi * k / 256.0), -7.0 + 3.0 * math.sin(2.0 * math.pi * k / 256.0))
              for k in range(256)]
    case.add_features([convex_feature(points, 1.0)])
    case.notes.append("tile 1 set has edges only, tile 2 set has 128 features, tile 3 one feature of 256 edges")
    return case


# tone

def at_tone(case):
    """The same bin sets with tone 1 in every tile, committed with the first configuration."""
    source = case.name
    case.name = "tone_" + source
    tone = rast_model.CONTROL_TONE
    if any(address == rast_model.REG_CONTROL for _, address, _ in case.config):
        case.config = [(tile, address, data | tone if address == rast_model.REG_CONTROL else data)
                       for tile, address, data in case.config]
    else:
        case.config.insert(0, (0, rast_model.REG_CONTROL, rast_model.CONTROL_ENABLE | tone))
    case.notes.append("written by model/gen_cases.py from the bin sets of case %s, every tile at tone 1" % source)
    return case


def case_tone_workload(formats, table):
    return at_tone(case_workload(formats, table))


def case_tone_config(formats, table):
    return at_tone(case_config(formats, table))


def case_tone_gray_clamp(formats, table):
    return at_tone(case_gray_clamp(formats, table))


def case_tone_edges(formats, table):
    return at_tone(case_edges(formats, table))


def case_tone_switch(formats, table):
    """Three sets for the tone changes, tiles 0 and 1 at tone 0 and tile 2 at tone 1."""
    case = Case("tone_switch", formats)
    rng = np.random.default_rng(909)
    for tile in range(3):
        # a blurred corner across group 0, and two overlapping blocks whose sum saturates
        features = [convex_feature(rectangle_points(-31.0 + tile, -30.0, 4.0, 5.0, 0.3 * tile), 1.5),
                    convex_feature(rectangle_points(6.0 - 4.0 * tile, 8.0, 12.0, 9.0, 0.0), 1.0),
                    convex_feature(rectangle_points(9.0 - 4.0 * tile, 11.0, 12.0, 9.0, 0.2), 1.2)]
        features += random_set(rng, rng.uniform(1.0, 3.0), 10, spread=24.0)
        case.add_features(features)
    case.config.append((2, rast_model.REG_CONTROL, rast_model.CONTROL_ENABLE | rast_model.CONTROL_TONE))
    results = case.render(table)
    for tile, result in enumerate(results):
        corner = result.gray.reshape(64, 64)[0:4, 0:4]
        if not np.any((corner > 0) & (corner < 255)) or result.empty_groups == 0 or \
                int((result.unsaturated > rast_model.COV_MAX).sum()) == 0 or result.issued_edges < 2000:
            raise RuntimeError("tone_switch tile %d lacks a blurred group 0, an empty group, a saturated sum "
                               "or 2000 issued edges" % tile)
    case.notes.append("every tile has a blurred edge across group 0, empty groups and saturated sums")
    case.notes.append("written by model/gen_cases.py, tile 2 after a commit of tone 1")
    return case


CASES = [case_basic, case_workload, case_gray_clamp, case_overflow, case_format, case_format_last,
         case_config, case_edges, case_tone_workload, case_tone_config, case_tone_gray_clamp, case_tone_edges,
         case_tone_switch]


def main():
    parser = argparse.ArgumentParser(description="write tests/cases from fixed seeds")
    parser.add_argument("--output", default=CASES_PATH)
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    args = parser.parse_args()
    formats = rast_model.read_formats()
    table = rast_model.build_table(formats)
    for builder in CASES:
        name = builder.__name__[len("case_"):]
        if args.names and name not in args.names:
            continue
        case = builder(formats, table)
        results = case.write(args.output, table)
        print("%-12s tiles %d  issued edges %s  features %s  status %s"
              % (name, len(results), [result.issued_edges for result in results],
                 [result.features for result in results], ["%02x" % result.status for result in results]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
