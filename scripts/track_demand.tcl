# Global route's guides of a level's database, as lines "net layer x1 y1 x2 y2" in database
# units, with the routing layers' pitch and direction first, for scripts/track_demand.py.
#   DATABASE=build/ibc_top/5_4_grt.odb GUIDES=out.txt openroad -no_init -no_splash -exit scripts/track_demand.tcl

foreach name {DATABASE GUIDES} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set file [open $::env(GUIDES) w]
puts $file "dbu [$tech getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $file "layer [$layer getName] [$layer getPitch] [$layer getDirection]"
  }
}
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $file "guide [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr guides
  }
}
close $file
if {$guides == 0} {
  error "$::env(DATABASE) holds no global route guides"
}
puts "guides: $guides"
