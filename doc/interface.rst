.. ===========================================================================
.. interface.rst : ports, formats, registers and rules of the firewall
.. ===========================================================================

=========================================
Ambertide-CFW interface specification
=========================================

1. Overview
===========

Ambertide-CFW is the coherent-link firewall between one die-to-die adapter
(west) and the coherent fabric (east). Inbound beats travel from ``fdi_rx`` to
``fab_tx`` and are checked. Outbound beats travel from ``fab_rx`` to
``fdi_tx``, their snoops are recorded, and error completions are merged into
their free header slots. This document states everything that can be seen at
the ports and registers. It is the reference for the testbench and the
reference model.

The block exists at two levels. The frozen design passes a permitted
writeback whatever the write permission of its class. The ECO design carries
the erratum of section 5.5, which turns such a writeback into a clean eviction
with an error completion when the class lacks write permission. Everything
else is the same at both levels, and where a rule below holds for one level
only, it says so. The low-power revision (release 1.1) has the ECO design's
function. The 256-tag derivative has that function with ``TRACKER_TAGS`` at
256 (section 4.3), and every rule below that names ``TRACKER_TAGS`` takes
that figure there. The speed grade (release 1.4) has release 1.3's
function with a ``clk_core`` period of 0.833 ns and an ``ID`` of its own.

All signals except the register port belong to ``clk_core`` (1.000 ns, and
0.833 ns in the speed grade). The register port belongs to ``clk_reg``
(5.000 ns in every release), which is asynchronous to ``clk_core``. Every
input is sampled and every output is driven at the rising edge of its clock,
except that the control and register-port outputs also fall as soon as their
domain's reset asserts (section 9).
The pipeline latencies of the rules below are counted in ``clk_core``
cycles, so they are the same in the speed grade; waits set by the register
port are not (section 8.2).

2. Ports
========

The top module is ``cfw``, with the parameters ``TRACKER_TAGS`` (384) and
``SCAN_CHAINS`` (16). Its ports are listed below. ``N`` is ``SCAN_CHAINS``.

======================  =====  =====  ========  ==========================================
Port                    Dir    Width  Clock     Use
======================  =====  =====  ========  ==========================================
``clk_core``            in     1      --        core clock, 1.000 ns (0.833 ns in 1.4)
``rst_core_n``          in     1      --        core reset, asynchronous assert, active low
``clk_reg``             in     1      --        register clock, 5.000 ns
``rst_reg_n``           in     1      --        register reset, asynchronous assert, active low
``fdi_rx_valid``        in     1      core      inbound beat from the adapter
``fdi_rx_data``         in     512    core      inbound beat
``fdi_rx_ready``        out    1      core      the block accepts inbound beats
``fdi_tx_valid``        out    1      core      outbound beat to the adapter
``fdi_tx_data``         out    512    core      outbound beat
``fab_tx_valid``        out    1      core      inbound beat to the fabric
``fab_tx_data``         out    512    core      inbound beat
``fab_rx_valid``        in     1      core      outbound beat from the fabric
``fab_rx_data``         in     512    core      outbound beat
``fab_rx_credit``       out    1      core      one outbound beat credit returned
``reg_req``             in     1      reg       four-phase request
``reg_write``           in     1      reg       1 for a write, 0 for a read
``reg_addr``            in     16     reg       byte address
``reg_wdata``           in     32     reg       write data
``reg_ack``             out    1      reg       four-phase acknowledge
``reg_rdata``           out    32     reg       read data, valid while ``reg_ack`` is high
``reg_irq``             out    1      reg       violation interrupt, level
``scan_en``             in     1      --        scan shift enable
``test_mode``           in     1      --        test mode, 0 in functional operation
``scan_in``             in     N      --        scan chain inputs
``scan_out``            out    N      --        scan chain outputs
======================  =====  =====  ========  ==========================================

In functional operation ``scan_en`` and ``test_mode`` are 0 and ``scan_out``
carries no meaning.

3. Beats and headers
====================

3.1 Beat
--------

A beat is 512 bits in four 128-bit slots. Slot k occupies bits 128k+127 to
128k. A beat is either a header beat, which carries up to four headers, or a
data beat, which carries the 64 bytes of one message. A slot whose opcode is
0 is a null header. An all-zero beat is an empty header beat.

3.2 Framing
-----------

Every header with a non-zero opcode and its data-present bit set is followed by
exactly one data beat, in slot order, before the next header beat. Beats with
``valid`` low are idle and do not advance the framing. The first valid beat
after ``fdi_rx_ready`` rises, and the first valid beat on ``fab_rx`` after core
reset, is a header beat. The block tracks the framing of both streams from the
data-present bits alone, so a header with an unknown opcode or a wrong
data-present bit does not lose framing.

