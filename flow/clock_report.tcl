# -----------------------------------------------------------------------------
# clock_report.tcl : register arrivals and port skew per clock
# -----------------------------------------------------------------------------

# The arrivals are measured as sign-off measures them.
source /opt/signoff/sdc.tcl

# Registers that capture from an input port or launch to an output port
proc port_registers {ports} {
    set found {}
    foreach port [get_ports -quiet $ports] {
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -group_path_count 100 -endpoint_path_count 1]
            set side  endpoint
        } else {
            set paths [find_timing_paths -to $port -group_path_count 100 -endpoint_path_count 1]
            set side  startpoint
        }
        foreach path $paths {
            set pin [get_property $path $side]
            if {[get_property $pin is_port]} {
                continue
            }
            dict set found [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return [dict keys $found]
}

# Arrivals as sign-off takes them: the mean of every register of a clock at
# each corner, the spread, and the port registers' largest distance from the
# mean. Macro clock pins and clock gates are no sinks here.
proc report_clock_arrivals {clock ports} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        puts "arrivals $clock: clock is ideal"
        return
    }
    set at_ports [port_registers $ports]
    foreach corner [dict keys $means] {
        set mean [dict get $means $corner]
        set low  1e9
        set high -1e9
        set worst 0.0
        set worst_pin ""
        set counted 0
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} {
                continue
            }
            set time [dict get $corners $corner]
            set low  [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
            if {[get_full_name [$pin instance]] in $at_ports} {
                incr counted
                if {abs($time - $mean) > $worst} {
                    set worst [expr {abs($time - $mean)}]
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        puts [format "arrivals %-8s %-5s %5d sinks  mean %6.3f  min %6.3f  max %6.3f ns  %4d port registers, worst %6.3f ns off (%s)" \
                  $name $corner [dict size $pins] [expr {$mean * 1e9}] [expr {$low * 1e9}] [expr {$high * 1e9}] \
                  $counted [expr {$worst * 1e9}] $worst_pin]
    }
}

# Sign-off holds register clock pins to 150 ps at the typical corner, which
# reads about 0.9 times the slow corner on this tree.
proc report_clock_pin_slew {} {
    set worst 0.0
    set worst_pin ""
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property [get_pins [get_full_name $pin]] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "clock pin slew: worst %.3f ns at the slow corner (%s)" $worst $worst_pin]
}

proc report_all_clock_arrivals {} {
    report_clock_arrivals port_clk {pa_* pb_* pc_*}
    report_clock_arrivals core_clk {}
    report_clock_arrivals tck      {tms tdi tdo}
    report_clock_pin_slew
}
