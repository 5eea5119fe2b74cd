.. ===========================================================================
.. bench_slots.rst   Bench at other SLOTS values and reset cases, run record
.. ===========================================================================

==================================================
Bench at other SLOTS values and reset cases
==================================================

Review item DR-14 had no run at ``SLOTS`` = 8, because the sign-off
command's bench cannot override parameters. The simulator flow now builds
the bench with ``SPF_SLOTS`` defined at build time (``make sim-slots
SLOTS=N``) and runs the sizing run, which measures the three figures of the
specification, section 5, on sectors that every ``SLOTS`` value can hold,
and the read-ahead reach of one stream confined to one slice. The runs below
were made with the bench and RTL of commit efcc145, which commit e9c4d70
leaves unchanged, on one core of a loaded machine. Times are CPU seconds.

1 Figures by SLOTS
==================

The figures of the sizing run at three values are listed in the following
table. The run fails where a throughput figure misses the specification or
the reach differs from ``SLOTS``.

=====  ===========  =======  ==========  =========  ============  ========
SLOTS  Run          Reach    Hit beats   Hit        Commands a    Time
                    sectors  a cycle     latency    cycle, 4 KiB
=====  ===========  =======  ==========  =========  ============  ========
8      ``slots8``   8        1.0000      10         1.0000        2.9 s
32     ``slots32``  32       1.0000      10         1.0000        3.3 s
64     ``slots64``  64       1.0000      10         1.0000        4.2 s
=====  ===========  =======  ==========  =========  ============  ========

The throughput figures do not move, and the reach is ``SLOTS`` at each
value, with no unused eviction. The workload run at 64 slots gives the same
three figures.

Each of the four checks was seen to fail once on a changed copy of the RTL
built at ``SLOTS`` = 8. The changes and the messages are listed in the
following table.

===============================================  ==================================================
Change                                           Message
===============================================  ==================================================
window limit of the stream table 64, not SLOTS   ``14 read-ahead requests into one slice of 8
                                                 slots``, then the stream's own sectors forwarded
``hd_`` held off for a cycle after each beat     ``hit phase gave 0.5000 beats per cycle``
hit bypass of the read engine off                ``hit latency in slice 0 is 11 cycles, the
                                                 specification gives 10``
``hc_ready`` low every second cycle              ``miss burst took 0.5010 commands per cycle``
===============================================  ==================================================

2 Other runs at other SLOTS
===========================

The twelve runs of the sign-off configuration were also run at 8 and 32
slots (``SLOTS_RUNS`` set to all of them). The runs that fail are listed in
the following table with their first message. They set windows of up to 64
sectors or wait for counts of requests sized for 64 slots, and section 4
gives each failure's cause and the changed bench. Every other run passes at
both values.

=============  =======  ==================================================================
Run            SLOTS    First message
=============  =======  ==================================================================
workload       8        ``tag 17: sector 0 (LBA 000001000088) forwarded, expected a hit``
slow_fill      8        ``tag 21: sector 0 (LBA 000003000088) forwarded, expected a hit``
queued_reads   8        ``no read-ahead request for LBA 000016000107 within 1000 cycles``
fill_timeout   8        ``no read-ahead request for LBA 00000800001c within 1000 cycles``
streams33      8        ``STREAM_INFO 6 window 1, expected 2``
edges          8        ``tag 45: sector 0 (LBA 000001000000) forwarded, expected a hit``
collisions     8        ``8 read-ahead requests seen within 1000 cycles, expected 64``
collisions     32       ``32 read-ahead requests seen within 1000 cycles, expected 64``
=============  =======  ==================================================================

3 Reset cases
=============

The reset cases of the statement of work were mapped to runs (specification,
section 10.2). Two were weak or missing and were added to existing runs,
because the sign-off command takes at most twelve runs. A transfer offered
in the first cycle after a fabric reset was read back for its value only,
and a slave that dropped it returned the previous ``WINDOW`` value, which
passed. A monitor now requires the transfer and, for a core register,
``ahb_hreadyout`` low in the next cycle, in ``reset_fabric``,
``reset_sweep`` and ``reset_both``. With a slave changed to ignore its first
transfer after reset, ``reset_fabric`` and ``reset_sweep`` now fail with
``the transfer to 008 offered in the first cycle after the fabric reset was
not taken``. The random start state was missing: Verilator starts every
register at zero unless told otherwise, so ``reset_both`` now starts with
``+verilator+rand+reset+2 +verilator+seed+5`` and a power-up at the minimum
reset length, and fails with ``data outputs all zero at time 0`` when run
without them, as it did once. ``reset_sweep`` also sweeps a register read.

