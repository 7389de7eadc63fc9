#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from abutment import CheckFailed, flow_variables, run

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/tic/base"
KIT_LISTS = {"SS": "WC_NLDM_LIB_FILES", "TT": "TC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
LIMIT_PS = 10.0
SUPPLIES = {"VDD", "VSS"}
THREADS = "2"
SESSIONS = 2

# The chip derates the clock-to-output arcs by its own 5 %, and no check arc.
CHIP_DERATE = {"max": 1.05, "min": 0.95}

# clk slew and data slew in ps, both between the views' table points
CONDITIONS = (("sharp", 12, 15), ("slow", 50, 60))

TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}():;,])|([^\s{}():;,"]+))')
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
KNOWN_TYPES = set(CHECKS) | {"rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
AXES = {"related_pin_transition": "clock", "input_net_transition": "clock",
        "constrained_pin_transition": "data", "total_output_net_capacitance": "load"}


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.complex, self.groups = {}, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckFailed(f"{path}: unreadable Liberty near {text[position:position + 40]!r}")
            break
        position = match.end()
        string, mark, word = match.groups()
        if string is not None:
            tokens.append(("string", string))
        elif mark is not None:
            tokens.append(("mark", mark))
        elif word is not None:
            tokens.append(("word", word))
    return tokens


def parse_liberty(path):
    tokens = tokenize(Path(path).read_text(), path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckFailed(f"{path}: Liberty ends early")
        token = tokens[position]
        if expected and token != ("mark", expected):
            raise CheckFailed(f"{path}: expected {expected!r}, found {token[1]!r} (token {position})")
        position += 1
        return token

    def body(group):
        while True:
            kind, name = take()
            if (kind, name) == ("mark", "}"):
                return
            if kind != "word":
                raise CheckFailed(f"{path}: unexpected {name!r} in {group.kind}")
            mark = take()[1]
            if mark == ":":
                value = take()[1]
                group.attributes[name] = value
                if position < len(tokens) and tokens[position] == ("mark", ";"):
                    take()
            elif mark == "(":
                args = []
                while tokens[position] != ("mark", ")"):
                    token = take()
                    if token != ("mark", ","):
                        args.append(token[1])
                take(")")
                if position < len(tokens) and tokens[position] == ("mark", "{"):
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex[name] = args
                    if position < len(tokens) and tokens[position] == ("mark", ";"):
                        take()
            else:
                raise CheckFailed(f"{path}: unexpected {mark!r} after {name}")

    kind, name = take()
    if name != "library":
        raise CheckFailed(f"{path}: does not begin with a library group")
    take("(")
    library = Group("library", [take()[1]])
    take(")")
    take("{")
    body(library)
    return library


def numbers(args, where):
    try:
        return [float(value) for arg in args for value in arg.replace(",", " ").split()]
    except ValueError:
        raise CheckFailed(f"unreadable numbers in {where}: {args}")


class Table:
    def __init__(self, group, templates, where):
        self.where = where
        name = group.args[0] if group.args else ""
        self.values = numbers(group.complex.get("values", []), where)
        if name == "scalar":
            self.axes = []
        else:
            if name not in templates:
                raise CheckFailed(f"{where}: unknown template {name!r}")
            self.axes = []
            for number, (variable, index) in enumerate(templates[name], 1):
                points = numbers(group.complex[f"index_{number}"], where) if f"index_{number}" in group.complex else index
                if variable not in AXES:
                    raise CheckFailed(f"{where}: no condition for the axis {variable}")
                self.axes.append((AXES[variable], points))
        size = 1
        for _, points in self.axes:
            size *= len(points)
        if not self.values or len(self.values) != size:
            raise CheckFailed(f"{where}: {len(self.values)} values for a table of {size}")

    def at(self, condition):
        # bilinear in the table, linear beyond it, as the timer reads it
        def weights(points, value):
            if len(points) == 1:
                return [(0, 1.0)]
            upper = next((number for number, point in enumerate(points) if point >= value), len(points) - 1)
            upper = min(max(upper, 1), len(points) - 1)
            lower = upper - 1
            fraction = (value - points[lower]) / (points[upper] - points[lower])
            return [(lower, 1.0 - fraction), (upper, fraction)]

        if not self.axes:
            return self.values[0]
        parts = [weights(points, condition[axis]) for axis, points in self.axes]
        total = 0.0
        if len(parts) == 1:
            for index, weight in parts[0]:
                total += weight * self.values[index]
        else:
            width = len(self.axes[1][1])
            for first, first_weight in parts[0]:
                for second, second_weight in parts[1]:
                    total += first_weight * second_weight * self.values[first * width + second]
        return total


def read_view(path, corner):
    library = parse_liberty(path)
    if library.args != [f"tic_{corner}"]:
        raise CheckFailed(f"{path}: library {library.args} is not tic_{corner}")
    comment = library.attributes.get("comment", "")
    insertion = re.search(rf"tic at {corner} from \S+ with .*? parasitics, clock insertion delay "
                          r"(\S+) to (\S+) ps, mean (\S+) ps", comment)
    if not insertion:
        raise CheckFailed(f"{path}: the comment states no {corner} insertion delay: {comment!r}")
    if "scripts/timing_views.tcl" not in Path(path).read_text().split("library", 1)[0]:
        raise CheckFailed(f"{path}: the header names no generator")
    templates = {}
    for template in library.find("lu_table_template"):
        axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}")
            if variable:
                axes.append((variable, numbers(template.complex.get(f"index_{number}", []), template.args)))
        templates[template.args[0]] = axes
    cells = [cell for cell in library.find("cell") if cell.args == ["tic"]]
    if len(cells) != 1:
        raise CheckFailed(f"{path}: no single cell tic")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins += bus.find("pin")
    arcs, directions, capacitances, insertion_arcs = {}, {}, {}, set()
    for pin in pins:
        name = pin.args[0]
        directions[name] = pin.attributes.get("direction", "")
        try:
            capacitances[name] = float(pin.attributes.get("capacitance", "0"))
        except ValueError:
            raise CheckFailed(f"{path}: {name} has an unread capacitance {pin.attributes.get('capacitance')!r}")
        labels = set()
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            where = f"{path}: {name} {kind}"
            # the timer keeps only the first of two arcs that nothing tells apart
            label = (kind, timing.attributes.get("related_pin"), timing.attributes.get("when"),
                     timing.attributes.get("sdf_cond"))
            if label in labels:
                raise CheckFailed(f"{where}: a second arc like an earlier one, which the timer would drop")
            labels.add(label)
            if kind not in KNOWN_TYPES:
                raise CheckFailed(f"{where}: an arc of a kind this check does not read")
            if kind.endswith("clock_tree_path"):
                insertion_arcs.add((name, kind))
                continue
            if timing.attributes.get("related_pin") != "clk":
                raise CheckFailed(f"{where}: related to {timing.attributes.get('related_pin')}, not clk")
            for table in timing.groups:
                match = re.fullmatch(r"(rise|fall)_(constraint|transition)|cell_(rise|fall)", table.kind)
                if not match:
                    raise CheckFailed(f"{where}: unread table {table.kind}")
                if match.group(2) == "transition":
                    continue
                rf = match.group(1) or match.group(3)
                key = (name, rf, CHECKS.get(kind, "delay"))
                if key in arcs and kind in CHECKS:
                    raise CheckFailed(f"{where}: a second {table.kind}")
                arcs.setdefault(key, []).append(Table(table, templates, f"{where} {table.kind}"))
    if not arcs:
        raise CheckFailed(f"{path}: no arcs")
    if insertion_arcs != {("clk", "min_clock_tree_path"), ("clk", "max_clock_tree_path")}:
        raise CheckFailed(f"{path}: clk states no minimum and maximum insertion delay ({sorted(insertion_arcs)})")
    return {"arcs": arcs, "directions": directions, "capacitances": capacitances, "mean": float(insertion.group(3)),
            "nominal": {key: float(library.attributes.get(key, "nan")) for key in ("nom_voltage", "nom_temperature")}}


def kit_conditions(path):
    import gzip
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        head = stream.read(20000)
    found = {key: re.search(rf"{key}\s*:\s*([\d.]+)", head) for key in ("nom_voltage", "nom_temperature")}
    if not all(found.values()):
        raise CheckFailed(f"{path} states no nominal voltage or temperature")
    return {key: float(match.group(1)) for key, match in found.items()}


def write_sdc(path):
    kept, dropped = [], set()
    for line in (ROOT / "flow/tic_func.sdc").read_text().splitlines():
        command = re.match(r"\s*(set_driving_cell|set_input_delay|set_output_delay)\s", line)
        if command:
            dropped.add(command.group(1))
            continue
        kept.append(line)
    if dropped != {"set_driving_cell", "set_input_delay", "set_output_delay"}:
        raise CheckFailed(f"flow/tic_func.sdc: expected driving cells and port delays to leave out, found {sorted(dropped)}")
    if re.search(r"set_driving_cell|set_input_delay|set_output_delay", "\n".join(kept)):
        raise CheckFailed("flow/tic_func.sdc sets a driver or port delay that this check can't leave out")
    path.write_text("\n".join(kept) + "\n")


def flat_figures(corner, libraries, odb, spef, sdc, out):
    env = {"TIC_COMPARE_LIBS": " ".join(libraries), "TIC_COMPARE_ODB": str(odb), "TIC_COMPARE_SPEF": str(spef),
           "TIC_COMPARE_SDC": str(sdc),
           "TIC_COMPARE_CONDITIONS": " ".join(f"{name} {clock} {data}" for name, clock, data in CONDITIONS)}
    text, seconds = run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit",
                         str(ROOT / "scripts/compare_views.tcl")], out / f"flat_{corner}.log", env)
    figures, loads, mean, done = {}, {}, None, False
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["flat"] and words[1:2] == ["done"]:
            done = True
        elif words[:1] == ["flat"] and len(words) == 6:
            figures[tuple(words[1:5])] = None if words[5] == "none" else float(words[5])
        elif words[:1] == ["load"] and len(words) == 3:
            loads[words[1]] = float(words[2])
        elif words[:2] == ["insertion", "mean"]:
            mean = float(words[2])
        elif words[:1] in (["flat"], ["load"], ["insertion"]):
            raise CheckFailed(f"unread line in {out / f'flat_{corner}.log'}: {line}")
    if not done or mean is None or not figures:
        raise CheckFailed(f"the {corner} flat session ended early, see {out / f'flat_{corner}.log'}")
    return figures, loads, mean, seconds


def group_of(port):
    prefix = re.match(r"(west|east|up|dac)_", port)
    return prefix.group(1) + "_*" if prefix else re.sub(r"\[\d+\]$", "", port)


def compare(corner, view, flat, loads):
    rows, faults = [], []
    arcs = view["arcs"]
    seen = set()
    # Every signal pin must be compared. A pin that neither the view nor flat timing times, such as
    # a port held by case analysis, would otherwise pass unseen.
    kinds = {"input": ("setup", "hold"), "output": ("max", "min")}
    required = set()
    for port, direction in sorted(view["directions"].items()):
        if port == "clk" or port in SUPPLIES:
            continue
        if direction not in kinds:
            faults.append(f"{corner} {port}: a pin of direction {direction!r}, which this check does not compare")
            continue
        required |= {(port, rf, kind) for rf in ("rise", "fall") for kind in kinds[direction]}
    for (condition, port, rf, kind), figure in sorted(flat.items()):
        key = (port, rf, "delay" if kind in ("max", "min") else kind)
        seen.add(key)
        table = arcs.get(key)
        if figure is None and table is None:
            continue
        required.discard((port, rf, kind))
        if figure is None:
            faults.append(f"{corner} {port} {rf} {kind}: the view has an arc where flat timing has no path")
            continue
        if table is None:
            faults.append(f"{corner} {port} {rf} {kind}: no arc in the view")
            continue
        clock, data = next((clock, data) for name, clock, data in CONDITIONS if name == condition)
        # the timer takes the latest of an output's arcs for setup and the earliest for hold
        if kind in ("max", "min"):
            if port not in loads:
                faults.append(f"{corner} {port}: flat timing gives no load")
                continue
            # A timer looks the table up at the load outside plus the view's own pin capacitance.
            load = loads[port] + view["capacitances"].get(port, 0.0)
            values = [arc.at({"clock": clock, "load": load}) for arc in table]
            value = CHIP_DERATE[kind] * (max(values) if kind == "max" else min(values))
        else:
            value = table[0].at({"clock": clock, "data": data})
        rows.append((corner, condition, port, rf, kind, value, figure, value - figure))
        if abs(value - figure) > LIMIT_PS:
            faults.append(f"{corner} {condition} {port} {rf} {kind}: view {value:.1f} ps, flat {figure:.1f} ps, "
                          f"{value - figure:+.1f} ps")
    for key in sorted(set(arcs) - seen):
        faults.append(f"{corner} {key[0]} {key[1]} {key[2]}: no flat figure for this arc")
    for port, rf, kind in sorted(required):
        faults.append(f"{corner} {port} {rf} {kind}: not compared, as neither the view nor flat timing has it")
    return rows, faults


def summary(rows, corners):
    lines = [f"view minus flat, ps, worst of both conditions (limit {LIMIT_PS:g} ps; setup and hold are "
             "constraints, max and min the clock-to-output with the chip's derate)"]
    header = f"  {'corner':<6} {'group':<12} {'ports':>5} {'figures':>7}" + "".join(
        f" {kind:>7}" for kind in ("setup", "hold", "max", "min")) + "  result"
    lines.append(header)
    for corner in corners:
        own = [row for row in rows if row[0] == corner]
        groups = sorted({group_of(row[2]) for row in own})
        for group in groups + ["all"]:
            members = [row for row in own if group == "all" or group_of(row[2]) == group]
            cells = []
            for kind in ("setup", "hold", "max", "min"):
                differences = [row[7] for row in members if row[4] == kind]
                cells.append(f" {max(differences, key=abs):+7.1f}" if differences else f" {'-':>7}")
            worst = max(abs(row[7]) for row in members)
            lines.append(f"  {corner:<6} {group:<12} {len({row[2] for row in members}):>5} {len(members):>7}"
                         + "".join(cells) + ("  pass" if worst <= LIMIT_PS else "  FAIL"))
    return lines


def read_fault(path):
    spec = dict(line.split(None, 1) for line in path.read_text().splitlines() if line.strip() and not line.startswith("#"))
    for key in ("corner", "pin", "arc", "table", "shift_ps"):
        if key not in spec:
            raise CheckFailed(f"{path} gives no {key}")
    return spec


def move_arc(view, spec, out):
    text = view.read_text()
    pin = re.search(r'pin\("' + re.escape(spec["pin"]) + r'"\)\s*\{', text)
    if not pin:
        raise CheckFailed(f"{view} has no pin {spec['pin']}")
    timing = re.compile(r"timing_type : " + re.escape(spec["arc"]) + r";.*?" + re.escape(spec["table"])
                        + r"\(\w+\) \{.*?values\((.*?)\);", re.S).search(text, pin.end())
    following = re.compile(r"\n    (pin|bus)\(").search(text, pin.end())
    if not timing or (following and timing.start() > following.start()):
        raise CheckFailed(f"{view}: {spec['pin']} has no {spec['arc']} {spec['table']}")
    shift = float(spec["shift_ps"])
    moved = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + shift:.2f}", timing.group(1))
    bad = out / "fault" / view.name
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text(text[:timing.start(1)] + moved + text[timing.end(1):])
    print(f"fault      {spec['pin']} {spec['arc']} {spec['table']} moved by {shift:+g} ps in {bad}")
    return bad


