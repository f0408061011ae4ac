Top s1: kept gates with trees of their own, up to global route
==============================================================

Variant ``s1`` is the top on the routed e1 slice's views, built from the RTL
of commit 58e1c32, in which the crossbar counts message credits on arrival
and gives four update credits. It was synthesized again (50,442 cells in the
synthesis report) and placed with the committed hooks
(``GLOBAL_PLACEMENT_ARGS='-overflow 0.23'`` as in t1, 3 threads). The tree
step ran at 3 threads and global route at 4. The trials ``s1x`` and ``s1y``
are t1's placement with the tree step at ``SETUP_SLACK_MARGIN=-2000
HOLD_SLACK_MARGIN=-1000``, like t1a, so their figures show the tree alone
(see :doc:`top-cts-t1`). ``s1a`` is s1's placement with the tree step as
committed now, in which a kept gate stays by its enable logic and its root
buffer stands beside it. It ran from a copy of the hooks that differs from
the committed ones only in a message.

Timing was read with OpenSTA on each database with
``constraints/cdf_top.sdc`` in sign-off's modes, one corner a session,
placement wire estimates and, after the tree, propagated clocks. Setup is at
the slow corner and hold at the fast corner. In shift mode ``scan_en`` is
released and the scan flops' ``SE`` pins are held at 1, as in
``make check-clock-tree``. All figures rest on the e1 slice views and the
fakeram models, so they are estimates.

Response gate
-------------

The response gate (``u_ret_merge.u_response_gate``) is kept whole by the
tree step because its enable has little slack before the tree (99.6 ps in
t1, 110.9 ps in s1). We read its enable path on t1a again. The enable takes
334.5 ps from the port through four gates, and the gate is clocked 254 ps
ahead of the register ``response_data_n[369]``::

   input external delay                                    983.6
   host_rsp_ready (in), 24.2 fF                     66.3  1049.9
   input1770/Y (BUFx2_ASAP7_75t_L)                  50.7  1100.6
   _65593_/Y (OR2x2_ASAP7_75t_SL)                   34.3  1134.9
   place41341/Y (BUFx6f_ASAP7_75t_L)                34.1  1169.0
   _70230_/Y (OA211x2_ASAP7_75t_L)                  86.4  1255.4
   _74693_/Y (OR2x2_ASAP7_75t_SL)                   53.8  1309.2
   u_ret_merge.u_response_gate.u_icg/ENA             8.9  1318.1
   u_ret_merge.u_response_gate.u_icg/CLK                  1209.0
   library setup time                                      -66.6
   -205.6   slack (VIOLATED)

The 254 ps below the gate are the gate itself and five buffer levels that
the tree builder put over the 525 registers. They lie in a strip 242 um long
and 10 um high, which the builder split twice along its length:

.. code-block:: text

   u_icg/GCLK (ICGx3_ASAP7_75t_R)                    36.7
   clkbuf_0_u_ret_merge.response_clk (BUFx12)        31.9
   clkbuf_1_0_0_u_ret_merge.response_clk (BUFx8)     33.7
   clkbuf_1_0_1_u_ret_merge.response_clk (BUFx8)     31.2
   clkbuf_2_1__f_u_ret_merge.response_clk (BUFx12)   29.6
   clkbuf_leaf_23_u_ret_merge.response_clk (BUFx12)  90.7

The other kept gates show the same pattern (t0 -115.9 ps, t1 -114.5 ps,
spare -110.0 ps, skid -96.8 ps in t1a).

Fix
---

* ``top_clock_tree.tcl`` builds the tree of each kept gate itself, and the
  tree builder is no longer given the gates' nets. A leaf buffer
  (``HAZEBROUCK_GATE_LEAF_BUFFER``, ``BUFx12``) stands in the middle of each
  group of at most 20 registers within 40 um, grouped as the gate split groups
  them. A root buffer (``HAZEBROUCK_GATE_ROOT_BUFFER``, ``BUFx24`` SLVT)
  drives the leaves. Above 24 leaves (``HAZEBROUCK_GATE_BRANCH_LEAVES``) the
  root drives a branch buffer in the middle of each half instead, because in
  s1x the root's own wire spread the response registers from 524 to 617 ps.
