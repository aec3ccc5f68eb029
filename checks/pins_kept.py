#!/usr/bin/env python3
# ============================================================================
# pins_kept.py : a layout's outline and pins against a kept release
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Compares the die area and every pin of a DEF with a reference.")
parser.add_argument("reference", help="DEF of the die area and pins to keep")
parser.add_argument("candidate", help="DEF of the new layout")
parser.add_argument("--name", default="pins-kept")
arguments = parser.parse_args()


def read(path):
    die = None
    pins = {}
    order = []
    in_pins = False
    statement = []
    for line in open(path):
        text = line.strip()
        if text.startswith("DIEAREA"):
            die = " ".join(text.split())
        elif text.startswith("PINS "):
            in_pins = True
        elif text.startswith("END PINS"):
            in_pins = False
        elif in_pins and text:
            statement.append(text)
            if text.endswith(";"):
                body = " ".join(" ".join(statement).split())
                statement = []
                match = re.match(r"- (\S+) ", body)
                if not match:
                    sys.exit(f"{arguments.name}: pin statement not understood in {path}: {body[:80]}")
                pins[match.group(1)] = body
                order.append(match.group(1))
    if die is None or not pins:
        sys.exit(f"{arguments.name}: no die area or no pins in {path}")
    if statement:
        sys.exit(f"{arguments.name}: unfinished pin statement in {path}")
    return die, pins, order


reference_die, reference_pins, reference_order = read(arguments.reference)
candidate_die, candidate_pins, candidate_order = read(arguments.candidate)

problems = []
if reference_die != candidate_die:
    problems.append(f"die area {candidate_die}, kept {reference_die}")
for name in reference_order:
    if name not in candidate_pins:
        problems.append(f"pin {name} missing")
    elif candidate_pins[name] != reference_pins[name]:
        problems.append(f"pin {name} differs: {candidate_pins[name][:120]}")
for name in candidate_order:
    if name not in reference_pins:
        problems.append(f"pin {name} added")

if problems:
    for problem in problems[:20]:
        print(f"FAIL  {problem}")
    print(f"{arguments.name}: {len(problems)} differences from the kept outline and pins")
    sys.exit(1)
print(f"{arguments.name}: PASS, die area and {len(reference_pins)} pins equal, "
      f"{reference_die.replace('DIEAREA ', '').rstrip(' ;')}")
