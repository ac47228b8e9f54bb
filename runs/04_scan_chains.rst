.. ----------------------------------------------------------------------------
.. 04_scan_chains.rst  Scan chains stitched by placement
.. ----------------------------------------------------------------------------

============================
Run 04: scan chain stitching
============================

The chains were stitched after global placement by the scripts of commit
``8095935``. Each partition holds 4,269 scan flops and the top 4,922, 21,998 in
all, so the mean chain is 916.6 flops and the limit 962.4. A partition needs
five segments, because four would be 1,067 flops long. The 20 segments of the
four partitions each join a top segment of 62 to 64 flops, and the other four
chains stay in the top.

================  ============================  ==========  =======  =========
Chains            Partition segment             Top flops   Length   Inverting
================  ============================  ==========  =======  =========
0, 5, 10          segment 0 (853)               64          917      yes
15                segment 0 (853)               63          916      no
1-4, 6-9, 11-13   segments 1 to 4 (854)         63          917      yes
14, 16-19         segments 1 to 4 (854)         62          916      no
20-23             none                          916         916      no
================  ============================  ==========  =======  =========

A DLLx1 lockup latch stands at each of the 40 places where a chain enters or
leaves a partition, beside the partition's pin and clocked from the net on its
clock pin. The two synchronizers on ``clk`` are stitched first stage into
second stage, so no chain ends on a first stage. The chain check passed its
ten items at both levels and caught each of its three bad cases. The shift
simulation passed all 24 chains at placement (989 cycles, about 5 s) and
failed when chain 0's first scan input was tied low.

The pin placer bunched the scan pins, so a chain's first and last flops sit
near their ports and the longest wire runs flop to flop (up to 327 um). Setup
slack after stitching was +22.5 ps in the partition and -19.6 ps at the top.
No lockup is placed between gated clock branches inside a level, which share
one tree. Routed netlists have not been simulated yet.
