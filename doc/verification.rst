.. ----------------------------------------------------------------------------
.. verification.rst  Testbench, model and their results
.. ----------------------------------------------------------------------------

=======================
Winslow-IQ verification
=======================

1 Approach
==========

The testbench drives the top level's ports only. A decode model sends groups
that keep the renaming rule of the block specification (section 2.2), an
execution model returns writeback updates after delays of 1 to 90 cycles, a
register-port driver runs the four-phase handshake asynchronously to ``clk``,
and a TAP driver runs at 50 MHz.

The reference model compares cycle for cycle. It models the queue, the Q0 to
Q2 pipeline with hold and skid, the cluster map, occupancy, thresholds and
counters, and in each partition the crossbar, the dispatch buffer, the window,
the scoreboard, wakeup and select. It takes occupancy from the issue outputs
that the design shows and predicts ``iss_valid`` and all 92 bits of every
issue slot in every cycle. Rule checks run beside it: each micro-op is shown
once and intact on its steered cluster, no consumer is shown before its
producer plus 1, 2 or 3 cycles, and outputs are low in reset. The model and
the bench were written from the specification, not from the RTL.

The partition is tested where it stands, through the top's bench, in all four
copies.

A monitor times every register-port handshake in every run. ``rp_ack`` must
change at the second rising ``clk`` edge after the edge that first samples a
change of ``rp_req``, for a request and for its release alike (block
specification, section 11), so a synchronizer or handshake that gains or loses
a cycle fails the run. A change is timed when ``rst_n`` is high at all three
edges. A request made during reset is served after the reset ends (block
specification, section 10), which gives no latency for it. The bench times it
as if it were first sampled at the third edge after ``rst_n`` rose, so
``rp_ack`` must rise at the fifth, where the domain has left reset. A request
that was served before the reset and is still held at the third edge must be
acknowledged again at the fifth with the read data of its access, and that is
the only rise of ``rp_ack`` allowed while ``rp_req`` is low. ``dec_ready``,
``rp_ack`` and ``iss_valid`` must fall with ``rst_n`` itself and stay low up to
the fifth edge. The ``resets`` and ``regport`` runs each make one
such request and fail unless it is timed. The driver keeps ``rp_req`` 20 ps
clear of every rising edge, so that the sampling edge is never a race, and
each run must time at least one request.

The SRAM models can take a stuck-at fault for the BIST runs. It is off unless
the plusargs below name the instance, and every other run leaves them out.

=======================  ===============================================  =======
Plusarg                  Meaning                                          Default
=======================  ===============================================  =======
``+sram_fault=PATH``     faulty models are those whose instance path      none
                         contains ``PATH``
``+sram_fault_word=N``   word of the stuck bit                            0
``+sram_fault_bit=N``    bit of the stuck bit                             0
``+sram_fault_value=V``  value that the bit reads                         1
=======================  ===============================================  =======

2 Runs
======

The runs and the figures that they print are listed below, from sign-off's
bench check at commit ``9f6bf5a`` and the tests added since.

================  ===============================================================
Run               Checks
================  ===============================================================
``workload``      six micro-ops per cycle with all 64 registers live and every
                  micro-op writing its own register (``FIGURE uops_per_cycle``
                  6.000), activity for power
``bist``          IDCODE, BYPASS, MBIST start and done through the TAP, no
                  group taken and no issue during BIST. From release 2.0 on
                  it is in the partition's bench list only; at the top,
                  ``tap_start`` prints ``FIGURE bist_cycles`` (section 2.1;
                  692 at commit ``9f6bf5a``)
``bist_fault``    BIST through the TAP with one SRAM model stuck at a bit: the
                  fail bit of exactly that SRAM is set and the other 27 are
                  clear, done within 2,000 cycles, and the fail bits read zero
                  in mid-run. The top faults payload SRAM 21 (partition 2, column
                  1), the partition's bench payload SRAM 15 (partition 0,
                  column 3); the top's run of queue SRAM 7 was dropped at
                  release 2.0, since ``tap_status`` faults queue SRAM 0. Every SRAM is
                  faulted in turn by ``make fail-bits`` (section 3)
