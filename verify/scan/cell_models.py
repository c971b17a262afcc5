#!/usr/bin/env python3
# =============================================================================
# cell_models.py
# Kit cell models reduced to the cells of the netlists
# =============================================================================

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)\s*\(")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(")


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as text:
            for line in text:
                match = INSTANCE.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


def split_models(paths):
    """Cell modules by name, and the guarded primitive blocks in file order."""
    modules = {}
    primitives = {}
    for path in paths:
        with open(path) as text:
            lines = text.readlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            match = MODULE.match(line)
            if match:
                end = index
                while not lines[end].startswith("endmodule"):
                    end += 1
                modules.setdefault(match.group(1), lines[index:end + 1])
                index = end + 1
                continue
            guard = re.match(r"^`ifdef\s+(_udp_def_\w+)", line)
            if guard:
                end = index
                while not lines[end].startswith("`endif"):
                    end += 1
                primitives.setdefault(guard.group(1), lines[index:end + 1])
                index = end + 1
                continue
            index += 1
    return modules, primitives


def storage(name, line):
    # Flops store through a nonblocking assignment, so every flop that a
    # clock edge reaches, through clock gates as well, takes its D from
    # before the edge. Output delays then have no race left to settle.
    flop = re.match(r"^(\s*)altos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);", line)
    if flop:
        indent, state, clock, data = flop.groups()
        return (f"{indent}reg stored;\n{indent}always @(posedge {clock}) stored <= {data};\n"
                f"{indent}assign {state} = stored;\n")
    if re.match(r"^\s*altos_dff_err\b", line):
        return ""
    if re.match(r"^\s*altos_(dff|latch)\w*\s*\(", line) and not re.match(r"^\s*altos_latch \(", line):
        raise ValueError(f"{name}: no reduced model of {line.strip()}")
    return re.sub(r"^(\s*)buf #\([\d.]+\) ", r"\1buf ", line)


def reduce_module(name, lines):
    # Everything after the "// Timing" label only feeds the specify block,
    # whose timing checks also drive the delayed_ copies of the inputs. Those
    # become plain assignments, as without timing checks.
    body = []
    for line in lines:
        if line.strip() == "// Timing":
            break
        body.append(line)
    else:
        raise ValueError(f"{name}: no timing section")
    body = [storage(name, line) for line in body]
    text = "".join(body)
    inputs = re.findall(r"^\s*input\s+([^;]+);", text, re.M)
    pins = [pin.strip() for group in inputs for pin in group.split(",")]
    body += [f"\tassign delayed_{pin} = {pin};\n" for pin in pins if re.search(rf"\bdelayed_{pin}\b", text)]
    body.append("endmodule\n")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--netlists", nargs="+", required=True)
    arguments = parser.parse_args()

    cells = used_cells(arguments.netlists)
    modules, primitives = split_models(arguments.models)
    missing = sorted(cells - modules.keys())
    if missing:
        sys.exit(f"cell_models: no model of {' '.join(missing)}")

    text = ["`timescale 1ns/10ps\n"]
    for block in primitives.values():
        text += block
    try:
        for name in sorted(cells):
            text += ["`celldefine\n"] + reduce_module(name, modules[name]) + ["`endcelldefine\n"]
    except ValueError as error:
        sys.exit(f"cell_models: {error}")
    with open(arguments.out, "w") as out:
        out.writelines(text)
    print(f"cell_models: {len(cells)} cells of {len(modules)} in {arguments.out}")


if __name__ == "__main__":
    main()
