# pan_mask

`pan_mask` is the card-number masking engine of one 100GbE port. It finds
payment card numbers (13 to 19 digits that pass the Luhn check) in TCP and
UDP payloads, overwrites all but their last four digits with `*`, corrects
the L4 checksum, and carries open runs across the packets of each of 512
flows. Packets enter and leave as 128-bit AXI4-Stream at one beat per cycle;
control is an AHB-Lite slave. The block is implemented in ASAP7 at
1.125 GHz (888.9 ps), with eleven SRAM macros, staggered-shift scan and
memory BIST.

<img src="runs/place_round3.png" width="320" alt="Placed layout">

The picture is the placed layout (standard cells blue, macros orange, pins
red) on the L-shaped floorplan; the port's MAC and PCS fill the north-east
notch.

## Status

The design is **not signed off**. The RTL is complete and passes its
testbench; the layout has been taken through detailed placement. Clock
trees, routing, GDS and the full sign-off run are open.

The following table gives each target against its measured figure and the
run that gave it. Figures come from commit `HEAD` of this README's
last change unless the run says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | 1,000 beats per kcycle | 1,000 | `signoff run --only bench`, `+test=workload` |
| Latency, last beat in to first beat out | 16 cycles | 15 | `signoff run --only bench`, `+test=workload` |
| Bench runs on the RTL | 12 of 12 | 12 of 12 | `signoff run --only lock,design,bench` |
| Cells at first synthesis | about 48,000 | see `runs/` | ORFS synthesis, `runs/runs.csv` |
| Placed WNS at SS (5% OCV, 27 ps uncertainty) | -45 ps or better | see `runs/` | `make place-report` |
| Core clock at SS, routed | 888.9 ps | open | not routed yet |
| Hold at FF, all modes | 0 ps | open | not routed yet |
| Static IR per rail | 3% at 1.25 x peak | open | not routed yet |
| Shift skew within each group | 80 ps | open | no clock tree yet |
| Hold buffers | under 8% of cell area | open | no hold repair yet |
| SLVT share of cells | at most 35% | see `runs/` | placed database |
| Utilisation of the L area | 53%, final layout | see `runs/` | `make check-floorplan` |

## Using the repository

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13 and Python 3.11.

The test command is `make ci` (`.ci/run` calls it). It runs the reference
model's self-test, `signoff run --only lock,design,bench,mutants`, the flow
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

Open items stand in `signoff/pending` with their figures.
