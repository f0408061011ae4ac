Slice b8: first sign-off run on a routed slice
==============================================

The routed b8 slice (see :doc:`slice-b8`) was judged by ``signoff run
signoff/cdf_slice.toml -D variant=b8 -j 4 --only logic,layout,timing,decks``
from a worktree of main at commit 1b6c31d whose ``rtl/`` was taken from commit
d485405, the RTL that b8 was synthesized from. The bench, the models and the
constraints were those of 1b6c31d. The function group (bench, coverage,
mutants, gate-level simulation) was left out. The run took 71 minutes, most
of it in the RTL proof and the DRC windows.

Result
------

.. list-table:: Sign-off of b8, by check
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - placement, grid, macros, routing, lvs, drc
     - pass
     - DRC ran on 94 of the die's 468 windows; 42,012 markers lie in 14 rules that stock blocks break too
   * - clocks, corners, parasitics, sdc, constrained, exceptions, crossings
     - pass
     - the clock check includes skew at the port registers
   * - size
     - fail
     - 101,400 cells, buffers and ties aside, against 78,000 (known, row slice_size)
   * - structure
     - fail
     - 15 unread inputs and 3 constant outputs not listed; the four ``scan_out`` nets have two drivers
   * - equiv, rtl
     - fail
     - 1 output (``mreq_addr[24]``) and 9 registers (14 against the RTL) differ, all behind the last flop of a scan chain
   * - electrical
     - fail
     - 368 pins over the 320 ps slew limit at the slow corner (clock-gate enables and clones), five scan ports without a buffer
   * - slack
     - fail
     - setup -121.5 ps (2,389 endpoints, the b7 enable paths); hold -9.2 ps at ``scan_in[3]`` and -5.2 ps at an SRAM ``ce_in``
   * - power, ir
     - error
     - the workload bench stops on the final netlist: ``record of region 0905000000 has bits set above the limit``

Cause and fix
-------------

* The RTL ties ``scan_out`` low. The placement stage takes the port buffers
  out before timing-driven placement and leaves the tie on a net that keeps
  the port's name, and the scan stitch then connects the port to the chain's
  last flop. The written netlist joins both on the port, so the last flop of
  each chain reads as constant. That is the structure fault, and every
  difference that equiv and rtl found is downstream of such a flop. The
  stitch script now destroys the stale tie and its net (renaming it where it
  has other loads), and the d1 placement has no such net.
* The RTL reads no scan input and ties every scan output, so no port buffer
  was put on them. The tree stage's hook (``scan_port_buffers.tcl``) now puts a
  ``BUFx2`` at each scan port that meets a flop directly. d1 got seven.
* The clock-gate copies made before the tree load their enable nets after the
  placement stage's repair. The tree stage now runs ``repair_design`` ahead of
  timing repair, and ``SLEW_MARGIN = 20`` keeps a fifth of the limit in hand.
* The unread inputs and constant outputs are spare bits of the port list (the
  owner and CRC bits that the top has already decoded, the slice-id bits of
  the media tag, payload bits [2:0] of the messages, ``test_mode``). They are
  now listed under ``[[allow]]`` with their reasons.
* The power and IR errors come from this run's mix of RTL: the bench of
  1b6c31d checks the allocation limit record, which the b7 RTL does not write.
  They say nothing about b8.

What was not run
----------------

The function group, ``levels``, ``goals`` and ``record`` were not run, and
``lock`` only in CI. The slack figures rest on the fakeram models, whose
views are typical only, so paths through the SRAMs are estimates.
