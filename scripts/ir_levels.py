#!/usr/bin/env python3
"""Static IR drop of a lane and the top added up, from their sign-off runs: ir_levels.py LANE_RUN TOP_RUN"""
import csv
import hashlib
import json
import os
import re
import sys

# Limit of the specification for both levels together, in percent of the supply (the plan, section Power)
LIMIT_PCT = 3.0
NETS = ("VDD", "VSS")

failures = 0


def check(name, passed, text):
    global failures
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))
    if not passed:
        failures += 1


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The run must have passed, on the DEF and netlists that stand in build/ now
def check_run(folder, design):
    name = os.path.basename(os.path.normpath(folder))
    report_file = os.path.join(folder, "report.json")
    if not os.path.isfile(report_file):
        check(name + " report", False, report_file + " is missing")
        return
    with open(report_file) as stream:
        report = json.load(stream)
    verdict = report["verdict"]
    check(name + " verdict", verdict == "PASS" and report["top"] == design,
          "the run of %s in %s says %s" % (report["top"], folder, verdict))
    changed = []
    layouts = [path for path in report["inputs"] if re.search(r"\.(def|v)$", path)]
    for path in layouts:
        recorded = report["inputs"][path]
        if not re.fullmatch(r"[0-9a-f]{64}", str(recorded)):
            changed.append(path + " has no hash in the record")
        elif not os.path.isfile(path):
            changed.append(path + " is missing")
        elif file_hash(path) != recorded:
            changed.append(path + " has changed since the run")
    if not any(path.endswith(".def") for path in layouts):
        changed.append("the run recorded no DEF")
    check(name + " layout", not changed,
          ", ".join(changed) if changed else "%d DEF and netlist files as the run recorded them" % len(layouts))


# Supply and worst drop of one net from the solver's summary, in volts, or None
def net_summary(folder, net):
    name = os.path.basename(os.path.normpath(folder))
    log = os.path.join(folder, "ir", net + ".log")
    if not os.path.isfile(log):
        check("%s ir %s" % (name, net), False, log + " is missing")
        return None
    with open(log) as stream:
        text = stream.read()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V$", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V$", text, re.M)
    if not supply or not worst:
        check("%s ir %s" % (name, net), False, log + " has no supply voltage or no worst drop")
        return None
    return float(supply.group(1)), float(worst.group(1))


# The lane instances of the top, from its final netlist, or None
def lane_instances(folder):
    netlist = os.path.join(folder, "layout", "final.v")
    if not os.path.isfile(netlist):
        check(os.path.basename(os.path.normpath(folder)) + " netlist", False, netlist + " is missing")
        return None
    with open(netlist) as stream:
        lanes = sorted(re.findall(r"^\s*pce_lane\s+(\S+)\s*\(", stream.read(), re.M))
    check("lane instances", len(lanes) == 4, "%d in %s: %s" % (len(lanes), netlist, " ".join(lanes)))
    return lanes if lanes else None


# Voltage that the top's solver gives at each lane instance's terminal on the net
def lane_pin_voltages(folder, net, lanes):
    table = os.path.join(folder, "ir", net + ".voltage.csv")
    name = os.path.basename(os.path.normpath(folder))
    if not os.path.isfile(table):
        check("%s ir %s pins" % (name, net), False, table + " is missing")
        return None
    found = {}
    with open(table, newline="") as stream:
        for row in csv.DictReader(stream):
            if row.get("Instance") in lanes and row.get("Terminal") == net:
                found[row["Instance"]] = float(row["Voltage"])
    missing = [lane for lane in lanes if lane not in found]
    if missing:
        check("%s ir %s pins" % (name, net), False, "%s has no row for %s" % (table, " ".join(missing)))
        return None
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: ir_levels.py LANE_RUN TOP_RUN")
        return 2
    lane_run, top_run = sys.argv[1], sys.argv[2]
    label = "%s+%s" % (os.path.basename(os.path.normpath(lane_run)), os.path.basename(os.path.normpath(top_run)))

    check_run(lane_run, "pce_lane")
    check_run(top_run, "pce_top")
    lanes = lane_instances(top_run)

    # Both nets are taken as a share of the power net's supply, as at each level
    lane_nets = {net: net_summary(lane_run, net) for net in NETS}
    top_nets = {net: net_summary(top_run, net) for net in NETS}
    supply = lane_nets["VDD"][0] if lane_nets["VDD"] else None
    if supply is not None and top_nets["VDD"] and (supply <= 0 or abs(top_nets["VDD"][0] - supply) > 1e-6):
        check("supply", False, "the lane's run gives %g V and the top's %g V" % (supply, top_nets["VDD"][0]))
        supply = None

    for net in NETS:
        pins = lane_pin_voltages(top_run, net, lanes) if lanes else None
        if supply is None or None in (lane_nets[net], top_nets[net], pins):
            continue
        inside = lane_nets[net][1]
        level = supply if net == "VDD" else 0.0
        worst_lane, worst_total = None, -1.0
        for name in lanes:
            at_pins = abs(level - pins[name])
            total = inside + at_pins
            print("  %s %s: lane %.3f mV + top at its pins %.3f mV = %.3f mV (%.4f%%)"
                  % (net, name, inside * 1e3, at_pins * 1e3, total * 1e3, 100 * total / supply))
            if total > worst_total:
                worst_lane, worst_total = name, total
        limit = LIMIT_PCT / 100 * supply
        check("%s both levels" % net, worst_total <= limit,
              "%.3f mV (%.4f%%) at %s, %.3f mV inside the lane (%s) and %.3f mV in the top at its pins (%s), "
              "limit %.1f mV (%.1f%% of %.2f V); the top's worst anywhere is %.3f mV"
              % (worst_total * 1e3, 100 * worst_total / supply, worst_lane, inside * 1e3, lane_run,
                 (worst_total - inside) * 1e3, top_run, limit * 1e3, LIMIT_PCT, supply, top_nets[net][1] * 1e3))

    print("ir_levels %s: %s" % (label, "%d failed" % failures if failures else "all passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL ir_levels could not run: %r" % error)
        sys.exit(1)
