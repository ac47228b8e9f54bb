.. ----------------------------------------------------------------------------
.. 14_release_3_0_rebuild.rst  Run record
.. ----------------------------------------------------------------------------

=========================================================
Run 14: release 3.0 rebuilt for area with four new levers
=========================================================

Run 13 built release 3.0 and left four goals open: the partition's and the
top's cell area, the top's power and, among the project's own checks, the
power of the top's own standard cells. Run 14 is the further attempt on
them. It puts four levers into the flow that run 13 had not used: synthesis
at its highest effort, wire estimates that foretell the extraction by
layer, downsizing of cells whose paths have slack to spare, and tie cells
shared by neighbouring SRAM pins. Behind them, the top keeps none of the
repair that global placement times with, and the ECO round repeats until
the goals' floors of setup and hold hold on extracted wires.

The function, ports, cycle timing, floorplan, outlines, SRAMs, budgets,
chain count and spare rules are those of run 13; the RTL, constraints and
signoff configurations are unchanged, and so is IDCODE version 4.

The release run, ``make signoff`` in a fresh clone of commit ``951c60f``,
gave SIGNOFF PASS on both levels, and ``signoff run --release`` gave
SIGNOFF PASS on both (section 7), so release 3.0 is signed off. The
partition reads 3,885.6 um2 and 15.99 mW, the top 5,735.7 um2 and
148.66 mW, with at least +6.0 ps of setup and hold in every mode. The top's
own standard cells read 26.44 mW against the project's goal of 25.6 mW,
which stays open.

1 What was run
==============

Each build ran the whole flow of both levels at the fixed thread count in
a folder of its own, about 8 minutes for both. The builds that decided
something are listed below with the cell area that the flow gives at the
end (``final``) or, where the build stopped there, at global route.

=====  ================================================================  ==========  ==================
Build  Changes on top of the one before                                  Partition   Top
=====  ================================================================  ==========  ==================
R6     run 13's release build (``d7480b8``)                              3,997.8     6,164.3
B1     synthesis at effort max in place of medium                        3,936.2     6,059.8
B2     wire estimates from the kit's extraction rules                    3,939.4     5,989.7
B3     the top's global placement keeps none of its repair               3,939.4     5,951.2
B4     downsizing on slack (slew bound 150 ps), ECO rounds, late-budget  3,911.9     5,857.7
       rounds on global routes
B5     slew bound 180 ps, tie cells shared by six SRAM pins              3,884.4     5,645.8, setup
                                                                                     -5.8 ps
B6     the partition's test_mode cone keeps its size                     3,885.6     5,730.9, setup
                                                                                     +2.6 ps
B7     the top's ECO repairs setup under 5 ps                            3,885.6     stopped: late
                                                                                     budget -23.2 ps
R14    the group bus's cells keep 60 ps when downsized                   3,885.6     5,734.8
R15    every port that still meets logic gets a buffer on global routes  3,885.6     5,735.7
=====  ================================================================  ==========  ==================

R15 is the release build (commit ``951c60f``). R14 (flow commit
``06bf585``, commit ``8c9a0be`` with its pending list) was the first release
run's, which stopped on four output ports without a buffer (section 7). Between B5 and B6 the top moved by 85 um2 although only the
partition's test_mode tree changed, which is the spread of the top's flow
that run 13 saw (up to 128 um2).

Builds and shorter runs that were not kept:

* ``set_opt_config -spend_slack 1`` at placement: the top read 6,244.6 um2
  at global route (+85 on R6), the partition 4,002.3 um2 (+4.5).
* The top's placement keeping none of its repair on R6's synthesis and
  estimates: the stage behind the tree read 135 um2 less, but on global
  routes the group bus reached ``u_cluster3`` 126 ps late, setup repair was
  taken back, and hold repair added 3,120 cells; the stage stopped on the
  budget check.
* Synthesis at effort high: the partition ended at 3,940.3 um2 but with
  2.1 ps of hold, the top at 6,056.3 um2 and -2.2 ps of setup on global
  routes.
* The layout tool's high effort at the top (on B2): 5,979.4 um2 at global
  route against 5,968.0.
