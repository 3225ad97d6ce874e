#!/usr/bin/env python3
"""Main figures of one or more sign-off reports side by side, for run records and the README.

Usage: scripts/report_figures.py LABEL=build/signoff/creek/report.json [LABEL=...] [--markdown]

Reads each report.json that `signoff run` writes and prints one row per figure: slack per mode and
corner, clock-pin slew, the worst electrical items, area, power, IR drop, bench latency and the
frozen figures of an ECO. A figure that a report does not hold is printed as 'not in report'.
Exit status 1 if a report cannot be read.
"""
import json
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


def load(argument):
    label, _, path = argument.partition("=")
    if not path:
        sys.exit(f"report_figures: argument {argument} is not LABEL=PATH")
    try:
        with open(path) as handle:
            return label, json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"report_figures: cannot read {path}: {error}")


def figure(report, key, digits=3):
    value = report.get("figures", {}).get(key)
    if value is None:
        return "not in report"
    if isinstance(value, float):
        return f"{value:+.{digits}f}" if key.startswith(("setup", "hold")) else f"{value:,.{digits}f}"
    return f"{value:,}" if isinstance(value, int) else str(value)


def item_text(report, check, name):
    for item in report.get("checks", {}).get(check, {}).get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    return "not in report"


def rows(report):
    out = [("verdict", report.get("verdict", "not in report"))]
    for mode in ("func", "shift"):
        for kind in ("setup", "hold"):
            values = [figure(report, f"{kind}_slack_{mode}_{corner}_ns") for _, corner in CORNERS]
            out.append((f"{kind} {mode} slow / typ / fast (ns)", " / ".join(values)))
    out.append(("clock-pin slew (ps)", figure(report, "clock_slew_ps", 2)))
    out.append(("worst slew, func slow", item_text(report, "electrical", "slew/func/slow_1p08V_125C")))
    out.append(("worst load, func slow", item_text(report, "electrical", "capacitance/func/slow_1p08V_125C")))
    out.append(("cell area (um2)", figure(report, "cell_area_um2", 0)))
    out.append(("placed cells", figure(report, "placed_cells")))
    out.append(("power (mW)", figure(report, "power_mw", 2)))
    out.append(("IR drop (%)", figure(report, "ir_drop_pct", 3)))
    out.append(("position latency (cycles)", figure(report, "bench_position_latency_cycles", 0)))
    for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        out.append((key.replace("_", " "), figure(report, key)))
    return out


def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
    if not arguments:
        sys.exit(__doc__)
    reports = [load(a) for a in arguments]
    table = [rows(r) for _, r in reports]
    names = [name for name, _ in table[0]]
    labels = [label for label, _ in reports]
    if "--markdown" in sys.argv:
        print("| figure | " + " | ".join(labels) + " |")
        print("|---|" + "---|" * len(labels))
        for index, name in enumerate(names):
            print(f"| {name} | " + " | ".join(t[index][1] for t in table) + " |")
    else:
        for index, name in enumerate(names):
            print(name)
            for label, t in zip(labels, table):
                print(f"  {label}: {t[index][1]}")


if __name__ == "__main__":
    main()
