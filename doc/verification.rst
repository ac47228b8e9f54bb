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
from the first edge that samples ``rst_n`` high, because the reset
synchronizer releases at the next one, so ``rp_ack`` must rise at the third
edge after ``rst_n`` rose. The ``resets`` and ``regport`` runs each make one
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
``bist``          IDCODE, BYPASS, MBIST start and done through the TAP
                  (``FIGURE bist_cycles`` 692), no group taken and no issue
                  during BIST
``bist_fault``    BIST through the TAP with one SRAM model stuck at a bit: the
                  fail bit of exactly that SRAM is set and the other 27 are
                  clear, done within 2,000 cycles, and the fail bits read zero
                  in mid-run. The top faults queue SRAM 7 (bank 3, upper half)
                  and payload SRAM 21 (partition 2, column 1), the partition's
                  bench payload SRAM 15 (partition 0, column 3). Every SRAM is
                  faulted in turn by ``make fail-bits`` (section 3)
``flush``         flush with every stage occupied, two flushes in a row, reuse
                  of the discarded tags, occupancy back to zero
``resets``        ``rst_n`` and ``trst_n`` each alone in mid-traffic and during
                  BIST, an access in the first cycle after each, a threshold
                  write made during reset and timed after it
``regport``       threshold clamp, counter reads and clears during traffic, a
                  threshold write while a group is held, requests raised during
                  reset and in the first cycle after it
``review``        design review R3, R5, R7 and R8, and the second review's case
                  on the read count
``burst``         one-cluster burst (``FIGURE burst_uops_per_cycle`` 2.286),
                  windows filled with gaps and out of age order
``steering``      2,500 random groups, every register read twice while pending,
                  ties, a late writeback after tag reuse
``wakeup``        the three wakeup distances, tags used in rotation
================  ===============================================================

The top's eleven runs take 9.4 s together in Verilator and the partition's ten
8.8 s, as sign-off's bench check measured them.

The counters wrap at 2\ :sup:`32`, which no run can reach: a counter gains at
most six events a cycle, so a wrap needs about 7 x 10\ :sup:`8` cycles. A
unit bench of the register port (``make counter-wrap``) loads each of the
seven counters near the top, counts it across through its event inputs and
reads it through the handshake. It checks the wrap of the counter and of the
read, which adds the events of the cycle before the access.

2.1 Release 1.1
---------------

Release 1.1 changes only the TAP (test datasheet, sections 7 and 8). Its
testbench is release 1.0's with the patch in ``eco/``, which ``make
eco-source`` applies to a copy of the sources under ``build/eco/src``. Every
BIST start in it, those of ``bist`` and ``bist_fault`` included, follows the
procedure of release 1.1: IDCODE bits 31:28 must read 2, ``rst_n`` is applied,
MBIST_START is written 0 and then 1 with one-bit scans, and MBIST is polled
with one-bit scans until done reads 1. The runs added for the release are
listed below.

================  ===============================================================
Run               Checks
================  ===============================================================
``tap_status``    a run to done with queue SRAM 0 stuck at 1 in word 0, bit 0,
                  then status reads of 0, 1, 2, 28, 29 and 30 bits and one of 29
                  bits through Pause-DR, all shifting in ones. Done, the fail
                  bits and the start level must be kept over every read and
                  over a further BIST time
``tap_start``     the 1.1 procedure (``FIGURE bist_cycles`` 765), zero-shift
                  accesses to MBIST_START with the level high and low, which
                  start nothing, and 29-bit writes under code 1001, which leave
                  the level at bit 28. Then a write of 0 that goes on from
                  Update-DR straight to the next scan, which must capture it,
                  and a write of 1 held in Pause-DR for a BIST time and ended
                  through Exit2-DR, after which one full run must follow
``tap_legacy``    IDCODE after the TAP reset and by its code, BYPASS on the 13
                  other codes, and ``trst_n`` and Test-Logic-Reset each during
                  a run, which go on to the same result. Then release 1.0's
                  procedure after ``rst_n`` starts nothing and reads done 0.
                  After a run and a scan load, which shifts ones into the
                  chains where there are any, the 1.1 procedure reads done 0
                  after its ``rst_n`` and then the result of a new run, with
                  payload SRAM 19 stuck at 0
================  ===============================================================

Sign-off's configuration of the ECO takes the twelve runs ``workload``,
``bist_fault`` (payload SRAM 21), ``flush``, ``resets``, ``regport``,
``review``, ``burst``, ``steering``, ``wakeup`` and the three above. It leaves
out ``bist``, whose figure ``tap_start`` prints, and the ``bist_fault`` run of
queue SRAM 7, since ``tap_status`` faults a queue SRAM. All twelve pass on the
patched RTL.

``FIGURE bist_cycles`` is counted from the end of the scan that writes 1 into
MBIST_START to the capture of the first poll that reads done. It is 765 on
the bench of release 1.1 and 692 on that of release 1.0, which counted from
the end of its 29-bit write. The ``clk`` side of BIST is unchanged, and the
difference lies in the polls. The 1.1 procedure loads MBIST, 10 ``tck``
cycles, between the write and the first poll, and the polls come every 6
``tck`` cycles (108 ``clk`` cycles), so the first capture after done falls 4
``tck`` cycles later. Release 1.0's bench with the same load before its polls
gives 764.

