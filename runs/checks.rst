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
parasitics in place of extracted ones, and marks the folders. Every check
then notes that its parasitics or layout were taken before routing.

3 Results on the routed flow outputs
====================================

The checks were run on 2026-12-24 on the routed databases of the two levels
in the following table, copied before use, with the router's own extraction
for both corners in place of the sign-off extraction.

=============  =========================================================  ==================
Level          Files                                                      Date
=============  =========================================================  ==================
spf_slice      ``6_final.v``, ``6_final.def``, ``6_final.spef`` of        2026-12-24 21:53
               ``build/spf_slice/pnr`` in build ``wt-sroute``
bobolink_spf   ``6_final.v``, ``6_final.def``, ``6_final.spef`` of        2026-12-24 21:53
               ``build/bobolink_spf/pnr`` in build ``wt-troute``
=============  =========================================================  ==================

Every driver with loads was annotated (80 drivers without parasitics, all on
constant nets or nets without loads). The timing figures are listed in the
following table.

======  =====  ==============  =============  =============  =============
Corner  Mode   Setup WNS (ps)  Setup TNS      Hold WNS (ps)  Hold TNS
======  =====  ==============  =============  =============  =============
SS      func   -68.31          -3,677.11      -29.72         -1,185.50
SS      shift  -2,500.33       -11,530.39     -29.72         -1,185.50
FF      func   150.35          0.00           -30.55         -7,305.78
FF      shift  -2,349.79       -11,081.33     -30.55         -7,305.78
======  =====  ==============  =============  =============  =============

The worst paths of the functional mode cross a slice boundary at a
top-level port. At SS the worst setup paths leave slice registers for the
scan outputs, which the functional mode times at half a period, and enter
the slices from the back-end fill inputs::

    -68.31  u_slice0/u_directory.g_slot[60].slot_stream[3]$_DFF_P_/QN -> scan_out[6]
    -52.12  u_slice0/u_result.evict$_SDFF_PP0_/QN -> scan_out[5]
    -47.73  be7_fl_data[70] -> u_slice7/u_inputs.fill_data[70]$_DFF_P_/D

Hold fails between slice registers and the back-end ports, because the port
budgets count from the mean arrival of all core registers and the slices far
from the corner are clocked earlier than that mean::

    -29.72  u_slice6/u_ra_requester.ra_addr[10]$_DFFE_PP_/QN -> be6_ra_addr[10]   (SS)
    -30.55  be5_fl_data[17] -> u_slice5/u_inputs.fill_data[17]$_DFF_P_/D          (FF)

The shift mode fails setup from ``rst_n`` and ``hresetn`` to the outputs
that they gate (``mf_valid``, ``hd_valid``, ``hc_ready``, ``hc_link_up``,
``ahb_hreadyout``), where the bound of one functional period meets the 3 ns
output budget of that mode. These paths do not pass a slice.

The clock and cell figures are listed in the following table. 88,714 sinks
of ``clk`` were timed, 64 of them SRAM clock pins.

=========================  ==========  ==========  =======  ======
Figure                     SS          FF          Limit    Result
=========================  ==========  ==========  =======  ======
insertion delay            726.0 ps    414.1 ps    650 ps   fails
skew                       106.5 ps    66.6 ps     120 ps   passes
slice utilization          37.56%                  62%      passes
top utilization in the L   26.53%                  none     report
SLVT, slice                1.48%                   28%      passes
SLVT, top                  0.29%                   28%      passes
SLVT, flat                 1.18%                   28%      passes
hold buffers, slice        2.72%                   7%       passes
hold buffers, top          3.23%                   7%       passes
hold buffers, flat         2.85%                   7%       passes
=========================  ==========  ==========  =======  ======

The latest sink at SS is a directory flop of ``u_slice2`` at 726.0 ps, and
the earliest a flop of ``u_slice7`` at 619.5 ps. The slice's cells and SRAMs
together fill 62.63% of its core. Hold buffers number 2,175 in the slice and
9,229 at the top.

The clock arrivals per slice instance are listed in the following two tables
(late rising edge, ps). The pin column is the arrival at the first cells of
the slice's own tree. The first table is at SS.

