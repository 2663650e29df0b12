# Extraction of a routed stage, in a session of its own
#
# Writes the stage's parasitics at both corners (EXTRACT_STAGE_slow.spef
# and _fast.spef) for a later session to time on. It writes no database:
# extraction leaves wires that the router can't read again (DRT-1010).
source [file join [file dirname [info script]] backend_common.tcl]
source $flow_dir/routed_repair.tcl
set stage $::env(EXTRACT_STAGE)
open_stage $stage 1
extract_corners $stage
puts "extract: wrote ${stage}_slow.spef and ${stage}_fast.spef"
