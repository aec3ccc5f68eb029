#!/usr/bin/env python3
# ============================================================================
# cam_tlast_gate.py : camera flag bench runs against the pending list
# ============================================================================

import argparse
import os
import re
import sys


class Unreadable(Exception):
    pass


def read_pending(path, key):
    """Reason of the row of key, or None when the list has no such row."""
    if not os.path.exists(path):
        return None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if name == key:
            return reason.strip()
    return None


def read_status(path):
    try:
        fields = open(path).read().split()
        return int(fields[0]), int(fields[1])
    except (OSError, IndexError, ValueError):
        raise Unreadable("the run left no exit status in %s" % path)


def read_run(test, log_path, status_path, assertion):
    """Returns (passed, detail) of a run that reached its end."""
    status, seconds = read_status(status_path)
    if status in (124, 137):
        raise Unreadable("timed out after %d s" % seconds)
    try:
        text = open(log_path, errors="replace").read()
    except OSError:
        raise Unreadable("no log %s" % log_path)
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    last = lines[-1] if lines else "none"

    # Case loaded, end of run reached, bench verdict
    header = re.search(r"^test %s: \d+ reference beats, \d+ camera rows, (\d+) results" % re.escape(test), text, re.M)
    if not header:
        raise Unreadable("case %s not loaded, exit %d, last line: %s" % (test, status, last))
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        raise Unreadable("no bench verdict, exit %d, last line: %s" % (status, last))
    verdict = re.fullmatch(r"BENCH (PASS|FAIL (\d+) errors)", verdicts[-1])
    if not verdict:
        raise Unreadable("run ended early: %s" % verdicts[-1])
    checked = re.search(r"^(\d+) results checked in (\d+) cycles", text, re.M)
    if not checked:
        raise Unreadable("no count of checked results")
    held = re.search(r"^gain table: (\d+) updates held, (\d+) written$", text, re.M)
    if not held:
        raise Unreadable("no count of held updates")

    # Failed assertions by name, in order of their first failure
    failures = re.findall(assertion, text, re.M)
    if status != 0 and not failures:
        raise Unreadable("exit %d without a failed assertion, last line: %s" % (status, last))
    counts = {}
    for where, scope in failures:
        name = "%s (%s)" % (scope.split(".")[-1], os.path.basename(where))
        counts[name] = counts.get(name, 0) + 1

    errors = 0 if verdict.group(1) == "PASS" else int(verdict.group(2))
    first = re.search(r"^ERROR cycle \d+: (.*)$", text, re.M)
    parts = ["%d errors in %s of %s results" % (errors, checked.group(1), header.group(1))]
    if first:
        parts.append("first: %s" % first.group(1).strip())
    if counts:
        parts.append("failed assertions: " + ", ".join("%d %s" % (count, name) for name, count in counts.items()))
    else:
        parts.append("no failed assertion")
    parts.append("%s updates held, %s written" % (held.group(1), held.group(2)))
    parts.append("%d s" % seconds)
    complete = int(checked.group(1)) == int(header.group(1))
    if errors == 0 and not complete:
        raise Unreadable("%s of %s results checked" % (checked.group(1), header.group(1)))
    return errors == 0 and not failures, ", ".join(parts)


def judge(key, test, directory, pending, assertion):
    """Prints the item's lines and returns True when it passes."""
    reason = read_pending(pending, key)
    try:
        passed, detail = read_run(test, os.path.join(directory, "run.log"),
                                  os.path.join(directory, "run.status"), assertion)
    except Unreadable as problem:
        print(f"FAIL  {key:24s} {problem}")
        return False

    # A failing run fails whether the pending list names it or not
    if passed and reason is None:
        print(f"pass  {key:24s} {detail}")
        print(f"info  {key:24s} closed, the run passes and the pending list has no row for it")
        return True
    if passed:
        print(f"FAIL  {key:24s} {detail}")
        print(f"FAIL  {key:24s} pending row covers no failing item and must be removed")
        return False
    print(f"FAIL  {key:24s} {detail}")
    if reason is not None:
        print(f"info  {key:24s} listed in the pending list, which does not excuse a failing run")
    return False


def main():
    parser = argparse.ArgumentParser(description="Gate the camera flag bench runs against the pending list.")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("KEY", "TEST", "DIR"),
                        help="pending key, case name and folder holding run.log and run.status")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--assertion", required=True, help="pattern of a failed assertion, giving FILE:LINE and scope")
    options = parser.parse_args()

    passed = sum(judge(key, test, directory, options.pending, options.assertion)
                 for key, test, directory in options.run)
    failed = len(options.run) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
