.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings against the plan
.. ----------------------------------------------------------------------------

=======================
Design review findings
=======================

1 Findings
==========

The findings below came from a review of the plan against the block
implementation specification. Each gives the failing case, its severity, the
change made and the test or run that covers it. Runs are named
by the testbench's plusargs (``test=workload`` and so on), and layout runs by
their record in ``runs/``. The results of each are given in section 5.

=====  ===================================================  ========  ======================================  ==================================
ID     Failing case                                         Severity  Fix                                     Covered by
=====  ===================================================  ========  ======================================  ==================================
R1     With the 6-bit map index as the wakeup tag and a     high      Map indexed by 6-bit logical names,     ``test=workload``,
       tag freed only at writeback, a tag lives 12 to 14              wakeup and writeback on renamed tags,   ``FIGURE uops_per_cycle``
       cycles, so six per cycle needs 72 to 78 live tags              freed by the renaming rule
       and 64 give about 5 per cycle.
R2     A producer discarded by flush never writes back,     high      Flush empties every stage, clears       ``test=flush``
       so its tag is never reusable, and issue counts in              pending bits, counts and occupancy,
       flight make occupancy underflow.                               drops the counts in flight, and frees
                                                                      the discarded tags
R3     Group g in Q2 writes a count while group g+1 in Q1   high      Q1 compares every source against the    ``test=review``
       reads the old count, so g+1's reader goes to the               previous group's 12 sources and 6
       producer's cluster instead of its neighbor.                    destinations, Q2 adds those reads
R4     A threshold below six with an empty cluster holds    medium    Thresholds clamped to 6 to              ``test=regport``
       a group of six ready micro-ops for ever.                       ``WINDOW_ENTRIES``
R5     An exact hold at the end of Q2 fans out to 1,300     medium    Q2 precomputes can-take-n per cluster;  placed timing of loop 1,
       flops and 12 read ports; a hold decided a cycle                the hold gates only the commit; the     ``test=review``
       early stops all groups once one cluster reaches 21.            read and Q0/Q1 stall a cycle later
                                                                      behind a skid register
R6     Six groups that all follow one cluster send six a    high      Entries allocated when the top sends;   ``test=burst``,
       cycle against a crossbar of four, and a hold on                buffer depth derived in the             ``FIGURE burst_uops_per_cycle``
       micro-ops sent fires with 8 of 32 entries written.             specification, section 7.2
R7     With the crossbar fed only from the buffer the       low       Crossbar writes up to four straight     ``test=review`` latency assertion
       last of six ready micro-ops reaches select 7 cycles            from the input register
       after the queue read, leaving no slack.
R8     The payload SRAM address in the select cycle adds    medium    SRAM addressed from the registered      placed timing of loop 2,
       150 to 200 ps to loop 2.                                       grant, payload captured a cycle later   ``test=review``
R9     A scanned reset synchronizer clears the top in       high      Only the synchronizer is reset          scan shift simulation,
       mid-shift.                                                     asynchronously and is not scanned,      ``test=resets``
                                                                      with synchronous reset elsewhere and a
                                                                      test_mode mux after it
R10    The IR split was the wrong way round: the top reads  high      Top 2.4%, partition 0.6%; bumps fed     own IR script, sign-off ir
       2.3% to 4.7% against 2.0%.                                     along wide straps; queue SRAMs spread
R11    A 25 um corridor cannot carry the 640 nets to        medium    Partitions wide and flat, corridor      top global route, floorplan check
       ``u_cluster3``.                                                about 45 um
R12    The wrap-around link inside loop 2 leaves            medium    ``ring_in_*`` and ``far_*`` registered  placed timing of ring and relay,
       ``u_cluster0`` 610 ps for wakeup and select.                   at the receiver; sender drives from     flat timing
                                                                      its grant's tag mux
=====  ===================================================  ========  ======================================  ==================================

2 Second review
===============

A second reading of the plan found three cases. Each held for the plan and is
settled in the specification. Up to release 1.1 they were numbered S1 to S3.
They are T1 to T3 from release 2.0 on, because the release 2.0 review uses
those numbers.

