CI time
=======

CI now runs its steps in lanes side by side, each lane within its own share of the cores, and every step
writes its own log under ``build/ci/``. A step prints one line when it starts and one with its verdict and
time when it ends. When every lane has ended, the log of each failed step is printed, then a table of all
steps, and CI fails if any step failed. ``CI_CORES`` picks the split (15 by default, or 8):

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps
     - 15 cores
     - 8 cores
   * - flow
     - ``place-slice``
     - 2
     - 1
   * - slice bench
     - ``bench-slice``
     - 4
     - 2
   * - top bench
     - ``bench-top``
     - 6
     - 3
   * - checks
     - ``units``, ``units-fails``, ``floorplan-check-fails``, ``project-checks-fail``, ``bench-fails``,
       ``four-state``, ``bist-tap-rtl``, ``top-synth``
     - 3
     - 2
   * - early, after the flow and check lanes
     - ``early`` (slice run, and the views then the top run)
     - 3 and 2
     - 2 and 1

Cause
-----

Before this change ``scripts/ci.sh`` ran its 11 steps one after another, and the clean-clone run of commit
a48a61c took 3,614 s (60 minutes) at 8 threads, under a load of about 18. Its two sign-off benches alone
took 1,408 s. Much of the rest waits on one thread. The slice's synthesis (1_2_yosys, 186 s) and floorplan
(2_1_floorplan, 144 s) run single-threaded, and the global placement took 181 s at three threads and 173 s at
one. The three checks of the placed slice are single-threaded and ran one after another (105 s). Each early
run ends in two single-threaded audits of 75 s or more, and the early step also synthesized the top (86 s)
before the top's early run could start.

Fix
---

- Each bench level is a make target of its own (``bench-slice``, ``bench-top``), so the two run side by side.
- The placed checks in both modes and the floorplan check run as many at a time as the flow has cores (105 s
  to 44 s at three).
- The top's CI synthesis is the last step of the check lane, because it needs only the RTL.
- The early step waits for the flow and check lanes and takes both shares. Under ``make -j 2`` the slice's
  early run goes beside the views and then the top's early run (525 s to 354 s at three cores, with the
  synthesis still inside).
- The unit benches and the bad cases of the project checks run as many at a time as the check lane has cores,
  under ``make -O``.

The top's bench gets the most cores because its mutants take the longest. The flow lane gets few, as its
placement gained nothing from a third thread.

Step times
----------

All times are in seconds. The first column is the serial clean-clone run of a48a61c, whose log gave the
figure of 60 minutes before this change. The second column gives our runs of each step alone, pinned to at
most three cores, beside other flow runs (load 9 to 20 on 15 cores). The last
column is the clean-clone ``.ci/run`` of commit 5613dba with ``CI_CORES=8``, pinned to 8 cores, started at
13:45 UTC under a load of 16 to 33 (mean 25). That run passed all 13 steps in 1,942 s (32 minutes) and used
10,369 s of CPU.

.. list-table::
   :header-rows: 1

   * - Step
     - a48a61c, serial
     - Alone (cores)
     - 5613dba, 8 cores (cores)
   * - ``place-slice``
     - 730
     - 826 (3, checks in turn), 836 (1)
     - 1,001 (1)
   * - ``bench`` (both levels)
     - 1,408
     - slice 1,418 (2), top 1,514 (3)
     - slice 1,735 (2), top 1,659 (3)
   * - ``units``
     - 176
     - 431 (1)
     - 361 (2)
   * - ``units-fails``
     - 38
     - 84 (1)
     - 74 (2)
   * - ``floorplan-check-fails``
     - 0
     - 0
     - 1
   * - ``project-checks-fail``
     - 192
     - 190 (1), 132 (2)
     - 189 (2)
   * - ``bench-fails``
     - 595
     - 918 (1), 661 (2, warm build folder)
     - 743 (2)
   * - ``four-state``
     - 52
     - 71
     - 57
   * - ``bist-tap-rtl``
     - 103
     - 126
     - 128
   * - ``top-synth``
     - in ``early``
     - 90
     - 89
   * - ``early``
     - 320
     - 525 (3, serial), 354 (3, side by side)
     - 300 (3)
   * - Total
     - 3,614
     -
     - 1,942

