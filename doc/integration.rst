.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration and test
.. ----------------------------------------------------------------------------

=============================
Winslow-IQ integration notes
=============================

1 Placement in the core
=======================

Winslow-IQ is one hard macro of the core, ``winslow_iq``, with the four
partitions ``u_cluster0`` to ``u_cluster3`` hardened inside it. Its outline is
an L of 481.248 by 237.060 um (die area 96,122 um2) whose north-east notch,
from x = 312.822 um and y = 130.410 um to the bounding box's corner, is left
for decode. The outline was fixed at RTL freeze and is given in the block
specification, section 15.

The LEF abstract gives the L in two ways. An OVERLAP polygon on the macro's
obstruction list carries the outline, and the obstructions on every layer
cover the L and leave the notch free, so that decode can be placed in the
notch. The kit's technology LEF has no OVERLAP layer (it is commented out),
and a reader that uses it drops the polygon with a warning; the obstructions
still give the L. A chip that abuts blocks in the notch by their outlines
needs an OVERLAP layer in its technology LEF.

The decode pins (``dec_valid``, ``dec_ready``, ``dec_slot_valid``, ``dec_uop``)
and ``clk`` lie along the notch's two inner edges and stop 96 nm short of
them, on M5 along the lower edge and on M4 along the west edge. The router
treats the notch as a wide obstruction, which needs 72 nm of spacing, and
pins flush with the edge broke that rule. Each such pin has a lane free of
obstructions from its inner end to the notch edge, one spacing wider than the
pin on each side, so decode's wire reaches it by entering the outline over
its own track.

The LEF was read back with the kit's technology LEF by the project's own
check ``make abstract-outline``: it judges the OVERLAP polygon, that no
obstruction lies in the notch, that each layer's obstructions cover the L
less the lanes, that every pin lies in the L, and that every notch pin has a
free lane. Two bad abstracts (an obstruction over the whole box, a strip over
the lanes) are seen to fail it (``make abstract-outline-cases``).

The macro routes signals on M1 to M7. M8 and M9 carry its power grid, which
the core's bumps feed directly at a 50 um pitch, VDD and VSS alternating in
both directions. The core must not route over the macro on M1 to M9.

2 Ports and timing
==================

The ports are listed in the interface description, section 1. Their budgets
count from the mean clock arrival at the macro's port registers, as below.

==================================  ============  ==================================
Ports                               Budget        Direction
==================================  ============  ==================================
``dec_valid``, ``dec_slot_valid``,  500 ps        input delay
``dec_uop``
``dec_ready``                       500 ps        output delay
``iss_valid``, ``iss_uop``          445 ps        output delay
``wb_valid``, ``wb_tag``            555 ps        input delay
``flush``                           500 ps        input delay
``tms``, ``tdi``, ``tdo``           8 ns on tck   input and output delay
``rp_*``                            none          asynchronous, four-phase handshake
==================================  ============  ==================================

Every input is modelled as driven by a BUFx2 cell and every output as loaded
with 4 fF. ``rst_n`` is asserted asynchronously and released through the
macro's own synchronizer, and needs no timing in functional mode. In test
mode it is timed on ``clk`` with a 500 ps input delay.

3 Clocks and resets
===================

``clk`` enters at the inner corner of the notch. The macro's tree has a
matched branch to each partition and balances its own registers to the
partitions' insertion delay, so the macro's Liberty view gives one clock
latency for all of its port registers. ``tck`` drives only the TAP.

``rst_n`` and ``trst_n`` are independent. The effect of each on the other
domain is given in the block specification, section 10.

4 Test
======

The macro has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``, with
``scan_en`` as the shift enable and ``test_mode`` held high in shift and
capture. Chains are 774 or 775 flops long, and those of 775 flops invert
their data, because the scan flops have only an inverting output: chains 0 to
16 in release 3.1, chains 0 to 13 in releases 1.0 to 3.0. Chains 0 to 19
pass through one partition each, with a lockup latch where they enter and
leave it. The chain order is a hand-off view, made by ``make handoff``
(section 5), and the test datasheet gives the test pins, modes and
procedures in full. Shift runs at 100 MHz with ``rst_n`` held inactive. In
capture, the logic's reset comes from ``rst_n`` directly. The chain order of
release 2.0 is new, so its scan patterns are generated again from its own
chain order file.

