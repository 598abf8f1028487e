# Layout picture of a placed or routed level, from its DEF

source $::env(FLOW_DIR)/settings/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN_NAME).tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
lassign [macro_views $macro_masters] macro_lefs macro_libs
foreach lef $macro_lefs {
  read_lef $lef
}
foreach block $::env(BLOCK_LEFS) {
  read_lef $block
}
read_def $::env(PICTURE_DEF)

# Placed: macros and the placement density, since wires and the grid would
# hide the placement. Routed: the signal wires, without the supply grid.
set options {}
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/names"} {
    lappend options -display_option [list $control false]
  }
} else {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
      lappend options -display_option [list "Layers/[$layer getName]" false]
    }
  }
  lappend options -display_option [list "Misc/Instances/names" false]
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
