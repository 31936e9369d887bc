.. ===========================================================================
.. runs.rst : table of the layout runs
.. ===========================================================================

========
Run list
========

Each run that decided something has a record in this folder. The table gives
the stage that each run reached and its main figures. Timing is at the slow
corner with the 5% derates and the uncertainty of the specification, and with
ideal clocks until a clock tree is built. Area is the core area.

=====  ============  ========  =========  =======  ========  ==========  ======  ===========  ==================
Run    Commit        Tags      Stage      WNS ps   TNS ps    Hold ps     Overfl  DRC          Core um2
=====  ============  ========  =========  =======  ========  ==========  ======  ===========  ==================
r01    99206fe       192-384   synthesis  --       --        --          --      --           --
r02    99206fe (a)   256       placement  +86.9    0         +2.3        0       not routed   32,070 (126.6x253.3)
r03    99206fe       384       placement  -2.5     -3.9      +3.0        0       not routed   34,721 (132.0x264.1)
r04    3d794ad (b)   384       sign-off   +26.4    0         +7.0        0       fails (c)    34,721 (131.8x263.5)
r05    00744ea       384       sign-off   +32.7    0         +6.4        0       0            34,721 (131.8x263.5)
r06    5a2e57d (d)   384       sign-off   +51.0    0         +4.7        0       0            34,721 (131.8x263.5)
r07    5be8d37 (d)   384       sign-off   +42.6    0         +10.6       0       0            34,721 (131.8x263.5)
r08    a3fe25d (e)   384       sign-off   +39.7    0         +11.3       0       0            34,721 (131.8x263.5)
r09    a73fc11 (d)   384       sign-off   +42.6    0         +10.6       0       0            34,721 (131.8x263.5)
r09    a73fc11 (e)   384       sign-off   +39.7    0         +11.3       0       0            34,721 (131.8x263.5)
r10    1f69b5a (f)   384       sign-off   +22.9    0         +10.1       0       0            34,721 (131.8x263.5)
r10    36761f4 (f)   384       route      +17.6    0         +12.1       0       not run      34,721 (131.8x263.5)
r11    be18399 (d)   384       sign-off   +42.6    0         +10.6       0       0            34,721 (131.8x263.5)
r11    be18399 (e)   384       sign-off   +39.7    0         +11.3       0       0            34,721 (131.8x263.5)
r11    be18399 (f)   384       sign-off   +20.4    0         +11.3       0       0            34,721 (131.8x263.5)
r12    fa029d3 (g)   256       route      +31.3    0         +2.3        0       6 markers    32,070 (126.6x253.3)
r12    41728f8 (g)   256       sign-off   +23.6    0         +11.3       0       0            32,070 (126.6x253.3)
r13    5c79ed0 (d)   384       sign-off   +42.6    0         +10.6       0       0            34,721 (131.8x263.5)
r13    5c79ed0 (e)   384       sign-off   +39.7    0         +11.3       0       0            34,721 (131.8x263.5)
r13    5c79ed0 (f)   384       sign-off   +20.4    0         +11.3       0       0            34,721 (131.8x263.5)
r13    5c79ed0 (g)   256       sign-off   +23.6    0         +11.3       0       0 (h)        32,070 (126.6x253.3)
r15    56a2c26 (d)   384       sign-off   +42.6    0         +10.6       0       0            34,721 (131.8x263.5)
r15    56a2c26 (e)   384       sign-off   +39.7    0         +11.3       0       0            34,721 (131.8x263.5)
r15    56a2c26 (f)   384       sign-off   +20.4    0         +11.3       0       0            34,721 (131.8x263.5)
r15    56a2c26 (g)   256       sign-off   +23.6    0         +11.3       0       0 (h)        32,070 (126.6x253.3)
r16    30a3ea3 (d)   384       sign-off   +42.6    0         +10.6       0       0            34,721 (131.8x263.5)
r16    30a3ea3 (e)   384       sign-off   +39.7    0         +11.3       0       0            34,721 (131.8x263.5)
r16    30a3ea3 (f)   384       sign-off   +20.4    0         +11.3       0       0            34,721 (131.8x263.5)
r16    30a3ea3 (g)   256       sign-off   +23.6    0         +11.3       0       0 (i)        32,070 (126.6x253.3)
r17    f7dab5f (d)   384       sign-off   +42.6    0         +10.6       0       0            34,721 (131.8x263.5)
r17    f7dab5f (e)   384       sign-off   +39.7    0         +11.3       0       0            34,721 (131.8x263.5)
r17    f7dab5f (f)   384       sign-off   +20.4    0         +11.3       0       0            34,721 (131.8x263.5)
r17    f7dab5f (j)   256       sign-off   +23.1    0         +9.0        0       0            32,070 (126.6x253.3)
r18    87dabd6 (k)   256       sign-off   +19.4    0         +12.6       0       --           32,070 (126.6x253.3)
r18    2d61eee (k)   256       sign-off   +21.6    0         +15.5       0       --           32,070 (126.6x253.3)
r19    02d2671 (l)   256       sign-off   +22.2    0         +15.3       0       0            32,070 (126.6x253.3)
r19    f132338 (m)   256       sign-off   +20.0    0         +15.0       0       0            32,070 (126.6x253.3)
r20    9a9a90b (n)   256       sign-off   +19.9    0         +14.6       0       0            32,070 (126.6x253.3)
r20    8676597 (o)   256       sign-off   +18.7    0         +14.6       0       0            32,070 (126.6x253.3)
r21    f579fe5 (d)   384       sign-off   +42.6    0         +10.6       0       0            34,721 (131.8x263.5)
r21    f579fe5 (e)   384       sign-off   +39.7    0         +11.3       0       0            34,721 (131.8x263.5)
r21    f579fe5 (f)   384       sign-off   +20.4    0         +11.3       0       0            34,721 (131.8x263.5)
r21    f579fe5 (j)   256       sign-off   +23.1    0         +9.0        0       0            32,070 (126.6x253.3)
r21    f579fe5 (p)   256       sign-off   +19.9    0         +14.6       0       0            32,070 (126.6x253.3)
r21    f579fe5 (q)   256       sign-off   +18.7    0         +14.6       0       0            32,070 (126.6x253.3)
r23    f642224 (r)   256       timing     -119.3   -25,133   --          0       0            32,070 (126.6x253.3)
r23    bc9f46b (s)   256       route      -34.4    -220.1    +14.5       0       0            32,070 (126.6x253.3)
r23    bc9f46b (t)   256       route      -16.3    -178.7    +10.3       0       0            32,070 (126.6x253.3)
r23    2ffadd0 (u)   256       route      +7.3     0         +17.3       0       0            32,070 (126.6x253.3)
r23    2ffadd0 (v)   256       sign-off   +9.6     0         +13.0       0       not run      32,070 (126.6x253.3)
r24    c7c0e64 (w)   256       sign-off   +19.4    0         +14.7       0       not run      32,070 (126.6x253.3)
r25    2a9daa7 (x)   256       sign-off   +23.5    0         +13.1       0       0            32,070 (126.6x253.3)
r26    2a9daa7 (y)   256       sign-off   +23.5    0         +13.1       0       0            32,070 (126.6x253.3)
r27    101e0cb (z1)  384       sign-off   +21.9    0         +1.5        0       0            34,721 (131.8x263.5)
r27    101e0cb (z2)  384       sign-off   +13.9    0         +2.0        0       0            34,721 (131.8x263.5)
r27    101e0cb (z3)  384       sign-off   +19.3    0         +11.2       0       0            34,721 (131.8x263.5)
r27    101e0cb (z4)  256       sign-off   +34.5    0         +9.8        0       0            32,070 (126.6x253.3)
r27    101e0cb (z5)  256       sign-off   +35.3    0         +14.9       0       0            32,070 (126.6x253.3)
r27    101e0cb (z6)  256       sign-off   +36.6    0         +14.2       0       0            32,070 (126.6x253.3)
r27    195c908 (z7)  256       sign-off   +13.2    0         +14.5       0       0            32,070 (126.6x253.3)
r28    7d362cd (A1)  384       sign-off   +44.2    0         +10.2       0       0            34,721 (131.8x263.5)
r28    7d362cd (A2)  384       sign-off   +42.2    0         +10.0       0       0            34,721 (131.8x263.5)
r28    7d362cd (A3)  384       sign-off   +29.2    0         +8.0        0       0            34,721 (131.8x263.5)
r28    7d362cd (A4)  256       sign-off   +18.0    0         +9.7        0       0            32,070 (126.6x253.3)
r28    7d362cd (A5)  256       sign-off   +31.3    0         +14.5       0       0            32,070 (126.6x253.3)
r28    7d362cd (A6)  256       sign-off   +30.7    0         +14.5       0       0            32,070 (126.6x253.3)
r28    7d362cd (A7)  256       sign-off   +15.5    0         +14.1       0       0            32,070 (126.6x253.3)
=====  ============  ========  =========  =======  ========  ==========  ======  ===========  ==================

