Slice e1: SLVT tree and repair at global route
=============================================

Variant ``e1`` is the first layout of the RTL with the write-back order
(commit 09de60e, review finding 19), through the whole slice flow. It was
run from the configuration of commit 240cb06, which changes three things
against d1 (see :doc:`slice-d1`):

* the clock tree is built from SLVT buffers (``BUFx12``, ``BUFx8`` and
  ``BUFx4`` of the ``_SL`` flavour), the gate copies are ``ICGx3_ASAP7_75t_SL``
  with at most 12 registers each (d1: RVT ``ICGx3`` with up to 21), and the
  SRAM clock pins get an SLVT ``BUFx12``;
* the repair after the tree works to a setup margin of 30 ps;
* a new post-route hook (``post_global_route.tcl``) repairs setup to a 5 ps
  margin, capped at 600 iterations, and hold, against the global route's own
  parasitics, and routes the changed nets again.

Synthesis to global route ran at 8 threads, detailed routing at 12.

Clock tree
----------

On d1 the registers came 311 to 396 ps behind the slice's clock pin at the
slow corner (the routed database with sign-off's SPEF), against the top's
budget of 345.8 ps for the latest register and 99.4 ps of spread (see
:doc:`top-cts-b7`). The tree had seven buffer levels of 36 to 70 ps each and
an RVT gate of 35 to 51 ps under them:

.. code-block:: text

   clk (in)                        29.8
   clkbuf_0_clk (BUFx12)           43.3    73.1
   clkbuf_1_0_0_clk (BUFx8)        36.1   109.2
   clkbuf_2_0_0_clk (BUFx8)        38.1   147.3
   clkbuf_3_0_0_clk (BUFx8)        43.8   191.1
   clkbuf_5_2_0_clk (BUFx8)        59.2   250.3
   clkbuf_leaf_39_clk (BUFx12)     70.1   320.3
   u_upd_in...u_icg_copy2 (ICGx3)  51.4   371.7

The level count is set by the tree builder's clustering, so the stages were
made faster instead. At the slow corner after the tree, with placement
parasitics:

.. list-table:: Clock arrival behind the slice's clock pin, slow corner (ps)
   :header-rows: 1

   * - Sinks
     - d1 routed, SPEF
     - e1 after the tree, placement
   * - free registers (min / median / max)
     - 322.7 / 362.9 / 396.6
     - 285.7 / 301.4 / 334.7
   * - gated registers
     - 311.1 / 357.6 / 392.4
     - 284.6 / 306.2 / 324.4
   * - SRAM clock pins
     - 379.4 / 397.6 / 405.3
     - 301.2 / 326.4 / 334.6
   * - skew (report_clock_latency)
     - 134.9
     - 85.0

The largest register clock slew at the slow corner is 51.7 ps with global
route parasitics (d1: 119 ps slow, 77 ps typical), and no driver is over
the ECO's 85 ps threshold. The gate split made 2,515 copies of 128 gates.

Placement, tree and global route
--------------------------------

.. list-table:: Flow mode, slow corner (hold at the fast corner)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Instances
   * - global placement
     - -11.9
     - -269
     - -14.7
     - 115,647
   * - detailed placement
     - -21.2
     - -1,500
     - -9.6
     - 115,673
   * - tree and repair (30 ps margin)
     - +7.1
     - 0
     - +15.0 (the margin)
     - 119,827 before repair
   * - global route
     - -39.0
     - -8,230
     - -5.0
     - 127,387
   * - global route and its repair
     - -1.0
     - -1
     - +14.9
     - \-

The repair after the tree inserted 84 buffers, resized 2,755 cells and
added 7,414 hold buffers (d1: 6,466), and ended 7.1 ps positive, short of
its margin of 30. Global routing ended without overflow (M2 55.0%, M3 52.1%,
M4 44.3%, M5 28.8%, M6 27.3%) and 1,259,062 um of wire. Its misses, from
``5_1_grt.odb`` before the new repair:

.. code-block:: text

   GROUP    580    -7936.0   -35.2  u_owner.u_packer -> u_owner.u_fetch
   GROUP     18      -74.0   -12.5  u_owner.u_packer -> u_owner.u_packer
   GROUP     11      -54.4    -7.7  u_mrsp -> u_sequencer
   GROUP      2      -42.5   -24.5  u_upd_in -> u_meta_cache
   GROUP      4      -41.4   -14.9  u_input_queue.g_gated -> u_owner.u_compressor
   GROUP      1      -39.0   -39.0  u_owner.u_fetch -> u_owner.u_packer

The repair at global route took 111 s for setup (220 cells resized, 16
buffers) and 74 s for hold (198 buffers), and the stage 296 s in all:

.. code-block:: text

   final |  0 |  220 |  16 |  0 |  22 |  +0.0% |  1.855 |  -11493.9 |  0.0 |  1 | u_owner.u_packer.u_buffer.u_macro/ce_in
   worst slack max -1.00
   worst slack min 14.87

Note that ORFS takes the stage's metrics (``5_global_route.rpt``,
``5_1_grt.json``) ahead of the post-route hook, so they show the figures
before this repair.

Detailed route and sign-off
---------------------------

Detailed routing at 12 threads took 61 minutes and ended clean (35,048
violations after iteration 0, 4,162, 2,702, 90, 1, 1 and 0 after iteration
6), with a peak of 37.3 GB. The final report with the extracted SPEF read
for each corner gives setup -23.5 ps (TNS -1.81 ns) and hold +7.5 ps. The
registers come 270.5 to 327.2 ps behind the clock pin at the slow corner,
inside the top's budget of 345.8 ps, and the latency report gives 90.7 ps
of skew against 99.4 ps.

