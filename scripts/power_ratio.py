#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
KEYWORDS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


# NETLIST
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def reference(name, escaped):
    return f"\\{name} " if escaped else name


class Netlist:
    """Flat gate-level netlist: nets, ports and the net or constant on each instance pin."""

    def __init__(self, path, top):
        self.nets = {}          # name -> Verilog reference
        self.ports = []         # port bit names
        self.vectors = {}       # vector name -> (msb, lsb)
        self.instances = []     # (instance, cell, [(pin, net or '0' / '1')])
        self.read(Path(path).read_text(), top)

    def read(self, text, top):
        words = tokens(text)
        position = 0
        while position < len(words) and not (words[position] == "module" and plain(words[position + 1]) == top):
            position += 1
        if position == len(words):
            raise NetlistError(f"module {top} not found")
        while words[position] != ";":
            position += 1
        position += 1
        self.words = words
        while words[position] != "endmodule":
            word = words[position]
            if word in KEYWORDS:
                position = self.declaration(position)
            elif word == "assign":
                position = self.assignment(position)
            else:
                position = self.instance(position)
        del self.words

    def declaration(self, position):
        words = self.words
        kind = words[position]
        position += 1
        span = None
        if words[position] == "[":
            span = (int(words[position + 1]), int(words[position + 3]))
            position += 5
        while True:
            name = plain(words[position])
            verilog = reference(name, words[position].startswith("\\"))
            if span:
                self.vectors[name] = span
                for index in range(min(span), max(span) + 1):
                    self.add_net(f"{name}[{index}]", f"{verilog}[{index}]")
                    if kind != "wire":
                        self.ports.append(f"{name}[{index}]")
            else:
                self.add_net(name, verilog)
                if kind != "wire":
                    self.ports.append(name)
            position += 1
            if words[position] == ";":
                return position + 1
            position += 1

    def add_net(self, name, verilog):
        known = self.nets.get(name)
        if known is not None and known != verilog:
            raise NetlistError(f"net {name} is declared both as {known} and {verilog}")
        self.nets[name] = verilog

    def expression(self, position):
        """Returns the bits of a connection, most significant first."""
        words = self.words
        token = words[position]
        if token == "{":
            bits = []
            position += 1
            while words[position] != "}":
                part, position = self.expression(position)
                bits.extend(part)
                if words[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            if re.search(r"[xXzZ]", digits):
                raise NetlistError(f"unknown constant {token}")
            number = int(digits, base)
            return [str((number >> bit) & 1) for bit in reversed(range(int(width)))], position + 1
        name = plain(token)
        position += 1
        if words[position] == "[":
            bit = f"{name}[{words[position + 1]}]"
            if words[position + 2] != "]":
                raise NetlistError(f"part select on {name} is not handled")
            return [bit], position + 3
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position
        return [name], position

    # Both sides of an assign are declared nets, and each is probed on its own.
    def assignment(self, position):
        target, position = self.expression(position + 1)
        source, position = self.expression(position + 1)
        if len(target) != len(source):
            raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
        return position + 1

    def instance(self, position):
        words = self.words
        cell = plain(words[position])
        name = plain(words[position + 1])
        position += 2
        if words[position] != "(":
            raise NetlistError(f"unexpected {words[position]} after {cell} {name}")
        position += 1
        pins = []
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise NetlistError(f"{name}: ordered connections are not handled")
            pin = plain(words[position + 1])
            position += 3
            if words[position] == ")":
                position += 1
                continue
            bits, position = self.expression(position)
            position += 1
            if len(bits) == 1:
                pins.append((pin, bits[0]))
            else:
                for offset, bit in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - offset}]", bit))
        self.instances.append((name, cell, pins))
        return position + 2


# PROBE
def write_probe(args):
    netlist = Netlist(args.netlist, args.top)
    names = list(netlist.nets)
    bind = Path(args.bind)
    with bind.open("w") as out:
        out.write(f"// Generated by scripts/power_ratio.py from {args.netlist}\n")
        out.write(f"bind {args.top} power_probe #(.NETS({len(names)})) u_power_probe (.nets({{\n")
        out.write(",\n".join(netlist.nets[name] for name in reversed(names)))
        out.write("\n}));\n")
    Path(args.nets).write_text("".join(f"{name}\n" for name in names))
    print(f"probe: {len(names)} nets, {len(netlist.instances)} instances")


