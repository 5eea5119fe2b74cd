.. ===========================================================================
.. top_closure.rst   Top-level closure by violation class, run record
.. ===========================================================================

================================================
Top-level closure by violation class, run record
================================================

The top's whole sign-off run ``top_pads_signoff`` failed slack, electrical
and drc. This record covers the fixes by class that followed: a register
stage on the back-end fill inputs, the ``mf_`` ports and the reset gate of
``mf_valid``, the hold buffers on port paths, the link stages, and the
runs that judged them. Every run below used the slice's views and GDS of
run ``slice_lvt`` and four threads. Figures are the router's, at SS for
setup and over both corners for hold; the final stage's are on its own
extraction.

1 Runs
======

The runs are listed in the following table. A run that was stopped or
failed is listed too.

=====================  ======================================================================
Run                    What it covers
=====================  ======================================================================
``top_link_regions``   netlist of ``top_pads``; each link stage bound as a placement region
                       beside its slice's link pins
``top_link_box``       the same netlist; link stages placed freely and moved into boxes
                       within 100 um of their pins
``top_fill``           netlist with the fill stages; fill stages moved below their slices'
                       fill pins, repeater chain for the reset of ``mf_valid``
``top_fill_trim``      as ``top_fill``, output registers of ``mf_`` at the channel's head,
                       hold buffers taken off setup misses, delay cells at ``be7``'s fill
                       registers
``top_link_drive``     as ``top_fill_trim``, strong buffers at every slice link output whose
                       load stands 60 um or more away (150 um in ``top_link_drive150``)
``top_mf_pins``        output registers of ``mf_`` at the pins (``top_mf_middle``: halfway
                       down the channel, with strong drivers)
``top_mf_chains``      output registers of ``mf_`` left with the return unit, repeater chains
                       from their inverters to the pins, flow of commit 0000237
``top_mf_chains_res``  the same flow on the netlist synthesized with the constraints of
                       commit 67e1e36 (run ``top_mf_chains_resynth`` in the run table)
``top_mf_join``        each output's inverter moved to its register before the chain,
                       flow of commit c9813ab, same netlist
``top_review``         the same flow on the netlist with the fill stage's reset of review
                       item DR-18, synthesized with the slice as a black box, because the
                       slice's view in that build folder was older than its netlist
``top_clean``          the CI steps (``.ci/run``) in a clean clone of commit 48f19a9, whose
                       synthesis reads the slice's view
=====================  ======================================================================

The figures of each stage are listed in the following table (ps; area is
the die's; overflow is global route's after its last iteration).

=====================  ========  =========  ==========  =======  ========  ==================
Run                    Stage     WNS        TNS         Hold     Overflow  Result
=====================  ========  =========  ==========  =======  ========  ==================
``top_link_regions``   4_clock   -755.4     -193,509    +6.9     13,204    stopped
``top_link_box``       4_clock   -86.2      -9,742      +8.1     39        stopped
``top_fill``           6_final   -31.7      -3,977      -28.7    0         routed
``top_fill_trim``      6_final   -52.3      -3,254      +2.3     0         routed
``top_link_drive``     4_clock   -150.8     -15,439     +5.1     586       stopped
``top_link_drive150``  5_groute  -377.1     -20,733     -41.9    568       stopped
``top_mf_pins``        4_clock   -145.1     -13,595     +5.2     77        global route failed
``top_mf_middle``      4_clock   -95.0      -7,170      +6.6     31        global route failed
``top_mf_chains``      6_final   -28.7      -933        +2.1     0         routed, 1 marker
``top_mf_chains_res``  6_final   -224.2     -2,264      +2.5     0         routed, 1 marker
``top_mf_join``        6_final   -70.3      -4,432      -0.0     0         routed, 1 marker
``top_review``         6_final   -65.9      -1,160      +2.2     0         routed, 1 marker
``top_clean``          6_final   -43.6      -4,053      +2.5     0         routed, 1 marker
=====================  ========  =========  ==========  =======  ========  ==================

2 Fill inputs across ``u_slice6``
=================================

``be7``'s fill inputs missed setup by 18.4 ps at SS in
``top_pads_signoff``, on an unrepeated M7 route across ``u_slice6`` that the
plan allowed 100 ps (review item DR-5). The RTL now registers every back
end's fill inputs in the top (``g_fill[N].u_fill``, interface definition,
section 4.2). The flow moves each stage below its slice's fill pins after
global placement: in the bottom margin for ``u_slice4`` to ``u_slice6``,
in the row channels for ``u_slice0`` to ``u_slice3``, and in the channel
below ``u_slice7`` for ``be7``. The port's strong buffer now drives the
route across ``u_slice6`` into a register, with the period less the
425 ps port budget instead of the 100 ps allowance, and no fill input is
among the failing ends of ``top_mf_chains``.

The port nets and the wires across the slice are kept from repair, so
repair could not pad their hold, and ``top_fill`` missed hold by 28.7 ps
there::

    be7_fl_data[112] (in)                      465.98
    be7_fl_data_112_in13854/Y (BUFx10)   37.48  503.46
    g_fill[7]...slice_fl_data[112]/D     15.02  518.48
    library hold time                              547.21   slack -28.73

The final stage now puts delay cells in front of those registers until
hold has 10 ps (131 in ``top_mf_chains``).

3 Hold buffers on port paths
============================