* Downsizing behind the top's tree as well: 195 um2 less there, but global
  routes then found 535 late ends, mostly group-bus branches to
  ``u_cluster3``, whose repair and the padding behind it took more than the
  downsizing saved, and one branch stayed 5.5 ps past its late budget.
* A downsizing margin of 15 ps in place of 20 ps: 2.3 um2 more, on B4's
  database at global route.
* After the release run, a top priced for power at every stage, with inputs
  that move at random (the layout tool's power pricing without a recorded
  test), on R15's partition: 5,756.5 um2 (+20.8), and the power breakdown
  read 26.677 mW of own standard cells (+0.233), the clock tree at
  4.01 mW (+0.18) and 150.11 mW in all. Not kept.

2 Changes and their share
=========================

Each change's share is the cell area that it moved at the stage named,
between the builds of section 1 unless noted.

=========================================  =========  ==========================================
Change                                     Level      Area
=========================================  =========  ==========================================
Synthesis at effort max (B1)               partition  3,375.8 to 3,341.3 um2 synthesized (-1.0%),
                                                      -61.6 um2 at the end
                                           top        4,231.6 to 4,148.9 um2 synthesized (-2.0%),
                                                      -104.5 um2 at the end
Wire estimates from the extraction rules   top        placement added 916 um2 in place of 1,435;
(B2)                                                  -75.4 um2 on global routes, -70.1 at the end
                                           partition  +3.2 um2
Top placement keeps none of its repair     top        -25.7 um2 on global routes, -38.5 at the end
(B3)
Downsizing, slew bound 150 ps (B4)         top        -147.1 um2 on global routes
                                           partition  -27.4 um2 behind the tree, -1.9 on global
                                                      routes
Slew bound 180 ps (B5)                     top        a further -42.8 um2, tried on B4's global
                                                      routes
Shared tie cells (B5)                      top        552 pins on 96 cells: ties 25.1 to 5.3 um2
                                           partition  256 pins on 44 cells: ties 11.2 to 1.9 um2
The partition keeps its test_mode cone     partition  +1.2 um2
(B6)
The group bus keeps 60 ps (R14)            top        +3.9 um2 at the end
Every port that meets logic buffered       top        four BUFx2, +0.9 um2 at the end
(R15)
=========================================  =========  ==========================================

Three of the changes cost the top's timing or its ports, and the flow now
meets that itself:

* Downsized behind the tree, the group bus read fast on the tree's
  estimates and late on global routes, so the top downsizes on global
  routes only. There, hold repair can spend a padded branch's setup slack on
  a shared net, so the stage repairs branches past their late budget, twice
  at most, before its check. Global routes read the long branches to
  ``u_cluster3`` up to 35 ps faster than their extraction, so the bus's cells
  keep 60 ps when downsized (the 20 ps margin and the group margin of 40 ps),
  and the ECO round holds the bus to its late budgets on the extracted
  wires. B7, with 20 ps on the bus, ended 23.2 ps past a late budget.
* The flow times test_mode, which every mode holds by case analysis, as an
  input that arrives with the clock. The top reaches the farthest copy's pin
  about 290 ps after its clock, which the partition's view allowed only with
  the partition's test_mode tree at repair's sizes: downsized (B5), the
  top's path to ``u_cluster3/test_mode`` read -5.8 ps in the flow. The
  partition now keeps that cone's sizes.
* With no repair kept from placement, bit 40 of each partition's
  ``iss_uop`` reached its output port over a short wire with no buffer, and
  the first release run failed the top's electrical check on those four
  ports. The top's global-route stage now buffers every port that still
  meets logic, as the partition's does.
