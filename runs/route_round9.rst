.. ===========================================================================
.. route_round9.rst : routing round 9, release 1.1
.. ===========================================================================

==========================
Routing, round 9
==========================

Round 9 is the second placement and routing round for release 1.1, on the
frozen RTL and outline, with the flow of commit ``5887729``. It keeps every
change of round 8 (``runs/route_round8.rst``) and mends the three items
that round 8 left open: one clock pin over the slew limit, setup at SS and
hold at FF. Synthesis, placement and stitching are those of round 8, and
the stage databases up to ``10_stitch.odb`` came out byte for byte the
same.
It was built to GDS by ``make signoff`` on a clean clone of commit
``36e8133`` (the flow of ``5887729`` and a fix of the gate-level netlist
preparation), which also ran its full sign-off, the layout checks and the
hand-off targets. The record run (``signoff run signoff/pan_mask.toml -j 8
--record --out build/signoff/record9``) ran in the working checkout on a
copy of the clone's layout.

1. Causes and fixes
===================

Clock-pin slew. The tree builder had hung a length-queue flop on a leaf
buffer 43.7 um away, and its clock pin read 63.7 ps at TT against the
60 ps limit. A routed ECO that moved it stopped on a pin without an access
point (``DRT-1231``), so the move now comes in the tree stage, ahead of
timing repair and routing. A flop more than 25 um from its leaf buffer, on
a group's tree, moves to the nearest leaf buffer of its group when one is
at least 10 um nearer. Only that flop qualified, and the tree's latencies
at this stage matched round 8's to 0.1 ps.

.. code-block:: text

   FLOW: flop u_packet_buffer.u_length_queue.write_select\[1\]$_SDFFE_PP0P_ from leaf clkbuf_leaf_18_u_checksum_unit.clk (44.6 um) to leaf clkbuf_leaf_26_u_checksum_unit.clk (3.3 um) of group 3
   FLOW: 1 far flops moved to a nearer leaf buffer

Setup. The worst setup path of round 8, the mask write into register file
bank 2 at +3.7 ps, and the next, into the mask window at +8.5 ps, each
began at a flop that the threshold ECO had slowed from LVT to RVT for hold:
``u_mask_store.queue_word[3][1]`` and ``u_match_select.ms_match_first[2]``.
The ECO allows such a swap only where the cell has 25 ps of setup to spare,
but it read that slack before the round's swaps, and the swap of the
register-file write's launching flop alone cost that path over 21 ps. The ECO session's own
timing of the write path matched the sign-off's to 0.01 ps, so the fault
lay in the ECO and not in its view. The hold rounds now update timing once
their swaps are made, and put back any swapped cell whose output then reads
under the setup threshold (20 ps), which is not chosen again. Run alone on
round 8's routed database, the ECO put both flops back and ended with
+13.5 ps of setup (was +3.7 ps).

.. code-block:: text

   FLOW: u_mask_store.queue_word\[3\]\[1\]$_DFFE_PP_ back to SDFHx1_ASAP7_75t_L, setup 3.7 ps after the round
   FLOW: u_match_select.ms_match_first\[2\]$_DFF_P_ back to SDFHx4_ASAP7_75t_L, setup 8.5 ps after the round

A wider split of wire-bound tree branches was tried as well, on round 8's
placement: every branch of 8 leaf buffers or more whose driver stood over
25 um from their centre, seven in all, the group-1 branch that launches the
mask writes among them. It widened group 3's spread at the tree stage from
36.5 to 46.0 ps at SS, so the split keeps to branches of more than 16 leaf
buffers, as in round 8.

Hold. Both of round 8's endpoints under 10 ps at FF were chain hops into a
scan input (``u_mask_store.queue_tail[0]`` into ``queue_used[0]``, 9.2 ps),
whose launching flops also start setup paths under 25 ps, so the ECO had no
cell left to slow. The global-route stage now puts a delay cell at each
scan input whose hold in its session is under 15 ps, 5 ps above its hold
margin as for the memory data pins. Only the hop passes through the cell.

.. code-block:: text

   FLOW: 137 delay cells on the launching side of memory data pins
   FLOW: 1161 delay cells at scan inputs under 15 ps of hold

