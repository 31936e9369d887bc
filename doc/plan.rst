.. ===========================================================================
.. plan.rst : specification, floorplan and clocking of the firewall
.. ===========================================================================

==========================
Ambertide-CFW block plan
==========================

1. Design
=========

1.1 Function and place in the die
---------------------------------

Ambertide-CFW is the coherent-link firewall between one die-to-die adapter and
the coherent fabric of a compute die in a four-die server processor. Each
compute die carries three firewalls, one per link, and all three are instances
of this one block. The adapter's flit-aware interface (UCIe FDI) enters on the
west edge, the fabric on the east edge and the register port on the north edge.

Inbound beats (adapter to fabric) are checked header by header against a
home-range table, an agent permission table and a snoop tracker, and a message
that fails is removed in place. Outbound beats (fabric to adapter) pass through
unchanged, their snoops are recorded in the tracker, and queued error
completions are written into their free header slots. Everything that can be
seen at the ports and registers is defined in the *Ambertide-CFW interface
specification*. This plan gives the structure behind it, the reasons for its
rules, the floorplan and the clocking.

The policy model follows *Design Flow for Active Interposer-Based 2.5D ICs and
Study of RISC-V Architecture with Secure NoC*, section II-D. A policy there
names the transactions allowed for an address range and a core, is checked on
every beat of a burst, and a rejected transaction raises an interrupt and gets
an error response. Here the address range is a 256 MiB region, the core is a
source agent, and a data beat inherits the verdict of its header.

1.2 Main figures
----------------

The main figures of the block are listed below.

=========================  ==================================================
Item                       Value
=========================  ==================================================
Process                    ASAP7
Core clock                 1.000 ns (1.0 GHz)
Register clock             5.000 ns (200 MHz), asynchronous to the core
Beat                       512 bits, four 128-bit slots
Rate                       one beat per cycle each way, four headers per cycle
Inbound latency            7 cycles, whatever the verdict
Outbound latency           4 cycles, whatever the beat holds
Standard cells             37,690 synthesized and 53,876 in the final layout
                           without taps and fillers, at 384 tags (run r07);
                           about 48,000 in the specification's estimate
SRAM macros                21
Tracked snoop tags         384 (``TRACKER_TAGS``), 192 to 384 accepted
Scan chains                16
Core                       131.76 x 263.52 um, 53.09% utilisation at start
Die                        134.46 x 268.92 um
=========================  ==================================================

The specification puts the block at about 48,000 standard cells and names
the tag count as what moves the size most. That figure was an estimate made
before the RTL, with no split by unit, and the design does not reach it. Run
r01 chose 384 tags, the top of the accepted range, as the size nearest the
estimate, and at 384 tags the RTL synthesizes to 37,690 cells. The final
layout of run r07 holds 53,876 cells without taps and fillers. These two
counts are the planned size, and 48,000 stays only as the estimate it was.
The design is neither padded nor cut to meet it. The counts, core and die are
those of the build made from commit 5be8d37 (the frozen RTL of commit
e49ca40), whose full sign-off pass is run r07. The synthesized count is the
synthesis summary's (``build/synth/summary.rpt``), and the final count is that
of the final DEF (``build/flow/6_final.def``).

The synthesized cells of each unit are listed below. Registers and clock gates
are counted by instance name in the flat netlist (``build/synth/cfw.v``),
where the name carries the RTL hierarchy (``g_slot[0].u_verdict`` for
example). Logic cells carry no such name, so each is counted with the units
whose registers, macros or outputs it feeds, and split evenly where it feeds
several (3,575 cells). Units with four instances are given as one, and
``cfw`` holds the port ranks I1, I6, I7, O1 and O4 and here also the two reset
synchronisers.

======================  =========  ======  ======  ======  ======
Unit                    Registers  Clock   Logic   Total   Macros
                                   gates
======================  =========  ======  ======  ======  ======
``cfw``                 2,570      3       2,610   5,183   0
``cfw_framer``          24         0       1,133   1,157   0
``cfw_slot_decode``     576        4       602     1,182   0
``cfw_home_table``      168        4       423     595     4
``cfw_perm_table``      552        4       906     1,462   4
``cfw_snoop_tracker``   848        0       6,686   7,534   12
``cfw_verdict``         1,972      8       2,296   4,276   0
``cfw_rewrite``         513        1       570     1,084   0
``cfw_outbound``        1,057      8       3,057   4,122   0
``cfw_error_queue``     1,412      16      1,091   2,519   0
``cfw_violation_log``   1,112      9       5,120   6,241   1
``cfw_regs``            464        0       1,393   1,857   0
``cfw_reg_bridge``      187        0       291     478     0
total                   11,455     57      26,178  37,690  21
======================  =========  ======  ======  ======  ======

The count falls short of the estimate in the units that hold state, because
their storage is in macros or behind clock gates.

* The snoop tracker keeps its entries in register-file macros, so a larger
  tag count adds macros rather than cells. From 256 to 384 tags the block
  gained four macros and 3,375 cells (run r01), where the 128 added entries of
  64 bits in four slot copies would have taken 32,768 flops. The tracker's
  7,534 cells are its 384 valid bits with their read and clear in every slot,
  the bank and row arithmetic of three banks and the line compares.
* The home-range and permission tables and the violation log keep their rows
  in macros. The eight table copies need only their read registers and the
  commit override, 2,057 cells in all.
* 8,188 of the 11,455 registers are clocked through the 57 clock gates, so
  they hold their value without a feedback multiplexer.

The layout adds 16,186 cells to the synthesized 37,690, which puts the final
count above the estimate. They are 6,431 hold buffers for the fast corner
(section 5.1), 5,963 repair buffers and inverters, 2,162 port buffers, 1,198
clock buffers (section 4.1) and 802 tie cells, less 370 from the repair
steps, which removed 1,150 synthesized cells and rebuilt 780.

The core clock comes from the link rate. Thirty-two lanes at 16 GT/s carry
512 Gb/s, and at 512 bits a beat this is one beat per nanosecond. The inbound
and outbound latencies are fixed because the fabric's credit loop is sized for
them, so no verdict may add or remove a cycle.

2. Pipelines
============

2.1 Ranks
---------

Every rank is one cycle and the pipelines never stall. A beat sampled on
``fdi_rx`` at edge n is held in rank Ik after edge n+k-1 and is seen on
``fab_tx`` at edge n+7. A beat sampled on ``fab_rx`` at edge n is held in rank
Ok after edge n+k-1 and is seen on ``fdi_tx`` at edge n+4. The work of each
rank is listed below, as the logic in front of the rank's register.

====  ==========  =====================================================================
Rank  Band        Logic in front of the rank's register
====  ==========  =====================================================================
I1    west port   none (west port flops and the ``fdi_rx_ready`` flop)
I2    decoder     framing, slot decode, source-range and address checks, and the
                  table and tracker row addresses, which the macros capture
I3    decoder     macro read data registered per slot, with the commit register
                  selected in place of the macro row
I4    decoder     class select, home, permission, line and state compares, tracker
                  valid bits and cause order into the verdict flops, log record,
                  queue push and tracker clear
I5    decoder     512 rewrite muxes (discard bit, clean invalid state, zeroed data)
I6    east        crossing of the macro field
I7    east port   none (east port flops)
O1    east port   none (east port flops), with the credit flop fed from the port
O2    east        snoop detect, bank rule, tracker writes captured by the banks,
                  valid bits set, free slot map
O3    east        queued headers merged into free slots and idle cycles
O4    west port   crossing of the macro field into the west port flops
====  ==========  =====================================================================

The home, permission and tracker macros register their row address at the I2
edge and give their data before the I3 edge, so a table lookup costs exactly
the two ranks I2 and I3. Because the verdict is registered at I4 and the
rewrite at I5, the step from each verdict flop to its muxes is one cycle for
every message.

2.2 Bypasses and ordering rules
-------------------------------

The pipelines contain the following bypasses and priority rules, and no others.
The Murphi model of the tracker pipeline contains the first four. Its fabric
never reuses an open tag, so the third is never exercised there.

* The tracker's valid bits are read and cleared between the I3 and I4 edges, so
  a response in the next beat sees every earlier clear.
* Among responses to one tag in one beat, the first in slot order answers the
  snoop and the others find the tag not outstanding.
* When a record (O2) and a clear (I4) of one tag fall on one edge, the record
  wins.
* A tracker bank read at the I2 edge returns the entry held before any write at
  that edge. A tag recorded at the I2 or I3 edge of a response is therefore
  read with its old entry while its valid bit already shows the new snoop. Such
  a response is treated as not outstanding, and the new snoop stays
  outstanding. At the ports this is a response sampled on ``fdi_rx`` at edge n
  and a snoop of its tag sampled on ``fab_rx`` at edge n or n+1. No legal
  response can fall in this window, because its snoop is recorded at O2, two
  ranks before it leaves on ``fdi_tx``, and its response still needs the I1
  and I2 edges after it returns.
* From the cycle after a ``TABLE_CMD`` write, every slot's lookup of the
  committed row takes the commit register at I3 in place of the macro. The
  override lasts until two cycles after the last copy is written, because a
  read captured at the edge of the write returns the old row.
* The framer's data beat verdict queue hands each data-carrying header's
  verdict to its data beat, in slot order.

2.3 Beat credits
----------------

The credit of an outbound beat becomes owed at the edge at which the beat is
sampled, the credit flop returns it in the next cycle, and the fabric may spend
it on the beat after that. The loop is two cycles long, so at full rate the
credit of exactly one beat is in flight whenever the fabric chooses its next
beat. The fabric starts a header beat only when it holds credits for it and for
every data beat it announces, which with four data-carrying headers is five.
Five usable credits and one in flight make the six initial credits of the
interface specification (section 6.3). With six, back-to-back groups of a
header beat and four data beats run at full rate. With five, each such group
would wait one cycle and the rate would fall to five sixths.

While the completion queue holds an entry, the block withholds the credit of
the first beat sampled and of every third beat after it. Until the first idle
edge of that time it also withholds every other beat's credit while fewer than
four are withheld. With header beats only, the fabric needs two credits for
full rate and holds four spare, so the first four withheld credits only take
these away. Once the fabric has no spare
credit, each further withheld credit leaves it one short and it sends nothing
for one cycle. At that idle edge the withheld credit becomes owed and is
returned. A saturated fabric therefore settles into three beats and one idle
cycle in every four. The idle cycle carries a header beat of four queued
headers, which is one completion per cycle, so one denial per cycle is
answered in full and the fabric keeps three quarters of its rate. Above that
rate the queue fills and the losses are counted (``CPL_LOST``).

This misses requirement 1 of the specification, which asks that every denied
request or writeback be answered with an error completion. The block answers
every denial only up to one per cycle against a saturated fabric. Denials at
a higher rate lose their completions while the fabric keeps sending, so their
requesters wait for ever. The miss is listed in the README's table of targets.

The start of the rule follows from the queue and the credit loop. At one
denial per cycle against a saturated fabric of header beats only, the queue
gains an entry in every cycle and loses none before the first idle cycle, so
that cycle must open within 16 cycles of the first entry. It cannot open
before the fifth withheld credit, because the first four only take the
fabric's spare credits, and it comes two cycles after that credit, the length
of the credit loop. A rule that withholds one credit in k from the first entry
puts the fifth withheld credit at beat 4k + 1 and the first idle cycle 4k + 3
cycles after the first entry. That is 19 cycles for one in four, past the
16 entries, and 15 cycles for one in three, when the queue has just reached
16 entries and one completion can be lost. Withholding every credit until four
are held back puts the fifth at beat 7, the next beat of the one-in-three
count, and the first idle cycle at 9 cycles, six cycles earlier. The
testbench run ``review3`` holds this worst case from an empty queue and
allows no loss, and in it the queue peaked at 11 of its 16 entries.

The rule of commit fc8867b withheld one credit in three from the first entry
and took no spare credits. In the worst start of ``review3`` it lost one
completion, which is why commit e49ca40 added the spare credits (run r06).
After the first idle edge the rule falls back to one credit in three,
because a fabric that mixes data beats into the stream has no spare credits,
and withholding more of its credits only costs it rate. In ``review3`` the
fabric of the mixed stream kept 0.794 of the outbound rate with this rule,
against 0.729 with a copy of the design that withheld every credit up to four
for as long as the queue held entries (testbench notes, section 4.5). With
header and data groups in the stream the first idle cycle follows within a
few beats, and the queue stays far from full.

An idle cycle is never written while the outbound stream owes a data beat, and
the fabric sends a header beat's data beats without gaps. A withheld credit
therefore never puts queued headers between a header and its data.

2.4 Checks, rewrites and commits
--------------------------------

