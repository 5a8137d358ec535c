# -----------------------------------------------------------------------------
# pad_list.tcl : pad list view, checked against the specification
# -----------------------------------------------------------------------------
#
# openroad -no_init -no_splash -exit scripts/views/pad_list.tcl
#
#   VMC_DB        final database            build/flow/6_final.odb
#   VMC_PADS_CSV  CSV view                  build/views/vmc_chip_pads.csv
#   VMC_PADS_RST  table for the documents   doc/integration_pads.rst
#   VMC_SPEC      holds the pad order       doc/specification.rst
#   VMC_RUN       run named in the table    none
#
# A database already loaded with -db is used when VMC_DB is not set. If any
# check fails, nothing is written and the script exits 1.

set root [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name default} {
    global root
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [file normalize $::env($name)]
    }
    return [file join $root $default]
}

set csv_path  [setting VMC_PADS_CSV build/views/vmc_chip_pads.csv]
set rst_path  [setting VMC_PADS_RST doc/integration_pads.rst]
set spec_path [setting VMC_SPEC doc/specification.rst]

set failures 0

proc item {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# =============================================================================
# Database
# =============================================================================

if {[info exists ::env(VMC_DB)] || [ord::get_db_block] eq "NULL"} {
    set db_path [setting VMC_DB build/flow/6_final.odb]
    if {![file exists $db_path]} {
        puts "FAIL  no database at $db_path"
        exit 1
    }
    read_db $db_path
    set db_name [file tail $db_path]
} else {
    set db_name "the database given with -db"
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# =============================================================================
# Pads and their bond pads
# =============================================================================

set bond_master bondpad_70x70

set pads  {}
set bonds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $bond_master} {
        lappend bonds $inst
    } elseif {[$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
        lappend pads $inst
    }
}
item [expr {[llength $pads] == 86}] "[llength $pads] pad cells (86)"
item [expr {[llength $bonds] == [llength $pads]}] "[llength $bonds] $bond_master cells, one per pad"

proc pad_side {box} {
    global die
    set distances [dict create \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# Position along the side, counted west and east bottom to top, north and
# south left to right.
proc along {box side} {
    if {$side in {west east}} {
        return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Distance outwards from the pad's outer edge, negative inside the pad
proc outwards {pad_box bond_box side} {
    switch $side {
        west  { return [expr {[$pad_box xMin] - [$bond_box xMax]}] }
        east  { return [expr {[$bond_box xMin] - [$pad_box xMax]}] }
        south { return [expr {[$pad_box yMin] - [$bond_box yMax]}] }
        north { return [expr {[$bond_box yMin] - [$pad_box yMax]}] }
    }
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [$iterm getNet]
}

set supply_of_cell {
    sg13g2_IOPadVdd   VDD
    sg13g2_IOPadVss   VSS
    sg13g2_IOPadIOVdd IOVDD
    sg13g2_IOPadIOVss IOVSS
}

set rows {}
set used {}
set bond_gap_min {}
foreach pad $pads {
    set box    [$pad getBBox]
    set side   [pad_side $box]
    set centre [along $box $side]
    set cell   [[$pad getMaster] getName]

    # The bond pad sits outside the pad's outer edge, within its span
    set bond "NULL"
    set gap  {}
    foreach candidate $bonds {
        set bond_box [$candidate getBBox]
        set distance [outwards $box $bond_box $side]
        set offset   [expr {abs([along $bond_box $side] - $centre)}]
        if {$distance >= 0 && 2 * $offset < min([$box getDX], [$box getDY]) && ($gap eq "" || $distance < $gap)} {
            set bond $candidate
            set gap  $distance
        }
    }
    if {$bond eq "NULL"} {
        item 0 "[$pad getName]: no $bond_master outside it"
        continue
    }
    if {$bond in $used} {
        item 0 "[$pad getName]: [$bond getName] already serves another pad"
        continue
    }
    lappend used $bond

    set bond_box [$bond getBBox]
    set bond_x   [um [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]]
    set bond_y   [um [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]]
    switch $side {
        west  { set edge_gap [um [expr {[$bond_box xMin] - [$die xMin]}]] }
        east  { set edge_gap [um [expr {[$die xMax] - [$bond_box xMax]}]] }
        south { set edge_gap [um [expr {[$bond_box yMin] - [$die yMin]}]] }
        north { set edge_gap [um [expr {[$die yMax] - [$bond_box yMax]}]] }
    }
    if {$bond_gap_min eq "" || $edge_gap < $bond_gap_min} {
        set bond_gap_min $edge_gap
    }

    # Pin of a signal pad, or the supply net that its bond pad carries
    set bond_net [net_of $bond pad]
    set pad_net  [net_of $pad pad]
    if {$bond_net eq ""} {
        item 0 "[$bond getName] is connected to no net"
        continue
    }
    if {[dict exists $supply_of_cell $cell]} {
        set name [$bond_net getName]
        if {$name ne [dict get $supply_of_cell $cell] || [$bond_net getSigType] ni {POWER GROUND}} {
            item 0 "[$pad getName] ($cell) bonds to $name"
        }
    } else {
        set kind [expr {[[$pad getMaster] getType] eq "PAD_OUTPUT" ? "output" : "input"}]
        set bterms [expr {$pad_net eq "" ? {} : [$pad_net getBTerms]}]
        if {[llength $bterms] != 1 || $pad_net ne $bond_net} {
            item 0 "[$pad getName]: pad pin and [$bond getName] are not on one pin's net"
            continue
        }
        set name [[lindex $bterms 0] getName]
        set io   [string tolower [[lindex $bterms 0] getIoType]]
        if {$io ne $kind} {
            item 0 "[$pad getName]: $kind pad cell on $io pin $name"
        }
    }

    lappend rows [list $side $centre [$pad getName] $cell $bond_x $bond_y $name]
}

# =============================================================================
# Functions
# =============================================================================

set port_names {a A b B c C}
set scan_chain_base {a 0 b 4}

proc function_of {name} {
    global port_names scan_chain_base
    if {[regexp {^p([abc])_(req|rsp)_data\[(\d)\]$} $name -> port way bit]} {
        set text "port [dict get $port_names $port] [expr {$way eq "req" ? "request" : "response"}] data bit $bit"
        if {[dict exists $scan_chain_base $port] && $bit < 4} {
            set chain [expr {[dict get $scan_chain_base $port] + $bit}]
            append text ", scan [expr {$way eq "req" ? "in" : "out"}] of chain $chain"
        }
        return $text
    }
    if {[regexp {^p([abc])_(req_frame|rsp_frame|rdy)$} $name -> port signal]} {
        set what [dict get {req_frame "request frame" rsp_frame "response frame" rdy "ready"} $signal]
        return "port [dict get $port_names $port] $what"
    }
    set functions {
        core_clk  "core clock, 120 MHz"
        port_clk  "port clock, 40 MHz"
        tck       "TAP clock, up to 20 MHz"
        tms       "TAP mode select"
        tdi       "TAP data in"
        tdo       "TAP data out"
        trst_n    "TAP reset, active low"
        rst_n     "chip reset, active low"
        test_mode "scan test mode"
        scan_en   "scan shift enable"
        err_irq   "error interrupt"
        VDD       "core supply, 1.2 V"
        VSS       "core ground"
        IOVDD     "I/O supply, 3.3 V"
        IOVSS     "I/O ground"
    }
    if {[dict exists $functions $name]} {
        return [dict get $functions $name]
    }
    return ""
}

set listed {}
foreach row $rows {
    lassign $row side centre instance cell bond_x bond_y name
    set function [function_of $name]
    if {$function eq ""} {
        item 0 "$instance: no function known for $name"
    }
    lappend listed [list $side $centre $instance $cell $bond_x $bond_y $name $function]
}

# =============================================================================
# Order against the specification, Section 9.2
# =============================================================================

# The table's second column holds each side's pads in order, with bit ranges
# such as pa_rsp_data[0:3] and the count in parentheses at the end.
proc spec_order {path} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle

    set start [lsearch -regexp $lines {^9\.2 Pads\s*$}]
    if {$start < 0} {
        error "no Section 9.2 Pads in $path"
    }
    set rules {}
    for {set index $start} {$index < [llength $lines] && [llength $rules] < 3} {incr index} {
        if {[regexp {^=+ +=+\s*$} [lindex $lines $index]]} {
            lappend rules $index
        }
    }
    if {[llength $rules] < 3} {
        error "no pad table in Section 9.2 of $path"
    }
    regexp -indices {^=+ +} [lindex $lines [lindex $rules 0]] width
    set column [expr {[lindex $width 1] + 1}]

    set text {}
    set side ""
    foreach line [lrange $lines [expr {[lindex $rules 1] + 1}] [expr {[lindex $rules 2] - 1}]] {
        set head [string trim [string range $line 0 [expr {$column - 1}]]]
        if {$head ne ""} {
            set side [string tolower $head]
        }
        dict append text $side " [string range $line $column end]"
    }

    set order {}
    dict for {side pads} $text {
        set count ""
        regexp {\((\d+)\)\s*$} $pads -> count
        regsub {\(\d+\)\s*$} $pads "" pads
        set names {}
        foreach entry [split $pads ,] {
            set entry [string trim [string map {`` ""} $entry]]
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base first last]} {
                set step [expr {$last >= $first ? 1 : -1}]
                for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                    lappend names "$base\[$bit\]"
                }
            } elseif {$entry ne ""} {
                lappend names $entry
            }
        }
        if {$count ne "" && $count != [llength $names]} {
            error "Section 9.2 counts $count pads on the $side side but lists [llength $names]"
        }
        dict set order $side $names
    }
    return $order
}

if {[catch {spec_order $spec_path} expected]} {
    item 0 $expected
    set expected {}
}

set sides {west north east south}
set found {}
foreach side $sides {
    set on_side [lsearch -all -inline -index 0 $listed $side]
    dict set found $side [lsort -integer -index 1 $on_side]
}

foreach side $sides {
    set names [lmap row [dict get $found $side] {lindex $row 6}]
    if {![dict exists $expected $side]} {
        item 0 "$side side: no order in the specification"
        continue
    }
    set wanted [dict get $expected $side]
    set differences {}
    for {set index 0} {$index < max([llength $names], [llength $wanted])} {incr index} {
        set have [lindex $names $index]
        set want [lindex $wanted $index]
        if {$have ne $want} {
            lappend differences "[expr {$index + 1}]: $have, specified $want"
        }
    }
    item [expr {[llength $differences] == 0}] \
        "$side side: [llength $names] pads in the order of Section 9.2[expr {[llength $differences] ? " ([join $differences {; }])" : ""}]"
}

# =============================================================================
# Bond pad to seal ring
# =============================================================================

# The seal ring is drawn at the GDS stage and is not in the database, so its
# inner edge and the bond pad's passivation inset are taken from the kit's
# layouts. Pad.dR recommends 25 um for wedge bonding.
set seal_inner_edge   36.4
set passivation_inset 2.135
set pad_to_seal_min   25.0
set pad_to_seal [expr {round(($bond_gap_min + $passivation_inset - $seal_inner_edge) * 1000) / 1000.0}]
item [expr {$pad_to_seal >= $pad_to_seal_min}] \
    [format "bond pads %.3f um inside the die edge, opening %.3f um from the seal ring (%.0f or more)" \
         $bond_gap_min $pad_to_seal $pad_to_seal_min]

if {$failures} {
    puts "FAIL  pad list not written ($failures failed)"
    exit 1
}

# =============================================================================
# CSV view
# =============================================================================

file mkdir [file dirname $csv_path]
set handle [open $csv_path w]
puts $handle "side,position,instance,pad_cell,bond_x_um,bond_y_um,net,function"
foreach side $sides {
    set position 0
    foreach row [dict get $found $side] {
        lassign $row side centre instance cell bond_x bond_y name function
        incr position
        puts $handle [format {%s,%d,%s,%s,%.3f,%.3f,%s,"%s"} $side $position $instance $cell $bond_x $bond_y $name $function]
    }
}
close $handle
puts "wrote $csv_path"

# =============================================================================
# Table for the documents
# =============================================================================

set columns {5 3 18 19 8 8 47}
proc table_row {fields} {
    global columns
    set cells {}
    foreach field $fields width $columns {
        lappend cells [format "%-*s" $width $field]
    }
    return [string trimright [join $cells "  "]]
}
set rule [table_row [lmap width $columns {string repeat = $width}]]

proc thousands {value} {
    lassign [split [format %.3f $value] .] digits fraction
    while {[regsub {^(\d+)(\d{3})} $digits {\1,\2} digits]} {}
    set fraction [string trimright $fraction 0]
    return [expr {$fraction eq "" ? $digits : "$digits.$fraction"}]
}

set source $db_name
if {[info exists ::env(VMC_RUN)] && $::env(VMC_RUN) ne ""} {
    set source "$db_name, $::env(VMC_RUN)"
}
set die_size "[thousands [um [$die dx]]] x [thousands [um [$die dy]]] um"

set handle [open $rst_path w]
puts $handle ".. Generated by openroad -no_init -no_splash -exit scripts/views/pad_list.tcl from $source. Do not edit."
puts $handle ""
puts $handle "The pads of the final database ($source, die $die_size) are listed below in order along"
puts $handle "each side, west and east from bottom to top and north and south from left to right. Bond pad"
puts $handle "centres are given in um from the lower left corner of the die. The bond pad cells lie"
puts $handle [format "%.3f um inside the die edge, which places their passivation opening %.3f um from the inner" \
                  $bond_gap_min $pad_to_seal]
puts $handle "edge of the seal ring."
puts $handle ""
puts $handle $rule
puts $handle [table_row {Side No. {Pin or net} {Pad cell} {x (um)} {y (um)} Function}]
puts $handle $rule
foreach side $sides {
    set position 0
    foreach row [dict get $found $side] {
        lassign $row side centre instance cell bond_x bond_y name function
        incr position
        set pin [expr {[string match {*[a-z]*} $name] ? "``$name``" : $name}]
        puts $handle [table_row [list [string totitle $side] $position $pin $cell \
                                    [format %.3f $bond_x] [format %.3f $bond_y] $function]]
    }
}
puts $handle $rule
close $handle
puts "wrote $rst_path"
