#!/usr/bin/env python3
"""Compare a global-route parasitic estimate with an extracted SPEF, net by net."""
import argparse
import re
import statistics
import sys

UNIT = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                scale, unit = line.split()[1:3]
                cap_unit = float(scale) * UNIT[unit.upper()]
            elif line.startswith("*R_UNIT"):
                scale, unit = line.split()[1:3]
                res_unit = float(scale) * UNIT[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
                elif parts and parts[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = None
            if line.startswith("*D_NET"):
                section = None
                _, name, total = line.split()[:3]
                net = names.get(name, name).replace("\\", "")
                nets[net] = [float(total) * cap_unit, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net:
                parts = line.split()
                if len(parts) == 4:
                    nets[net][1] += float(parts[3]) * res_unit
    if cap_unit is None or res_unit is None:
        sys.exit(f"rc_compare: no C_UNIT or R_UNIT in {path}")
    return nets


def read_guide_lengths(path, layers):
    """Wire length per layer of each net's global route, from the router's guides (in um)."""
    lengths = {}
    net = None
    with open(path) as guides:
        for line in guides:
            parts = line.split()
            if not parts or parts[0] == "(":
                continue
            if parts[0] == ")":
                net = None
            elif len(parts) == 1:
                net = parts[0].replace("\\", "")
                lengths[net] = [0.0] * len(layers)
            elif len(parts) == 5 and net and parts[4] in layers:
                x1, y1, x2, y2 = map(int, parts[:4])
                # A guide box spans the gcells that a segment crosses, so one gcell is taken off.
                gcell = min(x2 - x1, y2 - y1)
                length = max(x2 - x1, y2 - y1) - gcell
                if length > 0:
                    lengths[net][layers.index(parts[4])] += length
    return lengths


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit_layers(guides, extracted, dbu, layers, min_um):
    """Least-squares fit of extracted capacitance on routed length per layer, with no term per net, since
    the estimate has none."""
    lengths = read_guide_lengths(guides, layers)
    samples = []
    for net, per_layer in lengths.items():
        per_layer = [value / dbu for value in per_layer]
        if net in extracted and sum(per_layer) > min_um:
            samples.append((per_layer, extracted[net][0] * 1e15))
    if len(samples) < 100:
        sys.exit(f"rc_compare: only {len(samples)} nets to fit")
    size = len(layers)
    normal = [[sum(x[i] * x[j] for x, _ in samples) for j in range(size)] for i in range(size)]
    right = [sum(x[i] * y for x, y in samples) for i in range(size)]
    coefficients = solve(normal, right)
    ratios = sorted(y / sum(c * v for c, v in zip(coefficients, x)) for x, y in samples)
    print(f"layer fit over {len(samples)} nets longer than {min_um:g} um:")
    for layer, value in zip(layers, coefficients):
        print(f"  {layer}: {value:.4f} fF/um")
    print(f"  extracted/fit: median {statistics.median(ratios):.3f}, "
          f"p10 {ratios[int(0.1 * len(ratios))]:.3f}, p90 {ratios[int(0.9 * len(ratios))]:.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--min-ff", type=float, default=20.0)
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--match", default="")
    parser.add_argument("--guides", help="global-route guides of the same placement, for a fit per layer")
    parser.add_argument("--dbu", type=float, default=1000.0)
    args = parser.parse_args()
    estimate = read_spef(args.estimate)
    extracted = read_spef(args.extracted)
    if args.guides:
        fit_layers(args.guides, extracted, args.dbu, ["Metal2", "Metal3", "Metal4", "Metal5"], 50.0)
    common = [name for name in extracted if name in estimate]
    if len(common) < 0.9 * len(extracted):
        sys.exit(f"rc_compare: only {len(common)} of {len(extracted)} extracted nets are in the estimate")
    rows = []
    for name in common:
        cap_x, res_x = extracted[name]
        cap_e, res_e = estimate[name]
        if cap_x * 1e15 < args.min_ff or cap_e <= 0:
            continue
        if args.match and not re.search(args.match, name):
            continue
        rows.append((name, cap_e * 1e15, cap_x * 1e15, res_e, res_x))
    if not rows:
        sys.exit("rc_compare: no net to compare")
    ratios = sorted(row[2] / row[1] for row in rows)
    res_ratios = sorted(row[4] / row[3] for row in rows if row[3] > 0)
    quantile = lambda values, q: values[min(len(values) - 1, int(q * len(values)))]
    print(f"nets compared: {len(rows)} (extracted total over {args.min_ff:g} fF, {len(common)} nets in both)")
    print(f"capacitance extracted/estimate: median {statistics.median(ratios):.3f}, "
          f"p10 {quantile(ratios, 0.1):.3f}, p90 {quantile(ratios, 0.9):.3f}, max {ratios[-1]:.3f}")
    print(f"resistance extracted/estimate: median {statistics.median(res_ratios):.3f}, "
          f"p10 {quantile(res_ratios, 0.1):.3f}, p90 {quantile(res_ratios, 0.9):.3f}")
    total_e = sum(row[1] for row in rows)
    total_x = sum(row[2] for row in rows)
    print(f"sum of capacitance: estimate {total_e / 1000:.2f} pF, extracted {total_x / 1000:.2f} pF, ratio {total_x / total_e:.3f}")
    print(f"largest extracted nets:")
    print(f"  {'net':40s} {'est fF':>8s} {'ext fF':>8s} {'ratio':>6s} {'est ohm':>8s} {'ext ohm':>8s}")
    for name, cap_e, cap_x, res_e, res_x in sorted(rows, key=lambda row: -row[2])[:args.top]:
        print(f"  {name[:40]:40s} {cap_e:8.1f} {cap_x:8.1f} {cap_x / cap_e:6.2f} {res_e:8.0f} {res_x:8.0f}")


if __name__ == "__main__":
    main()
