#!/usr/bin/env python3
"""Collect the hand-off set of tic for chip integration."""

import argparse
import concurrent.futures
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = ["synth", "floorplan", "global_place", "place", "cts", "grt", "route", "eco", "final"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
DESIGN_PATHS = ["rtl", "flow"]
# the stages of a metal-only revision after the base's, set by --revision
ECO_STAGES = []
SESSION_SECONDS = 3600


def stamp(path):
    moment = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


def newer_or_same(path, reference):
    return path.stat().st_mtime_ns >= reference.stat().st_mtime_ns


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.rstrip()


def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        shapes = []
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[match.group(1)] = shapes
    return (macro.group(1) if macro else None), (tuple(float(value) for value in size.groups()) if size else None), pins


def read_liberty_pins(path):
    text = path.read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))
    return cells, pins


def check_inputs(args, files):
    problems = []
    for label, path in files.items():
        if not path.is_file():
            problems.append(f"{label}: missing at {path}")
    for stage in STAGES + ECO_STAGES:
        if not (args.stamps / f"{stage}.done").is_file():
            problems.append(f"stage {stage}: not completed, no {args.stamps / f'{stage}.done'}")
    return problems


def check_dates(args, files):
    problems = []
    database = files["database"]

    # The stamps, not commit dates, decide whether the database is current. A run is committed
    # after it ends, so a database predates the commit that it was built from.
    previous = None
    for stage in STAGES:
        done = args.stamps / f"{stage}.done"
        inputs = args.stamps / f"{stage}.sum"
        if inputs.is_file() and not newer_or_same(done, inputs):
            problems.append(f"stage {stage}: its inputs changed ({stamp(inputs)}) after it last ran ({stamp(done)})")
        if previous and not newer_or_same(done, previous):
            problems.append(f"stage {stage}: completed ({stamp(done)}) before the stage it follows ({stamp(previous)})")
        previous = done
    eco = args.stamps / "eco.done"
    if not newer_or_same(database, eco):
        problems.append(f"database: {database.name} ({stamp(database)}) is older than the ECO stage ({stamp(eco)})")

    # A metal-only ECO starts from the base's final database and the patched RTL's synthesis, and
    # writes its database within its own stage, before the stage's stamp.
    for stage in ECO_STAGES:
        done = args.stamps / f"{stage}.done"
        inputs = args.stamps / f"{stage}.sum"
        if inputs.is_file() and not newer_or_same(done, inputs):
            problems.append(f"stage {stage}: its inputs changed ({stamp(inputs)}) after it last ran ({stamp(done)})")
    if ECO_STAGES:
        for stage in ["final"] + ECO_STAGES[:-1]:
            if not newer_or_same(database, args.stamps / f"{stage}.done"):
                problems.append(f"database: {database.name} ({stamp(database)}) is older than stage {stage} "
                                f"({stamp(args.stamps / f'{stage}.done')})")
        if not newer_or_same(args.stamps / f"{ECO_STAGES[-1]}.done", database):
            problems.append(f"stage {ECO_STAGES[-1]}: completed before {database.name} was written")

    # products of the database
    for label, path in files.items():
        if label != "database" and not newer_or_same(path, database):
            problems.append(f"{label}: {path.name} ({stamp(path)}) is older than {database.name} ({stamp(database)})")
    return problems


def check_sources():
    problems = []
    try:
        changed = git("status", "--porcelain", "--", *DESIGN_PATHS)
        commit = git("log", "-1", "--format=%H", "--", *DESIGN_PATHS)
        head = git("rev-parse", "HEAD")
    except RuntimeError as error:
        return [f"sources: {error}"], None, None
    if changed:
        paths = [line[3:] for line in changed.splitlines()]
        more = f" and {len(paths) - 5} more" if len(paths) > 5 else ""
        problems.append(f"sources: uncommitted changes under {' and '.join(DESIGN_PATHS)} ({', '.join(paths[:5])}{more})")
    if not commit:
        problems.append(f"sources: no commit touches {' or '.join(DESIGN_PATHS)}")
    return problems, commit, head


def check_views(files):
    problems = []
    macro, lef_size, lef_pins = read_lef(files["abstract"])
    if macro != "tic":
        problems.append(f"abstract: {files['abstract'].name} describes macro {macro}, not tic")
    for corner in CORNERS:
        path = files[f"{corner} view"]
        cells, pins = read_liberty_pins(path)
        if cells != ["tic"]:
            problems.append(f"{corner} view: {path.name} holds cells {cells}, not tic alone")
        if pins != set(lef_pins):
            only_lib = sorted(pins - set(lef_pins))[:5]
            only_lef = sorted(set(lef_pins) - pins)[:5]
            problems.append(f"{corner} view: ports differ from {files['abstract'].name}, only in the view {only_lib}, "
                            f"only in the abstract {only_lef}")
    return problems, lef_size, lef_pins


def run_session(command, environment, log):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            return f"timed out after {SESSION_SECONDS} s"
    if result.returncode != 0:
        return f"exit status {result.returncode}"
    return None


