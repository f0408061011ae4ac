Write-back order in the RTL
===========================

This record covers the bench, mutant and synthesis runs of the mapping write-back order (review finding 19)
on commits 3dfa748 and bbf97fd.

Late closes moved the allocation
--------------------------------

The first build (commit 3dfa748) closed every marked open block under ``epoch_late``, as the specification
then said. The unit benches passed, and so did every bench run but the directed one, which failed on 20 reads
of ``ALLOC_NEXT`` at slices 1 and 4::

   ERROR at cycle 27292 (24836000): register 1430 read 0000000000000008, expected 0000000000000007
   ERROR at cycle 36117 (32867000): register 1430 read 000000000000000d, expected 0000000000000009
   ERROR at cycle 51532 (46895000): register 1130 read 000000000000001b, expected 000000000000001a

With a write every few hundred cycles, an epoch runs for 1,024 cycles before its oldest block is full, so
each epoch closed the slow classes' blocks and the next line of such a class took a new block. The allocation
then depends on the timing of the epochs, which the reference model does not follow and the specification
did not mean to expose. A closed block also leaves the rest of its 256 bytes unused.

The fix (commit bbf97fd) writes a marked block out as it stands and keeps it open, with its mark cleared,
so its later lines still fill it and its last write-out carries them all. The bytes of a line never change
once placed, so a mapping that names a line in the first write-out stays true. The same write-out now also
runs while a slice waits for a FLUSH or DROP, whose write-backs wait for an epoch. The specification,
section Mapping write-back order, was changed to match.

Bench and mutants
-----------------

Both levels were run with ``make bench SIGNOFF_CORES=2`` on commit bbf97fd (the top level on its own after
the slice level stopped on its mutant draw). Figures before are from ``make bench`` at commit 83af3a5.

.. list-table::
   :header-rows: 1

   * - Figure
     - 83af3a5
     - bbf97fd
   * - ``write_lines_per_kcycle``
     - 511
     - 482
   * - ``incompressible_lines_per_kcycle``
     - 467
     - 480
   * - ``incompressible_fresh_lines_per_kcycle``
     - 438
     - 464
   * - ``dedup_visible_cycles``
     - 8
     - 8
   * - slice mutants, all and control
     - 27 and 14 of 30 and 20
     - 27 and 13 of 30 and 20
   * - top mutants, all and control
     - 23 and 14 of 30 and 20
     - 24 and 14 of 30 and 20
   * - bench cycles, eleven runs
     - about 193,000
     - about 220,000
   * - bench time, slice and top level
     - 31.1 s (slice)
     - 40 s and 47 s

The slice's control draw now holds one mutant of the new logic: the FLUSH and DROP term of ``write_marked``
stuck high, which writes every marked block out at each epoch start. It changes only the timing and count of
data-block writes, which no bench run checks yet, so the draw misses its bar by one. The top's draw over all
modules holds the reset value of one packer mark, which the first epoch start overwrites. Both are listed in
``signoff/pending``. The bench runs took 40 s at the slice level and 47 s at the top level at a load average
of about 19 on 15 cores. The cycle counts of the two levels are equal, so the difference is load.

Write throughput falls by 6%, since a home that needs a slot now waits for an epoch, which usually ends only
when ``epoch_late`` writes out the slow classes' blocks. The incompressible figures rose. We ran one seed of
each workload, so changes of a few percent are not separated from the spread that other media timing gives.

Synthesis
---------

We synthesized the slice with ``make -f flow/flow.mk flow-slice-synth FLOW_NUM_CORES=2``, as variant ``f19``
on commit bbf97fd and as variant ``f19base`` on the RTL of commit d7a0328, which came from ``git archive``
and was passed in ``VERILOG_FILES``. Lines of ``synth_stat.txt``:

.. code-block:: text

   f19base  109321 2.06E+04 cells
             24090 7.02E+03   DFFHQNx1_ASAP7_75t_L
   f19base  Chip area for module '\cdf_slice': 20588.118620
   f19      109828 2.07E+04 cells
             24172 7.05E+03   DFFHQNx1_ASAP7_75t_L
   f19      Chip area for module '\cdf_slice': 20652.853820

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Flops
     - Area (um2)
   * - ``f19base`` (d7a0328)
     - 109,321
     - 24,090
     - 20,588.1
   * - ``f19`` (bbf97fd)
     - 109,828
     - 24,172
     - 20,652.9

The order adds 82 flops (R and the cleared bit of 16 slots, eight packer marks and eight late flags, two
write-out marks, the edge registers and the report) and 65 um2. The 507 cells are within the few hundred
cells by which ABC's mapping moves between netlists (see the record of the allocation limit synthesis).

The top's own logic, with the slices as black boxes, was synthesized with ``make -f flow/flow.mk
flow-top-synth-ci FLOW_NUM_CORES=2`` on both commits, the older one through ``FLOW_TOP_CI_FILES``. Its
results have to be removed between the runs, because the older files carry older dates and the canonical
netlist is otherwise taken as up to date.

.. code-block:: text

   d7a0328   50002 1.21E+04 cells
             16082 4.69E+03   DFFHQNx1_ASAP7_75t_L
   d7a0328   Chip area for module '\cdf_top': 12059.609500
   bbf97fd   50723 1.21E+04 cells
             16125  4702.05   DFFHQNx1_ASAP7_75t_L
   bbf97fd   Chip area for module '\cdf_top': 12132.538660

The top gains exactly the 43 flops of the epochs (E, C, ``epoch_late``, the 10-bit timer, five bits in each
broadcast stage and three report bits for each of six slices) and 73 um2. Its 721 more cells are mostly a
different mapping of the same logic (483 more inverters and 342 more ``OA211x2``, 217 fewer ``AO222x2``).
It stays 277 cells under its bar of 51,000.

Placement check
---------------

The five new slice ports are placed with the request broadcast on the south edge. ``make -f flow/flow.mk
ci-place-slice FLOW_NUM_CORES=2`` on commit bbf97fd took 18 minutes and passed, with no port left outside an
interface group:

.. code-block:: text

   CHECK constraints: clean
   CHECK unconstrained_endpoints: clean
   PASS placed checks
   CHECK utilization: ok (51.9%)
   CHECK side: ok
   PASS check_floorplan

The constraints needed no change, because both modes constrain every slice port through ``all_inputs`` and
``all_outputs``, and the top's constraints name no slice pin.

Not done or not checked
-----------------------

* Neither synthesis variant was placed with timing. The CI placement runs without timing-driven placement,
  so the new paths were not timed.
* No bench run checks the order at the media ports. The unit benches of the metadata cache and the slice do,
  and ``mapping_before_data`` stays pending for the bench test.
* The throughput figures are from one seed each.
