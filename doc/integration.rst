.. ===========================================================================
.. integration.rst : what the die integrator needs from the firewall
.. ===========================================================================

==================================
Ambertide-CFW integration notes
==================================

1. The block on the die
=======================

Ambertide-CFW is the coherent-link firewall between one die-to-die adapter and
the coherent fabric of a compute die. Each compute die carries three
firewalls, one per link, and all three are instances of this one design with
the same GDS, LEF, Liberty and netlist. The instances differ only in what
software loads into their registers after each core reset: the link's source
range, local and peer die and completion source (``LINK``), and the two policy
tables. Each instance has its own register port, interrupt, clocks and resets
at its own pins.

Each instance is placed with its west edge toward its adapter and its east edge
toward the fabric. The views and the west pin order describe the block in
orientation R0. Any other orientation changes the pin order that the adapter
and the fabric see, and the adapter's bump order must then follow it.

The ports, beat formats, checks, credits, registers and resets are defined in
the *Ambertide-CFW interface specification*. The structure, the floorplan and
the derivation of every budget are in the *Ambertide-CFW block plan*.

2. Outline and pins
===================

2.1 Outline
-----------

The planned core is 132 um wide and 264 um tall (*Ambertide-CFW block plan*,
section 6.1). The final outline and die area are from the first placement (see
runs/), and they are frozen with the design, so the late change does not move
them.

2.2 Pins by edge
----------------

The pins, their counts and their mean pitch on each edge are given in the
*Ambertide-CFW block plan*, section 6.4. The west and east edges each carry
1,027 beat-interface pins on M4, the north edge the register port with
``clk_reg`` and ``rst_reg_n`` on M5, and the south edge ``clk_core``,
``rst_core_n`` and the scan ports on M5. Supply pins are on M9 (section 5).

Along the west edge the bits of slot k (``fdi_rx_data[128k+127:128k]`` and
``fdi_tx_data[128k+127:128k]``) lie in the k-th quarter of the edge counted
from the south, inbound and outbound bits alternating. ``fdi_rx_valid``,
``fdi_rx_ready`` and ``fdi_tx_valid``, which every slot uses, sit at the middle
of the edge between slots 1 and 2. The floorplan step writes the exact order
to ``build/flow/west_pin_order.txt``, one line a pin from south to north with
its position, port and y coordinate in um. It is handed over with the views,
and the adapter's bumps must follow it. The order of the frozen
design is the one handed over, and the late change keeps it.

3. Clocks
=========

The two clocks are listed below. Both are delivered to their pins by the die,
and the block builds its own trees from there.

============  ===========  ===========  =============================================
Clock         ``func``     ``shift``    Source
============  ===========  ===========  =============================================
``clk_core``  1.000 ns     10.000 ns    the die's core clock, the same source that
                                        clocks the adapter's FDI side and the fabric
``clk_reg``   5.000 ns     10.000 ns    the die's register network, asynchronous
                                        to ``clk_core``
============  ===========  ===========  =============================================

The port budgets count from the mean clock arrival at the block's port flops.
Outside the block the adapter has 650 ps for its ``fdi_*`` paths, the fabric
450 ps for its ``fab_*`` paths and the register network 40% of its period for
the ``reg_*`` paths. Each of these includes the clock skew between the block's
mean arrival and the far end. No input may change earlier than the clock edge
at the block (a minimum delay of zero outside). The Liberty timing abstract
states the arcs at the pins.

4. Resets
=========

Both resets are active low and assert asynchronously. Each releases through
its own synchroniser inside the block, so either may be released at any time.
Their behaviour is given in the interface specification (section 9). For the
integrator it comes to the following.

* During core reset every outbound valid, ``fdi_rx_ready`` and
  ``fab_rx_credit`` are low, and beats in the pipelines are lost.
* After core reset the block clears its tables, which takes 256 cycles, and
  only then raises ``fdi_rx_ready``. All tables deny until software has
  loaded them and ``LINK`` again, which it must do after every core reset.
* The fabric must reset its beat credit count with ``rst_core_n``. The block
  returns its six initial credits in the first six cycles after release.
* A register reset alone disturbs no traffic. A register access in flight is
  abandoned, and a write in flight may or may not take effect.

5. Power feed
=============

The block has two supply nets, ``VDD`` and ``VSS``, with no switched or
separate domain, and the macros share them. The supply is fed from
micro-bumps over the block on M9 at a 40 um pitch, alternating between
``VDD`` and ``VSS`` (*Chiplet/Interposer Co-Design for Power Delivery Network
Optimization in Heterogeneous 2.5-D ICs*, section III, table I). The M8 and M9
straps are 1.6 um wide, with one strap of each rail every 20 um, so that every
20 um bump pad lies over a wide strap of its own rail.

The static drop within the block is held to 3% per rail, counted from the bump
points at the block's estimated 63 mW (about 90 mA at 0.70 V). The drop ahead
of the bumps, in the die and the package, adds to it and must be budgeted by
the integrator. The measured power and drop are from the sign-off run (see
runs/). Until that run they are estimates.

6. Views handed over
====================

The views handed to the die integrator are listed below. Each is built by
make from a clean checkout, and those of the late change come from the ECO
database.

===========================  ======================================================
View                         Contents
===========================  ======================================================
GDS                          the block with its macros merged
LEF                          outline, pins, obstructions and supply pins
Liberty                      timing abstract, one file for each sign-off corner
                             (SS 0.63 V 100 C and FF 0.77 V 0 C)
Netlist                      the final gate-level netlist with the scan chains
SPEF                         parasitics extracted from the final layout
SDC                          the constraints of the ``func`` and ``shift`` modes
West pin order               the adapter-side order of section 2.2
===========================  ======================================================

The SRAM macros have typical timing models only, so every Liberty figure on a
path through a macro is an estimate carrying a 10% derate.

7. What the integrator must guarantee
=====================================

The block relies on the rules below. None of them is checked by the block
except where stated.

Adapter side:

* The first valid beat after ``fdi_rx_ready`` rises is a header beat.
* Every beat on ``fdi_tx`` is taken in the cycle it is valid. The west
  interface has no back-pressure.

Fabric side:

* A beat is sent on ``fab_rx`` only while a beat credit is held. The credit
  count resets with ``rst_core_n``.
* A header beat is started only when credits are held for it and for every
  data beat it announces, and those data beats follow without gaps.
* The first valid beat on ``fab_rx`` after core reset is a header beat.
* An outbound beat carries at most two snoops, at most one per tracker bank,
  with tags below ``TRACKER_TAGS``. The block records the first snoop of each
  bank and logs any other as a fabric contract error (``FABRIC_SNOOP``). The
  answer to a snoop that was not recorded is discarded, so the fabric must not
  wait for it.
* Every beat on ``fab_tx`` is taken in the cycle it is valid.
* A header with the discard bit is treated as consumed. The fabric acts on
  nothing in it, drops its data beat and returns its message credit in-band.
* A clean invalid snoop response is acted on, and any data beat it announces
  is dropped.

Register port and software:

* The requester holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from
  before ``reg_req`` rises until ``reg_ack`` rises.
* Software waits for ``STATUS.INIT_DONE`` after every core reset, loads the
  tables and ``LINK``, reads ``STATUS`` before each commit and repeats a commit
  refused with ``CMD_REFUSED``.

Test controls:

* ``scan_en`` and ``test_mode`` are low in functional operation.
