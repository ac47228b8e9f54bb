.. ----------------------------------------------------------------------------
.. 11_release_2_0.rst  Spare cells, TAP in the sources and the release 2.0 run
.. ----------------------------------------------------------------------------

==================================
Run 11: release 2.0
==================================

Release 2.0 is a full-layer revision. The TAP of release 1.1 is written into
``rtl/wiq_tap.sv`` with the IDCODE version at 3, both levels carry clusters
of spare cells so that a later stepping can change metal and via masks only,
the flow's constraints time ``scan_en`` as sign-off's modes do, and both
levels are rebuilt and signed off. Outlines, floorplan, ports, clock
structure and the partition's RTL are those of release 1.0.

.. image:: images/winslow_iq_spares.png
   :alt: Routed top with its 56 spare clusters framed in red

.. image:: images/wiq_cluster_spares.png
   :alt: Routed partition with its 12 spare clusters framed in red

The pictures (``make spare-images``) show the routed top and partition from
their final DEFs: standard cells in light grey, registers in dark grey,
partitions and SRAMs in blue, and each spare cluster in red inside a frame 8
um wider than the cluster.

1 Sources
=========

``rtl/wiq_tap.sv`` takes release 1.1's TAP (design review, finding E1), the
one change to the frozen RTL (Runs, section RTL freeze), with IDCODE
``0x35751001``. The top's testbench reads the version field and picks the
BIST procedure by it (finding S1): version 1 takes release 1.0's procedure,
versions 2 and 3 take release 1.1's, and any other refuses the part.
``tap_legacy`` ends with S1's case: after a scan-like load of ones into the
chains, the chosen procedure runs BIST to done in 765 ``clk`` cycles and
takes a result only once done was read low after the start. The design
file's twelve runs now hold release 1.1's three TAP runs: ``bist`` is folded
into ``tap_start``, which prints ``bist_cycles``, and the queue's
``bist_fault`` run is dropped, since ``tap_status`` keeps a faulty queue
SRAM. Release 1.1's ECO flow, its sign-off configuration, make include and CI
stream left the main line; release 1.1 is rebuilt from commit ``4d384c1``.

2 Spare cells
=============

Placement inserts the clusters after global placement and stitching and
before the clock tree (``flow/common/spares.tcl``). Each cluster holds 14
cells of the regular threshold: INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1,
AND2x2, OR2x2, XOR2x1, AOI22x1, OAI22x1, the scan flop SDFHx1, TIELOx1 and
TIEHIx1. The tie-low cell drives every input of the cluster, the flop's
clock, data, scan enable and scan input among them; every output is open.
The cells stand on legal sites in two abutting rows nearest each grid point
of the block specification, section 14.1, and are fixed there. Gates and tie
nets are dont_touch; the flops are not, and every stage from placement on
fails if a spare is lost, moved, turned or resized. No stage of run 11
tripped it. Stitching and the own scan check take a flop whose clock a tie
cell drives as a spare, whatever its name.

The grid and its figures are listed below. The distance is from a register's
centre to the centre of the nearest complete cluster, on the legalized
placement (``make check``) and on the final database (``final.tcl``, which
fails above the rule).

============================  =======================  =======================
Figure                        Partition                Top
============================  =======================  =======================
Grid                          4 x 3 over the core      8 x 4 arm, 5 x 1
                                                       corridor east, 9 x 1
                                                       south strip, 1 x 2 in
                                                       each of 5 strips
Clusters, cells               12, 168                  56, 784
Cells by master               12 of each of the 14     56 of each of the 14
Spare cell area               18.5 um2                 86.5 um2
Share of cell area            0.45%                    1.34%
Share of placed cells         0.57%                    1.57%
Largest distance, rule        17.8 um (20)             27.4 um (30)
Register at that distance     ``u_dispatch.u_buffer``  ``u_steer.u_map``
                              row register             ``g_entry[17].tag_q[2]``
============================  =======================  =======================

The area by master is in the hand-off's spare-cell lists
(``build/handoff/LEVEL/LEVEL_spares.txt``, ``make spare-lists``): per
cluster 0.162 um2 of INVx1, 0.216 of INVx2, 0.270 of BUFx2, 0.378 of BUFx4,
0.324 each of NAND2x1, NOR2x1, AND2x2 and OR2x2, 0.648 of XOR2x1, 0.540 each
of AOI22x1 and OAI22x1, 1.350 of SDFHx1 and 0.162 each of the tie cells,
1.546 um2 in all.

At the top, global placement left one register of the tag relay over a
partition's blockage, 47.2 um from a cluster, which legalization moved to
27.4 um; the floorplan check therefore reads the legalized database. Sign-off
asked for no entry for the spares: its structure check passed at both levels
with the tied inputs and open outputs, and its equivalence and RTL checks
passed with the spare flops in the final netlists.

