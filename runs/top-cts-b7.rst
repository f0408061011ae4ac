Top clock trunk and return select placement with the b7 slice views
=====================================================================

Three top runs were made against the b7 slice views (``4_cts``, written one
corner a session):

* ``b7t`` is the new clock tree on the rt3 detailed placement (copied from
  rt3, ``do-cts``), so that the tree change is seen alone.
* ``b7`` is the current RTL synthesized, floorplanned and placed again with
  the return select copies fixed at their columns (``GLOBAL_PLACEMENT_ARGS=
  '-overflow 0.23'`` as in rt3, 1 thread), then the same tree.
* ``b7s`` starts from b7's floorplan and adds the copies' own fan-out trees
  after global placement (4 threads), then the same tree. Global placement
  ended at the same iteration as in b7.

Both tree steps ran with ``SETUP_SLACK_MARGIN=-2000 HOLD_SLACK_MARGIN=-1000``,
as in b6, so the repair after the tree did nothing. A first try with the
flow's margins was still repairing after 40 minutes and was stopped. All
figures are at placement wire estimates and rest on the slice views and the
fakeram models, so they are estimates.

Clock trunk
-----------

Cause
~~~~~

The b6 tree put seven buffers between the port and each slice pin. We read
its ``4_cts`` database again with OpenSTA (slow corner, clock wires as M5,
the b7 slice view, so the pins read up to 6 ps earlier than in b6's own
lines):

.. list-table::
   :header-rows: 1

   * - Stage of the b6 tree
     - Cells
     - Arrival at the output (ps)
   * - port buffer and four repeaters, 94 um apart
     - ``BUFx12``
     - 238.9 at the centre, 48 ps a stage, of which about 32 ps is the cell
   * - branch buffer halfway to the column
     - ``BUFx6f``, ``BUFx3``, ``BUFx12`` after sizing
     - 305.9 to 318.3
   * - slice buffer at the column
     - ``BUFx12``, ``BUFx8``
     - 396.2 to 404.7
   * - 51 um to each slice pin (17.7 fF a pin)
     - \-
     - 415.2 to 423.1

The outer slice pins are 695 um of wire from the port (377 um of trunk,
267 um of branch and the 51 um leg), and no shorter path exists, because the
port can only stand at an end of the spine. The delay came from three
sources:

* Repeaters 94 um apart spend two thirds of each stage in the cell.
* The branch nets also fed the twelve taps of the top's registers, 134 to
  204 um of wire with five loads, so the slice buffers saw 111 to 124 ps of
  slew.
* The clock wires were estimated at M5's 19.3 ohm/um, while the trunk runs
  on M6 (11.9 ohm/um) and its legs on M7 (12.5 ohm/um).

Fix
~~~

* ``top_clock_tree.tcl`` places a repeater at the port and then at most
  ``HAZEBROUCK_TRUNK_STEP`` (190 um) apart: two spans of 189 um to the centre
  and two of 134 um to each outer column, the last one the column's slice
  buffer (``HAZEBROUCK_COLUMN_BUFFER``, ``BUFx24``). The middle column gets
  the same two buffers side by side at the centre.
* A buffer beside each branch buffer (``clk_topN_buffer``) feeds the taps,
  so their wires stay off the slices' path.
* The repeaters are ``BUFx16f`` in SLVT, and the slice buffers ``BUFx24`` in
  SLVT.
* ``wire_rc.tcl`` estimates clock wires on the layers that
  ``HAZEBROUCK_CLOCK_LAYERS`` names (``M6 M7`` at the top). The slice does not
  set it and keeps M5. ``make check-clock-tree-top`` passes the setting on.
* The register files' clock pins are hung on the tree before the tap balance
  (``sram_clock_pins.tcl``, split out of ``post_cts.tcl`` unchanged), so each
  tap is balanced with its register files.
