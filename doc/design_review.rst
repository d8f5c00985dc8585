.. ===========================================================================
.. design_review.rst: faults found in the architecture and their fixes
.. ===========================================================================

========================
Flense-PBC design review
========================

The architecture of Flense-PBC was reviewed before design work by engineers
who had no part in it and were given only the requirements and the
architecture. They worked concrete cases through it, recomputed its budgets and
reported only the faults that they could show, each with its failing case. The
architecture was then changed as stated below. Rows R14 to R19 come from a
review of the changed architecture. Rows R20 to R22 are faults that the first
full pass through the design showed, and the architecture was changed for them
in the same way. Rows R23 to R26 come from an independent review of those
three changes, given the requirements and the changes alone. Row R27 is a
fault that layout showed after the first release. Section 2 gives the change
of release 1.2 and the faults found in its plan, rows E1 to E4, section 3
the faults found in the plan of release 2.0, rows G1 to G10, and section 4
those found in the plan of release 2.1, rows H1 to H3.

1. Findings
===========

Each finding is listed below with the run that covers it. Testbench runs are
named by their plusargs, the Murphi models run under ``make model``, and the
flow and sign-off runs are recorded with the other runs.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Releases went through the read-request port and each took a response.
       At 0.49 packets per cycle with a read offered every cycle, either the
       512 IDs ran out after about 1,000 cycles or reads fell to half a line
       per cycle.
     - serious
     - Releases have their own channel (``rd_rel_valid``, ``rd_rel_ready``,
       ``rd_rel_id[8:0]``) with no response.
     - ``+test=workload``, which prints both ingress and read figures.
   * - R2
     - Stash writes and invalidates shared one write bus. Packets with two
       stashed header lines fill every bus cycle with stash writes, so
       invalidates starved and ingress fell to half a line per cycle.
     - serious
     - Stash data and tag go on a shared bus with a valid per bank, and each
       bank has its own narrow invalidate port. An invalidate shares a cycle
       with a stash write to another way.
     - ``+test=protocols`` (two-line headers back to back with releases at
       line rate).
   * - R3
     - A read taken just after a release still hit, since the invalidate
       reached the tag about six cycles later. A read that matched its tag
       and then waited behind stash writes could return a reused way's new
       line.
     - serious
     - A stash write or invalidate of the set and way that a waiting read
       has matched turns the read into a miss (R17). An ID, and with it its
       tag entries, is reused only after its invalidates have been issued.
       Reads after a release follow the rule of R18.
     - ``model/murphi/pbc_lifecycle.m``, ``model/murphi/pbc_bank_pipe.m``,
       ``+test=races``.
   * - R4
     - Capture on slot 0 came 0.8 ns after the top's last shift edge, so paths
       launched by the top had 800 ps in silicon while the capture
       constraints timed 4 ns.
     - serious
     - Capture pulses every group on slot 4, at least 4.0 ns after each
       group's last shift edge.
     - ``+test=shift``, sign-off capture mode, shift simulation through every
       chain on the netlists.
   * - R5
     - Root clock gates enabled by a constant pass no edge in the timer, so
       every register was untimed in the flow and CI failed on unconstrained
       endpoints.
     - serious
     - Each root gate's enable comes from a controller register (1 while
       ``test_mode`` is low) and its test enable is tied low. The flow's
       constraints leave ``test_mode`` and ``scan_en`` free.
     - CI flow run through global placement with no unconstrained endpoint,
       and ``signoff run --early``.
   * - R6
     - Counted from the stage tables, the top had 7,200 to 7,800 flops against
       about 3,450 per bank, so its slot clocked 34 to 36% of all flops,
       over the 30% limit.
     - serious
     - About 3,500 flops per bank and at most 5,500 for the top. Line data
       does not travel with the splitter's stages, and holds use clock-gate
       enables instead of extra skid registers.
     - Flow run: flop count per group at first synthesis, and the slot-share
       script on the final netlists.
   * - R7
     - Per-bank credits equal to a queue of 1 to 3 entries gave a credit loop
       of 7 to 8 cycles, so reads spread over four banks reached only 0.59 to
       0.84 lines per cycle.
     - serious
     - The bank's read stages hold while its queue is full, its request port
       has a registered ready with a two-entry skid, and dispatch follows
       that ready.
     - ``+test=workload`` (read figure), ``+test=backpressure`` with
       ``rd_rsp_ready`` held low.
   * - R8
     - Sign-off holds registers on port paths within 42 ps (5% of 833 ps) of
       their mean arrival, but only 100 ps of skew was planned and the top's
       port registers lie at opposite ends of the die.
     - serious
     - Port registers hang from taps of one balanced trunk, and bank boundary
       registers from balanced branches of the bank's tree.
     - Flow run: clock tree at SS and FF, sign-off clocks check at both
       levels, and the insertion and skew script.
   * - R9
     - A ring pointer into buffer memory could reach a packet still in
       flight. A new packet got the held packet's addresses, its header line
       was stashed in a second way with the same tag, and a read matched two
       ways.
     - serious
     - Buffer memory is 512 fixed slots of 256 lines, one per packet ID,
       reused only after release and invalidation.
     - ``+test=capacity`` (one packet held while thousands pass, then read).
   * - R10
     - The descriptor could leave once the stash writes landed while tail
       lines waited behind ``tail_ready``, so a core could read stale buffer
       memory.
     - serious
     - The descriptor leaves only after the last tail line has been taken on
       the tail port as well.
     - ``+test=backpressure`` (``tail_ready`` held low across a packet's end).
   * - R11
     - The read chained a tag macro read, the compare and the data macro
       address in one cycle, which left about 130 ps on typical-only SRAM
       views derated by 10%.
     - minor
     - The hit way is registered. The read takes 10 cycles of the 13
       allowed.
     - Flow run: placement timing at SS, and ``+test=idle`` for the latency.
   * - R12
     - With the scan enable free in shift, functional paths between groups
       were timed at 800 ps (g4 to g0).
     - minor
     - The group scan enable is held at 1 in shift and left free in capture,
       where all groups are in phase.
     - Sign-off shift and capture modes.
   * - R13
     - Descriptor fields with a 28-bit ring offset needed 69 bits.
     - minor
     - Slot addressing removes the address from the descriptor, and the core
       derives it from the ID.
     - ``+test=protocols``, which checks every descriptor field against the
       reference model.
   * - R14
     - An invalidate and a stash write could need the same tag macro in one
       cycle, and neither could wait.
     - serious
     - Both take the same fixed latency from the allocator to the tag macro.
       The allocator holds an invalidate for one cycle when a stash write to
       the same bank and way leaves in that cycle.
     - ``model/murphi/pbc_bank_pipe.m``, ``+test=races``.
   * - R15
     - A reset left valid tags in the SRAMs, so a reused address could hit
       stale data.
     - serious
     - After each core reset every bank writes all its tag entries invalid in
       64 cycles, ways and banks in parallel, and the ports stay not ready
       until this is done.
     - ``+test=resets`` (a line stashed before a reset is read after it).
   * - R16
     - Bank 0 got an extra clock edge before capture and lost one after it,
       because the tester's change of ``scan_en`` came too late for group 0's
       ring register.
     - serious
     - The tester changes ``scan_en`` during the frame before the one it
       selects. ``pbc_stagger`` samples it at the frame's last edge, finishes
       the frame, stops the gates and only then changes the groups' scan
       enable. R24 narrows the tester's window.
     - ``+test=shift``, sign-off capture mode, shift simulation through every
       chain on the netlists.
   * - R17
     - A read held after its tag compare could return another packet's
       header.
     - serious
     - Every stash write and invalidate is compared with the set and way of
       each read between its tag read and its data read, held reads
       included. A match turns the read into a miss.
     - ``model/murphi/pbc_bank_pipe.m``, ``+test=races`` (a read held after
       its compare while a ``BASE`` change puts a new line in its way).
   * - R18
     - A release could overtake an earlier read, which then returned the next
       packet with that ID.
     - serious
     - The interface states that a core releases a packet only after
       receiving all its read responses, and that a later read may return
       the line of the next packet with that ID.
     - ``model/murphi/pbc_lifecycle.m``, ``+test=races``.
   * - R19
     - The top needed more flops than the 30% stagger share allows.
     - serious
     - The slot base is aligned to 2^17 lines and the way is ``{ID bit 8,
       line bit 0}``, unique under the bytewise fold, which removes the 1,024
       way-occupancy bits. The tail skid is replaced by a clock-gated hold.
       The recount stands in the run records.
     - Flow run: flop count per group at first synthesis, the slot-share
       script, and ``+test=capacity`` with all 512 IDs live.
   * - R20
     - A release of an ID whose descriptor had not been taken waited at the
       head of the release queue. A stray or doubled release of a reused ID
       thus freed the next packet with that ID the moment its descriptor was
       taken, and four stray releases filled the queue and stopped the
       channel for every core.
     - serious
     - A release is acted on only if its ID is held, which means that its
       descriptor has been taken and no release of it has been acted on
       since. Every other release is dropped when it reaches the head and
       counted in ``REL_DROP``. The head waits only for the line map read
       and a full capture stage, never on an ID's state.
     - ``+test=release``, ``model/murphi/pbc_lifecycle.m`` with stray
       releases, also with a core that holds one packet.
   * - R21
     - The shift power figure took every macro as idle in shift (0.1 mW),
       but the chip enables come from logic that the shifting registers feed,
       so the macros read and wrote at the group clock edges of every shift
       frame.
     - serious
     - Each SRAM wrapper takes its group's scan enable and holds the macro's
       chip enable low while it is high. The scan enable is low at the
       capture edge, so capture reads and writes the macros as in function.
     - ``+test=shift``, and the shift workload's power and IR drop at
       sign-off.
   * - R22
     - The stagger controller's registers sat at the clock root beside the
       ``clk`` pin (34 ps at SS), while every other register of ``clk``
       arrives at 470 to 611 ps, so the 100 ps skew target could not hold
       (536.9 ps in the whole sign-off of both levels, run 010).
     - serious
     - The root buffer also drives a branch for the controller, a trunk of
       the banks' cell, length and steps on a lane of its own and a chain of
       15 buffers beside the registers, so the controller's registers arrive
       among the leaves. The gate enables keep one reference period less the insertion
       delay for setup, and the group scan enable launches from a clock
       balanced with the leaves.
     - The stagger bench and flat timing of both levels.
   * - R23
     - With the controller balanced with the leaves, a group scan enable
       launched on the falling edge after a capture frame's last edge gets
       400 ps before group 0's first shift edge. Bank 0's own scan enable
       tree takes about 360 ps of that, and the top's path and the
       register's clock-to-output the rest and more, so bank 0 would capture
       twice (about -500 ps at SS).
     - serious
     - The group scan enable register is loaded on the rising edge at the
       frame's last edge, whose own pulses still take the old value, and has
       one reference period (800 ps) to reach every group. The bank gets
       600 ps of it and the top 200 ps.
     - Capture mode at sign-off (``group_scan_en_q`` to ``u_bank0/scan_en``),
       the stagger bench's settling check and its falling-edge bad copy.
   * - R24
     - The tester could change ``scan_en`` up to 400 ps after any edge at the
       pin, also after a frame's last edge. The controller now samples it
       about one insertion delay (250 to 600 ps) behind the pin, so a change
       100 ps after the frame's last edge could be taken by that edge, and
       the frame kind would move by one frame depending on the corner.
     - serious
     - The tester changes ``scan_en`` only between the first edge and 400 ps
       after the fourth edge of the frame before the one it selects, against
       the ``clk`` pin. The capture constraints time the port from the pin
       with 800 to 3,600 ps and a multicycle of five edges, which the
       stagger bench's frame-kind check supports.
     - The stagger bench at controller delays of 250, 450 and 600 ps, and
       its early-tester bad copy.
   * - R25
     - The datasheet, the specification and the reference model still
       described the waiting release, and the outcome of a release accepted
       just before its descriptor's take was not stated.
     - minor
     - Both documents and the model now give the drop, and a release
       accepted up to two cycles before its descriptor's take is stated to
       be acted on.
     - ``+test=release``.
   * - R26
     - The scan enable tree script stopped on any sink that takes the enable
       inverted, and the memory wrappers' ``ce && !scan_en`` is such a sink
       at the top, so the top's flow would stop after the clock tree.
     - minor
     - Sinks that take the enable inverted stay on the register's QN, and the
       script names their count.
     - The top's flow (4 sinks on QN).
   * - R27
     - The in-flight count added the take, which comes late from the
       ingress's handshake with the tail buffer (``tail_ready``, 375 ps after
       the clock), through a chain of six full adders. Setup at SS then
       depended on whether the layout tool's repair rebuilt that chain: it
       met by 91 ps where it did, and missed by 38 to 57 ps in three layouts
       where it did not.
     - minor
     - Both counts, with and without the take, are formed ahead of it, and
       the take only selects one.
     - The testbench, the equivalence check of the top's netlists and the
       top's sign-off (run 014).

