.. ===========================================================================
.. integration.rst   Bobolink-SPF integration notes for the chip
.. ===========================================================================

==============================
Bobolink-SPF integration notes
==============================

Bobolink-SPF is one L-shaped block, ``bobolink_spf``, whose notch at the
upper right holds the NVMe host-interface block. It contains eight
placements, ``u_slice0`` to ``u_slice7``, of one hardened slice
``spf_slice``, each serving one back-end flash controller. It runs at
1.175 GHz on ``clk`` in ASAP7, with an AHB-Lite register port on the
asynchronous ``hclk``. The design is given in the Bobolink-SPF
specification, and every port, transfer and register in the Bobolink-SPF
interface definition. The block is signed off at commit 39948fb by the
clean-checkout sign-off run ``release_rate7`` (Bobolink-SPF README,
section 1), and its open points are listed in section 9.

1 Deliverables
==============

1.1 Views built by make
-----------------------

The views that the Makefile builds are listed in the following table. Files
are written under ``build/``, and the hand-off set of section 1.2 under
``build/handoff``.

=============================  ===========================  ===================================================
View                           Target                       File
=============================  ===========================  ===================================================
RTL                            (source)                     ``rtl/``, sizes in ``rtl/spf_defs.vh``
constraints, both modes        (source)                     ``constraints/LEVEL_func.sdc``,
                                                            ``constraints/LEVEL_shift.sdc``
synthesized netlists           ``make synth``               ``build/LEVEL/synth/LEVEL.v``
routed netlists, with scan     ``make flow``                ``build/LEVEL/pnr/6_final.v``
routed layouts                 ``make flow``                ``build/LEVEL/pnr/6_final.def``, ``.odb``
parasitics                     ``make flow``                ``build/LEVEL/pnr/6_final.spef``
GDS                            ``make flow``                ``build/LEVEL/pnr/6_final.gds``, the top's
                                                            holding the slice's
slice abstract                 ``make slice-views``         ``build/spf_slice/views/spf_slice.lef``
slice timing views             ``make slice-views``         ``build/spf_slice/views/spf_slice_ss.lib``,
                                                            ``_tt.lib``, ``_ff.lib``
