# Metal-only rehearsal of the spare flops

# Nearest register to a spare that is neither a spare nor clock-gated away
proc nearest_register {spare} {
    lassign [$spare getLocation] sx sy
    set best ""
    set best_distance inf
    foreach inst [$::block getInsts] {
        if {[string match ${::spare_prefix}* [$inst getName]]} continue
        if {[$inst findITerm Q] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    puts [format "metal: %s is the register nearest %s, %.1f um away" [$best getName] [$spare getName] \
        [expr {$best_distance / double($::dbu)}]]
    return $best
}

# A plain spare flop in H1 copies its nearest register. Its output stays on
# its scan chain alone, so the function at the ports is kept.
set plain [lindex [free_spares sdfxtp_1] 0]
set source [nearest_register $plain]
spare_connect [$plain getName] D [[[$source findITerm Q] getNet] getName]

# An enable spare flop in the strip loads its nearest register's output
# while the next nearest one's output is high
set enable ""
foreach spare [free_spares sedfxtp_1] {
    if {[string match ${spare_prefix}2?_* [$spare getName]]} { set enable $spare; break }
}
if {$enable eq ""} { error "metal: no free enable spare flop in the strip" }
set source [nearest_register $enable]
spare_connect [$enable getName] D [[[$source findITerm Q] getNet] getName]
set other [[$source findITerm D] getNet]
spare_connect [$enable getName] DE [$other getName]
