#!/usr/bin/env python3
# =============================================================================
# layout_hash.py : content hashes of final DEF and GDS files
# =============================================================================
"""Print or check content hashes of final layouts.

A DEF is hashed as written. A GDS stream carries the time of writing in its
library and structure headers, so those date fields are zeroed before
hashing, and two builds of one layout give one hash.

    layout_hash.py --write LIST LABEL=FILE...   write a list of hashes
    layout_hash.py --check LIST LABEL=FILE...   compare files with a list

--check prints a line for each file and exits 1 when a file is missing,
unlisted, or differs from its listed hash.
"""

import argparse
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def gds_hash(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        if record in DATED_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    if offset != len(data) and any(data[offset:]):
        sys.exit(f"{path}: stream ends inside a record at byte {offset}")
    return hashlib.sha256(data).hexdigest()


def content_hash(path):
    if path.endswith(".gds"):
        return gds_hash(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="LIST")
    mode.add_argument("--check", metavar="LIST")
    parser.add_argument("--note", default="", help="a line on where the layouts come from")
    parser.add_argument("files", nargs="+", metavar="LABEL=FILE")
    args = parser.parse_args()

    entries = []
    for item in args.files:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"{item}: give LABEL=FILE")
        entries.append((label, path))

    if args.write:
        with open(args.write, "w") as out:
            out.write("# Written by flow/layout_hash.py: content hashes of final layouts\n")
            if args.note:
                out.write(f"# {args.note}\n")
            for label, path in entries:
                out.write(f"{label} {content_hash(path)}\n")
        return

    listed = {}
    for line in open(args.check):
        if line.startswith("#") or not line.strip():
            continue
        label, digest = line.split()
        listed[label] = digest
    faults = 0
    for label, path in entries:
        if label not in listed:
            print(f"FAULT {label}: not in {args.check}")
            faults += 1
            continue
        try:
            digest = content_hash(path)
        except OSError as error:
            print(f"FAULT {label}: {error}")
            faults += 1
            continue
        if digest != listed[label]:
            print(f"FAULT {label}: {path} hashes to {digest[:16]}, the list holds {listed[label][:16]}")
            faults += 1
        else:
            print(f"same  {label}: {path} {digest[:16]}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
