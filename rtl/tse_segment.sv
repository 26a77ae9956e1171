module tse_segment #(
  parameter bit ROTATION_PRESUM = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         trig,

  output logic         fill_free,
  input  logic         fill_start,
  input  logic         read_valid,
  input  logic [2:0]   read_index,
  input  logic [56:0]  read_data,
  input  logic         read_bad,

  output logic         load,
  output logic [431:0] coef,
  output logic         clear,
  output logic         frame,
  output logic         advance,
  output logic         play,
  output logic         lane_en,
  output logic [(ROTATION_PRESUM ? 33 : 32)-1:0] rot_req,

  output logic         active,
  output logic [1:0]   complete_count,
  output logic         underrun_event,
  output logic         trig_drop_event,
  output logic         uncorrectable_event
);

  typedef enum logic [1:0] {
    STOPPED = 2'd0,
    SILENT  = 2'd1,
    RUN     = 2'd2,
    HOLD    = 2'd3
  } state_t;

  // segment buffers, one clock gate a word
  logic [455:0] head;
  logic [1:0]   complete_q;
  logic [1:0]   filling_q;
  logic [1:0]   mute_q;
  logic         fill_sel_q;
  logic         write_sel_q;
  logic         head_sel_q;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic        word_load;
      logic        word_clk;
      logic [56:0] word_q;

      assign word_load = read_valid && (write_sel_q == 1'(b)) && (read_index == 3'(w));

      tse_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= read_data;
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_head
    assign head[57*w +: 57] = head_sel_q ? g_buffer[1].g_word[w].word_q : g_buffer[0].g_word[w].word_q;
  end

  logic        last_word;
  logic        head_complete;
  logic        head_wait;
  logic        head_frame;
  logic        head_mute;
  logic [15:0] duration;

  assign last_word = read_valid && (read_index == 3'd7);
  assign fill_free = !complete_q[fill_sel_q] && !filling_q[fill_sel_q];

  // With the presum, the start decision crosses the bar within its clock, so the flags that it
  // reads take a select of their own, apart from the one that fans out to the 456-bit head. It
  // is held inverted so that synthesis keeps the two registers apart.
  if (ROTATION_PRESUM) begin : g_flag_select
    logic flag_sel_n_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flag_sel_n_q <= 1'b1;
      end else if (load) begin
        flag_sel_n_q <= !flag_sel_n_q;
      end
    end

    assign head_complete = complete_q[!flag_sel_n_q];
    assign head_wait = flag_sel_n_q ? g_buffer[0].g_word[7].word_q[49] : g_buffer[1].g_word[7].word_q[49];
    assign head_frame = flag_sel_n_q ? g_buffer[0].g_word[7].word_q[50] : g_buffer[1].g_word[7].word_q[50];
    assign head_mute = mute_q[!flag_sel_n_q];
  end else begin : g_head_select
    assign head_complete = complete_q[head_sel_q];
    assign head_wait = head[448];
    assign head_frame = head[449];
    assign head_mute = mute_q[head_sel_q];
  end
  assign duration = (head[447:435] == 13'd0) ? 16'd7 : head[447:432] - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_q <= 2'b00;
      filling_q <= 2'b00;
      mute_q <= 2'b00;
      fill_sel_q <= 1'b0;
      write_sel_q <= 1'b0;
      head_sel_q <= 1'b0;
    end else begin
      if (fill_start) begin
        filling_q[fill_sel_q] <= 1'b1;
        fill_sel_q <= !fill_sel_q;
      end
      if (read_valid) begin
        mute_q[write_sel_q] <= read_bad || (mute_q[write_sel_q] && (read_index != 3'd0));
      end
      if (last_word) begin
        filling_q[write_sel_q] <= 1'b0;
        complete_q[write_sel_q] <= 1'b1;
        write_sel_q <= !write_sel_q;
      end
      // the head buffer is freed at its load edge
      if (load) begin
        complete_q[head_sel_q] <= 1'b0;
        head_sel_q <= !head_sel_q;
      end
    end
  end

  // trigger input register and edge detect; no reset, so that a trigger
  // held high through a reset is not taken for an edge after it
  logic trig_q;
  logic trig_prev_q;

  always_ff @(posedge clk) begin
    trig_q <= trig;
    trig_prev_q <= trig_q;
  end

  // start decision, registered one edge before the load
  state_t      state_q;
  state_t      state_next;
  logic [15:0] remain_q;
  logic [2:0]  spacing_q;
  logic        mute_run_q;
  logic [3:0]  drain_q;
  logic        trig_event;
  logic        ending;
  logic        idle;
  logic        trig_start;
  logic        auto_start;
  logic        start;
  logic        mute_next;

  assign trig_event = trig_q && !trig_prev_q;

  // with the presum, the end of a segment comes from a register rather than a 16-bit compare
  if (ROTATION_PRESUM) begin : g_ending
    logic remain_zero_q;

    // a start loads a duration of 7 or more, so it always clears the flag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remain_zero_q <= 1'b1;
      end else if (start) begin
        remain_zero_q <= 1'b0;
      end else if ((state_q == RUN) && !ending) begin
        remain_zero_q <= (remain_q == 16'd1);
      end
    end

    assign ending = (state_q == RUN) && remain_zero_q;
  end else begin : g_ending_compare
    assign ending = (state_q == RUN) && (remain_q == 16'd0);
  end

  assign idle = (state_q == STOPPED) || (state_q == SILENT);
  assign trig_start = enable && trig_event && head_complete && head_wait && (spacing_q == 3'd0);
  assign auto_start = enable && (idle || ending) && head_complete && !head_wait && (spacing_q == 3'd0);
  assign start = trig_start || auto_start;
  assign mute_next = start ? head_mute : mute_run_q;

  always_comb begin
    if (!enable) begin
      state_next = STOPPED;
    end else if (start) begin
      state_next = RUN;
    end else if (ending && head_complete) begin
      state_next = HOLD;
    end else if (ending) begin
      state_next = SILENT;
    end else if (state_q == STOPPED) begin
      state_next = SILENT;
    end else begin
      state_next = state_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STOPPED;
      remain_q <= 16'd0;
      spacing_q <= 3'd0;
      mute_run_q <= 1'b0;
      load <= 1'b0;
      advance <= 1'b0;
      play <= 1'b0;
      drain_q <= 4'd0;
      underrun_event <= 1'b0;
      trig_drop_event <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      state_q <= state_next;
      if (start) begin
        remain_q <= duration;
      end else if ((state_q == RUN) && !ending) begin
        remain_q <= remain_q - 16'd1;
      end
      if (start) begin
        spacing_q <= 3'd7;
      end else if (spacing_q != 3'd0) begin
        spacing_q <= spacing_q - 3'd1;
      end
      mute_run_q <= mute_next;
      load <= start;
      advance <= enable && !start && (state_q == RUN) && !ending;
      play <= ((state_next == RUN) || (state_next == HOLD)) && !mute_next;
      // lanes run on until a silent state has reached their output
      if (play) begin
        drain_q <= 4'd8;
      end else if (drain_q != 4'd0) begin
        drain_q <= drain_q - 4'd1;
      end
      underrun_event <= enable && ending && !start && !head_complete;
      trig_drop_event <= trig_event && !trig_start;
      uncorrectable_event <= start && head_mute;
    end
  end

  // state_q holds the state decided for the next edge, so the status bit follows it one edge later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= (state_q == RUN) || (state_q == HOLD);
    end
  end

  assign coef = head[431:0];
  assign clear = head[450];
  assign frame = head[449];
  if (ROTATION_PRESUM) begin : g_presum
    assign rot_req = {start && head_frame && !head_mute, head[335:304]};
  end else begin : g_direct
    assign rot_req = (start && head_frame && !head_mute) ? head[335:304] : 32'd0;
  end
  assign lane_en = play || (drain_q != 4'd0);
  assign complete_count = {1'b0, complete_q[0]} + {1'b0, complete_q[1]};

endmodule
