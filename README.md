# Sebastopol-HZ

Sebastopol-HZ is the coarse-pixel hierarchical-Z updater of a GPU render back
end. It keeps the leaf, level-1, level-2 and bin depth bounds of one
256x256-pixel bin, merges two footprint tiles a cycle from shader export into
them, and answers one cull query a cycle. It is built in ASAP7 for 1.06 GHz
at the slow corner (SS, 0.63 V, 100 C) as a top level `hiz_top` with four
hardened slice partitions `hiz_slice` on a switched supply, 32 leaf banks
(`fakeram_256x64`) and four level-1 macros (`fakeregfile_128x64`).

<img src="doc/images/hiz_top_final.png" alt="Final top level, upper grid" width="320">

The final top level (`make picture-top-final`): the L outline with its
notch, the four slices, the M9 straps (green) and the M8 bridges between the
slices (purple). The placed top with its level-1 macros near the south pins
is in `doc/images/hiz_top_placed.png` (`make picture-top`), and the seven
gates of the release 1.1 change with the nets routed again around them in
`doc/images/hiz_top_eco.png` (`make picture-eco`).

**Release 1.1 is commit a8d26a2. It is not signed off.** It is release 1.0
with one engineering change to the top: the power-down drain ends in the
cycle that writes the last update, without waiting for the slices to
return link credits or for the cycle after the write, so it meets the
interface specification's 14 cycles in every case (at most r+14, `pwr_ack`
by r+18). The change is an RTL patch in `eco/` and a script on the routed
top of release 1.0 that adds seven gates beside the drain logic, moves no
cell and routes 26 nets again (document Release 1.1 drain change, run
`eco_drain_2`). It replaces the first build of 1.1 at commit 1f22f78 (run
`signoff_release_5`), which removed the credit wait alone and still drained
in 15 cycles in one case. One `make signoff` from a clean checkout of
a8d26a2 with an empty build folder (run `signoff_release_6`) rebuilt both
levels of release 1.0 from their frozen RTL and scripts, applied the
change, ran the sign-off command on the slice, on the top of release 1.0
and on the changed top, ran every own check, the netlist simulations, the
seed sweep and the longest drains on the changed top, and built the
hand-off from it. The slice ends SIGNOFF PASS. The top of release 1.0 and
the changed top end SIGNOFF OPEN: every check passes except DRC, which
stands open on a `tool:` row (the sign-off flags the 24 nm gap between a
kit macro's own signal pin and its own rail; `make check-macro-spacing`
stands in and finds no marker that the design adds). The change's own
checks pass: equivalence to the patched RTL, the frozen layout and its
goals. Only SIGNOFF PASS at every level signs the design off, so the block
is handed off as release 1.1 from this run with the open items listed
below. Later commits add run records and documents, and change no design
file, flow script or test of the sign-off.

Release 1.0 is commit 82c853c (run `signoff_release_4`). The RTL of both
releases (`rtl/`, `macros/`) is frozen at commit b9fcdfa; release 1.1
changes a patched copy of it.

## Targets and results

Each figure names the run behind it; `runs/runs.csv` is the run table and
`runs/*.rst` holds a record of each run. Every figure below comes from run
`signoff_release_6` on commit a8d26a2, for the changed top of release 1.1,
unless it names another. Every timing, power and drop figure rests on the
typical-only models of the two memory macros (with a 10% derate) and on the
specification's estimates of their power, so it is an estimate. The figures
of the top of release 1.0 in the same run equal those of release 1.0 (run
`signoff_release_4`), apart from one control mutant counted as a survivor
(run `signoff_release_6`).

