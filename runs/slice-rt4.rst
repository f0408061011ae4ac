Slice rt4: clock-gate enables off the owner's ready and the media port
=====================================================================

Variant ``rt4`` is the slice RTL of commit "Take the slice's leading gate
enables from flops", built with 2 threads through ``make -f flow/flow.mk
flow-slice-cts FLOW_VARIANT=rt4 FLOW_NUM_CORES=2``. Its baseline is b7
("Slice b7: the current RTL with scan leaves ordered by arrival"), the same
flow on the RTL before this commit. Synthesis took 3 minutes, the floorplan 3,
placement 18 and the tree stage 25.

Cause
-----

After the b7 tree, every group worse than -45 ps ended on a clock-gate
enable. The flow copies each gate next to every group of 20 of its registers,
and the tree reaches those copies about 160 ps before the flops that launch
their enables (232 to 250 ps against 384 to 414 ps on b7). With the gate's
setup of 64 to 75 ps, an enable gets about 650 ps from the launching clock
pin, clock-to-output included. Four enables were well over that:

* The input queue head (595 bits, 31 gate copies) loaded on the queue's pop,
  which for a write is ``owner_wr_ready``. That ready waits for the S0 compare
  of the head's fingerprint against the in-flight table.
* The compressor's S1 bank (1,501 bits) and the owner's line slots loaded on
  the owner's accept, behind the same compare.
* The media data register (256 bits) loaded on ``staged_out``, which contains
  ``mreq_ready`` and its 450 ps input budget.
* The home's update input queue (109 bits) loaded its head on the pop, which
  waits for the home's lookup, a compare of the read register's address
  against 16 slot tags.

The b7 tree database, timed again with propagated clocks::

   worst slack max -174.28
   tns max -11678.04
      -174.3    31  u_input_queue.count*$_SDFF_PN*_ -> u_input_queue.g_gated.u_head.u_gate.u_icg_copy*
       -73.9     8  mreq_ready -> u_sequencer.u_data.u_gate.u_icg_copy*
       -73.2     7  read_addr*$_DFFE_PP_ -> u_upd_in.g_gated.u_head.u_gate.u_icg_copy*
       -48.8    99  u_input_queue.count*$_SDFF_PN*_ -> u_owner.u_compressor.u_s*.u_gate.u_icg_copy*
       -47.2   102  u_meta_cache.wb_state*$_SDFFE_PN*P_ -> u_sequencer.g_entry*.u_ring.u_gate.u_icg_copy*

Fix
---

* A write leaves the input queue in the cycle after the owner takes it. That
  cycle is the fingerprint table's write slot, in which the owner takes no
  write, so no write waits longer. The head's gates see a flop
  (``write_taken``) instead of the ready. The credit is still returned in the
  cycle of the take. A read or configuration request right behind a write
  starts one cycle later, which the specification now states.
* The compressor's S1 bank loads an offered line whenever S1 is free and not
  held, whether or not it is taken. Only ``s1_valid`` follows the take. The
  owner's free line slot takes every offered write's fields in the same way.
* The media data register is gated on a staged write beat, and
  ``staged_out`` selects between the new beat and the held one in its data
  input.
* ``cdf_fifo`` has a ``LATE_POP`` option, in which the head's gate opens for
  any push or queued entry and the pop only selects the head's next value.
  The update input queue uses it.

The mutant draws on this RTL picked two faults that no run reached, and the
contention test has a step for each:

* The forward queue's head select (``behind_empty`` stuck at 1, slice level)
  was hidden because the home's last stage still held the forward behind the
  head whenever the queue was full. The new step holds the returns while 20
  reads of one mapping block at slice 0 are forwarded to slice 1, and sends
  updates to slice 0 meanwhile.
* The return merge's data load (``arrive_valid[3]`` stuck at 0 in
  ``data_load``, top level) only shows when slice 3 sends a read return and a
  write completion in consecutive cycles into an empty queue. The new step
  interleaves reads of lines owned by slice 3 with writes homed at slice 3.

Each was checked by hand against a bench with the one mutation (``response
with tag 64 that is not outstanding`` and a read of slice 3 returning zeros).

Result
------

