# u_column3 left without its parasitics
set block_paths {u_column0 u_column1 u_column2}
