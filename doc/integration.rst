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
(section 5), and the test-mode description (``doc/test_mode.rst``) gives the
test pins, modes and procedures in full. Shift runs at 100 MHz with ``rst_n`` held inactive. In capture, the logic's
reset comes from ``rst_n`` directly.

Memory BIST is started and read through the TAP (block specification, section
12). A full March C- pass over all 28 SRAMs takes 692 ``clk`` cycles from the
update of the start bit to the first capture that shows done. ``rst_n`` must be
applied after a BIST run before functional traffic. Each SRAM's fault sets
its own fail bit alone, on the RTL and on the final netlists (``make
fail-bits``).

5 Hand-off views
================

``make`` (or ``make handoff`` once both levels are routed) gathers each
level's views under ``build/handoff/LEVEL/``, as listed below. None of them
is committed. The SRAMs are black boxes in the GDS: the kit gives the
register files no layout, so their cells hold only what the LEF states, and
sign-off's LVS traces the wires to their LEF pins. The runs that checked each
view are named in the runs table (``runs/README.rst``).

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
joins the partitions' segments into the top's chains. The test-mode
description (``doc/test_mode.rst``) explains its use.
