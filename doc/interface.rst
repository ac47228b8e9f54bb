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
``trst_n``           in     1       west   TAP reset, asynchronous
``tms``              in     1       west   TAP mode select
``tdi``              in     1       west   TAP data in
``tdo``              out    1       west   TAP data out, changes on the falling edge of ``tck``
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
``ring_out_valid``   out    2       north-east        own grants, to the right neighbor
``ring_out_tag``     out    16      north-east        own grant tags
``far_valid``        in     4       north             relayed grants of partitions ``k+1`` and ``k+2``
``far_tag``          in     32      north             relayed grant tags
``tag_valid``        out    2       north             own grants, to the top's relay
``tag_value``        out    16      north             own grant tags
``crd_count``        out    2       north             grants in P2, 0 to 2
``iss_valid``        out    2       south             issue slot holds a micro-op
``iss_uop``          out    184     south             two micro-ops
``bist_start``       in     1       north             one-cycle start pulse from the top
``bist_done``        out    1       north             the partition's March C- has finished
``bist_fail``        out    4       north             failing payload SRAMs, column order
===================  =====  ======  ================  ====================================================

3 Registers
===========

The register map is given in the block specification, section 11.
