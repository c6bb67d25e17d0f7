# a forwarded word gets no refill when the tick steps from all ones to zero
s/^\( *slot1_tick_step <= \)op_tick != slot1_tick;$/\1op_tick > slot1_tick;/
