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
listed there. The current RTL (commit `a29736b`) was taken from synthesis
to a GDS in routing round 6, and `signoff run signoff/pan_mask.toml` has
run in full on it, with the four modes `func`, `shift`, `capture` and
`mbist` at SS, TT and FF. DRC, LVS, routing, equivalence, the `rtl` check,
gate-level simulation, crossings, power, static IR, slew and the mutant
check pass. Setup into one mask bank, one shift hold hop, one clock pin's
slew, one port register's skew, the skew of shift groups 1 and 3 and
utilisation fail, as listed in `signoff/pending` and below.

The following table gives each target against its measured figure in
routing round 6 (`runs/route_round6.rst`, built with `make route` from the
files of commit `a29736b`) and in round 5 (`runs/route_round5.rst`, the RTL
before the last counter change), the better round so far. The flow after
round 6 (commit `10e1d16`) goes back to the tree builder's defaults; on
round 6's placement its global route met setup and hold (round 7 in the
round-6 record), and its detailed route had not finished at the time of
this README. The sign-off record (`runs/signoff.csv`) still holds round 4's
figures, so the command's `record` check fails on the moved figures.

| Target | Limit | Round 6 | Round 5 | Run |
|---|---|---|---|---|
| Sustained throughput | at least 1,000 beats per kcycle | 1,000 | 1,000 | bench `+test=workload` |
| Latency, last beat in to first beat out | at most 16 cycles | 15 | 15 | bench `+test=workload` |
| Bench runs on the RTL | all pass | 12 of 12 | 12 of 12 | full sign-off |
| Bench runs on both netlists | all pass | 24 of 24 | 24 of 24 | full sign-off (`gatesim`) |
| Coverage of RTL lines and branches | 90% each | 99.2%, 98.9% | 99.2%, 98.9% | full sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | `runs/mutants.rst` |
| Cells | about 48,000 (estimate) | 60,182 (open) | 60,591 (open) | synthesis |
| `TRACKER_SLOTS` | 36 to 48, nearest 48,000 cells | 36 | 36 | `runs/synth_first.rst` |
| Placed WNS at SS | -45 ps or better | 0.00 ps | 0.00 ps | placement |
| Setup, every mode and corner, routed | no violation | -22.9 ps at SS in func and mbist, 6 endpoints (open) | -10.3 ps, one endpoint | full sign-off |
| Hold, func, capture, mbist | no violation | met | met | full sign-off |
| Hold, shift | no violation | -0.5 ps at FF, one hop (open) | -5.6 ps at FF | full sign-off |
| Slew limit 320 ps | every pin | met | met | full sign-off |
| Clock slew 60 ps | every clock pin | 70.6 ps at TT, one pin (open) | 86.8 ps, one pin | full sign-off |
| Port registers near the mean clock arrival | 44.4 ps (func), 250 ps (shift) | 53.7 ps at SS, one egress register (open) | met | full sign-off |
| Static IR, func workload | 2.4% | 1.93% at 63.5 mW | 1.82% at 68.6 mW | full sign-off |
| Static IR at 1.25 times peak | 3% | not run | shift 0.49/0.39%, capture 2.54/2.06%, mbist 2.35/2.19% (VDD/VSS) | `make check-ir` |
| Shift stagger at TT | 360 to 440 ps | not judged | 389.6, 406.8, 377.2 ps | `make check-stagger` |
| Skew within a shift group | 80 ps at every corner | group 3 109.0 ps, group 1 90.0 ps at SS (open); AHB +4.2 ps from group 0 | group 3 99.4 ps at SS | `make check-stagger` |
| Scan chains | 16, balanced to one flop, 4 a group | not run | 16 of 512 or 513 | `make check-chains-final` |
| Scan simulation (load, capture, unload) | every chain | not run | pass | `make scan-sim` |
| Four-state run of the final netlist | no unknown control output | not run | pass | `make gate-xcheck` |
| Hold buffers | under 8% of cell area | 1.63% | 1.12% | `make check-floorplan-routed` |
| SLVT share of cells | at most 35% | 15.8% | 14.3% | `make check-floorplan-routed` |
| Utilisation of the L area | 53% within a point | 51.9% (open) | 52.6% | `make check-floorplan-routed` |
| DRC (kit deck), LVS, router rules | clean | pass | pass | full sign-off |
| Power at the functional workload | (recorded) | 63.5 mW | 68.6 mW | full sign-off |

Round 5 gave each memory clock gate a branch of its own from its group mux,
which removed the cause of round 4's setup, FF hold, slew and hold-buffer
misses (`runs/route_round4.rst`). Round 6 fixed the counter carry and the
AHB chain, and lost ground on a more uneven group-3 tree from a leaf
diameter limit that the flow no longer sets.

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
| `make route-picture` | the picture of the routed layout (`build/flow/reports/routed.png`) |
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

Open items stand in `signoff/pending` with their figures from round 6.
Most come from group 3's clock tree, which runs late in the south-east
corner of the south arm, where the length queue's flops are dense: the
setup miss into mask bank 2 (-22.9 ps), the port skew of one egress
register, the group skews of the stagger check and the clock slew of one
pin. The flow after round 6 goes back to the tree builder's defaults, whose
tree on the same placement spans 44 ps against 65 ps and whose global route
meets timing; its detailed route, sign-off and layout checks are the next
step. Utilisation came out at 51.9% with fewer repair buffers. The cell
estimate and the locked cell figure of 96,000, which is twice the
requirements' planned 48,000, stay open as before, and the sign-off record
is to be renewed on the next signed-off layout.
