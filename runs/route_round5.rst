.. ===========================================================================
.. route_round5.rst : fifth run from synthesis to GDS and its sign-off
.. ===========================================================================

==========================
Routing, round 5
==========================

Round 5 took the frozen outline from synthesis to GDS again with the
changes that the sign-off of round 4 called for. The layout stages ran
from ``make route`` on the files of commit ``2cfba02`` and the flow scripts
of commit ``a29736b``, except for three settings that this round's results
led to and that ``a29736b`` already holds: the counter of ``2384438`` (a
wide AND), an AHB allowance of 40 ps, and the tree builder without the
30 um leaf diameter and without obstruction awareness. ``make signoff``
then ran the full sign-off and the project's layout checks.

Changes
=======

The changes and the report behind each are given in the following table.

.. table:: Changes for round 5

   =========================  ===================================================  ==============================
   Change                     Reason                                               Figure before (round 4)
   =========================  ===================================================  ==============================
   Counter carry from the     the frames-out counter's 32-bit carry chain from     -38.1 ps at SS
   two low bits and a wide    ``frame_returned`` missed setup
   AND (RTL)
   Memory gates beside their  the flow-state gates stood 93 um from their          174 ps from gate clock pin to
   memories' clock pins       memories' clock pins, driving the wire from an       memory clock pin (flow state)
                              ICGx1
   A branch of its own from   gates on the nearest group-3 leaf clocked mask bank  memories 110 ps after their
   the group mux for each     0 and packet-buffer bank 0 after their flops;        group's flops (tree stage),
   cluster of memory gates,   setup from their read data and hold at their inputs  -46.8 ps setup, -18.8 ps hold
   delay buffers to 15 ps     failed                                               at FF, 3,849 tree hold buffers
   ahead of the group mean
   AHB shift chain stops      routing added 42 ps more to the AHB branch than to   AHB flops 49 ps after group 0
   40 ps short                group 0's tree                                       routed, -30.1 ps shift hold
   Hold margin 10 ps at       the misses at the memories' inputs came from their   hold buffers 8.11%, utilisation
   global route (from 20)     clocks                                               54.0%
   Slew repair after the      one scan-enable net's incremental route read 427 ps  11 pins over 320 ps
   last incremental route     at the end of global route and under 272 ps routed
                              afresh
   =========================  ===================================================  ==============================

Placement, trees and global route
=================================

Synthesis gave 60,591 cells, and detailed placement met setup (WNS
0.00 ps). The tree stage moved each memory gate beside its memory's clock
pin and gave each cluster of gates a branch from its group mux:

.. code-block:: text

   FLOW: memory branch 0 of group 0, 1 delay buffers, memories at 380.8 ps against 388.8 ps at SS, 215.1 ps at FF
   FLOW: memory branch 1 of group 3, 0 delay buffers, memories at 389.6 ps against 365.7 ps at SS, 228.9 ps at FF
   FLOW: memory branch 2 of group 3, 2 delay buffers, memories at 358.3 ps against 365.7 ps at SS, 208.8 ps at FF
   FLOW: memory branch 3 of group 3, 1 delay buffers, memories at 363.1 ps against 365.7 ps at SS, 210.3 ps at FF
   FLOW: 3 buffers give the AHB mux's shift input 74.2 ps at SS, 40.8 ps at FF
   FLOW: 678 hold buffers, 49.4 um2 of 8600.3 um2 cell area (0.57%)
   wns max -13.07   tns max -42.21   worst slack min 8.92   (end of tree stage)

Branch 1 reaches bank 0 over 155 um in three stages and cannot be earlier
than 24 ps behind its target, which is 9 ps after group 3's mean. Round 4
clocked the same memories 110 ps after the mean. The tree stage's hold
buffers fell from 3,849 to 678. Global routing had no overflow (M3 the
fullest at 35.3%), and the stage ended far ahead of round 4:

.. code-block:: text

   wns max -18.01   tns max -55.79   worst slack min -14.26   (end of global route, round 4: -60.71, -6347.65, -34.63)

