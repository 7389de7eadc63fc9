#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import math
import importlib.util
import os
import re
import subprocess
import sys
import time
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

UNITS = [
    "tic", "tic_tx", "tic_diff", "tic_lane", "tic_obs_port", "tic_packet_port",
    "tic_registers", "tic_fft", "tic_power", "tic_classifier", "tic_update",
    "tic_reset", "tic_sram_2p", "tic_sram_1p", "tic_clock_gate",
]
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}
TT_LIBS = ["asap7sc7p5t_{kind}_{flavour}_TT_nldm_*.lib.gz".format(kind=kind, flavour=flavour)
           for flavour in ("RVT", "LVT", "SLVT") for kind in ("AO", "INVBUF", "OA", "SIMPLE")] + \
          ["asap7sc7p5t_SEQ_{flavour}_TT_nldm_*.lib".format(flavour=flavour) for flavour in ("RVT", "LVT", "SLVT")]
SS_LIBS = [name.replace("_TT_", "_SS_") for name in TT_LIBS]
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_128x64", "fakeram7_256x32"]

# cells that the flow adds after synthesis, by the name the repair gives them
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(place|wire|load_slew|rebuffer|split|clone|input|output|max_cap|max_length)\d+$|^scan_(in|out)_buffer_\d+$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FAR_NAMES = {"functional": "other pins", "memory": "SRAM inputs", "scan": "scan inputs", "port": "ports",
             "mixed": "pins of several kinds"}


def fail(message):
    print(f"breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"no file at {path}")
    return Path(path)


def base_name(module):
    name = module.lstrip("\\")
    name = re.sub(r"^\$paramod(\$[0-9a-f]+)?\\", "", name)
    return name.split("\\")[0]


def unescape(name):
    return name.strip().lstrip("\\").strip()


def split_path(name):
    return [re.sub(r"\\(.)", r"\1", part) for part in re.split(r"(?<!\\)/", name)]


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_netlist(path):
    modules = {}
    current = None
    pending = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"module\s+(\\\S+|[\w$]+)", line).group(1)
            modules[current] = {"cells": [], "children": []}
            continue
        if words[0] == "endmodule":
            current = None
            continue
        if not current or words[0] in KEYWORDS or line.startswith(" " * 4) or words[0].startswith("(*"):
            continue
        match = re.match(r"^\s{2}(\\\S+|[\w$]+)\s+(\\\S+\s|[\w$.\[\]]+)\s*\(", line)
        if match:
            modules[current]["cells"].append((match.group(1), unescape(match.group(2))))
    for body in modules.values():
        kept = []
        for kind, name in body["cells"]:
            if kind in modules:
                body["children"].append((kind, name))
            else:
                kept.append((kind, name))
        body["cells"] = kept
    return modules


def flatten(modules):
    top = next(name for name in modules if base_name(name) == "tic")
    leaves = []
    paths = {}

    def walk(module, path, unit):
        name = base_name(module)
        if name in UNITS:
            unit = name
        paths[path] = (unit, name, module)
        for kind, instance in modules[module]["cells"]:
            leaves.append({"path": path, "leaf": instance, "master": kind, "unit": unit})
        for kind, instance in modules[module]["children"]:
            walk(kind, path + (instance,), unit)

    walk(top, (), "tic")
    return leaves, paths


def fft_part(path, leaf):
    if len(path) < 2 or path[0] != "u_fft":
        return "control"
    child = path[1]
    twiddle = re.match(r"u_twiddle(\d)$", child)
    if twiddle:
        return f"u_twiddle{twiddle.group(1)} table" if len(path) > 2 and path[2] == "u_table" else \
            f"u_twiddle{twiddle.group(1)} multiplier"
    stage = re.match(r"u_stage(\d)$", child)
    if stage:
        number = int(stage.group(1))
        if len(path) > 2 and path[2] == "u_butterfly":
            return f"u_stage{number} butterfly"
        return f"u_stage{number} memory stage" if number <= 2 else f"u_stage{number} delay line"
    return "control"


FFT_PARTS = [f"u_twiddle{k} {part}" for k in (1, 2, 3) for part in ("table", "multiplier")] + \
    [f"u_stage{n} butterfly" for n in range(1, 9)] + \
    [f"u_stage{n} memory stage" for n in (1, 2)] + \
    [f"u_stage{n} delay line" for n in range(3, 9)] + ["control"]


def twiddle_piece(path, leaf, master):
    if len(path) > 2 and path[2] == "u_table":
        return "table"
    if len(path) > 2 and path[2].startswith("u_carry_save"):
        return "compressor trees"
    if FLOP.match(master):
        return "registers"
    return "digits, rows and final adder"


