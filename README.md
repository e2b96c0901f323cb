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

![Final layout, run R13](doc/layout.png)

The picture is the final layout of run R13 (release 1.3), drawn by `make
image` with the wires hidden and every standard cell in the colour of its
unit. The summary array fills the north-west and the row unit the channel
between the two sublist-store groups and the band above them. The tag unit,
the flow context's logic and the ring unit sit south of the flow-context
macros. The netlist is flat and keeps unit names only on flops, so every other
cell is shown in the unit of its neighbours over nets of few pins.

The table gives the targets against the figures of run R13, the clean build
of the release commit 1c5111f, unless the source says otherwise. A clean
`make signoff NUM_CORES=8` of that commit in a fresh clone gave **SIGNOFF
PASS** (29 checks passed), and every one of the project's own checks passed
with its broken-input run. `signoff run signoff/wfq_sched.toml --release`
on the same build gave **SIGNOFF PASS** as well (run record R13, section
4). Release 1.3 is signed off on commit 1c5111f. The later commits change
documents, run records and the wording of the open-items list only.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Grants per 1,000 cycles, sustained | at least 333 | 333 in the workload, deep-flow and equal-weight runs | sign-off `bench`, R13 | met |
| Enqueues per 1,000 cycles, sustained | at least 333 | 333 in the workload, deep-flow and equal-weight runs | sign-off `bench`, R13 | met |
| Row unit's slot model | 333.3 enqueues and grants in every required pattern at 48 and 128 entries | 333.3 in each | `make model`, commit b704531 | met |
| Eligible latency | at most 12 cycles | 12, as derived for an enqueue in C2; 6 for a head status in C2 behind two statuses answered in the same slot | `make check-latency`, R13 | met |
| Insertion wait after taking V | at most 492 grants | at most 26 grants in the twelve runs | `make insertion-wait`, R13 | met |
| Bench runs | 12 pass | 12 pass, on RTL and on the synthesized and final netlists | sign-off `bench`, `gatesim`, R13 | met |
| Coverage | 90% of lines and branches | 98.9% lines, 98.4% branches | sign-off `coverage`, R13 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | sign-off `mutants`, R13 | met |
| Setup at SS, 900 ps | slack at least 0 | +4.69 ps | sign-off `slack`, R13 | met |
| Setup at TT and FF | slack at least 0 | +148.6 ps, +224.8 ps | sign-off `slack`, R13 | met |
| Hold at SS and FF | slack at least 0 | +18.2 ps, +7.1 ps | sign-off `slack`, R13 | met |
| Macro setup and hold checks | 55 ps each, 63 ps of hold at FF with the uncertainty | derated in both SDC files and met in both modes at every corner | sign-off `slack`, R13 | met |
| Shift mode at 100 MHz | slack at least 0 | setup +685.9 ps | sign-off `slack`, R13 | met |
| Clocks, port skew | at mean arrival | skew 52.8 ps, port skew 13.2 ps, slew 30.5 ps | sign-off `clocks`, R13 | met |
| Hold delay off the C0 and C1 nets | no hold cell there | 0 of 6,630 hold cells | `make check-hold-cells`, R13 | met |
| Static IR drop | within 3% per rail | 2.85% VDD, 2.15% VSS | sign-off `ir`, R13 | met |
| DRC, LVS, routing | clean | 0 router markers, 0 DRC violations, LVS pass | sign-off, R13 | met |
| Routed slack in the flow | at least 0, or listed | setup +0.4 ps, hold +7.2 ps | `make check-routed-slack`, R13 | met |
| Global-route overflow | none | 34 gcell edges, 35 tracks over (23 edges in R11) | run records R11, R12, R13 | open |
| Equivalence | final netlist equal to RTL | proved | sign-off `equiv`, `rtl`, R13 | met |
| Crossings | every one listed with its scheme | pass | sign-off `crossings`, R13 | met |
| Cells | about 75,000 | 86,320 synthesized, 109,431 placed | sign-off `size`, `placement`, R13 | over the estimate |
| Release 1.2: synthesized cells | at most 85,000 | 86,320 (89,042 in R11) | sign-off `size`, R13 | open |
| Release 1.2: placed instances | at most 108,000 | 109,431 (108,456 in R11), of which 6,630 hold cells | sign-off `placement`, R13 | open |
| Release 1.2: placed slack at SS | within 45 ps | −39.8 ps | placed report, R13 | met |
| Release 1.2: power at TT | at most 161.6 mW | 154.6 mW | sign-off `power`, R13 | met |
| Outline | 1.3:1 at 61% start, frozen die of 33,429.2 um2 | 203.418 x 156.600 um core, die 33,429.2 um2 | sign-off `goals`, `make check-final`, R13 | met |
| Keep-out, pin sides, macro orientation, chains, layers | specification section 8 | all pass; 62.0% at the start of placement on the outline frozen at 61%, 69.7% placed | `make check-final`, R13 | met |
| SLVT share | at most 28% of instances | 26.8% of logic cells | `make check-final`, R13 | met |
| Scan shift, 12 chains | every chain shifts | 10 x 1,268 and 1 x 1,269 flops on `clk`, 144 on `ring_clk` | `make check-scan`, R13 | met |
| No unknown control output after reset | four-state run | pass | `make check-fourstate`, R13 | met |
| Memory map | same bits and latencies as the withdrawn plan, confirmed by the workload | 20 macros within the schedule | `make memory-map-confirm`, R13 | met |

