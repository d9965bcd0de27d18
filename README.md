# pan_mask

`pan_mask` is the card-number masking engine of one 100GbE port. It finds
payment card numbers (13 to 19 digits that pass the Luhn check) in TCP and
UDP payloads, overwrites all but their last four digits with `*`, corrects
the L4 checksum, and carries open runs across the packets of each of 512
flows. Packets enter and leave as 128-bit AXI4-Stream at one beat per cycle;
control is an AHB-Lite slave. The block is implemented in ASAP7 at
1.125 GHz (888.9 ps), with eleven SRAM macros, staggered-shift scan and
memory BIST.

<img src="runs/route_round4.png" width="320" alt="Routed layout">

The picture is the routed layout of round 4 (standard cells blue, macros
orange, pins red, fill left out) on the L-shaped outline; the port's MAC and
PCS fill the north-east notch.

## Status

The design is **not signed off**. The RTL is frozen at commit `be8a8ef`,
and the outline with it (233.82 um square bounding box, 41,004 um2 of L,
specification section 7); one later change, for the register pairing of
the `rtl` check, is listed there. Routing round 4 took that RTL from
synthesis to a GDS with `make signoff`, and `signoff run
signoff/pan_mask.toml` has run in full on it, with the four modes `func`,
`shift`, `capture` and `mbist` at SS, TT and FF. DRC, LVS, routing,
equivalence, the `rtl` check, gate-level simulation, crossings, power,
static IR and port skew pass, as do the scan simulation, IR in the test
modes and the shift stagger. Setup, hold, slew and the hold-buffer share
fail, as listed in `signoff/pending` and below.

The following table gives each target against its measured figure and the
run that gave it. Layout and sign-off figures come from routing round 4
(`runs/route_round4.rst`), built by `make signoff` from the files of commit
`2fda526`; the sign-off record (`runs/signoff.csv`) is written by the
command. Bench, coverage and mutant figures come from the same sign-off run,
and CI (`.ci/run` on a clean checkout with an empty HOME) passed on commit
`723d881`, whose files differ from `2fda526` only in the ECO stage, which
CI does not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 1,000 beats per kcycle | 1,000 | bench `+test=workload` |
| Latency, last beat in to first beat out | at most 16 cycles | 15 | bench `+test=workload` |
| Bench runs on the RTL | all pass | 12 of 12 | full sign-off, round 4 |
| Bench runs on both netlists | all pass | 24 of 24 (`gatesim`) | full sign-off, round 4 |
| Coverage of RTL lines and branches | 90% each | 99.2% and 98.9% | full sign-off, round 4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30 (open), 17 of 20 | `runs/mutants.rst` |
| Cells | about 48,000 (estimate) | 60,283 at synthesis (open) | round 4 synthesis |
| `TRACKER_SLOTS` | 36 to 48, nearest 48,000 cells | 36 | `runs/synth_first.rst` |
| Placed WNS at SS | -45 ps or better | 0.00 ps | round 4 placement |
| Setup, every mode and corner, routed | no violation | -46.8 ps at SS in func and mbist, -38.1 ps in capture (open) | full sign-off, round 4 |
| Hold, func, capture, mbist | no violation | -18.8 ps at FF in func and mbist (15 endpoints, memory write data), TT met (open) | full sign-off, round 4 |
| Hold, shift | no violation | -30.1 ps at SS into the AHB flops (open) | full sign-off, round 4 |
| Slew limit 320 ps | every pin | 11 pins over, worst 393.5 ps at SS (open) | full sign-off, round 4 |
| Clock slew 60 ps | every clock pin | 81.3 ps at TT on 2 pins (open) | full sign-off, round 4 |
| Port registers near the mean clock arrival | 44.4 ps (func), 250 ps (shift) | met | full sign-off, round 4 |
| Static IR, func workload | 2.4% | 2.01% at 69.1 mW | full sign-off, round 4 |
| Static IR at 1.25 times peak | 3% | shift 0.53/0.41%, capture 2.78/2.14%, mbist 2.42/1.85% (VDD/VSS) | `make check-ir`, round 4 |
| Shift stagger at TT | 360 to 440 ps | 395.2, 417.2, 428.3 ps | `make check-stagger`, round 4 |
| Skew within a shift group | 80 ps at every corner | 59.8 ps worst (group 3, SS); AHB flops with group 0 60.5 ps | `make check-stagger`, round 4 |
| Scan chains | 16, balanced to one flop, 4 a group | 16 of 512 or 513 | `make check-chains-final` |
| Scan simulation (load, capture, unload) | every chain | pass, 0 mismatches | `make scan-sim`, round 4 |
| Four-state run of the final netlist | no unknown control output | pass | `make gate-xcheck`, round 4 |
| Hold buffers | under 8% of cell area | 8.11% (open) | `make check-floorplan-routed`, round 4 |
| SLVT share of cells | at most 35% | 12.2% | `make check-floorplan-routed`, round 4 |
| Utilisation of the L area | 53% within a point | 54.0% (open) | `make check-floorplan-routed`, round 4 |
| DRC (kit deck), LVS, router rules | clean | pass, pass, pass | full sign-off, round 4 |
| Power at the functional workload | (recorded) | 69.1 mW | full sign-off, round 4 |