2. Global and detailed routing
==============================

Global routing ended with no overflow. At the end of the stage, setup read
-57.1 ps and 1.5 ns of TNS in the stage's incremental view, against
-68.1 ps and 20.1 ns in round 8, and hold -0.4 ps, which the ECO repairs on
the routed wires.

Detailed routing ended with no router violation. The threshold ECO then
read -19.5 ps of setup and -4.1 ps of hold on the routed wires, against
-24.5 and -1.9 ps in round 8. It swapped 41 group-3 clock buffers on slow
ramps and 343 cells to SLVT (704 in round 8), and slowed 51 cells for hold,
against 312 in round 8, since the delay cells at the scan
inputs had taken most of the hold endpoints away (43 under 10 ps in the
first round, against 234). The setup guard put no cell back in this round.
Its own timing ended at -11.2 ps of setup, on the ingress handshake from
``s_axis_tvalid`` into ``credit_ok``, where the session's port budget reads
26 ps more pessimistic than the sign-off's (+15.0 ps there), and +6.3 ps of
hold.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   FLOW: 41 clock buffers on slow ramps swapped to SLVT
   FLOW: round 1 swapped 343 cells to SLVT
   FLOW: hold round 1, 43 endpoints under 10.0 ps, 41 cells slowed, 0 put back
   FLOW: shift hold round 2, 0 endpoints under 10.0 ps, 0 cells slowed, 0 put back

3. Sign-off before and after
============================

The full sign-off of the clean clone failed one item only: the pending
row of round 8's clock-pin slew, which nothing failed under any more.
With that row taken out, the record run in the working checkout gave:

.. code-block:: text

   SIGNOFF PASS pan_mask: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clone, brought to that commit, then ran ``signoff run
signoff/pan_mask.toml --release``, which compared the renewed record and
also gave SIGNOFF PASS (28 passed; the lock is not applicable in the
clone). Release 1.1 is still not declared, since one of its targets is
missed (below).

The worst clock-pin slew at TT is now 46.0 ps. Setup at SS is +15.0 ps in
``func``, ``capture`` and ``mbist`` (the ingress handshake), and the worst
path between flops +16.7 ps. The mask write into register file bank 2
keeps +20.3 ps of ``wdata_in`` setup at SS (+3.7 ps in round 8, +17.6 ps in
release 1.0). Hold at FF is +10.2 ps in ``func``, ``capture`` and
``mbist`` and +10.5 ps in ``shift``.

The figures of round 9 against round 8 and release 1.0 are given in the
following table. Timing, power and the ``func`` IR drop come from the full
sign-off runs, the test modes' IR from ``scripts/ir_modes.py``, skew from
``scripts/check_stagger.tcl`` and the shares from
``scripts/check_floorplan.py``, each on the final layouts.

.. table:: Round 9 against round 8 and release 1.0

   =============================================  ==================  ==================  ==================
   Figure                                         Release 1.0 (7c)    Round 8             Round 9
   =============================================  ==================  ==================  ==================
   Setup, every mode, SS                          +10.9 ps            +3.7 ps             +15.0 ps
   Mask register-file ``wdata_in`` setup, SS      +17.6 ps            +3.7 ps             +20.3 ps
   Hold, ``func``, ``capture``, ``mbist``, FF     +8.1 ps             +9.2 ps             +10.2 ps
   Hold, ``shift``, FF                            +5.4 ps             +9.2 ps             +10.5 ps
   Largest skew within a shift group              68.0 ps (3, SS)     56.9 ps (3, FF)     69.0 ps (3, FF)
   Group 0 with the AHB flops, SS                 25.4 ps             38.3 ps             37.2 ps
   Shift stagger at TT                            378, 421, 396 ps    372, 406, 379 ps    364, 433, 372 ps
   IR ``capture`` at 1.25 x peak, VDD / VSS       2.78% / 2.36%       1.47% / 2.39%       1.49% / 2.41%
   IR ``mbist`` at 1.25 x peak, VDD / VSS         2.47% / 2.03%       1.63% / 2.05%       1.63% / 2.06%
   IR ``shift`` at 1.25 x peak, VDD / VSS         0.53% / 0.44%       0.28% / 0.45%       0.29% / 0.45%
   IR ``func`` at the workload (sign-off)         1.83%               1.84%               1.85%
   Clock-pin slew at TT                           39.9 ps             63.7 ps (one pin)   46.0 ps
   Port skew                                      33.0 ps             38.0 ps             28.6 ps
   Power, ``func`` workload                       68.84 mW            69.04 mW            69.28 mW
   Spare cells                                    none                696 (1.08%)         696 (1.06%)
   Cells placed                                   63,696              64,366              65,942
   Cell area                                      8,560 um2           8,663 um2           8,787 um2
   Hold buffers and delay cells                   1.34%               1.09%               2.35%
   SLVT share of cells                            14.4%               15.9%               15.5%
   Utilisation of the L                           52.2%               52.5%               52.8%
   =============================================  ==================  ==================  ==================

