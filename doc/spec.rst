.. ----------------------------------------------------------------------------
.. spec.rst  Winslow-IQ block specification
.. ----------------------------------------------------------------------------

=========================================
Winslow-IQ micro-op queue and steering
=========================================

1 Design
========

Winslow-IQ is the micro-op queue and cluster steering stage of one core of a
64-core server processor. Decode delivers one group of up to six micro-ops per
cycle. The block queues the groups, steers every micro-op to one of four
execution clusters, and holds each micro-op in its cluster's issue window until
wakeup and select send it to the cluster. It is built in ASAP7 at 900 MHz
(1.1111 ns) as one top level and four identical hardened cluster partitions.

The levels are listed below. Module, instance, clock and mode names are fixed
and used by the RTL, the constraints, the flow and the sign-off configurations.

============  ===============  =========================================  ====================
Level         Module           Instances                                  Planned size
============  ===============  =========================================  ====================
top           ``winslow_iq``   1                                          15,000 cells, 12 SRAMs
partition     ``wiq_cluster``  4, ``u_cluster0`` to ``u_cluster3``,        22,000 cells, 4 SRAMs
                               in ring order west to east
============  ===============  =========================================  ====================

The top holds the group input register, the slot queue, the steering pipeline,
the cluster map, occupancy accounting, the tag relay, the register port, the
TAP, its BIST controller and the reset synchronizer. Each partition holds an
input register, a dispatch buffer, a ready scoreboard, a 6-to-4 compaction
crossbar, the issue window with wakeup and select, four payload SRAMs, the
issue registers and its BIST controller.

The sizing parameter ``WINDOW_ENTRIES`` is the number of issue window entries
in each partition. It is 24, a multiple of 4 within the accepted range of 24 to
48, set from the first synthesis to bring the partition nearest its planned
size (section 15). The ``parameters`` register gives its value.

This specification describes the block as of release 3.1 (commit
``a2515f3``), the signed-off release. Release 3.0 (commit ``951c60f``) was
signed off before it, and release 2.0 (commit ``9144dff``), a full-layer
revision, before that. Its function is that of
release 1.1, which differs from release 1.0 only in the TAP, whose BIST
start moved to an instruction of its own (section 12.5). Release 2.0 raises
the IDCODE version to 3 (section 12.6) and places spare cells at both
levels, so that a later stepping can change the metal and via layers only
(section 14.1). Release 3.0 keeps the function, ports, floorplan and limits
of release 2.0, recovers power and area in the standard cells, and reads
IDCODE version 4 (section 12.7). In release 3.0 a
partition loads each slot's payload only when it takes the slot (section
7.1), and the group bus has budgets of its own, derived from flat timing of
all four copies (section 16.4). Release 3.1 changes only the ``clk``
domain's reset (section 10) and the register port's handshake across it
(section 11), lays out the top again, and keeps IDCODE version 4. The figures
of sections 14 to 16 are release 3.0's, whose floorplan, partition, budgets
and repair release 3.1 keeps.

2 Micro-ops and tags
====================

2.1 Format
----------

A micro-op is 92 bits wide, a 28-bit scheduling header in bits 27 to 0 and a
64-bit payload in bits 91 to 28. The fields are given below. A slot's micro-op
occupies bits ``92*s+91`` to ``92*s`` of a group bus.

=========  ===========  ======================================================
Bits       Field        Use
=========  ===========  ======================================================
7:0        dst_tag      renamed destination (256 values)
8          dst_valid    the micro-op writes a register
16:9       src1_tag     renamed first source
17         src1_valid   first source is read
25:18      src2_tag     renamed second source
26         src2_valid   second source is read
27         hint         carried to issue unchanged, not interpreted
33:28      dst_reg      logical destination register (0 to 63)
39:34      src1_reg     logical first source register
45:40      src2_reg     logical second source register
91:46      operation    carried to issue unchanged, not interpreted
=========  ===========  ======================================================

The lower 46 bits, which steering reads, are held in one 32x46 SRAM of each
queue bank and the upper 46 bits in the other.

2.2 Tags and the renaming rule
------------------------------

A logical register name indexes the cluster map. A tag is a renamed register
number, and it is what wakeup, the scoreboards and the writeback ready updates
carry. Tags are 8 bits wide. Seven-bit tags do not sustain six micro-ops per
cycle when all 64 logical registers hold live values: 64 tags would remain for
micro-ops in flight, and a tag returns to decode at the earliest 12 cycles after
it was sent (section 3), so six per cycle need 72.

Decode renames and guarantees the following rule, which the block relies on.
A tag may be given as a destination again only when all of these hold:

* its previous producer has been shown on ``iss_*``,
* every micro-op that reads it has been shown on ``iss_*``,
* the writeback ready update of its previous producer has been shown on
  ``wb_*`` in an earlier cycle.

After a flush in cycle ``f``, the tag of every micro-op transferred up to
cycle ``f`` may be given again from cycle ``f+3``, and that of a discarded
micro-op from the first transfer after cycle ``f``. This relies on the
execution clusters showing no writeback update from cycle ``f+3`` on for a
micro-op shown on ``iss_*`` up to cycle ``f+2`` (section 9). The three
conditions alone would not free these tags, because a discarded reader is not
shown on ``iss_*`` and a writeback not shown by cycle ``f+2`` is not shown
later. The third condition keeps a late writeback of an old producer from
clearing the pending bit of the tag's next producer.

3 Pipeline
==========

The stages are listed below for a group transferred on ``dec_*`` in cycle
``c`` into an empty queue, with nothing held or contending. Each stage's work
is registered at the end of its cycle.

=====  =========  =========  ===================================================
Stage  Level      Cycle      Work
=====  =========  =========  ===================================================
D0     top        c          transfer on ``dec_*``, captured in the input
                             register
D1     top        c+1        the input register is written into all twelve
                             queue SRAMs at one address
QW     top        c+2        minimum residency, the read is clocked at the end
Q0     top        c+3        queue read data captured in flops
Q1     top        c+4        cluster map read for 12 sources, compares against
                             earlier slots and the previous group
Q2     top        c+5        correction, assignment, map and occupancy update,
                             hold decision (loop 1)
Q3     top        c+6        group register drives ``grp_*`` to all partitions
P0     partition  c+7        input register, crossbar writes up to four
                             micro-ops, the rest enter the dispatch buffer,
                             scoreboard clear
P1     partition  c+8        first wakeup and select (loop 2)
P2     partition  c+9        payload read from the registered grant, local tag
                             broadcast, ``ring_out_*``, ``tag_*`` and ``crd_*``
                             driven
P3     partition  c+10       payload captured in the issue register
P4     partition  c+11       issue register drives ``iss_*``
=====  =========  =========  ===================================================

The SRAM read is clocked at the end of QW, so Q0 is the cycle in which the
read data is valid. The earliest read of a group is one edge after the edge
that writes it. A micro-op written by the crossbar straight from the input
register reaches select 5 cycles after Q0, and one taken from the dispatch
buffer in the next cycle 6 cycles after Q0. With nothing contending, every
micro-op reaches select at most 7 cycles after Q0.

4 Group input and queue
=======================

A group transfers in a cycle in which ``dec_valid`` and ``dec_ready`` are both
high. ``dec_slot_valid`` marks the slots that hold micro-ops, in any pattern. A
group with no valid slot passes the queue and steers nothing.

