# the credit count of the input stage left out of the core reset
/^ *in_flight <= 5'd0;$/d
