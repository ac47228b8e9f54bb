.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and ordering rules
.. ----------------------------------------------------------------------------

==========================
Winslow-IQ interface
==========================

1 Top-level ports
=================

Every port of ``winslow_iq`` is listed below. Directions are seen from the
block. Cycle numbers refer to the block specification. Slot ``s`` of a
micro-op bus occupies bits ``92*s+91`` to ``92*s``. Issue slot ``2k+j`` is slot
``j`` of cluster ``k``.

===================  =====  ======  =====  ===================================================
Port                 Dir    Width   Edge   Function
===================  =====  ======  =====  ===================================================
``clk``              in     1       notch  900 MHz clock, enters at the inner corner
``rst_n``            in     1       west   asynchronous assert, synchronized release
``dec_valid``        in     1       notch  a group is offered
``dec_ready``        out    1       notch  registered; the group is taken when both are high
``dec_slot_valid``   in     6       notch  slots that hold a micro-op
``dec_uop``          in     552     notch  six micro-ops
``iss_valid``        out    8       south  issue slot holds a micro-op
``iss_uop``          out    736     south  two micro-ops per cluster
``wb_valid``         in     8       south  writeback ready update is present
``wb_tag``           in     64      south  eight 8-bit tags, update ``u`` in bits ``8u+7:8u``
``flush``            in     1       west   discard every micro-op in the block
``rp_req``           in     1       west   register port request, asynchronous
``rp_ack``           out    1       west   register port acknowledge, from a ``clk`` flop
``rp_write``         in     1       west   write when high, read when low
``rp_addr``          in     4       west   register address
``rp_wdata``         in     32      west   write data
``rp_rdata``         out    32      west   read data, valid while ``rp_ack`` is high
``tck``              in     1       west   TAP clock, 50 MHz
``trst_n``           in     1       west   TAP reset, asynchronous, drops the BIST start level
``tms``              in     1       west   TAP mode select
``tdi``              in     1       west   TAP data in
``tdo``              out    1       west   TAP data out, changes on the falling edge of ``tck``,
                                           0 outside Shift-IR and Shift-DR
``scan_en``          in     1       west   scan shift enable
``test_mode``        in     1       west   test mode, held high in shift and capture
``scan_in``          in     24      west   scan chain inputs
``scan_out``         out    24      west   scan chain outputs
===================  =====  ======  =====  ===================================================

2 Partition ports
=================

Every port of ``wiq_cluster`` is listed below. Every input is registered at the
partition's edge, and every output is driven from a register or, for the tag
outputs, from the grant register through the tag mux.

===================  =====  ======  ================  ====================================================
Port                 Dir    Width   Edge              Function
===================  =====  ======  ================  ====================================================
``clk``              in     1       north, middle     clock from the top's trunk
``rst_n``            in     1       north             registered synchronous reset from the top
``test_mode``        in     1       north             test mode
``scan_en``          in     1       north             scan shift enable
``scan_in``          in     5       north             scan segment inputs
``scan_out``         out    5       north             scan segment outputs
``flush``            in     1       north             registered flush from the top
``grp_valid``        in     1       north, west part  the group bus holds a group
``grp_slot_valid``   in     6       north, west part  slots that hold a micro-op
``grp_take``         in     6       north, west part  slots assigned to this partition
``grp_uop``          in     552     north, west part  six micro-ops
``ring_in_valid``    in     2       north-west        left neighbor's grants
``ring_in_tag``      in     16      north-west        left neighbor's grant tags
``ring_out_valid``   out    2       north-east        own grants with a destination, to the right neighbor
``ring_out_tag``     out    16      north-east        own grant tags
``far_valid``        in     4       north             relayed grants of partitions ``k+1`` and ``k+2``
``far_tag``          in     32      north             relayed grant tags
``tag_valid``        out    2       north             own grants with a destination, to the top's relay
``tag_value``        out    16      north             own grant tags
``crd_count``        out    2       north             grants in P2, 0 to 2
``iss_valid``        out    2       south             issue slot holds a micro-op, low from the second
                                                      cycle after a ``bist_start`` pulse until ``rst_n``
``iss_uop``          out    184     south             two micro-ops
``bist_start``       in     1       north             one-cycle start pulse from the top
``bist_done``        out    1       north             the partition's March C- has finished
``bist_fail``        out    4       north             failing payload SRAMs, column order
===================  =====  ======  ================  ====================================================

