#!/usr/bin/env python3
# =============================================================================
# handoff_chains.py
# Scan chain summary and its check against the shift runs
# =============================================================================

import argparse
import filecmp
import re
import subprocess
import sys
import tempfile
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent


class ChainFault(Exception):
    pass


# =============================================================================
# Definitions
# =============================================================================
def read_definitions(path):
    """Level name and, for each chain, its element lines as field lists."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ChainFault(f"{path} is empty")
    match = re.match(r"# (\S+) scan chain definitions", lines[0])
    if not match:
        raise ChainFault(f"{path}: first line names no level")
    chains = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 10:
            raise ChainFault(f"{path}:{number}: unparsed line: {line}")
        chain, position = int(fields[0]), int(fields[1])
        elements = chains.setdefault(chain, [])
        if position != len(elements):
            raise ChainFault(f"{path}:{number}: chain {chain} position {position}, {len(elements)} expected")
        elements.append(fields)
    if not chains:
        raise ChainFault(f"{path} holds no chain")
    for chain, elements in chains.items():
        if elements[-1][2] != "port":
            raise ChainFault(f"{path}: chain {chain} does not end at a scan_out port")
    return match.group(1), chains


def chain_figures(elements):
    flops = sum(int(fields[7]) for fields in elements)
    heads = sum(1 for fields in elements if fields[2] == "head")
    return {
        "scan_in": f"scan_in[{elements[0][0]}]",
        "scan_out": elements[-1][3],
        "flops": flops,
        "cycles": flops - heads,
        "parity": int(elements[-1][9]),
    }


def tile_lockups(path):
    """Lock-up latch that ends each tile segment."""
    level, chains = read_definitions(path)
    if level != "pfc_tile":
        raise ChainFault(f"{path} holds {level} chains, not pfc_tile")
    lockups = {}
    for chain, elements in chains.items():
        latches = [fields for fields in elements if fields[2] == "lockup"]
        if len(latches) != 1 or elements[-2] is not latches[0]:
            raise ChainFault(f"{path}: segment {chain} does not end in one lock-up latch")
        lockups[chain] = latches[0][3]
    return lockups


# =============================================================================
# Summary
# =============================================================================
# Flops of the top between two named elements form one group, which lies in
# the quarter of their shift phase.
def groups(elements, lockups):
    found = []
    for fields in elements[:-1]:
        kind, instance, pin, cell, clock, length = fields[2], fields[3], fields[4], fields[5], fields[6], int(fields[7])
        if kind == "flop":
            if found and found[-1]["kind"] == "flops" and found[-1]["clock"] == clock:
                found[-1]["flops"] += 1
                continue
            found.append({"kind": "flops", "instance": instance, "clock": clock, "flops": 1, "lockup": "-"})
        elif kind == "segment":
            segment = int(re.search(r"\[(\d+)\]", pin).group(1))
            if segment not in lockups:
                raise ChainFault(f"no tile segment {segment} in the tile's definitions")
            found.append({"kind": "segment", "instance": f"{instance}/{pin}", "clock": clock,
                          "flops": length, "lockup": lockups[segment]})
        elif kind in ("head", "lockup"):
            found.append({"kind": kind, "instance": instance, "clock": clock, "flops": length,
                          "lockup": cell if kind == "lockup" else "-"})
        else:
            raise ChainFault(f"unknown element kind {kind} at {instance}")
    return found


def summary(chain_path, tile_path=None):
    level, chains = read_definitions(chain_path)
    lockups = tile_lockups(tile_path) if level == "pfc_cluster" else {}
    if level == "pfc_cluster" and tile_path is None:
        raise ChainFault("a cluster summary needs the tile's definitions")

    out = [f"# {level} scan chains, summarised from {Path(chain_path).name}", "#",
           "# chain  scan_in      scan_out      flops  shift_cycles  parity"]
    for chain, elements in sorted(chains.items()):
        figures = chain_figures(elements)
        out.append(f"# {chain:<6} {figures['scan_in']:<12} {figures['scan_out']:<13} {figures['flops']:<6} "
                   f"{figures['cycles']:<13} {figures['parity']}")
    out += ["#",
            "# Groups in shift order: head flip-flop, tile segment (ended by the tile's",
            "# own lock-up latch on its clk, last column), flops of the top on one",
            "# phase (instance of the first), and the lock-up latch at scan_out (its",
            "# cell in the last column).",
            "#",
            "# chain order kind instance clock flops lockup"]
    for chain, elements in sorted(chains.items()):
        for order, group in enumerate(groups(elements, lockups), 1):
            out.append(f"{chain} {order} {group['kind']} {group['instance']} {group['clock']} "
                       f"{group['flops']} {group['lockup']}")
    return "\n".join(out) + "\n"


# =============================================================================
# Check against the shift simulation
# =============================================================================
def netlist_scan_width(path, level):
    """Widths of scan_in and scan_out in the level's module header."""
    text = Path(path).read_text()
    module = re.search(rf"\bmodule\s+{level}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ChainFault(f"{path} has no module {level}")
    widths = {}
    for direction, port in (("input", "scan_in"), ("output", "scan_out")):
        match = re.search(rf"\b{direction}\s*\[(\d+):0\]\s*{port}\s*;", module.group(1))
        if not match:
            raise ChainFault(f"{path}: {level} has no {direction} bus {port}")
        widths[port] = int(match.group(1)) + 1
    return widths


def simulation_lengths(run_log):
    lines = Path(run_log).read_text().splitlines()
    verdicts = [line for line in lines if not line.startswith("- ")]
    if not verdicts or verdicts[-1] != "SCAN PASS":
        raise ChainFault(f"{run_log} does not end in SCAN PASS")
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        raise ChainFault(f"{run_log}: {errors[0]}")
    lengths = {}
    for line in lines:
        match = re.match(r"FIGURE flush_chain_(\d+)_length (\d+) ", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise ChainFault(f"{run_log} has no flush figure")
    return lengths


def run_tables(level, chain_path, netlist, tile_chain_path, tile_netlist, out):
    """Chain tables as the shift run writes them from these files."""
    if level == "pfc_tile":
        command = ["python3", "verify/scan/write_tables.py", "--chains", chain_path,
                   "--netlist", netlist, "--out", out]
    else:
        command = ["python3", "verify/scan/cluster_tables.py", "--netlist", netlist,
                   "--tile-netlist", tile_netlist, "--chains", chain_path,
                   "--tile-chains", tile_chain_path, "--tables", out]
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)
    if result.returncode != 0:
        raise ChainFault(f"tables of {chain_path} not written: {result.stderr.strip()[-300:]}")


# The tile's table file names its chain file on the first line
def same_tables(ours, theirs, level):
    if level == "pfc_cluster":
        return filecmp.cmp(ours, theirs, shallow=False)
    return Path(ours).read_text().split("\n", 1)[1:] == Path(theirs).read_text().split("\n", 1)[1:]


def check(args):
    faults = []
    level, chains = read_definitions(args.chains)
    figures = {chain: chain_figures(elements) for chain, elements in chains.items()}
    if level == "pfc_cluster" and (args.tile_chains is None or args.tile_netlist is None):
        raise ChainFault("a cluster check needs the tile's definitions and netlist")

    # Ports
    if sorted(chains) != list(range(len(chains))):
        faults.append(f"chains {sorted(chains)} are not numbered from 0")
    for chain, figure in figures.items():
        if figure["scan_out"] != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {figure['scan_out']}, not scan_out[{chain}]")
    widths = netlist_scan_width(args.netlist, level)
    for port, width in widths.items():
        if width != len(chains):
            faults.append(f"{port} of the netlist has {width} bits for {len(chains)} chains")

    # Lengths
    lengths = simulation_lengths(args.run_log)
    if sorted(lengths) != sorted(chains):
        faults.append(f"the shift simulation shifted chains {sorted(lengths)}, the file has {sorted(chains)}")
    for chain, figure in sorted(figures.items()):
        if chain in lengths and lengths[chain] != figure["cycles"]:
            faults.append(f"chain {chain}: {figure['cycles']} shift cycles in {Path(args.chains).name}, "
                          f"{lengths[chain]} in the shift simulation")

    # The run's tables were written from these files and this netlist
    with tempfile.TemporaryDirectory() as work:
        ours = str(Path(work) / "tables")
        try:
            run_tables(level, args.chains, args.netlist, args.tile_chains, args.tile_netlist, ours)
            if not same_tables(ours, args.run_tables, level):
                faults.append(f"{args.run_tables} was not written from {Path(args.chains).name} "
                              f"and {Path(args.netlist).name}")
        except ChainFault as fault:
            faults.append(str(fault))

    # Summary
    if args.summary:
        expected = summary(args.chains, args.tile_chains)
        if Path(args.summary).read_text() != expected:
            faults.append(f"{Path(args.summary).name} does not match {Path(args.chains).name}")

    if faults:
        print(f"chains: FAIL, {level}: {len(faults)} faults, first: {faults[0]}")
        for fault in faults[1:]:
            print(f"  {fault}")
        return 1
    cycles = sorted({figure["cycles"] for figure in figures.values()})
    print(f"chains: {level}, {len(chains)} chains of {'/'.join(map(str, cycles))} shift cycles, "
          f"as shifted in {args.run_log}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("summary")
    write.add_argument("chains")
    write.add_argument("out")
    write.add_argument("--tile-chains")

    verify = commands.add_parser("check")
    verify.add_argument("--chains", required=True)
    verify.add_argument("--netlist", required=True)
    verify.add_argument("--run-log", required=True)
    verify.add_argument("--run-tables", required=True)
    verify.add_argument("--tile-chains")
    verify.add_argument("--tile-netlist")
    verify.add_argument("--summary")
    args = parser.parse_args()

    try:
        if args.command == "summary":
            Path(args.out).write_text(summary(args.chains, args.tile_chains))
            return 0
        for name in ("chains", "netlist", "run_log", "run_tables", "tile_chains", "tile_netlist", "summary"):
            path = getattr(args, name)
            if path is not None and (not Path(path).is_file() or Path(path).stat().st_size == 0):
                raise ChainFault(f"{path} is missing or empty")
        return check(args)
    except (ChainFault, OSError, ValueError) as fault:
        print(f"chains: FAIL, {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
