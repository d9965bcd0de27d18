.. ===========================================================================
.. place_round2.rst : scan enable tree, scan-aware outline, setup repair
.. ===========================================================================

==============================
Placement, round 2
==============================

Round 2 ran the RTL of that hour (61,287 cells, 8,168 flops) with the three
fixes of round 1. The outline came out at 236.52 um (notch corner 118.26 um)
from 7,470 um2 of cells, 595 um2 of scan swap and 12,079 um2 of macros.
``repair_design`` met the fanout limit on 382 nets with 2,130 buffers, and
``scan_en`` left the list of failing paths (+24.7 ps at its worst ``SE``
pin in a trial on the round 1 placement). ``repair_timing`` then worked on the
RTL's paths:

.. code-block:: text

   [INFO RSZ-0040] Inserted 127 buffers.
   [INFO RSZ-0051] Resized 2815 instances: 439 up, 0 up match, 0 down, 2376 VT
   [INFO RSZ-0049] Cloned 23 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   wns max -132.56
   tns max -7229.24

The paths that are left are the RTL's. The worst are given in the
following table (flow constraints, placement parasitics, slow corner, 5%
derates, 27 ps of uncertainty).

.. table:: Worst paths after placement

   =======  ======  ====================================  ======================================
   Slack    Stages  Startpoint                            Endpoint
   =======  ======  ====================================  ======================================
   -132.6   31      u_match_select.ms_match_first[6]      u_mask_window.mw_delta_high[8]
   -128.8   31      u_match_select.ms_match_last[0]       u_mask_window.mw_delta_low[8]
   -128.0   30      u_mask_store.queue_tail[0]            u_mask_store.released[7]
   -121.1   31      u_mask_store.ck_head[0]               u_mask_store.released[4]
   -104.7   n/a     u_classifier.cl_partial_odd[15]       u_tracker_ring.running_odd[3]
   -103.2   n/a     u_classifier.cl_partial_odd[15]       u_tracker_ring.compare_group[15]
   -96.5    n/a     u_classifier.cl_partial_even[15]      u_tracker_ring.running_even[1]
   =======  ======  ====================================  ======================================

Grouped by register, the failing endpoints are ``mask_window.mw_delta_*``
(18, to -132.6 ps), ``mask_store.released`` (8, -128.0), ``tracker_ring``
``running_*`` and ``compare_group`` (9, -104.7), ``tracker_ring.inbeat`` (8,
-61.9), ``egress_stage`` ``proc_last`` and ``in_frame`` (-52.7), the slots
``tracker_ring.g_slot`` (30, -51.4), ``mask_store.frame_released`` (-42.4) and
``ingress_port`` ``in_count``, ``credit_ok``, ``write_addr`` (-41.4). Paths of
30 stages cannot meet 888.9 ps in ASAP7 at the slow corner, so the mask-delta
sum, the release counter of the mask store and the tracker's running sums need
their logic split or pipelined in the RTL. Note also that ``rst_n`` reaches
``m_axis_tvalid`` through logic only (bounded by the reset's 888.9 ps,
182 ps of slack).

.. table:: Round 1 against round 2

   ====================================  ====================  ====================
   Figure                                Round 1               Round 2
   ====================================  ====================  ====================
   cells at synthesis                    63,286                61,287
   die side                              232.74 um             236.52 um
   WNS / TNS after global placement      -694.6 / -1,334 ns    -238.6 / -77.7 ns
   WNS / TNS before setup repair         -687.6 / -1,361 ns    -242.4 / -82.1 ns
   WNS / TNS placed                      -687.6 / -1,361 ns    -132.6 / -7.2 ns
   failing endpoints                     (all SE pins first)   485
   utilisation of the L                  53.2% (failed)        51.1%
   LVT / RVT / SLVT cells                n/a                   27.9 / 60.4 / 11.8%
   global route usage / overflow         12.3% / 0             13.1% / 0
   wire length at global route           575,441 um            626,757 um
   run time, synthesis to placement      11 min 46 s           15 min 50 s
   ====================================  ====================  ====================

The placed WNS misses the target of -45 ps by 88 ps. It was not chased with
further settings: the paths above are for the RTL's owners. Hold was not
repaired at placement (the clock tree comes later), and the scan chains are
not stitched, so shift timing through them is not judged yet.
