.. ===========================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ===========================================================================

===============================
Ambertide-CFW design review
===============================

1. Findings
===========

The first version of the block plan was reviewed before design work, with
only the specification and that plan to hand, by working concrete cases
through it. The findings R1 to R10 and C1 to C6 came from that review. Each
finding, its severity, its fix and the run that covers it are listed below.
Testbench runs are named by their ``+test`` argument (tb/), and Murphi models
by their target in model/. The Murphi results are those of ``make model``
(*Snoop path models*, sections 3.2 and 4.2). When this table was written the
testbench runs existed but had not yet been run on the complete RTL, so
whether each one passes is shown by the CI record, not by this table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One beat carries a denied write in slot 0 and a permitted writeback in
       slot 1. The denied header was nulled, so the fabric took the zeroed
       beat as the writeback's data and parsed the real data as headers.
     - serious
     - A removed message keeps its opcode and data-present bit, gets the
       discard bit, and its data beat follows zeroed. The fabric drops it and
       returns the message credit.
     - testbench ``review1`` (denied, permitted and rewritten data carriers in
       every slot order), ``random`` (seeds 1 and 2)
   * - R2
     - Four table-reading headers in every beat keep the single-port table
       macros busy, so a commit never lands and the register port stops
       acknowledging.
     - serious
     - A commit register per table overrides its row in every slot from the
       cycle after the write, and the register port acknowledges at once. The
       copies are written in free cycles (see C3).
     - testbench ``review2`` (commits in mid-stream of full header beats, new
       policy from the acknowledge in every slot, prompt acknowledge)
   * - R3
     - The same legal response in slots 0 and 2 of one beat both passed. A
       response rewritten for a bad state left its tag outstanding. A
       response to a tag never outstanding was forwarded.
     - serious
     - The first response to an outstanding tag in slot order clears it,
       whether passed or rewritten, and later ones find it not outstanding. A
       response to a tag not outstanding is discarded and logged.
     - testbench ``review1`` (all three sequences), Murphi
       ``pipeline-2bank`` and ``pipeline-3bank``
   * - R4
     - Four denials per beat against a fabric filling every outbound beat
       fill the 16-entry queue in four cycles before any idle beat opens.
     - serious
     - Credits are withheld from the first queued entry, every beat until
       the fabric's four spare credits are taken and then one beat in three,
       and each withheld credit that leaves the fabric short opens an idle
       beat of four completions. One denial per cycle is answered in full,
       and above that rate losses are counted (*Ambertide-CFW block plan*,
       section 2.3). Above that rate requirement 1 of the specification,
       an answer to every denied request or writeback, is missed.
     - testbench ``review3`` (one denial per cycle against a saturated
       fabric, also from an empty queue against header beats only, with no
       loss allowed, and a flood with the losses counted)
   * - R5
     - Beats that the peer's firewall creates for completions consumed
       fabric beat credits that the remote never spent, and a later legal
       beat was dropped.
     - serious
     - Inbound beats take no credits, since every receiver takes a beat in
       every cycle. The inbound credit port and its policing are removed.
     - testbench ``review2`` (beats created in idle outbound cycles)
   * - R6
     - With no ready signal, beats sent while the core reset was still
       synchronised were lost, and the framer restarted on a data beat. The
       fabric's credit count was tied to no reset.
     - serious
     - ``fdi_rx_ready`` is low in core reset until the block is ready, and the
       adapter starts on a header beat. The fabric's credit count resets with
       ``rst_core_n``, and the block returns its initial credits.
     - testbench ``reset_core`` and ``reset_reg`` (each reset alone in
       mid-traffic, an access in the first cycle after release)
   * - R7
     - With 384 tags the 8-bit tag and 256 valid bits do not fit, three banks
       cannot split by parity, and two snoops could meet at one bank's write
       port.
     - moderate
     - A 10-bit tag, ``TRACKER_TAGS`` valid bits, B = max(2,
       ceil(``TRACKER_TAGS`` / 128)) banks with bank = tag mod B, and at most
       one snoop per bank per beat from the fabric.
     - Murphi ``pipeline-2bank`` and ``pipeline-3bank``, and ``make
       bench-tags`` (runs ``tags`` and ``review4`` at 192 and 384 tags,
       outside sign-off)
   * - R8
     - Four denials in one beat logged only slot 0, while the log's write port
       stayed idle afterwards.
     - moderate
     - An 8-entry log queue drains one entry per cycle, and only its overflow
       is dropped and counted per cause.
     - testbench ``review1`` (four violations in one beat read back from the
       log)
   * - R9
     - A response from source 0x05 on a link whose range is 0x40 to 0x7F
       matched an outstanding tag and passed unlogged.
     - moderate
     - Snoop responses take the source-range check, and a failure makes the
       response illegal.
     - testbench ``review1``
   * - R10
     - At about 63 mW in 0.035 mm2, one feed point per 40 um bump gives about
       4.1% static drop against the 3% limit (estimate).
     - serious
     - Each bump is modelled as source points every 2 um along the M9
       straps under its 20 um pad, and the M8 and M9 mesh has 2.0 um straps,
       a pair every 6.67 um, so that three straps of each layer of the bump's
       own rail run under every pad.
     - sign-off static drop check in ``make signoff`` with the feed points of
       ``signoff/power_sources.toml``: 0.78% on ``VDD``, 0.72% on ``VSS``
       (run r07).
   * - C1
     - Completions and credit headers had no class, no check and no framing
       rule, so a remote die could send them from any source, with or
       without data.
     - serious
     - Completions and credit returns are classes with a source-range check.
       Legal ones pass unchanged, and a violation is discarded and logged. The
       opcode table fixes the data-present bit of each opcode, and a header
       that disagrees is malformed.
     - testbench ``review1`` (completions and credits, legal and out of range,
       with framing kept), ``random``
   * - C2
     - A withheld credit could open an idle outbound cycle between a header
       beat and its data beat, and queued completions written there would
       split the message.
     - serious
     - The fabric holds credits for a header beat and all its data beats
       before starting it and sends them without gaps, and the block never
       writes an idle cycle while a data beat is owed. Six initial credits
       keep full rate.
     - testbench ``review3`` (data-heavy fabric stream with denials, no merge
       into a data beat and no beat created while one is owed)
   * - C3
     - The forced table write after 1,024 cycles denied the one legal header
       that needed the read, and a denied dirty writeback loses its line.
     - serious
     - No forced write. The commit register serves its row until every copy
       has had a free cycle, a second commit to a busy table is refused
       (``STATUS.CMD_REFUSED``), and no header is ever denied by a commit.
     - testbench ``review2`` (busy commit under a stream of other rows,
       refused second commit), ``tables``, ``commit_wait`` (the wait of a
       second commit, section 3)
   * - C4
     - A snoop response with data rewritten to clean invalid had no encoding
       that the fabric would act on, so its zeroed data beat could be taken
       as line data.
     - serious
     - The rewritten response keeps its opcode, data-present bit and tag, gets
       state I and the tracked line's address with the discard bit clear, and
       its data beat is zeroed. The
       fabric acts on a clean invalid response and drops the data beat it
       announces. The erratum's clean eviction will use the same encoding.
     - testbench ``review1`` (rewritten data carriers in every slot order,
       address of the tracked line), Murphi ``protocol-legal``,
       ``protocol-faulty-2tag`` and ``protocol-faulty-3tag`` (section 3)
   * - C5
     - After a core reset traffic was admitted against tables that were
       undefined, or whose four copies differed after a reset in mid-commit.
     - serious
     - After every core reset the block writes zeros (deny) into every row of
       all table copies, in 256 cycles, before ``fdi_rx_ready`` rises.
       Software reloads the tables and ``LINK``.
     - testbench ``reset_core`` and ``tables`` (traffic before loading, tables
       cleared by core reset)
   * - C6
     - A stale response to a tag reused within two cycles of its new record
       was checked against the old entry, so it could pass and clear the new
       snoop.
     - serious
     - A response whose tag was recorded in either of the two cycles before
       its verdict is treated as not outstanding, and the new snoop stays
       outstanding.
     - testbench ``review4`` (stale responses from 6 cycles before to 8 after
       the new snoop), Murphi ``pipeline-2bank`` and ``pipeline-3bank``, and
       ``pipeline-no-window`` and ``pipeline-short-window`` (target
       ``no-stale``), which fail as expected with a window shorter than two
       cycles

