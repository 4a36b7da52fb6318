# Sebastopol-HZ

Sebastopol-HZ is the coarse-pixel hierarchical-Z updater of a GPU render back
end. It keeps the leaf, level-1, level-2 and bin depth bounds of one
256x256-pixel bin, merges two footprint tiles a cycle from shader export into
them, and answers one cull query a cycle. It is built in ASAP7 at the slow
corner (SS, 0.63 V, 100 C) as a top level `hiz_top` with four hardened slice
partitions `hiz_slice` on a switched supply, 32 leaf banks (`fakeram_256x64`)
and four level-1 macros (`fakeregfile_128x64`). One source tree gives two
speed grades: the 1.06 GHz part (period 943.3 ps) and a 1.15 GHz grade
(869.6 ps), whose period is the one setting that differs.

<img src="doc/images/hiz_top_units.png" alt="Routed top level of the 1.06 GHz part, cells coloured by unit" width="420">

The routed top of the 1.06 GHz part (`make picture-units`, on the layouts of run `signoff_release_16`), with
each unit's cells in its colour and the macros outlined. Cells whose names
carry no unit take the unit of the named cells they connect to, so the
colours are an estimate at the edges of each unit.

**Release 1.4 is commit 610f243 (run `signoff_release_16`). It is not signed off.**
It mends the power control at the end of reset: the power state now
follows the same sample of `pwr_req` as `pwr_ack`, so a `pwr_req` that
changes in the first cycle out of reset no longer hangs the handshake. Both
grades were laid out again at the top and signed off by one `make signoff`
on a clean checkout with an empty build folder and environment. Every level
of both grades ends SIGNOFF OPEN, only on the DRC `tool:` rows of
`tb/pending` and, at the top, on the slice's open verdict. Only SIGNOFF
PASS signs a design off, so release 1.4 is handed off with these items
open. The slices keep the layouts of release 1.3 byte for byte.

## Targets and results

Figures come from run `signoff_release_16` on commit 610f243, and each rests on the
typical-only models of the two memory macros (with a 10% derate), so every
timing, power and drop figure is an estimate. The column of release 1.3
comes from run `signoff_release_15`.

| Target | Specification | 1.06 GHz, release 1.3 | 1.06 GHz part | 1.15 GHz grade |
|---|---|---|---|---|
| Core clock period | 943.3 ps (1.06 GHz) | 943.3 ps | 943.3 ps | 869.6 ps |
| Throughput, row-major stream and 2x2 order | 2,000 tiles per 1,000 cycles | 2,000 and 2,000 | 2,000 and 2,000 | 2,000 and 2,000 |
| Accept-to-visible latency, no contention / contention | 12 / 24 cycles | 12 / 14 | 12 / 14 | 12 / 14 |
| Power-down drain | at most 14 cycles after `pwr_req` | 14 | 14 | 14 |
| Mutants caught, top / slice | 85% of 30 and 70% of 20 | 86.7%, 100% / 93.3%, 95% | 86.7%, 100% / 93.3%, 95% | 86.7%, 100% / 93.3%, 95% |
| Coverage of lines and branches | 90% | 100% | 100% | 100% |
| Slice setup / hold slack | 0 or more | +55.9 / +12.5 ps | +55.9 / +12.5 ps | +24.1 / +13.2 ps |
| Top setup / hold slack, every mode | 0 or more | +29.8 / +12.8 ps | +77.6 / +11.3 ps | +28.0 / +12.4 ps |
| Flat setup / hold slack (own check) | 0 or more | +21.4 / +13.1 ps | +49.0 / +9.6 ps | +22.5 / +5.7 ps |
| Port registers from the mean arrival, top | 5% of the period | 38.8 ps | 26.6 ps | 35.5 ps |
| Static drop, top, VDD / VDD_SW / VSS | 1.6% (goal 1.44%) | 0.92 / 1.31 / 0.88% | 0.85 / 1.31 / 0.85% | 0.96 / 1.38 / 0.92% |
| Static drop, slice | 0.8% (goal 0.72%) | 0.26% | 0.26% | 0.25% |
| SLVT share of logic cells, slice / top | at most 28% | 4.13 / 4.20% | 4.13 / 8.04% | 4.34 / 8.73% |
| Router markers | 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| Power at the workload, block (VDD / VDD_SW) | none | 205.8 mW (45.7 / 160.2) | 205.8 mW (45.7 / 160.2) | 216.8 mW (48.9 / 167.9) |
| Slice cells at synthesis / on the layout, registers | | 9,799 / 11,509, 2,387 | 9,799 / 11,509, 2,387 | 9,814 / 11,711, 2,387 |
| Top cells at synthesis / on the layout | | 26,751 / 38,059 | 26,758 / 37,308 | 27,202 / 37,920 |
| Hold buffers, slice / top | | 489 / 3,319 | 489 / 3,631 | 820 / 3,387 |
| Die, slice / top bounding box | slice at 54% utilization | 14,468.7 / 155,688.5 um2 | 14,468.7 / 155,688.5 um2 | 14,488.4 / 155,876.8 um2 |
| Slice utilization | 54% | 53.55% | 53.55% | 53.53% |
| Channels between slices | at most 12 um | 10.008 / 10.056 um | 10.008 / 10.056 um | 10.044 / 10.044 um |
| Scan chains | about 1,000 flops at most | 34, at most 696 flops | 34, at most 696 flops | 34, at most 696 flops |

## What is closed and what is open

Closed:

- The power control takes the power state from the same sample of
  `pwr_req` as `pwr_ack` at the end of reset (commit f7725f6). The
  power-reset bench (`tests/bench/hiz_power_reset_tb.sv`) changes
  `pwr_req` in each cycle from k-1 to k+5 around the end of reset, in both
  directions, and checks that each case finishes a whole handshake within
  the specification's counts with no footprint port ready while `pwr_ack`
  is high. It is an extra bench of both top configurations, runs in CI and
  on the final netlists of both grades, and fails on the power control of
  release 1.3 at k+2 in both directions (`make test-bench-power-reset`).
- The tops of both grades were laid out again. The first layout missed hold
  at the 1.06 GHz top's port registers behind a port clock gate with a slow
  clock edge (run `power_reset_layout_1`). Each port gate's buffer chain
  is now spread towards the gate, and both grades met timing (run
  `power_reset_layout_2`). This was a new run of the layout flow, not an
  ECO, so no ECO script or patch was retired. The top's pins keep their
  edges, layers and groups, but 788 of the 1.06 GHz part's 1,218 pins
  moved along their edge, so integrate the LEF of release 1.4.
- The documents state the rules that were missing or loose: stand-in
  answers, the ports after reset, a CLEAR under traffic, idle slices, when
  a port is ready, and both clocks stopped low for one `scan_clk` period
  while `scan_en` changes. `make scan-en-settle` checks that period
  against the scan-enable tree of the final layouts (2.41 ns at most, run
  `scan_en_settle_1`).
- Both grades to GDS with the same sign-off as release 1.3: every own
  check with its fault case, the netlist simulations (scan shift, the
  four-state power-down and the power-reset bench), the four-state reset
  check, the 160-seed sweep, the longest drains, the monitors, mutants,
  coverage, every proof with its fault runs, the UPF check and the hand-off
  of both grades (`build/handoff/1060`, `build/handoff/1150`). The locked
  limits were compared separately, since the release clone had no copy of
  the lock beside it.
- One source tree builds both grades, and the period is the one setting
  that differs between them (document Sebastopol-HZ design plan, sections
  Release 1.3 and Release 1.4).


Open, each a row of `tb/pending`:

- DRC at both levels of both grades stands on `tool:` rows: the sign-off
  draws each kit macro's LEF pins and rails into the layout and flags
  M4.S.2 in the 24 nm gap between a signal pin and that macro's own rail.
  This was tried again in run `signoff_release_16`, with the same result.
  `make check-macro-spacing` stands in and finds no marker that the design
  adds. So every level ends SIGNOFF OPEN, and the top also on `levels`.
- The `--release` mutant bar counts the locked testbench alone (25 of 30
  at the top); the extra benches bring the sign-off's count to 26.
- The layout tool's reading of gate inputs that switch together, the LEF
  size of the L, the power-message model without level 2, no UPF reader,
  and the typical-only macro models (every figure above is an estimate).
- Weaknesses kept: the flat hold is thin on a footprint input into its
  port register in scan shift at the fast corner (+9.6 ps, and +5.7 ps in
  the 1.15 GHz grade), the power-reset bench
  releases reset only on the second edge and changes `pwr_req` at one
  point of the cycle, and CI runs the function checks at the 1.06 GHz
  period alone (both grades run the same RTL and benches).


## Releases

| Release | Commit | Release run |
|---|---|---|
| 1.0 | 82c853c | signoff_release_4 |
| 1.1 | a8d26a2 | signoff_release_6 |
| 1.2 | a4d871a | signoff_release_13 |
| 1.3 | 337a5fa | signoff_release_15 |
| 1.4 | 610f243 | signoff_release_16 |

`make release-rebuild RELEASE=1.0` (or `1.1`, `1.2`, `1.3`) clones that commit into
`build/releases/` and runs its own `make signoff` there. It needs a clone
with the full history. The history of every run is in `runs/` (`runs.csv`
and a record of each run).

## Running the build

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, SymbiYosys
and a Python with the klayout module (`PYTHON_EXE`, `/opt/eda/bin/python3`
unless set). The test command is:

    make ci

It checks the grade configurations, runs the sign-off's function checks of
both levels (lock, design, bench, coverage and mutants), the four-state reset
check, the power-reset bench, the slice flow through global placement with the equivalence of its
netlist to the RTL, the early sign-off of both levels, the floorplan and scan
checks and the bump map, each with its fault case. The layout steps run
for both grades.

`GRADE=1060` (the default) or `GRADE=1150` selects the grade of any target,
and each grade builds in `build/GRADE/`. `make finish-top views-top` lays out
both levels to GDS and writes their views, and `make signoff` is the release
run: both grades to GDS side by side, the sign-off command on each level, the
project's own checks, the netlist simulations, the benches, every proof and
the hand-off of both grades into `build/handoff/`. Point `build/` at a cache
folder if you like.

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | the design and the memory macro models |
| `constraints/`, `flow/`, `upf/` | SDC by clock, interface and mode, the layout scripts by level and stage, the power intent |
| `signoff/` | the sign-off configuration of each level and grade, the locked limits, and the goals of inserted cells |
| `tb/` | the locked testbench and reference model, and `tb/pending`, the list of open items |
| `tests/`, `formal/`, `scripts/`, `mk/` | the project's own checks with their fault cases, the proofs, the scripts and make files |
| `doc/` | the plan, the interface specification, integration notes, power intent, the design review |
| `tools/` | everything that names the implementation tools |
| `runs/` | the run table and a record of each run |
