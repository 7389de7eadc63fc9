#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
RESULTS = ROOT / "build/flow/results/asap7/tic/base"
KIT_LISTS = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
THREADS = "2"


class CheckFailed(Exception):
    pass


def need(path, what):
    if not Path(path).is_file():
        raise CheckFailed(f"{what} is missing: {path}")
    return Path(path)


def run(command, log, env=None, timeout=3600):
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, text=True,
                                    env={**os.environ, **(env or {})}, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{command[0]} ran past {timeout} s, see {log}")
    text = Path(log).read_text()
    if result.returncode != 0:
        raise CheckFailed(f"{command[0]} stopped with code {result.returncode}, see {log}")
    errors = [line for line in text.splitlines() if re.match(r"\[?ERROR|Error:", line)]
    if errors:
        raise CheckFailed(f"{command[0]} reported errors, see {log}: {errors[0]}")
    return text, time.time() - start


def flow_variables(names, work):
    command = ["make", "-s", "--no-print-directory", "-C", str(FLOW_HOME),
               f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"WORK_HOME={work}", f"TIC_ROOT={ROOT}"]
    command += [f"print-{name}" for name in names]
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS")}
    output = subprocess.run(command, capture_output=True, text=True, env=env, check=True).stdout
    found = {}
    for line in output.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            found[name] = value.split()
    for name in names:
        if not found.get(name):
            raise CheckFailed(f"the flow gives no {name}")
    return found


def newest_database():
    for stem in ("6_final", "5_route", "4_cts", "3_place"):
        if (RESULTS / f"{stem}.odb").is_file():
            return RESULTS / f"{stem}.odb"
    raise CheckFailed(f"no database under {RESULTS}")


def read_lef(path):
    text = need(path, "abstract").read_text()
    macro = re.search(r"^MACRO\s+tic\b(.*?)^END\s+tic\b", text, re.S | re.M)
    if not macro:
        raise CheckFailed(f"{path} holds no MACRO tic")
    body = macro.group(1)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not units or not size:
        raise CheckFailed(f"{path} gives no units or size")
    dbu = int(units.group(1))
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = tuple(round(float(value) * dbu) for value in words[1:5])
                shapes.append((layer, box))
        pins[name] = {"direction": direction.group(1) if direction else "", "shapes": shapes,
                      "use": use.group(1) if use else "SIGNAL"}
    return dbu, (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu)), pins


def read_layout(text):
    layout = {"tracks": {}, "pins": {}}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["dbu"]:
            layout["dbu"] = int(words[1])
        elif words[:1] == ["die"]:
            layout["die"] = tuple(int(value) for value in words[1:5])
        elif words[:1] == ["track"]:
            layer, direction, axis, origin, count, step = words[1:7]
            layout["tracks"].setdefault((layer, axis), []).append((int(origin), int(step), int(count)))
            layout.setdefault("directions", {})[layer] = direction
        elif words[:1] == ["clock_sinks"]:
            layout["clock_sinks"] = int(words[1])
        elif words[:1] == ["pin"]:
            layout["pins"].setdefault(words[1], []).append((words[2], tuple(int(value) for value in words[3:7])))
    for key in ("dbu", "die", "clock_sinks"):
        if key not in layout:
            raise CheckFailed(f"the layout session printed no {key}")
    if not layout["tracks"] or not layout["pins"]:
        raise CheckFailed("the layout session printed no tracks or no pins")
    return layout


