# SUPPLIES
set power_net VPWR
set ground_net VGND

# STRAPS
set rail_width 0.48
set rail_pitch 5.44
set met4_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6

# SUPPLY PINS
# Length of the pin at each met5 strap end, in um.
set pin_length 2.0
