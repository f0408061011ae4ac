Slice g1: the slice of the BIST and stream-order mends
======================================================

g1 is the slice built from synthesis on the RTL of commit 1d7179c, whose slice
differs from f2's in one place: a slice takes ``META_BASE`` from the DROP of
its barrier once its own mapping slots are written back, instead of from a
configuration write at the head of its input queue. Every hook and setting is
main's, with 8 threads::

   make -f flow/flow.mk flow-slice FLOW_VARIANT=g1 FLOW_NUM_CORES=8

Synthesis to the tree
---------------------

* Synthesis gives 114,032 cells (f2 114,684) and 21,113 um2.
* Detailed placement ends at -7.32 ps, TNS -7 ps on one endpoint (f2 -2.9 ps
  and -18 ps), with 23,297 um2 placed (55%).
* The repair after the tree started at -214.9 ps on the clock gate copies of
  the sequencer's write-out ring and ended at -11.1 ps against its 30 ps
  margin, so +18.9 ps (f1 +18.9 ps, f2 +30.2 ps). Hold repair added 7,375
  buffers (f2 7,938). The stage took 18 minutes.
* The flow's own report after the tree (``4_cts_final.rpt``) reads -195.1 ps
  and TNS -72.2 ns, on the ``mreq_data`` outputs with no clock latency on the
  capture side. The SDC that the stage wrote gives every port delay a
  reference pin, and OpenSTA on ``4_cts.odb`` with that SDC and placement
  parasitics at the slow corner reads +23.5 ps and no TNS, with +115.6 ps on
  ``mreq_data[184]``. The report's figure is not the stage's timing.

Global route
------------

The first global route left no overflow (M2 58.4%, M3 56.1%, M4 45.9% used)
and read -15.76 ps, TNS -565 ps, before its repair. The slew repair put 353
buffers on 209 nets and the setup repair took the path to +5.28 ps against its
5 ps margin, removing one buffer on the way. The router then stopped at its
first reroute:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (293, 130) usage=65534 limit=2600

The usage had wrapped below zero. The first time, the reroute was the hold
repair's first move, in the incremental session of the other repairs; after
the hold repair was given a session of its own (1e3e8a3), it was the end of
the first session, on the same edge. Both times the setup repair had removed
one buffer. Its removal merges two routed nets, the likeliest of the repair's
moves to leave a route counted twice (not shown), so the repair at global
route no longer removes buffers (0fcf6f1). The stage was run
again from the tree's database.

With the buffers kept, the setup repair made the same moves less the removal
(16 resized, 7 inserted, 2 pin swaps) and ended at +5.28 ps against its
margin again, the slew repair after it fixed 7 nets, and the hold repair in
its own session added 255 buffers on 230 endpoints. The stage then read
+4.09 ps of setup and +14.85 ps of hold with no TNS, and took 34 minutes
(``5_1_grt.log``). Detailed routing started from it at 8 threads.

.. figure:: ../doc/images/cdf_slice_g1_5_1_grt.png

   g1 at global route (``make -f flow/flow.mk flow-slice-picture FLOW_VARIANT=g1
   FLOW_STAGE=5_1_grt``): the seven macros along the north edge as on f2, with
   the power grid over the standard-cell rows.

Detailed route
--------------

The first detailed route at 8 threads left 39,526 violations after its first
iteration, in 38 minutes with a peak of 38.5 GB, and was stopped in its second
to leave the machine to CI. The route was run again from the global-route
database at 10 threads (``make -f flow/flow.mk flow-slice-orfs-do-5_2_route
FLOW_VARIANT=g1 FLOW_NUM_CORES=10``, then the fill and final stages with
``do-5_3_fillcell``, ``do-finish`` and ``do-gds``), beside a top placement at
4 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations after it
     - 39,526
     - 5,912
     - 4,054
     - 117
     - 0

It took 2 h 10 min with a peak of 39.5 GB (f2: 107 minutes to zero in six
iterations at 10 threads).

