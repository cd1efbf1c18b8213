# bit_sampler read stuck at 1 after reset, which the frame banks' port 1 pins show
rtl/bit_sampler.sv s/^(\s*)read(\s*)<= take_new && new_in_frame;/\1read\2<= 1'b1;/
