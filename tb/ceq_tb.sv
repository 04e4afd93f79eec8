// ==============================================================================
// ceq_tb.sv  Self-checking top-level testbench of the equalizer
// ==============================================================================

`timescale 1ns / 1ps

module ceq_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int USERS               = 4;
  localparam int SAMPLE_CYCLES       = 15;
  localparam int FIRST_SAMPLE_CYCLES = 64;
  localparam int PRE_RESET_CYCLES    = 24;
  localparam int SLOT_WORDS          = 1920;
  localparam int SLOT_CHIP_SPAN      = 2558;
  localparam int APB_TIMEOUT         = 64;
  localparam int POLL_LIMIT          = 4000;
  localparam int NORTH_TIMEOUT       = 4096;
  localparam int QUIET_CYCLES        = 130000;
  localparam int SETTLE_CYCLES       = 2000;
  localparam int ERRORS_SHOWN        = 20;
  localparam int LANE_SLOT_CYCLES    = 40960;
  localparam int LANE_FIRST_CHIP     = 1211;
  localparam int LANE_LAST_CHIP      = 2554;
  localparam int LANE_WORD_CYCLES    = 320;
  localparam int LANE_WORD_SLACK     = 480;
  localparam int DIV4_RING           = 8;

  localparam real PCLK_HIGH_NS    = 12.500;
  localparam real PCLK_LOW_NS     = 12.501;
  localparam real PCLK_PERIOD_NS  = PCLK_HIGH_NS + PCLK_LOW_NS;
  localparam real PLACE_MARGIN_NS = 2.0;
  localparam real TIME_STEP_NS    = 0.001;

  localparam int ENTRY_BREAK = -1;
  localparam int ENTRY_ALT   = -2;
  localparam int ENTRY_OR    = -3;
  localparam int ENTRY_END   = -4;
  localparam int ENTRY_ANY   = -5;
  localparam int ENTRY_LAST  = -6;

  localparam int EVENT_APBW       = 0;
  localparam int EVENT_APBR       = 1;
  localparam int EVENT_APBWAIT    = 2;
  localparam int EVENT_CCD        = 3;
  localparam int EVENT_RSTN       = 4;
  localparam int EVENT_PRESETN    = 5;
  localparam int EVENT_SBREADY    = 6;
  localparam int EVENT_END        = 7;
  localparam int EVENT_COMMITEDGE = 8;

  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_HSTAT  = 12'h008;
  localparam logic [11:0] ADDR_SNAP   = 12'h00C;
  localparam logic [11:0] ADDR_STAT0  = 12'h010;
  localparam logic [11:0] ADDR_STAT1  = 12'h014;
  localparam logic [11:0] ADDR_UCTRL  = 12'h100;

  typedef struct packed {
    int          sample;
    int          kind;
    int          line;
    logic [31:0] arg0;
    logic [31:0] arg1;
    logic [31:0] arg2;
    logic [31:0] arg3;
    logic [31:0] arg4;
  } stim_event_t;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] dfe_data = '0;
  logic        dfe_valid = 1'b0;
  logic        dfe_frame = 1'b0;
  logic        ccd_valid = 1'b0;
  logic        ccd_ready;
  logic [1:0]  ccd_user = '0;
  logic [2:0]  ccd_format = '0;
  logic [3:0]  ccd_beta_c = '0;
  logic [4:0]  ccd_beta_ed_sf2 = '0;
  logic [4:0]  ccd_beta_ed_sf4 = '0;
  logic        clk_div4_out;
  logic [26:0] sb_data;
  logic        sb_valid;
  logic        sb_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  ourense_ceq dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .dfe_data        (dfe_data),
    .dfe_valid       (dfe_valid),
    .dfe_frame       (dfe_frame),
    .ccd_valid       (ccd_valid),
    .ccd_ready       (ccd_ready),
    .ccd_user        (ccd_user),
    .ccd_format      (ccd_format),
    .ccd_beta_c      (ccd_beta_c),
    .ccd_beta_ed_sf2 (ccd_beta_ed_sf2),
    .ccd_beta_ed_sf4 (ccd_beta_ed_sf4),
    .clk_div4_out    (clk_div4_out),
    .sb_data         (sb_data),
    .sb_valid        (sb_valid),
    .sb_ready        (sb_ready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string   test_name;
  string   case_dir;
  real     period_ns = 8.680;
  int      error_count = 0;
  int      mismatch_count = 0;
  longint  core_cycle = 0;
  longint  watchdog_cycles = 0;
  bit      fifo_full_test = 1'b0;
  int      meta_samples = -1;
  int      sample_lines = 0;
  int      next_sample = -1;
  bit      driving_done = 1'b0;
  bit      monitors_armed = 1'b0;
  int      rst_pulses = 0;
  int      ready_drops = 0;
  longint  last_word_cycle = 0;
  int      dfe_file;
  realtime last_core_rise = 0.0;
  realtime last_div4_edge = 0.0;
  bit      div4_edge_seen = 1'b0;
  realtime last_pclk_rise = 0.0;
  int      div4_rises = 0;
  realtime div4_rise_ring [DIV4_RING];

  int      placed_line = -1;
  int      placed_edge = 0;
  bit      placed_edge_given = 1'b0;
  realtime placed_load_time = 0.0;
  realtime apb_setup_time = 0.0;
  int      apb_setup_rises = 0;

  stim_event_t stim_events[$];

  int entry [USERS][$];
  int entry_line [USERS][$];
  int entry_offset [USERS][$];
  int entry_slot_line [USERS][$];
  int next_break [USERS][$];
  int block_link [USERS][$];
  int last_before [USERS][$];
  int candidates [USERS][$];
  bit user_loaded [USERS];
  int words_received [USERS];
  int user_mismatches [USERS];

  int      fifo_position [USERS];
  int      fillers_pending [USERS];
  int      words_dropped = 0;
  int      lasts_dropped = 0;

  realtime slot_first_time [USERS];
  int      slot_matched [USERS];
  int      slot_resets [USERS];
  int      slot_drops [USERS];
  realtime line_times [$];
  realtime ready_rise_time = 0.0;
  int      window_judged = 0;
  real     chip_cycles_sum = 0.0;
  int      chip_cycles_slots = 0;

  longint  lane_clock_edges [USERS] = '{default: 0};
  bit      lane_clock_probed [USERS] = '{default: 1'b0};
  int      lane_probe_strays = 0;
  bit      solver_probed = 1'b0;
  int      solver_cancels = 0;
  int      solver_flushes = 0;
  int      meta_flushes = 0;
  int      meta_floor_llrs = -1;
  int      floor_llrs_seen = 0;
  int      below_floor_llrs = 0;
  longint  lane_edges_armed [USERS];
  longint  lane_edges_enabled [USERS];
  longint  lane_edges_settled [USERS];
  bit      lane_enabled [USERS];
  int      slots_received [USERS];

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------

  // Every failure is printed as an ERROR line and counted. One $error follows
  // BENCH FAIL at the end, because Verilator stops at the first $error.
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.680;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The low phase is 1 ps longer than the high phase, so pclk keeps drifting
  // against clk_core even for a period_ns that divides 25 ns.
  initial begin
    #3.7;
    forever begin
      pclk = 1'b1;
      #(PCLK_HIGH_NS);
      pclk = 1'b0;
      #(PCLK_LOW_NS);
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
    last_core_rise = $realtime;
  end

  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
  end

  // The last few clk_div4_out rises, by their count
  always @(posedge clk_div4_out) begin
    div4_rise_ring[div4_rises % DIV4_RING] = $realtime;
    div4_rises++;
  end

  // ---------------------------------------------------------------------------
  // File reading
  // ---------------------------------------------------------------------------

  function automatic bit skip_line(input string text);
    if (text.len() == 0) return 1'b1;
    if (text[0] == "#" || text[0] == "\n" || text[0] == "\r") return 1'b1;
    if (text.len() >= 2 && text[0] == "/" && text[1] == "/") return 1'b1;
    return 1'b0;
  endfunction

  task automatic read_meta();
    int    file;
    string text;
    string key;
    int    value;
    file = $fopen({case_dir, "/meta.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_dir, "/meta.txt"});
      return;
    end
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (skip_line(text)) continue;
      if ($sscanf(text, "%s %d", key, value) != 2) continue;
      if (key == "samples") meta_samples = value;
      if (key == "fifo_full_test") fifo_full_test = (value != 0);
      if (key == "cancels_in_flight") meta_flushes = value;
      if (key == "floor_llrs") meta_floor_llrs = value;
    end
    $fclose(file);
  endtask

  function automatic int event_kind(input string name);
    case (name)
      "APBW":       return EVENT_APBW;
      "APBR":       return EVENT_APBR;
      "APBWAIT":    return EVENT_APBWAIT;
      "CCD":        return EVENT_CCD;
      "RSTN":       return EVENT_RSTN;
      "PRESETN":    return EVENT_PRESETN;
      "SBREADY":    return EVENT_SBREADY;
      "END":        return EVENT_END;
      "COMMITEDGE": return EVENT_COMMITEDGE;
      default:      return -1;
    endcase
  endfunction

  task automatic read_stim();
    int          file;
    int          line_number;
    int          fields;
    string       text;
    string       name;
    stim_event_t item;
    file = $fopen({case_dir, "/stim.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_dir, "/stim.txt"});
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      line_number++;
      if (skip_line(text)) continue;
      item = '0;
      item.line = line_number;
      if ($sscanf(text, "%d %s", item.sample, name) != 2) begin
        fail($sformatf("stim.txt line %0d is not an event", line_number));
        continue;
      end
      item.kind = event_kind(name);

      // argument parsing by kind
      case (item.kind)
        EVENT_APBW:       fields = $sscanf(text, "%d %s %h %h %d", item.sample, name, item.arg0, item.arg1, item.arg2) - 5;
        EVENT_APBR:       fields = $sscanf(text, "%d %s %h %h %h %d", item.sample, name, item.arg0, item.arg1, item.arg2, item.arg3) - 6;
        EVENT_APBWAIT:    fields = $sscanf(text, "%d %s %h %h %h", item.sample, name, item.arg0, item.arg1, item.arg2) - 5;
        EVENT_CCD:        fields = $sscanf(text, "%d %s %d %d %d %d %d", item.sample, name, item.arg0, item.arg1, item.arg2, item.arg3, item.arg4) - 7;
        EVENT_RSTN:       fields = $sscanf(text, "%d %s %d", item.sample, name, item.arg0) - 3;
        EVENT_PRESETN:    fields = $sscanf(text, "%d %s %d", item.sample, name, item.arg0) - 3;
        EVENT_SBREADY:    fields = $sscanf(text, "%d %s %d", item.sample, name, item.arg0) - 3;
        EVENT_END:        fields = 0;
        EVENT_COMMITEDGE: fields = $sscanf(text, "%d %s %d %d %d", item.sample, name, item.arg0, item.arg1, item.arg2) - 5;
        default:          fields = -1;
      endcase
      if (fields != 0) begin
        fail($sformatf("stim.txt line %0d cannot be read: %s", line_number, text));
        continue;
      end
      if (stim_events.size() > 0 && item.sample < stim_events[$].sample) begin
        fail($sformatf("stim.txt line %0d is out of sample order", line_number));
      end
      stim_events.push_back(item);
    end
    $fclose(file);
  endtask

  task automatic read_expect(input int user);
    int    file;
    int    line_number;
    int    offset;
    int    alt_start;
    int    or_start;
    int    value;
    int    slot_line;
    string text;
    string word;
    file = $fopen($sformatf("%s/expect_u%0d.txt", case_dir, user), "r");
    if (file == 0) return;
    user_loaded[user] = 1'b1;
    line_number = 0;
    offset = 0;
    alt_start = -1;
    or_start = -1;
    slot_line = -1;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      line_number++;
      if (skip_line(text)) continue;
      if ($sscanf(text, "%s", word) != 1) continue;

      // markers and words
      if (word == "SLOT") begin
        if ($sscanf(text, "%s %d", word, slot_line) != 2) begin
          fail($sformatf("expect_u%0d.txt line %0d cannot be read", user, line_number));
          slot_line = -1;
        end
        continue;
      end else if (word == "CUT") begin
        if ($sscanf(text, "%s %d", word, value) != 2 || value < 1) begin
          fail($sformatf("expect_u%0d.txt line %0d cannot be read", user, line_number));
          continue;
        end
        for (int k = 0; k < value; k++) begin
          entry[user].push_back((k == value - 1) ? ENTRY_LAST : ENTRY_ANY);
          entry_line[user].push_back(line_number);
          entry_offset[user].push_back(offset);
          entry_slot_line[user].push_back(slot_line);
          block_link[user].push_back(-1);
          offset = (k == value - 1) ? 0 : offset + 1;
        end
        continue;
      end else if (word == "BREAK") begin
        entry[user].push_back(ENTRY_BREAK);
        offset = 0;
      end else if (word == "ALT") begin
        alt_start = entry[user].size();
        entry[user].push_back(ENTRY_ALT);
        offset = 0;
      end else if (word == "OR") begin
        or_start = entry[user].size();
        entry[user].push_back(ENTRY_OR);
        offset = 0;
      end else if (word == "END") begin
        if (alt_start < 0 || or_start < 0) begin
          fail($sformatf("expect_u%0d.txt line %0d: END without ALT and OR", user, line_number));
        end else begin
          block_link[user][alt_start] = or_start;
          block_link[user][or_start] = entry[user].size();
        end
        alt_start = -1;
        or_start = -1;
        entry[user].push_back(ENTRY_END);
        offset = 0;
      end else if ($sscanf(word, "%h", value) == 1) begin
        entry[user].push_back(value & 32'h7ff_ffff);
        if (((value >> 25) & 3) != user) begin
          fail($sformatf("expect_u%0d.txt line %0d holds another user's word", user, line_number));
        end
      end else begin
        fail($sformatf("expect_u%0d.txt line %0d cannot be read", user, line_number));
        continue;
      end
      entry_line[user].push_back(line_number);
      entry_offset[user].push_back(offset);
      entry_slot_line[user].push_back(slot_line);
      block_link[user].push_back(-1);
      if (entry[user][$] >= 0) begin
        offset = ((entry[user][$] >> 24) & 1) ? 0 : offset + 1;
      end else begin
        slot_line = -1;
      end
    end
    $fclose(file);
    if (alt_start >= 0) begin
      fail($sformatf("expect_u%0d.txt: ALT without END", user));
    end
  endtask

  // Next BREAK at or after each position, and last words before each position
  function automatic void link_expect(input int user);
    int size;
    int following;
    int lasts;
    size = entry[user].size();
    following = -1;
    next_break[user].delete();
    for (int p = 0; p <= size; p++) next_break[user].push_back(-1);
    for (int p = size - 1; p >= 0; p--) begin
      if (entry[user][p] == ENTRY_BREAK) following = p;
      next_break[user][p] = following;
    end
    lasts = 0;
    last_before[user].delete();
    for (int p = 0; p <= size; p++) begin
      last_before[user].push_back(lasts);
      if (p < size && (entry[user][p] == ENTRY_LAST || (entry[user][p] >= 0 && ((entry[user][p] >> 24) & 1)))) lasts++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Expected stream matching
  // ---------------------------------------------------------------------------

  // A word entry is a value, or a word of a cut slot, which any value of the
  // user matches whose last bit is as given.
  function automatic bit is_word(input int item);
    return item >= 0 || item == ENTRY_ANY || item == ENTRY_LAST;
  endfunction

  function automatic bit entry_matches(input int item, input int word);
    if (item >= 0) return item == word;
    if (item == ENTRY_ANY) return ((word >> 24) & 1) == 0;
    if (item == ENTRY_LAST) return ((word >> 24) & 1) == 1;
    return 1'b0;
  endfunction

  // candidates[user] holds every expect position that the words seen so far can
  // have reached, closed over BREAK skips and ALT branches.
  function automatic void add_position(input int user, input int position, inout int found[$]);
    int pending[$];
    int p;
    bit known;
    pending.push_back(position);
    while (pending.size() > 0) begin
      p = pending.pop_front();
      known = 1'b0;
      foreach (found[i]) if (found[i] == p) known = 1'b1;
      if (known) continue;
      found.push_back(p);
      if (p >= entry[user].size()) continue;
      if (next_break[user][p] >= 0) pending.push_back(next_break[user][p] + 1);
      case (entry[user][p])
        ENTRY_BREAK: pending.push_back(p + 1);
        ENTRY_ALT: begin
          pending.push_back(p + 1);
          pending.push_back(block_link[user][p] + 1);
        end
        ENTRY_OR:  pending.push_back(block_link[user][p] + 1);
        ENTRY_END: pending.push_back(p + 1);
        default: ;
      endcase
    end
  endfunction

  function automatic bit stream_complete(input int user);
    for (int i = 0; i < candidates[user].size(); i++) begin
      if (candidates[user][i] >= entry[user].size()) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string expected_text(input int user);
    string text;
    int    p;
    text = "";
    for (int i = 0; i < candidates[user].size(); i++) begin
      p = candidates[user][i];
      if (p < entry[user].size() && entry[user][p] >= 0) begin
        text = {text, $sformatf(" %07h (line %0d)", entry[user][p], entry_line[user][p])};
      end else if (p < entry[user].size() && is_word(entry[user][p])) begin
        text = {text, $sformatf(" word %0d of a cut slot, last bit %0d (line %0d)", entry_offset[user][p],
                                entry[user][p] == ENTRY_LAST, entry_line[user][p])};
      end
    end
    return (text == "") ? " nothing" : text;
  endfunction

  // Throughput at the east port. A slot's first word (s2[0]) follows chip 1
  // and its last word (s4[639]) follows chip 2559, so the time between them
  // in clk_core cycles over the 2558 chips between them is the lane's cycles
  // per chip, with the pipeline delays cancelled. Only slots that arrive
  // whole, with no reset and no sb_ready drop in between, are counted. Both
  // times are clk_div4_out rises that can wait behind other users' words, so
  // one slot is good to a few clk_div4 periods, about 0.005 cycles a chip.
  function automatic void measure_slot(input int user, input int position);
    int offset;
    offset = entry_offset[user][position];
    if (offset == 0) begin
      slot_first_time[user] = $realtime;
      slot_matched[user] = 0;
      slot_resets[user] = rst_pulses;
      slot_drops[user] = ready_drops;
    end
    slot_matched[user]++;
    if (offset == SLOT_WORDS - 1 && slot_matched[user] == SLOT_WORDS
        && slot_resets[user] == rst_pulses && slot_drops[user] == ready_drops) begin
      chip_cycles_sum += ($realtime - slot_first_time[user]) / period_ns / real'(SLOT_CHIP_SPAN);
      chip_cycles_slots++;
    end
  endfunction

  // Lane start window. The first word of a slot leaves the east port at
  // least LANE_WORD_CYCLES after its lane starts, and with sb_ready high
  // since the slot began at most LANE_WORD_SLACK after it. So a first word
  // that comes before chip 1,211 plus the first figure shows a lane that
  // started too early, and one after chip 2,554 plus the second a lane that
  // started too late. A word is judged only where every position it can take
  // is the first word of a slot.
  function automatic void check_lane_window(input int user);
    int  p;
    int  line;
    bit  judged;
    bit  in_window;
    bit  ready_held;
    real chip_ns;
    real latest;
    real earliest;
    judged = 1'b0;
    in_window = 1'b0;
    chip_ns = 2.0 * SAMPLE_CYCLES * period_ns;
    for (int i = 0; i < candidates[user].size(); i++) begin
      p = candidates[user][i];
      if (p >= entry[user].size() || !is_word(entry[user][p])) continue;
      line = entry_slot_line[user][p];
      if (entry_offset[user][p] != 0 || line < 0 || line >= line_times.size()) return;
      judged = 1'b1;
      latest = ($realtime - LANE_WORD_CYCLES * period_ns - line_times[line]) / chip_ns;
      earliest = ($realtime - LANE_WORD_SLACK * period_ns - line_times[line]) / chip_ns;
      ready_held = sb_ready && ready_rise_time <= line_times[line];
      if (latest >= LANE_FIRST_CHIP && !(ready_held && earliest > LANE_LAST_CHIP)) in_window = 1'b1;
    end
    if (!judged) return;
    window_judged++;
    if (in_window) return;
    if (latest < LANE_FIRST_CHIP) begin
      fail($sformatf("user %0d slot of line %0d: first word at chip %0.1f, so its lane started before chip %0d (by chip %0.1f)",
                     user, line, latest + LANE_WORD_CYCLES * period_ns / chip_ns, LANE_FIRST_CHIP, latest));
    end else begin
      fail($sformatf("user %0d slot of line %0d: first word at chip %0.1f, so its lane started after chip %0d (from chip %0.1f)",
                     user, line, latest + LANE_WORD_CYCLES * period_ns / chip_ns, LANE_LAST_CHIP, earliest));
    end
  endfunction

  function automatic void match_ordered(input int user, input int word);
    int reached[$];
    int p;
    check_lane_window(user);
    for (int i = 0; i < candidates[user].size(); i++) begin
      p = candidates[user][i];
      if (p < entry[user].size() && entry_matches(entry[user][p], word)) begin
        if (entry[user][p] >= 0) measure_slot(user, p);
        add_position(user, p + 1, reached);
      end
    end
    if (reached.size() == 0) begin
      user_mismatches[user]++;
      mismatch_count++;
      fail($sformatf("user %0d word %0d: got %07h, expected%s", user, words_received[user], word, expected_text(user)));

      // resume after the word that was replaced
      for (int i = 0; i < candidates[user].size(); i++) begin
        p = candidates[user][i];
        if (p < entry[user].size() && is_word(entry[user][p])) add_position(user, p + 1, reached);
      end
      if (reached.size() == 0) return;
    end
    candidates[user] = reached;
  endfunction

  // FIFO overflow: delivered words are the expected stream with gaps, and every
  // last word that fell in a gap is replaced by one zero filler before the next word.
  function automatic void match_with_gaps(input int user, input int word);
    int size;
    int start;
    int skipped_lasts;
    int earliest;
    bit filler;
    size = entry[user].size();
    start = fifo_position[user];
    filler = (word & 32'h1ff_ffff) == 32'h100_0000;
    earliest = -1;
    for (int q = start; q < size; q++) begin
      if (entry[user][q] != word) continue;
      if (earliest < 0) earliest = q;
      skipped_lasts = last_before[user][q] - last_before[user][start];
      if (skipped_lasts != fillers_pending[user]) continue;
      words_dropped += q - start;
      lasts_dropped += skipped_lasts;
      fillers_pending[user] = 0;
      fifo_position[user] = q + 1;
      return;
    end
    if (filler) begin
      fillers_pending[user]++;
      return;
    end
    user_mismatches[user]++;
    mismatch_count++;
    if (earliest >= 0) begin
      fail($sformatf("user %0d word %0d: %07h (line %0d) follows %0d fillers where %0d last words were dropped",
                     user, words_received[user], word, entry_line[user][earliest], fillers_pending[user],
                     last_before[user][earliest] - last_before[user][start]));

      // resume at the word
      words_dropped += earliest - start;
      lasts_dropped += last_before[user][earliest] - last_before[user][start];
      fillers_pending[user] = 0;
      fifo_position[user] = earliest + 1;
    end else begin
      fail($sformatf("user %0d word %0d: got %07h, not in the expected stream after line %0d",
                     user, words_received[user], word, (start < size) ? entry_line[user][start] : -1));
    end
  endfunction

  // Every LLR on sb_data lies in -31..+31
  function automatic void check_llr_range(input logic [26:0] data);
    logic [5:0] llr;
    for (int index = 0; index < 4; index++) begin
      llr = data[6 * index +: 6];
      if (llr == 6'h20) begin
        below_floor_llrs++;
        fail($sformatf("user %0d word %0d: LLR %0d is -32", data[26:25], words_received[data[26:25]], index));
      end
      if (llr == 6'h21) floor_llrs_seen++;
    end
  endfunction

  // A case whose streams arrive whole states how many LLRs sit at -31
  task automatic check_llr_floor();
    $display("llr floor: %0d LLRs at -31, %0d at -32", floor_llrs_seen, below_floor_llrs);
    if (meta_floor_llrs >= 0 && floor_llrs_seen != meta_floor_llrs) begin
      fail($sformatf("%0d LLRs at -31, meta.txt says %0d", floor_llrs_seen, meta_floor_llrs));
    end
  endtask

  function automatic void take_word(input logic [26:0] data);
    int user;
    user = data[26:25];
    words_received[user]++;
    check_llr_range(data);
    if (data[24]) slots_received[user]++;
    last_word_cycle = core_cycle;
    if (!user_loaded[user]) begin
      fail($sformatf("word %07h of user %0d, which has no expected stream", data, user));
      return;
    end
    if (fifo_full_test) match_with_gaps(user, int'(data));
    else match_ordered(user, int'(data));
  endfunction

  // ---------------------------------------------------------------------------
  // East port, the decoder side
  // ---------------------------------------------------------------------------

  // Outputs are sampled 1 step before each edge, as a register at the far end
  // takes them, so that a zero-delay netlist cannot race the bench.
  clocking east_port @(posedge clk_div4_out);
    default input #1step;
    input sb_data, sb_valid, sb_ready, ccd_ready;
  endclocking

  always @(east_port) begin
    if (monitors_armed && east_port.sb_valid === 1'b1 && east_port.sb_ready === 1'b1) begin
      if ($isunknown(east_port.sb_data)) fail($sformatf("sb_data is unknown: %07h", east_port.sb_data));
      else take_word(east_port.sb_data);
    end else if (monitors_armed && rst_n && $isunknown(east_port.sb_valid)) begin
      fail("sb_valid is unknown");
    end
  end

  task automatic set_ready(input bit level);
    @(posedge clk_div4_out or negedge rst_n);
    #1.0;
    if (!level && sb_ready) ready_drops++;
    if (level && !sb_ready) ready_rise_time = $realtime;
    sb_ready = level;
  endtask

  // ---------------------------------------------------------------------------
  // Reset and clock monitors
  // ---------------------------------------------------------------------------

  function automatic void check_reset_ports();
    if (ccd_ready !== 1'b0) fail($sformatf("ccd_ready is %b while rst_n is asserted", ccd_ready));
    if (sb_valid !== 1'b0) fail($sformatf("sb_valid is %b while rst_n is asserted", sb_valid));
  endfunction

  always @(clk_core) begin
    if (monitors_armed && !rst_n) check_reset_ports();
  end

  always @(negedge rst_n) begin
    #0.01;
    if (monitors_armed) check_reset_ports();
  end

  // clk_div4_out may rise only with clk_core, and no phase may be shorter than
  // one clk_core period.
  always @(clk_div4_out) begin
    string ended;
    if (monitors_armed) begin
      if (clk_div4_out !== 1'b0 && clk_div4_out !== 1'b1) begin
        fail("clk_div4_out is unknown");
      end else begin
        if (clk_div4_out && $realtime - last_core_rise > 0.001) begin
          fail($sformatf("clk_div4_out rose %0.3f ns after a clk_core rising edge", $realtime - last_core_rise));
        end
        if (div4_edge_seen && $realtime - last_div4_edge < period_ns - 0.001) begin
          ended = clk_div4_out ? "low" : "high";
          fail($sformatf("clk_div4_out %s phase of %0.3f ns", ended, $realtime - last_div4_edge));
        end
      end
      div4_edge_seen = 1'b1;
    end
    last_div4_edge = $realtime;
  end

  always @(posedge clk_core) begin
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no end after %0d clk_core cycles", core_cycle));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Lane clock gating
  // ---------------------------------------------------------------------------

  // The gated clock of each lane is counted by tb/ceq_lane_probe.sv, which is
  // bound into the clock gate cells in its own file, because the sign-off
  // command's main bench may not reach inside the design. Without the probe
  // these checks print a note and judge nothing.
  function automatic bit lanes_probed();
    for (int u = 0; u < USERS; u++) begin
      if (lane_clock_probed[u]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A user is idle until software first writes its ENABLE bit, so its lane's
  // clock must not run before that write.
  function automatic void note_enable(input logic [11:0] address, input logic [31:0] data);
    int user;
    if (address < ADDR_UCTRL || address[3:0] != 4'h0 || !data[0]) return;
    user = int'((address - ADDR_UCTRL) >> 4);
    if (user >= USERS || lane_enabled[user]) return;
    lane_enabled[user] = 1'b1;
    lane_edges_enabled[user] = lane_clock_edges[user];
    if (lane_clock_probed[user] && lane_edges_enabled[user] != lane_edges_armed[user]) begin
      fail($sformatf("lane %0d clock had %0d edges before user %0d was first enabled",
                     user, lane_edges_enabled[user] - lane_edges_armed[user], user));
    end
  endfunction

  task automatic check_lane_clocks();
    longint edges;
    if (lane_probe_strays > 0) begin
      fail($sformatf("%0d clock gate cells outside the lanes carry a lane probe", lane_probe_strays));
    end
    if (!lanes_probed()) begin
      $display("lane clocks: not probed in this build, gating unchecked");
      return;
    end
    for (int u = 0; u < USERS; u++) begin
      if (!lane_clock_probed[u]) continue;
      edges = lane_clock_edges[u] - lane_edges_armed[u];

      // idle: never enabled, and after every stream is complete
      if (!lane_enabled[u] && edges != 0) begin
        fail($sformatf("lane %0d clock had %0d edges, and user %0d was never enabled", u, edges, u));
      end
      if (lane_clock_edges[u] != lane_edges_settled[u]) begin
        fail($sformatf("lane %0d clock had %0d edges in the last %0d cycles, after every stream was complete",
                       u, lane_clock_edges[u] - lane_edges_settled[u], SETTLE_CYCLES));
      end

      // working: the whole slot runs on the gated clock
      if (edges < longint'(LANE_SLOT_CYCLES) * slots_received[u]) begin
        fail($sformatf("lane %0d clock had %0d edges for %0d slots, at least %0d each are needed",
                       u, edges, slots_received[u], LANE_SLOT_CYCLES));
      end
      $display("lane %0d clock: %0d edges, %0d slots, %0d edges before enable, %0d after completion",
               u, edges, slots_received[u],
               (lane_enabled[u] ? lane_edges_enabled[u] : lane_clock_edges[u]) - lane_edges_armed[u],
               lane_clock_edges[u] - lane_edges_settled[u]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Solver cancels
  // ---------------------------------------------------------------------------

  // tb/ceq_solver_probe.sv counts the solves cancelled at their deadline and
  // those cancelled with products in the multiplier pipeline, which flushes
  // it. The second count must equal cancels_in_flight of meta.txt (0 where
  // absent), so the case that plans such a cancel shows that it reached one.
  task automatic check_solver_cancels();
    if (!solver_probed) begin
      $display("solver: not probed in this build, cancels uncounted");
      return;
    end
    if (solver_flushes != meta_flushes) begin
      fail($sformatf("%0d solves were cancelled with products in the multiplier pipeline, the case plans %0d",
                     solver_flushes, meta_flushes));
    end
    $display("solver: %0d solves cancelled at their deadline, %0d of them with products in flight",
             solver_cancels, solver_flushes);
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  clocking apb_port @(posedge pclk);
    default input #1step;
    input apb_prdata, apb_pready, apb_pslverr;
  endclocking

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    apb_transfer(write, address, wdata, rdata, error);
  endtask

  // One transfer from the pclk rise just passed. The rise that ends the setup
  // phase is the setup edge, whose time and count of clk_div4_out rises are kept.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int    waits;
    string direction;
    direction = write ? "write" : "read";

    // setup phase
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;

    // access phase
    @(posedge pclk);
    apb_setup_time = $realtime;
    apb_setup_rises = div4_rises;
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(apb_port);
      waits++;
    end while (apb_port.apb_pready !== 1'b1 && waits < APB_TIMEOUT);
    rdata = apb_port.apb_prdata;
    error = apb_port.apb_pslverr;
    if (apb_port.apb_pready !== 1'b1) begin
      fail($sformatf("APB %s of %03h: no pready", direction, address));
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_expected, input int line);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== error_expected) begin
      fail($sformatf("stim line %0d: write %03h = %08h gave pslverr %b, expected %b", line, address, data, error, error_expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, 32'h0, data, error);
    if ($isunknown(data) || $isunknown(error)) begin
      fail($sformatf("read of %03h is unknown: %08h pslverr %b", address, data, error));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                           input logic error_expected, input int line);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if ((data & mask) !== value || error !== error_expected) begin
      fail($sformatf("stim line %0d: read %03h = %08h pslverr %b, expected %08h under mask %08h, pslverr %b",
                     line, address, data, error, value, mask, error_expected));
    end
  endtask

  task automatic apb_wait(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input int line);
    logic [31:0] data;
    logic        error;
    int          polls;
    polls = 0;
    do begin
      apb_read(address, data, error);
      polls++;
    end while ((data & mask) !== value && polls < POLL_LIMIT);
    if ((data & mask) !== value) begin
      fail($sformatf("stim line %0d: %03h never read %08h under mask %08h (last %08h)", line, address, value, mask, data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Placed commit
  // ---------------------------------------------------------------------------

  // A COMMITEDGE event of stim.txt writes COMMIT so that the load lands at
  // clk_core edge E + k, where E is the edge that takes the word of its target
  // line and k is given by +load_edge. The case names the range of k that its
  // expected streams hold.
  task automatic find_placed_commit();
    int count;
    int first_edge;
    int last_edge;
    count = 0;
    foreach (stim_events[i]) begin
      if (stim_events[i].kind != EVENT_COMMITEDGE) continue;
      count++;
      placed_line = int'(stim_events[i].arg0);
      first_edge = int'($signed(stim_events[i].arg1));
      last_edge = int'($signed(stim_events[i].arg2));
    end
    if (count > 1) begin
      fail($sformatf("stim.txt holds %0d COMMITEDGE events, one is the most", count));
    end else if (count == 1 && !placed_edge_given) begin
      fail($sformatf("the case places a commit, and the run gives no +load_edge (%0d to %0d)", first_edge, last_edge));
    end else if (count == 1 && (placed_edge < first_edge || placed_edge > last_edge)) begin
      fail($sformatf("+load_edge=%0d lies outside the case's edges %0d to %0d", placed_edge, first_edge, last_edge));
    end else if (count == 0 && placed_edge_given) begin
      fail("+load_edge is given, and the case places no commit");
    end
  endtask

  // E of line n is the (15 n + 1)th clk_core edge after the edge at which the
  // stream starts. The start waits zero to three more cycles, so that E + k
  // of the target line is a clk_div4_out rise.
  task automatic place_stream();
    int      since_rise;
    int      extra;
    int      edges;
    realtime start_edge;
    #(0.25 * period_ns);
    start_edge = last_core_rise;
    if (div4_rises == 0) begin
      fail("placed commit: no clk_div4_out rise before the stream starts");
      return;
    end
    since_rise = $rtoi((start_edge - div4_rise_ring[(div4_rises - 1) % DIV4_RING]) / period_ns + 0.5);
    edges = SAMPLE_CYCLES * placed_line + 1 + placed_edge;
    extra = ((-(since_rise + edges)) % 4 + 4) % 4;
    repeat (extra) @(posedge clk_core);
    start_edge += extra * period_ns;
    placed_load_time = start_edge + edges * period_ns;
    $display("placed commit: stream started %0d clk_core cycle%s late, load planned at %0.3f ns, edge %s of line %0d",
             extra, (extra == 1) ? "" : "s", placed_load_time, edge_name(placed_edge), placed_line);
  endtask

  function automatic realtime div4_rise_time(input int index);
    return div4_rise_ring[index % DIV4_RING];
  endfunction

  function automatic int edge_count(input realtime span);
    return (span < 0.0) ? -$rtoi(-span / period_ns + 0.5) : $rtoi(span / period_ns + 0.5);
  endfunction

  function automatic string edge_name(input int edges);
    return $sformatf("E%s%0d", (edges < 0) ? "-" : "+", (edges < 0) ? -edges : edges);
  endfunction

  // The Interface Manual (section 5.2) puts the load 69 to 105 ns, two to
  // three clk_div4 periods, after the setup edge, and the active image
  // changes only at clk_div4 edges. With the setup edge clear of every
  // clk_div4 edge, the load is therefore the third clk_div4 rise after it, and
  // the setup edge must fall between the rises three and two clk_div4 periods
  // before the planned load. Of the pclk rises there, the one farthest from
  // both is taken, and the setup phase is driven from the rise before it.
  // pclk's rises follow from its own high and low times.
  task automatic placed_commit(input stim_event_t item);
    realtime     div4_period;
    realtime     earliest;
    realtime     latest;
    realtime     rise;
    realtime     setup_edge;
    realtime     margin;
    realtime     best_margin;
    realtime     rise_before;
    realtime     rise_after;
    realtime     load;
    realtime     edge_zero;
    int          rises;
    logic [31:0] read_data;
    logic        error;
    div4_period = 4.0 * period_ns;
    earliest = placed_load_time - 3.0 * div4_period;
    latest = placed_load_time - 2.0 * div4_period;

    // setup edge
    rise = last_pclk_rise;
    while (rise <= $realtime + TIME_STEP_NS) rise += PCLK_PERIOD_NS;
    rise += PCLK_PERIOD_NS;
    setup_edge = -1.0;
    best_margin = -1.0;
    while (rise < latest) begin
      if (rise > earliest) begin
        margin = (rise - earliest < latest - rise) ? rise - earliest : latest - rise;
        if (margin > best_margin) begin
          best_margin = margin;
          setup_edge = rise;
        end
      end
      rise += PCLK_PERIOD_NS;
    end
    if (setup_edge < 0.0) begin
      fail($sformatf("stim line %0d: the placed commit starts at %0.3f ns, too late for a load at %0.3f ns",
                     item.line, $realtime, placed_load_time));
      return;
    end

    // the write
    do begin
      @(posedge pclk);
    end while ($realtime < setup_edge - PCLK_PERIOD_NS - TIME_STEP_NS);
    apb_transfer(1'b1, ADDR_COMMIT, 32'h1, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("stim line %0d: placed commit gave pslverr %b", item.line, error));
    end
    if (apb_setup_time - setup_edge > TIME_STEP_NS || setup_edge - apb_setup_time > TIME_STEP_NS) begin
      fail($sformatf("stim line %0d: setup edge at %0.3f ns, planned at %0.3f ns", item.line, apb_setup_time, setup_edge));
    end

    // The load as seen at the ports, from the clk_div4_out rises around the
    // setup edge and the edge that took the target line's word
    rises = apb_setup_rises;
    while (div4_rises < rises + 3) @(posedge clk_core);
    rise_before = div4_rise_time(rises - 1);
    rise_after = div4_rise_time(rises);
    load = div4_rise_time(rises + 2);
    while (line_times.size() <= placed_line) @(posedge clk_core);
    edge_zero = line_times[placed_line];
    if (apb_setup_time - rise_before < PLACE_MARGIN_NS || rise_after - apb_setup_time < PLACE_MARGIN_NS) begin
      fail($sformatf("placed commit: setup edge at %0.3f ns, %0.3f ns after a clk_div4_out rise and %0.3f ns before one",
                     apb_setup_time, apb_setup_time - rise_before, rise_after - apb_setup_time));
    end
    if (load - (edge_zero + placed_edge * period_ns) > TIME_STEP_NS
        || edge_zero + placed_edge * period_ns - load > TIME_STEP_NS) begin
      fail($sformatf("placed commit: load at %0.3f ns, %0.3f clk_core periods from E of line %0d at %0.3f ns, planned %s",
                     load, (load - edge_zero) / period_ns, placed_line, edge_zero, edge_name(placed_edge)));
    end
    $display("placed commit: setup edge at %0.3f ns, %0.3f ns after a clk_div4_out rise and %0.3f ns before one",
             apb_setup_time, apb_setup_time - rise_before, rise_after - apb_setup_time);
    $display("placed commit: load at the third rise after it, %0.3f ns, edge %s of line %0d (E at %0.3f ns)",
             load, edge_name(edge_count(load - edge_zero)), placed_line, edge_zero);
  endtask

  // ---------------------------------------------------------------------------
  // North port and resets
  // ---------------------------------------------------------------------------

  task automatic north_word(input stim_event_t item);
    @(posedge clk_div4_out);
    #1.0;
    ccd_valid = 1'b1;
    ccd_user = item.arg0[1:0];
    ccd_format = item.arg1[2:0];
    ccd_beta_c = item.arg2[3:0];
    ccd_beta_ed_sf2 = item.arg3[4:0];
    ccd_beta_ed_sf4 = item.arg4[4:0];
    fork
      begin : handshake
        do begin
          @(east_port);
        end while (east_port.ccd_ready !== 1'b1);
      end
      begin : limit
        repeat (NORTH_TIMEOUT) @(posedge clk_core);
        fail($sformatf("stim line %0d: north word for user %0d never accepted", item.line, item.arg0));
      end
    join_any
    disable fork;
    #1.0;
    ccd_valid = 1'b0;
  endtask

  // Each pulse lands at another fraction of the clk_core period.
  task automatic core_reset(input int cycles);
    real fraction;
    fraction = 0.15 + 0.7 * ((rst_pulses * 0.618034) - $floor(rst_pulses * 0.618034));
    @(posedge clk_core);
    #(fraction * period_ns);
    rst_n = 1'b0;
    rst_pulses++;
    repeat (cycles) @(posedge clk_core);
    #((1.0 - fraction) * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #5.0;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sample driver and event sequencer
  // ---------------------------------------------------------------------------

  event events_start;
  bit   events_done = 1'b0;

  initial begin : event_process
    @(events_start);
    run_events();
    events_done = 1'b1;
  end

  task automatic drive_samples(input int end_sample);
    string       text;
    logic [35:0] line_value;
    int          line_number;
    int          sample;
    int          dfe_delay;
    line_number = 0;
    sample = 0;
    // +dfe_delay=N starts the stream N clk_core cycles later. A sample then
    // meets another phase of the clock divider, whose phase count also picks
    // the user whose frame offset the ingress refreshes in that cycle.
    if (!$value$plusargs("dfe_delay=%d", dfe_delay)) dfe_delay = 0;
    repeat (FIRST_SAMPLE_CYCLES + dfe_delay) @(posedge clk_core);
    if (placed_line >= 0) place_stream();
    while (!$feof(dfe_file) && sample < end_sample) begin
      text = "";
      void'($fgets(text, dfe_file));
      line_number++;
      if (skip_line(text)) continue;
      if ($sscanf(text, "%h", line_value) != 1) begin
        fail($sformatf("dfe.mem line %0d cannot be read", line_number));
        break;
      end

      // events of this sample start as it is driven
      next_sample = sample;
      #1.0;
      dfe_valid = !line_value[33];
      dfe_frame = line_value[32];
      dfe_data = line_value[31:0];
      @(posedge clk_core);
      line_times.push_back($realtime);
      #1.0;
      dfe_valid = 1'b0;
      dfe_frame = 1'b0;
      sample++;
      repeat (SAMPLE_CYCLES - 1) @(posedge clk_core);
    end
    next_sample = sample;
    sample_lines = sample;
    driving_done = 1'b1;
  endtask

  task automatic run_events();
    stim_event_t item;
    while (stim_events.size() > 0) begin
      item = stim_events.pop_front();
      wait (next_sample >= item.sample || driving_done);
      case (item.kind)
        EVENT_APBW: begin
          note_enable(item.arg0[11:0], item.arg1);
          apb_write(item.arg0[11:0], item.arg1, item.arg2[0], item.line);
        end
        EVENT_APBR:       apb_check(item.arg0[11:0], item.arg1, item.arg2, item.arg3[0], item.line);
        EVENT_APBWAIT:    apb_wait(item.arg0[11:0], item.arg1, item.arg2, item.line);
        EVENT_CCD:        north_word(item);
        EVENT_RSTN:       core_reset(item.arg0);
        EVENT_PRESETN:    apb_reset(item.arg0);
        EVENT_SBREADY:    set_ready(item.arg0[0]);
        EVENT_COMMITEDGE: placed_commit(item);
        EVENT_END:        break;
        default:          ;
      endcase
    end
  endtask

  function automatic int end_sample_of_stim();
    foreach (stim_events[i]) begin
      if (stim_events[i].kind == EVENT_END) return stim_events[i].sample;
    end
    return 32'h7fff_ffff;
  endfunction

  // ---------------------------------------------------------------------------
  // Drain and final checks
  // ---------------------------------------------------------------------------

  function automatic bit all_complete();
    for (int u = 0; u < USERS; u++) begin
      if (!user_loaded[u]) continue;
      if (fifo_full_test && fifo_position[u] < entry[u].size()) return 1'b0;
      if (!fifo_full_test && !stream_complete(u)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain();
    if (!sb_ready) set_ready(1'b1);
    while (!all_complete() && core_cycle - last_word_cycle < QUIET_CYCLES) begin
      repeat (500) @(posedge clk_core);
    end
    lane_edges_settled = lane_clock_edges;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
  endtask

  task automatic check_streams();
    int size;
    int p;
    for (int u = 0; u < USERS; u++) begin
      if (!user_loaded[u]) continue;
      size = entry[u].size();
      if (fifo_full_test) begin
        p = fifo_position[u];
        if (last_before[u][size] - last_before[u][p] != fillers_pending[u]) begin
          fail($sformatf("user %0d: %0d last words missing at the end, %0d fillers seen",
                         u, last_before[u][size] - last_before[u][p], fillers_pending[u]));
        end
        words_dropped += size - p;
        lasts_dropped += fillers_pending[u];
      end else if (!stream_complete(u)) begin
        fail($sformatf("user %0d: stream ends after %0d words, next expected%s", u, words_received[u], expected_text(u)));
      end
      $display("user %0d: %0d words received, %0d expected entries, %0d mismatches", u, words_received[u], size, user_mismatches[u]);
    end
    $display("lane start window: %0d first words of slots judged", window_judged);
  endtask

  // The snapshot clears what it captured, so this reads every drop since reset
  // provided the stimulus took no snapshot after the first drop.
  task automatic check_drop_status();
    logic [31:0] data;
    logic        error;
    apb_write(ADDR_SNAP, 32'h1, 1'b0, 0);
    apb_wait(ADDR_HSTAT, 32'h6, 32'h4, 0);
    apb_read(ADDR_STAT0, data, error);
    if (data[0] !== (words_dropped > 0)) begin
      fail($sformatf("overflow status %b after %0d dropped words", data[0], words_dropped));
    end
    apb_read(ADDR_STAT1, data, error);
    if (data[15:0] !== 16'(words_dropped)) begin
      fail($sformatf("drop count %0d, the stream shows %0d dropped words (%0d of them last words)",
                     data[15:0], words_dropped, lasts_dropped));
    end
    $display("fifo: %0d words dropped, %0d of them last words, drop count %0d", words_dropped, lasts_dropped, data[15:0]);
  endtask

  task automatic finish_run();
    if (chip_cycles_slots > 0) begin
      $display("chip cycles %0.4f over %0d slots", chip_cycles_sum / chip_cycles_slots, chip_cycles_slots);
      $display("FIGURE chip_cycles %0.2f", chip_cycles_sum / chip_cycles_slots);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d of them soft-bit words that differ from the expected streams", error_count, mismatch_count);
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    int end_sample;

    // case files
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<case> given");
      finish_run();
    end
    if (!$value$plusargs("case_root=%s", case_dir)) case_dir = "tests/cases";
    if ($value$plusargs("load_edge=%d", placed_edge)) placed_edge_given = 1'b1;
    case_dir = {case_dir, "/", test_name};
    for (int u = 0; u < USERS; u++) begin
      user_loaded[u] = 1'b0;
      words_received[u] = 0;
      user_mismatches[u] = 0;
      fifo_position[u] = 0;
      fillers_pending[u] = 0;
      slot_first_time[u] = 0.0;
      slot_matched[u] = 0;
      slot_resets[u] = -1;
      slot_drops[u] = -1;
      lane_enabled[u] = 1'b0;
      slots_received[u] = 0;
    end
    read_meta();
    read_stim();
    find_placed_commit();
    for (int u = 0; u < USERS; u++) begin
      read_expect(u);
      link_expect(u);
      for (int p = 0; p < entry[u].size(); p++) begin
        if (fifo_full_test && entry[u][p] < 0) begin
          fail($sformatf("expect_u%0d.txt line %0d: BREAK, ALT or CUT in a FIFO full case", u, entry_line[u][p]));
        end
      end
      candidates[u].delete();
      add_position(u, 0, candidates[u]);
    end
    dfe_file = $fopen({case_dir, "/dfe.mem"}, "r");
    if (dfe_file == 0) fail({"cannot open ", case_dir, "/dfe.mem"});
    if (error_count > 0) finish_run();
    end_sample = end_sample_of_stim();
    $display("case %s: %0d events, fifo_full_test %0d, clk_core %0.3f ns", test_name, stim_events.size(), fifo_full_test, period_ns);
    if (meta_samples > 0) begin
      watchdog_cycles = longint'(meta_samples) * SAMPLE_CYCLES + 3 * QUIET_CYCLES;
    end else begin
      watchdog_cycles = 3_000_000;
    end

    // power-on reset
    // Both resets are pulsed twice. In a two-state run a synchronizer can start
    // low, so its first fall gives no clearing edge, and a register whose clock
    // is gated or held in reset keeps its start value. The second pulse finds
    // every synchronized reset high, so each one falls and clears its domain.
    #2.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (16) @(posedge clk_core);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (PRE_RESET_CYCLES) @(posedge clk_core);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (16) @(posedge clk_core);
    apb_reset(1);
    @(posedge clk_core);
    #(0.4 * period_ns);
    rst_n = 1'b1;

    // Monitors start after the first reset, because a register that starts at a
    // random value in a two-state run sees no clearing edge in the first one.
    monitors_armed = 1'b1;
    lane_edges_armed = lane_clock_edges;

    // stimulus
    // The events run in a process of their own, started here and joined
    // through a flag, because a fork inside this initial block does not build
    // with the split output that the sign-off simulation uses.
    -> events_start;
    drive_samples(end_sample);
    wait (events_done);

    // wait for the last words
    drain();
    check_streams();
    check_llr_floor();
    check_lane_clocks();
    check_solver_cancels();
    if (fifo_full_test) check_drop_status();
    if (meta_samples >= 0 && sample_lines != meta_samples && end_sample == 32'h7fff_ffff) begin
      fail($sformatf("dfe.mem holds %0d samples, meta.txt says %0d", sample_lines, meta_samples));
    end
    finish_run();
  end

endmodule
