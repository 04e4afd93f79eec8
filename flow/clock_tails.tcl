# ==============================================================================
# clock_tails.tcl  Late clock branches sized up on the extracted layout
# ==============================================================================

# The tree builder balances its branches with small cells, sized on the
# placement estimate. Once routed, some of these branches come out late:
# on R61 clk_div2's last 141 registers stood 0.1 to 0.18 ns behind its mean
# behind a clkinv_2, an inv_4 and an inv_12 at 0.41 ns slew, and clk_core's
# latest registers behind a buf_2 in the third level. Here the tree cells
# on the paths to the latest registers are sized up, one cell at a time, on
# the first extraction. A change is kept only when the clock's latest
# register comes earlier, or stays and the registers within 80 ps of it come
# earlier by 20 ps in sum. For clk_core it must also leave the earliest
# register where it was: on R63 the sizing took clk_core's latest register
# from 4.281 to 4.166 ns but its earliest ones earlier too, and the crossing
# pairs, which pair early lane registers with late clk_div2 ones, grew. Times
# are the clock report's, the mean of early and late arrival.

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

set ::tail_ladders {
    inv    {1 2 4 6 8 12 16}
    clkinv {1 2 4 8 16}
    buf    {1 2 4 6 8 12 16}
    clkbuf {1 2 4 8 16}
}

proc tail_larger {master} {
    if {![regexp {^sky130_fd_sc_hd__(inv|clkinv|buf|clkbuf)_(\d+)$} $master -> kind size]} {
        return {}
    }
    set ladder [dict get $::tail_ladders $kind]
    set index [lsearch $ladder $size]
    lmap size [lrange $ladder [expr {$index + 1}] [expr {$index + 2}]] {
        string cat sky130_fd_sc_hd__ $kind _ $size
    }
}

# ------------------------------------------------------------------------------
# Registers and paths
# ------------------------------------------------------------------------------

proc tail_insertion {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Rising-edge register clock pins of a clock, the divider and macros left out
proc tail_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^u_clkgen\.div[24]_q} [get_full_name $cell]] || [get_property $cell is_macro]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# The builder's cells from a register up to its clock's root, through the
# lane clock gates, which are not sized. The root muxes, the divider and the
# alignment chains end the walk.
proc tail_path {pin} {
    set cells {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            lappend cells $inst
            set net [[$inst findITerm A] getNet]
        } elseif {[string match *dlclkp_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $cells
}

proc tail_score {pins} {
    set times [lmap pin $pins {tail_insertion $pin}]
    set latest [tcl::mathfunc::max {*}$times]
    set tail 0.0
    foreach time $times {
        if {$time > $latest - 0.08} {
            set tail [expr {$tail + $time - $latest + 0.08}]
        }
    }
    list $latest $tail $times [tcl::mathfunc::min {*}$times]
}

proc tail_better {new old keep_earliest} {
    lassign $new new_latest new_tail times new_earliest
    lassign $old old_latest old_tail times old_earliest
    if {$keep_earliest && $new_earliest < $old_earliest - 0.002} {
        return 0
    }
    expr {$new_latest < $old_latest - 0.001 ||
          ($new_latest <= $old_latest + 0.001 && $new_tail < $old_tail - 0.02)}
}

# Cells on the paths of the latest registers of eight different leaves
proc tail_candidates {pins times} {
    set leaves {}
    set cells {}
    foreach index [lsort -real -decreasing -indices $times] {
        set path [tail_path [lindex $pins $index]]
        if {![llength $path]} {
            continue
        }
        set leaf [[lindex $path 0] getName]
        if {[dict exists $leaves $leaf]} {
            continue
        }
        dict set leaves $leaf 1
        foreach inst $path {
            if {$inst ni $cells} {
                lappend cells $inst
            }
        }
        if {[dict size $leaves] >= 8} {
            break
        }
    }
    return $cells
}

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------

proc size_tail {clock} {
    set keep_earliest [expr {$clock eq "clk_core"}]
    set pins [tail_pins $clock]
    set score [tail_score $pins]
    set before [lindex $score 0]
    set changes 0
    for {set round 0} {$round < 40} {incr round} {
        set best {}
        foreach inst [tail_candidates $pins [lindex $score 2]] {
            set master [[$inst getMaster] getName]
            foreach larger [tail_larger $master] {
                replace_cell [$inst getName] $larger
                set trial [tail_score $pins]
                if {[tail_better $trial $score $keep_earliest] &&
                    ($best eq "" || [tail_better $trial [lindex $best 2] $keep_earliest])} {
                    set best [list $inst $larger $trial]
                }
            }
            replace_cell [$inst getName] $master
        }
        if {$best eq ""} {
            break
        }
        lassign $best inst larger score
        replace_cell [$inst getName] $larger
        incr changes
    }
    format "tails    %-8s latest register %.3f ns to %.3f ns, %d cells sized up" \
        $clock $before [lindex $score 0] $changes
}
