read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc um {value} {
  ord::dbu_to_microns $value
}

set controls [dict create Nets/Power false Nets/Ground false "Instances/Physical/Fill cell" false]

switch $::env(PICTURE_VIEW) {
  partition {
    # Metal2 and Metal3 carry most of the wire length and would cover the cells, so the
    # picture shows the routing on Metal4 and Metal5 alone
    dict set controls Layers/Metal2 false
    dict set controls Layers/Metal3 false
    dict set controls "Shape Types/Routing/Vias" false
    set options [list -width $::env(PICTURE_WIDTH)]
  }
  strip {
    # a column of the strip from below its pins to the partitions' lower edge, beside the west fifo memory
    set memories {}
    foreach instance [$block getInsts] {
      if {[[$instance getMaster] getName] eq $::env(PICTURE_MEMORY)} {
        lappend memories [list [um [[$instance getBBox] xMin]] $instance]
      }
    }
    if {![llength $memories]} {
      error "picture: no $::env(PICTURE_MEMORY) in the layout"
    }
    set west [lindex [lsort -real -index 0 $memories] 0 1]
    set strip_top [um [[$block getDieArea] yMax]]
    foreach instance [$block getInsts] {
      set master [$instance getMaster]
      if {[$master isBlock] && [$master getName] ne $::env(PICTURE_MEMORY)} {
        set strip_top [expr {min($strip_top, [um [[$instance getBBox] yMin]])}]
      }
    }
    set x0 [expr {[um [[$west getBBox] xMax]] - $::env(PICTURE_MEMORY_MARGIN_UM)}]
    set x1 [expr {$x0 + $::env(PICTURE_CROP_UM)}]
    set y0 [expr {[um [[$block getDieArea] yMin]] - $::env(PICTURE_PIN_MARGIN_UM)}]
    set y1 [expr {$strip_top + $::env(PICTURE_PIN_MARGIN_UM)}]
    dict set controls Rows/CoreSite true
    dict set controls "Shape Types/Routing/Segments" false
    dict set controls "Shape Types/Routing/Vias" false
    set options [list -area [list $x0 $y0 $x1 $y1] -resolution $::env(PICTURE_RESOLUTION)]
    puts [format "picture: strip from x %.2f to %.2f um, y %.2f to %.2f um, beside %s" $x0 $x1 $y0 $y1 [$west getName]]
  }
  default {
    error "picture: unknown view $::env(PICTURE_VIEW)"
  }
}

dict for {control value} $controls {
  lappend options -display_option [list $control $value]
}
save_image {*}$options $::env(PICTURE_FILE)
