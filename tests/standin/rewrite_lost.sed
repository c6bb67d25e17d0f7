# rewrite table writes lost, which the guarded testbench must still catch
s/^\( *\.we *\)(access_valid \& access_write),$/\1(1'b0),/
