#!/usr/bin/env python3
# Timing-check violations of a timed netlist run

import argparse
import collections
import pathlib
import re
import sys

TAG = "tchk_judge:"
CHECKS = ("setup", "hold", "setuphold", "recovery", "removal", "recrem", "width", "period", "skew", "timeskew",
          "fullskew", "nochange")
COLUMNS = ("time", "instance", "check", "reference", "event", "limit")
UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6, "ms": 1.0e9, "s": 1.0e12}
RESET_LINE = re.compile(r"rst_n low from (\d+) ps to (\d+) ps")
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\s*\)\s*$")
SDF_EDGE = r"(?:\((?:posedge|negedge)\s+([\w\[\]\\]+)\)|([\w\[\]\\]+))"
SDF_CHECK = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL)\s+" + SDF_EDGE + r"\s+" + SDF_EDGE +
                       r"\s+\(([-\d.:eE+]*)\)\s*\)\s*$")
SDF_PAIR = re.compile(r"^\s*\((SETUPHOLD|RECREM)\s+" + SDF_EDGE + r"\s+" + SDF_EDGE +
                      r"\s+\(([-\d.:eE+]*)\)\s+\(([-\d.:eE+]*)\)\s*\)\s*$")
SDF_OTHER = re.compile(r"^\s*\((WIDTH|PERIOD|SKEW|NOCHANGE)\s")


def fail(message):
    print(f"{TAG} FAIL {message}")
    sys.exit(1)


def to_ps(text, what):
    match = re.fullmatch(r"\s*([\d.]+)\s*(fs|ps|ns|us|ms|s)\s*", text or "")
    if not match:
        fail(f"{what} '{text}' is not a time unit")
    return float(match.group(1)) * UNITS[match.group(2)]


def read_text(path, what):
    file = pathlib.Path(path)
    if not file.is_file():
        fail(f"{what} {path} is missing")
    return file.read_text(errors="replace")


def crossing_rows(spec):
    # Take the first column of the list table under the heading Crossings
    lines = read_text(spec, "specification").splitlines()
    rows = []
    inside = False
    for number, line in enumerate(lines):
        following = lines[number + 1] if number + 1 < len(lines) else ""
        heading = line.strip() and re.fullmatch(r"[-=~^]{3,}", following.strip())
        if heading:
            inside = line.strip() == "Crossings"
            continue
        match = re.match(r"^\s*\* - (.+?)\s*$", line)
        if inside and match:
            rows.append(match.group(1))
    if len(rows) < 2:
        fail(f"no crossing table in {spec}")
    return set(rows[1:])


def flop_pattern(text):
    parts = re.split(r"(\[N\])", text)
    body = "".join(r"\[\d+\]" if part == "[N]" else re.escape(part) for part in parts)
    return re.compile(body + r"(?:\$.*)?")


