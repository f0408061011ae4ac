Write-back order checks on the RTL
==================================

The bench's write-order checks and the epoch port checks of the slice unit bench were written from the
specification before the order was built. This record covers their first runs on the RTL of commits
3dfa748 and bbf97fd, joined with them on one branch.

Epoch port checks
-----------------

``make units EPOCHS=1 THREADS=3`` failed in the slice unit bench with 141 errors, all of one kind::

   FAIL at 9775: epoch: mapping block 8 offers its last beat before epoch 6 completed (4 have)
   FAIL at 33135: epoch: mapping block 11 offers its last beat before epoch 16 completed (14 have)
   FAIL at 40489: epoch: mapping block 0 offers its last beat before epoch 19 completed (17 have)

The check gave every update to the write-back whose last beat followed its arrival, which is the held last
beat of an earlier draft of the specification. The specification now holds an update of a slot at the head
of the home's queue while the slot is read out, and the write-back's beats may then wait in the sequencer.
In the first case the slot of block 8 was chosen with C at 4, its rows were read out, and the update of line
0x110 arrived 48 cycles later, while the beats were still queued. Its entry left the block as zero, so the
write-back held only entries of epoch 4 or earlier. The design follows the specification and the check was
wrong.

The check now finds the updates that a write-back holds from its entries. It keeps each mapping block's
updates in the order of arrival, and takes the shortest prefix of them that turns the block's last
write-back into the new one. The epoch of every update in that prefix must have completed when the first
beat is offered, and a write-back that no prefix gives is an error.

.. code-block:: text

   write-back order: 263 epochs, 260 late, 21393 stored entries checked
   epoch checks: 263 epochs started, 263 completed, 1738 write-backs holding 2705 updates
   PASS

Every write-back was given by a prefix, which also shows that the home applies a block's updates in the
order of arrival. ``make units-fails`` now also builds the slice unit bench on the metadata cache without its
epoch gate, and the check fails there::

   FAIL at 2481: epoch: mapping block 15 offered its first beat before epoch 2 completed (1 had)

The whole write_order run
-------------------------

With ``CDF_EPOCHS`` in the bench's defines every run judges the order, and the whole ``write_order`` run
replaces its ordered part in the list. Every run passes with no mapping entry ahead of its data, and no line
is lost after the core reset::

   ordered eviction: mapping block 010000138a written back 796 cycles after the first zero line, 0 early entries
   open eviction: mapping block 0100001464 written back, 0 early entries, first write-out after 1101 cycles
   flush: mapping block 0100001452 not accepted by cycle 12459, core reset follows
   core reset read back: 0 of 54 lines at a value they have not held since their last flush

The flush with the slow port 1 did not get its mapping block accepted within the run's 4,000 cycles,
because the write now waits for the data blocks on that port. The core reset therefore comes before it, and
the case of a reset just after that write is not reached.

Control survivor of write_marked
--------------------------------

The slice's control draw was at 13 of 20, and its survivor held the FLUSH and DROP term of ``write_marked``
high. That writes every marked block out at each epoch start. The specification writes an open block out
only while its epoch is late, or while a FLUSH or DROP waits, and an epoch marks only the blocks that are open
when it starts. In ``write_order`` the flush before the overwrites leaves no block open, so no data block may
be written within 1,024 cycles of the first overwrite. The bench now checks that, and the design writes its
first block out 1,101 cycles after the overwrites began. ``make bench-fails`` builds a slice with the term
stuck high (``tests/cases/bench_bad/write_marked_high.sed``), and the run fails::

   ERROR at cycle 2760 (2512000): data block 0901000006 written out 77 cycles after the first line of its open blocks

Sign-off figures
----------------

