.. ===========================================================================
.. spec.rst   Bobolink-SPF specification
.. ===========================================================================

==========================
Bobolink-SPF specification
==========================

Bobolink-SPF is the sequential-stream detector and striped read-ahead buffer
of an NVMe SSD controller. Host reads are looked up in eight slices of sector
buffers. Hits are returned from SRAM at one 128-bit beat per cycle, and misses
are forwarded to the normal read path. A 32-entry stream table recognizes
sequential and strided streams and keeps each one's read-ahead window filled
from the eight back-end flash controllers. The block is built in ASAP7 for
1.175 GHz at the SS corner (0.63 V, 100 C), as one top level ``bobolink_spf``
and eight placements ``u_slice0`` to ``u_slice7`` of one hardened slice
``spf_slice``. Ports, transfers and registers are defined in the Bobolink-SPF
interface definition. Figures marked with a run name are taken from that run
in the project's table of runs.

1 Parameters
============

The fixed sizes of the design are listed in the following table.

===================================  ======  ===========================================
Parameter                            Value   Note
===================================  ======  ===========================================
``SLOTS``, directory slots a slice   64      accepted 8 to 64 in steps of 8
SRAMs a slice                        8       ``SLOTS/8`` of ``fakeram_256x128``
stream-table entries                 32      5-bit stream number, 2-bit generation
read-queue entries a slice           8       one per read with queued or parked sectors
fill buffer a slice                  8       beats, credit based
fill stage a back end, at the top    1       register stage on the ``beN_fl_`` inputs
return buffer a slice, at the top    8       beats, credit based
intake queue                         4       commands
miss descriptors                     8       issue groups waiting for their miss runs
near-match distance                  4095    sectors, the largest stride
scan chains a slice                  7       ``scan_in[6:0]``, ``scan_out[6:0]``
scan chains of the top               24      23 on ``clk``, 1 on ``hclk``
scan ports of the top                80      ``scan_in[79:0]`` and ``scan_out[79:0]``
===================================  ======  ===========================================

1.1 Choice of SLOTS
-------------------

``SLOTS`` was set after the first synthesis of the slice, to the accepted
value that comes nearest 35,000 cells a slice. The counts of the two trials
are listed in the following table (runs ``synth_slice_slots48`` and
``synth_slice_slots64``).

=====  ======  =========  ====  =====  ===========
SLOTS  Cells   Registers  SRAM  SLVT   Area (um2)
=====  ======  =========  ====  =====  ===========
48     27,056  6,593      6     19.3%  12,375
64     33,471  7,673      8     24.6%  16,048
=====  ======  =========  ====  =====  ===========

Each eight slots add one SRAM and about 3,200 cells. The value nearest
35,000 cells would lie near 68 slots, above the accepted range, so the
largest accepted value, 64, is used. It is set in ``rtl/spf_defs.vh``.

1.2 Scan chains
---------------

No chain may hold more than 1,200 flops. A slice has 7,928 registers at
``SLOTS`` = 64, so seven chains of 1,132 and 1,133 flops are used. The 56
slice chains pass through the top to its ports, which gives 80 chains in
all. The top's 26,130 scan flops (the fill stages of section 5.1, the spare
register behind ``hd_`` and the forwarder's queue included), of which 101 are
on ``hclk``, form 23 chains on ``clk`` of 1,131 and 1,132 flops and one chain
on ``hclk`` (run ``top_rate9``, clock stage).

2 Slice
=======

2.1 Slot state
--------------

Each slot of the sector directory holds the fields below. Slot ``s`` keeps
its sector in SRAM ``s / 8``, beat ``b`` at word ``{s % 8, b}``.

==============  =====  ====================================================
Field           Bits   Meaning
==============  =====  ====================================================
valid           1      the slot holds its sector
pending         1      a fill is outstanding
stale           1      invalidated or timed out, never matches a lookup
requested       1      the read-ahead request has left on ``ra_``
used            1      set by a hit or a late hit since the slot's allocation
addr            42     slice-local sector address
stream          5      stream-table entry that inserted the slot
gen             2      that entry's generation at the insert
reads           5      queued or parked reads on the slot
age             2      ticks seen while pending
==============  =====  ====================================================

A slot is free when neither valid nor pending. It matches address A when it
is valid or pending, not stale, and its addr equals A. At most one slot
matches any address.

2.2 Lookup
----------

The lookup takes one operation a cycle and never stalls. It compares the
operation against all slots, decides hit, pending or miss for each sector,
chooses a victim for an insert, and decides the new slot state in that same
cycle, so that the next operation is compared against it. The compare and
the victim choice cannot be split over two cycles, because the next
operation depends on the slot state they decide. A fill that completes in
the lookup cycle is seen by the compare, and the slot counts as valid. A fill
error and a time-out processed in the lookup cycle are seen by the compare
too, so the slot counts as free or stale, and a slot freed by an error can be
the victim of an insert in that cycle.

What uses the outcome runs in the next cycle, the result cycle, from the
registered hit and pending masks and the slot of each sector. In the result
cycle a hit may start its SRAM read, the read's read-queue entry is made, a
read that needs no entry gives its credit back and the window event is
formed. An insert's victim takes
its address, stream and generation from held registers in the result cycle.
In that cycle the victim counts as pending for every other lookup, and the
compare uses the held address.

* Read: for each sector in the mask, a matching valid slot is a hit and a
  matching pending slot is a late hit. Either raises the slot's reads in the
  lookup cycle and is queued in the read's read-queue entry in the result
  cycle. Any other sector is a miss.
* Invalidate: every matching slot for a sector in the mask is marked stale.
* Insert: if a slot matches the address, nothing happens. Otherwise a victim
  is chosen. If there is none, the insert is dropped. The victim gets the
  address, stream and generation, pending set, requested, used, stale and age
  cleared. A victim that was valid, not stale and not used gives an
  unused-eviction event.

2.3 Victim choice
-----------------

A slot is never chosen while it is pending or its reads count is not zero.
Among the others, the first class that has a member is taken, in the order
free, stale, used, unused. Within a class the slot found first from the
allocation pointer upwards, wrapping, is taken. The pointer moves to the slot
after each victim, so unused slots leave in the order in which they were
allocated.

2.4 Read engine
---------------

