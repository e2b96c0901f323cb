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

![Final layout, run R10](doc/layout.png)

The picture is the final layout of run R10 (release 1.1, RTL commit dcd8b34),
drawn by `make image` with the wires hidden and every standard cell in the
colour of its unit. The summary array fills the north-west and the row unit
the channel between the two sublist-store groups and the band above them. The
tag unit, the flow context's logic and the ring unit sit south of the
flow-context macros. The netlist is flat and keeps unit names only on flops, so
every other cell is shown in the unit of its neighbours over nets of few pins.

The table gives the targets against the figures of run R10, the release build
of commit dcd8b34, unless the source says otherwise. A clean `make signoff` of
the release commit 2d674cd rebuilt the same netlist and layout and gave
**SIGNOFF PASS** (29 checks passed), and every one of the project's own checks
passed with its broken-input run. `signoff run signoff/wfq_sched.toml
--release` on the same build gave **SIGNOFF PASS** as well (run record R10,
section 7). Release 1.1 is signed off on commit 2d674cd. Earlier commits with fewer
testbench cases also passed: cdb02ee in both runs, 608ecf8 in `make signoff`.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Grants per 1,000 cycles, sustained | at least 333 | 333 in the workload, deep-flow and equal-weight runs | sign-off `bench`, R10 | met |
| Enqueues per 1,000 cycles, sustained | at least 333 | 333 in the workload, deep-flow and equal-weight runs | sign-off `bench`, R10 | met |
| Row unit's slot model | 333.3 enqueues and grants in every required pattern at 48 and 128 entries | 333.3 in each | `make model`, commit b704531 | met |
| Eligible latency | at most 12 cycles | 12, as derived for an enqueue in C2 | `make check-latency`, R10 | met |
| Insertion wait after taking V | at most 492 grants | at most 23 grants in the twelve runs | `make insertion-wait`, commit b704531 | met |
| Bench runs | 12 pass | 12 pass, on RTL and on the synthesized and final netlists | sign-off `bench`, `gatesim`, R10 | met |
| Coverage | 90% of lines and branches | 99.1% lines, 98.6% branches | sign-off `coverage`, R10 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | sign-off `mutants`, clean `make signoff` of 2d674cd (run record R10, section 7) | met |
| Setup at SS, 900 ps | slack at least 0 | +10.56 ps | sign-off `slack`, R10 | met |
| Setup at TT and FF | slack at least 0 | +154.1 ps, +225.6 ps | sign-off `slack`, R10 | met |
| Hold at SS and FF | slack at least 0 | +8.4 ps, +3.2 ps | sign-off `slack`, R10 | met |
| Shift mode at 100 MHz | slack at least 0 | setup +662.7 ps | sign-off `slack`, R10 | met |
| Clocks, port skew | at mean arrival | skew 40.8 ps, port skew 10.1 ps, slew 36.7 ps | sign-off `clocks`, R10 | met |
| Hold delay off the C0 and C1 nets | no hold cell there | 0 of 4,259 hold cells | `make check-hold-cells`, R10 | met |
| Static IR drop | within 3% per rail | 2.87% VDD, 2.19% VSS | sign-off `ir`, R10 | met |
| DRC, LVS, routing | clean | 0 router markers, 0 DRC violations, LVS pass | sign-off, R10 | met |
| Global-route overflow | none | 100 gcell edges, almost all of one track (12 in R09) | run record R10 | open |
| Equivalence | final netlist equal to RTL | proved | sign-off `equiv`, `rtl`, R10 | met |
| Crossings | every one listed with its scheme | pass | sign-off `crossings`, R10 | met |
| Cells | about 75,000 | 95,004 synthesized, 120,313 placed | sign-off `size`, `placement`, R10 | over the estimate |
| Outline | 1.3:1 at 61% start, frozen die of 33,429.2 um2 | 203.418 x 156.600 um core, die 33,429.2 um2 | sign-off `goals`, `make check-final`, R10 | met |
| Keep-out, pin sides, macro orientation, chains, layers | specification section 8 | all pass; 64.4% at the start of placement on the outline frozen at 61%, 72.1% placed | `make check-final`, R10 | met |
| SLVT share | at most 28% of instances | 27.2% of logic cells | `make check-final`, R10 | met |
| Scan shift, 12 chains | every chain shifts | 11 x 1,267-1,268 flops and 144 on `ring_clk` pass | `make check-scan`, R10 | met |
| No unknown control output after reset | four-state run | pass | `make check-fourstate`, R10 | met |
| Memory map | same bits and latencies as the withdrawn plan, confirmed by the workload | 20 macros within the schedule | `make memory-map-confirm`, commit dcd8b34 | met |

