.. ===========================================================================
.. synthesis.rst   First synthesis and slot sizing
.. ===========================================================================

=====================================
First synthesis and SLOTS, run record
=====================================

1 Runs
======

The slice was synthesized alone with the SRAM's Liberty at ``SLOTS`` = 48
(the header's value) and 64, and the top was synthesized with ``spf_slice``
as a black box at both values. Every run used the slow corner with RVT, LVT
and SLVT, the functional SDC and the register policy of the synthesis script
(``tools/README.rst``). The commands were these.

.. code-block:: sh

   make synth                      # both levels at the header's SLOTS
   make synth-trial SLOTS=64       # slice trial
   make synth-trial SLOTS=48

The top at 64 slots was run by hand with the same script and ``slots=64``.
Cells are counted as the size check counts them, with macros apart, and
logic cells leave out buffers and tie cells. The count was confirmed by
``signoff run signoff/spf_slice.toml --only size`` on an earlier slice
netlist (``synth_cells=24698 logic_cells=24691 registers=6449``, equal to
the script's own count).

2 Results
=========

The counts and the synthesis tool's slack estimate are listed in the
following table. The slack is its estimate of the layout, not a timing of
the netlist.

============  =====  ======  ===========  =========  ====  =====  ============  =========
Level         SLOTS  Cells   Logic cells  Registers  SRAM  SLVT   Area (um2)    Slack (ps)
============  =====  ======  ===========  =========  ====  =====  ============  =========
spf_slice     48     27,056  27,049       6,593      6     19.3%  12,375        -2
spf_slice     64     33,471  33,464       7,673      8     24.6%  16,048        0
bobolink_spf  48     58,293  58,227       21,730     0     5.8%   10,234        -18
bobolink_spf  64     58,247  58,172       21,730     0     5.8%   10,230        -14
============  =====  ======  ===========  =========  ====  =====  ============  =========

Slice areas include the SRAMs (1,404 um2 each), and top areas leave out the
eight slices.

3 Choice of SLOTS
=================

Each eight slots add one SRAM and about 3,200 cells, which is 401 cells and
68 registers a slot, on a fixed part of about 7,800 cells (input and output
registers, read queue, fill buffer, read engine). The rule of the nearest
35,000 cells a slice would need about 68 slots, above the accepted 64, so
the largest accepted value is the nearest. SLOTS = 64 is proposed, which
gives 33,471 cells, 4% below 35,000, and ``rtl/spf_defs.vh`` now holds 64.

The SRAMs at 64 slots stand in one row of eight along the top edge of the
slice (slice placement run record). The SLVT share of the slice was 24.6% here,
against the specification's limit of 28%.

4 Open points of these runs
===========================

* The top has 58,293 cells, 67% over the 35,000 of the plan. Of its 21,730
  registers, 10,700 are in the return unit (eight return buffers of eight
  128-bit beats alone are 8,192) and 7,093 in the stream table. The RTL of
  both levels was still being changed during these runs. Earlier runs of the
  top gave 54,398 and 59,458 cells, and of the slice at 48 and 64 slots
  24,698 and 30,909, and the table gives the last ones.
* By the estimate the slice meets 851 ps at 64 slots and misses it by 2 ps
  at 48, on the path from ``u_ra_requester.ra_valid`` to its port. The top
  misses by 18 ps in the return unit's miss runs (``u_return.u_runs``).
* The slice reads ``slot_pending`` at a 6-bit index, which passes the end of
  its 48 bits (a warning of the linter at ``spf_fill_receiver.v``), so the
  equivalence job takes an x of the RTL as free.
* Equivalence of both netlists at 48 slots to their RTL passed with
  ``make equiv``. No timing of the netlists by the sign-off command was run,
  the trials at 64 slots were not proved, and the bench was not run on any
  netlist.

5 Counts after the timing changes
=================================

The placement runs changed the RTL of both levels (the slice's result stage,
the top's reset stage beside each slice and shallower stream-table
compares). The counts of the synthesis that the latest placements read are
listed in the following table. The top was synthesized against the slice's
slow view.

============  =====  ======  ===========  =========  ====  =====  =========
Level         SLOTS  Cells   Logic cells  Registers  SRAM  SLVT   Slack (ps)
============  =====  ======  ===========  =========  ====  =====  =========
spf_slice     64     33,011  33,003       8,089      8     9.8%   +3
bobolink_spf  64     66,347  66,215       24,025     0     n/a    -17
============  =====  ======  ===========  =========  ====  =====  =========

The top's counts are of commit d6f3b27 (run ``top_place_64``), whose SLVT share of
synthesis was not read. The slice stays 6% below 35,000 cells. The top is 90% above the plan's
35,000, for the reasons of section 4: the return buffers and the stream
table are register arrays that the plan's estimate did not count in full.

6 Fill stages
=============

The top's whole sign-off run ``top_pads_signoff`` missed setup by 18.4 ps
at SS on ``be7``'s fill inputs into ``u_slice7``, whose wire from the
bottom-edge ports crosses ``u_slice6`` on M7 with no room for a repeater.
The RTL now registers every back end's fill inputs at the top in
``spf_fill_stage`` (``g_fill[N].u_fill``), so that wire starts from a
register. The top was synthesized before and after the change with the same
script, two threads and ``spf_slice`` as a black box, because the build
folder held no slice view. The commands were these.

.. code-block:: sh

   make synth-top SYNTH_THREADS=2 TOP_SYNTH_DIR=build/bobolink_spf/synth_before   # commit before the stage
   make synth-top SYNTH_THREADS=2                                                  # with the stage

The counts are listed in the following table, with the synthesis tool's
slack estimate of the layout.

==========================  ======  ===========  =========  =====  ==========  ==========
Run                         Cells   Logic cells  Registers  SLVT   Area (um2)  Slack (ps)
==========================  ======  ===========  =========  =====  ==========  ==========
``synth_top_fill_before``   66,893  66,739       24,269     3.8%   11,708      -57
``synth_top_fill``          69,190  69,036       25,365     4.8%   12,074      -99
==========================  ======  ===========  =========  =====  ==========  ==========

The stages add 1,096 registers, 137 a back end (valid, six slot bits, 128
data bits, last and error), all kept under their own names, for example
``g_fill[7].u_fill.slice_fl_data[0]$_DFF_P_`` and
``g_fill[7].u_fill.slice_fl_valid$_SDFF_PP0_``. Every one is a ``DFFHQN``
whose output the tool inverts, and inverters rise by 1,280. The logic that
did not change maps to 79 cells fewer. The tool's worst paths lie in the
stream table (``u_streams``) in both runs, none of the four paths that it
reports passes a fill stage, and its total negative slack by ideal clocks
grew from -14.5 ns to -73.4 ns, which was not traced further. An OpenSTA
run of both netlists with the functional SDC and ideal clocks, without
wires, found no failing endpoint in either, and gives the stage's data
input ``g_fill[7].u_fill.slice_fl_data[0]`` a setup slack of 371.7 ps at
SS.

Neither netlist was placed, and no run timed the stage's wire across
``u_slice6``.
