.. ----------------------------------------------------------------------------
.. test_mode.rst  Test modes, scan chains and memory BIST
.. ----------------------------------------------------------------------------

==========================
Winslow-IQ test datasheet
==========================

1 Design
========

Winslow-IQ is tested by full scan on ``clk`` and by memory BIST. Every
``clk`` flop of the top ``winslow_iq`` and of its four partitions
``u_cluster0`` to ``u_cluster3`` is on one of 24 scan chains, except the
two flops of the reset synchronizer. The 28 SRAMs are tested by March C-
controllers, one at the top and one in each partition, which are started and
read through an IEEE 1149.1 TAP on ``tck``. The TAP is not scanned.

This datasheet describes release 3.1 (commit ``a2515f3``), the signed-off
release, and releases 3.0 (commit ``951c60f``) and 2.0 (commit ``9144dff``)
before it. The TAP is that of release 1.1, whose instructions and BIST
procedure differ from those of release 1.0 (sections 7 and 8), with the
IDCODE version at 3 in release 2.0 and at 4 in releases 3.0 and 3.1. The
chains keep the count, split and lockup latches of release 1.0, and their
order is new (section 3.3). Both levels also carry spare cells, whose flops are on no
chain (section 5). The clock gates and the SRAMs are those of release 1.0.

Release 3.0 changes three things for test. IDCODE reads version 4 (section
7.4). Both levels are placed again, so the chain order is new again and
release 3.0 needs a scan pattern set of its own, generated from its own
chain order file, while the chains keep their count, split, lengths,
inversions and lockup latches (section 3.3). Each partition gains six clock
gates, one for each slot's payload in its input register, whose test enable
is driven like that of every other gate (section 4).

Release 3.1 repairs the ``clk`` domain's reset and keeps IDCODE version 4.
Its top is placed again with three more flops, so its chain order and
pattern set are new, and chains 14 to 16 grow to 775 flops and invert
(section 3.1). A test program cannot tell it from release 3.0 by IDCODE
(section 7.4).

Figures marked run 08 are those of the signed-off databases as recorded in
the run records. Figures marked run 09 were measured on the final databases
and netlists of both levels of release 1.0, and hold for release 2.0 where
they follow from the RTL and the chain plan, which release 2.0 keeps. Figures
of release 2.0's own layout are marked run 11.

2 Test pins and modes
=====================

The test pins are listed below.

===================  =========  ===================================================
Pin                  Direction  Function
===================  =========  ===================================================
``clk``              input      core clock, also the shift and capture clock
``rst_n``            input      reset of the ``clk`` domain, active low
``scan_en``          input      selects the scan input of every scan flop
``test_mode``        input      takes the logic's reset from ``rst_n`` past the
                                synchronizer
``scan_in[23:0]``    input      scan input of chain ``c`` at bit ``c``
``scan_out[23:0]``   output     scan output of chain ``c`` at bit ``c``
``tck``              input      TAP clock
``trst_n``           input      TAP reset, active low, asynchronous
``tms``              input      TAP mode select, sampled on the rising ``tck`` edge
``tdi``              input      TAP data input, sampled on the rising ``tck`` edge
``tdo``              output     TAP data output, changes on the falling ``tck`` edge
===================  =========  ===================================================

The four modes and the pin values in each are given below, from the block
specification, section 13, and the mode constraints. Shift runs at 100 MHz
and capture at 900 MHz.

=============  ==================  ===================  ===================  ==================
Pin            func                shift                capture              mbist
=============  ==================  ===================  ===================  ==================
``clk``        1.1111 ns, 900 MHz  10 ns, 100 MHz       1.1111 ns, 900 MHz   1.1111 ns, 900 MHz
``tck``        20 ns, 50 MHz       20 ns, TAP in reset  20 ns, TAP in reset  20 ns, 50 MHz
``scan_en``    0                   1                    0                    0
``test_mode``  0                   1                    1                    0
``rst_n``      functional reset    1                    set by the pattern   1 during the run
``trst_n``     free                0                    0                    1
BIST active    0                   free                 free                 1
=============  ==================  ===================  ===================  ==================

