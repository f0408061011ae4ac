Top u3: the tree on the 2:1 outline, and the first routed top
==============================================================

u3 is the top on the routed f2 slice's views, continued from u2's placement
(``3_place.odb``, placed with the committed hooks on f1's views from the top
RTL of 32b1c3c, which main's top RTL, constraints and floorplan hooks still
match). f2's abstract has f1's pins, and its obstructions on M1 to M6 start
at 2.101 um in place of 2.16 um, so before the tree the six f2 obstruction
boxes were added to the slice master in u3's copy of ``3_place.odb`` (a
one-off step in a scratch script, not in the flow). A clean build
(``make -f flow/flow.mk flow-top``) would place the top on f2's views from
the start, and its figures would differ. All figures rest on the slice views
and on the fakeram and fakeregfile models, so they are estimates.

Each stage ran on its own from the one before
(``make -f flow/flow.mk flow-top-orfs-do-cts FLOW_VARIANT=u3``, then
``do-5_1_grt`` and onwards), the tree at 4 threads and the routes at 8 and
12.

Clock tree
----------

Three changes to the tree hooks (commit cebcd85) answer what u1 and u2
showed:

* Each register file's ``clk`` pin gets a ``BUFx8`` beside it, fed from the
  file tap. The north tap's pins now arrive from 509.9 to 514.8 ps (u2: one
  buffer for all eight 25 fF pins, 533.9 to 612.4 ps).
* A kept gate more than 60 um from the middle of its registers drives a
  centre buffer there instead of a root beside itself, and its leaves are
  grouped under branches by span (120 um half-perimeter) as well as by count.
  Media port 1's stage gate (307 registers, centre 105.7 um from the gate,
  4 branches) now spreads 16 ps, 575.1 to 590.9 ps (u1: 500.9 to 616.8 ps
  with 20 leaves on one root). The response, skid and t0 to t2 gates got
  centres too.
* The slices' legs are delayed only when a tap's latest register comes more
  than 5 ps after the slices' latest register, not when a tap's middle is
  past the target. With the f2 view (registers 227.7 to 301.2 ps behind the
  pin) the slice pins stay at 287.4 ps and the latest slice register at
  588.6 ps. The media stage-gate tree above, the latest tap, ends 2.3 ps
  after it, so no leg was delayed (u2: legs delayed to a target of 568.2 ps).

After the balance the top's taps span 531.7 to 588.6 ps by the hook's own
figures. ``make check-clock-tree-top FLOW_VARIANT=u3 CHECK_STAGE=4_cts``
(placement wires) passes in both modes::

   func slow: insertion 589.6 ps at g_slice[4].u_slice/clk, skew 75.3 ps
   func fast: insertion 421.9 ps at g_slice[3].u_slice/clk, skew 98.3 ps
              (g_slice[3].u_slice/clk to u_ret_merge.g_slice[4].data[71])

The fast corner's skew is within 1.7 ps of its limit.

Setup after the tree reads -220.1 ps (TNS -34.4 ns, 1,946 endpoints) at the
response gate's enable. The repair after the tree, on the worst 5% of the
endpoints (97), took 161 s (u1's repair on all of them had not moved its
worst path after 80 minutes) and ended at -149.7 ps on the media spine
gate's enable, 1,632 endpoints failing. Hold repair at both corners then
put in 12,995 buffers (+0.3% area) for 3,597 endpoints, from -76.4 ps at
the inbound register files' ``wdata_in`` and the skid registers to +15.0 ps.
The stage took 34 minutes.

The kept gates cost their enables the depth of their own trees: each gate
is clocked two or three buffers ahead of its registers, and its enable comes
from a port (``host_rsp_ready`` for the response gate) or across the spine.

Global route
------------

The first global route (``do-5_1_grt``, 8 threads) on the tree's database
ended without overflow after 17 extra iterations (718 congestion markers
after 5, 153 after 10, 15 after 15), in 45 minutes, with 4,784,292 um of
wire::

   Total         36899659       7818875           21.19%             0 /  0 /  0

