.. ----------------------------------------------------------------------------
.. 12_power_area_breakdown.rst  Power and area breakdown of release 2.0
.. ----------------------------------------------------------------------------

=================================================
Run 12: power and area breakdown of release 2.0
=================================================

Run 12 measures the routed databases of release 2.0 and changes nothing in
the design. It gives the power of both levels at the sustained workload by
group and unit, the cells and area that each flow stage adds by kind, the
paths into the partition's group clock gates, and the flow's timing and
extraction beside sign-off's. Release 3.0's recovery starts from these
figures (releases document, section 3; design review, section 5).

.. image:: images/winslow_iq_added.png
   :alt: Routed top with the cells that the flow added after synthesis, coloured by kind

.. image:: images/wiq_cluster_added.png
   :alt: Routed partition with the cells that the flow added after synthesis, coloured by kind

The pictures (``make added-images``) show the final databases of both levels
with each cell that the flow added after synthesis coloured by kind: repair
buffers of the group bus in red, other repair buffers in orange, hold buffers
in blue, the clock tree in green, port buffers in magenta and spare cells
in black; the synthesized cells, rebuilt gates and tie cells are light grey,
partitions and SRAMs dark blue.

1 What was run
==============

The databases are those of release 2.0, rebuilt by ``make`` in a fresh clone
of commit ``9144dff`` with an empty ``build/`` on 2026-12-21 (8 min 35 s at
the fixed thread count). The working build of run 11 was no longer on the
machine. The rebuilt cell areas equal sign-off's recorded ``cell_area_um2``
of release 2.0 (``runs/signoff.csv``: 4,113.72 um2 and 6,437.96 um2), its
``make modes`` gives run 11's worst paths (section 5), and sign-off's
``power`` and ``slack`` on the clone give run 11's ``power_mw`` and slack at
both levels.

The reports come from the main line (the scripts of commit ``c6c4462`` and
this record's), which read the clone's build (``CHECK_BUILD``) and, for the
workload, the clone's RTL, testbench and reference model of release 2.0:

==============================  ===========================================================
Command                         Result
==============================  ===========================================================
``make power-breakdown``        power of both levels by group, unit and instance
``make power-compare``          sign-off's instance power summed by the same groups
``make area-breakdown``         cells and area of each stage of both levels, by kind
``make gate-paths``             the partition's paths from ``grp_*`` into its clock gates'
                                enables, each mode and corner in a session of its own,
                                on the flow's extraction and on sign-off's
``make modes``                  the flow's worst paths of each routed level and mode
``make flat-timing-func``       flat timing of both final levels in mode func, with the
                                group bus's worst paths
``make added-images``           the pictures above
``signoff run``                 sign-off's ``power`` and ``slack`` checks alone
                                (``--only``) on both levels in the clone, each with an
                                output folder of its own (13 and 17 min)
==============================  ===========================================================

The ends of sign-off's two reports read (the remaining checks not run, as
``--only`` leaves them out):

.. code-block:: text

   signoff run signoff/wiq_cluster.toml --only power,slack
   PASS  slack        72 of 72 items passed, 747 s
   PASS  power        3 of 3 items passed, 759 s
   figures: power_mw=17.156 period_ns=1.1111 setup_slack_ns=0.002103 hold_slack_ns=0.007928
   SIGNOFF PARTIAL wiq_cluster (not signed off): 2 passed; not run: lock, design, ...

   signoff run signoff/winslow_iq.toml --only power,slack
   PASS  power        3 of 3 items passed, 953 s
   PASS  slack        90 of 90 items passed, 989 s
   figures: power_mw=86.455 period_ns=1.1111 setup_slack_ns=0.045042 hold_slack_ns=0.007905
   SIGNOFF PARTIAL winslow_iq (not signed off): 2 passed; not run: lock, design, ...

The top's ``power_mw`` here leaves out the partition copies (section 2), and
its worst setup, +45.0 ps, is that of mode capture (section 5.1).