``signoff run signoff/cdf_slice.toml -D variant=e1 -j 8 --record`` ran from
a worktree of 240cb06 in 81 minutes and wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL cdf_slice (not signed off): 19 passed; failed: gatesim, power, ir,
   parasitics, clocks, record; open: size, slack, electrical

Gatesim, power, parasitics, clocks and record failed only because their
pending rows, written for d1, had nothing left to fail under. The misses:

.. list-table:: Sign-off of the routed slice, d1 against e1
   :header-rows: 1

   * - Check
     - d1
     - e1
   * - setup (slow)
     - -64.2 ps, 1,883 endpoints, -35.65 ns
     - -23.5 ps, 340 endpoints, -1.806 ns
   * - hold
     - -73.2 ps at the scan inputs
     - passes
   * - clock slew (typical)
     - 209 pins over 60 ps, worst 100.2 ps
     - passes
   * - data slew (slow)
     - 59 pins over 320 ps, worst 346.5 ps
     - 5 pins, worst 323.8 ps
   * - nets without parasitics
     - 14
     - none
   * - gate-level runs on the final netlist
     - not read
     - pass
   * - static IR drop
     - not read
     - 0.61% VDD, 0.82% VSS against 0.48%
   * - cells, buffers and ties aside
     - 101,520
     - 101,920 against 78,000

The setup misses are the packer's class registers into the fetch windows
(277 endpoints, down to -23.5 ps) and the confirm stage into the packer (46,
down to -15.9 ps), which met at global route. The worst path launches at
292.5 ps and is captured at 248.4 ps, so the tree's spread costs it 44 ps.
A second run (e2, below) repaired at global route to a margin of 25 ps.

The IR drop is new, since no earlier slice could be read by the power
analysis. The worst points are an SRAM clock buffer on the north edge
(VDD) and a tree buffer beside the metadata SRAMs (VSS), where the M2 rails
run 5.4 um between their vias to the M5 straps. A denser grid needs a run
from the floorplan and has not been made. The power of the fakeram macros
is an estimate, so the drop is an estimate too.

Margin at global route (e2)
---------------------------

Variant ``e2`` took e1's tree database and ran global and detailed routing
again with ``HAZEBROUCK_GRT_SETUP_MARGIN = 25``. The repair at global route
found 1,502 endpoints under the margin (788 for e1), resized 942 cells in
458 s and ended at +2.2 ps of slack on its own figures, 32 endpoints short
of the margin. Detailed routing (12 threads, beside a sign-off run and CI)
took 76 minutes and ended clean. The result is worse:

.. list-table:: Global route margin, slow corner
   :header-rows: 1

   * - Run
     - Margin (ps)
     - Global route after repair (ps)
     - Routed WNS (ps)
     - Routed TNS (ns)
     - Failing groups (endpoints)
   * - e1
     - 5
     - -1.0
     - -23.5
     - -1.81
     - packer to fetch 277, confirm to packer 46
   * - e2
     - 25
     - -0.98
     - -30.2
     - -1.89
     - packer to fetch 165, confirm to packer 33

The loss from global to detailed route sits on the wires of the packer's
class nets, which fan out to every fetch window. On e2 the worst path
crosses a ``BUFx24`` with 113 sinks and 95.5 fF, whose farthest sink sees
150.5 ps of wire. Sizing at global route cannot take that off, so the margin
went back to 5 ps, and the class registers must be copied for each fetch
window, or their nets split by sink region, before placement. e2 was not
signed off, and e1 stays the slice's best routed database.

Timing ECO (e1e)
----------------

``make -f flow/flow.mk flow-slice-eco-repair FLOW_ECO_FROM=e1 FLOW_VARIANT=e1e
FLOW_ECO_SPEF=... FLOW_ECO_SETUP_BUFFERING=1`` read e1's final database with
the SPEF of its sign-off run (setup -23.49 ps, TNS -1.806 ns, the same as
sign-off) and repaired slew (33 violations, 25 buffers), hold (3 buffers)
and setup with buffering and cloning allowed:

.. code-block:: text

   final |  0 |  77 |  0 |  3 |  13 |  +0.0% |  0.004 |  -11153.8 |  0.0 |  0 | u_owner.u_fetch.g_window\[0\].stored_high\[120\]$_DFF_P_/D
   ECO: 135 changed cells, 4758 with their neighbours
   ECO: 7536 nets to route again

The first route attempt stopped in its first iteration on the D pin of a
register that neither moved nor changed, 19 um from its unchanged driver,
whose net no changed cell touches (DRT-1231). The router takes such nets up
while it repairs, so taking off the nets around changed cells cannot
prevent this. The second attempt, with that net taken off as well, routed
clean in 26 minutes at 12 threads (12,116 violations after iteration 0, then
699, 318, 2 and 0), the first routed ECO result of the flow.

Its timing is worse than e1's. The final report with the extracted SPEF
gives setup -48.25 ps (TNS -14.64 ns) and hold +8.2 ps, against the repair's
estimate of +0.004 ps. The loss is again on the packer's class nets into
the fetch windows (775 endpoints, down to -48.2 ps): on the worst path a
``BUFx10`` with 60 sinks sees 187.1 ps of wire to its farthest sink after its
net was routed again among the wires that stayed. e1e was not signed off,
and e1 stays the slice's best routed database. The flow now has a
``FLOW_ECO_FULL_ROUTE=1`` option that takes every signal wire off and
routes again from the guides, which has not been run.
