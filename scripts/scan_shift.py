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
CHAINS = 8
PATTERN = 72
SIMULATION_SECONDS = 3600

# cells that a chain may pass between two scan flops, and whether they invert
PASS_CELLS = (("BUF", False), ("HB", False), ("INV", True))

# Icarus reports these while reading the platform's cell models and still simulates them.
KNOWN_NOTES = ("sorry: ifnone with an edge-sensitive path is not supported",)


class ScanError(Exception):
    pass


def cell_models(out):
    stdcell = FLOW_HOME / "platforms/asap7/verilog/stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*.v")) + [stdcell / "empty.v"]
    if len(sources) < 6 or not all(path.is_file() for path in sources):
        raise ScanError(f"cell models missing under {stdcell}")
    text = "\n".join(path.read_text() for path in sources)

    # Flops and latches get 10 ps from clock to output. The clock tree has no delay in this simulation, so without it a
    # register behind clock buffers or a clock gate could take its neighbour's new value.
    text, delayed = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    if delayed == 0:
        raise ScanError("no flop outputs found in the cell models")

    # the models exist for RVT only, and the other flavours behave alike
    out.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in ("R", "L", "SL"):
        path = out / f"cells_{flavour}.v"
        path.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        files.append(path)
    return files


def memory_models():
    files = sorted((ROOT / "tb/models").glob("fake*.v"))
    if not files:
        raise ScanError("no SRAM models in tb/models")
    return files


def check_log(log, returncode, what):
    problems = []
    for line in log.splitlines():
        if any(note in line for note in KNOWN_NOTES):
            continue
        if line.startswith(("SCAN FAIL", "RESET FAIL")):
            continue
        if re.search(r"\b(error|sorry|fatal)\b", line, re.IGNORECASE):
            problems.append(line)
    if returncode != 0 or problems:
        shown = "\n".join(problems[:10])
        raise ScanError(f"{what} failed (exit {returncode})\n{shown}")


def run(command, log_path, what, seconds):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{what} ran past {seconds} s")
    except FileNotFoundError:
        raise ScanError(f"{command[0]} not found")
    log_path.write_text(result.stdout)
    check_log(result.stdout, result.returncode, what)
    return result.stdout


# netlist reading