A read-queue entry holds one read: its tag, command index and stripe unit,
and the slot of each of its queued sectors. A queued sector is parked while
its slot is pending, ready once the slot is valid, and forwarded once its
slot's fill fails. The engine serves one sector at a time. A ready sector
gives 32 beats, at one beat a cycle while data credits last, and a forwarded
sector gives one miss record. Sectors are taken in any order. The design
takes the entries in turn and the lowest sector of an entry first. The
engine takes a sector in the cycle in which it chooses it, and keeps the
sector's tag, command index, slot and address itself, so an entry is free
from the edge after the engine takes its last sector. The last beat lowers
the slot's reads. A forwarded sector lowers nothing, because the fill error
or time-out that forwarded it has cleared the slot's reads. Reads take
priority over fill writes at each SRAM.

When the engine is idle, holds a data credit and has no ready or forwarded
sector waiting, the lowest hit sector of a read bypasses the read queue. It starts its SRAM
read at the end of its result cycle, one cycle after the lookup, so its
first beat follows the stages of section 5. A read with no other hit or late
hit takes no entry. A sector queued in the result cycle takes the fill
completion, fill error and time-out of that cycle as a parked sector would,
so it is made ready or forwarded.

2.5 Fill receiver and time-out
------------------------------

Fill beats enter an eight-beat buffer and are written to the SRAM of their
slot when no read uses it or may use it in that cycle. While the read engine
is free, fill writes are held back from every SRAM that holds the slot of a
ready queued sector or of a hit in the result cycle, so the write grant
never waits for the engine's choice. A fill
completes in the cycle in which the SRAM takes the write of its last beat,
which was granted in the cycle before, so the compare never depends on the
port grant of its own cycle. The slot then turns valid and its parked reads
turn ready. A completed fill on a stale slot leaves it valid and stale. A
fill error frees the slot, clears its reads and forwards its parked reads. A
time-out forwards the parked reads, clears reads and sets stale, and the slot
stays pending until its fill ends.

A tick that finds a slot's age at 3 marks its time-out as due. Due time-outs
are processed one a cycle, lowest slot first, and a due time-out is dropped
when the fill ends first. A stale pending slot with no reads is not timed
out, because it has nothing to forward, so each slot gives at most one
``ev_timeout`` pulse. The lowest due slot also waits while the last beat of
its fill is at the head of the fill buffer, and no other slot is processed
before it. A slot starts to age in the cycle after its allocation. The
reads of a queued sector's slot are lowered in the cycle in which the SRAM
takes the read of its last beat.

3 Stream table
==============

3.1 Entries
-----------

Each of the 32 entries holds valid, confirmed, generation, the last command's
start and length, a stride, the read-ahead position (next predicted command
and offset within it), the count of sectors issued ahead, the window, and a
5-bit recency rank for least-recently-used replacement.

3.2 Search and update
---------------------

Only READs whose whole range lies below 2^45 take part. For a READ of L
sectors starting at S, each valid entry e computes ``d = S - e.start``
modulo 2^48. The entry is a near match if ``0 < d <= 4095``, and a predicted
match if it is also confirmed with ``d = e.stride``. The lowest-numbered
predicted match is taken, else the lowest-numbered near match.

* Matched entry, ``d`` equal to its nonzero stride: if not yet confirmed it
  becomes confirmed, ``STREAMS`` counts it, and the read-ahead position is
  set to the command at ``S + d``, offset 0, with nothing issued ahead. If
  already confirmed and L equals the entry's length, the issued-ahead count
  falls by ``min(ahead, L)``, and the position is reset as above when it lies
  at or below S. If L differs from the entry's length, the position is reset
  as above, because the position and the issued-ahead count were built on
  commands of the old length. The position is compared with S, so with a
  window shorter than the command and an unchanged length the issuer may
  still send the rest of the command just received, which the command before
  had predicted.
* Matched entry, another ``d``: the stride becomes ``d`` and the entry is
  unconfirmed.
* In both cases start and length become S and L, and the entry becomes the
  most recently used.
* No match: the first invalid entry, else the least recently used one, is
  taken. Its generation rises by one, and it becomes valid, unconfirmed,
  with stride 0, start S, length L, the initial window and the most recent
  rank.

Back-to-back commands of one stream are forwarded, so each command sees the
table as updated by the one before.

3.3 Depth controller
--------------------

Each cycle, for each entry, the late-hit and unused-eviction events from all
eight slices whose stream and generation match the entry are counted. Events
whose generation does not match are dropped. With at least one late hit the
window rises by the step, otherwise it falls by the number of unused
evictions, and it is then held within ``minimum`` and
``min(maximum, SLOTS)``. The window never exceeds ``SLOTS`` because a
stream's sectors may all fall in one slice. The window is written at the
third edge after the event leaves the link stage beside its slice. An
allocated entry takes the initial window one cycle after its allocation, and
events counted in the allocation cycle are dropped.

A write to ``WINDOW`` applies to the stored windows as well. Within two
cycles after the write reaches the core, every valid entry whose window lies
outside the new limits takes the nearer limit, with no event of its own.
Where the minimum exceeds ``min(maximum, SLOTS)``, the window and the initial
window are ``min(maximum, SLOTS)``.

3.4 Read-ahead issuer
---------------------

While read-ahead is enabled, the issuer picks a confirmed entry with fewer
sectors issued ahead than its window, round robin over the entries from
entry 0 after a reset, each pick starting after the entry picked before (the
order decides which slot each insert takes), and sends
the sector at its read-ahead position to the owning slice as an insert. The
insert goes in a cycle in which the issue group at the head of the intake
queue does not cover that slice, whether or not that group issues. The issuer
then moves the position to the next sector of the predicted command, or to
offset 0 of the command one stride further after its last sector, and counts
one sector issued ahead and one ``INSERTS``. A position at or above 2^45 is
not issued. The issuer sends at most one insert every four cycles, and waits
while a command update reads the position fields. That is eight times the
sector rate at which hits leave ``hd_``, so the window of a stream that hits
stays full.

4 Return unit
=============