Repair pads hold on estimated wires in three rounds, and the fill inputs
of ``be5`` and ``be6`` ended with up to five delay cells (330 ps at SS)
where the fast corner then had 74 ps of hold to spare, which cost 27.5 ps
of setup in ``top_fill``. The cause is the port budget's reference: the
input's launch is the reference register's clock, early for hold and late
for setup, and the timer gives no common-path credit against the capture
register, so a port path loses some 74 ps at SS to the derates and needs
hold padding at FF that the estimates overstate. The final stage now
takes off repair's hold buffers on paths that miss setup wherever hold
keeps 15 ps without them, counting each buffer's fast delay as half its
slow one (139 buffers in ``top_mf_chains``). The port paths of ``be5`` and
``be6`` then miss by up to 8.6 ps, against 27.5 ps before.

4 Link stages
=============

Two placements of the link stages beside their slices were tried.

* Bound as placement regions (``top_link_regions``), the stages first
  exceeded the rows beside the pin fields, which the turn-in blockages hold
  free (GPL-0301), and just past those strips they moved the core-side
  paths out: the far slices' miss bits to the miss-run clock gates missed
  by 157 ps after the tree. Regions within 100 um of the pins stalled
  global placement, whose total slack fell to -1 us after 575 iterations,
  and the run was stopped.
* Placed freely and then moved into boxes within 100 um of the pins
  (``top_link_box``), the same clock-gate enables missed by 86 ps after the
  tree, and global route overflowed beside ``u_slice6``'s pin field.
* Strong buffers at the slice link outputs whose loads stand 60 um or more
  away (``top_link_drive``) or 150 um (``top_link_drive150``) overflowed
  global route on 586 and 568 edges, in the turn-in strips.

The core side of a far slice's link carries the miss-run and event logic
behind its registers, with a clock gate's earlier clock, so a stage at the
slice leaves that logic too little of the period. The stages stay where
timing-driven placement puts them, and the slice-side paths into them miss
by up to 19.8 ps in ``top_mf_chains``.

5 Miss-forward ports and the reset gate
=======================================

The ``mf_`` pins stand at the foot of the channel between ``u_slice5`` and
``u_slice6``. ``mf_ready`` loads only the output registers, but synthesis
merges its select into the data logic of the return unit, so moving the
registers towards the pins moved ``mf_ready``'s path out: -31 ps with the
registers at the channel's head, -145 ps at the pins, where global route
also failed. The registers stay with the return unit. Each output and the
gate's data input get a chain of strong repeaters through the channel
(253 in ``top_mf_chains``), and the gate of ``mf_valid`` stands at its pin
with a chain of its own for ``rst_n``. On the router's extraction the
``rst_n`` path to ``mf_valid`` meets its bound with 45.8 ps to spare
(``top_fill``), against -6.7 ps in ``top_pads_signoff``.

6 Slice reset release into the link stages
==========================================

In ``top_fill_trim`` the release of ``g_link[5]``'s reset stage reached
``core_ev_fill_error`` through the slice's output gate and some 200 um of
wire, 52.3 ps late. The slice keeps its gated link outputs low for the two
edges after the release, as it does the back-end handshakes, so the
constraints give these paths two cycles too, with assertion
``a_release_quiet_link`` in the top checking every release in the bench
(commit 67e1e36). A slice whose ``rs_valid`` follows ``rst_n`` fails run
``reset_core`` on it.

7 What is open
==============

The failing ends of ``top_mf_chains`` on the router's extraction are
listed in the following table.

==========================================================  ====  ========
Class                                                       Ends  Worst ps
==========================================================  ====  ========
``u_return.mf_lba``, ``mf_tag`` registers to their pins      15    -28.7
``u_return.mf_valid`` to its pin                             1     -23.1
``mf_ready`` to the ``mf_`` output registers                 17    -22.4
``u_slice2`` and ``u_slice3`` link outputs into the stages   33    -19.8
``hd_ready`` to ``slice_dt_credit`` of the far links         2     -18.2
slice scan outputs to their ports, scan inputs               6     -16.9
``be5``, ``be1``, ``be3`` fill inputs                        9     -8.6
clock-gate enables in the miss runs and stream table         10    -4.7
==========================================================  ====  ========

The same flow on the netlist that synthesis gives with the constraints of
commit 67e1e36 (``top_mf_chains_resynth``) missed by 224.2 ps on
``mf_lba[46]``: placement had put that output's inverter six buffers away
from its register, towards the pin, and the chain from the inverter
doubled back up the channel. The inverter now joins its register
(``top_mf_join``, -70.3 ps), and the worst ends are then ``mf_ready`` into
the output registers (-70.3 ps), the outputs (-43.7 ps on ``mf_valid``)
and ``u_slice3``'s link outputs (-40.5 ps). The ``mf_`` paths swing by tens
of picoseconds between placements of one flow, because both the input and
the outputs span the 140 um of the crowded channel within a port budget.

One chain segment of ``mf_lba[12]`` takes 163.7 ps on 52 fF, so some
chain repeaters stand far from their planned points after legalization in
the crowded channel; this was not traced further. The router's output
checks are some 36 ps harder than the sign-off timer's on ports that the
top drives (run record of the port budget reference in flat timing), so
the first three rows read differently there. Run ``top_mf_chains`` was
built from the netlist synthesized before commit 67e1e36, whose new
multicycle paths change synthesis's timing; its logic is the same.