Memory BIST is started and read through the TAP (block specification, section
12). The TAP writes the BIST start level only under its MBIST_START
instruction (code 1001), and its MBIST register (code 1000) reads status
only. A test program reads IDCODE, whose version field (bits 31:28) is 3 in
release 2.0 and 4 in releases 3.0 and 3.1, and takes the BIST procedure and
the scan pattern set from it; version 4 leaves the pattern set to the part's
release, which IDCODE does not give. For versions 2 to 4 it applies ``rst_n`` before every
BIST start, writes
MBIST_START 0 and then 1 with one-bit scans, and polls MBIST. A part with a
version that the test datasheet, section 7.4, does not list is refused. A
test program written for release 1.0 starts no BIST on release 1.1 or later
and can pass a part whose SRAMs were never tested (block specification,
section 12.5). One written for release 1.1 refuses every part of release 2.0
until its version check accepts 3, and one written for release 2.0 refuses
every part of release 3.0 until it accepts 4 (block specification, sections
12.6 and 12.7).

A full March C- pass over all 28 SRAMs is seen done 765 ``clk`` cycles
after the write of 1 into MBIST_START, by the first poll that captures it
(run 11). ``rst_n`` must be applied after a BIST run before functional
traffic. Each SRAM's fault sets its own fail bit alone, on the RTL and on the
final netlists (``make fail-bits``).

5 Hand-off views
================

``make`` (or ``make handoff`` once both levels are routed) gathers each
level's views under ``build/handoff/LEVEL/``, as listed below. None of them
is committed. The SRAMs are black boxes in the GDS: the kit gives the
register files no layout, so their cells hold only what the LEF states, and
sign-off's LVS traces the wires to their LEF pins. The runs that checked each
view are named in the table of runs. These are the views of release 2.0, and
section 6 gives those of the earlier releases.

=================================  ===============================  ================================
File                               Content                          Made by, checked by
=================================  ===============================  ================================
``LEVEL.odb``                      routed database                  the flow's final stage
``LEVEL.def``                      DEF of the routed database       the flow's final stage
``LEVEL.gds``                      layout, the partitions merged    merge of the DEF with the
                                   at the top, SRAMs empty          cells' GDS; sign-off drc, lvs
``LEVEL.v``                        final netlist                    the final stage; sign-off
                                                                    equiv, gatesim, own netlist runs
``LEVEL.spef``                     extracted parasitics             the flow's extraction; own flat
                                                                    timing
``LEVEL.lef``                      abstract, the top's as the L     the abstract stage; sign-off
                                                                    macros (partition), own
                                                                    abstract-outline (top)
``LEVEL_slow.lib`` and so on       timing model at the slow,        one session a corner, from
                                   typical and fast corners         constraints without driving
                                                                    cells; sign-off corners
``LEVEL_MODE.sdc``                 constraints of each mode,        the constraints read on the
                                   written out flat                 final database
``LEVEL_chains.txt``               chain order                      traced on the final database;
                                                                    own scan shift simulation
``LEVEL_spares.txt``               spare-cell list                  read from the final database;
                                                                    own floorplan check
=================================  ===============================  ================================

The chain order gives each of the 24 chains with its ``scan_in`` and
``scan_out`` ports, its length, whether it inverts, and its elements in shift
order by hierarchical instance name, lockup latches included. The top's file
joins the partitions' segments into the top's chains. The test datasheet,
section 3.3, explains its use.

The spare-cell list gives every spare cell of the level, one a line, with
the fields below, and ends with a count and area by master. The partition's
list holds one copy, with names as in the partition's netlist, and serves all
four copies. The spares are described in the block specification, section
14.1.

==========  ======================================================================
Field       Content
==========  ======================================================================
instance    ``spare_<k>_<role>``, where ``k`` is the cluster
master      the kit's cell, for example ``NAND2x1_ASAP7_75t_R``
x, y        the lower-left corner in the level's routed database, in um
orient      the placed orientation
tie_net     ``spare_<k>_tie0``, the net that holds the cell's inputs low (``-``
            for the high tie cell)
cluster     ``k``
==========  ======================================================================

6 Releases
==========

6.1 Releases and their commits
------------------------------

The releases of the block are listed below. Each is rebuilt from its own
commit with ``make signoff`` in a fresh clone, which builds its levels to GDS
and signs them off, and ``make handoff`` then gathers its views.

