# wfq_sched

wfq_sched is the egress WF2Q+ scheduler of one 400G port group of a carrier
router traffic manager: one flat ASAP7 block at 1.111 GHz (900 ps) that makes
one grant decision and accepts one new flow and one reinsertion every three
cycles, 370.4 M decisions/s. Backlogged flows sit in up to `SUMMARY_ENTRIES`
sublists of 16 entries, kept in finish-tag order in twelve two-port
fakeregfile_128x64 macros, with a summary array in flops that is searched in
full every decision. The flow context (weight reciprocal, head length, last
finish tag) is rebanked from the withdrawn 256x64 single-port macro onto eight
fakeram7_256x32 macros with the same word layout and one-cycle read. The block
is configured with `SUMMARY_ENTRIES` = 48 (384 flows at once).

![Placed layout, run R03](doc/layout.png)

The picture is the placed layout of run R03 (RTL commit 030096d), drawn by
`make image`: the sublist store as four columns of three on the east side,
the flow context as four back-to-back pairs west of it, and the process-monitor
keep-out in the north-east corner.

## Status

The design is **not signed off**. It is placed at full size; clock tree,
routing, GDS and the full `signoff run` are not reached yet, and placed setup
timing misses 900 ps by 195 ps. The RTL is not frozen.

The table gives the targets against what has been measured. Figures name the
run and the commit that made them.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Grants per 1,000 cycles, sustained | at least 333 | 333 | `+test=workload`, commit 6575161 | met on RTL |
| Enqueues per 1,000 cycles, sustained | at least 333 | 333 | `+test=workload`, commit 6575161 | met on RTL |
| Eligible latency | at most 12 cycles | 12 | `+test=latency`, commit 6575161 | met on RTL |
| Bench runs | 12 pass | 12 pass | signoff `bench`, commit 9f4f768 | met on RTL |
| Sublist bound | at most `SUMMARY_ENTRIES` sublists | 45 of 48, 121 of 128 | row-unit model, commit 9e16ddd | proved in the model |
| Setup at SS, 900 ps | slack at least 0 | -195 ps (placed) | R03 | open |
| Hold at SS and FF | slack at least 0 | +17 ps at SS, ideal clock (placed) | R03 | not measured after the tree |
| Cells | about 75,000 | 88,384 synthesized, 105,149 placed | R03 | open |
| Outline | 1.3:1 at 61% start | 198.1 x 152.6 um core, 60.9% | R03 | met, not frozen |
| Keep-out, pin sides, macro orientation, chains | specification section 8 | all pass | floorplan check on R03 | met |
| SLVT share | at most 28% | 25.0% | R03 | met at placement |
| Mutants caught | 85% of 30, 70% of 20 in control | 23 of 30, 10 of 20 | signoff `mutants`, commit 9f4f768 | open |
| Placed netlist equal to RTL | proved | EQUIVALENT, scan_en held at 0 | `make equiv`, commit 6575161 | met |
| SDC against the limits, constrained endpoints, exceptions | pass | pass (SIGNOFF PARTIAL) | `make early`, commit 6575161 | met at placement |
| Static IR drop | within 3% | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |
| Clock slew, skew, latency | specification section 10 | not run | | open |

Open items are listed with their figures in `signoff/pending` and in the
specification, section 12 (Open items). Records of each run that decided
something are in `runs/`.

The CI run of commit 6575161 (`bash .ci/run` in a fresh clone with an empty
HOME) ended `ci: 9 passed, 0 failed` in about 20 minutes.

## What the project needs

- `signoff` (the machine's sign-off command; only SIGNOFF PASS is sign-off)
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs
- OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`, default
  `/opt/orfs/flow`), OpenROAD for the picture, Verilator, Python 3

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench on the RTL, the row-unit model, synthesis and placement at full size, the floorplan check and its refusal of a broken layout, placed slack against `signoff/pending`, `signoff run --early` on the placed DEF, and the equivalence proof with its refusal of a broken netlist |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the row-unit model at 48 and 128 entries |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saved in `build/` and rerun only when its inputs change |
| `make image` | the layout picture |

`bash .ci/run` installs what the checks need and runs `make ci`. `build/` is
the place for every generated file and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the macro models in `rtl/macros/` |
| `tb/` | the top testbench and its reference model |
| `tests/unit/` | unit testbenches of the decision loop, the tag side and the ring |
| `model/` | the row unit's slot model |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | flow settings and layout scripts |
| `tools/` | everything tied to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, memory map, integration notes |
| `runs/` | run table and run records |
