# pan_mask

`pan_mask` is the card-number masking engine of one 100GbE port. It finds
payment card numbers (13 to 19 digits that pass the Luhn check) in TCP and
UDP payloads, overwrites all but their last four digits with `*`, corrects
the L4 checksum, and carries open runs across the packets of each of 512
flows. Packets enter and leave as 128-bit AXI4-Stream at one beat per cycle;
control is an AHB-Lite slave. The block is implemented in ASAP7 at
1.125 GHz (888.9 ps), with eleven SRAM macros, staggered-shift scan and
memory BIST.

<img src="runs/place_round5.png" width="320" alt="Placed layout">

The picture is the placed layout (standard cells blue, macros orange, pins
red) on the L-shaped floorplan; the port's MAC and PCS fill the north-east
notch.

## Status

The design is **not signed off**. The RTL is complete and passes its
testbench; the layout has been taken through detailed placement on the
L-shaped floorplan, and a first run has gone on through scan stitching,
clock trees, routing (no router violation) and a first GDS
(`runs/route_round1.rst`). Timing on the routed layout, the full sign-off
run, DRC and LVS are open.

The following table gives each target against its measured figure and the
run that gave it. The bench, mutant and early sign-off figures come from a
CI run (`.ci/run` on a clean checkout with an empty HOME, 14 min 48 s) of
commit `d4f23ea`; the layout figures from placement round 5
(`runs/place_round5.rst`) on commit `d717e0c`, whose RTL is that of
`d4f23ea`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 1,000 beats per kcycle | 1,000 | bench `+test=workload` |
| Latency, last beat in to first beat out | at most 16 cycles | 15 | bench `+test=workload` |
| Bench runs on the RTL | all pass | 12 of 12 | `signoff run --only lock,design,bench` |
| Coverage of RTL lines and branches | 90% each | 99.2% and 98.7% | `signoff run --only coverage` on commit `b6b8715` |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30 (open), 17 of 20 | `signoff run --only mutants`, `runs/mutants.rst` |
| Cells | about 48,000 (estimate) | 59,862 at synthesis | `runs/synth_first.rst` |
| `TRACKER_SLOTS` | 36 to 48, nearest 48,000 cells | 36 | `runs/synth_first.rst` |
| Placed WNS at SS, 5% OCV, 27 ps uncertainty | -45 ps or better | +0.76 ps | placement round 5 |
| Utilisation of the L area | 53% within a point, final layout | 50.5% at placement | `make check-floorplan` |
| SLVT share of cells | at most 35% | 8.6% at placement | placement round 5, `make check-floorplan` |
| Constraints, taps (`signoff run --early`) | pass | pass (44 of 44 sdc items) | CI |
| Core clock at SS, routed, every mode | 888.9 ps | open: setup -64 ps (func), -232 ps (capture, `rst_n` paths) | `signoff run --only timing`, routing round 1 |
| Hold at FF, every mode | no violation | open: -3 ps (func), -204 ps (shift) | `signoff run --only timing`, routing round 1 |
| Static IR per rail | 3% at 1.25 times each mode's peak | open | not routed yet |
| Shift skew within each group | 80 ps | open | no clock tree yet |
| Hold buffers | under 8% of cell area | 2.17% of the routed cell area | routing round 1 (`runs/route_round1.rst`) |

## Using the repository

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13 and Python 3.11.

The test command is `make ci` (`.ci/run` calls it). It runs the reference
model's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow
from synthesis through detailed placement with the floorplan check,
`signoff run --early` on the placed database, the demonstration that the
floorplan check rejects a bad database, and the four-state Icarus run.

| Target | Does |
|---|---|
| `make ci` | the CI sequence above |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the mutant check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make place` | ORFS synthesis, then the project's layout stages |
| `make place-report` | placed timing, worst paths and the layout picture |
| `make early` | `signoff run --early` on the placed database |
| `make results` | every result from committed files |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) to keep results between sessions.

## Documents

- `doc/specification.rst`: the datasheet and implementation plan.
- `doc/interface.rst`: ports, timing, registers and the outcome of requests
  that meet.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tb/README.rst`: the bench runs.

## Open items

Open items stand in `signoff/pending` with their figures. Besides the layout
targets above, they are the mutant bar (four of the seven survivors change
no output, but the command's proof of that does not finish on this design),
the cell estimate, and the locked cell figure of 96,000, which is twice the
requirements' planned 48,000.
