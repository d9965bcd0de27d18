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
specification. These notes describe the layout that the repository
builds, routing round 10d (``runs/route_round10.rst``), which is release
1.1 (``doc/release_notes.rst``, section 5). Release 1.0, round 7c, is
replaced, and its notes are those of the tree of commit ``27714f7``.

2. Outline
==========

The outline is frozen. It is an L: a 233.82 um square bounding box, origin
at its south-west corner, with the north-east quarter removed. The notch
corner lies at (116.91, 116.91) um, so the L covers 41,004 um2 and the box
54,672 um2. The die's six vertices, counter-clockwise from the origin, are
(0, 0), (233.82, 0), (233.82, 116.91), (116.91, 116.91), (116.91, 233.82)
and (0, 233.82) um. The block contains no cell, row or obstruction in the
notch, so the MAC and PCS may use all of it.

3. Pins
=======

Every signal pin lies on the block's edge and reaches 0.192 um into it.
The pin positions by interface, read from the hand-off LEF, are given in
the following table. Coordinates are pin centres in um.

.. table:: Pin positions

   ==============================  ============  =====  ==================================
   Pins                            Edge          Layer  Span
   ==============================  ============  =====  ==================================
   ``s_axis_tdata[77:0]``          notch, west   M4     x = 116.91, y = 118.11 to 155.07
   ``s_axis_tdata[127:78]``        notch, south  M5     y = 116.91, x = 118.11 to 141.63
   ``s_axis_tkeep``, ``tuser``,    notch, south  M5     y = 116.91, x = 142.11 to 155.07
   ``tlast``, ``tvalid``,
   ``tready``
   ``m_axis_tdata``                south         M5     y = 0, x = 42.03 to 163.95
   ``m_axis_tkeep``, ``tuser``,    south         M5     y = 0, x = 164.91 to 190.83
   ``tlast``, ``tvalid``,
   ``tready``
   ``scan_in``, ``scan_out``       west          M4     x = 0, y = 55.72 to 85.48
   ``scan_clk``, ``scan_en``,      west          M4     x = 0, y = 86.44 to 91.24
   ``test_mode``, ``mbist_*``
   ``clk``, ``rst_n``              west          M4     x = 0, y = 98.20 and 99.16
   ``hclk``, ``hresetn``           west          M4     x = 0, y = 104.20 and 105.16
   ``s_ahb_*``                     west          M4     x = 0, y = 106.12 to 187.72
   ==============================  ============  =====  ==================================

Every ingress pin lies within 40 um of the notch corner. Each bus stands in
bit order, and the exact positions are in the LEF.

4. Routing over the block
=========================

The block routes signals on M1 to M7, and its supply grid uses M1, M2 and
M5 to M9. The top level must not route anything over the L on M1 to M7,
and nothing but the supply on M8 and M9. The LEF says the same: M1 to M7
are obstructed over the whole L, and M8 and M9 over the L less the supply
pins. The supply pins are the block's M8 and M9 straps, 27 of VDD and 13 of
VSS on each layer. Of the VDD straps, 14 lie under the bump pads described
in section 7, and 13 run midway between a VSS strap and the next pair,
where they carry VDD to cells far from a VDD bump.

5. Views
========

The hand-off views are written by ``make views`` into ``build/views`` from
the signed-off routed database, and ``make check-views`` reads them back.
``make signoff`` runs both. No view is kept in the repository. The views
are listed in the following table.

.. table:: Hand-off views

   ================================  =========================================  ============================
   View                              File                                       Corners and modes
   ================================  =========================================  ============================
   Layout                            ``pan_mask.gds``                           as signed off
   Abstract                          ``pan_mask.lef``                           as signed off
   Netlist                           ``pan_mask.v``                             as signed off
   Netlist with fill, decap, taps    ``pan_mask_phys.v``                        as signed off
   Parasitics                        ``spef/pan_mask_SS.spef``, ``_TT``,        one extraction for all three
                                     ``_FF``
   Timing model, max                 ``liberty/pan_mask_MODE_CORNER.lib``       ``func`` at SS, TT and FF,
                                                                                ``shift`` at SS and FF
   Timing model, min                 ``liberty/pan_mask_MODE_CORNER_min.lib``   the same
   Constraints                       ``sdc/pan_mask_MODE.sdc``                  ``func``, ``shift``,
                                                                                ``capture``, ``mbist``
   ================================  =========================================  ============================

