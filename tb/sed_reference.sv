package sed_reference;

  localparam int BLOCK = 512;
  localparam int STATES = 12;
  localparam int FULL = STATES - 1;
  localparam int LLR_MAX = 31;

  // far below any reachable metric, so it stands for minus infinity
  localparam int UNREACHABLE = -1000000;

  function automatic int clamp(int value);
    if (value > LLR_MAX)
      return LLR_MAX;
    if (value < -LLR_MAX)
      return -LLR_MAX;
    return value;
  endfunction

  function automatic int from_code(logic [5:0] code);
    return int'($signed(code));
  endfunction

  // max-log forward-backward pass in unbounded integers, with the LLR's
  // share on the zero-run transitions as the plan's forward recursion has it
  function automatic void decode(input int llr_in[BLOCK], output int ext[BLOCK]);
    int llr[BLOCK];
    int alpha[BLOCK + 1][STATES];
    int beta[STATES];
    int next_beta[STATES];
    int best;
    int one_best;
    int zero_best;
    int one_branch;

    for (int k = 0; k < BLOCK; k++)
      llr[k] = clamp(llr_in[k]);

    // forward pass
    for (int r = 0; r < STATES; r++)
      alpha[0][r] = UNREACHABLE;
    alpha[0][FULL] = 0;
    for (int k = 0; k < BLOCK; k++) begin
      best = alpha[k][0];
      for (int r = 1; r < STATES; r++)
        if (alpha[k][r] > best)
          best = alpha[k][r];
      alpha[k + 1][FULL] = best;
      for (int r = 1; r < STATES; r++)
        alpha[k + 1][r - 1] = alpha[k][r] - llr[k];
    end

    // backward pass and output, free end
    for (int r = 0; r < STATES; r++)
      beta[r] = 0;
    for (int k = BLOCK - 1; k >= 0; k--) begin
      one_best = alpha[k][0] + llr[k] + beta[FULL];
      for (int r = 1; r < STATES; r++)
        if (alpha[k][r] + llr[k] + beta[FULL] > one_best)
          one_best = alpha[k][r] + llr[k] + beta[FULL];
      zero_best = alpha[k][1] + beta[0];
      for (int r = 2; r < STATES; r++)
        if (alpha[k][r] + beta[r - 1] > zero_best)
          zero_best = alpha[k][r] + beta[r - 1];
      ext[k] = clamp(one_best - zero_best - llr[k]);

      one_branch = llr[k] + beta[FULL];
      next_beta[0] = one_branch;
      for (int r = 1; r < STATES; r++)
        next_beta[r] = beta[r - 1] > one_branch ? beta[r - 1] : one_branch;
      beta = next_beta;
    end
  endfunction

endpackage