8 Whole sign-off run and this commit's layout
=============================================

``top_mf_chains_signoff`` ran the whole sign-off command on run
``top_mf_chains`` with eight cores and ``--record``, from 13:21, with the
pending list of commit 0000237. It read the slice's GDS from before the SRAM
landing, and ended in 2 h 57 min with SIGNOFF FAIL. Its checks are listed
in the following table.

===========  =======  ==============================================================
Check        Result   Item or note
===========  =======  ==============================================================
lock         pass
size         pass
structure    pass
design       pass     14 items
bench        pass     16 items
equiv        pass     6 items
placement    pass
coverage     pass
crossings    pass
rtl          pass
gatesim      pass     24 items
mutants      pass
lvs          pass     7 items
power        pass     548.3 mW
grid         pass
macros       pass
ir           pass     VDD 1.66%, VSS 1.61%, fed at the 274 and 202 bump points of
                      power.sources
parasitics   pass
electrical   open     ``chain13207/A`` 321.9 ps at SS, func and shift, on an ``mf_``
                      repeater chain
slack        FAIL     setup -35.2 ps at SS, 120 ends (``u_slice3`` ``rs_miss[1]``
                      into ``g_link[3]``); hold -1.6 ps at FF, 5 scan ends; the
                      output-setup row of the pending list no longer failed
corners      pass
drc          open     M4.W.3, 20,891 markers on the old slice GDS
exceptions   pass     the two new multicycle paths rest on ``a_release_quiet_link``
clocks       pass
constrained  pass
sdc          pass
routing      pass
levels       FAIL     the slice's last whole run predates a change to the top RTL
                      that its bench reads
goals        pass     die area of both levels within the outline
antenna      n/a      the kit has no antenna rules
===========  =======  ==============================================================

Run ``top_review`` has the fill stage's reset of review item DR-18, on a
netlist synthesized with the slice as a black box. The sign-off command's
placement, slack and electrical items judged it (``top_review_routed``):

===========  =======  ==============================================================
Check        Result   Item or note
===========  =======  ==============================================================
placement    pass
slack        open     setup -63.8 ps at SS, 148 ends (``u_slice3`` ``rs_miss[6]`` into
                      ``g_link[3]``); output setup -4.6 ps (``mf_lba[21]``); hold met
electrical   open     3 pins over 320 ps in every mode and corner, worst
                      ``_109679_/B1`` at 467.3 ps at SS
===========  =======  ==============================================================

Early sign-off of its placement (``top_review_early``) passed placement,
constrained, exceptions and sdc, and ``make equiv`` proved its routed
netlist equivalent to the RTL of this commit.

The project's checks on the whole run's outputs (``checks_mf_chains``)
gave flat setup -33.1 ps at SS (the ``mf_lba`` outputs on the router's
timer) and hold -1.6 ps at FF, flat insertion 633.9 ps and skew 120.2 ps at
SS (0.2 ps over), hold buffers 8.2% of the top's cell area (over 7%), SLVT
0.2%, and every scan chain shifts (``make scan``).

The clean build of commit 48f19a9 in the CI steps, run ``top_clean``, read
the slice's view in synthesis (69,462 cells) and reached -43.6 ps on the
router's extraction. Its routed items at SS and FF in func mode gave
setup -64.3 ps at SS (``u_slice3`` into its link stage), hold -3.3 ps at FF
on scan paths into ``g_link[5]``, and every slew within 320 ps (306.3 ps
at most); signoff/pending follows this run.

The CI steps of commit 48f19a9 ran in a clean clone with an empty HOME in
46 min 41 s (run ``top_clean``). Seventeen steps passed. ``routed-top``
failed on that commit's pending rows, written for run ``top_review``: its
slew and output-setup rows no longer failed and its hold items had no
row. The rows of the next commit follow ``top_clean``; CI was not run
again on them.

9 Slice output drive and link repeaters
=======================================

The routed items of run ``top_clean`` failed setup on ``u_slice3``'s and
``u_slice2``'s link outputs into their link stages. The worst path, on the
router's extraction, left the slice pin ``rs_miss[1]`` 499.5 ps after the
slice's clock pin with 229.6 ps of slew at 24.8 fF: inside the slice a
``BUFx2`` 107 um from the pin drove it, since the slice's own constraints
load an output with 4 fF only. Of the slice's 258 outputs, the ``rs_``
outputs stood a median 86 um from their drivers and the ``ra_`` outputs
116 um. Behind the pin, repair had strung nine ``BUFx2`` and ``BUFx3`` over
the 230 um to the stage.

Two fixes followed, each judged by the router and by sign-off's routed
items (placement, slack and electrical, ``make routed-top``):

* Every slice output is driven by one ``BUFx6f_ASAP7_75t_L`` 3 um inside
  its pin, with the net to the pin kept from repair, and the slice's own
  repair buffers the wire up to it (commit 028b983, run ``top_slice_out``).
  The slice passed its routed items (``make routed-slice``) at 0.0 ps of
  setup slack and +11.4 ps of hold on the router.
* Each slice link output (``rs_``, ``dt_``, ``ev_``) whose one load stands
  over 100 um from the pin, on a line clear of the blocks, gets
  ``BUFx6f_ASAP7_75t_L`` repeaters at most 90 um apart from the pin to the
  load, in place of the buffers that timing-driven placement strung on it
  (commit b6e2e06, run ``top_link_chains``): 634 nets, 1,270 placement
  buffers removed.