The power breakdown took 7 min 41 s, most of it the netlist run, the area
breakdown 39 s and the gate paths 16 s. Each breakdown was seen to fail on
its bad inputs: ``make power-breakdown-cases`` caught an activity file cut
short and a renamed net, ``make area-breakdown-cases`` a cell that no kind
knows, a functional flop named as a spare and a build with no databases,
and ``make gate-paths-case`` the group enable cut from ``grp_valid``. The
picture script refused the placement stage's list of the partition against
its final DEF (4,003 placed cells not in the list, 741 listed cells not
placed).

2 Power by group
================

The breakdown times the final database of each level at the typical corner
(TT, sign-off's power corner) on the flow's extraction of the final layout,
with the switching activity of a simulation of both final netlists running
the workload (``+test=workload``) from a random start state. Its window
opens where the testbench opens its measured window in the RTL run, at
480,384 ps, and ends with the run at 7,152,384 ps: 6,672 ns, in which the
testbench counts 6,000 measured cycles and 36,000 micro-ops sent. The
activity annotates 99.83% of the partition's pins and 99.59% of the top's.
The partition's figure is the mean of its four copies (17.414, 17.032,
16.950 and 16.758 mW), and the top counts each copy at that mean, as
sign-off does (releases document, section 3). Sign-off's figure beside
each is its own instance power summed by the same groups (``make
power-compare``). Sign-off's top counts each partition copy at the
partition's ``power_mw`` from the partition's own sign-off output. In this
run that output lay in a folder of its own, so the top's ``power_mw`` read
86.455 mW without the copies; with each copy at the partition's 17.156 mW
it is 155.079 mW, the figure of run 11, which the table gives.

==============================  ==========  ==========  ==========  ==========
Group, mW                       Partition   Sign-off    Top         Sign-off
==============================  ==========  ==========  ==========  ==========
Clock network                   1.088       1.069       3.781       3.671
Registers                       2.759       2.741       6.383       6.297
Combinational                   5.322       5.236       17.936      17.062
Standard cells                  9.169       9.045       28.100      27.029
SRAMs                           7.870       8.111       59.983      59.425
Partitions, four copies         --          --          68.154      68.624
Total                           17.038      17.156      156.237     155.079
==============================  ==========  ==========  ==========  ==========

Of the partition's standard-cell power, 4.552 mW is internal, 4.577 mW
switching and 0.040 mW leakage; at the top 12.310, 15.755 and 0.035 mW.
The SRAMs take 46% of the partition's power and the partitions and SRAMs
82% of the top's; both are fixed in release 3.0 (releases document,
section 3), which leaves the 9.2 mW and 28.1 mW of standard cells.

The breakdown's totals lie 0.7% below sign-off's ``power_mw`` at the
partition and 0.7% above it at the top. The causes, in order of size:

* The standard cells' switching power is higher in the breakdown, because
  the flow's extraction gives 8.7% more capacitance than sign-off's in the
  partition and 9.1% at the top (section 5.2). The breakdown's standard
  cells read 1.4% above sign-off's in the partition and 4.0% above at the
  top, where the combinational wires of the group bus and the steering
  logic are longest (group-bus repeaters +6.9%).
* The SRAMs' power follows their port clocks and enables, which the two
  simulations count over different windows: the breakdown's is the
  testbench's measured window, sign-off's the whole run of 6,458 ``clk``
  cycles, start and end included, in which the payload SRAMs are written less
  often. The partition's SRAMs read 3.0% below sign-off's.
* The partition is the mean of four copies, whose activity differs by up to
  4% with the traffic that the bench sends to each.
* The breakdown's run starts from a random state. A run from unknown
  registers, tried while the script was written and not repeated here, read
  about 0.28 mW less a copy, because unknown values hide toggles.

3 Power by unit
===============

Each instance counts to the unit of its hierarchical name; the clock tree is
a unit of its own. Buffers that the flow added with no unit's name count to
the unit of the net that they drive where it has one. In the partition,
those on nets from its ports form a line of their own; at the top, the
repeaters of the group bus form one, and those on nets from the top's input
ports and the partitions' outputs count under *other*. The figures are mW at
TT.

