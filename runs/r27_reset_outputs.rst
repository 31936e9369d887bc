.. ===========================================================================
.. r27_reset_outputs.rst : seven levels with the reset outputs mended
.. ===========================================================================

=================================================================
Run r27: the seven levels with the reset outputs mended
=================================================================

1. Cause
========

Every release kept ``reg_ack``, ``reg_rdata`` and ``reg_irq`` at their
values from a register reset's assertion to the next ``clk_reg`` edge, and
releases 1.0 and 1.1 kept the four control outputs high for a cycle after a
core reset asserted on a ``clk_core`` edge (design review, D13 and D14). The
flops behind them had a synchronous clear. Commit 101e0cb gives the 39 flops
an asynchronous clear from the synchronised reset in the frozen RTL, which
every later level's patches then carry, and drops the derivative's own patch
for the four control outputs.

Two directed benches written from the interface specification show the
defect and the fix (*Firewall testbench*, section 12):

========================  ==============================  ========================
Bench                     RTL of commit 047241e           RTL of commit 101e0cb
========================  ==============================  ========================
``cfw_reg_reset_tb``      fails at all six RTL levels,    passes at every level,
                          two and four states, both       two and four states,
                          periods                         both periods
``cfw_core_reset_edge``   fails 16 of 16 resets at the    passes at every level
``_tb``                   frozen, ECO and low-power RTL,
                          passes at the 256-tag RTL
========================  ==============================  ========================

The first failure of the register bench in two states was ``register reset
0.087 ns after a rising clk_reg edge: reg_ack 1, reg_rdata 43465701,
reg_irq 1 in register reset, expected 0``, and in four states ``power-up:
reg_ack x, reg_rdata xxxxxxxx, reg_irq x``. All four sed mutants, which put a
clock-edge clear back, were refused at every level.

2. Layouts
==========

All seven levels were laid out again in the work area from commit 101e0cb's
inputs, on four cores each, two or three at a time. Commit 047241e's frozen
layout, built on the same machine as a control, hashed to release 1.0's
frozen DEF, so the flow repeats and the new figures come from the change.

* The frozen design grew to 54,527 placed cells from 53,876; its 43 flops
  with an asynchronous clear stay off the chains (11,412 scan flops,
  ``clk_reg`` chain 100 flops long).
* The ECO removed 132 cells of the netlist difference and swept the hold
  buffer ``hold17187`` of ``u_violation_log.count[103]``'s scan input, and
  added 1,096; sign-off counts 2.29% of the frozen layout's 54,527 cells
  changed. ``signoff/cfw_eco.toml`` lists the 133 names.
* The metal ECO used 16 spare gates and changed 17 instances and 38 nets of
  the new spare base (0.032% of its 53,866 cells), with no cell moved.

The speed grade was laid out three times, for the spare flops' clock slew
(section 3); its third layout is candidate 1.4.1, with the inputs of commit
195c908. ``runs/release_1.0.1_layouts.txt`` to
``runs/release_1.4.1_layouts.txt`` hold the content hashes of the final DEF
and GDS.

3. Sign-off
===========

Each level ran ``make signoff-LEVEL`` (the whole sign-off command with
``--record`` and its own scripts) in the work area between commits 64a144f
and 0b410df, which change no layout input but the speed grade's spare
leaves (commit 195c908, below). The locked bench's register-port monitor takes
``reg_irq`` as unchanged until the first ``clk_reg`` edge of a register
reset, so the runs ``reset_reg`` and ``reset_core`` failed wherever that
reset asserted between a rising and a falling edge::

    fail run/test=reset_reg: %Error: cfw_ref_model.sv:608: Assertion failed in
    cfw_ref_pkg.cfw_model.fail: cycle 2311: reg_irq low at core cycle 2299 with
    an enabled status bit set

The first runs of the frozen design and the revision ended in ``SIGNOFF
FAIL`` on these items. ``tb/pending`` now lists them with the coverage and
mutant checks that need every run, and the runs below gave:

==================  ==========================================  =========  =======  =============================================
Level               Verdict                                     Wall time  Peak     Beside
==================  ==========================================  =========  =======  =============================================
``cfw``             ``SIGNOFF OPEN``, 28 passed, coverage open  30.4 min   32.7 GB  beside the spare base
``cfw_eco``         ``SIGNOFF OPEN``, 26 passed                 38.6 min   41.4 GB  beside the revision
``cfw_lp``          ``SIGNOFF OPEN``, 26 passed                 32.4 min   41.3 GB  beside the frozen design, then the ECO design
``cfw_t256``        ``SIGNOFF OPEN``, 26 passed                 25.9 min   24.0 GB  alone
``cfw_t256_spare``  ``SIGNOFF OPEN``, 26 passed                 28.9 min   32.8 GB  beside the frozen design
``cfw_t256_metal``  ``SIGNOFF OPEN``, 26 passed                 24.6 min   33.9 GB  beside the speed grade
``cfw_t256_fast``   ``SIGNOFF OPEN``, 26 passed                 20.1 min   24.4 GB  alone, third layout
==================  ==========================================  =========  =======  =============================================

