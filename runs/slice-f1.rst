Slice f1: class copies, held byte select and a denser M5 grid
=============================================================

Variant ``f1`` is the slice of commit 58e1c32 through the whole flow, with
the configuration of e1 (see :doc:`slice-e1`) and three changes made for
e1's sign-off misses:

* The packer's class register selected one of eight 256-bit tails for the
  fetch windows, the open-block buffer's write data and the tail flops, so
  each of its three bits drove a buffer tree of three levels (23, 32 and 20
  loads) across the owner. It now has 16 copies of kit flops, each selecting
  16 bits of the tail, so placement can put each copy beside its bits.
* The owner selected the packer's 512 line bytes from the confirm stage's
  request logic, a late net with over 500 mux loads behind two buffer
  levels. The packer reads the bytes only while it places a line, which it
  enters from its first look at the line, when the owner's source register
  already holds the source. The bytes are now selected by that register.
* The M5 straps of each supply net are 2.7 um apart (e1: 5.4 um).

The RTL also has the slice's four-place update queue (commit 621a2ec),
which e1 did not have.

Cause
-----

e1's sign-off read setup -23.5 ps on 340 endpoints. Grouped by start and
end (OpenSTA on e1's ``6_final.odb`` and SPEF, slow corner):

.. code-block:: text

   277  u_owner.u_packer.current_class -> u_owner.u_fetch.g_window
    35  u_owner.u_confirm.state        -> u_owner.u_packer.u_buffer.u_macro/wd_in
    14  u_owner.u_packer.current_class -> u_owner.u_packer.g_tail
    11  u_owner.u_confirm.state        -> u_owner.u_packer.g_tail
     2  u_owner.pack_busy              -> u_owner.u_packer.u_buffer.u_macro/wd_in
     1  u_owner.u_packer.current_class -> u_owner.u_outcome.g_gated.u_head.q

The worst class path spent 280 ps in its buffer tree before the ten mux
levels of the tail select, the response select and the window's rotation:

.. code-block:: text

   u_owner.u_packer.current_class[2]/QN (SDFHx1)       83.7   376.3
   place19296/Y (BUFx6f, 23 loads)                      50.0   426.2
   place19290/Y (BUFx6f, 32 loads)                      99.7   525.9
   place19288/Y (BUFx2, 20 loads)                      129.8   655.7
   ...
   u_owner.u_fetch.g_window[0].stored_high[98]/D               1133.0
   slack                                                        -23.5

e1's IR misses (21 instances on VDD and 25 on VSS over 0.48%) were all
clock buffers and row-end cells at rows that end against an SRAM, whose
rails are fed from one side only over up to 5 um of M1 and M2.

Placement, tree and global route
--------------------------------

Synthesis gives 111,358 cells (e1: 109,821).

.. list-table:: Flow mode, slow corner (hold at the fast corner)
   :header-rows: 1

   * - Stage
     - f1 WNS (ps)
     - f1 TNS (ps)
     - e1 WNS (ps)
     - e1 TNS (ps)
   * - global placement
     - -41.9
     - -86
     - -11.9
     - -269
   * - detailed placement
     - -52.1
     - -480
     - -21.2
     - -1,500
   * - tree and repair (30 ps margin)
     - +18.9
     - 0
     - +7.1
     - 0
   * - global route
     - -29.3
     - -1,430
     - -39.0
     - -8,230
   * - global route and its repair
     - +5.2
     - 0
     - -1.0
     - -1

At detailed placement the 64 misses are no longer the class nets: 45 run
from ``mreq_ready`` into the sequencer's data register and 17 from the
packer's state into the metadata cache's fill request. The repair after the
tree added 7,675 hold buffers (e1: 7,414). Global routing ended without
overflow (M2 56.0%, M3 53.7%, M4 44.4%, M5 32.5%, M6 29.5%; e1 M5 28.8%) and
1,284,147 um of wire. Hold after the global route's repair is +14.4 ps.

The project's scan shift check passes on ``5_1_grt.odb`` (4 chains, 24,436
flops, 6,173 shift cycles).

Detailed route
--------------

Detailed routing at 12 threads took 74 minutes and ended clean (39,924
violations after iteration 0, then 6,114, 4,550, 131, 5, 5 and 0), with a
peak of 39.5 GB (e1: 35,048 after iteration 0, 61 minutes, 37.3 GB). The
final report with the extracted SPEF gives setup -24.9 ps (TNS -1.32 ns) and
hold +2.7 ps. OpenSTA on ``6_final.odb`` and its SPEF finds 208 endpoints
under zero (e1: 340):

.. code-block:: text

   103  u_owner.u_fetch.first_entry     -> u_owner.u_fetch.g_window
    40  u_owner.pack_source_held        -> u_owner.u_packer.g_tail
    27  u_owner.u_packer.g_class_copy   -> u_owner.u_fetch.g_window
    21  u_owner.pack_source_held        -> u_owner.u_packer.u_buffer.u_macro/wd_in
    10  u_owner.u_packer.state          -> u_owner.u_fetch.g_window
     3  u_owner.u_packer.state          -> u_owner.u_packer.g_tail
     3  u_owner.u_fetch.out_class       -> u_owner.u_read_service.u_decompressor.u_s1.q
     1  u_upd_in.count                  -> u_meta_cache.head_present

The class copies took the class register off the list, and the held source
took the confirm stage off it, but their nets were not the whole loss. The
same two worst paths read at global route (``5_1_grt.odb``, global-route
parasitics) and after detailed route (SPEF):

