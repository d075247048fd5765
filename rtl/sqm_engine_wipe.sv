// Carrier wipe-off of one sample by an eighth-turn phase.
module sqm_engine_wipe (
  input  logic [3:0]        sample,      // sign and magnitude of I and Q
  input  logic [2:0]        phase,       // carrier phase bits 23 to 21
  output logic signed [2:0] wiped_i,
  output logic signed [2:0] wiped_q
);

  localparam logic signed [2:0] COSINE [8] = '{3'sd2, 3'sd1, 3'sd0, -3'sd1, -3'sd2, -3'sd1, 3'sd0, 3'sd1};
  localparam logic signed [2:0] SINE [8] = '{3'sd0, 3'sd1, 3'sd2, 3'sd1, 3'sd0, -3'sd1, -3'sd2, -3'sd1};

  logic signed [2:0] sample_i;
  logic signed [2:0] sample_q;
  logic signed [2:0] cosine;
  logic signed [2:0] sine;
  logic signed [4:0] rotated_i;
  logic signed [4:0] rotated_q;

  // SAMPLE DECODE
  assign sample_i = sample[1] ? (sample[0] ? -3'sd3 : -3'sd1) : (sample[0] ? 3'sd3 : 3'sd1);
  assign sample_q = sample[3] ? (sample[2] ? -3'sd3 : -3'sd1) : (sample[2] ? 3'sd3 : 3'sd1);

  // ROTATION
  assign cosine = COSINE[phase];
  assign sine = SINE[phase];
  assign rotated_i = sample_i * cosine + sample_q * sine;
  assign rotated_q = sample_q * cosine - sample_i * sine;

  // Both sums are always even, so the shift is exact.
  assign wiped_i = 3'(rotated_i >>> 1);
  assign wiped_q = 3'(rotated_q >>> 1);

endmodule
