Runs
====

Slack is setup at the slow corner and hold at the fast corner, in ps, with
ideal clocks before the tree. Area is the design area that the flow reports
(cells and macros), in um2. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`flow-bringup`
     - slice (throwaway netlist)
     - global placement
     - \-
     - \-
     - \-
     - 0.10
     - \-
     - 8,270
   * - :doc:`slice-synth`
     - slice
     - synthesis
     - -168 (no wires)
     - -16,376
     - \-
     - \-
     - \-
     - 22,153
   * - :doc:`slice-synth-limit`
     - slice (f0, f1)
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20,612 and 20,631
   * - :doc:`write-back-order`
     - slice (f19base, f19) and top (ci)
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - slice 20,588 and 20,653, top 12,060 and 12,133
   * - :doc:`write-order-checks`
     - slice and top
     - bench, coverage and mutants (RTL)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`write-throughput`
     - slice and top, top (ci)
     - bench, coverage and mutants (RTL), synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - top 12,113
   * - :doc:`slice-place-gp`
     - slice
     - global placement (func)
     - -306.5
     - -1,147,554
     - \-
     - 0.0998
     - \-
     - 25,278
   * - :doc:`slice-place-gp`
     - slice
     - detailed placement (flow)
     - -303.3
     - -1,545,544
     - 10 misses
     - \-
     - \-
     - 25,281
   * - :doc:`slice-place-r2`
     - slice
     - global placement (flow mode, before repair)
     - -308 (scan_en fan-out)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`early-signoff`
     - slice and top
     - early sign-off (CI)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`top-floorplan`
     - top (provisional slice views)
     - global placement, not timing-driven
     - \-
     - \-
     - \-
     - 0.10
     - \-
     - 399,988
   * - :doc:`slice-place-b3`
     - slice (after the size cuts)
     - detailed placement (resized)
     - -181.6
     - -112,919
     - \-
     - 0.0991
     - \-
     - 23,483
   * - :doc:`slice-cts-r2`
     - slice
     - clock tree with repair
     - -360.2
     - -530,766
     - -105.4 (slow), -76.2 (fast)
     - \-
     - \-
     - 28,237
   * - :doc:`slice-cts-b4`
     - slice
     - clock tree with repair
     - -167.8
     - -98,239
     - +15.0 (the margin)
     - \-
     - \-
     - 26,263
   * - :doc:`top-place-r2`
     - top (6 slices, r2 slice views)
     - detailed placement, before timing repair
     - -801.3
     - -794,703
     - \-
     - 0.087
     - \-
     - 306,783
   * - :doc:`slice-place-b4`
     - slice (first timing fixes)
     - detailed placement
     - -100.8
     - -73,636
     - \-
     - 0.0985
     - \-
     - 23,624
   * - :doc:`slice-route-r2`
     - slice
     - detailed route, first iteration (ended out of memory)
     - \-
     - \-
     - \-
     - 0
     - 22,526 at 70% of iteration 0
     - \-
   * - :doc:`top-place-b4`
     - top (6 slices, b4 slice views)
     - detailed placement
     - -764.0 (func)
     - \-
     - \-
     - 0.193 (placer)
     - \-
     - 287,863
   * - :doc:`slice-b6`
     - slice (RTL before rt3)
     - detailed placement
     - -24.6
     - -2,161
     - \-
     - 0.0992
     - \-
     - 22,723
   * - :doc:`slice-b6`
     - slice (RTL before rt3)
     - clock tree with repair
     - -168.0
     - -164,308
     - +15.0 (the margin)
     - \-
     - \-
     - 24,373
   * - :doc:`bench-coverage`
     - slice and top
     - bench, coverage and mutants (RTL), gate-level runs (d1 synthesized slice)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`slice-b6`
     - slice (current RTL)
     - global route
     - -166.0
     - -315,482
     - +8.2
     - 0
     - \-
     - \-
   * - :doc:`top-place-rt1`
     - top, rt0 (RTL before the reset stages, b6 slice views)
     - detailed placement
     - -1,501.7 (func)
     - -898,315
     - \-
     - 0.220 (placer)
     - \-
     - 279,406
   * - :doc:`top-place-rt1`
     - top, rt1 (reset stages, registered returns, b6 slice views)
     - detailed placement
     - -692.0 (func, scan arcs)
     - -91,609
     - \-
     - 0.2275 (stopped at 0.23)
     - \-
     - 277,934
   * - :doc:`top-place-rt2`
     - top, rt2 (return select from flops, b7 slice views)
     - detailed placement
     - -439.8 (func)
     - -72,098
     - \-
     - 0.2283 (stopped at 0.23)
     - \-
     - 283,329
   * - :doc:`top-place-rt2`
     - top, rt3 (and the line merged per column)
     - detailed placement
     - -254.5 (func)
     - -116,763
     - \-
     - 0.2297 (stopped at 0.23)
     - \-
     - 283,176
   * - :doc:`slice-rt3`
     - slice (gate enables from flops)
     - detailed placement
     - -11.9
     - -101
     - \-
     - 0.0989
     - \-
     - 22,889
   * - :doc:`slice-rt3`
     - slice (gate enables from flops)
     - clock tree with repair
     - -173.8
     - -10,658
     - +15.0 (the margin)
     - \-
     - \-
     - 24,540
   * - :doc:`top-cts-b6`
     - top (6 slices, b6 slice views)
     - clock tree, no repair
     - -1,583.1
     - -2,511,927
     - -173.0
     - 0.220 (placer)
     - \-
     - 279,406
   * - :doc:`top-cts-b7`
     - top, b7t (new tree on the rt3 placement, b7 slice views)
     - clock tree, no repair
     - -417.1
     - -430,428
     - -80.7
     - 0.2297 (placer, rt3)
     - \-
     - 283,605
   * - :doc:`top-cts-b7`
     - top, b7 (select copies fixed at their columns, new tree)
     - clock tree, no repair
     - -394.3 (-308.1 placed)
     - -323,669 (-142,800 placed)
     - -80.5
     - 0.2299 (placer)
     - \-
     - 283,664
   * - :doc:`top-cts-b7`
     - top, b7s (and the select copies' own fan-out trees)
     - clock tree, no repair
     - -399.0 (-302.3 placed)
     - -305,127 (-133,204 placed)
     - -79.4
     - 0.2299 (placer)
     - \-
     - 283,678
   * - :doc:`top-place-b7c`
     - top, b7a (t4 and response registers fixed for global placement)
     - detailed placement
     - -1,186.8
     - -1,126,188
     - \-
     - 0.2283 (placer)
     - \-
     - 285,231
   * - :doc:`top-place-b7c`
     - top, b7b (b7c with the host_rsp_ready buffer at its pin)
     - detailed placement
     - -3.4
     - -3.8
     - \-
     - 0.2299 (placer, b7s)
     - \-
     - 284,496
   * - :doc:`top-place-b7c`
     - top, b7c (b7s's global placement, t4 registers moved, setup repair before legalizing)
     - clock tree, no repair
     - -425.2 (-1.7 placed)
     - -84,787 (-5.8 placed)
     - -51.8
     - 0.2299 (placer, b7s)
     - \-
     - 284,951
   * - :doc:`top-place-b7c`
     - top, b7d (b7c's placement, the tree step's setup and hold repair)
     - clock tree and repair
     - -214.5
     - -29,825
     - -5.2
     - 0.2299 (placer, b7s)
     - \-
     - \-
   * - :doc:`top-place-b7c`
     - top, b7e (b7s's floorplan, placed with the committed hooks)
     - clock tree, no repair
     - -415.4 (-5.1 placed)
     - -88,973 (-8.2 placed)
     - -50.2
     - 0.2299 (placer)
     - \-
     - 284,953
   * - :doc:`top-place-b7c`
     - top, b7f (b7e's global placement, the response register also moved west, trial)
     - clock tree, no repair
     - -313.0 (-14.5 placed)
     - -84,958 (-159.6 placed)
     - \-
     - 0.2299 (placer)
     - \-
     - 285,363
   * - :doc:`top-cts-t1`
     - top, t1 (e1 slice views, placed with the committed hooks)
     - detailed placement
     - -176.9
     - -177
     - -27.3
     - 0.2298 (placer)
     - \-
     - 284,427
   * - :doc:`top-cts-t1`
     - top, t1a (t1's placement, large late-enable gates kept whole)
     - clock tree, no repair
     - -196.1
     - -15,852
     - -60.5
     - 0.2298 (placer, t1)
     - \-
     - 284,931
   * - :doc:`top-route-s1`
     - top, s1 (e1 slice views, RTL of 58e1c32)
     - detailed placement
     - -43.5
     - -44
     - -27.4
     - 0.2290 (placer)
     - \-
     - 284,425
   * - :doc:`top-route-s1`
     - top, s1 (kept gates with trees of their own)
     - clock tree with repair
     - -157.4
     - -257
     - -31.4
     - \-
     - \-
     - 284,831
   * - :doc:`top-route-s1`
     - top, s1a (s1's placement, roots beside the kept gates)
     - clock tree with repair
     - -38.5
     - -2,020
     - -28.0
     - \-
     - \-
     - \-
   * - :doc:`top-route-s1`
     - top, s1 and s1h (s1's tree)
     - global route, stopped with overflow
     - \-
     - \-
     - \-
     - 20,663 in 11,383 GCells (s1h)
     - \-
     - \-
   * - :doc:`top-route-u1`
     - top, u1 (f1 slice views, 2:1 with end regions, ports over each whole edge)
     - detailed placement and a scratch global route of it
     - -187.5
     - -28,847
     - \-
     - 0 (167 after 5 extra iterations)
     - \-
     - 287,239
   * - :doc:`top-route-u1`
     - top, u2 (ports over the middle 345.6 um, register files against the last column)
     - detailed placement and a scratch global route of it
     - -109.7
     - -17,590
     - \-
     - 0 (581 after 5 extra iterations)
     - \-
     - 286,818
   * - :doc:`slice-b7`
     - slice (RTL before rt4)
     - detailed placement
     - -11.9
     - -101
     - \-
     - \-
     - \-
     - 22,889
   * - :doc:`slice-b7`
     - slice (RTL before rt4)
     - clock tree with repair
     - -173.8
     - -11,288
     - +15.0 (the margin)
     - \-
     - \-
     - 24,540
   * - :doc:`slice-c1`
     - slice (current RTL, gates without a tree)
     - clock tree with repair
     - -151.0
     - -10,748
     - +15.0 (the margin)
     - \-
     - \-
     - 23,588
   * - :doc:`slice-b6`
     - slice (current RTL at the time)
     - detailed route, iteration 0 (stopped in iteration 1)
     - \-
     - \-
     - \-
     - 0
     - 57,654 after iteration 0
     - \-
   * - :doc:`slice-b7`
     - slice (RTL before rt4)
     - global route
     - -140.4
     - -58,115
     - +4.2 (fast), -26.7 (slow)
     - 0
     - \-
     - \-
   * - :doc:`slice-b8`
     - slice (current RTL, b7 tree)
     - global route (new layer adjustments)
     - -101.9
     - -39,506
     - -0.8 (fast), -27.0 (slow)
     - 0
     - \-
     - \-
   * - :doc:`slice-b8`
     - slice (current RTL, b7 tree)
     - detailed route, killed for memory at 90% of iteration 0
     - \-
     - \-
     - \-
     - 0
     - 21,541 at 90% of iteration 0
     - \-
   * - :doc:`slice-rt4`
     - slice (gate enables off the owner's ready)
     - detailed placement
     - -82.0
     - -35,308
     - \-
     - \-
     - \-
     - 22,929
   * - :doc:`slice-rt4`
     - slice (gate enables off the owner's ready)
     - clock tree with repair
     - -14.3
     - -115
     - +15.0 (the margin)
     - \-
     - \-
     - 24,580
   * - :doc:`slice-rt4`
     - slice (rt5, media header select, not kept)
     - detailed placement
     - -72.1
     - -6,138
     - \-
     - \-
     - \-
     - 22,801
   * - :doc:`slice-rt4`
     - slice (rt5, media header select, not kept)
     - clock tree with repair
     - -21.5
     - -771
     - +15.0 (the margin)
     - \-
     - \-
     - 24,446
   * - :doc:`slice-c1`
     - slice (current RTL, gates without a tree)
     - global route (failed, GRT-0116)
     - \-
     - \-
     - \-
     - 393
     - \-
     - \-
   * - :doc:`slice-b8`
     - slice (b7 RTL and tree)
     - detailed route, iteration 0
     - \-
     - \-
     - \-
     - 0
     - 40,708
     - \-
   * - :doc:`slice-b9`
     - slice (rt4 RTL, gates without a tree)
     - clock tree with repair
     - -2.1
     - -7
     - +15.0 (the margin)
     - \-
     - \-
     - 23,628
   * - :doc:`slice-b9`
     - slice (rt4 RTL, gates without a tree)
     - global route (stopped, not converging)
     - \-
     - \-
     - \-
     - about 5,650 (port row)
     - \-
     - \-
   * - :doc:`slice-b8`
     - slice (b7 RTL and tree)
     - detailed route, iteration 1
     - \-
     - \-
     - \-
     - 0
     - 5,237
     - \-
   * - :doc:`slice-b8`
     - slice (b7 RTL and tree)
     - detailed route, iteration 2
     - \-
     - \-
     - \-
     - 0
     - 3,704
     - \-
   * - :doc:`slice-b10`
     - slice (b9 with a port-row band)
     - detailed placement
     - -32.9
     - -9,394
     - \-
     - \-
     - \-
     - 22,902
   * - :doc:`slice-b10`
     - slice (b9 with a port-row band)
     - clock tree with repair
     - -21.5
     - -89
     - +15.0 (the margin)
     - \-
     - \-
     - 23,595
   * - :doc:`slice-b10`
     - slice (b9 with a port-row band)
     - global route
     - -61.1
     - \-
     - \-
     - 0
     - \-
     - 24,330
   * - :doc:`slice-b8`
     - slice (b7 RTL and tree)
     - detailed route, iteration 5, and final report
     - -121.5
     - -56,338
     - -5.2
     - 0
     - 0
     - 25,261
   * - :doc:`slice-b8-signoff`
     - slice (b7 RTL and tree)
     - sign-off, without the function group
     - -121.5
     - -56,240
     - -9.2 (slow), -5.2 (fast)
     - 0
     - 0 (94 of 468 windows)
     - 19,353 (cells)
   * - :doc:`slice-d1`
     - slice (RTL of d7a0328, port-row band)
     - detailed placement
     - -1.0
     - -1
     - \-
     - \-
     - \-
     - 22,821
   * - :doc:`slice-d1`
     - slice (RTL of d7a0328, port-row band)
     - clock tree with repair
     - +0.1
     - 0
     - +15.0 (the margin)
     - \-
     - \-
     - 23,487
   * - :doc:`slice-d1`
     - slice (RTL of d7a0328, port-row band)
     - global route
     - -63.7
     - -34,250
     - -4.8
     - 0
     - \-
     - 24,229
   * - :doc:`slice-d1`
     - slice (RTL of d7a0328, port-row band)
     - detailed route, iteration 6, and sign-off
     - -64.2
     - -35,650
     - -73.2 (slow, scan inputs without parasitics)
     - 0
     - 0 (94 of 468 windows)
     - 24,229
   * - :doc:`slice-e1`
     - slice (RTL of 09de60e, SLVT tree)
     - detailed placement
     - -21.2
     - -1,500
     - \-
     - \-
     - \-
     - 22,939
   * - :doc:`slice-e1`
     - slice (RTL of 09de60e, SLVT tree)
     - clock tree with repair (30 ps margin)
     - +7.1
     - 0
     - +15.0 (the margin)
     - \-
     - \-
     - 24,000
   * - :doc:`slice-e1`
     - slice (RTL of 09de60e, SLVT tree)
     - global route and its repair
     - -1.0
     - -1
     - +14.9
     - 0
     - \-
     - 24,564 (before the repair)
   * - :doc:`slice-e1`
     - slice (RTL of 09de60e, SLVT tree)
     - detailed route, iteration 6, and sign-off
     - -23.5
     - -1,806
     - passes
     - 0
     - 0 (94 of 468 windows)
     - 24,595
   * - :doc:`slice-e1`
     - slice (e2: e1's tree, 25 ps margin at global route)
     - detailed route, iteration 6, and final report
     - -30.2
     - -1,893
     - +7.4
     - 0
     - \-
     - \-
   * - :doc:`slice-e1`
     - slice (e1e: ECO on e1 with buffering, 7,536 nets routed again)
     - ECO route, iteration 4, and final report
     - -48.3
     - -14,644
     - +8.2
     - 0
     - \-
     - \-
   * - :doc:`ci-time`
     - slice and top
     - CI, global placement and early sign-off (32 minutes on 8 cores)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`slice-f1`
     - slice (RTL of 58e1c32, class copies, M5 straps 2.7 um apart)
     - detailed placement
     - -52.1
     - -480
     - -10.7
     - \-
     - \-
     - 23,136
   * - :doc:`slice-f1`
     - slice (RTL of 58e1c32, class copies, M5 straps 2.7 um apart)
     - global route and its repair
     - +5.2
     - 0
     - +14.4
     - 0
     - \-
     - \-
   * - :doc:`slice-f1`
     - slice (f1n: f1 with port names kept off internal nets)
     - detailed route, iteration 6, and sign-off
     - -24.9
     - -1,322
     - +4.0
     - 0
     - 0
     - 24,675
   * - :doc:`slice-f1`
     - slice (f1e: sizing ECO on f1n, 45 slew buffers)
     - ECO route, iteration 6, flow's final report
     - -70.0
     - -6,004
     - +2.7
     - 0
     - 0
     - \-
   * - :doc:`slice-f2`
     - slice (RTL of 6c20b8f, wide selects split, f1's outline held)
     - detailed placement
     - -2.9
     - -18
     - -4.6
     - \-
     - \-
     - 23,352
   * - :doc:`slice-f2`
     - slice (f2, slew margin 35% at global route)
     - global route and its repair
     - +0.2
     - 0
     - +13.3
     - 0
     - \-
     - \-
   * - :doc:`slice-f2`
     - slice (f2)
     - detailed route, iteration 6, flow's final report
     - -7.7
     - -155
     - +8.1
     - 0
     - 0
     - 25,159
   * - :doc:`slice-f2`
     - slice (f2), sign-off run (setup SS, hold FF, extracted)
     - detailed route
     - -7.68
     - -156
     - +8.1
     - 0
     - 0
     - 25,159
   * - :doc:`slice-f2g`
     - slice (ECO on f2 with the committed moves: 7 slew buffers, 5 removed, 41 resized)
     - ECO repair (estimate); detailed route stopped at 32.9 GB in its first pass
     - +0.4
     - 0
     - +8.1
     - \-
     - \-
     - \-
   * - :doc:`slice-f2g`
     - slice (9 threshold swaps on f2 to a 3 ps margin, every wire kept)
     - ECO, flow's final report
     - -0.75
     - -1
     - +8.1
     - \-
     - \-
     - 25,159
   * - :doc:`slice-f2g`
     - slice (f2g: 21 threshold swaps on f2, every wire kept)
     - ECO, flow's final report
     - +2.78
     - 0
     - +8.1
     - \-
     - \-
     - 25,159
   * - :doc:`slice-f2g`
     - slice (f2g), sign-off run (setup SS, hold FF, extracted)
     - ECO
     - +2.78
     - 0
     - +8.1
     - \-
     - 0
     - 25,159
   * - :doc:`top-route-u3`
     - top, u3 (f2 slice views, u2's placement), after the tree step's repair
     - clock tree
     - -149.7
     - -62,325
     - +15.0
     - \-
     - \-
     - \-
   * - :doc:`top-route-u3`
     - top, u3, global-route parasitics, no repair
     - global route
     - -423.9
     - -237,433
     - -96.9
     - 0
     - \-
     - 288,201
   * - :doc:`top-route-u3`
     - top, u4 (u2's global placement, media spine stage moved to the middle)
     - detailed placement
     - -357.1
     - -93,470
     - -25.8
     - \-
     - \-
     - \-
   * - :doc:`top-route-u3`
     - top, u3, detailed route stopped in its third iteration
     - detailed route, iteration 2
     - \-
     - \-
     - \-
     - 0
     - 9,545
     - \-
   * - :doc:`core-reset-traffic`
     - top (bench, six and eight slices, slow media)
     - bench (RTL), ``reset_traffic`` on 26 seeds
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`top-route-u3`
     - top, u3, detailed route to the end of its fourth iteration
     - detailed route, iteration 3
     - \-
     - \-
     - \-
     - 0
     - 1,737
     - 288,201
   * - :doc:`top-route-u3`
     - top, u3, sign-off without the deck DRC (extracted, one corner a session)
     - final (GDS)
     - -444.9
     - -319,400
     - -190.1
     - \-
     - not run
     - 288,201
   * - :doc:`top-v1`
     - top, v1 (f2g views, routability placement), the flow's report
     - detailed placement
     - -109.2
     - -8,970
     - \-
     - \-
     - \-
     - 286,346
   * - :doc:`top-v1`
     - top, v1b (v1 placed without the routability mode), the flow's report
     - detailed placement
     - -349.5
     - -35,204
     - \-
     - \-
     - \-
     - 287,013
   * - :doc:`top-v1`
     - top, v2 (v1's placement with the response and spine stage hooks), the flow's report
     - detailed placement
     - -193.7
     - -1,624
     - \-
     - \-
     - \-
     - 285,304
   * - :doc:`top-v1`
     - top, v1, after its repairs (OpenSTA, slow corner alone)
     - global route
     - -2,103.0
     - -64,860
     - \-
     - 0
     - \-
     - 287,590
   * - :doc:`top-v1`
     - top, v2, after its repairs (OpenSTA, one corner a session)
     - global route
     - -632.3
     - -55,177
     - -85.4
     - 0
     - \-
     - 286,540
   * - :doc:`top-v1`
     - top, v1b, detailed route to the end of its fourth iteration
     - detailed route, iteration 3
     - \-
     - \-
     - \-
     - 0
     - 4,623
     - \-
   * - :doc:`slice-g1`
     - slice (RTL of 1d7179c), detailed placement
     - placement
     - -7.32
     - -7
     - \-
     - \-
     - \-
     - 23,297
   * - :doc:`slice-g1`
     - slice, g1, after the tree and its repair (OpenSTA on the stage's SDC)
     - clock tree
     - +23.5
     - 0
     - \-
     - \-
     - \-
     - 24,389
   * - :doc:`slice-g1`
     - slice, g1, global route before its repair; the repair stopped on GRT-0229
     - global route
     - -15.76
     - -565
     - \-
     - 0
     - \-
     - \-
   * - :doc:`slice-g1`
     - slice, g1, global route after its repairs (buffers kept, hold in its own session)
     - global route
     - +4.09
     - 0
     - +14.9
     - 0
     - \-
     - \-
   * - :doc:`slice-g1`
     - slice, g1, detailed route at 8 threads, stopped in its second iteration
     - detailed route, iteration 0
     - \-
     - \-
     - \-
     - 0
     - 39,526
     - \-
   * - :doc:`slice-g1`
     - slice, g1, detailed route at 10 threads, five iterations (2 h 10 min)
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
   * - :doc:`slice-g1`
     - slice, g1, the flow's final report (both corners in one session)
     - final
     - -18.20
     - -140
     - +9.56
     - 0
     - 0
     - 25,045
   * - :doc:`slice-g1`
     - slice, g1g (12 threshold swaps on g1, every wire kept), sign-off run (setup SS, hold FF, extracted)
     - final
     - +1.10
     - 0
     - +9.72
     - 0
     - 0
     - 25,045
   * - :doc:`slice-g1`
     - top, g1e (views of g1's global route), the flow's report after detailed placement
     - placement
     - -52.14
     - -732
     - \-
     - \-
     - \-
     - \-
   * - :doc:`top-g1g`
     - top, g1g (main's RTL on g1g's views), the flow's report after detailed placement
     - placement
     - -35.38
     - -220
     - \-
     - \-
     - \-
     - 285,397
   * - :doc:`top-g1g`
     - top, g1g, OpenSTA after the tree (placement parasitics, one corner a session)
     - tree
     - -124.7
     - -7,084
     - +14.9
     - \-
     - \-
     - 285,846
   * - :doc:`top-g1g`
     - top, g1g, the flow's report after global route and its repairs (both corners in one session)
     - global route
     - -186.80
     - -32,388
     - -31.40
     - 0
     - \-
     - 286,600
   * - :doc:`top-g1p`
     - top, g1p (main's RTL on g1g's views with the register-file grid mend), the flow's report after detailed placement (same in all three builds)
     - placement
     - -39.71
     - -234
     - \-
     - \-
     - \-
     - 285,326
   * - :doc:`top-g1p`
     - top, g1p, OpenSTA after the tree (placement parasitics, one corner a session)
     - tree
     - -144.4
     - -11,344
     - -15.4
     - \-
     - \-
     - \-
   * - :doc:`top-g1p`
     - top, g1p, OpenSTA after global route and its repairs (global-route parasitics, one corner a session)
     - global route
     - -157.8
     - -40,083
     - -55.3
     - 0
     - \-
     - 286,550