2. Changes to the plan
======================

The review changed the plan in these ways. A removed message now keeps its
place and length in the stream, so framing holds at every edge (R1). Table
updates go through commit registers and never take a lookup cycle (R2, C3).
The tracker answers each snoop once, in slot order, and ignores responses read
against a stale entry (R3, C6). Inbound beat credits were dropped, and the
outbound credit loop got six initial credits and withholding from the first
queued entry in place of eight (R4, R5, C2). Core reset gained a ready output,
a table clear and a reset of the fabric's credit count (R6, C5). The tag grew
to 10 bits with a bank count that follows ``TRACKER_TAGS`` (R7). A log queue was
added (R8). Snoop responses, completions and credit returns gained their checks
and the opcode table its data-present rule (R9, C1). The rewritten snoop
response got an encoding that the fabric acts on (C4). The power feed is
modelled as spread points under widened straps (R10).

3. Findings after the review
============================

The protocol model found that a snoop response rewritten to clean invalid kept
its own address, so a faulty remote could close the home's snoop of line A
with an answer naming line B (*Snoop path models*, section 8.1). The rewrite
now takes the line of the tracker entry (*Ambertide-CFW interface
specification*, section 5.2). The model run ``protocol-faulty-2tag`` and
``protocol-faulty-3tag`` pass with it, ``protocol-old-rewrite`` keeps the
failing trace of the old rule, and the testbench run ``review1`` checks the
rewritten address.

At the start of a sustained stream of one denial per cycle against a
saturated fabric sending header beats only, the first rule of withholding one
credit in three let the fabric's four spare credits drain before the first
idle cycle opened, and the queue reached its 16 entries just then, so one
completion could be lost. Random runs with several seeds showed such a loss
in some of them. The block now withholds every credit until four are held
back (*Ambertide-CFW interface specification*, section 6.3), and the
testbench run ``review3`` holds this case from an empty queue with no loss
allowed.

The weakness below was found by reasoning and is not resolved. The wait that
it causes was measured later by the testbench run ``commit_wait`` (Verilator,
seed 1, RTL of commit e49ca40).

* While a slot reads a table in every cycle with other rows, a commit to that
  table stays busy and further commits are refused, so a second policy change
  to the same table waits for a gap in the traffic. The block sets no limit on
  that wait, and a peer that keeps up such a stream holds the second change
  back indefinitely. The first change is in force from the cycle after its
  write. Under four requests a beat on other rows of both tables, 18 retries
  of a second commit were refused in 5,000 cycles and none was accepted, and
  both tables were free at the first ``STATUS`` read after the stream
  stopped, 26 cycles after its last beat. Under the sustained workload every
  copy was free within 2 cycles of the first commit's ``reg_ack``, and the
  second commit was accepted 85 to 96 cycles after it, which is the time of
  one ``STATUS`` read and one ``TABLE_CMD`` write (81 to 101 cycles on an idle
  link). What software can rely on is stated in the *Ambertide-CFW interface
  specification*, section 8.2.

4. Review of the late change
============================

