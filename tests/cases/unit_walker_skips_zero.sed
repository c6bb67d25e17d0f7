# the refresh walker goes from bucket 2,047 to bucket 1
s/^\( *walker <= \)walker + 11'd1;$/\1(walker == 11'd2047) ? 11'd1 : walker + 11'd1;/
