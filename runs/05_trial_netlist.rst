.. ----------------------------------------------------------------------------
.. 05_trial_netlist.rst  Trial netlist placed at both levels
.. ----------------------------------------------------------------------------

=================================
Run 05: trial netlist placed
=================================

Commit ``439311a`` carries the registered writeback match and the timed test
controls. ``make place`` synthesized both levels, placed them, and routed the
partition, whose views the top's placement reads. The partition synthesized
to 24,448 cells and 3,401 registers, the top's own logic to 31,602 cells and
5,036 registers.

.. image:: images/wiq_cluster_place.png
   :alt: Placed partition

.. image:: images/winslow_iq_place.png
   :alt: Placed top

The named paths (``make links``) at global placement, slow corner, are listed
below.

=============  ==================================================  ==========
Level          Path                                                Slack (ps)
=============  ==================================================  ==========
wiq_cluster    loop 2, grant register to grant register            +53.5
wiq_cluster    grant register to window ready bits                 +83.3
wiq_cluster    ``grp_*`` to the input register                     +123.1
wiq_cluster    grant register to ``tag_value``                     +60.3
winslow_iq     loop 1, Q2 registers to Q2, map, occupancy          +93.3
winslow_iq     group bus, Q3 register to ``u_cluster0``            +76.4
winslow_iq     ring wrap-around, ``u_cluster3`` to ``u_cluster0``  -20.4
winslow_iq     relay in, ``tag_*`` to relay flops                  +187.7
winslow_iq     relay out, relay flops to ``far_*``                 +79.0
=============  ==================================================  ==========

The top's worst path runs from ``rp_ack`` into the thresholds (-41.6 ps), a
register-port write path that placement has not buffered yet. The ring link
misses by 20 ps before any repair; the clock tree stage repairs long wires.
Both levels are within 5% of the period at placement.

The routed partition reached +23.7 ps of setup and +5.4 ps of hold slack, with
hold buffers at 5.35% of the cell area and 2.5% SLVT. The project's IR script
reads 0.80% on the routed partition against its 0.6% share, and 9.3% on the
top's placement estimate against 2.4%. Both are open.

=============  ===========  ========  ========  ======  ============
Level          Stage        Cells     WNS (ps)  SLVT    Utilization
=============  ===========  ========  ========  ======  ============
wiq_cluster    placement    26,263    +53.2     6.6%    59.1%
wiq_cluster    route        29,305    +23.7     2.5%    63.7%
winslow_iq     placement    46,263    -41.6     3.0%    42.9%
=============  ===========  ========  ========  ======  ============
