.. ===========================================================================
.. release_1_0.rst   Release 1.0, whole sign-off run record
.. ===========================================================================

===========================================
Release 1.0, whole sign-off run record
===========================================

Release 1.0 is commit 92b65a9. Run ``release_1_0`` cloned that commit into
a folder of its own and ran ``make signoff SIGNOFF_WHOLE_ARGS=--record``
with an empty HOME, from 19:14 to 22:07 on 25 December 2026 (2 h 53 min).
The make target synthesized the slice, ran its flow and wrote its views,
synthesized the top against the slice's slow view, ran the top's flow,
and then ran the sign-off command on both levels side by side (the slice
on four cores, the top on eight), followed by the project's own checks.
The flows took 12 minutes, the slice's sign-off 28 minutes and the top's
2 h 36 min.

The top's routed DEF of the run is byte for byte that of run
``top_link_chains`` (top-level closure run record, section 9), and so is
the slice's.

1 Verdicts
==========

The verdicts of the sign-off command are listed in the following table.

================  ==============  ===================================================
Level             Verdict         Checks
================  ==============  ===================================================
``spf_slice``     SIGNOFF PASS    27 passed
``bobolink_spf``  SIGNOFF OPEN    26 passed; slack and electrical open under
                                  their pending rows; not signed off
================  ==============  ===================================================

The lock item of both levels was not applicable in this run, because the
clone stood outside the folder that holds the locked limits. The same limit
files pass the lock item in the project's checkout (``signoff run
--only lock``, run ``release_lock``), and no commit after the lock's copy
changed them.

The two open items of the top read as follows.

* Slack: setup -12.5 ps at SS on 49 endpoints (0.264 ns in all), every one
  of them ``mf_ready`` into the ``mf_`` output registers of the return
  unit. Hold is met at every corner (+0.8 ps at FF), and so are the output
  budgets (+46.0 ps, ``mf_tag[2]``) and the reset recovery.
* Electrical: 34 pins over the 320 ps slew limit at SS, 26 at TT and 22 at
  FF, in both modes, on link repeaters (``chain16055/A`` at 420.5 ps), and
  ``mf_ready``, which meets two gates without a port buffer.

The figures of the run are listed in the following table. The sign-off
command wrote them to runs/signoff.csv (``--record``).

=======================================  ================  ================
Figure                                   ``spf_slice``     ``bobolink_spf``
=======================================  ================  ================
setup slack, worst corner                +8.3 ps           -12.5 ps
hold slack, worst corner                 +8.7 ps           +0.8 ps
power at TT on the workload              64.8 mW           548.2 mW
static IR drop, VDD and VSS              0.13%, 0.13%      1.67%, 1.69%
cells synthesized                        33,011            69,352
cell area                                6,490.3 um2       18,223.6 um2
wire length                              443,838 um        1,299,490 um
line and branch coverage                 100%, 100%        99.85%, 99.77%
mutants caught, all and control          100%, 95%         96.7%, 95%
DRC markers of the deck                  0                 0
=======================================  ================  ================

2 The project's checks
======================

After the sign-off command, the target ran the project's checks on the same
outputs. The bump feed points matched the grid stage's, the DRC marker
check found no failing rule to try again, every scan chain of both levels
shifted, the four-state reset check passed, and every slice placement met
the one slice budget at SS and FF (``make slice-ports``). Flat timing
failed setup at SS in functional mode by 10.0 ps (``mf_ready`` into
``u_return.mf_tag[9]``), and met every other mode and corner, with every
path across a slice boundary met (+1.6 ps at SS) and flat hold +0.9 ps at
FF.

Make stopped ``check-physical`` at that first failure, so the flat clock,
utilization, SLVT and hold-buffer checks did not run inside the target.
They ran afterwards on the same outputs (run ``release_checks``), with the
results in the following table; the target now runs every check with
``make -k``.

====================================  ==================================  ======
Check                                 Figure                              Result
====================================  ==================================  ======
flat insertion and skew, SS           573.2 ps, 72.7 ps                   pass
flat insertion and skew, FF           378.6 ps, 82.3 ps                   pass
slice utilization                     38.98% of the core less the SRAMs   pass
SLVT share, slice, top, flat          0.88%, 0.21%, 0.71%                 pass
hold-buffer share, slice              5.58%                               pass
hold-buffer share, top                9.42%                               fail
hold-buffer share, flat               6.58%                               pass
====================================  ==================================  ======

The top is not signed off. Its open items stand in signoff/pending with
these figures, and the top-level closure run record, sections 9 and 10,
gives their causes and the runs that tried to close them.
