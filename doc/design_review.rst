.. ===========================================================================
.. design_review.rst   Review findings against the Bobolink-SPF plan
.. ===========================================================================

==========================
Bobolink-SPF design review
==========================

Findings DR-1 to DR-17 come from the review of the Bobolink-SPF architecture
plan (Bobolink-SPF design review), which worked concrete cases through the
plan before design work, and the plan was changed as each finding states.
Findings DR-18 to DR-26 come from a review of the changed plan for the fill
stage, which read the specification and the interface definition against the
statement of work. Cases SR-1 to SR-5 come from a second review of the plan
and the Bobolink-SPF statement of work, made by reading them. Findings RV-1
to RV-20 come from a review of the changed plan for the return unit's output
stages (section 3), and RQ-1 to RQ-12 from a review of the changed read
queue, forwarder and ``STREAM_INFO`` (section 4), and FQ-1 to FQ-14 from a
review of the forwarder's queue (section 5). This record gives, for each, the fix and the test or run
of this project that covers it, and says where that test or run does not
exist yet.

1 Findings of the plan review
=============================

The findings are listed in the following table. Severity is S for serious
and M for minor, and L for an inconsistency between documents. Bench runs
are those of ``make sim``.

.. list-table::
   :header-rows: 1
   :widths: 6 26 4 30 34

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - DR-1
     - With two link stages each way, a read of ``u_slice3`` gave its first
       beat at edge 11 or 12, above the limit of 10.
     - S
     - One link stage each way beside every slice, and SRAM data straight
       into the slice output register. With the result register after the
       lookup, the first beat is valid at edge 10 (specification,
       section 5).
     - Bench run ``workload``, which times one hit on an idle block in each
       of the eight slices and prints ``FIGURE hit_latency_cycles``, the
       worst of them.
   * - DR-2
     - A late hit in one slice stalled every hit behind an in-order read
       engine and an in-order return.
     - S
     - Reads on pending slots are parked and woken by the fill, and sectors
       leave ``hd_`` in any order.
     - Bench run ``slow_fill``, in which one stream's read is parked on a
       held fill while another stream's hits must keep ``hd_`` at 0.99
       beats a cycle or more.
   * - DR-3
     - A just-hit flag let an insert reuse a slot that a queued read still
       needed.
     - S
     - A read count per slot, and no victim while it is nonzero.
     - Bench run ``queued_reads`` (three reads queued on one slot with
       ``hd_`` held, then inserts that need victims). Murphi slot-protocol
       model, whose assertion at the victim fails when the count is left
       out.
   * - DR-4
     - One sector a lookup allowed one 4 KiB command that misses every 8
       cycles.
     - S
     - Stripe-unit lookups with 8-bit masks, one a slice a cycle, and
       coalesced miss runs.
     - Bench run ``workload``, ``FIGURE commands_per_cycle`` over 256 reads
       of 4 KiB that miss, aligned and unaligned in turn.
   * - DR-5
     - The top's 425 ps and a half-period slice budget left no time for
       ``be7`` across ``u_slice6``.
     - S
     - Slice back-end ports budgeted at 525 ps. The fill inputs of every
       back end pass a register stage at the top (``spf_fill_stage``,
       ``g_fill[N].u_fill``) placed beside the back-end pins, so the 525 ps
       is spent on a registered path, the stage's clock-to-output delay and
       the route. ``ra_*``, ``fl_credit`` and ``link_up`` keep the top's
       425 ps and 100 ps of route. The fill credit loop grows from five to
       six cycles, within the eight credits (specification, section 5.1).
     - Slice constraints and sign-off configuration. Assertions
       ``a_fill_passed`` and ``a_fill_dropped`` in ``bobolink_spf`` check in
       every bench run that a beat taken at a port outside the core reset
       reaches its slice's pins one edge later, and that no other beat does.
       Bench run ``workload`` sends long fills at every back end
       and prints ``FIGURE fill_beats_per_cycle`` and
       ``fill_credit_loop_cycles``, and ``reset_core`` resets the core in
       the middle of such fills. No layout with the stage has been timed
       yet, and the last whole sign-off run, ``top_pads_signoff``, made
       before it, missed ``be7``'s fill inputs by 18.4 ps at SS. ``make
       check-flat-timing`` times the ``be7`` paths flat across both levels
       at SS and FF, on the sign-off extraction (the physical checks run record).
   * - DR-6
     - A core reset alone lost the fill credits and let an old fill land in
       a reused slot.
     - S
     - ``beN_link_up`` low in reset, every credit granted again after it,
       and a 2-bit pending age that times out a fill that never comes.
     - Bench run ``reset_core`` (four core resets in mid-traffic, back-end
       models that obey ``beN_link_up``, every later beat checked). Bench
       run ``fill_timeout`` (fills that never come).
   * - DR-7
     - Independent resets desynchronized the register crossing.
     - S
     - Each reset synchronized into the other domain, both halves of every
       crossing held in reset while either domain is, and ERROR for core
       registers while the core is in reset.
     - Bench runs ``reset_fabric`` and ``reset_sweep`` (each reset in the
       middle of a register access, then an access in the first cycle
       after). Bench run ``reset_core`` (ERROR, ``ID`` and ``STATUS`` during
       a core reset).
   * - DR-8
     - A ready output stayed high through the partial cycle in which a
       reset began.
     - S
     - Every ready, valid and credit output gated by the asynchronously
       asserted reset.
     - Bench run ``reset_core``, which asserts ``rst_n`` at a random point
       of a cycle and checks the outputs 1 ps later. Bench run
       ``reset_fabric`` for ``hresetn``.
   * - DR-9
     - A register behind a closed clock gate kept its value through reset.
     - S
     - Every clock-gate enable forced open during reset.
     - ``make xcheck``, the four-state check of ``tb/spf_xcheck_tb.sv``, in
       which no control output is unknown after reset, and
       ``make xcheck-noreset``, which must fail. Bench run ``reset_both``
       resets from a state reached with random inputs. Bench run
       ``streams33`` applies a core reset with all 32 entries confirmed and
       the issuer busy, and checks that cold reads then take new entries.
   * - DR-10
     - Events of a replaced stream-table entry resized the new stream.
     - S
     - A 2-bit generation per entry, stored in each slot and carried by
       every event. Events of another generation are dropped.
     - Bench run ``streams33`` (33 streams in round robin, windows read
       back and compared with the reference model).
   * - DR-11
     - At ``SLOTS`` = 64 the row of eight SRAMs did not fit a 150 um slice
       cell.
     - S
     - The slice outline, the grid and the notch are derived from the
       chosen ``SLOTS``. The slice keeps one row of eight SRAMs and takes
       its width from the row (specification, section 6.1).
     - ``make slice-check`` in CI (memory count, one row, orientation,
       62% utilization), on the 64-slot slice.
   * - DR-12
     - The 12 um band could not carry three links.
     - S
     - The links of ``u_slice2`` and ``u_slice3`` may run over the left
       column on M7, and the band holds the link stages and turn-ins.
     - Global-route overflow of the top, measured in its placement stage.
       It has run only on stand-in links (run ``top_place_standin``), with
       no overflow and the tightest gcell at 144% at the foot of the band.
       A run on the real links is missing.
   * - DR-13
     - An invalidate reaching above 2^45 skipped its buffered part, and a
       range end near 2^48 wrapped.
     - M
     - The part below 2^45 is invalidated, and the range end is computed
       in 49 bits.
     - Bench run ``edges``.
   * - DR-14
     - At ``SLOTS`` = 8 a large window evicted the stream's own unread
       sectors.
     - M
     - The window never exceeds ``SLOTS``.
     - Bench run ``streams33`` sets a maximum of 255 and checks every window
       against ``SLOTS``, and reads one stream whose sectors all fall in
       one slice, which must issue exactly ``SLOTS`` requests without
       evicting its own unread sectors, at ``SLOTS`` = 64. The sizing run of
       ``make sim-slots`` repeats that stream at ``SLOTS`` = 8, 32 and 64
       (runs ``slots8``, ``slots32`` and ``slots64``, in the run record of the bench at other SLOTS values):
       the reach is 8, 32 and 64 sectors with no unused eviction, while hits
       give 1.0000 beats a cycle, 4 KiB misses 1.0000 commands a cycle and
       the idle hit latency 10 cycles at all three. ``make sim-slots
       SLOTS=8`` runs in CI. The other bench runs assume 64 slots, and seven
       of them fail at ``SLOTS`` = 8 (README, open points).
   * - DR-15
     - A fill completed or failed in the cycle of a lookup that found its
       slot pending.
     - M
     - The compare sees the completion, the error and the time-out of its
       own cycle.
     - Murphi lookup-pipeline model. Bench run ``collisions``, with a fill
       that completes or fails at 24 offsets around the lookup of a read of
       its slot.
   * - DR-16
     - The IR-drop limit had to be split between the levels.
     - M
     - 0.75% in the slice and 2.25% at the top.
     - Sign-off IR check at both levels, which has not been run. The
       router's estimates (runs ``slice_place`` and ``top_place_standin``)
       stay within the shares.
   * - DR-17
     - The notch is 39% of the bounding box, not a third.
     - M
     - The reason was corrected in the plan.
     - Specification, section 6.2. ``make top-check`` prints the notch
       share (38.9% in run ``top_place_standin``).
   * - DR-18
     - The fill stage's valid was cleared by the core reset, which ends at
       the 2nd edge after release, so the stage took the ports from the 3rd
       edge while the slice registers still loaded reset values at the 3rd
       and 4th. A beat taken at the 3rd edge was lost in the slice input
       register, so the port took a transfer while the logic behind it was
       in reset. The specification also had the stages clear together with
       the slice ``rst_n`` pins, which fall at once while the stage clears
       at the next edge.
     - S
     - The valid is cleared synchronously from the same back end's
       ``slice_rst_n``. The stage takes the ports from the 4th edge, and
       that beat reaches the slice at the 5th, its first edge out of reset.
       The assertions ``a_fill_passed`` and ``a_fill_dropped`` follow the
       slice's ``rst_n``. Specification, sections 5.1 and 8.2, and the
       interface definition, section 4.3.
     - Bench run ``reset_core``, which offers a beat on every back end at
       each edge from the one before ``rst_n`` falls to the 5th after it
       rises and checks the returned credits, with the two assertions at
       every edge. The assertions failed on the core-reset valid, and the
       credit count and ``a_fill_passed`` on a valid released one edge late.
   * - DR-19
     - The fill table counted the credit loop from the back end's launch,
       while the hit table counts from the edge that takes a transfer. A
       bench built on "six cycles after the beat" would fail correct RTL,
       where the credit is counted at T+5 from the edge T that takes the
       beat.
     - M
     - Figures at the ports, from the edge T: credit high in the cycle after
       T+4, counted at T+5, the next beat taken at T+6. Interface
       definition, sections 4.2 and 5, the specification, section 5.1, and
       the integration notes.
     - Bench run ``workload``, whose long fills measure the loop from a beat
       sent with all eight credits to the edge that counts its credit (six
       edges from the launch, five from the taking edge).
   * - DR-20
     - When a fill ends, as seen at the ports, was not defined, and the fill
       stage moved it by one edge.
     - M
     - Rule added: a READ accepted at or after the edge that takes the last
       or error beat sees the fill ended, one accepted the edge before is a
       late hit. Interface definition, sections 3.5 and 5, and the
       specification, section 5.1.
     - Measured on the current RTL by a probe of run ``collisions`` with
       the read at two sets of offsets (Fill stage release and fill-link
       edges, run record, section 3): accepted at the last beat's edge, a
       good fill hits and an error fill misses, and accepted one edge
       earlier both are late. No run checks the boundary itself, which
       stays open. Runs ``collisions`` and ``fill_timeout`` pass.
   * - DR-21
     - The slice's 525 ps fill budget is referenced to its clock pin, but
       the stage launches with the top's registers, one slice register mean
       later, and the plan gave the stage and its wire the whole 525 ps.
     - M
     - Reference edges stated for each budget, and the case does not hold.
       The slice's functional constraints reference every back-end budget, ``fl_*`` included, to
       the slice register nearest the mean register arrival, and the top's
       tree clocks each stage within some 30 ps of its slice's register mean
       (545.2 to 560.6 ps at SS in release 1.1), so the stage and its wire
       have the 525 ps less the stage's lateness behind that mean.
       Specification, section 6.2, the integration notes and the hand-off
       tables.
     - ``make slice-ports`` on release 1.1: every placement meets its
       ``fl_*`` budgets at SS and FF on the router's extraction.
   * - DR-22
     - No delay figure was given for the ``be7_`` crossing, about 149 um of
       unrepeated M7 over ``u_slice6``, which also carries ``be7_``'s
       ``ra_*``, ``ra_ready``, ``fl_credit`` and ``link_up`` under the old
       100 ps allowance.
     - M
     - Not fixed. The crossing and its 52 wires are stated, and the delay
       needs the top's layout. Specification, section 6.2.
     - None yet.
   * - DR-23
     - Hold from the ports to the stages and from the stages to the slice
       input registers was not planned.
     - M
     - Reference edges of both hold checks stated. The margins need the
       top's layout. Specification, section 6.2.
     - None yet.
   * - DR-24
     - The top's clock tree reaches the far stages, ``be7_``'s about 670 um
       from the inner corner, with no planned insertion figure.
     - M
     - Not fixed. The stages are held to the top tree's target, and the
       branch figure needs the top's layout. Specification, section 7.2.
     - None yet.
   * - DR-25
     - Hold of the top's scan shift paths between distant stage groups was
       not planned.
     - M
     - Not fixed. Stated as open in the specification, section 7.4, until
       the top is laid out with the stages.
     - None yet.
   * - DR-26
     - No test covered a beat in the stage at the first edge after ``rst_n``
       falls, beats offered at the 3rd and 4th edges after release, or the
       fill link at one beat a cycle with SRAM waits. The sizing run's
       "three figures of section 5" had become ambiguous, and the interface
       definition had every core register cleared within three edges where
       the specification gives two.
     - L
     - The reset cases are in run ``reset_core`` (DR-18). The sizing run
       names its figures, and the interface definition, section 7.1, says
       two edges. No run drives the fill link at one beat a cycle while
       fill writes wait for reads of their SRAM.
     - Bench run ``reset_core`` for the reset cases. The case with SRAM
       waits has none yet.

