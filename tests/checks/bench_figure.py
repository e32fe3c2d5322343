# ============================================================================
# bench_figure.py : one FIGURE of a bench run against its limit
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--check", required=True)
parser.add_argument("--figure", required=True)
parser.add_argument("--max", type=int, required=True)
parser.add_argument("--unit", default="cycles")
arguments = parser.parse_args()


def verdict(passed, detail):
    print(f"check {arguments.check:<14} {'PASS' if passed else 'FAIL'}  {detail}")
    sys.exit(0 if passed else 1)


try:
    with open(arguments.log) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    verdict(False, str(error))

# The run must pass as a whole before its figure counts
problems = [line for line in lines
            if line.startswith("ERROR") or re.search(r"BENCH FAIL|%Error|Assertion failed|FAULT", line)]
if not any(line.strip() == "BENCH PASS" for line in lines):
    problems.insert(0, "no BENCH PASS")
values = [int(found.group(1)) for line in lines
          if (found := re.match(rf"FIGURE {re.escape(arguments.figure)} (-?\d+)$", line.strip()))]
if not values:
    problems.append(f"no FIGURE {arguments.figure}")
if problems:
    verdict(False, f"{'; '.join(problems[:3])} in {arguments.log}")

worst = max(values)
verdict(0 <= worst <= arguments.max,
        f"{arguments.figure} {worst} {arguments.unit} (limit {arguments.max}; "
        f"{len(values)} figure{'s' if len(values) > 1 else ''}, {', '.join(map(str, values))}) in {arguments.log}")