def read_excused(path, rows):
    # One line a flop: name, checks as check:pin, crossing row
    entries = []
    for number, line in enumerate(read_text(path, "excused list").splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            fail(f"{path}:{number} gives no checks or no crossing row: {line}")
        name, checks, row = fields
        allowed = set()
        for item in checks.split(","):
            check, _, pin = item.partition(":")
            if check not in ("setup", "hold", "recovery", "removal") or not re.fullmatch(r"\w+", pin):
                fail(f"{path}:{number} check '{item}' is not setup, hold, recovery or removal with a pin")
            allowed.add((check, pin))
        if row not in rows:
            fail(f"{path}:{number} names '{row}', which is no row of the crossing table")
        entries.append({"name": name, "pattern": flop_pattern(name), "allowed": allowed, "row": row, "flops": 0})
    if not entries:
        fail(f"{path} lists no flop")
    return entries


def sdf_values(text, triple):
    # One value of a min:typ:max triple, or None where it is empty
    parts = text.split(":")
    if len(parts) == 1:
        parts = parts * 3
    if len(parts) != 3:
        return None
    value = parts[("min", "typ", "max").index(triple)]
    return float(value) if value else None


def read_sdf(path, triple, wanted, entries):
    # Keep the setup, hold, recovery and removal limits of the wanted instances and of the listed flops
    text = read_text(path, "SDF")
    scale = 1000.0
    match = re.search(r"\(TIMESCALE\s+([\d.]+\s*[munpf]?s)\s*\)", text)
    if match:
        scale = to_ps(match.group(1), "SDF time scale")
    limits = {}
    listed = set()
    keep = False
    in_checks = False
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"^\s*\(CELL\s*$", line):
            keep = in_checks = False
            continue
        match = SDF_INSTANCE.match(line)
        if match:
            instance = re.sub(r"\\(.)", r"\1", match.group(1))
            keep = instance in wanted
            for entry in entries:
                if entry["pattern"].fullmatch(instance):
                    entry["flops"] += 1
                    listed.add(instance)
                    keep = True
            continue
        if not keep:
            continue
        if re.match(r"^\s*\(TIMINGCHECK\s*$", line):
            in_checks = True
            continue
        if not in_checks or re.fullmatch(r"\s*\)*\s*", line) or SDF_OTHER.match(line):
            continue
        found = []
        match = SDF_CHECK.match(line)
        if match:
            kind, pin_edge, pin_plain, _, _, value = match.groups()
            found.append((kind.lower(), pin_edge or pin_plain, value))
        match = SDF_PAIR.match(line)
        if match:
            kind, pin_edge, pin_plain, _, _, first, second = match.groups()
            names = ("setup", "hold") if kind == "SETUPHOLD" else ("recovery", "removal")
            found.append((names[0], pin_edge or pin_plain, first))
            found.append((names[1], pin_edge or pin_plain, second))
        if not found:
            fail(f"{path}:{number} timing check of {instance} not understood: {line.strip()}")
        for kind, pin, value in found:
            picked = sdf_values(value, triple)
            if picked is not None:
                limits.setdefault(instance, []).append((kind, pin.replace("\\", ""), picked * scale))
    return limits, listed


def read_rows(path, columns, unit_ps):
    # Every row of the report, each field named by the header
    lines = read_text(path, "violation report").splitlines()
    if not lines:
        fail(f"{path} has no header")
    header = lines[0].split("\t")
    where = {}
    for name in COLUMNS:
        if columns.get(name) not in header:
            fail(f"{path} has no column '{columns.get(name)}' for the {name}")
        where[name] = header.index(columns[name])
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError(f"{len(fields)} fields, the header has {len(header)}")
            check = fields[where["check"]].lstrip("$")
            if check not in CHECKS:
                raise ValueError(f"unknown check '{fields[where['check']]}'")
            instance = fields[where["instance"]]
            if not instance:
                raise ValueError("no instance")
            rows.append({
                "number": number,
                "time": int(fields[where["time"]]) * unit_ps,
                "reference": int(fields[where["reference"]]) * unit_ps,
                "event": int(fields[where["event"]]) * unit_ps,
                "limit": int(fields[where["limit"]]) * unit_ps,
                "check": check,
                "instance": instance,
                "fields": fields,
            })
        except ValueError as error:
            fail(f"{path}:{number} not understood ({error}): {line}")
    return rows


def unit_of(name, depth):
    parts = re.sub(r"\$.*", "", name).split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "(top)"


