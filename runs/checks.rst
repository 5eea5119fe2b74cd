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

3 Results on placement estimates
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

4 Planted faults
================

Each check was seen to fail on a doctored copy of its input with
``make test-checks``, as listed in the following table. A test passes only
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

The routed sign-off outputs of the two levels did not exist when these
figures were taken, so no figure above rests on extracted parasitics, and
the estimates above are no sign-off result. The SRAM has a typical view
only, so every path and arrival at an SRAM pin is an estimate at either
corner.
