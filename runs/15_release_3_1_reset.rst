.. ----------------------------------------------------------------------------
.. 15_release_3_1_reset.rst  Run record
.. ----------------------------------------------------------------------------

==============================================
Run 15: release 3.1, the clk domain's reset
==============================================

Three tests of the ``resets`` run fail on the RTL of release 3.0. A ``rst_n``
pulse between two edges kept the top in reset for two edges and the
partitions for the two after them, so the partitions' last credit counts
reached a top that had already left reset and wrapped its occupancy below
zero, after which Q2 held every group. A reset between ``rp_ack`` and the fall
of ``rp_req`` cleared the acknowledge but not the synchronized request, so the
access was made again with the pins of the requester's next request
(threshold 0 read 7). ``dec_ready``, ``rp_ack`` and ``iss_valid`` stayed high
for up to three cycles after ``rst_n`` fell, because they come from registers
that the synchronous reset clears only at an edge.

.. image:: images/winslow_iq_run15.png
   :alt: Routed top of release 3.1

.. image:: images/wiq_cluster_run15.png
   :alt: Routed partition of release 3.1, the same as release 3.0's

The pictures show the routed top and partition of the release run (section
3, ``make run-images RUN_STAGE=final``).

1 Changes
=========

The RTL changes are in ``rtl/winslow_iq.sv``, ``rtl/wiq_reset_sync.sv`` and
``rtl/wiq_regport.sv`` (commits ``4a01b3e``, ``56b015f``, ``693453a`` and
``245a4f9``). No partition file changes.

* The top's logic is held in reset until a copy of the synchronized reset,
  delayed by two flops, has risen, so it leaves reset at the same edge as the
  partitions. In ``test_mode`` the logic takes ``rst_n`` alone, so that the
  capture path from the port stays one gate deep: with the delay after the
  bypass, the flow read that path at +4 ps into the cluster map's gate
  enables.
* ``dec_ready``, ``rp_ack`` and ``iss_valid`` are gated by the synchronizer's
  output and the delayed copy, so they fall with ``rst_n``.
* The register port keeps a served mark through a reset, which only a low
  synchronized request clears. ``rp_ack`` is a reset register again that
  follows the synchronized request outside reset, so every request still held
  at the third edge after ``rst_n`` rises is acknowledged at the fifth, with
  an access only if it was not served before the reset.
* The test bypass of the reset is written as ``test_mode & rst_n`` on a kept
  wire, ORed with the synchronized reset (commit ``245a4f9``). Synthesis had
  built the bypass choice of ``693453a`` as an OA222 with a redundant term in
  ``rst_n`` that ``test_mode`` = 0 does not block, so sign-off's crossing
  check found the raw reset reaching 772 of the top's registers around the
  synchronizer in mode ``mbist`` (section 2). With the kept gate ``rst_n``
  reaches the synchronizer's two clear pins and the one AND gate alone.
* The merged flow constraints no longer time ``rst_n`` to the three outputs as
  a capture input, since only the functional modes have that path.
* The top's global routing repairs late group-bus budgets in up to four
  rounds and leaves misses of up to 40 ps to the ECO, which holds the same
  budgets on extracted wires (section 2). The top's clock stage keeps the
  bypass gates by the synchronizer's flop and no longer by every cell that
  shares its name, since the tie cell on the flop's set pin took the name
  in build e (commit ``f48cf60``).
* The testbench takes ``+reset_output_settle_ns``, the time after the
  assertion of ``rst_n`` at which it judges the three outputs, none by
  default. The project's netlist runs (BIST, TAP runs, fail bits, power
  activity) give 0.2 ns, twice the 0.1 ns clock-to-output delay of their
  flop models, through which the synchronizer's clear reaches the outputs
  (commit ``a2515f3``).

The block specification, section 10, and the interface description, section
5, give the new edges. The testbench gains ``reset_pulse``, ``reset_regport``
and ``reset_assert``, called by the ``resets`` run.

Release 3.1 was laid out anew from its RTL, at both levels, by the flow of
the main line. No ECO script or metal patch was made for it.

2 What was run
==============

The tests were run on the RTL of commit ``29fd137`` (release 3.0) and of
commit ``3e34380``:

.. code-block:: text

   29fd137  reset_pulse    BENCH FAIL cycle 56: micro-op 0 shown on cluster 0, steered to -1
   29fd137  reset_regport  BENCH FAIL cycle 72: round 0: threshold 0 reads 7 after the reset, expected 24 with no write made
   29fd137  reset_assert   BENCH FAIL cycle 80: dec_ready 1, rp_ack 1, iss_valid 3d at the assertion of rst_n, expected all low
   3e34380  all twelve runs of the design file and the three tests alone: BENCH PASS

A CI rehearsal from a fresh clone of ``3e34380`` with an empty HOME gave 12
passed, 0 failed in 479 s.

Both levels were laid out by ``make THREADS=4 winslow_iq-routed``. The
partition's netlist is unchanged, so its layout is that of run 14. The top
went through five builds:

