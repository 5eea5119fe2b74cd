.. ===========================================================================
.. handoff.rst   Bobolink-SPF hand-off tables, first version
.. ===========================================================================

=================================
Bobolink-SPF hand-off tables
=================================

Bobolink-SPF is handed to chip integration as one routed top level with
eight placements of one hardened slice. These tables give the slice's port
budgets, the top-side slack at each placement's pins and the clock that
each placement sees. They come from run ``top_pads`` of commit 5331fff
(runs/top_signoff.rst), and are a first version: the top is not signed off,
and the figures will move with the next layout.

1 Views
=======

``make handoff`` writes the views of both levels under ``build/handoff``,
as the Bobolink-SPF integration notes list them in section 1.2. Their
parasitics are the sign-off runs' extraction, and their constraints hold
the clock arrivals as numbers, so they are read without the sign-off
command. Each timing view of the slice is written in a session with one
corner loaded, from the routed slice's extraction, and from constraints
without the driving cell on the clock port. The SRAM has a typical view
only, so every figure that passes through it is an estimate.

2 Slice port budgets
====================

One slice netlist and one budget serve all eight placements. Budgets count
from the mean clock arrival at the port registers, with a minimum delay of
0, a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. They are listed in the
following table for the functional mode. In shift mode every port has
3.0 ns.

===========================================  ==========  ==========  ==================================
Ports                                        Input       Output      Top side
===========================================  ==========  ==========  ==================================
``lk_*``, ``rs_*``, ``dt_*``, ``ev_*``       425.5 ps    425.5 ps    link stage beside the slice
``ra_*``, ``fl_credit``, ``link_up``         525 ps      525 ps      top port ``beN_`` at 425 ps, and
                                                                     100 ps of route
``fl_*`` inputs                              525 ps      n/a         fill stage beside the top port
                                                                     ``beN_``, 174 ps from the
                                                                     stage's own clock edge
``scan_in``, ``scan_out``                    425.5 ps    425.5 ps    scan port beside the slice
``rst_n``                                    851 ps      n/a         reset stage beside the slice,
                                                                     425.5 ps to reach the pin
===========================================  ==========  ==========  ==================================

3 Top-side slack at each placement
==================================

``make slice-ports`` times the routed top with the slice's timing view, one
corner loaded, on the router's extraction, and gives the worst slack of the
top's paths into and out of each placement. A negative figure is a
placement that the one budget does not cover. The worst figures of each
placement are listed in the following table (ps, pin group in brackets).

=========  ================  ================  ================  ================
Instance   Setup in, SS      Setup out, SS     Hold in, FF       Hold out, SS
=========  ================  ================  ================  ================
u_slice0   46.1 (fl\_)       63.4 (ra\_)       29.3 (fl\_)       19.7 (fl\_)
u_slice1   41.3 (fl\_)       60.1 (ra\_)       28.7 (fl\_)       22.3 (fl\_)
u_slice2   16.7 (lk\_)       34.1 (dt\_)       28.3 (fl\_)       13.1 (fl\_)
u_slice3   -7.3 (fl\_)       8.7 (dt\_)        24.9 (fl\_)       6.6 (fl\_)
u_slice4   47.2 (fl\_)       69.0 (ra\_)       29.1 (fl\_)       18.1 (fl\_)
u_slice5   -7.9 (fl\_)       74.2 (dt\_)       15.4 (fl\_)       13.7 (fl\_)
u_slice6   -1.2 (fl\_)       56.7 (ra\_)       6.9 (fl\_)        31.0 (fl\_)
u_slice7   -0.6 (fl\_)       35.9 (ra\_)       42.0 (fl\_)       24.6 (dt\_)
=========  ================  ================  ================  ================

Every fill input of the slices now passes a ``BUFx12f`` at its back-end
port, and 396 of them one more ``BUFx2`` in front of the slice pin for hold
(runs/top_signoff.rst, section 4). With that buffer the fill inputs of
``u_slice3`` and ``u_slice5`` to ``u_slice7`` miss the budget at SS by up
to 7.9 ps on the router's extraction, and ``u_slice3``'s link inputs by
4.2 ps. ``u_slice7``'s fill inputs, which cross ``u_slice6`` on M7, miss by
0.6 ps. The
full report, every pin group at SS and FF, is
``build/handoff/reports/slice_ports_ss.rpt`` and ``_ff.rpt``. These figures
are of run ``top_pads``, whose top drives the ``fl_`` pins straight from the
back-end ports. The RTL now registers them in a fill stage beside each
port, and no layout with the stages has been built yet.

4 Clock at each placement
=========================

The flat clock, ``make check-flat-clock`` on the sign-off extraction of
both routed levels, gives each placement's clock in the following table
(late rising arrival from the ``clk`` pin, ps, 5% derate). The pin column is
the arrival at the first cells of the slice's own tree, and the SRAM columns
give the range over the eight SRAM clock pins.

=========  =======  =======  =======  =======  =============  =======  =======  =============
Instance   Pin SS   Mean SS  Min SS   Max SS   SRAMs SS       Pin FF   Mean FF  SRAMs FF
=========  =======  =======  =======  =======  =============  =======  =======  =============
top        n/a      538.1    524.1    612.0    n/a            n/a      318.1    n/a
u_slice0   272.2    529.3    517.6    550.0    533.9-540.8    160.2    316.6    317.4-328.0
u_slice1   276.2    533.4    521.7    554.0    537.9-544.8    163.0    319.5    320.2-330.8
u_slice2   277.1    534.6    522.9    555.3    539.2-546.1    175.6    332.3    333.0-343.6
u_slice3   274.8    532.2    520.5    552.9    536.8-543.7    183.2    339.8    340.5-351.2
u_slice4   274.3    531.7    520.0    552.3    536.2-543.1    170.4    326.9    327.6-338.3
u_slice5   265.0    523.1    511.4    543.8    527.7-534.6    185.6    342.6    343.3-353.9
u_slice6   281.6    539.6    527.9    560.3    544.2-551.1    193.5    350.4    351.1-361.7
u_slice7   270.2    527.5    515.8    548.2    532.0-539.0    174.8    331.3    332.0-342.6
=========  =======  =======  =======  =======  =============  =======  =======  =============

At SS every slice register and SRAM lies between 511.4 and 560.3 ps, and
the top's registers between 524.1 and 612.0 ps. The flat insertion is
612.0 ps against 650 ps, and the skew of the core domain 100.6 ps against
120 ps. At FF the insertion is 388.8 ps and the skew 83.8 ps.

5 Hold at each placement
========================

Hold inside each slice is met at every corner in the slice's own sign-off
run (+9.1 ps worst). At the top, the hold of the paths into and out of each
placement is given in section 3. Flat hold across both levels, on the
sign-off extraction, is +16.7 ps at SS and misses by 0.7 ps at FF on one
scan path between two link-stage registers of ``g_link[6]``; the worst
path across a slice boundary holds. Hold buffers take 5.1% of the slice's
cell area, 4.4% of the top's and 4.9% of the flat whole, against the limit
of 7%.
