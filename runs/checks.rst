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

The checks were last run on 2026-12-24 on the outputs of the whole sign-off
runs of the two routed levels, copied before use. They are listed in the
following table.

=============  ===========================================================  ==================
Level          Sign-off folder and layout                                   Written
=============  ===========================================================  ==================
spf_slice      ``build/signoff/spf_slice`` of build ``wt-sroute``,          2026-12-24 22:22
               on ``pnr/6_final.def`` of that time
bobolink_spf   ``build/signoff/bobolink_spf`` of build ``wt-troute``,       2026-12-24 22:59,
               on ``pnr/6_final.def`` of 22:53                              parasitics 23:16
=============  ===========================================================  ==================

The extraction has one set of wire values, and its SS and FF files are the
same, so the two corners differ by the cells alone. Every driver with loads
was annotated (108 drivers without parasitics, all on constant nets or nets
without loads). The whole run took 5 minutes on two cores.

3.2 Flat timing
---------------

The timing figures are listed in the following table. The slice's own
sign-off run gave setup 23.9 ps (SS) and hold 9.1 ps (FF) in func, so every
functional miss below lies at the top or across a slice boundary.

======  =====  ==============  =============  =============  =============
Corner  Mode   Setup WNS (ps)  Setup TNS      Hold WNS (ps)  Hold TNS
======  =====  ==============  =============  =============  =============
SS      func   -89.86          -5,425.10      -22.19         -71.38
SS      shift  -2,531.83       -11,768.11     -22.19         -71.38
FF      func   140.29          0.00           -25.80         -204.03
FF      shift  -2,357.31       -11,195.19     -25.80         -204.03
======  =====  ==============  =============  =============  =============

The worst setup paths at SS in func end at the miss-forward outputs, and the
worst across a slice boundary leave the reset registers of the link stages
and pass the slice's reset gating to the back-end outputs::

    -89.86  u_return.mf_tag[6]$_DFFE_PP_/QN -> mf_tag[6]
    -88.05  u_return.mf_lba[17]$_DFFE_PP_/QN -> mf_lba[17]
    -80.39  g_link[0].u_link.slice_rst_n$_DFF_PN0_/QN -> be0_fl_credit
    -74.63  g_link[3].u_link.slice_rst_n$_DFF_PN0_/QN -> be3_fl_credit
    -49.33  u_slice5/u_directory.g_slot[53].slot_stream[1]$_DFF_P_/QN -> scan_out[41]

Hold fails between the same reset registers and the register of ``rst_n``
inside each slice. The path is seen whole only flat, because the slice's
constraints take hold off the paths from its ``rst_n`` pin. The registers of
the link stages are clocked 65 to 115 ps before the earliest slice register
at SS (section 3.3), so the released reset can race into the slice::

    -22.19  g_link[7].u_link.slice_rst_n$_DFF_PN0_/QN -> u_slice7/u_inputs.reset$_DFF_P_/D   (SS)
    -25.80  g_link[3].u_link.slice_rst_n$_DFF_PN0_/QN -> u_slice3/u_inputs.reset$_DFF_P_/D   (FF)
    -11.95  scan_in[27] -> u_slice3/u_directory.g_slot[52].slot_stream[0]$_DFF_P_/SI          (SS)

The shift mode fails setup from ``rst_n`` and ``hresetn`` to the outputs
that they gate (``mf_valid``, ``hc_ready``, ``hc_link_up``, ``hd_valid``,
``ahb_hresp``), where the bound of one functional period meets the 3 ns
output budget of that mode. These paths pass no slice. The slice alone
misses shift setup by 2.466 ns in its own run in the same way.

Once flat, the top's bound of half a period to the slice reset pins
matches no path end, as the timer reports in both modes::

    set_max_delay: no path can end at 'u_slice0/rst_n' or at 7 more of the list.

The paths through those pins are then timed as register paths of one
period, with the hold check that the misses above show.

3.3 Clock, utilization and cells
--------------------------------