Group skew rose from 56.9 to 69.0 ps at FF, over the release's 64 ps,
though the tree stage built the same tree as in round 8 to within 0.1 ps.
A session of ``scripts/check_stagger.tcl`` that lists the latest leaves
found all eleven leaves below ``clkbuf_4_13__f_u_checksum_unit.clk`` 92 to
93 ps after that buffer's output at FF, against 78 ps in round 8, and the
buffer itself 13 ps later. That branch drives 11 leaf buffers whose centre
lies 37 um from it, the kind that the wider split rule took in the trial
above, and its routed wires came out slower than in round 8. The branch,
not the moved flop, sets the group's latest arrival (leaf 26, which took
the moved flop, is one of the eleven and within 0.3 ps of the others).

4. Layout checks and what was not run
=====================================

``make signoff`` on the clean clone ran the layout checks and the hand-off
targets on round 9 with the following verdicts.

.. code-block:: text

   PASS  scan-sim
   PASS  gate-xcheck
   PASS  check-ir
   PASS  check-stagger
   PASS  check-floorplan-routed
   PASS  check-chains-final
   PASS  views
   PASS  check-views
   FAIL  handoff-reports (build/handoff-reports.log)
   PASS  spare-table

The four-state run passed in 56 s with no negative delay in round 9's SDF.
The scan simulation loaded, captured and unloaded all 16 chains through
the new delay cells at the scan inputs. ``make check-views`` passed 38 of
38 checks; no derated model reads more than 7.1 ps of slack over the
sign-off's (``func`` SS, ingress and egress output setup), and each model
agrees with the block at the clock pin within 7.1 ps.

The hand-off reports failed on their own parser. Since commit ``8809a4e``
the floorplan check words its line "hold buffers and delay cells", and
``scripts/reports.py`` still looked for "buffers named hold<N>", so it
found no hold-buffer figure and marked ``func`` and ``shift`` as failing
for want of it. Every figure in the reports met its limit. The parser was
mended (commit ``7bc29c0``) and ``make handoff-reports`` run again in the
clone, where every mode passed. Each hold session's worst slack equals the
sign-off's (+10.25 ps in ``func`` and +10.48 ps in ``shift`` at FF). Of
the chain hops between the AHB tree and group 0's tree, four run from the
AHB tree into group 0, the worst at +11.2 ps at FF, and none the other
way.

``make spare-table`` wrote 696 spare cells in 58 sets. ``make ir-placed``
on round 9's tree-stage database read 1.37% on VDD and 2.14% on VSS in
``capture``, as on round 8's.

Each target of ``make layout-faults`` ran on the clone's build of round 9,
one at a time rather than through that target, since the hand-off reports
were being run again beside them. Each check rejected its bad input:

.. code-block:: text

   PASS  scan-sim-fault
   PASS  gate-xcheck-fault
   PASS  check-ir-fault
   PASS  check-stagger-fault
   PASS  check-floorplan-routed-fault
   PASS  check-views-fault
   PASS  handoff-reports-fault
   PASS  spare-table-fault

Not run on round 9: flat timing inside a top level, and timing models for
``capture`` and ``mbist``, as for the earlier rounds.
