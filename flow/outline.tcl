# written by flow/floorplan.tcl and kept by make freeze-outline, at 2162.6 um2 of cells after scan and 21380.5 um2 of macros
set die_area {0.000 0.000 264.276 189.270}
set core_area {1.080 1.080 263.196 188.190}
