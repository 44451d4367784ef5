# End a link's SEND state one bit after the frame
s/if (tx_index == FRAME_BITS) begin/if (tx_index == FRAME_BITS + 7'd1) begin/