(a) less one later change of the register bridge, see the record.
(b) less its last change to the outbound unit, see the record.
(c) the GDS lacked the fill cells, see the record.
(d) the RTL frozen at commit e49ca40, with tests, documents and (r07) flow
    settings added: the frozen design.
(e) the ECO design: the frozen layout with the erratum's patch
    (``eco/rtl.patch``) applied by the ECO stage. Its DRC figure is that of
    ``signoff/cfw_eco.toml``; r08's is from its two partial runs.
(f) the low-power revision (release 1.1): the ECO design's RTL with
    ``lp/rtl.patch``, synthesized for power and laid out from scratch,
    judged by ``signoff/cfw_lp.toml``. r10's first row is layout ``lp1``,
    whose sign-off failed only the port buffers; its second is ``lp2``, whose
    flow figures are given, and whose layout run r11 rebuilt byte for byte.
(g) the 256-tag derivative: the revision's RTL with ``TRACKER_TAGS`` at 256
    (``t256/rtl.patch``), laid out in its own outline and judged by
    ``signoff/cfw_t256.toml``. r12's first row is layout ``t256a``, whose
    abutting table macros left six router markers (its WNS and hold are
    placement figures); its second is ``t256b``, signed off in the work area.
(h) the derivative's sign-off failed its ``rtl`` check, which ran out of
    time beside the ECO design's run, in r15 with doubled time-outs too;
    see the records.