top-side slack at the slices   ``make slice-ports``         ``build/handoff/reports/slice_ports_*.rpt``
pictures                       ``make slice-image``,        ``build/LEVEL/pnr/*.png``
                               ``make top-image``
=============================  ===========================  ===================================================

The other targets are listed in the Bobolink-SPF README, section 4. The
slice's port budgets, the top-side slack at each placement and the clock
that each placement sees are given in the Bobolink-SPF hand-off tables.

1.2 Hand-off set
----------------

``make handoff`` writes the hand-off set of each level into
``build/handoff/LEVEL`` from the level's flow and its whole sign-off run
(``make signoff``, ``build/signoff/LEVEL``). It makes neither. It stops
where an input is missing, naming the target that writes it, and where the
sign-off run judged another layout than the flow's last one. The files of
each level are listed in the following table.

=====================  ======================================  ==============================================
View                   File                                    Made by
=====================  ======================================  ==============================================
GDS                    ``LEVEL.gds``                           the flow's final stage; the top's holds the
                                                               slice's GDS
slice abstract         ``spf_slice.lef``                       ``make slice-views``
slice timing views     ``spf_slice_ss.lib``, ``_tt``, ``_ff``  ``make slice-views``, one corner a session
netlist, with scan     ``LEVEL.v``                             written from the routed layout without its
                                                               fillers and taps
parasitics             ``LEVEL_ss.spef``, ``_tt``, ``_ff``     the sign-off run's extraction
constraints            ``LEVEL_MODE_CORNER.sdc``, modes        ``scripts/write_handoff.tcl``
                       ``func`` and ``shift``
slice clock latency    ``spf_slice_clock_CORNER.rpt``          ``scripts/write_handoff.tcl``, functional mode
checksums              ``build/handoff/SHA256SUMS``            ``make handoff``
=====================  ======================================  ==============================================

The project's constraints count the port budgets from the register nearest
the mean clock arrival, which a procedure of the sign-off command finds
(section 3.3). The hand-off constraints do without it. For each mode and
corner the script reads the routed layout with the sign-off extraction and
the project's SDC, takes the reference register of the sign-off run from
the constraints that run timed, and writes every port delay on one of two
virtual clocks per clock, ``CLOCK_inputs`` and ``CLOCK_outputs``, whose
latency is that register's clock arrival. A ``-ignore_clock_latency`` bound
leaves this latency out, as the sign-off run left out the reference
register's. The sign-off timer takes the reference arrival late for setup
and early for hold, at inputs and outputs alike. The output clock therefore
carries the late arrival, and each output's ``-min`` delay is raised by the
spread between the two arrivals. The header of each file names the register
and gives both arrivals.

Every hand-off SDC is then read in OpenSTA with the hand-off netlist,
Liberty and SPEF alone, and the worst slack at every endpoint of a port path
is compared with the sign-off run's. A difference over 2 ps fails ``make
handoff``. The reports are ``build/handoff/reports/sdc_check_*.rpt``.
``make test-check-handoff-sdc`` adds 5 ps to one input delay of the slice's
SS constraints, and passes only when the check fails on that port.

On the outputs of the sign-off run ``release_rate7``, ``make handoff`` took
18 minutes on one core, beside that run's last items, and compared the port
paths counted in the following table, with the largest difference from the
sign-off run's slack in ps. Every path lay within 0.08 ps.

=================  =====  =====================  ==========  ==========  ==========
Level              Mode   Port paths, SS, TT,    Largest     Largest     Largest
                          FF                     difference  difference  difference
                                                 at SS       at TT       at FF
=================  =====  =====================  ==========  ==========  ==========
``spf_slice``      func   1,338 at each          0.048       0.018       0.027
``spf_slice``      shift  1,338 at each          0.048       0.019       0.027
``bobolink_spf``   func   5,105, 5,168, 5,139    0.018       0.028       0.075
``bobolink_spf``   shift  5,175, 5,168, 5,139    0.018       0.028       0.075
=================  =====  =====================  ==========  ==========  ==========

Port paths from the least-slack lists of the same run's reports at SS in
functional mode are listed in the following table (ps).

=========================================================================  ========  ========
Path, check                                                                Sign-off  Hand-off
=========================================================================  ========  ========
``rst_n`` to ``ra_valid``, slice, setup                                    37.358    37.358
``scan_in[6]`` to ``u_read_queue.forward[1][0]``, slice, hold              36.985    37.032
``u_ra_requester.ra_addr[1]`` to ``ra_addr[1]``, slice, setup              98.570    98.616
``be2_fl_data[65]`` to ``g_fill[2].u_fill.slice_fl_data[65]``, top, setup  0.829     0.836
``mf_ready`` to ``u_return.mf_tag[0]``, top, setup                         1.462     1.469
``u_return.mf_lba[4]`` to ``mf_lba[4]``, top, setup                        91.166    91.159
``u_slice2/ra_addr[10]`` to ``be2_ra_addr[10]``, top, hold                 93.314    93.297
=========================================================================  ========  ========

The slice's Liberty carries its clock insertion as the ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of ``clk``. The clock notes give the latency
from ``clk`` to every register and to each SRAM clock pin, with the pin
driven as the constraints drive it, for the top's registers to be balanced
against.

The latencies in the clock notes written from run ``release_rate7`` are
listed in the following table (ps). Early and late are the two sides of the
5% derate.

======  ==========  ==========  ==========  ==========  ==============
Corner  Registers   Registers   Registers   Registers   SRAM clock
        early min   early mean  late mean   late max    pins
======  ==========  ==========  ==========  ==========  ==============
SS      220.6       231.5       275.2       291.0       241.7 to 290.0
TT      162.9       173.7       204.4       218.9       179.7 to 215.2
FF      131.1       141.5       165.2       179.4       145.2 to 173.4
======  ==========  ==========  ==========  ==========  ==============

No SDC of the project limits the clock-path slew (``set_max_transition
-clock_path``), so ``make signoff`` has no clock-tree slew limit of the
statement of work to measure.

1.3 Limits of the views
-----------------------

The SRAM inside the slice has a typical view only, and ships no layout, so
its cell in the GDS is empty and every timing or power figure that passes
through it is an estimate. The parasitics are the sign-off command's
extraction, with one set of wire values for every corner, so the three SPEF
files of a level are the same. The top is handed on as its netlist, SPEF,
constraints and GDS, without an abstract or a timing view of its own.

The output budgets keep the sign-off reading, with the reference register's
late arrival for setup and its early one for hold. Read as a capture clock
under on-chip variation, early for setup and late for hold, every output
budget would be tighter by that register's spread. In the hand-off
constraints of run ``release_rate7`` the spread on ``clk`` is 80.4 ps at SS
and 45.3 ps at FF at the top, and 46.6 ps and 24.8 ps at the slice; on
``hclk`` it is 5.5 ps at FF. The least output setup slack at SS is 91.2 ps
at the top (``mf_lba[4]``) and 98.6 ps at the slice, so every output would
keep at least 10.7 ps of setup under that reading. The least output hold
slack at FF is 44.6 ps at the top, on ``hclk`` outputs, with every ``clk``
output at 45.4 ps or more, and 42.3 ps at the slice, so every output would
keep hold, the top's ``clk`` outputs by as little as 0.2 ps. These figures
come from the least-slack lists of the hand-off check's reports.

The kit's clock gates pass the clock under a condition on their enables.
With the kit's own sequential libraries, OpenSTA takes that condition as
false where ``scan_en`` holds the gates open, and leaves the registers
behind them untimed in shift mode. A first hand-off run on the kit's files
found 6 port paths of the slice untimed at each corner, and 74 of the top
at TT and FF. The sign-off command and the hand-off check read copies of
those libraries without the condition, and a tool that reads the kit's
files must do the same.

2 Clocks and resets at the pins
===============================

The clock, reset and test pins are listed in the following table. They all
enter at the inner corner of the L, on the notch's horizontal inner edge.

=============  =====================================================================
Pin            Requirement
=============  =====================================================================
``clk``        851 ps (1.175 GHz), 25 ps setup and 8 ps hold uncertainty
``hclk``       2.0 ns (500 MHz), asynchronous to ``clk``
``rst_n``      core reset, active low, asserted asynchronously, at least 8 ns low
               with both clocks running
``hresetn``    fabric reset, active low, asserted asynchronously, at least 8 ns low
               with both clocks running
``scan_en``    0 in functional mode, 1 while shifting
=============  =====================================================================

Each reset is released through a two-stage synchronizer in its own domain.
The first command is accepted at the third ``clk`` edge after ``rst_n``
rises. ``hc_link_up`` rises after the second of those edges and every
``beN_link_up`` after the fifth. The first AHB-Lite address phase that the
slave takes is the one sampled at the third ``hclk`` edge after ``hresetn``
rises. Before that edge the slave shows ``ahb_hreadyout`` high with OKAY but
takes no transfer, so the master must not start one earlier. Either reset may
be applied alone in mid-traffic, and the other domain keeps working
(Bobolink-SPF specification, sections 8.4 and 8.5).

Clock insertion is measured flat from the ``clk`` pin and must stay within
650 ps to every flop and SRAM clock pin, with at most 120 ps of skew across
the core domain.

3 Port budgets
==============

Budgets count from the mean clock arrival at the port registers. Every input
is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF. The
minimum delay of every port is 0. The budgets stand in the sign-off limits
and configurations and in ``constraints/bobolink_spf_func.sdc`` and
``constraints/spf_slice_func.sdc``.

3.1 Top level
-------------

The budgets of the top's ports in functional mode are listed in the
following table.

===========================================  =======  =========  ==========
Ports                                        Clock    Input      Output
===========================================  =======  =========  ==========
``hc_*``, ``hd_*``                           clk      300 ps     300 ps
``be0_*`` to ``be7_*``, ``mf_*``             clk      425 ps     425 ps
``ahb_*``                                    hclk     900 ps     900 ps
``scan_in[78:0]``, ``scan_out[78:0]``        clk      425.5 ps   425.5 ps
``scan_in[79]``, ``scan_out[79]``            hclk     900 ps     900 ps
===========================================  =======  =========  ==========

In shift mode every port has 3.0 ns in both directions, at 10 ns on both
clocks.

3.2 Slice
---------

One slice netlist and one budget serve all eight placements. The slice's
budgets in functional mode are listed in the following table. Every slice
port is registered inside the slice, and every output pin is driven by one
``BUFx6f_ASAP7_75t_L`` 3 um inside it, so that the timing views' drive is
that of one strong cell at the pin. The link stages of the far slices stand
up to some 230 um from their pins, and a link output whose stage stands
over 100 um away reaches it through ``BUFx6f`` repeaters at most 90 um
apart, along an L through the channel beside the slice where the straight
line would cross a block or the notch.

===========================================  =========  ==========
Ports                                        Input      Output
===========================================  =========  ==========
``lk_*``, ``rs_*``, ``dt_*``, ``ev_*``       425.5 ps   425.5 ps
``ra_*``, ``fl_*``, ``link_up``              525 ps     525 ps
``scan_in``, ``scan_out``                    425.5 ps   425.5 ps
===========================================  =========  ==========

The back-end ports ``ra_*``, ``fl_credit`` and ``link_up`` get the top's
425 ps and 100 ps for the route between the top pin and the slice pin. The
fill inputs ``fl_*`` are registered at the top, in a fill stage beside each
back end's pins. Their 525 ps is referenced, as every slice budget is, to the
slice register nearest the mean register arrival. The stage takes the top's
tree and launches within some 30 ps of its slice's register mean, so the
stage's clock-to-output delay and the route to the slice pin have the 525 ps
less the stage's lateness behind that mean (Bobolink-SPF specification,
section 6.2). ``be7``'s route crosses ``u_slice6`` on M7
without a repeater. In the layout of run ``release_rate7`` each
back-end port's net joins the port to one cell alone, a buffer
(``BUFx2`` to ``BUFx12f``) or a hold cell (``HB1xp67`` to ``HB4xp67``),
as counted from the routed DEF. Every slice
placement meets these budgets at SS and FF on the router's extraction
(``make slice-ports``), and no fill input misses setup or hold at sign-off.
In shift mode every slice port has 3.0 ns.

3.3 Resets and the register crossing
------------------------------------

The timing exceptions are listed in the following table. Each has its
reason in the constraints.

=====================================================  ===================  ==========
Path                                                   Setup bound          Hold
=====================================================  ===================  ==========
from ``rst_n``, at the top and at each slice           851 ps               not checked
from ``hresetn``                                       2.0 ns               not checked
to ``u_slice*/rst_n``, at the top                      425.5 ps             checked
from the ``slice_rst_n`` stages to ``be*_ra_valid``,    two cycles           one cycle
``be*_fl_credit`` and ``be*_link_up``
between ``hclk`` and ``clk``, both ways                851 ps               not checked
=====================================================  ===================  ==========