=====  =============================================================  ==================
Build  Change                                                         Top, flow
=====  =============================================================  ==================
a      RTL of ``56b015f``                                             stopped at global
                                                                      route: 3 group-bus
                                                                      pins 13 to 14 ps
                                                                      past the late budget
b      four rounds of late-budget repair                              stopped: the misses
                                                                      moved between
                                                                      branches (-14.9,
                                                                      -18.2 ps)
c      misses up to 40 ps left to the ECO                             extract: setup
                                                                      -3.0 ps, capture
                                                                      path from ``rst_n``
                                                                      +4.2 ps
d      RTL of ``693453a``: no delayed hold in ``test_mode``           extract: setup
                                                                      +9.5 ps, hold
                                                                      +12.4 ps,
                                                                      5,758.9 um2
e      RTL of ``245a4f9``: the bypass as one kept AND gate; clock     extract: setup
       stage of ``f48cf60``                                           +4.9 ps, hold
                                                                      +10.3 ps,
                                                                      5,749.6 um2
=====  =============================================================  ==================

Builds d and e meet the group-bus budgets on extracted wires (the extraction
stage checks them). Their figures are the flow's.

``make signoff`` in a fresh clone of build d's commit (``bd58bc0``) gave
SIGNOFF PASS on the partition and stopped the top's sign-off on its crossing
check:

.. code-block:: text

   FAIL  crossings    13 of 14 items passed, 97 s
         fail reset/rst_n: in mode mbist, rst_n to bist_start: stage 1 of 2
         (bist_start) must feed one flip-flop of its own clock and nothing else,
         and feeds u_cluster0.bist_start, ... and 769 more

The synthesized netlist showed the bypass choice built as ``OA222
(~test_mode | rst_n) (test_mode | s) (rst_n | s)``, with ``s`` the
synchronizer's output, whose last term passes ``rst_n`` whatever
``test_mode`` holds. Mode ``func`` passed the same check on the same
netlist; why the two modes differ was not traced, since the kept gate
removes the path in both. Build e's first clock stage then stopped on the tie cell named after the
synchronizer's flop. ``signoff run --only crossings`` on build e gave 14 of
14 passed.

``make signoff`` in a fresh clone of ``f48cf60`` gave SIGNOFF PASS on both
levels, and failed three own checks beside the open own-cell power: ``bist``,
``tap-netlist`` and ``fail-bits`` on the top netlist, each with

.. code-block:: text

   BENCH FAIL cycle 1767: dec_ready 1, rp_ack 0, iss_valid 00 at the assertion of rst_n, expected all low

The flop models of these runs carry 0.1 ns from clock or clear to output, so
the outputs fell 0.1 ns after ``rst_n``, where the bench judged them at 1 ps.
With the settle time of commit ``a2515f3`` all three pass on that build
(``tap-netlist`` 3 of 3, ``bist`` 765 cycles, ``fail-bits`` 72 of 72), and
with none they fail as above. The release run of section 3 is of that
commit. Its layout is that of build e, byte for byte in both DEFs.

A CI rehearsal from a fresh clone of ``f48cf60`` with an empty HOME gave 12
passed, 0 failed in 582 s, while ``make signoff`` shared the cores.

3 Release run
=============

The release run is ``make signoff`` in a fresh clone of ``a2515f3`` with an
empty ``build/`` and the locked files beside it (55 min 28 s):

.. code-block:: text

   SIGNOFF PASS wiq_cluster: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   signoff: the top counts each partition copy at 15.991805067846014 mW
   PASS  crossings    14 of 14 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS winslow_iq: 30 passed; not applicable: frozen, antenna,
     faults, record
   PASS  extraction/compare  32 rows
   FAIL  power/own_cells_winslow_iq  26.384 mW of own standard cells at TT,
         0.784 mW over the limit of 25.6 mW (clock network 3.890, registers
         6.468, combinational 16.026)
   checks: 10 passed, 1 failed
   fail_bits: 72 passed, 0 failed
   SCAN SHIFT PASS: 24 chains, 18593 flops in order, 13279 cycles

Every check of sign-off passed at both levels, crossings, slack, electrical,
power, IR drop, DRC and LVS, gate simulation, mutants and coverage among
them, and every other own check and every bad-input case passed, so ``make
signoff`` ended on the own-cell check alone, as in run 14. Sign-off's figures
equal those of the clone of ``f48cf60`` (section 2) in every row of
``runs/signoff.csv``, and both DEFs are the same bytes as build e's.

Sign-off's main figures, partition and top: power 15.99 and 148.56 mW
(goals 16.5 and 151.1), cell area 3,885.6 and 5,749.6 um2 (goals 3,950 and
5,800), setup at SS +33.4 and +26.5 ps (shift +8.922 ns and +80.0 ps), hold
at FF +6.0 and +9.9 ps (SS +14.8 and +27.5 ps), IR drop 0.121% and 2.110%,
DRC 0 at both levels. The partition is release 3.0's, rebuilt the same.

``signoff run --release`` in the same clone, each level with an output
folder of its own, gave:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS wiq_cluster: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults                                         (25 min)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS winslow_iq: 31 passed; not applicable: frozen, antenna,
     faults                                                          (33 min)