The flow's final report (both corners in one session) reads -18.20 ps of
setup with a TNS of -139.5 ps, +9.56 ps of hold and no slew or capacitance
violation, at 59% utilization. The worst path runs from
``u_owner_rsp.q[259]`` into the fetch window's ``stored_low[1]``, through an
``AOI211x1`` that drives 11 fF at 215 ps of slew::

   Startpoint: u_owner_rsp.q[259]$_DFF_P_
   Endpoint: u_owner.u_fetch.g_window[0].stored_low[1]$_DFF_P_
     _155284_/Y (AOI211x1_ASAP7_75t_L)   92.69  1054.51 ^
                                        -18.20   slack (VIOLATED)

Threshold-swap ECO (g1g)
------------------------

g1g is the committed threshold-swap ECO on g1's routed database, with the
slow-corner SPEF from sign-off's extraction of g1
(``signoff run signoff/cdf_slice.toml -D variant=g1 --only parasitics``)::

   make -f flow/flow.mk flow-slice-eco FLOW_ECO_FROM=g1 FLOW_VARIANT=g1g \
     FLOW_ECO_SPEF=build/signoff/g1-px/parasitics/SS.spef FLOW_NUM_CORES=6 \
     FLOW_ECO_SETUP_MOVES=vt_swap FLOW_ECO_SETUP_MARGIN=8 FLOW_ECO_SLEW_REPAIR=0

With the SPEF the ECO read -18.20 ps and a TNS of -139.5 ps on 96
endpoints, as the flow's report. The repair swapped 12 cells from LVT to
SLVT (the ``AOI211x1`` above, four ``AO21x1``/``AOI21x1``, one ``OA211x2``,
five buffers and the scan flop ``u_meta_cache.u_ret_queue.count[1]``), for
+8.31 ps on its own estimate and +1.10 ps with the SPEF read again. The route
step applied the swaps with ``swapMaster``, so every wire stands and no net
was routed again. The final report of g1g reads +1.10 ps of setup, no TNS,
and +9.56 ps of hold, as g1.

.. figure:: ../doc/images/cdf_slice_g1g_route.png

   The routed g1g slice (``make -f flow/flow.mk flow-slice-picture
   FLOW_VARIANT=g1g FLOW_STAGE=6_final``).

Sign-off of g1g
---------------

``signoff run signoff/cdf_slice.toml -D variant=g1g -j 6 --record`` (signoff
1.6d, on main's RTL at commit c9656ba, 2 h 13 min beside a CI run on 8 cores
and a top placement on 4) ends::

   SIGNOFF FAIL cdf_slice (not signed off): 22 passed; failed: clocks, sdc,
   constrained, exceptions; open: size

The four failures are one error: the OpenROAD session that reads the SDC at
the slow corner in functional mode (``timing/func/SS/audit.log``) had not
finished after its 60 minutes on the loaded machine, so no figure of those
checks was read. On f2g the same session finished within the run. Those four
checks were started again alone on an idle machine
(``--only sdc,exceptions,clocks,constrained --out build/signoff/g1g-sdc``,
4 jobs). Alone they ended (signoff 1.6d, same commit, 4,235 s)::

   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   figures: timed_endpoints=1.0687e+05 exceptions=2 excepted_endpoints=0

With the 22 checks of the whole run, g1g passes 26 checks, and only size
stays open (see the pending rows).

.. list-table:: Sign-off of f2g and g1g
   :header-rows: 1

   * - Figure
     - f2g
     - g1g
   * - setup, func SS (ps)
     - +2.78
     - +1.10 (``u_owner_rsp.q[259]`` to the fetch window's ``stored_low[1]``)
   * - hold, func FF (ps)
     - +8.06
     - +9.72
   * - static IR drop, VDD and VSS (limit 0.48%)
     - 0.33%, 0.40%
     - 0.38%, 0.30% (2.68 mV)
   * - power at the workload (mW)
     - 66.99
     - 69.43
   * - cells, buffers and ties aside (bar 78,000)
     - 106,390
     - 105,830
   * - synthesized cells
     - 114,684
     - 114,025
   * - wire length (m)
     - 1.068
     - 1.071

LVS, DRC (94 of 468 windows), routing, gate-level runs (24 of 24), the
netlist-to-RTL comparison, electrical, corners, crossings, macros, IR, power,
the bench (its runs took 84 s), coverage and mutants pass. Power and IR rest on
the fakeram models and are estimates.

Views
-----

The views were written from g1g's ``6_final`` one corner a session (``make
-f flow/flow.mk flow-slice-views FLOW_VARIANT=g1g``). Against the views of
g1's global-route database (written as ``g1e`` for an early top) the pins are
the same, and the obstructions start at x = 1.045 um in place of 2.16 um,
because routed wires reach further west.