Every opcode has a class, and every class has a check. Completions and credit
returns go on to the fabric, which acts on them, so they take the source-range
check like every other header, pass unchanged when legal, and are discarded and
logged otherwise. The opcode table of the interface specification (section
3.4) fixes the data-present bit of each opcode, and a header that disagrees is
malformed. The framer follows the data-present bits alone, so a malformed
header cannot lose the framing.

A removed message keeps its place in the stream. Its header keeps its opcode
and data-present bit and gets the discard bit, and its data beat follows with
all bits zero. Each header beat therefore announces exactly the data beats that
follow it, and the beat counts at the two edges are equal.

A snoop response that fails its checks must still answer the home's snoop, or
the home waits indefinitely. It is rewritten to clean invalid and keeps its
opcode, data-present bit and tag, with the discard bit clear. Its data beat is
zeroed, and the fabric, which acts on a clean invalid response, drops the data
beat that such a response announces, so the zeroed data never reaches memory.
The erratum's clean eviction will use the same encoding. The rewritten
response carries the tracked line's address (section 8.1).

A table commit never takes a lookup cycle. Forcing a write into a busy macro
would deny the one header that needed the read, and a denied dirty writeback
loses the only copy of its line. The commit register serves the committed row
in all four slots from the cycle after the write. Each macro copy is written in
its own first cycle in which its slot leaves the macro free or reads the same
row, and a second commit to a table whose commit is still busy is refused
(``STATUS.CMD_REFUSED``). Under a stream that reads a slot's table in every
cycle with other rows, a second commit to that table therefore waits for a gap,
which a peer can withhold indefinitely, while the first is in force at once.
The measured waits are given in the interface specification (section 8.2).

3. Units
========

3.1 Modules
-----------

Each unit is one module in one file. The modules and their roles are listed
below.

=======================  ===========================================================
Module                   Role
=======================  ===========================================================
``cfw``                  top, port flops, reset synchronisers, unit wiring
``cfw_pkg``              beat layout, opcodes, causes, rewrite codes, shared types
``cfw_framer``           header or data beat tracking, data beat verdict queue
``cfw_slot_decode``      per slot opcode class, fields, checks, table and tracker rows
``cfw_home_table``       per slot copy of the home-range table, commit and clear writes
``cfw_perm_table``       per slot copy of the permission table, commit and clear writes
``cfw_snoop_tracker``    valid bits, banks, record and check
``cfw_verdict``          per slot verdict, cause, rewrite code copies
``cfw_rewrite``          512-bit rewrite rank
``cfw_outbound``         outbound ranks, snoop record, free slots, credit return
``cfw_error_queue``      16-entry completion queue
``cfw_violation_log``    log queue, log writer, counters, interrupt causes
``cfw_regs``             core-side registers, commit registers, table clear
``cfw_reg_bridge``       register port and its clock-domain crossing
``cfw_sram_256x64``      home-range and log macro wrapper
``cfw_sram_256x128``     permission macro wrapper
``cfw_rf_128x64``        tracker bank wrapper
``cfw_clock_gate``       clock gate cell wrapper
``cfw_sync``             two-flop synchroniser
``cfw_reset_sync``       reset synchroniser
=======================  ===========================================================

The registers, the violation causes and the log row are given in the interface
specification (section 7).

3.2 Macros
----------

The macros, their sizes and their power at full rate are listed below. The
power figures are the specification's, since the macros have no power model.

=================  ======================  =====  ============  ========  =========  =======
Use                Macro                   Count  Size (um)     Area      Power      Total
                                                                (um2)     (mW each)  (mW)
=================  ======================  =====  ============  ========  =========  =======
home range         ``fakeram_256x64``      4      16.72 x 42.0  2,809.0   1.8        7.2
violation log      ``fakeram_256x64``      1      16.72 x 42.0  702.2     1.8        1.8
permission         ``fakeram_256x128``     4      16.72 x 84.0  5,617.9   3.0        12.0
snoop tracker      ``fakeregfile_128x64``  12     8.36 x 33.6   3,370.8   1.5        18.0
total                                      21                   12,499.9             39.0
=================  ======================  =====  ============  ========  =========  =======

The macro area is 5 x 16.72 x 42.0 + 4 x 16.72 x 84.0 + 12 x 8.36 x 33.6 =
3,511.2 + 5,617.9 + 3,370.8 = 12,499.9 um2, the figure that the floorplan
stage prints (``build/flow/floorplan.log``). The tracker has B = max(2,
ceil(``TRACKER_TAGS`` / 128)) banks per slot, so the accepted range of 192 to
384 tags gives 8 to 12 tracker macros. At the 384 tags of this build
(``rtl/cfw.sv``) each slot has three banks, tag t in bank t mod 3, which makes
12 tracker macros and 21 macros in all.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The block has two clocks, listed below. Both are inputs on their own ports and
neither is generated inside the block.

============  ===========  ===========  ====================================
Clock         ``func``     ``shift``    Source
============  ===========  ===========  ====================================
``clk_core``  1.000 ns     10.000 ns    the die's core clock, shared with
                                        the adapter and the fabric
``clk_reg``   5.000 ns     10.000 ns    the die's register network,
                                        asynchronous to ``clk_core``
============  ===========  ===========  ====================================

The data flops of the ranks I2 to I7 and O2 to O4, the entries of the
completion and log queues and the log read register are clocked through clock
gates (``cfw_clock_gate``), enabled by the valid bit of the rank before them or
by a write. Each gate takes ``scan_en`` on its test pin, so every gated flop
shifts. The port ranks I1 and O1, the valid bits and the control flops are not
gated in release 1.0. The low-power revision (section 7.4) adds gates to I1
and O1, the counters and the tracker's valid bits, and synthesis adds gates of
its own, 315 gates in all.

The clock trees are built by ``flow/cts.tcl`` after placement, from
``BUFx4_ASAP7_75t_L``, ``BUFx8_ASAP7_75t_L`` and ``BUFx12f_ASAP7_75t_L`` with
a ``BUFx24_ASAP7_75t_L`` root, clusters of at most 32 sinks within 30 um,
clock routes on M4 to M7 and a skew limit of 25 ps (``flow/settings.tcl``),
which stays under the 30 ps within which every port flop must lie of the mean
arrival (section 5.2). The 33 macro clock pins (``clk`` of each SRAM, ``wclk``
and ``rclk`` of each tracker bank) are taken off the clock nets before the
trees are built and then hung on the ``clk_core`` tree, each through a
``BUFx8_ASAP7_75t_L`` of its own beside the macro, fed from the net above the
nearest leaf buffer, so that each macro is clocked near the arrival of the
registers around it. The
scan chains are then stitched again with the flops of each leaf together
(section 4.3), and the design is repaired behind the trees. The tree
builder's report in ``build/flow/cts.log`` gives the figures below, on
placement parasitics; the figures of the routed layout are in run r07.

============  =======  =======  =======  ===========  =====  ==============  =========
Clock         Sinks    Buffers  Leaf     Latency      Skew   Largest slew    Wire
                                buffers  (ps)         (ps)   at a register
============  =======  =======  =======  ===========  =====  ==============  =========
``clk_core``  11,318   1,153    919      359.2-377.0  17.8   45.9 ps         38,545 um
``clk_reg``   137      12       8        82.2-83.8    1.5    17.2 ps         214 um
============  =======  =======  =======  ===========  =====  ==============  =========

4.2 Resets
----------

``rst_core_n`` and ``rst_reg_n`` assert asynchronously and release through
their own reset synchronisers (``cfw_reset_sync``, two flops). The scan flops of
ASAP7 have no asynchronous reset, so functional flops reset synchronously from
the synchronised reset, and the first clock edge after assertion clears them.
The interface specification makes the control and register-port outputs low
as soon as their reset asserts (sections 9.1 and 9.2), which a synchronous
clear leaves to the next clock edge. Each of these outputs therefore leaves
the block through a kit AND gate that synthesis keeps (``cfw_port_clear``),
whose other input is its reset synchroniser's output: ``fdi_rx_ready``,
``fdi_tx_valid``, ``fab_tx_valid`` and ``fab_rx_credit`` on the core reset,
``reg_ack``, ``reg_rdata`` and ``reg_irq`` on the register reset, 38 gates in
all. Each synchroniser drives its gates from a second bypass cell on a net of
their own, so that their paths to the ports stay out of the buffer tree of
the synchronous resets. The synchroniser output falls as soon as its port
asserts, so the outputs fall within the cycle, and rises two clock edges
after release, when the flops behind the gates have been cleared. Those flops
are scan flops like every other. In test mode a synchroniser output follows
its port, so the tester controls reset, the gates included. Only the four
synchroniser flops keep an asynchronous clear, and only they stay off the
scan chains.

What each reset does at the ports is given in the interface specification
(section 9). After core reset the block clears every row of all four copies of
both tables to zeros, one row per cycle in all eight macros at once, which
takes 256 cycles. ``fdi_rx_ready`` therefore rises about 260 cycles after
release (two synchroniser edges, 256 clear cycles and the ready flop). The
clear is there because after a reset the macros hold unknown or stale rows, and
a reset in the middle of a commit can leave the four copies of a row unequal.
A zero row denies everything, so no header is admitted until software has
loaded the tables and ``LINK`` again. The six initial credits do not wait for
the clear.

4.3 Modes and scan
------------------

The block has two modes, ``func`` and ``shift``. In ``shift`` both clock ports
carry 100 MHz, ``scan_en`` and ``test_mode`` are high, and the 16 chains shift
from ``scan_in`` to ``scan_out``. Chains 0 to 14 are on ``clk_core`` and chain
15 is on ``clk_reg``, so no chain mixes clock domains. After a first global
placement the ``clk_core`` flops are shared evenly among the fifteen chains in
vertical strips from west to east, and each chain runs up one half of its strip
and down the other, so that both its ends lie near its ports on the south
edge. A two-flop synchroniser's stages stay next to each other on a chain. The
pipeline ranks alone hold
11 x 513 = 5,643 flops, so the ``clk_core`` chains are several hundred flops
long. The macros are not on the chains.

The floorplan stage swaps every flop that has a scan twin for it (11,451
flops in this build). The four flops of the two reset synchronisers, which
have an asynchronous clear (``DFFASRHQNx1``, with no twin), stay plain and off
the chains (``build/flow/floorplan.log``), and ``make scan-membership``
refuses a netlist in which any other flop is off them. ``flow/scan.tcl``
stitches the chains after the first global placement and again after the
clock tree, with the flops of each clock leaf together. The chains of this
build are listed in ``build/flow/reports/scan_chains.rpt``: chains 0 to 14 on
``clk_core`` hold 754 or 755 flops each, and chain 15 on ``clk_reg`` holds
135.

4.4 Register-port crossing
--------------------------

The register port is a qualified crossing. The register side registers the
request, address and data in ``clk_reg`` and holds them in its own flops from
the start of an access until the core has taken them. The request is a level
that crosses into ``clk_core`` through a two-flop synchroniser (``cfw_sync``),
and the core samples the held words only after the synchronised request, when
they have long been stable. The core's idle level crosses back through another
two-flop synchroniser, and the read data is held in the core until the
acknowledge. ``reg_irq`` is a level and crosses through a two-flop
synchroniser. No other signal crosses between the clocks. In the constraints
every crossing path is bounded to one core period (1.000 ns) and has no hold
check, with this qualification as the written reason.

A register reset alone clears only the ``clk_reg`` side. The core side sees the
synchronised request fall and ends the access without an acknowledge, which is
why a write in flight may or may not take effect. The register side then
serves no new request until it has seen the core idle again.

5. Timing budgets
=================

5.1 Corners and margins
-----------------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with extracted parasitics. Every path carries a 5% early and late derate on
cells and nets. The macros have a typical view only, so they carry a 10% derate
in place of the 5%, and every figure that rests on them is an estimate. The
clock uncertainty is 30 ps for setup and 10 ps for hold.

The flow repairs hold to a margin of 14 ps after the clock tree and 12 ps
after routing (``flow/settings.tcl``), on top of the uncertainty. About 3 ps
of it covers the spread between the flow's timing and sign-off's at FF; the
rest is left for a die-level timing run that reads the block flat, where its
internal hold can read a few picoseconds worse than the block alone. Run r06,
with margins of 8 and 3 ps, signed off at +4.7 ps of hold at FF, and run r07,
with these margins, at +10.6 ps, for 7.4 ps of setup.

5.2 Port budgets
----------------

The port budgets are derived below. The outside delays are the specification's,
and a budget is counted from the mean clock arrival at the port registers.

