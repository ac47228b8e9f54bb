.. ----------------------------------------------------------------------------
.. 09_closure_release.rst  Notch pins, top clock skew and the release run
.. ----------------------------------------------------------------------------

=====================================================
Run 09: notch pins, top clock skew, release 1.0 run
=====================================================

Run 08 signed off both levels but left three things open: detailed routing
of the top reported 1,122 markers at the notch, the top's register skew was
46.0 ps against the derived 30 ps, and the partition's ECO stage read
sign-off's parasitics when they were newer than its route. This run fixes
each at its cause and then rebuilds both levels from an empty ``build/`` in a
fresh clone of one commit, signs off both and runs every own script, with
``make signoff`` as one command. The RTL is unchanged (frozen at
``9f6bf5a``).

.. image:: images/winslow_iq_final.png
   :alt: Routed top of run 09

1 Causes and fixes
==================

**Router markers at the notch.** The die of the top is a polygon, and the
router takes the notch outside it as a wide obstruction. Each decode pin on
the notch's inner edges ended exactly on the edge, so its end of line stood
at zero spacing from the obstruction (561 end-of-line and 561 short markers
on M4 and M5). Pulling the pins back by one track pitch (48 nm) left 561
spacing markers, since an obstruction counts as wide metal and needs 72 nm.
The pins now stop two track pitches (96 nm) short of the edge, and detailed
routing reports 0 markers at the top, as at the partition.

**The L in the LEF abstract.** The abstract had obstructions over the whole
bounding box, notch included. It is now drawn as the L: an OVERLAP polygon
gives the outline, and each layer's obstructions cover the L less a lane from
each notch pin to the notch edge. The own check ``make abstract-outline``
reads the LEF back with the kit's technology LEF and judged 6 of 6 items on
the release run's abstract; two bad abstracts fail it.

**Top register skew.** Tracing the late registers of run 08 showed that the
seven map-entry clock gates were balanced by the tree builder (their
registers at 283.6 to 290.1 ps at the build, inside a 14.1 ps spread). The
skew came after the build: each queue SRAM's clock gate then climbed the
tree while that brought its SRAM nearer the registers' mean, 66 climbs in
all, and hung heavy, distant loads on buffers that feed whole register
branches.

==============  ======================  ==========================================
Buffer          Loads at build, run 08  Effect
==============  ======================  ==========================================
clkbuf_4_3__f   1, then 8               7 SRAM gates 17 to 45 um away; the input
                                        slew of clkbuf_leaf_5 rose from 10.6 to
                                        40.2 ps
clkbuf_leaf_5   11, then 12             a gate 56.6 um away; 8 ps later edges
clkbuf_4_1_0    1, then 4               3 gates 39 to 58 um away; its delay rose
                                        from 32.0 to 51.5 ps
==============  ======================  ==========================================

The SRAMs now stay on their gates through the tree build, which balances each
gate with its SRAM as it does the registers' gates, and the climbing is gone.
That alone gave 36.1 ps after routing: routing moves the west arm up to 18 ps
later and the east arm up to 8 ps earlier than the tree builder estimated. The
ECO stage now trims the routed skew by moving the highest tree buffer above
the earliest register, whose registers all lie early, to the next slower
threshold flavour (or the one above the latest to a faster one), which keeps
the cell's outline and wires, and takes back a swap that widens the skew. The
clock stage's balance also stops short of the partitions, since the routed
trunk comes out about 30 ps later than estimated, and the ECO stage adds the
buffer that routing leaves missing. Three tree-wide trials of run 08 (one
buffer size, sink clustering, upsizing after routing) are not repeated.

**Top hold at the decode inputs.** The fast-corner hold of the top is set by
the decode inputs into the queue's input register, which sign-off read 2.6 ps
below the flow's extraction in run 08. The ECO round now keeps 8 ps in hand
(was 2) and runs when hold is below that. It added 4 hold buffers on the
extracted routes and rerouted 14 nets.

**Flow without sign-off's output.** The partition's ECO round now always
extracts its own routed wires. From an empty build the partition comes out
bit for bit as in run 08 (same DEF, netlist, parasitics and views).