================================  =======  =======  =======  =======  =======  =======
Partition unit                    Cells    Clock    Regs     Comb     SRAMs    Total
================================  =======  =======  =======  =======  =======  =======
input register                    773      0.003    1.306    0.161    --       1.470
dispatch                          5,732    0.004    0.108    0.791    --       0.903
window                            9,109    0.012    0.306    1.771    --       2.089
scoreboard                        2,145    --       0.292    0.237    --       0.529
select                            6,692    --       0.394    1.306    --       1.699
issue                             1,727    0.015    0.330    0.306    7.870    8.521
BIST                              892      --       0.022    0.166    --       0.189
clock tree                        249      1.054    --       --       --       1.054
buffers on port nets              2,227    --       --       0.584    --       0.584
other                             170      --       0.001    --       --       0.001
total                             29,716   1.088    2.759    5.322    7.870    17.038
================================  =======  =======  =======  =======  =======  =======

================================  =======  =======  =======  =======  =======  =======
Top unit                          Cells    Clock    Regs     Comb     Macros   Total
================================  =======  =======  =======  =======  =======  =======
queue                             4,609    0.064    1.122    1.628    59.983   62.797
steering and map                  32,306   0.047    4.649    8.069    --       12.765
occupancy                         1,366    --       0.046    0.226    --       0.272
tag relay                         444      --       0.123    0.460    --       0.583
register port                     1,574    --       0.344    0.025    --       0.368
TAP and BIST                      983      --       0.038    0.015    --       0.053
group-bus repeaters               3,851    --       --       5.458    --       5.458
clock tree                        367      3.669    --       --       --       3.669
other                             4,600    --       0.062    2.055    --       2.117
partitions                        4        --       --       --       68.154   68.154
total                             50,104   3.781    6.383    17.936   128.137  156.237
================================  =======  =======  =======  =======  =======  =======

Sign-off's instance power gives each partition unit within 2.8% of the
breakdown's (``make power-compare``). In the partition, the input register
takes 1.47 mW, 1.31 mW of it in its 620 registers, which load all 552 bits of
every group in every cycle although the partition takes 1.5 of the 6 slots
on average. The buffers on port nets are 2,213 hold buffers and 14 port
buffers, and 2,023 of the hold buffers, 0.525 mW, sit on ``grp_uop``, whose
hold budget at the fast corner they meet (section 4). The window and select
hold most of the combinational power.

At the top, steering and map take 12.77 mW, 4.65 mW of it in their 3,769
registers and 4.44 mW in 4,015 repair buffers on their own nets. The
group-bus repeaters take 5.46 mW, 4.47 mW of it switching the wires of 565
bus trees to the four partitions. The clock tree takes 3.67 mW. Of *other*,
1.20 mW is in 1,653 buffers on ``dec_uop`` from the top's input ports to the
queue's input register, 0.31 mW in 819 buffers on the partitions'
``iss_uop`` outputs, 0.20 mW on the ring's ``ring_out_tag`` and 0.15 mW on
``wb_tag``; the 351 repeaters of ``scan_en`` and the other test nets take
nothing at the workload. The 784 spare cells take 0.0001 mW.

4 Area added by the flow
========================

4.1 By stage
------------

Each stage's database is read once and compared with the one before it
(``make area-breakdown``); the synthesized netlist is the first. The area
is standard-cell area without taps and fill, hold is the share of hold
buffers in it.

============  ========  ========  ========  ========  ========  ========  ========  ========
Stage         Partition                                 Top
------------  --------------------------------------  --------------------------------------
..            Cells     um2       Added     Hold      Cells     um2       Added     Hold
============  ========  ========  ========  ========  ========  ========  ========  ========
synthesis     24,397    3,370.0   --        --        31,576    4,226.8   --        --
scan          24,397    3,617.9   +247.9    --        31,576    4,590.3   +363.5    --
place         26,450    3,789.9   +172.0    --        46,841    6,022.9   +1,432.7  --
detail_place  26,707    3,801.2   +11.3     --        49,062    6,160.2   +137.3    --
clock         28,980    4,048.1   +246.8    4.75%     47,776    6,063.8   -96.4     2.38%
global_route  29,717    4,114.2   +66.2     6.32%     50,087    6,437.9   +374.0    5.26%
eco, final    29,712    4,113.7   -0.5      6.31%     50,088    6,438.0   +0.1      5.26%
============  ========  ========  ========  ========  ========  ========  ========  ========

