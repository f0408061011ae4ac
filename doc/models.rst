Protocol models
===============

We model-check three parts of the design in Murphi with Rumur: the message protocol between the top and the
slices, the owner write pipeline of one slice, cycle by cycle, and the order in which mapping blocks and data
blocks reach media. The models are in ``model/`` and run at the smallest size at which requests collide.
``make model`` generates each verifier, compiles it with ``cc -O2 -mcx16`` and runs it on four threads under a five-minute limit. It fails on an assertion, an invariant, a
deadlock, a liveness property, a cover point that is never reached, or the time-out. It runs outside CI.

Message model
-------------

``cdf_messages.m`` holds the top's intake and in-flight table, two slices with their input queues, owner
fingerprint entry, home metadata slot and sequencer, the UPD, REL and FWD queues, and one media port with a
request and a response FIFO in front of a media controller. The host issues WRITE, READ, FLUSH and
``HOME_MAP`` writes in any order that T2 would let through. A message, fill or acknowledge that reaches a
state that does not expect it fails an assertion.

Each slice owns exactly one data value, so a stored line is named by the slice that owns it. Block locations
are never reused in the design, so the model only keeps, for every mapping, whether it names the location
held by its owner's fingerprint entry. A confirmation may fail once per run (a byte mismatch or a saturated
count), which leaves a second copy whose release must be counted as stale. A media reset empties both FIFOs
at once, keeps every write the controller has taken, and makes each slice send its outstanding request again.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Slices
     - 6 to 8
     - 2 (scalarset)
   * - Line addresses
     - 2^40
     - 2, in one mapping block
   * - In-flight table entries
     - 32
     - 2
   * - Slice input queue
     - 4
     - 2
   * - Message queue per class and destination
     - 2 at the crossbar, 2 at ``msg_in``
     - 1
   * - READs waiting for a fill
     - 4
     - 1
   * - Outstanding media requests per slice
     - 30 reads, 2 writes
     - 1
   * - Media FIFOs
     - 64 beats each way, two ports
     - 1 request each way, one port

The properties are:

* Data. A READ returns the value of the last write to its line that completed before the READ was issued.
* Order. Operations on one mapping entry take effect at the home in host order.
* Ownership. Only the slice that ``HOME_MAP`` names holds a slot or a media request for the block. When a
  new home applies, media holds every completed write.
* Counts. A valid fingerprint entry's count equals the mappings that hold its location (an applied entry,
  an UPD in flight, the media copy while no home has filled over it, a fill value owed a REL, a REL in
  flight). An invalid entry has none.
* Flush. A FLUSH during which no write completed leaves media holding every completed write.
* Deadlock. The host may stop at any point, and media resets stop with it. From then on every request must
  complete, and a state where none can proceed is a deadlock.

The model leaves out zero lines, ``NOSPACE``, configuration traffic, ``FP_MAP`` changes, core resets, slot
eviction for another mapping block and data block traffic (a stored location never changes, and its
write-out is in the pipeline model). With one outstanding media request per slice it cannot show the replay
order of several requests, or a write-back that overtakes its own fill. Messages from two sources to one
destination arrive in the order they were sent.

Pipeline model
--------------

``cdf_pipeline.m`` is one owner with a single clock rule. Each cycle it computes the next state of the input
queue, the S1 lookup (ways and in-flight table, one lookup in the first slot of every two-cycle window), the
in-flight table write in the cycle after S1, S3 (packing or entry to the confirmation buffer), the way
port's write slot (insert, count write, or one half of a release read-modify-write), the confirmation buffer
(fetch from the open block, the write-out buffer or media, then compare), the packer's tails and its queue
of completed entries, the open-block buffer port, block close and write-out, and the allocation limit. The
environment offers a line, a REL of a live mapping, a media answer to a confirmation read, a write-out
acknowledge, the acknowledge of a limit record write and one FLUSH in any cycle. A checker copy of every
placed block tells whether a confirmation compared the right bytes.

A run starts as after a core reset, with a limit of zero read from media. The record write that moves the
limit past every block of the run is sent in the first cycle, and the packer may take a new block only below
a limit whose write was acknowledged. The design moves its limit again every 128 blocks under the same rule,
which the model does not repeat.

