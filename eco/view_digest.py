#!/usr/bin/env python3
# ============================================================================
# view_digest.py : digests of a level's views, and their comparison
# ============================================================================

import argparse
import hashlib
import os
import struct
import sys

# GDS records whose payload starts with the modification and access dates
DATED_RECORDS = {0x0102, 0x0502}
DATE_BYTES = 24


def gds_digest(path):
    """SHA-256 of a GDS stream with its library and cell dates zeroed."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: record header cut at byte %d" % (path, position))
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, position))
        record = bytearray(data[position:position + length])
        if kind in DATED_RECORDS and length >= 4 + DATE_BYTES:
            record[4:4 + DATE_BYTES] = bytes(DATE_BYTES)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Digests of build views, GDS dates left out.")
    parser.add_argument("--root", required=True, help="build folder that the paths count from")
    parser.add_argument("--check", help="digest file to compare the build with")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()

    if not arguments.check:
        if not arguments.files:
            parser.error("no files given")
        for name in arguments.files:
            print("%s  %s" % (file_digest(os.path.join(arguments.root, name)), name))
        return 0

    failed = 0
    entries = 0
    for line in open(arguments.check):
        if not line.strip() or line.startswith("#"):
            continue
        expected, name = line.split()
        entries += 1
        path = os.path.join(arguments.root, name)
        if not os.path.isfile(path):
            print("FAIL  %-36s missing" % name)
            failed += 1
            continue
        found = file_digest(path)
        if found != expected:
            print("FAIL  %-36s %s, expected %s" % (name, found[:16], expected[:16]))
            failed += 1
        else:
            print("pass  %-36s %s" % (name, found[:16]))
    if entries == 0:
        print("FAIL  %s lists no view" % arguments.check)
        return 1
    print("%d passed, %d failed" % (entries - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
