.. ===========================================================================
.. top_route.rst   Clock tree, routing and GDS of the top level
.. ===========================================================================

=====================================================
Top level clock tree, routing and GDS, run record
=====================================================

1 Run
=====

The top level ``bobolink_spf`` was taken from its synthesized netlist to
``6_final`` (odb, def, v, sdc, spef and gds) with ``make synth-top top-gds
top-report``, on the views of the routed slice (abstract, three timing views
and ``6_final.gds`` of the slice's final stage). The netlist is that of run
``top_place_64`` (66,347 cells, 24,025 registers). The routed slice abstract
is 222.048 um by 132.840 um, 1.08 um taller than the placed one, so the die
grew to 690.336 um by 716.580 um. Setup and hold are at the slow corner with
the constraints' derates and uncertainty and the built tree. From global
route on, repair sees the slow and the fast corner in one session. The
figures below come from a session with the slow corner alone, on the SPEF of
the final stage. Every figure through a slice rests on its timing view and
on the SRAM's typical view, so it is an estimate.

Two runs on these views are recorded. Run ``top_route_signoff`` puts the
port buffers in before global placement, went through the sign-off of
section 5 and is the layout that is handed on. Run ``top_route_port_late``
put them in after the scan chains (section 3). The stages of run
``top_route_signoff`` and their wall times on four threads are listed in the
following table.

==============  ===========  ========================================================
Stage           Time         Work
==============  ===========  ========================================================
synthesis       16 s         netlist against the slice's slow view
floorplan       3 s          outline from the abstract, pins, keep-outs
power grid      7 s          M1 to M9 grid, bumps
placement       39 s         ties, drive and port buffers, scan chains, repair
clock           33 s         register trees, trunk to the slices, balance, repair
global route    48 s         route and repair at both corners
detailed route  58 s         route
final           1 min 50 s   trunk balance on extraction, routed repair, fillers,
                             checks, outputs
GDS             3 min 7 s    stream of the DEF with cell and slice layouts
report          5 s          clock figures and slack, slow corner
total           8 min 26 s
==============  ===========  ========================================================

2 Clock tree
============

The tree builder put the eight slice clock pins at 353 ps from the ``clk``
pin, through eight levels of buffers that run round a centre of its own,
which left no room for the slices' own 351 ps (mean register arrival behind
the pin, from the routed slice). The slice pins are therefore taken off
``clk`` before the tree builder sees the top's registers and clock gates,
and a trunk of one repeater chain a slice is built by script. Each chain
starts at a BUFx24 root at the ``clk`` pin, runs along the channel in front
of its slice's clock pin at half a channel from the slice edge, holds a
BUFx12f at most every 150 um and ends beside the pin. The chains keep to M6
and M7. Short chains get BUFx4f pads in front of their head until every
slice pin lies within 8 ps of the latest, and the register tree, which is
fed through one buffer at the ``clk`` pin, gets pads until its mean arrival
lies 350.9 ps behind the mean slice pin. The final stage repeats this balance
once on the extracted route, because extraction found the register tree
44 ps earlier than the placement estimates did, and routes the new pads
incrementally. ``hclk`` has a tree of its own with six leaf buffers.

The clock figures of the final top are listed in the following table, as
late arrivals at the slow corner with the 5% derate. The flat figure of a
slice adds its own mean insertion delay to its pin.

==================================  ==============  ====================
Point                               Arrival (ps)    Flat mean (ps)
==================================  ==============  ====================
``u_slice0/clk``                    323.4           674.3
``u_slice1/clk``                    342.7           693.6
``u_slice2/clk``                    326.5           677.4
``u_slice3/clk``                    330.4           681.3
``u_slice4/clk``                    341.9           692.8
``u_slice5/clk``                    353.0           703.9
``u_slice6/clk``                    342.4           693.3
``u_slice7/clk``                    327.7           678.6
top registers on ``clk`` (23,938)   mean 680.4      538.4 to 715.7
top registers on ``hclk`` (87)      mean 85.9       85.0 to 86.4
==================================  ==============  ====================

The slice pins lie within 29.6 ps of each other, and the mean slice pin
(336.0 ps) lies 344.4 ps ahead of the top registers' mean, against the
slice's 350.9 ps. The eight earliest top registers are the link registers
that drive the slices' ``rst_n`` pins, clocked 101 ps to 133 ps early on
purpose (section 3). The trunk is slow at about 0.5 ps/um with its BUFx12f
stages, so the flat insertion delay to the last top register (716 ps) and
to the slices' latest registers and SRAMs (about 725 ps) exceeds the 650 ps
of the specification. Without those eight, the top registers spread from
666.1 ps to 715.7 ps. Taking each slice's registers from its pin plus the
shortest and longest tree of its timing view, the flat skew is about 185 ps
with the eight reset registers and about 110 ps without them, against
120 ps.

