.. ===========================================================================
.. route_round7.rst : seventh run to GDS, its ECO revision and its sign-off
.. ===========================================================================

==========================
Routing, round 7
==========================

Round 7 is round 6's RTL and placement with the flow after round 6: the
tree stage back on the tree builder's defaults (commit ``10e1d16``), and
from the ECO on, the ECO stage of commit ``fba2aa0``. Its stages 1 to 10
are round 6's files, from the same RTL and the same stage scripts; its
tree, global route and detailed route ran in ``build/cts_exp/r7`` and were
moved into ``build/flow`` beside them. Round 7a below is its first ECO and
sign-off with the ECO stage of commit ``5022611``; round 7b is the ECO
stage of commit ``fba2aa0`` on the same routed database, and is the
layout that the README's figures come from.

Tree, global route and detailed route
=====================================

.. code-block:: text

   FLOW: latency clk group 3 slow        2053 flops mean  386.0 ps spread   43.7 ps
   FLOW: 981 hold buffers, 71.5 um2 of 8483.9 um2 cell area (0.84%)
   wns max -0.65    tns max -0.65    worst slack min 8.52     (end of tree stage)
   wns max  0.00    tns max  0.00    worst slack min 6.38     (end of global route)
   M3              956708        329532           34.44%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:35:45, elapsed time = 00:48:21, memory = 23692.98 (MB), peak = 26149.41 (MB)

This was the first global route of the project to meet setup and hold in
the flow's view at both corners, and detailed routing ended with no router
violation in 48 minutes on 6 threads.

Round 7a: first ECO and sign-off
================================

The ECO stage of commit ``5022611`` read the routed parasitics at
-7.54 ps of setup and -6.38 ps of hold, swapped 11 cells to SLVT and slowed
124 for hold, and ended at 0.00 ps of setup and +4.77 ps of hold in the
flow's view. ``signoff run signoff/pan_mask.toml -j 8 --out
build/signoff/full7`` then failed only on one shift hold hop and on the
pending rows and record figures that round 6 had left:

.. code-block:: text

   fail hold/shift/TT: -0.000242 ns (at least 0), u_core_registers.u_request_sync.first_stage$_DFF_P_/QN
        to u_ahb_registers.core_write$_DFFE_PP_/SI; 1 of 8949 endpoints miss
   fail hold/shift/FF: -0.002653 ns (at least 0), (the same hop)

Setup was met in every mode and corner (+1.4 ps at SS, a memory's read
data into its BIST compare register), and so were the port skew, the
clock slew and every other item that round 6 had missed. Of the layout
checks, all passed but one:

.. code-block:: text

   slow     3        2053    2101.0    2072.7    2160.0      87.2  FAIL
   typical  3        2053    1426.7    1402.6    1480.0      77.3  PASS
   fast     3        2053    1053.6    1031.8    1105.1      73.3  PASS
   PASS  utilisation      52.2% of 39998 um2 (cells 8811, macros 12079), bound 52 to 54% on the routed layout

Diagnosis
---------

The shift hop runs from a group-0 flop to an AHB flop. In shift both hang
below ``scan_clk``, but the flow's constraints keep ``clk`` and ``hclk``
asynchronous, so no stage of the flow had timed its hold. The AHB flops'
shift clock arrives 5.2 ps after group 0's mean at FF (the check-stagger
figure), and this hop's launching flop sits early in group 0. Swapping
the launching flop from LVT to RVT in a trial session on sign-off's own
parasitics took the hop from -2.65 to +5.06 ps at FF.

Group 3's late flops all hang below one level-4 buffer,
``clkbuf_4_10__f_u_checksum_unit.clk`` at (166.3, 31.0) um, which drives
24 leaf buffers spread over x = 190 to 206 um and y = 12 to 28 um, 25 to
40 um away in the south-east corner of the south arm. The leaf buffers'
inputs see ramps of 137 to 184 ps at every corner, wire-bound since the
driver's own output ramp is 61 ps at SS and 11 ps at FF, and their 252
flops arrive 39 to 59 ps after the group's mean at SS. Swapping that
buffer and its 24 leaves to SLVT in a trial session (the wires unchanged)
gave these spreads:

.. code-block:: text

   corner   before    after    (group 3, max - min, ps)
   SS        87.3      68.0
   TT        77.3      65.8
   FF        73.3      67.0

Round 7b: the ECO stage of commit ``fba2aa0``
=============================================

The ECO stage gained two steps and a fresh closing session:

- a clock buffer whose input ramp is over 100 ps at either corner, and the
  buffer that drives it, go to SLVT before any other step. On this
  database that took 29 buffers: the branch above and one more group-3
  branch of three leaves;
- after the functional hold rounds, a session of its own reads the shift
  constraints at both corners and lists every path under 5 ps of hold, and
  the stage slows one cell of each by the same rule as the functional
  rounds, judged by its functional setup slack. Two rounds slowed 17 cells
  (scan-input buffers and launching flops of chain hops), and the third
  found one hop left at +3.95 ps whose cells had no slower flavour;
- the closing figures come from a session of its own on the written
  database. In the stage's own session, after the shift rounds, the
  incremental timer read a setup WNS of -857.65 ps; a fresh session on the
  same database and parasitics read 0.00 ps, and so did sign-off. The
  cause was not found.

.. code-block:: text

   FLOW: 29 clock buffers on slow ramps swapped to SLVT
   FLOW: round 1 swapped 11 cells to SLVT
   FLOW: hold round 6, 2 endpoints under 5 ps, 1 cells slowed
   FLOW: shift hold round 1, 9 endpoints under 5 ps, 9 cells slowed
   FLOW: shift hold round 2, 8 endpoints under 5 ps, 8 cells slowed
   FLOW: shift hold round 3, 1 endpoints under 5 ps, 0 cells slowed
   wns max 0.00    tns max 0.00    worst slack min 4.77    tns min 0.00   (fresh session)

Sign-off of round 7b
--------------------

``signoff run signoff/pan_mask.toml -j 8 --out build/signoff/full7b``
passed every check whose item it judged; it failed only on the pending rows
of round 6, whose items now pass, and on the record, which still held round
4's figures. Those rows were taken out of ``signoff/pending`` and the
record was renewed by a full run with ``--record``
(``build/signoff/record7b``). The main figures:

.. table:: Sign-off of rounds 6, 7a and 7b

   ==========================  ======================  ======================  ======================
   Item                        Round 6                 Round 7a                Round 7b
   ==========================  ======================  ======================  ======================
   Setup, worst (SS)           -22.9 ps                +1.4 ps                 +1.4 ps
   Setup, capture (SS)         met                     +3.9 ps                 +4.6 ps
   Hold, func (FF)             met                     +4.7 ps                 +4.9 ps
   Hold, shift (FF)            -0.5 ps                 -2.7 ps                 +5.4 ps
   Hold, shift (TT)            met                     -0.2 ps                 +10.1 ps
   Clock slew (TT, 60 ps)      70.6 ps                 39.9 ps                 39.9 ps
   Port skew (SS, 44.4 ps)     53.7 ps                 33.6 ps                 33.0 ps
   Static IR (func, 2.4%)      1.93%                   1.82%                   1.83%
   Power at the workload (TT)  63.5 mW                 68.6 mW                 68.8 mW
   Cell area                   8,423 um2               8,560 um2               8,560 um2
   Wire length                 575,820 um              577,310 um              577,310 um
   ==========================  ======================  ======================  ======================

The project's layout checks (``make layout-checks``) on round 7b:

.. code-block:: text

   PASS  scan-sim
   PASS  gate-xcheck
   PASS  check-ir               shift 0.53/0.44%, capture 2.78/2.36%, mbist 2.47/2.03% (VDD/VSS, at most 3%)
   PASS  check-stagger          group 3 68.0 ps SS, 65.8 TT, 67.0 FF; stagger 378.3, 421.3, 395.6 ps at TT
   PASS  check-floorplan-routed utilisation 52.2%, hold buffers 1.34%, SLVT 14.0%
   PASS  check-chains-final