3 Constraints and paths of each mode
====================================

The flow's merged constraints now time ``scan_en`` with a multicycle of nine
functional periods (the 10 ns of shift) and hold at the launching edge. The
top's testbench and the shift testbench assert that ``scan_en`` changes only
in a ``clk`` cycle of that length (``make scan-en-cases``,
``make scan-en-shift-cases``), and the flow-only miss of 32.9 ps of release
1.0 is gone: the top's extraction stage reads +42.9 ps of setup.

``make modes`` times each routed level once a mode with the mode's own
constraints at both corners, on the flow's extraction. Its worst paths are
set against sign-off's below (SS setup, FF hold).

=========  ========  ================================================  ==========  ===============
Level      Mode      Worst path, flow                                  Flow        Sign-off, worst
=========  ========  ================================================  ==========  ===============
partition  func,     ``grp_valid`` to ``u_input.u_group_gate`` enable  +7.7 ps     +2.1 ps
           capture,
           mbist
partition  shift     the same path                                     +8.897 ns   +8.891 ns
partition  all       hold, ``u_dispatch`` row to row scan input        +7.6 ps     +7.9 ps
top        func,     ``u_steer.q2_slot_valid[0]`` to a map count       +42.9 ps    +55.0 ps
           mbist
top        capture   the same path                                     +42.9 ps    +45.0 ps
top        shift     ``rp_addr[1]`` to ``u_regport.rp_rdata[31]``      +219.5 ps   +229.6 ps
top        all       hold, ``u_steer.u_map`` entry to entry scan       +11.3 ps    +7.9 ps
                     input
=========  ========  ================================================  ==========  ===============

At the partition both tools find the same setup path; sign-off's worst
hold path, between two rows of the dispatch buffer, is the flow's second
(+7.9 ps at sign-off, +7.6 ps in the flow). Sign-off reads the group
enable 5.6 ps worse, all of it in the capture clock: the gate's clock pin
hangs on the tree's root net, which the two extractions read
differently. At the top
both tools find the same path in mode shift. In func and mbist the flow's
worst path is a count update of the cluster map from
``u_steer.q2_slot_valid[0]``; sign-off reads those paths at +63.8 ps and
more (to ``g_entry[18].count_q[0]``, which the flow reads at +49.7 ps), and
its own worst, ``u_steer.q2_fresh`` into the Q2 clock gate's enable, the
flow reads at +43.5 ps. In capture sign-off's worst is ``rst_n`` into
``u_steer.u_map.update_valid[2]`` (+45.0 ps; flow +46.4 ps). Sign-off's worst
hold path at the top, ``u_tag_relay.relay_tag[3][10]`` into
``cluster_reset_n[2]`` at the fast corner (+7.9 ps), the flow reads at +17.6
ps. The differences are those of the parasitics, so the flow is up to 12 ps
pessimistic on the top's long setup paths and up to 10 ps optimistic on its
hold paths. This record first gave the cause as maximum and minimum RC at
sign-off's two corners. Run 12 found that sign-off reads one extraction at
every corner, like the flow, and that the difference lies in the extractor
(run 12, section 5).
No flow report shows a miss, and none that sign-off does not. The top's ECO
round keeps 8 ps of hold in hand for this reason.

4 Partition closure
===================

The first build of 2.0 missed sign-off's setup at the partition by 1.5 ps,
on ``grp_valid`` into ``u_input.take_q[1]``, where the flow read +3.5 ps.
That path held three hold buffers placed at the clock tree stage, and after
routing it kept 41 ps of hold at the fast corner. The partition's ECO round
now first removes, one at a time, each hold buffer whose output misses the
setup margin while the hold slack through it keeps 25 ps beyond the hold
margin, and aims setup at 8 ps (was 2). It removed five and rerouted five
nets, with 0 router markers. The partition's setup is the thinnest figure of
the release: +2.1 ps at sign-off, on the group enable above, which no hold
buffer delays and whose port buffer the flow keeps.

5 Release run
=============

The release run is ``make signoff`` in a fresh clone of commit ``9144dff``
with an empty ``build/``, from 08:17:27 to 10:23:43 UTC on 2026-12-21
(126 min 16 s, exit status 0). It rebuilt both levels to GDS and the hand-off
views, ran ``signoff run --record`` on the partition (23 min, 12 jobs)
and then on the top (86 min, 10 jobs), with the own checks beside the top's
run. The databases and netlists equal those of the working build bit for
bit. ``signoff run --release`` then ran in the same clone on each level, with
an output folder of its own: the partition's beside the top's first run (71
min, 4 jobs), the top's after it (70 min, 14 jobs, 10:26 to 11:36 UTC). Both
gave SIGNOFF PASS, their record checks comparing with the figures that the
first runs wrote into ``runs/signoff.csv``, which is committed with this
record. The ends of the reports read:

