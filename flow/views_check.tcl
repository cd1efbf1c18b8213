set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set views $::env(VIEWS_BUILD)
set macros $::env(VIEWS_MACROS)
set corners {slow typical fast}
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# ABSTRACT
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $views/position_decoder.lef
set master [[ord::get_db] findMaster position_decoder]
if {$master eq "NULL"} {
    puts "FAIL no macro position_decoder in $views/position_decoder.lef"
    puts "VIEWS CHECK FAIL"
    exit 1
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "lef: %s, %.0f x %.0f um, %d pins" [$master getName] \
          [expr {double($width) / $micron}] [expr {double($height) / $micron}] [llength [$master getMTerms]]]

# Signal pins on the north and west edges, supplies on met5 at the west and
# east ends of the straps.
set lef_pins {}
set sides {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {!$supply} { dict set lef_pins $name [string tolower [$mterm getIoType]] }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                set side [expr {[$box xMin] == 0 ? "west" : ([$box xMax] == $width ? "east" : "inside")}]
                if {$layer ne "met5" || $side eq "inside"} { fail "supply pin $name on $layer $side" }
            } else {
                set side [expr {[$box yMax] == $height ? "north" : ([$box xMin] == 0 ? "west" : "other")}]
                if {$side eq "other"} { fail "pin $name is on neither the north nor the west edge" }
            }
            dict incr sides "$side $layer [expr {$supply ? "supply" : "signal"}]"
        }
    }
}
dict for {side count} $sides { puts "lef: $count pin shapes on the $side" }

# Obstructions over the whole outline on met1 to met4.
set blocked {}
foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
puts "lef: obstructions over the whole outline on [lsort -unique $blocked]"
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $blocked} { fail "no obstruction over the whole outline on $layer" }
}

