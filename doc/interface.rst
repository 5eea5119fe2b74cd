.. ===========================================================================
.. interface.rst   Bobolink-SPF ports, transfers and registers
.. ===========================================================================

=================================
Bobolink-SPF interface definition
=================================

Bobolink-SPF sits between the NVMe host-interface block and the eight
back-end flash controllers. Host reads are looked up in eight slices of sector
buffers, hits are returned from SRAM at one 128-bit beat per cycle, and misses
are forwarded to the normal read path. This document defines every port,
field, transfer and register of the top level ``bobolink_spf`` and of the
hardened slice ``spf_slice`` fully enough to verify the block from it. The
architecture behind it is given in the Bobolink-SPF specification.

1 Conventions
=============

All core-domain ports are sampled and driven on the rising edge of ``clk``.
The ``ahb_`` ports belong to ``hclk``. A valid/ready transfer takes place at a
rising edge where both ``valid`` and ``ready`` are high. Once ``valid`` is high
it stays high, with its fields unchanged, until the transfer. ``ready`` may
depend on nothing but the block's own state. A credit output is a one-cycle
pulse that returns exactly one credit.

A sector is 512 bytes, carried as 32 beats of 128 bits. Beat ``b`` of a
sector holds bytes ``16*b`` to ``16*b+15``, with byte ``16*b`` in bits
``[7:0]``. Logical block addresses (LBA) are 48-bit sector numbers. Stripe
units are 8 sectors. The owning slice of LBA ``x`` is ``x[5:3]`` and its
slice-local address is the 42-bit value ``{x[44:6], x[2:0]}``. Only sectors
below 2^45 are buffered.

2 Top-level ports
=================

The top-level ports are listed in the following table. Directions are seen
from the block.

==================  ====  =====  =================================================
Port                Dir   Width  Function
==================  ====  =====  =================================================
``clk``             in    1      core clock, 1.175 GHz
``rst_n``           in    1      core reset, active low, asynchronous assertion
``hclk``            in    1      fabric clock, 500 MHz, asynchronous to ``clk``
``hresetn``         in    1      fabric reset, active low, asynchronous assertion
``scan_en``         in    1      scan shift enable, 0 in functional mode
``scan_in``         in    80     scan chain inputs
``scan_out``        out   80     scan chain outputs
``hc_valid``        in    1      host command valid
``hc_ready``        out   1      host command ready
``hc_opcode``       in    3      command code (section 3.1)
``hc_lba``          in    48     first sector
``hc_count``        in    16     sector count minus one
``hc_tag``          in    13     command tag, returned with every sector
``hc_link_up``      out   1      low while the core is in reset
``hd_valid``        out   1      host data valid
``hd_ready``        in    1      host data ready
``hd_data``         out   128    one beat of sector data
``hd_tag``          out   13     tag of the command the sector belongs to
``hd_sector``       out   16     index of the sector within its command
``hd_last``         out   1      last (32nd) beat of the sector
``mf_valid``        out   1      miss forward valid
``mf_ready``        in    1      miss forward ready
``mf_lba``          out   48     first sector of the missed run
``mf_tag``          out   13     tag of the command the run belongs to
``mf_count``        out   3      run length minus one (1 to 8 sectors)
``beN_ra_valid``    out   1      read-ahead request valid, back end N (0 to 7)
``beN_ra_ready``    in    1      read-ahead request ready
``beN_ra_slot``     out   6      slot that the fill must name
``beN_ra_addr``     out   42     slice-local sector address
``beN_fl_valid``    in    1      fill beat valid (credit based, no ready)
``beN_fl_slot``     in    6      slot named by the request
``beN_fl_data``     in    128    one beat of sector data
``beN_fl_last``     in    1      last beat of the fill
``beN_fl_error``    in    1      the fill failed; ends the fill
``beN_fl_credit``   out   1      one fill-beat credit returned
``beN_link_up``     out   1      low while the core is in reset
``ahb_hsel``        in    1      AHB-Lite slave select
``ahb_haddr``       in    12     byte address
``ahb_htrans``      in    2      transfer type
``ahb_hwrite``      in    1      write
``ahb_hsize``       in    3      transfer size; only 3'b010 (word) is accepted
``ahb_hwdata``      in    32     write data
``ahb_hready``      in    1      previous transfer complete on the bus
``ahb_hrdata``      out   32     read data
``ahb_hreadyout``   out   1      transfer done
``ahb_hresp``       out   1      1 for ERROR
==================  ====  =====  =================================================