(i) the derivative's sign-off was open on its ``coverage`` item only: the
    locked bench asserts the core reset on a clock edge, where the
    synchronously cleared outputs stayed high in the coverage build.
(j) the derivative with its second patch, ``t256/reset_outputs.patch``,
    which clears its four control outputs as the core reset asserts;
    all four levels gave ``SIGNOFF PASS`` in this run.
(k) the spare base (``cfw_t256_spare``), release 1.2's RTL laid out again
    with 35 spare clusters, judged by the sign-off ``slack`` and ``clocks``
    checks alone; layouts ``spare1`` and ``spare2``, see the record.
(l) the spare base with the port step by leaf, whole sign-off in the work
    area, which failed only ``record`` (no row yet).
(m) the metal ECO (``cfw_t256_metal``) on the spare base with 43 clusters,
    whole sign-off in the work area, which failed ``electrical`` on a slew
    of the base's and ``record``.
(n) the spare base, from a clean checkout with the other five levels,
    whose first four gave run r17's figures; ``SIGNOFF PASS``.
(o) the metal ECO, release 1.3, in the same checkout at the commit that
    builds its sources for its sign-off; ``SIGNOFF PASS``.
(p) the spare base, in one uninterrupted ``make signoff`` of all six levels
    from a clean checkout, each layout equal to its release's hashes;
    ``SIGNOFF PASS``.
(q) the metal ECO, release 1.3, in the same run; ``SIGNOFF PASS``.
(r) release 1.3's routed layout timed at 0.833 ns with the speed grade's
    constraints, at SS only.
