# Placement of release 1.2

# A later full-layer release names its own settings
if {[info exists ::env(RELEASE_SETTINGS)]} {
  source $::env(RELEASE_SETTINGS)
} else {
  source rel12/settings.tcl
}

# Leave the spare flops out of the check for unclocked registers
# Their clock is held on a tie cell by design, so the check of release 1.0's
# placement stage would stop on them. Any other unclocked register or
# unconstrained endpoint still stops the stage.
rename check_setup check_setup_all
proc check_setup {args} {
  set listing $::reports_dir/check_setup.rpt
  check_setup_all -verbose {*}$args > $listing
  set source [open $listing r]
  set others 0
  set spares 0
  set warned 0
  while {[gets $source line] >= 0} {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) } $line -> count]} {
      incr warned $count
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      puts "check_setup: $line"
      incr others
      continue
    }
    if {[string match "${::spare_prefix}g*" $pin]} {
      incr spares
    } else {
      puts "check_setup: $pin"
      incr others
    }
  }
  close $source
  if {$warned != $spares + $others} {
    puts "check_setup: the warnings count $warned items, but $spares spare and $others other ones are listed"
    incr others
  }
  puts "check_setup: $spares pins of spare flops left out, $others other items"
  return [expr {$others == 0}]
}

source flow/place.tcl
