.. ===========================================================================
.. r28_scan_outputs.rst : seven levels with the port outputs gated after scan flops
.. ===========================================================================

==========================================================================
Run r28: the seven levels with the port outputs gated after scan flops
==========================================================================

1. Cause
========

Run r27's layouts (commit 101e0cb) gave the 39 flops behind ``reg_ack``,
``reg_rdata``, ``reg_irq``, ``fdi_rx_ready``, ``fdi_tx_valid``,
``fab_tx_valid`` and ``fab_rx_credit`` the synchronised reset as an
asynchronous clear. The kit has no scan flop with one, so the floorplan
stage kept them off the chains at every level: "scan swap: 11412 flops
swapped, 43 kept without a twin" at the frozen design, against 11,451 and 4
before, and the ``clk_reg`` chain shrank from 135 to 100 flops. Requirement
2 asks for full scan.

The new own check ``make scan-membership`` (``checks/scan_membership.py``)
refuses a netlist in which any flop but the four of the two reset
synchronisers is off the chains. On run r27's final layouts it refused 39
flops at each of the seven levels, for example at the frozen design::

    scan membership: 11412 scan flops, 11412 on 16 chains, 4 reset synchroniser flops off the chains
      off the chains: i7_valid$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R, no scan flop)
      off the chains: o4_valid$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_L, no scan flop)
      off the chains: rx_ready$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_L, no scan flop)
      off the chains: u_outbound.credit$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R, no scan flop)
      off the chains: u_reg_bridge.reg_ack$_DFFE_PN0P_ (DFFASRHQNx1_ASAP7_75t_R, no scan flop)
      (32 lines of u_reg_bridge.reg_rdata)
      off the chains: u_reg_bridge.u_irq_sync.q$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R, no scan flop)
      off the chains: u_reg_bridge.u_irq_sync.stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R, no scan flop)
    SCAN MEMBERSHIP FAIL: 39 flops

2. Change
=========

Commit 0897b9e gives the 39 flops their synchronous clear back and puts a
kit AND gate after each port flop (``cfw_port_clear``, 38 gates) whose other
input is the reset synchroniser's output, driven by a second bypass cell of
the synchroniser on a net of its own (block plan, section 4.2). The outputs
still fall as soon as their reset asserts, and in test mode the tester
controls them through the reset ports. The erratum's, revision's,
derivative's, speed grade's and metal ECO's patches were regenerated
against the new context with their content unchanged.

Commit e8acc37 takes the locked testbench, whose register-port monitor now
expects the register port low from the instant ``rst_reg_n`` asserts, and
removes every row of ``tb/pending``.

With the gates the frozen design's synthesized cells came to 5,941.7 um2,
and the core width, rounded to the nearest row, grew to 489 rows: a die of
134.73 x 269.46 um, 36,304 um2 against the outline goal of 36,160 um2. The
first layouts of the frozen design and the revision were built so and were
not signed off. Commit 7d362cd rounds the core width down, which gives 488
rows, the die of 134.46 x 268.92 um and 53.11% starting utilization at both
levels; the derivative's 469 rows are unchanged, and its floorplan rebuilt
byte for byte.

3. Layouts
==========

All seven levels were laid out again in the work area from the inputs of
commit 7d362cd, on four cores each, up to three at a time. The ECO's
exceptions and the metal ECO's denominator follow the new layouts (commits
2b00fa9 and e233f5a).

* Every level swaps all its functional flops but the four reset
  synchroniser flops: 11,451 at the frozen design, 11,147 at the revision,
  11,011 at the derivative, the spare base and the speed grade, and chain
  15 on ``clk_reg`` holds 135 flops at every level.
* The erratum's ECO removed the 142 cells of the netlist difference and
  swept none, and added 932: 2.01% of the frozen layout's 53,603 cells.
* The metal ECO used 16 spare gates and changed 17 instances and 40 nets of
  the new spare base (0.031% of its 54,055 cells), with no cell moved.

4. Sign-off
===========

Each level ran ``make signoff-LEVEL`` (the whole sign-off command with
``--record``, then its own scripts) in the work area between commits 7d362cd
and 8ef0837, two at a time; none of those commits changes a layout input.
The ECO design's run read the exceptions of commit 2b00fa9 and the metal
ECO's the denominator of commit e233f5a.