## Release 1.1

Release 1.1 changes the row unit's policy so that the block keeps one grant
and one enqueue every three cycles in ordinary traffic, and keeps finish order
across sublists. It is laid out on the frozen outline of release 1.0. The
changes against 1.0 (specification sections 3.4 and 4.1 to 4.7, design review
findings C14, C15 and C19 to C26):

- A full row splits first while more than eight summary entries are free, so
  flows of equal or small weight no longer lose enqueue slots at the tail.
- An insertion that would pass an insertion still landing waits a slot, which
  keeps finish order across sublists. A testbench case builds the fault of
  release 1.0, and the `sublist_order` assertion checks the order in every run.
- A merge takes the first sparse pair clear of the landing rows, which bounds
  the owed merges (at most 8, held by `owed_merges`).
- A second reinsertion register, sixteen grant records, an insertion queue of
  six and the decision hold after four lost slots keep deep flows and new flows
  at full rate together.
- The insertion wait is held to 492 grants by the `tag_wait` and `row_wait`
  assertions, and measured by `make insertion-wait`.
- The testbench gains an equal-weight sustained phase (refill run) and the
  directed finish-order and equal-tag reinsertion cases, and the locked limits
  hold the deep-flow and equal-weight throughput.

What stays open in 1.1, with its figure:

- Five mutants survive the bench (90% of all and of control are caught).
  Specification section 11.3 argues for each that no input sequence reaches
  the ports; the argument is by hand, not a formal proof.
- Global-route overflow: 100 gcell edges at the end of global routing, almost
  all of one track over the reserved capacity, and every one with free tracks,
  over the summary array and the inner west store column. Detailed routing
  ends with no marker.
- Most sublists at 48 entries: 45 reached, 46 neither reached nor excluded,
  47 excluded by the argument of specification section 11.3.
- A split beside a landing split from 40 sublists on, and the store's third
  write per slot, unused.
- Cell count: 95,004 synthesized against about 75,000.

Each stands in specification section 11.3 or 12 (Open items) or in
`signoff/pending`, and none of them is a sign-off check. Sign-off's figures rest on the typical-only views of the two macros and are
estimates for every path and every milliwatt that touches them, and the kit
has no layout of the macros, so the chip merge takes them from the memory
release. The tools are named in `tools/README.rst`.

Release 1.0 stays buildable from its commit 93e83ae (run R09): a clean `make
signoff` of that commit gave SIGNOFF PASS, and a rebuild on this machine
repeated its figures (run record Placed Slack Allowance, section 4).

**RTL freeze** was declared at commit 9bb329b with `SUMMARY_ENTRIES` = 48. The
outline is frozen at the size that 61% starting utilization at 1.3:1 gave for
that RTL: core 203.418 x 156.600 um, die 207.738 x 160.920 um (33,429.2 um2),
core margin 2.16 um. The RTL changed after the freeze only where a review
finding or a failing run was the reason (design review C10, C11, C14, C15,
C18 and C19 to C26).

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
| `make ci` | the test command (about 17 minutes on 15 cores, the bench and the early sign-off beside the layout): bench, coverage and mutants on the RTL, synthesis, placement and routing at full size, the floorplan check and its refusal of a broken layout, placed and routed slack against their stage allowances and `signoff/pending`, with the routed check's refusal of a 20 ps miss, the check that no hold cell drives a C0 or C1 macro pin with its refusal of guarded write data, `signoff run --early` on the placed DEF, the equivalence proof of the routed netlist with its refusal of a broken netlist, the scan shift through all chains of the routed netlist, the four-state run and the latency check, each with its broken-input run, the row-unit and macro-schedule assertions each seen to fail on a broken copy of the RTL, the insertion wait of every bench run with its refusal of a raised figure, and the memory-map confirmation of the workload run with its refusal of faulty counts |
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
