Write throughput
================

The sustained write run gave 482 lines per 1,000 cycles against its goal of 990, and the incompressible run
480 against 680 (464 at fresh addresses, against a bound of 633), in ``make bench`` on commit 09de60e. This
record covers the measurement of where the cycles go, the crossbar change on commits b37cd8d and e3fcbbf, and
the slice change that the next step needs, which is not part of the frozen slice.

Where the cycles go
-------------------

``make bench-probe`` builds the bench with a probe bound into it. It counts, in every cycle, the stalls at T2,
the crossbar heads that wait for an update credit of their home, the updates that wait at a home, the owners
that hold an update without a crossbar credit and the returns that wait for a return credit. For each write
it also takes the cycle of each step by its rid. The workload run is counted over the window of its figure,
and the incompressible run from 2,500 to 5,000 ns, inside its cached-address stream. These local builds
give slightly different figures from sign-off's (492 against 482 on 09de60e), because the random start of
the clocks and media differs.

On 09de60e the mean write took 61 cycles in the local build, and the host port was at its 32 outstanding requests in 45% of the
window. The steps of a write, in mean cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - 09de60e
     - b37cd8d
   * - T2 to the owner's take
     - 5.8
     - 6.1
   * - to the update leaving the owner
     - 25.8
     - 18.2
   * - to the home's message port
     - 15.8
     - 13.8
   * - to the home's take
     - 1.0
     - 1.1
   * - to the home's return
     - 5.4
     - 11.3
   * - to the in-flight table release
     - 4.1
     - 4.1

The home took every update in the cycle after it arrived, and its update queue never held two. The time
was spent waiting for credits. On 09de60e each home had a crossbar head without an update credit in 12% to
14% of the cycles, and the owners held their updates without a credit in 37% to 61%, because the crossbar's
places stayed full behind the home. Lines of a first form of the probe, with the same counters::

   PROBE slice 1 upd_arrive 464 xbar_upd_nocredit 724 upd_in occ0/1/2 4805/464/0 home_upd_wait 1 ret_send 461 ret_nocredit 195
   PROBE latency of 2562 writes, mean cycles: alloc->owner_take 5.8 take->upd_out 25.8 upd_out->upd_in 15.8 upd_in->home_pop 1.0 home_pop->ret_out 5.4 ret_out->release 4.1

Ascending addresses put 32 lines in a row on one home, so the 32 writes in flight go to one or two homes. The
update loop into a home ran over six cycles with two places, 0.33 updates a cycle, and the return loop out of
it over six cycles with two credits, also 0.33. The crossbar registered the slices' ``msg_in_credit`` pulses
before its counters, which registered their flags again.

Fix
---

The crossbar now counts a credit pulse in the cycle in which it arrives (b37cd8d), which makes the update loop
five cycles. The pulse comes from a flop at the slice edge and ends at the registered credit flag. In the
first form the flag was worked out from the new count, and the top's CI synthesis grew by 606 cells to
51,329, over its bar of 51,000, with 18 flops fewer. The count moves by hundreds with ABC's mapping of the
whole top. The flag is now worked out from the old count (e3fcbbf), as the T2 credit flag is, so that the
late credit pulse and the late send each gate one term. The function is the same, and the synthesis gives
50,542 cells.

With the update loop shorter the return loop is the tighter one. Every home now has a return without credit
in 14% to 16% of the cycles, and the step to the home's return grew from 5.4 to 11.3 cycles::

   PROBE slice 1: 466 updates in, home without update credit 599 (12.1%), home busy 65 (1.3%), owner without credit 2162 (43.8%), 461 returns, return without credit 772 (15.6%)

No change at the top's end can shorten the return loop without removing one of the registers that the timing
budgets place on it (the spine register of ``ret_valid`` and the ``ret_credit`` flop). A third return credit
needs a second line register for each slice, because the top keeps only the head's line and the slice's
``ret_data`` holds the next one. At six slices that is 3,072 flops, and the top is about 450 cells under its
size bar.

