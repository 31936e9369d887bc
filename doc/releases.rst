.. ===========================================================================
.. releases.rst : the firewall's releases and how each was made
.. ===========================================================================

==============================
Ambertide-CFW release notes
==============================

Ambertide-CFW is the coherent-link firewall between one die-to-die adapter
and the coherent fabric of a compute die, one flat block in ASAP7 at
1.0 GHz, and at 1.2 GHz in its speed grade. Five releases of it have been
made. Each is named by its commit, and the repository holds no tags. The
releases are listed below. Their layouts with the reset outputs mended
(section 6) are candidates 1.0.1 to 1.4.1, signed off and not yet
released.

=======  =======  =================================================  =====
Release  Commit   Level                                              Run
=======  =======  =================================================  =====
1.0      4ab8bd0  ECO design ``cfw_eco``, built from the frozen      r09
                  design ``cfw``
1.1      5bc507d  low-power revision ``cfw_lp``                      r11
1.2      36b49f3  256-tag derivative ``cfw_t256``                    r17
1.3      a3a6027  metal ECO ``cfw_t256_metal`` on the spare base     r20
                  ``cfw_t256_spare``
1.4      2a9daa7  1.2 GHz speed grade ``cfw_t256_fast``              r25
=======  =======  =================================================  =====

1. Release 1.0
==============

1.1 The ECO design
------------------

Release 1.0 is the ECO design. It is the frozen RTL of commit e49ca40 with
the late change of the specification, laid out as an ECO on the frozen
layout, with the views of ``make handoff``. The late change turns a
permitted writeback into a class without write permission into a clean
eviction with an error completion. It is specified in the *Ambertide-CFW
interface specification* (section 5.5) and was reviewed before its RTL was
written (*Ambertide-CFW design review*, section 4). The figures of release
1.0 are those of run r09, which run r11 repeated on layouts whose content
hashes equal r09's.

1.2 How the change is built
---------------------------

The change is kept as patches to a copy of the RTL and the testbench
(``eco/rtl.patch``, ``eco/bench.patch``), so ``make`` still rebuilds the
frozen design. ``make eco`` builds the ECO layout from the frozen one in the
steps below (``flow/eco_patch.tcl``, run r08):

1. synthesis of the patched copy;
2. the difference against the frozen layout's netlist, found by name
   (``eco/netlist_diff.py``);
3. the difference applied with every frozen cell locked;
4. repair, routing of the changed nets, fill and GDS.

The *Ambertide-CFW block plan* derives the change (section 6.7).

1.3 Changed instances
---------------------

The changed-instance count is taken against the frozen layout's 53,876
standard cells without taps and fillers, and counts cells added, removed,
resized and moved. The count of run r09 is given below
(``build/eco/flow/reports/eco_changed_instances.rpt``, and the sign-off
figure ``changed_instances_pct``).

=================================================================  =========
Change                                                             Instances
=================================================================  =========
Added, gates of the patch (656 of its 688, thinned by the repair)  656
Added, registers                                                   84
Added, repair cells                                                213
Removed                                                            140
Resized or moved                                                   0
Changed in all                                                     1,093
Share of the frozen layout's cells                                 2.03%
=================================================================  =========

The sign-off ``frozen`` check excepts from its placement item exactly the
140 removed instances, by name. ``make check-frozen-except`` keeps that list
equal to the removals of the netlist difference and of the ECO stage.

2. Release 1.1
==============

2.1 The low-power revision
--------------------------

Release 1.1 is the low-power revision. It is the function of release 1.0
laid out again from its RTL, with clock gates on the port ranks, the
counters, the tracker's valid bits and the registers that synthesis finds,
in the same outline and with the same pins. Its views are written by
``make handoff-lp``, and its figures are those of run r11.

The block is placed three times on each of four compute dies, so its own
power counts twelve times. Release 1.0 drew 63.8 mW at the workload, of
which 39.1 mW are the macros' figures and 24.6 mW the block's own cells. The
*Ambertide-CFW block plan* breaks the cells' share down by class and rank
from the sign-off power table (section 7.3) and derives the measures from it
(section 7.4).

2.2 Measures
------------

The measures are listed below.

=====  ==================================================================  =====================
No.    Measure                                                             Made by
=====  ==================================================================  =====================
P1     Clock gates on the port ranks I1 and O1, opened by the port's       ``lp/rtl.patch``
       valid bit, which the workload holds high in 44% of its cycles
