Slice floorplan and global placement at 1.1 GHz
===============================================

The synthesized slice (see the synthesis record) went through floorplan and
global placement with ``make -f flow/flow.mk ci-place-slice``, then on
through buffering and detailed placement with the ORFS steps
``do-3_4_place_resized`` and ``do-3_5_place_dp``. Clocks are ideal at this
stage.

Floorplan
---------

The outline hook counts each DFFHQN at the size of its SDFH twin and sizes
the core for 53% at a width to height of 3:2::

   Outline: cells 18430.0 um2, macros 5769.5 um2, core 261.36 x 174.96 um,
   die 265.68 x 179.28 um, utilization 52.9%
   Scan swap: 26374 flops swapped, 0 left off the chains

The macros stand as planned: the metadata pair at the west edge in MY, the
four ways in two columns at the east edge (MY, then R0 after a 15.03 um
channel) and the open-block buffer at the north edge in MY, its pin edge on
the centre line of the packer's area. Global placement ended at an overflow
of 0.0998, and the stitch built four chains of 6,593 to 6,594 flops.

The picture of the placed slice is written by
``make -f flow/flow.mk flow-slice-picture FLOW_STAGE=3_place`` to
``build/flow/pictures/cdf_slice_base_3_place.png``.

Checks
------

All placed checks pass in both modes, and so does the floorplan check::

   CHECK constraints: clean
   CHECK unconstrained_endpoints: clean
   CHECK macro_legality: clean
   CHECK supply_connections: clean
   PASS placed checks
   CHECK utilization: ok (55.0%)
   CHECK outline: ok (core 261.36 x 174.96 um)
   CHECK orientation: ok (7 macros)
   CHECK keepout: ok (109 cells over macro halos before legalisation)
   CHECK chain: ok (lengths 6593 6594 6593 6594)
   PASS check_floorplan

We also ran ``signoff run --early`` on the placed database with a scratch
configuration that includes the locked limits and gives the slice's port
budgets as ``[[timing.port]]`` entries (func: input and output 0 to 0.45 ns;
shift: 0 to 20%; BUFx4_ASAP7_75t_L and 10 fF in both). The locked slice limits
have no port entries, and without them the sdc check fails on every port::

   fail input_delay/func: bist_start, in_addr[0], in_addr[10] and 984 more:
   no [[timing.port]] gives input_ns (the SDC has [0, 0.45] ns as written at SS)

With them::

   PASS  exceptions   3 of 3 items passed, 183 s
   PASS  constrained  19 of 19 items passed, 184 s
   PASS  sdc          20 of 20 items passed, 186 s
   SIGNOFF PARTIAL cdf_slice (not signed off)

Timing
------

In func mode at the slow corner after global placement the worst setup slack
is -306.5 ps, the total -1,147.6 ns, over 8,996 endpoints. The first ten:

========================================================  =======
Endpoint                                                  Slack
========================================================  =======
``u_meta_cache.u_meta_even.u_macro/addr_in[3]``          -306.53
``u_sequencer.u_data.q[141]$_DFF_P_/D``                   -304.61
``u_meta_cache.u_meta_even.u_macro/wd_in[7]``             -301.93
``u_owner.u_compressor.s1_line[415]$_DFFE_PP_/D``         -294.37
``u_owner.u_compressor.s1_line[460]$_DFFE_PP_/D``         -294.34
``u_owner.u_compressor.s1_line[477]$_DFFE_PP_/D``         -294.31
``u_owner.u_compressor.s1_line[396]$_DFFE_PP_/D``         -294.30
``u_owner.u_compressor.s1_line[479]$_DFFE_PP_/D``         -294.12
``u_owner.u_compressor.s1_line[478]$_DFFE_PP_/D``         -294.07
``u_owner.u_compressor.s1_line[476]$_DFFE_PP_/D``         -293.00
========================================================  =======

Both families are logic depth, not wire. The metadata address path runs 32
cells deep from a flop through two fan-out trees to the macro's address pin.
The compressor's input register is loaded under an enable that starts at the
input queue's read pointer, fans out through four buffers, goes
through a 9-level compare and fans out again to 52 loads of each
``s1_line`` bit:

.. code-block:: text

   u_input_queue.read_ptr[0]$_SDFFE_PN0P_/QN   77.7    77.7
   place36246/Y (BUFx5)                        66.2   143.9
   ...
   place25068/Y (BUFx5, 52 loads)             104.3  1086.7
   u_owner.u_compressor.s1_line[415]/D                1149.3

Repair cannot recover 300 ps on paths of this depth. They need a pipeline
stage or a registered enable in the RTL, which goes back to the owners of
``cdf_meta_cache``, ``cdf_slice`` (input queue) and ``cdf_compressor``.

After buffering and detailed placement the flow's own report (flow mode, worst
corner) reads::

   wns max -303.32
   tns max -1545544.38
   setup violation count 22675
   hold violation count 10

The ten hold misses are scan inputs that reach their first flop with no port
buffer. Hold is repaired after the clock tree.

Not done: clock tree, routing and any timing repair beyond the flow's
floorplan-stage resizing, since the RTL paths above must change first.
