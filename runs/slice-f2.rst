Slice f2: wide selects taken apart, f1's outline held
=====================================================

Variant ``f2`` is the slice of commit 6c20b8f placed with f1's configuration
(see :doc:`slice-f1`) and one new setting. The top is floorplanned on f1's
views, so the core is now fixed at f1's 252.72 by 168.48 um
(``HAZEBROUCK_CORE_WIDTH`` and ``HAZEBROUCK_CORE_HEIGHT``, die 257.04 by
172.80 um), and the outline hook reports the utilization that this gives
(54.2% at floorplan). The run stops after detailed placement. The
tree, routing and sign-off are to be run on this build under the same name.

Cause
-----

f1n's sign-off missed on 208 endpoints after detailed route, behind three
wide selects whose buffer trees grew from global to detailed route, and f1's
detailed placement missed the placed target of -45 ps on two loops:

.. code-block:: text

   routed (f1n, SPEF)
   103  u_owner.u_fetch.first_entry     -> u_owner.u_fetch.g_window             -22.3
    40  u_owner.pack_source_held        -> u_owner.u_packer.g_tail              -13.3
    27  u_owner.u_packer.g_class_copy   -> u_owner.u_fetch.g_window             -10.4
    21  u_owner.pack_source_held        -> u_owner.u_packer.u_buffer (wd_in)    -24.9
   placed (f1, ideal clocks)
    47  mreq_ready                      -> u_sequencer (data, last, write)      -52.1
    17  u_owner.u_packer.state          -> u_meta_cache (fill request)          -12.0

The fetch's capture decision (a compare of the media beat number with each
id's first entry) chose between the media beat and the packer response and
between their two offsets, and both then passed five rotate levels into the
windows, so the decision's 180 ps tree sat in front of ten gates. The held
source drove 512 select bits through a 46- and 10-load tree. The packer's
write-out valid was a decode of its state, and it reached the fill request
through the sequencer's arbitration and back. The port's ready reached the
data register behind three gates, with a tree that the placer builds for
slew alone.

Changes
-------

* Fetch. The media beat and the packer response are rotated apart, each by
  the offset of its own id, so the capture decision drives only the last
  2:1 select in front of the windows. Each rotation is two four-way steps
  and a two-way one. The second entry number is registered at the ask.
* Owner. The held source has 16 copies (kit flops), each selecting 32 bits
  of the line bytes.
* Packer. The class copies are doubled to 32 of 8 bits each, the line shift
  is two four-way steps, the last filled entry is registered in
  ``CLOSE_TAIL``, and ``wo_valid`` is a flop of its own.
* Sequencer. The transfer decision is a kit ``OA22x2`` from ``mreq_ready``,
  and the new beat is chosen from registers. Each 32 bits of the data
  register take the decision from a gate copy of their own.
* Metadata cache. A fill is picked only once the fill register is empty, a
  cycle after the sequencer takes the previous fill, because the next loop
  in line ran from the fill slot through the sequencer's busy select and
  arbitration back into the pick.

The unit benches (owner, slice, metadata cache, top units), ``make lint``,
``make units-fails`` and the slice and top benches (``signoff run
signoff/cdf_slice.toml --only lock,design,bench`` and the same on the top)
pass, with the same figures as before (598 and 516 lines per kcycle, 460
fresh, 8 cycles to a visible hit). Mutants, coverage, equivalence and the
gate-level runs were not run.

Synthesis
---------

.. list-table:: Synthesized slice
   :header-rows: 1

   * - Figure
     - f1
     - f2
   * - cells
     - 111,358
     - 114,691
   * - flops
     - 24,436
     - 24,536
   * - placed design area (um2)
     - 23,136
     - 23,352

The copies and the registered fields add 100 flops (48 class copies, 32
source copies, 16 for the second entry, ``wo_valid`` and three for the last
entry) and nine gates, 3,333 cells (3.0%) in all and 216 um2 (0.9%) of
placed area. Most of the growth is the second rotator. ABC's result moves by
about 1,200 cells between near-equal inputs (113,493 cells for commit
8923a7e, which lacks only the eight gate copies), so the cost of each change
cannot be read apart.

Placement
---------

