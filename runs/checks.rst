.. ===========================================================================
.. checks.rst   Flat timing, flat clock and cell checks, run record
.. ===========================================================================

=====================================================
Physical checks of both levels, run record
=====================================================

Bobolink-SPF is signed off per level, with the slice as a timing model at
the top. The project's own checks cover what that leaves out: timing and the
core clock of the top and its eight slice placements linked flat, the
utilization of each level, the SLVT share and the area of the hold-repair
buffers. They read the sign-off outputs of both levels, ``layout/final.v``,
``layout/final.def`` and ``parasitics/SS.spef`` and ``FF.spef``, and are run
with ``make check-physical``.

1 Checks
========

The checks, their limits and what each one counts are listed in the
following table. Each exits non-zero where its limit is broken or where an
input is missing or cannot be read.

=======================  ============================  ===========  ============================================
Target                   Command                       Limit        Figure
=======================  ============================  ===========  ============================================
flat setup and hold      ``make check-flat-timing``    WNS >= 0     worst slack and TNS at SS and FF, in func
                                                                    and shift, worst paths and worst paths
                                                                    across a slice boundary
flat clock               ``make check-flat-clock``     650 ps,      late rising arrival of ``clk``, derates
                                                       120 ps       included, at every flop and SRAM clock pin,
                                                                    and its spread over all those sinks
slice utilization        ``make check-utilization``    62%          standard cells and taps over the slice core
                                                                    less the SRAMs
top utilization          ``make check-utilization``    none         standard cells and taps over the L less the
                                                                    slices and their 1 um halos, reported only
SLVT share               ``make check-slvt``           28%          SLVT instances over standard cells without
                                                                    fillers, taps and macros
hold buffers             ``make check-hold-buffers``   under 7%     area of the cells named ``hold<N>`` over
                                                                    the standard-cell area without fillers
                                                                    and taps
=======================  ============================  ===========  ============================================

Flat figures count the top once and the slice eight times. Each corner is
timed in a session of its own, with one corner loaded, because several
loaded corners mix their clock latencies. The slice module is linked from
its netlist, never from its Liberty view, and its SPEF is read once for each
placement with ``-path``. The top's constraints of each mode time the
slices' internal paths as well.

The clock targets are taken in the functional mode, in which the tree is
the same as in shift. The SRAM pins count as sinks of the core domain, so
their offset from the flops beside them enters the skew. The slice's
utilization is taken as asked, over the core less the SRAMs. The floorplan
derives the slice core with the SRAMs counted in with the cells, and that
figure is printed beside it.

The hold repair names each buffer ``hold<N>``, as the databases of both
levels show after the clock stage. A level without a clock tree, or with a
tree and no such buffer, fails, because the share would then rest on a name
that was not found.

2 Inputs
========

The input folders are make variables, ``CHECK_SLICE_DIR`` and
``CHECK_TOP_DIR``, which default to ``build/signoff/spf_slice`` and
``build/signoff/bobolink_spf``. ``make check-physical-estimate`` first
writes the same files from each level's placed database, with placement
parasitics in place of extracted ones. A folder that is no output of a
whole sign-off run holds a file ``SOURCE``, and every check prints it.

3 Results
=========

3.1 Inputs of the run
---------------------

The checks were last run on 2026-12-24 on the sign-off extraction of the
two routed levels, written by sign-off runs limited to the slack checks and
copied before use. They are listed in the following table. The whole
sign-off runs into ``build/signoff`` had not been made at that time.

=============  ===========================================================  ==================
Level          Sign-off folder and layout                                   Written
=============  ===========================================================  ==================
spf_slice      ``build/signoff/spf_slice.slack1`` of build ``wt-sroute``,   2026-12-24 21:55
               on ``pnr/6_final.def`` of 21:53
bobolink_spf   ``build/signoff/bobolink_spf.slack1`` of build               2026-12-24 22:04
               ``wt-troute``, on ``pnr/6_final.def`` of 22:01
=============  ===========================================================  ==================

The extraction has one set of wire values, and its SS and FF files are the
same, so the two corners differ by the cells alone. Every driver with loads
was annotated (59 drivers without parasitics, all on constant nets or nets
without loads). The whole run took 4 minutes on two cores.

3.2 Flat timing
---------------

The timing figures are listed in the following table. Per level, the
sign-off runs gave setup -47.8 ps and hold -46.1 ps at the top (SS, func)
and setup 26.3 ps and hold -13.8 ps (FF) in the slice.

======  =====  ==============  =============  =============  =============
Corner  Mode   Setup WNS (ps)  Setup TNS      Hold WNS (ps)  Hold TNS
======  =====  ==============  =============  =============  =============
SS      func   -74.15          -6,422.93      -27.83         -930.13
SS      shift  -2,572.01       -11,519.42     -27.83         -930.13
FF      func   130.46          0.00           -41.59         -12,735.54
FF      shift  -2,389.75       -11,079.23     -41.59         -12,735.54
======  =====  ==============  =============  =============  =============

