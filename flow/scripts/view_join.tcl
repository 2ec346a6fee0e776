# Timing view joined over clock slews
# Sourced after the design, its libraries, SDC and parasitics are read: view_cell, view_out,
# view_report, view_slews and view_derate name the cell, the files and the settings.

# Clock ports and data inputs
set clock_ports {}
foreach clk [all_clocks] {
    foreach src [get_property $clk sources] {
        lappend clock_ports [get_full_name $src]
    }
}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
        lappend inputs $port
    }
}

# Worst slack from each input edge to a pin inside, min and max
proc input_slacks {inputs} {
    set slacks [dict create]
    foreach port $inputs {
        foreach rf {rise fall} {
            foreach delay {min max} {
                set ends [find_timing_paths -${rf}_from $port -path_delay $delay \
                              -group_path_count 20 -endpoint_path_count 1]
                foreach end $ends {
                    if {[string first / [get_full_name [get_property $end endpoint]]] >= 0} {
                        dict set slacks [get_full_name $port] $rf $delay [get_property $end slack]
                        break
                    }
                }
            }
        }
    }
    return $slacks
}

# One model at each clock slew
# write_timing_model writes scalar checks and load-only delay tables for one slew at the clock
# port, where the top's wire can bring 100 ps. Each model is written at one slew of the list and
# the arcs from the clock are joined into tables over the clock pin's transition below.
# write_timing_model also leaves set_timing_derate out, and the top derates only the view's delay
# arcs, never its checks, so each input's checks are moved by what the derates cost its worst
# path inside: the slack without them less the slack with them.
set slews $view_slews
set files {}
foreach slew $slews {
    set_input_transition $slew [get_ports $clock_ports]
    set file [file rootname $view_out].slew$slew.lib
    write_timing_model -library_name [file rootname [file tail $view_out]] -cell_name $view_cell $file
    lappend files $file
}

# Inputs without an input delay, such as the mode pins, get one for the shifts alone
set clock [lindex [all_clocks] 0]
foreach port $inputs {
    if {[llength [find_timing_paths -from $port -path_delay min_max]] == 0} {
        set_input_delay 0 -clock $clock $port
        puts "timing_view: [get_full_name $port] timed from 0 ps for its derate shift"
    }
}
set shifts {}
foreach slew $slews {
    unset_timing_derate
    set_input_transition $slew [get_ports $clock_ports]
    set plain [input_slacks $inputs]
    source $view_derate
    set derated [input_slacks $inputs]
    unset_timing_derate
    set shift [dict create]
    dict for {pin by_rf} $plain {
        dict for {rf by_delay} $by_rf {
            dict for {delay slack} $by_delay {
                if {[dict exists $derated $pin $rf $delay]} {
                    dict set shift $pin $rf $delay [expr {$slack - [dict get $derated $pin $rf $delay]}]
                }
            }
        }
    }
    lappend shifts $shift
}

# Join the models
set models {}
foreach file $files {
    set f [open $file r]
    lappend models [split [read $f] "\n"]
    close $f
}
set base [lindex $models 0]
foreach model $models file $files {
    if {[llength $model] != [llength $base]} {
        error "timing_view: $file differs in length from the first model"
    }
}
proc shape {line} {
    regsub -all {[-+]?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?} $line N
}
proc quoted {line} {
    if {![regexp {"([^"]*)"} $line -> text]} {
        error "timing_view: no quoted numbers in: $line"
    }
    return [split [string map {" " ""} $text] ,]
}
set slew_index [join $slews ", "]
set out [open $view_out w]
set log [open $view_report w]
puts $log "clock slews (ps): $slews"
puts $log "pin transition check raw_ps shift_ps (one column a clock slew)"
set templates [dict create]
set template ""
set pin ""
set related ""
set type ""
set kind ""
set checks 0
set tables 0
set largest 0.0
set n [llength $base]
for {set i 0} {$i < $n} {incr i} {
    set line [lindex $base $i]
    foreach model $models {
        if {[shape [lindex $model $i]] ne [shape $line]} {
            error "timing_view: models differ in shape at line [expr {$i + 1}]: $line"
        }
    }
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    } elseif {$template ne "" && [regexp {^\s*index_1\(} $line]} {
        dict set templates $template $line
        set template ""
    } elseif {[regexp {^\s*cell\s*\(} $line]} {
        # Templates over the clock pin's transition
        puts $out "  lu_table_template(clock_slew_check) \{"
        puts $out "    variable_1 : related_pin_transition;"
        puts $out "    index_1(\"$slew_index\");"
        puts $out "  \}"
        dict for {t index} $templates {
            puts $out "  lu_table_template(${t}_clock) \{"
            puts $out "    variable_1 : input_net_transition;"
            puts $out "    variable_2 : total_output_net_capacitance;"
            puts $out "    index_1(\"$slew_index\");"
            puts $out [string map {index_1 index_2} $index]
            puts $out "  \}"
        }
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[lsearch -exact $clock_ports $related] >= 0
              && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> pad rf]} {
        switch -glob $type {
            setup_* - recovery_* { set check max }
            hold_* - removal_* { set check min }
            default { error "timing_view: constraint of unknown type $type on $pin" }
        }
        # Header, then the scalar of each model moved by its derate shift
        puts $out "$pad${rf}_constraint(clock_slew_check) \{"
        incr i
        set row {}
        set moves {}
        foreach model $models shift $shifts {
            set value [lindex [quoted [lindex $model $i]] 0]
            if {![dict exists $shift $pin $rf $check]} {
                error "timing_view: no $check path from $pin ($rf) for its check arc"
            }
            set move [dict get $shift $pin $rf $check]
            lappend row [format %.5f [expr {$value + $move}]]
            lappend moves [format %.3f $move]
            if {abs($move) > abs($largest)} {
                set largest $move
            }
        }
        puts $out "$pad  index_1(\"$slew_index\");"
        puts $out "$pad  values(\"[join $row {, }]\");"
        puts $log "$pin $rf $check [lindex [quoted [lindex $base $i]] 0] $moves"
        incr checks
        continue
    } elseif {[lsearch -exact $clock_ports $related] >= 0
              && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)} $line -> pad table t]} {
        if {![dict exists $templates $t]} {
            error "timing_view: table $table of $pin uses an unknown template $t"
        }
        puts $out "$pad$table\(${t}_clock) \{"
        incr i
        if {![regexp {^\s*index_1\(} [lindex $base $i]]} {
            error "timing_view: table $table of $pin has no index_1"
        }
        puts $out "$pad  index_1(\"$slew_index\");"
        puts $out [string map {index_1 index_2} [lindex $base $i]]
        incr i
        set rows {}
        foreach model $models {
            lappend rows "\"[join [quoted [lindex $model $i]] {, }]\""
        }
        puts $out "$pad  values([join $rows ", \\\n$pad         "]);"
        incr tables
        continue
    }
    puts $out $line
}
close $out
puts $log [format "joined %d check arcs and %d delay tables over %d clock slews, largest derate shift %.3f ps" \
               $checks $tables [llength $slews] $largest]
close $log
if {$checks == 0 || $tables == 0} {
    error "timing_view: no check arc or delay table from the clock"
}
foreach file $files {
    file delete $file
}
puts [format "timing_view: joined %d check arcs and %d delay tables over %d clock slews, largest derate shift %.3f ps" \
          $checks $tables [llength $slews] $largest]
