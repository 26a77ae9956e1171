`timescale 1ns/1ps

`ifndef TSE_TOP
`define TSE_TOP tse
`endif

module tse_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  // pattern: a walking one, a run of ones, a run of zeros, then random bits
  localparam int WALK = 48;
  localparam int ONES = 32;
  localparam int ZEROS = 16;
  localparam int RANDOM = 512;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN = MAX_LENGTH + WALK + ONES + ZEROS + RANDOM;

  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic [31:0]         dac_data;
  logic                s_axis_tready;
  logic                pready;
  logic [31:0]         prdata;
  logic                pslverr;
  logic                irq;
  logic [7:0]          scan_in = 8'd0;
  logic [7:0]          scan_out;

  // shift conditions: both resets released, scan_en and test_mode high
  `TSE_TOP dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .dac_data      (dac_data),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (64'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tdest  (2'd0),
    .trig          ('0),
    .paddr         (12'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0),
    .pstrb         (4'd0),
    .pprot         (3'd0),
    .pready        (pready),
    .prdata        (prdata),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int  length [CHAINS];
  bit  in_pclk [CHAINS];
  bit  inverted [CHAINS];
  bit  pattern [CHAINS][PATTERN];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  first_mismatch [CHAINS];
  int  cycles;
  int  clk_edges;
  int  pclk_edges;
  bit  running = 1'b0;

  // pclk a quarter period behind clk
  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) pclk = ~pclk;
  end

  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) if (running) clk_edges++;
  always @(posedge pclk) if (running) pclk_edges++;

  // compare what the last edge shifted out, then present the next bit
  task automatic shift(input bit domain, input int edges);
    for (int i = 0; i < CHAINS; i++) begin
      if (in_pclk[i] != domain) continue;
      if (edges >= length[i] && edges - length[i] < PATTERN) begin
        compared[i]++;
        if (scan_out[i] !== (pattern[i][edges - length[i]] ^ inverted[i])) begin
          if (mismatches[i] == 0) first_mismatch[i] = edges;
          mismatches[i]++;
        end
      end
      if (edges < PATTERN) scan_in[i] = pattern[i][edges];
    end
  endtask

  always @(negedge clk) if (running) shift(1'b0, clk_edges);
  always @(negedge pclk) if (running) shift(1'b1, pclk_edges);

  initial begin
    int longest;
    bit failed;
    logic [31:0] state;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("pclk%0d=%%d", i), in_pclk[i]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", i), inverted[i])) begin
        $display("scan_shift: no length, clock or inversion given for chain %0d", i);
        $display("SCAN_SHIFT FAIL");
        $finish;
      end
      if (length[i] < 1 || length[i] > MAX_LENGTH) begin
        $display("scan_shift: chain %0d length %0d out of range", i, length[i]);
        $display("SCAN_SHIFT FAIL");
        $finish;
      end
      if (length[i] > longest) longest = length[i];
    end

    // patterns
    state = 32'h1234_5679;
    for (int i = 0; i < CHAINS; i++) begin
      for (int k = 0; k < PATTERN; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (k < WALK) pattern[i][k] = (k == 8 + 3 * i);
        else if (k < WALK + ONES) pattern[i][k] = 1'b1;
        else if (k < WALK + ONES + ZEROS) pattern[i][k] = 1'b0;
        else pattern[i][k] = state[7];
      end
    end

    // the first bits stand before the first edges
    for (int i = 0; i < CHAINS; i++) scan_in[i] = pattern[i][0];
    cycles = longest + WALK + ONES + ZEROS + RANDOM;
    running = 1'b1;

    wait (clk_edges >= cycles && pclk_edges >= cycles);
    #(PERIOD);

    failed = 1'b0;
    for (int i = 0; i < CHAINS; i++) begin
      if (compared[i] < WALK + ONES + ZEROS + RANDOM) begin
        $display("scan_shift chain %0d length %0d: only %0d bits compared", i, length[i], compared[i]);
        failed = 1'b1;
      end else if (mismatches[i] != 0) begin
        $display("scan_shift chain %0d length %0d: FAIL, %0d of %0d bits wrong, first after edge %0d",
                 i, length[i], mismatches[i], compared[i], first_mismatch[i]);
        failed = 1'b1;
      end else begin
        $display("scan_shift chain %0d length %0d: pass, %0d bits", i, length[i], compared[i]);
      end
    end
    if (failed) $display("SCAN_SHIFT FAIL");
    else $display("SCAN_SHIFT PASS");
    $finish;
  end

  initial begin
    #(PERIOD * (MAX_LENGTH + PATTERN + 100));
    $display("scan_shift: watchdog");
    $display("SCAN_SHIFT FAIL");
    $finish;
  end

endmodule
