Top u1 and u2: end regions and a spine one slice row tall
=========================================================

Variants ``u1`` and ``u2`` are the top on the routed f1 slice's views (the
signed-off f1n has the same views), synthesized from the RTL of 32b1c3c
(50,930 movable cells at placement, as in s1). Both were placed with the
committed hooks and ``GLOBAL_PLACEMENT_ARGS='-overflow 0.23'`` as in s1, u1
at 6 threads and u2 at 4. Timing was read with OpenSTA on each database with
``constraints/cdf_top.sdc`` in sign-off's functional mode, the slow corner
alone and placement wire estimates. All figures rest on the f1 slice views
and the fakeram models, so they are estimates.

Cause
-----

s1's global route stopped at about 21,000 of overflow in the spine (see
:doc:`top-route-s1`). On s1's placement we counted the nets whose pins lie on
both sides of a vertical cut through the spine. The busiest cut, at x = 300
um between the first and second columns, is crossed by 4,252 nets. With the
committed layer adjustments and the M6 straps, the spine offers about 38.7
horizontal tracks per micron of height, which gave s1's 101.5 um about 3,900
tracks for those nets. The register files took 56 um of that height at the
east end, and the 1,163 west ports shared the spine's height at 0.09 um each.

Fix
---

The outline now has an end region beyond the slice columns on each side, for
the whole core height, and a spine one slice row tall (172.8 um, about 6,700
tracks, 64% for the crossing nets). The core is 1,036.8 x 518.4 um (2.00:1),
with a west end of 64.8 um for the host logic and TAP and an east end of
177.6 um for the register files and the media logic. The rows beside the
slice rows are cut to the end regions, so that no cell stands in a channel.

* u1 spreads the ports over the whole height of each edge and stands the
  register files at the east edge of the east end, just above and below the
  spine.
* u2 spreads the ports over the middle 345.6 um of each edge, with the
  handshake and header pins nearest the middle and the data outside them, and
  stands the register files against the last column.

.. list-table:: Placement and a scratch global route of each placement (functional mode, slow corner)
   :header-rows: 1

   * - Figure
     - s1
     - u1
     - u2
   * - core (um), aspect
     - 794.9 x 447.1, 1.78:1
     - 1,036.8 x 518.4, 2.00:1
     - 1,036.8 x 518.4, 2.00:1
   * - placer's routing congestion at the end of its routability passes
     - 1.21
     - 1.08
     - 1.08
   * - flow's WNS after placement repair (ps), TNS, failing endpoints
     - -43.5
     - -187.5, -28.8 ns, 1,027
     - -109.7, -17.6 ns, 745
   * - WNS with the slow corner alone (ps), TNS
     - \-
     - -234.3, -31.3 ns
     - -100.2, -15.8 ns
   * - global route overflow
     - about 21,000 (after the tree)
     - 0 (167 in 148 GCells after 5 extra iterations)
     - 0 (581 in 463 GCells after 5, 63 after 10)

The scratch global route read ``3_place.odb`` with the committed layer
adjustments and 30 extra iterations, and had no tree, so the core clock was
one net of 1,711 pins. Pin access was not run. On u1 it took 14 minutes at 4
threads and ended at::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             7491932       1935633           25.84%             0 /  0 /  0
   M6             6024729       1212170           20.12%             0 /  0 /  0
   Total         36931006       7717950           20.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4692165 um

u1 paid for the routes in timing. The media logic followed the register
files to the east end, 540 to 800 um from the first column, and the host
ports at the far ends of the west edge lay up to 260 um from their logic.
Its worst paths were the media request handshake from slice 0 into the
outbound control (-181.0 ps), ``host_rsp_ready`` into the response control
(-170.8 ps) and the media clock chain's ``scan_out[26]``, which crossed the
die from the east end (-234.3 ps)::

   g_slice[0].u_slice/mreq_valid (cdf_slice)                   155.2
   place58491/Y (BUFx16f_ASAP7_75t_SL), 41.3 fF         143.5   324.6
   place58489/Y (BUFx12f_ASAP7_75t_SL)                  180.1   504.7
   ...
   u_media.g_port[1].u_outbound.discarding$_SDFF_PN0_/D        1030.0
   -181.0   slack (VIOLATED)

Read with the slow corner alone, u2 took 134 ps off the worst path, and its
worst endpoint is now ``host_req_ready`` (-100.2 ps). The media outbound control reads -88.1 ps,
``host_rsp_data`` -69.1 ps on 224 outputs and ``scan_out[26]`` -45.5 ps. Its
scratch global route took 32 minutes at 3 threads and also ended without
overflow (4,659,054 um of wire).

