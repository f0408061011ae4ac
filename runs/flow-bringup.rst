Flow bring-up of the slice scripts
==================================

Before the slice RTL elaborated, we ran the slice hooks through synthesis,
floorplan and global placement on a throwaway netlist with the slice's ports
and its seven macros (about 23,000 instances after the scan swap). The netlist
lived in the build folder only and is not kept. Four faults of the scripts
came out, each fixed before the first real run.

Pin placement
-------------

``place_pins`` with one ordered group per interface and a stretch of the
south edge for each group gave up::

   [INFO PPL-0100] Group of size 600 placed during fallback mode.
   [ERROR PPL-0107] Invalid pin placement.

An ordered group of 600 pins needs 600 consecutive slots on one layer inside
its stretch, which M3 and M5 together do not offer at 0.08 um a pin. The
floorplan hook now places every pin itself with ``place_pin``, in group order
and bus-bit order, alternating M5 and M3 so that each layer keeps three free
tracks between neighbours. The pins are fixed, and the placement stage's own
pin optimisation then finds nothing to move (``Number of I/O 0``).

Supplies of the port buffers
----------------------------

The first placed check failed on 9,296 supply pins::

   FAIL supply_connections: 9296
     input301/VDD
     input301/VSS

``buffer_ports`` in the global placement stage adds a buffer on every port
after the grid was built, and ORFS connects supplies again only in the final
report. The POST_GLOBAL_PLACE hook now runs ``global_connect`` after the scan
stitch, and the POST_CTS hook does the same for the tree and repair buffers.

Shift mode in OpenSTA
---------------------

With ``scan_en`` held at 1, check_setup reported 611 unconstrained endpoints,
every one a scan input behind a clock gate::

   Warning: There are 611 unconstrained endpoints.
     a0[10]$_DFF_P_/SI

OpenSTA passes no clock edge through an ICG whose SE is held at 1, so it sees
those registers as unclocked, while sign-off times them. The placed check
holds the enable at the scan flops' SE pins in shift mode instead of at the
port. The SDC itself keeps the case analysis on the port.

Keep-outs
---------

Rows are cut 2.16 um around each macro, but global placement still put
cells over the macros (41 of 23,421 cell centres inside a macro). Each
macro's halo is now a hard placement blockage. Some cells still sit over a
halo at the end of global placement (107 centres, the placer stops at 10%
overflow), so the floorplan check counts them and fails above 2% of the cells
(the top's denser spine later showed 0.9%), while rows and blockages are
checked strictly.

The chain lengths were 767, 767, 767 and 764 at first, because the last
chain took the remainder. The stitch now splits each clock's flops into
bands of equal count (766, 766, 766 and 767).

Not checked here: timing, which meant nothing on this netlist.
