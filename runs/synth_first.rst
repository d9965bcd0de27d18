.. ===========================================================================
.. synth_first.rst : cell count at the first synthesis of the full RTL
.. ===========================================================================

==================================
First synthesis of the full RTL
==================================

The full RTL was synthesized by ORFS (Yosys with ``read_slang``) at the slow
corner with LVT, RVT and SLVT allowed, LVT first, so that flops, tie cells and
the clock buffers that the flow adds later are LVT. LVT flops have a shorter
clock-to-output and setup time than RVT at 888.9 ps, and SLVT stays free for
repair, which keeps SLVT under the 35% limit and its leakage out of the flops.
The adder map is empty, ``SYNTH_ARGS`` is ``-noabc`` and ABC maps for speed
against 888.9 ps. ``DFFHQx4`` is kept out on the make command line, so every
flop maps to ``DFFHQN``, which has an ``SDFH`` scan twin.

The counts are taken from Yosys's ``stat`` on ``1_2_yosys.v`` (every cell,
the 11 macros included). They are given in the following table.

.. table:: Cells at synthesis

   ==================  ==============  =========  ===========  ==========  ==========
   RTL                 TRACKER_SLOTS   Cells      Cell area    Flops       Run
   ==================  ==============  =========  ===========  ==========  ==========
   first full RTL      40              63,286     7,548 um2    7,905       round 1
   same RTL            36              64,978     7,735 um2    n/a         scratch
   later RTL           40              61,287     7,470 um2    8,168       round 2
   ==================  ==============  =========  ===========  ==========  ==========

The count is about 13,000 over the planned 48,000, while the cell area is close
to the plan's 7,000 um2: the netlist has many small cells. The tracker ring
holds 1,245 of the 7,905 flops (about 31 a slot), so a slot is worth a few
hundred cells, and going from 40 to 36 slots did not lower the count at all
(ABC's mapping moved by more than the four slots). No value from 36 to 48
comes near 48,000, so ``TRACKER_SLOTS`` should stay at 40. The largest flop
owners are the packet buffer control (2,555), the tracker ring (1,245), the
mask store (833), the classifier (685), the egress stage (607) and the mask
window (597).

The 48-slot count was not run.