## Release 1.3

Release 1.3 mends two faults of release 1.2 at their causes and restores two
checks to the plan, with one new layout on the frozen outline. Run record R13
gives the failing cases, the mends and the layout's figures.

- An idle flow's age now agrees with the V that its start tag takes. V's
  crossings of multiples of 2^16 are counted in the C0 after each update and
  added to every age at once; an enqueue adds those of its own C0 to the age
  it read, and a last finish tag forwarded from an in-flight record takes the
  age of its status. Before, an age could lag by up to three crossings and
  max(V, F_last) aliased.
- No flow waits for another flow's head-status write. A reinsertion goes to
  the row unit as soon as its tags are formed, a grant takes the head length
  from the record while the write is queued, and a new-flow enqueue takes its
  last finish tag from the record or the pending register. Before, two
  statuses answered in one slot delayed later reinsertions and enqueues by
  whole slots.
- Both SDC files derate the macros' setup and hold checks by 10% (55 ps each),
  as the timing plan states, and CI holds the routed stage at zero slack.
- Bench cases for each fault fail on the RTL of release 1.2 and pass now
  (`age_at_jump` in tag_wrap, `answered_in_one_slot` in latency), and two more
  catch the mutants drawn from the new logic.

What stays open in 1.3, with its figure:

- Synthesized cells: 86,320 against at most 85,000 (release 1.2's target) and
  about 75,000 in the plan; the causes stand in run record R11, section 1.
- Placed instances: 109,431 against at most 108,000, with 6,630 hold cells
  against 4,874 in R11, while the macros' hold checks rose from 50 to 55 ps.
- Global-route overflow: 34 gcell edges, 35 tracks over, all with free
  tracks. 18 lie on two adjacent gcell columns in the summary array and 6
  beside the row unit's channel centre line, 19 in all on strap columns of the
  core grid, whose stacks down to the rails take about two M4 tracks a rail
  pitch (run records R11 to R13). Detailed routing ends with no marker.
  Thirteen changes aimed at these edges missed in release 1.2; none was
  retried.
- One control mutant has no reason: the reinsertion's compare against the
  head of entry 44, which acts only with 45 sublists, a count that no run
  reaches (specification section 11.3). Five more survive with a reason
  argued by hand.
- Most sublists at 48 entries: 45 reached, 46 neither reached nor excluded,
  47 excluded by the argument of specification section 11.3.
- A split beside a landing split from 40 sublists on, and the store's third
  write per slot, unused.
- Sign-off's `rtl` check proves all but 82 of 44,423 compare points (3 in
  R11), which rest on 20,000 random cycles: bits of the row unit's counts of
  16 inputs (run record R13).

Each stands in specification section 11.3 or 12 (Open items) or in
`signoff/pending`, and none of them is a sign-off check. Sign-off's figures
rest on the typical-only views of the two macros and are estimates for every
path and every milliwatt that touches them, and the kit has no layout of the
macros, so the chip merge takes them from the memory release. The tools are
named in `tools/README.rst`.

Release 1.2 stays buildable from its commit 8a9717e (run R11), release 1.1
from 2d674cd (run R10) and release 1.0 from 93e83ae (run R09), each signed off
by a clean `make signoff` and `signoff run --release` on that commit.

**RTL freeze** was declared at commit 9bb329b with `SUMMARY_ENTRIES` = 48. The
outline is frozen at the size that 61% starting utilization at 1.3:1 gave for
that RTL: core 203.418 x 156.600 um, die 207.738 x 160.920 um (33,429.2 um2),
core margin 2.16 um. The RTL changed after the freeze only where a review
finding or a failing run was the reason (design review C10, C11, C14, C15,
C18, C19 to C29).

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
| `make ci` | the test command (19 minutes on 15 cores for commit 8bdcbed, the bench and the early sign-off beside the layout): bench, coverage and mutants on the RTL, synthesis, placement and routing at full size, the floorplan check and its refusal of a broken layout, placed slack against its allowance and routed slack against zero, each or its miss listed in `signoff/pending`, with the routed check's refusal of a 20 ps miss, the check that no hold cell drives a C0 or C1 macro pin with its refusal of guarded write data, `signoff run --early` on the placed DEF, the equivalence proof of the routed netlist with its refusal of a broken netlist, the scan shift through all chains of the routed netlist, the four-state run and the latency check, each with its broken-input run, the row-unit and macro-schedule assertions each seen to fail on a broken copy of the RTL, the insertion wait of every bench run with its refusal of a raised figure, and the memory-map confirmation of the workload run with its refusal of faulty counts |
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