The queue holds 32 groups in six banks, one per slot, each two 32x46 SRAMs.
The slot valid bits of each queued group are held in flops. ``dec_ready`` is a
registered output. Outside reset and BIST it is high in a cycle exactly when
the input register and the queue together hold fewer than 32 groups at the
end of the previous cycle, so a group offered while ``dec_ready`` is high is
never lost.
``dec_ready`` is low in reset and while BIST is active. A flush does not lower
it.

Groups leave the queue in order, one per cycle at most, and enter Q0 while Q2
can move (section 6).

5 Steering
==========

5.1 Cluster map
---------------

The cluster map holds an entry in flops for each of the 64 logical registers:
the producing cluster (2 bits), a pending bit, a saturating count of reads since
the last write (2 bits, saturating at 3) and the producer's tag (8 bits). After
reset and after a flush every pending bit and every count is zero.

A source is read by a micro-op when its valid bit is set. A source whose
register is named by both sources of one micro-op counts as one read.

5.2 Rule
--------

The rule follows the register-fanout steering of the reference paper on
low-power clustered superscalar datapaths (IPSJ Transactions, sections 3 and
4). Each valid slot is assigned in slot order:

1. Each source of the slot is given a state as seen by this slot. If an earlier
   slot of the same group writes the source's register, the latest such slot is
   its producer: the source is pending, its cluster is that slot's assignment,
   and its count is the number of slots between the two that read the
   register. Otherwise the state is the map entry as seen by the group
   (section 5.3), with its count raised by the number of earlier slots of the
   group that read the register.
2. If the first source is pending, the slot follows it. Otherwise, if the
   second source is pending, the slot follows that one.
3. A slot that follows a source goes to the source's cluster when the count is
   zero, and to that cluster's right-hand ring neighbor (cluster ``k+1``,
   cluster 3 to cluster 0) when the count is one or more.
4. A slot with no pending source goes to the cluster with the lowest occupancy
   at the start of the group, with ties to the lowest cluster number. Every
   such slot of one group goes to the same cluster.

The count is the dynamic register fanout of the reference paper. It counts
every read of the register since its last write, wherever the reader was
placed, so a reader that followed another source of its own still counts.
Loop 1 therefore depends on earlier slots only through their 2-bit cluster
numbers.

5.3 What a group sees
---------------------

A group in Q2 in cycle ``t`` sees the map as left by every earlier group, with
every writeback update shown on ``wb_*`` in cycle ``t-3`` or earlier applied,
and none shown later. The map is read once, in Q1. The previous group's
destinations and reads are applied to that read through compares registered in
Q1, and writeback updates that arrive while a group waits are applied to its
registered map state.

5.4 Map update
--------------

A group that commits in Q2 updates the map at the end of that cycle, slot by
slot in order. For a slot, every register that it reads gets its count raised
by one (saturating at 3), and then the register that it writes, if any, gets
its cluster set to the slot's assignment, pending set, count cleared and tag
set to the slot's ``dst_tag``. A micro-op that reads and writes one register
therefore leaves a count of zero.

A writeback update for tag ``T`` clears the pending bit of every map entry
whose stored tag is ``T``, at the end of the second cycle after it is shown on
``wb_*``. The update is registered at the edge, compared against every stored
tag in the next cycle, and the match is registered before it clears, so that
the compares stay off the map's read ports. A match against an entry that a
commit rewrites in the compare cycle is dropped, and a commit in the clearing
cycle wins over the clear. By the renaming rule a writeback never matches an
entry that a commit writes with the same tag.

6 Occupancy, thresholds and hold
================================

The top counts, for each cluster, the micro-ops sent and not yet issued. A
group in Q2 in cycle ``t`` sees occupancy that includes every micro-op
committed in cycles before ``t`` and excludes every micro-op shown on
``iss_*`` in cycle ``t`` or earlier. This is achieved with the issue counts
``crd_count`` of each partition (section 7.8).

Each cluster has an occupancy threshold in the register port (section 11),
reset to ``WINDOW_ENTRIES`` and clamped to the range 6 to ``WINDOW_ENTRIES``
on every write. A group is held in Q2 while, for any cluster, its occupancy
plus the number of the group's micro-ops assigned to it would exceed its
threshold. A held group is assigned again in each cycle with the occupancy of
that cycle. A group whose micro-ops all go to empty clusters is admitted
once no cluster's occupancy exceeds its threshold, since each threshold is at
least 6. A threshold written below its cluster's occupancy holds every group,
including one that sends that cluster nothing, until that cluster has drained
to the threshold.

The hold gates only the commit of Q2. Q2 works out, from the registered
counters, whether each cluster can take 0 to 6 more micro-ops and selects the
answer with the group's own counts, so the hold does not lengthen loop 1. A
one-group skid register takes the group that Q1 finishes in a cycle in which
Q2 holds, and hands it to Q2 in the cycle after Q2's group commits. The queue
read, Q0 and Q1 stall in every cycle in which the skid register holds a group,
so the stall comes one cycle after the hold, from a register. When a held group
commits in cycle ``u``, the group behind it is in Q2 in cycle ``u+1`` if it had
reached Q1 or the skid register, so a hold costs no cycle beyond its own
length.

7 Partition
===========

7.1 Input register and group bus
--------------------------------

All four partitions see every group on the group bus. The top computes a take
mask for each partition, the slots assigned to it. The partition registers the
group bus at its edge (P0).

The input register loads in two parts. Every slot's 28-bit header loads on
the group clock gate ``u_input.u_group_gate``, whose enable is ``grp_valid``,
because the scoreboard clear (section 7.4) and the in-group ready rule read
the headers of slots that other partitions take. Each slot's 64-bit payload
loads on a clock gate of its own, ``u_input.g_slot[s].u_payload_gate``, whose
enable is ``grp_take[s]`` with no logic between. A payload register of a slot
that the partition does not take keeps its old value, which nothing reads.
Up to release 2.0 all 92 bits of every slot loaded on the group gate.

The payload gates rely on a port rule. The top asserts ``grp_take[s]`` of a
partition only in a cycle in which ``grp_valid`` is high, that is only for a
committed group. Its Q3 register loads ``grp_take`` with the commit, the slot
valid bits and the assignment, and ``grp_valid`` with the commit, at the same
edge. The take mask that the partition registers for the crossbar is still
qualified by ``grp_valid`` and ``grp_slot_valid``.

A payload gate's enable is a port path into a clock gate, of the same kind as
the group gate's enable, which was the partition's worst path in release 2.0
because the gate is clocked ahead of the registers that it gates (section
14). The payload gates were adopted only after the partition's sign-off read
at least 5 ps on the group clock gates' enable paths with the late budgets
of section 16.4.

7.2 Dispatch buffer and crossbar
--------------------------------

In each cycle the crossbar writes at most four micro-ops into the window, at
most one per column. It takes them oldest first, the dispatch buffer's in
order and then the input register's taken slots in slot order. Taken
micro-ops that are not written enter the dispatch buffer in order. Each column
is a 64x64 payload SRAM. The ``k``-th micro-op written in a cycle goes to
column ``(next + k) mod 4``, and ``next`` then advances by the number written,
so that consecutive writes spread over the columns.

