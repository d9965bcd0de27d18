.. ===========================================================================
.. checks.rst : the project's own checks seen to fail on bad input
.. ===========================================================================

==============================
Own checks against bad input
==============================

Each check that the project writes was run once on an input that must fail
it. The following table gives the input, what the check printed, and whether
the demonstration is repeated in CI.

.. table:: Demonstrations

   ==========================  ===============================================  ===================================  ==============================
   Check                       Bad input                                        Seen                                 In CI
   ==========================  ===============================================  ===================================  ==============================
   ``check_floorplan.py``      placed database with ``s_axis_tdata[0]`` moved   rejects the pin, exit 1              ``make check-floorplan-fault``
                               to the west edge
   ``xcheck.sh``               RTL copy with ``m_axis_tlast`` not qualified by  ``unknown m_axis_tlast``, exit 1      ``make xcheck-fault``
                               the output valid (the fault it first found)
   ``xcheck.sh``               RTL copy with the reset of ``ahb_registers``     ``unknown s_ahb_hrdata at            no
                               removed; missing RTL folder; unset               21.3 ns``, exit 1; exit 1
                               ``FLOW_HOME``
   ``check_floorplan.py``      placed database with 20,000 RVT cells swapped    ``slvt share`` fails at 41.4%,   no
                               to SLVT                                          exit 1
   ``check_chains.py``         stitched database with the first SI pins of      chains 0 and 12 no longer reach  n   o
                               chains 0 and 12 swapped                          their ports; 1,422 flops of
                                                                                chain 0 in group 3, exit 1
   flow, global placement      a register with no constraint on its input       the stage failed                     no
   flow, SDC                   a ``get_ports`` name that matches nothing        the session stopped                  no
   flow, macro placement       a 196 um die, so that a macro reaches the notch  the stage failed                     no
   ==========================  ===============================================  ===================================  ==============================

Not demonstrated: the flow's failure on an unconnected supply pin. The grid
stage runs ``check_power_grid`` on each supply net, and every stage that adds
cells counts supply pins on no net and stops on any, but no database with an
open supply pin was tried.

The shift mode's cut of hold into scan-flop D pins is a false path inside
one clock. Its premise is checked each time the SDC is read: the file stops
unless the mode's case analysis holds the SE pin of every scan flop at 1,
which deselects D, so the cut paths cannot reach a flop's output.

On the first stitched database (before any fault was planted)
``check_chains.py`` found the shift groups far apart: 689, 1,161, 1,359 and
4,996 flops, and chains of 172 to 1,249 flops. The groups follow the units'
clocks in the top level, and group 3 holds the packet buffer with its length
queue. Chains balanced to within one flop, four to a group, need groups
equal to within four flops, so the groups must be drawn as placement regions
of equal flop count and each flop's clock taken from its region's mux. The
stitch stage now does that (routing round 1 gives the figures); the check
has not been run on its output yet.

With the regions of routing rounds 2 and 3, ``check_chains.py`` passes on
the final layout: 16 chains of 512 or 513 flops, 2,051 or 2,052 flops a
group, no chain crossing a group.

Checks of the final layout
==========================

Each check that ``make layout-checks`` runs was seen to fail on a bad input
once, on the database given in the following table. The fault targets are
in ``make layout-faults``; they were not run again on routing round 3.

.. table:: Fault runs of the layout checks

   ==============================  ================================================  ==========================
   Check                           Bad input and what it reported                    Database
   ==============================  ================================================  ==========================
   ``scan_sim.sh``                 two flops of chain 5 swapped in the chains file:  routing round 2b
                                   unload mismatches at those flops
   ``scan_sim.sh``                 ``scan_en`` falling with ``hclk`` high: one        routing round 2b
                                   rising edge at the AHB mux where none is
                                   expected
   ``gate_xcheck.sh``              ``m_axis_tvalid`` cut to X in a netlist copy:     routing round 2b
                                   unknown ``m_axis_tvalid``
   ``ir_modes.py``                 one bump a rail left: shift VDD drops 9.5%        routing round 1
   ``ir_modes.py``                 VDD and VSS sources swapped: a source not on a    routing round 1
                                   strap of its rail
   ``check_stagger.tcl``           group 2's delay line bypassed: stagger from       routing round 1
                                   group 1 -18.8 ps
   ``check_floorplan.py``          hold buffers added in memory: 11.73% of cell      routing round 1
                                   area; a signal net on M8
   ==============================  ================================================  ==========================

``make layout-faults`` ran again on the final layout of routing round 7b.
Four of the five targets rejected their bad input at once:

.. code-block:: text

   pattern1 chain 5: unload cycle 400 u_tracker_ring.tr_addr[8]$_DFF_P_
   SCAN-CHECK mismatches 23, 22 of them in flops clocked by hclk
   XCHECK unknown m_axis_tvalid
   shift    VDD      12.68     15.85    37.90    5.41  FAIL (at most 3%)
   stagger  typical  group 1 to 2    -12.0 ps  FAIL (360 to 440 ps)

The fifth did not. Round 7b has 1,575 hold buffers, and with every one
swapped to ``BUFx24`` they take 7.54% of the cell area, under the 8%
limit, so the hold-buffer item passed on the fault. The check failed only
on another item (buffers in the notch), and the target, which looks for
the hold-buffer line, failed. The fault now also adds one more such buffer
beside each, a hold repair twice as large, and the check rejects it:

.. code-block:: text

   FAULT every hold buffer (1575) swapped to BUFx24_ASAP7_75t_R, and as many more added beside them
   FAIL  hold buffers     3150 buffers named hold<N>, 1378 um2 = 14.03% of 9823 um2 cell area (under 8%)