A setup margin of 15 ps in every repair of the top, on the flow of commit
028b983 (run ``top_margin15``), reached -34.4 ps at the final stage against
-9.3 ps without it, the ``mf_ready`` paths moving out, and was not kept.
Ordering each top scan chain by the clock arrival at its flops, latest
first in 15 ps bins, after the tree (run ``top_scan_order``, stopped after
global route) moved 3,779 scan inputs; the hold ends after the tree fell
from 1,171 to 1,111, the hold buffers of global route rose from 21,362 to
21,462, and setup after the tree fell from -24.1 to -45.4 ps, so it was not
kept. The figures of the runs are listed in the following table (ps; overflow
is the gcell edges over capacity after global route's last iteration).

=====================  ========  =========  ==========  =======  ========  ==================
Run                    Stage     WNS        TNS         Hold     Overflow  Result
=====================  ========  =========  ==========  =======  ========  ==================
``top_slice_out``      4_clock   -51.3      -1,806      +2.8     n/a       
``top_slice_out``      6_final   -9.3       -93         +2.3     3 edges   routed, 1 marker
``top_margin15``       6_final   -34.4      -1,989      +1.0     n/a       routed
``top_scan_order``     5_groute  -139.2     -2,710      n/a      n/a       stopped
``top_link_chains``    4_clock   -24.1      -510        +0.0     n/a
``top_link_chains``    6_final   -3.1       -10         +2.3     2 edges   routed, 1 marker
=====================  ========  =========  ==========  =======  ========  ==================

Sign-off's routed items read the following (SS for setup, FF for hold):

===================  ===========================================  ==========  ========================
Run                  Setup at SS                                  Hold at FF  Electrical
===================  ===========================================  ==========  ========================
``top_clean``        -64.3 ps, 138 ends, ``u_slice3`` into its    -3.3 ps     pass
                     link stage
``top_slice_out``    -43.1 ps, 83 ends, ``u_slice3`` ``dt_data``  +0.8 ps     pass
                     into its link stage
``top_link_chains``  -12.5 ps, 49 ends, ``mf_ready`` into the     +0.8 ps     34 slews over 320 ps,
                     ``mf_`` output registers                                 ``mf_ready`` port buffer
===================  ===========================================  ==========  ========================

On the sign-off extraction of ``top_link_chains`` (``checks_link_chains``:
``make check-physical`` on the routed items' outputs of both levels), flat
setup misses by 10.0 ps at SS on the same ``mf_ready`` paths and every
other flat check of timing and clock passes: hold +18.4 ps at SS and
+0.9 ps at FF, every path across a slice boundary met (+1.6 ps at SS on
``u_slice3``'s ``ra_addr`` outputs), flat insertion 573.2 ps and skew
72.7 ps at SS, 378.6 and 82.3 ps at FF. ``make slice-ports`` finds every
placement within the one slice budget at SS and FF. The hold buffers are
9.4% of the top's cell area (5.6% of the slice's, 6.6% flat), over the
7% bar; 17,138 of the top's 25,996 sit on scan inputs.

The ``mf_ready`` input counts from the mean clock arrival at the top's
registers, 578 ps at SS, while the tree clocks the ``mf_`` output registers
at 488 ps, so the input loses some 90 ps of its 425 ps budget before it
reaches the 64 register enables some 140 um from its pin. The outputs that
the same registers launch keep 46 ps at sign-off. A later clock on those
registers, or an output stage whose registers take ``mf_ready`` through one
flop of state, are the next candidates; neither was built.

10 Runs after the release layout
================================

Three runs followed the release layout (``top_link_chains``) on a branch
of the flow (commit 0d11afc, branch ``mf-skew``), each judged by the
sign-off command's routed items. None of them closes the top, and none is
merged: the flow of the release stays.

* ``top_mf_skew``: the 67 registers behind ``mf_ready`` (the ``mf_``
  output registers, ``spare_valid`` and ``miss_valid``) get their clock
  through two ``BUFx2_ASAP7_75t_L`` in front of their pins on each of their
  nine leaf nets, inserted after the tree, since the tree clocks them some
  90 ps before the mean arrival that the input's budget counts from.
* ``top_link_paths``: as ``top_mf_skew``, and a link output whose straight
  line to its load crosses a block or the notch gets its repeaters along an
  L through the channel beside the slice, since repeaters placed on lines
  across the notch were legalized up to 47 um away; the ports get their
  buffers again after repair at global route, where repair had taken
  placement's buffer off ``mf_ready``.
* ``top_link_paths_skew1``: as ``top_link_paths`` with one skew buffer.

The figures of these runs are listed in the following tables (ps).

=========================  ========  =========  ==========  =======  ==================
Run                        Stage     WNS        TNS         Hold     Result
=========================  ========  =========  ==========  =======  ==================
``top_mf_skew``            4_clock   -44.2      -1,908      +0.4
``top_mf_skew``            6_final   -32.8      -109        +2.1     routed
``top_link_paths``         4_clock   -52.8      -610        -1.2
``top_link_paths``         6_final   -38.7      -483        +0.1     routed
``top_link_paths_skew1``   4_clock   -53.2      -2,357      -1.4
``top_link_paths_skew1``   6_final   -28.8      -299        +2.2     routed
=========================  ========  =========  ==========  =======  ==================

========================  =================================  ===================  ========================
Run                       Setup at SS                        Hold at FF           Electrical
========================  =================================  ===================  ========================
``top_link_chains``       -12.5, 49 ends, ``mf_ready``       +0.8                 34 slews over 320 ps,
(release)                                                                         ``mf_ready`` port buffer
``top_mf_skew``           -4.7, 2 ends, ``scan_in[57]``;     -1.1, 4 scan ends    40 slews over 320 ps
                          output -2.8, ``mf_lba[17]``
``top_link_paths``        -16.1, 46 ends, ``hd_ready`` into  -2.0, ``hc_lba[1]``  pass
                          ``g_link[5]``; output -38.8,
                          ``rst_n`` to ``mf_valid``
``top_link_paths_skew1``  -36.0, 45 ends, ``hd_ready`` into  +0.8                 one slew of 352.6 ps at
                          ``g_link[5]``                                           ``g_fill[7]``
========================  =================================  ===================  ========================

The skew clears the ``mf_ready`` ends in every run, and the L paths clear
the repeater slews. What remains moves with each placement: ``hd_ready``
into the credit registers of the far link stages, the reset path to
``mf_valid`` and the ``mf_`` outputs, each some tens of picoseconds from
one run to the next. ``hd_ready`` drives the credit return of all eight
link stages from the host-side pins, and the stage of ``u_slice5`` stands
farthest from them.

11 Ready paths, scan order by clock leaf, and a later clock at the final stage
==============================================================================

The runs of this section start from the release flow (run ``top_link_chains``)
and take the slice of release 1.0 as their slice views. The first runs of
the same day had used slice views of an older commit, from before the slice
output drivers of section 9, by mistake; their figures are not comparable
and were set aside without rows.

* ``top_lpath``: the release flow with the two fixes of ``top_link_paths``
  (section 10) and without its useful skew, that is link repeaters along an
  L through the channel where the straight line crosses a block or the
  notch, and port buffers again after repair at global route.
* ``top_ready_load``: ``top_lpath`` with a return unit in which ``hd_ready``
  and ``mf_ready`` load only the output registers, which take no other
  condition, and a spare register behind ``hd_``, so that ``hd_ready`` no
  longer reaches the link credits.
* ``top_mf_feed``: as ``top_ready_load``, with a feed register beside the
  merge and the ``mf_`` output and skid registers behind it, so that
  ``mf_ready`` reaches only those registers and the valids.
* ``top_mf_head``: ``top_mf_feed`` with the 131 registers behind
  ``mf_ready`` set in columns beside the head of the channel before global
  placement.
* ``top_scan_leaf``: ``top_lpath`` with the inside of each top chain
  reordered after the tree so that the flops under one clock leaf follow
  one another, to cut the hold buffers on scan inputs.
* ``top_mf_head_leaf``: ``top_mf_head`` with the same scan order.
* ``top_lpath_margin``: ``top_lpath`` with the repair on routed wires
  seeing ``mf_ready`` 20 ps later than its budget.
* ``top_lpath_skew``: ``top_lpath`` with one ``BUFx2_ASAP7_75t_L`` in front
  of the clock pins of the 67 registers behind ``mf_ready`` on each of
  their eight leaf nets, inserted at the final stage on the routed design,
  where nothing else moves.

The figures of the runs are listed in the following table (ps, on the
router's extraction; hold buffers are those that repair inserted at global
route).

==========================  ========  =========  ==========  =======  ============  ==========================
Run                         Stage     WNS        TNS         Hold     Hold buffers  Result
==========================  ========  =========  ==========  =======  ============  ==========================
``top_lpath``               4_clock   -52.5      -2,355      -1.9
``top_lpath``               5_groute  -143.0     -9,128      -39.1    20,120
``top_lpath``               6_final   0.0        0           +2.1                   routed
``top_ready_load``          6_final   -45.2      -2,952      -27.9    13,698        routed
``top_mf_feed``             6_final   -19.3      -100        +3.0     12,712        routed, ``mf_`` outputs
``top_mf_head``             6_final   -28.6      -224        -7.8     16,877        routed, ``mf_`` outputs
``top_scan_leaf``           5_groute  -346.4     -65,652     -38.4    9,904
``top_scan_leaf``           6_final   -286.0     -7,801      +6.9                   routed, ``hd_ready``
``top_mf_head_leaf``        5_groute  -69.8      -527        -111.2   7,475         final stopped, 27 shorts
``top_lpath_margin``        6_final   -9.5       -30         +2.1                   routed
``top_lpath_skew``          6_final   -24.0      -252        +2.2                   routed, ``mf_`` outputs
``top_hd_spare_leaf``       5_groute  -180.8     -19,713     -47.1    11,750
``top_hd_spare_leaf``       6_final   -21.0      -858        +2.7                   routed, ``mf_ready``
``top_hd_spare_leaf_skew``  6_final   -58.1      -7,959      +2.6                   routed
==========================  ========  =========  ==========  =======  ============  ==========================

Sign-off's routed items (placement, slack and electrical) on ``top_lpath``
read setup -6.7 ps at SS on 62 endpoints, 49 of them ``mf_ready`` into the
``mf_`` output registers, 12 back-end fill data inputs (``be0``, ``be2``
and ``be4``) and one ``hd_ready`` into a link stage's credit register (the
release run's whole table, section 12; this paragraph first said that every
end was ``mf_ready``), hold +1.7 ps at FF, and no electrical miss: the
slews of the repeaters and the port buffer of ``mf_ready`` are mended. The
``mf_`` outputs that the same registers launch keep +48.0 ps.

The return unit's ready changes moved the misses rather than removing them.
With the output registers free of the merge, placement drew them towards
the merge and the ``mf_`` outputs missed instead (-19.3 and -28.6 ps on the
router, which reads outputs some 36 ps harsher than sign-off). Set beside
the channel head, the 131 registers crowded the channel's mouth, and with
the scan order as well the final stage stopped on 27 shorts there.

Ordering the chains by clock leaf halved the hold buffers at global route
(9,904 against 20,120), because a hop between flops under one leaf takes no
on-chip variation of the clock. Setup at global route fell to -346 ps, and
the final stage ended at -286 ps on ``hd_ready`` into the credit register of
``g_link[5]``, behind eight weak buffers that repair strung on it. The
repair at global route undid its own setup steps because they cost hold
slack, so the order was not kept.

The later clock at the final stage cleared every ``mf_ready`` end, but the
repair on routed wires that follows it moved other ends: sign-off's routed
items on ``top_lpath_skew`` read setup -27.6 ps at SS on 69 endpoints,
``hd_ready`` into the credit register of ``g_link[5]`` and back-end fill
inputs into the fill stages of ``be2`` and ``be4`` (-9.1 ps), with hold at
+1.7 ps and no electrical miss. Seeing ``mf_ready`` 20 ps later in that
repair (``top_lpath_margin``) left -9.5 ps on the router, on ``mf_ready``
and ``hc_count``.

Sign-off's routed items read the following for the runs that reached them
(SS for setup, FF for hold).

=====================  ===========================================  ==========  ==========================
Run                    Setup at SS                                  Hold at FF  Electrical
=====================  ===========================================  ==========  ==========================
``top_link_chains``    -12.5 ps, 49 ends, ``mf_ready``              +0.8 ps     34 slews, ``mf_ready``
(release 1.0)                                                                   without a port buffer
``top_lpath``          -6.7 ps, 62 ends, ``mf_ready``; outputs      +1.7 ps     pass
                       +48.0 ps
``top_lpath_skew``     -27.6 ps, 69 ends, ``hd_ready`` into         +1.7 ps     pass
                       ``g_link[5]``, fill inputs of ``be2``
``top_hd_spare_leaf``  -18.4 ps, 72 ends, ``mf_ready``              +3.4 ps     pass
=====================  ===========================================  ==========  ==========================

A spare register behind ``hd_``, so that ``hd_ready`` reaches only the
``hd_`` output registers and no longer the link credits, removes the path
that broke ``top_scan_leaf``. With it and the scan order on the flow of
``top_lpath`` (run ``top_hd_spare_leaf``), the top held 10,904 hold buffers
against 24,077 in ``top_lpath`` (3,081 on scan inputs against 16,495) and
579 um2 less cell area. Sign-off's routed items read setup -18.4 ps at SS on
72 endpoints, all ``mf_ready`` again, hold +3.4 ps at FF and no electrical
miss; the router read -21.0 ps at the final stage. The later clock at the
final stage on that layout (``top_hd_spare_leaf_skew``) ended at -58.1 ps
on the router, on the ``mf_`` outputs and paths that the repair after it
moved. The spare register and the scan order are the candidates for the
hold-buffer share; ``mf_ready`` stays the one class of setup ends. The
bench passes on the RTL of ``top_ready_load``, ``top_mf_feed`` and
``top_hd_spare_leaf``, and the mutant item passes on the last two with the
two survivors of the release (``make mutants``, top level).

``top_lpath`` is the layout of the next release, since it mends the
electrical item and halves the setup miss. Its flow is commit 1a3d006.
The other runs' changes are kept on local branches of the checkout,
which do not land with the main line: ``ready-stage``
(``top_ready_load``), ``ready-skid`` (``top_mf_head``, whose RTL on the
flow of ``ready-stage`` is ``top_mf_feed``), ``scan-leaf``
(``top_mf_head_leaf``), ``scan-leaf-lpath`` (``top_scan_leaf``) and
``link-paths-eco`` (``top_lpath_skew``), ``hd-spare-leaf``
(``top_hd_spare_leaf``) and ``hd-spare-leaf-skew``
(``top_hd_spare_leaf_skew``). The margin of
``top_lpath_margin`` was not kept.

12 Closure by class after release 1.1
=====================================

12.1 Reading of the release run
-------------------------------

The release run's setup table at SS (func) holds 62 failing ends, counted
by class from the whole table: 49 ``mf_ready`` into ``mf_lba`` and
``mf_tag`` (-6.7 ps), 12 back-end fill data inputs of ``be0`` (-5.3 ps),
``be4`` (-2.9 ps) and ``be2`` (-1.0 ps), and one ``hd_ready`` into a link
stage's credit register (-1.0 ps). Section 11 and the release record first
said that every end was ``mf_ready``, from the paths that the report
prints.

The ``mf_ready`` path is logic. Its worst path takes 306.7 ps from the pin
to D through eight cells, none loaded above 25 fF (port 17.5, BUFx12f
29.8, OR2x6 54.5, BUFx12f 63.9, AND2x4 37.3, BUFx10 36.5 at fanout 35,
OR2x2 34.4, OA331x1 21.3, INVx1 11.6 ps). The reference pin's 565.2 ps is
its late arrival and the capture clock's 486.8 ps its early arrival, and
about 52 ps of the 78 ps between them are the 5% late and early derates on
some 520 ps of clock, which the report gives no common-path credit at the
reference pin. Section 9's reading, that the tree clocks the capture
registers some 90 ps early, is corrected by these figures: moving the
registers or their clock only trades this input's slack against the
outputs that they launch, as sections 10 and 11 found.

The fill inputs are one class across the back-end ports. ``be0_fl_data[42]``
passes the port (7.9 ps) and four delay cells (HB3 78.0, HB2 59.1, HB4
109.1 and HB1 42.4 ps) to a fill register beside its pin, with wires of 0.5
to 0.9 fF, and misses by 5.3 ps with 58.2 ps of hold slack at FF. Every
failing fill end kept 55 to 71 ps of hold slack at FF: successive hold
repairs on estimated wires stacked delay cells where hold needs one or two,
and the fill registers stand at their pins.

12.2 Changes
------------

* Return unit (commits a70aacc and 50115a6): ``mf_ready`` and ``hd_ready``
  are only the select of the last multiplexer in front of their output
  stages (``spf_ready_select``, kept as a module in synthesis), both
  candidates from registered state, and a spare register stands behind
  ``hd_``, so that ``hd_ready`` no longer reaches the link credits. The
  ``mf_`` stage is proved equal to release 1.1's (``make equiv-unit``).
* Reset gates of ``mf_valid`` and ``hd_valid`` at their ports. Synthesis
  gave both gates a shared inverter of ``rst_n``, so the flow built no
  reset chain for ``mf_valid`` (0 buffers) and ``hd_valid`` read -209 ps
  from ``rst_n`` after the tree; the flow now builds each gate's chain for
  either form and stops if it finds none.
* Scan chains ordered by clock leaf after the tree, the leaves visited by
  nearest neighbour from the port and the tour shortened by reversing
  stretches of it. Leaves in the order of their mean place in the stitched
  chain (run ``top_closure2``) tripled the chains' wire (73.8 to 204.5 mm
  on the release placement) and missed setup by 1.1 ns on scan inputs
  after the tree; the tour keeps it at 80 mm.
