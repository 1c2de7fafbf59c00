# strathspey scene worker: one mode at one corner, driven over standard input

namespace eval sw {
    variable folder $::env(STRATHSPEY_WORKER)
    variable sequence 0
    variable done 0
    variable sdc_messages {}
    variable sdc_derates {}
    # Nets timed with estimated parasitics, each with its model (see net_model)
    variable estimated [dict create]
    # Removed buffers with the parasitic models of their two nets, for a later restore
    variable removed [dict create]
}

source [file join $::sw::folder scene.tcl]

# helpers

proc sw::ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc sw::number {value} {
    if {[time_of $value] eq ""} {
        return nan
    }
    return [format %.4f $value]
}

proc sw::json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]\""
}

proc sw::json_list {items} {
    set quoted {}
    foreach item $items {
        lappend quoted [json_string $item]
    }
    return "\[[join $quoted ", "]\]"
}

proc sw::instance {name} {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL" || $instance eq ""} {
        error "no instance $name"
    }
    return $instance
}

proc sw::net {name} {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
        error "no net $name"
    }
    return $net
}

# Pin paths are INSTANCE/PIN, and an instance name can itself hold a slash.
proc sw::pin {path} {
    set pin [sta::find_pin $path]
    if {$pin ne "NULL" && $pin ne ""} {
        return $pin
    }
    set cut [string last / $path]
    if {$cut > 0} {
        set instance [sta::find_instance [string range $path 0 $cut-1]]
        if {$instance ne "NULL" && $instance ne ""} {
            set pin [$instance find_pin [string range $path $cut+1 end]]
            if {$pin ne "NULL" && $pin ne ""} {
                return $pin
            }
        }
    }
    error "no pin $path"
}

# OpenROAD's errors come back as a bare message id, with the text in the
# log. The script's log is caught, passed on, and searched for that text.
proc sw::logged {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$code == 1} {
        if {[regexp {^(.*?)([A-Z]+-[0-9]+)$} $message -> head id]} {
            foreach line [split $text \n] {
                if {[string match "\\\[ERROR $id\\\]*" $line]} {
                    set message "$head[string trim $line]"
                }
            }
        }
        error $message
    }
}

# The database's name of a pin, from the timer's. The database escapes the
# brackets of instance names, and a port keeps its own name.
proc sw::db_pin_name {name} {
    set cut [string last / $name]
    if {$cut < 0} {
        return $name
    }
    return "[string map {[ \\[ ] \\]} [string range $name 0 $cut-1]][string range $name $cut end]"
}

# The timer's name of an instance or net given as the database names it
proc sw::timer_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc sw::net_pins {net} {
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        lappend pins [$iterator next]
    }
    $iterator finish
    set terms [$net term_iterator]
    while {[$terms has_next]} {
        lappend pins [[$terms next] pin]
    }
    $terms finish
    return $pins
}

proc sw::net_driver {net} {
    foreach pin [net_pins $net] {
        if {[$pin is_driver]} {
            return $pin
        }
    }
    return ""
}

proc sw::has_port {net} {
    foreach pin [net_pins $net] {
        if {[$pin is_top_level_port]} {
            return 1
        }
    }
    return 0
}

# reading

proc sw::read_parasitics {spef} {
    # A flat database keeps slashes inside names, so the reader must split
    # paths on the divider that the file declares.
    set divider /
    set file [open $spef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
        if {[string match "*D_NET*" $line]} {
            break
        }
    }
    close $file
    sta::set_path_divider $divider
    set code [catch {logged {read_spef $spef}} message]
    sta::set_path_divider /
    if {$code} {
        error "$spef: $message"
    }
}

