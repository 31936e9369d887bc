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

The views handed over are those of the ECO design: the frozen layout of the
frozen RTL of commit e49ca40 (``TRACKER_TAGS`` 384, 21 SRAM macros) with the
erratum's patch applied by the ECO stage (``build/eco/flow``). Outline, pins,
pin order and macro placement are those of the frozen design. The figures of
these notes are those of run r09 (``runs/r09_release.rst``), which built both
levels from a clean checkout of commit a73fc11 and signed both off; where a
figure comes from the frozen layout alone, the run that gave it is named.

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

Inside the block the worst setup slack of the ECO layout is +39.7 ps at SS
and the worst hold slack +11.3 ps at FF, both modes (run r09; the frozen
layout has +42.6 ps and +10.6 ps). The flow holds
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
  ``fab_rx_credit`` are low, and beats in the pipelines are lost. The four
  outputs fall as soon as ``rst_core_n`` asserts, so they change between
  clock edges at that moment, and the adapter and the fabric must take them
  as asynchronous then.
* After core reset the block clears its tables, which takes 256 cycles, and
  only then raises ``fdi_rx_ready``. All tables deny until software has
  loaded them and ``LINK`` again, which it must do after every core reset.
* The fabric must reset its beat credit count with ``rst_core_n``. The block
  returns its six initial credits one per cycle from the third ``clk_core``
  edge after release.
* A register reset alone disturbs no traffic. ``reg_ack``, ``reg_rdata`` and
  ``reg_irq`` fall as soon as ``rst_reg_n`` asserts. A register access in
  flight is abandoned, and a write in flight may or may not take effect.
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
points, at the block's estimated 65 mW (about 93 mA at 0.70 V, *Ambertide-CFW
block plan*, section 7.1). The drop ahead of the bumps, in the die and the
package, adds to it and must be budgeted by the integrator. At the workload's
power of 63.8 mW the sign-off drop check of the ECO layout measured 0.78% on
``VDD`` and 0.72% on ``VSS`` (run r09, ``runs/r09_release.rst``).

6. Views handed over
====================

The views for the die integrator are written by ``make handoff``
(``flow/handoff.mk``), those of release 1.0 into ``build/handoff``, those of
release 1.1 into ``build/handoff_lp`` (section 8) and those of the 256-tag
derivative into ``build/handoff_t256`` (section 9). Each set is written by
``make handoff-views`` from the final layout of the results folder that the
make variable ``HANDOFF_FROM`` names into the folder that ``HANDOFF_DIR``
names, by default the late change's layout in ``build/eco/flow`` and
``build/handoff``; ``make handoff-lp`` gives the revision's.
``HANDOFF_FROM=build/flow HANDOFF_DIR=build/handoff_frozen`` gives the views
of the frozen layout. The target only reads the results folder, so its final
stage (``6_final.odb``, ``.spef``, ``.v`` and ``.gds``) must be built first. A
view is written again when the content of its sources changes.

6.1 Files
---------

The files of the folder are listed below. CORNER stands for ``slow`` (SS
0.63 V 100 C) or ``fast`` (FF 0.77 V 0 C), the two sign-off corners, and MODE
for ``func`` or ``shift``.

======================  ============================================  ==========================================
File                    Made by                                       Contents
======================  ============================================  ==========================================
``cfw.gds``             copy of ``6_final.gds``, merged by            the final layout merged with the
                        ``flow/gds.py``                               standard-cell layouts (6.2)
``cfw.lef``             ``flow/views.tcl``, in the SS session         abstract of the final layout (6.2)
``cfw_CORNER.lib``      ``flow/views.tcl``, one session a corner      timing model of the final layout (6.3)
``cfw.v``               copy of ``6_final.v``                         gate-level netlist (6.2)
``cfw_CORNER.spef``     copy of ``6_final.spef``                      parasitics of the final layout, the
                                                                      same extraction for both corners (6.4)
``MODE.sdc``            copy of ``constraints/MODE.sdc``              constraints as committed (6.5)
``MODE_CORNER.sdc``     ``flow/resolve_sdc.tcl``, one session a       constraints with the reference pins of
                        mode and corner                               the port budgets written in (6.5)
``west_pin_order.txt``  copy of ``doc/west_pin_order.txt``, checked   adapter-side order of the west edge
                        against the layout by ``flow/pin_order.tcl``  (section 2.3)