* The ECO round's tuning of the register tree moved a path inside the top
  (``u_steer.q2_fresh`` to the map's entries) by 25 ps, and B6 ended at
  +2.6 ps of setup in the flow. The round now repairs setup under the 5 ps
  goal, aiming at 8 ps, and repeats, three times at most, while extracted
  hold is under 7 ps; B1 had ended at 4.1 ps of hold on one round.

3 Power by group
================

The breakdown times the final databases at TT on the flow's extraction with
the activity of the workload on both final netlists, as in runs 12 and 13,
in mW.

==============================  ==========  ==========  ==========  ==========
Group, mW                       Partition   Partition   Top         Top
                                run 13      run 14      run 13      run 14
==============================  ==========  ==========  ==========  ==========
Clock network                   1.147       1.108       3.848       3.943
Registers                       2.195       2.195       6.453       6.460
Combinational                   4.896       4.677       17.671      16.041
Standard cells                  8.238       7.981       27.971      26.444
SRAMs                           7.870       7.869       60.012      59.932
Partitions, four copies         --          --          64.433      63.399
Total                           16.108      15.850      152.416     149.776
==============================  ==========  ==========  ==========  ==========

At the top the group-bus repeaters fell from 5.84 to 4.81 mW and the
steering and map from 12.41 to 12.24 mW, while the clock tree rose from
3.74 to 3.83 mW. The four partition copies read 16.24, 15.84, 15.76 and
15.56 mW. The own-cell check (``make power-own-cells``) reads 7.981 mW
against 8.4 in the partition and 26.444 mW against 25.6 at the top, which
misses by 0.84 mW. Sign-off reads 15.99 mW for the partition and 148.66 mW
for the top (goals 16.5 and 151.1 mW), 2.44 mW under the top's goal:
against run 13 the copies fell by 0.26 mW each and the top's own cells and
SRAMs by 1.61 mW.

4 Area by kind
==============

The cells of each level's final database by kind (``make area-breakdown``),
in um2, run 13's release build beside run 14's:

=======================  ==========  ==========  ==========  ==========
Kind                     Partition   Partition   Top         Top
                         run 13      run 14      run 13      run 14
=======================  ==========  ==========  ==========  ==========
Logic and scan swap      3,578.8     3,527.0     4,560.9     4,506.0
Repair                   173.0       146.0       1,100.0     714.8
Remap                    36.3        39.4        77.3        36.9
Hold                     118.2       88.8        207.7       266.8
Clock tree               58.8        62.3        86.9        84.9
Port buffers             3.0         1.6         10.8        25.2
Spares, ties, lockups    29.7        20.4        120.6       100.9
Total                    3,997.8     3,885.6     6,164.3     5,735.7
Hold share               2.90%       2.27%       3.20%       4.56%
=======================  ==========  ==========  ==========  ==========

At the top the repair fell by 385 um2: the group bus from 369.8 to
263.2 um2 with 3,428 repair cells in place of 4,028, the map's write data
from 200.5 to 107.7, the ports from 191.6 to 123.1 and the rest from 272.9
to 157.1. Hold rose by 59 um2, most of it on the ports (118.1 to 154.3
um2): with no repair kept from placement, the decode inputs reach their
registers through fewer repeaters, and hold repair pads them instead. For
the same reason 198 more ports take a buffer of their own (10.8 to
25.2 um2). In the partition the scan chains' hold cells fell from 55.1 to
34.4 um2 and the ties from 11.2 to 1.9 um2. The hold share stays far
under the 8% limit at both levels.

5 Timing
========

The worst setup and hold slack of each mode and corner are listed below, in
ps, as flow / sign-off: the flow's per-mode reports (``make modes``, each
mode and corner in a session of its own in sign-off's order, on the flow's
extraction) and sign-off's release run.

===========  ========  =================  =================  =================  =================
Level        Mode      Setup SS           Hold SS            Setup FF           Hold FF
===========  ========  =================  =================  =================  =================
wiq_cluster  func      +18.4 / +33.4      +15.0 / +14.8      +164.1 / +164.0    +9.1 / +6.0
wiq_cluster  shift     +8907.3 / +8922.3  +15.0 / +14.8      +9053.0 / +9052.9  +9.1 / +6.0
wiq_cluster  capture   +18.4 / +33.4      +15.0 / +14.8      +164.1 / +164.0    +9.1 / +6.0
wiq_cluster  mbist     +18.4 / +33.4      +15.0 / +14.8      +164.1 / +164.0    +9.1 / +6.0
winslow_iq   func      +12.9 / +29.5      +38.8 / +38.6      +313.8 / +319.8    +10.9 / +9.7
winslow_iq   shift     +118.3 / +122.9    +38.8 / +38.6      +569.3 / +571.5    +10.9 / +9.7
winslow_iq   capture   +12.9 / +29.5      +38.8 / +38.6      +262.1 / +265.3    +10.9 / +9.7
winslow_iq   mbist     +12.9 / +29.5      +38.8 / +38.6      +313.8 / +319.8    +10.9 / +9.7
===========  ========  =================  =================  =================  =================

