Slice d1: main's RTL through the flow
=====================================

Variant ``d1`` is the first run of the RTL of commit d7a0328, with the
allocation limit record and the rt4 gate enables, through the whole slice
flow. It uses the band of 10 um at 50% placement density along the port row
(now in ``flow/slice/config.mk``), the gates without a tree of their own, and
three fixes that the b8 sign-off run called for (see :doc:`slice-b8-signoff`):
the stale ties on the scan outputs are destroyed by the stitch script, the
scan ports get their own buffers, and the tree stage repairs slew ahead of
timing with ``SLEW_MARGIN = 20``. Synthesis to global route ran at 8 threads;
detailed routing runs at 12.

Placement and tree
------------------

.. list-table:: Flow mode, slow corner (hold at the fast corner)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Instances
     - Area (um2)
   * - global placement
     - -3.7
     - -3.7
     - -16.5
     - 114,727
     - 22,820
   * - detailed placement
     - -1.0
     - -1.0
     - -14.1
     - 114,733
     - 22,821
   * - after the tree and repair
     - +0.1
     - 0
     - +15.0 (the margin)
     - 127,472
     - 24,229
   * - global route
     - -63.7
     - -34,250
     - -4.8
     - 127,472
     - 24,229

The placement meets its -45 ps goal with room (b9 -82.0, b10 -32.9), and for
the first time the slice meets setup after the tree, with 6,466 hold buffers.
The tree stage's slew repair found 40 violations and inserted 85 buffers;
the gate copies' registers came 15.6 ps after the free ones at the median,
and one delay buffer ahead of the register tree brought that to -10.1 ps.

Global route
------------

Global routing ended without overflow (M2 54.7%, M3 52.2%, M4 43.4%, M5
28.7%, M6 26.6% of capacity) and 1,246,592 um of wire. With its parasitics,
the paths that miss fall into a few groups (from ``5_1_grt.odb``, 1,659 of
the 2,022 failing endpoints inside the owner):

.. list-table:: Failing endpoints at global route by start and end
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_owner.u_fetch``
     - ``u_owner.u_fetch``
     - 744
     - -51.7
   * - ``u_owner.u_packer``
     - ``u_owner.u_fetch``
     - 260
     - -51.1
   * - ``u_owner.pack_busy``
     - ``u_owner.u_packer``
     - 478
     - -37.0
   * - ``u_meta_cache.u_meta_even`` (SRAM)
     - ``u_meta_cache.g_rel``
     - 92
     - -50.1
   * - ``u_meta_cache.a_valid``
     - ``u_upd_in``
     - 86
     - -33.4
   * - ``u_upd_in.count``
     - ``u_meta_cache.head_present``
     - 1
     - -63.7

The worst path leaves the update queue's count through a buffer tree of 67
and 55 loads into the metadata cache. Detailed routing was started with these
misses, to be taken up by the timing ECO on the routed database.

Detailed route
--------------

Detailed routing at 12 threads ended clean after seven iterations in
1 h 16 min, with a peak of 37.6 GB (b8: six iterations, 4 h 38 min at 8
threads, from 40,708 violations after the first):

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - d1
     - 33,890
     - 4,055
     - 2,413
     - 65
     - 3
     - 3
     - 0

.. figure:: ../doc/images/cdf_slice_d1_route.png

   The routed d1 slice (``make -f flow/flow.mk flow-slice-picture FLOW_VARIANT=d1 FLOW_STAGE=6_final``).

Fill, the final report and the GDS followed. The final report, in flow mode
with the flow's own extraction, reads setup -64.2 ps (TNS -35.7 ns, the
packer's tail registers and the fetch windows) and hold -73.9 ps on three
paths from ``scan_in[2]`` and ``scan_in[3]`` into the first flop of a chain.

Sign-off
--------

``signoff run signoff/cdf_slice.toml -D variant=d1 -j 6`` ran from a worktree of
main at commit a18702a, whose RTL is that of d1. Every check that reads the
final netlist stopped in Yosys::

   ERROR: Cannot add cell `\clkbuf_regs_delay0' because a signal with the same name was already created

The tree stage's delay buffer and its net had one name. Renaming that net
alone (variant ``d1r``, the same layout and GDS) let ``--only logic,power,ir``
run: structure, equiv and rtl pass (rtl with 10 of 73,959 compare points on
20,000 random cycles), and power and IR stopped on the next naming fault::

   the parasitics do not fit the layout (instance scan_out\[1\]_buffer:A not found)

.. list-table:: d1 and d1r against sign-off
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - placement, grid, macros, lvs, routing, design, corners
     - pass
     -
   * - bench, coverage
     - pass
     - the bench runs took 42 s in all
   * - structure, equiv, rtl, crossings (d1r)
     - pass
     - the spare port bits are listed; the scan ties are gone
   * - size
     - fail
     - 101,520 cells against 78,000 (row slice_size)
   * - parasitics
     - fail
     - 14 nets without parasitics, the seven scan port buffers' nets, whose flat names hold a bus index
   * - electrical
     - fail
     - 59 pins over the 320 ps slew limit at the slow corner (worst 346.5 ps)
   * - slack
     - fail
     - setup -64.2 ps on 1,883 endpoints (TNS -35.65 ns); hold -73.2 ps on three scan-input paths, which run through the nets without parasitics
   * - gatesim
     - fail
     - every run from all ones stops at once with "host response during core reset"; the final netlist could not be read (d1)
   * - power, ir
     - error
     - the final netlist (d1) and then the SPEF (d1r) could not be read

Timing ECO (d1e)
----------------

``make -f flow/flow.mk flow-slice-eco-repair FLOW_ECO_FROM=d1 FLOW_VARIANT=d1e
FLOW_ECO_SPEF=...`` read d1's final database with the SPEF that sign-off
extracted (SS, which the one set of extraction rules also gives for FF), and
read setup -64.18 ps and hold -68.76 ps, the same as sign-off. It then
repaired slew (57 violations, 52 buffers), hold against an 8 ps margin (95
endpoints, 67 buffers) and setup by sizing only:

.. code-block:: text

   [INFO RSZ-0051] Resized 504 instances: 56 up, 0 up match, 0 down, 448 VT
       final |  0 |  504 |  0 |  0 |  0 |  +0.0% |  0.225 |  -12201.5 |  0.0 |  0 | u_sequencer.u_data.q\[34\]$_DFF_P_/D
   ECO: 1843 nets to route again

The estimate of +0.2 ps keeps sign-off's parasitics on every net whose cells
were only sized. A threshold-voltage swap keeps its footprint, so its wires
stay, and only the nets of moved, resized and new cells (1,843) were taken
off and routed again by the incremental global route, which took a few
minutes with the flow's layer adjustments. A first try on b8 that counted every
swap as a change took off 12,714 nets, and its incremental global route had
not ended after 50 minutes.

Detailed routing of the ECO stopped in its third iteration on a pin of an
untouched net::

   [ERROR DRT-1231] Pin u_owner.u_packer.g_tail\[5\].stored\[206\]$_DFF_P_/D does not have access point

The route step now collects such pins from its log and routes their nets
again. Each attempt repeated the first two iterations (about 7,130 and 245
violations, some 35 minutes at 10 threads beside two CI runs) and then stopped
on one new pin, four pins in all over three attempts, so the fourth was
stopped. The retry does not converge at this size. The next attempt takes the
wires off every net of the cells next to a changed cell before routing, or
routes every net again from the kept guides (about 80 minutes at 12 threads).
d1e has no routed database, and sign-off has not judged an ECO result.
