.. ===========================================================================
.. top_place.rst   Placement of the top level on the slice views
.. ===========================================================================

===========================================
Top level placement, run record
===========================================

1 Run
=====

The top level ``bobolink_spf`` was taken through floorplan, power grid and
placement with ``make top-floorplan top-pdn top-place top-image top-check
top-early``, on its synthesized netlist and the slice views of the slice's
own run (``make synth-slice slice-groute slice-views``). The slice abstract
is 222.048 um by 131.760 um, with its eight SRAMs in one row along the top
edge. The top was synthesized against the slice's slow view. Setup and hold
are at the slow corner with scan flops, clock gates, 5% OCV and the
constraints' uncertainty, on ideal clocks, where the slice view gives each
slice pin its own insertion delay. Every figure that passes through a slice
rests on its abstract and on the SRAM's typical view, so it is an estimate.

The flow's own figure is taken on wires of a global route that is run for
the estimate and not kept. The same design timed on placement wires alone is
given beside it.

2 Outline
=========

The outline follows from the slice abstract by query. Its figures are
listed in the following table.

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Die (bounding box)          690.336 um x 711.180 um, 490,950 um²
Notch                       444.258 um x 419.580 um, 186,400 um² (38.0%)
L (die less notch)          304,551 um²
Column channels             12.000 um and 11.976 um (limit 12 um)
Row channels                11.856 um to 11.904 um (limit 12 um)
Band beside the notch       24.030 um (at least 12 um)
Bottom margin               4.320 um below the bottom row of slices
Inner corner                (246.078 um, 291.600 um)
==========================  ==============================================

3 Results
=========

The placed design is summarized in the following table.

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Synthesized cells           61,515, of which 22,200 registers
Placed cells                83,406, with 10,031 taps and end caps
Top cell area               13,644 um², 21.2% of the top's rows
L used                      81.3%, slices included
Global route overflow       0 gcell edges
Setup, clk                  -41.8 ps WNS, -1,175 ps TNS (91 ends)
Setup, hclk                 +620.0 ps WNS
Hold, clk and hclk          -10.0 ps and -8.2 ps (ideal clocks)
Setup on placement wires    -81.4 ps WNS, -650 ps TNS
==========================  ==============================================

The figures of the runs that decided the floorplan and the RTL changes are
listed in the following table, on global-route wires.

=======================================================  ========  ===========  ==========
Run                                                      WNS (ps)  TNS (ps)     Overflow
=======================================================  ========  ===========  ==========
First run on the real netlist and views                  -379.1    -47,112.9    25,976
Reset stage, slice scan ports, first RTL changes         -267.6    -13,253.6    8,845
Band of 24 um                                            -351.4    -9,285.4     189
Regions in front of the pin fields, emptied (see 4)      -125.3    -9,200.9     1
Link fields, miss-runs select, back-end buffers          -72.7     -1,659.5     0
Stream-table search and entry compares                   -55.1     -1,641.2     0
Link stages held in those regions                        -425.0    -41,645.3    1,147
No region and no keep-out                                -418.5    -77,679.3    3,212
Soft keep-outs in front of the pin fields, final         -41.8     -1,223.4     0
=======================================================  ========  ===========  ==========

The floorplan check passed on the placed design with 34 items, and failed
as it should on a copy of the placed DEF with ``u_slice6`` in R0:

.. code-block:: text

   FAIL  slice_orientation      u_slice6 R0 FIRM
   FAIL  pins_scan_6            14 off side, first scan_in[42] M5 (462.960 0.000)
   check_floorplan_top: 32 passed, 2 failed

The early sign-off on the placed DEF gave SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passed, and no item failed.
It noted that ``rst_n`` and ``hresetn`` are timed by their set_max_delay
alone, with no port budget.

4 Causes and fixes
==================

The worst paths of the first run ran from the core reset synchronizer at the
corner to the back-end handshakes (``be7_fl_credit`` at -366 ps on placement
wires). The slice gates ``ra_valid``, ``fl_credit`` and ``link_up`` with its
``rst_n`` pin, so the whole route from the corner to the far slices lay in
front of the 425 ps output budget:

.. code-block:: text

   u_resets.u_core_sync.stage2$_DFF_PN0_/QN   48.8
   u_slice7/rst_n                             230.4
   u_slice7/fl_credit                         655.9   (slice arc 425.5 ps at 49 fF)
   be7_fl_credit                              766.9   required 401.0, slack -365.9

Each link stage now holds one more stage of the synchronizer beside its
slice, asserted by ``rst_n`` and released a cycle after the top, and the
fields of the ``rs_`` and ``ev_`` links are loaded every cycle instead of with
their valid, which comes through the same gate. The back-end outputs whose
port is 20 um or more from the slice pin get a BUFx12f right below the pin,
which keeps the row channel and the M7 route across ``u_slice6`` off the
slice's weak gate (155 outputs).

The scan paths of up to -192 ps ran from the slices' scan pins to ports at
the corner. Each slice's ports now leave the die beside its scan pins, on
the notch edges or the bottom edge, and the top's chains are stitched as
wedges around their ports, running out and back, so both ends lie at the
corner.

