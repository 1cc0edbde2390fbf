#!/usr/bin/env python3
"""Write handoff/latency_record.csv from runs of the bench with the latency probe."""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = "tb/rast_latency_probe.sv"
CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
COLUMNS = ["latency", "from", "to", "clock", "measured", "unit", "limit", "run"]
NUMBER_WORDS = ["zero", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"]
ORDINAL_WORDS = ["zeroth", "first", "second", "third", "fourth", "fifth", "sixth", "seventh", "eighth", "ninth"]


class RecordError(Exception):
    pass


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def build(design, work):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    files = design["files"] + sorted("rtl/models/" + name for name in os.listdir(os.path.join(ROOT, "rtl/models")))
    files += [os.path.join(flow_home, CELLS)] + design["bench"]["files"] + [PROBE]
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4", "--build-jobs", "4",
               "--top-module", "rast_latency_probe", "-Mdir", os.path.join(work, "obj"), "-o", "probe_sim"] + files
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RecordError("the Verilator build failed, see %s" % log)
    return os.path.join(work, "obj", "probe_sim")


def simulate(binary, plusargs, period, log):
    command = [binary] + plusargs.split() + ["+period_ns=%s" % period]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            return "timed out"
    return "exit %d" % result.returncode if result.returncode else ""


def read_log(name, log, status):
    """The run's LATENCY lines and figures, or an error if the run or the probe failed."""
    if not os.path.exists(log):
        raise RecordError("run %s: no log %s" % (name, log))
    with open(log) as handle:
        lines = handle.read().splitlines()
    problems = [status] if status else []
    if not any(line == "BENCH PASS" for line in lines):
        problems.append("no BENCH PASS")
    problems += [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("PROBE ERROR")
                 or line.startswith("%Error") or "Assertion failed" in line][:5]
    if not any(re.match(r"PROBE END 0 errors", line) for line in lines):
        problems.append("no clean PROBE END line")
    if problems:
        raise RecordError("run %s failed (%s): %s" % (name, log, "; ".join(problems)))

    events = []
    figures = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["FIGURE"] and len(fields) == 3:
            figures[fields[1]] = float(fields[2])
        if fields[:1] != ["LATENCY"]:
            continue
        if len(fields) < 4:
            raise RecordError("run %s: short probe line '%s'" % (name, line))
        event = {"run": name, "name": fields[1], "unit": fields[3]}
        try:
            event["value"] = float(fields[2])
        except ValueError:
            raise RecordError("run %s: probe line without a number '%s'" % (name, line))
        for field in fields[4:]:
            key, _, value = field.partition("=")
            event[key] = value
        events.append(event)
    return events, figures


def select(events, name, runs=None, **keys):
    chosen = []
    for event in events:
        if event["name"] != name or (runs is not None and event["run"] not in runs):
            continue
        if all(event.get(key) == str(value) for key, value in keys.items()):
            chosen.append(event)
    return chosen


def number(value, places=0):
    return "%.*f" % (places, value)


def span(values, places=0):
    low = number(min(values), places)
    high = number(max(values), places)
    return low if low == high else "%s to %s" % (low, high)


def words(values, names=NUMBER_WORDS):
    names = [names[value] if value < len(names) else str(value) for value in sorted(set(values))]
    return names[0] if len(names) == 1 else " or ".join([", ".join(names[:-1]), names[-1]])


def group_count(chosen):
    counts = Counter(int(event["value"]) for event in chosen)
    common, hits = counts.most_common(1)[0]
    text = "%d in %d of %d groups" % (common, hits, len(chosen))
    if len(counts) > 1:
        text = "%s to %s (%s)" % (min(counts), max(counts), text)
    return text


def check_groups(events, chosen, runs, label, **keys):
    """Every tile that completed in the runs has one token line per group."""
    finished = {(event["run"], event["tile"]) for event in select(events, "begin_to_done", runs, **keys)}
    per_tile = Counter((event["run"], event["tile"]) for event in chosen)
    for key, count in per_tile.items():
        if key in finished and count != 256:
            raise RecordError("%s: run %s tile %s has %d group lines, expected 256" % (label, key[0], key[1], count))
    for key in finished:
        if key not in per_tile and any(event["run"] == key[0] for event in chosen):
            raise RecordError("%s: run %s tile %s has no group lines" % (label, key[0], key[1]))


