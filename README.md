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

The picture is the detailed placement of commit 0dbe926 (run 4 in
`runs/index.rst`): the fourteen store macros stand as one facing pair at the
west, the line queue pair at the east, and the packer fills the centre.

## Status

The block is **not signed off**. The RTL, bench, protocol models, constraints
and the flow through detailed placement exist at full size; clock tree,
routing, GDS and the whole sign-off run have not been run yet. Figures below
come from commit 0dbe926, with the run named in each row (`runs/index.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 937.5 ps at SS with 5% OCV, 30 ps setup uncertainty | WNS -660 ps, TNS -856 ns after detailed placement, ideal clocks (not met) | run 4 |
| Hold at FF | 5 ps uncertainty | WNS -9.4 ps after detailed placement, before hold repair | run 4 |
| Cells | about 50,000 planned; sign-off ceiling 150,000 logic cells | 169,427 cells, 152,661 of them logic (over the ceiling; plan corrected in the specification) | run 4 |
| Outline | 1.5:1 tall, 48% at the floorplan | core 203.1 x 304.6 um, 48.01% | run 4 |
| Sustained rate | 0.98 lines a cycle (`bench_lines_per_cycle`) | 1.000 in the workload run | `signoff --only bench` at 0dbe926 |
| Latency | 12 cycles ingress to line queue | 11 cycles from E(s) to W valid (9 to the queue), every judged line | same |
| Max transition | 150 ps data, 80 ps clock | 11 data pins over, 203 ps worst; clock not built | run 4 |
| Insertion, skew | 350 ps, 80 ps | not measured, no clock tree yet | -- |
| SLVT share | at most 28% of cells | 17.7% of synthesized cells | run 4 |
| Hold buffers | under 10% of cell area | not measured, no hold repair yet | -- |
| IR drop | 3% per rail at 2.5 mW a macro | not measured | -- |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 | `signoff --only mutants` on the bench of twelve runs |
| Ports and constraints | locked limits, both modes | `signoff run --early` PARTIAL: lock, placement, sdc, constrained and exceptions pass | CI at 75e6aa1 |

RETIRE_WIDTH is 2, which the throughput needs; INGRESS_DEPTH is 5 from the
sizing model. The planned size was corrected from the first synthesis: the
packing crossbar, the 24-way bank choice and the 448-bit record buffers take
most of the cells (specification, section Size).

### Open

- Timing after placement is 660 ps short. The retire pointer's long wire
  into the bank choice and the ingress window check leads, and the bank
  choice's ordering of port offers now sits on it too
  (`runs/05-placement-0dbe926.rst`).
- The synthesized netlist has 152,661 logic cells against the ceiling of
  150,000.
- Clock tree, routing, GDS, the scan shift simulation, the B0 trial and the
  whole sign-off run are not written yet, so every layout check stands in
  `signoff/pending`. The block is flat, so flat timing across a hierarchy
  does not apply. RTL is not frozen and coverage is not in CI yet.

## Use

Tools: the `signoff` command (the project's sign-off, required), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for
`make model` only) and the ASAP7 platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design and bench; flow through global placement with its checks; early sign-off on that database; four-state check |
| `make place` | synthesis through detailed placement in `build/xfb` |
| `make model` | Murphi protocol models and the ingress sizing model (outside CI, about 5 minutes) |
| `bash tests/bench.sh` | the twelve bench runs in Verilator, outside sign-off |

`.ci/run` installs what it uses and calls `make ci`.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `xfb` |
| `tb/` | top-level bench, reference model, macro models, four-state check |
| `model/` | Murphi models and the ingress sizing model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `flow.mk` | Yosys and OpenROAD scripts, one a stage |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures |
| `tests/` | bench and check runners, bad inputs in `tests/cases/` |