``tck`` is asynchronous to ``clk``. In func and mbist ``rst_n`` is asserted
asynchronously and released through the two-flop synchronizer. In shift and
capture ``test_mode`` takes the reset of the logic straight from ``rst_n``,
which is then timed on ``clk`` with a 500 ps input delay. BIST active is the
top controller's active register, which the func and mbist constraints hold
at 0 and 1.

3 Scan chains
=============

3.1 Chains
----------

There are 24 chains of 774 and 775 flops with 40 lockup latches (run 08).
The final databases of releases 1.0 to 3.0 hold 18,590 scan flops on the
chains, 4,986 in the top and 3,401 in each partition (run 09). Release 3.1
adds three flops to the top's reset and register port (block specification,
section 10), so its final databases hold 18,593, 4,989 in the top, and chains
14 to 16 grow from 774 to 775 flops and invert (run 15). Each partition has five segments of its
own, and segment ``i`` of partition ``k`` runs in chain ``5k+i``. Chains 20
to 23 stay in the top. The chains of the final databases are listed below
(run 09). Release 2.0 keeps them, and its scan check on the final databases
passes 10 of 10 items at each level, with the same 24 lengths,
inversions and lockups per chain as release 1.0 and a new order (run 11).
The lengths of chains 14 to 16 in release 3.1 are given beside the table.

======  ===============  ================  ======  =========  =======  ===================
Chain   Scan input       Scan output       Length  Inverting  Lockups  Partition segment
======  ===============  ================  ======  =========  =======  ===================
0-3     ``scan_in[c]``   ``scan_out[c]``   775     yes        2        ``u_cluster0``, 680
4       ``scan_in[4]``   ``scan_out[4]``   775     yes        2        ``u_cluster0``, 681
5-8     ``scan_in[c]``   ``scan_out[c]``   775     yes        2        ``u_cluster1``, 680
9       ``scan_in[9]``   ``scan_out[9]``   775     yes        2        ``u_cluster1``, 681
10-13   ``scan_in[c]``   ``scan_out[c]``   775     yes        2        ``u_cluster2``, 680
14      ``scan_in[14]``  ``scan_out[14]``  774     no         2        ``u_cluster2``, 681
15-18   ``scan_in[c]``   ``scan_out[c]``   774     no         2        ``u_cluster3``, 680
19      ``scan_in[19]``  ``scan_out[19]``  774     no         2        ``u_cluster3``, 681
20-23   ``scan_in[c]``   ``scan_out[c]``   774     no         0        none
======  ===============  ================  ======  =========  =======  ===================

In release 3.1 chains 14 to 16 hold 775 flops and invert, and chains 17 to
23 hold 774 and do not (run 15); the partition segments and lockups are as
in the table.

The kit's scan flop (SDFH) has only an inverting output, so every flop
inverts the bit. The chains of 775 flops invert and those of 774 do not
(run 09). A chain of length ``L`` shows at ``scan_out`` the bit shifted in
``L`` cycles earlier, complemented where the chain inverts. A bit is applied
to ``scan_in`` before the rising ``clk`` edge that shifts it in.

3.2 Lockup latches
------------------

A lockup latch stands wherever a chain enters or leaves a partition, beside
the partition's pin, 40 in all (run 08). Each is open while ``clk`` is low and
is clocked from the clock port without inversion, so a bit launched at a
rising edge is held until the next falling edge, half a period after either
clock tree captures. Placement puts DLLx1 cells. Timing repair may resize
some of them, and the final top of release 2.0 holds 19 DLLx1, 20 DLLx2 and
one DLLx3 (run 11). A
lockup latch adds no shift cycle. No lockup is placed between clock branches
inside a level, which share one tree.

3.3 Chain order file
--------------------

The order of every chain is written from the final database of each level
by ``make handoff``, or alone by ``make chain-order SCAN_STAGE=final``. The
files are listed below.

====================================================  ============================================
File                                                  Content
====================================================  ============================================
``build/handoff/winslow_iq/winslow_iq_chains.txt``    the 24 chains of the chip, partition flops
                                                      under their full names
``build/handoff/wiq_cluster/wiq_cluster_chains.txt``  the partition's five segments, from its own
                                                      final database
