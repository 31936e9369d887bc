.. ===========================================================================
.. r26_seven_levels.rst : one make signoff of all seven levels
.. ===========================================================================

==========================================================
Run r26: all seven levels in one uninterrupted make signoff
==========================================================

1. Run
======

Run r26 ran ``make signoff`` once, without a stop, in a clean clone of
release 1.4's commit 2a9daa7, with a bare environment (only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TMPDIR`` and an empty
``HOME``). It ran every step of the release notes, section 7.2: the seven
layouts, the seven whole sign-off runs with their own scripts, the check of
the released layouts with its changed DEF, the hand-off views of releases
1.0 to 1.4 and release 1.3's views built twice. It exited 0 after 136.5 min,
at a peak of 31.8 GB of the machine's 47 GB.

==================  ============================  =========  ========
Level               Verdict                       Wall time  Peak
==================  ============================  =========  ========
``cfw``             ``SIGNOFF PASS``, 28 checks   27.3 min   31.8 GB
``cfw_lp``          ``SIGNOFF PASS``, 29 checks   26.6 min   31.8 GB
``cfw_eco``         ``SIGNOFF PASS``, 29 checks   18.1 min   23.8 GB
``cfw_t256``        ``SIGNOFF PASS``, 29 checks   19.4 min   21.6 GB
``cfw_t256_spare``  ``SIGNOFF PASS``, 29 checks   14.9 min   24.5 GB
``cfw_t256_metal``  ``SIGNOFF PASS``, 29 checks   15.1 min   23.5 GB
``cfw_t256_fast``   ``SIGNOFF PASS``, 29 checks   16.4 min   23.2 GB
==================  ============================  =========  ========

2. Figures and layouts
======================

``make check-release-layouts`` found the final DEF and GDS of all seven
levels equal to the content hashes of runs r09, r11, r17, r20 and r25, and
refused the frozen DEF with one coordinate changed, so every level's
figures equal those of its release run. Release 1.4's are those of run r25:
setup +23.5 ps at SS, hold +13.1 ps at FF, 62.73 mW, 614.65 Gb/s each way.
Every own script passed and refused its bad input, and
``make handoff-stable`` found release 1.3's views the same in two builds.

3. Release bars
===============

After ``make signoff``, ``signoff run signoff/cfw_t256_fast.toml --release``
in the same checkout gave ``SIGNOFF PASS cfw_t256_fast`` with 30 checks in
850 s, ``record`` 19 of 19 figures within their bounds and no open item.
The mutant survivor of the control draw is ``cfw_snoop_tracker.sv:220``, as
at the other 256-tag levels.

4. Not run
==========

The flat timing of release 1.4 in a die was not run.
