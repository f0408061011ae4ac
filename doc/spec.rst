Hazebrouck-CDF specification
============================

Hazebrouck-CDF is the write-reduction front end of a CXL-attached persistent-memory controller. It sits
between the host link layer and the media controller. Every 64-byte line that the host writes is
fingerprinted with CRC-32, deduplicated against the lines already stored, compressed with base-delta
encodings and packed at byte granularity into 256-byte media blocks. Reads find a line's block through the
mapping metadata and decompress it. The block runs at 1.1 GHz in ASAP7 and is built as eight hardened slices
(``cdf_slice``) around a shared top (``cdf_top``).

The ports and registers, and the outcome wherever requests meet on one address or resource, are given in
:doc:`interface`. Integration rules are in :doc:`integration`. The review findings and the tests that cover
them are in :doc:`design_review`, the protocol models in :doc:`models` and the bench runs in :doc:`testplan`.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - slice
     - ``cdf_slice``
     - ``g_slice[0].u_slice`` to ``g_slice[7].u_slice``
     - four ``fakeram_256x64`` fingerprint ways, two ``fakeram_256x64`` metadata macros, one
       ``fakeram7_64x256`` open-block buffer
   * - top
     - ``cdf_top``
     - one
     - sixteen ``fakeregfile_64x64`` in four two-clock FIFOs

``NUM_SLICES`` is a parameter of ``cdf_top`` (6 to 8, default 6). Both 32-entry maps and the floorplan rules
serve 6, 7 and 8 slices. The count was set to 6 after the first synthesis of each level, because the slice
came out near four times its estimate, and 6 slices then bring the placed instances of all levels nearest
225,000 (see the slice-count record in runs/).

Data flow
---------

Each line has an owner slice, chosen by its content, and a home slice, chosen by its address.

* The owner is ``FP_MAP[crc[4:0]]``. It holds the line's fingerprint entry, packs and stores its compressed
  bytes and serves reads of them. Equal lines have equal CRCs, so deduplication is local to the owner.
* The home is ``HOME_MAP[h]`` with ``h = MB[4:0] ^ MB[9:5] ^ MB[14:10] ^ MB[19:15]``, where ``MB`` is the
  line address shifted right by five (one mapping block of 32 lines). The home holds the line's mapping in
  its metadata cache. One home owns each mapping block, so two slices never write the same mapping block.

A write goes from the host through the top to its owner, from the owner to its home as an update, and from the
home back to the host as a completion. The home writes the new mapping and sends a release with the old
location, set and way to the owner of the old location. That owner decrements the entry's count only if the
entry still holds that location, and otherwise counts a stale release. A read goes from the top to the home
(mapping lookup), from the home to the owner as a read forward (data fetch), and from the owner back to the top.
A line that is all zero is kept in the mapping alone and stores no media bytes.

The slices exchange updates (``UPD``), releases (``REL``) and read forwards (``FWD``) through a message
crossbar in the top. Each class has its own queues and credits, so a full class never blocks another.

CRC bits are split so that no field overlaps another: ``crc[4:0]`` selects the owner, ``crc[12:5]`` the
fingerprint set and ``crc[31:13]`` is the 19-bit partial fingerprint.

Write pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - T0
     - top, west end
     - host port register (the cycle in which the line enters the top)
   * - T1
     - top
     - CRC-32 of four 128-bit quarters, registered
   * - T2
     - top
     - CRC combine, owner and home select, in-flight check, credit check
   * - T3, T4
     - spine
     - two broadcast register stages, equal for every slice
   * - S0
     - slice
     - input register and 4-entry input queue
   * - S1
     - slice
     - fingerprint read of four ways, 4-way compare and hit decision registered in this cycle; compressor
       differences
   * - S2
     - slice
     - compressor selects the smallest encoding (size known)
   * - S3
     - slice
     - encoded bytes assembled, packer allocates block and offset, or confirmation starts
   * - S4
     - slice
     - open-block buffer write of completed entries, fingerprint table write

A slice takes one write every two cycles. Each way is a single-port RAM that is read in one cycle of the
window and written in the other. The hit decision in S1 also covers a 4-entry in-flight table of decisions not
yet written to the ways (set, way, partial fingerprint, state), written in the cycle after S1. The next line of
the same set therefore sees the first line's decision at S1 + 2, which is T8, within the required 10 cycles. A
lookup that matches an in-flight entry still being confirmed waits for it. A lookup that matches an entry
waiting to be inserted is a hit on that entry.

A read leaves the input queue for a two-place read register in front of the home's metadata lookup, so that
the queue's pop and its credit depend only on registered state. Any other request waits at the head of the
queue while a read is held there, which keeps the stream order. A write leaves the queue in the cycle after
the owner takes it, which is always the table's write slot, so the head's clock gates are enabled from a flop
rather than from the fingerprint compare. Its credit is still returned in the cycle of the take, because the
top cannot send into the freed place before the cycle after the pulse. A read or configuration request right
behind a write therefore starts one cycle later than the queue alone would allow. Media responses for the
owner pass one more register after the sequencer, and the confirmation's class and byte compares are
registered, so a confirmation takes one cycle more than the fetch.

Deduplication
-------------

