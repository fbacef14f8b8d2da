set plan_cell_area 59300.0
set plan_macro_area 1205201.1
