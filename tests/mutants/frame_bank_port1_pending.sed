# frame bank 1 port1_read_pending stuck at 1 where it is read, the other
# banks as written
rtl/frame_bank.sv s/^module frame_bank \(/module frame_bank #(parameter bit PORT1_PENDING_STUCK = 1'b0) (/
rtl/frame_bank.sv s/^(\s*)if \(port1_read_pending\) begin/\1if (PORT1_PENDING_STUCK || port1_read_pending) begin/
rtl/position_decoder.sv s/^(\s*)frame_bank u_bank \(/\1frame_bank #(.PORT1_PENDING_STUCK(b == 1)) u_bank (/