2 Second review
===============

The cases of the second review are listed in the following table, each with
its outcome and the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Id
     - Case
     - Outcome
     - Shown by
   * - SR-1
     - A fill arrives after its slot timed out. If the slot had been freed
       and given to another sector, the late fill, which names only the
       slot, would be written into that sector, because the 48-bit request
       has no room for a longer tag.
     - Fixed. A timed-out slot stays pending and stale, and cannot be a
       victim, until its last or error beat or a core reset. The rule was
       set in the interface definition, section 4.4, before the slice RTL.
     - Bench run ``fill_timeout``, whose late fills land in their stale
       slots and are never returned. Murphi slot-protocol model, finding
       4.4.
   * - SR-2
     - A read-ahead that reads the back end before a host write is visible
       buffers the old data, and an invalidate sent too early leaves that
       data to hit later.
     - Fixed. The host-interface block sends the invalidate after the write
       is visible to back-end reads and before it reports completion
       (interface definition, section 3.4), and the invalidate marks a
       pending slot stale, so its fill is never returned.
     - Bench runs ``collisions`` (a pending slot invalidated before its fill
       arrives) and ``edges`` (read and invalidate of one sector in both
       orders). The host's ordering itself lies outside the block.
   * - SR-3
     - A 64-bit miss forward cannot hold a 48-bit LBA, a run length and a
       tag wide enough for the host's commands.
     - Fixed. ``mf_`` carries a 48-bit LBA, a 13-bit tag and a 3-bit count
       minus one, runs longer than eight sectors are split, and ``hc_tag``
       is 13 bits.
     - Every bench run checks each ``mf_`` transfer against its command.
       Bench run ``edges`` forwards a read of 4,096 sectors.
   * - SR-4
     - A core reset discards the host reads that were accepted, and the
       host is not told.
     - Fixed. ``hc_link_up`` is low while the core is in reset, and the
       host reissues every read that had not completed (interface
       definition, section 3.7).
     - Bench run ``reset_core``, which checks ``hc_link_up`` in and after
       each reset.
   * - SR-5
     - A reset of the fabric domain alone, in the middle of a register
       write, could hand cleared data to the core and corrupt a
       configuration register.
     - Fixed. The crossing's data registers are not reset and change only
       when a request starts, and both edges of each domain's reset are
       synchronized into the other.
     - Bench runs ``reset_sweep`` (each reset at each ``clk`` cycle of a
       core-register write) and ``reset_fabric``.