The ``beN_`` ports of back end N pass through the top to the pins of
``u_sliceN`` without logic, except the fill inputs ``beN_fl_valid``,
``beN_fl_slot``, ``beN_fl_data``, ``beN_fl_last`` and ``beN_fl_error``, which
pass one register stage at the top (section 4.2). ``scan_in[7*N+6:7*N]`` and
``scan_out[7*N+6:7*N]`` are the seven chains of ``u_sliceN``,
``scan_in[78:56]`` and ``scan_out[78:56]`` are the top's 23 chains on ``clk``,
and ``scan_in[79]`` and ``scan_out[79]`` the top's chain on ``hclk``. The
counts keep every chain under 1,200 flops at ``SLOTS`` = 64: 7,928 slice flops
make chains of 1,132 and 1,133, and the top's 26,130 scan flops make chains of
at most 1,132 (run ``top_rate9``, clock stage).

3 Host command interface
========================

3.1 Command codes
-----------------

The command codes are listed in the following table.

=======  ============  =====================================================
Code     Name          Action
=======  ============  =====================================================
3'd0     READ          return each sector on ``hd_`` or forward it on ``mf_``
3'd1     INVALIDATE    mark every buffered slot in the range stale
3'd2     READ_FUA      forward every sector on ``mf_``; nothing is buffered
others   reserved      accepted and dropped, counted in ``CMD_OTHER``
=======  ============  =====================================================

A command covers the sectors ``hc_lba`` to ``hc_lba + hc_count``. The range
end is computed in 49 bits, so a range near 2^48 does not wrap. The block
accepts one command per cycle while ``hc_ready`` is high. ``hc_ready`` is low
while the core is in reset and in the partial cycle in which ``rst_n`` falls.

3.2 Outcome of a READ
---------------------

Every sector of a READ leaves the block exactly once, either as a sector on
``hd_`` or inside a run on ``mf_``. Nothing else marks the end of a command.
The host-interface block counts the sectors of each tag.

* A READ whose range reaches to 2^45 or above is forwarded whole, as for
  READ_FUA, and neither trains nor uses the stream table.
* Otherwise each sector is looked up in its slice. A sector held valid is a
  hit and is returned on ``hd_``. A sector whose fill is still outstanding is
  a late hit: the read is parked on the slot and returned once the fill ends.
  Any other sector is a miss and is forwarded.
* A parked read whose fill ends with an error, or whose slot times out, is
  forwarded as a one-sector run.

Sectors may leave ``hd_`` and ``mf_`` in any order, within a command and
across commands. The 32 beats of one sector are always consecutive on
``hd_``. ``hd_sector`` is the index of the sector within its command, counted
from 0 at ``hc_lba`` modulo 2^16.

3.3 Miss runs
-------------

A run names up to eight consecutive sectors of one command. ``mf_lba`` is the
first sector's LBA, computed modulo 2^48. The host-interface block finds the
index within the command as ``mf_lba - hc_lba``. Runs are formed as follows.

* A command is split into issue groups of up to eight consecutive stripe
  units, the first group starting at the stripe unit of ``hc_lba``.
* The missed sectors of one issue group form maximal runs of consecutive
  sectors. Each such run is sent in pieces of eight sectors from its first
  sector, the last piece shorter.
* A forwarded READ or READ_FUA is one maximal run over the whole command.
* A parked read that is forwarded after a fill error or a time-out is a run of
  one sector.

A 4 KiB read that misses, aligned or not, therefore takes one ``mf_``
transfer.

3.4 Outcome of an INVALIDATE
----------------------------

Every slot that holds a sector of the range, valid or pending, is marked
stale before the next command is looked up in the same slice. A stale slot
never hits again. The part of a range at or above 2^45 is ignored, and the
part below is invalidated. An INVALIDATE has no response.

A stale slot that is still pending stays allocated until its fill ends. A
read that was looked up before the invalidate and is queued or parked on the
slot still returns the slot's data, because it was ordered before the
invalidate. The host-interface block must send the INVALIDATE only after the
write, trim or format that it stands for is visible to back-end reads, and
before it reports that command complete to the host. A read-ahead issued
after the INVALIDATE then reads the new data, and one issued before it is
stale when its data arrives.

3.5 Collisions on one sector
----------------------------

