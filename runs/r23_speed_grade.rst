.. ===========================================================================
.. r23_speed_grade.rst : release 1.3 at 1.2 GHz and the speed grade's layouts
.. ===========================================================================

=====================================================================
Run r23: release 1.3 at 1.2 GHz, and the first speed grade layouts
=====================================================================

1. Run
======

Run r23 first timed release 1.3's routed layout with the speed grade's
constraints (``constraints/func_fast.sdc``, a core period of 0.833 ns with the
west and east budgets at 65% and 45% of the period outside) and sorted its
failing setup endpoints by pipeline rank
(``make t256-fast-stage-table-1-3``, commit f642224). It then laid out the
speed grade nine times in the work area (t1 to t9), each from synthesis to
the final layout, judged by the flow's own reports at the routed stage. The
trials used the level's RTL patch without its bench patch and the
derivative's workload dump for synthesis, with the settings of each row
below applied in turn. The last layout (t10) was built by the level's own
make targets at commit 2ffadd0, with its bench patch and its own workload
dump, and was judged by the sign-off command (section 5).

2. Release 1.3 at 0.833 ns
==========================

Timed at 0.833 ns, release 1.3's layout fails at 963 endpoints, worst
-119.3 ps. The table gives each rank's failing endpoints, its worst slack and
the cells on that worst path, the start register included.

=============  =======  =========  =====  ==================================================
Rank           Failing  Worst, ps  Cells  Worst path
=============  =======  =========  =====  ==================================================
I1             248      -42.8      4      ``fdi_rx_data[46]`` to ``i1_data[46]``
I2             77       -94.8      24     ``u_tracker.i3_tag[20]`` to ``u_tracker.i2_group[9]``
I3             1        -61.4      23     ``u_tracker.i2_bank[2]`` to ``u_tracker.i3_stale[2]``
I4             44       -105.8     28     ``u_tracker.i3_entry[138]`` to ``cpl_valid`` of slot 2
I5             223      -99.2      29     ``cpl_valid`` of slot 1 to ``u_error_queue.tail_ptr[3]``
I6             0        --         --
I7             1        -21.6      13     ``i7_data[1]`` to ``fab_tx_data[1]``
O1             3        -46.9      10     ``fab_rx_valid`` to ``u_outbound.credit``
O2             294      -119.3     25     ``o1_valid`` to a tracker bank's ``waddr_in[6]``
O3             16       -26.3      21     ``u_error_queue.row_select[1]`` to ``g_o3[0].data``
O4             1        -1.9       12     ``o4_data[407]`` to ``fdi_tx_data[407]``
Register port  55       -102.3     24     ``u_reg_bridge.access_addr[3]`` to ``access_rdata``
Scan           0        --         --     shift mode, 10 ns, as signed off for release 1.3
=============  =======  =========  =====  ==================================================

The I1 row holds 243 west inputs and the four enables of the I1 clock gates
from ``fdi_rx_valid`` (-36.8 ps, one cell), the path of design review case
S2. Every other failing path is one that the layout built for 1.0 GHz left
long in wire and buffers: the worst O2 path crosses the macro field on two
buffers of 95 and 117 ps, and the I4 path has two inverters of 109 and
119 ps on a long net. The speed grade's first placement met setup at every
rank (+12.9 ps with ideal clocks, 9.7% SLVT), so no logic was moved between
ranks and no path was split. The verdict copies were not raised, as the RTL
already holds eight a slot (64 ``rewrite_code`` registers), and I4 to I5
met after placement.

3. The I1 clock gates
=====================

Two forms of the I1 rank were laid out, with every other setting as in t1.

=====  ==========================================  ==========  ===========  ====================
Trial  I1 rank                                     Cells, um2  Setup at SS  Worst endpoints
=====  ==========================================  ==========  ===========  ====================
t1     32 gates of 16 flops, enable from the port  5,605.0     -34.4 ps     23 gate enables
t2     ungated, a beat taken every cycle           5,597.4     -16.3 ps     west ports (4.)
=====  ==========================================  ==========  ===========  ====================

In t1 the gate beside its 16 flops still led them by 197 ps at SS, because
the tree builder puts a root buffer and a leaf buffer under every gate, and
the enable met the gate's 62 ps of setup 32 ps late. An ungated rank has no
enable check, and its flops sit on the ungated tree that the port register
step balances. Release 1.0's rank was ungated, and every stage behind it
acts on ``i1_valid`` alone, so the RTL patch takes that form. The clock
power of the rank is counted in the power goal (section 5).