3.3 Header fields
-----------------

The header fields are listed below. Bits not named are reserved. Reserved bits
are passed unchanged.

=========  =======  ===========================================================
Bits       Name     Meaning
=========  =======  ===========================================================
3:0        opcode   message type, section 3.4
4          dp       data present: one data beat follows
5          discard  the message is removed and must be treated as consumed
15:8       src      source agent ID
23:16      dst      target agent ID (snoops, responses, completions)
33:24      tag      transaction tag
37:34      state    snoop: mask of allowed response states (bit n allows code n);
                    response or completion: state code in bits 35:34
127:64     addr     byte address (64 bits); the line address is bits 127:70
=========  =======  ===========================================================

The state codes are I (0, invalid), S (1, shared), E (2, exclusive) and
M (3, modified). A clean invalid response is a snoop response with state
code I.

The region of an address is address bits 37 to 28 (header bits 101:92), so
1,024 regions of 256 MiB cover 256 GiB. An address at or above 256 GiB
(any of header bits 127:102 set) is out of range.

3.4 Opcodes
-----------

The opcode table below gives each opcode's class and whether it carries data.
A header whose data-present bit disagrees with the table is malformed, as is
every reserved opcode.

======  ==============  ================  ============  =====================
Code    Name            Class             Data beat     Permission bit
======  ==============  ================  ============  =====================
0x0     NULL            null              never         --
0x1     RD_SHARED       request           no            read
0x2     RD_UNIQUE       request           no            write
0x3     WR_LINE         request           yes           write
0x4     WB_DIRTY        writeback         yes           writeback
0x5     EVICT_CLEAN     writeback         no            writeback
0x6     SNP_SHARED      snoop             no            snoop
0x7     SNP_INV         snoop             no            snoop
0x8     SNP_RESP        snoop response    optional      --
0x9     COMP            completion        no            --
0xA     COMP_DATA       completion        yes           --
0xB     COMP_ERR        completion        no            --
0xC     CREDIT          credit return     no            --
0xD-F   reserved        malformed         as dp says    --
======  ==============  ================  ============  =====================

On ``fab_tx`` of the ECO design, an EVICT_CLEAN with its data-present bit
set is a turned writeback (section 5.5) and is legal there only. On
``fdi_rx`` it is malformed at both levels.

A null slot is never malformed and announces no data beat, whatever its
data-present bit. On the inbound path it is forwarded as 128 zero bits,
whatever its other bits hold. On the outbound path it is
forwarded unchanged unless a queued header is written into it.

4. Policy tables
================

4.1 Home-range table
--------------------

The home-range table has 1,024 entries of 16 bits, four to a 64-bit row. Region
r is in row r div 4, bits 16(r mod 4)+15 to 16(r mod 4).

=====  ==========  ===========================================
Bits   Name        Meaning
=====  ==========  ===========================================
0      valid       the region may be used
2:1    home        home die of the region (0 to 3)
7:3    class       region class (0 to 31)
15:8   spare       ignored
=====  ==========  ===========================================

4.2 Agent permission table
--------------------------

The agent permission table has one 128-bit row per source agent (256 rows).
Class c uses bits 4c+3 to 4c of the row: bit 0 read, bit 1 write, bit 2
writeback, bit 3 snoop.

4.3 Snoop tracker
-----------------

The tracker holds ``TRACKER_TAGS`` outstanding outbound snoop tags, 384 in
the frozen and ECO designs and the low-power revision, and 256 in the 256-tag
derivative. Each outstanding tag has the line address and the allowed-state
mask of its snoop. Tag t lives in bank t mod B, where B = max(2,
ceil(TRACKER_TAGS / 128)). With 384 tags each slot has three banks, and with
256 or fewer the banks are split by tag parity, so that the derivative
records at most one snoop of an even tag and one of an odd tag in a beat
(section 6.1).

5. Inbound checks
=================

5.1 Checks by class
-------------------

Each header of an inbound header beat is checked on its own. The link's
configuration (``LINK`` register) gives the source range ``SRC_LO`` to
``SRC_HI`` inclusive, the local die ``LOCAL_DIE`` and the peer die
``PEER_DIE``. The table lookups use the region of the header's address and the
row of its ``src``.

A ``LINK`` write is in force for every header sampled on ``fdi_rx`` at its
write edge (section 7.2) or later. Every header sampled earlier is checked
against the old value. ``CPL_SRC`` reaches the completions of headers sampled
from two edges before the write edge.

==================  ============================================================
Class               Checks, in the order in which they name the cause
==================  ============================================================
request             src in range; address below 256 GiB; region valid; region
                    home equal to ``LOCAL_DIE``; permission bit of the opcode
