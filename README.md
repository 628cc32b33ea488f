# Halibut-LKF

Halibut-LKF is the case-folding UTF-8 `LIKE` prefix and suffix filter of a
columnar scan accelerator, in ASAP7 at 1.067 GHz (937.5 ps). Eight placements
of the partition `lkf_part`, one for each LPDDR5X-8533 x16 channel, each take
one 16-byte lane word per cycle, decode and fold it through eight SRAM fold
tables, and return one match bit per row. The top `lkf_top` holds the
register port, broadcasts table and pattern loads, and merges the eight
bitmaps in row order onto a 512-bit stream.

![lkf_part routed](runs/lkf_part_route.png)

The partition of run P15 (the mended RTL, 187.758 x 143.640 um) routed,
after its ECO, and filled: eight `fakeram_256x64` in facing pairs on the
north and south edges, logic between them, `value_` pins on the west edge
and all other pins on the east (spine) edge. The placement of run P8 is
in `runs/lkf_part_place.png`, the top's placement of run T26 in
`runs/lkf_top_place.png`.

![lkf_top routed](runs/lkf_top_route.png)

The top of run T28 (413.532 x 620.730 um) after its detailed route (21
passes, 1 router violation left, M2 spacing in the merge) and fill: eight
partitions in two columns of four, the spine between them and the 30 um
north band, with the top's nets on M2 to M7 under the top's supply straps,
which run north to south over the whole die.

## Status

Nothing is signed off. The partition's figures come from run P16 of
`6b4880b` (both levels of the mended RTL `e724e1c` built again by make
from synthesis in an empty build folder), the top's from run T28 of
`8717447`, laid out again from synthesis on P16's final views, and B0's
from run B21 of `40f384d` (B0's ECO and its whole route by make) and the
sign-off of the configuration of `9f502e4` with the pending rows of this
commit; B0's top from run T28B (T28's top with B12R's partition, full
sign-off) and run T28C (the same top with B21's partition, timing
checks).

* The partition (run P16) repeats run P15 figure for figure, from
  synthesis (57,033 cells) through the detailed route (0 violations after
  eight passes) and the ECO (4,297 cells), and its sign-off gives SIGNOFF
  OPEN with 24 checks passing: every miss stands on a pending row (setup
  -57.1 ps at SS, hold -7.0 ps at FF, one slew pin, port skew 100.5 ps,
  corner spacing).