The outcome of requests that meet on one sector is given in the following
table. Commands are ordered by their acceptance on ``hc_``.

=============================================  ==========================================
Case                                           Outcome
=============================================  ==========================================
READ, then INVALIDATE of the sector            the READ returns the slot's data (hit or
                                               late hit) or forwards it; never both
INVALIDATE, then READ of the sector            the READ misses, unless a read-ahead
                                               issued after the INVALIDATE holds it
READ accepted at the edge that takes the       as section 5 gives the end of a fill: a
last beat of its slot's fill                   hit, or a miss after an error
two read-aheads of one LBA                     the second finds the first's slot and is
                                               dropped; one slot per non-stale LBA
read-ahead and READ of one sector              whichever is looked up first decides; the
                                               READ is a hit, late hit or miss, never lost
fill error or time-out under parked reads      each parked read is forwarded as a run of
                                               one sector
two READs of one sector                        each is served independently
=============================================  ==========================================

3.6 Host data
-------------

``hd_`` carries one beat per transfer, at most one per cycle. Between the
first and the last beat of a sector no beat of another sector appears, but
``hd_valid`` may fall between beats. ``hd_valid`` is low while the core is in
reset and in the partial cycle in which ``rst_n`` falls, and so is
``mf_valid``.

3.7 Host link after a core reset
--------------------------------

``hc_link_up`` is low while the core is in reset. When it falls, every
command that the block had accepted is lost, including sectors whose beats
were only partly sent. The host-interface block must discard partial
sectors and reissue every read that had not completed, after ``hc_link_up``
is high again.

A command that ``hc_valid`` offers while the core is in reset is taken when
``hc_ready`` rises. The host-interface block therefore lowers ``hc_valid``
while ``hc_link_up`` is low, and offers only reissued commands after it
rises.

4 Back-end interface
====================

4.1 Read-ahead requests
-----------------------

Each back end receives one request per allocated slot on ``beN_ra_``. The
request names the slot and the slice-local address of the sector, and the
back end rebuilds the LBA as ``{addr[41:3], N[2:0], addr[2:0]}`` with the
top three bits zero. Requests leave in any order, and a back end may hold
``ra_ready`` low for as long as it needs. A slice sends at most one request
every two cycles, because its request register loads only while empty and
``ra_ready`` acts on nothing but the register that holds ``ra_valid``. The
request of a pending slot is
sent even when the slot has turned stale, because only its fill frees it.

4.2 Fills
---------

The back end returns each requested sector as one fill of 32 beats on
``beN_fl_``, beat 0 first, with ``fl_slot`` set to the request's slot and
``fl_last`` set on beat 31. Fills of different slots are never interleaved.
A fill may end early, on any beat, with ``fl_error`` and ``fl_last`` both
set. The slot is then freed and its parked reads are forwarded. A fill that
ends with ``fl_last`` before beat 31 and without ``fl_error`` counts as a
fill error. Beats for a slot that is not pending are dropped, and their
credits returned.

The fill link is credit based. A back end sends a beat only while it holds a
credit, and each ``beN_fl_credit`` pulse gives it one more. The slice holds
eight beats of fill buffer. A beat taken at the ``beN_fl_`` ports at edge T
is registered once at the top and reaches the slice's ``fl_`` pins after T.
Its credit pulse is high in the cycle after edge T+4 at the earliest, and
the back end counts it at T+5 (section 5). A beat sent with that credit is
taken at T+6, so six credits cover the loop and eight keep one beat a cycle
with two to spare.

4.3 Link reset
--------------

``beN_link_up`` is low while the core is in reset. While it is low, the back
end must drop every outstanding request, abandon any fill in progress and
clear its credits, and it must have finished doing so before
``beN_link_up`` rises, because a later fill would name a slot of a new
allocation. After the reset ``beN_link_up`` rises, and the slice then
returns all eight credits, one pulse per cycle. A beat that was still in the
top's register stage or in the slice when the reset began is dropped and
returns no credit.

The ports take no beat while the logic behind them is in reset. Counting
the first ``clk`` edge after ``rst_n`` rises as the 1st, the ``beN_fl_``
ports take no beat from the first edge after ``rst_n`` falls to
the 3rd edge after it rises, and take a beat again from the 4th edge, which
reaches the slice at the 5th. ``beN_link_up`` rises after the 5th edge, so a
back end that keeps the rules above offers no beat before it.

4.4 Fill time-out
-----------------

