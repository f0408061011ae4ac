Interface
=========

This note gives what is seen at the ports and registers of ``cdf_top`` and ``cdf_slice``, fully enough to
verify the block from. Every handshake is valid/ready unless said otherwise: a transfer happens on a rising
clock edge at which both are high, and a valid request is held with its fields unchanged until it is taken.

Host port
---------

All host signals are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``host_req_opcode``
     - in
     - 3
     - 0 write, 1 read, 2 configuration write, 3 configuration read, 4 flush; other codes answer ERROR
   * - ``host_req_addr``
     - in
     - 46
     - byte address; bits [45:6] are the line address for reads and writes, bits [15:0] the register
       address for configuration requests
   * - ``host_req_tag``
     - in
     - 8
     - returned with the response
   * - ``host_req_data``
     - in
     - 512
     - the line for a write (byte k in bits [8k+7:8k]), the value in [63:0] for a configuration write
   * - ``host_rsp_valid``, ``host_rsp_ready``
     - out, in
     - 1, 1
     - response handshake
   * - ``host_rsp_opcode``
     - out
     - 3
     - the request's opcode
   * - ``host_rsp_status``
     - out
     - 2
     - 0 OK, 1 ERROR, 2 NOSPACE
   * - ``host_rsp_tag``
     - out
     - 8
     - the request's tag
   * - ``host_rsp_data``
     - out
     - 512
     - the line for a read, the value in [63:0] for a configuration read, zero otherwise

Every request gets exactly one response. At most 32 requests can be outstanding. ``host_req_ready`` is low
while 32 are outstanding and while the core is in reset.

* A read returns the data of the last write to its line address that was accepted before the read. A line
  never written reads as 64 zero bytes with OK.
* A write completes once its mapping is updated at the home. A write that finds its owner's region full
  completes with NOSPACE and changes nothing. A write of 64 zero bytes stores no media bytes.
* A read or write whose line address equals that of an outstanding write is held until that write has
  completed, and a write is held while a read of its line address is outstanding, so requests to one address
  complete in the order of acceptance. Requests to different addresses
  may complete in any order, and the tag tells them apart. Tags are not checked for uniqueness.
* A flush completes once every earlier write has completed and every open block and dirty mapping block has
  been accepted by a media port. Requests after a flush are held until it has started, so they are not part of
  it.
* A configuration write applies in stream order: requests accepted before it see the old value, and
  requests accepted after it see the new value. A write to ``REGION_BASE[s]`` or ``REGION_SIZE[s]`` waits
  until every earlier request has completed. A write to ``META_BASE`` or ``HOME_MAP`` waits until every
  earlier request has completed, then every slice writes back and drops its mapping slots, and only once a
  media port has accepted every write-back does the new value apply and the write complete.
* No bound on a request's latency is promised. It grows with the write-backs and write-outs that the traffic
  causes and with the media controller's answer time.
* A duplicate of a line is stored once. Whether two equal lines in flight at the same time are merged is free:
  the second one is merged if the first one's fingerprint decision is visible to it (at most 10 cycles after the
  first line entered), and stored separately otherwise.

Configuration registers
-----------------------

Registers are 64 bits wide and 8-byte aligned. An unaligned or unknown address answers ERROR, with no effect
and zero data. A write to a read-only register answers ERROR with no effect. Bits above a register's field are
ignored on write and read as zero. A map write answers ERROR with no effect unless the whole 64-bit value is
below ``NUM_SLICES``. Addresses in the ranges below outside the s and k given are unknown.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x4344_4600_0000_0001
     - block identifier
   * - 0x0008
     - ``NUM_SLICES``
     - RO
     - parameter
     - number of slices
   * - 0x0010
     - ``META_BASE``
     - RW
     - 0
     - [39:0] media block address of mapping block 0
   * - 0x0018
     - ``MEDIA_RESETS``
     - RO
     - 0
     - number of media resets asserted since the core reset
   * - 0x0100 + 8i (i = 0 to 31)
     - ``FP_MAP[i]``
     - RW
     - i mod ``NUM_SLICES``
     - [2:0] owner slice of fingerprint index i
   * - 0x0200 + 8i (i = 0 to 31)
     - ``HOME_MAP[i]``
     - RW
     - i mod ``NUM_SLICES``
     - [2:0] home slice of home index i; a write is a barrier
   * - 0x0300 + 8s (s = 0 to ``NUM_SLICES`` - 1)
     - ``REGION_BASE[s]``
     - RW
     - 0
     - [39:0] first media block of slice s's region, which holds its allocation limit record; a write
       makes the slice read the record again before its next allocation
   * - 0x0380 + 8s (s = 0 to ``NUM_SLICES`` - 1)
     - ``REGION_SIZE[s]``
     - RW
     - 0
     - [24:0] blocks in slice s's region, the limit record included
   * - 0x1000 + 0x100s + 8k (s = 0 to ``NUM_SLICES`` - 1, k = 0 to 7)
     - slice s status k
     - RO
     - 0
     - see below