The constraints source the sign-off command's SDC procedures for the mean
clock arrival, so they are read where that command is installed. The
hand-off constraints of section 1.2 hold the arrivals as numbers.

4 Slice placements
==================

The slices stand in a grid of three columns and five rows, counted from the
lower left, with channels of at most 12 um. The placements are listed in the
following table. The origin of each placement comes from run
``top_place_64``, which places the top on the slice abstract at ``SLOTS`` =
64.

=============  ==========  ===========  ===================  ======================================
Instance       Cell        Orientation  Origin (um)          Back-end pins of the top
=============  ==========  ===========  ===================  ======================================
``u_slice0``   (0,1)       R0           (0.000, 147.984)     ``be0_``, left edge
``u_slice1``   (0,2)       R0           (0.000, 291.600)     ``be1_``, left edge
``u_slice2``   (0,3)       R0           (0.000, 435.264)     ``be2_``, left edge
``u_slice3``   (0,4)       R0           (0.000, 578.880)     ``be3_``, left edge
``u_slice4``   (0,0)       R0           (0.000, 4.320)       ``be4_``, bottom edge
``u_slice5``   (1,0)       R0           (234.048, 4.320)     ``be5_``, bottom edge
``u_slice6``   (2,0)       MY           (468.072, 4.320)     ``be6_``, bottom edge
``u_slice7``   (2,1)       MY           (468.072, 147.984)   ``be7_``, bottom edge, over ``u_slice6``
=============  ==========  ===========  ===================  ======================================

