.. ===========================================================================
.. top_signoff.rst   Top level through whole sign-off runs, run record
.. ===========================================================================

===================================================
Top level through whole sign-off runs, run record
===================================================

1 Runs
======

The first full pass (its run record) left the top's whole sign-off run
without a verdict and four open faults: an LVS short, 718 back-end inputs
without a port buffer, setup on ``be7``'s fill inputs and hold on the bottom
slices' fill inputs. This record covers the fixes and the runs that judged
them. The slice did not change: a rebuild with the flow of commit 5331fff
gave a DEF, netlist, SPEF and GDS identical byte for byte to those of run
``slice_lvt``, so its SIGNOFF PASS of that run stands. Every top run used
the slice's views and GDS of ``slice_lvt`` and the floorplan and grid of
``top_lvt``.

======================  ==============================================================
Run                     What it covers
======================  ==============================================================
``top_ports``           ``make flow-top`` from placement with the flow of commit
                        b807258 and the GDS merge of commit 3cdd5ef, four cores
``top_ports_signoff``   whole sign-off run on ``top_ports``, ended by the machine
                        running out of memory after its DRC (section 3)
``top_pads``            ``make flow-top`` from placement with the flow of commit
                        5331fff, two cores
``top_pads_signoff``    whole sign-off run on ``top_pads``, with ``--record``
======================  ==============================================================

2 Faults of the first full pass
===============================

2.1 GDS merge
-------------

The slice's GDS holds via cells of its own DEF. One of them,
``VIA45_1_2_58_58`` of the slice's SRAM grid, is 96 nm tall on M4, while the
top's via of the same name is 24 nm tall. A GDS read adds shapes to the cell
of the same name, so every top via of that name took the 96 nm pad. That
made the LVS short of VDD, VSS and two signal nets at (227.100, 358.260) um,
beside the power via stacks of the band, and about 50,000 M4 markers of the
rules M4.W.3, M4.S.1 and M4.AUX.3 in the first 431 DRC windows. The merge
now renames the top's cells that clash with a cell of a GDS file, and takes
each kit cell from the first file that holds it, since the slice's GDS read
a second time doubled every standard cell's shapes. On the restreamed GDS of
``top_lvt`` the sign-off command's lvs found no short, and 0 of the M4.S.1
and M4.AUX.3 markers remained.

2.2 Back-end port buffers
-------------------------

Each back-end input now gets a ``BUFx12f`` at its port before the chains
are stitched, and the port's net is kept. Global placement had strung
``BUFx2`` cells onto ``be7``'s nets, and on the wire across ``u_slice6``,
where no repeater can stand, they cost some 60 ps. With the strong buffer
the wire crossing the slice is kept as it is. In ``top_ports`` every
``be7`` fill input meets setup on the router's extraction (+25.9 ps at SS)
and sign-off's slack check does not list them.

3 First whole run
=================

``top_ports_signoff`` ran with ten cores beside a clean-checkout CI run and
the bench's mutant runs. After 1 h 40 min, in the constraint audit of the
shift mode, the machine ran out of memory and killed it, so it wrote no
report and no verdict. The checks that had reported are listed in the
following table.

===========  =======  ======================================================
Check        Result   Item or note
===========  =======  ======================================================
lock         pass
size         pass
structure    pass
design       pass
bench        pass     16 items
equiv        pass
rtl          pass
coverage     pass
gatesim      pass     24 items
placement    pass
mutants      pass
lvs          fail     only the stale pending row of the short, now removed
crossings    pass
electrical   fail     62 back-end outputs driven straight by their slice pins
slack        fail     setup -16.8 ps at SS, hold -11.4 ps at FF (153 ends)
parasitics   pass
corners      pass
grid         pass
drc          fail     rule M4.W.3 alone, 20,771 markers (section 5)
antenna      n/a      the kit has no antenna rules
===========  =======  ======================================================

The failing items, as the command reported them::

    fail port_buffers: 62 ports meet logic with no buffer or pad between:
         be0_ra_addr[7], be0_ra_addr[8], be0_ra_slot[2], ... and 57 more
    fail setup/func/SS: -0.016775 ns, u_slice3/rs_miss[4] to
         g_link[3].u_link.core_rs_miss[4]$_DFF_P_/D; 5 of 50598 endpoints miss
    fail hold/func/FF: -0.011411 ns, be6_fl_slot[2] to u_slice6/fl_slot[2];
         153 of 50588 endpoints miss
    fail hold/shift/FF: as in func
    fail rule/M4.W.3: 20771 of 'M4 vertical width may not be an even
         integer multiple of its minimum width' at (434.25, 134.71) ...

Routing, macros, power, IR drop, clocks, levels, sdc, constrained and
record had not reported when the run was killed.

4 Changes after the first run
=============================

* Back-end outputs within 20 um of their slice pins get the plain port
  buffer at the port. Their setup slack was 75 ps or more at SS.