.. code-block:: text

   make signoff, partition (signoff run --record)
   PASS  slack        72 of 72 items passed, 437 s
   PASS  drc          3 of 3 items passed, 840 s
           note: the deck ran on 36 of the die's 88 windows; --seed draws others
   PASS  gatesim      20 of 20 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1203 s
   PASS  ir           2 of 2 items passed, 1258 s
   PASS  sdc          38 of 38 items passed, 1409 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS wiq_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   make signoff, top (signoff run --record)
   PASS  slack        90 of 90 items passed, 1099 s
   PASS  lvs          7 of 7 items passed, 1578 s
   PASS  ir           2 of 2 items passed, 2817 s
   PASS  clocks       32 of 32 items passed, 2916 s
   PASS  routing      6 of 6 items passed, 4183 s
   PASS  mutants      2 of 2 items passed, 4469 s
   PASS  drc          3 of 3 items passed, 5171 s
           note: the deck ran on 236 of the die's 1176 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS winslow_iq: 29 passed; not applicable: lock, frozen, antenna, faults, record

   signoff run --release, partition
   PASS  drc          3 of 3 items passed, 3445 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wiq_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run --release, top
   PASS  mutants      2 of 2 items passed, 2825 s
   PASS  routing      6 of 6 items passed, 3824 s
   PASS  drc          3 of 3 items passed, 4164 s
           note: the deck ran on 236 of the die's 1176 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS winslow_iq: 30 passed; not applicable: lock, frozen, antenna, faults

The lock check was not applicable in the clone, which has no copy of the
locked files beside it; ``signoff lock`` in the working tree at the release
commit passed (0 of 2 files changed; design review, S5). Sign-off's figures
are listed below, with slack at the slow (SS) and fast (FF) corners.

============================  ===========================  ===========================
Figure                        Partition                    Top
============================  ===========================  ===========================
Setup slack, SS               +2.1 ps func, capture,       +55.0 ps func and mbist,
                              mbist; +8.891 ns shift       +45.0 ps capture,
                                                           +229.6 ps shift
Hold slack, FF                +7.9 ps in every mode        +7.9 ps in every mode
Hold slack, SS                +26.9 ps                     +28.6 ps
IR drop                       0.121% VDD, 0.113% VSS       2.011% VDD, 2.095% VSS
Power at the workload         17.2 mW                      155.1 mW, 128.0 mW in SRAMs
Register clock skew           19.0 ps                      36.3 ps
Cells placed                  29,712                       50,088
Mutants caught                28 of 30, 20 of 20 control   28 of 30, 20 of 20 control
Coverage, lines and branches  99.4%, 99.0%                 99.8%, 99.7%
DRC, router markers           0, 0                         0, 0
============================  ===========================  ===========================

6 Own checks
============

The own scripts ran in the release run beside the top's sign-off
(``build/checks/own.log`` of the clone). Every own
script passed.

===============================  ================================================  ========
Own check                        Figure                                            Result
===============================  ================================================  ========
Scan chain check, final          10 of 10 items at each level, 12 and 56 spare     pass
                                 flops apart
Scan shift simulation            24 chains, 18,590 flops read back in 2.0's        pass
                                 order, 32 changes of ``scan_en`` checked
Four-state reset                 RTL and both final netlists                       pass
Static IR drop, partition        VDD 0.246%, VSS 0.263% (limit 0.6%)               pass
Static IR drop, top              VDD 1.115%, VSS 1.057% (limit 2.4%)               pass
Partition clock                  skew 19.3 ps (25), insertion 205.7 ps (250)       pass
Hold buffers                     partition 6.31%, top 5.26% (8%)                   pass
SLVT share                       partition 7.5%, top 3.6% (35%)                    pass
Flat timing, func and mbist      setup +42.9 ps SS, hold +7.6 ps FF                pass
Flat timing, shift               setup +219.5 ps SS, hold +7.6 ps FF               pass
Flat timing, capture             setup +24.3 ps SS, hold +7.6 ps FF                pass
Top register skew                25.4 ps, 354.5 to 379.9 ps (30)                   pass
Partition balance                +11.9 to +21.2 ps of the top's mean (30)          pass
BIST on the final netlists       765 cycles (2,000)                                pass
Fail bits                        72 of 72 runs, each bit alone for its SRAM        pass
Counter wrap                     unit bench                                        pass
Top abstract read back           6 of 6 items                                      pass
Floorplan check                  20 of 20 partition, 25 of 25 top                  pass
Floorplan, scan and spare cases  every bad input caught at both levels             pass
TAP mutants                      24 of 24 caught                                   pass
``scan_en`` assertion            both benches, each bad input caught               pass
===============================  ================================================  ========

