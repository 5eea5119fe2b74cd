.. ===========================================================================
.. slice_route.rst   Slice global and detailed routing to GDS
.. ===========================================================================

=======================================
Slice routing at SLOTS = 64, run record
=======================================

1 Run
=====

Run ``slice_route_64`` took the netlist of run ``slice_place_64`` (33,011
cells, 8,089 registers) through ``make slice-final slice-views`` to
``6_final.gds`` and the slice views, and then through the whole sign-off
command. Timing was read at the slow corner up to the clock tree, and at the
slow and the fast corner together from global route on, with the SDC's
derates and uncertainty. Figures that pass through ``fakeram_256x128`` rest
on its typical view and are estimates.

2 Overflow at global route
==========================

Run ``slice_place_64`` overflowed by 1,035 tracks. Its congestion report
put the worst gcell edges above the last memory, at the entry to the right
strip:

.. code-block:: text

   capacity:25 usage:30 congestion:5  (201.78, 129.39) - (202.35, 129.96)
   capacity:29 usage:34 congestion:5  (201.78, 131.10) - (202.35, 131.76)

The nets there ran from ``rd_out`` pins of the memories to AO332 and AO221
cells at the top of the strip. The read data select of all eight banks had
settled in the corner beside the last memory. The read data of banks 0 to 5
left their channels at the bottom, were buffered at the top of the logic
band and came back up the strip, and the 128 outputs of the select ran down
the strip again to the ``dt_`` registers below the middle of the right
edge. The strip, 16.3 um wide, carried some 770 wires upright, which its M3
and M5 could not hold. The strip is now closed to cells from 4.32 um above
the top-facing pins to its top row, so the select sits at the height of the
``dt_`` pins and of the band.

The second global placement still carried ``-skip_io`` from the first one,
which turned its timing and routability aims off. Without it, and with the
layer adjustments of the global route given to the placer too, the placer
spreads the dense directory logic. The remaining edges lay in that logic and
at the channel mouths, nearly all on M3. The router's capacity reserve is
0.25 on M2, where the cell pins are reached, 0.15 on M3 and 0.10 above,
because the grid's via stacks from the rails to the M5 straps already block
M3 and M4 tracks. The steps are listed in the following table, with setup
read on the global route before its repair.

=============================================  ============  ==============
Step                                           Overflow      WNS (ps)
=============================================  ============  ==============
run ``slice_place_64``                         1,035         -90.5
strip closed above the pins                    295           -56.9
placement timing- and routability-driven       92            -10.3
routability target 0.9                         24            -3.0
memory row on the M4 tracks (section 3)        55            -1.7
reserve 0.10 on M4 to M6                       4             -1.6
port buffers, reserve 0.15 on M3, top row      3             -11.9
=============================================  ============  ==============

Near-identical placements moved the figure by up to 20 tracks, as did the
port buffers of section 4. After repair and the incremental route 2 tracks
stay over on 2 gcell edges, against a reserve that the detailed router did
not need, since it ended with 0 violations.

3 Memory pin access
===================

The first detailed route stopped with no access point to 2,136 memory
pins. MX turns the pins upside down, so a memory on the 2.16 um
grid put each pin centre half an M4 track off the tracks, which start at
0.012 um with a pitch of 0.048 um. The row now steps by 1.08 um, an odd
number of half tracks, and the core grows by one step until the pins fall on
the tracks. The core became 1.08 um taller and the die 222.048 um by
132.840 um.

4 Findings between layouts
==========================

``signoff run --only slack,electrical`` on the first routed layout failed on
100 hold ends into the memories' address pins at the fast corner
(-13.8 ps), and on 20 ports that met a logic gate with no buffer between.
Global route and the later stages now repair at both corners with 5 ps of
hold margin, and placement puts a kept buffer next to such ports. The fast
corner had read a second ``SIMPLE_RVT_FF`` library file over the one that
sign-off reads, and now reads the first of each group. The flow's own
reports after routing had timed no wires at all, because the extraction
reached the timer only once written to a SPEF file and read back, and the
constraints had been read before it, which fixes the reference register of
the port budgets on the wrong clock arrivals. The stages now read the SPEF
file and then the constraints.

