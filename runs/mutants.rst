.. ===========================================================================
.. mutants.rst : mutant check on the RTL and its survivors
.. ===========================================================================

==================
Mutants, first run
==================

``signoff run --only mutants`` was run on the full RTL with the twelve bench
runs. The first run caught 21 of 30 mutants of the draw over all modules
and 17 of 20 in control logic (bars 26 and 14). Two tests were then added
from the specification: ``scan_en`` held high with ``test_mode`` low through
traffic (``+test=random``; the specification, section 4.2), and runs carried
across two flow-table loads (``+test=carry``). They caught mutants 24 and 29.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 237 s
           fail all: 76 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The seven survivors of the draw over all modules are given in the following
table, with the reason that no bench run on the RTL reaches them. None was
removed by a change of the design.

.. table:: Survivors

   ====  ==========================================  ==================================================
   #     Mutant                                      Why no bench run reaches it
   ====  ==========================================  ==================================================
   3     ``~test_mode`` stuck at 1 in a register     It differs only with ``test_mode`` high, where the
         file's write-gate enable                    write enable is already held low. No output
                                                     changes.
   4     a bit of ``final_data``'s reset value       ``final_data`` is loaded in the cycle its valid
                                                     rises, so the reset value is never read.
   11    bit 22 of one SRAM's BIST compare stuck at  Needs a fault in exactly that bit of that macro;
         0                                           the stuck-bit model faults every macro alike and
                                                     ``mbist_fail`` is their OR.
   19,   the shift copies of ``scan_clk`` into the   Act only in shift mode with ``scan_clk`` running;
   27    group muxes stuck                           the RTL has no chains (``scan_out`` is tied low),
                                                     so only the netlist's scan simulation shows them.
   21    a bit of the expansion of carried digit 16  Carried starts 15 to 18 can never give a match,
                                                     since a match must overwrite at least one digit
                                                     of the frame (five new digits) within 19. No
                                                     output changes.
   22    an SRAM clock-gate enable stuck at 1        The macro is clocked with ``ce`` low and does
                                                     nothing. No output changes.
   ====  ==========================================  ==================================================

Mutants 3, 4, 21 and 22 change no output, but the command's proof that
would replace them did not finish on this design ("0 others proved
equivalent"). The check stays open in ``signoff/pending``.

Survivor 21 shows a weakness of the design: the flow table keeps 18 carried
digits, while only the newest 14 can take part in a match that overwrites a
digit of a later frame. The expansion of the other four costs cells and
serves the saved state only.

Second run
==========

The bench then gained a visit to shift mode in the ``random`` run (``clk``
stopped, ``test_mode`` and ``scan_en`` raised with ``hclk`` low, ``clk``
running, the pins lowered the same way, no output changing at any step),
and eleven BIST runs in ``bist_stuck`` with one stuck bit in one macro and
the other ten clean. They caught survivors 27 and 11.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught
   control: 17 of 20 (at least 14)

Survivor 19 differs only when ``scan_clk`` pulses in shift. The RTL has no
chains, so such a pulse is a functional edge there, while the netlist
shifts chain data; a bench run must pass on both (gatesim), so it cannot
expect one value. The netlist's scan simulation covers the shift clocks.
Survivors 3, 4, 21 and 22 are as before. The BIST runs test 11 of the
1,216 compare bits, so a stuck compare bit elsewhere would survive.

Third run, after the register change
====================================

The event counters and the length-queue and output-queue entries became
registers of generate loops after the RTL freeze (the specification,
section 7). The mutant check was run again on that RTL
(``make mutants``). The draw holds the same mutants, with survivor 19 of
the second run now numbered 20, and the result is unchanged.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Survivors 3, 4, 21 and 22 change no output, and 20 is survivor 19 above.
The check stays open in ``signoff/pending``.

Fourth run
==========

The specification gates each macro clock pin by its access enable (section
6.4), forces every clock-gate enable on during its domain's reset (section
4.3), and keeps the macros idle with their gates closed whenever
``test_mode`` is high (section 4.2). No test checked this before. The macro
models now count every clock edge that finds the port's access enable low,
and the bench fails at the first one outside a core reset with ``test_mode``
low. The count sits in the models, so the check runs unchanged on a netlist.
Every run but ``workload`` also ends with 8 capture cycles inside a core
reset, where the reset alone would open the gates. These checks caught
survivor 22, mutant 102 of the control draw (both an SRAM gate enable stuck
at 1) and survivor 3, which shows only in those capture cycles.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 200 s
           fail pending/all: nothing fails under the pending row pan_mask:mutants:all: remove the row
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Both draws now pass their bars. The check fails only because the row of
``signoff/pending`` that covered the draw over all modules has nothing
left to cover.