``boundary_paths.txt``  ``flow/compare_model.py``, from the flat      timing models against flat timing of
                        timing of ``flow/boundary_paths.tcl``         boundary paths (6.6)
``SHA256SUMS``          ``handoff``                                   checksums of the files above
======================  ============================================  ==========================================

Working files, logs and the run time of each layout session stay in
``build/handoff/work``. The final DEF stays in the results folder, and the
bump feed points of section 5 are committed as ``signoff/power_sources.toml``.
Neither is copied into the folder.

The targets of ``flow/handoff.mk`` are given below. ``handoff`` runs all of
them, and each layout session runs in the router on the cores of ``CPUS``
with ``THREADS`` threads.

=======================  =========================================================
Target                   Effect
=======================  =========================================================
``handoff``              ``handoff-views`` for release 1.0, then ``handoff-lp``
``handoff-views``        every file of the folder and the four targets below
``handoff-compare``      writes ``boundary_paths.txt`` and fails when a model
                         figure differs from flat timing by more than 5 ps
``handoff-readback``     reads each timing model in OpenSTA (``sta``), which must
                         find exactly one cell ``cfw``
``handoff-compare-bad``  runs the comparison with each corner's flat timing
                         against the other corner's model, which must fail
``handoff-pins-bad``     runs the pin order check on the committed order with its
                         first two pins swapped, which must fail
=======================  =========================================================

6.2 Layout views
----------------

The GDS holds the final layout with the standard-cell layouts merged in. The
three SRAM macro masters stay empty cells, since the flow merges no layout
for them, and the GDS holds no metal fill. Its library and cell dates are
zeros, so the same layout always streams to the same file (*Ambertide-CFW
release notes*, section 7.4).

The abstract gives the outline (134.46 x 268.92 um, a block), the 2,176
signal pins of section 2.2 and the supply pins ``VDD`` and ``VSS`` as the M9
straps of the mesh. Every layer in use, M1 to M9 and the threshold-voltage
layers, is blocked over the whole outline, so the die routes no wire across
the block. The abstract holds no antenna figures.

The netlist is the final one with the scan chains, without taps, fillers and
supply connections.

6.3 Timing models
-----------------

Each timing model is written by the router in a session that loads only its
own corner, because a model written with both corners loaded takes the slow
clock-to-output at the fast corner and would hide hold misses at the die
level. It is written from the routed layout with its extracted parasitics and
from a copy of the functional constraints without the port driving cell,
since with it every input arc would carry the driver's delay, which the die
adds again. The ``views`` target of the flow writes the same abstract and
models for the frozen layout alone into ``build/flow/views``.

A model describes the functional mode and holds the following:

* a setup and a hold arc at every data input against its clock;
* an early and a late clock-to-output arc at every output, of which a timing
  tool takes the smaller for early and the larger for late paths;
* the earliest and latest insertion delay of each clock tree, the minimum
  period and the minimum pulse width at the clock pins;
* the capacitance and limits of every pin.

Its setup and hold arcs include the block's 5% derate, and its clock-to-output
arcs do not, so that the die applies its own derate to them. The delay tables
are indexed by the whole load of the net, in which the timing tool counts the
output pin's own capacitance. The clock tree arcs were not compared with the
layout. With ideal clocks OpenSTA takes the clock tree delay off the model's
arcs (seen in one read of the SS model), so the model gives the block's
figures only with propagated clocks.

The model leaves out the following:

* the shift mode, so ``scan_en`` and ``test_mode`` have no arcs, and the scan
  ports carry the budgets of the functional mode;
* the block's internal exceptions, which bound the crossings between
  ``clk_core`` and ``clk_reg`` and the paths from the reset ports, and drop
  their hold checks;
* arcs at ``reg_addr[1:0]``, which drive nothing;
* power figures;
* the outline, since its area attribute is not the outline's area.

Each reset port has a setup arc on its release edge in place of its bound,
and no hold arc. Either reset may be released at any time (section 4), so the
die need not time these arcs.

The SRAM macros have typical timing models only, so any timing figure of a
path through a macro is an estimate carrying a 10% derate.

6.4 Parasitics
--------------

Both SPEF files hold the same extraction. The flow extracts the final layout
once, with the kit's one set of extraction rules, and the file is copied once
for each sign-off corner, so that a flow that loads one SPEF a corner finds
its own. The wire resistance and capacitance therefore do not follow the
corner. The files hold coupling capacitances, which a timing run without
crosstalk analysis takes to ground.

