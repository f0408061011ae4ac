Slice placement after the size cuts (b3)
========================================

Variant ``b3`` is the RTL of commit "Fix release counting, speed up the home
and shrink both levels" (108,873 synthesized cells, 24,990 flops), taken
through synthesis, floorplan and placement with 4 threads
(``make -f flow/flow.mk flow-slice-place FLOW_VARIANT=b3 FLOW_NUM_CORES=4``).

.. code-block:: text

   Outline: cells 16934.3 um2, macros 5769.5 um2, core 252.72 x 168.48 um,
   die 257.04 x 172.80 um, utilization 53.3%
   global placement: overflow 0.0991 at iteration 1875
   Design area 23483 um^2 55% utilization.

.. image:: ../doc/images/cdf_slice_placed.png
   :width: 600

Timing after resizing, with the flow's SDC and placement parasitics
(OpenSTA at the slow corner, ideal clocks):

.. code-block:: text

   worst slack max -181.58
   tns max -112918.80

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints under -45 ps
     - Worst (ps)
   * - input queue to input queue (count)
     - 7
     - -181.6
   * - input queue to metadata cache
     - 182
     - -174.3
   * - input queue to the UPD input, ``in_credit``, ``msg_in_credit``
     - 6
     - -125.2
   * - fingerprint table entry pointers to the table and owner
     - 76
     - -112.2
   * - media response register to the owner
     - 369
     - -61.0

The worst path runs 28 levels from the input queue's count through its
compare and the metadata cache's acceptance back into the count. The queue
hands its head straight to the metadata cache, whose acceptance depends on
the slot state of the same cycle. The next RTL change registers that hand-off
and precomputes the counts and credits.

Compared with the first placement (-303 ps) and r2 (-183 ps once ``scan_en``
had its shift budget), the worst slack is about the same as r2, but the misses
now sit in the input queue and the metadata cache rather than in the read
path. The clock tree was not built on b3 in the flow; a scratch tree is
described in the r2 clock-tree record.