* The root buffer stands beside the gate (s1a). The placer leaves the response
  gate by its enable logic, 112 um west of the middle of its registers. A
  first s1 run, with the root in the middle of the branches, left that wire to
  the gate's own output. Its tree became the latest tap, the tap balance
  delayed every slice leg to 587 ps, and the response registers reached
  611.8 ps. s1 then moved each kept gate to the middle of its registers instead,
  which cost its enable more than the tree gained (see below), so s1a keeps
  the gate in place and moves the root to it.
* ``top_clock_tree.tcl`` carries ``tck`` from its pin to its registers over
  four repeaters. The TAP stands about 480 um from the pin, the port's driver
  took 482 ps over that wire, and the 900 ps bound on ``trst_n`` counts it
  through the input delay (-281.7 ps in t1a and s1x).
* The tree step's setup repair is capped at 200 iterations, and global route
  gets the capped repair of ``post_global_route.tcl`` (150 iterations, 5 ps
  margin) in place of the stock repair, which has no cap.

.. list-table:: Before repair, t1's placement (functional mode, worst slack in ps with failing endpoints)
   :header-rows: 1

   * - Group
     - t1a, builder's trees
     - s1x, leaves only
     - s1y, leaves and branches
   * - response gate enable
     - -205.6
     - -129.5
     - -145.6
   * - other kept gates' enables (worst)
     - -115.9 (t0)
     - -52.7 (t2)
     - -86.1 (skid)
   * - message crossbar outputs
     - -74.5 (312)
     - -137.8 (563)
     - -157.7 (576)
   * - ``host_rsp_data`` outputs
     - -45.0 (134)
     - -112.6 (267)
     - -28.3 (57)
   * - TNS of clk
     - -14.6 ns
     - -51.0 ns
     - -57.5 ns
   * - insertion, skew (slow)
     - 571.2, 75.5 ps
     - over 600 ps (617 ps at a response register)
     - 538.9, 76.9 ps

The crossbar outputs are worse before repair in both trials. Their worst
path starts at ``u_msg_xbar.credit_ok[7]`` and loses 60 ps (s1x) and 79 ps
(s1y) in its first two stages, where the flag's output carries 15.4 fF in
s1x against 6.1 fF in t1a. The scan chains are put in leaf order after the
tree, so a changed tree gives other scan hops, and we take the extra load
for one. This was not traced. The repair in s1 closed this group.

Results
-------

.. list-table:: s1 and s1a (functional mode, worst slack in ps with failing endpoints)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - TNS
     - Hold, fast
   * - placed, ideal clocks (``3_place``)
     - -43.5 (1, ``host_req_ready``)
     - -0.04 ns
     - \-
   * - tree and its repair, gates moved (s1, ``4_cts``)
     - -157.4 (18, response gate enable)
     - -0.26 ns
     - -31.4 ps, TNS -9.8 ns (867)
   * - tree and its repair, roots beside the gates (s1a, ``4_1_cts``)
     - -38.5 (266, response gate enable)
     - -2.02 ns
     - -28.0 ps, TNS -8.6 ns (608)