Flat timing of both final levels (``make flat-timing``) reads +12.9 ps of
setup at SS in func, capture and mbist and +118.3 ps in shift, and +28.7 ps
of hold at SS and +9.6 ps at FF in every mode, against its bar of 5 ps
(run 13: +34.9, +63.5, +18.0 and +9.7 ps). The group bus keeps at least
+143.1 ps of setup at SS and +66.5 ps of hold at FF into every copy. Its
arrivals at all four copies are given in the block specification, section
16.4: every one meets its budgets, and two keep less than the 40 ps margin,
``grp_uop`` into ``u_cluster1`` 38.7 ps above its early budget and into
``u_cluster0`` 18.5 ps below its late budget. The top's own check on its
views reads 35.4 and 25.4 ps there.

6 Extraction
============

``make extraction-compare`` sets the flow's worst paths beside sign-off's
per mode and corner at both levels on the release run's databases (32
rows), flow minus sign-off in ps:

============  ==========  ==========  ==========  ==========
Level         Setup SS    Hold SS     Setup FF    Hold FF
============  ==========  ==========  ==========  ==========
wiq_cluster   -15.0       +0.2        +0.1        +3.1
winslow_iq    -16.6       +0.2        -6.0        +1.2
============  ==========  ==========  ==========  ==========

The flow now reads setup at SS 15 to 17 ps worse than sign-off at both
levels (run 13: 3.4 ps at the partition, 9.8 to 15.3 ps at the top), on
other endpoints, which gives margin. Hold at FF reads 1.2 ps better than
sign-off at the top and 3.1 ps better in the partition, on the same
endpoint (``u_input.ring_tag_q[5]`` behind ``ring_in_tag[5]``, an edge input
with a minimum budget of 0 ps), where run 13 read 0.3 ps. The partition's
ECO floor of 6 ps was set from run 13's figure, so the partition's hold
keeps only 1.0 ps over the goal at sign-off (section 9).

7 Release run
=============

Two release runs were started, each ``make signoff`` in a fresh clone with
an empty ``build/`` and the locked files beside it:

=========  ===========  ==============================================================
Run        Commit       Result
=========  ===========  ==============================================================
first      ``8c9a0be``  partition SIGNOFF PASS; the top failed its electrical check on
                        four output ports with no buffer (bit 40 of each partition's
                        ``iss_uop``), and the run was stopped
second     ``951c60f``  ran through
=========  ===========  ==============================================================

The second run gave the verdicts below (``make signoff`` in 63 min 9 s,
``build/signoff`` of the clone):

.. code-block:: text

   SIGNOFF PASS wiq_cluster: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   signoff: the top counts each partition copy at 15.991805067846014 mW
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS winslow_iq: 30 passed; not applicable: frozen, antenna,
     faults, record
   PASS  extraction/compare  32 rows
   FAIL  power/own_cells_winslow_iq  26.444 mW of own standard cells at TT,
         0.844 mW over the limit of 25.6 mW
   checks: 10 passed, 1 failed

Every check of sign-off passed at both levels, slack, electrical, power, IR
drop, DRC and LVS, gate simulation, mutants and coverage among them, and
every other own check and every bad-input case passed, so ``make signoff``
ended on the own-cell check alone. ``signoff run --release`` in the same
clone, each level with an output folder of its own, gave:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS wiq_cluster: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults                                         (20 min)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS winslow_iq: 31 passed; not applicable: frozen, antenna,
     faults                                                          (36 min)

Both levels pass every release bar, the record of sign-off's figures among
them, so release 3.0 is signed off.

``signoff lock`` in the working tree gives LOCK PASS. The hand-off views,
chain order and spare lists were rebuilt by ``make`` in the clone, and
``runs/signoff.csv`` holds the figures that the release run recorded.

8 Other targets
===============

The specification's other targets hold on the release build, as listed
below.

