# Any dirty slot may be written back, whether or not the epoch after its last update has completed
s/ & ~slot_wb_pending & slot_epoch_cleared;$/ \& ~slot_wb_pending;/
s/wb_state <= slot_epoch_cleared\[wb_slot\] ? WB_SELECT : WB_IDLE;/wb_state <= WB_SELECT;/
