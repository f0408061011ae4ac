Slice b9: gate enables from flops with gates that have no tree
===============================================================

Variant ``b9`` is the rt4 RTL (gate enables taken from flops, see
:doc:`slice-rt4`) with the slice's new tree settings (gate copies within
30 um, upsized to ``ICGx3_ASAP7_75t_R`` and given no tree of their own, see
:doc:`slice-c1`), run with ``make -f flow/flow.mk flow-slice-cts
FLOW_VARIANT=b9 FLOW_NUM_CORES=4``. The RTL is that of commit dc5338a, before
the allocation limit and the top's return select were merged.

Tree and repair
---------------

The placement repeats rt4's (WNS -82.0 ps, TNS -35.3 ns, 22,929 um2). One
``BUFx4`` ahead of the register tree took the gated registers from 17.3 ps
after the free ones to 8.4 ps before them at the median, and the post-tree
repair then ended at::

   tns max -6.55
   worst slack max -2.07
   worst slack min 15.00
   [INFO RSZ-0032] Inserted 5583 hold buffers.

.. list-table:: After the tree and repair (slow setup, hold at the 15 ps margin, flow mode)
   :header-rows: 1

   * - Figure
     - b7 (old RTL, old tree)
     - rt4 (new RTL, old tree)
     - c1 (old RTL, new tree)
     - b9 (new RTL, new tree)
   * - setup WNS (ps)
     - -173.8
     - -14.3
     - -151.0
     - -2.1
   * - setup TNS (ns)
     - -11.3
     - -0.1
     - -10.7
     - -0.007
   * - hold buffers
     - 9,728
     - 10,985
     - 10,221
     - 5,583
   * - cells
     - 122,561
     - \-
     - 117,866
     - 118,637
   * - design area (um2)
     - 24,540
     - 24,580
     - 23,588
     - 23,628

The two changes add up, and the hold buffers halve once the gated registers
hang directly on their gates.

Global route
------------

Global routing did not converge and was stopped in its extra iterations.
Its congestion reports put every overflow within 10 um of the south edge,
west of x = 125 um, where the message and write broadcast ports leave the
slice on M3 and M5::

   congestion-5.rpt   6051 gcell overflow, 6047 of it vertical
   congestion-15.rpt  5651 gcell overflow, 5639 of it vertical

This run also carried a trial region adjustment of 0.25 on M3 and M5 in a
12 um band along that edge, meant to give the port row back the platform's
derate. It made the row worse: c1 with the same layer adjustments and no
band overflowed by 393 in the same place (:doc:`slice-b8`), and b8 on the
old tree not at all. The band is not kept. The port row needs room of its
own, for example a partial placement blockage along the south edge, before
the next route.
