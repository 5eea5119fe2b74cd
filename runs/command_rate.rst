.. ===========================================================================
.. command_rate.rst   Command rate, STREAM_INFO and their layout, run record
.. ===========================================================================

======================================================
Command rate, STREAM_INFO and their layout, run record
======================================================

Three faults were seen at the top's pins at ``SLOTS`` = 64 and 8 alike.
READs of up to eight sectors that miss were accepted at 0.29 commands a
cycle when every command fell in one slice and at 0.53 at random LBAs,
READ_FUA commands and READs that reach 2^45 at 0.50, and ``STREAM_INFO``
showed a window for entries that are not valid after reset. A fourth
fault, left by the mend of the second, was seen later: mixes of READs that
miss with READ_FUA commands or READs that reach 2^45 were accepted at 0.73
to 0.90 commands a cycle (section 9). This record gives the cause of each,
the change, the bench and model runs that judged it, and the layout runs of
both levels that followed.

1 Causes and changes
====================

The intake issued a READ group only while every slice that it covered held
eight of its sixteen read-queue credits, and spent eight there whatever the
lookup found. A credit spent at edge 1 came back at edge 8, so one slice
took two READs in seven cycles, and the in-order intake queue held every
later command behind them. A slice's read queue now holds eight entries,
each for one read (tag, command index, stripe unit, and the slot and state
of each of its eight sectors). The intake holds one credit an entry and
spends one a read, and a read that needs no entry returns its credit from
the result cycle (specification, sections 2.4 and 5).

The forwarder's busy flag stayed high until the edge after its last run
was taken, and the intake starts a forwarded command only while it is low,
so a command of one run held the forwarder for two cycles. Busy now drops
in the cycle that the last run is taken, and the merge still takes the
request from the forwarder's active flag, which keeps the loop open.

The window register of a stream entry had no reset, and ``STREAM_INFO``
showed the window of entries that are not valid. The register is reset, and
every field of an entry that is not valid reads 0.

The change was reviewed (design review, section 4, RQ-1 to RQ-12). Its one
serious case, a forwarded sector read as lowering its slot's reads twice,
holds in the design, and the text now says so.

2 Bench
=======

The command rate is taken over five cases of 256 back-to-back commands
with read-ahead closed: 4 KiB READs all in one slice, at random LBAs and on
consecutive stripe units, READ_FUA of 0 to 7 sectors, and READs of 0 to 7
sectors at or above 2^45. ``FIGURE commands_per_cycle`` is the lowest case.
``STREAM_INFO`` of every entry is read after power-up and after a core
reset with confirmed streams in flight. The rates of the five cases before
and after the change are listed in the following table (``workload`` run,
``SLOTS`` = 64; ``SLOTS`` = 8 gives the same rates).

============================  ==========  =========
Case                          Before      After
============================  ==========  =========
4 KiB READs, one slice        0.2874      1.0000
4 KiB READs, random LBAs      0.5243      1.0000
4 KiB READs, consecutive      1.0000      1.0000
READ_FUA, 0 to 7 sectors      0.5010      1.0000
READs at or above 2^45        0.5010      1.0000
============================  ==========  =========

Before the change ``STREAM_INFO`` read 0x0000_0400 after power-up and
0x0000_2000 (0x0000_0800 at ``SLOTS`` = 8) after the core reset. After it
every read gives 0, the twelve runs pass at ``SLOTS`` = 64 and the twelve
and the sizing run at 32 and 8. Random runs now return fewer hits, because
commands pass faster than read-ahead fills (``reset_fabric`` 384 sectors on
``hd_`` before, 83 after), which the coverage figures below absorb.

The mutant items on the changed RTL left three new survivors in the read
queue, and each got a bench step that kills it on the sign-off command's
mutated netlist: slice mutant 23 (one term of the bank mask, caught by
``fill_beside_queued_sector`` in ``collisions``) and top mutants 6 and 104
(ready and forward flags of single sector positions in slices 4 and 5,
caught by ``mixed_sectors_in_every_entry`` in ``fill_timeout``). Coverage
is slice 100% of lines and branches and top 99.85% and 99.77%, as before.

3 Slice layout
==============

The slice was laid out again from the changed RTL (run ``slice_rate``). Its
cell area is 6,356.9 um2 at 63.01% utilization, against 63.48% in release
1.1, because the eight entries hold fewer registers than the sixteen did.
Sign-off's routed items pass: setup +14.3 ps at SS and hold +3.5 ps at FF,
placement, electrical, constraints and SDC.

