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
(9d25ed4).

The top's run 16 (run 12's placement to global route at 7aa7eee and detailed route at 512aa40, the
ECO stage of 37ba358, the corner stage of 3f58f07 and one more corner round and the finish of this
record) is routed, repaired on its extraction and finished, and its full sign-off run ends
SIGNOFF OPEN with 28 checks passed (`runs/psu_top_signoff_run16.txt`): setup (+0.00854 ns at SS), hold (+0.00396 ns at FF), the
electrical limits, the LVS trace, the routing check, the clock checks, port skew, the partition
abstracts, the levels and the drc deck pass. Open, each with a row in `signoff/pending`: the drop at
the partitions' centre nodes (`tool:` rows, 2.64% and 2.81%, the same with signoff 1.6d on runs 8
and 12 to 16). The ECO stage of 37ba358 runs a design repair on its own extraction while pins are
over the slew limit, which left none (run 14), and the corner stage (`flow/py/corners.py`) routes
the nets at the ECO's route markers again with guides widened round each marker: run 14's 7 markers
at `u_slice2`'s north-east corner, 2 of them shorts, came to 2 with no short (run 15). A third
round bars vias beside the slice's obstruction and gives the net at the markers new guides over its
pins' box (`ECO_CORNER_KEEPOUT_ROUND`, `ECO_CORNER_REGUIDE_ROUND`): on run 15's corner database it
left no marker (run 16; `doc/backend.rst`, corner stage). That round was run in a scratch session
from run 15's corner database, and its database stands under the stamp of the three-round stage;
the stage has not been run with its three rounds in one session. The via keep-outs alone left a
short on M2 one track north of the slice's outline (trials 16a to 16c in `runs/runs.rst`).
Earlier, the ECO of run 13 read its SDC after its first extraction, buffered the scan enable net that
run 12 left at 0.462 ns, and repaired the top's registers that capture from partition outputs with 8
ps more hold uncertainty, since flat timing of run 12 read those paths up to 11.7 ps worse than the
partitions' views (`runs/runs.rst`). Flat timing of run 16's final netlists
(`runs/flat_timing_run16.txt`) meets setup (+8.5 ps at SS) and hold (+1.1 ps at FF) in both modes
with every partition within its planned skew; it fails only on the slices' scan ports, whose
func-mode outside part (up to 781.8 ps) is over its budget of 705.6 ps with at least +102.9 ps of
slack: 43 ports, one more than run 15's 42, since `u_slice2/scan_out[7]` came to 706.0 ps (705.1
ps on run 15). The layout checks, the scan shift simulation (48 chains), the netlist four-state
check and the hit latency (35 cycles) pass on run 16's final netlists.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | cache +0.019 ns setup, +0.004 ns hold; slice +0.0258 ns setup, +0.00083 ns hold; top run 16 +0.00854 ns setup, +0.00396 ns hold (Liberty views of the partitions); flat +0.0085 ns setup, +0.0011 ns hold at FF (run 16 final) | sign-off runs (726c0c5 cache, 8a4ed86 slice, top run 16 of this commit), `make flat-timing` on run 16 (`runs/flat_timing_run16.txt`) |
| Throughput | one primitive-view per 3 cycles on hits | 3.000 cycles (RTL) | testbench `workload` |
| Hit latency | at most 48 cycles | 35 cycles (RTL, placed netlists, and the final netlists of top run 16, slice run 11 and the cache) | testbench `workload`, `make latency-netlist` (0c8188c placed; run 16 final of this commit) |
| Coverage | 90% of lines and branches | 100% and 100% at every level, one exclusion | sign-off coverage check (cfbd2d4) |
| SLVT share | at most 25% at every level | 0.24% cache, 0.25% slice, 0.20% top (final databases; top run 16) | layout checks |
| Starting utilization | 54% slice, 52% cache | 53.9%, 51.9%; final 59.9% and 57.1% | floorplan, layout checks |
| Plain channels | at most 12 um | 11.93 um | layout check on the placed top |
| Outline | rectangle about twice as wide as tall | 552.1 x 271.4 um, ratio 2.03 | floorplan |
| Cells | 25,000 / 19,000 / 10,000 estimated | 41,940 / 39,501 / 21,244 at synthesis; 50,189 slice, 42,367 cache and 29,872 top routed (run 16) | specification, Size |
| Static IR drop | 1% a partition, 2% the top | slice 0.53%; cache 0.41% (VDD), 0.45% (VSS); top 2.64% (VDD) and 2.81% (VSS) at the partitions' centre nodes (runs 13 to 16), 1.31% and 1.92% at its own cells (runs 13, 15 and 16) | sign-off runs, `make ir-top-cells` (runs 13, 15 and 16; `runs/psu_top_ir_top_cells_run16.txt`) |
| Spine routing | no global route overflow | 0 overflow on the top after its clock tree and repairs (286 edges before the attribute pins were spread) | top global route (1647d87) |
| Sign-off | SIGNOFF PASS at every level | cache PASS (726c0c5); slice PASS (run 11, 8a4ed86); top OPEN (run 16 of this commit, 28 checks passed: only the ir `tool:` rows, each a pending row) | `signoff run` |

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
registers (9d25ed4), and its repairs swap thresholds and take branch pads out of late partition
branches (5227fcd, 512aa40), and it buffers long nets left over the slew limit and gives registers
fed by partition outputs more hold margin (d15700a). Later RTL changes need a reason from a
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

![Routed top level](runs/psu_top_run13_final.png)

The routed top level, run 13 (placement to global route at 7aa7eee, detailed route at 512aa40, ECO
and finish at d15700a): the partitions as blocks and the top's cells in the spine between the slice
rows, the west and east regions and the attribute strip above the cache. Its 4 route markers lie at
the north-east corner of `u_slice2`, where the west merge's dense block meets the slice. Runs 15 and
16 have the same cells but one buffer and one resize (the ECO's design pass), so this picture of
cells and blocks stands for them.

![Corner of u_slice2, run 16](runs/psu_top_run16_corner.png)

The north-east corner of `u_slice2` in run 16's final GDS (this commit; window 203.5 to 210.5 um by
110.5 to 117.5 um, M2 blue, M3 green, M4 red, M5 orange, M6 magenta, vias white), drawn by
`flow/py/gds_window.py` with no marker left to frame: the slice's own wires at the lower left, its
obstruction ending 1.08 um inside its east edge, and the top's wires in that strip and in the channel
above. Command, run by hand: `$PYTHON_EXE flow/py/gds_window.py build/psu_top/6_final.gds psu_top
203.5 110.5 210.5 117.5 runs/psu_top_run16_corner.png build/psu_top/reports/5_4_corners_drc.rpt`.
Run 15's picture of the same window, with its 2 markers framed, is `runs/psu_top_run15_corner.png`.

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
