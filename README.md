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

![Final layout, run R09](doc/layout.png)

The picture is the final layout of run R09 (commit 93e83ae), drawn by `make
image` with the wires hidden and every standard cell in the colour of its
unit. The summary array fills the north-west and the row unit the channel
between the two sublist-store groups and the band above them. The tag unit,
the flow context's logic and the ring unit sit south of the flow-context
macros. The netlist is flat and keeps unit names only on flops, so every other
cell is shown in the unit of its neighbours over nets of few pins.

The table gives the targets against the figures of run R09, the clean `make
signoff` of commit 93e83ae, unless the source says otherwise.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Grants per 1,000 cycles, sustained | at least 333 | 333 | sign-off `bench`, R09 | met |
| Enqueues per 1,000 cycles, sustained | at least 333 | 333 in the workload run; 286 with every weight reciprocal at 64 | sign-off `bench`, R09; a workload copy, specification section 12 | met for the workload, open for small weights |
| Eligible latency | at most 12 cycles | 12, as derived for an enqueue in C2 | `make check-latency`, R09 | met |
| Bench runs | 12 pass | 12 pass, on RTL and on the synthesized and final netlists | sign-off `bench`, `gatesim`, R09 | met |
| Coverage | 90% of lines and branches | 99.4% lines, 98.9% branches | sign-off `coverage`, R09 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% (six survivors) | sign-off `mutants`, R09 | met |
| Setup at SS, 900 ps | slack at least 0 | +6.77 ps | sign-off `slack`, R09 | met |
| Setup at TT and FF | slack at least 0 | +152.7 ps, +233.9 ps | sign-off `slack`, R09 | met |
| Hold at SS and FF | slack at least 0 | +18.4 ps, +5.4 ps | sign-off `slack`, R09 | met |
| Shift mode at 100 MHz | slack at least 0 | setup +676.9 ps, hold +5.4 ps | sign-off `slack`, R09 | met |
| Clocks, port skew | at mean arrival | skew 33.2 ps, port skew 17.6 ps, slew 31.8 ps | sign-off `clocks`, R09 | met |
| Hold delay off the C0 and C1 nets | no hold cell there | 0 of 5,059 hold cells | `make check-hold-cells`, R09 | met |
| Static IR drop | within 3% per rail | 2.88% VDD, 2.25% VSS | sign-off `ir`, R09 | met |
| DRC, LVS, routing | clean | 0 router markers, 0 DRC violations, LVS pass | sign-off, R09 | met |
| Global-route overflow | none | 12 gcell edges of one track (194 in R07) | run record R08, R09 | open |
| Equivalence | final netlist equal to RTL | proved | sign-off `equiv`, `rtl`, R09 | met |
| Crossings | every one listed with its scheme | pass | sign-off `crossings`, R09 | met |
| Cells | about 75,000 | 87,050 synthesized, 111,336 placed | sign-off `size`, `placement`, R09 | over the estimate |
| Outline | 1.3:1 at 61% start, frozen die of 33,429.2 um2 | 203.418 x 156.600 um core, die 33,429.2 um2 | sign-off `goals`, `make check-final`, R09 | met |
| Keep-out, pin sides, macro orientation, chains, layers | specification section 8 | all pass | `make check-final`, R09 | met |
| SLVT share | at most 28% of instances | 27.0% of logic cells | `make check-final`, R09 | met |
| Scan shift, 12 chains | every chain shifts | 11 x 1,197-1,198 flops and 144 on `ring_clk` pass | `make check-scan`, R09 | met |
| No unknown control output after reset | four-state run | pass | `make check-fourstate`, R09 | met |
| Memory map | same bits and latencies as the withdrawn plan, confirmed by the workload | 20 macros within the schedule | `make memory-map-confirm`, R09 | met |

## Release 1.0

Release 1.0 is the layout of commit 93e83ae (run R09), built from a clean
checkout by `make signoff`: SIGNOFF PASS with 29 checks passed (lock and
record included), and every one of the project's own checks passed with its
broken-input run. The hand-off views (`make views`) come from that layout and
were read back once (run record Hand-off Views Read Back on R09). The memory
map, the integration notes and the interface are in `doc/`.

`signoff run signoff/wfq_sched.toml --release` on the same build also gave
SIGNOFF PASS (29 passed). It does not read the project's own rows of
`signoff/pending`, which stay open below.

What stays open, with its figure:

