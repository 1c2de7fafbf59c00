# strathspey ECO procedures: edits, routing rounds and the final outputs

namespace eval eco {
  variable session
  variable pending {}
  variable begun 0
  variable routes 0
  variable footprints
  variable orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
}

proc eco::fail {message} {
  error "eco: $message"
}

proc eco::load_session {} {
  variable session
  if {![info exists ::env(STRATHSPEY_ECO)]} {
    fail "STRATHSPEY_ECO does not name the session folder"
  }
  set path [file join $::env(STRATHSPEY_ECO) session.tcl]
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  source $path
  foreach key {database out fill corners} {
    if {![info exists session($key)]} {
      fail "$path sets no session($key)"
    }
  }
  foreach corner $session(corners) {
    if {![info exists session(rc,$corner)]} {
      fail "$path gives no extraction rules for corner $corner"
    }
  }
  file mkdir $session(out)
}

proc eco::sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

proc eco::block {} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "no database is loaded; eco_begin comes first"
  }
  return $block
}

proc eco::find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc eco::find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name"
  }
  return $master
}

proc eco::find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc eco::is_supply {term} {
  return [expr {[$term getSigType] in {POWER GROUND}}]
}

proc eco::signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![is_supply $iterm] && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# The one signal input and the one signal output of a buffer master
proc eco::buffer_terms {master} {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[is_supply $mterm]} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
      default { return {} }
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return {}
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

proc eco::footprint {master} {
  variable footprints
  set name [$master getName]
  if {![info exists footprints($name)]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          lappend boxes [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list [$mterm getName] [lsort $boxes]]
    }
    set footprints($name) [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins]]
  }
  return $footprints($name)
}