4 Top layout
============

Run ``top_rate1`` took the committed top flow onto the changed netlist. It
read -685 ps before placement repair and -265 ps at global route, with 85
gcell edges short of tracks, and was stopped before detailed routing. The
worst paths ran from the ``mf_`` output registers to the return unit's own
reads of them: synthesis fed 140 internal loads from the nets of the
output ports, and each output's repeater chain drove every load of its
net, so those reads hung 140 um away at the chain's far end (a 610 ps wire
into ``u_return.miss_sectors``). The same structure had left the 36 slews
over 320 ps of the main line's electrical item. The placement stage now
moves every load other than the port or the reset gate back to the
driver's side of its chain, so that each chain drives its pin alone.

Run ``top_rate2`` read -19.5 ps after placement, -24.6 ps at global route
with 34 edges short of tracks, and -34.3 ps after the final stage on the
router's extraction (the ``mf_valid`` output against a reference register
138 ps early). Sign-off's routed items on it pass placement, and electrical
has no slew over the limit, so the slew row of signoff/pending is removed.
Slack misses setup by 7.1 ps at SS on five clock-gate enables of the miss
runs behind ``g_link[5].u_link.core_rs_valid``, which the router read 14 ps
higher, and hold by 2.9 ps at FF on 27 ends, most of them scan inputs in
the stream table. The hold ECO list took those 27 ends and 28 others within
2 ps of the margin, and the final repair now aims 20 ps over setup.

=========================  ==========  ==========  ==========
Run, stage                 WNS (ps)    TNS (ps)    Hold (ps)
=========================  ==========  ==========  ==========
``top_rate1``, 5_groute    -265.3      -76,193.7   -71.8
``top_rate2``, 5_groute    -24.6       -315.2      -44.6
``top_rate2``, 6_final     -34.3       -52.0       +2.3
``top_rate2``, sign-off    -7.1        -24.0       -2.9
=========================  ==========  ==========  ==========

The router's check of ``top_rate2`` leaves one end-of-line keep-out on M3
at (459.447, 0.500) between ``mf_lba[12]`` and VDD at the bottom edge.

Run ``top_rate3`` repeated the final stage of ``top_rate2`` with those pads
and the 20 ps aim. The router's figures hardly moved (-34.4 ps, hold
+2.6 ps): the repair resized four cells and stopped, because at the
default price a share of the period was not worth its area, with 266% of
the cells' area still free. The final repair now prices a period share at
20 times its area, and the ``mf_valid`` gate's chain takes its repeaters at
the register, above the channel's head and at the gate, as the data
outputs do, instead of every 90 um (run ``top_rate4``). In ``top_rate4``
the router reads the miss runs' enables at +46 to +63 ps, ``mf_ready`` into
``mf_valid`` at -34.0 ps and paths into ``u_intake``'s issue register and
credits at up to -13.5 ps (-22.3 ps and -172.5 ps in all, hold +1.9 ps).

5 Scan reorder fault
====================

The clean-checkout ``make signoff`` of commit c47fa1d (run
``release_rate``, the flow of ``top_rate4``) failed equiv: the next states
of ``u_intake.credit[1][3:0]`` differed from the synthesized netlist, and
gatesim and the rtl item failed with them. The run was stopped after these
items. The equivalence checker then proved the placed netlist and the
netlist right after the clock tree equal to the RTL, and the netlist after
the scan reorder by clock leaf not. Repair had buffered
``u_intake.credit[1][0]``'s output for its logic and for ``scan_out[56]``
together, and the reorder walked back from the port through that shared
buffer and moved its input to the chain's new last flop, so the credit
logic read ``u_streams.event_hot[207]``. The walk now stops at the first
net with another load, and the clock stage's netlist is proved equal to the
RTL again. Runs ``top_rate2`` to ``top_rate4`` carry the fault, so their
timing figures stand, but none of their netlists is the design.

Run ``top_rate5`` is the flow of commit 98333ef. The equivalence checker
proves its routed netlist equal to the RTL, and its routed DEF is byte for
byte that of both levels of run ``release_rate2``. The router reads -19.5 ps
on one end (``mf_ready`` into ``mf_valid``) and hold +2.7 ps, and still
leaves the keep-out marker of ``mf_lba[12]``.

