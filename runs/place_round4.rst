.. ===========================================================================
.. place_round4.rst : placement at 36 tracker slots, final flow checks
.. ===========================================================================

==============================
Placement, round 4
==============================

Round 4 ran the RTL with ``TRACKER_SLOTS`` at 36 and a reworked egress
stage and mask window (59,862 cells, 8,205 flops). Its flow adds a supply
check after every stage that creates cells, a check that no macro reaches
into the notch or overlaps another, and a ``FLOW_DIE_SIDE`` setting for the
frozen outline. The outline came out at 235.44 um (notch corner 117.72 um)
from 7,354 um2 of cells, 598 um2 of scan swap and 12,079 um2 of macros.

.. code-block:: text

   wns max -143.37                                   (after global placement)
   wns max -145.99   tns max -47027.50               (legal, before setup repair)
   [INFO RSZ-0094] Found 1009 endpoints with setup violations.
   [INFO RSZ-0051] Resized 295 instances: 42 up, 0 up match, 0 down, 253 VT
   worst slack max 0.42                              (placed, flow constraints)

The placed database was timed in each sign-off mode with that mode's own
constraints (ideal clocks, placement parasitics, slow corner, 5% derates,
27 ps and 8 ps of uncertainty). The results are given in the following table.

.. table:: Placed timing by mode

   ========  =============  ============  ==================  ========================================
   Mode      Setup WNS      Hold WNS      check_setup         Worst setup endpoint
   ========  =============  ============  ==================  ========================================
   flow      +0.42 ps       +40.5 ps      clean               s_axis_tkeep[2] to ingress in_count
   func      +0.42 ps       +24.4 ps      clean               s_axis_tkeep[2] to ingress in_count
   capture   +0.42 ps       +24.4 ps      clean               as func
   mbist     +0.42 ps       +24.4 ps      clean               as func
   shift     +125.2 ps      +40.5 ps      clean               rst_n to m_axis_tvalid (reset bound)
   ========  =============  ============  ==================  ========================================

The early sign-off run on this database (``signoff run signoff/pan_mask.toml
--early build/flow/9_detail_place.odb``) first failed sdc only, because no
``[[timing.port]]`` entry gave a budget to ``hresetn`` and ``mbist_*``, or to
any port in shift. With those entries in the configuration it passed lock,
placement (taps), constrained, exceptions and sdc (44 of 44), and ended
SIGNOFF PARTIAL, its best verdict, in 2 min 24 s. The exceptions check still
notes the shift-mode hold cut into D pins as in need of a proof. The shift
constraints stop unless every scan flop's SE is held at 1 in that mode, which
is the premise of that proof.

.. table:: Round 3 against round 4

   ====================================  ====================  ====================
   Figure                                Round 3               Round 4
   ====================================  ====================  ====================
   cells at synthesis                    60,911                59,862
   die side                              236.52 um             235.44 um
   WNS / TNS after global placement      -180.0 / -26.8 ns     -143.4 / -43.5 ns
   WNS / TNS placed, flow constraints    +1.6 / 0              +0.42 / 0
   utilisation of the L                  50.3%                 50.5%
   LVT / RVT / SLVT cells                24.6 / 66.5 / 8.9%    24.5 / 66.8 / 8.7%
   global route usage / overflow         12.9% / 0             13.0% / 0
   wire length at global route           617,163 um            611,054 um
   run time, synthesis to placement      11 min 43 s           12 min 49 s
   ====================================  ====================  ====================

The picture ``runs/place_round4.png`` shows the placement: the three buffer
pairs across the south arm with each mask macro at the top of its channel,
the flow-state pair on the north edge of the west arm, the logic hub west and
south-west of the notch corner, and the pins on the notch, south and west
edges. ``check_floorplan.py`` passed all nine checks, and failed, as it must,
on a copy with ``s_axis_tdata[0]`` moved to the west edge.

The paths with least slack start at ports: ``s_axis_tkeep`` (355 ps budget)
into the byte count ``in_count`` (+0.42 ps), and ``m_axis_tready`` (445 ps
budget) and the mask read data into the egress output entry (+1.3 ps), beside
``scan_en`` in the flow constraints (+1.6 ps). The margin rests on ideal
clocks and estimated wires, so the clock tree and extraction will move it
both ways. Not checked here: the clock tree, extracted parasitics, the fast
corner, IR drop on the bump sources, and the scan chains, which are not
stitched.