====================================================  ============================================

The order of the chains follows placement. Release 1.1 kept the order of
release 1.0, because its ECO moved no scan flop. Release 2.0 was placed
again at both levels, so its order is new and is handed off with it
(integration notes, section 6). A scan pattern set therefore belongs to one
release and is chosen by the IDCODE version (section 7.4). Patterns of
release 1.0 or 1.1 would miscompare on every chain of a part of release 2.0.
Release 3.0 is placed again at both levels, so its order is new as well and
is handed off with it.

Each chain starts with a header line and ends with ``end``. The lines between
list every flop and lockup latch in shift order from the scan input, as
below.

=================================================  ==============================================
Line                                               Meaning
=================================================  ==============================================
``chain C scan_in[C] scan_out[C] length L``        chain ``C``, its ports, ``L`` flops, and 1 where
``inverting I``                                    ``scan_out`` shows the complement
``flop P Q NAME``                                  flop at position ``P``, counted from 1 at the
                                                   scan input, with polarity ``Q``
``lockup - Q NAME``                                lockup latch, with polarity ``Q``
=================================================  ==============================================

The polarity is 1 where the scan data input of the cell (SI of a flop, D of a
latch) sees the complement of the bit shifted in at ``scan_in``. After ``n`` shift cycles the flop at position
``P`` holds bit ``n-P`` of the shifted stream, complemented where its
polarity is 1. A flop in a partition is named ``u_clusterK/NAME``, with
``NAME`` as in the partition's netlist, for example
``u_cluster0/u_window.g_entry[17].u_entry.header[4]$_DFF_P_``.

The writer fails, and writes no file, where a chain does not run from
``scan_in[c]`` to ``scan_out[c]``, where its length, inversion or order
differs from the chain view of placement, or where a partition segment
differs from the partition's own file. The shift simulation on the final
netlists takes the lengths and inversions from this file. It then shifts
16 patterns, one for each bit of a flop's chain and Gray-coded position and
one of zeros, and reads each of the 18,590 flops (18,593 in release 3.1) back
at the position and polarity that the file gives. Any two flops of the file, or a flop with the
wrong polarity, read differently in at least one pattern (run 09). On release
2.0 the simulation reads the chain order file of release 2.0 (run 11), and on
release 3.1 that of release 3.1 (run 15).

4 Clock gates in test
=====================

Every clock gate is a kit ICG cell whose test enable is driven by
``scan_en`` or ``test_mode``, at each level. Every gate is therefore open in
shift and capture, and follows its enable in func and mbist. The top holds
93 clock gates and each partition 47 (run 09). Of the top's, 24 are the
ICGx4 cells that clock the read and write ports of the 12 queue SRAMs. Each
partition gates the ports of its four payload SRAMs in the same way.

In release 2.0 the group gate ``u_input.u_group_gate`` of a partition's
input register, enabled by ``grp_valid``, clocks all 552 bits of the group.
From release 3.0 it clocks every slot's header only, and six payload gates
``u_input.g_slot[s].u_payload_gate``, enabled by ``grp_take[s]``, each clock
the 64-bit payload of one slot (block specification, section 7.1). The
payload gates take the same test enable as the group gate and every other
gate, so they are open in shift and capture, and the payload registers shift
and capture like the rest of the chain. Release 3.0 adds six gates to each
partition and no flop.

The SRAMs are not on the chains. Their port clocks run in shift and capture,
with the read and write enables that the logic gives, so their contents are
not set by the chains.

5 What is not scanned
=====================

The flops off the chains are listed below. The TAP and the reset
synchronizer are those of run 09, and the spare flops those of release 2.0
(run 11). No other partition flop is off the chains.

=========================  =============  ============================================
Block                      Flops          Reason
=========================  =============  ============================================
TAP, ``u_tap``             48             clocked by ``tck`` and reset by ``trst_n``,
                                          while every chain shifts on ``clk``. It stays
                                          in reset through shift and capture.
Reset synchronizer,        2              reset asynchronously by ``rst_n``, and
``u_reset_sync``                          bypassed in ``test_mode``, so nothing that
                                          capture sees depends on it
