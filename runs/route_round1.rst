.. ===========================================================================
.. route_round1.rst : first run from placement to GDS
.. ===========================================================================

==============================
Routing, round 1
==============================

Round 1 took the placed database of round 4 (59,862 cells at synthesis,
8,205 scan flops, die side 235.44 um) into the new stages: scan stitching,
clock trees with repair at the slow and fast corners, global and detailed
routing on M2 to M7, fill, the final database and the GDS. Every
stage from the tree on reads the SS and FF libraries of all three Vt
flavours as two corners and times the ports against the built tree.

Scan chains
===========

The stitch stage groups the scan flops by the clock mux that they sit
below, through clock buffers and clock gates, orders each group as a
serpentine over strips two flop spacings high and cuts the walk into four
chains. No chain begins or ends on a synchronizer's first stage. Each
``scan_out`` buffer now takes the last flop's ``QN`` in place of the tie,
and ``scan_in`` reaches the first ``SI`` through an input buffer. The order
is written to ``build/flow/10_stitch.chains`` as chain, group, position and
instance. ``SDFH`` has only ``QN``, so every flop inverts and a bit comes
out of ``scan_out`` inverted once for each flop it passes. The chain lengths
are given in the following table.

.. table:: Shift groups and chains

   =====  ======================  =====  ========================
   Group  Clock mux               Flops  Chain lengths
   =====  ======================  =====  ========================
   0      ``u_mux_group0``, AHB     689  173, 172, 172, 172
   1      ``u_mux_group1``        1,161  291, 290, 290, 290
   2      ``u_mux_group2``        1,359  340, 340, 340, 339
   3      ``u_mux_group3``        4,996  1,249 (four chains)
   =====  ======================  =====  ========================

The chains are balanced to within one flop inside each group but not across
groups, because round 1 took the groups from the RTL's clock assignment.
The specification (section 8.1) asks for compact layout regions of equal
flop count, each flop clocked from its region's mux. ``stitch.tcl`` now does
that after round 1: it cuts the die into four quarters of equal count by x
and then y, with group 0 on the AHB flops' side, and moves each flop's clock
pin to its region's mux. On the same placed database it moved 5,347 flops
and gave regions of 2,052, 2,051, 2,051 and 2,051 flops and 16 chains of 512
or 513. It also gives each tie-cell load its own tie cell (18 tie-low and 3
tie-high cells). That version has run through the stitch stage only.

The stage also puts a buffer on every input port (186) and on the 38
outputs that had no buffer of their own, since sign-off wants one at each
switching port.

Clock trees
===========

The first tree put the 14 memory clock gates on a macro tree of their own.
The gates' clock pins are now taken off during the build and hung on the
nearest leaf net of their group's register tree. That alone left the
memories about 230 ps behind the flops at the fast corner, because
``ICGx1`` drove the macro's clock pin across the macro edge:

.. code-block:: text

   44.2  296.4   71.7  324.5 ^ u_flow_state...u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        329.8  117.9  442.4 ^ u_flow_state...u_ram/clk (fakeram_256x128)
   -294.49 slack (VIOLATED)  hold at u_ram/wd_in[19], fast corner

A ``BUFx12`` halfway between each gate and its memory took the wire. The
tree builder balanced the four group trees below ``clk`` itself (seven
delay buffers), so no trim was needed. Mean clock arrival of each group's
flops after repair is given in the following table.

.. table:: Group insertion delay after repair (placement wires, M5 clock RC)

   =====  ========  ==================  ==================
   Group  Clock     Slow mean / spread  Fast mean / spread
   =====  ========  ==================  ==================
   0      ``clk``   393.9 / 20.9 ps     229.9 / 18.6 ps
   1      ``clk``   391.2 / 17.9 ps     225.2 / 11.8 ps
   2      ``clk``   399.1 / 35.9 ps     230.5 / 27.7 ps
   3      ``clk``   409.9 / 44.8 ps     236.4 / 32.6 ps
   0      ``hclk``   129.6 / 3.3 ps      72.1 / 2.2 ps
   =====  ========  ==================  ==================

