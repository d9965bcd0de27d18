.. ===========================================================================
.. release_notes.rst : release notes of pan_mask
.. ===========================================================================

======================
pan_mask release notes
======================

1. Release 1.0
==============

Release 1.0 is the first hand-off of ``pan_mask``, the card-number masking
engine of one 100GbE port, to chip integration. The block finds payment card
numbers (13 to 19 digits that pass the Luhn check, with single spaces or
hyphens allowed) in TCP and UDP payloads, overwrites every digit but the
last four, corrects the L4 checksum and carries open runs across the packets
of each of 512 flows. It takes and gives 128-bit AXI4-Stream at one beat a
cycle and is controlled over AHB-Lite.

The layout is routing round 7c: the frozen RTL, the frozen L-shaped outline
(233.82 um square box, 41,004 um2 of L) and the margin ECO of
``runs/eco_margins.rst``. It is signed off in ``func``, ``shift``,
``capture`` and ``mbist`` at SS, TT and FF at 1.125 GHz, and
``signoff run signoff/pan_mask.toml --release`` passes with nothing open.
The README gives every target against its measured figure and the run that
made it.

2. Hand-off
===========

``make signoff`` rebuilds the layout from the repository and writes the
views into ``build/views``: the GDS, an abstract LEF, Liberty timing models
of ``func`` at SS, TT and FF and of ``shift`` at SS and FF (each with a twin
for min analysis), the netlist with and without physical cells, the SPEF and
the constraints of every mode. ``make check-views`` reads them back, and
``make handoff-reports`` writes the hold and IR reports of every mode into
``build/reports``. The integration notes give the outline, the pins, the
boundary timing, the bumps the top must provide and the share of the IR
budget that is left for the top.

3. Known weaknesses
===================

The following are known and listed in the run records:

- Hold in ``shift`` at FF keeps 5.4 ps, on a chain hop between group 0's
  tree and the AHB tree, and hold in ``func`` at FF keeps 8.1 ps, on the
  mask store's write data into a mask register file. Group 3's shift skew
  is 68 ps of its 80 ps window at SS. Each needs new placement or routing
  to widen (``runs/eco_margins.rst``).
- In ``capture`` at 1.25 times peak power the block's own IR drop is 2.78%
  on VDD, which leaves 0.22% of the 3% for the top's supply.
- The timing models carry no on-chip variation. The top must apply its own
  derates to them.
- The memories have typical-only timing views, no layout and a specified
  power, so every figure through them is an estimate.
- Four mutants of the sign-off draw survive (4, 20, 21 and 92), each with
  its reason in ``runs/mutants.rst``. Mutant 20 acts only in shift, which
  only the scan simulation of the final netlist reaches.
- The bench's ``carry`` run holds its held-write case only while the
  pipeline leaves no idle cycle between two packets, so a change of the
  pipeline's latency could take the case away unseen.
- The size is about 60,200 cells, against the first estimate of 48,000.
  The specification's size section gives the reason and the split by unit.

4. Faults found after release
=============================

Two faults of the release 1.0 RTL were found at the ports and are mended
on main (commit ``4c88416``, specification section 7):

- A 19-digit match with a separator between every two digits, whose first
  digit lies in lane 10 and whose run is ended two bytes after its last
  digit with the end seen in lane 0 three beats later, leaves its first
  digit unmasked, and the checksum is corrected for 14 digits.
- ``STATUS`` can show ``mbist_done`` set with ``mbist_fail`` clear for one
  read of a failing BIST run, since the two bits rise on one edge and cross
  to ``hclk`` through separate synchronizer flops. The ``mbist_done`` and
  ``mbist_fail`` ports themselves are correct in release 1.0.

5. Release 1.1
==============

Release 1.1 replaces release 1.0. Its RTL is that of commit ``4c88416``,
which mends both faults of section 4, and its layout is routing round 10d
(``runs/route_round10.rst``), placed and routed anew on the frozen outline.
It is signed off in ``func``, ``shift``, ``capture`` and ``mbist`` at SS,
TT and FF at 1.125 GHz, every layout check of the project passes, and
``signoff run signoff/pan_mask.toml --release`` passes with nothing open.
The hand-off views are those of section 2, and the README gives every
target against its measured figure and the run that made it.

Changes against release 1.0 that the top sees:

- The first digit of a fully separated 19-digit match in the geometry of
  section 4 is masked, and ``mbist_fail`` reaches its final value four
  ``clk`` cycles before ``mbist_done`` rises and keeps it four cycles after
  ``mbist_done`` falls (specification, section 6.4).
- Hold at FF is +11.0 ps in ``func`` and ``mbist``, +11.1 ps in
  ``capture`` and +12.1 ps in ``shift`` (release 1.0: +8.1 and +5.4 ps);
  setup at SS is +12.0 ps.
- Skew within a shift group is at most 54.2 ps (release 1.0: 68 ps).
- The block's own IR drop at 1.25 times peak power is at most 2.16%
  (``capture``, VSS), against 2.78% in release 1.0.
- The timing models carry the sign-off's on-chip variation, and the top
  must not derate them again (integration notes, section 5).
- The block holds 60 sets of spare cells for a change in metal only
  (integration notes, section 8).

The weaknesses of section 3 that stand in release 1.1: the memories'
typical-only views and specified power, the four surviving mutants, the
``carry`` run's dependence on the pipeline's latency, and the size of about
60,800 cells against the first estimate of 48,000.