# A clock gate whose enable is held at 1 would pass no rising edge, because
# the condition on its falling-only arc disables the default arc. The judge
# times a copy of the view without that condition, so the worker does too.
proc sw::timer_view {library} {
    if {[file extension $library] ne ".lib"} {
        return $library
    }
    set file [open $library]
    set text [read $file]
    close $file
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {![regsub -all $pattern $text {\1} text]} {
        return $library
    }
    file mkdir [file join $::sw::folder liberty]
    set copy [file join $::sw::folder liberty [file tail $library]]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

proc sw::wrap_sdc_commands {} {
    # Latency set on a pin is a request to the tree builder. Left in, it
    # would make the clock ideal from that pin on, so it is dropped as the
    # judge drops it.
    rename ::sta::set_clock_latency_cmd ::sw::real_clock_latency_cmd
    proc ::sta::set_clock_latency_cmd {clock pin args} {
        if {$pin eq "NULL"} {
            ::sw::real_clock_latency_cmd $clock $pin {*}$args
        } else {
            lappend ::sw::sdc_messages "set_clock_latency on a pin is ignored"
        }
    }

    # get_ports * holds the supply ports too, and a load on one crashes the timer.
    foreach command {port_ext_pin_cap port_ext_wire_cap} {
        rename ::sta::set_$command ::sw::real_$command
        proc ::sta::set_$command {port args} [format {
            if {[sta::port_direction $port] ni {power ground}} {
                ::sw::real_%s $port {*}$args
            }
        } $command]
    }

    # derates the SDC sets, for load.json
    foreach kind {inst cell net} {
        rename ::sta::set_timing_derate_${kind}_cmd ::sw::real_derate_$kind
        proc ::sta::set_timing_derate_${kind}_cmd {args} [format {
            lappend ::sw::sdc_derates [list %s {*}[lrange $args 1 end]]
            ::sw::real_derate_%s {*}$args
        } $kind $kind]
    }
    rename ::sta::set_timing_derate_cmd ::sw::real_derate_design
    proc ::sta::set_timing_derate_cmd {args} {
        lappend ::sw::sdc_derates [list design {*}$args]
        ::sw::real_derate_design {*}$args
    }
}

proc sw::unwrap_derates {} {
    foreach kind {inst cell net} {
        rename ::sta::set_timing_derate_${kind}_cmd {}
        rename ::sw::real_derate_$kind ::sta::set_timing_derate_${kind}_cmd
    }
    rename ::sta::set_timing_derate_cmd {}
    rename ::sw::real_derate_design ::sta::set_timing_derate_cmd
}

proc sw::read_constraints {} {
    set ::env(SIGNOFF_MODE) $::scene(mode)
    set ::env(SIGNOFF_CORNER) $::scene(corner)
    if {[info exists ::scene(role)]} {
        set ::env(SIGNOFF_ROLE) $::scene(role)
    }
    set ::clock_tree_built 1

    wrap_sdc_commands
    sta::redirect_string_begin
    set code [catch {uplevel #0 [list source $::scene(sdc)]} message]
    set report [sta::redirect_string_end]
    unwrap_derates
    foreach line [split $report \n] {
        if {[regexp {^\[(WARNING|ERROR)} $line]} {
            lappend ::sw::sdc_messages $line
        }
    }
    puts -nonewline $report
    if {$code} {
        if {[regexp {^[A-Z]+-[0-9]+$} $message]} {
            foreach line [split $report \n] {
                if {[string match "\\\[ERROR $message\\\]*" $line]} {
                    set message [string trim $line]
                }
            }
        }
        set where ""
        regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> where
        if {$where ne ""} {
            set where " line $where"
        }
        error "SDC of mode $::scene(mode) fails to read$where: [string map {\n " "} $message]"
    }

    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

proc sw::set_derates {} {
    set early [expr {1.0 - $::scene(derate_cell)}]
    set late [expr {1.0 + $::scene(derate_cell)}]
    set_timing_derate -early $early -cell_delay
    set_timing_derate -late $late -cell_delay
    set early [expr {1.0 - $::scene(derate_net)}]
    set late [expr {1.0 + $::scene(derate_net)}]
    set_timing_derate -early $early -net_delay
    set_timing_derate -late $late -net_delay

    # Masters with one view for every corner are derated harder. The
    # specific derate replaces the design's, it does not add to it.
    set early [expr {1.0 - $::scene(derate_single_view)}]
    set late [expr {1.0 + $::scene(derate_single_view)}]
    foreach master $::scene(single_view) {
        set cells [get_lib_cells -quiet */$master]
        if {[llength $cells] == 0} {
            continue
        }
        set_timing_derate -early $early -cell_delay $cells
        set_timing_derate -late $late -cell_delay $cells
    }
}

# Derate factors as {early late} for a cell arc of the instance
proc sw::cell_derate {master} {
    if {$master in $::scene(single_view)} {
        return [list [expr {1.0 - $::scene(derate_single_view)}] [expr {1.0 + $::scene(derate_single_view)}]]
    }
    return [list [expr {1.0 - $::scene(derate_cell)}] [expr {1.0 + $::scene(derate_cell)}]]
}

proc sw::load {} {
    set start [clock milliseconds]
    suppress_message STA 1212
    foreach library $::scene(liberty) {
        logged {read_liberty [timer_view $library]}
    }
    set libraries [clock milliseconds]
    logged {read_db $::scene(database)}
    set database [clock milliseconds]

    # The SDC asks for clock arrivals, which need the parasitics. The timer
    # then keeps each net's reduced model, and a later set_load does not
    # reach it, so the SPEF is read again once the SDC is in.
    read_parasitics $::scene(spef)
    set first_read [clock milliseconds]
    read_constraints
    set_derates
    set constraints [clock milliseconds]
    read_parasitics $::scene(spef)
    set parasitics [expr {$first_read - $database + [clock milliseconds] - $constraints}]
    set constraints [expr {$constraints - $first_read}]

    set before_timing [clock milliseconds]
    sta::find_timing_cmd 1
    sta::find_requireds
    set timed [clock milliseconds]

    # Drivers without parasitics: whole nets, then nets with some loads missing
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    set partial {}
    set section ""
    foreach line [split $annotation \n] {
        if {[string match "Found * partially unannotated drivers*" $line]} {
            set section partial
        } elseif {[string match "Found * unannotated drivers*" $line]} {
            set section whole
        } elseif {$section eq "whole" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend unannotated $name
        } elseif {$section eq "partial" && [regexp {^ (\S+)\s*$} $line -> name]} {
            lappend partial $name
        }
    }

    set block [ord::get_db_block]
    set file [open [file join $::sw::folder load.json] w]
    puts $file "\{"
    puts $file "  \"scene\": [json_string $::scene(name)],"
    puts $file "  \"instances\": [llength [$block getInsts]],"
    puts $file "  \"nets\": [llength [$block getNets]],"
    puts $file "  \"ports\": [llength [$block getBTerms]],"
    puts $file "  \"endpoints\": [sta::endpoint_count],"
    puts $file "  \"unannotated_drivers\": [json_list $unannotated],"
    puts $file "  \"partially_annotated_drivers\": [json_list $partial],"
    puts $file "  \"annotation_report\": [json_string [string trim $annotation]],"
    puts $file "  \"sdc_messages\": [json_list $::sw::sdc_messages],"
    puts $file "  \"sdc_derates\": [json_list $::sw::sdc_derates],"
    puts $file "  \"seconds\": \{\"liberty\": [expr {($libraries - $start) / 1000.0}], \"database\": [expr {($database - $libraries) / 1000.0}], \"parasitics\": [expr {$parasitics / 1000.0}], \"constraints\": [expr {$constraints / 1000.0}], \"timing\": [expr {($timed - $before_timing) / 1000.0}]\}"
    puts $file "\}"
    close $file
}

# design graph

# Names are the database's, as the netlist has them. The timer drops the
# escapes of brackets in names, which tell an escaped name from a bus bit.
proc sw::graph {path} {
    set file [open $path w]
    fconfigure $file -buffering full -buffersize 1048576

    set instances [sta::leaf_instance_iterator]
    while {[$instances has_next]} {
        set instance [$instances next]
        set db_instance [sta::sta_to_db_inst $instance]
        set name [$db_instance getName]
        set master [$db_instance getMaster]
        lassign [$db_instance getLocation] x y
        puts $file [join [list inst $name [$master getName] $x $y [$db_instance getOrient] \
            [$db_instance getPlacementStatus] [expr {[$db_instance isDoNotTouch] ? 1 : 0}] [$master getType]] \t]
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_pwr_gnd]} {
                continue
            }
            puts $file [join [list pin $name [$pin port_name] [db_net_name [$pin net]] [direction $pin]] \t]
        }
        $pins finish
    }
    $instances finish

    set nets [[sta::top_instance] net_iterator]
    while {[$nets has_next]} {
        set net [$nets next]
        if {[$net is_power] || [$net is_ground]} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        puts $file [join [list net [$db_net getName] [$db_net getSigType] [net_is_clock $net]] \t]
    }
    $nets finish

    set pins [[sta::top_instance] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set name [sta::get_full_name $pin]
        puts $file [join [list port $name [direction $pin]] \t]
        puts $file [join [list pin - $name [db_net_name [port_net $pin]] [direction $pin]] \t]
    }
    $pins finish
    close $file
}

proc sw::db_net_name {net} {
    if {$net eq "NULL" || $net eq ""} {
        return -
    }
    return [[sta::sta_to_db_net $net] getName]
}

# A top-level pin reaches its net through its terminal.
proc sw::port_net {pin} {
    set term [$pin term]
    if {$term eq "NULL" || $term eq ""} {
        return NULL
    }
    return [$term net]
}

proc sw::direction {pin} {
    set direction [sta::pin_direction $pin]
    switch -- $direction {
        bidirect {
            return inout
        }
        tristate {
            return output
        }
        default {
            return $direction
        }
    }
}

# A clock reaches every pin of a net or none, so one pin decides.
proc sw::net_is_clock {net} {
    foreach pin [net_pins $net] {
        return [expr {[sta::is_clock $pin] ? 1 : 0}]
    }
    return 0
}

# timing

# {pin {limit value}} from one of the timer's limit reports
proc sw::limit_report {flag} {
    sta::redirect_string_begin
    report_check_types $flag -max_count 100000000 -digits 4
    set text [sta::redirect_string_end]
    set found [dict create]
    foreach line [split $text \n] {
        if {[scan $line "%s %f %f %f (%\[A-Z\])" pin limit value slack status] == 5} {
            if {[string first \[ $pin] >= 0 || [string first \] $pin] >= 0} {
                set pin [db_pin_name $pin]
            }
            dict set found $pin [list $limit $value]
        }
    }
    return $found
}

proc sw::timing {path} {
    variable units
    variable limits
    variable port_caps
    sta::find_timing_cmd 0
    sta::find_requireds

    # The reports and properties are in the libraries' units, the file in ps and fF.
    set units(time) [expr {round([sta::time_ui_sta 1.0] * 1e15) / 1000.0}]
    set units(capacitance) [expr {round([sta::capacitance_ui_sta 1.0] * 1e18) / 1000.0}]
    set limits(slew) [limit_report -max_slew]
    set limits(capacitance) [limit_report -max_capacitance]
    set limits(fanout) [limit_report -max_fanout]
    set port_caps [dict create]

    set file [open $path w]
    fconfigure $file -buffering full -buffersize 4194304

    # pins
    # The walk keeps every vertex with its pin for the arcs below, so the graph
    # is iterated once. Only a name with brackets needs db_pin_name.
    set names [dict create]
    set constants [dict create]
    set drivers [dict create]
    set walk {}
    set vertices [sta::vertex_iterator]
    while {[$vertices has_next]} {
        set vertex [$vertices next]
        set pin [$vertex pin]
        lappend walk $vertex $pin
        if {[dict exists $names $pin]} {
            continue
        }
        set name [sta::get_full_name $pin]
        if {[string first \[ $name] >= 0 || [string first \] $name] >= 0} {
            set name [db_pin_name $name]
        }
        dict set names $pin $name
        set driver [$pin is_driver]
        if {$driver} {
            dict set drivers $pin 1
        }
        if {![write_pin $file $pin $name $driver]} {
            dict set constants $pin 1
        }
    }
    $vertices finish

    # arcs
    # An edge leaving a driver is a wire, one from an input to an output is a
    # cell arc, and one between two inputs is a timing check.
    set disabled [dict create]
    foreach edge [sta::disabled_edges_sorted] {
        dict set disabled $edge 1
    }
    set net_early [expr {1.0 - $::scene(derate_net)}]
    set net_late [expr {1.0 + $::scene(derate_net)}]
    # Derates by liberty port, which belongs to one master
    set derates [dict create]
    foreach {vertex from} $walk {
        if {[dict exists $constants $from]} {
            continue
        }
        set from_name [dict get $names $from]
        set wire [dict exists $drivers $from]
        set early $net_early
        set late $net_late
        # Conditional arcs give one pin pair several edges. The timer takes
        # the worst of them, and so does the file.
        set worst [dict create]
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[dict exists $disabled $edge]} {
                continue
            }
            set to [$edge to_pin]
            if {!$wire && ![dict exists $drivers $to]} {
                continue
            }
            set delay_max -1e30
            set delay_min 1e30
            if {[dict exists $worst $to]} {
                lassign [dict get $worst $to] delay_max delay_min
            }
            foreach arc [$edge timing_arcs] {
                lassign [$edge arc_delays $arc] arc_min arc_max
                if {$arc_max > $delay_max} {
                    set delay_max $arc_max
                }
                if {$arc_min < $delay_min} {
                    set delay_min $arc_min
                }
            }
            dict set worst $to [list $delay_max $delay_min]
        }
        $edges finish
        if {[dict size $worst] == 0} {
            continue
        }

        if {!$wire} {
            set port [$from liberty_port]
            if {$port eq "NULL" || $port eq ""} {
                lassign [cell_derate [[[$from instance] liberty_cell] name]] early late
            } else {
                if {![dict exists $derates $port]} {
                    dict set derates $port [cell_derate [[[$from instance] liberty_cell] name]]
                }
                lassign [dict get $derates $port] early late
            }
        }
        dict for {to delays} $worst {
            lassign $delays delay_max delay_min
            if {$delay_max > -1e29} {
                puts $file "arc\t$from_name\t[dict get $names $to]\t[expr {$delay_max * $late * 1e12}]\t[expr {$delay_min * $early * 1e12}]"
            }
        }
    }

    # endpoints
    set setup [endpoint_slacks max $names]
    set hold [endpoint_slacks min $names]
    set names [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]
    set wns nan
    set tns 0.0
    set hold_wns nan
    set hold_tns 0.0
    foreach name $names {
        set setup_slack nan
        set hold_slack nan
        set clock -
        if {[dict exists $setup $name]} {
            lassign [dict get $setup $name] setup_slack clock
            set wns [expr {$wns eq "nan" ? $setup_slack : min($wns, $setup_slack)}]
            set tns [expr {$tns + min($setup_slack, 0.0)}]
        }
        if {[dict exists $hold $name]} {
            lassign [dict get $hold $name] hold_slack hold_clock
            if {$clock eq "-"} {
                set clock $hold_clock
            }
            set hold_wns [expr {$hold_wns eq "nan" ? $hold_slack : min($hold_wns, $hold_slack)}]
            set hold_tns [expr {$hold_tns + min($hold_slack, 0.0)}]
        }
        puts $file [join [list endpoint $name [number $setup_slack] [number $hold_slack] $clock] \t]
    }
    puts $file [join [list scene [number $wns] [number $tns] [number $hold_wns] [number $hold_tns] [llength $names]] \t]
    close $file
}

