#!/usr/bin/env python3
# ==============================================================================
# same_views.py : two builds of the hand-off views compared
# ==============================================================================

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def entries(folder):
    if not os.path.isdir(folder):
        sys.exit(f"same views: no folder {folder}")
    files, folders = [], []
    for name in sorted(os.listdir(folder)):
        (folders if os.path.isdir(os.path.join(folder, name)) else files).append(name)
    if not files:
        sys.exit(f"same views: no files in {folder}")
    return files, folders


def main():
    parser = argparse.ArgumentParser(description="Compares two folders of views byte for byte.")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first_files, first_folders = entries(args.first)
    second_files, second_folders = entries(args.second)

    # Only the views are compared. The work folder holds logs and run times,
    # which differ from run to run and are not handed over.
    for name in sorted(set(first_folders) | set(second_folders)):
        print(f"skip  {name}/: a folder of working files")

    faults = 0
    for name in sorted(set(first_files) | set(second_files)):
        if name not in second_files or name not in first_files:
            missing = args.second if name in first_files else args.first
            print(f"FAULT {name}: not in {missing}")
            faults += 1
            continue
        first_digest = digest(os.path.join(args.first, name))
        second_digest = digest(os.path.join(args.second, name))
        if first_digest != second_digest:
            print(f"FAULT {name}: {first_digest[:16]} against {second_digest[:16]}")
            faults += 1
        else:
            print(f"same  {name}: {first_digest[:16]}")

    compared = len(set(first_files) | set(second_files))
    print(f"same views: {compared - faults} of {compared} files byte for byte the same")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
