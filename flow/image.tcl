# Layout picture of a level's database (placed unless CHECKPOINT names another): cells on
# M1, macros, and the level's own choice of layers

set level $::env(LEVEL)
source flow/$level/settings.tcl
# A routed picture shows every layer of the level's own.
if {[info exists ::env(ROUTED)]} {
  set image_hidden_layers [expr {[info exists image_routed_hidden_layers] ? $image_routed_hidden_layers : {}}]
}
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "5_2_place"}]
read_db build/$level/$checkpoint.odb
if {![info exists image_hidden_layers]} {
  set image_hidden_layers {M2 M3 M5 V1 V2 V3 V4 V5}
}
if {![info exists image_width]} {
  set image_width 360
}
set options {}
foreach layer $image_hidden_layers {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $image_width {*}$options -display_option {Tracks/Pref false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE)
