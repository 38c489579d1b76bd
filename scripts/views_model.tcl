# Timing model of one corner

source scripts/views_kit.tcl
set corner $::env(VIEWS_CORNER)
set lib_file $::env(VIEWS_DIR)/hoist_sync_$corner.lib

# Read the routed block at this corner alone
# With several corners loaded, a model can take the slow corner's
# clock-to-output delays, which would hide hold misses at the top level.
foreach lef $kit_lef {
  read_lef $lef
}
foreach lib $kit_liberty($corner) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF_DIR)/$corner.spef
read_sdc $::env(VIEWS_MODEL_SDC)
puts "views: $corner, worst setup slack [format %+.3f [worst_slack -max]] ns, worst hold slack [format %+.3f [worst_slack -min]] ns"

# Write the model
write_timing_model -library_name hoist_sync_$corner $lib_file

# Check that every signal port has a pin
set handle [open $lib_file]
set text [read $handle]
close $handle
set signals 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
set pins [regexp -all {\n\s*pin\("[^"]+"\)} $text]
if {$pins != $signals} {
  error "views: hoist_sync_$corner.lib has $pins pins for $signals signal ports"
}
puts "views: wrote hoist_sync_$corner.lib, $pins pins"
