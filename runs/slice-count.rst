Slice count after the first synthesis
=====================================

The first synthesis of each level gave these counts (slice: see the synthesis
record; top: ``make -f flow/flow.mk flow-top-synth`` with the slice as a hard
macro, eight slices):

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops
     - Plan
   * - slice
     - 118,227
     - 26,374
     - 26,000 cells
   * - top (own logic)
     - 78,405
     - 23,834
     - 17,000 cells

Placement adds taps, port buffers and repair buffers, so a placed slice holds
about 126,000 cells (125,992 counted by the early sign-off run on the placed
slice). The placed instances of all levels then come to about 0.84 million with
6 slices, 0.97 million with 7 and 1.09 million with 8, against the planned
225,000. Every count is far from the plan, and 6 comes nearest.

We first kept ``NUM_SLICES = 8``, because the top floorplan, its power grid
and the first top placement were built for two rows of four.

Second synthesis and the choice
-------------------------------

Both levels were then cut down (commit "Fix release counting, speed up the
home and shrink both levels"). ORFS synthesis gave:

.. list-table::
   :header-rows: 1

   * - Level
     - First synthesis
     - Second synthesis
   * - slice
     - 118,227 cells (121,013 on the RTL just before the cuts)
     - 107,900 cells, 24,899 flops
   * - top (own logic)
     - 78,405 cells at 8 slices (65,056 at 6)
     - 50,105 cells, 16,021 flops at 6 slices

With about 8% added by placement, the placed instances of all levels come to
about 0.75 million with 6 slices, 0.87 million with 7 and 0.99 million with 8.
6 comes nearest 225,000, so ``NUM_SLICES`` now defaults to 6 and every bench
run passes at 6. The top rows hold three slices each. At three columns a 2:1
outline leaves a spine only about a sixth of a slice width tall, too thin for
the buses and the register files, so the top outline script holds the spine
at 100 um at least and the top becomes less wide than 2:1 (see the top
floorplan record).

The slice stays over its size bar (78,000 synthesized cells). The stores that
the plan fixes or that reissue after a media reset needs (the four-place input
queue, the packer tails, the two write-out blocks and the fetch windows) hold
about 11,000 flops, and each flop costs about two further cells for its load
enable and scan. This is listed as ``slice_size``.