Every pending slot has a 2-bit age, cleared when the slot is allocated and
raised by each tick of the shared time-out tick (register ``TICK``). A tick
that finds an age of 3 times the slot out: its parked reads are forwarded and
the slot is marked stale. It stays pending, and so is never reallocated,
until its last or error beat arrives or the core is reset, because a late
fill names only the slot and would otherwise land in the slot's next sector.
A slot whose fill never comes stays out of use until the next core reset.
A slot therefore times out between three and four tick periods (``TICK`` + 1
cycles each) after its allocation, or later while the lowest due slot's last
beat waits at the head of the fill buffer.

5 Latency and throughput
========================

The hit latency is counted from the rising edge at which ``hc_`` accepts the
command (edge 0) to the rising edge that first drives ``hd_valid`` high for
that command. The register stages are fixed in the following table, and the
figure is 10 cycles for a READ with a hit in its first issue group on an idle
block, in every slice. Each issue group before the first hit adds a cycle.

=====  =========================================================
Edge   Register stage
=====  =========================================================
0      intake register (command accepted)
1      issue register, after the split into stripe units
2      top link stage beside the slice
3      slice input register
4      lookup done; sector masks and slots registered
5      SRAM address and enable registered
6      SRAM captures the address; read data 218 ps later
7      slice output register, fed from the selected SRAM
8      top link stage beside the slice
9      return buffer
10     ``hd_`` output register; the first beat is valid
=====  =========================================================

The block accepts one command per cycle while the intake queue has room.
READs of up to 8 sectors that miss keep that rate at any address, because
each is one issue group and one run and spends one read-queue credit of
each slice that it covers. READ_FUA commands and READs that reach 2^45 keep
it while each is one run, in any order with the READs, because the
forwarder's commands wait in a queue of eight while their runs wait for
their turn at the round-robin ``mf_`` merge (specification, section 4). These
rates hold while ``mf_ready`` is high and no parked read is forwarded. A
longer READ takes one cycle per issue group. A longer forwarded command is
sent one run at a time in its turn at the merge, and the intake stops once
eight commands wait behind it. Hits
leave ``hd_`` at one beat per cycle while ``hd_ready`` is high. Behind each of
``hd_`` and ``mf_`` a spare register holds one more beat or run while the
ready input is low, so the transfers go on at one a cycle from the edge at
which ready rises again. ``hd_ready`` and ``mf_ready`` drive only the last
multiplexer in front of the output registers.

A fill beat and its credit pass the stages in the following table, counted
from the rising edge at which the ``beN_fl_`` ports take the beat (edge T),
on a link whose fill buffer is empty and whose write waits for no read.

=====  ====================================================================
Edge   Register stage
=====  ====================================================================
T      top fill stage beside the back-end port; the beat is taken
T      a last or error beat ends its fill for every READ accepted here or
       later
T+1    slice input register
T+2    fill-buffer entry, written to its SRAM or dropped in the next cycle
T+3    count of credits owed
T+4    ``fl_credit`` register; ``beN_fl_credit`` is high in the next cycle
T+5    credit counted by the back end, which may send with it
T+6    earliest edge that takes a beat sent with that credit
=====  ====================================================================

The credit loop is therefore six edges, from taking a beat to taking the
beat sent with its credit. A write that waits for a read of its SRAM
lengthens it by the cycles it waits. With eight credits a back end keeps
one beat per cycle as long as such waits add no more than two cycles to the
loop.

The end of a fill is seen at the ports as follows. A READ accepted on
``hc_`` at or after the edge that takes the fill's last or error beat sees
the fill ended, so its sector hits after a good fill and is forwarded as a
miss after an error. This holds when the last beat's write waits for no read
of its SRAM. Each cycle that the write waits moves that edge one later, and
an error beat never waits. A READ accepted before that edge finds the slot
pending and is a late hit, returned or forwarded when the fill ends.

6 AHB-Lite registers
====================

6.1 Transfers
-------------

The slave decodes ``ahb_haddr[11:2]``. It accepts NONSEQ and SEQ transfers of
word size, and gives an OKAY response with no wait state to IDLE and BUSY
transfers. A transfer gets a two-cycle ERROR response when its size is not a
word, its address is not listed below, or it needs the core while the core is
in reset. ``ID`` and ``STATUS`` are served in the ``hclk`` domain. Every other
register lives in the core domain and is reached through a request and
acknowledge crossing, with ``ahb_hreadyout`` low meanwhile. While
``hresetn`` is low the slave holds ``ahb_hreadyout`` high with an OKAY
response and takes no transfer.