Round 3 (`runs/route_round2.rst`) met setup (+0.04 ps), the hold-buffer
share (4.66%) and utilisation (53.3%), and missed the AHB shift clock, IR,
port skew and the `rtl` check. Round 4 closed those and lost the first
three on the memories' clocks, as the diagnosis in its record gives.

## Using the repository

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11.

The test command is `make ci` (`.ci/run` calls it). It runs the reference
model's self-test, `signoff run --only lock,design,bench,coverage,mutants`,
the flow from synthesis through detailed placement with the floorplan
check, `signoff run --early` on the placed database, the demonstration that
the floorplan check rejects a bad database, and the four-state Icarus run.

| Target | Does |
|---|---|
| `make ci` | the CI sequence above |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the mutant check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make place` | ORFS synthesis, then the project's layout stages |
| `make route` | scan stitching, clock trees, routing, ECO, fill and GDS |
| `make signoff` | every level from committed files to GDS, the full `signoff run`, then `make layout-checks` |
| `make layout-checks` | scan simulation, four-state netlist run, IR per test mode, shift stagger and skew, floorplan and chains on the final layout |
| `make layout-faults` | each of those checks on a bad input, which it must reject |
| `make results` | every result from committed files |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) to keep results between sessions. A full `make signoff` takes
about three hours on 6 to 10 threads.

## Documents

- `doc/specification.rst`: the datasheet and implementation plan, with the
  RTL freeze and the frozen outline (section 7).
- `doc/interface.rst`: ports, timing, registers and the outcome of requests
  that meet.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tb/README.rst`: the bench runs, and the gate-level scan simulation.

## Open items

Open items stand in `signoff/pending` with their figures. Most share one
cause: the clock gates of mask bank 0 and packet-buffer bank 0 hang on a
leaf of group 3's tree 72 um away, so those macros are clocked about
140 ps after the flops that feed them. That gives the setup misses
(-46.8 ps) and the FF hold misses at their write data (-18.8 ps), and with
the hold margin of 20 ps it took the hold buffers to 8.11% of cell area and
utilisation to 54.0%. A memory gate on a level-4 tree net gives the clock
slew miss (81.3 ps). The shift hold misses (-30.1 ps) come from the AHB
shift chain, which clocks the AHB flops 49 ps after group 0 on the routed
layout. Scan enable reaches the packet buffer's hold registers with
393.5 ps of slew. The fixes are given in the round-4 record and each needs
a run from the tree stage. The mutant bar (25 of 30, against 26), the cell
estimate and the locked cell figure of 96,000, which is twice the
requirements' planned 48,000, stay open as before.
