# pan_mask

`pan_mask` is the card-number masking engine of one 100GbE port. It finds
payment card numbers (13 to 19 digits that pass the Luhn check) in TCP and
UDP payloads, overwrites all but their last four digits with `*`, corrects
the L4 checksum, and carries open runs across the packets of each of 512
flows. Packets enter and leave as 128-bit AXI4-Stream at one beat per cycle;
control is an AHB-Lite slave. The block is implemented in ASAP7 at
1.125 GHz (888.9 ps), with eleven SRAM macros, staggered-shift scan and
memory BIST.

<img src="runs/route_round7.png" width="320" alt="Routed layout">

The picture is the routed layout of round 7 (standard cells blue, macros
orange, pins red, fill left out) on the L-shaped outline; the port's MAC and
PCS fill the north-east notch.

## Status

`signoff run signoff/pan_mask.toml` gives **SIGNOFF PASS** on routing
round 7b: every check in the four modes `func`, `shift`, `capture` and
`mbist` at SS, TT and FF passes, and the project's layout checks
(`make layout-checks`) pass too. The RTL is frozen at commit `be8a8ef`,
and the outline with it (233.82 um square bounding box, 41,004 um2 of L,
specification section 7); the later changes, each with its reason, are
listed there. Two items stay open in `signoff/pending`, both on the cell
count, which is an estimate (see "Open items").

Round 7b is the RTL of commit `a29736b` and the flow scripts of commit
`fba2aa0` (`runs/route_round7.rst`): round 6's synthesis and placement,
the tree, global route and detailed route of the flow after round 6, and
the ECO stage of commit `fba2aa0`. The sign-off record
(`runs/signoff.csv`) holds its figures. `make signoff` from a clean clone
(brought to commit `641815a` during its run) rebuilt round 7b byte for byte
in 140 minutes and ended in SIGNOFF PASS with every layout check passing
(`runs/route_round7.rst`). The full sign-off was run again at commit
`052fc16`, with the bench's tightened macro clock check, and passed with
the same figures. The ECO stage of commit `6179fd2` rebuilt the same
database byte for byte. The table gives each target
against its measured figure in round 7b and in round 6
(`runs/route_round6.rst`), the round before.

| Target | Limit | Round 7b | Round 6 | Run |
|---|---|---|---|---|
| Sustained throughput | at least 1,000 beats per kcycle | 1,000 | 1,000 | bench `+test=workload` |
| Latency, last beat in to first beat out | at most 16 cycles | 15 | 15 | bench `+test=workload` |
| Bench runs on the RTL | all pass | 12 of 12 | 12 of 12 | full sign-off |
| Bench runs on both netlists | all pass | 24 of 24 | 24 of 24 | full sign-off (`gatesim`) |
| Coverage of RTL lines and branches | 90% each | 99.2%, 98.9% | 99.2%, 98.9% | full sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | full sign-off, `runs/mutants.rst` |
| Cells | about 48,000 (estimate) | 60,182 (open) | 60,182 (open) | synthesis |
| `TRACKER_SLOTS` | 36 to 48, nearest 48,000 cells | 36 | 36 | `runs/synth_first.rst` |
| Placed WNS at SS | -45 ps or better | 0.00 ps | 0.00 ps | placement |
| Setup, every mode and corner, routed | no violation | met, +1.4 ps at SS | -22.9 ps at SS, 6 endpoints | full sign-off |
| Hold, func, capture, mbist | no violation | met, +4.9 ps at FF | met | full sign-off |
| Hold, shift | no violation | met, +5.4 ps at FF | -0.5 ps at FF, one hop | full sign-off |
| Slew limit 320 ps | every pin | met | met | full sign-off |
| Clock slew 60 ps | every clock pin | 39.9 ps at TT | 70.6 ps at TT, one pin | full sign-off |
| Port registers near the mean clock arrival | 44.4 ps (func), 250 ps (shift) | 33.0 ps, 23.1 ps at SS | 53.7 ps at SS, one register | full sign-off |
| Static IR, func workload | 2.4% | 1.83% at 68.8 mW | 1.93% at 63.5 mW | full sign-off |
| Static IR at 1.25 times peak | 3% | shift 0.53/0.44%, capture 2.78/2.36%, mbist 2.47/2.03% (VDD/VSS) | not run | `make check-ir` |
| Shift stagger at TT | 360 to 440 ps | 378.3, 421.3, 395.6 ps | not judged | `make check-stagger` |
| Skew within a shift group | 80 ps at every corner | 68.0 ps at SS (group 3, the widest); AHB +13.7 ps from group 0 | group 3 109.0 ps at SS | `make check-stagger` |
| Scan chains | 16, balanced to one flop, 4 a group | 16 of 512 or 513 | not run | `make check-chains-final` |
| Scan simulation (load, capture, unload) | every chain | pass | not run | `make scan-sim` |
| Four-state run of the final netlist | no unknown control output | pass | not run | `make gate-xcheck` |
| Hold buffers | under 8% of cell area | 1.34% | 1.63% | `make check-floorplan-routed` |
| SLVT share of cells | at most 35% | 14.0% | 15.8% | `make check-floorplan-routed` |
| Utilisation of the L area | 53% within a point | 52.2% | 51.9% | `make check-floorplan-routed` |
| DRC (kit deck), LVS, router rules | clean | pass | pass | full sign-off |
| Power at the functional workload | (recorded) | 68.8 mW | 63.5 mW | full sign-off |

