// Unit testbench of ipr_nbr_store against a frame-buffer reference

module nbr_store_tb;
  import ipr_pkg::*;

  localparam int LANES = 4;
  localparam int FRAME_ROWS = 256;
  localparam int FRAME_COLS = 4096;
  localparam int HISTORY = 4;

  // reference index spaces: line samples, line spares, left column, row corner store
  localparam int LINE_BASE = 0;
  localparam int SPARE_BASE = LINE_BASE + 3 * FRAME_COLS;
  localparam int LEFT_BASE_INDEX = SPARE_BASE + 3 * FRAME_COLS / 4;
  localparam int CORNER_BASE = LEFT_BASE_INDEX + 3 * 128;
  localparam int POSITIONS = CORNER_BASE + 3 * 32;

  logic clk = 1'b0;
  logic rst;
  logic scan_en;
  logic rc_valid;
  logic [1:0] rc_seq;
  blk_t rc_blk;
  logic [5:0] rc_row;
  logic [5:0] rc_col;
  logic rc_last;
  logic [LANES*SAMPLE_W-1:0] rc_data;
  logic [SAMPLE_W-1:0] rc_spare_above;
  logic [COORD_W-1:2] pr_quad_x;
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

  always #0.5 clk = ~clk;

  ipr_nbr_store #(.LANES(LANES)) dut (.*);

  // block list
  typedef struct {
    int plane;
    int x;
    int y;
    int wlog;
    int hlog;
    int spare_above;
    bit have_a;
  } block_t;

  typedef struct {
    int x;
    int y;
    int size;
    bit chroma;
  } node_t;

  block_t blocks[$];
  int narrow_count;
  int wide_count;

  function automatic int log2_size(int size);
    int value = 0;
    while ((4 << value) < size) begin
      value++;
    end
    return value;
  endfunction

  function automatic void add_block(int plane, int x, int y, int w, int h);
    block_t b;
    b.plane = plane;
    b.x = x;
    b.y = y;
    b.wlog = log2_size(w);
    b.hlog = log2_size(h);
    b.spare_above = $urandom_range(1023);
    b.have_a = $urandom_range(4) != 0;
    blocks.push_back(b);
    if (w == 4) begin
      narrow_count++;
    end
    else begin
      wide_count++;
    end
  endfunction

  function automatic void add_chroma(int x, int y, int size);
    add_block(1, x / 2, y / 2, size / 2, size / 2);
    add_block(2, x / 2, y / 2, size / 2, size / 2);
  endfunction

  // One coding block of a quad-tree leaf, with AV1's partitions into two or four parts
  function automatic void add_leaf(int x, int y, int size);
    int kind;
    if (size == 4) begin
      add_block(0, x, y, 4, 4);
      return;
    end
    kind = $urandom_range(size >= 16 ? 4 : 2);
    case (kind)
      0: add_block(0, x, y, size, size);
      1: begin
        add_block(0, x, y, size, size / 2);
        add_block(0, x, y + size / 2, size, size / 2);
      end
      2: begin
        add_block(0, x, y, size / 2, size);
        add_block(0, x + size / 2, y, size / 2, size);
      end
      3: begin
        for (int i = 0; i < 4; i++) begin
          add_block(0, x, y + i * size / 4, size, size / 4);
        end
      end
      default: begin
        for (int i = 0; i < 4; i++) begin
          add_block(0, x + i * size / 4, y, size / 4, size);
        end
      end
    endcase
    add_chroma(x, y, size);
  endfunction

  // Superblocks in raster order, quad splits in Z-order; split_percent sets the block sizes
  function automatic void make_tile(int width, int height, int superblock, int split_percent);
    node_t stack[$];
    node_t n;
    node_t c;
    blocks.delete();
    for (int sy = 0; sy < height; sy += superblock) begin
      for (int sx = 0; sx < width; sx += superblock) begin
        n.x = sx;
        n.y = sy;
        n.size = superblock;
        n.chroma = 1'b0;
        stack.push_back(n);
        while (stack.size() > 0) begin
          n = stack.pop_back();
          if (n.x >= width || n.y >= height) begin
            continue;
          end
          if (n.chroma) begin
            add_chroma(n.x, n.y, n.size);
          end
          else if (n.size > 64 || (n.size > 4 && $urandom_range(99) < split_percent)) begin
            if (n.size == 8) begin
              c = n;
              c.chroma = 1'b1;
              stack.push_back(c);
            end
            for (int q = 3; q >= 0; q--) begin
              c.x = n.x + (q % 2) * n.size / 2;
              c.y = n.y + (q / 2) * n.size / 2;
              c.size = n.size / 2;
              c.chroma = 1'b0;
              stack.push_back(c);
            end
          end
          else begin
            add_leaf(n.x, n.y, n.size);
          end
        end
      end
    end
  endfunction

  // reference: frame buffer and the history of every store position
  logic [SAMPLE_W-1:0] frame [3][FRAME_ROWS][FRAME_COLS];
  int unsigned history_value [POSITIONS][HISTORY];
  int unsigned history_mask [POSITIONS][HISTORY];
  longint history_time [POSITIONS][HISTORY];
  int history_head [POSITIONS];

  function automatic void record(int index, int unsigned value, int unsigned mask, longint time_stamp);
    int head = (history_head[index] + 1) % HISTORY;
    history_head[index] = head;
    history_value[index][head] = value;
    history_mask[index][head] = mask;
    history_time[index][head] = time_stamp;
  endfunction

  // A read accepted in cycle accepted must show the newest value written by cycle accepted - 2;
  // values written later are also accepted.
  function automatic bit agrees(int index, int unsigned value, longint accepted, int unsigned ignore = 0);
    int entry;
    for (int k = 0; k < HISTORY; k++) begin
      entry = (history_head[index] - k + HISTORY) % HISTORY;
      if (((value ^ history_value[index][entry]) & history_mask[index][entry] & ~ignore) == 0) begin
        return 1'b1;
      end
      if (history_time[index][entry] <= accepted - 2) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  function automatic int unsigned expected(int index, longint accepted);
    int entry;
    for (int k = 0; k < HISTORY; k++) begin
      entry = (history_head[index] - k + HISTORY) % HISTORY;
      if (history_time[index][entry] <= accepted - 2) begin
        return history_value[index][entry];
      end
    end
    return 0;
  endfunction

  function automatic int left_rows(int plane);
    return plane == 0 ? 128 : 64;
  endfunction

  // checks
  longint cycle;
  int checks;
  int errors;
  int reads_accepted;
  int reads_answered;
  int visibility_reads;
  int merge_visibility_reads;
  int dropped_valid;
  int merge_drops;
  bit drop_last;

  function automatic void check(string what, int index, int unsigned value, longint accepted,
                                int unsigned ignore = 0);
    checks++;
    if (!agrees(index, value, accepted, ignore)) begin
      errors++;
      if (errors <= 20) begin
        $display("error: cycle %0d %s index %0d accepted %0d: got %h expected %h", cycle, what, index, accepted,
                 value, expected(index, accepted));
      end
    end
  endfunction

  // source of the spare that each line spare and row corner entry holds, for the coverage counts
  localparam int FROM_NONE = 0;
  localparam int FROM_LEFT = 1;
  localparam int FROM_BEAT = 2;
  localparam int FROM_ABOVE = 3;
  localparam int FROM_NO_ABOVE = 4;
  localparam int FROM_ROW = 5;

  int spare_source [POSITIONS];
  int source_checks [6];

  // spare exports of the beat in the last cycle
  typedef struct {
    bit row;
    bit row_valid;
    int row_value;
    int row_source;
    bit line;
    bit line_known;
    int line_value;
    int line_source;
  } export_t;

  export_t export_due;
  int export_checks [6];
  int first_value;
  bit first_known;

  function automatic void check_export(string what, int expected_value, int value, int source);
    checks++;
    export_checks[source]++;
    if (value != expected_value) begin
      errors++;
      if (errors <= 20) begin
        $display("error: cycle %0d %s: got %h expected %h", cycle, what, value, expected_value);
      end
    end
  endfunction

  // beat record: frame buffer, then the store positions that the beat writes and its exports
  function automatic void record_beat(longint t);
    int plane = int'(rc_blk.plane);
    int x = int'(rc_blk.x);
    int y = int'(rc_blk.y);
    int w = 4 << rc_blk.wlog;
    int h = 4 << rc_blk.hlog;
    int row = y + int'(rc_row);
    int col = x + int'(rc_col);
    int rows = left_rows(plane);
    int left_index = LEFT_BASE_INDEX + plane * 128 + row % rows;
    int corner_index = CORNER_BASE + plane * 32 + (row % rows) / 4;
    int spare_index = SPARE_BASE + plane * FRAME_COLS / 4 + col / 4;
    int target = 4 * int'(pr_quad_x);
    int spare;
    int value;
    bit valid;
    export_due = '{default: 0};

    // The sample left of a bottom-row beat is the left column's, as it was before the beat, at the
    // first column, and the last lane of the beat before otherwise.
    if (int'(rc_row) == h - 1 && rc_col == 0) begin
      first_value = int'(history_value[left_index][history_head[left_index]]);
      first_known = history_mask[left_index][history_head[left_index]] != 0;
    end

    for (int i = 0; i < LANES; i++) begin
      frame[plane][row % FRAME_ROWS][col + i] = rc_data[SAMPLE_W*i +: SAMPLE_W];
    end

    // row corner store entry and export, at every fourth row of the right column
    if (int'(rc_col) + LANES == w) begin
      record(left_index, frame[plane][row % FRAME_ROWS][col + LANES - 1], 32'h3FF, t);
      if (rc_row % 4 == 0) begin
        if (rc_row == 0) begin
          valid = rc_blk.have_a;
          value = int'(rc_spare_above);
          export_due.row_source = valid ? FROM_ABOVE : FROM_NO_ABOVE;
        end
        else begin
          valid = 1'b1;
          value = int'(frame[plane][(row - 1) % FRAME_ROWS][col + LANES - 1]);
          export_due.row_source = FROM_ROW;
        end
        spare = (int'(valid) << 22) | (((x + w) & 12'hFFF) << 10) | value;
        record(corner_index, spare, 32'h7FFFFF, t);
        spare_source[corner_index] = export_due.row_source;
        export_due.row = 1'b1;
        export_due.row_valid = valid;
        export_due.row_value = value;
      end
    end

    // line samples, line spare and line export of a bottom-row beat
    if (int'(rc_row) == h - 1) begin
      for (int i = 0; i < LANES; i++) begin
        record(LINE_BASE + plane * FRAME_COLS + col + i, frame[plane][row % FRAME_ROWS][col + i], 32'h3FF, t);
      end
      value = rc_col == 0 ? first_value : int'(frame[plane][row % FRAME_ROWS][col - 1]);
      spare = (1 << 22) | (((y + h) & 12'hFFF) << 10) | value;
      record(spare_index, spare, (rc_col == 0 && !first_known) ? 32'hFFFC00 : 32'hFFFFFF, t);
      spare_source[spare_index] = (rc_col == 0 && !first_known) ? FROM_NONE : rc_col == 0 ? FROM_LEFT : FROM_BEAT;

      // the export for the block in preparation at column target, once its beat has passed
      if (x <= target && target <= col) begin
        export_due.line = 1'b1;
        export_due.line_known = target > x || first_known;
        export_due.line_value = target == x ? first_value : int'(frame[plane][row % FRAME_ROWS][target - 1]);
        export_due.line_source = target == x ? FROM_LEFT : FROM_BEAT;
      end
    end
  endfunction

  // Tile start: nothing is cleared, so every line sample, spare and corner entry becomes free
  // until the new tile writes it
  function automatic void record_clear(int pairs, longint t);
    for (int plane = 0; plane < 3; plane++) begin
      int columns = plane == 0 ? 16 * pairs : 16 * ((pairs + 1) / 2);
      for (int col = 0; col < columns; col++) begin
        record(LINE_BASE + plane * FRAME_COLS + col, 0, 0, t);
      end
      for (int unit_index = 0; unit_index < columns / 4; unit_index++) begin
        record(SPARE_BASE + plane * FRAME_COLS / 4 + unit_index, 0, 0, t);
        spare_source[SPARE_BASE + plane * FRAME_COLS / 4 + unit_index] = FROM_NONE;
      end
      for (int entry = 0; entry < 32; entry++) begin
        record(CORNER_BASE + plane * 32 + entry, 0, 0, t);
        spare_source[CORNER_BASE + plane * 32 + entry] = FROM_NONE;
      end
    end
  endfunction

  // A response read with gl_drop_spare high has the valid bit of every spare cleared, and its other
  // bits as usual.
  localparam int unsigned SPARE_VALID = 1 << 22;

  function automatic void check_line(int plane, int pair, logic [255:0] data, longint accepted, bit drop);
    int word;
    int index;
    int unsigned spare;
    for (int j = 0; j < 2; j++) begin
      word = 2 * pair + j;
      for (int s = 0; s < 8; s++) begin
        check("line sample", LINE_BASE + plane * FRAME_COLS + 8 * word + s, data[128*j+16*s +: SAMPLE_W], accepted);
      end
      for (int half = 0; half < 2; half++) begin
        spare = 0;
        for (int k = 0; k < 4; k++) begin
          spare |= int'(data[128*j+64*half+16*k+10 +: 6]) << (6 * k);
        end
        index = SPARE_BASE + plane * FRAME_COLS / 4 + 2 * word + half;
        if (drop) begin
          check("line spare, dropped", index, spare, accepted, SPARE_VALID);
          checks++;
          if ((spare & SPARE_VALID) != 0) begin
            errors++;
            if (errors <= 20) begin
              $display("error: cycle %0d line spare index %0d accepted %0d: valid bit kept with gl_drop_spare",
                       cycle, index, accepted);
            end
          end
          if ((expected(index, accepted) & SPARE_VALID) != 0) begin
            dropped_valid++;
          end
        end
        else begin
          check("line spare", index, spare, accepted);
          source_checks[spare_source[index]]++;
        end
      end
    end
  endfunction

  // read generator state
  localparam int AGES = 8;
  int tile_width;
  bit reads_on;
  bit sweep_on;
  bit sweep_done;
  int sweep_step;
  int sweep_pair;
  int gl_queue_plane[$];
  int gl_queue_pair[$];
  longint gl_queue_time[$];
  longint gl_queue_due[$];
  int gt_request_plane[2];
  int gt_request_group[2];
  int gs_request_plane[2];
  int gs_request_row[2];
  longint gl_fresh;
  longint gl_pending_since;
  longint longest_wait;
  bit gl_targeted;

  // beats of the last cycles, age 0 being the current one
  typedef struct {
    bit line;
    bit left;
    bit corner;
    bit narrow;
    int plane;
    int pair;
    int row;
    int group;
    int spare_index;
  } beat_info_t;

  beat_info_t beat_age[AGES];

  function automatic int pairs_of(int plane);
    return plane == 0 ? (tile_width + 15) / 16 : (tile_width / 2 + 15) / 16;
  endfunction

  function automatic int sweep_pairs();
    return pairs_of(0) + 2 * pairs_of(1);
  endfunction

  // monitor, checker and read generator
  always @(posedge clk) begin
    logic [1:0] next_plane;
    beat_info_t beat;
    int index;
    for (int a = AGES - 1; a > 0; a--) begin
      beat_age[a] = beat_age[a - 1];
    end
    beat = '{default: 0};
    if (rst) begin
      if (gl_ready) begin
        errors++;
        $display("error: cycle %0d gl_ready high in reset", cycle);
      end
      gl_queue_plane.delete();
      gl_queue_pair.delete();
      gl_queue_time.delete();
      gl_queue_due.delete();
      gl_valid <= 1'b1;
      gl_pending_since = cycle + 1;
      beat_age[0] = beat;
      export_due = '{default: 0};
    end
    else begin
      // spare exports of the beat in the last cycle
      if (export_due.row) begin
        check_export("row corner valid", int'(export_due.row_valid), int'(ns_row_valid), export_due.row_source);
        check_export("row corner", export_due.row_value, int'(ns_row_corner), export_due.row_source);
      end
      if (export_due.line && export_due.line_known) begin
        check_export("line corner", export_due.line_value, int'(ns_line_corner), export_due.line_source);
      end
      export_due = '{default: 0};

      if (rc_valid) begin
        record_beat(cycle);
        beat.plane = int'(rc_blk.plane);
        beat.narrow = rc_blk.wlog == 0;
        beat.line = int'(rc_row) == (4 << rc_blk.hlog) - 1;
        beat.pair = (int'(rc_blk.x) + int'(rc_col)) / 16;
        beat.left = int'(rc_col) + LANES == (4 << rc_blk.wlog);
        beat.row = (int'(rc_blk.y) + int'(rc_row)) % left_rows(beat.plane);
        beat.corner = beat.left && rc_row == 0;
        beat.group = int'(rc_blk.y) % left_rows(beat.plane);
        beat.spare_index = SPARE_BASE + beat.plane * FRAME_COLS / 4 + (int'(rc_blk.x) + int'(rc_col)) / 4;
      end
      beat_age[0] = beat;

      // The merge read of a 4-wide bottom row is captured three cycles after its beat, and must keep
      // the valid bit of the other half's spare even while gl_drop_spare is high.
      if (beat_age[3].line && beat_age[3].narrow && gl_drop_spare &&
          (history_value[beat_age[3].spare_index ^ 1][history_head[beat_age[3].spare_index ^ 1]] &
           SPARE_VALID) != 0) begin
        merge_drops++;
      end

      // line responses
      if (gl_rvalid) begin
        reads_answered++;
        if (gl_queue_plane.size() == 0) begin
          errors++;
          $display("error: cycle %0d response without a request", cycle);
        end
        else begin
          check_line(gl_queue_plane[0], gl_queue_pair[0], gl_rdata, gl_queue_time[0], drop_last);
          void'(gl_queue_plane.pop_front());
          void'(gl_queue_pair.pop_front());
          void'(gl_queue_time.pop_front());
          void'(gl_queue_due.pop_front());
        end
      end
      if (gl_queue_due.size() > 0 && gl_queue_due[0] < cycle) begin
        errors++;
        $display("error: cycle %0d response missing", cycle);
        void'(gl_queue_plane.pop_front());
        void'(gl_queue_pair.pop_front());
        void'(gl_queue_time.pop_front());
        void'(gl_queue_due.pop_front());
      end

      // left column and row corner responses to the reads of the last cycle
      for (int r = 0; r < 16; r++) begin
        check("left", LEFT_BASE_INDEX + gt_request_plane[1] * 128 +
              (16 * gt_request_group[1] + r) % left_rows(gt_request_plane[1]), gt_data[SAMPLE_W*r +: SAMPLE_W],
              cycle - 1);
      end
      index = CORNER_BASE + gs_request_plane[1] * 32 + (gs_request_row[1] % left_rows(gs_request_plane[1])) / 4;
      check("corner", index, gs_data, cycle - 1);
      source_checks[spare_source[index]]++;


      // line requests
      if (gl_valid && gl_ready) begin
        reads_accepted++;
        gl_queue_plane.push_back(int'(gl_plane));
        gl_queue_pair.push_back(int'(gl_pair));
        gl_queue_time.push_back(cycle);
        gl_queue_due.push_back(cycle + 3);
        if (gl_targeted && gl_fresh == cycle) begin
          visibility_reads++;
        end
        for (int a = 2; a < AGES; a++) begin
          if (beat_age[a].line && beat_age[a].narrow && beat_age[a].plane == int'(gl_plane) &&
              beat_age[a].pair == int'(gl_pair)) begin
            merge_visibility_reads++;
            break;
          end
        end
      end
      // A run of 4x4 blocks with no gap merges every fourth cycle and holds reads for the whole run.
      if (gl_valid && !gl_ready && cycle - gl_pending_since > 2000) begin
        errors++;
        $display("error: cycle %0d line read held for 2000 cycles", cycle);
        gl_pending_since = cycle;
      end
      if (gl_valid && gl_ready && cycle - gl_pending_since > longest_wait) begin
        longest_wait = cycle - gl_pending_since;
      end
      if (!gl_valid || gl_ready) begin
        gl_pending_since = cycle + 1;
        gl_fresh = cycle + 1;
        gl_targeted = 1'b0;
        if (sweep_on) begin
          gl_valid <= sweep_pair < sweep_pairs();
          if (sweep_pair < pairs_of(0)) begin
            gl_plane <= 2'd0;
            gl_pair <= 8'(sweep_pair);
          end
          else if (sweep_pair < pairs_of(0) + pairs_of(1)) begin
            gl_plane <= 2'd1;
            gl_pair <= 8'(sweep_pair - pairs_of(0));
          end
          else begin
            gl_plane <= 2'd2;
            gl_pair <= 8'(sweep_pair - pairs_of(0) - pairs_of(1));
          end
          if (sweep_pair < sweep_pairs()) begin
            sweep_pair++;
          end
        end
        else if (reads_on && beat_age[1].line && beat_age[1].pair < pairs_of(beat_age[1].plane) &&
                 $urandom_range(3) != 0) begin
          // the pair that the beat of the last cycle wrote, read two cycles after that beat
          gl_valid <= 1'b1;
          gl_plane <= 2'(beat_age[1].plane);
          gl_pair <= 8'(beat_age[1].pair);
          gl_targeted = 1'b1;
        end
        else if (reads_on && $urandom_range(3) != 0) begin
          next_plane = 2'($urandom_range(2));
          gl_valid <= 1'b1;
          gl_plane <= next_plane;
          gl_pair <= 8'($urandom_range(pairs_of(int'(next_plane)) - 1));
        end
        else begin
          gl_valid <= 1'b0;
        end
      end

      // left column and row corner requests
      gt_request_plane[1] = gt_request_plane[0];
      gt_request_group[1] = gt_request_group[0];
      gs_request_plane[1] = gs_request_plane[0];
      gs_request_row[1] = gs_request_row[0];
      if (sweep_on) begin
        gt_request_plane[0] = sweep_step % 3;
        gt_request_group[0] = (sweep_step / 3) % 8;
        gs_request_plane[0] = sweep_step % 3;
        gs_request_row[0] = 4 * ((sweep_step / 3) % 32);
        sweep_step++;
        if (sweep_step >= 3 * 32 && sweep_pair >= sweep_pairs() && gl_queue_plane.size() == 0) begin
          sweep_done = 1'b1;
        end
      end
      else begin
        if (beat_age[1].left && $urandom_range(1) == 0) begin
          gt_request_plane[0] = beat_age[1].plane;
          gt_request_group[0] = beat_age[1].row / 16;
        end
        else begin
          gt_request_plane[0] = $urandom_range(2);
          gt_request_group[0] = $urandom_range(left_rows(gt_request_plane[0]) / 16 - 1);
        end
        if (beat_age[1].corner && $urandom_range(1) == 0) begin
          gs_request_plane[0] = beat_age[1].plane;
          gs_request_row[0] = beat_age[1].group;
        end
        else begin
          gs_request_plane[0] = $urandom_range(2);
          gs_request_row[0] = $urandom_range(left_rows(gs_request_plane[0]) - 1);
        end
      end
      gt_plane <= 2'(gt_request_plane[0]);
      gt_group <= 3'(gt_request_group[0]);
      gs_plane <= 2'(gs_request_plane[0]);
      gs_row <= 7'(gs_request_row[0]);
    end

    // spare drop, sampled by the store in the cycle before the response
    drop_last = gl_drop_spare;
    gl_drop_spare <= 1'($urandom_range(1));
    cycle++;
  end

  // bus driver, on the falling edge
  task automatic idle_cycles(int count);
    rc_valid = 1'b0;
    repeat (count) begin
      pr_quad_x = (COORD_W - 2)'($urandom_range(1023));
      @(negedge clk);
    end
  endtask

  task automatic send_tile(int idle_percent);
    int w;
    int h;
    block_t b;
    foreach (blocks[i]) begin
      b = blocks[i];
      w = 4 << b.wlog;
      h = 4 << b.hlog;
      for (int row = 0; row < h; row++) begin
        for (int col = 0; col < w; col += LANES) begin
          while ($urandom_range(99) < idle_percent) begin
            rc_valid = 1'b0;
            @(negedge clk);
          end
          rc_valid = 1'b1;
          rc_seq = 2'(i);
          rc_blk = '0;
          rc_blk.plane = 2'(b.plane);
          rc_blk.x = 12'(b.x);
          rc_blk.y = 12'(b.y);
          rc_blk.wlog = 3'(b.wlog);
          rc_blk.hlog = 3'(b.hlog);
          rc_blk.have_a = b.have_a;
          rc_row = 6'(row);
          rc_col = 6'(col);
          rc_last = row == h - 1 && col == w - LANES;
          for (int l = 0; l < LANES; l++) begin
            rc_data[SAMPLE_W*l +: SAMPLE_W] = 10'($urandom_range(1023));
          end
          rc_spare_above = 10'(b.spare_above);
          // the block in preparation mostly lies under the columns that the beat has passed
          if ($urandom_range(1) == 0) begin
            pr_quad_x = (COORD_W - 2)'($urandom_range((b.x + col) / 4, b.x / 4));
          end
          else begin
            pr_quad_x = (COORD_W - 2)'($urandom_range(1023));
          end
          @(negedge clk);
        end
      end
    end
    rc_valid = 1'b0;
  endtask

  task automatic tile_clear(int width);
    tile_width = width;
    record_clear((width + 15) / 16, cycle);
    @(negedge clk);
  endtask

  task automatic sweep;
    reads_on = 1'b0;
    idle_cycles(8);
    sweep_step = 0;
    sweep_pair = 0;
    sweep_done = 1'b0;
    sweep_on = 1'b1;
    while (!sweep_done) begin
      @(negedge clk);
    end
    sweep_on = 1'b0;
    idle_cycles(8);
  endtask

  task automatic run_tile(int width, int height, int superblock, int split_percent, int idle_percent);
    reads_on = 1'b0;
    idle_cycles(6);
    tile_clear(width);
    sweep();
    make_tile(width, height, superblock, split_percent);
    $display("tile %0d x %0d, superblock %0d: %0d blocks", width, height, superblock, blocks.size());
    reads_on = 1'b1;
    send_tile(idle_percent);
    sweep();
  endtask

  initial begin
    rst = 1'b1;
    scan_en = 1'b0;
    rc_valid = 1'b0;
    pr_quad_x = '0;
    gl_valid = 1'b0;
    gl_drop_spare = 1'b0;
    gl_plane = '0;
    gl_pair = '0;
    gt_plane = '0;
    gt_group = '0;
    gs_plane = '0;
    gs_row = '0;
    reads_on = 1'b0;
    sweep_on = 1'b0;
    tile_width = 64;
    for (int i = 0; i < POSITIONS; i++) begin
      spare_source[i] = FROM_NONE;
      history_head[i] = 0;
      for (int k = 0; k < HISTORY; k++) begin
        history_value[i][k] = 0;
        history_mask[i][k] = 0;
        history_time[i][k] = -100;
      end
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    run_tile(256, 192, 64, 55, 20);
    run_tile(256, 128, 128, 70, 0);
    run_tile(4096, 64, 64, 40, 5);
    run_tile(200, 128, 64, 85, 10);

    repeat (10) @(negedge clk);
    if (reads_accepted != reads_answered) begin
      errors++;
      $display("error: %0d line reads accepted, %0d answered", reads_accepted, reads_answered);
    end
    $display("blocks 4 wide %0d, wider %0d", narrow_count, wide_count);
    $display("line reads %0d, of them %0d two cycles after the beat, %0d after a merge, longest wait %0d",
             reads_accepted, visibility_reads, merge_visibility_reads, longest_wait);
    $display("dropped responses with a valid spare %0d, merges under a drop %0d", dropped_valid, merge_drops);
    if (dropped_valid == 0 || merge_drops == 0) begin
      errors++;
      $display("error: no response or merge met a valid spare under gl_drop_spare");
    end
    $display("line spares checked from the left column %0d, from the beat before %0d", source_checks[FROM_LEFT],
             source_checks[FROM_BEAT]);
    $display("row corner entries checked from the top row %0d, without have_a %0d, from the row above %0d",
             source_checks[FROM_ABOVE], source_checks[FROM_NO_ABOVE], source_checks[FROM_ROW]);
    $display("exports checked: line corner from the left column %0d, from a beat %0d; row corner from the top row %0d, without have_a %0d, from the row above %0d",
             export_checks[FROM_LEFT], export_checks[FROM_BEAT], export_checks[FROM_ABOVE],
             export_checks[FROM_NO_ABOVE], export_checks[FROM_ROW]);
    for (int k = FROM_LEFT; k <= FROM_ROW; k++) begin
      if (source_checks[k] == 0 || export_checks[k] == 0) begin
        errors++;
        $display("error: no store read or export checked a spare of source %0d", k);
      end
    end
    $display("nbr_store: %0d checks, %0d errors", checks, errors);
    if (errors > 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "nbr_store failed");
    end
    $display("PASS nbr_store");
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
