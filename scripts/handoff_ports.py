#!/usr/bin/env python3
# =============================================================================
# handoff_ports.py
# Pin bits that a netlist connects on each instance of a block
# =============================================================================
# usage: handoff_ports.py NETLIST TOP CELL OUT
#
# OUT has one line per connected bit: instance and pin, the pin bit-blasted
# as the LEF names it. A netlist pin the LEF lacks is dropped without a word
# when OpenROAD links, so the link check reads the connections from here.

import re
import sys


def tokens(text):
    """Verilog tokens, escaped identifiers whole."""
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            yield text[position:end]
            position = end
        elif text.startswith("//", position):
            position = text.find("\n", position) if "\n" in text[position:] else len(text)
        elif text.startswith("/*", position):
            position = text.index("*/", position) + 2
        elif char.isalnum() or char in "_$'":
            end = position
            while end < len(text) and (text[end].isalnum() or text[end] in "_$'."):
                end += 1
            yield text[position:end]
            position = end
        else:
            yield char
            position += 1


def declarations(stream):
    """Width of every vector declared in the module."""
    widths = {}
    index = 0
    while index < len(stream):
        if stream[index] in ("input", "output", "inout", "wire") and stream[index + 1] == "[":
            close = stream.index("]", index)
            high, low = (int(value) for value in "".join(stream[index + 2:close]).split(":"))
            index = close + 1
            while stream[index] != ";":
                if stream[index] != ",":
                    widths[stream[index]] = abs(high - low) + 1
                index += 1
        index += 1
    return widths


def expression_bits(parts, widths):
    """Bits of one connection: nets, slices and sized constants."""
    bits = 0
    index = 0
    while index < len(parts):
        part = parts[index]
        if part in ("{", "}", ","):
            index += 1
            continue
        sized = re.match(r"(\d+)'[bBhHdDoO]", part)
        if sized:
            bits += int(sized.group(1))
            index += 1
            continue
        # name[high:low] or name[bit]
        if index + 2 < len(parts) and parts[index + 1] == "[":
            close = parts.index("]", index)
            inside = "".join(parts[index + 2:close])
            if ":" in inside:
                high, low = (int(value) for value in inside.split(":"))
                bits += abs(high - low) + 1
            else:
                bits += 1
            index = close + 1
            continue
        bits += widths.get(part, 1)
        index += 1
    return bits


def instances(text, top, cell):
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"ports: no module {top}")
    stream = list(tokens(module.group(1)))
    widths = declarations(stream)
    found = []
    index = 0
    while index < len(stream):
        if stream[index] == cell and index + 2 < len(stream) and stream[index + 2] == "(":
            name = stream[index + 1].lstrip("\\")
            index += 3
            depth = 1
            pins = []
            while depth > 0:
                token = stream[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token == "." and depth == 1:
                    pin = stream[index + 1]
                    start = index + 3
                    level = 1
                    end = start
                    while level > 0:
                        if stream[end] == "(":
                            level += 1
                        elif stream[end] == ")":
                            level -= 1
                        end += 1
                    parts = stream[start:end - 1]
                    pins.append((pin, parts, expression_bits(parts, widths)))
                    index = end - 1
                index += 1
            found.append((name, pins))
        else:
            index += 1
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: handoff_ports.py NETLIST TOP CELL OUT")
    netlist, top, cell, out = sys.argv[1:]
    text = open(netlist).read()
    lines = []
    placed = instances(text, top, cell)
    for name, pins in placed:
        for pin, parts, bits in pins:
            if bits == 0:
                continue
            # A scalar net on the pin; a one-bit bus pin is matched in the check
            if len(parts) == 1 and bits == 1:
                lines.append(f"{name} {pin}")
            else:
                lines.extend(f"{name} {pin}[{bit}]" for bit in range(bits))
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ports: {len(placed)} instances of {cell} in {top}, {len(lines)} connected bits")
    return 0 if placed else 1


if __name__ == "__main__":
    sys.exit(main())