Both levels pass every release bar, the record of sign-off's figures among
them, so release 3.1 is signed off at commit ``a2515f3``.

``signoff lock`` in the working tree gives LOCK PASS. The hand-off views,
chain order and spare lists were rebuilt by ``make`` in the clone, and
``runs/signoff.csv`` holds the figures that the release run recorded.

4 Other targets
===============

The specification's other targets hold on the release build, as listed
below. Release 3.0's figures (run 14) are given where they differ.

==================================  =====================  ==========================================
Target                              Limit                  Release 3.1 (run 15)
==================================  =====================  ==========================================
Sustained throughput                6.0 micro-ops/cycle    6.000 at both levels (sign-off)
Scan chains                         24, within 1.05 x      24 chains of 774 and 775 flops (limit 813.4),
                                    their mean             40 lockup latches; shift simulation reads
                                                           back all 18,593 flops in the new order
                                                           (18,590 in release 3.0)
BIST, final netlists                2,000 clk cycles       765 cycles
MBIST fail bits                     one bit per SRAM       72 of 72 runs on the RTL and netlists
TAP mutants                         --                     24 of 24 caught
Hold buffers                        8% of cell area        2.29% partition, 4.86% top (4.65%)
SLVT share                          35% of cells           4.7% partition, 5.5% top (5.8%)
Static IR drop, partition           0.6% per rail          own 0.313% / 0.316%; sign-off 0.121%
Static IR drop, top                 2.4% per rail          own 0.924% / 0.989%; sign-off 2.110%
Partition utilization               54%                    53.8% at the outline, 60.6% at final
Partition channels                  12 um at most          10.83 um
Die areas                           goals                  8,352.3 um2 and 114,084.7 um2 (sign-off)
Spare distance                      20 um and 30 um        18.0 um and 27.7 um (27.3), 12 and 56
                                                           clusters
Register skew, insertion            25 ps, 250 ps          partition 15.6 ps, 222.5 ps; top 26.2 ps
                                                           (24.1)
Partition balance                   30 ps                  copies' means +0.2 to +12.9 ps from the
                                                           top's registers' 404.1 ps at SS
Flat timing, 5 ps                   goal                   setup SS func +9.9, capture +5.3, shift
                                                           +56.0 ps; hold FF +8.2 ps
Router markers, sign-off DRC        0                      0 at both levels
==================================  =====================  ==========================================

The flow's timing against sign-off's (``make extraction-compare``, flow minus
sign-off, ps) is that of run 14 at the partition, and at the top setup at SS
-16.6 ps (func, capture), -24.0 ps (shift) and hold at FF +0.5 ps.

5 Rebuild on a replaced machine
===============================

After the machine was replaced (same tool versions as in the tools
document), ``make signoff`` ran again in a fresh clone of ``a2515f3`` with an
empty ``build/`` and the locked files beside it (124 min 53 s, while a CI
rehearsal shared the cores for the first 15 minutes):

.. code-block:: text

   SIGNOFF PASS wiq_cluster: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS winslow_iq: 30 passed; not applicable: frozen, antenna,
     faults, record
   FAIL  power/own_cells_winslow_iq  26.384 mW of own standard cells at TT,
         0.784 mW over the limit of 25.6 mW
   checks: 10 passed, 1 failed
   fail_bits: 72 passed, 0 failed
   SCAN SHIFT PASS: 24 chains, 18593 flops in order, 13279 cycles

The ``runs/signoff.csv`` that this run wrote is the same bytes as the one
committed from the first release run, so every sign-off figure of release
3.1 came out again. ``signoff run --release`` was not run again.

6 What failed and what went unchecked
=====================================

The top's own standard cells read 26.38 mW against the goal of 25.6 mW
(26.44 mW in run 14: clock network 3.89, registers 6.47, combinational 16.03
mW), and stay in ``signoff/pending``.

The following went unchecked or were left:

* The IDCODE version stays 4, so a test program cannot tell a part of
  release 3.1 from one of release 3.0, whose top chain order differs (three
  more flops, and a new placement). Raising it changes the locked bench
  package, which the repair was not to touch.
* A requester that lowers ``rp_req`` after the third edge after ``rst_n``
  rises still sees one ``rp_ack`` rise at the fifth, without an access
  (block specification, section 10; the bench counts it).
* ``rp_req`` must be low for two cycles in the first reset after power-up or
  a scan load, or the served mark, which has no reset, may hold a request
  unanswered (block specification, section 10).
* On the netlists the bench judges the three outputs 0.2 ns after the
  assertion of ``rst_n``, which a ``clk`` edge can precede where ``rst_n``
  falls in the last 0.2 ns of a cycle. The path from ``rst_n`` through the
  synchronizer's clear to the outputs is bounded only by the asynchronous
  bound of the functional modes' constraints.
* The flat timing of mode capture keeps +5.3 ps at SS against the bar of 5
  ps; sign-off reads the top's capture at +26.5 ps.
* The known limits of release 3.0 that no change touched still hold
  (releases document, section 3.3): two mutants survive at each level, DRC is
  sampled by sign-off's deck, and the SRAMs are the kit's register files with
  one typical view.
