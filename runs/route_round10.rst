.. ===========================================================================
.. route_round10.rst : routing round 10, RTL fix of two port faults
.. ===========================================================================

==========================
Routing, round 10
==========================

Round 10 places and routes the RTL of commit ``4c88416``, which mends two
faults found at the ports (``doc/design_review.rst``, section 4): the mask
window's oldest beat keeps lane 10, and ``mbist_fail`` settles four cycles
before ``mbist_done`` rises. Both need the layout rebuilt, so the round
starts from synthesis on the frozen outline. The first build (10a), on the
flow of release 1.1's round 9, failed setup at SS and the shift stagger,
and showed a third fault in the tree stage. Each cause was mended in the
flow, and the second build (10b) passed the sign-off command but not the
project's stagger check. The third build (10c) puts group 1's extra delay
cell in ahead of detailed routing, and the fourth (10d) repeats its ECO
with a hold target that allows for the ECO's view; 10d is the layout that
main builds (section 6).

1. Synthesis and placement
==========================

Synthesis gave 60,820 cells against 60,182 for the RTL before the change,
with 8,234 flops against 8,214. The RTL adds 18 flops (10 for lane 10 of
the oldest window beat and 8 for the BIST result order). Most of the
difference in cells is a different mapping of the same logic, since the
cell mix moved in both directions (468 fewer OA22x2 and 421 more OAI22x1,
for example). The chains hold 514 or 515 flops each, and 720 spare cells in 60
sets stand on the grid (1.18% of the cells ahead of them).

2. First build (10a)
====================

``make signoff`` on a clean clone of commit ``4c88416`` built the layout
with the flow of round 9. Its full sign-off passed every item but setup
and the record, which holds round 9's figures:

.. code-block:: text

   FAIL  slack        75 of 78 items passed, 241 s
           fail setup/func/SS: -0.033732 ns (at least 0), m_axis_tready to u_egress_stage.g_out_entry[0].value[7]$_DFFE_PP_/D; 68 of 18011 endpoints miss, by 0.7265 ns in all
   PASS  gatesim      24 of 24 items passed, 702 s

The layout checks passed but for the shift stagger:

.. code-block:: text

   stagger  typical  group 0 to 1    353.5 ps  FAIL (360 to 440 ps)
   stagger  typical  group 1 to 2    414.5 ps  PASS (360 to 440 ps)
   stagger  typical  group 2 to 3    406.8 ps  PASS (360 to 440 ps)

Setup. The global-route stage's setup repair left -24 ps, and the stage
ended at -137 ps. Its last slew and fanout repair, which runs after the
delay cells of the hold step, had hung 24 loads of the egress ready
fan-out, spread over 30 um, on one ``BUFx2_ASAP7_75t_L``:

.. code-block:: text

   24   45.7  293.6  130.1 1163.3 ^ fanout15227/Y (BUFx2_ASAP7_75t_L)

Nothing timed setup after it, and the threshold ECO, which only swaps
flavours, ended at -57.5 ps in its own view. The stage now repairs setup
once more after that last repair, without removing buffers, so that the
delay cells stay.

Group 3's tree. Group 3's spread at the tree stage read 46.5 ps at SS
against 36.5 ps in round 9. Its latest flops hung on 18 leaf buffers of
``clkbuf_4_10__f_u_checksum_unit.clk`` at (167, 47) um, 35.5 um from the
leaves' centre in the south-east of the south arm, some 44 ps after the
earliest leaves. The split rule skips a branch whose net has any load
other than a leaf buffer, and the builder had put one of its dummy loads
(``clkload5``) on that net. Dummy loads are now left out when the leaves
are counted, and stay beside the driver that keeps their net. On the same
stitched database the split took the spread to 30.4 ps at SS:

.. code-block:: text

   FLOW: branch clkbuf_4_10__f_u_checksum_unit.clk split, 18 leaf buffers 35.5 um from their driver, into clkbuf_split_1
   FLOW: latency clk group 3 slow        2058 flops mean  393.5 ps spread   30.4 ps