The east select copy no longer misses at placement. ``signoff run
signoff/cdf_top.toml -D variant=s1 --early`` on ``3_place.odb`` passes lock,
taps, sdc, constrained and exceptions in both modes (81,002 timed endpoints,
16 exceptions). The placement repair
(400 iterations) resized 949 cells and inserted 9 buffers, and the flow's
own figure for ``3_5_place_dp`` agrees (-43.53 ps). After the tree, the
repair took the flow's worst slack from -231.5 to -126.1 ps in 200
iterations (569 s) and hold repair inserted 9,771 buffers. The stage took 39
minutes. In s1a the repair went from -189.0 ps (a media stage gate's enable)
to -32.4 ps in 339 s, and the stage took 32 minutes. In s1 the response gate
leads after the repair::

   host_rsp_ready (in)                              19.9   987.9
   input1770/Y (BUFx12f_ASAP7_75t_SL)               26.7  1014.6
   _65541_/Y (OR2x6_ASAP7_75t_SL)                   75.7  1090.3
   place41714/Y (BUFx6f_ASAP7_75t_SL)               21.4  1111.8
   _70040_/Y (OA211x2_ASAP7_75t_SL)                 42.9  1154.7
   _74474_/Y (OR2x6_ASAP7_75t_SL), 22.5 fF          38.6  1193.3
   u_ret_merge.u_response_gate.u_icg/ENA, 125.9 ps  38.8  1232.1
   u_ret_merge.u_response_gate.u_icg/CLK                  1181.4
   library setup time                                      -76.7
   -157.4   slack (VIOLATED)

The gate is clocked 197 ps ahead of the middle of its registers (309.7 ps
against 481.5 to 530.9 ps), against 247 ps in t1a, so its tree gained 50 ps.
The enable now ends in an ``OR2x6`` that drives 22.5 fF over the 112 um to
the moved gate (77 ps with the wire, against 63 ps in t1a), and the slow
edge there raises the gate's setup time from 66.6 to 76.7 ps. The flow's own
figure for the endpoint went from -231.5 ps before the repair to -126.1 ps
after it, against -198.9 and -108.9 ps in t1. Apart from the response gate,
the worst functional miss is ``scan_out[26]`` on media_clk (-9.6 ps).

In s1a the gate stays at (128.6, 220.3) um with the root beside it. Its
clock pin comes 24 ps later than in s1, the enable ends in an ``OR2x2`` with
0.5 fF and arrives 71 ps earlier, and the setup time falls to 52.7 ps::

   _70040_/Y (OA211x2_ASAP7_75t_SL)                 42.1  1135.5
   _74474_/Y (OR2x2_ASAP7_75t_SL)                   25.7  1161.2
   u_ret_merge.u_response_gate.u_icg/ENA             0.0  1161.3
   u_ret_merge.u_response_gate.u_icg/CLK                  1205.5
   library setup time                                      -52.7
   -38.5   slack (VIOLATED)

The other misses of s1a are 257 ``host_rsp_data`` outputs (-23.6 ps),
``scan_out[26]`` (-9.6 ps) and a few endpoints within 4 ps.

Hold at the fast corner misses on ``host_req_data`` into the skid register
(424 endpoints, -31.4 ps) and the t0 register (197, -21.7 ps). The flow's
own figure after its hold repair is +15.0 ps. In the flow's session both
corners are loaded, and the input delay's reference pin is chosen at the
slow corner. At the fast corner that pin is clocked at 328.2 ps, against
276.9 ps for the pin that a session of the fast corner alone chooses, as
sign-off does, so the flow sees the host inputs 51 ps later. The skid
registers sit under a kept gate's tree, which is mostly wire and does not
speed up with the cells, and are clocked at 375.3 ps. In s1a the hold misses
move to the response registers (502 endpoints, -28.0 ps) and the skid
register (64, -8.7 ps). The response registers miss from the merge's return
registers, register to register: at the fast corner the launch is clocked at
285.5 ps and the capture, under the response gate's tree, at 425.8 ps. The
flow's own figure is +15.0 ps again. Why its session does not see these
paths was not found.

``make check-clock-tree-top FLOW_VARIANT=s1 CHECK_STAGE=4_cts`` passes in
both modes::

   CHECK insertion: 540.7 ps at u_ret_merge.g_slice[5].data[511]$_DFF_P_/CLK (limit 600 ps)
   CHECK skew: 92.2 ps between u_ret_merge.g_slice[5].data[511]$_DFF_P_/CLK and u_media.g_port[1].u_inbound.u_fifo.g_column[2].u_regfile.u_macro/rclk (limit 100 ps)
   PASS clock_tree func slow
   CHECK insertion: 386.2 ps at g_slice[3].u_slice/clk (limit 600 ps)
   CHECK skew: 96.4 ps between g_slice[3].u_slice/clk and u_media.g_port[1].u_inbound.u_fifo.g_column[2].u_regfile.u_macro/rclk (limit 100 ps)
   PASS clock_tree func fast

The fast-corner skew is within 3.6 ps of the limit. s1a passes too
(``CHECK_STAGE=4_1_cts``): 541.1 and 92.3 ps slow, 386.2 and 96.1 ps fast.

In shift mode the bound of 900 ps between clocks still misses where a test
input timed on one clock reaches a register of another. ``scan_en`` (on clk)
reaches the media request gates' ``SE`` pins (-3,780.3 ps on 4 endpoints in
s1, -3,794.9 ps in s1a), and ``trst_n`` (on tck) reaches the TAP's
``bist_start`` (-2,035.1 ps) and the reset pins of ``u_tap.u_trst_sync``
(-1,917.8 ps). The bound counts the 2,000 ps tester budget of the input
delay, and for ``scan_en`` also the chain of ``BUFx2`` that placement put on
it. A longer bound is not open to us, because the specification's limit on
``set_max_delay`` is 0.9 ns.

