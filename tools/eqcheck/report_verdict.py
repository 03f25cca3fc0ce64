# Verdict of an eqcheck report against what the job expects

import json
import sys

report_path, expected, exit_code = sys.argv[1], sys.argv[2], int(sys.argv[3])

try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    print(f"no readable report ({error}), eqcheck exit {exit_code}")
    sys.exit(1)

verdict = report.get("verdict", "none")
why = " ".join(report.get("why", "").split())[:300]
comparison = report.get("comparison", {})
differences = comparison.get("differences", [])
failing = (report.get("diagnosis") or {}).get("failing") or []

# a pass needs exit 0 and the verdict to agree
if expected == "equivalent":
    if exit_code == 0 and verdict == "EQUIVALENT":
        print(f"EQUIVALENT in {report['resources']['wall_s']:.0f} s")
        sys.exit(0)
    print(f"{verdict} (exit {exit_code}) {why}".rstrip())
    sys.exit(1)

# A difference needs exit 1 and a counterexample or a failing point. Exit 2
# is no answer and never counts.
if exit_code == 1 and verdict == "NOT-EQUIVALENT" and (differences or failing):
    if differences:
        first = differences[0]
        print(f"NOT-EQUIVALENT in {report['resources']['wall_s']:.0f} s, "
              f"counterexample at {first['golden']} in frame {first['frames']}")
    else:
        first = failing[0]
        print(f"NOT-EQUIVALENT in {report['resources']['wall_s']:.0f} s, "
              f"failing point {first['golden']} against {first['candidate']}")
    sys.exit(0)
print(f"{verdict} (exit {exit_code}) {why}".rstrip())
sys.exit(1)
