# the error flop of the APB slave left out of the APB reset
/^ *error_flop <= 1'b0;$/d
