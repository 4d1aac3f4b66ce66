read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# nets and cells of the change list
set nets {}
set cells {}
set in [open $::env(PICTURE_CHANGES)]
foreach line [split [read $in] \n] {
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 2 && [lindex $words 0] eq "net"} {
    dict set nets [lindex $words 1] 1
  } elseif {[llength $words] == 4} {
    dict set cells [lindex $words 0] 1
    foreach name [lrange $words 2 3] {
      if {$name ne "-"} {
        dict set nets [string map {\\ {}} $name] 1
      }
    }
  }
}
close $in

# the picture holds the macros, the change list's cells and its nets' wires alone, since highlights need the gui
set kept 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock] || [dict exists $cells [string map {\\ {}} [$instance getName]]]} {
    incr kept
    continue
  }
  odb::dbInst_destroy $instance
}
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[dict exists $nets [string map {\\ {}} [$net getName]]]} {
    incr wires
    continue
  }
  odb::dbWire_destroy $wire
}
puts "picture: $kept macros and changed cells, $wires of [dict size $nets] changed nets with wires"

set options [list -width $::env(PICTURE_WIDTH) -area $::env(PICTURE_AREA)]
foreach control {Nets/Power Nets/Ground "Shape Types/Pins"} {
  lappend options -display_option [list $control false]
}
save_image {*}$options $::env(PICTURE_FILE)