6.5 Constraints
---------------

The committed constraints source ``/opt/signoff/sdc.tcl`` of the sign-off
installation for its clock arrival helper. Once the clock tree is built,
``at_mean_arrival CLOCK`` returns ``-clock CLOCK -reference_pin PIN``, where
PIN is the clock pin of the register that lies nearest the mean arrival of
the clock's registers, so that every port budget counts from the mean clock
arrival (section 3).

An integrator without that installation loads the resolved copies instead.
In each, the ``source`` line is replaced by ``set ::clock_tree_built 1``, which
propagates the clocks, and every helper call by the options that the helper
returned on the final layout at that corner, with the pin named in a
``get_pins`` query. ``flow/resolve_sdc.tcl`` stops unless each query finds
the pin that the helper picked. Sign-off times one corner a session, and the pin may differ
between corners (for ``clk_core`` in the frozen layout,
``o4_data[479]$_DFF_P_/CLK`` at SS and
``u_violation_log.g_entry[5].data[2]$_DFF_P_/CLK`` at FF), so each copy must
be used with its own corner's libraries and SPEF only. In a die-level run
that reads the block flat, the pin names take the block's instance path.

The targets do not read the resolved copies in a second tool. One read of
``func_slow.sdc`` in OpenSTA, with the frozen layout's netlist, SPEF and SS
libraries, gave the router's worst setup and hold slack at SS within 0.1 ps.

6.6 Boundary paths
------------------

``handoff-compare`` sets the figure of each timing model beside the flat
timing of the same path in the routed layout with its SPEF, read one corner a
session. At each corner the paths are chosen by query, as the worst setup
path from ``fdi_rx_data`` and from ``fab_rx_data`` into its first flop and
the worst late path to ``fab_tx_data`` and to ``fdi_tx_data``, each with the
early path of the same port. The flat session reads the constraints that the
model was written from, with every input, the clock ports included, at a
20 ps transition and every output at 5 fF, and the model is read at the same
points.

For an input the flat figure is the setup or hold time at the port against
the edge at its clock port. The setup time is the data delay from the port
plus the library setup time less the capture clock delay, and the hold time
is the capture clock delay plus the library hold time less the data delay.
For an output the flat figure is the arrival at the port from the clock
edge, taken without the derate as in the model. The model figure is the
port's arc for its edge, interpolated in the table as a timing tool does. A
difference above 5 ps fails the target. This limit is the flow's, not the
specification's.

The largest differences for the ECO layout handed over (run r09, whose
record gives every path) are given below. The frozen layout
(``make handoff-views HANDOFF_FROM=build/flow``) gave 0.3, 0.0, 0.3 and 0.4 ps at
SS.

=========  ===========  ===========
Check      SS (ps)      FF (ps)
=========  ===========  ===========
setup      0.2          0.2
hold       0.0          0.0
late       0.3          0.3
early      0.4          0.2
=========  ===========  ===========

7. What the integrator must guarantee
=====================================

The block relies on the rules below. None of them is checked by the block
except where stated.

Adapter side:

* The first valid beat after ``fdi_rx_ready`` rises is a header beat.
* Every beat on ``fdi_tx`` is taken in the cycle it is valid. The west
  interface has no back-pressure.
* No inbound header carries the discard bit. The block checks such a header
  as any other, and the ECO design turns a writeback without write permission
  with the bit clear.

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
* In the ECO design, a clean eviction (EVICT_CLEAN) whose data-present bit
  is set is acted on as a clean eviction, the data beat that it announces is
  dropped, and the message credits of a WB_DIRTY are returned for it
  (*Ambertide-CFW interface specification*, section 5.5). The home never
  answers such an eviction: the block's COMP_ERR is the only completion of
  the writeback's tag.

Register port and software:

* The requester holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from
  before ``reg_req`` rises until ``reg_ack`` rises.
* Software waits for ``STATUS.INIT_DONE`` after every core reset, loads the
  tables and ``LINK``, reads ``STATUS`` before each commit and repeats a commit
  refused with ``CMD_REFUSED``.
* In the ECO design, software has an agent flush its dirty lines of a class
  before it revokes that agent's write permission there, because a dirty line
  that leaves by writeback afterwards is dropped.

Test controls:

* ``scan_en`` and ``test_mode`` are low in functional operation.

