.. ===========================================================================
.. r01_tracker_size.rst : tracker size chosen from the cell count
.. ===========================================================================

=====================================
Run r01: tracker size from cell count
=====================================

1. Purpose
==========

The block is planned at about 48,000 standard cells, and the number of tracked
snoop tags moves the size most. ``TRACKER_TAGS`` may lie between 192 and 384.
The RTL was synthesized at the slow corner at the three sizes that change the
bank count or the tag store, and the size nearest the plan was kept.

2. Results
==========

The counts are from the synthesis script of the flow (registers kept, slow
corner, 8 threads), run on the RTL of commit 99206fe with the parameter set on
the command line of a scratch copy of the script.

============  ==========  =======  ======  ================
TRACKER_TAGS  Std cells   Flops    Macros  Cell area (um2)
============  ==========  =======  ======  ================
192           34,948      11,207   17      5,540.9
256           35,511      11,271   17      5,624.9
384           38,886      11,403   21      5,968.3
============  ==========  =======  ======  ================

At 256 tags the first placement (run r02) held 43,525 standard cells without
taps, 1.23 times the synthesized count. At that ratio 384 tags place at about
47,700 cells and 256 tags at about 43,500, so 384 comes nearest the plan.

3. Decision
===========

``TRACKER_TAGS`` is 384. Each slot then has three tracker banks (tag mod 3),
so the block holds 12 tracker macros and 21 macros in all. The tracker's
bank and row arithmetic for three banks sits on the I1 to I2 and O1 to O2
paths, which synthesis alone put 106 ps and 90 ps short before any buffering,
so these paths are the first to watch at placement (run r03).
