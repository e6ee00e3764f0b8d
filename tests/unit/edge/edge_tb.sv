// Unit testbench of ipr_edge with a frame-buffer model behind the gather ports
`timescale 1ns / 1ps

module edge_tb;
  import ipr_pkg::*;

  localparam int LANES = 4;
  localparam int RECORD = 1008;
  localparam int MAX_CASES = 4000;
  localparam int MAX_DEP = 1 << 21;
  localparam int WATCHDOG = 4000;

  // record layout, as gen_cases.py writes it
  localparam int R_DESC = 0;
  localparam int R_DEP = 16;
  localparam int R_LINE = 32;
  localparam int R_SPARE = 176;
  localparam int R_LEFT = 212;
  localparam int R_ROW_SPARE = 340;
  localparam int R_RAW = 341;
  localparam int R_BANK = 598;
  localparam int R_DC = 858;
  localparam int R_PP = 859;
  localparam int R_EO = 871;
  localparam int R_FLAGS = 1000;
  localparam int R_DEP_LEFT = 1001;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic rst;
  logic pr_valid;
  logic pr_ready;
  blk_t pr_blk;
  logic [1:0] pr_seq;
  logic pr_dep_wait;
  logic pr_line_wait;
  logic [COORD_W-1:2] pr_quad_x;
  logic bk_valid;
  logic bk_take;
  logic [1:0] bk_seq;
  logic bk_bank;
  pp_t bk_pp;
  logic [SAMPLE_W-1:0] bk_spare_above;
  logic rc_valid;
  logic [1:0] rc_seq;
  blk_t rc_blk;
  logic [5:0] rc_row;
  logic [5:0] rc_col;
  logic rc_last;
  logic [LANES*SAMPLE_W-1:0] rc_data;
  logic [SAMPLE_W-1:0] ns_line_corner;
  logic ns_row_valid;
  logic [SAMPLE_W-1:0] ns_row_corner;
  logic gl_valid;
  logic gl_ready;
  logic [1:0] gl_plane;
  logic [7:0] gl_pair;
  logic gl_rvalid;
  logic [255:0] gl_rdata;
  logic gl_drop_spare;
  logic [1:0] gt_plane;
  logic [2:0] gt_group;
  logic [159:0] gt_data;
  logic [1:0] gs_plane;
  logic [6:0] gs_row;
  logic [22:0] gs_data;
  logic ln_done;
  logic [LANES*WINDOW*SAMPLE_W-1:0] win_a;
  logic [LANES*WINDOW*SAMPLE_W-1:0] win_b;
  logic eo_valid;
  logic eo_ready;
  logic [79:0] eo_data;

  ipr_edge #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .pr_valid(pr_valid),
    .pr_ready(pr_ready),
    .pr_blk(pr_blk),
    .pr_seq(pr_seq),
    .pr_dep_wait(pr_dep_wait),
    .pr_line_wait(pr_line_wait),
    .pr_quad_x(pr_quad_x),
    .bk_valid(bk_valid),
    .bk_take(bk_take),
    .bk_seq(bk_seq),
    .bk_bank(bk_bank),
    .bk_pp(bk_pp),
    .bk_spare_above(bk_spare_above),
    .rc_valid(rc_valid),
    .rc_seq(rc_seq),
    .rc_blk(rc_blk),
    .rc_row(rc_row),
    .rc_col(rc_col),
    .rc_last(rc_last),
    .rc_data(rc_data),
    .ns_line_corner(ns_line_corner),
    .ns_row_valid(ns_row_valid),
    .ns_row_corner(ns_row_corner),
    .gl_valid(gl_valid),
    .gl_ready(gl_ready),
    .gl_plane(gl_plane),
    .gl_pair(gl_pair),
    .gl_rvalid(gl_rvalid),
    .gl_rdata(gl_rdata),
    .gl_drop_spare(gl_drop_spare),
    .gt_plane(gt_plane),
    .gt_group(gt_group),
    .gt_data(gt_data),
    .gs_plane(gs_plane),
    .gs_row(gs_row),
    .gs_data(gs_data),
    .ln_done(ln_done),
    .sel_bank(1'b0),
    .sel_a_idx('0),
    .sel_b_idx('0),
    .win_a(win_a),
    .win_b(win_b),
    .eo_valid(eo_valid),
    .eo_ready(eo_ready),
    .eo_data(eo_data)
  );

  // cases
  logic [31:0] cases [MAX_CASES*RECORD];
  logic [9:0] dep_samples [MAX_DEP];
  logic [31:0] counts [2];
  string dir;
  logic verbose;

  // frame-buffer model of the neighbour stores
  logic [9:0] line_val [3][4096];
  logic [23:0] line_spare [3][1024];
  logic [9:0] left_val [3][128];
  logic [22:0] row_spare [3][32];

  function automatic int rows_of(input int plane);
    return (plane == 0) ? 128 : 64;
  endfunction

  // Beats on the bus, kept two cycles for the store's visibility rule. Each carries the corner
  // spares that the store writes for it: the sample left of a bottom-row beat, and the sample above
  // a right-column beat at a row that is a multiple of 4.
  typedef struct {
    logic valid;
    int plane;
    int x;
    int y;
    int w;
    int h;
    int row;
    int col;
    logic [LANES*SAMPLE_W-1:0] data;
    logic [9:0] line_corner;
    logic row_valid;
    logic [9:0] row_corner;
  } beat_t;

  beat_t history [3];

  task automatic apply_beat(input beat_t b);
    if (b.valid) begin
      if (b.row == b.h - 1) begin
        for (int l = 0; l < LANES; l++) line_val[b.plane][b.x + b.col + l] = b.data[l*SAMPLE_W +: SAMPLE_W];
        line_spare[b.plane][(b.x + b.col) / 4] = {1'b0, 1'b1, 12'(b.y + b.h), b.line_corner};
      end
      if (b.col + LANES == b.w) begin
        left_val[b.plane][(b.y + b.row) % rows_of(b.plane)] = b.data[(LANES-1)*SAMPLE_W +: SAMPLE_W];
        if (b.row % 4 == 0) begin
          row_spare[b.plane][((b.y + b.row) % rows_of(b.plane)) >> 2] = {b.row_valid, 12'(b.x + b.w), b.row_corner};
        end
      end
    end
  endtask

  // Spare exports of the neighbour store in the cycle after a beat. Where the contract gives them
  // no meaning they carry random values, which the unit must not take.
  logic [9:0] line_export;
  logic row_valid_export;
  logic [9:0] row_export;

  function automatic logic [255:0] read_pair(input int plane, input int pair);
    logic [255:0] data;
    for (int half = 0; half < 2; half++) begin
      int word;
      word = 2 * pair + half;
      for (int s = 0; s < 8; s++) begin
        int col;
        logic [23:0] spare;
        col = 8 * word + s;
        spare = line_spare[plane][(8 * word + ((s >= 4) ? 4 : 0)) / 4];
        data[128*half + 16*s +: 16] = {spare[6*(s%4) +: 6], line_val[plane][col]};
      end
    end
    return data;
  endfunction

  // gather responses in request order
  logic [255:0] pair_queue [$];
  int pair_due [$];
  logic [159:0] group_next;
  logic [22:0] spare_next;

  // scenario state
  int case_index;
  int case_count;
  int now;
  int base;
  int errors;
  int checked;
  int state;
  int valid_at;
  logic accepted;
  int dep_kind;
  int dep_plane;
  int dep_x;
  int dep_y;
  int dep_w;
  int dep_h;
  int dep_beat;
  int dep_beats;
  int dep_next;
  int dep_base;
  int last_beat_at;
  logic dep_wait;
  int take_at;
  int seed;
  int eo_index;
  int gather_done_at;
  int ln_queue [$];
  int take_delay;
  int ln_delay;
  int case_start_at;
  int case_errors;
  int failed_cases;

  // spare drop: the cycle of acceptance, the first bypass of quad 0 and the line event of the block
  // above, and the drop that the store sampled in the last cycle
  int accept_at;
  int quad0_at;
  logic line_event_seen;
  logic drop_sampled;
  logic drop_expected;
  int drop_checks;
  int drop_high;
  int dropped_reads;
  int decoy_beats;
  int last_events;

  // corner events and store reads that the cases must reach: a row event without a valid spare,
  // a row event below the top of the block on the left, a line event and a last-beat event inside
  // the block above, and store reads of spares that such blocks wrote before the block was decoded
  logic row_event_seen;
  int row_invalid_events;
  int row_inside_events;
  int line_inside_events;
  int last_inside_events;
  int line_inside_reads;
  int row_inside_reads;

  // latency records: worst cycle of bk_valid after the last beat, by class
  int worst [4];
  int loop_cases [4];
  int worst_start;
  int prep_worst;
  int prep_cases;

  function automatic int word(input int offset);
    return int'(cases[base + offset]);
  endfunction

  task automatic fail(input string what, input int expected, input int actual);
    errors++;
    if (errors <= 20) begin
      $display("case %0d: %s expected %0d got %0d", case_index, what, expected, actual);
    end
  endtask

  task automatic load_case();
    int plane;
    int x;
    int y;
    int q0;
    base = case_index * RECORD;
    plane = word(R_DESC + 0);
    x = word(R_DESC + 1);
    y = word(R_DESC + 2);
    q0 = x >> 4;
    for (int i = 0; i < 144; i++) line_val[plane][16 * q0 + i] = 10'(word(R_LINE + i));
    for (int k = 0; k < 36; k++) line_spare[plane][4 * q0 + k] = 24'(word(R_SPARE + k));
    for (int r = 0; r < 128; r++) left_val[plane][r] = 10'(word(R_LEFT + r));
    row_spare[plane][(y % rows_of(plane)) >> 2] = 23'(word(R_ROW_SPARE));

    pr_blk = '0;
    pr_blk.plane = 2'(plane);
    pr_blk.x = 12'(x);
    pr_blk.y = 12'(y);
    pr_blk.wlog = 3'(word(R_DESC + 3));
    pr_blk.hlog = 3'(word(R_DESC + 4));
    pr_blk.mode = 4'(word(R_DESC + 5));
    pr_blk.angle = 3'(word(R_DESC + 6));
    pr_blk.filt_en = word(R_DESC + 7) != 0;
    pr_blk.filt_type = word(R_DESC + 8) != 0;
    pr_blk.have_a = word(R_DESC + 9) != 0;
    pr_blk.have_l = word(R_DESC + 10) != 0;
    pr_blk.have_ar = word(R_DESC + 11) != 0;
    pr_blk.have_bl = word(R_DESC + 12) != 0;
    pr_blk.bd10 = word(R_DESC + 13) != 0;
    // limits of the block's own plane, as the block control converts them
    pr_blk.max_x = 12'((plane == 0) ? word(R_DESC + 14) : ((word(R_DESC + 14) + 1) >> 1) - 1);
    pr_blk.max_y = 12'((plane == 0) ? word(R_DESC + 15) : ((word(R_DESC + 15) + 1) >> 1) - 1);
    pr_seq = 2'(case_index);

    dep_kind = word(R_DEP + 0);
    dep_plane = word(R_DEP + 1);
    dep_x = word(R_DEP + 2);
    dep_y = word(R_DEP + 3);
    dep_w = 4 << word(R_DEP + 4);
    dep_h = 4 << word(R_DEP + 5);
    dep_base = word(R_DEP + 9);
    dep_wait = word(R_DEP + 10) != 0;
    seed = word(R_DEP + 11);
    take_delay = word(R_DEP + 12);
    ln_delay = word(R_DEP + 13);
    valid_at = now + 1 + word(R_DEP + 14);
    dep_beat = 0;
    dep_beats = (dep_kind != 0) ? dep_w * dep_h / LANES : 0;
    dep_next = valid_at + word(R_DEP + 6);
    if (dep_next <= now) dep_next = now + 1;
    last_beat_at = -1;
    accepted = 1'b0;
    take_at = -1;
    eo_index = 0;
    gather_done_at = -1;
    case_errors = errors;
    case_start_at = now;
    accept_at = -1;
    quad0_at = -1;
    line_event_seen = 1'b0;
    row_event_seen = 1'b0;
  endtask

  task automatic check_bank();
    int w;
    int h;
    int bank;
    w = 4 << word(R_DESC + 3);
    h = 4 << word(R_DESC + 4);
    bank = bk_bank;
    checked++;
    if (int'(dut.raw_corner) != word(R_RAW)) fail("raw corner", word(R_RAW), int'(dut.raw_corner));
    for (int i = 0; i < w + h; i++) begin
      if (int'(dut.raw_above[i]) != word(R_RAW + 1 + i)) fail($sformatf("raw above %0d", i), word(R_RAW + 1 + i), int'(dut.raw_above[i]));
      if (int'(dut.raw_left[i]) != word(R_RAW + 129 + i)) fail($sformatf("raw left %0d", i), word(R_RAW + 129 + i), int'(dut.raw_left[i]));
    end
    for (int p = 0; p < BANK_SIZE; p++) begin
      int e;
      e = word(R_BANK + p);
      if (e[16] && int'(dut.bank[bank][p]) != (e & 16'hffff)) fail($sformatf("bank position %0d", p), e & 16'hffff, int'(dut.bank[bank][p]));
    end
    if (word(R_DC) >= 32'h10000 && int'(bk_pp.dc) != (word(R_DC) & 16'hffff)) fail("dc", word(R_DC) & 16'hffff, int'(bk_pp.dc));
    if (int'(bk_pp.kind) != word(R_PP + 0)) fail("kind", word(R_PP + 0), int'(bk_pp.kind));
    if (int'(bk_pp.zone) != word(R_PP + 1)) fail("zone", word(R_PP + 1), int'(bk_pp.zone));
    if (int'(bk_pp.dx) != word(R_PP + 2)) fail("dx", word(R_PP + 2), int'(bk_pp.dx));
    if (int'(bk_pp.dy) != word(R_PP + 3)) fail("dy", word(R_PP + 3), int'(bk_pp.dy));
    if (int'(bk_pp.up_a) != word(R_PP + 4)) fail("up_a", word(R_PP + 4), int'(bk_pp.up_a));
    if (int'(bk_pp.up_l) != word(R_PP + 5)) fail("up_l", word(R_PP + 5), int'(bk_pp.up_l));
    if (word(R_PP + 6) >= 32'h10000 && int'(bk_pp.max_base_x) != (word(R_PP + 6) & 16'hffff)) fail("max_base_x", word(R_PP + 6) & 16'hffff, int'(bk_pp.max_base_x));
    if (int'(bk_pp.above_last) != word(R_PP + 7)) fail("above_last", word(R_PP + 7), int'(bk_pp.above_last));
    if (int'(bk_pp.left_last) != word(R_PP + 8)) fail("left_last", word(R_PP + 8), int'(bk_pp.left_last));
    if (int'(bk_pp.corner) != word(R_PP + 9)) fail("corner", word(R_PP + 9), int'(bk_pp.corner));
    if (int'(bk_spare_above) != word(R_PP + 10)) fail("spare above", word(R_PP + 10), int'(bk_spare_above));
    if (int'(bk_seq) != (case_index & 3)) fail("seq", case_index & 3, int'(bk_seq));
    if (eo_index != 8 * word(R_DEP + 15)) fail("edge beats", word(R_DEP + 15), eo_index / 8);
  endtask

  // A block with both edges that took its corner from a store spare, which the block in flight
  // wrote before the block was decoded, while the other store spare was not valid for it
  task automatic corner_reads();
    int x;
    int y;
    int row_entry;
    int line_entry;
    x = int'(pr_blk.x);
    y = int'(pr_blk.y);
    row_entry = word(R_ROW_SPARE);
    line_entry = word(R_SPARE + (x >> 2) - 4 * (x >> 4));
    if (!pr_blk.have_a || !pr_blk.have_l || dep_kind != 1) return;
    if (dep_y + dep_h == y && dep_x < x && x < dep_x + dep_w && !line_event_seen && last_beat_at >= 0 &&
        last_beat_at < accept_at + 2 && (row_entry[22] == 0 || row_entry[21:10] != x)) begin
      line_inside_reads++;
    end
    if (dep_x + dep_w == x && dep_y < y && y < dep_y + dep_h && !row_event_seen &&
        (line_entry[22] == 0 || line_entry[21:10] != y)) begin
      row_inside_reads++;
    end
  endtask

  function automatic int latency_class();
    int mode;
    mode = word(R_DESC + 5);
    if (mode == 0 || mode == 13) begin
      if (word(R_DESC + 9) != 0 && word(R_DESC + 10) != 0 && word(R_DESC + 3) != word(R_DESC + 4)) return 3;
      return 2;
    end
    if (dut.corner_filter) return 1;
    return 0;
  endfunction

  initial begin
    if (!$value$plusargs("cases=%s", dir)) dir = "cases";
    verbose = $test$plusargs("verbose");
    $readmemh({dir, "/count.hex"}, counts);
    $readmemh({dir, "/cases.hex"}, cases);
    $readmemh({dir, "/dep.hex"}, dep_samples);
    case_count = int'(counts[0]);
    if (case_count == 0 || case_count > MAX_CASES) begin
      $display("FAIL: no cases in %s", dir);
      $finish;
    end
  end

  initial begin
    rst = 1'b1;
    pr_valid = 1'b0;
    pr_blk = '0;
    pr_seq = '0;
    pr_dep_wait = 1'b0;
    pr_line_wait = 1'b0;
    bk_take = 1'b0;
    rc_valid = 1'b0;
    rc_seq = '0;
    rc_blk = '0;
    rc_row = '0;
    rc_col = '0;
    rc_last = 1'b0;
    rc_data = '0;
    ns_line_corner = '0;
    ns_row_valid = 1'b0;
    ns_row_corner = '0;
    line_export = '0;
    row_valid_export = 1'b0;
    row_export = '0;
    gl_ready = 1'b0;
    gl_rvalid = 1'b0;
    gl_rdata = '0;
    gt_data = '0;
    gs_data = '0;
    ln_done = 1'b0;
    eo_ready = 1'b0;
    for (int i = 0; i < 3; i++) history[i].valid = 1'b0;
    for (int c = 0; c < 4; c++) begin
      worst[c] = 0;
      loop_cases[c] = 0;
    end
    errors = 0;
    prep_worst = 0;
    prep_cases = 0;
    failed_cases = 0;
    drop_checks = 0;
    drop_high = 0;
    dropped_reads = 0;
    decoy_beats = 0;
    last_events = 0;
    row_invalid_events = 0;
    row_inside_events = 0;
    line_inside_events = 0;
    last_inside_events = 0;
    line_inside_reads = 0;
    row_inside_reads = 0;
    checked = 0;
    now = 0;
    case_index = 0;
    state = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
  end

  // everything is driven and sampled at the falling edge; cycle now ends at the next rising edge
  always @(negedge clk) begin
    if (!rst) begin
      beat_t beat;
      now++;

      // scenario start
      if (state == 0) begin
        if (case_index >= case_count) begin
          state = 3;
        end else begin
          load_case();
          state = 1;
        end
      end

      // spare exports of the beat in the last cycle
      ns_line_corner = line_export;
      ns_row_valid = row_valid_export;
      ns_row_corner = row_export;
      line_export = 10'($urandom);
      row_valid_export = 1'($urandom);
      row_export = 10'($urandom);

      // reconstruction bus: the block in flight, a beat most cycles
      beat.valid = 1'b0;
      rc_valid = 1'b0;
      rc_last = 1'b0;
      if ((state == 1 || state == 2) && dep_beat < dep_beats && now >= dep_next) begin
        int r;
        int c;
        int x;
        int y;
        int target;
        logic both;
        r = (dep_beat * LANES) / dep_w;
        c = (dep_beat * LANES) % dep_w;
        x = int'(pr_blk.x);
        y = int'(pr_blk.y);
        beat.valid = 1'b1;
        beat.plane = dep_plane;
        beat.x = dep_x;
        beat.y = dep_y;
        beat.w = dep_w;
        beat.h = dep_h;
        beat.row = r;
        beat.col = c;
        for (int l = 0; l < LANES; l++) beat.data[l*SAMPLE_W +: SAMPLE_W] = dep_samples[dep_base + r * dep_w + c + l];
        beat.line_corner = (c == 0) ? 10'(word(R_DEP_LEFT)) : dep_samples[dep_base + r * dep_w + c - 1];
        beat.row_valid = (r == 0) ? word(R_DEP + 8) != 0 : 1'b1;
        beat.row_corner = (r == 0) ? 10'(word(R_DEP + 7)) : dep_samples[dep_base + (r - 1) * dep_w + dep_w - 1];
        rc_valid = 1'b1;
        rc_blk = '0;
        rc_blk.plane = 2'(dep_plane);
        rc_blk.x = 12'(dep_x);
        rc_blk.y = 12'(dep_y);
        rc_blk.wlog = 3'(word(R_DEP + 4));
        rc_blk.hlog = 3'(word(R_DEP + 5));
        rc_blk.have_a = word(R_DEP + 8) != 0;
        rc_row = 6'(r);
        rc_col = 6'(c);
        rc_data = beat.data;
        rc_last = dep_beat == dep_beats - 1;
        if (rc_last) last_beat_at = now;

        // the exports for the block at pr_quad_x, once the beat of that column has passed
        if (c + LANES == dep_w && r % 4 == 0) begin
          row_valid_export = beat.row_valid;
          row_export = beat.row_corner;
        end
        target = 4 * int'(pr_quad_x);
        if (r == dep_h - 1 && dep_x <= target && target <= dep_x + c) begin
          line_export = (target == dep_x) ? 10'(word(R_DEP_LEFT)) : dep_samples[dep_base + r * dep_w + target - dep_x - 1];
        end

        // beats that the unit takes into its bypass
        both = pr_blk.have_a && pr_blk.have_l;
        if (accepted && now >= accept_at + 2 && dep_plane == int'(pr_blk.plane)) begin
          if (pr_blk.have_a && dep_y + r + 1 == y && dep_x + c == x && quad0_at < 0) begin
            quad0_at = now;
          end
          if (both && dep_x + dep_w == x && dep_y + r == y && c + LANES == dep_w) begin
            row_event_seen = 1'b1;
            if (!beat.row_valid) row_invalid_events++;
            if (r > 0) row_inside_events++;
          end
          if (both && dep_y + dep_h == y && dep_x <= x && x < dep_x + dep_w) begin
            if (r == dep_h - 1 && dep_x + c == x) begin
              line_event_seen = 1'b1;
              if (dep_x < x) line_inside_events++;
            end
            else if (rc_last && line_event_seen && (word(R_FLAGS) & 1) != 0) begin
              // A decoy corner after the last beat must not replace the line event's corner.
              line_export = line_export ^ 10'h200;
              decoy_beats++;
            end
            else if (rc_last && !line_event_seen) begin
              last_events++;
              if (dep_x < x) last_inside_events++;
            end
          end
        end
        dep_beat++;
        seed = seed * 1103515245 + 12345;
        dep_next = now + 1 + ((((seed >>> 16) & 7) == 0) ? 1 : 0);
      end
      pr_dep_wait = state == 1 && dep_wait && (dep_beat < dep_beats || now == last_beat_at);
      pr_line_wait = pr_dep_wait && (dep_x >> 2) <= (int'(pr_blk.x) >> 2) && (int'(pr_blk.x) >> 2) <= ((dep_x + dep_w - 1) >> 2);

      // the store sees a beat two cycles after the bus
      apply_beat(history[1]);
      history[1] = history[0];
      history[0] = beat;

      // gather ports
      gt_data = group_next;
      gs_data = spare_next;
      for (int g = 0; g < 16; g++) begin
        group_next[10*g +: 10] = left_val[gt_plane][(16 * gt_group + g) % rows_of(int'(gt_plane))];
      end
      spare_next = row_spare[gs_plane][gs_row[6:2]];
      seed = seed * 1103515245 + 12345;
      gl_ready = ((seed >>> 16) & 3) != 0;
      gl_rvalid = 1'b0;
      if (pair_due.size() > 0 && pair_due[0] <= now) begin
        gl_rvalid = 1'b1;
        gl_rdata = pair_queue.pop_front();
        void'(pair_due.pop_front());
        // the store clears the valid bits of spares A and B of both words
        if (drop_sampled) begin
          for (int b = 62; b < 256; b += 64) gl_rdata[b] = 1'b0;
          dropped_reads++;
        end
      end
      // a line read answers three cycles after it is accepted, as the SRAM channel does
      if (gl_valid && gl_ready) begin
        pair_queue.push_back(read_pair(int'(gl_plane), int'(gl_pair)));
        pair_due.push_back(now + 3);
      end

      // preparation handshake
      pr_valid = state == 1 && !accepted && now >= valid_at;
      if (pr_valid && pr_ready) begin
        accepted = 1'b1;
        accept_at = now;
      end

      if (dut.gather_done && gather_done_at < 0 && state == 1 && accepted) gather_done_at = now;

      // filter-intra edge beats
      seed = seed * 1103515245 + 12345;
      eo_ready = ((seed >>> 16) & 3) != 0;
      if (eo_valid && eo_ready) begin
        for (int s = 0; s < 8; s++) begin
          if (eo_index + s < 8 * word(R_DEP + 15)) begin
            if (int'(eo_data[10*s +: 10]) != word(R_EO + eo_index + s)) fail($sformatf("edge beat sample %0d", eo_index + s), word(R_EO + eo_index + s), int'(eo_data[10*s +: 10]));
          end
        end
        eo_index += 8;
      end

      // lanes finishing their banks
      ln_done = 1'b0;
      if (ln_queue.size() > 0 && ln_queue[0] <= now) begin
        ln_done = 1'b1;
        void'(ln_queue.pop_front());
      end

      // prepared block
      bk_take = 1'b0;
      if (state == 1 && bk_valid) begin
        if (take_at < 0) begin
          check_bank();
          corner_reads();
          if (case_index == 0) begin
            $display("review case: LeftCol[4] %0d, LeftCol[5] %0d", dut.bank[bk_bank][LEFT_BASE+6], dut.bank[bk_bank][LEFT_BASE+7]);
          end
          if (dep_kind == 1 && word(RECORD - 1) != 0 && word(R_DESC + 5) != 15 && last_beat_at >= 0 && gather_done_at >= 0 && last_beat_at > gather_done_at + 6) begin
            int cls;
            cls = latency_class();
            loop_cases[cls]++;
            if (now - last_beat_at > worst[cls]) worst[cls] = now - last_beat_at;
            if (verbose) $display("case %0d: class %0d, bk_valid %0d cycles after the last beat", case_index, cls, now - last_beat_at);
            if (case_index == 0) worst_start = now - last_beat_at;
          end
          if (dep_kind == 0 && word(R_DESC + 3) == 1 && word(R_DESC + 4) == 1 && word(R_DESC + 5) != 15) begin
            prep_cases++;
            if (now - valid_at > prep_worst) prep_worst = now - valid_at;
          end
          take_at = now + take_delay;
        end
        if (now >= take_at) begin
          bk_take = 1'b1;
          if (word(R_DESC + 5) <= 12) ln_queue.push_back(now + ln_delay);
          state = 2;
        end
      end else if (state == 2) begin
        // the next case starts from a store image of its own, once this block's beats are in it
        if (dep_beat >= dep_beats && now > last_beat_at + 3) begin
          if (errors != case_errors) failed_cases++;
          case_index++;
          state = 0;
        end
      end

      // Watchdog: a case that neither completes nor fails ends the run, so that a stuck
      // handshake stops the bench and not the CI job.
      if ((state == 1 || state == 2) && now - case_start_at > WATCHDOG) begin
        fail($sformatf("case done within %0d cycles, state", WATCHDOG), 0, state);
        case_index = case_count;
        state = 3;
      end

      if (state == 3) begin
        $display("edge unit: %0d cases checked, %0d mismatches", checked, errors);
        $display("review case: bk_valid %0d cycles after the last beat", worst_start);
        $display("neighbour loop, cycles from the last beat to bk_valid (cases, worst):");
        $display("  directional, smooth, Paeth: %0d, %0d", loop_cases[0], worst[0]);
        $display("  corner filter: %0d, %0d", loop_cases[1], worst[1]);
        $display("  DC square or one edge: %0d, %0d", loop_cases[2], worst[2]);
        $display("  DC rectangle: %0d, %0d", loop_cases[3], worst[3]);
        $display("independent 8x8 blocks, cycles from pr_valid to bk_valid (cases, worst): %0d, %0d", prep_cases, prep_worst);
        $display("spare drop: %0d cycles checked, %0d high, %0d line reads dropped", drop_checks, drop_high, dropped_reads);
        $display("last beats of the block above: %0d with a decoy corner after its line event, %0d without a line event, %0d of them inside it",
                 decoy_beats, last_events, last_inside_events);
        $display("row events: %0d without a valid spare, %0d below the top of the block on the left", row_invalid_events, row_inside_events);
        $display("line events inside the block above: %0d", line_inside_events);
        $display("store reads after the block passed: line spare inside the block above %0d, row spare below the top of the block on the left %0d",
                 line_inside_reads, row_inside_reads);
        if (drop_high == 0 || dropped_reads == 0 || decoy_beats == 0 || last_events == 0) begin
          fail("spare drop and last-beat events exercised", 1, 0);
          failed_cases++;
        end
        if (row_invalid_events == 0 || row_inside_events == 0 || line_inside_events == 0 || last_inside_events == 0 ||
            line_inside_reads == 0 || row_inside_reads == 0) begin
          fail("corner events and store reads exercised", 1, 0);
          failed_cases++;
        end
        $display("%0d passed, %0d failed", checked - failed_cases, failed_cases + case_count - checked);
        if (errors != 0 || checked != case_count) $error("edge unit bench failed");
        $finish;
      end
    end
  end

  // gl_drop_spare and pr_quad_x, at the end of each cycle of a block's preparation
  always @(posedge clk) begin
    if (!rst) begin
      drop_sampled = gl_drop_spare;
      if (state == 1 && accepted && now > accept_at) begin
        drop_expected = pr_line_wait || (quad0_at >= 0 && now > quad0_at);
        drop_checks++;
        if (gl_drop_spare) drop_high++;
        if (gl_drop_spare !== drop_expected) begin
          fail($sformatf("gl_drop_spare in cycle %0d (line wait %b, quad 0 bypassed in %0d)", now, pr_line_wait, quad0_at),
               int'(drop_expected), int'(gl_drop_spare));
        end
        if (pr_quad_x !== pr_blk.x[COORD_W-1:2]) fail("pr_quad_x", int'(pr_blk.x[COORD_W-1:2]), int'(pr_quad_x));
      end
    end
  end

endmodule