A hit on the partial fingerprint is confirmed before the count is bumped. The owner fetches the stored
compressed bytes and compares them with the new line's encoding. If the block is still open, the bytes come
from the open-block buffer, merged with the packer's tail flops where the line reaches the block's partly
filled last entry. Otherwise they come from media through the sequencer, which issues the read only after the
block's write-out has been accepted. Compression is deterministic, so equal encodings mean equal lines. A
mismatch, or a count that is already 255, is handled as a miss without a new fingerprint entry. The
confirmation buffer holds two lines, and the slice stops taking lines while it is full.

The owner takes a release without waiting for the in-flight entries of its set. If an in-flight count update
holds the released entry, the decrement is applied to the way and to that entry. The duplicate then holds a
reference of its own, so the release does not bring the count to zero and is not counted in
``RELEASES_TO_ZERO``, and the update writes the entry back as valid. If that duplicate's confirmation fails
and no other reference is left, the count reaches zero at that point and the release is counted then. Every accepted write reserves
a place in the owner's 4-entry outcome queue, so a decided line writes its way and leaves the in-flight table
without waiting for an update credit. Otherwise a full update queue at the home, waiting for release credits,
and an owner waiting on its own updates can deadlock.

On a miss the new entry goes to the first invalid way, else to a way whose count is zero, else to the way that
a per-slice round-robin counter gives. A release that brings a count to zero invalidates the entry, because the
media controller may reclaim that space.

Compression
-----------

The compressor tries every encoding in parallel. It keeps the smallest valid result, or the raw line when none
is valid. A line viewed as elements of ``w`` bytes has ``n = 64 / w`` elements. Base-delta encoding with
``d``-byte deltas stores element 0 as the base (``w`` bytes), then each element minus the base as its low
``d`` bytes. It is valid when every difference, read as a signed ``8w``-bit number, fits in ``d`` signed
bytes. All bytes are little endian.

.. list-table::
   :header-rows: 1

   * - Class
     - Size (bytes)
     - Encoding
     - Lines per block
   * - 0
     - 8
     - repeated 8-byte value
     - 32
   * - 1
     - 16
     - 8-byte base, 1-byte deltas
     - 16
   * - 2
     - 20
     - 4-byte base, 1-byte deltas
     - 12
   * - 3
     - 24
     - 8-byte base, 2-byte deltas
     - 10
   * - 4
     - 34
     - 2-byte base, 1-byte deltas
     - 7
   * - 5
     - 36
     - 4-byte base, 2-byte deltas
     - 7
   * - 6
     - 40
     - 8-byte base, 4-byte deltas
     - 6
   * - 7
     - 64
     - raw
     - 4

The eight sizes are distinct, so the size class also names the encoding. S1 takes every difference in 16-bit
pieces, each piece of an element less the same piece of element 0, and registers the pieces with the borrow
out of each. S2 applies the borrows in its range checks, so no subtractor is wider than 16 bits. The
decompressor inverts each encoding in two cycles. It adds base and deltas byte by byte in the first and
resolves the carries between bytes in the second, which ends in the slice's return register.

Slice units
-----------

* **Fingerprint table.** Four ``fakeram_256x64`` ways of 256 sets. An entry holds valid, the partial
  fingerprint, an 8-bit reference count and the media pointer (25-bit block index, byte offset and size
  class).
* **Packer.** One open block for each size class, eight in all, so the lines of a block share a size and their
  offsets are multiples of it. The partly filled 32-byte tail entry of each open block is kept in flops, so the
  open-block buffer sees whole-entry writes only, at most two per line. A line that does not fit closes the
  block. The tail is written, the eight entries are copied into a two-block write-out buffer in flops, and the
  slot is free again. The block is then written to media. Blocks are allocated as described under Block
  allocation below.
* **Open-block buffer.** One ``fakeram7_64x256``, eight blocks of eight 32-byte entries (row = class x 8 +
  entry). It is single-port, so a raw line costs two entry writes and two write-out reads, and the buffer
  takes at most one incompressible line every four cycles. The write-out places bring an owner's rate lower
  (Media budget).
* **Metadata cache.** Two ``fakeram_256x64`` hold 16 mapping-block slots of 32 entries, even entries in one
  macro and odd entries in the other. Slot tags, valid, dirty and per-entry written bits are flops. A slot is
  allocated on its first update without waiting for the fill from media. Entries written before the fill keep
  their new value, and the releases of their old mappings are sent when the fill arrives. Unwritten fill values
  are not stored in the macros: an entry of a filled slot that neither an update nor the fill wrote reads as
  unwritten. A dirty slot is written back whole, so mapping blocks need no read-modify-write. The write-back
  reads only the written entries, in cycles that updates leave free, and it starts whenever fewer than three
  slots are ready for reuse, so a run of updates to a fresh mapping block finds its slot at once. Operations
  on one mapping entry take effect in arrival order: an update waits behind an earlier read of that entry that
  waits for a fill. The home takes fill beats whatever its release output does. A beat that owes more
  releases than the release queue has room for is dropped after eight cycles, and the mapping block is read
  again once the dropped read has delivered its last beat. Beats already merged are skipped on the second
  read.

  Three steps take a cycle more than a single register stage would, to keep long compares and 40-bit sums
  off the clock-gate enables. A new slot's tag is written in the cycle after its allocation, so a lookup of
  that mapping block in that cycle waits one cycle. The media address of a mapping block (``META_BASE`` plus
  the block index) is summed in two 20-bit halves, which adds a cycle to each fill request. The next fill
  request is picked in the cycle after the sequencer takes the last one, which keeps the sequencer's ready
  off the pick and the fill address. A fill beat is taken in the cycle after the sequencer offers it, once
  its slot and beat number are registered.
