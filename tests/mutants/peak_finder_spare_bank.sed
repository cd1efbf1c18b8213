# peak_finder spare_bank constant 4'b0001 turned into 4'b0000, so port 1 of
# all four map banks is read
rtl/peak_finder.sv s/^(\s*)assign spare_bank(\s*)= 4'b0001 << \(up_bank \+ 2'd3\);/\1assign spare_bank\2= 4'b0000 << (up_bank + 2'd3);/
