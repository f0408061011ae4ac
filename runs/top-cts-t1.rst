Top clock tree with large late-enable gates kept whole (t1)
===========================================================

The b7e top placed at -5.1 ps but missed setup by 415.4 ps after its tree,
without repair, and b7d's repair stopped at -214.5 ps. We read the b7e tree
again, changed the tree step so that a large clock gate whose enable comes
late is no longer split, and ran the top again on the routed e1 slice's
views (variant t1):

* ``t1`` is synthesized, floorplanned and placed from the current hooks
  (``GLOBAL_PLACEMENT_ARGS='-overflow 0.23'`` as in b7e, 2 threads), then
  given the tree step with its own margins, so that its setup and hold
  repair run (1 thread).
* ``t1a`` is t1's placement with the tree step at
  ``SETUP_SLACK_MARGIN=-2000 HOLD_SLACK_MARGIN=-1000``, so the repair after
  the tree did nothing and the tree is seen alone.
* ``t1p`` was a first try of the change on b7e's placement, with the e1
  views read over b7e's slice abstract. It is a scratch run and is only
  quoted below.

Timing was read with OpenSTA on each ``4_cts`` database with
``constraints/cdf_top.sdc`` read again for the built tree, propagated
clocks, clock wires on M6 and M7 and placement wire estimates. Setup is at
the slow corner and hold at the fast corner. Endpoints are grouped by name.
All figures rest on the e1 slice views and the fakeram models, so they are
estimates. The e1 view puts the slice's registers 226.7 to 288.1 ps behind
its clock pin at the slow corner (b7: 268.7 to 384.6 ps).

Cause
-----

The tree step's gate split copies every clock gate beside each group of at
most 20 of its registers, and the copies get no tree. For the large gates
this has two costs at the enable:

* the copies' clock pins are balanced a gate delay ahead of their
  registers, and
* the enable net must reach every copy, which for the response gate means
  55 copies along a register 380 um long.

Read on the e1 views, b7e's response gate enable arrives from
``host_rsp_ready`` at the OR gate at 1336.7 ps and at the last copy at
1692.7 ps, 356 ps later, over seven slew buffers::

   host_rsp_ready (in)                                          1087.4
   _73637_/Y (OR2x2_ASAP7_75t_SL)                               1336.7
   load_slew62614/Y (BUFx6f_ASAP7_75t_L, 11 loads)              1675.0
   u_ret_merge.u_response_gate.u_icg_copy53/ENA (ICGx3_ASAP7_75t_R) 1692.7
   u_ret_merge.u_response_gate.u_icg_copy53/CLK                 1367.8
   -415.4   slack (VIOLATED)

The enable slack at each gate before the split, with ideal clocks on b7e's
placement, against the worst copy after the tree shows what the split cost:

.. list-table:: Enable slack in ps on b7e (slow corner)
   :header-rows: 1

   * - Gate
     - Registers
     - Before the split
     - After the tree, worst copy
   * - ``u_ret_merge.u_response_gate``
     - 525
     - +105.1
     - -415.4
   * - ``u_skid_gate``
     - 569
     - +68.8
     - -272.1
   * - ``u_t1_gate``
     - 588
     - +92.1
     - -205.5
   * - ``u_t2_gate``
     - 748
     - +155.9
     - -133.6
   * - ``u_media.u_spare_gate``
     - 265
     - +209.4
     - -113.0
   * - ``u_media.g_port[1].u_outbound.u_stage_gate``
     - 307
     - +204.2
     - +12.8

The split took 175 to 520 ps from every gate of more than 90 registers.
Only the small gates (the in-flight entries, 24 registers in two copies)
lost less, about 125 ps.

Fix
---

