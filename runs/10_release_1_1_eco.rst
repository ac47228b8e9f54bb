.. ----------------------------------------------------------------------------
.. 10_release_1_1_eco.rst  TAP ECO on the routed top and the release 1.1 run
.. ----------------------------------------------------------------------------

==========================
Run 10: release 1.1 ECO
==========================

Release 1.0 could lose a BIST result to a short status read: its MBIST
register wrote the start level from bit 0 at every Update-DR (block
specification, section 12.5). Release 1.1 moves the start level to an
instruction of its own, MBIST_START (1001), leaves MBIST (1000) as status
only and sets the IDCODE version field to 2. The change is a functional ECO
on the routed top of release 1.0. The partitions, the rest of the top and
the frozen sources are untouched: ``eco/rtl.patch`` and ``eco/tb.patch``
are applied to a copy under ``build/eco/src``, and ``make`` still rebuilds
release 1.0 as it was.

.. image:: images/winslow_iq_eco_tap.png
   :alt: Cells around the TAP's core after the ECO

The picture (``make eco-images``) shows 28 by 18 um around the TAP's core:
the TAP's registers in yellow, the cells that the ECO added in red, the
start's cells that it removed in blue and every other cell in grey. A
second picture, ``images/winslow_iq_eco_east.png``, shows the end of the
data register at the east.

1 The edit
==========

A metal-only ECO is not possible: the layout of release 1.0 has no spare
cells. The edit therefore places new cells, and it is built as follows.

* The whole patched top is synthesized again, for the equivalence proof, and
  the patched TAP alone, whose gates the edit copies.
* ``flow/winslow_iq_eco/plan.py`` simulates the old TAP logic and the
  patched TAP over 4,096 random values of the same register outputs and
  inputs. Four registers come out with a new next state, the four that
  ``mk/eco.mk`` names: ``data_shift[0]``, ``data_shift[28]``,
  ``data_shift[29]`` and ``bist_start_level``. The other 44 TAP registers
  and their logic stay as they are.
* For bits 28 and 29 the old logic already holds a net that is high exactly
  where old and new next state differ (the capture of IDCODE, buffered along
  the corridor). One XOR gate of the old input and the nearest copy of that
  net corrects each register.
* Bit 0 and the start level get their own copy of the patched TAP's gates,
  which read the nearest old copy of every net that the old logic already
  computes (24 old nets). The old gates that then drive nothing go.
* ``flow/winslow_iq_eco/patch.tcl`` starts from ``build/winslow_iq/final.odb``
  and reads no sign-off output. Every start cell is locked, fill gives way
  around each new cell's register, legalizing moves only the new cells,
  repair buffers only the nets of the edit by their global routes, and the
  touched nets are routed again. The stage fails if any start cell moved.
  ``final.tcl`` then found no hold miss to pad, filled and checked.

Two earlier edits were tried on the same start and not kept. The first
replaced the whole fan-in of the four registers with the patched gates (22
old cells out, 40 in). Its decode nets from the TAP's core to bit 28 at the
east end took 76 repeaters by placement estimates, and sign-off still found
slews of 0.50 ns against 0.32 at the end of those nets, since the corridor
routes ran longer than estimated. Repairing by the global routes instead
doubled the repeaters (155), and gates placed at the median of their
connections put the clk to ``tck`` fail-bit path at 1.78 ns against its
one-period bound. Reusing the old nets and correcting bits 28 and 29 in
place removed those long nets.

==================================  =====================  ==============
Figure                              First edit             Kept edit
==================================  =====================  ==============
Gates added                         40                     12
Repeaters added                     76                     21
Start cells removed                 22                     5
Nets routed again (flow)            160                    129
Start cells moved                   0                      0
Router DRC markers                  0                      0
Slew misses at sign-off             4 pins, to 0.50 ns     none
==================================  =====================  ==============

2 Results
=========

The release run is ``make signoff`` as one command in a fresh clone of
commit ``4d384c1`` with an empty ``build/``, from 03:38 to 06:13 UTC on
2026-12-21 (156 min). It rebuilt both levels of release 1.0, then the ECO, and
ran sign-off on the partition, then on the top of release 1.0 and the ECO
top side by side (7 jobs each), with every own script of both releases
beside them.

The databases of release 1.0 came out bit for bit as in run 09: the DEF,
database, netlist and parasitics of both levels have the same SHA-256 as
those of run 09's release clone, and the GDS files differ only in the time
stamps that each GDS structure carries. The ECO top came out bit for bit as
in the working build on which it was developed.

=====================  ==============================================================
Configuration          Verdict
=====================  ==============================================================
``wiq_cluster``        SIGNOFF PASS, 27 passed (partition)
``winslow_iq``         SIGNOFF PASS, 29 passed (top of release 1.0)
``winslow_iq-eco``     SIGNOFF PASS, 30 passed (ECO top, release 1.1)
=====================  ==============================================================

