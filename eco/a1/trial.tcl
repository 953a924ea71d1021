# Stepping A1: pairing trial, lane 1 alone

set a1_lanes {1}
source [file join [file dirname [info script]] edits.tcl]