.. list-table:: Worst paths at global and detailed route (ps)
   :header-rows: 1

   * - Path
     - Stage
     - Launch clock
     - Data path
     - Capture clock
     - Slack
   * - ``pack_source_held[0]`` to the buffer's ``wd_in[247]``
     - global route
     - 315.9
     - 820.2
     - 303.6
     - +10.7
   * -
     - detailed route
     - 298.4
     - 849.3
     - 280.8
     - -24.9
   * - ``first_entry[1]`` to ``g_window[1].stored_high[185]``
     - global route
     - 320.0
     - 787.0
     - 273.4
     - +12.6
   * -
     - detailed route
     - 303.2
     - 817.2
     - 253.7
     - -22.3

Each path lost about 30 ps in its data path and 5 ps in skew. The data
loss sits in the buffer trees of the two wide selects: the 46-load
``BUFx10`` and the 10-load ``BUFx2`` under ``pack_source_held`` grew by
12.5 and 9.9 ps, and the first gate behind the 77-load ``BUFx24`` under
the fetch's capture select by 23.4 ps. Both selects are a register that
steers 256 or 512 bits, whose routed wires come out longer than global
route's estimate. Copies of each select register per group of bits, as for
the class register, would take the same step; they have not been written
or run.

Net names
---------

The first sign-off run of f1 (stopped after equiv) failed equiv on one
output, ``ret_data[272]``, with a loop through ``scan_out[2]`` only in the
final netlist. Chain 2 ends at ``u_ret_data.q[272]``, whose QN also drives
``ret_data[272]``, and the scan port buffer moved the port to a new net
and left the chain's net named ``scan_out[2]``, which reads back as the
port's bit once the netlist's buses are split. The port buffer now renames
the chain's net, and ``net_names.tcl`` renames any net that carries a port's
name without the port (commit 8f3840b). Variant ``f1n`` is f1's filled
database with that rule applied (one net renamed) and the report and GDS
steps run again (``make -f flow/flow.mk flow-slice-rename FLOW_ECO_FROM=f1
FLOW_VARIANT=f1n``). Its final report is f1's (setup -24.9 ps, hold +2.7 ps).

Sign-off
--------

``signoff run signoff/cdf_slice.toml -D variant=f1n -j 9 --record`` ran from
commit 8f3840b in 61 minutes. 23 checks pass, among them equiv, rtl, gatesim
on the final netlist, power, clocks, parasitics, routing, drc, lvs, bench,
coverage and mutants. Size, slack and electrical are open on their pending
rows. IR now passes, so the run ends FAIL only because its pending row no
longer matches a miss; the row is removed.

.. list-table:: Sign-off figures, e1 and f1n
   :header-rows: 1

   * - Figure
     - e1
     - f1n
   * - setup, func SS (ps)
     - -23.5 (340 endpoints, TNS -1.81 ns)
     - -24.9 (208 endpoints, TNS -1.32 ns)
   * - hold, FF (ps)
     - +7.5
     - +4.0
   * - static IR drop (against 0.48%)
     - 0.61% VDD, 0.82% VSS
     - 0.36% (2.51 mV)
   * - slew pins over 320 ps (SS)
     - 5, worst 323.8 ps
     - 14, worst 343.6 ps
   * - cells, buffers and ties aside (against 78,000)
     - 101,920
     - 103,295
   * - register clock arrival, SS (ps)
     - 270.5 to 327.2
     - latest 275.5, skew 46.0
   * - power at the workload (mW)
     - 65.5
     - 66.5
   * - wire (um)
     - \-
     - 1,045,769

The IR and power figures rest on the fakeram power and are estimates. The
slew misses are at the scan enable pins of the confirm stage's line gate
copies, a net that no repair saw over the limit before routing. The
project's scan shift check passes on f1n's final database (4 chains, 24,436
flops) and the SLVT share is 7.63% of 124,489 logic cells (``make
check-scan-shift check-slvt FLOW_VARIANT=f1n``). The timing ECO on f1n is described below.

.. figure:: ../doc/images/cdf_slice_f1_route.png

   The routed f1n slice (``make -f flow/flow.mk flow-slice-picture
   FLOW_VARIANT=f1n FLOW_STAGE=6_final``).

Sizing ECO (f1e)
----------------

f1e is the scripted ECO (``make -f flow/flow.mk flow-slice-eco FLOW_ECO_FROM=f1n
FLOW_VARIANT=f1e``, 12 threads) on f1n's routed database with sign-off's
slow-corner SPEF. Its repair resized 72 cells and put 45 buffers on 40 nets
for slew, and estimated +0.24 ps. The nets of the changed cells and of their
neighbours within 2 um (12,959 nets) were routed again, clean after six
iterations (22,844 violations after the first pass). The flow's final report
then read worse than f1n, so f1e was not signed off::

   finish report_worst_slack   worst slack max -70.02   (f1: -24.91)
   finish report_tns           tns max -6003.89         (f1: -1321.57)

The worst path runs from a packer class copy through one of the new slew
buffers. Placed where the estimate wanted it, that ``BUFx8`` drives 98 loads
(83.7 fF) over a wire that the reroute made 86 ps long, and the gate behind it
sees a 267 ps slew::

   place18948/Y (BUFx24_ASAP7_75t_L)         44.4   410.9
   load_slew28637/Y (BUFx8_ASAP7_75t_L)      48.2   460.1   98 loads, 83.7 fF
   _121805_/A2 (OA211x2_ASAP7_75t_SL)        86.0   546.1   slew 266.6 ps
   _121805_/Y                                76.5   622.6

The repair judges new buffers by placement estimates on a database whose
other nets carry extracted wires, so a split of a wide fanout net looks
cheaper than it routes. The slew misses are left to the next RTL and flow run
instead of this ECO.

