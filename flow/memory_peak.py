#!/usr/bin/env python3
# =============================================================================
# memory_peak.py : machine memory in use while a command runs
# =============================================================================
"""Run a command and record the peak of the machine's memory in use.

    memory_peak.py --out FILE [--label TEXT] -- COMMAND...

Memory in use is MemTotal less MemAvailable, sampled every second, so runs
side by side count together. FILE gets one line with the label, the wall
time, the memory in use at the start and the peak. The exit status is the
command's, and a command that can't start fails.
"""

import argparse
import subprocess
import sys
import threading
import time


def in_use_gb():
    fields = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    return (fields["MemTotal"] - fields["MemAvailable"]) / 1024 / 1024


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("memory_peak.py: no command given")

    start_gb = in_use_gb()
    peak = [start_gb]
    done = threading.Event()

    def sample():
        while not done.wait(1.0):
            peak[0] = max(peak[0], in_use_gb())

    sampler = threading.Thread(target=sample, daemon=True)
    started = time.time()
    sampler.start()
    status = subprocess.call(command)
    done.set()
    sampler.join()
    wall = time.time() - started

    label = args.label or " ".join(command)
    line = (f"{label}: exit {status}, {wall / 60:.1f} min wall, machine memory in use "
            f"{start_gb:.1f} GB at the start, peak {peak[0]:.1f} GB")
    with open(args.out, "w") as out:
        out.write(line + "\n")
    print(line)
    sys.exit(status)


if __name__ == "__main__":
    main()
