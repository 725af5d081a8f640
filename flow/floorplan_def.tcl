# Floorplan as the flow left it, scan flip-flops in, for the starting utilization
read_db $::env(FLOORPLAN_DB)
write_def $::env(FLOORPLAN_DEF)