(s) the speed grade (``cfw_t256_fast``) in the work area, with the I1 rank
    in 32 clock gates (t1 of the record), a form of the RTL patch that was
    not committed; flow's reports.
(t) the same with the ungated I1 rank (t2).
(u) the same with the hold repair and west input settings of 2ffadd0 (t9).
(v) the speed grade built by its make targets (t10), sign-off timing,
    layout and power checks only.
(w) the spare base with padding of missing ends only, chains cut by leaf
    and hold margins of 20 ps in a work area, 5,740 hold buffers against
    release 1.3's 7,892, judged by the sign-off ``slack`` check alone.
(x) the speed grade, release 1.4, whole sign-off in the work area with its
    own checks; ``SIGNOFF PASS``.
(y) release 1.4 in one uninterrupted ``make signoff`` of all seven levels
    from a clean checkout of 2a9daa7, each layout equal to its release's
    hashes; ``SIGNOFF PASS``, and the release bars passed.
(z) rows z1 to z7: the frozen design, candidates 1.0.1 (ECO design), 1.1.1
    and 1.2.1, the spare base, 1.3.1 and 1.4.1, with the reset outputs
    mended, each signed off whole in the work area with its own checks;
    ``SIGNOFF OPEN`` on the locked bench's register-reset runs
    (``tb/pending``).
(A) rows A1 to A7: the same seven levels with the port outputs gated after
    scan flops and the core width rounded down, each signed off whole in the
    work area with its own checks; ``SIGNOFF PASS``.

From r04 on, the slack is that of the sign-off command on the routed layout
with extracted parasitics: setup at SS and hold as the worst of all corners
and both modes. Run r05 is the first full pass that the sign-off command
passed (``SIGNOFF PASS``). Run r06 is the full pass of the frozen RTL, which
also passed. Run r07 is the same RTL with a larger hold margin in the flow,
which passed too. Run r08 built the ECO layout and checked it with partial
sign-off runs. Run r09 built and signed off both levels from a clean checkout,
and its figures are the rows of ``runs/signoff.csv`` (``cfw`` for the frozen
design, ``cfw_eco`` for the ECO design). Run r10 built the first layouts of
the low-power revision, and run r11 built and signed off all three levels
from a clean checkout; the revision's figures are the rows ``cfw_lp``.
Run r12 built the first layouts of the 256-tag derivative, run r13 the first
``make signoff`` of all four levels, and run r15 the same again after the
derivative's sign-off was given longer time-outs (run r14, before it, was cut
off by a machine restart and has no row); the derivative's figures are the
rows ``cfw_t256``, written by run r15. Run r16 was the first ``make
signoff`` to run to its end, with the derivative open on its coverage item,
and run r17 the first in which all four levels passed; the derivative's rows
are now those of run r17. Runs r18 and r19 built the spare base and the metal
ECO in the work area, and run r20 signed off all six levels from a clean
checkout but was finished from the metal ECO's sign-off at a later commit;
the two new levels' rows are those of run r20. Run r21 is the first
uninterrupted ``make signoff`` of all six levels, with run r20's figures.
Run r22 built the hand-off views twice from copies of the final layouts and
ran no layout stage, so it has no row. Run r23 timed release 1.3 at the
speed grade's 0.833 ns and laid out the speed grade for the first time.
Run r24 counted the spare base's hold buffers by class and tried the
settings that the speed grade now takes. Run r25 built release 1.4's layout
and signed it off in the work area; its rows in ``runs/signoff.csv`` are
those of that run. Run r26 is the first uninterrupted ``make signoff`` of
all seven levels, with run r21's and run r25's figures. Run r27 laid out all seven levels again with the control and
register-port outputs cleared as their reset asserts and signed each off in
the work area. Run r28 laid them out again with those outputs gated after
scan flops and signed each off in the work area with ``SIGNOFF PASS``; the
rows of ``runs/signoff.csv`` are now those of that run.
