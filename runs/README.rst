.. ----------------------------------------------------------------------------
.. README.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder, failed runs
too. The table below gives the stage each run reached and its main figures at
the slow corner (SS, 0.63 V, 100 C), with 5% derates and 33 ps setup
uncertainty. Slack is in ps and area is standard-cell area in um2. Overflow
is global routing's count of overflowed gcell edges, of its first pass up to
run 08 and of its last pass, after repair, from run 09 on; the ECO top's
incremental routing gives none. Router DRC is the count of markers that
detailed routing leaves (after the ECO round where there is one). Sign-off
DRC is the count of sign-off's deck, which samples windows of a large die. A
dash marks a figure that the stage does not give or that was not recorded.
Run 12 changes nothing: it measures release 2.0 rebuilt from its commit, and
its figures are sign-off's slack on that rebuild.

====  ==========  ===========  ================  =========  =========  =========  =========  =========  =========  =========  ==========================
Run   Commit      Level        Stage             WNS        TNS        Hold WNS   Overflow   Router     Sign-off   Area       Decided
                                                                                             DRC        DRC
====  ==========  ===========  ================  =========  =========  =========  =========  =========  =========  =========  ==========================
01    b472687     wiq_cluster  synthesis         +1         0          --         --         --         --         --         ``WINDOW_ENTRIES`` 24
01    b472687     winslow_iq   synthesis         -44        -326       --         --         --         --         5,153      loop 1 restructured
02    a661626     wiq_cluster  global placement  +78        0          --         --         --         --         --         outline from 54%
02    a661626     winslow_iq   global placement  -21        -42        --         --         --         --         --         partition input budget
03    8095935     winslow_iq   global placement  -177       -3,728     --         --         --         --         5,911      writeback match registered
04    8095935     both         global placement  +23/-20    --         --         --         --         --         --         24 chains, 40 lockups
05    439311a     wiq_cluster  global placement  +53        0          --         --         --         --         3,764      trial netlist placed
05    439311a     wiq_cluster  route             +24        0          +5.4       0          --         --         4,132      first routed partition
05    439311a     winslow_iq   global placement  -42        -429       --         --         --         --         5,967      trial netlist placed
06    832aebe     wiq_cluster  sign-off          +10.6      0          +9.75      0          0          0          4,098      SIGNOFF PASS
07    4073a95     winslow_iq   route, extracted  +49.6      0          +3.6       0          1,122      --         6,200      first whole sign-off
08    a8ddc67     wiq_cluster  sign-off          +10.6      0          +9.75      0          0          0          4,098      SIGNOFF PASS again
08    fc4c1f8     winslow_iq   sign-off          +33.8      0          +5.6       0          1,122      0          6,434      SIGNOFF PASS
09    8b133ac     wiq_cluster  sign-off          +10.6      0          +9.75      1          0          0          4,098      SIGNOFF PASS, release run
09    8b133ac     winslow_iq   sign-off          +30.2      0          +7.0       10         0          0          6,360      SIGNOFF PASS, release 1.0
10    4d384c1     wiq_cluster  sign-off          +10.6      0          +9.75      1          0          0          4,098      SIGNOFF PASS, release run
10    4d384c1     winslow_iq   sign-off          +30.2      0          +7.0       10         0          0          6,360      SIGNOFF PASS, 1.0 rebuilt
10    4d384c1     ECO top      ECO, sign-off     +30.2      0          +7.0       --         0          0          6,364      SIGNOFF PASS, release 1.1
11    9144dff     wiq_cluster  sign-off          +2.1       0          +7.9       3          0          0          4,114      SIGNOFF PASS, release 2.0
11    9144dff     winslow_iq   sign-off          +55.0      0          +7.9       54         0          0          6,438      SIGNOFF PASS, release 2.0
12    9144dff     wiq_cluster  breakdown         +2.1       0          +7.9       --         --         --         4,114      2.0 measured, no change
12    9144dff     winslow_iq   breakdown         +55.0      0          +7.9       --         --         --         6,438      2.0 measured, no change
13    d7480b8     wiq_cluster  sign-off          +25.2      0          +9.4       3          0          0          3,998      SIGNOFF OPEN, area goal
13    d7480b8     winslow_iq   sign-off          +50.2      0          +6.5       58         0          0          6,164      SIGNOFF OPEN, area, power
14    951c60f     wiq_cluster  sign-off          +33.4      0          +6.0       6          0          0          3,886      SIGNOFF PASS, release 3.0
14    951c60f     winslow_iq   sign-off          +29.5      0          +9.7       309        0          0          5,736      SIGNOFF PASS, release 3.0
15    3e34380     winslow_iq   extract, flow     +9.5       0          +12.4      --         --         --         5,759      reset repair, build d
15    a2515f3     wiq_cluster  sign-off          +33.4      0          +6.0       6          0          0          3,886      SIGNOFF PASS, release 3.1
15    a2515f3     winslow_iq   sign-off          +26.5      0          +9.9       192        0          0          5,750      SIGNOFF PASS, release 3.1
====  ==========  ===========  ================  =========  =========  =========  =========  =========  =========  =========  ==========================