Each timing model was written in a session with one corner loaded, from the
mode's constraints without ``set_driving_cell``. Each model has a twin for
min analysis, since the tool writes only the latest clock-to-output arrival
and a hold check at the top needs the earliest. The top reads the pair with
``read_liberty -max`` and ``read_liberty -min``.

The models carry the block's on-chip variation, so the top must not derate
the block's arcs again. ``write_timing_model`` sets derates aside, so
``flow/views_derate.py`` puts the sign-off's into each model after it is
written: 5% late and early on cells and wires, and 10% on the arcs through
a memory, whose views are typical only. Release 1.0's models held no
variation and read up to 63 ps more setup slack at SS than the block's
sign-off (ingress input: 75.8 ps against 12.7 ps). ``make check-views``
compares every boundary slack of each model with a derated session of the
block and allows no model more than 8 ps of slack over it, the largest
error that the models' scalar checks and load tables gave against the
block's own paths.

The platform's extraction rules hold one process corner, so one SPEF serves
SS, TT and FF, and each corner's name links to it. The flattened
constraints of each mode were written by ``write_sdc`` in an SS session.

6. Boundary timing
==================

The models' clock insertion delays on the rising edge, from the clock pin
to the earliest and latest register, are given in the following table. The
top's tree must allow for them, and its balance should be judged on the
final views.

.. table:: Clock insertion delay in the models, rising edge

   ============  ============  ===========  ===========
   Model         Clock         Earliest     Latest
   ============  ============  ===========  ===========
   ``func`` SS   ``clk``       283 ps       376 ps
   ``func`` SS   ``hclk``      88 ps        99 ps
   ``func`` TT   ``clk``       214 ps       288 ps
   ``func`` TT   ``hclk``      65 ps        73 ps
   ``func`` FF   ``clk``       173 ps       237 ps
   ``func`` FF   ``hclk``      52 ps        58 ps
   ``shift`` SS  ``scan_clk``  342 ps       2,174 ps
   ``shift`` FF  ``scan_clk``  188 ps       1,093 ps
   ============  ============  ===========  ===========

The block was signed off with the port budgets of the interface
specification: 355 ps of input and output delay on ingress, 445 ps on
egress and 1.0 ns on AHB, each counted from the mean arrival of its clock
at the block's port registers, with a ``BUFx4_ASAP7_75t_R`` driver and a
4 fF load. ``make check-views`` times each model on a one-instance top with
the same budgets and compares the boundary slack with the block's own
timing at the clock pin (within 8 ps, largest difference 7.8 ps) and with
the sign-off's. In ``shift``, the model's arcs are against ``scan_clk`` and
carry the 400 ps stagger of each group's delay line.

7. Power and IR drop
====================

The block takes VDD and VSS from one bump array at 50 um pitch, with VDD and
VSS alternating in a checkerboard. Bump centres lie at 16.91 + 50 i um in x
and y (i = 0 to 4), and a bump stands wherever its 16 um pad lies wholly
inside the L, which gives 8 VDD and 8 VSS bumps. The bump at (16.91, 16.91)
is VDD. The M9 straps of a rail run under its bump columns and the M8
straps under its bump rows, 4 um from the bump centre. The top must
provide every one of these bumps and connect its pad to the straps under
it. ``signoff/bumps.toml`` lists the source points that the IR analysis
used, and ``scripts/bumps.py`` writes them.

The IR limit is 3% a rail at 1.25 times each mode's peak power. The block's
own drop, from ideal bumps to its cells, is given in the following table
for each mode. The drop from the supply to the bumps adds to it, so the top
level's share of the 3% is what is left: 0.84 points in ``capture``.

.. table:: Static IR drop of the block at 1.25 times peak power

   ===========  ==========  ==========  ==========  ==============
   Mode         Power       VDD         VSS         Left for the top
   ===========  ==========  ==========  ==========  ==============
   ``func``     86.3 mW     1.89%       1.89%       1.11%
   ``capture``  82.6 mW     1.53%       2.16%       0.84%
   ``mbist``    70.7 mW     1.37%       1.94%       1.06%
   ``shift``    16.3 mW     0.29%       0.41%       2.59%
   ===========  ==========  ==========  ==========  ==============

