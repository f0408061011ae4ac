Slice b10: a partial placement blockage along the port row
==========================================================

Variant ``b10`` repeats b9 (rt4 RTL, gates without a tree of their own,
see :doc:`slice-b9`) from its synthesized netlist, with a band of 10 um along
the south edge in which global placement may fill only half the area. It was
run with ``FLOW_EXTRA='HAZEBROUCK_PORT_ROW_DEPTH=10
HAZEBROUCK_PORT_ROW_DENSITY=50'`` and 4 threads through ``do-floorplan
do-place do-cts do-5_1_grt``. These settings are not yet in
``flow/slice/config.mk``, because CI has not placed the slice with them.

Cause
-----

In c1 and b9 every overflow of the global route lay within 10 um of the south
edge, where the ports leave on M3 and M5 and the port registers crowd the rows
next to them.

Fix
---

The floorplan hook (``slice_floorplan.tcl``) puts a blockage with a maximum
density of 50% over the band. The first try stopped in detailed placement,
which counted the taps in the band as placement faults::

   [ERROR DPL-0033] detailed placement checks failed.

The post-placement hook (``post_global_place.tcl``) therefore removes the
band once global placement has used it.

Result
------

.. list-table:: Flow mode, slow corner; global route with its own parasitics
   :header-rows: 1

   * - Figure
     - b9
     - b10
   * - detailed placement WNS / TNS
     - -82.0 ps / -35.3 ns
     - -32.9 ps / -9.4 ns
   * - after the tree and repair WNS / TNS
     - -2.1 ps / -7 ps
     - -21.5 ps / -89 ps
   * - hold buffers
     - 5,583
     - 6,358
   * - global route overflow
     - about 5,650 (stopped)
     - 0
   * - global route WNS
     - \-
     - -61.1 ps
   * - wire length (um)
     - \-
     - 1,277,368

Global routing converged after four extra iterations::

   M2              446887        247144           55.30%             0 /  0 /  0
   M3              911167        482106           52.91%             0 /  0 /  0
   M4             1022862        452882           44.28%             0 /  0 /  0
   M5             1187646        357951           30.14%             0 /  0 /  0
   M6              931953        259590           27.85%             0 /  0 /  0

The placement now meets its -45 ps goal, but the two runs differ by 50 ps
there and by 20 ps after the tree, which is more than the band alone
explains, so part of it is the spread between placements. Detailed routing of
b10 has not been run. The RTL is still that of commit dc5338a, without the
allocation limit and the top's return select.
