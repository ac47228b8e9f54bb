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
capture. Chains are 774 or 775 flops long, and chains 0 to 13 invert their
data, because the scan flops have only an inverting output. Chains 0 to 19
pass through one partition each, with a lockup latch where they enter and
leave it. The chain order is a hand-off view, made by ``make handoff``
(section 5), and the test datasheet gives the test pins, modes and
procedures in full. Shift runs at 100 MHz with ``rst_n`` held inactive. In
capture, the logic's reset comes from ``rst_n`` directly.

Memory BIST is started and read through the TAP (block specification, section
12). In release 1.1 the TAP writes the BIST start level only under its
MBIST_START instruction (code 1001), and its MBIST register (code 1000) reads
status only. A test program checks IDCODE bits 31:28 for 2, applies ``rst_n``
before every BIST start, writes MBIST_START 0 and then 1 with one-bit scans,
and polls MBIST, as the test datasheet, section 8, gives in full. A test
program written for release 1.0 starts no BIST on release 1.1 and can pass a
part whose SRAMs were never tested (block specification, section 12.5).

A full March C- pass over all 28 SRAMs is seen done 765 ``clk`` cycles after
the write of 1 into MBIST_START, by the first poll that captures it (692 after
the 29-bit write of release 1.0, whose first poll came sooner). ``rst_n`` must
be applied after a BIST run before functional traffic. Each SRAM's fault sets
its own fail bit alone, on the RTL and on the final netlists (``make
fail-bits``).

5 Hand-off views
================

``make`` (or ``make handoff`` once both levels are routed) gathers each
level's views under ``build/handoff/LEVEL/``, as listed below. None of them
is committed. The SRAMs are black boxes in the GDS: the kit gives the
register files no layout, so their cells hold only what the LEF states, and
sign-off's LVS traces the wires to their LEF pins. The runs that checked each
view are named in the table of runs. These are the views of release 1.0.
Section 6 gives those of release 1.1.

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
=================================  ===============================  ================================

The chain order gives each of the 24 chains with its ``scan_in`` and
``scan_out`` ports, its length, whether it inverts, and its elements in shift
order by hierarchical instance name, lockup latches included. The top's file
joins the partitions' segments into the top's chains. The test datasheet,
section 3.3, explains its use.

6 Releases
==========

6.1 Release 1.0 and release 1.1
-------------------------------

The two releases of the block are listed below.

=======  ======================  ==============================================
Release  Commit                  Content
=======  ======================  ==============================================
1.0      ``8b133ac``             both levels signed off
1.1      ``4d384c1``             the top of release 1.0 with a new TAP, made
                                 by a functional ECO, and the partition of
                                 release 1.0
=======  ======================  ==============================================

Release 1.1 separates the BIST status from the BIST start in the TAP, because
the TAP of release 1.0 could restart BIST from a status poll shorter than 29
bits and clear the result being read. The TAP of release 1.1 is described in
the interface description, section 3.2, and in the block specification,
section 12. Its IDCODE reads ``0x25751001``, whose version field (bits 31:28)
is 2 against 1 in release 1.0, so a test program can tell the releases apart.

The top of release 1.1 is the top of release 1.0 with the TAP's logic
changed in place. Four TAP registers take a new next state. Two of them, bits
28 and 29 of the data register, keep their logic of release 1.0 behind one
XOR gate each, and the other two, bit 0 and the start level, take the
patched TAP's gates. The ports, the pins and their order, the outline, the
``clk`` tree and the placement of every other cell are those of release 1.0.
The new cells stand beside their registers, in sites that fill cells held,
and their nets are routed incrementally. The TAP
is not scanned, so the chains and their order do not change. The
partitions are not touched. The ``clk`` side of BIST, the controllers and the
SRAMs are those of release 1.0.

A chip that integrated release 1.0 keeps its floorplan, its pin connections
and the abstract. Its timing model, netlist, parasitics and layout of the top
are replaced by those of release 1.1, and its test program must follow the
procedure of release 1.1 (test datasheet, section 8).

6.2 Hand-off views of each release
----------------------------------

The hand-off views of each release are gathered in the folders listed below.

======================================  =====================  ==============================================
Folder                                  Release                Content
======================================  =====================  ==============================================
``build/handoff/wiq_cluster/``          1.0 and 1.1            the partition, unchanged, every view of
                                                               section 5
``build/handoff/winslow_iq/``           1.0                    the top, every view of section 5
``build/handoff/winslow_iq_eco/``       1.1                    the top after the ECO: routed database, DEF,
                                                               GDS, LEF, final netlist, SPEF, Liberty at the
                                                               slow, typical and fast corners, SDC of the
                                                               four modes and the chain order
======================================  =====================  ==============================================

The files of release 1.1 carry the name ``winslow_iq_eco``, while the module
inside them is still ``winslow_iq``. The chain order of release 1.1, traced
in the ECO's database, equals that of release 1.0, because the TAP is not
scanned. Its LEF abstract is drawn again from the ECO's database, with the
outline and pins of release 1.0, since the ECO moves no pin. The views of release 1.0 stay as they are, and ``make`` rebuilds
them exactly, because the ECO works on a copy of the frozen sources and
starts from the routed database of release 1.0.

The top of release 1.1 is signed off with its own configuration, which holds
the locked limits of release 1.0. It also checks that the ports, the pins,
the outline, the ``clk`` tree and the placement of every cell other than the
TAP gates that the ECO removed are those of release 1.0 (Run 10: release 1.1
ECO). Fill cells gave way to the new cells.