# A time from the timer, or "" where no path sets it
proc sw::time_of {text} {
    if {![string is double -strict $text] || [string match -nocase *inf* $text] || [string match -nocase *nan* $text]
            || abs($text) >= 1e29} {
        return ""
    }
    return $text
}

# Times come as the timer prints them, INF where no path sets one, and the
# file gets nan there. Tcl's math functions and format cost microseconds a
# call, so the values are only compared and scaled.
proc sw::write_pin {file pin name driver} {
    variable units
    variable limits
    variable port_caps
    set setup [sta::pin_property $pin slack_max]
    set hold [sta::pin_property $pin slack_min]
    set max_rise [sta::pin_property $pin arrival_max_rise]
    set max_fall [sta::pin_property $pin arrival_max_fall]
    set min_rise [sta::pin_property $pin arrival_min_rise]
    set min_fall [sta::pin_property $pin arrival_min_fall]

    # Case analysis leaves a pin constant, and the timer then reports zeros.
    set constant [expr {$setup == 0.0 && $max_rise == 0.0 && $max_fall == 0.0
        && [sta::pin_sim_logic_value $pin] in {0 1}}]
    if {$constant} {
        set line "pin\t$name\tnan\tnan\tnan\tnan\tnan\tnan"
    } else {
        # The required time goes with the worse arrival and the worse
        # slack, so it is never later than that of either edge.
        set arrival_max [expr {$max_rise > $max_fall ? $max_rise : $max_fall}]
        set arrival_min [expr {$min_rise < $min_fall ? $min_rise : $min_fall}]
        set line "pin\t$name"
        foreach time [list $arrival_max $arrival_min] {
            if {$time > -1e29 && $time < 1e29} {
                append line \t [expr {$time * $units(time)}]
            } else {
                append line \tnan
            }
        }
        if {$arrival_max > -1e29 && $arrival_max < 1e29 && $setup > -1e29 && $setup < 1e29} {
            append line \t [expr {($arrival_max + $setup) * $units(time)}]
        } else {
            append line \tnan
        }
        if {$arrival_min > -1e29 && $arrival_min < 1e29 && $hold > -1e29 && $hold < 1e29} {
            append line \t [expr {($arrival_min - $hold) * $units(time)}]
        } else {
            append line \tnan
        }
        foreach time [list $setup $hold] {
            if {$time > -1e29 && $time < 1e29} {
                append line \t [expr {$time * $units(time)}]
            } else {
                append line \tnan
            }
        }
    }

    # slew
    append line \t [expr {[sta::pin_property $pin slew_max] * $units(time)}]
    if {[dict exists $limits(slew) $name]} {
        append line \t [expr {[lindex [dict get $limits(slew) $name] 0] * $units(time)}]
    } else {
        append line \tinf
    }

    # capacitance and fanout
    if {$driver} {
        if {[dict exists $limits(capacitance) $name]} {
            lassign [dict get $limits(capacitance) $name] limit capacitance
            append line \t [expr {$capacitance * $units(capacitance)}] \t [expr {$limit * $units(capacitance)}]
        } else {
            set net [expr {[$pin is_top_level_port] ? [port_net $pin] : [$pin net]}]
            if {$net ne "NULL"} {
                append line \t [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}] \tinf
            } else {
                append line \t0.0\tinf
            }
        }
        if {[dict exists $limits(fanout) $name]} {
            lassign [dict get $limits(fanout) $name] limit fanout
            append line \t $fanout \t $limit
        } else {
            set net [expr {[$pin is_top_level_port] ? [port_net $pin] : [$pin net]}]
            append line \t [expr {$net eq "NULL" ? 0 : [llength [net_pins $net]] - 1}] \tinf
        }
    } else {
        set port [$pin liberty_port]
        if {![dict exists $port_caps $port]} {
            dict set port_caps $port [expr {$port eq "NULL" ? 0.0 : [format %.4f [expr {[$port capacitance [sta::cmd_scene] max] * 1e15}]]}]
        }
        append line \t [dict get $port_caps $port] \tinf\t0\tinf
    }
    puts $file $line
    return [expr {!$constant}]
}

