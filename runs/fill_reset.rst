.. ===========================================================================
.. fill_reset.rst   Fill stage release and fill-link edges, run record
.. ===========================================================================

==================================================
Fill stage release and fill-link edges, run record
==================================================

1 Cause and fix
===============

The fill stage's valid was cleared by the top's core reset, which ends at
the 2nd ``clk`` edge after ``rst_n`` rises. The stage therefore took the
``beN_fl_`` ports from the 3rd edge, while each slice input register still
loaded its reset values at the 3rd and 4th, and a beat taken at the 3rd edge
was lost. The valid is now cleared synchronously from the same back end's
``slice_rst_n``. The stage takes the ports from the 4th edge, and that beat
reaches the slice input register at the 5th. The assertions
``a_fill_passed`` and ``a_fill_dropped`` in ``bobolink_spf`` now qualify the
port with the slice's ``rst_n``.

Run ``reset_core`` gained one more core reset, in which every back end
offers a beat at each edge from the one before ``rst_n`` falls to the 5th
after it rises. The bench sees only the ports, so it checks that exactly the
beats taken at the 4th and 5th edges returned credits, and the two
assertions check the stages at every edge.

2 Bench
=======

``make test`` passed at both levels (lock, design and bench, the top's
bench 16 of 16 items in 80 s). ``make xcheck`` passed and
``make xcheck-noreset`` failed as it must. ``make lint`` passed.

The new checks were run on bad inputs in a scratch copy of the RTL, outside
the repository, with the results in the following table.

==========================================  ====================================================
Bad input                                   First failure in run ``reset_core``
==========================================  ====================================================
valid cleared by the core reset, as before  ``a_fill_dropped``: ``fl_valid`` at its pins without a
                                            beat taken at its port one edge before
valid released one edge late                ``a_fill_passed``: a fill beat taken at its port is
                                            not at its ``fl_`` pins one edge later
same, with the assertions removed           back end 0 holds 7 credits at a quiet block,
                                            expected 8
==========================================  ====================================================

The credit count cannot see the old fault alone, because a beat lost in the
slice input register returns no credit, as a beat not taken does. Only the
assertions see it.

3 End of a fill at the ports
============================

A scratch copy of the bench printed, in run ``collisions``, the edge that
accepts each read of the collided slot and the edge that takes the fill's
last beat at the port. The offsets were run as written (``wait_cycles(16 +
k)``) and once more shifted by one cycle, so that both fill kinds meet each
offset. The results around the boundary are listed in the following table
(A is the accepting edge, L the edge that takes the last beat).

=======  ===========  ==========================
A - L    Fill         Result of the READ
=======  ===========  ==========================
-2       good, error  late hit (parked)
-1       good, error  late hit (parked)
0        good         hit
0        error        miss, forwarded at once
+1       good         hit
+1       error        miss, forwarded at once
=======  ===========  ==========================

A READ accepted at or after the edge that takes the last or error beat sees
the fill ended. The boundary is not checked by any run. Runs ``collisions``
and ``fill_timeout`` pass on the changed RTL.

4 Synthesis
===========

``make synth-top`` on the changed RTL, with ``spf_slice`` as a black box,
gave the counts in the following table. The synthesis tool's slack estimate
of the layout is listed as it printed it. The run used the default four threads, whereas the run
``synth_top_fill`` used two, so the two estimates are not comparable.

========================  ======  ===========  =========  =====  ==========  ==========
Run                       Cells   Logic cells  Registers  SLVT   Area (um2)  Slack (ps)
========================  ======  ===========  =========  =====  ==========  ==========
``synth_top_fill_reset``  69,155  68,993       25,365     4.1%   12,081      -56
========================  ======  ===========  =========  =====  ==========  ==========

The register count is unchanged, because the stage's valid only takes
another reset source.

5 Not run
=========

No layout was built, so the budgets of the ``be7_`` crossing, the hold of
the paths into and out of the stages, the clock insertion at the far stages
and the hold of the top's shift paths between stage groups have no figures.
Coverage and mutants were not run on the changed bench.
