.. ----------------------------------------------------------------------------
.. 13_release_3_0_recovery.rst  Release 3.0 power and area recovery
.. ----------------------------------------------------------------------------

==============================================
Run 13: release 3.0 power and area recovery
==============================================

Run 13 builds release 3.0 from run 12's breakdown of release 2.0. It changes
the flow's repair, sets the group bus's budgets from flat timing of all four
copies, loads each slot's payload only in a partition that takes it, and
runs sign-off on both levels from a clean clone. The partition meets its
power goal (16.25 mW) and misses its area goal by 48 um2. The top misses its
area goal by 364 um2, its power goal by 0.20 mW and its own-cell power goal
by 2.4 mW. Both levels are SIGNOFF OPEN, so release 3.0 is not signed off and
release 2.0 (``9144dff``) stays the signed-off release.

.. image:: images/wiq_cluster_release30.png
   :alt: Routed partition of release 3.0

.. image:: images/winslow_iq_release30.png
   :alt: Routed top of release 3.0 with its four partitions

1 What was run
==============

Each build ran the whole flow of both levels at the fixed thread count (about
6 min for both). The builds that decided something are listed below.

=====  ===============================================================  ==========  ==========
Build  Changes on top of the one before                                 Partition   Top
                                                                        um2         um2
=====  ===============================================================  ==========  ==========
base   release 2.0's flow on the main line (IDCODE version 4)           4,113.7     6,406.6
R1     delay cells for hold, failing-path sizing on global routes,      4,041.8     6,058.6
       BUFx2 input buffers
R2     group-bus budgets, payload gates, a delay cell at an input       3,991.4     --
       counts as its port buffer
R3     the top held to the late budgets and padded to the early ones    3,991.4     6,126.8
       at global route and in the ECO, the top's chains stitched by
       clock-gate domain (commit ``c08ce65``, first release run)
R5     a delay cell over 288 ps of slew becomes a buffer, and hold      3,991.5     6,036.6
       repair pads the ends that then miss (commit ``8608382``,
       second release run)
R6     the partition's core held at its RTL-freeze size (commit         3,997.8     6,164.3
       ``d7480b8``, the release run)
=====  ===============================================================  ==========  ==========

The release runs of R3 and R5 stopped on faults that section 8 gives. R4,
R5's fix with a second hold repair over every end, read 4,004.3 and
6,157.6 um2 and was not kept. Between R3 and R6 the top moved by up to
128 um2 with partition views that differed by a few cells or a site of
width, which is the spread of the top's flow.

Shorter runs judged single changes at global route from the base's or R1's
databases: each lever alone at the top, an early budget of 60 ps, the group
bus held to M6 and M7, no kept placement repair, a lower area price at
placement, scan stitched by clock-gate domain in the partition, and the top
without its late budgets behind the clock tree (section 2).

The release run is ``make signoff`` in a fresh clone of ``d7480b8`` with an
empty ``build/`` and the locked files beside it (section 8). The power
breakdown (``make power-breakdown``), area breakdown, flat timing and the
group-bus check ran on the same databases in the working build, which the
clone rebuilt bit for bit.

2 Changes and their share
=========================

Each change's measured share is listed below, as the cell area it moved at
the stage named and, where the breakdown measured it, the power of the
level's own standard cells.

=========================================  =========  ==========================  ==================
Change                                     Level      Area                        Power
=========================================  =========  ==========================  ==================
Setup repair on global routes of failing   top        -107 um2 at global route    --
paths only
Delay cells (HB1 to HB4) for hold          top        -105 um2 at global route    --
Both of the above with BUFx2 input         partition  -72 um2 (4,113.7 to         --
buffers                                               4,041.8)
Both of the above                          top        -348 um2 (6,406.6 to        --
                                                      6,058.6), with R1's views
A delay cell at an input is its port       partition  -45 um2                     --
buffer
Group-bus budgets, early 30 ps             partition  group bus's hold cells      -0.49 mW on the
                                                      177.6 to 39.6 um2           port nets
Payload gates (finding P1)                 partition  +17.6 um2 (six gates and    input register
                                                      their branches)             1.47 to 0.85 mW