Routed, build 10a's group 3 still read 55.8 ps at SS and 39.7 ps at FF,
inside the release's 64 ps.

Stagger. Group 0's tree is the deepest, so the step from group 0 to
group 1 is the shortest of the three: 378, 372, 364 and 353.5 ps at TT in
release 1.0 and rounds 8, 9 and 10a. A new stage after the ECO puts one
delay cell of the delay line's own kind (``HB4xp67_ASAP7_75t_R``) ahead of
group 1's mux shift input and routes it, which moves group 1 alone in shift.
Candidates were tried on build 10a's ECO database, with the cell placed and
globally routed and the check run on it:

.. table:: Delay ahead of group 1's shift input, build 10a, TT

   ======================  ==============  ==============
   Cells                   Group 0 to 1    Group 1 to 2
   ======================  ==============  ==============
   none                    353.5 ps        414.5 ps
   two BUFx2               362.6 ps        405.4 ps
   one HB2xp67             365.7 ps        402.4 ps
   one HB3xp67             376.6 ps        391.4 ps
   one HB4xp67             388.5 ps        379.5 ps
   ======================  ==============  ==============

The HB4 cell centres the two steps, and it would have kept both inside
the window in each earlier round.

3. Second build (10b)
=====================

The second build took synthesis to stitching from the first, whose stage
databases the hashes of its inputs matched, and ran the tree stage and
everything after it on commit ``56e0bad`` (the split with dummy loads left
out, and the setup repair at the end of the global-route stage).

.. code-block:: text

   FLOW: branch clkbuf_4_10__f_u_checksum_unit.clk split, 18 leaf buffers 35.5 um from their driver, into clkbuf_split_1
   FLOW: latency clk group 3 slow        2058 flops mean  390.8 ps spread   30.6 ps

The global-route stage now ended at -17.5 ps of setup and 1.5 ns of TNS
(-137 ps and 18.9 ns in build 10a). Detailed routing ended with no router
violation. The threshold ECO read -11.0 ps of setup on the routed wires,
swapped 5 group-3 clock buffers on slow ramps, 263 cells and one
capturing flop (``credit_ok``) to SLVT, and slowed 247 cells for hold over
six rounds. It ended at +16.1 ps of setup and +7.3 ps of hold in its own
view.

.. code-block:: text

   FLOW: round 1 swapped 263 cells to SLVT
   FLOW: capturing flop u_ingress_port.credit_ok$_SDFF_PP0_ to SLVT
   FLOW: hold round 1, 244 endpoints under 10.0 ps, 181 cells slowed, 0 put back
   FLOW: shift hold round 1, 0 endpoints under 10.0 ps, 0 cells slowed, 0 put back

The stage with the HB4 cell (commit ``0e97c6b``) then ran on this ECO
database. Its placement and incremental global route passed, but the
detailed route that followed stopped nine minutes in on a pin that the
change had not touched, as seen before on routed ECOs with this router:

.. code-block:: text

   [ERROR DRT-1231] Pin u_packet_buffer.u_length_queue.g_entry\[44\].value\[2\]$_DFFE_PP_/SE does not have access point

The stage was withdrawn (commit ``b2c2f73``), so the ECO's database is the
final one, as in round 9, and the stagger from group 0 to group 1 stays
open. The cell belongs ahead of detailed routing, where the main route
takes it, which needs a new run from the global-route stage.

4. Sign-off and layout checks (10b)
===================================

The clone's full sign-off of round 10b failed only on the record, which
still held round 9's figures (excepted endpoints 12,840 against 12,823, and
wire length 608,046 um against 589,710 um). The record run on the same
layout in the working checkout then gave:

.. code-block:: text

   SIGNOFF PASS pan_mask: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +16.1 ps in ``func``, ``capture`` and ``mbist``. Hold at
