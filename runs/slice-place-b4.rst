Slice placement after the first timing fixes (b4)
=================================================

Variant ``b4`` is the RTL of commit "Register the slice's read hand-off,
confirmation compare and owner responses" (109,987 synthesized cells, 25,350
flops), placed like b3 with 4 threads
(``make -f flow/flow.mk flow-slice-place FLOW_VARIANT=b4 FLOW_NUM_CORES=4``).

.. code-block:: text

   Outline: cells 17186.1 um2, macros 5769.5 um2, core 254.88 x 170.64 um,
   die 259.20 x 174.96 um, utilization 52.8%
   global placement: overflow 0.0985 at iteration 1324
   Design area 23624 um^2 54% utilization.

.. image:: ../doc/images/cdf_slice_placed.png
   :width: 600

OpenSTA at the slow corner with the flow's SDC and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - b3 WNS (ps)
     - b4 WNS (ps)
     - b3 TNS (ns)
     - b4 TNS (ns)
   * - resize
     - -181.6
     - -104.1
     - -112.9
     - -73.4
   * - detailed placement
     - \-
     - -100.8
     - \-
     - -73.6

Every group that led b3 is gone from the list. The groups under -45 ps after
resizing are now:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Worst (ps)
   * - write-back tag to write-back address (metadata cache)
     - 6
     - -104.1
   * - input queue head to the compressor's first stage
     - 36
     - -91.2
   * - media response register to the metadata cache
     - 36
     - -85.2
   * - ``META_BASE`` register to the fill address
     - 5
     - -79.6
   * - fetch to the decompressor's first stage
     - 24
     - -70.2
   * - region size register to the packer and owner
     - 41
     - -68.8
   * - confirmation to the owner
     - 424
     - -61.0

Two of them are the 40-bit mapping-block address sums (``META_BASE`` plus the
block index) behind a select, which want a stage of their own, and the region
limit compare wants a precomputed flag. The goal of -45 ps is not met, and the
clock tree was not built on b4.