* ``post_cts.tcl`` skips its gated-register balance where
  ``HAZEBROUCK_REGS_DELAY_BUFFER`` is not set. The top sets
  ``HAZEBROUCK_GATE_MASTER`` for its own gates but has no ``clk_regs`` net,
  and the tree step had stopped there::

     [ERROR FLW-0931] The tree builder left no driven register net clk_regs

The spacing and cells were chosen in scratch sessions that ran the tree hook
on the rt3 placement and read the slice pins before the tree builder ran:

.. list-table:: Latest slice pin, slow corner, before the column balance
   :header-rows: 1

   * - Repeaters, slice buffers, step
     - Tap feed
     - Clock wires
     - Latest slice pin (ps)
   * - ``BUFx12``, ``BUFx12``, 120 um
     - no
     - M5
     - 436.5
   * - ``BUFx12``, ``BUFx12``, 120 um
     - no
     - M6 and M7
     - 413.3
   * - ``BUFx16f``, ``BUFx16f``, 135 um
     - no
     - M6 and M7
     - 326.4
   * - ``BUFx16f``, ``BUFx24``, 190 um
     - no
     - M6 and M7
     - 319.5
   * - ``BUFx24``, ``BUFx24``, 270 um
     - no
     - M6 and M7
     - 329.0
   * - ``BUFx12``, ``BUFx24``, 190 um
     - yes
     - M6 and M7
     - 335.4
   * - ``BUFx16f``, ``BUFx24``, 135 um
     - yes
     - M6 and M7
     - 306.5
   * - ``BUFx16f``, ``BUFx24``, 190 um
     - yes
     - M5
     - 328.4
   * - ``BUFx16f``, ``BUFx24``, 190 um
     - yes
     - M6 and M7
     - 295.2
   * - the same in SLVT
     - yes
     - M6 and M7
     - 254.4

Result
~~~~~~

In b7t the trunk reaches the centre at 141.7 ps and the outer branch buffers
at 187.7 ps. In b7 the column balance downsized the middle column to
``BUFx4`` and ``BUFx10``::

   Column clk_branch2_buffer: BUFx16f_ASAP7_75t_SL and BUFx24_ASAP7_75t_SL, slice pins at 254.1 ps
   Column clk_branch1_buffer: BUFx4_ASAP7_75t_L and BUFx10_ASAP7_75t_L, slice pins at 253.5 ps
   Column clk_branch0_buffer: BUFx16f_ASAP7_75t_SL and BUFx24_ASAP7_75t_SL, slice pins at 253.7 ps
   Slice pins 253.4 ps, slice registers 268.7 to 384.6 ps behind them, target 580.1 ps

The project's check (``make check-clock-tree-top FLOW_VARIANT=b7
CHECK_STAGE=4_cts``, and the same for b7s) reads, in both modes::

   FAIL clock_tree func slow: insertion 638.3 ps at g_slice[3].u_slice/clk is over 600 ps
   FAIL clock_tree func slow: skew 116.5 ps between g_slice[3].u_slice/clk and g_slice[2].u_slice/clk is over 100 ps
   CHECK insertion: 417.7 ps at g_slice[3].u_slice/clk (limit 600 ps)
   CHECK skew: 83.6 ps between g_slice[3].u_slice/clk and g_slice[1].u_slice/clk (limit 100 ps)
   PASS clock_tree func fast

.. list-table:: Across the hierarchy, late arrivals (ps)
   :header-rows: 1

   * - Figure
     - b6
     - b7t, first try
     - b7t
     - b7
     - b7s
   * - slice pins, slow
     - 421.4 to 427.3
     - 253.2 to 254.2
     - 253.2 to 254.2
     - 253.4 to 254.1
     - 253.4 to 254.1
   * - top's own sinks, slow
     - 739.7 to 826.9
     - 540.2 to 649.8
     - 540.2 to 629.4
     - 546.0 to 630.8
     - 546.9 to 631.2
   * - slice registers, slow
     - 685.0 to 839.5
     - 521.9 to 638.3
     - 521.9 to 638.3
     - 521.8 to 638.3
     - 521.8 to 638.3
   * - insertion, slow
     - 839.5
     - 649.8
     - 638.3
     - 638.3
     - 638.3
   * - skew, slow
     - 154.5
     - 127.9
     - 116.4
     - 116.5
     - 116.5
   * - insertion, fast
     - 526.2
     - 417.7
     - 417.7
     - 417.7
     - 417.7
   * - skew, fast
     - 116.8
     - 83.5
     - 83.5
     - 83.6
     - 83.6
   * - delay buffers on the taps
     - 142
     - 112
     - 109
     - 107
     - 106