The stage figures are the flow's own reports. The groups and paths are
OpenSTA's on ``3_place.odb`` with placement parasitics, as for f1. All are
at the slow corner with ideal clocks.

.. list-table:: Flow mode, slow corner (hold at the fast corner)
   :header-rows: 1

   * - Stage
     - f1 WNS (ps)
     - f1 TNS (ps)
     - f2 WNS (ps)
     - f2 TNS (ps)
   * - global placement
     - -41.9
     - -86
     - -20.1
     - -69
   * - detailed placement
     - -52.1
     - -480
     - -2.9
     - -18
   * - detailed placement, hold
     - -10.7
     - \-
     - -4.6
     - \-

The worst path of each group that missed after f1's route, and of f1's
placed misses:

.. list-table:: Worst slack by group after detailed placement (ps)
   :header-rows: 1

   * - Start and end
     - f1 placed
     - f1n routed
     - f2 placed
   * - fetch first entry to the windows
     - +48.7
     - -22.3
     - +307.1
   * - class copies to the windows
     - +79.1
     - -10.4
     - +108.8
   * - held source (f2: its copies) to the tails
     - +89.0
     - -13.3
     - +119.2
   * - held source (f2: its copies) to the buffer's ``wd_in``
     - +51.3
     - -24.9
     - +79.3
   * - packer state to the windows
     - +38.6
     - -4.7
     - +90.5
   * - packer state (f2: ``wo_valid``) to the fill request
     - -12.0
     - \-
     - +358.3
   * - ``mreq_ready`` to the port register
     - -52.1
     - \-
     - +26.9

676 endpoints were under +40 ps on f1's placement and 64 under zero. On
f2's there are 227 and 13. The 13 misses start at the slice's
``read_addr`` register, whose address compare reaches ``read_rid``,
``read_addr`` and the update queue's head (``u_upd_in``):

.. code-block:: text

   read_addr[63]/QN (SDFHx1)      7 loads    129.6   129.6
   _102661_/Y (OR5x1)                         84.2   378.2
   place14561/Y (BUFx6f)                      61.1   661.4
   place14384/Y (BUFx6f, 20 loads)            35.4   801.2
   read_rid[9]/D                                     853.8
   slack                                               -2.9

The slack at placement says little about the route on these paths. f1 lost
71 ps on the first-entry path and 76 to 102 ps on the held-source paths from
placement to its routed SPEF, where the tree also set the window registers
about 50 ps earlier than their sources. The class copy path has only about
30 ps more than f1 had, where f1 lost 90 ps, so it is the likeliest to miss
again after routing.

Placement runs
--------------

The variant was placed four times while the RTL changed, and the placer's
trees on ``mreq_ready`` made most of the difference between runs. The first
two runs were of RTL that was not committed as it stood.

.. list-table:: f2 placements (detailed placement)
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ns)
     - Misses
   * - the fetch, owner and class changes and ``wo_valid``, with the port select written as logic
     - -7.2
     - -0.16
     - ``mreq_ready`` to the data register (30), the class register to the
       write-out ring through the last-entry mask (7)
   * - and the ``OA22x2`` transfer gate, the registered last entry
     - -17.4
     - -0.21
     - the fill slot through the sequencer's arbitration to the fill request and address (19), and
       from the metadata cache into the sequencer's first stage (3); ``mreq_ready`` +0.9
   * - and the fill pick (commit 8923a7e)
     - -62.4
     - -4.42
     - ``mreq_ready`` to the data register (88) and the port flags (4)
   * - and the eight gate copies (commit 6c20b8f)
     - -2.9
     - -0.02
     - ``read_addr`` to ``read_rid``, ``read_addr`` and ``u_upd_in`` (13)

Tree and route
--------------

f2 was taken on from its placement with the committed hooks and one new
setting: global route's repair now checks slew with a 35% margin
(``HAZEBROUCK_GRT_SLEW_MARGIN``), because f1n's 14 slew misses were scan
enable pins behind one wire repeater (``BUFx8``, 42 loads) that the repair
at a 20% margin had left alone. The tree and global route ran at 8 threads
and detailed route at 10, beside a top run and a CI run.

* The repair after the tree ended at +30.2 ps with its 30 ps setup margin
  (f1 +18.9 ps), and hold repair added 7,938 buffers (f1 7,675). The
  register tree's root needed no delay buffer. The stage took 18 minutes.
