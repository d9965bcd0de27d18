.. ===========================================================================
.. place_round3.rst : placement with the reworked deep paths
.. ===========================================================================

==============================
Placement, round 3
==============================

Round 3 ran the flow of round 2 unchanged on the RTL in which the mask
window, mask store and tracker paths of round 2 had been split (60,911 cells,
8,237 flops, ``TRACKER_SLOTS`` 40). The outline stayed at 236.52 um. After
global placement the flow constraints read WNS -180.0 ps, almost all of it
on ``scan_en`` branches to the length queue and on the egress output entry.
``repair_timing`` closed it by Vt swap and sizing alone:

.. code-block:: text

   [INFO RSZ-0094] Found 719 endpoints with setup violations.
   [INFO RSZ-0051] Resized 128 instances: 20 up, 0 up match, 0 down, 108 VT
   worst slack max 1.61

The sign-off modes were then timed on the placed database in OpenROAD with
each mode's own constraints, ideal clocks and placement parasitics at the
slow corner. The results are given in the following table.

.. table:: Placed timing by mode

   ========  ================  ===============  ========================================
   Mode      Setup WNS         Hold WNS         Worst setup endpoint
   ========  ================  ===============  ========================================
   flow      +1.6 ps           +40.6 ps         scan_en to length queue SE pins
   func      +2.3 ps           +24.3 ps         m_axis_tready to egress out_entry
   capture   +2.3 ps           +24.3 ps         as func
   mbist     +2.3 ps           +24.3 ps         as func
   shift     met (5 ns)        +39.2 ps         none below 1 ns of slack
   ========  ================  ===============  ========================================

The functional limit is now the egress input: ``m_axis_tready`` arrives 445 ps
into the cycle and enables the whole output entry (about 460 flops), leaving
2 ps. The RTL owners may want to register the ready or shorten its fan-out.
``rst_n`` still reaches ``m_axis_tvalid`` through logic only. Hold is before
the clock tree and says little yet.

.. table:: Round 2 against round 3

   ====================================  ====================  ====================
   Figure                                Round 2               Round 3
   ====================================  ====================  ====================
   cells at synthesis                    61,287                60,911
   WNS / TNS after global placement      -238.6 / -77.7 ns     -180.0 / -26.8 ns
   WNS / TNS placed, flow constraints    -132.6 / -7.2 ns      +1.6 / 0
   utilisation of the L                  51.1%                 50.3%
   LVT / RVT / SLVT cells                27.9 / 60.4 / 11.8%   24.6 / 66.5 / 8.9%
   global route usage / overflow         13.1% / 0             12.9% / 0
   wire length at global route           626,757 um            617,163 um
   run time, synthesis to placement      15 min 50 s           11 min 43 s
   ====================================  ====================  ====================

Not checked here: timing with a clock tree, extracted parasitics and the
fast corner, and the scan chains, which are not stitched.