8. Release 1.1
==============

Release 1.1 is the low-power revision: the function of release 1.0 laid out
again from its RTL, with more clock gates (*Ambertide-CFW block plan*,
section 7.4). It replaces release 1.0 on the die without a change to the
adapter, the fabric or the die's grid. Its views are written by
``make handoff-lp`` into ``build/handoff_lp``, with the files, targets and
limits of section 6.

The following stay as in release 1.0:

* the ports, their directions and widths, and the behaviour at every port in
  every cycle, which the testbench compares;
* the die of 134.46 x 268.92 um, and every pin's layer, shape and place (the
  ``PINS`` sections of the two final DEFs are identical), so the west pin
  order of section 2.3 holds;
* the supply pins, the M8 and M9 mesh and the bump positions of section 5;
* the constraints of both modes and the port budgets;
* every rule of section 7.

The following change, by the figures of runs r09 (1.0) and r11 (1.1):

===========================================  ==============  ==============
Figure                                       1.0             1.1
===========================================  ==============  ==============
Power at the workload (macros included)      63.8 mW         57.9 mW
``clk_core`` clock arrival, SS / FF (ps)     359.0 / 219.5   347.5 / 214.9
``clk_core`` skew at the registers, SS       32.2 ps         50.5 ps
``clk_reg`` clock arrival, SS / FF (ps)      78.6 / 47.9     144.2 / 84.4
Setup slack at SS (sign-off)                 +39.7 ps        +20.4 ps
Hold slack at FF (sign-off)                  +11.3 ps        +11.3 ps
===========================================  ==============  ==============

The clock figures are the sign-off command's (``clock_arrival`` and
``clock_skew``, runs r09 and r11). The die's own tree must be balanced to the timing models of release 1.1 when
it takes this release, since the block's clock latency is in its models. The
register clock's latency grew because synthesis put clock gates on the
register file's enable flops; the register port's budget is 40% of its
5 ns period, so this leaves it with a wide margin. The current drawn at the
workload is lower, and the grid is unchanged, so the static drop of section
5 can only fall (sign-off ``ir`` of run r11: 0.68% on ``VDD`` and 0.67% on
``VSS``, against 0.78% and 0.72% for 1.0).

The models of release 1.1 give the west inputs a later setup point than
those of 1.0, because the I1 rank now sits behind clock gates whose branches
arrive earlier: the worst ``fdi_rx_data`` setup time at the port is -60.7 ps
at SS against -96.9 ps for 1.0, and its hold time 169.5 ps against 215.5 ps
(``boundary_paths.txt`` of each release, run r11). Both stay within the port
budgets of section 3, which the sign-off checks with the specification's
outside delays, but a die timed against the 1.0 models must be timed again
with those of 1.1. The largest differences between the revision's models and
its flat timing are given below (run r11).

=========  ===========  ===========
Check      SS (ps)      FF (ps)
=========  ===========  ===========
setup      0.2          0.3
hold       0.0          0.0
late       0.1          0.3
early      0.4          0.1
=========  ===========  ===========

9. The 256-tag derivative
=========================

The derivative is release 1.1's function with the snoop tracker sized for
256 tags instead of 384: each slot has two 128x64 tracker banks, selected by
the parity of the tag, so the block holds 17 SRAM macros instead of 21
(*Ambertide-CFW block plan*, section 9). It is laid out again from its RTL
in an outline of its own, with release 1.1's ports and the same order of
pins on every edge, and fits a die whose fabric is set for 256 snoop tags.
Its views are written by ``make handoff-t256`` into ``build/handoff_t256``,
with the files, targets and limits of section 6. The figures below are
those of run r12 unless another run is named.

9.1 Outline, pins and bumps
---------------------------

The outline of the derivative is given below, in the die's frame of
section 2.1 and with the same margins.

======  ==========  ===========  ==========  =======================================
Area    Width (um)  Height (um)  Area (um2)  Position in the die (um)
======  ==========  ===========  ==========  =======================================
Die     129.33      258.66       33,452.5    x 0 to 129.33, y 0 to 258.66
Core    126.63      253.26       32,070.3    x 1.35 to 127.98, y 2.70 to 255.96
======  ==========  ===========  ==========  =======================================