``flush``         flush with every stage occupied, two flushes in a row, reuse
                  of the discarded tags, occupancy back to zero
``resets``        ``rst_n`` and ``trst_n`` each alone in mid-traffic and during
                  BIST, an access in the first cycle after each, a threshold
                  write made during reset and timed after it, and the tests
                  ``reset_pulse`` (a 300 ps ``rst_n`` pulse between two edges
                  behind 24 dependent micro-ops), ``reset_regport`` (``rst_n``
                  between ``rp_ack`` and the fall of ``rp_req``, and an
                  acknowledge lost to the assertion) and ``reset_assert``
                  (``rst_n`` falling in full traffic just after ``rp_ack``
                  rose), each also runnable alone by its name
``regport``       threshold clamp, counter reads and clears during traffic, a
                  threshold write while a group is held, requests raised during
                  reset and in the first cycle after it
``review``        design review R3, R5, R7 and R8, and the second review's case
                  on the read count
``burst``         one-cluster burst (``FIGURE burst_uops_per_cycle`` 2.286),
                  windows filled with gaps and out of age order
``steering``      2,500 random groups, every register read twice while pending,
                  ties, a late writeback after tag reuse
``wakeup``        the three wakeup distances, tags used in rotation, and a last
                  phase of reused tags (design review, P1): a group whose six
                  micro-ops all go to one cluster takes tags that earlier
                  producers wrote back, and the next group reads them in every
                  cluster, so that the clusters that took no slot must clear
                  them and wake their readers 1, 2 or 3 cycles after the new
                  producer, never earlier
================  ===============================================================

With IDCODE version 4 the top's twelve runs took 19.5 s together in
Verilator and the partition's ten 7.4 s, as sign-off's bench check measured
them. ``make scoreboard-clear-cases`` runs ``wakeup`` and its last phase
alone on RTL whose partitions clear only the destinations of the slots they
take, and on RTL that loads the group register only when a slot is taken.
Both must fail and the unchanged RTL must pass.

The counters wrap at 2\ :sup:`32`, which no run can reach: a counter gains at
most six events a cycle, so a wrap needs about 7 x 10\ :sup:`8` cycles. A
unit bench of the register port (``make counter-wrap``) loads each of the
seven counters near the top, counts it across through its event inputs and
reads it through the handshake. It checks the wrap of the counter and of the
read, which adds the events of the cycle before the access.

2.1 TAP runs
------------

The TAP of release 1.1 is part of the RTL from release 2.0 on (test
datasheet, sections 7 and 8), and its runs are part of the testbench. Every
BIST start in the bench, those of ``bist`` and ``bist_fault`` included, reads
IDCODE first and follows the procedure that its version selects. IDCODE
must read ``0x45751001`` (version 4, releases 3.0 and 3.1), and versions 2 to 4 take
the procedure of release 1.1: ``rst_n`` is applied, MBIST_START is written 0 and then 1 with one-bit
scans, and MBIST is polled with one-bit scans until done reads 1. The TAP
runs are listed below.

================  ===============================================================
Run               Checks
================  ===============================================================
``tap_status``    a run to done with queue SRAM 0 stuck at 1 in word 0, bit 0,
                  then status reads of 0, 1, 2, 28, 29 and 30 bits and one of 29
                  bits through Pause-DR, all shifting in ones. Done, the fail
                  bits and the start level must be kept over every read and
                  over a further BIST time
``tap_start``     the procedure of section 8.1 of the test datasheet
                  (``FIGURE bist_cycles``), zero-shift accesses to MBIST_START
                  with the level high and low, which start nothing, and 29-bit
                  writes under code 1001, which leave the level at bit 28. Then
                  a write of 0 that goes on from Update-DR straight to the next
                  scan, which must capture it, and a write of 1 held in Pause-DR
                  for a BIST time and ended through Exit2-DR, after which one
                  full run must follow
