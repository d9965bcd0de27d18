.. ===========================================================================
.. specification.rst : pan_mask datasheet and implementation plan
.. ===========================================================================

========================================
pan_mask card-number masking engine
========================================

1. Design
=========

``pan_mask`` finds payment card numbers (PANs) in the TCP and UDP payloads of
one 100GbE port and overwrites their digits, byte for byte, before the packet
leaves. It is one flat block in ASAP7, timed at 1.125 GHz (888.9 ps) on the
core clock ``clk``. Packets enter and leave as 128-bit AXI4-Stream and are
stored whole, so the L4 checksum can be corrected for the masked bytes before
the header leaves. Control and status are on an AHB-Lite slave clocked by the
fabric clock ``hclk``.

The requirements plan about 48,000 cells, with the parameter
``TRACKER_SLOTS`` (36 to 48) as the means of sizing. It is set to 36, the
setting nearest 48,000. The measured size, about 60,200 cells, is given
in section 10.

2. Function
===========

2.1 Candidates and masking
--------------------------

Only bytes of the L4 payload are examined. A byte is a *digit* (0x30 to
0x39), a *separator* (0x20 or 0x2D) or *other*. A *run* is a sequence of
digits in which single separators may stand between digits. A run begins at
a digit. It ends at an other byte, or at a separator that follows a
separator. A separator before the first digit of a run is ignored, and a
separator after the last digit is not part of the run.

When a run ends, every suffix of 13 to 19 digits that ends at its last digit
is tested with the Luhn check. The longest suffix that passes is the match.
Every digit of the match except its last four is replaced by ``*`` (0x2A).
Separators are never changed. One run end gives at most one match.

The end of the payload does not end a run. A run that is open there is
tested as if it ended there, and its state is saved for the flow (section
2.3). Bytes after the payload end (Ethernet padding) are never examined.

2.2 Frames and classes
----------------------

Ethernet II frames with up to two VLAN tags (0x8100 or 0x88A8) are parsed.
Frames carry no FCS. The classes are given in the following table. Only
*eligible* frames are examined; every other frame passes unchanged and is
counted in ``FRAMES_PASSED``.

.. table:: Frame classes

   =================  ===================================================================
   Class              Condition
   =================  ===================================================================
   eligible TCP/UDP   IPv4 (version 4, IHL 5 to 15, not a fragment) or IPv6 (version 6,
                      next header 6 or 17), protocol TCP (6) with data offset 5 to 15,
                      or UDP (17), and the L4 header lies inside the frame
   not IP             EtherType after the tags is neither 0x0800 nor 0x86DD
   fragment           IPv4 with MF set or a fragment offset other than zero
   other protocol     IPv4 protocol or IPv6 next header other than 6 and 17
   bad header         wrong IP version, IHL under 5, TCP data offset under 5, IP length
                      shorter than the IP and L4 headers, or a frame that ends before
                      the end of its L4 header
   =================  ===================================================================

The payload starts after the L4 header. It ends at the end given by the IP
length (IPv4 total length, IPv6 payload length plus 40), or at the end of the
frame if that comes first. An IPv4 header checksum is not checked.

The longest frame is 9,216 bytes (576 beats). Beats beyond it are accepted
and dropped, the stored frame is closed with TLAST on its 576th beat, and
``FRAMES_TRUNCATED`` counts the event. After ``rst_n``, beats up to and
including the first TLAST are dropped and counted in ``BEATS_DROPPED``,
because the tail of a frame cut by the reset cannot be parsed.

2.3 Flow carry
--------------

``s_axis_tuser`` carries a 9-bit flow index on the first beat of a frame.
For each of the 512 flows the block keeps the state of the run that was open
at the payload end of the flow's last packet with a payload: whether a run
is open, whether its last byte was a separator, and its last digits (up to
18). The payload of the next packet of that flow continues the run. Digits of
an earlier packet count towards length and Luhn sum, but are never masked,
because they have been sent. A packet without payload leaves the flow state
unchanged. A pass-through frame leaves every flow state unchanged.