The partition grows by 743.7 um2 (+22.1%, +5,315 cells) from synthesis to
the final database, the top by 2,211.2 um2 (+52.3%, +18,512 cells). The scan
stage swaps every flop for its scan twin (+7.4% and +8.6%) and adds no
cell. The top's placement stage adds 1,304 um2 of repair buffers, of which
the clock stage removes 333 um2 again when it repairs with the tree built:
1,670 of the 4,754 group-bus buffers that placement added (-150.9 um2),
798 of 2,887 on the map's write data and 812 of 4,046 on other nets. At
global route the top adds 1,028 hold buffers on other nets, 727 on the scan
chains and 407 on port nets, and repair resizes about 2,500 gates, 1,600
repair buffers and 900 hold buffers, upward by about 190 um2 in all.
Floorplan, power grid and routing add no cell; the ECO round removes five
hold buffers in the partition and adds one clock delay buffer at the top.

4.2 By kind
-----------

A cell that synthesis did not write is counted by its kind: repair buffers
by the class of the net that their tree serves (group bus, corridor nets,
SRAM read data, map read ports, map write data, ports, scan chains, other),
hold buffers by the same classes, the clock tree, port buffers, spares, tie
cells and lockup latches. *Remap* are gates that repair rebuilt. The area at
the final stage is listed below.

=========================  ====================  ====================
Kind                       Partition             Top
=========================  ====================  ====================
synthesized logic          23,726, 3,581.7 um2   31,083, 4,598.6 um2
repair, group bus          --                    3,851, 379.7 um2
repair, corridor           --                    338, 36.0 um2
repair, SRAM read data     --                    7, 0.5 um2
repair, map read ports     --                    110, 10.8 um2
repair, map write data     --                    2,128, 207.6 um2
repair, ports              255, 28.0 um2         2,165, 197.1 um2
repair, scan chains        1, 0.0 um2            207, 17.6 um2
repair, other              1,771, 136.8 um2      3,490, 353.8 um2
hold, group bus            2,036, 177.6 um2      --
hold, ports                163, 14.7 um2         1,128, 100.9 um2
hold, scan chains          657, 51.9 um2         1,674, 143.8 um2
hold, map write data       --                    8, 0.6 um2
hold, other                192, 15.3 um2         1,200, 93.5 um2
clock tree                 249, 53.1 um2         366, 82.7 um2
port buffers               14, 1.4 um2           153, 11.2 um2
spares                     168, 18.5 um2         784, 86.5 um2
tie cells                  256, 11.2 um2         574, 25.1 um2
lockup latches             --                    40, 9.1 um2
remap                      224, 23.4 um2         782, 82.8 um2
total                      29,712, 4,113.7 um2   50,088, 6,438.0 um2
=========================  ====================  ====================

The scan swap (247.9 and 363.5 um2) is part of the synthesized logic's area
here. In the partition the largest added kind is the hold buffers on the
group bus (177.6 um2, 4.3% of the cell area): the group arrives from the
top's registers with a small minimum input delay, and the 552 bits of
``grp_uop`` get 2,036 hold buffers, about 3.7 a bit, near the north edge
where their pins are (the blue band in the picture). At the top the repair buffers take 1,203 um2 and
the hold buffers 339 um2; the group bus alone takes 379.7 um2 in 3,851
buffers, the red band along the partitions' north edges. Hold buffers are
6.31% of the partition's cell area and 5.26% of the top's (6.28% and 5.09%
with only the cells that the hold repair marked).

4.3 Nets with the most repeaters at the top
-------------------------------------------

The twenty repeater trees of the top with the most repeaters, clock trees
left out, are listed below, with the wire of the whole tree and its length
on each layer in um (``top_nets.tsv`` of the area breakdown).

====  ================================  ==========  ====  =====  =======  ==============================================
Rank  Root                              Class       Rep.  Sinks  Wire um  Layers, um
====  ================================  ==========  ====  =====  =======  ==============================================
1     ``scan_en``                       ports       351   4,991  7,209.7  M2 1567, M3 2641, M4 1332, M5 627, M6 605,
                                                                          M7 438