``tap_legacy``    IDCODE after the TAP reset and by its code, BYPASS on the 13
                  other codes, and ``trst_n`` and Test-Logic-Reset each during
                  a run, which go on to the same result. Then release 1.0's
                  procedure after ``rst_n`` starts nothing and reads done 0.
                  After a run and a scan load, which shifts ones into the
                  chains where there are any, the procedure that the version
                  selects reads done 0 after its ``rst_n`` and then the result
                  of a new run, with payload SRAM 19 stuck at 0
================  ===============================================================

At release 1.1 these runs belonged to the ECO's own sign-off configuration,
which ran the bench of release 1.0 with the patch in ``eco/`` on a copy of
the sources. From release 2.0 on they are in the design file's bench list,
which sign-off runs at both levels, with twelve runs: ``workload``,
``bist_fault`` (payload SRAM 21), ``flush``, ``resets``, ``regport``,
``review``, ``burst``, ``steering``, ``wakeup`` and the three above. It
leaves out ``bist``, whose figure ``tap_start`` prints, and the
``bist_fault`` run of queue SRAM 7, since ``tap_status`` faults a queue SRAM.

``FIGURE bist_cycles`` is counted from the end of the scan that writes 1 into
MBIST_START to the capture of the first poll that reads done. It is 765
on the bench of release 2.0, 765 on that of release 1.1 and 692 on that of
release 1.0, which counted from the end of its 29-bit write. The ``clk`` side
of BIST is unchanged, and the difference from release 1.0 lies in the polls.
The procedure of release 1.1 loads MBIST, 10 ``tck`` cycles, between the
write and the first poll, and the polls come every 6 ``tck`` cycles (108
``clk`` cycles), so the first capture after done falls 4 ``tck`` cycles
later. Release 1.0's bench with the same load before its polls gives 764.

``tap_status`` is the failing case of release 1.0. At release 1.1, ``make
eco-case-release-1.0`` ran it on release 1.0's RTL and on the patched RTL,
both with the bench of release 1.1. On release 1.0 the run reported IDCODE
version 1 as a failure and went on with that release's procedure, 29-bit
writes of 0 and then 1 under code 1000 and full polls that keep bit 0 at 1,
because code 1001 selects BYPASS there. Every status read then wrote the
start level from the bit that ends in bit 0. The target passed only if a
read shorter than 29 bits lost the result and the run on the patched RTL
printed ``BENCH PASS``. It printed the lines below (run 10).

.. code-block:: text

   caught eco-case-release-1.0: BENCH FAIL cycle 6989: status read of 0 bits lost the BIST result: MBIST status 00000000 after it, expected 00000003, BIST restarted
   caught eco-case-release-1.0: BENCH FAIL cycle 8464: status read of 1 bits lost the BIST result: MBIST status 00000000 after it, expected 00000003, BIST restarted
   PASS  eco-case  tap_status on the patched RTL

The zero-shift read restarts BIST from done, because the full check read
before it had written the level 0, and the one-bit read restarts it from the
fail bit of queue SRAM 0. The reads of 2 and 28 bits put clear fail bits into
bit 0 and keep the result. The reads of 29 and 30 bits lose it as well, since
they put a 1 from ``tdi`` into bit 0. On the TAP of releases 1.1 and 2.0
every read keeps the result. From release 2.0 on, release 1.0 is rebuilt
from its own commit, and its status register stands as a TAP mutant below
(``tap_mutant_release_1_0_status``).

The TAP has a mutant set of its own, because sign-off's draw spans the whole
design and may place few mutants in the TAP. Each of the 24 cases in
``tests/cases/tap_mutant_*.sed`` changes one point of ``rtl/wiq_tap.sv``,
among them the decode of MBIST and MBIST_START, the value that MBIST_START
captures, the state, instruction and bit that write the start level, the
order of done and the fail bits, the clearing of the level by ``trst_n`` and
Test-Logic-Reset, the qualification of the fail bits by the synchronized done
and the Exit2-DR and Update-DR transitions. Three of them are new in release
2.0: an IDCODE version of 1, which selects the procedure of release 1.0, a
version that no procedure takes, and status reads that write the start level
as in release 1.0. With version 4 in the RTL the refused version is 5 and the
case of a wrong but accepted version leaves it at 3, which the exact IDCODE
compare catches. ``make tap-mutants`` runs
``tap_status``, ``tap_start`` and ``tap_legacy`` with their arguments from the
design file, and the TAP's unit bench, with each mutant in place and once
without one, and writes the logs to ``build/checks/tap-mutants``. A mutant
counts as caught when one of the four runs fails, and every run must pass
without a mutant. At release 1.1 all 20 cases of that release were caught
(run 10), in release 2.0 all 24 cases were caught (run 11), and with IDCODE
version 4 all 24 are caught again.

