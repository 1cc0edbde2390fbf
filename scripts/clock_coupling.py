#!/usr/bin/env python3
# usage: scripts/clock_coupling.py DESIGN.spef CLOCK_NETS.csv [--liberty LIB ...]
#   [--reference-liberty LIB ...] [--max-tree-coupling FF] [--max-pin-increase PERCENT]

import argparse
import csv
import re
import sys

CLOCKS = ("clk", "ring_clk")
CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
TIME_UNITS = {"PS": 1e-3, "NS": 1.0, "US": 1e3}
HEADER_KEYWORDS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*R_UNIT", "*L_UNIT",
}


class CheckFailure(Exception):
    pass


def fail(message):
    print(f"FAIL clock_coupling: {message}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def spef_lines(path):
    try:
        with open(path) as spef:
            for number, line in enumerate(spef, 1):
                fields = line.split()
                if fields and not fields[0].startswith("//"):
                    yield number, fields
    except OSError as error:
        raise CheckFailure(f"cannot read {path}: {error.strerror}")


def unparsed(path, number, fields):
    raise CheckFailure(f"cannot parse line {number} of {path}: {' '.join(fields)[:120]}")


def read_value(path, number, fields, text):
    try:
        return float(text)
    except ValueError:
        unparsed(path, number, fields)


# pass 1: names, units, and the net of every pin and port
def read_connections(path):
    names = {}
    pins = {}
    nets = {}
    units = {}
    section = None
    net = None
    delimiter = ":"
    for number, fields in spef_lines(path):
        keyword = fields[0]
        if keyword == "*D_NET":
            if net is not None or len(fields) != 3:
                unparsed(path, number, fields)
            net = fields[1]
            nets[net] = read_value(path, number, fields, fields[2])
            section = "D_NET"
        elif keyword == "*END":
            if net is None:
                unparsed(path, number, fields)
            net = None
            section = None
        elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
            if net is None or len(fields) != 1:
                unparsed(path, number, fields)
            section = keyword
        elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
            if net is not None:
                unparsed(path, number, fields)
            section = keyword
        elif keyword in ("*C_UNIT", "*T_UNIT"):
            table = CAPACITANCE_UNITS if keyword == "*C_UNIT" else TIME_UNITS
            if len(fields) != 3 or fields[2].upper() not in table:
                unparsed(path, number, fields)
            units[keyword] = read_value(path, number, fields, fields[1]) * table[fields[2].upper()]
        elif keyword == "*DELIMITER":
            if len(fields) != 2:
                unparsed(path, number, fields)
            delimiter = fields[1]
        elif keyword in HEADER_KEYWORDS and net is None:
            pass
        elif section == "*NAME_MAP" and len(fields) == 2 and re.fullmatch(r"\*\d+", keyword):
            names[keyword] = plain(fields[1])
        elif section in ("*PORTS", "*POWER_NETS", "*GROUND_NETS") and net is None:
            pass
        elif section == "*CONN" and keyword in ("*P", "*I") and len(fields) >= 3:
            pins[fields[1]] = net
        elif section == "*CONN" and keyword == "*N" and len(fields) >= 2:
            pass
        elif section == "*CAP" and len(fields) in (3, 4):
            read_value(path, number, fields, fields[-1])
        elif section in ("*RES", "*INDUC") and len(fields) == 4:
            read_value(path, number, fields, fields[-1])
        else:
            unparsed(path, number, fields)
    if net is not None:
        raise CheckFailure(f"{path} ends inside the D_NET of {names.get(net, net)}")
    if "*C_UNIT" not in units or "*T_UNIT" not in units:
        raise CheckFailure(f"{path} has no *C_UNIT or *T_UNIT header")
    if not nets:
        raise CheckFailure(f"{path} holds no D_NET")
    return names, pins, nets, units["*C_UNIT"], delimiter


def node_net(node, pins, nets, delimiter):
    if node in pins:
        return pins[node]
    owner = node.rpartition(delimiter)[0]
    if owner in nets:
        return owner
    return None


# pass 2: coupling capacitors on the trees' nets
# Every coupling capacitor is written in the D_NET of each of its two nets. It is kept under
# its unordered pair of nodes from the first D_NET that has it, and the copy in the other
# D_NET is only compared with it, so each capacitor is counted once.
def read_couplings(path, pins, nets, scale, delimiter, tree_of):
    couplings = {}
    mismatches = []
    section = None
    net = None
    for number, fields in spef_lines(path):
        keyword = fields[0]
        if keyword == "*D_NET":
            net = fields[1]
        elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
            section = keyword
        elif section == "*CAP" and len(fields) == 4:
            first = node_net(fields[1], pins, nets, delimiter)
            second = node_net(fields[2], pins, nets, delimiter)
            if first is None or second is None:
                raise CheckFailure(f"line {number} of {path} names a node of no net: {' '.join(fields)}")
            if first not in tree_of and second not in tree_of:
                continue
            value = float(fields[3]) * scale
            key = frozenset((fields[1], fields[2]))
            if key not in couplings:
                couplings[key] = [value, net, first, second, 1]
            elif couplings[key][1] == net:
                couplings[key][0] += value
            else:
                couplings[key][4] = 2
                if abs(couplings[key][0] - value) > 1e-6 + 1e-4 * value:
                    mismatches.append((fields[1], fields[2], couplings[key][0], value))
    return couplings, mismatches


def read_tree_nets(path):
    tree_of = {}
    try:
        with open(path, newline="") as table:
            rows = list(csv.DictReader(table))
    except OSError as error:
        raise CheckFailure(f"cannot read {path}: {error.strerror}")
    for row in rows:
        if row.get("net") in (None, "") or row.get("clock") not in CLOCKS:
            raise CheckFailure(f"{path} has a row without a net and a clock of {', '.join(CLOCKS)}")
        tree_of[plain(row["net"])] = row["clock"]
    for clock in CLOCKS:
        if clock not in tree_of.values():
            raise CheckFailure(f"{path} holds no net of the {clock} tree")
    return tree_of


def pin_capacitance(path):
    try:
        with open(path) as liberty:
            text = liberty.read()
    except OSError as error:
        raise CheckFailure(f"cannot read {path}: {error.strerror}")
    unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*\"?(ff|pf)\"?\s*\)", text, re.I)
    if not unit:
        raise CheckFailure(f"{path} has no capacitive_load_unit")
    scale = float(unit.group(1)) * CAPACITANCE_UNITS[unit.group(2).upper()]
    found = {}
    for clock in CLOCKS:
        start = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % clock, text)
        if not start:
            raise CheckFailure(f"{path} has no pin {clock}")
        depth = 1
        position = start.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        group = text[start.end():position]
        # the pin's own attribute, ahead of its timing groups
        value = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)", group.split("timing")[0], re.M)
        if not value:
            raise CheckFailure(f"pin {clock} of {path} has no capacitance")
        found[clock] = float(value.group(1)) * scale
    return found