``make test`` passed on both levels (lock, design and bench). The sign-off
command gave ``rtl_simulation_s`` of 26.4 s for the slice and 27.3 s for the
top. The CPU time of each run, measured one run at a time, is listed in the
following table. The totals move by some seconds between measurements on
this machine, so only the two reset runs' differences are taken from it.

==============  ================  ===============
Run             Before (971049b)  After (efcc145)
==============  ================  ===============
reset_both      0.48 s            0.72 s
reset_sweep     0.85 s            1.77 s
all twelve      33.2 s            30.7 s
==============  ================  ===============

Coverage, mutants and the gate-level runs of the sign-off command were not
run on the changed bench.

4 The twelve runs at every SLOTS
================================

Each failure of section 2 was followed to its first wrong cycle, with the
bench and RTL of commit 91d2c6c built at 8 and 32 slots and run with
``+verbose``. Every one is the bench's: the design kept the window within
``min(maximum, SLOTS)``, dropped an insert that found no victim, never chose
a pending slot or one with reads, and lowered a window by each unused
eviction, as the specification, sections 2.2, 2.3 and 3.3, gives. The
failures are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 7 79

   * - Run
     - SLOTS
     - First wrong cycle and cause
   * - ``workload``
     - 8
     - The window is 8, so only LBA 000001000080 to 87 were requested (cycles
       410 to 438). Tag 17 (LBA 000001000088) was accepted at cycle 876,
       one cycle after tag 16, as an expected hit, and was forwarded at 885.
       Three commands in flight need a window of three commands.
   * - ``slow_fill``
     - 8
     - The same for stream B: tag 21 (LBA 000003000088) accepted at cycle 1082
       with only LBA 000003000080 to 87 requested. Once B's commands wait for
       their requests, stream A's eight held sectors are all 8 slots of slice
       5, pending with a read parked on them, so B's inserts into slice 5 find
       no victim and are dropped (``no read-ahead request for LBA
       0000030000af``).
   * - ``queued_reads``
     - 8
     - ``upper_entries_by_rank``: a window of 16 is held at 8, so each trained
       stream requested sectors 192 to 199 alone (cycles 14488 to 14742), and
       the wait for sector 263 fails at 15452. With that changed,
       ``busy_slots_against_victims`` held reads on all 8 slots of slices 0
       and 1, so the new streams' inserts found no victim (``24 read-ahead
       requests seen within 4000 cycles, expected 48``).
   * - ``fill_timeout``
     - 8
     - The never and late streams' windows both fall on slice 3: LBA
       000008000018 to 1b and 000009000018 to 1b took its 8 slots (cycles 834
       to 862), all pending, and the next inserts were dropped. With that
       changed, ``late_hit_meets_time_out`` waited for 16 requests where four
       pending slots leave the probe 4 more, not 12.
   * - ``streams33``
     - 8
     - Four streams of window 2 fill the 8 slots of each slice. Stream 5's
       next inserts took the unread sectors of streams 13 and 21 in slice 5
       (cycles 3309 and 3313), and once its late hit had raised its window to
       8, those of streams 6, 14, 22 and 30 in slots 0 to 5 of slice 6 (cycles
       3392 to 3412). Each unused eviction lowered its stream's window, to 1,
       where the bench expected 2 (``STREAM_INFO 6``, cycle 3701).
   * - ``edges``
     - 8
     - The streams that carry into bits 24, 32 and 40 all predict sectors of
       slice 0, 24 sectors for 8 slots. Their inserts at cycles 632 to 708
       evicted one another, and tag 45 (LBA 000001000000) was forwarded at
       cycle 1166.
   * - ``collisions``
     - 8, 32
     - ``error_on_last_beat_at_every_entry`` waits for 64 requests, where the
       window is 8 or 32: LBA 00001e000018 to 1f (cycles 6780 to 6808) at 8,
       and 00001e000018 to 37 (up to cycle 7694) at 32. It also needs 12 slots
       of a slice, four read and eight pending, which 8 slots cannot give, and
       ``runs_behind_hits_in_every_unit`` waits for 64 sectors read ahead.

