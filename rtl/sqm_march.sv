// March C- sequencer and read compare for one single-port memory at a time.
module sqm_march #(
  parameter int DATA_BITS = 64,                 // a multiple of 8, up to 64
  parameter int READ_LATENCY = 2                // 2 or more
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 abort,
  input  logic [7:0]           last_address,   // words minus one, a power of two minus one
  output logic                 busy,
  output logic                 done,

  // MEMORY OPERATION
  output logic                 op_enable,
  output logic                 op_write,
  output logic [7:0]           op_address,
  output logic                 data_even,
  output logic                 data_odd,
  output logic                 mask_even,
  output logic                 mask_odd,

  // READ BACK
  input  logic [DATA_BITS-1:0] read_data,
  output logic                 read_strobe,

  // RESULT
  output logic                 fail,
  output logic [7:0]           fail_address,
  output logic [5:0]           fail_bit,
  output logic [3:0]           fail_pass
);

  localparam int DEPTH = READ_LATENCY;
  localparam int GROUPS = DATA_BITS / 8;

  // SEQUENCE STATE
  logic       issuing_q;
  logic [3:0] pass_q;
  logic [7:0] count_q;
  logic       second_q;

  // PASS DECODE
  logic       mask_pass;
  logic       solid;
  logic [2:0] step;
  logic       single;
  logic       down;
  logic [7:0] address;
  logic       background_even;
  logic       background_odd;
  logic       invert;
  logic       next_write;
  logic       next_even;
  logic       next_odd;
  logic       next_mask_even;
  logic       next_mask_odd;
  logic       last_op;

  assign mask_pass = pass_q[3] & pass_q[2];
  assign solid = pass_q >= 4'd6;
  assign step = solid ? 3'(pass_q - 4'd6) : pass_q[2:0];
  assign single = ~mask_pass & (step == 3'd0 || step == 3'd5);
  assign down = ~mask_pass & (step == 3'd3 || step == 3'd4);

  // Down passes run the count mirrored, which needs a power-of-two size.
  assign address = count_q ^ (down ? last_address : 8'd0);

  // Checkerboard D(a): ones in the odd bits at even addresses
  assign background_even = ~solid & address[0];
  assign background_odd = ~solid & ~address[0];

  // Steps 2 and 4 read the complement, and every pair writes the opposite of its read.
  assign invert = (step == 3'd2 || step == 3'd4) ^ second_q;

  always_comb begin
    if (mask_pass) begin
      next_write = ~second_q;
      next_even = second_q ? ~(pass_q[1] & pass_q[0]) : ~pass_q[0];
      next_odd = second_q ? pass_q[1] : ~pass_q[0];
      next_mask_even = second_q | ~(pass_q[1] ^ pass_q[0]);
      next_mask_odd = second_q | (pass_q[1] ^ pass_q[0]);
    end else begin
      next_write = (step == 3'd0) | second_q;
      next_even = background_even ^ invert;
      next_odd = background_odd ^ invert;
      next_mask_even = 1'b1;
      next_mask_odd = 1'b1;
    end
  end

  assign last_op = pass_q == 4'd15 && count_q == last_address && second_q;

  // COMPARE PIPELINE
  // Stage k holds the read presented k cycles earlier, so stage DEPTH lines up
  // with read_data and stage DEPTH - 1 with the capture into the read register.
  logic [DEPTH:1]            pipe_valid;
  logic [DEPTH:1][7:0]       pipe_address;
  logic [DEPTH:1][3:0]       pipe_pass;
  logic [DEPTH:1]            pipe_even;
  logic [DEPTH:1]            pipe_odd;
  logic                      compare_valid_q;
  logic [7:0]                compare_address_q;
  logic [3:0]                compare_pass_q;
  logic [DATA_BITS-1:0]      expected;
  logic [DATA_BITS-1:0]      mismatch;
  logic [GROUPS-1:0]         group_any;
  logic [GROUPS-1:0][2:0]    group_low;
  logic [GROUPS-1:0]         group_any_q;
  logic [GROUPS-1:0][2:0]    group_low_q;
  logic [5:0]                mismatch_bit;
  logic                      finish_fail;
  logic                      finish_pass;
  logic                      stop;

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      expected[i] = (i % 2 == 1) ? pipe_odd[DEPTH] : pipe_even[DEPTH];
    end
  end

  assign mismatch = read_data ^ expected;

  // The lowest failing bit is found in two registered steps, first within
  // each byte and then across the bytes, to keep the read compare short.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |mismatch[8*g +: 8];
      group_low[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (mismatch[8*g + i]) begin
          group_low[g] = 3'(i);
        end
      end
    end
  end

  always_comb begin
    mismatch_bit = 6'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any_q[g]) begin
        mismatch_bit = {3'(g), group_low_q[g]};
      end
    end
  end

  assign finish_fail = busy & (|group_any_q);
  assign finish_pass = busy & ~issuing_q & ~op_enable & ~(|pipe_valid) & ~compare_valid_q;
  assign stop = abort | finish_fail;

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      pass_q <= 4'd0;
      count_q <= 8'd0;
      second_q <= 1'b0;
    end else if (stop) begin
      issuing_q <= 1'b0;
    end else if (start & ~busy) begin
      issuing_q <= 1'b1;
      pass_q <= 4'd0;
      count_q <= 8'd0;
      second_q <= 1'b0;
    end else if (issuing_q) begin
      if (last_op) begin
        issuing_q <= 1'b0;
      end

      if (single | second_q) begin
        second_q <= 1'b0;
        if (count_q == last_address) begin
          count_q <= 8'd0;
          pass_q <= pass_q + 4'd1;
        end else begin
          count_q <= count_q + 8'd1;
        end
      end else begin
        second_q <= 1'b1;
      end
    end
  end

  // OPERATION REGISTERS
  logic [3:0] op_pass_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_enable <= 1'b0;
      op_write <= 1'b0;
      op_address <= 8'd0;
      data_even <= 1'b0;
      data_odd <= 1'b0;
      mask_even <= 1'b1;
      mask_odd <= 1'b1;
      op_pass_q <= 4'd0;
    end else if (issuing_q & ~stop) begin
      op_enable <= 1'b1;
      op_pass_q <= pass_q;
      op_write <= next_write;
      op_address <= address;
      data_even <= next_even;
      data_odd <= next_odd;
      mask_even <= next_mask_even;
      mask_odd <= next_mask_odd;
    end else begin
      op_enable <= 1'b0;
      op_write <= 1'b0;
      mask_even <= 1'b1;
      mask_odd <= 1'b1;
    end
  end

  // READ TRACKING
  // Only the valid bits see a stop, which keeps the fan-out of the compare
  // result small.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      read_strobe <= 1'b0;
      compare_valid_q <= 1'b0;
      group_any_q <= '0;
    end else if (stop) begin
      pipe_valid <= '0;
      read_strobe <= 1'b0;
      compare_valid_q <= 1'b0;
      group_any_q <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-1:1], op_enable & ~op_write};
      read_strobe <= (DEPTH == 2) ? (op_enable & ~op_write) : pipe_valid[(DEPTH > 2) ? DEPTH - 2 : 1];
      compare_valid_q <= pipe_valid[DEPTH];
      group_any_q <= {GROUPS{pipe_valid[DEPTH]}} & group_any;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_address <= '0;
      pipe_pass <= '0;
      pipe_even <= '0;
      pipe_odd <= '0;
    end else begin
      pipe_address <= {pipe_address[DEPTH-1:1], op_address};
      pipe_pass <= {pipe_pass[DEPTH-1:1], op_pass_q};
      pipe_even <= {pipe_even[DEPTH-1:1], data_even};
      pipe_odd <= {pipe_odd[DEPTH-1:1], data_odd};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_address_q <= 8'd0;
      compare_pass_q <= 4'd0;
      group_low_q <= '0;
    end else if (pipe_valid[DEPTH]) begin
      compare_address_q <= pipe_address[DEPTH];
      compare_pass_q <= pipe_pass[DEPTH];
      group_low_q <= group_low;
    end
  end

  // STATUS AND RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_address <= 8'd0;
      fail_bit <= 6'd0;
      fail_pass <= 4'd0;
    end else if (abort) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start & ~busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      fail_address <= 8'd0;
      fail_bit <= 6'd0;
      fail_pass <= 4'd0;
    end else if (finish_fail) begin
      busy <= 1'b0;
      done <= 1'b1;
      fail <= 1'b1;
      fail_address <= compare_address_q;
      fail_bit <= mismatch_bit;
      fail_pass <= compare_pass_q;
    end else if (finish_pass) begin
      busy <= 1'b0;
      done <= 1'b1;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
