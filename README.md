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

The picture is the detailed placement of run 17, the frozen RTL
(`runs/index.rst`): the fourteen store macros stand as one facing pair at
the west and the line queue pair at the east, each column with gaps between
its macros, and the packer fills the centre. Flops are blue, logic green,
buffers orange and clock gates red.

## Status

The block is **not signed off**. Its RTL is **frozen** at commit f91eb4d,
with the outline in Table 11 of the specification: die 205.740 x 308.610 um
(63,493 um2), core 203.580 x 305.370 um, at 48.00% (run 17). Later RTL
changes need a reason from a report, a review case or a failing test. Run 17
took the frozen RTL through the tree and a global route without overflow.
Its detailed routing needs about 63 GB of memory on six threads and 86 GB
on eight, more than this machine's 47 GB, and ran on swap. Its first attempt finished one iteration (108,293
violations) without a save. Started again in rounds, it saved its database
after the first iteration (`build/xfb/detail_route.partial.odb`, 108,293
violations), from which a later run goes on. A second round stopped on
pins without an access point, and the route was started again from the
save, with a pin access for every round; it had not ended when this commit
was made. So there is still no routed database, GDS or whole sign-off run,
and every layout, decks and netlist check stays in `signoff/pending`. Figures name their run
(`runs/index.rst`); runs 16 and 17 use the flow of commit c929f12, run 16
on the RTL of commit c94f771.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within 5% of 937.5 ps at SS (WNS -47 ps) with scan, gates, OCV, uncertainty | WNS -2.3 ps, TNS -17.4 ps after detailed placement, ideal clocks (met) | run 17 |
| Hold at FF | 5 ps uncertainty | WNS -9.4 ps after detailed placement, before hold repair | run 17 |
| Cells | about 50,000 planned; sign-off ceiling 1.5 times the plan | 165,906 cells and 38,079 flops at synthesis; `signoff --only size` passes (165,910) | run 17 |
| Outline | 1.5:1 tall, 48% at the floorplan | die 205.740 x 308.610 um, core 203.580 x 305.370 um, 48.00%, fixed at the freeze | run 17 |
| Setup after the tree | as placed timing, propagated clocks | WNS -10.0 ps, TNS -0.45 ns at SS with placement parasitics, on `u_axi_wr.w_data_q`; no gate enable misses (-53.8 ps on the K1 gate in run 15) | run 17 |
| Hold after the tree | 5 ps uncertainty at FF | WNS -49.9 ps after 12,604 hold buffers, at the ports' input registers (not met) | run 17 |
| Global route | no overflow before detailed routing | 0 after 9 extra iterations, 2,540,015 um, 37.7% of the tracks; setup -66.7 ps and hold -55.9 ps on its parasitics, before repair | run 17 |
| Sustained rate | 0.98 lines a cycle (`bench_lines_per_cycle`) | 1.000 in the workload run | CI at c929f12 |
| Latency | 12 cycles ingress to line queue | 11 cycles in every judged line (13 edges from E(s) to W valid); 14 to the queue when one record finishes four lines, measured as 16 edges to W valid by the bench run `lines` (not met) | bench at 09be76d |
| Copy wait | the pointer's record waits at most two cycles (specification 3.2) | 2 cycles in the bench run `errors` (judged); the cycle model's `cycle_pointer_copy` passes | bench at 09be76d; `make model` at 61e4464 |
| Coverage | 90% of lines and branches | 100% of 1,240 lines and 100% of 402 branches, one exclusion with its reason; in CI | `signoff --only bench,coverage` at 09be76d |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 on the frozen RTL | `signoff --only mutants` at 09be76d |
| Ports and constraints | locked limits, both modes | `signoff run --early` PARTIAL: placement, sdc, constrained and exceptions pass | CI at c929f12 |

RETIRE_WIDTH is 2, which the throughput needs; INGRESS_DEPTH is 5 from the
sizing model. The planned size was corrected from the first synthesis: the
packing crossbar, the bank choice and the 448-bit record buffers take most
of the cells (specification, section Size). The block is flat, so flat
timing across a hierarchy does not apply.

### Closed

- RTL freeze with the outline (above), after the changes that the runs and
  models called for: the K1 and K2 gate enables come from flops (review
  case 21; setup after the tree from -53.8 to -10.0 ps, runs 15 and 17),
  and a copy never keeps the pointer's record out of its bank (review case
  19; the cycle model passes its two-cycle bound and the bench judges it).
- Placed timing at SS within the entry bar, and the cells within the
  sign-off ceiling (run 17).
- Global route without overflow, with the adjustment set by layer from run
  14's congestion map (runs 16 and 17).
- Coverage of 100% of lines and branches and 30 of 30 and 20 of 20 mutants,
  both run in CI. The bench's latency and copy-wait checks, the scan shift
  simulation, the SLVT and hold-buffer checks, the four-state check and the
  view check each fail once on a bad input.

### Open

- Hold at the ports' input registers: the registers of the south-west
  ports hang on tree branches whose last wire is long, so at FF they are
  clocked up to 80 ps after the mean arrival that the port budgets count
  from (-49.9 ps after the tree's repair, run 17). Two tree variants that
  shorten those wires were tried and not kept (`runs/12-route.rst`).
- Latency (review case 20): the stages added for timing (W2, P2, K4) put the
  worst case at 14 cycles from ingress to the line queue, two over the
  requirement, when one record finishes a line in four buffers.
- Global route no longer repairs: with its parasitics, every inserted buffer
  rerouted the block, and run 16 stalled there. All repair after the tree
  is done on the routed database from its extraction (`flow/eco.tcl`),
  which has therefore not run yet.
- Detailed routing: the router holds 63 to 86 GB for this block (run 17),
  and its early iterations take about an hour each on six threads with part
  of that in swap, so a route does not end within one working session.
  The stage now saves after its first iteration, after three more and at
  the end, and a later run goes on from the last save. Until a routed
  database exists, the ECO stage, fill, GDS, the hand-off views on it, the
  own clock, scan, SLVT and hold-buffer checks on it, the B0 trial on it and
  the whole sign-off run in both modes have not run. A B0 trial on run 11's
  repaired tree (placement parasitics) counted 15,107 pins over 110 ps and
  1,095 hold endpoints against a budget of 3,867 changed instances, so A0's
  repair after the tree targets 110 ps of slew and 10 ps of hold margin
  (`flow/settings_route.tcl`); that count is to be taken again on the
  routed database.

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
| `make model` | Murphi protocol models and the ingress sizing model (outside CI, about 11 minutes) |
| `bash tests/bench.sh` | the twelve bench runs in Verilator, outside sign-off |

A stage of the flow runs again when the content of its script, the settings
or the constraints changes, not their dates. Detailed routing needs 63 to
86 GB of memory and swap (run 17), against 7.4 GB for the global route (run
16). `make only STAGE=name` runs one stage on the database already there.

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