The pins keep the edges, layers, depth and order of section 2.2 on a
shorter edge. The 1,027 pins of the west and of the east edge span y 2.844
to 255.852 um, a mean pitch of 0.247 um (0.257 um in 1.1), and the three
pins that every slot uses sit at y 129.084 to 129.564 um. The west order is
committed as ``doc/west_pin_order_t256.txt``: the ports of
``doc/west_pin_order.txt`` in the same positions, at the derivative's y
coordinates. The adapter's bumps keep their order and must follow the new
pitch. The north group spans x 8.748 to 51.276 um and the south groups
x 4.812 to 124.524 um.

The supply bumps form a 3 x 6 array on the 40 um pitch of section 5, centred
on the die, at x 24.67, 64.67 and 104.67 um and y 29.33, 69.33, 109.33,
149.33, 189.33 and 229.33 um, with ``VDD`` on the south-west bump and every
bump whose column and row numbers add to an even sum (9 bumps) and ``VSS``
on the other 9. The feed points of the drop analysis are committed as
``signoff/power_sources_t256.toml``. The sign-off drop check measured 0.92%
on ``VDD`` and 0.70% on ``VSS`` at the workload's 51.15 mW (run r17).

9.2 What the die must hold to
-----------------------------

Every rule of section 7 holds, with one rule of the fabric narrowed. The
derivative tracks snoop tags 0 to 255 in two banks, bank 0 for even tags and
bank 1 for odd ones. An outbound beat may therefore carry at most one snoop
of an even tag and one of an odd tag, each below 256. A second snoop of one
parity in a beat, and every snoop whose tag is 256 or more, is forwarded but
not recorded and is logged as the fabric contract error ``FABRIC_SNOOP``,
and the answer to it is discarded as unexpected. A fabric set for release
1.1, which may send tags up to 383 and two snoops in banks 0 and 2 (tags 0
and 2, for example), breaks this rule and waits for answers that never
pass. The fabric beside the derivative must be set for 256 tags and the
parity rule.

The ``ID`` register reads the same on both blocks, so the die's software
must know which block it drives from the die's own configuration.

9.3 What changes against release 1.1
------------------------------------

The figures that change for the die are listed below, from the sign-off
runs of r11 (1.1) and r17 (the derivative).

===========================================  ================  ================
Figure                                       1.1               Derivative
===========================================  ================  ================
Die (um)                                     134.46 x 268.92   129.33 x 258.66
Supply bumps                                 21 (3 x 7)        18 (3 x 6)
Power at the workload (macros included)      57.9 mW           51.15 mW
``clk_core`` clock arrival, SS / FF (ps)     347.5 / 214.9     380.9 / 234.9
``clk_reg`` clock arrival, SS / FF (ps)      144.2 / 84.4      100.9 / 60.0
Setup slack at SS (sign-off)                 +20.4 ps          +23.1 ps
Hold slack at FF (sign-off)                  +11.3 ps          +9.0 ps
Snoop tags, per beat                         384, one a        256, one a
                                             bank of three     parity
===========================================  ================  ================

The derivative's die, pins and bumps are its own, so it cannot take release
1.1's place on a die without a new floorplan there. The die's clock tree must
be balanced to the derivative's timing models.

10. Release 1.3
===============

Release 1.3 (level ``cfw_t256_metal``) is the 256-tag derivative laid out
again in release 1.2's die with spare cells, with one change made in metal
alone: its ``ID`` reads 0x4346_5703, where releases 1.0 to 1.2 read
0x4346_5701 (*Ambertide-CFW interface specification*, section 7.2). Its die,
bumps, ports, pin positions and pin order are release 1.2's, so it takes 1.2's
place on a die without change to the die's floorplan or wiring. The views
are those of section 6, from ``make handoff-t256-metal``.

10.1 Spare cells
----------------

The block holds 43 clusters of 16 spare cells, 688 cells in all, at fixed
sites (*Ambertide-CFW block plan*, section 10.2). The clusters stand in the
regions listed below. Every standard cell of the west port, decoder and east
bands lies within 25 um (Manhattan) of a cluster.

===================================  ========  ==================================
Region                               Clusters  Names
===================================  ========  ==================================
West port band                       7         ``spare_00`` to ``spare_06``
Decoder band, south of the register  16        ``spare_07`` to ``spare_22``
lane
Register lane (register block)       8         ``spare_23`` to ``spare_30``
East band                            6         ``spare_31`` to ``spare_36``
Gaps between the tracker banks       6         ``spare_37`` to ``spare_42``
===================================  ========  ==================================

