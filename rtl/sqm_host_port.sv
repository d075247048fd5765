// Arbiter between the host bridge and the peak-shape monitor on one engine's host port.
module sqm_host_port (
  input  logic        clk,
  input  logic        rst_n,

  // HOST BRIDGE
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [8:0]  bridge_address,
  output logic        bridge_ack,

  // MONITOR
  input  logic        monitor_request,
  input  logic [7:0]  monitor_address,     // snapshot word
  output logic        monitor_ack,

  // ENGINE
  output logic        host_request,
  output logic        host_write,
  output logic [8:0]  host_address,
  input  logic        host_ack
);

  logic bridge_owner_q;
  logic monitor_owner_q;
  logic monitor_last_q;                    // the monitor had the last turn
  logic idle;
  logic grant_bridge;
  logic grant_monitor;

  // GRANT
  // Requests are held until acknowledged. When both wait, the one that did
  // not have the last turn goes first.
  assign idle = ~bridge_owner_q & ~monitor_owner_q;
  assign grant_bridge = idle & bridge_request & (~monitor_request | monitor_last_q);
  assign grant_monitor = idle & monitor_request & ~grant_bridge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_owner_q <= 1'b0;
      monitor_owner_q <= 1'b0;
      monitor_last_q <= 1'b0;
    end else if (host_ack) begin
      bridge_owner_q <= 1'b0;
      monitor_owner_q <= 1'b0;
    end else if (grant_bridge) begin
      bridge_owner_q <= 1'b1;
      monitor_last_q <= 1'b0;
    end else if (grant_monitor) begin
      monitor_owner_q <= 1'b1;
      monitor_last_q <= 1'b1;
    end
  end

  // ENGINE PORT
  assign host_request = bridge_owner_q | monitor_owner_q;
  assign host_write = bridge_owner_q & bridge_write;
  assign host_address = monitor_owner_q ? {1'b1, monitor_address} : bridge_address;
  assign bridge_ack = bridge_owner_q & host_ack;
  assign monitor_ack = monitor_owner_q & host_ack;

endmodule
