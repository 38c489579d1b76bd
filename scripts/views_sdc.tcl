# Stand-alone constraints of one mode

source scripts/views_kit.tcl
set mode $::env(VIEWS_MODE)
set sdc_file $::env(VIEWS_DIR)/hoist_sync_$mode.sdc

# Read the routed block at every corner
foreach lef $kit_lef {
  read_lef $lef
}
define_corners {*}$view_corners
foreach corner $view_corners {
  foreach lib $kit_liberty($corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(VIEWS_DEF)
foreach corner $view_corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_DIR)/$corner.spef
}

# Read the mode's constraints behind the clock tree
# The budgets take their reference register from the propagated tree with
# every corner's parasitics loaded, so they must be read after the SPEF.
set ::clock_tree_built 1
if {![llength $::env(VIEWS_SDC_FILES)]} {
  error "views: no constraint files given for $mode"
}
foreach file $::env(VIEWS_SDC_FILES) {
  read_sdc $file
}
puts "views: $mode, worst setup slack [format %+.3f [worst_slack -max]] ns, worst hold slack [format %+.3f [worst_slack -min]] ns"

# Write them out
write_sdc -digits 4 $sdc_file

# Drop the library from the port drivers
# write_sdc names the first corner's library, which a session with another
# corner alone cannot find. The cell has the same name in every corner.
set handle [open $sdc_file]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
set handle [open $sdc_file w]
puts -nonewline $handle $text
close $handle

# Check that nothing of the sign-off helper is left
if {[regexp -line {^\s*source\s.*$} $text line]} {
  error "views: $sdc_file still sources a file: $line"
}
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built -library} {
  if {[string first $word $text] >= 0} {
    error "views: $sdc_file still holds '$word'"
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [get_property $clock sources]] && \
      ![regexp -line "^set_propagated_clock \\\[get_clocks \\{$name\\}\\\]" $text]} {
    error "views: $sdc_file does not propagate $name"
  }
}

# Count the budgets and their reference registers
set delays [regexp -all -line {^set_(input|output)_delay } $text]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
if {$delays == 0} {
  error "views: $sdc_file holds no port delay"
}
set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
puts "views: wrote hoist_sync_$mode.sdc, $delays port delays, $referenced of them on a reference pin"
foreach pin $pins {
  puts "views:   [string range $pin 15 end]"
}
