.. ----------------------------------------------------------------------------
.. 08_top_closure.rst  Top power grid, clock balance and reset bypass
.. ----------------------------------------------------------------------------

==================================================
Run 08: top power grid, clock balance, sign-off
==================================================

Run 07 left five sign-off items open at the top: the reset crossing in mode
``mbist``, the port buffer of ``rp_req``, IR drop at the queue SRAMs, the
partitions' scan pins in the equivalence checks and the partition's missing
report. This run fixes each from its cause. The partition is unchanged from
run 06 and was run through sign-off again in this run, on the same GDS, before
the top.

.. image:: images/winslow_iq_final.png
   :alt: Routed top of run 08

1 Causes and fixes
==================

**Reset crossing in mode mbist.** Setup repair in the clock stage had remapped
the reset's test bypass (``reset_n = test_mode ? rst_n : second_stage``) into
an OAI21 whose output is ``!(((!tm & ss) | rst_n) & (tm | ss))``. With
``test_mode`` at 0 this reduces to ``!ss``, but ``rst_n`` still reaches the
gate, so the crossing search saw the raw reset reach ``bist_start``,
``flush_q`` and the other registers that the synchronized reset clears. Only
mode mbist failed, and the modes differ only in the case analysis on the BIST
controller's active register. The two gates of the bypass now keep the form
that synthesis gives them (dont_touch before repair).

**rp_req port buffer.** Repair at placement had already put a buffer on
``rp_req``, so the port-buffer step inserted none and did not protect the one
it found, and the clock stage's repair then removed it. Buffers found at an
input port are now kept too.

