.. ===========================================================================
.. release_1_1.rst   Release 1.1, whole sign-off run record
.. ===========================================================================

===========================================
Release 1.1, whole sign-off run record
===========================================

Release 1.1 is commit 4916dfb. Run ``release_1_1`` cloned that commit into
a folder beside the project's checkout and ran ``make signoff
SIGNOFF_WHOLE_ARGS=--record`` with an empty HOME, from 01:17 to 04:12 on
26 December 2026 (2 h 55 min). The make target synthesized the slice, ran
its flow and wrote its views, synthesized the top against the slice's slow
view, ran the top's flow, and then ran the sign-off command on both levels
side by side (the slice on four cores, the top on eight), followed by the
project's own checks. The flows took 10 minutes, the slice's sign-off
29 minutes and the top's 2 h 41 min.

Release 1.1 changes the top's layout scripts alone (commit 1a3d006, run
``top_lpath`` in the top-level closure run record, section 11). The slice's
synthesized netlist and routed DEF and the top's synthesized netlist are
byte for byte those of release 1.0, and the top's routed DEF is that of run
``top_lpath``.

1 Verdicts
==========

The verdicts of the sign-off command are listed in the following table.

================  ==============  ===================================================
Level             Verdict         Checks
================  ==============  ===================================================
``spf_slice``     SIGNOFF PASS    28 passed
``bobolink_spf``  SIGNOFF OPEN    28 passed; slack open under its pending row;
                                  not signed off
================  ==============  ===================================================

The lock item passed at both levels, since the clone stood beside the
folder that holds the locked limits.

The open item of the top reads as follows: setup -6.7 ps at SS on 62
endpoints (0.191 ns in all). Counted by class from the item's whole table
of functional setup at SS, 49 of them are ``mf_ready`` into the ``mf_lba``
(36) and ``mf_tag`` (13) output registers of the return unit (-6.7 ps), 12
are back-end fill data inputs into the fill stages of ``be0`` (4, -5.3 ps),
``be2`` (5, -1.0 ps) and ``be4`` (3, -2.9 ps), and one is ``hd_ready`` into
the credit register of a link stage (-1.0 ps). An earlier version of this
record said that every end was ``mf_ready``, from the paths that the
report prints. Hold is met at every corner
(+1.7 ps at FF), and so are the output budgets (+48.0 ps, ``mf_lba[28]``)
and the reset recovery. No pin exceeds the slew, capacitance or fanout
limits, and every port has its buffer.

The figures of the run are listed in the following table. The sign-off
command wrote them to runs/signoff.csv (``--record``).

=======================================  ================  ================
Figure                                   ``spf_slice``     ``bobolink_spf``
=======================================  ================  ================
setup slack, worst corner                +8.3 ps           -6.7 ps
hold slack, worst corner                 +8.7 ps           +1.7 ps
power at TT on the workload              64.8 mW           548.0 mW
static IR drop, VDD and VSS              0.13%, 0.13%      1.87%, 1.77%
cells synthesized                        33,011            69,352
cell area                                6,490.3 um2       18,000.7 um2
wire length                              443,838 um        1,286,030 um
line and branch coverage                 100%, 100%        99.85%, 99.77%
mutants caught, all and control          100%, 95%         96.7%, 95%
DRC markers of the deck                  0                 0
=======================================  ================  ================

2 The project's checks
======================

After the sign-off command, the target ran every project check on the same
outputs (``make -k``), with the results in the following table. ``make
signoff`` therefore exited with an error, on the two failing checks and the
top's open slack.

====================================  ==================================  ======
Check                                 Figure                              Result
====================================  ==================================  ======
bump feed points against the grid     equal                               pass
flat setup, SS, func                  -7.4 ps, ``mf_ready`` into          fail
                                      ``u_return.mf_lba[28]``
flat setup, SS shift, FF func, FF     +245.7, +140.6, +541.8 ps           pass
shift
flat hold, SS and FF                  +15.8 ps, +1.7 ps                   pass
paths across a slice boundary, SS     setup +6.2 ps, hold +22.3 ps        pass
flat insertion and skew, SS           603.0 ps, 73.5 ps                   pass
flat insertion and skew, FF           397.1 ps, 83.4 ps                   pass
slice utilization                     38.98% of the core less the SRAMs   pass
SLVT share, slice, top, flat          0.88%, 0.20%, 0.71%                 pass
hold-buffer share, slice              5.58%                               pass
hold-buffer share, top                8.58% (24,067 buffers)              fail
hold-buffer share, flat               6.35%                               pass
DRC markers tried again               no failing rule                     pass
scan shift                            7 slice chains, 80 top chains       pass
four-state reset check                no control output unknown           pass
slice ports at every placement        SS and FF met                       pass
====================================  ==================================  ======

``make handoff`` then ran on the same outputs (14.4 minutes) and wrote
every view of both levels, and every port path of the hand-off constraints
agreed with sign-off within 0.12 ps at every level, mode and corner. The
hand-off tables (Bobolink-SPF hand-off tables) were written
from this run by ``make handoff-tables``.

The top is not signed off. Its open items stand in signoff/pending with
these figures, and the top-level closure run record, sections 9 to 11,
gives their causes and the runs that tried to close them.
