#!/usr/bin/env python3
# ============================================================================
# prepare.py : netlist copy and job file for one equivalence proof
# ============================================================================

import argparse
import os
import re
import sys


def strip_ports(text, top, ports):
    header = re.compile(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"module {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:match.start(1)] + kept + text[match.end(1):]

    # The port becomes a wire, so that its drivers stay connected
    for port in ports:
        declaration = re.compile(r"^(\s*)(?:input|output)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no declaration of port {port}")
    return text


def drop_connections(text, module, pins, outputs):
    """Cut the pins from every instance of a box; nets that the box drove are tied low."""
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+\S+\s*\(", re.M)
    pieces = []
    ties = []
    position = 0
    for match in instance.finditer(text):
        end = text.index(");", match.end())
        kept = []
        for item in split_connections(text[match.end():end]):
            pin = item.strip().lstrip(".").split("(")[0].strip()
            if pin not in pins:
                kept.append(item)
            elif pin in outputs:
                net = item[item.index("(") + 1:item.rindex(")")].strip()
                if net:
                    ties.append(f"  assign {net} = {{{outputs[pin]}{{1'b0}}}};\n")
        pieces.append(text[position:match.end()])
        pieces.append(",".join(kept))
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    last = text.rindex("endmodule")
    return text[:last] + "".join(ties) + text[last:]


def output_widths(box_text, pins):
    widths = {}
    for pin in pins:
        match = re.search(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?" + re.escape(pin) + r"\s*;", box_text, re.M)
        if match:
            widths[pin] = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
    return widths


def split_connections(body):
    items = []
    depth = 0
    start = 0
    for index, char in enumerate(body):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(body[start:index])
            start = index + 1
    items.append(body[start:])
    return items


def strip_box(text, module, pins):
    text = strip_ports(text, module, pins)
    for pin in pins:
        text = re.sub(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(pin) + r"\s*;\n", "", text, flags=re.M)
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--box-pin", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--hints", default="")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    # Box pins that carry scan alone are cut on both sides, and what they
    # drove is tied low
    box_pins = {}
    for item in options.box_pin:
        module, pin = item.split(".")
        box_pins.setdefault(module, []).append(pin)

    reference = options.reference
    boxes = reference + ".boxes"
    box_text = open(boxes).read()
    outputs = {module: output_widths(box_text, pins) for module, pins in box_pins.items()}

    text = strip_ports(open(options.netlist).read(), options.top, options.remove_port)
    for module, pins in box_pins.items():
        text = drop_connections(text, module, pins, outputs[module])
    open(options.netlist_out, "w").write(text)

    if box_pins:
        reference = options.reference.replace(".v", "_cut.v")
        text = open(options.reference).read()
        for module, pins in box_pins.items():
            text = drop_connections(text, module, pins, outputs[module])
            box_text = strip_box(box_text, module, pins)
        open(reference, "w").write(text)
        boxes = reference + ".boxes"
        open(boxes, "w").write(box_text)

    # Paths in the job are relative to its folder, where the checker runs
    here = os.path.dirname(os.path.abspath(options.job))
    reference, boxes, netlist = (os.path.relpath(os.path.abspath(path), here)
                                 for path in (reference, boxes, options.netlist_out))

    constants = ", ".join(options.constant)
    lines = [
        f"input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([netlist, boxes])}",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(options.lib)}",
        f"mode: replace",
        f"golden_x: free",
        f"coarse_cells: true",
        f"clock: {quoted(options.clock)}",
        f"constants: {{{constants}}}",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        f"report_json: 'report.json'",
        f"log_file: 'proof.log'",
    ]
    if options.hints:
        lines.append(f"hints: {quoted([options.hints])}")
    open(options.job, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
