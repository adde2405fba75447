module rp_rate_bytes (
  input  logic [16:0] count,
  input  logic [13:0] packet,
  input  logic [16:0] threshold,
  output logic step,
  output logic [16:0] count_next
);

  logic [17:0] total;
  logic [17:0] excess;
  logic [17:0] kept;

  assign total = 18'(count) + 18'(packet);
  assign excess = total - 18'(threshold);

  // a zero threshold turns the byte counter's increase off
  assign step = threshold != '0 && total >= 18'(threshold);
  assign kept = step ? excess : total;
  assign count_next = kept[17] ? 17'h1ffff : kept[16:0];

endmodule