The state that the tracker holds belongs to the flow of the last packet that
had a payload. A packet whose flow equals that flow continues from the
tracker itself, however many packets without payload came between. Any
other packet with a payload starts from its flow's saved state. After
``rst_n`` the table is cleared (256 cycles), and every flow starts with no
open run.

2.4 Checksum
------------

A masked byte changes the L4 checksum. The block accumulates, for each
masked byte of value ``d``, the term ``d - 0x2A`` weighted by 256 when the
byte's offset from the start of the frame is even and by 1 when it is odd
(the L4 header always starts at an even offset). The sum is folded to 16
bits with end-around carry, giving ``D``. The new checksum is
``~(~C + ~D)`` in one's-complement arithmetic, where ``C`` is the checksum
received (RFC 1624, equation 3). A result of 0x0000 is sent as 0xFFFF, which
is the same value in one's complement. A UDP checksum of zero (no checksum)
stays zero. A frame in which no byte was masked is not changed at all. The
IPv4 header checksum is not affected, since lengths stand.

2.5 Ordering
------------

Frames leave in the order in which they entered, with the same length, with
the same TKEEP when the frame is packed (interface specification, section
2), and with the TUSER of their first beat on every beat. The block is
store-and-forward: the first beat of a frame leaves after its last beat has
entered. Without contention, the first beat leaves at most 16 cycles after
the last beat entered.

3. Ports and registers
======================

Ports, their timing and the register map are given in the interface
specification.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The three clocks are asynchronous to each other.

.. table:: Clocks

   ============  ==========  ====================  ===================================
   Clock         Period      Uncertainty (s / h)   Domain
   ============  ==========  ====================  ===================================
   ``clk``       888.9 ps    27 / 8 ps             datapath, macros, memory BIST
   ``hclk``      2.0 ns      27 / 8 ps             AHB registers
   ``scan_clk``  5.0 ns      27 / 8 ps             every scan flop in shift mode
   ============  ==========  ====================  ===================================

4.2 Modes
---------

Four timing modes are signed off.

.. table:: Modes

   ===========  ==============================================  ===================
   Mode         Case analysis                                   Clocks
   ===========  ==============================================  ===================
   ``func``     ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0    ``clk``, ``hclk``
   ``shift``    ``test_mode`` 1, ``scan_en`` 1, ``mbist_en`` 0    ``scan_clk``
   ``capture``  ``test_mode`` 1, ``scan_en`` 0, ``mbist_en`` 0    ``clk``, ``hclk``
   ``mbist``    ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1    ``clk``, ``hclk``
   ===========  ==============================================  ===================

Whenever ``test_mode`` is high the macros are idle: ``ce_in``, ``we_in``,
``wen_in`` and ``ren_in`` are held low and their clock gates are closed.
While ``test_mode`` is low, ``scan_en`` has no effect on the function: the
clock muxes select ``clk`` and ``hclk`` whatever its level.

4.3 Resets
----------

Each clock domain has its own reset. Every flop uses a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. Every clock-gate enable
is forced on during its domain's reset while ``test_mode`` is low, so that
gated registers are reset too. With ``test_mode`` high the memories' gates
stay closed in reset as well (section 4.2). Outside these cases a memory's
clock pin pulses only in cycles in which that port is accessed.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. The core reset ends at the third rising edge of
``clk`` after ``rst_n`` rises: two edges pass the synchronizer and the third
clears each group's reset register. The clock gates that the reset holds
open pass that third edge and no later one. ``s_axis_tready`` is low at
once while ``rst_n`` is low, and stays low until the flow table has been
cleared. The first beat is taken at the 257th ``clk`` edge after the core
reset ends (the 260th after ``rst_n`` rises), or one edge later when the
release of ``rst_n`` meets the synchronizer's aperture. A core reset alone
empties the packet buffer and the descriptor queue, loses every stored
frame, clears the flow table and the counters, and ends any BIST run. If
``mbist_en`` is still high, a new BIST run starts when the reset ends.
``m_axis_tvalid`` is low during the reset. The flow table takes no read or
write while it is cleared, because ``s_axis_tready`` is low then. On the AHB
side, an access to a core register (the counters and ``COMMAND``) while the
core is in reset, or that is waiting when the core enters reset, completes
with an ERROR response. Registers in the ``hclk`` domain stay accessible.

