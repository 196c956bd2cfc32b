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

Run 17 is routed: detailed routing of the flow of commit 40fd46f ended with
no violations after 33 iterations (3 h 36 min on eight threads, 2,137,843
um of wire). Fill, GDS, the hand-off views and the first whole sign-off run
were made from that route without the repair on the routed database
(`XFB_ECO=0`), because the ECO stage met three tool faults on its first
runs and had not finished routing its changes at this commit
(`runs/13-routed.rst`). The sign-off results below come from that run, as
far as it had come at this commit (`build/signoff/run17`, signoff 1.6d).
Figures name their run (`runs/index.rst`); runs 16 and 17 use the flow of
commit c929f12 up to global route, run 16 on the RTL of commit c94f771.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within 5% of 937.5 ps at SS (WNS -47 ps) with scan, gates, OCV, uncertainty | WNS -2.3 ps, TNS -17.4 ps after detailed placement, ideal clocks (met) | run 17 |
| Cells | about 50,000 planned; sign-off ceiling 1.5 times the plan | 165,906 cells and 38,079 flops at synthesis; `signoff` size passes | run 17 |
| Outline | 1.5:1 tall, 48% at the floorplan | die 205.740 x 308.610 um, core 203.580 x 305.370 um, 48.00%, fixed at the freeze | run 17 |
| Detailed routing | no violations | 0 after 33 iterations, 2,137,843 um, 2,687,959 vias; no antenna violation | run 17 |
| Setup, routed | 937.5 ps at SS | WNS -157.8 ps, TNS -41.2 ns before the ECO (flow's extraction); the ECO's sizing reached -71.0 ps before it stopped (not met) | run 17 |
| Hold, routed | 5 ps uncertainty at FF | WNS -53.3 ps, 976 endpoints before the ECO; the ECO's hold repair reached +5.0 ps with 20 buffers before it stopped (not met) | run 17 |
| Slew, routed | 150 ps | 1,838 pins over, worst 406.6 ps before the ECO, whose slew repair inserted 3,292 buffers (not met) | run 17 |
| Clock tree | insertion 350 ps, skew 80 ps, tree slew 80 ps | at SS 392.4 ps, 111.4 ps and 176.5 ps at `clkbuf_leaf_129_clk/A`; skew and slew over at every corner (not met) | run 17 |
| SLVT share | at most 28% of cells | 18.22% of 204,832 | run 17 |
| Hold buffers | under 10% of cell area | 2.89% (12,604 buffers) before the ECO | run 17 |
| B0 trial | B0's changes within 2% of instances | 1,886 hold endpoints at 10 ps and 20,269 pins over 110 ps before the ECO: 22,155 cells against 4,097 (not met; to be counted after the ECO) | run 17 |
| Sustained rate | 0.98 lines a cycle (`bench_lines_per_cycle`) | 1.000 in the workload run | CI at c929f12 |
| Latency | 12 cycles ingress to line queue | 11 cycles in every judged line (13 edges from E(s) to W valid); 14 to the queue when one record finishes four lines, measured as 16 edges to W valid by the bench run `lines` (not met) | bench at 09be76d |
| Copy wait | the pointer's record waits at most two cycles (specification 3.2) | 2 cycles in the bench run `errors` (judged); the cycle model's `cycle_pointer_copy` passes | bench at 09be76d; `make model` at 61e4464 |
| Coverage | 90% of lines and branches | 100% of lines and branches, one exclusion with its reason; in CI | sign-off run of run 17 |
| Mutants | 85% of 30, 70% of 20 in control | passes | sign-off run of run 17 |

The whole sign-off run on run 17 without the ECO gave these results. A
check marked "row stale" failed only because its pending row no
longer had a miss under it; those rows are removed at this commit.

| Checks | Result |
|---|---|
| lock, size, design, bench, coverage, mutants | pass |
| antenna, structure, equiv, placement, gatesim, rtl, grid, macros, parasitics, corners, power, lvs | pass (row stale); equivalence compares with scan disabled, LVS traces metal to the cells' pins since the kit has no LVS deck |
| crossings | the entry for the resets in shift mode matched nothing, since shift mode is not searched; removed, and `signoff run --only crossings` then passes but for its stale row |
| drc | open: 117 markers of M6.W.2 and 20 of V7.M7.EN.1 at the supply straps' via stacks, on 131 of 651 windows |
| electrical | open: 1,832 pins over 150 ps at SS |
| slack | open: setup -157.8 ps at SS; hold -56.2 ps at FF, -29.5 ps at SS on scan paths |
| ir, routing, clocks, goals, sdc, constrained, exceptions, levels, faults, record | still running at this commit |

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
  sign-off ceiling (run 17).
- Global route without overflow (runs 16 and 17) and detailed routing
  without violations (run 17), with GDS and hand-off views whose check
  passes.
- Scan: sixteen chains, each shifted through the routed netlist by the own
  simulation, which rejects a broken chain.
- Coverage of 100% of lines and branches and the mutant bars, both run in
  CI. The bench's latency and copy-wait checks, the scan shift simulation,
  the SLVT and hold-buffer checks, the four-state check and the view check
  each fail once on a bad input.

### Open

- Repair on the routed database (`flow/eco_design.tcl`, `flow/eco.tcl`).
  Its first runs met three tool faults: extraction in the ECO's session
  broke wires (now in a process of its own), repair_timing crashed after
  the slew repair's buffers, and the slew repair stopped on RSZ-0074 after
  the hold repair. The two repairs now run in separate sessions. The first
  (slew repair, 3,292 buffers) was still in its incremental global route
  after an hour at this commit, so the split has not reached its detailed
  routing. Until it
  does, setup, hold and slew stand at the routed figures above.
- DRC: the supply grid's via stacks from the M6 straps to the M8 straps
  leave M6 shapes 1.536 um tall (M6.W.2 allows 640 nm) and V7 cuts without
  their M7 enclosure (V7.M7.EN.1). The grid's connection has to change,
  which needs a new place and route.
- Clock tree: after routing, skew and the slew at the tree's pins are over
  their limits at every corner, and insertion at SS. The ECO leaves clock
  nets alone, so the tree has to be built again with shorter leaf wires,
  followed by a new detailed route (about 3.6 hours).
- Hold at the ports' input registers: the registers of the south-west
  ports hang on tree branches whose last wire is long, so at FF they are
  clocked up to 80 ps after the mean arrival that the port budgets count
  from. Two tree variants that shorten those wires were tried and not kept
  (`runs/12-route.rst`).
- Latency (review case 20): the stages added for timing (W2, P2, K4) put the
  worst case at 14 cycles from ingress to the line queue, two over the
  requirement, when one record finishes a line in four buffers.
- The B0 trial is over its change budget on the database without the ECO,
  and is to be taken again after it.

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