* Hold repair at global route on placement estimates (section 12.3).
* A density of 45% over the return unit's area above the channel head in
  global placement (section 12.3).
* The router's marker clean-up after detailed routing, because the final
  stage's extraction refuses a layout with shorts.
* Hold buffers come off paths that the router gives less than 25 ps of
  setup, where hold keeps 42 ps without them.

12.3 Runs
---------

The runs took the slice of release 1.1 (its netlist is unchanged). Each
differs from the one before in the listed change.

==================  ===================================================================
Run                 Change
==================  ===================================================================
``top_closure1``    new return unit with the select flat in synthesis, chains by leaf
                    in the order of their mean place
``top_closure2``    select kept as a module, merge word last in both arms, reset
                    gates at their ports
``top_closure3``    chains by leaf in a nearest-neighbour tour (placement of
                    ``top_closure2``)
``top_closure4``    ``top_closure3`` without the scan order by leaf
``top_closure5``    ``top_closure3`` with hold repair at global route on placement
                    estimates
``top_closure6``    ``top_closure5`` with a density of 45% over the return area
``top_closure7``    ``top_closure6`` with global density 0.50 in place of the return
                    area's, stopped after global route
``top_closure8``    ``top_closure6`` with the ``mf_`` output stage in a box between
                    the merge and the channel head, stopped after routing
