.. ===========================================================================
.. scan_equiv.rst   Scan shift and equivalence of the flow netlists
.. ===========================================================================

===============================================
Scan shift and equivalence of the flow netlists
===============================================

1 Netlists
==========

The scan shift and the equivalence check were run on the routed netlists of
both levels, and on the placed netlists while they were written. The
netlists are listed in the following table with the first 16 hex digits of
their SHA-256. The routed netlists were built from commit ``f41762d`` on the
branches ``sroute`` (slice) and ``troute`` (top), whose flows were still
changing. The netlists of 22:01 and 22:14 were replaced by those of 22:20
and 22:36 within the hour, and both pairs were checked. The placed netlists were built from commit
``c22f359``, whose top RTL is older.

================  =======  ================================  ================  ==========
Level             Stage    Build                             SHA-256           Scan flops
================  =======  ================================  ================  ==========
``spf_slice``     6_final  ``sroute``, 22:20 UTC             316532cb4565ba0f  8,089
``bobolink_spf``  6_final  ``troute``, 22:36 UTC, with fill  f927ec4aa341eb16  24,013
``spf_slice``     6_final  ``sroute``, 22:14 UTC             4e056c7496113ba2  8,089
``bobolink_spf``  6_final  ``troute``, 22:01 UTC             774b0e91fb06ded5  24,013
``spf_slice``     3_place  ``scan``, 16:00 UTC               78980c9ecc11b0e7  8,089
``bobolink_spf``  3_place  ``scan``, 16:06 UTC               31d63cae6aa78572  22,188
================  =======  ================================  ================  ==========

Unless a section says otherwise, the figures below are those of the last
routed pair, at the head of the table. A later routed top of 22:53 UTC
(SHA-256 3816d44502e0e6ee), run with the same slice netlist, which its build
remade byte for byte at 23:05, gave the same chain table, passed the shift
in 38 s and was equivalent to the RTL in 29 s.

2 Scan shift
============

2.1 Method
----------

``make scan-slice`` and ``make scan-top`` first trace every chain through
the netlist, from ``scan_in[k]`` to ``scan_out[k]`` through buffers,
inverters and, at the top, the chains of the eight slice instances. The
trace gives each chain's length, inversion count and clock, and fails on a
chain that forks, ends on the wrong port, loops, mixes clocks or holds more
than 1,200 flops, and on any scan flop that lies on no chain. The bench then
reads that table. It holds ``scan_en`` high, which also opens every clock
gate, releases both resets, holds the functional inputs at 0 and shifts a
pseudo-random sequence of its own into each chain at 10 ns on ``clk`` and
``hclk``. The sequence runs for twice the longest chain of its clock plus
16 edges, so that more than a chain's length of it comes back out. After
edge n each output must show the bit driven before edge n - length + 1,
inverted where the chain's inversion count is odd, and no output may be
unknown once its chain is flushed. The simulator runs the netlist from X with the PDK's RVT
cell models without delays, on a copy in which every LVT and SLVT cell
becomes its RVT twin.

2.2 Slice
---------

The chains of the routed slice are listed in the following table. Every
chain passed.

=====  ======  ==========  ========  =====  ======
Chain  Length  Inversions  Polarity  Clock  Result
=====  ======  ==========  ========  =====  ======
0      1,155   1,235       inverted  clk    pass
1      1,156   1,296       true      clk    pass
2      1,155   1,277       inverted  clk    pass
3      1,156   1,280       true      clk    pass
4      1,155   1,247       inverted  clk    pass
5      1,156   1,222       true      clk    pass
6      1,156   1,190       true      clk    pass
=====  ======  ==========  ========  =====  ======

The inversions beyond the flop count are inverters that the placement's
repair put on the scan nets.

2.3 Top
-------

The chains of the routed top with the routed slice in its eight instances
are listed in the following table, grouped where length, polarity and clock
agree. Every one of the 80 chains passed. The top adds no inversion to the
slice chains, so each keeps its inversion count of the slice level.

================================================  ======  ========  =====  ======
Chains                                            Length  Polarity  Clock  Result
================================================  ======  ========  =====  ======
7N (N = 0 to 7), slice chain 0                    1,155   inverted  clk    pass
7N+1, slice chain 1                               1,156   true      clk    pass
7N+2, slice chain 2                               1,155   inverted  clk    pass
7N+3, slice chain 3                               1,156   true      clk    pass
7N+4, slice chain 4                               1,155   inverted  clk    pass
7N+5, slice chain 5                               1,156   true      clk    pass
7N+6, slice chain 6                               1,156   true      clk    pass
56, 57, 59, 60, 62, 63, 65, 66, 68, 69, 71, 72,   1,040   true      clk    pass
74, 75, 77
58, 61, 64, 67, 70, 73, 76, 78                    1,041   inverted  clk    pass
79                                                85      inverted  hclk   pass
================================================  ======  ========  =====  ======

