.. ===========================================================================
.. r02_first_placement.rst : first placement at 256 tags
.. ===========================================================================

===================================
Run r02: first placement, 256 tags
===================================

1. Run
======

The whole RTL with ``TRACKER_TAGS`` at 256 was taken through synthesis,
floorplan, scan swap, first placement, scan stitching and timing-driven
placement. The RTL was that of commit 99206fe less one later change of the
register bridge, so the figures are recorded for the decisions they led to
and are not reproduced by a later commit.

2. Results
==========

The placed design at the slow corner (ideal clocks, 5% derates, 10% on the
macros, uncertainty in) gave the figures below.

==========================  =================================
Item                        Value
==========================  =================================
Std cells (no taps)         43,525 (35,511 synthesized)
Flops                       11,267 scan flops, 57 clock gates
Core                        126.63 x 253.26 um, 32,070 um2
Utilization                 53.01% at start, 58.36% placed
Setup WNS / TNS, func       +86.9 ps / 0
Hold, func                  +2.3 ps (ideal clocks)
Setup, shift                +726 ps
Global route overflow       0 (M6 at 29.6%)
==========================  =================================

3. Paths
========

The worst path ran from a slot's log-valid flop through the violation log's
event count into its queue occupancy, 25 cells deep with +86.9 ps. The west
input ``fdi_rx_data[416]`` to its I1 flop followed at +90.9 ps. All port
flops sat within 12.5 um of their edge.

4. What followed
================

Timing was met with margin, so the tracker size was chosen from the cell
count alone (run r01). The macro columns used 253.08 um of the 253.26 um core
height, which leaves no room for taller columns. The 384-tag build needs a
third tracker bank column.
