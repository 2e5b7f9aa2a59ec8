# the distributor sends the tiles behind a bin packet during its switch, without looking at the
# slices' ready, so they reach slices that are clearing their tiles
s/ && !switch_active && room && ready_copy\[head_slice\];$/ \&\& room;/
