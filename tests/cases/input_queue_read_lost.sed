s/if (take_read || bypass) begin/if (bypass) begin/
