# Specification limits for the floorplan and threshold measurements

# Partition utilization, both as the plan counts it and as row density
set limit(utilization_pct) 53.0
set limit(row_density_pct) 53.0

# Channel beside a partition, to its neighbour or the die edge
set limit(channel_um) 12.0

# Share of logic cells that are SLVT
set limit(slvt_cells_pct) 35.0
