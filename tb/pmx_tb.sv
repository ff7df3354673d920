module pmx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ITEMS = 8192;
  localparam int MAX_FACES = 4096;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_PRIMS = 16384;
  localparam int MAX_EXPECTED = 2 * MAX_PRIMS;
  localparam int MAX_CONFIG = 64;
  localparam int SLOTS = 12;
  localparam int CREDIT_FIFO = 1024;
  localparam int ERROR_LIMIT = 12;
  localparam int OPEN_GATE = 1 << 30;
  localparam real CFG_HALF_NS = 2.5;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_RASTER = 6'h01;
  localparam logic [5:0] ADDR_SNAP = 6'h02;
  localparam logic [5:0] ADDR_LINE_WIDTH = 6'h03;
  localparam logic [5:0] ADDR_OFFSET_FACTOR = 6'h04;
  localparam logic [5:0] ADDR_OFFSET_UNITS = 6'h05;
  localparam logic [5:0] ADDR_CREDIT_LIMIT = 6'h06;
  localparam logic [5:0] ADDR_ERROR = 6'h07;
  localparam logic [5:0] ADDR_FACE_COUNT = 6'h08;
  localparam logic [5:0] ADDR_CULL_COUNT = 6'h09;
  localparam logic [5:0] ADDR_PRIM_COUNT = 6'h0A;
  localparam logic [5:0] ADDR_STATUS = 6'h0B;

  localparam logic [31:0] ID_VALUE = 32'h504D_0C01;
  localparam logic [31:0] STATUS_IDLE = 32'h0004_0000;
  localparam logic [31:0] ERROR_CREDIT_UNDERFLOW = 32'h0000_0010;
  localparam logic [31:0] ERROR_CREDIT_LIMIT = 32'h0000_0020;
  localparam logic [39:0] CONFIG_END = 40'hFF_FFFF_FFFF;
  localparam logic [39:0] CONFIG_UNSET = 40'hFE_FEFE_FEFE;

  typedef enum int {
    CREDIT_AT_ONCE,
    CREDIT_RANDOM,
    CREDIT_STOP,
    CREDIT_ALIGNED,
    CREDIT_SLOW
  } credit_mode_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic vl_valid = 1'b0;
  wire vl_ready;
  logic [1:0] vl_write = '0;
  logic [9:0] vl_slot = '0;
  logic [159:0] vl_vertex = '0;
  logic fl_valid = 1'b0;
  wire fl_ready;
  logic [31:0] fl_face = '0;
  wire [1:0] pr_valid;
  wire [511:0] pr_data;
  logic [1:0] pr_credit = '0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [5:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_req_drive = 1'b0;
  logic cfg_write_drive = 1'b0;
  logic [5:0] cfg_addr_drive = '0;
  logic [31:0] cfg_wdata_drive = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  pmx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .vl_valid  (vl_valid),
    .vl_ready  (vl_ready),
    .vl_write  (vl_write),
    .vl_slot   (vl_slot),
    .vl_vertex (vl_vertex),
    .fl_valid  (fl_valid),
    .fl_ready  (fl_ready),
    .fl_face   (fl_face),
    .pr_valid  (pr_valid),
    .pr_data   (pr_data),
    .pr_credit (pr_credit),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real period_ns = 1.0;
  real cfg_phase_ns = 1.618;
  int seed = 1;
  string test_name = "";
  int cycle = 0;
  int cycle_limit = 100000;

  // results
  int error_count = 0;
  int group_error_start = 0;
  string group_name = "";
  bit finished = 1'b0;

  // case files
  logic [191:0] item_file [MAX_ITEMS];
  logic [255:0] prims0_file [MAX_PRIMS];
  logic [255:0] prims1_file [MAX_PRIMS];
  logic [3:0] counts_file [MAX_FACES];
  logic [39:0] config_file [MAX_CONFIG + 1];
  logic [31:0] errors_file [1];

  // loaded case
  string case_name = "";
  int beat_total = 0;
  int face_total = 0;
  logic [171:0] beat_item [MAX_BEATS];
  int beat_dep [MAX_BEATS];
  logic [31:0] face_item [MAX_FACES];
  int face_dep [MAX_FACES];
  int face_prims [2][MAX_FACES];
  int prim_start [2][MAX_FACES + 1];
  logic [5:0] config_address [2][MAX_CONFIG];
  logic [31:0] config_data [2][MAX_CONFIG];
  int config_length [2];
  logic [31:0] case_errors = '0;

  // producer
  bit stream_active = 1'b0;
  int beats_accepted = 0;
  int faces_accepted = 0;
  int beat_shown = -1;
  int face_shown = -1;
  int face_gate = OPEN_GATE;
  int beat_gate = OPEN_GATE;
  bit beat_force = 1'b0;
  int gap_limit = 0;
  int beat_gap_index = -1;
  int beat_gap_left = 0;
  int face_gap_index = -1;
  int face_gap_left = 0;
  int face_cycle [MAX_FACES];
  int beat_cycle [MAX_BEATS];
  int beat_first_cycle = 0;
  bit face_dropped [MAX_FACES];
  bit slot_written [SLOTS];
  logic [31:0] tracked_errors = '0;

  // expected primitives
  logic [255:0] expect_prim [MAX_EXPECTED];
  int expect_face [MAX_EXPECTED];
  int expect_total = 0;
  int received_total = 0;
  int prim_cycle [MAX_EXPECTED];
  int first_variant = 0;
  int second_variant = 0;
  int boundary_face = OPEN_GATE;
  int mismatch_count = 0;

  // rasterizer credits
  credit_mode_t credit_mode = CREDIT_AT_ONCE;
  int credit_due [CREDIT_FIFO];
  int credit_head = 0;
  int credit_tail = 0;
  int credit_last_due = 0;
  int credit_delay_limit = 0;
  int credit_hold_until = 0;
  int credit_limit_check = 32;
  logic [1:0] credit_inject = 2'b00;
  int slow_interval = 6;
  int slow_count = 0;
  int aligned_idle = 0;
  int credits_in_send_cycles = 0;
  int stop_at [4];
  int stop_length [4];
  int stop_count = 0;
  int stop_next = 0;

  // register model
  logic [31:0] shadow [64];
  logic [31:0] error_expect = '0;
  int credit_limit = 32;
  int count_faces = 0;
  int count_culled = 0;
  int count_prims = 0;

  // watchdog
  logic [7:0] reset_low_history = 8'h00;
  // set once the power-on reset has reached the core; outputs before it are not judged, since
  // the netlist's registers start from random values in gate-level runs
  bit reset_reached = 1'b0;
  int watch_hang = 0;
  int watch_link = 0;
  int quiet_cycles = 0;
  int beat_wait = 0;
  int face_wait = 0;

  // configuration monitor
  logic cfg_ack_before = 1'b0;
  logic cfg_req_before = 1'b0;
  logic cfg_write_before = 1'b0;
  int cfg_settle = 4;
  bit cfg_ack_forbidden = 1'b0;
  int cfg_raise_cycle = 0;

  // xorshift generator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int random_below(int bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (bound <= 0) begin
      return 0;
    end
    return int'(random_state % bound);
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic string primitive_text(logic [255:0] prim);
    return $sformatf("kind %0d index %0d tag %03h data %064h", prim[1:0], prim[3:2], prim[15:4], prim);
  endfunction

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("RUN %s: %0d errors at cycle %0d", test_name, error_count, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR [%s] cycle %0d: %s", group_name, cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("ERROR [%s] error limit reached, stopping", group_name);
      finish_bench();
    end
  endtask

  task automatic fatal(string message);
    fail(message);
    $display("SUMMARY %-34s FAIL (stopped)", group_name);
    finish_bench();
  endtask

  task automatic group_begin(string name);
    group_name = name;
    group_error_start = error_count;
  endtask

  task automatic group_end(string detail);
    int errors = error_count - group_error_start;
    if (errors == 0) begin
      $display("SUMMARY %-34s pass  %s", group_name, detail);
    end else begin
      $display("SUMMARY %-34s FAIL  %0d errors, %s", group_name, errors, detail);
    end
  endtask

  function automatic int face_variant(int f);
    return f < boundary_face ? first_variant : second_variant;
  endfunction

  // monitor
  task automatic take_face();
    int index = faces_accepted;
    bit out_of_range = 1'b0;
    bit unwritten = 1'b0;
    int slot;
    if (!stream_active || index >= face_total || fl_face != face_item[index] || face_shown != index) begin
      fail($sformatf("face handshake the bench did not expect (face %0d, shown %0d)", index, face_shown));
    end
    for (int k = 0; k < 3; k++) begin
      slot = int'(fl_face[5 * k +: 5]);
      if (slot >= SLOTS) begin
        out_of_range = 1'b1;
      end else if (!slot_written[slot]) begin
        unwritten = 1'b1;
      end
    end
    if (out_of_range) begin
      tracked_errors |= 32'h2;
    end else if (unwritten) begin
      tracked_errors |= 32'h4;
    end
    if (index < MAX_FACES) begin
      face_dropped[index] = out_of_range || unwritten;
      face_cycle[index] = cycle;
    end
    faces_accepted++;
  endtask

  task automatic take_beat();
    int slot;
    if (!stream_active || beats_accepted >= beat_total || beat_shown != beats_accepted) begin
      fail($sformatf("beat handshake the bench did not expect (beat %0d, shown %0d)", beats_accepted, beat_shown));
    end
    for (int v = 0; v < 2; v++) begin
      if (vl_write[v]) begin
        slot = int'(vl_slot[5 * v +: 5]);
        if (slot >= SLOTS) begin
          tracked_errors |= 32'h1;
        end else begin
          slot_written[slot] = 1'b1;
        end
      end
    end
    if (vl_write == 2'b11 && vl_slot[4:0] == vl_slot[9:5] && int'(vl_slot[4:0]) < SLOTS) begin
      tracked_errors |= 32'h8;
    end
    if (beats_accepted == 0) begin
      beat_first_cycle = cycle;
    end
    if (beats_accepted < MAX_BEATS) begin
      beat_cycle[beats_accepted] = cycle;
    end
    beats_accepted++;
  endtask

  task automatic take_prim(logic [255:0] prim);
    int index = received_total;
    if (index >= expect_total) begin
      fail($sformatf("%s: primitive %0d beyond the %0d expected: %s", case_name, index, expect_total, primitive_text(prim)));
    end else if (prim != expect_prim[index]) begin
      mismatch_count++;
      if (mismatch_count <= 3) begin
        fail($sformatf("%s: primitive %0d of face %0d (variant %0d) differs\n  expected %s\n  received %s", case_name,
                       index, expect_face[index], face_variant(expect_face[index]), primitive_text(expect_prim[index]),
                       primitive_text(prim)));
      end else begin
        error_count++;
      end
    end
    if (index < MAX_EXPECTED) begin
      prim_cycle[index] = cycle;
    end
    received_total++;
    credit_last_due = max_int(credit_last_due, cycle + random_below(credit_delay_limit + 1));
    credit_due[credit_tail % CREDIT_FIFO] = credit_last_due;
    credit_tail++;
  endtask

  always @(posedge clk) begin
    logic [1:0] credit_sample;
    int returned;
    bit moved;
    bit busy;
    credit_sample = pr_credit;
    cycle = cycle + 1;
    reset_low_history = {reset_low_history[6:0], ~rst_n};
    moved = 1'b0;

    // ports closed from one cycle after the reset reaches the core
    if (reset_low_history[3] && reset_low_history[4] && (vl_ready || fl_ready || pr_valid != 2'b00)) begin
      fail($sformatf("port open while the core is in reset: vl_ready %b fl_ready %b pr_valid %b", vl_ready, fl_ready,
                     pr_valid));
    end
    if (reset_low_history[3] && reset_low_history[4]) begin
      reset_reached = 1'b1;
    end
    if (reset_reached && pr_valid == 2'b10) begin
      fail("pr_valid is 2'b10");
    end

    // a beat accepted with a face counts after it
    if (fl_valid && fl_ready) begin
      take_face();
      moved = 1'b1;
    end
    if (vl_valid && vl_ready) begin
      take_beat();
      moved = 1'b1;
    end

    // rasterizer
    if (rst_n) begin
      if (pr_valid != 2'b00 && credit_sample != 2'b00) begin
        credits_in_send_cycles++;
      end
      if (pr_valid[0]) begin
        take_prim(pr_data[255:0]);
        moved = 1'b1;
      end
      if (pr_valid[1]) begin
        take_prim(pr_data[511:256]);
        moved = 1'b1;
      end
      if (pr_valid != 2'b00 && credit_tail - credit_head > credit_limit_check) begin
        fail($sformatf("%0d primitives outstanding, CREDIT_LIMIT %0d", credit_tail - credit_head, credit_limit_check));
      end
      returned = min_int(int'(credit_sample[0]) + int'(credit_sample[1]), credit_tail - credit_head);
      credit_head += returned;
      if (stop_next < stop_count && received_total >= stop_at[stop_next]) begin
        credit_hold_until = cycle + stop_length[stop_next];
        stop_next++;
      end
    end else begin
      credit_head = credit_tail;
    end

    // watchdog
    if (watch_hang > 0 && stream_active && credit_mode != CREDIT_STOP && credit_mode != CREDIT_SLOW &&
        cycle > credit_hold_until + 64) begin
      busy = beats_accepted < beat_total || faces_accepted < face_total || received_total < expect_total;
      quiet_cycles = moved || !busy ? 0 : quiet_cycles + 1;
      beat_wait = vl_valid && !vl_ready ? beat_wait + 1 : 0;
      face_wait = fl_valid && !fl_ready ? face_wait + 1 : 0;
      if (quiet_cycles > watch_hang) begin
        fatal($sformatf("%s: no transfer on any link for %0d cycles: beats %0d/%0d, faces %0d/%0d, primitives %0d/%0d",
                        case_name, quiet_cycles, beats_accepted, beat_total, faces_accepted, face_total,
                        received_total, expect_total));
      end
      if (beat_wait > watch_link) begin
        fatal($sformatf("%s: vertex link stuck for %0d cycles at beat %0d, faces accepted %0d", case_name, beat_wait,
                        beats_accepted, faces_accepted));
      end
      if (face_wait > watch_link) begin
        fatal($sformatf("%s: face link stuck for %0d cycles at face %0d, beats accepted %0d", case_name, face_wait,
                        faces_accepted, beats_accepted));
      end
    end else begin
      quiet_cycles = 0;
      beat_wait = 0;
      face_wait = 0;
    end
    if (cycle > cycle_limit) begin
      fatal($sformatf("run exceeded %0d cycles", cycle_limit));
    end
  end

  // credit timing (interface document, section Primitive link): at each edge the block sends at most
  // CREDIT_LIMIT less the primitives sent at earlier edges plus the credits returned four or more edges
  // earlier, and with the pipeline empty and the limit not written exactly the smallest of two, the
  // primitives waiting and that count. The bound is judged at every edge out of reset, with the larger of the
  // old and the new limit while a CREDIT_LIMIT write is in flight; the exact count only while drain_check is
  // set. The history counts from the last reset, and credits beyond the outstanding count are left out, as
  // the block ignores them.
  localparam int CREDIT_LAG = 4;
  bit drain_check = 1'b0;
  int drain_limit = 32;
  int drain_waiting = 0;
  int drain_edges = 0;
  int drain_misses = 0;
  int bound_misses = 0;
  int link_edge = 8;
  int link_sent = 0;
  int link_credited = 0;
  int link_credit_history [8];

  always @(posedge clk) begin
    int sends;
    int credits;
    int allowed;
    int expected;
    sends = int'(pr_valid[0]) + int'(pr_valid[1]);
    credits = min_int(int'(pr_credit[0]) + int'(pr_credit[1]), link_sent - link_credited);
    if (!rst_n) begin
      link_sent = 0;
      link_credited = 0;
      for (int i = 0; i < 8; i++) begin
        link_credit_history[i] = 0;
      end
    end else begin
      // link_credit_history[e % 8] holds the credits returned at edges before e
      allowed = credit_limit_check - link_sent + link_credit_history[(link_edge - CREDIT_LAG + 1) % 8];
      if (sends > max_int(allowed, 0)) begin
        bound_misses++;
        if (bound_misses <= 3) begin
          fail($sformatf("%0d primitives sent with %0d allowed by CREDIT_LIMIT %0d", sends, allowed, credit_limit_check));
        end
      end
      if (drain_check) begin
        allowed = drain_limit - link_sent + link_credit_history[(link_edge - CREDIT_LAG + 1) % 8];
        expected = min_int(2, min_int(drain_waiting, max_int(allowed, 0)));
        drain_edges++;
        if (sends != expected) begin
          drain_misses++;
          if (drain_misses <= 3) begin
            fail($sformatf("%0d primitives sent with %0d waiting and %0d allowed by CREDIT_LIMIT %0d", sends,
                           drain_waiting, allowed, drain_limit));
          end
        end
        drain_waiting -= sends;
      end
      link_sent += sends;
      link_credited += credits;
    end
    link_edge++;
    link_credit_history[link_edge % 8] = link_credited;
  end

  // producer and rasterizer drive on the falling edge
  task automatic drive_vertex_link();
    logic [171:0] beat;
    if (!stream_active || beats_accepted >= beat_total) begin
      vl_valid = 1'b0;
      return;
    end
    if (vl_valid && beat_shown == beats_accepted) begin
      return;
    end
    vl_valid = 1'b0;
    if (beats_accepted >= beat_gate) begin
      return;
    end
    if (beat_gap_index != beats_accepted) begin
      beat_gap_index = beats_accepted;
      beat_gap_left = gap_limit > 0 && random_below(2) == 0 ? 1 + random_below(gap_limit) : 0;
    end
    if (!beat_force && faces_accepted < beat_dep[beats_accepted]) begin
      return;
    end
    if (beat_gap_left > 0) begin
      beat_gap_left--;
      return;
    end
    beat = beat_item[beats_accepted];
    vl_write = beat[171:170];
    vl_slot = beat[169:160];
    vl_vertex = beat[159:0];
    vl_valid = 1'b1;
    beat_shown = beats_accepted;
  endtask

  task automatic drive_face_link();
    if (!stream_active || faces_accepted >= face_total) begin
      fl_valid = 1'b0;
      return;
    end
    if (fl_valid && face_shown == faces_accepted) begin
      return;
    end
    fl_valid = 1'b0;
    if (faces_accepted >= face_gate) begin
      return;
    end
    if (face_gap_index != faces_accepted) begin
      face_gap_index = faces_accepted;
      face_gap_left = gap_limit > 0 && random_below(2) == 0 ? 1 + random_below(gap_limit) : 0;
    end
    if (beats_accepted < face_dep[faces_accepted]) begin
      return;
    end
    if (face_gap_left > 0) begin
      face_gap_left--;
      return;
    end
    fl_face = face_item[faces_accepted];
    fl_valid = 1'b1;
    face_shown = faces_accepted;
  endtask

  task automatic drive_credits();
    int available = credit_tail - credit_head;
    int count = 0;
    if (!rst_n) begin
      pr_credit = 2'b00;
      return;
    end
    if (credit_inject != 2'b00) begin
      pr_credit = credit_inject;
      credit_inject = 2'b00;
      return;
    end
    if (cycle >= credit_hold_until) begin
      case (credit_mode)
        CREDIT_AT_ONCE: begin
          count = min_int(2, available);
        end
        CREDIT_RANDOM: begin
          while (count < 2 && count < available && credit_due[(credit_head + count) % CREDIT_FIFO] <= cycle) begin
            count++;
          end
        end
        CREDIT_ALIGNED: begin
          // return credits in cycles that carry a send, or after three idle cycles
          if (pr_valid != 2'b00 || aligned_idle >= 3) begin
            count = min_int(2, available);
          end
          aligned_idle = available > 0 && count == 0 ? aligned_idle + 1 : 0;
        end
        CREDIT_SLOW: begin
          slow_count++;
          if (slow_count >= slow_interval && available > 0) begin
            count = 1;
            slow_count = 0;
          end
        end
        default: begin
          count = 0;
        end
      endcase
    end
    if (count == 2) begin
      pr_credit = 2'b11;
    end else if (count == 1) begin
      pr_credit = credit_mode == CREDIT_RANDOM && random_below(2) == 1 ? 2'b10 : 2'b01;
    end else begin
      pr_credit = 2'b00;
    end
  endtask

  always @(negedge clk) begin
    drive_vertex_link();
    drive_face_link();
    drive_credits();
  end

  // configuration request drive
  // the program sets the request mid-cycle and this process applies it at the falling edge.
  // logic that reads a variable written from a class method is not re-evaluated in
  // simulation, so the ports are written here.
  always @(negedge clk_cfg) begin
    cfg_req <= cfg_req_drive;
    cfg_write <= cfg_write_drive;
    cfg_addr <= cfg_addr_drive;
    cfg_wdata <= cfg_wdata_drive;
  end

  // configuration handshake
  // outputs are sampled a quarter period after the clk_cfg edge, clear of the flops' update
  always @(posedge clk_cfg) begin
    #(CFG_HALF_NS / 2.0);
    if (!rst_cfg_n) begin
      cfg_settle = 4;
    end else if (cfg_settle > 0) begin
      cfg_settle--;
    end else begin
      if (cfg_ack && !cfg_ack_before && !cfg_req_before) begin
        fail("cfg_ack rose without a request");
      end
      if (!cfg_ack && cfg_ack_before && cfg_req_before) begin
        fail("cfg_ack fell while cfg_req was held");
      end
      if (cfg_ack && cfg_write_before && cfg_rdata != 32'h0) begin
        fail($sformatf("cfg_rdata %08h after a write", cfg_rdata));
      end
    end
    if (cfg_ack_forbidden && cfg_ack) begin
      fail("abandoned write acknowledged");
    end
    cfg_ack_before = cfg_ack;
    cfg_req_before = cfg_req;
    cfg_write_before = cfg_write;
  end

  // the program runs as class methods so that Verilator compiles each task once instead of inlining every call
  class test_program;

    // program timing points sit a quarter period after the rising edge
    task automatic step(int cycles = 1);
      repeat (cycles) @(posedge clk);
      #(period_ns / 4.0);
    endtask

    // case loading
    task automatic require_file(string path);
      int handle = $fopen(path, "r");
      if (handle == 0) begin
        fatal($sformatf("missing case file %s", path));
      end
      $fclose(handle);
    endtask

    task automatic load_counts(string path, int variant);
      int total = 0;
      for (int i = 0; i < MAX_FACES; i++) begin
        counts_file[i] = 4'hF;
      end
      require_file(path);
      $readmemh(path, counts_file);
      prim_start[variant][0] = 0;
      for (int f = 0; f < face_total; f++) begin
        if (counts_file[f] > 4'd3) begin
          fatal($sformatf("%s: line %0d is missing or above 3", path, f + 1));
        end
        face_prims[variant][f] = int'(counts_file[f]);
        total += face_prims[variant][f];
        prim_start[variant][f + 1] = total;
      end
      if (counts_file[face_total] != 4'hF) begin
        fatal($sformatf("%s has more lines than the case has faces (%0d)", path, face_total));
      end
      if (total > MAX_PRIMS) begin
        fatal($sformatf("%s: %0d primitives exceed the bench's %0d", path, total, MAX_PRIMS));
      end
    endtask

    task automatic check_prims(string path, int variant);
      logic [255:0] prim;
      for (int p = 0; p < prim_start[variant][face_total]; p++) begin
        prim = variant == 0 ? prims0_file[p] : prims1_file[p];
        if (prim[1:0] == 2'd3) begin
          fatal($sformatf("%s: line %0d is missing or has kind 3", path, p + 1));
        end
      end
    endtask

    task automatic load_config(string path, int variant);
      int length = 0;
      for (int i = 0; i <= MAX_CONFIG; i++) begin
        config_file[i] = CONFIG_UNSET;
      end
      require_file(path);
      $readmemh(path, config_file);
      while (config_file[length] != CONFIG_END) begin
        if (config_file[length] == CONFIG_UNSET || length == MAX_CONFIG) begin
          fatal($sformatf("%s has no end line", path));
        end
        config_address[variant][length] = config_file[length][37:32];
        config_data[variant][length] = config_file[length][31:0];
        length++;
      end
      config_length[variant] = length;
    endtask

    task automatic load_case(string name);
      string base = {"tests/cases/", name, "/"};
      int item = 0;
      logic [191:0] record;
      case_name = name;
      for (int i = 0; i < MAX_ITEMS; i++) begin
        item_file[i] = '1;
      end
      for (int i = 0; i < MAX_PRIMS; i++) begin
        prims0_file[i] = '1;
        prims1_file[i] = '1;
      end
      errors_file[0] = '1;

      require_file({base, "items.hex"});
      $readmemh({base, "items.hex"}, item_file);
      beat_total = 0;
      face_total = 0;
      forever begin
        if (item == MAX_ITEMS) begin
          fatal($sformatf("%sitems.hex has no end record", base));
        end
        record = item_file[item];
        if (record == '1) begin
          fatal($sformatf("%sitems.hex has no end record", base));
        end
        if (record[191:188] == 4'hF) begin
          break;
        end
        if (record[191:188] == 4'h0) begin
          if (beat_total == MAX_BEATS) begin
            fatal("too many beats");
          end
          beat_item[beat_total] = record[171:0];
          beat_dep[beat_total] = int'(record[187:172]);
          beat_total++;
        end else if (record[191:188] == 4'h1) begin
          if (face_total == MAX_FACES) begin
            fatal("too many faces");
          end
          face_item[face_total] = record[31:0];
          face_dep[face_total] = int'(record[187:172]);
          face_total++;
        end else begin
          fatal($sformatf("%sitems.hex line %0d has type %h", base, item + 1, record[191:188]));
        end
        item++;
      end

      load_counts({base, "counts_v0.hex"}, 0);
      load_counts({base, "counts_v1.hex"}, 1);
      require_file({base, "prims_v0.hex"});
      require_file({base, "prims_v1.hex"});
      $readmemh({base, "prims_v0.hex"}, prims0_file);
      $readmemh({base, "prims_v1.hex"}, prims1_file);
      check_prims({base, "prims_v0.hex"}, 0);
      check_prims({base, "prims_v1.hex"}, 1);
      load_config({base, "config_v0.hex"}, 0);
      load_config({base, "config_v1.hex"}, 1);
      require_file({base, "errors.hex"});
      $readmemh({base, "errors.hex"}, errors_file);
      if (errors_file[0] == '1) begin
        fatal($sformatf("%serrors.hex is empty", base));
      end
      case_errors = errors_file[0];
      $display("CASE %s: %0d beats, %0d faces, %0d/%0d primitives, ERROR %08h", name, beat_total, face_total,
               prim_start[0][face_total], prim_start[1][face_total], case_errors);
    endtask

    // expected primitive list
    task automatic expect_faces(int variant, int first_face, int position);
      int place = position;
      for (int f = first_face; f < face_total; f++) begin
        for (int k = 0; k < face_prims[variant][f]; k++) begin
          expect_prim[place] = variant == 0 ? prims0_file[prim_start[0][f] + k] : prims1_file[prim_start[1][f] + k];
          expect_face[place] = f;
          place++;
        end
      end
      expect_total = place;
    endtask

    task automatic start_stream(int variant, int gate = OPEN_GATE);
      beats_accepted = 0;
      faces_accepted = 0;
      beat_shown = -1;
      face_shown = -1;
      beat_gap_index = -1;
      face_gap_index = -1;
      beat_force = 1'b0;
      face_gate = gate;
      beat_gate = OPEN_GATE;
      first_variant = variant;
      second_variant = variant;
      boundary_face = OPEN_GATE;
      received_total = 0;
      mismatch_count = 0;
      stop_next = 0;
      expect_faces(variant, 0, 0);
      stream_active = 1'b1;
    endtask

    function automatic bit stream_complete();
      return beats_accepted == beat_total && faces_accepted == face_total && received_total >= expect_total;
    endfunction

    task automatic wait_stream_done(int timeout);
      int waited = 0;
      while (!(stream_complete() && credit_tail == credit_head)) begin
        if (waited == timeout) begin
          fatal($sformatf("%s did not finish in %0d cycles: beats %0d/%0d, faces %0d/%0d, primitives %0d/%0d, held credits %0d",
                          case_name, timeout, beats_accepted, beat_total, faces_accepted, face_total, received_total,
                          expect_total, credit_tail - credit_head));
        end
        step();
        waited++;
      end
      step(40);
      if (received_total != expect_total) begin
        fail($sformatf("%s: %0d primitives received, %0d expected", case_name, received_total, expect_total));
      end
      stream_active = 1'b0;
      for (int f = 0; f < face_total; f++) begin
        if (!face_dropped[f]) begin
          count_faces++;
          if (face_prims[face_variant(f)][f] == 0) begin
            count_culled++;
          end
        end
      end
      count_prims += received_total;
      error_expect |= case_errors;
      if ((tracked_errors & 32'hF) != case_errors) begin
        $display("NOTE %s: slot errors tracked by the bench %08h, errors.hex %08h", case_name, tracked_errors & 32'hF,
                 case_errors);
      end
    endtask

    // core reset bookkeeping, called as rst_n falls and as it rises
    task automatic note_core_reset();
      shadow[ADDR_RASTER] = 32'h0;
      shadow[ADDR_SNAP] = 32'h4;
      shadow[ADDR_LINE_WIDTH] = 32'h100;
      shadow[ADDR_OFFSET_FACTOR] = 32'h0;
      shadow[ADDR_OFFSET_UNITS] = 32'h0;
      shadow[ADDR_CREDIT_LIMIT] = 32'd32;
      credit_limit = 32;
      credit_limit_check = 32;
      error_expect = '0;
      tracked_errors = '0;
      count_faces = 0;
      count_culled = 0;
      count_prims = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_written[s] = 1'b0;
      end
    endtask

    task automatic pulse_core_reset(int cycles);
      step();
      rst_n = 1'b0;
      note_core_reset();
      step(cycles);
      rst_n = 1'b1;
      note_core_reset();
      step(6);
    endtask

    task automatic cfg_raise(logic write, logic [5:0] address, logic [31:0] data);
      @(posedge clk_cfg);
      #(CFG_HALF_NS / 2.0);
      cfg_write_drive = write;
      cfg_addr_drive = address;
      cfg_wdata_drive = data;
      cfg_req_drive = 1'b1;
      @(negedge clk_cfg);
      cfg_raise_cycle = cycle;
      #(CFG_HALF_NS / 2.0);
    endtask

    task automatic cfg_wait_ack(int timeout, output logic [31:0] data, output bit acked);
      acked = 1'b0;
      data = '0;
      for (int i = 0; i < timeout; i++) begin
        @(posedge clk_cfg);
        #(CFG_HALF_NS / 2.0);
        if (cfg_ack) begin
          data = cfg_rdata;
          acked = 1'b1;
          return;
        end
      end
    endtask

    task automatic cfg_drop();
      @(posedge clk_cfg);
      #(CFG_HALF_NS / 2.0);
      cfg_req_drive = 1'b0;
      @(negedge clk_cfg);
      for (int i = 0; i < 40; i++) begin
        @(posedge clk_cfg);
        #(CFG_HALF_NS / 2.0);
        if (!cfg_ack) begin
          return;
        end
      end
      fatal("cfg_ack stayed high after cfg_req fell");
    endtask

    task automatic model_write(logic [5:0] address, logic [31:0] data);
      case (address)
        ADDR_RASTER: shadow[address] = data & 32'h3FF;
        ADDR_SNAP: shadow[address] = data & 32'h7;
        ADDR_LINE_WIDTH, ADDR_OFFSET_FACTOR, ADDR_OFFSET_UNITS: shadow[address] = data & 32'hFFFF;
        ADDR_CREDIT_LIMIT: begin
          if (data >= 32'd1 && data <= 32'd256) begin
            shadow[address] = data;
            credit_limit = int'(data);
          end else begin
            error_expect |= ERROR_CREDIT_LIMIT;
          end
          credit_limit_check = credit_limit;
        end
        ADDR_ERROR: error_expect &= ~data;
        default: begin
        end
      endcase
    endtask

    task automatic register_write_timed(logic [5:0] address, logic [31:0] data, int timeout);
      logic [31:0] data_back;
      bit acked;
      if (address == ADDR_CREDIT_LIMIT && data >= 32'd1 && data <= 32'd256) begin
        credit_limit_check = max_int(credit_limit, int'(data));
      end
      cfg_raise(1'b1, address, data);
      cfg_wait_ack(timeout, data_back, acked);
      if (!acked) begin
        fatal($sformatf("write of %08h to address %02h not acknowledged in %0d clk_cfg cycles", data, address, timeout));
      end
      if (data_back != 32'h0) begin
        fail($sformatf("write to address %02h returned cfg_rdata %08h", address, data_back));
      end
      model_write(address, data);
      cfg_drop();
    endtask

    task automatic register_write(logic [5:0] address, logic [31:0] data);
      register_write_timed(address, data, 400);
    endtask

    task automatic register_read(logic [5:0] address, output logic [31:0] data);
      bit acked;
      cfg_raise(1'b0, address, 32'hDEAD_BEEF);
      cfg_wait_ack(400, data, acked);
      if (!acked) begin
        fatal($sformatf("read of address %02h not acknowledged", address));
      end
      cfg_drop();
    endtask

    task automatic check_register(logic [5:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      register_read(address, data);
      if (data != expected) begin
        fail($sformatf("%s: address %02h reads %08h, expected %08h", what, address, data, expected));
      end
    endtask

    task automatic check_settings(string what);
      for (int a = 1; a <= 6; a++) begin
        check_register(6'(a), shadow[a], what);
      end
    endtask

    task automatic check_idle(string what);
      int waited = 0;
      while (credit_tail != credit_head && waited < 400) begin
        step();
        waited++;
      end
      step(20);
      check_register(ADDR_STATUS, STATUS_IDLE, {what, ", STATUS"});
      check_register(ADDR_FACE_COUNT, 32'(count_faces), {what, ", FACE_COUNT"});
      check_register(ADDR_CULL_COUNT, 32'(count_culled), {what, ", CULL_COUNT"});
      check_register(ADDR_PRIM_COUNT, 32'(count_prims), {what, ", PRIM_COUNT"});
      check_register(ADDR_ERROR, error_expect, {what, ", ERROR"});
    endtask

    // configuration of the loaded case, from any register state
    task automatic apply_config(int variant, int first = 0);
      bit written [64];
      for (int a = 0; a < 64; a++) begin
        written[a] = 1'b0;
      end
      for (int i = 0; i < config_length[variant]; i++) begin
        written[config_address[variant][i]] = 1'b1;
        if (i >= first) begin
          register_write(config_address[variant][i], config_data[variant][i]);
        end
      end
      if (!written[ADDR_RASTER]) register_write(ADDR_RASTER, 32'h0);
      if (!written[ADDR_SNAP]) register_write(ADDR_SNAP, 32'h4);
      if (!written[ADDR_LINE_WIDTH]) register_write(ADDR_LINE_WIDTH, 32'h100);
      if (!written[ADDR_OFFSET_FACTOR]) register_write(ADDR_OFFSET_FACTOR, 32'h0);
      if (!written[ADDR_OFFSET_UNITS]) register_write(ADDR_OFFSET_UNITS, 32'h0);
      if (!written[ADDR_CREDIT_LIMIT]) register_write(ADDR_CREDIT_LIMIT, 32'd32);
    endtask

    task automatic switch_expectation(int variant, int boundary);
      int position = prim_start[first_variant][boundary];
      if (received_total > position) begin
        fail($sformatf("%0d primitives received before the faces of the new settings, %0d expected", received_total,
                       position));
      end
      expect_faces(variant, boundary, position);
      second_variant = variant;
      boundary_face = boundary;
      $display("NOTE %s: faces 0..%0d use variant %0d, faces %0d..%0d use variant %0d", case_name, boundary - 1,
               first_variant, boundary, face_total - 1, variant);
    endtask

    // settings change while faces stream: the first write races the face link. no new face is presented until
    // every write of the variant is done, because no expected output exists for a mix of the two settings
    task automatic switch_streaming(int variant);
      logic [31:0] data_back;
      bit acked;
      int raise_cycle;
      int boundary;
      if (config_length[variant] == 0) begin
        fatal("variant has no writes");
      end
      cfg_raise(1'b1, config_address[variant][0], config_data[variant][0]);
      face_gate = fl_valid ? face_shown + 1 : faces_accepted;
      raise_cycle = cycle;
      cfg_wait_ack(400, data_back, acked);
      if (!acked) begin
        fatal("first settings write not acknowledged");
      end
      model_write(config_address[variant][0], config_data[variant][0]);
      cfg_drop();
      boundary = faces_accepted;
      if (boundary != face_gate) begin
        fail($sformatf("face %0d still waits on the face link after the settings write completed", boundary));
      end
      if (boundary > 0 && face_cycle[boundary - 1] > raise_cycle + 4) begin
        fail($sformatf("face %0d accepted %0d cycles after the write request, boundary not determined", boundary - 1,
                       face_cycle[boundary - 1] - raise_cycle));
      end
      apply_config(variant, 1);
      switch_expectation(variant, boundary);
      face_gate = OPEN_GATE;
    endtask

    task automatic wait_face_stall(int quiet, int timeout, bit need_waiting);
      int last = faces_accepted;
      int still = 0;
      for (int i = 0; i < timeout; i++) begin
        step();
        if (faces_accepted != last) begin
          last = faces_accepted;
          still = 0;
        end else begin
          still++;
        end
        if (still >= quiet && (!need_waiting || fl_valid)) begin
          return;
        end
      end
      fatal($sformatf("%s: face link did not stall in %0d cycles (faces %0d)", case_name, timeout, faces_accepted));
    endtask

    // a write must stay unacknowledged while accepted faces wait for credits
    task automatic expect_pending(int cycles, string what);
      for (int i = 0; i < cycles; i++) begin
        step();
        if (cfg_ack) begin
          fail($sformatf("%s acknowledged %0d cycles after the request while faces wait for credits", what,
                         cycle - cfg_raise_cycle));
          return;
        end
      end
    endtask

    task automatic watch(int hang, int link);
      watch_hang = hang;
      watch_link = link;
    endtask

    task automatic run_stream(string name, int variant, int timeout = 40000);
      load_case(name);
      apply_config(variant);
      start_stream(variant);
      wait_stream_done(timeout);
    endtask

    // one face at a time, each offered with the beats it waits for after the link input has gone quiet.
    // the face is then taken one cycle after the last of those beats and judged in the cycle of its write
    task automatic run_paced(string name, int variant);
      int first_beat;
      int last_beat;
      int start_cycle;
      load_case(name);
      apply_config(variant);
      start_stream(variant, 0);
      beat_gate = 0;
      for (int f = 0; f < face_total; f++) begin
        first_beat = beats_accepted;
        last_beat = face_dep[f] - 1;
        beat_gate = face_dep[f];
        face_gate = f + 1;
        start_cycle = cycle;
        while (faces_accepted <= f) begin
          if (cycle > start_cycle + 100) begin
            fatal($sformatf("%s: face %0d not accepted in 100 cycles (beats %0d/%0d)", case_name, f, beats_accepted,
                            face_dep[f]));
          end
          step();
        end
        if (last_beat < first_beat) begin
          fatal($sformatf("%s: face %0d waits for no new beat", case_name, f));
        end
        for (int b = first_beat + 1; b <= last_beat; b++) begin
          if (beat_cycle[b] != beat_cycle[b - 1] + 1) begin
            fail($sformatf("%s: beat %0d taken %0d cycles after beat %0d", case_name, b, beat_cycle[b] - beat_cycle[b - 1],
                           b - 1));
          end
        end
        if (face_cycle[f] != beat_cycle[last_beat] + 1) begin
          fail($sformatf("%s: face %0d taken %0d cycles after beat %0d, 1 intended", case_name, f,
                         face_cycle[f] - beat_cycle[last_beat], last_beat));
        end
        step(8);
      end
      beat_gate = OPEN_GATE;
      face_gate = OPEN_GATE;
      wait_stream_done(2000);
    endtask

    // figures
    function automatic int per_kcycle(int events, int cycles);
      if (cycles <= 0) begin
        return 0;
      end
      return (events * 2000 + cycles) / (2 * cycles);
    endfunction

    function automatic int face_rate();
      int first = face_total / 8;
      int last = face_total - face_total / 8;
      return per_kcycle(last - first, face_cycle[last] - face_cycle[first]);
    endfunction

    function automatic int prim_rate(int first, int last);
      return per_kcycle(last - first, prim_cycle[last] - prim_cycle[first]);
    endfunction

    function automatic int first_latency();
      int f = 0;
      while (f < face_total && face_prims[first_variant][f] == 0) begin
        f++;
      end
      if (f == face_total || expect_total == 0) begin
        return -1;
      end
      return prim_cycle[0] - face_cycle[f];
    endfunction

    // tests
    task automatic test_workload();
      int cycles;
      group_begin("workload");
      credit_mode = CREDIT_AT_ONCE;
      watch(400, 400);
      run_stream("workload", 0);
      cycles = prim_cycle[expect_total - 1] - face_cycle[0];
      $display("FIGURE cycles %0d", cycles);
      check_idle("workload");
      group_end($sformatf("%0d faces, %0d primitives, %0d cycles", face_total, expect_total, cycles));
    endtask

    task automatic test_rates();
      int fill_faces;
      int line_faces;
      int point_faces;
      int line_prims;
      int point_prims;
      int list_faces;
      int latency = 0;
      string names [4] = '{"strip_fill", "strip_line", "strip_point", "list_fill"};
      credit_mode = CREDIT_AT_ONCE;
      watch(400, 400);
      for (int i = 0; i < 4; i++) begin
        group_begin({"rates ", names[i]});
        if (i > 0) begin
          pulse_core_reset(8);
        end
        run_stream(names[i], 0);
        case (i)
          0: fill_faces = face_rate();
          1: begin
            line_faces = face_rate();
            line_prims = prim_rate(expect_total / 8, expect_total - expect_total / 8);
          end
          2: begin
            point_faces = face_rate();
            point_prims = prim_rate(expect_total / 8, expect_total - expect_total / 8);
          end
          default: list_faces = face_rate();
        endcase
        if (i < 3) begin
          latency = max_int(latency, first_latency());
          if (first_latency() < 0) begin
            fail("no primitive to measure the latency");
          end
        end
        check_idle(names[i]);
        group_end($sformatf("%0d faces per kcycle, first primitive after %0d cycles", face_rate(), first_latency()));
      end
      group_begin("rates figures");
      $display("FIGURE fill_faces_per_kcycle %0d", fill_faces);
      $display("FIGURE line_faces_per_kcycle %0d", line_faces);
      $display("FIGURE point_faces_per_kcycle %0d", point_faces);
      $display("FIGURE line_prims_per_kcycle %0d", line_prims);
      $display("FIGURE point_prims_per_kcycle %0d", point_prims);
      $display("FIGURE list_faces_per_kcycle %0d", list_faces);
      $display("FIGURE first_prim_latency_cycles %0d", latency);
      if (fill_faces < 500) fail($sformatf("fill_faces_per_kcycle %0d below 500", fill_faces));
      if (line_faces < 500) fail($sformatf("line_faces_per_kcycle %0d below 500", line_faces));
      if (point_faces < 500) fail($sformatf("point_faces_per_kcycle %0d below 500", point_faces));
      if (line_prims < 1500) fail($sformatf("line_prims_per_kcycle %0d below 1500", line_prims));
      if (point_prims < 1500) fail($sformatf("point_prims_per_kcycle %0d below 1500", point_prims));
      if (list_faces < 500) fail($sformatf("list_faces_per_kcycle %0d below 500", list_faces));
      if (latency > 28) fail($sformatf("first_prim_latency_cycles %0d above 28", latency));
      group_end("goals 500 faces, 1500 primitives per kcycle, 28 cycles");

      credit_drain(2, CREDIT_AT_ONCE, 0, 60);
      credit_drain(3, CREDIT_RANDOM, 3, 60);
      credit_drain(8, CREDIT_AT_ONCE, 0, 60);
      credit_drain(10, CREDIT_RANDOM, 8, 60);
      credit_drain(32, CREDIT_AT_ONCE, 0, 60);
    endtask

    // a backlog built while credits are withheld drains with the pipeline empty; every edge of the
    // drain is judged against the credit timing of the interface document, section Primitive link
    task automatic credit_drain(int limit, credit_mode_t mode, int delay, int faces);
      int last;
      int start_cycle;
      logic [31:0] status;
      group_begin($sformatf("rates drain, CREDIT_LIMIT %0d", limit));
      pulse_core_reset(8);
      credit_mode = CREDIT_AT_ONCE;
      credit_delay_limit = 0;
      watch(0, 0);
      load_case("strip_line");
      apply_config(0);
      register_write(ADDR_CREDIT_LIMIT, 32'(limit));
      credit_mode = CREDIT_STOP;
      start_stream(0, faces);
      last = prim_start[0][faces];
      if (last <= limit + 8) begin
        fatal($sformatf("strip_line gives %0d primitives in %0d faces, too few for a backlog", last, faces));
      end
      start_cycle = cycle;
      do begin
        if (cycle > start_cycle + 2000) begin
          fatal("pipeline not empty 2000 cycles after the faces were offered");
        end
        register_read(ADDR_STATUS, status);
      end while (faces_accepted < faces || !status[18]);
      if (int'(status[17:9]) != last - received_total || int'(status[8:0]) != received_total) begin
        fail($sformatf("STATUS %08h with %0d primitives sent and %0d waiting", status, received_total,
                       last - received_total));
      end
      drain_limit = limit;
      drain_waiting = last - received_total;
      drain_edges = 0;
      drain_misses = 0;
      drain_check = 1'b1;
      credit_delay_limit = delay;
      credit_mode = mode;
      while (received_total < last) begin
        if (cycle > start_cycle + 8000) begin
          fatal($sformatf("drain stopped with %0d of %0d primitives received", received_total, last));
        end
        step();
      end
      drain_check = 1'b0;
      credit_mode = CREDIT_AT_ONCE;
      credit_delay_limit = 0;
      face_gate = OPEN_GATE;
      watch(400, 400);
      wait_stream_done(20000);
      check_idle("strip_line drain");
      group_end($sformatf("%0d primitives over %0d edges, %0d edges differ, credits %s", status[17:9], drain_edges,
                          drain_misses, mode == CREDIT_AT_ONCE ? "at once" : $sformatf("random up to %0d cycles", delay)));
    endtask

    task automatic plan_credit_stops();
      stop_count = 3;
      for (int i = 0; i < stop_count; i++) begin
        stop_at[i] = (i + 1) * expect_total / 4 + random_below(20);
        stop_length[i] = 20 + random_below(180);
      end
    endtask

    task automatic test_random();
      string names [2] = '{"random_a", "random_b"};
      int variant;
      gap_limit = 5;
      credit_mode = CREDIT_RANDOM;
      credit_delay_limit = 8;
      watch(600, 600);
      for (int i = 0; i < 2; i++) begin
        variant = (seed + i) % 2;
        group_begin($sformatf("random %s variant %0d", names[i], variant));
        load_case(names[i]);
        apply_config(variant);
        start_stream(variant);
        plan_credit_stops();
        wait_stream_done(40000);
        stop_count = 0;
        check_idle(names[i]);
        group_end($sformatf("%0d faces, %0d primitives, stops of %0d, %0d and %0d cycles", face_total, expect_total,
                            stop_length[0], stop_length[1], stop_length[2]));
      end
    endtask

    task automatic test_registers();
      logic [31:0] reset_values [12] = '{ID_VALUE, 32'h0, 32'h4, 32'h100, 32'h0, 32'h0, 32'd32, 32'h0, 32'h0, 32'h0,
                                        32'h0, STATUS_IDLE};
      group_begin("config register reset values");
      for (int a = 0; a < 12; a++) begin
        check_register(6'(a), reset_values[a], "reset value");
      end
      check_register(6'h0C, 32'h0, "unmapped");
      check_register(6'h2A, 32'h0, "unmapped");
      check_register(6'h3F, 32'h0, "unmapped");
      group_end("ID, 11 registers, 3 unmapped addresses");

      group_begin("config register fields");
      register_write(ADDR_RASTER, 32'hFFFF_FFFF);
      register_write(ADDR_SNAP, 32'hFFFF_FFFF);
      register_write(ADDR_LINE_WIDTH, 32'hFFFF_FFFF);
      register_write(ADDR_OFFSET_FACTOR, 32'hFFFF_FFFF);
      register_write(ADDR_OFFSET_UNITS, 32'hFFFF_FFFF);
      register_write(ADDR_ID, 32'h0);
      register_write(ADDR_FACE_COUNT, 32'h1234_5678);
      register_write(6'h20, 32'h1234_5678);
      check_settings("unlisted bits");
      check_register(ADDR_ID, ID_VALUE, "ID after a write");
      check_register(ADDR_FACE_COUNT, 32'h0, "FACE_COUNT after a write");
      check_register(6'h20, 32'h0, "unmapped after a write");
      check_register(ADDR_ERROR, 32'h0, "ERROR after field writes");
      register_write(ADDR_CREDIT_LIMIT, 32'd257);
      check_register(ADDR_CREDIT_LIMIT, 32'd32, "CREDIT_LIMIT after 257");
      check_register(ADDR_ERROR, ERROR_CREDIT_LIMIT, "ERROR after 257");
      register_write(ADDR_ERROR, ERROR_CREDIT_LIMIT);
      check_register(ADDR_ERROR, 32'h0, "ERROR cleared");
      register_write(ADDR_CREDIT_LIMIT, 32'd0);
      check_register(ADDR_CREDIT_LIMIT, 32'd32, "CREDIT_LIMIT after 0");
      check_register(ADDR_ERROR, ERROR_CREDIT_LIMIT, "ERROR after 0");
      register_write(ADDR_ERROR, 32'h0000_0001);
      check_register(ADDR_ERROR, ERROR_CREDIT_LIMIT, "ERROR after clearing another bit");
      register_write(ADDR_ERROR, ERROR_CREDIT_LIMIT);
      register_write(ADDR_CREDIT_LIMIT, 32'd256);
      check_register(ADDR_CREDIT_LIMIT, 32'd256, "CREDIT_LIMIT 256");
      register_write(ADDR_CREDIT_LIMIT, 32'd1);
      check_register(ADDR_CREDIT_LIMIT, 32'd1, "CREDIT_LIMIT 1");
      check_register(ADDR_ERROR, 32'h0, "ERROR after legal limits");
      register_write(ADDR_RASTER, 32'h0);
      register_write(ADDR_SNAP, 32'h4);
      register_write(ADDR_LINE_WIDTH, 32'h100);
      register_write(ADDR_OFFSET_FACTOR, 32'h0);
      register_write(ADDR_OFFSET_UNITS, 32'h0);
      register_write(ADDR_CREDIT_LIMIT, 32'd32);
      check_settings("restored");
      group_end("masks, read-only, unmapped, CREDIT_LIMIT 0, 1, 256, 257");
    endtask

    task automatic test_config();
      int stall_faces;
      int boundary;
      int outstanding;
      logic [31:0] data_back;
      bit acked;
      test_registers();

      group_begin("config limit 0 with faces waiting");
      load_case("random_a");
      apply_config(0);
      credit_mode = CREDIT_STOP;
      watch(0, 0);
      start_stream(0);
      wait_face_stall(64, 8000, 1'b1);
      stall_faces = faces_accepted;
      register_write_timed(ADDR_CREDIT_LIMIT, 32'd0, 40);
      check_register(ADDR_CREDIT_LIMIT, 32'd32, "CREDIT_LIMIT after 0 under load");
      check_register(ADDR_ERROR, ERROR_CREDIT_LIMIT, "ERROR after 0 under load");
      cfg_raise(1'b1, ADDR_LINE_WIDTH, shadow[ADDR_LINE_WIDTH]);
      expect_pending(150, "LINE_WIDTH write");
      credit_mode = CREDIT_AT_ONCE;
      watch(400, 400);
      cfg_wait_ack(400, data_back, acked);
      if (!acked) begin
        fatal("LINE_WIDTH write not acknowledged after credits returned");
      end
      model_write(ADDR_LINE_WIDTH, shadow[ADDR_LINE_WIDTH]);
      cfg_drop();
      wait_stream_done(20000);
      check_idle("random_a");
      register_write(ADDR_ERROR, ERROR_CREDIT_LIMIT);
      group_end($sformatf("stall after %0d faces, write completed after credits returned", stall_faces));

      // replay to the same stall with the face link closed behind the last accepted face. a face left waiting on
      // the link would be accepted between the writes of the switch and see mixed settings
      group_begin("config switch with faces waiting (R5)");
      credit_mode = CREDIT_STOP;
      watch(0, 0);
      start_stream(0, stall_faces);
      wait_face_stall(64, 8000, 1'b0);
      if (faces_accepted != stall_faces) begin
        fail($sformatf("replay stalled after %0d faces instead of %0d", faces_accepted, stall_faces));
      end
      cfg_raise(1'b1, config_address[1][0], config_data[1][0]);
      expect_pending(150, "settings write");
      credit_mode = CREDIT_AT_ONCE;
      watch(400, 400);
      cfg_wait_ack(400, data_back, acked);
      if (!acked) begin
        fatal("settings write not acknowledged after credits returned");
      end
      model_write(config_address[1][0], config_data[1][0]);
      cfg_drop();
      boundary = faces_accepted;
      if (boundary != stall_faces) begin
        fail($sformatf("%0d faces accepted across the settings write, %0d expected", boundary, stall_faces));
      end
      apply_config(1, 1);
      switch_expectation(1, boundary);
      face_gate = OPEN_GATE;
      wait_stream_done(20000);
      check_settings("variant 1");
      check_idle("random_a");
      group_end($sformatf("boundary at face %0d", boundary));

      group_begin("config switch while streaming");
      load_case("random_b");
      apply_config(0);
      start_stream(0);
      while (faces_accepted < face_total / 3) begin
        step();
      end
      switch_streaming(1);
      while (faces_accepted < 2 * face_total / 3 && !stream_complete()) begin
        step();
      end
      group_end($sformatf("boundary at face %0d", boundary_face));

      group_begin("config limit lowered and raised");
      credit_mode = CREDIT_STOP;
      watch(0, 0);
      step(200);
      outstanding = credit_tail - credit_head;
      register_write(ADDR_CREDIT_LIMIT, 32'd8);
      step(100);
      credit_mode = CREDIT_SLOW;
      slow_interval = 5;
      step(400);
      register_write(ADDR_CREDIT_LIMIT, 32'd64);
      credit_mode = CREDIT_AT_ONCE;
      watch(400, 400);
      wait_stream_done(20000);
      check_register(ADDR_CREDIT_LIMIT, 32'd64, "CREDIT_LIMIT raised");
      register_write(ADDR_CREDIT_LIMIT, 32'd32);
      check_idle("random_b");
      group_end($sformatf("limit 8 with %0d outstanding, then 64", outstanding));

      group_begin("config error clear");
      register_write(ADDR_CREDIT_LIMIT, 32'd0);
      step(4);
      credit_inject = 2'b01;
      step(10);
      error_expect |= ERROR_CREDIT_UNDERFLOW;
      check_register(ADDR_ERROR, ERROR_CREDIT_LIMIT | ERROR_CREDIT_UNDERFLOW, "ERROR with two events");
      register_write(ADDR_ERROR, ERROR_CREDIT_UNDERFLOW);
      check_register(ADDR_ERROR, ERROR_CREDIT_LIMIT, "ERROR after clearing CREDIT_UNDERFLOW");
      register_write(ADDR_ERROR, 32'hFFFF_FFFF);
      check_register(ADDR_ERROR, 32'h0, "ERROR after clearing all");
      check_register(ADDR_STATUS, STATUS_IDLE, "STATUS after surplus credit");
      group_end("write one to clear");
    endtask

    task automatic test_reset_core();
      logic [31:0] data_back;
      bit acked;
      int release_cycle;
      int first_beat_cycle;

      group_begin("core reset with acknowledged write");
      check_register(ADDR_LINE_WIDTH, 32'h100, "LINE_WIDTH reset value");
      cfg_raise(1'b1, ADDR_LINE_WIDTH, 32'h240);
      cfg_wait_ack(400, data_back, acked);
      if (!acked) begin
        fatal("LINE_WIDTH write not acknowledged");
      end
      step(5);
      rst_n = 1'b0;
      note_core_reset();
      step(8);
      rst_n = 1'b1;
      note_core_reset();
      step(30);
      if (!cfg_ack) begin
        fail("cfg_ack fell across the core reset while cfg_req was held");
      end
      cfg_drop();
      check_register(ADDR_LINE_WIDTH, 32'h100, "LINE_WIDTH after the reset, write not repeated");
      group_end("acknowledge held, write not repeated");

      group_begin("core reset in traffic (R7, R8, R10)");
      load_case("random_a");
      apply_config(0);
      credit_mode = CREDIT_STOP;
      watch(0, 0);
      start_stream(0);
      wait_face_stall(64, 8000, 1'b1);
      beat_force = 1'b1;
      step(16);
      if (!vl_valid || !fl_valid) begin
        $display("NOTE link valids at the reset: vl_valid %b fl_valid %b", vl_valid, fl_valid);
      end
      rst_n = 1'b0;
      note_core_reset();
      step(8);
      start_stream(0, 0);
      credit_mode = CREDIT_AT_ONCE;
      step(2);
      rst_n = 1'b1;
      note_core_reset();
      release_cycle = cycle;
      while (beats_accepted == 0) begin
        if (cycle > release_cycle + 200) begin
          fatal("no beat accepted after the core reset");
        end
        step();
      end
      first_beat_cycle = beat_first_cycle - release_cycle;
      apply_config(0);
      face_gate = OPEN_GATE;
      watch(400, 400);
      wait_stream_done(20000);
      check_idle("random_a after the reset");
      group_end($sformatf("first beat accepted within %0d cycles of the reset release", first_beat_cycle));

      group_begin("core reset with a pending write");
      load_case("random_a");
      apply_config(0);
      credit_mode = CREDIT_STOP;
      watch(0, 0);
      start_stream(0);
      wait_face_stall(64, 8000, 1'b1);
      cfg_raise(1'b1, ADDR_LINE_WIDTH, 32'h380);
      expect_pending(150, "LINE_WIDTH write");
      rst_n = 1'b0;
      note_core_reset();
      step(8);
      stream_active = 1'b0;
      credit_mode = CREDIT_AT_ONCE;
      rst_n = 1'b1;
      note_core_reset();
      cfg_wait_ack(400, data_back, acked);
      if (!acked) begin
        fatal("pending LINE_WIDTH write not acknowledged after the core reset");
      end
      if (data_back != 32'h0) begin
        fail($sformatf("cfg_rdata %08h after a write", data_back));
      end
      model_write(ADDR_LINE_WIDTH, 32'h380);
      cfg_drop();
      check_settings("pending write over reset values");
      check_idle("after the reset");
      group_end("write carried out after the reset");
    endtask

    task automatic test_reset_cfg();
      logic [31:0] data_back;
      logic [31:0] raster_new;
      bit acked;

      group_begin("configuration reset in a pending write (R6)");
      load_case("random_a");
      apply_config(0);
      raster_new = shadow[ADDR_RASTER] ^ 32'h3FF;
      for (int i = 0; i < config_length[1]; i++) begin
        if (config_address[1][i] == ADDR_RASTER && config_data[1][i] != shadow[ADDR_RASTER]) begin
          raster_new = config_data[1][i];
        end
      end
      credit_mode = CREDIT_STOP;
      watch(0, 0);
      start_stream(0);
      wait_face_stall(64, 8000, 1'b1);
      cfg_raise(1'b1, ADDR_RASTER, raster_new);
      cfg_ack_forbidden = 1'b1;
      expect_pending(150, "RASTER write");
      @(negedge clk_cfg);
      #0.7;
      rst_cfg_n = 1'b0;
      cfg_req_drive = 1'b0;
      repeat (6) @(posedge clk_cfg);
      #0.9;
      rst_cfg_n = 1'b1;
      cfg_raise(1'b0, ADDR_RASTER, 32'h0);
      cfg_ack_forbidden = 1'b0;
      cfg_wait_ack(400, data_back, acked);
      if (!acked) begin
        fatal("read after the configuration reset not acknowledged");
      end
      if (data_back != shadow[ADDR_RASTER]) begin
        fail($sformatf("RASTER reads %08h in the first access after the reset, expected %08h", data_back,
                       shadow[ADDR_RASTER]));
      end
      cfg_drop();
      credit_mode = CREDIT_AT_ONCE;
      watch(400, 400);
      wait_stream_done(20000);
      check_settings("abandoned write");
      check_idle("random_a");
      group_end("write abandoned, traffic exact");

      group_begin("configuration reset in traffic");
      load_case("random_b");
      apply_config(0);
      start_stream(0);
      step(300);
      @(negedge clk_cfg);
      #1.1;
      rst_cfg_n = 1'b0;
      repeat (5) @(posedge clk_cfg);
      #1.3;
      rst_cfg_n = 1'b1;
      repeat (2) @(posedge clk_cfg);
      check_register(ADDR_ID, ID_VALUE, "ID after the configuration reset");
      wait_stream_done(20000);
      check_settings("after the configuration reset");
      check_idle("random_b");
      group_end("traffic exact");
    endtask

    task automatic test_errors();
      string parts [3] = '{"write_cycle", "write_cycle/direct", "write_cycle/swapped"};
      string part;
      int paced_faces = 0;
      int paced_dropped = 0;
      int paced_prims = 0;

      group_begin("errors case");
      credit_mode = CREDIT_ALIGNED;
      watch(400, 400);
      credits_in_send_cycles = 0;
      run_stream("errors", 0);
      check_idle("errors");
      group_end($sformatf("ERROR %08h, %0d faces dropped", error_expect, face_total - count_faces));

      group_begin("errors credit returns");
      if (credits_in_send_cycles == 0) begin
        fail("no credit was returned in a cycle with a send");
      end
      credit_inject = 2'b01;
      step(10);
      error_expect |= ERROR_CREDIT_UNDERFLOW;
      check_register(ADDR_ERROR, case_errors | ERROR_CREDIT_UNDERFLOW, "ERROR after a surplus credit");
      check_register(ADDR_STATUS, STATUS_IDLE, "STATUS after a surplus credit");
      register_write(ADDR_ERROR, ERROR_CREDIT_UNDERFLOW);
      check_register(ADDR_ERROR, case_errors, "ERROR after clearing CREDIT_UNDERFLOW");
      credit_inject = 2'b11;
      step(10);
      error_expect |= ERROR_CREDIT_UNDERFLOW;
      check_register(ADDR_ERROR, case_errors | ERROR_CREDIT_UNDERFLOW, "ERROR after two surplus credits");
      check_register(ADDR_STATUS, STATUS_IDLE, "STATUS after two surplus credits");
      group_end($sformatf("%0d returns in send cycles without CREDIT_UNDERFLOW, surplus sets it", credits_in_send_cycles));

      group_begin("errors write one to clear");
      register_write(ADDR_ERROR, 32'h0000_0001);
      check_register(ADDR_ERROR, (case_errors | ERROR_CREDIT_UNDERFLOW) & ~32'h1, "ERROR after clearing bit 0");
      register_write(ADDR_ERROR, 32'hFFFF_FFFF);
      check_register(ADDR_ERROR, 32'h0, "ERROR after clearing all");
      group_end("");

      // a core reset before each part, so that each slot's first write is the one in flight
      group_begin("errors face judged during a write");
      credit_mode = CREDIT_AT_ONCE;
      watch(400, 400);
      for (int i = 0; i < 3; i++) begin
        // the name is copied first, because an array element passed straight to a task with
        // delays becomes a temporary that the emitted C++ frees twice
        part = parts[i];
        pulse_core_reset(8);
        run_paced(part, 0);
        check_idle(part);
        paced_faces += face_total;
        paced_dropped += face_total - count_faces;
        paced_prims += expect_total;
      end
      group_end($sformatf("%0d faces, %0d dropped, %0d primitives", paced_faces, paced_dropped, paced_prims));
    endtask

    task automatic credit_stop_recovery(int at, int length, output int rate);
      int resume;
      while (received_total < at) begin
        step();
      end
      credit_hold_until = cycle + length;
      while (cycle < credit_hold_until) begin
        step();
      end
      resume = received_total + 40;
      while (received_total <= resume + 300 && !stream_complete()) begin
        step();
      end
      if (received_total <= resume + 300) begin
        fail("stream too short to measure the rate after a credit stop");
        rate = 0;
        return;
      end
      rate = prim_rate(resume, resume + 300);
      if (rate < 1500) begin
        fail($sformatf("%0d primitives per kcycle after a %0d cycle credit stop", rate, length));
      end
    endtask

    task automatic test_review();
      int limit_faces;
      int start_cycle;
      int outstanding;
      int short_rate;
      int long_rate;
      string names [2] = '{"line_long", "point_long"};

      group_begin("review deadlock_list (R1)");
      credit_mode = CREDIT_AT_ONCE;
      watch(100, 100);
      run_stream("deadlock_list", 0);
      check_idle("deadlock_list");
      group_end("both links kept moving");

      group_begin("review cull_strip (R2)");
      watch(400, 400);
      run_stream("cull_strip", 0);
      check_idle("cull_strip");
      group_end($sformatf("%0d faces, %0d primitives", face_total, expect_total));

      group_begin("review limit lowered with credits out (R9)");
      apply_config(1);
      limit_faces = 0;
      while (limit_faces < face_total && prim_start[1][limit_faces] < 20) begin
        limit_faces++;
      end
      if (prim_start[1][limit_faces] > 32 || prim_start[1][limit_faces] <= 16) begin
        fatal($sformatf("cull_strip variant 1 gives %0d primitives at face %0d", prim_start[1][limit_faces],
                        limit_faces));
      end
      credit_mode = CREDIT_STOP;
      watch(0, 0);
      start_stream(1, limit_faces);
      start_cycle = cycle;
      while (received_total < prim_start[1][limit_faces]) begin
        if (cycle > start_cycle + 5000) begin
          fatal("primitives before the limit change did not arrive");
        end
        step();
      end
      step(30);
      outstanding = credit_tail - credit_head;
      register_write(ADDR_CREDIT_LIMIT, 32'd16);
      face_gate = OPEN_GATE;
      step(200);
      register_write(ADDR_CREDIT_LIMIT, 32'd0);
      check_register(ADDR_CREDIT_LIMIT, 32'd16, "CREDIT_LIMIT after 0");
      credit_mode = CREDIT_SLOW;
      slow_interval = 6;
      step(300);
      register_write(ADDR_CREDIT_LIMIT, 32'd32);
      credit_mode = CREDIT_AT_ONCE;
      watch(400, 400);
      wait_stream_done(20000);
      check_register(ADDR_CREDIT_LIMIT, 32'd32, "CREDIT_LIMIT restored");
      check_idle("cull_strip variant 1");
      register_write(ADDR_ERROR, ERROR_CREDIT_LIMIT);
      group_end($sformatf("limit 16 with %0d outstanding, 0 refused, 32 restored", outstanding));

      for (int i = 0; i < 2; i++) begin
        group_begin($sformatf("review %s credit stops (R4)", names[i]));
        load_case(names[i]);
        apply_config(0);
        start_stream(0);
        credit_stop_recovery(expect_total / 4, 20, short_rate);
        credit_stop_recovery(expect_total / 2, 200, long_rate);
        wait_stream_done(20000);
        check_idle(names[i]);
        group_end($sformatf("%0d and %0d primitives per kcycle after stops of 20 and 200 cycles", short_rate,
                            long_rate));
      end
    endtask

    task automatic run();
      group_begin("power-on reset");
      note_core_reset();

      // power-on reset of both domains
      fork
        begin
          repeat (6) @(posedge clk_cfg);
          #1.2;
          rst_cfg_n = 1'b1;
        end
        begin
          step(16);
          rst_n = 1'b1;
        end
      join
      step(8);

      case (test_name)
        "workload": begin
          cycle_limit = 20000;
          test_workload();
        end
        "rates": begin
          cycle_limit = 20000;
          test_rates();
        end
        "random": begin
          cycle_limit = 30000;
          test_random();
        end
        "config": begin
          cycle_limit = 40000;
          test_config();
        end
        "reset_core": begin
          cycle_limit = 20000;
          test_reset_core();
        end
        "reset_cfg": begin
          cycle_limit = 20000;
          test_reset_cfg();
        end
        "errors": begin
          cycle_limit = 10000;
          test_errors();
        end
        "review": begin
          cycle_limit = 40000;
          test_review();
        end
        default: begin
          fail($sformatf("unknown test '%s'", test_name));
        end
      endcase
      finish_bench();
    endtask

  endclass

  test_program bench_program = new;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    if (seed < 0) begin
      seed = -seed;
    end
    cfg_phase_ns = 1.618 + 0.253 * (seed % 4);
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h2545_F491;
    end
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        forever #(CFG_HALF_NS) clk_cfg = ~clk_cfg;
      end
    join_none
    bench_program.run();
  end

endmodule
