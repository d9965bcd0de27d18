.. ===========================================================================
.. route_round4.rst : fourth run from synthesis to GDS and its sign-off
.. ===========================================================================

==========================
Routing, round 4
==========================

Round 4 took the frozen outline from synthesis to GDS again with the
changes that the sign-off of round 3 called for, and ran ``make signoff``
from committed files: the layout stages, the full ``signoff run`` and the
project's layout checks.

Changes
=======

The changes and the report behind each are given in the following table.

.. table:: Changes for round 4

   =========================  ===================================================  ==============================
   Change                     Reason                                               Figure before (round 3)
   =========================  ===================================================  ==============================
   Counters and queue         the ``rtl`` check paired the bits of unpacked        153 registers paired with
   entries as generate-loop   arrays differently from the flow's synthesis         other bits
   registers
   M5 straps every 2.7 um     probes with one layer's resistance cut showed the    capture VSS 3.21%, func VSS
                              M1 and M2 rails taking most of the drop; on the      2.4147%
                              round-3 layout the capture drop fell to 2.25%
   AHB shift delay chain      the AHB tree is 118 ps shallower than group 0's at   AHB flops 414 ps after
                              SS; buffers ahead of the mux's shift input, added    group 0 in shift (SS)
                              until their delay is within 10 ps of that
   Slew margin 15% at         seven pins over 320 ps at SS after routing           355 ps worst
   global route
   Hold margin 20 ps at       routing took up to 14 ps of a 10 ps margin at the    -3.9 ps at FF
   global route               memories' address pins
   Hold ECO by threshold      the resizer stops on the routed database             -1.7 ps in the flow's view
   voltage                    (RSZ-0074); a failing hold path gets one cell a
                              round swapped to its next slower flavour
   =========================  ===================================================  ==============================

Tried and taken out
===================

A leaf trim in the tree stage gave each leaf more than 25 ps earlier than
its group's latest leaf a buffer ahead of its loads. On the tree of the
round-3 placement it took group 3's spread at SS from 55 to 26 ps. On the
round-4 placement, whose tree came out with 39 ps, it made things worse:

.. code-block:: text

   untrimmed                          group 3 slow spread 39.3 ps
   BUFx4, latest leaf taken again     group 3 slow spread 82.4 ps, mean +51 ps
   copy of the leaf driver            group 3 slow spread 44.9 ps

A buffer adds more delay (about 35 ps at SS) than the 25 ps threshold, so a
trimmed leaf overshoots the latest one, and taking the latest again each
round chased the overshoot through the whole group. The trees are left as
the tree builder makes them.

The global-route stage removes the tree stage's hold buffers on paths that
global-route wires make setup-critical. In round 4 ``remove_buffers``
crashed there after global routing:

.. code-block:: text

   FLOW: 1315 hold buffers removed from setup-critical paths
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*)

The list now comes from a session of its own (``flow/hold_select.tcl``) on
the same global-route wires, and the buffers come out before the stage
routes.

Placement, trees and global route
=================================

Synthesis gave 60,283 cells, and detailed placement met setup (WNS
0.00 ps). The tree stage built the group trees with these mean latencies
and spreads at SS, and sized the AHB chain:

.. code-block:: text

   FLOW: latency clk group 0 slow        1988 flops mean  401.4 ps spread   26.4 ps
   FLOW: latency clk group 1 slow        2051 flops mean  365.0 ps spread   20.7 ps
   FLOW: latency clk group 2 slow        2051 flops mean  359.6 ps spread   21.5 ps
   FLOW: latency clk group 3 slow        2051 flops mean  388.9 ps spread   39.3 ps
   FLOW: group 0 tree 180.0 ps, AHB tree 62.2 ps, shift delay wanted 117.8 ps at SS
   FLOW: 6 buffers give the AHB mux's shift input 125.1 ps at SS, 69.1 ps at FF
   FLOW: 3849 hold buffers, 280.8 um2 of 8763.3 um2 cell area (3.20%)
   wns max -1.93   tns max -1.93   worst slack min 8.31   (end of tree stage)

Global routing had no overflow (21.5% of M2 to M7 used, M3 the fullest at
34.9%), and 1,315 tree-stage hold buffers came off setup-critical paths.
The stage ended worse than round 3:

.. code-block:: text

   wns max -60.71   tns max -6347.65   worst slack min -34.63   (end of global route)

The worst hold endpoints are the write-data pins of mask bank 0 and packet
buffer bank 0 at FF (down to -29 ps). Their clock gates sit beside the
macros and take their clock from the nearest leaf of group 3's tree, which
is 72 um away, so each of these macros is clocked about 140 ps after the
flops that feed it (leaf 64 ps, wire and gate 61 ps at FF), against a hold
time of 50 ps on the macro pins. Hold repair and setup repair then pull on
the same paths. Scan-enable nets came out of the last repair with 427 ps of
slew at SS.