* The top (run T28) is laid out on the final partition's views, as `make
  signoff` does, with a grid whose band straps reach the north band's
  edge rails, north pins clear of those straps, the scan inputs beside
  u_part0 and the clock-gate clones' test enables repaired. Its detailed
  route on M2 to M7 left 1 violation after 21 passes (no wire on M8, 0
  antenna violations); it was filled, streamed with P16's layout and
  written out as LEF, SPEF and Liberty per corner. Its sign-off gives
  SIGNOFF FAIL. Against T27 the partition LEF now matches, the band's
  rails no longer drop (sign-off's VDD drop moves to the middle of
  u_part3's pin straps, 1.57%; the own IR check passes, 0.61% on the
  final top), output setup improves from -73.4 to -35.5 ps and slew
  from 695 to 564 pins. Setup worsens from -95.8 to -225.5 ps at SS
  (a register-file read path, -35.5 ps at TT too), hold at FF reads
  -20.4 ps on the channel inputs at 628 endpoints (T27: -25.6 ps at
  248), the spine balance fails as before (own check, worst -140.2 ps
  at SS), two clock pins read
  137.9 ps of slew at TT, and the router left one short on M4 (VSS to a
  broadcast net in the band), so LVS, clean on T27, fails on it.
* The A0 hand-off views in `build/views/a0` are T28's and P16's (the
  top's GDS, LEF, SPEF, netlist and Liberty per corner of T28, copied by
  `make handoff-views` without a new layout).
* The top's equivalence and RTL checks pass since the partitions' scan
  inputs are held at 0 in `[[inserted]]` (run T28E on T28's sign-off
  inputs, `runs/t28e_scan_input_equiv.rst`, with gate-level simulation,
  mutants and crossings run again and passing), so their two `tool:`
  rows are removed.
* Revision B0 (run B21, `runs/b16_b0_keepouts.rst`) is routed whole
  from A0's routed partition with the ECO's 1,056 cells (none of A0's
  changed). The ECO now keeps its new cells out of the macros' halos and
  the channel blockages, where 246 of them had stood and where the
  global route with the clocks defined overflowed (B14), and the global
  route reads the clocks and gives the worst 5% of nets precedence,
  laid on layers by their resistance: 0 overflow after 27 rounds, worst
  slack -66.3 ps at SS on its parasitics (B16D without the precedence:
  -344.0 ps). The detailed route converged in eight passes (1 h 52 min on
  ten threads, 672,385 um, 0 antenna violations). Its sign-off
  (`lkf_part_b0`) reads setup -111.2 ps at SS (156 endpoints, the share
  module's paths into the M5 conflict registers), TT and FF pass, hold
  -5.6 ps at FF (3 endpoints), data slew at 105 pins at SS, one pin
  over its capacitance limit at TT and FF, and port skew 89.4 ps at SS
  (P16: 100.5 ps); B12R read -590.7 ps, -89.8 ps, 526 pins and 108.4
  ps. A scratch VT swap of the new cells on B21's routed database (B22)
  stopped with a crash in repair_timing. A second full run with B21's rows (B12R's clock-slew row
  removed) gives SIGNOFF OPEN with 26 checks passing, and the levels
  check of B0's top reads it OPEN. The layout picture is
  `runs/lkf_part_b0_route.png`.
* B0's top: run T28B, the full sign-off of T28's top with B12R's
  partition, gave SIGNOFF FAIL with 20 checks passing; DRC failed only
  on 2 markers of M4.AUX.3 at T28's M4 short (now a row), and its other
  misses are T28's and those of B12R's views. Run T28C times the same top
  with B21's partition views (slack, electrical, clocks, macros, power,
  levels): setup -225.5 ps at SS and -35.5 ps at TT on T28's own
  register-file read path, hold -9.0 ps at FF at the channel inputs (37
  endpoints), T28's slew and clock slew, and the partition LEF's SLVT
  obstructions (2 differences from A0's); B21's views bring no miss of
  their own. Its DRC, LVS and routing were not run again on B21's
  partition.
* `make checks-b0` runs the own checks on B0's partition with the A0 top
  layout, and `make signoff` now ends with it. On B12R (first run): scan
  shift of both levels, cells (SLVT 0.19% in the partition), utilization
  and IR pass; the spine balance fails as on A0 (1,360 registers at SS,
  worst -131.3 ps), and flat timing fails at SS (top_to_partition -473.4
  ps into u_part0's detoured cfg_data[16] net) and FF (hold -89.8 ps
  inside the partitions). On B21: scan shift of both levels, cells (SLVT
  0.28% in the partition), utilization and the partition's IR (VDD and
  VSS 0.81%) pass; so does the top's IR (VDD and VSS 0.61%); the spine balance fails as on A0 (1,360 registers at SS, worst -118.6 ps; 923 at FF, -79.1 ps); flat timing had not ended when these figures were taken.

Closed:

* At `918c06c`, the function of both mends, in both benches at both levels and in
  revision B0 (run B8): `signoff run --only lock,design,bench` passes the
  partition's 15 runs, the top's 16 and B0's at both levels (the top bench
  now takes `+rev=B0`), `bench_lane_words_per_kcycle` is 1000 at both
  levels, and mutants and coverage pass at both levels.
* At `918c06c`, the lookup latency (10 cycles), the four-state reset
  simulation and the range multicycle check on the mended RTL.
* The build: `make synth`, `place`, `eco`, `views` (GDS, LEF, Liberty per
  corner, netlist, SPEF and SDC of both levels and both revisions) and a
  `make signoff` that also builds the B0 ECO and signs off `lkf_part_b0`
  and `lkf_top_b0`. Each stage that `make signoff` chains has run, one
  make a stage (P16, T28, B21, T28B, T28C, and `checks-b0` on B12R),
  and both halves of `make views` have copied their views (A0 from T28,
  B0 from B21 and T28C); `make eco` and `make signoff` have not run end to
  end.
* `signoff/pending` keys each row to the items that its reason names: the
  partition's rows on P15's report (confirmed by P16's whole run, SIGNOFF
  OPEN), the top's on T28's (a run of the changed checks with the new
  rows gave macros PASS and the rest OPEN; DRC was not run again, so its
  new M4.AUX.3 row is unconfirmed).
* At `2732e4a`, the end-slot check: `make check-end-slots` passes at
  `END_SLOTS` 1, 2, 3 and 4 (7,411, 6,678, 6,392 and 5,717 cycles), and
  `make check-end-slots-bad` fails at `END_SLOTS` 4 on bitmap beat 4, as
  it must (figures from `make ci` on a clean checkout of that commit).

Open: the partition's misses above; the top's misses above, of which
setup, hold and slew are for the top's ECO (not run on T28) and the short
for an ECO route; B0's setup at SS in the share module, hold at FF, slew
and capacitance (B21), for which no ECO run on the routed database is
recorded here;
B0's top, whose full sign-off ran on B12R's partition (T28B) and whose
timing on B21's (T28C) carries T28's own misses.

The swap stages of `635a614` are in the flow: `make part-vt` and
`part-b0-vt` (threshold-voltage swaps and hold delay cells on the routed
partition of each revision, `eco_vt.odb`) and the top's swap stage on its
routed database (`route_vt.odb`); the final stages of both levels now read
their outputs. Every figure above comes from a run made before them, and
no run of these stages is recorded in this repository.

## Layout of the mended RTL

Run T28 (`runs/t28_top_edge_rails.rst`) laid the top out again on P16's
final views with the flow of `8717447`: the partitions' grid halo at 1 um,
so that the band's M5 straps reach its bottom rail; north pins 0.24 um
clear of the straps, which pdngen otherwise stops one rail short of the
top; scan_in[0..7] beside u_part0, where all eight chains enter (from the
east end of the edge, the first floorplan missed setup into u_part0 by
75.5 ps after the tree); and the slew repair with the scan enable's case
analysis lifted. After its tree -28.2 ps setup and +10.0 ps hold, after
its global route (zero overflow, 756,707 um) -104.4 ps setup and -8.1 ps
hold at FF, and its detailed route ended with 1 violation after 21
passes (2 h 15 min on seven threads, peak 13.3 GB).

Runs P16 and T27 built both levels again by make from synthesis in an
empty build folder (`runs/p16_partition_clean_build.rst`,
`runs/t27_top_route_clean_build.rst`). P16 gives every figure of P15
below. T27 differs from T26 from its placement on, with the same flow
and RTL; T26's top was placed in a build folder whose earlier views are
not recorded, and the cause is not traced further. After
its tree -17.9 ps setup and +10.1 ps hold, after its global route (zero
overflow, 752,673 um) -50.2 ps setup and -10.8 ps hold at FF, and its
detailed route ended with 3 violations after 21 passes.

Run P15 (`make part-gds part-views THREADS=8` of `fbd6d8f` in an empty
build folder, its detailed route restarted with `THREADS=12`) synthesized
57,033 cells (54,199 before), placed them at 51.99% with setup -2.6 ps at
SS, built the tree at -24.8 ps setup and +26.4 ps (SS) and -8.9 ps (FF)
hold, and reached zero overflow in global route after 16 rip-up rounds
(786,325 um) with -45.6 ps setup and +10.3 ps (SS) and +6.0 ps (FF) hold
after the stage's repair. The detailed route converged to zero violations
in eight passes (1 h 46 min on 12 threads), the ECO stage changed 4,297
cells and routed its 715 nets to zero violations in two scratch sessions,
and the final stage, GDS and views followed. Its sign-off (`signoff run
signoff/lkf_part.toml -j 6`) gave SIGNOFF FAIL with 23 checks passing,
LVS, equivalence, IR drop and gate-level simulation among them: setup
-57.1 ps at SS (P14: -118.2 ps), hold -7.0 ps at FF on one scan input,
one slew pin at SS, port-register skew 100.5 ps at SS (P14: 73.4 ps),
DRC corner spacing 14 and 55 markers and the router's corner spacing on
M2 to M4, all between ECO-routed and held nets. It failed outright only on
two pending rows under which nothing failed any more and on the record of
P14's figures. With the rows keyed again and the figures recorded, the
checks that failed give OPEN and PASS on the same database, so every miss
of the partition stands on a pending row (`runs/p15_partition_mended_rtl.rst`).

Run T26 (`make top-global-route THREADS=8 PART_DB=build/lkf_part/cts.odb`
of `fbd6d8f`, with views of P15's tree) took the top from synthesis to its
global route on M2 to M7: after the tree -11.0 ps setup and +6.4 ps hold,
zero overflow after 21 rip-up rounds (769,603 um), and -25.7 ps setup
(SS, `u_bitmap_merge.closed[5]` into a merge buffer) and -11.7 ps hold (FF)
after the stage's repair, against -69.0 ps and -6.7 ps for T25E. Its
detailed route ran on four threads beside P15 only to see whether it
converges on M2 to M7: 17,922, 5,107, 4,833, 455, 112, 50, 32 and 22
violations after passes 0 to 7 (R2 on M2 to M8: 20,428, 8,468, 7,984,
2,781, 1,606, 1,219, 952 and 793). It was stopped in its ninth pass when
the session ended, so the top has no routed database of the mended RTL
(`runs/t26_top_mended_rtl.rst`).

Revision B0's ECO adds 1,056 cells to the routed A0 partition and moves,
resizes or removes none (1,322 allowed); B0 is then routed whole (run
B21, under Status).

## Earlier layout

The partition was first routed to GDS by make in run P10 (0 router
violations after eight passes). Its ECO stage times the routed database
as sign-off does, repairs setup, hold and slew, moves port registers into
the skew window and routes the changed nets in scratch sessions that hold
every other net (runs P11 to P14). Run R1, the first `make signoff` from a
clean checkout, reproduced P10 and gave the partition SIGNOFF OPEN with
P14's figures.

The top took its views from the routed partition one corner a session,
built its tree against the partitions' mean arrival (runs T8 to T16), and
reached zero overflow with a 30 um north band (T16). Its detailed route
first converged with the scan chains walked one clock gate at a time and
signal nets on M2 to M8 (runs T19 to T22), and run R2 (`make signoff`)
routed it through 20 passes to 13 violations, filled it, streamed it with
the partitions' layout and signed it off: SIGNOFF FAIL with 19 checks
passing. That route put 1,583 nets on M8, above the top's M7, so it cannot
be kept. The flow is back on M2 to M7 (`adbfb6c`), and CI holds every top
stage's layer settings to M7. On M2 to M7, placing the 512 result pins
beside `clk` (`1d62301`) took global route to zero overflow in three
rounds (T25C), and pulling far clock leaves onto near-fed ones (`9edca97`)
took its repair to -69.0 ps setup and -6.7 ps hold (T25E).

The sign-off IR analysis ties a macro's supply to the centre of each of
its pin shapes and draws the macro's whole current there, which reads the
top at 2.13% and 2.29% (estimates). `make check-ir-top` places the
partitions' power on sinks every 5.4 um along their M6 pin straps and reads
0.69% (VDD) and 0.64% (VSS) on R2's final top, 1.38% and 1.49% with the
partition's own drop (estimates), so R2's sign-off row was a `tool:` row with
this check standing in. The run records in `runs/` give each run's cause,
fix and figures.

Revision B0's RTL is the patch `eco/lkf_part_b0.patch`, which `make b0-rtl`
applies to a copy of the RTL. A lookup whose table address equals that of
the slot before it shares its read. B0's ECO inserts the share logic ahead
of A0's 28 M5 conflict registers in A0's routed partition (run B7: 1,049
cells, none of A0's moved or resized, within the 1,236 that the `[frozen]`
limit allows), and `signoff run --only equiv` proves it equal to the B0
RTL. Routing only its changed nets against A0's held wires did not
converge (runs B7 to B10), so B0 is routed whole from a global route of
its own (B11 on, `signoff/pending`, rows `b0_share_size` and `b0_eco`).

## Figure sources

Run B21 ran `40f384d` in the build folder of B16D, whose ECO (`make
part-b0-eco`, the same ECO script content) it kept: `make
part-b0-global-route THREADS=10` and `make part-b0-route THREADS=10`,
then `make part-b0-final` and `make part-b0-views` (`THREADS=10`), each
with `-o` on A0's `scan_chains.txt`, `eco.odb`, `final.odb` and
`final.gds`, on B0's `synth.v` and `delta.done`, and on the ECO's and the
route's databases; then `signoff run signoff/lkf_part_b0.toml -j 6
--record` of `9f502e4` with the pending rows of the time, then `--only slack,clocks,electrical -j 3` into a folder of its own with
B21's rows, and the full run again (`-j 8 --record`), and
`make handoff-views` with `-o` on every source after the B0 files of
`build/views/b0` were removed. Run T28B's full sign-off ran `signoff run
signoff/lkf_top_b0.toml -j 6 --record` on T28B's inputs (B12R's
partition) to its end. Run T28C ran `make top-b0-gds top-b0-views
THREADS=8 PART_DB=build/lkf_part/final.odb` with `-o` on both
partitions' final files and views and on T28's final database, DEF, LEF
and SPEF, then `signoff run signoff/lkf_top_b0.toml --only
slack,electrical,clocks,macros,power,levels -j 6` into a folder of its
own. `make checks-b0 THREADS=4` ran on B12R with T28B's sign-off folder,
and `make checks-b0 THREADS=3` on B21 with B21's sign-off folder and T28B's (the top's netlist and
parasitics, of the same top layout). The scratch runs of
`runs/b16_b0_keepouts.rst` ran copies of the stage scripts, named there.

Run T28 ran `8717447` in a separate checkout whose build folder held
copies of P16's final database, GDS and views: `make top-pdn` and `make
top-global-route` (`THREADS=6 PART_DB=build/lkf_part/final.odb -o
build/lkf_part/final.odb`), `make top-route` with `TOP_ROUTE_THREADS=7`
and `-o build/lkf_top/global_route.odb`, then `make top-gds` and `make
top-views` with `-o` on the partition's files and the top's route and
final databases; then `signoff run signoff/lkf_top.toml -j 8 --record`
(with P16's partition sign-off folder) and the own checks one make a
target (`THREADS=2`, `PART_DB` and `TOP_DB` the final databases), and
`make check-ir-top CORNER=TT TOP_DB=build/lkf_top/global_route.odb` on
its global route. Run B12 ran `make part-b0-route THREADS=10 -o build/lkf_part/eco.odb -o
build/lkf_part/scan_chains.txt -o build/lkf_part_b0/delta.done -o
build/lkf_part_b0/eco_placed.odb -o build/lkf_part_b0/eco_global_route.odb`
of `cd23d85`, then `make part-b0-final part-b0-views THREADS=10` with `-o`
on A0's files; B12R renamed the 96 share cells of its `eco.odb` in a
scratch session, ran the same two targets again and `signoff run
signoff/lkf_part_b0.toml -j 4 --record` of `9f502e4`, then `--only
slack,clocks,electrical` with the new rows. The B0 hand-off views are
`make handoff-views` copies with `-o` on every source. Run T28E ran
`signoff run signoff/lkf_top.toml --only equiv,rtl,gatesim,mutants,crossings`
of `9f502e4` on T28's inputs. Run T28B ran `make top-b0-gds top-b0-views
THREADS=8 PART_DB=build/lkf_part/final.odb` with `-o` on both partitions'
final files and views and on T28's final database, DEF, LEF and SPEF,
then `signoff run signoff/lkf_top_b0.toml -j 4 --record` of `9f502e4`
after B12R's first partition run. Run B10 ran `make part-b0-route THREADS=8 -o
build/lkf_part_b0/eco_placed.odb -o build/lkf_part/eco.odb` of `fda4c2f`;
run B11 ran `make part-b0-route THREADS=10 -o build/lkf_part/eco.odb -o
build/lkf_part/scan_chains.txt -o build/lkf_part_b0/delta.done` of
`6b26e3b` (the ECO; its route was stopped in the global route, to make
that a stage of its own) and again of `cd23d85` with `-o
build/lkf_part_b0/eco_placed.odb` (the global and detailed route).
Runs P16 and T27 ran `6b4880b` in an empty build folder: `make
build/lkf_part/global_route.odb THREADS=8`, `make part-route THREADS=7 -o
build/lkf_part/global_route.odb`, `make part-gds THREADS=8 -o
build/lkf_part/detail_route.odb` and `make part-abstract
PART_DB=build/lkf_part/final.odb THREADS=8 -o build/lkf_part/final.odb`
for the partition; `make top-synth THREADS=8`, `make top-global-route
THREADS=8 PART_DB=build/lkf_part/cts.odb -o build/lkf_part/cts.odb`,
`make top-route THREADS=8 TOP_ROUTE_THREADS=8
PART_DB=build/lkf_part/cts.odb -o build/lkf_top/global_route.odb -o
build/lkf_part/cts.odb`, `make top-gds` and `make top-views` (`THREADS=8
PART_DB=build/lkf_part/final.odb`, with `-o` on both levels' final
databases and the partition's GDS) for the top; then `signoff run
signoff/lkf_part.toml -j 6`, `signoff run signoff/lkf_top.toml -j 8
--record` beside it, and `signoff run signoff/lkf_top.toml --only
levels,power,ir -j 3 --record` after the partition's run had ended.
The top's ECO placement ran as `make top-eco-place TOP_ECO_THREADS=2
THREADS=8 PART_DB=build/lkf_part/final.odb -o build/lkf_top/route.odb -o
build/lkf_part/final.odb -o build/lkf_part/final.gds`, its route as `make
top-eco-route TOP_ECO_THREADS=8` with the same settings and `-o
build/lkf_top/eco_placed.odb` (stopped in its third session), B0's ECO as
`make part-b0-eco THREADS=8 -o build/lkf_part/eco.odb` and its route (run
B9) as `make part-b0-route THREADS=8 -o build/lkf_part_b0/eco_placed.odb
-o build/lkf_part/eco.odb`, and the top's own checks one make a target
(`check-scan-top`, `check-cells-top`, `check-utilization-top`,
`check-ir-top CORNER=TT`, `check-clocks-top` and `check-flat-timing` at
SS and FF, `PART_DB` and `TOP_DB` the final databases, `THREADS=2`), all
of the same commit.
Figures come from the commits and runs named in the table. `runs/runs.rst`
lists every run. Run P15 ran `make part-gds part-views THREADS=8` of
`fbd6d8f` in an empty build folder through the global route, and the
detailed route as `make part-route THREADS=12 -o
build/lkf_part/global_route.odb` of the same commit (the router's result
does not depend on its thread count). Its ECO, final, GDS and view stages ran as
`make part-gds part-views THREADS=8 -o build/lkf_part/detail_route.odb`
and `make part-abstract PART_DB=build/lkf_part/final.odb THREADS=8 -o
build/lkf_part/final.odb` of `c2c76a3`, its sign-off as `signoff run
signoff/lkf_part.toml -j 6` of `c2c76a3`, and its rows in
`runs/signoff.csv` came from `signoff run --record` with `--only
size,bench,placement,parasitics,power,slack,exceptions,routing,goals` and
with `--only constrained`, on the pending rows of `3faac54`, on the same
database. Run T26 ran `make top-global-route THREADS=8
PART_DB=build/lkf_part/cts.odb` of `fbd6d8f` in the same build folder, and
its trial detailed route `make build/lkf_top/route.odb THREADS=8
TOP_ROUTE_THREADS=4 PART_DB=build/lkf_part/cts.odb -o
build/lkf_top/global_route.odb` of `fbd6d8f`. Revision B0's ECO on P15
ran as `make part-b0-synth THREADS=8` and `make -o build/lkf_part/eco.odb
part-b0-eco THREADS=8` of `c2c76a3`. Run B8's bench figures come from `signoff run --only
lock,design,bench` (with mutants and coverage) of the branches
merged at `d3c6399` and `6109b83`, and on `918c06c` by `make ci`. R2's top sign-off verdict comes from `signoff run
signoff/lkf_top.toml -j 10` on R2's final database, its own checks from
`make checks THREADS=8 TOP_ROUTE_THREADS=11` of `1022feb` and `make
check-latency check-fourstate check-mcp` of `adbfb6c` on R2's databases,
and the top's rows in `runs/signoff.csv` from `signoff run --record` with
the checks that give them on the same database. Runs T25, T25B and T25C
ran `make top-global-route` of `adbfb6c` (T25C with the floorplan of
`1d62301`) on R1's partition views, T25 from R2's tree with `THREADS=8`,
the others from the floorplan with `THREADS=4`. Run T24 ran `make
top-eco-place` of `7694b00` and `make top-eco-route` of `c597666` on R2's
route with six threads. Run B7 ran `make part-b0-synth part-b0-eco
THREADS=3` of `d711899` on A0's routed database. Run T22 ran `make top-global-route THREADS=8
PART_DB=build/lkf_part/final.odb` of `928a440` in a copy of R1's build
folder (its top from the floorplan), its variant B the global-route stage
of `248e42b` on the same tree and then `make top-route THREADS=8
TOP_ROUTE_THREADS=8 PART_DB=build/lkf_part/final.odb`; run T22R ran `make
top-gds THREADS=8 TOP_ROUTE_ITERS=1 TOP_ROUTE_THREADS=7
PART_DB=build/lkf_part/final.odb` of `248e42b` on B's global route, then
the own checks named in the table. Run R2 ran `make signoff THREADS=8
TOP_ROUTE_THREADS=11 SIGNOFF_PART_JOBS=3` of `7422b2d` (own checks of
`7a6b3c4`) in a copy of T22's build folder, in which make took every stage
through the top's global route as built, and `make check-flat-timing` at
SS and FF with `TOP_SIGNOFF=none` (the top's parasitics extracted from its
database) beside it. Run T23 ran `make -o build/lkf_top/route.odb -o
build/lkf_part/views/views.stamp top-eco-place TOP_ECO_THREADS=3
PART_DB=build/lkf_part/final.odb` of the commit that records it in T22R's
build folder, after scratch sessions of the same repair. Run R1 ran `make signoff THREADS=8` in a clean checkout
of `8274aa2` up to the partition's detailed route, then `make part-gds
part-views THREADS=8` of `2cc6132`, `signoff run
signoff/lkf_part.toml -j 4`, and `make top-gds
PART_DB=build/lkf_part/final.odb THREADS=8` of `4263390` to the top's
placement and of `9587ccd` from its tree, all in the same build folder.
Run T21 ran `make top-gds THREADS=6 TOP_ROUTE_ITERS=1
TOP_ROUTE_THREADS=8` of `6b72e0d` on a copy of T20's global route, with
`PART_DB` and `PART_GDS` of run P10, then `signoff run
signoff/lkf_top.toml -j 10` (not ended at landing) and `make
check-flat-timing` at SS and FF. Run T20 ran `make top-global-route THREADS=6` of
`4263390` and of `6b72e0d` on T18's tree, then `make top-route
THREADS=6` of `6b72e0d`. Run T19 ran the global-route stage of `63e8894`
as a scratch script on T18's tree. Run T18 ran `make top-global-route THREADS=6` of `8274aa2`
with `PART_DB` of run P10 and T16's views, from an empty top build. Run
T17 ran the same target of `87a8f2a` and `6c4fc34` from T16's tree. Run T16 ran `make top-global-route THREADS=6` with
`PART_DB` of run P10 and the flow of the commit that records it. Run T15 ran `make top-route` of `6fae9fc` (stopped in pass
3) and `make top-gds` of `28a4070` with `TOP_ROUTE_ITERS=1`, both with
`THREADS=6` from T14's global route and the partition of run P10, then
`signoff run signoff/lkf_top.toml -j 8 --record` (its crossings entries
were added after that run and passed on a rerun of that check alone) and
`make check-flat-timing` at SS and FF. Run P14 ran `make part-gds` with
`THREADS=8` and the flow of `ebed13c` on P13's ECO database, then `signoff
run --record` with `-j 4`. Run P13 ran `make part-gds` and
`signoff run --record` with `THREADS=8` and the flow of `d129a47` on
P10's routed database. Run P12 ran `make part-eco`, `make part-gds` and `signoff
run --record` with `THREADS=8` and the flow of commit `75c65ca` on P10's
routed database. Run P11 ran the ECO stage's scripts of the commit that
records it directly on P10's routed database, with `THREADS=8`. Runs T8 to T14 were made with `THREADS=6` from the top flow of the commits that record
them and the routed partition database of run P10. Run P10 was made with `THREADS=8` from an empty build
folder with the flow of commit `cdfbbab` up to the detailed route, and its
final stage and GDS with the flow of the commit that records it (RTL of
`14db41b`). Run T6 was made with `THREADS=4` from the flow of `a6a0570`
and a partition database of run P10 after its tree. Run P8 was made from
the partition flow and RTL of commit `1a7cbbe`, run T5 from the tree of
commit `670e1ac` with `THREADS=4`.

## RTL freeze

The RTL is frozen as it stands at commit `ec3a473`, the last change to
`rtl/`. From here on, an RTL change needs a reason from a report, a review or a failing test, named
in its commit message. This pass through routing called for no RTL change:
the partition's routed setup misses (runs P10 and P12) lie on paths that the
ECO stage shortens, and the top's misses after its tree
(run T6) are physical (a late reset synchronizer leaf, gate enables behind
an early branch) and are first taken to the top's tree.

One RTL change followed the freeze, with its reason in its commit
(`4cf0a2c`): run T15's sign-off put the top's worst setup path at
-198.4 ps at SS from `u_load_broadcast.step[1]` to `cfg_data[17]`, with
the decode and fanout of `step` in front of a 64-bit select of 21 words.
A one-hot copy of the broadcast position now selects the word. `make
bench-top` passed on it (bench, mutants and coverage); it has not yet been
routed (run T18 stopped at global route).

Two RTL changes followed failing bench runs written for them (run B8):
the column barrier's target no longer waits for every partition to be
held (`e724e1c`), and the bitmap FIFO and V0's credits have 18 entries
(`6132693`). The second adds 941 flops, so the partition's outline was
sized again from the mended RTL's synthesized area, by the same rule
(`fbd6d8f`, run P15, `build/lkf_part/floorplan_outline.rpt`), and the
top's follows from it (run T26):

| Level | Die (um) | Die area (um2) | Core (um) | Basis |
|---|---|---|---|---|
| `lkf_part` | 187.758 x 143.640 | 26,970 | 185.598 x 141.480, 524 rows of 3,437 sites | 8,034.4 um2 of cells with scan flops and 5,617.9 um2 of SRAMs at 51.99%, 1.312:1 |
| `lkf_top` | 413.532 x 620.730 | 256,692 | die less one row at the south edge | two columns of four partitions, a 30.024 um spine, a 30.114 um north band |

Until then the partition was 183.708 x 141.480 um (516 rows of 3,362
sites, 52.00% of the first frozen RTL's area) and the top 405.432 x
611.820 um. The layout figures of runs before P15 are of those outlines.

The following table gives each target against what has been measured.
Rows of runs B8, P15, P16, T26, T27 and T28 are of the mended RTL, the others of the RTL
and outlines before it. The SRAM has a typical view only, so every figure that rests on it is an
estimate and is marked so: the slack of paths into and out of the SRAMs
at every corner (none of the worst paths quoted below is such a path),
the SRAMs' power and the IR drop near them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, placed setup at SS with OCV and uncertainty (partition) | WNS >= -47 ps before RTL freeze, 0 at sign-off | WNS -2.7 ps, TNS -5.4 ps | P8 |
| Core clock, routed setup at SS (partition) | 0 at sign-off | -57.1 ps in sign-off after the ECO (90 endpoints); P14 -118.2 ps | P15, P14 |
| Routed hold (partition) | 0 at sign-off | -7.0 ps at FF in sign-off after the ECO (1 endpoint, a scan input), SS and TT pass; P14 -2.7 ps | P15, P14 |
| Partition ECO after routing | repaired, routed, DRC clean | 715 nets routed to 0 router violations in two DEF sessions against the held nets with their patches; LVS passes, sign-off DRC 2 corner-spacing rules (69 markers), router corner spacing on M2 to M4 (239) | P15 |
| Partition global route and detailed route | no overflow, DRC clean | 0 overflow after 16 rounds, 786,325 um; detailed route 0 violations after 8 passes, 0 antenna violations | P15 |
| Stall loop reserve for B0 (M5 to the hold) | >= 160 ps | routed, extracted at SS: 367.1 ps at the clock gates of V0 to A6, 433.6 ps at the V0 registers | P10, review row C1 |
| Core clock, placed setup at SS (top) | 0 at sign-off | WNS +0.5 ps, TNS 0.0 ps | T5 |
| Top setup after the tree | 0 at sign-off | -28.2 ps, TNS -378.3 ps at SS (placement parasitics, the final partition's views); T27: -17.9 ps on the tree's views; T16: -21.2 ps | T28, T27, T16 |
| Top hold after the tree | 0 at sign-off | +10.0 ps after the stage's repair (793 hold buffers); T27: +10.1 ps (46); T16: -18.1 ps | T28, T27, T16 |
| Spine balance (review row R11) | within 30 ps | T28's final top with its sign-off parasitics: FAIL, 1,360 spine registers early at SS (worst -140.2 ps, `u_spine6.conflict`), 1,119 at FF (-96.6 ps); the tree balanced against pins at 409.6 to 410.0 ps and the view's mean of 339.1 ps, the routed pins come at 440.8 to 453.0 ps and sign-off's partition mean at 369.6 ps. T27's final top with its sign-off parasitics: FAIL, 1,360 spine registers early by more than 30 ps at SS (worst -133.1 ps, `u_spine6.part_cfg_addr[3]`) and at FF (-86.2 ps); the tree stage's -23.3..+14.7 ps rests on the tree's partition views, 40.4 ps below sign-off's partition mean, and on pins 29 to 49 ps earlier than routed. R2's final top with its sign-off parasitics (`make checks`): FAIL, 1,241 spine registers early by more than 30 ps at SS (worst -126.4 ps, `u_spine3.send_valid`), 537 at FF (-64.4 ps); in the stage -21.1..+4.2 ps (SS), -8.0..+23.0 ps (FF); `make check-clocks LEVEL=top ESTIMATE=1` fails at SS with -185.6..-136.2 ps on T10 (its partition session reads another arrival, see `signoff/pending`) | T28, T27, R2, T13, T10 |
| Top global route | no overflow | 0 overflow at M2 0.40, M3 0.35, M4 0.10, M5 0.20, M6 and M7 0.05 after 100 rounds; setup -265.6 ps at SS after the stage's setup repair (output slice clock-gate enables from `res_tready`) | T16 |
| Top global route, one-hot broadcast select | no overflow, timing nearly met | M2 to M7: 0 overflow after 72 rounds, but 116 nets detoured 300 to 860 um through the partition-row channels, setup -5,677.9 ps and hold -887.4 ps at SS before repair (T18, T19). M2 to M8: 0 overflow without a rip-up round; after the stage's repair setup -69.5 ps at SS (TNS -1,030.3 ps), hold +11.9 ps SS and -19.0 ps FF on global-route parasitics (T20); from a clean checkout -63.6 ps, +34.3 ps SS, -30.9 ps FF (R1). M4 0.25, M6 0.20 and scan walk by clock gate: 0 overflow without a rip-up round, setup -51.1 ps (TNS -1,566.4 ps), hold +18.8 ps SS and -15.6 ps FF after repair, 377 hold buffers in the stage (T22) | T18, T19, T20, R1, T22 |
| Top detailed route | 0 violations | M2 to M7 on the final partition's views (21 passes, 2 h 15 min on seven threads): 18,115, 5,149, 4,449, 529, 232 after passes 0 to 4, 1 at the end (M2 spacing in the merge); sign-off's routing check finds 1 short on M4 (VSS) that the router's count left out, which LVS also finds; 0 antenna violations (T28). M2 to M7 on the tree's views (`make top-route`, 21 passes, 2 h 11 min on eight threads): 16,613, 4,552, 3,908, 600, 184 after passes 0 to 4, 1 after passes 12 to 16, 3 at the end, all spacing to VSS on M2 and M3 in the spine; LVS clean, 0 antenna violations (T27). `make signoff` (20 passes): 13 after pass 19 (end-of-line, spacing and 3 shorts on M2 to M4 in the band's top two microns), 4 h 56 min; the counts of passes 0 to 12 as T22 (R2). Scan walk by clock gate, M4 0.25 and M6 0.20: 20,428, 8,468, 7,984, 2,781, 1,606, 1,219, 952, 793, 709, 616, 431, 209, 139 after passes 0 to 12 (T22); 8,468 in the two-pass database of T22R. M2 to M8: 28,172 and 17,208 after passes 0 and 1, stopped in pass 2; 94% in the north band between x 75 and 250 um (T20, T21). M2 to M7 on the 20 um band: 11,877 after pass 2, 12,271 in the one-pass database that was signed off (T15) | T28, T27, R2, T22, T22R, T20, T21, T15 |
| Top routing layers | M1 to M7 | T28's and T27's full routes: no net on M8 (sign-off routing check). R2's full route: 1,583 nets on M8 (sign-off routing check), from the flow of T20 to R2, which gave signal nets M2 to M8; the flow is back on M2 to M7 from `adbfb6c` and CI holds its settings (`make check-top-layers`). On M2 to M7: R2's tree needed 60 rip-up rounds and detours (T25, 853,125 um, setup -3,608.4 ps at SS before repair); with the result pins beside `clk` 3 rounds, 742,448 um, setup -113.7 ps and hold -30.8 ps (FF) after the stage's repair (T25C), -69.0 ps and -6.7 ps with far clock leaves pulled (T25E); detailed route in T27 and T28 | T28, T27, R2, T25, T25C, T25E |
| Static IR drop | 1.5% partition, 1.0% top, 2.5% both, each rail | estimates throughout. T28 (band straps to the band's edge rails): the own check passes, VDD 0.61% and VSS 0.61% at the top (0.63% and 0.61% on its global route); sign-off with each partition at 66.72 mW reads VDD 1.57% and VSS 1.04% at the middle of `u_part3`'s pin straps, where its model draws the partition's whole current. T27: sign-off with each partition at 66.72 mW reads VDD 4.90% on the north band's bottom rail (y 592.65 um), which the top's M5 straps do not reach, and VSS 1.04% at the middle of `u_part3`'s pin straps; the own check (`make check-ir`, partitions as sinks along their M6 pin straps) fails with VDD 8.39% on the same rail and VSS 7.16% on the band's top rail (both levels 9.01% and 7.82%). Partition: sign-off passes (P16); own check 0.62% VDD, 0.66% VSS (P15). R2: own check 0.69% VDD, 0.64% VSS at the top, sign-off 2.13% and 2.29% | T28, T27, P16, P15, R2 |
| Flat timing (eight partition netlists with the top) | no negative slack | T28 with P16's partition and both sign-off runs' parasitics: FAIL at SS, setup top_internal -225.5 ps (as the views), top_to_partition -87.2 ps flat against +50.0 ps in the views (`u_spine3.send_data[20]` into `u_part4`'s suffix scan input), partition_internal -57.1 ps, hold passes; FAIL at FF, hold top_to_partition -19.5 ps flat against -20.5 ps, top_internal -7.7 ps, partition_internal -7.0 ps, setup passes. T27 with P16's partition and both sign-off runs' parasitics: FAIL at SS, setup top_internal -95.8 ps (as the views), top_to_partition -136.5 ps flat against -19.1 ps in the views (`scan_in[7]` into `u_part0`), partition_internal -57.1 ps, hold passes; FAIL at FF, hold top_to_partition -26.8 ps flat against -25.7 ps, top_internal -4.6 ps, partition_internal -7.0 ps, setup passes. R2 (full route; the same with the top's own extraction and with sign-off's parasitics) at SS: setup -140.7 ps top internal (the load broadcast's select), -67.0 ps top to partition (views -33.6 ps), -118.2 ps inside the partitions; hold passes (+19.7 ps). At FF hold -28.2 ps top internal, -5.4 ps top to partition (views +3.2 ps), -7.9 ps partition to top (views +3.3 ps), -2.7 ps inside the partitions. T22R (two-pass route, R1's partition after its ECO) at SS: setup -146.8 ps top internal (the register file's read select, as the views), -68.2 ps top to partition (views -34.8 ps, `ch7_tvalid` into `u_part7`'s value_in entry), -118.2 ps inside the partitions; hold +18.1 ps top internal, +37.4 ps top to partition (views +46.8 ps), +44.3 ps partition to top (views +64.4 ps); at FF hold -27.5 ps top internal, -5.9 ps top to partition (views +2.7 ps), -9.7 ps partition to top (views +1.6 ps), -2.7 ps inside the partitions. T21 at SS: setup -142.4 ps top internal (as the views), -54.5 ps top to partition (views -51.6 ps), -152.6 ps inside the partitions (P10 without its ECO); hold -13.9 ps top internal, top to partition +34.3 ps (views +63.4 ps), partition to top +31.7 ps. FF: hold -31.5 ps top internal, -2.8 ps top to partition (views +23.0 ps), -10.2 ps partition to top (views +1.4 ps); setup +69.5 ps. T15 at SS: setup -198.4 ps (top internal), -129.3 ps top to partition; hold -105.6 ps top to partition (views -13.4 ps). FF: hold -66.1 ps top to partition (views -15.2 ps) | T28, T27, R2, T22R, T21, T15 |
| Lane words per 1,000 cycles, partition bench | >= 1000 | 1000, the lowest of the conflict-free section and sections of one- to four-word segments (60 cycles for 60 words each; 256 for one-word segments before the mend) | B8 |
| Lane words per 1,000 cycles, partition bench, B0 | >= 1000 | 1000; all 12 runs pass with `+rev=B0` | B8 (`make bench-part-b0`) |
| Lane words per 1,000 cycles, top bench (lowest channel) | >= 1000 | 1000, with 40 one-word columns on every channel in 40 cycles (166 before the mend); B0 1000, all runs pass with `+rev=B0` | B8 |
| Lookup latency, input slice to folded text | <= 10 cycles | 10 cycles (no spare cycle); B0 10 cycles (B7) | `make check-latency` on `6132693`, B7 |
| SLVT share | <= 28% of cells | 0 of 61,466 cells after the partition's tree; 0 of 30,188 after the top's tree; 0% at both levels on R2's final databases (`make checks`) | P10, T6, R2 |
| Scan shift through every chain | every chain, both levels | mended RTL: partition 8 chains, 9,165 flops (P15's final partition), top 9 chains, 80,264 flops, every bit right, each chain on its own clock (`make check-scan-top` on T28's and on T27's final tops and P16's partition); before the mends: partition routed: 8 chains, 8,224 flops, every bit right, each chain on its own clock (`make check-scan LEVEL=part` on P10's and on P13's `final.odb`); top routed: 9 chains, 72,715 flops, every bit right, each chain on its own clock (`make check-scan-top` on T15's one-pass route and P10's partition); with the chains walked one clock gate at a time: 9 chains, 72,736 flops, every bit right (`make check-scan-top` on T22R's two-pass route and R1's partition, and again on R2's full route) | T28, T27, P15, P10, P13, T15, T22R, R2 |
| No unknown control output after reset (Icarus) | none | none at either level | `make check-fourstate` on `e724e1c` |
| Partition outline | 1.3:1 at 52% | 187.758 x 143.640 um die (26,970 um2), core 185.598 x 141.480 um, 51.99%, 1.312:1 | P15 |
| Top outline | two columns of four, channels <= 12 um | 413.532 x 620.730 um die (256,692 um2), 4 um channels, 30.114 um north band | T26 |
| Partition cells | plan 28,000 | 50,715 after buffer removal (57,033 from synthesis) | P15 |
| Top cells | plan 16,000 | 23,216 from synthesis (`synth_stat.rpt`) | T26 |
| Mutants and coverage (partition) | mutants 85%, control 70%, coverage 90% | 30 of 30, 20 of 20; coverage 100% of lines and branches | B8 |
| Mutants and coverage (top) | mutants 85%, control 70%, coverage 90% | 27 of 30, 20 of 20, the three survivors of B2, which are not observable at a specified port; 100% of lines, 99.58% of branches | B8 |
| Partition sign-off (`signoff run signoff/lkf_part.toml`, func and shift, SS/TT/FF) | SIGNOFF PASS | Run P16 (P15 built again by make in an empty folder): SIGNOFF OPEN, 24 checks pass, every miss on its row, figures as P15's. Run P15 (mended RTL): SIGNOFF FAIL, 23 checks pass (LVS, equivalence, rtl, gate-level simulation, IR drop, power, mutants and coverage among them); failed on two stale pending rows (routing, clocks) and the record, since mended; open: slack (setup -57.1 ps at SS, hold -7.0 ps at FF), electrical (1 slew pin at SS), DRC (M2.S.6 14, M3.S.6 55), and in the failed checks port skew (100.5 ps at SS) and corner spacing (M2 66, M3 172, M4 1). Run R2 (`make signoff`, beside the top's route): SIGNOFF OPEN, item for item as R1. Run R1, from a clean checkout by make: SIGNOFF OPEN with P14's figures (24 checks pass; open: routing, DRC, slack, clocks, electrical). Run P14, after the ECO: SIGNOFF FAIL only on the LVS pending row, which no longer matches a miss and is now removed (so OPEN); 22 checks pass, LVS among them; open with rows in `signoff/pending`: slack (setup -118.2 ps, hold -2.7 ps at FF), clocks (port skew 73.4 ps at SS, clock slew 63.6 ps at TT), electrical (86 slew pins at SS), DRC (M2.S.6 93, M3.S.6 251), routing rules (corner spacing). Run P13: SIGNOFF OPEN, 22 checks pass, LVS 1 short. Run P10, SIGNOFF FAIL on the database without the ECO: 25 checks pass (DRC, LVS, equivalence, gatesim, IR, power, crossings, routing, bench, coverage, mutants among them); slack fails in setup/func/SS (-152.6 ps, 266 endpoints), electrical in slew (103 pins at SS), clocks in port skew (73.1 ps at SS against 46.9) and clock slew at TT (85.4 ps against 60); hold passes (+2.5 ps). Figures in `runs/signoff.csv`. | P16, P15, R2, R1, P14, P13, P10 |
| Top sign-off (`signoff run signoff/lkf_top.toml`, func and shift, SS/TT/FF) | SIGNOFF PASS | Run T28E (equiv, rtl, gatesim, mutants and crossings on T28's inputs with the partitions' scan inputs held at 0): all five pass. Run T28 on the route on M2 to M7 laid out on the final partition's views (1 router violation): SIGNOFF FAIL, 17 checks pass. Misses: setup -225.5 ps at SS (248 endpoints) and -35.5 ps at TT, output setup -35.5 ps, hold -20.4 ps at FF (628) and -8.1 ps at TT (37) at the channel inputs, data slew (564 pins at SS), clock slew (137.9 ps at TT, 2 pins), the router's short on M4 (routing, LVS, DRC M4.AUX.3), DRC M2.S.6 75 and M3.S.6 201 (one in the band), IR (VDD 1.57%, VSS 1.04% in sign-off's model), equivalence and rtl (`tool:` rows), levels (the partition's OPEN); macros and the routing row failed only on stale pending rows, since removed. Run T27 on the route on M2 to M7 (3 router violations), run to its end beside P16's partition sign-off: SIGNOFF FAIL, 18 checks pass (lock, size, design, structure, crossings, placement, coverage, bench, gatesim, grid, parasitics, corners, power, mutants, constrained, exceptions, sdc, goals), LVS and port skew among the checks that fail only on stale pending rows. Misses: setup -95.8 ps at SS (262 endpoints), output setup -73.4 ps, hold -25.6 ps at FF (248) and -12.3 ps at TT (9) at the channel inputs, slew (695 pins at SS), the partition LEF (10 differences: laid out on the tree's views), the router's M3 spacing marker, DRC M2.S.6 75 and M3.S.6 202 inside the partitions, IR (VDD 4.90%, VSS 1.04%), equivalence and rtl (`tool:` rows), levels (read before the partition's run had ended; OPEN when run again). The pending rows have since been keyed to these misses. Run R2 on the full route (13 router violations, 1,583 nets on M8), run to its end: SIGNOFF FAIL, 19 checks pass (lock, size, structure, design, crossings, bench, placement, coverage, gatesim, grid, parasitics, corners, macros, power, mutants, exceptions, constrained, sdc, goals). Fail: IR drop (2.13% VDD, 2.29% VSS against 1.0%, estimates, a `tool:` row), DRC (M2.S.6 293 and M3.S.6 805 inside the partitions, M4.S.1 2 at the router's violation, M8.S.4/S.5 551 in the north band), clocks (port skew 50.1 ps at TT, 54.1 ps at FF, 16 and 24 of 521 port registers), record (no top row in `runs/signoff.csv` then; written since). Open with rows: slack (setup -140.7 ps at SS, 327 endpoints; output setup -59.5 ps; hold -28.2 ps at FF, 82 endpoints), electrical (758 slew pins at SS), LVS (the router's 3 shorts), routing (the router's violations and the M8 nets), equivalence and rtl (`tool:` rows), levels (the partition's OPEN). Run T21 on the two-pass route on M2 to M8 (17,208 router violations left): `signoff run -j 10` had not ended when the session landed (routing and DRC still running), so it gave no verdict. Of its finished checks, 19 pass (lock, size, structure, design, crossings, placement, bench, coverage, gatesim, parasitics, grid, corners, macros, power, mutants, constrained, exceptions, sdc, IR drop); slack is open (setup -142.4 ps at SS, 328 endpoints, the register file's read select; output setup -23.8 ps; hold -13.9 ps SS, -31.5 ps FF, 16 endpoints), clocks open (clock slew 182.9 ps at TT, 17 pins), LVS open (528 shorts from the route's violations), equivalence and rtl open on their `tool:` rows, and electrical fails (data slew, 728 pins at SS) because a pending row for port buffers no longer matched a miss; that row is removed. Run T15 on the one-pass route: SIGNOFF FAIL, 18 checks pass (IR drop, power, grid, gatesim, bench, mutants and coverage among them). Fail: slack (setup -198.4 ps at SS, 950 endpoints; output setup -84.1 ps; hold -15.8 ps at TT), electrical (963 slew pins at SS, 770 ports without a buffer), LVS (452 shorts), routing rules (34 of 38), clock slew (82.7 ps at TT, 1 pin); DRC had not finished when the figures were taken; equivalence and rtl fail on the 56 partition scan inputs that the top's stitch relinks, which `[[inserted]]` cannot name (a `tool:` row); crossings failed for want of entries, which now stand in the toml and pass | T28E, T28, T27, R2, T21, T15 |
| B0 partition sign-off (`signoff run signoff/lkf_part_b0.toml`, func and shift, SS/TT/FF) | SIGNOFF PASS | Run B21 (keep-out ECO, global route with the clocks defined and the worst nets first): SIGNOFF FAIL with 26 checks passing (frozen, equiv, rtl, LVS, routing, DRC, IR, power 67.068 mW, gatesim, mutants among them), failed only on the stale clock-slew row, since removed; with B21's rows slack, clocks and electrical read OPEN. Misses: setup -111.2 ps at SS (156 endpoints, the share module into the M5 conflict registers), TT and FF pass; hold -5.6 ps at FF (3); data slew at 105 pins (SS); one capacitance pin at TT and FF; port skew 89.4 ps. Run B12R (B0 routed whole, B12): SIGNOFF OPEN, 26 checks pass (frozen, equiv, rtl, LVS, routing, DRC, IR, power 67.248 mW, gatesim, mutants among them). Misses, on `lkf_part_b0` rows: setup -590.7 ps at SS (382 endpoints), -427.4 ps at TT, -300.2 ps at FF; hold -89.8 ps at FF (126), -84.6 ps at TT, -73.1 ps at SS; data slew at 526 pins (SS); one pin over its capacitance limit; port skew 108.4 ps; clock slew 298.6 ps at TT (12 pins). Before the names of the new cells were escaped the same run also failed power, IR and parasitics. | B12R |
| B0 top sign-off (`signoff run signoff/lkf_top_b0.toml`, func and shift, SS/TT/FF) | SIGNOFF PASS | Run T28C (T28's top, B21's partition views; slack, electrical, clocks, macros, power and levels only): setup -225.5 ps at SS and -35.5 ps at TT (T28's register-file path), output setup -35.5 ps, hold -9.0 ps at FF (37 endpoints, channel inputs), T28's slew and clock slew, the partition LEF's SLVT obstructions (2 differences); power passes. Run T28B (T28's top, B12R's partition, full run): SIGNOFF FAIL, 20 checks pass, among them equiv, rtl, gatesim, mutants, bench and coverage; DRC fails only on 2 markers of M4.AUX.3 at T28's short (now a row); misses: setup -391.1 ps at SS (264 endpoints) and hold -74.4 ps at FF (365) at the partitions' configuration inputs from B12R's views, T28's output setup, slew, clock slew, M4 short (routing, LVS) and IR, and the partition LEF (12 obstruction differences from A0's). | T28C, T28B |

## END_SLOTS

`END_SLOTS` sets how many string ends a partition resolves per lane word.
The partition was synthesized at each value, with these cell counts
(synthesis output including ABC's buffers, before the floorplan removes
them):

| END_SLOTS | Cells |
|---|---|
| 1 | 54,060 |
| 2 | 54,403 |
| 3 | 54,511 |
| 4 | 54,594 |

`END_SLOTS` is set to 1, the value nearest the planned 28,000 cells. Every
value is far above that plan, because the suffix engine
matches each lane against all sixteen suffix code points instead of aligning
sixteen code points to each end, which makes an end slot cost about 100 cells
instead of about 3,000. The range map (11,981 cells against 5,500), the return
crossbar and scatter (10,370 against 5,000) and one output inverter per
DFFHQN flop account for most of the rest.

## Building and testing

The tools are those installed on the machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus, KLayout, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7` at run time.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, checks that the committed vectors match their
generators, the lookup latency check, the range multicycle check of the partition bench, the end-slot check (and its failing case), `signoff run --only lock,design,bench`
at both levels (with mutants and coverage at both), the partition flow through global placement with its checks,
the floorplan and scan check (and its failing case), the top's routing-layer settings (and their failing case), and `signoff run --early`.