With global-route parasitics, setup then read -423.9 ps (TNS -237.4 ns).
The stage's repairs were the slice's: the slew repair took 44 minutes
(1,318 buffers on 1,013 nets), the setup repair on the worst 5% took 7
minutes and left the worst path at -444.3 ps (2,241 endpoints failing), and
the hold repair, which started at -96.9 ps on the response registers
(``u_ret_merge.response_data_n``, 3,302 endpoints), made about four moves a
minute against global-route parasitics. It was stopped after 30, with no
database written.

The setup repair's worst endpoint, in the flow's session with both corners
loaded, was ``g_slice[0].u_slice/mrsp_data[17]``, behind the media
response's spine stage (``u_media.s_mrsp_data``), which global placement
left at the east end beside its inputs, about 800 um from slice 0. The
stage's registers were meant for the middle of the spine, as the second
broadcast stage (t4) is placed by the resize hook.

``5_1_grt.odb`` of the second route (below) was read again with OpenSTA in
one corner a session (functional mode, propagated clocks, global-route
parasitics, ``/var/cache`` scratch script):

* slow corner: setup -427.7 ps, TNS -241.5 ns. The worst endpoints are the
  ``host_rsp_data`` outputs (to -427.7 ps), the crossbar's ``out_data_n``
  registers (to -403.1 ps) and media port 1's outbound ``stage_data``
  (-358.4 ps). The worst path leaves a response register clocked at
  757.1 ps, 74.3 ps after the reference of the port budget, and one 68 fF
  wire of its buffer chain takes 399.9 ps::

     u_ret_merge.response_data_n[88]/QN                    849.9
     place43431/Y (BUFx6f_ASAP7_75t_SL), 68.0 fF    27.6   907.4
     place43430/Y (BUFx12f_ASAP7_75t_SL)           399.9  1307.3
     wire59842/Y (BUFx16f_ASAP7_75t_SL)             67.2  1374.5
     host_rsp_data[88] (out)                               1539.4   required 1111.8
     -427.7   slack (VIOLATED)

* fast corner: hold -96.9 ps at ``u_ret_merge.response_data_n[221]``, and
  the response registers fill the list (-83.8 ps at the tenth); setup
  -302.1 ps.

The second global route runs the tree's netlist as it stands
(``HAZEBROUCK_GRT_REPAIR`` empty), so that detailed routing can start, and
the misses go to sign-off and to a later ECO.

Media spine stage moved to the middle (u4, placement only)
----------------------------------------------------------

u4 took u2's global placement (``3_3_place_gp.odb``, with the same
obstruction step) through the resize and detailed placement steps with a
resize hook that also moved the media response's spine stage and its spare
place (``u_media.s_mrsp_*`` and ``u_media.spare_*``, 542 registers) into 68
rows at the mean x of the slices' ``mrsp_*`` pins (x = 561.7 um), east of
the t4 registers. That hook change was not kept. Read with OpenSTA on its
``3_place.odb`` (functional mode, slow corner alone, ideal clocks,
placement wires), u4 gives -357.1 ps, TNS -93.5 ns (u2: -100.2 ps), and the
worst path is now the spine stage's own handshake::

   u_media.s_mrsp_valid[3]/QN                      60.1
   place51525/Y (BUFx12f_ASAP7_75t_SL)    189.6   463.5
   _42062_/Y (AO22x2_ASAP7_75t_SL)         68.0   531.5   valid and a slice's ready
   place42917/Y (BUFx12f_ASAP7_75t_SL)    118.3   724.8
   wire57838/Y (BUFx16f_ASAP7_75t_SL)      39.1   995.3
   u_media.s_mrsp_valid[1]/D              174.0  1169.3   required 812.1
   -357.1   slack (VIOLATED)

