#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from pathlib import Path

from scan_shift import ROOT, ScanError, cell_models, memory_models, run

SIMULATION_SECONDS = 3600

# Every output is checked after the window. The forced ones are also checked inside it, against zero.
FORCED = ("dac_valid", "dac_data", "east_obs_valid", "east_pkt_valid", "east_frame")
KNOWN = ("dac_valid", "dac_data", "east_obs_valid", "east_obs_data", "east_obs_chain", "east_frame", "east_pkt_valid",
         "east_pkt_start", "east_pkt_end", "east_pkt_data", "scan_out")
WINDOW_CYCLES = 6


def rtl_sources(root):
    design = root / "design.json"
    if not design.is_file():
        raise ScanError(f"{design} not found")
    files = [root / name for name in json.loads(design.read_text())["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise ScanError(f"missing RTL: {' '.join(missing)}")
    return files + sorted((ROOT / "tb/models").glob("*.v"))


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of tic: outputs after the minimum reset pulse.")
    parser.add_argument("--root", type=Path, default=ROOT, help="tree whose design.json and RTL are simulated")
    parser.add_argument("--netlist", type=Path, help="gate netlist to simulate instead of the RTL")
    parser.add_argument("--cycles", type=int, default=300, help="cycles checked after the reset window")
    parser.add_argument("--out", type=Path, default=Path("/var/cache/tic/scan_reset/reset_xsim"))
    arguments = parser.parse_args()

    start = time.time()
    out = arguments.out
    try:
        out.mkdir(parents=True, exist_ok=True)
        if arguments.netlist:
            if not arguments.netlist.is_file():
                raise ScanError(f"{arguments.netlist} not found")
            sources = [arguments.netlist.resolve()] + cell_models(out / "models") + memory_models()
            design = str(arguments.netlist)
        else:
            sources = rtl_sources(arguments.root.resolve())
            design = f"RTL of {arguments.root}"
        sources.append(ROOT / "tb/tic_reset_tb.sv")

        binary = out / "tic_reset_tb.vvp"
        run(["iverilog", "-g2012", "-s", "tic_reset_tb", "-o", str(binary)] + [str(path) for path in sources],
            out / "compile.log", "iverilog", SIMULATION_SECONDS)
        log = run(["vvp", "-n", str(binary), f"+cycles={arguments.cycles}"], out / "simulation.log", "vvp",
                  SIMULATION_SECONDS)
    except ScanError as error:
        print(f"reset_xsim FAIL: {error}")
        return 1

    # the bench must have made every check, so that a shortened run never passes
    expected = WINDOW_CYCLES * len(FORCED) + arguments.cycles * len(KNOWN)
    counts = re.findall(r"^RESET checks (\d+) errors (\d+)$", log, re.MULTILINE)
    verdict = re.findall(r"^RESET (PASS|FAIL)$", log, re.MULTILINE)
    failures = [line for line in log.splitlines() if line.startswith("RESET FAIL")]
    listed = re.findall(r"^RESET (forced|known) (.*)$", log, re.MULTILINE)
    if listed != [("forced", " ".join(FORCED)), ("known", " ".join(KNOWN))]:
        failures.append("RESET FAIL the bench checks other outputs than this script lists")
    passed = verdict == ["PASS"] and counts == [(str(expected), "0")] and not failures

    print(f"{design}: minimum reset pulse, {arguments.cycles} idle cycles after the window")
    print(f"forced to 0 in the window: {', '.join(FORCED)}")
    print(f"known after the window: {', '.join(KNOWN)}")
    print(f"checks {counts[0][0] if counts else 'none'} of {expected}, errors {counts[0][1] if counts else '-'}")
    for line in failures[:10]:
        print(line)
    print(f"reset_xsim {'PASS' if passed else 'FAIL'} in {time.time() - start:.0f} s, log {out}/simulation.log")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
