.. ===========================================================================
.. r08_eco_patch.rst : the erratum's patch on the frozen layout
.. ===========================================================================

=====================================================
Run r08: the erratum as an ECO on the frozen layout
=====================================================

1. Run
======

The erratum (*Ambertide-CFW interface specification*, section 5.5) went in as
a patch to the RTL (``eco/rtl.patch``) and a scripted stage on the frozen
final layout of run r07. The stage synthesizes the patched RTL, finds the
difference against the frozen layout's netlist by name
(``eco/netlist_diff.py``), applies it (``flow/eco_patch.tcl``) and then runs
the frozen flow's repair, fill and GDS stages on the result in
``build/eco/flow``. This record gives the attempts that decided the stage,
each built from the frozen layout of commit 5be8d37 with 8 threads on 8
cores, and the sign-off runs on the ECO layout that checked them. The frozen
database was not rebuilt between them.

2. Finding the patch
====================

A first comparison of the frozen and the patched synthesized netlists by the
structure of each gate's cone found 18,912 gates to remove and 20,256 to add:
synthesis rebuilds logic far from a change, so equal functions seldom have
equal gates. The comparison was then made by function. Both netlists are
simulated on the same 65,536 random values of their registers, macros and
ports, and a net whose values equal a frozen net's is proved equal to it by
SAT before it is reused. A register input keeps its frozen cone when SAT
proves it unchanged.

That left 454 gates to remove and 1,513 to add, still beyond the 3% budget
with the repair to come. Most of it was logic that the first form of the
RTL patch made synthesis rebuild: four 32-to-1 muxes per slot for the write
bit, the cause encoder, and the register read mux, which the two new counters
joined. The patch was rewritten so that the write bit takes its class before
one mux, the new cause is ORed into the log row, and the new counters are
read through a register of their own that the bridge ORs into the read data
(section 6.7 of the *Ambertide-CFW block plan*). The difference fell to 86
gates removed and 688 added, with 84 registers.

The frozen flow's repair had replaced some synthesized gates by others of the
same function (``rebuffer3108`` for ``_42532_``), so a patch against the
synthesized netlist named gates that the layout no longer holds. The
comparison is therefore made against the netlist of the frozen final layout,
whose scan inputs, scan outputs and register clocks are the layout's own and
keep their cones. The result is 139 layout cells removed, 688 gates and 84
registers added, and 70 register inputs rewired (``build/eco/edits.rpt``).
SAT settled 12,935 candidate equalities in about two minutes.

3. The ECO stage
================

The first layout placed the new cells at the centre of their pins and
legalised them into free sites with every frozen cell locked (772 cells, none
of the frozen ones moved), and routed the 1,408 changed nets without a
marker. The unsized gates from synthesis missed setup at SS by 469.4 ps on
the flow's extraction, and the repair after extraction, which keeps every
cell locked, did not mend it. The stage now repairs slew and setup on
global-route parasitics before any wire is drawn, as the frozen flow does
after its global route: setup went from -444.8 ps to +32.0 ps on those
estimates.

The same repair of hold on global-route estimates inserted 1,588 hold
buffers, because the frozen design's narrow hold ends read shorter there than
on its extraction, and the changed instances rose to 4.94%. Hold is therefore
left to the repair stage on extracted parasitics, which pads only the ends
that miss. The changed instances fell to 2.00%.

The lines below are from ``build/eco/flow/patch.log`` and ``repair.log`` of
the last attempt.

::

    eco: 139 cells removed, 0 already absent, 772 added, 2487 pins connected
    eco: 84 registers stitched into the scan chains
    eco: 84 added registers on 43 clock leaves, 79 moved from their neighbour's
    eco: setup  -444.8 ps at slow before repair
    eco: setup    33.6 ps at slow, hold    35.1 ps at slow and    12.3 ps at fast after repair
    eco: 953 cells added, 140 removed, 0 resized, 0 moved: 2.03% of 53876
    eco: 1700 nets changed
    eco: 0 markers after routing pass 1
    eco: before setup    41.8 ps, hold    35.7 ps at slow and    12.5 ps at fast

4. Sign-off on the ECO layout
=============================

A first sign-off run on the 2.00% layout (``signoff/cfw_eco.toml`` with
``--only logic,timing,layout,decks,project``, working tree of commit 3a49643)
passed ``equiv``, ``rtl``, ``frozen``, ``slack`` (setup +42.9 ps, hold +11.3
ps), ``crossings``, ``power`` (63.7 mW), ``ir``, ``routing``, ``drc`` and
``lvs``. It failed ``clocks`` on the clock slew at TT, 68.2 ps against the
kit's 60 ps at ``u_regs.late_rdata[1]``, with 48 pins over: every added
register had taken the clock leaf of the frozen register beside it in its
unit, so the 32 bits of ``late_rdata`` hung on one leaf buffer. It also
reported ``goals`` and ``record`` as errors, since the bench did not run and
the run was not recorded.

The stage now moves each added register, once placed, to the leaf of the
nearest frozen register under the same clock root, at most two added
registers a leaf: 84 registers on 43 leaves. The changed instances are 2.03%.
A second sign-off run on this layout (commit a3fe25d, ``--only
timing,frozen,placement,goals``) passed ``clocks`` (16 of 16), ``slack``,
``electrical``, ``sdc``, ``constrained``, ``exceptions``, ``frozen`` and
``placement``. Its ``goals`` check reported the same errors as the first,
since the bench did not run.

5. Results
==========

The figures of the two sign-off runs are given below. The full sign-off of
both levels from a clean checkout is run r09.

==============================  ====================  ====================
Figure                          First run (2.00%)     Second run (2.03%)
==============================  ====================  ====================
Setup slack, func, SS           +42.9 ps              +39.7 ps
Hold slack, worst corner        +11.3 ps              +11.3 ps
Clock slew at TT                68.2 ps, fails        within 60 ps
Power, workload run             63.7 mW               not run
Changed instances (sign-off)    1.999%                2.029%
Cell area                       8,173.7 um2           8,177.8 um2
==============================  ====================  ====================

6. Not checked
==============

* The functional matching rests on SAT for every reused net; a net that the
  simulation separates is never proved different, only not reused.
* The free-site figures of the plan count the sites under fillers in a box
  around each slot's verdict registers; they are not a measure of the room
  that legalisation actually used.
