Integration notes
=================

These notes are for the team that places ``cdf_top`` between the host link layer and the media controller.

Clocks
------

* ``clk`` must come from the same tree root as the host link layer, which exchanges data with the block
  synchronously on the host port.
* ``media_clk`` (800 MHz) is asynchronous to ``clk`` and clocks only the media side of the four FIFOs and the
  media ports. It must come from the same tree root as the media controller, which exchanges data with the
  block synchronously on the media ports.
* ``tck`` is asynchronous and may be stopped.

Because both neighbours balance their trees to the root of the clock on which they exchange data with the
block, the insertion delay from the ``clk`` and ``media_clk`` ports to any flop is at most 600 ps, and the skew
of each clock across the hierarchy at most 100 ps. Both clocks are measured by the project's own script in both
modes at both corners.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 4 cycles of ``clk`` and 4 cycles of ``media_clk``, with both clocks running
     - Resets the top and every slice. The media side of each FIFO first finishes every write burst that it
       starts before the reset reaches it, at most five ``media_clk`` edges after ``rst_n`` falls, and drops
       the responses still owed for reads issued before the reset (counted by a media side counter that the
       core reset does not clear). Then both pointers restart together. Open blocks,
       the metadata cache and outstanding media requests are lost, so a flush should come first. Media
       holds only mapping blocks whose data blocks it had accepted, so every line then reads its value at
       its last write-back or an earlier one. Each slice resumes its allocation at the limit record in
       block 0 of its region.
   * - ``media_rst_n``
     - 4 cycles of ``media_clk`` and 4 cycles of ``clk``, with both clocks running
     - Empties the four FIFOs on both sides. Every slice sends its outstanding media requests again in their
       original order once the media side is out of reset, so no completed write is lost. The host port keeps
       working. ``MEDIA_RESETS`` counts every media reset asserted after ``rst_n`` is released, whatever the
       state of the media link. One asserted while ``rst_n`` is low is cleared with the count, except that one
       asserted in the last two ``clk`` cycles before the release may be counted.
   * - ``trst_n``
     - any length; ``tck`` may be stopped
     - Resets the TAP controller, instruction register and BIST control asynchronously. Functional traffic is
       unaffected.

The reset lengths cover the two synchronizer stages, the reset handshake between the core and media sides of
the FIFOs, and the pipeline stages that must clear. The core reset then passes one more register stage, which
lengthens the reset inside the block by a cycle and does not change the minimum. A reset shorter than its
minimum leaves the block in an undefined state.

After ``rst_n`` is released, ``host_req_ready`` rises after the fourth rising edge of ``clk``, so the first
request can be transferred at the fifth edge.

Media controller
----------------

* Requests for one media block always use the same port (block address bit 0), and the controller must
  complete the requests of one port in order.
* The controller must keep every write whose last beat it accepted, also through ``media_rst_n``. The block
  treats a write as durable once the port has taken its eighth beat, and does not send it again after a media
  reset.
* On ``media_rst_n`` the controller drops every read that it has not answered.
* A block that was never written must read as zeros, because zero is the unwritten mapping state.
* Space released by deduplicated lines is not reclaimed by the block. ``RELEASES_TO_ZERO`` counts the lines
  whose last reference has gone.

Configuration
-------------

Before the first write the host programs ``META_BASE``, ``REGION_BASE[s]`` and ``REGION_SIZE[s]`` for every
slice, with regions that do not overlap each other or the mapping table. The mapping table of a 46-bit address
space holds 2^35 blocks. A region of ``REGION_SIZE[s]`` blocks holds ``REGION_SIZE[s] - 1`` data blocks,
because its first block is the slice's allocation limit record. After a core reset every register is back at
its reset value and must be programmed again, with the same regions, before the first write. Each slice then
reads its record and allocates above every block used before the reset. A region is moved only while its
slice has no open block, for example after a FLUSH with no write after it, and after the host has copied its
blocks, record included, to the new base. The mapping table is moved by a ``META_BASE`` write: once it has
completed, every mapping block is in media at the old base, and the host copies the table to the new base
before the next request.

Test
----

``test_mode`` must be high in every scan mode, and ``scan_en`` selects shift. Memory BIST is started through
the TAP while the host port is idle. The sign-off views of both levels mark every figure that rests on the
fakeram models as an estimate.