3 Causes and fixes
==================

Global routing of the placed top overflowed by 40 tracks at the mouths of
the left column's row channels, where the channels open into the band and
the column channel. Global placement had spread top logic (link stages of
``u_slice0``, register block) some 100 um into those channels, whose
horizontal tracks the back-end wires of ``be0`` to ``be3`` also take. Soft
blockages over the four row channels keep global placement out of them,
and the placed overflow fell to 1 track. The global routes of the final
run end with none.

The first detailed route left 904 markers, all between the host and corner
pins and the notch's routing obstruction, which started exactly at the pin
ends (end-of-line spacing and shorts on M4 to M7). The obstruction on the
signal layers now stands 0.2 um back from the inner edges, and the router
and the rule check find no marker. M8 and M9 keep the obstruction on the
edge, where the straps end.

After the tree the worst paths ran from the link register that drives each
slice's ``rst_n`` pin, through the slice's reset gate, to ``beN_ra_valid``,
``beN_fl_credit`` and ``beN_link_up`` (-103 ps on ``be7_ra_valid``). These
registers had about 300 ps of setup slack at their input and 145 ps of hold
slack at the slice pin, so each is moved up the register tree until it is
clocked at least 100 ps early. The group then passed.

Port budgets count from the mean clock arrival at a reference register, and
the slices' outputs from their pin plus their own tree. With the register
tree 44 ps early against the slices after extraction, the scan output of
``u_slice0`` missed by 172 ps. The balance on the extracted route took it to
-79 ps, and a strong buffer just outside each slice scan output, as the
back-end outputs have, gave it the drive that the slice lacks (slew of
205 ps at its pin).

Hold is repaired at both corners from global route on with 2 ps of margin,
and the kit's delay cells are offered to hold repair alone. Sign-off on the
first layout had found 1,389 hold misses at the fast corner against 163 at
the slow one, most of them on scan paths.

Every port that meets a logic gate gets a kept buffer (139 ports), put in
before global placement. Put in after the scan chains instead (run
``top_route_port_late``, 119 ports), they took placed setup from -64.2 ps to
-30.6 ps and the router's final TNS from -11.3 ns to -1.9 ns, but sign-off
then read -83.1 ps of setup (``u_slice3`` to ``g_link[3].u_link.core_rs_miss``)
and -40.2 ps of hold at the fast corner, against -41.6 ps and -21.0 ps, so
the earlier order stands. The fillers leave out decap cells, which placed
after routing can break the spacing to the wires above them.

4 Results
=========

The stages of run ``top_route_signoff`` are listed in the following table,
at the slow corner on each stage's own wires (worst setup and hold over both
clocks). ``hclk`` keeps over 575 ps of setup slack and 24 ps of hold slack
at the end. Cell counts leave out the slices, 10,097 taps and the fillers.

==============  ========  ===========  =========  ===========  ==========  =========
Stage           WNS (ps)  TNS (ps)     Hold (ps)  Overflow     DRC         Cells
==============  ========  ===========  =========  ===========  ==========  =========
placement       -64.2     -376         -7.4       0            n/a         78,091
clock           -86.8     -11,028      -37.4      n/a          n/a         n/a
global route    -97.5     -14,824      -64.0      0            n/a         n/a
detailed route  n/a       n/a          n/a        n/a          0           n/a
final           -61.2     -11,275      -32.8      n/a          0           117,147
==============  ========  ===========  =========  ===========  ==========  =========

The final top holds 25,786 hold cells, 9.0% of the top's cell area of
17,395 um², against the 7% of the specification, most of them put in at the
fast corner on scan paths and input ports. SLVT cells are 0.2% of the top's
cells.

The worst groups of run ``top_route_signoff`` are listed below (worst slack
in ps, endpoints, end and start).

.. code-block:: text

   -61.2   1  u_return.mf_lba      from mf_ready
   -58.8   1  u_return.mf_tag      from mf_ready
   -58.1   6  u_slice7/fl_slot     from be7_fl_slot, across u_slice6 on M7
   -54.9   4  u_intake.queue_lba   from hc_valid
   -48.0   7  u_slice7/fl_data     from be7_fl_data, across u_slice6 on M7
   -47.2   1  scan_out             from u_slice5

