# an inverter at the head of the delay chain, which the RTL does not have
s/^set delay_cells {/set delay_cells {INVx1_ASAP7_75t_R /
