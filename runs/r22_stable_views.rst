.. ===========================================================================
.. r22_stable_views.rst : the hand-off views built twice
.. ===========================================================================

=======================================
Run r22: the hand-off views built twice
=======================================

1. Run
======

Run r22 built the hand-off views of releases 1.0 to 1.3 twice from the same
final layouts and compared the files by SHA-256. It ran in a work area at
commits e3b6eb6 (the GDS writer) and b79bf62 (the rebuild check), on copies
of the final layouts of a full build whose DEF and GDS hashed to the lists
of all four releases. No layout stage was run. Each view folder was written
by ``make handoff-views`` with the variables of its release's target, and
every layout session ran on three cores with three threads.

2. Cause
========

Only ``cfw.gds`` differed between two builds. The GDS merge wrote the time
of writing into the library header (``BGNLIB``) and into the header of every
cell (``BGNSTR``). Two streams of release 1.3's final DEF by the old merge
differed in those 257 records and nowhere else, and both kept the content
hash of the release's list, which zeroes these dates.

::

    records 11607520 11607520
    differing records by type {('0x102', '0x102'): 1, ('0x502', '0x502'): 256}

The other views were the same in both builds of every release, with one GDS
file copied into each. Their writers hold no date. The Liberty models have no
``date`` attribute, the LEF and netlist headers name only the router's
version, and the SPEF's ``*DATE`` is empty. The netlist, DEF and SPEF written
twice more from release 1.3's final database equalled the layout's files.
The resolved constraints and the table of boundary paths name the results
folder of the layout in their first lines, which is the same for every build
of a release but not for a copy of the layout in another folder.

3. Fix
======

``flow/gds.py`` now streams with KLayout's time stamps turned off, which
writes every date field as zero, whatever the time zone. The script is an
input of each level's ``gds`` stamp, so the next ``make`` streams the GDS of
all six levels again, and the hand-off folders follow because their stamps
list the GDS. Those six streams were made here and checked with the commands
of ``make check-release-layouts``, which passed for all four releases. The
file checksums before and after are given below, with the first 16 digits.

==================  ================  ================  =================
Level               Before (dated)    After             Listed content
==================  ================  ================  =================
``cfw``             b84f7175c6e9d309  6b01e29fd895e2ab  6b01e29fd895e2ab
``cfw_eco``         6801dfeb11e452de  2243be37d7acf26a  2243be37d7acf26a
``cfw_lp``          b7c3f5d17f314eb3  826e265dea6dbd87  826e265dea6dbd87
``cfw_t256``        8a3e17cd92730ec0  01f5808c1eb97625  01f5808c1eb97625
``cfw_t256_spare``  a6d9c5e38ade1b65  45511d6a387499e7  45511d6a387499e7
``cfw_t256_metal``  b82a6eec35623ac2  5c919dddb0ebb2eb  5c919dddb0ebb2eb
==================  ================  ================  =================

Each stream took 72 to 129 s on one core, three at a time.

4. Rebuild check
================

``make handoff-stable handoff-stable-bad`` at b79bf62 built release 1.3's
views twice, each with its own stream of the final DEF, in 231 s.

::

    same  cfw.gds: 5c919dddb0ebb2eb
    same views: 16 of 16 files byte for byte the same
    FAULT cfw.gds: 5c919dddb0ebb2eb against 9f9cca0561447c59
    handoff-stable-bad: the dated GDS was refused, as it must be

With ``flow/gds.py`` of f34833f put back for one run, the same check failed,
as it must.

::

    FAULT SHA256SUMS: fa3ac5c4e1760696 against 6f003c4297e1c4bc
    FAULT cfw.gds: 03e79c040ee8af65 against 62f04d7924b77980
    same views: 14 of 16 files byte for byte the same

The results per release are listed below. The builds from one GDS file
were made before the fix and equalled the full build's folders to the last
file.

=======  ========================  ========================  =====================
Release  Two builds, one GDS file  Two builds, new streams   After the fix, against
                                                             the full build
=======  ========================  ========================  =====================
1.0      16 of 16 same             not run                   14 of 16 same (a)
1.1      16 of 16 same             not run                   14 of 16 same (a)
1.2      16 of 16 same             not run                   14 of 16 same (a)
1.3      16 of 16 same             16 of 16 same             14 of 16 same (a)
=======  ========================  ========================  =====================

(a) ``cfw.gds`` and ``SHA256SUMS`` differ, by the GDS dates alone.

5. Not run
==========

``make handoff`` and ``make signoff`` were not run, because their layout
targets would have rebuilt every level from the sources in the work area.
The sign-off command was not run on the new GDS files, whose content equals
that of the released ones. The views of releases 1.0 to 1.2 were not built from two
new streams each, and CI was not run. No GDS reader other than KLayout read
the zero dates.