Slice status registers (32-bit counters in [31:0], cleared by the core reset):

.. list-table::
   :header-rows: 1

   * - k
     - Name
     - Counts
   * - 0
     - ``LINES_STORED``
     - lines packed into media blocks
   * - 1
     - ``DEDUP_HITS``
     - confirmed duplicates
   * - 2
     - ``CONFIRM_MISMATCH``
     - partial fingerprint hits whose bytes differed
   * - 3
     - ``RELEASES``
     - releases received
   * - 4
     - ``RELEASES_TO_ZERO``
     - releases that brought a count to zero (the entry is then invalid); a release whose entry has a
       confirmed duplicate's count update in flight does not count
   * - 5
     - ``STALE_RELEASES``
     - releases for an entry that no longer held that location
   * - 6
     - ``ALLOC_NEXT``
     - next block index to allocate ([24:0]); zero until the limit record has been read after a core
       reset or a write of ``REGION_BASE[s]``
   * - 7
     - ``MEDIA_REPLAYS``
     - media resets and memory BIST runs after which the slice sent its outstanding requests again

Line and media formats
----------------------

The fingerprint is CRC-32 with the reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF and final
inversion (as zlib computes it) over bytes 0 to 63 of the line.

A mapping block in media holds 32 entries of 64 bits, entry j at bytes 8j to 8j+7 and so in beat j/4. An entry
holds the state in [63:62] (0 unwritten, 1 zero line, 2 stored), the owner slice in [61:59], the media pointer
in [58:23] (block index [58:34], byte offset [33:26], size class [25:23]), and the owner's fingerprint set in
[22:15] and way in [14:13]. Mapping block m is at media block ``META_BASE + m``, and data block b of slice s at
``REGION_BASE[s] + b``, for b from 1 to ``REGION_SIZE[s] - 1``. Block 0 of the region (``REGION_BASE[s]``)
is the allocation limit record: bits [24:0] of beat 0 hold the limit L, below which every block that the slice
has used lies, and all other bits are zero. A block that was never written must read as zeros. The rules for
the record are in the specification, section Block allocation.

Media ports
-----------

Both media ports are on ``media_clk``. Port 0 uses the prefixes ``media0_req_`` and ``media0_rsp_``, port 1
``media1_req_`` and ``media1_rsp_``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mediaN_req_valid``, ``mediaN_req_ready``
     - out, in
     - 1, 1
     - request handshake, one beat per transfer
   * - ``mediaN_req_write``
     - out
     - 1
     - 1 for a write
   * - ``mediaN_req_addr``
     - out
     - 40
     - media block address (256-byte blocks)
   * - ``mediaN_req_tag``
     - out
     - 8
     - returned with the read data
   * - ``mediaN_req_data``
     - out
     - 256
     - write beat, bytes [32b +: 32] of the block in beat b
   * - ``mediaN_req_last``
     - out
     - 1
     - last beat of the request
   * - ``mediaN_rsp_valid``, ``mediaN_rsp_ready``
     - in, out
     - 1, 1
     - response handshake
   * - ``mediaN_rsp_tag``
     - in
     - 8
     - the read's tag
   * - ``mediaN_rsp_data``
     - in
     - 256
     - read beat
   * - ``mediaN_rsp_last``
     - in
     - 1
     - eighth beat

A write is eight beats in a row, with valid high from the first to the eighth, write, address and tag equal on
every beat, and last on the eighth. A read is one beat with last set and returns eight beats. Port N carries
exactly the blocks whose address has bit 0 equal to N. The media controller must complete the requests of one port in order, and must keep every write
whose last beat it accepted, also through ``media_rst_n``.

