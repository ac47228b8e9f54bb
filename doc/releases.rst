.. ----------------------------------------------------------------------------
.. releases.rst  Winslow-IQ releases and their known limits
.. ----------------------------------------------------------------------------

===================
Winslow-IQ releases
===================

1 Releases
==========

Winslow-IQ is released as the RTL, the layout of both levels and the hand-off
views of one commit. Each release is rebuilt from its commit with ``make
signoff`` in a fresh clone with an empty ``build/``, which builds both levels
to GDS, signs them off and runs every own check. The releases are listed
below.

=======  ===============  ======  ==============================================
Release  Commit           Run     Content
=======  ===============  ======  ==============================================
1.0      ``8b133ac``      09      both levels signed off
1.1      ``4d384c1``      10      the TAP's BIST start on an instruction of its
                                  own, by a functional ECO on the routed top of
                                  release 1.0
2.0      ``9144dff``      11      full-layer revision: the TAP of release 1.1 in
                                  the RTL with IDCODE version 3, spare cells at
                                  both levels, both levels built again
3.0      ``951c60f``      14      IDCODE version 4, power and area recovered at
                                  the same function, signed off; first built at
                                  ``d7480b8`` (run 13), not signed off
3.1      ``a2515f3``      15      the ``clk`` domain's reset repaired, the top
                                  laid out again, signed off
=======  ===============  ======  ==============================================

Release 3.1 is the signed-off release, and release 3.0 was before it. A level is signed off only where the
machine's sign-off gives SIGNOFF PASS, and a release only where both levels
give SIGNOFF PASS, also with ``--release``. The run records (``runs/``) hold
the figures of each release run. The TAP instructions of every release are
given in the block specification, section 12.1, and its versions in the test
datasheet, section 7.4.

2 Release 3.1
=============

Release 3.1 repairs three faults of the ``clk`` domain's reset that release
3.0 has (block specification, section 10; interface description, section
5):

* A ``rst_n`` pulse that no rising edge samples held the top in reset for two
  edges and the partitions for the two after them. The partitions' last
  credit counts then reached a top that had left reset, its occupancy wrapped
  below zero and Q2 held every group for good. The top's logic now leaves
  reset at the same edge as the partitions, four edges after ``rst_n`` rises.
* A reset between ``rp_ack`` and the fall of ``rp_req`` made the access again
  with the requester's next pins. The register port now keeps a served mark
  through a reset, so a request served before it is acknowledged again at
  the fifth edge after ``rst_n`` rises without a second access, and a request
  made during reset is served then.
* ``dec_ready``, ``rp_ack`` and ``iss_valid`` stayed high for up to three
  cycles after ``rst_n`` fell. They are now gated by the synchronizer, so
  they fall with ``rst_n``.

``dec_ready`` first rises at the fifth edge after ``rst_n`` rises (the
second in ``test_mode``). The function, ports, pins, outlines, floorplan and
partition of release 3.0 stay, and so does IDCODE version 4. The top is laid
out again, with three more flops, so its chain order is new.

Release 3.1 is signed off at commit ``a2515f3`` (run 15). ``make signoff``
gave SIGNOFF PASS on both levels (28 and 30 passed), and so did ``signoff run
--release`` (29 and 31 passed), with LOCK PASS in the working tree. The
partition is that of release 3.0 (15.99 mW, 3,885.6 um2). The top reads
148.56 mW and 5,749.6 um2 (goals 151.1 mW and 5,800 um2), +26.5 ps of setup
at SS and +9.9 ps of hold at FF. The top's own standard cells read 26.38 mW
against the goal of 25.6 mW, which stays in the pending list.

2.1 Known limits
----------------

* IDCODE reads version 4 as in release 3.0, whose top chain order differs, so
  a test program cannot choose the scan pattern set from IDCODE alone (test
  datasheet, section 7.4).
* A requester that lowers ``rp_req`` after the third edge after ``rst_n``
  rises sees one ``rp_ack`` rise at the fifth, without an access.
* ``rp_req`` must be low for two cycles in the first reset after power-up or
  a scan load, since the served mark has no reset.
* The known limits of release 3.0 below hold, the top's own-cell power among
  them.

3 Release 3.0
=============

Release 3.0 keeps the function, cycle timing, ports, floorplan, outlines,
SRAMs, clock trees, chain count and split, spare-cell rules and limits of
release 2.0, and recovers power and area in the standard cells. Run 12
measures the power and area of release 2.0 by group, unit and flow stage,
from which the recovery starts. Run 13 built release 3.0 and ran its
sign-off from a clean clone of commit ``d7480b8``, and run 14 built it again
with four further levers and ran its release from a clean clone of commit
``951c60f``.

