Slice synthesis with the allocation limit
=========================================

We synthesized the slice twice with the same settings to measure the allocation limit record (review finding
16): the RTL of commit 644d744 as variant ``f0``, and that of commit 730a07d, which adds the limit, as variant
``f1``. Both ran with two threads::

   make -f flow/flow.mk flow-slice-synth FLOW_VARIANT=f1 FLOW_NUM_CORES=2
   make -f flow/flow.mk flow-slice-synth FLOW_VARIANT=f0 FLOW_NUM_CORES=2 FLOW_EXTRA="VERILOG_FILES='...'"

where the second run read the files of commit 644d744 from an archive of it. Lines of ``synth_stat.txt``:

.. code-block:: text

   f0    109341 2.06E+04 cells
          23983 6.99E+03   DFFHQNx1_ASAP7_75t_L
   f0    Chip area for module '\cdf_slice': 20611.621580
   f1    109055 2.06E+04 cells
          24089 7.02E+03   DFFHQNx1_ASAP7_75t_L
   f1    Chip area for module '\cdf_slice': 20630.619320

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - ``f0`` (644d744)
     - 109,341
     - 23,983
     - 127
     - 20,611.6
   * - ``f1`` (730a07d)
     - 109,055
     - 24,089
     - 128
     - 20,630.6

The limit adds 106 flops: the limit copy and the next record value (25 bits each), the record read's place in
the sequencer's read table (its 40-bit address among them), the limit state and the record flag of each write
entry. Area grows by 19 um2. The cell count falls by 286, which is ABC's mapping moving with the changed
netlist rather than a saving, so the growth in cells should be read from the flops and the area. The slice
stays far above its bar of 78,000 cells. Neither variant was placed.

The bench was also run on both commits with the same build (``+test=incompressible`` and ``+test=workload``
at 0.909 ns), to see what the first allocation's two round trips and the record writes cost:

.. list-table::
   :header-rows: 1

   * - Commit
     - ``write_lines_per_kcycle``
     - ``incompressible_lines_per_kcycle``
     - ``incompressible_fresh_lines_per_kcycle``
   * - 644d744
     - 519
     - 466
     - 455
   * - 4ff410e
     - 514
     - 479
     - 452

The changes are within 3% either way. We ran one seed of each, so they are not separated from the spread
that other media timing would give.