Run ``top_rate6`` places a register that drives an output chain itself
beside its select after global placement (``mf_valid``, which placement had
drawn 140 um away to the foot of its chain) and pads the hold ends of run
``release_rate2``. The router reads no setup miss after the final stage
(hold +2.8 ps), and the equivalence checker proves its routed netlist equal
to the RTL. Sign-off's routed items pass placement and electrical, and
setup (+6.0 ps at SS), and miss hold by 5.3 ps at FF on 38 ends, most of
them scan inputs in the stream table (65.8 ps in all). Run ``top_rate7``
repeats its final stage with those ends in the pad list (223 ends padded).
The router reads no miss (hold +3.3 ps), and sign-off's routed items pass
placement, electrical and slack: setup +5.9 ps at SS and hold +0.3 ps at FF
over both modes and every corner. The equivalence checker proves its routed netlist equal to the RTL,
``make check-ready-stage`` passes (161 and 67 select cells, one cell each),
flat setup is met (+5.92 ps at SS), and flat hold is 1.16 ps short at FF on
four ends (``u_slice1``'s ``ra_addr`` to ``be1_ra_addr`` and one descriptor
base of the miss runs, 2.75 ps in all), which sign-off's hierarchical
reading keeps. The router's keep-out marker of ``mf_lba[12]`` stays.

=============================  ==========  ==========  ==========
Run, stage                     WNS (ps)    TNS (ps)    Hold (ps)
=============================  ==========  ==========  ==========
``top_rate5``, 6_final         -19.5       -19.5       +2.7
``release_rate2``, sign-off    -36.4       -36.4       -2.4
``top_rate6``, 6_final         0.0         0.0         +2.8
``top_rate6``, sign-off        +6.0        0.0         -5.3
``top_rate7``, sign-off        +5.9        0.0         +0.3
=============================  ==========  ==========  ==========

6 Sign-off of commit 98333ef
============================

Run ``release_rate2`` cloned commit 98333ef into a folder of its own and ran
``make signoff TOP_CPUS=0-3`` with an empty HOME, from 04:16 on 27 December
2026. The make target rebuilt both levels from the RTL and ran the whole
sign-off command on each, the slice on four cores and the top on eight,
then the project's own checks. The clone did not stand beside the folder
that holds the locked limits, so the lock item read N/A, and the run was
made without ``--record``. The flows took 20 minutes, and both layouts are byte for byte those of
runs ``slice_rate`` and ``top_rate5``. The run was stopped at the end of
the session, at 07:03, before the top's sign-off and the project's checks
behind it had ended.

The verdicts are listed in the following table.

================  ==============  ===================================================
Level             Verdict         Checks
================  ==============  ===================================================
``spf_slice``     SIGNOFF FAIL    27 passed; record failed; not signed off
``bobolink_spf``  not finished    20 reported: 19 passed, slack failed; routing, ir,
                                  clocks, sdc, constrained, exceptions, levels, goals
                                  and record not reached
================  ==============  ===================================================

