Top placement with the broadcast stage in the middle and a setup repair
=======================================================================

The b7s top missed setup at placement in the six groups of its own logic
that its record lists and in two that it does not, the t4 broadcast and the
``host_rsp_data`` outputs. We read each failing path on b7s's ``3_5_place_dp`` database, changed the
top's placement hooks and placed again. b7c reran the resize and detailed
placement steps on b7s's global placement, and b7e then placed from b7s's
floorplan with the committed hooks, global placement included (2 threads,
``GLOBAL_PLACEMENT_ARGS='-overflow 0.23'`` as in b7s). The global placement
hooks are unchanged, and b7e's global placement stopped at the same
iteration (2419) with the same timing as b7s's. The new steps run between
global placement and legalization:

* ``top_pre_resize.tcl`` (``PRE_RESIZE_TCL``) moves the t4 broadcast
  registers to the middle of the spine and the last gates of the media
  request registers onto those registers;
* ``top_pre_detail_place.tcl`` (``PRE_DETAIL_PLACE_TCL``) runs a setup repair
  capped at ``HAZEBROUCK_PLACE_SETUP_ITERATIONS`` (400) before detailed
  placement.

Timing was read with OpenSTA on each database, with sign-off's functional
mode of ``constraints/cdf_top.sdc``, the slow corner, ideal clocks and
placement wire estimates, as for b7s. The figures rest on the b7 slice views
and the fakeram models, so they are estimates.

Causes
------

Message crossbar
~~~~~~~~~~~~~~~~

The crossbar's worst path runs from a queue's read pointer through the class
and destination arbitration into the 96-bit select of a destination's output
register. It has 11 gates and 9 buffers, most of them x1 cells that
floorplan's repair sized without wires::

   u_msg_xbar.read_ptr[12]$_SDFF_PN0_/QN                        108.2
   _43563_/Y (AO32x1_ASAP7_75t_L)                                299.9
   _49081_/Y (AO32x2_ASAP7_75t_SL), the grant                    737.8
   place28303/Y (BUFx2_ASAP7_75t_L, 6 loads)                     853.6
   load_slew46619/Y (BUFx12f_ASAP7_75t_L, 19 loads)              948.5
   _49360_/Y (NOR2x1_ASAP7_75t_L)                               1090.1
   u_msg_xbar.g_output[3].out_data_n[27]$_DFF_P_/D             1152.7
   -302.3   slack (VIOLATED)

The cells lie between x = 250 and 300 um, and the wires add about 90 ps. No
setup repair runs between floorplan and the tree, and b7s's tree ran with
its repair turned off, so these cells were never sized for their loads.

Broadcast into the slices
~~~~~~~~~~~~~~~~~~~~~~~~~

This group was not in the b7s record. It missed by 96.1 ps on 190 slice
input pins of the east column. Global placement put the t4 registers at
x = 43 to 100 um beside the t3 registers, since the wire length of their
output nets is the same anywhere between the columns, so the second
broadcast stage spanned the whole spine::

   t4_data_n[27]$_DFF_P_/QN                                      156.4
   place39608/Y (BUFx3_ASAP7_75t_L) at x = 306                   434.7
   place39605/Y (BUFx2_ASAP7_75t_L) at x = 499                   743.7
   g_slice[2].u_slice/in_data[27]                                854.2
   -96.1   slack (VIOLATED)

Media port 0 request registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``media0_req_ready`` arrives 500 ps into the 1.25 ns media cycle. Its start
signal went from the request registers at x = 699 um to an ``AND3`` beside
the header entries at x = 541 um and back, 320 um of wire in the remaining
cycle::

   media0_req_ready                                              500.0
   _41542_/Y (INVx2_ASAP7_75t_L) at x = 698                      949.6
   _67418_/Y (AND3x1_ASAP7_75t_L) at x = 541                    1172.7
   u_media.g_port[0].u_outbound.req_tag[4]$_SDFFE_PN0P_/D      1289.0
   -98.5   slack (VIOLATED)

The ``AND3`` feeds only that register. Global placement put it where its
inputs, the selected header entry among them, pull it.