The RTL of this run carries the split counter carry of ``core_registers``.
That moved one draw: mutant 20 is now a constant of the ``COMMAND`` decode,
which is caught, and the shift-copy survivor is now number 19.

The results before and after are given in the following table.

.. table:: Mutant results

   ========  ===========  ===========
   Draw      Third run    Fourth run
   ========  ===========  ===========
   all       25 of 30     27 of 30
   control   17 of 20     19 of 20
   ========  ===========  ===========

The control figure includes mutant 101, caught once the ``carry`` run
gained the case described below.

The survivors and their status are given in the following table.

.. table:: Survivors of the fourth run

   ====  ==========================================  ==================================================
   #     Mutant                                      Status
   ====  ==========================================  ==================================================
   4     a bit of ``final_data``'s reset value       No output changes. ``final_data`` is loaded
                                                     whenever ``final_valid`` can rise, and the mask
                                                     store writes its bits only under the valid and
                                                     the bit mask.
   19    the shift copy of ``scan_clk`` into group   Acts only when ``scan_clk`` pulses in shift, as
         1's mux stuck at 0                          survivor 19 of the second run.
   21    a bit of the expansion of carried digit 16  No output changes. It alters carried starts 16 to
                                                     18, and a reported match holds at least five
                                                     digits of the frame within 19, so it starts at
                                                     carried digit 14 or a newer one.
   92    the pop term of the mask queue's merge      No output that the specification defines
         inverted                                    changes. With one entry held back, an entry of
                                                     the same word is queued behind it instead of
                                                     merged. The masked writes leave the same word,
                                                     and frame ends are released in the same order,
                                                     one cycle later at most. No run reaches the
                                                     case, nor does a case of 900 short frames back
                                                     to back under egress back-pressure.
   101   the flow-state read strobe stuck at 1       An output changes. Caught by the ``carry`` run
                                                     once its case was added (below).
   ====  ==========================================  ==================================================

Mutant 101 reloads the read data in every cycle. The loaded state goes wrong
when a flow's read is served from the write register and the payload reaches
the tracker more than two cycles after the read, because the held write has
gone to the macro by then while the macro's read data still shows the word
from before it. That is the interface's case of packets of one flow with
another flow's packet between, with the write not yet made. It needs the
packet between to have three beats (UDP with up to 6 payload bytes), no idle
cycle from the first packet's last beat to the third packet's second beat,
and a third packet whose payload starts in beat 4 (TCP with data offset 8,
or IPv6). A case of twelve such triples, each completing a PAN in the third
packet, was written outside the run set. It fails on the mutant and passes
on the RTL:

.. code-block:: text

   BENCH FAIL egress mismatch in frame 2 beat 3 (run probe101, cycle 302, time 269000)

The ``carry`` run puts 4-beat frames between its pairs, which leave time for
the write, and the 3-beat packets of the ``random`` run carry their payload
in beat 2, so no run holds this case. It belongs in the ``carry`` run of the
case generator.

The ``carry`` run now ends with twelve such triples from the case generator,
with the expected egress from the reference model. The first packet is TCP
or UDP and holds 4 to 11 digits of a 16-digit PAN, the UDP frame between
holds 1 to 6 payload bytes, and the third packet is TCP with data offset 8
or over IPv6. The generator asserts that each triple gives another result
from the flow's word before the first packet. The run takes 5,545 cycles
instead of 5,348, and the bench and coverage checks pass. In the mutant
check that followed, the ``carry`` run caught mutant 101 at the first triple
(``egress mismatch in frame 700 beat 3``), and each triple alone after a
fresh start fails on the mutant and passes on the RTL. The draw over all
modules is unchanged, and the check still fails only on the pending row:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 302 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The macro clock check was seen to fail on copies of the RTL with a forced
gate enable. An SRAM gate held open outside ``test_mode`` fails at the first
edge after the first reset, and a register-file write gate without its
``test_mode`` term fails in the closing capture cycles:

