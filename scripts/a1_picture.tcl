# Picture of the A1 metal change

# Stop with a message. The GUI drops the status given to exit, so only an
# uncaught error makes openroad return non-zero.
proc fail {message} {
  puts stderr "a1 picture: $message"
  error "a1 picture: no picture saved"
}

# Span of the given size around low..high, kept inside limit_low..limit_high
proc fit_span {low high size limit_low limit_high} {
  set size [expr {min($size, $limit_high - $limit_low)}]
  set start [expr {($low + $high - $size) / 2.0}]
  set start [expr {max($limit_low, min($start, $limit_high - $size))}]
  return [list $start [expr {$start + $size}]]
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the changed nets, the first word of each line
set handle [open $::env(CHANGED_NETS)]
set nets {}
set created {}
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lappend nets [lindex $line 0]
  if {"created" in [lindex $line 1]} {
    lappend created [lindex $line 0]
  }
}
close $handle

# Read the used spare cells
set handle [open $::env(USED_SPARES)]
set spares {}
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} {
    lappend spares [string trim $line]
  }
}
close $handle

# Check both lists against the layout
if {[llength $nets] == 0} {
  fail "no changed nets in $::env(CHANGED_NETS)"
}
if {[llength $spares] == 0} {
  fail "no used spares in $::env(USED_SPARES)"
}
set missing {}
foreach net $nets {
  if {[$block findNet $net] eq "NULL"} {
    lappend missing "net $net"
  }
}
foreach spare $spares {
  if {[$block findInst $spare] eq "NULL"} {
    lappend missing "instance $spare"
  }
}
if {[llength $missing] > 0} {
  fail "not in $::env(LAYOUT_DEF): [join $missing {, }]"
}

# Dim the kept routing and cells, hide the met5 straps
set tech [$block getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" color "#303030"
  }
}
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Layers/via4" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Select the changed nets, which draws them in yellow at double width
foreach net $nets {
  gui::selection_add_net $net
}
puts "a1 picture: [llength $nets] changed nets selected"

# Mark the spares in cyan. Each also gets a ring, because a cell is only a few
# pixels wide in the whole-die view.
foreach spare $spares {
  gui::highlight_inst $spare 2
  set box [[$block findInst $spare] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  gui::add_label $x $y "\u25cb" center cyan 18
}
puts "a1 picture: [llength $spares] used spares marked"

# Save the whole die
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 1200 $::env(OUT)
puts "a1 picture: $::env(OUT)"

# Save a close view of the spares and the created nets' pins
if {[info exists ::env(OUT_ZOOM)]} {
  set xs {}
  set ys {}
  set insts [lmap spare $spares {$block findInst $spare}]
  foreach net $created {
    foreach iterm [[$block findNet $net] getITerms] {
      lappend insts [$iterm getInst]
    }
  }
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set margin [expr {40 * $dbu}]
  set left [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set right [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set bottom [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set top [expr {[tcl::mathfunc::max {*}$ys] + $margin}]

  # Widen the view to the die's aspect ratio. The changed routing runs in a tall
  # column on the east side and would otherwise give a narrow strip.
  set shape [expr {double([$die dx]) / [$die dy]}]
  set width [expr {max($right - $left, ($top - $bottom) * $shape)}]
  set height [expr {max($top - $bottom, $width / $shape)}]
  lassign [fit_span $left $right $width [$die xMin] [$die xMax]] left right
  lassign [fit_span $bottom $top $height [$die yMin] [$die yMax]] bottom top
  set zoom [lmap value [list $left $bottom $right $top] {expr {$value / double($dbu)}}]
  save_image -area $zoom -width 1200 $::env(OUT_ZOOM)
  puts "a1 picture: $::env(OUT_ZOOM), area [lmap value $zoom {format %.1f $value}]"
}
