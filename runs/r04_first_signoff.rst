.. ===========================================================================
.. r04_first_signoff.rst : first full sign-off run
.. ===========================================================================

=================================
Run r04: first full sign-off run
=================================

1. Run
======

The routed layout of the 384-tag build (RTL of commit 3d794ad less its last
change to the outbound unit) was taken to a final DEF, netlist and GDS with
the flow's clock tree, routing and finishing stages, and the whole sign-off
command was run on it once, with the bump feed points of the flow as power
sources. It took 38 minutes with 8 cores.

2. Results by class
===================

Twenty-two checks passed: lock, size, placement, design, grid, equivalence,
bench, electrical, parasitics, corners, slack, coverage, power, routing,
macros, gate simulation, mutants, clocks, constrained, sdc and goals. The
slack check gave +26.4 ps of setup and +7.0 ps of hold over both modes and
all corners. The failures are listed below with their first diagnosis.

=============  ==============================================  ===============================================
Check          Report                                          Diagnosis and fix
=============  ==============================================  ===============================================
rtl            32 registers of ``u_outbound.g_o3`` differ      the layout predates the last RTL change (the
                                                               completion's source); the next layout is made
                                                               from the committed RTL
structure      unread inputs ``reg_addr[0]``, ``reg_addr[1]``  the register map ignores them by design; listed
                                                               under ``[[allow]]`` with the reason
crossings      ``rst_core_n`` reaches 1,259 functional flops   synthesis merged each reset synchroniser's
                                                               test-mode mux with the flops' clear into an
                                                               OA222 that read the raw reset with
                                                               ``test_mode`` low; the bypass is now built from
                                                               kept cells (commit d0ee5b4)
ir             VDD 15.8%, VSS 12.1% (limit 3%)                 power was 155 mW, of which 131 mW in the
                                                               macros: the kit's placeholder Liberty power
                                                               (2.7 mW per SRAM, 5.4 mW per register file)
                                                               came on top of the specification's macro power;
                                                               the worst points lie at the tracker macros and
                                                               at the south-east corner, away from the bumps
drc, lvs       495,190 cells differ between GDS and DEF        the GDS was streamed without the filler cells
                                                               of the final DEF; every front-end rule then
                                                               fails around the gaps
record         no row in ``runs/signoff.csv``                  the first recorded run follows the fixes
=============  ==============================================  ===============================================

3. What followed
================

The macro views given to sign-off now carry the kit's timing without its
placeholder power (``checks/macro_views.py``), so each macro draws the
specification's figure. The grid and the bump feed are revised in the flow,
and the GDS is streamed from the final DEF with its fill. The next run is
made from one commit end to end.