The effect of the two memory clock fixes at the tree stage is given in the
following table.

.. table:: Tree stage before and after the memory clock fixes

   ===============================  ===================  ==================
   Figure                           Gates on macro tree   Leaf and BUFx12
   ===============================  ===================  ==================
   setup WNS / TNS before repair    -255.5 / -135.6 ns   -195.5 / -58.2 ns
   hold WNS before repair           -322.9 ps            -153.5 ps
   setup WNS / TNS after repair     -73.1 / -5.75 ns     -73.7 / -0.95 ns
   hold WNS after repair            -23.2 ps             +4.1 ps
   hold buffers                     4,520 (330 um2)      2,319 (169 um2)
   hold-buffer share of cell area   3.73%                1.95%
   ===============================  ===================  ==================

Global route
============

Global routing had no overflow (20.7% of the M2 to M7 resources, 694,332 um
of wire). Repair on its wires was slow (16.6 minutes for the stage, with
10% of the failing endpoints) and left setup short:

.. code-block:: text

   wns max -175.03   tns max -38879.96   worst slack min -21.61   (before repair)
   wns max -116.66   tns max -3835.49    worst slack min   4.83   (after repair)

The worst path is the ingress byte count from ``s_axis_tkeep`` (355 ps
budget). After the tree its input delay counts from a reference register
with 451 ps of late latency, while ``in_count`` is captured by group 1 at
about 371 ps early latency, so the 5% derates on 400 ps of tree take about
40 ps from a path that had 0.4 ps at placement, and its input buffer takes
another 18 ps. The other failing paths are the flow-state read into
``flow_expand`` and, in the flow constraints only, ``test_mode`` through the
scan-enable tree into the AHB registers. Routing was started anyway, since
none of these depends on the router, to measure detailed routing and the
extracted timing of a whole run.

82 pins still broke the 320 ps slew limit at global route. The worst are the
14 clock-gate ``SE`` pins on the single tie-low net that the ``scan_out``
buffers used to share (455 ps), the rest are long scan-chain and port nets.

Detailed route, fill and GDS
============================

Detailed routing started from the global-route database and ended with no
violation of the router's rules after 47 minutes on 6 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total number of vias = 724699.
   [INFO DRT-0267] cpu time = 04:27:56, elapsed time = 00:47:23, memory = 22343.95 (MB)

The finish stage placed 112,141 fill and decap cells and wrote
``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.sdc``.
``stream.sh`` writes the KLayout technology with the LEF paths relative to
the DEF's folder and merges the three Vt libraries' GDS with the platform's
layer map (the fake macros left empty by ``GDS_ALLOW_EMPTY``). No cell is
orphaned, and the GDS holds 791,552 via instances. KLayout warns that the
DEF's units (1000) differ from its reader's. DRC and LVS of the GDS have not
been run.

The final layout holds 65,589 standard cells (8,707 um2 without taps and
fill). 2,588 of them are hold buffers (189 um2, 2.17% of cell area), and
clock buffers take 299 um2. Utilisation of the L was 51.9% at global route,
which routing does not change. ``check_floorplan.py`` stops on the routed
database, since ``odb.dbWireShapeItr`` is missing from the Python module.

Sign-off timing
===============

``signoff run signoff/pan_mask.toml -j 6 --only timing --out
build/signoff/timing-route`` read the routed database with fresh
extraction, each mode and corner in its own session. Slack, parasitics,
electrical and corners reported after about four minutes. The worst slack
of each mode and corner, port paths included, is given in the following
table.

.. table:: Sign-off slack on the routed database (ns)

   =======  ===============  ===============  ===============
   Mode     SS setup / hold  TT setup / hold  FF setup / hold
   =======  ===============  ===============  ===============
   func     -0.064 / 0.017   0.094 / 0.008    0.167 / -0.003
   shift    -0.158 / -0.444  -0.027 / -0.288  0.049 / -0.204
   capture  -0.232 / 0.017   -0.067 / 0.008   0.027 / -0.000
   mbist    -0.064 / 0.017   0.094 / 0.008    0.167 / -0.003
   =======  ===============  ===============  ===============


