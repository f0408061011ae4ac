# Hazebrouck-CDF

Hazebrouck-CDF is the write-reduction front end of a CXL-attached persistent-memory controller, in ASAP7 at
1.1 GHz. Every 64-byte line that the host writes is fingerprinted with CRC-32, deduplicated against the lines
already stored, compressed with base-delta encodings and packed at byte granularity into 256-byte media
blocks, which leave on two 256-bit media ports behind two-clock FIFOs. Reads find a line through its mapping
and decompress it. The design is eight hardened slices (`cdf_slice`, seven SRAM macros each) around a shared
top (`cdf_top`, sixteen register files), built with OpenROAD-flow-scripts.

![Top with six slices after detailed placement (runs/top-place-r2.rst)](doc/images/cdf_top_placed.png)

The design is **not signed off**. It has reached placement of the slice and a first global placement of the top. The RTL is
complete at full size, but it is about four times the planned cell count, the throughput goals are missed,
and placed timing misses the clock by about 300 ps. The open items are listed below and in
`signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock (setup, slow corner) | 0.909 ns | slice WNS -303 ps after detailed placement, ideal clock (first run) | runs/slice-place-gp.rst, runs/slice-place-r2.rst |
| Hold uncertainty / setup uncertainty | 8 / 30 ps | in the SDC of both modes | constraints/ |
| Slice cells | about 26,000 (bar 52,000) | 118,227 synthesized | runs/slice-synth.rst |
| Top cells (own logic) | about 17,000 (bar 34,000) | 78,405 synthesized | runs/slice-count.rst |
| Slice outline | 3:2 at 53% | 265.7 x 179.3 um die, 55.0% placed | runs/slice-place-gp.rst |
| Top outline | 2:1 | 1,104 x 555 um, global placement without timing driving | runs/top-floorplan.rst |
| Write throughput | >= 990 lines / 1,000 cycles | 524 | bench `test=workload`, `make bench` |
| Incompressible throughput | >= 680 lines / 1,000 cycles | 486 (fresh addresses 479, bound 638) | bench `test=incompressible`, `make bench` |
| Dedup visibility | <= 10 cycles | 8 | bench `test=dedup_visible` |
| Insertion delay, skew | 600 ps, 100 ps | not built (no clock tree yet) | |
| Static IR drop | 3% at 1.25x peak | not run | |
| SLVT share | <= 32% | not measured on a final netlist | |

Figures that rest on the fakeram and fakeregfile models are estimates.

## Layout

- `rtl/common` package, SRAM, clock-gate and synchronizer wrappers; `rtl/slice`, `rtl/top` the units.
- `models/` behavioural models of the three macros, written from their LEF and Liberty views.
- `tb/` the top-level testbench; `tests/units/` unit benches; `tests/cases/` generated vectors.
- `model/` the Python reference model and the Murphi models of the message protocol and the owner pipeline.
- `constraints/` SDC for both levels and both modes; `flow/` ORFS configurations and Tcl hooks.
- `signoff/` sign-off configurations, the locked limits and the open items; `runs/` run table and records.
- `doc/` specification, interface, integration notes, design review, models and test plan.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 (standard library
only). `make model` also needs Debian's `rumur` package.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the unit benches, `signoff run --only
lock,design,bench` on both levels, the slice through global placement with its placed checks, the floorplan
checker on a bad case, and `signoff run --early` on both levels (about 90 minutes on 15 cores).

| Command | What it does |
|---|---|
| `make units` | unit benches of the datapath, owner, metadata cache, slice, media FIFOs, TAP and top units |
| `make bench` | sign-off of the sources and the bench on both levels |
| `make model` | Murphi models, outside CI |
| `make -f flow/flow.mk flow-slice` | the slice to GDS (`flow-slice-gp` stops after global placement) |
| `make -f flow/flow.mk flow-top` | the top, after the slice views |

## Open items

- The slice and top are about four times the planned size, so the slice count rule gives 6 slices, which is
  not applied yet (runs/slice-count.rst).
- Write throughput is 524 lines per 1,000 cycles against 990. The home takes one update a cycle, but 32
  writes in flight over a mean write latency of 59 cycles allow only about 540. Most of the latency is
  queueing on the message and return links, whose two credits let one home receive and complete only about
  0.4 writes a cycle while a run of 32 ascending lines goes to it.
- Placed slice timing misses by about 300 ps; the fixes to the input queue, sequencer and metadata cache
  paths are in the RTL but not yet placed.
- Clock trees, routing, GDS, IR drop, the project's own insertion, skew, IR and scan scripts, and full
  sign-off have not been run.
- Review findings 16, 17 and 19 (allocation after reset, block reclaim, mapping written before its data) are
  not fixed.
