.. ===========================================================================
.. flat_budget.rst   Port budget reference, flat against hierarchical, run record
.. ===========================================================================

====================================================
Port budget reference in flat timing, run record
====================================================

The top's whole sign-off run ``top_pads_signoff`` met the ``mf_`` output
budgets at SS, and the project's flat timing of the same layout missed them
by 48.5 ps (TNS -1,851 ps). This record finds the cause, changes the flat
check so that both views take the budget from the same reference, and
lists what stays apart.

1 Runs
======

Every session read the sign-off outputs of ``top_pads_signoff`` and
``slice_lvt_signoff`` (netlists and SS and FF extraction) and the slice
views of ``slice_lvt``, in func mode unless named. ``make slice-ports``
reads the routed top of ``top_pads`` with the router's own extraction
instead. The sessions are listed in the following table.

==============================  ==================================================================
Run                             What it covers
==============================  ==================================================================
``budget_signoff_view``         the inputs of the sign-off command's timing session (layout
                                database, libraries, extraction) in the timer that it runs, the
                                slice by its Liberty view
``budget_hier_router``          the same netlist and extraction in the router, the slice by its
                                Liberty view
``flat_budget_before``          ``make check-flat-timing`` with the scripts of commit 053dc79
``flat_budget``                 ``make check-flat-timing`` with the scripts of commit f45ad59
``budget_numbers``              trial constraints with the budgets as numbers (section 6), all
                                three sessions at SS, not committed
``slice_ports_extraction``      ``scripts/report_slice_ports.tcl`` on the router's extraction
                                (``make slice-ports``) and again on the sign-off extraction
==============================  ==================================================================

2 Cause
=======

The SDC sets every core port budget against ``at_mean_arrival clk``, which
names as ``-reference_pin`` the register clock pin nearest the mean arrival
of all register clock pins. The picks at SS are listed in the following
table, with the arrival midway between early and late as the procedure
takes it.

======================  =========================  ======================================================  ==================
Run                     Sinks and mean             Reference pin                                           Early / mid / late
======================  =========================  ======================================================  ==================
budget_signoff_view     24,166 top, 499.38 ps      ``u_streams.g_entry[30].u_entry.stride[7]$_DFF_P_``     460.40 / 499.38 /
                                                                                                           538.37 ps
budget_hier_router      24,166 top, 499.48 ps      ``u_return.g_buffer[3].u_buffer.g_entry[3]``            459.35 / 499.48 /
                                                   ``.data_q[2]$_DFF_P_``                                  539.62 ps
flat_budget_before      24,166 top at 499.48 ps    ``u_slice2/u_directory.g_slot[15].slot_addr[16]``       456.44 / 495.31 /
                        and 64,776 slice at        ``$_DFF_P_``                                            534.17 ps
                        493.75 ps, 495.30 ps
======================  =========================  ======================================================  ==================

The pick of ``budget_signoff_view`` and its slack below are those that
``top_pads_signoff`` recorded for itself (``reference clk
u_streams.g_entry[30].u_entry.stride[7]$_DFF_P_/CLK 0.499380`` and
``output setup 0.033585 mf_lba[12]``). The means lie within 4.2 ps of each
other, because the top's tree is balanced against the slice's own mean.
What differs is where the reference sits. The 75 ``u_return.mf_*`` registers launch at the same clock in every
view (midpoint 503.16 ps on average, 498.56 to 509.63 ps), and
``mf_lba[12]`` launches at 536.34 ps late in the router and 536.08 ps in the
sign-off timer. The data reach the port at 905.95 ps and 905.78 ps. The
required time of that output's 425 ps budget is built as listed in the
following table.

======================================  ====================  ===========  ========  =========
Run and reference                       Reference arrival     Common path  Required  Slack
======================================  ====================  ===========  ========  =========
budget_signoff_view, its own pin        late, 538.37 ps       0            939.37    +33.58 ps
budget_hier_router, sign-off's pin      early, 460.46 ps      41.73 ps     903.19    -2.76 ps
budget_hier_router, its own pin         early, 459.35 ps      41.73 ps     902.08    -3.88 ps
flat_budget_before, slice register      early, 456.44 ps      0            857.44    -48.51 ps
======================================  ====================  ===========  ========  =========

