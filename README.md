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

**Status: not signed off.** One `make signoff` from a clean checkout of
commit 0e70bd7 (run `signoff_release_3`) rebuilt both levels to GDS and ran
every step, and every step passed. The slice ends SIGNOFF PASS. The top ends
SIGNOFF OPEN: every check passes except DRC, which stands open on a `tool:`
row (the sign-off flags the 24 nm gap between a kit macro's own pin and its
own rail; see below). Every own check passes, the hand-off builds and reads
back, and the UPF check passes. Release 1.0 is not declared, since the top
is not SIGNOFF PASS. RTL freeze: the RTL (`rtl/`, `macros/`) is frozen at
commit b9fcdfa.

## Targets and results

Each figure names the run behind it; `runs/runs.csv` is the run table and
`runs/*.rst` holds a record of each run. Every figure below comes from run
`signoff_release_3` on commit 0e70bd7 unless it names another. Every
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
| Flat setup / hold slack across the levels | 0 or more | +24.2 ps / +9.3 ps (fast corner, `scan_shift`) |
| Clock slew at registers, typical | 60 ps | slice 39.3 ps, top 36.7 ps |
| Clock-path slew, every pin, every corner | 80 ps on `core_clk`, 200 ps on `scan_clk` | slice 70.2 ps, top 70.0 ps (`core_clk`) and 80.5 ps (`scan_clk`), slow |
| Router markers | 0 | slice 0, top 0 |
| Static drop, slice, VDD_SW / VSS | 0.8% | 0.29% / 0.27% |
| Static drop, top, VDD / VDD_SW / VSS | 1.6% (1.44% sought) | 1.33% / 1.33% / 1.26% |
| DRC, kit deck | no marker | slice none in the default draw, 30 with `--seed 1`; top 640 M4.S.2 markers, each at a macro's own pin and rail (tool items, run `drc_draws_1`) |
| Design-made M4.S.2 markers at the macros | none | none at either level (`make check-macro-spacing`) |
| Power at the workload | none | slice 50.0 mW, top 264.2 mW with the four slices |
| SLVT share | at most 28% of cells | slice 1.83%, top 3.67% |
| Slice utilization | 54% | 55.4% |
| Channels between slices | at most 12 um | 10.008 um and 10.056 um |
| Slice size at synthesis | 17,346 cells (plan, corrected) | 17,346 cells, 4,003 registers and 8 banks (`unit_sizes_1`) |
| Top size at synthesis | 26,772 cells (plan, corrected) | 26,772 cells, 6,956 registers, 4 macros and 4 slices (`unit_sizes_1`) |
| Scan chains | about 1,000 flops at most | 34 chains of 667 to 696 flops, all shift |
| Power-down with VDD_SW unknown | no top output or always-on flop unknown | none unknown, refilled leaf matches the model |
| Power-down drain | at most 14 cycles after `pwr_req` | 11 in the normal sequence, up to 15 under a one-slice stream (open) |

## What is closed and what is open

Closed:
- the specification (`doc/interface.rst`), the plan, the integration notes and
  the design review with both reviews' cases;
- the Murphi models of the slice pipeline and of the power messages (`make
  model`);
- the RTL of both levels (frozen), the testbench with its reference model,
  twelve runs passing on the RTL and on the netlists, mutants and coverage;
- constraints for `func_on`, `func_off` and `scan_shift` at both levels;
- both levels to GDS, the slice's views for the top and the top's views for
  the chip (`make views-top`), and the project's own checks: scan shift,
  power-down, four-state reset, SLVT, utilization, channels, clock-path slew
  and macro pin spacing;
- the static drop of both levels on every supply, and hold in `scan_shift`
  at the top (runs `hiz_top_grid_3` and `signoff_release_1`);
- one `make signoff` from a clean checkout, end to end, every step passing (`signoff_release_3`).

Closed in this release run as well: the top's drop within 90% of its
share on every rail (bump columns moved, run `hiz_top_drop_4`), flat timing
(constraints read after the parasitics, run `flat_timing_2`), a clamp with
no buffer ahead on every slice output (run `hiz_top_clamps_1`, `make
check-upf`), the hand-off (`make handoff`, `make check-handoff`), the worst
endpoints and clock insertion (`make timing-summary`, `make clock-report`),
and the size of each unit (`make unit-sizes`).

Open:
- DRC of both levels, `tool:` rows in `signoff/pending`. The sign-off draws
  each kit macro's LEF pins and rails into the layout and flags M4.S.2 in the
  24 nm gap between a signal pin and that macro's own rail. No shape of the
  design takes part. The slice's default window draw meets none of these
  gaps, so its pass depends on the draw. The project's own check `make
  check-macro-spacing` stands in: it runs the kit's deck around every macro
  with and without the design's shapes and finds no marker that the design
  adds.
- The power-down drain takes up to 15 cycles under a one-slice stream,
  against the specification's 14 (row `power-drain`). The RTL is frozen and
  was not changed.
- Documents not yet renewed from `signoff_release_3`: the clock table of
  the integration notes holds placeholders (the figures are in
  `runs/timing_endpoints_2.rst`), and the plan's
  drop paragraph quotes the figures of `signoff_release_2`, before the bump
  columns moved.
- The top is not signed off, since only SIGNOFF PASS counts, and release 1.0
  is not declared.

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
