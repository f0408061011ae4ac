# Hazebrouck-CDF

Hazebrouck-CDF is the write-reduction front end of a CXL-attached persistent-memory controller, in ASAP7 at
1.1 GHz. Every 64-byte line that the host writes is fingerprinted with CRC-32, deduplicated against the lines
already stored, compressed with base-delta encodings and packed at byte granularity into 256-byte media
blocks, which leave on two 256-bit media ports behind two-clock FIFOs. Reads find a line through its mapping
and decompress it. The design is six hardened slices (`cdf_slice`, seven SRAM macros each; `NUM_SLICES` serves 6 to 8) around a shared
top (`cdf_top`, sixteen register files), built with OpenROAD-flow-scripts.

![The six-slice top u3 after its fourth detailed-route iteration (runs/top-route-u3.rst)](doc/images/cdf_top_u3_route.png)

The design is **not signed off**. Main's RTL mends five faults of the RTL of 485a153, each with a bench test
that fails without its mend: memory BIST first writes out and drops every slice's stored state (a FLUSH and a
DROP with no host response), so every line keeps its last write; region and `META_BASE` writes apply in
stream order; a `trst_n` pulse shorter than a `clk` cycle no longer starts BIST; `MEDIA_RESETS` counts every
media reset; and BIST done reaches `tck` a flop after the fail flags.

- Slice of main's RTL, g1g: routed to zero violations and closed by the committed threshold-swap ECO (12 LVT
  cells to SLVT, every wire kept). Its sign-off passes 26 checks, setup (+1.10 ps at the slow corner), hold
  (+9.72 ps at the fast corner), DRC, LVS, gate-level runs, clocks, SDC and IR (0.38% against 0.48%, an
  estimate on the fakeram power) among them, and stays open on size alone (105,830 cells against 78,000)
  (runs/slice-g1.rst).
- Top of main's RTL, g1p (on g1g's views, with the register-file grid mend): placed at -39.71 ps (the
  flow's report), through the tree and global route without overflow (setup -157.8 ps, hold -55.3 ps at the
  host intake, `clk` insertion 708.3 ps and skew 144.7 ps on global-route parasitics), and stopped by
  setting after the first detailed-route iteration at 36,808 violations (runs/top-g1p.rst). No top of main's
  RTL has been routed to its end or signed off, so the top's sign-off with its crossing check, its gate-level
  runs, the top's scan shift, flat timing, the IR map and the BIST and TAP run on a final netlist have not run
  on main's RTL.
- The last finished top layout, u3, is built from the RTL of 485a153 and has the five faults above. It was
  routed to 1,737 violations and signed off without the deck DRC: 16 checks pass; setup (-444.9 ps), hold
  (-190.1 ps), slew, the clock checks, LVS (50 shorts) and IR (7.38% at the register files) fail
  (runs/top-route-u3.rst).
- The top's `clk` tree misses its insertion and skew caps once routed, the throughput goals are missed, and
  the top's mutant draw over all modules is under its bar. The open items are listed below and in
  `signoff/pending`.

