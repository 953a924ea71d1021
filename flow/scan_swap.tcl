# Scan flop stage

source $::env(BLOCK_CONFIG)
source flow/libraries.tcl
source flow/report.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
    error "scan: port $scan_enable drives no net"
}

# Find the scan twin of each flop master, by name
set twins [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix flop]} continue
        set twin [[ord::get_db] findMaster ${prefix}s$flop]
        if {$twin ne "NULL"} { dict set twins $name $twin }
    }
}

# Replace each flop, keeping its name, nets and fence
set swapped [dict create]
set missing {}
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {![dict exists $twins $master]} {
        if {[regexp {__e?df} $master]} { lappend missing "[$instance getName] ($master)" }
        continue
    }
    set name [$instance getName]
    set group [$instance getGroup]
    set connections {}
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} { lappend connections [[$term getMTerm] getName] $net }
    }
    $instance rename ${name}_unscanned
    set scan [odb::dbInst_create $block [dict get $twins $master] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    odb::dbInst_destroy $instance
    if {$group ne "NULL"} { $group addInst $scan }
    dict incr swapped $master
}
if {[llength $missing]} {
    error "scan: [llength $missing] flops have no scan twin, such as [lrange $missing 0 9]"
}
dict for {master count} $swapped {
    puts "scan: $count $master swapped"
}

# Cells, flops and area by unit, and the names of the synthesized cells
report_units $out/units.rpt
set handle [open $out/instances.txt w]
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} { puts $handle [$instance getName] }
}
close $handle

write_db $out/$top.odb
write_def $out/$top.def