Four mutants survived the first version of the tests at release 1.1: a
level written in Exit1-DR, an Exit2-DR that skips Update-DR, an Update-DR
that leaves for Select-IR-Scan, and fail bits qualified by done ahead of its
synchronizer. The last two checks of ``tap_start`` above catch the first
three. For the fourth, the unit bench raises done half a ``tck`` cycle
before a Capture-DR under MBIST during a failing run and requires the fail
bits to read zero. That mutant and the one with unqualified fail bits are
caught by the unit bench alone, since none of the three runs reads the
status while a run is under way.

2.2 Checks of release 2.0
-------------------------

Release 2.0 adds the checks below to the own scripts, for the spare cells,
the new chain order, the IDCODE version and the flow's constraints. Each
check that the project writes is seen to fail on the bad inputs named, which
are kept in ``tests/cases``.

==========================  ==========================================================  ===========================================
Check                       Holds                                                       Bad inputs, each must fail
==========================  ==========================================================  ===========================================
TAP runs (section 2.1)      IDCODE reads ``0x45751001``, and the procedure that the     the TAP mutants of versions 1, 3 and 5
                            version selects runs BIST to done within 2,000 cycles       (``make tap-mutants``)
                            after a scan-like load of done and fail flops, on the RTL
                            and the final netlists
scan check                  chain count, lengths and lockup latches as release 1.0,     ``scan_spare_clocked`` and
(``make scan-check``)       every functional flop on a chain, spare flops found by      ``scan_top_spare_clocked``, one spare
                            their connections (clock pin on a tie net) and off the      flop's clock pin moved to ``clk`` in the
                            chains                                                      partition and at the top
floorplan check             every spare cluster complete and tied, and the largest      ``floorplan_spare_cluster_removed``,
(``make check``)            distance from a register to the centre of a complete        ``floorplan_spare_clusters_incomplete``
                            cluster, 20 um in a partition and 30 um at the top          and ``floorplan_spare_input_untied``, at
                            (block specification, section 14.1), with the other         both levels (CI: the partition)
                            floorplan targets, on the legalized placement
flow, every stage,          every spare cell where it was placed, of the same master    ``spares_guard_moved`` and
``make spare-guard-cases``  and orientation, and none lost, from placement on           ``spares_guard_removed``, a spare flop
                                                                                        moved one site and a spare gate deleted
spare-cell list             every cluster complete and every input on its tie net,      none of its own, the floorplan cases
(``make spare-lists``)      before the list is written                                  judge the same rules
shift simulation            all 24 chains on the final netlists, read with the chain    the cases of the chain order writer
(``make scan-sim``)         order file of release 2.0                                   (test datasheet, section 3.3)
``scan_en`` assertion       every change of ``scan_en`` in a ``clk`` cycle at least     ``scan_en_bench_functional_clock`` and
(``make scan-en-cases``)    nine functional periods long, in the top's testbench and    ``scan_en_shift_functional_clock``, each
                            the shift testbench                                         bench shifting at the functional period
``signoff lock``            the locked limits, run in the working tree at the           none, sign-off's own check
                            release commit, since a clean clone has no lock beside it
==========================  ==========================================================  ===========================================

