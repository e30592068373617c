# IR drop limit tightened below what any grid of these levels reaches
set limit(ir_drop_pct) 0.1
