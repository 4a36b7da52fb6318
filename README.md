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
is in `doc/images/hiz_top_placed.png` (`make picture-top`).

**Release 1.0 is commit 82c853c. It is not signed off.** One `make signoff`
from a clean checkout of that commit with an empty build folder (run
`signoff_release_4`) rebuilt both levels to GDS, ran the sign-off command on
each level and every own check with its fault case, ran the netlist
simulations and built the hand-off (`build/handoff/`) and read it back, and
every step passed. The slice ends SIGNOFF PASS. The top ends SIGNOFF OPEN:
every check passes except DRC, which stands open on a `tool:` row (the
sign-off flags the 24 nm gap between a kit macro's own signal pin and its
own rail; `make check-macro-spacing` stands in and finds no marker that the
design adds). Only SIGNOFF PASS at every level signs the design off, so the
block is handed off as release 1.0 from this run with the open items listed
below. Later commits add run records, documents and the testbench seed sweep
(`make bench-seeds`), and change no RTL, constraint or layout script. RTL freeze: the RTL (`rtl/`, `macros/`) is frozen at commit b9fcdfa.

## Targets and results

Each figure names the run behind it; `runs/runs.csv` is the run table and
`runs/*.rst` holds a record of each run. Every figure below comes from run
`signoff_release_4` on commit 82c853c unless it names another. Every
timing, power and drop figure rests on the typical-only models of the two
memory macros (with a 10% derate) and on the specification's estimates of
their power, so it is an estimate.

| Target | Specification | Measured |
|---|---|---|
| Throughput, row-major stream | 2,000 tiles per 1,000 cycles | 2,000 |
| Throughput, 2x2 order | 2,000 tiles per 1,000 cycles | 2,000 |
| Accept-to-visible latency, no contention | 12 cycles | 12 |
| Latency under contention | 24 cycles (the specification's window) | 14 |
| Mutants caught, top / slice | 85% of 30 and 70% of 20 | 90% and 100% / 93% and 85% |
| Coverage of lines and branches | 90% | 100% at both levels |
| Slice setup / hold slack, sign-off | 0 or more | +43.8 ps / +7.1 ps |
| Top setup / hold slack, sign-off, every mode | 0 or more | +76.3 ps / +10.6 ps |
| Flat setup / hold slack across the levels | 0 or more | +24.2 ps (slow corner) / +10.6 ps (fast corner), every mode |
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
| Power-down drain | at most 14 cycles after `pwr_req` | 11 in the normal sequence, up to 15 under a one-slice stream, 16 in one testbench seed (open) |

## What is closed and what is open

Figures and verdicts here are those of run `signoff_release_4` (commit
82c853c), the release run.

Closed:
- the specification (`doc/interface.rst`), the plan, the integration notes,
  the power-intent note and the design review with both reviews' cases;
- the Murphi models of the slice pipeline and of the power messages (`make
  model`);
- the RTL of both levels (frozen), the testbench with its reference model,
  twelve runs passing on the RTL and on the netlists, mutants and coverage;
- constraints for `func_on`, `func_off` and `scan_shift` at both levels,
  closed at the slow and fast corners at both levels and flat;
- both levels to GDS, the slice's views for the top and the top's views for
  the chip, the hand-off with its manifest and read-back (`make handoff`,
  `make check-handoff`);
- static drop within its share on every rail of both levels;
- the UPF (`upf/hiz_top.upf`) and its check against the final netlist and
  DEF (`make check-upf`): every slice output has its clamp, with no buffer
  ahead of it, on VDD;
- the four-state power-down simulation of the final netlists: no top output
  or always-on register unknown while VDD_SW is off, and the refilled leaf
  equal to the reference model;
- the project's own checks, each seen to fail on its fault case: scan shift
  through all 34 chains, four-state reset, flat timing, SLVT share,
  utilization, channels, clock-path slew, clock insertion and skew, macro pin
  spacing, the timing summary and the size of each unit.

Open:
- DRC of both levels, `tool:` rows in `signoff/pending`. The sign-off draws
  each kit macro's LEF pins and rails into the layout and flags M4.S.2 in the
  24 nm gap between a signal pin and that macro's own rail. No shape of the
  design takes part. The top shows such markers in every draw; the slice's
  default window draw meets none of these gaps, so its pass depends on the
  draw (runs `drc_draws_1` and `drc_retry_1`, sign-off 1.6d). Stand-in: the
  project's own check `make check-macro-spacing` runs the kit's deck around
  every macro with and without the design's shapes and finds no marker that
  the design adds, at either level.
- The power-down drain takes up to 15 cycles under a one-slice stream in
  the netlist power-down simulation, and 16 in the testbench's `mixed` run
  with seed 16 on the RTL, where a CLEAR accepted as `pwr_req` rises waits
  for a busy slice and then for its credits. The specification gives 14
  (row `power-drain` in `signoff/pending`), so `pwr_ack` can rise at r+20.
  `make bench-seeds` runs 160 seeds of the testbench and fails on that seed
  alone (run `bench_seeds_1`). It is kept as a failing test, outside `make
  signoff`. The integration notes give the measured figures. The RTL is
  frozen and was not changed.
- Eight mutants survive the sign-off's draws, five in the slice and three
  in the top. Each was argued to change no port in legal use, and none is
  proved, so no test was added (run `mutant_survivors_1`).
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

It runs the function checks of both levels (lock, design, bench on the RTL,
coverage and mutants), the four-state reset check of the RTL, the slice flow through
global placement with equivalence of its netlist to the RTL, the early
sign-off runs of both levels, and the floorplan and scan checks. Other
targets:

| Target | What it builds |
|---|---|
| `make model` | the protocol models (needs the `rumur` package) |
| `make place-slice`, `make views-slice` | the slice through placement, or to GDS and its views |
| `make place-top`, `make finish-top`, `make views-top` | the top through placement, to GDS, or its views for the chip |
| `make signoff` | both levels to GDS, the sign-off command on each, the project's own checks and the hand-off |
| `make handoff`, `make check-handoff` | the hand-off folder `build/handoff/` with its manifest, and its read-back |
| `make check-upf`, `make timing-summary`, `make clock-report`, `make unit-sizes` | the power-intent check, worst endpoints, clock insertion and skew, cells by unit |
| `make own-checks`, `make netlist-sims` | the project's own layout checks and netlist simulations |
| `make picture-slice`, `make picture-top`, `make picture-top-final` | the layout pictures |
| `make bench-seeds` | 160 seeds of the top's testbench on the RTL; fails on one seed, a listed miss |

Results go to `build/`, which you may point at a cache folder.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, integration notes, the design review, the protocol models |
| `rtl/` | SystemVerilog of the slice, the top and the wrappers |
| `macros/` | behavioural models of the two memory macros |
| `tb/` | the testbench and its reference model |
| `tests/` | the project's own checks and their fault cases |
| `model/` | Murphi models and their run script |
| `constraints/` | SDC of both levels, by clock, interface and mode |
| `flow/`, `scripts/` | layout scripts by level and stage, and the floorplan checks |
| `tools/` | everything that names the implementation tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and run records |
| `upf/` | power intent |
