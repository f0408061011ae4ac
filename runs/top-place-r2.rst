Top placement with six slices (r2)
==================================

The top was synthesized at ``NUM_SLICES = 6`` against the r2 slice abstract
(LEF and Liberty written from r2's ``3_place``, ideal clocks, so every top
figure here is an estimate) and placed with 4 threads, without timing or
routability driving, to check the six-slice floorplan.

.. code-block:: text

   50105 1.63E+05 cells
   Outline: 6 slices of 267.84 x 179.28 um in 3 columns, core 827.28 x 460.08 um (1.80:1), spine 101.52 um
   Scan swap: 15835 flops swapped, 186 left off the chains
   Scan chain 24 (clk): 7674 flops
   Scan chain 25 (clk): 7674 flops
   Scan chain 26 (media_clk): 487 flops
   Scan chain 27 (tck): 0 flops

.. image:: ../doc/images/cdf_top_placed.png
   :width: 700

Faults found and fixed
----------------------

* The scan stitcher took the top's chains from port 32, the first free port
  with eight slices, and stopped at ``scan_in[32]``, which six slices do not
  have (``invalid command name "NULL"`` after global placement). The top's
  chains now take the last scan ports.
* The detailed placer failed its row check on 5,376 end and tap cells left in
  the 12 um channels between slices (``DPL-0004 Placed in rows check failed``,
  ``DPL-0033``). The rows beside the slices are now removed before the tap
  cells, so the channels hold nothing but the grid.
* With routability driving, global placement diverged at overflow 0.23 after
  31 minutes (``GPL-0323``). The run above without it reached 0.087.

Timing after resizing and detailed placement
--------------------------------------------

ORFS repairs only slew and capacitance at placement (23,589 buffers), and
timing repair waits for the clock tree. OpenSTA on ``3_5_place_dp`` with the
flow's SDC and placement parasitics:

.. code-block:: text

   worst slack max -801.29
   tns max -794703.31
   g_slice[3].u_slice/mrsp_data[136] (cdf_slice)  821.62 1622.91 -801.29 (VIOLATED)

The worst paths are the media response bus from its register in the middle
of the spine to the six slices: one inverter drives the six slice pins on a
net of 176 fF with a 4.4 ns slew. The bus needs repeaters on each leg, which
timing repair adds after the tree. The media port logic meets its 0.9 ns
crossing bounds, and the ``media_clk`` scan output misses its 500 ps output
budget by 113 ps. Routing, the clock tree and IR of the top were not run.

The 2:1 target is missed at six slices (1.80:1), since three columns of 3:2
slices leave a spine of only about 45 um in a 2:1 outline. This is listed as
``top_aspect``.