Return select and response register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The response register was spread from x = 5 to 387 um. A bit placed at the
west end waited on its column ``AND4`` at x = 368 um, so the west column's
merged bit went 130 um east and 340 um back (-77.5 ps). A bit placed at the
east end missed the 450 ps output budget instead, on 107 ``host_rsp_data``
pins, which the b7s record did not list::

   u_ret_merge.response_data_n[213]$_DFF_P_/QN                   164.9
   wire11645/Y (BUFx24_ASAP7_75t_L) at x = 168                   390.5
   host_rsp_data[213]                                            492.0
   -63.0   slack (VIOLATED)

Other groups
~~~~~~~~~~~~

* ``host_rsp_ready`` into ``intake_ready`` (-14.5 ps). The intake logic
  stands 115 um from the pin, and the port's driver takes 76 ps to the
  ``BUFx2`` port buffer, which is followed by 12 x1 gates.
* The select copies' data inputs (-43.3 ps). The arbitration at x = 185 um
  drives the east copies 500 um away, over a chain that holds three
  ``BUFx6f`` within 15 um at x = 458 to 473 um.
* Media port 1 (-7.4 ps). Slice 3's ``mreq_data`` crosses 510 um of spine to
  the stage register at x = 712 um.

The port budgets in the SDC were checked against the specification: host
inputs 410 ps, host outputs 450 ps, media ports 500 ps each way, all from the
mean clock arrival. None misstates its budget, so the SDC is unchanged.

Fix
---

* The t4 registers are moved after global placement to the middle of the
  spine, as the specification's floorplan places the second broadcast
  stage: 76 rows of eight from x = 335 um, centred on the mean x of all
  3,072 ``in_data`` pins (about 346 um). Their 5,167 placement buffers are
  removed and the resize step buffers the nets again::

     Moved 604 t4 registers to 76 rows from (335.23, 235.71), at the mean x of 3072 in_data pins, 5167 placement buffers removed

* Every gate up to two levels back that feeds only a media request register
  (``HAZEBROUCK_PULLED_REGISTERS``, ``HAZEBROUCK_PULL_DEPTH``) is moved onto
  that register::

     u_media.g_port*.u_outbound.req_*: 286 gates moved onto 100 registers, 0 placement buffers removed

* A setup repair capped at 400 iterations runs on the resized placement
  before detailed placement. It took 408 s at one thread, and most of its
  work is threshold swaps::

     [INFO RSZ-0094] Found 927 endpoints with setup violations.
     [INFO RSZ-0051] Resized 1165 instances: 169 up, 0 up match, 0 down, 996 VT
     [INFO RSZ-0040] Inserted 22 buffers.

  The SLVT share after it is 8.03% of 79,932 logic cells (``make check-slvt
  CHECK_LEVELS=top FLOW_VARIANT=b7c CHECK_STAGE=3_5_place_dp``).

  The crossbar needs only this repair. The return select, the copies' data
  inputs, ``intake_ready`` and media port 1 are left where the placer put
  them, and the repair closes them by sizing and buffering.

Results
-------

.. list-table:: Worst slack in ps, with failing endpoints (functional mode, slow corner)
   :header-rows: 1

   * - Group
     - b7s, placed
     - b7c, moved and resized
     - b7c, repaired and placed
     - b7e, placed
   * - message crossbar (outputs and arbiter state)
     - -302.3 (752)
     - -320.1 (754)
     - -1.4 (2)
     - +4.1
   * - t4 broadcast into the slices
     - -96.1 (190)
     - -47.0 (1)
     - +30.7
     - +31.2
   * - media port 0 request path
     - -98.5 (17)
     - -13.0 (1)
     - +1.2
     - +2.8
   * - media port 1 request path
     - -7.4 (1)
     - -6.8 (2)
     - +5.5
     - +5.4
   * - ``host_rsp_ready`` into the response logic
     - -14.5 (``intake_ready``)
     - -15.5 (``intake_ready``)
     - +28.4 (``count[9]``)
     - +28.3 (``count[9]``)
   * - return select into the response register
     - -77.5 (40)
     - -82.5 (42)
     - +10.4
     - +12.7
   * - select copies' data inputs
     - -43.3 (2)
     - -45.8 (2)
     - +56.9
     - +57.2
   * - ``host_rsp_data`` outputs
     - -63.0 (107)
     - -68.4 (124)
     - -1.7 (4)
     - -5.1 (5)
   * - WNS, TNS, endpoints under zero
     - -302.3 ps, -133.3 ns, 1,110
     - -320.1 ps, -143.7 ns, 927
     - -1.7 ps, -5.8 ps, 6
     - -5.1 ps, -8.2 ps, 5