=========  ===========  ==========  ============  ===========  ==========  ==========
Ports      Clock        Period      Outside       Inside       Less 30 ps  Less 5%
=========  ===========  ==========  ============  ===========  ==========  ==========
``fdi_*``  clk_core     1.000 ns    0.650 ns      0.350 ns     0.320 ns    0.305 ns
``fab_*``  clk_core     1.000 ns    0.450 ns      0.550 ns     0.520 ns    0.495 ns
``reg_*``  clk_reg      5.000 ns    2.000 ns      3.000 ns     2.970 ns    2.829 ns
=========  ===========  ==========  ============  ===========  ==========  ==========

The register port's outside delay is 40% of its period, which leaves 60%, or
3.000 ns, inside. The last column divides the remaining time by 1.05 for the
late derate. The west ports are the tight ones. The adapter finishes CRC and
retry in the cycle in which it drives the boundary, so only 305 ps of nominal
delay remain for the port buffer, the wire and the flop's setup (or its
clock-to-output). Every ``fdi_*`` port therefore meets its port flop through a
buffer and at most one gate, and the I1 and O4 flops lie within 15 um of their
pins. A port flop clocked away from the mean arrival loses the difference from
its budget, so the west and east port flops are balanced to the mean by the
clock tree. The outside minimum delay is zero, so each input must also reach
its flop no earlier than the clock plus the hold time and 10 ps.

