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

We keep ``NUM_SLICES = 8`` for now. The top floorplan, its power grid and the
first top placement were built for two rows of four, and the bench was only
made to serve 6, 7 and 8 slices late in this round. The rule gives 6, and the
change is listed as an open item (``num_slices``) together with the cell
counts, which go back to the RTL. The largest stores that the plan did not
count are the sequencer's two-block write-out buffer (4,096 flops), the input
queue (2,360), the fetch windows (2,590) and, at the top, the read-return merge
queues (8 slices x 2 x 520 flops).
