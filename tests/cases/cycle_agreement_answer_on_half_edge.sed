s/^    if (!half_phase) begin$/    if (1'b1) begin/