In the incompressible stream T2 waits for an owner's input credit in 21% of the cycles (from 6% to 71% in
windows of 500 ns), since a slice stores one raw line in four cycles and T2 sends requests in order.

Results
-------

``make bench SIGNOFF_CORES=2`` on commit e3fcbbf against 09de60e. The top's mutant and coverage figures
before are from the record Write-back order checks on the RTL, because the top level of the run on 09de60e
was stopped during its mutants (and its bench had already read the changed crossbar).

.. list-table::
   :header-rows: 1

   * - Figure
     - 09de60e
     - e3fcbbf
   * - ``write_lines_per_kcycle`` (goal 990)
     - 482
     - 533
   * - ``incompressible_lines_per_kcycle`` (goal 680)
     - 480
     - 505
   * - ``incompressible_fresh_lines_per_kcycle`` (bound 633)
     - 464
     - 464
   * - ``dedup_visible_cycles`` (at most 10)
     - 8
     - 8
   * - slice mutants, all and control
     - 27 and 14 of 30 and 20
     - 27 and 14 of 30 and 20 (the same survivors)
   * - top mutants, all and control
     - 24 and 14 of 30 and 20
     - 24 and 14 of 30 and 20
   * - slice lines and branches
     - 99.20% and 98.25%
     - 99.20% and 98.36%
   * - top lines and branches
     - 99.3% and 98.6%
     - 99.30% and 98.62%
   * - top cells, CI synthesis
     - 50,723
     - 50,542

Both levels pass coverage and the slice passes both mutant draws. The top stays open on its draw over all
modules, with six survivors. Five are those listed before, and the draw now holds the reset value
of one packer mark instead of the last flag of a packer, which ``signoff/pending`` explains. The bench runs
took 50 s at the slice level and 41 s at the top level, beside another bench run on the machine::

   PASS  mutants      2 of 2 items passed, 1551 s                 (slice)
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)   (top)

The slice change
----------------

The slice needs two changes, tried in a copy of the sources and kept as the last commit, which starts with
"HOLD:":

* an update queue of four places, with four update credits in the crossbar;
* a returned credit usable in the cycle in which its registered pulse is seen, for the return link and for
  the three message classes that the slice sends.

The first makes the update loop carry four updates in five cycles, and the second makes the return loop five
cycles. Local builds of the bench, all run with the default seed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 09de60e
     - b37cd8d
     - with the slice change
   * - ``write_lines_per_kcycle``
     - 492
     - 525
     - 599
   * - ``incompressible_lines_per_kcycle``
     - 486
     - 502
     - 530
   * - ``incompressible_fresh_lines_per_kcycle``
     - 452
     - 485
     - 487

An update queue of six places gave 613, 513 and 468, so four places take most of the gain. With the change
the mean write takes 49 cycles, and the returns are the limit. Each home has a return without credit in 12%
to 14% of the cycles, and its update queue now waits for the home in 7% to 9%, since the metadata cache
holds its first stage while its return queue is full. In the incompressible stream the owners become the
limit, and T2 waits for an owner's credit in 34% of the cycles. Lines of ``make bench-probe`` with the change::

   PROBE slice 1: 469 updates in, home without update credit 320 (7.4%), home busy 396 (9.2%), owner without credit 534 (12.3%), 461 returns, return without credit 609 (14.1%)
   PROBE 2563 writes, mean cycles from T2 to the owner's take 6.2, to the update leaving the owner 12.5, to the home's port 8.0, to the home's take 3.5, to the home's return 11.6, to the table release 4.1

The two extra places cost 218 flops in each slice, which is already over its size bar.

On the commit of the change itself, ``signoff run signoff/cdf_top.toml --only lock,design,bench -j 2`` passes
all twelve runs, with 598, 516 and 460 lines per 1,000 cycles and a hit visibility of 8 cycles, and
``make unit-top_units`` and ``make unit-slice`` pass. The crossbar's update credits are three bits wide
there, and the top unit bench's sinks have four places for updates.