Three lines are used: A and B share a partial fingerprint and the small class, C has the other fingerprint
and the large class.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Sets, ways
     - 256, 4
     - 1, 2
   * - Partial fingerprints
     - 2^19
     - 2
   * - Size classes
     - 8
     - 2 (one and three 16-byte units)
   * - Block, entry
     - 256 bytes, 32 bytes
     - 4 units, 2 units
   * - Input queue, in-flight table, confirmation buffer, write-out buffer
     - 4, 4, 2, 2
     - 2, 4, 2, 2
   * - Saturated count
     - 255
     - 2
   * - Lines per run
     - unbounded
     - 4

The properties are: no set holds two entries for one content while one of them is valid and unsaturated,
including pending inserts; every valid way's count equals the live mappings that name it; a lookup never
happens before the previous line of its set is in the in-flight table, which is what bounds hit visibility
at two cycles after S1; a confirmation never compares bytes other than those placed at its location; every
block handed out is below the limit in media, so a core reset at any point resumes above it; every line is
eventually written (a liveness property, since the clock rule is always enabled).

The model leaves out the compressor (the class comes with the line), the read service (which shares the
fetch path), other sets, ``NOSPACE``, the sequencer's media order, the record read after a reset and the
core reset itself. A buffer access reads a whole tiny
block in one cycle. With two partial fingerprints, round-robin eviction of a referenced entry, a miss with
every way in flight, and more than two confirmations at once cannot happen.

Write-back order model
----------------------

``cdf_epochs.m`` holds the top's epoch counters E and C with ``epoch_late``, two slices with their data
blocks and old flags, the home's slot of one mapping block with its R and cleared bit, the UPD in flight and
the mapping block in media. The broadcast reaches both slices in one step, and the owners mark their blocks
in that step. The top changes E, C or ``epoch_late`` only after its last change has reached the slices. In
the design two changes can be on their way a cycle apart, in order, and here the slices may act in any order
between them, which covers the same interleavings. Each slice's cleared report reaches the top through a
register that may lag by any number of steps. An owner opens a block, places a line in it or deduplicates a
line onto any block it still has, and closes a block at any time until the host stops, and after that only
under ``epoch_late``. A late write-out leaves the design's block open. The model closes it and puts the
later lines under another name, which is the same to every mapping, because written bytes never change. The
home applies updates, chooses the slot for a write-back when its bit is set, reads its entry out in a step
of its own, and media then takes the mapping block.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Slices
     - 6 to 8
     - 2 (scalarset)
   * - Lines of the mapping block
     - 32
     - 1
   * - Open blocks per owner
     - 8, one per size class
     - 1
   * - Data block names per owner
     - never reused
     - 2, reused once nothing names them
   * - UPDs in flight
     - 2 per class and destination at each end
     - 1
   * - Epoch numbers
     - 2 bits
     - 2 bits

The properties are: media never names a data block that media has not taken, which is what a core reset at
any point relies on; C trails E by at most one; every update reaches media once the host stops (a liveness
property); no state without a rule left to fire is reached. The model also asserts that R never equals C when
an update is applied, and that the cleared bit is never left clear in an epoch equal to R.

The model leaves out the write-out buffer's two places, the sequencer's order, media resets, the acknowledge
delay after media takes a block (a block counts as held only from its acknowledge, which is stricter), the
16-cycle wait of the top after a completion, and the 1,024-cycle timer, which may run out at any point once
the host has stopped. Before that the owners may close any block anyway.

An extension of the pipeline model with these epochs (an old flag on each open block and write-out entry,
the home's slot state relative to the epochs, and a write-back that asserts that media holds every byte its
mappings name) had explored 2.47 million states when the five-minute limit stopped it on two threads, so the
order has a model of its own at a smaller size.

Rules the models fixed
----------------------

The following are rules of the specification. Rules marked as not shown hold in the models but are not
exercised at these sizes.

* T2 holds a WRITE while a READ of the same line is outstanding, as it does behind a WRITE. Because of this,
  an UPD never finds a READ of its own entry waiting for a fill, and the home needs no ordering between the
  two (the message model asserts it).
* A FLUSH leaves T2 once the table is empty, and later requests may follow it. A slice writes back the slots
  that are dirty when it takes the FLUSH and returns once those writes are acknowledged.
* A slot's dirty bit is cleared when its write-back is read out, not at the acknowledge, so an UPD that lands
  in between leaves the slot dirty.
* A write-back waits for the slot's fill (not shown).
* A DROP completes only after the slot's fill has arrived, its write-back is acknowledged and every REL owed
  for a fill value has been sent.
* ``mack`` is raised only after the media port has taken the last beat of the write. Until then the write
  stays in the sequencer.
