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

![Final layout, run R07](doc/layout.png)

The picture is the final layout of run R07 (RTL commit 9bb329b, flow of
commit 3502ed2), drawn by `make image` with the wires hidden: the sublist
store as four columns of three in two groups facing the row unit's channel,
the flow context as four back-to-back pairs west of it, and the
process-monitor keep-out in the north-east corner.

## Status

The design is **signed off**: `make signoff` from a clean checkout of commit
3502ed2 built the layout of run R07 to GDS and its hand-off views, and the
whole sign-off command gave SIGNOFF PASS on it in both modes (func and shift)
at SS, TT and FF, with the project's own checks passing on the same layout.
Setup at SS is met by 0.65 ps, so the margin is, in effect, zero. The pending list
`signoff/pending` is empty.

The mutation check passes with six survivors. No better test was found for
them, and the specification gives the reasoning for each in section 11.3
(Surviving mutants). Section 12 (Open items) of the specification lists what
falls short of the specification's own figures without failing a sign-off
bar: the cell count, the insertion wait that the tag spans assume, the
split seen beside a landing split, and what the row unit's slot model
finds in the policy as built (the enqueue rate with small weights, the grant
rate with deep flows, the finish order of the sublists, the owed merges and
the most sublists).

The RTL changed after run R07. Commit ac59c4b orders the finish tags of an
insertion by their band against V, because the tag_wrap run found two finish
tags 262,193 units apart, where the modular compare fails (specification,
section 3.4). `make synth` at that commit gives 88,997 cells and meets the clock by its layout
estimate, but no layout or sign-off run has been made on this RTL, so the
figures below belong to the RTL of commit 9bb329b.

**RTL freeze** is declared at commit 9bb329b with `SUMMARY_ENTRIES` = 48. The
outline is frozen at the size that 61% starting utilization at 1.3:1 gave for
that RTL: core 203.418 x 156.600 um, die 207.738 x 160.920 um (33,429 um2),
core margin 2.16 um. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test.

The table gives the targets against what has been measured. Figures are from
the clean `make signoff` of run R07 at commit 3502ed2, recorded at commit
d732fcd, unless the source says otherwise.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Grants per 1,000 cycles, sustained | at least 333 | 333 | sign-off `bench`, R07 | met |
| Enqueues per 1,000 cycles, sustained | at least 333 | 333 | sign-off `bench`, R07 | met |
| Eligible latency | at most 12 cycles | 12 | `make check-latency`, R07 | met |
| Bench runs | 12 pass | 12 pass, on RTL and on the synthesized and final netlists | sign-off `bench`, `gatesim`, R07 | met |
| Coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | sign-off `coverage`, R07 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% (six survivors) | sign-off `mutants`, R07 | met |
| Setup at SS, 900 ps | slack at least 0 | +0.65 ps | sign-off `slack`, R07 | met |
| Setup at TT and FF | slack at least 0 | +158.0 ps, +229.9 ps | sign-off `slack`, R07 | met |
| Hold at SS and FF | slack at least 0 | +19.3 ps, +7.0 ps | sign-off `slack`, R07 | met |
| Shift mode at 100 MHz | slack at least 0 | setup +658.6 ps, hold +7.0 ps | sign-off `slack`, R07 | met |
| Clocks, port skew | at mean arrival | skew 45.3 ps, port skew 13.6 ps, slew 34.2 ps | sign-off `clocks`, R07 | met |
| Hold delay off the C0 and C1 nets | no hold cell there | 0 of 5,368 hold cells | `make check-hold-cells`, R07 | met |
| Static IR drop | within 3% per rail | 2.87% VDD, 2.35% VSS | sign-off `ir`, R07 | met |
| DRC, LVS, routing | clean | 0 router markers, 0 DRC violations, LVS pass | sign-off, R07 | met |
| Equivalence | final netlist equal to RTL | proved | sign-off `equiv`, `rtl`, R07 | met |
| Crossings | every one listed with its scheme | pass | sign-off `crossings`, R07 | met |
| Cells | about 75,000 | 86,601 synthesized, 110,040 placed | sign-off `size`, `placement`, R07 | over the estimate |
| Outline | 1.3:1 at 61% start, frozen | 203.418 x 156.600 um core, 60.95% | `make check-final`, R07 | met |
| Keep-out, pin sides, macro orientation, chains, layers | specification section 8 | all pass | `make check-final`, R07 | met |
| SLVT share | at most 28% of instances | 26.8% of logic cells | `make check-final`, R07 | met |
| Scan shift, 12 chains | every chain shifts | 11 x 1,197-1,198 flops and 144 on `ring_clk` pass | `make check-scan`, R07 | met |
| No unknown control output after reset | four-state run | pass | `make check-fourstate`, R07 | met |

Sign-off's figures rest on the typical-only views of the two macros and are
estimates for every path and every milliwatt that touches them. Sign-off adds
the macros' Liberty clock-pin energy to the specified 1.5 mW and 0.8 mW a
macro, so the twenty macros draw 123.8 of the block's 158.8 mW there, and the
drop is computed at that power. The static drop is computed with each bump fed
under its 16 um pad, as the integration notes state. The design is one level,
so there is no flat timing across a hierarchy to run.

Open items are listed in the specification, section 12 (Open items). Records
of each run that decided something are in `runs/`, with the sign-off figures
of R07 in `runs/signoff.csv`.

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
| `make ci` | the test command: bench, coverage and mutants on the RTL, synthesis, placement and routing at full size, the floorplan check and its refusal of a broken layout, placed and routed slack against their stage allowances and `signoff/pending`, with the routed check's refusal of a 20 ps miss, the check that no hold cell drives a C0 or C1 macro pin with its refusal of guarded write data, `signoff run --early` on the placed DEF, the equivalence proof of the routed netlist with its refusal of a broken netlist, the scan shift through all chains of the routed netlist, the four-state run and the latency check, each with its broken-input run |
| `make signoff` | the layout from a clean checkout to GDS and the hand-off views, `signoff run signoff/wfq_sched.toml` (both modes, every corner), then the project's own checks on the final layout |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make model` | the row unit's slot model, outside CI: the scaled search, the sequence to 46 sublists, and the runs at 48 and 128 entries; it fails while the enqueue rate of the policy as built falls short |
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
