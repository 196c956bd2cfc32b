# Forsythia-XFB

Forsythia-XFB is the transform-feedback vertex reorderer of a tile-based mobile
GPU. Four ingress ports from the shader cores deliver vertex records out of
order; the block puts them back in sequence order in a two-bank reorder store
of fourteen 128x64 register files, unrolls strips and fans into list order,
packs the captured dwords into four per-buffer 64-byte lines and writes them to
the L2 through a 512-bit AXI4 write master, with eight 64x64 register files as
the line queue. Configuration arrives over a 100 MHz register ring. The block
is hardened flat in ASAP7 at 937.5 ps (1.0667 GHz) at SS, 0.63 V, 100 C.

![Run 17 routed](runs/xfb_route.png)

The picture is run 17 after detailed routing and fill, the frozen RTL
(`runs/index.rst`): the fourteen store macros stand as one facing pair at
the west and the line queue pair at the east, and the packer fills the
centre. Flops are blue, logic green, buffers orange and clock gates red;
fill is left out.

## Status

The block is **not signed off**, and the RTL of commit 7a713a2 with the
flow of commit c7d1104 has no finished layout. The current layout is run
26 (`runs/23-run26.rst`): that RTL and flow laid out from a clean build
folder on a new machine, twelve threads a stage, equal to run 25 in every
figure up to its second repair on the global route. There it reads setup
-46.9 ps with 98.8 ps of TNS at SS in the functional mode, and hold +3.4 ps
at FF and +24.0 ps at SS in both the functional and the shift mode (the
flow's own reports), with 2,587,114 um of wire and no overflow. Its
detailed route ran two steps over every net (139,578 and 47,866
violations; run 25 read 157,551 and 58,378, before the clock trunk was
drawn at the layers' own width) and saved before step 2 at its stop time
(save of 2027-01-01 11:26). The ECO on the routed database, fill, GDS, the
views, B0's ECO and count, and the whole sign-off of both steppings have
not run on it.

The build folder lives outside the repository, and it was lost with the
machine before the sessions of 2026-12-28, 2026-12-30 and 2027-01-01,
while the stages up to the second repair on the global route take about
three hours and the detailed route longer than a session. `snapshots/`
therefore holds run 26's second repair on the global route and that save
of its route, each with a manifest of checksums and of the content stamps
of the stages that made it; `make restore-grt` or `make restore-route`
puts them into the build folder only where the checkout's stamps are the
same, and `make -o build/xfb/grt_repair2.odb route` goes on from there
(section Use).

The last finished layout is run 17: the RTL of commit f91eb4d with the
flow of commit c929f12 to the global route and 40fd46f after it, routed
without violations, filled, streamed and run through a whole sign-off
(`build/signoff/run17b`, signoff 1.6d, configuration of commit 4f83167: 21
checks passed in 10,091 s, every miss in `signoff/pending`). It carries
neither mend: its packer judges the size check against the unwrapped write
pointer (section 4.3 of the interface, mended in commit 7a713a2), and its
flow repaired hold in the functional mode alone (mended in commit c7d1104),
so that its sign-off misses hold by -29.5 ps at SS on scan paths. Runs 19
to 25 and the placement trials were not routed to the end; their figures
stand in their run records (`runs/index.rst`) and are not repeated here.

The freeze is restated at commit 294f854 with the outline of Table 11 of
the specification unchanged: die 205.740 x 308.610 um (63,493 um2), core
203.580 x 305.370 um, 46.93% at run 26's floorplan. Later RTL changes need
a reason from a report, a review case or a failing test; the mend of
commit 7a713a2 has the failing bench case of the `errors` run.

Figures name their run. Run 26's come from the RTL of commit 7a713a2 and
the flow of commit c7d1104 (the detailed route's stage of commit d0e32cc);
the bench's and the functional sign-off's from commit 7a713a2
(build/signoff/ci-function, `make ci-signoff`), the `lag` run from commit
6cb4c84, and run 17's from the commits named with them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within 5% of 937.5 ps at SS (WNS -47 ps) with scan, gates, OCV, uncertainty | WNS -4.6 ps, TNS -16.0 ps after detailed placement, ideal clocks (met) | run 26 |
| Cells | about 50,000 planned; sign-off ceiling 1.5 times the plan | 162,286 cells and 36,319 flops at synthesis (165,906 and 38,079 at the freeze, where `signoff` size passed) | run 26; run17b |
| Outline | 1.5:1 tall, 48% at the floorplan, fixed at RTL freeze | die 205.740 x 308.610 um, core 203.580 x 305.370 um; 48.00% at the freeze, 46.93% now in the same outline | run 17, run 26 |
| Detailed routing | no violations | run 17: 0 after 33 iterations, 2,137,843 um, 2,687,959 vias, no antenna violation; run 26: 47,866 violations after step 1 of the route in steps, saved and committed as a snapshot (not routed) | run 17; run 26 |
| Setup, routed | 937.5 ps at SS | run 17: WNS -157.8 ps, TNS -41.2 ns, no ECO (not met); run 26 before routing, after its second repair on the global route: -46.9 ps, 98.8 ps of TNS, four endpoints below zero, left to the ECO on the routed database (not routed) | run17b; run 26 |
| Hold, routed | 5 ps uncertainty at FF | run 17: -56.2 ps at FF on 1,385 endpoints, -29.5 ps at SS on scan paths, sign-off (not met); run 26 before routing: +3.4 ps at FF and +24.0 ps at SS in both the functional and the shift mode, flow reports (not routed) | run17b; run 26 |
| Slew, routed | 150 ps | run 17: 1,832 pins over at SS, worst 406.6 ps (not met); run 26 before routing: 57 pins over, worst 371.7 ps, left to the ECO on the routed database (not routed) | run17b; run 26 |
| Clock tree | insertion 350 ps, skew 80 ps, tree slew 80 ps; sign-off: clock pin slew 60 ps at TT | run 17 routed: 392.4 ps, 111.4 ps, 176.5 ps at SS, 494 clock pins over 60 ps at TT (not met); runs 25 and 26 on the global route's parasitics, own check: 319.0 ps, 45.4 ps, 56.7 ps at SS, no tree pin over 49.8 ps at TT, all six cases pass (not routed) | run17b; runs 25 and 26 |
| Static IR drop | 3% (21 mV) on each rail | 17.86% on VDD, 17.29% on VSS at 283 mW on run 17's old grid (not met); the present grid 2.35% and 2.52% in an own estimate on run 19 that reads run 17 exactly as the sign-off does (16.5 and 17.6 mV, on run 17's cells) | ir17; own estimate |
| DRC | no violation | run 17: 117 M6.W.2 and 20 V7.M7.EN.1 at the old grid's via stacks (not met); the present grid alone counts no marker under the kit's M4-M9 rules, with 21 V7.AUX.1 slivers left uncounted | run17b; own deck subset |
| SLVT share | at most 28% of cells | 18.22% of 204,832 | run 17 |
| Hold buffers | under 10% of cell area | 2.89% (12,604 buffers); run 26 before routing: 13,724 hold buffers (12,840 after the tree, 644 and 240 in the two repairs on the global route), area share not read | run 17; run 26 |
| B0 ECO | B0's changes within 2% of instances | B0's ECO script on run 17: 9,437 added, 1,565 resized in place, 565 moved, 10,002 (4.88%) against 4,097 before its route (not met; run 17 misses A0's own limits); not run on run 26 | run 17 (`b0.mk`) |
| Sustained rate | 0.98 lines a cycle (`bench_lines_per_cycle`) | 1.000 in the workload run | ci-function at 7a713a2; run17b |
| Latency | 12 cycles ingress to line queue | 9 cycles to the queue for a line that meets an empty queue (11 edges to W valid, `latency_cycles`); 12 for the last of four lines finished at one edge (14 edges, judged by `lines`, met); 13 for the last of five lines from two records retiring in one cycle (15 edges, `tests/latency_five.sh`, not met); 13 to 19 behind four to ten cycles that take two packer steps at full input rate (`tests/latency_lag.sh`, not met) | ci-function at 7a713a2; five-line case at 294f854; `lag` run at 6cb4c84 |
| Copy wait | the pointer's record waits at most two cycles (specification 3.2) | 2 cycles in the bench run `errors` (judged); the cycle model's `cycle_pointer_copy` passes with `pa_ready` low at one edge, and its broken variants `cycle_port_order` and `cycle_drop_urgent` fail as they must | ci-function at 7a713a2; `make model` |
| Coverage | 90% of lines and branches | 100% of lines and branches, one exclusion with its reason; in CI | ci-function at 7a713a2 |
| Mutants | 85% of 30, 70% of 20 in control | passes | ci-function at 7a713a2 |

The whole sign-off run on run 17 gave these results.

| Checks | Result |
|---|---|
| lock, size, design, structure, bench, coverage, equiv, crossings, grid, mutants, gatesim, rtl, macros, lvs, placement, power, parasitics, corners, exceptions, constrained, sdc | pass; equivalence compares with scan disabled, LVS traces metal to the cells' pins since the kit has no LVS deck |
| routing, goals | pass but for their stale pending rows, removed in commit bd44dc8 |
| slack | open: setup -157.8 ps at SS; hold -56.2 ps at FF, -29.5 ps at SS on scan paths |
| electrical | open: 1,832 pins over 150 ps at SS |
| clocks | open: clock pin slew at TT 105.2 ps against 60 ps, 494 pins |
| ir | open: 19.26% on VDD, 21.4% on VSS with 28 feed points a rail; 17.86% and 17.29% with 35 (`signoff run --only ir`, build/signoff/ir17) |
| drc | open: 137 markers at the grid's via stacks, on 131 of 651 windows |
| record | open in run17b (no row yet); `runs/signoff.csv` was then written by `signoff run --record` on the checks that give the main figures (build/signoff/rec17), and its row is committed |
| frozen, rebuilt, antenna, levels, faults | not applicable: nothing frozen or rebuilt is listed, the kit has no antenna rules, the block is flat, no fault is listed |

RETIRE_WIDTH is 2, which the throughput needs; INGRESS_DEPTH is 5 from the
sizing model. The planned size was corrected from the first synthesis: the
packing crossbar, the bank choice and the 448-bit record buffers take most
of the cells (specification, section Size). The block is flat, so flat
timing across a hierarchy does not apply.

### Closed

- The size check of each list vertex is judged against the wrapped write
  pointer of the vertex before it (commit 7a713a2). The bench's `errors`
  run ends with the two-record wrap case of the interface's section 4.3,
  retired apart and together, which fails on the packer before the mend
  and passes with it (all twelve runs, ci-function).
- Every A0 hold repair (after the tree, both repairs on the global route,
  the ECO on the routed database) repairs hold with scan enable and scan
  mode released and the reset pins' hold paths timed, and the flow's
  timing reports give setup and hold of the functional and the shift mode
  (commit c7d1104; runs 25 and 26 to their second repair on the global
  route).
- Latency in the documented worst case: the last of four lines finished at
  one edge reaches the queue 12 cycles after E(s), judged by the bench run
  `lines` (review case 20), after two reviews of the change (cases 22 to
  27). The functional sign-off (lock, design, bench, mutants, coverage)
  passes on the RTL of commit 7a713a2 (ci-function).
- Placed timing at SS within the entry bar, and the cells within the
  sign-off ceiling (run 26).
- Repair on the global route's parasitics, in stages of their own
  (`grt_repair`, `grt_repair2`): run 26 from -185.3 ps and 6.00 ns of TNS
  at global route to -46.9 ps and 98.8 ps, hold +3.4 ps at FF in both
  modes, without overflow.
- The K4 dword registers are moved to their loads after global placement
  (from run 21).
- The cycle model's broken variants for port order and dropped urgent flags
  fail again (`make model`), with `pa_ready` low at one edge.
- Detailed routing without violations (run 17), and global route without
  overflow (runs 16 to 22, 25 and 26).
- Hand-off views for A0 and B0 from one target, with a check that fails on
  four planted faults (run 17). B0's ECO script, constraints, budget count
  (seen to fail on its bad input) and sign-off configuration.
- Scan: sixteen chains, each shifted through the routed netlist by the own
  simulation, which rejects a broken chain (run 17).
- Coverage of 100% of lines and branches and the mutant bars, both run in
  CI. The bench's latency checks, the scan shift simulation, the SLVT and
  hold-buffer checks, the four-state check, the view check and the B0
  count each fail once on a bad input.

### Open

- Run 26 is not routed and not signed off. Its detailed route saved with
  47,866 violations after step 1 and goes on from that save (`make
  restore-route`, then `make -o build/xfb/grt_repair2.odb detail_route`).
  After the route come the ECO on the routed database (`eco_design`,
  `eco`), fill and GDS (`final`, `gds`), the views, B0's ECO and count
  (`make b0`, `make b0-count`) and the whole sign-off of both steppings.
  Setup, hold, slew, the tree's routed figures, DRC, IR and the B0 count
  of the current RTL are not known until then.
- On a database that already has wires, the router stops with DRT-1231
  ("does not have access point") at pins of scan flops whose shapes lie
  on M2 (SE, SI and D pins of SDFHx1; six stops at five pins in run 25,
  in its passes over a save and in step 12). The cause is not known; the
  route from the global route met none in twelve steps. The stage removes
  the named net's wires and saves, and `make detail_route` starts it again
  from the save in a new process (up to five times), which costs about an
  hour a stop; the work of the steps before a stop is kept. Setting the
  router up again in the same process after it wrote its wires ended in
  DRT-0206 (run 25). On a save it also removes the wires of nets with
  patches under the layer's width (`flow/short_shapes.py`, 133 nets), as
  the one stopping net whose wires were read held such a patch at the
  pin; that did not prevent the next stop, at a net without one.
- Run 26's second repair on the global route leaves four endpoints below
  zero (worst -46.9 ps, on `u_packer.k4_asm_pick`) and 57 pins over 150
  ps of slew (worst 371.7 ps), left to the ECO on the routed database.
- Hold in the shift mode is judged by the flow with scan enable released,
  since OpenSTA passes no clock through a clock gate whose test enable is
  held at 1; the sign-off's own shift mode has not been run on run 26.
  Run 17's sign-off missed hold by -29.5 ps at SS on scan paths, before
  the flow repaired that mode.
- The clock tree's routed figures are not known for the current RTL. Run
  17 missed skew, tree slew and the sign-off's 60 ps clock pin slew at TT;
  the trunk at twice the width and spacing kept run 19's and run 22's
  trees within the own limits on the global route's parasitics (worst
  register clock pin 56.4 and 57.1 ps at TT), and run 25's and run 26's
  too (insertion 319.0 ps, skew 45.4 ps at SS, no tree pin over 49.8 ps
  at TT; own check `make clock-check-grt`, `runs/23-run26.rst`, section
  1). Since commit 5e859e0 the detailed route draws the trunk
  nets at each layer's own width with the double spacing kept (half of run
  25's violations after step 11 were Rect Only on trunk nets), so the
  routed trunk has twice the resistance on M4 and M5 that the double width
  would have given; the own check has not read it routed.
- Static IR drop: the present grid reads 2.35% and 2.52% in the own
  estimate that matches the sign-off on run 17; the sign-off has not read
  it routed, and its power check stops on a database without routed nets.
  The sign-off's power adds 2.5 mW a register file on top of its Liberty
  power (185 of 283 mW are the macros); whether the specification's figure
  means that is not settled.
- B0: the ECO script has run on run 17 up to its detailed route only, where
  it was stopped; it counted 10,002 changes (4.88%) against 4,097 there,
  because run 17 misses A0's own limits. The shift-mode hold repair (stage
  `b0_shift`) has not run past loading the design.
- Time: the stages from synthesis to the second repair on the global route
  took 2 h 46 min on twelve threads on the machine of 2027-01-01 (run 26;
  run 25 took 3 h 38 min on another). The detailed route takes longer
  than a working session (run 25's first session reached step 11 in
  7.4 h), so it runs in steps of the router (`xfb_route_steps`,
  `flow/route_access.tcl`) and, with `XFB_ROUTE_STOP` set, saves before a
  step that would end after that time; a later `make route` goes on from
  the save, after the router's pin access and one pass that finds the
  saved violations. A route saves only if its session lasts to its stop
  time or to a DRT-1231 stop (above). One `make signoff` therefore spans
  several sessions, and its results carry over between machines only
  through `snapshots/` (section Status: 41 MB for the second repair, 71
  MB for run 26's save after step 1), which add to the repository's
  history with each save committed.
- The router's workers hold 40 to 48 GB on machines of 47 GB at ten,
  twelve and fourteen threads alike (45 GB at 20% of a pass at ten and at
  twelve, run 25), so only small jobs can run beside a route (run 22,
  `runs/19-run22-route.rst`, sections 7 and 8). Run 25's route peaked at
  47.8 GB with up to 24 GB in swap during its steps over every net, and
  its step 1 took 83 min against step 0's 59 while pages came back from
  swap; steps 3 to 5, at violations, read at most 33 GB at the router's
  progress lines. The steps after step 3 of
  the schedule follow the router's pattern as far as the project knows it
  and were not compared with its own iterations.
- The router meets its violations in the packer's K4 rotators, whose
  OA222 and OA22 cells and buffers fill 10 um tiles with 1,400 to 1,900
  signal pins (run 22). Partial blockages moved the clusters, padding
  cost 25 to 61 ps of setup for a few percent fewer pins (trials P1 to
  P3), and copies of the K4 registers (`doc/proposals/k4-copies.patch`,
  trial R, not merged) took 9% off the worst tile with as many tiles over
  1,400 pins (`runs/21-placement-trials.rst`).
- Latency: two records retiring in one cycle can finish five lines, and the
  last reaches the queue 13 cycles after E(s) (15 edges to W valid,
  `tests/latency_five.sh`, review case 23), one over the requirement. The
  bound also has no slack left when the bank choice delays the record
  (review case 25). A queue that takes two lines a cycle is ruled out,
  since each line queue macro writes one 64-bit word a cycle. A proposed
  change takes one edge from every list line by a direct path from the
  store macros to primitive assembly and meets the five-line case at 12
  cycles in the bench (`doc/proposals/latency-direct-path.patch`, 6 flops,
  not reviewed, placed or merged).
- Latency when the packer lags (review case 28): a cycle that finishes two
  lines in one buffer holds the next cycle's vertices for an edge, and if
  that cycle finishes five lines the last reaches the queue 14 cycles after
  E(s) today (13 with the proposal). The queue's rate of one line a cycle
  sets this, so the bound needs a line-rate condition; whether the
  interface's present condition already excludes the case is not settled.
  A review of the proposal, worked by hand from the documents, found that
  one slip at full input rate loses its direct path for good (case 29),
  that packer lag accumulates at 0.2 lines a cycle in the present RTL too
  (case 30), and that one cycle can finish six lines (case 31). Cases 28
  and 30 are measured by `make latency-lag` (bench run `lag`, a listed
  miss, at commit 6cb4c84): 14 cycles for case 28, and for case 30 a lone
  line reaches the queue 13 cycles after E(s) behind four two-step cycles
  and 19 behind ten, since each such cycle drops `pk_ready` for one cycle
  and the delay never drains at full input rate. Two holding lines a
  buffer, so that a buffer finishes two lines in one step, is the fix
  proposed for it.
- `cycle_pointer_copy` takes about 230 s of the model runner's 300 s
  time-out on a busy machine, and allows one low `pa_ready` edge (two were
  checked once by hand, 513 s); more low edges or an out-of-order window
  are not covered within the time-out.
- Timing-driven global placement stays off: its first timing iteration took
  over an hour on run 18's netlist (run 18a).
- A weakness found on a test design: the slew repair stacks buffers without
  end behind a driver that cannot meet the target into one BUFx2; this
  netlist has no adder cells, but nothing in the flow guards against it.

## Use

Tools: the `signoff` command (the project's sign-off, required), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for
`make model` only), jemalloc (for detailed routing, optional), zstd (for the snapshots only) and the ASAP7
platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench, mutants and coverage; flow through global placement with its checks; early sign-off on that database; four-state check; latency check |
| `make place` | synthesis through detailed placement in `build/xfb` |
| `make route` | clock tree, repair, global route, two repair passes on the global route's parasitics, detailed routing, the ECO repair on the routed database, fill, GDS and the hand-off views |
| `make route XFB_ROUTE_STOP="YYYY-MM-DD HH:MM"` | the same, with detailed routing stopped and saved before a step that would end after that time; the stage then fails, and the next `make route` goes on from the save |
| `make signoff` | every result from a clean checkout: A0 to GDS with its views and own checks, then B0's ECO on a copy of A0's database with its budget count and views, and both whole sign-off runs |
| `make model` | Murphi protocol models and the ingress sizing model (outside CI, about 9 minutes) |
| `bash tests/bench.sh` | the twelve bench runs in Verilator, outside sign-off |
| `bash tests/latency_five.sh` | the five-line latency case against the bound (a listed miss, fails) |
| `bash tests/latency_lag.sh` | lines behind two-step packer cycles at full input rate, and five lines after one, against the bound (a listed miss, fails) |
| `make views`, `make views-b0` | the hand-off views of A0 (`build/xfb`) or B0 (`build/xfb_b0`) and their check |
| `make b0`, `make b0-count` | B0's ECO on a copy of A0's routed database, and its change count against 2% |
| `make restore-grt`, `make restore-route` | the second repair's database and the synthesis netlist, or those and the detailed route's save, from `snapshots/` into `build/xfb`, refused where a stage's inputs differ; then `make -o build/xfb/grt_repair2.odb route` |
| `make snapshot-grt`, `make snapshot-route` | the same files from `build/xfb` into `snapshots/`, with their manifest |

A stage of the flow runs again when the content of its script, the settings
or the constraints changes, not their dates. Detailed routing runs with
jemalloc (Debian package libjemalloc2) where it is installed, and then
peaked at 47.8 GB on eight threads (run 17); with the C library's allocator
it held 63 GB or more, so a machine with less memory needs swap.
`make only STAGE=name` runs one stage on the database already there, and
`XFB_ECO=0` takes the route to fill and GDS without the ECO.
`runs/signoff.csv` holds the main figures that sign-off's record check
compares against; it is written by `signoff run signoff/xfb.toml --record`
and is to be written again after a change that moves them.

`.ci/run` installs what it uses and calls `make ci`.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `xfb` |
| `tb/` | top-level bench, reference model, macro models, four-state and scan shift benches |
| `model/` | Murphi models and the ingress sizing model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `flow.mk`, `own_checks.mk` | Yosys and OpenROAD scripts, one a stage, and the own checks |
| `signoff/` | sign-off configuration, the locked limits and the generated supply feed |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures |
| `snapshots/` | generated by `flow/snapshot.sh`: compressed databases of run 26 with manifests, for going on between machines; a clean build does not read them |
| `tests/` | bench and check runners, bad inputs in `tests/cases/` |