Each cluster holds the cells below. Their places are in the final DEF, and
``spares.json`` beside the layout gives each cluster's box.

===========  ==========  =====================================================
Cell         In all      Use
===========  ==========  =====================================================
INVx1        86          inverter
BUFx2        86          buffer, or a delay on a hold fix
NAND2x1      86          decode
NOR2x1       86          decode
AND2x2       43          gating
OR2x2        43          merging a term into a data input
AOI21x1      43          AND-OR with inversion, or a NAND2 with B held low
OAI21x1      43          OR-AND with inversion, or a NOR2 with B held high
XOR2x1       43          inverting one bit of a value under a condition
SDFHx1       43          a flop on ``clk_core``, on a scan chain, data held low
TIEHIx1      43          holds the NAND2, AND2 and OAI21 inputs of its cluster
TIELOx1      43          holds every other spare input of its cluster
===========  ==========  =====================================================

The change of release 1.3 used 16 of these cells, in clusters ``spare_25``,
``spare_26`` and ``spare_29`` of the register lane: nine NAND2 (two of them
AOI21 cells), five NOR2 (one an OAI21 cell), one inverter and one OR2. The
other 672 remain free.

10.2 A later metal change
-------------------------

A later fix uses the spares as release 1.3's change did
(``flow/metal_eco.tcl``):

1. the fix is written as a patch of the RTL and of the testbench, applied to
   copies, and the patched bench must fail on the unpatched RTL;
2. the logic is mapped by hand onto the free gates of the clusters nearest
   the nets it touches, each input taken from a net that carries the signal
   or its complement;
3. the ECO stage moves each used input from its tie net to its logic net and
   connects the outputs, adds, removes, resizes and moves no cell, and routes
   the changed nets again on M2 to M7 with all other wires kept;
4. the sign-off ``frozen`` check with ``placement`` and ``base_layers``
   against release 1.3's final layout shows that only metal and vias
   changed, and ``equiv`` and ``rtl`` prove the netlist equal to the patched
   RTL.

A spare flop is already clocked and on a scan chain, so a fix that needs a
register takes its data input from the tie-low net and leaves its clock and
scan connections as they are. A fix without room on the setup path can use
spare buffers only as delays on hold paths, since the cells cannot be
resized.

10.3 What changes against release 1.2
-------------------------------------

The figures that change for the die are listed below, from the sign-off
runs of r17 (1.2) and r20 (1.3). Pins, bumps and die are unchanged.

===========================================  ================  ================
Figure                                       1.2               1.3
===========================================  ================  ================
``ID``                                       0x4346_5701       0x4346_5703
Power at the workload (macros included)      51.15 mW          51.25 mW
``clk_core`` clock arrival, SS / FF (ps)     380.9 / 234.9     379.0 / 233.7
``clk_reg`` clock arrival, SS / FF (ps)      100.9 / 60.0      113.8 / 67.9
Setup slack at SS (sign-off)                 +23.1 ps          +18.7 ps
Hold slack at FF (sign-off)                  +9.0 ps           +14.6 ps
Port registers from the mean, SS             42.8 ps           15.4 ps
===========================================  ================  ================

The die's clock tree must be balanced to release 1.3's timing models, whose
``clk_reg`` arrival is 12.9 ps later at SS than 1.2's.

11. Release 1.4
===============

Release 1.4 (level ``cfw_t256_fast``) is release 1.3's function for the
die's 1.2 GHz speed bin: ``clk_core`` runs at 0.833 ns, ``clk_reg`` stays at
5.0 ns, and the ``ID`` reads 0x4346_5704 (*Ambertide-CFW interface
specification*, sections 1 and 7.2). It was laid out again in release 1.3's
die, with the same outline, core, bumps, grid, macro places, ports, pin
positions and pin order, and with its own 43 spare clusters at the spare
base's sites, so the die can take it in release 1.3's place. The views are
those of section 6, written by ``make handoff-t256-fast`` into
``build/handoff_t256_fast``, and their timing models and constraints are at
the speed grade's period. The figures below are those of run r25.

11.1 What the die changes
-------------------------

To take release 1.4 in place of 1.3 the die changes the following.