Group-bus budgets held at the top          top        +38.6 um2 in R6: 233        group bus
                                                      padding cells and 436 more  5.46 to 5.84 mW
                                                      repeaters (R3 80.3, R5
                                                      28.0)
Chains stitched by clock-gate domain       top        scan hold cells 165.0 to    --
                                                      14.0 um2
Chains stitched by clock-gate domain       partition  -2.8 um2, tree +58          not kept
                                                      buffers
Group bus held to M6 and M7                top        343 more group-bus          not kept
                                                      repeaters, +12 um2
Lower area price at placement (0.5)        top        +40 um2 at the tree         not kept
No kept placement repair                   top        stage failed (reset bypass  not kept
                                                      not found)
Early budget 60 ps                         partition  20 um2 fewer hold cells     not kept, the top
                                                      than at 30 ps               would pad 674 pins
=========================================  =========  ==========================  ==================

The partition's standard cells fell from 9.17 to 8.24 mW, nearly all of it
from the payload gates and the group bus's hold cells. The top's fell from
28.10 to 27.97 mW (27.24 in R5), far less than its goal needs: the hold
cells and upsized gates went, but the group bus's repeaters, which the late
budgets hold faster, took 0.38 mW more.

3 Group-bus budgets
===================

Flat timing of R1, whose group bus still took 800 ps late and 0 ps early,
read the bus into all four copies at SS and FF in every mode (``make
flat-timing``). The arrivals, the budgets set from them and their margins are
given in the block specification, section 16.4. The late budgets are 690 ps
for ``grp_valid``, 530 ps for ``grp_take``, 710 ps for ``grp_slot_valid`` and
800 ps for ``grp_uop``, each at least 40 ps above the latest arrival, and the
early budget is 30 ps for all four.

The top of R2, built with the new views but not yet held to the budgets,
missed them at global route (39 of 4,520 pins late, up to 91.4 ps on
``u_cluster3/grp_take[1]``), because the partition's view asks less than its
budget. The top now holds every group-bus pin to its late budget behind the
tree and on global routes, and pads the early branches to 70 ps at global
route and again in the ECO round, where R3's flat timing still read one
branch at +62.5 ps. R6's flat timing and the top's own check read:

.. code-block:: text

   PASS  flat/func/slow/setup/group_bus/u_cluster3  slack 194.6 ps, ...
   PASS  flat/func/fast/hold/group_bus/u_cluster1  slack 64.3 ps, ...
   note  flat/func/group_arrivals  ... u_cluster2 grp_uop +71.0 to +580.3;
         u_cluster3 grp_take +136.2 to +508.8; ...
   PASS  group_budget/u_cluster3/slow  closest +501.9 ps at u_cluster3/grp_take[0]
         against its late budget of 530.0 ps, 28.1 ps to spare
   PASS  group_budget/u_cluster2/fast  closest +67.8 ps at u_cluster2/grp_uop[472]
         against its early budget of 30.0 ps, 37.8 ps to spare

Every arrival meets its budgets, and the group bus has at least +194.6 ps of
setup at SS and +64.3 ps of hold at FF into every copy in every mode. Every
early arrival keeps its 40 ps (41.0 ps at ``u_cluster2``). The late arrival
of ``grp_take`` into ``u_cluster3`` keeps 21.2 ps in flat timing, where R1
kept 45.2 ps: the rebuilt top reaches that copy 24 ps later, and its flow
holds the pin to the budget, not to the budget less the margin. The top's
own check, on its views and the trunk's arrival, reads the earliest branch
3.2 ps earlier than flat timing does. ``make group-budget-cases`` caught its
bad input, a copy's clock leaf slowed by 150 ps at FF.

4 Power by group
================

The breakdown times the final databases at TT on the flow's extraction with
the activity of the workload on both final netlists, as in run 12. The table
below gives release 2.0 (run 12) beside release 3.0 (R6), in mW.

==============================  ==========  ==========  ==========  ==========
Group, mW                       Partition   Partition   Top         Top
                                2.0         3.0         2.0         3.0
