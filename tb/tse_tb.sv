`ifndef TSE_TONES
`define TSE_TONES 2
`endif

// the design file's tone count picks the top, tse at 2 and tse3 at 3
`define TSE_TOP_2 tse
`define TSE_TOP_3 tse3
`define TSE_TOP(count) `TSE_TOP_``count

module tse_tb;

  localparam int TONES = `TSE_TONES;
  localparam string CASES = TONES == 3 ? "tests/cases/tse3/" : "tests/cases/";
  localparam int MAX_EDGES = 65536;
  localparam int MAX_EVENTS = 32768;
  localparam int MAX_OPS = 8192;
  localparam int SLOTS = 1024;
  localparam int FIFO_DEPTH = 4096;

  // clk event codes
  localparam logic [7:0] EV_STREAM = 8'h01;
  localparam logic [7:0] EV_TRIG = 8'h02;
  localparam logic [7:0] EV_RSTN = 8'h03;
  localparam logic [7:0] EV_FLUSH = 8'h04;
  localparam logic [7:0] EV_LAT = 8'h05;
  localparam logic [7:0] EV_IVAL_BEGIN = 8'h06;
  localparam logic [7:0] EV_IVAL_END = 8'h07;
  localparam logic [7:0] EV_STALL_BEGIN = 8'h08;
  localparam logic [7:0] EV_STALL_END = 8'h09;
  localparam logic [7:0] EV_TEST_MODE = 8'h0A;
  localparam logic [7:0] EV_RESET_PULSE = 8'h0B;
  localparam logic [7:0] EV_SEED = 8'h0C;
  localparam logic [7:0] EV_END = 8'h0F;

  // apb op codes and checks
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_IRQ = 8'h03;
  localparam logic [7:0] OP_LAST = 8'hFF;
  localparam logic [3:0] DATA_EQ = 4'd1;
  localparam logic [3:0] DATA_EITHER = 4'd2;
  localparam logic [3:0] DATA_EQ_IF_OKAY = 4'd3;
  localparam logic [3:0] DATA_REMEMBERED = 4'd4;
  localparam logic [3:0] DATA_OLD_IF_ERROR = 4'd5;
  localparam logic [3:0] DATA_BY_RESPONSE = 4'd6;
  localparam logic [3:0] DATA_TONES_SHOWN = 4'd7;

  logic clk;
  logic pclk;
  wire rst_n;
  wire presetn;
  logic [31:0] dac_data;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic s_axis_tlast;
  logic [1:0] s_axis_tdest;
  logic [TONES-1:0] trig;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [2:0] pprot;
  logic pready;
  logic [31:0] prdata;
  logic pslverr;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  `TSE_TOP(`TSE_TONES) dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .dac_data(dac_data),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .trig(trig),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .pready(pready),
    .prdata(prdata),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [127:0] events [MAX_EVENTS];
  logic [67:0] expected [MAX_EDGES];
  logic [255:0] ops [MAX_OPS];

  string test_name;
  real period;
  bit loaded;
  int end_edge;

  // failures
  bit verbose;
  int failures;
  string first_failure;

  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 10 || verbose) $display("MISMATCH %s", message);
  endfunction

  // resets from their sources
  logic rst_from_events;
  logic rst_from_apb;
  logic rst_from_pulse;
  logic preset_from_apb;
  logic preset_from_pulse;
  assign rst_n = rst_from_events & rst_from_apb & rst_from_pulse;
  assign presetn = preset_from_apb & preset_from_pulse;

  // clocks
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_from_events = 1'b0;
    rst_from_apb = 1'b1;
    rst_from_pulse = 1'b1;
    preset_from_pulse = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period)) period = 7.142;
    $readmemh({CASES, test_name, ".clk.hex"}, events);
    $readmemh({CASES, test_name, ".dac.hex"}, expected);
    $readmemh({CASES, test_name, ".apb.hex"}, ops);
    end_edge = -1;
    for (int i = 0; i < MAX_EVENTS; i++) begin
      if (events[i][95:88] == EV_END) begin
        end_edge = int'(events[i][127:96]);
        break;
      end
    end
    if (end_edge < 0 || end_edge >= MAX_EDGES) begin
      $display("BENCH FAIL case %s has no end", test_name);
      $finish;
    end
    loaded = 1'b1;
    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        #3.0;
        forever #10.0 pclk = ~pclk;
      end
    join_none
  end

  // edge count and reset age
  int cycle;
  int reset_edges;

  initial begin
    cycle = 0;
    reset_edges = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  // stream fifo
  logic [63:0] fifo_data [FIFO_DEPTH];
  logic [2:0] fifo_side [FIFO_DEPTH];
  int fifo_head;
  int fifo_tail;
  logic tready_seen;
  int words_sent;

  // measurements
  int latency_max;
  int latency_count;
  bit latency_active [TONES];
  int latency_edge [TONES];
  logic [31:0] latency_mask [TONES];
  logic [31:0] latency_ref [TONES];

  bit interval_active [TONES];
  logic [31:0] interval_mask [TONES];
  logic [31:0] interval_last [TONES];
  int interval_change [TONES];
  int interval_max;
  bit interval_seen;

  bit stall_active [2];
  int stall_max [2];
  bit stall_seen [2];
  int stall_run;

  bit alt_a;
  bit alt_b;
  bit alt_open;
  int alt_old;
  int alt_new;
  int alt_either;

  bit apb_done;
  bit clk_done;

  task automatic close_alternatives();
    if (alt_open) begin
      if (alt_a && alt_b) alt_either++;
      else if (alt_a) alt_new++;
      else if (alt_b) alt_old++;
      alt_open = 1'b0;
    end
  endtask

  // clk side: stimulus, checks and measurements between edges
  initial begin : clk_side
    int index;
    int edge_now;
    logic [67:0] want;
    logic [127:0] entry;
    int mode;
    int stamp;
    logic [7:0] code;

    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = '0;
    trig = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    fifo_head = 0;
    fifo_tail = 0;
    tready_seen = 1'b0;
    words_sent = 0;
    latency_max = 0;
    latency_count = 0;
    interval_max = 0;
    interval_seen = 1'b0;
    stall_run = 0;
    alt_open = 1'b0;
    alt_old = 0;
    alt_new = 0;
    alt_either = 0;
    clk_done = 1'b0;
    for (int t = 0; t < TONES; t++) begin
      interval_active[t] = 1'b0;
      latency_active[t] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      stall_active[s] = 1'b0;
      stall_max[s] = 0;
      stall_seen[s] = 1'b0;
    end
    wait (loaded);
    index = 0;

    forever begin
      @(negedge clk);
      edge_now = cycle;

      // output against the model
      want = expected[edge_now];
      mode = int'(want[67:64]);
      if (mode == 1) begin
        close_alternatives();
        if (dac_data !== want[31:0])
          fail($sformatf("edge %0d dac_data %08x expected %08x", edge_now, dac_data, want[31:0]));
      end else if (mode == 2) begin
        if (!alt_open) begin
          alt_open = 1'b1;
          alt_a = 1'b1;
          alt_b = 1'b1;
        end
        if (dac_data !== want[31:0]) alt_a = 1'b0;
        if (dac_data !== want[63:32]) alt_b = 1'b0;
        if (!alt_a && !alt_b) begin
          fail($sformatf("edge %0d dac_data %08x matches neither %08x nor %08x (or switched between them)",
                         edge_now, dac_data, want[31:0], want[63:32]));
          alt_open = 1'b0;
        end
      end else begin
        close_alternatives();
      end

      // the transfer at the last edge
      if (s_axis_tvalid && tready_seen) begin
        fifo_head++;
        words_sent++;
      end
      if (s_axis_tvalid && !tready_seen) stall_run++;
      else stall_run = 0;
      for (int s = 0; s < 2; s++)
        if (stall_active[s] && stall_run > stall_max[s]) stall_max[s] = stall_run;

      // no transfer while the stream logic is in reset
      if (reset_edges >= 3 && s_axis_tready !== 1'b0)
        fail($sformatf("edge %0d s_axis_tready is %b after %0d edges of rst_n low", edge_now, s_axis_tready,
                       reset_edges));

      // trigger latency on the output
      for (int t = 0; t < TONES; t++) begin
        if (latency_active[t] && edge_now >= latency_edge[t]) begin
          if ((dac_data & latency_mask[t]) !== latency_ref[t]) begin
            stamp = edge_now - latency_edge[t];
            latency_count++;
            if (stamp > latency_max) latency_max = stamp;
            latency_active[t] = 1'b0;
          end else if (edge_now - latency_edge[t] > 40) begin
            fail($sformatf("trigger of tone %0d at edge %0d never reached dac_data", t, latency_edge[t]));
            latency_active[t] = 1'b0;
          end
        end
      end

      // segment interval on the output
      for (int t = 0; t < TONES; t++) begin
        if (interval_active[t] && (dac_data & interval_mask[t]) !== interval_last[t]) begin
          if (interval_change[t] >= 0 && edge_now - interval_change[t] > interval_max)
            interval_max = edge_now - interval_change[t];
          interval_change[t] = edge_now;
          interval_last[t] = dac_data & interval_mask[t];
        end
      end

      // events for the next edge
      while (int'(events[index][127:96]) <= edge_now + 1) begin
        entry = events[index];
        code = entry[95:88];
        case (code)
          EV_STREAM: begin
            fifo_data[fifo_tail % FIFO_DEPTH] = entry[63:0];
            fifo_side[fifo_tail % FIFO_DEPTH] = {entry[84], entry[81:80]};
            fifo_tail++;
          end
          EV_TRIG: trig[entry[81:80]] = entry[64];
          EV_RSTN: ;
          EV_FLUSH: fifo_head = fifo_tail;
          EV_LAT: begin
            if (latency_active[entry[81:80]])
              fail($sformatf("edge %0d overlapping latency measurements", edge_now));
            latency_active[entry[81:80]] = 1'b1;
            latency_edge[entry[81:80]] = edge_now + 1;
            latency_mask[entry[81:80]] = entry[31:0];
            latency_ref[entry[81:80]] = dac_data & entry[31:0];
          end
          EV_IVAL_BEGIN: begin
            interval_active[entry[81:80]] = 1'b1;
            interval_mask[entry[81:80]] = entry[31:0];
            interval_last[entry[81:80]] = 'x;
            interval_change[entry[81:80]] = -1;
            interval_seen = 1'b1;
          end
          EV_IVAL_END: interval_active[entry[81:80]] = 1'b0;
          EV_STALL_BEGIN: begin
            stall_active[entry[80]] = 1'b1;
            stall_seen[entry[80]] = 1'b1;
          end
          EV_STALL_END: stall_active[entry[80]] = 1'b0;
          EV_TEST_MODE: test_mode = entry[64];
          EV_RESET_PULSE: ;
          EV_SEED: $display("NOTE random start at edge %0d from seed %0d", edge_now + 1, entry[31:0]);
          EV_END: clk_done = 1'b1;
          default: fail($sformatf("unknown event code %02x", code));
        endcase
        if (code == EV_END) break;
        index++;
      end

      // rst_n changes and reset pulses land inside the clock before their edge
      for (int i = index; i < MAX_EVENTS; i++) begin
        if (int'(events[i][127:96]) > edge_now + 2 || events[i][95:88] == EV_END) break;
        if (events[i][95:88] == EV_RSTN && int'(events[i][127:96]) == edge_now + 2)
          schedule_reset(events[i][64], int'(events[i][7:0]));
        if (events[i][95:88] == EV_RESET_PULSE && int'(events[i][127:96]) == edge_now + 2)
          schedule_pulse(events[i][80], int'(events[i][79:64]), int'(events[i][31:0]));
      end

      // drive the head word
      if (fifo_head < fifo_tail) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = fifo_data[fifo_head % FIFO_DEPTH];
        {s_axis_tlast, s_axis_tdest} = fifo_side[fifo_head % FIFO_DEPTH];
      end else begin
        s_axis_tvalid = 1'b0;
      end
      tready_seen = s_axis_tready;

      if (clk_done) break;
      if (edge_now > end_edge + 2) begin
        fail("clk events overran the end of the case");
        break;
      end
    end
  end

  task automatic schedule_reset(logic level, int phase);
    fork
      begin
        #(period / 2.0 + period * phase / 256.0);
        rst_from_events = level;
      end
    join_none
  endtask

  // a pulse of rst_n (0) or presetn (1), offset and length in ps
  task automatic schedule_pulse(logic which, int offset, int length);
    fork
      begin
        #(period / 2.0 + offset / 1000.0);
        if (which) preset_from_pulse = 1'b0;
        else rst_from_pulse = 1'b0;
        #(length / 1000.0);
        if (which) preset_from_pulse = 1'b1;
        else rst_from_pulse = 1'b1;
      end
    join_none
  endtask

  // apb side
  bit remembered_okay [SLOTS];
  bit remembered_error [SLOTS];
  int apb_ops_done;
  int pclk_falls;
  int preset_low_at;
  int preset_high_at;
  int preset_edges;

  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // one pclk period of the master, with the presetn that an op has scheduled
  task automatic pclk_step();
    @(negedge pclk);
    pclk_falls++;
    if (pclk_falls == preset_low_at) preset_from_apb = 1'b0;
    if (pclk_falls == preset_high_at) preset_from_apb = 1'b1;
  endtask

  // the slave is in reset from the third pclk edge after presetn falls
  always @(posedge pclk) preset_edges <= presetn ? 0 : preset_edges + 1;

  always @(negedge pclk) begin
    if (loaded && !presetn && preset_edges >= 3)
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0 || irq !== 1'b0)
        fail($sformatf("edge %0d: apb outputs pready %b pslverr %b prdata %08x irq %b during presetn", cycle,
                       pready, pslverr, prdata, irq));
  end

  initial begin : apb_side
    logic [255:0] op;
    int start;
    int deadline;
    logic [7:0] kind;
    logic [3:0] err_check;
    logic [3:0] data_check;
    logic [3:0] flags;
    int preset_cycle;
    int reset_offset;
    logic [31:0] want_a;
    logic [31:0] want_b;
    logic [31:0] got;
    logic got_err;
    int phase;
    bit aborted;
    bit preset_seen_high;
    real reset_length;
    int slot;

    preset_from_apb = 1'b0;
    apb_idle();
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    apb_done = 1'b0;
    apb_ops_done = 0;
    pclk_falls = 0;
    preset_low_at = -1;
    preset_high_at = -1;
    preset_edges = 0;
    for (int k = 0; k < SLOTS; k++) begin
      remembered_okay[k] = 1'b0;
      remembered_error[k] = 1'b0;
    end
    wait (loaded);
    repeat (6) pclk_step();
    preset_from_apb = 1'b1;

    for (int i = 0; i < MAX_OPS; i++) begin
      op = ops[i];
      kind = op[191:184];
      if (kind == OP_LAST) break;
      start = int'(op[255:224]);
      deadline = int'(op[223:192]);
      pstrb = op[183:180];
      err_check = op[179:176];
      data_check = op[175:172];
      flags = op[171:168];
      preset_cycle = int'(op[167:160]);
      reset_offset = int'(op[127:96]);
      slot = int'(op[137:128]);
      want_a = op[63:32];
      want_b = op[31:0];

      // the master starts no transfer in reset, unless the op starts its setup phase there on purpose
      while (cycle < start || (!presetn && !flags[2])) pclk_step();
      if (flags[1] && cycle > start + 4)
        fail($sformatf("apb op %0d meant for edge %0d started at %0d", i, start, cycle));

      if (kind == OP_IRQ) begin
        if (irq !== want_a[0]) fail($sformatf("edge %0d irq %b expected %b", cycle, irq, want_a[0]));
        apb_ops_done++;
        continue;
      end

      // setup
      psel = 1'b1;
      penable = 1'b0;
      pwrite = kind == OP_WRITE;
      paddr = op[155:144];
      pwdata = op[95:64];
      if (reset_offset != 0) begin
        reset_length = 16.0 * period > 120.0 ? 16.0 * period : 120.0;
        fork
          begin
            #(reset_offset / 1000.0);
            rst_from_apb = 1'b0;
            #(reset_length);
            rst_from_apb = 1'b1;
          end
        join_none
      end

      // presetn for 4 pclk periods from this op's cycle, even when that lands after the op has ended
      if (preset_cycle != 0) begin
        preset_low_at = pclk_falls + preset_cycle - 1;
        preset_high_at = preset_low_at + 4;
        if (preset_cycle == 1) preset_from_apb = 1'b0;
      end

      aborted = 1'b0;
      preset_seen_high = presetn;
      phase = 1;
      got = '0;
      got_err = 1'b0;
      forever begin
        if (presetn) preset_seen_high = 1'b1;
        else if (preset_seen_high) begin
          apb_idle();
          while (!presetn) pclk_step();
          aborted = 1'b1;
          break;
        end
        if (phase >= 2 && pready === 1'b1) begin
          got = prdata;
          got_err = pslverr;
          break;
        end
        if (phase > 400) begin
          $display("BENCH FAIL apb op %0d to %03x never completed", i, paddr);
          $finish;
        end
        pclk_step();
        phase++;
        if (phase == 2) penable = 1'b1;
      end

      if (!aborted) begin
        if (deadline != 0 && cycle > deadline)
          fail($sformatf("apb op %0d to %03x completed at edge %0d, after %0d", i, paddr, cycle, deadline));
        if (err_check == 1 && got_err !== 1'b0)
          fail($sformatf("edge %0d apb op %0d to %03x: PSLVERR, expected OKAY", cycle, i, paddr));
        if (err_check == 2 && got_err !== 1'b1)
          fail($sformatf("edge %0d apb op %0d to %03x: OKAY, expected PSLVERR", cycle, i, paddr));
        if (got_err === 1'b1 && got !== 32'h0)
          fail($sformatf("edge %0d apb op %0d to %03x: PSLVERR with prdata %08x", cycle, i, paddr, got));
        case (data_check)
          DATA_EQ: if (got !== want_a)
            fail($sformatf("edge %0d read %03x: %08x expected %08x", cycle, paddr, got, want_a));
          DATA_EITHER: if (got !== want_a && got !== want_b)
            fail($sformatf("edge %0d read %03x: %08x expected %08x or %08x", cycle, paddr, got, want_a, want_b));
          DATA_EQ_IF_OKAY: if (!got_err && got !== want_a)
            fail($sformatf("edge %0d read %03x: %08x with OKAY, expected %08x", cycle, paddr, got, want_a));
          DATA_REMEMBERED: if (!got_err && (remembered_okay[slot] ? got !== want_a : (got !== want_a && got !== want_b)))
            fail($sformatf("edge %0d read %03x: %08x expected %08x%s", cycle, paddr, got, want_a,
                           remembered_okay[slot] ? " after an OKAY write" : $sformatf(" or %08x", want_b)));
          // a write that ended with PSLVERR must not have been performed after the reset
          DATA_OLD_IF_ERROR: if (!got_err && (remembered_error[slot] ? got !== want_b : (got !== want_a && got !== want_b)))
            fail($sformatf("edge %0d read %03x: %08x expected %08x%s", cycle, paddr, got, want_b,
                           remembered_error[slot] ? " after a PSLVERR write" : $sformatf(" or %08x", want_a)));
          DATA_BY_RESPONSE: begin
            if (!got_err && remembered_error[slot] && got !== want_b)
              fail($sformatf("edge %0d read %03x: %08x expected %08x after a PSLVERR write", cycle, paddr, got, want_b));
            if (!got_err && remembered_okay[slot] && got !== want_a)
              fail($sformatf("edge %0d read %03x: %08x expected %08x after an OKAY write", cycle, paddr, got, want_a));
            if (!got_err && !remembered_error[slot] && !remembered_okay[slot] && got !== want_a && got !== want_b)
              fail($sformatf("edge %0d read %03x: %08x expected %08x or %08x", cycle, paddr, got, want_a, want_b));
          end
          // each tone t in want_a shows bit t or bit 8+t, and no bit outside want_b is set
          DATA_TONES_SHOWN: if (!got_err && ((((got | (got >> 8)) & want_a) !== want_a) || (got & ~want_b) !== '0))
            fail($sformatf("edge %0d read %03x: %08x shows a tone of %08x in neither bit t nor 8+t, or a bit outside %08x",
                           cycle, paddr, got, want_a, want_b));
          default: ;
        endcase
        if (flags[0]) begin
          remembered_okay[slot] = !got_err;
          remembered_error[slot] = got_err;
        end
        if (verbose)
          $display("APB %0d edge %0d %s %03x data %08x %s", i, cycle, kind == OP_WRITE ? "write" : "read", paddr,
                   kind == OP_WRITE ? pwdata : got, got_err ? "PSLVERR" : "OKAY");
        @(posedge pclk);
        pclk_step();
        apb_idle();
      end else begin
        if (flags[0]) begin
          remembered_okay[slot] = 1'b0;
          remembered_error[slot] = 1'b0;
        end
        if (verbose) $display("APB %0d edge %0d abandoned in its cycle %0d", i, cycle, phase);
      end
      apb_ops_done++;
    end
    apb_done = 1'b1;
  end

  // verdict
  initial begin : verdict
    wait (loaded);
    wait (clk_done);
    for (int i = 0; i < 100000 && !apb_done; i++) @(negedge clk);
    if (!apb_done) fail($sformatf("apb ops unfinished at the end (%0d done)", apb_ops_done));
    close_alternatives();
    if (latency_count > 0) $display("FIGURE trigger_latency_clocks %0d", latency_max);
    if (interval_seen) $display("FIGURE segment_interval_clocks %0d", interval_max);
    if (stall_seen[0]) $display("FIGURE stream_stall_clocks %0d", stall_max[0]);
    if (stall_seen[1]) $display("FIGURE stream_stall_full_queue_clocks %0d", stall_max[1]);
    if (alt_old + alt_new + alt_either > 0)
      $display("NOTE remap outcomes: old map %0d, new map %0d, either %0d", alt_old, alt_new, alt_either);
    $display("NOTE %s: %0d edges, %0d stream words, %0d apb ops", test_name, end_edge, words_sent, apb_ops_done);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches, first: %s", failures, first_failure);
    $finish;
  end

  // watchdog
  initial begin : watchdog
    wait (loaded);
    #((end_edge + 20000) * period);
    $display("BENCH FAIL watchdog at edge %0d", cycle);
    $finish;
  end

endmodule