``top_closure9``    ``top_closure8`` with the return area at 55%, stopped after global
                    route
``top_closure10``   the return unit without the merge-word-last arms, no return
                    area, stopped after global route
``top_closure11``   ``top_closure10`` with the ``mf_`` box, stopped after global route
``top_closure12``   ``top_closure6`` with the density area cut to the channel head
                    (x 420 to 470, y 110 to 170), stopped after global route
``top_closure13``   ``top_closure6`` with a repeater chain from ``mf_ready`` up the
                    channel to the select cells, stopped after global route
==================  ===================================================================

The figures of the runs are listed in the following table (ps, on the
router's extraction at the final stage; hold buffers are the top's at
the final stage where it was reached).

==================  ========  =========  ==========  =======  =========================================
Run                 Stage     WNS        TNS         Hold     Result
==================  ========  =========  ==========  =======  =========================================
``top_closure1``    5_groute  -272.5     -32,583     -50.4
``top_closure1``    5_route                                   8 markers, final extraction refused
``top_closure2``    4_clock   -42.0      -542        +7.0     scan inputs -1,138 before repair
``top_closure2``    5_groute  -403.7     -21,615     -145.4
``top_closure2``    5_route                                   5,278 violations in the channel
``top_closure3``    5_groute  -320.0     -7,007      -115.2   11,425 hold buffers at global route
``top_closure3``    5_route                                   4 markers, final extraction refused
``top_closure4``    5_groute  -237.8     -15,199     -157.5   20,650 hold buffers at global route
``top_closure4``    6_final   -106.1     -15,419     -20.0    ``mf_`` outputs behind detoured chains
``top_closure5``    5_groute  -152.5     -7,029      -164.0   3,063 hold buffers at global route
``top_closure5``    5_route                                   16 markers, final extraction refused
``top_closure6``    5_groute  -99.6      -4,262      -51.7
``top_closure6``    6_final   -43.0      -3,156      +6.1     routed, no marker; 9,491 hold buffers
``top_closure7``    5_groute  -223.9     -19,919     -139.5   stopped
``top_closure8``    4_clock   -88.8      -14,437     -10.2
``top_closure8``    5_route                                   38 markers, stopped
``top_closure9``    5_groute  -354.3     -107,244    -71.5    stopped
``top_closure10``   5_groute  -272.4     -50,105     -33.8    stopped
``top_closure11``   5_groute  -324.3     -54,439     -167.1   stopped
``top_closure12``   5_groute  -270.6     -42,244     -165.9   stopped
``top_closure13``   5_groute  -287.0     -47,051     -39.7    stopped, ``mf_ready`` -287
==================  ========  =========  ==========  =======  =========================================