RTL freeze
==========

The RTL is frozen as of commit ``9f6bf5a``, the last to change a file in
``rtl/`` other than the simulation models in ``rtl/models/``. Runs 06 to 08
are built from it. Any later change to the RTL needs a reason from a report,
a review finding or a failing test, and is recorded here with its run.


Release 1.1 left ``rtl/`` as frozen. Its TAP change was the patch
``eco/rtl.patch``, which make applied to a copy of the sources under
``build/``, for the reason given in the design review (E1) and the block
specification, section 12.5. Run 10 built and signed it off.

Release 2.0 makes the one change to the frozen RTL. ``rtl/wiq_tap.sv`` takes
the TAP of release 1.1, for the same reason (release 1.1, design review
finding E1), with the IDCODE version field at 3 (``0x35751001``), so that a
test program can tell the revision (block specification, section 12.6). No
other file in ``rtl/`` changes. Sign-off's lock holds the locked limits
files only, so the change does not fail it, and the release commit is also
checked with ``signoff lock`` in the working tree, because a clean clone has
no lock beside it (design review, S5). Run 11 builds and signs off release
2.0.

Release 3.0 changes the frozen RTL in ``rtl/wiq_tap.sv`` once before its
recovery: the IDCODE reads ``0x45751001``, version field 4. Release 3.0 places
both levels again, so its chain order and scan patterns are new, and a test
program picks its patterns by the version (design review, S4; block
specification, section 12.7). The change is made with the testbench's version
table, before the testbench and reference model are locked for the recovery.
No other file in ``rtl/`` changes in that step. Every later RTL change of
release 3.0 must give the power report lines that justify it, here.

Release 3.0's recovery changes ``rtl/wiq_cluster_input.sv`` once, for the
reason that run 12's power breakdown of release 2.0 gives (section 3):

.. code-block:: text

   input register   773 cells  clock 0.003  regs 1.306  comb 0.161  total 1.470 mW
   the input register takes 1.47 mW, 1.31 mW of it in its 620 registers, which
   load all 552 bits of every group in every cycle although the partition takes
   1.5 of the 6 slots on average

Every slot's 28-bit header still loads on the group gate, because the
scoreboard clear and the in-group ready rule read the headers of slots that
other partitions take. Each slot's 64-bit payload loads on a clock gate of
its own, enabled by the slot's ``grp_take`` bit with no logic between (design
review, P1; block specification, section 7.1). The change was adopted once
the partition's sign-off, with the group bus's new late budgets, read
+147.6 ps on the group gate's enable and +274.8 ps on the payload gates'
(run 13). No other file in ``rtl/`` changes.

Run 14 rebuilds release 3.0 with changes to the flow and synthesis only and
changes no file in ``rtl/``.

Release 3.1 changes ``rtl/winslow_iq.sv``, ``rtl/wiq_reset_sync.sv`` and
``rtl/wiq_regport.sv`` for the reason that three failing tests of the
``resets`` run give on release 3.0's RTL: a ``rst_n`` pulse between two edges
left the top out of reset while the partitions still issued, so their credit
counts wrapped the occupancy and the block held every group from then on; a
reset between ``rp_ack`` and the fall of ``rp_req`` made the access again with
the requester's next pins; and ``dec_ready``, ``rp_ack`` and ``iss_valid``
stayed high for up to three cycles after ``rst_n`` fell (block specification,
section 10). The top's logic now leaves reset with the partitions, the three
outputs are held low from the assertion of ``rst_n``, and the register port
keeps a served mark through a reset. The reset's test bypass is one kept AND
gate of ``test_mode`` and ``rst_n``, since the choice that synthesis built
before it gave the raw reset a path around the synchronizer, which sign-off's
crossing check failed. No partition file changes. Run 15 lays out and signs
off release 3.1 (run record 15).
