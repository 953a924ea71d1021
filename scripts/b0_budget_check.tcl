# B0 port budgets in the functional constraints

set netlist $::env(CHECK_NETLIST)
set sdc $::env(CHECK_SDC)
set libraries $::env(CHECK_LIBS)
set written $::env(CHECK_WRITTEN)
foreach file [list $netlist $sdc {*}$libraries] {
    if {![file exists $file]} {
        puts "budget: ERROR $file is missing"
        exit 2
    }
}

# Budgets of the change order: port patterns, direction, latest external delay
set budgets {
    {smp_valid smp_data[*]} input  6.25
    {credit0 credit1}       input  6.8
    {lane0_* lane1_*}       output 6.25
}

# Read the design and the constraints, and write them back as the timer holds them
foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design cmpr
puts "budget: reading $sdc"
read_sdc $sdc
write_sdc $written

# Take each port's latest delay from the written file
set handle [open $written]
set text [read $handle]
close $handle
set latest [dict create]
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay\s+([-\d.]+)\s} $line -> direction value]} continue
    if {[string first "-max" $line] < 0 && [string first "-min" $line] >= 0} continue
    if {![regexp {\[get_ports \{([^\}]+)\}\]} $line -> names] && ![regexp {\[get_ports ([^\s\{\}\[]+)\]} $line -> names]} {
        puts "budget: ERROR unread line: $line"
        exit 2
    }
    foreach name $names {
        dict set latest $direction,$name $value
    }
}
if {[dict size $latest] == 0} {
    puts "budget: ERROR no port delay in $written"
    exit 2
}

# Compare every port of each budget
set failures 0
set checked 0
foreach {patterns direction limit} $budgets {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        puts "budget: ERROR no port matches $patterns"
        exit 2
    }
    foreach port $ports {
        set name [get_full_name $port]
        incr checked
        if {![dict exists $latest $direction,$name]} {
            puts "budget: ERROR $name has no $direction delay"
            incr failures
        } elseif {abs([dict get $latest $direction,$name] - $limit) > 1e-6} {
            puts "budget: ERROR $name $direction delay [dict get $latest $direction,$name] ns, B0 budget $limit ns"
            incr failures
        }
    }
    puts "budget: $patterns $direction delay checked against $limit ns"
}
if {$failures > 0} {
    puts "budget: FAIL, $failures of $checked ports off their B0 budget"
    exit 1
}
puts "budget: PASS, $checked ports at their B0 budgets"
