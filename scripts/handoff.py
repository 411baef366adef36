"""Hand-off folder: checks and copies each level's views, netlist and SPEF, and writes the manifest."""
import argparse
import filecmp
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tomllib

# Sign-off corners by the names of the hand-off files
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")

# Each level: the cell, its views and the make target that writes them, the routed database they are written from,
# and the whole sign-off run with the target that starts it. The top names the lane's level whose views it is
# timed with.
LEVELS = {
    "pce_lane": {
        "cell": "pce_lane", "views": "build/pce_lane/views", "views_target": "lane-final",
        "database": "build/pce_lane/12_final.odb", "run_target": "signoff",
    },
    "pce_top": {
        "cell": "pce_top", "views": "build/pce_top/views", "views_target": "top-views",
        "database": "build/pce_top/12_final.odb", "run_target": "signoff", "lane": "pce_lane",
    },
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sources(name):
    """{hand-off file: (source, make target)} of one level, the plain SDC aside."""
    level = LEVELS[name]
    cell = level["cell"]
    run = f"build/signoff/{name}"
    files = {f"{cell}.gds": (f"{level['views']}/{cell}.gds", level["views_target"]),
             f"{cell}.lef": (f"{level['views']}/{cell}.lef", level["views_target"])}
    for corner in CORNERS:
        files[f"{cell}_{corner}.lib"] = (f"{level['views']}/{cell}_{corner}.lib", level["views_target"])
    files[f"{cell}.v"] = (f"{run}/layout/final.v", level["run_target"])
    for corner, condition in CORNERS.items():
        files[f"{cell}_{corner}.spef"] = (f"{run}/parasitics/{condition}.spef", level["run_target"])
    return files


def plain_sdc(name):
    cell = LEVELS[name]["cell"]
    return {f"{cell}_{mode}.sdc": (f"constraints/{cell}.sdc", "handoff") for mode in MODES}


def problems_of(name):
    """What keeps one level out of the hand-off: missing sources and sources older than their layout."""
    level = LEVELS[name]
    problems = []
    files = sources(name)
    for source, target in files.values():
        if not os.path.isfile(source):
            problems.append(f"missing {source} (make {target})")
    lane_views = level.get("lane_views", [])
    for source in [level["database"]] + lane_views:
        if not os.path.isfile(source):
            problems.append(f"missing {source}")
    if problems:
        return problems

    # Views are written from the routed database, as make sees it. After either ECO, the top's GDS is also written
    # from the ECO lane's GDS and abstract, and its timing views must be newer than all the ECO lane's views.
    for source, target in files.values():
        if target != level["views_target"]:
            continue
        inputs = [level["database"]]
        if source.endswith(".gds"):
            inputs += [view for view in lane_views if view.endswith((".gds", ".lef"))]
        elif source.endswith(".lib"):
            inputs += lane_views
        newest = max(inputs, key=os.path.getmtime)
        if os.path.getmtime(source) < os.path.getmtime(newest):
            problems.append(f"{source} is older than {newest} (make {target})")

    # The sign-off run must have read this layout and these views. Its netlist and SPEF come from the layout it
    # read, and the GDS handed off must be the one it checked.
    run_target = level["run_target"]
    report_path = f"build/signoff/{name}/report.json"
    try:
        with open(report_path) as stream:
            recorded = json.load(stream)["inputs"]
        with open(f"signoff/{name}.toml", "rb") as stream:
            layout = tomllib.load(stream)["files"]
    except (OSError, ValueError, KeyError) as error:
        return problems + [f"can't read the sign-off run's inputs from {report_path}: {error}"]
    for key in ("def", "gds"):
        if layout.get(key) not in recorded:
            problems.append(f"{report_path} records no {key} {layout.get(key)} (make {run_target})")
    changed = []
    for path, digest in sorted(recorded.items()):
        if os.path.splitext(path)[1] not in (".def", ".gds", ".lef", ".lib"):
            continue
        if not os.path.isfile(path) or sha256(path) != digest:
            changed.append(path)
            problems.append(f"{path} changed after the sign-off run read it (make {run_target})")
    gds = files[f"{level['cell']}.gds"][0]
    if layout.get("gds") in recorded and layout["gds"] not in changed and sha256(gds) != recorded[layout["gds"]]:
        problems.append(f"{gds} is not the GDS that the sign-off run checked (make {level['views_target']}, "
                        f"then make {run_target})")
    return problems


def collect(folder, names):
    problems = []
    for name in names:
        lane = LEVELS[name].get("lane")
        if lane and lane not in names:
            problems.append(f"{name}: its plain SDC is written with the views of {lane}, which is not handed off")
    for name in names:
        problems += [f"{name}: {problem}" for problem in problems_of(name)]
    if problems:
        for problem in problems:
            print(f"handoff: {problem}")
        print(f"handoff: {len(problems)} problems, nothing copied")
        return 1

    # Copies, where the content changed. Files of other levels and older layouts go, and so does the manifest
    # until the plain SDC is written again.
    os.makedirs(folder, exist_ok=True)
    for entry in os.listdir(folder):
        path = os.path.join(folder, entry)
        if entry in names:
            continue
        if os.path.isdir(path):
            shutil.rmtree(path)
        else:
            os.remove(path)
    copied = 0
    for name in names:
        level_folder = os.path.join(folder, name)
        os.makedirs(level_folder, exist_ok=True)
        files = sources(name)
        keep = set(files) | set(plain_sdc(name))
        for entry in os.listdir(level_folder):
            if entry not in keep:
                os.remove(os.path.join(level_folder, entry))
        for file, (source, _) in files.items():
            copy = os.path.join(level_folder, file)
            if not os.path.isfile(copy) or not filecmp.cmp(source, copy, shallow=False):
                shutil.copyfile(source, copy)
                copied += 1
    print(f"handoff: {len(names)} levels current, {copied} files copied into {folder}")
    return 0


def git(*words):
    return subprocess.run(["git", "--no-optional-locks", *words], check=True, capture_output=True,
                          text=True).stdout


def manifest(folder, names):
    rows = []
    for name in names:
        expected = {**sources(name), **plain_sdc(name)}
        present = set(os.listdir(os.path.join(folder, name)))
        for file in sorted(set(expected) - present):
            print(f"handoff: {name}/{file} is missing")
            return 1
        for file in sorted(present):
            if file not in expected:
                print(f"handoff: {name}/{file} is not a hand-off file")
                return 1
            source, target = expected[file]
            rows.append((f"{name}/{file}", sha256(os.path.join(folder, name, file)), target, source))
    others = set(os.listdir(folder)) - set(names) - {"manifest.txt"}
    if others:
        print(f"handoff: {', '.join(sorted(others))} in {folder} belong to no level")
        return 1

    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()]
    lines = ["# Ajloun-PCE hand-off, written by make handoff from the sources below, which the targets write",
             f"commit {git('rev-parse', 'HEAD').strip()}",
             "tree clean" if not changed else f"tree modified, {len(changed)} paths differ from the commit"]
    lines += [f"changed {path}" for path in changed]
    for name in names:
        with open(f"build/signoff/{name}/report.json") as stream:
            lines.append(f"signoff {name} {json.load(stream)['verdict']}")
    lines.append("")
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'file':{width}}  {'sha256':64}  {'target':12}  source")
    lines += [f"{file:{width}}  {digest}  {target:12}  {source}" for file, digest, target, source in rows]
    with open(os.path.join(folder, "manifest.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: manifest of {len(rows)} files in {folder}/manifest.txt")
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["collect", "manifest"])
parser.add_argument("folder")
parser.add_argument("levels", nargs="+", choices=sorted(LEVELS))
arguments = parser.parse_args()
if arguments.step == "collect":
    sys.exit(collect(arguments.folder, arguments.levels))
sys.exit(manifest(arguments.folder, arguments.levels))
