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

The design is **not signed off**. Both partitions are signed off: the cache's full run of `signoff`
ends SIGNOFF PASS with 27 checks passed (726c0c5), and so does the slice's run 11 (27 checks, setup
+0.0258 ns at SS, hold +0.00083 ns at FF; 8a4ed86), after the ECO stage's repairs were made to route
(9d25ed4). The top's only full sign-off run so far is on its run 8 (placement, clock tree and routes
of 1647d87, made with run 9's slice views, ECO repair off): SIGNOFF FAIL with 23 checks passed, drc
and lvs among them, and macros (the slice abstract changed since), slack (setup -0.0463 ns, hold
-0.0431 ns), electrical (186 slew pins), clocks (port skew 0.069 ns), ir (2.64% and 2.80%, at the
partitions' centre nodes) and levels (the slice's run then said FAIL) failing.

Run 8 cannot be closed by an ECO: the partitions' timing views have no slew limit on their input
pins, and with the limit that the top's SDC now sets on the design (a283ff8) an own `sta` run finds
1,887 partition input pins over 320 ps on run 8, up to 1.54 ns, which is where flat timing of run 8
misses setup by 0.223 ns. The top is being placed and routed again from its floorplan with slice run
11's views. Runs 9 to 11 were stopped: run 9's detailed route did not converge where the spine beside
the west slices and the cache was 88% full of cells (a sixth of them hold buffers), and runs 10 and
11 stopped in their global route stage. Run 12 (7aa7eee) stitches the scan chains in runs of one
clock net and clocks the slices 40 ps after the top's registers, which cut the hold buffers from
10,281 to 2,319 and left that spine window 72% full; repeaters on long clock tree nets (through the
channels beside the partitions) and the tree builder's non-default rule on clock nets over 100 um
keep the tree even on the global routes. Its global route stage ended with setup -0.007 ns at SS,
hold +0.005 ns at FF, 0.043 ns of skew and no overflow, and a development flat timing run on those
routes has no hold violation at either corner and misses setup by 32.6 ps on six input paths
(`runs/flat_timing_run12_grt.txt`). Its detailed route (12 threads) went from 24,512 markers after its first iteration to 4 after its 39th (run 8: 778 after six), held 4 to its 42nd and was stopped in its 43rd for want of time (`runs/psu_top_route_run12_excerpt.txt`); it did not write a routed database. The top has not been through its ECO stage,
finished or judged since run 8 (see the back end document, Open items). The layout checks, the scan
shift simulation and the netlist four-state check pass on both final partitions and on the top's run
8, whose final netlists also give the hit latency of 35 cycles in simulation.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | cache +0.019 ns setup, +0.004 ns hold; slice +0.0258 ns setup, +0.00083 ns hold; top -0.0463 ns setup, -0.0431 ns hold (run 8, Liberty views of the partitions); flat -0.223 ns setup (run 8 final); top run 12 at its global route -0.007 ns setup, +0.005 ns hold; -0.0326 ns setup and +0.0043 ns hold (FF) in a development flat run on run 12's global routes | sign-off runs (726c0c5 cache, 8a4ed86 slice, 9d25ed4 top record), `make flat-timing` on run 8, `runs/flat_timing_run12_grt.txt` (75a572e) |
| Throughput | one primitive-view per 3 cycles on hits | 3.000 cycles (RTL) | testbench `workload` |
| Hit latency | at most 48 cycles | 35 cycles (RTL, placed netlists, and the final netlists of top run 8, slice run 11 and the cache) | testbench `workload`, `make latency-netlist` (0c8188c placed; 46dccdc final) |
| Coverage | 90% of lines and branches | 100% and 100% at every level, one exclusion | sign-off coverage check (cfbd2d4) |
| SLVT share | at most 25% at every level | 0.24% cache, 0.25% slice, 0.11% top (final databases) | layout checks |
| Starting utilization | 54% slice, 52% cache | 53.9%, 51.9%; final 59.9% and 57.1% | floorplan, layout checks |
| Plain channels | at most 12 um | 11.93 um | layout check on the placed top |
| Outline | rectangle about twice as wide as tall | 552.1 x 271.4 um, ratio 2.03 | floorplan |
| Cells | 25,000 / 19,000 / 10,000 estimated | 41,940 / 39,501 / 21,244 at synthesis; 50,189 slice, 42,367 cache and 36,993 top routed | specification, Size |
| Static IR drop | 1% a partition, 2% the top | slice 0.53%; cache 0.41% (VDD), 0.45% (VSS); top 2.64% (VDD) and 2.80% (VSS) at the partitions' centre nodes, 1.31% and 1.90% at its own cells | sign-off runs, `make ir-top-cells` (run 8) |
| Spine routing | no global route overflow | 0 overflow on the top after its clock tree and repairs (286 edges before the attribute pins were spread) | top global route (1647d87) |
| Sign-off | SIGNOFF PASS at every level | cache PASS (726c0c5); slice PASS (run 11, 8a4ed86); top FAIL (run 8: macros, slack, electrical, clocks, ir, levels); runs 9 to 12 not judged | `signoff run` |

Where the sign-off command does not measure a target, the project's own checks stand beside it:
`make checks` (SLVT share, utilization, channels, outline, pin order), `make scan-sim` (every chain
shifted on the final netlist), `make xcheck-netlist` (no control output unknown after reset),
`make latency-netlist` and `make flat-timing` (both levels flat, with the clock arrival of every
partition's registers against the top's). Their reports for the final partitions are in `runs/`.
For the top's static drop, where the sign-off command puts each partition's whole current on one
node at the partition's centre (a `tool:` row of `signoff/pending`), `make ir-top-cells` reads the
same analysis at the top's own cells only; it leaves the partitions' supply pins unjudged, and no
analysis with their current spread over those pins has been run.

## RTL freeze

The RTL is frozen at commit 23cb9df, the last change to `rtl/`. The runs since then called for
changes to the flow only: synthesis now keeps every register under its RTL name (abbcc36), the
top's clock tree balances its groups of registers (1647d87), and the ECO stage routes its repairs
without the clock tree's non-default rules, takes in changed partition abstracts and pads early port
registers (9d25ed4). Later RTL changes need a reason from a
report, a review or a failing test.

The starting utilizations (54% for the slice, 52% for the cache) give these outlines, which can join
the limits:

| Level | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| `psu_slice` | 185.490 | 112.320 | 20,834 |
| `psu_cache` | 107.298 | 107.460 | 11,530 |
| `psu_top` (die) | 552.096 | 271.350 | 149,811 |

![Routed slice partition](runs/psu_slice_routed.png)

The routed slice partition, from run 11 (commit 9d25ed4): the three plane SRAMs along the north edge,
with their pin edges facing the two channels between them.

![Routed top level](runs/psu_top_routed.png)

The routed top level, run 8 (commit 1647d87, finished at 4276912): the partitions as blocks, the
top's cells in the spine between the slice rows, the west and east regions and the attribute strip
above the cache.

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