# TIMING MODELS
# Every corner's model times a wrapper that holds one copy of the block, with
# the clock edge at the pin at 0, zero port delays and no load, so that the
# arcs show as they are: clock to output and the setup and hold of the inputs.
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/position_decoder_$corner.lib
}
foreach corner $corners {
    set cell [get_lib_cells -quiet position_decoder_$corner/position_decoder]
    if {$cell eq ""} {
        fail "$views/position_decoder_$corner.lib holds no cell position_decoder"
        continue
    }
    set liberty_pins {}
    foreach pin [get_lib_pins -quiet position_decoder_$corner/position_decoder/*] {
        set name [get_name $pin]
        if {$name in {VPWR VGND} || [llength [dict filter $lef_pins key "$name\\\[*"]]} continue
        dict set liberty_pins $name [get_property $pin direction]
    }
    set missing [lmap name [dict keys $lef_pins] { expr {[dict exists $liberty_pins $name] ? [continue] : $name} }]
    set extra [lmap name [dict keys $liberty_pins] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
    set turned [lmap name [dict keys $lef_pins] {
        expr {[dict exists $liberty_pins $name] && [dict get $liberty_pins $name] ne [dict get $lef_pins $name] ? $name : [continue]}
    }]
    puts "pins: $corner model [dict size $liberty_pins], LEF [dict size $lef_pins],\
          [llength $missing] missing, [llength $extra] extra, [llength $turned] of another direction"
    if {[llength $missing] || [llength $extra] || [llength $turned]} {
        fail "$corner model pins differ from the LEF: [lrange [concat $missing $extra $turned] 0 9]"
    }
}

# The wrapper's ports are buses where the model's pins are, because the timer
# groups bit pins of one name into a bus.
set buses {}
set widths {}
dict for {name direction} $lef_pins {
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> name bit]} { set bit -1 }
    dict set buses $name $direction
    dict set widths $name [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
}
set wrapper $views/check_wrapper.v
set channel [open $wrapper w]
puts $channel "module position_decoder_wrapper ([join [dict keys $buses] {, }]);"
dict for {name direction} $buses {
    set width [dict get $widths $name]
    puts $channel [format "  %s %s%s;" $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}] $name]
}
puts $channel "  position_decoder u_block ([join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design position_decoder_wrapper

create_clock -name clk -period 9.615 [get_ports clk]
create_clock -name axi_clk -period 19.23 -waveform {0 9.615} [get_ports axi_clk]
# With ideal clocks the timer takes the model's clock tree delay off every
# arc, and takes it from the first model read at every corner, so the clocks
# are propagated.
set_propagated_clock [all_clocks]

# Each group of ports on its own clock, as in the SDC. With zero delays the
# slack gives the arc: setup is the period less the slack, hold is the
# negative slack, and a clock to output is the period less the setup slack or
# the hold slack itself.
set groups {
    pixel clk {pix_data* pix_valid pix_frame_start pix_line_end} {pix_ready}
    axi axi_clk {s_axi_*} {s_axi_*}
    position clk {} {pos_data* pos_valid}
    scan clk {scan_en scan_in*} {scan_out*}
}
foreach {group clock group_inputs group_outputs} $groups {
    if {[llength $group_inputs]} {
        set_input_delay 0 -clock $clock [get_ports $group_inputs -filter "direction == input"]
    }
    set_output_delay 0 -clock $clock [get_ports $group_outputs -filter "direction == output"]
}

proc slacks {corner side from to} {
    lmap path [find_timing_paths -path_delay $side -corner $corner -from $from -to $to \
                   -group_path_count 100000 -endpoint_path_count 1] { get_property $path slack }
}

array set figures {}
foreach corner $corners {
    foreach {group clock group_inputs group_outputs} $groups {
        set period [get_property [get_clocks $clock] period]
        set line [format "corner %-7s %-8s" $corner $group]
        set out [get_ports $group_outputs -filter "direction == output"]
        set late [slacks $corner max [get_clocks $clock] $out]
        set early [slacks $corner min [get_clocks $clock] $out]
        if {[llength $late] == 0 || [llength $early] == 0} {
            fail "$corner: no clock to output arc on the $group outputs"
        } else {
            set figures($corner,$group,output) [expr {$period - [tcl::mathfunc::min {*}$late]}]
            append line [format "  clock to output %6.3f to %6.3f ns (%d)" [tcl::mathfunc::min {*}$early] \
                             $figures($corner,$group,output) [llength $late]]
        }
        if {[llength $group_inputs]} {
            set in [get_ports $group_inputs -filter "direction == input"]
            set late [slacks $corner max $in [get_clocks $clock]]
            set early [slacks $corner min $in [get_clocks $clock]]
            if {[llength $late] == 0 || [llength $early] == 0} {
                fail "$corner: no setup or hold arc on the $group inputs"
            } else {
                set figures($corner,$group,setup) [expr {$period - [tcl::mathfunc::min {*}$late]}]
                append line [format "  setup %6.3f ns  hold %6.3f ns (%d)" $figures($corner,$group,setup) \
                                 [expr {-[tcl::mathfunc::min {*}$early]}] [llength $late]]
            }
        }
        puts $line
    }
}

# Insertion delay of each clock inside the block, as the models give it at the
# smallest input slew.
foreach corner $corners {
    set channel [open $views/position_decoder_$corner.lib r]
    set text [read $channel]
    close $channel
    foreach clock {clk axi_clk} {
        set pin [string first "pin(\"$clock\")" $text]
        set tree [string first max_clock_tree_path $text $pin]
        if {$pin < 0 || $tree < 0 || ![regexp -start $tree {values\("([-0-9.]+)} $text -> insertion]} {
            fail "$corner model gives no clock tree delay for $clock"
            continue
        }
        puts [format "model %-8s insertion at %-7s %6.3f ns" $clock $corner $insertion]
        set insertions($corner,$clock) $insertion
    }
}

# The fast model must be faster than the slow one, with typical between them
# on the clock to output. A setup arc is the input's path less the clock
# tree inside, and both shrink at the fast corner, so the setup value itself
# can order either way; the input's path, setup plus insertion, must be
# shorter at the fast corner.
foreach name [lsort [array names figures slow,*]] {
    lassign [split $name ,] - group kind
    set slow $figures(slow,$group,$kind)
    set typical $figures(typical,$group,$kind)
    set fast $figures(fast,$group,$kind)
    puts [format "model %-8s %-6s slow %6.3f  typical %6.3f  fast %6.3f ns" $group $kind $slow $typical $fast]
    if {$kind eq "output" && !($fast < $slow)} { fail "$group $kind is not faster at the fast corner" }
    if {$kind eq "output" && !($fast < $typical && $typical < $slow)} { fail "$group $kind at typical is not between" }
    if {$kind eq "output" && ($fast <= 0.0 || $slow >= 9.615)} { fail "$group clock to output out of range" }
    if {$kind eq "setup"} {
        set clock [expr {$group eq "axi" ? "axi_clk" : "clk"}]
        if {![info exists insertions(slow,$clock)] || ![info exists insertions(fast,$clock)]} {
            fail "$group setup: no insertion delay of $clock to compare with"
        } elseif {!($fast + $insertions(fast,$clock) < $slow + $insertions(slow,$clock))} {
            fail "$group input path is not shorter at the fast corner"
        }
        if {abs($slow) >= 9.615} { fail "$group setup out of range" }
    }
}

if {$failures} {
    puts "VIEWS CHECK FAIL ($failures)"
    exit 1
}
puts "VIEWS CHECK PASS"
