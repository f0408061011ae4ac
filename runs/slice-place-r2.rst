Slice global placement after the first timing fixes
===================================================

The first placed slice missed by 303 ps on three families of paths: the
unregistered ``mreq_ready`` into the sequencer's data register, the input
queue's read pointer into the compressor's load enable, and the metadata
SRAM address and data pins. The RTL now registers the input queue head, the
metadata SRAM request and the media request staging (see the commit that
shortens the slice's placed critical paths). We ran the slice again through
global placement, variant ``r2`` (``make -f flow/flow.mk FLOW_VARIANT=r2
flow-slice-gp``), and timed ``3_3_place_gp.odb`` with the flow's SDC and
placement parasitics in OpenSTA.

.. list-table::
   :header-rows: 1

   * - Path group
     - First run (detailed placement)
     - r2 (global placement)
   * - ``mreq_ready`` to ``u_sequencer.u_data``
     - -303 ps
     - not among the 400 worst
   * - input queue to ``u_owner.u_compressor.s1_line``
     - -300 ps
     - -216 ps at the queue head, -201 ps at ``s1_diff4_high``
   * - metadata SRAM pins
     - -306 ps
     - not among the 400 worst
   * - ``u_owner.u_read_service.u_decompressor.out_line``
     - not listed
     - -308 ps

The worst r2 path now starts at ``scan_en``::

   452.19 (in) scan_en
   500.34 input988/Y (BUFx8_ASAP7_75t_L)      fanout 13
   749.56 place32774/Y (BUFx6f_ASAP7_75t_L)
   1032.56 place32692/Y (BUFx5_ASAP7_75t_L)   fanout 50

The flow runs its own mode, in which ``scan_en`` is left free so that shift
paths get hold repair, but that mode gives ``scan_en`` the functional input
budget of 450 ps at the 909 ps period. Its fan-out to every scan flop then
leads the report, although sign-off's func mode holds it at 0 and its shift
mode runs at 10 ns. The next run gives ``scan_en`` a budget of its own in the
flow mode, and then reads the owner's read service and fetch paths, which
come next at -235 ps. Detailed placement and repair of r2 were not run.
