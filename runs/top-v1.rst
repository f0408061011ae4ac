Top v1, v1b and v2: a clean top on f2g's views, to global route
==================================================================

v1 is the first top built from synthesis on the signed-off slice (f2g,
views written one corner a session by ``make -f flow/flow.mk
flow-slice-views FLOW_VARIANT=f2g``). It carries the flow fixes that u3's
sign-off called for (commit be723c7, runs/top-route-u3.rst):

* clock nets routed on M5 to M7 at global route
  (``HAZEBROUCK_CLOCK_ROUTING_LAYERS``);
* M5 and M6 straps in the register files' own grid;
* three clk chains and one media_clk chain on the top's four scan port
  pairs;
* the slew repair and the capped setup repair at global route again
  (``HAZEBROUCK_GRT_REPAIR = design setup``).

Two variants share its floorplan:

* v1b is v1's floorplan placed without the placer's routability mode
  (``GPL_ROUTABILITY_DRIVEN=0`` on the command line), to see what the mode's
  62 minutes buy.
* v2 is v1's global placement with two new resize-step hooks (commit
  00b3559). The host_rsp registers are traced from their ports and moved
  half way from the west edge to their D drivers (``top_pre_resize.tcl``).
  The media response's spine stage, its spare place, clock gates and
  handshake cone go to the middle of the spine (``top_spine_stage.tcl``).

Every stage ran at 4 threads; figures rest on the slice views and the
fakeram and fakeregfile models, so they are estimates.

Placement and clock tree
------------------------