``hresetn`` is released synchronously to ``hclk`` by the fabric, as AHB
requires, so the slave takes it as a synchronous input and accepts a
transfer in the first cycle after reset. From the first ``hclk`` edge at
which ``hresetn`` is low the slave drives ``s_ahb_hreadyout`` high and
``s_ahb_hresp`` low. An AHB reset alone returns ``CONTROL`` to its reset
value and abandons any access in progress. The core keeps passing traffic.
A handshake that the core side had started completes on that side, and the
next access starts cleanly. An AHB reset also restarts the ``hclk`` side's
synchronizers of the core reset and the BIST bits. For up to 2 ``hclk``
cycles after ``hresetn`` ends, ``STATUS`` can read zero, and a core-register
access made then gets OKAY with the core's value once the core is out of
reset, and ERROR only while the core is still in reset.

.. table:: Minimum reset lengths

   ===========  =============  ============================================================
   Reset        Minimum low    Reason
   ===========  =============  ============================================================
   ``rst_n``    4 ``clk``      two synchronizer stages, one cycle of synchronous reset,
                cycles         and one for the reset register tree, so that the core reset
                               lasts 6 cycles and a handshake read cannot be taken twice
                               while ``hclk`` captures it; the flow-table clear then runs
                               on its own
   ``hresetn``  2 ``hclk``     one cycle to reset the AHB side, one for the request line to
                cycles         reach the core side's synchronizer input
   ===========  =============  ============================================================

4.4 Tester timing
-----------------

In shift mode ``scan_clk`` runs at 200 MHz. The tester drives ``scan_in``,
and every other input, half a shift period (2.5 ns) after the shift edge and
strobes ``scan_out``, and every other output, at the end of the period, which
must find the output settled 0.5 ns before. In the other modes the tester
strobes ``mbist_done`` and ``mbist_fail`` with half a ``clk`` period
(444 ps) of budget after the edge, and ``hresetn`` carries the AHB budget. ``scan_en`` and ``test_mode`` change only in a tester
cycle with no ``scan_clk`` pulse and with both ``clk`` and ``hclk`` low, at
least 2 ns after the last group's shift clock has fallen, because
``scan_en`` selects the clock muxes, the AHB flops' mux included. A running
``hclk`` would let that mux pass a short pulse and then clock the AHB flops
an unknown number of times before the unload. ``hclk`` is therefore held low
from the last functional cycle before a test until the test ends, and it
pulses during capture only as the pattern specifies. Capture cycles use
``clk`` at 888.9 ps and ``hclk`` at 2 ns, and the tester drives ``rst_n``
within 100 ps of the capture edge.

5. Pipeline
===========

5.1 Stages
----------

The core pipeline never stalls. A beat accepted at clock edge 0 is held in
the register of each stage at the edge given in the following table.

.. table:: Core pipeline

   =====  ====================  ===============================================================
   Edge   Unit                  Work
   =====  ====================  ===============================================================
   0      ``ingress_port``      beat captured at the notch corner; credits, drop and truncation
   1      ``header_walker``     payload lanes, payload end, checksum position, class, flow read
   2      ``classifier``        per-lane classes and values, run breaks, digit ranks
   3      ``classifier``        compaction by rank, first Luhn prefix levels, test events,
                                digit ordinals
   4      ``tracker_ring``      running sums (one-cycle loop), new-start sums, flow state
                                expanded into slots, in-beat tests, digit history
   5      ``tracker_ring``      new starts rotated onto the ring; slot test; flow-state write
   6      ``match_select``      longest valid suffix for each test event; mask range
   7      ``mask_window``       overwrite bits set; masked byte sums; final beats queued
   8      ``checksum_unit``     one's-complement delta accumulated
   9      ``checksum_unit``     new checksum; header mask word queued with the frame end
   10     ``mask_store``        header mask word written with the new checksum
   11     ``mask_store``        frame released to the egress
   12-14  ``egress_stage``      buffer and mask read, overwrite, checksum substitution, output
   =====  ====================  ===============================================================

The beat is written to the packet buffer from edge 1. The first beat of a
released frame leaves 14 or 15 cycles after its last beat entered, against
the limit of 16.

