module tse #(
  parameter int TONES = 2,
  parameter bit ROTATION_PRESUM = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             presetn,

  output logic [31:0]      dac_data,

  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tlast,
  input  logic [1:0]       s_axis_tdest,

  input  logic [TONES-1:0] trig,

  input  logic [11:0]      paddr,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [31:0]      pwdata,
  input  logic [3:0]       pstrb,
  input  logic [2:0]       pprot,
  output logic             pready,
  output logic [31:0]      prdata,
  output logic             pslverr,
  output logic             irq,

  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [7:0]       scan_in,
  output logic [7:0]       scan_out
);

  // resets
  logic ready_reset_n;
  logic reset_delay_q;
  logic clk_reset_n;
  logic pclk_reset_n;

  tse_reset_sync u_reset_sync_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ready_reset_n)
  );

  // the clk domain enters reset one edge after s_axis_tready has fallen
  always_ff @(posedge clk) begin
    reset_delay_q <= ready_reset_n;
  end

  assign clk_reset_n = test_mode ? rst_n : reset_delay_q;

  tse_reset_sync u_reset_sync_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (pclk_reset_n)
  );

  // register file
  logic                request;
  logic                acknowledge;
  logic [11:2]         held_address;
  logic [31:0]         held_wdata;
  logic [3:0]          held_strobe;
  logic                held_write;
  logic [31:0]         response_rdata;
  logic                response_error;
  logic                irq_clk;

  tse_apb u_apb (
    .pclk           (pclk),
    .presetn        (pclk_reset_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .pready         (pready),
    .prdata         (prdata),
    .pslverr        (pslverr),
    .request        (request),
    .acknowledge    (acknowledge),
    .held_address   (held_address),
    .held_wdata     (held_wdata),
    .held_strobe    (held_strobe),
    .held_write     (held_write),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .clk_running    (clk_reset_n),
    .irq_clk        (irq_clk),
    .irq            (irq)
  );

  logic [TONES-1:0]    enable;
  logic [2*TONES-1:0]  beam;
  logic [TONES-1:0]    active;
  logic [9*TONES-1:0]  committed_words;
  logic [2*TONES-1:0]  complete_count;
  logic [TONES-1:0]    underrun_event;
  logic [TONES-1:0]    trig_drop_event;
  logic [TONES-1:0]    framing_event;
  logic [TONES-1:0]    uncorrectable_event;
  logic [TONES-1:0]    corrected_event;
  logic                bad_dest_event;
  logic [TONES-1:0]    cal_req;
  logic                cal_write;
  logic [7:0]          cal_address;
  logic [31:0]         cal_wdata;
  logic [TONES-1:0]    cal_take;
  logic [TONES-1:0]    cal_rvalid;
  logic [32*TONES-1:0] cal_rdata;

  tse_regs #(.TONES(TONES)) u_regs (
    .clk                 (clk),
    .rst_n               (clk_reset_n),
    .request             (request),
    .acknowledge         (acknowledge),
    .held_address        (held_address),
    .held_wdata          (held_wdata),
    .held_strobe         (held_strobe),
    .held_write          (held_write),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .enable              (enable),
    .beam                (beam),
    .active              (active),
    .committed_words     (committed_words),
    .complete_count      (complete_count),
    .underrun_event      (underrun_event),
    .trig_drop_event     (trig_drop_event),
    .framing_event       (framing_event),
    .uncorrectable_event (uncorrectable_event),
    .corrected_event     (corrected_event),
    .bad_dest_event      (bad_dest_event),
    .cal_req             (cal_req),
    .cal_write           (cal_write),
    .cal_address         (cal_address),
    .cal_wdata           (cal_wdata),
    .cal_take            (cal_take),
    .cal_rvalid          (cal_rvalid),
    .cal_rdata           (cal_rdata),
    .irq                 (irq_clk)
  );

  // coefficient stream
  logic [TONES-1:0] word_valid;
  logic [63:0]      word_data;
  logic             word_last;
  logic [TONES-1:0] word_ready;

  tse_stream_in #(.TONES(TONES)) u_stream_in (
    .clk            (clk),
    .rst_n          (clk_reset_n),
    .ready_rst_n    (ready_reset_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdest   (s_axis_tdest),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_ready     (word_ready),
    .bad_dest_event (bad_dest_event)
  );

  // tones
  // With the presum, rot_all holds each tone's 33-bit request, then what every tone reads:
  // the select bits and the table of subset sums. Both uses share one vector, so that the
  // block without it elaborates exactly as before.
  localparam int REQUEST_WIDTH = ROTATION_PRESUM ? 33 : 32;
  localparam int TABLE_BASE = ROTATION_PRESUM ? 33*TONES : 0;
  localparam int TABLE_WIDTH = ROTATION_PRESUM ? 32*(2**TONES) + TONES : 32*TONES;
  logic [TABLE_BASE+TABLE_WIDTH-1:0] rot_all;
  logic [16*TONES-1:0] sample0_all;
  logic [16*TONES-1:0] sample1_all;

  for (genvar t = 0; t < TONES; t++) begin : u_tone
    tse_tone #(.TONES(TONES), .TONE(t), .ROTATION_PRESUM(ROTATION_PRESUM)) u_tone (
      .clk                 (clk),
      .rst_n               (clk_reset_n),
      .scan_en             (scan_en),
      .enable              (enable[t]),
      .trig                (trig[t]),
      .word_valid          (word_valid[t]),
      .word_data           (word_data),
      .word_last           (word_last),
      .word_ready          (word_ready[t]),
      .cal_req             (cal_req[t]),
      .cal_write           (cal_write),
      .cal_address         (cal_address),
      .cal_wdata           (cal_wdata),
      .cal_take            (cal_take[t]),
      .cal_rvalid          (cal_rvalid[t]),
      .cal_rdata           (cal_rdata[32*t +: 32]),
      .rot_req             (rot_all[REQUEST_WIDTH*t +: REQUEST_WIDTH]),
      .rot_all             (rot_all[TABLE_BASE +: TABLE_WIDTH]),
      .beam_all            (beam),
      .sample0             (sample0_all[16*t +: 16]),
      .sample1             (sample1_all[16*t +: 16]),
      .active              (active[t]),
      .committed_words     (committed_words[9*t +: 9]),
      .complete_count      (complete_count[2*t +: 2]),
      .underrun_event      (underrun_event[t]),
      .trig_drop_event     (trig_drop_event[t]),
      .framing_event       (framing_event[t]),
      .uncorrectable_event (uncorrectable_event[t]),
      .corrected_event     (corrected_event[t])
    );
  end

  // frame rotation sums of every subset of the tones, registered a clock ahead of the start
  if (ROTATION_PRESUM) begin : g_rotation
    for (genvar u = 0; u < TONES; u++) begin : g_select
      assign rot_all[TABLE_BASE + u] = rot_all[REQUEST_WIDTH*u + 32];
    end

    assign rot_all[TABLE_BASE + TONES +: 32] = '0;

    for (genvar s = 1; s < 2**TONES; s++) begin : g_subset
      logic [31:0] total;
      logic [31:0] total_q;

      always_comb begin
        total = '0;
        for (int u = 0; u < TONES; u++) begin
          if (s[u]) begin
            total = total + rot_all[REQUEST_WIDTH*u +: 32];
          end
        end
      end

      always_ff @(posedge clk) begin
        total_q <= total;
      end

      assign rot_all[TABLE_BASE + TONES + 32*s +: 32] = total_q;
    end
  end

  tse_sum #(.TONES(TONES)) u_sum (
    .clk         (clk),
    .rst_n       (clk_reset_n),
    .sample0_all (sample0_all),
    .sample1_all (sample1_all),
    .dac_data    (dac_data)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
