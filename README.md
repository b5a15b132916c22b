# Balsam-PSU

Balsam-PSU is the multiview plane-setup unit of a headset GPU. For every primitive-view that the
binner's replay reader sends, it computes the exact edge functions, the perspective scales and the
depth plane of the view, joins them with the primitive's attribute planes from its attribute cache,
and sends three 448-bit beats to the rasterizer, in input order. It is built in ASAP7 at 850 MHz as
one top level (`psu_top`) with four slice partitions (`psu_slice`) and one cache partition
(`psu_cache`), holding sixteen SRAM macros.

![Routed top level, run 13](runs/psu_top_run13_final.png)

The routed top level of run 13 (d15700a): the four slices in two rows, the cache partition at the
north centre, and the top's own cells in the spine between the slice rows, the west and east
regions and the attribute strip above the cache.

## Status

The design is **not signed off**, and release 1.0 has not been made. The beat link between each slice
and the top now has six credits (8cfeb51), so that orders naming one slice for several views in a row
keep the output rate (`runs/beat_link_rate.rst`). That change reaches the RTL of the slice and the top.
Clean build C2 (`runs/clean_build_c2.rst`) lays out every level with it. Both its partitions pass
sign-off with the release bars. Its top has not been laid out to GDS: with the settings now in the
tree (two placement fences, 146f6e8) it has been placed and given its clock tree (setup -0.026 ns
at SS, hold +0.004 ns at FF, 43,820 cells), and it has not been routed. Figures marked C1 are of clean build C1 (`runs/clean_build_c1.rst`),
made from the RTL before that change. The last top laid out to GDS and signed off in full is run 16
(e5c67a8), on that earlier RTL, which was open on the static drop alone.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | setup +0.0284 ns slice, +0.0406 ns cache, +0.00854 ns top; hold at FF +0.0043 ns, +0.0044 ns, +0.00396 ns | C2 slice (8cfeb51), C2 cache (782c2c7), top run 16 (e5c67a8) |
| Flat timing | every partition crossing within its budget | setup +0.0085 ns, hold +0.0011 ns at FF, both levels flat | run 16 (`runs/flat_timing_run16.txt`) |
| Throughput | one primitive-view per 3 cycles on hits | 3.000 cycles in the four held windows (slices in turn, one slice twice in a row, the views of a primitive together); **4.039** with random IDs and 3.723 with a tile's ascending IDs, a listed miss | testbench `workload` windows, sign-off bench figure (worst window) |
| Hit latency | at most 48 cycles | 35 cycles on the RTL and on run 16's final netlists | sign-off bench figure, `make latency-netlist` (e5c67a8) |
| Coverage | 90% of lines and branches | 100% and 100% at every level, one exclusion | sign-off coverage check (b8c032e) |
| SLVT share | at most 25% at every level | 0.31% slice, 1.00% cache, 0.20% top | C2 slice, C2 cache, top run 16 |
| Utilization | 54% slice, 52% cache at the start | 53.9% and 52.0%, final 60.1% and 57.3% | floorplan, C2 slice and C2 cache layout checks |
| Plain channels | at most 12 um | 11.93 um | layout check on the placed top |
| Outline | about twice as wide as tall; 20,900, 11,570 and 150,300 um2 | 552.1 x 271.4 um (2.03); 20,865, 11,548 and 149,812 um2 | sign-off goals (C2 slice, C2 cache), floorplan (top of C2) |
| Cells | 25,000, 19,000 and 10,000 estimated | 50,667 slice, 42,582 cache, 29,872 top routed; the top now synthesizes to **31,503**, over its sign-off bar of 30,000 (`psu_top:size`, a listed miss), and has 43,820 after its clock tree | C2 slice, C2 cache, top run 16, C2 top clock tree (146f6e8) |
| Static drop | 1% a partition, 2% the top | 0.577% slice, 0.448% cache; top 2.64% and 2.81% with run 16's grid, 1.47% and 1.50% with the present grid in the project's own analysis | C2 slice, C2 cache, top run 16, `make ir-grid` (`runs/psu_top_ir_grid.txt`) |
| Spine routing | no global route overflow | 0 overflow | C1 top global route (78c3103) |
| Sign-off | SIGNOFF PASS at every level | slice and cache PASS with the release bars (C2); top OPEN on the drop (run 16) | `signoff run` |

What is still open:

- The top of build C2 with the settings of 146f6e8, from its global route stage on: global and
  detailed route, ECO, corner and finish stages, the top's sign-off run, flat timing, the scan
  shift, four-state and latency checks on its final netlists, the hand-off views and its release
  run. The top places at a density of 0.50 with two fences: the west merge's slice 2 beat buffer in
  the south centre, 4.7 um east of `u_slice2`'s north-east corner, which is kept free of cells in
  global placement (74a5e38), and the 268 fill registers (`u_fill` and the slices' fill valid bits)
  spread over x 224 to 276 um and y 126 to 154 um below the cache's fill pins (146f6e8). Before the
  second fence, the detailed route ended with 202 markers after nine iterations, 188 of them round
  `u_fill`, and the ECO stage at 123 markers, 107 there (`runs/clean_build_c2.rst`). The second fence
  has been taken through its global route only on a scratch copy, with no overflow
  (`runs/psu_top_fill_fence_c2.txt`); no detailed route has been run with it.
- The top's cell count at synthesis, 31,503 against the sign-off bar of 30,000 (`signoff/pending`,
  `psu_top:size`): the merges' four six-entry beat buffers are 25,224 of the cells and 10,836 of the
  15,493 registers. With three credits a slice the top had 29,872 cells after routing (run 16).
- `make check-layout-test` (local, not in CI) fails 2 of its 10 cases on build C2's placed databases
  (run at 8bea40c): the spoiled channel and outline copies fail the expected check, but with other
  figures than the cases' expected texts, which hold C1's geometry (widest channel 15.984 um against
  "widest 16.2", width over height 1.200 against "1.199"). The cases have not been changed.
- The output rate with random IDs (4.039 cycles a view) and with a tile's ascending IDs (3.723),
  against 3.0. A slice starts a view at most every 10 cycles and holds few views ahead of the
  merge, so a run of views to one slice holds the in-order output (`signoff/pending`).
- The partition timing views read hold at their pins better than flat timing does, so flat timing
  stays the reference for crossing paths (`doc/integration.rst`, Limits of the timing views).

Where the sign-off command does not measure a target, the project's own checks stand beside it:
`make checks` (SLVT share, utilization, channels, outline, pin order), `make scan-sim` (every chain
shifted on the final netlist), `make xcheck-netlist` (no control output unknown after reset),
`make latency-netlist` and `make flat-timing` (both levels flat, with the clock arrival of every
partition's registers against the top's). The run records are in `runs/`, and the flow, its
history and the other layout pictures in `doc/backend.rst`.

## Use

The tools that the project needs are on the machine: `signoff` (the sign-off command, whose verdict
is the only sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout's Python module, and rumur for the ordering models. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: design, bench and mutant checks of every level, the slice flow through global placement with the floorplan check, early sign-off of every level, the hand-off read-back test, the model's self-test and the proofs of the mutant survivors |
| `make signoff` | every level to GDS (the two partitions side by side), then `signoff run` and the own checks of each level, and flat timing and the hit latency of the top |
| `make handoff` | hand-off views of every level into `build/handoff/LEVEL/`, read back once (`make handoff-test`: each read-back check on a spoiled input) |
| `make levels` | synthesis, floorplan and placement of every level, with partition views |
| `make LEVEL=psu_cache finish` | one level through clock tree, routing, ECO stage, fill and GDS (also `synth`, `place`, `cts`, `route`, `eco`) |
| `make LEVEL=psu_cache checks` | own layout checks of a finished level |
| `make flat-timing` | flat timing of the top with every partition, at SS and FF in both modes |
| `make LEVEL=psu_top ir-grid` | the top's static drop, layer by layer, with the sign-off run's power |
| `make LEVEL=psu_top grt-probe` | a global route of the clock tree database (or, with `GRT_PROBE_STAGE=3_place`, the placed one) outside the flow: the router's congestion table, its overflowing edges, and the usage and capacity it gives each layer over each partition (`GRT_PROBE_CORE=1` types the partitions as plain cells for the session, or names the masters to type so); it writes no database |
| `make model` | the two Murphi models of the cache ordering rules |
| `make formal` | SymbiYosys proofs that three mutant check survivors change no output after a reset of two edges or more, each with a one-edge task that must fail (`doc/verification.rst`, Proofs of the survivors) |
| `signoff run signoff/psu_top.toml --only lock,design,bench --out build/so-top` | sign-off checks of one level |

`build/` holds every result and is not committed. A stage is rebuilt when the content of its inputs
changes.

## Documents

The specification and its unit documents are in `doc/` (reStructuredText): `spec.rst`,
`interface.rst`, `slice.rst`, `fp_units.rst`, `cache.rst`, `top.rst`, `floorplan.rst`,
`constraints.rst`, `backend.rst`, `integration.rst`, `verification.rst` and `design_review.rst`.
