.. ===========================================================================
.. sram_landing.rst   Slice SRAM pin vias against rule M4.W.3, run record
.. ===========================================================================

===================================================
Slice SRAM pin vias against rule M4.W.3, run record
===================================================

1 Runs
======

The top's whole sign-off run ``top_pads_signoff`` failed drc on rule M4.W.3
alone, with 20,771 markers, every one on the slice's via
``VIA45_1_2_58_58`` over the SRAM's M4 supply pins. This record covers one
change on the slice side that makes that via legal by itself, and the runs
that judged it. The runs are listed in the following table.

==========================  ================================================
Run                         What it covers
==========================  ================================================
``slice_landing``           ``make flow-slice`` with the grid of commit
                            ac6e8b0, synthesis to views, four cores
``slice_landing_signoff``   sign-off's drc, lvs, ir and grid items on
                            ``slice_landing``
``top_landing_drc``         sign-off's drc item on the routed top of
                            ``top_pads``, its GDS merged again by the flow's
                            GDS rule with the slice GDS of ``slice_landing``
==========================  ================================================

2 Cause and change
==================

Rule M4.W.3 of the flow's KLayout deck, which the sign-off command runs,
takes every M4 shape less than 481 nm across and flags each of its vertical
edges that is 48, 96, 144 and so on up to 480 nm long. An M4 shape that
short must therefore not be an even multiple of the 24 nm minimum width
tall. A via's M4 pad is such a shape when nothing else is drawn on M4 around
it.

The memory grid drops two-cut M4-M5 vias from its 0.12 um M5 straps onto
the SRAM's M4 supply bars, which are 96 nm tall. pdngen draws the via's M4
over the whole crossing of strap and bar, 120 by 96 nm. In the slice's own
run the SRAM is drawn with its LEF pins and the pad lies inside the pin. At
the top the slice's SRAM has no metal, so each pad stands alone.

The grid stage now swaps each via whose M4 is taller than 72 nm for a copy
whose M4 is 72 nm tall (three times the minimum width), centered as before
and so still inside the pin. The cuts and the M5 pad are unchanged, and
V4 keeps 24 nm of M4 enclosure above and below and 19 nm at the ends. The
via definitions before and after are the following.

.. code-block:: text

   - VIA45_1_2_58_58       + RECT M4 ( -60 -48 ) ( 60 48 ) + RECT M5 ( -60 -23 ) ( 60 23 ) ...
   - VIA45_1_2_58_58_M4_72 + RECT M4 ( -60 -36 ) ( 60 36 ) + RECT M5 ( -60 -23 ) ( 60 23 ) ...

The swap uses odb calls after ``pdngen``, because none of pdngen's own
options shortened the pad. Each was tried on the floorplan of
``slice_lvt`` with the grid stage alone, and the results are listed in the
following table.

==========================================  ====================================
Setting of the memory grid                  M4-M5 via over the SRAM pins
==========================================  ====================================
as committed before                         120 x 96 nm on M4
``-min_width_layers M4``                    120 x 96 nm on M4
``-fixed_vias VIA45``                       120 x 96 nm on M4
``-cut_pitch 0.072``                        120 x 96 nm on M4
``-ongrid M5``                              62 x 96 nm on M4, one cut
0.216 um straps, kit's M5-M4 via rule       216 x 96 nm on M4
``-max_rows 1 -max_columns 1``              no via, and the stage's grid check
                                            still passed
``-ongrid M4``, ``-dont_use_vias VIA45``    grid check fails, VDD not connected
==========================================  ====================================

3 Results
=========

Synthesis and the floorplan of ``slice_landing`` are identical byte for
byte to those of ``slice_lvt``. Of the routed DEF only the via name and
the order of the supply wiring differ. Its signal wiring and its components
are identical, and so are the netlist, the abstract, the three Liberty
views and every stage report. The final stage meets setup with +11.1 ps at
SS and hold with +9.4 ps at FF, with 0 router markers and 0 antenna
violations, as in ``slice_lvt``. The SPEF differs in 38 coupling values in
the sixth significant digit.

The drc of ``slice_landing_signoff`` found no marker outside the 11 rules
that stock blocks break, and its 67,021 markers there are the same count,
rule by rule, as in ``slice_lvt_signoff``.

The figures before and after the change are listed in the following table.

=====================================  ==================  ==================
Figure                                 Before              After
=====================================  ==================  ==================
M4 pad of the SRAM pin via             120 x 96 nm         120 x 72 nm
slice drc, lvs, grid                   pass                pass
slice static IR drop, VDD / VSS        0.130% / 0.128%     0.130% / 0.128%
slice final stage, setup / hold        +11.1 / +9.4 ps     +11.1 / +9.4 ps
top drc, M4.W.3 markers                20,771              0
M4.W.3 edges, whole slice GDS          21,024              0
M4.W.3 edges, whole merged top GDS     168,192             0
=====================================  ==================  ==================

The before column is ``slice_lvt``, ``slice_lvt_signoff`` and
``top_pads_signoff``. The two rows of whole GDS files come from the rule's
own expression applied by a short KLayout script to all of M4 of each
file, outside the sign-off command, and that script is not part of the
repository. The top's drc ran on the same 1,008 windows as
``top_pads_signoff``. On three of them, where ``top_pads_signoff`` had
markers, the same script counted 128, 128 and 180 flagged edges in that
run's window files and none in those of ``top_landing_drc``.

The drc item of ``top_landing_drc`` passed in 1 h 59 min on four cores,
with no marker outside the stock rules. Its 1,132,378 markers in 16 stock
rules match those of ``top_pads_signoff`` rule by rule. The command
reported the following::

    PASS  drc          3 of 3 items passed, 7131 s
          note: the deck ran on 1008 of the die's 5040 windows; --seed draws others
          note: 1132378 markers lie in 16 rules that stock blocks break too, and are not judged
          note: nothing fails under the pending row bobolink_spf:drc:rule/M4.W.3 in signoff 1.6d:
                remove the row if its fault is mended

The rows of ``slice_landing`` in the run table take the worst setup and
hold paths of each stage's report. The row of ``top_landing_drc`` holds
sign-off's count of markers outside the stock rules in its drc column.

4 Not run and open
==================

* The whole top was not rebuilt and had no whole sign-off run on the new
  slice GDS. Only the drc item ran, on the routed top of ``top_pads``.
* The slice's other sign-off items were not run again. Its netlist, views
  and stage reports are unchanged, and its SPEF differs only as above.
* The pending row of rule M4.W.3, the README's figures and the set-aside
  entry of ``make check-drc-markers`` still describe ``top_pads_signoff``
  and name ``VIA45_1_2_58_58``. They were left until a whole top run on the
  new slice GDS, although the command notes that nothing fails under that
  row.
* The slice's DEF still defines the old via, unused, because odb has no
  call that removes a via. The GDS stream drops unused via cells.
* With ``-max_rows 1 -max_columns 1`` the grid stage's own
  ``check_power_grid`` passed on a grid with no via onto the SRAM pins, so
  that check does not see an unfed memory. Sign-off's grid item was not run
  on that trial.
* The swap takes every via of the slice whose M4 is taller than 72 nm. Only
  the memory grid's via is so today. A grid change that adds M4 straps with
  taller vias would have those trimmed too.
