# -----------------------------------------------------------------------------
# case_shift.sdc : static inputs in scan shift mode
# -----------------------------------------------------------------------------

# The tester holds both test pins high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# While shifting, scan_en selects the scan input of every scan flop, so the
# functional crossings between domains sample nothing. With all clocks in one
# phase, the trees' different insertion delays leave those crossings short of
# hold (tck into the port and core synchronizers, port_clk FIFO words and
# pointers into the core), so hold on the functional D inputs is removed for
# every pair of different clocks. Paths inside one clock keep their checks,
# which equal the functional ones, and the chains themselves cross domains
# only through lockup latches, whose paths keep every check.
set functional_data [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"] \
                         -filter "lib_pin_name == D"]
if {[llength $functional_data]} {
    foreach launch {core_clk port_clk tck} {
        foreach capture {core_clk port_clk tck} {
            if {$launch ne $capture} {
                set_false_path -hold -from [get_clocks $launch] -through $functional_data -to [get_clocks $capture]
            }
        }
    }
}