In the first b7t try the register files were hung after the balance, and an
inbound FIFO's ``rclk`` came 60 ps after its tap's registers and set both
figures::

   FAIL clock_tree func slow: insertion 649.8 ps at u_media.g_port[0].u_inbound.u_fifo.g_column[2].u_regfile.u_macro/rclk is over 600 ps

With them hung first, every top sink lies inside the slices' window in both
runs, so insertion and skew at the slow corner are now the slice pin plus the
b7 slice's own tree (268.7 to 384.6 ps).

Budget for the slice
~~~~~~~~~~~~~~~~~~~~

For 600 ps with the b7 slice's latest register at 384.6 ps, the slice pins
would have to arrive by 215.4 ps, 38.8 ps before the 254.2 ps that the trunk
now gives. The trunk already runs the shortest path in the spine with
repeaters near the best spacing, so the rest must come from the slice:

* latest register at most 345.8 ps behind the slice's clock pin (38.8 ps
  less than b7), at the slow corner;
* registers spread over at most 99.4 ps (115.9 ps in b7), since the slice
  pins differ by 0.6 ps.

The fast corner already meets both limits.

Return select placement
-----------------------

Cause
~~~~~

In rt3 the select copies of the east column stood at x = 304 um, 380 um from
their 512 merge gates at x = 651 to 727 um, because their data comes from the
arbitration at the west end (see :doc:`top-place-rt2`).

Fix
~~~

``top_pre_global_place.tcl`` (``PRE_GLOBAL_PLACE_TCL``) fixes each slice's
copy in the middle row of the spine at the mean x of that slice's 512
``ret_data`` pins, the north slice's copy in the row above the middle and the
south slice's below it. Global placement then gathers the merge gates
there::

   Fixed u_ret_merge.g_data_select\[2\].u_copy at (685.69, 225.72) for the 512 return pins of g_slice\[2\].u_slice

In b7, ``top_post_global_place.tcl`` only released the copies. With the
copies fixed, the placer's repair had buffered their nets with small buffers
and large fan-outs, where rt3 had a chain of ``BUFx24``. The west column's
copy drove 43 loads, a ``BUFx2`` 41 and a ``BUFx3`` 81::

   u_ret_merge.g_data_select[3].u_copy/QN (SDFHx3_ASAP7_75t_R)      169.2
   place42190/Y (BUFx2_ASAP7_75t_L)                                312.3
   place42189/Y (BUFx3_ASAP7_75t_L)                                441.9
   u_ret_merge.g_column[0].g_pair.g_bit[59].u_merge/Y (OA22x2)     527.3
   u_ret_merge.response_data_n[59]$_SDFF_PP1_/D                   1042.5
   -203.9   slack (VIOLATED)

Against rt3, the west and middle columns' copies lost 125 to 293 ps of
slack and the east column's gained 60 to 104 ps:

.. list-table:: Worst slack through each copy's output (ps)
   :header-rows: 1

   * - Copy (column)
     - rt3
     - b7
     - b7s
   * - 0 (west)
     - 0.0
     - -125.0
     - -15.1
   * - 3 (west)
     - +89.5
     - -203.9
     - -77.5
   * - 1 (middle)
     - +255.5
     - +52.9
     - +191.0
   * - 4 (middle)
     - +194.4
     - +14.7
     - +119.3
   * - 2 (east)
     - -168.3
     - -108.7
     - -9.6
   * - 5 (east)
     - -254.5
     - -150.3
     - -72.0