- Enqueue rate with small weights: 286 enqueues per 1,000 cycles in the
  workload run with every weight reciprocal at 64, and 314.1 for case C3 in
  the row unit's slot model, against 333. The workload run at reciprocal
  4,095 meets 333.
- Global-route overflow: 12 gcell edges of one track at the end of global
  routing; detailed routing ends with no marker.
- From the row unit's slot model: grant rate with deep flows 256.8 per 1,000
  cycles in the model, finish order of the sublists broken in 16 slots of
  adversary runs, owed merges without a proven bound (10 at once in the model),
  and 46 sublists reachable at 48 entries.
- The insertion wait that the tag spans assume (496 grants) is derived, not
  measured, and a split beside a landing split leaves a pair of 16 flows.
- Cell count: 87,050 synthesized against about 75,000.
- Setup at SS is met by 6.77 ps.

Each stands in specification section 12 (Open items) or in `signoff/pending`.
Sign-off's figures rest on the typical-only views of the two macros and are
estimates for every path and every milliwatt that touches them, and the kit
has no layout of the macros, so the chip merge takes them from the memory
release. The tools are named in `tools/README.rst`.

**RTL freeze** is declared at commit 9bb329b with `SUMMARY_ENTRIES` = 48. The
outline is frozen at the size that 61% starting utilization at 1.3:1 gave for
that RTL: core 203.418 x 156.600 um, die 207.738 x 160.920 um (33,429.2 um2),
core margin 2.16 um. The RTL changed after the freeze only where a review
finding or a failing run was the reason (design review C10, C11 and C18).

Records of each run that decided something are in `runs/`, with the recorded
sign-off figures in `runs/signoff.csv`. The design is one level, so there is
no flat timing across a hierarchy to run.

## What the project needs

- `signoff` (the machine's sign-off command; only SIGNOFF PASS is sign-off)
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs
- OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`, default
  `/opt/orfs/flow`), OpenROAD, and KLayout with its Python module for the
  picture and the GDS, Verilator, Python 3

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, synthesis, placement and routing at full size, the floorplan check and its refusal of a broken layout, placed and routed slack against their stage allowances and `signoff/pending`, with the routed check's refusal of a 20 ps miss, the check that no hold cell drives a C0 or C1 macro pin with its refusal of guarded write data, `signoff run --early` on the placed DEF, the equivalence proof of the routed netlist with its refusal of a broken netlist, the scan shift through all chains of the routed netlist, the four-state run and the latency check, each with its broken-input run, the row-unit and macro-schedule assertions each seen to fail on a broken copy of the RTL, the insertion wait of every bench run with its refusal of a raised figure, and the memory-map confirmation of the workload run with its refusal of faulty counts |
| `make signoff` | the layout from a clean checkout to GDS and the hand-off views, `signoff run signoff/wfq_sched.toml` (both modes, every corner), then the project's own checks on the final layout |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make model` | the row unit's slot model, outside CI: the scaled search, the sequence on counts at 48 entries, and the runs at 48 and 128 entries, each required pattern held to 333.3 enqueues and grants per 1,000 cycles |
| `make insertion-wait` | the twelve bench runs with the probe that reads each insertion's wait after taking V, held to 492 grants; `make insertion-wait-fails` sees a raised and a missing figure refused |
| `make memory-map-confirm` | the workload run with every macro's reads and writes counted by slot cycle and held to the memory map's schedule |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages, each saved in `build/` and rerun only when the content of its inputs changes |
| `make views` | the hand-off views in `build/views`: GDS with the list of its empty macro cells, abstract LEF with the keep-out open on M1 to M4 and its check, netlist, SPEF, the SDC by mode resolved on the layout, a Liberty model for each corner and mode, and the scan chains as a scan DEF |
| `make views-readback` | the abstract, the func models and the SDC read back under a small top, and the netlist views at block level, with their port figures set against the sign-off run's (a record, not a check) |
| `make image` | the layout picture |
| `make congestion-map` | a map of the gcell edges that the global route leaves over capacity, from the stage's last congestion report, named by `CONGESTION_TITLE`; `make congestion-map-fails` draws an empty report and must see a broken one refused |

`bash .ci/run` installs what the checks need and runs `make ci`. `build/` is
the place for every generated file and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the macro models in `rtl/macros/` |
| `tb/` | the top testbench and its reference model |
| `tests/` | unit testbenches, the benches of the scan and four-state checks, and the macro access counter of the memory-map check |
| `model/` | the row unit's slot model |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | flow settings and layout scripts |
| `tools/` | everything tied to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, memory map, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |
