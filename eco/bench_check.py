#!/usr/bin/env python3
# ============================================================================
# bench_check.py : verdict of an ECO bench run from its sign-off report
# ============================================================================

import argparse
import json
import os
import re
import sys

PIXEL_ERROR = re.compile(r"^ERROR cycle \d+: row \d+ \(frame row \d+\) beat \d+ pixel \d+ "
                         r"expected diff (-?\d+) bright ([01]) dark ([01]), "
                         r"got diff (-?\d+) bright ([01]) dark ([01])$")
WALLTIME    = re.compile(r"walltime ([0-9.]+) s")
FAIL_COUNT  = re.compile(r"^BENCH FAIL (\d+) errors$")

# All runs together, by the sign-off's bench rules
BENCH_SECONDS = 40.0


def read_run(folder, name):
    """Last line, walltime, error count and unexpected lines of one run's log."""
    path = os.path.join(folder, "bench", "run.%s.log" % name)
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    seconds = None
    for line in lines:
        match = WALLTIME.search(line)
        if match:
            seconds = float(match.group(1))
    errors = [line for line in lines if line.startswith("ERROR")]
    return {"verdict": verdicts[-1] if verdicts else "no verdict", "seconds": seconds, "errors": errors}


def flag_errors(errors, expect):
    """Errors that are not a flag of the expected kind, each flag compared on its own."""
    wrong = []
    for line in errors:
        match = PIXEL_ERROR.match(line)
        if not match:
            wrong.append(line)
            continue
        want_diff, want_bright, want_dark, got_diff, got_bright, got_dark = match.groups()
        pairs = [(want_bright, got_bright), (want_dark, got_dark)]
        changed = [(want, got) for want, got in pairs if want != got]
        expected = ("1", "0") if expect == "missing" else ("0", "1")
        if want_diff != got_diff or not changed or any(pair != expected for pair in changed):
            wrong.append(line)
    return wrong


def main():
    parser = argparse.ArgumentParser(description="Judge an ECO bench run from its sign-off folder.")
    parser.add_argument("--expect", choices=("pass", "missing", "extra"), required=True,
                        help="pass, or failures that are only flags missing or extra at the threshold")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.folder, "report.json")
    if not os.path.isfile(report_path):
        print("bench_check: %s is missing" % report_path)
        return 1
    with open(report_path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    problems = []
    if checks.get("design", {}).get("status") != "pass":
        problems.append("design check did not pass")
    bench = checks.get("bench")
    if bench is None:
        print("bench_check: %s has no bench check" % report_path)
        return 1

    # Runs
    runs = [item["name"][len("run/"):] for item in bench["items"] if item["name"].startswith("run/")]
    if not runs:
        problems.append("no bench run in the report")
    total = 0.0
    failed = 0
    print("%-48s %-24s %8s %8s" % ("run", "verdict", "seconds", "errors"))
    for name in runs:
        try:
            run = read_run(arguments.folder, name)
        except OSError as error:
            problems.append("%s: %s" % (name, error))
            continue
        count = len(run["errors"])
        print("%-48s %-24s %8s %8d" % (name, run["verdict"][:24],
                                       "-" if run["seconds"] is None else "%.3f" % run["seconds"], count))
        if run["seconds"] is None:
            problems.append("%s: no walltime in its log" % name)
        else:
            total += run["seconds"]
        if run["verdict"] == "BENCH PASS":
            if count:
                problems.append("%s: passed with %d error lines" % (name, count))
            continue
        failed += 1
        if arguments.expect == "pass":
            problems.append("%s: %s" % (name, run["verdict"]))
            continue
        match = FAIL_COUNT.match(run["verdict"])
        if not match:
            problems.append("%s: %s, not an error count" % (name, run["verdict"]))
            continue
        if int(match.group(1)) != count:
            problems.append("%s: %s but %d error lines" % (name, run["verdict"], count))
        for line in flag_errors(run["errors"], arguments.expect)[:5]:
            problems.append("%s: not a flag %s at an equal difference: %s" % (name, arguments.expect, line))
    print("%-48s %-24s %8.3f" % ("total", "", total))

    # Verdict
    if arguments.expect == "pass":
        if bench["status"] != "pass":
            problems.append("bench check is %s" % bench["status"])
        if total >= BENCH_SECONDS:
            problems.append("runs take %.1f s together, the limit is %.0f s" % (total, BENCH_SECONDS))
    elif failed == 0:
        problems.append("no run failed")
    for problem in problems:
        print("bench_check: " + problem)
    name = os.path.basename(os.path.normpath(arguments.folder))
    if problems:
        print("bench_check: %s FAILED, expected %s" % (name, arguments.expect))
        return 1
    print("bench_check: %s as expected (%s), %d of %d runs failed" % (name, arguments.expect, failed, len(runs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