The ``beN_`` ports pass through the top to the pins of ``u_sliceN`` without
logic, except the fill inputs, which pass the fill stage beside the back
end's pins. The clock latency that each instance sees at its clock pin and
at its SRAM clock pins is given per instance in the Bobolink-SPF hand-off
tables. The routed slice is 1.08 um taller than the one of run
``top_place_64``, so the die is now 690.336 x 716.580 um and the origins of
the upper rows move up accordingly.

5 Supply and bumps
==================

The block has one supply, ``VDD`` and ``VSS``, with its pins on M9. Signals
use M1 to M7, and M8 and M9 carry only power. The static IR drop within
the block must stay under 3% on each rail, of which 2.25% falls to the top
and 0.75% to the slices. Each active SRAM is taken as drawing 4 mW.

The IR check assumes the bump pattern below, with 16 um pads 50 um apart on
each rail. ``VDD`` bumps stand at (25 + 50i, 25 + 50j) um from the lower
left corner of the block, and ``VSS`` bumps at (50 + 50i, 50 + 50j) um. No
bump stands within 8 um of the notch, and each feeds the M9 straps of its net
under its pad. A chip with another bump pattern must repeat the IR check.

6 Scan
======

Scan is full, with every clock gate opened by ``scan_en``. The chains are
listed in the following table. No chain mixes ``clk`` and ``hclk``, and none
holds more than 1,200 flops.

