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
the same views (section 6). The instances differ only in what software loads
into their registers after each core reset: the link's source range, local
and peer die and completion source (``LINK``), and the two policy tables. Each
instance has its own register port, interrupt, clocks and resets at its own
pins.

Each instance is placed with its west edge toward its adapter and its east edge
toward the fabric. The views and the west pin order describe the block in
orientation R0. Any other orientation changes the pin order that the adapter
and the fabric see, and the adapter's bump order must then follow it.

The ports, beat formats, checks, credits, registers and resets are defined in
the *Ambertide-CFW interface specification*. The structure, the floorplan and
the derivation of every budget are in the *Ambertide-CFW block plan*.

The figures of these notes are those of the build made from commit 5be8d37,
whose RTL is the frozen RTL of commit e49ca40 (``TRACKER_TAGS`` 384, 21 SRAM
macros), read from its flow outputs under ``build/flow``. The full sign-off
pass of this build, with the measured timing, power and drop, is run r07
(``runs/r07_hold_margin.rst``).

2. Outline and pins
===================

2.1 Outline
-----------

The outline of the block is given below. The origin is the south-west corner
of the die, and the core is placed in the die with margins of 1.35 um east and
west and 2.70 um north and south (*Ambertide-CFW block plan*, section 6.1).

======  ==========  ===========  ==========  =======================================
Area    Width (um)  Height (um)  Area (um2)  Position in the die (um)
======  ==========  ===========  ==========  =======================================
Die     134.46      268.92       36,159.0    x 0 to 134.46, y 0 to 268.92
Core    131.76      263.52       34,721.4    x 1.35 to 133.11, y 2.70 to 266.22
======  ==========  ===========  ==========  =======================================

The die is ``DIEAREA`` of the final DEF (``build/flow/6_final.def``), and the
core is that of ``build/flow/floorplan.json``. The core holds 21 SRAM macros
and started at 53.09% utilisation (``build/flow/floorplan.log``). The outline
is frozen with the design, so the late change does not move it.

2.2 Pins by edge
----------------

The signal pins of each edge are listed below (``flow/pins.tcl``, placed by
``flow/floorplan.tcl``; the spans are the pin centres in the final DEF). Every
signal pin is 0.24 um deep from the die edge.

=====  ===========================================================  =====  =====  ==================
Edge   Ports                                                        Pins   Layer  Span (um)
=====  ===========================================================  =====  =====  ==================
West   ``fdi_rx_valid``, ``fdi_rx_data[511:0]``, ``fdi_rx_ready``,  1,027  M4     y 2.844 to 266.076
       ``fdi_tx_valid``, ``fdi_tx_data[511:0]``
East   ``fab_tx_valid``, ``fab_tx_data[511:0]``, ``fab_rx_valid``,  1,027  M4     y 2.844 to 266.076
       ``fab_rx_data[511:0]``, ``fab_rx_credit``
North  ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,              86     M5     x 10.764 to 53.244
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``,
       ``reg_irq``, ``clk_reg``, ``rst_reg_n``
South  ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``,    36     M5     x 4.956 to 129.468
       ``scan_in[15:0]``, ``scan_out[15:0]``
=====  ===========================================================  =====  =====  ==================

The west and east pins are spread evenly over the core height, a mean pitch of
0.257 um. Along each edge the bits of slot k (on the west edge
``fdi_rx_data[128k+127:128k]`` and ``fdi_tx_data[128k+127:128k]``) lie in the
k-th quarter counted from the south, inbound and outbound bits alternating,
and the three pins that every slot uses sit at the middle of the edge between
slots 1 and 2 (``fdi_rx_valid``, ``fdi_rx_ready``, ``fdi_tx_valid`` on the
west, ``fab_tx_valid``, ``fab_rx_valid``, ``fab_rx_credit`` on the east). The
north pins stand about 0.5 um apart in one group centred over the violation
log macro. The south pins form 17 groups along the core width: the scan pair
of chain 15 (``clk_reg``) at the west end, the pairs of chains 0 to 6, then
``test_mode``, ``rst_core_n``, ``clk_core`` and ``scan_en`` at the middle, and
the pairs of chains 7 to 14. The supply pins ``VDD`` and ``VSS`` are the M9
straps of the power mesh (section 5).

2.3 West pin order
------------------

