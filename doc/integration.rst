.. ===========================================================================
.. integration.rst : notes for the chip's top-level owner
.. ===========================================================================

==========================
pan_mask integration notes
==========================

1. Block
========

``pan_mask`` is one hard block for each 100GbE port. It sits beside the
port's MAC and PCS, which fill the north-east notch of its L-shaped outline,
and feeds the switch core from its south edge. Ports, timing and registers
are given in the interface specification, and the function in the
specification.

2. Outline and pins
===================

The outline is an L: a bounding box with its north-east quarter removed. The
trial layout uses a 235.44 um square box with the notch corner at
(117.72, 117.72) um. The outline is fixed at RTL freeze from the first routed
layout, and the hand-off LEF gives the final figures.

.. table:: Pin placement

   ==================================  ==============================================
   Pins                                Edge
   ==================================  ==============================================
   ``s_axis_*``                        both inner edges of the notch, within 40 um of
                                       its corner, facing the MAC
   ``m_axis_*``                        south edge, facing the switch core
   ``s_ahb_*``, ``hclk``, ``hresetn``  west edge
   ``clk``, ``rst_n``, test pins       west edge
   ==================================  ==============================================

Signals route on M1 to M7. M8 and M9 carry the supply from the bumps, so the
top level must not route signals over the block on M8 or M9.

3. Power
========

The block takes VDD and VSS from one bump array at 50 um pitch, with VDD and
VSS alternating in a checkerboard. The M8 and M9 straps lie under the bump
rows and columns of their rail. The bump positions used as IR sources are
in ``signoff/bumps.toml``, generated from the same array as the grid. Static
IR drop is held to 3% at 1.25 times each mode's peak power, so the block's
own share of a chip budget must be agreed with the top-level owner.

4. Clocks and resets
====================

``clk`` (888.9 ps), ``hclk`` (2.0 ns) and ``scan_clk`` (5.0 ns) are
asynchronous to each other. Inside the block every clock passes a clock mux
for scan, so the block's clock latency includes one mux and, in shift, a
delay line. The hand-off timing model gives the latencies.

``rst_n`` may be asserted at any time, is synchronized inside, and must stay
low for at least 4 ``clk`` cycles. ``hresetn`` must be released
synchronously to ``hclk`` and stay low for at least 2 ``hclk`` cycles. After
``rst_n`` the block clears its flow table, and ``s_axis_tready`` rises about
260 cycles after the release. The first frame after a core reset is dropped
up to and including its TLAST if the reset cut it.

5. Bring-up
===========

After both resets ``CONTROL.MASK_ENABLE`` is set and the block masks. No
register needs writing. The counters can be read at any time the core is
out of reset, and ``COMMAND`` bit 0 clears them.

6. Test
=======

Scan uses 16 chains in four shift groups, with the groups' shift clocks 400
ps apart. The tester timing is given in the specification, section 4.4:
inputs half a shift period after the shift edge, outputs strobed at the end
of the period, and ``scan_en`` and ``test_mode`` changed only in a cycle with
no ``scan_clk`` pulse and ``clk`` low. The macros are idle whenever
``test_mode`` is high.

Memory BIST runs when ``mbist_en`` is high and ``test_mode`` low. The tester
waits for ``mbist_done`` (about 2,600 ``clk`` cycles) and then reads
``mbist_fail``, which holds until ``mbist_en`` falls. BIST overwrites the
packet buffer, so ``rst_n`` must be applied before traffic.

7. Hand-off views
=================

The block is handed over as GDS, an abstract (LEF), a timing model
(Liberty for the slow and fast corners, each written in a session of its
own), the final netlist, SPEF and the sign-off SDC of each mode, with hold
and IR reports for every mode. This revision of the repository holds the
placed design only; the views follow from the routed layout.