| Target | Specification | Measured |
|---|---|---|
| Throughput, row-major stream | 2,000 tiles per 1,000 cycles | 2,000 |
| Throughput, 2x2 order | 2,000 tiles per 1,000 cycles | 2,000 |
| Accept-to-visible latency, no contention | 12 cycles | 12 |
| Latency under contention | 24 cycles (the specification's window) | 14 |
| Mutants caught, top / slice | 85% of 30 and 70% of 20 | 86.7% and 100% / 93% and 85%; every survivor proved equivalent at the ports (`make formal`, or by the sign-off itself for control mutant 106 of the 1.0 top) |
| Coverage of lines and branches | 90% | 100% at both levels |
| Slice setup / hold slack, sign-off | 0 or more | +43.8 ps / +7.1 ps |
| Top setup / hold slack, sign-off, every mode | 0 or more | +76.3 ps / +12.1 ps |
| Flat setup / hold slack across the levels | 0 or more | +24.2 ps (slow corner) / +12.0 ps (fast corner), every mode |
| Clock slew at registers, typical | 60 ps | slice 39.3 ps, top 37.7 ps |
| Clock-path slew, every pin, every corner | 80 ps on `core_clk`, 200 ps on `scan_clk` | slice 70.2 ps, top 73.6 ps (`core_clk`) and 114.9 ps (`scan_clk`), slow |
| Router markers | 0 | slice 0, top 0 |
| Static drop, slice, VDD_SW / VSS | 0.8% | 0.29% / 0.27% |
| Static drop, top, VDD / VDD_SW / VSS | 1.6% (1.44% sought) | 1.33% / 1.33% / 1.26% |
| DRC, kit deck | no marker | slice none in the default draw, 30 with `--seed 1`; top 640 M4.S.2 markers, each at a macro's own pin and rail (tool items, run `drc_draws_1`) |
| Design-made M4.S.2 markers at the macros | none | none at either level (`make check-macro-spacing`) |
| Power at the workload | none | slice 50.0 mW, top 264.2 mW with the four slices |
| SLVT share | at most 28% of cells | slice 1.83%, top 3.47% |
| Slice utilization | 54% | 55.4% |
| Channels between slices | at most 12 um | 10.008 um and 10.056 um |
| Slice size at synthesis | 17,346 cells (plan, corrected) | 17,346 cells, 4,003 registers and 8 banks (`unit_sizes_1`) |
| Top size at synthesis | 26,772 cells (plan, corrected) | 26,772 cells, 6,956 registers, 4 macros and 4 slices (`unit_sizes_1`) |
| Scan chains | about 1,000 flops at most | 34 chains of 667 to 696 flops, all shift |
| Power-down with VDD_SW unknown | no top output or always-on flop unknown | none unknown, refilled leaf matches the model |
| Power-down drain | at most 14 cycles after `pwr_req` | 10 in the normal sequence, at most 12 with a CLEAR (17 in release 1.0), 14 when three tiles wait for one slice's link ahead of the last (15 in release 1.0) |
| ECO of release 1.1 | seven cells added, none moved, 26 nets routed again (the change's goals) | 7, 0, 26; setup +76.3 ps as in release 1.0, hold +12.1 ps (+10.6 ps in release 1.0) |

## What is closed and what is open

Figures and verdicts here are those of run `signoff_release_6` (commit
a8d26a2), the release run of 1.1, unless they name another run.

Closed:
- the specification (`doc/interface.rst`), the plan, the integration notes,
  the power-intent note and the design review, with the reviews of the
  release 1.1 change (rows E1 to E6 and F1 to F6);
- the Murphi models of the slice pipeline and of the power messages (`make
  model`), the latter with the drain rule of release 1.1 (the drain may end
  with the last update in the top's update register), a check that the
  slice reset restores the link credits, and a fault copy that ends the
  drain with an update still in a slice;
- the RTL of both levels (frozen), the release 1.1 patch in `eco/`, the
  testbench with its reference model, the runs of each sign-off list
  passing on the RTL and on the netlists, mutants and coverage;
- the release 1.1 change as a script on the routed top of release 1.0
  (`make eco-top`), with its own sign-off configuration
  (`signoff/hiz_top_eco.toml`): equivalence to the patched RTL, the
  [frozen] table against the 1.0 layout and its goals of seven cells
  added, none moved and 26 nets routed again;
- the power-down drain: at most 14 cycles in every case, 14 for the
  one-slice stream and four tiles into an idle slice at the ports' rate
  (15 in release 1.0 and in the first build of 1.1), at most 12 with a
  CLEAR (17 in release 1.0). The `drain` test of the sign-off's run list
  places d exactly by bin queries in each case, `make bench-drain-stream`
  and the 160 seeds of `make bench-seeds-eco` pass, and the netlist
  power-down simulation measures the same;
- constraints for `func_on`, `func_off` and `scan_shift` at both levels,
  closed at the slow and fast corners at both levels and flat;
- both levels to GDS, the slice's views for the top and the changed top's
  views for the chip, the hand-off with its manifest and read-back (`make
  handoff`, `make check-handoff`);
- static drop within its share on every rail of both levels;
- the UPF (`upf/hiz_top.upf`) and its check against the final netlist and
  DEF (`make check-upf`): every slice output has its clamp, with no buffer
  ahead of it, on VDD;
- the four-state power-down simulation of the final netlists: no top output
  or always-on register unknown while VDD_SW is off, and the refilled leaf
  equal to the reference model;
- the project's own checks on the changed top, each seen to fail on its
  fault case: scan shift through all 34 chains, four-state reset, flat
  timing, SLVT share, utilization, channels, clock-path slew, clock
  insertion and skew, macro pin spacing and the size of each unit. The
  timing summary of `make signoff` covers the slice and the 1.0 top; on the
  changed top it was run after the release run (`make
  timing-summary-hiz_top_eco`, passed);
- proofs, under the specification's rules alone, that each of the eight
  mutants that survived release 1.0 and the one new survivor of the change
  behaves as the RTL at every port, and of the three facts behind them: the
  slice reset's 8 edges with the clamps closed, an input queue that never
  holds more than one entry, and a free link credit for every tile (`make
  formal`, each proof failing with one rule dropped in `make test-formal`,
  run `mutant_survivors_2`). The changed top of the release run drew the
  same survivors. In the run's 1.0 top, control mutant 106 (a CLEAR leaving
  a queue entry's cleared flag low) counts as a survivor because the
  sign-off's own proof stopped undecided; the changed top's run proved the
  same mutant of the same slice RTL equivalent.

Open:
- DRC of every level, `tool:` rows in `tb/pending`. The sign-off draws
  each kit macro's LEF pins and rails into the layout and flags M4.S.2 in the
  24 nm gap between a signal pin and that macro's own rail. No shape of the
  design takes part. The tops show such markers in every draw; the slice's
  default window draw meets none of these gaps, so its pass depends on the
  draw (runs `drc_draws_1` and `drc_retry_1`, sign-off 1.6d). Stand-in: the
  project's own check `make check-macro-spacing` runs the kit's deck around
  every macro with and without the design's shapes and finds no marker that
  the design adds, at either level. The release run of the second build
  of 1.1 tried the rows again with sign-off 1.6d and found the same 640
  markers at each top.
- Weaknesses that stay listed: the power-message model has no level 2, so
  the holding-register term of the drain is checked by the testbench and
  the netlist simulation alone; the review's state with a tile waiting in
  the link buffer while a second beat is sent was not reached from the
  ports, so a five-tile burst stands in for it; the review's r+13 for a
  CLEAR beside a stream was not reproduced (r+12 at worst); `make signoff`
  does not run the timing summary on the changed top.
- No tool on this machine reads the UPF for sign-off. `make check-upf` holds
  its names and clamp structure to the layout, and the power-down simulation
  checks what it intends.
- Every timing, power and drop figure rests on the typical-only models of
  the two memory macros and on the specification's estimates of their
  power, so it is an estimate.

## Using the repository

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and
KLayout. The test command is:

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
(lock, design, bench on the RTL, coverage and mutants of the slice, the
top and the changed top), the function checks of release 1.2, the
four-state reset check of the 1.2 RTL, the 1.2 slice flow through global
placement with equivalence of its netlist to the RTL, the early sign-off
runs of both 1.2 levels, and the floorplan and scan checks. Other targets:

| Target | What it builds |
|---|---|
| `make model` | the protocol models (needs the `rumur` package) |
| `make place-slice`, `make views-slice` | the 1.2 slice through placement, or to GDS and its views |
| `make place-top`, `make finish-top`, `make views-top` | the 1.2 top through placement, to GDS, or its views for the chip |
| `make signoff` | the release run of 1.2: both levels to GDS, the sign-off command on each, the project's own checks, the netlist simulations, the seed sweep, the longest drains and the hand-off |
| `make signoff-1.1` | the release run of 1.1 (`make signoff` of the `Makefile`) |
| `make handoff`, `make check-handoff` | the hand-off folder `build/1.2/handoff/` with its manifest, and its read-back |
| `make check-upf`, `make timing-summary`, `make clock-report`, `make unit-sizes` | the power-intent check, worst endpoints, clock insertion and skew, cells by unit |
| `make own-checks`, `make netlist-sims` | the project's own layout checks and netlist simulations |
| `make picture-slice`, `make picture-top`, `make picture-top-final` | the layout pictures |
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
| `formal/` | proofs of the surviving mutants |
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