A scratch repair of b7's global placement
with the copies' buffers removed and ``repair_design`` run again built no
better tree (-270.1 ps). So in b7s the post-placement hook replaces the
placer's buffers on each copy with a tree of its own: the 512 merge gates are
halved along the longer side into groups of 64 (``HAZEBROUCK_SELECT_GROUP``),
each behind a ``BUFx12`` at its middle::

   u_ret_merge.g_data_select\[3\].u_copy: 4 placement buffers replaced by 8 buffers for 512 loads

Result
~~~~~~

Timing was read on each detailed placement with OpenSTA, with sign-off's
functional mode of ``constraints/cdf_top.sdc``, the slow corner, ideal clocks
and placement wire estimates, as for rt3.

.. list-table::
   :header-rows: 1

   * - Group (functional mode, slow)
     - rt3 (ps)
     - b7 (ps)
     - b7s (ps)
   * - select into the response register
     - -254.5 (354 endpoints)
     - -203.9 (109 endpoints)
     - -77.5 (40 endpoints)
   * - select copies' data inputs
     - +125.4
     - -43.5 (2 endpoints)
     - -43.3 (2 endpoints)
   * - ``mreq_ready`` at the slices
     - +56.6
     - +44.0
     - +42.7
   * - ``host_rsp_ready`` into ``intake_ready``
     - -30.5
     - -13.2
     - -14.5
   * - message crossbar outputs
     - -184.7 (572 endpoints)
     - -308.1 (576 endpoints)
     - -302.3 (576 endpoints)
   * - media port 0 request registers
     - +8.7
     - -96.8 (9 endpoints)
     - -98.5 (9 endpoints)
   * - media port 1 request registers
     - -36.9 (8 endpoints)
     - -6.4 (1 endpoint)
     - -7.4 (1 endpoint)
   * - endpoints under zero
     - 1,909
     - 1,183
     - 1,110
   * - WNS, TNS (ns)
     - -254.5, -116.8
     - -308.1, -142.8
     - -302.3, -133.2

In b7s the select reaches the merge gates 328 ps after the clock, against
527 ps in b7, and the rest of the miss is the merged line on its way to the
response register, still before repair::

   u_ret_merge.g_data_select[3].u_copy/QN (SDFHx3_ASAP7_75t_R)      159.6
   u_ret_merge.g_data_select[3].u_copy_fanout0/Y (BUFx12_ASAP7_75t_L) 249.1
   u_ret_merge.g_column[0].g_pair.g_bit[17].u_merge/Y (OA22x2)     328.3
   _42767_/Y (AND4x1_ASAP7_75t_L)                                  639.2
   u_ret_merge.response_data_n[17]$_DFF_P_/D                       918.7
   -77.5   slack (VIOLATED)

The east copies' data now cross the spine instead, and the worst of them
misses by 43.3 ps. The crossbar and media port 0 paths go through none of the
moved cells. They moved with the new global placement, and the crossbar's
worst path is now arbitration logic ahead of a 70-load buffer.

After b7's tree, without repair, with the SDC read again for the built tree,
the select group reads -253.8 ps on 141 endpoints and the copies' data
inputs -95.5 ps, within WNS -413.5 ps and TNS -322.2 ns. This was not read
on b7s.

Not done or not checked
-----------------------

* No repair after the tree, global route or routed extraction was run. The
  trunk's non-default rule of twice the width is not in the estimate, and
  global routing must keep the trunk on M6 and M7 for the estimate to hold.
  Nothing in the flow sets those layers yet.
* No timing repair has run on the select paths, the crossbar or the media
  port 0 request registers.
* The media and test clocks are still built from their ports by the tree
  builder and are not balanced.
* The slice's own tree was not changed, so insertion and skew still fail at
  the slow corner.