* Global route left no overflow (M2 57.7%, M3 55.0%, M4 45.3% used). It read
  -65.2 ps before its repair (f1 -29.3 ps), and +0.22 ps after it (f1
  +5.2 ps). The slew repair put 408 buffers on 240 nets. The stage took 29
  minutes.
* Detailed route went from 39,505 violations after the first pass to 0 in
  six iterations, in 107 minutes at 10 threads, with a peak of 38.3 GB.
* The flow's final report (both corners in one session, so not sign-off's
  figure) gives setup -7.68 ps and TNS -155 ps (f1 -24.91 ps and
  -1,322 ps), hold +8.06 ps, no slew violation, and 25,159 um2 of design
  area (59%). The worst path now runs from the metadata cache's
  ``wb_state`` into a clock gate copy of the sequencer's write-out ring::

     Startpoint: u_meta_cache.wb_state[0]$_SDFFE_PN0P_
     Endpoint: u_sequencer.g_entry[1].u_ring.u_gate.u_icg_copy148
                                      -7.68   slack (VIOLATED)

.. figure:: ../doc/images/cdf_slice_f2_route.png

   The routed f2 slice (``make -f flow/flow.mk flow-slice-picture
   FLOW_VARIANT=f2 FLOW_STAGE=6_final``).

Sign-off
--------

``signoff run signoff/cdf_slice.toml -D variant=f2 -j 8 --record`` (signoff
1.6d, commit 69ed72e, 73 minutes) ends ``SIGNOFF OPEN cdf_slice (not signed
off): 25 passed; open: size, slack``. Its figures are in ``runs/signoff.csv``.

* slack: setup -7.683 ps at SS on 36 of 52,450 endpoints, TNS -0.156 ns,
  ``u_meta_cache.wb_state[0]`` into
  ``u_sequencer.g_entry[1].u_ring.u_gate.u_icg_copy148/ENA``; the other 35
  items, hold among them (+8.06 ps), pass.
* size: 106,390 cells with buffers and ties aside, against 78,000.
* clocks: slew 38.1 ps at TT (limit 60), port-register skew 31.3 ps at SS
  (limit 45.45).
* ir: 0.40% on VSS and 0.33% on VDD (limit 0.48%), 2.81 mV; power 66.99 mW on
  the workload run at TT (macros 37.15 mW), an estimate on the fakeram power.
* lvs, drc (94 of 468 windows), gatesim (24 of 24), parasitics, electrical,
  equiv, bench and coverage pass.

The project's own checks on f2's ``6_final`` (in a worktree at 69ed72e,
``FLOW_VARIANT=f2``) pass:

* ``make check-slvt CHECK_LEVELS=slice``: 7.52% of 127,495 logic cells.
* ``make check-scan-shift``: 4 chains, 24,536 flops, 64 bits out of each
  after 6,134 cycles.
* ``make check-clock-tree-slice`` (extracted parasitics): insertion 342.0 ps
  and skew 70.1 ps at the slow corner, 233.6 and 59.8 ps at the fast corner,
  in both modes, the latest pin being the packer buffer's SRAM clock.

The views were written from ``6_final`` one corner a session
(``make -f flow/flow.mk flow-slice-views FLOW_VARIANT=f2``). Against f1's
abstract the pins are the same and the obstructions on M1 to M6 start at
2.101 um in place of 2.16 um, because f2 has M4 and M5 wires at x = 2.124 um.

A sizing ECO on f2 (f2e, ``flow-slice-eco-repair`` without its slew repair,
a change that was not kept) stopped in its setup repair with ``RSZ-0074``
(no global route to 9 of the 10 pins of one net that placement had
buffered), so the -7.68 ps stands.

Open
----

* Setup misses by 7.68 ps on 36 endpoints and size by 28,390 cells (see
  Sign-off above).
* The slice is 3.0% more cells against a size target that it already
  misses.
* The 13 placed misses behind ``read_addr`` are new to the list and were not
  worked on.
* ``mreq_ready`` still reaches 256 selects through a tree that placement
  builds for slew alone, and it moved by 60 ps between placements of
  near-equal RTL.
