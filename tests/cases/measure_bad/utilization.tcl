# Utilization limits tightened below any partition with these macros
source scripts/measure_limits.tcl
set limit(utilization_pct) 10.0
set limit(row_density_pct) 10.0
