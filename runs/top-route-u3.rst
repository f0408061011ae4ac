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

A first detailed route of the second global route's database
(``do-5_2_route``, 10 threads) went from 49,381 violations after its first
iteration (57 minutes, 24.8 GB) to 9,545 after its second (72 minutes) and
was stopped in its third.

It was then run again from ``5_1_grt.odb`` at 13 threads with
``DETAILED_ROUTE_END_ITERATION=3`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1``
(the kit has no antenna rules), so that the top reaches a GDS and sign-off
in one session. It repeated the first run's figures and stopped after its
fourth iteration, in 2 hours 10 minutes and 25.5 GB::

   iteration          0        1       2       3
   violations    49,381    9,545   8,037   1,737

The 1,737 left are 926 rect-only (531 on M4, 226 on M5), 313 end-of-line
keep-outs (196 on M2), 183 metal spacing, 139 shorts, 66 rechecks, 61
end-of-line spacing and 43 cut spacing. Three quarters (1,310) lie west of
x = 400 um, in the host end and the first slice column. The route has
4.46 m um of wire and 1,492,615 vias.

Final report and GDS
--------------------

Fill, the final report and the GDS ran as the flow's own steps
(``do-5_3_fillcell`` to ``do-gds``, 8 threads): 850,625 fillers, a final
report of 19 minutes (12.9 GB) with extraction, and a merge that first
stopped on the slice's fakeram cells, which have no layout. The top's
``GDS_ALLOW_EMPTY`` now covers every fake macro (``fake.*``). The flow's own
timing, one SPEF read per corner, gives setup -444.9 ps (TNS -367.5 ns) at
the crossbar's ``out_data_n`` and hold -190.1 ps at the fast corner on the
response registers.

.. image:: ../doc/images/cdf_top_u3_route.png

First sign-off run
------------------

``signoff run signoff/cdf_top.toml -D variant=u3 -j 8 --only <every check
but drc>`` (out folder under ``/var/cache``, from commit 800e258 with the
crossing list added later) left the deck DRC out, because the route still
has 1,737 violations and drc takes most of a top run. Its results::

   PASS  lock design bench coverage gatesim (24 of 24) size equiv rtl grid
         placement parasitics corners exceptions constrained sdc power
   OPEN  mutants      24 of 30 (pending row)
   FAIL  structure    scan_out[27] constant, scan_in[27] and media*_rsp_last unread
   FAIL  crossings    1,555 crossings without a [[crossing]] entry
   FAIL  macros       the slice master differs from f2's LEF (u3's added boxes)
   FAIL  lvs          50 shorts, from the route's residual shorts
   FAIL  electrical   slew over 320 ps on 6,964 pins at SS (worst 6.41 ns on
                      the TAP's data-register gate copies' SE pins), one pin
                      over its capacitance
   FAIL  slack        setup -444.9 ps at SS (2,423 of 39,838 endpoints),
                      host_rsp_data outputs -421.0 ps, hold -86.6 ps at SS and
                      -190.1 ps at FF (4,709 endpoints) on the response
                      registers, recovery -224.6 ps from trst_n into the TAP
   FAIL  clocks       port-register skew 99.3 ps at SS against 45.5 ps, clock
                      slew 359.9 ps at TT against 60 ps on 312 pins
   FAIL  ir           VDD 7.38% and VSS 7.86% against 1.92% (below)
   (not finished)     routing, levels, goals and faults, when these records
                      were written (the routing check had run its tiles for
                      80 minutes)

The structure and crossing misses were configuration gaps: with three
[[allow]] entries (the media ports' last flags, which the beat count makes
redundant, and the empty tck scan chain) and eleven [[crossing]] entries in
``signoff/cdf_top.toml``, ``--only structure,crossings`` passes both (7 of 7
and 13 of 13; ``trst_n`` into the TAP and the scan data are listed with a
reason and not verified). The tck chain is empty because the test access
port's registers are kept off the chains, so the next top build should give
that port pair to a third clk chain.

Static IR drop
--------------

Sign-off's grid analysis of VDD (1.0 times the workload's power, 143 mW in
all, the slices' and register files' power from their views and the
specification's 1.0 mW each, so an estimate) reads a worst drop of 51.6 mV,
7.38% of 0.7 V, against the top's 1.92%, with an average of 3.17 mV, and
VSS 55.0 mV (7.86%) at the same register file. The
drop is local: every 100 um tile of the top stays under 11 mV except the
four that hold the sixteen register files at the east end (x = 870 to
920 um), which read 42 to 52 mV, and 47,718 of 982,229 supply pins are over
1.92%. The register files' grid (``top_pdn.tcl``) only connects their M4
supply pins to M5 and adds no straps of its own, and the voltage map gives
each file's supply node on M1, so each file is likely fed through the M1 and
M2 rails around it rather than from straps. That was not checked in the
database. Straps over the files in their own grid are the fix to try at the
next floorplan.

Clock tree on extracted parasitics
----------------------------------

``make check-clock-tree-top FLOW_VARIANT=u3 CHECK_STAGE=6_final`` fails in
both modes::

   func slow: insertion 829.8 ps at u_ret_merge.response_data_n[274], skew 249.8 ps
   func fast: insertion 666.1 ps at u_media.g_port[1].u_outbound.stage_data[157], skew 271.4 ps

After the tree step the same check on placement wires read 589.6 and
75.3 ps. The slices' clock pins now see 580 to 659 ps at the slow corner
(287.4 ps on placement wires), and the response registers behind their kept
gate are the latest. The estimate times clock wires at M5's resistance
(19 ohm/um), and the router was given no layer range for clock nets, so the
likely cause is clock wire on the lower layers. That was not measured on the
database. The fix to try at the next global route is a clock layer range
(``set_routing_layers -clock``) on M5 to M7 with the trunk's
non-default rule, judged by this check with global-route parasitics.

ECO (u3e)
---------

The scripted ECO now serves the top (``flow-top-eco``). A first round on
u3's final database with the final report's SPEF ran its slew repair in
27 seconds, but, with the incremental global route's empty routes (see
runs/slice-f2g.rst), its setup repair turned 474 moves in 25 minutes
without moving the worst slack (-340.0 ps), and it was stopped. The second
round reads the global routes first and repairs setup on the worst 5% of
the failing endpoints only (``FLOW_ECO_SETUP_TNS=5``,
``FLOW_ECO_SETUP_BUFFERING=1``). By the repair's own figures, with the
extracted SPEF on every net it left alone:

.. list-table::
   :header-rows: 1

   * - Step
     - Changes
     - Setup (ps)
     - Hold (ps)
   * - u3 final database
     - \-
     - -444.9
     - -190.1
   * - slew repair (9 minutes)
     - 1,686 buffers on 1,355 nets, 189 resized
     - \-
     - \-
   * - clock drivers over 85 ps of slew
     - 22 of 23 upsized
     - \-
     - \-
   * - hold repair (5,028 endpoints)
     - 23 buffers, 147 resized
     - \-
     - -38.4
   * - setup repair (127 of 2,548 endpoints)
     - 1,063 resized (1,022 threshold swaps), 11 buffers, 3 clones
     - -287.7
     - -26.5

The hold repair started at -214.7 ps (TNS -127.3 ns) on the response
registers and ended at -38.4 ps with 23 hold buffers by its summary
(RSZ-0032), which leaves most of that move to its 147 resized cells and is
not explained further here. The hold and setup repairs took about 65
minutes together, and the whole round 86 minutes. The setup repair cannot reach the misses that placement left
(see top_placement in signoff/pending). The round then took the wires off
81,117 nets (16,747 changed cells and their neighbours within 2 um), and
the incremental global route stopped on its overflow (GRT-0116), which the
top's first global route had needed 17 extra iterations to clear, so no
database was written. The ECO may now write its database past that overflow
(``FLOW_ECO_ALLOW_CONGESTION=1``) and leave it to detailed routing; a third
round with that setting and neighbours within 1 um was started as these
records were written, and its route and sign-off are not recorded here.

The third round was still in its hold repair when the session ended, at
-119.8 ps after 4,410 passes by its log, and no database was written. It
was not started again, because a clean top on f2g's views (runs/top-v1.rst)
replaces u3.

Read after the run
------------------

Three questions left open above were read from u3's files afterwards, with
scratch scripts and without a new run:

* Clock layers. Of the clock nets' global-route guides in ``route.guide``,
  78,103 um (88%) lie on M1 to M4 and 10,280 um on M5 to M7 (M2 alone has
  25,943 um at 46 ohm/um). The tree was balanced on an M6/M7 estimate, so
  this explains the slower routed tree.
* Register-file grid. In ``3_place.odb`` a register file (port 0 outbound,
  column 1) is reached by two core M5 straps of each net, with 38 V4 cuts on
  VDD and 42 on VSS to its M4 supply rails, and six M6 wires within 3 um of
  it. Those two 0.12 um straps carry the file's whole current.
* Worst paths. OpenSTA on ``6_final.odb`` with its SPEF (functional mode,
  slow corner) shows the same pattern in every group: placement buffers and
  small gates left driving routed wires that grew. A ``BUFx3`` drives
  58.1 fF into an ``AND3x1`` that then takes 325.4 ps on 13.9 fF (into
  ``response_data_n[266]``, -338.6 ps). An ``AO21x1`` at 546.5 ps of slew
  feeds the return data gates' enables (-272.6 ps). Into a media outbound
  ``stage_data`` a ``BUFx3`` takes 422.9 ps (-321.1 ps). No repair had run
  since the tree step.

Not done or not checked
-----------------------

* The route stops at 1,737 violations, so the deck DRC was not run and LVS
  finds 50 shorts. The ECO route (below the repair) continues the router's
  iterations on the same database.
* Flat timing across the hierarchy, the IR map of the top
  (``make check-ir-instances``), the BIST and TAP run and scan shift on the
  top's final netlist were not run on u3.
* The top figures come from u2's placement on f1's views with the f2
  obstruction boxes added, which is also why sign-off's LEF comparison of
  the slice fails; a clean build would place on f2's views. The slice that
  sign-off now passes (f2g, 21 threshold swaps on f2) has no views written,
  so u3 reads f2's.
* The clock layer hypothesis was checked on the guides only, not on the
  routed wires.
