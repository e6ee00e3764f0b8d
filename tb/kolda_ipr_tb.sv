// Top-level testbench of kolda_ipr, checked against the reference model's cases
module kolda_ipr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int RES_W = 16 * LANES;
  localparam int SAMPLE_W = 10 * LANES;
  localparam int EDGE_W = 80;
  localparam int DEPTH = 16384;
  localparam int RESET_CYCLES = 4;
  localparam int STALL_LIMIT = 20000;
  localparam int MAX_REPORTS = 8;
  localparam int TAIL_CYCLES = 64;
  localparam int SCRAMBLE_CYCLES = 16;

  // latency and rate bounds of the specification
  localparam int LOOP_GAP_LIMIT = 11;
  localparam int CFL_GAP_LIMIT = 11;
  localparam real RATE_LIMIT = 2.9;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic res_valid = 1'b0;
  logic res_ready;
  logic [RES_W-1:0] res_data = '0;
  logic recon_valid;
  logic recon_ready = 1'b0;
  logic [SAMPLE_W-1:0] recon_data;
  logic recon_last;
  logic ext_valid = 1'b0;
  logic ext_ready;
  logic [SAMPLE_W-1:0] ext_data = '0;
  logic edge_valid;
  logic edge_ready = 1'b0;
  logic [EDGE_W-1:0] edge_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kolda_ipr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .recon_valid (recon_valid),
    .recon_ready (recon_ready),
    .recon_data  (recon_data),
    .recon_last  (recon_last),
    .ext_valid   (ext_valid),
    .ext_ready   (ext_ready),
    .ext_data    (ext_data),
    .edge_valid  (edge_valid),
    .edge_ready  (edge_ready),
    .edge_data   (edge_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  int unsigned seed = 1;
  real period_ns = 0.952;
  bit backpressure = 1'b0;
  bit reset_test = 1'b0;
  int gap_level = 0;
  int ready_level = 16;

  // control from the main sequence
  bit scramble = 1'b0;
  bit restart = 1'b0;
  bit stall_out = 1'b0;

  // case contents, each entry with an absent flag on top
  logic [32:0] count_mem [0:7];
  logic [64:0] desc_mem [0:DEPTH-1];
  logic [RES_W:0] res_mem [0:DEPTH-1];
  logic [SAMPLE_W:0] ext_mem [0:DEPTH-1];
  logic [SAMPLE_W+3:0] out_mem [0:DEPTH-1];
  logic [EDGE_W:0] edge_mem [0:DEPTH-1];
  bit present [0:DEPTH-1];
  int desc_count = 0;
  int res_count = 0;
  int ext_count = 0;
  int out_count = 0;
  int edge_count = 0;

  // blocks decoded from the descriptors
  int out_desc [0:DEPTH-1];
  int edge_desc [0:DEPTH-1];
  bit drained [0:DEPTH-1];
  int ext_need [0:DEPTH-1];
  int cfl_beats [$];

  // progress of the current stream
  int desc_sent = 0;
  int res_sent = 0;
  int ext_sent = 0;
  int out_got = 0;
  int edge_got = 0;
  bit timed = 1'b0;
  int desc_idle = 0;
  int res_idle = 0;
  int ext_idle = 0;
  int recon_stall = 0;
  int edge_stall = 0;
  logic [31:0] desc_random = 32'h1;
  logic [31:0] res_random = 32'h1;
  logic [31:0] ext_random = 32'h1;
  logic [31:0] recon_random = 32'h1;
  logic [31:0] edge_random = 32'h1;

  // reset and output tracking
  longint cycle = 0;
  longint cycle_budget = 0;
  bit armed = 1'b0;
  bit prev_rst_n = 1'b1;
  int since_reset = 0;
  int resets = 0;
  int early_transfers = 0;
  int quiet = 0;
  bit recon_held = 1'b0;
  logic [SAMPLE_W:0] recon_hold_beat = '0;
  bit edge_held = 1'b0;
  logic [EDGE_W-1:0] edge_hold_beat = '0;

  // figures
  longint first_desc_cycle = -1;
  longint last_out_cycle = 0;
  longint prev_out_cycle = 0;
  longint loop_gap = 0;
  longint cfl_gap = 0;
  int errors = 0;

  // clock
  initial begin : clock_source
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // verdicts
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test=%s case=%s seed=%0d desc=%0d res=%0d ext=%0d out=%0d edge=%0d cycles=%0d resets=%0d loop_gap=%0d cfl_gap=%0d errors=%0d",
             test_name, case_name, seed, desc_count, res_count, ext_count, out_count, edge_count, cycle, resets,
             loop_gap, cfl_gap, errors);
    if (errors > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Stop the calling process too, so that nothing runs on from a broken case.
  task automatic fail_now(string message);
    $display("ERROR: %s", message);
    errors = errors + 1;
    finish_run();
    forever
      @(posedge clk);
  endtask

  task automatic report(string message);
    errors = errors + 1;
    if (errors <= MAX_REPORTS)
      $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors >= MAX_REPORTS)
      finish_run();
  endtask

  // random source
  function automatic logic [31:0] step_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int draw(inout logic [31:0] state, input int range);
    state = step_random(state);
    return int'(state[30:0]) % range;
  endfunction

  function automatic logic [31:0] seed_for(int port);
    logic [31:0] value;
    value = seed * 32'h9e3779b9 + port * 32'h7f4a7c15 + 32'h2545f491;
    return value == 0 ? 32'h1 : value;
  endfunction

  // gaps on input streams and ready on output streams under back-pressure
  function automatic int draw_gap(inout logic [31:0] state);
    if (!backpressure)
      return 0;
    if (draw(state, 256) == 0)
      return 40 + draw(state, 64);
    if (draw(state, 16) < gap_level)
      return 1 + draw(state, 6);
    return 0;
  endfunction

  function automatic logic draw_ready(inout logic [31:0] state, inout int stall);
    if (!backpressure)
      return 1'b1;
    if (stall > 0) begin
      stall = stall - 1;
      return 1'b0;
    end
    if (draw(state, 512) == 0) begin
      stall = 30 + draw(state, 64);
      return 1'b0;
    end
    return draw(state, 16) < ready_level;
  endfunction

  // case loading
  task automatic check_size(string name, int count);
    if (count > DEPTH)
      fail_now($sformatf("count.hex gives %s %0d entries, more than the bench's %0d", name, count, DEPTH));
  endtask

  task automatic check_entries(string name, int count);
    if (count == 0 && (!present[0] || present[1]))
      fail_now($sformatf("%s must hold a single zero entry when it is empty", name));
    for (int i = 0; i < count; i++)
      if (!present[i])
        fail_now($sformatf("%s holds %0d entries where count.hex gives %0d", name, i, count));
    if (count > 0 && count < DEPTH && present[count])
      fail_now($sformatf("%s holds more entries than the %0d of count.hex", name, count));
  endtask

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};

    foreach (count_mem[i])
      count_mem[i] = {1'b1, 32'h0};
    $readmemh({folder, "count.hex"}, count_mem);
    for (int i = 0; i < 5; i++)
      if (count_mem[i][32])
        fail_now($sformatf("%scount.hex is missing or holds fewer than five counts", folder));
    desc_count = int'(count_mem[0][31:0]);
    res_count = int'(count_mem[1][31:0]);
    ext_count = int'(count_mem[2][31:0]);
    out_count = int'(count_mem[3][31:0]);
    edge_count = int'(count_mem[4][31:0]);
    if (count_mem[0][31] || count_mem[1][31] || count_mem[2][31] || count_mem[3][31] || count_mem[4][31])
      fail_now("count.hex holds a count too large for the bench");
    check_size("desc.hex", desc_count);
    check_size("res.hex", res_count);
    check_size("ext.hex", ext_count);
    check_size("out.hex", out_count);
    check_size("edge.hex", edge_count);

    foreach (desc_mem[i])
      desc_mem[i] = {1'b1, 64'h0};
    $readmemh({folder, "desc.hex"}, desc_mem);
    foreach (present[i])
      present[i] = !desc_mem[i][64];
    check_entries({folder, "desc.hex"}, desc_count);

    foreach (res_mem[i])
      res_mem[i] = {1'b1, {RES_W{1'b0}}};
    $readmemh({folder, "res.hex"}, res_mem);
    foreach (present[i])
      present[i] = !res_mem[i][RES_W];
    check_entries({folder, "res.hex"}, res_count);

    foreach (ext_mem[i])
      ext_mem[i] = {1'b1, {SAMPLE_W{1'b0}}};
    $readmemh({folder, "ext.hex"}, ext_mem);
    foreach (present[i])
      present[i] = !ext_mem[i][SAMPLE_W];
    check_entries({folder, "ext.hex"}, ext_count);

    foreach (out_mem[i])
      out_mem[i] = {1'b1, {(SAMPLE_W + 3){1'b0}}};
    $readmemh({folder, "out.hex"}, out_mem);
    foreach (present[i])
      present[i] = !out_mem[i][SAMPLE_W+3];
    check_entries({folder, "out.hex"}, out_count);

    foreach (edge_mem[i])
      edge_mem[i] = {1'b1, {EDGE_W{1'b0}}};
    $readmemh({folder, "edge.hex"}, edge_mem);
    foreach (present[i])
      present[i] = !edge_mem[i][EDGE_W];
    check_entries({folder, "edge.hex"}, edge_count);
  endtask

  // descriptor decode
  function automatic string describe(int index);
    logic [63:0] word;
    word = desc_mem[index][63:0];
    if (word[63])
      return $sformatf("descriptor %0d, configuration %h", index, word);
    return $sformatf("descriptor %0d, plane %0d at (%0d, %0d), %0dx%0d, mode %0d, angle %0d",
                     index, word[62:61], word[60:49], word[48:37], 4 << word[36:34], 4 << word[33:31],
                     word[30:27], $signed(word[26:24]));
  endfunction

  task automatic decode_case();
    int beats;
    int outs;
    int exts;
    int edges;
    int width;
    int height;
    logic [63:0] word;
    logic [3:0] mode;
    outs = 0;
    exts = 0;
    edges = 0;

    for (int i = 0; i < desc_count; i++) begin
      word = desc_mem[i][63:0];
      if (word[63])
        continue;
      drained[i] = i == 0 || desc_mem[i-1][63];
      if (word[36:34] > 4 || word[33:31] > 4)
        fail_now($sformatf("%s has a size code past 64 samples", describe(i)));
      width = 4 << word[36:34];
      height = 4 << word[33:31];
      mode = word[30:27];
      beats = width * height / LANES;
      if (outs + beats > out_count)
        fail_now($sformatf("the descriptors need more than the %0d output beats of out.hex", out_count));
      for (int beat = 0; beat < beats; beat++) begin
        out_desc[outs + beat] = i;
        if (out_mem[outs + beat][SAMPLE_W] !== (beat == beats - 1))
          fail_now($sformatf("out.hex beat %0d has the wrong last flag for %s", outs + beat, describe(i)));
        if (beat > 0 && out_mem[outs + beat][SAMPLE_W+2:SAMPLE_W+1] != 0)
          fail_now($sformatf("out.hex beat %0d has a class inside %s", outs + beat, describe(i)));
      end
      if (out_mem[outs][SAMPLE_W+2:SAMPLE_W+1] == 2) begin
        if (mode != 13)
          fail_now($sformatf("out.hex beat %0d has class 2 for %s", outs, describe(i)));
        cfl_beats.push_back(outs);
      end
      if (out_mem[outs][SAMPLE_W+2:SAMPLE_W+1] == 3)
        fail_now($sformatf("out.hex beat %0d has class 3", outs));
      outs = outs + beats;

      if (mode == 14 || mode == 15) begin
        if (mode == 15) begin
          for (int beat = edges; beat < edges + (1 + width + height + 7) / 8; beat++)
            if (beat < DEPTH)
              edge_desc[beat] = i;
          edges = edges + (1 + width + height + 7) / 8;
        end
        if (exts + beats > ext_count)
          fail_now($sformatf("the descriptors need more than the %0d beats of ext.hex", ext_count));
        for (int beat = 0; beat < beats; beat++)
          ext_need[exts + beat] = mode == 15 ? edges : 0;
        exts = exts + beats;
      end
    end

    if (outs != out_count || res_count != out_count)
      fail_now($sformatf("the descriptors need %0d beats, and the case has %0d residual and %0d output beats",
                         outs, res_count, out_count));
    if (exts != ext_count)
      fail_now($sformatf("the descriptors need %0d external beats, and the case has %0d", exts, ext_count));
    if (edges != edge_count)
      fail_now($sformatf("the descriptors need %0d edge beats, and the case has %0d", edges, edge_count));
  endtask

  // descriptor port
  always @(posedge clk)
    drive_desc();

  task automatic drive_desc();
    int next;
    int gap;
    next = desc_sent;
    if (!rst_n) begin
      desc_sent <= 0;
      desc_idle <= 0;
      desc_valid <= reset_test;
      desc_data <= desc_mem[0][63:0];
    end else if (scramble) begin
      desc_random = step_random(desc_random);
      desc_valid <= desc_random[7];
      desc_data <= {desc_random, step_random(desc_random)};
    end else begin
      if (desc_valid && desc_ready) begin
        next = desc_sent + 1;
        if (first_desc_cycle < 0)
          first_desc_cycle <= cycle;
        if (since_reset == 1)
          early_transfers <= early_transfers + 1;
      end
      if (restart)
        next = 0;
      desc_sent <= next;
      if (desc_valid && !desc_ready) begin
        // beat held until it transfers
      end else if (desc_idle > 0) begin
        desc_valid <= 1'b0;
        desc_idle <= desc_idle - 1;
      end else begin
        gap = draw_gap(desc_random);
        if (gap > 0) begin
          desc_valid <= 1'b0;
          desc_idle <= gap - 1;
        end else begin
          desc_valid <= next < desc_count;
          desc_data <= desc_mem[next][63:0];
        end
      end
    end
  endtask

  // residual port
  always @(posedge clk)
    drive_res();

  task automatic drive_res();
    int next;
    int gap;
    next = res_sent;
    if (!rst_n) begin
      res_sent <= 0;
      res_idle <= 0;
      res_valid <= reset_test;
      res_data <= res_mem[0][RES_W-1:0];
    end else if (scramble) begin
      res_random = step_random(res_random);
      res_valid <= res_random[7];
      res_data <= {res_random, step_random(res_random)};
    end else begin
      if (res_valid && res_ready)
        next = res_sent + 1;
      if (restart)
        next = 0;
      res_sent <= next;
      if (res_valid && !res_ready) begin
        // beat held until it transfers
      end else if (res_idle > 0) begin
        res_valid <= 1'b0;
        res_idle <= res_idle - 1;
      end else begin
        gap = draw_gap(res_random);
        if (gap > 0) begin
          res_valid <= 1'b0;
          res_idle <= gap - 1;
        end else begin
          res_valid <= next < res_count;
          res_data <= res_mem[next][RES_W-1:0];
        end
      end
    end
  endtask

  // external prediction port
  // A filter-intra block's beats wait for all of its edge beats, as the neighbouring unit may do.
  always @(posedge clk)
    drive_ext();

  task automatic drive_ext();
    int next;
    int gap;
    next = ext_sent;
    if (!rst_n) begin
      ext_sent <= 0;
      ext_idle <= 0;
      ext_valid <= reset_test && ext_count > 0;
      ext_data <= ext_mem[0][SAMPLE_W-1:0];
    end else if (scramble) begin
      ext_random = step_random(ext_random);
      ext_valid <= ext_random[7];
      ext_data <= {ext_random[7:0], step_random(ext_random)};
    end else begin
      if (ext_valid && ext_ready)
        next = ext_sent + 1;
      if (restart)
        next = 0;
      ext_sent <= next;
      if (ext_valid && !ext_ready) begin
        // beat held until it transfers
      end else if (ext_idle > 0) begin
        ext_valid <= 1'b0;
        ext_idle <= ext_idle - 1;
      end else begin
        gap = draw_gap(ext_random);
        if (gap > 0) begin
          ext_valid <= 1'b0;
          ext_idle <= gap - 1;
        end else begin
          ext_valid <= next < ext_count && !restart && edge_got >= ext_need[next];
          ext_data <= ext_mem[next][SAMPLE_W-1:0];
        end
      end
    end
  endtask

  // reset checks
  // From the first edge with rst_n low, ready and valid outputs and recon_last must be low until the edge
  // after rst_n rises.
  always @(posedge clk) begin
    armed <= armed || !rst_n;
    prev_rst_n <= rst_n;
    since_reset <= !rst_n ? 0 : since_reset + 1;
    if (!rst_n && prev_rst_n && !scramble)
      resets <= resets + 1;
    if (armed && !prev_rst_n) begin
      if (desc_ready !== 1'b0 || res_ready !== 1'b0 || ext_ready !== 1'b0)
        report($sformatf("ready high in reset: desc %b res %b ext %b", desc_ready, res_ready, ext_ready));
      if (recon_valid !== 1'b0 || edge_valid !== 1'b0)
        report($sformatf("valid high in reset: recon %b edge %b", recon_valid, edge_valid));
    end
    if (armed && !prev_rst_n && recon_last !== 1'b0)
      report($sformatf("recon_last is %b in reset", recon_last));
    if (armed && prev_rst_n) begin
      if ($isunknown({desc_ready, res_ready, ext_ready, recon_valid, edge_valid}))
        report($sformatf("unknown handshake output: ready desc %b res %b ext %b, valid recon %b edge %b",
                         desc_ready, res_ready, ext_ready, recon_valid, edge_valid));
    end
  end

  // four-state checks
  // Every bit of a beat that transfers must be known, as a gate-level X check at the top would
  // demand. The handshake outputs are checked in every cycle by the reset checks above.
  always @(posedge clk) begin
    if (armed && prev_rst_n) begin
      check_recon_known();
      check_edge_known();
    end
  end

  task automatic check_recon_known();
    string unknown;
    string block;
    if (recon_valid !== 1'b1 || recon_ready !== 1'b1 || !$isunknown({recon_last, recon_data}))
      return;
    unknown = "";
    for (int lane = 0; lane < LANES; lane++)
      if ($isunknown(recon_data[10*lane +: 10]))
        unknown = {unknown, $sformatf(" lane %0d is %b", lane, recon_data[10*lane +: 10])};
    if ($isunknown(recon_last))
      unknown = {unknown, $sformatf(" last is %b", recon_last)};
    block = out_got < out_count ? describe(out_desc[out_got]) : "no descriptor";
    report($sformatf("unknown bits in out beat %0d of %0d, in %s:%s", out_got, out_count, block, unknown));
  endtask

  task automatic check_edge_known();
    string unknown;
    string block;
    if (edge_valid !== 1'b1 || edge_ready !== 1'b1 || !$isunknown(edge_data))
      return;
    unknown = "";
    for (int sample = 0; sample < 8; sample++)
      if ($isunknown(edge_data[10*sample +: 10]))
        unknown = {unknown, $sformatf(" sample %0d is %b", sample, edge_data[10*sample +: 10])};
    block = edge_got < edge_count ? describe(edge_desc[edge_got]) : "no descriptor";
    report($sformatf("unknown bits in edge beat %0d of %0d, in %s:%s", edge_got, edge_count, block, unknown));
  endtask

  // output port
  always @(posedge clk) begin
    if (armed && prev_rst_n)
      check_recon();
    if (!rst_n || restart) begin
      out_got <= 0;
      recon_held <= 1'b0;
    end
    if (scramble) begin
      recon_random = step_random(recon_random);
      recon_ready <= recon_random[9];
    end else begin
      recon_ready <= !stall_out && draw_ready(recon_random, recon_stall);
    end
  end

  task automatic check_recon();
    logic [SAMPLE_W+3:0] expected;
    string lanes;

    if (recon_held && (recon_valid !== 1'b1 || {recon_last, recon_data} !== recon_hold_beat))
      report($sformatf("recon_valid or data changed while stalled, at out beat %0d", out_got));
    recon_held <= recon_valid === 1'b1 && recon_ready !== 1'b1 && rst_n;
    recon_hold_beat <= {recon_last, recon_data};

    if (recon_valid !== 1'b1 || recon_ready !== 1'b1)
      return;
    if (out_got >= out_count) begin
      report($sformatf("out beat %0d is past the %0d expected: %h", out_got, out_count, recon_data));
      return;
    end

    expected = out_mem[out_got];
    lanes = "";
    for (int lane = 0; lane < LANES; lane++)
      if (recon_data[10*lane +: 10] !== expected[10*lane +: 10])
        lanes = {lanes, $sformatf(" lane %0d got %h expected %h", lane, recon_data[10*lane +: 10], expected[10*lane +: 10])};
    if (recon_last !== expected[SAMPLE_W])
      lanes = {lanes, $sformatf(" last got %b expected %b", recon_last, expected[SAMPLE_W])};
    if (lanes != "")
      report($sformatf("out beat %0d of %0d, in %s:%s", out_got, out_count, describe(out_desc[out_got]), lanes));

    if (timed && out_got > 0)
      check_gap(cycle - prev_out_cycle, expected[SAMPLE_W+2:SAMPLE_W+1]);
    if (out_got > 0 && expected[SAMPLE_W+2:SAMPLE_W+1] == 1 && cycle - prev_out_cycle > loop_gap)
      loop_gap <= cycle - prev_out_cycle;
    if (out_got > 0 && expected[SAMPLE_W+2:SAMPLE_W+1] == 2 && cycle - prev_out_cycle > cfl_gap)
      cfl_gap <= cycle - prev_out_cycle;
    prev_out_cycle <= cycle;
    last_out_cycle <= cycle;
    out_got <= out_got + 1;
  endtask

  // Without back-pressure the beats of a block leave one a cycle, and a block waits at most the
  // loop or CfL bound for a block still in flight (specification, Throughput). A block behind a
  // configuration packet starts from a drained pipeline, and a filter-intra block waits for the
  // neighbouring unit, so their first beats are not bounded.
  task automatic check_gap(longint gap, logic [1:0] kind);
    int index;
    int limit;
    string what;
    index = out_desc[out_got];
    limit = kind == 2 ? CFL_GAP_LIMIT : LOOP_GAP_LIMIT;
    what = kind == 1 ? "loop gap" : (kind == 2 ? "CfL gap" : "gap");
    if (!out_mem[out_got-1][SAMPLE_W] && gap != 1)
      report($sformatf("out beat %0d of %s left %0d cycles after the beat before, not in the next cycle",
                       out_got, describe(index), gap));
    if (out_mem[out_got-1][SAMPLE_W] && !drained[index] && desc_mem[index][30:27] != 15 && gap > limit)
      report($sformatf("%s of %0d cycles before %s, over the limit of %0d", what, gap, describe(index), limit));
    if (out_mem[out_got-1][SAMPLE_W] && !drained[index] && no_waits(case_name) && gap != 1)
      report($sformatf("gap of %0d cycles before %s, which reads no sample of a block in flight", gap,
                       describe(index)));
  endtask

  // In these cases no block reads a sample of a block still in flight, and every block is long
  // enough to hide the preparation of the next, so the output never pauses between blocks.
  function automatic bit no_waits(string name);
    return name == "far_above";
  endfunction

  // edge port
  always @(posedge clk) begin
    if (armed && prev_rst_n)
      check_edge();
    if (!rst_n || restart) begin
      edge_got <= 0;
      edge_held <= 1'b0;
    end
    if (scramble) begin
      edge_random = step_random(edge_random);
      edge_ready <= edge_random[9];
    end else begin
      edge_ready <= draw_ready(edge_random, edge_stall);
    end
  end

  task automatic check_edge();
    logic [EDGE_W-1:0] expected;
    string samples;

    if (edge_held && (edge_valid !== 1'b1 || edge_data !== edge_hold_beat))
      report($sformatf("edge_valid or data changed while stalled, at edge beat %0d", edge_got));
    edge_held <= edge_valid === 1'b1 && edge_ready !== 1'b1 && rst_n;
    edge_hold_beat <= edge_data;

    if (edge_valid !== 1'b1 || edge_ready !== 1'b1)
      return;
    if (edge_got >= edge_count) begin
      report($sformatf("edge beat %0d is past the %0d expected: %h", edge_got, edge_count, edge_data));
      return;
    end

    expected = edge_mem[edge_got][EDGE_W-1:0];
    samples = "";
    for (int sample = 0; sample < 8; sample++)
      if (edge_data[10*sample +: 10] !== expected[10*sample +: 10])
        samples = {samples, $sformatf(" sample %0d got %h expected %h", sample, edge_data[10*sample +: 10], expected[10*sample +: 10])};
    if (samples != "")
      report($sformatf("edge beat %0d of %0d:%s", edge_got, edge_count, samples));
    edge_got <= edge_got + 1;
  endtask

  // watchdog
  always @(posedge clk) begin
    if (!armed || (recon_valid === 1'b1 && recon_ready === 1'b1) || (edge_valid === 1'b1 && edge_ready === 1'b1))
      quiet <= 0;
    else
      quiet <= quiet + 1;
    if (quiet > STALL_LIMIT)
      fail_now($sformatf("no output for %0d cycles, at out beat %0d of %0d, edge beat %0d of %0d, sent desc %0d of %0d, res %0d of %0d, ext %0d of %0d",
                         STALL_LIMIT, out_got, out_count, edge_got, edge_count, desc_sent, desc_count,
                         res_sent, res_count, ext_sent, ext_count));
    if (cycle_budget > 0 && cycle > cycle_budget)
      fail_now($sformatf("past the budget of %0d cycles", cycle_budget));
  end

  // stream sequencing
  // The main sequence works on the falling edge, so that its changes are seen whole at the next rising edge.
  function automatic bit stream_done();
    return out_got == out_count && edge_got == edge_count && desc_sent == desc_count && res_sent == res_count
           && ext_sent == ext_count;
  endfunction

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_stream();
    @(negedge clk);
    while (!stream_done())
      @(negedge clk);
  endtask

  task automatic restart_stream();
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_tail();
    repeat (TAIL_CYCLES)
      @(negedge clk);
    if (!stream_done())
      fail_now("beats moved after the stream was complete");
  endtask

  // reset tests
  task automatic reset_mid_stream();
    int beat;
    beat = out_count / 4 + int'(seed_for(7) % (out_count / 2 + 1));
    while (out_got < beat)
      @(negedge clk);
    $display("reset %0d at out beat %0d of %0d, edge beat %0d", resets + 1, out_got, out_count, edge_got);
    apply_reset();
  endtask

  task automatic reset_in_cfl_wait();
    int chosen;
    chosen = -1;
    foreach (cfl_beats[i])
      if (chosen < 0 && cfl_beats[i] >= out_count / 4 && cfl_beats[i] >= 3)
        chosen = i;
    if (chosen < 0)
      fail_now("the case has no CfL block past its first quarter for the reset inside a CfL wait");

    for (int i = chosen; i < cfl_beats.size(); i++) begin
      while (out_got < cfl_beats[i] - 2 || desc_sent <= out_desc[cfl_beats[i]])
        @(negedge clk);
      if (out_got < cfl_beats[i]) begin
        $display("reset %0d at out beat %0d, inside the CfL wait of out beat %0d (%s)", resets + 1, out_got,
                 cfl_beats[i], describe(out_desc[cfl_beats[i]]));
        apply_reset();
        return;
      end
    end
    fail_now("no CfL block was found still waiting for its luma");
  endtask

  task automatic reset_in_output_stall();
    int beat;
    beat = out_count / 3 + int'(seed_for(8) % (out_count / 3 + 1));
    while (out_got < beat)
      @(negedge clk);
    stall_out = 1'b1;
    repeat (24)
      @(negedge clk);
    if (recon_valid !== 1'b1)
      fail_now("recon_valid is low after 24 cycles of recon_ready low, so the reset would not meet a stall");
    $display("reset %0d at out beat %0d of %0d, during a recon_ready stall", resets + 1, out_got, out_count);
    apply_reset();
    stall_out = 1'b0;
  endtask

  // The port holds the last beat of a block when the reset comes, so recon_last is high at its first edge.
  task automatic reset_at_held_last();
    int beat;
    beat = out_count / 4 + int'(seed_for(10) % (out_count / 2 + 1));
    while (out_got < beat)
      @(negedge clk);
    stall_out = 1'b1;
    repeat (2)
      @(negedge clk);
    while (recon_valid !== 1'b1 || recon_last !== 1'b1) begin
      if (out_got >= out_count)
        fail_now("no last beat was left to hold for the reset");
      stall_out = 1'b0;
      @(negedge clk);
      stall_out = 1'b1;
      @(negedge clk);
    end
    $display("reset %0d at out beat %0d of %0d, with the last beat of a block held", resets + 1, out_got, out_count);
    apply_reset();
    stall_out = 1'b0;
  endtask

  task automatic run_reset_test();
    if (desc_count == 0 || desc_mem[0][63:61] != 3'b111)
      fail_now("the case must begin with a configuration packet with tile_start set");
    scramble = 1'b1;
    rst_n = 1'b1;
    scan_en = 1'b1;
    repeat (SCRAMBLE_CYCLES) begin
      @(negedge clk);
      scan_in = desc_random[23:8];
    end
    scan_en = 1'b0;
    scan_in = '0;
    scramble = 1'b0;
    apply_reset();
    wait_stream();

    restart_stream();
    reset_mid_stream();
    wait_stream();

    restart_stream();
    reset_in_cfl_wait();
    wait_stream();

    restart_stream();
    reset_in_output_stall();
    wait_stream();

    restart_stream();
    reset_at_held_last();
    wait_stream();
    wait_tail();
    $display("transfers in the first cycle after reset: %0d of %0d resets", early_transfers, resets);
  endtask

  // A second directed case in the same run, from its own reset, keeps the run count down.
  function automatic bit directed(string name);
    return name inside {"modes8", "modes10", "ext", "corner", "stale", "far_above", "line_spare"};
  endfunction

  task automatic run_next_case();
    if (!directed(test_name) || !directed(case_name) || case_name == test_name)
      fail_now($sformatf("+then=%s must name another directed case after one without figures", case_name));
    cfl_beats.delete();
    load_case();
    decode_case();
    cycle_budget = cycle + STALL_LIMIT + 16 * longint'(desc_count + res_count + ext_count + edge_count);
    $display("then case %s, %0d descriptors, %0d output beats", case_name, desc_count, out_count);
    apply_reset();
    wait_stream();
    wait_tail();
  endtask

  // main sequence
  initial begin : main
    real rate;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    case (test_name)
      "workload", "stress", "latency", "modes8", "modes10", "ext", "corner", "stale", "narrow", "far_above",
      "line_spare":
        case_name = test_name;
      "backpressure":
        begin
          case_name = "mixed";
          backpressure = 1'b1;
        end
      "reset":
        begin
          case_name = "mixed";
          reset_test = 1'b1;
        end
      default:
        fail_now($sformatf("unknown test %s", test_name));
    endcase

    desc_random = seed_for(1);
    res_random = seed_for(2);
    ext_random = seed_for(3);
    recon_random = seed_for(4);
    edge_random = seed_for(5);
    gap_level = 2 + int'(seed_for(6) % 5);
    ready_level = 6 + int'(seed_for(9) % 7);

    timed = !backpressure && !reset_test;
    load_case();
    decode_case();
    cycle_budget = (reset_test ? 6 : 1) * (STALL_LIMIT + 16 * longint'(desc_count + res_count + ext_count + edge_count));
    $display("test %s: case %s, %0d descriptors, %0d output beats, %0d edge beats, %0d external beats, period %0.3f ns",
             test_name, case_name, desc_count, out_count, edge_count, ext_count, period_ns);
    if (backpressure)
      $display("back-pressure: input gaps at %0d/16 of beats, output ready %0d/16 of cycles", gap_level, ready_level);

    if (reset_test) begin
      run_reset_test();
    end else begin
      apply_reset();
      wait_stream();
      wait_tail();
      if ($value$plusargs("then=%s", case_name))
        run_next_case();
    end

    rate = real'(LANES * out_count) / real'(last_out_cycle - first_desc_cycle + 1);
    if (test_name == "workload")
      $display("FIGURE samples_per_cycle %0.3f", rate);
    if (test_name == "stress")
      $display("FIGURE stress_samples_per_cycle %0.3f", rate);
    if (test_name == "narrow")
      $display("FIGURE narrow_samples_per_cycle %0.3f", rate);
    if ((test_name == "workload" || test_name == "stress") && rate < RATE_LIMIT)
      fail_now($sformatf("%0.3f samples a cycle, under the limit of %0.1f", rate, RATE_LIMIT));
    if (test_name == "latency") begin
      if (loop_gap == 0 || cfl_gap == 0)
        fail_now("the latency case has no beat of class 1 or of class 2");
      $display("FIGURE loop_gap_cycles %0d", loop_gap);
      $display("FIGURE cfl_gap_cycles %0d", cfl_gap);
    end
    finish_run();
  end

endmodule