The 12 flops without a scan twin are the four reset synchronizer stages and
the eight ``slice_rst_n`` stages of the link stages, which have an
asynchronous clear. The earlier routed pair gave the same lengths and
polarities and passed as well. On the placed top, built from the older RTL,
the 23 ``clk`` chains held 961 flops each and all 80 chains passed too.

2.4 Run times
-------------

The run times on two cores are listed in the following table. The last
routed top holds 1.65 million fill cells, which the tracer first read as
statements, so that ``scan-top`` took 108 s. It now passes over cells
without pins.

===================  ============  =====================  ===================
Target               Placed        Routed, earlier pair   Routed, last pair
===================  ============  =====================  ===================
``scan-slice``       6 s           8 s                    9 s
``scan-top``         23 s          46 s                   41 s
``scan-broken``      14 s          19 s                   about 20 s
===================  ============  =====================  ===================

3 Bad inputs
============

``make scan-broken`` breaks copies of the slice netlist at the tenth flop of
chains 0 and 1 and runs the bench on them with the intact netlist's table.
It passes only if every copy fails. A third copy, with the data pins of the
same two flops swapped, was given to the equivalence check outside CI,
because that run takes minutes. The results are listed in the following table.

=============================  ======================  =========================================
Copy                           Check                   Result
=============================  ======================  =========================================
SI of two chains swapped       shift                   chains 0 and 1 fail, 616 mismatches each
SI of chain 0 left open        shift                   chain 0 fails, 1,174 unknown outputs
SI of chain 0 left open        trace                   fails, chain 0 ends after 9 flops
D of two flops swapped         equivalence, routed     not equivalent at ``dt_sector[4]``, 460 s
D of two flops swapped         equivalence, placed     not equivalent at ``dt_sector[4]``, 467 s
=============================  ======================  =========================================

The trace of the open copy reported:

.. code-block:: text

   FAIL  spf_slice chain 0: net _06979_ after 9 flops reaches no scan input
   FAIL  spf_slice: 1146 scan flops on no chain, such as ...

4 Equivalence
=============

4.1 Method
----------

``make equiv`` writes each level's reference from the RTL with the scan
outputs removed, and compares it with a copy of the netlist in which
``scan_out`` is an internal wire, because the stitched chains drive those
ports from flop state even with ``scan_en`` at 0. ``scan_en`` is held at 0,
both designs start from their resets, every clock of the level is listed,
and the check has a wall budget of 600 s on two threads. Only exit code 0
passes. At the top the slice is a black box, compared at its pins through
its slow view, and the control rule is off because the top has two clocks,
so glitches and crossings are left to sign-off. The slice's own logic is
proven at the slice level. The reference of the placed top was also written
from the RTL of ``c22f359``, the commit that its netlist was built from.

4.2 Verdicts
------------

The verdicts are listed in the following table, with the checker's own
wall time on two cores over two runs where two are given. Every top run
took the slice as a box. The synthesized netlists are those of the routing
builds.

============================  =================  ==============  ====  ========
Netlist                       Reference          Verdict         Exit  Time
============================  =================  ==============  ====  ========
slice 6_final, 22:20          RTL ``f41762d``    equivalent      0     12 s
top 6_final, 22:36            RTL ``f41762d``    equivalent      0     30 s
slice 6_final, 22:14          RTL ``f41762d``    equivalent      0     14-15 s
top 6_final, 22:01            RTL ``f41762d``    equivalent      0     31-41 s
slice synthesized             RTL ``f41762d``    equivalent      0     15 s
top synthesized               RTL ``f41762d``    equivalent      0     34 s
slice 3_place                 RTL ``f41762d``    equivalent      0     11 s
top 3_place                   RTL ``c22f359``    equivalent      0     31 s
top 3_place                   RTL ``f41762d``    inconclusive    2     1,678 s
============================  =================  ==============  ====  ========

The inconclusive run compared the placed top with RTL that had changed since
that netlist was built, and with a budget of 1,800 s. Its log ends:

.. code-block:: text

   diagnosis: 2157 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 1677 s

The last routed top's log names the boxes and the fill cells that were
dropped:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
   scan_en=0; ... boxes, compared at their pins alone: 8; instances dropped:
   0 in the golden, 1650746 in the candidate

5 Not covered
=============

The following were not run or are not covered by these checks.

* The shift runs without delays, so setup and hold on the scan paths are
  left to sign-off's shift mode. No capture cycle and no test pattern was
  run.
* The scan bench was run in the four-state simulator only, not in Verilator.
* The equivalence check does not see ``scan_out``. At the top the wires from
  the slices' scan outputs to the top ports are covered by the shift alone.
* The equivalence check's bad input is no make target, because it takes
  about 8 minutes.
* The scan targets are not in the root makefile or in CI yet, and ``make
  equiv`` still names the synthesized netlists.
