`timescale 1ns/1ps

`ifndef TSE_TOP
`define TSE_TOP tse
`endif
`ifndef TSE_TONES
`define TSE_TONES 2
`endif

module tse_reset_x_tb;

  localparam int TONES = `TSE_TONES;
  localparam real CLK_PERIOD = 7.142;
  localparam real PCLK_PERIOD = 20.0;

  // minimum lengths: rst_n 16 clk and 6 pclk periods, presetn 4 pclk periods
  localparam real RST_N_LOW = 120.0;
  localparam real PRESETN_LOW = 80.0;

  // a reset has acted 5 clk or 4 pclk periods after it is asserted (3 synchronizer
  // edges, the extra clk stage ahead of the logic, and the edge's own phase)
  localparam real CLK_ACTED = 5.0 * CLK_PERIOD;
  localparam real PCLK_ACTED = 4.0 * PCLK_PERIOD;

  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                rst_n = 1'b1;
  logic                presetn = 1'b1;
  logic [31:0]         dac_data;
  logic                s_axis_tvalid = 1'b0;
  logic                s_axis_tready;
  logic [63:0]         s_axis_tdata = 64'd0;
  logic                s_axis_tlast = 1'b0;
  logic [1:0]          s_axis_tdest = 2'd0;
  logic [TONES-1:0]    trig = '0;
  logic [11:0]         paddr = 12'd0;
  logic                psel = 1'b0;
  logic                penable = 1'b0;
  logic                pwrite = 1'b0;
  logic [31:0]         pwdata = 32'd0;
  logic [3:0]          pstrb = 4'd0;
  logic [2:0]          pprot = 3'd0;
  logic                pready;
  logic [31:0]         prdata;
  logic                pslverr;
  logic                irq;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [7:0]          scan_in = 8'd0;
  logic [7:0]          scan_out;

  `TSE_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .dac_data      (dac_data),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .trig          (trig),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .pprot         (pprot),
    .pready        (pready),
    .prdata        (prdata),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, pclk offset so that no edges meet
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // outputs under check
  localparam int OUTPUTS = 7;
  string     names [OUTPUTS] = '{"s_axis_tready", "dac_data", "scan_out", "pready", "pslverr", "prdata", "irq"};
  bit        in_pclk [OUTPUTS] = '{0, 0, 0, 1, 1, 1, 1};
  int        samples [OUTPUTS];
  int        unknown [OUTPUTS];
  realtime   first_unknown [OUTPUTS];
  realtime   clk_from = 1.0e9;
  realtime   pclk_from = 1.0e9;
  bit        sanity_failed = 1'b0;

  task automatic note(input int index, input logic bad);
    samples[index]++;
    if (bad) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  // sample between edges
  always @(negedge clk) begin
    if ($realtime >= clk_from) begin
      note(0, (^s_axis_tready) === 1'bx);
      note(1, (^dac_data) === 1'bx);
      note(2, (^scan_out) === 1'bx);
    end
  end

  always @(negedge pclk) begin
    if ($realtime >= pclk_from) begin
      note(2, (^scan_out) === 1'bx);
      note(3, (^pready) === 1'bx);
      note(4, (^pslverr) === 1'bx);
      note(5, (^prdata) === 1'bx);
      note(6, (^irq) === 1'bx);
    end
  end

  // resets
  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #(RST_N_LOW);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn();
    presetn = 1'b0;
    #(PRESETN_LOW);
    presetn = 1'b1;
  endtask

  // apb access, driven between pclk edges
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = 4'hf;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      #1;
      waited++;
    end while (pready !== 1'b1 && waited < 40);
    if (pready !== 1'b1) begin
      $display("reset_x sanity: apb access to 0x%03h got no pready", address);
      sanity_failed = 1'b1;
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // traffic after the resets
  task automatic traffic();
    logic [31:0] read_data;
    logic        error;
    int          waited;

    repeat (10) @(negedge pclk);

    apb(1'b0, 12'h000, 32'd0, read_data, error);
    if (read_data !== 32'h5453_4500 + TONES || error !== 1'b0) begin
      $display("reset_x sanity: ID read 0x%08h error %b", read_data, error);
      sanity_failed = 1'b1;
    end

    apb(1'b1, 12'h010, 32'd0, read_data, error);
    apb(1'b0, 12'h00c, 32'd0, read_data, error);

    apb(1'b0, 12'h3f0, 32'd0, read_data, error);
    if (error !== 1'b1) begin
      $display("reset_x sanity: unlisted address gave no PSLVERR");
      sanity_failed = 1'b1;
    end

    // one stream word for tone 0
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = 64'h091A_2B3D_26AF_9BE7;
    waited = 0;
    do begin
      @(posedge clk);
      #0.5;
      waited++;
    end while (s_axis_tready !== 1'b1 && waited < 40);
    if (s_axis_tready !== 1'b1) begin
      $display("reset_x sanity: stream word not taken");
      sanity_failed = 1'b1;
    end
    s_axis_tvalid = 1'b0;

    repeat (40) @(negedge clk);
  endtask

  string   test;
  realtime start;
  bit      failed;

  initial begin
    if (!$value$plusargs("case=%s", test)) test = "together";

    // the design idles from X for a while with every input known
    #50.3;
    start = $realtime;

    if (test == "together") begin
      clk_from = start + CLK_ACTED;
      pclk_from = start + PCLK_ACTED;
      fork
        pulse_rst_n();
        pulse_presetn();
      join
    end else if (test == "rst_n_alone") begin
      // the pclk domain is reset first, the clk domain stays X until rst_n
      pulse_presetn();
      #203.1;
      start = $realtime;
      clk_from = start + CLK_ACTED;
      pclk_from = start + RST_N_LOW;
      pulse_rst_n();
    end else if (test == "presetn_alone") begin
      // the clk domain is reset first, the pclk domain stays X until presetn
      pulse_rst_n();
      #203.1;
      start = $realtime;
      clk_from = start;
      pclk_from = start + PCLK_ACTED;
      pulse_presetn();
    end else begin
      $display("reset_x: unknown case %s", test);
      $display("RESET_X FAIL %s", test);
      $finish;
    end

    traffic();

    failed = sanity_failed;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0) begin
        $display("reset_x %s %-13s not sampled", test, names[i]);
        failed = 1'b1;
      end else if (unknown[i] != 0) begin
        $display("reset_x %s %-13s UNKNOWN first at %.1f ns, %0d of %0d samples", test, names[i],
                 first_unknown[i], unknown[i], samples[i]);
        failed = 1'b1;
      end else begin
        $display("reset_x %s %-13s known from %.1f ns, %0d samples", test, names[i],
                 in_pclk[i] ? pclk_from : clk_from, samples[i]);
      end
    end
    if (failed) $display("RESET_X FAIL %s", test);
    else $display("RESET_X PASS %s", test);
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("reset_x: watchdog");
    $display("RESET_X FAIL %s", test);
    $finish;
  end

endmodule
