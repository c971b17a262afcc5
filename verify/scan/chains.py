# =============================================================================
# chains.py
# Scan chain definitions reader and tile report conversion
# =============================================================================

import re
import sys
from dataclasses import dataclass


@dataclass
class Element:
    chain: int
    position: int
    instance: str
    cell: str
    clock: str
    kind: str
    inversion: int


class ChainError(Exception):
    pass


# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------
def cell_kind(cell):
    if re.match(r"SDF[HL]x|DFFHQNx", cell):
        return "flop"
    if re.match(r"D[HL]Lx", cell):
        return "latch"
    raise ChainError(f"{cell} is not a scan cell or lock-up latch")


def cell_inversion(cell):
    # SDFH, SDFL and the DFFHQN head have only QN, latches pass the bit through
    return 1 if cell_kind(cell) == "flop" else 0


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


# -----------------------------------------------------------------------------
# Chain definitions
# -----------------------------------------------------------------------------
# The hand-off format of flow/common/write_chains.tcl has ten columns:
# chain position kind instance pin cell clock length inverted parity. A tile
# segment of a cluster chain is one line there and is expanded here from the
# tile's own definitions. The interim format has seven columns: chain
# position instance cell clock kind inversion.
KINDS = {"head": "head", "flop": "flop", "lockup": "latch", "latch": "latch"}


def read_chain_file(path, tile_path=None):
    chains = {}
    in_file_order = set()
    next_parity = {}
    tile = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.lstrip().startswith("#") or not line.strip():
                continue
            fields = line.split()
            where = f"{path}:{number}"
            if len(fields) == 10:
                chain, position, kind, instance, pin, cell, clock, length, inverted, parity = fields

                # The benches take every inversion to be in a cell. An inverter on
                # a scan net would show as a parity step, and is refused.
                if next_parity.get(chain, int(parity)) != int(parity):
                    raise ChainError(f"{where}: inversion on the scan net before {instance}")
                next_parity[chain] = int(parity) ^ int(inverted)
                in_file_order.add(int(chain))
                if kind == "port":
                    continue
                if kind == "segment":
                    if tile is None:
                        if tile_path is None:
                            raise ChainError(f"{where}: a tile segment needs the tile's chain file")
                        tile = read_chain_file(tile_path)
                    segment = int(pin.split("[")[1].rstrip("]"))
                    if segment not in tile or shift_cycles(tile[segment]) != int(length):
                        raise ChainError(f"{where}: tile segment {segment} does not match {tile_path}")
                    for element in tile[segment]:
                        chains.setdefault(int(chain), []).append(Element(
                            int(chain), 0, f"{plain_name(instance)}/{element.instance}", element.cell,
                            clock, element.kind, element.inversion))
                    continue
                fields = [chain, position, instance, cell, clock, KINDS.get(kind, kind), inverted]
            if len(fields) != 7:
                raise ChainError(f"{where}: expected 7 or 10 fields, found {len(fields)}")
            chain, position, instance, cell, clock, kind, inversion = fields
            try:
                element = Element(int(chain), int(position), plain_name(instance), cell, clock,
                                  kind, int(inversion))
            except ValueError:
                raise ChainError(f"{where}: chain, position and inversion must be integers")
            if kind not in KINDS.values():
                raise ChainError(f"{where}: unknown kind {kind}")
            if element.inversion != cell_inversion(cell):
                raise ChainError(f"{where}: inversion {inversion} does not match {cell}")
            chains.setdefault(element.chain, []).append(element)

    if not chains:
        raise ChainError(f"{path}: no chain elements")
    for chain, elements in chains.items():
        if chain not in in_file_order:
            elements.sort(key=lambda element: element.position)
            positions = [element.position for element in elements]
            first = positions[0]
            if positions != list(range(first, first + len(positions))):
                raise ChainError(f"{path}: positions of chain {chain} are not contiguous")
        for index, element in enumerate(elements):
            element.position = index
        if elements[-1].kind != "latch":
            raise ChainError(f"{path}: chain {chain} does not end in a lock-up latch")
    return dict(sorted(chains.items()))


def shift_cycles(elements):
    # The head flop and the first flop behind it take the same bit in one
    # shift cycle, so the head adds no cycle. The tail latch adds none either.
    flops = sum(1 for element in elements if element.kind == "flop")
    if flops == 0:
        raise ChainError(f"chain {elements[0].chain} has no flops")
    return flops


def write_chain_file(chains, path):
    with open(path, "w") as text:
        for elements in chains.values():
            for element in elements:
                text.write(f"{element.chain} {element.position} {element.instance} {element.cell} "
                           f"{element.clock} {element.kind} {element.inversion}\n")


# -----------------------------------------------------------------------------
# Netlist instances
# -----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$|^\s*(\w+)\s+(\\\S+|\w+)\s*\(\.")


def netlist_instances(path):
    """Cell and clock net of every kit cell instance of the netlist."""
    cells = {}
    clocks = {}
    name = None
    with open(path) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match:
                cell = match.group(1) or match.group(3)
                name = (match.group(2) or match.group(4)).lstrip("\\")
                cells[name] = cell
            if name is not None and ".CLK(" in line:
                clocks[name] = re.search(r"\.CLK\(\s*(\\\S+ |[\w\[\]]+)\s*\)", line).group(1).strip().lstrip("\\")
            if line.rstrip().endswith(");"):
                name = None
    return cells, clocks


# -----------------------------------------------------------------------------
# Tile stitch report
# -----------------------------------------------------------------------------
def from_stitch_report(report, netlist):
    """Chain definitions from the tile stitch report ("segment instance" lines)."""
    cells, clocks = netlist_instances(netlist)
    chains = {}
    with open(report) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ChainError(f"{report}:{number}: expected segment and instance")
            segment, instance = int(fields[0]), plain_name(fields[1])
            if instance not in cells:
                raise ChainError(f"{report}:{number}: {instance} is not in {netlist}")
            cell = cells[instance]
            elements = chains.setdefault(segment, [])
            elements.append(Element(segment, len(elements), instance, cell, clocks.get(instance, "-"),
                                    cell_kind(cell), cell_inversion(cell)))
    return chains


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: chains.py STITCH_REPORT NETLIST CHAIN_FILE")
    try:
        write_chain_file(from_stitch_report(sys.argv[1], sys.argv[2]), sys.argv[3])
    except ChainError as error:
        sys.exit(f"chains: {error}")