Spare flops, top           56             one SDFHx1 in each spare cluster, with
                                          ``CLK``, ``D``, ``SE`` and ``SI`` tied low.
                                          It holds no state.
Spare flops, partition     12             as at the top, in each of the four copies
=========================  =============  ============================================

The TAP holds 48 flops in every release, its own two-flop synchronizer of
BIST done included, since release 1.1 changed only its logic. The
two synchronizers on ``clk``, of the register-port request and of the BIST
start level, are scanned, and neither ends a chain.

The scan check finds spare flops by their connections, a clock pin on a tie
net, and not by name. A spare flop that a later metal-only change connects
to ``clk`` is a functional flop and fails the check until it is stitched
into a chain (integration notes, section 7).

6 Constraints for pattern generation
====================================

Patterns must hold the conditions below. The shift simulation holds those
of shift.

* ``test_mode`` is 1 in shift and capture, and ``scan_en`` is 1 in shift and
  0 in capture.
* ``rst_n`` is held high (inactive) during shift. In capture it acts as a
  synchronous reset of the logic and can be driven by the pattern. The top's
  ``dec_ready``, ``rp_ack`` and ``iss_valid`` also follow two scanned flops
  that delay ``rst_n``, which the pattern loads.
* ``trst_n`` is held low in shift and capture. The TAP then stays in reset
  whatever ``tck`` does, and holds the BIST start level, which enters the
  scanned start synchronizer, and ``tdo`` at 0.
* ``clk`` shifts at 10 ns. The scan inputs have a 2 ns input delay and the
  scan outputs a 2 ns output delay on ``clk`` in shift.
* ``scan_en`` changes only in a ``clk`` cycle of at least 10 ns, the shift
  period, also where shift gives way to capture. Its paths are timed to
  that period only, and both testbenches assert this rule (verification,
  section 2.2).
* Capture pulses ``clk`` at 1.1111 ns. Every other port keeps its functional
  budget, and the scan ports take a 500 ps delay.
* The SRAM read data is unknown to the pattern, because the SRAMs are
  clocked during shift (section 4).
* BIST active is free in shift and capture. Its register is on a chain and
  is loaded by the pattern like any other flop.

7 TAP
=====

7.1 Instructions
----------------

The TAP follows IEEE 1149.1 on ``tck`` at 50 MHz, with ``trst_n`` as its
asynchronous reset. The instruction register is 4 bits and captures
``0001``. Its codes, the same since release 1.1, are listed below with the
IDCODE of release 3.0.

===========  ===========  ==========  ===========================  ===================
Instruction  Code         Register    Capture                      Update
===========  ===========  ==========  ===========================  ===================
IDCODE       0001         32 bits     ``0x45751001``               none
MBIST        1000         29 bits     ``{fail[27:0], done}``       none
MBIST_START  1001         1 bit       the start level              the start level
BYPASS       1111, every  1 bit       0                            none
             other code
===========  ===========  ==========  ===========================  ===================

IDCODE is selected after reset. Its bits 31:28 are the version field, which
reads 3 in release 2.0 and 4 in release 3.0 (section 7.4). Its other bits are the same in every
release.

Registers shift from ``tdi`` toward bit 0, which is the bit on ``tdo``. The
instruction and the start level are updated on the falling ``tck`` edge in
Update-IR and Update-DR. ``tdo`` is 0 outside Shift-IR and Shift-DR, since
the block has no output enable pin.

7.2 MBIST status register
-------------------------

The MBIST register's bits are given below. It has no update, so a read of any
length, zero shifts included, leaves the start level as it was.

=========  ======================  ==============================================
Bit        Captured                Updated
=========  ======================  ==============================================
0          ``done``                none
1 to 28    ``fail[0]`` to          none
           ``fail[27]``
=========  ======================  ==============================================

Done is the top's done flop, synchronized into ``tck`` by two flops, and is
high when all five controllers have finished. The fail bits are 1 for a
failing SRAM. They are captured only while the synchronized done is high and
read zero otherwise.

7.3 MBIST_START register
------------------------

The MBIST_START register is one bit. It captures the BIST start level and
writes it at Update-DR, and it is the only register that writes the level.
The outcome of each kind of access is given below.

