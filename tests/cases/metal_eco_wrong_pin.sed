# the read gate takes skid_valid in place of the flag, so STATUS bit 5 shows the skid entry itself;
# timing is met and the proof must find the difference
s/^connect_pin \$flag_net \[pin_of \$read_gate A1\]$/connect_pin $skid_valid [pin_of $read_gate A1]/