The slice's record item failed on the two figures that the change moved:
``bench_cycles`` 44,892 against the recorded 41,520 and ``cell_area_um2``
6,356.9 against 6,490.3 um2. The top's slack item read setup -36.4 ps at SS
on one end (``mf_ready`` into ``u_return.mf_valid``) and hold -2.4 ps at FF
on one end (``u_slice0``'s ``ev_kind`` into its link stage), both in func
and the hold in shift too. The figures of the slice are listed in the
following table.

=======================================  ================
Figure                                   ``spf_slice``
=======================================  ================
setup slack, worst corner                +14.3 ps
hold slack, worst corner                 +3.5 ps
power at TT on the workload              64.95 mW
static IR drop                           0.13%
cells synthesized                        33,088
cell area                                6,356.9 um2
wire length                              449,975 um
line and branch coverage                 100%, 100%
mutants caught, all and control          100%, 95%
bench run time (``rtl_simulation_s``)    28.0 s
=======================================  ================

The project's physical checks were run on the run's outputs beside it
(``make -k check-physical`` with the run's sign-off folders). Flat setup
misses by 37.7 ps at SS on the ``mf_valid`` end, flat hold by 1.6 ps at FF
on two ends, and ``make check-ready-stage`` fails on one ``mf_ready`` pin
behind a second cell (the select of ``mf_valid``, rebuilt by repair as an
AND and an OR). Flat clock (585.0 ps insertion and 62.2 ps skew at SS),
utilization (slice 38.19% of the core less its SRAMs, top 26.28% inside the
L), SLVT (0.64%, 0.20%, 0.53%) and the hold-cell share (3.23%, 2.58%,
3.07%) pass. The power feed points, the DRC marker retry, the scan shift,
the four-state reset check and the slice-port slack were not run on it.

The record's moved figures were written by the sign-off command's
``--record`` on the bench, placement and size items of both levels of the
identical layouts, so the next whole run can compare them.

7 Flat hold and the sign-off run of commit 32016fb
===================================================

Run ``release_rate3`` cloned commit 32016fb beside the locked limits and
ran ``make signoff TOP_CPUS=0-3 SIGNOFF_WHOLE_ARGS=--record`` with an empty
HOME from 08:08 on 27 December 2026. Both layouts are byte for byte those
of runs ``slice_rate`` and ``top_rate7``. The slice gives SIGNOFF PASS with
28 checks passing, lock among them, and its record item wrote 19 figures
without comparing them. The top had reported 19 checks, all passing (lock,
size, design, structure, bench, equiv, coverage, rtl, crossings, gatesim,
mutants, placement, lvs, power, parasitics, electrical, slack, corners and
drc, with setup +5.9 ps at SS and hold +0.3 ps at FF), when it was stopped
at 09:34 in its routing item, so that the whole run of the layout below
had the machine to itself.

The project's flat check fails on this layout at FF, in func and shift, on
four ends. The same ends read the same in the router's own timer on the
top's netlist with the slice's FF view (-0.98 ps on
``u_return.u_runs.current_base[3]`` and -2.25 ps on ``be1_ra_addr[22]``),
so the difference from sign-off's +12.5 ps and +43.3 ps comes from the
timer, not from the flattening. OpenSTA, run by hand on the same netlist,
views and extraction, reads +12.50 ps and +41.49 ps. Two readings differ,
as the following lines from the two reports show.

* For an output's hold, the router's timer takes the port budgets'
  reference register at its late clock arrival (342.27 ps at
  ``u_streams.g_entry[28].u_entry.window[0]``), and OpenSTA at its early
  one (298.50 ps at the register that it picks). The run record of the
  port budget reference in flat timing, section 2, found the same split
  between the timers for an output's setup (36.3 ps) and noted that hold
  goes the other way round.
* On the path into ``current_base[3]`` the router's timer takes faster
  arcs through two cells at the same load and slew: OA331x1 12.60 ps
  against 18.98 ps, and AO332x1 7.66 ps against 14.56 ps.

Since chip integration may time against either reading, the harsher one
is closed. The flat check now writes every hold end under 5 ps to a
table, the hold ECO list takes those ends at the margin of 2 ps beside
sign-off's (an output is padded at the input of its port buffer), and the
final stage of ``top_rate7`` was run again on its routed database with the
new list (run ``top_rate8``, commit d93748e). It padded 252 listed ends and
skipped three whose setup the router read under the delay cell's slow
delay and room; their flat hold slack was positive. The first attempt
stopped in the pad at ``be1_ra_addr[20]``'s buffer, which is dont_touch,
and the pad now clears that flag on the one buffer around the insertion.

=============================================  ==============  ==============
Figure                                         ``top_rate7``   ``top_rate8``
=============================================  ==============  ==============
Sign-off, setup at SS                          +5.9 ps         +5.9 ps
Sign-off, hold at FF                           +0.3 ps         +1.6 ps
Flat setup at SS                               +5.92 ps        +5.95 ps
Flat hold at FF                                -1.16 ps        +0.24 ps
Router, hold after the final stage             +3.3 ps         +3.3 ps
Router DRC markers                             1               1
=============================================  ==============  ==============

The router's one marker is the end-of-line keep-out at ``mf_lba[12]`` of
section 4. The flat check of ``top_rate8`` passes at SS and FF in both
modes. Sign-off's routed items (placement, electrical and slack) were run
on it; the whole run follows in section 8.

8 Sign-off of commit d93748e
============================

Run ``release_rate4`` cloned commit d93748e beside the locked limits and
ran ``make signoff TOP_CPUS=0-3 SIGNOFF_WHOLE_ARGS=--record`` with an empty
HOME from 09:34 on 27 December 2026. The make target rebuilt both levels
from the RTL, ran the whole sign-off command on each (the slice on four
cores, the top on eight) and then the project's own checks. The top's
layout is byte for byte that of run ``top_rate8`` (the same DEF), and the
slice's that of ``slice_rate``. The record items wrote the figures of
both levels to runs/signoff.csv without comparing them, since ``--record``
was given; that file is committed from this run.

The verdicts are listed in the following table.

================  ==============  ===================================================
Level             Verdict         Checks
================  ==============  ===================================================
``spf_slice``     SIGNOFF PASS    28 passed; N/A: frozen, antenna, rebuilt, levels,
                                  faults, record
``bobolink_spf``  SIGNOFF FAIL    28 passed; clocks failed; N/A: frozen, antenna,
                                  rebuilt, faults, record
================  ==============  ===================================================

The top's clocks item failed on its port skew in func at every corner:
three of the 1,906 port registers lie over the 42.55 ps limit, worst
``g_link[7].u_link.slice_rst_n`` at 587.9 ps against the mean 521.9 ps at
SS (66.0 ps; 57.1 ps at TT, 51.4 ps at FF). OpenSTA, run by hand on the
identical routed netlist and extraction at SS, puts the midpoints of the
slice reset stages of links 5, 6 and 7 at 586.6, 585.3 and 587.9 ps and
those of links 0 to 4 at 523.2 to 537.5 ps. The late three share a branch
through ``clkbuf_8_19_0_clk``, a BUFx6f that takes 111.2 ps into its
23.6 fF net. Its driver stands at (460, 120), beside the reset stages, but
the buffer was placed at (457, 55), and it drives one buffer at (447, 3)
by the bottom edge and ``clkbuf_9_61_0_clk`` back at (461, 128), which
leads to the reset stages: some 140 um of detour. No earlier whole run of the command-rate layouts had reached
the clocks item, and the item is now listed in signoff/pending. Every
other check of the top passed, among them slack (setup +5.9 ps at SS, hold
+1.6 ps at FF), electrical, routing, IR drop from the bump feed points,
DRC, LVS, power, constraints, exceptions, levels and every check of the
function. The whole make target took 214 minutes.

The figures of both levels are listed in the following table.

=======================================  ================  ================
Figure                                   ``spf_slice``     ``bobolink_spf``
=======================================  ================  ================
setup slack, worst corner                +14.3 ps          +5.9 ps
hold slack, worst corner                 +3.5 ps           +1.6 ps
power at TT on the workload              64.95 mW          550.5 mW
static IR drop                           0.13%             1.78%
cells synthesized                        33,088            71,490
cell area                                6,356.9 um2       17,197.1 um2
wire length                              449,975 um        1,308,600 um
line and branch coverage                 100%, 100%        99.85%, 99.77%
mutants caught, all and control          100%, 95%         96.7%, 100%
bench run time (``rtl_simulation_s``)    25.1 s            22.1 s
=======================================  ================  ================

The project's checks that ``make signoff`` runs after the sign-off
command all passed on the run's outputs: the bump feed points agree with
the grid stage's, flat timing passes at SS and FF in both modes (setup
+5.95 ps at SS, hold +0.24 ps at FF), flat clock passes (628.3 ps insertion
and 97.4 ps skew at SS, 395.9 ps and 83.1 ps at FF), utilization (slice
38.19% of the core less its SRAMs, top 26.52% inside the L), SLVT (0.64%,
0.19%, 0.53%), the hold-cell share (3.23%, 2.56%, 3.06%) and the ready
stages (161 ``hd_ready`` and 67 ``mf_ready`` select cells, one each)
pass, the DRC marker retry finds nothing to try again, all 7 slice chains
and 80 top chains shift (longest 1,133 flops), the four-state reset check
passes, and every slice placement meets the slice budget at SS and FF.
The make target exits with an error only because of the top's verdict.

9 Mixed commands and the sign-off of commit 390dc5c
====================================================

Each kind of one-run command alone ran at one a cycle, but not a mix. The
runs of a READ that misses reach the ``mf_`` merge seven edges after it
issues, a forwarded command's run one edge after it starts. A forwarded
command that followed READ misses met their runs at the round-robin merge
and was granted every second cycle, the single forwarder stayed busy until
then, and the in-order intake queue stopped behind it. A queue of eight
whole commands now waits behind the forwarder, and the intake starts a
forwarded command while the queue has room (commit 6e7293e; specification,
sections 4 and 8.4; interface definition, section 5; review items FQ-1 to
FQ-14). The merge stays round robin.

The bench's command-rate figure takes three more cases, and stays the
lowest of its eight cases. The rates of the new cases before and after the
change are listed in the following table (run ``sizing``, ``SLOTS`` = 64,
256 commands a case).

==============================================  ==========  =========
Case                                            Before      After
==============================================  ==========  =========
8 READ misses on stripe units, 8 READ_FUA       0.7337      1.0000
4 KiB misses and READ_FUA at random             0.9051      1.0000
4 KiB misses and READs at or above 2^45         0.9018      1.0000
==============================================  ==========  =========

With 1,024 commands a case the eight cases gave 1.0000 at ``SLOTS`` 64 and
8, and a probe of the queue saw at most six commands waiting. The twelve
runs and the sizing run pass at ``SLOTS`` 64, 32 and 8 (``make sim-slots
SLOTS_RUNS=all``), lint and the four-state reset check pass. The mutant
item on the new RTL left two new survivors at the top: bit 3 of the
queue's count held at 0, so that the queue never reports full, and the lost
reset of slice 6's read-queue credits. ``edges`` now sends a 4,096-sector
READ_FUA followed by twelve one-sector ones, which fill the queue, and
``workload`` ten one-sector hits to a stripe unit of every slice behind a
stalled ``hd_``, two more than its read queue holds. With each mutant
written into the RTL by hand both runs fail, and the sign-off command's
mutant item then left only the survivor 10 of earlier runs.

Layout run ``top_rate9`` is the top's flow on the new RTL (72,837 cells
synthesized, 26,130 scan flops in 24 chains); the slice is unchanged. Its
tree no longer has the detour of run ``release_rate4``: OpenSTA on the
router's extraction at SS puts the slice reset stages of links 5 to 7
24.5 ps after the mean of the top's registers and every port register
within that of it, so the row of signoff/pending was removed. Sign-off's
routed items missed setup at SS in func on ten ends (67.5 ps in all): the
fill inputs of slice 5 by up to 19.4 ps, behind pads that the hold ECO
list had carried over from earlier layouts while 60 to 68 ps of hold stayed
at FF; four ``scan_in`` paths by up to 8.6 ps, behind the router's own hold
buffers with 38 to 40 ps of hold left; and the enables of two clock gates
by 0.7 ps, which the final repair left 4.7 ps short by its own reading.
Hold passed everywhere (+8.5 ps at FF).

