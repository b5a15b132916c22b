# Balsam-PSU

Balsam-PSU is the multiview plane-setup unit of a headset GPU. For every primitive-view that the
binner's replay reader sends, it computes the exact edge functions, the perspective scales and the
depth plane of the view, joins them with the primitive's attribute planes from its attribute cache,
and sends three 448-bit beats to the rasterizer, in input order. It is built in ASAP7 at 850 MHz as
one top level (`psu_top`) with four slice partitions (`psu_slice`) and one cache partition
(`psu_cache`), holding sixteen SRAM macros.

![Placed top level](runs/psu_top_placed.png)

The picture shows the placed top level (the placement run of all levels in `runs/`, from the commit that adds it): the four slices in
two rows, the cache partition at the north centre, and the top's own cells in the spine, the west
region and the east region.

## Status

The design is **not signed off**. The cache partition has a routed database and GDS and one full run
of `signoff`, which ends SIGNOFF FAIL with 24 checks passed and setup (-0.052 ns), slew and IR drop
(1.32% against 1%) failing. These are rows of `signoff/pending`. The slice partition is placed and
globally routed, but its detailed route has not converged, and the top is placed and globally routed
only as a check of its spine, so neither has a full sign-off run. The scan shift simulation, the netlist four-state check and the netlist hit latency
have run on placed netlists only (every chain passes, no control output unknown, 35 cycles), and flat
timing has run on placed netlists without parasitics only. RTL freeze is not declared.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | cache: -0.052 ns setup at SS, -0.0001 ns hold at FF, extracted; slice: -0.012 ns at global route; top: +0.006 ns placed | cache sign-off run (098238d), run table |
| Throughput | one primitive-view per 3 cycles on hits | 3.000 cycles (RTL) | testbench `workload` |
| Hit latency | at most 48 cycles | 35 cycles (RTL and placed netlists) | testbench `workload`, `make latency-netlist` on placed netlists (0c8188c) |
| Coverage | 90% of lines and branches | 100% and 100% at every level, one exclusion | sign-off coverage check (cfbd2d4) |
| SLVT share | at most 25% at every level | 0.7% cache (routed), 1.0% slice (global route), 0.1% top (placed) | flow summaries |
| Starting utilization | 54% slice, 52% cache | 53.9%, 51.9% | floorplan |
| Plain channels | at most 12 um | 11.93 um | layout check on the placed top |
| Outline | rectangle about twice as wide as tall | 552.1 x 271.4 um, ratio 2.03 | floorplan |
| Cells | 25,000 / 19,000 / 10,000 estimated | 41,971 / 39,501 / 21,244 at synthesis, 42,763 routed cache | specification, Size |
| Static IR drop | 1% a partition, 2% the top | cache 1.32% (VDD), 1.19% (VSS) | cache sign-off run |
| Spine routing | no global route overflow | 0 overflow, 11% of tracks | top global route check (098238d) |
| Sign-off | SIGNOFF PASS at every level | cache FAIL (3 checks); slice and top not run in full | `signoff run` |

![Routed cache partition](runs/psu_cache_routed.png)

The routed cache partition, from the sign-off run of commit 098238d: the four tag SRAMs at the
centre, with their pin edges facing the channel between the columns.

## Use

The tools that the project needs are on the machine: `signoff` (the sign-off command, whose verdict
is the only sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout's Python module, and rumur for the ordering models. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: design, bench and mutant checks of every level, the slice flow through global placement with the floorplan check, early sign-off of every level, and the model's self-test |
| `make levels` | synthesis, floorplan and placement of the slice, the cache partition and the top, with partition views |
| `make LEVEL=psu_slice place` | one level through placement (also `synth`, `floorplan`, `views`) |
| `make LEVEL=psu_cache finish` | one level through clock tree, routing, ECO stage, fill and GDS (also `cts`, `route`, `eco`) |
| `make signoff` | every level to GDS, then `signoff run` and the own checks of each level |
| `make LEVEL=psu_cache checks` | own layout checks of a finished level (SLVT, utilization, channels, outline, pin order) |
| `make flat-timing` | flat timing of the top with every partition, at SS and FF in both modes |
| `make model` | the two Murphi models of the cache ordering rules |
| `python3 tests/unit/test_fp_units.py` | the floating-point units against the reference arithmetic |
| `bash tests/xcheck/run.sh` | four-state reset check in Icarus |
| `signoff run signoff/psu_top.toml --only lock,design,bench --out build/so-top` | sign-off checks of one level |

`build/` holds every result and is not committed. A stage is rebuilt when the content of its inputs
changes.

## Documents

The specification and its unit documents are in `doc/` (reStructuredText): `spec.rst` (the plan,
arithmetic, links, budgets, latency, size and floorplan), `interface.rst` (everything seen at the
ports), `slice.rst`, `fp_units.rst`, `cache.rst`, `top.rst`, `floorplan.rst`, `constraints.rst`,
`verification.rst` and `design_review.rst`. The run records are in `runs/`.
