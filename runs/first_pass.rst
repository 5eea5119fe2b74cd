.. ===========================================================================
.. first_pass.rst   First full pass of both levels, run record
.. ===========================================================================

==========================================
First full pass of both levels, run record
==========================================

1 Runs
======

The runs of this record were made in one build folder from the RTL of
commit 37edffb and the flow of the commits named below, in order: the slice
flow, the slice's whole sign-off run, the top flow against the slice's
routed views and GDS, the top's whole sign-off run, and the project's own
checks on the outputs of both. Runs ``slice_route_64`` and
``top_route_signoff`` (the slice routing and the top level routing run records) came
before, on separate builds, and found the faults that this pass mends.

=====================  ============  ==========================================
Run                    Level         What it covers
=====================  ============  ==========================================
``slice_lvt``          spf_slice     ``make flow-slice``: netlist to GDS and
                                     views, 3 min 48 s on two cores
``slice_lvt_signoff``  spf_slice     whole sign-off run on that layout
``top_lvt``            bobolink_spf  ``make flow-top``: netlist to GDS, 12 min
                                     17 s on four cores
``top_lvt_signoff``    bobolink_spf  whole sign-off run on that layout
=====================  ============  ==========================================

2 Slice
=======

2.1 Clock tree in LVT
---------------------

The routed slice of run ``slice_route_64`` clocked its registers at a mean
of 351 ps at SS with an RVT tree, and the flat insertion delay across both
levels then read 726 to 746 ps against the limit of 650 ps
(the physical checks run record). On the same placement a tree of LVT buffers
(``BUFx16f`` root, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``) reached a register
mean of 266.0 ps after routing, with setup met before repair. The
memories' offsets from the register mean are 5.5 to 12.0 ps.

2.2 Stages
----------

The flow's own figures at SS, and at SS and FF together from global route
on, are listed in the following table.

=========  =========  ========  =========  ========  =====  ===========
Stage      WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Utilization
=========  =========  ========  =========  ========  =====  ===========
3_place    0          0         -6.4       n/a       n/a    61%
4_clock    0          0         8.5        n/a       n/a    62%
5_groute   0          0         8.7        3         n/a    63%
6_final    0          0         9.4        n/a       0      63%
=========  =========  ========  =========  ========  =====  ===========

2.3 Sign-off
------------

The slice's whole sign-off run gave SIGNOFF PASS: 27 checks passed and the
rest had nothing to judge (frozen, antenna, rebuilt, levels, goals, faults,
record). Its main figures are listed in the following table. The first run
on this layout failed only on the missing row of the sign-off figures table, which it
wrote with ``--record``.

===============================  ============
Figure                           Value
===============================  ============
setup slack, worst mode, corner  +17.6 ps
hold slack                       +9.1 ps
clock latency, mean              244.6 ps
clock skew                       29.8 ps
port skew                        9.3 ps
clock slew                       31.1 ps
power on the workload            64.8 mW
static IR drop                   0.13%
die area                         29,496.9 um2
===============================  ============

The DRC deck ran on 65 of the 322 windows of the die, and 67,021 markers lie
in 11 rules that stock blocks break too, which the command does not judge.
LVS traces metal and vias to the cell pins, and the SRAM, which has no
layout, stands as a black box of its LEF pins. Power and IR drop take the
SRAM's power from its Liberty and are estimates.

3 Top
=====

3.1 Changes
-----------

The top run ``top_route_signoff`` ended at -61 ps of setup and -33 ps of
hold on the router's extraction, clocked the top's registers up to 716 ps
at SS, and its sign-off run was stopped in DRC. This pass changed the
following, each for the figure named.

* Every clock cell is LVT, the trunk's pads too. With RVT pads on an LVT
  tree the slices and the top's registers moved apart at FF, and hold repair
  filled the back-end outputs with delay cells (``be0_ra_addr`` at -60.6 ps
  of setup).
* The eight ``slice_rst_n`` stages are no longer clocked early. Their early
  clocks set the flat skew to 198 ps against 120 ps, and the two-cycle
  release exception of the constraints has made them unneeded.
* The register tree is balanced to the slice's own register mean, which
  the slice's final stage reports, in place of a fixed 350.9 ps.
* The ``mf_`` pins stand at the mouth of the channel between ``u_slice5``
  and ``u_slice6`` on M3. Beneath ``u_slice5`` their wires crossed the slice
  without a repeater, and ``mf_ready`` to the miss registers and those
  registers to ``mf_`` missed by up to 72 ps.
* The stitching removes the buffers of a shared tie that each top scan
  output left behind on a net with the port's name. The sign-off structure
  check found 24 scan outputs with two drivers in the netlist written from
  the layout.

3.2 Stages
----------

The flow's own figures are listed in the following table. At global route
one net from ``u_slice5`` to its link stage read -751 ps after repair, which
the routed repair mended.

=========  =========  ========  =========  ========  =====  ===========
Stage      WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Cell area
=========  =========  ========  =========  ========  =====  ===========
3_place    -19.3      -56       -7.4       n/a       n/a    250,922 um2
4_clock    -79.6      -7,269    -4.7       n/a       n/a    251,177 um2
5_groute   -751.2     -3,145    -80.4      0         n/a    252,924 um2
6_final    -17.7      -354      -27.1      n/a       0      252,927 um2
=========  =========  ========  =========  ========  =====  ===========

