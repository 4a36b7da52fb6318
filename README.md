# Sebastopol-HZ

Sebastopol-HZ is the coarse-pixel hierarchical-Z updater of a GPU render back
end. It keeps the leaf, level-1, level-2 and bin depth bounds of one
256x256-pixel bin, merges two footprint tiles a cycle from shader export into
them, and answers one cull query a cycle. It is built in ASAP7 for 1.06 GHz
at the slow corner (SS, 0.63 V, 100 C) as a top level `hiz_top` with four
hardened slice partitions `hiz_slice` on a switched supply, 32 leaf banks
(`fakeram_256x64`) and four level-1 macros (`fakeregfile_128x64`).

<img src="doc/images/hiz_top_1.2_final.png" alt="Final top level of release 1.2, upper grid" width="320">

The final top level of release 1.2 (`make picture-top-final`, run
`signoff_release_9`): the L outline with its notch, the four narrower
slices, the M9 straps and the M8 bridges between the slices. The pictures of
release 1.1 stay in `doc/images/` (`hiz_top_final.png`,
`hiz_top_placed.png`, `hiz_top_eco.png`).

**Release 1.2 is commit a4d871a. It is not signed off.** It is a new layout
of both levels from the RTL of release 1.1 with area and power recoveries,
each traced to its cause (document Sebastopol-HZ design plan, section
Release 1.2):
- the slice's input queue holds the one tile that can fill, proved under the
  link rules, while the top keeps four credits per link;
- the macros' clocks are gated by their enables, the slice's cleared flags
  and merge registers are clocked through gates on their load enables, and
  a tile writes back only the banks whose quads it covers;
- the port registers are clocked about 35 ps ahead of the mean arrival that
  the port budgets count from, the chains are stitched leaf by leaf once the
  tree stands, and hold is padded only where it misses;
- a scripted ECO on the routed top takes out the hold buffers that setup
  needs back and hold does not, then pads the ends within 14 ps of hold;
- the slice is sized for 54% utilization on its final layout, and the top's
  L outline follows the narrower slices, with each power bump on a net whose
  straps lie under its pad.