In the low-power revision (section 7.4) ``fdi_rx_valid`` and ``fab_rx_valid``
also open the clock gates of the I1 and O1 ranks. A gate stands at the root
of its 128 flops' branch, so its clock arrives earlier than theirs, by 185 ps
at SS in run r10 (the gates were placed beside the valid pin), and its enable
must be set up 66 ps ahead of that. With the same 0.650 ns outside delay,
``fdi_rx_valid`` reached the I1 gates with 30.3 ps to spare at SS and 75.1 ps
of hold at FF through its port buffer and one more buffer, and
``fab_rx_valid`` reached the O1 gates with 144.5 ps and 106.1 ps (run r10,
layout ``lp2``, the flow's timing).

5.3 Paths through the macros
----------------------------

The macro figures below are the typical view's. A read takes 0.218 ns from the
clock and the address setup is 0.050 ns. With the 10% derate these become
0.240 ns and 0.055 ns.

=========  ========================================================  =========
Cycle      Work                                                      Time left
=========  ========================================================  =========
I1 to I2   I1 flops to the macro address and enable pins through     0.915 ns
           the slot decoders (1.000 - 0.030 - 0.055)
I2 to I3   macro read, then the wire to the I3 flops beside the      0.730 ns
           decoder band (1.000 - 0.030 - 0.240)
I3 to I4   class select, compares, valid bits and cause order        0.970 ns
           (1.000 - 0.030), or 0.924 ns nominal after the derate
=========  ========================================================  =========

The I2 to I3 cycle holds only the read and a short wire, which is why the read
data is registered before any logic uses it. The I3 to I4 cycle then has the
whole period for the selects and compares. The field of a region is chosen from
the home row by two address bits, its 5-bit class chooses four bits from the
128-bit permission row, and the opcode chooses one of them. In parallel, the
58-bit line compare, the state mask bit and the valid bit of the tag are
formed. The cause order of the interface specification (section 5.1) then
gives the rewrite code.

5.4 Verdict fan-out
-------------------

The step from the verdict flops (I4) to the rewrite muxes (I5) is fixed at one
cycle. A data beat's verdict steers all 512 muxes, and a header's code steers
its slot's 128. One flop cannot drive 512 loads over the 263.52 um height of
the block within a cycle at a usable slew, so each slot's rewrite code is held in
eight copies in the RTL, each steering 16 bits of its slot (4 x 8 = 32 copies
for the 512 muxes). The copies are kept apart through synthesis, and each is
placed beside its group of muxes. The low-power revision lets synthesis merge
equal registers (section 7.4, P4), which took these 32 copies down to 16 of
the same value, two a slot; the I4 to I5 step still met the clock with 202 ps
to spare at SS in its first layout (run r10), so the copies were not kept.

6. Floorplan
============

6.1 Outline
-----------

The core is sized for a starting utilisation of 53% (cells and macros over the
core) in a rectangle twice as tall as wide. The floorplan stage
(``flow/floorplan.tcl``) sizes it from the cell area of the synthesized
netlist, with the settings of ``flow/settings.tcl``, and rounds the width down
to a multiple of the 0.27 um row height, so that the starting utilisation is
never under 53%. The derivation of this build is given
below, with the figures that the stage prints (``build/flow/floorplan.log``,
line ``outline:``) and records (``build/flow/floorplan.json``).

==========================  ====================================================
Quantity                    Derivation
==========================  ====================================================
Macro area                  12,499.9 um2 (section 3.2)
Cell area                   5,941.7 um2 of 37,604 synthesized cells
Core area                   (5,941.7 + 12,499.9) / 0.53 = 34,795 um2
Core width                  sqrt(34,795 / 2) = 131.90, rounded down to
                            488 x 0.27 = 131.76 um
Core height                 2 x 131.76 = 263.52 um
Core                        131.76 x 263.52 um = 34,721.4 um2, utilisation
                            (5,941.7 + 12,499.9) / 34,721.4 = 53.11%
Die                         core with 1.35 um margins east and west and 2.70 um
                            north and south: 134.46 x 268.92 um = 36,159.0 um2
==========================  ====================================================

The die margins keep the die at 2:1 and put the core on the M2 rail pattern.
The west and east edges are the long ones, so the 1,027 pins of each beat
interface have 263.52 um of edge. Placement and the clock tree raise the
utilisation as they add cells: the detailed placement after the clock tree
reports 59.8% of the core (``build/flow/cts.log``).

6.2 Bands
---------

The beat flows west to east in four horizontal lanes, slot 0 at the south end,
so that each slot's pins, decoder, table copies and rewrite muxes lie in its own
quarter of the height (65.88 um). From west to east the block has four bands.

1. The west port band holds the I1 and O4 flops and the ready flop, within
   15 um of their pins (placement holds them to a 12 um band). Its 1,027 scan
   flops of 1.35 x 0.27 um take 374 um2, under 3 um of the band's width at
   53%, which leaves room for the port buffers and the clock tree.
2. The decoder band holds the framer, the slot decoders, the I2 to I5 ranks,
   the verdict logic and the tracker's valid bits.
3. The macro field holds the 20 table and tracker macros, each slot's macros
   as near its own quarter as their heights allow.
4. The east band holds five ranks of the 513-bit beat between the macro field
   and the east pins: the crossing rank I6, the outbound ranks O2 and O3, and
   the east port flops I7 and O1 with the credit flop. The floorplan stage
   keeps 6.45 um of the width for it (5 x 513 scan flops at 55% density,
   ``build/flow/floorplan.json``), so the macro field ends at x 126.62 um.

The log macro and the register block lie at the north end, beside the register
pins. The log macro stands against the north edge of the core, midway across
the band west of the macro field (x 23.652 um, y 224.208 um in this build).
Clock, reset and scan pins are on the south edge.

6.3 Macro field
---------------

Full-height columns would take three wide columns (the permission macros in
two, the home macros in one) and two narrow ones (the tracker banks), with
10 um channels between them. That is 3 x 16.72 + 2 x 8.36 + 4 x 10 = 106.9 um
of the 131.76 um width and leaves about 25 um for the port, decoder and east
bands, which is too little. Packed at full height, the 20 macros need only
(12,499.9 - 702.2) / 263.52 = 44.8 um of width, so columns must be shared
between macro types.

The field therefore has four columns, from west to east (``macro_columns`` and
``tracker_columns`` in ``flow/settings.tcl``, placed by ``flow/floorplan.tcl``
with ``flow/macros.tcl``). The two wide columns hold the table copies and
alternate an 84 um permission copy with a 42 um home copy of the next slot
(permission, home, permission, home from the south in the western column, and
home, permission, home, permission in the eastern). Each column is then
2 x 84 + 2 x 42 = 252 um tall, within the 263.52 um height, and every copy lies
within a few um of its slot's lane. A core under 253 um tall could not hold
these columns, and the stage would then take the permission copies in two
columns and the home copies in a third (``macro_columns_short``); this build
uses the alternating columns. The two narrow columns east of them hold the
tracker banks. Each slot's three banks are dealt to the two columns with the
larger share alternating, two in the western and one in the eastern for slots
0 and 2, and one and two for slots 1 and 3, so that each column holds six banks
(6 x 33.6 = 201.6 um), and each slot's group of banks is centred on its lane
as far as the column allows. The macros take 2 x 16.72 + 2 x 8.36 = 50.2 um of
the width, which leaves about 82 um for the channels and the three other bands.

The columns of this build are listed below, as the floorplan stage prints them
(``build/flow/floorplan.log``, lines ``column``) and as
``build/flow/1_floorplan.def`` places them. The channel of each column lies on its west (pin) side. Each
column's macros are named from the south.

================  ==================  =======  =============================================
Column            x (um)              Channel  Macros from the south (slot, or slot:bank)
================  ==================  =======  =============================================
``tables_west``   65.502 to 82.222    2.808    perm 0, home 1, perm 2, home 3
``tables_east``   85.050 to 101.770   2.808    home 0, perm 1, home 2, perm 3
``banks_west``    105.840 to 114.200  4.050    tracker 0:0, 0:1, 1:0, 2:0, 2:1, 3:0
``banks_east``    118.260 to 126.620  4.050    tracker 0:2, 1:1, 1:2, 2:2, 3:1, 3:2
================  ==================  =======  =============================================

The macro field therefore spans x 62.694 to 126.620 um with its channels, which
leaves 61.34 um for the west port and decoder bands and 6.49 um for the east
band. The floorplan also holds to these constraints.

* Every macro is placed R0 (``N`` in the DEF) and never rotated, and the
  floorplan check (``flow/check_floorplan.py``) refuses a turned macro. All
  macro pins lie on M4 along the west edge of the macro, so R0 faces them
  toward the decoder band.
* Each macro has a keep-out of 0.54 um, widened to 1.08 um on its pin side so
  that the router can reach the M4 pins, and M5 is kept clear for 0.07 um on
  each side of the pin edge. The macros of a column stand up to 3.78 um apart
  where the height allows.
* The channel on each pin side holds the pin-side keep-out, the back keep-out
  of the western neighbour and a strip for five ``BUFx2_ASAP7_75t_R`` hold
  buffers per macro input at 50% density. The channels take only the buffers
  that later steps place there, and they carry the repeaters of the crossing
  and a pair of M5 power straps each (section 7.2).

6.4 Pins
--------

The pins are shared among the edges as listed below. The north edge carries the
register port with its clock and reset, and the south edge the core clock,
reset and scan ports. The orders are those of ``flow/pins.tcl``, and the
spans those of this build's final DEF (``build/flow/6_final.def``).

=====  ================================================================  =====  =====  ===================  ==========
Edge   Ports                                                             Pins   Layer  Span (um)            Mean pitch
=====  ================================================================  =====  =====  ===================  ==========
West   ``fdi_rx_valid``, ``fdi_rx_data[511:0]``, ``fdi_rx_ready``,       1,027  M4     y 2.844 to 266.076   0.257 um
       ``fdi_tx_valid``, ``fdi_tx_data[511:0]``
East   ``fab_tx_valid``, ``fab_tx_data[511:0]``, ``fab_rx_valid``,       1,027  M4     y 2.844 to 266.076   0.257 um
       ``fab_rx_data[511:0]``, ``fab_rx_credit``
North  ``reg_*`` (84 pins), ``clk_reg``, ``rst_reg_n``                   86     M5     x 10.764 to 53.244   0.5 um
South  ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``,         36     M5     x 4.956 to 129.468   see below
       ``scan_in[15:0]``, ``scan_out[15:0]``
=====  ================================================================  =====  =====  ===================  ==========

The pins of the west and east edges are spread evenly over the 263.52 um of
the core edge, each on the nearest free M4 track. M4 tracks are 0.048 um
apart, so a mean pitch of 0.257 um uses about one track in five. The bits of
each slot lie in that slot's quarter of the edge, inbound and outbound bits
alternating (``fdi_rx_data[0]``, ``fdi_tx_data[0]``, ``fdi_rx_data[1]`` and so
on), and the valid and ready pins, which every slot uses, sit at the middle of
the edge between slots 1 and 2 (``fdi_rx_valid``, ``fdi_rx_ready``,
``fdi_tx_valid`` on the west edge, ``fab_tx_valid``, ``fab_rx_valid``,
``fab_rx_credit`` on the east). The north pins stand 0.5 um apart in one group
centred over the log macro, in the order ``reg_req``, ``reg_write``,
``reg_addr[0:15]``, ``reg_wdata[0:15]``, ``rst_reg_n``, ``clk_reg``,
``reg_wdata[16:31]``, ``reg_ack``, ``reg_irq``, ``reg_rdata[0:31]`` from west
to east. The south pins form 17 groups centred 7.75 um apart (131.76 / 17)
along the core width, with the pins of a group about 0.5 um apart: the
``scan_in`` and ``scan_out`` pair of chain 15 at the west end, then the pairs
of chains 0 to 6, then ``test_mode``, ``rst_core_n``, ``clk_core`` and
``scan_en`` at the middle, then the pairs of chains 7 to 14. Every pin is
0.24 um deep from the die edge.

The floorplan stage writes the west pin order to
``build/flow/west_pin_order.txt``, one line a pin from south to north with its
position, port and y coordinate. The copy of this build is committed as
``doc/west_pin_order.txt`` for the adapter, and the integration notes refer to
it.

6.5 Routing layers
------------------

Signal routing stays on M1 to M7 (the router uses M2 to M7, the clock M4 to
M7, and M1 only inside the cells, as ``flow/settings.tcl`` sets), and M8 and
M9 carry power only. M5, M6 and M7 also carry the power straps of section 7.2.
The macros block M1 to M4, so over the macro field only M5 to M7 are free and
the only free horizontal layer is M6. The crossings I5 to I6 and O3 to O4
carry 2 x 513 = 1,026 nets, and M6 has 263.52 / 0.064 = 4,117 tracks across
the field, so the crossings take about a quarter of them. Their repeaters
stand in the channels.

6.6 Room for the late change
----------------------------

The erratum changes the verdict of a permitted writeback into a class without
write permission (*Ambertide-CFW interface specification*, section 5.5). It
lands in the I3 to I4 logic and the queue push of each slot, beside the
permission macros, as an ECO that may touch at most 3% of the standard cells.
The frozen layout holds 53,876 of them without taps and fillers, so the budget
is 1,616 instances. At the synthesized mean cell area of 5,934.9 / 37,690 =
0.157 um2 that is about 250 um2 of cells. The decoder band is therefore held
at the block's starting density, never packed tighter, so that free sites
remain beside each slot's verdict cells after the frozen design is routed.

6.7 The late change as built
----------------------------

The change adds one term per slot. The write bit of the header's class is
selected from the permission row (the class first, then one 32-to-1 mux), and
a WB_DIRTY that passes every check with that bit clear sets the completion and
log flags, ORs the cause WB_NO_WRITE into the log row and gives the first
rewrite code copy the clean code, under which the rewrite muxes turn opcode
0x4 into 0x5. The new cause needs a 32-bit count, a 16-bit drop count and two
interrupt bits. Their reads go through a register of their own (``late_rdata``)
that the register bridge ORs into the read data, so that the frozen read mux
is not rebuilt. The RTL change is ``eco/rtl.patch``.

The patch is found by ``eco/netlist_diff.py``, which compares the netlist of
the frozen final layout with the synthesized netlist of the patched RTL. The
gates that it adds are listed below by the unit of the registers they feed
(``build/eco/edits.rpt``).

=========================  =========
Unit                       Gates
=========================  =========
``g_slot[0].u_verdict``    79
``g_slot[1].u_verdict``    69
``g_slot[2].u_verdict``    71
``g_slot[3].u_verdict``    56
``u_rewrite``              18
``u_framer``               5
``u_violation_log``        191
``u_regs``                 133
``u_reg_bridge``           66
Total                      688
=========================  =========

It also adds 84 registers (48 counter bits, 32 ``late_rdata`` bits, the two
interrupt bits and two clear flags), each as a scan flop in the chain of the
frozen register beside it, and removes 139 cells whose logic the patch
replaced.

The free sites beside each slot's verdict cells were measured on the frozen
routed layout by ``flow/eco_report.tcl``, in the box of the registers that
the term feeds (completion and log flags, log cause, first rewrite code copy)
widened by 5 um, with the sites under fillers counted as free. They are given
below with the cells of the patch that were placed in each box. The boxes of
slots 0 and 1 are tall because their log cause flops sit near the log.

======  ===============  ================  ==============
Slot    Rows in box      Free sites        Patch cells
======  ===============  ================  ==============
0       6,870.1 um2      3,087.9 um2       237
1       3,398.1 um2      1,517.1 um2       156
2       751.6 um2        333.7 um2         69
3       839.7 um2        379.1 um2         225
======  ===============  ================  ==============

The term's path starts at the home and permission macros and the I3 decode
flops and ends at the I4 flags. At SS on the flow's extraction of the ECO
layout, the worst setup slack into the completion flags is +112.0, +73.0,
+45.1 and +53.1 ps for slots 0 to 3, and +43.5 ps on the worst path through a
patch cell (``build/eco/flow/reports/eco_room_6_final.rpt``). The unsized
patch cells first missed by 444.8 ps, which the setup repair of the ECO stage
mended before any wire was drawn (run r08).

7. Power
========

7.1 Estimate
------------

The power estimate at full rate is given below. The SRAM figure is derived
from the specification's figures per macro (section 3.2), which the sign-off
configuration also gives each macro (``signoff/cfw.limits.toml``). The other
two parts are derived below. The sign-off power check on the workload run
replaces the whole estimate (run r07).

=====================  ============  =============================
Part                   Power         Source
=====================  ============  =============================
SRAM macros            39.0 mW       5 x 1.8 + 4 x 3.0 + 12 x 1.5
Clock tree and flops   about 19 mW   derived below
Logic                  about 7 mW    derived below
Total                  about 65 mW
=====================  ============  =============================

The derivation takes the cell counts of the final layout of run r07 (11,455
flops, 1,198 clock buffers, 57 clock gates and 41,166 other cells), the clock
tree of section 4.1 and the energies of the typical Liberty views (TT,
0.70 V) at 20 ps input slew. Every flop is counted as clocked in every cycle,
because the ranks, which hold most of them, are enabled in every cycle at full
rate. Under the workload's random beats a bit of a beat rank changes in half
of the cycles, and the other flops are taken to change in one cycle in ten. A
net is taken as 2 fF (two input pins and a few um of wire), which costs
0.5 x 2 fF x (0.70 V)^2 = 0.49 fJ to charge. The clock tree and flops are
derived below.

=================  ================================================  ===========
Item               Count and energy                                  Power
=================  ================================================  ===========
Flop clock pins    11,455 flops x 0.57 fJ a cycle (``SDFHx1``,       6.5 mW
                   a rise and a fall of ``CLK``)
Clock nets         13.5 pF x (0.70 V)^2 a cycle: 11,318 sink pins    6.6 mW
                   at 0.48 fF, 1.45 pF of buffer inputs and
                   38,545 um of wire at 0.172 fF/um (M5)
Clock buffers      2.3 pJ a cycle in all: 544 ``BUFx4`` at 1.0 fJ,   2.3 mW
                   289 ``BUFx8`` at 1.9 fJ, 300 ``BUFx12f`` at
                   2.9 fJ and 65 ``BUFx24`` at 5.6 fJ
Flop outputs       3,403 transitions a cycle (5,643 rank flops x     3.4 mW
                   0.5 and 5,812 others x 0.1) x 0.99 fJ (0.50 fJ
                   in the flop and 0.49 fJ in the net)
Total                                                                18.8 mW
=================  ================================================  ===========

The logic is taken to be half beat data and half control that rarely changes,
so each of the 41,166 cells makes 0.25 transitions a cycle. A transition costs
about 0.2 fJ inside a typical cell (``AO32x1``, ``AO221x1`` or ``BUFx2`` at a
1.44 fF load) and 0.49 fJ in its net, which gives 41,166 x 0.25 x 0.69 fJ a
cycle, or 7.1 mW. The sign-off power check of run r07 measured 63.5 mW at the
workload, of which 39.1 mW in the macros, 5.8 mW in the clock network,
11.4 mW in the flops and 7.1 mW in the logic.

Over the 131.76 x 263.52 um core (0.0347 mm2) the estimate is about
1.9 W/mm2. At the typical supply of 0.70 V the block draws about 93 mA, and
the 3% static drop allowed per rail is 21 mV.

7.2 Grid and feed
-----------------

The grid is built by ``flow/pdn.tcl`` at the floorplan stage, with the
widths and pitches of ``flow/settings.tcl``. Its layers are listed below, from
the bottom. The straps come in pairs of one ``VSS`` and one ``VDD`` strap, and
a pitch below is that of a pair.

==========  ================================================================
Layer       Shapes
==========  ================================================================
M1, M2      rails of 0.018 um along the cell rows
M5          straps of 0.12 um, 0.072 um apart, a pair every 2.7 um; one pair
            down the middle of every macro channel; and a pair of wide
            straps of 0.504 um, 0.5 um apart, over the middle of each macro
            column, which takes the supply stripes of its macros (the macros
            connect from M4 to M5)
M6          straps of 0.288 um, 0.096 um apart, a pair every 10.8 um
M7          straps of 0.544 um, a pair every 20 um, under the M9 straps,
            which carry the current from the M6 straps to the mesh; and a
            pair of 0.544 um straps, 0.5 um apart, over the middle of each
            macro column
M8, M9      mesh of 2.0 um straps, the widest that the layers allow under
            the pads (M8 horizontal, M9 vertical), a pair every 6.67 um
            (20 / 3 um), ``VSS`` first and ``VDD`` half a pitch later
==========  ================================================================

The layers are joined by vias from M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7
to M8 and M8 to M9, the last three with cut pitches that keep the via arrays
within the spacing rules of V6, V7 and V8. The supply pins of the block are
the M9 straps. A pair of wide M5 straps and a pair of M7 straps stand over
every macro column because the thin core straps alone carried the current of
the tracker banks to the mesh with too much drop (``flow/pdn.tcl``).

The grid is fed from micro-bumps on M9 at the 40 um pitch of
*Chiplet/Interposer Co-Design for Power Delivery Network Optimization in
Heterogeneous 2.5-D ICs* (section III, table I), with pads of 20 um. The
bumps form an array centred on the die and as large as the die holds whole,
alternating between ``VDD`` and ``VSS`` like a chequerboard. On the 134.46 x
268.92 um die this is 3 x 7 = 21 bumps, the first at (27.23, 14.46) um
(``build/flow/floorplan.log``, line ``bumps:``), of which 11 are ``VDD`` and
10 are ``VSS``. At the estimated 93 mA each ``VDD`` bump carries about 8 mA.
The mesh follows the array: every pad centre lies a quarter of the mesh pitch
(1.67 um) from a strap of its own rail in both directions, and the grid
script stops if a bump misses this, so three M9 straps and three M8 straps of
the bump's rail run under each pad.

Each bump is modelled as several source points spread over its pad (*Design
Flow for Active Interposer-Based 2.5D ICs and Study of RISC-V Architecture
with Secure NoC*, section II-B, table II), in the way that work describes bump
positions as sources in its power-rail analysis (section IV-D). The design
review (finding R10) found that one point per bump would put the drop over its
limit, because all of a bump's current then enters one strap at one point.
The grid script therefore places feed points every 2 um along each piece of
an M9 strap of the bump's rail that lies under the pad: 25 points a bump, 275
on ``VDD`` and 250 on ``VSS`` in this build (``build/flow/floorplan.log``).
It writes them to ``build/flow/bump_sources.toml`` as the power sources of a
sign-off configuration, and to ``build/flow/bump_sources.txt`` as a plain
list. The same file is committed as ``signoff/power_sources.toml``, which the
sign-off configuration (``signoff/cfw.toml``) includes and names under
``[[rebuilt]]`` with the built file, so the sign-off drop check takes its
sources from the grid as built.

The static drop must stay within 3% per rail, counted from the bump points
(``ir_drop_pct`` in ``signoff/cfw.limits.toml``). The drop ahead of the bumps
belongs to the die, since the drops of the levels add (*Chiplet/Interposer
Co-Design for Power Delivery Network Optimization in Heterogeneous 2.5-D ICs*,
sections V-C and V-D). The sign-off drop check of run r07 measured 0.78%
(5.5 mV) on ``VDD`` and 0.72% (5.1 mV) on ``VSS`` at the workload's power of
63.5 mW, of which the macros drew 39.1 mW.

7.3 Power of release 1.0 by class
---------------------------------

The sign-off power check of run r09 measured 63.8 mW on the ECO design at
the workload, of which 39.1 mW are the macros' figures and 24.7 mW the
block's own cells. ``flow/power_breakdown.py`` breaks the block's part down
from the check's per-instance table (``power/instances.tsv``, TT corner,
activity of the workload run on the final netlist) and the final netlist,
which tells which flops a clock gate drives. The classes are given below.