``tap_status`` is the failing case of release 1.0. ``make
eco-case-release-1.0`` runs it, with the arguments of the ECO's bench list,
on release 1.0's RTL and on the patched RTL, both with the 1.1 testbench, and
writes the logs to ``build/checks-eco/case``. On release 1.0 the run reports
IDCODE version 1 as a failure and goes on with that release's procedure,
29-bit writes of 0 and then 1 under code 1000 and full polls that keep bit 0
at 1, because code 1001 selects BYPASS there. Every status read then writes
the start level from the bit that ends in bit 0. After each read that loses
the result, the run waits for the run that the read started, so that the next
read meets a result again. The target passes only if a read shorter than 29
bits loses the result and the run on the patched RTL prints ``BENCH PASS``.
It prints the lines below.

.. code-block:: text

   caught eco-case-release-1.0: BENCH FAIL cycle 6989: status read of 0 bits lost the BIST result: MBIST status 00000000 after it, expected 00000003, BIST restarted
   caught eco-case-release-1.0: BENCH FAIL cycle 8464: status read of 1 bits lost the BIST result: MBIST status 00000000 after it, expected 00000003, BIST restarted
   PASS  eco-case  tap_status on the patched RTL

The zero-shift read restarts BIST from done, because the full check read
before it had written the level 0, and the one-bit read restarts it from the
fail bit of queue SRAM 0. The reads of 2 and 28 bits put clear fail bits into
bit 0 and keep the result. The reads of 29 and 30 bits lose it as well, since
they put a 1 from ``tdi`` into bit 0. On the patched RTL every read keeps the
result.

The patched TAP has a mutant set of its own, because sign-off's draw spans
the whole design and may place few mutants in the TAP. Each of the 20 cases
in ``tests/cases/tap_mutant_*.sed`` changes one point of the patched
``wiq_tap.sv``, among them the decode of MBIST and MBIST_START, the value that
MBIST_START captures, the state, instruction and bit that write the start
level, the IDCODE version, the order of done and the fail bits, the clearing
of the level by ``trst_n`` and Test-Logic-Reset, the qualification of the fail
bits by the synchronized done and the Exit2-DR and Update-DR transitions.
``make eco-tap-mutants`` runs ``tap_status``, ``tap_start`` and ``tap_legacy``
with their arguments from the ECO's bench list, and the TAP's unit bench, on
the patched RTL with each mutant in place and once without one, and writes
the logs to ``build/checks-eco/mutants``. A mutant counts as caught when one
of the four runs fails, and every run must pass without a mutant. All 20 are
caught. Four survived the first version of the tests: a level written in
Exit1-DR, an Exit2-DR that skips Update-DR, an Update-DR that leaves for
Select-IR-Scan, and fail bits qualified by done ahead of its synchronizer.
The last two checks of ``tap_start`` above catch the first three. For the
fourth, the unit bench raises done half a ``tck`` cycle before a Capture-DR
under MBIST during a failing run and requires the fail bits to read zero.
That mutant and the one with unqualified fail bits are caught by the unit
bench alone, since none of the three runs reads the status while a run is
under way.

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
timing, as in ``make bist``. Any other stage fails the target.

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
wall time. ``make signoff`` runs it with the other own checks.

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
shows to change no output is replaced by another draw.

===========  ==========  ===========  ====================  ====================
Level        Lines       Branches     Caught, all           Caught, control
===========  ==========  ===========  ====================  ====================
winslow_iq   98.9%       94.7%        26, then 28 of 30     17, 19, then 20 of 20
wiq_cluster  99.4%       99.0%        26, then 28 of 30     18, 19, then 20 of 20
===========  ==========  ===========  ====================  ====================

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

* Counter wrap at 2\ :sup:`32` at the block's ports. It is checked only in the
  unit bench, on counters loaded near the top (section 2).
* The fail-bit runs of every SRAM (section 3) are outside CI, whose bench
  runs fault three SRAMs, and run with ``make signoff``. Each SRAM is faulted
  at one bit only.
* The ``resets`` run of the release 1.0 bench asserts ``trst_n`` 2,000 ns
  after the BIST start, after the run of about 720 ns has ended, so on
  release 1.0 a ``trst_n`` during a run is not exercised. The release 1.1
  bench asserts it mid-run.
* The state that finding E1 describes, done high with no fail bit after
  scan, is loaded exactly only in the TAP's unit bench, on the RTL. On the
  netlists ``tap_legacy`` shifts ones through every chain, which also sets
  the start and active flops, so a real BIST run follows the load.
* In ``tap_legacy``, a TAP reset during a run is judged not to restart BIST
  by time: done must come within 150 cycles of an undisturbed run, where a
  restart adds about 260 to 320.
* The bench reports a wrong IDCODE version and goes on, where a test
  program would stop.