Run ``top_rate10`` repeats the final stage with three changes (commit
390dc5c). A clock gate whose enable the routed extraction reads under 15 ps
gets up to two pads in front of its clock pin, while the paths that its
registers launch keep the target: 61 pads at 48 gates, and the router then
reads setup met. A listed hold end that the router already reads 30 ps clear
is not padded (146 of 261 skipped), except at output ports, whose reference
clock the router takes late. And ``make setup-eco-list`` lists sign-off's
setup misses with hold to spare, with the hold delay that each can give up
while 10 ps stay, and the final stage removes hold buffers within that room:
7 buffers, 37 to 111 ps of setup gained at SS. Sign-off's routed items pass
(setup +0.8 ps at SS on ``g_fill[2]``'s fill data, hold +1.4 ps at FF on the
trimmed ``scan_in`` ends, which lost 37 ps where the list's ratio put
29.5 ps), and the project's flat check passes on the same outputs (setup
+0.90 ps at SS, hold +1.70 ps at FF). The router, on its own extraction,
reads those ``scan_in`` ends 6.4 ps short of hold.

Two other attempts were taken back. A higher price of period against area
in the final repair (40 for 20) left the gate enables worse (-4.67 ps by
the router's reading), and a trim bounded by the router's own hold reading
left the ``scan_in`` ends untrimmed, so they would have missed setup again.

=============================  ==========  ==========  ==========
Run, stage                     WNS (ps)    TNS (ps)    Hold (ps)
=============================  ==========  ==========  ==========
``top_rate9``, 6_final         -16.2       -50.2       +8.1
``top_rate9``, routed items    -19.4       -67.5       +8.5
``top_rate10``, 6_final        0.0         0.0         -6.4
``top_rate10``, routed items   +0.8        0.0         +1.4
=============================  ==========  ==========  ==========

10 Sign-off of commit e47a157
=============================

Run ``release_rate5`` cloned commit e47a157 beside the locked limits and
ran ``make signoff TOP_CPUS=0-3 SIGNOFF_WHOLE_ARGS=--record`` with an empty
HOME, from 15:45 to 19:10 on 27 December 2026. Both levels' DEFs are byte
for byte those of run ``top_rate10`` and of the slice before it. The
verdicts are listed in the following table.

================  ==============  ===================================================
Level             Verdict         Checks
================  ==============  ===================================================
``spf_slice``     SIGNOFF PASS    28 passed; N/A: frozen, antenna, rebuilt, levels,
                                  faults, record
``bobolink_spf``  SIGNOFF FAIL    28 passed; levels failed; N/A: frozen, antenna,
                                  rebuilt, faults, record
================  ==============  ===================================================

The top's levels item read "spf_slice: no run of its own has judged this
GDS", though the slice's report of the same run names the same GDS digest
and says PASS. ``make signoff`` started both levels side by side. The
sign-off command reads the block's report once a run and keeps it, and the
top's power item, done 2,020 s into the run (about 16:30:40), read it some
three minutes before the slice's run wrote it at 16:33:52. So the top also counted no power in the
slices (``power_mw`` 30.8 mW) and an IR drop without their current (1.35%).
In run ``release_rate4``, with the same order, the top found the slice's
report. The power, IR and levels items run alone on the same clone afterwards
(``--only power,ir,levels``, 19:08 to 19:47) pass: 550.5 mW, 519.8 mW of it
in the slices, and 1.70% (11.87 mV) of static drop. ``make signoff`` now
runs the slice's sign-off before the top's (commit 56827f5). runs/signoff.csv keeps the figures of ``release_rate4``, because
this run's top figures leave out the slices' power.

Every other check passed at both levels, among them the top's slack (setup
+0.8 ps at SS, hold +1.4 ps at FF), clocks (port skew 23.3 ps against
42.55 ps, clock skew 63.4 ps), electrical, routing, DRC, LVS, sdc,
constrained, exceptions, equiv, gatesim, bench (``commands_per_cycle`` 1 at
both levels), coverage (99.85% and 99.77%) and mutants (96.7% and 100%).
The project's checks after the sign-off command all passed: the bump feed
points, flat timing (setup +0.90 ps at SS, hold +1.70 ps at FF), flat clock
(590.6 ps insertion and 70.8 ps skew at SS, 367.9 ps and 58.7 ps at FF),
utilization (slice 38.19%, top 27.41%), SLVT (0.64%, 0.28%, 0.55%), the
hold-cell share (3.23%, 3.84%, 3.39%), the ready stages, the DRC marker
retry, the scan shift of all 87 chains (longest 1,133), the four-state
reset check and the slice ports at SS and FF. The make target exits with an
error only because of the top's verdict.