2 Stage figures
===============

The top's stage figures at the slow corner are listed below, from the
release run's reports. The ECO stage's setup figure is the flow-only bound on
``scan_en`` into ``u_cluster1``, which the flow's merged constraints time at
the functional period and sign-off times only in mode shift (10 ns).

===============  ========  ========  ========  ======  ===========  ============
Stage            Cells     WNS (ps)  Hold      SLVT    Hold cells   Utilization
===============  ========  ========  ========  ======  ===========  ============
clock            47,277    -47.2     +10.0     6.2%    2.58%        43.0%
global route     50,264    -46.7     +10.6     6.2%    6.44%        43.3%
route            50,264    -4.5      +8.4      6.2%    6.44%        43.3%
ECO, extracted   50,269    -29.1     +10.0     6.2%    6.44%        43.3%
===============  ========  ========  ========  ======  ===========  ============

Final global routing left 10 overflowed gcell edges of 9.1 million tracks at
the top (1 at the partition); detailed routing cleared them, and the router
reports 0 markers at both levels after routing and after the ECO round. The
clock stage added three delay buffers at the register tree's root (gap 8.7
ps), and the ECO stage a fourth of 34.6 ps (gap 32.1 ps on the extracted
routes), then two threshold swaps (``clkbuf_leaf_4_clk`` and
``clkbuf_6_3__f_clk``, BUFx12f from LVT to RVT) took the register skew from
33.4 to 23.6 ps. The ECO round added 4 hold buffers and rerouted 14 nets.

3 Release run
=============

The release run is ``make signoff`` in a fresh clone of commit ``8b133ac``
with an empty ``build/``, from 18:59:18 to 20:47:10 UTC on 2026-12-20 (107
min 52 s, exit status 0). It rebuilt both levels to GDS and the hand-off
views (about 12 min), ran ``signoff run --record`` on the partition (25 min,
12 jobs) and then on the top (71 min), with the own checks beside the top's
run. The databases, netlists and parasitics equal those of the working build
bit for bit. The ends of the two reports read:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 896 s
   PASS  mutants      2 of 2 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 1348 s
   PASS  sdc          38 of 38 items passed, 1487 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS wiq_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        90 of 90 items passed, 890 s
   PASS  lvs          7 of 7 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 1721 s
   PASS  clocks       32 of 32 items passed, 2665 s
   PASS  routing      6 of 6 items passed, 3792 s
   PASS  drc          3 of 3 items passed, 4299 s
           note: the deck ran on 236 of the die's 1176 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS winslow_iq: 29 passed; not applicable: lock, frozen, antenna, faults, record

The lock check was not applicable in the clone, which has no copy of the
locked files beside it; ``signoff lock`` in the working tree passed (0 of 2
files changed). Sign-off's figures are listed below, with slack at the slow
(SS) and fast (FF) corners.

============================  ===========================  ===========================
Figure                        Partition                    Top
============================  ===========================  ===========================
Setup slack, SS               +10.6 ps func, capture,      +30.2 ps func, capture,
                              mbist; +8.90 ns shift        mbist; +82.7 ps shift
Hold slack, FF                +9.75 ps in every mode       +7.0 ps in every mode
Hold slack, SS                +18.5 ps                     +11.3 ps
IR drop, VDD and VSS          0.121%, 0.113%               2.011%, 2.104%
Power at the workload         17.2 mW                      155.8 mW, 128.1 mW in SRAMs
Register clock skew           16.8 ps                      32.4 ps
Die area                      8,352 um2 (goal 8,270 to     114,085 um2 (goal 112,900
                              8,440)                       to 115,200)
Cells placed                  29,302                       50,269
Mutants caught                28 of 30, 20 of 20 control   28 of 30, 20 of 20 control
Coverage, lines and branches  99.4%, 99.0%                 98.9%, 94.7%
DRC, router markers           0, 0                         0, 0
============================  ===========================  ===========================