5 Results
=========

The figures of each stage of the final layout are listed in the following
table. WNS, TNS and hold are the flow's own, at the slow corner up to the
tree and at both corners after it. Times are wall times on four threads.

=============  ==========  ==========  ========  ========  ======  =======  ===========  ======
Stage          WNS ps      TNS ps      Hold ps   Overflow  DRC     Cells    Utilization  Time s
=============  ==========  ==========  ========  ========  ======  =======  ===========  ======
floorplan                                                          33,011   60%          1.0
power grid                                                                               0.7
placement      0           0           -6.5                        36,740   61%          18.0
clock tree     0           0           +11.2                       39,342   62%          14.0
global route   0           0           +7.8      2                 42,348   63%          14.0
route          0           0           +10.4               0       43,698   64%          25.1
final, GDS     0           0           +10.4               0       43,698   64%          46.2
views                                                                                    16.9
=============  ==========  ==========  ========  ========  ======  =======  ===========  ======

The whole flow from netlist to GDS and views took 136 s, and the same run
gave the same DEF, netlist and GDS again. 4,810 hold buffers take 5.7% of
the cell area, against the 7% limit, and SLVT cells are 0.9% of cells.

The whole sign-off run gave SIGNOFF FAIL on two checks, whose items now
stand in signoff/pending. Its figures are listed in the following table.

===========================  ==================================================
Item                         Result
===========================  ==================================================
setup, func                  +23.9 ps SS, +131.2 ps TT, +173.6 ps FF
hold, func                   +28.1 ps SS, +17.2 ps TT, +9.1 ps FF
output setup, shift          -2,466 ps SS, rst_n to 12 outputs it gates (fail)
clock                        mean arrival 323.7 ps at SS, skew 44.5 ps, port
                             skew 11.2 ps, slew 25.8 ps
electrical, antenna          pass, the kit has no antenna rules
routing, DRC, LVS            0 violations, 0 markers beyond stock rules, pass
IR drop                      0.131% on VSS, 0.130% on VDD, limit 0.75%
power                        64.6 mW at TT on the workload, 58.4 mW of memories
equivalence, bench, mutants  pass
record                       no row for the slice in the figures table (fail)
===========================  ==================================================

The memory clock pins arrive against the mean of the 8,089 register clock
pins (350.9 ps at SS, by the flow's extraction) as listed in the following
table.

======  ==========  ======  ==========  ======  ==========  ======  ==========
Bank    Offset ps   Bank    Offset ps   Bank    Offset ps   Bank    Offset ps
======  ==========  ======  ==========  ======  ==========  ======  ==========
0       -2.3        2       +12.1       4       +12.1       6       +19.6
1       -1.6        3       +12.7       5       +12.1       7       +4.5
======  ==========  ======  ==========  ======  ==========  ======  ==========

6 Views
=======

The abstract and the slow, fast and typical views are written from
``6_final`` on its extracted wires, one corner a session, from an SDC
without ``set_driving_cell``. The clock-to-output of ``dt_data[0]`` at the
smallest load reads 450.4 ps in the slow view, 316.0 ps in the typical one
and 232.3 ps in the fast one, so the fast view carries its own corner.

7 Not met or not run
====================

* The shift constraints bound ``rst_n`` by 851 ps while the outputs that it
  gates carry 3 ns output budgets, so output setup in shift mode misses by
  2.47 ns on any layout. The bound must follow the shift period in that
  mode.
* The sign-off run was made without ``--record``, so the record check
  failed.
* Global route keeps 2 tracks of overflow on 2 gcell edges.
* DRC ran on 65 of the die's 322 windows, and LVS traced metal and vias to
  the cells' pins with no device extraction. The memory has no layout and
  stands as a black box of its LEF pins.
* No ECO was needed, and the ECO stage was not run on the routed database.
* Flat timing with the top was not run.