``signoff run signoff/cdf_top.toml -D variant=u2 --early`` on u2's
``3_place.odb`` passes lock, placement (the tap rule, on the rows cut to the
end regions), sdc, constrained and exceptions in both modes, with 81,002 timed
endpoints and 16 exceptions, as on s1.

Clock tree
----------

The first tree on u1's placement, with the hooks as they stood, put the
slice pins at 287.3 ps and the middle of the slices' registers at 544.5 ps,
but one tap of 529 sinks over the east end arrived from 519.2 to 757.3 ps
(read in u1t, the same tree stopped ahead of its balance). Its latest sinks
were the register files, hung on the nearest register leaf up to 150 um away
(port 1's outbound files at 747.6 to 757.3 ps), and the media failure
synchronizers at 652 to 656 ps. The balance then delayed every slice leg,
and the middles of the taps came out at 600 to 665 ps, over the 600 ps cap.
The tree hooks were changed as follows, and each try was stopped once its
balance showed the outcome:

* Taps wider than 150 um (half-perimeter) are halved along the longer side
  (a first try at 250 um still delayed the slice legs to 605.6 ps).
* The end regions' taps share an end feed, a line of three repeaters from the
  centre of the trunk to the east end. Fed each from the centre on its own
  line, they slowed the slice pins to 339 ps.
* The register files' ``clk`` pins get a tap above the spine and one below it
  on the end feed. Their ``media_clk`` pins hang on the media tree as before.
* The balance prints the latest tap before it decides to delay the slice legs.

With these, on u1's placement::

   Slice pins 289.3 ps, slice registers 227.4 to 287.0 ps behind them, target 546.5 ps
   Latest tap clk_tap0_west_tree10_buffer (510.7 to 552.5 ps)

The balance then brought every tap's middle to the target, but three taps
spread too far for the cap. The tree of media port 1's stage gate (307
registers from x = 550 to 865 um, root beside the gate at the east end) came
out at 500.9 to 616.8 ps, and the two register-file taps at 516.3 to 595.1
and 515.0 to 593.8 ps, because one buffer drives the eight 25 fF clock pins of
each. With the slices' registers at 516.7 to 576.3 ps, the tree hook's own
figures give an insertion of 616.8 ps and a skew of about 129 ps (placement
wires, slow corner), both over their limits.

Setup after the tree is far from met. Before its repair u1 read -357.5 ps
(TNS -57.5 ns, 1,920 endpoints) at the response gate's enable, which comes
from ``host_rsp_ready``, placed by u1 near the south end of the host pins.
The repair after the tree held it at -280.4 ps and had brought the TNS to
-47.4 ns when it was stopped after 751 iterations, so u1 wrote no tree
database either.

On u2's placement the tree put the slice pins at 287.1 ps (target 544.3 ps),
but its latest tap was the north register-file tap, at 533.9 to 612.4 ps, so
the slice legs were delayed to a target of 568.2 ps. The run, at one thread,
was stopped in its balance after 33 taps, whose latest registers stood at up
to 595.5 ps, so u2 has no repaired figures.

Not done or not checked
-----------------------

* No global route after the tree, detailed route, GDS, layout picture of the
  routed top or sign-off run. Neither tree meets the insertion cap, and
  setup after the tree misses by 280 ps on u1, so neither was taken further.
  Both tree runs were stopped before they wrote ``4_1_cts.odb``.
* ``make check-clock-tree-top`` was not run on either tree. The insertion and
  skew above are the tree hook's own figures.
* Hold at the fast corner and the shift-mode crossings were not read on the
  new trees.
* Each register-file tap still drives eight clock pins from one buffer. A
  buffer beside each pin, fed from the tap, was not tried.
* The kept gates' trees keep their root beside the gate. For media port 1's
  stage gate that is 315 um from the far end of its registers. Splitting such a
  gate into a few copies with trees of their own was not tried.
* u1's floorplan databases were written again with u2's macro script by a
  make run that found the script newer. Its ``3_place.odb`` and everything
  above were not touched.
* The scratch global routes had no pin access and no clock tree, so they
  measure the signal nets of the placement only.
* ``make -f flow/flow.mk check-floorplan-top FLOW_VARIANT=u2`` fails its
  keep-out count on ``3_3_place_gp``: 4,495 of 102,155 cells stand inside
  macro halos, against the bar of 2%, because global placement stops at an
  overflow of 0.23. s1's global placement fails the same count (1,732 of
  78,916), and on u2's legalized ``3_place`` none remain. The other checks
  (layers, utilization 52.6%, outline, orientation, pin sides, chains) pass.
