// ----------------------------------------------------------------------------
// pme_tb.sv    top-level self-checking testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module pme_tb;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------

  localparam int LANES       = 4;
  localparam int LANE_BITS   = 2;
  localparam int MAX_LOADS   = 4096;
  localparam int MAX_BEATS   = 16384;
  localparam int MAX_RECORDS = 32768;
  localparam int MAX_PHASES  = 4;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_LOAD_DATA     = 12'h010;
  localparam logic [11:0] ADDR_LOAD_COMMIT   = 12'h030;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h034;
  localparam logic [11:0] ADDR_RECORDS       = 12'h080;
  localparam logic [11:0] ADDR_STALLS        = 12'h084;
  localparam logic [11:0] ADDR_LANE          = 12'h100;

  localparam logic [159:0] BEAT_MARKER   = {4'hF, 156'd0};
  localparam logic [63:0]  RECORD_MARKER = '1;

  localparam logic [31:0] ID_VALUE = {16'h504D, 8'd1, 8'(LANES)};

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // A lane byte count needs bit 19 set, so each lane scans 352 copies of a
  // 1,500-byte packet (528,000 bytes).
  localparam int LONG_PACKET_BYTES = 1500;
  localparam int LONG_COPIES       = 352;
  localparam int LONG_COUNT_BIT    = 19;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STARVE = 2;

  // --------------------------------------------------------------------------
  // Ports and design
  // --------------------------------------------------------------------------

  logic                 clk         = 1'b0;
  logic                 ctrl_phase  = 1'b0;
  logic                 rst_n       = 1'b0;
  logic                 csr_rst_n   = 1'b0;
  logic                 ing_valid   = 1'b0;
  logic [LANE_BITS-1:0] ing_lane    = '0;
  logic [127:0]         ing_data    = '0;
  logic [4:0]           ing_bytes   = '0;
  logic [15:0]          ing_flow    = '0;
  logic                 ing_eop     = 1'b0;
  wire  [LANES-1:0]     ing_credit;
  wire                  ing_credit_clear;
  wire                  rec_tvalid;
  logic                 rec_tready  = 1'b0;
  wire  [63:0]          rec_tdata;
  wire                  rec_tlast;
  logic                 csr_awvalid = 1'b0;
  wire                  csr_awready;
  logic [11:0]          csr_awaddr  = '0;
  logic                 csr_wvalid  = 1'b0;
  wire                  csr_wready;
  logic [31:0]          csr_wdata   = '0;
  logic [3:0]           csr_wstrb   = '0;
  wire                  csr_bvalid;
  logic                 csr_bready  = 1'b1;
  wire  [1:0]           csr_bresp;
  logic                 csr_arvalid = 1'b0;
  wire                  csr_arready;
  logic [11:0]          csr_araddr  = '0;
  wire                  csr_rvalid;
  logic                 csr_rready  = 1'b1;
  wire  [31:0]          csr_rdata;
  wire  [1:0]           csr_rresp;
  logic [7:0]           scan_in     = '0;
  wire  [7:0]           scan_out;
  logic                 scan_enable = 1'b0;
  logic                 test_mode   = 1'b0;

  pme dut (
    .clk              (clk),
    .ctrl_phase       (ctrl_phase),
    .rst_n            (rst_n),
    .csr_rst_n        (csr_rst_n),
    .ing_valid        (ing_valid),
    .ing_lane         (ing_lane),
    .ing_data         (ing_data),
    .ing_bytes        (ing_bytes),
    .ing_flow         (ing_flow),
    .ing_eop          (ing_eop),
    .ing_credit       (ing_credit),
    .ing_credit_clear (ing_credit_clear),
    .rec_tvalid       (rec_tvalid),
    .rec_tready       (rec_tready),
    .rec_tdata        (rec_tdata),
    .rec_tlast        (rec_tlast),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode)
  );

  // --------------------------------------------------------------------------
  // Clocks and control phase
  // --------------------------------------------------------------------------

  real  period_ns  = 1.111;
  real  high_ns    = 0.555;
  real  low_ns     = 0.556;
  real  phase_ns   = 0.450;
  logic fabric_clk = 1'b0;

  // Halves are rounded to the 1 ps precision so that they add up to the
  // period exactly. The control fabric's 450 MHz clock runs on its own
  // delays, rising together with clk edges 2, 4, 6 and so on.
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    fork
      forever begin
        #(low_ns);
        clk = 1'b1;
        #(high_ns);
        clk = 1'b0;
      end
      begin
        #(low_ns + period_ns);
        forever begin
          fabric_clk = 1'b1;
          #(period_ns);
          fabric_clk = 1'b0;
          #(period_ns);
        end
      end
    join
  end

  // ctrl_phase is the fabric clock's high phase taken as data, launched with
  // the port's 450 ps input delay. It is high in the clk cycle that starts at
  // each fabric edge, so ctrl_clk rises with the next fabric edge.
  always @(posedge fabric_clk) begin
    #(phase_ns);
    ctrl_phase = 1'b1;
  end

  always @(negedge fabric_clk) begin
    #(phase_ns);
    ctrl_phase = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Error reporting and watchdog
  // --------------------------------------------------------------------------

  int          errors         = 0;
  int unsigned cyc            = 0;
  int unsigned watchdog_limit = 400000;
  string       test_name      = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL cycle %0d: %s", cyc, text);
    if (errors == 25) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cyc, text);
  endfunction

  // --------------------------------------------------------------------------
  // Test case storage
  // --------------------------------------------------------------------------

  logic [271:0] loads   [MAX_LOADS];
  logic [159:0] beats   [MAX_BEATS];
  logic [63:0]  records [MAX_RECORDS];
  logic [31:0]  counts  [3];
  int           load_count   = 0;
  int           beat_next    = 0;
  int           beat_count   = 0;
  int           record_count = 0;

  // loaded tables as the case defines them
  logic [63:0]  shift_word   [256];
  logic [127:0] bucket_word  [256];
  logic [255:0] pattern_word [1024];
  int           pattern_len  [1024];
  int           pattern_bucket [1024];
  int           pattern_entries [1024];
  int           pattern_entry   [1024];
  int           loaded_ids      [$];

  // case traffic split by phase and lane; each marker line starts a phase
  int           case_beats   [MAX_PHASES][LANES][$];
  logic [63:0]  case_records [MAX_PHASES][LANES][$];
  int           case_phases  = 0;

  // --------------------------------------------------------------------------
  // Run streams
  // --------------------------------------------------------------------------

  int           run_beats       [LANES][$];
  int           run_pkt_beat    [LANES][$];
  int           run_pkt_rec     [LANES][$];
  int           run_pkt_dec     [LANES][$];
  int           lane_beat_cycle [LANES][$];
  logic [63:0]  expected        [LANES][$];
  int           lane_ptr        [LANES];
  longint       accept_cycle    [LANES][$];
  int           pass_first      [LANES];
  int           got             [LANES];
  int           completions_run [LANES];
  bit           removed_id      [1024];
  int           lane_bytes_run  [LANES];
  longint       first_beat_cycle      [LANES];
  longint       last_completion_cycle [LANES];

  // --------------------------------------------------------------------------
  // Sampled outputs
  // --------------------------------------------------------------------------

  // Outputs are sampled a quarter period after the falling edge, once every
  // bench input driven on that edge has settled, and judged at the next
  // rising edge together with those inputs.
  logic [LANES-1:0] s_credit   = '0;
  logic             s_clear    = 1'b0;
  logic             s_tvalid   = 1'b0;
  logic [63:0]      s_tdata    = '0;
  logic             s_tlast    = 1'b0;
  logic [40:0]      s_axi      = '0;
  logic [40:0]      s_axi_prev = '0;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    s_credit   = ing_credit;
    s_clear    = ing_credit_clear;
    s_tvalid   = rec_tvalid;
    s_tdata    = rec_tdata;
    s_tlast    = rec_tlast;
    s_axi_prev = s_axi;
    s_axi      = {csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rdata, csr_rresp};
  end

  wire        s_awready = s_axi[40];
  wire        s_wready  = s_axi[39];
  wire        s_bvalid  = s_axi[38];
  wire [1:0]  s_bresp   = s_axi[37:36];
  wire        s_arready = s_axi[35];
  wire        s_rvalid  = s_axi[34];
  wire [31:0] s_rdata   = s_axi[33:2];
  wire [1:0]  s_rresp   = s_axi[1:0];

  // --------------------------------------------------------------------------
  // Monitor state
  // --------------------------------------------------------------------------

  bit          checking       = 1'b0;
  bit          fabric_mid     = 1'b1;
  int unsigned launch_cycle   = 0;
  int          rst_low_edges  = 0;
  int          rst_high_edges = 100;
  int          csr_low_edges  = 0;
  bit          in_clear       = 1'b1;
  int          credits        [LANES];
  longint      clear_fall_cycle = 0;
  longint      rst_fall_cycle   = 0;
  longint      rst_rise_cycle   = 0;
  int          beats_sent       = 0;
  int          records_seen     = 0;
  longint      first_beat_after_clear = -1;

  // record port
  bit          hold_pending = 1'b0;
  logic [63:0] hold_data    = '0;
  logic        hold_last    = 1'b0;

  // counter images, cleared with the core and by COUNTER_CLEAR
  longint      tally_records = 0;
  longint      tally_stalls  = 0;
  longint      tally_packets   [LANES];
  longint      tally_bytes     [LANES];
  longint      tally_matches   [LANES];
  longint      tally_decisions [LANES];

  // verdict latency, in clk cycles from the beat that completes the match
  int          latency_min   = 1 << 30;
  int          latency_max   = 0;
  int          latency_count = 0;
  int          lookahead_max = 0;
  int          completion_max = 0;

  // AXI4-Lite
  logic [64:0] m_axi_prev    = '0;
  int          writes_open   = 0;
  int          reads_open    = 0;
  int          writes_taken  = 0;
  int          reads_taken   = 0;
  int          writes_closed = 0;
  int          reads_closed  = 0;
  bit          b_hold        = 1'b0;
  bit          r_hold        = 1'b0;
  logic [1:0]  b_hold_resp   = '0;
  logic [33:0] r_hold_value  = '0;
  bit          edge_aw_hs    = 1'b0;
  bit          edge_ar_hs    = 1'b0;
  bit          edge_b_hs     = 1'b0;
  bit          edge_r_hs     = 1'b0;
  logic [1:0]  edge_bresp    = '0;
  logic [31:0] edge_rdata    = '0;
  logic [1:0]  edge_rresp    = '0;

  // sender
  bit          send_enable      = 1'b0;
  int          send_gap         = 0;
  int          send_gap_count   = 0;
  int          send_rr          = 0;
  bit          pause_mid_packet = 1'b0;
  int          paused_lane      = -1;
  bit          junk_request     = 1'b0;
  bit          ing_junk         = 1'b0;
  int          ing_pos          = 0;
  bit          lane_in_packet    [LANES];
  int          lane_packet_beats [LANES];
  int          lane_limit        [LANES];
  int          cut_beats         [LANES];
  int          packets_sent      [LANES];
  int          cut_packets       = 0;

  // record ready
  int          ready_mode     = READY_ALWAYS;
  int          ready_percent  = 50;
  int          starve_events  = 0;
  int          starve_quiet   = 0;
  int          starve_wait    = 0;
  int          release_count  = 0;
  int          release_cycles = 300;
  bit          starve_release = 1'b0;

  // AXI4-Lite master
  bit          response_ready_random = 1'b0;
  logic [31:0] load_shadow [8];
  bit          load_known  [8];
  int          axi_writes  = 0;
  int unsigned master_free = 0;

  function automatic void init_state();
    for (int l = 0; l < LANES; l++) begin
      credits[l]               = 0;
      lane_ptr[l]              = 0;
      pass_first[l]            = 0;
      got[l]                   = 0;
      completions_run[l]       = 0;
      lane_bytes_run[l]        = 0;
      first_beat_cycle[l]      = -1;
      last_completion_cycle[l] = -1;
      lane_in_packet[l]        = 1'b0;
      lane_packet_beats[l]     = 0;
      lane_limit[l]            = MAX_BEATS;
      cut_beats[l]             = 0;
      packets_sent[l]          = 0;
    end
    for (int i = 0; i < 8; i++) begin
      load_shadow[i] = '0;
      load_known[i]  = 1'b0;
    end
    for (int i = 0; i < 1024; i++) begin
      removed_id[i]   = 1'b0;
      pattern_len[i]  = 0;
      pattern_bucket[i] = -1;
      pattern_entries[i] = 0;
      pattern_entry[i]   = 0;
    end
    clear_tallies();
  endfunction

  function automatic void clear_tallies();
    tally_records = 0;
    tally_stalls  = 0;
    for (int l = 0; l < LANES; l++) begin
      tally_packets[l] = 0;
      tally_bytes[l]   = 0;
      tally_matches[l] = 0;
      tally_decisions[l] = 0;
    end
  endfunction

  function automatic bit core_held();
    return rst_low_edges >= 4;
  endfunction

  function automatic bit csr_held();
    return csr_low_edges >= 4;
  endfunction

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  // The fabric clock's level in mid-cycle tells, race free, whether it
  // rises at the next clk edge. Every AXI4-Lite check is made on those edges.
  always @(negedge clk)
    fabric_mid = fabric_clk;

  always @(posedge clk) begin
    bit ctrl_edge;

    cyc++;
    ctrl_edge = !fabric_mid;

    if (cyc > watchdog_limit) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cyc));
      $display("BENCH FAIL %s", test_name);
      $finish;
    end

    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_low_edges = 0;
      rst_high_edges++;
    end
    if (ctrl_edge)
      csr_low_edges = csr_rst_n ? 0 : csr_low_edges + 1;

    if (checking) begin
      check_ingress();
      check_records();
      if (ctrl_edge) begin
        check_axi();
      end else begin
        edge_aw_hs = 1'b0;
        edge_ar_hs = 1'b0;
        edge_b_hs  = 1'b0;
        edge_r_hs  = 1'b0;
      end
      if (!rst_n)
        clear_tallies();
    end
    m_axi_prev = master_axi();
  end

  // ingress: credit accounting and the sender's own rules
  task automatic check_ingress();
    if (core_held() && !s_clear)
      fail("ing_credit_clear low during core reset");

    if (s_clear) begin
      in_clear = 1'b1;
      if (ing_valid && !ing_junk)
        fail("bench sent a beat while ing_credit_clear was high");
      for (int l = 0; l < LANES; l++)
        credits[l] = 0;
      return;
    end

    if (in_clear) begin
      in_clear         = 1'b0;
      clear_fall_cycle = cyc - 1;
      for (int l = 0; l < LANES; l++)
        credits[l] = 4;
    end

    for (int l = 0; l < LANES; l++) begin
      if (s_credit[l])
        credits[l]++;
      if (credits[l] > 4)
        fail($sformatf("lane %0d returned a fifth credit (more than four outstanding)", l));
    end

    if (ing_valid && !ing_junk) begin
      if (credits[ing_lane] <= 0)
        fail($sformatf("bench sent a beat to lane %0d without a credit", ing_lane));
      else
        credits[ing_lane]--;
      if (ing_pos < lane_beat_cycle[ing_lane].size())
        lane_beat_cycle[ing_lane][ing_pos] = cyc;
      if (first_beat_cycle[ing_lane] < 0)
        first_beat_cycle[ing_lane] = cyc;
      if (first_beat_after_clear < 0)
        first_beat_after_clear = cyc;
      beats_sent++;
    end
  endtask

  // records: hold rule, reset behaviour, per-lane order and content
  task automatic check_records();
    bit reset_near = (rst_low_edges > 0) || (rst_high_edges < 4);

    if (core_held() && s_tvalid)
      fail("rec_tvalid high during core reset");

    if (hold_pending && !reset_near) begin
      if (!s_tvalid)
        fail("rec_tvalid fell before rec_tready");
      else if (s_tdata !== hold_data || s_tlast !== hold_last)
        fail($sformatf("record changed while stalled: %h -> %h", hold_data, s_tdata));
    end
    hold_pending = s_tvalid && !rec_tready;
    hold_data    = s_tdata;
    hold_last    = s_tlast;

    if (s_tvalid && !rec_tready)
      tally_stalls++;
    if (s_tvalid && rec_tready)
      accept_record(s_tdata, s_tlast);
  endtask

  function automatic string record_text(logic [63:0] r);
    if (r[63])
      return $sformatf("%h (completion lane %0d flow %h matches %0d length %0d)",
                       r, r[51:48], r[47:32], r[31:16], r[15:0]);
    return $sformatf("%h (match lane %0d flow %h pattern %0d offset %0d)",
                     r, r[51:48], r[47:32], r[25:16], r[15:0]);
  endfunction

  task automatic accept_record(logic [63:0] r, logic last);
    int          lane;
    logic [63:0] want;

    records_seen++;
    tally_records++;
    if (last !== r[63])
      fail($sformatf("rec_tlast %b does not match the record type of %h", last, r));
    if (r[62:52] != 0 || (!r[63] && r[31:26] != 0))
      fail($sformatf("reserved record bits set: %h", r));
    lane = r[51:48];
    if (lane >= LANES) begin
      fail($sformatf("record for lane %0d: %s", lane, record_text(r)));
      return;
    end
    if (got[lane] >= expected[lane].size()) begin
      fail($sformatf("unexpected record on lane %0d: %s", lane, record_text(r)));
      return;
    end

    want = expected[lane][got[lane]];
    if (r !== want)
      fail($sformatf("lane %0d record %0d: got %s, expected %s", lane, got[lane], record_text(r), record_text(want)));
    accept_cycle[lane].push_back(cyc);
    got[lane]++;

    if (r[63]) begin
      measure_completion(lane);
      tally_packets[lane]++;
      tally_bytes[lane] += r[15:0];
      if (completions_run[lane] < run_pkt_dec[lane].size())
        tally_decisions[lane] += run_pkt_dec[lane][completions_run[lane]];
      last_completion_cycle[lane] = cyc;
      completions_run[lane]++;
    end else begin
      tally_matches[lane]++;
      measure_latency(lane, r);
    end
  endtask

  // Latency runs from the beat that carries the last byte a match needs.
  // The lane may also wait for the next row of its packet before deciding,
  // so a second figure runs from that row's beat when it came first.
  task automatic measure_latency(int lane, logic [63:0] r);
    int packet = completions_run[lane];
    int offset = r[15:0];
    int length = pattern_len[r[25:16]];
    int last_byte;
    int position;
    int next_start;
    int reference;

    if (length == 0 || packet >= run_pkt_beat[lane].size())
      return;
    last_byte = offset + ((length > 8) ? length - 1 : 7);
    position  = run_pkt_beat[lane][packet] + last_byte / 16;
    if (position >= lane_beat_cycle[lane].size() || lane_beat_cycle[lane][position] < 0)
      return;
    next_start = (packet + 1 < run_pkt_beat[lane].size()) ? run_pkt_beat[lane][packet + 1] : run_beats[lane].size();
    reference  = lane_beat_cycle[lane][position];
    latency_count++;
    if (cyc - reference > latency_max)
      latency_max = cyc - reference;
    if (cyc - reference < latency_min)
      latency_min = cyc - reference;
    if (position + 1 < next_start && lane_beat_cycle[lane][position + 1] >= 0)
      reference = lane_beat_cycle[lane][position + 1];
    if (cyc - reference > lookahead_max)
      lookahead_max = cyc - reference;
  endtask

  function automatic void reset_latency();
    latency_min    = 1 << 30;
    latency_max    = 0;
    latency_count  = 0;
    lookahead_max  = 0;
    completion_max = 0;
  endfunction

  function automatic void check_latency(string what, int bound, int completion_bound);
    $display("FIGURE %s_record_latency_min %0d", what, latency_min);
    $display("FIGURE %s_record_latency_max %0d", what, lookahead_max);
    $display("FIGURE %s_record_latency_from_last_byte_max %0d", what, latency_max);
    $display("FIGURE %s_completion_latency_max %0d", what, completion_max);
    if (latency_count == 0)
      fail($sformatf("%s: no match record to time", what));
    if (lookahead_max > bound)
      fail($sformatf("%s: a record came %0d cycles after the beats it needs", what, lookahead_max));
    if (completion_max > completion_bound)
      fail($sformatf("%s: a completion came %0d cycles after its last beat", what, completion_max));
  endfunction

  // a completion, from the last beat of its packet
  task automatic measure_completion(int lane);
    int packet = completions_run[lane];
    int last_beat;
    if (packet >= run_pkt_beat[lane].size())
      return;
    last_beat = (packet + 1 < run_pkt_beat[lane].size()) ? run_pkt_beat[lane][packet + 1] - 1
                                                          : run_beats[lane].size() - 1;
    if (lane_beat_cycle[lane][last_beat] >= 0 && cyc - lane_beat_cycle[lane][last_beat] > completion_max)
      completion_max = cyc - lane_beat_cycle[lane][last_beat];
  endtask

  function automatic logic [64:0] master_axi();
    return {csr_awvalid, csr_awaddr, csr_wvalid, csr_wdata, csr_wstrb, csr_bready,
            csr_arvalid, csr_araddr, csr_rready};
  endfunction

  // AXI4-Lite, judged at each ctrl_clk edge
  task automatic check_axi();
    bit aw_hs = csr_awvalid && s_awready;
    bit w_hs  = csr_wvalid && s_wready;
    bit ar_hs = csr_arvalid && s_arready;
    bit b_hs  = s_bvalid && csr_bready;
    bit r_hs  = s_rvalid && csr_rready;

    // both sides move on fabric clock edges only
    if (s_axi !== s_axi_prev)
      fail($sformatf("AXI4-Lite slave outputs changed on a clk edge between fabric clock edges (%h -> %h)",
                     s_axi_prev, s_axi));
    if (master_axi() !== m_axi_prev)
      fail("bench launched AXI4-Lite signals off a fabric clock edge");

    if (csr_held()) begin
      if (s_awready || s_wready || s_arready || s_bvalid || s_rvalid)
        fail($sformatf("AXI4-Lite port active while csr_rst_n is held (%h)", s_axi));
      writes_open = 0;
      reads_open  = 0;
      b_hold      = 1'b0;
      r_hold      = 1'b0;
      edge_aw_hs  = 1'b0;
      edge_ar_hs  = 1'b0;
      edge_b_hs   = 1'b0;
      edge_r_hs   = 1'b0;
      return;
    end

    if (aw_hs != w_hs)
      fail("write address and write data accepted on different ctrl_clk edges");

    // responses
    if (b_hold && (!s_bvalid || s_bresp !== b_hold_resp))
      fail("csr_bvalid or csr_bresp changed before csr_bready");
    if (r_hold && (!s_rvalid || {s_rresp, s_rdata} !== r_hold_value))
      fail("csr_rvalid, csr_rdata or csr_rresp changed before csr_rready");
    if (s_bvalid && writes_open == 0)
      fail("write response without an accepted write");
    if (s_rvalid && reads_open == 0)
      fail("read response without an accepted read");
    if (s_bvalid && s_bresp != OKAY && s_bresp != SLVERR)
      fail($sformatf("write response code %b", s_bresp));
    if (s_rvalid && s_rresp != OKAY && s_rresp != SLVERR)
      fail($sformatf("read response code %b", s_rresp));
    b_hold       = s_bvalid && !csr_bready;
    r_hold       = s_rvalid && !csr_rready;
    b_hold_resp  = s_bresp;
    r_hold_value = {s_rresp, s_rdata};

    if (b_hs && writes_open > 0) begin
      writes_open--;
      writes_closed++;
    end
    if (r_hs && reads_open > 0) begin
      reads_open--;
      reads_closed++;
    end
    if (aw_hs && w_hs) begin
      writes_open++;
      writes_taken++;
    end
    if (ar_hs) begin
      reads_open++;
      reads_taken++;
    end

    edge_aw_hs = aw_hs;
    edge_ar_hs = ar_hs;
    edge_b_hs  = b_hs;
    edge_r_hs  = r_hs;
    edge_bresp = s_bresp;
    edge_rdata = s_rdata;
    edge_rresp = s_rresp;
  endtask

  // --------------------------------------------------------------------------
  // Ingress sender
  // --------------------------------------------------------------------------

  function automatic int lane_credits(int l);
    return in_clear ? 4 : credits[l];
  endfunction

  always @(negedge clk) begin
    ing_valid = 1'b0;
    ing_junk  = 1'b0;
    ing_lane  = LANE_BITS'($urandom);
    ing_data  = {$urandom, $urandom, $urandom, $urandom};
    ing_bytes = 5'($urandom);
    ing_flow  = 16'($urandom);
    ing_eop   = 1'($urandom);

    // A clear ends every packet that the sender has started. The rest of each
    // is discarded, and the lane's next beat starts a new packet.
    if (ing_credit_clear)
      for (int l = 0; l < LANES; l++)
        if (lane_in_packet[l]) begin
          cut_packets++;
          cut_beats[l] = lane_packet_beats[l];
          while (lane_ptr[l] < run_beats[l].size() && !beats[run_beats[l][lane_ptr[l]]][152])
            lane_ptr[l]++;
          if (lane_ptr[l] < run_beats[l].size())
            lane_ptr[l]++;
          lane_in_packet[l] = 1'b0;
        end

    if (junk_request && ing_credit_clear) begin
      // deliberate protocol error, which the block must ignore
      junk_request = 1'b0;
      ing_valid    = 1'b1;
      ing_junk     = 1'b1;
      ing_lane     = '0;
      ing_eop      = 1'b1;
      ing_bytes    = 5'd16;
    end else if (send_gap_count > 0) begin
      send_gap_count--;
    end else if (send_enable && !ing_credit_clear) begin
      for (int i = 0; i < LANES; i++) begin
        automatic int l = (send_rr + i) % LANES;
        if (lane_ptr[l] < run_beats[l].size() && lane_ptr[l] < lane_limit[l] && lane_credits(l) > 0) begin
          automatic logic [159:0] beat = beats[run_beats[l][lane_ptr[l]]];
          if (!lane_in_packet[l] && lane_ptr[l] > 0 && !beats[run_beats[l][lane_ptr[l] - 1]][152])
            fail($sformatf("sender resumed lane %0d inside a packet", l));
          ing_valid = 1'b1;
          ing_lane  = LANE_BITS'(l);
          ing_data  = beat[127:0];
          ing_eop   = beat[152];
          // the flow tag counts on a first beat, the byte count on a last one
          if (!lane_in_packet[l])
            ing_flow = beat[143:128];
          if (beat[152])
            ing_bytes = 5'(beat[151:144]);
          ing_pos              = lane_ptr[l];
          lane_packet_beats[l] = lane_in_packet[l] ? lane_packet_beats[l] + 1 : 1;
          lane_in_packet[l]    = !beat[152];
          packets_sent[l]     += beat[152];
          lane_ptr[l]++;
          send_rr        = (l + 1) % LANES;
          send_gap_count = send_gap;
          if (pause_mid_packet && !beat[152]) begin
            send_enable      = 1'b0;
            pause_mid_packet = 1'b0;
            paused_lane      = l;
          end
          break;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record ready
  // --------------------------------------------------------------------------

  function automatic bit beats_pending();
    for (int l = 0; l < LANES; l++)
      if (lane_ptr[l] < run_beats[l].size())
        return 1'b1;
    return 1'b0;
  endfunction

  // Starve mode holds rec_tready low until the sender has had no credit on
  // any lane with beats left for 64 cycles, then gives release_cycles of
  // random ready, and repeats.
  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: rec_tready = 1'b1;
      READY_RANDOM: rec_tready = ($urandom_range(0, 99) < ready_percent);
      default: begin
        if (starve_release) begin
          rec_tready = ($urandom_range(0, 99) < 50);
          release_count--;
          if (release_count == 0)
            starve_release = 1'b0;
        end else begin
          rec_tready = 1'b0;
          starve_wait++;
          if (ing_valid || |s_credit || !beats_pending())
            starve_quiet = 0;
          else
            starve_quiet++;
          if (starve_quiet >= 64 || !beats_pending()) begin
            if (starve_quiet >= 64)
              starve_events++;
            starve_release = 1'b1;
            release_count  = release_cycles;
            starve_quiet   = 0;
            starve_wait    = 0;
          end else if (starve_wait > 20000) begin
            fail("sender never ran out of credits with rec_tready held low");
            starve_wait = 0;
          end
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // The master runs on the fabric clock and launches a quarter clk period
  // after each of its edges.
  task automatic wait_launch();
    @(posedge fabric_clk);
    #(period_ns / 4.0);
    launch_cycle = cyc;
  endtask

  task automatic drive_response_ready();
    csr_bready = response_ready_random ? ($urandom_range(0, 2) != 0) : 1'b1;
    csr_rready = response_ready_random ? ($urandom_range(0, 2) != 0) : 1'b1;
  endtask

  task automatic csr_access(input bit do_write, input logic [11:0] waddr, input logic [31:0] wdata,
                            input logic [3:0] wstrb, input bit do_read, input logic [11:0] raddr,
                            output logic [1:0] bresp, output logic [31:0] rdata, output logic [1:0] rresp,
                            input bit launched = 1'b0);
    bit aw_open = do_write;
    bit ar_open = do_read;
    bit b_open  = do_write;
    bit r_open  = do_read;
    int waited  = 0;

    bresp = 2'bxx;
    rresp = 2'bxx;
    rdata = 'x;
    // the next access may launch where the last one ended
    if (!launched && !(cyc == launch_cycle && cyc == master_free))
      wait_launch();
    csr_awvalid = do_write;
    csr_wvalid  = do_write;
    csr_awaddr  = do_write ? waddr : 12'($urandom);
    csr_wdata   = do_write ? wdata : $urandom;
    csr_wstrb   = do_write ? wstrb : 4'($urandom);
    csr_arvalid = do_read;
    csr_araddr  = do_read ? raddr : 12'($urandom);
    drive_response_ready();
    if (do_write)
      axi_writes++;

    while (aw_open || ar_open || b_open || r_open) begin
      wait_launch();
      if (aw_open && edge_aw_hs) begin
        aw_open     = 1'b0;
        csr_awvalid = 1'b0;
        csr_wvalid  = 1'b0;
        csr_awaddr  = 12'($urandom);
        csr_wdata   = $urandom;
        csr_wstrb   = 4'($urandom);
      end
      if (ar_open && edge_ar_hs) begin
        ar_open     = 1'b0;
        csr_arvalid = 1'b0;
        csr_araddr  = 12'($urandom);
      end
      if (b_open && edge_b_hs) begin
        b_open = 1'b0;
        bresp  = edge_bresp;
      end
      if (r_open && edge_r_hs) begin
        r_open = 1'b0;
        rdata  = edge_rdata;
        rresp  = edge_rresp;
      end
      drive_response_ready();
      waited++;
      if (waited > 3000) begin
        fail($sformatf("AXI4-Lite access timed out (write %b %h, read %b %h)", do_write, waddr, do_read, raddr));
        csr_awvalid = 1'b0;
        csr_wvalid  = 1'b0;
        csr_arvalid = 1'b0;
        break;
      end
    end
    csr_bready  = 1'b1;
    csr_rready  = 1'b1;
    master_free = cyc;
  endtask

  task automatic csr_write(logic [11:0] addr, logic [31:0] data, logic [1:0] want, string what,
                           logic [3:0] strb = 4'hF);
    logic [1:0]  bresp;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    csr_access(1'b1, addr, data, strb, 1'b0, '0, bresp, rdata, rresp);
    if (bresp !== want)
      fail($sformatf("%s: write %h to 0x%h answered %b, expected %b", what, data, addr, bresp, want));
    if (addr >= ADDR_LOAD_DATA && addr < ADDR_LOAD_COMMIT)
      load_known[(addr - ADDR_LOAD_DATA) >> 2] = 1'b0;
  endtask

  task automatic csr_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] bresp;
    csr_access(1'b0, '0, '0, '0, 1'b1, addr, bresp, data, resp);
  endtask

  task automatic csr_read_expect(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] data;
    logic [1:0]  resp;
    csr_read(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("%s: read of 0x%h answered %b", what, addr, resp));
    else if (data !== want)
      fail($sformatf("%s: read 0x%h from 0x%h, expected 0x%h", what, data, addr, want));
  endtask

  task automatic csr_read_error(logic [11:0] addr, string what);
    logic [31:0] data;
    logic [1:0]  resp;
    csr_read(addr, data, resp);
    if (resp !== SLVERR)
      fail($sformatf("%s: read of 0x%h answered %b, expected SLVERR", what, addr, resp));
  endtask

  // --------------------------------------------------------------------------
  // Table loads
  // --------------------------------------------------------------------------

  function automatic logic [31:0] commit_word(int table_id, int index);
    return {14'd0, 2'(table_id), 6'd0, 10'(index)};
  endfunction

  // LOAD_DATA registers keep their value, so unchanged words are not rewritten
  task automatic stage_data(int table_id, logic [255:0] data);
    int words = (table_id == 0) ? 2 : (table_id == 1) ? 4 : 8;
    for (int j = 0; j < words; j++) begin
      logic [31:0] value = data[32*j +: 32];
      if (!load_known[j] || load_shadow[j] !== value) begin
        csr_write(ADDR_LOAD_DATA + 12'(4 * j), value, OKAY, "LOAD_DATA");
        load_shadow[j] = value;
        load_known[j]  = 1'b1;
      end
    end
  endtask

  task automatic load_word(int table_id, int index, logic [255:0] data, logic [1:0] want, string what);
    stage_data(table_id, data);
    csr_write(ADDR_LOAD_COMMIT, commit_word(table_id, index), want, what);
  endtask

  task automatic load_tables();
    longint start  = cyc;
    int     writes = axi_writes;
    for (int i = 0; i < load_count; i++) begin
      load_word(loads[i][267:266], loads[i][265:256], loads[i][255:0], OKAY, "table load");
    end
    note($sformatf("loaded %0d table words with %0d writes in %0d cycles",
                   load_count, axi_writes - writes, cyc - start));
  endtask

  // --------------------------------------------------------------------------
  // Case reading
  // --------------------------------------------------------------------------

  task automatic read_case(string name);
    string dir = {"tests/cases/", name, "/"};
    int    phase_now;
    int    markers;

    for (int i = 0; i < 3; i++)
      counts[i] = '1;
    $readmemh({dir, "counts.hex"}, counts);
    if (counts[0] === '1 || counts[1] === '1 || counts[2] === '1 ||
        counts[0] > MAX_LOADS || counts[1] > MAX_BEATS || counts[2] > MAX_RECORDS) begin
      fail($sformatf("cannot read %scounts.hex", dir));
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
    load_count   = counts[0];
    beat_count   = counts[1];
    beat_next    = beat_count;
    record_count = counts[2];

    for (int i = 0; i <= load_count && i < MAX_LOADS; i++)
      loads[i] = '1;
    for (int i = 0; i <= beat_count && i < MAX_BEATS; i++)
      beats[i] = '1;
    for (int i = 0; i <= record_count && i < MAX_RECORDS; i++)
      records[i] = '1;
    $readmemh({dir, "loads.hex"}, loads);
    $readmemh({dir, "beats.hex"}, beats);
    $readmemh({dir, "records.hex"}, records);

    // every line present, and nothing past the stated counts
    for (int i = 0; i < load_count; i++)
      if (loads[i][271:268] != 0 || loads[i][267:266] == 3) begin
        fail($sformatf("%sloads.hex line %0d missing or malformed", dir, i));
        break;
      end
    for (int i = 0; i < beat_count; i++)
      if (beats[i] != BEAT_MARKER &&
          (beats[i][159:156] >= LANES || beats[i][155:153] != 0 || beats[i][151:144] == 0 ||
           beats[i][151:144] > 16 || (!beats[i][152] && beats[i][151:144] != 16))) begin
        fail($sformatf("%sbeats.hex line %0d missing or malformed", dir, i));
        break;
      end
    for (int i = 0; i < record_count; i++)
      if (records[i] != RECORD_MARKER && (records[i][62:52] != 0 || records[i][51:48] >= LANES)) begin
        fail($sformatf("%srecords.hex line %0d missing or malformed", dir, i));
        break;
      end
    markers = 0;
    for (int i = 0; i < beat_count; i++)
      markers += (beats[i] == BEAT_MARKER);
    for (int i = 0; i < record_count; i++)
      markers -= (records[i] == RECORD_MARKER);
    if (markers != 0)
      fail($sformatf("%s: marker lines of beats.hex and records.hex do not pair", dir));
    if ((load_count < MAX_LOADS && loads[load_count] !== '1) ||
        (beat_count < MAX_BEATS && beats[beat_count] !== '1) ||
        (record_count < MAX_RECORDS && records[record_count] !== '1))
      fail($sformatf("%s holds more lines than counts.hex states", dir));

    // tables as loaded
    for (int i = 0; i < 1024; i++)
      pattern_word[i] = '0;
    for (int i = 0; i < 256; i++) begin
      shift_word[i]  = '0;
      bucket_word[i] = '0;
    end
    for (int i = 0; i < load_count; i++) begin
      int index = loads[i][265:256];
      if (loads[i][267:266] == 0)
        shift_word[index[7:0]] = loads[i][63:0];
      else if (loads[i][267:266] == 1)
        bucket_word[index[7:0]] = loads[i][127:0];
      else
        pattern_word[index] = loads[i][255:0];
    end
    for (int b = 0; b < 256; b++)
      for (int k = 0; k < 4; k++) begin
        logic [31:0] entry = bucket_word[b][32*k +: 32];
        if (entry[30:26] <= 24) begin
          pattern_len[entry[25:16]]    = entry[30:26] + 8;
          pattern_bucket[entry[25:16]] = b;
          pattern_entry[entry[25:16]]  = k;
          pattern_entries[entry[25:16]]++;
        end
      end

    loaded_ids.delete();
    for (int i = 0; i < 1024; i++)
      if (pattern_len[i] != 0)
        loaded_ids.push_back(i);

    // per-lane traffic, split at the marker lines
    for (int phase = 0; phase < MAX_PHASES; phase++)
      for (int l = 0; l < LANES; l++) begin
        case_beats[phase][l].delete();
        case_records[phase][l].delete();
      end
    phase_now = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (beats[i] != BEAT_MARKER)
        case_beats[phase_now][beats[i][159:156]].push_back(i);
      else if (phase_now + 1 < MAX_PHASES)
        phase_now++;
      else
        fail($sformatf("%sbeats.hex holds more than %0d phases", dir, MAX_PHASES));
    end
    case_phases = phase_now + 1;
    phase_now   = 0;
    for (int i = 0; i < record_count; i++) begin
      if (records[i] != RECORD_MARKER)
        case_records[phase_now][records[i][51:48]].push_back(records[i]);
      else if (phase_now + 1 < MAX_PHASES)
        phase_now++;
    end
    for (int phase = 0; phase < case_phases; phase++)
      for (int l = 0; l < LANES; l++) begin
        int packets = 0;
        int done    = 0;
        int size    = case_beats[phase][l].size();
        for (int i = 0; i < size; i++)
          packets += beats[case_beats[phase][l][i]][152];
        for (int i = 0; i < case_records[phase][l].size(); i++)
          done += case_records[phase][l][i][63];
        if (packets != done)
          fail($sformatf("case %s lane %0d: %0d packets but %0d completion records", name, l, packets, done));
        if (size != 0 && !beats[case_beats[phase][l][size - 1]][152])
          fail($sformatf("case %s lane %0d ends inside a packet", name, l));
      end
    note($sformatf("case %s: %0d loads, %0d beats, %0d records", name, load_count, beat_count, record_count));
  endtask

  // One pass sends the case traffic once per rotation. Rotation r moves the
  // packets of lane l to lane (l + r) mod LANES, so four rotations scan every
  // packet on every lane. Expected records follow, with patterns in
  // removed_id taken out of a filtered pass.
  task automatic build_pass(int rotations, bit filtered, int phase = 0, int first_rotation = 0);
    for (int l = 0; l < LANES; l++) begin
      run_beats[l].delete();
      run_pkt_beat[l].delete();
      run_pkt_dec[l].delete();
      lane_beat_cycle[l].delete();
      lane_ptr[l]              = 0;
      completions_run[l]       = 0;
      lane_in_packet[l]        = 1'b0;
      lane_packet_beats[l]     = 0;
      packets_sent[l]          = 0;
      first_beat_cycle[l]      = -1;
      last_completion_cycle[l] = -1;
      for (int rotation = first_rotation; rotation < first_rotation + rotations; rotation++) begin
        int source = (l - rotation + LANES) % LANES;
        for (int i = 0; i < case_beats[phase][source].size(); i++) begin
          int index = case_beats[phase][source][i];
          if (i == 0 || beats[case_beats[phase][source][i - 1]][152]) begin
            run_pkt_beat[l].push_back(run_beats[l].size());
            run_pkt_dec[l].push_back(packet_decisions(phase, source, i));
          end
          run_beats[l].push_back(index);
          lane_beat_cycle[l].push_back(-1);
        end
      end
    end
    append_expected(rotations, filtered, phase, first_rotation);
  endtask

  function automatic void append_expected(int rotations, bit filtered, int phase, int first_rotation = 0);
    for (int l = 0; l < LANES; l++) begin
      pass_first[l]     = expected[l].size();
      lane_bytes_run[l] = 0;
      run_pkt_rec[l].delete();
      for (int rotation = first_rotation; rotation < first_rotation + rotations; rotation++) begin
        int source  = (l - rotation + LANES) % LANES;
        bit start   = 1'b1;
        int dropped = 0;
        for (int i = 0; i < case_records[phase][source].size(); i++) begin
          logic [63:0] r = case_records[phase][source][i];
          if (start)
            run_pkt_rec[l].push_back(expected[l].size());
          start = 1'b0;
          if (r[63]) begin
            if (filtered && r[31:16] != 16'hFFFF)
              r[31:16] = r[31:16] - 16'(dropped);
            dropped = 0;
            start   = 1'b1;
            lane_bytes_run[l] += r[15:0];
          end else if (filtered && removed_id[r[25:16]]) begin
            dropped++;
            continue;
          end
          r[51:48] = 4'(l);
          expected[l].push_back(r);
        end
      end
    end
  endfunction

  // expected records of the pass in flight, rebuilt before any has arrived
  function automatic void redo_expected(int rotations, bit filtered, int phase);
    for (int l = 0; l < LANES; l++) begin
      if (got[l] > pass_first[l])
        fail($sformatf("lane %0d sent a record while rec_tready was held low", l));
      while (expected[l].size() > pass_first[l])
        void'(expected[l].pop_back());
      pass_first[l] = expected[l].size();
    end
    append_expected(rotations, filtered, phase);
  endfunction

  // Repeats the pass just built, so that a long pass needs no more of the
  // beat store than one copy
  function automatic void repeat_pass(int copies);
    for (int l = 0; l < LANES; l++) begin
      int beats_once   = run_beats[l].size();
      int packets_once = run_pkt_beat[l].size();
      int records_once = expected[l].size() - pass_first[l];
      for (int c = 1; c < copies; c++) begin
        for (int p = 0; p < packets_once; p++) begin
          run_pkt_beat[l].push_back(run_pkt_beat[l][p] + c * beats_once);
          run_pkt_dec[l].push_back(run_pkt_dec[l][p]);
          run_pkt_rec[l].push_back(run_pkt_rec[l][p] + c * records_once);
        end
        for (int i = 0; i < beats_once; i++) begin
          run_beats[l].push_back(run_beats[l][i]);
          lane_beat_cycle[l].push_back(-1);
        end
        for (int i = 0; i < records_once; i++)
          expected[l].push_back(expected[l][pass_first[l] + i]);
      end
      lane_bytes_run[l] *= copies;
    end
  endfunction

  // windows formed in one packet, from the shift table alone
  function automatic int packet_decisions(int phase, int lane, int first);
    byte unsigned bytes [$];
    int           i = first;
    int           w = 0;
    int           decisions = 0;
    forever begin
      logic [159:0] beat = beats[case_beats[phase][lane][i]];
      int           count = beat[152] ? int'(beat[151:144]) : 16;
      for (int k = 0; k < count; k++)
        bytes.push_back(beat[8*k +: 8]);
      if (beat[152])
        break;
      i++;
    end
    while (w + 8 <= bytes.size()) begin
      logic [23:0] x     = {bytes[w + 7], bytes[w + 6], bytes[w + 5]};
      logic [11:0] hash  = x[11:0] ^ x[23:12];
      logic [3:0]  shift = shift_word[hash[11:4]][4 * hash[3:0] +: 4];
      decisions++;
      w += (shift == 0) ? 1 : (shift > 6) ? 6 : int'(shift);
    end
    return decisions;
  endfunction

  // beats of the packet that starts at a lane's run position
  function automatic int packet_beats(int lane, int start);
    int count = 0;
    for (int i = start; i < run_beats[lane].size(); i++) begin
      count++;
      if (beats[run_beats[lane][i]][152])
        break;
    end
    return count;
  endfunction

  function automatic bit pass_done();
    for (int l = 0; l < LANES; l++)
      if (lane_ptr[l] < run_beats[l].size() || got[l] < expected[l].size())
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_progress();
    for (int l = 0; l < LANES; l++)
      note($sformatf("lane %0d: beat %0d of %0d, record %0d of %0d, credits %0d",
                     l, lane_ptr[l], run_beats[l].size(), got[l], expected[l].size(), credits[l]));
  endtask

  // send the pass and wait for every expected record
  task automatic run_pass(int stall_limit = 20000);
    int     last_beats   = beats_sent;
    int     last_records = records_seen;
    longint last_change  = cyc;
    send_enable = 1'b1;
    while (!pass_done()) begin
      @(negedge clk);
      if (beats_sent != last_beats || records_seen != last_records) begin
        last_beats   = beats_sent;
        last_records = records_seen;
        last_change  = cyc;
      end
      if (cyc - last_change > stall_limit) begin
        fail($sformatf("no beat or record for %0d cycles", stall_limit));
        report_progress();
        break;
      end
    end
    send_enable = 1'b0;
  endtask

  // every lane idle and every credit back
  task automatic wait_idle(string what);
    logic [31:0] status;
    logic [1:0]  resp;
    int          polls = 0;
    do begin
      wait_cycles(8);
      csr_read(ADDR_STATUS, status, resp);
      polls++;
    end while (resp === OKAY && status[8 +: LANES] != 0 && polls < 200);
    if (resp !== OKAY || status[8 +: LANES] != 0 || status[0])
      fail($sformatf("%s: STATUS 0x%h (%b) after all records, lanes not idle", what, status, resp));
    wait_cycles(16);
    for (int l = 0; l < LANES; l++)
      if (credits[l] != 4)
        fail($sformatf("%s: lane %0d holds %0d credits when idle, expected 4", what, l, credits[l]));
  endtask

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  task automatic check_counters(string what);
    logic [31:0] data;
    logic [1:0]  resp;
    csr_read_expect(ADDR_RECORDS, 32'(tally_records), {what, " RECORDS"});
    csr_read_expect(ADDR_STALLS, 32'(tally_stalls), {what, " STALLS"});
    for (int l = 0; l < LANES; l++) begin
      logic [11:0] base = ADDR_LANE + 12'(16 * l);
      csr_read_expect(base + 12'h0, 32'(tally_packets[l]), $sformatf("%s LANE_PACKETS%0d", what, l));
      csr_read_expect(base + 12'h4, 32'(tally_bytes[l]), $sformatf("%s LANE_BYTES%0d", what, l));
      csr_read_expect(base + 12'h8, 32'(tally_decisions[l]), $sformatf("%s LANE_DECISIONS%0d", what, l));
      csr_read_expect(base + 12'hC, 32'(tally_matches[l]), $sformatf("%s LANE_MATCHES%0d", what, l));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic wait_clear_fall(int limit, string what);
    int n = 0;
    while (ing_credit_clear && n < limit) begin
      @(negedge clk);
      n++;
    end
    if (ing_credit_clear)
      fail($sformatf("%s: ing_credit_clear still high %0d cycles after rst_n rose", what, n));
  endtask

  task automatic power_on_reset();
    rst_n     = 1'b0;
    csr_rst_n = 1'b0;
    wait_cycles(12);
    checking = 1'b1;
    wait_cycles(12);
    wait_launch();
    rst_n     = 1'b1;
    csr_rst_n = 1'b1;
    rst_rise_cycle = cyc;
    wait_clear_fall(64, "power-on reset");
    wait_cycles(2);
    csr_read_expect(ADDR_ID, ID_VALUE, "ID after reset");
  endtask

  // --------------------------------------------------------------------------
  // Table edits used by the load tests
  // --------------------------------------------------------------------------

  // Emptying a bucket only sets bits. Restoring it needs a macro model that
  // writes rather than ORs into the old word, as the corrected models do.
  function automatic logic [127:0] emptied_bucket(int b);
    logic [127:0] word = bucket_word[b];
    for (int k = 0; k < 4; k++)
      word[32*k + 26 +: 5] = 5'h1F;
    return word;
  endfunction

  // the bucket of a pattern matched late in the lane with most records
  function automatic int pick_bucket();
    int best = 0;
    for (int l = 1; l < LANES; l++)
      if (case_records[0][l].size() > case_records[0][best].size())
        best = l;
    for (int i = case_records[0][best].size() - 1; i >= 0; i--)
      if (!case_records[0][best][i][63])
        return pattern_bucket[case_records[0][best][i][25:16]];
    return -1;
  endfunction

  function automatic void mark_removed(int b);
    for (int i = 0; i < 1024; i++)
      removed_id[i] = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] entry = bucket_word[b][32*k +: 32];
      if (entry[30:26] <= 24) begin
        removed_id[entry[25:16]] = 1'b1;
        if (pattern_entries[entry[25:16]] != 1)
          fail($sformatf("pattern %0d has %0d candidate entries, so emptying bucket %0d leaves it findable",
                         entry[25:16], pattern_entries[entry[25:16]], b));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Dense traffic
  // --------------------------------------------------------------------------

  // Random bytes with copies of the loaded patterns planted close together,
  // some cut by the packet end. The traffic becomes phase 1 of a case
  // without a marker.
  task automatic make_dense_traffic(int packets, int min_length, int max_length);
    clear_phase(1);
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < packets; k++) begin
        byte unsigned bytes [$];
        int           length = $urandom_range(min_length, max_length);
        while (bytes.size() < length) begin
          if ($urandom_range(0, 2) == 0) begin
            repeat ($urandom_range(1, 12))
              bytes.push_back(8'($urandom));
          end else begin
            int id = loaded_ids[$urandom_range(0, loaded_ids.size() - 1)];
            for (int i = 0; i < pattern_len[id]; i++)
              bytes.push_back(pattern_word[id][8*i +: 8]);
          end
        end
        while (bytes.size() > length)
          void'(bytes.pop_back());
        plant_packet(1, l, bytes, 16'($urandom));
      end
    note($sformatf("dense traffic: %0d beats, %0d records on lane 0",
                   beat_next - beat_count, case_records[1][0].size()));
  endtask

  function automatic void clear_phase(int phase);
    for (int l = 0; l < LANES; l++) begin
      case_beats[phase][l].delete();
      case_records[phase][l].delete();
    end
    beat_next = beat_count;
  endfunction

  // Adds a packet of the bench's own to a case phase. Its records follow the
  // definition of a match record by brute force, ordered by offset and then
  // by the candidate walk.
  task automatic plant_packet(int phase, int lane, byte unsigned bytes [$], logic [15:0] flow);
    int length      = bytes.size();
    int match_count = 0;

    for (int first = 0; first < length; first += 16) begin
      logic [159:0] beat  = '0;
      int           count = (length - first < 16) ? length - first : 16;
      for (int i = 0; i < 16; i++)
        beat[8*i +: 8] = (i < count) ? bytes[first + i] : 8'($urandom);
      beat[159:156] = 4'(lane);
      beat[152]     = (first + 16 >= length);
      beat[151:144] = 8'(count);
      beat[143:128] = flow;
      if (beat_next >= MAX_BEATS) begin
        fail("bench traffic does not fit the beat store");
        return;
      end
      beats[beat_next] = beat;
      case_beats[phase][lane].push_back(beat_next);
      beat_next++;
    end

    for (int p = 0; p + 8 <= length; p++) begin
      logic [23:0] x    = {bytes[p + 7], bytes[p + 6], bytes[p + 5]};
      logic [11:0] hash = x[11:0] ^ x[23:12];
      int          found [$];
      int          keys [$];
      foreach (loaded_ids[j]) begin
        int id    = loaded_ids[j];
        bit equal = (p + pattern_len[id] <= length);
        for (int i = 0; i < pattern_len[id] && equal; i++)
          equal = (bytes[p + i] == pattern_word[id][8*i +: 8]);
        if (equal) begin
          int key = ((pattern_bucket[id] - int'(hash[11:4]) + 256) % 256) * 4 + pattern_entry[id];
          int at  = 0;
          while (at < keys.size() && keys[at] < key)
            at++;
          keys.insert(at, key);
          found.insert(at, id);
        end
      end
      foreach (found[j]) begin
        case_records[phase][lane].push_back({1'b0, 11'd0, 4'(lane), flow, 6'd0, 10'(found[j]), 16'(p)});
        match_count++;
      end
    end
    case_records[phase][lane].push_back({1'b1, 11'd0, 4'(lane), flow, 16'(match_count), 16'(length)});
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_workload();
    real lowest = 1.0e9;
    int  lowest_lane = -1;
    load_tables();
    build_pass(1, 1'b0);
    ready_mode = READY_ALWAYS;
    run_pass();
    wait_idle("workload");
    check_counters("workload");
    for (int l = 0; l < LANES; l++) begin
      real rate;
      if (first_beat_cycle[l] < 0 || last_completion_cycle[l] < 0)
        continue;
      rate = real'(lane_bytes_run[l]) / real'(last_completion_cycle[l] - first_beat_cycle[l]);
      note($sformatf("lane %0d: %0d bytes in %0d cycles, %0.3f bytes per cycle",
                     l, lane_bytes_run[l], last_completion_cycle[l] - first_beat_cycle[l], rate));
      if (rate < lowest) begin
        lowest      = rate;
        lowest_lane = l;
      end
    end
    if (lowest_lane < 0)
      fail("workload: no lane carried traffic");
    $display("FIGURE lane_bytes_per_cycle %0.3f", lowest);
    if (lowest < 1.5)
      fail($sformatf("lane %0d sustains %0.3f bytes per cycle, below 1.5", lowest_lane, lowest));
  endtask

  task automatic test_backpressure();
    load_tables();
    build_pass(1, 1'b0);
    ready_mode = READY_STARVE;
    run_pass();
    ready_mode = READY_ALWAYS;
    note($sformatf("sender ran out of credits %0d times with rec_tready low", starve_events));
    if (starve_events < 2)
      fail($sformatf("back-pressure reached credit exhaustion only %0d times", starve_events));
    wait_idle("backpressure");
    check_counters("backpressure");
  endtask

  task automatic test_bank_contention();
    load_tables();
    build_pass(1, 1'b0);
    ready_mode = READY_ALWAYS;
    run_pass();
    wait_idle("bank_contention");
    check_counters("bank_contention");
  endtask

  // A lane gets a beat about every 80 cycles here, so a record that waits
  // for the next packet shows as a latency above the bound.
  task automatic test_slow_ingress();
    load_tables();
    build_pass(4, 1'b0);
    ready_mode = READY_ALWAYS;
    send_gap   = 19;
    reset_latency();
    run_pass();
    send_gap = 0;
    wait_idle("slow_ingress");
    check_counters("slow_ingress");
    check_latency("slow_ingress", 48, 64);
  endtask

  task automatic test_edges();
    load_tables();
    build_pass(4, 1'b0);
    ready_mode = READY_ALWAYS;
    run_pass();
    wait_idle("edges");
    check_counters("edges");
  endtask

  // Beats are spaced so that every lane waits for bytes, which makes the
  // record latency visible at the ports. It includes up to 15 decisions that
  // the window makes inside one row, so its bound is loose.
  task automatic test_chain();
    load_tables();
    build_pass(4, 1'b0);
    ready_mode = READY_ALWAYS;
    send_gap   = 39;
    reset_latency();
    run_pass();
    send_gap = 0;
    wait_idle("chain spaced");
    check_latency("chain", 48, 64);
    build_pass(4, 1'b0);
    run_pass();
    wait_idle("chain full speed");
    check_counters("chain");
  endtask

  // The reset case holds two phases. Phase 0 is cut by the core reset, so
  // each lane's records before it need only be a leading part of its list.
  // Phase 1 follows the reset and is checked in full.
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    int          half       = 0;
    int          cut_lane   = -1;
    int          cut_length = 0;

    if (case_phases != 2)
      fail("the reset case does not hold two phases");
    load_tables();
    csr_write(ADDR_LOAD_DATA, 32'h5A5A_C3C3, OKAY, "LOAD_DATA0");
    build_pass(1, 1'b0, 0);
    for (int l = 0; l < LANES; l++)
      half += run_beats[l].size();
    half = half / 2;
    ready_mode    = READY_RANDOM;
    ready_percent = 80;

    // Core reset in mid-traffic, once half the beats are out and some lane
    // has sent exactly four beats of a packet of ten or more
    send_enable = 1'b1;
    while (beats_sent < half || cut_lane < 0) begin
      @(negedge clk);
      if (!beats_pending()) begin
        fail("no lane sent four beats of a packet of ten or more after half the beats");
        $display("BENCH FAIL %s", test_name);
        $finish;
      end
      for (int l = 0; l < LANES && cut_lane < 0; l++)
        if (lane_in_packet[l] && lane_packet_beats[l] == 4 &&
            packet_beats(l, lane_ptr[l] - lane_packet_beats[l]) >= 10)
          cut_lane = l;
      if (beats_sent < half || !send_enable)
        cut_lane = -1;
    end
    rst_n          = 1'b0;
    rst_fall_cycle = cyc;
    cut_length     = packet_beats(cut_lane, lane_ptr[cut_lane] - lane_packet_beats[cut_lane]);
    cut_packets    = 0;
    while (!ing_credit_clear && cyc - rst_fall_cycle < 16)
      @(negedge clk);
    if (!ing_credit_clear)
      fail("ing_credit_clear did not rise after rst_n fell");
    else
      note($sformatf("ing_credit_clear rose %0d cycles after rst_n fell, %0d records before it",
                     cyc - rst_fall_cycle, records_seen));
    @(negedge clk);
    send_enable = 1'b0;

    // the sender drops the rest of every packet it has started
    note($sformatf("rst_n fell with lane %0d at beat 4 of %0d, and the clear cut %0d packets (%0d %0d %0d %0d beats)",
                   cut_lane, cut_length, cut_packets, cut_beats[0], cut_beats[1], cut_beats[2], cut_beats[3]));
    if (cut_packets == 0 || cut_beats[cut_lane] < 4 || lane_in_packet[cut_lane])
      fail($sformatf("the clear did not end the packet of lane %0d at beat 4 of %0d", cut_lane, cut_length));

    // accesses during the reset, and a beat that must be ignored
    junk_request = 1'b1;
    wait_cycles(4);
    csr_read(ADDR_STATUS, data, resp);
    if (resp !== OKAY || !data[0])
      fail($sformatf("STATUS during core reset: 0x%h (%b), expected bit 0 set and OKAY", data, resp));
    csr_read_expect(ADDR_ID, ID_VALUE, "ID during core reset");
    csr_read_error(ADDR_RECORDS, "RECORDS during core reset");
    csr_read_error(ADDR_LANE + 12'h4, "LANE_BYTES0 during core reset");
    csr_write(ADDR_COUNTER_CLEAR, 32'h1, SLVERR, "COUNTER_CLEAR during core reset");
    csr_write(ADDR_LOAD_COMMIT, commit_word(0, 0), SLVERR, "LOAD_COMMIT during core reset");
    csr_read_expect(ADDR_LOAD_DATA, 32'h5A5A_C3C3, "LOAD_DATA0 kept through core reset");
    wait_cycles(8);
    if (junk_request)
      fail("the beat during ing_credit_clear was not sent");

    // Phase 0 ends here, and phase 1 is expected in full. A cut packet has
    // no completion, so each lane has at most one for every end beat sent.
    for (int l = 0; l < LANES; l++) begin
      if (completions_run[l] > packets_sent[l])
        fail($sformatf("lane %0d sent %0d completions for %0d whole packets before the core reset",
                       l, completions_run[l], packets_sent[l]));
      while (expected[l].size() > got[l])
        void'(expected[l].pop_back());
    end
    build_pass(1, 1'b0, 1);

    // release, then a core register in the first control cycle after it
    wait_launch();
    rst_n                  = 1'b1;
    rst_rise_cycle         = cyc;
    first_beat_after_clear = -1;
    send_enable            = 1'b1;
    csr_read(ADDR_RECORDS, data, resp);
    if (!(resp === SLVERR || (resp === OKAY && data == 0)))
      fail($sformatf("RECORDS read at core reset release: 0x%h (%b)", data, resp));
    wait_clear_fall(64, "core reset");
    if (clear_fall_cycle - rst_rise_cycle < 2)
      fail($sformatf("ing_credit_clear fell %0d cycles after rst_n rose", clear_fall_cycle - rst_rise_cycle));
    wait_cycles(2);
    if (first_beat_after_clear != clear_fall_cycle + 1)
      fail($sformatf("first beat after the clear went at cycle %0d, clear fell at %0d",
                     first_beat_after_clear, clear_fall_cycle));
    csr_read(ADDR_RECORDS, data, resp);
    if (resp !== OKAY)
      fail($sformatf("RECORDS after ing_credit_clear fell answered %b", resp));

    run_pass();
    wait_idle("core_reset");
    check_counters("core_reset");
  endtask

  task automatic test_csr_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  bresp;
    int          total = 0;
    int          beats_before;

    load_tables();
    for (int j = 0; j < 8; j++)
      csr_write(ADDR_LOAD_DATA + 12'(4 * j), 32'h0101_0101 * (j + 1), OKAY, "LOAD_DATA");
    build_pass(4, 1'b0);
    for (int l = 0; l < LANES; l++)
      total += run_beats[l].size();
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    send_gap      = 3;
    send_enable   = 1'b1;

    // first reset: a read presented while held waits for the release
    while (beats_sent < total / 4)
      @(negedge clk);
    wait_launch();
    csr_rst_n    = 1'b0;
    beats_before = beats_sent;
    repeat (5)
      wait_launch();
    fork
      csr_access(1'b0, '0, '0, '0, 1'b1, ADDR_ID, bresp, data, resp, 1'b1);
      begin
        repeat (24)
          wait_launch();
        csr_rst_n = 1'b1;
      end
    join
    if (resp !== OKAY || data !== ID_VALUE)
      fail($sformatf("ID read held across csr_rst_n: 0x%h (%b)", data, resp));
    if (beats_sent == beats_before)
      fail("no beat was taken while csr_rst_n was held");
    for (int j = 0; j < 8; j++)
      csr_read_expect(ADDR_LOAD_DATA + 12'(4 * j), 32'h0, "LOAD_DATA cleared by csr_rst_n");
    for (int j = 0; j < 8; j++)
      load_known[j] = 1'b0;

    // second reset: a write launched in the first ctrl_clk cycle after it
    while (beats_sent < total / 2)
      @(negedge clk);
    wait_launch();
    csr_rst_n = 1'b0;
    repeat (8)
      wait_launch();
    csr_rst_n = 1'b1;
    csr_write(ADDR_LOAD_DATA + 12'h4, 32'hC001_D00D, OKAY, "LOAD_DATA1 right after csr_rst_n");
    csr_read_expect(ADDR_LOAD_DATA + 12'h4, 32'hC001_D00D, "LOAD_DATA1 right after csr_rst_n");
    csr_read(ADDR_RECORDS, data, resp);
    if (resp !== OKAY)
      fail($sformatf("RECORDS after csr_rst_n answered %b", resp));

    run_pass();
    send_gap = 0;
    wait_idle("csr_reset");
    check_counters("csr_reset");
    commit_cut_sweep();
    check_counters("csr_reset after cut commits");
  endtask

  // Table commits cut by csr_rst_n, which falls 0 to 5 fabric cycles after
  // the commit is launched. Each trial rewrites the word of another pattern
  // with its own bytes, so the word is unchanged whether the commit is
  // completed or dropped, and only a word written with cleared data shows.
  // A packet holding every pattern then finds them all.
  task automatic commit_cut_sweep();
    int trials = 6;
    for (int delay = 0; delay < trials; delay++) begin
      int id = loaded_ids[delay % loaded_ids.size()];
      stage_data(2, pattern_word[id]);
      wait_launch();
      csr_awvalid = 1'b1;
      csr_wvalid  = 1'b1;
      csr_awaddr  = ADDR_LOAD_COMMIT;
      csr_wdata   = commit_word(2, id);
      csr_wstrb   = 4'hF;
      for (int k = 0; k < delay + 8; k++) begin
        if (k == delay)
          csr_rst_n = 1'b0;
        wait_launch();
        if (edge_aw_hs || csr_held()) begin
          csr_awvalid = 1'b0;
          csr_wvalid  = 1'b0;
        end
      end
      csr_awvalid = 1'b0;
      csr_wvalid  = 1'b0;
      csr_rst_n   = 1'b1;
      repeat (2)
        wait_launch();
      for (int j = 0; j < 8; j++)
        load_known[j] = 1'b0;
    end

    clear_phase(1);
    for (int l = 0; l < LANES; l++) begin
      byte unsigned bytes [$];
      foreach (loaded_ids[i]) begin
        repeat ($urandom_range(1, 6))
          bytes.push_back(8'($urandom));
        for (int k = 0; k < pattern_len[loaded_ids[i]]; k++)
          bytes.push_back(pattern_word[loaded_ids[i]][8*k +: 8]);
      end
      plant_packet(1, l, bytes, 16'($urandom));
    end
    build_pass(1, 1'b0, 1);
    ready_mode = READY_ALWAYS;
    run_pass();
    wait_idle("cut commits");
  endtask

  task automatic test_load_busy();
    logic [31:0]  status;
    logic [1:0]   resp;
    int           b = pick_bucket();
    int           id = -1;
    logic [255:0] ones = '1;

    if (b < 0) begin
      fail("load_busy: the case has no match record");
      return;
    end
    for (int i = 0; i < 1024; i++)
      if (pattern_bucket[i] == b && pattern_len[i] != 0)
        id = i;
    load_tables();
    csr_read_expect(ADDR_STATUS, 32'h0, "STATUS with idle lanes");

    // refused while a packet is open
    build_pass(1, 1'b0);
    pause_mid_packet = 1'b1;
    run_pause();
    csr_read(ADDR_STATUS, status, resp);
    if (resp !== OKAY || !status[8 + paused_lane])
      fail($sformatf("STATUS 0x%h (%b) with lane %0d inside a packet", status, resp, paused_lane));
    load_word(1, b, 256'(emptied_bucket(b)), SLVERR, "candidate commit with a busy lane");
    load_word(0, b, 256'(shift_word[b] | 64'h7777_7777_7777_7777), SLVERR, "shift commit with a busy lane");
    load_word(2, id, ones, SLVERR, "pattern commit with a busy lane");
    run_pass();
    wait_idle("load_busy refused");

    // taken with every lane idle and gated, and seen by every lane
    wait_cycles(32);
    load_word(1, b, 256'(emptied_bucket(b)), OKAY, "candidate commit with idle lanes");
    mark_removed(b);
    build_pass(4, 1'b1);
    run_pass();
    wait_idle("load_busy accepted");
    load_word(1, b, 256'(bucket_word[b]), OKAY, "candidate restore");
    commit_sweep(12);
    stalled_candidate();
    check_counters("load_busy");
  endtask

  // A commit meets the first beat of a packet. Either the commit is refused
  // and the packet scans the old bucket, or it is taken and the packet scans
  // the emptied one. The trials move the beat across the cycle in which the
  // commit is checked, and the bucket is restored after each. The idle check
  // treats every lane alike, so each delay must give one outcome on all lanes.
  task automatic commit_sweep(int delays);
    int refused = 0;
    int taken   = 0;
    bit outcome [LANES][$];

    for (int trial = 0; trial < delays * LANES; trial++) begin
      int           t    = trial % delays;
      int           lane = trial / delays;
      int           id   = loaded_ids[trial % loaded_ids.size()];
      int           b    = pattern_bucket[id];
      byte unsigned bytes [$];
      logic [1:0]   bresp;
      logic [31:0]  rdata;
      logic [1:0]   rresp;

      for (int i = 0; i < pattern_len[id]; i++)
        bytes.push_back(pattern_word[id][8*i +: 8]);
      repeat (8)
        bytes.push_back(8'($urandom));
      clear_phase(1);
      plant_packet(1, lane, bytes, 16'($urandom));
      mark_removed(b);
      build_pass(1, 1'b0, 1);
      stage_data(1, 256'(emptied_bucket(b)));

      // records wait until the outcome of the commit is known
      ready_mode    = READY_RANDOM;
      ready_percent = 0;
      wait_launch();
      fork
        csr_access(1'b1, ADDR_LOAD_COMMIT, commit_word(1, b), 4'hF, 1'b0, '0, bresp, rdata, rresp, 1'b1);
        begin
          wait_cycles(t);
          send_enable = 1'b1;
        end
      join
      outcome[lane].push_back(bresp === OKAY);
      if (bresp === OKAY) begin
        taken++;
        redo_expected(1, 1'b1, 1);
      end else if (bresp === SLVERR) begin
        refused++;
      end else begin
        fail($sformatf("commit against a beat %0d cycles later answered %b", t, bresp));
      end
      ready_mode = READY_ALWAYS;
      run_pass();
      wait_idle("commit sweep");
      load_word(1, b, 256'(bucket_word[b]), OKAY, "candidate restore");
    end
    note($sformatf("commit sweep: %0d commits refused, %0d taken", refused, taken));
    if (refused == 0 || taken == 0)
      fail("the commit sweep did not reach both outcomes");
    for (int t = 0; t < delays; t++)
      for (int lane = 1; lane < LANES; lane++)
        if (outcome[lane][t] != outcome[0][t])
          fail($sformatf("commit against a beat %0d cycles later: lane 0 %s, lane %0d %s", t,
                         outcome[0][t] ? "taken" : "refused", lane, outcome[lane][t] ? "taken" : "refused"));
  endtask

  // A candidate found while the lane's record FIFO is full waits in the
  // candidate queue and must keep its row until it is compared. The trials
  // put 6 to 10 matches ahead of it with rec_tready low, and place it on the
  // last byte of a row, so that the window has left the row when the walk
  // ends. Its pattern is moved to entry 2 of its bucket, so that it is the
  // walk's only result.
  task automatic stalled_candidate();
    int           id = -1;
    int           b;
    int           home;
    logic [127:0] word;
    int           others [$];

    foreach (loaded_ids[i]) begin
      int candidate = loaded_ids[i];
      int k         = pattern_entry[candidate];
      int bucket    = pattern_bucket[candidate];
      bit shared    = 1'b0;
      for (int e = 0; e < 4; e++)
        if (e != k && bucket_word[bucket][32*e + 26 +: 5] <= 24 &&
            bucket_word[bucket][32*e +: 16] == bucket_word[bucket][32*k +: 16])
          shared = 1'b1;
      if (id < 0 && k < 2 && pattern_entries[candidate] == 1 && !bucket_word[bucket][127] && !shared)
        id = candidate;
      else
        others.push_back(candidate);
    end
    if (id < 0 || others.size() == 0) begin
      fail("stalled candidate: no pattern can be moved to entry 2");
      return;
    end
    b    = pattern_bucket[id];
    home = pattern_entry[id];
    word = bucket_word[b];
    word[32*2 +: 32]    = bucket_word[b][32*home +: 32];
    word[32*home +: 32] = bucket_word[b][32*2 +: 32];
    load_word(1, b, 256'(word), OKAY, "candidate moved to entry 2");
    pattern_entry[id] = 2;
    for (int i = 0; i < 1024; i++)
      if (i != id && pattern_bucket[i] == b && pattern_entry[i] == 2)
        pattern_entry[i] = home;

    for (int ahead = 6; ahead <= 10; ahead++) begin
      int n = 0;
      clear_phase(1);
      for (int l = 0; l < LANES; l++) begin
        byte unsigned bytes [$];
        for (int m = 0; m < ahead; m++) begin
          int other = others[(m + l) % others.size()];
          repeat ($urandom_range(2, 5))
            bytes.push_back(8'($urandom));
          for (int i = 0; i < pattern_len[other]; i++)
            bytes.push_back(pattern_word[other][8*i +: 8]);
        end
        repeat (48 + (15 - (bytes.size() + 48) % 16))
          bytes.push_back(8'($urandom));
        for (int i = 0; i < pattern_len[id]; i++)
          bytes.push_back(pattern_word[id][8*i +: 8]);
        repeat (20)
          bytes.push_back(8'($urandom));
        plant_packet(1, l, bytes, 16'($urandom));
      end
      build_pass(1, 1'b0, 1);

      // hold the records until the sender has been quiet for 200 cycles
      ready_mode    = READY_RANDOM;
      ready_percent = 0;
      send_enable   = 1'b1;
      while (n < 200) begin
        @(negedge clk);
        n = (ing_valid || |s_credit) ? 0 : n + 1;
      end
      ready_mode = READY_ALWAYS;
      run_pass(2000);
      wait_idle("stalled candidate");
    end

    pattern_entry[id] = home;
    for (int i = 0; i < 1024; i++)
      if (i != id && pattern_bucket[i] == b && pattern_entry[i] == home)
        pattern_entry[i] = 2;
    load_word(1, b, 256'(bucket_word[b]), OKAY, "candidate restore");
  endtask

  // send until the sender pauses inside a packet
  task automatic run_pause();
    int n = 0;
    send_enable = 1'b1;
    while (send_enable && n < 20000) begin
      @(negedge clk);
      n++;
    end
    if (send_enable || paused_lane < 0)
      fail("sender did not pause inside a packet");
    wait_cycles(4);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  bresp;
    logic [11:0] unmapped [] = '{12'h008, 12'h00C, 12'h038, 12'h03C, 12'h07C, 12'h088, 12'h0FC,
                                 12'h100 + 12'(16 * LANES), 12'h10C + 12'(16 * LANES), 12'h200, 12'hFFC};
    logic [11:0] read_only [] = '{ADDR_ID, ADDR_STATUS, ADDR_RECORDS, ADDR_STALLS, 12'h100, 12'h104, 12'h108,
                                  12'h10C + 12'(16 * (LANES - 1))};
    int          b = pick_bucket();

    // identity and status
    csr_read_expect(ADDR_ID, ID_VALUE, "ID");
    csr_read_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    csr_read_expect(ADDR_LOAD_COMMIT, 32'h0, "LOAD_COMMIT read");
    csr_read_expect(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR read");

    // load data registers with byte strobes
    response_ready_random = 1'b1;
    for (int j = 0; j < 8; j++)
      csr_write(ADDR_LOAD_DATA + 12'(4 * j), 32'h1357_9BDF ^ (32'h1111_1111 * j), OKAY, "LOAD_DATA");
    for (int j = 0; j < 8; j++)
      csr_read_expect(ADDR_LOAD_DATA + 12'(4 * j), 32'h1357_9BDF ^ (32'h1111_1111 * j), "LOAD_DATA");
    csr_write(ADDR_LOAD_DATA + 12'h8, 32'hFFFF_FFFF, OKAY, "LOAD_DATA2");
    csr_write(ADDR_LOAD_DATA + 12'h8, 32'h1234_5678, OKAY, "LOAD_DATA2 strobe 0101", 4'b0101);
    csr_read_expect(ADDR_LOAD_DATA + 12'h8, 32'hFF34_FF78, "LOAD_DATA2 strobe 0101");
    csr_write(ADDR_LOAD_DATA + 12'h8, 32'h0000_0000, OKAY, "LOAD_DATA2 strobe 0000", 4'b0000);
    csr_read_expect(ADDR_LOAD_DATA + 12'h8, 32'hFF34_FF78, "LOAD_DATA2 strobe 0000");
    csr_write(ADDR_LOAD_DATA + 12'h8, 32'hA5C3_0000, OKAY, "LOAD_DATA2 strobe 1010", 4'b1010);
    csr_read_expect(ADDR_LOAD_DATA + 12'h8, 32'hA534_0078, "LOAD_DATA2 strobe 1010");
    response_ready_random = 1'b0;

    // error responses, which change nothing
    foreach (read_only[i])
      csr_write(read_only[i], 32'hFFFF_FFFF, SLVERR, "write to a read-only register");
    foreach (unmapped[i]) begin
      csr_write(unmapped[i], 32'hFFFF_FFFF, SLVERR, "write to an unmapped address");
      csr_read_error(unmapped[i], "read of an unmapped address");
    end
    csr_write(ADDR_LOAD_DATA + 12'h1, 32'hDEAD_BEEF, SLVERR, "misaligned LOAD_DATA0 write");
    csr_write(ADDR_LOAD_DATA + 12'h2, 32'hDEAD_BEEF, SLVERR, "misaligned LOAD_DATA0 write");
    csr_write(ADDR_COUNTER_CLEAR + 12'h3, 32'h1, SLVERR, "misaligned COUNTER_CLEAR write");
    csr_read_error(ADDR_LOAD_DATA + 12'h1, "misaligned LOAD_DATA0 read");
    csr_read_error(ADDR_RECORDS + 12'h2, "misaligned RECORDS read");
    csr_read_error(ADDR_ID + 12'h3, "misaligned ID read");
    csr_read_expect(ADDR_LOAD_DATA, 32'h1357_9BDF, "LOAD_DATA0 after refused writes");
    csr_read_expect(ADDR_ID, ID_VALUE, "ID after refused writes");

    // tables, then commits with a bad table or index
    load_tables();
    if (b >= 0) begin
      load_word(1, 256 + b, 256'(emptied_bucket(b)), SLVERR, "candidate commit with index 256 or more");
      load_word(3, b, 256'(emptied_bucket(b)), SLVERR, "commit to table 3");
      load_word(0, 256 + b, 256'(shift_word[b] | 64'h7777_7777_7777_7777), SLVERR,
                "shift commit with index 256 or more");
      load_word(0, 512 + b, 256'(shift_word[b] | 64'h7777_7777_7777_7777), SLVERR,
                "shift commit with index 512 or more");
    end

    // traffic with a stalled record port, then counters against it
    build_pass(4, 1'b0);
    ready_mode    = READY_RANDOM;
    ready_percent = 40;
    run_pass();
    ready_mode = READY_ALWAYS;
    wait_idle("registers");
    check_counters("registers");
    if (tally_stalls == 0)
      fail("registers: no stall cycle to count");

    // write and read presented together, write first
    csr_access(1'b1, ADDR_LOAD_DATA + 12'hC, 32'hC0FF_EE00, 4'hF, 1'b1, ADDR_LOAD_DATA + 12'hC, bresp, data, resp);
    if (bresp !== OKAY || resp !== OKAY || data !== 32'hC0FF_EE00)
      fail($sformatf("write and read of LOAD_DATA3 together: read 0x%h (%b, %b)", data, bresp, resp));
    load_known[3] = 1'b0;
    csr_access(1'b1, ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE, 4'hF, 1'b1, ADDR_RECORDS, bresp, data, resp);
    if (bresp !== OKAY || resp !== OKAY || data !== 32'(tally_records))
      fail($sformatf("COUNTER_CLEAR without bit 0 with RECORDS read: 0x%h (%b, %b)", data, bresp, resp));
    check_counters("after COUNTER_CLEAR without bit 0");
    csr_access(1'b1, ADDR_COUNTER_CLEAR, 32'h1, 4'hF, 1'b1, ADDR_RECORDS, bresp, data, resp);
    clear_tallies();
    if (bresp !== OKAY || resp !== OKAY || data !== 32'h0)
      fail($sformatf("COUNTER_CLEAR with RECORDS read together: 0x%h (%b, %b)", data, bresp, resp));
    check_counters("after COUNTER_CLEAR");

    // busy bits while a packet is open
    build_pass(1, 1'b0);
    pause_mid_packet = 1'b1;
    run_pause();
    csr_read(ADDR_STATUS, data, resp);
    if (resp !== OKAY || data[0] || !data[8 + paused_lane])
      fail($sformatf("STATUS 0x%h (%b) with lane %0d inside a packet", data, resp, paused_lane));
    run_pass();
    wait_idle("registers second pass");
    check_counters("registers second pass");

    // byte counts past bit 19, from random payload on every lane
    csr_write(ADDR_COUNTER_CLEAR, 32'h1, OKAY, "COUNTER_CLEAR before the long count");
    clear_tallies();
    clear_phase(1);
    for (int l = 0; l < LANES; l++) begin
      byte unsigned bytes [$];
      repeat (LONG_PACKET_BYTES)
        bytes.push_back(8'($urandom));
      plant_packet(1, l, bytes, 16'($urandom));
    end
    build_pass(1, 1'b0, 1);
    repeat_pass(LONG_COPIES);
    for (int l = 0; l < LANES; l++)
      lane_limit[l] = run_beats[l].size();
    run_pass();
    for (int l = 0; l < LANES; l++)
      lane_limit[l] = MAX_BEATS;
    wait_idle("registers long count");
    check_counters("registers long count");
    for (int l = 0; l < LANES; l++)
      if (!tally_bytes[l][LONG_COUNT_BIT])
        fail($sformatf("long count: lane %0d counted %0d bytes, bit %0d clear", l, tally_bytes[l], LONG_COUNT_BIT));
  endtask

  // Dense matches and a starved record port keep candidates outstanding
  // while the sender refills every slot that a lane frees. Random payload
  // makes a slot reused too early visible in the records. The second pass
  // spaces the beats, so that the compare of a long pattern must wait for
  // rows that are still to come.
  task automatic test_slot_hold();
    load_tables();
    make_dense_traffic(6, 64, 640);
    build_pass(1, 1'b0, 1);
    ready_mode     = READY_STARVE;
    release_cycles = 40;
    run_pass();
    ready_mode = READY_ALWAYS;
    note($sformatf("sender ran out of credits %0d times with rec_tready low", starve_events));
    if (starve_events < 2)
      fail($sformatf("back-pressure reached credit exhaustion only %0d times", starve_events));
    wait_idle("slot_hold starved");

    make_dense_traffic(4, 64, 400);
    build_pass(1, 1'b0, 1);
    send_gap = 7;
    reset_latency();
    run_pass();
    send_gap = 0;
    wait_idle("slot_hold spaced");
    check_latency("slot_hold", 96, 96);
    check_counters("slot_hold");
  endtask

  // Holds rec_tready low while the sender runs, until no beat or credit has
  // moved for 200 cycles.
  task automatic starve_until_quiet(string what, bit must_block);
    int quiet  = 0;
    int waited = 0;
    ready_mode    = READY_RANDOM;
    ready_percent = 0;
    send_enable   = 1'b1;
    while (quiet < 200 && waited < 20000) begin
      @(negedge clk);
      waited++;
      quiet = (ing_valid || |s_credit) ? 0 : quiet + 1;
    end
    for (int l = 0; l < LANES; l++)
      if (got[l] != pass_first[l])
        fail($sformatf("%s: lane %0d sent a record while rec_tready was low", what, l));
    if (must_block && !beats_pending())
      fail($sformatf("%s: every beat went in with rec_tready low", what));
    note($sformatf("%s: rec_tready low for %0d cycles, beats left %0d %0d %0d %0d",
                   what, waited, run_beats[0].size() - lane_ptr[0], run_beats[1].size() - lane_ptr[1],
                   run_beats[2].size() - lane_ptr[2], run_beats[3].size() - lane_ptr[3]));
    ready_mode = READY_ALWAYS;
  endtask

  // The directed case holds four phases. In the first, every lane holds the
  // first beat of a 24-byte packet for 400 cycles. Its window at byte 4 is a
  // candidate for a 32-byte pattern, which runs past the end, and the window
  // at byte 5 for a 16-byte pattern, which matches. The second and third
  // starve the record port, first with 32 packets of 7 bytes a lane, then
  // with 7 to 10 of them ahead of a match, so that about seven records wait
  // in the lane when the match and its completion come. The fourth has a
  // pattern two buckets from its home with a zero one byte later.
  task automatic test_directed();
    logic [31:0] status;
    logic [1:0]  resp;
    int          waited = 0;

    if (case_phases != 4)
      fail("the directed case does not hold four phases");
    load_tables();

    // late packet end
    build_pass(1, 1'b0, 0);
    ready_mode = READY_ALWAYS;
    for (int l = 0; l < LANES; l++)
      lane_limit[l] = 1;
    send_enable = 1'b1;
    while ((lane_ptr[0] == 0 || lane_ptr[1] == 0 || lane_ptr[2] == 0 || lane_ptr[3] == 0) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 200)
      fail("late end: a lane did not take its first beat");
    wait_cycles(400);
    for (int l = 0; l < LANES; l++)
      if (got[l] != pass_first[l])
        fail($sformatf("late end: lane %0d sent %s before its end beat", l, record_text(expected[l][pass_first[l]])));
    csr_read(ADDR_STATUS, status, resp);
    if (resp !== OKAY || status[8 +: LANES] != '1)
      fail($sformatf("late end: STATUS 0x%h (%b) while every lane waits for its end beat", status, resp));
    note($sformatf("late end: no record in 400 cycles after each lane's first beat, STATUS 0x%h", status));
    for (int l = 0; l < LANES; l++)
      lane_limit[l] = MAX_BEATS;
    run_pass(2000);
    wait_idle("late end");

    // completions only, with the record port starved
    build_pass(1, 1'b0, 1);
    starve_until_quiet("completions", 1'b1);
    run_pass(2000);
    wait_idle("completions");

    // completions ahead of a match, each lane with each count
    for (int rotation = 0; rotation < LANES; rotation++) begin
      build_pass(1, 1'b0, 2, rotation);
      starve_until_quiet($sformatf("backlog rotation %0d", rotation), 1'b0);
      run_pass(2000);
      wait_idle("backlog");
    end

    // two-step chain then a zero, at full speed and with the record port stalled
    build_pass(4, 1'b0, 3);
    run_pass(2000);
    wait_idle("chain then zero");
    build_pass(4, 1'b0, 3);
    ready_mode    = READY_RANDOM;
    ready_percent = 30;
    run_pass(2000);
    ready_mode = READY_ALWAYS;
    wait_idle("chain then zero stalled");
    check_counters("directed");
    marker_handoff();
  endtask

  // The handoff case ends packet P on a window whose tag hits twelve
  // candidates in three buckets, so P's completion marker waits in the walk
  // until four queue entries are free, and Q's first zero must be taken in
  // that same cycle. From then on the four queued candidates and the one in
  // the request register take two cycles each, because P ends inside their
  // 32 bytes, and the marker's record is written 15 cycles later. Q's windows
  // from byte 1 to the zero at byte 36 take 14 cycles, and that candidate's
  // span is checked too, so its record is written at Z+8. The two records
  // therefore leave exactly 7 cycles apart.
  localparam int HANDOFF_GAP = 7;

  task automatic marker_handoff();
    read_case("handoff");
    if (case_phases != 4)
      fail("the handoff case does not hold four phases");
    load_tables();
    ready_mode = READY_ALWAYS;

    // each phase on each lane alone
    for (int phase = 0; phase < case_phases; phase++)
      for (int lane = 0; lane < LANES; lane++) begin
        int     at;
        longint gap;
        build_pass(1, 1'b0, phase, lane);
        at = pass_first[lane];
        run_pass(2000);
        wait_idle("handoff");

        while (at < expected[lane].size() && !expected[lane][at][63])
          at++;
        if (at + 1 >= got[lane] || expected[lane][at + 1][63]) begin
          fail($sformatf("handoff phase %0d lane %0d: no match record after the first completion", phase, lane));
          continue;
        end
        gap = accept_cycle[lane][at + 1] - accept_cycle[lane][at];
        if (gap != HANDOFF_GAP)
          fail($sformatf("handoff phase %0d lane %0d: %s left %0d cycles after %s, expected %0d",
                         phase, lane, record_text(expected[lane][at + 1]), gap,
                         record_text(expected[lane][at]), HANDOFF_GAP));
      end
    note($sformatf("handoff: %0d passes timed, %0d errors so far", case_phases * LANES, errors));
    check_counters("handoff");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    string case_name;

    init_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":        begin case_name = "workload";  watchdog_limit = 200000; end
      "backpressure":    begin case_name = "same_bank"; watchdog_limit = 100000; end
      "bank_contention": begin case_name = "same_bank"; watchdog_limit = 100000; end
      "slow_ingress":    begin case_name = "edges";     watchdog_limit = 100000; end
      "edges":           begin case_name = "edges";     watchdog_limit = 100000; end
      "chain":           begin case_name = "chain";     watchdog_limit = 100000; end
      "core_reset":      begin case_name = "reset";     watchdog_limit = 100000; end
      "csr_reset":       begin case_name = "small";     watchdog_limit = 100000; end
      "load_busy":       begin case_name = "small";     watchdog_limit = 100000; end
      "registers":       begin case_name = "small";     watchdog_limit = 400000; end
      "slot_hold":       begin case_name = "chain";     watchdog_limit = 100000; end
      "directed":        begin case_name = "directed";  watchdog_limit = 100000; end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    read_case(case_name);
    power_on_reset();

    case (test_name)
      "workload":        test_workload();
      "backpressure":    test_backpressure();
      "bank_contention": test_bank_contention();
      "slow_ingress":    test_slow_ingress();
      "edges":           test_edges();
      "chain":           test_chain();
      "core_reset":      test_core_reset();
      "csr_reset":       test_csr_reset();
      "load_busy":       test_load_busy();
      "slot_hold":       test_slot_hold();
      "registers":       test_registers();
      "directed":        test_directed();
    endcase

    wait_cycles(64);
    for (int l = 0; l < LANES; l++)
      if (got[l] != expected[l].size())
        fail($sformatf("lane %0d: %0d of %0d records seen", l, got[l], expected[l].size()));

    // every transfer counted on the fabric clock got its response
    note($sformatf("AXI4-Lite on the fabric clock: %0d writes and %0d reads taken, %0d and %0d answered",
                   writes_taken, reads_taken, writes_closed, reads_closed));
    if (writes_open != 0 || reads_open != 0)
      fail($sformatf("%0d writes and %0d reads taken on fabric clock edges got no response", writes_open, reads_open));
    if (writes_taken == 0 || reads_taken == 0)
      fail("no AXI4-Lite write or read was taken");
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