**IR drop at the queue SRAMs.** The own IR script with each 32x46 SRAM at
4.8 mW (the Liberty's figure) stood in for sign-off's workload while the grid
was changed. The figures below are at placement unless marked.

================================================  ==============  =========
Grid and floorplan                                VDD / VSS (%)   Routing
================================================  ==============  =========
run 07 grid, SRAM row 10.8 um from the corner     3.90 / 4.04     clean
SRAM row 35.1 um from the corner                  3.65 / 3.83     --
macro grid with its own M5 straps over the SRAMs  5.06 / 4.33     --
M8 and M9 straps 2.0 um wide                      3.46 / 3.55     --
M6 pairs every 2.7 um                             3.10 / 3.31     --
M7 pairs every 5.4 um                             3.11 / 3.33     --
M7 5.4, row moved                                 3.03 / 3.12     --
M7 5.4, M6 2.7, row moved                         2.50 / 2.60     684 shorts
M7 5.4, straps 2.0, row moved (chosen)            2.67 / 2.75     clean
chosen, routed and extracted                      2.70 / 2.78     clean
================================================  ==============  =========

The denser M6 took the corridor's east-west tracks and left 684 shorts after
detailed routing, so M6 stays at 5.4 um.

**Scan pins in equiv and rtl.** The chains pass through the partitions'
``scan_in`` pins, which synthesis ties low. These are now held low for the
functional comparison instead of being listed as added ports, which names top
ports only.

**Clock balance.** The top's clock stage now balances its register tree to
the partition's mean register insertion, tabled against the clock pin's slew
on the routed partition (232.7 ps at 10 ps), in place of the middle of the
model's clock tree paths. The routed trunk still came out later than its
placement estimate, so the ECO stage measures both sides on the extracted
routes and adds delay buffers at the later side's root. In this run it added
one buffer of about 34 ps to the register tree, and the partitions' means
moved from +21.4..+31.1 ps to -6.5..+3.2 ps of the top's.

2 Stage figures
===============

The top's stage figures at the slow corner are listed below. The ECO stage's
setup figure is the flow-only bound on ``scan_en`` into ``u_cluster3``, which
sign-off's modes hold by case analysis.

===============  ========  ========  ========  ======  ===========  ============
Stage            Cells     WNS (ps)  Hold      SLVT    Hold cells   Utilization
===============  ========  ========  ========  ======  ===========  ============
clock            46,498    +11.2     +10.0     3.5%    2.14%        42.9%
global route     49,993    -9.7      +10.8     6.6%    6.41%        43.4%
route            49,993    +23.6     +8.2      6.6%    6.41%        43.4%
ECO, extracted   49,994    +2.6      +8.2      6.6%    6.41%        43.4%
===============  ========  ========  ========  ======  ===========  ============

Detailed routing left the 1,122 markers of run 07 and no others: each is a
``dec_uop`` pin on the notch's west edge, which the router reads as touching
the notch's outline.

3 Own checks
============

Flat timing of both final netlists and parasitics passed in all four modes.
In func, setup is +22.9 ps at the slow corner and hold +8.2 ps at the fast
corner. The ring's wrap-around link has +211.8 ps of setup, the group bus to
``u_cluster3`` +170.5 ps, the relay in +465.3 ps and out +334.8 ps.

============================  ====================================  ========
Own check                     Figure                                Result
============================  ====================================  ========
Scan shift simulation         24 chains of 774 and 775 flops        pass
Four-state reset              RTL and both final netlists           pass
BIST on the final netlists    692 cycles (limit 2,000)              pass
IR at the condition, top      1.08% VDD, 1.06% VSS (limit 2.4%)     pass
IR at the condition, part.    0.26% VDD, 0.25% VSS (limit 0.6%)     pass
Hold buffers                  top 6.55%, partition 5.67% (8%)       pass
SLVT share                    top 6.6%, partition 4.9% (35%)        pass
Partition clock               skew 15.3 ps, insertion 246.9 ps      pass
Partition balance             -6.5 to +3.2 ps (limit 30)            pass
Top register skew             46.0 ps, 421.8 to 467.9 ps (30)       miss
============================  ====================================  ========

Of the top's 4,988 registers, 4,794 arrive within 30 ps of the earliest. The
194 later ones sit below five leaf buffers and seven map-entry clock gates on
two branches of the tree to the west arm. Two tree builds with other
settings were routed to compare: buffers of one size (BUFx12f) gave 60.7 ps
and sink clustering 59.3 ps. Upsizing every tree buffer above the late
registers after routing made the earliest registers earlier still (400.8 to
466.5 ps). The miss stands in the pending list.

4 Sign-off
==========

``signoff run signoff/wiq_cluster.toml --record`` passed first, on the
partition of run 06, and ``signoff run signoff/winslow_iq.toml --record``
then passed on the top of commit ``fc4c1f8``. The end of the top's report
reads:

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 586 s
   PASS  rtl          6 of 6 items passed, 1402 s
   PASS  electrical   25 of 25 items passed, 1529 s
   PASS  slack        90 of 90 items passed, 1532 s
   PASS  ir           2 of 2 items passed, 2805 s
   PASS  clocks       32 of 32 items passed, 4754 s
   PASS  mutants      2 of 2 items passed, 6032 s
   PASS  drc          3 of 3 items passed, 7841 s
           note: the deck ran on 236 of the die's 1176 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS winslow_iq: 30 passed; not applicable: frozen, antenna, faults, record

Sign-off's figures for the top are listed below, with slack at the slow (SS)
and fast (FF) corners.

============================  ==============================================
Figure                        Top
============================  ==============================================
Setup slack, SS               +33.8 ps in func, capture and mbist,
                              +152.1 ps in shift
Hold slack, FF                +5.6 ps in every mode (SS +17.4 ps)
IR drop                       2.10% (14.7 mV), limit 2.4%
Power at the workload         156.2 mW, 128.1 mW of it in the SRAMs
Register clock skew           45.6 ps, mean arrival 424.0 ps
Port skew                     29.5 ps
Mutants caught                93.3% of all, 100% of control
Coverage                      98.9% of lines, 94.7% of branches
DRC                           0 violations in the windows checked
Cells placed                  49,994, 129,291 over both levels
============================  ==============================================

The DRC deck ran on 236 of 1,176 windows, as it samples, and the markers of
the 17 rules that stock blocks also break are not judged. Two mutants survive
at the top (``wiq_steer_compare`` line 63 and ``wiq_tag_relay`` line 26); the
controller mutant that run 07 left is now caught by ``test=bist_fault``.

Before this run, the partition was run again with the testbench's new
``bist_fault`` run, and its netlist runs failed: the fault plusarg named the
SRAM by its RTL path, which the flattened netlist renames, so no fault was
armed. The SRAM models now take a wildcard, and the partition's runs name
``u_cluster0.*g_column[3]`` (commit ``a8ddc67``). The top's run was made
before that change; its patterns have no wildcard and match as before. The
top's design, bench and netlist checks were run again on the final files
(``signoff run --only design,bench,gatesim``): 14 of 14, 15 of 15 and 22 of
22 items passed. The partition's whole run was then repeated on the final
files (commit ``a8ddc67``) and gave SIGNOFF PASS again, with the same slack,
IR and power figures and all 20 control mutants caught.