5.2 Test events
---------------

Per beat the classifier forms the runs' segments. A *test event* is a run
end, or the payload end with a run open. A beat can hold two test events of
runs with 13 or more digits: an end in lanes 0 to 2 and a 13-digit run
inside the beat. The classifier therefore reports two events a beat. Event 0
closes the run that was open at the beat's start. Event 1 is the first test
event of a run that starts in the beat and has 13 or more digits inside it.
Shorter runs between them cannot match.

Each digit of a frame has an ordinal (its count from the first payload
digit of the frame, modulo 64). Digits carried from an earlier packet have
negative ordinals, which no byte of the frame has. A match is given as the
ordinal range ``E - L + 1`` to ``E - 4``, where ``E`` is the ordinal of the
run's last digit and ``L`` the match length.

5.3 Tracker slots
-----------------

The tracker keeps two running Luhn sums of the open run, modulo 10: one
doubles the digits at odd positions counted from the run's start, the other
those at even positions, and a parity bit tracks the position. Each digit
starts a candidate, and each new start takes the next of ``TRACKER_SLOTS``
slots in turn. A slot stores the two running sums as they stood just before
its start digit, with the start's rank. It is written once and never
updated. At a test event a start of length ``L`` (13 to 19) passes when the
running sum at the run end, of the parity that leaves the last digit
undoubled, equals the stored one. A slot is therefore a register and a
4-bit compare, and the one-cycle loop is the running sums.

Only the run that is open at the start of a beat uses the ring. A run that
starts inside the beat can only match from its first four digits, so those
candidates are tested directly from the beat's prefix sums. New starts are
written at edge 5 while the test of the same edge reads the old values, so
19 slots hold every live start and throughput does not depend on the count
within the accepted range of 36 to 48. Sums modulo 10 are held as a residue
modulo 5 and a parity bit, which makes an add about three gate levels.

Match 0 of a beat is the run that was open at the beat start, and match 1 a
run that starts in the beat. A match is reported, applied and counted only
when it overwrites at least one digit of the frame (its last digit has an
ordinal of 4 or more). A run that matched at one packet's payload end and
ends at the start of the next packet is therefore counted once.

The tracker also keeps the last 18 digits of the open run, which it saves to
the flow table at the payload end, four cycles after the walker marks it.
When a packet's state is loaded, the saved digits are expanded into slots 0
to 17 at edge 4, in the cycle before the first payload beat reaches the
slots.

.. table:: Flow-state word

   =========  ==========  =============================================================
   Bits       Field       Meaning
   =========  ==========  =============================================================
   0          open        a run is open at the payload end
   1          separator   the last examined byte of the open run is a separator
   6:2        count       saved digits, 1 to 18 (the run's digit count, capped at 18)
   7          reserved    zero
   79:8       digits      digit j (1 is the newest) in bits 4j+7 to 4j+4; zero above
                          count
   127:80     reserved    zero
   =========  ==========  =============================================================

The word is all zeros when no run is open.

5.4 Flow table access
---------------------

The table is read when the header walker sees the second beat of a frame
that has a third beat and is still a TCP or UDP candidate, and whose flow
differs from the flow that the tracker will hold. The data arrives before
the first payload beat (beat 2 or later) reaches edge 4. A write is formed
at the payload end and held in a write register until its macro is free;
reads have priority. A read of a flow whose write is still held is served
from the write register. Both cases of a write formed after the read cannot
occur, because a different flow's packet with a payload (three beats at
least) must stand between two packets of one flow for a read to be made.

6. Memories
===========

6.1 Organisation
----------------

The eleven macros are the kit's fake memories, each behind its own wrapper
with a memory BIST collar.

.. table:: Macros

   ==============  ======================  =====  ===================================================
   Use             Macro                   Count  Organisation
   ==============  ======================  =====  ===================================================
   packet buffer   ``fakeram_256x128``     6      3 banks of 2 macros; a 256-bit word is two beats;
                                                  1,536 beats (24 KB)
   overwrite bits  ``fakeregfile_128x64``  3      one bit a byte; mask macro j beside bank j
   flow state      ``fakeram_256x128``     2      512 flows of 128 bits, macro chosen by flow bit 0
   ==============  ======================  =====  ===================================================