The adapter-side order of the west edge is committed as
``doc/west_pin_order.txt``: after two comment lines, one line a pin from south
to north with its position (0 to 1,026), its port and the y coordinate of its
centre in um, all on M4. ``fdi_rx_valid``, ``fdi_rx_ready`` and
``fdi_tx_valid`` are positions 512 to 514, at y 134.220 to 134.700 um. The
adapter's bumps must follow this order.

The file is generated by the floorplan stage (``flow/floorplan.tcl``, with the
order of ``flow/pins.tcl``), which writes it to
``build/flow/west_pin_order.txt``, and the committed copy is that of this
build, unchanged. It must be refreshed, by copying it again from the build,
whenever the pin scripts change (``flow/pins.tcl`` and the pin placement in
``flow/floorplan.tcl``) or anything else moves the west pins, such as the
outline. The sign-off configuration compares the committed copy with the
built file (``[[rebuilt]]`` in ``signoff/cfw.toml``), so a stale copy fails
sign-off. The order of
the frozen design is the one handed over, and the late change keeps it.

3. Clocks
=========

The two clocks are listed below. Both are delivered to their pins by the die,
and the block builds its own trees from there (``flow/cts.tcl``).

============  ===========  ===========  =============================================
Clock         ``func``     ``shift``    Source
============  ===========  ===========  =============================================
``clk_core``  1.000 ns     10.000 ns    the die's core clock, the same source that
                                        clocks the adapter's FDI side and the fabric
``clk_reg``   5.000 ns     10.000 ns    the die's register network, asynchronous
                                        to ``clk_core``
============  ===========  ===========  =============================================

The insertion delays of the trees, as the tree builder reported them on
placement parasitics (``build/flow/cts.log``), are given below. On the routed
layout the mean arrival of ``clk_core`` is 354.5 ps at SS and 215.1 ps at FF,
and that of ``clk_reg`` 78.6 ps and 47.9 ps (run r07). The die's clock
balancing should take the routed figures.

============  ======  ================  ==========
Clock         Sinks   Latency (ps)      Skew (ps)
============  ======  ================  ==========
``clk_core``  11,318  359.2 to 377.0    17.8
``clk_reg``   137     82.2 to 83.8      1.5
============  ======  ================  ==========

The port budgets count from the mean clock arrival at the block's port flops.
Outside the block the adapter has 650 ps for its ``fdi_*`` paths, the fabric
450 ps for its ``fab_*`` paths and the register network 40% of its period for
the ``reg_*`` paths. Each of these includes the clock skew between the block's
mean arrival and the far end. No input may change earlier than the clock edge
at the block (a minimum delay of zero outside). The Liberty timing models of
section 6 state the arcs at the pins for each sign-off corner.

Inside the block the worst setup slack of the final layout is +42.6 ps at SS
and the worst hold slack +10.6 ps at FF, both modes (run r07). The flow holds
this hold margin on purpose, since a die-level timing run that reads the
block flat can read the block's internal hold a few picoseconds worse than
the block alone; such a run should still check the block's internal hold at
FF.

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
* Inside the block the path from ``rst_core_n`` to its synchroniser is bounded
  to 500 ps and that from ``rst_reg_n`` to 2,000 ps, with no hold requirement
  (``constraints/func.sdc``).
* In test mode each reset port drives its domain directly, so that the tester
  controls reset.

5. Power feed
=============

The block has two supply nets, ``VDD`` and ``VSS``, with no switched or
separate domain, and the macros share them. Signals are routed on M1 to M7
(the router uses M2 to M7, and M1 only inside the cells), M5 to M7 also carry
power straps, and the top layers M8 and M9 carry power only. The grid is
built by ``flow/pdn.tcl`` with the settings of ``flow/settings.tcl`` and is
described in the *Ambertide-CFW block plan*, section 7.2. In short:

* rails on M1 and M2 along the cell rows;
* straps on M5 (a pair every 2.7 um, a pair down every macro channel and a
  wide pair over each macro column), on M6 (a pair every 10.8 um) and on M7
  (a pair every 20 um, and a pair over each macro column);
* a mesh of 2.0 um straps on M8 (horizontal) and M9 (vertical), one pair of a
  ``VSS`` and a ``VDD`` strap every 6.67 um, whose M9 straps are the supply
  pins of the block.