6.2 Register map
----------------

The registers are listed in the following table. Counters are 32 bits,
wrap, and are cleared by a core reset and by ``STAT_CLEAR``. Writes to
read-only registers are ignored with an OKAY response while the core is out
of reset (section 7.2). Bits that the table does not list read 0 and ignore
writes, and ``STAT_CLEAR`` reads 0.

======  =============  ====  ===========  ===============================================
Offset  Name           Type  Reset        Content
======  =============  ====  ===========  ===============================================
0x000   ID             RO    0x5350_4601  block identifier and revision
0x004   CTRL           RW    0x0000_0001  [0] read-ahead enable
0x008   WINDOW         RW    0x0830_0410  [7:0] initial, [15:8] minimum, [23:16] maximum,
                                          [31:24] step, all in sectors
0x00C   TICK           RW    0x0000_FFFF  [19:0] time-out tick period minus one, in cycles;
                                          a write starts a new period
0x010   STATUS         RO    (state)      [0] core in reset
0x014   STAT_CLEAR     WO    0            writing 1 to [0] clears every counter
0x018   STREAM_SEL     RW    0            [4:0] stream-table entry shown in STREAM_INFO
0x01C   STREAM_INFO    RO    0            [0] valid, [1] confirmed, [3:2] generation,
                                          [15:8] window, [27:16] stride; 0 for an
                                          entry that is not valid
0x040   CMD_READ       RO    0            READ commands accepted
0x044   CMD_INVAL      RO    0            INVALIDATE commands accepted
0x048   CMD_OTHER      RO    0            READ_FUA and reserved commands accepted
0x04C   SECT_HIT       RO    0            sectors returned on ``hd_``
0x050   SECT_LATE      RO    0            sectors that found their slot pending
0x054   SECT_MISS      RO    0            sectors forwarded on ``mf_``
0x058   INSERTS        RO    0            read-ahead inserts sent to the slices
0x05C   EVICT_UNUSED   RO    0            valid slots evicted before any read
0x060   FILL_ERROR     RO    0            fills that ended with an error
0x064   TIMEOUT        RO    0            slots that timed out
0x068   STREAMS        RO    0            stream-table entries confirmed
======  =============  ====  ===========  ===============================================

The window limits take effect as ``minimum <= window <= min(maximum, SLOTS)``,
for stored windows as well as new ones, and the maximum wins where the
limits cross.
A register write that is acknowledged takes effect before the next command is
looked up. A write that ends in ERROR because the core entered reset may or
may not have been written, and the core reset restores the default anyway.

7 Resets
========

7.1 Reset lengths
-----------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, and is also synchronized, on both edges, into
the other domain. Each reset must be held low for at least 8 ns with both
clocks running. That is four ``hclk`` periods, enough for the other domain's
two-stage copy to capture it, and more than nine ``clk`` periods, well above
the two ``clk`` edges after ``rst_n`` falls in which every core register is
cleared. ``hclk`` may stop between transfers, outside a reset.

7.2 Core reset alone
--------------------

While the core is in reset, ``hc_ready``, ``hd_valid``, ``mf_valid``,
``beN_ra_valid``, ``beN_fl_credit``, ``beN_link_up`` and ``hc_link_up`` are
low, from the moment ``rst_n`` falls. The stream table, the slices and every
queue are cleared, and configuration registers return to their reset values.
The fabric domain keeps working: ``ID`` and ``STATUS`` are read, and every
other access gets ERROR, writes to read-only registers included, until the
second ``hclk`` edge after the core's synchronized reset ends, when the
fabric's copy of it has risen. The core is
ready
for a command in the first cycle after its synchronized reset ends, with
``hc_ready`` high.

7.3 Fabric reset alone
----------------------

While the fabric domain is in reset, the slave takes no transfer. The core
keeps working with its configuration. A request that was in flight across
the crossing when ``hresetn`` fell either completes in the core or does not
start there, and its data is never corrupted, because the crossing's data
registers are not reset and change only when a new request starts. The core
half of each crossing is held in reset by its two-stage copy of ``hresetn``
until that copy ends, and a new transfer is accepted in the first cycle after
the fabric reset ends.

8 Slice ports
=============