=====  ===================================================  ========  ======================================  ==================================
ID     Failing case                                         Severity  Fix                                     Covered by
=====  ===================================================  ========  ======================================  ==================================
T1     With all 64 registers live, 128 tags leave 64 for    high      Tags widened to 8 bits (three with      ``test=workload`` with every
       micro-ops in flight, and a tag returns to decode               valid bits take 27 of the 28 header     register live
       after 12 cycles at best, so six per cycle needs 72.            bits), scoreboards of 256 bits,
                                                                      ``wb_tag`` of 64 bits
T2     A producer issues and its readers issue, decode      high      Renaming rule: a tag is reused only     ``test=steering`` with long
       reuses its tag, and its late writeback then clears             after its producer's writeback update   writeback delays
       the new producer's pending bit.                                was shown, or after a flush
T3     The read count counts a reader that followed         medium    Settled from the reference paper: the   ``test=steering`` directed case
       another pending source, and the plan did not say               count is the dynamic register fanout,
       which source a reader with two pending sources                 every read counts wherever placed, and
       follows.                                                       the first pending source is followed
=====  ===================================================  ========  ======================================  ==================================

3 Release 1.1 review
====================

The plan of release 1.1, which moves the BIST start from the MBIST register
to an instruction of its own by an ECO on the routed top, was reviewed
against the block implementation specification and the sign-off rules. The
status reads of any length, the access to MBIST_START that shifts no bit, the
crossing of the start level, the resets, scan with the TAP in reset, the BIST
time and the IDCODE change were worked through and hold. The two findings
are given below.

=====  ===================================================  ========  ======================================  ==================================
ID     Failing case                                         Severity  Fix                                     Covered by
=====  ===================================================  ========  ======================================  ==================================
E1     A test program of release 1.0 starts no BIST on      high      The procedure of release 1.1 checks     ``test=tap_legacy``,
       release 1.1 and can pass an untested part. After               IDCODE bits 31:28 for 2, applies        ``test=tap_start`` and
       scan test the done and fail flops hold the last                ``rst_n`` before every start and        ``test=tap_status`` on the patched
       pattern's values. The program applies no                       writes MBIST_START 0 and then 1 with    RTL and on the ECO's final
       ``rst_n``, writes its 29 bits under code 1000,                 one-bit scans (block specification,     netlist
       which has no update, and reads done 1 with no                  section 12.4). Code 1000 keeps no
       fail bit. Changing only the code to 1001 writes                write
       bit 28 of the 29-bit value, normally 0, into the
       one-bit register.
E2     The placement keep of the ECO's frozen check fails   low       The check excepts the TAP's cells that  the ``frozen`` check and the goals
       on the cells that the ECO must remove: the TAP's               the ECO removes, by name, with the      ``cells_added``,
       cells of release 1.0 and the fillers in the sites              reason, and the ECO's own goals bound   ``cells_removed`` and
       that the new TAP's cells need.                                 the cells added, the cells removed and  ``nets_rerouted`` of the ECO's
                                                                      the nets rerouted. Fill is not listed,  sign-off configuration, Run 10:
                                                                      because the placement keep does not     release 1.1 ECO
                                                                      count it and a listed name that
                                                                      matches no change fails the check
=====  ===================================================  ========  ======================================  ==================================

4 Release 2.0 review
====================

The plan of release 2.0, a full-layer revision that writes the TAP of release
1.1 into the RTL with IDCODE version 3 and places spare cells at both levels,
was reviewed against the block implementation specification and the whole
plan. Five faults were shown. Four changed the plan, and one (S5) rests on a
premise that does not hold.

=====  ===================================================  ========  ======================================  ==================================
ID     Failing case                                         Severity  Fix                                     Covered by
=====  ===================================================  ========  ======================================  ==================================
S1     IDCODE version 3 breaks the procedure of release     high      The test datasheet lists each version   the bench's TAP runs
       1.1, which checks bits 31:28 for exactly 2, so a               with its release, BIST procedure and    (``test=tap_start``,
       1.1 program refuses every good part. A program that            scan pattern set (1: that of release    ``test=tap_legacy`` and the
       sends every other version to the 1.0 procedure                 1.0, 2 and 3: that of release 1.1),     others of verification, section
       writes 29 bits under code 1000 without ``rst_n``,              and any other version is refused        2.1) on the RTL and final
       reads a done left by scan and passes a part whose                                                      netlists of release 2.0, run 11
       SRAMs were never tested.