The 82.1 ps between the two views is made of three parts.

* 44.6 ps come from the reference inside ``u_slice2``. Its clock leaves the
  top's tree at the ``clk`` port, through the trunk, so the router gives
  the path no common-path credit (41.7 ps for a top register, which shares
  the tree down to ``clkbuf_3_5_0_clk``), and its early arrival is 2.9 ps
  sooner.
* 1.1 ps come from the two timers picking different registers, 0.1 ps
  apart at the midpoint.
* 36.3 ps come from the timers themselves. At the same reference pin the
  sign-off timer takes the late arrival on the capture side of an output's
  setup check and gives no common-path credit, and the router takes the
  early arrival and gives the credit. For hold it is the other way round.
  Both take the late arrival for an input's setup and the early one for its
  hold, and agree there within 1.2 ps.

The launch clock of the ``mf_`` registers is not the cause: ``mf_lba[12]``
is clocked at the mean (midpoint 499.7 ps).

3 Reference for the port budgets
================================

The budgets count from the mean clock arrival at the port registers
(Bobolink-SPF interface definition, section 3), and the statement of work
gives each level budgets of its own. The top's port registers are its own
registers. A slice register is covered by the slice's budgets, which its
own SDC takes from the slice's own mean. The reference of the top's budgets
is therefore a register of the top, nearest the mean of the top's own
registers, in the flat view as in the hierarchical one. In the hierarchical
run that is the only choice, since the slices are timing views.

At that reference the router reads the output budget almost exactly as
defined: the early arrival plus the common-path credit puts the capture at
501.1 ps, 1.6 ps after the mean of 499.5 ps. The slice register of the flat
view put it 43.0 ps before the mean, and the sign-off timer puts it 39.0 ps
after it.

4 Change
========

``read_flat_constraints`` holds the eight slice clock pins at 0 while the
SDC is read, so that ``at_mean_arrival`` sees the top's registers alone, and
releases them before timing. The check prints the reference of each clock
and fails where one lies in a slice. Nothing else of the flat view changes:
every slice register is still timed with its own tree and extraction, and no
budget, derate or uncertainty was touched. The check's output now starts
with lines such as::

    reference: clk u_return.g_buffer[3].u_buffer.g_entry[3].data_q[2]$_DFF_P_/CLK
    reference: hclk u_resets.u_fabric_sync.stage1$_DFF_PN0_/CLK
    FAIL  flat SS    func  setup  WNS    -18.91 ps  TNS      -126.18 ps  limit WNS >= 0

The new test was seen to fail once. With ``set_case_analysis`` made a no-op
in a copy of the session, the reference fell into ``u_slice2`` again and
the script exited 1 with::

    FAIL  the port budgets of clk count from u_slice2/u_directory.g_slot[15].slot_addr[16]$_DFF_P_/CLK, inside u_slice2

``make test-check-flat-timing`` still fails on both of its planted faults,
and ``make check-flat-clock``, which reads the constraints the same way,
gives the figures it gave before (612.0 and 100.6 ps at SS, 388.8 and
83.8 ps at FF).
The results of the flat check before and after are listed in the following
table.

=====================  =================================  =================================
Figure                 ``flat_budget_before``             ``flat_budget``
=====================  =================================  =================================
SS func setup          -48.51 ps, TNS -1,850.56 ps        -18.91 ps, TNS -126.18 ps
worst SS func path     ``mf_lba[12]``                     ``be7_fl_data[63]`` into ``u_slice7``
``mf_`` outputs, SS    60 of 66 fail, TNS -1,801.98 ps    5 of 66 fail, TNS -14.14 ps
                                                          (``mf_valid`` -6.58, ``mf_lba[12]``
                                                          -3.88 ps)
SS func hold           +16.67 ps                          +16.67 ps
FF func setup, hold    +160.75 ps, -0.70 ps               +152.44 ps, -0.70 ps
SS shift setup, hold   +62.62 ps, +16.67 ps               +62.62 ps, +16.67 ps
FF shift setup, hold   +399.33 ps, -0.70 ps               +399.33 ps, -0.70 ps
=====================  =================================  =================================