def tail(log, count=15):
    lines = Path(log).read_text(errors="replace").splitlines()
    return lines[-count:]


def write_products(args, files, partial):
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment["TIC_HANDOFF_ODB"] = str(files["database"])
    environment["TIC_HANDOFF_SPEF"] = str(files["parasitics"])
    args.work.mkdir(parents=True, exist_ok=True)

    sessions = {}
    pins_environment = dict(environment, TIC_HANDOFF_PINS=str(partial / "tic_pins.csv"))
    sessions["pins"] = (["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                         str(ROOT / "scripts" / "handoff_pins.tcl")], pins_environment)
    for mode in MODES:
        mode_environment = dict(environment, TIC_HANDOFF_MODE=mode, TIC_HANDOFF_SDC=str(partial / f"tic_{mode}.sdc"))
        command = ["make", "--no-print-directory", "-C", str(args.flow_home),
                   f"DESIGN_CONFIG={ROOT / 'flow' / 'config.mk'}", f"WORK_HOME={args.work / 'flow'}",
                   f"TIC_ROOT={ROOT}", "NUM_CORES=1", "run",
                   f"RUN_SCRIPT={ROOT / 'scripts' / 'handoff_constraints.tcl'}", f"RUN_LOG_NAME_STEM=handoff_{mode}"]
        sessions[mode] = (command, mode_environment)

    # one thread a session
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {name: pool.submit(run_session, command, session_environment, args.work / f"handoff_{name}.log")
                   for name, (command, session_environment) in sessions.items()}
    for name, future in futures.items():
        log = args.work / f"handoff_{name}.log"
        error = future.result()
        print(f"handoff: {name} session log {log}")
        if error:
            problems.append(f"{name} session: {error}; last lines of {log}:")
            problems.extend(f"    {line}" for line in tail(log))
        else:
            for line in Path(log).read_text(errors="replace").splitlines():
                if line.startswith("handoff "):
                    print(f"handoff: {line[len('handoff '):]}")
                elif line.startswith(("worst slack", "tns")):
                    print(f"handoff: {name}: {line}")
    return problems


def check_constraints(partial):
    problems = []
    helpers = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff", re.M)
    for mode in MODES:
        path = partial / f"tic_{mode}.sdc"
        if not path.is_file():
            problems.append(f"{mode} constraints: not written at {path}")
            continue
        text = path.read_text()
        found = helpers.search(text)
        if found:
            problems.append(f"{mode} constraints: {path.name} still calls on the sign-off helpers ({found.group(0)})")
        for command in ("create_clock", "set_input_delay", "set_output_delay", "set_clock_uncertainty"):
            if not re.search(rf"^{command}\b", text, re.M):
                problems.append(f"{mode} constraints: {path.name} has no {command}")
        if mode == "func" and not re.search(r"^set_case_analysis 0 \[get_ports \{?scan_en\}?\]", text, re.M):
            problems.append(f"{mode} constraints: {path.name} does not hold scan_en at 0")
        references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)))
        print(f"handoff: {path.name}: port delays from the clock at {', '.join(references) or 'the ideal clock edge'}")
    return problems


