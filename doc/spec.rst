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
1.175 GHz at the SS corner (0.63 V, 100 C), as one top level and eight
placements of one hardened slice. Ports, transfers and registers are defined
in the Bobolink-SPF interface definition.

1 Parameters
============

The fixed sizes of the design are listed in the following table.

===================================  ======  ==========================================
Parameter                            Value   Note
===================================  ======  ==========================================
``SLOTS``, directory slots a slice   48      accepted 8 to 64 in steps of 8
SRAMs a slice                        6       ``SLOTS/8`` of ``fakeram_256x128``
stream-table entries                 32      5-bit stream number, 2-bit generation
read-queue entries a slice           16      one per queued or parked sector read
fill buffer a slice                  8       beats, credit based
return buffer a slice, at the top    8       beats, credit based
intake queue                         4       commands
near-match distance                  4095    sectors, the largest stride
===================================  ======  ==========================================

2 Slice
=======

2.1 Slot state
--------------

Each slot of the sector directory holds the fields below. A slot's data is
the eight-slot region ``slot % 8`` of SRAM ``slot / 8``, beat ``b`` at word
``{slot % 8, b}``.

==============  =====  ====================================================
Field           Bits   Meaning
==============  =====  ====================================================
valid           1      the slot holds its sector
pending         1      a fill is outstanding
stale           1      invalidated or timed out; never matches a lookup
requested       1      the read-ahead request has left on ``ra_``
used            1      read at least once since it became valid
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
chooses a victim for an insert, and writes slot state at the end of that same
cycle. A fill that completes in the same cycle is seen by the compare: the
slot counts as valid. The compare and the victim choice cannot be split over
two cycles, because the next operation depends on the slot state they write.
A fill error and a time-out processed in the lookup cycle are seen by the
compare too, so the slot counts as free or stale, and a slot freed by an
error can be the victim of an insert in that cycle.

* Read: for each sector in the mask, a matching valid slot is a hit and a
  matching pending slot is a late hit. Either adds a read-queue entry and
  raises the slot's reads. Any other sector is a miss.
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

A read-queue entry holds the slot, the tag and the sector index. It is
parked while its slot is pending, ready once the slot is valid, and forwarded
once its slot's fill fails. The engine serves one entry at a time: 32 beats
for a ready entry, at one beat a cycle while data credits last, or one miss
record for a forwarded entry. Entries are taken in any order. The last beat
or the miss record releases the entry and lowers the slot's reads. Reads take
priority over fill writes at each SRAM. On an idle slice a hit found in the
lookup cycle starts its SRAM read at the end of that cycle.

2.5 Fill receiver and time-out
------------------------------

Fill beats enter an eight-beat buffer and are written to the SRAM of their
slot when no read uses it or may use it in that cycle. A lookup that hits on
an idle engine holds back fill writes to every SRAM in which it hits, so the
write never waits for the bypass choice. A fill completes in the cycle in which the SRAM
takes the write of its last beat, which was granted in the cycle before, so
the compare never depends on the port grant of its own cycle. The slot then
turns valid and its parked reads turn ready. A completed fill on a stale
slot leaves it valid and stale. A fill error frees the slot, clears its
reads and forwards its parked reads. A time-out forwards the parked reads,
clears reads and sets stale, and the slot stays pending until its fill ends.

A tick that finds a slot's age at 3 marks its time-out as due. Due time-outs
are processed one a cycle, lowest slot first, and a due time-out is dropped
when the fill ends first. A stale pending slot with no reads is not timed
out, because it has nothing to forward, so each slot gives at most one
``ev_timeout`` pulse. A read-queue entry is released, and its slot's reads
lowered, in the cycle in which the SRAM takes the read of its last beat.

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
  already confirmed, the issued-ahead count falls by ``min(ahead, L)``, and
  the position is reset as above when it lies at or below S.
* Matched entry, another ``d``: the stride becomes ``d`` and the entry is
  unconfirmed.
* In both cases start and length become S and L, and the entry becomes the
  most recently used.
* No match: the first invalid entry, else the least recently used one, is
  taken. Its generation rises by one, and it becomes valid, unconfirmed,
  with stride 0, start S, length L, the initial window and the most recent
  rank.

Back-to-back commands of one stream are forwarded: each command sees the
table as updated by the one before.

3.3 Depth controller
--------------------

Each cycle, for each entry, the late-hit and unused-eviction events from all
eight slices whose stream and generation match the entry are counted. Events
whose generation does not match are dropped. With at least one late hit the
window rises by the step, otherwise it falls by the number of unused
evictions, and it is then held within ``minimum`` and
``min(maximum, SLOTS)``. The window never exceeds ``SLOTS`` because a
stream's sectors may all fall in one slice. The window changes two cycles
after the events that move it. An allocated entry takes the initial window
one cycle after its allocation, and events counted in the allocation cycle
are dropped.

3.4 Read-ahead issuer
---------------------

While read-ahead is enabled, the issuer picks a confirmed entry with fewer
sectors issued ahead than its window, round robin over the entries, and sends
the sector at its read-ahead position to the owning slice as an insert, in a
cycle in which no host operation goes to that slice. It then moves the
position to the next sector of the predicted command, or to offset 0 of the
command one stride further after its last sector, and counts one sector
issued ahead and one ``INSERTS``. A position at or above 2^45 is not issued.
The issuer sends at most one insert every four cycles, and waits while a
command update reads the position fields. That is eight times the sector
rate at which hits leave ``hd_``, so the window of a stream that hits stays
full.

4 Return unit
=============

Each slice has an eight-beat return buffer at the top. The return unit
streams one sector at a time onto ``hd_``, taking the next sector from any
slice whose buffer holds its first beat, round robin. Miss records from the
slices and the runs of each issue group are merged onto ``mf_``, round robin
among the sources.
