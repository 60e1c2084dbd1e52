# Input ready register left out of the reset
/^[[:space:]]*in_ready[[:space:]]*<=[[:space:]]*1'b0;/d
