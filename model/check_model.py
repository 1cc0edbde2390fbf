#!/usr/bin/env python3
"""Self-checks of the model, the profile table and the committed test cases."""

import argparse
import os
import sys

import numpy as np

import rast_model
import width_study
from gen_profile_table import TABLE_PATH
from rast_model import COV_MAX

CASES_PATH = os.path.join(rast_model.ROOT, "tests", "cases")

# bounds stated in doc/number_formats.rst
COVERAGE_ERROR_BOUND = 1.5
PROFILE_GRAY_MAX = 1
PROFILE_GRAY_RMS = 0.36
GEOMETRY_GRAY_RMS = 0.55
WORKLOAD_EDGES = 6144


class Checker:

    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        print("%s %s%s" % ("PASS" if passed else "FAIL", name, (": " + detail) if detail else ""))
        if not passed:
            self.failures += 1


def check_table(checker, formats, table):
    generated = rast_model.build_table(formats)
    checker.check("table matches the generator", list(table[0]) == generated[0] and list(table[1]) == generated[1])

    codes = np.arange(-formats.limit - 4, formats.limit + 4, dtype=np.int64)
    cover = rast_model.coverage(codes, formats, table)
    checker.check("coverage is monotone", bool(np.all(np.diff(cover) <= 0)))
    ends = (int(rast_model.coverage(np.array([-formats.limit - 1]), formats, table)[0]),
            int(rast_model.coverage(np.array([-formats.limit]), formats, table)[0]),
            int(rast_model.coverage(np.array([formats.limit - 1]), formats, table)[0]),
            int(rast_model.coverage(np.array([formats.limit]), formats, table)[0]))
    checker.check("coverage ends", ends == (COV_MAX, COV_MAX, 0, 0), "%s" % (ends,))
    error = np.abs(cover - rast_model.profile_array(codes / float(1 << formats.dist_frac)))
    checker.check("coverage within %.1f of the profile at every distance code" % COVERAGE_ERROR_BOUND,
                  float(error.max()) <= COVERAGE_ERROR_BOUND, "max %.3f" % error.max())


def check_tiles(checker, formats, table, tiles, seed):
    rng = np.random.default_rng(seed)
    profile_stats = width_study.Statistics()
    geometry_stats = width_study.Statistics()
    for _ in range(tiles):
        features, corrections = width_study.make_tile(rng)
        reference_total, _ = width_study.rast_ref.render(features, corrections)
        distances = width_study.fixed_distances(features, corrections, formats.dist_frac)
        gray = width_study.model_gray(distances, formats, table)
        profile_stats.add(gray, width_study.float_total(distances, formats.dist_frac))
        geometry_stats.add(gray, reference_total)
    profile = profile_stats.row()
    geometry = geometry_stats.row()
    checker.check("gray against the float profile of the same distances",
                  profile[2] <= PROFILE_GRAY_MAX and profile[6] <= PROFILE_GRAY_RMS,
                  "max %d rms %.3f over %d pixels" % (profile[2], profile[6], profile_stats.count))
    checker.check("gray against the float geometry", geometry[6] <= GEOMETRY_GRAY_RMS,
                  "max %d rms %.3f" % (geometry[2], geometry[6]))


def check_gray(checker):
    sums = np.array([0, 1, 2, 1013, 1014, 1017, 1018, 1019, 1020, 1021, 1022, 1023])
    expected = [0, 0, 1, 253, 254, 254, 255, 255, 255, 255, 255, 255]
    checker.check("gray rounding and clamp", list(rast_model.gray(sums)) == expected)
    checker.check("gray at tone 1", list(rast_model.gray(sums, 1)) == [255 - value for value in expected])


def case_results(name, formats, table):
    folder = os.path.join(CASES_PATH, name)
    words = rast_model.read_fill_hex(os.path.join(folder, "fill.hex"))
    writes = rast_model.read_config_hex(os.path.join(folder, "config.hex"))
    return rast_model.run_case(words, writes, formats, table)


def check_cases(checker, formats, table):
    results = case_results("workload", formats, table)
    edges = [result.issued_edges for result in results]
    empty = [result.empty_groups for result in results]
    checker.check("workload issues %d edges per tile" % WORKLOAD_EDGES,
                  edges == [WORKLOAD_EDGES] * 4 and empty == [0] * 4, "edges %s empty groups %s" % (edges, empty))

    results = case_results("gray_clamp", formats, table)
    sums = set()
    for result in results:
        sums.update(int(value) for value in result.sums)
    saturated = sum(int((result.unsaturated > COV_MAX).sum()) for result in results)
    whole = all(int(result.gray[result.sums >= 1018].min()) == 255 for result in results)
    checker.check("gray_clamp holds sums 1019 to 1023 and saturated sums",
                  all(value in sums for value in range(1019, 1024)) and saturated > 0 and whole,
                  "saturated pixels %d" % saturated)

    for name in sorted(os.listdir(CASES_PATH)):
        folder = os.path.join(CASES_PATH, name)
        if not os.path.isfile(os.path.join(folder, "fill.hex")):
            continue
        results = case_results(name, formats, table)
        words = [word for result in results for word in result.words()]
        expected = [int(line, 16) for line in open(os.path.join(folder, "tiles.hex")) if line.strip()]
        status = [int(line, 16) for line in open(os.path.join(folder, "status.hex")) if line.strip()]
        checker.check("case %s matches its expected files" % name,
                      words == expected and status == [result.status for result in results])

    # a tone case holds its source case's words, inverted in every tile at tone 1
    for name in sorted(os.listdir(CASES_PATH)):
        source = os.path.join(CASES_PATH, name[len("tone_"):], "tiles.hex")
        if not name.startswith("tone_") or not os.path.isfile(source):
            continue
        results = case_results(name, formats, table)
        words = [int(line, 16) for line in open(os.path.join(CASES_PATH, name, "tiles.hex")) if line.strip()]
        plain = [int(line, 16) for line in open(source) if line.strip()]
        inverted = all(result.tone == 1 for result in results) and len(words) == len(plain)
        inverted = inverted and all(word == plain_word ^ ((1 << 128) - 1) for word, plain_word in zip(words, plain))
        checker.check("case %s is case %s inverted" % (name, name[len("tone_"):]), inverted)


def main():
    parser = argparse.ArgumentParser(description="run the model's self-checks")
    parser.add_argument("--table", default=TABLE_PATH, help="profile table to check, in the generated form")
    parser.add_argument("--tiles", type=int, default=20)
    parser.add_argument("--seed", type=int, default=31)
    args = parser.parse_args()
    formats = rast_model.read_formats()
    table = rast_model.read_table_sv(args.table)
    checker = Checker()
    check_table(checker, formats, table)
    check_gray(checker)
    check_tiles(checker, formats, table, args.tiles, args.seed)
    check_cases(checker, formats, table)
    print("%s: %d failed" % ("CHECK FAIL" if checker.failures else "CHECK PASS", checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
