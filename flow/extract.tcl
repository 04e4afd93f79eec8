# ==============================================================================
# extract.tcl  Parasitics of a routed DEF at one corner
# ==============================================================================

proc fail {message} {
    puts "extract: $message"
    exit 1
}

set corner $::env(EXTRACT_CORNER)
set rule_sets {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $rule_sets $corner]} {
    fail "unknown corner $corner, expected one of [dict keys $rule_sets]"
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rule_sets $corner].calibre
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
set lefs [list $platform/sky130_fd_sc_hd.tlef $platform/sky130_fd_sc_hd_merged.lef \
              $::env(CEQ_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
foreach file [concat $lefs [list $rules $::env(EXTRACT_DEF)]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The layout is read back from its DEF with the platform's LEFs, as sign-off
# reads it
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ------------------------------------------------------------------------------
# Cut resistances
# ------------------------------------------------------------------------------

# The platform's LEF gives no cut resistances, so the kit's nominal ones are
# read from its technology LEF and set at every corner, as sign-off does.
set tech_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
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
                    fail "unread resistance of cut layer $layer in $tech_lef: $line"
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
        fail "$tech_lef gives no resistance for cut layer $layer"
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL" || $tech_layer eq ""} {
        fail "the layout has no cut layer $layer"
    }
    $tech_layer setResistance [dict get $cuts $layer]
    puts [format "extract: cut %-5s %6.2f ohm" $layer [$tech_layer getResistance]]
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {!$routed} {
    fail "[file tail $::env(EXTRACT_DEF)] holds no routed net"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF).new
file rename -force $::env(EXTRACT_SPEF).new $::env(EXTRACT_SPEF)
puts "extract: $corner, [file tail $rules], $routed routed nets, [file tail $::env(EXTRACT_SPEF)]"