The clock at the end of the clock stage is listed in the following table
(SS, placement wires; the final stage balances again on the extracted
route).

==================  ============  ========================================
Sinks               Arrival       Note
==================  ============  ========================================
slice clock pins    241.3 to      31 pads on the slice chains
                    255.2 ps
top registers       508.4 to      mean 518.4 ps, 5 pads in front of the
                    532.1 ps      tree
``hclk`` registers  65.4 to       103 registers
                    68.2 ps
==================  ============  ========================================

3.3 Sign-off
------------

The top's whole sign-off run (``top_lvt_signoff``) started at 01:08 and
was still in its DRC at the landing, after about 200 of the 1,008 windows
that it takes, so it has no verdict. The run of its placement and timing
items alone (``make routed``, the same items that CI runs) had finished.
The checks that reported are listed in the following table.

===========  =======  ==================================================
Check        Result   Item or note
===========  =======  ==================================================
lock         pass
size         pass     67,368 synthesized cells
structure    pass     after the stitching fix (section 3.1)
design       pass
bench        pass     16 items
equiv        pass     final netlist against the synthesized one
rtl          pass     final netlist against the RTL
coverage     pass
crossings    pass
gatesim      pass     24 items
mutants      pass     90% of 30 and 85% of 20 control mutants
lvs          fail     one short, see below
placement    pass
electrical   fail     718 ports without a buffer, see below
slack        fail     37 of 42 items pass, see below
antenna      n/a      the kit has no antenna rules
===========  =======  ==================================================

The failing items, as the command reported them::

    fail shorts: 1 shorts: VDD to VSS to _000001_ to _000014_ (the database
         has no metal on M4 at 227.100 358.260 um)
    fail port_buffers: 718 ports meet logic with no buffer or pad between:
         be0_fl_data[0], be0_fl_data[100], ... and 713 more
    fail setup/func/SS: -0.040274 ns, be7_fl_data[26] to u_slice7/fl_data[26];
         109 of 50598 endpoints miss
    fail hold/func/FF: -0.030578 ns, be6_fl_slot[2] to u_slice6/fl_slot[2];
         51 of 50588 endpoints miss
    fail hold/func/TT: -0.011099 ns, same path; 2 endpoints miss
    fail hold/shift/FF and hold/shift/TT: as in func

The setup miss is review item DR-5: ``be7``'s pins stand on the bottom edge
and its wires cross ``u_slice6`` on M7, where no repeater can stand, and
the slice's 525 ps budget leaves 100 ps for the route. The hold misses are
the fill inputs of ``u_slice5`` and ``u_slice6``, whose pins stand straight
below the slice pins, so the wires are short against a minimum input delay
of 0. The port buffers of the top skip ports whose only loads are slice
pins, which the command counts as logic. The LVS short lies beside the
buffer ``load_slew13802`` in the band, where the layout database has no M4;
its source in the GDS merge or a cell's layout has not been found. Each
stands in signoff/pending. The top's DRC, grid, routing, macros, power, IR
drop, clocks, levels and record had not reported when the landing was
made, and are open.

4 Project checks
================

The project's own checks ran on the router's extraction of both routed
levels (``build/checks/flow``, one set of wire values for both corners),
because the sign-off extraction of the top was not ready when they were
needed. Their figures are listed in the following table.

==========================  ====================  ==================================
Check                       Limit                 Figure
==========================  ====================  ==================================
flat setup, SS func         WNS >= 0              -43.2 ps (``mf_lba[22]``), TNS
                                                  -347 ps, fails
flat hold, FF func          WNS >= 0              -21.0 ps (fill inputs of the
                                                  bottom slices), fails
flat setup and hold, shift  WNS >= 0              +170.0 ps and +6.8 ps at SS,
                                                  hold -21.0 ps at FF, fails
flat insertion, SS and FF   <= 650 ps             669.1 ps and 429.8 ps
flat skew, SS and FF        <= 120 ps             154.9 ps and 124.6 ps
slice utilization           62%                   38.7% of the core less the
                                                  SRAMs, 63.3% with them
top utilization in the L    none stated           25.7%
SLVT share                  <= 28%                slice 1.0%, top 0.2%, flat 0.8%
hold-buffer area            < 7%                  slice 5.1%, top 4.2%, flat 4.9%
scan shift                  every chain           80 chains of the top, 7 of the
                                                  slice, pass
equivalence                 proved                both routed netlists proved
top-side slice port slack   >= 0                  setup -24.2 ps at SS
                                                  (``u_slice7`` fill inputs),
                                                  hold -24.1 ps at FF
==========================  ====================  ==================================

``make test-checks-estimate`` showed every physical check failing on its
planted fault, and ``make scan-broken`` the scan shift failing on broken
chains. The flat clock's latest sink is a link-stage register of
``u_slice5``, behind the stage's clock gate, at 669.1 ps; every slice
register and SRAM lies between 514.3 and 554.9 ps at SS.

5 Not run
=========

* The project's flat checks were not run again on the sign-off
  extraction of the final top.
* DRC of the slice ran on 65 of 322 windows, as the sign-off command
  samples them, and the top's DRC on the windows that its run reports.
* No ECO stage ran on either routed database; the remaining misses are
  listed in signoff/pending.
* The Murphi models were not run again, since the RTL of the slice did not
  change.
