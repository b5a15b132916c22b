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

The design is **not signed off**. The cache partition is signed off: its full run of `signoff` on
the final database ends SIGNOFF PASS with 27 checks passed. The slice partition (run 10) ends
SIGNOFF FAIL with 25 checks passed, on setup (-0.0047 ns at one endpoint), hold (-0.0031 ns at FF and
-0.00017 ns at TT, scan inputs) and slew (31 pins); these are rows of `signoff/pending`, and its
register comparison with the RTL now passes. The top has been taken through its clock tree, whose
groups of registers are now balanced (0.602 to 0.644 ns at SS), a global route with no overflow and
a detailed route with no marker (32 iterations, 3 h 37 min). Its ECO stage and finishing had not run
at the end of this pass, so it has no GDS and no sign-off run, and flat timing on final layouts has
not run. It was placed and routed with the slice views of run 9 and must be routed again with those
of run 10. The layout checks, the scan shift simulation and the netlist four-state check pass on
both final partitions.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | cache +0.019 ns setup, +0.004 ns hold; slice -0.0047 ns setup, -0.0031 ns hold; top +0.004 ns setup, -0.003 ns hold on global route wires | sign-off runs (726c0c5 cache, 977641b slice), top global route (1647d87) |
| Throughput | one primitive-view per 3 cycles on hits | 3.000 cycles (RTL) | testbench `workload` |
| Hit latency | at most 48 cycles | 35 cycles (RTL and placed netlists) | testbench `workload`, `make latency-netlist` on placed netlists (0c8188c) |
| Coverage | 90% of lines and branches | 100% and 100% at every level, one exclusion | sign-off coverage check (cfbd2d4) |
| SLVT share | at most 25% at every level | 0.24% cache, 0.25% slice (final), 0.1% top (global route) | layout checks, flow summary |
| Starting utilization | 54% slice, 52% cache | 53.9%, 51.9%; final 59.8% and 57.1% | floorplan, layout checks |
| Plain channels | at most 12 um | 11.93 um | layout check on the placed top |
| Outline | rectangle about twice as wide as tall | 552.1 x 271.4 um, ratio 2.03 | floorplan |
| Cells | 25,000 / 19,000 / 10,000 estimated | 41,940 / 39,501 / 21,244 at synthesis; 50,058 slice and 42,367 cache routed, 36,993 top at global route | specification, Size |
| Static IR drop | 1% a partition, 2% the top | slice 0.53%; cache 0.41% (VDD), 0.45% (VSS); top not run | sign-off runs |
| Spine routing | no global route overflow | 0 overflow on the top after its clock tree and repairs (286 edges before the attribute pins were spread) | top global route (1647d87) |
| Sign-off | SIGNOFF PASS at every level | cache PASS (726c0c5); slice FAIL (slack, with electrical open; 977641b); top not run | `signoff run` |

Where the sign-off command does not measure a target, the project's own checks stand beside it:
`make checks` (SLVT share, utilization, channels, outline, pin order), `make scan-sim` (every chain
shifted on the final netlist), `make xcheck-netlist` (no control output unknown after reset),
`make latency-netlist` and `make flat-timing` (both levels flat, with the clock arrival of every
partition's registers against the top's). Their reports for the final partitions are in `runs/`.

## RTL freeze

The RTL is frozen at commit 23cb9df, the last change to `rtl/`. The runs since then called for
changes to the flow only: synthesis now keeps every register under its RTL name (abbcc36), and the
top's clock tree balances its groups of registers (1647d87). Later RTL changes need a reason from a
report, a review or a failing test.

The starting utilizations (54% for the slice, 52% for the cache) give these outlines, which can join
the limits:

| Level | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| `psu_slice` | 185.490 | 112.320 | 20,834 |
| `psu_cache` | 107.298 | 107.460 | 11,530 |
| `psu_top` (die) | 552.096 | 271.350 | 149,811 |

![Routed slice partition](runs/psu_slice_routed.png)

The routed slice partition, from run 10 (commit 977641b): the three plane SRAMs along the north edge,
with their pin edges facing the two channels between them.

![Routed cache partition](runs/psu_cache_routed.png)

The routed cache partition after its ECO stage (commit 726c0c5): the four tag SRAMs at the centre,
with their pin edges facing the channel between the columns.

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