=======  ======================  ==============================================
Release  Commit                  Content
=======  ======================  ==============================================
1.0      ``8b133ac``             both levels signed off
1.1      ``4d384c1``             the top of release 1.0 with a new TAP, made
                                 by a functional ECO, and the partition of
                                 release 1.0
2.0      ``9144dff``             both levels rebuilt with the TAP of release
                                 1.1, IDCODE version 3, and spare cells
3.0      ``951c60f``             IDCODE version 4, power and area recovered
                                 at the same function
3.1      ``a2515f3``             the ``clk`` domain's reset repaired, the top
                                 laid out again, the partition of release 3.0
=======  ======================  ==============================================

Release 3.1 is the signed-off release, built from commit ``a2515f3`` (run
15), and a chip integrates its views. Release 3.0, built from commit
``951c60f`` (run 14), was signed off before it. Its first build, at commit
``d7480b8`` (run 13), was not signed off and is not for integration.

Release 1.1 separates the BIST status from the BIST start in the TAP, because
the TAP of release 1.0 could restart BIST from a status poll shorter than 29
bits and clear the result being read. The top of release 1.1 is the top of
release 1.0 with the TAP's logic changed in place by an ECO, which added new
cells, because the layout of release 1.0 has no spare cells. Its chains and
their order are those of release 1.0.

Release 2.0 is a full-layer revision. Its TAP is that of release 1.1, with
the IDCODE version at 3, and its function, ports, pins, outlines, floorplan
and clock structure are those of release 1.0. Both levels carry spare cells,
so that a later stepping can be a metal-only change (section 7). Both levels
were placed and routed again, so every view of section 5 is new, and the
chain order with it.

A chip that integrated release 1.0 or 1.1 keeps its floorplan, its pin
connections and the outline. Its abstract, timing models, netlists,
parasitics and layout are replaced by those of release 2.0, its test program
must take its procedure from the IDCODE version (test datasheet, section
7.4), and its scan patterns are generated again from the chain order of
release 2.0.

Release 3.0 keeps the function, ports, pins, outlines, floorplan and
clock trees of release 2.0 and recovers power and area in the standard cells,
with IDCODE version 4. Both levels are placed again, so its views and chain
order replace those of release 2.0, and its test program must accept version
4 and load the scan patterns of release 3.0, generated from the chain order
of commit ``951c60f``. Each partition
gains six clock gates for the payloads of its input register, whose test
enable is that of every other gate (test datasheet, section 4).

Inside the macro, release 3.0 changes how the top and the partitions meet
on the group bus. The partition budgets ``grp_valid``, ``grp_slot_valid``,
``grp_take`` and ``grp_uop`` at 690, 710, 530 and 800 ps late and 30 ps
early, set once from flat timing of all four copies (block specification,
section 16.4). Every other partition port keeps its budget of release 2.0.
The top holds every group-bus pin to its late budget with setup repair
behind the clock tree and on global routes, and pads every branch that
reaches a copy earlier than 70 ps at FF up to 70 ps with its hold repair, at
global route and again in the ECO round. Its flow checks every
``u_cluster*/grp_*`` pin against the budgets at global route and after
extraction, counted from each copy's own mean register clock arrival, and a
miss fails the stage. A partition rebuilt within its budgets therefore still
fits the top, and a miss is repaired at the top. The partition's views give
its mean clock insertion against the slew at its clock pin at every corner,
beside the Liberty view of that corner. The FF table is new, because the
top's early check counts from the mean at FF, and a top built from a
partition's views needs it.

Release 3.1 keeps the ports, pins, outlines, floorplan, budgets, partition
and IDCODE version 4 of release 3.0 and repairs the ``clk`` domain's reset
(block specification, section 10): ``dec_ready``, ``rp_ack`` and
``iss_valid`` fall with ``rst_n``, ``dec_ready`` first rises at the fifth
rising edge after ``rst_n`` rises (the second in ``test_mode``), and a
register-port request held through a reset is acknowledged at the fifth edge,
with an access only if it was not served before the reset (interface
description, section 5). The top is placed again with three more flops, so
its views and chain order replace those of release 3.0, and chains 14 to 16
grow to 775 flops and invert. Its test program loads the scan patterns of
release 3.1, generated from the chain order of commit ``a2515f3``, and
cannot tell the part from one of release 3.0 by IDCODE.