2. Release 1.2
==============

Release 1.2 makes the four status counters clear on read, as an ECO on the
routed top of release 1.1 (the Flense-PBC specification, section 15). The plan
of the change was reviewed before work on it, and the faults found are rows E1
to E4. The bench cases are named by their plusargs (``+test=cfg`` and
``+test=resets`` with ``+case=NAME``), and ``make eco-bench-base`` ran each
new case on release 1.1's RTL, where every case whose behaviour differs must
fail. The ECO's targets and configuration stand in release 1.2's commit,
3aaf1d2; from release 2.0 the change is part of the RTL, and rows E1 to E3,
which concern the ECO stage, cover release 1.2 alone.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Change or failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Change: ``ERR_CORR``, ``ERR_UNCORR``, ``REL_DROP`` and ``TRUNC``
       saturate and clear only on ``rst_n``, so once one saturates software
       can no longer read a rate without resetting the core domain. Each now
       clears when the core domain takes a read of it; the read returns the
       count before the clear and the events of the clearing cycle are
       counted after it. Writes clear nothing, and ``PKT_COUNT`` still
       wraps.
     - change
     - A write crosses to the core domain with no register index, and each
       counter loads the events of the cycle in place of its saturating sum
       when the read being served names it. The interface datasheet,
       sections 2.7, 5 and 6.1, the reference model and the bench are
       patched in ``eco/``.
     - ``+test=cfg`` cases ``event_err_corr``, ``event_err_uncorr``,
       ``event_rel_drop``, ``event_trunc``, ``back_to_back``,
       ``other_counters``, ``saturation``, ``writes``, ``pkt_count`` and
       ``sustained``; ``make eco-bench-base``; the ECO's whole sign-off
       (run 016).
   * - E1
     - The ECO destroys the touched nets' wires and runs detailed routing on
       the whole top, which also moves neighbouring nets and clock wiring,
       among them leaf clock nets and the scan hop into
       ``u_cfg.status_read_q[6]``. Release 1.1 has +8.9 ps of hold at FF and
       6.5 ps of clock slew margin at SS, and the frozen clock tree item
       checks cells, places and sinks only, so a moved leaf wire would pass
       it unseen.
     - serious
     - Only the nets that the patch changes are routed. Every other net is
       held as special wiring, its own wires kept, while the router runs, and
       the stage stops on any violation. Every unchanged net's wiring,
       power included, is compared with release 1.1's; none moved, so no hold
       repair was needed. The nets-routed-again goal comes from the trial
       run.
     - ``make check-eco-wiring`` and its bad copy
       (``check-eco-wiring-negative``); clock slew and flat timing on the ECO
       layout (``make signoff-scripts``); the ECO's whole sign-off (run 016).
   * - E2
     - A frozen placement item fails on any removed start cell, while a
       patch that copies the changed cones and sweeps dead gates would
       remove the saturating adders.
     - minor
     - The patch only adds cells in front of existing D nets, and the
       saturating adders still feed the counters. Goals: cells removed 0,
       cells moved 0.
     - The ECO's ``frozen`` and ``goals`` items (run 016).
   * - E3
     - "A few dozen cells" undercounts: 64 counter bits each need a gate,
       plus four decodes and the write qualifier, about 80 cells, and a patch
       of that size needed repeated antenna repair elsewhere.
     - minor
     - The patch adds 103 cells: the 64 counter gates, the read decode, two
       counts of the banks' four error flags, an inverter for each of two
       single events, and the write qualifier of the index. The kit's
       technology LEF has no antenna rules, so antenna repair has nothing to
       act on, and sign-off's antenna item is not applicable at this level;
       no antenna check ran on the ECO nets.
     - The ECO's cells-added goal (103) and ``antenna`` item, not applicable
       (run 016).
   * - E4
     - ``rst_n`` one cycle after the core has taken a counter read: the
       configuration domain sees the short idle level about one time in four
       and returns the old count; otherwise the core serves the read again
       after initialisation and returns the count since the reset. The plan
       named only the ``cfg_rst_n`` outcome.
     - minor
     - The datasheet, section 5, gives both ``rst_n`` outcomes and the
       ``cfg_rst_n`` ones; the bench accepts either ``rst_n`` outcome and no
       other.
     - ``+test=resets`` cases ``cfg_reset_read``, ``core_reset_read`` and
       ``both_reset_read``, at each phase of a counter read and with an
       access in the first cycle after each reset.