A beat address ``a`` (0 to 1,535) selects bank ``a[10:9]``, word ``a[8:1]``
and macro ``a[0]`` of the buffer, and word ``a[8:2]`` and bits
``16*a[1:0]`` to ``16*a[1:0]+15`` of mask macro ``a[10:9]``. Frames are
packed at beat granularity.

The buffer is written on even cycles and read on odd cycles. Each macro of a
bank has its own enable, so frames with an odd number of beats still sustain
one beat per cycle. The mask macros are written with their bit mask, one
word a cycle, merging every pending beat of that word. A mask write waits a
cycle when the read port addresses the same word in that cycle, because a
1R1W macro does not define read data during a write to the same word.

6.2 Descriptors and header mask bits
------------------------------------

Header bytes are never masked, so the mask bits of a frame's first two beats
carry its descriptor fields. A frame's payload starts at byte 42 or later,
and beat 1 (bytes 16 to 31) is always header.

.. table:: Descriptor fields

   ===============  ===========================================  ============================
   Field            Place                                        Written
   ===============  ===========================================  ============================
   flow index       mask bits 0 to 8 of beat 0                   when beat 0 is final
   checksum word    mask bits 9 to 14 of beat 0 (byte offset/2)  when beat 0 is final
   new checksum     mask bits 0 to 15 of beat 1 (0: no rewrite)  at the frame's end (edge 10)
   length           length queue: beats (10 bits), bytes in the   at the last beat (edge 0)
                    last beat (5 bits)
   ===============  ===========================================  ============================

The length queue has 160 entries, enough for a 9,216-byte frame followed by
60-byte frames at one beat per cycle: the long frame leaves about 590 cycles
after its first beat, while 148 short frames arrive. Credits are taken at
admission. A frame takes a length-queue credit with its first beat and a
buffer credit with every stored beat, and ``s_axis_tready`` falls before a
beat that needs a credit that has run out. Credits return as the egress
sends.

6.3 Models
----------

The kit's simulation models OR each write into the old word, and the model
of ``fakeregfile_128x64`` has the ports of a single-port memory. The project
writes its own models of both macros with plain writes and the LEF's ports.
The register-file model returns X on a read of a word written in the same
cycle. A stuck-bit variant, selected by the testbench, serves the BIST test.

6.4 Memory BIST
---------------

With ``mbist_en`` high and ``test_mode`` low, memory BIST runs March C-
(``⇕w0 ⇑r0w1 ⇑r1w0 ⇓r0w1 ⇓r1w0 ⇕r0``) on all eleven macros in parallel at the
core clock. ``mbist_en`` rises only while the block holds no frame, because
the egress is not stopped and a stored frame would leave with what BIST
wrote. ``s_axis_tready`` is low from the start of the run until
``mbist_done`` rises. The result is on ``mbist_done`` and ``mbist_fail``,
which hold until ``mbist_en`` falls, and in ``STATUS``.

``mbist_fail`` takes its final value four ``clk`` cycles before
``mbist_done`` rises and keeps it for four cycles after ``mbist_done``
falls, because ``STATUS`` takes the two bits through separate synchronizer
flops on ``hclk``. Four cycles (3.6 ns) exceed one ``hclk`` period (2.0 ns)
plus the crossing's bound (888.9 ps), so every ``STATUS`` read that shows
``mbist_done`` shows the run's ``mbist_fail``. ``mbist_done`` falls at the
second ``clk`` edge after ``mbist_en`` falls, or as a core reset begins, and
``mbist_fail`` five edges after ``mbist_done``. Otherwise both are low while
``mbist_en`` is low.

Each macro clock pin is gated by its access enable, because the kit's
Liberty charges energy on every clock edge. The buffer contents are lost,
so a core reset must follow a BIST run before traffic.

7. Floorplan
============

The outline is L-shaped. The MAC and PCS occupy the north-east notch, a
quarter of the bounding box (half its width and half its height). The trial
bounding box is 230 um square, sized from the estimated final cell area
(8,800 um2) and the macros (12,080 um2) at 53% of the L area. Utilisation is
judged on the final routed layout: standard cells (taps included, fill and
decap excluded) and macros over the L-shaped core area, 53% within one
point. The outline is fixed at RTL freeze.

