First floorplan of the top
==========================

The top was synthesized against provisional slice views, written by
``make -f flow/flow.mk flow-slice-views FLOW_VIEW_STAGE=3_place`` from the
placed slice with ideal clocks. Every timing figure of the top in this record
rests on those views and on the typical-only register-file model, so it is
an estimate. The aim of the run was to bring up the top's hooks.

Synthesis
---------

.. code-block:: text

   78405 2.16E+05 cells
      28   10.614   DFFASRHQNx1_ASAP7_75t_L
   23834 6.95E+03   DFFHQNx1_ASAP7_75t_L
     146   38.316   ICGx1_ASAP7_75t_R
       8    2E+05   cdf_slice
      16 3.67E+03   fakeregfile_64x64

The top's own logic is 78,381 cells against the estimate of 17,000 and the
locked bar of 34,000. Slang stopped at first on the slice's RTL, which it
elaborates even for a black box and which needs the SRAM models::

   rtl/common/cdf_sram_256x64.sv:38:3: error: unknown module 'fakeram_256x64'

The top now reads ``rtl/common`` without the two SRAM wrappers and
``rtl/top``, and takes ``cdf_slice`` from its Liberty view.

Floorplan
---------

.. code-block:: text

   Outline: 8 slices of 265.68 x 179.28 um in 4 columns, core 1099.44 x 550.80 um,
   spine 192.24 um
   Scan swap: 23606 flops swapped, 228 left off the chains

The slices follow the slice outline, so the top is 1,104 x 555 um of die
against about 750 x 375 in the plan. The 228 flops left off the chains are
the TAP's plain registers (``u_tap.*``). The 28 flops with an asynchronous
reset, in the TAP and the reset synchronizers, have no scan twin and stay
off too.

The macro placer stopped although every macro was fixed::

   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The keep-outs over the slice rows overlap the slices, and the placer counts
both. The keep-outs are now drawn in the PRE_TAPCELL hook, after the macro
stage, and the placer then skips (``MPL-0017 No unfixed macros``).

The first placement put slices 2, 3, 6 and 7 off the site grid, because
``place_macro`` snapped a column pitch of 277.68 um (slice and a 12 um
channel) unevenly. The column pitch is now a whole number of 0.432 um below
the slice width plus 12 um (277.344 um, so 11.664 um channels), and the
floorplan check fails on a wider channel.

The bump map generator found 242 bumps, 22 columns by 11 rows, each over an
M9 strap of its own net (``make -f flow/flow.mk flow-top-bumps``, written to
``build/flow/top/bumps.csv`` and ``bumps.toml``).

Placement
---------

Timing- and routability-driven global placement was stopped by its 50 minute
time-out at iteration 1,920 with an overflow of 0.41. The cells take 124,541
um2 of the spine's 199,448 um2 of white space (62%), and the routability
passes inflated and reverted five times. For the check of the chains we ran
it again without timing and routability driving, from the corrected
floorplan. The stitch then built the top's own chains::

   Scan chain 32 (clk): 11559 flops
   Scan chain 33 (clk): 11560 flops
   Scan chain 34 (media_clk): 487 flops
   Scan chain 35 (tck): 0 flops

The tck chain is empty because the TAP is off the chains, and its output
stays tied. The floorplan check passes (utilization 65.9%, 1,031 of 109,879
cells over macro halos before legalisation, chain lengths 11559, 11560, 487
and 0), and the placed checks pass in func and shift: no unconstrained
endpoint, no SDC name that matches nothing, legal macros, every supply pin
connected.

Slack at this stage means little (no timing-driven placement, no buffering),
but the worst func endpoints show a real fault of the plan. The media
response bus is shared by all slices and runs from the media logic at the
east end to the slices at the west end unregistered::

   g_slice[4].u_slice/mrsp_data[137] (cdf_slice)  819.33 5258.31 -4438.98 (VIOLATED)
   g_slice[0].u_slice/mrsp_data[137] (cdf_slice)  819.33 5150.97 -4331.64 (VIOLATED)

About 1,000 um of wire and the slice's own 450 ps input budget cannot fit in
one cycle. The response path needs broadcast register stages in the spine,
as the request broadcast has (T3 and T4). This goes back to the owners of
``cdf_media`` and ``cdf_top``.

Not done: clock tree, routing, IR and flat timing of the top.