TOKEN = re.compile(r"\\\S+(?:\s*\[\s*\d+\s*\])?|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        token = re.sub(r"\s+", " " if token[0] == "\\" else "", token)
        yield token


def read_netlist(path, top):
    stream = list(tokens(path.read_text()))
    instances = {}
    aliases = []
    position = 0
    inside = False
    found = False

    while position < len(stream):
        token = stream[position]
        if token == "module":
            inside = stream[position + 1] == top
            found = found or inside
            position = stream.index(";", position) + 1
            continue
        if not inside:
            position += 1
            continue
        if token == "endmodule":
            inside = False
            position += 1
            continue

        # one statement
        end = position
        while stream[end] != ";":
            end += 1
        statement = stream[position:end]
        position = end + 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            if len(statement) == 4 and statement[2] == "=":
                aliases.append((statement[1], statement[3]))
            else:
                raise ScanError(f"unparsed assignment: {' '.join(statement)}")
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise ScanError(f"unparsed statement: {' '.join(statement[:12])}")

        cell, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise ScanError(f"unparsed connection in {name}: {' '.join(statement[index:index + 6])}")
            pin = statement[index + 1]
            close = statement.index(")", index + 3)
            expression = statement[index + 3:close]
            if len(expression) == 1:
                pins[pin] = expression[0]
            index = close + 1
        instances[name] = (cell, pins)

    if not found:
        raise ScanError(f"module {top} not found in {path}")
    return instances, aliases


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def trace_chains(instances, aliases):
    nets = Nets(aliases)
    loads = {}
    scan_flops = set()
    for name, (cell, pins) in instances.items():
        if cell.startswith("SDFH"):
            scan_flops.add(name)
            if "SI" in pins:
                loads.setdefault(nets.find(pins["SI"]), []).append(("flop", name))
            continue
        for prefix, inverting in PASS_CELLS:
            if cell.startswith(prefix) and "A" in pins and "Y" in pins:
                loads.setdefault(nets.find(pins["A"]), []).append(("pass", name, inverting))
    outputs = {nets.find(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}

    # next scan flops or scan outputs that a net reaches through buffers and inverters
    def reach(net, inversions, seen):
        net = nets.find(net)
        found = []
        if net in outputs:
            found.append(("out", outputs[net], inversions))
        for load in loads.get(net, []):
            if load[0] == "flop":
                found.append(("flop", load[1], inversions))
            elif load[1] not in seen:
                seen.add(load[1])
                found += reach(instances[load[1]][1]["Y"], inversions + load[2], seen)
        return found

    chains = []
    on_chain = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        while True:
            found = reach(net, 0, set())
            if len(found) != 1:
                what = "stops" if not found else f"branches to {len(found)} scan loads"
                raise ScanError(f"chain {chain} {what} after {length} flops")
            kind, name, extra = found[0]
            inversions += extra
            if kind == "out":
                if name != chain:
                    raise ScanError(f"chain {chain} ends at scan_out[{name}]")
                break
            if name in on_chain:
                raise ScanError(f"chain {chain} reaches {name} again, which is on chain {on_chain[name]}")
            on_chain[name] = chain
            length += 1
            inversions += 1
            net = instances[name][1].get("QN")
            if net is None:
                raise ScanError(f"chain {chain}: {name} has no QN connection")
        if length == 0:
            raise ScanError(f"chain {chain} has no flops")
        chains.append((length, inversions % 2))

    off_chain = len(scan_flops) - len(on_chain)
    if off_chain:
        raise ScanError(f"{off_chain} of {len(scan_flops)} scan flops are on no chain")
    return chains


def simulate(netlist, chains, out):
    sources = [netlist] + cell_models(out / "models") + memory_models() + [ROOT / "tb/tic_scan_tb.sv"]
    binary = out / "tic_scan_tb.vvp"
    run(["iverilog", "-g2012", "-s", "tic_scan_tb", "-o", str(binary)] + [str(path) for path in sources],
        out / "compile.log", "iverilog", SIMULATION_SECONDS)

    plusargs = []
    for chain, (length, invert) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]
    log = run(["vvp", "-n", str(binary)] + plusargs, out / "simulation.log", "vvp", SIMULATION_SECONDS)

    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) length (\d+) checks (\d+) errors (\d+)$", log, re.MULTILINE):
        results[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
    verdict = re.findall(r"^SCAN (PASS|FAIL)$", log, re.MULTILINE)
    return results, verdict, log


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist of tic.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, default=Path("/var/cache/tic/scan_reset/scan_shift"))
    arguments = parser.parse_args()

    start = time.time()
    try:
        if not arguments.netlist.is_file():
            raise ScanError(f"{arguments.netlist} not found")
        arguments.out.mkdir(parents=True, exist_ok=True)
        instances, aliases = read_netlist(arguments.netlist, "tic")
        chains = trace_chains(instances, aliases)
        total = sum(length for length, _ in chains)
        print(f"{arguments.netlist}: {len(instances)} instances, {total} scan flops in {CHAINS} chains")

        results, verdict, log = simulate(arguments.netlist.resolve(), chains, arguments.out)
    except ScanError as error:
        print(f"scan_shift FAIL: {error}")
        return 1

    failed = False
    print("| chain | length | inverting | checks | errors | result |")
    print("|-------|--------|-----------|--------|--------|--------|")
    for chain, (length, invert) in enumerate(chains):
        seen = results.get(chain)
        passed = seen is not None and seen[0] == length and seen[1] == PATTERN and seen[2] == 0
        failed = failed or not passed
        checks, errors = (seen[1], seen[2]) if seen else ("-", "-")
        print(f"| {chain} | {length} | {'yes' if invert else 'no'} | {checks} | {errors} | {'pass' if passed else 'FAIL'} |")
    if verdict != ["PASS"]:
        failed = True
    for line in log.splitlines():
        if line.startswith("SCAN FAIL chain"):
            print(line)
    print(f"scan_shift {'FAIL' if failed else 'PASS'} in {time.time() - start:.0f} s, log {arguments.out}/simulation.log")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
