.. ===========================================================================
.. interface.rst : ports, timing and registers of pan_mask
.. ===========================================================================

==========================
pan_mask interface
==========================

1. Ports
========

Every port of an interface carries that interface's budget in both
directions. Bit 0 of a data bus is the first byte on the wire's least
significant bit: byte ``i`` of a beat is ``tdata[8*i+7:8*i]`` and is valid
when ``tkeep[i]`` is set.

.. table:: Ports

   =======================  =====  ===========  ==============  =====================================
   Port                     Dir    Clock        Edge            Function
   =======================  =====  ===========  ==============  =====================================
   ``clk``                  in                  west            core clock, 888.9 ps
   ``rst_n``                in     async        west            core reset, active low
   ``s_axis_tdata[127:0]``    in   ``clk``      notch           ingress data
   ``s_axis_tkeep[15:0]``     in   ``clk``      notch           ingress byte enables
   ``s_axis_tuser[8:0]``      in   ``clk``      notch           flow index, on the first beat
   ``s_axis_tlast``         in     ``clk``      notch           last beat of a frame
   ``s_axis_tvalid``        in     ``clk``      notch           beat valid
   ``s_axis_tready``        out    ``clk``      notch           beat accepted
   ``m_axis_tdata[127:0]``    out  ``clk``      south           egress data
   ``m_axis_tkeep[15:0]``     out  ``clk``      south           egress byte enables
   ``m_axis_tuser[8:0]``      out  ``clk``      south           flow index, on every beat
   ``m_axis_tlast``         out    ``clk``      south           last beat of a frame
   ``m_axis_tvalid``        out    ``clk``      south           beat valid
   ``m_axis_tready``        in     ``clk``      south           beat accepted
   ``hclk``                 in                  west            fabric clock, 2.0 ns
   ``hresetn``              in     ``hclk``     west            AHB reset, active low, synchronous
   ``s_ahb_hsel``           in     ``hclk``     west            slave select
   ``s_ahb_haddr[11:0]``    in     ``hclk``     west            byte address
   ``s_ahb_htrans[1:0]``    in     ``hclk``     west            transfer type
   ``s_ahb_hwrite``         in     ``hclk``     west            write
   ``s_ahb_hsize[2:0]``     in     ``hclk``     west            transfer size
   ``s_ahb_hwdata[31:0]``   in     ``hclk``     west            write data
   ``s_ahb_hready``         in     ``hclk``     west            bus ready
   ``s_ahb_hreadyout``      out    ``hclk``     west            slave ready
   ``s_ahb_hresp``          out    ``hclk``     west            error response
   ``s_ahb_hrdata[31:0]``   out    ``hclk``     west            read data
   ``scan_clk``             in                  west            shift clock, 5.0 ns
   ``test_mode``            in     static       west            scan test mode
   ``scan_en``              in     static       west            shift enable
   ``scan_in[15:0]``        in     scan clock   west            chain inputs
   ``scan_out[15:0]``       out    scan clock   west            chain outputs
   ``mbist_en``             in     static       west            run memory BIST
   ``mbist_done``           out    ``clk``      west            BIST finished
   ``mbist_fail``           out    ``clk``      west            BIST found a fault
   =======================  =====  ===========  ==============  =====================================

The external budgets are given in the following table. A scan port's budget
counts from its own shift group's clock arrival.

.. table:: Port budgets

   ============  =====================  =================================
   Interface     Budget                 Reference
   ============  =====================  =================================
   Ingress       355 ps                 mean arrival of ``clk``
   Egress        445 ps                 mean arrival of ``clk``
   AHB           1.0 ns                 mean arrival of ``hclk``
   Test          tester timing          specification, section 4.4
   ============  =====================  =================================

2. Ingress and egress streams
=============================

Both streams are AXI4-Stream. A transfer happens at a rising edge of ``clk``
with ``tvalid`` and ``tready`` both high. Frames are packed: ``tkeep`` is all
ones on every beat but the last, and on the last beat sets lanes 0 to ``n-1``
for ``n`` bytes (1 to 16). The egress drives ``tkeep`` in the same form, so a
packed frame leaves with the ``tkeep`` it came with. A last beat whose
``tkeep`` is not packed is taken as ending at its highest set lane.

``s_axis_tready`` does not depend on ``s_axis_tvalid``. It is low while
``rst_n`` is low, during the flow-table clear after reset, while memory BIST
runs, while the buffer (1,536 beats) is full and the next beat would be
stored, and while the length queue (160 frames) is full and the next beat
starts a frame. A beat's credit comes back two cycles after the beat leaves
at the egress. Beats past the 576th of a frame are accepted and dropped.

``m_axis_tvalid`` stays high until the beat is taken, and the beat does not
change while it waits. The egress may hold ``m_axis_tready`` low for any
time. Frames then wait in the buffer, and the ingress is stopped by its
credits. No frame is lost.

3. AHB-Lite slave
=================