Global routing overflowed in front of the slices' pin fields, 588% at the
foot of the band beside ``u_slice1``, where some 600 wires a slice turn from
M4 into the band. The band was widened to 24 um, which left 189 edges. The
link stages were then given regions 24 um deep in front of their pin
fields. The scan swap had replaced their flops, so each region held three
cells, and since the placer closes a region to all other cells, the regions
kept the turn-ins free and the overflow fell to one edge. With the regions
filled, the link stages sat beside their slices and the top side of every
link missed by up to 924 ps (1,147 edges), and with no region at all the
overflow came back on 3,212 edges. The link stages are therefore placed
freely, and a soft blockage keeps placement out of a 24 um strip in front of
each pin field, halfway across a channel that two pin fields share. Regions
reaching 140 um, which would have held each link stage within the 150 um of
its slice that the link budgets assume, left the top logic no room.

The remaining logic paths were shortened in the RTL: the return buffers keep
their head flags in registers, the miss runs load the next descriptor on a
select that no lookup result reaches, the register block registers every
counted event, the stream table's position compares are trees, and each
entry keeps the low start bits one stride on. None of these adds a cycle to
the hit path, and the bench figures stayed at 1.0000, 9 and 1.0000.

5 Slice result stage
====================

The figures above are of the slice before its result stage (the slice
placement run record, section 3), whose abstract is the same size. On the slice with
the result stage, the same top RTL placed at -93.2 ps (worst group the
stream table's block compare ``s1_high_less`` to ``equal_q`` at -96.8 ps,
then the window adder at -73.6 ps and the miss runs' mask at -55.7 ps), which
started a second round of top RTL changes.

6 Second round and run top_place_64
===================================

The second round formed the return buffer's head flags for both pop
outcomes, found the first miss of each stripe unit before the miss runs'
mask load, moved the stream table's block compare a stage ahead with the
equal forward chosen per entry, summed each window in a prefix adder with
the limits and events in copies, and added the issuer's step in its
calculation cycle. None of them adds a cycle to the hit path, and the bench,
random seeds 1 to 40 and the four-state reset check pass.

Run ``top_place_64`` is the flow of CI on a clean checkout of commit
d6f3b27, which holds these changes. Its figures are listed in the following
table.

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Synthesized cells           66,347, of which 24,025 registers
Synthesis estimate          misses 851 ps by 17 ps
Placed cells                79,041 without taps and slices, 0.4% SLVT
Top cell area               14,845 um², 23.1% of the top's rows
Global route overflow       40 tracks
Setup, clk                  -69.9 ps WNS, -1,245 ps TNS
Hold, ideal clocks          -8.8 ps
Longest scan chain          1,041 flops (23 on clk), hclk chain 85
Floorplan check             34 of 34 passed
Early sign-off              SIGNOFF PARTIAL, no failed item
==========================  ==============================================

The worst groups on the wires of a second global route of the placed
design are listed below (worst slack in ps, endpoints, start and end). The
flow's own global route reads -69.9 ps on the first of them.

.. code-block:: text

   -52.1   1  u_streams.port_pos_hot[*][*] -> u_streams.c4_restart
   -50.8   3  g_link[*].u_link.slice_rst_n -> be*_ra_valid
   -48.1  12  u_ahb.req_index[*] -> u_regs.rdata[*]
   -45.8   4  u_streams.g_entry[*].u_entry.gen[*] -> u_streams.g_entry[*].u_entry.addend_q[*]
   -33.7   2  u_regs.stream_select[*] -> u_regs.rdata[*]

The first is the length-change restart that a functional fix added to the
stream table's stage 4 after the first round, the second the slice's reset
gate, and the third and fifth the core register read mux behind the
register crossing. They are left for the next round.

7 Not run or not met
====================

* Placed setup is -69.9 ps in run ``top_place_64``, against about -43 ps.
  The paths of section 6 remain. The slice's ``rst_n`` to back-end output
  arcs take 250 ps to 275 ps at some 20 fF, of which the output pins carry
  about 15 fF of the slice's own wire.
* The clock tree stage was run once: its tree reaches the top's registers
  at 299 ps to 746 ps against 276 ps at the slice pins, because each slice
  holds 380 ps to 476 ps of its own, and setup after the tree is -159.4 ps.
  Flat insertion, skew and hold are not judged here.
* The link stages of the far slices are not within 150 um of them: the
  registers of ``u_slice3``'s stage lie between about 20 um and 440 um from its
  pin field, and those of ``u_slice2`` up to 300 um. The slice side of these
  links meets its budget on placement wires.
* Detailed routing was not run, and no DRC count exists.
* The IR drop of the power stage (VDD 1.28%, VSS 0.60%) counts 60 mW a slice
  and no top cell, because the cells are not placed then.
* The power stage writes its bumps as ``power.sources`` entries in
  ``build/bobolink_spf/pnr/power_sources.toml``, which the sign-off
  configuration does not read yet.
