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
interface definition. The block is not signed off yet (section 9).

1 Deliverables
==============

1.1 Views built by make
-----------------------

The views that the Makefile builds are listed in the following table. Files
are written under ``build/``, and ``make handoff`` collects the hand-off set
under ``build/handoff``.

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

1.2 Limits of the views
-----------------------

The SRAM inside the slice has a typical view only, and ships no layout, so
its cell in the GDS is empty and every timing or power figure that passes
through it is an estimate. The parasitics are the router's own extraction,
with one set of wire values for every corner. The top is not signed off
(Bobolink-SPF README, section 1).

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
port is registered inside the slice, and every link stage of the top stands
beside the slice that it serves.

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
back end's pins, so their 525 ps covers the stage's clock-to-output delay
and the route to the slice pin. ``be7``'s route crosses ``u_slice6`` on M7
without a repeater. In the layout of run ``top_pads`` every back-end input
is buffered at its port by a ``BUFx12f``, and every back-end output by a
buffer at its slice pin or at its port. The top's whole sign-off run
``top_pads_signoff``, made before the fill stages, missed those inputs by up
to 18.4 ps at SS through 100 ps of route (Bobolink-SPF hand-off tables,
section 3), and no layout with the stages has been built yet. In shift mode
every slice port has 3.0 ns.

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
clock arrival, so they are read where that command is installed.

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
eight. A credit comes back six cycles after its beat at the earliest, so a
back end that reuses each credit at the edge that counts it can send one
beat a cycle. While ``beN_link_up`` is low the back end drops every outstanding
request and fill and clears its credits, and it must have finished before
``beN_link_up`` rises. The rules are given in the Bobolink-SPF interface
definition, section 4.

9 Open points
=============

The open points are listed in the Bobolink-SPF README, section 3, and the
open sign-off items with their figures in signoff/pending.