def main():
    parser = argparse.ArgumentParser(description="Classify every timing-check violation of a timed run as "
                                     "at a synchronizer's first flop, within rst_n's low time, or other.")
    parser.add_argument("--violations", required=True, help="the simulator's violation report")
    parser.add_argument("--log", required=True, help="run log with the testbench's rst_n line")
    parser.add_argument("--excused", required=True, help="list of the synchronizer first flops")
    parser.add_argument("--crossings", required=True, help="specification with the crossing table")
    parser.add_argument("--sdf", required=True, help="the run's SDF, for the limit of each pin")
    parser.add_argument("--triple", required=True, choices=("min", "typ", "max"))
    parser.add_argument("--scope", required=True, help="instance of the netlist in the testbench")
    parser.add_argument("--columns", required=True, help="NAME=COLUMN for " + ", ".join(COLUMNS))
    parser.add_argument("--count", required=True, help="violations that the simulator counted")
    parser.add_argument("--unit", required=True, help="time unit of the report, e.g. 1ps")
    parser.add_argument("--depth", type=int, default=2, help="levels of the instance name that make a unit")
    parser.add_argument("--shown", type=int, default=12, help="other violations printed")
    args = parser.parse_args()

    # Read the inputs
    columns = dict(item.partition("=")[::2] for item in args.columns.split())
    unit_ps = to_ps(args.unit, "report unit")
    rows = read_rows(args.violations, columns, unit_ps)
    if not re.fullmatch(r"\d+", args.count.strip()):
        fail(f"the run gives no count of timing-check violations ('{args.count}')")
    if int(args.count) != len(rows):
        fail(f"the simulator counted {args.count} violations, {args.violations} holds {len(rows)} rows")
    print(f"{TAG} {len(rows)} violations in {args.violations}, as counted by the simulator")
    windows = [(float(low), float(high)) for low, high in RESET_LINE.findall(read_text(args.log, "run log"))]
    if not windows:
        fail(f"{args.log} gives no rst_n low time")
    for low, high in windows:
        print(f"{TAG} rst_n low from {low / 1000:.3f} to {high / 1000:.3f} ns")
    entries = read_excused(args.excused, crossing_rows(args.crossings))
    prefix = args.scope + "."
    for row in rows:
        row["name"] = row["instance"][len(prefix):] if row["instance"].startswith(prefix) else None
    wanted = {row["name"] for row in rows if row["name"]}
    limits, listed = read_sdf(args.sdf, args.triple, wanted, entries)
    unmatched = [entry["name"] for entry in entries if entry["flops"] == 0]
    if unmatched:
        fail(f"{len(unmatched)} lines of {args.excused} match no instance of {args.sdf}, first {unmatched[0]}")
    print(f"{TAG} {len(entries)} lines of {args.excused} name {len(listed)} flops of the layout")

    # Classify each row
    counts = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    by_row = collections.Counter()
    by_check = collections.Counter()
    others = []
    for row in rows:
        name = row["name"]
        pins = set()
        if name is not None:
            half = unit_ps / 2 + 1e-6
            pins = {pin for kind, pin, value in limits.get(name, []) if kind == row["check"] and
                    abs(value - row["limit"]) <= half}
        row["pin"] = pins.pop() if len(pins) == 1 else ("?" if not pins else "/".join(sorted(pins)))
        times = (row["time"], row["reference"], row["event"])
        crossing = None
        if name is not None and row["pin"] != "?" and "/" not in row["pin"]:
            for entry in entries:
                if entry["pattern"].fullmatch(name) and (row["check"], row["pin"]) in entry["allowed"]:
                    crossing = entry["row"]
                    break
        if any(low <= min(times) and max(times) <= high for low, high in windows):
            kind = "reset"
        elif crossing:
            kind = "crossing"
            by_row[crossing] += 1
        else:
            kind = "other"
            others.append(row)
        counts[kind] += 1
        by_check[(kind, row["check"])] += 1
        by_unit[unit_of(name or row["instance"], args.depth) if name else "outside " + args.scope][kind] += 1

    # Report by class, check, unit and crossing row
    print(f"{TAG} at a synchronizer's first flop {counts['crossing']}, within rst_n's low time {counts['reset']}, "
          f"other {counts['other']}")
    for kind in ("crossing", "reset", "other"):
        checks = ", ".join(f"{check} {number}" for (group, check), number in sorted(by_check.items()) if group == kind)
        if checks:
            print(f"{TAG} {kind} by check: {checks}")
    if by_unit:
        width = max(len(unit) for unit in by_unit)
        print(f"{TAG} {'unit':<{width}}  crossing     reset     other")
        for unit, number in sorted(by_unit.items(), key=lambda item: (-sum(item[1].values()), item[0])):
            print(f"{TAG} {unit:<{width}}  {number['crossing']:>8}  {number['reset']:>8}  {number['other']:>8}")
    for crossing, number in sorted(by_row.items()):
        print(f"{TAG} crossing row {crossing}: {number}")
    for row in others[:args.shown]:
        print(f"{TAG} other: {row['time'] / 1000:.3f} ns ${row['check']} on {row['name'] or row['instance']} "
              f"pin {row['pin']}, limit {row['limit']:.0f} ps, row {row['number']}")
    if len(others) > args.shown:
        print(f"{TAG} other: {len(others) - args.shown} more")

    # Give the verdict
    if others:
        print(f"{TAG} FAIL {len(others)} of {len(rows)} violations fall neither on a synchronizer's first flop "
              f"nor within rst_n's low time")
        return 1
    print(f"{TAG} PASS {len(rows)} violations, each on a synchronizer's first flop or within rst_n's low time")
    return 0


if __name__ == "__main__":
    sys.exit(main())
