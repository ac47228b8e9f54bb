.. ----------------------------------------------------------------------------
.. 03_writeback_path.rst  Top placement and the writeback clear path
.. ----------------------------------------------------------------------------

====================================
Run 03: writeback clear path at Q2
====================================

At commit ``8095935`` the flow's constraints gave ``scan_en`` and
``test_mode`` an input delay, so that no endpoint was untimed. The first
attempt, 500 ps after the clock, left the top 262 ps short on the scan enable
tree itself. The controls now arrive with the clock, which still gives
``scan_en`` a tree that settles within one functional period.

The top then missed by 177 ps, on the path by which a waiting group follows
the writebacks::

    Startpoint: u_steer.u_map.update_valid[0]
    Endpoint:   u_steer.q2_held_state[6][2]
    slack (VIOLATED)  -177.3

The writeback register fanned out to the tag comparators of all 64 map
entries, whose results then passed the twelve 64-way read ports into the Q2
registers. The fix registers each entry's match before it clears the pending
bit, and drops a match against an entry that a commit rewrites in the same
cycle. A group in Q2 now sees writebacks shown three cycles earlier, not two.
The specification (section 5.3 and 5.4), the interface table and the
reference model follow, and every testbench run passes with the change.

===========  ========  ==========  =======================================
Level        WNS (ps)  TNS (ps)    Worst path
===========  ========  ==========  =======================================
winslow_iq   -262.1    -19,529     scan enable at 500 ps (first attempt)
winslow_iq   -177.3    -3,728      writeback register to Q2 state
winslow_iq   -41.6     -429        register port (run 05, after the fix)
===========  ========  ==========  =======================================
