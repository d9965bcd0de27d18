# pan_mask

`pan_mask` is the card-number masking engine of one 100GbE port. It finds
payment card numbers (13 to 19 digits that pass the Luhn check) in TCP and
UDP payloads, overwrites all but their last four digits with `*`, corrects
the L4 checksum, and carries open runs across the packets of each of 512
flows. Packets enter and leave as 128-bit AXI4-Stream at one beat per cycle;
control is an AHB-Lite slave. The block is implemented in ASAP7 at
1.125 GHz (888.9 ps), with eleven SRAM macros, staggered-shift scan and
memory BIST.

<img src="runs/route_round9.png" width="320" alt="Routed layout">

The picture is the routed layout of round 9 (standard cells blue, macros
orange, pins red, fill left out) on the L-shaped outline; the port's MAC and
PCS fill the north-east notch. The small isolated cells are the spare-cell
sets.

## Release status

Release 1.0 (routing round 7c, commit `27714f7`) is the signed-off and
released layout. `make signoff` from a clean clone rebuilt it and gave
**SIGNOFF PASS** in `func`, `shift`, `capture` and `mbist` at SS, TT and FF,
and `signoff run --release` passed (`runs/handoff.rst`).

Release 1.1 is in progress and not released. Main builds routing round 9
(`runs/route_round9.rst`), one new placement and routing round on the
frozen RTL and outline. `make signoff` on a clean clone of commit
`36e8133` built it to GDS, and its full sign-off failed only on a stale
pending row of round 8. With that row removed (commit `5917984`), the
record run on the same layout (`build/signoff/record9`) gave **SIGNOFF
PASS** in every mode and corner. Every layout check and hand-off target of
the clone passed, the hand-off reports once their parser was mended
(commit `7bc29c0`). Five of the six targets of release 1.1 are met on round
9. The sixth, skew within a shift group, is missed: group 3 reads 69.0 ps
at FF against 64 ps, where round 8 read 56.9 ps. `signoff run --release`
on the clone's build gave SIGNOFF PASS (the lock is compared only in the
working checkout, where the record run passed it). Until the skew target is
met, or three different attempts have missed it, release 1.1 is not
declared.

The figures below come from round 9's layout (flow of commit `5887729`,
built from `36e8133`; the later commits change records and documents
only): its full sign-off runs, and the project's scripts and
`make check-views` on it. The table gives each release 1.1 target against
round 9, round 8 and release 1.0.

| Target of release 1.1 | Target | Round 9 | Round 8 | Release 1.0 | Run |
|---|---|---|---|---|---|
| Hold at FF, every mode | at least +10 ps | +10.2 ps (`func`, `capture`, `mbist`), +10.5 ps (`shift`) | +9.2 ps | +5.4 ps (`shift`), +8.1 ps (`func`, `mbist`) | full sign-off |
| Setup at SS, every mode | at least +10 ps | +15.0 ps | +3.7 ps | +10.9 ps | full sign-off |
| Skew within each shift group | at most 64 ps | **69.0 ps** (group 3, FF; open) | 56.9 ps | 68.0 ps (group 3, SS) | `scripts/check_stagger.tcl` |
| Block's own IR at 1.25 times peak, each rail | at most 2.5% | 2.41% (`capture`, VSS), VDD 1.49% | 2.39% | 2.78% (`capture`, VDD) | `scripts/ir_modes.py`, sign-off `ir` |
| Spare cells | about 1%, within 20 um of all logic | 696 cells (1.06%), 58 sets, 20.0 um | 696 (1.08%) | none | stitching stage |
| Timing models against a derated block | no more slack, within the check's 8 ps | at most +7.1 ps over the derated block (38 of 38 checks) | at most +6.5 ps (38 of 38) | up to 63 ps more slack | `make check-views` |

The mask write into register file bank 2, which set setup in round 8,
keeps +20.3 ps of `wdata_in` setup at SS (+3.7 ps in round 8, +17.6 ps in
release 1.0). Group 3's skew comes from one routed branch: the eleven leaf
buffers below `clkbuf_4_13__f_u_checksum_unit.clk` arrive 92 to 93 ps
after that buffer at FF, against 78 ps in round 8, from a driver that
stands 37 um from their centre. Round 8 met the skew target with the same
tree, so this is the first miss of it in release 1.1's rounds.

The table gives every limit of the specification against round 9 and
release 1.0.

