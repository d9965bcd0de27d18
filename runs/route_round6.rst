.. ===========================================================================
.. route_round6.rst : sixth run from synthesis to GDS and its sign-off
.. ===========================================================================

==========================
Routing, round 6
==========================

Round 6 took the RTL and flow scripts of commit ``a29736b`` from synthesis
to GDS, with ``make route FLOW_BUILD=build/flow6`` beside round 5's
results. Against round 5 it carries three changes.

.. table:: Changes for round 6

   =========================  ===================================================  ==============================
   Change                     Reason                                               Figure before (round 5)
   =========================  ===================================================  ==============================
   Counter carry register     synthesis chained round 5's wide AND with the        -10.3 ps at SS
   (RTL)                      upper half's increment, 17 OR gates from the event
   Leaves within 30 um,       one leaf spanned 50 um; a level-4 buffer beside a    86.8 ps clock slew at TT;
   tree buffers clear of      packet-buffer macro drove 21 leaves over a routed    group 3 spans 99.4 ps at SS
   macros                     net of 171 um
   AHB shift chain 32 ps      the AHB flops shifted 4.7 ps ahead of group 0's      -5.6 ps shift hold at FF
   short (from 40)            mean, and a hop out of them failed hold
   =========================  ===================================================  ==============================

Placement, trees and global route
=================================

Synthesis gave 60,182 cells, and detailed placement met setup (WNS
0.00 ps). The tree stage put every memory branch within 7 ps of its target,
but the new tree settings made group 3's tree more uneven than round 5's:

.. code-block:: text

   FLOW: latency clk group 3 slow        2053 flops mean  374.9 ps spread   65.4 ps
   FLOW: 3 buffers give the AHB mux's shift input 72.2 ps at SS, 39.8 ps at FF
   FLOW: 1228 hold buffers, 89.5 um2 of 8327.3 um2 cell area (1.08%)
   wns max -2.43   tns max -2.43   worst slack min 5.91   (end of tree stage)

Global routing had no overflow (M3 the fullest at 34.5%), but setup fell
far behind round 5, and the worst paths start at group 3's late flops in
the length queue (clock arrival 449 ps at SS against a group mean of
375 ps):

.. code-block:: text

   wns max -70.74   tns max -374.39   worst slack min 4.93   (end of global route, round 5: -18.01)
   u_egress_stage.proc_last$_SDFFE_PP0P_/D                  -133.90 (VIOLATED)  from u_packet_buffer.u_length_queue.read_select[152]
   u_egress_stage.g_out_entry[2].value[92]$_DFFE_PP_/D      -102.89 (VIOLATED)

Two tree stages on round 6's stitched database separated the settings.
With the tree builder's defaults (round 5's settings) group 3 spanned
43.7 ps at SS and the stage ended at -0.65 ps setup and +8.52 ps hold;
with the 30 um leaf limit alone it spanned 64.7 ps. The leaf limit is the
cause, and the flow goes back to the builder's defaults after this round.
The placement of the tree's buffers clear of macros made no difference at
this stage, and is dropped with it, untested on a routed layout.

Detailed routing and ECO
========================

Detailed routing ended with no router violation (21,332, 3,061, and then
down to 0 over its passes), some ten minutes slower than round 5. The ECO
stage swapped 100 cells to SLVT for setup and slowed 31 for hold:

.. code-block:: text

   before   wns max -35.60   tns max -142.86   worst slack min -2.47
   after    wns max -22.92   tns max  -64.40   worst slack min  3.15

Sign-off of round 6
===================

``signoff run signoff/pan_mask.toml -j 6 --out build/signoff/full6`` ran on
the final layout of round 6, after its folder took the place of
``build/flow``. The results against round 5 are given in the following
table.

.. table:: Sign-off of rounds 5 and 6

   ==========================  ==========================================  ==========================================
   Item                        Round 5                                     Round 6
   ==========================  ==========================================  ==========================================
   Setup, SS                   -10.3 ps, frames-out counter (func,         -22.9 ps func and mbist (6 endpoints,
                               capture, mbist)                             mask-queue tail into mask bank 2 write
                                                                           data); capture met
   Hold, shift                 -1.6 ps TT, -5.6 ps FF                      -0.5 ps FF (one AHB hop), TT met
   Clock slew (60 ps)          86.8 ps at TT, one pin                      70.6 ps at TT, one pin (an egress flop)
   Port skew (44.4 ps)         met                                         53.7 ps at SS on one egress register
   rtl                         (read a later RTL)                          pass
   Slew, hold in func, IR,     pass                                        pass
   DRC, LVS, equiv, gatesim
   ==========================  ==========================================  ==========================================

Of the project's layout checks, two were run on round 6:

.. code-block:: text

   FAIL  check-stagger            group 3 spans 109.0 ps at SS, 92.9 TT, 84.6 FF; group 1 90.0 ps at SS,
                                  80.6 TT (at most 80); AHB +4.2 ps (SS) from group 0's mean
   FAIL  check-floorplan-routed   51.9% of the L (bound 52 to 54%), hold buffers 1.63%, SLVT 15.8%

The scan simulation, the four-state netlist run, IR in the test modes and
the final chain check were not run on round 6. The mutant check passed
(27 of 30, 19 of 20 in control).

The counter register closed its path, and the AHB chain at 32 ps short
closed shift hold at TT and left 0.5 ps at FF. The uneven group-3 tree of
this round cost more than that: setup into mask bank 2, whose branch
carries three delay buffers to meet a group mean that the tree's late
corner pulls up, and a port register and a clock pin out of line. The
clock slew miss moved to another flop rather than going away, so the 30 um
leaf limit did not cure it either.

Round 7, tree and global route
==============================

The two tree stages above that separated the settings used round 6's
stitched database. The one with the tree builder's defaults, which is the
tree stage of the flow after this round, was taken through global routing
in a folder of its own (``build/cts_exp/r7``):

.. code-block:: text

   FLOW: latency clk group 3 slow        2053 flops mean  391.8 ps spread   43.7 ps
   FLOW: 4 buffers give the AHB mux's shift input 89.3 ps at SS, 49.2 ps at FF
   FLOW: 981 hold buffers, 71.5 um2 of 8483.9 um2 cell area (0.84%)
   wns max -0.65    worst slack min 8.52   (end of tree stage)
   wns max  0.00    tns max 0.00    worst slack min 6.38   (end of global route, no overflow, M3 at 34.4%)

This is the first global route of the project that meets setup and hold in
the flow's view at both corners. Its detailed routing was started at the
close of this record and had not finished, so nothing after global route
is known for it, and it has had no sign-off.
