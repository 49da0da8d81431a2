# ROUTED TOP
read_db $::env(RESULTS)/6_final.odb

# LAYOUT VIEW
# The abstract blocks every layer in use and gives the supply pins as the rails' and straps' ends at the
# edge. scripts/handoff_lef.py rewrites it for the chip.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