The worst slack of each mode before the ECO (the top of release 1.0) and
after it (the ECO top) is given below, in ps, from sign-off on extracted
parasitics with 5% derates.

=======  =============  =============  ============  ============  ============  ============
Mode     Setup SS 1.0   Setup SS 1.1   Hold FF 1.0   Hold FF 1.1   Hold SS 1.0   Hold SS 1.1
=======  =============  =============  ============  ============  ============  ============
func     +30.2          +30.2          +7.0          +7.0          +11.3         +12.8
shift    +82.7          +82.7          +7.0          +7.0          +11.3         +12.8
capture  +30.2          +30.2          +7.0          +7.0          +11.3         +12.8
mbist    +30.2          +30.2          +7.0          +7.0          +11.3         +12.8
=======  =============  =============  ============  ============  ============  ============

Setup and fast-corner hold are those of release 1.0, on the same paths
outside the TAP. The slow-corner hold is on the same path too, a decode
input into the queue's input register, and reads 1.5 ps more on the ECO
top; the cause was not traced. Sign-off's static IR drop of the ECO top is
2.011% (VDD) and 2.104% (VSS), as for release 1.0, and its power 155.8 mW.

The ECO's own figures from sign-off's ``frozen`` check and goals are listed
below. Their bounds are those of the TAP of release 1.0, which holds 48
registers, 220 cells of logic and buffers in their fan-in and 317 signal
nets: the ECO may add and remove no more cells than the whole TAP has, nor
route more nets again than the TAP's.

==================  ======  =====  ==============================================
Figure              Value   Bound  Note
==================  ======  =====  ==============================================
``cells_added``     33      268    12 gates, 21 repeaters
``cells_removed``   5       268    the five gates listed under ``frozen.except``
``cells_resized``   0       --
``cells_moved``     0       --     the stage also fails if a start cell moves
``nets_rerouted``   136     317    129 by the flow's own count of touched nets
==================  ======  =====  ==============================================

The ``tck`` paths of the ECO top, from ``make eco-paths`` on the flow's
extracted parasitics (slow corner for setup, fast for hold), are listed below
in ps. Bit 28 is captured from the partitions' fail bit within the one-period
bound of the crossing (1.111 ns), so its setup slack is the smallest.

========================================  ==========  =========
Endpoint                                  Setup       Hold
========================================  ==========  =========
``u_tap.bist_start_level``                +9,344.7    +48.2
``u_tap.data_shift[0]``                   +9,044.9    +44.1
``u_tap.data_shift[28]``                  +582.1      +285.4
``u_tap.data_shift[29]``                  +9,526.8    +58.6
every ``tck`` path                        +1,709.5    +32.9
========================================  ==========  =========

Lines of the ECO top's sign-off report::

    signoff 1.6d: winslow_iq-eco (block, asap7); logs in build/signoff/winslow_iq-eco
    PASS  equiv        6 of 6 items passed, 733 s
    PASS  frozen       7 of 7 items passed, 591 s
            note: placement: frozen.except allows 5 changes
    PASS  slack        90 of 90 items passed, 1591 s
    PASS  electrical   25 of 25 items passed, 1587 s
    PASS  drc          3 of 3 items passed, 6434 s
            note: the deck ran on 236 of the die's 1176 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS winslow_iq-eco: 30 passed; not applicable: lock, antenna, faults, record

The own checks of release 1.1 (``make eco-checks``) passed 8 of 8 on the ECO
top's netlist with the partition's: the failing case on release 1.0's RTL
(status reads of 0 and 1 bit lost the result), 20 of 20 TAP mutants caught,
the scan shift through all 24 chains (18,590 flops), the four-state reset
runs on the RTL and the netlists, BIST in 765 ``clk`` cycles, all 28 fail
bits alone for their SRAMs (72 of 72 runs), and flat timing in every mode at
both corners: setup +18.6 ps in func, capture and mbist and +76.1 ps in
shift, hold +10.0 ps at FF and +20.2 ps at SS, register skew 23.6 ps. The own
checks of release 1.0 passed too: scan checks, shift simulation, 8 of 8
checks and 72 of 72 fail-bit runs.

3 Not done
==========

* ``signoff run --release`` was not run on release 1.1; ``make signoff``
  runs without the release bars.
* The own IR drop, hold-buffer and threshold checks were not run on the ECO
  top. Sign-off's IR drop of the ECO top is given above; its hold-buffer share
  (6.44%) and SLVT share (6.2%) come from the flow's final report.
* Lock is not applicable in the clone, which has no locked files beside it;
  ``signoff lock`` in the working tree passes.