![The routed g1g slice (runs/slice-g1.rst)](doc/images/cdf_slice_g1g_route.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice setup after placement (slow corner) | no worse than -45 ps | -2.9 ps, TNS -18 ps on 13 endpoints behind the `read_addr` compare (f2, RTL of 3e3f433); -52.1 ps (f1) | runs/slice-f2.rst, runs/slice-f1.rst |
| Slice setup after the tree and repair | 0.909 ns | WNS +18.9 ps, TNS 0, 7,675 hold buffers, repair to a 30 ps margin (f1) | runs/slice-f1.rst |
| Slice after global route | no overflow | 0 overflow, WNS -29.3 ps before its repair and +5.2 ps after it (f1; e1 -39.0 and -1.0 ps) | runs/slice-f1.rst |
| Slice detailed route | no violations | 0 after iteration 4, from 39,526 after iteration 0 (g1, 2 h 10 min at 10 threads beside a top placement, 39.5 GB) | runs/slice-g1.rst |
| Slice sign-off (routed) | every check | g1g (main's RTL): 26 pass (22 in the whole run; clocks, SDC, constrained and exceptions in a run of their own after a session time-out on a loaded machine), size (105,830 cells) open; setup +1.10 ps, hold +9.72 ps (runs/signoff.csv); g1 before the ECO: -18.20 ps (flow's report). f2g (RTL of 485a153): 26 pass, size open | runs/slice-g1.rst, runs/slice-f2g.rst |
| Top setup after placement | no worse than -45 ps | -39.71 ps, TNS -0.23 ns (g1p, main's RTL on g1g's views, the flow's report); after the tree -144.4 ps, at global route -157.8 ps, TNS -40.1 ns, hold -55.3 ps at the host intake (g1p, OpenSTA, one corner a session) | runs/top-g1p.rst |
| Top detailed route | no violations | g1p (main's RTL): 36,808 after the first iteration, stopped there by setting (1 h 41 min at 14 threads, 21.4 GB); u3 (RTL of 485a153): 1,737 after the fourth iteration, from 49,381 after the first (2 h 10 min at 13 threads, 25.5 GB) | runs/top-g1p.rst, runs/top-route-u3.rst |
| Top sign-off (routed) | every check | u3 (RTL of 485a153) without the deck DRC: 16 pass, IR (7.38%) and clocks (port skew 99.3 ps, clock slew 359.9 ps) fail; setup -444.9 ps at SS on 2,423 endpoints, host outputs -421.0 ps, hold -190.1 ps at FF, slew over 320 ps on 6,964 pins, 50 LVS shorts, the slice LEF comparison (u3) and the mutant draw fail or stay open; structure and crossings pass with the lists added since (u3); no top of main's RTL has been signed off | runs/top-route-u3.rst |
| Hold / setup uncertainty | 8 / 30 ps | in the SDC of both modes | constraints/ |
| Slice cells | about 26,000 (bar 52,000 x 1.5) | 114,025 synthesized, 105,830 without buffers and ties (g1g sign-off) | runs/slice-g1.rst |
| Top cells (own logic) | about 17,000 (bar 34,000 x 1.5) | 50,542 synthesized at 6 slices | runs/write-throughput.rst |
| Slice count | 6 to 8, nearest 225,000 instances | 6 | runs/slice-count.rst |
| Slice outline | 3:2 at 53% | 257.04 x 172.80 um die (core 252.72 x 168.48 um, held since f1), 59% of the core in cells and macros after route (f2) | runs/slice-f2.rst, runs/slice-b6.rst |
| Top outline | 2:1 | 1,036.8 x 518.4 um core (2:1), spine 172.8 um, end regions 64.8 and 177.6 um (u2) | runs/top-route-u1.rst |
| Slice clock at sign-off | clock slew 60 ps (typical), skew at the port registers | passes; slew 38.1 ps, port-register skew 31.3 ps at the slow corner (f2); registers 227.7 to 301.2 ps behind the clock pin (f2 view) | runs/slice-f2.rst |
| Insertion and skew across the hierarchy | 600 ps, 100 ps | g1p (main's RTL) on global-route parasitics, both modes: `clk` 708.3 and 144.7 ps slow, 523.8 and 146.0 ps fast (fail), `media_clk` 390.1 and 89.2 ps slow, 259.1 and 83.1 ps fast (pass); after its tree on placement parasitics `clk` 612.2/97.5 ps slow and 429.6/111.0 ps fast (fail), `media_clk` 349.4/54.2 and 222.9/51.8 ps; u3 (RTL of 485a153) routed and extracted: `clk` 829.8 and 249.8 ps slow, 666.1 and 271.4 ps fast (`make check-clock-tree-top`, CHECK_STAGE 4_cts, 5_1_grt and 6_final) | runs/top-g1p.rst, runs/top-route-u3.rst |
| Write throughput | >= 990 lines / 1,000 cycles | 541 sustained over 100,000 cycles after 6,000 of warm-up; 546 over the bench's 40,000-cycle window | bench `test=workload`, `make bench`, runs/write-throughput.rst |
| Incompressible throughput | >= 680 lines / 1,000 cycles | 496 (fresh addresses 482, bound 633; seeds 1 to 3 read 483 to 502) | bench `test=incompressible`, `make bench`, runs/write-throughput.rst |
| Dedup visibility | <= 10 cycles | 8 | bench `test=dedup_visible` |
| Static IR drop | 3% at 1.25x peak (top 1.92% and slice 0.48% at the workload) | slice 0.38%, 2.68 mV (g1g sign-off, estimate on the fakeram power); top VDD 7.38%, 51.6 mV at the east-end register files, under 11 mV elsewhere (u3 sign-off, estimate) | runs/slice-g1.rst, runs/top-route-u3.rst |
| SLVT share | <= 32% | 7.75% of 126,290 logic cells (g1g slice, routed) | `make check-slvt`, runs/slice-g1.rst |
| Coverage | 90% of lines and of branches | slice 99.2% and 98.4%, top 99.3% and 98.6% (pass) | `make bench` (CI), runs/write-throughput.rst |
| Mutants | 26 of 30 and 14 of 20 | slice 27 of 30 and 14 of 20 (pass); top 24 of 30 (open, four of the six survivors cannot change a port and one needs a faulty register file) and 14 of 20 (pass) | `make bench`, runs/write-throughput.rst, runs/bench-coverage.rst |

Figures that rest on the fakeram and fakeregfile models, and every top figure (which rests on the slice's
timing views), are estimates. The slice's bench and mutant figures are from `make bench` on commit
e3fcbbf (runs/write-throughput.rst), and the top's mutant figures from `make bench-top` on commit 801b336,
repeated with the same draw and survivors on 26eafa3
(runs/bench-coverage.rst).

## Layout

- `rtl/common` package, SRAM, clock-gate and synchronizer wrappers; `rtl/slice`, `rtl/top` the units.
- `models/` behavioural models of the three macros, written from their LEF and Liberty views.
- `tb/` the top-level testbench; `tests/units/` unit benches; `tests/cases/` generated vectors.
- `model/` the Python reference model and the Murphi models of the message protocol, the owner pipeline and
  the mapping write-back order.
- `constraints/` SDC for both levels and both modes; `flow/` ORFS configurations and Tcl hooks.
- `signoff/` sign-off configurations, the locked limits and the open items; `runs/` run table and records.
- `doc/` specification, interface, integration notes, design review, models and test plan.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 (standard library
only). `make model` also needs Debian's `rumur` package. The flow runs under Debian's `libjemalloc2` where it
is installed, which keeps the slice's detailed routing within the machine's memory.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the unit benches, `signoff run --only
lock,design,bench,mutants,coverage` on each level, the slice through global placement with its placed checks, the floorplan
checker, the project checks, the metadata cache and slice unit benches and the bench on their bad cases, the four-state and
BIST runs of the RTL, the top's synthesis with the slice as a black box, and `signoff run --early` on both levels. The steps
run in lanes side by side, each within its own share of the machine's 15 cores (`CI_CORES=8` gives an 8-core split), and
the early runs follow the placement and the check lane. Each step logs to `build/ci/`, and the log of a failed step is
printed at the end (runs/ci-time.rst).

| Command | What it does |
|---|---|
| `make units` | unit benches of the datapath, owner, metadata cache, slice, media FIFOs, TAP and top units |
| `make units-fails` | the metadata cache and slice unit benches on a metadata cache without its write-back order gate, which must fail |
| `make bench` | sign-off of the sources, the bench, its coverage and its mutants on both levels (`bench-slice`, `bench-top` for one) |
| `make bench-fails` | the bench with `scan_en` forced high in a functional run, with the data blocks that media takes forgotten, and on a slice that writes its marked blocks out at every epoch start, each of which must fail, and `write_order` as it is, which must pass |
| `make bench-probe` | the workload and incompressible runs with T2 stalls, credit waits and the cycles of each step of a write |
| `make bench-rates` | the `write_rates` run outside sign-off at six slices and on a copy of the top at eight: one owner's storage rate by size class with its write-out hold times, idle write latency by class, the longest write behind a late write-out, and the rate at random line addresses |
| `make bench-reset` | the `reset_traffic` run, core resets in random-address traffic, on eight seeds outside sign-off (`bench-reset-fails` for its bad case) |
| `make model` | Murphi models, outside CI |
| `make -f flow/flow.mk flow-slice` | the slice to GDS (`flow-slice-gp` stops after global placement) |
| `make -f flow/flow.mk flow-top` | the top, after the slice views |
| `make -f flow/flow.mk flow-slice-views-restore FLOW_VIEWS=g1g FLOW_VARIANT=...` | writes the kept views of the g1g slice (`flow/views/g1g`, generated by `flow-slice-views-keep` and committed) into a top variant's slice folder, so that the top can start while the slice is built again; `flow-slice-views-compare FLOW_VIEWS=g1g` checks them byte for byte against the rebuilt slice's views |
| `make -f flow/flow.mk flow-top-stage-timing FLOW_STAGE=...` | OpenSTA on one stage's database of a variant, one corner a session (`flow-slice-stage-timing` for the slice) |
| `make -f flow/flow.mk flow-top-route-continue` | continues a detailed route that stopped at `DETAILED_ROUTE_END_ITERATION` on its own database, then fill (`flow-slice-route-continue` for the slice); its script continued a stopped route of the platform's gcd example to zero violations, and the target has not run on either level (runs/top-g1p.rst) |
| `make signoff` | every level to GDS, `signoff run` on both levels and the project checks (hours) |
| `make project-checks` | SLVT share, four-state run, scan shift and clock insertion and skew on `CHECK_STAGE` |

The project's own checks cover what `signoff` does not measure: the SLVT share, a four-state Icarus run in
which no control output is unknown after reset, a scan shift through every chain of the slice's netlist and of the top's with
the slice's, the insertion and skew of `clk` and `media_clk` at each level and across the hierarchy (each slice
counted with its own tree from its view), flat timing across the hierarchy, the IR drop at each slice instance from sign-off's IR maps, and the
memory BIST and TAP run on netlists. Each is seen to fail on a bad case under `tests/cases/`
(`make project-checks-fails`). The SDC does not limit the slew on clock paths, so no clock-slew script is
needed. The scan shift passes on the routed g1g slice (4 chains, 24,536 flops, 64 bits out of each,
`make check-scan-shift-slice FLOW_VARIANT=g1g`), as on f2, f1n and e1, and the slice's clock check passes on g1g's
extracted parasitics (339.9 ps and 70.1 ps slow). On final netlists the top's scan shift, flat timing, IR and BIST
checks have not run yet: they need the top's final netlist too, or were not run on the slice's.

## Open items

- The slice synthesizes to 114,025 cells, 105,830 without buffers and ties (g1g), against the bar of 78,000.
  The stores that the plan fixes or that reissue after a media reset needs hold about 11,000 flops
  (runs/slice-count.rst).
- ECO scripts stay in the tree, outside `make signoff` and CI. The threshold-swap ECO (`flow-slice-eco`) made
  g1g from g1 at commit c9656ba (runs/slice-g1.rst), and the top reads g1g's views, so the current top needs
  it; it made f2g from f2 at commit 331292a (runs/slice-f2g.rst). The top's ECO targets (`flow-top-eco`,
  commit b906b0e) ran on u3 (u3e) and ended no round (runs/top-route-u3.rst). u3's one-off step, which added
  f2's six obstruction boxes to the slice master in its copy of u2's placement, ran from a scratch script
  that is not in the tree; a top placed on its slice's views from the start, as g1p is, does not need it.
- The project's own model of the set-reset flop acts only on a falling edge, so the project's own builds
  fail one random start of three (runs/bench-coverage.rst). Sign-off's gate-level runs pass on f1n's final
  netlist.
- The top of main's RTL, g1p, stopped after its first detailed-route iteration (36,808 violations); the
  route, the final step, sign-off and the top's checks remain (runs/top-g1p.rst). Its flow routes the clock nets on M5 to M7
  with their rule, places each register file under a VSS and VDD pair of M7 straps with its own M5 and M6
  straps, and runs the slew and capped setup repairs at global route, answering u3's sign-off: u3 (RTL of
  485a153, f2's views, u2's placement, 1,737 violations left) read setup -444.9 ps, hold -190.1 ps at the
  fast corner, 6,964 pins over the slew limit, 50 shorts and IR 7.38% at the register files
  (runs/top-route-u3.rst, runs/top-v1.rst, runs/top-g1g.rst). The placer's routability mode takes about an
  hour, but without it (v1b) the placement repair ends at three times the TNS and global route takes 2.5
  times as long.
- The clk tree misses the insertion and skew caps once routed: 708.3 ps and 144.7 ps on g1p's global-route
  parasitics at the slow corner, 829.8 ps and 249.8 ps on u3's extraction. The slices' own tree takes 225.1 to
  298.7 ps in the g1g view (the plan assumed about 200), which leaves the top about 300 ps to reach the slice
  pins (runs/top-g1p.rst, runs/top-g1g.rst).
- Hold at the fast corner: on g1p's global route the host intake's registers miss by 55.3 ps (TNS -51.3 ns),
  since their clock arrives 138.6 ps after the mean arrival of `clk` from which the host inputs' minimum
  delay counts; the flow's repair, with both corners in one session, ended the tree step at +15.0 ps where
  one corner a session reads -15.4 ps (runs/top-g1p.rst). On u3's sign-off the response registers missed by
  190.1 ps. In shift mode `scan_en` and `trst_n` miss the 900 ps bound between clocks by up to 3,795 ps
  (s1), because it counts the tester's input budget; not read on a later top.
- Write throughput is 541 lines per 1,000 cycles against 990 on the sustained peak workload. A run of 32
  ascending lines goes to one home, and 32 writes in flight over a mean write latency of 53 cycles allow only
  about 600. The slice's update queue has four places, but the home's return loop (two credits over five
  cycles) carries at most 0.4 returns a cycle, and a third return credit needs a second line register per
  slice in the top, which its size bar does not allow (runs/write-throughput.rst).
- The top's mutant draw over all modules misses its bar at 24 of 30. Four of the six survivors cannot change any
  port. A fifth is the BIST fail bit of one register file, which only a faulty macro sets, and the bench may not
  reach inside the design to plant one. The BIST and TAP check sets that bit with a faulty model of its own
  (`make check-bist-tap-regfile-fails`), and sign-off's faults check patches a stuck bit into the bench's
  register-file model, which the bench's `bist` run reports. Neither counts in the mutant runs, which use the
  sound models. signoff/pending gives the reason for each survivor.
- The twelve bench runs (about 315,000 cycles, with the `META_BASE` move at the end of the directed run) took
  84 s in sign-off's bench check of g1g (`-j 6`, commit c9656ba, beside CI and a top placement) and 97 s at the
  top level (`-j 4`, beside a slice route), against the 40 s that sign-off advises. The workload run takes
  its 40,000-cycle window after 6,000 cycles of warm-up, since shorter windows read up to 3% away from the
  sustained figure. The write-back order adds its cycles where homes wait for an epoch to reuse a slot, and
  no other run could be shortened without dropping a case.
- Review finding 17 (block reclaim) is not fixed. Finding 19 (mapping written before its data) is fixed
  with the epochs of the specification's write-back order, covered by its own Murphi model, the unit
  benches of the metadata cache, owner and slice (with the epoch port checks), the order check of every bench
  run and the `write_order` run. Finding 16 (allocation after
  reset) is fixed with an allocation limit record in block 0 of each region, covered by the owner unit bench,
  the pipeline model and the bench's `reset_core` and `incompressible` runs.
- Updates held at four homes after a core reset, seen once in a scratch run, are not reproduced. The
  `reset_traffic` run (`make bench-reset`) passed 26 seeds at six and eight slices and with slow media, with
  864 core resets in random-address traffic, and 48 more seeds at six slices on main's RTL of 36f68e0 (1,728
  resets); every request completed within its bound (7,824 cycles at six slices, longest 3,903, and 3,872 on
  the later seeds). One FLUSH took 1,295 cycles, because a slice that had finished its part of it wrote
  its marked blocks out only once the epoch was late (runs/core-reset-traffic.rst).
- CI took 71 minutes (4,245 s) on 8 cores (`CI_CORES=8`) in the clean-clone run of commit dba60f5, beside the
  top's tree step at 8 threads, against about 20: the two bench steps took 35 and 41 minutes (79 minutes on
  c9656ba beside a slice sign-off and a top placement). Earlier, CI took 32 minutes with its 15-core split at commit 89dbdfa (runs/ci-time.rst).