* **Read service.** A read forward fetches the stored bytes like a confirmation and decompresses them. The
  owner keeps fetched bytes in two windows, so at most two confirmations or read forwards hold fetched bytes
  at a time. A further fetch waits for a window before it asks the packer.
* **Sequencer.** Issues block write-outs, metadata write-backs, fills, confirmation reads and line reads. No
  read of a block is issued before every earlier write of that block has been accepted. Every request stays
  outstanding, with its data, until the top reports it accepted by a media port (writes) or answered (reads).
  After a media reset every outstanding request is sent again in its original order.
* **Memory BIST.** Each SRAM wrapper holds a March C- engine on the macro's own clock. ``bist_start`` from the
  top starts all seven, and ``bist_done`` and ``bist_fail`` report back. March C- leaves every word zero, so
  the top first sends every slice a FLUSH and then a DROP, neither with a host response, and starts the
  engines and the register-file test when both have completed. No block is then open, no mapping slot is
  valid, and the zero words of the fingerprint ways are invalid entries. Lines stored before BIST are no
  longer found by later writes of the same data.

Block allocation
----------------

A slice hands out the data blocks of its region in ascending order with a 25-bit counter (``ALLOC_NEXT``).
Block 0 of the region, at media block ``REGION_BASE[s]``, holds the allocation limit record, so the data
blocks are 1 to ``REGION_SIZE[s] - 1``. The record holds the limit L in bits [24:0] of beat 0, and every other
bit of the block is zero. No block at or above the L stored in media has been handed out since the region was
first used, so a slice that has lost its counter can always resume at L. The counter never wraps. Once it
reaches ``REGION_SIZE[s]``, a write that needs a new block completes with ``NOSPACE`` and changes nothing.

The slice keeps a copy of L and follows these rules.

* A block is allocated only while ``ALLOC_NEXT`` is below the copy. The copy takes a new value only when the
  top reports the record write accepted by a media port, which is the point from which the media controller
  keeps it.
* While no record write is outstanding, the copy is below ``REGION_SIZE[s]`` and the copy is below
  (``ALLOC_NEXT`` / 128 + 2) x 128 (integer division, capped at 2^25 - 1), the slice writes a new record with
  that value. After the first record of a region, a record is therefore written each time ``ALLOC_NEXT``
  reaches a multiple of 128, with a limit 256 above it.
* The record write is an ordinary eight-beat write from the slice's sequencer. It is ordered with the
  slice's other media requests and is sent again after a media reset like any other write.
* The record is read when the first line after a core reset, or after a write of ``REGION_BASE[s]``, needs a
  new block. Allocation then resumes at L, or at 1 if L is zero, because a region that was never used reads
  as zeros. ``ALLOC_NEXT`` reads zero until the record has been read. A write that fits an open block, a
  duplicate and a zero line need no new block and do not wait for the record.

With ``REGION_SIZE[s]`` of zero every write that needs a block completes with ``NOSPACE`` and the record is
not read. With a size of one the record is read and the write completes with ``NOSPACE``.

For example, slice s on a fresh region of 4,096 blocks sends, for its first line that needs a block, a read
of media block ``REGION_BASE[s]`` and then a write of that block with L = 256. The line goes to data block
1 only after that write is accepted, and ``ALLOC_NEXT`` then reads 2. When ``ALLOC_NEXT`` reaches 128 the
slice writes L = 384 without stopping. After a core reset that follows the acceptance of that record, with
the same ``REGION_BASE[s]`` and ``REGION_SIZE[s]`` programmed again, its next line that needs a block goes
to block 384.

What each reset does to the allocation:

* Core reset. The counter, the copy and any record write not yet accepted are lost. The media side either
  finishes the record's burst or drops it whole, and in both cases no block at or above the L in media has
  been handed out. The blocks between the last allocated block and L stay unused, at most 256 for each reset.
* Media reset. An outstanding record write is sent again, and the copy keeps its value.
* Write of ``REGION_BASE[s]``. The counter and the copy are cleared and the record of the new region is read
  at the next allocation. A region must only be moved while the slice has no open block and no record write
  outstanding, which holds after a core reset, and after a FLUSH that completed with no write after it.

The cost is small.

* The first allocation after a core reset or a move of the region waits for two media round trips, the
  record read and the first record write. Later allocations do not wait while a record write is accepted
  within 128 allocations.
* One eight-beat write for every 128 data blocks adds 0.8% to the data-block traffic, about 0.25 bytes a line
  in the peak workload and 0.5 bytes a line for incompressible lines.
* Block 0 of every region, and at most 256 blocks for each core reset.

Mapping write-back order
------------------------

A mapping block in media must name only data that media holds, so that after a core reset every line reads
either its last written-back value or an earlier one, never bytes that were lost in an open block. A home
therefore writes a mapping block back only after every data block that its entries name has been accepted
by a media port. The rule below gives that order through numbered epochs.

