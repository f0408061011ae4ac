First synthesis of the slice
============================

The slice was synthesized flat at the slow corner (``CORNER = WC``) with an
empty adder map, ``SYNTH_ARGS = -noabc`` and ABC's speed script at 909 ps,
on LVT and SLVT cells with DFFHQx4 and every RVT cell except the wrapper's
ICG kept out. Command: ``make -f flow/flow.mk flow-slice-synth``.

.. code-block:: text

   118227 2.22E+04 cells
   Chip area for module '\cdf_slice': 22152.581780
     of which used for sequential elements: 7690.658400 (34.72%)
    26374 7.69E+03   DFFHQNx1_ASAP7_75t_L
      133   34.905   ICGx1_ASAP7_75t_R
        1 1.52E+03   fakeram7_64x256
        6 4.13E+03   fakeram_256x64

The slice is far above the plan. It has 118,227 cells against the estimate of
26,000 and the locked bar of 52,000 cells, and 26,374 flops against about
9,000. By hierarchy the flops are:

=============================  =====
Unit                           Flops
=============================  =====
``u_sequencer`` request log    4,096
``u_owner.u_compressor``       3,001
``u_owner.u_fetch``            2,590
``u_owner.u_packer``           2,421
``u_input_queue``              2,360
``u_owner.u_read_service``     1,664
``u_owner.u_confirm``          1,168
``u_meta_cache``               1,673
``u_sequencer`` other          2,098
others                         5,303
=============================  =====

The sequencer keeps the data of every outstanding request in flops (4,096 in
its entries alone), and the 4-entry input queue holds 2,360. Both are storage
that the plan did not count. The outline follows the synthesized area, so the
slice grows to 261 x 175 um of core and the top derived from it to about
1,100 x 550 um, against 750 x 375 in the plan. The cell count, the flop count
and the outline go back to the RTL owners and the plan.

The floorplan stage's repair, before placement, ended at -168 ps in the read
decompressor (``u_owner.u_read_service.u_decompressor``).