6.2 Hand-off views of each release
----------------------------------

The hand-off views of each release are built in its own clone, in the
folders listed below.

=======  ===========  ======================================  ==============================================
Release  Commit       Folder                                  Content
=======  ===========  ======================================  ==============================================
1.0      ``8b133ac``  ``build/handoff/wiq_cluster/``          the partition, every view of section 5 but the
                                                              spare-cell list
1.0      ``8b133ac``  ``build/handoff/winslow_iq/``           the top, the same views
1.1      ``4d384c1``  ``build/handoff/wiq_cluster/``          the partition of release 1.0, unchanged
1.1      ``4d384c1``  ``build/handoff/winslow_iq_eco/``       the top after the ECO, the same views, with
                                                              the chain order of release 1.0
2.0      ``9144dff``  ``build/handoff/wiq_cluster/``          the partition, every view of section 5
2.0      ``9144dff``  ``build/handoff/winslow_iq/``           the top, every view of section 5
3.0      ``951c60f``  ``build/handoff/wiq_cluster/``          the partition, every view of section 5
3.0      ``951c60f``  ``build/handoff/winslow_iq/``           the top, every view of section 5
3.1      ``a2515f3``  ``build/handoff/wiq_cluster/``          the partition of release 3.0, rebuilt the same
3.1      ``a2515f3``  ``build/handoff/winslow_iq/``           the top, every view of section 5
=======  ===========  ======================================  ==============================================

The files of release 1.1 carry the name ``winslow_iq_eco``, while the module
inside them is still ``winslow_iq``. The clone of commit ``4d384c1`` also
builds the views of release 1.0 beside them. The ECO and its own
configuration are not part of release 2.0, and are rebuilt only from commit
``4d384c1``.

7 Metal-only changes
====================

A later stepping of release 2.0 can change the logic of either level by the
metal and via layers alone, using the spare cells of that level. Such a
change may alter M1 to M9 and the vias V0 to V8, the routing and the cuts.
Every base layer stays as it is: the cells, their placement and the fill.
V0 lies under M1 inside the cells, whose pins are on M1, so a change leaves
the cells' own V0 shapes alone. A partition routes on M1 to M6 and the top
on M7, with power on M8 and M9. A change in the partition changes all four
copies, because the partition is one hardened block.

A spare gate is used as follows. The nearest complete cluster is taken from
the spare-cell list. Every register has the centre of one within 20 um in a
partition and within 30 um at the top (block specification, section 14.1).
The spare gates and tie nets are marked dont_touch in the database, which
the change clears for the cells that it uses. Each input that the change
needs is cut from the cluster's tie net ``spare_<k>_tie0`` and wired to its
new driver. Inputs left unused stay on the tie net. The output is open and is wired to its new loads. TIEHIx1 gives
a constant 1 where the change needs one.

A spare flop that is put into service is also wired into a scan chain. Its
``CLK``, ``D``, ``SE`` and ``SI`` are cut from the tie net. ``CLK`` is wired
to the nearest leaf net of the level's ``clk`` tree, whose load and skew
sign-off's timing then judges, ``D`` to its logic and ``SE`` to the level's
scan enable. The flop is stitched into the nearest chain between two of its
flops, with ``SI`` from the one before and its output to the ``SI`` of the
one after. The chains average 774.7 flops in release 3.1, and 1.05 times
that is 813.4, so each chain has room for 38 more flops within the limit. The
kit's scan flop inverts, so every flop added also flips the inversion of its
chain and the polarity of the flops after it. The own scan check finds spare
flops by their connections, a clock on a tie net, so a connected flop that
is not stitched fails it. A change that adds a flop to a chain changes the
chain order, which is handed off with the change and needs its own scan
pattern set, and so its own IDCODE version (test datasheet, section 7.4).
The version is a constant of the capture logic of data register bits 28 to
31 in the TAP, so a new version is itself a small logic change, made from
the spare gates nearest those registers. No metal-only change, this one
included, has been tried on release 2.0.

Such a change is signed off with a configuration of its own for each level
that it touches, with the locked limits and a ``[frozen]`` table whose start
is the routed database of release 2.0 and whose ``keep`` includes
``"base_layers"``. That item fails on any cell that is added, removed, moved
or swapped, fill included, so it judges that the change is metal-only.