def main():
    parser = argparse.ArgumentParser(description="Every port arc of the views against flat timing of the routed block.")
    parser.add_argument("--views", type=Path, default=Path(os.environ.get("TIC_VIEWS", ROOT / "build/views")))
    parser.add_argument("--odb", type=Path, default=Path(os.environ.get("TIC_VIEW_ODB", RESULTS / "6_final.odb")))
    parser.add_argument("--spef", type=Path, help="default: TIC_VIEW_SPEF, else 6_final.spef beside the database")
    parser.add_argument("--corners", nargs="+", default=list(KIT_LISTS), choices=list(KIT_LISTS))
    parser.add_argument("--fault", type=Path, nargs="+", default=[],
                        help="move one arc of a view as each file says, to see the check fail")
    parser.add_argument("--out", type=Path, default=ROOT / "build/compare_views")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    odb = args.odb.resolve()
    spef = args.spef or Path(os.environ.get("TIC_VIEW_SPEF", "") or odb.with_suffix(".spef"))
    for path, what in ((odb, "database"), (spef, "parasitics")):
        if not path.is_file():
            raise CheckFailed(f"the {what} is missing: {path}")
    paths = {corner: args.views.resolve() / f"tic_{corner}.lib" for corner in args.corners}
    for corner, path in paths.items():
        if not path.is_file():
            raise CheckFailed(f"the {corner} view is missing: {path}")
    for fault in args.fault:
        spec = read_fault(fault)
        if spec["corner"] not in paths:
            raise CheckFailed(f"{fault} moves an arc at {spec['corner']}, which this run leaves out")
        paths[spec["corner"]] = move_arc(paths[spec["corner"]], spec, out)
    print(f"database   {odb}")
    print(f"parasitics {spef}")

    flow = flow_variables([KIT_LISTS[corner] for corner in args.corners] + ["ADDITIONAL_LIBS"], out / "flow")
    views = {}
    for corner, path in paths.items():
        views[corner] = read_view(path, corner)
        expected = kit_conditions(flow[KIT_LISTS[corner]][0])
        if views[corner]["nominal"] != expected:
            raise CheckFailed(f"{path}: conditions {views[corner]['nominal']}, the {corner} libraries {expected}")
        print(f"view {corner}    {path} ({sum(map(len, views[corner]['arcs'].values()))} tables, "
              f"{views[corner]['nominal']['nom_voltage']} V, {views[corner]['nominal']['nom_temperature']} C)")
    sdc = out / "tic_compare_func.sdc"
    write_sdc(sdc)

    def session(corner):
        return flat_figures(corner, flow[KIT_LISTS[corner]] + flow["ADDITIONAL_LIBS"], odb, spef, sdc, out)

    with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        results = dict(zip(args.corners, pool.map(session, args.corners)))

    rows, faults = [], []
    for corner in args.corners:
        figures, loads, mean, seconds = results[corner]
        print(f"flat {corner}    {len(figures)} figures, {seconds:.0f} s; mean insertion {mean:.1f} ps, "
              f"view states {views[corner]['mean']:.1f} ps")
        if abs(mean - views[corner]["mean"]) > LIMIT_PS:
            faults.append(f"{corner}: the view states a mean insertion delay of {views[corner]['mean']:.1f} ps, "
                          f"flat timing gives {mean:.1f} ps")
        corner_rows, corner_faults = compare(corner, views[corner], figures, loads)
        rows += corner_rows
        faults += corner_faults
    if not rows:
        raise CheckFailed("no arc was compared")

    lines = summary(rows, args.corners)
    lines += [f"conditions: {name} with clk slew {clock} ps and data slew {data} ps" for name, clock, data in CONDITIONS]
    lines += [f"  {fault}" for fault in faults[:40]]
    if len(faults) > 40:
        lines.append(f"  and {len(faults) - 40} more")
    if faults:
        verdict = f"COMPARE VIEWS FAIL: {len(faults)} figures"
    else:
        verdict = f"COMPARE VIEWS PASS: {len(rows)} figures of {len(rows) // len(CONDITIONS)} arcs within {LIMIT_PS:g} ps"
    lines.append(verdict)
    print("\n".join(lines))
    (out / "compare_views.txt").write_text("\n".join(lines) + "\n")
    with open(out / "compare_views_arcs.txt", "w") as stream:
        stream.write("corner condition port edge kind view_ps flat_ps difference_ps\n")
        for row in rows:
            stream.write(" ".join(row[:5]) + f" {row[5]:.2f} {row[6]:.2f} {row[7]:+.2f}\n")
    print(f"table in {out / 'compare_views.txt'}, every arc in {out / 'compare_views_arcs.txt'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckFailed, subprocess.CalledProcessError) as error:
        print(f"COMPARE VIEWS FAIL: {error}")
        sys.exit(1)
