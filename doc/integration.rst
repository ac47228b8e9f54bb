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
an L whose north-east notch is left for decode. The outline, the notch and the
pin places are made by the flow from the partition's synthesized area, so they
are read from the macro's LEF rather than fixed here. The first floorplan gave
an L of 481 by 237 um.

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
leave it. The chain order is a hand-off view, made by ``make scan-views``.
Shift runs at 100 MHz with ``rst_n`` held inactive. In capture, the logic's
reset comes from ``rst_n`` directly.

Memory BIST is started and read through the TAP (block specification, section
12). A full March C- pass over all 28 SRAMs takes 692 ``clk`` cycles from the
update of the start bit to the first capture that shows done. ``rst_n`` must be
applied after a BIST run before functional traffic.

5 Hand-off views
================

``make`` (or ``make handoff`` once both levels are routed) gathers each
level's views under ``build/handoff/LEVEL/``, as listed below. The SRAMs are
black boxes in the GDS. None of these views is committed.

=================================  ============================================
File                               Content
=================================  ============================================
``LEVEL.gds``                      layout, the partitions merged at the top
``LEVEL.v``                        final netlist
``LEVEL.spef``                     extracted parasitics of the routed level
``LEVEL.lef``                      abstract with pins and obstructions
``LEVEL_slow.lib`` and so on       timing model at the slow, typical and fast
                                   corners, one session a corner, from
                                   constraints without driving cells
``LEVEL_MODE.sdc``                 constraints of each mode, written out flat
=================================  ============================================

The chain order of each level is ``build/LEVEL/scan_chains.txt``.