The clock and cell figures are listed in the following table. 88,714 sinks
of ``clk`` were timed, 64 of them SRAM clock pins.

=========================  ==========  ==========  =========  ======
Figure                     SS          FF          Limit      Result
=========================  ==========  ==========  =========  ======
insertion delay            736.3 ps    429.7 ps    650 ps     fails
skew                       198.4 ps    130.2 ps    120 ps     fails
slice utilization          39.47%                  62%        passes
top utilization in the L   26.12%                  none       report
SLVT, slice                0.93%                   28%        passes
SLVT, top                  0.20%                   28%        passes
SLVT, flat                 0.75%                   28%        passes
hold buffers, slice        5.74%                   under 7%   passes
hold buffers, top          9.01%                   under 7%   fails
hold buffers, flat         6.55%                   under 7%   passes
=========================  ==========  ==========  =========  ======

The latest sink at SS is a directory flop of ``u_slice5`` at 736.3 ps. The
eight earliest are the reset registers of the link stages at the top, from
537.9 ps (``g_link[7]``) to 588.7 ps (``g_link[2]``). Every other sink lies
between 653.4 ps and 736.3 ps, a spread of 82.9 ps, so these eight registers
alone break the skew limit. The hold repair inserted 4,810 buffers in the
slice and 25,786 at the top, where they take 1,567.2 um2 of 17,394.8 um2. The
slice's cells and SRAMs together fill 63.78% of its core.

The clock arrivals per slice instance are listed in the following two tables
(late rising edge, ps). The pin column is the arrival at the first cells of
the slice's own tree. The first table is at SS.

=========  =====  =====  =====  =====  =====  =================================================
Instance   Pin    Flops  Mean   Min    Max    SRAM banks 0 to 7
=========  =====  =====  =====  =====  =====  =================================================
top               23938  678.1  537.9  724.3
u_slice0   323.0  8089   668.1  653.4  700.1  669.0 669.7 682.9 680.7 678.5 678.4 686.8 671.9
u_slice1   342.3  8089   687.3  672.6  719.3  688.3 689.0 702.2 700.0 697.7 697.7 706.1 691.2
u_slice2   334.0  8089   679.5  664.8  711.5  680.4 681.1 694.4 692.1 689.9 689.8 698.2 683.3
u_slice3   352.1  8089   697.7  683.0  729.7  698.7 699.3 712.6 710.3 708.1 708.0 716.5 701.5
u_slice4   353.6  8089   699.1  684.4  731.1  700.0 700.7 714.0 711.7 709.5 709.4 717.8 702.9
u_slice5   357.8  8089   704.3  689.6  736.3  705.3 705.9 719.2 717.0 714.7 714.6 723.1 708.2
u_slice6   354.2  8089   700.3  685.6  732.4  701.3 702.0 715.2 713.0 710.7 710.7 719.1 704.2
u_slice7   331.0  8089   676.2  661.5  708.2  677.2 677.8 691.1 688.8 686.6 686.5 694.9 680.0
=========  =====  =====  =====  =====  =====  =================================================

The second table is at FF.

=========  =====  =====  =====  =====  =====  =================================================
Instance   Pin    Flops  Mean   Min    Max    SRAM banks 0 to 7
=========  =====  =====  =====  =====  =====  =================================================
top               23938  363.8  299.6  395.1
u_slice0   172.8  8089   359.7  346.8  381.8  362.6 364.8 371.4 361.7 359.5 359.3 365.4 362.2
u_slice1   182.4  8089   369.3  356.4  391.4  372.2 374.3 381.0 371.2 369.0 368.9 375.0 371.8
u_slice2   191.0  8089   378.1  365.2  400.1  381.0 383.1 389.7 380.0 377.8 377.6 383.8 380.5
u_slice3   215.9  8089   403.0  390.1  425.1  405.9 408.1 414.7 405.0 402.8 402.6 408.7 405.5
u_slice4   200.8  8089   387.9  375.0  409.9  390.8 392.9 399.5 389.8 387.6 387.4 393.6 390.3
u_slice5   220.1  8089   407.7  394.8  429.7  410.6 412.7 419.3 409.6 407.4 407.2 413.4 410.1
u_slice6   218.3  8089   405.6  392.7  427.7  408.5 410.7 417.3 407.6 405.4 405.2 411.3 408.1
u_slice7   189.6  8089   376.6  363.7  398.7  379.5 381.6 388.2 378.5 376.3 376.2 382.3 379.1
=========  =====  =====  =====  =====  =====  =================================================

