module tse_regs #(
  parameter int TONES = 3
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                request,
  output logic                acknowledge,
  input  logic [11:2]         held_address,
  input  logic [31:0]         held_wdata,
  input  logic [3:0]          held_strobe,
  input  logic                held_write,
  output logic [31:0]         response_rdata,
  output logic                response_error,

  output logic [TONES-1:0]    enable,
  output logic [2*TONES-1:0]  beam,
  input  logic [TONES-1:0]    active,
  input  logic [9*TONES-1:0]  committed_words,
  input  logic [2*TONES-1:0]  complete_count,
  input  logic [TONES-1:0]    underrun_event,
  input  logic [TONES-1:0]    trig_drop_event,
  input  logic [TONES-1:0]    framing_event,
  input  logic [TONES-1:0]    uncorrectable_event,
  input  logic [TONES-1:0]    corrected_event,
  input  logic                bad_dest_event,

  output logic [TONES-1:0]    cal_req,
  output logic                cal_write,
  output logic [7:0]          cal_address,
  output logic [31:0]         cal_wdata,
  input  logic [TONES-1:0]    cal_take,
  input  logic [TONES-1:0]    cal_rvalid,
  input  logic [32*TONES-1:0] cal_rdata,

  output logic                irq
);

  localparam logic [31:0] ID = 32'h5453_4500 + 32'(TONES);

  function automatic logic [31:0] flag_bits(input logic [TONES-1:0] underrun,
                                            input logic [TONES-1:0] trig_drop,
                                            input logic [TONES-1:0] framing,
                                            input logic [TONES-1:0] uncorrectable,
                                            input logic [TONES-1:0] corrected,
                                            input logic bad_dest);
    logic [31:0] bits;
    bits = 32'd0;
    for (int t = 0; t < TONES; t++) begin
      bits[8 + t] = underrun[t];
      bits[12 + t] = trig_drop[t];
      bits[16 + t] = framing[t];
      bits[20 + t] = uncorrectable[t];
      bits[24 + t] = corrected[t];
    end
    bits[28] = bad_dest;
    return bits;
  endfunction

  localparam logic [31:0] FLAG_MASK = flag_bits('1, '1, '1, '1, '1, 1'b1);

  // handshake
  logic request_sync;
  logic cal_read_wait_q;
  logic [1:0] cal_write_wait_q;
  logic access;
  logic respond;

  tse_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access = request_sync && !acknowledge && (cal_req == '0) && !cal_read_wait_q && (cal_write_wait_q == '0);

  // address decode
  logic [1:0]  page;
  logic [7:0]  word;
  logic [31:0] write_mask;
  logic        is_id;
  logic        is_ctrl;
  logic        is_beam;
  logic        is_status;
  logic        is_irq_enable;
  logic [TONES-1:0] is_queue;
  logic [TONES-1:0] is_count;
  logic [TONES-1:0] cal_tone;
  logic        cal_allowed;
  logic        listed;

  assign page = held_address[11:10];
  assign word = held_address[9:2];
  assign write_mask = {{8{held_strobe[3]}}, {8{held_strobe[2]}}, {8{held_strobe[1]}}, {8{held_strobe[0]}}};
  assign is_id = (page == 2'd0) && (word == 8'h00);
  assign is_ctrl = (page == 2'd0) && (word == 8'h01);
  assign is_beam = (page == 2'd0) && (word == 8'h02);
  assign is_status = (page == 2'd0) && (word == 8'h03);
  assign is_irq_enable = (page == 2'd0) && (word == 8'h04);

  for (genvar t = 0; t < TONES; t++) begin : g_decode
    assign is_queue[t] = (page == 2'd0) && (word == 8'(8 + 4 * t));
    assign is_count[t] = (page == 2'd0) && (word == 8'(9 + 4 * t));
    assign cal_tone[t] = page == 2'(t + 1);
  end

  assign cal_allowed = (cal_tone != '0) && ((cal_tone & enable) == '0) && (!held_write || (held_strobe == 4'hf));
  assign listed = is_id || is_ctrl || is_beam || is_status || is_irq_enable || (is_queue != '0) || (is_count != '0);

  logic do_write;

  assign do_write = access && held_write && listed;

  // calibration accesses go to the tone and wait for it
  logic [31:0] cal_read_data;

  always_comb begin
    cal_read_data = 32'd0;
    for (int t = 0; t < TONES; t++) begin
      if (cal_tone[t]) begin
        cal_read_data = cal_rdata[32*t +: 32];
      end
    end
  end

  assign cal_write = held_write;
  assign cal_address = word;
  assign cal_wdata = held_wdata;

  // a calibration write is acknowledged only at the edge at which its SRAM writes, two edges after
  // the take, so that a clk reset that cancels the write also cancels the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_req <= '0;
      cal_read_wait_q <= 1'b0;
      cal_write_wait_q <= 2'b00;
    end else begin
      cal_write_wait_q <= {cal_write_wait_q[0], ((cal_req & cal_take) != '0) && held_write};
      if (access && cal_allowed) begin
        cal_req <= cal_tone;
      end else begin
        cal_req <= cal_req & ~cal_take;
      end
      if ((cal_req & cal_take) != '0) begin
        cal_read_wait_q <= !held_write;
      end else if ((cal_rvalid & cal_tone) != '0) begin
        cal_read_wait_q <= 1'b0;
      end
    end
  end

  // registers
  logic [TONES-1:0]   ctrl_q;
  logic [2*TONES-1:0] beam_q;
  logic [31:0]        flags_q;
  logic [31:0]        irq_enable_q;
  logic [31:0]        events;
  logic [31:0]        flag_clear;
  logic [7:0]         count_q [TONES][4];
  logic [31:0]        read_value;

  function automatic logic [2*TONES-1:0] beam_reset();
    logic [2*TONES-1:0] value;
    for (int t = 0; t < TONES; t++) begin
      value[2*t +: 2] = 2'(t);
    end
    return value;
  endfunction

  assign events = flag_bits(underrun_event, trig_drop_event, framing_event, uncorrectable_event, corrected_event, bad_dest_event);
  assign flag_clear = (do_write && is_status) ? (held_wdata & write_mask) : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= '0;
      beam_q <= beam_reset();
      flags_q <= 32'd0;
      irq_enable_q <= 32'd0;
      irq <= 1'b0;
    end else begin
      if (do_write && is_ctrl) begin
        ctrl_q <= (ctrl_q & ~write_mask[TONES-1:0]) | (held_wdata[TONES-1:0] & write_mask[TONES-1:0]);
      end
      if (do_write && is_beam) begin
        beam_q <= (beam_q & ~write_mask[2*TONES-1:0]) | (held_wdata[2*TONES-1:0] & write_mask[2*TONES-1:0]);
      end
      if (do_write && is_irq_enable) begin
        irq_enable_q <= ((irq_enable_q & ~write_mask) | (held_wdata & write_mask)) & FLAG_MASK;
      end
      // an event in the clock of its clear keeps the flag set
      flags_q <= ((flags_q & ~flag_clear) | events) & FLAG_MASK;
      irq <= (flags_q & irq_enable_q) != 32'd0;
    end
  end

  // counts saturate at 255; a write clears all four and wins over an event
  for (genvar t = 0; t < TONES; t++) begin : g_count
    logic [3:0] count_event;

    assign count_event = {uncorrectable_event[t], corrected_event[t], underrun_event[t], trig_drop_event[t]};

    for (genvar i = 0; i < 4; i++) begin : g_field
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count_q[t][i] <= 8'd0;
        end else if (do_write && is_count[t]) begin
          count_q[t][i] <= 8'd0;
        end else if (count_event[i] && (count_q[t][i] != 8'hff)) begin
          count_q[t][i] <= count_q[t][i] + 8'd1;
        end
      end
    end
  end

  assign enable = ctrl_q;
  assign beam = beam_q;

  // read data
  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = ID;
    end
    if (is_ctrl) begin
      read_value[TONES-1:0] = ctrl_q;
    end
    if (is_beam) begin
      read_value[2*TONES-1:0] = beam_q;
    end
    if (is_status) begin
      read_value = flags_q;
      read_value[TONES-1:0] = active;
    end
    if (is_irq_enable) begin
      read_value = irq_enable_q;
    end
    for (int t = 0; t < TONES; t++) begin
      if (is_queue[t]) begin
        read_value[8:0] = committed_words[9*t +: 9];
        read_value[17:16] = complete_count[2*t +: 2];
      end
      if (is_count[t]) begin
        read_value = {count_q[t][3], count_q[t][2], count_q[t][1], count_q[t][0]};
      end
    end
  end

  // response, loaded only while the request is up and not yet acknowledged
  logic cal_access;
  logic cal_done;

  assign cal_access = page != 2'd0;
  assign cal_done = cal_write_wait_q[1] || (cal_read_wait_q && ((cal_rvalid & cal_tone) != '0));
  assign respond = (access && !(cal_access && cal_allowed)) || cal_done;

  always_ff @(posedge clk) begin
    if (respond) begin
      response_error <= cal_access ? !cal_allowed : !listed;
      if (cal_access) begin
        response_rdata <= (cal_allowed && !held_write) ? cal_read_data : 32'd0;
      end else begin
        response_rdata <= (listed && !held_write) ? read_value : 32'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (respond) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