def checked(chosen):
    return [(event["value"], event["run"]) for event in chosen]


def check_limit(label, limit, values):
    match = re.fullmatch(r"(at most|exactly) ([0-9.]+)", limit)
    if limit and not match:
        raise RecordError("%s: limit '%s' is not understood" % (label, limit))
    if not match:
        return
    bound = float(match.group(2))
    for value, run in values:
        if (match.group(1) == "at most" and value > bound) or (match.group(1) == "exactly" and value != bound):
            raise RecordError("%s: measured %g in run %s breaks the limit '%s'" % (label, value, run, limit))


def case_info(case):
    """Tile count and per-tile figures from the case's info.txt, as numbers."""
    info = {}
    with open(os.path.join(ROOT, "tests", "cases", case, "info.txt")) as handle:
        for line in handle:
            fields = line.split()
            split = len(fields)
            while split > 1 and fields[split - 1].isdigit():
                split -= 1
            if split < len(fields):
                info[" ".join(fields[:split])] = [int(field) for field in fields[split:]]
    if "tiles" not in info or "issued edges per tile" not in info:
        raise RecordError("tests/cases/%s/info.txt gives no tile count or edge counts" % case)
    info["tiles"] = info["tiles"][0]
    return info


def check_edges(events, run, case, info):
    """The probe's edge count of each tile of the case agrees with the model's."""
    for tile, expected in enumerate(info["issued edges per tile"]):
        chosen = select(events, "begin_to_done", {run}, tile=tile)
        if len(chosen) != 1 or int(chosen[0]["edges"]) != expected:
            raise RecordError("run %s tile %d: probe edge count %s, case %s issues %d"
                              % (run, tile, [event["edges"] for event in chosen], case, expected))