Detailed routing and ECO
========================

Detailed routing ended with no router violation after 47 minutes on 6
threads (23,549, 3,791, 2,760, 109 and 0 violations over five passes). The
ECO stage (``flow/eco.tcl``) reads the extraction of the routed wires and
changes threshold voltage only, so no wire moves. Its first try stopped in
the hold rounds on a path cell without a database instance, and it was run
again after that fix. In the flow's view at both corners:

.. code-block:: text

   before   wns max -46.77   tns max -3136.20   worst slack min -27.99
   FLOW: round 1 swapped 437 cells to SLVT
   FLOW: round 2 swapped 0 cells to SLVT
   FLOW: 1 slew drivers swapped to SLVT
   FLOW: hold round 1, 39 endpoints under 5 ps, 39 cells slowed
   ...
   FLOW: hold round 6, 20 endpoints under 5 ps, 8 cells slowed
   after    wns max -46.77   tns max -2405.32   worst slack min -17.07

Sign-off of round 4
===================

``make signoff`` ran ``signoff run signoff/pan_mask.toml -j 8 --out
build/signoff/full`` on the final layout of round 4, and the project's
layout checks beside it. Twenty-two checks passed, among them rtl's
register pairing, ir, drc, lvs, routing, equiv, gatesim, crossings, power,
sdc and constrained. The results against round 3 are given in the
following table.

.. table:: Sign-off of rounds 3 and 4

   ==========================  =================================  ==========================================
   Item                        Round 3                            Round 4
   ==========================  =================================  ==========================================
   Setup, SS                   +0.04 ps                           -46.8 ps func and mbist (126 endpoints),
                                                                  -38.1 ps capture (1 endpoint)
   Hold, func and mbist        -3.9 ps FF, -0.03 ps TT            -18.8 ps FF (15 endpoints), TT met
   Hold, shift                 -414 ps SS                         -30.1 ps SS, -24.2 TT, -20.3 FF
   Port skew                   72 ps func, 400 ps shift           met in every mode and corner
   Clock slew (60 ps)          met                                81.3 ps at TT, two pins
   Slew (320 ps)               7 pins, 355 ps                     11 pins, 393.5 ps (scan enable)
   IR at the workload          VSS 2.4147%                        2.01%, 69.1 mW
   rtl                         153 registers paired with other    pass
                               bits
   Mutants                     25 of 30                           25 of 30
   ==========================  =================================  ==========================================

The project's checks on the same layout (``make layout-checks``) gave:

.. code-block:: text

   PASS  scan-sim                 flush and patterns through all 16 chains, 0 mismatches
   PASS  gate-xcheck
   PASS  check-ir                 capture 2.78% VDD, 2.14% VSS; shift 0.53/0.41%; mbist 2.42/1.85%
   PASS  check-stagger            TT stagger 395.2, 417.2, 428.3 ps; group 3 spans 59.8 ps at SS;
                                  AHB +48.6 ps (SS) from group 0's mean, group 0 with AHB 60.5 ps
   FAIL  check-floorplan-routed   54.0% of the L (bound 54%), hold buffers 8.11% (under 8%),
                                  SLVT 12.2%
   PASS  check-chains-final

Diagnosis
=========

Round 4 closed what it was built for: the AHB flops shift with group 0
(scan simulation passes, hold in shift went from -414 to -30 ps), the
capture and functional IR drop passes, the ``rtl`` check pairs every
register, and port skew passes. Timing on the memories got worse.

The setup and FF hold misses share one cause. The clock gates of mask bank
0 and packet-buffer bank 0 sit beside their macros, and the tree stage
hangs each on the nearest leaf of its group's tree, which for these gates
is 72 um away. These macros are clocked about 140 ps after the flops that
feed them. Their write-data pins then need that much hold on top of the
macro's 50 ps, and the hold buffers (with the wider 20 ps margin) use the
setup slack that the read side needs. The same rehang put two gates on a
level-4 net that clocks one flop directly, which gives the clock slew miss.
The wider hold margin also took the hold buffers past 8% of cell area and
utilisation past 54%.

The shift hold misses come from the AHB chain: sized at placement to 7 ps
over group 0's tree, it clocks the AHB flops 49 ps after group 0's mean on
the routed layout at SS.

What follows: give the memory clock gates a buffer of their own from the
group's tree, sized like a leaf, instead of a long wire on a leaf; size the
AHB chain against the routed estimate or one buffer short; take the hold
margin back to 10 ps with the memory clocks fixed; drive scan enable
through a tree with a fanout limit on the packet buffer's hold registers.
None of these fit in this session's time, and each needs a full run from
the tree stage.

The sign-off record (``runs/signoff.csv``) was renewed for the figures that
round 4 moved (cell area, excepted endpoints, setup and hold slack) with
``signoff run signoff/pan_mask.toml --only placement,exceptions,slack,record
--record`` on the same layout.