==================================  ==============================================
Access under MBIST_START            Start level after Update-DR
==================================  ==============================================
one bit shifted                     the bit shifted
no bit shifted                      unchanged, the captured level is written back
``n`` bits shifted                  the last bit shifted (bit ``n-1`` of the value
                                    shifted from its bit 0)
==================================  ==============================================

A rising start level starts BIST. ``trst_n`` and the Test-Logic-Reset state
set the level to 0, which does not stop a run.

Release 1.0 had no MBIST_START. Its MBIST register wrote the start level from
bit 0 at every Update-DR, so a poll that shifted fewer than 29 bits wrote the
level from a captured fail bit, and a failing queue SRAM 0 could restart BIST
from a one-bit poll and clear the result. Release 1.1 and every later
release do not have this hazard.

7.4 Releases by IDCODE version
------------------------------

A test program reads IDCODE once, before scan test and BIST, and takes both
the BIST procedure and the scan pattern set from its version field, as listed
below. A part with any other version, 5 and above included, is refused and
not tested further.

=======  ===================  ==============  ==============================  ===================================
Version  Release              IDCODE          BIST procedure                  Scan pattern set
=======  ===================  ==============  ==============================  ===================================
1        1.0                  ``0x15751001``  of release 1.0 (section 8.2)    release 1.0's, from its chain order
2        1.1                  ``0x25751001``  of release 1.1 (section 8.1)    release 1.0's, the same chain order
3        2.0                  ``0x35751001``  of release 1.1 (section 8.1)    release 2.0's, from its chain order
4        3.0 and 3.1          ``0x45751001``  of release 1.1 (section 8.1)    release 3.0's or 3.1's, each from its
                                                                              own chain order
=======  ===================  ==============  ==============================  ===================================

Each pattern set is generated from the chain order file handed off with its
release (section 3.3). Releases 1.0 and 1.1 share one chain order and one
pattern set. Releases 2.0, 3.0 and 3.1 each need their own, because their
levels are placed again and the order is new. Releases 3.0 and 3.1 share
version 4, so the program cannot take their pattern set from IDCODE and must
know the part's release by other means.

8 BIST procedure
================

8.1 Steps
---------

BIST runs in mode mbist with the block idle, because groups in flight are
lost. While BIST is active the block takes no group (``dec_ready`` low) and
shows no issue (``iss_valid`` low). The steps are listed below, with the
``tck`` cycles of each as counted from Run-Test/Idle.

====  ================================================  ==========  =============================
Step  Action                                            tck cycles  clk cycles
====  ================================================  ==========  =============================
1     reset the TAP, ``trst_n`` low and then high with  1 or more   none
      ``tms`` high, then ``tms`` low to Run-Test/Idle
2     read IDCODE: ``tms`` 1, 0, 0, then 32 bits with   37          none
      ``tms`` high on the last, then ``tms`` 1, 0, and
      check that bits 31:28 read 2, 3 or 4
3     apply ``rst_n`` low, then high                    none        6 low, as in step 10
4     load MBIST_START: ``tms`` 1, 1, 0, 0, then        10          none
      ``1001`` from its bit 0 with ``tms`` high on the
      last bit, then ``tms`` 1, 0
5     write the start level 0: ``tms`` 1, 0, 0, then    6           none
      one bit at 0 with ``tms`` high, then ``tms``
      1, 0
6     write the start level 1 in the same way           6           3 to the start pulse
7     load MBIST: as step 4 with ``1000``               10          none
8     poll: ``tms`` 1, 0, 0, then one bit with ``tms``  6 a poll    about 650 for a full pass
      high, then ``tms`` 1, 0, until bit 0 reads 1                  (block specification,
                                                                    section 12.2), limit 2,000
9     read: 29 bits as in step 8, then check bit 0      34          none
      for done and bits 1 to 28 for the fail bits
10    apply ``rst_n`` before functional traffic         none        6 in the bench
====  ================================================  ==========  =============================

