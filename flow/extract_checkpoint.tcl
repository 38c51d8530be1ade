# Parasitics of a routed checkpoint in a session of its own, since extraction rewrites the
# wires that it measures

source flow/load.tcl
source flow/extract.tcl
read_db $out/$::env(CHECKPOINT).odb
extract_routed $out/$::env(CHECKPOINT).spef