# ACTIVITY
def read_counts(path, nets):
    windows = {}
    counts = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "incomplete":
                raise NetlistError(f"{path}: {line.strip()}")
            if fields[0] == "window":
                windows[fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "end":
                if int(fields[1]) != len(nets) or len(counts) != len(nets):
                    raise NetlistError(f"{path}: {len(counts)} nets counted, {len(nets)} expected")
                return windows, counts
            else:
                counts.append(tuple(int(field) for field in fields[1:]))
    raise NetlistError(f"{path} ends early, the simulation did not finish")


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def durations(toggles, high, duration):
    return f"(T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles})"


def write_saif(args):
    netlist = Netlist(args.netlist, args.top)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    index = {name: number for number, name in enumerate(names)}
    windows, counts = read_counts(args.counts, names)
    scope = args.scope.split("/")
    for window, path in (("load", args.load), ("idle", args.idle)):
        start, end = windows[window]
        duration = end - start
        column = 0 if window == "load" else 2
        if duration <= 0:
            raise NetlistError(f"{window} window is empty")

        def entry(pin, net):
            if net in ("0", "1"):
                return f"({saif_name(pin)} {durations(0, duration if net == '1' else 0, duration)})"
            if net not in index:
                raise NetlistError(f"net {net} on {pin} was not probed")
            toggles, high = counts[index[net]][column:column + 2]
            return f"({saif_name(pin)} {durations(toggles, high, duration)})"

        with open(path, "w") as out:
            out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
            out.write(f"(DESIGN \"{args.top}\")\n(PROGRAM_NAME \"scripts/power_ratio.py\")\n")
            out.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
            for level in scope:
                out.write(f"(INSTANCE {level}\n")
            out.write("  (NET\n")
            for port in netlist.ports:
                out.write(f"    {entry(port, port)}\n")
            out.write("  )\n")
            for name, cell, pins in netlist.instances:
                if not pins:
                    continue
                out.write(f"  (INSTANCE {saif_name(name)}\n    (NET\n")
                for pin, net in pins:
                    out.write(f"      {entry(pin, net)}\n")
                out.write("    )\n  )\n")
            out.write(")\n" * len(scope))
            out.write(")\n")
        print(f"saif: {window} window {start / 1000:.1f} to {end / 1000:.1f} ns, {path}")


# TABLE
def read_results(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2:
            values[fields[0]] = fields[1:]
    return values


def write_table(args):
    rows = []
    failures = []
    print("Cell power is the internal, switching and leakage power of every standard cell: logic,")
    print("flip-flops, clock gates, clock buffers and tie cells. It leaves out the seven SRAM macros,")
    print("whose own Liberty power at the same corner is listed apart and added in the last column.")
    print()
    print(f"{'corner':<6} {'window':<6} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'cells':>9} {'SRAMs':>9} {'total':>9}   (mW)")
    for corner, path in zip(args.corners, args.results):
        if not Path(path).exists():
            failures.append(f"{corner}: no result file {path}")
            continue
        values = read_results(path)
        try:
            cells = {}
            totals = {}
            bare = {}
            spare_count = int(values["spare_cells"][0])
            for window in ("idle", "load"):
                internal, switching, leakage, cell_total = (float(value) * 1e3 for value in values[f"cells_{window}"])
                macro = float(values[f"macros_{window}"][3]) * 1e3
                spares = float(values[f"spares_{window}"][3]) * 1e3
                cells[window] = cell_total
                totals[window] = cell_total + macro
                bare[window] = cell_total - spares
                print(f"{corner:<6} {window:<6} {internal:9.3f} {switching:9.3f} {leakage:9.4f} "
                      f"{cell_total:9.3f} {macro:9.3f} {cell_total + macro:9.3f}")
            shares = []
            for window in ("idle", "load"):
                simulated, held, missing, pins = (int(value) for value in values[f"annotated_{window}"][1:5])
                shares.append((simulated / pins, held / pins, missing / pins))
        except (KeyError, ValueError, IndexError, ZeroDivisionError) as problem:
            failures.append(f"{corner}: incomplete result file {path} ({problem})")
            continue
        if cells["load"] <= 0.0 or totals["load"] <= 0.0:
            failures.append(f"{corner}: no load power")
            continue
        worst = max(shares, key=lambda share: share[2])
        rows.append((corner, cells["idle"] / cells["load"], totals["idle"] / totals["load"], bare["idle"] / bare["load"],
                     spare_count, (cells["idle"] - bare["idle"], cells["load"] - bare["load"]), worst))
    print()
    print(f"{'corner':<6} {'cells idle/load':>16} {'with SRAMs':>11} {'without spares':>15} {'simulated':>10} "
          f"{'held low':>9} {'unannotated':>12}")
    for corner, ratio, with_macros, without_spares, spare_count, spare_power, (simulated, held, missing) in rows:
        print(f"{corner:<6} {100 * ratio:15.1f}% {100 * with_macros:10.1f}% {100 * without_spares:14.1f}% "
              f"{100 * simulated:9.1f}% {100 * held:8.1f}% {100 * missing:11.2f}%")
        if ratio > args.limit / 100.0:
            failures.append(f"{corner}: cell power ratio {100 * ratio:.1f}% over the limit of {args.limit:g}%")
        if missing > args.unannotated / 100.0:
            failures.append(f"{corner}: {100 * missing:.2f}% of the pins have no activity, over {args.unannotated:g}%")
    print()
    print("Shares of pins: simulated from the workload, held low as unconnected inputs, and left to the")
    print("tool's propagated default. The spare cells' power is counted in the cell power; the column")
    print("without spares leaves it out of both windows.")
    for corner, _, _, _, spare_count, (idle, load), _ in rows:
        print(f"{corner}: {spare_count} spare cells, {1e3 * idle:.3f} uW idle, {1e3 * load:.3f} uW load")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"PASS cell power with the servo gate low is at most {args.limit:g}% of the load power at every corner")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    probe = commands.add_parser("probe")
    probe.add_argument("--netlist", required=True)
    probe.add_argument("--top", default="creek")
    probe.add_argument("--bind", required=True)
    probe.add_argument("--nets", required=True)

    saif = commands.add_parser("saif")
    saif.add_argument("--netlist", required=True)
    saif.add_argument("--top", default="creek")
    saif.add_argument("--nets", required=True)
    saif.add_argument("--counts", required=True)
    saif.add_argument("--scope", default="creek_tb/dut")
    saif.add_argument("--load", required=True)
    saif.add_argument("--idle", required=True)

    table = commands.add_parser("table")
    table.add_argument("--limit", type=float, default=15.0)
    table.add_argument("--unannotated", type=float, default=1.0)
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--results", nargs="+", required=True)

    args = parser.parse_args()
    try:
        if args.command == "probe":
            write_probe(args)
        elif args.command == "saif":
            write_saif(args)
        else:
            return write_table(args)
    except (NetlistError, OSError) as problem:
        print(f"power_ratio.py: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