======================================  =========  =======================================
Ports                                   Clock      Chains
======================================  =========  =======================================
``scan_in[7*N+6:7*N]``, ``scan_out``    clk        seven chains inside ``u_sliceN``
``scan_in[78:56]``, ``scan_out``        clk        23 chains of the top
``scan_in[79]``, ``scan_out[79]``       hclk       one chain of the register block
======================================  =========  =======================================

The tester holds ``scan_en`` at 1 for the whole shift, at up to 100 MHz on
both clocks, and at 0 in functional mode. The four flops of the two reset
synchronizers are not scanned, nor are the eight reset stages of the slice
links. ``make scan`` shifts a pattern through every chain of both routed
netlists, without delays; no capture pattern has been simulated.

7 Registers
===========

The AHB-Lite register map, with the transfers, responses and reset values,
is given in the Bobolink-SPF interface definition, section 6.

8 Protocols
===========

8.1 Host interface
------------------

The host-interface block sends commands on ``hc_``, one a cycle while
``hc_ready`` is high, each a READ, INVALIDATE or READ_FUA with a 13-bit tag.
Every sector of a READ leaves the block exactly once, either as 32
consecutive beats on ``hd_`` with its tag and its index in the command, or
inside a run of up to eight sectors on ``mf_``. Sectors of one command may
leave in any order, so the host-interface block counts them per tag. An
INVALIDATE must be sent only after the write that it stands for is visible
to back-end reads, and before that write is reported complete. When
``hc_link_up`` falls, every accepted command is lost and must be reissued
once it rises. The rules are given in the Bobolink-SPF interface definition,
sections 3 and 5.

8.2 Back-end controllers
------------------------

Back-end controller N receives read-ahead requests on ``beN_ra_``, each
naming a slot and a slice-local sector address, and returns each as one fill
of 32 beats on ``beN_fl_`` that names the same slot. A fill ends with
``fl_last``, or early with ``fl_error``. Fill beats are sent only against
credits, which ``beN_fl_credit`` returns one at a time, and the slice holds
eight. A beat taken at the ports at edge T returns its credit on
``beN_fl_credit`` in the cycle after edge T+4 at the earliest, and the back
end counts it at T+5, so a back end that reuses each credit at the edge that
counts it can send one beat a cycle. While ``beN_link_up`` is low the back end drops every outstanding
request and fill and clears its credits, and it must have finished before
``beN_link_up`` rises. The rules are given in the Bobolink-SPF interface
definition, section 4.

9 Open points
=============

The open points are listed in the Bobolink-SPF README, section 3, and the
open sign-off items with their figures in signoff/pending.