The dispatch buffer has ``WINDOW_ENTRIES/2`` entries (12) and cannot overflow.
Let ``A`` be the micro-ops held in the buffer and the window and ``B`` those in
the buffer. The top admits a micro-op only while its cluster's occupancy stays
within the threshold, and that occupancy is never below ``A``, so ``A`` never
exceeds ``WINDOW_ENTRIES``. In a cycle with ``n`` arrivals and ``i`` entries
freed, where ``n`` is at most 6 and ``i`` at most 2, the crossbar writes four
unless the buffer empties. ``A - 2B`` then changes by ``8 - n - i``, which is
never negative, or ``B`` becomes zero. When free entries are short, the
window holds at least ``WINDOW_ENTRIES - 2`` and ``B`` is at most 2. So ``B``
never exceeds ``A/2``, which is at most ``WINDOW_ENTRIES/2``.

The crossbar's limit of four writes a cycle is the reason a run of groups that
sends more than four micro-ops a cycle to one cluster fills that cluster's
allocation before its window entries are written.

7.3 Issue window
----------------

The window has ``WINDOW_ENTRIES`` entries in flops. Each entry holds the
header, a ready bit for each source, its column and its age. The payload of
entry ``e`` lives at address ``e`` of its column's SRAM, so a column never runs
out of rows. A written entry is selectable in the next cycle. An entry is free
again at the end of the cycle that reads its payload (P2), and can be written
from the next cycle on.

7.4 Scoreboard
--------------

Each partition keeps a ready bit for each of the 256 tags. A tag's bit is
cleared at the end of P0 of a group in which any valid slot names it as its
destination, in every partition. Only a slot with ``dst_valid`` set names a
destination. A slot without one clears no scoreboard bit and writes no map
entry. A bit is set by the eight tags compared by the window (section 7.5), in
the cycle in which they are compared. After reset and after a flush every bit
is set.

A micro-op written into the window takes each source's ready bit from the
scoreboard, from the tags compared in its write cycle, and as not ready when
an earlier valid slot of its own group names the tag as its destination. A
source whose valid bit is clear is ready.

7.5 Wakeup
----------

A partition compares every waiting source against eight tags a cycle:

=================================  =============================================
Tags                               Compared in the cycle after the producer's
                                   select (``s``)
=================================  =============================================
own two grants                     ``s+1``
left neighbor's two grants         ``s+2``, from its ``ring_in_*`` register
other two clusters' four grants    ``s+3``, relayed by the top and registered
                                   again at ``far_*``
=================================  =============================================

A source that matches becomes ready in that cycle, and its entry can be
selected in the same cycle (loop 2). On ``iss_*``, a micro-op that reads a tag
is therefore shown at the earliest 1, 2 or 3 cycles after its producer, for a
producer in the same cluster, in the left neighbor or in one of the other two
clusters.

7.6 Select
----------

Each cycle select takes up to two entries whose sources are all ready. The
first is the oldest such entry. The second is the oldest such entry in a
column other than the first's, because each column SRAM has one read port.
Age is the order of writing into the window, which is program order within
the cluster. The first grant goes to issue slot 0 of the cluster and the
second to slot 1.

7.7 Payload and issue
---------------------

In P2 each column SRAM is read at the address of the grant that names it. In
P3 the payload joins the header of its grant in the issue register, which
drives ``iss_valid`` and ``iss_uop`` in P4. A micro-op is shown on ``iss_*``
exactly once, with the 92 bits that decode sent.

7.8 Tags out and issue counts
-----------------------------

In P2 each partition drives its two grants' tags on ``ring_out_*`` to its
right-hand neighbor and on ``tag_*`` to the top's relay, and the number of
grants on ``crd_count``. A grant whose micro-op has ``dst_valid`` clear drives
no tag on ``ring_out_*`` or ``tag_*``, and ``crd_count`` still counts it. The
top registers ``crd_count`` at its edge and subtracts it from the cluster's
occupancy in the next cycle.

8 Tag relay and ring
====================

The top registers every partition's ``tag_*`` and drives, to partition
``k``, the tags of partitions ``k+1`` and ``k+2`` (modulo 4) on ``far_*``, in
that order (bits 15 to 0 from ``k+1``, bits 31 to 16 from ``k+2``). Partition
``k``'s ``ring_out_*`` drives partition ``k+1``'s ``ring_in_*``, and partition
3's drives partition 0's across the outline. No wire between levels lies inside
loop 2.

9 Flush
=======

``flush`` is sampled at the top's edge. For a flush high in cycle ``f``:

============  ================================================================
Cycle         Event
============  ================================================================
``f``         a group transferred in this cycle is discarded
``f+1``       the top empties the input register, the queue, Q0 to Q3 and the
              skid register, clears every pending bit, read count and
              occupancy, and suppresses the commit of Q2, all at the end of
              the cycle; partitions register the flush
``f+2``       each partition empties its input register, dispatch buffer,
              window, grant, payload and issue registers and sets its whole
              scoreboard at the end of the cycle; issue counts driven in
              ``f+1`` and ``f+2`` are dropped by the top
``f+3``       ``iss_valid`` is low until micro-ops of groups after the flush
              reach issue
============  ================================================================

Micro-ops shown on ``iss_*`` in cycles ``f+1`` and ``f+2`` were selected before
the flush reached the partition. They count as issued before the flush, and
the execution clusters treat them like every other micro-op older than the
flush. A group transferred in ``f+1`` or later is kept. The register port,
the thresholds and the event counters keep their values.

10 Resets
=========

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously at the
port, released through a two-flop synchronizer and then used as a synchronous
reset. The synchronizer's flops are the only asynchronously reset flops of the
``clk`` domain and are not scanned. Each partition receives a registered copy
and registers it once more at its edge, so a partition enters and leaves reset
two edges after the synchronizer. The top's own logic is held in reset while
the synchronizer's output or a copy of it delayed by two flops is low, so the
top and the partitions leave reset at the same edge and no signal crosses
between the levels at either end of a reset. In ``test_mode`` the logic's
reset comes from ``rst_n`` alone through a mux after the synchronizer, so that
capture controls reset from the port and shift is never disturbed.

``dec_ready``, ``rp_ack`` and ``iss_valid`` are held low from the assertion of
``rst_n`` until the ``clk`` domain has left reset, by a gate on the
synchronizer's output and its delayed copy. In ``test_mode`` the gate takes the
delayed copy alone, so that the port never reaches the outputs, and they are
low from the second edge that samples ``rst_n`` low. ``wb_*`` and ``flush``
are ignored in reset.

The edges at which the domain leaves reset are given below, counted as rising
``clk`` edges after ``rst_n`` rises, the first being edge 1. A pulse on
``rst_n`` that no rising edge samples resets the domain in functional mode as
one that ends just before edge 1 does, and has no effect in ``test_mode``.

================================================  ==========  =============
Event                                             Functional  ``test_mode``
================================================  ==========  =============
last edge at which the top is in reset            4           none
last edge at which a partition is in reset        4           2
outputs released                                  after 4     after 2
``dec_ready`` first rises                         5           2
``rp_ack`` for a request held through the reset   5           2
================================================  ==========  =============

A register-port request made during reset is served after the reset ends.
Every request that ``rp_req`` still holds at edge 3 is acknowledged at edge 5,
with ``rp_rdata``. A request that was not served before the reset is served
in that cycle. One that was served before the reset and has not been seen low
since is acknowledged again with the ``rp_rdata`` of its access, and is not
made a second time. A requester that lowers ``rp_req`` after edge 3 can
therefore see ``rp_ack`` rise at edge 5, and fall as after any access. The
block keeps its served mark through a reset, clears it only when the
synchronized request is low, and gives it no reset of its own. A low phase of
``rp_req`` that the two synchronizer flops do not sample, or a mark left set
by power-up or scan test, would let the next request be taken for one already
served. The requester's rules on ``rp_req`` that prevent this are in the
interface description, section 4.

