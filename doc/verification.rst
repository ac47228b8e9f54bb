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

2 Runs
======

The runs and the figures that they print are listed below, from sign-off's
bench check at commit ``9f6bf5a`` and the added tests of the following
commit.

================  ===============================================================
Run               Checks
================  ===============================================================
``workload``      six micro-ops per cycle with all 64 registers live and every
                  micro-op writing its own register (``FIGURE uops_per_cycle``
                  6.000), activity for power
``bist``          IDCODE, BYPASS, MBIST start and done through the TAP
                  (``FIGURE bist_cycles`` 692), no group taken and no issue
                  during BIST
``flush``         flush with every stage occupied, two flushes in a row, reuse
                  of the discarded tags, occupancy back to zero
``resets``        ``rst_n`` and ``trst_n`` each alone in mid-traffic and during
                  BIST, an access in the first cycle after each
``regport``       threshold clamp, counter reads and clears during traffic, a
                  threshold write while a group is held
``review``        design review R3, R5, R7 and R8, and the second review's case
                  on the read count
``burst``         one-cluster burst (``FIGURE burst_uops_per_cycle`` 2.286),
                  windows filled with gaps and out of age order
``steering``      2,500 random groups, every register read twice while pending,
                  ties, a late writeback after tag reuse
``wakeup``        the three wakeup distances, tags used in rotation
================  ===============================================================

The nine runs take about 7 s together in Verilator.

3 Coverage and mutants
======================

Sign-off's coverage and mutant checks give the figures below, for the bench
at commit ``9f6bf5a`` and again with the tests for the survivors added. A
mutant that a proof shows to change no output is replaced by another draw.

===========  ==========  ===========  ====================  ====================
Level        Lines       Branches     Caught, all           Caught, control
===========  ==========  ===========  ====================  ====================
winslow_iq   98.9%       94.7%        26, then 28 of 30     17, then 19 of 20
wiq_cluster  99.4%       99.0%        26, then 28 of 30     18, then 19 of 20
===========  ==========  ===========  ====================  ====================

The added tests caught seven of the twelve survivors. Three remain at each
level, and they change nothing that a port can show under stimulus that the
specification allows:

* ``wiq_steer_compare``, bit 2 of the in-group read count inverted. The
  mutated count is zero exactly when the true count is zero, and steering
  uses the count only as zero or not zero. All 4,096 read and write patterns
  of one group agree.
* ``wiq_tag_relay``, the relayed valid bits not reset. Each partition's own
  reset acts one edge after the relayed grants reach it and clears whatever
  they woke, for any reset length.
* ``wiq_mbist``, the read enable inverted against ``running`` (at both
  levels). The controller then compares nothing and sets done a cycle late.
  With fault-free SRAM models the fail bits stay zero, and the bench cannot
  place a fault in an SRAM.
* ``wiq_dispatch_buffer``, two stuck row selects. Each fires only where the
  row already takes the right data, or needs seven micro-ops in the buffer as
  a group of five or six arrives, which the threshold and the pipeline's
  latency never allow.

4 Known gaps
============

The following are not checked by any run:

* A BIST run against a faulty SRAM. No run shows a fail bit set, so the
  per-macro mapping of the fail bits and the controllers' compares are
  untested, as the surviving BIST mutant shows.
* Counter wrap at 2\ :sup:`32`.
* The exact ``rp_ack`` latency after a request.