The bench now takes the windows, counts of requests and expected hits from
``SLOTS`` and, where it predicts them, from the reference model. The changes
are listed in the following table. Each was checked at 64 slots, where every
run's log with ``+verbose``, every command, request, sector and run with its
cycle, is the same as that of the bench of commit 91d2c6c.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Change
   * - hit phases of ``workload`` and ``slow_fill``
     - A command is offered once its sectors are requested, with no more live
       than the model's window reads ahead and one (three and four at most,
       as before). Below 16 slots ``slow_fill`` reads four sectors a command.
   * - ``upper_entries_by_rank``
     - Where the model holds a window of 16 at 8, both reads take the one unit.
   * - ``busy_slots_against_victims``
     - Below 16 slots a round holds reads on 4 slots, and the window is the 4
       others.
   * - ``fill_timeout``, ``late_hit_meets_time_out``
     - The late stream starts ``span`` sectors on below 64 slots. The count of
       requests is 4 and the model's raised window, up to the free slots.
   * - ``streams33``
     - The unused evictions that the mirror sees lower the model's windows.
   * - ``edges``
     - Below 24 slots the three streams take turns.
   * - ``collisions``
     - Groups of slices as the model's window reaches, two rounds of four
       fills below 16 slots, and in ``good_fill_behind_error_at_every_entry``
       rounds of SLOTS / 8 units, each after a core reset, so that all eight
       fill-buffer entries are taken at every value. The stream of
       ``runs_behind_hits_in_every_unit`` reads its first units until its
       window ends with the issue group.

``reset_both`` failed in the simulator's build at every value, at 64 and in ``make
sim`` too, with the bench of commit 91d2c6c as well: ``a_fill_dropped``
fired at the first edge (426 ps), because the simulator samples the fill stage's
valid before the edge, where it still holds its random power-up value.
Verilator's build does not fire there, even from a start with every
register at 1. The assertion now starts at the second edge. It still failed
``reset_core`` on a copy of the RTL whose fill stage ignores its reset. The
top's netlist from synthesis at 64 slots, with the slice as a black box, is
the same byte for byte, and no slice file changed. With a copy of the
stream table that limits the window to the maximum, not ``SLOTS``, ten of
the twelve runs and the sizing run fail at 8 slots, most on a
``STREAM_INFO`` window above 8.

The runs with ``make sim-slots SLOTS=N SLOTS_RUNS=all``, one value at a
time on a loaded machine, are listed in the following table. Times are wall
seconds. Every run also passes at 16, 24, 40, 48 and 56 slots, and the
bench built by Verilator passes all thirteen at 8.

================  ========  =========  =========
Run               8 slots   32 slots   64 slots
================  ========  =========  =========
workload          6.04 s    5.60 s     8.31 s
random            1.50 s    2.51 s     4.45 s
slow_fill         0.69 s    1.36 s     1.89 s
queued_reads      3.21 s    6.03 s     7.55 s
fill_timeout      2.26 s    2.14 s     3.07 s
streams33         1.68 s    2.56 s     2.18 s
edges             1.26 s    2.50 s     2.37 s
collisions        4.30 s    3.44 s     2.85 s
reset_core        0.44 s    0.75 s     0.72 s
reset_fabric      0.88 s    2.70 s     1.96 s
reset_both        0.49 s    0.89 s     0.68 s
reset_sweep       1.21 s    2.35 s     1.78 s
sizing            3.34 s    5.25 s     4.73 s
all thirteen      27.30 s   38.09 s    42.53 s
================  ========  =========  =========

Every run passes at each value. ``make test`` passed on both levels, with
the same figures as before (``bench_cycles`` 41,520) and
``rtl_simulation_s`` of 33.4 s for the slice and 31.0 s for the top, and
35.8 s and 34.4 s in a second run, against the limit of 40 s, on the loaded
machine. The runs at 64 slots are the same cycle for cycle as before, and
``make sim`` took 38.6 s with the bench of commit 91d2c6c and 32.8 s with
the changed one on that machine, all twelve runs passing with the changed
one. At 64 slots coverage is 100% of lines and branches in the slice and
99.85% and 99.77% in the top, and mutants are caught at 100% and 95%
(control) in the slice and 96.7% and 95% in the top. The survivors are
those of the README: slice mutant 97 and top mutant 107, and top mutant 8,
which holds bit 1 of ``current_offset`` at 1 in ``u_slice5.u_read_engine``
and is the README's mutant 7. No new mutant survives.