``trst_n`` resets the TAP alone.

================  ===========================================================
Reset             Effect on the other domain
================  ===========================================================
``rst_n`` alone   The TAP keeps its state. A BIST run is abandoned, the BIST
                  active register, done and fail bits are cleared. A start
                  level that is high at edge 3 after ``rst_n`` rises, written
                  before or during the reset, starts no run. It must be
                  written to 0 and then to 1 through MBIST_START. A level
                  that rises later starts a run.
``trst_n`` alone  The ``clk`` domain keeps running. The start level falls,
                  which does not stop a BIST run. Done and fail bits stay in
                  the ``clk`` domain and can be read after the TAP leaves
                  reset.
================  ===========================================================

11 Register port
================

The register port is a four-phase handshake with no clock. The requester sets
``rp_write``, ``rp_addr`` and ``rp_wdata`` and then raises ``rp_req``, and holds
them until it sees ``rp_ack`` high. The block synchronizes ``rp_req`` into
``clk`` with two flops, performs the access in the first cycle in which the
synchronized request is high and has not been served (section 10), and raises
``rp_ack`` with ``rp_rdata`` at the end of that cycle. The requester then
lowers ``rp_req``, and ``rp_ack`` falls at the end of the first cycle in which
the synchronized request is low. ``rp_rdata`` gives the register's value after
the access, which for a threshold write is the clamped value.

The registers are 32 bits wide. Unused bits read zero.

=======  ===================  ======  =========================================
Address  Register             Access  Content
=======  ===================  ======  =========================================
0 to 3   ``threshold[k]``     RW      occupancy threshold of cluster ``k``,
                                      clamped to 6 to ``WINDOW_ENTRIES``, reset
                                      ``WINDOW_ENTRIES``
4 to 7   ``steered[k]``       RC      micro-ops committed to cluster ``k``
8        ``neighbor_steers``  RC      micro-ops sent to a producer's neighbor
9        ``groups``           RC      groups transferred on ``dec_*``
10       ``hold_cycles``      RC      cycles in which Q2 held a group
11       ``parameters``       R       ``WINDOW_ENTRIES``
12-15    none                 R       zero, writes ignored
=======  ===================  ======  =========================================

A write to an RC counter clears it. Counters wrap at 2\ :sup:`32`. A read
returns the value at the start of the access cycle, and a clear leaves the
counter holding the events of the access cycle itself. ``hold_cycles`` does
not count cycle ``f+1`` of a flush, in which the commit of Q2 is suppressed
(section 9). The clamp of a threshold write reads ``rp_wdata`` as an unsigned
number (0x80000000 and 0xffffffff give ``WINDOW_ENTRIES``). A threshold
written in cycle ``a`` is used by Q2 from cycle ``a+1``, the first cycle with
``rp_ack`` high. Counters and thresholds are reset by ``rst_n`` and kept over a
flush.

12 Test
=======

12.1 TAP
--------

The TAP follows IEEE 1149.1 on ``tck`` with ``trst_n``. The instruction register
is 4 bits and captures ``0001``. The instructions are listed below. Data
registers shift from ``tdi`` toward bit 0, and updates take place on the
falling ``tck`` edge.

===========  ===========  ==========  ===========================  ===================
Instruction  Code         Register    Capture                      Update
===========  ===========  ==========  ===========================  ===================
IDCODE       0001         32 bits     ``0x45751001``               none
MBIST        1000         29 bits     ``{fail[27:0], done}``       none
MBIST_START  1001         1 bit       the start level              the start level
BYPASS       1111, every  1 bit       0                            none
             other code
===========  ===========  ==========  ===========================  ===================

IDCODE is selected after reset. Its version field, bits 31:28, reads 4 in the
RTL of releases 3.0 and 3.1 and read 3 in release 2.0.
Bits 27:0 are the same in every release. The versions are listed in section
12.4.

The MBIST register holds the status of BIST. Bit 0 is done, the top's done
flop synchronized into ``tck`` by two flops, which is high when all five
controllers have finished. Bits 1 to 28 are ``fail[0]`` to ``fail[27]``. The
fail bits are ``1`` for a failing SRAM. Fail bits 0 to 11 are the queue SRAMs,
bank ``b`` lower half at ``2b`` and upper half at ``2b+1``. Fail bits 12 to 27
are the payload SRAMs, partition ``k`` column ``j`` at ``12+4k+j``. The fail bits
are captured only while the synchronized done bit is high, and read zero
otherwise.

The start level is the TAP's only control of BIST. Apart from the TAP's
resets, only an Update-DR under MBIST_START writes it. The MBIST_START register captures the level and writes
it back at Update-DR from its one bit, which then holds the last bit shifted
in. The rules below follow.

* A read of MBIST of any length, zero shifts included, leaves the start level
  as it was.
* An access to MBIST_START that shifts no bit writes back the level that it
  captured, so it gives no edge.
* A scan of more than one bit under MBIST_START leaves the level at the last
  bit shifted.
* ``trst_n`` and the Test-Logic-Reset state set the level to 0, which does
  not stop a run.

12.2 Memory BIST
----------------

A March C- controller at each level drives all its SRAMs in parallel through
their wrappers: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
A rising start level, synchronized into ``clk``, starts all five controllers
at once and sets each level's BIST active register. Done is high when every
controller has finished. A full pass takes about 650 ``clk`` cycles, within
the limit of 2,000. While BIST is active the block takes no group
(``dec_ready`` low) and shows no issue (``iss_valid`` low). BIST should be
started with the block idle. Groups in flight are lost. After a run the SRAMs
hold zeros, and the BIST active register stays set until ``rst_n``, which must
be applied before functional traffic.

12.3 Scan
---------

Every ``clk`` flop except the reset synchronizer is on one of 24 scan chains,
which are stitched by placement after synthesis. Each level gets chains in
proportion to its flop count. Where a chain passes between a partition and the
top, or between clock branches, a lockup latch (DLLx1) is placed. No chain ends
on a synchronizer's first stage. Clock gates are the kit's ICG cells with their
test enable driven by ``scan_en`` or ``test_mode``. The TAP is not scanned.

The spare flops of section 14.1 have their clock tied low, hold no state and
are on no chain. The order of the chains follows placement, so each release
has its own, and a scan pattern set serves one release only (test datasheet,
section 7.4).

12.4 BIST procedure
-------------------

A test program reads IDCODE first and takes the BIST procedure from its
version field, as listed below. A part with any other version, 5 and above
included, is refused.

=======  ===================  ==============  ================================
Version  Release              IDCODE          BIST procedure
=======  ===================  ==============  ================================
1        1.0                  ``0x15751001``  that of release 1.0 (section 12.5)
2        1.1                  ``0x25751001``  the steps below
3        2.0                  ``0x35751001``  the steps below
4        3.0 and 3.1          ``0x45751001``  the steps below
=======  ===================  ==============  ================================

The procedure of releases 1.1 to 3.1 has the steps below.

1. Reset the TAP and read IDCODE. Bits 31:28 must read 2, 3 or 4, because the
   steps below start no BIST on a part of release 1.0.
2. Apply ``rst_n``. It clears done and the fail bits, which after scan test
   hold whatever the last pattern shifted into them, so a start that is lost
   reads done 0.
