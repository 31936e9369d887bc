.. ===========================================================================
.. r24_hold_buffers.rst : hold buffers of the spare base and their causes
.. ===========================================================================

=========================================================
Run r24: hold buffers of the spare base by path class
=========================================================

1. Run
======

Release 1.3's spare base was rebuilt in a work area of its own (4 threads
on 4 cores) with the hold buffer count (commit b3b7f2a) and the settings
below, every new setting at 0, and came out equal to release 1.3's DEF and
GDS hashes each time. The work area named the padding setting
``hold_repair_missed_only``; the repository has it as ``hold_missed_only``
(commit 9836789), with the same effect. The clock gate step of section 4
was tried there and not taken into the repository. Each variant was laid
out from synthesis with a copy of ``flow/t256_spare_settings.tcl`` that sets
one or more of the new settings, reported by ``route-report`` and
``hold-buffers`` (``hold-paths`` on the release and three variants), and
judged by
``signoff run ... --only slack`` on a copy of the sign-off configuration
that names the variant's layout. The frozen design and release 1.2 were
also built again at commit 0458b73, and each matched its release's hashes.

A hold buffer is an instance named ``hold<N>`` that the DEF marks
``SOURCE TIMING``, or any delay cell (``HB1xp67`` to ``HB4xp67``). Delay
cells are barred from every step but the hold repair, which also sizes port
buffers down to them. Those sized port buffers add no cell and are counted
apart.

2. Hold buffers of release 1.3
==============================

The spare base holds the buffers below (``make hold-buffers``), as a share
of its 53,053 standard cells.

=====================  ========  =========  ===================
Class                  Inserted  Share (%)  Port buffers sized
=====================  ========  =========  ===================
Scan shift             2,284     4.3        0
Register to register   2,813     5.3        0
Port input             2,125     4.0        742
Other                  670       1.3        135
Total                  7,892     14.9       877
=====================  ========  =========  ===================

Of the 805 cells of the other class, 382 sit between logic and a
register, 191 between logic and a macro, and 133 are output port buffers
sized down.

3. Causes
=========

On every path that carries a buffer FF binds, and SS has +37.7 ps or
more. The medians of ``make hold-paths`` at FF give the terms, in ps. The
clock term is the late capture arrival less the early launch arrival.

=====================  =====  ======  ======  ====  ============  ======
Class                  Clock  Credit  Hold    Data  Hold buffers  Slack
=====================  =====  ======  ======  ====  ============  ======
Scan shift             34.1   -12.1   7.7     41.2  28.5          33.0
Register to register   34.2   -12.1   5.8     47.6  25.6          35.8
Port input             35.8   0.0     4.8     3.3   80.8          34.2
=====================  =====  ======  ======  ====  ============  ======

Register to register. All 2,813 buffers lie between registers on different
clock leaves, 2,782 of them behind two different clock gates: each rank of
the beat has gates of its own (``u_outbound.g_o3`` to ``o4_data`` 540,
``i1_data`` to ``u_decode.i2_slot`` 490, ``u_rewrite.i5_data`` to
``i6_data`` 442, ``i6_data`` to ``i7_data`` 372). The two gated branches
share only the top of the tree, so the common path credit is 12 ps of the
34 ps clock term. Of the other 22 ps, about 11 ps is the capture branch's
later arrival and about 11 ps the 5% derates on both unshared branches. The
register's own path (QN and an inverter, 47.6 ps) then falls about 8 ps
short of the 18 ps margin, which one ``HB1xp67`` (12.6 ps at FF) covers,
yet the median path carries two buffers and 35.8 ps.

.. code-block:: text

   i1_data[151] to g_slot[1].u_decode.i2_slot[23], FF
   211.3  clock network delay (launch)      253.0  clock network delay (capture)
    44.5  i1_data[151]/QN                     10.0  clock uncertainty
     8.1  _49495_/Y (INVx1)                   -8.5  clock reconvergence pessimism
    20.3  hold11821/Y (HB2xp67)                7.3  library hold time
    13.7  hold17257/Y (HB1xp67)               36.1  slack (MET)

The surplus comes from the repair after global routing. It found 1,389
ends under the margin, yet put 3,009 buffers on 2,526 ends, padding ends
that met it. Of the 2,813 buffers, 1,520 came from that repair, on 1,328
ends that met the margin at the tree stage (median +23.3 ps); ``hold17257``
above is one. Each of 1,980 buffers could go alone and leave 18 ps at both
corners.

Scan shift. The chains are stitched by leaf after the tree, but cut into
15 strips by flop position, about 8 um wide, while a leaf spans up to
30 um. Most leaves fall into two or more chains, so the chains hold 2,350
leaf changes for 1,139 leaves, and 2,205 of the 2,284 buffers sit on those
changes (1,875 across two clock gates). A shift path within one leaf gets
about 32 ps of credit, and only 79 such paths carry a buffer.

Port input. The input delay counts from the mean arrival with no credit
for the shared clock path, so every input needs about 69 ps at FF
(clock 35.8, hold 4.8, uncertainty 10, margin 18) against 3 ps of wire:
about three delay cells, which the constraints ask for. Here too the repair
after global routing padded ends that met. ``fdi_rx_data[46]`` read
+25.4 ps after the tree, got ``hold18812`` (``HB1xp67``) after global
routing and ended at +36.7 ps. East inputs end at a median +42.5 ps
against +25.5 ps on the west, since the global route estimate read their
registers 7 ps later than the routed layout does.