* The in-flight entry of a line is written in the cycle after its S1 even when the line waits in S2.
* A hit on a ``PENDING_INSERT`` entry copies the entry's location in its S2 cycle, or in S3 if the inserting
  line was still waiting to be placed. The insert can reach the way and free its entry before the hit gets to
  S3.
* The victim way of an insert is never a way with an in-flight entry. A miss that finds no such way stalls
  in S1 (not shown).
* A way that a pending insert is replacing does not hit on its old fingerprint (not shown).
* A count write writes the count carried in the in-flight entry: the way's count read in S1 plus one, or
  the pending insert's count plus one.
* A release reads the way only when the in-flight table holds no entry of its set and S2 holds no line of
  its set, and the lookup slot between its read and its write stays empty.
* A confirmation merges the tail flops sampled in the same cycle as its open-block buffer read. Completed
  entries waiting for the buffer take the port before any confirmation read.
* A close request for a block that is already closing is ignored, so a FLUSH in the cycle of an overflow
  close writes the tail once.
* The slice stops dequeuing when the confirmation buffer entries in use plus the hits in S2 and S3 reach two
  (not shown).
* A block is allocated only below a limit whose record write has been acknowledged. A line that needs a
  block waits in S3 until then.
* A slot is chosen for a write-back only while its cleared bit is set, by eviction, FLUSH and DROP alike.
* An update of a slot waits while that slot is read out for a write-back.
* While ``epoch_late`` is high, every marked open block is written out. Without it a host that stops leaves
  a marked block open and the dirty slot waiting for ever.

Counterexamples
---------------

Each row is a run with one rule removed, or a fault of the first draft of the model. The number of states
explored before the failure varies from run to run on four threads. The bench scenario is a directed case
that the testbench should contain.

