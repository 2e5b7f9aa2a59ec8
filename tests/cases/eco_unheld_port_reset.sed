# the hold leaves out the slices' port register, so the top leaves reset a cycle early after a one-cycle pulse
s/^connect_pin \$port_reset_active \[pin_of \$hold B2\]$/connect_pin $slice_reset_active [pin_of $hold B2]/