3. Load MBIST_START and write 0 and then 1, each with a one-bit scan. The
   rising level starts BIST. The write of 0 is needed because a level still
   high gives no edge.
4. Load MBIST and poll it until done reads 1, then read all 29 bits for the
   fail bits. A poll may shift any number of bits.
5. Apply ``rst_n`` before functional traffic.

``rst_n`` must be applied before every BIST start, a repeated run included.
The test datasheet, section 8, gives the ``tck`` cycles of each step.

12.5 Change from release 1.0
----------------------------

Release 1.0 had no MBIST_START. Its MBIST register wrote the start level from
bit 0 at every Update-DR, and its procedure wrote all 29 bits under code 1000
with the start value in bit 0. A status poll that shifted fewer than 29 bits
wrote the start level from a captured fail bit. A one-bit poll wrote it from
``fail[0]``, so a failing queue SRAM 0 restarted BIST and cleared the result
that the poll was reading. Release 1.1 removes this hazard by moving the start
level to its own register.

The change breaks the test procedure of release 1.0. Under release 1.1 a 1.0
program writes its 29 bits to the status register, which has no update, so no
controller starts. After scan test the done and fail flops hold whatever the
last pattern shifted into them, and the 1.0 procedure applies no ``rst_n``, so
such a program can read done with no fail bit and pass a part whose SRAMs were
never tested. A program that only changes the code to 1001 writes bit 28 of
its 29-bit value, normally 0, into the one-bit register and starts nothing
either. Test programs for release 1.1 must follow section 12.4. A full-length
write under code 1000 is not kept for compatibility, because it would bring
back a restart from a poll.

In release 1.1 the ``clk`` side of BIST, the controllers, the SRAMs, the
partitions, the ports and the scan chains are those of release 1.0.

12.6 Change from release 1.1
----------------------------

Release 2.0 has the TAP of release 1.1 with the IDCODE version field at 3, so
that a test program can tell the revision. The BIST procedure is that of
release 1.1 except for its version check, which accepts 2 and 3. A program
written for release 1.1 that checks for exactly 2 refuses every part of
release 2.0. A program that sends every version other than 2 to the procedure
of release 1.0 is worse, because on a part of release 2.0 that procedure
starts no BIST and can read a done left by scan, so the part passes with its
SRAMs untested. Every version outside the table of section 12.4 must
therefore be refused.

The ``clk`` side of BIST, the controllers, the SRAMs and the ports are those
of release 1.0. The scan chains keep their count, split between the levels,
lengths, inversions and lockup latches, and take a new order from the
placement of release 2.0.

12.7 Change from release 2.0
----------------------------

Release 3.0 reads IDCODE version 4 (``0x45751001``). It places both levels
again to recover power and area, so its chain order and scan patterns are new,
and a test program picks the pattern set by the version. The BIST procedure is
that of release 1.1, with a version check that accepts 2, 3 and 4. A program
written for release 2.0 that accepts only 2 and 3 refuses every part of
release 3.0, which is safe. The TAP, the ``clk`` side of BIST and the chains'
count, split, lengths, inversions and lockup latches are those of release 2.0.
The six payload clock gates of each partition (section 7.1) take their test
enable like every other clock gate (section 12.3) and add no flop.

12.8 Change from release 3.0
----------------------------

Release 3.1 keeps IDCODE version 4, the BIST procedure and the TAP of
release 3.0. Its top is laid out again with three more flops (section 10), so
the top's chain order and the scan patterns are new. The chains keep their
count, split and lockup latches; chains 14 to 16 grow from 774 to 775 flops
and now invert, so chains 0 to 16 hold 775 flops and invert and chains 17 to
23 hold 774. A test program cannot tell a part of release 3.1 from one of release
3.0 by IDCODE, and must take the pattern set from the part's release by other
means.

13 Clocks and modes
===================

``clk`` runs at 900 MHz (1.1111 ns), with setup uncertainty 33 ps and hold
uncertainty 8 ps, timed at SS 0.63 V 100 C for setup and at SS and FF for
hold. ``tck`` runs at 50 MHz, asynchronous to ``clk``. Scan shift uses ``clk``
at 100 MHz. There are no divided clocks.

=========  =============  ============  ===========  =============  ================
Mode       ``clk``        ``tck``       ``scan_en``  ``test_mode``  BIST active
=========  =============  ============  ===========  =============  ================
func       1.1111 ns      20 ns         0            0              0
shift      10 ns          20 ns         1            1              free
capture    1.1111 ns      20 ns         0            1              free
mbist      1.1111 ns      20 ns         0            0              1
=========  =============  ============  ===========  =============  ================

14 Floorplan, clocking and power
================================

The outline is an L about 2:1, whose north-east notch (35% of the width and
45% of the height) belongs to decode. Groups enter on the inner edges of the
notch. The queue SRAMs sit in the west arm near that corner, spread over
several bump cells, with steering below them. The four partitions sit in ring
order in a row along the south edge with channels no wider than 12 um. A
corridor of top rows between the partitions and the notch carries the group
bus to the east partitions, the ring's wrap-around link and the tag relay
flops. A strip of top rows along the south edge holds the issue and writeback
port buffers. Partitions route on M1 to M6 and the top on M7. M8 and M9 carry
power from bumps at a 50 um pitch over the whole L.

The IR-drop limit of 3% per rail is shared between the levels: 2.4% for the
top, from the bumps to the partition pins, and 0.6% for the partition, from
its M6 pins to its cells. The condition is 1.25 times at-speed capture power
with half of the flops toggling, with 1.5 mW for each 64x64 SRAM and 1.0 mW
for each 32x46 SRAM as estimates.

``clk`` enters at the inner corner of the notch. A top trunk on M5 and M6 with
double width and spacing drives one clock pin on each partition's north edge
through matched branches. The top's own trees are balanced to the partitions'
insertion delay, and the SRAM clock pins hang on the register trees.

Two kinds of clock gate in a partition take their enables from the group-bus
ports. The group gate ``u_input.u_group_gate`` is enabled by ``grp_valid``
and clocks every slot's header, and from release 3.0 the six payload gates
``u_input.g_slot[s].u_payload_gate`` are enabled by ``grp_take[s]`` and clock
the payload of slot ``s`` (section 7.1). A gate's clock pin lies ahead of its
registers in the tree, so its enable must settle earlier than a register's
data would. The group gate hangs on the root net, about 130 ps ahead of the
registers that it gates at SS in release 2.0 (run 12, section 6). The late
budgets of ``grp_valid`` and ``grp_take`` lie below the 800 ps of the other
inputs, and the time between goes to these enables (section 16.4).

The clock targets below follow from the port budgets of section 16, which
count from the mean clock arrival at a level's registers. Arrivals are taken
at the slow corner without derates, on extracted parasitics.

==========================  =======  ============================================
Target                      Limit    Reason
==========================  =======  ============================================
Partition register skew     25 ps    the bound that the partition's tree is built
                                     to, inside the 30 ps that a port path allows
Partition insertion delay   250 ps   the tree below a partition's clock pin is not
                                     common to paths between levels, so the 5%
                                     early and late derates cost a tenth of it;
                                     25 ps of that gives 250 ps
Top register skew           30 ps    the clock mismatch ``K`` of section 16.1
Partition balance           30 ps    each partition's register mean within ``K``
                                     of the mean of the top's registers
==========================  =======  ============================================

