# Newmarket-AGG top unit picture

set database $::env(AGG_TOP_IMAGE_ODB)
set picture $::env(AGG_TOP_IMAGE)
set width [expr {[info exists ::env(AGG_TOP_IMAGE_WIDTH)] ? $::env(AGG_TOP_IMAGE_WIDTH) : 1400}]
read_db $database
set block [ord::get_db_block]
puts "image_units: read $database"

# Colour groups
#
# The GUI fixes the colour of each highlight group. The hex values were
# read back from pictures of this OpenROAD, so that the legend matches;
# groups 6 and 9 draw the same purple, and 6 is left unused.
set group_colours {
  0 #00ff00  1 #ffff00  2 #00ffff  3 #ff00ff  4 #ff0000  5 #008000
  7 #0000ff  8 #ffa500  9 #800080  10 #bfff00  11 #008080  12 #ffc0cb
  13 #8b4513  14 #4b0082  15 #40e0d0
}
set unit_groups {
  u_counters 0
  u_bypass 1
  u_mux 2
  u_stage 8
  u_regs 3
  u_reg_port 12
  u_out_sched 15
  u_clocking 10
  "clock tree" 4
  "hold buffers" 9
  "repair buffers" 13
  "port and scan cells" 11
  "top glue" 7
}

# Sort the top's own cells by name
#
# Synthesis names the top's combinational gates _N_, without their unit;
# they are traced below. Fill, decap and tap cells are left out.
set partition_master agg_lane
set macros {}
set named {}
set gates {}
set buffers {}
array set unit {}
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] ne $partition_master && [regexp {^(u_[^.]+)\.} $name -> prefix]} {
      set unit($inst) $prefix
      lappend named $inst
    }
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  switch -regexp -matchvar match -- $name {
    {^(u_[^.]+)\.} { set class [lindex $match 1] }
    {^_[0-9]+_$} { set class gate }
    {^(clkbuf|clkload|clkgate_delay|clkport|delaybuf|clkshift)} { set class "clock tree" }
    {^(hold|repair_.*hold)} { set class "hold buffers" }
    {^(place|load_slew|wire|rebuffer|split|repair)} { set class "repair buffers" }
    {^(input|output|scan_)|_(input|output)_buffer$} { set class "port and scan cells" }
    default { set class "top glue" }
  }
  switch -- $class {
    gate { lappend gates $inst }
    "hold buffers" - "repair buffers" - "port and scan cells" {
      lappend buffers $inst
      set unit($inst) $class
    }
    default { lappend named $inst; set unit($inst) $class }
  }
}
puts "image_units: [llength $named] named cells and SRAMs,\
  [llength $buffers] buffers and port cells, [llength $gates] unnamed gates"

# Trace each unnamed gate to the nearest unit it drives
#
# A breadth-first walk back from the named cells through the drivers of
# their inputs. It passes through repair, port and scan cells without
# recolouring them, and a gate that reaches no unit (ports, partitions)
# stays top glue.
array set traced {}
foreach inst $gates { set traced($inst) "" }
foreach inst $buffers { set traced($inst) "" }
set queue $named
array set driver {}
for {set i 0} {$i < [llength $queue]} {incr i} {
  set inst [lindex $queue $i]
  set found [expr {[info exists traced($inst)] ? $traced($inst) : $unit($inst)}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    if {![info exists driver($net)]} {
      set driver($net) ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver($net) [$pin getInst]; break }
      }
    }
    set source $driver($net)
    if {$source ne "" && [info exists traced($source)] && $traced($source) eq ""} {
      set traced($source) $found
      lappend queue $source
    }
  }
}
set untraced 0
foreach inst $gates {
  if {$traced($inst) eq ""} {
    set unit($inst) "top glue"
    incr untraced
  } else {
    set unit($inst) $traced($inst)
  }
}
puts "image_units: traced [expr {[llength $gates] - $untraced}] gates, $untraced left as top glue"

# Highlight each cell in its unit's group
array set uncoloured {}
set highlighted 0
foreach inst [array names unit] {
  if {[[$inst getMaster] isBlock]} { continue }
  set name $unit($inst)
  if {![dict exists $unit_groups $name]} {
    if {![info exists uncoloured($name)]} {
      puts "image_units: no colour for $name, drawn as top glue"
      set uncoloured($name) 1
    }
    set name "top glue"
  }
  gui::highlight_inst [$inst getName] [dict get $unit_groups $name]
  incr count($name)
  incr highlighted
}
puts "image_units: highlighted $highlighted cells"

# Show cells and macros, without wiring, the mesh, the rails or fill
#
# Signal wiring stays hidden too: its layer colours are the unit colours,
# and at this scale it covers the east leg.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true

# Name the partitions and SRAMs
#
# The GUI's own grey outline is kept: a selection outline would draw in
# u_bypass yellow.
set dbu [$block getDbUnitsPerMicron]
foreach inst $macros {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[[$inst getMaster] getName] eq $partition_master} {
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color white -size 14 [$inst getName]
  } else {
    set y [expr {[$box yMin] / double($dbu) - 2.0}]
    lassign [split [$inst getName] .] owner memory
    regsub "^u_([string range $owner 2 end]_)?" $memory "" memory
    add_label -position [list $x $y] -anchor center -color white -size 8 $memory
  }
}

# Draw the legend and a 50 um scale bar in the notch
#
# The notch is the die's northwest corner, above the partitions' row and
# west of the east leg, where the top has no cells. The GUI leaves its own
# scale bar out of saved pictures, so a ruler stands in for it.
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu) + 6.0}]
set y [expr {[$die yMax] / double($dbu) - 8.0}]
add_label -position [list $left $y] -anchor "left center" -color white -size 12 \
  "Cells by unit (gates take the unit they drive)"
puts "image_units: legend"
foreach {name group} $unit_groups {
  set y [expr {$y - 6.0}]
  set colour [dict get $group_colours $group]
  set cells [expr {[info exists count($name)] ? $count($name) : 0}]
  add_label -position [list $left $y] -anchor "left center" -color $colour -size 11 \
    "\u25a0 $name ($cells)"
  puts [format "  %-20s %-8s group %2d %6d cells" $name $colour $group $cells]
}
set y [expr {$y - 10.0}]
gui::add_ruler $left $y [expr {$left + 50.0}] $y "" scale 0
add_label -position [list [expr {$left + 52.0}] $y] -anchor "left center" -color white -size 11 \
  "\u00b5m"

# Write the die
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $width $picture
puts "image_units: wrote $picture"