==============================  ==========  ==========  ==========  ==========
Clock network                   1.088       1.147       3.781       3.848
Registers                       2.759       2.195       6.383       6.453
Combinational                   5.322       4.896       17.936      17.671
Standard cells                  9.169       8.238       28.100      27.971
SRAMs                           7.870       7.870       59.983      60.012
Partitions, four copies         --          --          68.154      64.433
Total                           17.038      16.108      156.237     152.416
==============================  ==========  ==========  ==========  ==========

By unit, the partition's input register fell from 1.470 to 0.848 mW and the
buffers on its port nets from 0.584 to 0.095 mW, while its clock tree rose
from 1.054 to 1.108 mW with the six payload gates' branches. At the top the
steering and map fell from 12.77 to 12.41 mW, while the group-bus repeaters
rose from 5.46 to 5.84 mW and the clock tree from 3.67 to 3.74 mW. The four
partition copies read 16.50, 16.10, 16.02 and 15.82 mW. R5's top, 128 um2
smaller, read 27.24 mW of standard cells.

The own-cell check (``make power-own-cells``) reads 8.238 mW against 8.4 at
the partition and 27.971 mW against 25.6 at the top, which misses.

5 Area by kind
==============

The cells of each level's final database by kind are listed below (``make
area-breakdown``), in um2. The first column of each level is release 2.0's
flow on the main line (build base), which gives the partition of release 2.0
bit for bit and the top 31.4 um2 below release 2.0's own build (run 12).

=======================  ==========  ==========  ==========  ==========
Kind                     Partition   Partition   Top         Top
                         base        R6          base        R6
=======================  ==========  ==========  ==========  ==========
Logic and scan swap      3,581.7     3,578.8     4,592.6     4,560.9
Repair                   164.8       173.0       1,134.7     1,100.0
Hold                     259.5       118.2       395.2       207.7
Clock tree               53.1        58.8        93.0        86.9
Port buffers             1.4         3.0         10.6        10.8
Spares, ties, remapped,  53.1        66.0        180.6       197.9
lockups
Total                    4,113.7     3,997.8     6,406.6     6,164.3
Hold share               6.28%       2.90%       6.01%       3.20%
SLVT share of cells      7.5%        6.3%        4.7%        4.0%
=======================  ==========  ==========  ==========  ==========

In the partition the hold cells fell by 141 um2, 135 of them on the group
bus, while the repair rose by 8 um2 and the tree by 6 um2 with the payload
gates. At the top the hold cells fell by 188 um2, 151 of them on the scan
chains, and the repair by 35 um2. The group bus at the top carries 436 more
repair buffers (23.3 um2) and 233 padding cells (15.3 um2) than the base,
the top's cost of the budgets in this build; in R3 the same cost read
80.3 um2 and in R5 28.0 um2.

6 Timing
========

The worst setup and hold slack of each mode and corner are listed below, in
ps, from the flow's per-mode reports (``make modes``, each mode and corner
in a session of its own in sign-off's order, on the flow's extraction) and
from sign-off's release run. Setup at FF and hold at SS are given as well.

The table gives flow / sign-off in ps for each mode and corner.

===========  ========  =================  =================  =================  =================
Level        Mode      Setup SS           Hold SS            Setup FF           Hold FF
===========  ========  =================  =================  =================  =================
wiq_cluster  func      +21.8 / +25.2      +7.5 / +10.1       +160.7 / +161.0    +9.7 / +9.4
wiq_cluster  shift     +8910.7 / +8914.1  +7.5 / +10.1       +9049.6 / +9049.9  +9.7 / +9.4
wiq_cluster  capture   +21.8 / +25.2      +7.5 / +10.1       +160.7 / +161.0    +9.7 / +9.4
wiq_cluster  mbist     +21.8 / +25.2      +7.5 / +10.1       +160.7 / +161.0    +9.7 / +9.4
winslow_iq   func      +34.9 / +50.2      +27.9 / +27.7      +302.2 / +306.4    +8.1 / +6.5
winslow_iq   shift     +63.5 / +73.3      +27.9 / +27.7      +554.4 / +559.5    +8.1 / +6.5
winslow_iq   capture   +34.9 / +50.2      +27.9 / +27.7      +294.8 / +296.4    +8.1 / +6.5
winslow_iq   mbist     +34.9 / +50.2      +27.9 / +27.7      +302.2 / +306.4    +8.1 / +6.5
===========  ========  =================  =================  =================  =================

