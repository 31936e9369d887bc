.. ===========================================================================
.. r18_spare_base.rst : first layouts of the spare base
.. ===========================================================================

=============================================
Run r18: first layouts of the spare base
=============================================

1. Run
======

Run r18 built the spare base (``cfw_t256_spare``) twice in the work area
from the derivative's synthesized netlist of run r17, and judged each layout
with the sign-off checks ``slack`` and ``clocks`` alone
(``signoff run signoff/cfw_t256_spare.toml --only slack,clocks``). Both
layouts held 35 spare clusters, the first version of the spare stage, and
the floorplan check passed on both with the farthest band cell 22.5 um from
a cluster. Layout ``spare1`` (commit 87dabd6) had a port register step that
chose among the ungated leaves only, and repaired hold to 16 ps. Layout
``spare2`` (commit 2d61eee) chose among all nets of the ungated tree and
repaired hold to 18 ps at every stage.

2. Release 1.2's two margins
============================

The derivative missed two of the plan's margins in run r17. The reports of
that run give the causes.

Port register skew (42.8 ps at SS against the plan's 30 ps). The four
control outputs of design review case D13 come from flops with an
asynchronous clear (``DFFASRHQNx1``), which have no scan twin. The tree
builder put ``i7_valid`` on a deep branch of the ungated tree, ten buffers
from the root against six to eight for most registers, shared with
``i6_valid``, and ``o4_valid`` and ``fdi_rx_ready``'s flop on another one.
Sign-off read ``i7_valid`` 423.7 ps after the clock edge at SS, against a
mean of 380.9 ps. The late path as the flow's timer gives it:

.. code-block:: text

   clkbuf_leaf_73_clk_core/Y   328.97
   clkbuf_8_3__f_clk_core/Y    403.02   (11 loads, 74.1 ps)
   clkbuf_leaf_133_clk_core/Y  451.64
   i7_valid$_DFF_PN0_/CLK      451.76   (late arrival, SS with OCV)

The flow's own clock report counted only scan flops behind port buffers as
port registers, so it showed 20.4 ps and did not see them. A step after the
tree (``flow/port_balance.tcl``) now moves port registers that lie more than
15 ps from the mean onto the ungated tree net nearby that brings them
nearest; it was refined after this run (plan, section 10.4).

Hold at FF (+9.0 ps against the flow's 12 ps). The path was a shift path,
``g_slot[1].u_verdict.i3_decode[5]`` to the scan input of
``g_slot[0].u_verdict.i3_slot[9]``, between two gated branches. The flow's
repair already covers the shift paths, with ``scan_en`` free, and its final
report read +12.1 ps at FF, so the spread between the flow's timing and
sign-off's on such paths is 3.1 ps. The margin is raised for the spare base.

3. Results
==========

The flow and sign-off figures of both layouts are given below.

=========================================  ==========  ==========
Figure                                     ``spare1``  ``spare2``
=========================================  ==========  ==========
Hold repair margin (flow)                  16 ps       18 ps
Port registers moved by the step           0           1
Flow: setup at SS                          +16.7 ps    +16.2 ps
Flow: hold at FF                           +16.1 ps    +18.1 ps
Flow: port register skew at SS             23.2 ps     15.8 ps
Sign-off: setup at SS                      +19.4 ps    +21.6 ps
Sign-off: hold at FF                       +12.6 ps    +15.5 ps
Sign-off: port registers, func, SS         23.2 ps     22.5 ps
Sign-off: ``port_skew_ns`` (both modes)    23.8 ps     27.2 ps
=========================================  ==========  ==========

In ``spare1`` the step found no leaf nearer the mean within reach of the two
late port registers, because most leaves of this block are behind clock
gates. It met the 30 ps on the tree's new arrangement alone, and sign-off
read hold 3.5 ps below the flow's figure, 0.6 ps above the 12 ps margin, on
a functional path (``i1_data[152]`` to a tracker bank's read enable). In
``spare2`` the step moved ``u_outbound.credit`` from a leaf at +24.0 ps to a
net one level up, expected at -12.6 ps, and the hold margin of 18 ps left
sign-off +15.5 ps. The worst port register in the functional mode was
``u_outbound.withheld[0]`` in both layouts. The ``port_skew_ns`` figure is
the worst of both modes, and in the shift mode sign-off counts the
registers on the scan ports too (``g_slot[0].u_verdict.log_valid``), whose
limit there is 500 ps.

4. Not run
==========

Neither layout was given the other sign-off checks here. The flow figures
of ``spare1`` were read from its final reports before ``spare2`` replaced
them; its port skew is the old report's figure, which counted scan flops
behind port buffers only.