* After the routed repair the final stage puts a ``BUFx2`` in front of every
  slice input pin whose hold slack is under 27 ps and whose setup slack is
  over 60 ps, and routes it incrementally. The router's repair did not pad
  these pins, whose view has about 15 fF, and a delay cell there took
  172 ps at SS. The 27 ps cover the gap between the router's two-corner
  session and sign-off on these nets (``be3_fl_data[69]``: +16.0 ps against
  -10.9 ps). In ``top_pads`` 396 pins were padded.

The flow's own figures of both runs are listed in the following table.

=========  ==============================  ==============================
Stage      ``top_ports`` WNS / TNS / hold  ``top_pads`` WNS / TNS / hold
=========  ==============================  ==============================
3_place    -349.5 / -485 / -3.8 ps         -352.4 / -513 / -3.7 ps
4_clock    -75.6 / -6,944 / +7.7 ps        -68.5 / -5,122 / +4.2 ps
5_groute   -89.2 / -1,431 / -40.3 ps       -66.9 / -2,958 / -42.8 ps
6_final    -17.1 / -552 / -4.5 ps          -13.3 / -219 / +2.2 ps
=========  ==============================  ==============================

The figures are the router's, on placement wires up to the clock stage and
on its own extraction with the slow and fast corners in one session from
global route on. The placement figure is the reset path from ``rst_n`` to a
link-stage reset register before the tree, which the clock stage meets.
Cell area at the final stage is 253,171 um2 in ``top_ports`` and
253,107 um2 in ``top_pads``, slices included. Both final stages leave one
router marker, an M3 end-of-line keep-out between the ``mf_lba[12]`` pin
and a VDD via stack of an M5 strap at (459.447, 0.500) um. Routing that net
again from its global route left the same marker.

5 Second whole run
==================

``top_pads_signoff`` ran with eight cores and ``--record``, from 07:36.
For its first 20 minutes a clean-checkout CI run and the bench's mutant
runs went beside it; after the first run was killed they were stopped, and
only light project checks ran beside it. The checks are
listed in the following table.

===========  =======  ======================================================
Check        Result   Item or note
===========  =======  ======================================================
lock         pass
size         pass     67,338 synthesized cells
structure    pass
design       pass
bench        pass     16 items, bench of commit 5331fff
equiv        pass
rtl          pass
coverage     pass     99.8% of lines, 99.5% of branches
gatesim      pass     24 items
macros       pass
mutants      pass     90% and 85%, bench of commit 5331fff
placement    pass
crossings    pass
power        pass     544.2 mW, 518.5 mW of it in the slices' own figure
lvs          pass
electrical   fail     two slews over 320 ps at SS; the port buffers pass
parasitics   pass
slack        fail     setup -18.4 ps at SS, hold -0.7 ps at FF
corners      pass
grid         pass
drc          fail     rule M4.W.3 alone, 20,771 markers (section 6)
clocks       pass     latency 499.4 ps, skew 84.7 ps, slew 54.4 ps
constrained  pass
exceptions   pass     the two-cycle reset release rests on assertion
                      ``a_release_quiet``
sdc          pass
ir           pass     0.58% (4.1 mV), fed over the M9 straps
routing      pass     0 router markers
levels       pass
goals        pass
antenna      n/a      the kit has no antenna rules
===========  =======  ======================================================

The verdict was SIGNOFF FAIL: 26 checks passed, drc and electrical failed
and slack was open. The run read the pending list of commit 5331fff, whose
rows for the port buffers and the LVS short no longer fail, which turns
electrical into a failure, and which had no row for the DRC rule or the
slews. The pending list of this record holds a row for every item that
fails and none for the items that pass, so the same results now give
SIGNOFF OPEN. The run took 2 h 51 min, of which the two constraint audits
of the SS corner took about 45 and 55 min.

The failing items, as the command reported them::

    fail slew/func/SS: 2 pins over; worst g_link[6].u_link.core_dt_data[4]$_DFF_P_/D
         0.3446 ns (at most 0.32), rebuffer4164/A 0.3326 ns (at most 0.32)
    fail slew/shift/SS: as in func
    fail output_setup/func/SS: -0.006667 ns, rst_n to mf_valid; 1 of 748 endpoints miss
    fail setup/func/SS: -0.01843 ns, be7_fl_data[76] to u_slice7/fl_data[76];
         31 of 50598 endpoints miss
    fail hold/func/FF: -0.000724 ns, g_link[6].u_link.core_dt_data[41]$_DFF_P_/QN to
         g_link[6].u_link.slice_lk_sector[9]$_DFF_P_/SI; 1 of 50588 endpoints miss
    fail hold/shift/FF: as in func
    fail rule/M4.W.3: 20771 of 'M4 vertical width may not be an even integer
         multiple of its minimum width' at (284.03, 134.71) ...

