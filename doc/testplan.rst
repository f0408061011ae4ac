Test plan
=========

The top-level testbench (``cdf_tb``) drives ``cdf_top`` with its default parameters through the host port, the
two media ports and the TAP. It was written from the interface and integration notes alone. Every run builds
from the same sources, and a plusarg selects the run. Each run ends with ``BENCH PASS``, or with a reason line
and ``BENCH FAIL``.

The bench sets no parameter. Every run reads ``NUM_SLICES`` (0x0008) right after power-on and takes the map
reset values, the status pages, the regions, the ``BIST_STATUS`` length and the spread of the workload from it,
so the same bench runs on 6, 7 or 8 slices. A count outside 6 to 8 ends the run. The scan ports are
connected at the width of 8 slices.

Bench structure
---------------

* A host driver presents requests in order, with unique tags, optional idle cycles and random
  ``host_rsp_ready``. Its scoreboard matches responses by tag, so responses to different addresses may arrive
  in any order.
* Every write is kept with the write before it to the same line. A read expects the value of the last write
  accepted before it whose status was OK, or zero. A response that arrives while an earlier write to its line
  is still open is an error, as is a flush, ``META_BASE`` or ``HOME_MAP`` write that completes before an
  earlier request.
* The media controller model (``cdf_tb_media``, one per port) stores each block once it has taken the eighth
  beat, returns zeros for blocks never written, and answers reads in order after a random latency with random
  ``ready``. It checks that a write is eight beats with one header, that a read is one beat with ``last``, and
  that each block uses the port given by its address bit 0. Its reset drops queued reads and an unfinished
  burst and keeps the stored blocks.
* The bench follows the allocation limit record of every region at the media ports. A record write must hold
  only the limit L in bits [24:0] of beat 0, with L a multiple of 128, at least 256 and at most 256 above the
  record that it replaces (a media reset may send the same value again). A data block must lie below the
  record that media held before the block's last beat. Once a slice has read its record, after power-on, a
  core reset or a region write, its data blocks must also lie at or above the value read (1 for a record of
  zero).
* When a traffic run has flushed and gone idle, the record of each slice with a non-zero ``ALLOC_NEXT`` must
  reach (``ALLOC_NEXT`` / 128 + 2) x 128 within 2,000 cycles. The media image is polled because a flush does
  not wait for the record write.
* The bench follows the mapping write-back order at the media ports. It notes every data block whose
  eighth beat a port has taken, and decodes every mapping block that a port accepts. Each stored entry
  must name a data block that was taken at the same media edge or earlier, on either port, in the region
  that its slice held under that mapping table. Every run prints the number of entries that broke the rule
  (``FIGURE mapping_before_data_entries``), and fails on the first. The bench is built with ``CDF_EPOCHS``
  defined, which judges the rule in every run. Without the define only ``write_order`` is judged.
* After a flush the bench decodes the mapping table from the media model. Each stored line must have the
  owner, set and size class that its CRC and encoding give, and its block, in the region that the owner
  held when the line was written, must hold exactly the reference encoding at the recorded offset.
* A watchdog ends a run after 20,000 cycles without a response, or at the run's cycle limit.
* Power-on holds every reset high at time zero and drops it 1 ps later, before the first clock edge. Silicon
  clears the reset synchronizers on the low level, but a simulator clears them only on the falling edge. A
  reset held low from time zero would leave a synchronizer that starts at one released until its first
  ``clk`` edge, and ``host_rsp_valid`` would then be cleared one edge after the one that the response check
  allows.
* Every run is functional. ``scan_en`` and ``test_mode`` stay low, and a run fails if either rises, while the
  scan inputs take new random bits at every ``clk`` edge from a generator seeded by the run's seed. The core
  scan ports are false paths in functional mode, which is sound only if no data enters from them while
  ``scan_en`` is low. ``make bench-fails`` forces ``scan_en`` high 600 cycles into the ``dedup_visible`` run
  and expects the run to fail on this check.

