// Forwarding select, formed in S1 for the cycle in which the operation reaches S3.

module qm_forward (
  input  wire        s1_config_write,
  input  wire [8:0]  s1_chan,

  // SOURCES ONE CYCLE BEFORE THEY ARE USED
  input  wire        own_s2_valid,
  input  wire [8:0]  own_s2_chan,
  input  wire        other_s2_valid,
  input  wire [8:0]  other_s2_chan,
  input  wire        own_s3_valid,
  input  wire [8:0]  own_s3_chan,
  input  wire        other_s3_valid,
  input  wire [8:0]  other_s3_chan,
  input  wire        own_s4_valid,
  input  wire [8:0]  own_s4_chan,
  input  wire        other_s4_valid,
  input  wire [8:0]  other_s4_chan,

  output wire [7:0]  select             // one-hot
);

  // CHANNEL MATCHES
  wire own_near = own_s2_valid & (own_s2_chan == s1_chan);
  wire other_near = other_s2_valid & (other_s2_chan == s1_chan);
  wire own_middle = own_s3_valid & (own_s3_chan == s1_chan);
  wire other_middle = other_s3_valid & (other_s3_chan == s1_chan);
  wire own_far = own_s4_valid & (own_s4_chan == s1_chan);
  wire other_far = other_s4_valid & (other_s4_chan == s1_chan);

  // NEWEST FIRST
  // The two operations at one distance were issued together in different banks, so at most one
  // of each pair can match and the pair needs no order of its own.
  wire near = own_near | other_near;
  wire middle = own_middle | other_middle;
  wire far = own_far | other_far;
  wire keep = !s1_config_write;

  assign select[0] = keep & own_near;
  assign select[1] = keep & other_near;
  assign select[2] = keep & !near & own_middle;
  assign select[3] = keep & !near & other_middle;
  assign select[4] = keep & !near & !middle & own_far;
  assign select[5] = keep & !near & !middle & other_far;
  assign select[6] = keep & !near & !middle & !far;
  assign select[7] = s1_config_write;

endmodule
