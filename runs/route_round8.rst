.. ===========================================================================
.. route_round8.rst : routing round 8, release 1.1
.. ===========================================================================

==========================
Routing, round 8
==========================

Round 8 is one new placement and routing round on the frozen RTL and
outline, for release 1.1, with the flow of commit ``b380539``. It was built
to GDS by ``make signoff`` on a clean clone of that commit, and its full
sign-off ran in the working checkout on the clone's layout
(``signoff run signoff/pan_mask.toml -j 10 --record --out
build/signoff/record8``). Each change was judged at the tree stage or at
global route before detailed routing started.

1. Causes and fixes
===================

Shift hold. In release 1.0 the 11 chain hops from group 0's core tree into
the AHB tree kept 5.4 ps at FF, because the AHB tree arrives after the core
tree and both flops of each hop are RVT. The stitching stage now opens each
group-0 chain with a segment of 16 AHB flops fed from ``scan_in``, so the
only hops between the two trees run out of the AHB tree, and it fails if a
hop runs the other way. With no hop left into the AHB tree, a later AHB
clock only widens hold, so the AHB shift delay line got one buffer more.

.. code-block:: text

   FLOW: 0 chain hops from a core tree into the AHB tree
   FLOW: 5 buffers give the AHB mux's shift input 115.1 ps at SS, 64.9 ps at FF

Functional hold. The mask register files ask 50 ps of hold, and the cells
of their write-data select also carry setup paths. The global-route stage
now gives a memory data pin under 15 ps of hold a delay cell on the
launching side of its worst path, at the first pin whose setup slack is
over 50 ps, so the memory pins stay bare and only paths from that flop are
slowed. At global route 24 pins qualified, all on the flow-state and packet
buffer memories, and none on a mask register file.

.. code-block:: text

   FLOW: u_flow_state.gen_macro[1].u_sram.u_ram/wd_in[52] hold 10.9 ps, delay cell at _067273_/A1
   FLOW: 24 delay cells on the launching side of memory data pins

Group skew. In release 1.0 a group-3 level-4 buffer at (166, 31) um drove
24 leaf buffers 25 to 40 um away. The tree stage now splits such a branch
(more than 16 leaves, driver over 25 um from their centre) between two
buffers of its master, each at the centre of its half. Only that branch
qualified. Group 3's spread at the tree stage fell from 43.7 to 36.5 ps at
SS.

.. code-block:: text

   FLOW: branch clkbuf_4_10__f_u_checksum_unit.clk split, 25 leaf buffers 42.3 um from their driver, into clkbuf_split_0
   FLOW: latency clk group 3 slow        2053 flops mean  395.9 ps spread   36.5 ps

IR drop. The VDD drop at the hub was traced layer by layer in a solve of
the grid's resistor network on release 1.0's layout (``capture``, 1.25
times peak). Of the 19.5 mV at the worst pin, 4.5 mV were taken on M9 from
the bump at (166.91, 66.91) um, 6.9 mV on the 40 um of M8 west to the hub,
about 3 mV on M7 to M5, and the last 5.1 mV from M5 to the rails. That last
share came from the memory grid's 2 um halo, which met the rows' ends:
pdngen dropped 108 M2 to M5 via stacks there (PDN-0195), which left the
3.8 um strips of cells beside mask bank 1 and buffer bank 1 on one VDD stack
each. The grid now has a second VDD strap a repeat on M8 and M9, midway
between the VSS strap and the next pair (the deck allows M8 and M9 no wider
than 2 um), and a 1.8 um memory halo, which removes every PDN-0195 warning.
On release 1.0's layout with its grid rebuilt, ``capture`` fell from 2.78%
to 1.43% on VDD, and VSS stayed at 2.36%. ``make ir-placed`` on round 8's
tree-stage database read:

.. code-block:: text

   capture  VDD      62.08     77.60     9.62    1.37  PASS (at most 3%)
   capture  VSS      62.08     77.60    15.00    2.14  PASS (at most 3%)