writeback           as for a request; in the ECO design a WB_DIRTY that passes
                    them is then turned if its class lacks write permission
                    (section 5.5), which is not a denial
snoop               src in range; address below 256 GiB; region valid; region
                    home equal to ``PEER_DIE``; snoop bit
snoop response      the tag is outstanding (section 5.3); then src in range,
                    line address equal to the tracker entry's, state code
                    allowed by the entry's mask
completion, credit  src in range
malformed           none: always a violation
==================  ============================================================

5.2 Actions
-----------

The action on each outcome is given below. A removed message is never turned
into a null slot: its header keeps its opcode and data-present bit and gets the
discard bit, and its data beat follows with all 512 bits zero. Every header
beat therefore announces exactly the data beats that follow it, and the beat
count at the east edge equals that at the west edge.

====================================  ===============================================
Outcome                               Action
====================================  ===============================================
any header that passes, except the    forwarded unchanged, data beat unchanged
turned WB_DIRTY below
request or writeback denied           discard bit set, data beat zeroed, error
                                      completion queued, violation logged
snoop denied                          discard bit set, clean invalid response queued,
                                      violation logged
snoop response, tag outstanding,      state field (bits 37:34) set to 0 (clean
check failed                          invalid), address set to the tracked line
                                      (bits 5:0 zero), opcode, dp, tag and other
                                      fields kept, discard bit clear, data beat
                                      zeroed, tag cleared, violation logged
snoop response, tag outstanding,      forwarded unchanged, tag cleared
checks passed
WB_DIRTY that passes, class without   frozen design: forwarded unchanged. ECO
write permission                      design: forwarded as a clean eviction,
                                      data beat zeroed, error completion queued,
                                      logged as WB_NO_WRITE (section 5.5)
snoop response, tag not outstanding   discard bit set, data beat zeroed, logged
completion or credit denied           discard bit set, data beat zeroed, logged
malformed                             discard bit set, data beat (if dp) zeroed,
                                      logged
====================================  ===============================================

The fabric acts on a clean invalid response and drops any data beat that it
announces. In the ECO design it also acts on a clean eviction with its
data-present bit set and drops its data beat (section 5.5). It treats a header with the discard bit as consumed: it acts on
nothing, drops its data beat and returns its message credit in-band.

5.3 Outstanding tags
--------------------

A tag is outstanding from the cycle after an outbound snoop records it until an
inbound response clears it. Within one inbound beat, the first response to an
outstanding tag in slot order answers the snoop and clears the tag, whether it
passes or is rewritten to clean invalid. A later response to the same tag, in
the same beat or in any later beat, finds the tag not outstanding. A tag at or
above ``TRACKER_TAGS`` is never outstanding.

An inbound response sampled on ``fdi_rx`` at edge n is also treated as not
outstanding when an outbound snoop that records its tag is sampled on
``fab_rx`` at edge n or n+1. The tracker entry read for the response may then
belong to the tag's previous snoop, so the response is discarded and logged
as RESP_UNEXPECTED and the new snoop stays outstanding. No legal response can fall in this window,
because its snoop has not yet left the block.

When an outbound snoop records a tag in the same cycle in which an inbound
response clears it, the record wins and the tag stays outstanding with the new
entry.

5.4 Timing of a policy change
-----------------------------

A write of ``TABLE_CMD`` commits one row to the home or permission table. All
four slots of one beat are always checked against the same version of a row.
Every header that is sampled on ``fdi_rx`` after ``reg_ack`` rises for the
``TABLE_CMD`` write is checked against the new row. Every header sampled before
``reg_req`` rises for it is checked against the old row. A header in between
sees either version. The commit never changes the verdict on a header of
another row.

5.5 Writebacks without write permission (ECO design)
----------------------------------------------------

In the ECO design a WB_DIRTY header that passes every check of section 5.1,
and whose region class has the write bit clear in the source's permission
row, is turned into a clean eviction. The write bit is read from the same
permission row and class as the writeback bit, so both come from one version
of the row (section 5.4). A header that fails a check of section 5.1 is denied
as before, with the cause of the first failing check, whatever its write bit.
An EVICT_CLEAN writes no data, so it is never turned. It gets an error
completion only when it is denied (section 5.2).

Like the clean invalid response, the clean eviction keeps its data-present
bit, has the discard bit clear and is followed by a zeroed data beat. The
fields are given below.

=========  ======================================================
Field      Clean eviction
=========  ======================================================
opcode     0x5 (EVICT_CLEAN)
dp         1, as received
discard    0
others     src, dst, tag, state, address and reserved bits as
           received
data beat  all 512 bits zero
=========  ======================================================

