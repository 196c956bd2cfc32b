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

The picture is the detailed placement of the first full-size run (run 2 in
`runs/index.rst`): the fourteen store macros stand as one facing pair at the
west, the line queue pair at the east, and the packer fills the centre.

## Status

The block is **not signed off**. The RTL, bench, protocol models, constraints
and the flow through detailed placement exist at full size; clock tree,
routing, GDS and the whole sign-off run have not been run yet. Figures below
come from commit 75e6aa1 unless stated, with the run named in each row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 937.5 ps at SS with 5% OCV, 30 ps setup uncertainty | WNS -431 ps, TNS -791 ns after detailed placement (not met) | run 2 |
| Hold at FF | 5 ps uncertainty | WNS -9.0 ps after detailed placement, before hold repair | run 2 |
| Cells | about 50,000 planned; sign-off ceiling 150,000 logic cells | 165,769 cells, 148,875 of them logic (corrected plan in the specification) | run 1 |
| Outline | 1.5:1 tall, 48% at the floorplan | core 201.6 x 302.4 um, 47.99% | run 2 |
| Sustained rate | 0.98 lines a cycle (`bench_lines_per_cycle`) | 0.9989 in the workload run (run not passing, see below) | bench |
| Latency | 12 cycles ingress to line queue | 16 cycles to W valid against 14 (12 + 2), open | bench |
| Max transition | 150 ps data, 80 ps clock | scan-enable net unbuffered after placement, open | run 2 |
| Insertion, skew | 350 ps, 80 ps | not measured, no clock tree yet | -- |
| SLVT share | at most 28% of cells | 20.0% of synthesized cells | run 1 |
| Hold buffers | under 10% of cell area | not measured, no hold repair yet | -- |
| IR drop | 3% per rail at 2.5 mW a macro | not measured | -- |
| Ports and constraints | locked limits, both modes | `signoff run --early` PARTIAL with lock, placement, sdc, constrained and exceptions passing | run 2 |

RETIRE_WIDTH is 2, which the throughput needs; INGRESS_DEPTH is 5 from the
sizing model. The planned size was corrected from the first synthesis: the
packing crossbar, the 24-way bank choice and the 448-bit record buffers take
most of the cells (specification, section Size).

### Open

- Timing after placement is 431 ps short; the worst paths are the retire
  pointer's long wire to the ingress window check, the bank choice into the
  store write registers, and packer stages K1 and K2 (`runs/02-first-placement.rst`).
- Bench runs `workload`, `lines` and `reset_ring` fail and are listed in
  `tb/pending`: latency over the bound and error counting of STRIDE and
  OVERFLOW. Mutants and coverage are not in CI until the bench passes.
- Clock tree, routing, GDS, the scan shift simulation, B0 trial and the whole
  sign-off run are not written yet. The block is flat, so flat timing across a
  hierarchy does not apply.

## Use

Tools: the `signoff` command (the project's sign-off, required), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for
`make model` only) and the ASAP7 platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design and bench; flow through global placement with its checks; early sign-off on that database; four-state check |
| `make place` | synthesis through detailed placement in `build/xfb` |
| `make model` | Murphi protocol models and the ingress sizing model (outside CI, about 5 minutes) |
| `bash tests/bench.sh` | the ten bench runs in Verilator, outside sign-off |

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