What follows
============

The hop that the shift rounds left at +3.95 ps in the flow's view reads
+5.4 ps at FF in sign-off. Setup at SS keeps 1.4 ps, on a memory's read
data into its BIST compare register, and the capture mode's worst input
path keeps 4.6 ps; neither has margin for a change of the routed database.
The group-3 tree is still uneven where the south arm's length-queue flops
are dense (68 ps of the 80 allowed at SS), which the ECO mends with
threshold voltage, not with the tree's topology.

The table of runs (``runs/runs.csv``) gives round 7's detailed route with
the figures that the ECO stage read on its routed parasitics before any
change (-7.54 ps of setup, -6.38 ps of hold, in the flow's view).

Round 7b again from a clean checkout
====================================

``make signoff`` ran in a fresh clone of commit ``fba2aa0``, with an empty
``build/`` folder of its own, and was brought forward to commit
``641815a`` while its detailed routing ran (that step changed only the
records, ``signoff/pending``, ``runs/signoff.csv`` and a comment of the ECO
stage, so every stage before the ECO saw inputs of the same content). It
took 140 minutes on the Makefile's thread counts (4 for synthesis and
placement, 6 for the later stages, 8 for sign-off). Its final netlist and
DEF are byte for byte those of round 7b, its written SDC differs only in
the date line, and it ended:

.. code-block:: text

   SIGNOFF PASS pan_mask: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  scan-sim
   PASS  gate-xcheck
   PASS  check-ir
   PASS  check-stagger
   PASS  check-floorplan-routed
   PASS  check-chains-final

The lock check had nothing to compare in that clone, whose parent folder
holds no lock. The ECO stage's own session read the same -857.65 ps after
its shift rounds there, so that reading repeats exactly at fixed thread
counts.

The ECO session's setup reading
===============================

The -857.65 ps is an OpenSTA fault in incremental timing. Three steps in one
session produce it: a cell swap, a query of one pin's ``slack_max``, then
``report_wns`` or ``report_tns``. The last step counts some endpoints'
slack as minus their arrival, as if the required time were zero, and keeps
the figure. The shift rounds run in that order (their swaps, the next
round's slack queries, the closing ``report_wns``). The functional rounds
don't, so their figures are sound. The tool's own trace on a single swap of
a synchronizer flop shows it on the scan-enable pins that share the
swapped flop's net:

.. code-block:: text

   tns: tns+ -728.295 u_core_registers.core_rdata[2]$_SDFFCE_PN0P_/SE
   tns: tns+ -436.172 u_core_registers.core_rdata[2]$_SDFFCE_PN0P_/SE

The path to that pin reads 728.30 ps of arrival against 1,150.66 ps
required at SS (422.37 ps of slack). In that reproduction ``report_wns``
read -7.54 ps after the swap alone, -728.30 ps after the swap and one pin
query, and -7.54 ps again once ``sta::arrivals_invalid`` had rebuilt the
arrivals. The cells that the shift rounds chose were checked by name
against the database and are the intended ones. Their paths in the stage's
session match a fresh session's.

The ECO stage now rebuilds the arrivals before its closing figures, and
reads ``wns max 0.00`` and ``worst slack min 4.77``. It still takes the
closing figures from a fresh session as an independent reading. Run again
on round 7b's routed database, it wrote a database identical byte for byte
to round 7b's (``14_eco.odb``, and so the final database, DEF, netlist and
GDS), so the sign-off of round 7b stands.

The same run found that a stage's hash held the checkout's absolute path in
the synthesis command, so a clone in another folder redid every stage. The
stage script now counts paths in the checkout from its top. Synthesis ran
once more under the new hash, gave an identical netlist, and every stage
from placement to detailed routing was then found up to date.
