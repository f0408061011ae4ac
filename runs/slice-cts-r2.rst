Slice clock tree on the r2 placement
====================================

The r2 slice (the RTL of the earlier placement records, about 118,000 cells)
was taken from global placement through resizing, detailed placement and the
clock tree with 8 threads, through ORFS's ``do-`` targets so that RTL edited
later was not synthesized again. In the flow's own mode ``scan_en`` now has
the shift budget (commit "Give scan_en a shift budget in the flow mode"),
which removed its fan-out from the head of the report.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Area (um2)
     - Time
   * - resize
     - -183.3
     - -199.7
     - -7.3
     - 25,424 (55.1%)
     - 7 min
   * - detailed placement
     - -178.2
     - -185.3
     - -7.9
     - 25,424
     - 7 min
   * - tree only
     - -526.0
     - -900.5
     - \-
     - 26,509
     - \-
   * - tree and post-CTS repair
     - -360.2
     - -530.8
     - -105.4 slow, -76.2 fast
     - 28,237 (61%)
     - 77 min

The repair inserted 23,167 hold buffers and left 20,214 hold endpoints::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 20214 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 23167 hold buffers.

Diagnosis
---------

The tree builder put the 143 clock gates on a branch of their own and added
four delay buffers (124 ps at the slow corner) ahead of the ungated register
tree, so gated registers were clocked about 180 ps before ungated ones (261
against 442 ps). That one skew gives the three leading misses:

* Clock-gate enables lead setup (-363 ps at the input queue head's gate),
  because the gate is clocked early and its enable logic is deep.
* Scan-input hold from gated to ungated registers (the packer's
  ``class_fill`` flops at -105 ps), where hold repair stopped improving after
  23,000 buffers.
* The SRAM clock pins were hung on an ungated leaf while the registers that
  drive them are gated, so their input pins miss hold at the fast corner
  (metadata SRAM data at -76 ps).

A scratch tree with ``-no_insertion_delay`` turned the skew round (296 ps,
TNS -1,075 ns before repair) and was not kept. On the newer b3 placement a
tree built alone spread the registers' late arrivals from 401 to 505 ps and
the SRAM pins to 528 ps, 127 ps of skew, and ``-balance_levels`` gave the
same figures (scratch sessions, ``check_clock_tree.tcl`` on estimated wires).

Next
----

* Enables of clock gates come from registers, or the bank is not gated,
  where the enable is a long function of the cycle's state.
* The SRAM clock pins go on the leaf of the registers that drive their
  inputs, not the nearest register.
* Global routing's own repair did not converge (WNS stuck at -374 ps), so the
  routing run that follows skips it (``SKIP_INCREMENTAL_REPAIR = 1``).
