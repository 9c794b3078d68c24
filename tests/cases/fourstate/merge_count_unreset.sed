/if (!rst_n) begin/,/end else begin/s/count <= 2'd0;/count <= count;/