Global route
------------

Global route did not converge on s1's tree, so no detailed route was
started, and s1a was not taken to global route. The placer had predicted it.
Its routability passes ended without reaching their target in s1 as in t1,
at a worst routing congestion of 1.21 (t1 1.22)::

   [INFO GPL-0056] Minimum observed routing congestion: 1.2116
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Global route was run to measure the overflow. Pin access took 7.5 to 8
minutes at 3 and 4 threads, and each extra iteration of the router about 4
to 6 minutes. Three attempts were made on the same ``4_cts`` database:

* ``s1``, with the committed settings (the slice's layer adjustments from
  ``global_route_layers.tcl``, which take 64.7% of M2 and 49.3% of M3), was
  stopped at its tenth of 30 extra iterations after 50 minutes.
* ``s1h``, with the platform's adjustment of 0.25 on every layer,
  ``-allow_congestion``, three extra iterations a round and no repair hook.
  After each round the router took the non-default rule off some clock nets
  (15 nets in six rounds, among them ``clk_trunk1``, ``clk_trunk2``,
  ``tck_trunk1`` and the response gate's ``clk_kept8``) and tried again. It
  was stopped after six rounds.
* ``s1k``, a scratch try with lighter adjustments on M4 to M7 (0.10, 0.10,
  0.05 and 0.05) and 0.50 on M2. It left less horizontal capacity than the
  platform's 0.25 (6.89 against 7.00 million tracks), and was stopped after
  four extra iterations.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk1
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_kept8_branch0
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_kept8

.. list-table:: Overflow in the router's congestion reports (GCells over capacity, and the sum of their overflow)
   :header-rows: 1

   * - Run, report
     - GCells
     - Overflow
     - Horizontal
   * - s1h, round 1
     - 13,550
     - 22,443
     - \-
   * - s1h, round 2
     - 11,383
     - 20,663
     - 19,105
   * - s1k, iteration 4
     - 12,507
     - 21,181
     - \-

The overflow lies in the spine (y = 160 to 290 um) in two places, at x = 250
to 350 um (9,298 of s1h's 20,663), where the crossbar, the merge and the t4
broadcast stand, and at x = 600 to 750 um (10,803), around the media ports'
register files. Most nets through the hot cells are repair buffers' nets.
Among the named ones are the east column's merged return
(``u_ret_merge.column_data_n``), the media responses, ``mreq_data``,
``msg_in_data`` and ``t4_data``. Both sets of adjustments tried left about
21,000 of overflow.

The cells do not fill the spine. Their area covers 9 to 36% of it in each 50
um of x (32% at x = 250 um, 17% at 650 um), so the wires along it set the
demand. At x = 631 to 758 um the sixteen register files stand in the spine
in two rows, 28 um high each, and take 56 of its 101.5 um, which is where
the media half of the overflow lies. The spine needs more room or fewer
wires along it before the top can route.

Not done or not checked
-----------------------

* No detailed route, finish stage, GDS or layout picture of the routed top,
  and no whole sign-off run of the top. The configuration now takes the
  variant, which the early run above and ``--only lock`` used.
* The post-route repair hook and the finish settings that the top's
  configuration now names (``post_global_route.tcl`` capped at 150 iterations,
  RVT fillers, ``final_timing.tcl``) have not run on the top.
* s1a was not taken to global route, since its placement is s1's.
* The host input hold misses at the fast corner were not repaired, since the
  flow's two-corner session does not see them.
* The shift-mode misses of ``scan_en`` and ``trst_n`` across clocks were not
  changed.
* No congestion map of placement was read before global route. The spine's
  height, the register files' place in it and the placement density were not
  changed.
