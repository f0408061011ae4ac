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

Detailed routing at 8 threads left 39,526 violations after its first
iteration (f2 39,505 at 10 threads), in 38 minutes with a peak of 38.5 GB. It
was stopped in its second iteration to leave the machine to CI at landing,
at half of it with 29,296 violations counted so far. Not run on g1: the rest of the detailed route, the final
report, the views, sign-off, and any top on g1's views.