==================  ================================  =========  =======  ===========================================
Level               Verdict                           Wall time  Peak     Beside
==================  ================================  =========  =======  ===========================================
``cfw``             ``SIGNOFF PASS``, 29 passed       30.7 min   36.2 GB  the ECO design
``cfw_eco``         ``SIGNOFF PASS``, 30 passed       31.7 min   36.2 GB  the frozen design, then the revision
``cfw_lp``          ``SIGNOFF PASS``, 30 passed       40.0 min   30.8 GB  the ECO design, then the derivative
``cfw_t256``        ``SIGNOFF PASS``, 30 passed       34.2 min   30.7 GB  the revision
``cfw_t256_spare``  ``SIGNOFF PASS``, 30 passed       32.9 min   32.4 GB  the metal ECO
``cfw_t256_metal``  ``SIGNOFF PASS``, 30 passed       31.7 min   32.4 GB  the spare base
``cfw_t256_fast``   ``SIGNOFF PASS``, 30 passed       29.4 min   23.6 GB  the hand-off views
==================  ================================  =========  =======  ===========================================

The locked bench's runs ``reset_reg`` and ``reset_core`` passed at every
level, on the RTL and on both netlists, and coverage and mutants were
counted at every level: lines 99.8% and branches 99.7%, mutants 30 of 30,
and 19 of 20 in control logic, 18 of 20 at the derivative, whose second
survivor, ``cfw_snoop_tracker.sv:178``, is a clock-gate enable of the
tracker's valid bits stuck at 1, which changes only power (*Firewall
testbench*, section 6).

Every level's own scripts passed and refused their bad inputs: scan shift
through all 16 chains, the new scan membership, SLVT share, the floorplan,
the port registers' skew (spare base and speed grade), the frozen
exceptions (ECO design), the metal-only check (metal ECO), the four-state
bench with every run of the locked bench, and both reset benches with their
four mutants. The speed grade's own scripts stopped once, on the table of
release 1.3's endpoints at 0.833 ns: 29 failing enables of clock gates that
synthesis added, started by ``u_reg_bridge.access_write``, had no rank.
Commit 8ef0837 places such an enable by its startpoint, and the speed
grade's own scripts then passed whole (``make t256-fast-own-checks``).

5. Figures
==========

The table compares run r27's layouts with run r28's.

Each cell gives run r27's figure, then run r28's.

==================  =============  =============  ===========  =============  =========================  ===============
Level               Setup SS, ps   Hold FF, ps    Skew SS, ps  Power, mW      IR VDD, VSS, %             Placed cells
==================  =============  =============  ===========  =============  =========================  ===============
frozen              +21.9 / +44.2  +1.5 / +10.2   27.9 / 25.9  63.41 / 63.64  0.78, 0.75 / 0.77, 0.73    54,527 / 53,603
ECO (1.0.1)         +13.9 / +42.2  +2.0 / +10.0   32.8 / 25.5  63.79 / 63.91  0.78, 0.75 / 0.77, 0.73    55,507 / 54,396
revision (1.1.1)    +19.3 / +29.2  +11.2 / +8.0   23.9 / 18.2  57.80 / 57.65  0.68, 0.66 / 0.68, 0.66    55,465 / 55,011
derivative (1.2.1)  +34.5 / +18.0  +9.8 / +9.7    20.2 / 23.2  51.05 / 51.09  0.91, 0.70 / 0.95, 0.72    51,842 / 53,896
spare base          +35.3 / +31.3  +14.9 / +14.5  18.3 / 28.6  51.54 / 51.26  0.90, 0.71 / 0.95, 0.70    53,866 / 54,055
metal (1.3.1)       +36.6 / +30.7  +14.2 / +14.5  18.3 / 28.6  51.54 / 51.26  0.90, 0.71 / 0.95, 0.70    53,866 / 54,055
speed (1.4.1)       +13.2 / +15.5  +14.5 / +14.1  16.8 / 16.5  63.13 / 63.13  1.48, 0.85 / 1.38, 0.83    53,342 / 53,419
==================  =============  =============  ===========  =============  =========================  ===============

The worst setup is a west input at the frozen design, the ECO design and the
derivative (``fdi_rx_data[284]`` and ``[365]``), and a tracker bank's write
address at the revision. The worst hold at FF is a scan input at the frozen
design, the ECO design and the revision (``i7_data[197]`` to
``i6_data[207]/SI``, +10.2 ps) and a tracker bank's read address at the
derivative. The hold at the four 384- and 256-tag levels without the spare
step stays under the plan's 12 ps margin.

6. Hand-off and hashes
======================

``make handoff handoff-stable handoff-stable-bad`` wrote the views of all
five candidates, and the metal ECO's views were the same in two builds. The
timing models hold no arc from a reset port to an output.
``runs/release_1.0.1_layouts.txt`` to ``runs/release_1.4.1_layouts.txt``
now hold the content hashes of run r28's final DEF and GDS. The layout
pictures in ``doc/images`` were drawn again.

7. Not run
==========

No release bars were run, no uninterrupted ``make signoff`` from a clean
checkout, and no flat timing in the die.