We ran ``make bench SIGNOFF_CORES=3`` with these changes. Figures before are from commit bbf97fd (see
:doc:`write-back-order`). The slice passes coverage and both mutant draws. The top stays OPEN on its draw over
all modules, with the six survivors listed in ``signoff/pending``::

   PASS  mutants      2 of 2 items passed, 1024 s                 (slice)
   OPEN  mutants      1 of 2 items passed, 1510 s                 (top)
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - bbf97fd
     - This run
   * - slice mutants, all and control
     - 27 and 13 of 30 and 20
     - 27 and 14 of 30 and 20 (pass)
   * - top mutants, all and control
     - 24 and 14 of 30 and 20
     - 24 and 14 of 30 and 20
   * - slice lines and branches
     - 99.2% and 98.2%
     - 99.2% and 98.2%
   * - top lines and branches
     - 99.3% and 98.6%
     - 99.3% and 98.6%
   * - bench time, slice and top level
     - 40 s and 47 s
     - 41.9 s and 44.7 s
   * - cycles of the listed runs
     - about 220,000 (eleven)
     - 233,769 (twelve)

Bench time
----------

Both levels ran the same 233,769 cycles, so the difference between their times is the load of the
machine, which was 13 to 20 on 15 cores.

.. list-table:: Cycles of the sign-off runs
   :header-rows: 1

   * - Run
     - Cycles
     - Slice level
   * - ``directed``
     - 52,878
     - 10.1 s
   * - ``contention``
     - 38,091
     - 6.0 s
   * - ``reset_core``
     - 32,856
     - 6.0 s
   * - ``random``, seeds 1 and 2
     - 27,506 and 16,482
     - 4.7 s and 2.8 s
   * - ``incompressible``
     - 15,972
     - 2.9 s
   * - ``write_order``
     - 13,288
     - 2.5 s
   * - ``workload``
     - 11,359
     - 2.5 s
   * - ``bist``, ``reset_tap``, ``reset_media``, ``dedup_visible``
     - 8,683, 7,635, 6,789 and 2,230
     - 4.6 s

To see where the cycles come from, we built the bench of this branch and that of commit b3a3f4e, whose RTL
is that of d7a0328 without the order, in the same way outside sign-off, and ran each run once:

.. list-table:: Cycles without and with the order (same build flags, one seed)
   :header-rows: 1

   * - Run
     - d7a0328 RTL
     - With the order
   * - ``random``, seed 1
     - 17,244
     - 27,506
   * - ``reset_core``
     - 30,260
     - 38,935
   * - ``directed``
     - 45,911
     - 51,846
   * - ``contention``
     - 35,643
     - 39,069
   * - the other seven
     - 68,502
     - 68,535
   * - ``write_order``
     - 4,018 (fails)
     - 13,282

The eleven shared runs grew from 197,560 to 225,891 cycles (14%), and the whole ``write_order`` run adds
13,282. The same sources built by sign-off gave ``reset_core`` 32,856 and ``directed`` 52,878 cycles, so a
single seed of the reset and directed runs moves by up to 15% with the build, and the split between them is
not exact.

The cycles that the order adds are waits for an epoch. A dirty slot can be written back only after the epoch
that follows its last update has completed. Under traffic the open blocks of the slow classes do not fill
within 1,024 cycles, so an epoch ends only when ``epoch_late`` writes them out: 260 of the 263 epochs of the
slice unit bench ended that way. A home that needs a slot for an eviction therefore waits one to two epochs,
about 1,100 to 2,200 cycles, and a FLUSH waits much less, because every marked block is written out at once
while it waits. In ``write_order`` the open eviction waits 1,101 cycles for its first write-out, and the slow
flush runs into its 4,000-cycle limit.

We shortened no run. The waits come from the design's 1,024-cycle rule, on which the late write-out and the
write-out check above depend, and the requests, flushes and read backs of each run are what its checks
judge. Cutting the slow flush's limit would move its core reset to another point of the
flush rather than remove a wait that checks nothing. A shorter late limit or fewer scenarios would change the
design or drop cases, so the runs stay about 2 to 5 s over the 40 s that sign-off asks for.

Not done or not checked
-----------------------

* The runs were on RTL only. Gate-level simulation and the other checks of a full sign-off were not run.
* The epoch port checks see one slice with a model of the top, so the rule that every slice sees a change
  in the same cycle is seen only through its outcome at the media ports.
* The reset after the slow flush's mapping write is not reached (see above).
