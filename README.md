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

The block is **not signed off**. Its RTL is **frozen** at commit f91eb4d,
with the outline in Table 11 of the specification: die 205.740 x 308.610 um
(63,493 um2), core 203.580 x 305.370 um, at 48.00% (run 17). Later RTL
changes need a reason from a report, a review case or a failing test.

Run 17 is routed (flow of commit 40fd46f, no router violations after 33
iterations), and its fill, GDS and views were made without a repair on the
routed database. The whole sign-off run on it (`build/signoff/run17b`,
signoff 1.6d, configuration of commit 4f83167) ended in 10,091 s with 21
checks passed and every miss listed in `signoff/pending`. The ECO on run 17
was stopped in its detailed route, which had 332,482 violations after its
first iteration and would have taken as long as a new route. Run 18 carries
a new supply grid and a new clock tree (commits 7885da3 to 96885e6) and is
taken to global route only (`runs/14-tree-grid.rst`). Figures name their
run (`runs/index.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within 5% of 937.5 ps at SS (WNS -47 ps) with scan, gates, OCV, uncertainty | WNS -2.3 ps, TNS -17.4 ps after detailed placement, ideal clocks (met); run 18 -4.9 ps | run 17, run 18 |
| Cells | about 50,000 planned; sign-off ceiling 1.5 times the plan | 165,906 cells and 38,079 flops at synthesis; `signoff` size passes | run 17 |
| Outline | 1.5:1 tall, 48% at the floorplan | die 205.740 x 308.610 um, core 203.580 x 305.370 um, 48.00%, fixed at the freeze | run 17 |
| Detailed routing | no violations | 0 after 33 iterations, 2,137,843 um, 2,687,959 vias; no antenna violation | run 17 |
| Setup, routed | 937.5 ps at SS | WNS -157.8 ps, TNS -41.2 ns, no ECO (not met); run 18 at global route -117.3 ps | run17b; run 18 |
| Hold, routed | 5 ps uncertainty at FF | WNS -56.2 ps, 1,385 endpoints at FF, -29.5 ps at SS on scan paths (not met) | run17b |
| Slew, routed | 150 ps | 1,832 pins over at SS, worst 406.6 ps (not met) | run17b |
| Clock tree | insertion 350 ps, skew 80 ps, tree slew 80 ps; sign-off: clock pin slew 60 ps at TT | routed: 392.4 ps, 111.4 ps, 176.5 ps at SS, 494 clock pins over 60 ps at TT (not met); run 18 with estimated wires: 335.1 ps, 42.3 ps, 64.3 ps | run 17, run17b; run 18 |
| Static IR drop | 3% (21 mV) on each rail | 17.86% on VDD, 17.29% on VSS at 283 mW with 35 feed points a rail (19.26% and 21.4% with 28) (not met); run 18's grid 2.30% and 2.88% in an own estimate that read about 20% low on the old grid | ir17, run17b; own estimate |
| DRC | no violation | 117 M6.W.2 and 20 V7.M7.EN.1 at the grid's via stacks (not met); run 18's grid alone is clean under the kit's M4-M9 rules | run17b |
| SLVT share | at most 28% of cells | 18.22% of 204,832 | run 17 |
| Hold buffers | under 10% of cell area | 2.89% (12,604 buffers) | run 17 |
| B0 trial | B0's changes within 2% of instances | 1,886 hold endpoints at 10 ps and 20,269 pins over 110 ps without an ECO: 22,155 cells against 4,097 (not met) | run 17 |
| Sustained rate | 0.98 lines a cycle (`bench_lines_per_cycle`) | 1.000 in the workload run | run17b |
| Latency | 12 cycles ingress to line queue | 11 cycles in every judged line (13 edges from E(s) to W valid); 14 to the queue when one record finishes four lines, measured as 16 edges to W valid by the bench run `lines` (not met) | bench at 09be76d |
| Copy wait | the pointer's record waits at most two cycles (specification 3.2) | 2 cycles in the bench run `errors` (judged); the cycle model's `cycle_pointer_copy` passes | bench at 09be76d; `make model` at 61e4464 |
| Coverage | 90% of lines and branches | 100% of lines and branches, one exclusion with its reason; in CI | run17b |
| Mutants | 85% of 30, 70% of 20 in control | passes | run17b |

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

- RTL freeze with the outline (above), after the changes that the runs and
  models called for: the K1 and K2 gate enables come from flops (review
  case 21) and a copy never keeps the pointer's record out of its bank
  (review case 19).
- Placed timing at SS within the entry bar, and the cells within the
  sign-off ceiling (runs 17 and 18).
- Global route without overflow (runs 16, 17 and 18) and detailed routing
  without violations (run 17), with GDS and hand-off views whose check
  passes.
- A whole sign-off run in both modes on the routed run 17, with every miss
  in `signoff/pending`.
- Scan: sixteen chains, each shifted through the routed netlist by the own
  simulation, which rejects a broken chain.
- Coverage of 100% of lines and branches and the mutant bars, both run in
  CI. The bench's latency and copy-wait checks, the scan shift simulation,
  the SLVT and hold-buffer checks, the four-state check and the view check
  each fail once on a bad input.

### Open

- Timing closure. Run 17 misses setup, hold and slew when routed, and its
  repair on the routed database could not be routed in reasonable time: the
  ECO's detailed route had three times the first-iteration violations of a
  whole route. Run 18 is at -117.3 ps setup and has about 900 pins over the
  slew limit at global route, where the flow does not repair. The repair has
  to move ahead of detailed routing, with wire estimates that match the
  router, before run 18 or a successor is routed (3.6 hours).
- Clock tree: run 17's tree misses every limit when routed. Run 18's tree
  meets them with estimated wires (insertion 335.1 ps at SS, 15 ps under
  the limit); the routed figure is not known yet.
- Static IR drop: run 18's grid is sized from an own estimate, which read
  about 20% below the sign-off on the old grid, so VSS may still be over
  3%. The supply feed for sign-off (`signoff/xfb_power.toml`) was written
  again from run 17 by the fixed generator (35 points a rail).
- DRC at the grid's via stacks: fixed in run 18's grid, to be confirmed on
  a routed layout; V7.M7.EN.1 did not appear on the grid alone.
- Hold at the ports' input registers (south-west ports), which the new
  tree's shorter last-level nets are meant to fix; not yet routed.
- Latency (review case 20): the stages added for timing (W2, P2, K4) put the
  worst case at 14 cycles from ingress to the line queue, two over the
  requirement, when one record finishes a line in four buffers.
- The B0 trial is over its change budget on run 17 without an ECO, and is
  to be taken again on a repaired route.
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
| `make route` | clock tree, repair, global and detailed routing, the ECO repair on the routed database, fill, GDS and the hand-off views (abstract, netlist, pin order, a timing model a corner) |
| `make signoff` | every result from a clean checkout to GDS, the own checks, the B0 trial and the whole sign-off run |
| `make model` | Murphi protocol models and the ingress sizing model (outside CI, about 11 minutes) |
| `bash tests/bench.sh` | the twelve bench runs in Verilator, outside sign-off |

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