# {pin {slack clock}} for the worst check of each endpoint
proc sw::endpoint_slacks {side names} {
    if {$side eq "max"} {
        set checks {1 0 1 0 1 0}
    } else {
        set checks {0 1 0 1 0 1}
    }
    set ends [sta::find_path_ends "NULL" {} "NULL" 0 [sta::scenes] $side \
        $sta::group_path_count_max 1 1 0 -1e30 1e30 0 {} {*}$checks]
    set found [dict create]
    foreach end $ends {
        set name [dict get $names [$end pin]]
        set slack [ps [$end slack]]
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" || $clock eq "" ? "-" : [sta::get_name $clock]}]
        if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
            dict set found $name [list $slack $clock]
        }
    }
    return $found
}

# edits

proc sw::apply {path} {
    logged {apply_file $path}
}

proc sw::apply_file {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set code [catch {
            switch -- [lindex $words 0] {
                swap {
                    if {[llength $words] != 3} {
                        error "swap needs an instance and a master"
                    }
                    swap {*}[lrange $words 1 end]
                }
                remove {
                    if {[llength $words] != 2} {
                        error "remove needs an instance"
                    }
                    remove [lindex $words 1]
                }
                restore {
                    if {[llength $words] < 8} {
                        error "restore needs instance, master, x, y, orientation, input and output net and loads"
                    }
                    restore {*}[lrange $words 1 end]
                }
                default {
                    error "unknown edit [lindex $words 0]"
                }
            }
        } message]
        if {$code} {
            # The edits above the failing line stay, so their nets keep their models.
            reapply_estimates
            error "$path:$number: $message"
        }
    }
    reapply_estimates
    sta::find_timing_cmd 0
}

