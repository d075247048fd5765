// SPI slave in mode 0: frame decode, command registers for the core and read data out.
module sqm_spi_slave (
  input  logic        spi_clock,
  input  logic        spi_clock_fall,
  input  logic        rst_spi_n,        // pin reset, for the command registers
  input  logic        frame_rst_n,      // held while spi_cs_n is high
  input  logic        frame_enable,     // spi_cs_n has been high since rst_n
  input  logic        scan_en,
  input  logic        mosi,
  output logic        miso,

  // COMMANDS TO THE CORE
  output logic        write_toggle,
  output logic        read_toggle,
  output logic        late_toggle,
  output logic [15:0] command_address,
  output logic [63:0] write_data,

  // ANSWERS FROM THE CORE
  input  logic        answer_toggle,
  input  logic [63:0] answer_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h0b;

  typedef enum logic [1:0] {
    HEADER,
    DUMMY,
    DATA,
    IGNORE
  } phase_t;

  phase_t      phase_q;
  logic [5:0]  count_q;
  logic        read_frame_q;
  logic        later_word_q;
  logic        data_out_q;
  logic [63:0] shift_q;
  logic [63:0] shift_in;
  logic        answer_sync;
  logic        answer_ready;
  logic        header_end;
  logic        word_end;
  logic        load_answer;
  logic        write_done;
  logic        write_clock;
  logic [15:0] command_address_q;
  logic [63:0] write_data_q;
  logic        write_toggle_q;
  logic        read_toggle_q;
  logic        late_toggle_q;
  logic        miso_q;

  assign shift_in = {shift_q[62:0], mosi};

  // ANSWER HAND-OVER
  // The core's answer toggle is synchronized on the eight dummy clocks, and on
  // the data clocks of the word before in a burst.
  sqm_sync u_sync_answer_toggle (
    .clk      (spi_clock),
    .rst_n    (rst_spi_n),
    .async_in (answer_toggle),
    .sync_out (answer_sync)
  );

  assign answer_ready = (answer_sync == read_toggle_q);

  // FRAME PHASES
  // A frame that began before the core saw spi_cs_n high after rst_n runs
  // from an unknown bit, so it issues no command and loads no answer.
  assign header_end = frame_enable & (phase_q == HEADER) & (count_q == 6'd23);
  assign word_end = frame_enable & (count_q == 6'd63) & (phase_q == DATA);
  assign load_answer = frame_enable & (((phase_q == DUMMY) & (count_q == 6'd7)) | (word_end & read_frame_q));
  assign write_done = word_end & ~read_frame_q;

  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      phase_q <= HEADER;
      count_q <= '0;
      read_frame_q <= 1'b0;
      later_word_q <= 1'b0;
      data_out_q <= 1'b0;
      shift_q <= '0;
    end else begin
      count_q <= count_q + 6'd1;
      shift_q <= shift_in;
      case (phase_q)
        HEADER: begin
          if (count_q == 6'd7) begin
            if (shift_in[7:0] == COMMAND_READ) begin
              read_frame_q <= 1'b1;
            end else if (shift_in[7:0] != COMMAND_WRITE) begin
              phase_q <= IGNORE;
            end
          end
          if (header_end) begin
            count_q <= '0;
            phase_q <= read_frame_q ? DUMMY : DATA;
          end
        end
        DUMMY: begin
          if (count_q == 6'd7) begin
            count_q <= '0;
            phase_q <= DATA;
          end
        end
        DATA: begin
          if (write_done) begin
            later_word_q <= 1'b1;
          end
        end
        default: begin
        end
      endcase
      if (load_answer) begin
        shift_q <= answer_ready ? answer_data : '1;
        data_out_q <= 1'b1;
      end
    end
  end

  // COMMAND REGISTERS
  // These are reset by rst_n alone, so a write survives the rising spi_cs_n
  // that ends its frame. A read asks for the next word of a burst as soon as
  // the current one is loaded.
  always_ff @(posedge spi_clock or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      command_address_q <= '0;
      write_toggle_q <= 1'b0;
      read_toggle_q <= 1'b0;
      late_toggle_q <= 1'b0;
    end else begin
      if (header_end) begin
        command_address_q <= shift_in[15:0];
      end else if (load_answer || (write_done && later_word_q)) begin
        command_address_q <= command_address_q + 16'd1;
      end
      if (write_done) begin
        write_toggle_q <= ~write_toggle_q;
      end
      if ((header_end && read_frame_q) || load_answer) begin
        read_toggle_q <= ~read_toggle_q;
      end
      if (load_answer && !answer_ready) begin
        late_toggle_q <= ~late_toggle_q;
      end
    end
  end

  sqm_clock_gate u_clock_gate_write_data (
    .clk       (spi_clock),
    .enable    (write_done),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= shift_in;
    end
  end

  assign command_address = command_address_q;
  assign write_data = write_data_q;
  assign write_toggle = write_toggle_q;
  assign read_toggle = read_toggle_q;
  assign late_toggle = late_toggle_q;

  // MISO
  // Launched on the falling edge and low outside the data words of a read.
  always_ff @(posedge spi_clock_fall or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= data_out_q & shift_q[63];
    end
  end

  assign miso = miso_q;

endmodule
