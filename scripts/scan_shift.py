#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", re.S)
VT_SUFFIX = re.compile(r"_ASAP7_75t_R\b")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    masters = {}
    pins = {}
    driver = {}
    alias = {}
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "wire", "endmodule"):
            continue
        match = ASSIGN.match(statement)
        if match:
            alias[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"scan shift: unparsed netlist statement: {statement[:120]}")
        master, name = match.group(1), plain(match.group(2))
        connections = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        masters[name] = master
        pins[name] = connections
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)
    return masters, pins, driver, alias


def resolve(net, alias):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


# Walk back from scan_out through flops, buffers and inverters to scan_in
def trace_chain(chain, netlist):
    masters, pins, driver, alias = netlist
    flops = []
    inversions = 0
    visited = set()
    net = f"scan_out[{chain}]"
    while True:
        net = resolve(net, alias)
        if net == f"scan_in[{chain}]":
            break
        if net.startswith("scan_in["):
            return flops[::-1], inversions, f"reaches {net}"
        if net in visited:
            return flops[::-1], inversions, f"loops at net {net}"
        visited.add(net)
        if net not in driver:
            return flops[::-1], inversions, f"net '{net}' has no driver"
        name, pin = driver[net]
        master = masters[name]
        if master.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            source = pins[name].get("SI", "")
            if not source:
                return flops[::-1], inversions, f"flop {name} has no scan input"
            net = source
        elif re.match(r"(INV|CKINV)", master):
            inversions += 1
            net = pins[name].get("A", "")
        elif re.match(r"(BUF|HB)", master):
            net = pins[name].get("A", "")
        else:
            return flops[::-1], inversions, f"passes {master} {name}"
    return flops[::-1], inversions, ""


def read_stitched(path):
    chains = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
            raise SystemExit(f"scan shift: unparsed chain report line {number}: {line}")
        chains[int(fields[0])].append(plain(fields[1]))
    return chains


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------
# The kit models only the regular threshold cells; the low and super-low
# threshold cells behave the same, so renamed copies stand in for them.
# empty.v holds the tap and filler cells.
def cell_models(directory, work):
    files = sorted(Path(directory).glob("asap7sc7p5t_*.v")) + [Path(directory) / "empty.v"]
    if len(files) < 2 or not files[-1].is_file():
        raise SystemExit(f"scan shift: no cell models in {directory}")
    models = []
    for source in files:
        text = source.read_text()
        models.append(str(source))
        for threshold in ("L", "SL"):
            copy = work / f"{threshold}_{source.name}"
            copy.write_text(VT_SUFFIX.sub(f"_ASAP7_75t_{threshold}", text))
            models.append(str(copy))
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching step")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", required=True, help="folder of the SRAM models")
    parser.add_argument("--testbench", default=str(Path(__file__).resolve().parent.parent / "tests" / "scan_shift_tb.sv"))
    parser.add_argument("--out", default="build/scan_shift")
    args = parser.parse_args()

    simulator = os.environ.get("SCAN_SIM", "")
    if not simulator:
        print("FAIL  SCAN_SIM is not set")
        return 1
    for path in (args.netlist, args.chains, args.testbench):
        if not Path(path).is_file():
            print(f"FAIL  missing {path}")
            return 1
    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failed = set()

    # Trace against the stitched record
    netlist = read_netlist(args.netlist)
    stitched = read_stitched(args.chains)
    lengths = {}
    inverted = {}
    print(f"{'chain':>5}  {'stitched':>8}  {'netlist':>7}  {'inverted':>8}")
    for chain in range(CHAINS):
        flops, inversions, fault = trace_chain(chain, netlist)
        expected = stitched[chain]
        lengths[chain] = len(expected)
        inverted[chain] = inversions % 2 if not fault else len(expected) % 2
        print(f"{chain:>5}  {len(expected):>8}  {len(flops):>7}  {'yes' if inverted[chain] else 'no':>8}")
        if not expected:
            print(f"FAIL  chain {chain}: no flops in the chain report")
            failed.add(chain)
        if fault:
            print(f"FAIL  chain {chain}: trace from scan_out[{chain}] {fault}, {len(flops)} flops behind it")
            failed.add(chain)
        elif flops != expected:
            position = next((index for index, (left, right) in enumerate(zip(flops, expected)) if left != right),
                            min(len(flops), len(expected)))
            print(f"FAIL  chain {chain}: netlist has {len(flops)} flops, stitched {len(expected)}, "
                  f"first difference at position {position}")
            failed.add(chain)

    # Shift simulation
    file_list = work / "files.f"
    sources = cell_models(args.cell_models, work)
    macros = sorted(Path(args.macros).glob("*.v"))
    if not macros:
        print(f"FAIL  no SRAM models in {args.macros}")
        return 1
    sources += [str(path.resolve()) for path in macros]
    sources += [str(Path(args.netlist).resolve()), str(Path(args.testbench).resolve())]
    file_list.write_text("\n".join(sources) + "\n")
    plusargs = []
    for chain in range(CHAINS):
        plusargs += [f"+length{chain}={lengths[chain]}", f"+invert{chain}={inverted[chain]}"]
    command = shlex.split(simulator) + ["-f", str(file_list)] + plusargs
    log = work / "simulation.log"
    with log.open("w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work)
    lines = log.read_text().splitlines()
    verdict = [line for line in lines if line.startswith("SCAN SHIFT ")]
    seen = set()
    for line in lines:
        match = re.match(r"chain\s+(\d+): (pass|FAIL), (.*)", line)
        if match:
            chain = int(match.group(1))
            seen.add(chain)
            print(f"{match.group(2).upper()}  chain {chain} shift: {match.group(3)}")
            if match.group(2) == "FAIL":
                failed.add(chain)
    if not verdict or verdict[-1].startswith("SCAN SHIFT FAIL") or result.returncode != 0 or len(seen) != CHAINS:
        print(f"FAIL  simulation: {verdict[-1] if verdict else 'no verdict'}, exit {result.returncode}, "
              f"{len(seen)} chains reported, log {log}")
        failed.add("simulation")

    if failed:
        print(f"scan shift: FAIL ({len(failed)} failures)")
        return 1
    print(f"scan shift: PASS, {CHAINS} chains, {sum(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
