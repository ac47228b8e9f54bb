.. ----------------------------------------------------------------------------
.. 02_first_placement.rst  First global placement of both levels
.. ----------------------------------------------------------------------------

==============================
Run 02: first global placement
==============================

The flow took both levels through floorplan, power grid, scan flop swap and
global placement at commit ``a661626``, with the partition still at 32
entries. The partition outline comes from 54% utilization of its synthesized
cells and SRAMs at the planned 100:71 aspect, which gave a die of 118.3 by
84.8 um in place of the planned 100 by 71. The top's L, built from four
partitions, three 10.8 um channels, the south strip and a 45 um corridor, came
out at 521.9 by 251.1 um with the notch above x = 339.2 um and y = 138.0 um.

The top's worst path was the ring's wrap-around link::

    Startpoint: u_cluster3 (ring_out_tag)
    Endpoint:   u_cluster0 (ring_in_tag)
    slack (VIOLATED)  -21.1

The link is about 510 um long on this outline, not the 400 um on which the
partition's budgets had been derived. The derivation in the specification now
uses the measured length (about 370 ps at SS), which needs 1,478 ps of input
and output budget together. The partition's input budget went from 700 to
800 ps. Every partition input is registered within a few cells of its pin, so
the 278 ps left inside is ample.

Both stages also failed on 4,360 and 4,972 untimed endpoints, the scan enable
and test enable pins that the flow's constraints left free. Run 03 follows.

===========  ========  ==========  ====================================
Level        WNS (ps)  TNS (ps)    Worst path
===========  ========  ==========  ====================================
wiq_cluster  +78.0     0           window entry to grant (loop 2)
winslow_iq   -21.1     -41.5       wrap-around ring link
===========  ========  ==========  ====================================