def full_twiddle_table(words, pieces, piece_area, sections):
    def twiddle(exponent, points):
        real = math.floor(2048 * math.cos(2 * math.pi * exponent / points) + 0.5)
        imaginary = math.floor(-2048 * math.sin(2 * math.pi * exponent / points) + 0.5)
        return min(max(real, -2048), 2047), min(max(imaginary, -2048), 2047)

    def folded(exponent, points):
        # the first eighth of the circle, then a swap and the quadrant's rotation by -j
        quarter = points // 4
        quadrant, rest = divmod(exponent % points, quarter)
        if rest > points // 8:
            real, imaginary = twiddle(quarter - rest, points)
            real, imaginary = -imaginary, -real
        else:
            real, imaginary = twiddle(rest, points)
        for _ in range(quadrant):
            real, imaginary = imaginary, -real
        return real, imaginary

    rows = []
    for points in (256, 64, 16):
        used = sorted({n * (u + 2 * w) for n in range(points // 4) for u in (0, 1) for w in (0, 1)})
        table_words = set(words[points].values())
        expected = {(((twiddle(e, points)[0] & 0xFFF) << 12) | (twiddle(e, points)[1] & 0xFFF)) for e in used}
        if table_words != expected:
            fail(f"the {points}-point twiddle table holds other words than the specification's twiddles")
        base = sorted({min(e % (points // 4), points // 4 - e % (points // 4)) for e in used})
        exceptions = [e for e in used if folded(e, points) != twiddle(e, points)]
        twiddle_name = {256: "u_twiddle1", 64: "u_twiddle2", 16: "u_twiddle3"}[points]
        rows.append([twiddle_name, points, len(words[points]), len(table_words), len(base),
                     ", ".join(f"e = {e}: {twiddle(e, points)} against {folded(e, points)}" for e in exceptions) or "none",
                     f"{number(pieces[(twiddle_name, 'table')]['cells'])} ({area(piece_area[(twiddle_name, 'table')])})"])
    sections.append(table(
        "Twiddle tables", ["Instance", "Points", "Entries", "Distinct words", "Exponents in the first eighth",
                           "Folded entries that differ", "Cells (um²) at synthesis"], rows,
        "Entries are indexed by position. The first eighth holds the exponents 0 to N/8 from which every used "
        "twiddle follows by a swap of its parts and a rotation by -j. The last column but one lists the used "
        "exponents whose twiddle such a fold would not give exactly, because of the limit at 2047."))


def twiddle_table(rtl, pieces, piece_area, sections):
    """The folded tables: the file must be what scripts/gen_twiddles.py writes, whose check unfolds every
    position and compares it with the specification's twiddle."""
    path = next((path for path in rtl if path.name == "tic_fft_twiddles.v"), None)
    if path is None:
        fail("tic_fft_twiddles.v is not among the RTL files")
    generator_path = Path(__file__).resolve().parent / "gen_twiddles.py"
    spec = importlib.util.spec_from_file_location("gen_twiddles", need(generator_path))
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    tables = {}
    for size in generator.SIZES:
        positions = [generator.fold(generator.exponent(position, size), size) for position in range(size)]
        tables[size] = (generator.entries(size), positions)
    failures = generator.check(tables)
    if failures:
        fail(f"{len(failures)} folded twiddles differ from the specification, first: {failures[0]}")
    if generator.verilog(tables) != path.read_text():
        fail(f"{path} is not what scripts/gen_twiddles.py writes")
    rows = []
    for points in (256, 64, 16):
        twiddle_name = {256: "u_twiddle1", 64: "u_twiddle2", 16: "u_twiddle3"}[points]
        rows.append([twiddle_name, points, len(tables[points][0]),
                     f"{number(pieces[(twiddle_name, 'table')]['cells'])} ({area(piece_area[(twiddle_name, 'table')])})"])
    sections.append(table(
        "Twiddle tables", ["Instance", "Points", "Entries", "Cells (um²) at synthesis"], rows,
        "The tables are folded: each holds the first octant's entries as radix-4 digits, and a position gives an "
        "entry, a swap and two negations. The breakdown unfolds every position with scripts/gen_twiddles.py, "
        "compares it with the specification's twiddle, and holds tic_fft_twiddles.v equal to what that script "
        "writes."))


def run(command, env, log):
    with open(log, "w") as output:
        return subprocess.Popen(command, env=env, stdout=output, stderr=subprocess.STDOUT)


def table(title, header, rows, note=None):
    lines = [title, "~" * len(title), ""]
    if note:
        lines += [textwrap.fill(note, width=120, break_on_hyphens=False, break_long_words=False), ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + (str(row[0]) if str(row[0]) else " "))
        for value in row[1:]:
            lines.append("     - " + (str(value) if str(value) != "" else " "))
    lines.append("")
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def milliwatt(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    # inputs
    netlist = need(args.netlist)
    odb = need(args.odb)
    spef = need(args.spef)
    sdc = need(args.sdc)
    signoff = Path(args.signoff)
    ports = need(signoff / "power" / "ports.sdc")
    activity = need(signoff / "activity" / "activity.tcl")
    report = need(signoff / "report.json")
    limits = need(args.limits)
    rtl = [need(path) for path in args.rtl]
    lib_dir = Path(args.platform) / "lib" / "NLDM"
    tt_libs = []
    ss_libs = []
    for pattern in TT_LIBS:
        found = sorted(lib_dir.glob(pattern))
        if len(found) != 1:
            fail(f"{len(found)} files match {lib_dir / pattern}")
        tt_libs += found
    for pattern in SS_LIBS:
        found = sorted(lib_dir.glob(pattern))
        if len(found) != 1:
            fail(f"{len(found)} files match {lib_dir / pattern}")
        ss_libs += found
    macro_libs = sorted((signoff / "power").glob("macro*.lib"))
    if len(macro_libs) != len(MACROS):
        fail(f"{len(macro_libs)} memory views under {signoff / 'power'}, {len(MACROS)} expected")
    ss_macro_libs = [need(lib_dir / f"{macro}.lib") for macro in MACROS]
    allowance = tomllib.load(open(limits, "rb")).get("power", {}).get("macro_mw", {})
    recorded = json.load(open(report))
    signoff_mw = recorded["figures"].get("power_mw")
    if signoff_mw is None:
        fail(f"{report} holds no power_mw")
    recorded_odb = [value for key, value in recorded.get("inputs", {}).items() if Path(key).name == odb.name]
    if not recorded_odb:
        fail(f"{report} names no {odb.name} among its inputs")
    digest = hashlib.sha256()
    with open(odb, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    if recorded_odb[0] != digest.hexdigest():
        fail(f"the sign-off run in {signoff} judged another {odb.name} (sha256 {recorded_odb[0][:12]}, "
             f"this one {digest.hexdigest()[:12]}), so its activity does not fit this design")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # enables from the RTL, then power at TT and setup slack at SS side by side
    enables = out / "enables.ys"
    enables.write_text("\n".join([
        "read_verilog -sv " + " ".join(str(path) for path in rtl),
        "hierarchy -top tic", "proc", "opt_clean", "opt_dff", "opt_clean",
        f"tee -q -o {out / 'enables.txt'} dump t:$dffe t:$sdffe t:$sdffce t:$adffe t:$aldffe t:$dffsre", ""]))
    if run(["yosys", "-q", str(enables)], dict(os.environ), out / "enables.log").wait() != 0:
        fail(f"Yosys failed on the RTL, see {out / 'enables.log'}")
    threads = max(1, args.threads // 2)
    script = Path(__file__).with_name("breakdown.tcl")
    common = dict(os.environ, TIC_BREAKDOWN_ODB=str(odb), TIC_BREAKDOWN_SPEF=str(spef), TIC_BREAKDOWN_OUT=str(out))
    power_env = dict(common, TIC_BREAKDOWN_STEP="power", TIC_BREAKDOWN_PORTS=str(ports),
                     TIC_BREAKDOWN_ACTIVITY=str(activity),
                     TIC_BREAKDOWN_LIBS=" ".join(str(lib) for lib in tt_libs + macro_libs))
    timing_env = dict(common, TIC_BREAKDOWN_STEP="timing", TIC_BREAKDOWN_SDC=str(sdc),
                      TIC_BREAKDOWN_LIBS=" ".join(str(lib) for lib in ss_libs + ss_macro_libs))
    timing_env.pop("TIC_FREE_SCAN_EN", None)
    openroad = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    sessions = {
        "power": run(openroad, power_env, out / "power.log"),
        "timing": run(openroad, timing_env, out / "timing.log"),
    }

    # synthesis
    areas = liberty_areas(tt_libs + macro_libs)
    modules = read_netlist(netlist)
    leaves, paths = flatten(modules)
    synth_names = set()
    for cell in leaves:
        if cell["master"] not in areas:
            fail(f"{cell['master']} of {'/'.join(cell['path'] + (cell['leaf'],))} has no Liberty area")
        synth_names.add(cell["path"] + (cell["leaf"],))

    codes = {name: process.wait() for name, process in sessions.items()}
    for name, code in codes.items():
        if code != 0:
            fail(f"the {name} session failed, see {out / (name + '.log')}")
    for line in open(out / "power.log"):
        if line.startswith("breakdown:"):
            print(line.rstrip())
    missing = [line for line in open(out / "unannotated.txt") if line.strip()]
    if missing:
        fail(f"{len(missing)} pins have no workload activity, among them {missing[0].strip()}")

    # placed and routed cells
    placed = []
    with open(out / "cells.tsv") as text:
        next(text)
        for line in text:
            name, master, kind, lef_area, role, branch, internal, switching, leakage = line.rstrip("\n").split("\t")
            placed.append({"name": name, "parts": tuple(split_path(name)), "master": master, "type": kind,
                           "lef_area": float(lef_area), "role": role, "branch": branch,
                           "power": (float(internal), float(switching), float(leakage))})
    buffers = {}
    with open(out / "buffers.tsv") as text:
        next(text)
        for line in text:
            name, driver, loads = line.rstrip("\n").split("\t")
            pins = []
            for load in loads.split(" | "):
                if load.startswith("port "):
                    pins.append(("port", load[5:]))
                elif load:
                    pins.append(tuple(load.rsplit(" ", 1)))
            buffers[name] = {"driver": driver, "loads": pins}
    by_name = {cell["name"]: cell for cell in placed}
    for cell in placed:
        cell["clock_w"] = 0.0
    with open(out / "registers.tsv") as text:
        next(text)
        for line in text:
            name, clock_w = line.rstrip("\n").split("\t")
            by_name[name]["clock_w"] = float(clock_w)

    def path_unit(parts):
        path = tuple(parts[:-1])
        while path not in paths:
            path = path[:-1]
        return paths[path][0]

    def is_flow_buffer(cell):
        leaf = cell["parts"][-1]
        return cell["role"] == "" and cell["parts"] not in synth_names and (HOLD.match(leaf) or REPAIR.match(leaf))

    def served(name, seen=()):
        # pins at the end of a buffer's chain of flow buffers, as (instance, pin) or ("port", name)
        if name in seen:
            fail(f"the buffers at {name} form a loop")
        cell = by_name[name]
        if name not in buffers:
            fail(f"{name} ({cell['master']}) is a flow buffer with no connection record")
        ends = []
        for load, pin in buffers[name]["loads"]:
            if load != "port" and is_flow_buffer(by_name[load]):
                ends += served(load, seen + (name,))
            else:
                ends.append((load, pin))
        return ends

    def end_class(end):
        load, pin = end
        if load == "port":
            return "port"
        cell = by_name[load]
        if cell["type"] == "BLOCK":
            return "memory"
        if cell["master"].startswith("SDFH") and pin == "SI":
            return "scan"
        return "functional"

    def driven_from(name, seen):
        driver = buffers[name]["driver"]
        if driver == "" or driver.startswith("port "):
            return []
        if is_flow_buffer(by_name[driver]):
            if driver in seen:
                fail(f"the buffers at {driver} form a loop")
            return driven_from(driver, seen + (driver,))
        return [driver]

    def source_port(name):
        seen = set()
        while name not in seen:
            seen.add(name)
            driver = buffers[name]["driver"]
            if driver.startswith("port "):
                return driver[5:]
            if driver == "" or not is_flow_buffer(by_name[driver]):
                return None
            name = driver
        fail(f"the buffers at {name} form a loop")

    # attribution
    for cell in placed:
        cell["unit"] = path_unit(cell["parts"])
        cell["part"] = fft_part(cell["parts"][:-1], cell["parts"][-1]) if cell["parts"][0] == "u_fft" else None
        cell["buffer"] = ""
    for cell in placed:
        leaf = cell["parts"][-1]
        if cell["type"] in ("CORE_SPACER",):
            cell["kind"] = "decap" if cell["master"].startswith("DECAP") else "fill"
        elif cell["type"] == "CORE_WELLTAP":
            cell["kind"] = "tap"
        elif cell["type"] == "BLOCK":
            cell["kind"] = "memory"
        elif cell["type"] in ("CORE_TIEHIGH", "CORE_TIELOW"):
            cell["kind"] = "tie"
        elif cell["role"] == "clock":
            cell["kind"] = "clock"
        elif cell["parts"] in synth_names:
            cell["kind"] = "logic"
        elif HOLD.match(leaf) or REPAIR.match(leaf):
            cell["kind"] = "logic"
            cell["buffer"] = "hold" if HOLD.match(leaf) else "repair"
            if source_port(cell["name"]) == "scan_en":
                cell["unit"] = "scan enable tree"
                cell["ends"] = []
            else:
                ends = served(cell["name"])
                if not ends:
                    fail(f"{cell['name']} ({cell['master']}) serves no cell")
                cells = [load for load, pin in ends if load != "port"] or driven_from(cell["name"], (cell["name"],))
                if not cells:
                    fail(f"{cell['name']} ({cell['master']}) drives ports that no cell drives")
                units = Counter(path_unit(by_name[load]["parts"]) for load in cells)
                parts = Counter(by_name[load]["part"] for load in cells if by_name[load]["part"])
                cell["unit"] = units.most_common(1)[0][0]
                cell["shared"] = len(units) > 1
                cell["ends"] = ends
                if cell["unit"] == "tic_fft" and parts:
                    cell["part"] = parts.most_common(1)[0][0]
        else:
            fail(f"cannot attribute {cell['name']} ({cell['master']}): not in the synthesis netlist, "
                 "not a clock, tie or physical cell, and not named as a repair buffer")
        if cell["kind"] not in ("fill", "decap", "tap") and cell["master"] not in areas:
            fail(f"{cell['master']} of {cell['name']} has no Liberty area")
        cell["area"] = areas.get(cell["master"], cell["lef_area"])

    # synthesis by unit
    synth_units = {unit: Counter() for unit in UNITS}
    instance_count = Counter(unit for unit, name, module in paths.values() if name == unit)
    synth_area = Counter()
    for cell in leaves:
        unit = cell["unit"]
        if MACRO.match(cell["master"]):
            synth_units[unit]["macros"] += 1
            continue
        synth_units[unit]["cells"] += 1
        synth_area[unit] += areas[cell["master"]]
        synth_units[unit]["flops"] += 1 if FLOP.match(cell["master"]) else 0
        synth_units[unit]["ties"] += 1 if cell["master"].startswith("TIE") else 0
    rows = []
    for unit in UNITS:
        if instance_count[unit]:
            rows.append([unit if unit != "tic" else "tic (top level)", instance_count[unit],
                         number(synth_units[unit]["cells"]), area(synth_area[unit]), number(synth_units[unit]["flops"])])
    rows.append(["total", "", number(sum(c["cells"] for c in synth_units.values())), area(sum(synth_area.values())),
                 number(sum(c["flops"] for c in synth_units.values()))])
    sections = [table("Synthesis by unit", ["Unit", "Instances", "Cells", "Area (um²)", "Flip-flops"], rows,
                      "Cells are counted by module type, as ``scripts/count_cells.py`` counts them, without the five SRAMs.")]

    children = defaultdict(Counter)
    children_area = Counter()
    for cell in leaves:
        if cell["path"][:1] == ("u_fft",) and not MACRO.match(cell["master"]):
            child = cell["path"][1] if len(cell["path"]) > 1 else "tic_fft (own cells)"
            children[child]["cells"] += 1
            children[child]["flops"] += 1 if FLOP.match(cell["master"]) else 0
            children_area[child] += areas[cell["master"]]
    rows = [[child, number(children[child]["cells"]), area(children_area[child]), number(children[child]["flops"])]
            for child in sorted(children, key=lambda name: -children_area[name])]
    sections.append(table("Synthesis of u_fft by instance", ["Instance", "Cells", "Area (um²)", "Flip-flops"], rows))

    # placed by unit
    placed_units = defaultdict(Counter)
    placed_area = Counter()
    placed_power = defaultdict(lambda: [0.0, 0.0, 0.0])
    for cell in placed:
        if cell["kind"] == "logic":
            key = cell["unit"]
        elif cell["kind"] == "clock":
            key = "clock tree"
        elif cell["kind"] == "memory":
            key = "SRAMs"
        else:
            key = {"tie": "tie cells", "tap": "taps", "fill": "fill", "decap": "decap"}[cell["kind"]]
        placed_units[key]["cells"] += 1
        placed_area[key] += cell["area"]
        placed_units[key]["flops"] += 1 if FLOP.match(cell["master"]) else 0
        if cell["buffer"]:
            placed_units[key][cell["buffer"]] += 1
        if cell["kind"] == "tie":
            placed_units[cell["unit"]]["ties"] += 1
        for index in range(3):
            placed_power[key][index] += cell["power"][index]
    logic_units = [unit for unit in UNITS + ["scan enable tree"] if unit in placed_units]
    order = logic_units + ["clock tree", "SRAMs", "tie cells", "taps", "decap", "fill"]
    rows = []
    for key in order:
        counts = placed_units[key]
        synth = synth_units.get(key, Counter())
        rows.append([key if key != "tic" else "tic (top level)", number(synth["cells"]) if key in synth_units else "",
                     number(counts["cells"]), area(placed_area[key]), number(counts["flops"]),
                     number(counts["hold"]), number(counts["repair"]), number(counts["ties"]) if key in synth_units else ""])
    total_cells = sum(placed_units[key]["cells"] for key in order)
    physical = sum(placed_units[key]["cells"] for key in ("taps", "decap", "fill"))
    macros = placed_units["SRAMs"]["cells"]
    rows.append(["total", number(sum(c["cells"] for c in synth_units.values())), number(total_cells),
                 area(sum(placed_area[key] for key in order)),
                 number(sum(placed_units[key]["flops"] for key in order)),
                 number(sum(placed_units[key]["hold"] for key in order)),
                 number(sum(placed_units[key]["repair"] for key in order)), ""])
    as_placed = total_cells - physical - macros
    sections.append(table(
        "Placed and routed by unit",
        ["Unit", "Synthesis cells", "Cells", "Area (um²)", "Flip-flops", "Hold buffers", "Other buffers",
         "Tie cells"], rows,
        f"Flow buffers count with the unit of the cells that they drive. The tie cells of each unit are counted in "
        f"the row of tie cells and shown beside the unit. The design has {number(as_placed)} cells as placed, without "
        f"taps, decap, fill and SRAMs. Tap, decap and fill areas are the LEF outlines, since those cells have no Liberty view."))

    placed_children = defaultdict(Counter)
    placed_children_area = Counter()
    for cell in placed:
        if cell["kind"] == "logic" and cell["unit"] == "tic_fft":
            child = cell["parts"][1] if cell["parts"][0] == "u_fft" and len(cell["parts"]) > 2 else "tic_fft (own cells)"
            if cell["buffer"] and cell["part"]:
                child = re.match(r"(u_\w+)", cell["part"]).group(1) if cell["part"] != "control" else "tic_fft (own cells)"
            placed_children[child]["cells"] += 1
            placed_children[child]["flops"] += 1 if FLOP.match(cell["master"]) else 0
            if cell["buffer"]:
                placed_children[child][cell["buffer"]] += 1
            placed_children_area[child] += cell["area"]
    rows = [[child, number(placed_children[child]["cells"]), area(placed_children_area[child]),
             number(placed_children[child]["flops"]), number(placed_children[child]["hold"]),
             number(placed_children[child]["repair"])]
            for child in sorted(placed_children, key=lambda name: -placed_children_area[name])]
    sections.append(table(
        "Placed and routed u_fft by instance",
        ["Instance", "Cells", "Area (um²)", "Flip-flops", "Hold buffers", "Other buffers"], rows,
        "Clock gates and clock buffers are in the clock tree, tie cells and the SRAMs apart."))

    # clock tree by branch
    branches = defaultdict(Counter)
    branch_area = Counter()
    branch_power = defaultdict(lambda: [0.0, 0.0, 0.0])
    memory_buffers = {}
    for cell in placed:
        if cell["role"] == "sink" and cell["kind"] != "memory":
            branches[cell["branch"]]["registers"] += 1
        if cell["role"] == "sink" and cell["kind"] == "memory":
            branches[cell["branch"]]["memories"] += 1
        if cell["kind"] != "clock":
            continue
        leaf = cell["parts"][-1]
        key = cell["branch"]
        if leaf.startswith("clk_memory_buffer"):
            key = "/".join(cell["parts"][:-1]) + " buffer"
            memory_buffers[key] = cell["branch"]
        branches[key]["cells"] += 1
        branches[key]["gates"] += 1 if cell["master"].startswith("ICG") else 0
        branches[key]["pads"] += 1 if leaf.startswith("clk_pad_buffer") else 0
        branch_area[key] += cell["area"]
        for index in range(3):
            branch_power[key][index] += cell["power"][index]
    branch_order = ["trunk"] + sorted(key for key in branches if key.startswith("u_fft/u_gate")) + \
        sorted(key for key in branches if key.startswith("free group")) + sorted(memory_buffers)
    unknown = [key for key in branches if key not in branch_order]
    if unknown:
        fail(f"clock cells on branches that are not named: {', '.join(unknown)}")
    rows = []
    for key in branch_order:
        counts = branches[key]
        label = f"{key} (from {memory_buffers[key]})" if key in memory_buffers else key
        rows.append([label, number(counts["registers"]), number(counts["memories"]), number(counts["cells"]),
                     number(counts["gates"]), number(counts["pads"]), area(branch_area[key])])
    rows.append(["total", number(sum(branches[key]["registers"] for key in branch_order)),
                 number(sum(branches[key]["memories"] for key in branch_order)),
                 number(sum(branches[key]["cells"] for key in branch_order)),
                 number(sum(branches[key]["gates"] for key in branch_order)),
                 number(sum(branches[key]["pads"] for key in branch_order)),
                 area(sum(branch_area[key] for key in branch_order))])
    sections.append(table(
        "Clock tree by branch", ["Branch", "Registers", "SRAMs", "Cells", "Gates", "Pads", "Area (um²)"], rows,
        "A branch is the clock gate or free-branch buffer that its cells serve. Buffers between the trunk and "
        "one branch alone, such as that branch's pads, count with the branch. Each SRAM buffer is a row of its own."))

    # fft parts
    synth_parts = defaultdict(Counter)
    synth_part_area = Counter()
    for cell in leaves:
        if cell["path"][:1] == ("u_fft",) and not MACRO.match(cell["master"]):
            part = fft_part(cell["path"], cell["leaf"])
            synth_parts[part]["cells"] += 1
            synth_parts[part]["flops"] += 1 if FLOP.match(cell["master"]) else 0
            synth_part_area[part] += areas[cell["master"]]
    placed_parts = defaultdict(Counter)
    placed_part_area = Counter()
    placed_part_power = defaultdict(lambda: [0.0, 0.0, 0.0])
    for cell in placed:
        if cell["kind"] == "logic" and cell["unit"] == "tic_fft":
            part = cell["part"] or "control"
            placed_parts[part]["cells"] += 1
            placed_parts[part]["flops"] += 1 if FLOP.match(cell["master"]) else 0
            if cell["buffer"]:
                placed_parts[part][cell["buffer"]] += 1
            placed_part_area[part] += cell["area"]
            for index in range(3):
                placed_part_power[part][index] += cell["power"][index]
    rows = []
    for part in FFT_PARTS:
        rows.append([part, number(synth_parts[part]["cells"]), area(synth_part_area[part]),
                     number(synth_parts[part]["flops"]), number(placed_parts[part]["cells"]),
                     area(placed_part_area[part]), number(placed_parts[part]["hold"] + placed_parts[part]["repair"]),
                     milliwatt(sum(placed_part_power[part]))])
    rows.append(["total", number(sum(c["cells"] for c in synth_parts.values())), area(sum(synth_part_area.values())),
                 number(sum(c["flops"] for c in synth_parts.values())),
                 number(sum(c["cells"] for c in placed_parts.values())), area(sum(placed_part_area.values())),
                 number(sum(c["hold"] + c["repair"] for c in placed_parts.values())),
                 milliwatt(sum(sum(value) for value in placed_part_power.values()))])
    sections.append(table(
        "tic_fft by part",
        ["Part", "Synthesis cells", "Area (um²)", "Flip-flops", "Placed cells", "Area (um²)", "Flow buffers",
         "Power (mW)"], rows,
        "A delay line holds the ``line``, ``stage_position`` and ``data_out`` registers of its stage and their "
        "position adder. Control is the rest of ``tic_fft`` (its own registers and, at synthesis, the clock "
        "gates). Placed figures leave out clock cells, tie cells and the SRAMs."))

    pieces = defaultdict(Counter)
    piece_area = Counter()
    for cell in leaves:
        twiddle = re.match(r"u_twiddle(\d)$", cell["path"][1]) if cell["path"][:1] == ("u_fft",) and \
            len(cell["path"]) > 1 else None
        if twiddle:
            piece = twiddle_piece(cell["path"], cell["leaf"], cell["master"])
            pieces[(cell["path"][1], piece)]["cells"] += 1
            piece_area[(cell["path"][1], piece)] += areas[cell["master"]]
    piece_names = ["table", "digits, rows and final adder", "compressor trees", "registers"]
    rows = []
    for twiddle in ("u_twiddle1", "u_twiddle2", "u_twiddle3"):
        rows.append([twiddle] + [f"{number(pieces[(twiddle, piece)]['cells'])} ({area(piece_area[(twiddle, piece)])})"
                                 for piece in piece_names])
    sections.append(table(
        "Twiddle multipliers at synthesis", ["Instance", "Table", "Digits, rows and final adders", "Compressor trees",
                                             "Registers"], rows, "Each entry gives cells and, in parentheses, their area in um²."))

    # register clock power
    register_rows = defaultdict(Counter)
    for cell in placed:
        if cell["kind"] != "logic" or not FLOP.match(cell["master"]):
            continue
        key = cell["part"] if cell["unit"] == "tic_fft" else cell["unit"]
        register_rows[key]["count"] += 1
        register_rows[key]["power"] += sum(cell["power"])
        register_rows[key]["clock"] += cell["clock_w"]
    rows = []
    for key in [unit for unit in logic_units if unit != "tic_fft"] + FFT_PARTS:
        counts = register_rows.get(key)
        if counts:
            rows.append([key if key != "tic" else "tic (top level)", number(counts["count"]),
                         milliwatt(counts["power"]), milliwatt(counts["clock"])])
    rows.append(["total", number(sum(c["count"] for c in register_rows.values())),
                 milliwatt(sum(c["power"] for c in register_rows.values())),
                 milliwatt(sum(c["clock"] for c in register_rows.values()))])
    duty = {}
    for line in open(activity):
        match = re.match(r'set "::so::activity\((u_fft\.u_gate_\w+\.u_icg)\.GCLK\)" \{(\S+) (\S+)\}', line)
        if match:
            duty[match.group(1).replace(".", "/")] = float(match.group(2))
        match = re.match(r'set "::so::activity\(clk\)" \{(\S+) (\S+)\}', line)
        if match:
            duty["clk"] = float(match.group(1))
    gated = ", ".join(f"{name.split('/')[1]} {100.0 * value / duty['clk']:.1f} %" for name, value in sorted(duty.items())
                      if name != "clk") if "clk" in duty else "not found"
    sections.append(table(
        "Register power by unit and FFT part", ["Unit or part", "Flip-flops", "Power (mW)", "Clock pin power (mW)"],
        rows,
        f"The clock pin power is each register's internal power with its data, scan and output pins held still. "
        f"The workload runs the gated FFT clocks in this share of cycles: {gated}."))

    words = defaultdict(dict)
    size = None
    for path in rtl:
        if path.name != "tic_fft_twiddles.v":
            continue
        for line in open(path):
            match = re.search(r"SIZE == (\d+)", line)
            if match:
                size = int(match.group(1))
            match = re.match(r"\s*\d+'d(\d+): twiddle = 24'h([0-9a-f]+);", line)
            if match and size:
                words[size][int(match.group(1))] = int(match.group(2), 16)
    if not words:
        # release 1.1 on: folded tables written by scripts/gen_twiddles.py
        twiddle_table(rtl, pieces, piece_area, sections)
    elif sorted(words) != [16, 64, 256]:
        fail("the twiddle tables of 16, 64 and 256 points were not found in the RTL")
    else:
        full_twiddle_table(words, pieces, piece_area, sections)

    # power at TT
    allowance_mw = {}
    rows = []
    for unit in logic_units:
        internal, switching, leakage = placed_power[unit]
        rows.append([unit if unit != "tic" else "tic (top level)", milliwatt(internal), milliwatt(switching),
                     milliwatt(leakage), milliwatt(internal + switching + leakage)])
    for key in branch_order:
        internal, switching, leakage = branch_power[key]
        rows.append([f"clock: {key}", milliwatt(internal), milliwatt(switching), milliwatt(leakage),
                     milliwatt(internal + switching + leakage)])
    for cell in placed:
        if cell["kind"] == "memory":
            internal, switching, leakage = cell["power"]
            extra = allowance.get(cell["master"], 0.0)
            allowance_mw[cell["name"]] = extra
            rows.append([f"{'/'.join(cell['parts'][:-1])} ({cell['master']}, estimate)", milliwatt(internal),
                         milliwatt(switching), milliwatt(leakage), milliwatt(internal + switching + leakage)])
    for key in ("tie cells",):
        internal, switching, leakage = placed_power[key]
        rows.append([key, milliwatt(internal), milliwatt(switching), milliwatt(leakage),
                     milliwatt(internal + switching + leakage)])
    totals = [sum(cell["power"][index] for cell in placed) for index in range(3)]
    liberty_total = sum(totals)
    extra_total = sum(allowance_mw.values()) * 1e-3
    rows.append([f"SRAM allowance of the sign-off limits ({len(allowance_mw)} x "
                 f"{', '.join(sorted({f'{value:g}' for value in allowance_mw.values()}))} mW, estimate)",
                 "", "", "", milliwatt(extra_total)])
    rows.append(["total (estimate)", milliwatt(totals[0]), milliwatt(totals[1]), milliwatt(totals[2]),
                 milliwatt(liberty_total + extra_total)])
    difference = (liberty_total + extra_total) * 1e3 - signoff_mw
    sections.append(table(
        "Power at TT", ["Unit", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], rows,
        f"Power comes from the workload activity, port loads and TT views of the sign-off's power check, with the "
        f"routed parasitics. The SRAM rows rest on typical-only views. A unit's flip-flops carry their own clock pin "
        f"power, and a clock branch carries its buffers and gate and the wires they drive. The total is "
        f"{(liberty_total + extra_total) * 1e3:.3f} mW against the sign-off's {signoff_mw:.3f} mW, "
        f"{difference:+.3f} mW ({100.0 * difference / signoff_mw:+.2f} %)."))

    # threshold flavours by unit
    flavour_counts = defaultdict(Counter)
    flavour_leakage = defaultdict(Counter)
    for cell in placed:
        if cell["kind"] not in ("logic", "clock", "tie"):
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", cell["master"])
        flavour = FLAVOURS.get(match.group(1), match.group(1)) if match else "other"
        key = cell["unit"] if cell["kind"] == "logic" else ("clock tree" if cell["kind"] == "clock" else "tie cells")
        flavour_counts[key][flavour] += 1
        flavour_leakage[key][flavour] += cell["power"][2]
    rows = []
    for key in logic_units + ["clock tree", "tie cells"]:
        counts = flavour_counts[key]
        cells = sum(counts.values())
        if not cells:
            continue
        rows.append([key if key != "tic" else "tic (top level)", number(cells)] +
                    [f"{100.0 * counts[flavour] / cells:.1f}" for flavour in ("SLVT", "LVT", "RVT")] +
                    [milliwatt(flavour_leakage[key][flavour]) for flavour in ("SLVT", "LVT", "RVT")])
    counts = Counter()
    leakage = Counter()
    for key in flavour_counts:
        counts.update(flavour_counts[key])
        leakage.update(flavour_leakage[key])
    cells = sum(counts.values())
    rows.append(["total", number(cells)] + [f"{100.0 * counts[flavour] / cells:.1f}" for flavour in ("SLVT", "LVT", "RVT")] +
                [milliwatt(leakage[flavour]) for flavour in ("SLVT", "LVT", "RVT")])
    sections.append(table(
        "Threshold flavours by unit",
        ["Unit", "Cells", "SLVT %", "LVT %", "RVT %", "SLVT leakage (mW)", "LVT leakage (mW)", "RVT leakage (mW)"],
        rows, "Placed standard cells without taps, decap and fill. Leakage at TT."))

    # setup margin by unit at SS
    slacks = defaultdict(list)
    with open(out / "endpoints.tsv") as text:
        next(text)
        for line in text:
            endpoint, startpoint, slack = line.rstrip("\n").split("\t")
            parts = split_path(endpoint)
            if len(parts) < 2 or parts[-1] == "SI":
                continue
            instance = "/".join(part.replace("[", "\\[").replace("]", "\\]") for part in parts[:-1])
            cell = by_name.get(instance) or by_name.get("/".join(parts[:-1]))
            if cell is None:
                continue
            key = cell["unit"] if cell["kind"] == "logic" else ("SRAMs" if cell["kind"] == "memory" else cell["kind"])
            slacks[key].append(float(slack))
    rows = []
    for key in logic_units + ["SRAMs"]:
        values = sorted(slacks.get(key, []))
        if not values:
            continue
        rows.append([key if key != "tic" else "tic (top level)", number(len(values)), f"{values[0]:.1f}",
                     f"{values[len(values) // 2]:.1f}", number(sum(1 for value in values if value < 200.0))])
    sections.append(table(
        "Setup slack by unit at SS", ["Unit", "Endpoints", "Worst (ps)", "Median (ps)", "Under 200 ps"], rows,
        "One path is timed to each register data input and SRAM input in mode func, with the SS libraries, the "
        "routed parasitics and the SDC's derates. Scan inputs are left out."))

    # hold buffers by class, unit, driver and load
    def group(name):
        if name.startswith("port "):
            return "port " + re.sub(r"\[\d+\]$", "[*]", name[5:])
        cell = by_name[name]
        path = "/".join(cell["parts"][:-1])
        if cell["kind"] == "memory":
            return path
        if FLOP.match(cell["master"]):
            return path + "/" + re.sub(r"(\[\d+\])?\$.*$", "", cell["parts"][-1])
        return f"{path or 'tic'} logic"

    def first_driver(name):
        seen = set()
        while name not in seen:
            seen.add(name)
            driver = buffers[name]["driver"]
            if driver == "" or driver.startswith("port ") or not is_flow_buffer(by_name[driver]):
                return driver or "port ?"
            name = driver
        fail(f"the buffers at {name} form a loop")

    def hold_ends(name, seen=()):
        # the project's hold classes follow chains of hold buffers alone
        ends = []
        for load, pin in buffers[name]["loads"]:
            if load != "port" and HOLD.match(by_name[load]["parts"][-1]) and load not in seen:
                ends += hold_ends(load, seen + (name,))
            else:
                ends.append((load, pin))
        return ends

    def far_ends(name, seen=()):
        ends = []
        for load, pin in buffers[name]["loads"]:
            if load != "port" and load in buffers and load not in seen:
                ends += far_ends(load, seen + (name,))
            else:
                ends.append((load, pin))
        return ends

    classes = ["scan", "memory", "port", "functional", "mixed"]
    by_class = defaultdict(Counter)
    class_area = Counter()
    class_power = Counter()
    functional = defaultdict(Counter)
    functional_far = Counter()
    for cell in placed:
        if cell["buffer"] != "hold":
            continue
        found = sorted({end_class(end) for end in hold_ends(cell["name"])})
        kind = found[0] if len(found) == 1 else "mixed"
        by_class[cell["unit"]][kind] += 1
        class_area[kind] += cell["area"]
        class_power[kind] += sum(cell["power"])
        if kind == "functional":
            ends = far_ends(cell["name"])
            reached = sorted({end_class(end) for end in ends})
            functional_far[reached[0] if len(reached) == 1 else "mixed"] += 1
            source = group(first_driver(cell["name"]))
            loads = sorted({group("port " + pin if load == "port" else load) for load, pin in ends})
            key = (source, loads[0] if len(loads) == 1 else "several")
            functional[key]["count"] += 1
            functional[key]["area"] += cell["area"]
            functional[key]["power"] += sum(cell["power"])
    rows = []
    for unit in logic_units:
        if by_class[unit]:
            rows.append([unit if unit != "tic" else "tic (top level)"] +
                        [number(by_class[unit][kind]) for kind in classes] + [number(sum(by_class[unit].values()))])
    rows.append(["total"] + [number(sum(by_class[unit][kind] for unit in by_class)) for kind in classes] +
                [number(sum(sum(counts.values()) for counts in by_class.values()))])
    rows.append(["area (um²)"] + [area(class_area[kind]) for kind in classes] + [area(sum(class_area.values()))])
    rows.append(["power (mW)"] + [milliwatt(class_power[kind]) for kind in classes] +
                [milliwatt(sum(class_power.values()))])
    sections.append(table(
        "Hold buffers by class and unit", ["Unit served"] + [kind for kind in classes] + ["total"], rows,
        "A hold buffer is classed as ``make hold_classes`` classes it, by the pins at the end of its chain of "
        "hold buffers: a scan input, an SRAM input, an output port or any other pin (functional). Followed "
        "through every buffer and inverter, the functional ones reach "
        + ", ".join(f"{FAR_NAMES[kind]} ({number(count)})" for kind, count in functional_far.most_common()) + "."))
    ranked = sorted(functional.items(), key=lambda item: -item[1]["count"])
    rows = [[source, load, number(counts["count"]), area(counts["area"]), milliwatt(counts["power"])]
            for (source, load), counts in ranked[:25]]
    rest = [counts for key, counts in ranked[25:]]
    if rest:
        rows.append(["other drivers and loads", "", number(sum(c["count"] for c in rest)),
                     area(sum(c["area"] for c in rest)), milliwatt(sum(c["power"] for c in rest))])
    sections.append(table(
        "Functional hold buffers by driver and load", ["Driver", "Load", "Hold buffers", "Area (um²)", "Power (mW)"],
        rows,
        "Registers are named by their register, other cells by their module instance. The driver is the first "
        "cell or port before the chain of flow buffers, the load the first cell or port after every buffer and "
        "inverter."))

    # data enables from the RTL
    enable_groups = defaultdict(lambda: {"bits": 0, "registers": []})
    module = None
    cell_fields = {}
    for line in open(out / "enables.txt"):
        line = line.strip()
        if line.startswith("module "):
            module = line.split()[1]
        elif line.startswith("cell "):
            cell_fields = {}
        elif line.startswith("parameter \\WIDTH "):
            cell_fields["width"] = int(line.split()[2])
        elif line.startswith("connect \\EN "):
            cell_fields["enable"] = line.split(None, 2)[2]
        elif line.startswith("connect \\Q "):
            cell_fields["register"] = line.split(None, 2)[2]
        elif line == "end" and cell_fields:
            group = enable_groups[(module, cell_fields.get("enable", "?"))]
            group["bits"] += cell_fields.get("width", 0)
            group["registers"].append(re.sub(r"\s*\[.*$", "", cell_fields.get("register", "?")).lstrip("\\"))
            cell_fields = {}
    module_paths = defaultdict(list)
    for path, (unit, name, full_name) in paths.items():
        module_paths[full_name.lstrip("\\")].append(path)
    rows = []
    for (module, enable), group in sorted(enable_groups.items(), key=lambda item: -item[1]["bits"]):
        if group["bits"] < 32:
            continue
        unit = base_name(module)
        signal = enable.lstrip("\\")
        instances = module_paths.get(module.lstrip("\\"), [])
        if signal.startswith("$"):
            source = re.search(r"/(\w+\.v):(\d+)", signal)
            signal = f"expression at {source.group(1)} line {source.group(2)}" if source else "internal signal"
        flops = Counter()
        registers = sorted(set(group["registers"]))
        for path in instances:
            prefix = tuple(path)
            for cell in placed:
                if cell["kind"] == "logic" and cell["parts"][:len(prefix)] == prefix and len(cell["parts"]) == len(prefix) + 1 \
                        and FLOP.match(cell["master"]) and re.sub(r"(\[\d+\])?\$.*$", "", cell["parts"][-1]) in registers:
                    flops["count"] += 1
                    flops["area"] += cell["area"]
                    flops["power"] += sum(cell["power"])
                    flops["clock"] += cell["clock_w"]
        rows.append([unit, len(instances), signal, ", ".join(registers), group["bits"], number(flops["count"]),
                     area(flops["area"]), milliwatt(flops["power"]), milliwatt(flops["clock"])])
    sections.append(table(
        "Data enables of 32 registers or more",
        ["Unit", "Instances", "Enable", "Registers", "Bits each", "Flip-flops placed", "Flip-flop area (um²)",
         "Flip-flop power (mW)", "Clock pin power (mW)"], rows,
        "The enables are those that Yosys finds in the RTL (``proc`` and ``opt_dff``), one module at a time. These "
        "registers keep "
        "their value through a multiplexer on the data input, and their clock runs every cycle."))

    # summary
    lines = [
        "Breakdown of area and power, generated by scripts/breakdown.py.",
        "",
        f"Synthesis netlist: {netlist}",
        f"Routed database: {odb}",
        f"Parasitics: {spef}",
        f"Sign-off run: {signoff}, which judged this {odb.name} (sha256 {recorded_odb[0]})",
        "",
    ]
    text = "\n".join(lines) + "\n" + "\n".join(sections)
    (out / "breakdown.rst").write_text(text)
    print(text)
    print(f"breakdown: total {(liberty_total + extra_total) * 1e3:.3f} mW against the sign-off's {signoff_mw:.3f} mW "
          f"({100.0 * difference / signoff_mw:+.2f} %), {number(as_placed)} cells as placed, "
          f"{time.time() - started:.0f} s")
    if abs(difference) > 0.03 * signoff_mw:
        fail(f"the total differs from the sign-off's by {100.0 * difference / signoff_mw:+.2f} %, more than 3 %")


if __name__ == "__main__":
    main()
