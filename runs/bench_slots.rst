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
sectors or wait for counts of requests sized for 64 slots, and have not
been studied further. Every other run passes at both values.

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