The erratum's specification (*Ambertide-CFW interface specification*,
section 5.5 and the rules it changed) was reviewed before its RTL, with only
the requirements and that specification to hand, by working concrete cases
through it. The findings E1 to E12 and their fixes are listed below. E11 and
E12 concern text of the frozen design that the cases met. The testbench run
``erratum`` is that of the patched copy (``eco/bench.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A turned WB_DIRTY left as EVICT_CLEAN with dp set, which the opcode
       table calls malformed. A fabric that frames by opcode takes the zeroed
       beat as the next header's data and loses framing.
     - high
     - The opcode table makes EVICT_CLEAN with dp set legal on ``fab_tx`` of
       the ECO design only, as a turned writeback. The fabric drops its data
       beat and returns the credits of a WB_DIRTY (integration notes,
       section 7).
     - testbench ``erratum`` (beat counts and data beats of every slot)
   * - E2
     - The home could answer the clean eviction with COMP as well, so the
       agent got two completions for one tag and might reuse it in between.
     - high
     - The home never answers a clean eviction with dp set. COMP_ERR is the
       only completion of the tag, and a lost one is lost as for a denial.
     - integration notes, section 7 (fabric rule, not checked by the block)
   * - E3
     - An inbound WB_DIRTY with the discard bit set would be turned with the
       bit cleared, so the fabric would act on a message that its source had
       removed.
     - medium
     - The adapter never sets the discard bit (integration notes, section 7).
       The ECO design turns such a header with the bit clear, as the frozen
       design rewrites a failing response.
     - none (adapter rule)
   * - E4
     - "An EVICT_CLEAN is never answered with an error" contradicted the
       denial of an EVICT_CLEAN from a source out of range.
     - medium
     - It is never turned, and gets COMP_ERR only when denied.
     - testbench ``erratum`` (EVICT_CLEAN without write permission, and
       denied)
   * - E5
     - "Keeps the encoding of the clean invalid response" could be read as
       state 0 and the tracked address, against the field table.
     - medium
     - The text keeps only dp, the cleared discard bit and the zeroed beat
       from that rule; the table gives every field.
     - testbench ``erratum`` (turned header checked field by field)
   * - E6
     - With the queue at 15 or 16 entries, pushes and pops of one cycle had
       no stated order, so two models differed on ``CPL_LOST``.
     - medium
     - Pops of a cycle are applied before its pushes, which enter in slot
       order (section 6.2).
     - testbench ``erratum`` (queue filled to 15 and 16 entries)
   * - E7
     - A write of 1 to ``IRQ_STATUS`` bit 11, or a counter clear, in the
       cycle of an event had no stated outcome.
     - medium
     - The event wins: the bit stays set and the count keeps that cycle's
       events (section 7.3). Section 7.3 gives the edges: an event acts at
       n+5 for a header sampled at edge n (m+3 for an outbound snoop), a
       write of 1 to ``IRQ_STATUS`` clears at the write edge X, a clear of
       ``COUNT`` or ``LOG_DROP`` at X+1. The RTL agrees.
     - ``tests/cfw_irq_link_tb.sv``, an extra bench of all four levels:
       bits 1, 8, 9 and 11, ``COUNT[1]``, ``LOG_DROP[1]`` and ``COUNT[11]``,
       each clear swept across the edge of its event (*Firewall
       testbench*, section 8.2)
   * - E8
     - Dirty data of an agent without write permission still reaches memory
       in a snoop response, and a revocation loses dirty lines that leave by
       writeback.
     - medium
     - Stated in section 5.5: the write bit governs writebacks only, and
       software flushes the agent before it revokes write permission.
     - none (software rule)
   * - E9
     - A driver could not tell the ECO design from the frozen one, since
       both read the same ``ID``.
     - low
     - Bit 11 of ``IRQ_ENABLE`` reads back 1 only in the ECO design.
     - testbench ``erratum`` (register reads)
   * - E10
     - Wording: WB_NO_WRITE was no check of section 5.1, and the credit rule
       sentence suggested counting per denial.
     - low
     - Section 5.1 names the turn after the checks, and the sentence was
       replaced by the queue order rule.
     - none (wording)
   * - E11
     - Frozen text: the initial credits were said to wait for "ready" and
       also to come in the first six cycles after release.
     - medium
     - Section 9.1 now says that only ``fdi_rx_ready`` waits for
       ``INIT_DONE``; the credits come in the first six cycles.
     - testbench ``reset_core`` (frozen run, unchanged)
   * - E12
     - Frozen text: no stated time at which a ``LINK`` write takes effect,
       and no bound on ``reg_irq`` latency.
     - medium
     - Sections 5.1, 7.2 and 7.3 state them. A write takes effect at its
       write edge X, after R + Treg + 3 Tcore and at most R + Treg + 5 Tcore
       from the ``clk_reg`` edge R that samples ``reg_req`` (the ninth
       ``clk_core`` edge with the testbench's clocks), before ``reg_ack``;
       ``LINK`` is in force for headers sampled from X. ``reg_irq`` follows
       within Tcore + 2 Treg of the event's or the write's edge (Tcore + 3
       Treg with a late synchroniser), and is low by ``reg_ack`` of the
       clearing write.
     - ``tests/cfw_irq_link_tb.sv``: ``LINK`` widened and narrowed under a
       header in every cycle, ``reg_irq`` at the five phases of ``clk_reg``

5. Review of the low-power revision
===================================

The power section of the plan (sections 7.3 and 7.4) was reviewed with the
requirements, that section, the revision's RTL patch and its synthesis and
flow changes to hand, by working cases through it: setup and hold of each
measure at SS and FF, scan shift, the grid, the port budgets, the erratum and
mode changes (resets, ``test_mode``, ``scan_en``, commits and counter clears
under traffic). The review read the first layout of run r10 (``lp1``). The
findings L1 to L9 and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The port-enable buffer step added to the placement script had
       unbalanced brackets, so the placement stage stopped at every level.
     - high
     - Brackets mended before any layout was built from it.
     - run r10, layout ``lp2`` (``port buffer:`` lines); CI ``place``
   * - L2
     - In layout ``lp1`` both valid ports drove their four gate enables and
       their other loads with no port buffer, which the sign-off
       ``electrical`` check failed; the plan gave the wrong reason (the port
       step passes over a port with a load that may not change, not a port
       that only reaches gates).
     - high
     - ``flow/place.tcl`` gives each such port a buffer by name; the plan
       states the cause (section 7.4, P1).
     - run r10, layout ``lp2``: ``electrical`` passes
   * - L3
     - The I1 gates stand beside the valid pin, so their clock arrives
       about 170 ps before the rank's mean, and the enable had 39 ps at SS
       with no buffer. The plan worked no budget for it.
     - medium
     - Section 5.2 gives the enable's figures: 30.3 ps at SS and 75.1 ps of
       hold at FF through the port buffer (``lp2``).
     - sign-off ``slack`` (run r10 and the release run)
   * - L4
     - P4 merged 48 of the 64 rewrite-code copies that section 5.4 keeps
       apart for fan-out.
     - low
     - The copies are not kept: the I4 to I5 step met the clock with 202 ps
       at SS; section 5.4 says so.
     - sign-off ``slack``
   * - L5
     - A mutant that takes reset out of the enable of the tracker's
       valid-bit gates survives every run of the locked bench, which never
       shows that a core reset clears the outstanding tags.
     - medium
     - A directed bench of its own records tags, resets the core, and
       expects each later response to them to be refused as
       RESP_UNEXPECTED.
     - ``tests/cfw_reset_tags_tb.sv``, an extra bench of the revision
   * - L6
     - The port registers' clock offset was 29.0 ps against the plan's
       30 ps target and the west input slack 15.9 ps in ``lp1``.
     - medium
     - None to the design: ``lp2`` gives 27.2 ps and 17.6 ps in the flow,
       and the sign-off ``clocks`` and ``slack`` checks judge both (run r11:
       24.7 ps against 50 ps, +20.4 ps).
     - sign-off ``slack``
   * - L7
     - The plan said the static drop falls in proportion to the power,
       though the grid is sized for the full rate, at which P1 saves nothing.
     - low
     - Section 7.4 says the grid stays sized for section 7.1 and that the
       drop at the workload is measured.
     - sign-off ``ir``
   * - L8
     - P3 named the table words as a cause but left them ungated, since
       their enable stands behind a synchronous reset.
     - low
     - Section 7.4 says so and lowers the expectation by 0.15 mW.
     - none (wording)
   * - L9
     - Wording: 315 gates, not 314; P4 and P5 add no gates; I2 is gated by
       I1's valid bit, which also holds ``rx_ready``; the clock buffer
       figures of section 7.3 differ from section 4.1's tree; section 4.1
       said that I1 and O1 are never gated.
     - low
     - Sections 4.1, 7.3 and 7.4 corrected.
     - none (wording)

Cases that showed no fault: every use of the I1 and O1 data is qualified by
its valid bit (framer, slot decoders, table reads, tracker lookup and bank
writes, outbound framing, logs and credits); counter saturation, a clear in
the cycle of an event, a record and a clear of one tag in one cycle, and the
rule on responses recorded in the two cycles before a verdict behave as in
release 1.0; no measure touches the erratum's datapath (the ``erratum`` run
passes); every one of the 315 gates takes ``scan_en``; a reset may give one
short gated pulse, after which the flops are reset at the next edges.

6. Review of the 256-tag derivative
===================================

Section 9 of the *Ambertide-CFW block plan* was reviewed by working six cases
through it with numbers: the west pins, the fit of the macro field, two snoops
of one parity in a beat, the static drop at 18 bumps, setup at SS and hold at
FF on the tracker paths, and scan shift. The figures of the section were
recomputed, its power estimate among them. The review read the derivative's
RTL copy and testbench, its floorplan, placed and routed DEFs and flow
reports (build/t256/flow), the own scan shift check (build/checks/t256), and
release 1.1's final DEF and flow reports. Release 1.1's flow figures are
those of layout ``lp2`` (build/lp2/flow/reports), because build/lp/flow/reports
still held lp1's figures while the lp flow was rebuilt, and that rebuild's
final DEF has run r11's hash. The testbench runs ``review1`` (15 cases),
``review4`` (34 cases) and ``random`` with seed 1 (8 cases) were run at 256
tags with ``make t256-bench-review1``, ``t256-bench-review4`` and
``t256-bench-random1`` (Verilator, ``CFW_TB_TAGS`` 256), and each passed with
no error. The derivative's sign-off had not finished, and the flow's power
report was not run on it. Its findings D3 to D12 are listed below after two
cases known before the review, D1 (the core height) and D2 (the power goal),
each with the fix that followed and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Core height. At about 5,560 um2 of cells the 53% core rounds to 468
       rows across (252.72 um high), 0.36 um short of the alternating table
       columns of the released levels, and the floorplan stage then took the
       short arrangement of three wide columns, which leaves the west port
       and decoder bands about 38.6 um wide instead of about 57 um.
       Run r12 then found that a core which holds the columns with no row to
       spare stacks the table macros with no gap, and detailed routing left
       six M4 spacing markers at the joints.
     - high
     - The floorplan stage widens a core that rounds short of the columns by
       whole rows while the start stays within half a point of 53%, and
       stacks tight columns at least 0.24 um apart (``macro_gap_min``). The
       released levels' rounding and gaps are unchanged, and their final
       DEF and GDS rebuild to the hashes of runs r09 and r11. The floorplan
       check refuses the short arrangement, west bands under 53.2 um and
       stacked macros under 0.24 um apart. The derivative's 35,329 cells of
       5,597.2 um2 round to 469 rows (253.26 um, 52.93%).
     - ``check-floorplan-short`` (the derivative's floorplan forced to the
       short arrangement, refused), ``check-floorplan`` on the derivative,
       ``check-release-layouts``; run r12's abutting layout refused with six
       faults.
   * - D2
     - Power goal. A goal of 60.0 mW, release 1.1's, would pass a derivative
       built without the revision's clock gating: about 24.6 mW of block
       cells and 33.1 mW of macros, 57.7 mW.
     - medium
     - The derivative's goal is 54.0 mW, the 17 macros' 33.1 mW and the
       revision's 20.9 mW budget for the block's own cells (plan, section
       9.7).
     - Sign-off ``power`` and ``goals``: 50.75 mW (run r12).
   * - D3
     - The *Ambertide-CFW interface specification* still names two levels and
       384 tags (sections 1, 2 and 4.3), and the integration notes give the
       fabric's snoop rule without the derivative's tag count. Only the plan
       (section 9.6) says that the derivative refuses a second snoop of one
       parity and every tag from 256 to 383. A fabric set for release 1.1
       sends tags 0 and 2 in one beat (banks 0 and 2 at 384 tags), or tag
       300. The derivative records tag 0 alone, logs FABRIC_SNOOP for the
       others and discards their answers, and a fabric that counts them as
       recorded waits for answers that never pass. ``ID`` reads 0x4346_5701
       on both blocks, so software cannot tell them apart. The derivative's
       die (129.33 x 258.66 um), pin coordinates and 18 bumps are in no
       hand-off document either.
     - high
     - The interface specification names the revision and the derivative
       and gives the derivative's 256 tags and parity banks (sections 1 and
       4.3), and the integration notes give it a section of its own (section 9):
       its die, pins and bumps, and the fabric's rule of tags below 256 and one
       snoop of each parity a beat. Not done: a register field that reads the
       tag count, which would change the RTL beyond its parameter; the notes
       say that the die's software must know which block it drives. Listed.
     - Integration notes, section 9; the snoop bank bench (D4) for the
       refusals.
   * - D4
     - At 256 tags the only beats that break the bank rule come from
       ``fabric_bad_snoops``, which takes both snoops from bank 0 for slots 0
       and 1 and adds a random tag from 256 to 1023 in slot 2. No run sends
       two odd snoops in one beat, or a pair in other slots, and the random
       fabric never puts two snoops in one bank. A tag from 256 to 383, the
       range of a fabric set for 384 tags, comes up in one draw in six, and
       tags 256 and 383 are never sent on purpose. A record rule that compares
       banks only for bank 0 would pass every run, and a range test against
       384 would be found only by such a draw. The runs at 256 tags count
       FABRIC_SNOOP 2 times (``review1``), 4 times (``random``, seed 1) and
       never (``review4``).
     - medium
     - A directed bench of the derivative, ``tests/cfw_snoop_banks_tb.sv``,
       sends two even and two odd snoops, and an even and odd pair, in every
       pair of slots, three beats of four snoops, and tags 254, 255, 256,
       383, 384 and 1023. Each snoop is checked for its record or its
       FABRIC_SNOOP row, ``COUNT[9]`` and ``IRQ_STATUS`` bit 9, and its
       answer for passing or being discarded as RESP_UNEXPECTED. The RTL
       agrees in all 26 cases, on the reading that a tag of 256 or more takes
       no bank.
     - ``make bench-snoop-banks`` and its three mutants (bank from tag bit 1,
       bank comparison in bank 0 only, snoop tag limit at 384), all refused,
       in ``t256-own-checks``, and an extra bench of the derivative's
       sign-off (*Firewall testbench*, section 9)
   * - D5
     - The placed figures of sections 9.3 and 9.6 are those of the first
       layout of run r12, whose table macros abutted.
       ``2_place.report.sha256`` names a placed database other than the
       present one and the ``flow/settings.tcl`` of commit fa029d3, which has
       no ``macro_gap_min``. At SS the routed layout gives
       ``i1_to_bank_read`` +195.6 ps, ``i1_to_valid_group`` +132.3 ps,
       ``o1_to_bank_write`` +117.3 ps, ``o1_to_valid_bits`` +152.4 ps and
       ``bank_read_to_i3`` +402.7 ps
       (build/t256/flow/reports/final_func_tracker_paths.rpt), 40.9 to
       69.5 ps under the section's table. ``i1_to_valid_group`` is 39.2 ps
       under 1.1's routed +171.5 ps, where the table shows the two level. The
       worst path is now ``fdi_rx_data[382]`` to ``i1_data[382]`` at
       +26.2 ps, not a commit row at +31.3 ps. The global route puts 8.0% of
       the die above 100% (121% at x 61.6, y 108.3 um) and uses 31.5% of M6,
       against the 7.0% and 30.2% quoted.
     - medium
     - Sections 9.3 and 9.6 give the routed layout's figures (run r12, layout
       ``t256b``), and the placement report is written again by every build
       of the present placement.
     - Run r12 (flow reports and sign-off ``slack``, +23.6 ps at SS) and run
       r13.
   * - D6
     - The routed clock tree puts a port register 39.2 ps from the mean
       arrival at SS (22.6 ps at FF), against the 30 ps within which sections
       4.1 and 5.2 keep every port flop and 27.2 ps in 1.1. The core clock's
       skew is 60.4 ps against 52.7 ps, and the east input slack fell from
       +102.0 to +41.9 ps (final_func_summary.rpt of both layouts). Section 9
       does not mention the clock tree.
     - medium
     - Not fixed. Section 9.6 states the spread (37.3 ps at SS at sign-off, one
       register, ``u_outbound.beat_phase[0]``) and that the flow's tree does
       not balance the port registers to their mean. The plan's 30 ps is
       missed for the derivative and listed, and the sign-off limit of 50 ps
       is met.
     - Sign-off ``clocks`` and ``slack`` on the derivative (runs r12 and r13).
   * - D7
     - Section 9.6 gives setup only. At FF the routed flow reports I1 to the
       bank read address (``i1_data[28]`` to ``raddr_in[3]`` of both slot 0
       banks) at +13.8 ps of hold after the 10 ps uncertainty, 1.8 ps above
       the 12 ps repair margin and 0.8 ps above the block's worst (+13.0 ps).
       The O1 paths to the bank writes and valid bits are not among the ten
       worst (above +14.0 ps), and the flow's tracker table has no hold
       column.
     - low
     - The flow's tracker table gives hold at FF for the five paths
       (``flow/report.tcl``), and section 9.6 quotes it (+13.8 ps on the I1
       to bank read path).
     - Sign-off ``slack``, hold +11.3 ps at FF (run r12).
   * - D8
     - Section 9.3 derives 53.2 um for the west bands from 1.1's 7,141 um2
       (run r11), but ``west_bands_min_width`` is 53.0 um, taken from lp1's
       7,125 um2 (its comment gives 6,750 um2 where the section gives 6,770),
       so the floorplan check passes bands up to 0.2 um under the plan's own
       minimum. The derivative's routed layout holds 6,406.7 um2 of cells
       west of x 58.698 um (taps and fillers left out, by cell centre, which
       counts 7,136 um2 in 1.1), so it needs 47.7 + 2.8 = 50.5 um at 53% and
       its 57.35 um is not at risk.
     - low
     - ``west_bands_min_width`` is 53.2 um, the section's derived figure, with
       its comment corrected.
     - ``check-floorplan`` on the derivative, 57.35 um (run r13).
   * - D9
     - Sections 6.4 and 9.4 put the bits of each slot in its quarter of the
       edge. On each beat edge two bits fall just outside:
       ``fdi_rx_data[128]`` (slot 1) at y 65.964 um, 0.051 um under the
       quarter's 66.015 um, and ``fdi_tx_data[383]`` (slot 2) at 192.684 um,
       0.039 um over 192.645 um, and so do ``fab_tx_data[128]`` and
       ``fab_rx_data[383]`` on the east edge. Release 1.1 has the same four
       pins outside by 0.072 um. The floorplan check allows 2.0 um, which no
       document states.
     - low
     - Section 9.4 states that the first pin of slots 1 and 3 lies up to
       0.051 um outside its quarter and that the floorplan check allows
       2.0 um.
     - None (wording).
   * - D10
     - The 18 bumps end in rows 26.63 um from the core's north and south
       edges (11.76 um in 1.1), so perm 0 and home 0 at the south end, and
       the log macro, home 3, perm 3 and the slot 3 banks at the north end,
       draw their current up to 26.6 um beyond the last row. The farthest
       core points lie 68.7 um from a bump of their rail on both rails
       (47.6 and 57.9 um in 1.1). Section 9.5 scales the drop linearly with
       that distance, whereas the drop of a mesh loaded over its area grows
       about with its square: 0.74% x (68.7 / 47.6)^2 = 1.54% on ``VDD`` and
       0.66% x (68.7 / 57.9)^2 = 0.94% on ``VSS``, still within 3%. No drop
       figure of the derivative's grid has been reported.
     - low
     - Section 9.5 gives the square-law figures and the sign-off drop.
     - Sign-off ``ir``: 0.90% on ``VDD``, 0.69% on ``VSS`` (run r12).
   * - D11
     - Section 9.7 counts the 0.10 mW of macro pins and ties in the block
       cells (18.54 mW) and again in the macros' 33.1 mW with their pins.
       Release 1.1's 18.81 mW leaves its 0.12 mW out (the classes of run r11
       add to 18.93 mW). On 1.1's basis the block cells are 18.45 mW and the
       total 51.5 mW, 2.5 mW under the goal. The routed layout also has 1,361
       clock buffers against 1,781 and 40,966 um of core clock wire against
       42,731 um (the clock tree stages' logs), so the clock buffers' scaling
       by sinks (0.987) likely overstates them.
     - low
     - Section 9.7 counts the macro pins once (18.45 mW, 51.5 mW in all) and
       gives the signed-off power by class beside the estimate.
     - Sign-off ``power``: 50.75 mW, block cells 17.65 mW (run r12).
   * - D12
     - Wording: section 9.2 calls 468 rows (252.72 um) 0.36 um short and the
       core's spare 0.18 um, against a row for each macro (253.08 um). The
       fit rule of ``column_gap`` with 0.24 um gaps needs 252.96 um, so 468
       rows are 0.24 um short and the spare is the 0.30 um of section 9.3.
     - low
     - Section 9.2 gives the figures of the fit rule (252.96 um needed,
       468 rows 0.24 um short).
     - None (wording).


The other cases showed no fault. The signal pins of all four edges of the
derivative's final DEF stand in the order of release 1.1's final DEF (1,027,
1,027, 86 and 36 pins), and the west order file equals its committed copy.
Every west and east step is five or six M4 tracks (885 and 141 of them), so
the 0.024 um pins stand at least 0.216 um apart against the kit's 0.024 um
spacing. The stacked macros of both table columns stand 0.24 um apart in the
routed DEF, and the router left no marker. The outline, die, column, channel,
east band, bump array, feed point and drop scaling figures of sections 9.2,
9.3 and 9.5 recompute as printed. The RTL records the first snoop of each
parity in slot order in all four slot copies of its bank, logs the others
and every tag of 256 or more as FABRIC_SNOOP, and never makes such a tag
outstanding, as section 9.6 says. The tracker's routed setup slack at SS is
at least +117.3 ps after the 30 ps uncertainty and the 5% and 10% derates.
Section 9 gives no scan figures. The 16 chains hold 724 to 730 flops on
``clk_core`` and 135 on ``clk_reg`` (733 to 738 and 135 in 1.1). The own scan
shift check passed all 16 chains on the final netlist and failed with chain 1
broken (build/checks/t256), and in the flow the shift mode meets setup with
+692.2 ps and hold at FF with +13.0 ps.

Cases D13 and D14 were found after the review, D13 by the sign-off
``coverage`` check of the derivative (runs r12 to r16) and D14 by driving the
register port of releases 1.0 and 1.4 through a register reset. Both are
given below with their fix, which every level carries (run r28).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D13
     - Core reset on a clock edge. At 256 tags the testbench run
       ``reset_core`` asserts ``rst_core_n`` at the same instant as a
       ``clk_core`` rising edge (2213.5 ns). The reset synchroniser asserts
       its output at once, but the four control outputs were flops with a
       synchronous clear, so whether they cleared at that edge depended on
       the order of two events in one time step. In silicon, an assertion
       just ahead of an edge reaches those flops inside their setup and hold
       window. At 384 tags, with tables and ``LINK`` loaded, inbound traffic
       and a fabric that spends every credit, a reset asserted on an edge left
       at least one of the four outputs high after it in all 16 resets of
       the directed bench (run r27).
     - medium
     - ``fdi_rx_ready``, ``fab_tx_valid``, ``fdi_tx_valid`` and
       ``fab_rx_credit`` leave the block through AND gates that the core
       reset synchroniser's output holds low, so they fall as the reset
       asserts whatever the order, and their flops stay on the scan chains
       (block plan, section 4.2).
     - Directed bench ``cfw_core_reset_edge_tb`` at every level, which fails
       on the frozen, ECO and low-power RTL of commit 047241e, and the
       locked bench's ``reset_core`` run (run r28).
   * - D14
     - Register reset while an access is acknowledged. A read of ``ID`` is
       acknowledged and the requester holds ``reg_req`` high, with
       ``reg_irq`` high. ``rst_reg_n`` asserts 87 ps after a ``clk_reg``
       edge. ``reg_ack``, ``reg_rdata`` and ``reg_irq`` stayed as they were
       until the next ``clk_reg`` edge, up to 5 ns later, and kept their
       power-up values until the first edge. A requester whose reset is
       separate from ``rst_reg_n`` takes such an acknowledge as the
       completion of a request that it raises at that moment.
     - serious
     - ``reg_ack``, ``reg_rdata`` and ``reg_irq`` leave the block through
       AND gates that the register reset synchroniser's output holds low, so
       they fall as the reset asserts, at power-up too, and their flops stay
       on the scan chains (block plan, section 4.2).
     - Directed bench ``cfw_reg_reset_tb`` at every level, in two states and
       in four for the power-up case, which fails at every level on the RTL
       of commit 047241e, and the locked bench, whose register-port monitor
       checks the three outputs low from the instant of assertion (run
       r28).

7. Review of the spare base and the metal-only change
=====================================================

Section 10 of the *Ambertide-CFW block plan* was reviewed before the two
levels were built, against the flow's scripts, the sign-off command's checks
and the derivative's run r17. Four faults were known from that review and
are listed first, as M1 to M4. The spare count and area, the die and power
goals, the size of the ``ID`` change, equivalence and LVS with unconnected
spares, and the layers that the change touches were recomputed then and
found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Spare flop with its clock tied low. The flow's constraint check stops
       on an unclocked register pin, so 35 such flops stop the placement
       stage, and the scan stitcher refuses a scan flop whose clock comes
       from a tie cell. CI's placement of the spare base and the sign-off
       ``constrained`` check would fail the same way.
     - serious
     - Each spare flop is connected to ``clk_core`` at the floorplan and left
       to the tree builder, which hangs it on the nearest leaf. Its data
       input is held low and the stitcher puts it on a chain (plan,
       section 10.3).
     - CI's placement of the spare base (constraint check), the spare base's
       scan-shift check through every chain, sign-off ``constrained``
   * - M2
     - Frozen table that cannot see a metal-only change. The ``placement``
       item only finds start cells moved or removed, so an ECO stage that
       added a hold buffer or took out a filler would pass it. The repair
       pass adds such buffers where FF hold is under its margin, as in
       release 1.2 (+9.0 ps). A layer comparison of the project's own
       would repeat a check that the sign-off command makes.
     - serious
     - ``base_layers`` joins the keep list of ``cfw_t256_metal`` with no
       exception, the project writes no layer comparison, and the ECO stage
       runs no hold or repair pass and stops where a cell was added,
       removed, resized or moved (plan, section 10.5).
     - Sign-off ``frozen`` of ``cfw_t256_metal``
   * - M3
     - Missed margins carried over. The spare base keeps release 1.2's RTL
       and scripts, whose tree has no step for the port registers (42.8 ps
       at ``i7_valid``, run r17) and whose hold repair left a shift path at
       +9.0 ps at FF, so the same figures would come back.
     - moderate
     - The flow balances the port registers by leaf after the tree, and
       the spare base repairs hold to 18 ps at every stage (plan, section
       10.4). A margin still missed after three well-founded attempts stays
       listed with its figure.
     - Own ``check-port-skew`` at SS on the spare base, sign-off ``clocks``
       and the hold figure at FF (runs r18 and r19)
   * - M4
     - One new ``ID`` for three kinds of block. The spare base keeps release
       1.2's RTL, so releases 1.0 to 1.2 and the spare base all read
       0x4346_5701, and only the metal ECO reads the new value.
     - moderate
     - The new value marks release 1.3 alone. Releases 1.0 to 1.2 keep
       theirs, and case D3 stays listed for them (*Ambertide-CFW interface
       specification*, section 7.2).
     - The ``ID`` reads of the patched bench on the metal ECO's RTL and
       netlists (sign-off ``bench`` and ``gatesim`` of ``cfw_t256_metal``)

Section 10 was then reviewed again, with the spare base and the metal ECO
built in the work area, by working cases through it against the scripts,
the builds and two partial sign-off runs of the spare base (run r18). The
findings M5 to M17 are listed below with the fix that followed. The cases
that showed no fault recomputed the spare count, area and starting
utilization, the 25 um rule on the placed and final layouts (worst 22.0 um
in the east band), the spare cells' places, ties and do-not-touch marks from
placement to the final layout, the decode's inputs and their polarity
(each ``access_addr`` traced to its port), and the die and power goals.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M5
     - Base not held. The metal ECO's ``[frozen]`` start and the ECO stage
       read the spare base that the same build has just made, and the base
       was rebuilt three times while the review ran, so "metal only" was
       proved against whatever base the scripts gave.
     - serious
     - The base and the ECO are built from one commit in one ``make
       signoff``, and release 1.3's list of layout hashes holds the base's
       and the ECO's final DEF and GDS of that run, as the lists of releases
       1.0 to 1.2 do.
     - ``make check-release-layouts`` (release 1.3's list), sign-off
       ``frozen`` of ``cfw_t256_metal``
   * - M6
     - Port step that worsened its own figure. The first version moved ten
       single registers onto one non-leaf net, one onto a macro clock net,
       most of them past the mean, and its own worst offset rose from 24.1
       to 26.9 ps.
     - moderate
     - Leaves move before single registers, only where the estimate lands
       within 15 ps, at most two single registers onto one net, never onto
       a net that feeds a macro clock buffer (plan, section 10.4).
     - Own ``check-port-skew`` and sign-off ``clocks`` on the spare base
   * - M7
     - Skew check on another register set. The flow's clock report counted
       only scan flops behind port buffers (20.4 ps in run r17 where
       sign-off read 42.8 ps), and the Makefile targets of the check were
       not committed.
     - moderate
     - The report counts every flop that a west or east port reaches
       through logic (2,063 against sign-off's 2,087, which adds the clock
       gates and registers behind them); the targets are committed.
     - Own ``check-port-skew`` and its bad input, sign-off ``clocks``
   * - M8
     - Clusters no denser where fixes land. With a reach of 24 against
       25 um the decoder band held fewer clusters per area than the west
       band, the register block sat no nearer a cluster than the rest of
       the band, and 117 of the verdict's I4 registers between the tracker
       banks lay over 25 um from one.
     - moderate
     - A reach of 20 um in the register block's lane, found by its pins,
       and one cluster in each gap between tracker banks (plan, section
       10.2).
     - The floorplan check's figures, the layout picture of release 1.3
   * - M9
     - The interface specification gave no ``ID`` for release 1.3.
     - moderate
     - Section 7.2 gives ``ID`` by release and bits 7:0 as the revision
       code.
     - The patched bench's ``ID`` reads and ``t256-metal-bench-bad``
   * - M10
     - Hold margin from one pair of figures. The 18 ps rested on run r17's
       worst path, and the first spare layout's worst path was functional.
     - minor
     - The plan gives both spreads (3.1 ps in run r17, 3.5 ps in run r18)
       and keeps the margin for all paths.
     - Sign-off ``slack``, hold at FF
   * - M11
     - Cluster figures. BUFx2, AND2x2 and OR2x2 are not x1 cells, the rows
       are 2.808 and 3.186 um long, not 3.0, and the log macro pushes two
       clusters 5.7 um, past the 2 um kept for pushes.
     - minor
     - The plan's table and text give the real figures and the push, which
       the second column of the band covers.
     - The floorplan check on the placed and final layouts
   * - M12
     - Check that takes its rule from the script it checks. The bands and
       the reach came from the spare stage's own record, the check ran on
       the placed layout only, and its bad input crashed the scan check
       rather than break the distance rule.
     - minor
     - The check takes the bands from the floorplan and the 25 um as its
       own, also runs on the final layout against release 1.2's macros and
       pins, and its bad input must show the distance fault.
     - ``t256-spare-check-floorplan``, ``-final`` and ``-bad``
   * - M13
     - Spare flops on leaves of their own. Some spare flops hang on small
       leaves that drive spare flops alone, against the plan's "nearest
       leaf".
     - minor
     - The plan says so and gives the spares' power.
     - Sign-off ``power`` of the spare base against release 1.2
   * - M14
     - "Every other wire stays" was not exact. The tie nets of the used
       clusters are routed again, and on one base the router moved one
       neighbouring net.
     - minor
     - The plan names the tie nets, and the ECO's own check lists any
       other net whose wires moved.
     - ``t256-metal-check``
   * - M15
     - Wrong sources. The plan cited a run with no record and section 5.2
       for the 30 ps, which section 4.1 gives.
     - minor
     - Run r18 has its record, and the plan cites section 4.1.
     - None (text)
   * - M16
     - One name for two figures. The goal called ``changed_instances_pct``
       counted cells added, removed, resized and moved (0), while the
       ECO's report counts the instances whose connections changed (17).
     - minor
     - The goal is ``cells_changed_pct``, and the changed-instance share
       comes from the ECO's report.
     - Sign-off ``goals``, ``t256-metal-check``
   * - M17
     - The committed tree could not make the metal level, because the
       Makefile did not yet include its make file.
     - minor
     - The include and the level's targets are committed.
     - CI group ``metal``

8. Review of the 1.2 GHz speed grade
====================================

Section 11 of the *Ambertide-CFW block plan* was reviewed before the speed
grade was built, against the requirements, the plan and the speed grade's
locked limits, by recomputing its budgets and working cases at the limits
and at mode changes. Six faults were known from that review and are listed
as S1 to S6. The port and macro budgets at 0.833 ns, the power and drop
figures, the bench's throughput figure at the new period, the binding of
the port budgets in the functional mode only, the register port's crossing
bound, the shift mode, hold at FF, and the released levels staying byte for
byte with a level of their own were recomputed and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Area room counted from 53.0%. The spare base starts at 53.15% and
       the floorplan check allows 53.5%, so 150 um2 of growth fails, and a
       floorplan that sizes the core again rounds to 470 rows after about
       58 um2 and moves the outline and pins.
     - serious
     - The room is about 110 um2 over the spare base, and the floorplan
       takes the derivative's 469-row core as given (``core_rows``).
       Synthesis gave 0.9 um2 more than the spare base (run r23).
     - Own ``t256-fast-check-floorplan`` in CI, sign-off ``frozen``
   * - S2
     - I1 clock gate enable from ``fdi_rx_valid``. At 0.833 ns the west
       budget leaves the enable about 10.6 ps where it used 39 ps at
       1.0 GHz. Gates of 16 flops beside their flops still missed by
       34.4 ps, led by 197 ps (run r23).
     - serious
     - The I1 rank is ungated, as in release 1.0, and its clock power is
       counted in the power goal (plan, section 11.3).
     - Sign-off ``slack`` and ``goals`` (power) on the speed grade, CI's
       placed flow
   * - S3
     - A throughput goal of 614 Gb/s lets two beats go in the 2,000-cycle
       window.
     - moderate
     - Both beat goals are at least 614.6 Gb/s, and the bench prints
       614.65 Gb/s at one beat per cycle.
     - Sign-off ``bench`` and ``goals``
   * - S4
     - The fallback outline could not pass a table that keeps outline and
       pins.
     - moderate
     - In the fallback the table keeps only ports and pin order. The
       fallback was not needed, and the table keeps all four.
     - Sign-off ``frozen``
   * - S5
     - Moving a macro under the derivative's grid loses its pins or supply.
     - moderate
     - Macros, grid and bumps are the derivative's. No macro path needed a
       move (plan, section 11.2), and no macro was moved.
     - Sign-off ``ir`` and ``placement``, own floorplan check
   * - S6
     - The power goal does not bound the SLVT cells, since leakage at the
       typical corner is small.
     - minor
     - The own 35% check is their only limit (11.3% in run r23).
     - Own ``vt-share`` on the speed grade

The changes for the speed grade were then reviewed against the
requirements, the interface specification, the plan and the budgets, with
the RTL patch, the bench patch, the constraints and the flow's new steps
worked through on copies. The findings S7 to S14 are listed below. The cases
that showed no fault traced every reader of ``i1_data`` to ``i1_valid``
(framer, decoders, table copies, tracker lookups), so the ungated rank
changes no port and no latency; recomputed every budget of
``constraints/func_fast.sdc``; found the released levels' final layouts
equal to their hashes after the flow changes; found every spare flop on a
shared leaf of ``clk_core`` and on a chain; and found the port registers
within 18.3 ps of the mean.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S7
     - The stage's own hold repair, at 18 ps and padding missing ends only,
       padded the west inputs again from their own pass's 15 ps with delay
       cells (74 inputs behind the tree, 103 in the final netlist), one of
       them on the worst input path, 30 ps at SS.
     - moderate
     - After its pass, the inputs' paths are held from the stage's repairs;
       on the routed layout they are padded again from scratch (plan,
       section 11.4).
     - Own ``t256-fast-hold-buffers`` (class and cell of every hold
       buffer); no check refuses a delay cell on an input, which is listed
   * - S8
     - The 18 ps margin no longer covers the flow-to-sign-off spread: the
       hold from the ungated I1 rank into the I2 flops behind their gate
       read about 18 ps in the flow and +13.0 ps at sign-off.
     - moderate
     - Hold is repaired to 20 ps at every stage of the speed grade; the
       spread stands at about 7 ps on those paths and is listed.
     - Sign-off ``slack`` at FF, the run records
   * - S9
     - The directed benches take ``clk_reg`` as five core periods, 4.165 ns
       at 0.833 ns, so no bench runs the speed grade's own write-edge rule
       with ``clk_reg`` at 5.0 ns, and three of them keep a 1 ps precision
       that runs the core clock at 0.834 ns.
     - moderate
     - Open and listed. A form of the interrupt and ``LINK`` bench at six
       core periods passed on release 1.4's RTL and refused its three
       mutants in a probe, which was not committed.
     - None yet
   * - S10
     - The layout that the committed tree builds was not the one that run
       r23 signed off.
     - minor
     - The release's layout is signed off at its own commit (run r25).
     - Run r25, ``make check-release-layouts``
   * - S11
     - The commit waits of the interface specification (section 8.2) are
       1.0 GHz figures that grow with ``clk_reg`` in the speed grade.
     - minor
     - The specification gives the waits measured at 0.833 ns.
     - ``make t256-fast-bench-commit_wait``
   * - S12
     - The power goal of 65.0 mW is 0.2 mW above its own derivation,
       39.7 mW of macros and 1.2 times 20.9 mW (64.8 mW).
     - minor
     - The goal is the locked limit's and is listed; the speed grade draws
       about 63 mW, within both.
     - Sign-off ``goals``
   * - S13
     - The plan's table of inside budgets used two formulas.
     - minor
     - One formula, (B - 30) / 1.05, for every row.
     - None (text)
   * - S14
     - The tool notes lacked the new hook and the new steps.
     - minor
     - They are listed.
     - None (text)