The flow's own figures for ``3_5_place_dp`` agree (setup WNS -1.72 ps, TNS
-5.81 ps in b7c, -5.10 ps and -8.23 ps in b7e). b7e's repair made the same
1,165 changes as b7c's and took 321 s at two threads. b7e's stages took
16.0, 3.2 and 8.2 minutes.

What was tried and dropped
--------------------------

* b7a fixed the t4 registers in the middle and the response register at the
  west edge, four bits to a row beside their pins, for global placement, and
  released them after it. Global placement then drew the host logic and the
  merge arbitration towards the middle, and every group got worse (WNS
  -1,186.8 ps, TNS -1,126 ns, 2,690 endpoints, the merge's ``select[4]`` at
  -1,154.4 ps). The t4 registers are now moved after global placement, and
  the response register is left where the placer puts it.
* b7b also moved the ``host_rsp_ready`` port buffer to its pin as a
  ``BUFx12f``. It took ``intake_ready`` from -15.5 to +3.3 ps before the
  repair, but only to +4.7 ps after it, where b7c without it reaches
  +28.4 ps, so it was dropped.
* A scratch session rebuilt the fan-out of the 88 failing nets with 24 or
  more loads, in groups of 32 behind ``BUFx12`` cells, as the select copies
  are built. The crossbar went to -401.7 ps, because the x1 drivers then
  drove several distant buffers, so this was not used.
* The same pull of the last gates onto the response register, tried in a
  scratch session, moved the column merge gates too (-1,074.4 ps), and with
  them kept in their columns it left a 460 um wire for the repair to buffer
  (-317.6 ps before repair). It is not used.

After the tree
--------------

The tree was built on b7c and on b7e as on b7s, with
``SETUP_SLACK_MARGIN=-2000 HOLD_SLACK_MARGIN=-1000``, so the repair after it
did nothing. b7d is b7c's placement with the tree step's own margins, so its
setup repair (capped at 600 iterations, 2,063 s at one thread) and hold
repair (7,665 buffers, 255 s) ran. Timing was read with the SDC read again
for the built tree and propagated clocks.

.. list-table:: After the tree (functional mode, slow corner, worst slack in ps with failing endpoints)
   :header-rows: 1

   * - Group
     - b7s, no repair
     - b7c, no repair
     - b7e, no repair
     - b7d, repaired
   * - message crossbar
     - -382.9 (851)
     - -100.3 (655)
     - -114.0 (681)
     - -72.9 (617)
   * - t4 broadcast into the slices
     - -202.9 (957)
     - -65.3 (3)
     - -73.1 (3)
     - -19.3 (2)
   * - media port 0 request path
     - -117.8 (71)
     - -94.1 (46)
     - -92.6 (47)
     - -47.5 (35)
   * - media port 1 request path
     - -104.0 (74)
     - -91.3 (56)
     - -91.2 (55)
     - -48.2 (37)
   * - return select into the response register
     - -140.5 (67)
     - -44.1 (25)
     - -58.8 (28)
     - -32.3 (6)
   * - select copies' data inputs
     - -107.2 (2)
     - -62.0 (2)
     - -14.0 (1)
     - -48.5 (1)
   * - ``host_rsp_data`` outputs
     - -67.6 (106)
     - -20.9 (65)
     - -18.2 (32)
     - -7.0 (1)
   * - clock gate copies' enables and the rest
     - -423.4 (545)
     - -425.2 (515)
     - -415.4 (513)
     - -214.5 (129)
   * - WNS, TNS, endpoints under zero
     - -423.4 ps, -304.5 ns, 2,673
     - -425.2 ps, -84.8 ns, 1,367
     - -415.4 ps, -89.0 ns, 1,360
     - -214.5 ps, -29.8 ns, 828
   * - hold, fast corner (WNS, TNS)
     - -53.0 ps, -53.8 ns
     - -51.8 ps, -42.9 ns
     - -50.2 ps, -47.6 ns
     - -5.2 ps, -0.14 ns