The Python reference model (``model/cdf_ref.py``) holds the encodings, the fingerprint table with its
confirmation and counts, the packer's allocation, the mapping states and the status counters.
``model/gen_bench_vectors.py`` writes the bench's vectors into ``tests/cases``: the line pool with each line's
CRC and encoding, the directed script with the expected status of every request and the expected counters, and
the workload lines with their CRC. The directed script has one section for each slice count given on the
command line (6, 7 and 8 by default), since owners, homes and counters all depend on the count. The bench runs
the section that matches the design.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it covers
     - Pass criterion
   * - ``+test=directed``
     - Register reset values and read back, ``META_BASE``, regions and maps. Bad register addresses, writes to
       read-only registers, map values out of range and opcodes 5 to 7. Writes before any region is set.
       Every size class and the zero line, read back while the block is open. Reads of unwritten lines.
       Back-to-back duplicates of every class, duplicates confirmed from media after a flush, a partial
       fingerprint hit on different bytes (a constructed CRC collision), the same line rewritten to its own
       address, reference count saturation at 255. Overwrite of a deduplicated line, and eight lines in one
       set of four ways overwritten after eviction. An owner map change. A ``HOME_MAP`` write behind open
       writes, reads behind it, then evictions at both homes. Writes, flush and reads in one stream. Read,
       write, read of one line on a cold mapping block with 300-cycle media, once alone and once behind five
       reads that wait for fills at the same home. A full region (``NOSPACE``). A ``REGION_SIZE`` write
       between two writes of its slice, back to back, once with the first write in the owner's pipeline
       (6-cycle media) and twice with it waiting for the limit record of a region moved to an area never
       written (200 to 300-cycle media, sizes 1 then 100 and 100 then 1). The protocol model scenarios
       listed below. After the script, a ``META_BASE`` move to an area never written: three writes into one
       mapping block at every home, one more write for each home right in front of the ``META_BASE``
       write, then reads of every 96th line of the run and writes at every home. A host moves the table
       as it moves a region, so once the ``META_BASE`` write has completed the bench copies the old table
       to the new base in the media model, before the next request (``+test=meta_move`` runs the move
       alone).
     - Every status and read as the model gives, every counter (``LINES_STORED``, ``DEDUP_HITS``,
       ``CONFIRM_MISMATCH``, ``RELEASES``, ``RELEASES_TO_ZERO``, ``STALE_RELEASES``, ``ALLOC_NEXT``) of every
       slice equal to the model, media image exact. When the ``META_BASE`` write completes, the old table
       holds every write accepted before it, no media request reaches the old table after it, and the new
       table is exact after a flush.
   * - ``+test=random +seed=N``
     - 700 random requests (writes from a pool of 240 lines and the zero line, reads, flushes, register
       reads, bad opcodes) over two hot mapping blocks and 160 others, so that metadata slots are evicted.
       Random media latency and ready, random host response ready.
     - Scoreboard clean. For each slice, ``LINES_STORED + DEDUP_HITS`` equals its non-zero writes and
       ``RELEASES`` its overwritten stored lines, ``CONFIRM_MISMATCH`` is zero. Media image exact after a
       final flush, and every line reads back.
   * - ``+test=contention``
     - Each step on every slice at once: six lines of one set and a line of the same CRC but other data for
       every owner, duplicates confirming from 300-cycle media while their first copy is released, whole cold
       mapping blocks rewritten before their fills arrive, 96 reads waiting for fills, slot reuse at every
       home with media 30% and 10% ready, and 300-cycle host response stalls over reads of every owner.
       Two steps aim at one slice: 20 forwards from slice 0 to slice 1 held behind stalled responses while
       updates pass slice 0, and reads owned by slice 3 interleaved with writes homed at slice 3.
     - Way choice read from the mapping entries (first invalid way, then two new lines of a full set in
       different ways), every counter exact on every slice, media image exact when the flush completes, the
       host port and media response port closed for two edges after their reset ends.
   * - ``+test=reset_core``
     - Nine core resets of exactly 4 ``clk`` plus 4 ``media_clk`` periods in random traffic. Eight land in
       the media cycle after write beat 0 to 7 of a burst, the ninth asserts all three resets together. A
       configuration write waits at the host port through each reset. The old mapping table and regions are
       programmed again, eight unique incompressible lines per slice are written into them and flushed, and
       every line flushed before the reset and every new line is read back. Then a new table and regions are
       set.
     - No burst cut short, ``host_req_ready`` and ``host_rsp_valid`` low in reset, no response for a request
       lost in reset, counters zero after reset. ``ALLOC_NEXT`` zero until the record is read, then above the
       record that media held at the reset, and no new data block below that record. Flushed lines intact.
   * - ``+test=reset_media``
     - Six media resets of exactly 4 ``media_clk`` plus 4 ``clk`` periods in random traffic, three of them
       right after a write beat. Then 25 core resets, each followed by a media reset 0 to 24 ``clk`` cycles
       after its release, and two media resets, the second 10 cycles after the first ends.
     - ``mediaN_rsp_ready`` low in reset, ``MEDIA_RESETS`` and each slice's ``MEDIA_REPLAYS`` equal to the
       count, no completed write lost (media image and read back of every line). ``MEDIA_RESETS`` reads 1
       200 cycles after each media reset behind a core reset, and 3 after the two close together.
   * - ``+test=reset_tap``
     - One BIST run, which leaves the start toggle set, then 100 random requests. With the host port idle, a
       ``trst_n`` pulse of 1 to 600 ps starting 10 to 100 ps after a ``clk`` edge, and a read of every line
       3,000 cycles later. Then pulses of 0.3 ns to 333 ns with ``tck`` stopped low or high, and one in the
       middle of a data register shift, during random traffic.
     - ``IDCODE`` selected after each reset, ``BIST_STATUS`` still done with no fail bit (no BIST started),
       every line read back, traffic checks as in the random run.
   * - ``+test=workload``
     - The peak workload: unique lines, owner i mod ``NUM_SLICES``, the eight classes in equal parts (30.25
       stored bytes a line), fresh ascending addresses behind 128 dirty mapping slots, one line offered every
       cycle. The file's lines come first, then lines that the bench makes in the same way, for 6,000 cycles
       of warm-up and a 40,000-cycle window.
     - ``FIGURE write_lines_per_kcycle`` at least 990; sampled lines read back; the bench's CRC agrees with
       the file's on every workload line, and every line that the bench makes compresses to its class.
   * - ``+test=incompressible``
     - Unique random lines, first over 64 mapping blocks that stay cached, then at fresh addresses. After the
       measurement every ``FP_MAP`` entry is set to slice 0, which takes fresh lines until its ``ALLOC_NEXT``
       reaches 272, past the records of 256 and 384.
     - ``FIGURE incompressible_lines_per_kcycle`` at least 680. ``FIGURE
       incompressible_fresh_lines_per_kcycle`` is reported (bound 633). Slice 0 ends above block 256 with a
       record of 512.
   * - ``+test=dedup_visible``
     - A fresh line and its duplicate accepted 1 to 12 cycles apart on an idle block.
     - Every gap from 4 cycles merges. ``FIGURE dedup_visible_cycles`` at most 10.
   * - ``+test=write_order``
     - Ordered eviction: a raw line of every owner in one mapping block, then four more raw lines of each
       owner under another home, which close the blocks of the first lines. After 400 cycles, zero lines in
       32 other mapping blocks of the first home evict it. Then two lines of every owner in one mapping
       block and in a second one under another home, made durable by a flush. The first block is
       overwritten and evicted while the new values are in open blocks. The second is overwritten and
       flushed with media port 1 taking 2% of the beats offered, and a core reset follows within two cycles
       of its mapping write being accepted (or after 4,000 cycles). The same mapping table and regions are
       programmed again and every non-zero line of the run is read. ``+ordered`` stops the run after the
       ordered eviction.
     - No mapping entry ahead of its data block. The flush before the overwrites leaves no block open, so
       no data block may be written within 1,024 cycles of the first overwrite, and the blocks that hold
       them must be written out before the eviction. After the core reset every line reads its last write
       before the last completed flush or a later write, never the zeros of a lost block (``FIGURE
       write_order_lost_lines``).
   * - ``+test=bist``
     - ``IDCODE`` after reset, ``BYPASS``. Instruction and data shifts that stop in Pause-IR or Pause-DR and
       go on through Exit2, to Shift or to Update. Data register scans that go from Capture-DR to Exit1-DR
       without a shift. 300 requests, two thirds writes, over line addresses 0 to 2,999, a write of line 0x10
       (whose low bits match ``META_BASE``'s address) and 50 idle cycles,
       then BIST start through ``BIST_CTRL``, polling of the done and fail bits of ``BIST_STATUS`` and one
       read of the whole register, and every written line read. Then 100 writes, a FLUSH, 100 idle cycles, a
       second BIST and the read-back again, and 150 more requests.
     - ``IDCODE`` 0x1CDF0001 and the bypass bit after every pause, BIST done with no fail bit. Every line
       reads its last write after each BIST, the counters match, and after a final FLUSH the media image
       holds every stored line at its mapping.
   * - ``fill_merge`` (after ``+test=contention``)
     - Sign-off takes at most twelve runs, so this part follows the contention run in the same run, from a
       power-on of its own (``+test=fill_merge`` runs it alone). Three mapping blocks at every home hold stored lines in entries 0, 4, ... 28 and are flushed. A
       ``HOME_MAP`` write drops every slot, and a read of thirteen blocks never written at each home takes
       slots 0 to 12, so that the three blocks come back in slots 13 to 15. With the media latency fixed at 4
       cycles and one home at a time, a zero line at entry 31 starts a block's fill, and after a lead of 47,
       39 or 55 cycles zero lines overwrite the eight stored entries one every four cycles.
     - Every stored line counted in ``LINES_STORED``, ``RELEASES`` and ``RELEASES_TO_ZERO`` of its owner, no
       hit, mismatch or stale release on any slice, media image exact after a final flush.

Core resets in random-address traffic
-------------------------------------

The ``reset_traffic`` run puts core resets into random-address traffic that keeps one mapping table and one set
of regions through every reset. After each reset the homes therefore fill mapping blocks that media holds, and
the owners receive releases of lines that they lost with their tables. ``reset_core`` programs a fresh table
after each of its resets and writes fresh lines, so its fills return zeros. Sign-off takes at most twelve
runs, so ``reset_traffic`` is not among them. ``make bench-reset`` builds the bench and runs it on eight seeds
with 30 reset rounds each (``RESET_SEEDS`` and ``RESET_COUNT`` change both), and CI does not run it.

* The traffic is 60% writes and 35% reads over 160 mapping blocks spread over every home (13 to 39 blocks a
  home with six slices in the seeds run, against 16 slots), 30% of them in four hot blocks, with flushes and
  status reads. The writes carry pool lines, zero lines and random incompressible lines. The media ports take
  50% to 100% of the beats offered, a new rate for each round, and answer after 4 to 60 media cycles.
* Each round runs traffic, stops the host and requires every request to complete within the bound below. It
  then runs traffic again and asserts ``rst_n`` for at least its minimum (4 ``clk`` and 4 ``media_clk``
  periods, plus up to 20 ns in two rounds of three) at one of four points in turn: a random cycle, a cycle
  with writes outstanding at three or more homes, the media cycle after a write beat, and a cycle in which a
  read response beat is taken. In every fifth round a second reset follows 12 to 25 cycles after the first
  release, while the regions are being programmed again. A configuration write waits at the host port
  through every reset.
* A line written since the last reset must read its last write. A line not written since then may read its
  last write before the last completed flush, any later write, or a value that the reset before left
  possible. Its first read fixes the value.
* The run ends with traffic, a drain, a read of every line, a flush, the media image of the lines written
  since the last reset and the allocation limit records.

The drain bound follows from the write-back order. An update that needs a slot waits at most two epochs, and so
does a FLUSH after the requests ahead of it. The requests behind a FLUSH find the slots that it wrote back. An
epoch lasts at most 1,024 cycles, the 16 cycles before the next one starts and the write-out of its marked
blocks. A slice has at most ten such blocks (eight open and two in the write-out buffer) of eight beats, and
two ports that take half the beats offered move a beat in 1.375 cycles, so the write-out takes 110 cycles a
slice. Four epochs and 1,024 cycles for the last write-backs and fills give 4 x (1,040 + 110 x
``NUM_SLICES``) + 1,024 cycles, which is 7,824 with six slices. The bench sees the homes only at the host
port, so a write outstanding there stands for its update at the home.

``make bench-reset-fails`` runs the bench on a home whose fill merge writes over an even entry that an update
wrote before the fill arrived, which must end on a read. ``reset_core`` passes on that home, and the first
``random`` run finds it only in a release count. The results are in the run record *Core resets in
random-address traffic*.

Mapping write-back order
------------------------

The bench judges the order at the media ports in every run, and the slice unit bench checks the epoch ports
(``epoch_started``, ``epoch_completed``, ``epoch_late``, ``epoch_cleared`` and ``epoch_want``) with
``cdf_epoch_check`` from ``tests/units``. The unit bench models the top's counters for its one slice, with
the 16-cycle wait after a completion and the two broadcast stages each way, and ``make units`` builds it
with ``CDF_EPOCHS`` defined (``EPOCHS=`` leaves the checks out). The checks are:

* at the slice pins, ``epoch_started`` steps by one and only while no epoch is open, ``epoch_completed``
  takes only the started value and only after the slice has shown it on ``epoch_cleared``, and
  ``epoch_late`` is high from 1,024 open cycles until the epoch completes;
* the owner moves ``epoch_cleared`` only to the started value, and only once media has acknowledged every
  data block that its updates named before the epoch started, and it clears every epoch within 4,096
  cycles;
* the home offers the first beat of a mapping block's write-back only after the first epoch that started
  after each update in it arrived has completed, and an update never waits 1,024 cycles with no epoch open
  and ``epoch_want`` low, which allows for an update that waits behind a fill.

The home holds an update of a slot while the slot is read out, so the update goes into the next write-back
and not the one whose beats are still in the sequencer. The check therefore finds which updates a
write-back holds from its entries. It keeps each mapping block's updates in the order of arrival, and takes
the shortest prefix of them that turns the block's last write-back into the new one. A write-back that no
prefix gives is an error. An epoch that starts within two cycles of an update's arrival is taken as the one
its slot waits for, because a slice may see a change of the epoch two cycles later.

On the RTL the unit bench sees 263 epochs, and 1,738 write-backs hold 2,705 of its 2,706 updates. Every
run of the bench passes with no mapping entry ahead of its data. The bad cases:

* ``make units-fails`` builds the metadata cache without its epoch gate, and both its unit bench and the
  slice unit bench must fail on their order checks;
* ``make bench-fails`` runs ``write_order`` on the design as it is, where it must pass, then with a wrapper
  that makes the bench forget every data block that media takes, where the order check must fail whatever
  order the design keeps, and on a slice whose marked blocks are written out at every epoch start, where
  the write-out check must fail.

Protocol model scenarios
------------------------

Each counterexample of the protocol models (see the protocol models note) has a directed case in the
``+test=directed`` run. The bench cannot place an event in a given cycle inside a slice, so a case sets up the
conditions of the counterexample from the ports and, where the race depends on latency, sweeps the spacing.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Model scenario
     - Step
     - Directed case
   * - ``read_then_write_home_queue_busy``
     - 21
     - Six duplicates owned by the target's home wait for confirmations from 300-cycle media, then READ,
       WRITE (another owner) and READ of the target. The first READ must return the old line.
   * - ``flush_write_during_writeback``
     - 22
     - FLUSH with media taking 8% of the beats offered, two writes to the flushed mapping block behind it, a
       ``HOME_MAP`` write of its index, then reads before and after media speed up again.
   * - ``remap_after_write_to_cold_block``
     - 23
     - A stored line is flushed and its block dropped by a ``HOME_MAP`` write. With 300-cycle media it is
       overwritten by a zero line and ``HOME_MAP`` changes at once. ``RELEASES_TO_ZERO`` of the old owner must
       count it.
   * - ``media_reset_after_writeback``
     - 24
     - Writes and a FLUSH, then a media reset 0 to 5 media cycles after the last beat of a write, then read
       back. The final media image check covers every write that completed.
   * - ``media_reset_with_fill_outstanding``
     - 25
     - READ of a cold mapping block with 300-cycle media and a media reset 60 cycles later. The READ must
       complete with the stored line.
   * - ``duplicate_back_to_back``
     - 6
     - A line and its duplicate accepted in consecutive cycles, every class.
   * - ``flush_at_block_overflow``
     - 20
     - Classes 7, 6, 3 and 0: a block is filled to its last line, the next line closes it and a FLUSH follows
       in the next cycle, then a duplicate of the block's last line.
   * - ``two_misses_one_set``
     - 18
     - Two new lines of one set, different fingerprints, back to back on an empty set and on a set with two
       ways in use, then their duplicates.
   * - ``release_during_hit`` and ``release_then_duplicate``
     - 26
     - The only mapping of a line is overwritten by a zero line and the line's duplicate follows 0 to 24
       cycles later, so the release reaches the owner before, during and after the duplicate's lookup. Either
       order is legal, so the case checks ``RELEASES``, ``STALE_RELEASES``, ``LINES_STORED + DEDUP_HITS`` and
       ``LINES_STORED - RELEASES_TO_ZERO`` of the owner, which both orders keep, after every copy is
       overwritten.
   * - ``duplicate_of_line_in_tail``
     - 19
     - For classes 0 to 6, a line that ends in a partly filled entry and its duplicate in the next cycle.
   * - ``duplicate_while_entry_completes``
     - 19
     - For classes 0 to 6, a line that ends in the tail, then its duplicate and the next line of the class
       in both orders, back to back.
   * - ``duplicate_behind_block_close``
     - 20
     - Classes 7, 6, 3 and 0: a line that closes its block and its duplicate in the next cycle.
   * - ``stored_bytes_at_boundaries``
     - 27
     - In every slice and size class, a line that crosses an entry boundary is read from its open block while
       a read from media keeps the other read place busy, with a different line duplicated alongside. Every
       open block is then filled to its last line and flushed, and those last lines are read from media and
       duplicated, one slice at a time and then in pairs.
   * - ``fill_races``
     - 28
     - At every home, 16 mapping blocks are written and then dropped by a ``HOME_MAP`` write of the same
       value, one block is read back entry by entry against its fill, and six rounds overwrite entries in
       cache slots 1 to 3 and 13 to 15 with media latency fixed at 4 or 26 cycles. Counters and reads are
       checked exactly.
   * - ``dedup_visible`` (pipeline model)
     - 
     - The ``+test=dedup_visible`` run.

Measurements
------------

Throughput is the number of lines accepted at the host port per 1,000 cycles between two lines of the stream.
The incompressible run counts from its 400th line. The workload run counts the lines accepted in a window of
40,000 cycles that starts 6,000 cycles into the stream, because the rate is about 10% higher before that and
then swings over some 5,000 cycles. ``+workload_warmup`` and ``+workload_window`` set other lengths, and
100,000 cycles give the sustained figure. The measured window of the workload run is printed as
``FIGURE workload_window_start_ns`` and ``FIGURE workload_window_end_ns`` for the power analysis.

``make bench-probe`` builds the bench with a probe bound into it, outside sign-off, and runs the workload over
that window and the incompressible run over its cached-address stream. It prints the T2 stalls, the credit
waits at each home and owner, and the mean cycles of each step of a write, found by its rid.

The hit visibility cannot be seen at the ports directly. The bench finds the smallest gap g between a line and
its duplicate at which ``DEDUP_HITS`` counts the duplicate. The duplicate decides in S1, six cycles after it was
accepted, and never earlier than two cycles after the first line's S1 because a slice takes one write every two
cycles. The figure is therefore max(g + 6, 8).

Coverage and mutants
--------------------

``make bench`` runs the coverage and mutant checks of the sign-off command on both levels with the bench, and
CI runs it on every landing. The slice level is judged through this bench, on the six ``cdf_slice`` instances
inside the top. The bars are 90% of lines and of branches, and 26 of 30 mutants over all modules plus 14 of 20
in control logic. The figures of each measurement are in the run record *Bench, coverage and mutants on the
RTL*.

Mutants are drawn from instances, so a survivor names one slice. A survivor gets a test from this plan where
the feature it changes can be seen at the ports. One that cannot stays open in ``signoff/pending`` with its
reason.

The directed lines whose one differing element differs from element 0 only above its low 16-bit piece, or by
a borrow across pieces, were added to the vector generator together with the compressor change that takes its
differences in pieces. They follow the encodings of the specification, but they were chosen with the RTL's
structure in view, unlike the rest of the bench.

The two contention steps that aim at one slice (forwards held at slice 0, and reads owned by slice 3 among
writes homed there) were written together with the gate-enable change of the slice and the return select of
the top, to reach two mutants that no run reached. They check only outcomes that the specification states,
but the author of those steps had read the RTL.

The ``fill_merge`` run was written for a top mutant that no run reached, in which a home misses an entry that the
fill merge writes in the cycle of its lookup (slot 13 of slice 4). An update in that cycle then overwrites the
fill value without releasing it. The run checks only outcomes that the specification states, above all that every
overwrite releases the line that it replaces, but its shape comes from the RTL: the home merges a fill beat about
every three cycles, so overwrites four cycles apart meet each beat one cycle later than the one before, and a new
block takes the lowest free slot. Each trial covers a range of eight leads. A change in the timing of the fill
path can move the leads at which an overwrite meets the merge of its own entry, and the run then passes without
reaching the case, so its leads must be checked again after such a change. When the run was written, leads of 43
to 50 cycles reached it.

Run time
--------

The twelve runs simulate about 315,000 ``clk`` cycles in all (commit 6150a4d), and Verilator runs the whole
design at about 3,000 to 5,500 cycles a second, depending on the load of the machine. Sign-off notes a total over
40 s as slowing its gate-level and mutant runs, and does not fail on it. In
``signoff run signoff/cdf_top.toml --only lock,design,bench -j 4``, beside a slice detailed route, the runs took
97 s in all: ``workload`` 21.6 s, ``directed`` 16.4 s (55,913 cycles), ``contention`` 11.9 s, ``reset_core``
11.4 s, ``bist`` 6.8 s and the other seven 29.5 s together.

The write-back order costs cycles where a home must reuse a slot. A dirty slot is written back only after its
epoch completes, and under traffic an epoch lasts until ``epoch_late`` writes out the open blocks of the slow
classes, since those do not fill within 1,024 cycles (260 of the 263 epochs of the slice unit bench ended
so). A FLUSH waits less, because marked blocks are written out at once while it waits. The directed run holds
a quarter of the cycles, and most of them wait on scenarios that need 300-cycle media. The final read back of
the traffic runs is limited by the design's read rate (about one line in 15 cycles with the host port full),
not by the media model.

Not covered
-----------

* Counters that depend on timing (merges of duplicates in flight, stale releases) are checked only where the
  order of events is fixed, or as sums.
* The core resets land after a write beat of whatever burst is on the port, so a reset between the
  acceptance of a record write and its acknowledgement is reached only by chance. The owner unit bench and
  the pipeline model cover that case.
* The epoch port checks see one slice with a model of the top. The rule that ``epoch_completed`` follows
  only once every slice has cleared, and that every slice sees each change in the same cycle, needs the
  slices' pins inside the top, which this bench does not reach. It is seen only through its outcome at the
  media ports.
* The core reset of ``write_order`` is meant to follow the acceptance of the flush's mapping block. With the
  epoch order that write waits for the data blocks on the slow port 1, and it was not accepted within the
  4,000 cycles, so the reset comes before it and only the earlier flush is tested for durability. The run
  does not aim a reset between the beats of one block either.
* The bench's macro models hold no faults, and the bench may not reach inside the design to plant one, so the
  mutant runs see the BIST fail bits only at zero. Sign-off's faults check patches a stuck bit into the bench's
  register-file model, which the ``bist`` run must report, and the BIST and TAP check sets the fail bits with
  faulty models of its own (``make check-bist-tap-fails`` and ``check-bist-tap-regfile-fails``).
* The runs simulate the design's default ``NUM_SLICES`` only. Other counts need a build of the design with
  another default. The scan chains are covered by the scan shift simulation, not by this bench.
* The chains are stitched in the layout, so the random scan inputs reach scan flops only in the gate-level
  runs on the final netlist. On the RTL and the synthesized netlist they show only that no functional logic
  reads them.
* The protocol model cases set up each counterexample's conditions from the ports, but they cannot prove that
  the exact cycle of the counterexample was reached inside the slice.