The path from ``s_mrsp_data[17]`` into slice 0's ``mrsp_data[17]`` reads
-147.6 ps there, through 16 buffers. The stage loads when every slice that
holds a beat takes it, so the six slices' ready pins meet its valid
registers in one cycle wherever the stage stands. Moving it does not help
without an RTL change (a registered ready with a second place in the middle
of the spine, so that the ready from the slices reaches only that stage in
the cycle).
It ended as the first (no overflow after 17 extra iterations, 4,784,292 um
of wire) in 66 minutes, and read -423.9 ps, TNS -237.4 ns, hold -96.9 ps
(TNS -29.3 ns) with global-route parasitics.

Pulling the stage's cones along (u5, u6, placement only)
---------------------------------------------------------

The resize hook gained a second step, which moves the gates up to four
levels back from the D and enable pins of named registers and clock gates,
whose every load (through buffers) is one of those or another moved gate,
to the middle of those registers, and takes out the placer's buffers
between them.

* u5 pulled the cones of the whole media spine stage and spare place (542
  registers and both clock gates): 1,085 gates, the data multiplexers among
  them. The detailed-placement repair ended at -204.0 ps, but the written
  ``3_place.odb`` reads -442.7 ps (TNS -152.8 ns) with OpenSTA, from a
  register file's ``rdata_out`` straight into a multiplexer that now stands
  300 um away (the macro pin drives 98.9 fF and the gate's input arrives
  981.7 ps later).
* u6 pulled only the cones of the valid registers of both places and of
  the two clock gates (12 registers): 34 gates. It reads -207.9 ps (TNS
  -91.8 ns) on ``3_place.odb``, on ``u_media.s_mrsp_valid[5]``. The
  AND-OR gate that takes a slice's ready (``_42062_``, five levels back)
  was beyond the depth of four and still stands beside the slices, so the
  path still goes out and back (187.0 ps and 123.2 ps on two buffers).
  With a depth of eight the step moved 35 gates. The gate that forms the
  stage's load (``_42065_``, a NOR2 of every slice's take) also drives
  gates outside the stage, so the walk stops there and the AND-OR gates
  behind it stay where placement put them. u7 was stopped before its
  detailed placement.

Neither hook change was kept: the stage's load would need a copy of its own
for the stage, in the RTL or by the hook, before its cone can be moved.

Detailed route
--------------

Detailed routing of the second global route's database
(``do-5_2_route``, 10 threads) started at the first iteration with 49,381
violations, after 57 minutes and a peak of 24.8 GB, on 4,456,556 um of
wire (M4 1,112,511 um, M3 971,475 um, M7 108,810 um) and 1,485,486 vias.
Most are end-of-line keep-outs (8,046 on M2), rechecks and shorts, spread
over M2 to M6::

   Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing  59    616      0   1684      0   3046      0    894      0    192      0     33
   Short           0   1647     53    531     39   2111    201   1435     91   1097     35     24
   eolKeepOut      0   8046      0   1207      0   3787      0    725      0    106      0     13

The second iteration ended at 9,545 violations after another 72 minutes
(2,025 end-of-line keep-outs on M2, 796 rect-only on M4, 767 metal spacing on
M3). The route was still running in its third iteration when the session's
records were written, and it was stopped there, so u3 has no routed database,
GDS, final report or sign-off run. At about an hour an iteration at 10
threads, a route of the top to zero violations needs most of a session of
its own.

Not done or not checked
-----------------------

* No detailed route to the end, antenna repair, fill, GDS, final report,
  layout picture of the routed top, ``signoff run`` on the top, flat timing
  across the hierarchy, IR map of the top, BIST and TAP run or scan shift on
  the top's final netlist.
* No ECO on the routed top; the flow has a scripted ECO stage for the slice
  only.
* The top figures after the tree and global route come from u2's placement
  on f1's views with the f2 obstruction boxes added; a clean build would
  place on f2's views.
* Shift mode was not read on u3 after the tree.
* The congestion map was not saved as a picture (a heat-map image from the
  headless tool failed to write); the global route's own report ends with no
  overflow on any layer.