The run ended on its check lane (1,642 s) and the early runs after it (300 s). The slice's bench ended at
1,735 s, the top's at 1,659 s and the flow lane at 1,001 s. The early step reused the synthesis of the top, whose
netlist its ORFS call found up to date. Both benches gave the verdicts of the serial run::

   PASS  mutants      2 of 2 items passed, 1731 s                 (slice)
   OPEN  mutants      1 of 2 items passed, 1652 s                 (top)

Memory
------

The top's bench holds its mutant proof (3,954 MB peak in Yosys) while it compiles the mutated bench with up to
four compilers. At three cores this step reached 11.0 GB. The 8-core run reached 16.0 GB of resident memory in
total, five minutes in, when both benches compiled at once. To keep it within 16 GB beside the other runs, a
watcher of our own stopped the slice's bench for 40 s at 15.1 GB. That pause is inside the slice's 1,735 s. At
15 cores each bench compiles with four processes, and we estimate that CI then needs about 22 GB.

Failure path
------------

A scratch copy of commit cffb392 (not committed) took an unknown key in ``signoff/cdf_top.toml`` and an empty
``tests/cases/epoch_order_bad/no_epoch_gate.sed``. To stay within three cores, the placement, the slice's
bench, the unit benches and ``bench-fails`` were replaced by 30 s stubs. ``env -i HOME=
PATH=/usr/local/bin:/usr/bin:/bin CI_CORES=8 .ci/run`` reported each failure when it happened, let the other
lanes run on, printed the three logs at the end, and exited with status 2::

   === bench-top: FAILED (2 s)
   === units-fails: FAILED (0 s)
   === early: FAILED (1 s)
   SIGNOFF ERROR: unknown setting mutant_budget; 'signoff help settings' lists them
   the script changed nothing
   10 passed, 3 failed in 580 s on 8 cores

The early step failed as well, because the stub placement left no database.

Not run
-------

- The 15-core split ran once, in the clean-clone ``.ci/run`` of commit 89dbdfa, beside a slice detailed
  route at 12 threads, the slice's finishing steps and a top placement (load about 17): 13 passed in
  1,915 s, with place-slice 1,254 s, bench-slice 1,220 s, bench-top 1,278 s, units 450 s, bench-fails
  698 s and early 198 s. No serial run of the old script was repeated at 8 threads. We estimate about 17
  minutes for the 15-core split on a quiet machine. The flow lane then sets the time, with
  placement at about 730 s (as at 8 threads in a48a61c) and early runs of about 230 s. This assumes that the
  benches at 4 and 6 cores stay within the 748 s that the top took at 8 cores, which has not been measured.
- At 8 cores the check lane is the longest. It ran ``units`` and ``bench-fails`` on two cores, and those
  two steps spend most of their time compiling Verilator's C++.

Longer bench runs
-----------------

The clean-clone ``.ci/run`` of commit b23351d at ``CI_CORES=8``, beside a slice flow run at 8 threads
(load about 13), passed 13 steps in 3,931 s: bench-slice 2,405 s, bench-top 2,012 s, bench-fails 1,721 s,
place-slice 1,529 s, project-checks-fail 614 s, units 495 s and early 474 s. The twelve bench runs now take
about 60 to 70 s at each level, against about 45 s before, mostly from the workload run's 40,000-cycle
window, so the mutant runs set the time. No run on a quiet machine was made.

With the META_BASE case
-----------------------

The clean-clone ``.ci/run`` of commit c9656ba at ``CI_CORES=8``, beside a
slice ECO and its sign-off run at 6 jobs and a top placement at 4 threads,
passed 13 steps in 4,723 s: bench-slice 2,807 s, bench-top 2,346 s,
bench-fails 2,285 s, place-slice 1,979 s, units 619 s, project-checks-fail
608 s and early 565 s. The machine carried about 18 threads on 15 cores for
most of it, so the figures are longer than on b23351d for load as well as
for the directed run's 2,300 more cycles.

Top flow beside it
------------------

The clean-clone ``.ci/run`` of commit dba60f5 at ``CI_CORES=8``, beside the
top's placement repair, detailed placement and tree step at 8 threads (about
2 to 3 cores busy), passed 13 steps in 4,245 s: bench-slice 2,434 s,
bench-fails 2,172 s, bench-top 2,084 s, place-slice 1,480 s, early 497 s,
project-checks-fail 493 s and units 458 s.