Each slice has an eight-beat return buffer at the top, which holds both
sector beats and miss records. The return unit streams one sector at a time
onto ``hd_``, taking the next sector from any slice whose buffer holds its
first beat, round robin. The ``mf_`` output merges ten sources round robin:
the miss runs of the issue groups, the whole-command forwarder (READ_FUA and
READs that reach 2^45), and the miss records of the eight slices, each
rebuilt as a run of one sector. The forwarder holds the command that it
sends as runs of up to eight sectors, and a queue of eight whole commands
waits behind it. It takes the next command in the cycle in which its last run
is taken, from the queue, or straight from the intake when the queue is
empty. The intake starts a forwarded command in every cycle in which fewer
than eight wait in the queue. A forwarded command's first run is requested
at the merge one edge after the intake starts it, and the runs of an issue
group seven edges after it issues. Commands of one run each, in any order,
therefore bring at most W + 6 runs to the merge in any W cycles, while the
merge takes one a cycle with ``mf_ready`` high. With no parked read
forwarded, at most six runs then wait besides the one taken and at most
seven commands wait in the queue, so the intake never waits for it. The miss runs of an issue group are formed
from the ``rs_miss`` masks of all its slices, which return a fixed number of
edges after the issue register (section 5), and up to eight issue groups may
wait for their runs.

Each of ``hd_`` and ``mf_`` leaves from an output stage with a spare
register in front of it. The merge takes a beat or a run only while the
spare register is empty, and every word that it takes is written into the
spare register's data. The spare register becomes full only at an edge at
which the output register holds a word, ready is low and the merge takes
another. The output register loads from the spare register first, else
straight from the merge, so a beat of an idle block passes from its return
buffer to ``hd_`` in one edge, and while the host holds ``hd_ready`` or
``mf_ready`` low one more beat or run waits in the spare register. A word
in the spare register goes out at the edge after the transfer that ends the
stall, with no idle cycle between them. A core reset empties both spare
registers with the output registers.

``hd_ready`` and ``mf_ready`` are used only as the select of the last 2:1
multiplexer in front of each register of their output stage: the output
word, its valid, the spare register's valid and the pulse that the
statistics counters take for a returned sector or a forwarded run (161
registers behind ``hd_ready`` and 67 behind ``mf_ready``). Both inputs of
each multiplexer are computed from registered state. Neither ready reaches
a return buffer, a link credit or a merge's arbitration, so the port's
input budget is spent on its buffer tree and one cell. These registers take
no clock gate, and synthesis keeps the multiplexers as a module of their
own (``spf_ready_select``), because flat synthesis split some bits into two
cells.

5 Pipeline and hit latency
==========================

A command accepted on ``hc_`` enters the intake queue, whose entry 0 is the
intake register. The head command is split into issue groups of up to eight
stripe units, at most one stripe unit a slice, and one group a cycle is
loaded into the issue register. An issue group of a READ issues only while
every slice that it covers holds a read-queue credit and fewer than eight
issue groups wait for their miss runs. The intake holds one credit for each of a slice's eight
read-queue entries and spends one for each read that it sends to the slice.
A read that needs no entry gives its credit back from the ``rs_credit``
register at the end of its result cycle, and an entry gives its credit back
from that register at the second edge after the engine takes its last
sector (section 2.4). A credit spent at edge 1 can be spent again at edge 8, so reads that
miss hold at most seven of a slice's credits and issue at one a cycle, all
in one slice included. An operation then passes one link stage beside its
slice and the slice's input register before its lookup.

The hit latency is counted from the edge that accepts the command (edge 0)
to the edge that first drives ``hd_valid`` high for it. The register stages
of a READ that hits on an idle block are listed in the following table. The
figure is the same in every slice, because every slice has one link stage
each way and the same pins.

=====  ==================================  =====================================================
Edge   Register                            Content
=====  ==================================  =====================================================
0      intake register                     command accepted
1      issue register                      one lane a slice, after the split into stripe units
2      top link stage                      operation beside the slice
3      slice input register                operation at the slice's edge
4      result register                     end of the lookup cycle: sector masks and slots
5      SRAM port register                  address and enable of the read
6      SRAM                                address captured, read data 218 ps later
7      slice output register               beat from the selected SRAM
8      top link stage                      beat beside the slice
9      return buffer                       beat in the slice's buffer at the top
10     ``hd_`` output register             first beat valid
=====  ==================================  =====================================================

The first beat is therefore valid 10 cycles after the command is accepted,
which is the limit of the Bobolink-SPF architecture plan and leaves no
margin. The plan's table had nine stages and one cycle of margin, and the
result register takes that cycle. In the placement of run
``slice_place_64_onerow`` the paths from the slice input register through the
compare into the SRAM port registers, the fill receiver, the read engine and
the event registers missed 851 ps by up to 203 ps, and by 238 ps after the
clock tree. With the result register they met at both stages in run
``slice_place_64``.

A slice's ``rs_valid``, ``rs_hit``, ``rs_pend`` and ``rs_miss`` still leave
from registers loaded at the end of the lookup cycle, so the miss runs of
section 4 see them at the same edge as before. ``rs_credit`` and the ``ev_``
event leave one edge later, from registers loaded at the end of the result
cycle.

5.1 Fill link
-------------