``clock_gate_split.tcl`` reads the enable slack of each gate before it
splits. A gate with more than ``HAZEBROUCK_GATE_TREE_SINKS`` registers (90)
and less enable slack than ``HAZEBROUCK_GATE_TREE_SLACK`` (250 ps) is kept
whole where the placer put it. The slice sets
neither variable, so its split is unchanged. ``top_clock_tree.tcl`` adds each
kept gate's output net to the tree builder's nets and gives the gate a tap
of its own, which the post-tree tap balance then brings to the slices'
registers like any other tap. On t1 14 gates are kept whole::

   Gate u_ret_merge.u_response_gate.u_icg kept whole: 525 registers, enable slack 99.6 ps
   Gate u_skid_gate.u_icg kept whole: 569 registers, enable slack 126.6 ps
   Clock gate split: 120 gates, 619 copies added, 14 kept whole

They are the response, skid and t0 to t3 gates, the media spare, spine and
stage gates, and four of the six crossbar output gates.

In the first try (t1p) the kept gates shared one tap per column side. The
response gate's tree and a crossbar output gate's tree then hung on the same
tap, 183 ps apart (427 to 611 ps), and the crossbar output registers were
clocked 155 ps before the read pointers that launch into them (-141.6 ps).
With a tap for each kept gate, every tap's registers lie between 502.7 and
572.3 ps after the tap balance in t1a::

   Tap clk_tap0_east_tree8_buffer           525 sinks, 518.3 ps (494.2 to 543.4) before, 546.1 ps (522.0 to 571.2) after 1 delay buffers
   Tap clk_tap1_west_tree4_buffer            98 sinks, 377.2 ps (374.1 to 382.9) before, 534.3 ps (531.2 to 539.9) after 8 delay buffers

The response gate's enable now reaches one gate at 1275.6 ps, 417 ps
earlier than the last copy in b7e. Its clock pin arrives at 267.2 ps, about
280 ps ahead of its registers (522.0 to 571.2 ps) because of its own tree,
which leaves it at -196.1 ps before repair::

   host_rsp_ready (in)                                          1007.4
   _74693_/Y (OR2x2_ASAP7_75t_SL)                               1266.7
   u_ret_merge.u_response_gate.u_icg/ENA (ICGx3_ASAP7_75t_R)    1275.6
   u_ret_merge.u_response_gate.u_icg/CLK                        1176.2
   -196.1   slack (VIOLATED)

Results
-------

.. list-table:: Worst setup slack in ps with failing endpoints, functional mode, slow corner
   :header-rows: 1

   * - Group
     - b7e tree, e1 views, no repair
     - t1 placed (ideal clocks)
     - t1a, no repair
   * - clock gate enables
     - -415.4 (353)
     - +90.5
     - -196.1 (90)
   * - message crossbar
     - -114.0 (615)
     - +10.6
     - -80.8 (327)
   * - t4 broadcast into the slices
     - -93.1 (3)
     - +2.7
     - -43.6 (1)
   * - media port 0
     - -18.2 (1)
     - +20.2
     - -65.3 (29)
   * - media port 1
     - -23.6 (3)
     - +24.4
     - -74.9 (28)
   * - media shared stage
     - -9.9 (2)
     - +11.2
     - -93.3 (6)
   * - return select into the response register
     - -58.8 (28)
     - +21.6
     - -14.7 (8)
   * - select copies' data inputs
     - -14.0 (1)
     - -176.9 (1)
     - -63.5 (1)
   * - ``host_rsp_data`` outputs
     - -18.2 (32)
     - +4.9
     - -32.6 (81)
   * - the rest of clk
     - -79.3 (208)
     - +11.9
     - -45.7 (14)
   * - crossings (``set_max_delay``)
     - -67.8 (25)
     - +54.3
     - -102.9 (25)
   * - WNS, TNS
     - -415.4 ps, -79.3 ns
     - -176.9 ps, -0.18 ns
     - -196.1 ps, -15.9 ns
   * - hold, fast corner (WNS, TNS)
     - \-
     - \-
     - -60.5 ps, -60.4 ns

The b7e column is b7e's ``4_cts`` database read with the e1 views. Its
slice pins sit where b7's abstract put them, so the groups at the slices
are only indicative there.

