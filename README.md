# pan_mask

`pan_mask` is the card-number masking engine of one 100GbE port. It finds
payment card numbers (13 to 19 digits that pass the Luhn check) in TCP and
UDP payloads, overwrites all but their last four digits with `*`, corrects
the L4 checksum, and carries open runs across the packets of each of 512
flows. Packets enter and leave as 128-bit AXI4-Stream at one beat per cycle;
control is an AHB-Lite slave. The block is implemented in ASAP7 at
1.125 GHz (888.9 ps), with eleven SRAM macros, staggered-shift scan and
memory BIST.

<img src="runs/route_round5.png" width="320" alt="Routed layout">

The picture is the routed layout of round 5 (standard cells blue, macros
orange, pins red, fill left out) on the L-shaped outline; the port's MAC and
PCS fill the north-east notch.

## Status

The design is **not signed off**. The RTL is frozen at commit `be8a8ef`,
and the outline with it (233.82 um square bounding box, 41,004 um2 of L,
specification section 7); the later changes, each with its reason, are
listed there. Routing round 5 took the RTL from synthesis to a GDS, and
`signoff run signoff/pan_mask.toml` has run in full on it, with the four
modes `func`, `shift`, `capture` and `mbist` at SS, TT and FF. DRC, LVS,
routing, equivalence, gate-level simulation, crossings, power, static IR,
port skew, slew and the mutant check pass, as do the scan simulation, IR in
the test modes, the hold-buffer share and utilisation. One setup endpoint,
a few shift hold hops, one clock pin's slew and the skew of shift group 3
fail, as listed in `signoff/pending` and below.

The following table gives each target against its measured figure and the
run that gave it. Layout and sign-off figures come from routing round 5
(`runs/route_round5.rst`), whose layout stages and inputs are given there
(commit `2cfba02` with the flow scripts of `a29736b` less three settings);
the sign-off record (`runs/signoff.csv`) is written by the command. The
RTL of commit `a29736b` changes the counter carry once more after round 5,
and round 6 (`runs/route_round6.rst`) is its run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 1,000 beats per kcycle | 1,000 | bench `+test=workload` |
| Latency, last beat in to first beat out | at most 16 cycles | 15 | bench `+test=workload` |
| Bench runs on the RTL | all pass | 12 of 12 | full sign-off, round 5 |
| Bench runs on both netlists | all pass | 24 of 24 (`gatesim`) | full sign-off, round 5 |
| Coverage of RTL lines and branches | 90% each | 99.2% and 98.9% | full sign-off, round 5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `runs/mutants.rst` |
| Cells | about 48,000 (estimate) | 60,591 at synthesis (open); 60,182 with the RTL of `a29736b` | round 5 and 6 synthesis |
| `TRACKER_SLOTS` | 36 to 48, nearest 48,000 cells | 36 | `runs/synth_first.rst` |
| Placed WNS at SS | -45 ps or better | 0.00 ps | round 5 placement |
| Setup, every mode and corner, routed | no violation | -10.3 ps at SS, one endpoint (frames-out counter) in func, capture and mbist (open) | full sign-off, round 5 |
| Hold, func, capture, mbist | no violation | met | full sign-off, round 5 |
| Hold, shift | no violation | SS met, -1.6 ps TT, -5.6 ps FF on AHB chain hops (open) | full sign-off, round 5 |
| Slew limit 320 ps | every pin | met | full sign-off, round 5 |
| Clock slew 60 ps | every clock pin | 86.8 ps at TT on one pin (open) | full sign-off, round 5 |
| Port registers near the mean clock arrival | 44.4 ps (func), 250 ps (shift) | met | full sign-off, round 5 |
| Static IR, func workload | 2.4% | 1.82% at 68.6 mW | full sign-off, round 5 |
| Static IR at 1.25 times peak | 3% | shift 0.49/0.39%, capture 2.54/2.06%, mbist 2.35/2.19% (VDD/VSS) | `make check-ir`, round 5 |
| Shift stagger at TT | 360 to 440 ps | 389.6, 406.8, 377.2 ps | `make check-stagger`, round 5 |
| Skew within a shift group | 80 ps at every corner | group 3 99.4 ps at SS (open); groups 0 to 2 32.6 ps worst; AHB -4.7 ps from group 0's mean | `make check-stagger`, round 5 |
| Scan chains | 16, balanced to one flop, 4 a group | 16 of 512 or 513 | `make check-chains-final`, round 5 |
| Scan simulation (load, capture, unload) | every chain | pass | `make scan-sim`, round 5 |
| Four-state run of the final netlist | no unknown control output | pass | `make gate-xcheck`, round 5 |
| Hold buffers | under 8% of cell area | 1.12% | `make check-floorplan-routed`, round 5 |
| SLVT share of cells | at most 35% | 14.3% | `make check-floorplan-routed`, round 5 |
| Utilisation of the L area | 53% within a point | 52.6% | `make check-floorplan-routed`, round 5 |
| DRC (kit deck), LVS, router rules | clean | pass, pass, pass | full sign-off, round 5 |
| Power at the functional workload | (recorded) | 68.6 mW | full sign-off, round 5 |

Round 5 gave each memory clock gate a branch of its own from its group mux,
which removed the cause of round 4's setup, FF hold, slew and hold-buffer
misses (`runs/route_round4.rst`).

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

Open items stand in `signoff/pending` with their figures. The setup miss
(-10.3 ps) is the frames-out counter's carry, which synthesis chained
through the wide AND of round 5; the RTL of commit `a29736b` registers it.
The shift hold misses (-5.6 ps at FF) are hops out of the AHB flops, which
the AHB chain clocks 4.7 ps ahead of group 0's mean. The clock slew miss
and group 3's skew come from group 3's tree: one leaf spans 50 um, and one
level-4 net, driven from beside a packet-buffer macro, routed to 171 um. The
cell estimate and the locked cell figure of 96,000, which is twice the
requirements' planned 48,000, stay open as before.
