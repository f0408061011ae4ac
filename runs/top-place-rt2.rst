Top placement with the return select taken off the host's ready
================================================================

The rt1 placement left three misses in the top's own logic in functional mode
at the slow corner: the merge's grant into the 512-bit response select
(-439.7 ps), the media group's reset stage into the slices' ``mreq_ready``
(-67.0 ps) and ``host_rsp_ready`` into ``ret_credit`` (-12.9 ps). Two
variants were placed against views of the b7 slice clock tree, rt2 with the
select decided from flops and rt3 with the line also merged per column.

Cause
-----

The grant flops held their value while the host refused, so their enable
waited for ``host_rsp_ready``, which arrives at the west edge 410 ps into the
cycle. The placer therefore kept them beside the arbitration (x = 195 to
210 um), while the six head registers spread from 116 to 776 um and the
response register from 21 to 401 um. Each grant bit reached its 512 merge
gates through six buffer levels, and the merged bit came back over seven
repeaters::

   u_ret_merge.grant[4]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)      68.3
   place41391/Y (BUFx6f_ASAP7_75t_L)                              799.9
   _46228_/Y (OA22x2_ASAP7_75t_L)                                 943.2
   u_ret_merge.response_data_n[342]$_DFF_P_/D                    1284.2
   -439.7   slack (VIOLATED)

The select went across the spine and back in one cycle. No placement of a
flop whose enable depends on the host's ready can fix that.

The slices take ``mreq_ready`` about two gates from their pins. The top
gated its ready register with ``core_run`` and the media group's reset stage
at the east end (x = 540 um) and then crossed two columns of spine.

``ret_credit`` had one load, the slice pin, so the placer left it halfway
along the spine (x = 253 um for slice 2), 429 ps of logic and wire behind
the ready input.

Fix
---

* The merge picks the next source a cycle ahead from its own registers, on
  the assumption that the source offered now is taken. A source that the host
  refuses is owed, owed sources are selected first and the select stays on
  one until it is taken. The host's ready now decides only the response
  load, the dequeue and the credit.
* A slice's head register reloads in its credit cycle, from the credit flop,
  instead of on the dequeue. The credit flop now also feeds the arbitration
  at the west end. A slice's second queued return leaves two cycles after its
  first at the earliest, one cycle later than before.
* The response header moved onto the line's clock gate, which also opens in
  reset, so the ready ends at one gate enable instead of 13 flop enables (after
  rt2, see below).
* The media ready register takes ``core_run`` a cycle early from the next
  state, and ``mreq_ready`` is that register gated by the reset stage of the
  receiving slice, which asserts with the media group's stage.
* rt3 merges the line per column of slices with one ``OA22x2`` a bit, driven
  by a copy of each slice's select flop that feeds nothing else. The cells are
  instantiated, because synthesis merges identical flops and regroups the
  gates. The merge works on the inverted values that the flops give on QN. A
  first try with ``AO22x2`` on true values cost 3,186 inverters (53,951
  cells) and was not placed.

A unit bench run with a host that takes every other cycle, six slices at full
rate and no completions was added, with a limit of 200 cycles on any return's
wait. A select that rotates on every refusal (the owed set disabled) leaves
slice 4 waiting 6,668 cycles there, and the owed rule holds the longest wait
to 36 cycles.

Runs
----

Both variants were synthesized, floorplanned and placed with the flow's
settings at 3 threads, with ``GLOBAL_PLACEMENT_ARGS='-overflow 0.23'`` as in
rt1. The slice views were written from the b7 ``4_cts`` database, one corner
a session. Global placement reached the overflow of 0.23 at iteration 2782
after 1,034 s in rt2 and at iteration 1557 after 726 s in rt3. rt2 was
placed before the header change.

Timing was read with OpenSTA on each detailed placement, with sign-off's
functional mode of ``constraints/cdf_top.sdc``, the slow corner, ideal clocks
and placement wire estimates. rt1 was read again with the b7 views, which
moved only its slice port paths.

