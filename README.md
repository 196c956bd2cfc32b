# Forsythia-XFB

Forsythia-XFB is the transform-feedback vertex reorderer of a tile-based mobile
GPU. Four ingress ports from the shader cores deliver vertex records out of
order; the block puts them back in sequence order in a two-bank reorder store
of fourteen 128x64 register files, unrolls strips and fans into list order,
packs the captured dwords into four per-buffer 64-byte lines and writes them to
the L2 through a 512-bit AXI4 write master, with eight 64x64 register files as
the line queue. Configuration arrives over a 100 MHz register ring. The block
is hardened flat in ASAP7 at 937.5 ps (1.0667 GHz) at SS, 0.63 V, 100 C.

![Placement at detailed placement](runs/xfb_place.png)

The picture is the detailed placement of run 13 (`runs/index.rst`): the
fourteen store macros stand as one facing pair at the west and the line
queue pair at the east, each column with gaps between its macros, and the
packer fills the centre.

## Status

The block is **not signed off**, and its RTL is **not frozen**. The RTL,
bench, protocol models, constraints and the flow to GDS exist at full size,
and placed timing meets the plan's entry bar. After the clock tree, setup
misses by 53.8 ps on two clock-gate enables of the packer (run 15), and the
global router's last complete run ended with 72 of overflow (run 13), so
detailed routing, GDS and the whole sign-off run have not been done.
Figures below come from the RTL of commit c94f771 (the current main) where
the row names run 15, and from the RTL of commit a5f1a39 elsewhere, with the
run named in each row (`runs/index.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within 5% of 937.5 ps at SS (WNS -47 ps) with scan, gates, OCV, uncertainty | WNS -3.2 ps, TNS -3.7 ps after detailed placement, ideal clocks (met) | run 15 |
| Hold at FF | 5 ps uncertainty | WNS -9.3 ps after detailed placement, before hold repair | run 15 |
| Cells | about 50,000 planned; sign-off ceiling 150,000 logic cells | 158,614 cells and 36,393 flops at placement (run 15); 142,007 logic cells of 158,187 on the RTL of a5f1a39 (run 10), under the ceiling; plan corrected in the specification | runs 10 and 15 |
| Outline | 1.5:1 tall, 48% at the floorplan | core 199.9 x 299.7 um, die 202.0 x 302.9 um, 48.02% (fixed at the freeze, which is not yet declared) | runs 10 and 13 |
| Global route | no overflow before detailed routing | 72 after 30 extra iterations at a 0.25 adjustment, 61% of the core used (run 13); 102 at a placement density of 0.70, with 5% less wire (run 14) (not met) | runs 13 and 14 |
| Setup after the tree | as placed timing, propagated clocks | WNS -53.8 ps, TNS -1.5 ns at SS with placement parasitics, led by the packer's K1 and K2 gate enables (not met; -146.7 ps before the RTL change, run 13) | run 15 |
| Hold after the tree | 5 ps uncertainty at FF | WNS -55.7 ps after 11,899 hold buffers, at the south port's input registers (not met) | run 15 |
| Sustained rate | 0.98 lines a cycle (`bench_lines_per_cycle`) | 1.000 in the workload run | CI at 5adc050 |
| Latency | 12 cycles ingress to line queue | 11 cycles in every judged line (13 edges from E(s) to W valid); 14 to the queue when one record finishes four lines, measured as 16 edges to W valid by the bench run `lines` (not met) | CI at 5adc050; bench run `lines` at cb1d3d4 |
| Max transition | 150 ps data, 80 ps clock | 0 data pins over after detailed placement | run 10 |
| Insertion, skew, clock slew | 350 ps, 80 ps, 80 ps | 351.6 ps, 58.5 ps, 64.1 ps at SS and 244.1 ps, 43.5 ps, 50.4 ps at FF with placement parasitics (insertion 1.6 ps over); routed figures not yet measured | run 11 |
| SLVT share | at most 28% of cells | 17.95% after the tree and its repair (own check) | run 11 |
| Hold buffers | under 10% of cell area | 2.79% (11,592 buffers) after the tree's repair (own check) | run 11 |
| Scan | 16 chains, shift simulation | 16 chains, 36,274 scan flops; shift simulation passes after the tree and hold repair, fails on a cut chain | run 11 |
| IR drop | 3% per rail at 2.5 mW a macro | not measured, no routed database | -- |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason; in CI | `signoff --only design,bench,mutants,coverage` at c94f771 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 on the RTL of c94f771, after the bench run `errors` sent a record without credit on each port (29 of 30 before, survivor `g_ingress[1].u_ingress.credit_error` stuck at 0) | `signoff --only bench,mutants` at c94f771 with the bench of this commit |
| Ports and constraints | locked limits, both modes | `signoff run --early` PARTIAL: lock, placement, sdc, constrained and exceptions pass | CI at 5adc050 |

RETIRE_WIDTH is 2, which the throughput needs; INGRESS_DEPTH is 5 from the
sizing model. The planned size was corrected from the first synthesis: the
packing crossbar, the bank choice and the 448-bit record buffers take most
of the cells (specification, section Size). The block is flat, so flat
timing across a hierarchy does not apply.

### Closed

- Placed timing at SS within the entry bar, and the logic cells under the
  ceiling (runs 8, 10 and 13).
- Congestion at the store's column pair: gaps between the macros of each
  column took the placed block's overflow there from about 3,500 to 208 at
  the platform's adjustment (`runs/10-macro-gaps.rst`).
- Coverage of 100% of lines and branches, run in CI; 30 of 30 mutants
  killed, the survivors `group_full[11]` by the bench run `lines` and
  `credit_error` by the run `errors`. The bench's latency check, the scan shift simulation, the SLVT
  and hold-buffer checks and the four-state check each fail once on a bad
  input, the first and the last in CI.

### Open

- Clock-gate enables (review case 21): after the tree the enables of the
  packer's K1 and K2 gates miss their gating check by 53.8 and 27.6 ps at
  SS (run 15), since they need the K3 step decision of the same cycle;
  registering it changes the packer's ready loop. The other gates were
  fixed in commit c94f771 (from -146.7 ps in run 13). Hold after the tree
  misses by 55.7 ps at the south port's input registers.
- Global routing ends with 72 of overflow (run 13) and 102 at a placement
  density of 0.70 (run 14), mostly on M6 at the line queue and the
  packer's east end. Detailed routing, fill, GDS and the whole sign-off
  run in both modes have therefore not run, so every layout, decks, power
  and netlist check stands in `signoff/pending`, and the own clock check,
  SLVT and hold-buffer checks, scan shift simulation and the B0 trial have
  not run on a routed database. A B0 trial on run 11's repaired tree
  (placement parasitics) counted 15,107 pins over 110 ps and 1,095 hold
  endpoints against a budget of 3,867 changed instances, so A0's repair
  after the tree targets 110 ps of slew and 10 ps of hold margin
  (`flow/settings_route.tcl`).
- Latency (review case 20): the stages added for timing (W2, P2, K4) put the
  worst case at 14 cycles from ingress to the line queue, two over the
  requirement, when one record finishes a line in four buffers.
- Bank choice (review case 19): the cycle-level model shows the pointer's
  record waiting without bound behind late copies on lower ports (run
  `cycle_pointer_copy`, a listed miss of `make model`). The bench run
  `errors` replays it and prints a wait of 3 cycles (`FIGURE
  copy_wait_cycles`), which it does not judge.
- RTL freeze waits for the changes of cases 19 and 21 (K1 and K2).
- The scripted ECO stage on the routed database (`flow/eco.tcl`) has never
  run, since no routed database exists yet.

## Use

Tools: the `signoff` command (the project's sign-off, required), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for
`make model` only) and the ASAP7 platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench, mutants and coverage; flow through global placement with its checks; early sign-off on that database; four-state check; latency check |
| `make place` | synthesis through detailed placement in `build/xfb` |
| `make route` | clock tree, repair, global and detailed routing, the ECO repair on the routed database, fill, GDS and the hand-off views (abstract, netlist, pin order, a timing model a corner) |
| `make signoff` | every result from a clean checkout to GDS, the own checks, the B0 trial and the whole sign-off run |
| `make model` | Murphi protocol models and the ingress sizing model (outside CI, about 8 minutes; fails on the listed miss `cycle_pointer_copy`) |
| `bash tests/bench.sh` | the twelve bench runs in Verilator, outside sign-off |

A stage of the flow runs again when the content of its script, the settings
or the constraints changes, not their dates. `make only STAGE=name` runs one
stage on the database already there.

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