Spare cells. The stitching stage adds 58 sets of 12 cells (inverters,
buffers, NAND2, NOR2, AOI21, OAI21, XOR2, AO22 for the 2:1 mux, a scan flop
and the tie cell) on a 29 um grid over the L, with extra sets wherever the
grid left logic more than 20 um from a set. The tree stage moved the one
spare flop that the builder had hung on a branch buffer onto the nearest
leaf of its group.

.. code-block:: text

   FLOW: 58 spare sets, 696 cells of 80.3 um2, 1.15% of the 60299 standard cells ahead of them (taps aside)
   FLOW: 1 spare flops moved to a leaf buffer

2. Global and detailed routing
==============================

Global routing ended with no overflow. In the stage's own incremental view
setup read -68.1 ps at the end (release 1.0's round: 0.00 ps). A fresh
global route of each stage database read -96.0 ps of setup and -6.5 ns of
TNS for round 8 against -145.6 ps and -27.1 ns for round 7, so the stage
went on to detailed routing.

Detailed routing ended with no router violation, and the threshold ECO
then read -24.5 ps of setup and -1.9 ps of hold on the routed wires. It
swapped 29 group-3 clock buffers on slow ramps and 704 cells to SLVT (295 in
round 7c) and slowed 311 cells for hold, and stopped with 7 hold endpoints
under its 10 ps target that had no cell left to slow.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   FLOW: round 1 swapped 704 cells to SLVT
   worst slack max 13.50
   FLOW: hold round 5, 7 endpoints under 10.0 ps, 0 cells slowed
   FLOW: shift hold round 2, 2 endpoints under 10.0 ps, 0 cells slowed

3. Sign-off before and after
============================

The full sign-off run failed one check, ``clocks``, on one clock pin, and
passed the other 27:

.. code-block:: text

   fail slew/func/TT: 63.666 ps (at most 60), u_packet_buffer.u_length_queue.write_select[1]$_SDFFE_PP0P_/CLK; 1 of 8272 pins over
   SIGNOFF FAIL pan_mask (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tree builder had hung that flop on leaf buffer
``clkbuf_leaf_18_u_checksum_unit.clk`` at (191.9, 73.2) um, 43 um east of
it, with three flops beside the buffer. An SLVT leaf buffer took the slew
only to 62.2 ps in a trial session, since the wire sets it. A routed ECO
stage that moved every flop more than 25 um from its leaf onto a nearer
leaf of the same tree (four flops, eight clock nets routed again) stopped
after 20 minutes on ``DRT-1231`` (``u_length_queue.g_entry[112].value[2]``
SE has no access point, a net it had not touched), so it was taken out
again. The same move belongs in the tree stage, ahead of routing.

The figures of round 8 against release 1.0 are given in the following
table. Timing comes from the full sign-off runs, IR in the test modes from
``scripts/ir_modes.py`` and skew from ``scripts/check_stagger.tcl`` on the
final layouts.

.. table:: Round 8 against release 1.0

   =============================================  ==================  ==================
   Figure                                         Release 1.0 (7c)    Round 8
   =============================================  ==================  ==================
   Setup, ``func`` and ``mbist``, SS              +11.8 ps            +3.7 ps
   Setup, ``capture``, SS                         +10.9 ps            +8.5 ps
   Mask register-file ``wdata_in`` setup, SS      +17.6 ps            +3.7 ps
   Hold, ``func``, ``capture``, ``mbist``, FF     +8.1 ps             +9.2 ps
   Hold, ``shift``, FF                            +5.4 ps             +9.2 ps
   Hold, every mode, SS                           +24.6 ps            +23.5 ps
   Largest skew within a shift group              68.0 ps (3, SS)     56.9 ps (3, FF)
   Group 0 with the AHB flops, SS                 25.4 ps             38.3 ps
   Shift stagger at TT                            378, 421, 396 ps    372, 406, 379 ps
   IR ``capture`` at 1.25 x peak, VDD / VSS       2.78% / 2.36%       1.47% / 2.39%
   IR ``mbist`` at 1.25 x peak, VDD / VSS         2.47% / 2.03%       1.63% / 2.05%
   IR ``shift`` at 1.25 x peak, VDD / VSS         0.53% / 0.44%       0.28% / 0.45%
   IR ``func`` at the workload (sign-off)         1.83%               1.84%
   Clock-pin slew at TT                           39.9 ps             63.7 ps (one pin)
   Port skew                                      33.0 ps             38.0 ps
   Power, ``func`` workload                       68.84 mW            69.04 mW
   Spare cells                                    none                696 (1.08%)
   Cells placed                                   63,696              64,366
   Cell area                                      8,560 um2           8,663 um2
   Hold buffers and delay cells                   1.34%               1.09%
   SLVT share of cells                            14.4%               15.9%
   Utilisation of the L                           52.2%               52.5%
   =============================================  ==================  ==================

Setup fell on the mask write into register file bank 2. Its launching
flops (``u_mask_store.queue_word``) hang on ``clkbuf_leaf_176_u_classifier.clk``,
which a level-4 buffer drives from 30 um away, and that leaf read 105 ps at
global route. This branch has 12 leaves, so the stage's split (more than
16) left it alone. Hold at FF is now set by chain hops and short paths
inside the mask store (``queue_tail[0]`` into ``queue_used[0]``, 9.2 ps),
whose cells are all on setup paths under 25 ps, and no longer by a
memory's data pin. The register-file data pins and the hops between the
group-0 and AHB trees left the list of the ten worst hold endpoints.

4. Layout checks and what was not run
=====================================

``make layout-checks`` on round 8 gave the following verdicts. The scan
simulation loaded, captured and unloaded all 16 chains with the spare flops
in place.

.. code-block:: text

   PASS  scan-sim
   FAIL  gate-xcheck (build/gate-xcheck.log)
   PASS  check-ir
   PASS  check-stagger
   PASS  check-floorplan-routed
   PASS  check-chains-final

The four-state run of the final netlist with SDF delays failed. It showed
``m_axis_tvalid``, ``m_axis_tlast`` and ``s_axis_tready`` unknown from
275.5 ns on, slowed to a crawl and stopped at its 20 minute time-out, where
release 1.0's netlist passed in 53 s. The sign-off's own gate-level runs of
the same netlist (``gatesim``, 24 of 24, without delays) passed.

.. code-block:: text

   XCHECK unknown m_axis_tlast at     275.5 ns
   XCHECK unknown m_axis_tkeep of a valid beat at     275.5 ns
   XCHECK unknown m_axis_tvalid at     276.3 ns

The cause, found after the round, lay in the netlist preparation and not in
the layout. Round 8's TT SDF gives the ``IOPATH A Y`` fall of one NAND2
(``_074802_``) -1.77 ps, more than its 1.21 ps wire, and
``tb/gate/gate_netlist.py`` wrote that total as an assign with a negative
rise delay. Icarus never lands such a transition, so the delayed copy of
the net stayed unknown from reset. A length-queue read select captured the
unknown at 263.2 ns, and it reached the egress outputs at 275.5 ns. The
run was not stuck in a loop: the bench waited on ``s_axis_tready``, which
stayed unknown, and simulated time advanced at 20 to 40 ns a second. The
spare cells, timing checks, clock nets and memory models were each ruled
out on the same trace. Release 1.0's SDF has no negative arc delay. The
preparation now sets a negative total to zero and counts it, and the bench
ends a beat that is not taken within 2,000 cycles (commit ``36e8133``).
``scripts/gate_xcheck.sh`` then passed on round 8's netlist in 56 s with
one delay set to zero, and still failed on the netlist with the output
valid cut.

``make spare-table`` wrote 696 spare cells in 58 sets into
``build/spares/spare_cells.tsv``. The sign-off's DRC passed on round 8's
GDS, the new M8 and M9 straps included.

``make check-views`` on round 8's views, against its sign-off, passed 38 of
38 checks, and no boundary slack of a derated model lay more than 6.5 ps
above the sign-off's (``func`` SS, AHB output setup). The hand-off hold and
IR reports, ``make layout-faults``, ``signoff run --release`` and a
``make signoff`` that runs through the hand-off targets were not run on
round 8.
