# window_decoder decode_ok stuck at 1 in every cycle but its load
rtl/window_decoder.sv s/^(\s*)if \(finish\) begin/\1decode_ok <= 1'b1;\n\1if (finish) begin/