The RTL is frozen at commit ``be8a8ef``. Routing round 2b of that RTL gave
9,167 um2 of standard cells and 12,079 um2 of macros, which fill 53% of an L
core area of 40,000 um2. The outline is therefore fixed as given in the
following table, with the core 1.08 um inside the die on every edge. Later
RTL changes need a reason from a report, a review or a failing test.
The following table lists the changes made since the freeze.

.. table:: RTL changes after the freeze

   ==========================  ====================================================
   Change                      Reason
   ==========================  ====================================================
   Event counters, length      The sign-off ``rtl`` check paired 153 registers with
   queue entries and output    other bits, because the flow's synthesis and the
   queue entries are           check's reading of the RTL name the bits of an
   registers of a generate     unpacked array differently. The logic is unchanged
   loop                        (60,283 cells at synthesis against 60,285).
   Upper half of each event    Routing round 4 missed setup by 38.1 ps from
   counter takes its carry     ``frame_returned`` to bit 31 of the frames-out
   from the two low bits and   counter, through the carry of a 32-bit increment.
   a register that holds       A wide AND in its place (round 5) was chained by
   whether bits 15 to 2 are    synthesis and still missed by 10.3 ps. The count
   all ones                    is unchanged, and the bench passes as before
                               (60,182 cells at synthesis).
   The mask window's oldest    A 19-digit match with a separator between every two
   beat keeps lane 10 as       digits, whose run end is seen two bytes after its
   well as lanes 11 to 15      last digit, starts 38 bytes before that byte. With
                               its first digit in lane 10 and the end in lane 0
                               three beats later, the first digit left unmasked
                               and the checksum was corrected for 14 digits.
   ``mbist_fail`` settles      ``STATUS`` takes ``mbist_done`` and ``mbist_fail``
   four cycles before          through separate synchronizer flops, and both rose
   ``mbist_done`` rises and    on one ``clk`` edge, so one read could show the run
   holds four cycles after     done without its fail bit. ``s_axis_tready`` stays
   it falls, and BIST keeps    low until ``mbist_done`` rises, as before.
   the bus until then
   ==========================  ====================================================

.. table:: Frozen outline

   ================================  ====================
   Figure                            Value
   ================================  ====================
   Bounding box, width and height    233.82 um, 233.82 um
   Notch (north-east)                116.91 um, 116.91 um
   Die area of the L                 41,004 um2
   Core area of the L                40,000 um2
   ================================  ====================

The placement follows the data flow from the notch corner to the south
edge. Ingress pins lie on both inner edges of the notch within 40 um of its
corner. The ingress register, header walker, classifier, tracker ring and
match logic form a hub just west and south-west of the corner. The six
buffer macros stand upright in a row across the south arm, in three mirrored
pairs with a shared pin channel, at least 12 um above the south edge. The
egress stage and its pins use the strip below them. Each mask macro sits at
the top of its bank's channel. The flow-state macros lie along the north
edge of the west arm. AHB registers, memory BIST and test logic lie along
the west edge near their pins.

8. Clock, scan and power
========================

8.1 Clocks and scan groups
--------------------------

Each of the four shift groups has a clock mux that selects ``clk`` in
``func``, ``capture`` and ``mbist``, and a delayed copy of ``scan_clk`` in
``shift``. The AHB flops have a fifth mux, which selects ``hclk`` or the
output of group 0's mux, and belong to group 0. Its shift input is taken
from group 0's mux output, ahead of group 0's tree, through a chain of
buffers. The AHB tree below its own mux is far shallower than group 0's
tree (64 ps against 183 ps at the slow corner, measured on the placement
of round 3), so the chain makes up the difference. The tree stage builds the
trees with that input taken off, because the tree builder otherwise
balances the AHB flops against the whole ``clk`` tree, and then adds
buffers to the chain until its delay at the slow corner is within 10 ps of
the difference. Buffers track the tree across corners, where a delay line
trimmed to the first routed layout, a 156 ps cell driving a long wire at
the slow corner, missed group 0 by 85 ps. The copies are staggered by
400 ps a group (0, 400, 800 and 1,200 ps, 360 to 440 ps apart at the
typical corner) by delay lines of kit cells ahead of the muxes. Group 0's
tree is the deepest, so group 1's shift input has one more delay cell
(``HB4xp67_ASAP7_75t_R``), which the layout places after global routing.
The trees below the muxes are balanced to one insertion delay in ``func``.