3 Review of the return unit's output stages
===========================================

The release 1.1 sign-off run missed setup on ``mf_ready`` into the ``mf_``
output registers and on ``hd_ready`` into a link stage's credit register,
because both ready inputs passed several gates before a register. The plan
was changed so that a spare register stands in front of each output stage
and each ready input is only the select of the last multiplexer in front of
the stage's registers (specification, section 4). The review received the
statement of work and the changed text of the specification, sections 4 and
5, and of the interface definition, sections 1, 2, 5 and 7.2, with a note of
what changed and why. It read nothing else and worked the cases by hand
from next-state rules that it derived from the text. The excerpt that it
received cut the two latency tables after edge 5, which the documents
themselves do not.

The findings are listed in the following table, with the severities of
section 1 and N for a case that was worked and holds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 30

   * - Id
     - Case
     - Sev
     - Outcome
     - Shown by
   * - RV-1
     - If synthesis turned the hold multiplexers of the output registers
       into a clock gate, the ready inputs would end at the gate's enable,
       which is timed against an earlier clock, and the fix would not hold.
     - S
     - Fixed in the plan. The registers take no clock gate (synthesis infers
       none in this project), and the multiplexers are kept as a module of
       their own, because flat synthesis split one bit of ``hd_`` into two
       cells.
     - The project's ready-stage check on the routed netlist (one cell
       between the pin's tree and 161 and 67 registers, no other load), and
       the sign-off command's slack item.
   * - RV-2
     - Read literally, "writes the spare register" also set the spare's
       valid, which would send a beat twice.
     - M
     - Fixed in the text. Every taken word is written into the spare's
       data, and the spare becomes full only when the output holds a word,
       ready is low and the merge takes another.
     - Every bench run checks each sector on ``hd_`` and each run on
       ``mf_`` against its command, under random ready.
   * - RV-3
     - "The output stays valid every cycle once ready rises" cannot hold
       after the last beat or when the buffers run dry.
     - L
     - Fixed in the text. A word in the spare goes out at the edge after
       the transfer that ends the stall.
     - Bench run ``workload``, stall patterns on ``hd_`` and ``mf_`` (low
       for one, two, seven and twelve cycles at beats 0, 8, 15, 20 and 31,
       and toggling): the valid must be high at the edge after each stall
       that leaves words behind, and runs of one source leave in order. A
       spare that drains only into an empty output fails it.
   * - RV-4
     - A core reset with both spares full could hand a word of a command
       from before the reset to the host.
     - M
     - Holds in the design. The output gates drop the valids from the
       moment ``rst_n`` falls, and the core reset empties both spares with
       the output registers. The text now says so.
     - Bench run ``reset_core``: a core reset with ``hd_`` and ``mf_``
       held for 20 cycles and both spares full, no transfer in the 60 edges
       after it, and a first hit 10 cycles after its command. A spare valid
       that the reset does not clear fails it at the pins.
   * - RV-5
     - A transfer in the cycle before a core reset might never be counted.
     - M
     - Holds. A core reset clears the statistics counters (specification,
       section 8), so no count crosses a reset.
     - Bench run ``reset_core`` reads the counters after each reset.
   * - RV-6
     - The chain lengths in the interface definition predate the fill
       stages and the spare register.
     - L
     - Fixed. The figures now come from the placed layout of the closure
       run.
     - The floorplan check of the top (chains under 1,200 flops).
   * - RV-7
     - The latency tables stop at edge 5.
     - M
     - Not a finding of the documents. Both tables run to edge 10, and the
       spare register is bypassed on an idle block, so the figure stays 10.
     - Bench figure ``bench_hit_latency_cycles`` = 10 on every slice.
   * - RV-8
     - The return path's credit loop is not given, and hits in one slice
       need it within eight cycles.
     - M
     - Open in the text. The bench measures it instead.
     - Bench figure ``bench_hit_beats_per_cycle`` = 1.0 in ``workload``,
       whose hits stay in one slice for a stripe unit at a time.
   * - RV-9
     - A gap between sectors would give 32/33 beats a cycle.
     - M
     - Holds. The merge takes the next sector's first beat in the cycle
       after the last beat of the previous one.
     - Bench figure ``bench_hit_beats_per_cycle`` = 1.0.
   * - RV-10
     - Beats and miss records share each slice's return buffer, so a miss
       record behind a beat waits for ``hd_ready`` and the other way round.
     - M
     - Accepted, as before the change. A slice sends a miss record only
       between sectors (interface definition, section 8.2).
     - Bench runs ``queued_reads`` and ``slow_fill``.
   * - RV-11
     - The order of sectors and runs of one command is not stated.
     - M
     - Stated already. Sectors and runs may leave in any order, and the
       beats of one sector leave in order (interface definition, sections 3.2
       and 8.2).
     - Every bench run's scoreboard.
   * - RV-12 to RV-20
     - Valid/ready under every ready pattern, a sector stalled in
       progress, throughput, credits while ready is low, fairness of both
       merges, the timing reason, the unchanged ``mf_`` function, widths
       and reset of the outputs.
     - N
     - Hold. The ``mf_`` stage is proved equal to that of release 1.1.
     - ``make equiv-unit`` (exit 0 on the new ``mf_`` stage, exit 1 on the
       return unit with the ``hd_`` spare, whose function differs), and the
       bench.

