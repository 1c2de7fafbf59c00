# Signal nets, masters, instances and removable buffers of the database in DB, written to OUT
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getTermCount] < 2} {
    continue
  }
  puts $out "net\t[$net getName]"
}

foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $out "master\t[$master getName]\t[$master getWidth]"
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  puts $out "inst\t[$inst getName]\t$master\t[$inst getPlacementStatus]"

  # buffers off the clock tree, between signal nets and not driving a port
  if {![string match BUF* $master] || [string match -nocase *clk* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[llength [[$output getNet] getBTerms]] || [[$output getNet] getSigType] ne "SIGNAL"
      || [[$input getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  puts $out "buffer\t[$inst getName]"
}
close $out