11 Sign-off of commit 39948fb
=============================

Run ``release_rate6`` cloned commit 39948fb and ran ``make signoff
TOP_CPUS=0-3 SIGNOFF_WHOLE_ARGS=--record`` with an empty HOME from 21:25
on 27 December 2026. The flow and the slice's sign-off ran (SIGNOFF PASS,
28 checks); some 15 minutes into the top's sign-off the disk filled, and
its drc and mutants items stopped with "No space left on device". The run
was stopped by hand at 22:24, and the build folders of earlier runs were
removed. It judged nothing at the top.

Run ``release_rate7`` cloned the same commit and ran the same command with
an empty HOME, from 22:25 on 27 December to 02:09 on 28 December 2026; the
make target exited with 0. The flow took 16 minutes, the slice's sign-off
22 and the top's 3 hours 5 minutes, one after the other. Both levels' DEFs
are byte for byte those of runs ``release_rate5`` and ``top_rate10``. The
verdicts are listed in the following table.

================  ==============  ===================================================
Level             Verdict         Checks
================  ==============  ===================================================
``spf_slice``     SIGNOFF PASS    28 passed; N/A: frozen, antenna, rebuilt, levels,
                                  faults, record
``bobolink_spf``  SIGNOFF PASS    29 passed; N/A: frozen, antenna, rebuilt, faults,
                                  record