The flow's own figures (both corners loaded, functional and shift paths
together, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Variant
     - Global placement
     - After detailed placement: WNS / TNS / failing
     - After the tree: WNS / TNS / failing
     - Hold buffers
   * - v1
     - 62 min (routability mode, 16 rounds)
     - -109.2 ps / -8.97 ns / 392
     - -400.5 ps / -45.3 ns / 1,024 (slice 0's ``mrsp_data``)
     - 11,035
   * - v1b
     - 6.7 min
     - -349.5 ps / -35.2 ns / 1,364
     - -192.8 ps / -116.5 ns / 1,745 (slice 3's ``bist_start``)
     - 13,364
   * - v2
     - v1's
     - -193.7 ps / -1.62 ns / 9 (``scan_out[27]``)
     - -238.3 ps / -14.2 ns / 643 (``scan_out[27]``)
     - 11,220

The routability mode costs an hour of global placement, but without it the
placement repair ends at three times the TNS and global route needs 2,654 s
in place of 1,040 s, so the top keeps it.

v2's worst endpoint is the media chain's scan output: the chain's ports stand
with the test pins on the west edge, a millimetre from the media registers,
and the flow timed them at the media port budget in one cycle. They carry
data only in shift, so the SDC now gives them the core scan ports'
treatment (commits 24201e1 and 1a9b178).

Global route
------------

v1 and v1b routed without overflow after 15 and about 20 extra iterations,
with 4.51 and 4.53 m of wire. The clock layer range moved the clock nets'
long guides (over 5 um) from M4 to M6:

.. list-table::
   :header-rows: 1

   * - Clock guides over 5 um (um)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - u3 (no range)
     - 1,492
     - 2,603
     - 8,496
     - 5,650
     - 902
     - 97
   * - v1b (M5 to M7)
     - 2,205
     - 2,841
     - 852
     - 6,183
     - 11,037
     - 27

The vertical runs went to M5 (19 ohm/um) and not to M7 (12.5 ohm/um, the
estimate's layer), and ``make check-clock-tree-top FLOW_VARIANT=v1b
CHECK_STAGE=5_1_grt`` (global-route parasitics, which the check now reads
when a database has routes) still fails::

   func slow: insertion 702.4 ps at t3_data[101], skew 146.8 ps
   func fast: insertion 509.1 ps, skew 150.8 ps

That is better than u3's routed tree (829.8/249.8 ps) and worse than its
placement estimate (589.6/75.3 ps). The range is now M6 to M7 for the next
build (commit 5a4213c). About 5,000 um of long M2 and M3 guides remain on
nets that the router did not take for clock nets, which was not looked into.

On v1 the slew repair at global route took 18 minutes (798 buffers on 558
nets), and the setup repair on the worst 5% then made the worst path much
worse. Its move near iteration 165 left one buffer (``wire100338``) driving
336.9 fF into three slices' ``mrsp_data[211]``, at 7.1 ns of slew, and the
worst slack went from -531.9 ps before the repairs to -2,108.4 ps (OpenSTA,
functional mode, slow corner: -2,103.0 ps). The TNS improved (-119.3 ns to
-64.1 ns). The slew repair now runs once more after the setup repair (commit
e4b0e3f). With that net aside, v1's worst functional paths at global route
are the host response outputs (-791.9 ps, the registers 400 um from their
ports), the media chain's ``scan_out[27]`` (-472.0 ps) and media port 1's
request data from its register file (-142.3 ps, a ``BUFx2`` port buffer
taking 226.9 ps), which met by 111 ps on u3.

v2 at global route
------------------

v2's global route needed 1,207 s and ended without overflow. Its repairs
ran as on v1 (slew repair 18 minutes, 766 buffers on 550 nets), and its
setup repair again made one long net near iteration 188: a ``BUFx6f``
drives 140.7 fF into slice 3's ``mack_id[4]`` at 2.2 ns of slew, which reads
-632.3 ps. Read with OpenSTA on ``5_1_grt.odb`` one corner a session
(functional mode, global-route parasitics, the port budgets measured on the
built tree with ``::clock_tree_built`` set, main's SDC):

.. list-table::
   :header-rows: 1

   * - Slow corner, setup
     - v1
     - v2
   * - worst (a long net left by the setup repair)
     - -2,103.0 ps (``mrsp_data[211]``)
     - -632.3 ps (``mack_id[4]``)
   * - TNS
     - -64.9 ns
     - -55.2 ns
   * - host_rsp outputs
     - -124.4 ps
     - -87.3 ps
   * - slices' mrsp inputs, long net aside
     - -465.4 ps
     - +46.4 ps
   * - response registers' D
     - \-
     - -223.9 ps

At the fast corner v2 holds to -85.4 ps (TNS -9.7 ns), on scan inputs and
on media port 1's outbound stage registers; u3's sign-off read -190.1 ps
there. The spine stage hook has done what it was written for, and the host
outputs are within 90 ps of their budget.

v2g is v2's tree database routed globally again on main 2b07b1f, with the
clock nets on M6 and M7 and the second slew repair. After 29 extra
iterations (about 45 minutes) it still had about 20 overflowing gcells, most
of them at x = 574.6 um, the column of the spine stage, where the clock
nets now share M6 with the stage's horizontal data wires. The router then
took the non-default rule off the ``clk`` trunk (GRT-0273) and started its
extra iterations again, and it had not finished when these records were
written, so the clock tree on M6 and M7 is not measured.

Detailed route of v1b
---------------------

v1b's global route was detailed-routed (``do-5_2_route``, 10 threads,
``DETAILED_ROUTE_END_ITERATION=3``) beside the other runs, so that the
clock layer range and the register-file straps could be read on a routed
top. It left 41,212 violations after its first iteration (u3: 49,381),
11,603 after its second (u3: 9,545), 10,705 after its third (u3: 8,037)
and 4,623 after its fourth (u3: 1,737), in about 3 hours with at most
18.0 GB in use. Fill, the final report and sign-off had not run when these
records were written. The route is weaker than u3's at every iteration but
the first, as v1b's placement was the one without the routability mode.

.. image:: ../doc/images/cdf_top_v2_grt.png

v2 after global route (``make -f flow/flow.mk flow-top-picture FLOW_VARIANT=v2
FLOW_STAGE=5_1_grt``). The register files' new straps show at the east end
beside the north and south slice columns.