.. code-block:: text

   fail setup/func/SS: -0.063974 ns, s_axis_tkeep[2] to u_ingress_port.in_count[3]/D; 32 of 17941 endpoints miss
   fail hold/func/FF: -0.002967 ns, u_packet_buffer.stage_data[18]/QN to ...g_macro[1].u_sram.u_ram/wd_in[18]; 4 endpoints
   fail setup/capture/SS: -0.070717 ns, rst_n to u_ingress_port.credit_ok/D; 250 of 16346 endpoints miss
   fail output_setup/capture/SS: -0.23154 ns, rst_n to m_axis_tvalid
   fail output_setup/shift/SS: -0.15798 ns, rst_n to m_axis_tvalid
   fail hold/shift/SS: -0.086441 ns, u_core_registers.u_request_sync.q/QN to u_ahb_registers.u_ack_sync.first_stage/SI
   fail output_hold/shift/SS: -0.44421 ns, u_flow_state.clear_busy/QN to s_axis_tready

Setup at the slow corner came out 53 ps better than at global route
(-64 against -117 ps in ``func``). The ``rst_n`` paths in capture and shift
are held by the 888.9 ps bound on a reset that the flow constraints never
time in those modes. The shift hold misses are a chain hop from group 0
into the AHB flops' ``SI``, whose tree is not matched to group 0's, and
``s_axis_tready``, whose flop is in group 0 while the shift constraints
time the port against group 1. Both depend on the group assignment and are
to be read again with the regions.

Electrical failed on slew in every mode (93 pins at SS), worst on the
shared tie-low net at the clock-gate ``SE`` pins (475 ps against 320 ps).
Parasitics failed on 64 of 66,334 nets with no or partial parasitics, all
around the 38 output buffers added at the pins. The stitch stage moved each
such port onto a new net named ``NAME_port`` and left the old net, still
named like the port, on the buffer's input. The next round should keep the
port on its own net and give the new net an ordinary name. The clock and
constraint checks had not ended after 13 minutes and were stopped, so their
results are not recorded.

Runtimes
========

The stage runtimes with 6 threads are given in the following table.

.. table:: Stage runtimes

   ==================  ============
   Stage               Time
   ==================  ============
   10 stitch           29 s
   11 cts              5 min 19 s
   12 global route     16 min 39 s
   13 detail route     47 min 23 s
   14 finish and GDS   3 min 6 s
   ==================  ============

Open items
==========

- Round 1's shift groups follow the RTL's clock assignment (689 to 4,996
  flops), so its chains range from 172 to 1,249 flops. The region version
  of ``stitch.tcl`` has not been through the tree and routing yet; at the
  stitch stage its placed setup read -106.2 ps against -82.4 ps, not yet
  explained.
- Setup misses at global route and sign-off, mostly on the ingress count
  path, and the reset-bound and shift port paths listed above.
- In round 1 the tie-low net on the clock-gate ``SE`` pins and some long
  chain and port nets break the slew limit. ``stitch.tcl`` now splits the
  tie nets; the chain and port nets still need a ``repair_design`` after
  the last timing repair.
- ``buffer_ports`` left 37 unread AHB inputs (RSZ-0104), the two clocks,
  ``rst_n`` and six ``s_axis_tkeep`` bits without a buffer of their own.
  The last seven drive one cell each, and whether sign-off accepts those
  cells as port buffers is not checked.
- The FF library of the simple RVT cells has arcs that its SS twin lacks
  (STA-1111 on ``XOR2``, ``XNOR2`` and ``HAxp5``), so the flow's fast-corner
  view of those cells is uncertain. Sign-off reads one corner at a time.
- Not checked here: the AHB shift-input match (AHB tree 130 ps against
  about 394 ps for group 0 at the slow corner), skew within each group in
  shift, the scan shift simulation through every chain, IR drop, drc and lvs.
