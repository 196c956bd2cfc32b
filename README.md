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

The block is **not signed off**. Run 25 (RTL of commit 7a713a2, flow of
commit c7d1104, twelve threads, clean build folder) carries the mended size
check of the write pointer chain and the hold repair of both modes. At its
second repair on the global route it reads setup -46.9 ps with 98.8 ps of
TNS at SS in the functional mode, and hold +3.4 ps at FF and +24.0 ps at SS
in both the functional and the shift mode (flow reports), with 2,587,114 um
of wire and no overflow (`runs/22-run25.rst`). Its detailed route, B0's ECO
on it and the whole sign-off of both steppings have not run. The RTL was changed after the freeze for
the latency bound (review case 20, commit 294f854): the bank write register
and the store's read registers are gone, so every line reaches the line
queue two edges earlier. The freeze is restated at that commit with the
outline of Table 11 of the specification unchanged: die 205.740 x 308.610 um
(63,493 um2), core 203.580 x 305.370 um, now at 46.87% utilization (run
19's synthesis). Later RTL changes need a reason from a report, a review
case or a failing test.

Run 17 (RTL before the change) is the only routed run. The whole sign-off
run on it (`build/signoff/run17b`, signoff 1.6d, configuration of commit
4f83167) ended in 10,091 s with 21 checks passed and every miss in
`signoff/pending`. Runs 19 to 23 carry the current RTL. Runs 19 and 21
lost their build folders with their machines; run 20 repeats run 19 and
run 22 repeats run 21 with the same figures at every stage they share
(`runs/15-latency-grt-repair.rst` to `runs/18-run22-third-machine.rst`).
Run 22 (the K4 dword registers moved to their loads, two repair passes on
the global route's parasitics) ends its second repair at -142.8 ps on one
endpoint and 0.28 ns of TNS, hold +3.2 ps. Its detailed route runs in
steps of the router (commit d2fc803) and goes on from a save between
sessions, by hand outside make, since its build folder's stamps come from
an older flow: in the session of 2026-12-27 evening it went from its
first round's 54,665 violations to 5,426 after step 15 and saved before step 16, with 43% of them in five tiles of the first cluster (`runs/19-run22-route.rst`,
section 8). Run 23 placed at a density of 0.54 and failed at global route
with overflow (`runs/20-run23-density.rst`). Three placement trials
against the packer's pin clusters (P1 to P3) were not taken; the clusters
hold the K4 rotators, and trial R, copies of the K4 registers
(`doc/proposals/k4-copies.patch`, not merged), lowers the worst cluster
tile by 9%, and at global route takes 3.9% of the wire and half of the
worst slack off run 22's (-61.9 against -116.5 ps) for 6 ns more TNS; its
route is not run (`runs/21-placement-trials.rst`). No run of the current RTL
is routed yet. From commit f390af2 the repair on the routed database aims
at A0's 150 ps less 5% rather than at 110 ps, so that it stays a small
ECO. Figures name their run (`runs/index.rst`); runs 19 and 20 come from
the RTL of commit 294f854 and the flow of commit 7a36153, run 21 from that
RTL and the flow of commit 114b429 (route settings of 403bf8f), run 22
from that RTL and the flow of commit 864ff31, run 23 from that RTL and the
flow of commit 410dab6 (placement density of 3c13749, the route in one
call), run 22's stepped route from the flow of commit d2fc803, the trials
P1 to P3 and R from the flow of commit 4bfae89 or bae4e81 with their
changes, the bench's and the functional sign-off's from commit 294f854
(the `lag` run from commit 6cb4c84), and run 17's from the commits named
with them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within 5% of 937.5 ps at SS (WNS -47 ps) with scan, gates, OCV, uncertainty | WNS -2.7 ps, TNS -27.0 ps after detailed placement, ideal clocks (met) | run 19 |
| Cells | about 50,000 planned; sign-off ceiling 1.5 times the plan | 162,059 cells and 36,319 flops at synthesis (165,906 and 38,079 at the freeze, where `signoff` size passed) | run 19; run17b |
| Outline | 1.5:1 tall, 48% at the floorplan, fixed at RTL freeze | die 205.740 x 308.610 um, core 203.580 x 305.370 um; 48.00% at the freeze, 46.87% for the RTL of 294f854 in the same outline | run 17, run 19 |
| Detailed routing | no violations | run 17: 0 after 33 iterations, 2,137,843 um, 2,687,959 vias; no antenna violation; run 22 stopped at 16,908 violations after iteration 4 of its second round; run 22 from its first round's save in steps (commit d2fc803), in its second session without step 2: 22,054 after step 3, 15,795 after step 4, 13,134 after step 5, 11,106 after step 6, 9,984 after step 7, 7,557 after step 10, 5,426 after step 15, saved before step 16 (not routed) | run 17; run 22 |
| Setup, routed | 937.5 ps at SS | run 17: WNS -157.8 ps, TNS -41.2 ns, no ECO (not met); run 19 at global route after two repair passes: -22.8 ps, 89 ps TNS on seven endpoints (not routed); run 21 at global route before its repair: -116.5 ps, 7.8 ns TNS (run 19: -234.4 ps, 47.0 ns), after its second repair -142.8 ps on one endpoint, 0.28 ns TNS, three endpoints below -10 ps (not routed); run 22 the same at every stage | run17b; runs 19, 21, 22 |
| Hold, routed | 5 ps uncertainty at FF | run 25 at global route after its second repair, flow reports: +3.4 ps at FF, +24.0 ps at SS, in both the functional and the shift mode (not routed); older figures below are the functional mode alone unless sign-off's: run 17: WNS -56.2 ps, 1,385 endpoints at FF, -29.5 ps at SS on scan paths (not met); run 19 at global route +5.0 ps; run 21 at global route after its second repair +3.2 ps | run17b; runs 19, 21 |
| Slew, routed | 150 ps | 1,832 pins over at SS, worst 406.6 ps (not met); run 21 at global route after its second repair: 106 pins over, worst 393.4 ps, left to the ECO on the routed database | run17b; run 21 |
| Clock tree | insertion 350 ps, skew 80 ps, tree slew 80 ps; sign-off: clock pin slew 60 ps at TT | run 17 routed: 392.4 ps, 111.4 ps, 176.5 ps at SS, 494 clock pins over 60 ps at TT (not met); run 19 on the global route's parasitics: 320.7 ps, 50.3 ps, 63.0 ps at SS, worst register clock pin 56.4 ps at TT (own check passes at SS, TT and FF; routed figure to come); run 22 on its second repair: 316.1 ps, 45.2 ps, 63.8 ps at SS, worst register clock pin 57.1 ps at TT, none of 38,720 over 60 ps (own check passes at SS and TT; routed figure to come) | run17b; runs 19, 22 |
| Static IR drop | 3% (21 mV) on each rail | 17.86% on VDD, 17.29% on VSS at 283 mW on run 17's old grid (not met); run 19's grid 2.35% and 2.52% in an own estimate that reads run 17 exactly as the sign-off does (16.5 and 17.6 mV, on run 17's cells) | ir17; own estimate |
| DRC | no violation | run 17: 117 M6.W.2 and 20 V7.M7.EN.1 at the grid's via stacks (not met); run 19's grid alone counts no marker under the kit's M4-M9 rules, with 21 V7.AUX.1 slivers left uncounted | run17b; own deck subset |
| SLVT share | at most 28% of cells | 18.22% of 204,832 | run 17 |
| Hold buffers | under 10% of cell area | 2.89% (12,604 buffers) | run 17 |
| B0 ECO | B0's changes within 2% of instances | B0's ECO script on run 17: 9,437 added, 1,565 resized in place, 565 moved, 10,002 (4.88%) against 4,097 before its route (not met; run 17 misses A0's own limits); B0's repair tried on run 20's global route with estimated wires adds 2,409 cells against 4,140 (an early trial, no count) | run 17 (`b0.mk`); run 20 |
| Sustained rate | 0.98 lines a cycle (`bench_lines_per_cycle`) | 1.000 in the workload run | run17b |
| Latency | 12 cycles ingress to line queue | 9 cycles to the queue for a line that meets an empty queue (11 edges to W valid, `latency_cycles`); 12 for the last of four lines finished at one edge (14 edges, judged by `lines`, met); 13 for the last of five lines from two records retiring in one cycle (15 edges, `tests/latency_five.sh`, not met); 13 to 19 behind four to ten cycles that take two packer steps at full input rate (`tests/latency_lag.sh`, not met) | bench at 294f854; `lag` run at this commit |
| Copy wait | the pointer's record waits at most two cycles (specification 3.2) | 2 cycles in the bench run `errors` (judged); the cycle model's `cycle_pointer_copy` passes with `pa_ready` low at one edge, and its broken variants `cycle_port_order` and `cycle_drop_urgent` fail as they must | bench at 294f854; `make model` (this commit) |
| Coverage | 90% of lines and branches | 100% of lines and branches, one exclusion with its reason; in CI | fn19 |
| Mutants | 85% of 30, 70% of 20 in control | passes | fn19 |

The whole sign-off run on run 17 gave these results.

| Checks | Result |
|---|---|
| lock, size, design, structure, bench, coverage, equiv, crossings, grid, mutants, gatesim, rtl, macros, lvs, placement, power, parasitics, corners, exceptions, constrained, sdc | pass; equivalence compares with scan disabled, LVS traces metal to the cells' pins since the kit has no LVS deck |
| routing, goals | pass but for their stale pending rows, removed at this commit |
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

- Latency in the documented worst case: the last of four lines finished at
  one edge reaches the queue 12 cycles after E(s), judged by the bench run
  `lines` (review case 20), after two reviews of the change (cases 22 to
  27). The functional sign-off passes on the new RTL (fn19).
- Placed timing at SS within the entry bar, and the cells within the
  sign-off ceiling (run 19).
- Repair on the global route's parasitics, in sessions of their own
  (`grt_repair`, `grt_repair2`): run 19 from -234.4 ps and 47.0 ns of TNS
  to -22.8 ps and 89 ps, hold +5.0 ps.
- The K4 dword registers are moved to their loads after global placement
  (run 21): global route at -116.5 ps and 7.8 ns of TNS against -234.4 ps
  and 47.0 ns in run 20, with no overflow.
- The cycle model's broken variants for port order and dropped urgent flags
  fail again (`make model`), with `pa_ready` low at one edge.
- Clock tree on run 19's global route within the own limits at SS, TT and
  FF, with the trunk at twice the width and spacing.
- Global route without overflow (runs 16 to 19) and detailed routing
  without violations (run 17).
- Hand-off views for A0 and B0 from one target, with a check that fails on
  four planted faults (run 17). B0's ECO script, constraints, budget count
  (seen to fail on its bad input) and sign-off configuration.
- Scan: sixteen chains, each shifted through the routed netlist by the own
  simulation, which rejects a broken chain.
- Coverage of 100% of lines and branches and the mutant bars, both run in
  CI. The bench's latency checks, the scan shift simulation, the SLVT and
  hold-buffer checks, the four-state check, the view check and the B0
  count each fail once on a bad input.

### Open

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
  and 30 are measured on the present RTL by `make latency-lag` (bench run
  `lag`, a listed miss): 14 cycles for case 28, and for case 30 a lone line
  reaches the queue 13 cycles after E(s) behind four two-step cycles and 19
  behind ten, since each such cycle drops `pk_ready` for one cycle and the
  delay never drains at full input rate. Two holding lines a buffer, so
  that a buffer finishes two lines in one step, is the fix proposed for it.
- `cycle_pointer_copy` takes about 230 s of the model runner's 300 s
  time-out on a busy machine, and allows one low `pa_ready` edge (two were
  checked once by hand, 513 s); more low edges or an out-of-order window
  are not covered within the time-out.
- No database of the current RTL has been routed: run 19's was lost with
  its machine during detailed routing, run 21's route with the session
  that ran it and its build folder with the second machine, and run 22's
  detailed route is saved before its step 16 with 5,426 violations. Setup, hold,
  slew, the tree's routed figures, DRC, IR and the B0 count on the current
  RTL are not known.
- Run 22's tree before detailed routing, on its second repair and the
  router's parasitics, reads 316.1 ps insertion, 45.2 ps skew and 63.8 ps
  tree slew at SS, and 57.1 ps at the worst register clock pin at TT
  against the sign-off's 60 ps, with 2.9 ps to spare; the routed figures
  are not known (`runs/19-run22-route.rst`, section 1). The 74.1 ps read
  earlier was on the first repair's route.
- Runs 21 and 22's second repair on the global route left three endpoints more
  than 10 ps below zero (worst -142.8 ps) and 106 slew misses, on nets
  that the new route made longer than the repair's estimate, against the
  target of a few ps before detailed routing. They are left to the ECO on
  the routed database.
- Static IR drop: run 19's grid reads 2.35% and 2.52% in the own estimate
  that matches the sign-off on run 17; the sign-off has not read it routed,
  and its power check stops on a database without routed nets.
  The sign-off's power adds 2.5 mW a register file on top of its Liberty
  power (185 of 283 mW are the macros); whether the specification's figure
  means that is not settled.
- B0: the ECO script has run on run 17 up to its detailed route only, where
  it was stopped; it counts 10,002 changes (4.88%) against 4,097 there,
  because run 17 misses A0's own limits; its slew buffers for 110 ps
  alone (5,019) are over 2% there. The shift-mode hold repair (stage
  `b0_shift`, for -67.5 ps at FF on run 17) is written but has not run past
  loading the design.
- One `make signoff` was about ten hours on the old machine (stages to the
  second repair 2 h 54 min in run 19, the route 3 h 36 min and the whole
  sign-off 2 h 48 min in run 17), over the six hours aimed at. The
  replacement machine takes about two and a half times as long for the
  OpenROAD stages (run 20), so one `make signoff` spans several working
  sessions and relies on the build folder being kept between them. Run
  21's first iteration of detailed routing took 98.8 min on fourteen
  threads with 160,845 violations (run 17: 42.2 min on eight, 108,293),
  which puts its whole route at about 8.4 h. The route now saves after
  iteration 1 (4 h 15 min in run 21) and a later session goes on from the
  save; run 21's route ran past iteration 1 without a save, because the
  router's end iteration counts inclusively, and was lost at the session's
  end. M2 holds about
  half of the violations. Holding back more of M2 and M3 at the global
  route (0.50 and 0.35, or 0.65 and 0.50, against 0.25 and 0.25) did not
  converge: both variants still had overflow after 39 and 54 minutes of
  routing, where run 22's own route took 14, since that demand serves the
  cells' pins
  (`runs/18-run22-third-machine.rst`). On the third machine (run 22) the
  stages to the second repair took 4 h 26 min from a clean build folder.
- A call of the router on a routed database passes over it for three
  iterations without changing a wire (run 22's second round: 54,665
  violations and 2,189,226 um after each of iterations 0 to 2, 2.7 h), and
  only iteration 3 and later fall (23,351, then 16,908); the platform's gcd
  design shows the same (`runs/19-run22-route.rst`, sections 2 and 5). From
  commit d2fc803 the flow routes in steps of the router's stepping
  interface (`xfb_route_steps`, `flow/route_access.tcl`): steps 0 to 3
  repeat the router's own first iterations (63, 9, 8 and 0 violations on
  gcd, as its own call), a routed database takes one pass that keeps its
  wires and finds the violations instead of three, and with
  `XFB_ROUTE_STOP` set the route stops before a step that would end after
  that time and saves, so that a later session goes on from the save
  (section 6). The ECO's, the antenna repair's and B0's routes take the
  same single pass. The steps after step 3 follow the router's pattern as
  far as the project knows it and were not compared with its own
  iterations; a route that went on from a save is not identical to one
  that did not.
- Run 22's router left its violations in two clusters of the packer's
  select and merge logic, in 10 um tiles with 1,400 to 1,900 signal pins
  (up to 1,361 violations a tile). Placing at a density of 0.54 spread the
  tiles (at most 1,730 pins) but lengthened every net: run 23's global
  route took 8.4% more wire and overflowed on M6 over the line queue
  (`runs/20-run23-density.rst`). Partial blockages over the clusters moved
  them rather than thinned them, and padding in global placement lowered
  the pins a tile by a few percent for 25 to 61 ps of setup (trials P1 to
  P3). The clusters are the K4 rotators: 69% of their pins are the
  rotators' OA222 and OA22 cells and 21% buffers, and each vertex's four
  rotators gather around one shared register. Trial R, with a copy of the
  K4 registers for each rotator and select group, takes 3.9% of the wire
  and 9% of the worst cluster tile's pins off run 22's global route, but
  as many tiles stay over 1,400 pins; whether it routes faster is not known
  (`runs/21-placement-trials.rst`).
- The detailed router's workers hold up to 48 GB at twelve threads on
  this machine's 47 GB, and still 40 GB within the steps at violations up
  to step 4, so nothing larger than a placement stage on two threads can
  run beside a route, and a session's route pays the pin access (7 to 17
  min) and one pass (50 to 75 min) before its first step when it goes on
  from a save (`runs/19-run22-route.rst`, sections 7 and 8). A route saves
  only if it reaches its stop time: the route of the session of
  2026-12-27 afternoon ended with that session, before its stop time, and
  lost its steps 2 to 6.
- Timing-driven global placement stays off: its first timing iteration took
  over an hour on run 18's netlist (run 18a).
- A weakness found on a test design: the slew repair stacks buffers without
  end behind a driver that cannot meet the target into one BUFx2; this
  netlist has no adder cells, but nothing in the flow guards against it.

## Use

Tools: the `signoff` command (the project's sign-off, required), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for
`make model` only), jemalloc (for detailed routing, optional) and the ASAP7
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
| `tests/` | bench and check runners, bad inputs in `tests/cases/` |
