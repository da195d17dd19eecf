source flow/common/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
source flow/common/timing.tcl
source $::env(PLAN_TCL)

# Die, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Macros by master and instance
set block [ord::get_db_block]
foreach place $macro_places {
  lassign $place role master x y orient
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {$name eq $role || [regexp "^[string map {. \\.} $role]\[./\].*u_macro$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master under $role"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "floorplan: $role [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# Taps, with rows cut around the macros
lassign $macro_halo halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Power grid
source $::env(PDN_TCL)
pdngen
if {[info exists ::env(RAIL_KEEPOUTS_TCL)]} {
  source $::env(RAIL_KEEPOUTS_TCL)
}

# Pins
source flow/common/pins.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
report_design_area
write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