Step 2 tells the releases apart (section 7.4). The steps that follow start
no BIST on a part of release 1.0, where code 1001 selects BYPASS. Step 3
must come before every BIST start. It clears done and the fail bits, which
after scan test hold whatever the last pattern shifted into them, so a start
that is lost reads done 0 instead of a result left by scan. Its release through the two-flop
synchronizer is over long before step 6. Step 5 is needed because a start
level still high in the TAP gives no rising edge and starts no run.

The start level is written on the falling ``tck`` edge of Update-DR and
crosses into ``clk`` through a two-flop synchronizer. Its rising edge gives a
start pulse on the third ``clk`` edge, which starts the top's controller, and
each partition registers the pulse once more, so that its controller starts a
cycle later. A pass writes and reads the 64-word payload SRAMs in 640 ``clk``
cycles and the 32-word queue SRAMs in 320. The limit of 2,000 ``clk`` cycles
at 900 MHz lies within 112 ``tck`` cycles. Done crosses into ``tck`` through
a two-flop synchronizer, within the three ``tck`` edges that a poll takes
from Run-Test/Idle to its capture, so done must read 1 in every poll that
starts 112 ``tck`` cycles or more after step 6. The bench of release 2.0
measured 765 ``clk`` cycles from the end of the write of 1 to the first
capture that shows done (run 11). The bench of release 1.1 measured 765, and
that of release 1.0 692, because its first poll came after no instruction
load. The ``clk`` side of BIST is that of release 1.0.

A poll can shift any number of bits, and ``tdi`` is free, because MBIST has
no update. An access that shifts nothing is harmless too. Step 9 can be
merged with the last poll by shifting all 29 bits in each poll.

After a run the SRAMs hold zeros, and the BIST active register stays set,
holding ``dec_ready`` low, until ``rst_n``. The result must be read before
``rst_n``, since ``rst_n`` clears done and the fail bits. ``trst_n`` alone
clears neither, and does not stop a run. The bench applies ``rst_n`` for 6
``clk`` cycles after a run and then checks functional traffic (step 10).

8.2 Programs written for release 1.0
------------------------------------

The procedure of release 1.0 loaded code 1000, wrote all 29 bits twice, with
0 and then 1 in bit 0, and read the result with a 29-bit scan. It applied no
``rst_n`` before the start. It starts no BIST on releases 1.1 and 2.0. Its
29 bits go to the status register, which has no update, so no controller
starts. After scan test the done and fail flops hold whatever the last
pattern shifted into them, so without ``rst_n`` such a program can read done
with no fail bit and pass a part whose SRAMs were never tested.

A program that only changes the code to 1001 writes bit 28 of its 29-bit
value, normally 0, into the one-bit register, and starts nothing either.
Every test program must therefore follow section 8.1 on release 1.1 and
every later release. A full-length write under code 1000 is not kept for compatibility,
because it would bring back a restart from a poll (section 7.3).

8.3 Programs written for releases 1.1 and 2.0
---------------------------------------------

A program of release 1.1 checks IDCODE bits 31:28 for exactly 2, so it
refuses every part of release 2.0, whose version is 3. Its BIST steps are
those of section 8.1, and only the check must accept 3 as well. The check
must not be widened to send every version other than 2 to the procedure of
release 1.0. On a part of release 2.0 that procedure starts no BIST and can
read a done left by scan, so the part would pass with its SRAMs untested.
Every version outside section 7.4 is refused. The program must also load the
scan pattern set of release 2.0 (section 7.4).

A program of release 2.0 accepts versions 2 and 3 for the procedure of
section 8.1, so it refuses every part of release 3.0, whose version is 4.
Only the check must accept 4 as well, and the program must load the scan
pattern set of release 3.0. Versions 5 and above are refused.

9 Fail-bit map
==============

The fail bits map to the 28 SRAMs as below, from the block specification,
section 12.1, and the RTL. Queue bank ``b`` holds slot ``b`` of each queued
group, its lower half (bits 45:0) in queue SRAM ``2b`` and its upper half
(bits 91:46) in queue SRAM ``2b+1``. Payload SRAM ``j`` of a partition holds
its window column ``j``. Fail bit ``i`` is bit ``i+1`` of the MBIST register.
Instance names are those of the final netlists, with a partition's under
``u_clusterK/``. On the final netlists of release 2.0, 72 of the 72
fail-bit runs passed (run 11).