The top numbers epochs with a 2-bit counter E (the last epoch started) and a 2-bit counter C (the last
epoch completed). Both are broadcast to every slice, together with ``epoch_late``, through the same two spine
register stages as the request broadcast, so every slice sees a change of E in the same cycle. Each slice
returns the 2-bit number of the last epoch that it has cleared (``epoch_cleared``), and raises
``epoch_want`` while its home holds a dirty slot whose epoch has not completed. These ports are separate
from the request broadcast because no existing link reaches every slice in the same cycle without passing a
queue.

* Top. While C equals E and some slice raises its want bit, E advances by one. While C differs from E and
  every slice reports E as cleared, C takes the value of E. ``epoch_late`` is raised when an epoch has been
  open for 1,024 cycles and stays high until it completes. The reports are registered in the middle of the
  spine before the counters use them. A want bit follows a change of C about eight cycles later, so after
  each completion the top waits 16 cycles before it starts another epoch, since a stale want would start an
  epoch that no slot needs.
* Slice edge. The three inputs are registered twice. A change of E is found between the two copies, so the
  owner marks its blocks in the cycle in which the home first sees the new E, and C and ``epoch_late`` keep
  the same alignment. The slice reports the E that it sees as cleared in every cycle with no mark set,
  except the cycle of a change, whose marks are set at its end.
* Owner. Each open block and each data block in the write-out buffer carries an old flag, its mark. When
  the slice sees E change, it marks every open block and every data block that is not yet acknowledged. A
  block that is allocated later starts unmarked. A block that enters the write-out buffer is marked if any
  open block of the owner is marked at that point. The buffer does not know which class is closing, and a
  mark too many only waits for an acknowledge that always comes. The mark of a block in the buffer is
  cleared with its acknowledge.
* Late write-out. While ``epoch_late`` is high, and while the slice waits for a FLUSH or DROP to finish,
  every marked open block is written out as a FLUSH would write it. The block stays open and loses its
  mark, so the lines after it still fill it. The bytes written out never change, and the block's last
  write-out carries them again with the rest. A FLUSH that meets such a write-out closes the block after it.
* Home. Each slot holds an epoch number R and a cleared bit. An update that reaches the macro port sets R
  to the E that the slice sees plus one and clears the bit. The bit is set in any cycle in which C equals R.
  Only a slot whose bit is set is chosen for a write-back, by eviction, FLUSH or DROP alike. The choice is
  checked again one cycle later, because an update may have landed in the slot in the cycle of the choice,
  and the slot then waits for its next epoch. From the check until the last row is read out, an update of
  that slot waits at the head of the home's queue, so every beat holds only entries that passed the rule.

Every update of a slot was made by its owner before it reached the home, and epoch R starts at every owner
after the update arrived. Epoch R completes only when every block that existed at its start, and so every
block that the slot names, has been acknowledged. When the update arrives, C is E or E - 1, so R is one or
two steps ahead of C. C moves one step at a time and each value lasts at least a cycle, so a 2-bit compare
is enough, and a report is always C or C + 1. A block is never reused (see Block allocation), so a block
once acknowledged keeps its bytes.

The write-back's last beat is not held in the sequencer instead. The sequencer issues its requests in
order, so a held write-back would stop every later request of the slice, including the write-out of a block
that the epoch waits for. Holding the update costs the home only the read-out time.

After each reset:

* Core reset. E, C, the old flags, R and the cleared bits restart at zero with the rest of the core. Media
  holds only mapping blocks that passed the rule, so every line reads its value at its last write-back or an
  earlier one. A FLUSH before the reset still makes every completed write durable.
* Media reset. The epochs go on. An old flag stays set until the block's write is sent again and
  acknowledged, and a write-back is sent again in its place in the order.
* TAP reset. No effect.

Cost:

* A dirty slot waits up to two epochs before its write-back can start. An epoch lasts until the oldest open
  block at its start is written out, at most 1,024 cycles and the write-out time. In the peak workload each
  home takes a new mapping block about every 192 cycles, so about eleven of its sixteen slots can be waiting,
  which is close to the limit and may stall updates.
* A block still open after 1,024 cycles is written out once more. In the peak workload this is mostly the
  8-byte and 16-byte classes, about 3 bytes a line more, 43.5 of 46.5 bytes of port time a cycle (an
  estimate). Closing such blocks instead would leave them partly filled and move the allocation, which
  ``ALLOC_NEXT`` shows, with the timing of the epochs.
* A write-back takes one cycle more, for the check.
* A FLUSH and a ``HOME_MAP`` write take up to two epochs longer. Because the slices write out their marked
  blocks while one of them waits, each such epoch lasts about a write-out and its acknowledge.