proc sw::swap {name master} {
    set instance [instance $name]
    set cell [get_lib_cells -quiet */$master]
    if {[llength $cell] != 1} {
        error "master $master is in no library of the scene"
    }
    if {![sta::replace_cell $instance $cell]} {
        error "$master does not have the pins of [[$instance liberty_cell] name] ($name)"
    }
}

# {input output} pins of a buffer
proc sw::buffer_pins {instance} {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || ![$cell is_buffer]} {
        error "[sta::get_full_name $instance] is not a buffer"
    }
    set input ""
    set output ""
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set direction [sta::pin_direction $pin]
        if {$direction eq "input"} {
            set input $pin
        } elseif {$direction eq "output"} {
            set output $pin
        }
    }
    $pins finish
    if {$input eq "" || $output eq ""} {
        error "[sta::get_full_name $instance] has no input and output pin"
    }
    return [list $input $output]
}

# The timer's reduced models of a net in SI units, {driver pi loads}: pi maps
# each edge and side to {c2 rpi c1} (pin capacitances included), and loads
# maps each load pin to its Elmore delays by edge and side.
proc sw::net_model {net} {
    set name [sta::get_full_name $net]
    if {[dict exists $::sw::estimated $name]} {
        return [dict get $::sw::estimated $name]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        return {}
    }

    # An earlier edit on the net drops its reduced models until delays are found again.
    if {[llength [sta::find_pi_elmore $driver rise max]] != 3} {
        sta::find_timing_cmd 0
    }
    set pi {}
    foreach edge {rise fall} {
        foreach side {max min} {
            set model [sta::find_pi_elmore $driver $edge $side]
            if {[llength $model] != 3} {
                return [list [sta::get_full_name $driver] {} {}]
            }
            dict set pi $edge,$side $model
        }
    }
    set loads {}
    foreach pin [net_pins $net] {
        if {$pin ne $driver && [$pin is_load]} {
            foreach edge {rise fall} {
                foreach side {max min} {
                    dict set loads [sta::get_full_name $pin] $edge,$side [sta::find_elmore $driver $pin $edge $side]
                }
            }
        }
    }
    return [list [sta::get_full_name $driver] $pi $loads]
}

