Top g1p: the top of main's RTL with the register-file grid mend
===============================================================

g1p is the top of main's RTL on the views of the g1g slice, built from
synthesis with main's flow after the register-file grid mend of commit
890cdbd (runs/top-g1g.rst, "Grid connectivity at the register files").
g1p reads g1g's views, written one corner a session from g1g's
``6_final``. g1p has been built three times, each on a machine whose build
folder was empty at its start: the first read the views of the g1g slice
rebuilt before it; the second and third read g1g's kept views
(``flow/views/g1g``), written into the top's slice folder by the first
command below, while the slice was built again beside the top
(runs/slice-g1.rst). Every top stage runs at 14 threads::

   make -f flow/flow.mk flow-slice-views-restore FLOW_VIEWS=g1g FLOW_VARIANT=g1p
   make -f flow/flow.mk flow-top-orfs-floorplan FLOW_VARIANT=g1p FLOW_NUM_CORES=14
   make -f flow/flow.mk flow-top-orfs-place FLOW_VARIANT=g1p FLOW_NUM_CORES=14
   make -f flow/flow.mk flow-top-orfs-do-cts FLOW_VARIANT=g1p FLOW_NUM_CORES=14
   make -f flow/flow.mk flow-top-orfs-do-5_1_grt FLOW_VARIANT=g1p FLOW_NUM_CORES=14

Its figures rest on the slice views and on the fakeram and fakeregfile
models, so they are estimates.

Synthesis and floorplan
-----------------------

* Synthesis takes 2 to 3 minutes. Its netlist is the same file, byte for byte,
  as that of a scratch top synthesized on views of the slice's floorplan.
* The outline is g1g's: six slices of 257.04 by 172.80 um in three
  columns, a core of 1,036.80 by 518.40 um, a spine of 172.80 um, and ends
  of 64.80 and 177.55 um.
* The register file columns stand at x = 874.368, 893.160, 908.388 and
  925.560 um (the old placement, on the scratch floorplan: 874.368, 891.324,
  908.388 and 925.344 um), each under a VSS
  and VDD pair of the core's M7 straps. The grid step's check counts 11 M6
  to M7 vias on each net over each of the sixteen files and passes.

Placement
---------

The three builds read the same figures; only their times differ with the
machine:

.. list-table::
   :header-rows: 1

   * - Step
     - First build
     - Second
     - Third
   * - global placement
     - 1 h 4 min
     - 43 min 34 s
     - 1 h 8 min 28 s
   * - placement repair
     - 13 min
     - 7.5 min
     - 12 min 51 s
   * - detailed placement
     - 10 min
     - 6.5 min
     - 10 min 19 s

* Global placement runs 13 routability rounds and ends at a weighted
  congestion of 1.0754 (g1g: 20 rounds, 1 h 41 min at 8 threads, 1.14), at
  53% utilization. It uses about 1.5 cores of its 14 threads.
* The flow's report after detailed placement (``3_detailed_place.rpt``,
  both corners in one session) reads -39.71 ps of setup with a TNS of
  -233.67 ps (g1g: -35.38 ps, -0.22 ns), against the specification's
  -45 ps after placement.

Tree (third build)
------------------

The tree step took 43 min 20 s. The media clock was balanced from 136.1 to
54.7 ps of skew with 78 delay buffers (g1g: 132.0 to 54.6 ps with 84). The
setup repair on the worst 5% went from -167.7 to -147.0 ps on the flow's
estimate, and the hold repair added 10,843 buffers (g1g 10,489) and ended at
+15.0 ps with both corners in one session.

OpenSTA on ``4_cts`` (``make -f flow/flow.mk flow-top-stage-timing
FLOW_VARIANT=g1p FLOW_STAGE=4_cts``, placement parasitics, functional mode,
one corner a session):

* slow corner: setup -144.4 ps, TNS -11.34 ns (g1g -124.7 ps, -7.08 ns).
  Worst are the response gate's enable from ``host_rsp_ready``
  (-144.4 ps) and media port 0's outbound stage gate from slice 0
  (-137.5 ps). The TAP's reset recovery from ``trst_n`` reads -40.8 ps
  (``u_tap.state[0]`` -31.7 ps).
* fast corner: hold -15.4 ps, TNS -6.54 ns (g1g +14.9 ps), on the host
  intake's ``skid_data`` and ``t0_data_n`` registers from the
  ``host_req_data`` ports. Their input delay counts from the mean arrival of
  ``clk``, which this session puts at 280.1 ps at the fast corner, while the
  registers' clock arrives at 359.4 ps. The flow's own repair, with both
  corners in one session, saw these paths at +15.0 ps or better; which
  arrival that session gave the ports was not read.

``make check-clock-tree-top FLOW_VARIANT=g1p CHECK_STAGE=4_cts`` (placement
parasitics, both modes alike):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (ps)
     - Skew (ps)
   * - clk, slow
     - 612.2 (fail; ``g_slice_reset[0].u_reset.u_stage``)
     - 97.5 (pass)
   * - clk, fast
     - 429.6 (slice 5's pin and its view's tree)
     - 111.0 (fail: slice 5 against a crossbar register)
   * - media_clk, slow
     - 349.4
     - 54.2 (pass)
   * - media_clk, fast
     - 222.9
     - 51.8 (pass)

