# the elapsed time of a bank word is zero when the tick has wrapped since LAST
s/^\( *assign elapsed = \)scale_tick - source_word\[LAST_LSB +: 20\];$/\1(scale_tick >= source_word[LAST_LSB +: 20]) ? scale_tick - source_word[LAST_LSB +: 20] : 20'd0;/
