.. ===========================================================================
.. r25_release_1_4.rst : the speed grade's release layout and its sign-off
.. ===========================================================================

============================================================
Run r25: release 1.4's layout and its whole sign-off
============================================================

1. Run
======

Run r25 laid the speed grade out again in the work area with the settings
that the findings of run r23's review (design review, S7 and S8) and run r24
gave, and signed it off whole with ``make signoff-t256-fast`` (the sign-off
command with ``--record`` and the level's own checks). Three layouts were
built on the way (t11 to t14); the last is release 1.4, whose DEF and GDS
hashes ``runs/release_1.4_layouts.txt`` holds, and whose flow inputs are
those of commit 2a9daa7.

=====  ===========================================================  ========  ========
Trial  Change                                                       Setup     Hold, FF
=====  ===========================================================  ========  ========
t11    west inputs padded again on routed wires, chains cut by      +13.0 ps  +15.7 ps
       clock leaf
t12    their paths held from the general repair, hold margin 20     +6.4 ps   -32.4 ps
t13    the pass without its limit of 20 rounds                      +4.8 ps   +19.2 ps
t14    the paths held as found again after the pass                 +27.9 ps  +15.1 ps
=====  ===========================================================  ========  ========

In t12 the pass before the routed repair stopped after 20 rounds and left
nine west inputs with no hold buffer, which the general repair could no
longer reach. In t13 the paths were held as found before the pass, so the
buffers that it had put in were not held, and the general repair still put
a delay cell on the worst input (+4.8 ps). t14 holds the paths as they
stand after the pass, and is release 1.4.

2. Sign-off
===========

``make signoff-t256-fast`` gave ``SIGNOFF PASS cfw_t256_fast`` with 30
checks in 18.7 min at a peak of 21.1 GB; ``antenna``, ``levels`` and
``faults`` do not apply to the block, and ``record`` had no row before this
run, which wrote the level's rows into ``runs/signoff.csv``.

===========================  ==============  ==============================
Figure                       Release 1.4     Limit
===========================  ==============  ==============================
Setup at SS                  +23.5 ps        0, 30 ps and 5% OCV
Hold at FF, both modes       +13.1 ps        0, and the plan's 12 ps
Hold at SS                   +38.9 ps        0
Port register skew           16.7 ps         30 ps (plan), 50 ps (sign-off)
Inbound / outbound           614.65 Gb/s     614.6 Gb/s
Headers per cycle            4               4
Power at the workload        62.73 mW        65.0 mW
Macros / block cells         39.71 / 23.02   (estimate on the macros' side)
Static IR drop               VDD 1.43%,      3%
                             VSS 0.95%
Die                          33,452 um2      33,900 um2
Placed standard cells        53,493
SLVT share                   12.0%           35%
===========================  ==============  ==============================

The worst hold path at FF runs from ``i1_data[41]`` to ``i2_slot[41]`` of
slot 0, from the ungated rank into the I2 flops behind their gate, where
the flow reads about 20 ps. The worst setup paths are west inputs. The own
checks passed, each refusing its bad input: scan shift through all 16
chains, SLVT share 12.0%, the floorplan with its spare rules (and against
the spare base's macros and pins), the port registers within 16.9 ps of the
mean at SS, the table by rank (no failing endpoint), the hold buffers by
class, the new bench against release 1.3's ``ID``, and the four-state bench.

3. Hold buffers
===============

The table gives the hold buffers by class (``make t256-fast-hold-buffers``)
against the spare base's of run r24, with the share of each layout's own
cells.

====================  ============  ============
Class                 Spare base    Release 1.4
====================  ============  ============
Scan shift            2,284         1,465
Register to register  2,813         2,172
Port input            2,125         3,989
Other                 670           474
All                   7,892 (14.9%) 8,100 (15.1%)
====================  ============  ============

The largest class of the spare base, register to register, came mostly
from the repair after global routing padding ends that met the margin
(run r24), and padding only missing ends brought it to 2,172 at the speed
grade's 20 ps margin. Chains cut by clock leaf brought the shift class to
1,465. The port input class grew because the west inputs take their hold
from SLVT buffers, which give half the delay of a delay cell at FF but cost
less setup at SS; their number buys the inputs' setup, which rose from
+4.8 ps with a delay cell among them (t13) to +24.9 ps.

4. Power and the I1 rank
========================

The block's own cells draw 23.02 mW at the workload, against 18.15 mW for
release 1.3 at 1.0 GHz (21.8 mW scaled to 1.2 GHz). The ungated I1 rank draws
1.42 mW, where release 1.3's gated rank drew 0.58 mW at 1.0 GHz (0.70 mW
scaled), so the ungating costs about 0.7 mW. The hold buffers draw 2.05 mW
against 0.75 mW, because the west inputs' chains now switch with every beat
that the adapter drives. The clock buffers draw 6.03 mW.

5. Spare flops
==============

The spare stage moved 7 of the 43 spare flops from leaves of spare flops
alone to the nearest shared leaf of the ungated tree, the farthest 85.4 um
from its leaf buffer (a cluster in a gap of the tracker banks), and took
out 4 buffers. Every spare flop now hangs on a leaf that also clocks other
registers, as the plan asks, and the port registers stay within 16.7 ps of
the mean.

6. Not run
==========

Equivalence of the final netlist by the project's own flow was not run;
sign-off's ``equiv`` and ``rtl`` checks passed. The flat timing of release
1.4 in a die was not run. The directed benches run ``clk_reg`` at five core
periods, not at 5.0 ns (design review, S9).