* It clocks the block at 0.833 ns and reads its timing models and
  constraints (``func.sdc`` of the views is the speed grade's), with the
  west budget at 65% and the east at 45% of the period outside the block,
  541.5 and 374.9 ps.
* Its software expects ``ID`` 0x4346_5704, and counts the register port's
  waits in ``clk_reg`` cycles, which at 0.833 ns are about six core
  periods (interface specification, section 8.2).
* It balances its clock tree to release 1.4's arrivals below.
* It budgets 62.73 mW for the block at the workload, of which 39.71 mW are
  the macros at the speed grade's figures.

11.2 What changes against release 1.3
-------------------------------------

The figures that change for the die are listed below, from the sign-off
runs of r20 (1.3) and r25 (1.4). Die, bumps and pins are unchanged.

===========================================  ================  ================
Figure                                       1.3               1.4
===========================================  ================  ================
``clk_core`` period                          1.000 ns          0.833 ns
``ID``                                       0x4346_5703       0x4346_5704
Power at the workload (macros included)      51.25 mW          62.73 mW
``clk_core`` clock arrival, SS / FF (ps)     379.0 / 233.7     339.8 / 200.9
``clk_reg`` clock arrival, SS / FF (ps)      113.8 / 67.9      117.9 / 69.3
Setup slack at SS (sign-off)                 +18.7 ps          +23.5 ps
Hold slack at FF (sign-off)                  +14.6 ps          +13.1 ps
Port registers from the mean, SS             15.4 ps           16.7 ps
Static drop, ``VDD`` / ``VSS``               0.94% / 0.70%     1.43% / 0.95%
===========================================  ================  ================

The I1 rank behind the west inputs is no longer clock-gated, so the block's
power no longer falls with the adapter's idle cycles at that rank. Its
spare cells are those of release 1.3 in kind and place, and a later metal
change follows section 10.2 on release 1.4's own database.

12. Candidates 1.0.1 to 1.4.1
=============================

Each candidate replaces its release on the same die, bumps and pins, with
the same ``ID`` (*Ambertide-CFW release notes*, section 6). What changes at
the ports is the following.

* ``reg_ack``, ``reg_rdata`` and ``reg_irq`` fall as soon as ``rst_reg_n``
  asserts, and are low during it and while it is held low at power-up. A
  requester whose reset is separate from ``rst_reg_n`` no longer sees the
  acknowledge of an access that the reset has abandoned.
* At candidates 1.0.1 and 1.1.1, ``fdi_rx_ready``, ``fdi_tx_valid``,
  ``fab_tx_valid`` and ``fab_rx_credit`` fall as soon as ``rst_core_n``
  asserts, as they already did from release 1.2 on, so the adapter and the
  fabric need not ignore them for a cycle after a core reset.
* The outputs that fall at a reset change between clock edges at that
  moment, so the die must take them as asynchronous then.
* Each of these outputs leaves the block through an AND gate after its flop,
  and the flops stay on the scan chains. In test mode the gates follow the
  reset ports, so the tester holds ``rst_core_n`` and ``rst_reg_n`` high to
  observe the outputs.

The candidates are signed off and not yet released (*Ambertide-CFW release
notes*, section 6.2). Their figures are listed below, from the sign-off run
r28. A clock's figure is its mean arrival at the port registers, in ps, as
the sign-off ``clocks`` check gives it.

====================================  =============  =============  =============  =============  =============
Figure                                1.0.1          1.1.1          1.2.1          1.3.1          1.4.1
====================================  =============  =============  =============  =============  =============
Power at the workload, mW             63.91          57.65          51.09          51.26          63.13
clk_core at port registers, SS / FF   351.7 / 211.8  358.9 / 220.9  367.3 / 228.4  370.2 / 224.0  400.9 / 246.1
clk_reg at port registers, SS / FF    71.5 / 43.0    121.7 / 71.9   119.3 / 71.2   118.6 / 69.4   144.3 / 84.4
Setup slack at SS, ps                 +42.2          +29.2          +18.0          +30.7          +15.5
Hold slack at FF, ps                  +10.0          +8.0           +9.7           +14.5          +14.1
Port registers from the mean, SS, ps  25.5           18.2           23.2           28.6           16.5
Static drop, VDD / VSS, %             0.77 / 0.73    0.68 / 0.66    0.95 / 0.72    0.95 / 0.70    1.38 / 0.83
====================================  =============  =============  =============  =============  =============

The timing models time ``reg_ack``, ``reg_rdata``, ``reg_irq`` and the four
control outputs from their clocks alone; the fall at a reset has no arc in
them, so the die times no path from a reset port to these outputs.
