.. ===========================================================================
.. slice_place.rst   Slice floorplan, scan and placement run
.. ===========================================================================

==================================
Slice placement, first run record
==================================

1 Run
=====

The slice ``spf_slice`` was taken through floorplan, power grid, scan swap,
placement, scan stitching, clock tree and global route with
``make slice-groute slice-views slice-image slice-ir slice-check
slice-early``. Detailed routing was not run. The synthesis target's netlist
did not exist yet, so the run read a netlist synthesized from the present
slice RTL by the project's synthesis script at ``SLOTS`` = 48 (14,663 cells,
4,547 registers, six SRAMs) into a scratch folder. The constraints were the
project's functional SDC. The figures below are for that netlist, and the
run is to be repeated on the synthesis target's netlist. Every figure that
rests on the SRAM's typical-only view is an estimate.

2 Outline
=========

The outline follows from the number of memories, found by master name, and
from the cell area after the scan swap. The derivation is listed in the
following table.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Memories                        6 x 16.72 um x 84.0 um = 8,426.9 um²
Cells after the scan swap       2,797.5 um² (4,547 DFFHQN become SDFH)
Growth for taps, repair, tree   6%, so 2,965.4 um²
Core area at 62%                (8,426.9 + 2,965.4) / 0.62 = 18,374.7 um²
Memory pitch                    16.72 + 8.0 um channel, up to 0.432 um: 25.056 um
Core width                      6 x 25.056 + 1.08 + 16.2 um strip = 167.616 um
Core height                     18,374.7 / 167.616 = 109.62, up to 2.16 um: 110.16 um
Die                             core + 2.16 um each side: 171.936 um x 114.48 um
==============================  ===========================================

The memories stand in one row along the top edge, MX, each with its 8 um
pin channel on the left. The strip right of the row holds the output and
input registers and keeps the clock pin at the middle of the right edge clear
of the row. Channels and the 2.16 um gap below each memory carry no rows, so
no row piece under 14 um remains.

3 Results
=========

The figures of each stage at the slow corner, with the SDC's derates and
uncertainty, are listed in the following table. Hold before the tree is with
ideal clocks. Utilization counts cells, taps and memories over the core.

=============  ========  ==========  ========  ===========  ======  ========
Stage          WNS ps    TNS ps      Hold ps   Utilization  Cells   Overflow
=============  ========  ==========  ========  ===========  ======  ========
placement      -187.9    -10,256.6   -9.9      62.0%        17,012
clock tree     -196.4    -12,482.2   +5.6      63%          18,421
global route   -216.4    -14,941.7   -0.1      63%          18,421  106
=============  ========  ==========  ========  ===========  ======  ========

Cells exclude the 1,086 taps and the memories. At placement they are 4,547
scan flops, 72 clock gates, 1,443 buffers (272 of them the scan enable
tree), 2,918 inverters and 8,032 other gates. SLVT is 2.8% of cells after
repair, because repair takes RVT and LVT only. The tree added 810 hold
buffers with the scan enable left free. The clock tree reached its registers
at 284 to 315 ps.

The worst paths all run from the lookup input registers through the slot
compare and victim choice into the directory's event registers, for example
``u_inputs.lookup_addr[17]`` to ``u_directory.ev_gen[0]`` at -187.9 ps at
placement. The path holds about 35 gates of logic, so placement and repair
cannot close it, and it is left to the RTL and synthesis.

The picture of the placed slice is written by ``make slice-image`` to
``build/spf_slice/pnr/spf_slice_placed.png``. It shows the memory row with
its empty channels, the logic band below it and the strip on its right.

The scan chains hold 757 and 758 flops, the scan enable port drives three
pins of a two-level tree, and the IR drop estimate at typical with default
activity reads 0.52% on VDD and 0.47% on VSS, against the slice's 0.75%.

4 Memory orientation
====================

The first floorplan placed the memories R0, which keeps the read data pins
low but puts the clock, address and enable pins at the top of the row, 84 um
from the nearest row. The tree then reached the memory clock pins late,
because no buffer could stand near them. Turning the memories MX puts those
pins next to the rows, and each memory clock pin now gets its own buffer at
the depth of the nearest register leaf. The figures after the clock tree are
listed in the following table.

=====================================  ============  ============
Figure                                 R0            MX
=====================================  ============  ============
Memory clock, later than register mean  35 to 84 ps   19 to 28 ps
WNS                                    -270.9 ps     -196.4 ps
TNS                                    -24,386 ps    -12,482 ps
=====================================  ============  ============

5 Checks
========

The floorplan check passed 20 of 20 items on the placed design. On a copy of
the placed DEF with one memory turned R0 and the clock pin moved to the top
edge it failed three items (``memory_orientation``, ``pin_sides``,
``clock_pin``) and exited 1. The early sign-off run on the placed DEF gave
SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc
passed.

6 Not run or not met
====================

* Setup is not met at any stage, by 188 to 216 ps, on the lookup paths above.
* Hold after global route is -0.07 ps, because hold was repaired at the
  clock tree stage only.
* Detailed routing, extraction, DRC and sign-off timing were not run. The
  timing views and the abstract come from the clock tree stage.
* The IR drop is the router's own estimate with default activity, not the
  sign-off check with the workload's activity.
* The scan chains were checked by tracing the netlist, not by a shift
  simulation.