Release 3.0 is signed off at commit ``951c60f``. ``make signoff`` gave
SIGNOFF PASS on both levels (28 and 30 passed), and so did ``signoff run
--release`` (29 and 31 passed), with LOCK PASS in the working tree. The
partition reads 15.99 mW and 3,885.6 um2 (goals 16.5 mW and 3,950 um2), the
top 148.66 mW and 5,735.7 um2 (goals 151.1 mW and 5,800 um2), with at least
+6.0 ps of setup and hold in every mode. One goal of the
project's own checks stays open: the top's own standard cells read 26.44 mW
against 25.6 mW (27.97 mW in run 13), and stand in the pending list with the
attempts behind them. The partition's own cells read 7.98 mW against 8.4.

The first build, at commit ``d7480b8`` (run 13), gave SIGNOFF OPEN on both
levels: the partition's area (3,997.8 um2), the top's area (6,164.3 um2) and
the top's power (151.30 mW) missed their goals. Its views were never handed
off as a signed-off release.

3.1 Goals
---------

The goals of release 3.0 are listed below, beside the locked limits, which
are unchanged. The top counts each partition copy at the partition's own
power, so each level's own standard cells carry a goal of their own. The
SRAMs' power stays as it is, so the partition's own cells must reach
16.5 - 8.11 = 8.39 mW. The top's goals are the sum of the changes without
the enable of the skid register, which lies on loop 1 and is not part of
release 3.0 (design review, finding P8).

========================================  ===================  ====================
Figure                                    Partition            Top
========================================  ===================  ====================
Power at the sustained workload           16.5 mW or less      151.1 mW or less
Power of the level's own standard cells   8.4 mW or less       25.6 mW or less
Standard-cell area                        3,950 um2 or less    5,800 um2 or less
Setup slack, every mode                   +5 ps or more        +5 ps or more
Hold slack, every mode                    +5 ps or more        +5 ps or more
========================================  ===================  ====================

Flat timing across both levels must also keep at least +5 ps of setup and
hold in every mode. Sign-off holds the power, area and slack of each level as
goals of its configuration. The own standard cells are judged by the
project's power breakdown (``make power-own-cells``), because sign-off's
power holds the SRAMs and, at the top, the partition copies as well. Run 12,
section 8, judged the reach of earlier goals (149.0 mW for the top's power,
8.7 and 23.4 mW for the own standard cells), which the goals above replace.

Release 3.0 counts as signed off only with SIGNOFF PASS, also with
``--release``, at both levels. A goal missed after three well-founded
attempts is listed as pending with its best value, which leaves its level
SIGNOFF OPEN and release 2.0 the signed-off release.

3.2 Changes
-----------

Release 3.0 differs from release 2.0 as follows.

* ``rtl/wiq_tap.sv`` reads IDCODE ``0x45751001``, version field 4, because
  release 3.0 places both levels again and its scan patterns are new (block
  specification, section 12.7). The testbench expects version 4. It gives
  version 1 the procedure of release 1.0 and versions 2 to 4 that of release
  1.1, and refuses every other version. This change came first, before the
  testbench and model were locked (design review, finding P3).
* Each partition loads every slot's header on the group clock gate and each
  slot's payload on a clock gate of its own, whose enable is the slot's
  ``grp_take`` bit with no logic between. The top asserts ``grp_take`` only
  with ``grp_valid``, for a committed group. The payload gates were adopted
  after the partition's sign-off read at least 5 ps on the group clock
  gates' enable paths (block specification, section 7.1, and design review,
  finding P1). Finding P1's case, a partition that takes no slot of a group
  whose destinations its later micro-ops read, is part of the bench.
* The four group-bus ports have budgets of their own, set once from flat
  timing of all four copies. The late budgets are 690 ps for ``grp_valid``,
  710 ps for ``grp_slot_valid``, 530 ps for ``grp_take`` and 800 ps for
  ``grp_uop``, and the early budget is 30 ps for all four. The top holds every
  group-bus pin to its late budget behind the clock tree and on global
  routes, pads every branch that reaches a copy earlier than 70 ps at FF at
  global route and again in the ECO round, and its flow checks every
  group-bus pin against the budgets at global route and after extraction. The partition's views give its mean clock insertion at every
  corner, the FF table being new (block specification, section 16.4, and
  design review, findings P6 and P7).
* Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, and one whose
  output slew exceeds 288 ps becomes a BUFx2. Setup repair on global routes
  changes only the cells of failing paths. The top's scan chains keep each
  clock-gate domain together, which cut their hold cells from 165 to 14 um2;
  the partition's chains are stitched by placement alone as before. A partition input
  takes a BUFx2 as its port buffer, or none where hold repair put a delay
  cell first, and outputs keep BUFx4 (block specification, section 14.2).
* The flow times each mode and corner of a routed level in a session of its
  own and reads the SPEF before the constraints, as sign-off does, and ``make
  extraction-compare`` sets its worst paths beside sign-off's (verification,
  section 2.2, and design review, finding P2).
* Both levels are placed again, so the chain order is new and is handed off
  with release 3.0, which needs its own scan pattern set (test datasheet,
  section 7.4). The chains keep their count, split, lengths, inversions and
  lockup latches.
* The spare cells are placed again at both levels, by the rules and grid of
  release 2.0 (block specification, section 14.1).
* From run 14 on, synthesis runs at its highest effort, the flow's wire
  estimates foretell the extraction by layer, the top's global placement
  keeps none of its repair, cells whose paths keep 20 ps of setup are
  downsized on global routes (the top's group bus keeping 60 ps and the
  partition's ``test_mode`` cone its sizes), six neighbouring write-mask
  pins of an SRAM share one tie cell, every port that still meets logic on
  global routes gets a buffer, and the ECO round repeats until the goals'
  floors of setup and hold hold on extracted wires (block specification,
  section 14.2). These took the partition from 3,997.8 to 3,885.6 um2 and
  the top from 6,164.3 to 5,735.7 um2 in the flow (run 14).

3.3 Known limits
----------------

* The top's own standard cells take 26.44 mW against the goal of 25.6 mW
  (run 14, section 3), which stays in the pending list.
* The partition's flow reads its FF hold 3.1 ps better than sign-off on an
  edge input (run 14, section 6), so the partition's hold keeps only 1.0 ps
  over the goal of 5 ps at sign-off (+6.0 ps).
* Two group-bus arrivals keep less than the 40 ps margin that the budgets
  were set with, while meeting the budgets (block specification, section
  16.4).
* The known limits of release 2.0 below that no change touched still hold.

4 Release 2.0
=============

4.1 Content
-----------

Release 2.0 is a full-layer revision, so that a later stepping can change the
metal and via layers only. Its function, ports, floorplan, outlines and clock
structure are those of release 1.0, and the locked limits are unchanged. It
differs from release 1.1 as follows.

* The TAP of release 1.1 is written into ``rtl/wiq_tap.sv``, the one change
  to the frozen RTL, and its runs into the testbench. IDCODE reads
  ``0x35751001``, whose version field is 3.
* The ECO of release 1.1 leaves the main line, with its patches, flow
  stages, make targets, sign-off configuration and CI stream. Release 1.1 and
  its ECO are rebuilt from commit ``4d384c1``.
* Both levels carry clusters of 14 spare cells of the regular threshold,
  placed on a grid derived from the rule that every register lies within
  20 um of a complete cluster in a partition and within 30 um at the top
  (block specification, section 14.1). Their flops are on no chain. The
  hand-off adds a spare-cell list for each level, and the integration notes,
  section 7, say how a metal-only change uses the spares.
* The chains keep the count, split, lengths, inversions and 40 lockup latches
  of release 1.0. Their order is new, because both levels were placed again,
  and is handed off with release 2.0.
* The flow's merged constraints time ``scan_en`` at the shift period, with a
  multicycle of 9 functional periods for setup and 8 for hold, which the
  testbench backs with an assertion.

``make signoff`` in a fresh clone of ``9144dff`` gave SIGNOFF PASS on the
partition (27 passed) and on the top (29 passed) with every own script
passing, and ``signoff run --release`` in the same clone gave SIGNOFF PASS on
both (28 and 30 passed, record included). The figures are those of the
README's targets table and of run 11.

4.2 Known limits
----------------

The limits of release 2.0 are listed below.

* Sign-off's DRC deck checked 236 of the top's 1,176 windows and 36 of the
  partition's 88, as it samples, and did not judge the rules that stock
  blocks also break.
* The SRAMs are the kit's register files, with one typical timing view and
  no layout. Their paths are estimates and they are black boxes in the GDS.
  Their power comes from a placeholder Liberty, 1.345 pJ an edge of each port
  clock for every size.
* The kit's technology LEF has no OVERLAP layer, so a reader that uses it
  drops the abstract's outline polygon. The obstructions still give the L.
* Final global routing leaves 54 gcell edges over their adjusted capacity at
  the top and 3 at the partition, all with free tracks, which detailed
  routing clears.
* Two mutants survive sign-off's draw at each level, argued unobservable in
  the verification document, section 4. Counter wrap is checked in a unit
  bench only.
* The exact state of finding E1 (done high, no fail bit, left by scan) is
  loaded only in the TAP's unit bench, on RTL. On the netlists the bench
  shifts ones through every chain instead, which also sets the start flops.
* The partition's setup margin at sign-off is +2.1 ps, on the group-bus
  input ``grp_valid`` into a clock gate's enable, whose clock pin sits near
  the tree's root (run 11, section 4). The flow reads the same path at
  +7.7 ps. Sign-off's figure can move by a few ps with the register that
  it takes as the reference of the input budget (run 12, section 6).
* The flow reads the top's hold up to 10 ps better than sign-off and its
  long setup paths up to 12 ps worse (run 11, section 3, and run 12).
* The top carries 56 spare clusters, ten of them in the strips between and
  beside the partitions, where registers of the group bus and the tag relay
  stand.
* Stitching takes a flop with an open or undriven clock as a spare, where the
  own scan check counts it as functional and fails it. No such flop exists.
* The floorplan check's tie rule and the spare-cell list will fail once a
  change uses a spare, and such a change needs an allowance for used spares.
* Sign-off's gate simulation holds ``scan_en`` low, so the scan-like load of
  finding S1 runs on the netlists in the project's own check only (``make
  tap-netlist``). The procedure of version 1 was run against a TAP mutant
  that reads version 1, not against release 1.0's netlists.