The flow's merged constraints time ``scan_en`` with a multicycle of 9
functional periods for setup and 8 for hold, that is at the shift period of
10 ns with hold at the launching edge, as sign-off does in mode shift.
Release 1.0's flow timed it at the functional period and reported a miss of
32.9 ps into ``u_cluster1`` that sign-off did not (run 09). The multicycle
holds only if ``scan_en`` changes in no ``clk`` cycle shorter than nine
functional periods, which both testbenches assert (test datasheet, section
6). ``make scan-en-cases`` runs ``tap_legacy``, which loads the chains, on
the RTL and requires it to pass with changes of ``scan_en`` checked, and
then each bad input, which must fail on the assertion.

The flow also reports the worst paths of each routed level by mode (``make
modes``). In release 2.0 it timed each level once a mode, with both corners
in one session and the constraints read before the parasitics. In run 11 it
found sign-off's worst path of every mode at the partition and of mode shift
at the top, and elsewhere at the top the two differed by their parasitics,
up to 12 ps on setup and 10 ps on hold (run 11, section 3). From release 3.0
on it times each mode and corner in a session of its own and reads the SPEF
before the mode's constraints, as sign-off does. The order matters because
the port budgets count from the register nearest the mean clock arrival,
which is chosen while the constraints are read. On release 2.0's partition
the change moved the flow from 5.6 ps optimistic to 1.4 ps pessimistic
against sign-off on setup at SS, and from 4.8 ps optimistic to 0.8 ps
pessimistic on setup at FF. Hold did not move, as the flow and sign-off time
the same placement. ``make extraction-compare`` tables the flow's worst setup
and hold beside sign-off's for each mode and corner at both levels, from the
mode reports and a sign-off run's report. On release 3.0's release build (run 14, section
6) the flow reads setup at SS 15.0 ps (partition) and 16.6 ps (top) worse
than sign-off, and hold at FF 3.1 ps and 1.2 ps better, the partition's on
the same edge-input path in both. On release 3.1's release build (run 15,
section 4) the partition reads as in run 14, and the top's setup at SS 16.6
ps (func, capture) and 24.0 ps (shift) worse than sign-off and its hold at FF
0.5 ps better.

3 MBIST fail bits
=================

``make fail-bits`` runs ``test=bist_fault`` once for every SRAM, with a stuck
bit armed in that SRAM's model alone. A run passes when the MBIST register
reads done with exactly that SRAM's fail bit set and the other 27 clear, when
exactly one model reports the fault at the instance and cell that the run
named, and when the bench passes. The expected bit of every SRAM is taken from
``tests/fail_bits.txt``, which follows the block specification (section 12.1)
and not the RTL, so a swapped bit fails. Even bits are faulted at word 0, data
bit 0, stuck at 1, and odd bits at the last word and the top data bit, stuck
at 0, so that both ends of each SRAM's share of the read bus are used.

Every SRAM runs on the benches below. The netlists are the final ones of both
levels under ``CHECK_BUILD``, read with the kit's cell models and without
timing, as in ``make bist``. Any other stage fails the target. The flop and
latch models of these runs carry 0.1 ns from clock or clear to output, so
every run with the top's netlist (``make bist``, ``make tap-netlist``, the
fail-bit runs and the power breakdown's activity run) passes
``+reset_output_settle_ns=0.2`` to the testbench, which then judges
``dec_ready``, ``rp_ack`` and ``iss_valid`` 0.2 ns after ``rst_n`` falls
instead of at once. On the layout of release 3.1 these runs fail without it
(run 15, section 2).

=================  ============================================================  ====
Bench              Design under test                                             Runs
=================  ============================================================  ====
RTL                RTL of both levels                                            28
Top netlist        final netlists of the top and of the partition                28
Partition netlist  the top's RTL with the partition's final netlist in all four  16
                   copies
=================  ============================================================  ====

The partition's own bench is the top's testbench, which holds the partition
in all four copies and reads all 28 fail bits through the top's TAP. The
partition's netlist holds only its four payload SRAMs, so its runs cover bits
12 to 27. The queue SRAMs are RTL there and are covered by the RTL runs.

