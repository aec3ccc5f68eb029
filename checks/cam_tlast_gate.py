#!/usr/bin/env python3
# ============================================================================
# cam_tlast_gate.py : s_cam_tlast bench run against the pending list
# ============================================================================

import argparse
import os
import re
import sys

KEY  = "cam-tlast-mid-row"
TEST = "cam_tlast"


class Unreadable(Exception):
    pass


def read_pending(path):
    """Reason of the row of KEY, or None when the list has no such row."""
    if not os.path.exists(path):
        return None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key == KEY:
            return reason.strip()
    return None


def read_status(path):
    try:
        fields = open(path).read().split()
        return int(fields[0]), int(fields[1])
    except (OSError, IndexError, ValueError):
        raise Unreadable("the run left no exit status in %s" % path)


def read_run(log_path, status_path, assertion):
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
    header = re.search(r"^test %s: \d+ reference beats, \d+ camera rows, (\d+) results" % TEST, text, re.M)
    if not header:
        raise Unreadable("case %s not loaded, exit %d, last line: %s" % (TEST, status, last))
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
    return errors == 0 and not failures, ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Gate the cam_tlast bench run against the pending list.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, help="file holding the exit status and seconds of the run")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--assertion", required=True, help="pattern of a failed assertion, giving FILE:LINE and scope")
    options = parser.parse_args()

    reason = read_pending(options.pending)
    try:
        passed, detail = read_run(options.log, options.status, options.assertion)
    except Unreadable as problem:
        print(f"FAIL  {KEY:24s} {problem}")
        print("0 passed, 1 failed")
        sys.exit(1)

    if passed and reason is None:
        print(f"pass  {KEY:24s} {detail}")
        failed = False
    elif passed:
        print(f"FAIL  {KEY:24s} {detail}")
        print(f"FAIL  {KEY:24s} pending row covers no failing item and must be removed")
        failed = True
    elif reason is None:
        print(f"FAIL  {KEY:24s} {detail}")
        failed = True
    else:
        print(f"open  {KEY:24s} {detail} (pending: {reason})")
        print("info  1 item open on the pending list")
        failed = False
    print(f"{0 if failed else 1} passed, {1 if failed else 0} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