In ``top_closure2`` global route detoured the clock through the crowded
channel between ``u_slice5`` and ``u_slice6``: against placement estimates
the register clock arrivals rose by 48 ps on average and by up to 377 ps
(``g_link[6]``), against 23 and 122 ps in release 1.1, and 6,249 sinks rose
by more than 50 ps, against 279. The return unit's buffers and merges had
gathered above the channel head (2,579 cells in x 400 to 470, y 100 to 160,
against 1,984 in release 1.1). Hold repair at global route then put 479
delay cells on the link stages' data inputs in the channel, against 90,
and detailed routing left 5,278 violations there. Repair of hold on
placement estimates cut the hold buffers of global route from 11,425 to
3,063 (``top_closure5``), and the density over the return area cut the
first routes' overflow from 43,645 to 18,946 tracks (``top_closure6``).

12.4 Routed items of run top_closure6
------------------------------------

``top_closure6`` is the flow of this commit. Sign-off's routed items
(placement, slack and electrical, ``make routed-top``) read placement PASS,
setup -54.9 ps at SS on 147 ends (3.54 ns in all), hold +3.0 ps, and 34
slews over 320 ps at SS (23 at FF). The failing setup ends by class, from
the item's whole table at SS, are listed in the following table, with
release 1.1 beside them.