The results of run 09, the release run of commit ``8b133ac``, are listed
below. All 72 runs passed on the final netlists of both levels. The target
runs six simulations at once, each on one thread, and takes about a minute of
wall time. ``make signoff`` runs it with the other own checks. On the final
netlists of release 2.0, 72 of the 72 runs passed (run 11).

=================================================  ===  ====  ===========  =================
SRAM instance                                      Bit  RTL   Top netlist  Partition netlist
=================================================  ===  ====  ===========  =================
u_queue.g_bank[0].u_sram.u_memory                  0    pass  pass         not run
u_queue.g_bank[1].u_sram.u_memory                  1    pass  pass         not run
u_queue.g_bank[2].u_sram.u_memory                  2    pass  pass         not run
u_queue.g_bank[3].u_sram.u_memory                  3    pass  pass         not run
u_queue.g_bank[4].u_sram.u_memory                  4    pass  pass         not run
u_queue.g_bank[5].u_sram.u_memory                  5    pass  pass         not run
u_queue.g_bank[6].u_sram.u_memory                  6    pass  pass         not run
u_queue.g_bank[7].u_sram.u_memory                  7    pass  pass         not run
u_queue.g_bank[8].u_sram.u_memory                  8    pass  pass         not run
u_queue.g_bank[9].u_sram.u_memory                  9    pass  pass         not run
u_queue.g_bank[10].u_sram.u_memory                 10   pass  pass         not run
u_queue.g_bank[11].u_sram.u_memory                 11   pass  pass         not run
u_cluster0.u_issue.g_column[0].u_payload.u_memory  12   pass  pass         pass
u_cluster0.u_issue.g_column[1].u_payload.u_memory  13   pass  pass         pass
u_cluster0.u_issue.g_column[2].u_payload.u_memory  14   pass  pass         pass
u_cluster0.u_issue.g_column[3].u_payload.u_memory  15   pass  pass         pass
u_cluster1.u_issue.g_column[0].u_payload.u_memory  16   pass  pass         pass
u_cluster1.u_issue.g_column[1].u_payload.u_memory  17   pass  pass         pass
u_cluster1.u_issue.g_column[2].u_payload.u_memory  18   pass  pass         pass
u_cluster1.u_issue.g_column[3].u_payload.u_memory  19   pass  pass         pass
u_cluster2.u_issue.g_column[0].u_payload.u_memory  20   pass  pass         pass
u_cluster2.u_issue.g_column[1].u_payload.u_memory  21   pass  pass         pass
u_cluster2.u_issue.g_column[2].u_payload.u_memory  22   pass  pass         pass
u_cluster2.u_issue.g_column[3].u_payload.u_memory  23   pass  pass         pass
u_cluster3.u_issue.g_column[0].u_payload.u_memory  24   pass  pass         pass
u_cluster3.u_issue.g_column[1].u_payload.u_memory  25   pass  pass         pass
u_cluster3.u_issue.g_column[2].u_payload.u_memory  26   pass  pass         pass
u_cluster3.u_issue.g_column[3].u_payload.u_memory  27   pass  pass         pass
=================================================  ===  ====  ===========  =================

The target writes this table to ``build/checks/fail_bits/fail_bits.txt`` and
fails on a missed bit, a missing log, a bench failure or a result line that it
cannot read. ``make fail-bits-cases`` runs the bad inputs in ``tests/cases``.
One swaps the expected bits of bank 3's halves, so that the map disagrees
with a correct design, and the other swaps partitions 1 and 2 in the top's fail
bus, so that the RTL disagrees with a correct map. Both cases are caught, on
bits 6 and 7 and on bits 16 to 23.

4 Coverage and mutants
======================

Sign-off's coverage and mutant checks give the figures below, for the bench
at commit ``9f6bf5a``, again with the tests for the survivors added, and once
more at both levels with the ``bist_fault`` runs (run 08). A mutant that a proof
shows to change no output is replaced by another draw. The rows marked 2.0
are those of the release run of release 2.0 (run 11).