The partition's mean insertion delay is measured on its routed database,
against the slew at its clock pin, when its views are written. The top's
clock stage adds delay buffers at the root of its register tree until the
registers' mean lies less than one buffer short of the partitions', and the
ECO stage adds the rest on the extracted routes. The ECO stage also trims the
routed register skew by moving single tree buffers to the next threshold
flavour, which keeps their outlines and wires. The queue SRAMs' clock gates
stay on the register tree where the tree builder balances them.

14.1 Spare cells
----------------

Both levels carry clusters of spare cells, so that a small change of logic
can be made later by changing the metal and via layers only. Each cluster
``k`` holds the 14 cells below, all of the kit's regular threshold, with
instance names ``spare_<k>_<role>``.

=======  ===========  ==========================================================
Role     Master       Connection
=======  ===========  ==========================================================
inv1     INVx1        input on the tie net, output open
inv2     INVx2        input on the tie net, output open
buf2     BUFx2        input on the tie net, output open
buf4     BUFx4        input on the tie net, output open
nand2    NAND2x1      inputs on the tie net, output open
nor2     NOR2x1       inputs on the tie net, output open
and2     AND2x2       inputs on the tie net, output open
or2      OR2x2        inputs on the tie net, output open
xor2     XOR2x1       inputs on the tie net, output open
aoi22    AOI22x1      inputs on the tie net, output open
oai22    OAI22x1      inputs on the tie net, output open
flop     SDFHx1       ``CLK``, ``D``, ``SE`` and ``SI`` on the tie net, output open
tielo    TIELOx1      drives the tie net ``spare_<k>_tie0``
tiehi    TIEHIx1      output open, a constant 1 for a later change
=======  ===========  ==========================================================

Every input of a cluster is held low by the cluster's own tie cell, so every
output is static. The flop's clock is tied low as well, so it is no clock
sink, holds no state and is on no scan chain. The spare gates and the tie
nets are marked dont_touch. The flop is not, because the clock tree builder
stops on such a flop, so the flow records where every spare was placed and
fails after any stage that loses, moves or changes one.

The clusters are placed after global placement, on the legal sites nearest
the points of a regular grid, and before the clock tree is built. Every
register of a level must lie within a set distance of the centre of a
complete cluster of that level: 20 um in a partition, where logic is dense,
and 30 um at the top. A cluster at the centre of a grid cell of ``px`` by
``py`` is at most ``sqrt((px/2)^2 + (py/2)^2)`` from every point of that
cell. Each region that holds registers is therefore divided into the fewest
columns and rows whose cells keep that half-diagonal within the distance.
Where a region is one row of clusters tall, with height ``h``, the pitch
along it is at most ``2 sqrt(d^2 - (h/2)^2)`` for a distance ``d``.

In a partition the grid covers the core and gives about 12 clusters. At the
top it covers the west arm together with the corridor west of the notch, one
row in the corridor east of the notch's west edge, the south strip, and the
strips between and beside the partitions' halos, where registers of the
group bus stand. No cluster is placed in the notch or in a partition's
footprint, and a grid point that falls on an SRAM or its halo moves to the
nearest legal site. The grid of each region is listed below.

=========  ===============================================  ========  ==============  ===========  =============  ==========
Level      Region                                           Distance  Columns x rows  Pitch (um)   Half-diagonal  Clusters
=========  ===============================================  ========  ==============  ===========  =============  ==========
partition  core                                             20 um     4 x 3           26.5 x 25.0  18.2 um        12
top        west arm and corridor west of the notch          30 um     8 x 4           38.8 x 37.2  26.9 um        32
top        corridor east of the notch's west edge           30 um     5 x 1           33.7 x 42.0  26.9 um        5
top        south strip                                      30 um     9 x 1           53.2 x 5.0   26.7 um        9
top        strips between and beside the partitions' halos  30 um     1 x 2 each      6.8 x 40.6   20.6 um        10
=========  ===============================================  ========  ==============  ===========  =============  ==========

The grid gives a partition 12 clusters (168 cells) and the top 56 (784
cells). The strips take ten of the top's clusters: the top's placement puts
registers of the group bus and the tag relay into the channels between the
partitions, over 40 um from the corridor and the south strip, so the
channels carry clusters as well. The largest distance from a register to the
centre of the nearest complete cluster is a checked figure of the floorplan
check at each level, on the legalized placement, and the final stage fails
where the routed level breaks the rule: 17.8 um in the partition and 27.4
um at the top (run 11).

14.2 Timing repair
------------------

The flow repairs setup and hold at placement, behind the clock tree and on
global routes. Release 3.0 changes the repair in three ways, each aimed at
area that release 2.0's repair added where no path needed it (run 12,
section 7).

Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, of the regular
threshold. The flow keeps the kit's smallest sizes out everywhere else,
because they crowd the pins, and hold repair is the one exception. An
HB4xp67 gives about 34 ps at FF in the area of a BUFx4, where a BUFx2 gives
13 ps, so one delay cell can take the place of two or three buffers. A delay
cell drives little, so one whose output slew comes out over 288 ps, 90% of
the kit's 320 ps limit, becomes a BUFx2, and hold repair then pads the ends
that miss. In release 3.0's first release build a delay cell before a
payload SRAM's data pin read 320.9 ps at sign-off, which led to this rule.

Setup repair on global routes changes only the cells of failing paths. In
release 2.0 it grew 1,734 cells at the top on paths that met.

Every switching port of a partition meets a buffer of its own, so that the
top sees the same driver and load at every pin. An input whose first cell is
a delay cell of hold repair takes no separate port buffer, since the delay
cell serves as one. An input's port buffer drives a few pins close by and is
a BUFx2. Output port buffers stay BUFx4.

At the top, hold repair also pads the group-bus branches that reach a
partition early, to the minimum delays of section 16.4.

Release 3.0's second build (run 14) adds the following to the repair.

* Estimates of wire resistance and capacitance at placement and on global
  routes foretell the extraction from the kit's rules, layer by layer, in
  place of the platform's one value per micron. At the top, placement then
  added 916 um2 in place of 1,435 um2, and the top's global placement keeps
  none of the repair that it times with.
* On global routes at both levels, and behind the clock tree in the
  partition, each combinational cell whose paths keep at least 20 ps of
  setup, twice the setup margin, takes the next smaller drive of its
  function and threshold, while the net that it drives stays under 180 ps
  of slew, inside the kit's 320 ps and the 192 ps that repair aims for at
  the partitions' pins. Clock tree cells, port buffers, spares, hold cells
  and cells under dont_touch keep their size. So do the cells between the
  partition's ``test_mode`` port and its registers, since the top reaches
  the farthest copy's ``test_mode`` about 290 ps after its clock, and the
  top's group-bus cells keep 60 ps, the 20 ps and the group margin of
  section 16.4, since global routes read the long branches to ``u_cluster3``
  up to 35 ps faster than their extraction.
* The SRAMs' write-mask pins, tied high, share tie cells: six neighbouring
  pins of one SRAM take one TIEHIx1, whose 46 fF limit their 30 fF and
  short wire leave in hand, where repair gave each pin its own.
* The ECO round on the routed top repeats, three times at most, while
  extracted hold is under 7 ps or setup under 5 ps, the goals of release
  3.0 with the flow's measured optimism, and holds the group-bus pins to
  their late budgets on the extracted wires. Global routing of the top
  repairs, twice at most, the group-bus branches that end past their late
  budget before its check. The partition's round also runs under 6 ps of
  hold.

15 Sizes
========

