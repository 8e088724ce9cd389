# Before global route

# Aim the repair after global route at that stage's margin
source [file join [file dirname [info script]] stage_margin.tcl]
set ::env(SETUP_SLACK_MARGIN) [stage_margin "global route"]
puts "global route: repair aims at $::env(SETUP_SLACK_MARGIN) ps of setup slack"