The supply is fed from micro-bumps on M9, with 20 um pads on a 40 um pitch
(*Chiplet/Interposer Co-Design for Power Delivery Network Optimization in
Heterogeneous 2.5-D ICs*, section III, table I), in an array centred on the
die and as large as the die holds whole, alternating between ``VDD`` and
``VSS`` like a chequerboard. On this die the array is 3 x 7 bumps, the first
at (27.23, 14.46) um (``build/flow/floorplan.log``), so the bump centres lie
at x 27.23, 67.23 and 107.23 um and y 14.46, 54.46, 94.46, 134.46, 174.46,
214.46 and 254.46 um. The south-west bump and every bump whose column and row
numbers add to an even sum are ``VDD`` (11 bumps), the others ``VSS`` (10
bumps). Every pad lies over three M9 and three M8 straps of its own rail.

For the drop analysis each bump is fed at points every 2 um along each M9
strap of its rail under its pad, 275 points on ``VDD`` and 250 on ``VSS``.
The floorplan stage writes them to ``build/flow/bump_sources.toml`` (and as a
plain list to ``build/flow/bump_sources.txt``), and the same file is
committed as ``signoff/power_sources.toml``, from which the sign-off drop check
takes its sources.

The static drop within the block is held to 3% per rail, counted from the bump
points, at the block's estimated 69 mW (about 99 mA at 0.70 V; *Ambertide-CFW
block plan*, section 7.1). The drop ahead of the bumps, in the die and the
package, adds to it and must be budgeted by the integrator. At the workload's
power of 63.5 mW the sign-off drop check measured 0.78% on ``VDD`` and 0.72% on
``VSS`` (run r07, ``runs/r07_hold_margin.rst``).

6. Views handed over
====================

The views for the die integrator are listed below, with the make target that
builds each (``flow/flow.mk``) and its file. The layout views come from the
final layout (``build/flow/6_final.*``), which the ``finish`` target builds
from the database of the ECO stage, and the pin order and feed points from
the floorplan stage. The SDC is committed and not built.

==================  ===================================  ====================================================
View                Target, file                         Contents
==================  ===================================  ====================================================
DEF                 ``finish``,                          the final layout: outline, pins, macros, cells with
                    ``build/flow/6_final.def``           taps and fillers, routing and the power grid
GDS                 ``gds`` (part of ``finish``),        the final DEF merged with the standard-cell
                    ``build/flow/6_final.gds``           layouts (``flow/gds.py``); the three SRAM macro
                                                         masters stay empty cells, since the flow merges no
                                                         layout for them and allows them empty
Netlist             ``finish``,                          the final gate-level netlist with the scan chains,
                    ``build/flow/6_final.v``             without taps, fillers and supply connections
SPEF                ``finish``,                          parasitics extracted from the final layout with the
                    ``build/flow/6_final.spef``          kit's extraction rules, one process corner
SDC                 none, committed:                     the constraints of the ``func`` and ``shift``
                    ``constraints/func.sdc``,            modes; they source ``/opt/signoff/sdc.tcl`` of the
                    ``constraints/shift.sdc``            sign-off installation for ``at_mean_arrival``
West pin order      ``floorplan``,                       the adapter-side order of section 2.3, committed
                    ``build/flow/west_pin_order.txt``    as ``doc/west_pin_order.txt``
Bump feed points    ``floorplan``,                       the feed points of section 5, committed as
                    ``build/flow/bump_sources.toml``     ``signoff/power_sources.toml``
LEF                 ``views``,                           abstract of the final layout: outline, signal and
                    ``build/handoff/cfw.lef``            supply pins, obstructions on the layers in use
Liberty             ``views``,                           timing model of the final layout with its extracted
                    ``build/handoff/cfw_slow.lib``,      parasitics, one file for each sign-off corner
                    ``build/handoff/cfw_fast.lib``       (SS 0.63 V 100 C and FF 0.77 V 0 C)
==================  ===================================  ====================================================

Each timing model is written in a session that loads only its own corner,
because a model written with both corners loaded takes the slow
clock-to-output at the fast corner and would hide hold misses at the die
level. The models are written from a copy of the functional constraints
without the port driving cell, since the die's own driver replaces it. The
model leaves out the exceptions between the two clocks and from the reset
ports (``set_max_delay`` and ``set_false_path -hold``), which are internal to
the block. The SRAM macros have typical timing models only, so any timing
figure of a path through a macro is an estimate carrying a 10% derate.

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
