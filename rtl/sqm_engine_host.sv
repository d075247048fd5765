// Host port of the engine: state reads and writes, snapshot reads.
module sqm_engine_host (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cleared,               // the state memory clear after reset is done
  input  logic        refuse,                // self-test running: answer zero, touch no memory

  // HOST
  input  logic        host_request,
  input  logic        host_write,
  input  logic        host_snapshot,         // host_address[8]
  input  logic [5:0]  host_word,             // state word
  output logic        host_ack,
  output logic [63:0] host_read_data,

  // STATE PORT
  output logic        state_request,
  input  logic        state_grant,
  input  logic [63:0] state_read_data,       // registered at the state memory

  // SNAPSHOT PORT
  output logic        snapshot_request,
  input  logic        snapshot_grant,
  input  logic [63:0] snapshot_memory_data,
  input  logic        bist_snapshot_strobe,
  input  logic        bist_snapshot,         // self-test reads the snapshot, else the state memory
  output logic [63:0] bist_read_data
);

  logic       busy;
  logic       open_request;
  logic       to_snapshot;
  logic       writable;
  logic       ignored;
  logic       go;
  logic [1:0] pending;
  logic       from_snapshot;
  logic       snapshot_data_clk;
  logic       refused;
  logic [63:0] snapshot_read_data;

  // DECODE
  // Writes to engine words, to addresses 24 to 63 and to the snapshot are
  // acknowledged without a memory access, and so is every request during the
  // self-test. No request is taken before the state memory is cleared, even
  // one that does not use it.
  assign open_request = host_request & ~busy & cleared;
  assign to_snapshot = host_snapshot;
  assign writable = host_word < 6'd24 && !host_word[1];
  assign ignored = (host_write & (to_snapshot | ~writable)) | refuse;
  assign state_request = open_request & ~to_snapshot & ~ignored;
  assign snapshot_request = open_request & to_snapshot & ~ignored;
  assign go = (state_request & state_grant) | (snapshot_request & snapshot_grant) | (open_request & ignored);

  // ACKNOWLEDGE
  // The ack comes three cycles after the access is set up, once the read
  // word has been registered.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pending <= '0;
      host_ack <= 1'b0;
      from_snapshot <= 1'b0;
      refused <= 1'b0;
    end else begin
      busy <= (busy & ~host_ack) | go;
      pending <= {pending[0], go};
      host_ack <= pending[1];
      if (refuse) begin
        from_snapshot <= bist_snapshot;
      end else if (go) begin
        from_snapshot <= to_snapshot;
      end
      if (go) begin
        refused <= refuse;
      end
    end
  end

  sqm_clock_gate u_snapshot_data_gate (
    .clk       (clk_core),
    .enable    ((pending[1] & from_snapshot & ~refused) | bist_snapshot_strobe),
    .scan_en   (scan_en),
    .gated_clk (snapshot_data_clk)
  );

  always_ff @(posedge snapshot_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_read_data <= '0;
    end else begin
      snapshot_read_data <= snapshot_memory_data;
    end
  end

  // The read registers hold self-test words during a run. The self-test
  // reads both memories through this select, which the host's answers
  // already pass, so that only one word runs from here to the test and not
  // two (the engine's global route overflowed at the stack's east end with
  // both, run r19).
  assign bist_read_data = from_snapshot ? snapshot_read_data : state_read_data;
  assign host_read_data = refused ? 64'd0 : bist_read_data;

endmodule
