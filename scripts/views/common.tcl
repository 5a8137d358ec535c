# -----------------------------------------------------------------------------
# common.tcl : corners and headers of the view scripts
# -----------------------------------------------------------------------------

set views_dir    [file dirname [file normalize [info script]]]
set root_dir     [file normalize [file join $views_dir .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_lib_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
source $root_dir/flow/settings.tcl

# =============================================================================
# Corners
# =============================================================================

# Cells and SRAMs as the flow reads them, pads as sign-off's [[corner]] list
# gives them. The SRAMs have no -40 C view; their fast one is at -55 C. The
# wires are those of the flow's settings for the corner's role.
set corner_libs {
    slow_1p08V_125C {cells slow_1p08V_125C  pads slow_1p08V_3p0V_125C  sram slow_1p08V_125C  wires slow}
    typ_1p20V_25C   {cells typ_1p20V_25C    pads typ_1p2V_3p3V_25C     sram typ_1p20V_25C    wires typical}
    fast_1p32V_m40C {cells fast_1p32V_m40C  pads fast_1p32V_3p6V_m40C  sram fast_1p32V_m55C  wires fast}
}

proc wire_scale {corner} {
    return [dict get $::wire_cap_scale [dict get $::corner_libs $corner wires]]
}

# One corner per session: with two loaded, write_timing_model gave the fast
# model the slow corner's delays.
proc read_corner {corner} {
    global corner_libs platform_dir io_lib_dir sram_lib_dir sram_masters
    if {![dict exists $corner_libs $corner]} {
        error "no corner $corner; known are [dict keys $corner_libs]"
    }
    set libs [dict get $corner_libs $corner]
    define_corners $corner
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $libs cells].lib
    read_liberty -corner $corner $io_lib_dir/sg13g2_io_[dict get $libs pads].lib
    foreach master $sram_masters {
        read_liberty -corner $corner $sram_lib_dir/${master}_[dict get $libs sram].lib
    }
}

# =============================================================================
# Generated-file header
# =============================================================================

# Names the database by file name and digest, never by path, so that a
# rebuild from the same database gives the same bytes.
proc database_name {database} {
    set digest [lindex [exec sha256sum $database] 0]
    return "[file tail $database] (sha256 $digest)"
}

proc write_with_header {draft target lines} {
    set source [open $draft]
    set body [read $source]
    close $source
    set handle [open $target w]
    puts -nonewline $handle [join $lines \n]\n$body
    close $handle
    file delete $draft
}
