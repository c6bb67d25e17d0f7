lassign $argv out_file cone_file cells libs

# the patch cone onto the spare cells' types alone, for area: no timing is given
foreach lib $libs {
    read_liberty $lib
}
set_dont_use *
unset_dont_use $cells
set_port_buffer -none
read_rtl -top spare_patch $cone_file
synthesize
report_cell_usage -flat
write_netlist $out_file