3. Release 2.0
==============

Release 2.0 is a new layout of both levels for an 800 ps core clock, signed
off at two speed grades, 1.2 GHz and 1.25 GHz (the Flense-PBC specification,
section 16). The plan of the release was reviewed by one engineer who had no
part in it and was given the requirements, the whole plan and the sign-off
command's help. Two passes of the review ended after their first findings,
G1 and G2; a third pass, given those two, found G3 to G10. Each finding was
checked against the design, the locked testbench and the sign-off command's
notes, and the plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The 1.25 GHz configurations changed only the SDC. The testbench, its
       power workload and the period check take the period from the design
       file, so the workload ran at 833 ps, 4.1% off the SDC's 800 ps, and
       power and IR drop failed. The top also took each bank's power and
       verdict from the 833 ps bank run.
     - serious
     - Each grade has its own design files, with ``clk`` at 0.8 ns in the
       1.25 GHz ones, and the top's bank entry reads the bank run of its own
       grade. The locked testbench takes its period from ``+period_ns``.
     - ``signoff run --only design,bench`` of each grade in CI; the power
       and ``levels`` items of the 1.25 GHz top (run 019).
   * - G2
     - The locked pending row ``*`` names no check, so it could hide a
       failing testbench, and sign-off refuses a project that keeps both
       ``tb/pending`` and ``signoff/pending``.
     - minor
     - The project keeps one list, ``tb/pending``, narrowed from ``*`` item
       by item. The testbench must pass for the release.
     - ``signoff lock``; ``signoff run --release`` of all four
       configurations (run 019).
   * - G3
     - A hold stage that refuses any delay cell leaving less than a setup
       guard at 800 ps refuses fixes that the 1.2 GHz grade can afford, and
       leaves a hold miss at FF that fails both grades
       (``rd_req_addr[22]`` to ``u_read_dispatch.request_q[24]``: +20.0 ps
       at 833 ps and -13.3 ps at 800 ps in release 1.2).
     - serious
     - Hold is met in every case. Each fix takes the place and cell that
       cost least setup at SS, with the 833 ps setup as the floor; a fix
       that cuts the 800 ps setup below its guard still goes in and counts
       against the 1.25 GHz grade alone, with the path listed.
     - The FF hold items of both grades; the hold stage's list of fixes
       that cost 800 ps setup (run 018).
   * - G4
     - SLVT swaps chosen for setup at SS also speed the same cells at FF. A
       flop that starts a setup-critical path also drives its scan
       neighbour over a short wire padded only to the hold margin, so a
       swap makes the chain fail hold in shift. Hold cells near the setup
       guard would be swapped too, and hold was not checked again.
     - serious
     - The VT stage never swaps a hold repair cell, swaps a cell only where
       its FF hold slack stays above the margin in all three modes, and is
       followed by the hold check again.
     - FF hold per mode before and after the VT stage (run 018).
   * - G5
     - The testbench sees no internal register, and a mutant that survives
       in changed code cannot get a better test while the testbench is
       locked.
     - minor
     - The new RTL is proved equal to release 1.2's register by register
       wherever registers keep their names; duplicated or moved registers
       are listed with their covering testbench case; the grades carry
       goals on the idle latencies at the released values; a survivor in
       changed code is listed until the lock lifts.
     - ``make rtl-proof`` and its bad input; the latency goals of both
       grades; the mutant bars (run 019).
   * - G6
     - Every register within 30 um of a spare group needs about 30 groups
       at the top and 10 to 12 in a bank, about 240 and 90 cells, not 1% of
       each level.
     - minor
     - The grid sets the count per level, and a CI script reports the count
       and the largest distance from a register to its nearest group.
     - ``make check-spares`` in CI and on the final layouts, and its bad
       input.
   * - G7
     - Spare registers kept from every repair step are dont_touch, and a
       dont_touch register stops the tree builder.
     - minor
     - No spare registers are placed, so a metal-only change is
       combinational only (specification, section 16.5).
     - ``make check-spares``, which fails on any spare register.
   * - G8
     - The SRAM power estimates are at 1.2 GHz, so a 1.25 GHz IR run would
       carry 2.7 mW too little.
     - minor
     - Release 2.0's 1.25 GHz configurations scaled the estimates by
       833/800. Sign-off adds such an estimate to the power that the
       macro's kit view gives, and the 1.2 GHz runs count the views alone,
       so at 1.25 GHz the SRAM power was counted about twice: 67.7 mW of
       the top's 260.0 mW and 14.6 mW of a bank's 53.1 mW were the added
       estimates. Release 2.1 drops the entries at both levels, and both
       grades count the kit views alone (row H3).
     - The power and IR items of the 1.25 GHz runs (run 019 for release
       2.0, run 020 for release 2.1).
   * - G9
     - Synthesis merges equal registers, so a copy made to split a load can
       vanish, and each copied 512-bit stage adds about 530 flops to the
       top's slot.
     - minor
     - Duplicated registers are kept through synthesis, checked in the
       netlist and counted in the slot budget.
     - The scan report's slot shares; ``make rtl-proof``, which lists every
       register that only the new RTL has.
   * - G10
     - A configuration file named for a grade is not held to the locked
       limits.
     - minor
     - The grades are variants of each level's own configuration file,
       chosen by ``-D grade``.
     - The ``lock`` item of each 1.25 GHz run, with its limits item (CI).