================  ==============  ===================================================

The top's power item counted each slice with the 64.97 mW of the slice's
run (550.5 mW in all, 519.8 mW of it in the slices), its IR item the
slices' current (1.70%, 11.87 mV), and its levels item passed. The other
figures equal those of run ``release_rate5``: setup +0.8 ps at SS and hold
+1.4 ps at FF at the top, +14.3 ps and +3.5 ps at the slice, port skew
23.3 ps, clock skew 63.4 ps, coverage 99.85% and 99.77% at the top,
mutants 96.7% and 100% at the top and 100% and 95% at the slice, with the
known survivors 10 and 98. The bench's ``rtl_simulation_s`` read 26.1 s at
the slice and 31.0 s at the top. The recorded figures are in
runs/signoff.csv.

The project's checks after the sign-off command all passed: the bump feed
points, flat timing (setup +0.90 ps at SS, hold +1.70 ps at FF), flat
clock (590.6 ps insertion and 70.8 ps skew at SS, 367.9 ps and 58.7 ps at
FF), utilization (slice 38.19%, top 27.41%), SLVT (0.64%, 0.28%, 0.55%),
the hold-cell share (3.23%, 3.84%, 3.39%), the ready stages, the DRC
marker retry, the scan shift of all 87 chains (longest 1,133), the
four-state reset check and the slice ports at SS and FF.

