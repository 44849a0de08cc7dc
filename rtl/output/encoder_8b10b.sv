// Disparity stage of the 8b/10b encoder.
module encoder_8b10b (
  input  logic [17:0] precode,           // from precoder_8b10b
  input  logic        disparity_in,      // 1 for positive running disparity
  output logic [9:0]  code,              // bit 0 (a) sent first
  output logic        disparity_out
);

  logic       k, alternate_positive, alternate_negative, seven, four_toggle, four_flip;
  logic [3:0] four;
  logic       six_toggle, six_flip;
  logic [5:0] six;
  logic       disparity_mid;
  logic [3:0] four_chosen;
  logic [5:0] six_sent;
  logic [3:0] four_sent;

  assign {k, alternate_positive, alternate_negative, seven, four_toggle, four_flip, four,
          six_toggle, six_flip, six} = precode;

  assign disparity_mid = six_toggle ? !disparity_in : disparity_in;
  assign six_sent      = (disparity_in && six_flip) ? ~six : six;

  assign four_chosen = (seven && (disparity_mid ? alternate_positive : alternate_negative))
                       ? 4'b0111 : four;

  // K28.y inverts the balanced 3B/4B codes of the data table at negative
  // disparity and keeps them at positive disparity.
  assign four_sent = (four_flip ? disparity_mid : (k && !disparity_mid)) ? ~four_chosen : four_chosen;

  assign disparity_out = four_toggle ? !disparity_mid : disparity_mid;

  assign code = {four_sent[0], four_sent[1], four_sent[2], four_sent[3],
                 six_sent[0], six_sent[1], six_sent[2], six_sent[3], six_sent[4], six_sent[5]};

endmodule