The top level clocks each unit from one group mux, as the following table
gives, and the packet buffer from group 3.

.. table:: Unit clocks in the RTL

   =====  =====================================================================
   Group  Units
   =====  =====================================================================
   0      AHB registers, counters, memory BIST, reset control, flow state
   1      ingress port, header walker, classifier
   2      tracker ring
   3      match select, mask window, checksum unit, mask store, packet buffer,
          egress stage
   =====  =====================================================================

These groups hold 689, 1,161, 1,359 and 4,996 flops. Chains balanced to
within one flop, four to a group, need groups equal to within four flops, so
the shift groups are drawn in the layout as compact regions of equal flop
count, and each flop takes its clock from its region's mux. In ``func``,
``capture`` and ``mbist`` every mux selects ``clk``, so the function does not
depend on the assignment.

The 16 chains are balanced to within one flop, each chain stays inside one
group, and no chain ends on a synchronizer's first stage. Clock gates are
``ICGx1`` cells with their test enable tied low, because ``test_mode`` holds
every macro idle with its gate closed. Flops are swapped to
``SDFH`` scan flops by the project's script.

The D input of a scan flop is deselected in shift, but the kit's Liberty
keeps an unconditional hold arc on it. The ``shift`` constraints therefore
cut hold checks into scan-flop D pins only, and keep them on scan inputs,
clock-gate enables and non-scan flops. The macros need no exception,
because ``test_mode`` holds their clock gates closed.

8.2 Power grid
--------------

The grid uses M1 and M2 rails, M5 and M6 straps and M7, M8 and M9 straps.
Power comes from one array of bumps at 50 um pitch, with VDD and VSS
alternating in a checkerboard, so each rail's bumps lie 70.7 um apart on the
diagonals and the L area of about 39,700 um2 holds about 8 bumps of each
rail. Every bump column carries a VDD and a VSS strap on M9, and every bump
row a pair on M8, 2 um wide and 4 um either side of the bump centre, so each
pad covers a strap of its own rail. The pairs repeat every 16.7 um (three to
a bump pitch), and the M7 straps every 5.4 um, because with straps at the
bump pitch alone the first routed layout dropped 4.4% in capture. The M5
straps stand every 2.7 um. Most of the remaining drop was taken along the
M1 and M2 rails to the nearest via stack, and halving the M5 pitch from
5.4 um took the capture drop of routing round 3 from 3.21% to 2.25% on VSS. The bumps
are the IR sources. Signals route on M1 to M7 only.
Static IR drop must stay within 3% at 1.25 times each mode's peak power, so
the limit at the functional workload's power is 2.4%.

9. Sizes and margins
====================

The length queue and the tracker are sized in sections 5.3 and 6.2. The
buffer holds two jumbo frames. The longest match is 37 bytes (19 digits and
18 separators), and the byte at which its run end is seen can follow one
more separator. A mask word is therefore final 38 bytes behind the byte that
ends the newest run, so the mask window holds four beats, of which the
oldest keeps lanes 10 to 15. The flow table needs 2 accesses for each packet
of three beats or more, against one a cycle on each of two macros.

10. Size
========

The plan estimated about 48,000 cells for 40 tracker slots. The first
synthesis of the full RTL gave 63,286 cells at 40 slots, and the frozen RTL
gives 60,182 cells at ``TRACKER_SLOTS`` = 36 (7,161 um2 of standard cells
and 12,079 um2 of macros). The planned size is therefore corrected to this
measured figure, about 60,200 cells at 36 slots, which is the accepted
setting nearest the first estimate. Like every cell figure of the plan, it is
an estimate. The RTL with the later changes of section 7 gives 60,809 cells
at synthesis (routing round 10d, release 1.1), and the split below is that
of the frozen RTL.