Round 7 went back to the tree builder's defaults, which met setup and the
clock checks. Its first ECO left one shift hold hop that the flow's
constraints could not see and a group-3 branch 87 ps wide at SS; the ECO
stage of commit `fba2aa0` times shift hold in a session of its own and puts
the buffers on that branch's slow clock ramps on SLVT, which closed both.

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
`/var/cache`) to keep results between sessions. A full `make signoff` took
140 minutes on the Makefile's thread counts (4, 6 and 8).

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

Two rows stand in `signoff/pending`, both outside the sign-off command's
checks:

- `cells-estimate`: synthesis gives 60,182 cells against the planned
  estimate of about 48,000. `TRACKER_SLOTS` is at 36, the setting nearest
  48,000; a slot is a register and a compare, and the 160-entry length
  queue costs about 10,000 cells.
- `lock-cells`: the locked limits plan 96,000 cells, twice the 48,000 of
  the requirements, so the size bar of the lock is looser than the one the
  requirements imply. The design is within both.

Margins that round 7b leaves are thin: setup at SS keeps 1.4 ps (a
memory's read data into its BIST compare register), the capture mode's
worst input path 4.6 ps, and group 3's tree 12 ps of its 80 ps window at
SS, mended by threshold voltage rather than by the tree's topology.

The ECO stage's own session had read a setup WNS of -857.65 ps after its
shift rounds, where a fresh session read 0.00 ps. The cause is a fault of
OpenSTA's incremental timing, which after a cell swap and a pin's slack
query counts some endpoints' slack as minus their arrival. The stage now
rebuilds the arrivals before it reads its figures, and the database it
writes is unchanged byte for byte (`runs/route_round7.rst`).

A weakness of the bench, found by reasoning and not by a failing run: the
`carry` run's held-write triples, which catch mutant 101, hold their case
only while the pipeline leaves no idle cycle between the first packet's
last beat and the third packet's second beat (`runs/mutants.rst`), so a
change of the pipeline's latency could take the case away unseen. The
macro clock check, which had allowed one edge more than the core reset
forces, now ends at the third `clk` edge after `rst_n` rises, as the
specification gives (section 4.3), and was seen to fail on a reset held one
cycle longer. The mutant survivors (4, 20, 21 and 92) and why no bench run
reaches them are listed in `runs/mutants.rst`.
