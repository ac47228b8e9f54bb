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

1 Changes
=========

The RTL changes are in ``rtl/winslow_iq.sv``, ``rtl/wiq_reset_sync.sv`` and
``rtl/wiq_regport.sv`` (commits ``4a01b3e``, ``56b015f`` and ``693453a``). No
partition file changes.

* The top's logic is held in reset until a copy of the synchronized reset,
  delayed by two flops, has risen, so it leaves reset at the same edge as the
  partitions. In ``test_mode`` the logic takes ``rst_n`` alone, so that the
  capture path from the port stays one mux deep: with the delay after the
  mux, the flow read that path at +4 ps into the cluster map's gate enables.
* ``dec_ready``, ``rp_ack`` and ``iss_valid`` are gated by the synchronizer's
  output and the delayed copy, so they fall with ``rst_n``.
* The register port keeps a served mark through a reset, which only a low
  synchronized request clears. ``rp_ack`` is a reset register again that
  follows the synchronized request outside reset, so every request still held
  at the third edge after ``rst_n`` rises is acknowledged at the fifth, with
  an access only if it was not served before the reset.
* The merged flow constraints no longer time ``rst_n`` to the three outputs as
  a capture input, since only the functional modes have that path.
* The top's global routing repairs late group-bus budgets in up to four
  rounds and leaves misses of up to 40 ps to the ECO, which holds the same
  budgets on extracted wires (section 2).

The block specification, section 10, and the interface description, section
5, give the new edges. The testbench gains ``reset_pulse``, ``reset_regport``
and ``reset_assert``, called by the ``resets`` run.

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
went through three builds:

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
=====  =============================================================  ==================

Build d meets the group-bus budgets on extracted wires (the extraction stage
checks them) with 45,333 cells. Its figures are the flow's.

3 Not run
=========

Sign-off of release 3.1 (``make signoff`` and ``signoff run --release`` on
both levels), the project's own checks on the new layout (scan, IR, power
breakdown, flat timing, extraction comparison) and the new chain lengths and
order were not run, so release 3.1 is not signed off and release 3.0
(commit ``951c60f``) stays the signed-off release. The IDCODE version stays 4,
so a test program cannot tell a part of release 3.1 from one of 3.0, whose
top chain order differs.