The ``mf_`` figures of ``flat_budget`` are those of ``budget_hier_router``
to the hundredth of a ps. The worst flat paths are now the ``be7`` fill
inputs of the sign-off setup item (-18.43 ps there). The inputs into the
slices lost 5.5 ps, because the new reference arrives later than the slice
register did, and the scan outputs of ``u_slice6`` now miss by 11.19 ps.

5 Slice pins
============

The worst slack at the pins of a near and a far slice is listed in the
following tables, over every signal pin but ``clk``, ``rst_n`` and
``scan_en``. The flat figures are those of the paths through the pins, and
``make slice-ports`` leaves the scan pins out. The figures at SS are listed
first.

=========================  ==================  ==================  ==================  ==================
Run (SS)                   u_slice0 in         u_slice0 out        u_slice7 in         u_slice7 out
                           setup / hold        setup / hold        setup / hold        setup / hold
=========================  ==================  ==================  ==================  ==================
budget_signoff_view        7.64 / 75.30        67.21 / 79.25       -18.43 / 68.21      87.36 / 28.07
budget_hier_router         6.47 / 74.23        -11.95 / 17.58      -19.62 / 67.07      8.25 / 28.02
flat_budget_before         25.22 / 72.89       -4.24 / 29.26       -13.46 / 53.08      15.89 / 24.62
flat_budget                19.77 / 75.80       -8.44 / 16.70       -18.91 / 55.98      11.69 / 24.62
slice ports, router's      46.1 / 75.0         63.4 / 19.7         -0.6 / 85.1         35.9 / 24.6
extraction
slice ports, sign-off      45.9 / 74.2         63.0 / 17.6         -19.6 / 88.9        19.9 / 28.0
extraction
=========================  ==================  ==================  ==================  ==================

The hold figures at FF are listed in the following table, with setup
beside them.

=========================  ==================  ==================  ==================  ==================
Run (FF)                   u_slice0 in         u_slice0 out        u_slice7 in         u_slice7 out
                           setup / hold        setup / hold        setup / hold        setup / hold
=========================  ==================  ==================  ==================  ==================
budget_signoff_view        201.64 / 29.73      221.63 / 40.52      174.91 / 28.50      201.75 / 20.59
budget_hier_router         201.21 / 29.43      179.57 / 11.17      174.55 / 28.15      159.67 / 20.54
flat_budget_before         195.69 / 35.10      193.07 / 4.33       165.52 / 27.94      196.62 / 19.66
flat_budget                206.94 / 26.74      181.23 / 12.11      176.77 / 19.58      160.68 / 19.66
slice ports, router's      222.5 / 29.3        212.5 / 12.5        195.5 / 42.0        173.9 / 18.5
extraction
slice ports, sign-off      222.1 / 29.4        212.8 / 11.2        174.6 / 39.0        159.7 / 20.5
extraction
=========================  ==================  ==================  ==================  ==================

Into the slices the views agree once they read the same extraction: the
``be7`` fill inputs of ``u_slice7`` are -0.6 ps in ``make slice-ports``,
which reads the router's extraction, and -19.6 ps with the sign-off
extraction, against -18.43 ps in the sign-off view and -18.91 ps flat. The
top-side slice port check therefore understates the ``be7`` miss by 19 ps
for as long as it reads the router's extraction.

Out of the slices to the top's ports the sign-off timer stands apart. At
``u_slice0``'s ``scan_out[6]`` it reads +67.21 ps, where the router reads
-11.95 ps in the hierarchical view and -8.44 ps flat, and at FF it reads
the hold of ``be0_fl_credit`` at +53.25 ps against +11.17 ps. A port
launched from a slice shares no clock path with the reference, so the
early-to-late spread of the reference falls whole between the two timers
(79.2 ps at SS).

6 Proposals
===========

6.1 Budgets as numbers
----------------------

