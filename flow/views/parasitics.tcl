# ==============================================================================
# parasitics.tcl  Extracted SPEF of one corner
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Cut resistances
# ------------------------------------------------------------------------------

# Sign-off extracts with the kit's nominal cut resistances at every corner.
# The database holds the platform's, which are lower on via3 and via4 (0.38
# and 0.006 ohm against 3.41 and 0.38). With those, the clock arrivals of the
# views came out 0.06 to 0.25 ns below sign-off's on R43, while arrivals read
# from sign-off's own parasitics agreed with its figures within 5 ps. The
# values are read from the kit's nominal technology LEF; a cut layer that the
# LEF gives no resistance, or that the database lacks, stops the session.
set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set stream [open $tech_lef]
set layer ""
set is_cut 0
set cuts [dict create]
while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER {
            set layer [lindex $words 1]
            set is_cut 0
        }
        TYPE {
            set is_cut [expr {[lindex $words 1] eq "CUT"}]
        }
        RESISTANCE {
            if {$is_cut && $layer ne ""} {
                if {[llength $words] != 3 || ![string is double -strict [lindex $words 1]]} {
                    close $stream
                    error "unread resistance of cut layer $layer in $tech_lef: $line"
                }
                dict set cuts $layer [lindex $words 1]
            }
        }
        END {
            if {[lindex $words 1] eq $layer} {
                set layer ""
                set is_cut 0
            }
        }
    }
}
close $stream

foreach layer {mcon via via2 via3 via4} {
    if {![dict exists $cuts $layer]} {
        error "$tech_lef gives no resistance for cut layer $layer"
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL" || $tech_layer eq ""} {
        error "the database has no cut layer $layer"
    }
    puts [format "cut %-5s %8.4f ohm in the database, %8.4f ohm from the kit" $layer \
              [$tech_layer getResistance] [dict get $cuts $layer]]
    $tech_layer setResistance [dict get $cuts $layer]
}

extract_parasitics -ext_model_file $rules
write_spef $::env(VIEWS_SPEF)