4. Hold repair and the west ports
=================================

With the ungated rank the west ports were the limit. The table gives the
routed figures of each trial, with the change that each made.

=====  ================================================  ========  ========  ==============
Trial  Change                                            Setup     Hold, FF  Hold buffers
=====  ================================================  ========  ========  ==============
t2     ungated I1 rank                                   -16.3 ps  +10.3 ps  9,238
t3     hold repair pads missing ends only before route   -0.5 ps   +13.8 ps  7,726
t4     and keeps each stage's setup margin               +8.9 ps   +5.5 ps   7,155
t5     west data inputs from SLVT buffers, own pass      +14.6 ps  +10.4 ps  9,448
t6     ``fdi_rx_valid`` in the same pass                 +9.8 ps   +17.0 ps  --
t7     spare flops to shared leaves, first form          -2.1 ps   +17.9 ps  9,477
t8     the same, leaves of registers only                +7.5 ps   +17.9 ps  --
t9     the inputs' pass at 15 ps                         +7.3 ps   +17.3 ps  --
=====  ================================================  ========  ========  ==============

In t2 the hold repair at global routing added about 3,800 buffers to ends
that met the margin narrowly, and it turned 348 west output buffers into
delay cells (``HB1xp67``, 105 ps at SS) on outputs with 54 ps of hold to
spare. Only missing ends are padded in t3, which left 69 such outputs. The
west inputs then sat between setup at SS and hold at FF: at SS their flops
were clocked 63 ps ahead of the mean arrival that their budget counts from
(5% OCV on each side and 29 ps of offset), and at FF 37 ps behind it, so a
path needs some 65 ps at FF and has about 180 ps at SS. A delay cell is 2.5
times slower at SS than at FF, an SLVT buffer 2.0 times, so from t5 on the
inputs take their hold from SLVT buffers in a repair pass that can change
nothing else (``flow/port_hold.tcl``). In t7 the spare flops moved to nets
higher in the tree as well, and the clock of one arrived 135 ps early; t8
takes leaves that clock registers alone. The worst west input of t9 had
+39 ps of hold at FF against its 15 ps margin, because the pass before
routing padded it on placement parasitics.

5. The speed grade's layout and its sign-off checks
===================================================

t10 is the level's own build (``make t256-fast``). Synthesis gave 35,199
cells of 5,600.6 um2, 0.9 um2 over the spare base, at 52.94% before the
spare cells. The flow's final reports read +11.6 ps of setup at SS and
+17.8 ps of hold at FF (+34.4 ps at SS); global routing had no overflow, the
router left no marker and no net broke the antenna rules. The spare stage
moved 12 spare flops from leaves of their own to the nearest shared leaf,
the farthest 101.9 um from its leaf buffer, and took out 7 buffers.

The sign-off command judged t10 with its timing, layout and power checks
(``signoff run signoff/cfw_t256_fast.toml --only slack,clocks,electrical,sdc,
constrained,exceptions,corners,parasitics,power,ir,goals,frozen,placement``).
All passed but ``goals``, whose three throughput goals need the bench, which
that run left out; the bench and function checks passed in a run of their
own (``--only lock,design,bench,mutants,coverage``: 614.65 Gb/s each way,
mutants 30 of 30 and 19 of 20 in control logic).

========================  ==============  ==============================
Figure                    t10             Limit
========================  ==============  ==============================
Setup at SS               +9.6 ps         0, with 30 ps and 5% OCV
Hold, worst corner (FF)   +13.0 ps        12 ps (the plan's margin)
Hold at SS                +33.5 ps        12 ps
Port register skew        18.3 ps         30 ps
Power at the workload     63.24 mW        65.0 mW
Clock power               6.23 mW
Static IR drop, VDD       1.54%           3%
Die                       33,452 um2      33,900 um2
========================  ==============  ==============================

The worst hold path at sign-off runs from ``i1_data[93]`` to
``i2_decode[1]`` of slot 0, from the ungated I1 rank to the I2 flops behind
their gate, where the flow had read 17.8 ps.

6. Not run
==========

The trials were judged by the flow's reports alone. Power was not measured
for t1, so the I1 decision rests on timing; the power of the ungated rank is
that of t10's sign-off run.
