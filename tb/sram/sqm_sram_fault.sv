// Memory faults named by +sram_fault, applied at the pins of a kit SRAM core.
module sqm_sram_fault #(
  parameter string MACRO = "",
  parameter int    ADDRESS_BITS = 8,
  parameter int    DATA_BITS = 64
) (
  // PORT A, AFTER THE KIT'S BIST SELECT
  input  logic                    a_clk,
  input  logic                    a_men,
  input  logic                    a_wen,
  input  logic                    a_ren,
  input  logic [ADDRESS_BITS-1:0] a_address,
  input  logic [DATA_BITS-1:0]    a_din,
  input  logic [DATA_BITS-1:0]    a_bm,
  output logic [DATA_BITS-1:0]    a_din_mask,    // data pin bits held
  output logic [DATA_BITS-1:0]    a_din_value,
  output logic [DATA_BITS-1:0]    a_dout_mask,   // read data bits replaced
  output logic [DATA_BITS-1:0]    a_dout_value,

  // PORT B
  input  logic                    b_clk,
  input  logic                    b_men,
  input  logic                    b_wen,
  input  logic                    b_ren,
  input  logic [ADDRESS_BITS-1:0] b_address,
  input  logic [DATA_BITS-1:0]    b_din,
  input  logic [DATA_BITS-1:0]    b_bm,
  output logic [DATA_BITS-1:0]    b_din_mask,
  output logic [DATA_BITS-1:0]    b_din_value,
  output logic [DATA_BITS-1:0]    b_dout_mask,
  output logic [DATA_BITS-1:0]    b_dout_value
);

  localparam int MOST = 4;              // faults in one memory

  typedef enum int {NONE, STUCK, COUPLING, DATA_PIN} kind_t;

  // FAULT LIST
  kind_t kind [MOST];
  int    fault_address [MOST];
  int    fault_bit [MOST];
  logic  fault_value [MOST];
  int    other [MOST];
  int    other_bit [MOST];
  bit    on_port_b [MOST];
  int    count = 0;

  // COUPLING STATE
  // The aggressor bit as last written, from 0 as the reference model's array
  // starts, and the victim bit that a rise of it set, until the victim's own
  // write of that bit.
  logic  aggressor [MOST];
  bit    coupled [MOST];

  // INSTANCE NAMES
  // Memory numbers are those of the self-test's results. Each names the macro
  // kind and the instance names that both the RTL and the netlists keep.
  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_memory(int memory, string path);
    string engine = memory < 3 ? "u_engine0" : "u_engine1";
    case (memory)
      0, 3: return MACRO == "RM_IHPSG13_1P_256x64_c2_bm_bist" && contains(path, engine) && contains(path, "u_accum");
      1, 4: return MACRO == "RM_IHPSG13_1P_256x64_c2_bm_bist" && contains(path, engine) && contains(path, "u_snapshot");
      2, 5: return MACRO == "RM_IHPSG13_1P_64x64_c2_bm_bist" && contains(path, engine) && contains(path, "u_state");
      6: return MACRO == "RM_IHPSG13_2P_256x32_c2_bm_bist" && contains(path, "u_l1_buffer");
      7: return MACRO == "RM_IHPSG13_2P_256x32_c2_bm_bist" && contains(path, "u_l2_buffer");
      default: return 1'b0;
    endcase
  endfunction

  // PLUSARG
  // +sram_fault=FAULT[,FAULT...], each FAULT one of
  //   stuck:MEMORY:ADDRESS:BIT:VALUE
  //   coupling:MEMORY:ADDRESS:BIT:VALUE:OTHER:OTHER_BIT   (a rise of ADDRESS.BIT sets OTHER.OTHER_BIT to VALUE)
  //   data_pin:MEMORY:PORT:BIT:VALUE                       (PORT A or B)
  task automatic take(string text, string path);
    string fields [8];
    int    field_count = 0;
    int    memory;
    kind_t fault_kind;
    int    expected;
    fields[0] = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == ":") begin
        field_count++;
        if (field_count == 8) $fatal(1, "sram_fault: too many fields in %s", text);
        fields[field_count] = "";
      end else begin
        fields[field_count] = {fields[field_count], text.substr(index, index)};
      end
    end
    field_count++;
    case (fields[0])
      "stuck": begin fault_kind = STUCK; expected = 5; end
      "coupling": begin fault_kind = COUPLING; expected = 7; end
      "data_pin": begin fault_kind = DATA_PIN; expected = 5; end
      default: $fatal(1, "sram_fault: unknown fault kind in %s", text);
    endcase
    if (field_count != expected) $fatal(1, "sram_fault: %0d fields in %s, %0d wanted", field_count, text, expected);
    memory = fields[1].atoi();
    if (memory < 0 || memory > 7 || fields[1] != $sformatf("%0d", memory))
      $fatal(1, "sram_fault: no memory %s in %s", fields[1], text);
    if (!is_memory(memory, path)) return;
    if (count == MOST) $fatal(1, "sram_fault: more than %0d faults in %m", MOST);
    kind[count] = fault_kind;
    on_port_b[count] = 1'b0;
    if (fault_kind == DATA_PIN) begin
      if (fields[2] != "A" && fields[2] != "B") $fatal(1, "sram_fault: port %s in %s", fields[2], text);
      on_port_b[count] = fields[2] == "B";
      fault_address[count] = 0;
    end else begin
      fault_address[count] = fields[2].atoi();
    end
    fault_bit[count] = fields[3].atoi();
    fault_value[count] = fields[4].atoi() != 0;
    other[count] = fault_kind == COUPLING ? fields[5].atoi() : 0;
    other_bit[count] = fault_kind == COUPLING ? fields[6].atoi() : 0;
    if (fault_address[count] >= 2 ** ADDRESS_BITS || other[count] >= 2 ** ADDRESS_BITS
        || fault_bit[count] >= DATA_BITS || other_bit[count] >= DATA_BITS)
      $fatal(1, "sram_fault: %s lies outside %m", text);
    aggressor[count] = 1'b0;
    coupled[count] = 1'b0;
    count++;
    $display("sram_fault: %s in %s", text, path);
  endtask

  initial begin
    string text;
    string path;
    int    first;
    path = $sformatf("%m");
    for (int index = 0; index < MOST; index++) kind[index] = NONE;
    if ($value$plusargs("sram_fault=%s", text)) begin
      first = 0;
      for (int index = 0; index <= text.len(); index++) begin
        if (index == text.len() || text[index] == ",") begin
          take(text.substr(first, index - 1), path);
          first = index + 1;
        end
      end
    end
  end

  // DATA PINS
  always_comb begin
    a_din_mask = '0;
    a_din_value = '0;
    b_din_mask = '0;
    b_din_value = '0;
    for (int index = 0; index < MOST; index++) begin
      if (kind[index] == DATA_PIN && !on_port_b[index]) begin
        a_din_mask[fault_bit[index]] = 1'b1;
        a_din_value[fault_bit[index]] = fault_value[index];
      end
      if (kind[index] == DATA_PIN && on_port_b[index]) begin
        b_din_mask[fault_bit[index]] = 1'b1;
        b_din_value[fault_bit[index]] = fault_value[index];
      end
    end
  end

  // CELLS
  // A write updates the coupling state, and a read takes the cell faults
  // into its read register beside the core's, as the cells stand after the
  // access. The core's own array is never touched.
  task automatic access(input logic write, input logic read, input logic [ADDRESS_BITS-1:0] address,
                        input logic [DATA_BITS-1:0] data, input logic [DATA_BITS-1:0] bits,
                        output logic [DATA_BITS-1:0] mask, output logic [DATA_BITS-1:0] value);
    if (write) begin
      for (int index = 0; index < MOST; index++) begin
        if (kind[index] == COUPLING && address == other[index] && bits[other_bit[index]] === 1'b1)
          coupled[index] = 1'b0;
      end
      for (int index = 0; index < MOST; index++) begin
        if (kind[index] == COUPLING && address == fault_address[index] && bits[fault_bit[index]] === 1'b1) begin
          if (aggressor[index] === 1'b0 && data[fault_bit[index]] === 1'b1) coupled[index] = 1'b1;
          aggressor[index] = data[fault_bit[index]];
        end
      end
    end
    mask = '0;
    value = '0;
    if (read) begin
      for (int index = 0; index < MOST; index++) begin
        if (kind[index] == COUPLING && coupled[index] && address == other[index]) begin
          mask[other_bit[index]] = 1'b1;
          value[other_bit[index]] = fault_value[index];
        end
      end
      for (int index = 0; index < MOST; index++) begin
        if (kind[index] == STUCK && address == fault_address[index]) begin
          mask[fault_bit[index]] = 1'b1;
          value[fault_bit[index]] = fault_value[index];
        end
      end
    end
  endtask

  logic [DATA_BITS-1:0] a_mask;
  logic [DATA_BITS-1:0] a_value;
  logic [DATA_BITS-1:0] b_mask;
  logic [DATA_BITS-1:0] b_value;

  initial begin
    a_dout_mask = '0;
    a_dout_value = '0;
    b_dout_mask = '0;
    b_dout_value = '0;
  end

  always @(posedge a_clk) begin
    if (count != 0 && a_men === 1'b1) begin
      access(a_wen === 1'b1, a_ren === 1'b1, a_address, a_din & ~a_din_mask | a_din_value & a_din_mask, a_bm,
             a_mask, a_value);
      if (a_ren === 1'b1) begin
        a_dout_mask <= a_mask;
        a_dout_value <= a_value;
      end
    end
  end

  always @(posedge b_clk) begin
    if (count != 0 && b_men === 1'b1) begin
      access(b_wen === 1'b1, b_ren === 1'b1, b_address, b_din & ~b_din_mask | b_din_value & b_din_mask, b_bm,
             b_mask, b_value);
      if (b_ren === 1'b1) begin
        b_dout_mask <= b_mask;
        b_dout_value <= b_value;
      end
    end
  end

endmodule
