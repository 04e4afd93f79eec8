# ==============================================================================
# clock_trims.tcl  Trunk groups trimmed on the extracted layout
# ==============================================================================

# The clock tree script trims the trunk groups on the placement estimate,
# which read their arrivals 0.0 to 0.42 ns early against sign-off's
# extraction, about 0.09 ns for each millimetre of trunk (record R52). The
# routed layout's groups are therefore trimmed again here, on its extraction
# at ss, with delay cells ahead of each tap or gate and then with the tap's
# size. Times are late arrivals, with the constraints' 5% derate.

# ------------------------------------------------------------------------------
# Aims
# ------------------------------------------------------------------------------

# clk_core's latest register stays within 4.10 ns late, 3.90 ns in the clock
# report's terms (mean of early and late arrival), and the crossing groups of
# clk_div2 within 0.45 ns late of every clk_core group and of clk_div2's
# latest register. Each limit of 0.6 ns thus keeps 0.1 ns for the spread of
# the groups and the trims' own error.
set ::trim_core_limit    4.10
set ::trim_crossing_gap  0.45
set ::trim_domain_gap    0.45
set ::trim_tolerance     0.04

# Delay cells with their delay at ss ahead of a clkbuf_16, from an edge of
# 0.3 ns, as the kit's tables give them
set ::trim_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 1.00
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.60
    sky130_fd_sc_hd__clkdlybuf4s18_2 0.45
    sky130_fd_sc_hd__clkbuf_8        0.30
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

proc trim_output {inst} {
    foreach name {X Y GCLK} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} {
            return $pin
        }
    }
    return NULL
}

# Register clock pins below a net, through buffers, inverters and gates
proc trim_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[dict exists $::trim_pins $iterm]} {
            lappend sinks [dict get $::trim_pins $iterm]
            continue
        }
        set output [trim_output [$iterm getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[trim_sinks [$output getNet]]
        }
    }
    return $sinks
}

# Each tap of a trunk and each lane clock gate, with its clock, the pin that
# the trim goes ahead of, and its registers
proc trim_groups {} {
    set ::trim_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set ::trim_pins [sta::sta_to_db_pin $pin] $pin
    }
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^clock_(tap|region)_(clk_core|clk_div2|clk_div4)_\d+$} $name -> kind clock]} {
            set input [$inst findITerm A]
        } elseif {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            set kind gate
            set clock clk_core
            set input [$inst findITerm CLK]
        } else {
            continue
        }
        set sinks [trim_sinks [[trim_output $inst] getNet]]
        if {![llength $sinks]} {
            error "clock_trims: $name drives no register"
        }
        lappend groups [list $clock $inst $input $sinks $kind]
    }

    # The released distribution has no trunks, and its gates are not trimmed
    if {![llength [lsearch -all -index 4 $groups tap]] && ![llength [lsearch -all -index 4 $groups region]]} {
        return {}
    }
    return $groups
}

proc trim_mean {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}
}

# The aim of each clock from the groups' arrivals as they stand, by the rules
# of the clock tree script with this file's gaps. A divided clock's crossing
# groups (taps) go to their latest, and no earlier than trim_domain_gap before
# its latest other group (region). clk_core goes to its latest group, and no
# earlier than trim_crossing_gap before either divided clock's aim.
proc trim_latest_group {groups clock kinds} {
    set latest 0.0
    foreach group $groups {
        lassign $group group_clock inst input sinks kind
        if {$group_clock eq $clock && $kind in $kinds} {
            set latest [expr {max($latest, [trim_mean $sinks])}]
        }
    }
    return $latest
}

# Where a divided clock has no region groups (CLOCK_TRUNKS = 2), the latest of
# its registers outside the groups, on the builder's tree from its mux, stands
# in for the latest region group.
proc trim_latest_other {groups clock} {
    set grouped [dict create]
    foreach group $groups {
        foreach pin [lindex $group 3] {
            dict set grouped [get_full_name $pin] 1
        }
    }
    set latest 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro] && ![dict exists $grouped [get_full_name $pin]]} {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return $latest
}

proc trim_aims {groups} {
    foreach clock {clk_div2 clk_div4} {
        set other [trim_latest_group $groups $clock region]
        if {![llength [lsearch -all -index 4 [lsearch -all -inline -index 0 $groups $clock] region]]} {
            set other [trim_latest_other $groups $clock]
        }
        dict set aims $clock [expr {max([trim_latest_group $groups $clock tap], $other - $::trim_domain_gap)}]
    }
    dict set aims clk_core [expr {max([trim_latest_group $groups clk_core {tap gate}],
                                      [dict get $aims clk_div2] - $::trim_crossing_gap,
                                      [dict get $aims clk_div4] - $::trim_crossing_gap)}]
    dict set aims clk_div4 [expr {max([dict get $aims clk_div4], [dict get $aims clk_core])}]
    return $aims
}

# ------------------------------------------------------------------------------
# Trims
# ------------------------------------------------------------------------------

# First round: delay cells ahead of the group, the largest first, up to the
# shortfall. What is left below the smallest cell is trimmed by the tap's
# size in the second round.
set ::trim_count 0
proc trim_delay {groups aims} {
    set added 0
    foreach group $groups {
        lassign $group clock inst input sinks kind
        set short [expr {[dict get $aims $clock] - [trim_mean $sinks]}]
        set chain {}
        foreach {master delay} $::trim_cells {
            while {$short >= $delay - $::trim_tolerance} {
                lappend chain $master
                set short [expr {$short - $delay}]
            }
        }
        lassign [$input getAvgXY] found x y
        foreach master $chain {
            set cell [insert_buffer -buffer_cell $master -load_pins [list [sta::db_to_sta_pin $input]] \
                          -location [list [expr {$x / 1000.0 - 8.0}] [expr {$y / 1000.0}]] \
                          -buffer_name clock_trim_$::trim_count -net_name clock_trim_net_$::trim_count]
            set_dont_touch $cell
            incr ::trim_count
            incr added
        }
    }
    return $added
}

# Second round: a tap that is still short is made smaller, clkbuf_8 or
# clkbuf_4, whichever comes nearest the aim without passing it by more than
# the tolerance. Gates keep their size.
proc trim_size {groups aims} {
    set resized 0
    foreach group $groups {
        lassign $group clock inst input sinks
        set aim [dict get $aims $clock]
        if {[string match clock_*_* [$inst getName]] && $aim - [trim_mean $sinks] > $::trim_tolerance} {
            set best [[$inst getMaster] getName]
            set best_gap [expr {abs($aim - [trim_mean $sinks])}]
            foreach master {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                set gap [expr {$aim - [trim_mean $sinks]}]
                if {$gap > -$::trim_tolerance && abs($gap) < $best_gap} {
                    set best $master
                    set best_gap [expr {abs($gap)}]
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $best]
            if {$best ne "sky130_fd_sc_hd__clkbuf_16"} {
                incr resized
            }
        }
    }
    return $resized
}

proc trim_summary {label groups aims} {
    set parts {}
    foreach clock {clk_core clk_div2 clk_div4} {
        set means {}
        foreach group $groups {
            if {[lindex $group 0] eq $clock} {
                lappend means [trim_mean [lindex $group 3]]
            }
        }
        if {![llength $means]} {
            lappend parts [format "%s none (aim %.3f)" $clock [dict get $aims $clock]]
            continue
        }
        lappend parts [format "%s %.3f to %.3f (aim %.3f)" $clock [tcl::mathfunc::min {*}$means] \
                           [tcl::mathfunc::max {*}$means] [dict get $aims $clock]]
    }
    format "%-8s groups %s" $label [join $parts ", "]
}