Sign-off's register skew is a figure without a limit here. The block
specification's 30 ps target (section 14) is taken at the slow corner without
derates over the top's own registers, which is how the own flat-timing check
measures it (23.6 ps); sign-off's measure differs and reads 32.4 ps.

4 Own checks
============

The own scripts ran in the release run beside the top's sign-off and all
passed (``build/checks/own.log`` of the clone).

===============================  ================================================  ========
Own check                        Figure                                            Result
===============================  ================================================  ========
Scan chain check, final          10 of 10 items at each level                      pass
Scan shift simulation            24 chains, 18,590 flops read back in order        pass
Four-state reset                 RTL and both final netlists                       pass
Static IR drop, partition        VDD 0.259%, VSS 0.252% (limit 0.6%)               pass
Static IR drop, top              VDD 1.082%, VSS 1.111% (limit 2.4%)               pass
Partition clock                  skew 15.3 ps (25), insertion 246.9 ps (250)       pass
Hold buffers                     partition 5.67%, top 6.55% (8%)                   pass
SLVT share                       partition 4.9%, top 6.2% (35%)                    pass
Flat timing, func                setup +18.6 ps SS, hold +10.0 ps FF               pass
Flat timing, shift               setup +76.1 ps SS, hold +10.0 ps FF               pass
Flat timing, capture and mbist   setup +18.6 ps SS, hold +10.0 ps FF               pass
Top register skew                23.6 ps, 424.8 to 448.4 ps (30)                   pass
Partition balance                +3.5 to +8.7 ps of the top's mean (30)            pass
BIST on the final netlists       692 cycles (2,000)                                pass
Fail bits                        72 of 72 runs, each bit alone for its SRAM        pass
Counter wrap                     unit bench                                        pass
Top abstract read back           6 of 6 items                                      pass
===============================  ================================================  ========

In flat timing the ring's wrap-around link has +182.0 ps of setup, the group
bus to ``u_cluster3`` +156.9 ps, the relay in +340.2 ps and out +263.5 ps.

5 Before and after
==================

The partition is bit for bit that of run 08. The top's figures before and
after are listed below.

================================  ===========================  ===========================
Figure                            Run 08                       Run 09
================================  ===========================  ===========================
Router markers                    1,122                        0
Top register skew, own            46.0 ps                      23.6 ps
Top register skew, sign-off       45.6 ps                      32.4 ps
Partition balance                 -6.5 to +3.2 ps              +3.5 to +8.7 ps
Setup, SS, func                   +33.8 ps                     +30.2 ps
Setup, SS, shift                  +152.1 ps                    +82.7 ps
Hold, FF                          +5.6 ps                      +7.0 ps
Hold, SS                          +17.4 ps                     +11.3 ps
Flat setup, SS, func              +22.9 ps                     +18.6 ps
Flat hold, FF                     +8.2 ps                      +10.0 ps
IR drop, sign-off                 2.10%                        2.10%
Power                             156.2 mW                     155.8 mW
Cells placed                      49,994                       50,269
SLVT share                        6.6%                         6.2%
LEF abstract                      obstructions over the box    the L, notch free
================================  ===========================  ===========================

.. image:: images/wiq_cluster_final.png
   :alt: Routed partition of run 09

6 Not run or not met
====================

* ``make signoff`` does not run sign-off's release bars. They were run after
  it in the same clone, ``signoff run --release`` with its own output folder:
  SIGNOFF PASS at the partition (28 passed, 25 min) and at the top (30
  passed, 82 min), with the record check passing against the figures just
  recorded.
* The DRC deck sampled windows (236 of 1,176 at the top, 36 of 88 at the
  partition) and does not judge 16 rules that stock blocks also break.
* The flow's merged constraints time ``scan_en`` into the partitions at the
  functional period, where it misses by 32.9 ps; sign-off times it in mode
  shift only, where it passes.
* Final global routing left 10 overflowed gcell edges at the top, which
  detailed routing cleared.
* The floorplan checks (``make wiq_cluster-check winslow_iq-check``) are not
  part of ``make signoff``; they passed on the working build, whose databases
  equal the release run's.