4 Review of the read queue, the forwarder and STREAM_INFO
==========================================================

READs of up to 8 sectors that miss were accepted at 0.29 commands a cycle
when all fell in one slice and at 0.53 at random addresses, because the
intake spent eight of a slice's sixteen read-queue credits on every read.
READ_FUA commands and READs that reach 2^45 were accepted at one every two
cycles, because the forwarder stayed busy for the cycle after its last run,
and ``STREAM_INFO`` showed a window for entries that are not valid. The plan
was changed so that a read-queue entry holds one read, the intake spends one
of a slice's eight credits a read, the forwarder is free in the cycle that
its last run is taken, and ``STREAM_INFO`` reads 0 for an entry that is not
valid (specification, sections 1, 2.4, 4, 5 and 8.4, and interface
definition, sections 5, 6.2 and 8.1). The review received the statement of
work and the changed sections of both documents, with a note of what changed
and why, read nothing else, and worked the cases edge by edge from
next-state rules that it derived from the text.

The findings are listed in the following table, with the severities of
section 1 and N for a case that was worked and holds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 30

   * - Id
     - Case
     - Sev
     - Outcome
     - Shown by
   * - RQ-1
     - Read literally, a forwarded sector lowered its slot's reads a
       second time, after the fill error or time-out had cleared them. A
       slot could then keep a wrapped count and never be a victim again, or
       a queued read could lose its count and its slot be reused under it.
     - S
     - Holds in the design, fixed in the text. Only the SRAM's take of a
       sector's last beat lowers the reads, and a forwarded sector lowers
       nothing (specification, section 2.4).
     - Bench runs ``fill_timeout`` (time-outs under parked reads) and
       ``collisions`` (a fill error on the last beat at every entry, and a
       good fill behind it). No assertion checks that the count never falls
       below 0.
   * - RQ-2
     - While ``mf_ready`` is low, a miss record at the head of a slice's
       return buffer holds the beats of later hits behind it.
     - M
     - Accepted, as RV-10. A slice sends a miss record only between
       sectors, and the return buffer is shared by design.
     - Bench runs ``queued_reads`` and ``slow_fill``.
   * - RQ-3
     - A READ accepted at the edge that takes a fill's last beat finds the
       slot pending when the last write waits for reads of its SRAM.
     - M
     - Fixed in the text. The interface definition, section 5, gives the
       edge with its condition, and the collision table and the
       specification, section 5.1, refer to it.
     - Bench run ``collisions``.
   * - RQ-4
     - "Has no entry waiting" was not defined. If an entry holding only
       parked sectors stopped the bypass, a hit on an idle block would take
       11 cycles.
     - L
     - Fixed in the text. Only a ready or forwarded sector stops the bypass
       (specification, section 2.4), as the design does.
     - Bench figure ``bench_hit_latency_cycles`` = 10 in every slice.
   * - RQ-5
     - The text did not say that the engine keeps its own copy of the
       sector in service, so an entry freed at the take could be rewritten
       under the sector's later beats.
     - L
     - Holds in the design, fixed in the text (specification, section
       2.4).
     - Every bench run checks each beat on ``hd_`` against its tag and
       sector.
   * - RQ-6
     - The edge at which the engine takes a sector was not defined, so the
       timing of ``rs_credit`` could not be checked.
     - L
     - Fixed in the text. The engine takes a sector in the cycle in which
       it chooses it, and the entry's credit leaves the ``rs_credit``
       register at the second edge after.
     - No test checks the edge itself. Bench runs ``queued_reads`` and
       ``workload``, which hold reads for credits behind a stalled
       ``hd_``, pass.
   * - RQ-7
     - ``rs_credit`` keeps four bits for a count of 0 to 2, and a slot's
       reads keep five bits for a count that can no longer pass 10.
     - L
     - Accepted for this change. ``rs_credit`` keeps its four pins so that
       the slice's pins and hand-off budgets stay, and its two upper bits
       are 0 (interface definition, section 8.1). Narrowing the reads
       count is left to the next change of the slice.
     - None.
   * - RQ-8
     - "Clears the read-queue credits" at a core reset read literally
       leaves the intake with none.
     - L
     - Fixed in the text. A core reset sets each slice's credits to eight
       (specification, section 8.4).
     - Bench runs ``reset_core``, ``reset_both`` and ``reset_sweep``.
   * - RQ-9
     - The credit check was stated per READ, so a READ of two issue groups
       could send a second read to a slice with no credit left.
     - L
     - Fixed in the text. Each issue group checks and spends a credit in
       every slice that it covers (specification, section 5), as the
       design does.
     - Bench runs ``workload`` and ``random``.
   * - RQ-10
     - The slot count differs from the statement of work's 48 slots and 48
       SRAMs.
     - L
     - Not part of this change. The slot count and its reason are given in
       the specification, section 1.1.
     - None.
   * - RQ-11
     - Credit loop, overflow and lost credits: a credit spent at edge 1 is
       spent again at edge 8, so reads that miss issue at one a cycle in one
       slice with a credit spare; the queue cannot overflow; every read
       returns exactly one credit; hits that fill the queue keep ``hd_`` at
       one beat a cycle; late hits with a fill completion, error or time-out
       in their result cycle; the bypass and the 10-cycle hit latency;
       ``SLOTS`` = 8 and 64.
     - N
     - Hold.
     - Bench runs at ``SLOTS`` 64, 32 and 8, figure
       ``bench_commands_per_cycle`` (the lowest of five miss cases) = 1.0
       and ``bench_hit_beats_per_cycle`` = 1.0; the Murphi model of the
       lookup pipeline.
   * - RQ-12
     - The forwarder with ``mf_ready`` high and low, the output stage's
       spare register, the miss-descriptor loop, a core reset in mid-traffic
       and ``STREAM_INFO`` after it.
     - N
     - Hold.
     - Bench runs ``workload`` (READ_FUA and READs at or above 2^45 at one
       command a cycle, ``STREAM_INFO`` after power-up) and ``reset_core``
       (``STREAM_INFO`` of every entry after a core reset).