| Target | What it does |
|---|---|
| `make model-test` | reference model tests |
| `make vectors` | regenerate `tests/cases/` from the model |
| `make check-latency` | lookup latency in simulation, and the same check failing at a limit of 9 |
| `make bench` | `signoff run --only lock,design,bench` with mutants and coverage at both levels |
| `make check-fourstate` | four-state reset simulation of both levels in Icarus |
| `make check-fourstate-bad` | the same partition check failing on a copy whose `bitmap_valid` has no reset |
| `make check-mcp` | every bench run of both levels with the range multicycle check bound into each partition (`check-mcp-part` alone in CI) |
| `make check-mcp-bad` | the same check stopping a partition run on a copy that applies range writes while words are in flight |
| `make check-end-slots` | the partition bench on run-time copies of `rtl/` whose `lkf_part` declares `END_SLOTS` 1, 2, 3 and 4, each running the vector file written for that value (`part_endsN.hex`: 1 to 16 string ends per word under five patterns) |
| `make check-end-slots-bad` | the same run at `END_SLOTS` 4 failing on a bitmap beat on a copy whose end list moves one slot after a word beat and four after an extra beat |
| `make part-synth`, `part-floorplan`, `part-place` | partition flow stages, checkpoints in `build/lkf_part/` |
| `make part-cts`, `part-route`, `part-eco`, `part-gds`, `part-views` | partition clock tree, global and detailed route, ECO on the routed database, final database and GDS, hand-off views (LEF, Liberty per corner) |
| `make b0-rtl`, `bench-part-b0`, `bench-top-b0` | revision B0's RTL: the patch in `eco/` applied to a copy of `rtl/` in `build/b0`, and `signoff run --only lock,design,bench` of the partition and of the top on it with `+rev=B0` |
| `make part-b0-synth`, `part-b0-eco`, `part-b0-global-route`, `part-b0-route`, `part-b0-final` | revision B0: the patched RTL synthesized for the equivalence check, the ECO on A0's routed partition (new cells kept out of halos and channel blockages), the global route of the whole partition with the clocks defined and the worst nets first, its detailed route, final database and GDS, in `build/lkf_part_b0/` |
| `make part-b0-views` | revision B0's partition LEF and Liberty per corner, by the A0 partition's view scripts, in `build/lkf_part_b0/views/` |
| `make check-floorplan` | floorplan, pin, macro, layer and scan-chain targets of the placed partition |
| `make top-synth`, `part-abstract`, `top-floorplan`, `top-scan`, `top-place` | top flow stages through placement, checkpoints in `build/lkf_top/` |
| `make top-cts`, `top-global-route`, `top-route`, `top-timing`, `top-gds` | top clock tree with repair at SS and FF, global and detailed routing to `final.odb`, extracted timing one corner per session, and the GDS with the partitions' layout merged in |
| `make top-eco-place`, `top-eco-route` | timing repair on the routed top's extracted parasitics and legalization of the changed cells (`eco_placed.odb`), and the route of the changed nets in scratch sessions that hold every other net (`eco_route.odb`); the final stage reads it only with `TOP_ECO=1`, since the route has not converged yet (T24) |
| `make top-views`, `top-b0-views` | the routed top's LEF abstract and extracted SPEF, and its Liberty per corner, one corner a session, with the A0 or the B0 partition's views, in `build/lkf_top/views/` and `build/lkf_top_b0/views/` |
| `make top-b0-gds` | revision B0's top: the A0 top's DEF with the B0 partition's layout merged in, `build/lkf_top_b0/final.gds` |
| `make check-top-layers`, `check-top-layers-bad` | every top stage's routing-layer settings at or below M7, and the same check refusing a route stage on M8 |
| `make early` | `signoff run --early` on the placed partition and the top's netlist |
| `make synth` | synthesized netlists and area reports of both levels (`part-synth`, `top-synth`) |
| `make place` | the partition through global placement with its checks (`part-place`, `check-floorplan`) |
| `make eco` | revision B0's partition (`part-b0-final`) |
| `make views` | the hand-off views of both levels and both revisions in `build/views/a0/` and `build/views/b0/` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC by mode) |
| `make signoff` | both levels of both revisions to GDS, B0 by its ECO, `signoff run` on `lkf_part`, `lkf_top`, `lkf_part_b0` and `lkf_top_b0`, the own checks on A0 (`checks`) and on B0 (`checks-b0`); fails if any step fails |
| `make checks-b0` | the own checks on B0's routed partition, its views and both B0 sign-off runs, with the A0 top layout, in `build/checks_b0/` |
| `make checks` | the project's own checks below, at both levels and both corners |

