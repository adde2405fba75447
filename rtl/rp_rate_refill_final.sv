module rp_rate_refill_final (
  input  logic [40:0] sum,
  input  logic [40:0] carry,
  input  logic [23:0] bucket,
  input  logic [16:0] bits,
  output logic [23:0] credit,
  output logic grant,
  output logic [23:0] credit_left
);

  logic full;
  logic covers;
  logic bucket_covers;
  logic [23:0] total;
  logic [23:0] left;
  logic [23:0] bucket_left;

  // each result adds sum and carry itself, so no compare waits for another carry chain
  assign full = sum + carry >= 41'(bucket);
  assign covers = sum + carry >= 41'(bits);
  assign total = 24'(sum + carry);
  assign left = 24'(sum + carry - 41'(bits));

  assign credit = full ? bucket : total;

  // packet cover and debit, for a full and a partial bucket
  assign bucket_covers = bucket >= 24'(bits);
  assign bucket_left = bucket - 24'(bits);
  assign grant = full ? bucket_covers : covers;
  assign credit_left = full ? bucket_left : left;

endmodule
