.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

=====================
Design review
=====================

1. First review
===============

The plan was reviewed before any design work by working concrete cases
through it: ordinary traffic, limits, errors and mode changes, and the
budgets. Each finding is listed in the following table with its severity,
the fix now in the specification and the test or run that covers it.
Bench runs are named by their plusargs, as the bench's list of runs gives them. Rows
marked *first layout* are covered by runs that need the routed design.

.. table:: Findings of the first review

   ====  ========  ===================================================  ===================================================  =============================================
   #     Severity  Failing case                                         Fix                                                  Cover
   ====  ========  ===================================================  ===================================================  =============================================
   R1    serious   Back-to-back packets of one flow: the second read    A packet of the flow that the tracker holds keeps    bench ``test=carry``: same-flow pairs with
                   the flow table before the first had saved its open   the live slots and reads no table; other flows are   the PAN split at every digit, TCP and UDP,
                   run, so a PAN split 10 and 6 was half unmasked.      read early, with a held write bypassed               gaps of 0 to 6 cycles, and another flow's
                                                                        (specification 2.3, 5.4).                            4-beat frame between
   R2    serious   The carry was tied to TLAST: padded segments saved   The payload end (IP length) tests and saves the      bench ``test=segments``: padded, unpadded and
                   nothing and a zero-payload segment ended the run.    open run; padding is never examined; no payload,     zero-payload segments between two parts
                                                                        no change (2.1, 2.3).                                of a PAN
   R3    serious   With the egress stalled, frames found the            Credits at admission, a frame credit with the        bench ``test=egress``: egress held
                   descriptor FIFO full 9 cycles after TLAST and were   first beat and a beat credit with every beat         200 cycles with bursts  of 1- and 4-beat
                   lost.                                                (6.2).                                               frames; ``tready`` falls at 160 frames
   R4    serious   The kit's macro models OR each write into the old    Own models with plain writes and the LEF's ports,    bench ``test=workload`` (over 1,536
                   word and the register file's model has single-port   and a stuck-bit variant (6.3).                       beats), ``test=bist`` and
                   pins, so March C- cannot pass.                                                                            ``test=bist_stuck``
   R5    serious   Utilisation sized on the synthesized area grows to   Judged on the routed layout, 53% within a point;     routed check: 52.2% of the L in routing round
                   56 to 60% after scan and repair.                     trial box with 25% growth; outline fixed from the    7c, within 53% by a point (``make check-floorplan-routed``)
                                                                        first routed layout (7).
   R6    serious   Scan-port registers of staggered groups lie 600 to   Chain-end registers listed as clocked apart; each    ``signoff run``, routing round 7c: port skew
                   840 ps from the mean arrival, beyond sign-off's      scan port's budget counts from its own group (8.1).  passes in every mode and corner
                   window.
   R7    serious   Kit Liberty charges clock-pin energy on every edge,  Macro clocks gated by their access enable; macros    routing round 7c: ``signoff`` power and ir
                   and BIST and capture could run every macro at        idle in test mode; M8 and M9 sized for BIST (6.4,    (1.83%) and ``scripts/ir_modes.py`` (capture
                   full rate over the macro row.                        8.2).                                                2.78%, mbist 2.47%, shift 0.53%)
   R8    serious   HREADYOUT low in reset refused address phases; a     ``hresetn`` taken synchronously, HREADYOUT high in   bench ``test=registers`` and
                   synchronizer on ``hresetn`` lost the first write;    reset, core access in core reset ends at once with   ``test=resets``: access in the first and
                   a core read in ``rst_n`` stalled the fabric.         ERROR (4.3).                                         second cycle after ``hresetn``, counter
                                                                                                                             read during a long ``rst_n``
   R9    serious   The scan flop's unconditional D hold arc fails       ``shift`` cuts hold into scan-flop D pins and idle   ``scripts/check_chains.py`` on the final
                   every functional path from an earlier group into a   macro inputs; a script shows that no scan path       layout of routing round 7c: no scan path
                   later one by 255 to 855 ps at FF.                    crosses a group (8.1).                               crosses a group
   R10   serious   ``scan_en`` changed while groups 1 to 3 are still    ``scan_en`` changes only with no ``scan_clk``        ``scripts/scan_sim.sh`` on routing round 7c:
                   high makes an extra edge, and 12 of 16 chains        pulse and ``clk`` low (4.4).                         load, capture and unload pass on all 16
                   unload one bit off.                                                                                       chains
   R11   minor     The descriptor had no flow index or rewrite flag.    Flow index and new checksum (0: no rewrite) in the   every bench run compares ``m_axis_tuser``
                                                                        header mask bits (6.2).                              with the ingress TUSER
   R12   minor     Two run ends in one beat also occur with the first   "An end in lanes 0 to 2" (5.2).                      bench ``test=segments``: directed beats
                   end in lane 2.                                                                                            with the first end in lanes 0, 1 and 2
   R13   minor     Cycle 4's prefix network is about 109 ps long.       First level of the prefix network at edge 2 (5.1).   placed setup at SS (``runs/``)
   R14   minor     A turn register inside a cell-free channel.          The bus crosses the macro row on M5 to M7 and is     CI floorplan check
                                                                        registered beside its bank (7).
   R15   minor     In shift the AHB tree below the fifth mux is not     Matched delay on the fifth mux's shift input         ``make check-stagger`` on routing round 7c: the
                   balanced with group 0's.                             (8.1).                                               AHB flops 13.7 ps after group 0's mean at SS, all within 25.4 ps
   R16   minor     The last mask word could be read the cycle after     The frame is released by the write that completes    bench ``test=long``: 60- and 64-byte
                   it is written; a register on the east mask path      it, in order (6.1).                                  packets with a PAN in an east bank
                   would break the order.
   R17   minor     Gated registers whose enable is low in reset never   Every clock-gate enable forced on in reset (4.3).    ``scripts/xcheck.sh``: Icarus four-state
                   reset.                                                                                                    run
   R18   minor     The mask register files have no ``ce`` and wrote     ``wen`` and ``ren`` held low in test mode (4.2).     the macro models fail on any macro clock edge
                   random words in shift.                                                                                    without an access, in the closing capture cycles of every bench run with ``test_mode`` high, on the RTL and both netlists (``gatesim``); ``scripts/scan_sim.sh`` on routing round 7c: no macro output changes through load and capture
   R19   minor     After ``rst_n`` in mid-frame the tail was parsed     Beats up to the first TLAST after ``rst_n`` are      bench ``test=resets``: reset in
                   as a new frame and passed with its digits.           dropped and counted (2.2).                           mid-frame of a packet whose second half
                                                                                                                             holds a valid PAN
   ====  ========  ===================================================  ===================================================  =============================================

2. Second review
================

A second reading of the plan against the requirements gave the cases in the
following table. Each held for the plan and is fixed in the specification.

.. table:: Findings of the second review

   ====  ========  ==================================================  ==================================================  ============================================
   #     Severity  Failing case                                        Fix                                                 Cover
   ====  ========  ==================================================  ==================================================  ============================================
   S1    serious   Sixteen descriptors stall ingress for about 530     A 160-entry length queue, and the other descriptor  bench ``test=long``: a 9,216-byte frame
                   cycles when 60-byte frames follow a 9,216-byte      fields in the mask bits of the frame's first two    and 60-byte frames without gaps;
                   frame, with half the buffer free.                   beats, which are always header (6.2).               ``tready`` stays high
   S2    serious   A packet without payload between two flows made     The walker keeps the flow of the last frame that    bench ``test=segments``: A ends in 8 digits,
                   the next packet of the second flow continue the     had a payload, and skips the table read only when   B sends a bare ACK, then a payload that
                   first flow's digits, and lose its own.              the new frame's flow equals it (2.3, 5.4).          continues B's own saved run
   S3    serious   A mask word can be written while the egress reads   The mask write waits a cycle when the read port     bench ``test=egress``: frames whose
                   it; a 1R1W macro does not define that read.         addresses the same word; the register-file model    boundaries share mask words, with egress
                                                                       returns X on such a read (6.1, 6.3).                stalls
   S4    serious   Two offset 50 um bump grids put VDD and VSS bumps   One 50 um bump array with VDD and VSS alternating   power grid script and the bump sources;
                   35 um apart, so the IR sources assume twice the     in a checkerboard; straps and IR sources derived    full sign-off of routing round 7c (IR 1.83%
                   bumps that a 50 um pitch gives.                     from it (8.2).                                      in ``func``) and ``make check-ir`` in the
                                                                                                                           test modes
   S5    serious   An ERROR answered in one cycle with HREADYOUT       A two-cycle ERROR, HRESP high with HREADYOUT low    bench ``test=registers``: pipelined
                   high breaks AHB-Lite; the manager cannot cancel     and then both high (interface, section 3).          transfers into a core reset, with the next
                   the transfer already in its address phase.                                                              transfer kept and cancelled
   S6    serious   ``hclk`` left running while ``scan_en`` switches    ``hclk`` is held low whenever ``scan_en`` or        ``scripts/scan_sim.sh``: shift, capture
                   the AHB mux can clock the AHB flops an unknown      ``test_mode`` changes, and pulses in capture only   and shift on the final netlist, with
                   number of times before the unload.                  as the pattern specifies (4.4).                     ``hclk`` stopped by that rule
   ====  ========  ==================================================  ==================================================  ============================================

3. Review of the release 1.1 plan
=================================

The plan for release 1.1 (specification and implementation plan, section 10)
was read against the requirements and the records of release 1.0, through
ordinary operation, limits, mode changes and the budgets. The serious
findings are listed in the following table with the fix taken in the plan
and the run of routing round 9, the first layout built on the plan, that
covers each. Release 1.1's layout, routing round 10d, passes the same
checks and runs (``runs/route_round10.rst``).

.. table:: Findings of the release 1.1 review

   ====  ========  ==================================================  ==================================================  ============================================
   #     Severity  Failing case                                        Fix                                                 Cover
   ====  ========  ==================================================  ==================================================  ============================================
   T1    serious   A delay cell on every mask register-file data pin   Only memory data pins under 15 ps of hold at        full sign-off of round 9: hold at FF and
                   costs the write its setup (20 ps to spare, 30 to    global route get a delay cell, on the launching     setup at SS in ``func`` and ``mbist``; the
                   40 ps a buffer at SS), and the flow strips hold     side of their worst path where the pin has 50 ps    mask write path's slack in
                   buffers on paths with under 20 ps of setup.         of setup to spare (``flow/global_route.tcl``).      ``runs/route_round9.rst``
   T2    serious   A shift hold margin changes nothing: no stage       Each group-0 chain opens with a segment of AHB      full sign-off hold at FF in ``shift``; the
                   before routing times ``shift``, the ECO swaps Vt    flops fed from ``scan_in``, and the stitching       stage's count of hops into the AHB tree (0)
                   only, and both flops of the 11 hops from group 0's  stage fails if any hop runs from a core tree into   and the hand-off hold report's hops between
                   core tree into the AHB tree are already RVT.        the AHB tree (``flow/stitch.tcl``).                 trees
   T3    serious   Spare scan flops with tied clocks fail the          Spares carry the prefix ``spare_``, are added       ``make check-chains-final``, ``make check-
                   stitching count, the chain check and the IR         after stitching, and their flops hang on the        ir`` and the scan simulation on round 9;
                   script, so ``make signoff`` fails.                  nearest leaf of their group's tree. The chain       ``make spare-table`` and ``make spare-table-
                                                                       check and the scan patterns leave tied spare flops  fault`` on round 9
                                                                       out with that reason.
   T4    serious   Denser M5 to M7 straps do not reach 2.5% on VDD in  The drop was traced layer by layer: M8 carries the  ``make ir-placed`` on the tree stage's
                   ``capture``, since the VDD bump at the notch        largest share, and a memory halo that met the row   database; ``make check-ir`` in every mode
                   corner is lost and the worst node is 47 um from a   ends cost 108 via stacks. A second VDD strap a      and the sign-off ``ir`` in ``func`` on round
                   VDD bump.                                           repeat on M8 and M9 and a 1.8 um halo.              9
   T5    serious   Derates set in the model session do nothing, and a  ``flow/views_derate.py`` moves every table of the   ``make check-views`` (each boundary slack of
                   top that derates the models as the notes asked      models by the difference between the arc timed      a model no more than 8 ps above the derated
                   would derate twice once they are derated.           with and without the sign-off's derates. The        block's) and ``make check-views-fault`` with
                                                                       integration notes withdraw the top's derate.        an underated model
   ====  ========  ==================================================  ==================================================  ============================================

4. Faults found at the ports
============================

A reading of the design's behaviour at its ports and crossings against the
specification, after release 1.0, found two faults of the RTL. Both are
fixed in the RTL (specification, section 7) and covered as the following
table gives. On the RTL before the fix, each cover run fails.

.. table:: Faults found at the ports

   ====  ========  ==================================================  ==================================================  ============================================
   #     Severity  Failing case                                        Fix                                                 Cover
   ====  ========  ==================================================  ==================================================  ============================================
   U1    serious   A 19-digit match with a separator between every     The mask window's oldest beat keeps lanes 10 to     bench ``test=segments``: that frame with
                   two digits, its first digit in lane 10 and its      15, since a match reaches 38 bytes behind the       each ending, and fully separated 19-digit
                   run ended by ``-x``, ``--`` or space and hyphen,    byte that ends its run (specification, section      matches from every lane with four endings,
                   so that the end is seen in lane 0 three beats       9).                                                 on the RTL and both netlists
                   later: the first digit leaves unmasked, and the
                   checksum is corrected for 14 digits.
   U2    serious   ``mbist_done`` and ``mbist_fail`` rise on one       ``mbist_fail`` settles four ``clk`` cycles before   bench ``test=bist_stuck``: the order at the
                   ``clk`` edge and reach ``STATUS`` through separate  ``mbist_done`` rises and holds four after it        ports in every run, and a run ended by a
                   synchronizer flops, so with wire skew or a late     falls, more than one ``hclk`` period plus the       core reset with ``mbist_en`` high; the
                   first stage one read shows a failing run done       crossing's bound (specification, section 6.4).      crossing's reason in the sign-off
                   and passing.                                                                                            configuration
   ====  ========  ==================================================  ==================================================  ============================================
