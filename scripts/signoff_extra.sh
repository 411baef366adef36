#!/usr/bin/env bash
# Runs of single sign-off checks beside the whole release runs of make signoff, one after the
# other: signoff_extra.sh OUT THREADS NAME:CHECKS...
#
# A release of over 10,000 cells leaves out the kit's extra DRC rules, and a release does not
# count the white-box benches ([[extra_bench]]), so make signoff runs these checks again without
# --release, each into OUT/NAME-CHECKS. A run passes only if its report says PARTIAL, every
# check that it asked for has the status pass, and no drc note says that rules were left out.
# Anything else (a missing report, an unread file, a crash) fails.
set -u
out=$1; threads=$2; shift 2
signoff_exe=${SIGNOFF_EXE:-signoff}
status=0
for run in "$@"; do
    name=${run%%:*}; checks=${run#*:}
    dir=$out/$name-${checks//,/-}
    mkdir -p "$out"
    echo "signoff_extra: $name --only $checks into $dir"
    "$signoff_exe" run "signoff/$name.toml" --only "$checks" -j "$threads" --out "$dir" \
        >"$out/$name-${checks//,/-}.log" 2>&1
    code=$?
    tail -1 "$out/$name-${checks//,/-}.log"
    python3 - "$dir/report.json" "$checks" "$code" <<'EOF' || status=1
import json, sys
path, checks, code = sys.argv[1], sys.argv[2].split(","), int(sys.argv[3])
try:
    with open(path) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    sys.exit(f"signoff_extra: FAIL, no report: {error}")
bad = []
if code != 0:
    bad.append(f"exit status {code}")
if report.get("verdict") != "PARTIAL":
    bad.append(f"verdict {report.get('verdict')}")
for check in checks:
    entry = report.get("checks", {}).get(check)
    if entry is None:
        bad.append(f"{check} not in the report")
        continue
    if entry.get("status") != "pass":
        bad.append(f"{check} {entry.get('status')}")
    for note in entry.get("notes", []):
        text = note if isinstance(note, str) else json.dumps(note)
        print(f"signoff_extra: note {check}: {text}")
        if check == "drc" and "not run" in text:
            bad.append(f"drc left rules out: {text}")
if bad:
    sys.exit(f"signoff_extra: FAIL {report.get('name')}: " + "; ".join(bad))
print(f"signoff_extra: PASS {report.get('name')}: {', '.join(checks)}")
EOF
done
exit $status