## Own checks

The `signoff` command judges function, logic, timing, layout and the decks.
The checks below cover what it does not measure. Each reads the newest
database of its level (`PART_DB`, `TOP_DB`), writes its figures under
`build/checks/` and prints one PASS or FAIL line. `make checks` runs them
all and gathers the verdicts in `build/checks/summary.txt`. `make
checks-bad` runs each on its bad input in `tests/cases/`, which it must
refuse.

| Check | Target | Bar | Bad input that must be refused |
|---|---|---|---|
| Scan shift | `check-scan LEVEL=part` or `top` | every chain traced from `scan_in` to `scan_out` in the order of the stitch's chain list, with one driver on each of its nets, shifts its length and polarity in Verilator with only its own clock running, every bit compared; every flop is a scan flop | `scan_enable_tied_low.tcl`: the second flop of chain 3 without scan enable; `scan_output_tied.tcl`: a tie on the partition's `scan_out[5]`; `scan_top_clock_moved.tcl`: the top's last flop of chain 1 on `reg_clk` |
| Utilization and SLVT share | `check-cells` | at most 28% SLVT cells at each level and over the whole design; standard-cell utilization of the core outside the macros is reported | `cells_slvt_over.rpt`: 30.9% SLVT |
| Insertion delay and spine balance | `check-clocks LEVEL=top CORNER=SS` or `FF` | every spine register within 30 ps of its partition's mean register arrival (Design Specification, section 9.3); the partition's port registers reported against the planned 250 ps | `clocks_top_spine_early.rpt`: spine registers of `u_part3` 190 ps early (review row R11) |
| Flat timing | `check-flat-timing CORNER=SS` or `FF` | no negative setup (SS) or hold (SS, FF) slack in any path class of the eight partitions' netlists with the top, compared with the top's view-based timing | `flat_timing_hold_miss/`: a hold miss from the top into a partition; placed databases without parasitics; `flat_session_no_multicycle.txt`: `u_part5` without the range multicycle paths; a sign-off folder without its `report.json` and no time to wait |
| Lookup latency | `check-latency` | 10 cycles from the input slice to the folded text | a limit of 9 |
| IR-drop split | `check-ir LEVEL=part` or `top` | 1.5% in the partition, 1.0% in the top, 2.5% for both, on VDD and VSS; at the top each partition's power on sinks every 5.4 um along its M6 pin straps, which must carry all eight partitions' power | `ir_part_over.rpt`: 1.9% on VDD; `ir_top_sinks_short.rpt`: sinks one partition short |
| Utilization | `check-utilization` | starting utilization 52 +/- 0.5% and a 1.3:1 core; the database's utilization reported | `utilization_start_low.rpt`: 49.2% starting utilization |
| End slots | `check-end-slots` | `BENCH PASS` from the partition bench with `END_SLOTS` at each value from 1 to 4 (Design Specification, section 3) on the vector file written for that value, whose count of extra-end cycles fails a partition built with another value | `end_resolve_slot_shift.patch`: the end list's two shifts swapped, refused at `END_SLOTS` 4 (the shipping value, 1, moves the list by one slot in both, so no output of it can differ) |
| Range multicycle path | `check-mcp` | no M4 or M5 load of a valid word in the cycle in which a range register changes or the next, in every bench run of both levels | `mcp_range_write_busy.patch`: range writes without the idle qualifier |