The verdict lines of the two sign-off logs of run ``release_rate7`` are
given below, without their notes (excerpt of build/signoff/spf_slice.log
and of the top's run in the make output).

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  crossings    3 of 3 items passed, 173 s
   PASS  electrical   13 of 13 items passed, 185 s
   PASS  parasitics   3 of 3 items passed, 186 s
   PASS  corners      11 of 11 items passed, 187 s
   PASS  slack        36 of 36 items passed, 188 s
   PASS  lvs          7 of 7 items passed, 201 s
   PASS  macros       7 of 7 items passed, 322 s
   PASS  rtl          6 of 6 items passed, 506 s
   PASS  routing      6 of 6 items passed, 577 s
   PASS  bench        15 of 15 items passed, 663 s
   PASS  exceptions   3 of 3 items passed, 713 s
   PASS  constrained  19 of 19 items passed, 714 s
   PASS  clocks       10 of 10 items passed, 714 s
   PASS  sdc          20 of 20 items passed, 714 s
   PASS  coverage     3 of 3 items passed, 817 s
   PASS  gatesim      24 of 24 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 1149 s
   PASS  power        3 of 3 items passed, 1180 s
   PASS  mutants      2 of 2 items passed, 1267 s
   PASS  ir           2 of 2 items passed, 1332 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 77 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 92 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  rtl          6 of 6 items passed, 462 s
   PASS  crossings    6 of 6 items passed, 618 s
   PASS  gatesim      24 of 24 items passed, 851 s
   PASS  grid         7 of 7 items passed, 903 s
   PASS  macros       7 of 7 items passed, 997 s
   PASS  mutants      2 of 2 items passed, 1228 s
   PASS  placement    4 of 4 items passed, 3010 s
   PASS  lvs          7 of 7 items passed, 3227 s
   PASS  electrical   13 of 13 items passed, 3552 s
   PASS  parasitics   3 of 3 items passed, 3557 s
   PASS  corners      11 of 11 items passed, 3561 s
   PASS  slack        42 of 42 items passed, 3562 s
   PASS  drc          3 of 3 items passed, 5172 s
   PASS  clocks       16 of 16 items passed, 9555 s
   PASS  exceptions   3 of 3 items passed, 9555 s
   PASS  constrained  19 of 19 items passed, 9555 s
   PASS  sdc          21 of 21 items passed, 9556 s
   PASS  power        4 of 4 items passed, 9782 s
   PASS  ir           2 of 2 items passed, 10414 s
   PASS  routing      6 of 6 items passed, 11069 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bobolink_spf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make handoff`` then ran on the same clone's outputs, on one core beside
the top's last sign-off items (18 minutes), and passed: every port path of
the hand-off constraints agreed with sign-off within 0.08 ps at every
level, mode and corner. ``make handoff-tables HANDOFF_RUN=release_rate7
HANDOFF_COMMIT=39948fb`` wrote the hand-off tables from the run's outputs.
