# SETUP REPAIR
# Floorplan sized the cells without wires, and the flow repairs setup next
# only after the tree. Without it the message crossbar's arbitration, 19 x1
# gates ahead of a 96-bit select, missed by 302 ps at placement, which 400
# iterations of this repair close, mostly by swapping cells to SLVT. The
# repair is capped, and detailed placement legalizes what it adds.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -max_iterations $::env(HAZEBROUCK_PLACE_SETUP_ITERATIONS)
