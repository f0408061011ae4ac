Slice b8: global-route layer adjustments on the b7 tree
=======================================================

Variant ``b8`` is the b7 tree (``4_cts`` hard-linked from b7) routed again
with the new ``PRE_GLOBAL_ROUTE_TCL`` hook, ``flow/scripts/global_route_layers.tcl``,
which derates M2 by 0.60, M3 by 0.45, M4 by 0.25 and M5 and M6 by 0.10 in
place of the platform's flat 0.25. It was run with 8 threads through
``do-5_1_grt do-5_2_route``.

Cause
-----

b6's detailed routing left half of its 57,654 violations after iteration 0
on M2 and a quarter on M3, and b7's global route had put 47% of the capacity
of both layers to use against about 20% of M5 and M6.

Global route
------------

Global routing took 11.5 minutes (19 for b7 with 6 threads) and ended with
no overflow. The lower layers carry 42% and 24% less, with 1% more wire::

   Layer         Resource        Demand        Usage (%)
   M2              447168        249764           55.85%
   M3              911167        478484           52.51%
   M4             1022862        468136           45.77%
   M5             1187646        370940           31.23%
   M6              931953        269744           28.94%
   [INFO GRT-0018] Total wirelength: 1296041 um

.. list-table:: OpenSTA on ``5_1_grt.odb``, global-route parasitics, func mode, one corner a session
   :header-rows: 1

   * - Figure
     - b7
     - b8
   * - M2 / M3 demand
     - 432,972 / 627,915
     - 249,764 / 478,484
   * - slow setup WNS (ps)
     - -140.4
     - -101.9
   * - slow setup TNS (ns)
     - -58.1
     - -39.5
   * - fast hold WNS (ps)
     - +4.2
     - -0.8
   * - slow hold WNS (ps)
     - -26.7
     - -27.0

Setup gained because the moved segments run on the wider upper layers. The
two slow-corner hold misses are the first flops of two scan chains
(``scan_in[0]`` into ``u_meta_cache.u_meta_odd.u_march.mem_addr[0]``,
-27.0 ps, and ``u_owner.u_table.entry_pfp[0]``, -21.0 ps): the port's
minimum budget is zero and the flow repairs hold at the fast corner only.

Detailed route
--------------

Iteration 0 ran about three times as fast as b6's with 5 threads, and
counted fewer violations at each step::

   Completing 30% with 8532 violations.     elapsed time = 00:05:41
   Completing 60% with 16053 violations.    elapsed time = 00:20:50
   Completing 90% with 21541 violations.    elapsed time = 00:47:37

b6 had 12,707, 24,657 and 33,525 at the same points. The run was then killed
by the kernel's OOM killer near the end of iteration 0: detailed routing
held 36 GB, and other runs on the machine took the rest of the 47 GB::

   Out of memory: Killed process 17297 (openroad.bin) total-vm:48685484kB, anon-rss:36963428kB

Detailed routing of this slice needs about 37 GB at 5 and at 8 threads alike,
so nothing else may hold more than about 8 GB beside it. A 16 GB swap file
was added to the machine (outside the project) before the next attempt.

The c1 tree (:doc:`slice-c1`) was routed globally next, with the same layer
adjustments, and overflowed by 393 gcells, all within 10 um of the south
edge on M5 (235) and M3 (107), where the ports leave the slice. Detailed
routing was therefore started again on b8 with 8 threads. It repeated the
killed run's counts exactly and ended iteration 0 after 62 minutes with 29%
fewer violations than b6, still led by M2's end-of-line keep-out::

   [INFO DRT-0199]   Number of violations = 40708.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0   1373      0    227      0    311      0     42      0      6
   Metal Spacing      124      0    833      0   2267      0   1286      0    471      0    123
   Recheck             41      0   7578      0   5294      0   1839      0    344      0     34
   Short                0      1   1957     80    672     44    931     64    418     11     80
   eolKeepOut           0      0  10353      0    903      0   1670      0    168      0     24
   [INFO DRT-0267] cpu time = 07:36:29, elapsed time = 01:01:43, memory = 4371.46 (MB), peak = 37104.66 (MB)

Iteration 1 took about ten minutes for each tenth of the slice, against about six in iteration 0::

   Completing 10% with 40708 violations.    elapsed time = 00:10:23
   Completing 40% with 29705 violations.    elapsed time = 00:40:25
   Completing 70% with 21356 violations.    elapsed time = 01:10:20
   Completing 100% with 4199 violations.    elapsed time = 01:39:34
   [INFO DRT-0199]   Number of violations = 5237.

After iteration 1 the violations are 5,237, of them 1,605 M2 end-of-line
keep-out, 782 M3 spacing and 573 M2 rechecks. Iteration 2 took 68 minutes
and left 3,704, still led by the same rules::

   [INFO DRT-0199]   Number of violations = 3704.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
   Metal Spacing       36     94    533      0     80      0     24      0
   Recheck             21    420    275      0     26      0      0      0
   eolKeepOut           0   1110    110      0    245      0     21      0

The route then converged quickly and ended clean, 4 hours 38 minutes after
it started, with a peak of 37.7 GB::

   iteration 3   35 minutes   111 violations
   iteration 4    4 minutes    14 violations
   iteration 5    1 minute      0 violations
   Elapsed time: 4:37:45[h:]min:sec. CPU time: user 119373.95 sys 1894.11 (727%). Peak memory: 38566768KB.

Finish
------

Filler placement first stopped, because the flow's fillers are LVT and SLVT
only and the clock-gate copies are RVT::

   [ERROR DPL-0050] No fillers found for RVTN.

The slice's configuration now lists RVT fillers as well, and the stage ran
with them. The final report (RCX extraction, both corners reading the SPEF)
gives, in the flow's mode::

   tns max -56338.41
   tns min -5.61
   worst slack max -121.52
   worst slack min -5.15

The setup misses are the enable paths of the b7 RTL that rt4 removed
(``u_input_queue...u_icg_copy31/ENA`` -121.5 ps, the update queue head's
gates about -100 ps), and the decompressor's first stage (-95.1 ps). Hold
misses the first flops of two scan chains at the slow corner (-4.6 and
-1.1 ps) and the open-block buffer's ``ce_in`` at the fast corner (-5.2 ps).
The flow's own grid analysis reads a worst drop of 6.9 mV on VDD and 7.2 mV
on VSS at its default sources. ``do-gds`` then streamed ``6_final.gds``
(180 MB) in 21 seconds with no orphan cells. Views and a sign-off run of this
database had not been made when this was written, and the RTL is b7's, not
main's.

.. image:: ../doc/images/cdf_slice_b8_route.png
   :width: 600
