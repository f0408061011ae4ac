Design review
=============

The plan was reviewed twice by readers who had no part in it and who worked concrete cases through it.
Every finding below held for the plan and was checked against it. The table gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their
plusargs (see the test plan), and flow runs by their record in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Line X is deduplicated onto an entry of owner 3 and then overwritten. The release carried only the
       location, but the owner's table is indexed by CRC bits, so it could not find the entry without a
       search of all sets. Storing only set and way would decrement an unrelated line after replacement.
     - high
     - The update carries the owner's set and way, the mapping entry stores them, and the release returns them
       with the old location. The owner decrements only if the entry still holds that location, and counts a
       stale release otherwise.
     - ``test=directed`` (overwrite of a deduplicated line, overwrite after eviction, status counters)
   * - 2
     - A read of X misses the metadata cache and waits for a fill. A write of X one cycle later is applied to
       the slot first, so the read returns the write's data.
     - high
     - At the home, operations on one mapping entry take effect in arrival order. An update waits behind an
       earlier read of that entry that waits for a fill.
     - ``test=directed`` (read then write on a cold mapping block with a slow media model), message model
   * - 3
     - A ``HOME_MAP`` write moves a dirty mapping block to another slice, which fills it from stale media.
       Both slices later write it back.
     - high
     - A ``HOME_MAP`` write is a barrier. It waits for every earlier request, every slice writes back and
       drops its slots (``DROP``), and only then the map changes.
     - ``test=directed`` (write, remap, read back), message model
   * - 4
     - Incompressible lines at fresh addresses need 73 media beats per 32 lines once mapping traffic is
       counted, so the bound is 638 lines per 1,000 cycles, below the goal of 680. The peak workload had no
       media check.
     - medium
     - The media budget counts mapping traffic. The incompressible goal is measured over an address range
       that the metadata cache holds, and the fresh-address figure is reported on its own. The peak mix
       stores about 30 bytes a line against a limit of 37.
     - ``test=incompressible``, ``test=workload``
   * - 5
     - A duplicate of a just written 16-byte line is confirmed against the open-block buffer while the first
       line's bytes are still in the packer's tail flops, so the compare fails. A host read of the first line
       returns the same stale bytes.
     - high
     - Confirmation and read service merge the tail flops where the line reaches the partly filled entry.
     - ``test=directed`` (back-to-back duplicates of every class, read after write in an open block), pipeline
       model
   * - 6
     - A core reset in the middle of an 8-beat media write cuts the burst, and the media controller takes the
       next request's beats as the rest. Read responses owed before the reset come back with reused tags.
     - high
     - The media side finishes a started burst and discards responses owed for reads issued before the reset,
       counted in the media domain, before both pointers restart.
     - ``test=reset_core`` (reset in each beat of a burst, with reads outstanding)
   * - 7
     - A media reset empties the outbound FIFO that held a block whose lines were already completed to the
       host, so later reads return stale bytes. Lost fills and confirmation reads stall the slices.
     - high
     - Every media request stays outstanding in its slice's sequencer, with its data, until it is acknowledged
       (writes) or answered (reads). After a media reset each slice sends them again in their original order.
     - ``test=reset_media``, message model (replay)
   * - 8
     - At power-up ``tck`` is stopped and ``trst_n`` pulses. Synchronously reset TAP flops keep X, the BIST run
       bit crosses into the core domain and March C- may take the slice macros during traffic.
     - medium
     - The TAP controller, instruction register and BIST control reset asynchronously from ``trst_n`` with
       non-scan cells. The core side of the TAP synchronizers is held idle under a synchronized ``trst_n``.
     - ``test=reset_tap``, four-state Icarus run with ``tck`` held low
   * - 9
     - A one-sided clock trunk from the west port reaches the first and last slice columns about 150 ps
       apart, over the 100 ps skew limit.
     - high
     - ``clk`` runs to the centre of the spine and then through a balanced H-tree to every slice clock pin.
     - insertion and skew script in both modes, flat timing
   * - 10
     - The slice budget left out flop area. About 9,100 scan flops need 3,318 um2, so the planned outline
       would start near 62% utilization, not 53%.
     - medium
     - The slice is sized near 20,000 um2 of core and the top near 750 by 375 um. Both outlines are derived
       again from the first synthesis.
     - first synthesis cell count, floorplan check of utilization
   * - 11
     - With about 2 W/mm2 in a slice, most of the drop is in the top's path from the bumps, so a 2.0 to 1.0
       split of the 3% limit put the margin on the wrong level.
     - medium
     - The split is 2.4% for the top and 0.6% for the slice at 1.25 times peak power (1.92% and 0.48% at the
       workload's power).
     - ``signoff`` ir at each level, the project's 1.25x IR map
   * - 12
     - M7 is vertical in ASAP7, so the planned east-west buses on M7 run the wrong way.
     - medium
     - Buses run east-west on M4 and M6 and turn into the slice pins on M5 and M7. The busiest spine section
       (about 2,600 signals) is budgeted against about 3,400 tracks.
     - top global route and its congestion map
   * - 13
     - The hit decision becomes visible to the next line at S1 + 2, which is T8, not T7.
     - low
     - Corrected. T8 is within the bound of 10 cycles.
     - ``test=dedup_visible``
   * - 14
     - The open-block buffer is single-port, so a raw line costs four entry accesses and a slice stores one
       incompressible line per four cycles. The evenly hashed load still fits.
     - low
     - Stated in the specification.
     - ``test=workload``, ``test=incompressible``
   * - 15
     - The outline arithmetic left 138 um of spine, not 115.
     - low
     - Outline derived again, spine about 125 um.
     - floorplan script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - After a core reset or power cycle the allocation counter of a slice starts again at the first block of
       its region, so a new line overwrites flushed data that a mapping in media still points to.
     - high
     - Block 0 of each region holds an allocation limit record. A block is allocated only below a limit
       whose record write media has accepted, the limit moves 128 blocks at a time and at least one step
       ahead, and after a core reset the slice reads the record and resumes at it. Data blocks start at 1.
     - owner unit bench (every allocation against the accepted limit, resume after a core reset), pipeline
       model (allocation limit invariant and its bad case), ``test=reset_core`` (resumption after each core
       reset) and ``test=incompressible`` (record layout and step, slice 0 past 256 blocks)
   * - 17
     - A host that keeps rewriting the same addresses with unique data uses up its region, and no freed block
       is ever reused.
     - medium
     - The counter never wraps. At the end of the region a write completes with ``NOSPACE`` and changes
       nothing, while reads and flushes go on. Giving a slice a reclaimed block range is not built and is
       listed as open.
     - ``test=directed`` (region full), open item ``block_reclaim``
   * - 18
     - A media reset after the media port accepted the last beat of a write, but before the controller stored
       it, loses a write that the host already saw completed.
     - medium
     - The integration notes require the media controller to keep every write whose last beat it accepted
       through ``media_rst_n``. The bench's media model keeps such writes.
     - integration notes, ``test=reset_media``
   * - 19
     - A home writes back a dirty mapping block whose entries point at a block that is still open at its
       owner. A core reset then loses the open block, and the mapping in media points at bytes that were
       never written.
     - high
     - Specified, not built. The top numbers epochs, every owner marks the blocks that are open or not
       yet acknowledged when an epoch starts, and an epoch completes once all of them are acknowledged. A
       slot is written back only after the epoch that started after its last update has completed, and
       blocks still marked after 1,024 cycles are closed.
     - ``test=write_order`` and the write-order check of every run (the run fails on the current RTL and
       is pending), epoch port checks of the slice unit bench, open item ``mapping_before_data``
   * - 20
     - A write burst that starts on the media port before all its beats are in the FIFO is cut by a core
       reset, and the media side has no data for the remaining beats.
     - high
     - The media side starts a write burst only when all eight beats are in the FIFO, and the FIFO contents
       and media-side pointers survive a core reset until the burst has finished.
     - ``test=reset_core``
   * - 21
     - A full block keeps its open-block slot until the media port accepts it, so a size class whose next line
       arrives meanwhile stalls the slice for about 35 cycles and the peak rate is missed.
     - medium
     - Each slice has a two-block write-out buffer in flops that holds a closed block until the media port
       accepts it. The slot is free again once the block is copied.
     - ``test=workload``