OpenSTA at the slow corner with the flow's SDC (flow mode, 5% OCV, 30 ps
uncertainty). Placement figures have ideal clocks and wires estimated from
placement. The tree figures are the flow's own, after its setup and hold
repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - b7
     - rt4
   * - synthesized cells
     - 109,341
     - 109,484
   * - flops
     - 23,983
     - 23,984
   * - synthesized area (um2)
     - 20,611.6
     - 20,611.6
   * - WNS after detailed placement (ps)
     - -11.9
     - -82.0
   * - TNS after detailed placement (ns)
     - -0.1
     - -35.3
   * - setup endpoints failing after the tree, before repair
     - 1,556
     - 3,018
   * - WNS after the tree and repair (ps)
     - -173.8
     - -14.3
   * - TNS after the tree and repair (ns)
     - -11.3
     - -0.1
   * - hold buffers
     - 9,728
     - 10,985
   * - logic cells after the tree, SLVT share
     - 127,624, 4.07%
     - 129,691, 4.69%
   * - design area after the tree (um2)
     - 25,261
     - 25,399

Timed again on the rt4 tree database, every group below zero is small::

   worst slack max -14.40
   tns max -175.80
       -14.4     1  mreq_ready -> u_sequencer.u_header.u_gate.u_icg_copy*
        -6.2    17  u_meta_cache.b_valid$_SDFF_PN*_ -> u_upd_in.g_gated.u_head.q*$_DFFE_PP_
        -4.8     1  u_owner.u_confirm.g_line*.stored_index*$_DFF_P_ -> u_owner.u_packer.u_buffer.u_macro/ce_in
        -4.6    13  u_meta_cache.wb_state*$_SDFFE_PN*P_ -> u_sequencer.g_entry*.u_ring.u_gate.u_icg_copy*
        -4.3    15  u_owner.u_packer.current_class*$_DFFE_PP_ -> u_owner.u_fetch.g_window*.stored_high*$_DFF_P_

The placement is worse than b7's. Its worst paths run from the packer's
``current_class`` through the fetch's byte rotation into the fetch windows
(476 endpoints at -82.0 ps) and into the sequencer's rings (-43.8 ps). The
buffer tree of ``current_class`` has a 65 fF branch of 87 loads with a 260 ps
slew at its far pins, which the placement repair left. The RTL of these paths
did not change, and the tree stage repairs them to -4.3 ps.

Bench
-----

``make units THREADS=3`` and ``make bench SIGNOFF_CORES=4`` pass on the final
RTL and bench. The bench figures equal b7's: 505 writes and 484
incompressible lines (474 at fresh addresses) per 1,000 cycles, and dedup
visibility in 8 cycles. The new contention steps add about a second to that
run.

.. list-table:: Mutants caught (all and control draws)
   :header-rows: 1

   * - Level
     - b7 RTL
     - rt4 RTL, old bench
     - rt4 RTL, new bench
   * - slice
     - 26 of 30, 14 of 20
     - 25 of 30, 14 of 20
     - 27 of 30, 14 of 20
   * - top
     - 23 of 30, 15 of 20
     - 23 of 30, 14 of 20
     - 23 of 30, 15 of 20

The top's seven survivors of the all draw are those already listed as open.
The five control survivors left on the top were not analysed: the fetch's
field copy at the ask and fetch id 2 never showing free (both slice 2), the
reset of the sequencer's read wait counts (slice 1), the media FIFO sweep's
read phase, and an inverted cancel in the resolution of a claimed insert
(slice 2).

Header register (rt5)
---------------------

Variant ``rt5`` added the same held-value select to the 48-bit media header
register, whose gate led the rt4 tree at -14.4 ps. Synthesis gave 108,467
cells. It placed better than rt4 but ended worse after the tree and repair,
so the change was not kept:

.. list-table::
   :header-rows: 1

   * - Figure
     - rt4
     - rt5
   * - WNS after detailed placement (ps)
     - -82.0
     - -72.1
   * - TNS after detailed placement (ns)
     - -35.3
     - -6.1
   * - setup endpoints failing after the tree, before repair
     - 3,018
     - 2,573
   * - WNS after the tree and repair (ps)
     - -14.3
     - -21.5
   * - TNS after the tree and repair (ns)
     - -0.1
     - -0.8
   * - hold buffers
     - 10,985
     - 10,244

The rt5 placement is led by ``mreq_ready`` into the data register's select
(-72.1 ps), whose 304 loads got a weak buffer tree. After the tree the worst
groups are the home's fill merge state into the gate of its stage A head
(-21.5 ps), the region base sum into the sequencer's stage address
(-19.7 ps), the packer's ``current_class`` into the fetch windows (-18.5 ps)
and ``mreq_ready`` into the data register (-17.0 ps). None of these is the
header gate, so the placement and repair of this netlist move the worst
slack by about 10 ps from run to run.

Not run
-------

* Routing, the clock-tree check (``make check-clock-tree``) and the placed
  checks on rt4.
* The timing figures rest on the fakeram models and are estimates.
