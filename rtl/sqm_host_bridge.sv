// Core side of the SPI slave: command hand-over, address decode and engine accesses.
module sqm_host_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FROM THE SPI DOMAIN
  input  logic        spi_write_toggle,
  input  logic        spi_read_toggle,
  input  logic        spi_late_toggle,
  input  logic [15:0] spi_address,
  input  logic [63:0] spi_write_data,

  // TO THE SPI DOMAIN
  output logic        answer_toggle,
  output logic [63:0] answer_data,

  // REGISTER FILE
  output logic        register_write,
  output logic [5:0]  register_address,
  input  logic [63:0] register_read_data,
  output logic        read_late_event,

  // ENGINE HOST PORTS
  input  logic        engine_closed,     // core reset or the engines' self-test
  output logic [1:0]  engine_request,
  output logic        engine_write,
  output logic [8:0]  engine_address,
  output logic [63:0] write_data,
  input  logic [1:0]  engine_ack,
  input  logic [63:0] engine_read_data [2]
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    REGISTER_READ,
    ENGINE
  } state_t;

  state_t      state_q;
  logic        write_sync;
  logic        read_sync;
  logic        late_sync;
  logic        write_seen_q;
  logic        read_seen_q;
  logic        late_seen_q;
  logic        write_command;
  logic        read_command;
  logic        capture;
  logic        command_clock;
  logic [15:0] address_q;
  logic [63:0] write_data_q;
  logic        is_write_q;
  logic        is_register;
  logic        is_state;
  logic        is_snapshot;
  logic        engine_select;
  logic        engine_done;
  logic        answer_load;
  logic [63:0] answer_next;
  logic        answer_clock;
  logic [63:0] answer_q;
  logic        answer_toggle_q;

  // SYNCHRONIZERS
  sqm_sync u_sync_write_toggle (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (spi_write_toggle),
    .sync_out (write_sync)
  );

  sqm_sync u_sync_read_toggle (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (spi_read_toggle),
    .sync_out (read_sync)
  );

  sqm_sync u_sync_late_toggle (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (spi_late_toggle),
    .sync_out (late_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_seen_q <= 1'b0;
    end else begin
      late_seen_q <= late_sync;
    end
  end

  assign read_late_event = late_sync ^ late_seen_q;

  // COMMAND CAPTURE
  // The SPI command registers hold still for at least one SPI word after
  // their toggle flips, so they are taken over once the toggle is synchronized.
  assign write_command = (write_sync != write_seen_q);
  assign read_command = (read_sync != read_seen_q);
  assign capture = (state_q == IDLE) & (write_command | read_command);

  // The gates are open during reset. A reset that powers up low acts in
  // simulation only at a clock edge, and a closed gate would give none.
  sqm_clock_gate u_clock_gate_command (
    .clk       (clk),
    .enable    (capture | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
      write_data_q <= '0;
      is_write_q <= 1'b0;
    end else begin
      address_q <= spi_address;
      write_data_q <= spi_write_data;
      is_write_q <= write_command;
    end
  end

  // DECODE
  assign is_register = (address_q[15:6] == 10'd0);
  assign is_state = (address_q[15:9] == 7'h08) & (address_q[7:6] == 2'd0);
  assign is_snapshot = (address_q[15:9] == 7'h10);
  assign engine_select = address_q[8];

  // SEQUENCE
  // While the engines are in core reset or run their self-test, state writes
  // are dropped and reads answer zero at once, also for a request that was
  // waiting when the reset came.
  assign engine_done = (state_q == ENGINE) & (engine_closed | engine_ack[engine_select]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      write_seen_q <= 1'b0;
      read_seen_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (write_command) begin
            write_seen_q <= write_sync;
            state_q <= DECODE;
          end else if (read_command) begin
            read_seen_q <= read_sync;
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (is_write_q) begin
            state_q <= (is_state && !engine_closed) ? ENGINE : IDLE;
          end else if (is_register) begin
            state_q <= REGISTER_READ;
          end else if ((is_state || is_snapshot) && !engine_closed) begin
            state_q <= ENGINE;
          end else begin
            state_q <= IDLE;
          end
        end
        REGISTER_READ: begin
          state_q <= IDLE;
        end
        default: begin
          if (engine_done) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // REGISTER ACCESS
  assign register_write = (state_q == DECODE) & is_write_q & is_register;
  assign register_address = address_q[5:0];

  // ENGINE ACCESS
  assign engine_request[0] = (state_q == ENGINE) & ~engine_closed & ~engine_select;
  assign engine_request[1] = (state_q == ENGINE) & ~engine_closed & engine_select;
  assign engine_write = is_write_q;
  assign engine_address = is_snapshot ? {1'b1, address_q[7:0]} : {3'b000, address_q[5:0]};
  assign write_data = write_data_q;

  // ANSWER
  always_comb begin
    answer_load = 1'b0;
    answer_next = '0;
    if (!is_write_q) begin
      if (state_q == DECODE && !is_register && !((is_state || is_snapshot) && !engine_closed)) begin
        answer_load = 1'b1;
      end else if (state_q == REGISTER_READ) begin
        answer_load = 1'b1;
        answer_next = register_read_data;
      end else if (engine_done) begin
        answer_load = 1'b1;
        answer_next = engine_closed ? 64'd0 : engine_read_data[engine_select];
      end
    end
  end

  sqm_clock_gate u_clock_gate_answer (
    .clk       (clk),
    .enable    (answer_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (answer_clock)
  );

  always_ff @(posedge answer_clock or negedge rst_n) begin
    if (!rst_n) begin
      answer_q <= '0;
    end else begin
      answer_q <= answer_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_toggle_q <= 1'b0;
    end else if (answer_load) begin
      answer_toggle_q <= read_seen_q;
    end
  end

  assign answer_toggle = answer_toggle_q;
  assign answer_data = answer_q;

endmodule