=========  =====  =====  =====  =====  =====  =================================================
Instance   Pin    Flops  Mean   Min    Max    SRAM banks 0 to 7
=========  =====  =====  =====  =====  =====  =================================================
top               23938  682.1  664.2  703.8
u_slice0   320.6  8089   690.3  661.8  724.3  694.9 695.5 688.8 702.8 704.2 702.1 689.1 697.6
u_slice1   321.7  8089   691.6  663.0  725.5  696.2 696.7 690.0 704.1 705.4 703.4 690.3 698.9
u_slice2   322.0  8089   692.0  663.5  726.0  696.7 697.2 690.5 704.6 705.9 703.9 690.8 699.4
u_slice3   319.1  8089   689.2  660.7  723.1  693.8 694.4 687.6 701.7 703.1 701.0 688.0 696.5
u_slice4   321.5  8089   691.7  663.1  725.6  696.3 696.8 690.1 704.2 705.6 703.5 690.4 699.0
u_slice5   296.9  8089   668.1  639.6  702.0  672.7 673.3 666.5 680.6 682.0 679.9 666.9 675.4
u_slice6   288.9  8089   659.7  631.1  693.6  664.3 664.8 658.1 672.2 673.6 671.5 658.4 667.0
u_slice7   278.1  8089   648.1  619.5  682.0  652.7 653.2 646.5 660.6 662.0 659.9 646.8 655.4
=========  =====  =====  =====  =====  =====  =================================================

The second table is at FF.

=========  =====  =====  =====  =====  =====  =================================================
Instance   Pin    Flops  Mean   Min    Max    SRAM banks 0 to 7
=========  =====  =====  =====  =====  =====  =================================================
top               23938  365.7  353.7  386.8
u_slice0   170.4  8089   370.5  356.1  394.9  373.9 374.6 370.4 372.3 371.6 369.7 365.5 373.0
u_slice1   170.9  8089   371.1  356.7  395.5  374.5 375.2 371.0 372.9 372.2 370.3 366.1 373.5
u_slice2   181.6  8089   381.8  367.4  406.3  385.2 385.9 381.7 383.6 382.9 381.0 376.9 384.3
u_slice3   189.4  8089   389.7  375.3  414.1  393.1 393.8 389.5 391.4 390.8 388.8 384.7 392.1
u_slice4   181.3  8089   381.6  367.2  406.0  385.0 385.7 381.4 383.4 382.7 380.7 376.6 384.0
u_slice5   187.2  8089   387.9  373.5  412.3  391.3 392.0 387.8 389.7 389.0 387.1 382.9 390.4
u_slice6   181.2  8089   381.7  367.3  406.2  385.1 385.8 381.6 383.5 382.8 380.9 376.7 384.2
u_slice7   161.7  8089   361.9  347.5  386.3  365.2 366.0 361.7 363.6 363.0 361.0 356.9 364.3
=========  =====  =====  =====  =====  =====  =================================================

The slice tree from the clock pin to its registers takes some 370 ps at SS,
against 200 ps planned, and the trunk some 280 to 320 ps against 300 ps
planned, so the insertion delay misses 650 ps inside the slices.

4 Results on placement estimates
================================

The checks were run on 2026-12-24 on the estimates of the databases in the
following table, with 2 threads on two cores. ASAP7 has one set of wire
values, so the SS and FF parasitics of an estimate are the same.

=============  ======================================================  ==================
Level          Database                                                Date
=============  ======================================================  ==================
spf_slice      ``build/spf_slice/pnr/4_clock.odb`` of this build       2026-12-24 16:00
bobolink_spf   ``build/bobolink_spf/pnr/4_clock.odb`` of build         2026-12-24 21:12
               ``wt-troute``, copied before use
=============  ======================================================  ==================

The timing figures are listed in the following table.

======  =====  ==============  =============  =============  =============
Corner  Mode   Setup WNS (ps)  Setup TNS      Hold WNS (ps)  Hold TNS
======  =====  ==============  =============  =============  =============
SS      func   -189.40         -16,458.78     -6.88          -52.34
SS      shift  -2,559.15       -11,490.18     -6.88          -52.34
FF      func   32.92           0.00           -19.69         -17,655.81
FF      shift  -2,389.58       -11,068.65     -19.69         -17,655.81
======  =====  ==============  =============  =============  =============