Project checks of g1g
---------------------

The project's own checks on g1g's final database and netlist (commit
c9656ba, ``make check-slvt check-clock-tree-slice check-scan-shift-slice
CHECK_LEVELS=slice FLOW_VARIANT=g1g``):

* ``make check-slvt``: 9,792 SLVT of 126,290 logic cells, 7.75% (limit 32%),
  PASS.
* ``make check-clock-tree`` (sign-off's extracted parasitics, clk, 24,543
  sinks): insertion 339.9 ps at the slow corner and 237.6 ps at the fast
  one, skew 70.1 and 63.5 ps, the same in functional and shift mode (limits
  600 and 100 ps), PASS in all four.
* ``make check-scan-shift``: four chains of 6,134 flops each, every one of
  the 24,536 scan flops on a traced chain, 64 bits out of each after 6,134
  cycles, PASS.

Rebuilds on new machines
------------------------

The machines that held g1 and g1g's databases were replaced three times, and
both were built again each time with the commands and thread counts above:
``make -f flow/flow.mk flow-slice-cts`` and ``flow-slice-orfs-do-5_1_grt``
at 8 threads, ``do-5_2_route`` to ``do-finish`` at 10, sign-off's
extraction of g1 (``--only parasitics``), the ECO at 6 and the views one
corner a session. The first rebuild was of main at commit 3d06d27 (flow and
slice RTL as above), the second of dfb40b6 and the third of dfb40b6 again,
beside a build of the top g1p (runs/top-g1p.rst). Every figure read matches
the first build:

* global route: -15.76 ps and TNS -564.92 ps before its repairs, +4.09 ps of
  setup and +14.85 ps of hold after them;
* detailed route: 39,526, 5,912, 4,054, 117 and 0 violations after its five
  iterations, with a peak of 40.4 to 40.5 GB;
* g1's final report: -18.20 ps, TNS -139.52 ps, hold +9.56 ps;
* the ECO: -18.20 ps read with the SPEF, +8.31 ps on its own estimate, 12
  swaps of the cells listed above (``6_0_eco_swaps.txt``), and +1.10 ps
  with the SPEF read again; g1g's final report reads +1.10 ps of setup and
  +9.56 ps of hold.

.. list-table::
   :header-rows: 1

   * - Step
     - First rebuild
     - Second
     - Third (beside the top)
   * - synthesis to the tree
     - \-
     - 33 min
     - 59 min
   * - global route
     - 25 min
     - 16 min
     - 29 min
   * - detailed route
     - 1 h 48 min
     - 1 h 1 min
     - 2 h 14 min
   * - the whole rebuild, to the views
     - \-
     - 2 h 27 min
     - 4 h 38 min

The kept views (``flow/views/g1g``) were written from the second rebuild.
The third rebuild's views, compared with them byte for byte (``make -f
flow/flow.mk flow-slice-views-compare FLOW_VIEWS=g1g``), are the same in all four files.

The sign-off of g1g was not run again on the rebuilt database.

Not run
-------

* The top on g1g's views, g1p, has run through its first detailed-route iteration
  (runs/top-g1p.rst). An early top on the g1e views
  (g1's global-route database, estimated parasitics, ``FLOW_VARIANT=g1e``,
  4 threads) synthesized to 50,836 cells with its 22 macros. Its global
  placement in the routability mode ran 30 rounds in 3 h 12 min beside the
  slice's route and sign-off (v1: 16 rounds in 62 minutes). Detailed
  placement ended at -52.14 ps with a TNS of -0.73 ns (the flow's report; v2
  -193.7 ps and -1.6 ns). The tree step took 89 minutes and added 11,802 hold
  buffers, and the flow's report after it reads -496.2 ps (TNS -243.5 ns),
  which was not read again with OpenSTA on the stage's SDC. Its global route
  was stopped at the session's end, so the clock layer range and the spine
  congestion remain unmeasured.