Global route (third build)
--------------------------

The stage took 1 h 3 min (9.4 GB at the peak). The router took 25 min 19 s
(12 extra iterations) and left no overflow, with 4.70 m of wire and
1,167,794 vias (g1g: 34 minutes, 4.74 m). Before its repairs the flow read
-436.8 ps (TNS -104.2 ns; g1g -416.3 ps, -106.1 ns). The slew repair took
20 minutes (667 buffers on 472 nets), the capped setup repair 4 minutes
(-194.8 to -174.3 ps on the worst 5%), and the second slew repair left 9
slew violations unrepaired. The incremental route after them wrote no
congestion report. The flow's report after the stage (both corners in one
session): setup -174.88 ps, TNS -39.0 ns, hold -28.10 ps, TNS -1.32 ns.

OpenSTA on ``5_1_grt`` (``make -f flow/flow.mk flow-top-stage-timing
FLOW_VARIANT=g1p FLOW_STAGE=5_1_grt``, global-route parasitics, functional
mode, one corner a session):

* slow corner: setup -157.8 ps, TNS -40.1 ns (g1g -186.8 ps, -34.8 ns).
  Worst are the response gate's enable (-157.8 ps) and media port 0's
  outbound stage gate (-135.4 ps). The TAP's reset recovery from
  ``trst_n`` reads -68.1 ps (g1g -46.0 ps).
* fast corner: hold -55.3 ps, TNS -51.3 ns (g1g -31.4 ps, -1.15 ns), on the
  host intake's ``t0_data_n`` and ``skid_data`` registers from the
  ``host_req_data`` ports. The ports' minimum input delay counts from the
  mean arrival of ``clk`` (347.0 ps in this session), and the intake
  registers' clock arrives at 485.6 ps. Media port 0's inbound register
  file reads -39.0 ps on ``media_clk``.

``make check-clock-tree-top FLOW_VARIANT=g1p CHECK_STAGE=5_1_grt``
(global-route parasitics, both modes alike):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (ps)
     - Skew (ps)
   * - clk, slow
     - 708.3 (fail; ``g_region[0].base[17]``)
     - 144.7 (fail, against slice 1's pin)
   * - clk, fast
     - 523.8 (slice 3's pin and its view's tree)
     - 146.0 (fail, against a return merge register)
   * - media_clk, slow
     - 390.1
     - 89.2 (pass)
   * - media_clk, fast
     - 259.1
     - 83.1 (pass)

.. figure:: ../doc/images/cdf_top_g1p_grt.png

   g1p after global route (``make -f flow/flow.mk flow-top-picture
   FLOW_VARIANT=g1p FLOW_STAGE=5_1_grt``).

Detailed route, first iteration (third build)
---------------------------------------------

The detailed route ran from ``5_1_grt`` at 14 threads with
``FLOW_EXTRA='DETAILED_ROUTE_END_ITERATION=0
SKIP_ANTENNA_REPAIR_POST_DRT=1'`` (``flow-top-orfs-do-5_2_route``), which
stops after the router's first iteration, so that the database is written
before the session's end. Beside it ran the g1 slice's detailed route, fill
and final steps at 10 threads. The first iteration left 36,808 violations
(g1g: 38,466), with 4,420,365 um of wire and 1,266,290 vias; the step took
1 h 41 min (the router 1 h 32 min) and 21.4 GB at the peak. The database
with its violations is ``5_2_route.odb``. Fill, the final step, sign-off
and the checks below have not run on it.

Continuing a stopped detailed route
-----------------------------------

``flow/scripts/route_continue.tcl``, which ``make -f flow/flow.mk
flow-top-route-continue`` runs on a route that stopped at
``DETAILED_ROUTE_END_ITERATION``, was run on the platform's gcd example
(``$FLOW_HOME/designs/asap7/gcd``, 2 threads, a scratch folder, the script
of commit ae61abd). The example was routed with
``DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1`` and
stopped with 63 and then 9 violations; its ``5_2_route.odb`` was moved to
``5_2_route_partial.odb``, as the target does, and ORFS's ``run`` target
ran the script (``RUN_SCRIPT``, ``HAZEBROUCK_ROUTE_END_ITER=20``). The
router assigned tracks again, read 13 violations after each of its first
three iterations and none after the fourth, and wrote ``5_2_route.odb``
with 763 um of wire. The project's target itself has not run on either
level.

Not run
-------

The detailed route past its first iteration (``make -f flow/flow.mk
flow-top-route-continue FLOW_VARIANT=g1p`` continues it on its database),
the final step and report, an ECO round, the top's sign-off with its
crossing check and gate-level runs, ``make check-scan-shift-top``, the clock
check of clk and media_clk on extracted parasitics, flat timing, the IR map
and the BIST and TAP run on the final netlist have not run on g1p. At the
pace of its third build, the top from synthesis to the end of its
detailed route and sign-off takes longer than one session (synthesis to
global route 3 h 24 min; the first detailed-route iteration 1 h 41 min;
u3's first four iterations took 2 h 10 min at 13 threads and still left
1,737 violations, and u3's final report alone took 19 minutes). Its databases
up to the partial ``5_2_route.odb`` stand in the build folder of the machine
that made them.