Flat timing of both final levels (``make flat-timing``) reads at least
+34.9 ps of setup at SS in func, capture and mbist and +63.5 ps in shift, and
at least +18.0 ps of hold at SS and +9.7 ps at FF in every mode, against its
bar of 5 ps. Release 2.0's flat figures were +42.9, +24.3 (capture) and
+219.5 ps of setup and +7.6 ps of hold at FF (run 11).

7 Extraction
============

``make extraction-compare`` sets the flow's worst paths beside sign-off's,
per mode and corner at both levels, on the release run's databases (finding
P2). The differences are flow minus sign-off, in ps.

The flow reads sign-off's order and extraction rules with its own
extractor. At the partition it now lies within 3.4 ps of sign-off and on
the pessimistic side for setup at SS (-3.4 ps) and hold at SS (-2.6 ps),
and within 0.3 ps at FF. At the top it reads setup at SS 9.8 to 15.3 ps
worse than sign-off and hold at FF 1.6 ps better, with other worst
endpoints, as its longer top wires take more of the extractor's 9% more
capacitance. Release 2.0's flow read the partition 5.6 ps optimistic on SS
setup and 4.8 ps optimistic on FF setup in its one-session order
(verification document, section 2.2). The repair margins stay as they were:
the top's hold margin of 10 ps covers its 1.6 ps of optimism, and no margin
was lowered.

8 Release run
=============

Three release runs were started, each ``make signoff`` in a fresh clone
with an empty ``build/`` and the locked files beside it. The first two
stopped on faults that their own sign-off found, and each fault was mended
in the flow before the next:

=========  ===========  ==============================================================
Run        Commit       Stopped on
=========  ===========  ==============================================================
first      ``c08ce65``  the partition's electrical check: one HB1 delay cell before a
                        payload SRAM's data pin at 320.9 ps of slew against 320 ps
second     ``8608382``  the partition's goals (its area row keyed
                        ``cell_area_um2/max``, where sign-off names a single-bound
                        goal by its figure alone) and the top's rebuilt check (the
                        partition's core had grown by a site with the payload gates,
                        moving every bump of the top by 0.108 um)
third      ``d7480b8``  ran through
=========  ===========  ==============================================================

The third run's partition sign-off read the partition's power and so the
top's power_mw (151.30 mW) before the top's run started. The row for that
goal went into the pending list by commit ``2c5b38e``, which changes only the
pending list, the specification's arrival table and this record's draft,
and which the clone took before the top's sign-off read its pending list.

The third run gave the verdicts below (``make signoff`` in 87 min 51 s,
``build/signoff`` of the clone):

.. code-block:: text

   OPEN  goals        7 of 8 items passed
           fail cell_area_um2: 3997.8 (at most 3950) [open: ...]
   SIGNOFF OPEN wiq_cluster (not signed off): 27 passed; open: goals
   signoff: the top counts each partition copy at 16.25066187540788 mW
   OPEN  levels       0 of 1 items passed
           fail wiq_cluster: build/signoff/wiq_cluster/report.json says OPEN
   OPEN  goals        7 of 9 items passed
           fail power_mw/max: 151.3 (at most 151.1) [open: ...]
           fail cell_area_um2: 6164.3 (at most 5800) [open: ...]
   SIGNOFF OPEN winslow_iq (not signed off): 28 passed; open: levels, goals
   PASS  extraction/compare  32 rows
   FAIL  power/own_cells_winslow_iq  27.971 mW of own standard cells at TT,
         2.371 mW over the limit of 25.6 mW
   checks: 10 passed, 1 failed

Every other check of sign-off passed at both levels, slack, electrical,
power, IR drop, DRC and LVS, gate simulation, mutants and coverage among
them, and every other own check and every bad-input case passed, so
``make signoff`` ended on the own-cell check alone. Both levels are SIGNOFF
OPEN with the goals of ``signoff/pending``, which a ``--release`` run cannot
pass (design review, P5). ``signoff run --release`` in the same clone, each
level with an output folder of its own, confirms it:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF FAIL wiq_cluster (not signed off): 28 passed; failed: goals        (34 min)
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL winslow_iq (not signed off): 29 passed; failed: levels, goals (58 min)