2     ``_36015_/Y``, steering           other       30    329    994.6    M2 205, M3 325, M4 226, M5 89, M6 89, M7 61
3     ``_38408_/Y``, steering           other       25    265    732.2    M2 158, M3 185, M4 141, M5 51, M6 160, M7 37
4     ``_35351_/Y``, from ``rst_n``     map write   24    250    950.7    M2 68, M3 116, M4 122, M5 170, M6 255, M7 219
5     ``_33037_/Y``, steering           other       22    275    652.6    M2 134, M3 211, M4 159, M5 47, M6 58, M7 44
6     ``_36014_/Y``, steering           other       22    273    714.9    M2 71, M3 214, M4 194, M5 133, M6 53, M7 50
7     ``trst_n``                        ports       18    46     824.9    M2 86, M3 139, M4 277, M5 80, M6 182, M7 62
8     ``_33164_/Y``, MBIST              other       15    276    158.0    M2 74, M3 60, M4 8, M6 15
9     ``_36018_/Y``, steering           other       15    244    711.8    M2 110, M3 186, M4 189, M5 57, M6 115, M7 55
10    ``_43618_/Y``, MBIST              other       15    264    510.4    M2 139, M3 107, M4 107, M5 49, M6 67, M7 41
11    ``_33123_/Y``, MBIST              other       14    283    180.7    M2 76, M3 67, M4 13, M5 6, M6 18
12    ``_36013_/Y``, steering           other       14    194    564.6    M2 68, M3 129, M4 109, M5 64, M6 128, M7 67
13    ``_33032_/Y``, MBIST              other       13    280    272.4    M2 94, M3 118, M4 51, M5 10
14    ``_35197_/Y``, from ``rst_n``     map write   12    86     359.3    M2 31, M3 73, M4 66, M5 50, M6 92, M7 48
15    ``_37932_/Y``, from ``rst_n``     other       11    60     635.9    M2 12, M3 21, M4 73, M5 73, M6 300, M7 157
16    ``u_cluster3/bist_done``          corridor    11    1      219.9    M2 56, M3 25, M4 76, M5 14, M6 37, M7 13
17    ``_33070_/Y``, MBIST              other       10    276    270.6    M2 70, M3 89, M4 64, M5 38, M6 6, M7 4
18    ``_37950_/Y``, steering           map write   10    65     482.0    M2 63, M3 71, M4 87, M5 94, M6 78, M7 89
19    ``rst_n``                         ports       10    3      95.1     M2 2, M3 3, M4 29, M6 61
20    ``u_cluster3/ring_out_tag[13]``    corridor   10    1      498.5    M2 1, M3 9, M4 6, M5 12, M6 450, M7 20
====  ================================  ==========  ====  =====  =======  ==============================================

Apart from ``scan_en`` and ``trst_n``, the largest trees are fanout trees of
the steering logic's stall and select nets (200 to 330 sinks each), the
MBIST controller's nets to the queue SRAMs' pins, and the reset into the
map. The group bus has no tree in the list: each of its 565 trees carries 6
to 9 repeaters (3 with 1 or 2, 5 with 5, 185 with 6, 254 with 7, 90 with 8,
21 with 9), on 470 um of wire to four sinks on average, about one repeater
every 69 um. Together they take 3,851 repeaters and 265,862 um of wire, 27%
of it on M2, 26% on M4 and 23% on M6.

5 Timing and extraction, flow against sign-off
==============================================

5.1 Worst slack per mode and corner
-----------------------------------

The flow's figures come from ``make modes`` (each mode alone, both corners
in one session, on the flow's extraction), sign-off's from its ``slack``
check on the clone (one corner a session). Slack in ps; setup at SS and FF,
hold at SS and FF.

=========  ==================  ===============  ===============  ===============  ===============
Level      Mode                Setup SS         Setup FF         Hold SS          Hold FF
                               flow / sign-off  flow / sign-off  flow / sign-off  flow / sign-off
=========  ==================  ===============  ===============  ===============  ===============
partition  func, capture,      +7.7 / +2.1      +135.8 / +131.0  +28.2 / +26.9    +7.6 / +7.9
           mbist
