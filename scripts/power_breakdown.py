#!/usr/bin/env python3
"""Typical power of sign-off runs by group of cells, with the spare cells' share apart.

power_breakdown.py [--lane LANE_RUN]... [--rst] [--branches] [--tree-out DIR] [LABEL=]RUN...
"""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TOLERANCE_MW = 0.01

# Cell classes by master name
CLASSES = [
    ("sram", r"RM_IHPSG13_"),
    ("lane", r"pce_lane$"),
    ("register", r"sg13g2_(s?dfrbpq?|sdfbbp|dlhr?q?|dllrq?)_\d+$"),
    ("gate", r"sg13g2_s?lgcp_\d+$"),
    ("buffer", r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$"),
    ("tie", r"sg13g2_tie(hi|lo)$"),
    ("physical", r"sg13g2_(fill_\d+|decap_\d+|antennanp)$"),
    ("logic", r"sg13g2_(a21oi?|a221oi|a22oi|and[234]|nand[234]b?|nor[234]b?|or[234]|o21ai|xor2|xnor2|mux[24]"
              r"|ebufn|einvn)_\d+$|sg13g2_sighold$"),
]

ROWS = [
    ("tree", "clock tree, buffers and inverters"),
    ("gates", "design clock gates"),
    ("registers", "registers"),
    ("srams", "SRAMs"),
    ("logic", "other logic"),
    ("spares", "spare cells, free"),
    ("physical", "fill, decap and antenna cells"),
    ("leakage", "leakage, all cells"),
    ("lanes", "lanes"),
]


class Error(Exception):
    pass


def cell_class(cell):
    for name, pattern in CLASSES:
        if re.match(pattern, cell):
            return name
    raise Error(f"unknown cell class {cell}")


def need(path):
    if not os.path.isfile(path):
        raise Error(f"missing {path}")
    return path


def file_hash(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def read_report(run):
    with open(need(os.path.join(run, "report.json"))) as stream:
        report = json.load(stream)
    for key in ("power_mw", "macro_power_mw"):
        if key not in report["figures"]:
            raise Error(f"{run}/report.json has no {key}")
    return report


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    instances = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n") != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Error(f"{path}: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage = (float(field) * 1e3 for field in fields[2:5])
            except ValueError:
                raise Error(f"{path}:{number}: not understood: {line.strip()}")
            if fields[0] in instances:
                raise Error(f"{path}:{number}: {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal + switching, leakage)
    return instances


def read_clock_groups(run, instances):
    path = need(os.path.join(run, "power", "clocks.log"))
    groups = {"clock": set(), "sequential": set()}
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
                if words[2] not in instances:
                    raise Error(f"{path}:{number}: {words[2]} is not in instances.tsv")
                groups[words[1]].add(words[2])
            elif words[:1] == ["CLOCK"] and len(words) == 4:
                continue
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise Error(f"{path}:{number}: not understood: {line.strip()}")
    if not finished:
        raise Error(f"{path} did not finish")
    return groups["clock"], groups["sequential"]


def read_tree(run, tree_out):
    odb = need(os.path.join(run, "layout", "final.odb"))
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-no_init", "-no_splash", "-exit",
               os.path.join(HERE, "power_tree.tcl")]
    result = subprocess.run(command, env=dict(os.environ, POWER_TREE_ODB=odb), capture_output=True, text=True)
    if result.returncode != 0:
        raise Error(f"power_tree.tcl on {odb} failed: {result.stdout[-500:]}{result.stderr[-500:]}")
    if tree_out:
        with open(os.path.join(tree_out, re.sub(r"\W+", "_", run.strip("/")) + ".tsv"), "w") as stream:
            stream.write(result.stdout)
    tree, sinks, loads, spares = {}, [], [], {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "TREE" and len(fields) == 10:
            tree[fields[1]] = dict(master=fields[2], level=int(fields[3]), branch=fields[4],
                                   sinks=int(fields[6]), spares=int(fields[7]))
        elif fields[0] == "SINK" and len(fields) == 10:
            sinks.append(dict(name=fields[1], master=fields[3], branch=fields[6], spare=fields[7] == "1"))
        elif fields[0] == "LOAD" and len(fields) == 5:
            loads.append(fields[3])
        elif fields[0] == "SPARE" and len(fields) == 4 and fields[3] in ("free", "used"):
            spares[fields[1]] = fields[3] == "free"
        else:
            raise Error(f"power_tree.tcl on {odb}: not understood: {line}")
    for master in loads:
        if cell_class(master) != "physical":
            raise Error(f"{odb}: a clock net drives {master}, which is neither tree cell nor clock pin")
    return tree, sinks, spares


def lane_power(run, report, instances, lane_runs):
    lanes = [name for name, (cell, _, _) in instances.items() if cell_class(cell) == "lane"]
    if not lanes:
        return [], 0.0, ""
    srams = sum(power + leakage for cell, power, leakage in instances.values() if cell_class(cell) == "sram")
    from_macros = report["figures"]["macro_power_mw"] - srams
    recorded = {path: digest for path, digest in report.get("inputs", {}).items()
                if path.endswith("/report.json")}
    for lane_run in lane_runs:
        digest = file_hash(need(os.path.join(lane_run, "report.json")))
        if digest in recorded.values():
            per_lane = read_report(lane_run)["figures"]["power_mw"]
            if abs(per_lane * len(lanes) - from_macros) > TOLERANCE_MW:
                raise Error(f"{len(lanes)} lanes of {lane_run} give {per_lane * len(lanes):.3f} mW, "
                            f"but {run}'s macro power leaves {from_macros:.3f} mW")
            return lanes, per_lane * len(lanes), f"{len(lanes)} x {per_lane:.3f} mW from {lane_run}"
    if lane_runs:
        raise Error(f"{run} read none of the lane runs given")
    return lanes, from_macros, "report.json's macro power less the SRAMs"


def breakdown(run, lane_runs, tree_out):
    report = read_report(run)
    instances = read_instances(run)
    clock_cells, sequential = read_clock_groups(run, instances)
    tree, sinks, spares = read_tree(run, tree_out)
    if set(tree) != clock_cells:
        extra = sorted(set(tree) ^ clock_cells)[:5]
        raise Error(f"{run}: the traced tree and clocks.log's clock group differ ({', '.join(extra)})")

    # Groups
    power = {key: 0.0 for key, _ in ROWS}
    cells = {key: 0 for key, _ in ROWS}
    spare = {key: [0, 0.0] for key in ("flops", "gates", "share", "alone", "used")}
    for name, (cell, dynamic, leakage) in instances.items():
        kind = cell_class(cell)
        free = spares.get(name, False)
        if free:
            group = "spares"
            spare["flops" if kind == "register" else "gates"][0] += 1
            spare["flops" if kind == "register" else "gates"][1] += dynamic + leakage
        elif name in clock_cells:
            if kind not in ("buffer", "gate"):
                raise Error(f"{run}: clock network cell {name} is a {cell}")
            group = "tree" if kind == "buffer" else "gates"
        elif kind == "register":
            if name not in sequential:
                raise Error(f"{run}: {name} ({cell}) is not clocked")
            group = "registers"
        elif kind == "gate":
            raise Error(f"{run}: clock gate {name} is outside the clock network")
        elif kind in ("buffer", "logic", "tie"):
            group = "logic"
        else:
            group = {"sram": "srams", "lane": "lanes", "physical": "physical"}[kind]
        if name in spares and not free:
            spare["used"][0] += 1
        power[group] += dynamic
        power["leakage"] += leakage
        cells[group] += 1
    lanes, power["lanes"], lane_source = lane_power(run, report, instances, lane_runs)

    # Tree power reaching free spare flops, by sink count
    for name, node in tree.items():
        if node["spares"] and not spares.get(name, False):
            _, dynamic, leakage = instances[name]
            spare["share"][0] += 1
            spare["share"][1] += (dynamic + leakage) * node["spares"] / node["sinks"]
            if node["spares"] == node["sinks"]:
                spare["alone"][0] += 1
                spare["alone"][1] += dynamic + leakage
    spare_sinks = sum(1 for sink in sinks if sink["spare"])
    if spare_sinks != spare["flops"][0]:
        raise Error(f"{run}: {spare['flops'][0]} free spare flops, but {spare_sinks} reached by the tree")

    total = sum(power.values())
    if abs(total - report["figures"]["power_mw"]) > TOLERANCE_MW:
        raise Error(f"{run}: groups add up to {total:.3f} mW, report.json says "
                    f"{report['figures']['power_mw']:.3f} mW")
    return dict(report=report, instances=instances, power=power, cells=cells, spare=spare, tree=tree, sinks=sinks,
                lanes=lanes, lane_source=lane_source, total=total)


def mw(value):
    return f"{value:.3f}".replace("-0.000", "0.000")


def table(header, rows, rst):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]

    def line(row):
        return "  ".join(text.ljust(width) if i == 0 else text.rjust(width)
                         for i, (text, width) in enumerate(zip(row, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    if rst:
        return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])
    return "\n".join([line(header), rule.replace("=", "-")] + [line(row) for row in rows])


def main_table(labels, results, rst):
    header = ["group"]
    for label in labels:
        header += [f"{label}, mW", "cells"]
    is_top = any(result["lanes"] for result in results)
    rows = []
    for key, text in ROWS:
        if key == "lanes" and not is_top:
            continue
        row = [text]
        for result in results:
            row += [mw(result["power"][key]), "" if key == "leakage" else f"{result['cells'][key]:,}"]
        rows.append(row)
    row = ["total, as report.json"]
    for result in results:
        row += [mw(result["total"]), ""]
    rows.append(row)
    if is_top:
        row = ["top alone, block less lanes"]
        for result in results:
            row += [mw(result["total"] - result["power"]["lanes"]), ""]
        rows.append(row)
    return table(header, rows, rst)


def spare_table(labels, results, rst):
    header = ["spare cells' share"]
    for label in labels:
        header += [f"{label}, mW", "cells"]
    items = [
        ("flops", "spare flops, clock pins"),
        ("share", "tree cells reaching them (estimate)"),
        ("alone", "of which with only spare sinks"),
        ("gates", "spare gates and ties"),
    ]
    rows = []
    for key, text in items:
        row = [text]
        for result in results:
            count, power = result["spare"][key]
            row += [mw(power), f"{count:,}"]
        rows.append(row)
    row = ["spare share"]
    for result in results:
        share = sum(result["spare"][key][1] for key in ("flops", "share", "gates"))
        row += [mw(share), ""]
    rows.append(row)
    row = ["spare cells used by an ECO"]
    for result in results:
        row += ["", f"{result['spare']['used'][0]:,}"]
    rows.append(row)
    return table(header, rows, rst)


def branch_table(labels, results, rst):
    header = ["tree by branch"]
    for label in labels:
        header += [f"{label}, mW", "cells", "small", "sinks"]
    branches = sorted({node["branch"] for result in results for node in result["tree"].values()})
    rows = []
    for branch in branches:
        row = [branch]
        for result in results:
            nodes = [(name, node) for name, node in result["tree"].items()
                     if node["branch"] == branch and re.match(r"sg13g2_(buf|inv|dlygate)", node["master"])]
            power = sum(result["instances"][name][1] for name, _ in nodes)
            small = sum(1 for _, node in nodes if re.match(r"sg13g2_(inv|buf)_[12]$", node["master"]))
            sinks = sum(1 for sink in result["sinks"] if sink["branch"] == branch)
            row += [mw(power), f"{len(nodes)}", f"{small}", f"{sinks}"]
        rows.append(row)
    return table(header, rows, rst)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each optionally as LABEL=RUN")
    parser.add_argument("--lane", action="append", default=[], help="lane run folder whose report a top read")
    parser.add_argument("--rst", action="store_true", help="reStructuredText tables")
    parser.add_argument("--branches", action="store_true", help="also the tree by branch")
    parser.add_argument("--tree-out", help="folder for the clock tree records")
    args = parser.parse_args()

    labels, results = [], []
    try:
        for argument in args.runs:
            label, _, run = argument.rpartition("=")
            result = breakdown(run, args.lane, args.tree_out)
            labels.append(label or result["report"]["name"])
            results.append(result)
    except (Error, OSError, ValueError, KeyError) as error:
        sys.exit(f"power_breakdown: {error}")

    print(main_table(labels, results, args.rst))
    print()
    print(spare_table(labels, results, args.rst))
    if args.branches:
        print()
        print(branch_table(labels, results, args.rst))
    print()
    print("Each group's power is without leakage, which is one row for all cells. Registers are the")
    print("function flops, and their internal power includes that of their clock pins, which the")
    print("per-instance figures do not split. The tree cells' share of the spare flops is an estimate")
    print("by sink count: each tree cell's power times the fraction of free spare flops among the clock")
    print("pins below it. Spare shares include leakage. The tree row includes the SRAM branch buffers.")
    if args.branches:
        print("By branch, small counts the tree's buf_1, buf_2, inv_1 and inv_2, and sinks are the clock")
        print("pins whose nearest clock gate or SRAM branch buffer upstream is the branch's.")
    for label, result in zip(labels, results):
        if result["lanes"]:
            print(f"{label}: lanes {result['lane_source']}.")


if __name__ == "__main__":
    main()