``make bench-fails`` passes on e3fcbbf: the bench ends on its scan check with ``scan_en`` high, on its
write-order check with the data blocks forgotten and on its write-out check with the marked blocks written
early, and ``write_order`` passes on the design as it is. ``make unit-top_units`` passes on b37cd8d and e3fcbbf.

What was not run
----------------

* No placed or routed top has been timed with the credit pulse counted on arrival. It runs from the slice's
  ``msg_in_credit`` flop across the spine to the crossbar's credit flags.
* The slice change has not been synthesized or timed, and no mutant or coverage run has been made with it.
* Each figure comes from one run of each workload, so changes of a few percent are not separated from the
  spread that other clock and media timing gives.

The sustained window
--------------------

The workload run counted the lines accepted from the 300th line of its stream to the 100th before the last,
about 4,300 cycles near the start of the stream, and sign-off gave 598 lines per 1,000 cycles. The stream
held only the 2,994 file lines that are dealt after the 128 that dirty the mapping slots. Run for longer, the
rate falls. Lines accepted in each 1,000 cycles of a 63,000-cycle stream from its start, in a scratch build
at the default start::

   585 637 576 588 619 586 517 542 623 512 467 530 542 539 469 550 470 581 511 492 545 559 540 524 ...

The stream now goes on until its window ends (commits 1e806ff and a816c13). After the file's lines the bench
makes lines of the same kind: a random base and random deltas within the class's delta bytes, the owner i mod
``NUM_SLICES`` found with the bench's own CRC-32, the eight classes in turn at each slice, and no line twice.
Every such line is checked against the size-class rules of the compressor, and the bench's CRC is checked
against the file's CRC of every workload line. A scratch build printed 1,874 of the lines it made, and
``model/cdf_ref.py`` gives each of them the class, CRC and owner that the bench meant, 234 or 235 lines of
each class. The two checks fail on a scratch build with the CRC polynomial replaced and on one with deltas a
byte wider than their class, with the runs ending::

   reason: bench CRC differs from the file on 3328 workload lines, first line 0: faa87a56 against 30a51780 (1 bench errors, 0 media errors)
   BENCH FAIL
   reason: workload line 3122 made for class 2 compresses to class 5 (20 bench errors, 0 media errors)
   BENCH FAIL

Lines per 1,000 cycles over windows that start after a warm-up, counted from the first line of the stream.
Sign-off's start is that of its build with ``+verilator+seed+1``. The default start is a local build without
that argument, and seeds 2 and 3 add ``+seed=2`` or ``+seed=3`` to sign-off's start:

.. list-table::
   :header-rows: 1

   * - Warm-up
     - Window
     - Sign-off's start
     - Default start
     - Seed 2
     - Seed 3
     - Run cycles (sign-off's start)
   * - 6,000
     - 5,000
     - 525
     - 532
     -
     -
     - 16,896
   * - 6,000
     - 8,000
     - 547
     - 534
     -
     -
     - 19,949
   * - 6,000
     - 10,000
     - 545
     - 529
     -
     -
     - 23,054
   * - 6,000
     - 12,000
     - 543
     - 529
     -
     -
     - 24,317
   * - 6,000
     - 15,000
     - 540
     - 526
     -
     -
     - 27,760
   * - 6,000
     - 20,000
     - 544
     - 533
     -
     -
     - 32,468
   * - 6,000
     - 30,000
     - 549
     - 539
     - 546
     - 543
     - 42,249
   * - 6,000
     - 40,000
     - 546
     - 539
     - 545
     - 543
     - 52,466
   * - 6,000
     - 50,000
     - 542
     - 540
     -
     -
     - 64,419
   * - 6,000
     - 60,000
     - 540
     - 539
     - 542
     - 542
     - 72,323
   * - 6,000
     - 100,000
     - 541
     - 542
     - 543
     - 541
     - 112,416
   * - 3,000
     - 60,000
     - 543
     - 543
     -
     -
     - 69,262

The figure no longer moves past 60,000 cycles, and we state 541, the 100,000-cycle figure of sign-off's
start, as the sustained write throughput. Windows of 40,000 cycles come within 1% of it at all four starts,
and shorter ones read up to 3% away at one start or another, because the rate swings over some 5,000 cycles
and the random start moves the swings. The bench's run is therefore 40,000 cycles after 6,000 of warm-up.
The figures come from the bench binary of sign-off's run, started as its ``run.test=workload.log.cmd`` gives
it, with ``+workload_warmup=6000 +workload_window=100000`` (or the other lengths) added.

``signoff run signoff/cdf_top.toml --only lock,design,bench -j 4`` passes all twelve runs before and after
the change. The machine was more heavily loaded during the run before, which took 67.3 s for the eleven
runs that did not change, against 55.0 s after:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Before (485a153), s
     - After (a816c13), s
   * - ``directed``
     - 50,958
     - 13.9
     - 9.4
   * - ``random``, seed 1
     - 20,343
     - 6.2
     - 4.3
   * - ``random``, seed 2
     - 18,813
     - 5.4
     - 6.9
   * - ``reset_core``
     - 35,273
     - 10.1
     - 6.7
   * - ``reset_media``
     - 6,698
     - 2.5
     - 2.9
   * - ``reset_tap``
     - 10,452
     - 3.0
     - 3.1
   * - ``workload``
     - 10,109 before, 52,466 after
     - 3.6
     - 15.0
   * - ``incompressible``
     - 15,771
     - 4.6
     - 4.0
   * - ``dedup_visible``
     - 2,230
     - 1.2
     - 0.7
   * - ``bist``
     - 8,661
     - 3.3
     - 2.0
   * - ``contention``
     - 42,570
     - 12.0
     - 11.6
   * - ``write_order``
     - 13,271
     - 5.1
     - 2.9
   * - all twelve
     - 235,149 before, 277,506 after
     - 71
     - 70

The figures of the run after are 546 for ``write_lines_per_kcycle`` (598 before), 516 and 460 for the
incompressible runs and 8 cycles of hit visibility, as before. The workload run is about a fifth of the
bench's time now, where it was a twentieth. At the slice level,
``signoff run signoff/cdf_slice.toml --only lock,design,bench -j 4`` also passes all twelve runs after the
change, in 66 s, 13.6 s of it the workload run.

Run one after another on a quiet machine (load average about 1), local builds took 2.8 to 3.5 s for the
workload run before the change and 11.5 s after it, and 43.7 s for the other eleven runs. The twelve runs
therefore take about 55 s there, against about 47 s before.

``make bench-probe`` counts over the 40,000-cycle window of the default start (539). The mean write takes 53
cycles, the host port holds 32 requests in 28% of the cycles, each home has a return without credit in 11% to
13% of them, and T2 now also waits on an owner's input credit in a fifth of them::

   PROBE host_req_valid without ready 18397 (46.0%), 32 outstanding 11178 (28.0%)
   PROBE T2 stalled 7968 (19.9%), on the owner's credit 7968 (19.9%), on a full table 0 (0.0%)
   PROBE slice 1: 4040 updates in, home without update credit 2519 (6.3%), home busy 3243 (8.1%), owner without credit 4750 (11.9%), 4034 returns, return without credit 5178 (13.0%)
   PROBE 21530 writes, mean cycles from T2 to the owner's take 7.6, to the update leaving the owner 14.1, to the home's port 8.2, to the home's take 3.4, to the home's return 11.4, to the table release 4.1

Not run:

* No gate-level or mutant run has been made with the longer workload run, which repeats it many times.
* ``[power]`` in both sign-off configurations names no window, so the activity for IR is that of the whole
  workload run, now 46,000 of its 52,466 cycles in the stream. No power or IR check has run on it.
* The spread between random starts rests on the four starts in the table.
