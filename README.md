# Hazebrouck-CDF

Hazebrouck-CDF is the write-reduction front end of a CXL-attached persistent-memory controller, in ASAP7 at
1.1 GHz. Every 64-byte line that the host writes is fingerprinted with CRC-32, deduplicated against the lines
already stored, compressed with base-delta encodings and packed at byte granularity into 256-byte media
blocks, which leave on two 256-bit media ports behind two-clock FIFOs. Reads find a line through its mapping
and decompress it. The design is six hardened slices (`cdf_slice`, seven SRAM macros each; `NUM_SLICES` serves 6 to 8) around a shared
top (`cdf_top`, sixteen register files), built with OpenROAD-flow-scripts.

![The six-slice top after its scripted clock tree (runs/top-cts-b6.rst)](doc/images/cdf_top_b6_cts.png)

The design is **not signed off**. The slice has been through the whole flow on the RTL of commit 58e1c32
(f1, with copies of the packer's class register and M5 straps 2.7 um apart): setup +5.2 ps after global
route's repair without overflow, a clean detailed route in 74 minutes, and its registers at most 275.5 ps
behind its clock pin. Its sign-off run (f1n, runs/slice-f1.rst) passes 23 checks, IR among them (0.36%
against 0.48%), and leaves three open: size (103,295 cells against 78,000), setup (-24.9 ps on 208
endpoints, hold passes) and data slew (14 pins, worst 343.6 ps). The slice RTL on main (f2, wide selects
split) routes clean, and sign-off's timing checks alone give setup -7.68 ps on 36 endpoints with slew
and hold met (runs/slice-f2.rst); it has had no whole sign-off run. On the e1 slice views the top (s1)
placed at -43.5 ps on one output but left about 21,000 of global-route overflow in its 101.5 um spine
(runs/top-route-s1.rst). The top now has a 2:1 outline with end regions and a spine one slice row tall
(u1, u2 on the f1 views), which routes globally without overflow on its placement, but places at -109.7 ps
(u2) and breaks the insertion cap after its tree (up to 616.8 ps in u1), so it has not been routed in
detail (runs/top-route-u1.rst). The top's mutant draw over all
modules is under its bar, and the throughput goals are missed. The open items are listed below and in
`signoff/pending`.

![The routed f1n slice (runs/slice-f1.rst)](doc/images/cdf_slice_f1_route.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice setup after placement (slow corner) | no worse than -45 ps | -2.9 ps, TNS -18 ps on 13 endpoints behind the `read_addr` compare (f2, RTL of 3e3f433); -52.1 ps (f1) | runs/slice-f2.rst, runs/slice-f1.rst |
| Slice setup after the tree and repair | 0.909 ns | WNS +18.9 ps, TNS 0, 7,675 hold buffers, repair to a 30 ps margin (f1) | runs/slice-f1.rst |
| Slice after global route | no overflow | 0 overflow, WNS -29.3 ps before its repair and +5.2 ps after it (f1; e1 -39.0 and -1.0 ps) | runs/slice-f1.rst |
| Slice detailed route | no violations | 0 after iteration 6, from 39,924 after iteration 0 (f1, 74 min at 12 threads, 39.5 GB) | runs/slice-f1.rst |
| Slice sign-off (routed) | every check | 23 pass; size, setup (-24.9 ps on 208 endpoints, TNS -1.32 ns) and data slew (14 pins) open (f1n, runs/signoff.csv); e1: 19 pass, IR missed | runs/slice-f1.rst |
| Top setup after placement | no worse than -45 ps | -109.7 ps, TNS -17.6 ns on the 2:1 outline (u2, f1 views; u1 -187.5 ps); -43.5 ps on `host_req_ready` on the old outline (s1, e1 slice views); -176.9 ps on one select copy input (t1) | runs/top-route-s1.rst, runs/top-cts-t1.rst |
| Hold / setup uncertainty | 8 / 30 ps | in the SDC of both modes | constraints/ |
| Slice cells | about 26,000 (bar 52,000 x 1.5) | 111,351 synthesized, 24,436 flops, 103,295 without buffers and ties (f1n sign-off) | runs/slice-f1.rst |
| Top cells (own logic) | about 17,000 (bar 34,000 x 1.5) | 50,542 synthesized at 6 slices | runs/write-throughput.rst |
| Slice count | 6 to 8, nearest 225,000 instances | 6 | runs/slice-count.rst |
| Slice outline | 3:2 at 53% | 254.9 x 170.6 um die, 53.3% at floorplan, 55% placed (b6) | runs/slice-b6.rst |
| Top outline | 2:1 | 1,036.8 x 518.4 um core (2:1), spine 172.8 um, end regions 64.8 and 177.6 um (u2) | runs/top-route-u1.rst |
| Slice clock at sign-off | clock slew 60 ps (typical), skew at the port registers | passes; latest register 275.5 ps behind the clock pin at the slow corner, skew 46.0 ps (f1n); 270.5 to 327.2 ps (e1) | runs/slice-f1.rst |
| Insertion and skew across the hierarchy | 600 ps, 100 ps | up to 616.8 ps at a media stage gate's tree after the tree step on the 2:1 outline, skew about 129 ps by the tree hook's own figures (u1, not repaired); on the old outline 541.1 and 92.3 ps slow, 386.2 and 96.1 ps fast, both modes, after the tree step's repair (s1a, e1 slice views, placement wires); 571.2 and 75.5 ps slow before repair (t1a) | runs/top-route-s1.rst, runs/top-cts-t1.rst |
| Write throughput | >= 990 lines / 1,000 cycles | 598 (533 without the slice's update queue of four) | bench `test=workload`, `make bench`, runs/write-throughput.rst |
| Incompressible throughput | >= 680 lines / 1,000 cycles | 516 (fresh addresses 460, bound 633) | bench `test=incompressible`, `make bench`, runs/write-throughput.rst |
| Dedup visibility | <= 10 cycles | 8 | bench `test=dedup_visible` |
| Static IR drop | 3% at 1.25x peak (slice share 0.48% at the workload) | slice 0.36%, 2.51 mV (f1n sign-off, estimate on the fakeram power; e1 0.61% and 0.82%); top not run | runs/slice-f1.rst |
| SLVT share | <= 32% | 7.63% of 124,489 logic cells (f1n slice, routed) | `make check-slvt` |
| Coverage | 90% of lines and of branches | slice 99.2% and 98.4%, top 99.3% and 98.6% (pass) | `make bench` (CI), runs/write-throughput.rst |
| Mutants | 26 of 30 and 14 of 20 | slice 27 of 30 and 14 of 20 (pass); top 24 of 30 (open, four of the six survivors cannot change a port and one needs a faulty register file) and 14 of 20 (pass) | `make bench`, runs/write-throughput.rst, runs/bench-coverage.rst |

Figures that rest on the fakeram and fakeregfile models, and every top figure (which rests on slice views
written before the slice is routed), are estimates. The slice's bench and mutant figures are from `make bench` on commit
e3fcbbf (runs/write-throughput.rst), and the top's mutant figures from `make bench-top` on commit 801b336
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
| `make model` | Murphi models, outside CI |
| `make -f flow/flow.mk flow-slice` | the slice to GDS (`flow-slice-gp` stops after global placement) |
| `make -f flow/flow.mk flow-top` | the top, after the slice views |
| `make signoff` | every level to GDS, `signoff run` on both levels and the project checks (hours) |
| `make project-checks` | SLVT share, four-state run, scan shift and clock insertion and skew on `CHECK_STAGE` |

The project's own checks cover what `signoff` does not measure: the SLVT share, a four-state Icarus run in
which no control output is unknown after reset, a scan shift through every chain of a netlist, clock
insertion and skew at each level and across the hierarchy (each slice counted with its own tree from its
view), flat timing across the hierarchy, the IR drop at each slice instance from sign-off's IR maps, and the
memory BIST and TAP run on netlists. Each is seen to fail on a bad case under `tests/cases/`
(`make project-checks-fails`). The SDC does not limit the slew on clock paths, so no clock-slew script is
needed. The scan shift passes on the routed f1n slice (4 chains, 24,436 flops, 64 bits out of each,
`make check-scan-shift FLOW_VARIANT=f1n`) and on e1's. On final netlists the flat timing, IR and BIST checks have not run
yet: they need the top's final netlist too, or were not run on the slice's.

## Open items

- The slice synthesizes to 111,351 cells (f1, with the four-place update queue and the class copies) against
  the bar of 78,000. The stores that the plan fixes or that reissue after a media reset needs hold about
  11,000 flops (runs/slice-count.rst).
- The routed f1n slice misses setup by 24.9 ps on 208 endpoints at sign-off (TNS -1.32 ns), with +5.2 ps at
  global route after its repair. The class copies and the held byte select took e1's two causes off the
  list, and the loss now sits on two other wide selects, the owner's held source register into the packer
  and the fetch's first-entry compare into the windows, whose buffer trees grow about 30 ps in detailed
  route (runs/slice-f1.rst). Fourteen pins were over the 320 ps slew limit, worst 343.6 ps at the scan
  enable of the confirm stage's line gate copies. On main's RTL (f2) those selects are split and copied,
  global route's repair checks slew at a 35% margin, and sign-off's timing checks alone read -7.68 ps on
  36 endpoints (the metadata cache's wb_state into a sequencer ring gate copy) with no slew miss
  (runs/slice-f2.rst).
- The timing ECO (flow-slice-eco) routed once, on e1 (e1e): its repair with buffering reached +0.004 ps on
  sign-off's SPEF and its second route attempt ended clean in 26 minutes, but the final report gave
  -48.25 ps, worse than e1's -23.5 ps (runs/slice-e1.rst). On f1n (f1e, sizing only, 45 slew buffers) the route came clean and the final
  report read -70.0 ps against -24.9 ps, behind a slew buffer placed by estimate that drives 98 loads over an
  86 ps wire (runs/slice-f1.rst). A route of every net from the guides (`FLOW_ECO_FULL_ROUTE=1`) has not been
  run.
- The project's own model of the set-reset flop acts only on a falling edge, so the project's own builds
  fail one random start of three (runs/bench-coverage.rst). Sign-off's gate-level runs pass on f1n's final
  netlist.
- The top (s1, e1 slice views, 101.5 um spine) did not route: global route on its tree left about 21,000
  of overflow, mostly horizontal, where 4,252 nets cross the spine against about 3,900 tracks
  (runs/top-route-s1.rst). The outline is now 1,036.8 x 518.4 um of core (2:1) with a 172.8 um spine,
  a 64.8 um west end and a 177.6 um east end. Scratch global routes of the u1 and u2 placements end
  without overflow, but u2 places at -109.7 ps (TNS -17.6 ns), the trees on this outline reach 612 to
  617 ps at register-file and media stage-gate taps against the 600 ps cap, and u1's setup after the tree
  was -280.4 ps when its repair was stopped (runs/top-route-u1.rst).
- After its tree the top meets the insertion cap and the skew limit across the hierarchy (541.1 and
  92.3 ps slow, 386.2 and 96.1 ps fast, s1a), with the gates kept whole on trees built by the tree hook,
  each root beside its gate. Setup misses by 38.5 ps on the response gate's enable after the capped
  repair, and 257 `host_rsp_data` outputs miss by up to 23.6 ps (TNS -2.02 ns). Hold at the fast corner
  misses by 28.0 ps on the response registers, where the flow's own hold repair reports +15.0 ps. In
  shift mode `scan_en` and `trst_n` miss the 900 ps bound between clocks by up to 3,795 ps, because it
  counts the tester's input budget.
- Write throughput is 598 lines per 1,000 cycles against 990. A run of 32 ascending lines goes to one home,
  and 32 writes in flight over a mean write latency of 49 cycles allow only about 650. The slice's update
  queue has four places, but the home's return loop (two credits over five cycles) carries at most 0.4
  returns a cycle, and a third return credit needs a second line register per slice in the top, which its
  size bar does not allow (runs/write-throughput.rst).
- The top's mutant draw over all modules misses its bar at 24 of 30. Four of the six survivors cannot change any
  port. A fifth is the BIST fail bit of one register file, which only a faulty macro sets, and the bench may not
  reach inside the design to plant one. The BIST and TAP check sets that bit with a faulty model of its own
  (`make check-bist-tap-regfile-fails`), and sign-off's faults check patches a stuck bit into the bench's
  register-file model, which the bench's `bist` run reports. Neither counts in the mutant runs, which use the
  sound models. signoff/pending gives the reason for each survivor.
- The twelve bench runs (233,769 cycles) take 41.9 s at the slice level and 44.7 s at the top level against
  the 40 s that sign-off allows, at a load average of 13 to 20 on 15 cores. The write-back order adds its
  cycles where homes wait for an epoch to reuse a slot, and no run could be shortened without dropping a
  case.
- Review finding 17 (block reclaim) is not fixed. Finding 19 (mapping written before its data) is fixed
  with the epochs of the specification's write-back order, covered by its own Murphi model, the unit
  benches of the metadata cache, owner and slice (with the epoch port checks), the order check of every bench
  run and the `write_order` run. Finding 16 (allocation after
  reset) is fixed with an allocation limit record in block 0 of each region, covered by the owner unit bench,
  the pipeline model and the bench's `reset_core` and `incompressible` runs.
- CI took 32 minutes (1,915 s) with its 15-core split in the clean-clone run of commit 89dbdfa, beside a slice
  detailed route at 12 threads and other runs, and 32 minutes on 8 cores (`CI_CORES=8`) at commit 5613dba, against
  about 20. A run on a quiet machine has not been made (runs/ci-time.rst).
