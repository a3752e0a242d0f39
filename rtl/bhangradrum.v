// Bhangradrum-HFC chip

module bhangradrum #(
  parameter LANES = 1
) (
  input         clk,
  input         rst_n,
  input         spi_sck,
  input         spi_cs_n,
  input         spi_mosi,
  input         trig,
  input         ilock_n,
  input         test_mode,
  input         scan_en,
  output        spi_miso,
  output        stat_busy,
  output        stat_burst,
  output        stat_done,
  output        stat_fault,
  output [63:0] ch_out
);

  // Core side of the pads
  wire        clk_core;
  wire        rst_n_core;
  wire        spi_sck_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        trig_core;
  wire        ilock_n_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire        spi_miso_core;
  wire        stat_busy_core;
  wire        stat_burst_core;
  wire        stat_done_core;
  wire        stat_fault_core;
  wire [63:0] ch_out_core;
  wire [3:0]  scan_out;
  wire [63:0] ch_out_pad;

  // Input pads
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_trig (
    .pad (trig),
    .p2c (trig_core)
  );

  sg13g2_IOPadIn u_pad_ilock_n (
    .pad (ilock_n),
    .p2c (ilock_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  // Output pads
  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .c2p (spi_miso_core),
    .pad (spi_miso)
  );

  sg13g2_IOPadOut16mA u_pad_stat_busy (
    .c2p (stat_busy_core),
    .pad (stat_busy)
  );

  sg13g2_IOPadOut16mA u_pad_stat_burst (
    .c2p (stat_burst_core),
    .pad (stat_burst)
  );

  sg13g2_IOPadOut16mA u_pad_stat_done (
    .c2p (stat_done_core),
    .pad (stat_done)
  );

  sg13g2_IOPadOut16mA u_pad_stat_fault (
    .c2p (stat_fault_core),
    .pad (stat_fault)
  );

  // Channel output pads
  // Scan output k leaves through the first channel pad of side k in test mode, and ilock_n low holds it low
  // there as the interlock clear holds the channel registers.
  genvar c;
  generate
    for (c = 0; c < 64; c = c + 1) begin : g_ch_pad
      if (c == 0 || c == 7 || c == 26 || c == 45) begin : g_scan
        localparam integer CHAIN = (c == 0) ? 0 : (c == 7) ? 1 : (c == 26) ? 2 : 3;
        wire scan_gated;

        // Keep the interlock gate and the scan mux as cells
        // Synthesis would fold both around the core's constant scan output. In the layout the gate's A takes
        // the chain's last flip-flop.
        sg13g2_and2_1 u_scan_gate (
          .A (scan_out[CHAIN]),
          .B (ilock_n_core),
          .X (scan_gated)
        );

        sg13g2_mux2_2 u_scan_mux (
          .A0 (ch_out_core[c]),
          .A1 (scan_gated),
          .S  (test_mode_core),
          .X  (ch_out_pad[c])
        );
      end else begin : g_plain
        assign ch_out_pad[c] = ch_out_core[c];
      end

      sg13g2_IOPadOut16mA u_pad (
        .c2p (ch_out_pad[c]),
        .pad (ch_out[c])
      );
    end
  endgenerate

  // Core supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

  // I/O supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  // Core
  bhangradrum_core #(
    .LANES (LANES)
  ) u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .spi_sck    (spi_sck_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .trig       (trig_core),
    .ilock_n    (ilock_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .spi_miso   (spi_miso_core),
    .stat_busy  (stat_busy_core),
    .stat_burst (stat_burst_core),
    .stat_done  (stat_done_core),
    .stat_fault (stat_fault_core),
    .ch_out     (ch_out_core),
    .scan_out   (scan_out)
  );

endmodule