2.1 Group bus
-------------

The top drives the group bus of every partition from its Q3 register. That
register loads ``grp_valid`` with the commit of Q2, and ``grp_take`` with the
commit, the slot valid bits and the assignment, at the same edge. A partition's
``grp_take[s]`` is therefore high only in a cycle in which ``grp_valid`` is
high, that is only for a committed group, and only for a slot whose
``grp_slot_valid`` bit is high. From release 3.0 on the partition relies on
this rule.

In a cycle in which ``grp_valid`` is high the partition loads the header of
all six slots, bits ``92*s+27`` to ``92*s``, because its scoreboard clear and
the in-group ready rule read the headers of slots that other partitions take.
It loads the payload of slot ``s``, bits ``92*s+91`` to ``92*s+28``, only in a
cycle in which ``grp_take[s]`` is high, through a clock gate whose enable is
that bit with no logic between. A payload register of a slot that the
partition does not take keeps its old value, which nothing reads. Up to
release 2.0 every bit loaded with ``grp_valid``. The budgets of the four
ports are given in the block specification, section 16.4.

3 Registers and TAP
===================

3.1 Register port
-----------------

The register map, its access rules and its reset values are given in the block
specification, section 11.

3.2 TAP
-------

The TAP follows IEEE 1149.1 on ``tck`` at 50 MHz with ``trst_n``. The
instruction register is 4 bits and captures ``0001``. Its instructions, the
same since release 1.1, are listed below with the IDCODE of releases 3.0 and
3.1.

===========  ===========  ==========  ===========================  ===================
Instruction  Code         Register    Capture                      Update
===========  ===========  ==========  ===========================  ===================
IDCODE       0001         32 bits     ``0x45751001``               none
MBIST        1000         29 bits     ``{fail[27:0], done}``       none
MBIST_START  1001         1 bit       the BIST start level         the start level
BYPASS       1111, every  1 bit       0                            none
             other code
===========  ===========  ==========  ===========================  ===================

IDCODE is selected after reset. Its version field, bits 31:28, reads 4 in
release 3.1 (commit ``a2515f3``, the signed-off release) and in release 3.0
(commit ``951c60f``), 3 in release 2.0 (commit ``9144dff``), 2 in release 1.1
and 1 in release 1.0, and bits 27:0 are the same in all five. Registers shift from ``tdi`` toward bit 0, which is the bit on
``tdo``. The instruction and the start level are updated on the falling
``tck`` edge of Update-IR and Update-DR. The fail bit map is given in the
block specification, section 12.1.

MBIST is read only. A read of any length, zero shifts included, leaves the
start level as it was. Only MBIST_START writes the level, from the last bit
shifted, and an access that shifts no bit writes back the level it captured.
A rising level starts BIST, synchronized into ``clk``. ``trst_n`` and the
Test-Logic-Reset state set the level to 0, which does not stop a run.

Release 1.0 had no MBIST_START and wrote the start level from bit 0 of MBIST,
so its test programs start no BIST on releases 1.1 and later. The block
specification, sections 12.4 to 12.7, gives the procedure of each version and
the changes.

4 Obligations of the neighbours
===============================

The block relies on the rules below. A sender that breaks one gets undefined
steering, wakeup and issue, and micro-ops can wait, and the queue with them,
until a flush or ``rst_n``.

=================  ===========================================================
Neighbour          Rule
=================  ===========================================================
decode             ``dec_uop`` and ``dec_slot_valid`` are stable while
                   ``dec_valid`` is high and ``dec_ready`` is low. A tag is
                   given as a destination again only after its previous
                   producer and every reader of it have been shown on
                   ``iss_*`` and its producer's writeback update has been shown
                   on ``wb_*`` in an earlier cycle. After a flush in cycle
                   ``f`` the tag of a micro-op transferred up to cycle ``f``
                   may be given again from cycle ``f+3``, and that of a
                   discarded micro-op from the first transfer after cycle
                   ``f``.
execution          A writeback update is shown once for each issued
clusters           micro-op that has a destination, at least one cycle after
                   its issue. No update is shown from cycle ``f+3`` on for a
                   micro-op shown on ``iss_*`` up to cycle ``f+2`` of a flush.