.. list-table::
   :header-rows: 1
   :widths: 6 40 24 30

   * - Model
     - Failing case (states explored)
     - Rule
     - Bench scenario
   * - messages
     - A READ waits in the home's input queue. A later WRITE of its line goes to another owner, whose UPD
       reaches the home first, and the READ returns the new value. The home's arrival-order rule is in
       place (303).
     - WRITE held behind an outstanding READ
     - ``read_then_write_home_queue_busy``: READ of a line at a home whose input queue is held by writes
       waiting for a confirmation from media, then a WRITE of that line to another owner
   * - messages
     - An UPD lands during a FLUSH write-back. The acknowledge marks the slot clean, a ``HOME_MAP`` write
       drops it and the update is lost (165,710).
     - dirty cleared at read-out
     - ``flush_write_during_writeback``: FLUSH with slow media, a write to the same mapping block during
       the write-back, then ``HOME_MAP`` write and read back
   * - messages
     - An UPD is applied before the fill of a cold block whose media entry is stored. A DROP completes
       before the fill value's REL is sent, and the owner's count stays one too high (1,203,529).
     - DROP waits for the fill and owed RELs
     - ``remap_after_write_to_cold_block``: overwrite a stored line on a cold mapping block with slow
       media, ``HOME_MAP`` write at once, then ``RELEASES_TO_ZERO`` of the old owner
   * - messages
     - The write-back is acknowledged when it enters the media FIFO. The slot is dropped while the write is
       still in the FIFO, where a media reset would lose it (3,830).
     - ``mack`` after the port took the last beat
     - ``media_reset_after_writeback``: media reset in each cycle between a write-back's last beat and its
       acknowledge, then read back
   * - messages
     - A media reset drops a fill that is not sent again, and the READ waiting for it never completes
       (1,795, deadlock).
     - replay of every outstanding request
     - ``media_reset_with_fill_outstanding``: READ of a cold mapping block, media reset before the fill
       answer
   * - pipeline
     - A hit on a pending insert reaches S3 after the insert was written, and the location is gone from
       the in-flight table (170).
     - location copied in S2
     - ``duplicate_back_to_back``: a line and its duplicate in consecutive lookup slots, every class
   * - pipeline
     - A FLUSH and an overflow close the same block in one cycle. The second close queues an empty tail over
       the first and the block is written out without its last line (505,867).
     - repeated close ignored
     - ``flush_at_block_overflow``: FLUSH in the cycle a line closes its full block, then a duplicate of the
       block's last line
   * - pipeline
     - Two misses of different fingerprints in a row pick the same free way, and the first insert is
       overwritten (195,670).
     - victim skips in-flight ways
     - ``two_misses_one_set``: two new lines of one set with different fingerprints, back to back, then
       their duplicates
   * - pipeline
     - A release reads the way while a hit on it is in S2. The hit's count write then lands on an entry
       that the release had invalidated (3,103).
     - release waits for S2
     - ``release_during_hit``: REL of an entry with count one in the cycle after a duplicate's lookup
   * - pipeline
     - A lookup in the slot between a release read and its write reads the old count (9,123).
     - lookup slot left empty
     - ``release_then_duplicate``: REL of an entry, duplicate of its line one cycle later
   * - pipeline
     - Without the tail merge a duplicate of a line in the tail compares zeros and is stored twice (1,667).
     - tail merge
     - ``duplicate_of_line_in_tail``: duplicate of a line that ends in a partly filled entry, every class
   * - pipeline
     - The tail is sampled a cycle after the buffer read, after it moved into an entry write (1,965).
     - tail sampled with the read
     - ``duplicate_while_entry_completes``: duplicate confirmed while the next line of its class fills the
       tail entry
   * - pipeline
     - The in-flight entry is written only when the line leaves S2, so a duplicate looking up while S3 is
       busy misses (74,768).
     - in-flight write in the cycle after S1
     - ``duplicate_behind_block_close``: a line that closes a block, its duplicate right behind it
   * - pipeline
     - With a lookup in every cycle the next line looks up before the previous one is in the in-flight
       table (32).
     - one lookup per two cycles
     - covered by the ``dedup_visible`` run
   * - pipeline
     - Without the limit the first line takes block 0 before the record write is acknowledged, so a core
       reset at that point would hand the block out again (169, ``make model-fails``).
     - allocation below an acknowledged limit
     - ``allocation_after_reset``: on a fresh region, a core reset after the first record write of each
       slice and again after 130 blocks, the same regions programmed, new writes and a read back of the
       flushed lines
   * - epochs
     - An UPD names a line in an open block. The slot is written back at once, and media names a block that
       it does not hold (294, ``make model-fails``).
     - write-back only with the cleared bit set
     - ``writeback_before_block_close``: a line in a block that stays open, then enough fresh mapping blocks
       at its home to evict its slot, a core reset, and a read of the line, which must return its earlier
       value
   * - epochs
     - A slot is chosen with its bit set. An UPD of an open block lands before its entry is read out, and the
       write-back carries it (113,119, ``make model-fails``).
     - update held during the read-out
     - ``write_during_writeback``: writes to a mapping block whose write-back is being read out, with the
       new lines in open blocks, then a core reset and reads of those lines
   * - epochs
     - The host stops while an owner's marked block is open. No line will close it, the epoch never
       completes and the dirty slot waits for ever (669, deadlock, ``make model-fails``).
     - ``epoch_late`` writes out marked blocks
     - ``eviction_with_quiet_owner``: one write into a block that no later line fills, then writes at its
       home to more fresh mapping blocks than it has slots, with no FLUSH, which must keep completing, each
       within about 2,100 cycles

A FLUSH that returns before its write-back is acknowledged fails the flush property after 30,857 states, which
shows that the property is live. Every cover point of the three models is reached in the runs below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check
     - Compile
     - Memory
   * - ``cdf_messages``
     - 9,613,100
     - 46,672,317
     - 126 s
     - 52 s
     - 670 MB
   * - ``cdf_pipeline``
     - 1,161,557
     - 3,188,592
     - 141 s (two threads)
     - 20 s
     - 117 MB
   * - ``cdf_epochs``
     - 4,079,226
     - 19,926,718
     - 154 s (two threads)
     - 3 s
     - 200 MB

Check times varied between runs, from 126 s to 162 s for the message model and from 71 s to 98 s for the
pipeline model, whose liveness pass takes about half of its time. A full ``make model`` took 4 min 24 s. The
pipeline model with the allocation limit was run on two threads only. ``make model MODEL_THREADS=2`` took
7 min 4 s in all, with 225 s of checking for the message model and 141 s for the pipeline model, and a peak
of 665 MB. With the write-back order model it took 10 min 33 s, with 247 s, 154 s and 160 s of checking for
the three models. The write-back order model's check took 149 s to 160 s in three runs, of which the
exploration takes about 30 s and the liveness pass the rest.

``make model-fails`` runs each bad case under ``tests/cases/model_bad``. A case is a sed script that takes
one rule out of a model, and the run must end on the property that its first line names.

The first version of the message model, with named block locations and no symmetry reduction, passed 30
million states without finishing. Symmetry over slices, addresses and table entries, the current-location
flag and the single confirmation failure brought it under the limit.
