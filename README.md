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

![Final layout, run R11](doc/layout.png)

The picture is the final layout of run R11 (release 1.2, commit 8a9717e),
drawn by `make image` with the wires hidden and every standard cell in the
colour of its unit. The summary array fills the north-west and the row unit
the channel between the two sublist-store groups and the band above them. The
tag unit, the flow context's logic and the ring unit sit south of the
flow-context macros. The netlist is flat and keeps unit names only on flops, so
every other cell is shown in the unit of its neighbours over nets of few pins.

The table gives the targets against the figures of run R11, the clean build of
the release commit 8a9717e, unless the source says otherwise. A clean `make
signoff NUM_CORES=8` of that commit in a fresh clone gave **SIGNOFF PASS** (29
checks passed), and every one of the project's own checks passed with its
broken-input run. `signoff run signoff/wfq_sched.toml --release` on the same
build gave **SIGNOFF PASS** as well (run record R11, section 3). Release 1.2 is
signed off on commit 8a9717e. The later commits change documents, run records
and analysis scripts, apart from a trial of the power grid that was committed
as 9b9dbbc and reverted (run record R12), so the flow at the head is that of
8a9717e.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Grants per 1,000 cycles, sustained | at least 333 | 333 in the workload, deep-flow and equal-weight runs | sign-off `bench`, R11 | met |
| Enqueues per 1,000 cycles, sustained | at least 333 | 333 in the workload, deep-flow and equal-weight runs | sign-off `bench`, R11 | met |
| Row unit's slot model | 333.3 enqueues and grants in every required pattern at 48 and 128 entries | 333.3 in each | `make model`, commit b704531 | met |
| Eligible latency | at most 12 cycles | 12, as derived for an enqueue in C2 | `make check-latency`, R11 | met |
| Insertion wait after taking V | at most 492 grants | at most 23 grants in the twelve runs | `make insertion-wait`, R11 | met |
| Bench runs | 12 pass | 12 pass, on RTL and on the synthesized and final netlists | sign-off `bench`, `gatesim`, R11 | met |
| Coverage | 90% of lines and branches | 99.1% lines, 98.6% branches | sign-off `coverage`, R11 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | sign-off `mutants`, R11 | met |
| Setup at SS, 900 ps | slack at least 0 | +6.69 ps | sign-off `slack`, R11 | met |
| Setup at TT and FF | slack at least 0 | +150.7 ps, +226.3 ps | sign-off `slack`, R11 | met |
| Hold at SS and FF | slack at least 0 | +13.0 ps, +4.9 ps | sign-off `slack`, R11 | met |
| Shift mode at 100 MHz | slack at least 0 | setup +651.2 ps | sign-off `slack`, R11 | met |
| Clocks, port skew | at mean arrival | skew 60.0 ps, port skew 21.1 ps, slew 36.3 ps | sign-off `clocks`, R11 | met |
| Hold delay off the C0 and C1 nets | no hold cell there | 0 of 4,874 hold cells | `make check-hold-cells`, R11 | met |
| Static IR drop | within 3% per rail | 2.84% VDD, 2.15% VSS | sign-off `ir`, R11 | met |
| DRC, LVS, routing | clean | 0 router markers, 0 DRC violations, LVS pass | sign-off, R11 | met |
| Global-route overflow | none | 23 gcell edges of one track each (100 in R10); thirteen changes aimed at them missed | run records R11, R12 | open |
| Equivalence | final netlist equal to RTL | proved | sign-off `equiv`, `rtl`, R11 | met |
| Crossings | every one listed with its scheme | pass | sign-off `crossings`, R11 | met |
| Cells | about 75,000 | 89,042 synthesized, 108,456 placed | sign-off `size`, `placement`, R11 | over the estimate |
| Release 1.2: synthesized cells | at most 85,000 | 89,042 (95,004 in R10) | sign-off `size`, R11 | open |
| Release 1.2: placed instances | at most 108,000 | 108,456 (120,313 in R10) | sign-off `placement`, R11 | open |
| Release 1.2: placed slack at SS | within 45 ps | −41.2 ps (−76.4 ps in R10) | placed report, R11 | met |
| Release 1.2: power at TT | at most 161.6 mW | 153.7 mW | sign-off `power`, R11 | met |
| Outline | 1.3:1 at 61% start, frozen die of 33,429.2 um2 | 203.418 x 156.600 um core, die 33,429.2 um2 | sign-off `goals`, `make check-final`, R11 | met |
| Keep-out, pin sides, macro orientation, chains, layers | specification section 8 | all pass; 62.8% at the start of placement on the outline frozen at 61%, 69.5% placed | `make check-final`, R11 | met |
| SLVT share | at most 28% of instances | 27.0% of logic cells | `make check-final`, R11 | met |
| Scan shift, 12 chains | every chain shifts | 11 x 1,267-1,268 flops and 144 on `ring_clk` pass | `make check-scan`, R11 | met |
| No unknown control output after reset | four-state run | pass | `make check-fourstate`, R11 | met |
| Memory map | same bits and latencies as the withdrawn plan, confirmed by the workload | 20 macros within the schedule | `make memory-map-confirm`, R11 | met |

## Release 1.2

Release 1.2 recovers area at its causes on the frozen outline, with the RTL,
the testbench and the function of release 1.1 unchanged. Run record R11 gives
the breakdown of release 1.1's cells and instances and every attempt, kept or
not. The changes against 1.1:

- Synthesis turns register enables into clock gates: 1,052 gates for 6,992
  bits take the hold multiplexer off every enabled bit and most inverters
  after QN, 95,024 to 89,062 cells in the synthesis report (89,042 by
  sign-off). The synthesis estimate now meets 900 ps, and placement reads
  −41.2 ps at SS instead of −76.4 ps.
- The layout moves the gates' test enables to `scan_en`, so every register
  shifts, and lets a macro's clock buffer hang on a leaf that feeds clock
  gates, which keeps the macros' clocks beside the registers'.
- Once the clock tree is built, the scan chains are reordered by clock arrival
  in runs of 32 flops. Hops between flops behind different gates carried most
  hold cells; the routed layout now holds 4,874 hold cells instead of 7,513
  with the chains as stitched (4,259 in R10, before the gates).
- Together: 108,456 logic instances after routing instead of 120,313, global
  routing 23 edges over instead of 100, and 153.7 mW at TT instead of 161.6.

What stays open in 1.2, with its figure:

- Synthesized cells: 89,042 against at most 85,000 for this release and
  about 75,000 in the plan. Three attempts beside the gates missed (the area
  goal of synthesis, the weak xp cells, counts written as trees); what remains
  is the summary entries' load network, the inverters after QN and the four
  row images that the specification names (run record R11, section 1).
- Placed instances: 108,456 against at most 108,000. Hold cells on scan hops
  between flops behind different gates remain the largest group. Five
  orderings of the chains were tried (run record R11, section 2).
- Global-route overflow: 23 gcell edges of one track each, all with free
  tracks, most of them on the strap columns of the core grid in the row unit's
  channel, where the stacks down to the rails take about two M4 tracks a rail
  pitch. Detailed routing ends with no marker (`signoff/pending`). Thirteen
  changes aimed at these edges missed (run records R11 and R12). Rails joined
  on M3 straps left 18 edges, but the static drop on VDD rose to 3.04% at the
  top rows, so that grid was reverted.
- Five mutants survive the bench (90% of all and 90% of control are
  caught). Specification section 11.3 argues for each that no input sequence
  reaches the ports; the argument is by hand, not a formal proof.
- Most sublists at 48 entries: 45 reached, 46 neither reached nor excluded,
  47 excluded by the argument of specification section 11.3.
- A split beside a landing split from 40 sublists on, and the store's third
  write per slot, unused.
- Sign-off's `rtl` check proves all but 3 of 44,387 compare points (11 in
  R10), which rest on 20,000 random cycles: bit 1 of three counts of 16
  inputs in the row unit (run record R11, section 3).

Each stands in specification section 11.3 or 12 (Open items) or in
`signoff/pending`, and none of them is a sign-off check. Sign-off's figures
rest on the typical-only views of the two macros and are estimates for every
path and every milliwatt that touches them, and the kit has no layout of the
macros, so the chip merge takes them from the memory release. The tools are
named in `tools/README.rst`.

Release 1.1 stays buildable from its commit 2d674cd (run R10), where a clean
`make signoff` and `signoff run --release` both gave SIGNOFF PASS (run record
R10, section 7). Release 1.0 stays buildable from its commit 93e83ae (run
R09).

**RTL freeze** was declared at commit 9bb329b with `SUMMARY_ENTRIES` = 48. The
outline is frozen at the size that 61% starting utilization at 1.3:1 gave for
that RTL: core 203.418 x 156.600 um, die 207.738 x 160.920 um (33,429.2 um2),
core margin 2.16 um. The RTL changed after the freeze only where a review
finding or a failing run was the reason (design review C10, C11, C14, C15,
C18 and C19 to C26). Release 1.2 changes no RTL.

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
| `make ci` | the test command (10 minutes on 15 cores for commit 8a9717e, the bench and the early sign-off beside the layout): bench, coverage and mutants on the RTL, synthesis, placement and routing at full size, the floorplan check and its refusal of a broken layout, placed and routed slack against their stage allowances and `signoff/pending`, with the routed check's refusal of a 20 ps miss, the check that no hold cell drives a C0 or C1 macro pin with its refusal of guarded write data, `signoff run --early` on the placed DEF, the equivalence proof of the routed netlist with its refusal of a broken netlist, the scan shift through all chains of the routed netlist, the four-state run and the latency check, each with its broken-input run, the row-unit and macro-schedule assertions each seen to fail on a broken copy of the RTL, the insertion wait of every bench run with its refusal of a raised figure, and the memory-map confirmation of the workload run with its refusal of faulty counts |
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