| Target | Limit | Round 9 | Release 1.0 (7c) | Run |
|---|---|---|---|---|
| Sustained throughput | at least 1,000 beats per kcycle | 1,000 | 1,000 | bench `+test=workload` |
| Latency, last beat in to first beat out | at most 16 cycles | 15 | 15 | bench `+test=workload` |
| Bench runs on the RTL | all pass | 12 of 12 | 12 of 12 | full sign-off |
| Bench runs on both netlists | all pass | 24 of 24 | 24 of 24 | full sign-off (`gatesim`) |
| Coverage of RTL lines and branches | 90% each | 99.2%, 98.9% | 99.2%, 98.9% | full sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | full sign-off, `runs/mutants.rst` |
| Cells | about 60,200 (corrected estimate) | 60,171 synthesized, 65,942 placed | 60,182 | synthesis, specification section 10 |
| `TRACKER_SLOTS` | 36 to 48, nearest the first estimate | 36 | 36 | `runs/synth_first.rst` |
| Die area | at most 54,672 um2 | 54,672 um2 | 54,672 um2 | full sign-off (goal) |
| Setup, every mode and corner | no violation | +15.0 ps (SS) | +10.9 ps (capture, SS) | full sign-off |
| Hold, every mode and corner | no violation | +10.2 ps (FF) | +5.4 ps (shift, FF) | full sign-off |
| Slew limit 320 ps | every pin | met | met | full sign-off |
| Clock slew 60 ps at TT | every clock pin | 46.0 ps | 39.9 ps | full sign-off |
| Port registers near the mean clock arrival | 44.4 ps (func), 250 ps (shift) | 28.6 ps | 33.0 ps | full sign-off |
| Static IR, func workload | 2.4% | 1.85% at 69.3 mW | 1.83% at 68.8 mW | full sign-off |
| Static IR at 1.25 times peak | 3% | shift 0.29/0.45%, capture 1.49/2.41%, mbist 1.63/2.06% (VDD/VSS) | shift 0.53/0.44%, capture 2.78/2.36%, mbist 2.47/2.03% | `make check-ir` |
| Shift stagger at TT | 360 to 440 ps | 363.9, 433.0, 372.4 ps | 378.3, 421.3, 395.6 ps | `make check-stagger` |
| Skew within a shift group | 80 ps at every corner | 69.0 ps (group 3, FF) | 68.0 ps (group 3, SS) | `make check-stagger` |
| Scan chains | 16, balanced to one flop, 4 a group | 16 of 513 or 514 | the same | stitching stage, `make check-chains` |
| Scan simulation (load, capture, unload) | every chain | pass | pass | `make scan-sim` |
| Four-state run of the final netlist | no unknown control output | pass | pass | `make gate-xcheck` |
| Hold buffers and delay cells | under 8% of cell area | 2.35% | 1.34% | `make check-floorplan-routed` |
| SLVT share of cells | at most 35% | 15.5% | 14.4% | `make check-floorplan-routed` |
| Utilisation of the L area | 53% within a point | 52.8% | 52.2% | `make check-floorplan-routed` |
| DRC (kit deck), LVS, router rules | clean | pass | pass | full sign-off |
| Power at the functional workload | (recorded) | 69.3 mW | 68.8 mW | full sign-off |

## Closed and open

Closed by rounds 8 and 9 and their scripts: no scan hop runs from a core
tree into the AHB tree (the stitching stage fails on one); the tree stage
splits the widest wire-bound branch and moves a flop hung on a far leaf
buffer to a nearer one, so every clock pin is within its slew limit; the
global-route stage gives memory data pins and scan inputs short of hold a
delay cell, and the threshold ECO puts back a hold swap that costs setup,
so setup and hold at FF and SS meet the release's 10 ps; the VDD drop at
the hub is found on M8 and at the memory halo and mended, so every mode's
own drop is within 2.5%; spare cells stand on a grid over the L, with their
table written by `make spare-table`; the timing models carry the
sign-off's derates, and `make check-views` compares them with a derated
block; the four-state gate-level run sets negative SDF delays to zero,
which Icarus never lands (the cause of round 8's unknown outputs).

Open, in `signoff/pending` and here: group 3's skew of 69.0 ps at FF
against the release's 64 ps, and therefore the release itself, which is
not declared though `signoff run --release` passed on round 9's build. The
record `runs/signoff.csv` holds round 9's figures.

Weaknesses found by reasoning and not by a failing run: the `carry` run's
held-write triples, which catch mutant 101, hold their case only while the
pipeline leaves no idle cycle between the first packet's last beat and the
third packet's second beat (`runs/mutants.rst`). The mutant survivors (4,
20, 21 and 92) and why no bench run reaches them are listed in
`runs/mutants.rst`. The IR script gives the spare flops the same toggle rate
as the chained flops in `shift` and `capture`, though their outputs never
change, which overstates those modes slightly. The threshold ECO's own
timing of the ingress handshake reads 26 ps more pessimistic than the
sign-off's, since its port budget counts from another reference arrival.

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
| `make route` | scan stitching, clock trees, routing, ECO, fill and GDS |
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
- `doc/release_notes.rst`: release 1.0 and its known weaknesses.
- `doc/design_review.rst` also names the findings T1 to T5 on the release
  1.1 plan and the run of round 9 that covers each.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tb/README.rst`: the bench runs, and the gate-level scan simulation.