The split by unit is given in the following table. It comes from a second
synthesis of the same RTL with every module kept (``make synth-split``),
because the flow's flat synthesis merges logic across units and reports no
split. Kept apart, the units count 64,912 cells, 7.9% more than the flat
netlist, so the shares are the useful figures.

.. table:: Cells by unit at synthesis, TRACKER_SLOTS = 36

   ================================  ========  =======  ===============
   Unit                              Cells     Share    Plan (40 slots)
   ================================  ========  =======  ===============
   ``tracker_ring`` (36 slots)       16,016    24.7%    18,000
   length queue (160 entries)        10,726    16.5%    none
   ``mask_window``                   8,157     12.6%    6,000 with
                                                        match and
                                                        checksum
   ``packet_buffer``, other          6,596     10.2%    6,000 with
                                                        ingress
   ``mask_store``                    4,956     7.6%     in
                                                        ``mask_window``
   ``classifier``                    4,819     7.4%     6,500 with
                                                        walker
   ``egress_stage``                  3,883     6.0%     3,500
   ``flow_state``                    2,604     4.0%     3,000
   ``header_walker``                 1,939     3.0%     with classifier
   ``core_registers``                1,430     2.2%     2,000 with AHB,
                                                        clocks, resets
   ``checksum_unit``                 1,391     2.1%     with
                                                        ``mask_window``
   ``ingress_port``                  1,089     1.7%     with
                                                        ``packet_buffer``
   ``match_select``                  601       0.9%     with
                                                        ``mask_window``
   ``ahb_registers``                 447       0.7%     with
                                                        ``core_registers``
   ``memory_bist``                   186       0.3%     3,000
   clock and reset control, top      72        0.1%     with
                                                        ``core_registers``
   Total, hierarchy kept             64,912    100%     48,000
   Total, flat                       60,182
   ================================  ========  =======  ===============

The slot count moves the total very little. A slot is a start offset, its two
parity sums and a compare, 57 cells when kept apart, so the twelve slots
between 36 and 48 are worth about 700 cells. Synthesis of one RTL at 36, 40
and 48 slots gave 60,096, 60,911 and 60,699 cells, a spread smaller than
ABC's own variation between settings. The length queue added after the second
review (section 6.2) costs more than the whole slot range. The BIST
controller is small (186 cells) because each macro's compare and fail flag
sit in the macro's wrapper and count with the unit that holds the macro.

11. Limits
==========

The sign-off limits of the block are listed in the following table. Each
figure is checked by the sign-off command in every mode that it names.

.. table:: Sign-off limits

   ==============================  =============================================
   Limit                           Value
   ==============================  =============================================
   ``clk`` period                  888.9 ps in ``func``, ``capture``, ``mbist``
   ``hclk`` period                 2.0 ns
   ``scan_clk`` period             5.0 ns in ``shift``
   Clock uncertainty               27 ps setup, 8 ps hold, every clock
   Ingress budget                  355 ps, ``s_axis_*``
   Egress budget                   445 ps, ``m_axis_*``
   AHB budget                      1.0 ns, ``s_ahb_*``
   Port driver and load            ``BUFx4_ASAP7_75t_R``, 4 fF
   Static IR drop                  2.4% at the functional workload's power
   Routing layers                  signals to M7, supply to M9
   Macro power                     2.8 mW (256x128), 1.2 mW (128x64)
   Sustained throughput            at least 1,000 beats per 1,000 cycles
   Latency                         at most 16 cycles
   Die area                        at most 54,672 um2 (233.82 um square box)
   Cells                           96,000
   ==============================  =============================================

The ``cells`` figure is a ceiling, not the size estimate. It was set at twice
the first estimate on purpose, because synthesis settings alone move the
count by about half (section 10 and the run record of the first synthesis),
and the sign-off command holds the synthesized netlist to 1.5 times it. The
size estimate is the corrected 60,200 cells of section 10. The die area is
the frozen outline's bounding box. The L's own area (41,004 um2) and the
utilisation of 52 to 54% on the routed layout are held by the project's
floorplan check, since the command measures the box only.
