# Parasitics of a final database by the updated extraction rules, for the ECO's repair. It
# runs in a session of its own because extraction rewrites the wires that it measures, which
# the ECO then routes again.

source flow/load.tcl
source flow/extract.tcl
read_db $::env(ECO_IN)/6_final.odb
extract_routed $out/eco_start.spef