Every release bar but the open goals, and at the top the partition's level,
passed, the record of sign-off's figures among them.
``signoff lock`` in the working tree gives LOCK PASS. The hand-off views,
chain order and spare lists were rebuilt by ``make`` in the clone.



9 Other targets
===============

The specification's other targets hold on the release build, as listed
below.

==================================  =====================  ==========================================
Target                              Limit                  Release 3.0 (run 13)
==================================  =====================  ==========================================
Sustained throughput                6.0 micro-ops/cycle    6.000 at both levels (sign-off)
Scan chains                         24, within 1.05 x      24 chains of 774 and 775 flops (limit 813.3),
                                    their mean             40 lockup latches; shift simulation reads
                                                           back all 18,590 flops in the new order
BIST, final netlists                2,000 clk cycles       765 cycles
MBIST fail bits                     one bit per SRAM       72 of 72 runs on the RTL and netlists
TAP mutants                         --                     24 of 24 caught
Hold buffers                        8% of cell area        2.96% partition, 3.37% top
SLVT share                          35% of cells           6.3% partition, 4.0% top
Static IR drop, partition           0.6% per rail          own 0.270% / 0.284%; sign-off 0.121%
Static IR drop, top                 2.4% per rail          own 0.977% / 0.965%; sign-off 2.101%
Partition utilization               54%                    54.2% at the outline, 62.0% at final
Partition channels                  12 um at most          10.83 um
Die areas                           goals                  8,352.3 um2 and 114,084.7 um2 (sign-off)
Spare distance                      20 um and 30 um        17.8 um and 27.5 um, 12 and 56 clusters
Register skew, insertion            25 ps, 250 ps          partition 12.8 ps, 231.5 ps; top 22.7 ps
Partition balance                   30 ps                  +7.4 to +11.8 ps of the top's mean
Router markers, sign-off DRC        0                      0 at both levels
==================================  =====================  ==========================================


10 What failed and what went unchecked
======================================

The goals that release 3.0 misses stand in ``signoff/pending`` with their
figures and the attempts behind them: the partition's cell area (3,997.8
against 3,950 um2), the top's cell area (6,164.3 against 5,800 um2), the
top's power_mw (151.30 against 151.1 mW) and, among the project's own
checks, the top's own standard cells (27.97 against 25.6 mW). Release 3.0 is
therefore not signed off, and release 2.0 (``9144dff``) stays the
signed-off release.

The following went unchecked or were left:

* The top's repeaters of the group bus were not planned on the upper layers
  at a designed spacing. Holding the bus to M6 and M7 by query gave more
  repeaters, and no planned trunk was built. Release 3.0's late budgets make
  the top hold the bus faster, which added repeaters.
* Shared tie cells were not tried. The partition's 255 tie cells, one at
  each tied SRAM pin, take 11.2 um2.
* The late budget of ``grp_take`` into ``u_cluster3`` keeps 21.2 ps in the
  release build, less than the 40 ps of margin that the budgets were set
  with, although the budget is met. The top's flow holds the pins to the
  budget, not to the budget less the margin.
* The top's area moved by up to 128 um2 between rebuilds whose partition
  views differed by a few cells. Each attempt's figure is one build, and no
  two settings were compared over several draws.
* The payload gates were adopted on the partition's sign-off of a build that
  already carried them (+147.6 ps on the group gate's enable, +274.8 ps on
  the payload gates'), since their enables do not load the group gate's
  path. The release run reads +163.5 and +280.9 ps.
* The own-cell check reads the power breakdown, whose extraction gives about
  9% more capacitance than sign-off's, so its figures lie above sign-off's.
* Each change's power share was measured as the breakdown of whole builds,
  not lever by lever at the top.
* The known limits of release 2.0 that no change touched still hold: DRC is
  sampled by sign-off's deck, the SRAMs are the kit's register files with one
  typical view, two mutants survive at each level, and counter wrap is
  checked in a unit bench only (releases document, section 4.2).