def check_pins(partial, lef_size, lef_pins):
    problems = []
    path = partial / "tic_pins.csv"
    if not path.is_file():
        return [f"pin order: not written at {path}"]
    lines = path.read_text().splitlines()
    rows = [line.split(",") for line in lines if line and not line.startswith("#")]
    if not rows or rows[0][:4] != ["port", "edge", "layer", "position_um"]:
        return [f"pin order: {path.name} has no header line"]
    die = re.search(r"^# die (\S+) x (\S+) um", "\n".join(lines), re.M)
    if not die or (float(die.group(1)), float(die.group(2))) != lef_size:
        problems.append(f"pin order: the database's die ({die and die.groups()}) is not the abstract's size {lef_size}")
    signal_pins = {name: shapes for name, shapes in lef_pins.items() if name not in ("VDD", "VSS")}
    placed = {row[0]: row for row in rows[1:]}
    if len(placed) != len(rows) - 1:
        problems.append(f"pin order: {path.name} names a port twice")
    if set(placed) != set(signal_pins):
        only_database = sorted(set(placed) - set(signal_pins))[:5]
        only_lef = sorted(set(signal_pins) - set(placed))[:5]
        problems.append(f"pin order: ports differ from the abstract, only in the database {only_database}, "
                        f"only in the abstract {only_lef}")
    for name in sorted(set(placed) & set(signal_pins)):
        row = placed[name]
        shape = (row[2], tuple(float(value) for value in row[4:8]))
        lef_shapes = signal_pins[name]
        matched = len(lef_shapes) == 1 and lef_shapes[0][0] == shape[0] and \
            all(abs(a - b) < 0.0005 for a, b in zip(lef_shapes[0][1], shape[1]))
        if not matched:
            problems.append(f"pin order: {name} is {shape} in the database, {lef_shapes} in the abstract")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, default=ROOT / "build/flow/results/asap7/tic/base",
                        help="folder of 6_final.odb, .gds, .v and .spef")
    parser.add_argument("--stamps", type=Path, default=ROOT / "build/flow/stamps",
                        help="the flow's stage stamps, refreshed by make")
    parser.add_argument("--views", type=Path, default=ROOT / "build/views", help="folder of the Liberty views and the abstract")
    parser.add_argument("--out", type=Path, default=ROOT / "build/handoff")
    parser.add_argument("--work", type=Path, default=ROOT / "build/handoff_work", help="logs of the timer sessions")
    parser.add_argument("--flow-home", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    parser.add_argument("--threads", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--revision", default="base",
                        help="base, or the name of a metal-only ECO on it (its stages eco_synth and eco_NAME)")
    args = parser.parse_args()
    if args.revision != "base":
        if not re.fullmatch(r"[a-z0-9_]+", args.revision):
            parser.error(f"--revision {args.revision}: not a revision name")
        ECO_STAGES.extend(["eco_synth", f"eco_{args.revision}"])
        DESIGN_PATHS.append(f"eco/{args.revision}")
    args.work = args.work.resolve()
    args.out = args.out.resolve()

    files = {
        "database": args.results / "6_final.odb",
        "layout": args.results / "6_final.gds",
        "netlist": args.results / "6_final.v",
        "parasitics": args.results / "6_final.spef",
        "abstract": args.views / "tic.lef",
    }
    for corner in CORNERS:
        files[f"{corner} view"] = args.views / f"tic_{corner}.lib"
    names = {
        "layout": "tic.gds",
        "netlist": "tic.v",
        "parasitics": "tic.spef",
        "abstract": "tic.lef",
        **{f"{corner} view": f"tic_{corner}.lib" for corner in CORNERS},
    }

    # A failed run leaves no set behind, so that an old one is never taken for the present design.
    partial = args.out.with_name(args.out.name + ".partial")
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.rmtree(partial, ignore_errors=True)

    problems = check_inputs(args, files)
    commit = head = None
    lef_size = None
    lef_pins = {}
    if not problems:
        problems += check_dates(args, files)
        source_problems, commit, head = check_sources()
        problems += source_problems
        view_problems, lef_size, lef_pins = check_views(files)
        problems += view_problems
    if not problems:
        partial.mkdir(parents=True)
        started = time.time()
        problems += write_products(args, files, partial)
        problems += check_constraints(partial)
        problems += check_pins(partial, lef_size, lef_pins)
        print(f"handoff: timer sessions took {time.time() - started:.0f} s")
    if problems:
        for problem in problems:
            print(f"handoff: {problem}")
        count = sum(not line.startswith("    ") for line in problems)
        print(f"handoff: FAIL, {count} problem{'s' if count > 1 else ''}, no hand-off set written")
        shutil.rmtree(partial, ignore_errors=True)
        return 1

    # copies under the hand-off names
    for label, name in names.items():
        shutil.copy2(files[label], partial / name)
    sources = {name: files[label] for label, name in names.items()}
    sources.update({f"tic_{mode}.sdc": ROOT / "flow" / f"tic_{mode}.sdc" for mode in MODES})
    sources["tic_pins.csv"] = files["database"]

    rows = []
    for path in sorted(partial.iterdir()):
        source = sources[path.name]
        written = "written from" if path.name.endswith((".sdc", ".csv")) else "copied from"
        rows.append((path.name, path.stat().st_size, sha256(path), f"{written} {source}"))
    with open(partial / "manifest.txt", "w") as stream:
        stream.write("tic hand-off set, written by scripts/handoff.py\n\n")
        stream.write(f"design commit {commit} (the last commit under {' and '.join(DESIGN_PATHS)}), "
                     f"collected at checkout {head}, with no uncommitted change under them\n")
        stream.write(f"database {files['database']} ({stamp(files['database'])}), "
                     f"final stage completed {stamp(args.stamps / 'final.done')}\n")
        if ECO_STAGES:
            stream.write(f"revision {args.revision}: a metal-only ECO on the base's final database, stage "
                         f"{ECO_STAGES[-1]} completed {stamp(args.stamps / (ECO_STAGES[-1] + '.done'))}\n")
        stream.write("every stage ran after its inputs last changed, and every file below is no older than the database\n")
        stream.write("constraints: flow/tic_MODE.sdc read by the timer on the database with its parasitics at SS, "
                     "then written by write_sdc\n\n")
        for name, size, digest, origin in rows:
            stream.write(f"{name:16} {size:>11} {digest}  {origin}\n")
    with open(partial / "SHA256SUMS", "w") as stream:
        for path in sorted(partial.iterdir()):
            if path.name != "SHA256SUMS":
                stream.write(f"{sha256(path)}  {path.name}\n")
    partial.rename(args.out)

    print(f"handoff: design commit {commit[:7]}, checkout {head[:7]}")
    for name, size, digest, origin in rows:
        print(f"handoff: {name:16} {size:>11} {digest[:16]}  {origin}")
    print(f"handoff: PASS, {len(rows)} files and their checksums in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