S2     A spare flop put into service by a later metal-only  medium    Spare flops are the kit's scan flops    the own scan check's bad input
       change is an unscanned functional flop, and a scan             with clock, data, scan enable and       ``scan_spare_clocked``, one spare
       check that sets ``spare_*`` apart by name still                scan input tied low. The scan check     flop's clock pin on ``clk``
       passes it.                                                     finds spares by connection (clock on
                                                                      a tie net), so a connected spare flop
                                                                      fails until it is stitched into a
                                                                      chain, which has room for 38 more
                                                                      flops
S3     The cluster counts did not follow from the distance  medium    The grid is derived region by region    the floorplan check's distance
       rule. At the top 35 clusters cannot keep every                 from the rule (block specification,     figure at both levels, run 11,
       register within 30 um, which needs about 42, and a             section 14.1), 20 um in a partition     and its bad input
       partition needs only 6 for 30 um.                              (about 12) and 30 um at the top, over   ``floorplan_spare_cluster_removed``
                                                                      every region that holds registers. The
                                                                      largest distance is a checked figure
                                                                      of the floorplan check
S4     The chain order is not that of release 1.0, since    medium    Count, split, lengths, inversions and   the shift simulation through all
       placement moves at both levels. Patterns of 1.1 on             lockup latches are kept, the order is   24 chains on the final netlists
       a part of release 2.0 miscompare on every chain,               new and handed off with release 2.0,    with the chain order file of
       and a shift simulation that reads 2.0's order file             and patterns belong to one release,     release 2.0, run 11, and the
       cannot see it.                                                 picked by IDCODE version                test datasheet's version table
S5     Writing the TAP into ``rtl/`` was taken to break     low       None to the lock, which holds only the  ``signoff lock`` in the working
       the RTL freeze held by the lock, so that CI's lock             limits files. The change is recorded    tree at the release commit, run
       check would fail on every landing.                             as the one exception to the freeze,     11
                                                                      with its reason (runs, section RTL
                                                                      freeze), and the release is also
                                                                      checked by ``signoff lock`` in the
                                                                      working tree, since a clean clone has
                                                                      no lock beside it
=====  ===================================================  ========  ======================================  ==================================

5 Release 3.0 review
====================

The plan of release 3.0, which recovers power and area at the same function,
was reviewed against the block implementation specification and the whole
plan. The SRAM power split, the top's power sum, the area growth, the IDCODE
layout, the function of a payload enable, shift, capture, BIST, flush, the
top's slack and IR drop were worked through and hold. Five faults were shown,
and each changed the plan.

=====  ===================================================  ========  ======================================  ==================================
ID     Failing case                                         Severity  Fix                                     Covered by
=====  ===================================================  ========  ======================================  ==================================
P1     A payload clock enable sits on the partition's       high      Each slot's enable is its ``grp_take``  sign-off setup of the partition in
       worst path. ``grp_valid`` into                                 bit with no logic between, the top's    func, capture and mbist with the
       ``u_input.u_group_gate`` is +2.1 ps at sign-off,               qualification of ``grp_take`` by the    group and slot clock gates' enable
       with the gate clocked near the tree's root. A                  commit is a port rule, and the enable   paths listed (run 12 for release
       per-slot enable through an AND gate adds 18 to 48              is adopted only once sign-off reads at  2.0, the recovery's runs after),
       ps at SS and fails, and even a bare ``grp_take``               least 5 ps on the group clock gates'    the last phase of ``test=wakeup``
       bit adds six endpoints at about +2 ps against a 5              enable paths                            and ``make
       ps goal.                                                                                               scoreboard-clear-cases``
P2     The extraction lever rested on a wrong premise. The  high      The flow extracts as sign-off does,     the flow's and sign-off's worst
       kit has one set of extraction rules, which sign-off            with the same rules, sign-off's via     setup and hold per mode and corner
       uses at every corner with its own via resistances              resistances and each corner in a        at both levels, before (run 12)
       and one corner a session. Maximum RC at SS and                 session of its own, and the worst       and after (the recovery's runs)
       minimum at FF would read both setup and hold worse             paths are compared with sign-off's at
       than sign-off and add buffers that sign-off does               extraction before any repair margin is
       not need.                                                      lowered
P3     IDCODE version 4 fails the locked testbench, which   high      Two steps. The new IDCODE and its       the whole bench on the RTL with
       compares IDCODE with ``0x35751001`` and gives                  version-table entry go into the RTL,    IDCODE ``0x45751001``, version 5
       version 4 no procedure, so every TAP run fails and             bench and documents first with the      refused and the TAP mutant of a
       no BIST figure is printed at either level.                     breakdown of release 2.0, and the       wrong version caught
                                                                      bench and model are locked after that
P4     The top's power goal depended on the partition's     medium    The goals state the split, and the      the power breakdown by level and
       result. Each copy counts at the partition's own                top's own standard cells get a goal of  group, before (run 12) and after
       figure, so with the partitions at 16.5 mW the top's            their own (23.4 mW)                     (the recovery's runs)
       own cells must fall from 26.9 to 23.4 mW, and each
       0.1 mW missed in the partition costs the top 0.4
       mW.
