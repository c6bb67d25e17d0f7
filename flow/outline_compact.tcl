# written by flow/floorplan.tcl and kept by make freeze-outline, at 2226.1 um2 of cells after scan and 21380.5 um2 of macros
set die_area {0.000 0.000 247.482 177.120}
set core_area {1.080 1.080 246.402 176.040}
