#!/usr/bin/env python3
# =============================================================================
# bad_tile.py
# Faulty tile netlists and chain files for the shift checks
# =============================================================================

import sys

FAULTS = {
    "short-chain": "chain file whose segment 1 lacks its last flop",
    "swapped-flops": "netlist with two neighbouring flops of segment 0 exchanged in the chain",
    "registered-scan-en": "netlist whose flops take scan_en through a register (finding R9)",
}


def read_chains(path):
    return [line.split() for line in open(path) if line.strip()]


def instance_lines(lines, name):
    """Line numbers of the pin connections of one instance."""
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 2 and fields[1].lstrip("\\") == name:
            pins = [number]
            while not lines[pins[-1]].rstrip().endswith(");"):
                pins.append(pins[-1] + 1)
            return pins
    sys.exit(f"bad_tile: {name} is not in the netlist")


def pin_net(lines, pins, pin):
    for number in pins:
        if f".{pin}(" in lines[number]:
            return number, lines[number].split(f".{pin}(", 1)[1].rsplit(")", 1)[0].rstrip(")")
    sys.exit(f"bad_tile: no {pin} pin")


def set_pin(lines, pins, pin, net):
    number, old = pin_net(lines, pins, pin)
    lines[number] = lines[number].replace(f".{pin}({old})", f".{pin}({net})")


def short_chain(chains):
    segment = [fields for fields in chains if fields[0] == "1"]
    last_flop = [fields for fields in segment if fields[5] == "flop"][-1]
    kept = []
    for fields in chains:
        if fields is last_flop:
            continue
        if fields[0] == "1" and fields[5] == "latch":
            fields = fields[:1] + [str(int(fields[1]) - 1)] + fields[2:]
        kept.append(fields)
    return [" ".join(fields) + "\n" for fields in kept]


def swapped_flops(lines, chains, position=100):
    names = {int(fields[1]): fields[2] for fields in chains if fields[0] == "0"}
    pins = [instance_lines(lines, names[position + k]) for k in range(3)]
    inputs = [pin_net(lines, pin, "SI")[1] for pin in pins]

    # p-1 > p+1 > p > p+2
    set_pin(lines, pins[1], "SI", inputs[0])
    set_pin(lines, pins[0], "SI", inputs[2])
    set_pin(lines, pins[2], "SI", inputs[1])
    return lines


def registered_scan_en(lines):
    flops = 0
    for number, line in enumerate(lines):
        if line.lstrip().startswith("SDFH"):
            pins = instance_lines(lines[number:number + 8], line.split()[1].lstrip("\\"))
            pins = [number + pin for pin in pins]
            set_pin(lines, pins, "SE", "scan_en_late")
            flops += 1
    first_wire = next(number for number, line in enumerate(lines) if line.lstrip().startswith("wire "))
    lines[first_wire:first_wire] = [" wire scan_en_late_n;\n", " wire scan_en_late;\n"]
    end = max(number for number, line in enumerate(lines) if line.startswith("endmodule"))
    lines[end:end] = [
        " DFFHQNx1_ASAP7_75t_R scan_en_late_reg (.CLK(clk), .D(scan_en), .QN(scan_en_late_n));\n",
        " INVx1_ASAP7_75t_R scan_en_late_inv (.A(scan_en_late_n), .Y(scan_en_late));\n",
    ]
    print(f"bad_tile: {flops} flops take the registered scan_en")
    return lines


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in FAULTS:
        sys.exit("usage: bad_tile.py " + "|".join(FAULTS) + " NETLIST CHAINS OUT")
    fault, netlist, chains_path, out = sys.argv[1:]
    chains = read_chains(chains_path)
    if fault == "short-chain":
        result = short_chain(chains)
    else:
        lines = open(netlist).readlines()
        result = swapped_flops(lines, chains) if fault == "swapped-flops" else registered_scan_en(lines)
    with open(out, "w") as text:
        text.writelines(result)
    print(f"bad_tile: {FAULTS[fault]} in {out}")


if __name__ == "__main__":
    main()