The media groups are worse in t1a than on b7e's tree. Their worst paths
now start at slice 0's ``mreq_valid`` and ``mreq_last``, which the e1 view
gives 479 to 488 ps after the slice's clock pin into a 32 fF wire, and
cross the spine to the media logic in the east (-65.3 ps at port 0's
``owner[2]``, -93.3 ps at ``u_media.ready_q[2]``). Their capture registers are free registers of an
ordinary tap, so the tree change does not touch them. They were not
repaired in t1a::

   g_slice[0].u_slice/clk (cdf_slice)                            276.6
   g_slice[0].u_slice/mreq_last (cdf_slice)                      764.1
   place44706/Y (BUFx6f_ASAP7_75t_SL)                            890.9
   u_media.g_port[0].u_outbound.owner[2]$_SDFF_PN0_/D           1380.2
   -65.3   slack (VIOLATED)

``make check-clock-tree-top FLOW_VARIANT=t1a CHECK_STAGE=4_cts`` passes at
both corners in both modes::

   CHECK insertion: 571.2 ps at u_ret_merge.response_data_n[369]$_DFF_P_/CLK (limit 600 ps)
   CHECK skew: 75.5 ps between u_ret_merge.response_data_n[369]$_DFF_P_/CLK and g_slice[1].u_slice/clk (limit 100 ps)
   PASS clock_tree func slow
   CHECK insertion: 399.1 ps at g_slice[3].u_slice/clk (limit 600 ps)
   CHECK skew: 82.3 ps between g_slice[3].u_slice/clk and u_media.test_end[2]$_SDFFE_PN0P_/CLK (limit 100 ps)
   PASS clock_tree func fast

Shift mode gives the same figures. The latest sink is now a register under
the response gate's tree, 571.2 ps from the port. The top's own registers
arrive at 496.9 to 571.2 ps and the e1 slices' registers at 495.7 to
564.7 ps (late arrivals, slow corner). The tap balance delayed the slice
legs by about 20 ps, to a target of 531.1 ps, because the response gate's
tree already came after the first target (507.3 ps).

Repair after the tree
---------------------

In t1 the tree step's repair starts from the same tree (t1a's figures
before repair). Its setup repair, capped at 600 iterations, took the
response gate's enable from -198.9 to -108.9 ps within 17 iterations and
held it there, and then worked on the total. After 280 iterations, in
about 27 minutes at one thread, it read::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -198.915 |    -7945.2 |   -15734.5 |    596
         17* |       1 |      11 |        2 |      0 |     2 |    +0.0% | -108.905 |    -7306.2 |   -16027.2 |    596
        240* |      12 |     153 |       43 |      1 |    12 |    +0.0% | -108.905 |    -5816.4 |    -6241.7 |    596
        280* |      12 |     174 |       65 |      1 |    15 |    +0.0% | -108.905 |    -4629.4 |    -3930.5 |    596

The repair had not finished when this record was written, so t1 has no
repaired figures, hold repair or clock tree check yet. b7d's tree step,
with the same cap, took 58.6 minutes.

Placement
---------

t1 places at WNS -176.9 ps on a single endpoint, the east select copy of
slice 2 (``u_ret_merge.g_data_select[2].u_copy/D``). Its data input comes
from the arbitration over a 77 fF wire that the placement repair left
without a repeater (410.7 ps of wire). Every other group meets at
placement. The flow's own figure for ``3_5_place_dp`` agrees (-176.89 ps).

Not done or not checked
-----------------------

* No global or detailed route of the top was run.
* The threshold of 250 ps and the 90 registers were chosen from b7e's
  figures and were not varied. Splitting a kept gate into a few copies, each
  with a small tree, was not tried.
* The response gate still misses before repair, because its enable logic
  takes 259 ps from the port and the gate is clocked ahead of its
  registers by its own tree.
* In sign-off's shift mode (``SIGNOFF_MODE=shift``) the ``set_max_delay``
  bound from ``scan_en`` to the media request gates' ``SE`` pins misses by
  3,155 ps on 8 endpoints in t1a. b7e's tree, read the same way, misses
  that bound by 3,571 ps on 7, so it is not caused by this change. It was
  not examined further.
* t1p read the e1 views over b7e's slice abstract, whose pins differ from
  e1's, so its slice-facing figures are not comparable.