The worst setup paths in func run from the reset register of a link stage
through the slice's reset gating to the back-end outputs, and all of them
cross a slice boundary::

    -189.40  g_link[7].u_link.slice_rst_n$_DFF_PN0_/QN -> be7_ra_valid
    -144.59  g_link[7].u_link.slice_rst_n$_DFF_PN0_/QN -> be7_fl_credit
    -112.32  g_link[0].u_link.slice_rst_n$_DFF_PN0_/QN -> be0_fl_credit

In shift they run from ``rst_n`` and ``hresetn`` to the outputs that the
resets gate, where the bound of one functional period meets the 3 ns output
budget of the shift mode. The worst hold paths at SS leave ``u_slice4`` for
the ``be4_ra_addr`` outputs, and at FF they end at the SRAM write-data pins
inside every slice::

    -6.88   u_slice4/u_ra_requester.ra_addr[16]$_DFFE_PP_/QN -> be4_ra_addr[16]
    -19.69  u_slice4/u_sram_array.shared_data[127]$_DFF_P_/QN
              -> u_slice4/u_sram_array.g_bank[0].u_sram.u_ram/wd_in[127]

Once flat, the top's bound of half a period to the slice reset pins
matches no path end, as the timer reports::

    set_max_delay: no path can end at 'u_slice0/rst_n' or at 7 more of the list.

The paths through those pins are then timed as ordinary register paths of
one period.

The clock and cell figures are listed in the following table. 88,714 sinks
of ``clk`` were timed, 64 of them SRAM clock pins.

=========================  ==========  ==========  =======  ======
Figure                     SS          FF          Limit    Result
=========================  ==========  ==========  =======  ======
insertion delay            730.1 ps    408.2 ps    650 ps   fails
skew                       70.0 ps     66.3 ps     120 ps   passes
slice utilization          36.85%                  62%      passes
top utilization in the L   24.09%                  none     report
SLVT, slice                1.22%                   28%      passes
SLVT, top                  0.32%                   28%      passes
SLVT, flat                 1.02%                   28%      passes
hold buffers, slice        0.99%                   7%       passes
hold buffers, top          4.18%                   7%       passes
hold buffers, flat         1.77%                   7%       passes
=========================  ==========  ==========  =======  ======

The latest sink at SS is the clock pin of SRAM bank 0 in ``u_slice6``. The
slice's cells and SRAMs together fill 62.42% of its core.

The clock arrivals per slice instance at SS are listed in the following
table (late rising edge, ps). The pin column is the arrival at the first
cells of the slice's own tree.

=========  =====  =====  =====  =====  =====  =================================================
Instance   Pin    Flops  Mean   Min    Max    SRAM banks 0 to 7
=========  =====  =====  =====  =====  =====  =================================================
top               23938  700.6  691.2  719.3
u_slice0   310.3  8089   678.0  660.0  700.6  710.7 698.6 699.4 700.7 690.7 692.4 692.6 689.4
u_slice1   319.3  8089   687.0  669.0  709.6  719.7 707.6 708.4 709.7 699.7 701.4 701.6 698.4
u_slice2   329.4  8089   695.9  678.0  718.5  728.6 716.6 717.3 718.6 708.7 710.3 710.5 707.3
u_slice3   329.3  8089   695.8  677.8  718.4  728.5 716.4 717.2 718.5 708.5 710.2 710.4 707.2
u_slice4   310.3  8089   678.1  660.1  700.7  710.7 698.7 699.5 700.8 690.8 692.4 692.7 689.4
u_slice5   326.9  8089   696.5  678.6  719.1  729.2 717.2 717.9 719.2 709.3 710.9 711.2 707.9
u_slice6   327.7  8089   697.4  679.4  720.0  730.1 718.0 718.8 720.1 710.1 711.7 712.0 708.8
u_slice7   323.7  8089   691.1  673.1  713.7  723.8 711.7 712.5 713.8 703.8 705.4 705.7 702.5
=========  =====  =====  =====  =====  =====  =================================================

5 Planted faults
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

6 Not run
=========

The sign-off outputs of the two levels did not exist when these figures
were taken, so no figure above rests on the sign-off extraction, and none is
a sign-off result. The router's extraction has one set of wire values, so
its SS and FF figures differ by the cells alone. The SRAM has a typical view
only, so every path and arrival at an SRAM pin is an estimate at either
corner.