The trunk from the inner corner to a slice clock pin takes 323 to 358 ps at
SS against 300 ps planned, and the slice tree from its clock pin to its
registers some 346 ps on average against 200 ps planned. The insertion delay
therefore misses 650 ps in every slice at SS, by up to 86 ps.

3.4 Earlier inputs
------------------

The same checks ran first on placement estimates of the clocked databases
of both levels (slice ``4_clock.odb`` of 16:00 in this build, top
``4_clock.odb`` of 21:12 in build ``wt-troute``), then on the routed flow
outputs with the router's own extraction (``6_final`` of 21:53 in builds
``wt-sroute`` and ``wt-troute``), and then on the extraction of sign-off
runs limited to the slack checks (``spf_slice.slack1`` of 21:55 and
``bobolink_spf.slack1`` of 22:04). Their main figures are compared with the
last run in the following table.

===============================  ==========  ==========  ==========  ==========
Figure                           Estimate    Router      Slack run   Sign-off
                                             extraction              run
===============================  ==========  ==========  ==========  ==========
setup WNS, SS func (ps)          -189.40     -68.31      -74.15      -89.86
hold WNS, SS (ps)                -6.88       -29.72      -27.83      -22.19
hold WNS, FF (ps)                -19.69      -30.55      -41.59      -25.80
insertion delay, SS (ps)         730.1       726.0       745.9       736.3
skew, SS (ps)                    70.0        106.5       119.5       198.4
hold buffers, top                4.18%       3.23%       3.34%       9.01%
hold buffers, flat               1.77%       2.85%       2.88%       6.55%
===============================  ==========  ==========  ==========  ==========

Up to the slack run, hold failed on the back-end port paths, whose budgets
count from the mean arrival of all core registers, and the link-stage reset
registers were clocked with the rest. In the last layouts those eight
registers are clocked early, the reset path into the slices became the
worst hold path, and the top's hold buffers rose from 9,526 to 25,786.

4 Planted faults
================

Each check was seen to fail on a doctored copy of its input with
``make test-checks``, on the placement estimates, on the routed flow outputs
and on the sign-off outputs of section 3, as listed in the following table.
A test passes only where the check exits non-zero and its failing line names
the planted fault, so a check that fails already on the real input cannot
pass its test by that alone. The figures are those of the sign-off outputs.

=========================  =========================================================  ==============================
Test                       Planted fault                                              Seen
=========================  =========================================================  ==============================
test-check-flat-timing     a slice register net at 2000 times its capacitance;        worst setup path starts at that
                           a slice folder without files                               register, -29.4 ns; missing
                                                                                      inputs named
test-check-flat-clock      a slice leaf clock net at 2000 times its capacitance       latest sink on that net,
                                                                                      4,448.0 ps
test-check-utilization     buffers as large as the slice core added to the slice      206.57%
test-check-slvt            every slice cell given its SLVT twin                       43,698 of 43,698 cells
test-check-hold-buffers    buffers named ``hold<N>``, 10% of the slice's cell area,   13,826 buffers, 14.31%
                           added to the slice
=========================  =========================================================  ==============================

5 Not run
=========

The figures rest on copies of the sign-off outputs of one layout of each
level, which the routing may still change. The top was routed against the
slice abstract, whose pins the flat netlist joins by name, and the top's
layout of 22:53 was paired with the slice's of 22:22. The SRAM has a typical
view only, so every path and arrival at an SRAM pin is an estimate at either
corner. ``make check-physical`` was run with its input folders pointed at
the copies, and not on folders of this build, which holds no sign-off run.
