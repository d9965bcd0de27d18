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
