module tse_tone #(
  parameter int TONES = 3,
  parameter int TONE = 0,
  parameter bit ROTATION_PRESUM = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                enable,
  input  logic                trig,

  input  logic                word_valid,
  input  logic [63:0]         word_data,
  input  logic                word_last,
  output logic                word_ready,

  input  logic                cal_req,
  input  logic                cal_write,
  input  logic [7:0]          cal_address,
  input  logic [31:0]         cal_wdata,
  output logic                cal_take,
  output logic                cal_rvalid,
  output logic [31:0]         cal_rdata,

  output logic [(ROTATION_PRESUM ? 33 : 32)-1:0] rot_req,
  input  logic [(ROTATION_PRESUM ? 32*(2**TONES) + TONES : 32*TONES)-1:0] rot_all,
  input  logic [2*TONES-1:0]  beam_all,

  output logic [15:0]         sample0,
  output logic [15:0]         sample1,

  output logic                active,
  output logic [8:0]          committed_words,
  output logic [1:0]          complete_count,
  output logic                underrun_event,
  output logic                trig_drop_event,
  output logic                framing_event,
  output logic                uncorrectable_event,
  output logic                corrected_event
);

  logic         reg_req;
  logic [31:0]  reg_wdata;
  logic         fill_free;
  logic         fill_start;
  logic         read_valid;
  logic [2:0]   read_index;
  logic [56:0]  read_data;
  logic         read_bad;

  tse_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_ready      (word_ready),
    .cal_req         (cal_req),
    .cal_write       (cal_write),
    .cal_wdata       (cal_wdata),
    .cal_take        (cal_take),
    .reg_req         (reg_req),
    .reg_wdata       (reg_wdata),
    .fill_free       (fill_free),
    .fill_start      (fill_start),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .read_data       (read_data),
    .read_bad        (read_bad),
    .committed_words (committed_words),
    .framing_event   (framing_event),
    .corrected_event (corrected_event)
  );

  logic         load;
  logic [431:0] coef;
  logic         clear;
  logic         frame;
  logic         advance;
  logic         play;
  logic         lane_en;

  tse_segment #(.ROTATION_PRESUM(ROTATION_PRESUM)) u_segment (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .enable              (enable),
    .trig                (trig),
    .fill_free           (fill_free),
    .fill_start          (fill_start),
    .read_valid          (read_valid),
    .read_index          (read_index),
    .read_data           (read_data),
    .read_bad            (read_bad),
    .load                (load),
    .coef                (coef),
    .clear               (clear),
    .frame               (frame),
    .advance             (advance),
    .play                (play),
    .lane_en             (lane_en),
    .rot_req             (rot_req),
    .active              (active),
    .complete_count      (complete_count),
    .underrun_event      (underrun_event),
    .trig_drop_event     (trig_drop_event),
    .uncorrectable_event (uncorrectable_event)
  );

  // cascades
  logic [47:0] frequency;
  logic [27:0] amplitude_next;
  logic [31:0] phase_offset;

  tse_spline #(.W(48)) u_spline_frequency (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (load),
    .advance (advance),
    .keep_x  (1'b0),
    .c       (coef[191:0]),
    .x       (frequency),
    .x_next  ()
  );

  tse_spline #(.W(28)) u_spline_amplitude (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (load),
    .advance (advance),
    .keep_x  (1'b0),
    .c       (coef[303:192]),
    .x       (),
    .x_next  (amplitude_next)
  );

  tse_spline #(.W(32)) u_spline_phase (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (load),
    .advance (advance),
    .keep_x  (frame),
    .c       (coef[431:304]),
    .x       (phase_offset),
    .x_next  ()
  );

  // phase accumulator and sample phases
  logic [18:0] theta0;
  logic [18:0] theta1;

  tse_phase #(.TONES(TONES), .TONE(TONE), .ROTATION_PRESUM(ROTATION_PRESUM)) u_phase (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (load),
    .clear    (clear),
    .f        (frequency),
    .p        (phase_offset),
    .rot_all  (rot_all),
    .beam_all (beam_all),
    .theta0   (theta0),
    .theta1   (theta1)
  );

  // calibrated amplitude
  logic [15:0] amp;

  tse_amp_cal u_amp_cal (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_next     (amplitude_next),
    .play       (play),
    .reg_req    (reg_req),
    .reg_write  (cal_write),
    .reg_addr   (cal_address),
    .wdata      (reg_wdata),
    .reg_rdata  (cal_rdata),
    .reg_rvalid (cal_rvalid),
    .amp        (amp)
  );

  // conversion lanes
  tse_lane u_lane_0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .lane_en (lane_en),
    .scan_en (scan_en),
    .theta   (theta0),
    .amp     (amp),
    .sample  (sample0)
  );

  tse_lane u_lane_1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .lane_en (lane_en),
    .scan_en (scan_en),
    .theta   (theta1),
    .amp     (amp),
    .sample  (sample1)
  );

endmodule