The clock and flat timing checks take the netlist and
`parasitics/CORNER.spef` of the level's sign-off run (`PART_SIGNOFF`,
`TOP_SIGNOFF`) where it exists. Otherwise they extract parasitics from the
database, which must then be routed. This extraction has no via resistance,
so sign-off's files are preferred. A sign-off folder without its
`report.json` belongs to a run that has not ended (`make signoff` runs the
top's sign-off beside the own checks, which take the timing checks last):
the check waits up to `SIGNOFF_WAIT` seconds (3 h) for it and then fails,
rather than read half-written files or extract on its own. `ESTIMATE=1` estimates parasitics from
placement, only to try the scripts on placed databases, and the verdict
says so.

Static IR drop is shared between the levels, because their drops add.
`make check-ir LEVEL=part` or `top` runs `analyze_power_grid` on the
level's database, fed over its own supply pins (M6 in the partition, M7 in
the top), at TT (0.70 V) with OpenSTA's vectorless power and 3 mW more on
each SRAM, so its figures are estimates. At the top each partition counts with the power of its own
analysis, spread over current sinks every 5.4 um along its M6 pin straps
(`scripts/ir/partition_sinks.tcl`, in a copy of the database), the pitch
of its M5 straps, since `analyze_power_grid` draws a macro's whole current
at the middle of each of its pin shapes. The bar is 1.5% in the partition, 1.0% in the top and 2.5% for
both together. `signoff` judges each level's own drop against the same
1.5% and 1.0%; the script adds the sum of both and a figure before a level
is final. `make check-utilization` holds the partition to its 52% starting
utilization and 1.3:1 core, and reports each level's utilization from the
given database. In flat timing the partition's range multicycle paths are
applied in each of the eight instances.

