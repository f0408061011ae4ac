# Marked blocks are written out at every epoch start, as if a FLUSH or DROP were always waiting
s/^  assign write_marked = epoch_late_seen || (dispatch_state == WAIT_DONE);$/  assign write_marked = epoch_late_seen || 1'b1;/