The worst setup paths at SS in func leave the reset register of the link
stage of ``u_slice3`` and pass the slice's reset gating to the back-end
outputs, or enter ``u_slice7`` from its fill inputs::

    -74.15  g_link[3].u_link.slice_rst_n$_DFF_PN0_/QN -> be3_fl_credit
    -67.24  g_link[3].u_link.slice_rst_n$_DFF_PN0_/QN -> be3_link_up
    -66.99  u_return.mf_lba[46]$_DFFE_PP_/QN -> mf_lba[46]
    -66.64  be7_fl_data[34] -> u_slice7/u_inputs.fill_data[34]$_DFF_P_/D
    -61.21  u_slice0/u_directory.g_slot[60].slot_stream[3]$_DFF_P_/QN -> scan_out[6]

Hold fails from the back-end fill inputs into the slices and from slice
registers to the back-end outputs. The port budgets count from the mean
arrival of all core registers, and the slices at the ends of the two legs
are clocked later or earlier than that mean::

    -41.59  be3_fl_data[78] -> u_slice3/u_inputs.fill_data[78]$_DFF_P_/D       (FF)
    -27.83  be4_fl_data[17] -> u_slice4/u_inputs.fill_data[17]$_DFF_P_/D       (SS)
    -22.12  u_slice6/u_ra_requester.ra_addr[25]$_DFFE_PP_/QN -> be6_ra_addr[25] (SS)

The shift mode fails setup from ``rst_n`` and ``hresetn`` to the outputs
that they gate (``mf_valid``, ``hd_valid``, ``hc_ready``, ``hc_link_up``,
``ahb_hresp``), where the bound of one functional period meets the 3 ns
output budget of that mode. These paths pass no slice, and the sign-off run
of the top gives the same -2.572 ns.

Once flat, the top's bound of half a period to the slice reset pins
matches no path end, as the timer reports in both modes::

    set_max_delay: no path can end at 'u_slice0/rst_n' or at 7 more of the list.

The paths through those pins are then timed as register paths of one
period.

3.3 Clock, utilization and cells
--------------------------------

The clock and cell figures are listed in the following table. 88,714 sinks
of ``clk`` were timed, 64 of them SRAM clock pins.

=========================  ==========  ==========  =========  ======
Figure                     SS          FF          Limit      Result
=========================  ==========  ==========  =========  ======
insertion delay            745.9 ps    441.5 ps    650 ps     fails
skew                       119.5 ps    88.4 ps     120 ps     passes
slice utilization          37.56%                  62%        passes
top utilization in the L   26.54%                  none       report
SLVT, slice                1.48%                   28%        passes
SLVT, top                  0.30%                   28%        passes
SLVT, flat                 1.18%                   28%        passes
hold buffers, slice        2.72%                   under 7%   passes
hold buffers, top          3.34%                   under 7%   passes
hold buffers, flat         2.88%                   under 7%   passes
=========================  ==========  ==========  =========  ======

The latest sink at SS is a directory flop of ``u_slice3`` at 745.9 ps, and
the earliest a flop of ``u_slice7`` at 626.4 ps, so the skew keeps 0.5 ps
of its limit. The slice's cells and SRAMs together fill 62.63% of its core.
Hold buffers number 2,175 in the slice and 9,526 at the top.

The clock arrivals per slice instance are listed in the following two tables
(late rising edge, ps). The pin column is the arrival at the first cells of
the slice's own tree. The first table is at SS.

=========  =====  =====  =====  =====  =====  =================================================
Instance   Pin    Flops  Mean   Min    Max    SRAM banks 0 to 7
=========  =====  =====  =====  =====  =====  =================================================
top               23938  682.4  666.1  717.1
u_slice0   321.7  8089   695.7  668.1  731.1  700.3 700.8 694.1 706.7 709.4 707.3 693.9 702.2
u_slice1   321.7  8089   695.7  668.2  731.1  700.4 700.9 694.2 706.7 709.5 707.4 694.0 702.3
u_slice2   329.2  8089   703.6  676.1  739.0  708.3 708.8 702.1 714.6 717.4 715.3 701.9 710.2
u_slice3   336.2  8089   710.5  682.9  745.9  715.2 715.7 709.0 721.5 724.3 722.2 708.7 717.1
u_slice4   329.8  8089   704.2  676.7  739.6  708.9 709.4 702.7 715.2 718.0 715.9 702.5 710.8
u_slice5   309.0  8089   684.4  656.8  719.8  689.0 689.6 682.9 695.4 698.1 696.0 682.6 691.0
u_slice6   295.7  8089   670.6  643.0  706.0  675.2 675.8 669.1 681.6 684.4 682.2 668.8 677.2
u_slice7   279.9  8089   654.0  626.4  689.4  658.6 659.1 652.4 665.0 667.7 665.6 652.2 660.5
=========  =====  =====  =====  =====  =====  =================================================