partition  shift               +8,896.6 /       +9,024.7 /       +28.2 / +26.9    +7.6 / +7.9
                               +8,891.0         +9,019.9
top        func, mbist         +42.9 / +55.0    +290.9 / +290.3  +35.9 / +28.6    +11.3 / +7.9
top        capture             +42.9 / +45.0    +266.1 / +265.6  +35.9 / +28.6    +11.3 / +7.9
top        shift               +219.5 / +229.6  +627.3 / +638.1  +35.9 / +28.6    +11.3 / +7.9
=========  ==================  ===============  ===============  ===============  ===============

At the partition both read the same worst setup path in every mode,
``grp_valid`` into the group clock gate's enable, and the same worst hold
paths, in the dispatch buffer and from the grant into the window's scan
inputs. Sign-off reads the group enable 5.6 ps worse at SS (section 6).
At the top both read the same worst setup path in mode shift (``rp_addr``
into the register port's read data) and the same worst hold path at SS
(``dec_uop[132]`` into the queue's input register). In func and mbist the
flow's worst setup path is a count update of the cluster map from
``u_steer.q2_slot_valid[0]``; sign-off's is ``u_steer.q2_fresh`` into the Q2
clock gate's enable, and in capture ``rst_n`` into
``u_steer.u_map.update_valid[2]``. Sign-off's worst hold path at FF,
``u_tag_relay.relay_tag[3][10]`` into the scan input of
``cluster_reset_n[2]``, the flow read at +17.6 ps (run 11, section 3). The
flow reads the top's long setup paths up to 12 ps worse and its hold up to
10 ps better than sign-off; no flow figure shows a miss that sign-off does
not, or the reverse.

5.2 Extraction
--------------

=======================  ==============================  ==============================
Item                     Flow                            Sign-off
=======================  ==============================  ==============================
Rules                    the kit's one rules file,       the same file
                         ``rcx_patterns.rules``
Via resistances          V1 to V3 17.2, V4 and V5 11.8,  the same values, set on the
                         V6 and V7 8.2, V8 6.3 ohm       technology before extraction
Extractions              one, written as ``final.spef``  one, written for each corner;
                                                         the SS, TT and FF files are
                                                         byte for byte equal
Corners                  slow and fast in one session    one corner a session
                         on the same SPEF
Constraints and SPEF     SDC read before the SPEF in     SPEF read before the SDC
                         the stage, after it in
                         ``make gate-paths``
Extractor                the layout tool's own           OpenROAD's
Total capacitance        partition 49.99 pF, top         partition 45.98 pF, top
                         158.13 pF                       144.94 pF
=======================  ==============================  ==============================

The rules, the via resistances and the single extraction are the same.
The difference lies in the extractor: the flow's gives 8.7% more total
capacitance in the partition and 9.1% at the top, and 14% more on the median
net (10% of the nets 6% or less, 10% 30% or more). Reading both corners in one
session moves the flow's paths by 0.3 ps or less. The order in which the
constraints and the parasitics are read moves the group enable by 7 ps
(section 6). The flow is therefore pessimistic on wire-heavy setup paths
and optimistic on hold paths whose capture clock crosses long wires, such as
the top's hold into ``cluster_reset_n`` (run 11, section 3).

6 The group clock gates' enable paths
=====================================

The partition has 47 clock gates. One takes its enable from the group bus:
``u_input.u_group_gate.u_cell``, enabled by ``grp_valid``, which clocks the
552 registers of the group's payload. ``make gate-paths`` times its enable
path in each mode and corner in a session of its own, and gives the gate's
clock arrival against the mean clock arrival (middle of early and late) of
the registers that it gates and of all 3,401 registers. Mode capture and
mbist give the figures of mode func. Sign-off's column is its own worst
path, which is this one in setup; it lists no hold figure for the gate,
whose hold is not the worst.

=====================================  ================  ================  ================
Figure, ps                             Flow, own SPEF    Flow, sign-off's  Sign-off
                                                         SPEF
=====================================  ================  ================  ================
Setup, SS                              +0.7              +5.4              +2.1
Setup, FF                              +130.2            +131.5            +131.0
Hold, SS                               +178.6            +180.2            --
Hold, FF                               +92.8             +92.9             --
Gate clock, SS, early / late           56.4 / 66.8       50.7 / 60.8       --
Gated registers' mean, SS              194.4             186.6             --
All registers' mean, SS                197.9             190.9             --
Reference register, late, SS           217.0             207.0             --
=====================================  ================  ================  ================

The gate's clock pin is clocked about 130 ps before the registers that it
gates at SS (128 to 138 ps on the flow's SPEF, 126 to 136 ps on sign-off's),
because it hangs on the tree's root net. Its enable must therefore settle
about 130 ps earlier than a register's data would, and the path is the
partition's worst. ``make modes`` reads it at +7.7 ps, in the flow's stage
order (constraints first); with the parasitics read first, the same
database reads +0.7 ps, and the flow's timer on sign-off's SPEF +5.4 ps.
Sign-off reads +2.1 ps. The input budget counts from a reference register's
clock arrival, and 274 registers lie within 0.5 ps of the mean, so the
reference chosen can move sign-off's figure by a few ps from one
extraction to the next.

The six slot payload banks (``uop_q[92s+28 .. 92s+91]``) that a payload
enable of finding P1 would gate hold 64 registers each. Their ``grp_take``
bits arrive with 10.4 to 17.2 ps of margin before the payload registers'
clock on the flow's extraction and 15.0 to 21.9 ps on sign-off's SPEF at
SS. A slot gate clocked at the root, like the group gate, would read about
+2 to +10 ps (estimate), one lower in the tree about +24 ps (estimate); the
plan adopts it only once sign-off reads at least 5 ps on the group gates'
enable paths.

7 Where power and area can be recovered
=======================================

The standard cells of release 2.0 take 9.05 mW and 4,113.7 um2 in the
partition and 27.0 mW and 6,438.0 um2 at the top at sign-off. The
breakdown shows where.

* In the partition, power goes first to the window and select (3.8 mW), the
  input register (1.47 mW, loading all 552 bits every cycle) and the clock
  tree (1.05 mW). The flow adds 744 um2, 260 um2 of it hold buffers, most on
  the group bus (177.6 um2 and 0.53 mW), which meet the group bus's hold
  budget at the fast corner.
* At the top, power goes to steering and map (12.8 mW), the group-bus
  repeaters (5.5 mW), the clock tree (3.7 mW), the queue's logic (2.8 mW)
  and the buffers on ``dec_uop`` (1.2 mW). The flow adds 2,211 um2, most of
  it repair buffers at placement that the later stages keep: on the group
  bus, one repeater every 69 um on mostly low metal, on the map's write data
  and on the steering logic's fanout nets.

The estimate for each lever is listed below, at sign-off, before any change
is built. Each is an estimate from the breakdown's tables, not a measured
figure; the recovery's runs measure them.

===================================  ==========  =================  =================  ===========================================
Lever                                Level       Area, um2          Power, mW          Condition and basis
===================================  ==========  =================  =================  ===========================================
Repeater planning on the top's       top         -150 to -200       -0.6 to -1.0       the group bus's 565 trees on M6 and M7
long buses                                                                             at a planned spacing of 150 to 200 um
                                                                                       keep the flat setup margin (+152.7 ps
                                                                                       to ``u_cluster3``, run 11); the wires'
                                                                                       switching stays
Repair settings by wire class        top         -250 to -300       -0.8 to -1.0       placement's timing-driven repair adds
                                                                                       1,304 um2 that the clock stage removes
                                                                                       only in part; repair against the built
                                                                                       tree and by net class, about 3,000
                                                                                       cells fewer
                                     partition   -20 to -40         -0.05 to -0.1      the same at the partition's placement
Repair at global route limited to    top         -80 to -130        -0.2 to -0.4       about 190 um2 of upsizing at global
failing paths, downsizing                                                              route, much of it on paths with
                                                                                       margin; downsize where slack allows
                                     partition   -5 to -10          small
Extraction as sign-off does          both        little direct      little direct      removes the flow's 12 ps of setup
                                                                                       pessimism and 10 ps of hold optimism at
                                                                                       the top, so that margins can be set
                                                                                       against sign-off (finding P2)
Hold buffers on the group bus        partition   -140 to -170       -0.5 a copy,       the 2,036 buffers meet the budget of
                                                 a copy             -2.0 at the top    ``grp_*`` at FF; flat timing reads
                                                                                       +107.6 ps of hold at FF on the group bus
                                                                                       (``make flat-timing-func``), so
                                                                                       a budget derived from the top's
                                                                                       shortest path removes most of them.
                                                                                       It changes a port budget of the
                                                                                       specification and needs a design review
Scan stitching within clock-gate     partition   -40 to -47         small              fewer hold buffers on chain links that
domains                              top         -110 to -130                          cross gated branches
Hold repair with the delay cells     partition   -15 to -30         small              one delay cell in place of two or three
                                     top         -50 to -80                            buffers
Shared tie cells                     partition   -8 to -10          none               256 and 574 tie cells, one an input pin
                                     top         -15 to -23
Payload clock enable (P1)            partition   about 0            up to -0.59 a      only once sign-off reads at least 5 ps
                                                                    copy, -2.4 at      on the group gates' enable paths
                                                                    the top
Skid register enable                 top         about 0            up to -1.13        the skid register loads the Q1 group in
                                                                                       every cycle; an enable from the hold
                                                                                       lies on loop 1 and needs a design
                                                                                       review
Threshold recovery                   both        none               about 0            leakage is 0.040 and 0.035 mW at TT;
                                                                                       only 7.5% and 3.6% of the cells are
                                                                                       SLVT
===================================  ==========  =================  =================  ===========================================

8 The goals of release 3.0
==========================

The goals of release 3.0 (releases document, section 3) against sign-off's
figures of release 2.0 and the sum of the levers above:

* Partition power, 16.5 mW: the SRAMs stay at 8.11 mW, so the standard cells
  must fall from 9.05 to 8.39 mW (-0.66 mW), which is below the goal of
  8.7 mW for the standard cells alone. Without the group bus's hold buffers
  and the payload enable, the levers give -0.1 to -0.2 mW. With the hold
  budget they give -0.6 to -0.7 mW, at the edge of the goal, and with the
  payload enable too about -1.2 mW. The goal looks reachable with both and
  borderline with the hold budget alone; each waits for a condition: a
  design review of the ``grp_*`` hold budget, and sign-off's 5 ps on the
  group enable.
* Partition area, 3,950 um2 (-164 um2): the levers without the hold budget
  give -88 to -137 um2 (3,977 to 4,026 um2), with it -228 to -307 um2. The
  goal looks reachable only with the hold budget.
* Top power, 149.0 mW: with each copy at 16.5 mW and the SRAMs at 59.4 mW,
  the top's own standard cells must fall from 27.0 to 23.5 mW (goal 23.4 mW,
  -3.6 mW). The levers without the skid enable give -1.6 to -2.4 mW (24.6
  to 25.4 mW), with it -2.7 to -3.5 mW. The goal looks hard: borderline
  with every lever, the skid enable included, and missed without it.
* Top area, 5,800 um2 (-638 um2): the levers give -655 to -863 um2 (5,575
  to 5,783 um2). The goal looks reachable, with little to spare if the
  repeater planning and the repair settings reach less than their
  estimates.
* Setup and hold of at least +5 ps in every mode: the partition's setup of
  +2.1 ps must rise first, on the group enable, whose gate clock near the
  root sets it. Fewer hold buffers and repair against sign-off's view of
  the parasitics do not move that path; its port budget or the gate's
  clock arrival does.

9 Not done
==========

* Nothing in the design was changed, and no lever was tried; each figure in
  section 7 is an estimate.
* The power breakdown uses the flow's extraction; sign-off's figure beside it
  uses sign-off's. Neither counts glitch power, as both simulations run
  without cell delays.
* The SRAMs' power comes from the kit's placeholder Liberty (releases
  document, section 4.2) and was not broken down further.
* The top's wires driven by the four partition copies take 0.280 mW more
  in the breakdown's session than the copies count; that power is left out
  of both levels.
* The estimates of a root-clocked and a lower slot gate in section 6 were
  not built.