def build_rows(events, figures, runs, bench, tool):
    workload = "test=workload"
    config = "test=config"
    every = set(runs)
    probe = "with %s (%s)" % (PROBE, tool)
    all_runs = "%s in all %d runs of design.json %s" % (bench, len(runs), probe)

    def run_text(name):
        return "%s %s %s" % (bench, runs[name], probe)

    # the tiles of both cases as the model describes them
    workload_info = case_info("workload")
    config_info = case_info("config")
    check_edges(events, workload, "workload", workload_info)
    check_edges(events, config, "config", config_info)
    whole_tile = config_info["radius per tile"].index(511)
    if config_info["empty groups per tile"][whole_tile] != 0:
        raise RecordError("case config tile %d leaves groups empty" % whole_tile)
    whole_text = ("tile %d of case config (%s features that radius %d widens over the whole tile and %d edges)"
                  % (whole_tile, words([config_info["rendered features per tile"][whole_tile]]),
                     config_info["radius per tile"][whole_tile], config_info["issued edges per tile"][whole_tile]))

    def need(label, chosen):
        if not chosen:
            raise RecordError("%s: no probe line" % label)
        return chosen

    rows = []

    def add(latency, start, end, clock, unit, limit, label, measured, checked, run):
        check_limit(label, limit, checked)
        rows.append([latency, start, end, clock, measured, unit, limit, run])

    # edge read to tile-buffer write
    label = "edge read to tile-buffer write, whole-tile features"
    whole = need(label, select(events, "begin_to_done", {config}, tile=whole_tile))[0]
    check_groups(events, select(events, "edge_to_write", {config}, tile=whole_tile), {config}, label, tile=whole_tile)
    chosen = need(label, select(events, "edge_to_write", {config}, tile=whole_tile, read=1))
    add("edge read to tile-buffer write",
        "edge-bank SRAM samples the read of a group's last edge (edge 0)",
        "tile-buffer SRAM samples the write of that group's word", "clk", "cycles", "at most 11", label,
        group_count(chosen), checked(chosen),
        "%s: %s is the committed run nearest to two tiles of one whole-tile feature with three edges"
        % (run_text(config), whole_text))

    label = "edge read to tile-buffer write, workload"
    chosen = need(label, select(events, "edge_to_write", {workload}))
    check_groups(events, chosen, {workload}, label)
    add("edge read to tile-buffer write",
        "edge-bank SRAM samples the read of a group's last token",
        "tile-buffer SRAM samples the write of that group's word", "clk", "cycles", "at most 11", label,
        group_count(chosen), checked(chosen),
        "%s: the %s workload tiles" % (run_text(workload), words([workload_info["tiles"]])))

    label = "edge read to tile-buffer write, config"
    chosen = need(label, select(events, "edge_to_write", {config}))
    check_groups(events, chosen, {config}, label)
    reads = sum(1 for event in chosen if event["read"] == "1")
    limits = len(select(events, "begin_to_done", {config})) - config_info["tiles"]
    add("edge read to tile-buffer write",
        "walker issues a group's last token (an empty token has no edge-bank read)",
        "tile-buffer SRAM samples the write of that group's word", "clk", "cycles", "at most 11", label,
        "%s (%d with an edge-bank read)" % (group_count(chosen), reads), checked(chosen),
        "%s: the %s tiles of case config and the %s tiles that the bench builds for the walker limits and the range table"
        % (run_text(config), words([config_info["tiles"]]), words([limits])))

    label = "edge read to tile-buffer write, every run"
    chosen = need(label, select(events, "edge_to_write", every))
    check_groups(events, chosen, every, label)
    add("edge read to tile-buffer write", "walker token at edge 0", "tile-buffer write enable", "clk", "cycles",
        "at most 11", label, group_count(chosen), checked(chosen),
        "%s: every group token and the assertion token_latency in rtl/rast.sv" % all_runs)

    # passthrough
    label = "passthrough"
    chosen = need(label, select(events, "passthrough", every))
    edges = sum(int(event["edges"]) for event in chosen)
    add("passthrough", "pass_in sampled", "pass_out driven", "clk", "cycles", "exactly 2", label,
        span([event["value"] for event in chosen]), checked(chosen),
        "%s: %d clk edges" % (all_runs, edges))

    # tile sequencing
    label = "tile_start to tile begin, nothing pending"
    chosen = need(label, select(events, "start_to_begin", every, held="none"))
    add("tile_start to tile begin", "clk edge that samples tile_start", "tile_begin register of rast_tile_ctrl set",
        "clk", "cycles", "", label, span([event["value"] for event in chosen]), [],
        "%s: %d requests with the bin set complete and the walker idle before the request"
        % (all_runs, len(chosen)))

    label = "tile_start to tile begin, bin set filling"
    chosen = need(label, select(events, "start_to_begin", {workload}, held="fill"))
    add("tile_start to tile begin", "clk edge that samples tile_start", "tile_begin register of rast_tile_ctrl set",
        "clk", "cycles", "", label, span([event["value"] for event in chosen]), [],
        "%s: first tile whose bin set was still being filled" % run_text(workload))

    label = "tile_start to tile begin, behind a tile"
    chosen = need(label, select(events, "start_to_begin", {workload}, held="tile"))
    tiles = sorted(int(event["tile"]) for event in chosen)
    add("tile_start to tile begin", "clk edge that samples tile_start", "tile_begin register of rast_tile_ctrl set",
        "clk", "cycles", "", label, span([event["value"] for event in chosen]), [],
        "%s: tiles %d to %d whose request waited behind the tile in progress"
        % (run_text(workload), tiles[0], tiles[-1]))

    label = "tile begin to tile_done, workload"
    expected = workload_info["tiles"]
    chosen = select(events, "begin_to_done", {workload})
    if len(chosen) != expected:
        raise RecordError("%s: %d probe lines for the %d workload tiles" % (label, len(chosen), expected))
    add("tile begin to tile_done", "tile_begin register of rast_tile_ctrl set", "tile_done port set", "clk",
        "cycles", "", label, span([event["value"] for event in chosen]), [],
        "%s: each of the %s workload tiles (%s edges)"
        % (run_text(workload), words([expected]), span([float(event["edges"]) for event in chosen])))

    label = "bank swap to tile_done"
    chosen = need(label, select(events, "swap_to_done", {workload}, behind=1))
    tiles = sorted(int(event["tile"]) for event in chosen)
    add("bank swap to tile_done", "bank_swap register of rast_tile_ctrl set", "tile_done port set", "clk", "cycles",
        "", label, span([event["value"] for event in chosen]), [],
        "%s: tiles %d to %d whose range table was built behind the previous tile"
        % (run_text(workload), tiles[0], tiles[-1]))

    label = "tile_done interval"
    chosen = select(events, "done_interval", {workload})
    if len(chosen) != expected - 1:
        raise RecordError("%s: %d probe lines for the %d workload tiles" % (label, len(chosen), expected))
    total = int(sum(event["value"] for event in chosen))
    mean = (total + len(chosen) // 2) // len(chosen)
    figure = figures.get(workload, {}).get("tile_cycles")
    if figure != mean:
        raise RecordError("%s: mean interval %d differs from FIGURE tile_cycles %s" % (label, mean, figure))
    add("tile_done interval", "tile_done port set", "next tile_done port set", "clk", "cycles", "at most 6200",
        label, "%d" % mean, [(mean, workload)],
        "%s: mean of %d intervals of %s cycles and equal to FIGURE tile_cycles"
        % (run_text(workload), len(chosen), span([event["value"] for event in chosen])))

    label = "tile begin to tile_done, whole-tile features"
    add("tile begin to tile_done", "tile_begin register of rast_tile_ctrl set", "tile_done port set", "clk",
        "cycles", "", label, number(whole["value"]), [],
        "%s: %s is the committed run nearest to one whole-tile feature with three edges"
        % (run_text(config), whole_text))

    # configuration commit
    label = "commit to apply, pipeline empty"
    chosen = need(label, select(events, "commit_to_apply", every, held="none"))
    cycles = [int(event["clk_cycles"]) for event in chosen]
    add("commit to apply", "ring_clk edge that samples the commit write",
        "clk edge that loads the active configuration", "ring_clk and clk", "ns", "", label,
        span([event["value"] for event in chosen], 1), [],
        "%s: %d commits with the pipeline empty (one ring_clk cycle to the request and then the %s clk edge)"
        % (all_runs, len(chosen), words(cycles, ORDINAL_WORDS)))

    label = "commit to apply, tile in the pipeline"
    chosen = need(label, select(events, "done_to_apply", every))
    add("commit to apply", "tile_done port set", "clk edge that loads the active configuration", "clk", "cycles",
        "", label, span([event["value"] for event in chosen]), [],
        "%s: %d commits written while a tile was in the pipeline" % (all_runs, len(chosen)))

    label = "commit to busy clear"
    chosen = need(label, select(events, "commit_to_busy_clear", every, held="none"))
    add("commit to busy clear", "ring_clk edge that samples the commit write", "busy of the commit register cleared",
        "ring_clk", "cycles", "", label, span([event["value"] for event in chosen]), [],
        "%s: %d commits with the pipeline empty" % (all_runs, len(chosen)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="measure the latency record with the probe bench")
    parser.add_argument("--out", default="handoff/latency_record.csv")
    parser.add_argument("--work", help="build and log folder, a new temporary folder by default")
    parser.add_argument("--logs", help="read the run logs NAME.log from this folder instead of building and running")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    runs = {run_name(plusargs): plusargs for plusargs in design["bench"]["plusargs"]}
    period = design["clocks"][0]["period_ns"]
    tool = " ".join(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.split()[:2])
    temporary = args.work is None and args.logs is None
    work = args.logs or args.work or tempfile.mkdtemp(prefix="latency_record.")
    os.makedirs(work, exist_ok=True)

    try:
        status = {name: "" for name in runs}
        if not args.logs:
            print("building the probe bench in %s" % work)
            binary = build(design, work)
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                jobs = {name: pool.submit(simulate, binary, plusargs, period, os.path.join(work, name + ".log"))
                        for name, plusargs in runs.items()}
                status = {name: job.result() for name, job in jobs.items()}

        events = []
        figures = {}
        failures = []
        for name in runs:
            try:
                run_events, figures[name] = read_log(name, os.path.join(work, name + ".log"), status[name])
                events += run_events
                print("run %-32s %5d probe lines" % (name, len(run_events)))
            except RecordError as error:
                failures.append(str(error))
        if failures:
            raise RecordError("\n".join(failures))
        rows = build_rows(events, figures, runs, design["bench"]["files"][0], tool)
    except RecordError as error:
        print("latency_record: %s" % error, file=sys.stderr)
        print("latency_record: %s not written, logs in %s" % (args.out, work), file=sys.stderr)
        return 1

    out = os.path.join(ROOT, args.out) if not os.path.isabs(args.out) else args.out
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    for row in rows:
        print("%-32s %-28s %s" % (row[0], row[4], row[6]))
    print("wrote %s" % args.out)
    if temporary:
        shutil.rmtree(work)
    return 0


if __name__ == "__main__":
    sys.exit(main())
