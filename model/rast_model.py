#!/usr/bin/env python3
"""Bit-exact model of the rasterizer slice, from fill words to tile buffer words."""

import argparse
import math
import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
PKG_PATH = os.path.join(ROOT, "rtl", "rast_pkg.sv")

SEGMENTS = 64
COV_MAX = 1023
GRAY_MAX = 255
EDGE_DEPTH = 256
FEATURE_DEPTH = 128
GROUPS = 256
LANES = 16
RADIUS_DEFAULT = 64
TABLE_METHOD = "fit"

# ring register map
REG_RADIUS = 0x10
REG_CONTROL = 0x11
CONTROL_ENABLE = 1
CONTROL_TONE = 4


class Formats:

    def __init__(self, dist_frac, interp_bits, base_frac, slope_frac):
        self.dist_frac = dist_frac
        self.interp_bits = interp_bits
        self.base_frac = base_frac
        self.slope_frac = slope_frac
        if interp_bits > dist_frac - 3:
            raise ValueError("INTERP_BITS must not exceed DIST_FRAC - 3")
        if interp_bits + slope_frac < max(base_frac, 1):
            raise ValueError("INTERP_BITS + SLOPE_FRAC must cover BASE_FRAC")
        self.base_width = 10 + base_frac
        self.slope_width = 7 + slope_frac
        self.limit = 4 << dist_frac

    def __repr__(self):
        return "F=%d T=%d BF=%d SF=%d" % (self.dist_frac, self.interp_bits, self.base_frac, self.slope_frac)


def read_formats(path=PKG_PATH):
    text = open(path).read()
    values = []
    for name in ("DIST_FRAC", "INTERP_BITS", "BASE_FRAC", "SLOPE_FRAC"):
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if match is None:
            raise ValueError("%s not found in %s" % (name, path))
        values.append(int(match.group(1)))
    return Formats(*values)


# profile table

def profile(distance):
    return COV_MAX * 0.5 * math.erfc(distance)


_erfc = np.frompyfunc(math.erfc, 1, 1)


def profile_array(distance):
    distance = np.asarray(distance, dtype=np.float64)
    result = np.where(distance < 0.0, float(COV_MAX), 0.0)
    near = np.abs(distance) < 7.0
    if np.any(near):
        result[near] = COV_MAX * 0.5 * _erfc(distance[near]).astype(np.float64)
    return result


def _segment_targets(formats, segment):
    # mean profile over the distances that share one interpolation step
    step_shift = formats.dist_frac - 3 - formats.interp_bits
    steps = 1 << formats.interp_bits
    per_step = 1 << step_shift
    start = segment << (formats.dist_frac - 3)
    codes = start + np.arange(steps * per_step)
    values = profile_array((codes - formats.limit) / float(1 << formats.dist_frac))
    return values.reshape(steps, per_step).mean(axis=1)


def _fit_segment(formats, targets, ceiling):
    # least squares over the rounded pairs near the real fit, never above the previous segment's end
    steps = len(targets)
    fraction = np.arange(steps) / float(steps)
    slope_real, base_real = np.polyfit(fraction, targets, 1)
    base_scale = 1 << formats.base_frac
    slope_scale = 1 << formats.slope_frac
    shift = formats.interp_bits + formats.slope_frac - formats.base_frac
    base_guess = int(round(base_real * base_scale))
    slope_guess = int(round(-slope_real * slope_scale))
    if ceiling is not None:
        base_guess = min(base_guess, ceiling >> shift)
    best = None
    for base in range(base_guess - 3, base_guess + 4):
        for slope in range(slope_guess - 3, slope_guess + 4):
            if base < 0 or base >= (1 << formats.base_width):
                continue
            if slope < 0 or slope >= (1 << formats.slope_width):
                continue
            if ceiling is not None and (base << shift) > ceiling:
                continue
            line = base / base_scale - slope / slope_scale * fraction
            error = float(np.sum((line - targets) ** 2))
            if best is None or error < best[0]:
                best = (error, base, slope)
    return best[1], best[2]


