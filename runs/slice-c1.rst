Slice c1: clock gates without a tree of their own
=================================================

Variant ``c1`` takes the b7 placement (main's RTL) and builds the tree again
with ``FLOW_EXTRA='HAZEBROUCK_GATE_MASTER=ICGx3_ASAP7_75t_R
HAZEBROUCK_GATE_SPAN=30 HAZEBROUCK_REGS_DELAY_BUFFER=BUFx4_ASAP7_75t_L'``
through ``do-4_1_cts`` with 4 threads. These settings are now the slice's
own in ``flow/slice/config.mk``.

Cause
-----

On the b7 tree (read at global route, slow corner, func mode) every gate
copy of at most 20 registers had two levels of ``BUFx12`` below it, about
90 ps, and the tree builder had put 4,635 ``BUFx12`` on the gated nets. The
gates' clock pins therefore sat about 100 ps ahead of the registers that
launch their enables, which is why the enable paths lead the setup misses::

   clkbuf_leaf_118_clk/Y (BUFx12_ASAP7_75t_SL)          1153.1
   u_input_queue.g_gated.u_head.u_gate.u_icg_copy31/GCLK 1178.7
   clkbuf_0_u_input_queue.g_gated.u_head.gated_clk_copy31/Y   1204.1
   clkbuf_1_1__f_u_input_queue.g_gated.u_head.gated_clk_copy31/Y  1228.3

Fix
---

* The gate copies are split to at most 20 registers within 30 um and
  upsized to ``ICGx3_ASAP7_75t_R``, and the tree builder gets
  ``-clk_nets clk``, so only the root net has a tree and every copy drives its
  registers directly (``flow/scripts/pre_cts.tcl``).
* The tree builder balances the gates' clock pins with the free registers,
  so the gated registers trail by the gate's own delay. After the tree,
  buffers ahead of the register tree's root bring the free registers' median
  to the gated one (``flow/scripts/post_cts.tcl``). Here one ``BUFx4`` took
  the gap from 13.4 ps to -12.3 ps.

Result
------

Both rows are the stage's own figures in the flow's mode (slow setup, hold
at the margin), and leaf arrivals are late arrivals at the slow corner on
placement wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - b7
     - c1
   * - cells after the tree and repair
     - 122,561
     - 117,866
   * - design area (um2)
     - 24,540 (58%)
     - 23,588 (55%)
   * - gate copies
     - 1,343
     - 1,681
   * - clock buffers (``clkbuf``)
     - 4,736
     - 792
   * - setup WNS before / after repair (ps)
     - -356.9 / -173.8
     - -303.1 / -151.0
   * - setup TNS after repair (ns)
     - -11.3
     - -10.7
   * - hold buffers
     - 9,728
     - 10,221
   * - gate clock pins, median (ps)
     - 291.3
     - 285.4
   * - free registers (ps)
     - 344.0 to 423.6
     - 298.0 to 406.4
   * - gated registers (ps)
     - 324.9 to 408.2
     - 295.9 to 386.3
   * - SRAM clock pins (ps)
     - 423.2 to 440.7
     - 406.2 to 423.6

The gates now trail the launching registers by about 64 ps instead of 100,
and the slice loses 4,695 cells. The leading misses are still the enable
paths of the input queue head (``u_icg_copy34/ENA``, -151 ps), which need the
RTL change. The spread of the arrivals did not improve: the free registers
alone spread over 108 ps, and the SRAM clock pins, whose buffers hang on the
register tree next to the macros, are the latest. Insertion and skew were
read with the scratch script above, not with ``make check-clock-tree-slice``.

Global route
------------

With the layer adjustments of :doc:`slice-b8`, global routing of c1 ended
with 393 gcells of overflow (``GRT-0116``), all within 10 um of the south
edge and west of x = 125 um, on M5 (235), M3 (107), M4 (20), M6 (23) and M2
(8). The b7 tree had routed without overflow, so the port row loses margin
with the new tree, and :doc:`slice-b9` shows it again.
