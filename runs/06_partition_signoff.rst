.. ----------------------------------------------------------------------------
.. 06_partition_signoff.rst  Routed partition and its sign-off run
.. ----------------------------------------------------------------------------

=======================================
Run 06: partition routed and signed off
=======================================

``make wiq_cluster-routed wiq_cluster-abstract`` built the partition from
commit ``832aebe`` through detailed placement, clock tree, global and
detailed routing, one ECO round, fill, extraction, GDS and its views, and
``signoff run signoff/wiq_cluster.toml --record`` judged it. The verdict was::

    SIGNOFF PASS wiq_cluster: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

.. image:: images/wiq_cluster_final.png
   :alt: Routed partition

The stages before it had decided three things. The payload SRAMs first sat
half an M4 track off the grid, which left 832 pins without an access point in
detailed routing; the floorplan now finds the lowest height on the track grid
from the pin shapes. The route read -2.2 ps on real extraction, and the ECO
round closed it by resizing and two rerouted nets. The first sign-off run
failed the electrical check on 34 ports that met logic with no buffer, so
every such port now gets a kept buffer after hold repair.

The main figures of the run are listed below.

=============================  ==================  ===================
Figure                         Value               Limit
=============================  ==================  ===================
Setup slack, SS, func          +10.6 ps            0
Setup slack, SS, shift         +8.90 ns            0
Hold slack, FF, every mode     +9.75 ps            0
Clock skew, latency            16.8 ps, 229 ps
Router and DRC violations      0, 0
Static IR drop (workload)      0.121%              0.6%
Power (workload)               17.2 mW
Placed cells, utilization      29,302, 63.8%
Mutants caught                 28 of 30, 19 of 20  26 of 30, 14 of 20
Lines, branches covered        99.4%, 99.0%        90%, 90%
=============================  ==================  ===================

The project's own checks on the same database all pass (``make ir-wiq_cluster
targets``): IR drop at the specification's condition 0.298% on VDD and 0.303%
on VSS against 0.6%, hold buffers 5.67% of the cell area, SLVT 4.9% of the
cells, skew 15.3 ps against the derived 25 ps, and mean insertion 246.9 ps
against 250 ps.