4. Release 2.1
==============

Release 2.1 adds a read-only ``ID`` register as a metal-only ECO on release
2.0's final top (the Flense-PBC specification, section 17). Its plan was given
to two reviewers, who worked side by side with no part in it and had the
requirements, the whole plan and the sign-off command's help. Neither found
a serious fault, and both found H1. Each finding was checked against the
design and the sign-off command's notes, and the plan was changed as stated.
One further claim was checked and is not a fault: release 2.0's 1.2 GHz
configurations carry no ``macro_mw`` entry, so only its 1.25 GHz figures
counted the SRAM power twice.
H4 was found after the release, in the proofs of the surviving mutants.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - Software reads ``ID`` to tell which block it talks to, perhaps
       while ``rst_n`` is low or ``clk`` is stopped. The read crosses to the
       core domain with index 9, which in reset answers nothing, so
       ``cfg_ack`` stays low until the core domain has initialised. A
       datasheet that calls the value local promises a read that cannot
       complete, and a local answer would need a register that no spare
       group has.
     - minor
     - The datasheet says that an ``ID`` read completes only while ``clk``
       runs and ``rst_n`` is released, and that a read made in reset is
       acknowledged after initialisation with 0x0000_0201.
     - Testbench cases ``id_in_reset`` and ``id_after_reset``
       (``+test=resets``, patched bench), and ``make eco-bench-base``,
       where both fail on release 2.0.
   * - H2
     - A net that only gains a compare input, or only loses the pin that
       fed ``rdata_q[0]`` or ``rdata_q[9]``, may have a segment on M6 or
       M7 in release 2.0. Routing such a net again whole removes that
       segment, so the held layers change and the ``[frozen]`` layer item
       fails even where the new route stays on M1 to M5.
     - minor
     - The layers of each changed net are listed from release 2.0's DEF
       before the ECO. A net that only gains a pin keeps its
       wiring and gets a branch, and one that only loses a pin loses only
       the stub. A trial route lists every shape on V5 and up that it
       would remove or add, and the run record gives the reason before a
       held layer is freed.
     - The trial's list of held-layer shapes and the layer listing (run
       020); the ``frozen`` item of both ECO runs with the held layers;
       ``make check-eco-wiring``.
   * - H3
     - Dropping ``macro_mw`` in the top's configuration alone removes only
       the top's two 256x64 map macros from the double count. The 1.25 GHz
       top takes each bank's power from the 1.25 GHz bank run, whose
       configuration adds 16.1 mW of estimates a bank, so 64.6 mW stays
       counted twice.
     - minor
     - Both levels' 1.25 GHz configurations drop the entries, and the
       bank's 1.25 GHz configuration is run again on its unchanged layout.
     - The power and IR items of the 1.25 GHz bank and ECO runs (run 020).
   * - H4
     - The proofs that the top's survivor 6 and the bank's survivor 27
       change no port take the macros as returning what was written: the
       read lemma assumes check bits that fit words 1 to 7, and the tag
       chain an invalidated entry read back as written. ``INJECT`` flips
       only data bits 0 and 1 of word 0, so no test reaches the correction
       of words 1 to 7, of any check bit or of a double error outside word
       0, or a tag entry with bad parity. A defect there, from a later RTL
       change or ECO, would pass every check and return wrong data or
       error counts after soft errors.
     - serious
     - Under ``+mem_faults`` the macro models store keyed words with one or
       two bits inverted, and three cases of the cfg run place every
       single error and 40 double errors in each word of each bank, flip
       one bit of tag entries, and set the valid bit of invalid entries.
       The two proofs are dropped.
     - Cases ``memory_words``, ``memory_tags`` and ``memory_invalid``;
       ``make mem-fault-cases`` with its four defective copies; the
       mutant draws of run 022, which catch both survivors.