proc sw::set_model {net_name model} {
    lassign $model driver pi loads
    if {[dict size $pi] == 0} {
        return
    }
    set driver_pin [pin $driver]
    dict for {key values} $pi {
        lassign [split $key ,] edge side
        sta::set_pi_model_cmd $driver_pin $edge $side {*}$values
    }
    dict for {load delays} $loads {
        set load_pin [pin $load]
        dict for {key elmore} $delays {
            lassign [split $key ,] edge side
            sta::set_elmore_cmd $driver_pin $load_pin $edge $side $elmore
        }
    }
    dict set ::sw::estimated $net_name $model
}

# An edit elsewhere on an estimated net drops its models, so every batch
# ends by setting them again.
proc sw::reapply_estimates {} {
    dict for {net_name model} $::sw::estimated {
        if {[sta::find_net $net_name] ne "NULL"} {
            set_model $net_name $model
        }
    }
}

proc sw::remove {name} {
    set instance [instance $name]
    set name [sta::get_full_name $instance]
    lassign [buffer_pins $instance] input output
    set input_net [$input net]
    set output_net [$output net]
    if {$input_net eq "NULL" || $output_net eq "NULL"} {
        error "$name is not connected on both sides"
    }
    if {[has_port $output_net]} {
        error "$name drives a port"
    }
    set input_name [sta::get_full_name $input_net]
    set output_name [sta::get_full_name $output_net]
    set input_model [net_model $input_net]
    set output_model [net_model $output_net]
    set input_name_pin [sta::get_full_name $input]
    set port [$input liberty_port]
    set pin_caps {}
    foreach edge {rise fall} {
        foreach side {max min} {
            dict set pin_caps $edge,$side [$port capacitance [sta::cmd_scene] $side]
        }
    }
    set loads {}
    foreach pin [net_pins $output_net] {
        if {$pin ne $output} {
            lappend loads [sta::get_full_name $pin]
        }
    }
    set db_instance [sta::sta_to_db_inst $instance]
    lassign [$db_instance getLocation] x y
    dict set ::sw::removed $name [list [[$instance liberty_cell] name] $x $y [$db_instance getOrient] \
        $input_name $output_name $loads $input_model $output_model]

    # move the loads to the input net
    foreach load $loads {
        set pin [pin $load]
        set load_instance [$pin instance]
        set port [$pin port]
        sta::disconnect_pin_cmd $pin
        sta::connect_pin_cmd $load_instance $port $input_net
    }
    sta::disconnect_pin_cmd $input
    sta::disconnect_pin_cmd $output
    sta::delete_instance_cmd $instance
    sta::delete_net_cmd $output_net
    dict unset ::sw::estimated $output_name

    set_model $input_name [merged_model $input_model $output_model $input_name_pin $pin_caps]
}