A mapping block is written only after every data block that its entries name has been accepted by a media
port, so the mapping blocks in media never name data that media does not hold. The first beat of a mapping
block's write is offered only after, for every line that it names, a write of the line's data block that
holds the line has had its last beat taken, on either port. A data block can be written more than once
while it is open, and each write holds every line placed before it. The epochs that give this order are in
the specification, section Mapping write-back order.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``test_mode``
     - in
     - 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``4 x NUM_SLICES + 4`` chains: slice s on bits [4s+3:4s], then three ``clk`` chains and one
       ``media_clk`` chain of the top (the TAP's registers are on no chain)
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - IEEE 1149.1 test access port

.. list-table:: TAP instructions (4-bit instruction register)
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x1CDF0001 (reset instruction)
   * - 1111
     - ``BYPASS``
     - 1 bit
   * - 1000
     - ``BIST_CTRL``
     - 1 bit; Update-DR with 1 starts memory BIST on every macro
   * - 1001
     - ``BIST_STATUS``
     - bit 0 done, bit 1 any fail, then 7 fail bits per slice (slice-major: four ways, even and odd metadata,
       open-block buffer), then 16 register-file fail bits

BIST takes the macros from functional use while it runs, so it must only be started with the host port idle,
and the port stays idle until ``BIST_STATUS`` shows done. Before the March starts, the block writes every open
data block and dirty mapping block to media and empties its mapping slots, as a FLUSH and a ``HOME_MAP`` write
do, with no host response. Every line then reads its last write after BIST, and traffic can go on without a
FLUSH or reset. Done reads 0 from the start until the run ends, and the run takes longer by the write-out time.

Slice ports
-----------

The slice registers every input at its edge and drives every output from a flop, with one exception:
``mreq_ready`` goes to the media request register and its slot count, about two gates from the pin, because
a registered copy could not keep one beat per cycle on a valid/ready port. All ports are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
   * - control
     - ``clk``, ``rst_n`` (synchronous, from a reset stage of the top), ``slice_id[2:0]``, ``scan_en``,
       ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``bist_start``, ``bist_done``, ``bist_fail[6:0]``
   * - request broadcast
     - ``in_valid``, ``in_opcode[2:0]``, ``in_rid[4:0]``, ``in_addr[39:0]``, ``in_owner[2:0]``,
       ``in_home[2:0]``, ``in_crc[31:0]``, ``in_data[511:0]``, ``in_credit``
   * - messages
     - ``msg_out_valid``, ``msg_out_class[1:0]``, ``msg_out_dst[2:0]``, ``msg_out_data[111:0]``,
       ``msg_out_credit[2:0]``, ``msg_in_valid``, ``msg_in_class[1:0]``, ``msg_in_data[111:0]``,
       ``msg_in_credit[2:0]``
   * - returns
     - ``ret_valid``, ``ret_rid[4:0]``, ``ret_status[1:0]``, ``ret_data[511:0]``, ``ret_credit``
   * - media
     - ``mreq_valid``, ``mreq_ready``, ``mreq_write``, ``mreq_addr[39:0]``, ``mreq_tag[7:0]``,
       ``mreq_data[255:0]``, ``mreq_last``, ``mrsp_valid``, ``mrsp_ready``, ``mrsp_tag[7:0]``,
       ``mrsp_data[255:0]``, ``mrsp_last``, ``mack_valid``, ``mack_id[4:0]``, ``media_replay``
   * - epochs
     - ``epoch_started[1:0]``, ``epoch_completed[1:0]``, ``epoch_late`` (from the top's second broadcast
       stage), ``epoch_cleared[1:0]``, ``epoch_want``

The broadcast, message and return links use credits. The slice's input queue holds four requests, and it pulses
``in_credit`` for each one that it frees. Each message class has two places at either end, except updates into
the slice (``msg_in``), which have four. Places are returned by ``msg_out_credit`` and ``msg_in_credit``
pulses, and the return link has two places returned by ``ret_credit``. A message or return sent on a returned
credit can appear at the slice's port two cycles after the credit pulse. The top stores only the line of the
return at the head of a slice's queue, so ``ret_rid``, ``ret_status`` and ``ret_data`` must hold their values from one ``ret_valid`` pulse until the next. The top
registers ``ret_valid``, ``ret_rid`` and ``ret_status`` before its merge logic, and takes ``ret_data`` at any
time up to the next pulse. The top takes
no media request for four cycles after it raises ``media_replay``, because the replay and the
acknowledgements reach the slices through a register in the middle of the spine. The broadcast opcodes are those of the host, plus 5 (drop every mapping slot after writing it
back). A drop with register address 0x0010 carries the new ``META_BASE`` in ``in_data[39:0]``, and the slice
takes it once its slots are written back. A configuration write of ``META_BASE`` has no effect on a slice.
The epoch inputs come from the same second broadcast stage as the requests and are equal at every slice in
every cycle. ``epoch_cleared`` and ``epoch_want`` are levels, and the top may sample them at any
time. Message payloads:

.. list-table::
   :header-rows: 1

   * - Class
     - Payload bits
   * - 0 ``UPD``, owner to home
     - [111:107] request id, [106:67] line address, [66:3] new mapping entry
   * - 1 ``REL``, home to old owner
     - [68:61] fingerprint set, [60:59] way, [58:23] old media pointer
   * - 2 ``FWD``, home to owner
     - [111:107] request id, [106:67] line address, [66:3] mapping entry