P5     A pending goal cannot pass ``--release``. A level    medium    Release 3.0 counts as signed off only   the release run's verdicts and the
       with a pending goal is SIGNOFF OPEN, and the top is            with SIGNOFF PASS, also with            README's status (the recovery's
       then OPEN through its levels check, while the plan             ``--release``, at both levels.          release run)
       let the release go on with a pending figure.                   Otherwise the README names release 2.0
                                                                      as the signed-off release
=====  ===================================================  ========  ======================================  ==================================

After run 12 the plan of release 3.0 gained the measured breakdown, new
budgets for the group bus, a possible split of the group clock gate, and
goals set from the breakdown (25.0 mW for the top's own standard cells and
150.5 mW for the top's power). The amendment was reviewed against the block
implementation specification, the whole plan, run 12 and the partition port
budgets of the block specification. The goals' arithmetic, the late budget's
effect on the group gate, the split of the gate, shift and capture at FF,
flush, reset and BIST were worked through and hold. Three faults were shown,
and each changed the plan.

=====  ===================================================  ========  ======================================  ==================================
ID     Failing case                                         Severity  Fix                                     Covered by
=====  ===================================================  ========  ======================================  ==================================
P6     The early budget was judged from the farthest copy.  high      Flat timing reads the group bus into    flat timing of the group bus at
       Flat timing's +107.6 ps of hold at FF on the group             all four copies at SS and FF. The       all four copies and the
       bus is read only into ``u_cluster3``, while the top            early budget is a fixed 30 ps, and the  group-budget check (``make
       places Q3 registers of the bus in the channels                 top pads the branches that arrive       group-budget``), run 13
       between the partitions. At the nearest copy a bit              early and repairs their hold (block
       arrives about 12 to 45 ps after the copy's mean at             specification, section 16.4)
       FF, so an early budget from the earliest of the
       2,260 pin arrivals, less a margin, is about 0 to 20
       ps and removes only about 40% of the 2,036 hold
       buffers.
P7     The budget derivation was circular and its margin    medium    A stated order (block specification,    the group-budget check and its bad
       too small. Arrivals measured on a top built against            section 16.4) with 40 ps of margin.     input, flat timing and sign-off of
       release 2.0's partition views do not belong to the             The top's flow checks the group-bus     both levels, run 13
       top that is signed off, which is placed and                    pins against the budgets, a check seen
       repaired again once the views change. The partition            to fail once on a bad input (``make
       balance moved about 18 ps between runs 08 and 11               group-budget-cases``), and the budgets
       with no budget change, and the flow reads the top's            are fixed after
       hold up to 10 ps better than sign-off, against a 25
       ps margin. Nothing held the top to the budgets, and
       the partition's views gave its clock table at SS
       only.
P8     The top's goals needed the excluded skid enable. Of  medium    The top's goals come from the capped    the power by level and group
       the group bus's 5.46 mW, 4.47 mW is wire switching             sum: own standard cells at most 25.6    before and after in the run
       that repeater planning keeps, so removing 40 to 53%            mW and ``power_mw`` at most 151.1 mW.   record, and the top's goals at
       of the repeaters saves 0.40 to 0.55 mW, not 0.6 to             The skid enable stays out of release    sign-off, run 13
       1.0. The levers then give -1.40 to -1.95 mW, the               3.0, because it lies on loop 1
       top's own cells 25.08 to 25.63 mW against the
       amended goal of 25.0 mW, and the total 150.5 to
       151.1 mW against 150.5 mW, so both top goals miss.
=====  ===================================================  ========  ======================================  ==================================

Finding P8 replaces the goal of 23.4 mW that P4 set for the top's own
standard cells.

6 Results
=========

The result of each covering test or run is listed below, from the testbench
at the frozen RTL (commit ``9f6bf5a``) and the layout runs named. The results
of E1 and E2 come from the patched RTL, the ECO's final netlist and its
sign-off run at commit ``4d384c1`` (Run 10: release 1.1 ECO). Those of S1 to
S5 come from the release run of release 2.0 (run 11), in which the TAP of E1
is part of the RTL. Those of P1 to P5 come from the testbench at commit
``fc301e5`` and from run 12, which measures release 2.0. The adoption of the
payload gates (P1) and the flow's new timing of release 2.0's partition (P2)
were measured after run 12. Those of P6 to P8 come from run 13, release
3.0's release run.

=====  =========================================================================
ID     Result
=====  =========================================================================
R1     ``test=workload``: 6.000 micro-ops per cycle with every register live,
       no window full and no tag stall.
R2     ``test=flush``: flushes seen with all nine stages occupied; occupancy
       returns to zero and discarded tags are reused at once.
R3     ``test=review``: readers one, two and three groups apart go to the
       neighbor as the model predicts.
R4     ``test=regport``: writes of 0 to 5, 25 and larger read back clamped;
       traffic completes with every threshold at 6.
R5     ``test=review``: one cluster held at 23 of 24 while the others flow at
       6.000 per cycle. Loop 1 has +93 ps at the top's placement (run 05).
R6     ``test=burst``: 2.286 micro-ops per cycle to one cluster, buffer peak 8
       of 12, allocation printed at each hold.
R7     ``test=review``: every isolated micro-op reaches select within the
       bound; the bench asserts seven cycles.
R8     ``test=review``: entries turned over every cycle by two chains. Loop 2
       has +53 ps at the partition's placement (run 05).
R9     Scan shift simulation passed through all 24 chains of the routed
       netlists with ``rst_n`` held inactive (runs 07 and 08).
R10    At the specification's condition the partition reads 0.26% against
       0.6% and the top 1.08% against 2.4% (run 08). Sign-off's figure at
       the workload with the SRAM Liberty's power is 0.121% in the partition
       and 2.10% at the top (run 08), after the top's M7 was doubled and its
       queue SRAMs moved 35 um from the notch corner.
R11    The top routed with no global-route overflow (runs 07 and 08). The
       floorplan check holds pin sides and the corridor.
R12    Flat timing of the routed levels: the wrap-around link has +211.8 ps
       of setup and +251.9 ps of fast hold slack (run 08).
T1     ``test=workload`` as R1, with 8-bit tags.
T2     ``test=steering``: writeback delays of 1 to 90 cycles; the late
       writeback of an old producer leaves the new producer pending.
T3     ``test=review``: X follows its first source to cluster 0 and Y, reading
       only the second register, goes to cluster 3.
E1     ``test=tap_legacy``, ``test=tap_start`` and ``test=tap_status`` pass on
       the patched RTL and on the ECO's synthesized and final netlists (bench
       and gate simulation of the ECO's sign-off, run 10). ``tap_status``
       fails on release 1.0's RTL, where a status read of 0 or 1 bit restarts
       BIST and loses the result (``make eco-case-release-1.0`` at commit
       ``4d384c1``).
E2     The ECO's ``frozen`` check passes 7 of 7 items with the five removed
       TAP gates excepted by name. Cells added 33 (at most 268), cells
       removed 5 (at most 268) and nets rerouted 136 (at most 317), against
       their goals (run 10).
S1     IDCODE reads ``0x35751001``, and the procedure that the version selects
       runs BIST to done in 765 ``clk`` cycles after a scan-like load of the
       done and fail flops, in ``tap_legacy`` on the RTL and on the final
       netlists (``make tap-netlist``, run 11). The TAP mutants of versions 1
       and 4 are caught.
S2     ``scan_spare_clocked`` and ``scan_top_spare_clocked`` are caught by the
       scan check (``chains/flops``: one functional flop on no chain,
       ``spare_0_flop``). The final databases pass it with 12 spare flops off
       the chains in the partition and 56 at the top (run 11).
S3     The largest distance from a register to a complete cluster is 17.8
       um in the partition (limit 20) and 27.4 um at the top (limit 30).
       ``floorplan_spare_cluster_removed`` is caught at both levels (37.7 um
       in the partition and 51.7 um at the top with one cluster removed; run
       11).
S4     The shift simulation through all 24 chains on the final netlists of
       release 2.0, with its chain order file, reads back all 18,590 flops in
       order (run 11). The chains' count, lengths, inversions and lockups
       equal release 1.0's; their order differs.
S5     ``signoff lock`` in the working tree at commit ``9144dff`` gives LOCK
       PASS (0 of 2 locked files missing or changed; run 11).
P1     The last phase of ``test=wakeup`` passes on the RTL at commit
       ``fc301e5``: tags reused by groups of which a partition takes no slot
       are cleared in its scoreboard, and its consumers wake only on their
       producers' tags. ``make scoreboard-clear-cases`` catches a scoreboard
       that clears only the taken slots' tags and one that clears only when
       the group has a slot for it (2 of 2). In release 2.0 the group gate's
       enable path reads +2.1 ps at sign-off and +7.7 ps in the flow (run 12,
       section 6), too little for a payload enable. With the late budgets of
       release 3.0 the partition's sign-off read at least 5 ps on the group
       clock gates' enable paths, and the payload gates were adopted (block
       specification, section 7.1).
P2     Run 12, section 5, lists the flow's worst setup and hold per mode and
       corner beside sign-off's at both levels and how the two extractions
       differ: the same rules and via resistances, one extraction for every
       corner in both, and about 9% more capacitance from the flow's
       extractor. With each mode and corner timed in a session of its own and
       the SPEF read before the constraints, the flow reads release 2.0's
       partition 1.4 ps pessimistic against sign-off on setup at SS (5.6 ps
       optimistic before) and 0.8 ps pessimistic at FF (4.8 ps optimistic
       before), with hold unchanged (verification, section 2.2). ``make
       extraction-compare`` tables both levels by mode and corner.
P3     The whole testbench on the RTL at commit ``fc301e5`` expects IDCODE
       ``0x45751001`` and passes (12 of 12 runs at the top, 10 of 10 in the
       partition); ``make tap-mutants`` catches 24 of 24, among them the TAPs
       that read version 3 (release 2.0's), version 1 and version 5, which
       the version table refuses.
P4     Run 12, section 2: the partition's own standard cells take 9.17 mW
       (sign-off 9.05 mW) of 17.04 mW, the top's 28.10 mW (sign-off 27.03 mW)
       of 156.24 mW, with each copy counted at the partition's figure. After
       recovery (run 14, section 3) the own cells take 7.98 and 26.44 mW of
       15.85 and 149.78 mW in the breakdown, and sign-off reads 15.99 mW for
       the partition and 148.66 mW for the top.
P5     The first release run of release 3.0 (run 13, ``d7480b8``) gave
       SIGNOFF OPEN at both levels with the goals of the pending list, and
       ``--release`` FAIL at both on those goals alone (and the partition's
       level at the top), so release 2.0 stayed the signed-off release.
       Run 14 (``951c60f``) met every goal that sign-off judges, gave
       SIGNOFF PASS and ``--release`` PASS at both levels, and the
       README and the releases document name release 3.0 as the signed-off
       release, with the top's own-cell power, an own check, still pending.
P6     Flat timing of the group bus into all four copies at SS and FF in every
       mode (run 13, commit ``d7480b8``): setup at least +194.6 ps, hold at FF
       at least +64.3 ps; the earliest branch reaches its copy +71.0 ps after
       the copy's mean at FF, 41.0 ps above the early budget of 30 ps. The
       partition's group-bus hold cells fell from 2,036 (177.6 um2) to 674
       (42.2 um2), and the top carries 233 padding cells (15.3 um2).
P7     The budgets were set once from flat timing of the first build and stay
       fixed. The top that was rebuilt with the new views missed them by up to
       91.4 ps until its flow held the pins to the late budgets; in the
       release build the top's check passes on every copy at global route
       and after extraction, and ``make group-budget-cases`` catches a copy
       whose clock leaf is slowed by 150 ps at FF. ``grp_take`` into
       ``u_cluster3`` keeps 21.2 ps of the 40 ps margin (run 13, section 3).
P8     The top's power_mw at sign-off is 151.30 mW against 151.1 and its own
       standard cells 27.97 mW against 25.6 by the breakdown, both pending;
       the group bus's repeaters (5.84 mW) and the clock tree rose while the
       partition copies fell by 3.6 mW (run 13, section 4).
=====  =========================================================================