def build_table(formats, method=TABLE_METHOD):
    base = []
    slope = []
    shift = formats.interp_bits + formats.slope_frac - formats.base_frac
    last_step = (1 << formats.interp_bits) - 1
    ceiling = None
    for segment in range(SEGMENTS):
        start = -4.0 + segment / 8.0
        if method == "samples":
            high = profile(start)
            low = profile(start + 0.125)
            base.append(int(math.floor(high * (1 << formats.base_frac) + 0.5)))
            slope.append(int(math.floor((high - low) * (1 << formats.slope_frac) + 0.5)))
        elif method == "fit":
            segment_base, segment_slope = _fit_segment(formats, _segment_targets(formats, segment), ceiling)
            base.append(segment_base)
            slope.append(segment_slope)
            ceiling = max(0, (segment_base << shift) - segment_slope * last_step)
        else:
            raise ValueError("unknown table method %s" % method)
    for value in base:
        assert 0 <= value < (1 << formats.base_width)
    for value in slope:
        assert 0 <= value < (1 << formats.slope_width)
    return base, slope


def read_table_sv(path):
    text = open(path).read()
    pattern = re.compile(r"6'd(\d+)\s*:\s*begin\s*base\s*=\s*\d+'d(\d+)\s*;\s*slope\s*=\s*\d+'d(\d+)\s*;")
    base = [None] * SEGMENTS
    slope = [None] * SEGMENTS
    for match in pattern.finditer(text):
        segment = int(match.group(1))
        base[segment] = int(match.group(2))
        slope[segment] = int(match.group(3))
    if None in base or None in slope:
        raise ValueError("%s does not hold all %d segments" % (path, SEGMENTS))
    return base, slope


# lane arithmetic

def coverage(distance, formats, table):
    distance = np.asarray(distance, dtype=np.int64)
    base = np.asarray(table[0], dtype=np.int64)
    slope = np.asarray(table[1], dtype=np.int64)
    limit = formats.limit
    interp = formats.interp_bits
    shift = interp + formats.slope_frac
    inside = np.clip(distance + limit, 0, 2 * limit - 1)
    segment = inside >> (formats.dist_frac - 3)
    step = (inside >> (formats.dist_frac - 3 - interp)) & ((1 << interp) - 1)
    accumulator = (base[segment] << (shift - formats.base_frac)) - slope[segment] * step
    result = np.clip((accumulator + (1 << (shift - 1))) >> shift, 0, COV_MAX)
    result = np.where(distance >= limit, 0, result)
    result = np.where(distance < -limit, COV_MAX, result)
    return result.astype(np.int64)


def gray(total, tone=0):
    value = np.minimum(GRAY_MAX, (np.asarray(total, dtype=np.int64) + 2) >> 2)
    if tone:
        value = GRAY_MAX - value
    return value


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def pixel_coordinates(corrections):
    # pixel order is row-major over the tile, x then y in eighths of a pixel
    rows, columns = np.mgrid[0:64, 0:64]
    lane = 4 * (rows % 4) + (columns % 4)
    dx = np.array([corrections[l][0] for l in range(LANES)], dtype=np.int64)
    dy = np.array([corrections[l][1] for l in range(LANES)], dtype=np.int64)
    x = 8 * columns - 252 + dx[lane]
    y = 8 * rows - 252 + dy[lane]
    return x.reshape(-1).astype(np.int64), y.reshape(-1).astype(np.int64)