The second table is at FF.

=========  =====  =====  =====  =====  =====  =================================================
Instance   Pin    Flops  Mean   Min    Max    SRAM banks 0 to 7
=========  =====  =====  =====  =====  =====  =================================================
top               23938  367.2  354.0  398.3
u_slice0   173.1  8089   377.8  362.1  410.2  381.2 381.9 377.7 378.5 378.3 376.3 372.3 379.6
u_slice1   172.4  8089   377.1  361.4  409.5  380.6 381.3 377.0 377.8 377.7 375.7 371.6 379.0
u_slice2   189.1  8089   394.1  378.4  426.5  397.5 398.2 393.9 394.7 394.6 392.6 388.5 395.9
u_slice3   204.2  8089   409.1  393.4  441.5  412.5 413.2 409.0 409.8 409.6 407.6 403.6 410.9
u_slice4   188.9  8089   393.8  378.1  426.2  397.3 398.0 393.7 394.5 394.4 392.4 388.3 395.6
u_slice5   197.1  8089   402.5  386.7  434.9  405.9 406.6 402.3 403.1 403.0 401.0 396.9 404.3
u_slice6   186.4  8089   391.5  375.8  423.9  394.9 395.7 391.4 392.2 392.0 390.1 386.0 393.3
u_slice7   164.0  8089   368.7  353.0  401.1  372.2 372.9 368.6 369.4 369.3 367.3 363.2 370.6
=========  =====  =====  =====  =====  =====  =================================================

The trunk from the inner corner to a slice clock pin takes 280 to 336 ps at
SS against 300 ps planned, and the slice tree from its clock pin to its
registers some 375 ps on average against 200 ps planned. The insertion delay
therefore misses 650 ps in every slice at SS, by up to 96 ps.

3.4 Earlier inputs
------------------

The same checks ran first on placement estimates of the clocked databases
of both levels (slice ``4_clock.odb`` of 16:00 in this build, top
``4_clock.odb`` of 21:12 in build ``wt-troute``) and then on the routed
flow outputs with the router's own extraction (``6_final`` of 21:53 in
builds ``wt-sroute`` and ``wt-troute``). Their main figures are compared in
the following table.

===============================  ==========  ==========  ==========
Figure                           Estimate    Router      Sign-off
                                             extraction  extraction
===============================  ==========  ==========  ==========
setup WNS, SS func (ps)          -189.40     -68.31      -74.15
hold WNS, SS (ps)                -6.88       -29.72      -27.83
hold WNS, FF (ps)                -19.69      -30.55      -41.59
insertion delay, SS (ps)         730.1       726.0       745.9
skew, SS (ps)                    70.0        106.5       119.5
hold buffers, flat               1.77%       2.85%       2.88%
===============================  ==========  ==========  ==========

The estimate had the slice's reset gating into ``be7_ra_valid`` as its worst
setup path. Its skew of 70.0 ps grew to 119.5 ps on the routed layouts,
where the extremes lie in the slices at the ends of the two legs
(``u_slice3`` latest, ``u_slice7`` earliest).

4 Planted faults
================

Each check was seen to fail on a doctored copy of its input with
``make test-checks``, on the placement estimates and again on the routed
flow outputs, as listed in the following table. The figures are those of
the estimates. A test passes only
where the check exits non-zero and its report names the planted fault.

=========================  =========================================================  ==========================
Test                       Planted fault                                              Seen
=========================  =========================================================  ==========================
test-check-flat-timing     a slice register net at 2000 times its capacitance;        worst setup path starts at
                           a slice folder without files                               that register, -32.4 ns;
                                                                                      missing inputs named
test-check-flat-clock      a slice leaf clock net at 2000 times its capacitance       latest sink on that net,
                                                                                      5,673.7 ps
test-check-utilization     buffers as large as the slice core added to the slice      utilization fails
test-check-slvt            every slice cell given its SLVT twin                       SLVT fails
test-check-hold-buffers    buffers named ``hold<N>`` of 10% of the top's cell area    hold share fails
=========================  =========================================================  ==========================

5 Not run
=========

The whole sign-off runs of the two levels into ``build/signoff`` did not
exist when these figures were taken, so the figures rest on the extraction
of runs limited to the slack checks, on layouts that the routing may still
change. The top layout of 22:01 and the slice layout of 21:53 were taken as
a pair; the top was routed against the slice abstract, whose pins the flat
netlist joins by name. The SRAM has a typical view only, so every path and
arrival at an SRAM pin is an estimate at either corner.