==============================================================  ====  ========  ===========
Class                                                           Ends  Worst ps  Release 1.1
==============================================================  ====  ========  ===========
``mf_ready`` into the ``mf_`` output stage                      67    -54.9     -6.7 (49)
``hd_`` merge (return buffer heads) into ``hd_data``            22    -29.7     met
``u_regs.count_late`` counter                                   1     -22.4     met
link and stream-table clock-gate enables                        35    -20.1     met
link data into the return buffers                               8     -8.3      met
back-end fill data inputs (``be1``, ``be4``, ``be5``, ``be6``)  12    -6.3      -5.3 (12)
intake (``base_q`` into ``issue_addr``, ``hc_valid``)           2     -3.6      met
``hd_ready`` into a link credit                                 0     met       -1.0 (1)
``mf_`` outputs                                                 0     met       +48.0
==============================================================  ====  ========  ===========

``mf_ready`` now reaches its registers through one cell, but its budget
goes on wire. In sign-off's worst path the reference register's late clock
is 569.0 ps and the input delay 425 ps, so the pin's time starts at
994.0 ps, and the capture register's early clock (480.4 ps) less 25 ps of
uncertainty and 17.1 ps of setup requires D by 1,289.3 ps: 295.3 ps for the
port, the tree and the select. The path takes 350.2 ps: 23.2 ps at the
port, 12.8 ps in the select's inverter beside the pin, 276.4 ps in six
BUFx12f repeaters (one of them 110.2 ps on a long wire) over some 280 um up
the channel and along the return unit, and 37.6 ps in the AO32 select. Of
the 88.6 ps between the two clocks, the 5% derates make some 52 ps, as in
release 1.1. The density over the return area moved the stage from x 374 to x 344 (mean of
the ``mf_lba`` registers), beside the merge and further from the channel.
A box for the stage between the merge and the channel head
(``top_closure8`` and ``top_closure11``) took its hold loops out of reach
of the arms (``mf_count`` to itself -133 ps after the tree), and a
repeater chain from the pin to the select (``top_closure13``) met a local
tree spread over the stage, -287 ps at global route.

The top's hold buffers are 3.70% of its cell area (9,491 buffers, 637.2 of
17,213.6 um2; slice 5.58%, flat 5.11%) on the final DEF of
``top_closure6``, against 8.58% in release 1.1, so the scan order by clock
leaf closes that class. ``make check-ready-stage`` passes on the routed
netlist (161 and 67 registers behind one cell each), ``make equiv``
proves the routed top equal to its RTL (28 s), and ``make scan-top`` shifts
all 80 chains. Flat timing (``make check-flat-timing`` on sign-off's
extraction of these routed items and of the slice's routed items from the
CI steps of commit 1501b88) misses setup by 56.5 ps at SS on the ``mf_``
outputs and ``mf_ready``, and by 15.3 ps across a slice boundary
(``g_link[5]``'s slice reset into its data gate's enable); flat hold is
+3.0 ps at FF.

The flow of this commit is kept although its setup is worse than release
1.1's, because it carries the return unit that the review accepted, the
scan order that closes the hold-buffer share and the routing that
completes without markers; release 1.1 stays the release. The reference
model is unchanged: it predicts transfers, not the cycles at which beats
leave the return buffers.


