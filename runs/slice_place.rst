.. ===========================================================================
.. slice_place.rst   Slice floorplan, scan and placement runs
.. ===========================================================================

===================================
Slice placement at SLOTS = 64, runs
===================================

1 Runs
======

Three runs of ``make synth-slice slice-groute`` at ``SLOTS`` = 64 decided the
slice's floorplan and its last RTL changes. Each was read at the slow corner
with the SDC's derates and uncertainty, ideal clocks up to placement and the
built tree after it. The runs are listed in the following table.

========================  =======================================================
Run                       Netlist and floorplan
========================  =======================================================
slice_place_64_tworows    first RTL, memories in two rows of four, six chains
slice_place_64_onerow     first RTL, memories in one row of eight, seven chains
slice_place_64            result stage and the changes of section 4, one row
========================  =======================================================

Every figure that rests on the SRAM's view is an estimate, because
``fakeram_256x128`` has a typical view only.

2 Memory row
============

The first floorplan stood the eight memories in two rows of four, with the
logic in a strip right of them and bands between and below the rows. The
strips were 30 um wide, the router's overflow was 7,326 tracks with 4.8% of
the die above capacity, and the tightest area sat in the right strip at
131%. One row of eight along the top edge, as the floorplan section of the
specification places them, leaves the logic one rectangle of 218 um by 41 um.
The figures of the two floorplans on the same RTL are listed in the following
table.

===============================  ==============================  ==============================
Figure                           slice_place_64_tworows          slice_place_64_onerow
===============================  ==============================  ==============================
Die                              136.512 x 213.840 um            222.048 x 131.760 um
WNS / TNS at placement           -153.8 / -31,130 ps             -202.7 / -38,067 ps
WNS / TNS after the tree         -245.9 / -80,801 ps             -237.6 / -65,659 ps
Overflow at global route         7,326 tracks (4.8% over)        1,699 tracks (2.5% over)
Longest scan chain               1,279 flops (check failed)      1,096 flops
===============================  ==============================  ==============================

The row of eight cut the overflow by three quarters and kept every memory's
pin channel open to the logic below, so it stays. Its setup misses are no
worse, and their cause lies in the RTL.

3 Paths of the first RTL
========================

In run ``slice_place_64_onerow`` the worst groups at placement all started
at the lookup input register, for example:

.. code-block:: text

   -202.7  u_inputs.lookup_addr[*] -> u_sram_array.bank_word[*]
   -196.9  u_inputs.lookup_addr[*] -> u_sram_array.bank_enable[*]
   -189.3  u_inputs.lookup_addr[*] -> u_fill_receiver.owed[*]
   -173.5  u_inputs.lookup_addr[*] -> u_directory.rs_credit[*]

The compare across 64 slots fed, in the same cycle, the SRAM port registers
through the bypass, the fill receiver's bank hold-off, the read engine, the
read-queue insertion, ``rs_credit`` and the event encoding. After the tree
two clock-gate enables joined them, because a gate's clock pin is clocked
earlier than its flops:

.. code-block:: text

   -237.0  u_read_queue.live[*] -> u_read_queue.g_entry[*].u_gate.u_icg/ENA
   -202.8  u_directory.reads[*] -> u_directory.g_slot[*].u_gate.u_icg/ENA

4 Fixes
=======

The architecture plan's hit-latency table left one cycle of margin, and a
result register after the lookup takes it. The lookup cycle still compares,
decides hit, pending or miss, picks the victim and decides the slot state.
The SRAM read start, the fill hold-off, the read-queue insertion,
``rs_credit`` and the ``ev_`` event run in the next cycle from registered
sector masks and slots. The victim's fields are written in that cycle from
held registers, so every slot-field gate enable comes straight from flops.
Read-queue entry gates open on free entries alone, the fill head became
one-hot with its slot and flags in a register, the time-out unit tests its
head after the search, the compare reads four registered copies of the
address, and the victim search runs once a class beside the class choice.
The hit latency became 10 cycles, the limit. The effect of each step is
listed in the following table (placement and after the tree, WNS with TNS).

==========================================  ==================  ==================  ===============
Step                                        Placement (ps)      After tree (ps)     Cells / flops
==========================================  ==================  ==================  ===============
first RTL (slice_place_64_onerow)           -202.7 (-38,067)    -237.6 (-65,659)    33,699 / 7,673
result stage, allocations from flops        -100.2 (-5,217)     -131.3 (-10,814)    30,952 / 7,908
fill head one-hot, time-out order           -0.3                -25.8 (-675)        30,323 / 7,913
fill head's slot in its own register        -1.3                -31.1 (-1,358)      30,544 / 7,921
four copies of the lookup address           -2.3                -7.2 (-27)          30,926 / 8,089
one search a victim class (slice_place_64)  0                   0                   33,011 / 8,089
==========================================  ==================  ==================  ===============

5 Results of run slice_place_64
===============================

The figures of each stage are listed in the following table. Hold before
the tree is with ideal clocks, and global route is read with its own wires
and no repair.

=============  =========  ==========  =========  ===========  ========
Stage          WNS ps     TNS ps      Hold ps    Utilization  Overflow
=============  =========  ==========  =========  ===========  ========
placement      0          0           -7.5       62%
clock tree     0          0           +12.0      62%
global route   -90.5      -7,080.5    -18.1      62%          1,035
=============  =========  ==========  =========  ===========  ========

The outline is 222.048 um by 131.760 um, from 5,553.2 um2 of cells after the
scan swap and 11,235.8 um2 of memories. The worst paths after the tree keep
2.6 to 3.0 ps, for example ``u_read_queue.live[1]`` to
``u_read_engine.issued_base[14]``. Near-identical netlists moved the figure
after the tree between -7 and -44 ps, so routed timing must be read again.
The memory clock pins arrive 11.4 to 32.7 ps after the mean of the 8,089
register clock pins (371.9 ps). The seven scan chains hold 1,155 and 1,156
flops, and the router's IR estimate at default activity reads 1.15% on VDD
against the slice's limit of 0.75%.

The floorplan check passed 20 of 20 items. On a copy of the placed DEF with
one memory turned from MX to R0 it failed as it must:

.. code-block:: text

   FAIL  memory_orientation     MX R0, pins to the channel and clock down need MX
   check_floorplan_slice: 19 passed, 1 failed

Early sign-off on the placed DEF gave SIGNOFF PARTIAL with no failed item:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 9 s
   PASS  exceptions   3 of 3 items passed, 134 s
   PASS  constrained  19 of 19 items passed, 134 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          20 of 20 items passed, 135 s
   figures: timed_endpoints=35258 exceptions=6 excepted_endpoints=56 max_delays_ns=0.851

6 Not run or not met
====================

* Global route still overflows by 1,035 tracks, and setup with its wires is
  -90.5 ps, because that stage repairs nothing. Detailed routing was not run.
* Extraction, the fast corner and sign-off timing were not run. The timing
  views for the top come from the clock-tree stage.
* The IR figure is the router's estimate, above the slice's 0.75%, and the
  sign-off check with the workload's activity was not run.
* The scan chains were traced in the netlist, not shifted in simulation.
