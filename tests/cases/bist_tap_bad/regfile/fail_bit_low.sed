# The fail bit of column 0 of port 0's outbound FIFO never reaches the status register
s/outbound_fail_seen\[3:0\]};$/outbound_fail_seen[3:1], 1'b0};/
