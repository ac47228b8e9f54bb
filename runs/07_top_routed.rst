.. ----------------------------------------------------------------------------
.. 07_top_routed.rst  Routed top and its first whole sign-off run
.. ----------------------------------------------------------------------------

========================================
Run 07: top routed, first whole sign-off
========================================

``make winslow_iq-routed`` built the top from commit ``4073a95`` on the
partition of run 06, and ``signoff run signoff/winslow_iq.toml --record``
judged it. The project's own checks ran on both levels' final databases and
netlists.

.. image:: images/winslow_iq_final.png
   :alt: Routed top

The clock enters at the notch's inner corner. A trunk on M5 and M6 under the
double width and spacing rule runs to a centre buffer, one buffer for each
pair of partitions and a leaf buffer above each partition's clock pin. The
register trees are built with the partition pins and the 24 SRAM clock pins
taken off, and these are joined again after. The SRAM clock gates were first
ICGx1 cells, whose 200 ps into the SRAM clock pin took 4,961 hold cells. They
are now ICGx4 cells placed beside the SRAMs and hung higher on the tree, which
brought the SRAM clocks within about 10 ps of the register mean and the hold
cells down to 2,146. Repair at global route first added 21,281 buffers
against coupling over the partitions and was taken out of that stage. Macro
pins off the track grid stopped the router until the macros were placed on
tracks rather than on exact site multiples.

The stage figures at the slow corner are listed below.

===============  ========  ========  ========  ======  ===========  ============
Stage            Cells     WNS (ps)  Hold      SLVT    Hold cells   Utilization
===============  ========  ========  ========  ======  ===========  ============
clock            46,536    -169.9    --        4.7%    2.39%        42.9%
global route     48,203    +39.8     +10.0     5.9%    4.49%        43.2%
route            48,203    +36.0     +11.7     5.9%    4.49%        43.2%
ECO, extracted   48,203    +49.6     +3.6      5.9%    4.49%        43.2%
===============  ========  ========  ========  ======  ===========  ============

Flat timing of both levels' final netlists and parasitics in one session
(``make flat-timing``) passed in all four modes: in func, setup +21.1 ps at
the slow corner and hold +2.8 ps at the fast corner. The named paths at the
slow corner were the ring's wrap-around link +176.6 ps, the group bus to
``u_cluster3`` +213.9 ps, the relay in +374.7 ps and out +274.4 ps.

The shift simulation passed all 24 chains of 774 and 775 flops on the final
netlists, the four-state reset run found no control output unknown, and BIST
through the TAP took 692 cycles on the final netlists. The own IR check at the
specification's condition read 1.29% on VDD and 1.39% on VSS against the
top's 2.4%.

Two own targets miss. The top's own registers spread from 201.5 to 421.4 ps
(219.8 ps against the derived 30 ps), and the partitions' registers arrive
about 56 ps after the top's mean, against 30 ps. The trunk came out slower
after routing than the placement estimate on which the balance was struck.
Flat timing still closes, so the miss costs margin, not function.
