# pan_mask

`pan_mask` is the card-number masking engine of one 100GbE port. It finds
payment card numbers (13 to 19 digits that pass the Luhn check) in TCP and
UDP payloads, overwrites all but their last four digits with `*`, corrects
the L4 checksum, and carries open runs across the packets of each of 512
flows. Packets enter and leave as 128-bit AXI4-Stream at one beat per cycle;
control is an AHB-Lite slave. The block is implemented in ASAP7 at
1.125 GHz (888.9 ps), with eleven SRAM macros, staggered-shift scan and
memory BIST.

<img src="runs/route_round10d.png" width="320" alt="Routed layout">

The picture is the routed layout of round 10d (standard cells blue, macros
orange, pins red, fill left out) on the L-shaped outline; the port's MAC and
PCS fill the north-east notch. The small isolated cells are the spare-cell
sets.

## Status

**Release 1.1 is routing round 10d** (`runs/route_round10.rst`, sections 6
and 7), a new placement and routing on the frozen outline of the RTL of
commit `4c88416`, which mends the two faults of release 1.0's RTL that were
found at the ports (`doc/release_notes.rst`, section 4): the first digit of
a fully separated 19-digit match could leave unmasked, and `STATUS` could
show a failing BIST run as done without its fail bit. Release 1.0 (routing
round 7c, commit `27714f7`) is replaced.

`make signoff` on clean clones built round 10d: synthesis to stitching at
commit `4c88416`, the tree and global-route stages at commit `56e0bad`
(round 10b), the shift-delay stage and detailed routing at commit
`3cdb433` (round 10c), and the ECO, fill, the full sign-off, the layout
checks and the hand-off targets at commit `e58d3bc`; each later clone's
stage hashes matched the stages that it took over. The clone's full
sign-off gave SIGNOFF PASS. The record run on the same layout in the
working checkout (`signoff run signoff/pan_mask.toml -j 6 --record --out
build/signoff/record11`) gave **SIGNOFF PASS** in `func`, `shift`,
`capture` and `mbist` at SS, TT and FF, with the lock compared, and
renewed `runs/signoff.csv`. With `signoff/pending` empty, `signoff run
signoff/pan_mask.toml -j 6 --release --out build/signoff/release11`, which
allows nothing open, then gave **SIGNOFF PASS** (29 passed, the lock and
the renewed record compared).

Every layout check and hand-off target passes on round 10d, and each check
of `make layout-faults` rejected its bad input on this build.

The figures below come from round 10d's layout: its full sign-off runs and
the project's scripts and hand-off checks on it. The commits after
`e58d3bc` change records and documents only. The table gives each target
of release 1.1 against round 10d, round 10b and release 1.0.

| Target of release 1.1 | Target | Round 10d | Round 10b | Release 1.0 | Run |
|---|---|---|---|---|---|
| Hold at FF, every mode | at least +10 ps | +11.0 ps (`func`, `mbist`), +11.1 ps (`capture`), +12.1 ps (`shift`) | +9.7 ps | +5.4 ps (`shift`), +8.1 ps (`func`, `mbist`) | full sign-off |
| Setup at SS, every mode | at least +10 ps | +12.0 ps | +16.1 ps | +10.9 ps | full sign-off |
| Skew within each shift group | at most 64 ps | 54.2 ps (group 3, SS) | 53.2 ps | 68.0 ps | `scripts/check_stagger.tcl` |
| Block's own IR at 1.25 times peak, each rail | at most 2.5% | 2.16% (`capture`, VSS), VDD 1.53% | 2.16% | 2.78% | `scripts/ir_modes.py`, sign-off `ir` |
| Spare cells | about 1%, within 20 um of all logic | 720 cells (1.09%), 60 sets, 19.9 um | 720 | none | stitching stage |
| Timing models against a derated block | no more slack, within the check's 8 ps | at most +7.8 ps over the derated block (38 of 38 checks) | at most +7.8 ps (38 of 38) | up to 63 ps more slack | `make check-views` |

The table gives every limit of the specification against round 10d and
release 1.0.

| Target | Limit | Round 10d | Release 1.0 (7c) | Run |
|---|---|---|---|---|
| Sustained throughput | at least 1,000 beats per kcycle | 1,000 | 1,000 | bench `+test=workload` |
| Latency, last beat in to first beat out | at most 16 cycles | 15 | 15 | bench `+test=workload` |
| Bench runs on the RTL | all pass | 12 of 12 | 12 of 12 | full sign-off |
| Bench runs on both netlists | all pass | 24 of 24 | 24 of 24 | full sign-off (`gatesim`) |
| Coverage of RTL lines and branches | 90% each | 99.2%, 98.9% | 99.2%, 98.9% | full sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | full sign-off, `runs/mutants.rst` |
| Cells | about 60,200 (corrected estimate) | 60,809 synthesized, 66,123 placed | 60,182 | synthesis, specification section 10 |
| `TRACKER_SLOTS` | 36 to 48, nearest the first estimate | 36 | 36 | `runs/synth_first.rst` |
| Die area | at most 54,672 um2 | 54,672 um2 | 54,672 um2 | full sign-off (goal) |
| Setup, every mode and corner | no violation | +12.0 ps (SS) | +10.9 ps (capture, SS) | full sign-off |
| Hold, every mode and corner | no violation | +11.0 ps (FF) | +5.4 ps (shift, FF) | full sign-off |
| Slew limit 320 ps | every pin | met | met | full sign-off |
| Clock slew 60 ps at TT | every clock pin | 23.7 ps | 39.9 ps | full sign-off |
| Port registers near the mean clock arrival | 44.4 ps (func), 250 ps (shift) | 30.6 ps | 33.0 ps | full sign-off |
| Static IR, func workload | 2.4% | 1.51% at 69.0 mW | 1.83% at 68.8 mW | full sign-off |
| Static IR at 1.25 times peak | 3% | shift 0.29/0.41%, capture 1.53/2.16%, mbist 1.37/1.94% (VDD/VSS) | shift 0.53/0.44%, capture 2.78/2.36%, mbist 2.47/2.03% | `make check-ir` |
| Shift stagger at TT | 360 to 440 ps | 412.4, 368.3, 405.3 ps | 378.3, 421.3, 395.6 ps | `make check-stagger` |
| Skew within a shift group | 80 ps at every corner | 54.2 ps (group 3, SS) | 68.0 ps (group 3, SS) | `make check-stagger` |
| Scan chains | 16, balanced to one flop, 4 a group | 16 of 514 or 515 | 16 of 513 or 514 | stitching stage, `make check-chains` |
| Scan simulation (load, capture, unload) | every chain | pass | pass | `make scan-sim` |
| Four-state run of the final netlist | no unknown control output | pass | pass | `make gate-xcheck` |
| Hold buffers and delay cells | under 8% of cell area | 1.86% | 1.34% | `make check-floorplan-routed` |
| SLVT share of cells | at most 35% | 17.4% | 14.4% | `make check-floorplan-routed` |
| Utilisation of the L area | 53% within a point | 52.9% | 52.2% | `make check-floorplan-routed` |
| DRC (kit deck), LVS, router rules | clean | pass | pass | full sign-off |
| Power at the functional workload | (recorded) | 69.0 mW | 68.8 mW | full sign-off |

## Closed and open

Closed on main: the mask window's oldest beat keeps lane 10, so a match
that reaches 38 bytes behind the byte that ends its run is masked whole;
`mbist_fail` settles four `clk` cycles before `mbist_done` rises and holds
four after it falls, so every `STATUS` read that shows the run done shows
its result (bench runs `segments` and `bist_stuck`, each failing on the
RTL before the change). The specification, the interface and the
integration notes were corrected where they were false of the design's
ports, and give the timing that verification needs (counters, `CONTROL`,
resets, BIST). In the flow, the tree stage no longer lets the builder's
dummy loads stop the split of a wide branch; the global-route stage
repairs setup after its last slew and fanout repair; a stage between
global and detailed routing puts one delay cell ahead of group 1's shift
mux input, which brought the step from group 0 to group 1 from 356.2 to
412.4 ps at TT; and the ECO's hold rounds aim at 11 ps in their own view,
which brought hold at FF from +9.9 to +11.0 ps at sign-off.

Open: nothing in `signoff/pending`. ECO scripts that the layout no longer
uses stand under `flow/unused`, outside the build and CI: the shift delay
on the routed database (runs at commit `0e97c6b`, where its detailed
route stopped on DRT-1231) and the clock ECO (runs at commit `1ad4a8e`).

Weaknesses found by reasoning and not by a failing run: the `carry` run's
held-write triples, which catch mutant 101, hold their case only while the
pipeline leaves no idle cycle between the first packet's last beat and the
third packet's second beat (`runs/mutants.rst`). The mutant survivors (4,
20, 21 and 92) and why no bench run reaches them are listed in
`runs/mutants.rst`. The IR script gives the spare flops the same toggle rate
as the chained flops in `shift` and `capture`, though their outputs never
change, which overstates those modes slightly. The BIST result order holds
for an `hclk` period up to about 2.6 ns; a slower fabric clock would need a
longer lead. The step from group 1 to group 2 (368.3 ps at TT) is 8.3 ps
inside its window.

Not run: flat timing of the block inside a top level, LVS with a device
deck (ASAP7 has none; the sign-off traces the GDS's metal to the cells'
pins), and timing models for `capture` and `mbist`. Every figure through a
memory rests on the kit's typical-only memory views and the specified
memory power, so it is an estimate.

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
| `make synth-split` | the cell count by unit, from a synthesis that keeps the hierarchy |
| `make route` | scan stitching, clock trees, global routing, the shift delay cell, detailed routing, ECO, fill and GDS |
| `make route-picture` | the picture of the routed layout (`build/flow/reports/routed.png`) |
| `make signoff` | every level from committed files to GDS, the full `signoff run`, `make layout-checks` and `make handoff` |
| `make layout-checks` | scan simulation, four-state netlist run, IR per test mode, shift stagger and skew, floorplan and chains on the final layout |
| `make handoff` | `make views`, `make check-views`, `make handoff-reports` and `make spare-table` |
| `make views` | GDS, LEF, Liberty, netlists, SPEF and SDC into `build/views` |
| `make check-views` | the views read back against the layout and the sign-off |
| `make handoff-reports` | hold and IR reports of every mode into `build/reports` |
| `make spare-table` | the spare cells' names, cells and locations into `build/spares/spare_cells.tsv` |
| `make ir-placed` | the IR script in `capture` on the tree stage's database, before routing |
| `make layout-faults` | each of the project's layout and hand-off checks on a bad input, which it must reject |
| `make results` | every result from committed files |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) to keep results between sessions. A full `make signoff` took
146 minutes on the Makefile's thread counts (2, 4, 6 and 8), the hand-off
targets included.

## Documents

- `doc/specification.rst`: the datasheet and implementation plan, with the
  RTL freeze and the frozen outline (section 7), the size (section 10) and
  the sign-off limits (section 11).
- `doc/interface.rst`: ports, timing, registers and the outcome of requests
  that meet.
- `doc/integration.rst`: the outline, pins, views, boundary timing, bumps
  and IR budget for the top level.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/release_notes.rst`: release 1.0, its known weaknesses, the two
  faults of its RTL found after it, and release 1.1.
- `doc/design_review.rst` also names the findings T1 to T5 on the release
  1.1 plan and the run of round 9 that covers each, and the two faults
  found at the ports (U1, U2) with the bench runs that cover them.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tb/README.rst`: the bench runs, and the gate-level scan simulation.
