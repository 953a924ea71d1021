// Prediction rules for the front-end benches

package front_model_pkg;

  localparam int SUM_HELD = 16383;

  // Sign of a 10-bit sample
  function automatic int signed_sample(int value);
    value = value & 1023;
    return (value >= 512) ? value - 1024 : value;
  endfunction

  // Prediction of one predictor code, as a 10-bit value
  function automatic int prediction(int code, int previous_sample, int history, int previous_history);
    case (code)
      0: return previous_sample & 1023;
      1: return history & 1023;
      2: return (previous_sample + history - previous_history) & 1023;
      default: begin
        int total;
        total = signed_sample(previous_sample) + signed_sample(history);
        // Floor division of a signed sum
        return ((total >= 0) ? total / 2 : -((-total + 1) / 2)) & 1023;
      end
    endcase
  endfunction

  // Residual modulo 1024, read as a signed value
  function automatic int residual(int sample, int predicted);
    return signed_sample(sample - predicted);
  endfunction

  function automatic int zigzag(int error);
    return (error >= 0) ? 2 * error : -2 * error - 1;
  endfunction

  function automatic int magnitude(int error);
    return (error >= 0) ? error : -error;
  endfunction

  // Predictor with the smallest sum, lowest code on a tie
  function automatic int best_predictor(int sums[4]);
    int best;
    best = 0;
    for (int p = 1; p < 4; p++) begin
      if (sums[p] < sums[best]) begin
        best = p;
      end
    end
    return best;
  endfunction

endpackage