FF is +9.7 ps in ``func`` and ``mbist``, +10.1 ps in ``capture`` and
+11.0 ps in ``shift``, so release 1.1's 10 ps is missed by 0.3 ps in two
modes. The layout checks gave:

.. code-block:: text

   PASS  scan-sim
   PASS  gate-xcheck
   PASS  check-ir
   FAIL  check-stagger (build/check-stagger.log)
   PASS  check-floorplan-routed
   PASS  check-chains-final

   stagger  typical  group 0 to 1    356.2 ps  FAIL (360 to 440 ps)
   stagger  typical  group 1 to 2    419.7 ps  PASS (360 to 440 ps)
   stagger  typical  group 2 to 3    405.7 ps  PASS (360 to 440 ps)

The scan simulation loaded, captured and unloaded all 16 chains, and the
four-state run of the final netlist found no unknown control output with
the new BIST result flops, whose trail register has no reset. Group 3's
skew is 53.2 ps at SS and 42.5 ps at FF, inside release 1.1's 64 ps.

The figures of round 10b against round 10a and round 9 are given in the
following table. Timing, power and the ``func`` IR drop come from the full
sign-off runs, the test modes' IR from ``scripts/ir_modes.py``, skew and
stagger from ``scripts/check_stagger.tcl`` and the shares from
``scripts/check_floorplan.py``, each on the final layouts.

.. table:: Round 10b against round 10a and round 9

   =============================================  ==================  ==================  ==================
   Figure                                         Round 9             Round 10a           Round 10b
   =============================================  ==================  ==================  ==================
   Setup, every mode, SS                          +15.0 ps            -33.7 ps            +16.1 ps
   Hold, ``func``, ``mbist``, FF                  +10.2 ps            +6.6 ps             +9.7 ps
   Hold, ``shift``, FF                            +10.5 ps            +11.1 ps            +11.0 ps
   Largest skew within a shift group              69.0 ps (3, FF)     55.8 ps (3, SS)     53.2 ps (3, SS)
   Shift stagger at TT                            364, 433, 372 ps    354, 415, 407 ps    356, 420, 406 ps
   IR ``capture`` at 1.25 x peak, VDD / VSS       1.49% / 2.41%       1.48% / 2.16%       1.53% / 2.16%
   IR ``func`` at the workload (sign-off)         1.85%               1.52%               1.51%
   Clock-pin slew at TT                           46.0 ps             44.8 ps             23.8 ps
   Port skew                                      28.6 ps             26.9 ps             29.4 ps
   Power, ``func`` workload                       69.28 mW            69.00 mW            69.01 mW
   Cells synthesized                              60,171              60,809              60,809
   Cells placed                                   65,942              66,063              66,122
   Cell area                                      8,787 um2           8,830 um2           8,842 um2
   Hold buffers and delay cells                   2.35%               1.81%               1.86%
   SLVT share of cells                            15.5%               17.3%               17.5%
   Utilisation of the L                           52.8%               52.9%               52.9%
   =============================================  ==================  ==================  ==================

Build 10a's hand-off targets were not run, since its layout had failed
setup.

5. Hand-off (10b)
=================

``make views``, ``make check-views``, ``make handoff-reports`` and
``make spare-table`` passed on round 10b. ``make check-views`` passed 38 of
38 checks; no derated model reads more than 7.8 ps of slack over the
sign-off's (``func`` SS, egress output setup), and each model agrees with
the block at the clock pin within 7.8 ps. The hold reports' worst slacks
equal the sign-off's (+9.73 ps in ``func`` and ``mbist``, +10.15 ps in
``capture`` and +11.04 ps in ``shift`` at FF). In ``shift``, no scan hop
runs between groups; four run from the AHB tree into group 0 (worst
+15.7 ps at FF) and none the other way. ``make spare-table`` wrote 720
spare cells in 60 sets.

.. code-block:: text

   shift FF: 8216 scan hops, 0 between groups, worst hop 11.04 ps; AHB tree into group 0: 4 hops, worst 15.69 ps; group 0 into AHB tree: 0 hops, worst None