=====================  ======  ========  =========  =======
Class                  Cells   Internal  Switching  Total
=====================  ======  ========  =========  =======
Flops                  11,539  9.73 mW   1.77 mW    11.51 mW
Clock buffers          1,198   2.26 mW   3.58 mW    5.85 mW
Synthesized logic      25,572  0.67 mW   2.25 mW    2.94 mW
Repair buffers         6,915   0.29 mW   2.17 mW    2.47 mW
Port buffers           2,161   0.30 mW   0.82 mW    1.12 mW
Hold buffers           6,427   0.43 mW   0.27 mW    0.70 mW
Clock gates            57      0.03 mW   0.02 mW    0.06 mW
Macro pins and ties    841     0.00 mW   0.12 mW    0.12 mW
Block cells                                         24.64 mW
=====================  ======  ========  =========  =======

Leakage is 0.03 mW in all at TT and is left out. The flops split into two
kinds. A flop whose clock runs in every cycle and whose data rarely changes
draws 1.15 to 1.21 uW (the tracker's valid bits, the counters), most of it in
its clock pin. Behind a clock gate a flop draws that share of it only in the
cycles its gate is open, which in the workload is the share of cycles with a
valid beat (44.7% inbound, 43.5% outbound), and a random data bit adds about
0.5 uW. The 3,351 flops outside the gates draw 5.35 mW, 1.60 uW each, and the
8,188 behind them 6.16 mW, 0.75 uW each. The ranks that draw most are listed
below.

=========================  =====  =====  ========  ==========
Rank                       Flops  Gated  Power     Each
=========================  =====  =====  ========  ==========
``o1_data`` (O1)           512    no     1.43 mW   2.79 uW
``i1_data`` (I1)           512    no     1.20 mW   2.35 uW
O3 data                    512    yes    0.83 mW   1.63 uW
O2 data                    512    yes    0.63 mW   1.23 uW
I2 to I7, O4 data          3,584  yes    3.70 mW   0.96 to 1.06 uW
Tracker valid bits         384    no     0.46 mW   1.20 uW
Violation counters         352    no     0.42 mW   1.20 uW
Tracker I3 entry           248    no     0.29 mW   1.17 uW
Verdict log copy           240    yes    0.26 mW   1.09 uW
Drop counters              160    no     0.19 mW   1.21 uW
Commit and table words     320    no     0.37 mW   1.15 uW
=========================  =====  =====  ========  ==========

The port ranks I1 and O1 draw twice what the ranks behind them draw, because
they load the port in every cycle. The workload drives random data on the
ports in idle cycles too, so these ranks switch in every cycle, and their
outputs move the slot decoders, the tracker lookup and the outbound framing
behind them. The logic, repair and hold buffers in their fan-out, up to the
next registers, draw 0.94 mW behind I1 and 2.31 mW behind O1, where the
outbound snoop fields fan out to the twelve tracker banks. The power table
holds 1,198 clock buffers (the tree of section 4.1 with the macros' clock
buffers), which draw 5.85 mW, 3.58 mW of it in the nets that they drive.
Their leaves switch in every cycle wherever their flops have no gate.

7.4 Measures of the low-power revision
--------------------------------------

Release 1.1 is the 1.0 function laid out again from its RTL, with the same
ports and the same pin order on every edge, and its power goal is 60.0 mW at
the workload (``signoff/cfw_lp.limits.toml``). The macros keep their 39.1 mW,
so the block's own cells must come down from 24.7 mW to 20.9 mW or less. The
revision's RTL is the ECO design's with one more patch (``lp/rtl.patch``),
and its synthesis reads a dump of the workload run (``make lp-activity``).
The measures are listed below, each with the cause in the breakdown of
section 7.3 that it answers and the saving expected from that breakdown.

=====  =========================================  ==================================  ==========
No.    Measure                                    Cause in section 7.3                Expected
=====  =========================================  ==================================  ==========
P1     Clock gates on the port ranks I1 and O1,   I1 and O1 at 2.35 and 2.79 uW a     3.2 mW
       one a slot, opened by ``fdi_rx_valid``     flop, 3.25 mW in their fan-out,
       and ``fab_rx_valid``                       all moving in the 55% of cycles
                                                  without a valid beat
P2     Clock gates on the violation and drop      896 flops at 1.2 uW that hold in    0.9 mW
       counters, one a cause, and on the          nearly every cycle
       tracker's valid bits, one a group of 16
       tags, opened by reset, a clear or an
       event of their own
P3     Clock gates chosen by synthesis from the   810 enable flops outside the gates  0.7 mW
       workload's activity for registers with     (tracker I3 entry, commit and
       enables                                    access words) at 1.15 uW each
P4     Registers equal to others merged and       copies of the I4 slot in the        0.35 mW
       unread ones removed by synthesis           verdict's log row and completion
                                                  entry, unread bits of the home
                                                  table's read word
P5     The clock tree's leaves behind the new     leaves switching in every cycle     0.5 mW
       gates switch only when these are open      over 3,000 ungated flops
=====  =========================================  ==================================  ==========

The expected savings add up to about 5.6 mW, which leaves the goal about
1.9 mW of room. Each measure's expected saving is its flops' clock share
(1.15 uW a flop) and data share times the cycles it removes, from the figures
of section 7.3.

P1 changes the timing of the port ranks. The data path from the pin to the
flop is unchanged, but the rank's clock now passes a gate, and the gate's
enable comes from a pin with the 0.65 ns (west) or 0.45 ns (east) input
budget of section 5.2. The enable must reach the gate a setup time before the
gate's own clock, which is earlier than the rank's by the tree below the
gate (section 5.2 gives the figures). The placer puts the four gates of a
rank beside the valid pin, at the middle of its edge (section 6.4), and the
valid port gets a port buffer by name (``port_enable_buffer``), because the
step that buffers the ports passes over a port whose loads include cells that
must not change, and the gates are kept as the RTL writes them.
Data that the ranks no longer load in idle cycles is data that nothing reads:
the framer, the slot decoders, the tracker lookup and the outbound framing
qualify every use of the rank by its valid bit, and I2 and O2 are gated by the
rank's valid bit a cycle later (I1's valid bit also holds ``rx_ready``). The bench's outputs are compared in every cycle.

P2 keeps the counters' and valid bits' values exactly. A counter's next value
differs from its present one only in reset, in the cycle of a clear or when
an event of its cause is counted, and a group of valid bits only in reset or
when a record or a clear falls on one of its tags. Reset is in each enable, so
the synchronous clears still reach the flops while ``rst_n`` is low.

P3 and P4 change no RTL. Registers whose enable stands behind a synchronous
reset (the table words and link bits of the register file, 156 flops) keep
their multiplexers, so P3's expected saving is about 0.15 mW high. Every gate that synthesis adds gets ``scan_en`` on
its test pin at the floorplan (``flow/scan.tcl``), as the RTL's gates have,
so every flop still shifts. Because P4 merges and removes registers, the
revision's synthesis does not keep every register by name
(``tools/synth.tcl``); the sign-off equivalence and RTL checks pair merged
registers themselves.

P1 to P3 add clock gates, 315 in all against 57, and each one delays
its leaves by a gate's delay, which the tree builder balances. The gates hold
the enable through the clock's high phase, so a late enable cannot cut a
pulse. In shift mode ``scan_en`` opens every gate, so the saving holds in the
functional mode only. The grid stays sized for the full-rate estimate of
section 7.1, at which P1 saves nothing, because every cycle then carries a
valid beat, and the drop at the workload is measured by the sign-off check
(section 7.5). The revision's outline comes from 53%
of its own synthesized cells and macros, 5,941.0 and 12,499.9 um2, which
rounds down to the core of 1.0 (131.76 x 263.52 um), so the grid, the bumps and
the pins stand where they stood.

7.5 Measured savings
--------------------

Each measure's saving was measured on the revision's first layout (run r10,
layout ``lp1``) by the sign-off command's per-instance power table, against
release 1.0's table of run r09. A measure's flops are its ranks of section
7.3 in both tables, and P1's fan-out is the logic and the repair and hold
buffers between the I1 and O1 ranks and the next registers. The savings are
given below beside the expectations of section 7.4.

=====  =======================================  ==========  ==========
No.    Measured as                              Expected    Measured
=====  =======================================  ==========  ==========
P1     I1 and O1 flops, 2.63 to 1.34 mW, and    3.2 mW      3.0 mW
       their fan-out, 3.25 to 1.53 mW
P2     counters and valid bits, 1.08 to         0.9 mW      1.07 mW
       0.01 mW
P3     the 804 flops that synthesis gated,      0.7 mW      0.86 mW
       0.90 to 0.04 mW
P4     the verdict's copies and the home        0.35 mW     0.33 mW
       tables' read words, 1,284 flops at
       1.11 mW to 940 at 0.77 mW
P5     clock buffers, 5.85 to 5.20 mW           0.5 mW      0.65 mW
Rest   clock gates, port buffers and the rest   --          +0.05 mW
Total  block cells, 24.64 to 18.78 mW           5.6 mW      5.86 mW
=====  =======================================  ==========  ==========