No pin was over the slew limit after the last incremental route.

Detailed routing and ECO
========================

Detailed routing ended with no router violation after 47 minutes on 6
threads (3,259, 2,105, 84, 5, 5 and 0 violations over six passes). The
ECO stage swapped 16 cells to SLVT for setup, the drivers of two nets over
the slew limit, and slowed 17 cells for hold:

.. code-block:: text

   before   wns max -11.34   tns max -25.83   worst slack min -3.07
   after    wns max -10.27   tns max -10.27   worst slack min 5.04

Sign-off of round 5
===================

``signoff run signoff/pan_mask.toml -j 8 --out build/signoff/full`` on the
final layout passed 24 checks, the mutant check among them. The results
against round 4 are given in the following table.

.. table:: Sign-off of rounds 4 and 5

   ==========================  ==========================================  ==========================================
   Item                        Round 4                                     Round 5
   ==========================  ==========================================  ==========================================
   Setup, SS                   -46.8 ps func and mbist (126 endpoints),    -10.3 ps func, capture and mbist, one
                               -38.1 ps capture (1 endpoint)               endpoint (frames-out counter bit 31)
   Hold, func and mbist        -18.8 ps FF (15 endpoints)                  met at every corner
   Hold, shift                 -30.1 ps SS, -24.2 TT, -20.3 FF             SS met, -1.6 ps TT, -5.6 ps FF (5
                                                                           endpoints, AHB flop into a group-0 flop)
   Clock slew (60 ps)          81.3 ps at TT, two pins                     86.8 ps at TT, one pin
   Slew (320 ps)               11 pins, 393.5 ps                           met
   IR at the workload          2.01%, 69.1 mW                              1.82%, 68.6 mW
   Mutants                     25 of 30                                    27 of 30, 19 of 20 in control (pass)
   rtl                         pass                                        112 counter bits differ (the RTL had
                                                                           moved on to round 6's counter while
                                                                           the run read it)
   ==========================  ==========================================  ==========================================

The project's checks on the same layout (``make layout-checks``) gave:

.. code-block:: text

   PASS  scan-sim
   PASS  gate-xcheck
   PASS  check-ir                 capture 2.54% VDD, 2.06% VSS; shift 0.49/0.39%; mbist 2.35/2.19%
   FAIL  check-stagger            group 3 spans 99.4 ps at SS, 93.1 TT, 90.7 FF (at most 80);
                                  TT stagger 389.6, 406.8, 377.2 ps; AHB -4.7 ps from group 0's mean
   PASS  check-floorplan-routed   52.6% of the L, hold buffers 1.12%, SLVT 14.3%
   PASS  check-chains-final

Diagnosis
=========

The memory branches removed the cause of round 4's setup and FF hold
misses, its clock slew miss and its hold-buffer and utilisation misses.
What is left has three causes.

The counter's wide AND of this round did not shorten the path. Synthesis
chained it with the upper half's increment, so the event still passes 17 OR
gates to bit 31 (-10.3 ps). Round 6 registers the AND of bits 15 to 2.

The AHB chain, 40 ps short, put the AHB flops 4.7 ps ahead of group 0's
mean on the routed layout. That passes the hops into them and fails a hop
out of them by 5.6 ps at FF. Round 6 makes the chain 32 ps short.

Group 3's tree ran late in one corner of the south arm. The level-4 net
``clknet_4_11`` drives 21 leaves from a buffer that the tree builder
legalized beside a packet-buffer macro, 35 um from its leaves, and its
routed net is 171 um long, so its leaves came 100 ps after group 3's
earliest. At the tree stage group 3 spanned 35 ps. One leaf of the same
tree spans 50 um, from a sink-clustering outlier, which gives the clock
slew miss on ``u_packet_buffer.u_length_queue.g_entry[63].value[1]``. Round
6 keeps leaves within 30 um and has the tree builder place its buffers
clear of macros.