def main():
    parser = argparse.ArgumentParser(description="coupling between the clk and ring_clk trees")
    parser.add_argument("spef")
    parser.add_argument("nets", help="CSV of scripts/clock_nets.tcl")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--max-tree-coupling", type=float, metavar="FF")
    parser.add_argument("--reference-liberty", action="append", default=[],
                        help="one for each --liberty, in the same order")
    parser.add_argument("--max-pin-increase", type=float, metavar="PERCENT")
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()

    try:
        tree_of = read_tree_nets(arguments.nets)
        names, pins, nets, scale, delimiter = read_connections(arguments.spef)
        by_name = {names.get(net, plain(net)): net for net in nets}
        missing = [name for name in tree_of if name not in by_name]
        if missing:
            raise CheckFailure(f"{len(missing)} nets of {arguments.nets} are not in {arguments.spef}, "
                               f"first {missing[0]}")
        tree_by_id = {by_name[name]: clock for name, clock in tree_of.items()}
        couplings, mismatches = read_couplings(arguments.spef, pins, nets, scale, delimiter, tree_by_id)
        capacitances = {path: pin_capacitance(path) for path in arguments.liberty}
        references = {path: pin_capacitance(path) for path in arguments.reference_liberty}
    except CheckFailure as error:
        fail(error)

    def name_of(net):
        return names.get(net, plain(net))

    # sums by tree
    between = {}
    outside = {clock: 0.0 for clock in CLOCKS}
    within = {clock: 0.0 for clock in CLOCKS}
    total = {clock: 0.0 for clock in CLOCKS}
    count = {clock: 0 for clock in CLOCKS}
    for net, clock in tree_by_id.items():
        total[clock] += nets[net] * scale
        count[clock] += 1
    for value, _, first, second, _ in couplings.values():
        clocks = (tree_by_id.get(first), tree_by_id.get(second))
        if None in clocks:
            outside[clocks[0] or clocks[1]] += value
        elif clocks[0] == clocks[1]:
            within[clocks[0]] += value
        else:
            pair = (first, second) if clocks[0] == "clk" else (second, first)
            between[pair] = between.get(pair, 0.0) + value
    if not couplings:
        fail(f"no coupling capacitor on a clock net in {arguments.spef}")

    tree_coupling = sum(between.values())
    print(f"clock_coupling: {arguments.spef}")
    copied = sum(1 for entry in couplings.values() if entry[4] == 2)
    print(f"  {len(couplings)} coupling capacitors on clock nets, {copied} of them written in both nets' "
          f"D_NETs, {len(mismatches)} with unequal copies")
    for first, second, kept, other in mismatches[:5]:
        print(f"    {first} {second}: {kept:.6f} fF kept, {other:.6f} fF in the other net's D_NET")
    print(f"  clk to ring_clk tree coupling: {tree_coupling:.4f} fF over {len(between)} net pairs")
    print(f"  largest {arguments.top}:")
    for (first, second), value in sorted(between.items(), key=lambda item: -item[1])[:arguments.top]:
        print(f"    {name_of(first)}  {name_of(second)}  {value:.4f} fF")
    print(f"  {'tree':<9} {'nets':>5} {'total_fF':>10} {'to_other_nets_fF':>17} {'within_tree_fF':>15}")
    for clock in CLOCKS:
        print(f"  {clock:<9} {count[clock]:>5} {total[clock]:>10.2f} {outside[clock]:>17.2f} {within[clock]:>15.2f}")
    for path, found in capacitances.items():
        print(f"  pin capacitance in {path}: clk {found['clk']:.4f} fF, ring_clk {found['ring_clk']:.4f} fF")

    # checks
    failures = []
    passes = []
    if arguments.max_tree_coupling is not None:
        text = f"clk to ring_clk coupling {tree_coupling:.4f} fF, limit {arguments.max_tree_coupling} fF"
        (failures if tree_coupling > arguments.max_tree_coupling else passes).append(text)
    if arguments.max_pin_increase is not None:
        if not capacitances or len(arguments.reference_liberty) != len(arguments.liberty):
            failures.append("the pin limit needs one --reference-liberty for each --liberty")
        else:
            for path, reference in zip(arguments.liberty, arguments.reference_liberty):
                for clock in CLOCKS:
                    limit = references[reference][clock] * (1 + arguments.max_pin_increase / 100)
                    text = (f"{clock} pin {capacitances[path][clock]:.4f} fF in {path}, "
                            f"limit {limit:.4f} fF ({references[reference][clock]:.4f} in {reference} "
                            f"+{arguments.max_pin_increase:g}%)")
                    (failures if capacitances[path][clock] > limit else passes).append(text)
    if failures:
        print("FAIL " + "; ".join(failures))
        sys.exit(1)
    if passes:
        print("PASS " + "; ".join(passes))


if __name__ == "__main__":
    main()
