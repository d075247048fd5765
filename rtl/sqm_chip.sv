// Signal-quality monitor chip: pad ring, sample buffers, scheduler, host interface and two lag engines.
module sqm_chip (
  // WEST
  input  logic       l1_clk,
  input  logic [3:0] l1_data,
  input  logic       l2_clk,
  input  logic [3:0] l2_data,

  // SOUTH
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       epoch,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       alarm,

  // EAST
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // PAD SIDE
  logic        core_l1_clk;
  logic [3:0]  core_l1_data;
  logic        core_l2_clk;
  logic [3:0]  core_l2_data;
  logic        core_clk;
  logic        core_rst_n;
  logic        core_epoch;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_alarm;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [3:0]  core_scan_in;
  logic [3:0]  core_scan_out;
  logic [3:0]  scan_link;

  // CLOCKS AND RESETS
  logic        l1_clock;
  logic        l2_clock;
  logic        spi_clock;
  logic        spi_clock_fall;
  logic        rst_core_n;
  logic        rst_engine_n;
  logic        rst_l1_n;
  logic        rst_l2_n;
  logic        rst_spi_n;
  logic        spi_frame_rst_n;
  logic        spi_frame_enable;

  // BANDS
  logic        l1_write_enable;
  logic [7:0]  l1_write_address;
  logic [31:0] l1_write_data;
  logic [28:0] l1_word_pointer;
  logic [31:0] l1_stamp;
  logic        l1_stamp_toggle;
  logic        l1_ready;
  logic        l2_write_enable;
  logic [7:0]  l2_write_address;
  logic [31:0] l2_write_data;
  logic [28:0] l2_word_pointer;
  logic [31:0] l2_stamp;
  logic        l2_stamp_toggle;
  logic        l2_ready;
  logic [28:0] l1_words;
  logic        l1_frozen;
  logic        l1_stamp_event;
  logic [31:0] l1_stamp_copy;
  logic [28:0] l2_words;
  logic        l2_frozen;
  logic        l2_stamp_event;
  logic [31:0] l2_stamp_copy;

  // BUFFER READS
  logic        l1_buffer_enable;
  logic [7:0]  l1_buffer_address;
  logic [31:0] l1_buffer_data;
  logic        l2_buffer_enable;
  logic [7:0]  l2_buffer_address;
  logic [31:0] l2_buffer_data;
  logic [1:0]  read_turn;
  logic [1:0]  l1_read_enable;
  logic [7:0]  l1_read_address [2];
  logic [1:0]  l2_read_enable;
  logic [7:0]  l2_read_address [2];
  logic [31:0] l1_read_data;
  logic [31:0] l2_read_data;

  // OFFSET AND SCHEDULE
  logic        epoch_rise;
  logic        offset_valid;
  logic [31:0] offset;
  logic        offset_pending;
  logic        apply_armed;
  logic [31:0] pending_offset;
  logic        offset_changed;
  logic        offset_apply;
  logic        measure_done;
  logic [1:0]  sched_ready;
  logic        slot_start;
  logic [2:0]  slot_index;
  logic [1:0]  block_l1_word;
  logic [10:0] block_l2_base;
  logic        block_fresh;
  logic        block_swap;
  logic        block_fold;
  logic [1:0]  snapshot_done;
  logic        swap_start;
  logic        snapshot_valid;
  logic        running;
  logic        dropped_event;
  logic [31:0] dropped_count;
  logic [22:0] block_number;
  logic [22:0] swap_block_number;
  logic [31:0] epoch_count;
  logic [15:0] slot_cycles_max;
  logic [15:0] slot_cycles_last;

  // HOST
  logic        spi_write_toggle;
  logic        spi_read_toggle;
  logic        spi_late_toggle;
  logic [15:0] spi_address;
  logic [63:0] spi_write_data;
  logic        answer_toggle;
  logic [63:0] answer_data;
  logic        register_write;
  logic [5:0]  register_address;
  logic [63:0] register_read_data;
  logic        read_late_event;
  logic        engine_closed;
  logic [1:0]  bridge_request;
  logic        bridge_write;
  logic [8:0]  bridge_address;
  logic [63:0] bridge_write_data;
  logic [1:0]  bridge_ack;
  logic [1:0]  host_request;
  logic [1:0]  host_write;
  logic [8:0]  host_address [2];
  logic [1:0]  host_ack;
  logic [63:0] host_read_data [2];
  logic [23:0] noncoherent [2];

  // REGISTERS
  logic        core_reset;
  logic        l1_reset;
  logic        l2_reset;
  logic        measure_request;
  logic        offset_write;
  logic [5:0]  coherent;
  logic [7:0]  symmetry_threshold;
  logic [7:0]  width_minimum;
  logic [7:0]  width_maximum;
  logic [3:0]  peak_spacing;
  logic [11:0] alarm_enable;
  logic        hold;

  // SELF-TEST
  logic        bist_write;
  logic [12:0] bist_status;
  logic [31:0] bist_cycles;
  logic [28:0] bist_result;
  logic        bist_busy;
  logic        engines_bist_busy;
  logic        bist_run;
  logic [2:0]  bist_done [2];
  logic [2:0]  bist_fail [2];
  logic [23:0] bist_address [2];
  logic [17:0] bist_bit [2];
  logic [11:0] bist_pass [2];
  logic        bist_restart;
  logic        core_reset_request;
  logic        buffer_start;
  logic        buffer_abort;
  logic        buffer_test_busy;
  logic        buffer_result;
  logic        buffer_index;
  logic        buffer_fail;
  logic        buffer_not_run;
  logic [7:0]  buffer_fail_address;
  logic [5:0]  buffer_fail_bit;
  logic        buffer_fail_port;
  logic [3:0]  buffer_fail_pass;
  logic        test_active;
  logic        test_l1_enable;
  logic        test_l2_enable;
  logic [7:0]  test_address;
  logic        test_write;
  logic [31:0] test_data;
  logic [31:0] test_mask;
  logic        l1_hold;
  logic        l2_hold;
  logic        l1_reset_request;
  logic        l2_reset_request;
  logic        l1_band_frozen;
  logic        l2_band_frozen;
  logic        l1_fill_request;
  logic        l2_fill_request;
  logic        fill_invert;
  logic        l1_fill_done;
  logic        l2_fill_done;

  // MONITOR
  logic [1:0]  monitor_request;
  logic [7:0]  monitor_address;
  logic [1:0]  monitor_ack;
  logic [34:0] peak_word;
  logic        results_valid;
  logic        alarm_raised;
  logic [11:0] symmetry_fails;
  logic [11:0] width_fails;

  // SIGNAL PADS
  sqm_pad_in u_pad_l1_clk (
    .pad  (l1_clk),
    .core (core_l1_clk)
  );

  sqm_pad_in u_pad_l1_data0 (
    .pad  (l1_data[0]),
    .core (core_l1_data[0])
  );

  sqm_pad_in u_pad_l1_data1 (
    .pad  (l1_data[1]),
    .core (core_l1_data[1])
  );

  sqm_pad_in u_pad_l1_data2 (
    .pad  (l1_data[2]),
    .core (core_l1_data[2])
  );

  sqm_pad_in u_pad_l1_data3 (
    .pad  (l1_data[3]),
    .core (core_l1_data[3])
  );

  sqm_pad_in u_pad_l2_clk (
    .pad  (l2_clk),
    .core (core_l2_clk)
  );

  sqm_pad_in u_pad_l2_data0 (
    .pad  (l2_data[0]),
    .core (core_l2_data[0])
  );

  sqm_pad_in u_pad_l2_data1 (
    .pad  (l2_data[1]),
    .core (core_l2_data[1])
  );

  sqm_pad_in u_pad_l2_data2 (
    .pad  (l2_data[2]),
    .core (core_l2_data[2])
  );

  sqm_pad_in u_pad_l2_data3 (
    .pad  (l2_data[3]),
    .core (core_l2_data[3])
  );

  sqm_pad_in u_pad_clk_core (
    .pad  (clk_core),
    .core (core_clk)
  );

  sqm_pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (core_rst_n)
  );

  sqm_pad_in u_pad_epoch (
    .pad  (epoch),
    .core (core_epoch)
  );

  sqm_pad_in u_pad_spi_sclk (
    .pad  (spi_sclk),
    .core (core_spi_sclk)
  );

  sqm_pad_in u_pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (core_spi_cs_n)
  );

  sqm_pad_in u_pad_spi_mosi (
    .pad  (spi_mosi),
    .core (core_spi_mosi)
  );

  sqm_pad_out #(
    .DRIVE_MA (16)
  ) u_pad_spi_miso (
    .core (core_spi_miso),
    .pad  (spi_miso)
  );

  sqm_pad_out #(
    .DRIVE_MA (16)
  ) u_pad_alarm (
    .core (core_alarm),
    .pad  (alarm)
  );

  sqm_pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (core_test_mode)
  );

  sqm_pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (core_scan_en)
  );

  sqm_pad_in u_pad_scan_in0 (
    .pad  (scan_in[0]),
    .core (core_scan_in[0])
  );

  sqm_pad_in u_pad_scan_in1 (
    .pad  (scan_in[1]),
    .core (core_scan_in[1])
  );

  sqm_pad_in u_pad_scan_in2 (
    .pad  (scan_in[2]),
    .core (core_scan_in[2])
  );

  sqm_pad_in u_pad_scan_in3 (
    .pad  (scan_in[3]),
    .core (core_scan_in[3])
  );

  sqm_pad_out #(
    .DRIVE_MA (4)
  ) u_pad_scan_out0 (
    .core (core_scan_out[0]),
    .pad  (scan_out[0])
  );

  sqm_pad_out #(
    .DRIVE_MA (4)
  ) u_pad_scan_out1 (
    .core (core_scan_out[1]),
    .pad  (scan_out[1])
  );

  sqm_pad_out #(
    .DRIVE_MA (4)
  ) u_pad_scan_out2 (
    .core (core_scan_out[2]),
    .pad  (scan_out[2])
  );

  sqm_pad_out #(
    .DRIVE_MA (4)
  ) u_pad_scan_out3 (
    .core (core_scan_out[3]),
    .pad  (scan_out[3])
  );

  // SUPPLY PADS
  // Named by side and net, so that the floorplan places them by name. Their
  // pins are joined by the pad ring.
  /* verilator lint_off PINMISSING */
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd ();

  (* keep *) sg13g2_IOPadVss u_pad_west_vss ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd ();

  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss ();

  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd1 ();

  (* keep *) sg13g2_IOPadVss u_pad_south_vss0 ();

  (* keep *) sg13g2_IOPadVss u_pad_south_vss1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd ();

  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss ();

  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd ();

  (* keep *) sg13g2_IOPadVss u_pad_east_vss ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd ();

  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss ();

  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd1 ();

  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd2 ();

  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd3 ();

  (* keep *) sg13g2_IOPadVss u_pad_north_vss0 ();

  (* keep *) sg13g2_IOPadVss u_pad_north_vss1 ();

  (* keep *) sg13g2_IOPadVss u_pad_north_vss2 ();

  (* keep *) sg13g2_IOPadVss u_pad_north_vss3 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd ();

  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss ();
  /* verilator lint_on PINMISSING */


  // CLOCKS AND RESETS
  // The self-test's restart after the engines' run takes the path of
  // CONTROL.core_reset, and its band holds those of the band reset bits.
  assign core_reset_request = core_reset | bist_restart;
  assign l1_reset_request = l1_reset | l1_hold;
  assign l2_reset_request = l2_reset | l2_hold;

  sqm_reset_control u_reset_control (
    .clk_core           (core_clk),
    .l1_clk             (core_l1_clk),
    .l2_clk             (core_l2_clk),
    .spi_sclk           (core_spi_sclk),
    .rst_n              (core_rst_n),
    .test_mode          (core_test_mode),
    .spi_cs_n           (core_spi_cs_n),
    .core_reset_request (core_reset_request),
    .l1_reset_request   (l1_reset_request),
    .l2_reset_request   (l2_reset_request),
    .l1_clock           (l1_clock),
    .l2_clock           (l2_clock),
    .spi_clock          (spi_clock),
    .spi_clock_fall     (spi_clock_fall),
    .rst_core_n         (rst_core_n),
    .rst_engine_n       (rst_engine_n),
    .rst_l1_n           (rst_l1_n),
    .rst_l2_n           (rst_l2_n),
    .rst_spi_n          (rst_spi_n),
    .spi_frame_rst_n    (spi_frame_rst_n),
    .spi_frame_enable   (spi_frame_enable)
  );

  // L1 FRONT END AND BUFFER
  sqm_front_end u_l1_front_end (
    .clk           (l1_clock),
    .rst_n         (rst_l1_n),
    .scan_en       (core_scan_en),
    .sample        (core_l1_data),
    .epoch         (core_epoch),
    .fill_request  (l1_fill_request),
    .fill_invert   (fill_invert),
    .fill_done     (l1_fill_done),
    .write_enable  (l1_write_enable),
    .write_address (l1_write_address),
    .write_data    (l1_write_data),
    .word_pointer  (l1_word_pointer),
    .stamp         (l1_stamp),
    .stamp_toggle  (l1_stamp_toggle),
    .ready         (l1_ready)
  );

  // The observe registers are left open here and reach the scan chains only.
  sqm_sram_2p_256x32 u_l1_buffer (
    .test_mode       (core_test_mode),
    .scan_en         (core_scan_en),
    .write_clk       (l1_clock),
    .write_rst_n     (rst_l1_n),
    .write_enable    (l1_write_enable),
    .write_address   (l1_write_address),
    .write_data      (l1_write_data),
    .read_clk        (core_clk),
    .read_rst_n      (rst_core_n),
    .read_enable     (l1_buffer_enable),
    .read_port_write (test_write),
    .read_address    (l1_buffer_address),
    .read_port_data  (test_data),
    .read_port_mask  (test_mask),
    .read_data       (l1_buffer_data),
    .observe         ()
  );

  // The core ignores the band through the whole buffers' self-test, its own
  // fill passes included.
  assign l1_band_frozen = l1_reset | buffer_test_busy;

  sqm_band_status u_l1_status (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .scan_en       (core_scan_en),
    .reset_request (l1_band_frozen),
    .word_pointer  (l1_word_pointer),
    .ready         (l1_ready),
    .stamp         (l1_stamp),
    .stamp_toggle  (l1_stamp_toggle),
    .words         (l1_words),
    .frozen        (l1_frozen),
    .stamp_event   (l1_stamp_event),
    .stamp_copy    (l1_stamp_copy)
  );

  // L2 FRONT END AND BUFFER
  sqm_front_end u_l2_front_end (
    .clk           (l2_clock),
    .rst_n         (rst_l2_n),
    .scan_en       (core_scan_en),
    .sample        (core_l2_data),
    .epoch         (core_epoch),
    .fill_request  (l2_fill_request),
    .fill_invert   (fill_invert),
    .fill_done     (l2_fill_done),
    .write_enable  (l2_write_enable),
    .write_address (l2_write_address),
    .write_data    (l2_write_data),
    .word_pointer  (l2_word_pointer),
    .stamp         (l2_stamp),
    .stamp_toggle  (l2_stamp_toggle),
    .ready         (l2_ready)
  );

  sqm_sram_2p_256x32 u_l2_buffer (
    .test_mode       (core_test_mode),
    .scan_en         (core_scan_en),
    .write_clk       (l2_clock),
    .write_rst_n     (rst_l2_n),
    .write_enable    (l2_write_enable),
    .write_address   (l2_write_address),
    .write_data      (l2_write_data),
    .read_clk        (core_clk),
    .read_rst_n      (rst_core_n),
    .read_enable     (l2_buffer_enable),
    .read_port_write (test_write),
    .read_address    (l2_buffer_address),
    .read_port_data  (test_data),
    .read_port_mask  (test_mask),
    .read_data       (l2_buffer_data),
    .observe         ()
  );

  assign l2_band_frozen = l2_reset | buffer_test_busy;

  sqm_band_status u_l2_status (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .scan_en       (core_scan_en),
    .reset_request (l2_band_frozen),
    .word_pointer  (l2_word_pointer),
    .ready         (l2_ready),
    .stamp         (l2_stamp),
    .stamp_toggle  (l2_stamp_toggle),
    .words         (l2_words),
    .frozen        (l2_frozen),
    .stamp_event   (l2_stamp_event),
    .stamp_copy    (l2_stamp_copy)
  );

  // BAND OFFSET
  sqm_offset u_offset (
    .clk               (core_clk),
    .rst_n             (rst_engine_n),
    .scan_en           (core_scan_en),
    .epoch             (core_epoch),
    .l1_frozen         (l1_frozen),
    .l2_frozen         (l2_frozen),
    .l1_stamp_event    (l1_stamp_event),
    .l2_stamp_event    (l2_stamp_event),
    .l1_stamp          (l1_stamp_copy),
    .l2_stamp          (l2_stamp_copy),
    .measure_request   (measure_request),
    .measure_done      (measure_done),
    .offset_write      (offset_write),
    .offset_write_data (bridge_write_data[31:0]),
    .epoch_rise        (epoch_rise),
    .offset_apply      (offset_apply),
    .offset_valid      (offset_valid),
    .offset            (offset),
    .offset_pending    (offset_pending),
    .apply_armed       (apply_armed),
    .pending_offset    (pending_offset),
    .offset_changed    (offset_changed)
  );

  // SCHEDULER
  sqm_scheduler u_scheduler (
    .clk               (core_clk),
    .rst_n             (rst_engine_n),
    .scan_en           (core_scan_en),
    .l1_words          (l1_words),
    .l2_words          (l2_words),
    .epoch_rise        (epoch_rise),
    .offset_valid      (offset_valid),
    .offset            (offset),
    .apply_armed       (apply_armed),
    .pending_offset    (pending_offset),
    .offset_changed    (offset_changed),
    .offset_apply      (offset_apply),
    .coherent          (coherent),
    .hold              (hold),
    .sched_ready       (sched_ready),
    .slot_start        (slot_start),
    .slot_index        (slot_index),
    .block_l1_word     (block_l1_word),
    .block_l2_base     (block_l2_base),
    .block_fresh       (block_fresh),
    .block_swap        (block_swap),
    .block_fold        (block_fold),
    .swap_start        (swap_start),
    .snapshot_valid    (snapshot_valid),
    .running           (running),
    .dropped_event     (dropped_event),
    .dropped_count     (dropped_count),
    .block_number      (block_number),
    .swap_block_number (swap_block_number),
    .epoch_count       (epoch_count),
    .slot_cycles_max   (slot_cycles_max),
    .slot_cycles_last  (slot_cycles_last)
  );

  // BUFFER READ ARBITER
  sqm_read_arbiter u_read_arbiter (
    .clk               (core_clk),
    .rst_n             (rst_engine_n),
    .read_turn         (read_turn),
    .l1_read_enable    (l1_read_enable),
    .l1_read_address   (l1_read_address),
    .l2_read_enable    (l2_read_enable),
    .l2_read_address   (l2_read_address),
    .l1_read_data      (l1_read_data),
    .l2_read_data      (l2_read_data),
    .test_active       (test_active),
    .test_l1_enable    (test_l1_enable),
    .test_l2_enable    (test_l2_enable),
    .test_address      (test_address),
    .l1_buffer_enable  (l1_buffer_enable),
    .l1_buffer_address (l1_buffer_address),
    .l1_buffer_data    (l1_buffer_data),
    .l2_buffer_enable  (l2_buffer_enable),
    .l2_buffer_address (l2_buffer_address),
    .l2_buffer_data    (l2_buffer_data)
  );

  // SCAN LINKS
  // Chain k runs through a quarter of the top's registers, ending in link
  // register k, and then through engine k / 2's chain k % 2.
  sqm_scan_link #(
    .CHAINS (4)
  ) u_scan_link (
    .clk      (core_clk),
    .rst_n    (rst_core_n),
    .scan_in  (core_scan_in),
    .link_out (scan_link)
  );

  // ENGINES
  // Engine e carries scan chains 2e and 2e+1. The layout flow stitches the
  // top's own flops in front of them, ending in the link registers.
  sqm_engine u_engine0 (
    .clk_core        (core_clk),
    .rst_n           (rst_engine_n),
    .test_mode       (core_test_mode),
    .bist_run        (bist_run),
    .bist_done       (bist_done[0]),
    .bist_fail       (bist_fail[0]),
    .bist_address    (bist_address[0]),
    .bist_bit        (bist_bit[0]),
    .bist_pass       (bist_pass[0]),
    .sched_ready     (sched_ready[0]),
    .slot_start      (slot_start),
    .slot_index      (slot_index),
    .block_l1_word   (block_l1_word),
    .block_l2_base   (block_l2_base),
    .block_fresh     (block_fresh),
    .block_swap      (block_swap),
    .block_fold      (block_fold),
    .snapshot_done   (snapshot_done[0]),
    .read_turn       (read_turn[0]),
    .l1_read_enable  (l1_read_enable[0]),
    .l1_read_address (l1_read_address[0]),
    .l2_read_enable  (l2_read_enable[0]),
    .l2_read_address (l2_read_address[0]),
    .l1_read_data    (l1_read_data),
    .l2_read_data    (l2_read_data),
    .host_request    (host_request[0]),
    .host_write      (host_write[0]),
    .host_address    (host_address[0]),
    .host_write_data (bridge_write_data),
    .host_ack        (host_ack[0]),
    .host_read_data  (host_read_data[0]),
    .scan_en         (core_scan_en),
    .scan_in         (scan_link[1:0]),
    .scan_out        (core_scan_out[1:0])
  );

  sqm_engine u_engine1 (
    .clk_core        (core_clk),
    .rst_n           (rst_engine_n),
    .test_mode       (core_test_mode),
    .bist_run        (bist_run),
    .bist_done       (bist_done[1]),
    .bist_fail       (bist_fail[1]),
    .bist_address    (bist_address[1]),
    .bist_bit        (bist_bit[1]),
    .bist_pass       (bist_pass[1]),
    .sched_ready     (sched_ready[1]),
    .slot_start      (slot_start),
    .slot_index      (slot_index),
    .block_l1_word   (block_l1_word),
    .block_l2_base   (block_l2_base),
    .block_fresh     (block_fresh),
    .block_swap      (block_swap),
    .block_fold      (block_fold),
    .snapshot_done   (snapshot_done[1]),
    .read_turn       (read_turn[1]),
    .l1_read_enable  (l1_read_enable[1]),
    .l1_read_address (l1_read_address[1]),
    .l2_read_enable  (l2_read_enable[1]),
    .l2_read_address (l2_read_address[1]),
    .l1_read_data    (l1_read_data),
    .l2_read_data    (l2_read_data),
    .host_request    (host_request[1]),
    .host_write      (host_write[1]),
    .host_address    (host_address[1]),
    .host_write_data (bridge_write_data),
    .host_ack        (host_ack[1]),
    .host_read_data  (host_read_data[1]),
    .scan_en         (core_scan_en),
    .scan_in         (scan_link[3:2]),
    .scan_out        (core_scan_out[3:2])
  );

  // HOST PORTS
  assign engine_closed = ~rst_engine_n | engines_bist_busy;

  sqm_host_port u_host_port0 (
    .clk             (core_clk),
    .rst_n           (rst_engine_n),
    .bridge_request  (bridge_request[0]),
    .bridge_write    (bridge_write),
    .bridge_address  (bridge_address),
    .bridge_ack      (bridge_ack[0]),
    .monitor_request (monitor_request[0]),
    .monitor_address (monitor_address),
    .monitor_ack     (monitor_ack[0]),
    .host_request    (host_request[0]),
    .host_write      (host_write[0]),
    .host_address    (host_address[0]),
    .host_ack        (host_ack[0])
  );

  sqm_host_port u_host_port1 (
    .clk             (core_clk),
    .rst_n           (rst_engine_n),
    .bridge_request  (bridge_request[1]),
    .bridge_write    (bridge_write),
    .bridge_address  (bridge_address),
    .bridge_ack      (bridge_ack[1]),
    .monitor_request (monitor_request[1]),
    .monitor_address (monitor_address),
    .monitor_ack     (monitor_ack[1]),
    .host_request    (host_request[1]),
    .host_write      (host_write[1]),
    .host_address    (host_address[1]),
    .host_ack        (host_ack[1])
  );

  assign noncoherent[0] = host_read_data[0][63:40];
  assign noncoherent[1] = host_read_data[1][63:40];

  // PEAK-SHAPE MONITOR
  // Results turn invalid as soon as hold is set, not only once the schedule
  // restarts after it.
  sqm_peak_monitor u_peak_monitor (
    .clk                (core_clk),
    .rst_n              (rst_engine_n),
    .scan_en            (core_scan_en),
    .restart            (~offset_valid | hold),
    .swap_start         (swap_start),
    .snapshot_valid     (snapshot_valid),
    .snapshot_done      (snapshot_done),
    .symmetry_threshold (symmetry_threshold),
    .width_minimum      (width_minimum),
    .width_maximum      (width_maximum),
    .peak_spacing       (peak_spacing),
    .alarm_enable       (alarm_enable),
    .monitor_request    (monitor_request),
    .monitor_address    (monitor_address),
    .monitor_ack        (monitor_ack),
    .noncoherent        (noncoherent),
    .read_index         (register_address[3:0]),
    .peak_word          (peak_word),
    .results_valid      (results_valid),
    .alarm              (core_alarm),
    .alarm_raised       (alarm_raised),
    .symmetry_fails     (symmetry_fails),
    .width_fails        (width_fails)
  );

  // SPI SLAVE
  sqm_spi_slave u_spi_slave (
    .spi_clock       (spi_clock),
    .spi_clock_fall  (spi_clock_fall),
    .rst_spi_n       (rst_spi_n),
    .frame_rst_n     (spi_frame_rst_n),
    .frame_enable    (spi_frame_enable),
    .scan_en         (core_scan_en),
    .mosi            (core_spi_mosi),
    .miso            (core_spi_miso),
    .write_toggle    (spi_write_toggle),
    .read_toggle     (spi_read_toggle),
    .late_toggle     (spi_late_toggle),
    .command_address (spi_address),
    .write_data      (spi_write_data),
    .answer_toggle   (answer_toggle),
    .answer_data     (answer_data)
  );

  // HOST BRIDGE AND REGISTERS
  sqm_host_bridge u_host_bridge (
    .clk                 (core_clk),
    .rst_n               (rst_core_n),
    .scan_en             (core_scan_en),
    .spi_write_toggle    (spi_write_toggle),
    .spi_read_toggle     (spi_read_toggle),
    .spi_late_toggle     (spi_late_toggle),
    .spi_address         (spi_address),
    .spi_write_data      (spi_write_data),
    .answer_toggle       (answer_toggle),
    .answer_data         (answer_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_read_data  (register_read_data),
    .read_late_event     (read_late_event),
    .engine_closed       (engine_closed),
    .engine_request      (bridge_request),
    .engine_write        (bridge_write),
    .engine_address      (bridge_address),
    .write_data          (bridge_write_data),
    .engine_ack          (bridge_ack),
    .engine_read_data    (host_read_data)
  );

  sqm_register_file u_register_file (
    .clk                 (core_clk),
    .rst_n               (rst_core_n),
    .scan_en             (core_scan_en),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (bridge_write_data),
    .register_read_data  (register_read_data),
    .core_reset          (core_reset),
    .l1_reset            (l1_reset),
    .l2_reset            (l2_reset),
    .measure_request     (measure_request),
    .measure_done        (measure_done),
    .offset_write        (offset_write),
    .hold                (hold),
    .bist_write          (bist_write),
    .bist_status         (bist_status),
    .bist_cycles         (bist_cycles),
    .bist_result         (bist_result),
    .bist_busy           (bist_busy),
    .coherent            (coherent),
    .symmetry_threshold  (symmetry_threshold),
    .width_minimum       (width_minimum),
    .width_maximum       (width_maximum),
    .peak_spacing        (peak_spacing),
    .alarm_enable        (alarm_enable),
    .dropped_event       (dropped_event),
    .read_late_event     (read_late_event),
    .alarm_raised_event  (alarm_raised),
    .offset_valid        (offset_valid),
    .results_valid       (results_valid),
    .offset_pending      (offset_pending),
    .running             (running),
    .offset              (offset),
    .symmetry_fails      (symmetry_fails),
    .width_fails         (width_fails),
    .alarm               (core_alarm),
    .dropped_count       (dropped_count),
    .slot_cycles_max     (slot_cycles_max),
    .slot_cycles_last    (slot_cycles_last),
    .block_number        (block_number),
    .swap_block_number   (swap_block_number),
    .l1_stamp            (l1_stamp_copy),
    .l2_stamp            (l2_stamp_copy),
    .epoch_count         (epoch_count),
    .peak_word           (peak_word)
  );

  // MEMORY SELF-TEST
  sqm_bist_control u_bist_control (
    .clk                 (core_clk),
    .rst_n               (rst_core_n),
    .scan_en             (core_scan_en),
    .bist_write          (bist_write),
    .bist_write_data     (bridge_write_data[1:0]),
    .hold                (hold),
    .core_reset          (core_reset),
    .l1_reset            (l1_reset),
    .l2_reset            (l2_reset),
    .result_index        (register_address[2:0]),
    .bist_status         (bist_status),
    .bist_cycles         (bist_cycles),
    .result_word         (bist_result),
    .bist_busy           (bist_busy),
    .running             (running),
    .engines_ready       (&sched_ready),
    .engines_busy        (engines_bist_busy),
    .bist_run            (bist_run),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_address        (bist_address),
    .bist_bit            (bist_bit),
    .bist_pass           (bist_pass),
    .restart_request     (bist_restart),
    .buffer_start        (buffer_start),
    .buffer_abort        (buffer_abort),
    .buffer_busy         (buffer_test_busy),
    .buffer_result       (buffer_result),
    .buffer_index        (buffer_index),
    .buffer_fail         (buffer_fail),
    .buffer_not_run      (buffer_not_run),
    .buffer_fail_address (buffer_fail_address),
    .buffer_fail_bit     (buffer_fail_bit),
    .buffer_fail_port    (buffer_fail_port),
    .buffer_fail_pass    (buffer_fail_pass)
  );

  sqm_buffer_mbist u_buffer_mbist (
    .clk             (core_clk),
    .scan_en         (core_scan_en),
    .rst_n           (rst_core_n),
    .start           (buffer_start),
    .abort           (buffer_abort),
    .busy            (buffer_test_busy),
    .result          (buffer_result),
    .result_index    (buffer_index),
    .result_fail     (buffer_fail),
    .result_not_run  (buffer_not_run),
    .result_address  (buffer_fail_address),
    .result_bit      (buffer_fail_bit),
    .result_port     (buffer_fail_port),
    .result_pass     (buffer_fail_pass),
    .test_active     (test_active),
    .test_l1_enable  (test_l1_enable),
    .test_l2_enable  (test_l2_enable),
    .test_address    (test_address),
    .test_write      (test_write),
    .test_data       (test_data),
    .test_mask       (test_mask),
    .l1_read_data    (l1_read_data),
    .l2_read_data    (l2_read_data),
    .l1_hold         (l1_hold),
    .l2_hold         (l2_hold),
    .l1_fill_request (l1_fill_request),
    .l2_fill_request (l2_fill_request),
    .fill_invert     (fill_invert),
    .l1_fill_done    (l1_fill_done),
    .l2_fill_done    (l2_fill_done)
  );

endmodule
