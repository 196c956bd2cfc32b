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

The picture is the detailed placement of commit a5f1a39 (run 10 in
`runs/index.rst`): the fourteen store macros stand as one facing pair at the
west, the line queue pair at the east, and the packer fills the centre.

## Status

The block is **not signed off**. The RTL, bench, protocol models, constraints
and the flow to GDS exist at full size, and placed timing meets the plan's
entry bar. The clock tree has been built and repaired on the current RTL;
global routing leaves overflow that its iterations remove slowly, and
detailed routing, GDS and the whole sign-off run have not been done.
Figures below come from commit a5f1a39 (the RTL of the current main), with
the run named in each row (`runs/index.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within 5% of 937.5 ps at SS (WNS -47 ps) with scan, gates, OCV, uncertainty | WNS -2.2 ps, TNS -3.0 ps after detailed placement, ideal clocks (met) | run 10 |
| Hold at FF | 5 ps uncertainty | WNS -9.5 ps after detailed placement, before hold repair | run 10 |
| Cells | about 50,000 planned; sign-off ceiling 150,000 logic cells | 158,187 cells, 142,007 of them logic, 36,274 flops (under the ceiling; plan corrected in the specification) | run 10 |
| Outline | 1.5:1 tall, 48% at the floorplan | core 199.9 x 299.7 um, die 202.0 x 302.9 um, 48.02% | run 10 |
| Sustained rate | 0.98 lines a cycle (`bench_lines_per_cycle`) | 1.000 in the workload run | `signoff --only bench` at a5f1a39 |
| Latency | 12 cycles ingress to line queue | 13 cycles from E(s) to W valid (11 to the queue) in every judged line; 14 to the queue in the worst case of the specification (not met) | same |
| Max transition | 150 ps data, 80 ps clock | 0 data pins over after detailed placement | run 10 |
| Insertion, skew, clock slew | 350 ps, 80 ps, 80 ps | 351.6 ps, 58.5 ps, 64.1 ps at SS and 244.1 ps, 43.5 ps, 50.4 ps at FF with placement parasitics (insertion 1.6 ps over); routed figures not yet measured | run 11 |
| SLVT share | at most 28% of cells | 17.95% after the tree and its repair (own check) | run 11 |
| Hold buffers | under 10% of cell area | 2.79% (11,592 buffers) after the tree's repair, hold WNS -21.1 ps left (own check) | run 11 |
| Setup after the tree | as above | WNS -102.2 ps, TNS -9.8 ns with propagated clocks, led by cloned clock gates' enables | run 11 |
| Scan | 16 chains, shift simulation | 16 chains, 36,274 scan flops; shift simulation passes after the tree and hold repair, fails on a cut chain | run 11 |
| IR drop | 3% per rail at 2.5 mW a macro | not measured, no routed database | -- |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions with reasons | `signoff --only coverage` at 73e2078 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 | `signoff --only mutants` at a5f1a39 |
| Ports and constraints | locked limits, both modes | `signoff run --early` PARTIAL: lock, placement, sdc, constrained and exceptions pass | CI |

RETIRE_WIDTH is 2, which the throughput needs; INGRESS_DEPTH is 5 from the
sizing model. The planned size was corrected from the first synthesis: the
packing crossbar, the bank choice and the 448-bit record buffers take most
of the cells (specification, section Size).

### Closed

- Placed timing at SS within the entry bar, and the logic cells under the
  ceiling (runs 8 and 10).
- Clock tree to the plan's targets at SS with placement parasitics on the
  trial netlist (run 7): insertion 345.8 ps, skew 59.0 ps, slew 61.3 ps.
- Coverage of 100% of lines and branches; the bench's latency check, the
  scan shift simulation, the SLVT and hold-buffer checks and the four-state
  check each fail once on a bad input, the first and the last in CI.

### Open

- Global routing of run 11 leaves overflow after its first pass at 61% of
  the core (48% at the floorplan before the tree and 11,592 hold buffers),
  and its iterations take two to three minutes each; a lower floorplan
  utilization is the next trial, judged at global route
  (`runs/09-tree-route.rst`). Detailed routing, fill, GDS and the whole
  sign-off run in both modes have therefore not run, so every layout,
  decks, power and netlist check stands in `signoff/pending`.
- After the tree, cloned clock gates' enables miss their gating check by
  about 100 ps (setup WNS -102.2 ps), and hold repair stops at -21.1 ps. The own clock check, scan shift
  simulation, SLVT and hold-buffer checks and the B0 trial are written and
  run by `make signoff`, but have not run on a routed database. A B0 trial
  on run 11's repaired tree (placement parasitics) counted 15,107 pins over
  110 ps and 1,095 hold endpoints, against a budget of 3,867 changed
  instances, so A0's repair after the tree now targets 110 ps of slew and
  10 ps of hold margin (flow/settings_route.tcl).
- Latency: the stages added for timing (W2, P2, K4) put the worst case at
  14 cycles from ingress to the line queue, two over the requirement, when
  four buffers finish a line at the same edge (specification, section 5).
- One surviving mutant (`u_packer.group_full[11]` stuck at 1, one extra
  packer stall) has no test yet.
- The ingress sizing model and the cycle-level Murphi model do not hold the
  new stages W2 and P2; the Murphi model still checks that the pointer's
  record never waits, which the RTL now allows for up to two cycles.
- RTL freeze is not declared, since the latency miss calls for another RTL
  change; coverage joins CI at the freeze.
- The block is flat, so flat timing across a hierarchy does not apply.

## Use

Tools: the `signoff` command (the project's sign-off, required), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for
`make model` only) and the ASAP7 platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench and mutants; flow through global placement with its checks; early sign-off on that database; four-state check; latency check |
| `make place` | synthesis through detailed placement in `build/xfb` |
| `make route` | clock tree, repair, global and detailed routing, fill and GDS |
| `make signoff` | every result from a clean checkout to GDS, the own checks, the B0 trial and the whole sign-off run |
| `make model` | Murphi protocol models and the ingress sizing model (outside CI, about 5 minutes) |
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