Two own checks joined after the release commit and ran on the release
build, whose databases and netlists equal the working build's: ``make
tap-netlist`` runs release 1.1's three TAP runs on the final netlists (all
three pass; BIST done in 765 cycles, and finding S1's case in
``tap_legacy``), and ``make signoff`` now also runs every own check's bad
inputs (``make check-cases-own``), which all were caught. Among them, the
case that swaps every other partition cell to SLVT was first missed: it
stopped on a dont_touch spare gate, so the check failed on its own error
rather than on ``targets/slvt``. The case now leaves dont_touch cells alone
and is caught (53.4% SLVT).

In flat timing the ring's wrap-around link has +172.3 ps of setup, the group
bus to ``u_cluster3`` +152.7 ps, the relay in +400.4 ps and out +272.2 ps.

7 Before and after
==================

Release 1.1 (run 10: the partition of release 1.0 and the ECO top) against
release 2.0 (run 11), from sign-off unless marked *own* or *flow*.

=================================  ==========================  ==========================
Figure                             Run 10                      Run 11
=================================  ==========================  ==========================
Placed cells, partition            29,302                      29,712 (29,544 without
                                                               the 168 spares)
Placed cells, top                  50,297                      50,088 (49,304 without
                                                               the 784 spares)
Spare cells, partition / top       none                        168 / 784, 0.45% / 1.34%
                                                               of cell area
Utilization, partition *flow*      63.2%                       63.5%, 63.2% without spares
Utilization, top L *flow*          43.3%                       43.4%, 43.3% without spares
Largest distance to a cluster      --                          17.8 um / 27.4 um
Setup SS, partition                +10.6 ps; shift +8.90 ns    +2.1 ps; shift +8.891 ns
Hold FF / SS, partition            +9.75 / +18.5 ps            +7.9 / +26.9 ps
Setup SS, top                      +30.2 ps; shift +82.7 ps    +55.0 ps; capture +45.0;
                                                               shift +229.6 ps
Hold FF / SS, top                  +7.0 / +12.8 ps             +7.9 / +28.6 ps
Flat setup SS *own*                +18.6 ps; shift +76.1 ps    +42.9 ps; capture +24.3;
                                                               shift +219.5 ps
Flat hold FF / SS *own*            +10.0 / +20.2 ps            +7.6 / +28.2 ps
Hold buffers *own*, partition/top  5.67% / 6.44% (*flow*)      6.31% / 5.26%
SLVT share *own*, partition/top    4.9% / 6.2% (*flow*)        7.5% / 3.6%
Power, partition / top             17.2 / 155.8 mW             17.2 / 155.1 mW
IR drop sign-off, partition / top  0.121% / 2.011%, 2.104%     0.121% / 2.011%, 2.095%
IR drop *own*, partition / top     0.259, 0.252% / 1.082,      0.246, 0.263% / 1.115,
                                   1.111% (release 1.0)        1.057%
Router markers, sign-off DRC       0, 0 at both levels         0, 0 at both levels
Final global route overflow        10 edges top, 1 partition   54 edges top, 3 partition
*flow*
=================================  ==========================  ==========================

The partition's worst paths at both releases run from group-bus input
ports, whose budget counts from the mean clock arrival at its registers.
Release 2.0's partition tree is 41 ps shorter (insertion 205.7 ps against
246.9 ps), and its worst path now ends at the group clock gate's enable,
whose clock pin sits near the root of the tree. The top's setup and its
SLVT share changed with a new placement; the cause of the gain was not
traced. The final global routing leaves more edges over the adjusted
capacity at the top (54, all with free tracks), which detailed routing
clears.

8 Open and known limits
=======================

* The partition's setup margin at sign-off is +2.1 ps, on a port path into
  a clock gate's enable (section 4).
* The top has 56 clusters where the plan of release 2.0 estimated about 42:
  the grid keeps 3 um of the 30 um rule in hand, and the channels and end
  strips carry ten clusters because registers of the group bus and the tag
  relay stand there.
* The stitching counts a flop with an open or undriven clock as a spare,
  where the own scan check counts it as functional and fails it; no such
  flop exists.
* The floorplan check's tie rule and the spare-cell list fail once a later
  change uses a spare; that change needs an allowance for used spares.
* Sign-off's gate simulation holds ``scan_en`` at 0, so the scan-like load of
  finding S1 runs in the project's bench only.
* The version-1 procedure ran against release 2.0 only as a mutant (a TAP
  that reads version 1); it was not run on release 1.0's netlists.
* As in release 1.0: DRC sampled by sign-off's deck, 16 stock rules not
  judged, the OVERLAP layer missing from the kit's technology LEF, two
  surviving mutants per level, counter wrap in a unit bench only.