The fabric acts on the clean eviction as on an EVICT_CLEAN, drops the data
beat that it announces and returns the same message credits as for a
WB_DIRTY. The home never answers a clean eviction whose data-present bit is
set, so the error completion from the block is the only completion of the
writeback's tag, and the agent may reuse the tag once it has that completion.
When the completion is lost to a full queue, the agent gets none, as for a
denial. The beat count at the east edge still equals that at the west edge.

Each WB_DIRTY of a header beat is judged on its own, so in a header beat with
several writebacks every one whose class lacks write permission is turned,
and each data beat that follows is zeroed or passed by the verdict on its own
header. Latency is unchanged (section 10).

Each turned writeback is a violation of cause WB_NO_WRITE (11). It queues an
error completion (section 6.2, COMP_ERR with the writeback's src and tag), is
logged, counts in ``COUNT[11]`` and sets ``IRQ_STATUS`` bit 11. Its log row
holds the opcode as received (0x4).

The write bit governs only writebacks. The data of a snoop response passes by
the checks of section 5.1 alone, whatever the write bit of its class. Dirty
lines that an agent holds when software revokes its write permission are lost
if they leave by writeback, so software must have the agent flush them first.

A driver finds the level of the block by writing 1 to bit 11 of
``IRQ_ENABLE`` and reading it back: it reads 1 only in the ECO design.

The outcome where a turned writeback meets other events is given below.

=========================================  ===========================================
Event in the same cycle or beat            Outcome
=========================================  ===========================================
``TABLE_CMD`` commit of the source's        section 5.4 decides which version of the
permission row                              row the beat sees; all four slots see the
                                            same version, and the write and writeback
                                            bits come from it together
completion queue at 15 entries, two         the completions are pushed in slot order
completions pushed in one cycle             after the pops of that cycle (section
                                            6.2); without a pop the first takes the
                                            free entry and the second is lost and
                                            counts in ``CPL_LOST``
completion queue at 16 entries              the completion is lost and counts in
                                            ``CPL_LOST`` unless a pop of the same
                                            cycle frees an entry; the header is still
                                            turned, its data beat zeroed and the
                                            event logged
turned writeback and a snoop response       each slot acts on its own: the writeback is
that fails its checks, in one beat          turned and answered by COMP_ERR, the
                                            response is rewritten to clean invalid;
                                            the log entries enter in slot order
turned writeback and a denied request or    each slot acts on its own; both
writeback, in one beat                      completions are queued in slot order
core reset between a header beat and its    the beats in the pipelines are lost
data beat                                   (section 9.1); after reset the framing
                                            starts again at a header beat and every
                                            table row denies, so no writeback passes
                                            or is turned until software reloads
=========================================  ===========================================

6. Outbound path
================

6.1 Beats and snoops
--------------------

Outbound beats pass from ``fab_rx`` to ``fdi_tx`` unchanged, in order, four
cycles later, whatever they hold. A header of opcode SNP_SHARED or SNP_INV
records its tag, line address and allowed-state mask in the tracker. An
outbound beat may carry at most two snoops, at most one per tracker bank, and a
tag below ``TRACKER_TAGS``. Of a beat that breaks this rule, the first snoop of
each bank is recorded, and each other snoop (and every snoop with a tag at or
above ``TRACKER_TAGS``) is logged as a fabric contract error and not recorded.
A snoop with a tag at or above ``TRACKER_TAGS`` takes no bank.
The beat itself is still forwarded unchanged. A snoop that is not recorded
has no answer that the block will pass, so the fabric must not wait for one.

6.2 Error completions and clean invalid responses
-------------------------------------------------

Each denied inbound request or writeback queues an error completion, and each
denied inbound snoop queues a clean invalid response. In the ECO design each
writeback turned into a clean eviction (section 5.5) also queues an error
completion. The queue holds 16
entries. The block writes queued headers, oldest first, into the null slots of
outbound header beats (lowest slot first) and into idle outbound cycles, which
then carry a header beat of up to four headers. It never writes into a data
beat, nor into an idle cycle while the outbound stream owes a data beat. A
queued header leaves on ``fdi_tx`` four cycles after the beat or idle cycle it
was written into was (or would have been) sampled on ``fab_rx``.

=============  ============================================================
Header         Fields
=============  ============================================================
COMP_ERR       opcode 0xB, dp 0, discard 0, src ``CPL_SRC`` (as it stands
               at the verdict), dst the request's
               src, tag the request's tag, state 0, address 0, reserved 0
SNP_RESP (I)   opcode 0x8, dp 0, discard 0, src the snoop's dst, dst the
               snoop's src, tag the snoop's tag, state 0, address the snoop's
               address with bits 5:0 zero, reserved 0
=============  ============================================================

When a denial finds the queue full, the message is still removed and logged,
its completion is lost, and ``CPL_LOST`` counts it. A turned writeback that
finds the queue full is still turned and logged, and ``CPL_LOST`` counts its
lost completion.

The pops of a cycle are applied before its pushes, and the pushes of one
cycle enter in slot order, so a push finds room when enough entries leave in
the same cycle. A denied header sampled on ``fdi_rx`` at edge n queues its
completion at edge n+4, after the pops of that edge, and a beat or idle cycle
sampled on ``fab_rx`` at edge m takes queued headers at edge m+2.

6.3 Beat credits
----------------

The fabric sends on ``fab_rx`` only while it holds a beat credit. It resets its
count to zero with ``rst_core_n``. After core reset the block returns six
initial credits, one per cycle. A credit returned in cycle n may be spent on a
beat in cycle n+1. The fabric starts a header beat only when it holds credits
for that beat and every data beat that it announces, and sends those data beats
in the following cycles without gaps.

Credits are owed by the block and returned one per cycle on
``fab_rx_credit`` while any are owed. After core reset, six initial credits
are owed. The credit of a beat becomes owed at the edge at which the beat is
sampled, so at full rate it is returned in the next cycle. While the
completion queue holds at least one entry (just before that edge), the block
withholds the credit of the first beat sampled while the queue holds entries
and of every third beat after it. In addition, until the first edge at which
no beat is sampled while the queue holds entries, it withholds the credit of
every beat sampled while fewer than four credits are withheld. The count of
beats and the start condition both begin again each time the queue empties.
Withheld credits become owed one at a time, at edges at which no beat is
sampled. The
credits withheld at the start take away the spare credits of a fabric that
sends header beats only, so its first idle cycle opens early. With a saturated
fabric, each withheld credit that leaves the fabric short opens one idle
outbound cycle, which carries up to four queued headers, and the fabric keeps
three of every four cycles. One denial per cycle is then answered in full.
Denials at a higher rate against a saturated fabric fill the queue, and each
completion that finds it full is lost and counted in ``CPL_LOST``. The
specification's requirement 1, an error completion for every denied request
or writeback, is met only up to that rate.

7. Registers
============

7.1 Register port
-----------------

The register port uses a four-phase handshake in the ``clk_reg`` domain. The
requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
``reg_req``, and holds them until ``reg_ack`` rises. The block raises
``reg_ack`` when the access is complete, with ``reg_rdata`` valid for a read
(0 for a write). The requester then lowers ``reg_req``, and the block lowers
``reg_ack`` and ``reg_rdata``. A new request may start once ``reg_ack`` is low.

Let R be the ``clk_reg`` edge at which the block first samples ``reg_req``
high. Outside core reset, ``reg_ack`` rises at the fourth ``clk_reg`` edge
after R, the fifth for a write of ``LOG_INDEX``, or one edge later where a
synchroniser resolves late. This holds at both core periods, 1.000 ns and
0.833 ns, for ``reg_req`` raised as section 7.2 states.
``reg_addr`` bits 1:0 are ignored. A read of an unmapped address returns 0 and
a write to it has no effect.

7.2 Register map
----------------

All registers lie in the core domain. Core reset resets all of them but
``LOG_DATA_LO`` and ``LOG_DATA_HI``, which keep the row of the last
``LOG_INDEX`` read. The register map is given below.

=======  ===============  ====  ====================================================
Offset   Name             Type  Contents
=======  ===============  ====  ====================================================
0x000    ID               RO    0x4346_5701 in releases 1.0 to 1.2,
                                0x4346_5703 in release 1.3,
                                0x4346_5704 in release 1.4
0x008    LINK             RW    7:0 SRC_LO, 15:8 SRC_HI, 17:16 LOCAL_DIE,
                                19:18 PEER_DIE, 31:24 CPL_SRC; reset 0
0x00C    STATUS           RO    0 INIT_DONE, 1 HOME_BUSY, 2 PERM_BUSY,
                                3 CMD_REFUSED (sticky, cleared by a write of 1
                                to bit 3 of STATUS)
0x010    IRQ_STATUS       W1C   one bit per cause, section 7.3
0x014    IRQ_ENABLE       RW    one bit per cause; reset 0
0x020    TABLE_DATA0      RW    row bits 31:0
0x024    TABLE_DATA1      RW    row bits 63:32
0x028    TABLE_DATA2      RW    row bits 95:64 (permission table only)
0x02C    TABLE_DATA3      RW    row bits 127:96 (permission table only)
0x030    TABLE_CMD        WO    7:0 ROW, 8 TABLE (0 home, 1 permission);
                                a write commits TABLE_DATA to that row
0x040    LOG_STATUS       RO    7:0 WRITE_PTR (next row written), 8 WRAPPED
0x044    LOG_INDEX        RW    7:0 row; a write reads that log row
0x048    LOG_DATA_LO      RO    bits 31:0 of the row read by LOG_INDEX; not
                                reset, undefined until the first LOG_INDEX
                                write after power-up
0x04C    LOG_DATA_HI      RO    bits 63:32 of the row read by LOG_INDEX; not
                                reset, undefined until the first LOG_INDEX
                                write after power-up
0x080    COUNT[c]         RO    violations of cause c, at 0x080 + 4c; 32 bits,
                                saturating; a write clears it
0x0C0    LOG_DROP[c]      RO    log entries of cause c lost to a full log
                                queue, at 0x0C0 + 4c; 16 bits, saturating; a
                                write clears it
=======  ===============  ====  ====================================================

Bits that the table does not name read 0 and ignore writes, and
``TABLE_CMD`` reads 0.

Bits 31:8 of ``ID`` read 0x434657 in every release. Bits 7:0 are the revision
code: 0x01 for releases 1.0, 1.1 and 1.2, which software cannot tell apart by
``ID``, 0x03 for release 1.3, the 256-tag block with spare cells, and 0x04
for release 1.4, its 1.2 GHz speed grade.

A ``TABLE_CMD`` write is refused, and sets ``CMD_REFUSED``, while the chosen
table's commit is still busy or before ``INIT_DONE``. Software reads
``STATUS`` before each commit. The tables cannot be read back.

A register write takes effect at one ``clk_core`` edge, its write edge X. Let
R be the write's edge of section 7.1, and Treg and Tcore the ``clk_reg`` and
``clk_core`` periods.
X is the first ``clk_core`` edge later than R + Treg + 3 Tcore, or the next
one where the request's synchroniser resolves late:

* R + Treg + 3 Tcore < X <= R + Treg + 5 Tcore, and X comes before
  ``reg_ack`` rises for the write.
* With ``clk_reg`` at five ``clk_core`` periods and each of its rising edges
  0.7 Tcore before one of ``clk_core`` (the testbench's clocks), X is the
  ninth ``clk_core`` edge after R. In the speed grade ``clk_reg`` stays at
  5.0 ns, about six ``clk_core`` periods, and only the first rule applies.

This holds for ``reg_req`` raised one ``clk_reg`` period or more after
``reg_ack`` fell for the previous access; one raised sooner may take effect
one ``clk_reg`` period later. A register holds the written value from X on.
A write to ``COUNT[c]`` or ``LOG_DROP[c]`` clears it at X+1.

7.3 Violation causes
--------------------

Each violation has one cause, the first check that fails in the order of
section 5.1. The cause codes are listed below. The frozen design has causes 1
to 10, and its ``COUNT[11]``, ``LOG_DROP[11]`` and bit 11 of ``IRQ_STATUS``
and ``IRQ_ENABLE`` read 0. The ECO design adds cause 11. ``CPL_LOST`` counts and
interrupts but is not logged.

=====  ===============  ==========================================================
Code   Name             Meaning
=====  ===============  ==========================================================
1      SRC_RANGE        src outside ``SRC_LO`` to ``SRC_HI``
2      ADDR_RANGE       address at or above 256 GiB
3      REGION_INVALID   the region's valid bit is clear
4      HOME_MISMATCH    the region is homed on the wrong die
5      PERM_DENIED      the permission bit is clear
6      RESP_UNEXPECTED  snoop response to a tag that is not outstanding
7      RESP_ILLEGAL     snoop response with a wrong address or state
8      MALFORMED        reserved opcode, or data-present bit against the table
9      FABRIC_SNOOP     outbound snoop not recorded (section 6.1)
10     CPL_LOST         error completion or clean invalid response lost
11     WB_NO_WRITE      ECO design only: WB_DIRTY turned into a clean eviction,
                        because its class lacks write permission (section 5.5)
=====  ===============  ==========================================================

``IRQ_STATUS`` bit c is set by each event of cause c. An event that meets a
write of 1 to its ``IRQ_STATUS`` bit in the same core cycle leaves the bit
set, and a write that clears a counter in the cycle of an event of its cause
leaves the count at that cycle's events, so no event is lost.

The cycles are these. An event acts on ``IRQ_STATUS``, ``COUNT`` and
``LOG_DROP`` at one ``clk_core`` edge: n+5 for a header sampled on ``fdi_rx``
at edge n (n+6 for the ``CPL_LOST`` of its lost completion), m+3 for a snoop
sampled on ``fab_rx`` at edge m. A write of 1 to ``IRQ_STATUS`` bit c clears
it at the write edge X, and a write to ``COUNT[c]`` or ``LOG_DROP[c]`` clears
it at X+1 (section 7.2). An event that acts at the edge of the clear wins: the
bit stays set, and the count holds that edge's events or drops of cause c.
Events of earlier edges are cleared and later ones count as usual. This holds
for every bit, bit 11 included where it exists. For an inbound header, the bit
stays set from one sampled at X-5 on, and the count keeps one sampled at X-4
or later.

``reg_irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are
both set. After either changes at edge E, ``reg_irq`` follows at the second
``clk_reg`` edge after E + Tcore (the third where its synchroniser resolves
late):

* It rises more than Tcore + Treg and at most Tcore + 2 Treg (Tcore + 3 Treg
  late) after the edge at which the event acts, so within 6 Tcore + 2 Treg of
  an inbound header's sampling edge.
* After a write of 1 that clears the last enabled bit, it falls within the
  same bound of the write edge, and no later than ``reg_ack`` rises for the
  write. With the testbench's clocks it falls at the third ``clk_reg`` edge
  after R, one ``clk_reg`` period before ``reg_ack`` rises.

7.4 Violation log
-----------------

The log is a ring of 256 rows of 64 bits. Violations enter an 8-entry log queue
in the order inbound slot 0 to 3, then outbound; the queue writes one row per
cycle at ``WRITE_PTR`` and advances it. An entry that finds the queue full is
dropped and counted in ``LOG_DROP`` of its cause. The violations of a header
sampled on ``fdi_rx`` at edge n enter the queue at edge n+4, and those of a
snoop sampled on ``fab_rx`` at edge m at edge m+2, one edge before they act on
the counters; an entry's row is written at the next edge at the earliest. A
``LOG_INDEX`` write with write edge X reads its row at edge X+1, and the queue
writes no row at that edge. The row written at an edge frees its entry for the entries of that
edge, as in the completion queue. The row format is given below.

=======  ==========  ================================================
Bits     Field       Meaning
=======  ==========  ================================================
3:0      cause       cause code
5:4      slot        slot of the header
6        outbound    0 inbound, 1 outbound
11:8     opcode      the header's opcode
19:12    src         the header's src
29:20    tag         the header's tag
63:30    line        address bits 39:6
=======  ==========  ================================================

8. Table commits
================

8.1 Commit register
-------------------

Each of the two tables has one commit register in flip-flops. A ``TABLE_CMD``
write loads the row number and data into it, and from the next cycle every
slot's lookup of that row takes the commit register instead of the macro. The
four macro copies are then written one by one, each in its own first cycle in
which its slot does not read the table, or reads the same row. The commit
register stays in use until two cycles after the last copy is written, and
``HOME_BUSY`` or ``PERM_BUSY`` reads 1 until then. A commit never takes a cycle
from a lookup, so no header is ever denied because of it.

The edges are these. A header sampled on ``fdi_rx`` at edge n occupies its
slot's copy at edge n+1, the I2 edge. For a ``TABLE_CMD`` write with write
edge X, a copy is written at the first edge from X+2 on that no header of its
slot occupies with another row. ``HOME_BUSY`` or ``PERM_BUSY`` reads 0 from
edge W+2 on, where W is the edge at which the last copy is written, so from
X+4 at the earliest.

8.2 Further commits
-------------------

A commit is complete, and its table free for the next one, two cycles after
the last of its four copies has had a free cycle. A slot leaves its copy free
in every cycle in which it holds no header that reads the table, or a header
that reads the committed row. A request, writeback or snoop header reads both
tables, whatever its verdict, the home-range table at the row of its region
and the permission table at the row of its source. A null slot, a malformed
header, a snoop response, a completion or credit header, a data beat and an
idle cycle read neither. Until the commit is complete, software sees the
following.

* ``HOME_BUSY`` or ``PERM_BUSY`` reads 1.
* The committed row is in force in every slot (section 5.4), and a commit to
  the other table is taken as usual.
* A further ``TABLE_CMD`` write to the busy table is acknowledged as promptly
  as any other, changes no row and sets ``CMD_REFUSED``, which stays set until
  software writes 1 to bit 3 of ``STATUS``.

Software reads ``STATUS`` before each commit and writes ``TABLE_CMD`` once the
busy bit of the table reads 0. The block sets no limit on this wait. A stream
of requests from the peer that keeps one slot reading other rows of a table in
every cycle holds a second commit to that table back for as long as the
stream lasts, which can be indefinitely. The first commit is in force
meanwhile. The wait ends two cycles after every slot has had one free cycle,
which traffic that mixes data beats, idle cycles or other headers into the
stream gives within a few cycles.

The waits measured by the testbench run ``commit_wait`` (Verilator, seed 1,
RTL of commit e49ca40) are listed below. A wait is counted in ``clk_core``
cycles from the ``reg_ack`` of the first commit to the ``reg_ack`` of the
second, which was written after one ``STATUS`` read had shown the table free.
One ``STATUS`` read and one ``TABLE_CMD`` write through the register port take
80 to 100 ``clk_core`` cycles, which is the whole wait when the copies are
written at once.

=========================  ===================================================
Traffic                    Second commit to the same table
=========================  ===================================================
idle link                  accepted 81 to 101 cycles after the first
                           ``reg_ack`` (8 pairs)
sustained workload, four   accepted 85 to 96 cycles after the first
headers a beat and data    ``reg_ack`` (16 pairs). Every copy was free within
beats                      2 cycles of that ``reg_ack``, and no ``STATUS``
                           read found the table busy.
four requests a beat,      not accepted within 5,000 cycles of the first
every slot on other rows   ``reg_ack``, with 18 retries refused. Both tables
of both tables             were free at the first ``STATUS`` read after the
                           stream stopped, 26 cycles after its last beat.
=========================  ===================================================

The waits are set by the register port's ``clk_reg`` cycles, so they grow in
``clk_core`` cycles in the speed grade, where ``clk_reg`` is about six core
periods. The same run on release 1.4's RTL at 0.833 ns
(``make t256-fast-bench-commit_wait``) accepted the second commit 97 to 121
cycles after the first on an idle link and 103 to 121 cycles under the
sustained workload, refused 16 retries in the 5,000 cycles of the stream,
and found both tables free 32 cycles after its last beat.

9. Resets
=========

9.1 Core reset
--------------

``rst_core_n`` asserts asynchronously and releases through a synchroniser. From
the first ``clk_core`` edge after it asserts until it releases,
``fdi_rx_ready``, ``fdi_tx_valid``, ``fab_tx_valid`` and ``fab_rx_credit`` are
low, ``fdi_rx_valid`` and ``fab_rx_valid`` are ignored, and beats in the
pipelines are lost. An assertion at the same instant as a ``clk_core`` rising
edge counts as before that edge, so the four outputs are low after it. They
fall as soon as ``rst_core_n`` asserts, within the cycle, so they meet this
rule for an assertion at any instant.

All registers but ``LOG_DATA_LO`` and ``LOG_DATA_HI`` (section 7.2), the
counters, the queues, the log pointer and the tracker's outstanding tags are
cleared. A register access whose completion has already reached the register
side when the core reset asserts can be acknowledged while the core is in
reset, and the reset clears its effect. Every other access in flight waits
without acknowledge until the core reset has ended. It is then performed,
again if the core had performed it before, and acknowledged, so a write is
then in force.

After release, the block writes deny values (all zeros) into every row of all
four copies of both tables, which takes 256 cycles. Software must load the
tables and ``LINK`` again after every core reset. The edges below are counted
from the ``rst_core_n`` rise, and each is one edge later where the reset
synchroniser resolves late.

* The six initial beat credits are on ``fab_rx_credit`` one per cycle from
  the third ``clk_core`` edge, while the tables are written, so the outbound
  path runs from then on.
* ``STATUS.INIT_DONE`` is set at the 258th edge.
* ``fdi_rx_ready`` rises at the 259th edge and stays high until the next core
  reset.

9.2 Register reset
------------------

``rst_reg_n`` asserts asynchronously and releases through its own
synchroniser. It clears only the register port: ``reg_ack``, ``reg_rdata`` and
``reg_irq`` fall as soon as it asserts, within the ``clk_reg`` cycle, and are
low during it, at power-up too. The core keeps forwarding traffic and keeps its
registers. A register access in flight is abandoned: a write may or may not
have taken effect. After release, the first request is served once the core
side has seen the abandoned request end. After ``rst_reg_n`` rises, the block
first samples ``reg_req`` at the fourth ``clk_reg`` edge, or one edge later
where a synchroniser resolves late, so the rule of section 7.1 counts R from
that edge at the earliest.

10. Latency and rate
====================

An inbound beat sampled on ``fdi_rx`` at edge n is sampled by the fabric on
``fab_tx`` at edge n+7. An outbound beat sampled on ``fab_rx`` at edge n is
sampled by the adapter on ``fdi_tx`` at edge n+4. Both hold whatever the
verdict. Both paths take one beat in every cycle (512 Gb/s each way at 1.000
ns, 614.65 Gb/s at 0.833 ns) and check four headers per cycle. While
``fab_tx_valid`` or ``fdi_tx_valid`` is low, the data output holds its last
beat (after the first beat since core reset).