.. list-table::
   :header-rows: 1

   * - Group (functional mode, slow)
     - rt1, b6 view (ps)
     - rt1, b7 views (ps)
     - rt2 (ps)
     - rt3 (ps)
   * - select into the response register
     - -439.7
     - -439.7
     - -439.8
     - -254.5 (354 endpoints)
   * - ``mreq_ready`` at the slices
     - -67.0
     - -9.7
     - +30.5
     - +56.6
   * - ``host_rsp_ready`` into ``ret_credit``
     - -12.9
     - -12.9
     - +136.4
     - +151.8
   * - ``host_rsp_ready``, any endpoint
     - -12.9 (1 endpoint)
     - -12.9 (1 endpoint)
     - -27.2 (``host_rsp_tag``, 11 endpoints)
     - -30.5 (``intake_ready``, 1 endpoint)
   * - slice returns into the merge
     - +70.5
     - +99.2
     - +109.5
     - +103.6
   * - endpoints under zero
     - 1,102
     - 1,104
     - 1,013
     - 1,909
   * - WNS, TNS (ns)
     - -439.7, -82.7
     - -439.7, -82.3
     - -439.8, -72.1
     - -254.5, -116.8

In rt2 the placer again kept the select flops beside the arbitration
(x = 187 to 203 um), because their data and their west loads pulled them
there, so the select path kept its six buffer levels. The credit flop moved
to the arbitration (x = 177 to 215 um) and met. The header flops missed by
27.2 ps behind ``OR2``, two ``OA21`` and a fan-out of 27, which led to the
header change.

In rt3 the head registers stand at their columns (x = 114 to 183, 382 to
449 and 651 to 728 um) and the header flops meet (+88.7 ps from the select).
The select copies were placed between 176 and 380 um, pulled by their data
from the arbitration, so the east column's copy still reaches its gates over
five repeaters, and repair made it an RVT ``SDFHx3`` (128 ps from clock to
output)::

   u_ret_merge.g_data_select[5].u_copy/QN (SDFHx3_ASAP7_75t_R)    128.0
   u_ret_merge.g_column[2].g_pair.g_bit[6].u_merge/Y (OA22x2)     533.4
   _42816_/Y (AND4x1_ASAP7_75t_L)                                 969.0
   u_ret_merge.response_data_n[6]$_DFF_P_/D                      1109.4
   -254.5   slack (VIOLATED)

The select miss falls from -439.8 to -254.5 ps, and the rest of it is the
copy's distance from its column. The copies need a placement at their
columns (a region or a placed instance in the flow), which was not tried.
rt3 also misses elsewhere: the media port 1 request registers by up to
36.9 ps and ``intake_ready`` from ``host_rsp_ready`` by 30.5 ps, neither of
them changed by this work.
The 1,909 endpoints under zero (1,013 in rt2) were not sorted by group, so
the rise in TNS is not explained yet.

The top's own logic synthesizes to 50,002 cells in rt3
(``make -f flow/flow.mk flow-top-synth-ci``), against 50,833 in rt1 and
50,603 in rt2. 1,552 ``OA22x2`` replace the 1,519 that synthesis built for
the old select, and the inverters fall from 2,703 to 2,316.

Not done or not checked
-----------------------

* Nothing past detailed placement was run. The figures rest on slice views of
  the b7 clock tree and on the fakeram models, so they are estimates.
* The scan-arc paths and the clock tree were not looked at.
* ``make units`` and ``make bench`` pass on the rt2 RTL with the header
  change and on the rt3 RTL, with the same figures: write 508 and
  incompressible 484 lines per 1,000 cycles, top mutants 23 of 30 (open, the
  same survivors as before) and 15 of 20, slice 26 of 30 and 14 of 20.
* Only ``check-four-state`` of the project's checks was run on the rt3 RTL
  with the new cell models. The BIST and scan-shift checks were not run.