The slice ``spf_slice`` is hardened once and placed eight times. Its ports
are listed in the following table. The back-end ports carry the same
transfers as the top's ``beN_`` ports. Every input is registered at the
slice's edge, and every output comes from a register, apart from the gating
by ``rst_n``. The one exception is ``ra_ready``, which clears ``ra_valid`` in
its own cycle as valid/ready requires.

After ``rst_n`` rises, the slice keeps ``ra_valid``, ``fl_credit`` and
``link_up`` low for at least the two following cycles, because it registers
``rst_n`` before its own reset. The top's constraints give the release two
cycles to reach these outputs and rely on this rule, which the assertion
``a_release_quiet`` in ``bobolink_spf`` checks at every release.

==================  ====  =====  =====================================================
Port                Dir   Width  Function
==================  ====  =====  =====================================================
``clk``             in    1      core clock
``rst_n``           in    1      core reset, from the stage beside the slice
``scan_en``         in    1      scan shift enable
``scan_in``         in    7      scan chain inputs
``scan_out``        out   7      scan chain outputs
``lk_valid``        in    1      an operation for the lookup
``lk_op``           in    2      0 read, 1 invalidate, 2 insert
``lk_addr``         in    42     slice-local address; the stripe unit is [41:3]
``lk_mask``         in    8      sectors of the stripe unit (read, invalidate)
``lk_tag``          in    13     command tag (read)
``lk_sector``       in    16     command index of stripe offset 0 (read)
``lk_stream``       in    5      stream-table entry (insert)
``lk_gen``          in    2      entry generation (insert)
``lk_tick``         in    1      time-out tick
``rs_valid``        out   1      result of a read operation
``rs_hit``          out   8      sectors found valid
``rs_pend``         out   8      sectors found pending (late hits)
``rs_miss``         out   8      sectors not held
``rs_credit``       out   4      read-queue credits returned this cycle, 0 to 2;
                                 bits [3:2] are 0
``dt_valid``        out   1      a beat or a miss record
``dt_miss``         out   1      a forwarded parked read; ``dt_data[41:0]`` is its address
``dt_data``         out   128    beat data
``dt_tag``          out   13     command tag
``dt_sector``       out   16     index of the sector within its command
``dt_last``         out   1      last beat of the sector (set on a miss record)
``dt_credit``       in    1      one return-buffer entry freed at the top
``ev_valid``        out   1      a window event
``ev_kind``         out   1      0 late hit, 1 unused eviction
``ev_stream``       out   5      stream-table entry stored in the slot
``ev_gen``          out   2      generation stored in the slot
``ev_fill_error``   out   1      a fill ended with an error
``ev_timeout``      out   1      a slot timed out
``ra_*``            out   49     read-ahead request, as ``beN_ra_*``
``fl_*``            in    137    fill beats, as ``beN_fl_*``
``fl_credit``       out   1      fill credit, as ``beN_fl_credit``
``link_up``         out   1      as ``beN_link_up``
==================  ====  =====  =====================================================

8.1 Lookup link
---------------

The top sends at most one operation per cycle to a slice, and the slice takes
every one; ``lk_`` has no ready. An operation sampled at edge t gives its
``rs_valid``, ``rs_hit``, ``rs_pend`` and ``rs_miss`` from the registers loaded
at edge t+1, and its ``ev_`` event from the register loaded at edge t+2.
A read with ``lk_mask`` bit j set asks for the sector at offset j of the
stripe unit, whose command index is ``lk_sector + j`` modulo 2^16. The slice
holds eight read-queue entries, each for one read with queued sectors. The
top holds one credit for each and sends a read only while it holds one for
the slice, which the read spends. The slice returns the credit through
``rs_credit``, from the register loaded at edge t+2 when the read takes no
entry, or else from the register loaded at the second edge after the read
engine takes the entry's last sector.

8.2 Data link
-------------

The slice sends a beat or a miss record only while it holds a data credit.
It starts with eight, the depth of its return buffer at the top, and each
``dt_credit`` pulse returns one. The 32 beats of one sector leave in order,
with no other sector's beat or miss record between them.

8.3 Events
----------

The lookup gives at most one window event per cycle. A read with late hits
gives one late-hit event, named by the stream and generation of its lowest
pending sector's slot. An insert that evicts a valid slot that was never read
gives one unused-eviction event with that slot's stream and generation.
``ev_fill_error`` and ``ev_timeout`` pulse once per fill error and once per
timed-out slot.
