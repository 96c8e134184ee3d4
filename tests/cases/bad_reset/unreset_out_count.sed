# The response queue count keeps its power-up value through reset, so msg_out_tvalid starts unknown.
s/^      out_count <= 3'd0;$/      out_count <= out_count;/