5 Review of the forwarder's queue
=================================

Mixes of READs that miss with READ_FUA commands or READs that reach 2^45
were accepted at 0.73 to 0.90 commands a cycle. A forwarded command's run
met the runs of earlier READs at the round-robin ``mf_`` merge, the single
forwarder stayed busy until its run was taken, and the in-order intake
queue stopped behind it. The plan was changed so that a queue of eight whole
commands waits behind the forwarder and the intake starts a forwarded
command while the queue has room (specification, sections 1.2, 4 and 8.4,
and interface definition, sections 2 and 5). The review received the
statement of work, both documents and a note of what changed and why, read
nothing else, and worked the cases edge by edge in a cycle model built from
the rules in the text.

The findings are listed in the following table, with the severities of
section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 30

   * - Id
     - Case
     - Sev
     - Outcome
     - Shown by
   * - FQ-1
     - Six READ misses, then one-sector READ_FUA every cycle. Eight
       forwarded commands are held at once, so the queue is full if the
       command being sent counts as one of the eight, and the claim that
       it never fills was unclear.
     - L
     - Fixed in the text. The queue of eight waits behind the command
       being sent, and the bound of seven waiting commands is derived
       (specification, section 4).
     - Bench command-rate cases at 1.0000. No assertion checks the count
       of waiting commands.
   * - FQ-2
     - READ misses every cycle hold eight miss descriptors, which keeps one
       a cycle only if a descriptor freed at an edge can be reserved soon
       enough. The text gives no stages after the lookup result.
     - L
     - Accepted. The descriptor loop is unchanged and the text leaves its
       stages to the design.
     - Bench case of 4 KiB misses in consecutive stripe units, 1.0000 at
       ``SLOTS`` 64, 32 and 8.
   * - FQ-3
     - Eight READ misses on consecutive stripe units, then eight one-sector
       READ_FUA, repeated, with both readies high.
     - N
     - Holds. At most seven runs request at the merge.
     - Bench command-rate case of that pattern, 1.0000.
   * - FQ-4
     - Random mixes of 4 KiB READ misses with forwarded commands of one to
       eight sectors, below and at or above 2^45.
     - N
     - Holds.
     - Bench command-rate cases of both mixes, 1.0000.
   * - FQ-5
     - "One cycle per run" for a long forwarded command holds only while no
       other source requests, and the text did not say that the intake
       stops once eight commands wait.
     - L
     - Fixed in the text (interface definition, section 5).
     - Bench run ``edges`` (a 4,096-sector forward). No run holds nine
       forwarded commands behind a long one.
   * - FQ-6
     - A long forwarded command and READ misses: does a source wait behind
       another's long queue at the merge?
     - N
     - Holds. Round robin grants every requesting source within ten takes.
     - Bench run ``edges``.
   * - FQ-7
     - ``mf_ready`` low for 200 cycles in a mixed stream, then high.
     - N
     - Holds. The intake stops, no run is lost or repeated, and the rate
       returns once ``mf_ready`` rises.
     - Bench run ``random`` (``mf_ready`` high 75% of cycles), which checks
       every run on ``mf_``.
   * - FQ-8
     - Parked reads forwarded from the slices take turns at the merge, and
       the rate then falls below one command a cycle.
     - L
     - Fixed in the text. The rate is stated for ``mf_ready`` high with no
       parked read forwarded (interface definition, section 5).
     - Bench runs ``fill_timeout`` and ``random``, every run checked.
   * - FQ-9
     - A core reset with forwarded commands queued: section 8.4 did not name
       the queue.
     - L
     - Fixed in the text (specification, section 8.4).
     - Bench run ``reset_core``. No case resets with the queue full.
   * - FQ-10
     - Order of runs on ``mf_`` between forwarded commands and READs.
     - N
     - Holds. No order across commands is promised, and forwarded commands
       touch no slot or stream entry.
     - Bench runs ``collisions`` and ``random``.
   * - FQ-11
     - No bench run measured a mix of READ misses and forwarded commands.
     - M
     - Fixed. The command-rate figure takes three mixed cases besides the
       five single kinds, and stays the lowest of them.
     - Bench runs ``workload`` and ``sizing``. The three mixed cases gave
       0.7337, 0.9051 and 0.9018 on the design before the change.
   * - FQ-12
     - The flop counts in specification section 1.2 and interface
       definition section 2 were out of date and disagreed for the slice.
     - L
     - Fixed in the text from the clock stage of run ``top_rate9``.
     - Scan shift of every chain (``make scan``).
   * - FQ-13
     - A forwarded command started in the cycle in which the previous one's
       last run is taken, with the queue empty, must go straight to the
       forwarder to be requested one edge later.
     - L
     - Fixed in the text (specification, section 4), as the design does.
     - Bench command-rate case of READ_FUA of up to 8 sectors, 1.0000.
   * - FQ-14
     - Hit latency, ``SLOTS`` 8 to 64 and the ``mf_`` port width.
     - N
     - Hold. The queue is off the hit path.
     - Bench figure ``hit_latency_cycles`` = 10, run ``sizing`` at
       ``SLOTS`` 8, 32 and 64.