Most of them start at input ports, whose paths also carry the delay cells
that hold repair at the fast corner put in (an HB4xp67 of 119 ps at the slow
corner behind ``hc_lba[2]``). Their minimum input delay of 0 counts from the
reference register with no credit for the tree that it shares with the
capturing register, so each input needs some 60 ps of hold at the slow
corner, and the delay that mends it at the fast corner costs about twice as
much at the slow one.

The figures before and after are listed in the following table.

==============================  ==================  ==================  ====================
Figure                          ``top_place_64``    top_route_signoff   top_route_port_late
==============================  ==================  ==================  ====================
Stage reached                   placement           GDS                 GDS
Setup WNS, router               -69.9 ps            -61.2 ps            -63.5 ps
Setup TNS, router               -1,245 ps           -11,275 ps          -1,934 ps
Setup WNS, sign-off at SS       n/a                 -41.6 ps            -83.1 ps
Hold, router at SS              -8.8 ps (ideal)     -32.8 ps            -16.0 ps
Hold, sign-off at FF            n/a                 -21.0 ps            -40.2 ps
Overflow at global route        40 tracks           0                   0
Router markers                  not routed          0                   0
Hold cells (share of area)      n/a                 9.0%                9.9%
Slice views                     placed slice        routed slice        routed slice
==============================  ==================  ==================  ====================

5 Sign-off
==========

The whole sign-off of the top was run on the layout of run
``top_route_signoff``, with the slice's own sign-off report (verdict FAIL,
on the same slice GDS) copied beside it. It was stopped after 79 minutes,
while its rule check had finished 233 of 1,008 windows, so DRC, LVS and the
checks reported after them have no verdict. The groups that it reported are
listed in the following table.

===========  =======  ===========================================================
Group        Result   Items that failed
===========  =======  ===========================================================
lock         PASS
size         PASS
structure    FAIL     three unread AHB-Lite inputs, and 24 top scan outputs with
                      drivers that can fight
design       PASS
bench        PASS
coverage     PASS
crossings    PASS
equiv        FAIL     ``u_regs.count_error[21]`` differs from the synthesized netlist
placement    PASS
gatesim      PASS
grid         PASS
macros       PASS
mutants      OPEN     83.3% of 30 and 65% of 20 control mutants, as pending
rtl          FAIL     ``u_regs.count_error[21]`` differs from the RTL
power        PASS     each slice counted with the 64.57 mW of its own run
===========  =======  ===========================================================

The structure items come out the same on the final layout, whose scan
outputs have no port buffer, so they lie in the netlist that synthesis
writes. The register that fails ``equiv`` also fails ``rtl``, which compares the
synthesized netlist with the RTL, so its difference comes from synthesis,
not from the layout. The timing sessions had written their reports before
the run was stopped, and the worst paths in the functional mode read:

.. code-block:: text

   SS setup  -0.0416 ns  be7_fl_data[106] to u_slice7
   SS setup  -0.0393 ns  mf_ready to u_return.mf_lba[30]
   SS hold   -0.0147 ns  scan_in[27] to u_slice3
   TT hold   -0.0169 ns  scan_in[27] to u_slice3
   FF hold   -0.0210 ns  scan_in[27] to u_slice3

No pin was over its slew limit, where the first layout had 460 scan enable
pins over. The static drop on ``VDD`` was 0.55%, and ``VSS`` was not reached.

6 Not run or not met
====================

* The whole sign-off was stopped in its rule check, so DRC, LVS, the
  routing trace, ``VSS`` drop, clocks, constraints and the verdict were not
  reached on any layout of the top. Only the router's own checker (no
  marker) and wiring check (no fault) judge the routing.
* Setup misses by 42 ps in sign-off at the slow corner. The back-end fill
  inputs of ``u_slice7`` cross ``u_slice6`` on M7, where no repeater can
  stand, and ``mf_ready`` and ``hc_valid`` reach their registers through the
  delay cells that hold repair at the fast corner put in.
* Hold misses by 21 ps at the fast corner on slice scan and fill inputs
  that run from their ports straight to the slice pins, and hold cells are
  9.0% of the cell area against 7%.
* Flat insertion delay is about 725 ps to the slices and 716 ps to the last
  top register against 650 ps, and flat skew about 185 ps with the early
  reset registers against 120 ps (section 2). Both add the slice's mean to its pin, and flat timing across
  both levels was not run.
* ``equiv`` and ``rtl`` fail on ``u_regs.count_error[21]``, which lies in
  the synthesized netlist, and the equivalence check was not run on the routed netlist.
* The top's floorplan check fails ``notch_blocked``, because the signal
  layers' obstruction stands 0.2 um back from the notch, which the check
  does not allow.
* The sign-off configuration does not read the bump sources of the power
  stage, so its drop of 0.55% on ``VDD`` is fed over the M9 pins.