def pixel_groups():
    rows, columns = np.mgrid[0:64, 0:64]
    return (16 * (rows // 4) + columns // 4).reshape(-1)


# records

def edge_word(a, b, c, op, eof):
    return (a & 0xFFF) | ((b & 0xFFF) << 12) | ((c & 0xFFFFF) << 24) | (op << 44) | (eof << 45)


def feature_word(x0, y0, x1, y1, first, count):
    return ((x0 & 0x7FF) | ((y0 & 0x7FF) << 11) | ((x1 & 0x7FF) << 22) | ((y1 & 0x7FF) << 33)
            | (first << 44) | (count << 52))


def decode_edge(word):
    return {
        "a": signed(word, 12),
        "b": signed(word >> 12, 12),
        "c": signed(word >> 24, 20),
        "op": (word >> 44) & 1,
        "eof": (word >> 45) & 1,
    }


def decode_feature(word):
    return {
        "x0": signed(word, 11),
        "y0": signed(word >> 11, 11),
        "x1": signed(word >> 22, 11),
        "y1": signed(word >> 33, 11),
        "first": (word >> 44) & 0xFF,
        "count": (word >> 52) & 0x1FF,
    }


# fill port

class BinSet:

    def __init__(self):
        self.edges = []
        self.features = []
        self.overflow = False


def split_fill(words):
    """Turn (sel, last, data) fill words into bin sets as the fill unit stores them."""
    sets = []
    current = BinSet()
    for sel, last, data in words:
        if sel:
            if len(current.features) < FEATURE_DEPTH:
                current.features.append(data)
            else:
                current.overflow = True
        else:
            if len(current.edges) < EDGE_DEPTH:
                current.edges.append(data)
            else:
                current.overflow = True
        if last:
            sets.append(current)
            current = BinSet()
    if current.edges or current.features:
        raise ValueError("fill stream ends inside a bin set")
    return sets


def read_fill_hex(path):
    words = []
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        value = int(line, 16)
        words.append(((value >> 65) & 1, (value >> 64) & 1, value & ((1 << 64) - 1)))
    return words


def write_fill_hex(path, words):
    with open(path, "w") as handle:
        for sel, last, data in words:
            handle.write("%017x\n" % ((sel << 65) | (last << 64) | data))


# configuration

class Config:

    def __init__(self):
        self.corrections = [(0, 0)] * LANES
        self.radius = RADIUS_DEFAULT
        self.enable = 1
        self.tone = 0

    def copy(self):
        other = Config()
        other.corrections = list(self.corrections)
        other.radius = self.radius
        other.enable = self.enable
        other.tone = self.tone
        return other

    def write(self, address, data):
        if address < LANES:
            self.corrections[address] = (signed(data, 3), signed(data >> 3, 3))
        elif address == REG_RADIUS:
            self.radius = data & 0x1FF
        elif address == REG_CONTROL:
            self.enable = data & CONTROL_ENABLE
            self.tone = int(bool(data & CONTROL_TONE))
        else:
            raise ValueError("register 0x%02x is not a shadow register" % address)


def read_config_hex(path):
    writes = []
    if path is None or not os.path.exists(path):
        return writes
    for line in open(path):
        line = line.strip()
        if line:
            value = int(line, 16)
            writes.append(((value >> 24) & 0xFF, (value >> 16) & 0xFF, value & 0xFFFF))
    return writes


def tile_configs(writes, tiles):
    configs = []
    active = Config()
    shadow = Config()
    for tile in range(tiles):
        pending = [(address, data) for first, address, data in writes if first == tile]
        for address, data in pending:
            shadow.write(address, data)
        if pending:
            active = shadow.copy()
        configs.append(active.copy())
    return configs


# walker

def group_span(low, high, radius):
    first = (low - radius + 256) >> 5
    last = (high + radius + 256) >> 5
    if last < 0 or first > 15:
        return None
    return max(first, 0), min(last, 15)


def feature_skip_reason(feature, edge_count, radius):
    if feature["count"] == 0:
        return "count"
    if feature["x0"] > feature["x1"] or feature["y0"] > feature["y1"]:
        return "inverted"
    if feature["first"] + feature["count"] > edge_count:
        return "edges"
    if group_span(feature["x0"], feature["x1"], radius) is None:
        return "outside"
    if group_span(feature["y0"], feature["y1"], radius) is None:
        return "outside"
    return None


class TileResult:

    def __init__(self):
        self.gray = None
        self.sums = None
        self.unsaturated = None
        self.tone = 0
        self.status = 0
        self.group_features = np.zeros(GROUPS, dtype=np.int64)
        self.group_edges = np.zeros(GROUPS, dtype=np.int64)
        self.issued_edges = 0
        self.empty_groups = 0
        self.features = 0
        self.valid_features = 0
        self.skipped = {}
        self.format_error = False
        self.overflow = False

    def words(self):
        words = []
        grid = self.gray.reshape(64, 64)
        for group in range(GROUPS):
            row = group // 16
            column = group % 16
            word = 0
            for lane in range(LANES):
                value = int(grid[4 * row + lane // 4, 4 * column + lane % 4])
                word |= value << (8 * lane)
            words.append(word)
        return words


def render_set(bin_set, config, formats, table):
    result = TileResult()
    result.overflow = bin_set.overflow
    edges = [decode_edge(word) for word in bin_set.edges]
    features = [decode_feature(word) for word in bin_set.features]
    result.features = len(features)
    x, y = pixel_coordinates(config.corrections)
    groups = pixel_groups()
    total = np.zeros(64 * 64, dtype=np.int64)
    unsaturated = np.zeros(64 * 64, dtype=np.int64)
    touched = np.zeros(GROUPS, dtype=bool)
    for feature in features:
        reason = feature_skip_reason(feature, len(edges), config.radius)
        if reason is not None:
            result.skipped[reason] = result.skipped.get(reason, 0) + 1
            continue
        result.valid_features += 1
        column_first, column_last = group_span(feature["x0"], feature["x1"], config.radius)
        row_first, row_last = group_span(feature["y0"], feature["y1"], config.radius)
        member = np.zeros(GROUPS, dtype=bool)
        for row in range(row_first, row_last + 1):
            member[16 * row + column_first:16 * row + column_last + 1] = True
        touched |= member
        result.group_features += member
        result.group_edges += feature["count"] * member
        result.issued_edges += feature["count"] * int(member.sum())
        distance = None
        for position in range(feature["count"]):
            edge = edges[feature["first"] + position]
            last = position == feature["count"] - 1
            if edge["eof"] != int(last):
                result.format_error = True
            value = edge["a"] * x + edge["b"] * y + edge["c"]
            if distance is None:
                distance = value
            elif edge["op"]:
                distance = np.minimum(distance, value)
            else:
                distance = np.maximum(distance, value)
        pixels = member[groups]
        cover = coverage(distance[pixels], formats, table)
        total[pixels] = np.minimum(COV_MAX, total[pixels] + cover)
        unsaturated[pixels] += cover
    result.empty_groups = int(GROUPS - touched.sum())
    result.sums = total
    result.unsaturated = unsaturated
    result.tone = config.tone
    result.gray = gray(total, config.tone)
    return result


def run_case(fill_words, config_writes, formats=None, table=None):
    if formats is None:
        formats = read_formats()
    if table is None:
        table = build_table(formats)
    sets = split_fill(fill_words)
    configs = tile_configs(config_writes, len(sets))
    results = []
    overflow = False
    format_error = False
    for bin_set, config in zip(sets, configs):
        result = render_set(bin_set, config, formats, table)
        overflow |= result.overflow
        format_error |= result.format_error
        result.status = (int(format_error) << 2) | int(overflow)
        results.append(result)
    return results


def write_tiles_hex(path, results):
    with open(path, "w") as handle:
        for result in results:
            for word in result.words():
                handle.write("%032x\n" % word)


def write_status_hex(path, results):
    with open(path, "w") as handle:
        for result in results:
            handle.write("%02x\n" % result.status)


def main():
    parser = argparse.ArgumentParser(description="render a case directory with the bit-exact model")
    parser.add_argument("case", help="directory holding fill.hex and optionally config.hex")
    parser.add_argument("--tiles", help="write the tile words here")
    parser.add_argument("--status", help="write the status flags here")
    parser.add_argument("--compare", action="store_true", help="compare with tiles.hex and status.hex in the case")
    parser.add_argument("--table", help="profile table in the generated form, instead of the model's own")
    args = parser.parse_args()
    formats = read_formats()
    table = read_table_sv(args.table) if args.table else build_table(formats)
    fill_words = read_fill_hex(os.path.join(args.case, "fill.hex"))
    config_writes = read_config_hex(os.path.join(args.case, "config.hex"))
    results = run_case(fill_words, config_writes, formats, table)
    for index, result in enumerate(results):
        print("tile %d: features %d valid %d issued edges %d empty groups %d tone %d status %02x"
              % (index, result.features, result.valid_features, result.issued_edges,
                 result.empty_groups, result.tone, result.status))
    if args.tiles:
        write_tiles_hex(args.tiles, results)
    if args.status:
        write_status_hex(args.status, results)
    if args.compare:
        expected = [int(line, 16) for line in open(os.path.join(args.case, "tiles.hex")) if line.strip()]
        produced = [word for result in results for word in result.words()]
        status = [int(line, 16) for line in open(os.path.join(args.case, "status.hex")) if line.strip()]
        if expected != produced or status != [result.status for result in results]:
            print("MISMATCH")
            return 1
        print("MATCH")
    return 0


if __name__ == "__main__":
    sys.exit(main())