The worst paths after the tree are the enables of the response gate's 55
copies, which the tree step's gate split makes. The copies' clock pins arrive
about 140 ps before the registers' mean, from which the 410 ps of
``host_rsp_ready`` counts, and in b7c the enable reached them over six slew
buffers::

   host_rsp_ready (in)                                          1083.7
   load_slew62615/Y (BUFx5_ASAP7_75t_L, 9 loads)                1688.7
   u_ret_merge.u_response_gate.u_icg_copy52/ENA (ICGx3_ASAP7_75t_R) 1703.2
   u_ret_merge.u_response_gate.u_icg_copy52/CLK                 1367.2
   -425.2   slack (VIOLATED)

The repair in b7d brings them to -214.5 ps and no further, because the
copies stand along the whole response register while their enable must
arrive from the west pin about 270 ps after the port's budget.

b7f tried the second remedy as a trial hook that is not committed: b7e's
global placement with the response register also moved to the west edge,
four bits to a row beside their pins, before the resize step. It placed at
-14.5 ps (the crossbar on 26 endpoints, ``host_rsp_data`` at +90.0 ps),
and after the tree without repair the response gate copies' enables rose
from -415.4 to -183.9 ps. Other gates' copies then led (WNS -313.0 ps at
``u_media.u_spare_gate``, -269.5 ps at ``u_skid_gate``, TNS -85.0 ns on
1,631 endpoints). The after-tree misses are therefore the enables of the
gate copies that the tree step makes, clocked ahead of their registers, and
they are left to the tree step.

The crossbar's output registers are gated as well. In b7c their clock
arrives at 504.7 ps, 104 ps before that of the read pointer that launches
the worst path (608.9 ps), and that skew, which the tree's tap balance sets,
takes the rest of the crossbar's slack. After the tree the media groups'
worst endpoints are no longer the request registers, which meet, but the
gated stage registers, which take slice 3's ``mreq_data`` and in b7e are
clocked at 512.6 ps through their gate copies.

``make check-clock-tree-top CHECK_STAGE=4_cts`` gives b7s's figures at the
slow corner for b7c and b7e. b7d's repair moved a crossbar register's clock
and widened the skew::

   b7e: FAIL clock_tree func slow: insertion 638.3 ps at g_slice[3].u_slice/clk is over 600 ps
   b7e: FAIL clock_tree func slow: skew 116.5 ps between g_slice[3].u_slice/clk and g_slice[2].u_slice/clk is over 100 ps
   b7e: CHECK skew: 83.8 ps between g_slice[3].u_slice/clk and u_msg_xbar.g_output[4].out_data_n[26]$_DFF_P_/CLK (limit 100 ps)
   b7d: FAIL clock_tree func slow: skew 128.0 ps between g_slice[3].u_slice/clk and u_msg_xbar.g_output[3].out_data_n[9]$_DFF_P_/CLK is over 100 ps
   b7d: CHECK skew: 98.6 ps between g_slice[3].u_slice/clk and u_msg_xbar.g_output[3].out_data_n[9]$_DFF_P_/CLK (limit 100 ps)

The fast corner passes in all three, and shift mode gives the same figures.
The SLVT share after b7d's repairs is 7.31% of 89,134 logic cells.

Not done or not checked
-----------------------

* No global or detailed route of the top was run.
* The placement repair ends with endpoints still under zero (RSZ-0062). In
  b7e five ``host_rsp_data`` outputs still miss by up to 5.1 ps (b7c: four
  of them and two crossbar outputs, by up to 1.7 ps).
* Hold was not repaired at placement (-38.5 ps in the flow's own figure, as
  in b7s). The shift mode was read for the clock tree check only.
* The tree's balance of gated against free registers and the response
  gate's copies were not changed, so the after-tree misses above stand.
* The CTS stage of b7d took 58.6 minutes at one thread, most of it the
  setup repair.