The sizes below come from the synthesis of the frozen RTL (commit
``9f6bf5a``) at ``WINDOW_ENTRIES`` = 24, in run 08 in ``runs/``. They are
those of release 1.0. Release 1.1 replaces only the TAP's cells, and release
2.0 synthesizes the TAP of release 1.1 with the rest of the top and adds the
spare cells of section 14.1 after placement.

=============================  ==============  ==============  ==============
Figure                         Partition       Top (own)       Plan
=============================  ==============  ==============  ==============
Synthesized cells              24,444          31,641          22,000, 15,000
Registers                      3,401           5,036
Cell area after synthesis      3,370 um2       4,225 um2
SRAMs                          4 x 64x64       12 x 32x46
=============================  ==============  ==============  ==============

The partition is larger than planned because the scoreboard, the crossbar and
the input register do not shrink with the window. The top holds the 552-bit
group five times and the map's twelve read ports. The whole design is about
129,000 cells as synthesized against the planned 103,000.

The partition's core is sized for 54% utilization of its synthesized cells and
its four SRAMs at the planned aspect of 100:71. Its cells take 3,370 um2 and
its SRAMs 936 um2, which give a core of 106.0 by 75.1 um and a die of 108.2 by
77.2 um with a 1.08 um margin. The top's L is four partition widths, three
channels of 10.8 um and two end margins of 8.1 um wide, and one partition
height, a south strip of 8.1 um and a corridor of 45 um tall, below the notch.
With the notch at 35% of the width and 45% of the height this gives an L of
481.2 by 237.1 um, 2.03:1, with the notch from x = 312.8 um and y = 130.4 um.

Both outlines are fixed at RTL freeze as listed below.

============  =====================  =============================  ============
Level         Die                    Core                           Die area
============  =====================  =============================  ============
Partition     108.162 x 77.220 um    106.002 x 75.060 um            8,352 um2
Top           481.248 x 237.060 um,  1.08 um inside the die         96,122 um2
              notch from (312.822,
              130.410)
============  =====================  =============================  ============

The corridor carries the group bus, the ring's wrap-around link and the
relay, about 640 nets to ``u_cluster3`` on M4 and M6.

16 Partition port budgets
=========================

The partition is hardened once and placed four times, so its port budgets must
hold in the worst of the four placements. That is the ring's wrap-around link
from ``ring_out_*`` of ``u_cluster3`` to ``ring_in_*`` of ``u_cluster0``, about
510 um of repeated top wire through the corridor in the first floorplan, which
takes about 370 ps at SS (230 to 290 ps for 400 um, scaled). The group bus to ``u_cluster3`` and the relayed tags to the far end of the
row are no longer. Every link between the levels but the group bus takes the
same budgets, and the group bus has budgets of its own from release 3.0 on
(section 16.4). Each budget holds for every copy, so that one set of views
serves all four.

Every partition input is registered at the edge. ``ring_out_*`` and ``tag_*``
are driven from the grant register through the tag mux, and every other output
from a register. Budgets count from the mean clock arrival at the partition's
registers, and the top matches the partitions' clock pins through its trunk.

16.1 Derivation
---------------

A path from one partition to another has one cycle less the setup uncertainty.
It holds the sender's delay from its clock to its output pin (``S``), the top's
wire (``W``), the mismatch of the two partitions' clock arrivals (``K``) and the
receiver's delay from its input pin to the setup of its edge register (``R``).
The sender is held to ``S <= T - u - O`` by its output budget ``O`` and the
receiver to ``R <= T - u - I`` by its input budget ``I``. The path therefore
closes whenever ``I + O >= T - u + W + K``. The figures are given below.

=========================================  ========  ==========================================
Quantity                                   Value     Source
=========================================  ========  ==========================================
Clock period ``T``                         1111 ps   900 MHz
Setup uncertainty ``u``                    33 ps     section 13
Wrap-around wire ``W`` at SS               370 ps    510 um repeated, first floorplan
Partition clock mismatch ``K``             30 ps     matched branches of the top's trunk
Required ``I + O``                         1478 ps   ``T - u + W + K``
Input budget ``I``                         800 ps    leaves 278 ps from pin to edge register
Output budget ``O``                        700 ps    leaves 378 ps for clock to output, tag mux
                                                     and the drive to the north-east corner
=========================================  ========  ==========================================

The sending side keeps the larger share because the tag mux settles about
300 ps after the clock, while every input is registered within a few cells of
its pin. On a link from a top register to a partition, ``I - K`` leaves 770 ps
for the register's clock to output and the wire. On a link from a partition to
a top register, ``O - K`` leaves 670 ps for the wire and the top register's
setup.

``iss_*`` leave through the top's port buffers in the strip along the south
edge, directly below the partition's issue pins. Their budget is the top's own
445 ps output budget, about 45 ps for the strip buffer and its wire, and ``K``,
which gives 520 ps and leaves the issue register 558 ps.

16.2 Budgets
------------

The budgets of every partition port in release 3.0 are listed below. They
hold in every mode, and the shift mode applies them at its 10 ns period. Up
to release 2.0 the four group-bus ports took 800 ps and 0 ps like the other
inputs.

====================================  =====  ==========================  =======  =======
Ports                                 Dir    Inside the partition        Max      Min
====================================  =====  ==========================  =======  =======
``rst_n``, ``flush``, ``bist_start``  in     edge register               800 ps   0 ps
``grp_valid``                         in     group gate's enable,        690 ps   30 ps
                                             input register (P0)
``grp_slot_valid``                    in     input register (P0)         710 ps   30 ps
``grp_take``                          in     payload gates' enables,     530 ps   30 ps
                                             input register (P0)
``grp_uop``                           in     input register (P0)         800 ps   30 ps
``ring_in_*``                         in     edge register               800 ps   0 ps
``far_*``                             in     edge register               800 ps   0 ps
``scan_in``                           in     first flop of a segment     800 ps   0 ps
``ring_out_*``, ``tag_*``             out    grant register, tag mux     700 ps   0 ps
``crd_count``, ``bist_*``             out    register                    700 ps   0 ps
``scan_out``                          out    last flop of a segment      700 ps   0 ps
``iss_*``                             out    issue register              520 ps   0 ps
====================================  =====  ==========================  =======  =======

The minimum budgets are zero at both ends, because the ring link between
neighbors crosses a 12 um channel with almost no wire delay. Each partition
must therefore hold its own edge registers and outputs with no help from the
outside. The group bus is the exception, since the top pads its early
branches (section 16.4). The top's timing through the partition's views
checks the real clock arrivals of every copy.

16.3 Drivers and loads
----------------------

Every input of either level, the clocks included, is driven by a BUFx2 cell,
the size of a repeater at the end of a neighbor's wire. Every output is loaded
with 4 fF, one repeater input and about 20 um of wire at 0.17 fF/um, because
the receiving block's first repeater or register is placed at its edge.

16.4 Group-bus budgets
----------------------

Up to release 2.0 the group bus took the budgets of every other input, 800 ps
late and 0 ps early. The partition met the early budget of 0 ps with 2,036
hold buffers on the group bus (run 12, section 4). Flat timing read the bus
only into ``u_cluster3``, the copy farthest from steering, while the top
places Q3 registers of the group bus in the channels between the partitions,
so a nearer copy sees little more than a register's clock to output (design
review, finding P6). Release 3.0 sets the budgets of the four group-bus ports
from flat timing of all four copies, in the order below.

1. Both levels are built with the other changes of release 3.0 (section
   14.2), the group bus still at 800 ps late and 0 ps early.
