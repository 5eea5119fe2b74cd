.. ===========================================================================
.. top_place.rst   First placement of the top level
.. ===========================================================================

=====================================
Top level placement, first run record
=====================================

1 Run
=====

The top level ``bobolink_spf`` was taken through floorplan, power grid,
placement, clock tree and one empty ECO round with ``make top-clock`` and
``make top-eco``. The synthesized top netlist and the slice abstract did not
exist yet, so the run used stand-ins that were not kept: a ``spf_slice``
abstract of 150.12 um by 149.85 um with its pins where the floorplan section
of the specification puts them, a slice timing view with half-period port
budgets, and a top netlist with the ports of the interface definition,
section 2, the eight slice instances and about 4,500 cells of link registers
and merge logic. The constraints were the project's own functional SDC.
Every figure below that depends on cells or slice timing is therefore an
estimate of the flow, not of the design.

2 Outline
=========

The outline follows from the slice abstract by query. Its figures for the
150.12 um slice are listed in the following table.

========================  ==============================================
Figure                    Value
========================  ==============================================
Die (bounding box)        474.552 um x 801.630 um, 380,415 um²
Notch                     312.390 um x 473.850 um, 148,026 um² (38.9%)
L (die less notch)        232,389 um²
Column and row channels   11.976 um and 11.862 um (limit 12 um)
Band beside the notch     12.026 um (at least 12 um)
Bottom margin             4.365 um below the bottom row of slices
Inner corner              (162.162 um, 327.780 um)
========================  ==============================================

3 Results
=========

The figures of each stage are listed in the following table. Setup and hold
are at the slow corner on estimated wires, with ideal clocks up to
placement.

=============  =========  ==========  =========  ========  ==================
Stage          WNS (ps)   TNS (ps)    Hold (ps)  Overflow  Other
=============  =========  ==========  =========  ========  ==================
1_floorplan    n/a        n/a         n/a        n/a       2,762 taps
2_pdn          n/a        n/a         n/a        n/a       IR 1.45% / 1.93%
3_place        -455.8     -1,971.0    -15.4      0         144% at band foot
4_clock        -536.5     -24,719.5   -72.6      n/a       skew 87.7 ps
5_eco          -533.2     -24,772.8   -72.6      n/a       no edits
=============  =========  ==========  =========  ========  ==================

The failing setup paths are the stand-in merge logic, which joins link
registers of all eight slices in one cycle across the die. The hold misses
after the tree run from ``scan_in[63]`` on ``hclk`` into ``clk`` logic of the
stand-in. Neither exists in the design, and neither was repaired further.

The floorplan check passed on the placed design, and failed as it should on
a copy with ``u_slice6`` placed in R0 and one buffer moved into the notch:

.. code-block:: text

   FAIL  slice_orientation      u_slice6 R0 FIRM
   FAIL  notch_empty            1 objects, first g10003
   check_floorplan_top: 25 passed, 2 failed

4 Causes and fixes
==================

The first grid left 530 M9 straps 9 nm below the die (GRT-0041), because the
core equalled the die and the bottom rail sat on its edge. The core now keeps
one row from the bottom and top edges.

The row just below the notch kept its VSS rail on the notch edge, where the
routing blockage cut it, and check_power_grid stopped the run:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VSS: 13 part(s) with 13 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VSS.

Rows now end one slice halo (1 um) short of the notch on both of its inner
edges. The rails beside each slice also had no via up (PDN-0257), because the
slice grid halo equalled the row halo and stopped the M5 straps before the
first rail. The slice grid halo is now half the row halo.

The VSS drop was over the top's share of 2.25% with M7 straps every 10.8 um
and 1.6 um straps on M8 and M9. The M7 pitch was halved, which gives each
slice twice the V6 landings on its M6 straps, and the M8 and M9 straps were
widened to 2.0 um. The drops before and after are listed in the following
table, at 60 mW a slice and bumps of 16 um, 50 um apart on each rail.

=========================================  ========  ========
Grid                                       VDD       VSS
=========================================  ========  ========
M7 every 10.8 um, M8 and M9 1.6 um wide    1.81%     2.51%
M7 every 5.4 um, M8 and M9 2.0 um wide     1.36%     1.82%
The same, slice M6 obstructed as intended  1.45%     1.93%
=========================================  ========  ========

The functional SDC is read in the session's global scope, and its
``core_scan_in`` list replaced the flow's own chain list of the same name, so
stitching stopped with a NULL port. The flow's chain lists are now named
``clk_chain_in`` and ``hclk_chain_in``.

5 Not run or not met
====================

* Detailed routing was not run, and no DRC count exists.
* Timing, hold, the clock latency of up to 397 ps to the top's registers and the
  IR drop rest on stand-ins and on an assumed 60 mW a slice. They must be
  run again on the synthesized netlist and the slice's own views.
* The early sign-off on the stand-in placement gave SIGNOFF FAIL: lock, sdc
  and the tap rule passed, while ``constrained`` (32 stand-in registers) and
  ``exceptions`` (the clock-crossing exceptions match no path in the
  stand-in) failed. It was not run on the design.
* Global routing ended without overflow (6 edges in an earlier run of the
  same flow), but its tightest gcell, at 144% of what detailed routing can
  fill, lies at the foot of the band, where the ``hc_`` pins, the band and
  the channel above the top logic meet.
  The capacity of the band (DR-12) and of the channel between ``u_slice5``
  and ``u_slice6`` must be judged again on the real links.
* The power grid also writes supply pins on M1, M2, M6, M7 and M8 where its
  straps reach the die edge, although only M9 is asked for.
