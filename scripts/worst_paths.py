#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPORTS = [
    ("SS", "setup", "Setup at SS"),
    ("FF", "hold", "Hold at FF"),
]
PATHS = 5
NAME = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
ARRIVAL = re.compile(r"^\s+(-?\d+\.\d+)\s+data arrival time$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


class ReportError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise ReportError(f"missing input {path}")
    return path.read_text()


def read_units(path):
    units = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not all(fields):
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        units[fields[0]] = fields[1]
    if not units:
        raise ReportError(f"{path} lists no units")
    return units


def unit(name, description, units):
    if "port" in description:
        return "port"
    levels = re.split(r"(?<!\\)/", name)
    if len(levels) == 1:
        return "tic"
    if levels[0] not in units:
        raise ReportError(f"no unit for instance {levels[0]} of {name}")
    module = units[levels[0]]
    return f"{module} / {levels[1]}" if len(levels) > 2 else module


def blocks(text):
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        yield lines[first:last]


def joined(block):
    # the description of a point stands on the next line
    header = []
    for index, line in enumerate(block):
        if line.startswith(("Startpoint: ", "Endpoint: ")):
            following = block[index + 1].strip() if index + 1 < len(block) else ""
            if following.startswith("(") and following.endswith(")"):
                line = f"{line} {following}"
            header.append(line)
    return header


def excerpt(block, start, end):
    lines = joined(block)
    heading = next((index for index, line in enumerate(block) if line.lstrip().startswith("Fanout")), None)
    if heading is None:
        raise ReportError(f"no table in the path from {start}")
    lines.append(block[heading])
    table = [line for line in block[heading + 1:] if line.strip() and not set(line.strip()) <= {"-"}]
    arrival = next(index for index, line in enumerate(table) if ARRIVAL.match(line))
    launch = next((index for index, line in enumerate(table[:arrival]) if f" {start}" in line), None)
    if launch is None:
        raise ReportError(f"no launch point for {start}")
    lines.extend(table[launch:launch + 2])
    if launch + 2 < arrival - 2:
        lines.append("    ...")
    lines.extend(table[max(launch + 2, arrival - 2):arrival + 1])
    capture = next((index for index in range(arrival + 1, len(table)) if f" {end}" in table[index]), None)
    if capture is None:
        raise ReportError(f"no capture point for {end}")
    for line in table[capture:]:
        lines.append(line)
        if "data required time" in line:
            break
    lines.append(next(line for line in table if SLACK.match(line)))
    return lines


def parse(path, worst_path, units):
    paths = []
    for block in blocks(read(path)):
        fields = {}
        for line in joined(block):
            match = NAME.match(line)
            if match:
                fields[match.group(1)] = match.group(2)
                fields[match.group(1) + " description"] = match.group(3) or ""
        for line in block:
            match = ARRIVAL.match(line)
            if match and "arrival" not in fields:
                fields["arrival"] = float(match.group(1))
            match = SLACK.match(line)
            if match:
                fields["slack"] = float(match.group(1))
        missing = [key for key in ("Startpoint", "Endpoint", "arrival", "slack") if key not in fields]
        if missing:
            raise ReportError(f"{path}: path {len(paths) + 1} has no {', '.join(missing)}")
        fields["start unit"] = unit(fields["Startpoint"], fields["Startpoint description"], units)
        fields["end unit"] = unit(fields["Endpoint"], fields["Endpoint description"], units)
        fields["excerpt"] = excerpt(block, fields["Startpoint"], fields["Endpoint"])
        paths.append(fields)
    if len(paths) < PATHS:
        raise ReportError(f"{path}: {len(paths)} paths, {PATHS} expected")
    paths.sort(key=lambda fields: fields["slack"])
    try:
        worst = float(read(worst_path).strip())
    except ValueError:
        raise ReportError(f"{worst_path}: no slack")
    if abs(paths[0]["slack"] - worst) > 0.051:
        raise ReportError(f"{path}: worst path at {paths[0]['slack']} ps, worst slack {worst} ps")
    return paths[:PATHS], worst


def table(paths):
    rows = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Slack (ps)",
        "     - Start point",
        "     - Start unit",
        "     - End point",
        "     - End unit",
        "     - Data arrival (ps)",
    ]
    for fields in paths:
        rows.append(f"   * - {fields['slack']:+.1f}")
        for key in ("Startpoint", "start unit", "Endpoint", "end unit"):
            rows.append(f"     - ``{fields[key]}``" if "point" in key else f"     - {fields[key]}")
        rows.append(f"     - {fields['arrival']:.1f}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="tables of the worst paths in func mode")
    parser.add_argument("reports", type=Path, help="folder written by scripts/worst_paths.tcl")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        units = read_units(arguments.reports / "units.tsv")
        text = []
        for corner, check, title in REPORTS:
            stem = arguments.reports / f"func_{corner}_{check}"
            paths, worst = parse(stem.with_suffix(".rpt"), stem.with_suffix(".worst"), units)
            text += [title, "-" * len(title), ""]
            text += [f"Worst {check} slack {worst:+.2f} ps.", ""]
            text += table(paths)
            text += ["", "The worst path::", ""]
            text += ["    " + line for line in paths[0]["excerpt"]]
            text.append("")
            print(f"worst_paths: {check} at {corner} {worst:+.2f} ps, {paths[0]['Startpoint']} -> {paths[0]['Endpoint']}")
    except ReportError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