``make layout-faults`` then ran on the clone's build of round 10b, and
each check rejected its bad input:

.. code-block:: text

   PASS  scan-sim-fault
   PASS  gate-xcheck-fault
   PASS  check-ir-fault
   PASS  check-stagger-fault
   PASS  check-floorplan-routed-fault
   PASS  check-views-fault
   PASS  handoff-reports-fault
   PASS  spare-table-fault

Not run on round 10: flat timing inside a top level, and timing models for
``capture`` and ``mbist``, as for the earlier rounds.

6. Third and fourth builds (10c, 10d)
=====================================

The third build (10c) ran on commit ``3cdb433`` from round 10b's
global-route database, whose stage hashes it matched. A new stage between
global and detailed routing (``flow/shift_delay.tcl``) locks every placed
cell, places one ``HB4xp67_ASAP7_75t_R`` ahead of group 1's mux shift
input and routes it globally; detailed routing then takes it with
everything else, and ended with no router violation, as in 10b. The
stage's placement moved no other cell:

.. code-block:: text

   FLOW: 1 delay cell ahead of group 1's shift input
   stage.sh: build/flow/13_detail_route.odb done in 2936 s

On the routed wires the cell moved group 1 by 56 ps against group 0 at TT,
more than the 35 ps that it gave on build 10a's ECO database before
detailed routing. Both steps are inside the window:

.. code-block:: text

   stagger  typical  group 0 to 1    412.4 ps  PASS (360 to 440 ps)
   stagger  typical  group 1 to 2    368.3 ps  PASS (360 to 440 ps)
   stagger  typical  group 2 to 3    405.3 ps  PASS (360 to 440 ps)

Build 10c's full sign-off passed (SIGNOFF PASS, 28 passed), as did every
layout check and hand-off target. Its hold at FF was +9.93 ps in ``func``,
``capture`` and ``mbist``, on a direct hop of the tracker ring that the
ECO had read at +10.02 ps and so left alone:

.. code-block:: text

   u_tracker_ring.stage_value[40]$_DFF_P_ -> u_tracker_ring.tr_value[40]$_DFF_P_   9.93 ps (sign-off), 10.02 ps (ECO's view)

Round 10b's ECO had read the same kind of hop at +10.33 ps, where sign-off
read +10.10 ps; its worst path at sign-off, into a memory's write data
(+9.73 ps), read +7.26 ps in the ECO's view, and none of its cells had a
slower flavour left. The ECO's view is thus up to 0.23 ps more optimistic
than sign-off's on these hops, and the ECO's hold rounds now aim at 11 ps
(commit ``e58d3bc``). The fourth build (10d) reran the ECO and everything
after it on 10c's routed database:

.. code-block:: text

   FLOW: hold round 1, 282 endpoints under 11.0 ps, 205 cells slowed, 0 put back
   FLOW: hold round 6, 6 endpoints under 11.0 ps, 1 cells slowed, 0 put back
   FLOW: shift hold round 1, 0 endpoints under 11.0 ps, 0 cells slowed, 0 put back

The ECO swaps flavours only, so the wires, the clock trees and the
stagger are those of 10c.

7. Sign-off, layout checks and hand-off (10d)
=============================================

``make signoff`` on a clean clone of commit ``e58d3bc``, whose stage
hashes matched build 10c's stages up to detailed routing, ran the ECO,
fill, the full sign-off, the layout checks and the hand-off targets, and
passed all of them. The clone's full sign-off gave SIGNOFF PASS (28
passed; the lock is not applicable in a clone). The record run on the same
layout in the working checkout then gave:

.. code-block:: text

   SIGNOFF PASS pan_mask: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +12.0 ps in ``func``, ``capture`` and ``mbist``, on the
mask window's ``mw_delta_high`` (as in 10c). Hold at FF is +11.0 ps in
``func`` and ``mbist``, +11.1 ps in ``capture`` and +12.1 ps in ``shift``.
The layout checks gave:

.. code-block:: text

   PASS  scan-sim
   PASS  gate-xcheck
   PASS  check-ir
   PASS  check-stagger
   PASS  check-floorplan-routed
   PASS  check-chains-final

``make views``, ``make check-views``, ``make handoff-reports`` and
``make spare-table`` passed. ``make check-views`` passed 38 of 38 checks;
no derated model reads more than 7.8 ps of slack over the sign-off's
(``func`` SS, egress output setup), and each model agrees with the block
at the clock pin within 7.8 ps. The hold reports' worst slacks equal the
sign-off's. In ``shift``, no scan hop runs between groups; four run from
the AHB tree into group 0 and none the other way:

.. code-block:: text

   shift FF: 8216 scan hops, 0 between groups, worst hop 12.10 ps; AHB tree into group 0: 4 hops, worst 15.64 ps; group 0 into AHB tree: 0 hops, worst None

The figures of rounds 10b, 10c and 10d are given in the following table.
Timing, power and the ``func`` IR drop come from the full sign-off runs,
the test modes' IR from ``scripts/ir_modes.py``, skew and stagger from
``scripts/check_stagger.tcl`` and the shares from
``scripts/check_floorplan.py``, each on the final layouts.

.. table:: Rounds 10b, 10c and 10d

   =============================================  ==================  ==================  ==================
   Figure                                         Round 10b           Round 10c           Round 10d
   =============================================  ==================  ==================  ==================
   Setup, every mode, SS                          +16.1 ps            +12.0 ps            +12.0 ps
   Hold, ``func``, ``mbist``, FF                  +9.7 ps             +9.9 ps             +11.0 ps
   Hold, ``capture``, FF                          +10.1 ps            +9.9 ps             +11.1 ps
   Hold, ``shift``, FF                            +11.0 ps            +11.6 ps            +12.1 ps
   Shift stagger at TT                            356, 420, 406 ps    412, 368, 405 ps    412, 368, 405 ps
   Largest skew within a shift group              53.2 ps (3, SS)     54.2 ps (3, SS)     54.2 ps (3, SS)
   IR ``capture`` at 1.25 x peak, VDD / VSS       1.53% / 2.16%       1.53% / 2.16%       1.53% / 2.16%
   IR ``func`` at the workload (sign-off)         1.51%               1.51%               1.51%
   Clock-pin slew at TT                           23.8 ps             23.7 ps             23.7 ps
   Port skew                                      29.4 ps             30.6 ps             30.6 ps
   Power, ``func`` workload                       69.01 mW            69.01 mW            69.00 mW
   Cells placed                                   66,122              66,123              66,123
   Hold buffers and delay cells                   1.86%               1.86%               1.86%
   SLVT share of cells                            17.5%               17.4%               17.4%
   =============================================  ==================  ==================  ==================

Setup fell from +16.1 to +12.0 ps between 10b and 10c with the new
detailed route; the ECO's setup rounds aim at 10 ps of sign-off's slack,
and both builds meet it.

The picture of round 10d's routed layout is ``runs/route_round10d.png``
(``make route-picture``); ``runs/route_round10.png`` is round 10b's.

With the pending list emptied, ``signoff run signoff/pan_mask.toml
--release`` in the working checkout compared the lock and the renewed
record and gave:

.. code-block:: text

   SIGNOFF PASS pan_mask: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make layout-faults`` then ran on the clone's build of round 10d, and
each check rejected its bad input:

.. code-block:: text

   PASS  scan-sim-fault
   PASS  gate-xcheck-fault
   PASS  check-ir-fault
   PASS  check-stagger-fault
   PASS  check-floorplan-routed-fault
   PASS  check-views-fault
   PASS  handoff-reports-fault
   PASS  spare-table-fault

Not run on round 10: flat timing inside a top level, and timing models for
``capture`` and ``mbist``, as for the earlier rounds.
