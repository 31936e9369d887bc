#!/usr/bin/env python3
# ==============================================================================
# stage_table.py : failing setup endpoints counted by pipeline rank
# ==============================================================================
"""Sorts the endpoints that flow/stage_table.tcl lists into the ranks of the
block's pipelines and prints one row per rank: the endpoints that fail, the
worst slack listed and the cells on that path. An endpoint that no rule
places stops the script."""

import argparse
import re
import sys

# Ranks by endpoint, first match wins. A rule's third field, where given,
# must match the startpoint as well. A clock gate that synthesis added has no
# unit in its name, so its enable takes the rank of its startpoint.
RULES = [
    ("I1", r"^i1_(data|valid)", None),
    ("I1", r"^g_i1\[", None),
    ("I2", r"^g_slot\[\d\]\.u_(home|perm)\.u_sram\.u_macro/", r"^(i1_|u_framer\.|g_slot\[\d\]\.u_(home|perm)\.)"),
    ("register port", r"^g_slot\[\d\]\.u_(home|perm)\.u_sram\.u_macro/", r"^u_regs\."),
    ("I2", r"^u_tracker\.g_slot\[\d\]\.g_bank\[\d\]\.u_bank\.u_macro/r", None),
    ("I2", r"^(u_tracker\.i2_|u_framer\.i2_|g_slot\[\d\]\.u_decode\.i2_|g_slot\[\d\]\.u_(home|perm)\.i2_)", None),
    ("I3", r"^(u_tracker\.i3_|u_framer\.i3_|g_slot\[\d\]\.u_verdict\.i3_|g_slot\[\d\]\.u_(home|perm)\.read_data)", None),
    ("O2", r"^u_tracker\.g_slot\[\d\]\.g_bank\[\d\]\.u_bank\.u_macro/w", None),
    ("O2", r"^u_tracker\.(tag_valid|g_valid\[)", r"^o1_"),
    ("I4", r"^u_tracker\.(tag_valid|g_valid\[)", None),
    ("I4", r"^(g_slot\[\d\]\.u_verdict\.|u_framer\.(pending|owed|i4_))", None),
    ("I5", r"^(u_rewrite\.i5_|u_error_queue\.|u_violation_log\.)", None),
    ("I6", r"^i6_", None),
    ("I7", r"^(i7_|fab_tx_|fab_rx_credit)", None),
    ("O1", r"^(o1_|g_o1\[|u_outbound\.(credit|owed|withheld|data_owed|idle_seen|beat_phase))", None),
    ("O2", r"^u_outbound\.(g_o2\[|o2_)", None),
    ("O3", r"^u_outbound\.(g_o3\[|o3_|log_valid|g_rank\[)", None),
    ("O4", r"^(o4_|fdi_tx_|fdi_rx_ready|rx_ready)", None),
    ("register port", r"^(u_regs\.|u_reg_bridge\.|reg_)", None),
    ("register port", r"^clockgate\$_\d+/ENA$", r"^(u_regs\.|u_reg_bridge\.)"),
]

ORDER = ["I1", "I2", "I3", "I4", "I5", "I6", "I7", "O1", "O2", "O3", "O4", "register port"]


def rank_of(start, end):
    for rank, end_rule, start_rule in RULES:
        if re.search(end_rule, end) and (start_rule is None or re.search(start_rule, start)):
            return rank
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("failing", help="endpoint list of flow/stage_table.tcl")
    parser.add_argument("--endpoints", type=int,
                        help="failing endpoint count that the timing run printed, checked against the list")
    args = parser.parse_args()

    rows = {rank: [0, None, None, None] for rank in ORDER}
    unplaced = []
    listed = 0
    failing = 0
    with open(args.failing) as endpoint_list:
        for number, line in enumerate(endpoint_list, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{args.failing}:{number}: cannot read '{line.strip()}'")
            slack, cells, start, end = float(fields[0]), int(fields[1]), fields[2], fields[3]
            # A slack just below zero is written as -0.0, which fails too.
            below = fields[0].startswith("-")
            listed += 1
            failing += below
            rank = rank_of(start, end)
            if rank is None:
                unplaced.append(f"{start} -> {end}")
                continue
            row = rows[rank]
            row[0] += below
            if row[1] is None or slack < row[1]:
                row[1:] = [slack, cells, f"{start} -> {end}"]
    if unplaced:
        for path in unplaced[:20]:
            print(f"FAULT: no rank for {path}")
        sys.exit(f"{len(unplaced)} failing endpoints have no rank")
    if args.endpoints is not None and args.endpoints != failing:
        sys.exit(f"the list holds {failing} failing endpoints, the timing run counted {args.endpoints}")

    print(f"{'rank':<14} {'failing':>7} {'worst_ps':>9} {'cells':>5}  worst path")
    for rank in ORDER:
        count, worst, cells, path = rows[rank]
        if worst is not None:
            print(f"{rank:<14} {count:>7} {worst:>9.1f} {cells:>5}  {path}")
        else:
            print(f"{rank:<14} {count:>7} {'-':>9} {'-':>5}")
    print(f"{'all':<14} {failing:>7}  of {listed} endpoints listed")


if __name__ == "__main__":
    main()
