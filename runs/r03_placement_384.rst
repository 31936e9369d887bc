.. ===========================================================================
.. r03_placement_384.rst : placement at 384 tags
.. ===========================================================================

==================================
Run r03: placement at 384 tags
==================================

1. Run
======

The RTL of commit 99206fe (``TRACKER_TAGS`` 384) was synthesized and taken
through floorplan, scan swap, first placement, scan stitching and
timing-driven placement with ``make place place-report``.

2. Results
==========

The placed design gave the figures below (slow corner, ideal clocks).

==========================  =================================
Item                        Value
==========================  =================================
Std cells (no taps)         47,044 (37,715 synthesized)
Flops                       11,367 scan flops, 57 clock gates
Macros                      21
Core                        132.03 x 264.06 um, 34,721 um2
Utilization                 52.95% at start, 58.27% placed
Setup WNS / TNS, func       -2.5 ps / -3.9 ps, 2 endpoints
Hold, func                  +3.0 ps (ideal clocks)
SLVT share                  10.4% of cells
Global route overflow       0, M6 at 34.1%
==========================  =================================

The tracker banks stand in two columns east of the table columns, three
banks per slot lane, with the log macro at the north end. All 1,026 west and
1,026 east port flops lie within 12 um of their edge.

3. Paths
========

The two failing endpoints are tracker bank write pins. The path starts at the
O1 port flop of a snoop's tag (``o1_data[152]``), computes the bank (tag mod
3) and row, and fans out to the write pins of that bank's four slot copies,
21 cells deep. The violation log's drop counters follow at +5.8 ps.

4. What followed
================

The miss is within the placement target of the trial netlist. The bank and
row of each outbound snoop can be computed from the port before the O1 flops,
where the east input budget leaves time, which removes the arithmetic from
the O1 to O2 cycle without changing any latency.