The slave takes 32-bit registers on word addresses. ``s_ahb_haddr[1:0]`` and
``s_ahb_hsize`` are ignored, so a narrower write writes the whole register.
An address phase is taken when ``s_ahb_hsel``, ``s_ahb_htrans[1]`` and
``s_ahb_hready`` are high. Registers in the ``hclk`` domain answer with no
wait states. A core register (the counters at ``0x010`` to ``0x028`` and
``COMMAND``) is read or written through a request and acknowledge handshake,
with 4 to 8 wait states until the core side answers. An unmapped address
reads zero. A write to an unmapped address, to ``ID`` or to ``STATUS`` is
ignored, with an OKAY response and no wait states. A write to a counter
takes the core handshake (4 to 8 wait states, or ERROR while the core is in
reset) and is then ignored. A read of ``COMMAND`` returns zero. Bits that
the register table does not name read zero and are ignored on write.

An ERROR response takes two cycles, the first with ``s_ahb_hreadyout`` low,
as AHB-Lite requires. It is given to a core-register access while the core
is in reset, and to one that is waiting when the core enters reset, both as
seen through the two-stage synchronizer of the core reset. For 2 to 3
``hclk`` cycles after a core reset ends, core accesses still get ERROR,
unless an AHB reset ended in that time (specification, section 4.3). A
read that was taken by the core side just before a core reset may complete
with the value from before the reset, and a ``COMMAND`` write answered with
ERROR may still be performed once the core reset ends.

.. table:: Registers

   =======  ====================  ======  ========  =============================================
   Address  Name                  Access  Reset     Function
   =======  ====================  ======  ========  =============================================
   0x000    ``ID``                RO      50414E01  block identity
   0x004    ``CONTROL``           RW      00000001  bit 0 ``MASK_ENABLE``
   0x008    ``STATUS``            RO      --        bit 0 core in reset, bit 1 ``mbist_done``,
                                                    bit 2 ``mbist_fail``
   0x010    ``FRAMES_IN``         RO      0         frames stored
   0x014    ``FRAMES_OUT``        RO      0         frames sent
   0x018    ``FRAMES_PASSED``     RO      0         frames of a pass-through class
   0x01C    ``FRAMES_REWRITTEN``  RO      0         frames with a masked byte
   0x020    ``PANS_MASKED``       RO      0         matches that masked a digit (none while
                                                    ``MASK_ENABLE`` is low)
   0x024    ``FRAMES_TRUNCATED``  RO      0         frames cut at 9,216 bytes
   0x028    ``BEATS_DROPPED``     RO      0         beats dropped after a core reset
   0x040    ``COMMAND``           WO      --        bit 0 clears every counter
   =======  ====================  ======  ========  =============================================

Counters are 32 bits and wrap. Each reads its value at the cycle the core
side takes the request. ``FRAMES_IN`` counts at the stored frame's last
beat, ``FRAMES_PASSED`` in the header walker, ``PANS_MASKED`` as the match is
selected, ``FRAMES_REWRITTEN`` as the new checksum is formed,
``FRAMES_TRUNCATED`` at the 576th beat and ``BEATS_DROPPED`` with each
dropped beat, each by the tenth ``clk`` edge after the ingress beat that
completes the event. ``FRAMES_OUT`` counts within two cycles after the
frame's last beat leaves.

``MASK_ENABLE`` reaches the core through a synchronizer and is sampled on
the first beat of each frame. A frame whose first beat is taken up to the
second ``clk`` edge after the ``hclk`` edge that ends the write's data phase
uses the old value, and one taken at the fourth edge or later uses the new
value. At the third edge it uses the new value unless the synchronizer's
first stage resolves late. With ``MASK_ENABLE`` low, frames are examined and
flow state is kept, but no byte is masked and no checksum is changed. The
``STATUS`` bits come through synchronizers, so a change shows 2 to 3
``hclk`` cycles later.

4. Requests that meet
=====================

The following table gives the outcome, or the freedom of order, wherever
two requests can meet on one address or resource.

.. table:: Requests that meet

   ====================================  ===========================================================
   Case                                  Outcome
   ====================================  ===========================================================
   Same-flow packets back to back        The second continues the first's open run from the tracker;
                                         the flow table is not read. Any number of packets without
                                         payload may stand between.
   Packets of one flow with another      The later packet reads the table, or the held write
   flow's packet between                 register when the write has not yet been made.
   Mask write against egress read of     The write waits one cycle, and the read returns the old
   the same mask word                    word's bits, which belong to frames already final.
   Flow-state write against read         The read goes first and the write waits in its register.
   Buffer write against read             Writes use even cycles and reads odd ones, so they never
                                         meet.
   AHB access during ``hresetn``         None is accepted; ``s_ahb_hreadyout`` is high.
   AHB core access during ``rst_n``      ERROR response; ``hclk`` registers answer normally.
   Transfer pipelined behind an ERROR    The manager may keep it or turn it to IDLE in the first
                                         ERROR cycle. A kept transfer is performed once the ERROR
                                         completes; the address phase is never taken while
                                         ``s_ahb_hreadyout`` is low.
   Write then read of one register in    The read returns the value just written.
   consecutive address phases
   Counter read during a counter clear   The clear and the read are taken in the order the core
                                         side receives them.
   ``COMMAND`` write and counter event   An event in the cycle of the clear is lost.
   in the same cycle
   ====================================  ===========================================================
