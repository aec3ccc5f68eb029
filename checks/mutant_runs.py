#!/usr/bin/env python3
# ============================================================================
# mutant_runs.py : bench runs on mutated copies of the RTL
# ============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mutant_table  # noqa: E402


def read_table(path):
    return [{"name": name, "file": source, "edit": edit, "runs": runs.split()}
            for _, name, source, edit, runs in mutant_table.read_table(path, "runs")]


def write_files(directory, sources, extra):
    with open(os.path.join(directory, "files.f"), "w") as handle:
        for path in sources + extra:
            handle.write(path + "\n")


def run_bench(command, directory, run, period_ns, timeout, assertion):
    """Returns (verdict, detail, seconds), verdict one of pass, fail, hang, error."""
    plusargs = ["+" + word for word in run.split(",")] + ["+period_ns=%s" % period_ns]
    log = os.path.join(directory, run + ".log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command + ["-f", os.path.join(directory, "files.f")] + plusargs,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "hang", "no end after %d s" % timeout, time.time() - start
    seconds = time.time() - start
    text = open(log, errors="replace").read()
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH FAIL")]
    if verdicts:
        return "fail", verdicts[0], seconds
    failures = assertion.findall(text) if assertion else []
    if failures:
        where, scope = failures[0]
        return "fail", "%d failed assertions, first %s %s" % (len(failures), os.path.basename(where), scope), seconds
    if status == 0 and lines and lines[-1] == "BENCH PASS":
        return "pass", "BENCH PASS", seconds
    return "error", "exit %d, last line: %s" % (status, lines[-1] if lines else "none"), seconds


def main():
    parser = argparse.ArgumentParser(description="Run the bench runs of each mutant of the table.")
    parser.add_argument("--root", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--library", default="", help="simulator options of the memory models")
    parser.add_argument("--monitor", action="append", default=[], help="bound check, compiled after the bench")
    parser.add_argument("--assertion", default="", help="pattern of a failed assertion, giving FILE:LINE and scope")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command")
    arguments = parser.parse_args()
    command = [word for word in arguments.command if word != "--"]
    if not command or shutil.which(command[0]) is None:
        print("check-mutant-runs: the simulator is not installed")
        return 1

    root = arguments.root
    design = json.load(open(os.path.join(root, "design.json")))
    period_ns = design["clocks"][0]["period_ns"]
    entries = [",".join(word.lstrip("+") for word in entry.split()) for entry in design["bench"]["plusargs"]]
    rtl = [os.path.join(root, path) for path in design["files"]]
    extra = [os.path.join(root, "checks", "sg13g2_slgcp_1.sv"), os.path.join(root, "tb", "rrc_tb.sv")]
    extra += [os.path.abspath(path) for path in arguments.monitor]
    extra += shlex.split(arguments.library)
    assertion = re.compile(arguments.assertion, re.M) if arguments.assertion else None
    mutants = read_table(arguments.table)

    failed = 0
    shutil.rmtree(arguments.out, ignore_errors=True)

    # Unchanged RTL
    runs = sorted(set(run for mutant in mutants for run in mutant["runs"]))
    directory = os.path.join(arguments.out, "rtl")
    os.makedirs(directory)
    write_files(directory, rtl, extra)
    for run in runs:
        if run not in entries:
            print("FAIL  %-12s %s is not a bench run of design.json" % ("rtl", run))
            failed += 1
            continue
        verdict, detail, seconds = run_bench(command, directory, run, period_ns, arguments.timeout, assertion)
        ok = verdict == "pass"
        print("%s  %-12s %-32s %5.1f s  %s" % ("PASS" if ok else "FAIL", "rtl", run, seconds, detail))
        failed += not ok

    # Mutants
    for mutant in mutants:
        directory = os.path.join(arguments.out, mutant["name"])
        source_dir = os.path.join(directory, "source")
        os.makedirs(source_dir)
        sources = []
        for path in rtl:
            copy = os.path.join(source_dir, os.path.basename(path))
            shutil.copy(path, copy)
            sources.append(copy)
        original = os.path.join(root, mutant["file"])
        target = os.path.join(source_dir, os.path.basename(mutant["file"]))
        if original not in rtl:
            print("FAIL  %-12s %s is not a design file" % (mutant["name"], mutant["file"]))
            failed += 1
            continue
        edited = subprocess.run(["sed", "-E", "-i", "-e", mutant["edit"], target]).returncode == 0
        if not edited or open(original).read() == open(target).read():
            print("FAIL  %-12s the edit did not change %s" % (mutant["name"], mutant["file"]))
            failed += 1
            continue
        subprocess.run("diff %s %s > %s" % (original, target, os.path.join(directory, "edit.diff")), shell=True)
        write_files(directory, sources, extra)
        killed = []
        for run in mutant["runs"]:
            verdict, detail, seconds = run_bench(command, directory, run, period_ns, arguments.timeout, assertion)
            print("      %-12s %-32s %5.1f s  %s" % (mutant["name"], run, seconds, detail))
            if verdict in ("fail", "hang"):
                killed.append(run)
        if killed:
            print("PASS  %-12s killed by %s" % (mutant["name"], " ".join(killed)))
        else:
            print("FAIL  %-12s survived %s" % (mutant["name"], " ".join(mutant["runs"])))
            failed += 1

    if failed:
        print("check-mutant-runs: %d failures, see %s" % (failed, arguments.out))
        return 1
    print("check-mutant-runs: %d mutants killed, %d runs passed on the RTL" % (len(mutants), len(runs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
