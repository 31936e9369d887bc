#!/usr/bin/env python3
# =============================================================================
# port_skew.py : port register skew from the flow's clock report
# =============================================================================

import sys

LIMIT_PS = 30.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_skew.py CLOCKS.rpt")
    lines = [line.split() for line in open(sys.argv[1]) if line.strip()]
    if not lines or lines[0][:2] != ["clock", "corner"] or "port_off_ps" not in lines[0]:
        sys.exit(f"{sys.argv[1]}: no clock table with a port_off_ps column")
    column = lines[0].index("port_off_ps")
    rows = [words for words in lines[1:] if words[:2] == ["clk_core", "slow"]]
    if len(rows) != 1:
        sys.exit(f"{sys.argv[1]}: {len(rows)} rows of clk_core at the slow corner, not one")
    offset = float(rows[0][column])
    print(f"port_skew: port registers within {offset:.1f} ps of the mean arrival of clk_core at SS (limit {LIMIT_PS:.0f} ps)")
    if offset > LIMIT_PS:
        print(f"FAULT: port register skew {offset:.1f} ps exceeds {LIMIT_PS:.0f} ps")
        sys.exit(1)


if __name__ == "__main__":
    main()