====  ===  =====================================================  =====================  =====================
Fail  Bit  SRAM instance                                          Content                Shown by
====  ===  =====================================================  =====================  =====================
0     1    ``u_queue.g_bank[0].u_sram.u_memory``                  bank 0, lower half     fail-bit runs, run 09
1     2    ``u_queue.g_bank[1].u_sram.u_memory``                  bank 0, upper half     fail-bit runs, run 09
2     3    ``u_queue.g_bank[2].u_sram.u_memory``                  bank 1, lower half     fail-bit runs, run 09
3     4    ``u_queue.g_bank[3].u_sram.u_memory``                  bank 1, upper half     fail-bit runs, run 09
4     5    ``u_queue.g_bank[4].u_sram.u_memory``                  bank 2, lower half     fail-bit runs, run 09
5     6    ``u_queue.g_bank[5].u_sram.u_memory``                  bank 2, upper half     fail-bit runs, run 09
6     7    ``u_queue.g_bank[6].u_sram.u_memory``                  bank 3, lower half     fail-bit runs, run 09
7     8    ``u_queue.g_bank[7].u_sram.u_memory``                  bank 3, upper half     fail-bit runs, run 09
8     9    ``u_queue.g_bank[8].u_sram.u_memory``                  bank 4, lower half     fail-bit runs, run 09
9     10   ``u_queue.g_bank[9].u_sram.u_memory``                  bank 4, upper half     fail-bit runs, run 09
10    11   ``u_queue.g_bank[10].u_sram.u_memory``                 bank 5, lower half     fail-bit runs, run 09
11    12   ``u_queue.g_bank[11].u_sram.u_memory``                 bank 5, upper half     fail-bit runs, run 09
12    13   ``u_cluster0/u_issue.g_column[0].u_payload.u_memory``  partition 0, column 0  fail-bit runs, run 09
13    14   ``u_cluster0/u_issue.g_column[1].u_payload.u_memory``  partition 0, column 1  fail-bit runs, run 09
14    15   ``u_cluster0/u_issue.g_column[2].u_payload.u_memory``  partition 0, column 2  fail-bit runs, run 09
15    16   ``u_cluster0/u_issue.g_column[3].u_payload.u_memory``  partition 0, column 3  fail-bit runs, run 09
16    17   ``u_cluster1/u_issue.g_column[0].u_payload.u_memory``  partition 1, column 0  fail-bit runs, run 09
17    18   ``u_cluster1/u_issue.g_column[1].u_payload.u_memory``  partition 1, column 1  fail-bit runs, run 09
18    19   ``u_cluster1/u_issue.g_column[2].u_payload.u_memory``  partition 1, column 2  fail-bit runs, run 09
19    20   ``u_cluster1/u_issue.g_column[3].u_payload.u_memory``  partition 1, column 3  fail-bit runs, run 09
20    21   ``u_cluster2/u_issue.g_column[0].u_payload.u_memory``  partition 2, column 0  fail-bit runs, run 09
21    22   ``u_cluster2/u_issue.g_column[1].u_payload.u_memory``  partition 2, column 1  fail-bit runs, run 09
22    23   ``u_cluster2/u_issue.g_column[2].u_payload.u_memory``  partition 2, column 2  fail-bit runs, run 09
23    24   ``u_cluster2/u_issue.g_column[3].u_payload.u_memory``  partition 2, column 3  fail-bit runs, run 09
24    25   ``u_cluster3/u_issue.g_column[0].u_payload.u_memory``  partition 3, column 0  fail-bit runs, run 09
25    26   ``u_cluster3/u_issue.g_column[1].u_payload.u_memory``  partition 3, column 1  fail-bit runs, run 09
26    27   ``u_cluster3/u_issue.g_column[2].u_payload.u_memory``  partition 3, column 2  fail-bit runs, run 09
27    28   ``u_cluster3/u_issue.g_column[3].u_payload.u_memory``  partition 3, column 3  fail-bit runs, run 09
====  ===  =====================================================  =====================  =====================
