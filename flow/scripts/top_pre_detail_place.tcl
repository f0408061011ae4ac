# SETUP REPAIR
# Floorplan sized the cells without wires, and the flow repairs setup next
# only after the tree. The message crossbar's arbitration and select, 11
# gates and 9 buffers mostly of size x1, then missed by 302 ps at placement.
# A capped setup repair here closes it, mostly by swapping cells to SLVT,
# and detailed placement legalizes what it adds.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -max_iterations $::env(HAZEBROUCK_PLACE_SETUP_ITERATIONS)