# The merged net keeps the input net's wire up to the removed buffer and
# hangs the output net's wire from there. Its far capacitance sits behind
# both resistances, less the buffer's input pin.
#
# Elmore delays of wires in series do not add. The output net's load now
# charges through the input net's path to the buffer, and through the part
# of that path that a load of the input net shares. The reduced models hold
# no resistance, so a path's resistance is taken as 2 T / C, as for a
# uniform wire, and a load shares at most the shorter of its own path and
# the buffer's.
proc sw::merged_model {input_model output_model buffer_input pin_caps} {
    lassign $input_model driver input_pi input_loads
    lassign $output_model - output_pi output_loads
    if {[dict size $input_pi] == 0 || [dict size $output_pi] == 0} {
        return [list $driver {} {}]
    }
    set pi {}
    set added {}
    set input_cap {}
    dict for {key values} $input_pi {
        lassign $values c2 rpi c1
        lassign [dict get $output_pi $key] out_c2 out_rpi out_c1
        set pin [dict get $pin_caps $key]
        set far [expr {max($c1 - $pin + $out_c2 + $out_c1, 0.0)}]
        dict set pi $key [list $c2 [expr {$rpi + $out_rpi}] $far]
        dict set added $key [expr {$out_c2 + $out_c1 - $pin}]
        dict set input_cap $key [expr {$c2 + $c1}]
    }

    set to_buffer [dict get $input_loads $buffer_input]
    set loads {}
    dict for {load delays} $input_loads {
        if {$load eq $buffer_input} {
            continue
        }
        dict for {key elmore} $delays {
            set shared [path_resistance [expr {min($elmore, [dict get $to_buffer $key])}] [dict get $input_cap $key]]
            dict set loads $load $key [expr {$elmore + $shared * [dict get $added $key]}]
        }
    }
    dict for {load delays} $output_loads {
        dict for {key elmore} $delays {
            set before [dict get $to_buffer $key]
            set resistance [path_resistance $before [dict get $input_cap $key]]
            dict set loads $load $key [expr {$before + $resistance * [dict get $added $key] + $elmore}]
        }
    }
    return [list $driver $pi $loads]
}

