# meter bank 0 turned a quarter (R90) and desc_data[40] moved to the north edge of a floorplan DEF
s/^\(    - [^ ]*u_meter_sram_0\.u_macro fakeram_256x128 + [A-Z]* ( [0-9-]* [0-9-]* )\) [A-Z]* ;/\1 E ;/
/^    - desc_data\[40\] /,/;/s/+ FIXED ( [0-9-]* [0-9-]* )/+ FIXED ( 150000 208400 )/