The top's scan shift builds about 470,000 cells in Verilator, which took
about 50 minutes on one thread (run S1). `TOP_DB` defaults to the top after its
stitch (`scan_stitch.odb`), because its `place.odb` still holds the
synthesized scan links. The flat and view sessions of one corner took 12 to 16 minutes.

`build/` may be a link to a cache folder. Stages rerun when the content of
their inputs changes.

## Open items

Open items stand in `signoff/pending`, each with its figure. The main
ones are the partition's sign-off misses (P16, as P15: setup -57.1 ps at
SS, hold -7.0 ps at FF, one slew pin, port-register skew, DRC corner
spacing and the router's corner spacing between ECO-routed and held
nets); the top's misses of T28 (setup at SS and TT, output setup, hold at
FF and TT, data slew, clock slew at two pins at TT, the router's short on
M4 and the LVS short that it makes, the drop at the middle of u_part3's
pin straps in sign-off's model, and the DRC rules inside the
partitions); the top's ECO, which has not run on T28 (on T27 its route
was stopped in its third scratch session); the cell counts against the plan; and revision B0, routed whole (B21),
which misses setup at SS by 111.2 ps in its share module, hold at FF by
5.6 ps, slew at 105 pins, one capacitance pin and port skew, with no ECO
on its routed database yet (`b0_eco` and the `lkf_part_b0` rows); and
B0's top, whose full sign-off (T28B) ran on B12R's partition.
The locked cell counts (56,000 and 32,000) are twice the
specification's plan, which `signoff/pending` notes. The documents are
in `doc/`: the design specification, the interface specification, the
integration notes and the design review table.
