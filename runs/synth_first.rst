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
the 11 macros included, whose 12,079 um2 are also in the area). The three
slot counts were synthesized from one copy of the RTL. They are given in the
following table.

.. table:: Cells at synthesis

   =====================  ==============  =========  ===========  ==========
   RTL                    TRACKER_SLOTS   Cells      Area         Flops
   =====================  ==============  =========  ===========  ==========
   first full RTL         40              63,286     19,381 um2   7,905
   RTL of round 3         36              60,096     19,213 um2   8,205
   RTL of round 3         40              60,911     19,317 um2   8,237
   RTL of round 3         48              60,699     19,277 um2   8,301
   RTL of round 4         36              59,862     19,187 um2   8,205
   =====================  ==============  =========  ===========  ==========

The first full RTL came to 63,286 cells, about 15,000 over the planned 48,000,
while its cell area (7,548 um2 without the macros) is close to the plan's
7,000 um2: the netlist has many small cells. A slot is worth about 8 flops,
and across 36 to 48 slots the count moves by less than ABC's own variation
between runs (48 slots gave fewer cells than 40). No value in the accepted
range comes near 48,000, so the parameter cannot close the gap. 36 slots, the
smallest and the value now set in the top level, gives the fewest cells, by
about 800. The largest flop owners in the first netlist were the packet
buffer control (2,555), the tracker ring (1,245), the mask store (833), the
classifier (685), the egress stage (607) and the mask window (597).
