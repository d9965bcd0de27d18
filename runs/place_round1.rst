.. ===========================================================================
.. place_round1.rst : first placement of the full RTL
.. ===========================================================================

==============================
Placement, round 1
==============================

The first full RTL (63,286 cells) went through the flow to detailed
placement: an L-shaped die and core, the macros by the data flow, pins on
the notch, south and west edges, taps, the grid from M1 to M9, the swap of
7,905 flops to ``SDFH``, timing and routability driven global placement,
``repair_design`` and legalization. The die and core are drawn as
six-vertex polygons. Rows, taps, pdngen (its straps end at the notch),
the pin placement, global and detailed placement and the global router all
took the polygon, so no blockage over the notch is needed, and none is used.

Setup with the flow constraints was far off:

.. code-block:: text

   wns max -687.60
   tns max -1361251.50
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_packet_buffer.u_length_queue.count_mem[60][1]$_DFFE_PP_ (... clocked by clk)
        26 x BUFx16f_ASAP7_75t_R (load_slew..., wire...)      1490.4   data arrival time
                            -687.6   slack (VIOLATED)

All 200 worst endpoints were ``SE`` pins. The swap connects every scan
flop's ``SE`` to ``scan_en``, and ``repair_design`` buffered that net of
7,905 loads as a chain of 26 repeaters along one long Steiner route instead
of a tree. Timed with the functional case analysis (``scan_en`` at 0) the
same placement gave the RTL's own paths: WNS -285.9 ps and TNS -252.7 ns
over 2,079 endpoints, with ``mask_window`` (``mw_delta_high``, 31 stages from
``ms_match_first``), ``tracker_ring`` slots (22 stages from ``cl_load``),
``egress_stage`` (``proc_count``), ``classifier`` (``cl_sum_odd``, 31 stages)
and ``mask_store`` (``released``, ``queue_data``, 27 to 30 stages) worst.

The placement also filled 53.2% of the L before any timing repair or clock
tree (cells 9,011 um2, macros 12,079 um2), against the routed target of 53%
within one point. The outline had been sized with 25% growth on the
synthesized area, but the scan swap alone adds 595 um2 and the taps another
251 um2 before placement.

Fix: the flow constraints set a fanout limit of 24, so that ``repair_design``
builds ``scan_en`` a buffer tree, the outline adds the exact scan swap area
before the 25% growth, and detailed placement runs ``repair_timing -setup``
between two legalizations. Round 2 has the figures.

.. table:: Round 1 figures

   ====================================  ================
   Figure                                Value
   ====================================  ================
   die side / notch corner               232.74 / 116.37 um
   WNS / TNS, flow constraints           -687.6 ps / -1,361 ns
   WNS / TNS, functional                 -285.9 ps / -252.7 ns
   utilisation of the L                  53.2% (bound 52%, failed)
   global route usage / overflow         12.3% / 0
   run time, synthesis to placement      11 min 46 s
   ====================================  ================