Each back end's fill inputs pass one register stage at the top, the fill
stage ``g_fill[N].u_fill``, before the slice's own input register. The stage
stands beside the back-end port, so that the wire to the slice pin starts
from a register (section 6.2). Every back end has the stage, so the eight
links have one latency and the one slice netlist keeps one budget. The
stage's valid is cleared synchronously from its own slice's ``rst_n`` (the
``slice_rst_n`` register of the same back end's link stage), and its slot,
data, last and error fields load every cycle, as the slice's input register
does. The valid follows the slice rather than the core reset because the
core reset ends one edge earlier, and a beat taken at that edge would reach
a slice input register still in reset (section 8.2).

Edges of the fill link are counted from the edge at which the fill stage
takes a beat at the ``beN_fl_`` ports (edge T), as the hit latency is
counted from the edge that accepts a command. The beat is in the slice input
register at T+1 and in a fill-buffer entry at T+2, and it leaves the buffer
in the cycle in which it is at the head, unless its write waits for a read
of the same SRAM. The pop raises the count of credits owed at T+3, the
credit register loads at T+4, so ``beN_fl_credit`` is high in the cycle
after T+4, and the back end counts the credit at T+5. A beat sent with that
credit is taken at T+6 at the earliest. The loop is therefore six edges from
taking a beat to taking the beat sent with its credit, one more than without
the stage. The edges are listed in the Bobolink-SPF interface definition,
section 5.

Eight credits cover a loop of up to eight cycles. A back end that sends
one beat a cycle therefore holds two spare credits, and it does not wait
while fill writes are held back by reads for up to two cycles in all. Every
beat in the fill stage, the slice input register or the buffer was sent
against a credit that has not yet come back, so the buffer never holds more
than its eight beats. Neither the buffer depth nor the credit count needs to
change. Fills complete, and parked reads on them wake, one cycle later than
without the stage. The edge from which a READ accepted at the ports sees a
fill ended is given in the Bobolink-SPF interface definition, section 5,
with its condition that the last beat's write waits for no read. The hit
latency is unchanged.

6 Floorplan
===========

6.1 Slice
---------

The slice is a rectangle with its eight SRAMs in one row along the top edge
and its logic below them. The outline follows from the memory row and the
cell area at 62% utilization, as derived in the following table. Figures
that rest on the cell count come from run ``slice_place_64``.

==================  ==================================================  ======================
Figure              Derivation                                          Value
==================  ==================================================  ======================
memories            ``SLOTS/8`` of 16.72 um x 84.0 um                   8, 11,235.8 um2
cell area           synthesized cells, each flop at its scan twin's     5,553.2 um2
                    size
growth              taps, repair buffers and the scan enable tree       6%
core area           (memories + cells x 1.06) / 0.62                    27,616 um2
memory pitch        16.72 um + 8.0 um pin channel, up to 0.432 um       25.056 um
core width          8 pitches + 1.08 um gap + 16.2 um strip             217.728 um
core height         core area / core width, up by 1.08 um until the     128.520 um
                    memory pins lie on the M4 tracks
die                 core + 2.16 um on each side                         222.048 um x 132.840 um
==================  ==================================================  ======================

The memories hang from the top edge of the core, MX, each with its 8 um pin
channel on its left. MX turns the clock, address and enable pins to the lower
end of that channel, next to the cell rows. Each memory has a keep-out of the
channel on its left, 2.16 um below and 1.08 um on its right, and row pieces
shorter than 14 um are removed. The strip of 16.2 um right of the row holds
the input and output registers and keeps the clock pin clear of the row.
Above the top-facing pins the strip is closed to cells, except for its top
row, because the read-data select of all eight banks settled there and
overflowed global routing with some 770 wires up and down the strip
(slice routing run record). The
directory, lookup and fill buffer lie below the row, between the back-end
pins and the top-facing pins, so fill data flows in from the lower left and
hit data leaves at the right. Tap cells stand every 25 um.

The pins are placed once, to suit all eight placements, as listed in the
following table. Pins stand four tracks apart.

=====================================  =================================  =====
Pins                                   Edge                               Layer
=====================================  =================================  =====
``fl_*``, ``ra_*``, ``link_up``        bottom, from the left corner       M5
``dt_*``, ``rs_*``, ``ev_*``           right, below the middle            M4
``lk_*``, ``scan_*``, ``rst_n``        right, above the middle            M4
``clk``                                right, at the middle               M4
``VDD``, ``VSS``                       straps across the whole slice      M6
=====================================  =================================  =====

The slice uses M1 to M6. Signals route on M2 to M6 and clock nets on M4 to
M6. The power grid uses M1, M2, M5 and M6 (section 9).

Every output pin is driven by one ``BUFx6f_ASAP7_75t_L``
placed 3 um inside the pin, whose net to the pin is kept from repair. The
slice's own constraints load an output with 4 fF only, while the top's
wires from the pins run up to some 230 um to the link stages and back-end
ports; without the strong cell at the pin, the slice's timing view gave an
output 230 ps of slew and some 500 ps of clock-to-output at the top's load
(run ``top_clean``; the top-level closure run record, section 9).

6.2 Top
-------

The outline is an L. The NVMe host-interface block sits in the notch at the
upper right. The layout is a grid of slice-sized cells, three columns by five
rows, with channels of at most 12 um between them. Positions are given as
(column, row) from the lower left. The placements are listed in the
following table. The slices are never rotated by 90 degrees, because the
cell rows of a 7 nm block must match the top, and the right column is
mirrored so that its top-facing pins face the top logic.

=============  ==========  ===========  ===========================================
Instance       Cell        Orientation  Back-end pins of the top
=============  ==========  ===========  ===========================================
``u_slice4``   (0,0)       R0           ``be4_`` on the bottom edge
``u_slice0``   (0,1)       R0           ``be0_`` on the left edge
``u_slice1``   (0,2)       R0           ``be1_`` on the left edge
``u_slice2``   (0,3)       R0           ``be2_`` on the left edge
``u_slice3``   (0,4)       R0           ``be3_`` on the left edge
``u_slice5``   (1,0)       R0           ``be5_`` on the bottom edge
``u_slice6``   (2,0)       MY           ``be6_`` on the bottom edge
``u_slice7``   (2,1)       MY           ``be7_`` on the bottom edge, over ``u_slice6``
=============  ==========  ===========  ===========================================

The top logic (intake, stream table, return unit, register block and clock
entry) fills cell (1,1), the channels and the band beside the notch. The
notch covers the upper three cells of the right two columns. A band of the
top runs between the left column and the notch and holds the turn-ins to the
pins of ``u_slice1`` to ``u_slice3``. It is 24 um wide, twice the minimum of
12 um, because some 600 wires a slice turn from M4 into it and a band of
12 um overflowed at its foot (top level placement run record). The links of ``u_slice2`` and ``u_slice3`` may run over the left
column on M7 and enter through the row channels. The outline is derived from
the slice abstract as listed in the following table, with the values from run
``top_place_64``.

====================  ==============================================================
Figure                Derivation
====================  ==============================================================
slice outline         from the slice abstract
column pitch          slice width + 12 um, down to the 0.054 um site
row pitch             slice height + 12 um, down to the 0.27 um row
bottom margin         4.32 um below the bottom row of slices
die width             two column pitches + slice width + 0.2 um, up to the site
die height            4.32 um + four row pitches + slice height + 0.3 um, up to the row
band                  24 um from the right edge of ``u_slice1``, up to the site
notch                 from the band's right edge and the bottom of ``u_slice1`` to
                      the upper right corner
notch share           notch area over the bounding box, about 39%
====================  ==============================================================

The core keeps one row from the bottom and top edges. The notch carries a
placement blockage and an obstruction on every routing layer, and the rows
stop 1 um short of it. A notch of exactly a third has no rectangular fit on
this grid, and this one keeps every slice at its back-end edge or one slice
from it.

The top-level pins are placed as listed in the following table.

==============================================  ===============================================  ======
Pins                                            Edge                                             Layer
==============================================  ===============================================  ======
``be0_`` to ``be3_``                            left, in the row channel below each slice        M4, M6
``be4_``, ``be5_``, ``be6_``                    bottom, straight below the slice's own pins      M5
``be7_``                                        bottom, just left of the ``be6_`` pins           M7
``mf_``                                         bottom, in the channel between ``u_slice5`` and  M3
                                                ``u_slice6``
``clk``, ``rst_n``, ``hclk``, ``hresetn``       notch's horizontal inner edge, at the corner     M5
``scan_en``                                     notch's horizontal inner edge, at the corner     M5
``ahb_``, ``hd_``, top scan chains              notch's horizontal inner edge, right of the      M5, M7
                                                corner
slice scan chains                               beside each slice's scan pins: the band, the     M4, M5
                                                notch, the bottom edge or the inner corner
``hc_``                                         notch's vertical inner edge, above the corner    M4, M6
==============================================  ===============================================  ======

The top routes signals on M2 to M7 and clock nets on M4 to M7. Over a slice
it can route only on M7, which is vertical, so horizontal buses use the
channels and the band. M8 and M9 carry only power.

The fill stage of each back end (section 5.1) is placed beside its
``beN_`` pins. ``be7_``'s pins lie below ``u_slice6``, and the wire from its
stage to the ``fl_`` pins of ``u_slice7`` crosses ``u_slice6`` on M7, where
no repeater can stand. That wire is about 149 um of M7.

The slice's 525 ps budget of its back-end pins was set for an unregistered
path, the top's 425 ps port budget and 100 ps of route. Like every budget of
the slice's functional constraints, it is referenced to the clock arrival at
the slice register nearest the mean register arrival. The fill stage is a
top flop, and the top's tree holds its flops at the mean slice pin plus the
slice's own register mean (section 7.1), so the stage launches close to that
edge. The stage's clock-to-output delay and the wire to the ``fl_*`` pins
therefore have the 525 ps less the stage's lateness behind its slice's
register mean. In release 1.1 the stages are clocked at 545.2 to 560.6 ps at
SS, from 29.3 ps before to 12.1 ps after their slice's register mean
(Bobolink-SPF hand-off tables, section 4). The budgets and their reference
edges are listed in the following table.

==================================  ================================  ==========
Path                                Reference edge                    Budget
==================================  ================================  ==========
``beN_fl_*`` port to fill stage     mean top register arrival         425 ps
                                                                      input
                                                                      delay
fill stage to slice ``fl_*`` pins   slice register mean arrival       525 ps
``ra_*``, ``fl_credit``,            slice register mean arrival, to   100 ps of
``link_up`` through the top         the port                          route
==================================  ================================  ==========

The other back-end pins (``ra_*``, ``fl_credit`` and ``link_up``) still pass
the top without a register, with 100 ps of route. For ``be7_`` that route is
the same crossing of ``u_slice6`` and carries 52 wires (49 of ``ra_*``,
``ra_ready``, ``fl_credit`` and ``link_up``). In release 1.1 every slice
placement meets these budgets at SS and FF on the router's extraction.

Hold is referenced to the same edges. The ports have a minimum input delay
of 0 ps at the mean top register arrival, so the path from a ``beN_fl_`` port
to its stage must cover the stage's lateness behind that mean and the hold
time. The path from the stage to the slice input register must cover the
hold figure of the slice's timing view at its ``fl_*`` pins and the lead of
the stage's clock over the slice's register mean.

7 Clocking and test
===================

7.1 Clocks
----------

The clocks are listed in the following table. Both have 25 ps setup and
8 ps hold uncertainty, cell and wire delays are derated by 5% either way,
and the SRAM, whose view is typical only, by 10%.

=========  ===================  ==============================================================
Clock      Period               Registers
=========  ===================  ==============================================================
``clk``    851 ps (1.175 GHz)   top logic, the eight slices and their SRAMs
``hclk``   2.0 ns (500 MHz)     AHB-Lite slave and the fabric half of the register crossing
shift      10 ns on both        every scan flop, with ``scan_en`` high
=========  ===================  ==============================================================

``clk`` and ``hclk`` are asynchronous. Only the register crossing and the
reset copies pass between them.

7.2 Clock tree
--------------

``clk`` enters at the inner corner. A trunk of its own, one repeater chain
a slice along the channel in front of the slice's clock pin, carries it to
the eight slice clock pins, and a tree built with a skew bound of 40 ps
carries it to the top's own flops. The slice chains are padded to the latest
of them, and the top's tree is padded so that its flops arrive at the mean
slice pin plus the slice's own register mean, which the slice's final stage
reports. Both are balanced again on the extracted route before the final
repair. Inside a slice the tree runs from the clock pin at the middle of the
right edge. Every clock buffer at both levels is LVT, because an RVT tree
gave the slice some 370 ps of insertion and the flat insertion some 740 ps
at SS. The SRAM
clock pins are taken off before the slice tree is built and then joined,
each through a buffer of its own, to the net that feeds the leaf buffer of
the nearest register. Each SRAM clock pin then sits at the depth of the flops
beside it, and its remaining offset from the mean register arrival is
reported per SRAM. Trees are sized for M5 wires and routed on M4 and above.

The clock targets are listed in the following table. They are measured flat,
across both levels, from the ``clk`` pin of the top.

==============================================================  ==========
Figure                                                          Target
==============================================================  ==========
insertion delay to every flop and SRAM clock pin                650 ps
skew across the core domain                                     120 ps
trunk from the inner corner to a slice clock pin (planned)      300 ps
clock pin to a slice's registers and SRAMs (planned)            200 ps
==============================================================  ==========

The fill stages are top flops and take the top's tree, so their arrival
is held to the mean slice pin plus the slice register mean, within the
tree's 40 ps bound. The stage of ``be7_`` lies about 670 um from the inner
corner, the farthest of the top's flops. No insertion figure has been
planned for that branch, and it is open until the top is laid out with the
stages.

``hclk`` has a small tree of its own for the register block at the inner
corner, and its skew is not part of the core domain.

7.3 Clock gates
---------------

Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind the wrapper
``spf_clock_gate``. Gates are placed on the slot fields of the directory, the
read-queue entries, the fill-buffer entries, the link stages, the
return-buffer entries, the miss descriptors, the search, position and window
fields of each stream-table entry, and the ``WINDOW`` and ``TICK``
registers. Each enable is ORed with its domain's reset, so gated registers are
cleared by a synchronous reset, and the gate's test enable is ``scan_en``,
so every gate is open while shifting.

7.4 Scan
--------

Scan is full. The flops are swapped for their scan twins after the
floorplan, and the chains are stitched by location after a first global
placement. ``scan_en`` reaches the scan flops through a buffer tree with a
fanout of at most 24. The modes are listed in the following table.

=========  ================  ==================================================
Mode       ``scan_en``       Constraints
=========  ================  ==================================================
func       0 by case         functional clocks, port budgets and exceptions
           analysis
shift      1 by case         10 ns on both clocks, 3 ns port budgets
           analysis
=========  ================  ==================================================

The chains are listed in the following table. No chain mixes ``clk`` and
``hclk``, and no chain ends on the first stage of a synchronizer. The four
flops of the two reset synchronizers have an asynchronous clear, have no scan
twin and are left out of the chains, as are the eight ``slice_rst_n``
stages of the link stages, which also have an asynchronous clear.

===================================  =========  ===================================
Ports                                Clock      Flops
===================================  =========  ===================================
``scan_in[7*N+6:7*N]``, same out     ``clk``    seven chains of ``u_sliceN``
``scan_in[78:56]``, same out         ``clk``    23 chains of the top
``scan_in[79]``, ``scan_out[79]``    ``hclk``   one chain of the register block
===================================  =========  ===================================

During the slice's hold repair after the clock tree the case analysis on
``scan_en`` is lifted, so hold is repaired on the shift paths too. The fill
stages join the top's chains, which are stitched by location, so a chain can
pass between stage groups at distant back ends, with the clock skew of the
far branches between them. The hold of those shift paths has not been
planned and is open until the top is laid out with the stages.

8 Resets
========

8.1 Structure
-------------

``rst_n`` and ``hresetn`` are active low. Each is asserted asynchronously
and released through a two-stage synchronizer in its own domain
(``u_resets.u_core_sync`` on ``clk``, ``u_resets.u_fabric_sync`` on
``hclk``). Every other register is reset synchronously from the
synchronizer's output, because no ASAP7 scan flop has an asynchronous reset,
and every clock-gate enable is forced open during reset. Each synchronized
reset is copied into the other domain through two more stages
(``u_resets.u_core_to_fabric`` and ``u_resets.u_fabric_to_core``). A
register beside each slice (``slice_rst_n`` of its link stage), cleared
asynchronously by ``rst_n``, copies the synchronized core reset to the
slice's ``rst_n`` pin, so that the long route from the inner corner stays off
the slices' back-end output paths. Each slice registers its pin once more
before use.

The outputs that offer or accept a transfer are gated by the asynchronous
side of the reset, so they drop in the partial cycle in which the reset
begins. ``hc_ready``, ``hc_link_up``, ``hd_valid`` and ``mf_valid`` are
gated by ``rst_n`` at the top. Each slice gates ``ra_valid``, ``fl_credit``,
``link_up``, ``rs_valid``, ``rs_credit``, ``dt_valid`` and the ``ev_``
strobes by its ``rst_n`` pin, which falls with ``rst_n`` because the
synchronizer clears asynchronously. ``hresetn`` forces ``ahb_hreadyout`` high
and ``ahb_hresp`` low.

8.2 Release
-----------

The events after a reset pin rises are listed in the following table. Edges
are counted from the first edge of the domain's clock after the pin rises,
when the rise meets the synchronizer's setup time, and one edge later
otherwise.

==================================================  ==========================
Event                                               Edge
==================================================  ==========================
core synchronizer output rises, top leaves reset    2nd ``clk`` edge
``hc_ready`` and ``hc_link_up`` high                after the 2nd
first command accepted on ``hc_``                   3rd ``clk`` edge
slice ``rst_n`` pins rise                           3rd ``clk`` edge
slice registers load their reset values             up to the 4th ``clk`` edge
fill stages take the ``beN_fl_`` ports              4th ``clk`` edge
slice input registers take the fill stages          5th ``clk`` edge
``beN_link_up`` high                                after the 5th
eight ``beN_fl_credit`` pulses                      after the 6th to the 13th
fabric synchronizer output rises                    2nd ``hclk`` edge
first AHB-Lite address phase taken                  3rd ``hclk`` edge
core half of the crossing leaves reset              2nd ``clk`` edge after the
                                                    fabric synchronizer rises
==================================================  ==========================

While the fabric synchronizer is still low after ``hresetn`` rises, the
slave shows ``ahb_hreadyout`` high with OKAY and takes no transfer.

Each fill stage follows its own slice's ``rst_n`` pin, one edge behind it.
The pin falls with ``rst_n`` at once, and the stage's valid is cleared at the
first edge after that, so a beat that the stage took before the reset began
reaches the slice input register at that edge and is cleared with the slice.
After the release the stage takes the port from the 4th edge, and a beat
taken there reaches the slice input register at the 5th, its first edge out
of reset. No beat is taken while the logic behind the port is in reset.
``beN_link_up`` stays low until after the 5th edge, and a back end holds no
credit before it, so a conforming back end offers no beat in that window
anyway.

8.3 Minimum length
------------------

Each reset must clear the registers of its own domain, and it must reach the
other domain through the two-stage copy, which needs the reset to stand
across two edges of the other clock. The needs are listed in the following
table.

===============================  =============================================  ====================
Need                             Condition                                      Length of the pin
===============================  =============================================  ====================
own-domain registers             one edge of reset at each register, given by   any pulse that
                                 the synchronizer, which holds its output low   clears the
                                 to the 2nd edge after release                  synchronizer
slice registers                  one edge more, through the slice's register    as above
                                 of ``rst_n``, so every core register is
                                 cleared by the 2nd edge after ``rst_n`` falls
fabric copy of the core reset    core synchronizer output low across two        ``rst_n`` at least
                                 ``hclk`` edges, 4.0 ns, and it stays low at    3.15 ns
                                 least 0.851 ns after ``rst_n`` rises
core copy of the fabric reset    fabric synchronizer output low across two      any, because it
                                 ``clk`` edges, 1.70 ns, and it stays low at    stays low 2.0 ns
                                 least 2.0 ns after ``hresetn`` rises           after the rise
back-end link                    ``beN_link_up`` low while the back end drops   ``rst_n`` plus at
                                 its requests, fill and credits                 least 3 ``clk``
                                                                                periods
===============================  =============================================  ====================

Each reset must therefore be held low for at least 8 ns, with both clocks
running. That is twice the 4.0 ns that the fabric copy of the core reset
needs, and the same figure is given for ``hresetn`` so that one reset
source serves both. A clock that is stopped during a reset leaves its
domain's copy of the other reset unchanged. The testbench applies resets of
exactly 8 ns and longer.

8.4 Core reset alone
--------------------

A core reset clears the intake queue, sets each slice's read-queue credits to
eight, and clears the issue register, the stream table and its issuer, the
link stages, the fill stages' valid, the return buffers, the miss runs and
descriptors, the whole-command forwarder and its queue, and the ``hd_`` and ``mf_``
registers. In each slice it clears the directory state, the allocation
pointer, the read queue, the read engine with its data credits back at eight,
the fill buffer, the ages and time-outs and the requested flags, and owes the back end
eight fill credits. A beat in a fill stage or a slice when the reset begins is
dropped and owes no credit. The SRAM contents are kept, which is safe because
every slot is then free. The configuration registers return to their reset
values, the counters to zero, and the tick counter restarts. The core half of
the register crossing (request synchronizer and acknowledge) is cleared.

The fabric domain sees the core reset through its two-stage copy. While the
copy shows it, the fabric half of the crossing (request and acknowledge
synchronizer) is held in reset, a transfer that waits for the core ends with
a two-cycle ERROR response, a new access to a core register gets ERROR, and
``ID`` and ``STATUS`` are served, with ``STATUS[0]`` taken from the copy.
ERROR responses therefore continue until the second ``hclk`` edge after the
core synchronizer output rises.

8.5 Fabric reset alone
----------------------

A fabric reset clears the slave's transfer state, its response registers and
the fabric half of the crossing. The core sees it through its two-stage copy
and holds the core half of the crossing in reset meanwhile. Everything else
in the core keeps working with its configuration, counters and traffic. A
request that was in flight across the crossing when ``hresetn`` fell either
completes in the core with its own index and data, or does not start there.
The bus transfer itself is abandoned by the reset.

8.6 Registers without reset
---------------------------

Data registers whose valid bit is reset carry no reset of their own. The
registers of the register crossing that carry no reset are listed in the
following table, with the reason for each.

=================================================  ======  ==============================================
Register                                           Clock   Reason
=================================================  ======  ==============================================
``u_ahb.req_index``, ``req_write``, ``req_wdata``  hclk    loaded only when a request starts, so a fabric
                                                           reset cannot change fields that the core may be
                                                           taking
``u_regs.rdata``                                   clk     loaded only when the core takes an access and
                                                           held while the acknowledge crosses
``u_ahb.pending_index``, ``pending_write``,        hclk    loaded in the address phase or with the
``ahb_hrdata``                                             response, and qualified by the transfer state
``u_resets.u_core_to_fabric``,                     both    each copy follows the other domain's reset and
``u_resets.u_fabric_to_core``                              nothing else
=================================================  ======  ==============================================

A reset of the request fields would let a fabric reset in the middle of a
register write hand zeros to a core write that has already seen the request,
and a core configuration register would be corrupted (Bobolink-SPF design
review, case SR-5). A reset of the copies would make a domain see the other
one in reset for two cycles after its own reset, so the first access after a
fabric reset would get ERROR.

9 Power and threshold voltages
==============================

9.1 Supply and IR drop
----------------------

The block has one supply, ``VDD`` and ``VSS``, in one voltage domain. The
static IR-drop limit of 3% per rail is split between the levels, because
their drops add, as listed in the following table. Each active SRAM is taken
as drawing 4 mW.

========  ========  ========================================================
Level     Share     Fed from
========  ========  ========================================================
slice     0.75%     the top, at every M6 strap of the slice
top       2.25%     a bump pattern on M9
========  ========  ========================================================

The top's share is the larger because its bump feed is the larger part of
the drop. Until the slice's own power is measured, the top's analysis takes
60 mW a slice.

9.2 Slice grid
--------------

The slice grid is listed in the following table. The M5 straps stand three
times as dense as in the kit's example grid and nearly twice as wide,
because the slice keeps only 0.75%.

=====================  ==========  ========  ===========================================
Layer                  Width (um)  Pitch     Role
=====================  ==========  ========  ===========================================
M1, M2                 0.018       row       rails along the cell rows
M5                     0.216       1.8 um    straps over the logic
M6                     0.288       5.4 um    straps to the slice edge, the supply pins
M5 over each memory    0.12        2.7 um    pick up the memory's M4 supply bars
=====================  ==========  ========  ===========================================

9.3 Top grid and bumps
----------------------

The top grid is listed in the following table. The rails and the M5 and M6
straps stop at the slices, whose own grid owns those layers. M7 crosses the
slices and lands on their M6 straps through V6.

=====================  ==========  ========  ===========================================
Layer                  Width (um)  Pitch     Role
=====================  ==========  ========  ===========================================
M1, M2                 0.018       row       rails along the cell rows
M5                     0.12        5.4 um    straps outside the slices
M6                     0.288       5.4 um    straps outside the slices
M7                     0.544       5.408 um  straps across the whole top and the slices
M8                     2.0         8.0 um    mesh
M9                     2.0         8.0 um    mesh and supply pins
=====================  ==========  ========  ===========================================

The bumps are 16 um pads, 50 um apart on each rail. ``VDD`` bumps stand at
(25 + 50i, 25 + 50j) um and ``VSS`` bumps half a pitch away, at
(50 + 50i, 50 + 50j) um, with none within 8 um of the notch or past the die.
Each bump feeds the M9 straps of its net under its pad, and these points are
the sources of the IR check.

9.4 Threshold voltages
----------------------

Synthesis at the slow corner chooses among RVT, LVT and SLVT cells. Repair in
placement and after the clock tree adds only RVT and LVT cells, so the SLVT
share is set by synthesis and falls as repair adds cells. The limit is 28%
of cells. At ``SLOTS`` = 64 synthesis gives 9.8% in the slice and 6.6% at
the top, and placement leaves 1.4% in the slice (run ``slice_place_64``) and
0.4% at the top (run ``top_place_64``), because repair resizes SLVT cells to
the other two. Hold buffers must stay under
7% of cell area.

10 Verification
===============

10.1 Bench runs
---------------

The self-checking testbench checks every sector on ``hd_`` and every run on
``mf_`` against its command, every read-ahead request against a reference
model of the stream table, the counters and stream-table entries against that
model, and the outputs that must be low in reset. Each run is selected by
``+test=``. The runs are listed in the following table. The sign-off command
takes at most twelve runs, so the sizing run is made only by the simulator
flow (``make sim-slots``).

================  =============================================================
Run               Content
================  =============================================================
``workload``      sustained hits of one stream over all slices, the idle hit
                  latency in each slice, reads held for read-queue credits
                  behind a stalled ``hd_``, ``hd_ready`` and ``mf_ready`` held
                  low in fixed patterns, and 256 4 KiB misses offered every
                  cycle
``random``        mixed commands around four streams, with random back-end
                  latency, readiness and fill errors, ``STAT_CLEAR``, and
                  read-ahead switched off and on (seed 1)
``slow_fill``     hits of one stream beside a read parked on a held fill, and
                  requests held on ``ra_`` by every back end
``queued_reads``  reads queued on one slot with ``hd_`` held, inserts that need
                  victims, unused evictions, read-queue entries taken by rank
                  and busy slots against victims
``fill_timeout``  fills that never come, late fills, stray fills and the time
                  of each time-out
``streams33``     33 streams in round robin, generations, window limits,
                  ``WINDOW`` writes, a core reset with every entry confirmed
                  and a stream confined to one slice
``edges``         ranges at 2^45 and 2^48, read and invalidate of one sector in
                  both orders, a 4,096-sector forward and the read-ahead
                  position
``collisions``    fills that complete or fail at 24 offsets around the lookup
                  of a read of their slot, and the slot-protocol cases
``reset_core``    core resets in mid-traffic, one with a fill beat offered on
                  every back end at each edge from the one before ``rst_n``
                  falls to the 5th after it rises, and one with ``hd_`` and
                  ``mf_`` stalled and both spare registers full
``reset_fabric``  fabric resets in mid-traffic and in register accesses
``reset_both``    power-up from a random register state, then both resets
                  together from a state reached with random inputs
``reset_sweep``   each reset at each ``clk`` cycle of a core-register write and
                  of a core-register read
``sizing``        hit and miss throughput, the idle hit latency and the
                  read-ahead reach, at any ``SLOTS`` (simulator flow only)
================  =============================================================

The sizing run takes sustained hits, the idle hit latency and 4 KiB misses
on sectors that every ``SLOTS`` value can hold, one stripe unit read ahead in
each slice. It fails when hits give fewer than 0.99 beats a cycle, misses
fewer than 0.99 commands a cycle, or a hit's latency differs from 10 cycles.
It also reads one stream confined to one slice with no window limit, and
fails unless that stream reads ahead exactly ``SLOTS`` sectors without
evicting any of them.

The twelve runs and the sizing run pass at ``SLOTS`` = 8, 32 and 64 in the
simulator flow (``make sim-slots SLOTS=N SLOTS_RUNS=all``), and CI runs them
at 8. Each run checks the same function at every value, and takes its
windows, counts of requests and expected hits from ``SLOTS``. The reference
model gives each stream's window, held within ``min(maximum, SLOTS)``, and
the windows that unused evictions lower. Sustained hits are offered once
their sectors are requested, with no more commands in flight than the window
reads ahead and one. A case that needs more slots of one slice than
``SLOTS`` gives takes rounds, or streams that take turns, with a core reset
between rounds where one stream would take another's slots. Below 16 slots
``slow_fill`` reads half a stripe unit a command and ``queued_reads`` holds
half a slice's slots a round. At 64 slots every run is unchanged.

10.2 Reset cases
----------------

The reset cases of the Bobolink-SPF statement of work are mapped to runs in
the following table. Every reset is asserted at a random point of a clock
cycle unless the table gives its time.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Case
     - Run
     - Sequence and check
   * - Core reset alone in mid-traffic
     - ``reset_core``
     - Four resets in random traffic, of 8 to 28 ns and one of 60 ns. Outputs
       are checked 1 ps after ``rst_n`` falls, ``ID`` and ``STATUS`` are
       served and ``CTRL`` refused during the long one, and every later
       sector is checked.
   * - Fabric reset alone in mid-traffic
     - ``reset_fabric``
     - Eight resets of 8 to 16 ns in random traffic, each within 30 ns of the
       start of a ``WINDOW`` read or write. The core must move commands or
       data during at least one and keep its configuration.
   * - Access in the first cycle after a core reset
     - ``reset_core``, ``reset_both``, ``reset_sweep``
     - A command waiting on ``hc_`` is taken at the third ``clk`` edge after
       ``rst_n`` rises.
   * - Fill beat offered across a core reset
     - ``reset_core``
     - Every back end offers a beat at each edge from the one before
       ``rst_n`` falls to the 5th after it rises. The back ends' credit count
       must show that exactly the beats taken at the 4th and 5th edges after
       the release reached the slices, and the design's fill-stage
       assertions check each edge at the stages.
   * - Access in the first cycle after a fabric reset
     - ``reset_fabric``, ``reset_both``, ``reset_sweep``
     - A transfer offered at the first ``hclk`` edge after the fabric
       synchronizer rises is taken there, with ``ahb_hreadyout`` low in the
       next cycle for a core register and the ``ID`` value for ``ID``.
   * - Each reset alone at its minimum length
     - ``reset_sweep``
     - ``rst_n`` and ``hresetn`` each held exactly 8.0 ns.
   * - Both resets at their minimum length together
     - ``reset_both``
     - Both held exactly 8.0 ns and released together, at power-up and from a
       running block.
   * - From a random start state
     - ``reset_both``
     - Every register filled at random by the simulator (seed 5), both resets
       falling 2 ps after time 0. The run fails when the data outputs are all
       zero at time 0.
   * - In each cycle of a transfer between the clocks
     - ``reset_sweep``
     - Each reset asserted k ``clk`` periods and 13 ps after an ``hclk``
       edge, for every k up to the cycles that a ``WINDOW`` write spans plus
       four, once in a ``WINDOW`` write (20 points) and once in a ``WINDOW``
       read (21 points).