==================================  =====================  ==========================================
Target                              Limit                  Release 3.0 (run 14)
==================================  =====================  ==========================================
Sustained throughput                6.0 micro-ops/cycle    6.000 at both levels (sign-off)
Scan chains                         24, within 1.05 x      24 chains of 774 and 775 flops (limit 813.3),
                                    their mean             40 lockup latches; shift simulation reads
                                                           back all 18,590 flops in the new order
BIST, final netlists                2,000 clk cycles       765 cycles
MBIST fail bits                     one bit per SRAM       72 of 72 runs on the RTL and netlists
TAP mutants                         --                     24 of 24 caught
Hold buffers                        8% of cell area        2.29% partition, 4.65% top
SLVT share                          35% of cells           4.7% partition, 5.8% top
Static IR drop, partition           0.6% per rail          own 0.313% / 0.316%; sign-off 0.121%
Static IR drop, top                 2.4% per rail          own 0.992% / 1.009%; sign-off 2.114%
Partition utilization               54%                    53.8% at the outline, 60.6% at final
Partition channels                  12 um at most          10.83 um
Die areas                           goals                  8,352.3 um2 and 114,084.7 um2 (sign-off)
Spare distance                      20 um and 30 um        18.0 um and 27.3 um, 12 and 56 clusters
Register skew, insertion            25 ps, 250 ps          partition 15.6 ps, 222.5 ps; top 24.1 ps
Partition balance                   30 ps                  copies' mean 409.5 ps, the top's registers
                                                           415.0 ps at SS, after one delay buffer
Router markers, sign-off DRC        0                      0 at both levels
==================================  =====================  ==========================================

9 What failed and what went unchecked
=====================================

The top's own standard cells read 26.44 mW against the goal of 25.6 mW
(27.97 mW in run 13), and stand in ``signoff/pending``. Their clock tree
(3.94 mW) and registers (6.46 mW) did not move with any lever of runs 13
and 14, the group-bus repeaters take 4.81 mW, most of it the switching of
their wires, and the combinational cells 16.04 mW.

The first release run of run 14, ``make signoff`` in a fresh clone of
``8c9a0be``, passed the partition (SIGNOFF PASS, 28 passed) and failed the
top's electrical check on four output ports, bit 40 of each partition's
``iss_uop``, which reached their ports with no buffer once no repair was
kept from placement. Commit ``951c60f`` buffers every port that still meets
logic on global routes, and the release run of section 7 is of that commit.

The following went unchecked or were left:

* The partition's flow read its FF hold 3.1 ps better than sign-off (+9.1
  against +6.0 ps), where run 13's comparison, from which the partition's
  ECO floor of 6 ps was set, gave 0.3 ps. Sign-off keeps 1.0 ps over the
  goal of 5 ps. A build nearer the floor could pass the flow and miss the
  goal at sign-off; the floor was not raised, since that changes the
  partition after its release run.
* The downsizing's slew bound of 180 ps is judged on global-route estimates;
  the routed nets are judged only by sign-off's electrical check, which
  passed. The shared tie cells' load is judged the same way.
* ``test_mode``, which every mode holds by case analysis, is timed only by
  the flow, as an input that arrives with the clock. The partition keeps its
  ``test_mode`` cone at repair's sizes for that reason alone.
* Global routing of the top reads 309 gcell edges over their adjusted
  capacity after repair (58 in run 13), all with free tracks, and detailed
  routing leaves no marker.
* The top's area moved by 85 um2 between two builds that differ only in the
  partition's ``test_mode`` tree. Each build's figure is one draw, and no
  setting was compared over several draws.
* Not tried: power pricing from the workload's own activity at the top's
  ports (only random inputs were tried, section 1), repeaters of the group
  bus planned at a designed spacing on the upper layers, and the skid
  register's enable, which lies on loop 1 and is not part of release 3.0.
* The own-cell check reads the power breakdown, whose extraction gives about
  9% more capacitance than sign-off's.
* The known limits of release 2.0 that no change touched still hold: DRC is
  sampled by sign-off's deck, the SRAMs are the kit's register files with one
  typical view, two mutants survive at each level, and counter wrap is
  checked in a unit bench only (releases document, section 4.2).