Only a reference without a clock path takes the timer's side out of the
budget. As a trial (``budget_numbers``), the SDC's port delays were set
against ``clk`` itself, offset by the mean early and late arrival of the
top's own registers (460.85 and 538.11 ps at SS): late where a port launches
data into the block, early where it captures data from it. The three
sessions then agreed within 0.2 ps on the ports that the top's own registers
drive or take (``mf_lba[12]`` -44.10 ps in the router, flat and
hierarchical, and -44.01 ps in the sign-off timer), and the inputs gained
1.5 ps, the gap between the reference register's late arrival and the mean
late arrival. The trial was not committed, for three reasons.

* The reset bounds (``set_max_delay -ignore_clock_latency`` from ``rst_n``
  and ``hresetn``) and the bounds between ``hclk`` and ``clk`` drop the
  clock latency but not an offset written into a port delay. The bound of
  ``rst_n`` to ``mf_valid`` went from -6.6 ps to +454.3 ps.
* The router's repair runs the slow and fast corners in one session, where
  a port delay can hold one number only. The reference pin is right at
  every corner.
* The same trial with the midpoint (499.48 ps) in place of the two sides
  gave ``mf_lba[12]`` -5.47 ps, but eased every input by about 39 ps
  (``be7_fl_data[76]`` from -19.62 to +20.52 ps), which is a weaker check
  than either timer makes now.

6.2 Miss-forward outputs
------------------------

At the reference of section 3 the ``mf_`` outputs miss in the router by up
to 3.88 ps (``mf_lba[12]``), and ``mf_valid``'s reset gate by 6.58 ps. The
64 ``mf_lba``, ``mf_count`` and ``mf_tag`` registers stand at x 383 to 413
um, y 157 to 199 um, and their pins at x 457 to 467 um on the bottom edge,
in the 12 um channel between ``u_slice5`` and ``u_slice6``. From
``u_return.mf_lba[12]`` at (406.2, 159.3) um the net runs 52 um east and 149
um down the channel through an inverter and six buffers, 369.6 ps from the
clock pin to the port, of which 84.1 ps is the register. The two ``BUFx2``
stages at the foot of the channel (``load_slew28352``, 79 ps of slew, and
``rebuffer11621``) take 113.6 ps. For the physical flow the proposal is to
place these registers at the head of the channel (about x 458 to 467 um, y
140 to 155 um) and to size the channel repeaters for the slew limit of the
router's repair. Their data inputs from ``mf_ready`` keep 16.2 ps of setup
slack in ``top_pads_signoff`` (``mf_lba[36]``), and moving the registers
toward the channel also shortens that input path. Clocking the registers
earlier would cost the same amount on that input, so useful skew is not
proposed. None of this was run.

7 Open points
=============

* The sign-off timer reads the reference pin of an output budget at its
  late arrival for setup and its early arrival for hold, with no
  common-path credit. Its output items are 36.3 ps easier than the router's
  on the ``mf_`` outputs and up to 79.2 ps easier on the ports launched from
  the slices, at SS, and the hold of ``be0_fl_credit`` is 42.1 ps easier at
  FF. No constraint of the project can change which side a timer takes.
* With the change, flat setup still fails at SS (-18.91 ps, ``be7`` fill
  inputs, ``u_slice6``'s scan outputs, the ``mf_`` outputs) and flat hold at
  FF (-0.70 ps, the ``g_link[6]`` scan path). These are the sign-off items
  or lie within 5 ps of the router's hierarchical view.
* ``make slice-ports`` reads the router's extraction and misses 19 ps of the
  ``be7`` fill inputs. It was not changed here.
* The two timers pick different reference registers, 0.1 ps apart at the
  midpoint, and a register nearer the mean in one can be 1.1 ps off in the
  other.
* The shift mode was run flat only. The flow's repair sessions, the slice's
  own SDC and the sign-off command's runs were not run again, and no figure
  of sign-off changed.
* The flat reports left in the build folder before this record came from
  an earlier sign-off folder (``mf_lba[44]`` -55.23 ps, TNS -512 ps), not
  from ``top_pads_signoff``. The flat figures on the outputs of
  ``top_pads_signoff`` (-48.51 ps, TNS -1,850.56 ps) were made again here as
  ``flat_budget_before``.
* The explanation of the flat ``mf_`` miss in the run record of the top's
  whole sign-off runs (section 7), a late clock leaf in the channel, is not
  borne out: ``mf_lba[12]`` is clocked at the mean.