register port      ``rp_write``, ``rp_addr`` and ``rp_wdata`` are stable from
requester          before ``rp_req`` rises until ``rp_ack`` is seen high.
                   ``rp_req`` falls only after ``rp_ack`` rose. It rises again
                   only while ``rp_ack`` is low, after at least two ``clk``
                   cycles low, also in reset, and it is low for two ``clk``
                   cycles of the first reset after power-up or scan test.
TAP master         IDCODE bits 31:28 select the BIST procedure, and a version
                   that the block specification, section 12.4, does not list
                   is refused. BIST is started only with the block idle,
                   ``rst_n`` is applied before every start, and the start
                   level is written 0 and then 1 under MBIST_START. ``rst_n``
                   is applied after a BIST run before functional traffic.
=================  ===========================================================

5 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address, register or resource in one cycle, or where the order is free.

=======================================  ==========================================================
Case                                     Outcome
=======================================  ==========================================================
group transfer in the flush cycle        The group is discarded. A group transferred in the next
                                         cycle is kept.
flush while a group is held in Q2        The held group is discarded with the rest. The hold ends.
two flushes in consecutive cycles        Each acts as alone. The second empties what arrived after
                                         the first, which is nothing but a group transferred in its
                                         own cycle.
writeback for a tag in the cycle a new   Cannot happen for the same tag under the renaming rule. A
producer of that tag is committed        writeback that matches a map entry which a commit writes in
                                         the same cycle loses to the commit.
writeback for a tag in the cycle a       The commit writes the entry with the new tag and pending
commit overwrites the register           set. The writeback clears nothing there.
two writeback updates with one tag       The same as one.
writeback for a tag that no entry holds  No effect.
writeback seen by a waiting group        A group in Q2 in cycle ``t`` sees every update shown in
                                         cycle ``t-3`` or earlier, also while held or in the skid
                                         register.
threshold write while a group is held    The new threshold is used from the first cycle with
                                         ``rp_ack`` high. The group commits in that cycle if it fits.
counter read in a cycle with increments  The read returns the value at the start of the access
                                         cycle. The increments are counted.
counter clear in a cycle with            The counter holds that cycle's increments after the clear.
increments
write to a read-only address             Ignored. ``rp_rdata`` gives the register's value.
register-port request during reset       ``rp_ack`` is low. The request is served and acknowledged
                                         at the fifth rising ``clk`` edge after ``rst_n`` rises (the
                                         second in ``test_mode``).
``rst_n`` between ``rp_ack`` and the     No second access is made. ``rp_ack`` falls with ``rst_n``.
fall of ``rp_req``                       If ``rp_req`` is still high at the third edge after ``rst_n``
                                         rises, ``rp_ack`` rises again at the fifth with the
                                         ``rp_rdata`` of the access, and falls once ``rp_req`` is low.
register-port request in the first       Served normally, with ``rp_ack`` rising three cycles after
cycle after reset                        the request is first sampled high.
group offered during reset               Not taken, ``dec_ready`` is low from the assertion of
                                         ``rst_n``. ``dec_ready`` first rises at the fifth rising
                                         ``clk`` edge after ``rst_n`` rises (the second in
                                         ``test_mode``), and the first transfer can happen at the
                                         edge after it.
writeback or flush during reset          Ignored.
BIST start while groups are in flight    BIST takes the SRAMs at once. Micro-ops in flight are lost
                                         or corrupted. ``dec_ready`` and ``iss_valid`` stay low
                                         until ``rst_n``.
``trst_n`` during BIST                   The run goes on to the end. The start level falls. Done and
                                         fail bits are read after the TAP leaves reset.
``rst_n`` during BIST                    The run is abandoned and its results cleared. The start
                                         level must be written to 0 and then to 1 under MBIST_START
                                         to start again.
MBIST read during BIST                   Done and the fail bits read 0 until the run ends. The run
                                         and the start level are unchanged, whatever the number of
                                         bits shifted.
MBIST_START access with no shift         The captured level is written back. No run starts.
crossbar: buffer and input register      The buffer's micro-ops are older and are written first.
both hold micro-ops
select: two ready entries in one column  Only the older is granted. The second grant comes from
                                         another column or is empty.
entry freed and written in consecutive   An entry freed at the end of P2 can be written from the next
cycles                                   cycle on. The payload SRAM reads and writes different rows
                                         in one cycle.
tag broadcast and scoreboard clear for   Cannot happen under the renaming rule.
one tag in one cycle
=======================================  ==========================================================
