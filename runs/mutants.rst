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