2. Flat timing reads the group bus into all four copies (``u_cluster*/grp_*``)
   at SS for the latest arrival and at FF for the earliest.
3. The budgets are set once from these arrivals, with at least 40 ps of
   margin.
4. The partition is rebuilt to the budgets, with the payload gates of section
   7.1 only where its sign-off reads at least 5 ps on the group clock gates'
   enable paths.
5. The top is rebuilt with the partition's new views. Its flow pads the early
   branches and checks every group-bus pin against the budgets.

From then on the budgets stay fixed, and a miss is repaired at the top.

The arrivals of the first build of release 3.0 are listed below, in ps from
each copy's own mean register clock arrival in the corner, as the earliest
at FF and the latest at SS. They are the same in all four modes.

==============  ===============  ==================  ===============  ===============
Copy            ``grp_valid``    ``grp_slot_valid``  ``grp_take``     ``grp_uop``
==============  ===============  ==================  ===============  ===============
``u_cluster0``  +97.4 / +337.2   +84.3 / +320.5      +72.1 / +279.4   +56.8 / +757.5
``u_cluster1``  +98.7 / +339.9   +80.5 / +306.7      +66.5 / +271.7   +38.4 / +561.0
``u_cluster2``  +191.1 / +547.0  +166.2 / +529.8     +119.0 / +394.2  +31.6 / +625.8
``u_cluster3``  +235.9 / +643.7  +214.5 / +668.5     +168.3 / +484.8  +69.6 / +753.5
==============  ===============  ==================  ===============  ===============

The numbers of ``grp_uop`` bits, of 552, that reach ``u_cluster2`` and
``u_cluster3`` at FF before 60, 80 and 100 ps are listed below. The
flat-timing check writes the same counts for every copy.

==============  ======  ======  =======
Copy            60 ps   80 ps   100 ps
==============  ======  ======  =======
``u_cluster2``  21      149     217
``u_cluster3``  0       1       28
==============  ======  ======  =======

The late budget of each port lies above its latest arrival at SS, over all
four copies, by at least 40 ps, as listed below.

==================  ==============  ==============  ===========  =======
Port                Latest at SS    Copy            Late budget  Margin
==================  ==============  ==============  ===========  =======
``grp_valid``       643.7 ps        ``u_cluster3``  690 ps       46.3 ps
``grp_take``        484.8 ps        ``u_cluster3``  530 ps       45.2 ps
``grp_slot_valid``  668.5 ps        ``u_cluster3``  710 ps       41.5 ps
``grp_uop``         757.5 ps        ``u_cluster0``  800 ps       42.5 ps
==================  ==============  ==============  ===========  =======

``grp_uop`` keeps the 800 ps of release 2.0. The budgets of ``grp_valid`` and
``grp_take`` leave 110 and 270 ps more inside the partition to the enables of
the group gate and the payload gates (section 14).

The early budget is 30 ps at every group-bus port. It is chosen for the
partition and not taken from the earliest arrival. The group input registers
take their clock through the group gate or a payload gate, and their hold
check keeps the partition's hold repair margin of 10 ps and the hold
uncertainty of 8 ps. An early budget of 30 ps is what lets them drop most of
their hold buffers.

The early budget keeps a margin of 40 ps, which is the partition clock
mismatch ``K`` of 30 ps (section 16.1) plus the 10 ps by which the flow reads
the top's hold better than sign-off. A branch must therefore reach its copy at
least 70 ps after the copy's mean at FF. Every ``grp_valid`` and
``grp_slot_valid`` branch does, and every ``grp_take`` branch but some into
``u_cluster1`` (66.5 ps). The earliest ``grp_uop`` bits of every copy do not.
One bit at ``u_cluster3`` and between 21 and 149 at ``u_cluster2`` arrive
before 70 ps.

The top pads every group-bus branch that reaches a copy earlier than 70 ps at
FF up to 70 ps. It sets a minimum delay on that pin, from the pin's arrival
and hold slack, which the top's hold repair then meets, at global route and
again in the ECO round on the extracted routes, because global routing reads
these paths slower than the routed wires are. The padding is the top's cost
of the early budget and counts in the top's goals.

The partition's view asks less than the late budgets, because the partition
is built to them and its paths behind these pins are short. The top
therefore also sets a maximum delay on every group-bus pin, from its arrival
and setup slack, so that setup repair behind the clock tree and on global
routes brings each branch within the late budget of its port.

The top of release 3.0 reaches its copies as listed below, in ps from each
copy's mean, the earliest at FF and the latest at SS (run 14, flat timing
of the final netlists of commit ``951c60f``).

==============  ===============  ==================  ===============  ===============
Copy            ``grp_valid``    ``grp_slot_valid``  ``grp_take``     ``grp_uop``
==============  ===============  ==================  ===============  ===============
``u_cluster0``  +125.4 / +351.8  +95.6 / +416.9      +80.1 / +323.2   +79.3 / +781.5
``u_cluster1``  +90.2 / +308.1   +74.3 / +342.4      +81.5 / +319.4   +68.7 / +619.3
``u_cluster2``  +193.7 / +500.4  +161.2 / +571.4     +145.2 / +478.0  +71.8 / +633.2
``u_cluster3``  +246.2 / +587.5  +229.3 / +657.9     +162.0 / +461.4  +107.8 / +773.9
==============  ===============  ==================  ===============  ===============

Every arrival meets its budgets. Two keep less than the 40 ps of margin
that the budgets were set with: the earliest, ``grp_uop`` into
``u_cluster1`` at +68.7 ps, is 38.7 ps above the early budget, and the
latest, ``grp_uop`` into ``u_cluster0`` at +781.5 ps, 18.5 ps below the
late budget. The top's flow holds the pins to the budgets, pads early
branches to the budget and the margin on its estimates, and downsizes the
bus's cells only where 60 ps of setup stay. In run 13's release build,
``grp_take`` into ``u_cluster3`` kept 21.2 ps of its late margin. The
padding of the early branches is the top's cost of the early budget (run
13, section 3, and run 14, section 4).

The top's flow checks every ``u_cluster*/grp_*`` pin against the budgets at
global route and again after extraction. The latest arrival at SS must be at
most the late budget and the earliest at FF at least the early budget, each
counted from the copy's own mean register clock arrival in that corner, and
a miss fails the stage. A copy's mean is the trunk's arrival at its clock pin
plus the partition's mean insertion at that pin's slew. ``make
group-budget`` runs the same check on the routed top, and ``make
group-budget-cases`` runs it on a bad input, one copy's clock leaf slowed by
150 ps at FF, which must fail.

The budgets are written once in the partition's constraints, the list
``group_budgets`` of ``constraints/wiq_cluster/common.sdc``, which the top's
check reads. The ``[[timing.port]]`` entries of ``signoff/wiq_cluster.toml``
give the same figures, against which sign-off judges the partition's
constraints.

The partition's views give its mean register clock insertion against the
slew at its clock pin at every corner, beside the Liberty view of the corner:
``wiq_cluster_clock.txt`` at SS, which the top's clock stage balances to,
and ``wiq_cluster_clock_typical.txt`` and ``wiq_cluster_clock_fast.txt``.
Release 2.0 wrote the SS table only. The FF table is new, because the top's
early check counts from the copy's mean at FF.

Every other partition port keeps the budgets of release 2.0, 800 ps and 0 ps
at the inputs and 700 or 520 ps and 0 ps at the outputs (section 16.2).
