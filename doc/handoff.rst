.. ===========================================================================
.. handoff.rst   Bobolink-SPF hand-off tables, first version
.. ===========================================================================

=================================
Bobolink-SPF hand-off tables
=================================

Bobolink-SPF is handed to chip integration as one routed top level with
eight placements of one hardened slice. These tables give the slice's port
budgets, the top-side slack at each placement's pins and the clock that
each placement sees. They come from the first full pass of commit 4088570
(runs/first_pass.rst), and are a first version: the top is not signed off,
and the figures will move with the next layout.

1 Views
=======

``make handoff`` collects the views of both levels under ``build/handoff``.
They are listed in the following table.

=================  ==================================  ==========================================
Level              View                                Source
=================  ==================================  ==========================================
``spf_slice``      GDS                                 ``build/spf_slice/pnr/6_final.gds``
``spf_slice``      abstract                            ``build/spf_slice/views/spf_slice.lef``
``spf_slice``      timing, SS, TT, FF                  ``build/spf_slice/views/spf_slice_*.lib``
``spf_slice``      netlist, with scan                  ``build/spf_slice/pnr/6_final.v``
``spf_slice``      parasitics                          ``build/spf_slice/pnr/6_final.spef``
``spf_slice``      constraints, func and shift         ``constraints/spf_slice_*.sdc``
``bobolink_spf``   GDS, with the slice GDS             ``build/bobolink_spf/pnr/6_final.gds``
``bobolink_spf``   netlist, with scan                  ``build/bobolink_spf/pnr/6_final.v``
``bobolink_spf``   parasitics                          ``build/bobolink_spf/pnr/6_final.spef``
``bobolink_spf``   constraints, func and shift         ``constraints/bobolink_spf_*.sdc``
=================  ==================================  ==========================================

Each timing view is written in a session with one corner loaded, from the
routed slice's extraction, and from constraints without the driving cell
on the clock port. The SRAM has a typical view only, so every figure that
passes through it is an estimate. The constraints source the sign-off
command's procedures for the mean clock arrival (``at_mean_arrival``), so
they are read where that command is installed. The parasitics are the
router's own extraction, with one set of wire values for every corner.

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
``ra_*``, ``fl_*``, ``link_up``              525 ps      525 ps      top port ``beN_`` at 425 ps, and
                                                                     100 ps of route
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
u_slice0   82.3 (fl\_)       69.8 (ra\_)       14.4 (fl\_)       12.7 (fl\_)
u_slice1   82.9 (fl\_)       69.3 (ra\_)       15.2 (fl\_)       10.3 (fl\_)
u_slice2   50.2 (fl\_)       69.4 (ra\_)       7.2 (fl\_)        10.3 (fl\_)
u_slice3   39.4 (fl\_)       59.4 (dt\_)       5.5 (fl\_)        13.4 (fl\_)
u_slice4   47.0 (fl\_)       92.4 (dt\_)       0.9 (fl\_)        -13.0 (fl\_)
u_slice5   32.5 (fl\_)       79.7 (dt\_)       -24.1 (fl\_)      -3.3 (fl\_)
u_slice6   34.5 (fl\_)       88.1 (ev\_)       -19.2 (fl\_)      -6.5 (fl\_)
u_slice7   -24.2 (fl\_)      37.7 (ra\_)       50.1 (lk\_)       19.6 (dt\_)
=========  ================  ================  ================  ================

``u_slice7``'s fill inputs come from ``be7_`` pins on the bottom edge and
cross ``u_slice6`` on M7, where no repeater can stand, so the 100 ps of
route in the slice's 525 ps is not enough there. The fill inputs and credit
outputs of ``u_slice4`` to ``u_slice6`` run straight down to their pins on
the bottom edge, and miss hold against a minimum delay of 0. The full
report, every pin group at SS and FF, is
``build/handoff/reports/slice_ports_ss.rpt`` and ``_ff.rpt``.

4 Clock at each placement
=========================

The flat clock, ``make check-flat-clock`` on the router's extraction of
both routed levels, gives each placement's clock in the following table
(late rising arrival from the ``clk`` pin, ps, 5% derate). The pin column is
the arrival at the first cells of the slice's own tree, and the SRAM columns
give the range over the eight SRAM clock pins.

=========  =======  =======  =======  =======  =============  =======  =======  =============
Instance   Pin SS   Mean SS  Min SS   Max SS   SRAMs SS       Pin FF   Mean FF  SRAMs FF
=========  =======  =======  =======  =======  =============  =======  =======  =============
top        n/a      546.3    529.2    669.1    n/a            n/a      319.0    n/a
u_slice0   273.8    531.1    518.6    550.0    536.6-543.1    160.4    315.9    317.6-325.9
u_slice1   273.0    530.3    517.9    549.3    535.9-542.3    159.7    315.3    316.9-325.2
u_slice2   271.5    529.0    516.5    547.9    534.5-540.9    170.7    326.3    328.0-336.3
u_slice3   272.2    529.6    517.2    548.6    535.1-541.6    174.9    330.5    332.1-340.4
u_slice4   269.3    526.7    514.3    545.7    532.2-538.7    165.0    320.6    322.2-330.5
u_slice5   277.6    535.9    523.5    554.9    541.5-547.9    189.6    345.7    347.3-355.6
u_slice6   273.1    531.2    518.8    550.2    536.7-543.2    184.9    340.9    342.5-350.8
u_slice7   270.3    527.6    515.2    546.6    533.2-539.6    170.8    326.4    328.0-336.3
=========  =======  =======  =======  =======  =============  =======  =======  =============

At SS every slice register and SRAM lies between 514.3 and 554.9 ps. The
top's registers reach 669.1 ps, so the flat insertion misses 650 ps and the
skew of the core domain is 154.9 ps against 120 ps. The latest top register
is a data register of the link stage of ``u_slice5``, behind that stage's
clock gate. At FF the insertion is 429.8 ps and the skew 124.6 ps.

5 Hold at each placement
========================

Hold inside each slice is met at every corner in the slice's own sign-off
run (+9.1 ps worst). At the top, the hold of the paths into and out of each
placement is given in section 3. Flat hold across both levels misses by
21.0 ps at FF on the back-end fill inputs of the bottom slices, and hold
buffers take 5.1% of the slice's cell area, 4.2% of the top's and 4.9% of
the flat whole, against the limit of 7%.