One `make signoff` from a clean checkout of a4d871a with an empty build
folder and an empty environment (run `signoff_release_13`) built both levels
to GDS, built and read back the hand-off, ran the sign-off command on each
level, every own check, netlist simulation and bench of the release, and
every proof of release 1.2 with its fault runs. Every one of its 27 steps
passed. Its layouts are those of run `signoff_release_9` (commit f71a26a):
the commits since add checks, proofs and tests, and block the top's LEF
abstract over the L alone. The slice ends
SIGNOFF OPEN, open on DRC alone, on its `tool:` row (the sign-off flags
the 24 nm gaps between a leaf bank's own pins and rails, which its default
windows now meet; `make check-macro-spacing` finds no marker that the
design adds). The top ends SIGNOFF OPEN on two rows: DRC (`tool:`, the same
gaps at the level-1 macros) and levels (the slice's OPEN verdict). Only
SIGNOFF PASS at every level signs the design off, so release 1.2 is handed
off from this run with these items open.

The top's LEF abstract blocks its layers over the L alone, so the notch
is free on every layer, and `make check-outline-1.2` fails an obstruction
outside the GDS's die boundary (run `outline_check_1`). An earlier release
run of that change (run `signoff_release_12`, commit 582e663) is not the
release, because that commit had also changed three files of the release
1.1 source list and its CI failed the source check.

Release 1.1 is commit a8d26a2 (run `signoff_release_6`), and `make
signoff-1.1` rebuilds it: its sources are held to their checksums in CI.
Release 1.0 is commit 82c853c (run `signoff_release_4`).

## Targets and results

Each figure names the run behind it; `runs/runs.csv` is the run table and
`runs/*.rst` holds a record of each run. The figures of release 1.2 come
from run `signoff_release_13` on commit a4d871a (equal to those of run
`signoff_release_9` apart from the top's mutants), and those of release 1.1
from run `signoff_release_6` on commit a8d26a2 (its changed top). Every
timing, power and drop figure rests on the typical-only models of the two
memory macros (with a 10% derate) and on the specification's estimates of
their power, so it is an estimate.

| Target | Specification | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Throughput, row-major stream and 2x2 order | 2,000 tiles per 1,000 cycles | 2,000 and 2,000 | 2,000 and 2,000 |
| Accept-to-visible latency, no contention / contention | 12 / 24 cycles | 12 / 14 | 12 / 14 |
| Power-down drain | at most 14 cycles after `pwr_req` | 14 | 14 |
| Mutants caught, top / slice | 85% of 30 and 70% of 20 | 86.7%, 100% / 93%, 85% | 86.7%, 100% / 93.3%, 95% |
| Coverage of lines and branches | 90% | 100% | 100% |
| Slice setup / hold slack | 0 or more | +43.8 / +7.1 ps | +55.9 / +12.5 ps |
| Top setup / hold slack, every mode | 0 or more | +76.3 / +12.1 ps | +29.8 / +12.8 ps |
| Flat setup / hold slack, both levels (own check) | 0 or more | +24.2 / +12.0 ps | +21.4 / +13.1 ps |
| Port registers from the mean arrival | 47 ps (5% of the period) | 12 ps | 38.8 ps |
| Static drop, top, VDD / VDD_SW / VSS | 1.6% | 1.33 / 1.33 / 1.26% | 0.92 / 1.31 / 0.88% |
| Static drop, slice | 0.8% | 0.29% | 0.26% |
| Router markers | 0 | 0 / 0 | 0 / 0 |
| Power at the workload, block (VDD / VDD_SW) | none | 264.2 mW (64.1 / 200.1) | 205.8 mW (45.7 / 160.2) |
| Slice cells / registers at synthesis | 14,100 / 2,400 (goals of 1.2) | 17,346 / 4,003 | 9,799 / 2,387 |
| Slice cells on the final layout (hold buffers) | | 19,308 (166) | 11,509 (489) |
| Top cells at synthesis / on the final layout | | 26,772 / 42,196 | 26,751 / 38,059 |
| Top cells added by the layout flow: hold, placement repeaters, setup, port, electrical | | 7,695, 4,363, 522, 1,173, 1,579 | 3,319, 4,195, 1,668, 1,174, 1,002 |
| Block cells and taps (without fill and decap) | about 107,000 placed instances | 132,561 | 97,141 |
| Die, slice / top bounding box | slice at 54% utilization | 16,125 / 171,502 um2 | 14,469 / 155,689 um2 |
| Slice utilization | 54% | 55.4% | 53.6% |
| Channels between slices | at most 12 um | 10.008 / 10.056 um | 10.008 / 10.056 um |
| Scan chains | about 1,000 flops at most | 34 chains, 667 to 696 flops | 34 chains, top 695 and 696, slices 397 and 398 |

## What is closed and what is open

Closed in release 1.2 (run `signoff_release_13` unless another is named):
- the causes of the cells that the layout flow inserts and of the workload
  power of release 1.1, counted exactly to the final layouts (`make
  inserted-cells`, run `inserted_cells_1`; `make power-breakdown`, run
  `power_breakdown_1`), and the recovery plan with its review (document
  Sebastopol-HZ design plan, section Release 1.2; design review rows R12-1
  to R12-12);
- the slice's one-entry input queue, proved never to overflow with every
  credited tile finding its entry, and failing with one rule dropped and on
  a queue of no entry (`make formal`, `make test-formal`); the links'
  storage measured and kept, since every part of it fills (run
  `link_storage_1`, `make formal-links-1.2`);
- the clock gates, with the monitors of `make bench-gating-1.2` (169 runs)
  and the miter proofs that the gated flags and merge registers load as
  those of release 1.1 (`make formal`); the write-skip of the leaf banks,
  proved under the link rules to lose no word and to take no stale read
  data, and failing without the refill rule and with a bank enable's write
  or read term dropped (`make formal`, run `write_skip_proof_1`); every
  proof and fault task of release 1.2 now runs in the release run (`make
  formal-release`);
- the top's mutants, 26 of 30 caught: an extra bench of the sign-off runs
  six of the testbench's tests with a watch bound into every memory macro
  model, which fails a leaf bank or level-1 macro clocked with its enable
  high while the block is idle, and so catches the leaf bank enable held
  high (`make bench-bank-watch-1.2` and its fault case, run
  `bank_watch_1`); the locked testbench alone, which is all that the
  sign-off's `--release` bars count, still catches 25 (83.3%);
- the top's hold buffers at their causes: 3,319 against 7,695, of which
  2,602 on the port bits (5,015 with the release 1.1 scripts) and 107 on
  scan stitches (391), with each large class held to its goal by `make
  inserted-cells`; the hold buffers that the routing stage put on
  setup-critical paths that hold did not need are taken out again (run
  `hold_trim_1`), so the top's setup is +29.8 ps against +12.3 ps in the
  first release run of 1.2 (run `signoff_release_7`);
- both levels to GDS, the sign-off's goals of 1.2 (cells, registers, die,
  inserted cells, power), slack at every mode and corner, drop, clocks,
  electrical, equivalence, LVS and power at both levels;
- the hand-off with its manifest, which names commit a4d871a, and its
  read-back (`make check-handoff`, 7 damaged copies), the top's abstract
  blocked over the L alone and checked against its die outline (`make
  check-outline-1.2`, run `outline_check_1`), with the integration
  notes (document Integration notes) on release 1.2;
- the bump map: every bump feeds its net's straps, and the flow stops on a
  bump that feeds nothing (`make test-bumps-top`); two power bumps over the
  channel between `u_slice0` and `u_slice1` fed nothing in run
  `signoff_release_8`;
- the four-state reset check, the scan shift through all 34 chains, the
  four-state power-down of the final netlists with the drain measured, the
  160-seed sweep, the longest drains (d = r+14), the UPF check and the
  project's own layout checks with their fault cases, on release 1.2, among
  them `make check-views-1.2`, which fails a partition view whose
  clock-to-output does not grow from the fast corner to the slow one; the
  flat timing check reads each arc from its table as the sign-off does,
  since the layout tool's default delay for inputs of a gate that switch
  together had read the slice's compare chain 184.8 ps short in `func_off`
  under the held slice reset (run `flat_timing_3`);
- release 1.1 stays buildable (`make signoff-1.1`), its sources and
  recorded figures held to their checksums in CI.

Open:
- DRC of both levels of 1.2 (and of 1.1), `tool:` rows in `tb/pending`:
  the sign-off draws each kit macro's LEF pins and rails into the layout
  and flags M4.S.2 in the 24 nm gap between a signal pin and that macro's
  own rail. The narrower 1.2 slice's default windows now meet these gaps
  (14 markers), so the slice is OPEN where the 1.1 slice passed. `make
  check-macro-spacing` stands in and finds no marker that the design adds.
  Tried again with the same sign-off, both rows gave the same markers (run
  `drc_retry_1`).
- Inputs of a gate that switch together are a delay that the sign-off's
  tables do not hold. The flat check prints the layout tool's reading of
  it as a note: -184.8 ps in `func_off` at the slow corner on the slice's
  compare chain, in a mode where the slices are unpowered, and within
  0.4 ps of the check's own reading in `func_on` (run `flat_timing_3`).
  The tool adds 8 to 11 ps on one gate's arcs from its shared input net in
  `func_on` too, and 24 to 28 ps, also on arcs from other nets, in
  `func_off`, with no case value in the gate's cone (run `flat_timing_4`).
  The slice's own held reset gives the whole reading, yet it reaches the
  chain neither through logic nor through the 20 registers that it resets
  and that feed the chain (run `flat_timing_5`, `make
  probe-joint-inputs`); why the tool then treats the inputs as switching
  together was not found.
- The sign-off's `--release` bars count the locked testbench alone, which
  catches 25 of the top's 30 mutants (83.3%, against 85%): the bank enable
  held high shows at no output of it. No `--release` run was made, since
  the DRC rows keep both levels open in any case.
- The top's setup slack is +29.8 ps against +76.3 ps in release 1.1. The
  worst end is now the enable of a level-1 macro's read clock gate, a
  check that the macro gates bring in, with no hold buffer on its way.
  The flat setup slack is +21.4 ps against +24.2 ps.
- The top's LEF abstract blocks the L alone, but its size stays the
  bounding box, since a LEF macro's size is a rectangle, and the kit's
  technology LEF has no overlap layer to describe the L, so a tool that
  judges macro overlap by the size alone still sees the notch as taken
  (document Integration notes, section Outline and pins).
- The release 1.2 scripts that replace release 1.1 scripts (the clock
  stages, the GNUmakefile, the top's make file, the flat timing target, the
  bump map's writer) and the 1.2 proof harnesses (the write-skip proof's
  among them) repeat much of the scripts
  that they stand beside, since the 1.1 files stay as released; the repeats
  were not factored out.
- Kept from release 1.1: the power-message model has no level 2; the
  review's state with two tiles in one link buffer is proved unreachable
  (run `link_storage_1`); no tool on this machine reads the UPF for
  sign-off, and `make check-upf` with the power-down simulation stand in.

## Using the repository

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and
KLayout, and a Python with the klayout module for the GDS merge (`PYTHON_EXE`,
`/opt/eda/bin/python3` unless set). The test command is:

    make ci

The repository holds two builds. `GNUmakefile`, which make reads first,
builds release 1.2 in `build/1.2/`: the RTL of release 1.1 (the frozen
`rtl/` with the patches in `eco/`) with the patches in
`release/1.2/patches/` applied to a copy, and the release 1.1 flow scripts
except those that `release/1.2/flow/` replaces. The `Makefile` is the build
of release 1.1, kept as it was released, in `build/`. Every target X of it
runs as `make X-1.1`, and `make signoff-1.1` rebuilds and signs off release
1.1 as run `signoff_release_6` did. `release/1.1/sources.sha256` lists the
checksums of the 162 sources that this build reads, taken from commit
a8d26a2 (the testbench is now the locked one), and
`release/1.1/record.sha256` those of its recorded figures.

`make ci` checks the release 1.1 sources against those lists (and that the
check fails on a damaged copy), runs the function checks of release 1.1
(lock, design, bench on the RTL, coverage and mutants of the slice, the top
and the changed top), the function checks of release 1.2, the four-state
reset check of the 1.2 RTL, the 1.2 slice flow through global placement with
equivalence of its netlist to the RTL, the early sign-off runs of both 1.2
levels, the floorplan and scan checks, and the top's bump map with its fault
case. Other targets:

| Target | What it builds |
|---|---|
| `make model` | the protocol models (needs the `rumur` package) |
| `make place-slice`, `make views-slice` | the 1.2 slice through placement, or to GDS and its views |
| `make place-top`, `make finish-top`, `make views-top` | the 1.2 top through placement, to GDS, or its views for the chip |
| `make hold-eco-top` | the scripted ECO on the routed 1.2 top: hold buffers that setup needs back taken out, then the ends within 14 ps of hold padded |
| `make signoff` | the release run of 1.2: both levels to GDS, the sign-off command on each, the project's own checks, the netlist simulations, the seed sweep, the longest drains, the hand-off and every proof |
| `make formal`, `make test-formal`, `make formal-release` | the proofs of release 1.2 (queue, slice facts, clock gates, write-skip, links' storage), their fault runs, or both side by side |
| `make signoff-1.1` | the release run of 1.1 (`make signoff` of the `Makefile`) |
| `make handoff`, `make check-handoff` | the hand-off folder `build/1.2/handoff/` with its manifest, and its read-back |
| `make check-upf`, `make timing-summary`, `make clock-report`, `make unit-sizes` | the power-intent check, worst endpoints, clock insertion and skew, cells by unit |
| `make own-checks-1.2`, `make netlist-sims` | the project's own layout checks of release 1.2 (with `make flat-timing-1.2`, which reads each arc from its table as the sign-off does) and the netlist simulations |
| `make picture-slice`, `make picture-top`, `make picture-top-final` | the layout pictures |
| `make bench-gating-1.2`, `make bench-bank-watch-1.2`, `make bench-links-1.2` | the clock-gate monitors, the idle macro watch and the link monitors on the RTL of release 1.2; each `test-` target runs its fault case |
| `make bench-seeds`, `make bench-drain-stream-1.2` | 160 seeds of the top's testbench and the longest drains on the RTL of release 1.2 |
| `make eco-1.1`, `make bench-seeds-eco-1.1` | the release 1.1 change on the routed top of release 1.0, and its seed sweep |
| `make formal-1.1`, `make test-formal-1.1` | the proofs of the surviving mutants and of the slice's facts on the 1.1 RTL, and their fault runs |

Results go to `build/`, which you may point at a cache folder.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, integration notes, the design review, the protocol models |
| `rtl/` | SystemVerilog of the slice, the top and the wrappers |
| `eco/` | the release 1.1 change: patches of the RTL and the tests, and its design file |
| `release/` | the source checksums of release 1.1, and the patches and scripts of release 1.2 |
| `formal/` | proofs of the surviving mutants, the slice's queue and facts, the clock gates, the write-skip and the links' storage |
| `macros/` | behavioural models of the two memory macros |
| `tb/` | the testbench and its reference model |
| `tests/` | the project's own checks and their fault cases |
| `model/` | Murphi models and their run script |
| `constraints/` | SDC of both levels, by clock, interface and mode |
| `flow/`, `scripts/` | layout scripts by level and stage, and the floorplan checks |
| `tools/` | everything that names the implementation tools |
| `signoff/` | sign-off configurations and locked limits (open items are in `tb/pending`) |
| `runs/` | run table and run records |
| `upf/` | power intent |