.. code-block:: text

   BENCH FAIL macro clock edge without an access at pan_mask_tb.dut.u_packet_buffer.g_bank[0].g_macro[0].u_sram.u_ram.clk (time 12000), 6 in all (run segments, cycle 14, time 12000)
   BENCH FAIL macro clock edge without an access at pan_mask_tb.dut.u_mask_store.g_bank[0].u_regfile.u_regfile.wclk (time 2112994), 3 in all (run segments, cycle 2375, time 2113000)

The specification does not say in so many words which rule holds in a core
reset with ``test_mode`` high. The bench takes section 4.2's closed gates,
which section 8.1 repeats, since section 4.3 gives gated registers as its
reason and a macro has no reset. Nor does it give the cycle at which the
core reset ends, so the bench allows edges up to the fourth ``clk`` edge
after ``rst_n`` rises, from the parts of the minimum reset length. The
bench, coverage and mutant checks were run on the RTL. The netlist runs
(``gatesim``) were not, so the check has not yet been seen on a netlist.

Sign-off of routing round 7b
============================

The full sign-off of routing round 7b (RTL of commit ``a29736b``, the same
bench) ran the mutant check and the netlist runs (``gatesim``, 24 of 24)
with the macro clock check in the models:

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The survivors are 4, 21 and 92 of the table above and number 20, the shift
copy of ``scan_clk`` into group 1's mux stuck at 0, which is survivor 19
of that table under the draw's numbering for this RTL.

Macro clock check at the third edge
===================================

The specification now gives the cycle at which the core reset ends: the
third ``clk`` edge after ``rst_n`` rises, two at the synchronizer and one at
each group's reset register (section 4.3). The bench's macro clock check
had allowed edges up to the fourth, one more than the RTL forces, and now
allows up to the third. On a copy of the RTL whose group reset registers
hold the reset one cycle longer, the check with the fourth edge passed every
run, and the check with the third fails at the first reset:

.. code-block:: text

   BENCH FAIL macro clock edge without an access at pan_mask_tb.dut.u_mask_store.g_bank[0].u_regfile.u_regfile.wclk (time 11111), 14 in all (run random, cycle 13, time 12000)

On the design, the bench (17 of 17), the netlist runs (24 of 24), coverage
and the mutant check pass with the third edge. The draw and its survivors
are unchanged:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 142 s
   note: survivor 4 (all): rtl/mask_window.sv:210: bit 29 of a constant inverted in 'if (rst) begin', in the logic of u_mask_window.final_data
   note: survivor 20 (all): rtl/clock_mux.sv:21: u_clock_control.u_delay_group1.out stuck at 0 at pin B1 of u_clock_control.u_mux_group1.u_and_or
   note: survivor 21 (all): rtl/flow_expand.sv:46: bit 2 of '3'd5 - odd_term[3:1]' inverted in '(odd_term[3:1] == 3'd0) ? 3'd0 : 3'd5 - odd_term[3:1]', in the logic of u_tracker_ring.u_flow_expand.leaf_odd
   note: survivor 92 (control): rtl/mask_store.sv:232: u_mask_store.pop_queue inverted in 'pop_queue & (queue_used == (QW+1)'(1))', in the logic of u_mask_store.merge_first

Survivor 20 stays out of reach of the bench. The sign-off command notes
that no run toggles ``scan_clk``. In the RTL, a ``scan_clk`` pulse in shift
is a functional edge of every group, 400 ps apart, so paths between groups
race and no value can be expected of the RTL. On a netlist it shifts the
chains. The netlist's scan simulation (``make scan-sim``) pulses the shift
clock of every group and unloads every chain.

Mask window and BIST result order
=================================

The mask window's oldest beat now keeps lane 10, and ``mbist_fail`` settles
four cycles before ``mbist_done`` rises (specification, section 7). The
check was run again with the twelve bench runs on that RTL (``make
function``, commit ``4c88416``). The survivors are the same four. One
mutant of the draw over all modules now falls in the new result logic, and
the ``registers`` run catches it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 139 s
   14  all  caught  test=registers  rtl/memory_bist.sv:183: u_memory_bist.mbist_done inverted in '!mbist_done', in the logic of u_memory_bist.mbist_fail

.. table:: Mutant results after the change

   ========  ===========  ===========
   Draw      Before       After
   ========  ===========  ===========
   all       27 of 30     27 of 30
   control   19 of 20     19 of 20
   ========  ===========  ===========