* In the slice, 82 flops and 65 um2 of synthesized area (R and the cleared bit of every slot, the packer's
  marks and late flags, the write-out buffer's marks, the edge registers and the report), and in the top 43
  flops (the two counters, the 10-bit timer, the broadcast stages and the report registers). The cell
  counts of both levels move by a few hundred with ABC's mapping (run record Write-back order in the RTL).

Top units
---------

Host intake and response merge, CRC-32, configuration registers and maps, in-flight table, broadcast stages,
message crossbar, read-return merge, media merge and split, four two-clock FIFOs, reset synchronizers, TAP and
the register-file BIST.

The in-flight table has 32 entries, one for each outstanding request. Each entry keeps a 12-bit fold of the
line address (the XOR of its 12-bit fields), not the whole address. A read or write whose fold equals that of an
outstanding write is held in T2 until that write completes, and a write is held while a read of its
line is outstanding. Without the second hold, the write's update can reach the home ahead of a read that waits
in the home's input queue. A flush is held until every earlier
request has completed. It then closes every open block, writes back every dirty mapping block, and completes
once all those writes are accepted by a media port. A write of ``REGION_BASE[s]`` or ``REGION_SIZE[s]`` is held
in the same way, because the slices use both values long after the head of the input queue. A write that
waits for its block in the packer, or a read on its way to media, would otherwise meet the new value. A
``HOME_MAP`` or ``META_BASE`` write is a barrier. It is held until the table is empty, then every slice
writes back and drops its mapping slots, and only then does the new value apply. Each slice takes the new
``META_BASE`` from the DROP after its own write-backs, which still go to the old mapping table.

Each media port has an outbound FIFO (four ``fakeregfile_64x64`` side by side, 64 entries of 256 bits, written on
``clk`` and read on ``media_clk``) and an inbound FIFO (the same, written on ``media_clk`` and read on ``clk``).
Their headers travel in 8-entry flop FIFOs on the same Gray-coded pointers. Only the pointers pass through
synchronizers. The media side starts a write burst only when all eight beats are in the FIFO. Requests for one
media block always use the port given by bit 0 of its block address.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Where
   * - ``clk``
     - ``clk``
     - 0.909 ns
     - 10 ns
     - top and slices
   * - ``media_clk``
     - ``media_clk``
     - 1.25 ns, asynchronous to ``clk``
     - 10 ns
     - media side of the FIFOs
   * - ``tck``
     - ``tck``
     - asynchronous
     - 10 ns
     - TAP

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Setup is signed off at SS (0.63 V, 100 C),
and hold at SS and FF, with 5% on-chip variation. Every crossing between the three clocks is a Gray pointer, a
handshake or a two-flop synchronizer, bounded by ``set_max_delay`` of 0.9 ns. BIST done passes a third flop in
``tck``, so that it never reaches the TAP ahead of a fail flag of the same run.

The resets are ``rst_n``, ``media_rst_n`` and ``trst_n``. Each is asserted asynchronously and released through
a two-stage synchronizer in its own domain, because ASAP7 scan flops have no asynchronous reset. Every other
flop resets synchronously, except the TAP. ``test_mode`` bypasses the synchronizers so that scan controls the
reset. What each reset does alone, and its minimum length, is given in :doc:`integration`.

The synchronized core reset reaches its loads through one more register. Each slice and each group of the top
(host intake with T2 and the credits, configuration registers, in-flight table, second broadcast stage with the
message crossbar, read-return merge, BIST and TAP control, core side of the media ports) has a reset stage of
its own (``cdf_reset_stage``), which is placed with its loads, so that no reset net runs the length of the
spine. A stage is a set-reset flop that asserts together with the synchronizer and releases one cycle after
it, and every stage releases in the same cycle. ``test_mode`` bypasses the stages as well. The slice registers
its ``rst_n`` once more at its edge.

Scan and clock gating
---------------------

Every domain is fully scanned. Scan flops (``SDFHx*``) are swapped in after floorplan and stitched by location
after global placement, in separate chains per clock domain. No chain ends on the first stage of a
synchronizer. Each slice has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top routes the slices' chains
to its ports and has three chains of its own on ``clk`` and one on ``media_clk``. The reset
synchronizers and reset stages stay off the chains, because a chain through them would make the reset depend on
the shift data.
The TAP stays off the chains, because it must reset asynchronously and work while scan runs. Clock gates are
``ICGx1`` cells behind ``cdf_clock_gate``, with the test enable on ``scan_en``.

Media budget
------------

Each media port moves one 32-byte beat per ``media_clk`` cycle, which is 32 x 800 / 1100 = 23.3 bytes per core
cycle, or 46.5 bytes per core cycle for both ports. A write costs its data plus mapping traffic. At fresh
addresses every 32 lines cost one 8-beat write-back of their mapping block and a one-beat fill request, which is
288 bytes of port time, or 9 bytes a line.

* The peak workload mixes the eight size classes in equal parts, an average of 30.25 stored bytes a line.
  Blocks of some classes are not filled to the last byte, so the port time per line is 31.3 bytes of data
  blocks, 0.25 of allocation limit records and 9 of mapping, 40.5 of 46.5 bytes, and one line per cycle fits.
* Incompressible lines over an address range that the metadata cache holds cost 64.5 bytes each with the
  limit records, so the bound is 46.5 / 64.5 = 721 lines per 1,000 cycles (goal 680).
* Incompressible lines at fresh addresses cost 73.5 bytes each, so the bound falls to 633 per 1,000 cycles.
  The bench reports this figure on its own.

An owner's write-out buffer has two places, and each is held from the block's write until its acknowledge,
48 to 53 cycles with a media controller that is always ready and answers in 8 media cycles. One owner
therefore stores two blocks in about 50 cycles: 0.155 raw lines a cycle (one in 6.4 cycles), 0.229 lines of
class 6 and 0.417 of class 0, against its one write every two cycles (``make bench-rates`` on commit
0f438ed, six slices). Six slices store about 0.94 raw lines a cycle and
eight about 1.25, both above the media bound. An evenly hashed load gives each slice one line in six or eight
cycles.

Write throughput
----------------

At most 32 requests are outstanding at the host port, so the write rate is 32 divided by the mean write
latency, counted from the host port until the host takes the response. An idle write takes 26 cycles (the
``dedup_visible`` run) when an open block of its class is at its owner and its mapping slot is cached, which
leaves about six cycles of queueing per write at one line a cycle. Zero lines take 24 to 25 cycles, classes 0
to 5 take 26 to 27, class 6 26 to 28 and raw lines 27 to 28. A write that meets the late write-out of its
owner's blocks waits for it, up to 202 cycles in the ``write_rates`` run (``make bench-rates``).

The peak and incompressible workloads write ascending addresses. Each run of 32 lines shares one mapping block
and so one home, and the 32 writes in flight go to one or two homes. A home must therefore take updates and
send completions at close to a line a cycle. Both pass through a credit loop, which carries at most as many
messages per round trip as it has places at the slice's end:

.. list-table::
   :header-rows: 1

   * - Loop
     - Round trip
     - Cycles
     - Rate at one home
   * - ``UPD`` into the home
     - crossbar grant, crossbar output register, slice input register, update queue, pop, ``msg_in_credit``
       flop, crossbar credit flag (four places)
     - 5
     - 0.8 a cycle
   * - return out of the home
     - ``ret_valid`` flop, spine register, merge select, dequeue, ``ret_credit`` flop, slice input register
       (two places)
     - 5
     - 0.4 a cycle

The crossbar counts a slice's ``msg_in_credit`` pulse in the cycle in which it arrives. The pulse leaves a
flop at the slice edge and ends at the registered credit flag, so it needs no register of its own, and the
update loop is a cycle shorter for it.

The slice's update queue has four places, and the crossbar holds four update credits for each slice. The
slice spends a returned credit in the cycle in which its registered pulse is seen, not a cycle later through
its credit counter, which takes a cycle off the return loop and off the owner's side of the message links.

The return loop is then the limit. A third return credit needs a second 512-bit line register for each slice
in the top, because the top keeps only the head's line and the slice's ``ret_data`` holds the next one. That
is 3,072 flops at six slices, against a margin of about 450 cells under the top's size bar.

Incompressible lines meet a second limit at the owners. An owner stores a raw line in about 6.4 cycles (Media
budget), and T2 sends requests in order, so a request for an owner whose input queue has no credit stops every
request behind it. The six owners' mean rate of 0.94 lines a cycle is above the goal, so their share of the
miss comes from the uneven spread of lines over them and from T2's order. In the cached-address stream T2
waits on an owner's credit in about a fifth of the cycles.

At scattered addresses every write to a new mapping block needs a mapping slot, and a slot is used again only
after its write-back, which waits up to two epochs (Mapping write-back order). Raw lines at random 30-bit line
addresses, with a media controller that is always ready, reach 49 lines per 1,000 cycles at six slices and 51
at eight (``make bench-rates``), with a mean write latency of about 580 cycles.

The rate of the peak workload is about 10% higher over the first 6,000 cycles of the stream, and it then
swings over some 5,000 cycles. We take the sustained figure over 100,000 cycles after those 6,000. The bench's
``workload`` run measures 40,000 cycles after the same warm-up, which comes within 1% of it and keeps the
run at about a fifth of the bench's time. The figures below are from
``signoff run signoff/cdf_top.toml --only lock,design,bench`` on commit 0f438ed, and the sustained figure from
the same bench with ``+workload_window=100000`` on commit 8f1027a. The incompressible figures move by about
3% with the epochs' timing: seeds 1 to 3 read 483 to 502. The stall counts behind them are in the run record Write throughput.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``write_lines_per_kcycle``, sustained (100,000 cycles)
     - 990
     - 541
   * - ``write_lines_per_kcycle``, the bench's window (40,000 cycles)
     - 990
     - 546
   * - ``incompressible_lines_per_kcycle``
     - 680
     - 496
   * - ``incompressible_fresh_lines_per_kcycle``
     - (bound 633)
     - 482

Timing budgets
--------------

* The slice registers every input and output at its edge, so every path between the top and a slice runs from
  flop to flop across the spine. The broadcast reaches the farthest slice in two register stages of about
  375 um each.
* The slice's returns are registered once more at the spine (``ret_valid``, ``ret_rid`` and ``ret_status``)
  before the read-return merge sees them, because the arbitration and the clock gates behind them do not fit
  in the top's 450 ps share of the cycle. This adds a cycle to every response. The 512-bit line is not copied.
  A slice has two return credits, so while a return waits behind the head of its queue the slice cannot send
  again, and its ``ret_data`` register still holds that line until the slice has seen the credit of the head.
  The merge therefore loads the head from the port whenever nothing is queued or registered ahead of the port,
  and again in the cycle in which it sends that credit. The head register of an idle slice is clocked in every
  cycle as a result, and a slice's second queued return can leave two cycles after its first.
* The 512-bit response select reaches a head register at each slice column and returns to the response
  register at the west end, which is too far for one cycle when the select also waits for ``host_rsp_ready``.
  The merge therefore picks the next source a cycle ahead from its own registers, on the assumption that the
  source offered now is taken, so the one-hot select can be placed with the head registers. The line is merged
  in each column of slices beside its two head registers, by one gate a bit driven from a copy of each slice's
  select flop, and only the column results cross the spine to the response register. The host's ready
  decides only whether the response register loads and the offered head leaves. A source that the host
  refuses while it is offered becomes owed. Owed sources are selected in turn before any other, and the select
  stays on an owed source until it is taken, so a stalling host can delay a return but never starve it.
  Returns of one slice leave in arrival order, and the order between sources is free.
* The slice takes ``mreq_ready`` two gates from its pin. The top drives it from a register that already
  includes the media link state, through one gate with the reset stage of that slice, so that no logic of
  the east end lies between the register and a slice two columns away.
* Host inputs arrive 410 ps after the clock and read-return outputs are due 450 ps before it, which leaves over
  400 ps for a buffer and the wire to the port register. Media ports have 500 ps each way of the 1.25 ns period.
* The fingerprint compare is the tightest slice path. The SRAM clock-to-output is 218 ps in the model, about
  240 ps with the 10% derate for its typical-only view, then the 19-bit compares, the way select and the
  in-flight merge. SLVT (at most 32% of cells) is spent there first.

Floorplan
---------

Slice. A 3:2 rectangle at 53% starting utilization. All ports are on the south edge, which faces the spine,
grouped by interface with the write and read buses in the middle. The two metadata macros stand in a column
against the west edge with their pins facing east. The four fingerprint ways stand as two facing columns at the
east edge, mirrored so that all four pin edges face one compare channel of about 15 um, which holds the hit
logic and its registers. The open-block buffer stands at the north edge. The compressor, packer and
decompressor fill the centre, and the input queue and port registers lie along the south edge. Macros stay in
R0 and MY so that their M4 pins stay on the track grid. Signals use M1 to M6. The grid has M1 and M2 rails and
M5 and M6 straps, and the supply pins are the M6 straps. The outline was derived from the synthesized area of
the f1 slice, and it is held from f1 on (core 252.72 by 168.48 um, die 257.04 by 172.80 um) because the top is
floorplanned on the slice's views.

Top. A 2:1 rectangle. Two rows of slices face a horizontal spine, the north row in R0 and the south row
mirrored in MX, so that one slice layout serves all of them. Channels between neighbouring slices are 12 um
and carry only power. Beyond the slice columns an end region runs the whole core height on each side.

* The west end holds the host intake and response merge, the CRC, the in-flight table, the configuration
  registers and the TAP. The host ports, the core clock and the test pins are spread over the middle 345.6 um
  of the west edge, host requests above the clock and host responses and test pins below it. The handshake
  and header pins stand nearest the clock, where their logic is, and the data pins outside them.
* The spine holds the broadcast stages, the message crossbar and the read-return merge.
* The east end holds the media port logic and the sixteen register files, port 0 just above the spine and
  port 1 just below it, against the last column. Each port's eight stand in two rows of four with their pin
  edges facing west. The media merge and split stand at the east end of the spine. The media ports are spread
  over the middle 345.6 um of the east edge in the same order, port 0 above port 1.

No top signal crosses a slice or a channel. The wide buses run east and west on M4 and M6 in the spine and
turn into the slice pins on M5 and M7. Signals use M1 to M7, and M8 and M9 carry power only.

The sizes follow from the slice abstract (257.04 x 172.80 um) and from the nets along the spine.

* Three columns at a pitch of 268.70 um (a slice and its channel, rounded down to 0.432 um) span 794.45 um.
* At the placement of s1, with a spine of 101.5 um, 4,252 nets crossed the busiest section of the spine
  (x = 300 um, where the crossbar, the return merge and the t4 stage stand). With the global router's layer
  adjustments and the M6 straps, the spine offers about 38.7 horizontal tracks per micron of height (11.1 on
  M2, 15.6 on M4 and 12.0 on M6), so s1 had about 3,900 tracks for those nets and did not route. We keep the
  crossing nets to about two thirds of the tracks, which needs 169 um, and make the spine one slice row tall
  (172.8 um, 6,690 tracks, 64% taken by the crossing nets).
* The core is then 518.4 um tall, and at 2:1 it is 1,036.8 um wide, which leaves 242.4 um beside the columns
  for the end regions.
* The west end is kept to 64.8 um, because the clock trunk runs from the west port through it to the centre
  of the columns. The east end takes the remaining 177.6 um, of which the register files need 81 um.
* About 1,150 ports share each edge, 0.30 um of edge per port against 0.09 um in the spine of s1. Spread over
  the whole edge, the ports lay up to 260 um from their logic, and placement missed by 188 ps against 110 ps
  (u1 and u2 in runs/).

With 7 or 8 slices the columns hold four, and a 2:1 outline of the same spine would leave no room for the
east end. The core is then widened until the east end is twice as wide as the west end, and the spine grows
with the height (285.1 um).

Clock tree
----------

``clk`` enters at the west edge at the middle of the spine. No top signal crosses a slice or a channel, so
the spine and the two end regions are the only way from the port, which is 444 um from the centre of the
columns (the middle column's clock pins) with the west end included. A trunk on M6 with a non-default rule
runs to the centre, and from there branches of 269 um reach the outer columns. Each column has a slice buffer
in the middle of the spine, which clocks the pins of its two slices on M7, 86 um away. The outer slice pins
are then about 800 um of wire from the port, which is also the shortest path from the port to them, and the
middle column's pins 530 um. The top's own flops are balanced to the
middle of the slices' registers, which keeps them inside the slices' window. The SRAM clock pins are hung on
the register tree after the tree is built, so that the fingerprint read is neither early nor late.
``media_clk`` enters at the east edge and clocks only the east end. ``tck`` is carried from its pin at the
south of the west edge up the west end and along the spine to the TAP, which the placer puts with the logic
that it tests.

The repeaters are placed for the least delay per micron. M6 has 11.9 ohm/um and 0.176 fF/um, and a
``BUFx16f`` in SLVT takes about 25 ps at the slow corner, which puts the best spacing near
sqrt(2 x 25 ps / (r c)), or about 155 um. The 444 um to the centre is therefore split into three spans of
148 um, and the 269 um to the outer columns into two of 134 um. The trunk and branch repeaters are SLVT,
which brings the slice pins 41 ps earlier than LVT repeaters do.

Insertion is capped at 600 ps from the port to any flop. With the slice pins at about 254 ps (b7,
placement wires, slow corner), the slice's own tree may take at most 346 ps from its clock pin to its
latest register. The skew across the hierarchy is at most 100 ps, and the slice pins differ by about 1 ps,
so the slice's registers may spread over at most 99 ps.

With six slices the tree is built as follows, before the tree builder runs.

* The trunk has a buffer at the port and a repeater every 148 um along the middle of the spine to its
  centre, each a ``BUFx16f`` in SLVT.
* From the centre, each column gets two repeaters, a branch buffer halfway and a ``BUFx24`` slice buffer at
  the column. The middle column stands at the centre, so its two buffers stand side by side there, and the
  post-tree hook sizes them down to the outer columns.
* Beside each branch buffer, a third buffer feeds the taps of the top's own registers around the column, so
  that their wires and loads stay off the slices' path.
* Each register and clock gate of the top goes to the nearest column, on its west or east side, and gates and
  registers have separate taps, because a gate adds its own delay. A group wider than 150 um (half-perimeter)
  is halved along its longer side until each part fits, because one tap over the east end spread its
  registers over 136 ps. The tree builder makes the tree below each tap and nothing above it.
* The taps in an end region share a feed of their own, a line of repeaters from the centre of the trunk to the
  edge of that region. Any tap more than 190 um from its feed is reached over repeaters at equal spans.
* The register files' ``clk`` pins get a tap for the files above the spine and one for those below it, fed
  from the east end's feed. Their ``media_clk`` pins hang on the media tree beside their nearest register.
* Each clock gate is split into copies of at most 20 registers within 40 um (half-perimeter) and upsized to
  ``ICGx3``, and its registers hang on it without a tree. A buffer below every gate delayed the gated
  registers by up to 100 ps, unevenly.
* The trunk, branches and slice legs have a non-default rule of twice the width and spacing. Their wires are
  estimated with the resistance and capacitance of M6 across and M7 upright, and global routing must keep
  them on those layers for the estimate to hold.

After the tree, the middle column's branch and slice buffers are downsized until its slice pins meet the
outer columns. The balance point is the middle of the slices' registers, which is the slice pin plus half the
sum of the earliest and latest register behind it, as the slice view gives them (``min_clock_tree_path`` and
``max_clock_tree_path``). Each tap gets ``BUFx2`` delay buffers ahead of it until the middle of its own
registers' arrivals meets that point. The view must come from the slice's clock tree stage or later, because
a view written before it has the whole unbuffered clock net behind its pin.

Power grid and IR drop
----------------------

Supply enters from a bump array at 50 um pitch over the whole top, VDD and VSS alternating in a checkerboard.
The top grid has M9 straps under the bump columns, M8 straps under the bump rows, and M7 straps that land on
every slice's M6 supply pins and on the spine's own M5 and M6 straps. The IR sources given to sign-off are points
on the M9 straps under each bump's footprint, from the committed bump map.

Peak power at the peak workload is roughly 140 mW of macros (8 x (6 x 2.0 + 3.5) + 16 x 1.0 mW, estimates)
plus the logic, near 350 mW in all. The limit is 3% per rail at 1.25 times that power. Static drop is linear
in current, so the sign-off run at 1.0 times the workload power is held to 2.4% in all. A slice draws about
40 mW on 0.02 mm2, where its own grid fed from its M6 pins drops a few tenths of a percent, and most of the drop
is in the top's path from the bumps. We split the 3% as 2.4% to the top and 0.6% to the slice at 1.25 times,
which is 1.92% and 0.48% at 1.0 times. The project's IR script maps each rail at 1.25 times and adds each
slice instance's own drop to the top's drop at that instance.

Open items
----------

These are known weaknesses of the design as it stands. Each is listed in the pending files with its reason.

* Blocks freed by releases are never given back to a slice (review finding 17).
* Write throughput is 541 lines per 1,000 cycles against 990 on the sustained peak workload, and
  incompressible throughput 496 against 680, set by the return loop of each home and, for incompressible
  lines, by the owners (section Write throughput).