Flow against sign-off. On the variants of section 4, sign-off read hold up
to 9 ps below the flow on shift and register paths across two gated
branches, far more than the 3.1 ps of run r18. The shift path from
``u_outbound.g_o2[0].data[22]`` to ``g_slot[0].u_verdict.i3_slot[28]``, with
the first setting alone, read +19.2 ps in the flow and +10.1 ps at
sign-off. Its capture branch starts at ``g_slot[0].u_verdict.u_i3_gate``, which stands
144 um from the centre of its 142 registers, and the 100 um wire on M7
behind its first buffer is where the two timings part (33.5 ps in the flow,
41.2 ps at sign-off). On the release, 26 gates stand over 40 um from their
registers, and 2,376 of the 5,097 shift and register buffers end behind
them.

4. Fix and results
==================

Three settings, none of which a released level sets, act on these causes.

==============================  ==============================================
Setting                         Effect
==============================  ==============================================
``hold_missed_only``            The repairs after the tree and after global
                                routing mend the ends under the margin alone
``scan_strips_by_leaf``         The chains are cut into strips by leaf centre
``level_steps clock_gates``     a step (not taken) that moves a clock gate
                                far from its loads to their centre before the
                                tree is built
==============================  ==============================================

The table below gives each layout of this run, with the flow's final
figures and sign-off's slack check. Hold, setup and the port registers'
offset from the mean arrival are in ps, Reg. is register to register, the
margins are ``hold_margin`` and ``eco_hold_margin``, and the share is of
each layout's own cells.

================================  ========  =====  =====  =====  =====  =====  ======  ========  ======  ============  =========  =========
Layout                            Inserted  Share  Shift  Reg.   Port   Other  Cells   Hold FF   Hold    Setup SS      Port skew  Sign-off
                                            (%)                  input                           SS                    SS         hold
================================  ========  =====  =====  =====  =====  =====  ======  ========  ======  ============  =========  =========
Release 1.3, margins 18           7,892     14.9   2,284  2,813  2,125  670    53,053  +17.8     +37.7   +13.0         15.0       +14.6 (a)
Missed only                       5,934     11.6   1,791  1,844  1,898  401    51,082  +18.1     +38.5   +21.3         15.6       +10.1
Strips by leaf                    6,803     13.1   1,058  2,890  2,170  685    52,114  +17.7     +42.0   +16.4         19.0       +11.0
Both                              5,035     10.0   780    1,863  2,004  388    50,339  +16.4     +41.9   +18.8         17.9       +11.4
Both, margins 20                  5,740     11.2   1,214  2,118  1,951  457    51,043  +19.0     +43.6   +18.4         18.5       +14.7
Both, margins 21                  6,620     12.8   1,866  2,233  2,060  461    51,913  +16.1     +43.2   +20.5         18.5       +16.2
Both and gates moved, margins 18  4,735     9.5    748    1,569  1,855  563    49,856  +18.0     +39.0   +19.2         34.7 (b)   +15.0
================================  ========  =====  =====  =====  =====  =====  ======  ========  ======  ============  =========  =========

(a) Run r20's sign-off of the same layout; sign-off's setup +19.9 ps.
(b) 63 port registers lie over 30 ps from the mean at SS.

Sign-off's setup slack was +22.3, +21.2, +22.0, +19.4, +21.7 and +14.2 ps
in the order of the table, and its hold at SS +35.6 ps or more. Every
variant's scan chains shift through (``make scan-shift``).

Both settings with the margins at 20 ps keep sign-off's hold at +14.7 ps,
as release 1.3 has it, with 2,152 hold buffers fewer (27%) and 2,010 cells
fewer. With the margins at 18 ps, sign-off reads 10.1 to 11.4 ps, under the
12 ps that the project keeps, on paths into the registers behind
``g_slot[0].u_verdict.u_i3_gate`` that the flow reads at +18.5 to +19.2 ps.
The strips by leaf alone keep the padding and still miss, on a register
path without a hold buffer, so release 1.3's +14.6 ps rests on its own
layout rather than on a margin. A margin of 21 ps adds 880 buffers over
20 ps, most on shift paths within a leaf, which then miss it too.

Moving the gates cut the count to 4,735 and kept sign-off's hold over
12 ps with the margins at 18 ps, but the shorter trees (mean arrival
323.5 ps at SS against 374.4 ps) left the port registers 34.7 ps from the
mean, over the 30 ps window. It is not proposed without a port register
step that takes the shorter trees into account.

5. Not run and open points
==========================

The variants were judged by sign-off's slack check alone. The ``clocks``,
``electrical`` and other checks, equivalence of the final netlists and the
speed grade's own layout were not run. The hold buffers' gain in setup at
the speed grade is not measured. The surplus count takes each buffer
alone, and buffers on one path cannot all go at once. The cause of the
extraction gap on long clock wires between the flow and sign-off was not
looked into. ``clock_max_skew`` of 12 ps with both settings gave the same
DEF as 25 ps; the tree builder reported 23.6 ps and passed both limits.