* The spare cells are judged by their count and place after every stage of
  the flow and by the floorplan check's distance. No metal-only change has
  been made with them.

5 Release 1.1
=============

Release 1.1 is commit ``4d384c1``. Its TAP separates the BIST status from the
BIST start, so that a status read of any length leaves the start level as it
was, and its IDCODE reads ``0x25751001`` (version 2). The change breaks the
test procedure of release 1.0. A 1.0 test program writes its 29 bits to the
status register, which has no update, so no BIST starts, and after scan test
it can read a done left by the last pattern (block specification, section
12.5).

It was made as a functional ECO on the routed top of release 1.0, which added
33 cells, removed 5 and moved none, with the RTL and testbench changes as
patches applied to a copy of the sources and a sign-off configuration of its
own. The patches, the ECO's flow stages, its make targets and its sign-off
configuration stay at commit ``4d384c1``, and ``make signoff`` in a clone of
that commit rebuilds releases 1.0 and 1.1 and signs off both (run 10). The
hand-off views of release 1.1 are those of ``build/handoff/winslow_iq_eco/``
in that clone (integration notes, section 6).

The limits of release 1.1 are listed below.

* ``signoff run --release`` was not run on release 1.1, whose sign-off ran
  without the release bars.
* The own IR drop, hold-buffer and threshold checks ran on the top of
  release 1.0 only. The ECO top's figures come from sign-off and the flow's
  final report.
* The ECO's ``frozen`` table excepts the five removed TAP gates by name.
* The partitions' clock balance on the ECO top is +3.9 to +10.7 ps (1.0: +3.5
  to +8.7 ps, limit 30 ps), because the router of the ECO moves untouched
  wires.
* The limits of release 1.0 that follow from its layout hold for release 1.1.

6 Release 1.0
=============

Release 1.0 is commit ``8b133ac``. It holds the frozen RTL of both levels,
the testbench and reference model, the constraints of the four modes, the
flow that builds both levels to GDS, the sign-off configurations with the
locked limits, the own checks and their bad-input cases, and the documents.
``make signoff``, run as one command in a fresh clone of that commit with an
empty ``build/``, gave SIGNOFF PASS on the partition (27 passed) and on the
top (29 passed) with every own script passing (run 09).

The limits of release 1.0 are listed below.

* An MBIST poll shorter than 29 bits restarts BIST from a fail bit, the
  hazard that release 1.1 removes. A release 1.0 part must be polled with
  all 29 bits.
* The ``rp_ack`` latency of a register-port request made during reset is not
  timed by the bench of release 1.0. Later benches time it (runs resets and
  regport).
* The flow's merged constraints time ``scan_en`` into the partitions at the
  functional period, where the flow reads -32.9 ps. Sign-off times it in mode
  shift only, where it passes.
* ``make signoff`` ran without the release bars. ``signoff run --release``
  then gave SIGNOFF PASS at both levels in the same clone.
* The floorplan checks are not part of ``make signoff`` in release 1.0.
* The DRC sampling, the SRAM views, the missing OVERLAP layer, the surviving
  mutants and the counter wrap are as listed for release 2.0.
