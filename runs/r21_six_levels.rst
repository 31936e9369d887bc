.. ===========================================================================
.. r21_six_levels.rst : the six levels in one uninterrupted make signoff
.. ===========================================================================

==============================================================
Run r21: the six levels in one uninterrupted make signoff
==============================================================

1. Run
======

Run r21 built and signed off the six levels from a clean clone of commit
f579fe5, outside the work area, by one ``make signoff`` with a bare
environment (only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``,
``TMPDIR`` and an empty ``HOME``). It ran every step of the release notes,
section 6.2, without a stop or a restart: the six layouts, the six whole
sign-off runs with their own scripts, the check of the released layouts with
its changed DEF, and the hand-off views of releases 1.0 to 1.3. It ended
with exit 0 after 122.3 minutes, at a peak of 32.0 GB of the machine's
47 GB in use (``build/signoff/memory_signoff.txt``). Run r20, before it, had
stopped at the metal ECO's sign-off and was finished from that step at a
later commit; this run closes that gap.

2. Verdicts
===========

Every level gave ``SIGNOFF PASS``. The wall time of each sign-off run and
the machine's peak memory in use during it are given below
(``build/signoff/memory_LEVEL.txt``); ``cfw`` and ``cfw_lp`` ran side by
side, with five tool sessions each, and the others alone with ten.

==================  ============================  =========  ========
Level               Verdict                       Wall time  Peak
==================  ============================  =========  ========
``cfw``             ``SIGNOFF PASS``, 28 checks   26.9 min   32.0 GB
``cfw_lp``          ``SIGNOFF PASS``, 29 checks   29.5 min   32.0 GB
``cfw_eco``         ``SIGNOFF PASS``, 29 checks   21.5 min   25.4 GB
``cfw_t256``        ``SIGNOFF PASS``, 29 checks   17.6 min   22.2 GB
``cfw_t256_spare``  ``SIGNOFF PASS``, 29 checks   17.0 min   22.9 GB
``cfw_t256_metal``  ``SIGNOFF PASS``, 29 checks   17.9 min   22.4 GB
==================  ============================  =========  ========

``lock`` had nothing to compare with outside the work area, as in runs r09
to r20; ``antenna``, ``levels`` and ``faults`` do not apply to the block,
and ``record`` runs only with the release bars (section 4).

3. Figures
==========

Each level's sign-off figures equal run r20's to the last digit, as the
layouts are the same: ``make check-release-layouts`` found the final DEF
and GDS of all six levels equal to the content hashes of runs r09, r11, r17
and r20, and refused the frozen DEF with one coordinate changed.

==================  ===========  ========  ========  ==========  ===========
Level               Setup, SS    Hold      Power     Die         Synthesized
                                                                 cells
==================  ===========  ========  ========  ==========  ===========
``cfw``             +42.6 ps     +10.6 ps  63.50 mW  36,159 um2  37,690
``cfw_lp``          +20.4 ps     +11.3 ps  57.93 mW  36,159 um2  37,467
``cfw_eco``         +39.7 ps     +11.3 ps  63.76 mW  36,159 um2  37,924
``cfw_t256``        +23.1 ps     +9.0 ps   51.15 mW  33,452 um2  35,382
``cfw_t256_spare``  +19.9 ps     +14.6 ps  51.25 mW  33,452 um2  35,382
``cfw_t256_metal``  +18.7 ps     +14.6 ps  51.25 mW  33,452 um2  35,341
==================  ===========  ========  ========  ==========  ===========

Hold is the worst of all corners and both modes, at FF for every level. The
own scripts of every level passed, and each refused its bad input, among
them the spare base's port skew check (15.0 ps from the mean at SS; a report
at 31 ps refused) and the metal ECO's own check (a DEF with renamed nets
refused at 79.32% changed instances). ``make handoff`` wrote 14 views for
each of releases 1.0 to 1.3. Each folder's ``SHA256SUMS`` equals run r20's
but for ``cfw.gds``, a copy of the final GDS whose content hash matched and
whose file differs only by the time stamp that streaming writes.

4. Release bars
===============

After ``make signoff``, ``signoff run signoff/cfw_t256_metal.toml --release``
in the same checkout gave ``SIGNOFF PASS cfw_t256_metal`` with 30 checks,
``record`` 20 of 20 figures within the bounds of ``runs/signoff.csv``, and
no open item, in 989 s. Without the extra benches the locked bench alone
caught 30 of 30 mutants and 18 of 20 in control logic (survivors
``cfw_snoop_tracker.sv:220`` and ``cfw_home_table.sv:37``), as in run r20.
Release 1.3 stays commit a3a6027: this run's commit changes only run
records and documents, and builds the same layouts.

5. Not run
==========

Flat timing of the block in a die was not run. The release bars of releases
1.0 to 1.2 were not run again here (``make release``); their layouts hashed
to their releases' lists.