# Masters without logic, left out of the netlist as the stock flow does
proc eco::physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        set signal [expr {$signal || ![is_supply $mterm]}]
      }
      set type [$master getType]
      if {!$signal || $type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
          || [string match ENDCAP* $type]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc eco::orient {text} {
  variable orients
  if {[dict exists $orients $text]} {
    return [dict get $orients $text]
  }
  if {$text in [dict values $orients]} {
    return $text
  }
  fail "unknown orientation $text"
}

proc eco::terminal {path} {
  set block [block]
  set cut [string last / $path]
  if {$cut > 0} {
    set inst [$block findInst [string range $path 0 [expr {$cut - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $path [expr {$cut + 1}] end]]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  set bterm [$block findBTerm $path]
  if {$bterm eq "NULL"} {
    fail "no pin or port $path"
  }
  return $bterm
}

proc eco::queue {edit} {
  variable begun
  variable pending
  if {!$begun} {
    fail "[lindex $edit 0] before eco_begin"
  }
  lappend pending $edit
}

# Applies one edit and returns {nets to reroute} {instances to legalize} {loads left to later restores}
proc eco::apply {edit} {
  set block [block]
  set arguments [lassign $edit kind name]
  switch $kind {
    swap {
      set inst [find_inst $name]
      set master [find_master [lindex $arguments 0]]
      if {[$inst isFixed]} {
        fail "$name is fixed"
      }
      set moved [expr {[footprint [$inst getMaster]] ne [footprint $master]}]
      if {![$inst swapMaster $master]} {
        fail "cannot swap $name to [$master getName]"
      }
      if {$moved} {
        return [list [signal_nets $inst] [list $name]]
      }
      return {{} {}}
    }
    remove {
      set inst [find_inst $name]
      set terms [buffer_terms [$inst getMaster]]
      if {$terms eq ""} {
        fail "$name ([[$inst getMaster] getName]) is not a buffer"
      }
      lassign $terms input output
      set input_net [[$inst findITerm $input] getNet]
      set output_net [[$inst findITerm $output] getNet]
      if {$input_net eq "NULL" || $output_net eq "NULL" || $input_net eq $output_net} {
        fail "$name is not connected as a buffer"
      }
      if {[llength [$output_net getBTerms]]} {
        fail "$name drives the port net [$output_net getName]"
      }
      set loads {}
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
      foreach iterm [$inst getITerms] {
        if {![is_supply $iterm]} {
          $iterm disconnect
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      return [list [list [$input_net getName]] {}]
    }
    restore {
      lassign $arguments master_name x y orient input_name output_name
      set loads [lrange $arguments 6 end]
      if {[$block findInst $name] ne "NULL"} {
        fail "cannot restore $name: the instance exists"
      }
      if {[$block findNet $output_name] ne "NULL"} {
        fail "cannot restore $name: net $output_name exists"
      }
      set master [find_master $master_name]
      set terms [buffer_terms $master]
      if {$terms eq ""} {
        fail "cannot restore $name: $master_name is not a buffer"
      }
      set input_net [find_net $input_name]
      # A load on a buffer that is restored later in the round gets its net from that restore.
      set load_terms {}
      set later {}
      foreach path $loads {
        set cut [string last / $path]
        if {$cut > 0 && [$block findInst [string range $path 0 [expr {$cut - 1}]]] eq "NULL"
            && [$block findBTerm $path] eq "NULL"} {
          lappend later [list $path $output_name]
        } else {
          lappend load_terms [terminal $path]
        }
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [orient $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set output_net [odb::dbNet_create $block $output_name]
      $output_net setSigType SIGNAL
      lassign $terms input output
      set nets {}
      [$inst findITerm $input] connect $input_net
      [$inst findITerm $output] connect $output_net
      foreach term $load_terms {
        set net [$term getNet]
        if {$net ne "NULL"} {
          lappend nets [$net getName]
        }
        $term disconnect
        $term connect $output_net
      }
      return [list [lsort -unique [list $input_name $output_name {*}$nets]] [list $name] $later]
    }
  }
  fail "unknown edit $kind"
}

# Edits in list order, except that an edit waits for the restore that creates its instance or input net
# Swaps of existing cells to a master of the same footprint and pin shapes, where no other edit of the
# round names the cell
proc eco::in_place_swaps {edits} {
  set block [block]
  set count [dict create]
  foreach edit $edits {
    dict incr count [lindex $edit 1]
  }
  set swaps {}
  foreach edit $edits {
    lassign $edit kind name master_name
    if {$kind ne "swap" || [dict get $count $name] != 1} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[footprint [$inst getMaster]] eq [footprint [find_master $master_name]]} {
      lappend swaps $edit
    }
  }
  return $swaps
}

proc eco::without {edits removed} {
  set gone [dict create]
  foreach edit $removed {
    dict set gone $edit 1
  }
  set left {}
  foreach edit $edits {
    if {![dict exists $gone $edit]} {
      lappend left $edit
    }
  }
  return $left
}

proc eco::ordered {edits} {
  set block [block]
  set made [dict create]
  foreach edit $edits {
    if {[lindex $edit 0] eq "restore"} {
      dict set made [lindex $edit 1] 1
      dict set made net:[lindex $edit 7] 1
    }
  }
  set done [dict create]
  set order {}
  set waiting $edits
  while {[llength $waiting]} {
    set next {}
    foreach edit $waiting {
      lassign $edit kind name
      set needs [expr {$kind eq "restore" ? "net:[lindex $edit 6]" : $name}]
      set present [expr {$kind eq "restore" ? [$block findNet [lindex $edit 6]] ne "NULL" : [$block findInst $name] ne "NULL"}]
      if {!$present && [dict exists $made $needs] && ![dict exists $done $needs]} {
        lappend next $edit
      } else {
        lappend order $edit
        if {$kind eq "restore"} {
          dict set done $name 1
          dict set done net:[lindex $edit 7] 1
        }
      }
    }
    if {[llength $next] == [llength $waiting]} {
      return [concat $order $next]
    }
    set waiting $next
  }
  return $order
}

# Legalizes the edited instances with every other placed cell locked; returns the ones that moved
proc eco::legalize {names} {
  set block [block]
  if {![llength $names]} {
    return {}
  }
  set edited [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set edited $name [list [$inst getLocation] [$inst getOrient]]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $edited [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    fail "legalization failed: $message"
  }
  set moved {}
  dict for {name place} $edited {
    set inst [$block findInst $name]
    if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved $name
    }
  }
  return $moved
}

proc eco::destroy_wires {names} {
  set block [block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The wire shapes of every routed net, to tell which nets the router touched
proc eco::wire_signatures {} {
  set signatures [dict create]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set shapes {}
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
      while {[odb::dbWirePathItr_getNextShape $paths $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes "[$via getName] [$shape getViaXY]"
        } else {
          lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
    dict set signatures [$net getName] [lsort $shapes]
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $step
  return $signatures
}

proc eco::blocked_pins {log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set pins {}
  foreach pattern {{Pin (\S+) does not have access point} {No access point for (\S+?)\.?\s*$}} {
    foreach {match pin} [regexp -all -inline -line $pattern $text] {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Detailed-route iterations after the first, as the router schedules them on a routed database: worker
# size in global-routing cells, offsets, maze iterations, route-shape, marker and fixed-shape costs (in
# units of s = 8 and m = 32), marker decay and rip-up mode. Only the incremental ones follow the guides.
namespace eval eco {
  variable schedule {
    7 {-2} 3 s s s 0.95 incremental
    7 {-5} 3 s s s 0.95 incremental
    7 {0 -1 -2 -3 -4 -5 -6} 8 s m 2s 0.95 drc
    7 {0 -1 -2 -3 -4} 8 2s m 3s 0.95 drc
    7 {-5 -6} 8 2s m 4s 0.95 drc
    7 {-3} 8 s m 4s 0.95 all
    7 {0 -1} 8 4s m 4s 0.95 drc
    7 {-2 -3 -4} 8 4s m 10s 0.95 drc
    7 {-5} 8 s m 10s 0.95 near
    7 {-6} 8 4s m 10s 0.95 drc
    5 {-2} 8 s m 10s 0.95 all
    7 {0 -1 -2 -3} 8 8s 2m 10s 0.95 drc
    7 {-4} 8 s m 50s 0.95 near
    7 {-5 -6} 8 8s 2m 50s 0.95 drc
    3 {-1} 8 s m 50s 0.95 all
    7 {0 -1 -2} 8 16s 4m 50s 0.95 drc
    7 {-3} 8 s m 50s 0.95 near
    7 {-4 -5} 8 16s 4m 50s 0.95 drc
    7 {-6} 8 16s 4m 100s 0.99 drc
    3 {-2} 8 s m 100s 0.99 all
    7 {0 -1} 16 16s 4m 100s 0.99 drc
    7 {-2} 16 s m 100s 0.99 near
    7 {-3 -4 -5 -6} 16 16s 4m 100s 0.99 drc
    3 {0} 8 s m 100s 0.99 all
    7 {0} 32 32s 8m 100s 0.999 drc
    7 {-1} 32 s m 100s 0.999 near
    7 {-2 -3 -4 -5 -6} 32 32s 8m 100s 0.999 drc
    3 {-1} 8 s m 100s 0.999 all
    7 {0} 64 s m 100s 0.999 near
    7 {-1 -2 -3 -4 -5 -6} 64 64s 16m 100s 0.999 drc
  }
}

proc eco::cost {token} {
  regexp {^([0-9]*)([sm])$} $token -> factor unit
  return [expr {($factor eq "" ? 1 : $factor) * ($unit eq "s" ? 8 : 32)}]
}

# Runs the detailed iterations one by one and returns how many steps it took. The router's first two
# iterations route in every worker, whatever its markers. The first one has to, since it routes the
# nets without wires, but the second would visit the whole die again for the few markers left, so an
# empty step (its offset lies beyond the die) takes its place and the later ones visit only the workers
# that hold markers.
proc eco::route_steps {} {
  variable schedule
  set modes {drc 0 all 1 near 2 incremental 3}
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  if {[drt::detailed_route_num_drvs] == 0} {
    return 1
  }
  drt::step_dr 7 1000000 3 8 8 8 0.95 3 1
  set steps 2
  foreach {size offsets maze drc marker fixed decay mode} $schedule {
    foreach offset $offsets {
      drt::step_dr $size $offset $maze [cost $drc] [cost $marker] [cost $fixed] $decay [dict get $modes $mode] \
        [expr {$mode eq "incremental"}]
      incr steps
      if {[drt::detailed_route_num_drvs] == 0} {
        return $steps
      }
    }
  }
  return $steps
}

# Runs the detailed router; returns the pins it could not reach, or {} when it finished
proc eco::detailed {prefix} {
  set log $prefix.drt.log
  utl::teeFileBegin $log
  set failed [catch {
    detailed_route -output_drc $prefix.drt.rpt -verbose 1 -single_step_dr
    set steps [route_steps]
    drt::step_end
    utl::report "eco: detailed route in $steps steps"
  } message]
  utl::teeFileEnd
  if {!$failed} {
    return {}
  }
  set pins [blocked_pins $log]
  if {![llength $pins]} {
    fail "detailed_route failed: $message"
  }
  return $pins
}

proc eco::write_list {path lines} {
  set channel [open $path w]
  fconfigure $channel -translation lf
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# Reconnecting a pin marks its net for the incremental global route, which a destroyed wire does not.
proc eco::mark_for_routing {names} {
  foreach name $names {
    set net [find_net $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# Ends the incremental global route, routes, refills and writes prefix.odb, .def and .nets, then checks
# and extracts; returns {blocked retried changed times}
proc eco::route_and_write {prefix dirty before started} {
  variable session
  set times {}
  global_route -end_incremental -allow_congestion
  lappend times global [expr {[clock milliseconds] - $started}]

  # detailed route, once more if a pin had no access point
  set blocked [detailed $prefix]
  set retried {}
  if {[llength $blocked]} {
    foreach pin $blocked {
      if {[catch {terminal $pin} term] || ![string match *_p_odb__dbITerm $term]} {
        continue
      }
      lappend retried {*}[signal_nets [$term getInst]]
    }
    set retried [lsort -unique $retried]
    if {![llength $retried]} {
      fail "detailed_route found no access point at [join $blocked {, }], which are on no instance"
    }
    global_route -start_incremental
    destroy_wires $retried
    mark_for_routing $retried
    global_route -end_incremental -allow_congestion
    set again [detailed $prefix.retry]
    if {[llength $again]} {
      fail "detailed_route found no access point at [join $again {, }] after a second attempt"
    }
  }
  lappend times detailed [expr {[clock milliseconds] - $started}]

  # refill, supplies and outputs
  filler_placement $session(fill)
  global_connect
  write_db $prefix.odb
  write_def $prefix.def

  set after [wire_signatures]
  set changed $dirty
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend changed $name
    }
  }
  set present {}
  foreach name [lsort -unique $changed] {
    if {[[block] findNet $name] ne "NULL"} {
      lappend present $name
    }
  }
  set changed $present
  write_list $prefix.nets $changed
  lappend times written [expr {[clock milliseconds] - $started}]

  check_and_extract $prefix $prefix.nets
  lappend times checked [expr {[clock milliseconds] - $started}]
  return [list $blocked $retried $changed $times]
}

proc eco::check_and_extract {prefix nets} {
  variable session
  set job $prefix.job.tcl
  set lines [list \
    [list set job(database) $prefix.odb] \
    [list set job(prefix) $prefix] \
    [list set job(nets) $nets] \
    [list set job(threads) [ord::thread_count]] \
    [list set job(corners) $session(corners)]]
  foreach corner $session(corners) {
    lappend lines [list set job(rc,$corner) $session(rc,$corner)]
  }
  write_list $job $lines
  # The caller runs the job once this process has exited and freed the router's memory.
  if {[info exists ::env(STRATHSPEY_DEFER_CHECK)] && $::env(STRATHSPEY_DEFER_CHECK) eq "1"} {
    return
  }
  set openroad [expr {[info exists session(openroad)] ? $session(openroad) : "openroad"}]
  set ::env(STRATHSPEY_JOB) $job
  exec $openroad -no_splash -no_init -exit [file join $::env(STRATHSPEY_TCL) route.tcl] >@ stdout 2>@ stderr
}

proc eco_begin {args} {
  variable ::eco::session
  if {$::eco::begun} {
    eco::fail "eco_begin twice"
  }
  set options [dict create]
  foreach {option value} $args {
    if {$option ni {-database -netlist -config -activity -threads}} {
      eco::fail "eco_begin: unknown option $option"
    }
    dict set options $option $value
  }
  eco::load_session
  if {[ord::get_db_block] eq "NULL"} {
    if {[dict exists $options -database]} {
      set found [eco::sha256 $session(database)]
      if {$found ne [dict get $options -database]} {
        eco::fail "$session(database) has SHA-256 $found, not the [dict get $options -database] of the change list"
      }
    }
    read_db $session(database)
  } elseif {[dict exists $options -database]} {
    eco::fail "a database is already loaded, so its SHA-256 cannot be checked"
  }
  if {[dict exists $options -threads]} {
    set threads [dict get $options -threads]
  } elseif {[info exists session(threads)]} {
    set threads $session(threads)
  } else {
    set threads 1
  }
  set_thread_count $threads
  if {[info exists session(min_layer)] && [info exists session(max_layer)]} {
    set_routing_layers -signal $session(min_layer)-$session(max_layer)
  }
  set ::eco::begun 1
  puts "eco: begin [[eco::block] getName] from $session(database), $threads threads"
}

proc eco_swap_master {instance master} {
  eco::find_master $master
  eco::queue [list swap $instance $master]
}

proc eco_remove_buffer {instance} {
  eco::queue [list remove $instance]
}

proc eco_restore {instance master x y orient input_net output_net args} {
  eco::find_master $master
  if {![string is entier -strict $x] || ![string is entier -strict $y]} {
    eco::fail "restore of $instance at ($x, $y) is not in database units"
  }
  eco::orient $orient
  eco::queue [list restore $instance $master $x $y $orient $input_net $output_net {*}$args]
}

proc eco_route {round} {
  variable ::eco::session
  if {!$::eco::begun} {
    eco::fail "eco_route before eco_begin"
  }
  if {$round <= $::eco::routes} {
    eco::fail "eco_route $round follows round $::eco::routes"
  }
  set prefix [file join $session(out) route$round]
  set started [clock milliseconds]
  set before [eco::wire_signatures]

  # Swaps that keep every pin shape go in before the incremental global route. Inside it, the global
  # router marks each net of a swapped cell dirty and drops its detailed wires, so the detailed router
  # would route them all again although none has to move.
  set in_place [eco::in_place_swaps $::eco::pending]
  foreach edit $in_place {
    eco::apply $edit
  }

  # other edits inside an incremental global route, so that it sees every changed net
  remove_fillers
  global_route -start_incremental
  set dirty {}
  set edited {}
  set later {}
  foreach edit [eco::ordered [eco::without $::eco::pending $in_place]] {
    lassign [eco::apply $edit] nets instances loads
    lappend dirty {*}$nets
    lappend edited {*}$instances
    lappend later {*}$loads
  }
  foreach load $later {
    lassign $load path net
    set term [eco::terminal $path]
    if {[$term getNet] eq "NULL" || [[$term getNet] getName] ne $net} {
      eco::fail "$path should be on net $net after the restores of this round"
    }
  }
  set edits [llength $::eco::pending]
  set ::eco::pending {}

  # legalize edited cells only
  set moved [eco::legalize [lsort -unique $edited]]
  foreach name $moved {
    lappend dirty {*}[eco::signal_nets [eco::find_inst $name]]
  }
  set dirty [lsort -unique $dirty]
  set destroyed [eco::destroy_wires $dirty]
  lassign [eco::route_and_write $prefix $dirty $before $started] blocked retried changed times

  set summary [list \
    "round\t$round" "edits\t$edits" "swapped_in_place\t[llength $in_place]" "legalized\t[llength [lsort -unique $edited]]" \
    "moved\t[llength $moved]" "dirty_nets\t[llength $dirty]" "destroyed_wires\t$destroyed" \
    "changed_nets\t[llength $changed]" "blocked_pins\t[join $blocked { }]" "retried_nets\t[llength $retried]"]
  foreach {step milliseconds} $times {
    lappend summary "ms_$step\t$milliseconds"
  }
  eco::write_list $prefix.summary $summary
  set ::eco::routes $round
  puts "eco: round $round done in [expr {([clock milliseconds] - $started) / 1000.0}] s"
}

# Reroutes the nets named in a file, one a line, with no edit; writes null.odb, .def, .v and .summary
proc eco_reroute {nets_file} {
  variable ::eco::session
  if {!$::eco::begun} {
    eco::fail "eco_reroute before eco_begin"
  }
  if {[llength $::eco::pending] || $::eco::routes} {
    eco::fail "eco_reroute after edits or a routing round"
  }
  set channel [open $nets_file]
  set names {}
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $channel
  set names [lsort -unique $names]
  if {![llength $names]} {
    eco::fail "$nets_file names no net"
  }
  foreach name $names {
    set net [eco::find_net $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      eco::fail "$name is a special net"
    }
    if {[$net getWire] eq "NULL"} {
      eco::fail "$name has no wires to reroute"
    }
  }
  set prefix [file join $session(out) null]
  set started [clock milliseconds]
  set before [eco::wire_signatures]

  remove_fillers
  global_route -start_incremental
  set destroyed [eco::destroy_wires $names]
  eco::mark_for_routing $names
  lassign [eco::route_and_write $prefix $names $before $started] blocked retried changed times
  write_verilog -remove_cells [eco::physical_masters] $prefix.v

  set summary [list "listed_nets\t[llength $names]" "destroyed_wires\t$destroyed" \
    "changed_nets\t[llength $changed]" "blocked_pins\t[join $blocked { }]" "retried_nets\t[llength $retried]"]
  foreach {step milliseconds} $times {
    lappend summary "ms_$step\t$milliseconds"
  }
  eco::write_list $prefix.summary $summary
  set ::eco::begun 0
  puts "eco: null-edit reroute of [llength $names] nets done in [expr {([clock milliseconds] - $started) / 1000.0}] s"
}

proc eco_end {} {
  variable ::eco::session
  if {!$::eco::begun} {
    eco::fail "eco_end before eco_begin"
  }
  foreach edit $::eco::pending {
    lassign [eco::apply $edit] nets instances
    if {[llength $nets] || [llength $instances]} {
      eco::fail "[lrange $edit 0 1] changes geometry after the last eco_route"
    }
  }
  set ::eco::pending {}
  set prefix [file join $session(out) final]
  write_db $prefix.odb
  write_def $prefix.def
  write_verilog -remove_cells [eco::physical_masters] $prefix.v
  set ::eco::begun 0
  puts "eco: end after $::eco::routes routing rounds"
}
