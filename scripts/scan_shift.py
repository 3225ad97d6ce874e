#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("sclk", "rclk")
FLOP = re.compile(r"^sg13g2_s?df\w+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PORT_WIDTH = re.compile(r"^\s*(input|output)\s+\[(\d+):0\]\s+(scan_in|scan_out)\s*;")
CLOCK_TO_Q_NS = 1.0


class Problem(Exception):
    pass


def verilog_name(name):
    """The netlist's escaped identifier for a database name (which escapes brackets with a backslash)."""
    return "\\" + re.sub(r"\\(.)", r"\1", name) + " "


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Problem(f"{path}:{number}: expected index, clock, length and flops")
        index, clock, length, flops = int(fields[0]), fields[1], int(fields[2]), fields[3:]
        if clock not in CLOCKS:
            raise Problem(f"{path}:{number}: clock {clock} is neither of {', '.join(CLOCKS)}")
        if length != len(flops):
            raise Problem(f"{path}:{number}: length {length} but {len(flops)} flops listed")
        chains.append((index, clock, flops))
    if not chains:
        raise Problem(f"{path}: no chains")
    return chains


def read_netlist(path):
    cells = {}
    widths = {}
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1).startswith("sg13g2_"):
            cells[match.group(2).rstrip()] = match.group(1)
            continue
        match = PORT_WIDTH.match(line)
        if match:
            widths[match.group(3)] = int(match.group(2)) + 1
    return cells, widths


def cell_outputs(models, cell):
    """Output pins of a cell, from the kit's Verilog model."""
    text = Path(models).read_text()
    match = re.search(rf"^module {cell}\b.*?^\s*output\s+([^;]+);", text, re.M | re.S)
    if not match:
        raise Problem(f"{cell} has no model in {models}")
    return [pin.strip() for pin in match.group(1).split(",")]


def bench(args):
    chains = read_chains(args.chains)
    cells, widths = read_netlist(args.netlist)
    if not cells:
        raise Problem(f"{args.netlist}: no kit cells found")

    # CHAINS AGAINST THE NETLIST
    indices = sorted(index for index, _, _ in chains)
    ports = min(widths.get("scan_in", 0), widths.get("scan_out", 0))
    if indices != list(range(ports)):
        raise Problem(f"chain indices {indices} do not match scan_in/scan_out of width {ports}")
    listed = set()
    for index, _, flops in chains:
        for flop in flops:
            name = verilog_name(flop).rstrip()
            if name in listed:
                raise Problem(f"{flop} is listed twice")
            listed.add(name)
            if name not in cells:
                raise Problem(f"chain {index}: {flop} is not in the netlist")
            if not SCAN_FLOP.match(cells[name]):
                raise Problem(f"chain {index}: {flop} is a {cells[name]}, not a scan flop")
    unlisted = sorted(name for name, cell in cells.items() if SCAN_FLOP.match(cell) and name not in listed)
    if unlisted:
        raise Problem(f"{len(unlisted)} scan flops of the netlist are in no chain, first {unlisted[0]}")

    # FLOP DELAYS
    # Every flop gets a clock-to-output delay, so that a flop behind more clock buffers than its
    # neighbour in the chain samples the neighbour's old Q.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sdf_files = {}
    for cell in sorted({cell for cell in cells.values() if FLOP.match(cell)}):
        paths = "".join(f"\n    (IOPATH (posedge CLK) {pin} ({CLOCK_TO_Q_NS}) ({CLOCK_TO_Q_NS}))"
                        for pin in cell_outputs(args.models, cell))
        sdf = out / f"{cell}.sdf"
        sdf.write_text(f'(DELAYFILE\n  (SDFVERSION "3.0")\n  (TIMESCALE 1ns)\n'
                       f'  (CELL (CELLTYPE "{cell}") (INSTANCE)\n    (DELAY (ABSOLUTE{paths}))\n  )\n)\n')
        sdf_files[cell] = sdf.resolve()

    # BENCH INCLUDE
    chains.sort()
    lines = [f"// Written by scripts/scan_shift.py from {args.chains} and {args.netlist}.",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int FLOPS = {sum(len(flops) for _, _, flops in chains)};",
             f"localparam int LONGEST = {max(len(flops) for _, _, flops in chains)};",
             "",
             "int chain_length [CHAINS];",
             "int chain_first [CHAINS];",
             "bit chain_on_rclk [CHAINS];",
             "string flop_name [FLOPS];",
             "wire [FLOPS-1:0] peek;",
             ""]
    setup = []
    first = 0
    for index, clock, flops in chains:
        setup.append(f"  chain_length[{index}] = {len(flops)};")
        setup.append(f"  chain_first[{index}] = {first};")
        setup.append(f"  chain_on_rclk[{index}] = {int(clock == 'rclk')};")
        for position, flop in enumerate(flops):
            name = verilog_name(flop)
            lines.append(f"assign peek[{first + position}] = dut.{name}.Q;")
            setup.append(f'  flop_name[{first + position}] = "{name[1:-1]}";')
        first += len(flops)
    for name, cell in sorted(cells.items()):
        if FLOP.match(cell):
            setup.append(f'  $sdf_annotate("{sdf_files[cell]}", dut.{name} );')
    lines += ["", "initial begin"] + setup + ["end", ""]
    (out / "scan_chains.svh").write_text("\n".join(lines))
    print(f"{len(chains)} chains, {first} flops, {sum(1 for cell in cells.values() if FLOP.match(cell))} flop delays")


def swap(args):
    """Chain list with two neighbouring flops of one chain exchanged."""
    chains = read_chains(args.chains)
    index, clock, flops = chains[0]
    middle = len(flops) // 2
    flops[middle], flops[middle + 1] = flops[middle + 1], flops[middle]
    lines = [" ".join([str(i), c, str(len(f))] + f) for i, c, f in chains]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"chain {index}: positions {middle} and {middle + 1} exchanged")


def cut(args):
    """Netlist with the scan input of one flop in the middle of a chain left open."""
    chains = read_chains(args.chains)
    index, clock, flops = chains[-1]
    victim = verilog_name(flops[len(flops) // 2]).rstrip()
    text = Path(args.netlist).read_text().splitlines(keepends=True)
    inside = False
    done = False
    for number, line in enumerate(text):
        match = INSTANCE.match(line)
        if match:
            inside = match.group(2).rstrip() == victim
        if inside and ".SCD(" in line:
            text[number] = re.sub(r"\.SCD\((?:[^()]|\([^()]*\))*\)", ".SCD()", line)
            done = True
            break
    if not done:
        raise Problem(f"SCD of {victim} not found in {args.netlist}")
    Path(args.output).write_text("".join(text))
    print(f"chain {index}: {victim[1:]}/SCD left open")


def main():
    parser = argparse.ArgumentParser(description="scan shift bench files and self-test inputs")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("bench")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("models")
    command.add_argument("out")
    command.set_defaults(run=bench)
    command = commands.add_parser("swap")
    command.add_argument("chains")
    command.add_argument("output")
    command.set_defaults(run=swap)
    command = commands.add_parser("cut")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("output")
    command.set_defaults(run=cut)
    args = parser.parse_args()
    try:
        args.run(args)
    except (Problem, OSError) as problem:
        print(f"scan_shift.py: {problem}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