===============  ==========  ===========  ====================  ====================
Level            Lines       Branches     Caught, all           Caught, control
===============  ==========  ===========  ====================  ====================
winslow_iq       98.9%       94.7%        26, then 28 of 30     17, 19, then 20 of 20
wiq_cluster      99.4%       99.0%        26, then 28 of 30     18, 19, then 20 of 20
winslow_iq 2.0   99.8%       99.7%        28 of 30              20 of 20
wiq_cluster 2.0  99.4%       99.0%        28 of 30              20 of 20
===============  ==========  ===========  ====================  ====================

The added tests caught seven of the twelve survivors, and the ``bist_fault``
runs one more at each level. The others change nothing that a port can show
under stimulus that the specification allows:

* ``wiq_steer_compare``, bit 2 of the in-group read count inverted. The
  mutated count is zero exactly when the true count is zero, and steering
  uses the count only as zero or not zero. All 4,096 read and write patterns
  of one group agree.
* ``wiq_tag_relay``, the relayed valid bits not reset. Each partition's own
  reset acts one edge after the relayed grants reach it and clears whatever
  they woke, for any reset length.
* ``wiq_mbist``, the read enable inverted against ``running``. The
  controller then compares nothing and sets done a cycle late. With
  fault-free SRAM models the fail bits stay zero, so it survived until the
  ``bist_fault`` runs, which expect a fail bit that such a controller cannot
  set. The mutant checks of run 08 catch it at both levels (all 20 control
  mutants caught).
* ``wiq_dispatch_buffer``, two stuck row selects. Each fires only where the
  row already takes the right data, or needs seven micro-ops in the buffer as
  a group of five or six arrives, which the threshold and the pipeline's
  latency never allow.

5 Known gaps
============

The following are not checked, or only in part:

* That ``dec_ready``, ``rp_ack`` and ``iss_valid`` fall with ``rst_n`` is
  judged at once on the RTL and 0.2 ns after the assertion on the netlists
  (section 3), where a ``clk`` edge can come first if ``rst_n`` falls in the
  last 0.2 ns of a cycle. The routed path from ``rst_n`` through the
  synchronizer's clear to the three outputs is held only by the asynchronous
  bound of the functional modes' constraints.

* Counter wrap at 2\ :sup:`32` at the block's ports. It is checked only in the
  unit bench, on counters loaded near the top (section 2).
* The fail-bit runs of every SRAM (section 3) are outside CI, whose bench
  runs fault three SRAMs, and run with ``make signoff``. Each SRAM is faulted
  at one bit only.
* The ``resets`` run of the release 1.0 bench asserts ``trst_n`` 2,000 ns
  after the BIST start, after the run of about 720 ns has ended, so on
  release 1.0 a ``trst_n`` during a run is not exercised. The bench of
  release 1.1 and later asserts it mid-run.
* The state that finding E1 describes, done high with no fail bit after
  scan, is loaded exactly only in the TAP's unit bench, on the RTL. On the
  netlists ``tap_legacy`` shifts ones through every chain, which also sets
  the start and active flops, so a real BIST run follows the load.
* In ``tap_legacy``, a TAP reset during a run is judged not to restart BIST
  by time: done must come within 150 cycles of an undisturbed run, where a
  restart adds about 260 to 320.
* The bench reports a wrong IDCODE version and goes on, where a test
  program would stop.
* The spare cells are not simulated in function. The bench runs on the RTL,
  which has none, and on the final netlists, where every spare input is tied
  low and every output is open. The floorplan check and the flow's spare
  count judge them.
* The flow's check that every spare stays in place after each stage is seen
  to fail on a bad input only in the placed partition, where ``make
  spare-guard-cases`` moves one spare and deletes another and both are
  caught. It has not been run on a bad input at the top or at a later stage.
* The partition's ECO floor for hold (6 ps) allows for 0.3 ps of the flow's
  optimism at FF, from run 13, while run 14 read 3.1 ps on one edge input;
  the release keeps +6.0 ps at sign-off, but no check ties the floor to the
  latest comparison.
* No metal-only change has been made with the spares. The way such a change
  uses them (integration notes, section 7) is written from the layout and the
  checks above and has not been exercised.