def on_track(position, patterns):
    return any(0 <= position - origin <= step * (count - 1) and (position - origin) % step == 0
               for origin, step, count in patterns)


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_pins(lef_path, layout):
    dbu, size, pins = read_lef(lef_path)
    if dbu != layout["dbu"]:
        raise CheckFailed(f"the abstract has {dbu} units a micron, the database {layout['dbu']}")
    x0, y0, x1, y1 = layout["die"]
    width = size[0]
    problems = []
    if (x0, y0) != (0, 0) or size != (x1 - x0, y1 - y0):
        problems.append(f"abstract size {size} against die {layout['die']}")
    for name, pin in pins.items():
        if sorted(pin["shapes"]) != sorted(layout["pins"].get(name, [])):
            problems.append(f"{name}: abstract {pin['shapes']} against database {layout['pins'].get(name)}")

    west = sorted(name for name in pins if name.startswith("west_"))
    east = sorted(name for name in pins if name.startswith("east_"))
    for name in east:
        if "west_" + name[5:] not in pins:
            problems.append(f"{name}: no west partner")
    if not west:
        problems.append("the abstract has no west pins")

    # u_west at x = 0 and u_east at x = width, both unrotated
    buses = {}
    for name in west:
        partner = "east_" + name[5:]
        bus = buses.setdefault(bus_of(name[5:]), {"bits": 0, "layers": set(), "faults": []})
        bus["bits"] += 1
        faults = bus["faults"]
        if partner not in pins:
            faults.append(f"{name}: no partner")
            continue
        if pins[name]["direction"] != "INPUT" or pins[partner]["direction"] != "OUTPUT":
            faults.append(f"{name}: directions {pins[name]['direction']} and {pins[partner]['direction']}")
        if len(pins[name]["shapes"]) != 1 or len(pins[partner]["shapes"]) != 1:
            faults.append(f"{name}: {len(pins[name]['shapes'])} and {len(pins[partner]['shapes'])} shapes")
            continue
        capture_layer, capture = pins[name]["shapes"][0]
        launch_layer, launch = pins[partner]["shapes"][0]
        capture = (capture[0] + width, capture[1], capture[2] + width, capture[3])
        bus["layers"].add(capture_layer)
        if capture_layer != launch_layer:
            faults.append(f"{name}: layer {capture_layer} against {launch_layer}")
        if (capture[1], capture[3]) != (launch[1], launch[3]):
            faults.append(f"{name}: y {capture[1]}..{capture[3]} against {launch[1]}..{launch[3]}")
        if launch[2] != width or capture[0] != width:
            faults.append(f"{name}: edges at x {launch[2]} and {capture[0]}, joint at {width}")
        direction = layout.get("directions", {}).get(capture_layer)
        x_low, y_low, x_high, y_high = pins[name]["shapes"][0][1]
        axis, twice = ("y", y_low + y_high) if direction == "HORIZONTAL" else ("x", x_low + x_high)
        patterns = layout["tracks"].get((capture_layer, axis))
        if twice % 2 or not patterns or not on_track(twice // 2, patterns):
            faults.append(f"{name}: centre {axis} {twice / 2:g} is on no {capture_layer} track")

    print("pins across the joint (u_west east_* against u_east west_*)")
    print(f"  {'bus':<12} {'bits':>4}  {'layer':<6} result")
    for bus, entry in sorted(buses.items()):
        verdict = "match" if not entry["faults"] else f"{len(entry['faults'])} mismatched"
        print(f"  {bus:<12} {entry['bits']:>4}  {','.join(sorted(entry['layers'])):<6} {verdict}")
        for fault in entry["faults"]:
            print(f"    {fault}")
    for problem in problems:
        print(f"  {problem}")
    problems += [fault for entry in buses.values() for fault in entry["faults"]]
    return pins, problems


def write_pair(pins, path):
    ports = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"direction": pin["direction"], "indices": []})
        if index is not None:
            entry["indices"].append(index)

    def width(base):
        indices = ports[base]["indices"]
        return f"[{max(indices)}:{min(indices)}] " if indices else ""

    declarations = ["input clk;"]
    connections = {"u_west": [".clk(clk)"], "u_east": [".clk(clk)"]}
    for base in sorted(ports):
        if base == "clk":
            continue
        if base.startswith("east_"):
            joint = "joint_" + base[5:]
            declarations.append(f"wire {width(base)}{joint};")
            connections["u_west"].append(f".{base}({joint})")
            connections["u_east"].append(f".west_{base[5:]}({joint})")
            declarations.append(f"output {width(base)}{base};")
            connections["u_east"].append(f".{base}({base})")
        elif base.startswith("west_"):
            declarations.append(f"input {width(base)}{base};")
            connections["u_west"].append(f".{base}({base})")
        else:
            kind = "input" if ports[base]["direction"] == "INPUT" else "output"
            for instance in ("u_west", "u_east"):
                declarations.append(f"{kind} {width(base)}{instance}_{base};")
                connections[instance].append(f".{base}({instance}_{base})")
    names = ["clk"] + [line.split()[-1].rstrip(";") for line in declarations[1:] if not line.startswith("wire")]
    lines = [f"module tic_pair ({', '.join(names)});"] + [f"  {line}" for line in declarations]
    for instance in ("u_west", "u_east"):
        lines.append(f"  tic {instance} (")
        lines.append(",\n".join(f"    {connection}" for connection in connections[instance]))
        lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_port_nets(spef_path, wanted):
    header, names, nets = [], {}, {}
    section, current = None, None
    with open(spef_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = keyword
            elif keyword == "*D_NET":
                section = keyword
                name = resolve(words[1], names)
                current = nets.setdefault(name, []) if name in wanted else None
            elif section is None:
                header.append('*DESIGN "tic_pair"' if keyword == "*DESIGN" else line.rstrip("\n"))
            elif section == "*NAME_MAP":
                names[keyword] = words[1]
            elif current is not None:
                if keyword == "*END":
                    current = None
                else:
                    current.append([resolve(word, names) for word in words])
    return header, nets


def resolve(token, names):
    if not names or not token.startswith("*"):
        return token
    head, colon, tail = token.partition(":")
    return names.get(head, head) + colon + tail


def merge_nets(top, sides):
    # number each side's internal nodes apart, then join both sides where their ports were
    shifts, offset = [], 0
    for instance, net, body in sides:
        shifts.append(offset)
        indices = [int(word.rpartition(":")[2]) for entry in body for word in entry
                   if word.rpartition(":")[0] == net and word.rpartition(":")[2].isdigit()]
        offset += max(indices, default=0) + 1
    junction = "clk" if top == "clk" else f"{top}:{offset}"

    connections, caps, resistors, total = [], [], [], 0.0
    for (instance, net, body), shift in zip(sides, shifts):
        def rename(node):
            owner, _, index = node.rpartition(":")
            if node == net:
                return junction
            if owner == net and index.isdigit():
                return f"{top}:{int(index) + shift}"
            # the block's names are flat, so a divider inside them must not read as hierarchy
            return f"{instance}/" + re.sub(r"(?<!\\)/", r"\\/", node)

        own = {net} | {entry[1] for entry in body if entry[0] in ("*I", "*P")}
        section = None
        for entry in body:
            if entry[0] in ("*CONN", "*CAP", "*RES"):
                section = entry[0]
            elif section == "*CONN" and entry[0] == "*I":
                connections.append(" ".join(["*I", rename(entry[1])] + entry[2:]))
            elif section == "*CAP":
                # coupling goes to ground on this net's node, as read_spef does by default
                nodes = entry[1:-1]
                node = next(node for node in nodes if node in own or node.rpartition(":")[0] == net)
                caps.append(f"{rename(node)} {entry[-1]}")
                total += float(entry[-1])
            elif section == "*RES":
                resistors.append(" ".join([rename(entry[1]), rename(entry[2]), entry[3]]))

    lines = [f"*D_NET {top} {total:g}", "*CONN"]
    lines += ["*P clk I"] if top == "clk" else []
    lines += connections + ["*CAP"]
    lines += [f"{number} {cap}" for number, cap in enumerate(caps, 1)]
    lines += ["*RES"] + [f"{number} {resistor}" for number, resistor in enumerate(resistors, 1)]
    return lines + ["*END", ""]


def write_joint_spef(spef, pins, path):
    launch = sorted(name for name in pins if name.startswith("east_"))
    pairs = [(name, "west_" + name[5:], "joint_" + name[5:]) for name in launch] + [("clk", "clk", "clk")]
    header, nets = read_port_nets(spef, {net for pair in pairs for net in pair[:2]})
    lines = header + ["", "*PORTS", "clk I", ""]
    for west_net, east_net, top in pairs:
        for net in (west_net, east_net):
            if net not in nets:
                raise CheckFailed(f"{spef} has no net {net}")
        lines += merge_nets(top, [("u_west", west_net, nets[west_net]), ("u_east", east_net, nets[east_net])])
    path.write_text("\n".join(lines))


def rename_nets(spef_path, renamed, path):
    # nets that are renamed, by their name map entry when there is one
    with open(spef_path) as stream:
        net_ids = {line.split()[1] for line in stream if line.startswith("*D_NET")}
    node = re.compile(r"(?<![\w/\\])(" + "|".join(re.escape(name) for name in renamed) + r")(?=:\d+(\s|$)|\s|$)")
    section = None
    with open(spef_path) as source, open(path, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] in (["*NAME_MAP"], ["*PORTS"], ["*D_NET"]):
                section = words[0]
            if section == "*NAME_MAP" and len(words) == 2 and words[0] in net_ids and words[1] in renamed:
                line = f"{words[0]} {renamed[words[1]]}\n"
            elif section == "*D_NET":
                line = node.sub(lambda match: renamed[match.group(1)], line)
            target.write(line)


def time_joint(corner, kind, libraries, netlists, spefs, tree_built, out, bits):
    log = out / f"{kind}_{corner}.log"
    spef, joint_spef = spefs or ("", "")
    env = {"TIC_PAIR_LIBS": " ".join(str(path) for path in libraries),
           "TIC_PAIR_VERILOG": " ".join(str(path) for path in netlists),
           "TIC_PAIR_SPEF": str(spef), "TIC_PAIR_JOINT_SPEF": str(joint_spef),
           "TIC_PAIR_TREE_BUILT": "1" if tree_built else "0"}
    text, seconds = run(["sta", "-no_init", "-no_splash", "-threads", THREADS, "-exit",
                         str(ROOT / "scripts/abutment_timing.tcl")], log, env)
    unread = [line for line in text.splitlines() if line.startswith("Warning") and ".spef" in line]
    if unread:
        raise CheckFailed(f"{kind} {corner}: {len(unread)} parasitics warnings in {log}: {unread[0]}")
    slacks = {"setup": {}, "hold": {}}
    for line in text.splitlines():
        words = line.split()
        if words[:1] != ["joint"]:
            continue
        if len(words) == 5 and words[4] == "none":
            raise CheckFailed(f"{kind} {corner}: no {words[1]} path from {words[2]} to {words[3]}")
        if len(words) != 6 or words[1] not in slacks:
            raise CheckFailed(f"unread line in {log}: {line}")
        if not words[5].startswith("u_west/"):
            raise CheckFailed(f"{kind} {corner}: the {words[1]} path to {words[3]} starts outside u_west")
        slacks[words[1]][words[2]] = float(words[4])
    for check in slacks:
        if len(slacks[check]) != bits:
            raise CheckFailed(f"{kind} {corner}: {len(slacks[check])} {check} paths read from {log}, {bits} bits expected")
    return slacks, seconds


def view_source(path):
    comment = re.search(r'comment\s*:\s*"tic at \w+ from (\S+) with (.*?) parasitics, (.*?)";', path.read_text())
    if not comment:
        raise CheckFailed(f"{path} does not say where it came from")
    return comment.groups()


def print_table(title, results, kind):
    print(title)
    corners = list(KIT_LISTS)
    print(f"  {'bus':<12}" + "".join(f" {corner + ' ' + check:>10}" for corner in corners for check in ("setup", "hold")))
    buses = sorted({bus_of(launch[len("u_west/east_"):]) for launch in results[kind, corners[0]]["setup"]})
    for bus in buses + ["worst"]:
        line = f"  {bus:<12}"
        for corner in corners:
            for check in ("setup", "hold"):
                slacks = [slack for launch, slack in results[kind, corner][check].items()
                          if bus == "worst" or bus_of(launch[len("u_west/east_"):]) == bus]
                line += f" {min(slacks):10.1f}"
        print(line)


def main():
    parser = argparse.ArgumentParser(description="Two abutted tic instances: pins and timing across the joint.")
    parser.add_argument("--views", type=Path, default=ROOT / "build/views", help="folder of tic_SS.lib, tic_FF.lib, tic.lef")
    parser.add_argument("--lef", type=Path, help="abstract (default: VIEWS/tic.lef)")
    parser.add_argument("--odb", type=Path, help="database of the views (default: the newest stage)")
    parser.add_argument("--spef", type=Path, help="its parasitics (default: 6_final.spef beside 6_final.odb, "
                        "else estimated from placement)")
    parser.add_argument("--out", type=Path, default=ROOT / "build/abutment")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    odb = need((args.odb or newest_database()).resolve(), "database")
    lef = need((args.lef or args.views / "tic.lef").resolve(), "abstract")
    views = {corner: need(args.views.resolve() / f"tic_{corner}.lib", f"{corner} view") for corner in KIT_LISTS}
    spef = args.spef
    if spef is None and odb.name == "6_final.odb" and odb.with_suffix(".spef").is_file():
        spef = odb.with_suffix(".spef")
    if spef is not None:
        spef = need(spef.resolve(), "parasitics")
    print(f"database   {odb}")
    print(f"abstract   {lef}")
    for corner, path in views.items():
        source, parasitics, insertion = view_source(path)
        print(f"view {corner}    {path} ({source}, {parasitics}, {insertion})")
        expected = (odb.name, spef.name if spef else "placement estimate")
        if (source, parasitics) != expected:
            raise CheckFailed(f"the {corner} view comes from {source} with {parasitics}, not from {' with '.join(expected)}")
    failed = []

    # outline, tracks, pins, netlist and parasitics from the database
    flow = flow_variables(["WC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES", "ADDITIONAL_LIBS"], out / "flow")
    netlist = out / "tic.v"
    env = {"TIC_PAIR_ODB": str(odb), "TIC_PAIR_NETLIST": str(netlist),
           "TIC_PAIR_SPEF_OUT": "" if spef else str(out / "tic.spef"),
           "TIC_PAIR_SET_RC": str(FLOW_HOME / "platforms/asap7/setRC.tcl"),
           "TIC_PAIR_LIBS": " ".join(flow["WC_NLDM_LIB_FILES"] + flow["ADDITIONAL_LIBS"])}
    text, seconds = run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit",
                         str(ROOT / "scripts/abutment_layout.tcl")], out / "layout.log", env)
    if spef is None:
        spef = need(out / "tic.spef", "parasitics")
        print(f"parasitics {spef} (estimated from placement)")
    else:
        print(f"parasitics {spef}")
    layout = read_layout(text)
    renamed = dict(line.split()[1:3] for line in text.splitlines() if line.startswith("renamed "))
    if renamed:
        print(f"renamed    {len(renamed)} nets named like instances, in the netlist and a copy of the parasitics")
        rename_nets(spef, renamed, out / "tic_renamed.spef")
        spef = out / "tic_renamed.spef"
    tree_built = layout["clock_sinks"] < 100
    print(f"netlist    {netlist}, layout session {seconds:.0f} s")
    print("clock      " + ("propagated" if tree_built else "ideal in the flat run, since the database has no tree"))

    # pins across the joint
    pins, problems = check_pins(lef, layout)
    if problems:
        failed.append(f"{len(problems)} pin faults")
    bits = sum(1 for name in pins if name.startswith("east_"))
    pair = out / "tic_pair.v"
    write_pair(pins, pair)
    joint_spef = out / "joint.spef"
    write_joint_spef(spef, pins, joint_spef)

    # timing through the views, then flat
    results, seconds = {}, {}
    for corner, kit_list in KIT_LISTS.items():
        results["views", corner], seconds["views", corner] = time_joint(
            corner, "views", [views[corner]], [pair], None, tree_built, out, bits)
        results["flat", corner], seconds["flat", corner] = time_joint(
            corner, "flat", flow[kit_list] + flow["ADDITIONAL_LIBS"], [netlist, pair], (spef, joint_spef),
            tree_built, out, bits)
    print_table(f"worst slack across the joint through the views, ps ({bits} bits)", results, "views")
    print_table("worst slack across the joint flat, ps", results, "flat")

    print("flat against views, ps")
    print(f"  {'corner':<6} {'check':<6} {'views':>8} {'flat':>8} {'flat-views':>10} {'by bit':>10} {'seconds':>8}")
    for corner in KIT_LISTS:
        for check in ("setup", "hold"):
            view_slacks = results["views", corner][check]
            flat_slacks = results["flat", corner][check]
            worst_view, worst_flat = min(view_slacks.values()), min(flat_slacks.values())
            spread = min(flat_slacks[launch] - view_slacks[launch] for launch in view_slacks)
            print(f"  {corner:<6} {check:<6} {worst_view:8.1f} {worst_flat:8.1f} {worst_flat - worst_view:10.1f} "
                  f"{spread:10.1f} {seconds['views', corner] + seconds['flat', corner]:8.0f}")
            for kind, slack in (("views", worst_view), ("flat", worst_flat)):
                if slack < 0:
                    failed.append(f"{kind} {check} at {corner} is {slack:.1f} ps")

    with open(out / "joint_slack.txt", "w") as stream:
        stream.write("kind corner check launch slack_ps\n")
        for (kind, corner), slacks in sorted(results.items()):
            for check in ("setup", "hold"):
                for launch, slack in sorted(slacks[check].items()):
                    stream.write(f"{kind} {corner} {check} {launch} {slack:.2f}\n")
    print(f"every path in {out / 'joint_slack.txt'}")

    if failed:
        print("ABUTMENT FAIL: " + "; ".join(failed))
        return 1
    print("ABUTMENT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckFailed, subprocess.CalledProcessError) as error:
        print(f"ABUTMENT FAIL: {error}")
        sys.exit(1)
