.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst  First synthesis of both levels
.. ----------------------------------------------------------------------------

===========================
Run 01: first synthesis
===========================

Both levels were synthesized at full size from commit ``b472687`` with all
three threshold flavours at the slow corner, flops limited to those with a
scan twin, and registers kept as written. The partition was built at 32 and
at 24 window entries.

The partition came out about 40% over its planned 22,000 cells at 32 entries.
The window entries are the largest part (most of it the 512 tag comparators
that eight tags against two sources need), followed by the 256-bit scoreboard
and the dispatch buffer. ``WINDOW_ENTRIES`` was set to 24, the low end of the
accepted range and the value nearest the plan. The partition is still about
11% over at 24, because the scoreboard, the crossbar and the input register do
not shrink with the window.

The top's own logic is about twice its planned 15,000 cells. The steering
pipeline holds the 552-bit group five times (input register, Q1, skid, Q2 and
Q3) and the cluster map has twelve read ports and 512 tag comparators for the
writeback clear. The count lies within the locked limit of 30,000 cells times
1.5. Nothing was padded or cut.

The first version of loop 1 missed by 40 ps. Its serial chain was rewritten
so that each slot only follows which earlier slot it inherits its cluster from
and how many neighbor steps it takes, while the least-occupied choice and the
corrected map clusters join at the end. Loop 1 then met with 5.6 ps to spare
at synthesis.

=============  ===========  =========  ========  ==========================
Level          Entries      Cells      Flops     Worst slack (estimate)
=============  ===========  =========  ========  ==========================
wiq_cluster    32           30,783     4,268     +1 ps
wiq_cluster    24           25,177     3,400     met
winslow_iq     (own logic)  30,994     4,964     -44 ps (register-port adder)
=============  ===========  =========  ========  ==========================

The synthesized total for the design is four partitions and the top, about
132,000 cells against the planned 103,000. The placed figures are in run 05.