proc sw::path_resistance {elmore capacitance} {
    if {$capacitance <= 0.0} {
        return 0.0
    }
    return [expr {2.0 * $elmore / $capacitance}]
}

proc sw::restore {name master x y orient input_name output_name args} {
    if {[sta::find_instance $name] ne "NULL"} {
        error "instance $name exists"
    }
    set cell [get_lib_cells -quiet */$master]
    if {[llength $cell] != 1} {
        error "master $master is in no library of the scene"
    }
    set input_net [net $input_name]
    set input_name [sta::get_full_name $input_net]
    set known [dict exists $::sw::removed [timer_name $name]]
    if {!$known} {
        set merged [net_model $input_net]
    }

    # The timer's make_net would give the net a new name, so the net is made
    # in the database, which tells the timer.
    if {[odb::dbNet_create [ord::get_db_block] $output_name] eq "NULL"} {
        error "cannot make net $output_name"
    }
    set output_net [net $output_name]
    set output_name [sta::get_full_name $output_net]
    set instance [sta::make_instance $name $cell]
    if {$instance eq "0" || $instance eq "NULL" || [sta::get_full_name $instance] ne [timer_name $name]} {
        error "cannot make instance $name"
    }
    set name [sta::get_full_name $instance]
    set db_instance [sta::sta_to_db_inst $instance]
    $db_instance setOrient $orient
    $db_instance setLocation $x $y
    $db_instance setPlacementStatus PLACED

    lassign [buffer_pins $instance] input output
    sta::connect_pin_cmd $instance [$input port] $input_net
    sta::connect_pin_cmd $instance [$output port] $output_net
    foreach load $args {
        set pin [pin $load]
        set load_instance [$pin instance]
        set port [$pin port]
        sta::disconnect_pin_cmd $pin
        sta::connect_pin_cmd $load_instance $port $output_net
    }
    dict unset ::sw::estimated $input_name

    # Both nets go back to the models they had before the removal.
    if {$known} {
        lassign [dict get $::sw::removed $name] - - - - - - - input_model output_model
        dict unset ::sw::removed $name
        set_model $input_name $input_model
        set_model $output_name $output_model
        return
    }

    # A buffer removed before this process started has no recorded models.
    # Both nets then take the merged net's wire whole, which is pessimistic.
    lassign $merged driver pi loads
    if {[dict size $pi] == 0} {
        return
    }
    set stay {}
    set moved {}
    set farthest {}
    dict for {load delays} $loads {
        if {$load in $args} {
            dict set moved $load $delays
            dict for {key elmore} $delays {
                if {![dict exists $farthest $key] || $elmore > [dict get $farthest $key]} {
                    dict set farthest $key $elmore
                }
            }
        } else {
            dict set stay $load $delays
        }
    }
    dict set stay [sta::get_full_name $input] $farthest
    set_model $input_name [list $driver $pi $stay]
    set_model $output_name [list [sta::get_full_name $output] $pi $moved]
}

proc sw::quit {} {
    set ::sw::done 1
}

# command loop

fconfigure stdout -buffering line
while {!$::sw::done && [gets stdin line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    incr ::sw::sequence
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {![regexp {^(::)?sw::(load|graph|timing|apply|quit)$} $command]} {
        puts "@@error $::sw::sequence unknown command $command"
        continue
    }
    if {[catch {uplevel #0 $line} message]} {
        # The stack goes to the log, the message alone to the controller
        puts stderr $::errorInfo
        puts "@@error $::sw::sequence [string map {\n " " \r " "} $message]"
    } else {
        puts "@@ok $::sw::sequence"
    }
    flush stdout
}
exit