The ``func`` figure is the sign-off's drop at the workload's power (69.0 mW,
1.51%) scaled by 1.25, since static drop is linear in the currents. The
test modes are the project's own IR script at 1.25 times their peak. Power
of the memories is the specification's figure (2.8 mW for each 256x128 and
1.2 mW for each 128x64 macro at full access), so every power and IR figure
that includes them is an estimate. ``make handoff-reports`` writes the
reports with the worst region of each rail.

8. Spare cells
==============

The block holds 60 sets of spare cells for a later change in metal only,
720 cells in all, about 1% of the cells. Each set has two inverters, two
buffers, a NAND2, a NOR2, an AOI21, an OAI21, an XOR2, an AO22 to serve as
a 2:1 mux, a scan flop and the tie cell that holds their inputs low. The
cells are LVT, since a metal-only change cannot swap a threshold later.
The sets stand on a grid of 29 um over the L, with extra sets where the grid
left logic further away, so that every cell of the logic has a set within
20 um.

Every spare cell's name begins with ``spare_``. The spare flops are clocked
from the nearest leaf buffer of their shift group's tree, with their data,
scan input and scan enable tied low, so they take no part in the chains,
the scan patterns or the scan simulation. ``make spare-table`` writes the
table of every spare cell (name, cell, location in um, shift group) from
the final database into ``build/spares/spare_cells.tsv``, and fails on a
database whose spares are missing, unplaced, or have an input or clock
that is not tied or connected.

9. Clocks and resets
====================

``clk`` (888.9 ps), ``hclk`` (2.0 ns) and ``scan_clk`` (5.0 ns) are
asynchronous to each other. Inside the block every clock passes a clock mux
for scan, so the block's clock latency includes one mux and, in shift, a
delay line.

``rst_n`` may be asserted at any time, is synchronized inside, and must stay
low for at least 4 ``clk`` cycles. ``hresetn`` must be released
synchronously to ``hclk`` and stay low for at least 2 ``hclk`` cycles. After
``rst_n`` the block clears its flow table before ``s_axis_tready`` rises
(specification, section 4.3). After every core reset, power-up included, the
block drops the beats up to and including the first TLAST, whether or not
the reset cut a frame, because it cannot tell.

10. Bring-up
============

After both resets ``CONTROL.MASK_ENABLE`` is set and the block masks. No
register needs writing. The counters can be read at any time the core is
out of reset, and ``COMMAND`` bit 0 clears them.

11. Test
========

Scan uses 16 chains in four shift groups, with the groups' shift clocks 400
ps apart. The tester timing is given in the specification, section 4.4:
inputs half a shift period after the shift edge, outputs strobed at the end
of the period, and ``scan_en`` and ``test_mode`` changed only in a cycle with
no ``scan_clk`` pulse and ``clk`` low. ``hclk`` must be held low at every
mode change. The macros are idle whenever ``test_mode`` is high.

Memory BIST runs when ``mbist_en`` is high and ``test_mode`` low. The tester
waits for ``mbist_done`` (about 2,600 ``clk`` cycles) and then reads
``mbist_fail``, which is final four cycles before ``mbist_done`` rises and
holds until ``mbist_en`` falls (specification, section 6.4). BIST overwrites the
packet buffer, so ``rst_n`` must be applied before traffic.

12. Not checked
===============

The following were not checked, and the top should plan for them:

- The memories have typical-only timing views and no layout. Every timing
  figure of a path through a memory, in the sign-off and in the models, is
  an estimate, and the GDS holds the memories as empty cells.
- The LEF carries no antenna figures, and the block has not been placed and
  routed at a top level.
- The min and max model pair was read only by OpenSTA.
- No timing model is written for ``capture`` or ``mbist``. The block was
  signed off in both modes, and their flattened constraints are handed
  over.
- ASAP7 has no LVS deck. The sign-off traced the GDS's metal to the cells'
  pins and extracted no device.
- Flat timing of the block inside the top was not run. Hold in flat timing
  can differ from the block's own by a few ps, against the block's hold
  margins of 12.1 ps in ``shift`` and 11.0 ps in ``func`` at FF.
