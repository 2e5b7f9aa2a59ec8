/- u_tile_store\.g_word\\\[1\\\]\.u_sram\.u_macro /s/ FN ;/ N ;/
/- req_valid + NET/,/;/s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 60000 )/
s/( PIN scan_in\[2\] )//
