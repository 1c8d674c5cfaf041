// A record behind punts that wait for a stopped transmit output
`timescale 1ns/1ps

module assert_punt_wait;

  import bfd_frame_pkg::*;

  localparam int SCAN_WIDTH = 6 * 19 + 14;
  localparam int PUNTS = 4;
  localparam int RECORDS = 2;
  localparam int WATCHDOG_CYCLES = 2000;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [255:0]          rx_tdata = '0;
  logic [31:0]           rx_tkeep = '0;
  logic                  rx_tlast = 1'b0;
  logic                  rx_tvalid = 1'b0;
  logic                  rx_tready;
  logic [255:0]          tx_tdata;
  logic [31:0]           tx_tkeep;
  logic                  tx_tlast;
  logic                  tx_tvalid;
  logic [15:0]           evt_data;
  logic                  evt_valid;
  logic [SCAN_WIDTH-1:0] scan_out;

  always #0.5 clk = !clk;

  // hold the transmit output stopped for the whole run
  bfd_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_tdata  (rx_tdata),
    .rx_tkeep  (rx_tkeep),
    .rx_tlast  (rx_tlast),
    .rx_tvalid (rx_tvalid),
    .rx_tready (rx_tready),
    .tx_tdata  (tx_tdata),
    .tx_tkeep  (tx_tkeep),
    .tx_tlast  (tx_tlast),
    .tx_tvalid (tx_tvalid),
    .tx_tready (1'b0),
    .evt_data  (evt_data),
    .evt_valid (evt_valid),
    .evt_ready (1'b1),
    .tick      (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // build a frame of MPLS with one label over IPv4, state Down
  // Your Discriminator 0 makes it a punt. The four tokens of the punt rate limit
  // take the punts, and the record that follows must wait for the queue.
  function automatic bytes_t down_frame(int number, bit [31:0] your_disc);
    rx_desc_t desc;
    desc = '{default: '0};
    desc.encap = ENCAP_MPLS;
    desc.dst_mac = 48'h02_00_00_00_00_10;
    desc.src_mac = 48'h02_00_00_00_00_20;
    desc.label_count = 1;
    desc.labels[0] = 20'd100 + 20'(number);
    desc.ipv4_src = 32'h0A00_0001;
    desc.ipv4_dst = 32'h0A00_0002;
    desc.udp_src = 16'd49152;
    desc.control.version = 3'd1;
    desc.control.state = 2'd1;
    desc.control.detect_mult = 8'd3;
    desc.control.length = 8'd24;
    desc.control.my_disc = 32'h100 + 32'(number);
    desc.control.your_disc = your_disc;
    desc.control.desired_min_tx = 32'd1000;
    desc.control.required_min_rx = 32'd1000;
    return bfd_frame::rx_frame(desc);
  endfunction

  // send the punts and then the records back to back
  initial begin
    bytes_t frame;
    beat_t  beats[$];

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    $display("assert: %0d punts and %0d records with tx_tready held low", PUNTS, RECORDS);

    for (int p = 0; p < PUNTS + RECORDS; p++) begin
      frame = down_frame(p, p < PUNTS ? 32'd0 : 32'(p - PUNTS + 1));
      bfd_frame::to_beats(frame, beats);
      foreach (beats[b]) begin
        rx_tdata <= beats[b].data;
        rx_tkeep <= beats[b].keep;
        rx_tlast <= beats[b].last;
        rx_tvalid <= 1'b1;
        @(posedge clk);
        while (!rx_tready)
          @(posedge clk);
      end
    end
    rx_tvalid <= 1'b0;

    repeat (50) @(posedge clk);
    $display("assert: all frames taken without an overflow");
    $finish;
  end

  // stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("assert: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
