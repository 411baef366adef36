#!/usr/bin/env python3
"""Main figures of sign-off runs, from their report.json, as a reStructuredText table.

signoff_figures.py FOLDER... (each a run's --out folder). A missing report, or a figure
that a report lacks, stops the script.
"""
import json
import os
import sys

FIGURES = [
    ("verdict", "verdict", "{}"),
    ("release", "release", "{}"),
    ("checks passed", "passed", "{}"),
    ("setup, func, slow (ns)", "setup_slack_func_slow_1p08V_125C_ns", "{:.3f}"),
    ("hold, func, fast (ns)", "hold_slack_func_fast_1p32V_m40C_ns", "{:.3f}"),
    ("hold, func, slow (ns)", "hold_slack_func_slow_1p08V_125C_ns", "{:.3f}"),
    ("setup, shift, slow (ns)", "setup_slack_shift_slow_1p08V_125C_ns", "{:.2f}"),
    ("hold, shift, fast (ns)", "hold_slack_shift_fast_1p32V_m40C_ns", "{:.3f}"),
    ("clock latency, slow (ns)", "clock_latency_ns", "{:.3f}"),
    ("clock skew (ns)", "clock_skew_ns", "{:.3f}"),
    ("power, typical (mW)", "power_mw", "{:.2f}"),
    ("IR drop (%)", "ir_drop_pct", "{:.3f}"),
    ("DRC markers", "drc_violations", "{:.0f}"),
    ("die area (um2)", "die_area_um2", "{:,.0f}"),
    ("placed cells", "placed_cells", "{:,.0f}"),
    ("cell area (um2)", "cell_area_um2", "{:,.0f}"),
    ("lines (%)", "lines_percent", "{:.1f}"),
    ("branches (%)", "branches_percent", "{:.1f}"),
    ("mutants (%)", "mutants_percent", "{:.0f}"),
    ("control mutants (%)", "control_mutants_percent", "{:.0f}"),
]


def value(report, key):
    if key == "verdict":
        return report["verdict"]
    if key == "release":
        return "yes" if report["release"] else "no"
    if key == "passed":
        return sum(1 for check in report["checks"].values() if check["status"] == "pass")
    return report["figures"][key]


def main(folders):
    reports = []
    for folder in folders:
        path = os.path.join(folder, "report.json")
        try:
            with open(path) as stream:
                reports.append(json.load(stream))
        except (OSError, ValueError) as error:
            sys.exit(f"signoff_figures: {path}: {error}")
    rows = [["figure"] + [report["name"] for report in reports]]
    for label, key, form in FIGURES:
        try:
            rows.append([label] + [form.format(value(report, key)) for report in reports])
        except KeyError:
            sys.exit(f"signoff_figures: a report has no figure {key}")
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: signoff_figures.py FOLDER...")
    main(sys.argv[1:])