Against the first run, the port buffers and the 153 hold misses into the
slices are gone, and setup of ``u_slice3``'s miss outputs into its link
stage is met (+7.4 ps). Of the 31 setup misses, seven are ``be7``'s fill
inputs, to -18.4 ps: each port buffer drives some 36 fF across ``u_slice6``
on M7 and the wire reaches the slice pin with 179 ps of slew (review item
DR-5). Fourteen are ``be5``'s fill inputs, to -1.3 ps, behind their hold
buffers. The others are ``u_slice3``'s ``dt_data[7]`` into its link stage
(-9.6 ps), ``mf_ready`` to ``u_return.spare_valid`` (-3.8 ps) and scan
inputs and link-stage paths within -3.1 ps. The reset gate of ``mf_valid``
misses its bound of one period less the output budget by 6.7 ps, the
single hold miss is a scan path inside one link stage, and one of the two
slew misses is the data input of a register of that link stage
(``g_link[6]``), the other a repair buffer (``rebuffer4164``).

6 DRC rule M4.W.3
=================

Every one of the 20,771 markers of rule M4.W.3, in both runs, lies on the
slice's own via ``VIA45_1_2_58_58``, which its SRAM grid drops onto the M4
pins of ``fakeram_256x128``. The kit's SRAM has no layout. In the slice's
own run the command draws it with its LEF pins, the via pads merge with the
pin metal, and drc passes on the same GDS file. At the top the SRAM stands
inside the slice, and no pin metal is drawn under the pads, so the bare
pad, 96 nm tall, breaks the rule. This is a limit of the command's drc at
a level above a block that holds a black box, so the item stands in
signoff/pending with a reason that starts with ``tool:``.

``make check-drc-markers`` stands in. It sets aside each marker of that
rule that lies on that via inside a slice (20,771 of 20,771 in the second
run) and runs the kit's deck again on clips of the full GDS round a sample
of the markers of every other failing rule, failing on any marker found
again. It was seen to fail on its planted fault (``make
test-check-drc-markers``). The command's own windows showed markers of
further rules, GCUT.AUX.1, M4.W.5, M2.A.1, V1.M2.EN.2 and M5.W.5, that it
does not count. In the first run's windows, at 214 of 214 of them that were
compared, the window's
copy of the layout lacked shapes that the full GDS holds at the marker,
and the kit's deck on a clip of the full GDS round one window found none
of them away from the clip's edges.

7 Project checks
================

The project's own checks ran on the sign-off extraction of
``top_pads_signoff`` and of ``slice_lvt_signoff``. Their figures are listed
in the following table.

==========================  ====================  ==================================
Check                       Limit                 Figure
==========================  ====================  ==================================
flat setup, SS func         WNS >= 0              -48.5 ps (``mf_lba[12]``), TNS
                                                  -1,851 ps, fails
flat hold, FF func          WNS >= 0              -0.7 ps (one link-stage scan
                                                  path), fails
flat setup and hold, shift  WNS >= 0              +62.6 ps and +16.7 ps at SS,
                                                  hold -0.7 ps at FF, fails
flat insertion, SS and FF   <= 650 ps             612.0 ps and 388.8 ps, passes
flat skew, SS and FF        <= 120 ps             100.6 ps and 83.8 ps, passes
top utilization in the L    none stated           26.0%
SLVT share                  <= 28%                slice 1.0%, top 0.2%, flat 0.8%
hold-buffer area            < 7%                  slice 5.1%, top 4.4%, flat 4.9%
scan shift                  every chain           80 chains of the top, 7 of the
                                                  slice, pass
equivalence                 proved                both routed netlists proved
top-side slice port slack   >= 0                  setup -7.9 ps at SS (fill inputs
                                                  behind hold buffers), hold met
                                                  at FF (router's extraction)
==========================  ====================  ==================================

The flat setup misses are the miss-forward outputs: their registers take
their clock from a leaf that reaches them late across the channel between
``u_slice5`` and ``u_slice6``, while sign-off, which times the top with the
slice's views, meets them. On ``top_ports`` the flat clock missed at SS
(666.9 ps and 152.8 ps), from a branch of the register tree routed some
344 um for a span of about 170 um in that channel. On ``top_pads`` that
branch is gone and both limits are met.

8 Not run
=========

* No whole clean-checkout CI run was made on the final commit, because it
  would have run beside the second whole sign-off run, and the first one
  had been killed for memory in just that way. From a clean clone of
  commit 05303a6 with an empty HOME, ``make flow-slice flow-top`` (11 min
  on four cores, synthesis included) gave a slice and a top whose DEF, GDS
  and netlist are identical byte for byte to those of this record, and the
  CI steps xcheck, xcheck-noreset, equiv, scan, scan-broken, both floorplan
  checks, the planted faults of the physical checks and routed-slice
  passed there. The test command, early sign-off and coverage passed in the
  build folder on the same commit. The top's routed items of CI are those
  of the second whole run, and the mutants of both levels ran on the bench
  as merged.
* The first whole run has no verdict (section 3).
* No ECO ran on the routed top for the misses of section 5.
