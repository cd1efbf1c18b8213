# bit_sampler idle stuck at 1, its reset value
rtl/bit_sampler.sv s/^(\s*)idle(\s*)<= waiting_next && !cells_valid_next;/\1idle\2<= 1'b1;/
