`timescale 1ns/1ps

// Basenji-LME top-level testbench

module basenji_lme_tb;

  // Case storage
  localparam int SLOTS = 2;
  localparam int MAX_TILES = 32;
  localparam int REGION_BEATS = 256;
  localparam int TILE_BEATS = 64;
  localparam int RING = 64;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_TIME_SCALE = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_TILES_IN = 16'h0010;
  localparam logic [15:0] ADDR_TILES_OUT = 16'h0014;
  localparam logic [15:0] ADDR_FIT_LAST = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h4C4D4501;
  localparam logic [15:0] TIME_SCALE_RESET = 16'h8000;

  // STATUS bits
  localparam logic [3:0] START_ERROR = 4'h1;
  localparam logic [3:0] LAST_MISSING = 4'h2;
  localparam logic [3:0] LAST_EARLY = 4'h4;
  localparam logic [3:0] DROP = 4'h8;

  // Reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RELEASE_QUIET_EDGES = 4;
  localparam int RELEASE_READY_EDGES = 9;
  localparam real REG_PERIOD = 10.0;

  // Limits
  localparam int REG_TIMEOUT = 64;
  localparam int ERROR_LIMIT = 10;
  localparam real TILE_CYCLES_GOAL = 256.0;

  // A counter or STATUS bit may follow its port event by a few clk cycles.
  // An event this many cycles before a request must show in the read data.
  localparam int PORT_LAG = 8;

  // The lane issues its last source read before cycle 1024 of its tile by the
  // Schedule. The filter and composite pipeline, the grant and the 5-cycle
  // Output path get 32 more cycles before the first output beat.
  localparam int FIRST_BEAT_BOUND = 1056;

  // Output ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SCRIPT = 2;
  localparam int READY_SLOW = 3;

  // Ports, with both resets high until power-up lowers them
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic [16:0] s_axis_tuser = '0;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [127:0] m_axis_tdata;
  wire m_axis_tlast;
  wire [16:0] m_axis_tuser;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [53:0] scan_in = '0;
  wire [53:0] scan_out;

  basenji_lme dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  real clk_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Keep reg_clk edges off the clk edges
  initial begin
    #2.235;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Run state
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  bit checking = 1'b0;
  bit reg_checking = 1'b0;
  bit random_core = 1'b0;
  bit random_register = 1'b0;
  bit random_unmapped = 1'b0;
  int tiles_checked = 0;

  // Case data
  logic [255:0] region_mem [SLOTS * MAX_TILES * REGION_BEATS];
  logic [127:0] tile_mem [SLOTS * MAX_TILES * TILE_BEATS];
  logic [47:0] meta_mem [SLOTS * MAX_TILES];
  logic [31:0] count_mem [1];
  int case_tiles [SLOTS] = '{0, 0};
  string case_name [SLOTS] = '{"", ""};
  logic [15:0] time_scale_now = TIME_SCALE_RESET;

  // Ingest driver
  typedef struct {
    logic [255:0] data;
    logic last;
    logic [16:0] user;
    int source;
    int gap;
  } beat_t;

  beat_t send_queue [$];
  bit s_presenting = 1'b0;
  bit s_taken = 1'b0;
  int s_gap_count = 0;
  int s_current_source = -1;
  bit s_noise = 1'b0;
  logic s_ready_seen = 1'b0;
  int gap_percent = 0;
  int gap_max = 1;
  int long_gap_permille = 0;
  int long_gap_max = 1;

  // Output driver and monitor
  int ready_mode = READY_ALWAYS;
  int ready_low_left = 0;
  int ready_low_percent = 30;
  int ready_burst_max = 16;
  int ready_period = 5;
  int script_beat [RING];
  int script_length [RING];
  bit script_toggle [RING];
  int script_base = 0;
  int script_done = -1;
  logic m_valid_seen = 1'b0;
  logic [127:0] m_data_seen = '0;
  logic m_last_seen = 1'b0;
  logic [16:0] m_user_seen = '0;
  bit m_hold = 1'b0;
  int out_beat = 0;
  int out_tiles_started = 0;
  logic [15:0] out_tag = '0;
  int out_tile = -1;

  // Core reset tracking
  int core_reset_edges = 0;
  int core_release_edges = 1000;
  bit core_reset_seen = 1'b0;
  bit core_quiet = 1'b0;
  int resets_seen = 0;
  int release_cycle = 0;
  int release_edge_checks = 0;
  int release_edge_misses = 0;
  int release_edge_seen = 0;
  bit reset_sampled = 1'b1;
  int reset_edge_ingest_beats = 0;
  int reset_edge_output_beats = 0;

  // Admitted regions in order
  logic [15:0] expect_tag [RING];
  int expect_tile [RING];
  bit expect_done [RING];
  bit expect_gapless [RING];
  int expect_start [RING];
  int expect_head = 0;
  int expect_tail = 0;

  // Ingest framing model
  bit model_in_region = 1'b0;
  int model_region_beats = 0;
  int region_entry = 0;
  int region_source = -1;
  bit region_clean = 1'b0;
  bit admission_blocked = 1'b0;
  logic [3:0] model_status = '0;
  logic [3:0] status_unsure = '0;
  int status_cycle [4] = '{-100000, -100000, -100000, -100000};
  int tiles_in_model = 0;
  int regions_complete = 0;
  int last_beat_log [RING];
  bit scale_check = 1'b1;
  int tiles_out_model = 0;
  int admit_log [RING];
  int done_log [RING];
  int first_out_log [RING];
  logic [15:0] fit_seen [$];
  bit fit_any = 1'b0;
  logic [15:0] fit_latest = '0;
  bit check_latency = 1'b0;
  int max_latency = 0;
  int last_tiles_in_read = 0;
  int last_tiles_out_read = 0;

  // Register port master and monitor
  int reg_req_cycle = 0;
  int reg_ack_cycle = 0;
  bit reg_abandoned = 1'b0;
  logic reg_ack_seen = 1'b0;
  logic reg_ack_before = 1'b0;
  logic [31:0] reg_rdata_seen = '0;
  logic [31:0] reg_rdata_before = '0;
  logic req_edge = 1'b0;
  logic req_edge_before = 1'b0;
  int reg_reset_edges = 0;
  int reg_release_edges = 1000;

  // Errors and verdict
  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (reset_edge_ingest_beats != 0 || reset_edge_output_beats != 0)
      $display("bench: %0d ingest and %0d output beats were transferred at clk edges with rst_n low",
               reset_edge_ingest_beats, reset_edge_output_beats);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL, %0d errors", errors);
    $finish;
  endtask

  // Stop after a few errors
  initial begin
    wait (errors >= ERROR_LIMIT);
    $display("bench: stopping after %0d errors", errors);
    finish_run();
  end

  task automatic phase(input string text);
    $display("[%0t] bench: %s", $realtime, text);
  endtask

  // Case files
  function automatic logic [15:0] meta_scale(input int tile_index);
    return meta_mem[tile_index][47:32];
  endfunction

  function automatic logic [15:0] meta_tag(input int tile_index);
    return meta_mem[tile_index][31:16];
  endfunction

  function automatic logic [15:0] meta_fit(input int tile_index);
    return meta_mem[tile_index][15:0];
  endfunction

  task automatic load_case(input int slot, input string name);
    string folder;
    int tiles;
    int first;
    folder = {case_root, "/", name};
    count_mem[0] = '0;
    $readmemh({folder, "/count.hex"}, count_mem);
    tiles = int'(count_mem[0]);
    if (tiles < 1 || tiles > MAX_TILES) begin
      fail($sformatf("case %s: %0d tiles in count.hex", name, tiles));
      finish_run();
    end
    first = slot * MAX_TILES;
    $readmemh({folder, "/regions.hex"}, region_mem, first * REGION_BEATS, (first + tiles) * REGION_BEATS - 1);
    $readmemh({folder, "/tiles.hex"}, tile_mem, first * TILE_BEATS, (first + tiles) * TILE_BEATS - 1);
    $readmemh({folder, "/meta.hex"}, meta_mem, first, first + tiles - 1);
    case_tiles[slot] = tiles;
    case_name[slot] = name;
    for (int tile = 1; tile < tiles; tile++)
      if (meta_scale(first + tile) != meta_scale(first))
        fail($sformatf("case %s: tile %0d has its own time_scale", name, tile));
    phase($sformatf("case %s loaded, %0d tiles, time_scale 0x%04h", name, tiles, meta_scale(first)));
  endtask

  // Random data
  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[word * 32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic int random_gap();
    if (long_gap_permille > 0 && $urandom_range(999) < long_gap_permille)
      return $urandom_range(long_gap_max, 1);
    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      return $urandom_range(gap_max, 1);
    return 0;
  endfunction

  // Queue beats for the ingest driver
  task automatic send_region(input int slot, input int tile, input int first_gap = 0,
                             input int pause_beat = -1, input int pause_cycles = 0,
                             input int beats = REGION_BEATS);
    beat_t beat;
    int tile_index;
    tile_index = slot * MAX_TILES + tile;
    if (scale_check && meta_scale(tile_index) != time_scale_now)
      fail($sformatf("bench: tile %0d of case %s needs time_scale 0x%04h, TIME_SCALE holds 0x%04h",
                     tile, case_name[slot], meta_scale(tile_index), time_scale_now));
    for (int k = 0; k < beats; k++) begin
      beat.data = region_mem[tile_index * REGION_BEATS + k];
      beat.last = (k == REGION_BEATS - 1);
      beat.user = (k == 0) ? {meta_tag(tile_index), 1'b1} : {s_noise ? 16'($urandom) : 16'h0, 1'b0};
      beat.source = tile_index * REGION_BEATS + k;
      beat.gap = (k == 0) ? first_gap : random_gap();
      if (k == pause_beat)
        beat.gap += pause_cycles;
      send_queue.push_back(beat);
    end
  endtask

  task automatic send_stray(input int count, input logic last = 1'b0);
    beat_t beat;
    for (int k = 0; k < count; k++) begin
      beat.data = random_beat();
      beat.last = last;
      beat.user = {16'($urandom), 1'b0};
      beat.source = -1;
      beat.gap = 0;
      send_queue.push_back(beat);
    end
  endtask

  // Change a queued beat, counted back from the newest
  task automatic mark_beat(input int from_end, input logic last, input logic start);
    int index;
    index = send_queue.size() - 1 - from_end;
    send_queue[index].last = last;
    send_queue[index].user[0] = start;
  endtask

  // Ingest driver and output ready, at the falling edge
  always @(negedge clk) begin
    cycle++;

    // Check a beat held by m_axis_tready
    if (checking && m_hold && rst_n) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== m_data_seen || m_axis_tlast !== m_last_seen
          || m_axis_tuser !== m_user_seen)
        fail($sformatf("output beat %0d of tile %04h changed while m_axis_tready was low", out_beat, out_tag));
    end

    s_ready_seen = s_axis_tready;
    m_valid_seen = m_axis_tvalid;
    m_data_seen = m_axis_tdata;
    m_last_seen = m_axis_tlast;
    m_user_seen = m_axis_tuser;

    // Check the core reset windows
    core_quiet = core_reset_seen && ((!rst_n && core_reset_edges > 0)
                                     || (rst_n && core_release_edges < RELEASE_QUIET_EDGES));
    if (checking && core_quiet && s_ready_seen !== 1'b0)
      fail($sformatf("s_axis_tready is %b in a core reset or %0d cycles after its release", s_ready_seen, core_release_edges));
    if (checking && core_quiet && m_valid_seen !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b in a core reset or %0d cycles after its release", m_valid_seen, core_release_edges));
    if (checking && rst_n && !core_quiet && model_in_region && s_ready_seen !== 1'b1)
      fail($sformatf("s_axis_tready fell inside a region, before beat %0d", model_region_beats));

    // Drive the ingest
    if (s_taken) begin
      void'(send_queue.pop_front());
      s_taken = 1'b0;
      s_presenting = 1'b0;
      s_gap_count = 0;
    end
    if (random_core) begin
      s_axis_tvalid = 1'($urandom);
      s_axis_tdata = random_beat();
      s_axis_tlast = 1'($urandom);
      s_axis_tuser = 17'($urandom);
    end else if (!s_presenting && send_queue.size() != 0 && s_gap_count >= send_queue[0].gap) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = send_queue[0].data;
      s_axis_tlast = send_queue[0].last;
      s_axis_tuser = send_queue[0].user;
      s_current_source = send_queue[0].source;
      s_presenting = 1'b1;
    end else if (!s_presenting) begin
      if (send_queue.size() != 0)
        s_gap_count++;
      s_axis_tvalid = 1'b0;
      s_axis_tdata = s_noise ? random_beat() : '0;
      s_axis_tlast = s_noise ? 1'($urandom) : 1'b0;
      s_axis_tuser = s_noise ? 17'($urandom) : '0;
    end

    // Drive the output ready
    if (random_core) begin
      m_axis_tready = 1'($urandom);
    end else if (ready_low_left > 0) begin
      m_axis_tready = 1'b0;
      ready_low_left--;
    end else begin
      case (ready_mode)
        READY_RANDOM: begin
          if ($urandom_range(999) < 2) begin
            ready_low_left = $urandom_range(1500, 200);
            m_axis_tready = 1'b0;
          end else if ($urandom_range(99) < ready_low_percent) begin
            ready_low_left = $urandom_range(ready_burst_max - 1, 0);
            m_axis_tready = 1'b0;
          end else begin
            m_axis_tready = 1'b1;
          end
        end
        READY_SCRIPT: begin
          int ordinal;
          ordinal = out_tiles_started - script_base - (out_beat == 0 ? 0 : 1);
          if (ordinal >= 0 && ordinal < RING && script_toggle[ordinal]) begin
            m_axis_tready = 1'(cycle);
          end else if (ordinal >= 0 && ordinal < RING && script_done != ordinal
                       && out_beat == script_beat[ordinal] && m_valid_seen === 1'b1) begin
            script_done = ordinal;
            ready_low_left = script_length[ordinal] - 1;
            m_axis_tready = 1'b0;
          end else begin
            m_axis_tready = 1'b1;
          end
        end
        READY_SLOW: m_axis_tready = (cycle % ready_period) == 0;
        default: m_axis_tready = 1'b1;
      endcase
    end
  end

  // Framing model
  function automatic void flag_status(input logic [3:0] bits);
    model_status |= bits;
    for (int bit_index = 0; bit_index < 4; bit_index++)
      if (bits[bit_index])
        status_cycle[bit_index] = cycle;
  endfunction

  function automatic void reset_model();
    model_in_region = 1'b0;
    model_region_beats = 0;
    expect_head = expect_tail;
    model_status = '0;
    status_unsure = '0;
    tiles_in_model = 0;
    regions_complete = 0;
    tiles_out_model = 0;
    out_beat = 0;
    out_tile = -1;
    fit_seen.delete();
    fit_any = 1'b0;
    fit_latest = '0;
    last_tiles_in_read = 0;
    last_tiles_out_read = 0;
    time_scale_now = TIME_SCALE_RESET;
    resets_seen++;
  endfunction

  function automatic void take_ingest_beat();
    int entry;
    if (!model_in_region) begin
      if (s_axis_tuser[0]) begin
        if (admission_blocked)
          fail($sformatf("region %04h was admitted with CTRL.enable clear", s_axis_tuser[16:1]));
        entry = expect_tail % RING;
        expect_tail++;
        expect_tag[entry] = s_axis_tuser[16:1];
        expect_tile[entry] = -1;
        expect_done[entry] = 1'b0;
        expect_gapless[entry] = 1'b0;
        expect_start[entry] = cycle;
        region_entry = entry;
        region_source = s_current_source;
        region_clean = s_current_source >= 0 && s_current_source % REGION_BEATS == 0;
        model_in_region = 1'b1;
        model_region_beats = 1;
        admit_log[tiles_in_model % RING] = cycle;
        tiles_in_model++;
        if (s_axis_tlast)
          flag_status(LAST_EARLY);
      end else begin
        flag_status(DROP);
      end
    end else begin
      if (s_current_source != region_source + model_region_beats)
        region_clean = 1'b0;
      if (s_axis_tuser[0])
        flag_status(START_ERROR);
      if (model_region_beats == REGION_BEATS - 1) begin
        if (!s_axis_tlast)
          flag_status(LAST_MISSING);
        model_in_region = 1'b0;
        last_beat_log[regions_complete % RING] = cycle;
        regions_complete++;
        expect_done[region_entry] = 1'b1;
        expect_gapless[region_entry] = (cycle - expect_start[region_entry] == REGION_BEATS - 1);
        if (region_clean)
          expect_tile[region_entry] = region_source / REGION_BEATS;
      end else if (s_axis_tlast) begin
        flag_status(LAST_EARLY);
      end
      model_region_beats++;

      // The fit needs only the interior rows, beats 0 to 127
      if (model_region_beats == REGION_BEATS / 2) begin
        if (region_clean) begin
          fit_latest = meta_fit(region_source / REGION_BEATS);
          fit_seen.push_back(fit_latest);
        end else begin
          fit_any = 1'b1;
        end
      end
    end
  endfunction

  // Output checker
  function automatic void take_output_beat();
    logic [15:0] tag;
    int entry;
    int latency;
    tag = m_user_seen[16:1];
    if (out_beat == 0) begin
      out_tiles_started++;
      out_tag = tag;
      out_tile = -1;
      if (m_user_seen[0] !== 1'b1)
        fail($sformatf("tile %04h beat 0: m_axis_tuser[0] is clear", tag));
      if (expect_head == expect_tail) begin
        fail($sformatf("tile %04h left, but no admitted region is waiting", tag));
      end else begin
        entry = expect_head % RING;
        expect_head++;
        if (expect_tag[entry] !== tag) begin
          fail($sformatf("tile %04h left, but tile %04h is next in admission order", tag, expect_tag[entry]));
        end else if (!expect_done[entry]) begin
          fail($sformatf("tile %04h left before its region was complete", tag));
        end else begin
          out_tile = expect_tile[entry];
          first_out_log[tiles_out_model % RING] = cycle;
          latency = cycle - expect_start[entry];
          if (check_latency && expect_gapless[entry]) begin
            if (latency > max_latency)
              max_latency = latency;
            if (latency > FIRST_BEAT_BOUND)
              fail($sformatf("tile %04h: first output beat %0d cycles after its region's first beat, bound %0d",
                             tag, latency, FIRST_BEAT_BOUND));
          end
        end
      end
    end else begin
      if (m_user_seen[0] !== 1'b0)
        fail($sformatf("tile %04h beat %0d: m_axis_tuser[0] is set", out_tag, out_beat));
      if (tag !== out_tag)
        fail($sformatf("tile %04h beat %0d: tag %04h", out_tag, out_beat, tag));
    end
    if (m_last_seen !== (out_beat == TILE_BEATS - 1))
      fail($sformatf("tile %04h beat %0d: m_axis_tlast is %b", out_tag, out_beat, m_last_seen));
    if (out_tile >= 0 && m_data_seen !== tile_mem[out_tile * TILE_BEATS + out_beat])
      fail($sformatf("tile %04h beat %0d: expected %h, got %h", out_tag, out_beat,
                     tile_mem[out_tile * TILE_BEATS + out_beat], m_data_seen));
    if (out_beat == TILE_BEATS - 1) begin
      out_beat = 0;
      done_log[tiles_out_model % RING] = cycle;
      tiles_out_model++;
      if (out_tile >= 0)
        tiles_checked++;
    end else begin
      out_beat++;
    end
  endfunction

  // Sample the handshake outputs again 1 ps after rst_n falls. The core reset
  // clears them asynchronously, so a sample from the falling edge before the
  // reset would not show them as they are at its first rising edge.
  always @(negedge rst_n) begin
    reset_sampled = 1'b0;
    #0.001;
    s_ready_seen = s_axis_tready;
    m_valid_seen = m_axis_tvalid;
    reset_sampled = 1'b1;
  end

  // Judge handshakes at the rising edge from outputs sampled at the falling
  // edge. Inputs also change at the falling edge, so the bench never races
  // the design's own clock edge, in RTL or in a netlist.
  always @(posedge clk) begin

    // Check that no beat is transferred at an edge in a core reset. An edge
    // less than 1 ps after the fall of rst_n races it and is not judged.
    if (!rst_n && reset_sampled) begin
      if (s_axis_tvalid === 1'b1 && s_ready_seen === 1'b1) begin
        reset_edge_ingest_beats++;
        if (reset_edge_ingest_beats == 1)
          fail($sformatf("an ingest beat with tuser %05h was transferred at a clk edge with rst_n low",
                         s_axis_tuser));
      end
      if (m_valid_seen === 1'b1 && m_axis_tready === 1'b1) begin
        reset_edge_output_beats++;
        if (reset_edge_output_beats == 1)
          fail($sformatf("output beat %0d of tile %04h was transferred at a clk edge with rst_n low",
                         out_beat, m_user_seen[16:1]));
      end
    end

    if (!rst_n) begin
      if (core_reset_edges == 0) begin
        reset_model();
        core_reset_seen = 1'b1;
      end
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      if (core_reset_edges > 0)
        release_cycle = cycle;
      core_reset_edges = 0;
      if (core_release_edges < 1000)
        core_release_edges++;
    end

    if (s_axis_tvalid && s_ready_seen === 1'b1) begin
      if (!random_core)
        s_taken = 1'b1;
      if (rst_n && checking)
        take_ingest_beat();
    end

    m_hold = 1'b0;
    if (m_valid_seen === 1'b1 && rst_n) begin
      if (m_axis_tready) begin
        if (checking)
          take_output_beat();
      end else begin
        m_hold = 1'b1;
      end
    end
  end

  // Register port monitor
  always @(negedge reg_clk) begin
    reg_ack_before = reg_ack_seen;
    reg_rdata_before = reg_rdata_seen;
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
    if (reg_checking) begin
      if (!reg_rst_n) begin
        if (reg_reset_edges > 0 && reg_ack_seen !== 1'b0)
          fail($sformatf("reg_ack is %b in a register port reset", reg_ack_seen));
      end else if (reg_release_edges >= 2) begin
        if (reg_ack_seen !== 1'b0 && reg_ack_seen !== 1'b1)
          fail("reg_ack is unknown");
        if (reg_ack_seen === 1'b1 && reg_ack_before === 1'b0 && !req_edge_before)
          fail("reg_ack rose with no request");
        if (reg_ack_seen === 1'b0 && reg_ack_before === 1'b1 && req_edge_before)
          fail("reg_ack fell while reg_req was still high");
        if (reg_ack_seen === 1'b1 && reg_ack_before === 1'b1 && !reg_we && reg_rdata_seen !== reg_rdata_before)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_before, reg_rdata_seen));
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      reg_release_edges = 0;
    end else begin
      reg_reset_edges = 0;
      if (reg_release_edges < 1000)
        reg_release_edges++;
    end
    req_edge_before = req_edge;
    req_edge = reg_req;
  end

  // Random register inputs before a reset. Every address with bit 12 set is
  // unmapped, so random_unmapped keeps the registers as they are even when
  // the random reg_req breaks the handshake.
  always @(negedge reg_clk) begin
    if (random_register) begin
      reg_req = 1'($urandom);
      reg_we = 1'($urandom);
      reg_addr = random_unmapped ? 16'($urandom) | 16'h1000 : 16'($urandom) & 16'h001C;
      reg_wdata = $urandom;
    end
  end

  // Register access, four-phase, driven at the falling edge of reg_clk
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input int hold_cycles = 0, input bit aligned = 1'b1);
    int waited;
    rdata = '0;
    reg_abandoned = 1'b0;
    if (aligned)
      @(negedge reg_clk);
    while (!reg_rst_n)
      @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_req_cycle = cycle;

    // Wait for the acknowledge
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        reg_abandoned = 1'b1;
        return;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %s of 0x%04h", write ? "write" : "read", address));
        reg_req = 1'b0;
        reg_abandoned = 1'b1;
        return;
      end
    end
    rdata = reg_rdata;
    reg_ack_cycle = cycle;

    // Hold the request after the acknowledge
    for (int count = 0; count < hold_cycles; count++) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        reg_abandoned = 1'b1;
        return;
      end
    end

    // Release the request
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_abandoned = 1'b1;
        return;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after the request to 0x%04h ended", address));
        reg_abandoned = 1'b1;
        return;
      end
    end
    if (s_noise) begin
      reg_we = 1'($urandom);
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (!reg_abandoned && address == ADDR_TIME_SCALE)
      time_scale_now = data[15:0];
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%04h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic set_time_scale(input logic [15:0] scale);
    write_reg(ADDR_TIME_SCALE, {16'h0, scale});
    expect_reg(ADDR_TIME_SCALE, {16'h0, scale}, "TIME_SCALE after a write");
  endtask

  task automatic use_case(input int slot, input string name);
    load_case(slot, name);
    set_time_scale(meta_scale(slot * MAX_TILES));
  endtask

  task automatic use_scale_of(input int slot);
    if (time_scale_now != meta_scale(slot * MAX_TILES))
      set_time_scale(meta_scale(slot * MAX_TILES));
  endtask

  task automatic check_reset_values(input string when);
    expect_reg(ADDR_ID, ID_VALUE, {"ID ", when});
    expect_reg(ADDR_CTRL, 32'h1, {"CTRL ", when});
    expect_reg(ADDR_TIME_SCALE, {16'h0, TIME_SCALE_RESET}, {"TIME_SCALE ", when});
    expect_reg(ADDR_STATUS, 32'h0, {"STATUS ", when});
    expect_reg(ADDR_TILES_IN, 32'h0, {"TILES_IN ", when});
    expect_reg(ADDR_TILES_OUT, 32'h0, {"TILES_OUT ", when});
    expect_reg(ADDR_FIT_LAST, 32'h0, {"FIT_LAST ", when});
    time_scale_now = TIME_SCALE_RESET;
  endtask

  task automatic check_counters();
    expect_reg(ADDR_TILES_IN, tiles_in_model, "TILES_IN");
    expect_reg(ADDR_TILES_OUT, tiles_out_model, "TILES_OUT");
  endtask

  task automatic check_fit_last();
    if (!fit_any && fit_seen.size() != 0)
      expect_reg(ADDR_FIT_LAST, {16'h0, fit_latest}, "FIT_LAST after the last tile");
  endtask

  // Compare STATUS with the model, then take bits the model could not predict
  task automatic expect_status(input string when);
    logic [31:0] value;
    read_reg(ADDR_STATUS, value);
    if (value[31:4] != 0 || (value[3:0] & ~status_unsure) != (model_status & ~status_unsure))
      fail($sformatf("STATUS %s reads %h, expected %h (bits %b either way)", when, value, model_status, status_unsure));
    model_status = value[3:0];
    status_unsure = '0;
  endtask

  task automatic clear_status(input logic [3:0] bits, input logic [31:0] upper = '0);
    write_reg(ADDR_STATUS, {upper[31:4], bits});
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (bits[bit_index] && status_cycle[bit_index] <= reg_ack_cycle) begin
        if (status_cycle[bit_index] >= reg_req_cycle - PORT_LAG)
          status_unsure[bit_index] = 1'b1;
        else
          model_status[bit_index] = 1'b0;
      end
    end
  endtask

  // Number of logged events at or before a cycle
  function automatic int count_by(input int log[RING], input int count, input int limit);
    int number;
    number = count;
    while (number > 0 && count - number < RING && log[(number - 1) % RING] > limit)
      number--;
    return number;
  endfunction

  // Read a counter that may step during the access
  task automatic read_counter(input logic [15:0] address);
    logic [31:0] value;
    int resets;
    int lower;
    int upper;
    resets = resets_seen;
    read_reg(address, value);
    if (reg_abandoned || resets != resets_seen)
      return;
    if (address == ADDR_TILES_IN) begin
      lower = count_by(admit_log, tiles_in_model, reg_req_cycle - PORT_LAG);
      upper = count_by(admit_log, tiles_in_model, reg_ack_cycle);
      if (value < last_tiles_in_read)
        fail($sformatf("TILES_IN went back from %0d to %0d", last_tiles_in_read, value));
      last_tiles_in_read = value;
    end else begin
      lower = count_by(done_log, tiles_out_model, reg_req_cycle - PORT_LAG);
      upper = count_by(done_log, tiles_out_model, reg_ack_cycle);
      if (value < last_tiles_out_read)
        fail($sformatf("TILES_OUT went back from %0d to %0d", last_tiles_out_read, value));
      last_tiles_out_read = value;
    end
    if (value < lower || value > upper)
      fail($sformatf("register 0x%04h reads %0d, expected %0d to %0d", address, value, lower, upper));
  endtask

  task automatic read_fit_last();
    logic [31:0] value;
    int resets;
    bit known;
    resets = resets_seen;
    read_reg(ADDR_FIT_LAST, value);
    if (reg_abandoned || resets != resets_seen || fit_any)
      return;
    known = (value == 0);
    foreach (fit_seen[index])
      if (value == {16'h0, fit_seen[index]})
        known = 1'b1;
    if (!known)
      fail($sformatf("FIT_LAST reads %h, which no admitted tile has", value));
  endtask

  // Wait until every queued beat is sent and every admitted tile has left
  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (send_queue.size() != 0 || s_presenting || model_in_region || expect_head != expect_tail || out_beat != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d beats to send, %0d tiles in flight, output at beat %0d",
                       limit, send_queue.size(), expect_tail - expect_head, out_beat));
        return;
      end
    end
    repeat (2 * PORT_LAG) @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Resets
  task automatic core_reset();
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    #(clk_period * CORE_RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(REG_PERIOD * REG_RESET_CYCLES);
    reg_rst_n = 1'b1;
  endtask

  // Hold both resets for their minimum times, lowering reg_rst_n offset ns
  // after rst_n, or before it when offset is negative
  task automatic minimum_resets(input real offset);
    fork
      begin
        if (offset < 0.0)
          #(-offset);
        checking = 1'b1;
        rst_n = 1'b0;
        #(clk_period * CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        if (offset > 0.0)
          #(offset);
        reg_checking = 1'b1;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        #(REG_PERIOD * REG_RESET_CYCLES);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // Check when a start beat held through the last core reset was taken. It
  // must come after the specified quiet edges and no later than the edge that
  // follows the present design's quiet cycles. With exact set, an earlier edge
  // is counted and reported once by report_release_window, so that the run
  // goes on.
  task automatic check_release_admission(input string when, input bit exact);
    int edge_number;
    if (tiles_in_model != 1) begin
      fail($sformatf("%s: %0d regions admitted after the core reset, expected 1", when, tiles_in_model));
      return;
    end
    edge_number = admit_log[0] - release_cycle + 1;
    if (edge_number <= RELEASE_QUIET_EDGES || edge_number > RELEASE_READY_EDGES + 1)
      fail($sformatf("%s: a start beat held through the core reset was taken at clk edge %0d after the release, expected %0d",
                     when, edge_number, RELEASE_READY_EDGES + 1));
    else if (exact && edge_number != RELEASE_READY_EDGES + 1) begin
      release_edge_misses++;
      release_edge_seen = edge_number;
    end
    release_edge_checks++;
  endtask

  task automatic report_release_window();
    phase($sformatf("%0d start beats held through a core reset, %0d taken before clk edge %0d",
                    release_edge_checks, release_edge_misses, RELEASE_READY_EDGES + 1));
    if (release_edge_misses != 0)
      fail($sformatf("s_axis_tready rose %0d cycles after the core reset released, at clk edge %0d, expected %0d cycles",
                     release_edge_seen - 1, release_edge_seen, RELEASE_READY_EDGES));
    release_edge_checks = 0;
    release_edge_misses = 0;
  endtask

  // A TIME_SCALE write raised during the reset is served after it
  task automatic core_reset_with_rewrite();
    logic [15:0] scale;
    scale = time_scale_now;
    fork
      core_reset();
      begin
        wait (!rst_n);
        wait_cycles(4);
        write_reg_now(ADDR_TIME_SCALE, {16'h0, scale});
        if (reg_ack_cycle <= release_cycle || !rst_n)
          fail("a register write raised in a core reset was acknowledged before the reset ended");
      end
    join
    expect_reg(ADDR_TIME_SCALE, {16'h0, scale}, "TIME_SCALE written during a core reset");
  endtask

  task automatic write_reg_now(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused, 0, 1'b0);
    if (!reg_abandoned && address == ADDR_TIME_SCALE)
      time_scale_now = data[15:0];
  endtask

  // Lower both resets shortly after time 0, because the synchronizers'
  // asynchronous assert needs a falling edge to leave a random start state
  task automatic power_up();
    #(clk_period / 4.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    checking = 1'b1;
    reg_checking = 1'b1;
    repeat (6) @(negedge reg_clk);
    #(REG_PERIOD / 4.0);
    reg_rst_n = 1'b1;
    wait_cycles(CORE_RESET_CYCLES);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Steady-state rate of the workload and its figure
  task automatic report_throughput(input int count);
    int first;
    int last;
    real ingest_rate;
    real output_rate;
    real figure;
    first = 4;
    last = count - 1;
    if (last - first < 16)
      fail($sformatf("bench: %0d tiles leave fewer than 16 in steady state", count));
    ingest_rate = real'(admit_log[last % RING] - admit_log[first % RING]) / real'(last - first);
    output_rate = real'(first_out_log[last % RING] - first_out_log[first % RING]) / real'(last - first);
    figure = ingest_rate > output_rate ? ingest_rate : output_rate;
    phase($sformatf("tiles %0d to %0d: %0.2f cycles per tile in, %0.2f out; first output beat at most %0d cycles after the region's first",
                    first, last, ingest_rate, output_rate, max_latency));
    $display("FIGURE cycles_per_tile %0.2f", figure);
    if (figure > TILE_CYCLES_GOAL)
      fail($sformatf("throughput %0.2f cycles per tile, goal %0.0f", figure, TILE_CYCLES_GOAL));
  endtask

  // Whole case, back to back
  task automatic run_case(input int slot);
    phase($sformatf("case %s, %0d regions back to back", case_name[slot], case_tiles[slot]));
    for (int tile = 0; tile < case_tiles[slot]; tile++)
      send_region(slot, tile);
    wait_idle(case_tiles[slot] * REGION_BEATS + 4000);
    check_fit_last();
    check_counters();
    expect_status("after the case");
  endtask

  // Tests

  task automatic test_workload();
    int regions;
    power_up();
    check_reset_values("after power-up");
    use_case(0, "workload");
    check_latency = 1'b1;
    regions = case_tiles[0] < 24 ? 24 : case_tiles[0];
    phase($sformatf("workload, %0d regions back to back, m_axis_tready high", regions));
    for (int n = 0; n < regions; n++)
      send_region(0, n % case_tiles[0]);
    wait_idle(regions * REGION_BEATS + 4000);
    report_throughput(regions);
    check_fit_last();
    check_counters();
    expect_status("after the workload");
  endtask

  task automatic test_stalls();
    int stall_beats [12] = '{0, 1, 2, 7, 31, 32, 33, 48, 61, 62, 63, 16};
    int stall_lengths [12] = '{1, 2, 3, 5, 9, 16, 33, 64, 130, 400, 1200, 2600};
    int offsets [4] = '{100, 500, 800, 1000};
    int tiles;
    int mark;
    power_up();
    use_case(0, "workload");
    tiles = case_tiles[0];
    s_noise = 1'b1;

    phase("directed output stalls at every beat position, 24 tiles");
    for (int n = 0; n < RING; n++) begin
      script_toggle[n] = (n % 6 == 4);
      script_beat[n] = stall_beats[n % 12];
      script_length[n] = stall_lengths[(n * 7) % 12];
    end
    script_base = out_tiles_started;
    script_done = -1;
    ready_mode = READY_SCRIPT;
    for (int n = 0; n < 24; n++)
      send_region(0, n % tiles);
    wait_idle(60000);

    phase("long output stalls from points in a tile's processing");
    ready_mode = READY_ALWAYS;
    foreach (offsets[index]) begin
      mark = tiles_in_model;
      for (int n = 0; n < 6; n++)
        send_region(0, (n + index) % tiles);
      while (tiles_in_model == mark)
        @(negedge clk);
      wait_cycles(offsets[index]);
      ready_low_left = 2000;
      wait_idle(12000);
    end

    phase("slow compositor, m_axis_tready high one cycle in five, 16 tiles");
    ready_mode = READY_SLOW;
    ready_period = 5;
    for (int n = 0; n < 16; n++)
      send_region(0, (n * 7) % tiles);
    wait_idle(20000);

    phase("random output stalls, 24 tiles");
    ready_mode = READY_RANDOM;
    ready_low_percent = 35;
    ready_burst_max = 12;
    for (int n = 0; n < 24; n++)
      send_region(0, $urandom_range(tiles - 1));
    wait_idle(40000);
    ready_mode = READY_ALWAYS;
    check_fit_last();
    check_counters();
    expect_status("after the stalls");
  endtask

  task automatic test_mixed();
    bit traffic_done;
    power_up();
    use_case(0, "workload");
    s_noise = 1'b1;
    gap_percent = 12;
    gap_max = 5;
    long_gap_permille = 3;
    long_gap_max = 500;
    ready_mode = READY_RANDOM;
    ready_low_percent = 25;
    ready_burst_max = 30;
    phase("random tiles, tvalid gaps and output stalls, with counters read meanwhile");
    for (int n = 0; n < 32; n++)
      send_region(0, $urandom_range(case_tiles[0] - 1));
    traffic_done = 1'b0;
    fork
      begin
        wait_idle(60000);
        traffic_done = 1'b1;
      end
      while (!traffic_done) begin
        read_counter(ADDR_TILES_IN);
        read_counter(ADDR_TILES_OUT);
        read_fit_last();
      end
    join
    gap_percent = 0;
    long_gap_permille = 0;
    ready_mode = READY_ALWAYS;
    check_fit_last();
    check_counters();
    expect_status("after the mixed traffic");
  endtask

  // Pause before every other region so that its interior reaches the fitter in
  // the last cycles of the previous moment pass, and send the next region back
  // to back. Lanes and fitter banks are free for all of them, so every start
  // beat must be taken in the cycle it is offered.
  task automatic send_paused_pairs(input int slot, input int first_pause, input int pauses);
    int pause_of [RING];
    int first_admitted;
    int first_completed;
    int regions;
    int offered;
    int admitted;

    // Queue a lead region and the pairs
    first_admitted = tiles_in_model;
    first_completed = regions_complete;
    send_region(slot, 0);
    regions = 1;
    for (int n = 0; n < pauses; n++) begin
      send_region(slot, (2 * n + 1) % case_tiles[slot], first_pause + n);
      pause_of[regions] = first_pause + n;
      send_region(slot, (2 * n + 2) % case_tiles[slot]);
      pause_of[regions + 1] = 0;
      regions += 2;
    end
    wait_idle(regions * 700 + 4000);

    // Compare each admission with the cycle its start beat was offered
    for (int k = 1; k < regions; k++) begin
      offered = last_beat_log[(first_completed + k - 1) % RING] + pause_of[k] + 1;
      admitted = admit_log[(first_admitted + k) % RING];
      if (admitted != offered)
        fail($sformatf("region %0d after a pause of %0d cycles was admitted %0d cycles after it was offered",
                       k, pause_of[k], admitted - offered));
    end
  endtask

  task automatic test_gaps();
    int pause_beats [8] = '{128, 129, 160, 191, 192, 224, 254, 255};
    int pause_lengths [8] = '{700, 450, 900, 300, 700, 220, 600, 1000};
    int tiles;
    power_up();
    load_case(0, "workload");
    load_case(1, "disocclusion");
    s_noise = 1'b1;

    phase("long tvalid pauses in the apron rows, disocclusion tiles");
    use_scale_of(1);
    tiles = case_tiles[1];
    for (int n = 0; n < 8 || n < tiles; n++)
      send_region(1, n % tiles, 0, pause_beats[n % 8], pause_lengths[(n * 3) % 8]);
    wait_idle(30000);

    phase("random tvalid gaps, workload tiles");
    use_scale_of(0);
    tiles = case_tiles[0];
    gap_percent = 25;
    gap_max = 8;
    long_gap_permille = 8;
    long_gap_max = 700;
    for (int n = 0; n < 24; n++)
      send_region(0, n % tiles);
    wait_idle(60000);

    phase("gaps between regions and after the first beat");
    gap_percent = 0;
    long_gap_permille = 0;
    for (int n = 0; n < 8; n++)
      send_region(0, (n * 5) % tiles, $urandom_range(400, 1), 1, $urandom_range(60, 1));
    wait_idle(12000);

    phase("regions offered as the previous moment pass ends, each followed by one back to back");
    send_paused_pairs(0, 150, 8);

    phase("apron pauses with motion, workload tiles");
    for (int n = 0; n < 8; n++)
      send_region(0, (n * 3 + 1) % tiles, 0, pause_beats[(n + 3) % 8], 700);
    wait_idle(20000);
    check_counters();
    expect_status("after the gaps");
  endtask

  task automatic test_framing();
    int tiles;
    power_up();
    use_case(0, "workload");
    tiles = case_tiles[0];
    s_noise = 1'b1;

    phase("clean region");
    send_region(0, 0);
    wait_idle(3000);
    expect_status("after a clean region");

    phase("tlast missing on beat 255");
    send_region(0, 1 % tiles);
    mark_beat(0, 1'b0, 1'b0);
    wait_idle(3000);
    expect_status("after a missing tlast");
    clear_status(LAST_MISSING);
    expect_status("after clearing last_missing");

    phase("tlast early on beats 0 and 100");
    send_region(0, 2 % tiles);
    mark_beat(255 - 100, 1'b1, 1'b0);
    send_region(0, 3 % tiles);
    mark_beat(255, 1'b1, 1'b1);
    wait_idle(3000);
    expect_status("after an early tlast");

    phase("tlast one beat late");
    send_region(0, 4 % tiles);
    mark_beat(0, 1'b0, 1'b0);
    send_stray(1, 1'b1);
    wait_idle(3000);
    expect_status("after a late tlast");

    phase("STATUS write one to clear");
    clear_status(START_ERROR | LAST_EARLY);
    expect_status("after clearing bits 0 and 2");
    clear_status(4'h0, 32'hFFFF_FFF0);
    expect_status("after writing only reserved bits");
    clear_status(4'hF);
    expect_status("after clearing every bit");

    phase("start flag inside a region");
    send_region(0, 5 % tiles);
    mark_beat(255 - 50, 1'b0, 1'b1);
    send_region(0, 6 % tiles);
    mark_beat(0, 1'b1, 1'b1);
    wait_idle(3000);
    expect_status("after a start flag inside a region");
    clear_status(4'hF);

    phase("beats outside a region");
    send_stray(5);
    send_region(0, 7 % tiles);
    send_stray(1);
    send_region(0, 8 % tiles);
    wait_idle(3000);
    expect_status("after beats outside a region");
    clear_status(4'hF);

    phase("region cut short at 200 beats, then two clean regions");
    send_region(0, 9 % tiles, 0, -1, 0, 200);
    send_region(0, 10 % tiles);
    send_region(0, 11 % tiles);
    wait_idle(4000);
    expect_status("after a short region");
    clear_status(4'hF);

    phase("region of 300 beats, then a clean region");
    send_region(0, 12 % tiles);
    mark_beat(0, 1'b0, 1'b0);
    send_stray(43);
    mark_beat(0, 1'b1, 1'b0);
    send_region(0, 13 % tiles);
    wait_idle(4000);
    expect_status("after a long region");
    clear_status(4'hF);

    phase("clean regions after the errors");
    for (int n = 0; n < 4; n++)
      send_region(0, (14 + n) % tiles);
    wait_idle(4000);
    expect_status("after clean regions");
    check_fit_last();
    check_counters();
  endtask

  // Lower rst_n 300 to 700 ps before the clk edge at which an idle ingest is
  // offered a start beat. The beat must wait for the release, and its region
  // must then leave whole.
  task automatic reset_at_start_beat(input int tile, output bit whole);
    real lead;
    real hold;
    int checked;
    logic [31:0] tiles_in_value;
    logic [31:0] status_value;
    lead = clk_period * real'($urandom_range(700, 300)) / 1000.0;
    hold = clk_period * real'($urandom_range(800, 200)) / 1000.0;
    checked = tiles_checked;

    // Queue the region 0.9 cycles before the edge, so that the driver
    // presents its start beat at the falling edge in between
    @(posedge clk);
    #(clk_period * 0.1);
    if (s_axis_tready !== 1'b1)
      fail("bench: s_axis_tready is low at an idle ingest");
    send_region(0, tile);
    #(clk_period * 0.9 - lead);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES + 1) @(posedge clk);
    #(hold);
    rst_n = 1'b1;

    wait_idle(3000);
    read_reg(ADDR_TILES_IN, tiles_in_value);
    read_reg(ADDR_STATUS, status_value);
    whole = tiles_in_model == 1 && tiles_out_model == 1 && tiles_checked == checked + 1
            && tiles_in_value == 32'd1 && status_value == 32'd0;
    if (!whole)
      phase($sformatf("rst_n %0d ps before the start beat: %0d regions admitted, %0d tiles left, TILES_IN %0d, STATUS %h",
                      int'(lead * 1000.0), tiles_in_model, tiles_out_model, tiles_in_value, status_value));
    else
      check_release_admission($sformatf("rst_n %0d ps before the start beat", int'(lead * 1000.0)), 1'b1);
  endtask

  // Lower rst_n between clk edges so that its first edge meets the given
  // output beat of the only tile in flight, with m_axis_tready high. An even
  // beat is met half a cycle after the falling edge that shows it, with rst_n
  // falling after that falling edge. An odd beat is met a cycle later, with
  // rst_n falling before or after the next falling edge.
  task automatic reset_at_output_beat(input int beat, input int tile);
    int trigger;
    int waited;
    real fall;
    real hold;
    trigger = beat - beat % 2;
    if (beat % 2 == 0)
      fall = real'($urandom_range(450, 100)) / 1000.0;
    else
      fall = real'($urandom_range(1450, 550)) / 1000.0;
    hold = clk_period * real'($urandom_range(800, 200)) / 1000.0;
    send_region(0, tile);

    // Wait for the falling edge that shows the trigger beat, and read the
    // samples a little after it
    waited = 0;
    do begin
      @(negedge clk);
      #(clk_period * 0.05);
      waited++;
    end while (!(m_valid_seen === 1'b1 && out_beat == trigger) && waited < 3000);
    if (waited >= 3000) begin
      fail($sformatf("bench: output beat %0d did not come", trigger));
      return;
    end

    #(clk_period * (fall - 0.05));
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES + 1) @(posedge clk);
    #(hold);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    int tiles;
    logic [31:0] value;
    logic [15:0] scale;
    bit reading;
    bit whole;
    int lost;
    int ingest_beats;
    int output_beats;
    power_up();
    use_case(0, "workload");
    tiles = case_tiles[0];
    s_noise = 1'b1;

    phase("core reset at beat 100 of a region, the NoC sending on");
    for (int n = 0; n < 8; n++)
      send_region(0, n % tiles);
    while (!(tiles_in_model >= 3 && model_in_region && model_region_beats >= 100))
      @(negedge clk);
    core_reset_with_rewrite();
    wait_idle(6000);
    check_counters();
    expect_status("after a reset in mid-region");
    clear_status(4'hF);

    phase("core reset in mid-tile at the output");
    ready_mode = READY_RANDOM;
    for (int n = 0; n < 8; n++)
      send_region(0, (n + 2) % tiles);
    while (!(tiles_out_model >= 2 && out_beat == 30))
      @(negedge clk);
    core_reset_with_rewrite();
    wait_idle(12000);
    check_counters();
    expect_status("after a reset in mid-tile");
    clear_status(4'hF);

    phase("core reset with the output stalled and the ingest held");
    ready_mode = READY_ALWAYS;
    ready_low_left = 8000;
    for (int n = 0; n < 12; n++)
      send_region(0, (n + 5) % tiles);
    wait_cycles(3000);
    core_reset_with_rewrite();
    ready_low_left = 0;
    wait_idle(8000);
    check_counters();
    expect_status("after a reset with the output stalled");
    clear_status(4'hF);

    phase("start beat offered in each cycle around the release");
    for (int gap = 0; gap <= 22; gap += (gap < 14 ? 7 : 1)) begin
      fork
        core_reset_with_rewrite();
        begin
          wait (!rst_n);
          send_region(0, gap % tiles, gap);
        end
      join
      wait_idle(3000);
      if (tiles_in_model != 1)
        fail($sformatf("start beat offered %0d cycles into a core reset: %0d regions admitted, expected 1", gap, tiles_in_model));
    end
    check_counters();

    phase("core resets at random points of random traffic");
    ready_mode = READY_RANDOM;
    gap_percent = 10;
    gap_max = 6;
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 6; n++)
        send_region(0, $urandom_range(tiles - 1));
      wait_cycles($urandom_range(2500, 50));
      core_reset_with_rewrite();
      wait_idle(12000);
      check_counters();
      expect_status("after a reset in random traffic");
      clear_status(4'hF);
    end
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    check_fit_last();

    phase("start beat and TIME_SCALE read in the first cycle after a core reset, at each clk cycle of reg_clk");
    for (int offset = 0; offset < 10; offset++) begin
      set_time_scale(16'h4000 + 16'(offset));
      @(negedge reg_clk);
      wait_cycles(offset);
      fork
        core_reset();
        begin
          wait (!rst_n);
          time_scale_now = TIME_SCALE_RESET;
          send_region(0, offset % tiles);
        end
        begin
          wait (!rst_n);
          wait (rst_n);
          reg_access(1'b0, ADDR_TIME_SCALE, '0, value, 0, 1'b0);
          if (reg_abandoned || value != {16'h0, TIME_SCALE_RESET})
            fail($sformatf("TIME_SCALE read raised as a core reset ended gave %h, reset %0d clk cycles into reg_clk",
                           value, offset));
        end
      join
      wait_idle(3000);
      check_release_admission($sformatf("reset %0d clk cycles into reg_clk", offset), 1'b1);
      check_counters();
    end
    report_release_window();

    phase("TIME_SCALE write in the first cycle after a core reset, at each clk cycle of reg_clk");
    for (int offset = 0; offset < 10; offset++) begin
      scale = 16'h2468 + 16'(offset);
      @(negedge reg_clk);
      wait_cycles(offset);
      fork
        core_reset();
        begin
          wait (!rst_n);
          wait (rst_n);
          write_reg_now(ADDR_TIME_SCALE, {16'h0, scale});
          if (reg_abandoned)
            fail("a TIME_SCALE write raised as a core reset ended was not acknowledged");
        end
      join
      expect_reg(ADDR_TIME_SCALE, {16'h0, scale},
                 $sformatf("TIME_SCALE written as a core reset ended, %0d clk cycles into reg_clk", offset));
    end

    phase("TIME_SCALE write raised in each clk cycle of a core reset");
    for (int step = 1; step < CORE_RESET_CYCLES; step++) begin
      scale = 16'h5A00 + 16'(step);
      fork
        core_reset();
        begin
          wait (!rst_n);
          wait_cycles(step);
          write_reg_now(ADDR_TIME_SCALE, {16'h0, scale});
          if (reg_abandoned || reg_ack_cycle < release_cycle || !rst_n)
            fail($sformatf("a TIME_SCALE write raised %0d cycles into a core reset was not served after the reset", step));
        end
      join
      expect_reg(ADDR_TIME_SCALE, {16'h0, scale}, $sformatf("TIME_SCALE written %0d cycles into a core reset", step));
    end
    use_scale_of(0);

    phase("core reset alone from random ingest and output inputs, ID read meanwhile");
    for (int round = 0; round < 3; round++) begin
      write_reg(ADDR_CTRL, {31'h0, 1'($urandom)});
      write_reg(ADDR_TIME_SCALE, $urandom);
      checking = 1'b0;
      random_core = 1'b1;
      reading = 1'b1;
      fork
        begin
          wait_cycles($urandom_range(800, 100));
          fork
            core_reset();
            begin
              wait (!rst_n);
              random_core = 1'b0;
              checking = 1'b1;
            end
          join
          wait_cycles(2 * RELEASE_QUIET_EDGES);
          reading = 1'b0;
        end
        while (reading) begin
          read_reg(ADDR_ID, value);
          if (reg_abandoned || value != ID_VALUE)
            fail($sformatf("ID reads %h around a core reset from a random state", value));
        end
      join
      check_reset_values("after a core reset from a random state");
      for (int n = 0; n < 4; n++)
        send_region(0, $urandom_range(tiles - 1));
      wait_idle(6000);
      check_fit_last();
      check_counters();
      expect_status("after a core reset from a random state");
    end

    phase("start beat offered at the first clk edge of a core reset, rst_n lowered 300 to 700 ps before it");
    ingest_beats = reset_edge_ingest_beats;
    lost = 0;
    for (int round = 0; round < 12; round++) begin

      // Send 0 to 3 regions first, so that the start beat meets each lane
      for (int n = 0; n < round % 4; n++)
        send_region(0, $urandom_range(tiles - 1));
      wait_idle(4000);
      reset_at_start_beat((round * 5) % tiles, whole);
      if (!whole)
        lost++;
    end
    phase($sformatf("12 start beats offered at the first clk edge of a core reset, %0d taken there, %0d regions lost",
                    reset_edge_ingest_beats - ingest_beats, lost));
    if (lost != 0)
      fail($sformatf("%0d of 12 regions whose start beat met the first clk edge of a core reset did not leave whole", lost));
    report_release_window();
    check_counters();
    expect_status("after start beats at the first edge of core resets");

    phase("core reset with its first clk edge at each output beat of a tile, m_axis_tready high");
    output_beats = reset_edge_output_beats;
    for (int beat = 0; beat < TILE_BEATS; beat++)
      reset_at_output_beat(beat, beat % tiles);
    wait_idle(3000);
    phase($sformatf("%0d core resets at output beats, %0d beats transferred at their first clk edge",
                    TILE_BEATS, reset_edge_output_beats - output_beats));
    check_counters();
    expect_status("after core resets at each output beat");
  endtask

  task automatic test_reg_reset();
    logic [15:0] previous;
    logic [15:0] attempt;
    logic [15:0] scale;
    logic [31:0] value;
    logic [15:0] read_addresses [3] = '{ADDR_ID, ADDR_TILES_OUT, ADDR_TIME_SCALE};
    bit completed;
    bit traffic_done;
    power_up();
    load_case(0, "workload");

    phase("register port reset in each reg_clk cycle of a TIME_SCALE write");
    for (int step = 0; step < 18; step++) begin
      previous = time_scale_now;
      attempt = 16'h1000 + 16'(step * 16'h0111);
      fork
        begin
          reg_access(1'b1, ADDR_TIME_SCALE, {16'h0, attempt}, value);
          completed = !reg_abandoned;
        end
        begin
          @(posedge reg_req);
          #(step * REG_PERIOD + (step % 2 == 1 ? 7.5 : 2.5));
          reg_reset();
        end
      join

      // Read in the first reg_clk cycle after the release
      reg_access(1'b0, ADDR_TIME_SCALE, '0, value, 0, step % 2 == 0 ? 1'b0 : 1'b1);
      if (reg_abandoned)
        fail("a read raised as the register port reset ended did not complete");
      else if (value != {16'h0, attempt} && (completed || value != {16'h0, previous}))
        fail($sformatf("TIME_SCALE reads %h after a reset in cycle %0d of a write of %h over %h",
                       value, step, attempt, previous));
      time_scale_now = value[15:0];
      expect_reg(ADDR_CTRL, 32'h1, "CTRL after a register port reset");
    end
    use_scale_of(0);
    expect_reg(ADDR_TIME_SCALE, {16'h0, time_scale_now}, "TIME_SCALE written after register port resets");

    phase("register port reset in each reg_clk cycle of a read, with traffic");
    s_noise = 1'b1;
    ready_mode = READY_RANDOM;
    for (int n = 0; n < 24; n++)
      send_region(0, n % case_tiles[0]);
    traffic_done = 1'b0;
    fork
      begin
        wait_idle(50000);
        traffic_done = 1'b1;
      end
      begin
        for (int step = 0; step < 18 && !traffic_done; step++) begin
          fork
            reg_access(1'b0, read_addresses[step % 3], '0, value);
            begin
              @(posedge reg_req);
              #(step * REG_PERIOD + (step % 2 == 0 ? 7.5 : 2.5));
              reg_reset();
            end
          join
          reg_access(1'b0, ADDR_ID, '0, value, 0, 1'b0);
          if (reg_abandoned || value != ID_VALUE)
            fail($sformatf("ID reads %h after a register port reset in cycle %0d of a read", value, step));
          expect_reg(ADDR_TIME_SCALE, {16'h0, time_scale_now}, "TIME_SCALE after a register port reset");
        end
        for (int step = 0; step < 4 && !traffic_done; step++) begin
          fork
            reg_access(1'b0, ADDR_ID, '0, value, 8);
            begin
              @(posedge reg_ack);
              #(step * 2 * REG_PERIOD + 2.5);
              reg_reset();
            end
          join
          reg_access(1'b0, ADDR_TIME_SCALE, '0, value, 0, 1'b0);
          if (reg_abandoned || value != {16'h0, time_scale_now})
            fail($sformatf("TIME_SCALE reads %h after a register port reset while reg_req was held", value));
        end
        while (!traffic_done)
          read_counter(ADDR_TILES_OUT);
      end
    join
    ready_mode = READY_ALWAYS;
    check_fit_last();
    check_counters();
    expect_status("after register port resets");

    phase("register port reset alone from random register inputs, with traffic");
    ready_mode = READY_RANDOM;
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 4; n++)
        send_region(0, $urandom_range(case_tiles[0] - 1));
      wait_cycles($urandom_range(1500, 100));
      reg_checking = 1'b0;
      random_unmapped = 1'b1;
      random_register = 1'b1;
      repeat ($urandom_range(30, 3)) @(negedge reg_clk);

      // Keep the reset edges half a nanosecond off every clock edge
      #(real'($urandom_range(8)) + 0.5);
      random_register = 1'b0;
      reg_checking = 1'b1;
      reg_we = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
      reg_reset();
      reg_access(1'b0, ADDR_TIME_SCALE, '0, value, 0, 1'b0);
      if (reg_abandoned || value != {16'h0, time_scale_now})
        fail($sformatf("TIME_SCALE reads %h in the first cycle after a register port reset from a random state, expected %h",
                       value, time_scale_now));
      expect_reg(ADDR_CTRL, 32'h1, "CTRL after a register port reset from a random state");
      wait_idle(20000);
      check_fit_last();
      check_counters();
      expect_status("after a register port reset from a random state");
    end
    random_unmapped = 1'b0;
    ready_mode = READY_ALWAYS;
  endtask

  task automatic test_reset_handshake();
    logic [31:0] value;
    logic [15:0] kept;
    int resets;
    kept = 16'h1357;
    power_up();

    phase("core reset in each clk cycle of a read of TIME_SCALE");
    for (int step = 0; step < 48; step += (step < 32 ? 1 : 4)) begin
      set_time_scale(kept);
      fork
        read_reg(ADDR_TIME_SCALE, value);
        begin
          @(posedge reg_req);
          wait_cycles(step);
          core_reset();
        end
      join
      if (reg_abandoned || (value != {16'h0, kept} && value != {16'h0, TIME_SCALE_RESET}))
        fail($sformatf("TIME_SCALE read with a core reset %0d cycles after the request gave %h", step, value));
      wait_cycles(2 * RELEASE_QUIET_EDGES);
      expect_reg(ADDR_TIME_SCALE, {16'h0, TIME_SCALE_RESET}, "TIME_SCALE after a core reset");
    end

    phase("core reset while reg_req is held after reg_ack");
    for (int step = 0; step < 8; step++) begin
      set_time_scale(kept);
      resets = resets_seen;
      fork
        reg_access(1'b0, ADDR_TIME_SCALE, '0, value, 6);
        begin
          @(posedge reg_ack);
          wait_cycles(step * 7);
          core_reset();
        end
      join
      if (reg_abandoned || value != {16'h0, kept})
        fail($sformatf("TIME_SCALE read held through a core reset gave %h", value));
      if (resets == resets_seen)
        fail("bench: the core reset missed the held request");
      expect_reg(ADDR_TIME_SCALE, {16'h0, TIME_SCALE_RESET}, "TIME_SCALE after a core reset");
    end

    phase("core reset in each clk cycle after reg_req falls");
    for (int step = 0; step < 48; step += (step < 32 ? 1 : 4)) begin
      set_time_scale(kept);
      fork
        read_reg(ADDR_TIME_SCALE, value);
        begin
          @(negedge reg_req);
          wait_cycles(step);
          core_reset();
        end
      join
      if (reg_abandoned || value != {16'h0, kept})
        fail($sformatf("TIME_SCALE read with a core reset after the request gave %h", value));
      wait_cycles(CORE_RESET_CYCLES + 2 * RELEASE_QUIET_EDGES);
      expect_reg(ADDR_TIME_SCALE, {16'h0, TIME_SCALE_RESET}, "TIME_SCALE after a core reset");
    end

    phase("core reset in each clk cycle of a TIME_SCALE write");
    for (int step = 0; step < 40; step++) begin
      fork
        write_reg(ADDR_TIME_SCALE, {16'h0, 16'h2000 + 16'(step)});
        begin
          @(posedge reg_req);
          wait_cycles(step);
          core_reset();
        end
      join
      wait_cycles(2 * RELEASE_QUIET_EDGES);
      read_reg(ADDR_TIME_SCALE, value);
      if (value != {16'h0, 16'h2000 + 16'(step)} && value != {16'h0, TIME_SCALE_RESET})
        fail($sformatf("TIME_SCALE reads %h after a core reset in cycle %0d of a write", value, step));
    end

    phase("requests raised during a core reset");
    for (int step = 1; step <= CORE_RESET_CYCLES + 1; step += (step < CORE_RESET_CYCLES - 1 ? 2 : 1)) begin
      set_time_scale(kept);
      fork
        core_reset();
        begin
          wait (!rst_n);
          wait_cycles(step);
          reg_access(1'b0, (step % 4 == 1) ? ADDR_TIME_SCALE : ADDR_TILES_IN, '0, value, 0, 1'b0);
          if (reg_abandoned || reg_ack_cycle < release_cycle || !rst_n)
            fail("a read raised in a core reset was not served after the reset");
          else if (value != ((step % 4 == 1) ? {16'h0, TIME_SCALE_RESET} : 32'h0))
            fail($sformatf("a read raised in a core reset gave %h", value));
        end
      join
    end
    check_reset_values("after the core resets");
  endtask

  task automatic both_resets();
    bit core_first;
    string first_name;
    real offset;
    int core_cycles;
    int reg_cycles;
    core_first = 1'($urandom);
    offset = real'($urandom_range(12000, 0)) / 1000.0;
    core_cycles = CORE_RESET_CYCLES + ($urandom_range(1) ? 0 : $urandom_range(20, 1));
    reg_cycles = REG_RESET_CYCLES + ($urandom_range(1) ? 0 : $urandom_range(2, 1));
    ready_low_left = 0;
    fork
      begin
        if (!core_first)
          #(offset);
        random_core = 1'b0;
        checking = 1'b1;
        rst_n = 1'b0;
        #(clk_period * core_cycles);
        rst_n = 1'b1;
      end
      begin
        if (core_first)
          #(offset);
        random_register = 1'b0;
        reg_checking = 1'b1;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        #(REG_PERIOD * reg_cycles);
        reg_rst_n = 1'b1;
      end
    join
    first_name = core_first ? "rst_n" : "reg_rst_n";
    phase($sformatf("both resets, %s first by %0.3f ns, %0d clk and %0d reg_clk cycles",
                    first_name, offset, core_cycles, reg_cycles));
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    wait_cycles(2 * RELEASE_QUIET_EDGES);
  endtask

  task automatic test_both_resets();
    real offsets [12] = '{-39.5, -30.0, -24.0, -20.0, -12.5, -2.5, 0.0, 0.5, 4.0, 8.5, 12.0, 15.5};
    logic [31:0] value;
    logic [31:0] readback;
    logic [15:0] scale;
    int reset_cycle;
    bit acknowledged;
    bit abandoned;
    int tiles;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b0;
    reg_checking = 1'b0;
    phase("random inputs from power-up, no reset yet");
    random_core = 1'b1;
    random_register = 1'b1;
    wait_cycles($urandom_range(300, 40));
    both_resets();
    check_reset_values("after both resets from a random start");
    use_case(0, "workload");
    tiles = case_tiles[0];
    s_noise = 1'b1;
    for (int n = 0; n < 4; n++)
      send_region(0, $urandom_range(tiles - 1));
    wait_idle(5000);
    check_counters();

    for (int round = 0; round < 3; round++) begin
      phase("traffic, then random inputs, then both resets");
      ready_mode = READY_RANDOM;
      for (int n = 0; n < 10; n++)
        send_region(0, $urandom_range(tiles - 1));
      wait_cycles($urandom_range(3000, 200));
      checking = 1'b0;
      reg_checking = 1'b0;
      send_queue.delete();
      s_presenting = 1'b0;
      random_core = 1'b1;
      random_register = 1'b1;
      wait_cycles($urandom_range(200, 20));
      both_resets();
      ready_mode = READY_ALWAYS;
      check_reset_values("after both resets in traffic");
      set_time_scale(meta_scale(0));
      for (int n = 0; n < 4; n++)
        send_region(0, $urandom_range(tiles - 1));
      wait_idle(5000);
      check_fit_last();
      check_counters();
      expect_status("after both resets and clean traffic");
    end

    phase("both resets at their minimum lengths, reg_rst_n lowered at offsets from rst_n");
    foreach (offsets[index]) begin
      write_reg(ADDR_CTRL, 32'h0);
      set_time_scale(16'h1357 + 16'(index));
      @(negedge reg_clk);
      wait_cycles(index % 10);

      // Lower the resets a quarter period after the fork. Verilator 5.046
      // misses the design's asynchronous reset edge when a wait on that reset
      // starts in the same time step as the reset falls.
      fork
        begin
          #(clk_period / 4.0);
          minimum_resets(offsets[index]);
        end
        begin
          wait (!rst_n);
          time_scale_now = TIME_SCALE_RESET;
          send_region(0, index % tiles);
        end
        begin
          wait (!rst_n && !reg_rst_n);
          wait (rst_n && reg_rst_n);
          reg_access(1'b0, ADDR_TIME_SCALE, '0, value, 0, 1'b0);
          if (reg_abandoned || value != {16'h0, TIME_SCALE_RESET})
            fail($sformatf("TIME_SCALE read raised as both resets ended gave %h, reg_rst_n %0.1f ns after rst_n",
                           value, offsets[index]));
        end
      join
      wait_idle(3000);
      check_release_admission($sformatf("reg_rst_n %0.1f ns after rst_n", offsets[index]), 1'b0);
      expect_reg(ADDR_CTRL, 32'h1, "CTRL after both resets at their minimum lengths");
      check_fit_last();
      check_counters();
      expect_status("after both resets at their minimum lengths");
    end

    phase("both resets at their minimum lengths in each clk cycle of a TIME_SCALE write and an ID read");
    for (int step = 0; step < 76; step += (step < 48 ? 1 : 4)) begin
      for (int write = 0; write < 2; write++) begin
        scale = 16'h3000 + 16'(step);
        reg_ack_cycle = -1;
        fork
          begin
            reg_access(1'(write), write ? ADDR_TIME_SCALE : ADDR_ID, {16'h0, scale}, value);
            abandoned = reg_abandoned;
          end
          begin
            @(posedge reg_req);
            wait_cycles(step);
            #(clk_period / 4.0);
            reset_cycle = cycle;
            minimum_resets(0.0);
            acknowledged = reg_ack_cycle >= 0 && reg_ack_cycle < reset_cycle;

            // Read in the first reg_clk cycle after the release
            reg_access(1'b0, ADDR_TIME_SCALE, '0, readback, 0, 1'b0);
          end
        join
        if (write == 0 && !abandoned && value != ID_VALUE)
          fail($sformatf("ID read with both resets %0d cycles after the request gave %h", step, value));
        if (reg_abandoned)
          fail($sformatf("a TIME_SCALE read raised as both resets ended was not acknowledged, step %0d", step));
        else if (readback != {16'h0, TIME_SCALE_RESET} && (write == 0 || acknowledged || readback != {16'h0, scale}))
          fail($sformatf("TIME_SCALE reads %h after both resets %0d cycles after the request of a %s",
                         readback, step, write ? "write" : "read"));
        time_scale_now = readback[15:0];
      end
    end
    check_reset_values("after both resets in each cycle of a register access");
  endtask

  task automatic test_registers();
    logic [15:0] unmapped [10] = '{16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h1000,
                                   16'h1004, 16'h2008, 16'h400C, 16'h8010, 16'hFFFC};
    logic [15:0] read_only [4] = '{ADDR_ID, ADDR_TILES_IN, ADDR_TILES_OUT, ADDR_FIT_LAST};
    logic [31:0] read_only_values [4] = '{ID_VALUE, 32'h0, 32'h0, 32'h0};
    bit traffic_done;
    int tiles;
    int mark;
    power_up();

    phase("reset values and unmapped reads");
    check_reset_values("after power-up");
    foreach (unmapped[index])
      expect_reg(unmapped[index], 32'h0, "unmapped address");

    phase("read-write fields and read-only registers");
    write_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_CTRL, 32'h0, "CTRL after writing 0");
    write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_reg(ADDR_CTRL, 32'h1, "CTRL after writing all ones");
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_reg(ADDR_CTRL, 32'h0, "CTRL after writing all but bit 0");
    write_reg(ADDR_CTRL, 32'h1);
    write_reg(ADDR_TIME_SCALE, 32'hA5A5_1234);
    expect_reg(ADDR_TIME_SCALE, 32'h0000_1234, "TIME_SCALE after writing A5A51234");
    write_reg(ADDR_TIME_SCALE, 32'h0000_FFFF);
    expect_reg(ADDR_TIME_SCALE, 32'h0000_FFFF, "TIME_SCALE after writing FFFF");
    write_reg(ADDR_TIME_SCALE, 32'h0);
    expect_reg(ADDR_TIME_SCALE, 32'h0, "TIME_SCALE after writing 0");
    foreach (read_only[index]) begin
      write_reg(read_only[index], ~read_only_values[index]);
      expect_reg(read_only[index], read_only_values[index], "read-only register after a write");
    end
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after writing ones with no error");

    phase("writes to unmapped addresses");
    foreach (unmapped[index])
      write_reg(unmapped[index], 32'hFFFF_FFFF);
    expect_reg(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");
    expect_reg(ADDR_TIME_SCALE, 32'h0, "TIME_SCALE after unmapped writes");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after unmapped writes");
    foreach (unmapped[index])
      expect_reg(unmapped[index], 32'h0, "unmapped address after a write");

    use_case(0, "workload");
    tiles = case_tiles[0];
    s_noise = 1'b1;

    phase("TILES_IN, TILES_OUT and FIT_LAST read while they step");
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    for (int n = 0; n < 16; n++)
      send_region(0, n % tiles);
    traffic_done = 1'b0;
    fork
      begin
        wait_idle(30000);
        traffic_done = 1'b1;
      end
      while (!traffic_done) begin
        read_counter(ADDR_TILES_IN);
        read_counter(ADDR_TILES_OUT);
        read_fit_last();
      end
    join
    ready_mode = READY_ALWAYS;
    check_fit_last();
    check_counters();

    phase("CTRL.enable cleared in mid-region");
    mark = tiles_in_model;
    for (int n = 0; n < 10; n++)
      send_region(0, (n + 3) % tiles);
    while (!(tiles_in_model >= mark + 4 && model_in_region && model_region_beats >= 100))
      @(negedge clk);
    write_reg(ADDR_CTRL, 32'h0);
    admission_blocked = 1'b1;
    while (model_in_region || expect_head != expect_tail || out_beat != 0)
      @(negedge clk);
    wait_cycles(1500);
    if (s_ready_seen !== 1'b0)
      fail("s_axis_tready is high between regions with CTRL.enable clear");
    expect_reg(ADDR_CTRL, 32'h0, "CTRL after clearing enable");
    check_counters();
    admission_blocked = 1'b0;
    write_reg(ADDR_CTRL, 32'h1);
    wait_idle(8000);
    check_counters();

    phase("CTRL.enable cleared between regions");
    write_reg(ADDR_CTRL, 32'h0);
    admission_blocked = 1'b1;
    send_region(0, 1 % tiles);
    send_region(0, 2 % tiles);
    wait_cycles(1000);
    admission_blocked = 1'b0;
    write_reg(ADDR_CTRL, 32'h1);
    wait_idle(4000);
    check_fit_last();
    check_counters();
    expect_status("after CTRL.enable changes");

    phase("STATUS write of one against a new drop error");
    send_stray(1);
    wait_idle(200);
    clear_status(DROP);
    expect_status("after clearing an old drop error");
    for (int step = 0; step < 48; step++) begin
      fork
        clear_status(DROP);
        begin
          @(posedge reg_req);
          wait_cycles(step);
          send_stray(1);
        end
      join
      wait_idle(200);
      expect_status($sformatf("with a drop error %0d cycles after the write request", step));
      if (model_status[3])
        clear_status(DROP);
    end
    expect_status("after the collisions");
    check_counters();
  endtask

  task automatic test_disocclusion();
    power_up();
    check_latency = 1'b1;
    use_case(0, "disocclusion");
    run_case(0);
  endtask

  task automatic test_cases();
    power_up();
    check_latency = 1'b1;
    use_case(0, "degenerate");
    run_case(0);
    use_case(0, "stress");
    run_case(0);
    use_case(0, "edges");
    run_case(0);
    use_case(0, "timescale");
    run_case(0);
    use_case(1, "timescale_fast");
    run_case(1);
    test_scale_changes();
  endtask

  // Raise the next tile's scale 320 cycles after a tile's beat 255, which is
  // Past the point where that tile samples it, and send the next region only
  // After the write is acknowledged. Closer writes may apply to either tile.
  task automatic test_scale_changes();
    int order [12] = '{0, 1, 1, 0, 1, 0, 0, 0, 1, 1, 0, 1};
    phase("TIME_SCALE written between tiles of both scales");
    check_latency = 1'b0;
    scale_check = 1'b0;
    use_scale_of(order[0]);
    foreach (order[index]) begin
      send_region(order[index], (index * 5) % case_tiles[order[index]]);
      while (model_in_region || send_queue.size() != 0 || s_presenting)
        @(negedge clk);
      while (cycle < last_beat_log[(regions_complete - 1) % RING] + 320)
        @(negedge clk);
      if (index < 11)
        write_reg(ADDR_TIME_SCALE, {16'h0, meta_scale(order[index + 1] * MAX_TILES)});
    end
    wait_idle(4000);
    scale_check = 1'b1;
    check_fit_last();
    check_counters();
    expect_status("after the TIME_SCALE changes");
  endtask

  // Main
  initial begin
    int watchdog_us;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int n = 0; n < RING; n++) begin
      script_beat[n] = 0;
      script_length[n] = 0;
      script_toggle[n] = 1'b0;
      admit_log[n] = 0;
      done_log[n] = 0;
      first_out_log[n] = 0;
      last_beat_log[n] = 0;
      expect_tag[n] = '0;
      expect_tile[n] = -1;
      expect_done[n] = 1'b0;
      expect_gapless[n] = 1'b0;
      expect_start[n] = 0;
    end
    phase($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));

    watchdog_us = (test_name == "workload") ? 30 : 400;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "mixed": test_mixed();
      "gaps": test_gaps();
      "framing": test_framing();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reset_handshake": test_reset_handshake();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "disocclusion": test_disocclusion();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    phase($sformatf("%0d tiles checked, %0d cycles", tiles_checked, cycle));
    finish_run();
  end

endmodule