At every level but the frozen design the open checks are ``bench``,
``gatesim``, ``coverage`` and ``mutants``. The speed grade's first layout
failed ``clocks`` as well, with 60.9 ps of clock slew at TT on the spare flop
``spare_38_sdfhx1_1``, which hung 89.6 um from its leaf buffer; a second
layout measured to the leaf's nearest pin reached 67.6 ps on four spare flops
(``--only clocks``). The third keeps every spare flop with no shared leaf
within 40 um on its own leaf, which all nine do, and its whole run above
passed ``clocks`` (block plan, section 11.5).

Every other check passed. Each level's own scripts passed and refused their
bad inputs: scan shift through all 16 chains, SLVT share, the floorplan,
the port registers' skew (spare base and speed grade), the frozen
exceptions (ECO design), the metal-only check (metal ECO), the stage table
(speed grade), the four-state bench without the locked run that stops in
four states, and both reset benches with their mutants. Three own scripts
stopped once and passed when run again after a fix: the revision's
four-state check on its ``reset_core`` (left out since, commit 28de234), the
metal ECO's check on its goal's denominator, still the earlier spare base's
53,053 cells (commit 0b410df), and the speed grade's table of release
1.3's endpoints at 0.833 ns, which read one slack written as -0.0 as passing
(commit 2cebfa1).

4. Figures
==========

The table compares the releases (runs r21 and r25) with the candidates.

Each cell gives the release's figure, then the candidate's.

==================  =============  =============  ===========  =============  =========================  ===============
Level               Setup SS, ps   Hold FF, ps    Skew SS, ps  Power, mW      IR VDD, VSS, %             Placed cells
==================  =============  =============  ===========  =============  =========================  ===============
frozen              +42.6 / +21.9  +10.6 / +1.5   21.7 / 27.9  63.50 / 63.41  0.78, 0.72 / 0.78, 0.75    53,876 / 54,527
ECO (1.0.1)         +39.7 / +13.9  +11.3 / +2.0   20.8 / 32.8  63.80 / 63.79  0.78, 0.72 / 0.78, 0.75    54,689 / 55,507
revision (1.1.1)    +20.4 / +19.3  +11.3 / +11.2  24.7 / 23.9  57.90 / 57.80  0.68, 0.67 / 0.68, 0.66    55,290 / 55,465
derivative (1.2.1)  +23.1 / +34.5  +9.0 / +9.8    42.8 / 20.2  51.15 / 51.05  0.92, 0.70 / 0.91, 0.70    52,309 / 51,842
spare base          +19.9 / +35.3  +14.6 / +14.9  15.4 / 18.3  51.25 / 51.54  0.94, 0.70 / 0.90, 0.71    53,053 / 53,866
metal (1.3.1)       +18.7 / +36.6  +14.6 / +14.2  15.4 / 18.3  51.25 / 51.54  0.94, 0.70 / 0.90, 0.71    53,053 / 53,866
speed (1.4.1)       +23.5 / +13.2  +13.1 / +14.5  16.7 / 16.8  62.73 / 63.13  1.43, 0.95 / 1.48, 0.85    53,493 / 53,342
==================  =============  =============  ===========  =============  =========================  ===============

Setup and hold moved at the 384-tag levels, where the new layouts put the
west input paths and a few scan paths differently: the frozen design's worst
hold is a scan path at FF (``u_outbound.g_o2[0].data[8]`` to
``u_rewrite.i5_data[64]/SI``, +1.5 ps) and its worst setup a west input
(``fdi_rx_data[145]``, +21.9 ps). The speed grade's worst setup is again a
west input behind its SLVT hold buffers (``fdi_rx_data[446]``, +13.2 ps),
and its worst hold at FF an east input (``fab_rx_data[41]``, +14.5 ps).

5. Not run
==========

``make handoff handoff-stable handoff-stable-bad`` wrote the views of all
five candidates in 7.5 min, and the metal ECO's views were the same in two
builds. No release bars were run, since every level is open, and the flat
timing in the die was not run.
