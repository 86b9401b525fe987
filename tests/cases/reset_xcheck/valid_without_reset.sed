# Drops the compute reset of the top's shadow valid pipeline, which drives dec_valid
/shadow valid pipeline/,/^  end$/{
  /^    if (!compute_rst_n) begin$/d
  /^      valid <= '0;$/d
  /^    end else begin$/d
  /^    end$/d
}