P2     Clock gates on the violation and drop counters and on the           ``lp/rtl.patch``
       tracker's valid bits, opened by reset, a clear or an event of
       their own
P3     Clock gates that synthesis chooses for 810 enable flops from the    ``tools/synth.tcl``,
       workload's activity                                                 ``make lp-activity``
P4     Registers equal to others merged and unread ones removed, 388       ``tools/synth.tcl``
       flops
P5     The clock tree's branches behind the new gates switch only when     clock tree build
       these open
=====  ==================================================================  =====================

The RTL change is a patch on the ECO design's RTL (``lp/rtl.patch``),
applied to a copy in ``build/lp/src``, so both levels of release 1.0 still
rebuild byte for byte, as run r11 found (section 7.3). The locked bench passes on
the revision unchanged, with its mutants and coverage. A directed bench of
its own (``tests/cfw_reset_tags_tb.sv``) answers the review's finding that
no run showed a core reset clearing the outstanding tags (*Ambertide-CFW
design review*, section 5).

2.3 Power by class
------------------

The block's power at the workload is given below by class, from the
sign-off power tables of runs r09 and r11 (``flow/power_breakdown.py``).

=================================  =========  =========  =========
Class                              1.0        1.1        Change
=================================  =========  =========  =========
Flops                              11.51 mW   7.74 mW    -3.78 mW
Clock buffers                      5.85 mW    5.19 mW    -0.66 mW
Synthesized logic                  2.94 mW    2.37 mW    -0.56 mW
Repair buffers                     2.47 mW    1.42 mW    -1.06 mW
Port buffers                       1.12 mW    1.22 mW    +0.10 mW
Hold buffers                       0.70 mW    0.71 mW    +0.01 mW
Clock gates                        0.06 mW    0.16 mW    +0.11 mW
Macro pins and ties                0.12 mW    0.12 mW    0.00 mW
Block cells                        24.64 mW   18.81 mW   -5.83 mW
Macros (specification's figures)   39.1 mW    39.1 mW    0.0 mW
Total at the workload              63.8 mW    57.9 mW    -5.9 mW
=================================  =========  =========  =========

The plan gives each measure's expected and measured saving (section 7.5).

2.4 Ports and timing
--------------------

The revision's ports, the pin order on every edge, the die and the bumps are
those of release 1.0, and the sign-off ``frozen`` check compares them with
the ECO layout. Its timing is tighter at the west inputs, because the port
ranks now sit behind clock gates (*Ambertide-CFW block plan*, section 5.2).
What changes for the die is given in the *Ambertide-CFW integration notes*
(section 8).

3. Release 1.2
==============

3.1 The 256-tag derivative
--------------------------

The specification plans 256 tracked snoop tags and accepts 192 to 384.
Releases 1.0 and 1.1 track 384 in 12 tracker macros. Release 1.2 is the
256-tag derivative (``cfw_t256``). It is release 1.1's RTL with
``TRACKER_TAGS`` at 256 (``t256/rtl.patch``, applied to a copy in
``build/t256/src``, so both earlier releases still rebuild byte for byte).
Each slot then has two 128x64 tracker banks split by tag parity, which
makes 8 tracker macros and 17 macros in all. The locked bench runs on it
unchanged, with ``CFW_TB_TAGS`` at 256 from the bench's defines.

The derivative is laid out again from its RTL by the same scripts, with an
outline and bumps of its own. It keeps release 1.1's ports and the order of
its pins on every edge, which the sign-off ``frozen`` check compares with
1.1's final layout. Its views are written by ``make handoff-t256``, and its
figures are those of run r17. The *Ambertide-CFW block plan* derives its
outline, macro field, pins, bumps, tracker paths and power (section 9), and
the *Ambertide-CFW design review* holds the cases worked through for it
(section 6, D1 to D13).

3.2 Reset of the control outputs
--------------------------------

At its release commit a second patch (``t256/reset_outputs.patch``) cleared
the four control outputs (``fdi_rx_ready``, ``fdi_tx_valid``,
``fab_tx_valid`` and ``fab_rx_credit``) as soon as the core reset asserts,
because the locked bench asserts that reset on a clock edge at 256 tags.
Releases 1.0 and 1.1 clear these outputs at the next edge and can leave them
high for one cycle (*Ambertide-CFW design review*, case D13). Releases 1.2
to 1.4 carry the clear; the candidates of section 6 hold these outputs low
at every level by gates after their flops, in the RTL itself. The patch
stays in the tree outside the build, and is part of the build up to commit
047241e.

3.3 Against release 1.1
-----------------------

What the derivative changes and saves against release 1.1 is given below,
from runs r11 and r17. Power by class is that of ``flow/power_breakdown.py``
on each sign-off run's power table.

==========================  ===============================  ===============================  ===========================
Figure                      1.1                              Derivative                       Change
==========================  ===============================  ===============================  ===========================
SRAM macros                 21 (12 tracker banks)            17 (8 tracker banks)             -4
Die                         134.46 x 268.92 um, 36,159 um2   129.33 x 258.66 um, 33,452 um2   -2,707 um2 (-7.5%)
Synthesized cells           37,467 (5,904.0 um2)             35,382 (5,599.7 um2)             -2,085
Final cells                 55,290                           52,309                           -2,981
Supply bumps                21                               18                               -3
Flops                       7.74 mW                          7.73 mW                          -0.01 mW
Clock buffers               5.19 mW                          5.15 mW                          -0.04 mW
Synthesized logic           2.37 mW                          1.97 mW                          -0.40 mW
Repair buffers              1.42 mW                          1.27 mW                          -0.15 mW
Port buffers                1.22 mW                          1.06 mW                          -0.16 mW
Hold buffers                0.71 mW                          0.71 mW                          0.00 mW
Clock gates                 0.16 mW                          0.16 mW                          0.00 mW
Block cells                 18.81 mW                         18.05 mW                         -0.76 mW
Macros with their pins      39.1 mW                          33.1 mW                          -6.0 mW
Total at the workload       57.9 mW                          51.15 mW                         -6.8 mW (goal <= 54.0 mW)
==========================  ===============================  ===============================  ===========================

3.4 The fabric's snoop rule
---------------------------

The fabric beside the derivative must send snoop tags below 256 and at most
one snoop of each parity a beat. A snoop that breaks this rule is forwarded,
logged as a fabric contract error and not recorded (*Ambertide-CFW
integration notes*, section 9). A directed bench
(``tests/cfw_snoop_banks_tb.sv``) checks each such case and refuses three
mutants of the bank and range rules.

4. Release 1.3
==============

4.1 The spare base and the metal ECO
------------------------------------

Release 1.3 is the 256-tag derivative laid out again in release 1.2's die
with 688 spare cells in 43 clusters (level ``cfw_t256_spare``), and then
changed in metal alone so that its ``ID`` reads 0x4346_5703 (level
``cfw_t256_metal``, the release). The RTL is release 1.2's with both of its
patches, and the ``ID`` change is a third patch with its bench patch
(``t256_metal/``), applied to copies, so releases 1.0 to 1.2 still rebuild
byte for byte (section 7.3). The *Ambertide-CFW block plan* derives the spare
cells, the two margins and the metal change (section 10), and the
*Ambertide-CFW integration notes* give where the spares stand and how a
later metal change uses them (section 10).

4.2 How the change is built
---------------------------

The ECO stage (``flow/metal_eco.tcl``, ``make t256-metal``) works on the
spare base's routed database. It ORs a decode of a read of word 0 into the
data input of ``u_regs.access_rdata[1]``, built from 16 spare cells of three
clusters of the register lane, moves their inputs from their tie nets onto
the 15 tapped register outputs and the new nets, and routes the 38 changed
nets again on M2 to M7 with every other wire kept. It adds, removes,
resizes and moves no cell and runs no repair. Its report and own check give
17 instances whose connections changed, 0.032% of the base's 53,053
standard cells, against at most 3%.

4.3 Against release 1.2
-----------------------

The figures below come from the sign-off runs of r17 (release 1.2) and r20
(the spare base and release 1.3).

=====================================  ===============  ===============
Figure                                 1.2 (r17)        1.3 (r20)
=====================================  ===============  ===============
Die (um)                               129.33 x 258.66  129.33 x 258.66
``ID``                                 0x4346_5701      0x4346_5703
Spare cells                            none             688, 16 used
Setup at SS                            +23.1 ps         +18.7 ps
Hold at FF                             +9.0 ps          +14.6 ps
Port registers, func, SS               42.8 ps          15.4 ps
Power at the workload                  51.15 mW         51.25 mW
Placed standard cells                  52,309           53,053
=====================================  ===============  ===============

The spare base met the two margins that release 1.2 missed, by the steps of
the plan's section 10.4. Power rose by 0.10 mW, of which 0.05 mW in the
spares and the rest in the 280 hold buffers more.

4.4 Power by class
------------------

The block's own cells drew 18.15 mW at the workload in release 1.3, by the
classes below (``flow/power_breakdown.py`` on the sign-off power table).

=====================  ==========  ==========
Class                  1.2 (r17)   1.3 (r20)
=====================  ==========  ==========
Flops                  7.73 mW     7.77 mW
Clock buffers          5.15 mW     5.21 mW
Logic                  1.97 mW     1.96 mW
Repair buffers         1.27 mW     1.29 mW
Port buffers           1.06 mW     1.02 mW
Hold buffers           0.71 mW     0.75 mW
Clock gates            0.16 mW     0.16 mW
=====================  ==========  ==========

4.5 Release bars
----------------

Release 1.3 is commit a3a6027, which adds to the built commits only the two
levels' rows of ``runs/signoff.csv``, release 1.3's list of layout hashes
and its place in the release layout check. In run r20's checkout, brought
to a3a6027, ``make check-release-layouts`` found the final DEF and GDS of
all six levels equal to their lists, and
``signoff run signoff/cfw_t256_metal.toml --release`` gave ``SIGNOFF PASS
cfw_t256_metal`` with 30 checks, ``record`` 20 of 20 figures within their
bounds, and no open item. Without the extra benches the locked bench alone
caught 30 of 30 mutants and 18 of 20 in control logic (survivors
``cfw_snoop_tracker.sv:220`` and ``cfw_home_table.sv:37``, as for release
1.2).

5. Release 1.4
==============

5.1 The speed grade
-------------------

Release 1.4 (level ``cfw_t256_fast``) is release 1.3's function at the
die's 1.2 GHz core clock, laid out again with spare cells in release 1.3's
die, outline and pins. Its RTL is release 1.2's with both of its patches
and a third (``t256_fast/rtl.patch``) that gives it the ``ID`` 0x4346_5704
and leaves the I1 rank ungated, as in release 1.0, because the I1 clock
gates' enable from ``fdi_rx_valid`` could not meet the west budget at
0.833 ns. Its bench patch runs the locked bench at 0.833 ns with
``clk_reg`` held at 5.0 ns. The *Ambertide-CFW block plan* gives its budgets,
the failing endpoints of release 1.3 at 0.833 ns by rank, and the flow's
changes for hold at the west inputs (section 11), and the *Ambertide-CFW
integration notes* what the die changes to take it (section 11).

5.2 Against release 1.3
-----------------------

The figures below come from the sign-off runs of r20 (release 1.3) and r25
(release 1.4).

=====================================  ===============  ===============
Figure                                 1.3 (r20)        1.4 (r25)
=====================================  ===============  ===============
``clk_core`` period                    1.000 ns         0.833 ns
``ID``                                 0x4346_5703      0x4346_5704
Inbound / outbound                     512 Gb/s         614.65 Gb/s
Setup at SS                            +18.7 ps         +23.5 ps
Hold at FF                             +14.6 ps         +13.1 ps
Port registers, func, SS               15.4 ps          16.7 ps
Power at the workload                  51.25 mW         62.73 mW
Block cells' power                     18.15 mW         23.02 mW
Placed standard cells                  53,053           53,493
Hold buffers                           7,892            8,100
SLVT share                             2.3%             12.0%
=====================================  ===============  ===============

Power rose with the clock (21.8 mW for the cells of release 1.3 at
1.2 GHz), with the ungated I1 rank (about 0.7 mW more) and with the SLVT
hold buffers of the west inputs, which switch with every beat (2.05 mW of
hold buffers against 0.75 mW). The macros draw 39.71 mW at the speed
grade's figures.

6. Candidates 1.0.1 to 1.4.1
============================

6.1 Outputs cleared at reset
----------------------------

Every release kept ``reg_ack``, ``reg_rdata`` and ``reg_irq`` at their
values from a register reset's assertion to the next ``clk_reg`` edge, up to
5 ns, and releases 1.0 and 1.1 kept the four control outputs high for one
cycle after a core reset asserted on a ``clk_core`` edge (*Ambertide-CFW
design review*, cases D13 and D14). In the candidates these outputs leave
the block through AND gates that their reset synchroniser's output holds
low, in the RTL of every level (*Ambertide-CFW block plan*, section 4.2), so
they fall as soon as their reset asserts (*Ambertide-CFW interface
specification*, sections 9.1 and 9.2), and the flops behind them stay on the
scan chains, where every flop but the four of the reset synchronisers
stands, as in the releases. Nothing else changes, and each candidate reads
the ``ID`` of its release.

Every level was laid out again by its own scripts in run r28: the frozen
design, the revision, the derivative, the spare base and the speed grade
from their RTL, the ECO design by the erratum's ECO on the new frozen layout
(2.01% of its 53,603 cells changed), and the metal ECO by the same
metal-only change on the new spare base (17 instances, 0.031% of its 54,055
cells). The dies, bumps and pins are those of the releases. Two directed
benches test both resets at every level and fail on the RTL of the releases
(*Firewall testbench*, section 12), and the locked bench judges the register
port in reset by the same rule.

6.2 Sign-off
------------

Every candidate, with the frozen design and the spare base, passed the whole
sign-off command with ``SIGNOFF PASS`` and its own scripts in run r28, in the
work area, and ``tb/pending`` holds no row. A release needs the release bars
as well (section 7.1), after an uninterrupted ``make signoff`` from a clean
checkout, and neither was run for the candidates, so they are not released.
``runs/release_1.0.1_layouts.txt`` to ``runs/release_1.4.1_layouts.txt``
hold their layouts' content hashes, and ``make check-release-layouts``
compares a build with them.

6.3 Against the releases
------------------------

The figures below come from the sign-off runs of r21 (releases 1.0 to 1.3)
and r25 (1.4), and of r28 (the candidates).

Each cell gives the release's figure, then the candidate's.

=============  ===============  ==============  ==================  =============  ===============
Level          Setup at SS, ps  Hold at FF, ps  Port registers, ps  Power, mW      Placed cells
=============  ===============  ==============  ==================  =============  ===============
frozen design  +42.6 / +44.2    +10.6 / +10.2   21.7 / 25.9         63.50 / 63.64  53,876 / 53,603
1.0 / 1.0.1    +39.7 / +42.2    +11.3 / +10.0   20.8 / 25.5         63.80 / 63.91  54,689 / 54,396
1.1 / 1.1.1    +20.4 / +29.2    +11.3 / +8.0    24.7 / 18.2         57.90 / 57.65  55,290 / 55,011
1.2 / 1.2.1    +23.1 / +18.0    +9.0 / +9.7     42.8 / 23.2         51.15 / 51.09  52,309 / 53,896
spare base     +19.9 / +31.3    +14.6 / +14.5   15.4 / 28.6         51.25 / 51.26  53,053 / 54,055
1.3 / 1.3.1    +18.7 / +30.7    +14.6 / +14.5   15.4 / 28.6         51.25 / 51.26  53,053 / 54,055
1.4 / 1.4.1    +23.5 / +15.5    +13.1 / +14.1   16.7 / 16.5         62.73 / 63.13  53,493 / 53,419
=============  ===============  ==============  ==================  =============  ===============

7. Making and checking a release
================================

7.1 Release bars
----------------

A release is a commit whose levels have passed the whole sign-off command
and then the command again with the release bars
(``signoff run signoff/LEVEL.toml --release``, or ``make release`` for the
five released and frozen levels). With the bars the ``record`` check compares each figure with
the level's rows of ``runs/signoff.csv``. At a release the extra benches do
not count for mutants and coverage, and the locked bench alone stands.

For each release, ``make signoff`` built and signed off the levels in a
clean checkout of an earlier commit (``Built`` below). The checkout was then
brought to the release commit, which changes nothing that the layout stages
read, so no stage was redone, and the release bars were run there. The runs
are given below.

=======  ===========  =======  ==================  ========================================  =====
Release  Commit       Built    Level               Verdict with the release bars             Run
=======  ===========  =======  ==================  ========================================  =====
1.0      4ab8bd0      a73fc11  ``cfw_eco``         ``SIGNOFF PASS``, 30 checks, ``record``   r09
                                                   included
1.0      4ab8bd0      a73fc11  ``cfw``             ``SIGNOFF PASS``, 29 checks               r09
1.1      5bc507d      be18399  ``cfw_lp``          ``SIGNOFF PASS``, 30 checks, ``record``   r11
                                                   included, no open item
1.2      36b49f3      f7dab5f  ``cfw_t256``        ``SIGNOFF PASS``, 30 checks, ``record``   r17
                                                   included (19 figures within their
                                                   bounds), no open item
1.3      a3a6027      9a9a90b  ``cfw_t256_metal``  ``SIGNOFF PASS``, 30 checks, ``record``   r20
                                                   included (20 figures within their
                                                   bounds), no open item
1.3      a3a6027      f579fe5  ``cfw_t256_metal``  the same, after one uninterrupted         r21
                                                   ``make signoff``
1.4      2a9daa7      2a9daa7  ``cfw_t256_fast``   ``SIGNOFF PASS``, 30 checks, ``record``   r26
                                                   included (19 figures within their
                                                   bounds), no open item, after one
                                                   uninterrupted ``make signoff``
=======  ===========  =======  ==================  ========================================  =====

Commit 4ab8bd0 differs from a73fc11 only by the run record,
``runs/signoff.csv`` and documents.

Commit 5bc507d differs from be18399 only by the sign-off calls of the
Makefile (seven tool sessions a run) and the revision's rows of
``runs/signoff.csv``. In the same checkout both levels of release 1.0 passed
their whole sign-off runs again (``SIGNOFF PASS cfw``, 28 checks, and
``SIGNOFF PASS cfw_eco``, 29 checks), and their final DEF and GDS hashed to
run r09's. Later commits add documents, run records, the picture, and the
split of ``make handoff`` into ``handoff-views`` for one layout, which writes
the same views. ``lock`` had nothing to compare with outside the work area,
and ``signoff lock`` in the work area gives ``LOCK PASS``.

Commit 36b49f3 differs from f7dab5f only by the derivative's rows of
``runs/signoff.csv``. In the clean checkout of f7dab5f, ``make signoff``
gave ``SIGNOFF PASS`` at all four levels and ran the own scripts, the check
of the released layouts and the hand-off views. Without the extra benches
the locked bench alone caught 30 of 30 mutants and 18 of 20 in control
logic.

Commit a3a6027 differs from 9a9a90b by the fix that builds the metal ECO's
sources and synthesis ahead of its sign-off (8676597), from which run r20's
checkout took the metal ECO's sign-off on, by a picture target, documents
and tool notes, and by the two new levels' rows of ``runs/signoff.csv`` and
release 1.3's list of layout hashes (section 4.5). Commit f579fe5 adds only
documents and run records to a3a6027. Run r21 made the whole ``make
signoff`` of all six levels without a stop in a clean checkout of f579fe5,
with the same layouts and figures, and ran release 1.3's release bars there
with the same result and the same mutant survivors.

7.2 Steps of make signoff
-------------------------

``make signoff`` builds the seven levels from the sources and signs each off
in the steps below. Each layout of a pair runs on cores of its own.

====  ===================================================================  =============
Step  Work                                                                 Tool sessions
====  ===================================================================  =============
1     layouts of the frozen design and the revision, side by side          --
2     layouts of the ECO design and the derivative, side by side           --
3     layouts of the spare base and the metal ECO on it, then of the       --
      speed grade
4     whole sign-off of ``cfw`` beside ``cfw_lp``, with the own scripts    5 each
5     whole sign-off of ``cfw_eco`` alone, with the own scripts            10
6     whole sign-off of ``cfw_t256`` alone, with the own scripts           10
7     whole sign-off of ``cfw_t256_spare`` alone, with the own scripts     10
8     whole sign-off of ``cfw_t256_metal`` alone, with the own scripts     10
9     whole sign-off of ``cfw_t256_fast`` alone, with the own scripts      10
10    check of the released layouts, also on a changed DEF                 --
11    hand-off views of every release                                      --
12    release 1.3's hand-off views built twice and compared                --
====  ===================================================================  =============

``make signoff-cfw``, ``signoff-eco``, ``signoff-lp``, ``signoff-t256``,
``signoff-t256-spare``, ``signoff-t256-metal`` and ``signoff-t256-fast`` do
one level each.

7.3 Released layouts
--------------------

Released layouts must rebuild as the runs of their releases wrote them.
Releases 1.0 to 1.4 rebuild from their own commits, which hold their lists
of content hashes. At the present commit ``make check-release-layouts``
compares the final DEF and GDS of all seven levels with the content hashes
of candidates 1.0.1 to 1.4.1 of run r28 (``runs/release_1.0.1_layouts.txt``
to ``runs/release_1.4.1_layouts.txt``), and ``make
check-release-layouts-bad`` must see it refuse a frozen DEF with one
coordinate changed.

7.4 Hand-off views
------------------

The views of each release are written by the targets below.

=======  ==================  ===========================  ==============================
Release  Level               Target                       Folder
=======  ==================  ===========================  ==============================
1.0      ``cfw_eco``         ``make handoff``             ``build/handoff/``
1.1      ``cfw_lp``          ``make handoff-lp``          ``build/handoff_lp/``
1.2      ``cfw_t256``        ``make handoff-t256``        ``build/handoff_t256/``
1.3      ``cfw_t256_metal``  ``make handoff-t256-metal``  ``build/handoff_t256_metal/``
1.4      ``cfw_t256_fast``   ``make handoff-t256-fast``   ``build/handoff_t256_fast/``
=======  ==================  ===========================  ==============================

``make handoff`` writes all five; release 1.4's timing models and
constraints are at its 0.833 ns period. Each set holds the GDS, the LEF abstract,
the Liberty timing model at SS and at FF (each written in a session of its
own), the netlist, the SPEF of each extraction corner, the SDC of both modes
(also resolved for an integrator without the sign-off installation), the
west-edge pin order, and a table of boundary paths that compares each model
with the layout's flat timing. The *Ambertide-CFW integration notes* list
what each view holds and leaves out (section 6), what changes for the die
with release 1.1 (section 8), and the derivative's die, pins, bumps and the
fabric's narrower snoop rule (section 9), and what the die changes to take
release 1.4 (section 11).

Every view is byte for byte the same when it is built again from the same
layout, so deliveries can be compared by checksum, and no view carries a
date. The GDS merge writes the library and cell dates of the stream as
zeros, and the SPEF's ``*DATE`` is empty. The SHA-256 of a ``cfw.gds`` is
then its content hash in the release's list (section 7.3). The GDS files
written up to run r21 carry the time of writing instead, so a rebuilt
``cfw.gds`` matches them by content hash only.

``make handoff-stable`` builds release 1.3's views twice into
``build/handoff_stable``, each time with the GDS streamed again from the
final DEF, and fails unless every file of the two folders is the same. In
run r22 all 16 files were the same, and with the earlier GDS writer
``cfw.gds`` and ``SHA256SUMS`` differed. ``make handoff-stable-bad`` must
see the check refuse the second build with the time of writing put back into
its GDS library. The same run built the views of releases 1.0 to 1.2 twice
from one GDS file each, and every file was the same. It also streamed the
GDS of all six levels again, and the SHA-256 of each file equalled the
content hash in its release's list. The resolved constraints and the table
of boundary paths name the results folder of the layout in their first
lines, so views written from a copy of the layout in another folder differ
in those lines.

7.5 Memory
----------

The sign-off runs share the machine's 47 GB, so ``make signoff`` sets the
number of tool sessions of each run from the peaks below. Each sign-off
run's wall time and the machine's peak memory in use are written to
``build/signoff/memory_LEVEL.txt``, and those of the whole run to
``build/signoff/memory_signoff.txt``.

=====================================================  ========  =====
Measured                                               Peak      Run
=====================================================  ========  =====
one sign-off run with seven sessions                   23.4 GB   r12
a pair of sign-off runs with five sessions each        35.7 GB   r15
the whole ``make signoff``, in 70.5 minutes            32.3 GB   r17
the whole ``make signoff`` of six levels, 122.3 min    32.0 GB   r21
the whole ``make signoff`` of seven levels, 136.5 min  31.8 GB   r26
=====================================================  ========  =====

The first figure set the pairs. The ECO design and the derivative are signed
off alone, one after the other, with ten sessions each, because the
derivative's ``rtl`` check failed beside another run (runs r13 and r15).