The layout had 1,781 clock buffers against 1,198, because every new gate
starts a branch of its own, yet they drew less, since the branches behind the
gates switch only when these open. The sign-off power of the revision is
given in the run records: 57.9 mW at the workload for ``lp1`` (run r10)
and for the released layout (run r11, 18.81 mW in the block's cells),
against the goal of 60.0 mW and release 1.0's 63.8 mW.

8. Verification
===============

8.1 Models and testbench
------------------------

The interface specification came before the RTL. The snoop protocol through
the firewall and the tracker pipeline are model-checked in Murphi (model/),
the second cycle by cycle with all its tables and only the bypasses of
section 2.2. What each model leaves out and its counterexamples, written as
testbench sequences, are listed beside it. The models run with ``make model``
outside CI. The protocol model found that a rewritten snoop response which
kept its own address could close the home's snoop of one line with an answer
naming another (*Snoop path models*, section 8.1). The interface
specification (section 5.2) has settled it: a snoop response whose tag is
outstanding and whose checks fail keeps its opcode, data-present bit, tag and
other fields with the discard bit clear, its state field becomes I (clean
invalid), its address becomes the tracked line's with bits 5:0 zero, its data
beat is zeroed and its tag is cleared (*Ambertide-CFW design review*, case
C4). ``make model`` runs the protocol model with this rewrite, in which the
runs with a faulty remote must pass, and the run ``protocol-old-rewrite``,
which keeps the old rule and must fail with its trace (``model/Makefile``).

The erratum changes only how writebacks are judged, and neither Murphi model
carries writebacks (*Snoop path models*, section 6), so the models are
unchanged by it and ``make model`` was not run again for it.

The self-checking testbench is written from the interface specification, not
from the RTL, and has a different author from the RTL. It checks every output
in every cycle against a reference model written from the same specification,
which accepts each outcome that the specification leaves free. One of its
runs is a sustained workload that measures the inbound and outbound rates and
the headers checked per cycle, and gives the activity for the power check. The
runs are listed in tb/.

8.2 Where each check runs
-------------------------

The checks and where each one runs are listed below. CI (``make ci``) runs the
steps of ``CI_STEPS`` in the Makefile, each on its own so that one failure
does not hide the others, on every landing, and aims at 20 minutes (eleven and
a half minutes at commit a73fc11). The full sign-off (``make signoff``) builds
the frozen design to GDS (target ``finish``), applies the erratum's patch and
the ECO stage to it (target ``eco``), runs the whole sign-off command on both
(``signoff/cfw.toml`` and ``signoff/cfw_eco.toml``), then the project's own
scripts on both final layouts (targets ``own-checks`` and ``eco-own-checks``),
and writes the hand-off views of the ECO layout (target ``handoff``), outside
CI. The repair on the routed layout of the frozen flow is ``flow/repair.tcl``;
the ECO stage is ``flow/eco_patch.tcl``.

==============================================  ===========================  ===========================
Check                                           CI (``make ci``)             Full sign-off
                                                                             (``make signoff``)
==============================================  ===========================  ===========================
Sign-off command on lock, design description,   yes (``function``)           yes, in the whole sign-off
testbench, mutants and coverage                                              command
The same on the patched copy of the ECO design  yes (``function-eco``)       yes, in the ECO design's
                                                                             whole sign-off command
Flow through global placement, with its         yes (``place``,              yes, within the flow to
reports                                         ``place-report``)            GDS
Floorplan and scan targets check, and its       yes (``check-floorplan``,    yes (``own-checks``)
run with one macro turned, which must fail      ``check-floorplan-bad``)
Equivalence of the placed netlist with the      yes (``equivalence``)        the sign-off command's
RTL                                                                          equivalence check
Early sign-off run on the placed design         yes (``early``)              covered by the whole
(constraints and taps)                                                       sign-off command
Scan shift simulation through every chain,      yes, placed netlist          yes, final netlist
and its run with one scan input tied low,       (``scan-shift``,             (``own-checks``)
which must fail                                 ``scan-shift-broken``)
SLVT share script, and its run on an            yes, placed netlist          yes, final netlist
over-limit netlist, which must fail             (``vt-share``,               (``own-checks``)
                                                ``vt-share-over``)
Routing, timing, power, static drop             no                           yes, sign-off command
ECO layout against the frozen one (die,         no                           yes (``[frozen]`` of the ECO
macros, pins, placement), changed instances                                  configuration,
                                                                             ``check-floorplan-eco``)
DRC and LVS                                     no                           yes, sign-off command
Four-state reset simulation                     no                           yes (``bench-four-state``
                                                                             in ``own-checks``)
Murphi models                                   no                           no
==============================================  ===========================  ===========================

The Murphi models run only with ``make model``. Run r04 lists the check
classes of the whole sign-off command from its first run, and run r07 gives
the results of this build, which passed. The design review and the
test or run that covers each of its findings are in the *Ambertide-CFW design
review*.

9. The 256-tag derivative
=========================

9.1 Level and netlist
---------------------

The derivative (level ``cfw_t256``) is release 1.1's function with
``TRACKER_TAGS`` at 256, the count that the specification plans, in place of
384 (``t256/rtl.patch`` on the revision's RTL), synthesized in the power mode
from its own workload dump. Each slot has two tracker banks split by tag
parity, 8 tracker macros and 17 macros in all. The scripts of section 6 lay
it out again from RTL in an outline of its own, with 1.1's ports and pin
order on every edge. Its limits are the specification's targets with goals
of at most 33,900 um2 of die area and 54.0 mW at the locked bench's workload
(``signoff/cfw_t256.limits.toml``).

The figures of this section come from the derivative's synthesis, floorplan
stage and placement, run r12, unless another run is named. Its later stages
and sign-off are not reported here, so its drop and power are estimates.
Its netlist (``build/t256/synth/summary.rpt``) is compared below with
release 1.1's (run r10).

======================  ===============  ===============
Figure                  Release 1.1      Derivative
======================  ===============  ===============
Cells                   37,467           35,329
Cell area               5,904.0 um2      5,597.2 um2
Flops                   11,151           11,015
Clock gates             315              307
Tracker valid bits      384              256
Macros                  21               17
======================  ===============  ===============

Of the 136 flops fewer, 128 are the valid bits of tags 256 to 383, and the
8 gates fewer are those of their groups of 16.

9.2 Outline
-----------

The outline is derived as in section 6.1, with the figures that the stage
prints (``build/t256/flow/floorplan.log``, line ``outline:``) and records
(``build/t256/flow/floorplan.json``).

==========================  ====================================================
Quantity                    Derivation
==========================  ====================================================
Macro area                  4 x 702.24 (home) + 4 x 1,404.48 (permission) +
                            702.24 (log) + 8 x 280.90 (tracker) = 11,376.3 um2
Cell area                   5,636.5 um2 of 35,651 synthesized cells
Core area                   (5,636.5 + 11,376.3) / 0.53 = 32,100 um2
Core width                  sqrt(32,100 / 2) = 126.69, rounded down to
                            469 x 0.27 = 126.63 um
Core height                 2 x 126.63 = 253.26 um
Core                        126.63 x 253.26 um = 32,070.3 um2, utilisation
                            17,012.8 / 32,070.3 = 53.05%
Die                         129.33 x 258.66 um = 33,452.5 um2, 447.5 um2 (1.3%)
                            under the goal of 33,900 um2
==========================  ====================================================

The alternating table columns of section 6.3 need 2 x 84 + 2 x 42 um of
macros and, under the fit rule of ``column_gap`` in ``flow/macros.tcl``,
0.24 um of gap for each, 252.96 um, and the core holds them with 0.30 um to
spare (section 9.3). Under 5,621 um2 of cells, 15 um2 less than this
netlist, the width would round down to 468 rows (252.72 um high, 0.24 um
short). The stage then widens the core by whole rows while the
start stays within half a point of 53%, so 5,560 um2 gives the same 469 rows
and die at 52.8%. Only under 5,461 um2 would it take the short arrangement,
with west bands of about 38.7 um, which the floorplan check refuses. The
die-area goal holds up to 472 rows (33,872.8 um2), or just under 5,912 um2
of cells.

9.3 Macro field
---------------

The columns are listed below as the floorplan stage prints them (lines
``column``) and ``build/t256/flow/1_floorplan.def`` places them. The channel
of each column lies on its west (pin) side.

================  ==================  =======  =============================================
Column            x (um)              Channel  Macros from the south (slot, or slot:bank)
================  ==================  =======  =============================================
``tables_west``   61.560 to 78.280    2.862    perm 0, home 1, perm 2, home 3
``tables_east``   81.162 to 97.882    2.862    home 0, perm 1, home 2, perm 3
``banks_west``    101.196 to 109.556  3.294    tracker 0:0, 1:0, 2:0, 3:0
``banks_east``    112.860 to 121.220  3.294    tracker 0:1, 1:1, 2:1, 3:1
================  ==================  =======  =============================================

With two banks a slot, the dealing rule of section 6.3 gives each tracker
column one bank of every slot, bank 0 in ``banks_west`` and bank 1 in
``banks_east``. Each bank is centred on its 63.32 um lane (y 17.57, 80.88,
144.19 and 207.50 um), with 29.71 um of rows between banks. A channel holds
the two keep-outs of 1.62 um and a strip for five hold buffers on each macro
input at 50% density, for 424 inputs in a table column and 576 in a bank
column, rounded up to the site. The 0.18 um of spare height leaves no row
between the table macros of a column (3.24 um in 1.1), so they stand the
minimum gap of 0.24 um apart (``macro_gap_min``), five M4 tracks, with their
keep-outs overlapping. The first layout of run r12 let them abut, and
detailed routing then left six M4 spacing markers, one at the pin-side corner
of each joint, so the stage keeps the gap and the floorplan check refuses a
smaller one. With 0.24 um gaps the columns need 252.96 um, and the core holds
them with 0.30 um to spare. Every route that crosses the table columns takes
M6, where the crossings I5 to I6 and O3 to O4 need 1,026 of 3,957 tracks.
On the layout with these gaps the placement's global route used 31.5% of M6
and put 8.0% of the die above 100%, the most (121%) on the pin side of
``tables_west`` at y 108 um, near the 7.4% of 1.1's global routing stage
(layout ``lp2``), and detailed routing ended with no marker (run r12).

The field spans x 58.698 to 121.220 um with its channels. This leaves
57.35 um for the west port and decoder bands, against 61.34 um in 1.1, and
6.76 um for the east band, of which the stage keeps 6.71 um (5 x 513 scan
flops of 0.3645 um2 at 55% over 253.26 um). The log macro stands at x
21.654, y 213.936 um, against the north edge midway across the west bands.

The west bands must be at least 53 um wide (``west_bands_min_width`` in
``flow/settings.tcl``), and the floorplan check refuses less. Release 1.1's
final layout (run r11) holds 7,141 um2 of cells west of its field, taps left
out, seven eighths of its 8,167 um2. Scaled by 5,597.2 / 5,904.0 = 0.948
this is 6,770 um2, which at 53% takes 12,774 um2, or 50.4 um of a 253.26 um
core. The log macro adds 702.24 / 253.26 = 2.8 um, which makes 53.2 um. The
setting came from run r10's first layout (``lp1``, 7,125 um2 there). The
derivative's 57.35 um is 4.2 um wider than the derived figure.

9.4 Pins
--------

The pins stand on the edges of section 6.4. Their spans on the derivative's
floorplan and on release 1.1's final layout (run r11) are listed below.

=====  =====  =====  ======================  ======================
Edge   Pins   Layer  Derivative (um)         Release 1.1 (um)
=====  =====  =====  ======================  ======================
West   1,027  M4     y 2.844 to 255.852      y 2.844 to 266.076
East   1,027  M4     y 2.844 to 255.852      y 2.844 to 266.076
North  86     M5     x 8.748 to 51.276       x 10.764 to 53.244
South  36     M5     x 4.812 to 124.524      x 4.956 to 129.468
=====  =====  =====  ======================  ======================

Over the 253.26 um core edge the 1,027 pins of the west or east edge have a
mean pitch of 0.247 um, or 5.14 M4 tracks of 0.048 um, against 0.257 um and
5.35 tracks in 1.1. As placed, 885 of the 1,026 steps on the west edge are
five tracks (0.240 um) and 141 are six, against 672 and 354 in 1.1. The
valid and ready pins sit at y 129.084 to 129.564 um on both edges, between
slots 1 and 2. The north group is centred over the log macro, and the 17
south groups stand 126.63 / 17 = 7.45 um apart. The west order that the
stage writes (``build/t256/flow/west_pin_order.txt``, committed as
``doc/west_pin_order_t256.txt``) holds the ports of ``doc/west_pin_order.txt``
in the same positions, at other y coordinates. The sign-off ``frozen`` check
found the ports and the order of all four edges equal to 1.1's final layout
(run r12). The first pin of slots 1 and 3 on each beat edge lies up to
0.051 um outside its slot's quarter, as in 1.1 (0.072 um), because each pin
goes to the nearest free track. The floorplan check holds every bit within
2.0 um of its slot's quarter.

9.5 Bumps and drop
------------------

The grid is that of section 7.2, built by ``flow/pdn.tcl`` on the
derivative's die. The 40 um array that the 129.33 x 258.66 um die holds
whole is 3 x 6 = 18 bumps from (24.67, 29.33) um, 9 ``VDD`` and 9 ``VSS``,
with 225 feed points on each rail (line ``bumps:``, and
``build/t256/flow/bump_sources.toml``, committed as
``signoff/power_sources_t256.toml``). A seventh row would need a die 260 um
tall, 1.34 um more. The rows therefore end 26.63 um from the north and south
core edges, against 11.76 um in 1.1, which has 21 bumps (section 7.2).

The static drop is estimated below from release 1.1's measured drop, scaled
by the current (51.6 / 57.9 = 0.892, section 9.7) and by the bumps of each
rail (11 / 9 for ``VDD``, 10 / 9 for ``VSS``). The pitch is unchanged and
adds no factor. The last row also scales by the distance from the farthest
core point to a bump of its rail, as a rough allowance for the longer ends.

==================================  ===============  ===============
Figure                              Release 1.1      Derivative
==================================  ===============  ===============
Power at the workload               57.9 mW          51.6 mW, estimate
Bumps, ``VDD`` and ``VSS``          11 and 10        9 and 9
Current per ``VDD`` bump at 0.70 V  7.5 mA           8.2 mA
Farthest core point (um)            47.6 and 57.9    68.7 and 68.7
Drop, ``VDD`` and ``VSS``           0.68%, 0.67%     0.74%, 0.66%
The same with the distance factor                    1.07%, 0.79%
==================================  ===============  ===============

The estimate scales the drop linearly with that distance. A mesh loaded over
its area drops about with the square of it, which gives 1.54% on ``VDD``
and 0.94% on ``VSS``. The sign-off drop check of the routed layout measured
0.90% on ``VDD`` (6.27 mV, at a clock buffer at x 13.7, y 234.1 um, beyond
the north bump row) and 0.69% on ``VSS`` (run r12), well within the limit
of 3% (21 mV) per rail.

9.6 Tracker
-----------

The bank count of ``cfw_pkg`` gives max(2, ceil(256 / 128)) = 2 banks a
slot. With two banks ``cfw_snoop_tracker`` puts tag t in bank t mod 2 at row
t / 2, that is bit 0 of the tag and bits 7:1, and a tag is in range when
bits 9:8 are zero. The bank and row are therefore wires of the tag, where
384 tags needed a residue modulo 3 and a multiply by 171.

On the I1 to I2 path (section 5.3) each slot's lookup reads one of its own
two banks at the I2 edge. On the O1 to O2 path the first snoop of each
parity in slot order writes its bank in all four slot copies. Each bank
macro therefore takes at most one read and one write a beat, and a beat
records at most two snoops, one of each parity. This is the limit of the
*Ambertide-CFW interface specification* (section 6.1), two snoops a beat and
one a bank, which also gives the fate of the others: "Of a beat that breaks
this rule, the first snoop of each bank is recorded, and each other snoop
(and every snoop with a tag at or above ``TRACKER_TAGS``) is logged as a
fabric contract error and not recorded." The cause is FABRIC_SNOOP, and the
beat is forwarded unchanged. For responses section 5.3 rules that "A tag at
or above ``TRACKER_TAGS`` is never outstanding", so such a response reads no
bank and is discarded and logged as RESP_UNEXPECTED (sections 5.2 and 7.3).
A fabric built for 384 tags may send two snoops of one parity in a beat
(tags 0 and 2 for example) or tags up to 383. The derivative refuses both,
so the fabric must be set for 256 tags and the parity rule.

The tracker's paths on the routed layouts are listed below from the flow's
tracker table (``build/t256/flow/reports/final_func_tracker_paths.rpt``,
setup at SS and hold at FF), with 1.1's routed setup slack (run r11). These
are the flow's figures, not sign-off figures.

=====================  ==========================  =========  ===========  ==========
Path                   From and to                 1.1 setup  Derivative   Derivative
                                                   at SS      setup at SS  hold at FF
=====================  ==========================  =========  ===========  ==========
``i1_to_bank_read``    I1 tag to bank read pins    +99.6 ps   +195.6 ps    +13.8 ps
``i1_to_valid_group``  I1 tag to valid-bit group   +171.5 ps  +132.3 ps    +89.4 ps
``o1_to_bank_write``   O1 snoop to bank write      +61.7 ps   +117.3 ps    +25.8 ps
``o1_to_valid_bits``   O1 snoop to valid bits      +106.0 ps  +152.4 ps    +121.6 ps
``bank_read_to_i3``    bank read data to I3        +406.8 ps  +402.7 ps    +190.0 ps
=====================  ==========================  =========  ===========  ==========

The bank paths gain from the parity banks, whose bank and row are wires of
the tag. The valid-group path loses 39.2 ps against 1.1 but keeps +132 ps.
The hold of the I1 to bank read path is the block's near-worst, 1.8 ps above
the flow's repair margin of 12 ps. The worst setup path of the routed layout
is a west input, ``fdi_rx_data[382]`` to ``i1_data[382]``, at +26.2 ps in
the flow and +23.6 ps at sign-off (run r12).

The clock tree of the derivative holds one port register outside the 30 ps
of section 5.2. At SS the sign-off ``clocks`` check puts
``u_outbound.beat_phase[0]`` at 400.3 ps against a mean port arrival of
363.0 ps, 37.3 ps, under the sign-off limit of 50 ps (run r12; 24.7 ps in
1.1). The flow's tree has no step that balances the port registers to their
mean, so this plan target is missed for the derivative and stays listed. The
port budgets count from the mean, and their slack is in the sign-off
``slack`` check, which passed.

9.7 Power
---------

The derivative's power is estimated below from release 1.1's classes (run
r11, section 4), each scaled by the factor given. The clock sinks are the
flops and the macro clock pins (25 against 33). The port and hold buffers
are taken as unchanged, because the ports and their budgets are 1.1's. The
macros draw 5 x 1.8 + 4 x 3.0 + 8 x 1.5 = 33.0 mW at the specification's
figures (section 3.2), or about 33.1 mW with their pins, as 1.1's 39.0 mW
read 39.1 mW.

=====================  ==========  ======================================  ==========
Class                  1.1 (r11)   Factor                                  Derivative
=====================  ==========  ======================================  ==========
Flops                  7.74 mW     flops, 11,015 / 11,151 = 0.988          7.65 mW
Clock buffers          5.19 mW     clock sinks, 11,040 / 11,184 = 0.987    5.12 mW
Synthesized logic      2.37 mW     cell area, 5,597.2 / 5,904.0 = 0.948    2.25 mW
Repair buffers         1.42 mW     cell area, 0.948                        1.35 mW
Port buffers           1.22 mW     ports, 1                                1.22 mW
Hold buffers           0.71 mW     ports, 1                                0.71 mW
Clock gates            0.16 mW     gates, 307 / 315 = 0.975                0.16 mW
Block cells            18.81 mW                                            18.45 mW
Macros with pins       39.1 mW     specification's figures                 33.1 mW
Total                  57.9 mW                                             51.5 mW
=====================  ==========  ======================================  ==========

The macro pins (0.12 mW in 1.1) are counted once, with the macros. The
estimate is 2.5 mW under the goal of 54.0 mW, which is the macros'
33.1 mW and the revision's budget of 20.9 mW for the block's own cells
(section 7.4). The goal is not release 1.1's 60.0 mW, because a build
without the revision's clock gating would draw about 24.6 mW in its cells
(release 1.0's 24.64 mW of run r09, or 24.3 mW scaled as above) and 57.4 to
57.7 mW in all, which a goal of 60.0 mW would pass.

The sign-off power check of the routed layout (run r12) measured 50.75 mW at
the workload, of which 33.10 mW in the macros with their pins. The block's
own cells drew 17.65 mW, by class as given below
(``flow/power_breakdown.py`` on the sign-off power table).

=====================  ==========  ==========  ==========
Class                  1.1 (r11)   Estimate    Derivative
                                               (r12)
=====================  ==========  ==========  ==========
Flops                  7.74 mW     7.65 mW     7.55 mW
Clock buffers          5.19 mW     5.12 mW     4.82 mW
Synthesized logic      2.37 mW     2.25 mW     2.05 mW
Repair buffers         1.42 mW     1.35 mW     1.34 mW
Port buffers           1.22 mW     1.22 mW     1.03 mW
Hold buffers           0.71 mW     0.71 mW     0.70 mW
Clock gates            0.16 mW     0.16 mW     0.16 mW
Block cells            18.81 mW    18.45 mW    17.65 mW
=====================  ==========  ==========  ==========

The clock buffers came out lower than their scaling by sinks, because the
smaller field needed 1,361 tree buffers against 1,781.

10. Spare cells and the metal-only change
=========================================

10.1 Levels
-----------

A block that goes to a die must take a late fix in its metal layers alone,
with every transistor where it was. Releases 1.0 to 1.2 hold no spare cells,
so none of them can. Release 1.3 lays the derivative out again with spare
cells and then makes one metal-only change on it, which gives the block its
own ``ID``. The two levels are listed below.

====================  ================================================  ==================================
Level                 Contents                                          Sign-off configuration
====================  ================================================  ==================================
``cfw_t256_spare``    release 1.2's RTL (both patches) laid out again   ``signoff/cfw_t256_spare.toml``
                      in 1.2's die with spare cells
``cfw_t256_metal``    the spare base with ``ID`` 0x4346_5703, changed   ``signoff/cfw_t256_metal.toml``
                      in metal only; release 1.3
====================  ================================================  ==================================

Both include the derivative's locked limits (``signoff/cfw_t256.limits.toml``),
with its die-area goal of 33,900 um2 and its power goal of 54.0 mW at the
locked bench's workload. The spare base takes the derivative's synthesized
netlist, so the floorplan stage derives 1.2's outline, core, bumps, grid,
macro places and pins again, and its ``[frozen]`` table compares ports,
pins, pin order and outline with 1.2's final layout of run r17. Releases 1.0
to 1.2 keep their scripts' results: the new steps run only where a level's
settings name them (``level_steps`` in ``flow/t256_spare_settings.tcl``),
and the content-hash check holds 1.2's final DEF and GDS to run r17 as it
holds 1.0's and 1.1's to runs r09 and r11.

10.2 Spare clusters
-------------------

A late fix on this block lands in the register block or the verdict logic,
and needs a decode, a few gates and now and then a flop. A cluster holds the
sixteen cells listed below, each at the smallest drive that the flow allows,
in two abutting rows of 2.808 um and 3.186 um, 1.62 um2 in all.

==================  =====  ==========  ==========================
Cell                Count  Width       Inputs held
==================  =====  ==========  ==========================
INVx1               2      0.162 um    low
BUFx2               2      0.270 um    low
NAND2x1             2      0.324 um    high
NOR2x1              2      0.324 um    low
AND2x2              1      0.324 um    high
OR2x2               1      0.324 um    low
AOI21x1             1      0.432 um    low
OAI21x1             1      0.432 um    high
XOR2x1              1      0.648 um    low
SDFHx1 (scan flop)  1      1.350 um    data low, section 10.3
TIEHIx1             1      0.162 um    (drives the high inputs)
TIELOx1             1      0.162 um    (drives the low inputs)
==================  =====  ==========  ==========================

Each cluster's tie-high and tie-low cell hold every spare input, so a later
change only moves an input from a tie net to a logic net. An AOI21 whose B
input stays low serves as a NAND2, and an OAI21 whose B input stays high as
a NOR2. Outputs are left open. The gates and tie nets are fixed and marked
do-not-touch, so repair, resizing and buffering pass them by.

Every standard cell of the west port, decoder and east bands of section 6.2
must lie within 25 um (Manhattan, from the cell's centre to the nearest
point of a cluster) of a cluster. Clusters never stand in the channels of
the macro field. The spare stage (``flow/spares.tcl``, after the grid at the
floorplan) splits each region below into columns and rows such that half a
column, less half a cluster (1.59 um), plus half a row is the reach less
2 um, which is kept for clusters that a tap or a macro pushes off their
site. The regions are found by query: the bands' edges come from the
floorplan stage itself (core, ``field_west``, ``east_band``), the register
block's lane is the one of the four slot lanes that holds the mean height of
the ``reg_*`` pins (the north lane, 192.65 to 255.96 um), and the gaps are
those between the tracker banks stacked in each tracker column, where the
verdict's I4 registers stand. A shorter reach in the register lane and a
cluster in each gap put the clusters closer where this block's late changes
have landed (section 6.6). The derivation for the derivative's core, 253.26
um high, is given below.

==================  ================  =================  =====  =======  ====  ========
Region              x (um)            y (um)             Reach  Columns  Rows  Clusters
==================  ================  =================  =====  =======  ====  ========
West port band      1.35 to 13.35     2.70 to 255.96     25     1        7     7
Decoder band        13.35 to 58.70    2.70 to 192.65     25     2        8     16
Register lane       13.35 to 58.70    192.65 to 255.96   20     2        4     8
East band           121.27 to 127.98  2.70 to 255.96     25     1        6     6
Tracker gaps        tracker columns   between banks      --     --       --    6
All                                                                            43
==================  ================  =================  =====  =======  ====  ========

In the decoder band, for example, half a column is 11.34 - 1.59 = 9.75 um, so
a row reaches 25 - 2 - 9.75 = 13.25 um each way, and 189.95 / 26.5 rounds up
to 8 rows. Each target takes the nearest pair of adjacent rows with a free
run for each half cluster inside its region's columns, clear of taps, end
caps, macro halos and blockages. The log macro pushes the two northern
clusters of the decoder band's west column 5.7 um west, which the second
column covers. The 43 clusters hold 688 cells, 1.3% of the spare base's
53,053 standard cells, and 69.6 um2. With them the starting utilization is
(5,599.7 + 11,376.3 + 69.6) / 32,070.3 = 53.15%, against 52.93% for release
1.2. The floorplan check (``make t256-spare-check-floorplan``) holds each
cluster's cells and sites, the bands, gaps and channels, and the 25 um rule
on the placed and the final layout, with its own reach and the bands from
the floorplan, and refuses the layout with a cluster left out of the record
(``t256-spare-check-floorplan-bad``).

10.3 Spare flops
----------------

A register with its clock tied off fails the constraint check of every
stage and the scan stitcher. Each spare flop is therefore connected to
``clk_core`` at the floorplan and left to the tree builder, which hangs it
on a leaf near it, in a few places a small leaf of spare flops alone (the
speed grade moves those, section 11.5). Its
scan enable is ``scan_en``, its data input is held low by its cluster's
tie-low cell, and the stitcher puts it on a scan chain by its place, as any
other flop. The 43 spare flops join the 15 core chains, and the scan-shift
check runs through every chain of the spare base. A spare flop holds a
constant and toggles only its clock pin, so the spares draw little power
(section 10.6). No output depends on a spare, so the final netlist still
equals the RTL.

10.4 Margins of the base
------------------------

Release 1.2 missed two of the plan's own margins in run r17: port registers
within 30 ps of the mean arrival (section 4.1; 42.8 ps at SS) and the flow's
hold margin (+9.0 ps at FF against 12 ps). The causes and the steps that the
spare base takes against them are given below (run r18 has the reports).

The late port registers were release 1.2's four flops of design review case
D13, which had an asynchronous clear there and no scan twin. The tree builder
put them on deep branches of the ungated tree, ten buffers from the root, where
``i7_valid`` arrived 42.8 ps after the mean at SS. The flow's clock report
counted scan flops behind port buffers alone as port registers and did not
show them. It now counts every flop that a west or east input reaches or
that reaches a west or east output through logic (2,063 registers, against
2,087 that sign-off lists with the clock gates and a few registers behind
them). After the tree, a step of the spare base's settings
(``flow/port_balance.tcl``) first takes each leaf whose port registers lie
more than 15 ps from the mean arrival at SS and hangs the leaf buffer from
the net of the ungated tree, within 40 um, whose arrival brings them nearest
the mean, if that is within 15 ps. A port register still too far moves
alone in the same way, at most two onto one net. Only ungated registers and
leaves move, only onto ungated nets that feed no macro clock buffer, so no
register changes its clock gate. The moves are judged on the placement's
parasitics, which read one leaf at 18.7 ps that came out at 28.8 ps after
routing where it stayed, so they are kept, and the own check
``check-port-skew`` (the flow's figure at SS, at most 30 ps) and the
sign-off ``clocks`` check judge the routed layout.

The hold miss was a shift path into a scan input between two gated
branches. The flow already repairs hold with ``scan_en`` free, so shift
paths are repaired with the functional ones, but sign-off read the block's
worst hold at FF 3.1 ps under the flow's figure in run r17 and 3.5 ps under
it on the first spare layout of run r18, where the worst path was
functional. The spare base repairs hold to 18 ps at the tree, global route
and routed stages, so that sign-off keeps its 12 ps.

10.5 The metal-only change
--------------------------

Releases 1.0 to 1.2 all read ``ID`` 0x4346_5701 (design review case D3),
and the spare base, which keeps 1.2's RTL, reads it too. Release 1.3 reads
0x4346_5703: bits 31:8 stay 0x434657 and the low byte, the revision code,
becomes 0x03 (*Ambertide-CFW interface specification*, section 7.2). Only
bit 1 changes, from 0 to 1. The change is an RTL patch and a bench patch
(``t256_metal/rtl.patch``, ``t256_metal/bench.patch``) applied to copies of
the derivative's sources, as for the erratum, so the base and the earlier
releases still rebuild byte for byte.

Synthesis folds the ``ID`` constant into the read multiplexer, so the change
is built from spare gates instead of by a new synthesis. Bit 1 of the read
data register ``u_regs.access_rdata`` is loaded, behind the clock gate that
``access_valid`` enables, with 0 on a write and the read value otherwise. The
new load is the old one ORed with the decode of a read of word 0, which is
1 when ``access_addr[15:2]`` is 0 and ``access_write`` is 0. The decode takes
its 15 inputs from the output nets of their registers in
``u_reg_bridge``, which are in the core domain. Those are scan flops whose
only output is the complement, so each net is 1 exactly when its bit is 0.
A tree of NAND2 and NOR2 gates forms the AND of the 15 nets, and one OR2
joins it to the old load: 16 spare cells from the clusters of the register
lane (``spare_25``, ``spare_26`` and ``spare_29``), nine NAND2 (two of them
AOI21 cells with B held low), five NOR2 (one an OAI21 cell with B held high),
one inverter and the OR2. The 15 tapped nets, the register's old data net,
the 16 new nets and the tie nets of the three clusters, 38 nets in all, are
routed again on M2 to M7. Every other wire stays, and the ECO's own check
lists any net whose wires the router moved all the same (none on this
base).

The ECO stage (``flow/metal_eco.tcl``) works on the base's routed database.
It may only connect spare cells and change nets: no instance is added,
removed, resized or moved, taps and fillers included, and no hold or repair
pass runs. The stage compares every instance's master, place, orientation
and status before and after, and stops on any difference. Its report gives
the spare cells used, the nets changed and the instances whose connections
changed: the 16 spares and the data pin of ``u_regs.access_rdata[1]``, 17 of
the base's 53,053 standard cells (0.032%), against at most 3%. The sign-off
``[frozen]`` table of ``cfw_t256_metal`` keeps ports, pins, pin order,
outline, placement and ``base_layers`` against the base's final layout with
no exception, and its ``equiv`` and ``rtl`` checks compare the ECO's netlist
with the patched RTL. No output depends on an unused spare, and the used
ones build the new read value, so equivalence holds.

10.6 Results
------------

Run r20 signed off both levels from one clean checkout. The spare base met
both margins of section 10.4: its port registers lie within 15.4 ps of the
mean at SS (the flow's own check read 15.0 ps), against 42.8 ps for release
1.2, and its worst hold at FF is +14.6 ps, on a functional path, against
+9.0 ps. The 18 ps hold margin took 7,892 hold buffers, 280 more than
release 1.2, for 0.04 mW. The 688 spare cells draw 0.05 mW, almost all at
the spare flops' clock pins, and the block 51.25 mW at the workload against
the goal of 54.0 mW. Release 1.3 gives the same figures but setup at SS,
+18.7 ps against the base's +19.9 ps, on a west input that the change does
not touch. The hold figure at FF keeps 2.6 ps above the flow's margin, less
than the 3.1 to 3.5 ps spread seen between the flow and sign-off, so it is
the tightest figure of the base. Run r21, one uninterrupted ``make
signoff`` of all six levels from a clean checkout, rebuilt both layouts
byte for byte and gave the same figures.

11. The 1.2 GHz speed grade
===========================

11.1 Level and budgets
----------------------

The die's top speed bin runs its fabric, adapters and firewalls from one
core clock of 0.833 ns. The link still carries 512 Gb/s, so about five
beats in six are valid, and the gain is latency: the 7 and 4 cycles take
5.8 and 3.3 ns. Release 1.4 is release 1.3's function at that clock, laid
out again with spare cells in the derivative's die. Its level is
``cfw_t256_fast``, with its patches, make include and own checks in
``t256_fast/``, and ``signoff/cfw_t256_fast.toml`` includes the locked
``signoff/cfw_t256_fast.limits.toml``. Its ``[frozen]`` table keeps ports,
pins, pin order and outline against the spare base's final layout, so the
die can take either grade in the same place.

The die budgets each interface as the same share of the period as at
1.0 GHz, so every budget inside the block is tighter. The constraints of
the speed grade (``constraints/func_fast.sdc``) give the figures below;
``func.sdc``, which the released levels read, is unchanged.

============================  ===========  ===========  =======================
Path                          At 1.0 GHz   At 1.2 GHz   Inside, less 30 ps, 5%
============================  ===========  ===========  =======================
West ports, 65% outside       350 ps       291.5 ps     249.0 ps
East ports, 45% outside       550 ps       458.1 ps     407.7 ps
Register port, 40% outside    3,000 ps     3,000 ps     2,828.6 ps
Crossings between the clocks  1,000 ps     833 ps
Core register to register     1,000 ps     833 ps       764.8 ps
============================  ===========  ===========  =======================

The last column is the time left to the path's own delay, (B - 30) / 1.05
for a budget B, before setup time and clock skew.

The outside figures are rounded up to 541.5 and 374.9 ps, so the inside
budgets are never wider than the die's. Uncertainty stays 30 ps for setup
and 10 ps for hold, with 5% OCV and 10% on the macros, and the flow's 12 ps
hold margin and the 30 ps port register skew stand. ``clk_reg`` stays at
5.0 ns and the shift mode at 10 ns. The macros' power scales with the clock
to 2.16, 3.6 and 1.8 mW, 39.6 mW for the 17 macros, and the power goal is
65.0 mW at the workload.

11.2 Ranks at 1.2 GHz
---------------------

Before any layout of its own, release 1.3's routed database was timed with
the speed grade's constraints (``make t256-fast-stage-table-1-3``, run
r23). Each failing endpoint is placed in the rank that captures it, and the
table gives each rank's failing endpoints and worst slack before, and the
worst slack of release 1.4's own layout after (``make
t256-fast-stage-table``, run r25, every endpoint within 100 ps listed).

=============  ==========================  =================
Rank           Release 1.3 at 0.833 ns     Release 1.4
=============  ==========================  =================
I1             248 failing, -42.8 ps       0, +24.9 ps
I2             77, -94.8 ps                0, +60.8 ps
I3             1, -61.4 ps                 0, +76.2 ps
I4             44, -105.8 ps               0, +36.5 ps
I5             223, -99.2 ps               0, +38.8 ps
I6             0                           0, over 100 ps
I7             1, -21.6 ps                 0, +67.6 ps
O1             3, -46.9 ps                 0, +51.3 ps
O2             294, -119.3 ps              0, +54.2 ps
O3             16, -26.3 ps                0, +70.6 ps
O4             1, -1.9 ps                  0, +28.1 ps
Register port  55, -102.3 ps               0, over 100 ps
Scan           0                           0
=============  ==========================  =================

Apart from I1, every failing path of release 1.3 was one that a layout
built for 1.0 GHz had left long in wire and buffers, with 21 to 31 cells,
and the speed grade's first placement met setup at every rank with ideal
clocks. No logic was therefore moved between ranks and no path was split.
The verdict copies stay at eight a slot, the figure of the RTL, and the
I4 to I5 rank met after placement.

11.3 RTL changes
----------------

The speed grade's RTL patch (``t256_fast/rtl.patch``) makes two changes to
the derivative's RTL with both of its patches, and the bench patch sets the
bench's clocks and ``ID`` (section 11.6).

===========================  =====================================================
Change                       Reason
===========================  =====================================================
``ID`` 0x4346_5704           the revision code 0x04 of release 1.4 (the interface
                             specification, section 7.2)
I1 rank ungated              the clock gate enable from ``fdi_rx_valid`` missed by
                             34.4 ps with the gates beside their flops (run r23)
===========================  =====================================================

The I1 gates of the low-power revision take ``fdi_rx_valid`` as their
enable, which leaves the enable about 10.6 ps of the west budget at
1.2 GHz, where a gate is clocked ahead of its flops. With 32 gates of 16
flops each, built beside their flops, the tree builder still put a root
and a leaf buffer under every gate, which then led its flops by 197 ps at
SS, and the enables missed by 34.4 ps. The rank is therefore ungated at this
level, as in release 1.0, and takes a beat in every cycle: every stage
behind it acts on ``i1_valid`` alone, so no port changes its behaviour. Its
flops lie on the ungated tree, which the port register step balances, and
its clock power is counted in the power goal.

11.4 Hold and the west inputs
-----------------------------

At 1.2 GHz a west input has about 180 ps at SS between its pin and its flop
and needs about 65 ps at FF for hold, because at SS its flop is clocked
63 ps ahead of the mean arrival that its budget counts from and at FF
37 ps behind it (OCV on each side and the rank's own offset). A delay cell
is 2.5 times slower at SS than at FF, and an SLVT buffer 2.0 times. The
flow of this level therefore differs from the spare base's in three
settings of ``flow/t256_fast_settings.tcl``:

* Hold repair before routing pads only the ends that miss the margin. At
  global routing it had padded some 3,800 ends that met it narrowly, and
  turned 348 west output buffers into delay cells of 105 ps at SS.
* Hold repair keeps each stage's setup margin in hand, and repairs to
  20 ps, because sign-off read the hold from the ungated I1 rank into the
  I2 flops behind their gate 5 ps below the flow (run r23).
* Before each hold repair the west inputs take their hold from SLVT buffers
  (``BUFx2_ASAP7_75t_SL``) in a pass of their own that can change nothing
  else (``flow/port_hold.tcl``), to a margin of 15 ps, the plan's 12 ps
  and 3 ps, since an input has one clock path. The stage's own repairs
  then leave those paths alone, which would otherwise pad them again to
  20 ps with delay cells. On the routed layout the inputs' hold buffers
  are taken out and the inputs padded again on routed wires
  (``flow/port_hold_redo.tcl``), which removes what the earlier passes had
  put in beyond the margin on estimated wires.

The scan chains are also cut into strips by the centre of each flop's
clock leaf, so that a leaf stays in one chain (``scan_strips_by_leaf``,
run r24).

11.5 Spare cells
----------------

The spare clusters are those of the spare base, placed by the same stage
with the same 25 um reach. After the tree is built, each spare flop that
hangs on a leaf of spare flops alone moves to the nearest leaf of the
ungated tree that clocks other registers as well, measured to that leaf's
nearest pin, and the buffers left without a load are removed
(``flow/spare_leaves.tcl``). A spare flop with no such leaf within 40 um
keeps its own leaf, because spare flops hung 84 to 90 um away reached 61 to
68 ps of clock slew at TT, over the 60 ps limit (run r27). In candidate
1.4.1 of run r28 the step moved two spare flops to shared leaves, and twelve
keep leaves of their own, as in the spare base (design review, M13). The scan chains are stitched again by leaf
after that step.

11.6 Bench
----------

The bench patch sets the core period to 0.833 ns, holds ``clk_reg`` at
5.0 ns where the bench would derive five core periods, keeps the seed's
small stretch of ``clk_reg`` so that the two clocks stay asynchronous, and
gives the reference model the new ``ID``. It also sets the bench's time
precision to 100 fs, because at 1 ps the half period of 0.4165 ns is
rounded and the clock ran at 0.834 ns, and it lengthens the home commit
stream of one directed test from 72 to 96 beats, because with ``clk_reg`` at
six core periods the commit write and the ``STATUS`` read outlast 72 beats.
The extra bench of the interrupt and ``LINK`` rules takes the same time
precision. The level's sign-off runs the bench at 0.833 ns from its
``design.json``.
