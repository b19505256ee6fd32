`timescale 1ns/1ps

module hcp_tb;
  import hcp_ref_pkg::*;

  localparam int LATENCY_TARGET = 16;
  localparam int LATENCY_MESSAGES = 10;

  // the pin is first sampled low at edge L, so the second cycle after the fall ends at edge L + 2
  localparam int READY_RESET_DELAY = 2;
  localparam int EGRESS_RESET_DELAY = 3;
  // ready can be high from the eighth edge after the first edge H that samples the pin high, so the
  // last quiet edge is H + 7
  localparam int RELEASE_QUIET_CYCLES = 7;
  localparam int WAITING_LANE_MAX = 2;
  localparam int PORT_ENTRIES = 2;

  // a clear enters stage 2 at least this many cycles before its record can reach the pins
  localparam int CLEAR_TO_PINS_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 8;
  // cfg_ack and cfg_rdata are cleared once the reset has passed its two synchronizer stages and acted
  localparam int CFG_RESET_CLEARED_EDGE = 4;
  localparam int CFG_TIMEOUT_CYCLES = 4000;
  localparam int CFG_ACK_MIN_CYCLES = 3;
  localparam int STEP_ATTEMPTS = 6;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int ERROR_LIMIT = 20;
  localparam int TALLY_MESSAGES = 3;

  localparam int TRAFFIC_QUEUED = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_GROUPS = 2;

  localparam int GROUPS_WORKLOAD = 0;
  localparam int GROUPS_MERGE = 1;
  localparam int GROUPS_EXACT = 2;
  localparam int GROUPS_SWITCH = 3;
  localparam int GROUPS_DRAWN = 4;
  localparam int GROUPS_FIRST_USE = 5;
  localparam int GROUPS_ALTERNATING = 6;
  localparam int GROUPS_RUNS = 7;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_BURSTS = 3;

  localparam int RESET_CORE = 0;
  localparam int RESET_CFG = 1;
  localparam int RESET_BOTH = 2;

  // clocks
  real period_ns;
  real cfg_period_ns;
  real cfg_phase_ns;
  logic clk;
  logic cfg_clk;

  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    cfg_period_ns = 5.0;
    cfg_phase_ns = 0.37;
    if ($value$plusargs("cfg_period_ns=%f", cfg_period_ns)) begin
    end
    if ($value$plusargs("cfg_phase_ns=%f", cfg_phase_ns)) begin
    end
    #(cfg_phase_ns);
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // design under test
  logic         core_reset_by_core_n;
  logic         core_reset_by_cfg_n;
  wire          rst_n = core_reset_by_core_n & core_reset_by_cfg_n;
  logic         cfg_reset_by_cfg_n;
  logic         cfg_reset_by_clk_n;
  wire          cfg_rst_n = cfg_reset_by_cfg_n & cfg_reset_by_clk_n;
  logic [3:0]   desc_valid;
  logic [127:0] desc_data [4];
  wire  [3:0]   desc_ready;
  logic         egr_tready;
  wire          egr_tvalid;
  wire  [511:0] egr_tdata;
  wire  [63:0]  egr_tkeep;
  wire          egr_tlast;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  wire  [31:0]  cfg_rdata;
  wire          cfg_ack;
  wire  [87:0]  scan_out;

  hcp_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc0_valid (desc_valid[0]),
    .desc0_ready (desc_ready[0]),
    .desc0_data  (desc_data[0]),
    .desc1_valid (desc_valid[1]),
    .desc1_ready (desc_ready[1]),
    .desc1_data  (desc_data[1]),
    .desc2_valid (desc_valid[2]),
    .desc2_ready (desc_ready[2]),
    .desc2_data  (desc_data[2]),
    .desc3_valid (desc_valid[3]),
    .desc3_ready (desc_ready[3]),
    .desc3_data  (desc_data[3]),
    .egr_tvalid  (egr_tvalid),
    .egr_tready  (egr_tready),
    .egr_tdata   (egr_tdata),
    .egr_tkeep   (egr_tkeep),
    .egr_tlast   (egr_tlast),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .scan_en     (1'b0),
    .scan_in     (88'b0),
    .scan_out    (scan_out)
  );

  typedef struct {
    descriptor_t descriptor;
    record_t     record;
    longint      accept_cycle;
    real         accept_time;
    longint      stall_mark;
    longint      ready_mark;
    longint      ready_since;
    int          port;
    int          id;
    int          mark;
    int          expect_units;
    bit          measured;
  } expected_t;

  // an optional clear may be lost with a core reset, and an absorbable one may have merged into the last clear record
  typedef struct {
    logic [8:0] destination;
    logic       all;
    int         id;
    real        request_time;
    bit         acknowledged;
    real        ack_time;
    bit         optional;
    bit         absorbable;
  } clear_t;

  typedef struct {
    logic [8:0] destination;
    logic       all;
  } clear_seen_t;

  typedef struct {
    descriptor_t descriptor;
    int          gap;
    longint      at;
    int          mark;
    int          expect_units;
  } offer_t;

  // one record as it left, for tests that judge records by their acceptance cycle
  typedef struct packed {
    longint     accept_cycle;
    longint     ready_since;
    int         latency;
    int         port;
    logic [8:0] destination;
    int         units;
    bit         eligible;
    bit         ready_before;
  } record_note_t;

  hcp_encoder reference;
  hcp_decoder partner;

  expected_t   lane_queue [4][$];
  clear_t      clear_queue [4][$];
  clear_seen_t clear_log [4][$];
  offer_t      port_queue [4][$];

  // run state
  int              tallies [string];
  bit              power_up;
  string           test_name;
  int              seed;
  longint unsigned random_state;
  int              errors;
  bit              stopped;
  longint          cycle;
  longint          max_cycles;
  bit              checking;
  event            cycle_done;
  event            cfg_edge_done;

  // core reset as seen at the pins
  bit     reset_pin_high;
  bit     ready_checking;
  longint reset_low_edge;
  longint reset_high_edge;
  bit     core_in_reset;
  int     core_resets;
  int     core_reset_left;
  logic   next_core_reset_n;
  int     core_reset_request;
  int     core_reset_at_transfer;
  longint transfer_edges;
  int     release_ready_cycle;
  bit     check_release_quiet;
  longint release_quiet_edge;
  int     release_count;
  bit     reset_pin_high_before;
  int     release_ready_earliest;
  int     release_ready_latest;

  // ports
  int     traffic_mode;
  int     group_pattern;
  int     group_pause_percent;
  longint group_count;
  int     offer_percent;
  int     random_pool [$];
  logic [3:0] next_valid;
  logic [127:0] next_data [4];
  longint presented_edge [4];
  int     presented_mark [4];
  int     presented_expect [4];
  longint last_accept_edge [4];
  longint port_accepts [4];
  longint port_max_wait [4];
  longint accepts_total;
  int     next_id;
  int     lane_waiting_min [4];
  int     port_waiting_min [4];
  bit     random_full;
  int     switch_unused [4][$];
  bit     switch_by_clear;

  // egress
  int     ready_mode;
  int     ready_percent;
  int     burst_left;
  bit     burst_high;
  logic   next_ready;
  longint stall_count;
  longint last_stall_edge;
  longint stall_ring [4];
  bit     axi_hold;
  logic [511:0] held_data;
  logic [63:0]  held_keep;
  logic         held_last;
  longint words_transferred;

  // link partner stream state
  int      expected_sequence;
  int      frame_units;
  int      frame_records;
  longint  frames_seen;
  int      record_position;
  record_t current_record;
  int      frame_marks [$];
  int      mark_frame_units [int];
  int      mark_frame_words [int];
  int      mark_latency [int];
  int      frame_words;
  bit      check_frame_size;
  bit      check_single_record_frames;
  bit      frame_size_flag;
  bit      frame_single_flag;
  int      frames_size_checked;
  int      clear_records_seen;

  // figures
  int      worst_latency;
  int      phase_worst_latency;
  longint  latency_violations;
  longint  eligible_records;
  longint  records_seen;
  bit      measure_on;
  longint  measured_accepts;
  longint  measured_records;
  longint  measured_units;
  longint  refused_cycles;
  bit           record_logging;
  record_note_t record_log [$];
  int           frame_log [$];
  int           size_weights [5];
  int           size_weight_total;
  longint unsigned size_state;
  int           run_groups [2];
  int           run_units [2];
  int           drawn_full_address;

  // parts, each one test on one seed
  typedef string name_list_t [$];
  name_list_t run_tests;
  name_list_t seed_names;
  int      run_seeds [$];
  string   seed_text;
  string   part_test;
  int      parts_done;
  longint  part_start_cycle;
  int      part_worst_latency;
  longint  part_violations;
  longint  part_eligible;
  longint  part_accepts_start;
  longint  part_records_start;
  longint  part_frames_start;
  longint  part_words_start;
  int      part_clears_start;

  // progress
  longint  stuck_cycles;
  bit      progress;

  // configuration master
  typedef enum int {CFG_IDLE, CFG_WAIT_ACK, CFG_WAIT_RELEASE} cfg_state_t;
  cfg_state_t cfg_state;
  bit          cfg_busy;
  bit          cfg_checking;
  longint      cfg_cycle;
  int          cfg_transfer_cycles;
  int          cfg_hold_left;
  int          cfg_hold_min;
  int          cfg_last_transfer_cycles;
  bit          cfg_command_valid;
  bit          cfg_command_we;
  logic [15:0] cfg_command_address;
  logic [31:0] cfg_command_data;
  bit          cfg_command_done;
  bit          cfg_command_interrupted;
  bit          cfg_command_acked;
  logic [31:0] cfg_command_result;
  int          cfg_command_clear_id;
  bit          cfg_request_in_core_reset;
  real         cfg_ack_time;
  int          cfg_reset_left;
  int          cfg_reset_request;
  int          cfg_reset_kind;
  int          cfg_reset_at_transfer;
  int          clear_ids;
  int          sweep_clears;
  int          ft_model;
  real         cfg_request_time;
  bit          cfg_hold_for_release;

  // configuration reset driven from the clk side, so that it can start in any clk cycle
  int          cfg_clk_reset_request;
  int          cfg_clk_reset_left;
  logic        next_cfg_reset_by_clk_n;
  bit          cfg_clk_reset_seen;
  int          cfg_pin_low_edges;
  int          cfg_pin_high_edges;
  int          cfg_pin_last_low;

  // a request raised and dropped again while the configuration reset acts
  bit          ghost_armed;
  logic [15:0] ghost_address;
  logic [31:0] ghost_data;
  int          ghost_requests;

  // reset plan, timed in clk edges from its start
  int          plan_step;
  bit          plan_armed;
  bit          plan_running;
  int          plan_clock;
  int          plan_core_delay;
  int          plan_core_length;
  int          plan_cfg_delay;
  int          plan_cfg_length;
  real         core_reset_fall_time;
  bit          offer_on_release;
  longint      release_offer_edge;
  int          release_offers;
  int          release_held;
  longint      release_accept_wait;

  // random numbers from the run's seed
  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // spans in one clock that cover a number of cycles of the other, whatever their ratio
  function automatic int clk_cycles_for(int cfg_cycles);
    return int'($ceil(real'(cfg_cycles) * cfg_period_ns / period_ns - 1.0e-6));
  endfunction

  function automatic int cfg_cycles_for(int clk_cycles);
    return int'($ceil(real'(clk_cycles) * period_ns / cfg_period_ns - 1.0e-6));
  endfunction

  // reporting
  function automatic void fail(string message);
    if (stopped) begin
      return;
    end
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == ERROR_LIMIT) begin
      stopped = 1;
      $display("FIGURE record_latency_cycles %0d", worst_latency);
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    if (stopped) begin
      return;
    end
    stopped = 1;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("FIGURE record_latency_cycles %0d", worst_latency);
    $display("BENCH FAIL: test %s stopped", test_name);
    $finish;
  endfunction

  // A check that fails in the same way many times is counted, shown a few times and failed once at the
  // end of the test, so that the test still reaches its later cases.
  function automatic void tally(string check, string message);
    if (stopped) begin
      return;
    end
    if (!tallies.exists(check)) begin
      tallies[check] = 0;
    end
    tallies[check]++;
    if (tallies[check] <= TALLY_MESSAGES) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic string describe(descriptor_t descriptor);
    return $sformatf("dest %0d op 0x%02x len %0d tag 0x%03x attr 0x%05x addr 0x%016x", descriptor.destination,
                     descriptor.opcode, descriptor.length, descriptor.tag, descriptor.attributes, descriptor.address);
  endfunction

  function automatic string describe_record(record_t record);
    string text;
    text = $sformatf("%0d units:", record.units);
    for (int k = 0; k < int'(record.units); k++) begin
      text = {text, $sformatf(" %08x", record.data[32 * k +: 32])};
    end
    return text;
  endfunction

  // descriptor construction
  function automatic descriptor_t make_descriptor(int destination, bit store, logic [63:0] address, logic [6:0] operation,
                                                  logic [15:0] length, logic [11:0] tag, logic [18:0] attributes);
    descriptor_t descriptor;
    descriptor.destination = 9'(destination);
    descriptor.opcode = {store, operation};
    descriptor.address = address;
    descriptor.length = length;
    descriptor.tag = tag;
    descriptor.attributes = attributes;
    return descriptor;
  endfunction

  function automatic logic [63:0] far_difference();
    logic [63:0] difference;
    case (random_below(8))
      0: difference = 64'h0000_0000_8000_0000;
      1: difference = 64'hFFFF_FFFF_7FFF_FFFF;
      default: begin
        difference = random64();
        if (fits_difference(difference)) begin
          difference[47] = ~difference[47];
        end
      end
    endcase
    return difference;
  endfunction

  function automatic logic [63:0] near_difference();
    logic [31:0] offset;
    case (random_below(12))
      0: return 64'h0000_0000_7FFF_FFFF;
      1: return 64'hFFFF_FFFF_8000_0000;
      2: return 64'h0;
      3, 4, 5, 6, 7: begin
        offset = 32'(random_below(8192)) - 32'd4096;
        return {{32{offset[31]}}, offset};
      end
      default: begin
        offset = 32'(random64());
        return {{32{offset[31]}}, offset};
      end
    endcase
  endfunction

  function automatic logic [11:0] changed_tag(logic [11:0] tag);
    logic [11:0] change;
    change = 12'(random64());
    if (change == '0) begin
      change = 12'h001;
    end
    return tag ^ change;
  endfunction

  function automatic logic [18:0] changed_attributes(logic [18:0] attributes);
    logic [18:0] change;
    change = 19'(random64());
    if (change == '0) begin
      change = 19'h00001;
    end
    return attributes ^ change;
  endfunction

  // a descriptor whose record against the reference context has exactly size units
  function automatic descriptor_t shaped_descriptor(logic [8:0] destination, int size, int full_address = -1);
    context_t context_word;
    descriptor_t descriptor;
    int full;
    int groups;
    int pick;
    bit send_a;
    bit send_b;
    bit send_c;
    logic store;
    logic [63:0] stored;
    record_t record;

    context_word = reference.contexts[destination];
    if (!context_word.header_valid || !context_word.load_valid || !context_word.store_valid) begin
      fatal($sformatf("bench: destination %0d is not warm for shaping", destination));
    end
    if (size <= 2) begin
      full = 0;
    end else if (size >= 6) begin
      full = 1;
    end else if (full_address >= 0) begin
      full = full_address;
    end else begin
      full = chance(30) ? 1 : 0;
    end
    groups = size - 2 - full;
    pick = random_below(3);
    send_a = groups == 3 || (groups == 1 && pick == 0) || (groups == 2 && pick != 0);
    send_b = groups == 3 || (groups == 1 && pick == 1) || (groups == 2 && pick != 1);
    send_c = groups == 3 || (groups == 1 && pick == 2) || (groups == 2 && pick != 2);

    descriptor = '0;
    descriptor.destination = destination;
    if (send_a) begin
      descriptor.opcode = 8'(random64());
      descriptor.length = 16'(random64());
      if (descriptor.opcode == context_word.header[7:0] && descriptor.length == context_word.header[23:8]) begin
        descriptor.length = descriptor.length ^ 16'h0040;
      end
    end else begin
      descriptor.opcode = context_word.header[7:0];
      descriptor.length = context_word.header[23:8];
    end
    descriptor.tag = send_b ? changed_tag(context_word.header[35:24]) : context_word.header[35:24];
    descriptor.attributes = send_c ? changed_attributes(context_word.header[54:36]) : context_word.header[54:36];
    store = descriptor.opcode[7];
    stored = store ? context_word.store_address : context_word.load_address;
    descriptor.address = stored + (full != 0 ? far_difference() : near_difference());

    record = reference.peek(descriptor);
    if (int'(record.units) != size) begin
      fatal($sformatf("bench: shaped %0d units but the reference gives %0d", size, record.units));
    end
    return descriptor;
  endfunction

  // a descriptor that often repeats its destination's last fields
  function automatic descriptor_t random_descriptor(logic [8:0] destination);
    context_t context_word;
    descriptor_t descriptor;
    logic [63:0] stored;

    context_word = reference.contexts[destination];
    descriptor = '0;
    descriptor.destination = destination;
    if (context_word.header_valid && chance(70)) begin
      descriptor.opcode = context_word.header[7:0];
      descriptor.length = context_word.header[23:8];
      if (chance(20)) begin
        descriptor.opcode[7] = ~descriptor.opcode[7];
      end
    end else begin
      descriptor.opcode = 8'(random64());
      descriptor.length = 16'(64 << random_below(7));
    end
    descriptor.tag = (context_word.header_valid && chance(40)) ? context_word.header[35:24] : 12'(random64());
    descriptor.attributes = (context_word.header_valid && chance(75)) ? context_word.header[54:36] : 19'(random64());
    stored = descriptor.opcode[7] ? context_word.store_address : context_word.load_address;
    case (random_below(10))
      0: descriptor.address = random64();
      1: descriptor.address = stored + far_difference();
      default: descriptor.address = stored + near_difference();
    endcase
    return descriptor;
  endfunction

  // every field and the address unlike the last, so the record is 6 units in all but rare cases
  function automatic descriptor_t full_descriptor(logic [8:0] destination);
    return make_descriptor(destination, chance(50), random64(), 7'(random64()), 16'(random64()), 12'(random64()),
                           19'(random64()));
  endfunction

  // every field and the address unlike the destination's context, so the record is a full header
  function automatic descriptor_t unlike_descriptor(logic [8:0] destination);
    context_t context_word;
    descriptor_t descriptor;
    logic [63:0] stored;
    record_t record;

    context_word = reference.contexts[destination];
    descriptor = full_descriptor(destination);
    if (context_word.header_valid) begin
      if (descriptor.opcode == context_word.header[7:0] && descriptor.length == context_word.header[23:8]) begin
        descriptor.length = descriptor.length ^ 16'h0040;
      end
      descriptor.tag = changed_tag(context_word.header[35:24]);
      descriptor.attributes = changed_attributes(context_word.header[54:36]);
    end
    stored = descriptor.opcode[7] ? context_word.store_address : context_word.load_address;
    descriptor.address = stored + far_difference();

    record = reference.peek(descriptor);
    if (int'(record.units) != RECORD_UNITS_MAX) begin
      fatal($sformatf("bench: unlike descriptor gives %0d units", record.units));
    end
    return descriptor;
  endfunction

  // Each lane first takes the destinations not used since the switch, once each. Behind a clear of
  // all they carry workload fields, and the clear alone makes their records full headers. The order
  // against the clear is free, so their size is left to the reference.
  function automatic descriptor_t switch_descriptor(int lane, int size, output int expect_units);
    logic [8:0] destination;
    context_t context_word;

    expect_units = RECORD_UNITS_MAX;
    if (switch_unused[lane].size() == 0) begin
      return unlike_descriptor({7'(random_below(128)), 2'(lane)});
    end
    destination = 9'(switch_unused[lane].pop_front());
    context_word = reference.contexts[destination];
    if (switch_by_clear && context_word.header_valid && context_word.load_valid && context_word.store_valid) begin
      expect_units = 0;
      return shaped_descriptor(destination, size);
    end
    return unlike_descriptor(destination);
  endfunction

  function automatic logic [8:0] pool_destination();
    if (random_pool.size() == 0) begin
      return 9'(random_below(DESTINATIONS));
    end
    return 9'(random_pool[random_below(random_pool.size())]);
  endfunction

  // offers
  function automatic void offer(int port, descriptor_t descriptor, int gap = 0, longint at = 0, int mark = 0,
                                int expect_units = 0);
    offer_t entry;
    entry.descriptor = descriptor;
    entry.gap = gap;
    entry.at = at;
    entry.mark = mark;
    entry.expect_units = expect_units;
    port_queue[port].push_back(entry);
  endfunction

  function automatic bit ports_empty();
    for (int p = 0; p < 4; p++) begin
      if (port_queue[p].size() != 0 || desc_valid[p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int clears_outstanding();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (clear_queue[lane][i]) begin
        if (!clear_queue[lane][i].optional && !clear_queue[lane][i].absorbable) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic string describe_clear(logic [8:0] destination, logic all);
    return all ? $sformatf("all of lane %0d", destination[1:0]) : $sformatf("destination %0d", destination);
  endfunction

  function automatic int records_outstanding();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      count += lane_queue[lane].size();
    end
    return count;
  endfunction

  function automatic bit drained();
    return ports_empty() && records_outstanding() == 0 && clears_outstanding() == 0 && frame_units == 0 && !cfg_busy
           && !cfg_command_valid && !core_in_reset && core_reset_left == 0 && cfg_reset_left == 0;
  endfunction

  // stream state after a core reset
  function automatic void wipe_core_state();
    // an acknowledged clear is lost with the core state, and one still in transfer may follow the reset
    for (int lane = 0; lane < LANES; lane++) begin
      clear_t kept [$];
      lane_queue[lane].delete();
      foreach (clear_queue[lane][i]) begin
        if (!clear_queue[lane][i].acknowledged) begin
          kept.push_back(clear_queue[lane][i]);
          kept[kept.size() - 1].optional = 1;
          kept[kept.size() - 1].absorbable = 0;
        end
      end
      clear_queue[lane] = kept;
      lane_waiting_min[lane] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      port_waiting_min[p] = 0;
    end
    reference.reset();
    partner.reset();
    expected_sequence = 0;
    frame_units = 0;
    frame_records = 0;
    record_position = 0;
    frame_marks.delete();
    axi_hold = 0;
    ft_model = 5;
    checking = 1;
    core_resets++;
  endfunction

  // acceptance
  function automatic void accept(int port);
    expected_t entry;
    descriptor_t descriptor;
    longint wait_cycles;

    descriptor = desc_data[port];
    entry.descriptor = descriptor;
    entry.record = reference.encode(descriptor);
    entry.accept_cycle = cycle;
    entry.accept_time = $realtime;
    // The ready of this cycle was decided two edges back, so egress must have been ready since then for the
    // admission limit to have applied.
    entry.stall_mark = stall_ring[(cycle - 3) & 3];
    entry.ready_mark = stall_ring[(cycle - 2) & 3];
    entry.ready_since = last_stall_edge + 1;
    entry.port = port;
    entry.id = next_id;
    entry.mark = presented_mark[port];
    entry.expect_units = presented_expect[port];
    entry.measured = measure_on;
    next_id++;
    lane_queue[lane_of(descriptor.destination)].push_back(entry);

    port_accepts[port]++;
    accepts_total++;
    if (measure_on) begin
      measured_accepts++;
    end
    wait_cycles = cycle - presented_edge[port];
    if (presented_edge[port] == release_offer_edge && wait_cycles > release_accept_wait) begin
      release_accept_wait = wait_cycles;
    end
    if (wait_cycles > port_max_wait[port]) begin
      port_max_wait[port] = wait_cycles;
    end
    last_accept_edge[port] = cycle;
    progress = 1;
  endfunction

  // records
  function automatic bit clear_fits_record(clear_t entry, logic [8:0] destination, logic all);
    return all || (!entry.all && entry.destination == destination);
  endfunction

  // A clear record stands for one written clear or for a run of them that merged while the first
  // waited in the lane. Two clears of one destination merge into that clear, any other pair into a
  // clear of all. Later clears that could still have merged into this record are marked absorbable.
  function automatic void handle_clear_record(record_t record);
    logic [8:0] destination;
    logic all;
    int lane;
    int first;
    int last;
    int size;
    real latest_request;

    destination = partner.last_destination;
    all = partner.last_clear_all;
    lane = lane_of(destination);
    clear_log[lane].push_back('{destination, all});
    clear_records_seen++;
    size = clear_queue[lane].size();

    // entries merged into the previous record or lost with a core reset may be passed over
    first = 0;
    while (first < size && !clear_fits_record(clear_queue[lane][first], destination, all)) begin
      if (!clear_queue[lane][first].optional && !clear_queue[lane][first].absorbable) begin
        fail($sformatf("clear record (%s) in lane %0d while the next clear written is %s", describe_clear(destination, all),
                       lane, describe_clear(clear_queue[lane][first].destination, clear_queue[lane][first].all)));
        break;
      end
      first++;
    end
    last = -1;
    if (first < size && clear_fits_record(clear_queue[lane][first], destination, all)) begin
      last = first;
      if (all && !clear_queue[lane][first].all) begin
        // a clear of all from single clears needs two different destinations in the run
        last = -1;
        for (int k = first + 1; k < size && last < 0; k++) begin
          if (clear_queue[lane][k].all || clear_queue[lane][k].destination != clear_queue[lane][first].destination) begin
            last = k;
          end
        end
        if (last < 0) begin
          fail($sformatf("clear record (%s) in lane %0d, but the clears written there are of destination %0d alone",
                         describe_clear(destination, all), lane, clear_queue[lane][first].destination));
        end
      end
    end else if (first == size) begin
      fail($sformatf("unexpected clear record (%s) in lane %0d: no clear written there is waiting",
                     describe_clear(destination, all), lane));
    end
    for (int k = 0; k <= last; k++) begin
      void'(clear_queue[lane].pop_front());
    end

    // a later clear can only have merged when it was requested while this one still waited
    latest_request = $realtime - CLEAR_TO_PINS_CYCLES * period_ns;
    for (int k = 0; k < clear_queue[lane].size(); k++) begin
      clear_queue[lane][k].absorbable = last >= 0 && clear_fits_record(clear_queue[lane][k], destination, all)
                                        && clear_queue[lane][k].request_time < latest_request
                                        && (k == 0 || clear_queue[lane][k - 1].absorbable);
    end

    // descriptors still outstanding for the cleared destinations follow the clear in the stream
    reference.clear(destination, all);
    for (int i = 0; i < lane_queue[lane].size(); i++) begin
      if (clear_covers(destination, all, lane_queue[lane][i].descriptor.destination)) begin
        lane_queue[lane][i].record = reference.encode(lane_queue[lane][i].descriptor);
      end
    end
  endfunction

  function automatic void handle_data_record(record_t record);
    logic [8:0] destination;
    int lane;
    expected_t entry;
    int latency;
    bit eligible;
    int found;

    destination = partner.last_destination;
    lane = lane_of(destination);
    if (lane_queue[lane].size() == 0) begin
      fatal($sformatf("record for destination %0d with nothing outstanding in lane %0d (%s)", destination, lane,
                      describe(partner.last_descriptor)));
    end
    entry = lane_queue[lane][0];
    if (entry.descriptor.destination != destination || partner.last_descriptor != entry.descriptor) begin
      found = -1;
      for (int i = 0; i < lane_queue[lane].size(); i++) begin
        if (found < 0 && lane_queue[lane][i].descriptor == partner.last_descriptor) begin
          found = i;
        end
      end
      if (found > 0) begin
        fatal($sformatf("lane %0d out of order: %s (accepted cycle %0d port %0d) came out ahead of %s (accepted cycle %0d port %0d)",
                        lane, describe(lane_queue[lane][found].descriptor), lane_queue[lane][found].accept_cycle,
                        lane_queue[lane][found].port, describe(entry.descriptor), entry.accept_cycle, entry.port));
      end
      fatal($sformatf("lane %0d decoded %s but expected %s (accepted cycle %0d port %0d); record %s, reference %s",
                      lane, describe(partner.last_descriptor), describe(entry.descriptor), entry.accept_cycle, entry.port,
                      describe_record(record), describe_record(entry.record)));
    end
    void'(lane_queue[lane].pop_front());

    if (record != entry.record) begin
      fail($sformatf("record for %s (accepted cycle %0d) is %s, the reference encoder gives %s", describe(entry.descriptor),
                     entry.accept_cycle, describe_record(record), describe_record(entry.record)));
    end
    if (entry.expect_units != 0 && int'(record.units) != entry.expect_units) begin
      fail($sformatf("record for %s has %0d units, the test expects %0d", describe(entry.descriptor), record.units,
                     entry.expect_units));
    end

    // A clear acknowledged before acceptance must come first. An absorbable one has then merged
    // into the last clear record, and so have all absorbable clears ahead of it.
    for (int i = clear_queue[lane].size() - 1; i >= 0; i--) begin
      if (!clear_queue[lane][i].optional && clear_queue[lane][i].acknowledged && clear_queue[lane][i].ack_time < entry.accept_time
          && clear_covers(clear_queue[lane][i].destination, clear_queue[lane][i].all, destination)) begin
        if (clear_queue[lane][i].absorbable) begin
          for (int k = 0; k <= i; k++) begin
            void'(clear_queue[lane].pop_front());
          end
          break;
        end
        fail($sformatf("%s accepted at %0.3f ns came out ahead of the clear (%s) acknowledged at %0.3f ns",
                       describe(entry.descriptor), entry.accept_time,
                       describe_clear(clear_queue[lane][i].destination, clear_queue[lane][i].all), clear_queue[lane][i].ack_time));
      end
    end

    // latency
    latency = int'(cycle - entry.accept_cycle);
    eligible = stall_count == entry.stall_mark;
    records_seen++;
    if (eligible) begin
      eligible_records++;
      part_eligible++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > phase_worst_latency) begin
        phase_worst_latency = latency;
      end
      if (latency > part_worst_latency) begin
        part_worst_latency = latency;
      end
      if (latency > LATENCY_TARGET) begin
        latency_violations++;
        part_violations++;
        if (latency_violations <= LATENCY_MESSAGES) begin
          $display("ERROR cycle %0d: latency %0d cycles over the limit of %0d for %s (accepted cycle %0d, egress ready since cycle %0d)",
                   cycle, latency, LATENCY_TARGET, describe(entry.descriptor), entry.accept_cycle, last_stall_edge + 1);
        end
      end
    end
    if (entry.mark != 0) begin
      mark_latency[entry.mark] = latency;
      frame_marks.push_back(entry.mark);
    end
    if (record_logging) begin
      record_note_t note;
      note.accept_cycle = entry.accept_cycle;
      note.ready_since = entry.ready_since;
      note.latency = latency;
      note.port = entry.port;
      note.destination = destination;
      note.units = int'(record.units);
      note.eligible = eligible;
      note.ready_before = stall_count == entry.ready_mark;
      record_log.push_back(note);
    end
    if (entry.measured) begin
      measured_records++;
      measured_units += int'(record.units);
    end
  endfunction

  function automatic void process_record(record_t record);
    if (!partner.decode(record)) begin
      fatal($sformatf("link partner cannot decode %s: %s", describe_record(record), partner.message));
    end
    if (partner.last_clear) begin
      handle_clear_record(record);
    end else begin
      handle_data_record(record);
    end
  endfunction

  // frames
  function automatic void end_frame();
    if (record_position != 0) begin
      fail($sformatf("frame %0d ends inside a record (%0d of %0d units)", expected_sequence, record_position,
                     current_record.units));
      record_position = 0;
    end
    if (frame_records == 0) begin
      fail($sformatf("frame %0d carries no record", expected_sequence));
    end
    if (frame_size_flag && check_frame_size) begin
      frames_size_checked++;
      if (!vector_closes_frame(frame_units, LANES * RECORD_UNITS_MAX)) begin
        fail($sformatf("frame %0d closed at %0d units during sustained traffic", expected_sequence, frame_units));
      end
    end
    if (frame_single_flag && check_single_record_frames && frame_records != 1) begin
      fail($sformatf("frame %0d carries %0d records; with records spaced beyond the flush timer each is its own frame",
                     expected_sequence, frame_records));
    end
    if (record_logging) begin
      frame_log.push_back(frame_units);
    end
    foreach (frame_marks[i]) begin
      mark_frame_units[frame_marks[i]] = frame_units;
      mark_frame_words[frame_marks[i]] = frame_words;
    end
    frame_marks.delete();
    frames_seen++;
    expected_sequence = (expected_sequence + 1) & 16'hFFFF;
    frame_units = 0;
    frame_records = 0;
  endfunction

  function automatic void feed_unit(logic [31:0] value);
    if (frame_units == 0) begin
      if (value != link_header_unit(expected_sequence)) begin
        fatal($sformatf("frame starts with 0x%08x, expected link header 0x%08x", value, link_header_unit(expected_sequence)));
      end
      frame_words = 0;
      frame_size_flag = check_frame_size;
      frame_single_flag = check_single_record_frames;
    end else if (frame_units == 1) begin
      if (value != '0) begin
        fatal($sformatf("link header unit 1 is 0x%08x, expected zero", value));
      end
    end else begin
      if (record_position == 0) begin
        current_record = '0;
        current_record.units = value[11:9];
        if (value[11:9] < 3'd2 || value[11:9] > 3'd6) begin
          fatal($sformatf("record header 0x%08x gives a length of %0d units", value, value[11:9]));
        end
      end
      current_record.data[32 * record_position +: 32] = value;
      record_position++;
      if (record_position == int'(current_record.units)) begin
        record_position = 0;
        frame_records++;
        process_record(current_record);
      end
    end
    frame_units++;
    if (frame_units == FRAME_UNITS_MAX + 1) begin
      fail($sformatf("frame %0d runs past %0d units", expected_sequence, FRAME_UNITS_MAX));
    end
  endfunction

  function automatic void transfer_word();
    int units;
    units = units_of_keep(egr_tkeep);
    words_transferred++;
    progress = 1;
    if (units < 0) begin
      fatal($sformatf("egr_tkeep 0x%016x is not whole units from byte 0", egr_tkeep));
      return;
    end
    if (!egr_tlast && units != WORD_UNITS) begin
      fail($sformatf("word without tlast carries %0d units", units));
    end
    for (int k = 0; k < units; k++) begin
      feed_unit(egr_tdata[32 * k +: 32]);
    end
    frame_words++;
    if (egr_tlast) begin
      end_frame();
    end
  endfunction

  // workload groups: four ports to four lanes, four records of 15 or 16 units
  function automatic void group_sizes(int total, output int sizes [4]);
    int choices [9] = '{2, 3, 3, 4, 4, 4, 5, 5, 6};
    int sum;
    do begin
      sum = 0;
      for (int p = 0; p < 3; p++) begin
        sizes[p] = choices[random_below(9)];
        sum += sizes[p];
      end
      sizes[3] = total - sum;
    end while (sizes[3] < 2 || sizes[3] > 6);
  endfunction

  // Record sizes drawn independently, weighted for 2 to 6 units. While size_state is not 0 they come from
  // that stream alone, so phases that start it from one value draw the same sizes in the same order.
  function automatic int drawn_size();
    int pick;
    if (size_state != 0) begin
      size_state ^= size_state << 13;
      size_state ^= size_state >> 7;
      size_state ^= size_state << 17;
      pick = int'(size_state % 64'(size_weight_total));
    end else begin
      pick = random_below(size_weight_total);
    end
    for (int s = 0; s < 5; s++) begin
      if (pick < size_weights[s]) begin
        return s + 2;
      end
      pick -= size_weights[s];
    end
    return RECORD_UNITS_MAX;
  endfunction

  // Port p feeds only the context indices 4j + p, so each destination has one port, as warm_destinations uses.
  function automatic logic [8:0] port_destination(int port, int lane);
    return {7'(4 * random_below(32) + port), 2'(lane)};
  endfunction

  // group k sends port p to lane p + k, so each port meets its 128 destinations once in 128 groups
  function automatic logic [8:0] first_use_destination(int port, int group);
    return {7'(4 * ((group / 4) % 32) + port), 2'((port + group) & 3)};
  endfunction

  function automatic void plan_group();
    int lanes [4] = '{0, 1, 2, 3};
    int sizes [4];
    int swap;
    int other;
    logic [8:0] destination;

    for (int i = 3; i > 0; i--) begin
      other = random_below(i + 1);
      swap = lanes[i];
      lanes[i] = lanes[other];
      lanes[other] = swap;
    end
    if (group_pattern == GROUPS_MERGE) begin
      for (int p = 0; p < 4; p++) begin
        sizes[p] = (group_count % 16) < 4 ? 6 : 2;
      end
    end else if (group_pattern == GROUPS_EXACT) begin
      group_sizes(16, sizes);
    end else if (group_pattern == GROUPS_DRAWN) begin
      for (int p = 0; p < 4; p++) begin
        sizes[p] = drawn_size();
      end
    end else if (group_pattern == GROUPS_FIRST_USE) begin
      sizes = '{RECORD_UNITS_MAX, RECORD_UNITS_MAX, RECORD_UNITS_MAX, RECORD_UNITS_MAX};
    end else if (group_pattern == GROUPS_ALTERNATING) begin
      for (int p = 0; p < 4; p++) begin
        sizes[p] = (group_count % 8) < 4 ? 5 : 2;
      end
    end else if (group_pattern == GROUPS_RUNS) begin
      for (int p = 0; p < 4; p++) begin
        sizes[p] = (group_count % (run_groups[0] + run_groups[1])) < run_groups[0] ? run_units[0] : run_units[1];
      end
    end else begin
      group_sizes(chance(25) ? 16 : 15, sizes);
    end
    for (int p = 0; p < 4; p++) begin
      next_valid[p] = 1'b1;
      presented_edge[p] = cycle;
      presented_mark[p] = 0;
      if (group_pattern == GROUPS_SWITCH) begin
        next_data[p] = switch_descriptor(lanes[p], sizes[p], presented_expect[p]);
        continue;
      end
      if (group_pattern == GROUPS_FIRST_USE || group_pattern == GROUPS_DRAWN || group_pattern == GROUPS_ALTERNATING
          || group_pattern == GROUPS_RUNS) begin
        presented_expect[p] = sizes[p];
      end
      if (group_pattern == GROUPS_FIRST_USE) begin
        next_data[p] = make_descriptor(first_use_destination(p, int'(group_count)), chance(50), random64(), 7'(random64()),
                                       16'(random64()), 12'(random64()), 19'(random64()));
        continue;
      end
      if (group_pattern == GROUPS_DRAWN || group_pattern == GROUPS_ALTERNATING || group_pattern == GROUPS_RUNS) begin
        next_data[p] = shaped_descriptor(port_destination(p, lanes[p]), sizes[p], drawn_full_address);
        continue;
      end
      if (random_pool.size() != 0) begin
        destination = 9'(random_pool[random_below(random_pool.size() / 4) * 4 + lanes[p]]);
      end else begin
        destination = {7'(random_below(128)), 2'(lanes[p])};
      end
      next_data[p] = shaped_descriptor(destination, sizes[p]);
      presented_expect[p] = sizes[p];
    end
    group_count++;
  endfunction

  function automatic void plan_ports(logic [3:0] accepted);
    bit all_free;
    offer_t head;

    all_free = 1;
    for (int p = 0; p < 4; p++) begin
      if (desc_valid[p] && !accepted[p]) begin
        all_free = 0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (desc_valid[p] && !accepted[p]) begin
        next_valid[p] = 1'b1;
        next_data[p] = desc_data[p];
        continue;
      end
      next_valid[p] = 1'b0;
      next_data[p] = {random64(), random64()};
      if (port_queue[p].size() != 0) begin
        head = port_queue[p][0];
        if (cycle >= last_accept_edge[p] + head.gap && cycle >= head.at) begin
          void'(port_queue[p].pop_front());
          next_valid[p] = 1'b1;
          next_data[p] = head.descriptor;
          presented_edge[p] = cycle;
          presented_mark[p] = head.mark;
          presented_expect[p] = head.expect_units;
        end
      end else if (traffic_mode == TRAFFIC_RANDOM && chance(offer_percent)) begin
        next_valid[p] = 1'b1;
        next_data[p] = random_full ? full_descriptor(pool_destination()) : random_descriptor(pool_destination());
        presented_edge[p] = cycle;
        presented_mark[p] = 0;
        presented_expect[p] = 0;
      end
    end
    if (traffic_mode == TRAFFIC_GROUPS && all_free && !(group_pause_percent != 0 && chance(group_pause_percent))) begin
      plan_group();
    end
  endfunction

  function automatic void plan_ready();
    case (ready_mode)
      READY_RANDOM: next_ready = chance(ready_percent);
      READY_STALL: next_ready = 1'b0;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? 1 + random_below(40) : 1 + random_below(24);
        end
        burst_left--;
        next_ready = burst_high;
      end
      default: next_ready = 1'b1;
    endcase
  endfunction

  // Lower bounds on the descriptors waiting after each cycle, from at most one grant per lane and
  // per port in each cycle. A grant takes a descriptor accepted at an earlier edge.
  function automatic void count_waiting(logic [3:0] accepted);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_waiting_min[lane] = lane_waiting_min[lane] > 0 ? lane_waiting_min[lane] - 1 : 0;
    end
    for (int p = 0; p < 4; p++) begin
      port_waiting_min[p] = port_waiting_min[p] > 0 ? port_waiting_min[p] - 1 : 0;
      if (accepted[p]) begin
        port_waiting_min[p]++;
        lane_waiting_min[lane_of(desc_data[p][108:100])]++;
      end
    end
  endfunction

  // ready in this cycle needs a free entry and at most two waiting for every lane after the last
  function automatic void check_ingress_ready();
    int busiest;
    busiest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_waiting_min[lane] > lane_waiting_min[busiest]) begin
        busiest = lane;
      end
    end
    if (lane_waiting_min[busiest] > WAITING_LANE_MAX && desc_ready != '0) begin
      fail($sformatf("descN_ready 0x%x high while at least %0d descriptors wait for lane %0d", desc_ready,
                     lane_waiting_min[busiest], busiest));
    end
    for (int p = 0; p < 4; p++) begin
      if (port_waiting_min[p] >= PORT_ENTRIES && desc_ready[p]) begin
        fail($sformatf("desc%0d_ready high while both entries of the port hold a descriptor", p));
      end
    end
  endfunction

  // one rising edge of clk, as seen before the design's registers update
  function automatic void monitor_edge();
    logic [3:0] accepted;
    bit ready_window;
    bit egress_window;
    bit acting;

    cycle++;
    progress = 0;
    accepted = desc_valid & desc_ready;
    if (stopped) begin
      return;
    end
    if (cycle == 1 && power_up) begin
      $display("NOTE outputs at power-up: descN_ready 0x%x egr_tvalid %b egr_tkeep 0x%016x egr_tlast %b cfg_ack %b cfg_rdata 0x%08x",
               desc_ready, egr_tvalid, egr_tkeep, egr_tlast, cfg_ack, cfg_rdata);
    end

    if (!rst_n && reset_pin_high) begin
      reset_pin_high = 0;
      reset_low_edge = cycle;
      reset_high_edge = -1;
      release_ready_cycle = -1;
    end else if (rst_n && !reset_pin_high) begin
      reset_pin_high = 1;
      reset_high_edge = cycle;
    end
    if (!rst_n && cycle == reset_low_edge + CORE_RESET_CYCLES - 1) begin
      $asserton;
    end
    ready_window = reset_low_edge >= 0 && cycle >= reset_low_edge + READY_RESET_DELAY
                   && (reset_high_edge < 0 || cycle <= reset_high_edge + READY_RESET_DELAY);
    egress_window = reset_low_edge >= 0 && cycle >= reset_low_edge + EGRESS_RESET_DELAY
                    && (reset_high_edge < 0 || cycle <= reset_high_edge + READY_RESET_DELAY);
    acting = reset_low_edge >= 0 && cycle == reset_low_edge + EGRESS_RESET_DELAY;
    core_in_reset = ready_window;
    if (ready_window) begin
      ready_checking = 1;
    end
    if (acting) begin
      wipe_core_state();
    end
    transfer_edges = cfg_busy ? transfer_edges + 1 : 0;

    // ports are quiet while the core is in reset
    if (ready_checking && ready_window && desc_ready != '0) begin
      fail($sformatf("descN_ready 0x%x high in cycle %0d after the rst_n pin fell (first sampled low at edge %0d)", desc_ready,
                     cycle - reset_low_edge, reset_low_edge));
    end
    if (checking && egress_window && egr_tvalid) begin
      fail($sformatf("egr_tvalid high in cycle %0d after the rst_n pin fell (first sampled low at edge %0d)",
                     cycle - reset_low_edge, reset_low_edge));
    end
    if (checking && egress_window && (egr_tkeep !== '0 || egr_tlast !== 1'b0)) begin
      fail($sformatf("egr_tkeep 0x%016x egr_tlast %b in cycle %0d after the rst_n pin fell (first sampled low at edge %0d)",
                     egr_tkeep, egr_tlast, cycle - reset_low_edge, reset_low_edge));
    end

    // The core has not left reset before the eighth edge after the pin is sampled high. Each release is counted
    // once and reported at the end of the test, so that the test runs to its end.
    if (check_release_quiet && ready_checking && reset_high_edge >= 0 && cycle > reset_high_edge + READY_RESET_DELAY
        && cycle <= reset_high_edge + RELEASE_QUIET_CYCLES && (desc_ready != '0 || (checking && egr_tvalid))
        && release_quiet_edge != reset_high_edge) begin
      release_quiet_edge = reset_high_edge;
      tally("descN_ready or egr_tvalid high before the eighth edge after rst_n was sampled high",
            $sformatf("descN_ready 0x%x egr_tvalid %b in cycle %0d after the rst_n pin rose (first sampled high at edge %0d)",
                      desc_ready, egr_tvalid, cycle - reset_high_edge, reset_high_edge));
    end
    if (rst_n && !reset_pin_high_before) begin
      release_count++;
    end
    reset_pin_high_before = rst_n;
    if (reset_pin_high && reset_high_edge >= 0 && release_ready_cycle < 0 && desc_ready != '0) begin
      release_ready_cycle = int'(cycle - reset_high_edge);
      if (release_ready_earliest < 0 || release_ready_cycle < release_ready_earliest) begin
        release_ready_earliest = release_ready_cycle;
      end
      if (release_ready_cycle > release_ready_latest) begin
        release_ready_latest = release_ready_cycle;
      end
    end

    if (checking) begin
      if (!ready_window) begin
        check_ingress_ready();
        for (int p = 0; p < 4; p++) begin
          if (accepted[p]) begin
            accept(p);
          end
        end
        count_waiting(accepted);
      end

      if (measure_on && (desc_valid & ~desc_ready) != '0) begin
        refused_cycles++;
      end
      stall_count += egr_tready ? 0 : 1;
      if (!egr_tready) begin
        last_stall_edge = cycle;
      end
      stall_ring[cycle & 3] = stall_count;

      if (!egress_window) begin
        if (axi_hold && reset_pin_high) begin
          if (!egr_tvalid) begin
            fail("egr_tvalid fell before the word was taken");
          end else if (egr_tdata != held_data || egr_tkeep != held_keep || egr_tlast != held_last) begin
            fail("egress word changed while egr_tready was low");
          end
        end
        if (egr_tvalid && egr_tready) begin
          transfer_word();
        end
        axi_hold = egr_tvalid && !egr_tready;
        held_data = egr_tdata;
        held_keep = egr_tkeep;
        held_last = egr_tlast;
      end else begin
        axi_hold = 0;
      end

      // watchdog
      if (progress || !(egr_tready || ready_window) || (ports_empty() && records_outstanding() == 0 && !cfg_busy)) begin
        stuck_cycles = 0;
      end else begin
        stuck_cycles++;
        if (stuck_cycles > WATCHDOG_CYCLES) begin
          fatal($sformatf("no progress for %0d cycles with %0d records outstanding", WATCHDOG_CYCLES, records_outstanding()));
        end
      end
    end else begin
      stall_ring[cycle & 3] = stall_count;
    end
    if (cycle - part_start_cycle > max_cycles) begin
      fatal($sformatf("test %s exceeded %0d cycles", part_test, max_cycles));
    end

    // reset plan
    if (plan_armed && (plan_step == 0 || (cfg_busy && transfer_edges == plan_step))) begin
      plan_armed = 0;
      plan_running = 1;
      plan_clock = 0;
      if (offer_on_release && plan_core_delay < 0) begin
        traffic_mode = TRAFFIC_QUEUED;
      end
    end
    // offers go on until ready falls, so some are held through the core reset
    if (offer_on_release && reset_low_edge >= 0 && cycle == reset_low_edge + READY_RESET_DELAY) begin
      traffic_mode = TRAFFIC_QUEUED;
    end
    if (plan_running) begin
      if (plan_clock == plan_core_delay) begin
        core_reset_request = plan_core_length;
      end
      if (plan_clock == plan_cfg_delay) begin
        cfg_clk_reset_request = plan_cfg_length;
      end
      plan_clock++;
      if (plan_clock > plan_core_delay && plan_clock > plan_cfg_delay) begin
        plan_running = 0;
      end
    end

    // descriptors offered in the first cycle after the planned resets have ended, on the ports left idle
    if (offer_on_release && !plan_armed && !plan_running && core_reset_left == 0 && cfg_clk_reset_left == 0
        && core_reset_request == 0 && cfg_clk_reset_request == 0 && rst_n && cfg_rst_n) begin
      offer_on_release = 0;
      release_offer_edge = cycle;
      for (int p = 0; p < 4; p++) begin
        if (!desc_valid[p] && port_queue[p].size() == 0) begin
          offer(p, random_descriptor(pool_destination()), 0, cycle);
          release_offers++;
        end else if (desc_valid[p]) begin
          release_held++;
        end
      end
    end

    // configuration reset from the clk side
    if (cfg_clk_reset_left > 0) begin
      cfg_clk_reset_left--;
      if (cfg_clk_reset_left == 0) begin
        next_cfg_reset_by_clk_n = 1'b1;
      end
    end else if (cfg_clk_reset_request > 0) begin
      cfg_clk_reset_left = cfg_clk_reset_request;
      cfg_clk_reset_request = 0;
      next_cfg_reset_by_clk_n = 1'b0;
    end

    // core reset sequencing
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        next_core_reset_n = 1'b1;
      end
    end else if (core_reset_request > 0 || (core_reset_at_transfer > 0 && transfer_edges == core_reset_at_transfer)) begin
      core_reset_left = core_reset_request > 0 ? core_reset_request : CORE_RESET_CYCLES;
      core_reset_request = 0;
      core_reset_at_transfer = 0;
      next_core_reset_n = 1'b0;
      core_reset_fall_time = $realtime;
    end

    plan_ports(accepted);
    plan_ready();
  endfunction

  always @(posedge clk) begin
    monitor_edge();
    desc_valid <= next_valid;
    for (int p = 0; p < 4; p++) begin
      desc_data[p] <= next_data[p];
    end
    egr_tready <= next_ready;
    core_reset_by_core_n <= next_core_reset_n;
    cfg_reset_by_clk_n <= next_cfg_reset_by_clk_n;
    ->cycle_done;
  end

  // configuration master, four-phase handshake on cfg_clk
  function automatic void register_clear(logic [31:0] data);
    clear_t entry;
    clear_ids++;
    entry.id = clear_ids;
    entry.request_time = $realtime;
    entry.acknowledged = 0;
    entry.ack_time = 0.0;
    entry.optional = 0;
    entry.absorbable = 0;
    entry.all = data[16];
    cfg_command_clear_id = clear_ids;
    if (data[16]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry.destination = 9'(lane);
        clear_queue[lane].push_back(entry);
      end
    end else begin
      entry.destination = data[8:0];
      clear_queue[lane_of(data[8:0])].push_back(entry);
    end
  endfunction

  function automatic void update_clear(int id, bit acknowledged, real ack_time, bit optional);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (clear_queue[lane][i]) begin
        if (clear_queue[lane][i].id == id) begin
          if (acknowledged) begin
            clear_queue[lane][i].acknowledged = 1;
            clear_queue[lane][i].ack_time = ack_time;
          end
          if (optional) begin
            clear_queue[lane][i].optional = 1;
          end
        end
      end
    end
  endfunction

  always @(posedge cfg_clk) begin
    bit reset_now;
    bit cleared;
    reset_now = 0;
    cfg_cycle++;

    // the reset pin as sampled at this edge
    if (!cfg_rst_n) begin
      cfg_pin_low_edges++;
      cfg_pin_high_edges = 0;
    end else begin
      if (cfg_pin_low_edges > 0) begin
        cfg_pin_last_low = cfg_pin_low_edges;
      end
      cfg_pin_low_edges = 0;
      cfg_pin_high_edges++;
    end
    cleared = cfg_pin_low_edges >= CFG_RESET_CLEARED_EDGE
              || (cfg_pin_low_edges == 0 && cfg_pin_last_low >= CFG_RESET_CLEARED_EDGE && cfg_pin_high_edges <= 2);
    if (cfg_checking && cleared) begin
      if (cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack high at cfg_clk edge %0d of a configuration reset (%0d after its end)", cfg_pin_low_edges,
                       cfg_pin_high_edges));
      end
      if (cfg_rdata !== 32'b0) begin
        fail($sformatf("cfg_rdata 0x%08x at cfg_clk edge %0d of a configuration reset (%0d after its end)", cfg_rdata,
                       cfg_pin_low_edges, cfg_pin_high_edges));
      end
    end

    // the master is reset with the port, and a ghost request is raised only while the reset acts
    if (!cfg_reset_by_clk_n && !cfg_clk_reset_seen) begin
      cfg_clk_reset_seen = 1;
      cfg_req <= 1'b0;
      if (cfg_busy) begin
        cfg_command_interrupted = 1;
        cfg_command_done = 1;
        cfg_command_valid = 0;
        cfg_busy = 0;
        if (cfg_command_clear_id != 0 && !cfg_command_acked) begin
          update_clear(cfg_command_clear_id, 0, 0.0, 1);
        end
      end
      cfg_state = CFG_IDLE;
    end else if (cfg_reset_by_clk_n) begin
      cfg_clk_reset_seen = 0;
    end
    if (ghost_armed && cfg_pin_low_edges == CFG_RESET_CLEARED_EDGE) begin
      cfg_req <= 1'b1;
      cfg_we <= 1'b1;
      cfg_addr <= ghost_address;
      cfg_wdata <= ghost_data;
    end else if (ghost_armed && cfg_pin_low_edges == CFG_RESET_CYCLES - 1) begin
      cfg_req <= 1'b0;
      ghost_armed = 0;
      ghost_requests++;
    end

    if (cfg_reset_left > 0) begin
      cfg_reset_left--;
      if (cfg_reset_left == 1 && cfg_checking) begin
        if (cfg_ack !== 1'b0) begin
          fail("cfg_ack still high at the end of a configuration reset");
        end
        if (cfg_rdata !== 32'b0) begin
          fail($sformatf("cfg_rdata 0x%08x not cleared at the end of a configuration reset", cfg_rdata));
        end
      end
      if (cfg_reset_left == 0) begin
        cfg_reset_by_cfg_n <= 1'b1;
        core_reset_by_cfg_n <= 1'b1;
        cfg_checking = 1;
      end
    end else if (cfg_reset_request > 0 || (cfg_reset_at_transfer >= 0 && cfg_busy && cfg_transfer_cycles == cfg_reset_at_transfer)) begin
      reset_now = 1;
      cfg_reset_left = cfg_reset_request > 0 ? cfg_reset_request : CFG_RESET_CYCLES;
      cfg_reset_request = 0;
      cfg_reset_at_transfer = -1;
      if (cfg_reset_kind != RESET_CORE) begin
        cfg_reset_by_cfg_n <= 1'b0;
        cfg_req <= 1'b0;
        if (cfg_busy) begin
          cfg_command_interrupted = 1;
          cfg_command_done = 1;
          cfg_command_valid = 0;
          cfg_busy = 0;
          if (cfg_command_clear_id != 0) begin
            update_clear(cfg_command_clear_id, 0, 0.0, 1);
          end
        end
        cfg_state = CFG_IDLE;
      end
      if (cfg_reset_kind != RESET_CFG) begin
        core_reset_by_cfg_n <= 1'b0;
      end
    end

    if (!reset_now && cfg_reset_left == 0 && cfg_reset_by_clk_n) begin
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_checking && cfg_reset_left == 0 && cfg_ack) begin
            fail("cfg_ack high while no request is raised");
          end
          if (cfg_command_valid && !(cfg_hold_for_release && (!rst_n || !cfg_rst_n || !resets_quiet()))) begin
            cfg_hold_for_release = 0;
            cfg_request_time = $realtime;
            cfg_req <= 1'b1;
            cfg_we <= cfg_command_we;
            cfg_addr <= cfg_command_address;
            cfg_wdata <= cfg_command_data;
            cfg_state = CFG_WAIT_ACK;
            cfg_busy = 1;
            cfg_command_acked = 0;
            cfg_transfer_cycles = 0;
            cfg_request_in_core_reset = core_in_reset;
            cfg_command_clear_id = 0;
            if (cfg_command_we && cfg_command_address == ADDRESS_CONTEXT_CLEAR) begin
              register_clear(cfg_command_data);
            end
          end else begin
            cfg_we <= 1'(random64());
            cfg_addr <= 16'(random64());
            cfg_wdata <= 32'(random64());
          end
        end
        CFG_WAIT_ACK: begin
          cfg_transfer_cycles++;
          if (cfg_ack) begin
            cfg_command_acked = 1;
            cfg_command_result = cfg_rdata;
            cfg_hold_left = random_below(3);
            if (cfg_hold_left < cfg_hold_min) begin
              cfg_hold_left = cfg_hold_min;
            end
            if (cfg_hold_left == 0) begin
              cfg_req <= 1'b0;
            end
            cfg_state = CFG_WAIT_RELEASE;
            cfg_ack_time = $realtime;
            if (cfg_checking && cfg_transfer_cycles < CFG_ACK_MIN_CYCLES) begin
              fail($sformatf("cfg_ack seen %0d cfg_clk cycles after the request rose, before the handshake can have crossed",
                             cfg_transfer_cycles));
            end
            if (cfg_request_in_core_reset && core_in_reset) begin
              fail("cfg_ack rose for a request raised during a core reset before the core left reset");
            end
            if (cfg_command_clear_id != 0) begin
              update_clear(cfg_command_clear_id, 1, cfg_ack_time, 0);
            end
            if (cfg_command_we && cfg_command_address == ADDRESS_FLUSH_TIMEOUT) begin
              ft_model = clamp_flush_timeout(cfg_command_data);
            end
          end else if (cfg_transfer_cycles > CFG_TIMEOUT_CYCLES) begin
            fatal($sformatf("no cfg_ack for %0d cfg_clk cycles (address 0x%04x)", CFG_TIMEOUT_CYCLES, cfg_command_address));
          end
        end
        default: begin
          cfg_transfer_cycles++;
          if (cfg_hold_left > 0) begin
            cfg_hold_left--;
            if (cfg_hold_left == 0) begin
              cfg_req <= 1'b0;
            end
            if (cfg_checking && !cfg_ack) begin
              fail("cfg_ack fell while cfg_req was still high");
            end
            if (cfg_checking && cfg_rdata !== cfg_command_result) begin
              fail("cfg_rdata changed while cfg_ack was high");
            end
          end else if (!cfg_ack) begin
            cfg_command_done = 1;
            cfg_command_valid = 0;
            cfg_busy = 0;
            cfg_state = CFG_IDLE;
            cfg_last_transfer_cycles = cfg_transfer_cycles;
          end else if (cfg_transfer_cycles > CFG_TIMEOUT_CYCLES) begin
            fatal($sformatf("cfg_ack stayed high for %0d cfg_clk cycles after the request fell", CFG_TIMEOUT_CYCLES));
          end
        end
      endcase
    end
    ->cfg_edge_done;
  end

  // test helpers
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic string missing_clears();
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (clear_queue[lane][i]) begin
        if (!clear_queue[lane][i].optional && !clear_queue[lane][i].absorbable) begin
          text = {text, $sformatf(" (%s, written at %0.3f ns, never sent)",
                                  describe_clear(clear_queue[lane][i].destination, clear_queue[lane][i].all),
                                  clear_queue[lane][i].request_time)};
        end
      end
    end
    return text;
  endfunction

  task automatic wait_drained(int limit = 40000);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("not drained after %0d cycles: %0d records outstanding, ports %s, clears %0d%s, frame units %0d", limit,
                        records_outstanding(), ports_empty() ? "empty" : "busy", clears_outstanding(), missing_clears(),
                        frame_units));
      end
    end
  endtask

  task automatic wait_quiet(int cycles);
    wait_drained();
    wait_cycles(cycles);
  endtask

  task automatic cfg_access(input bit we, input logic [15:0] address, input logic [31:0] data, output logic [31:0] result,
                            output bit interrupted);
    cfg_command_we = we;
    cfg_command_address = address;
    cfg_command_data = data;
    cfg_command_done = 0;
    cfg_command_interrupted = 0;
    cfg_command_valid = 1;
    while (!cfg_command_done) begin
      @(cfg_edge_done);
    end
    result = cfg_command_result;
    interrupted = cfg_command_interrupted;
  endtask

  task automatic cfg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] result;
    bit interrupted;
    cfg_access(1, address, data, result, interrupted);
    if (interrupted) begin
      fail($sformatf("write to 0x%04x interrupted", address));
    end
  endtask

  task automatic cfg_read(logic [15:0] address, output logic [31:0] result);
    bit interrupted;
    cfg_access(0, address, 32'(random64()), result, interrupted);
    if (interrupted) begin
      fail($sformatf("read of 0x%04x interrupted", address));
    end
  endtask

  task automatic cfg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] result;
    cfg_read(address, result);
    if (result !== expected) begin
      fail($sformatf("%s: read 0x%08x from 0x%04x, expected 0x%08x", what, result, address, expected));
    end
  endtask

  task automatic clear_context(logic [8:0] destination, bit all);
    cfg_write(ADDRESS_CONTEXT_CLEAR, {15'b0, all, 7'b0, destination});
  endtask

  task automatic wait_core_ready();
    while (core_reset_left != 0 || cfg_reset_left != 0 || core_in_reset || !checking) begin
      @(cycle_done);
    end
    wait_cycles(4);
  endtask

  task automatic check_frame_sequence();
    wait_drained();
    cfg_expect(ADDRESS_FRAME_SEQUENCE, 32'(expected_sequence), "FRAME_SEQUENCE after the stream drained");
  endtask

  task automatic start_phase();
    phase_worst_latency = 0;
  endtask

  task automatic finish_run();
    traffic_mode = TRAFFIC_QUEUED;
    ready_mode = READY_ALWAYS;
    wait_quiet(100);
    if (!drained()) begin
      fail("records appeared after the stream drained");
    end
    check_frame_sequence();
    $display("NOTE %0d descriptors accepted, %0d records, %0d frames, %0d words, %0d clear records, %0d core resets",
             accepts_total - part_accepts_start, records_seen - part_records_start, frames_seen - part_frames_start,
             words_transferred - part_words_start, clear_records_seen - part_clears_start, core_resets);
    if (release_ready_earliest >= 0) begin
      $display("NOTE descN_ready first high in cycle %0d to %0d after the rst_n pin rose, over %0d releases", release_ready_earliest,
               release_ready_latest, release_count);
    end
    foreach (tallies[check]) begin
      fail($sformatf("%s, %0d times", check, tallies[check]));
    end
    tallies.delete();
    if (part_eligible == 0) begin
      fail("no record had egress ready from acceptance to the pins");
    end
    if (part_violations != 0) begin
      fail($sformatf("%0d of %0d records with egress ready took more than %0d cycles, the worst %0d", part_violations,
                     part_eligible, LATENCY_TARGET, part_worst_latency));
    end
    $display("NOTE test %s seed %0d done: %0d records with egress ready, worst latency %0d, %0d over %0d cycles", part_test, seed,
             part_eligible, part_worst_latency, part_violations, LATENCY_TARGET);
    parts_done++;
  endtask

  task automatic end_run();
    $display("FIGURE record_latency_cycles %0d", worst_latency);
    $display("NOTE summary: test %s seed %s, %0d parts, %0d records, %0d with egress ready, worst latency %0d, %0d over %0d cycles, %0d errors",
             test_name, seed_text, parts_done, records_seen, eligible_records, worst_latency, latency_violations, LATENCY_TARGET,
             errors);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // each later part starts from both resets at their minimum length
  task automatic restart_part();
    traffic_mode = TRAFFIC_QUEUED;
    ready_mode = READY_ALWAYS;
    offer_percent = 0;
    random_full = 0;
    random_pool.delete();
    group_pattern = GROUPS_WORKLOAD;
    group_pause_percent = 0;
    group_count = 0;
    switch_by_clear = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      switch_unused[lane].delete();
    end
    check_frame_size = 0;
    check_single_record_frames = 0;
    measure_on = 0;
    measured_accepts = 0;
    measured_records = 0;
    measured_units = 0;
    refused_cycles = 0;
    frames_size_checked = 0;
    drawn_full_address = -1;
    size_state = 0;
    wait_drained();
    record_logging = 0;
    record_log.delete();
    frame_log.delete();
    core_resets = 0;
    cfg_reset(RESET_BOTH, CFG_RESET_CYCLES);
  endtask

  function automatic void begin_part(string name, int part_seed);
    part_test = name;
    seed = part_seed;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(random64());
    part_start_cycle = cycle;
    part_worst_latency = 0;
    part_violations = 0;
    part_eligible = 0;
    part_accepts_start = accepts_total;
    part_records_start = records_seen;
    part_frames_start = frames_seen;
    part_words_start = words_transferred;
    part_clears_start = clear_records_seen;
    release_ready_earliest = -1;
    release_ready_latest = -1;
    release_count = 0;
    check_release_quiet = name == "reset_core" || name == "reset_cfg" || name == "reset_both";
    $display("NOTE test %s seed %0d clk %0.3f ns cfg_clk %0.3f ns", name, seed, period_ns, cfg_period_ns);
  endfunction

  function automatic name_list_t split_list(string text);
    name_list_t items;
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start) begin
          items.push_back(text.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
    return items;
  endfunction

  // test sequences
  task automatic first_reset();
    wait_core_ready();
    while (!cfg_checking) begin
      @(cycle_done);
    end
    wait_cycles(4);
  endtask

  // two descriptors per cycle, so first use stays below the admission limit
  task automatic warm_destinations(int destinations [$]);
    descriptor_t descriptor;
    int port;
    foreach (destinations[i]) begin
      port = (destinations[i] >> 2) & 3;
      descriptor = make_descriptor(destinations[i], 0, random64(), 7'(random64()), 16'(64), 12'(random64()), 19'(random64()));
      offer(port, descriptor, 1);
      descriptor.opcode[7] = 1'b1;
      descriptor.address = random64();
      offer(port, descriptor, 1);
    end
    wait_drained();
  endtask

  task automatic test_workload();
    int all [$];
    longint start;
    longint stop;
    real rate;
    real bytes_mean;

    first_reset();
    for (int d = 0; d < DESTINATIONS; d++) begin
      all.push_back(d);
    end
    warm_destinations(all);
    $display("NOTE warm-up done at cycle %0d, worst latency %0d", cycle, worst_latency);

    start_phase();
    group_pattern = GROUPS_WORKLOAD;
    traffic_mode = TRAFFIC_GROUPS;
    wait_cycles(300);
    measure_on = 1;
    check_frame_size = 1;
    start = cycle;
    wait_cycles(4000);
    measure_on = 0;
    check_frame_size = 0;
    stop = cycle;
    traffic_mode = TRAFFIC_QUEUED;
    wait_drained();

    rate = real'(measured_accepts) / real'(stop - start);
    bytes_mean = measured_records == 0 ? 0.0 : 4.0 * real'(measured_units) / real'(measured_records);
    $display("NOTE workload window %0d cycles, %0d descriptors, %0d cycles with a descriptor refused, %0d frames checked for size, worst latency %0d",
             stop - start, measured_accepts, refused_cycles, frames_size_checked, phase_worst_latency);
    $display("FIGURE descriptors_per_cycle %0.4f", rate);
    $display("FIGURE record_bytes_mean %0.3f", bytes_mean);
    if (measured_records != measured_accepts) begin
      fail($sformatf("%0d of %0d measured descriptors came out", measured_records, measured_accepts));
    end
    if (bytes_mean < 15.0 || bytes_mean > 15.5) begin
      fail($sformatf("workload record mean %0.3f bytes outside 15 to 15.5", bytes_mean));
    end
    if (frames_size_checked < 20) begin
      fail($sformatf("only %0d frames closed inside the workload window", frames_size_checked));
    end
    finish_run();
  endtask

  // one destination with loads only, one with stores only
  task automatic single_kind_destination(int port, int destination, bit store);
    logic [63:0] address;
    logic [11:0] tag;
    descriptor_t descriptor;
    address = random64();
    tag = 12'(random64());
    for (int i = 0; i < 24; i++) begin
      if (i % 6 == 5) begin
        tag = changed_tag(tag);
      end
      descriptor = make_descriptor(destination, store, address, 7'h15, 16'd128, tag, 19'h2A5A5);
      offer(port, descriptor, random_below(4), 0, 0, i == 0 ? 6 : (i % 6 == 5 ? 3 : 2));
      address += 64;
    end
  endtask

  // descriptors to one destination at a fixed gap, idle or filled with others of the lane
  task automatic gap_sequence(int port, int destination, int gap, bit fill);
    logic [63:0] addresses [2];
    logic [63:0] filler_address;
    descriptor_t descriptor;
    bit store;
    int filler;
    addresses[0] = random64();
    addresses[1] = random64();
    filler_address = random64();
    for (int i = 0; i < 16; i++) begin
      store = chance(40);
      addresses[store] += near_difference();
      descriptor = make_descriptor(destination, store, addresses[store], chance(80) ? 7'h21 : 7'(random64()),
                                   chance(80) ? 16'd256 : 16'(random64()), chance(50) ? 12'h0AB : 12'(random64()),
                                   chance(85) ? 19'h00101 : 19'(random64()));
      offer(port, descriptor, fill ? 0 : gap);
      if (fill) begin
        for (int f = 0; f < gap; f++) begin
          filler = ((destination & ~3) + 4 * (1 + random_below(3))) % DESTINATIONS | (destination & 3);
          filler_address += 64;
          offer(port, make_descriptor(filler, chance(50), filler_address, 7'h21, 16'd256, 12'h0AB, 19'h00101));
        end
      end
    end
  endtask

  task automatic test_compress();
    first_reset();
    start_phase();
    single_kind_destination(0, 9'h005, 0);
    single_kind_destination(1, 9'h00A, 1);
    single_kind_destination(2, 9'h013, 0);
    single_kind_destination(3, 9'h01C, 1);
    wait_drained();
    $display("NOTE load-only and store-only destinations done, worst latency %0d", phase_worst_latency);

    for (int gap = 0; gap <= 3; gap++) begin
      for (int fill = 0; fill <= 1; fill++) begin
        gap_sequence(gap, 64 + 16 * gap + 8 * fill + gap, gap, fill != 0);
      end
      wait_drained();
    end
    for (int gap = 0; gap <= 3; gap++) begin
      for (int p = 0; p < 4; p++) begin
        gap_sequence(p, 256 + 4 * gap + p, gap, p >= 2);
      end
      wait_drained();
    end
    $display("NOTE gaps 0 to 3 done");

    // the same context index in every lane
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < 4; p++) begin
        offer(p, random_descriptor(9'(4 * 77 + ((p + i) & 3))), 0);
      end
    end
    wait_drained();

    traffic_mode = TRAFFIC_RANDOM;
    offer_percent = 70;
    for (int i = 0; i < 24; i++) begin
      random_pool.push_back(random_below(DESTINATIONS));
    end
    wait_cycles(1500);
    traffic_mode = TRAFFIC_QUEUED;
    finish_run();
  endtask

  task automatic test_latency();
    int fresh;
    longint at;
    descriptor_t descriptor;
    int mark;
    int overload_share [4] = '{16, 18, 20, 24};
    int other_lanes [3] = '{0, 2, 3};

    first_reset();
    fresh = 0;

    // first-use burst of 40
    start_phase();
    at = cycle + 2;
    for (int c = 0; c < 10; c++) begin
      for (int p = 0; p < 4; p++) begin
        offer(p, make_descriptor(4 * (fresh / 4) + ((p + c) & 3), chance(50), random64(), 7'(random64()), 16'(random64()),
                                 12'(random64()), 19'(random64())), 0, at + c, 0, 6);
        fresh++;
      end
    end
    wait_quiet(20);
    $display("NOTE first-use burst of 40: worst latency %0d", phase_worst_latency);

    // six cycles of four full headers, then silence
    start_phase();
    at = cycle + 2;
    for (int c = 0; c < 6; c++) begin
      for (int p = 0; p < 4; p++) begin
        offer(p, make_descriptor(4 * (fresh / 4) + p, chance(50), random64(), 7'(random64()), 16'(random64()), 12'(random64()),
                                 19'(random64())), 0, at + c, c == 5 ? 100 + p : 0, 6);
        fresh++;
      end
    end
    wait_quiet(20);
    $display("NOTE six cycles of full headers: last records' latency %0d %0d %0d %0d", mark_latency[100], mark_latency[101],
             mark_latency[102], mark_latency[103]);

    // three records filling exactly one word, in one cycle and over three cycles
    for (int variant = 0; variant < 3; variant++) begin
      int warm [$];
      warm.push_back(300 + 8 * variant + 1);
      warm.push_back(300 + 8 * variant + 2);
      warm_destinations(warm);
      wait_quiet(40);
      if (variant == 2) begin
        cfg_write(ADDRESS_FLUSH_TIMEOUT, 1);
        wait_cycles(10);
      end
      at = cycle + 2;
      mark = 200 + 10 * variant;
      offer(0, make_descriptor(4 * (fresh / 4 + 1), 0, random64(), 7'(random64()), 16'(random64()), 12'(random64()),
                               19'(random64())), 0, at, mark, 6);
      fresh += 8;
      wait_cycles(1);
      if (variant != 1) begin
        descriptor = make_descriptor(warm[0], 0, reference.contexts[warm[0]].load_address + 64,
                                     7'(reference.contexts[warm[0]].header[6:0] ^ 7'h11), 16'd99,
                                     changed_tag(reference.contexts[warm[0]].header[35:24]),
                                     reference.contexts[warm[0]].header[54:36]);
        offer(1, descriptor, 0, at, mark + 1, 4);
        descriptor = make_descriptor(warm[1], 1, reference.contexts[warm[1]].store_address - 64,
                                     reference.contexts[warm[1]].header[6:0], reference.contexts[warm[1]].header[23:8],
                                     changed_tag(reference.contexts[warm[1]].header[35:24]),
                                     changed_attributes(reference.contexts[warm[1]].header[54:36]));
        offer(2, descriptor, 0, at, mark + 2, 4);
      end else begin
        offer(1, make_descriptor(4 * (fresh / 4 + 1) + 1, 1, random64(), 7'(random64()), 16'(random64()), 12'(random64()),
                                 19'(random64())), 0, at + 1, mark + 1, 6);
        fresh += 8;
        descriptor = make_descriptor(warm[1], 1, reference.contexts[warm[1]].store_address + 8,
                                     reference.contexts[warm[1]].header[6:0], reference.contexts[warm[1]].header[23:8],
                                     reference.contexts[warm[1]].header[35:24], reference.contexts[warm[1]].header[54:36]);
        offer(2, descriptor, 0, at + 2, mark + 2, 2);
      end
      wait_quiet(20);
      for (int m = 0; m < 3; m++) begin
        if (!mark_frame_units.exists(mark + m)) begin
          fail($sformatf("one-word frame variant %0d: record %0d not seen", variant, m));
        end else if (mark_frame_units[mark + m] != WORD_UNITS || mark_frame_words[mark + m] != 1) begin
          fail($sformatf("one-word frame variant %0d: frame of %0d units in %0d words, expected one full word", variant,
                         mark_frame_units[mark + m], mark_frame_words[mark + m]));
        end
      end
      $display("NOTE one-word frame variant %0d: latencies %0d %0d %0d", variant, mark_latency[mark], mark_latency[mark + 1],
               mark_latency[mark + 2]);
      if (variant == 2) begin
        cfg_write(ADDRESS_FLUSH_TIMEOUT, 5);
      end
    end

    // thirty cycles of four full headers, held by the admission limit
    start_phase();
    at = cycle + 2;
    for (int c = 0; c < 30; c++) begin
      for (int p = 0; p < 4; p++) begin
        offer(p, make_descriptor(4 * (fresh / 4) + ((p + c) & 3), chance(50), random64(), 7'(random64()), 16'(random64()),
                                 12'(random64()), 19'(random64())), 0, at, 0, 6);
        fresh++;
      end
    end
    begin
      longint start;
      longint accepted_before;
      int refused;
      start = cycle;
      accepted_before = accepts_total;
      refused = 0;
      while (!ports_empty()) begin
        @(cycle_done);
        refused += (desc_valid & ~desc_ready) != '0 ? 1 : 0;
      end
      $display("NOTE full-header burst of %0d: accepted in %0d cycles, %0d with a descriptor refused",
               accepts_total - accepted_before, cycle - start, refused);
    end
    wait_quiet(20);
    $display("NOTE full-header burst: worst latency %0d", phase_worst_latency);

    // one lane overloaded while the egress queues: full headers with a share of them to lane 1
    random_full = 1;
    offer_percent = 100;
    traffic_mode = TRAFFIC_RANDOM;
    foreach (overload_share[i]) begin
      random_pool.delete();
      for (int k = 0; k < 48; k++) begin
        random_pool.push_back(4 * random_below(128) + (k < overload_share[i] ? 1 : other_lanes[k % 3]));
      end
      start_phase();
      begin
        longint accepted_before;
        accepted_before = accepts_total;
        wait_cycles(400);
        $display("NOTE lane 1 taking %0d of 48 full headers: %0.3f descriptors per cycle, worst latency %0d", overload_share[i],
                 real'(accepts_total - accepted_before) / 400.0, phase_worst_latency);
      end
    end
    traffic_mode = TRAFFIC_QUEUED;
    random_full = 0;
    random_pool.delete();
    finish_run();
  endtask

  task automatic test_order();
    longint at;
    int lane_one [$];
    descriptor_t descriptor;

    first_reset();

    // a younger descriptor on a low port must not overtake an older one to the same destination
    start_phase();
    at = cycle + 2;
    offer(2, random_descriptor(9'd13), 0, at);
    offer(3, random_descriptor(9'd17), 0, at);
    offer(1, make_descriptor(9, 1, 64'h1000, 7'h05, 16'd64, 12'h001, 19'h0), 0, at + 1);
    offer(0, make_descriptor(9, 0, 64'h2000, 7'h05, 16'd64, 12'h002, 19'h0), 0, at + 2);
    wait_quiet(10);

    // a port's second entry is older than a later head for the same lane
    at = cycle + 2;
    offer(1, random_descriptor(9'd21), 0, at);
    offer(2, random_descriptor(9'd25), 0, at);
    offer(3, random_descriptor(9'd29), 0, at);
    offer(0, random_descriptor(9'd33), 0, at + 1);
    offer(0, make_descriptor(10, 0, 64'h3000, 7'h07, 16'd32, 12'h003, 19'h1), 0, at + 2);
    offer(3, make_descriptor(10, 0, 64'h3040, 7'h07, 16'd32, 12'h004, 19'h1), 0, at + 3);
    offer(2, make_descriptor(10, 1, 64'h3080, 7'h07, 16'd32, 12'h005, 19'h1), 0, at + 3);
    wait_quiet(10);

    // two and three ports to one destination in adjacent cycles
    for (int round = 0; round < 40; round++) begin
      int destination;
      destination = 4 * random_below(8) + random_below(4);
      at = cycle + 2;
      for (int c = 0; c < 3; c++) begin
        for (int p = 0; p < 4; p++) begin
          if (chance(60)) begin
            offer(p, random_descriptor(9'(chance(70) ? destination : destination ^ 4)), 0, at + c);
          end
        end
      end
      wait_cycles(4 + random_below(4));
    end
    wait_drained();

    // dense traffic to a few destinations
    traffic_mode = TRAFFIC_RANDOM;
    offer_percent = 80;
    random_pool = '{5, 9, 13, 6, 10, 0, 7};
    wait_cycles(800);
    traffic_mode = TRAFFIC_QUEUED;
    wait_drained();
    $display("NOTE conflict traffic done, worst latency %0d", phase_worst_latency);

    // all four ports to one lane for 1,000 cycles
    for (int p = 0; p < 4; p++) begin
      port_accepts[p] = 0;
      port_max_wait[p] = 0;
    end
    for (int i = 0; i < 128; i++) begin
      lane_one.push_back(4 * i + 1);
    end
    random_pool = lane_one;
    offer_percent = 100;
    traffic_mode = TRAFFIC_RANDOM;
    begin
      longint start;
      longint total;
      start = accepts_total;
      wait_cycles(1000);
      traffic_mode = TRAFFIC_QUEUED;
      total = accepts_total - start;
      $display("NOTE one lane from four ports: %0d accepted in 1000 cycles (%0d %0d %0d %0d), longest waits %0d %0d %0d %0d", total,
               port_accepts[0], port_accepts[1], port_accepts[2], port_accepts[3], port_max_wait[0], port_max_wait[1],
               port_max_wait[2], port_max_wait[3]);
      for (int p = 0; p < 4; p++) begin
        if (port_accepts[p] * 5 < total) begin
          fail($sformatf("port %0d got %0d of %0d descriptors to one lane", p, port_accepts[p], total));
        end
        if (port_max_wait[p] > 64) begin
          fail($sformatf("port %0d waited %0d cycles for acceptance", p, port_max_wait[p]));
        end
      end
    end
    random_pool.delete();
    finish_run();
  endtask

  task automatic test_merge();
    longint start;
    longint stop;
    real rate;

    first_reset();
    random_pool.delete();
    for (int i = 0; i < 16; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        random_pool.push_back(4 * (5 * i + 2) + lane);
      end
    end
    warm_destinations(random_pool);
    start_phase();
    group_pattern = GROUPS_MERGE;
    group_count = 0;
    traffic_mode = TRAFFIC_GROUPS;
    wait_cycles(64);
    start = accepts_total;
    begin
      longint start_cycle;
      start_cycle = cycle;
      refused_cycles = 0;
      measure_on = 1;
      wait_cycles(1024);
      measure_on = 0;
      stop = accepts_total;
      rate = real'(stop - start) / real'(cycle - start_cycle);
    end
    traffic_mode = TRAFFIC_QUEUED;
    wait_drained();
    $display("NOTE merge bursts: %0d of 1024 cycles with a descriptor refused", refused_cycles);
    $display("NOTE merge_burst_descriptors_per_cycle %0.4f", rate);
    $display("NOTE merge bursts: worst latency %0d", phase_worst_latency);
    if (rate < 3.99) begin
      fail($sformatf("24-byte and 8-byte bursts sustained %0.4f descriptors per cycle, below 3.99", rate));
    end

    // Records of exactly 16 bytes lose one word cycle in each frame of 64, so the virtual queue
    // grows to the limit and the long-run rate is 252 records in 64 cycles.
    start_phase();
    group_pattern = GROUPS_EXACT;
    traffic_mode = TRAFFIC_GROUPS;
    check_frame_size = 1;
    wait_cycles(400);
    begin
      longint start_cycle;
      start_cycle = cycle;
      start = accepts_total;
      refused_cycles = 0;
      measure_on = 1;
      wait_cycles(2000);
      measure_on = 0;
      stop = accepts_total;
      rate = real'(stop - start) / real'(cycle - start_cycle);
    end
    check_frame_size = 0;
    traffic_mode = TRAFFIC_QUEUED;
    wait_drained();
    $display("NOTE 16-byte records: %0d of 2000 cycles with a descriptor refused, worst latency %0d", refused_cycles,
             phase_worst_latency);
    $display("NOTE exact_16_byte_descriptors_per_cycle %0.4f", rate);
    if (rate < 3.93) begin
      fail($sformatf("16-byte records sustained %0.4f descriptors per cycle, below the 3.94 of the long-run rate", rate));
    end
    random_pool.delete();
    finish_run();
  endtask

  task automatic test_stall();
    longint start;
    int lane_one [$];
    int lane_three [$];

    first_reset();

    // a descriptor waits in ingress through a long stall while another port accepts a younger one
    start_phase();
    ready_mode = READY_STALL;
    for (int i = 0; i < 128; i++) begin
      lane_three.push_back(4 * i + 3);
    end
    begin
      int blocked;
      int offered;
      blocked = 0;
      offered = 0;
      while (blocked < 40 && offered < 3000) begin
        if (port_queue[3].size() == 0) begin
          offer(3, make_descriptor(lane_three[random_below(128)], chance(50), random64(), 7'(random64()), 16'(random64()),
                                   12'(random64()), 19'(random64())));
          offered++;
        end
        @(cycle_done);
        blocked = desc_valid[3] && !desc_ready[3] ? blocked + 1 : 0;
      end
      $display("NOTE lane 3 blocked after %0d descriptors at cycle %0d", offered, cycle);
    end
    // Port 3 holds at least two descriptors for lane 3, so the one from port 0 makes three and no
    // port may accept again until lane 3 takes one.
    offer(0, make_descriptor(9'h0F3, 0, 64'h4000, 7'h09, 16'd64, 12'h010, 19'h3), 0, 0, 300);
    wait_cycles(1600);
    offer(1, make_descriptor(9'h0F3, 0, 64'h4040, 7'h09, 16'd64, 12'h011, 19'h3), 0, 0, 301);
    wait_cycles(1600);
    if (port_queue[0].size() != 0 || desc_valid[0]) begin
      fail("the descriptor to destination 0x0F3 on port 0 was not accepted during the stall");
    end
    if (port_queue[1].size() == 0 && !desc_valid[1]) begin
      fail("port 1 accepted a descriptor for lane 3 while at least three waited for it");
    end
    ready_mode = READY_ALWAYS;
    wait_drained();
    $display("NOTE stall released: the descriptors to destination 0x0F3 took %0d and %0d cycles, order kept", mark_latency[300],
             mark_latency[301]);
    if (mark_latency[300] < 3000) begin
      fail("the descriptor to destination 0x0F3 on port 0 did not wait through the stall");
    end

    // stall and release under random traffic
    traffic_mode = TRAFFIC_RANDOM;
    offer_percent = 60;
    ready_mode = READY_BURSTS;
    wait_cycles(1500);
    ready_mode = READY_STALL;
    wait_cycles(400);
    ready_mode = READY_ALWAYS;
    wait_cycles(300);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_cycles(600);
    traffic_mode = TRAFFIC_QUEUED;
    ready_mode = READY_ALWAYS;
    wait_drained();

    // every lane full behind a full frame buffer at full offered load, then released in random bursts
    begin
      int blocked;
      blocked = 0;
      ready_mode = READY_STALL;
      while (blocked < 40) begin
        for (int port = 0; port < 4; port++) begin
          if (port_queue[port].size() == 0) begin
            offer(port, full_descriptor(9'(4 * random_below(128) + port)));
          end
        end
        @(cycle_done);
        blocked = (desc_valid & ~desc_ready) == 4'b1111 ? blocked + 1 : 0;
      end
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      for (int i = 0; i < 300; i++) begin
        for (int port = 0; port < 4; port++) begin
          if (port_queue[port].size() == 0) begin
            offer(port, full_descriptor(9'(4 * random_below(128) + port)));
          end
        end
        @(cycle_done);
      end
      ready_mode = READY_ALWAYS;
      wait_drained();
    end

    // long stall over short flush-closed frames
    wait_quiet(30);
    ready_mode = READY_STALL;
    check_single_record_frames = 1;
    for (int i = 0; i < 110; i++) begin
      offer(i & 3, random_descriptor(9'(random_below(DESTINATIONS))), 0, cycle + 1);
      wait_cycles(16);
    end
    check_single_record_frames = 0;
    for (int i = 0; i < 60; i++) begin
      offer(i & 3, random_descriptor(9'(random_below(DESTINATIONS))), 0, cycle + 1);
      wait_cycles(3 + random_below(12));
    end
    wait_cycles(200);
    ready_mode = READY_ALWAYS;
    wait_drained();
    $display("NOTE flush-closed frames under stall done, %0d frames so far", frames_seen);
    finish_run();
  endtask

  // Clears written while egress is stalled and lane 2 is full wait in the lane, so each one that
  // follows merges into the waiting one and the lane sends exactly one clear record.
  task automatic blocked_lane_clears(int destinations [$], bit then_all, logic [8:0] expected, bit expected_all);
    int blocked;
    bit written;
    int seen [4];
    clear_seen_t record;
    string written_text;

    ready_mode = READY_STALL;
    blocked = 0;
    while (blocked < 40) begin
      if (port_queue[2].size() == 0) begin
        offer(2, full_descriptor(9'(4 * random_below(128) + 2)));
      end
      @(cycle_done);
      blocked = desc_valid[2] && !desc_ready[2] ? blocked + 1 : 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      seen[lane] = clear_log[lane].size();
    end
    written_text = "";
    foreach (destinations[i]) begin
      written_text = {written_text, $sformatf(" %0d", destinations[i])};
    end
    if (then_all) begin
      written_text = {written_text, " all"};
    end

    written = 0;
    fork
      begin
        foreach (destinations[i]) begin
          clear_context(9'(destinations[i]), 0);
        end
        if (then_all) begin
          clear_context(9'd0, 1);
        end
        written = 1;
      end
    join_none
    wait_cycles(400);
    if (!written) begin
      fail($sformatf("clears%s for a blocked lane not all acknowledged after 400 cycles", written_text));
    end
    ready_mode = READY_ALWAYS;
    while (!written) begin
      @(cycle_done);
    end
    wait_drained();

    if (clear_log[2].size() != seen[2] + 1) begin
      fail($sformatf("clears%s written while lane 2 was blocked gave %0d clear records, expected one merged record",
                     written_text, clear_log[2].size() - seen[2]));
    end else begin
      record = clear_log[2][seen[2]];
      if (record.all != expected_all || record.destination != expected) begin
        fail($sformatf("clears%s written while lane 2 was blocked gave a clear of %s, expected %s", written_text,
                       describe_clear(record.destination, record.all), describe_clear(expected, expected_all)));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 2 && clear_log[lane].size() != seen[lane] + (then_all ? 1 : 0)) begin
        fail($sformatf("clears%s gave %0d clear records in idle lane %0d", written_text, clear_log[lane].size() - seen[lane],
                       lane));
      end
    end
    $display("NOTE clears%s for a blocked lane gave one clear of %s", written_text, describe_clear(expected, expected_all));
  endtask

  // Each lane is left idle with a load as the last entry of stage 5 after a store to the same
  // destination, and that destination is cleared (by a clear of all at even indices). The next store
  // repeats the first one near its address, so it must be a full header with a full address however
  // the stale entry or the clear record in stage 5 could write the valid flops.
  task automatic stale_entry_sweep();
    descriptor_t store [4];
    descriptor_t load;
    descriptor_t next;

    for (int index = 0; index < 128; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        store[lane] = make_descriptor(4 * index + lane, 1, random64(), 7'(random64()), 16'(random64()), 12'(random64()),
                                      19'(random64()));
        offer(lane, store[lane]);
      end
      wait_quiet(4);
      for (int lane = 0; lane < LANES; lane++) begin
        load = store[lane];
        load.opcode[7] = 1'b0;
        load.address = random64();
        offer(lane, load);
      end
      wait_quiet(8);
      if (index % 2 == 0) begin
        clear_context(9'(4 * index), 1);
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          clear_context(9'(4 * index + lane), 0);
        end
      end
      wait_cycles(8);
      for (int lane = 0; lane < LANES; lane++) begin
        next = store[lane];
        next.address = store[lane].address + 64'h80;
        offer(lane, next, 0, 0, 0, 6);
        next.address = next.address + 64'h40;
        offer(lane, next, 0, 0, 0, 2);
      end
    end
    wait_drained();
  endtask

  task automatic test_clear();
    int hot [$];
    first_reset();
    for (int i = 0; i < 12; i++) begin
      hot.push_back(4 * (i / 4 + 20) + (i & 3));
    end
    random_pool = hot;
    warm_destinations(hot);

    // a clear between two descriptors to one destination, at each gap
    for (int gap = 0; gap <= 3; gap++) begin
      for (int i = 0; i < 80; i++) begin
        offer(0, random_descriptor(9'(hot[1])), gap);
      end
      for (int i = 0; i < 6; i++) begin
        wait_cycles(random_below(6));
        clear_context(9'(hot[1]), 0);
      end
      wait_drained();
    end

    // single and all clears in mid-traffic
    traffic_mode = TRAFFIC_RANDOM;
    offer_percent = 75;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int i = 0; i < 70; i++) begin
      wait_cycles(random_below(30));
      if (chance(25)) begin
        clear_context(9'(random_below(4)), 1);
      end else begin
        clear_context(9'(hot[random_below(hot.size())]), 0);
      end
    end
    traffic_mode = TRAFFIC_QUEUED;
    ready_mode = READY_ALWAYS;
    wait_drained();

    // clears for one lane while egress is stalled and the lane is full merge into one record
    blocked_lane_clears('{hot[2], hot[6]}, 0, 9'd2, 1);
    blocked_lane_clears('{hot[2], hot[2]}, 0, 9'(hot[2]), 0);
    blocked_lane_clears('{hot[6], hot[6], hot[2]}, 0, 9'd2, 1);
    blocked_lane_clears('{hot[6]}, 1, 9'd2, 1);
    blocked_lane_clears('{hot[2]}, 0, 9'(hot[2]), 0);

    // a clear of an idle destination, then its next record is a full header
    clear_context(9'(hot[2]), 0);
    wait_cycles(10);
    offer(1, random_descriptor(9'(hot[2])), 0, 0, 0, 6);
    wait_drained();

    // clears behind a stale stage-5 entry of the same destination
    stale_entry_sweep();
    random_pool.delete();
    finish_run();
  endtask

  task automatic flush_timeout_step(logic [31:0] written, int expected, inout int base);
    int latency;
    cfg_write(ADDRESS_FLUSH_TIMEOUT, written);
    cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'(expected), $sformatf("FLUSH_TIMEOUT after writing %0d", written));
    wait_quiet(30);
    offer(random_below(4), random_descriptor(9'(random_below(DESTINATIONS))), 0, cycle + 1, 400 + int'(written));
    wait_quiet(30);
    latency = mark_latency[400 + int'(written)];
    $display("NOTE FLUSH_TIMEOUT written %0d, reads %0d, single record latency %0d", written, expected, latency);
    if (expected == 1) begin
      base = latency;
      if (latency < 11 || latency > 12) begin
        fail($sformatf("single record latency %0d with FLUSH_TIMEOUT 1, expected 11 or 12", latency));
      end
    end else if (base > 0) begin
      if (latency != (base + expected - 1 < LATENCY_TARGET ? base + expected - 1 : LATENCY_TARGET)) begin
        fail($sformatf("single record latency %0d with FLUSH_TIMEOUT %0d, expected %0d", latency, expected,
                       base + expected - 1 < LATENCY_TARGET ? base + expected - 1 : LATENCY_TARGET));
      end
    end
  endtask

  task automatic test_config();
    int base;
    first_reset();
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID");
    cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'd5, "FLUSH_TIMEOUT after reset");
    cfg_expect(ADDRESS_FRAME_SEQUENCE, 32'd0, "FRAME_SEQUENCE after reset");
    cfg_expect(ADDRESS_CONTEXT_CLEAR, 32'd0, "CONTEXT_CLEAR");
    cfg_expect(16'h0010, 32'd0, "unmapped 0x0010");
    cfg_expect(16'h0002, 32'd0, "unmapped 0x0002");
    cfg_expect(16'h8004, 32'd0, "unmapped 0x8004");
    cfg_expect(16'hFFFC, 32'd0, "unmapped 0xFFFC");
    cfg_write(16'h0014, 32'hFFFF_FFFF);
    cfg_write(16'h4004, 32'h0000_0002);
    cfg_write(ADDRESS_ID, 32'h0);
    cfg_write(ADDRESS_FRAME_SEQUENCE, 32'h1234);
    cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'd5, "FLUSH_TIMEOUT after unmapped writes");
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID after a write to it");
    cfg_expect(ADDRESS_FRAME_SEQUENCE, 32'd0, "FRAME_SEQUENCE after a write to it");
    cfg_expect(16'h0014, 32'd0, "unmapped 0x0014 after a write");

    base = 0;
    flush_timeout_step(0, 1, base);
    flush_timeout_step(3, 3, base);
    flush_timeout_step(7, 5, base);
    flush_timeout_step(2, 2, base);
    flush_timeout_step(4, 4, base);
    flush_timeout_step(5, 5, base);
    flush_timeout_step(1, 1, base);
    flush_timeout_step(6, 5, base);
    check_frame_sequence();

    // frames counted under traffic
    traffic_mode = TRAFFIC_RANDOM;
    offer_percent = 30;
    random_pool.delete();
    for (int i = 0; i < 6; i++) begin
      wait_cycles(150);
      cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(1 + random_below(5)));
    end
    traffic_mode = TRAFFIC_QUEUED;
    check_frame_sequence();
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID at the end");
    finish_run();
  endtask

  // resets
  task automatic core_reset(int length);
    core_reset_request = length;
    while (core_reset_request != 0 || core_reset_left != 0) begin
      @(cycle_done);
    end
  endtask

  task automatic cfg_reset(int kind, int length);
    cfg_reset_kind = kind;
    cfg_reset_request = length;
    while (cfg_reset_request != 0 || cfg_reset_left != 0) begin
      @(cfg_edge_done);
    end
  endtask

  // one access cut by a reset at a given cycle of the transfer, then read-back
  task automatic reset_in_transfer(int kind, int position, bit clear, int hold, inout int flush_value, output bit fired);
    logic [31:0] result;
    bit interrupted;
    int written;
    int after;
    int check;
    bit acked;
    bit core_hit;
    int core_resets_before;

    written = flush_value == 2 ? 4 : 2;
    core_resets_before = core_resets;
    if (kind == RESET_CORE) begin
      core_reset_at_transfer = position;
    end else begin
      cfg_reset_kind = kind;
      cfg_reset_at_transfer = position;
    end
    cfg_hold_min = hold;
    if (clear) begin
      sweep_clears++;
      cfg_access(1, ADDRESS_CONTEXT_CLEAR, {23'b0, 9'((sweep_clears * 37) % DESTINATIONS)}, result, interrupted);
    end else begin
      cfg_access(1, ADDRESS_FLUSH_TIMEOUT, 32'(written), result, interrupted);
    end
    cfg_hold_min = 0;
    fired = core_reset_at_transfer == 0 && cfg_reset_at_transfer < 0;
    acked = cfg_command_acked;
    core_reset_at_transfer = 0;
    cfg_reset_at_transfer = -1;

    // the access right after the reset
    if (kind != RESET_CORE) begin
      if (cfg_reset_left != 0) begin
        cfg_command_we = 0;
        cfg_command_address = ADDRESS_FLUSH_TIMEOUT;
        cfg_command_done = 0;
        cfg_command_interrupted = 0;
        cfg_command_valid = 1;
        while (!cfg_command_done) begin
          @(cfg_edge_done);
        end
        result = cfg_command_result;
      end else begin
        cfg_read(ADDRESS_FLUSH_TIMEOUT, result);
      end
    end else begin
      while (core_reset_left != 0) begin
        @(cycle_done);
      end
      cfg_read(ADDRESS_FLUSH_TIMEOUT, result);
    end
    after = int'(result);
    core_hit = core_resets != core_resets_before;
    if (clear) begin
      check = core_hit ? 5 : flush_value;
      if (after != check) begin
        fail($sformatf("reset %0d at transfer cycle %0d of a clear: FLUSH_TIMEOUT reads %0d, expected %0d", kind, position, after,
                       check));
      end
    end else if (core_hit) begin
      if (after != written && after != 5) begin
        fail($sformatf("reset %0d at transfer cycle %0d: FLUSH_TIMEOUT reads %0d, expected 5 or %0d", kind, position, after,
                       written));
      end
    end else if (!fired || acked) begin
      if (after != written) begin
        fail($sformatf("reset %0d at transfer cycle %0d: FLUSH_TIMEOUT reads %0d after an acknowledged write of %0d", kind,
                       position, after, written));
      end
    end else if (after != written && after != flush_value) begin
      fail($sformatf("reset %0d at transfer cycle %0d: FLUSH_TIMEOUT reads %0d, expected %0d or %0d", kind, position, after,
                     flush_value, written));
    end

    // a later write and read are exact
    wait_core_ready();
    check = after == 3 ? 1 : 3;
    cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(check));
    cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'(check), $sformatf("FLUSH_TIMEOUT after reset %0d at transfer cycle %0d", kind, position));
    if (position % 4 == 0) begin
      cfg_expect(ADDRESS_ID, ID_VALUE, "ID after a reset in a transfer");
    end
    flush_value = check;
  endtask

  task automatic reset_sweep(int kind, bit with_traffic);
    logic [31:0] result;
    int flush_value;
    int length;
    int first;
    int last;
    int hold;
    int acted;
    int retried;
    int held;
    bit fired;
    string missed;
    string unit;

    wait_core_ready();
    cfg_write(ADDRESS_FLUSH_TIMEOUT, 3);
    flush_value = 3;
    cfg_read(ADDRESS_ID, result);
    length = cfg_last_transfer_cycles;
    $display("NOTE a configuration read takes %0d cfg_clk cycles from request to idle", length);
    if (with_traffic) begin
      traffic_mode = TRAFFIC_RANDOM;
      offer_percent = 40;
      ready_mode = READY_RANDOM;
      ready_percent = 90;
    end
    if (kind == RESET_CORE) begin
      unit = "clk edges";
      first = 1;
      last = clk_cycles_for(length) + 6;
    end else begin
      unit = "cfg_clk cycles";
      first = 0;
      last = length + 1;
    end
    retried = 0;
    held = 0;
    missed = "";
    for (int position = first; position <= last; position++) begin
      reset_in_transfer(kind, position, 0, 0, flush_value, fired);
      acted = int'(fired);
      if (kind != RESET_CORE) begin
        reset_in_transfer(kind, position, 1, 0, flush_value, fired);
        acted += int'(fired);
      end

      // A position that the access ended before is tried again, and in the later attempts the request
      // is held long enough to reach it.
      for (int attempt = 1; attempt <= STEP_ATTEMPTS && acted == 0; attempt++) begin
        hold = attempt <= STEP_ATTEMPTS / 2 ? 0 : (kind == RESET_CORE ? cfg_cycles_for(position) : position) + 1;
        reset_in_transfer(kind, position, 0, hold, flush_value, fired);
        acted += int'(fired);
        held += int'(fired && hold > 0);
        retried++;
      end
      if (acted == 0) begin
        missed = {missed, $sformatf(" %0d", position)};
      end
    end
    if (missed != "") begin
      fail($sformatf("%s reset sweep: the reset never acted at transfer %s%s", reset_name(kind), unit, missed));
    end
    traffic_mode = TRAFFIC_QUEUED;
    ready_mode = READY_ALWAYS;
    wait_drained();
    $display("NOTE %s resets at transfer %s %0d to %0d: %0d more accesses for positions not reached, %0d reached only with the request held",
             reset_name(kind), unit, first, last, retried, held);
  endtask

  // Reset plans, each reset at its minimum length. With both, either may start first and either may
  // end last, and the core reset may lie inside the configuration reset.
  function automatic void choose_plan(int kind);
    int cfg_length;
    cfg_length = clk_cycles_for(CFG_RESET_CYCLES);
    plan_core_delay = -1;
    plan_cfg_delay = -1;
    plan_core_length = CORE_RESET_CYCLES;
    plan_cfg_length = cfg_length;
    if (kind == RESET_CORE) begin
      plan_core_delay = 0;
    end else if (kind == RESET_CFG) begin
      plan_cfg_delay = 0;
    end else begin
      case (random_below(5))
        0: begin
          plan_core_delay = 0;
          plan_cfg_delay = 0;
          plan_core_length = cfg_length;
        end
        1: begin
          plan_cfg_delay = 0;
          plan_core_delay = random_below(cfg_length - CORE_RESET_CYCLES + 1);
        end
        2: begin
          plan_core_delay = 0;
          plan_core_length = CORE_RESET_CYCLES + random_below(cfg_length);
          plan_cfg_delay = 1 + random_below(plan_core_length - 1);
        end
        3: begin
          plan_cfg_delay = 0;
          plan_core_delay = 1 + random_below(cfg_length - 1);
          plan_core_length = cfg_length - plan_core_delay + 1 + random_below(cfg_length);
          if (plan_core_length < CORE_RESET_CYCLES) begin
            plan_core_length = CORE_RESET_CYCLES;
          end
        end
        default: begin
          plan_core_delay = 0;
          plan_cfg_delay = 1 + random_below(CORE_RESET_CYCLES);
          plan_core_length = plan_cfg_delay + cfg_length + 1 + random_below(CORE_RESET_CYCLES);
        end
      endcase
    end
  endfunction

  function automatic bit resets_quiet();
    return !plan_armed && !plan_running && core_reset_request == 0 && core_reset_left == 0 && cfg_clk_reset_request == 0
           && cfg_clk_reset_left == 0;
  endfunction

  task automatic wait_resets_quiet();
    while (!resets_quiet()) begin
      @(cycle_done);
    end
  endtask

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE: return "core";
      RESET_CFG: return "configuration";
      default: return "both";
    endcase
  endfunction

  function automatic logic [15:0] unmapped_address();
    return 16'h0010 + 16'(4 * random_below(16380));
  endfunction

  // the data of an access, with FLUSH_TIMEOUT at either of two values
  function automatic void check_result(string what, bit write, logic [15:0] address, logic [31:0] result, int flush_a,
                                       int flush_b);
    bit good;
    if (write) begin
      if (result !== 32'b0) begin
        tally("cfg_rdata not 0 for a write", $sformatf("%s: cfg_rdata 0x%08x for a write of 0x%04x", what, result, address));
      end
      good = 1;
    end else begin
      case (address)
        ADDRESS_ID: good = result === ID_VALUE;
        ADDRESS_FLUSH_TIMEOUT: good = result === 32'(flush_a) || result === 32'(flush_b);
        ADDRESS_FRAME_SEQUENCE: good = result[31:16] === 16'b0 && !$isunknown(result);
        default: good = result === 32'b0;
      endcase
    end
    if (!good) begin
      fail($sformatf("%s: cfg_rdata 0x%08x for a %s of 0x%04x", what, result, write ? "write" : "read", address));
    end
  endfunction

  // One reset at its minimum length from a clk cycle of a configuration access, with random traffic and a
  // random access in progress, and the registers read back after it.
  task automatic reset_step(int kind, int step, int hold, inout int flush_value, output bit fired, output bit early);
    logic [31:0] result;
    logic [31:0] data;
    logic [15:0] address;
    bit write;
    bit interrupted;
    bit core_hit;
    bit acked_before_core;
    int written;
    int expect_a;
    int expect_b;
    int check;
    int core_resets_before;
    string what;

    offer_percent = 20 + random_below(71);
    ready_mode = chance(50) ? READY_ALWAYS : READY_RANDOM;
    ready_percent = 60 + random_below(41);

    // a random access
    written = -1;
    data = 32'(random64());
    write = 1;
    case (random_below(10))
      0: begin
        write = 0;
        address = ADDRESS_ID;
      end
      1: begin
        write = 0;
        address = ADDRESS_FLUSH_TIMEOUT;
      end
      2: begin
        write = 0;
        address = ADDRESS_FRAME_SEQUENCE;
      end
      3: begin
        write = 0;
        address = chance(50) ? ADDRESS_CONTEXT_CLEAR : unmapped_address();
      end
      4, 5, 6: begin
        address = ADDRESS_FLUSH_TIMEOUT;
        do begin
          data = 32'(random_below(5));
        end while (clamp_flush_timeout(data) == flush_value);
        written = clamp_flush_timeout(data);
      end
      7, 8: begin
        address = ADDRESS_CONTEXT_CLEAR;
        data = {15'b0, 1'(random_below(2)), 7'b0, 9'(random_below(DESTINATIONS))};
      end
      default: address = chance(50) ? (chance(50) ? ADDRESS_ID : ADDRESS_FRAME_SEQUENCE) : unmapped_address();
    endcase
    what = $sformatf("%s reset from clk cycle %0d of a %s of 0x%04x%s", reset_name(kind), step, write ? "write" : "read",
                     address, hold > 0 ? $sformatf(" held %0d cfg_clk cycles", hold) : "");

    choose_plan(kind);
    plan_step = step;
    plan_armed = 1;
    core_resets_before = core_resets;
    cfg_hold_min = hold;
    cfg_access(write, address, data, result, interrupted);
    cfg_hold_min = 0;
    fired = !plan_armed;
    plan_armed = 0;
    wait_resets_quiet();
    core_hit = core_resets != core_resets_before;
    acked_before_core = core_hit && cfg_command_acked && cfg_ack_time < core_reset_fall_time;
    early = kind == RESET_CORE && core_hit && core_reset_fall_time < cfg_request_time + cfg_period_ns;
    if (fired && kind != RESET_CFG && !core_hit) begin
      fail($sformatf("%s: the core reset did not act", what));
    end
    if (kind == RESET_CFG && core_hit) begin
      fail($sformatf("%s: the core was reset", what));
    end

    // the data of the access itself
    if (!interrupted || cfg_command_acked) begin
      if (!core_hit || acked_before_core) begin
        check_result(what, write, address, result, flush_value, flush_value);
      end else if (early) begin
        check_result(what, write, address, result, 5, 5);
      end else begin
        check_result(what, write, address, result, flush_value, 5);
      end
    end

    // FLUSH_TIMEOUT after it
    if (written >= 0) begin
      if (acked_before_core) begin
        expect_a = 5;
        expect_b = 5;
      end else if (early) begin
        expect_a = written;
        expect_b = written;
      end else if (core_hit) begin
        expect_a = 5;
        expect_b = written;
      end else if (interrupted && !cfg_command_acked) begin
        expect_a = flush_value;
        expect_b = written;
      end else begin
        expect_a = written;
        expect_b = written;
      end
    end else begin
      expect_a = core_hit ? 5 : flush_value;
      expect_b = expect_a;
    end
    wait_core_ready();
    cfg_read(ADDRESS_FLUSH_TIMEOUT, result);
    if (result !== 32'(expect_a) && result !== 32'(expect_b)) begin
      fail($sformatf("%s: FLUSH_TIMEOUT reads 0x%08x after it, expected %0d or %0d", what, result, expect_a, expect_b));
    end

    // a later write and read are exact
    check = result == 32'd2 ? 4 : 2;
    cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(check));
    cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'(check), $sformatf("FLUSH_TIMEOUT written after the %s", what));
    if (step % 4 == 0) begin
      cfg_expect(ADDRESS_ID, ID_VALUE, $sformatf("ID after the %s", what));
    end
    flush_value = check;
  endtask

  // Every clk cycle of an access twice, then again for each cycle in which the reset never started
  task automatic reset_step_sweep(int kind);
    logic [31:0] result;
    bit fired;
    bit early;
    int flush_value;
    int step;
    int steps;
    int hold;
    int fired_steps;
    int early_steps;
    int retried;
    int held;
    int acted [];
    string missed;

    wait_core_ready();
    cfg_write(ADDRESS_FLUSH_TIMEOUT, 3);
    flush_value = 3;
    cfg_read(ADDRESS_ID, result);
    steps = clk_cycles_for(cfg_last_transfer_cycles + 3);
    acted = new[steps + 1];
    fired_steps = 0;
    early_steps = 0;
    retried = 0;
    random_pool.delete();
    traffic_mode = TRAFFIC_RANDOM;
    for (int pass = 0; pass < 2 * steps; pass++) begin
      step = 1 + pass % steps;
      reset_step(kind, step, 0, flush_value, fired, early);
      acted[step] += int'(fired);
      fired_steps += int'(fired);
      early_steps += int'(early);
    end

    // A step that the access ended before is tried again, and in the later attempts the request is held
    // long enough to reach it.
    held = 0;
    missed = "";
    for (int s = 1; s <= steps; s++) begin
      for (int attempt = 1; attempt <= STEP_ATTEMPTS && acted[s] == 0; attempt++) begin
        hold = attempt <= STEP_ATTEMPTS / 2 ? 0 : cfg_cycles_for(s) + 1;
        reset_step(kind, s, hold, flush_value, fired, early);
        acted[s] += int'(fired);
        held += int'(fired && hold > 0);
        retried++;
      end
      if (acted[s] == 0) begin
        missed = {missed, $sformatf(" %0d", s)};
      end
    end
    if (missed != "") begin
      fail($sformatf("%s reset step sweep: the reset never started in clk cycles%s of an access", reset_name(kind), missed));
    end
    traffic_mode = TRAFFIC_QUEUED;
    ready_mode = READY_ALWAYS;
    wait_drained();
    $display("NOTE %s resets at their minimum length started in clk cycles 1 to %0d of an access, twice each: %0d acted during the access, %0d before its request was registered, %0d more accesses for steps not reached, %0d reached only with the request held",
             reset_name(kind), steps, fired_steps, early_steps, retried, held);
  endtask

  // Resets at their minimum length in mid-traffic, half of them while an access is in progress. Every
  // free port offers a descriptor in the first clk cycle after the resets end, and the next access is
  // raised in the first cfg_clk cycle after them. A request raised and dropped while the configuration
  // reset acts must be ignored.
  task automatic reset_first_cycle(int kind, int count);
    logic [31:0] result;
    logic [31:0] data;
    logic [15:0] address;
    bit write;
    bit interrupted;
    bit core_hit;
    bit ghost;
    bit first_cycle;
    int flush_value;
    int written;
    int expected;
    int first_accesses;
    int ghosts;
    int core_resets_before;
    string what;

    wait_core_ready();
    flush_value = 1 + random_below(4);
    cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(flush_value));
    release_offers = 0;
    release_held = 0;
    release_accept_wait = 0;
    first_accesses = 0;
    ghosts = ghost_requests;
    for (int round = 0; round < count; round++) begin
      what = $sformatf("%s reset %0d in mid-traffic", reset_name(kind), round);
      random_pool.delete();
      if (chance(30)) begin
        repeat (1 + random_below(24)) random_pool.push_back(random_below(DESTINATIONS));
      end
      offer_percent = 30 + random_below(61);
      ready_mode = chance(50) ? READY_ALWAYS : READY_RANDOM;
      ready_percent = 60 + random_below(41);
      traffic_mode = TRAFFIC_RANDOM;
      wait_cycles(50 + random_below(150));

      // some rounds let the ports go idle before the reset
      if (chance(50)) begin
        traffic_mode = TRAFFIC_QUEUED;
        wait_cycles(random_below(20));
      end
      offer_on_release = 1;
      choose_plan(kind);
      core_resets_before = core_resets;
      ghost = kind != RESET_CORE && round % 2 == 0 && chance(70);
      if (ghost) begin
        ghost_address = ADDRESS_FLUSH_TIMEOUT;
        ghost_data = 32'(flush_value == 4 ? 1 : flush_value + 1);
        ghost_armed = 1;
      end

      // an access in progress when the resets start, or none
      if (chance(50)) begin
        case (random_below(4))
          0: begin
            write = 0;
            address = ADDRESS_ID;
          end
          1: begin
            write = 0;
            address = ADDRESS_FLUSH_TIMEOUT;
          end
          default: begin
            write = 1;
            address = ADDRESS_CONTEXT_CLEAR;
          end
        endcase
        data = {15'b0, 1'(random_below(2)), 7'b0, 9'(random_below(DESTINATIONS))};
        plan_step = 1 + random_below(clk_cycles_for(12));
        plan_armed = 1;
        cfg_access(write, address, data, result, interrupted);
        if (plan_armed) begin
          plan_step = 0;
        end else if (!interrupted || cfg_command_acked) begin
          check_result($sformatf("access cut by the %s", what), write, address, result, flush_value,
                       kind == RESET_CFG ? flush_value : 5);
        end
      end else begin
        plan_step = 0;
        plan_armed = 1;
      end

      // the next access waits for the first cfg_clk cycle after the resets
      while (plan_armed || plan_running) begin
        @(cycle_done);
      end
      first_cycle = !resets_quiet();
      written = round % 2 == 1 ? (flush_value == 2 ? 3 : 2) : -1;
      cfg_hold_for_release = 1;
      if (written >= 0) begin
        cfg_access(1, ADDRESS_FLUSH_TIMEOUT, 32'(written), result, interrupted);
      end else begin
        cfg_access(0, ADDRESS_FLUSH_TIMEOUT, 32'(random64()), result, interrupted);
      end
      first_accesses += first_cycle ? 1 : 0;
      core_hit = core_resets != core_resets_before;
      if (kind != RESET_CFG && !core_hit) begin
        fail($sformatf("%s: the core reset did not act", what));
      end
      if (kind == RESET_CFG && core_hit) begin
        fail($sformatf("%s: the core was reset", what));
      end
      if (interrupted) begin
        fail($sformatf("the access after the %s was interrupted", what));
      end
      expected = core_hit ? 5 : flush_value;
      if (written >= 0) begin
        check_result($sformatf("write after the %s", what), 1, ADDRESS_FLUSH_TIMEOUT, result, 0, 0);
        cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'(written), $sformatf("FLUSH_TIMEOUT written in the first cycle after the %s", what));
        flush_value = written;
      end else begin
        if (result !== 32'(expected)) begin
          fail($sformatf("FLUSH_TIMEOUT read in the first cycle after the %s%s is 0x%08x, expected %0d", what,
                         ghost ? " with a request raised during it" : "", result, expected));
        end
        flush_value = expected;
      end
      cfg_expect(ADDRESS_ID, ID_VALUE, $sformatf("ID after the %s", what));
      wait_core_ready();
    end
    traffic_mode = TRAFFIC_QUEUED;
    ready_mode = READY_ALWAYS;
    random_pool.delete();
    wait_drained();
    $display("NOTE %0d %s resets in mid-traffic: %0d accesses raised in the first cfg_clk cycle after, %0d descriptors offered in the first clk cycle after and accepted within %0d cycles, %0d held through a reset, %0d requests raised during a reset ignored",
             count, reset_name(kind), first_accesses, release_offers, release_accept_wait, release_held, ghost_requests - ghosts);
  endtask

  // Random traffic and configuration accesses with nothing judged, before the first reset of a part
  task automatic start_noise(bit accesses);
    traffic_mode = TRAFFIC_RANDOM;
    offer_percent = 70;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int i = 0; i < 6; i++) begin
      if (accesses) begin
        cfg_command_we = 1'(random_below(2));
        cfg_command_address = 16'(4 * random_below(5));
        cfg_command_data = 32'(random64());
        cfg_command_done = 0;
        cfg_command_valid = 1;
      end
      repeat (3 + random_below(8)) @(cfg_edge_done);
    end
    wait_cycles(random_below(40));
    clear_queue[0].delete();
    clear_queue[1].delete();
    clear_queue[2].delete();
    clear_queue[3].delete();
    cfg_command_valid = 0;
  endtask

  // The configuration side is never reset in this test. With cfg_req low since power-up its handshake
  // is idle long before the core reset ends, so the port is judged from the first access, which is raised
  // in the first cfg_clk cycle after the reset.
  task automatic core_reset_from_power_up();
    logic [31:0] result;
    start_noise(0);
    core_reset_request = CORE_RESET_CYCLES;
    cfg_checking = 1;
    cfg_hold_for_release = 1;
    cfg_read(ADDRESS_FLUSH_TIMEOUT, result);
    if (result !== 32'd5) begin
      fail($sformatf("FLUSH_TIMEOUT reads 0x%08x in the first cfg_clk cycle after a core reset from power-up", result));
    end
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID after a core reset from power-up");
    wait_core_ready();
  endtask

  // The core is not reset until the configuration reset and a few accesses are done, so its ports and
  // its registers' power-up values are not judged before then. The register port must still work.
  task automatic cfg_reset_from_power_up();
    logic [31:0] result;
    int value;
    start_noise(1);
    cfg_checking = 1;
    cfg_reset(RESET_CFG, CFG_RESET_CYCLES);
    cfg_read(ADDRESS_FLUSH_TIMEOUT, result);
    if (result[31:3] !== 29'b0) begin
      fail($sformatf("FLUSH_TIMEOUT reads 0x%08x in the first cfg_clk cycle after a configuration reset from power-up",
                     result));
    end
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID after a configuration reset from power-up, core not reset");
    cfg_read(ADDRESS_FRAME_SEQUENCE, result);
    if (result[31:16] !== 16'b0) begin
      fail($sformatf("FRAME_SEQUENCE reads 0x%08x after a configuration reset from power-up, core not reset", result));
    end
    value = 1 + random_below(5);
    cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(value));
    cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'(value), "FLUSH_TIMEOUT written after a configuration reset from power-up");

    // then the core reset alone, still in traffic
    core_reset(CORE_RESET_CYCLES);
    cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'd5, "FLUSH_TIMEOUT after the core reset that follows");
    wait_core_ready();
  endtask

  task automatic test_reset_core();
    logic [31:0] result;
    if (power_up) begin
      core_reset_from_power_up();
    end else begin
      first_reset();
    end

    // core reset alone in mid-traffic, with an access in the first cycle after it
    traffic_mode = TRAFFIC_RANDOM;
    offer_percent = 70;
    ready_mode = READY_BURSTS;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(100 + random_below(200));
      core_reset(i == 0 ? 40 : CORE_RESET_CYCLES);
      cfg_read(ADDRESS_FLUSH_TIMEOUT, result);
      if (result != 32'd5) begin
        fail($sformatf("FLUSH_TIMEOUT reads %0d right after a core reset", result));
      end
      cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(1 + random_below(5)));
    end
    traffic_mode = TRAFFIC_QUEUED;
    ready_mode = READY_ALWAYS;
    wait_drained();
    check_frame_sequence();

    // core reset in each cycle of a configuration transfer
    reset_sweep(RESET_CORE, 1);

    // minimum length from a random start, and the first cycle after
    reset_first_cycle(RESET_CORE, 24);
    reset_step_sweep(RESET_CORE);
    finish_run();
  endtask

  task automatic test_reset_cfg();
    logic [31:0] result;
    if (power_up) begin
      cfg_reset_from_power_up();
    end else begin
      first_reset();
    end

    // configuration reset alone in mid-traffic, with every record kept
    traffic_mode = TRAFFIC_RANDOM;
    offer_percent = 60;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    cfg_write(ADDRESS_FLUSH_TIMEOUT, 2);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(50 + random_below(100));
      cfg_reset(RESET_CFG, CFG_RESET_CYCLES);
      cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'd2, "FLUSH_TIMEOUT after a configuration reset");
    end
    traffic_mode = TRAFFIC_QUEUED;
    ready_mode = READY_ALWAYS;
    wait_drained();
    if (core_resets != 1) begin
      fail("the core was reset by a configuration reset");
    end

    reset_sweep(RESET_CFG, 1);

    // minimum length from a random start, and the first cycle after
    reset_first_cycle(RESET_CFG, 24);
    reset_step_sweep(RESET_CFG);
    if (core_resets != 1) begin
      fail("the core was reset by a configuration reset");
    end
    finish_run();
  endtask

  task automatic test_reset_both();
    logic [31:0] result;

    // random start: traffic and configuration noise before any reset, or in a later part from the state
    // that the part before left, judged again from the reset on
    if (!power_up) begin
      checking = 0;
    end
    start_noise(1);
    cfg_checking = 1;
    cfg_reset(RESET_BOTH, CFG_RESET_CYCLES);
    wait_core_ready();
    cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'd5, "FLUSH_TIMEOUT after both resets from a random start");
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID after both resets");
    wait_cycles(300);

    // both resets in mid-traffic, at the minimum length
    for (int i = 0; i < 4; i++) begin
      wait_cycles(100 + random_below(200));
      cfg_reset(RESET_BOTH, CFG_RESET_CYCLES);
      cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'd5, "FLUSH_TIMEOUT after both resets");
      cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(1 + random_below(5)));
    end
    traffic_mode = TRAFFIC_QUEUED;
    ready_mode = READY_ALWAYS;
    wait_drained();

    reset_sweep(RESET_BOTH, 1);

    // minimum length from a random start, in either order, and the first cycle after
    reset_first_cycle(RESET_BOTH, 30);
    reset_step_sweep(RESET_BOTH);
    finish_run();
  endtask

  task automatic test_random();
    logic [31:0] result;
    first_reset();
    traffic_mode = TRAFFIC_RANDOM;
    for (int phase = 0; phase < 24; phase++) begin
      offer_percent = 20 + random_below(81);
      ready_mode = random_below(4);
      ready_percent = 30 + random_below(71);
      random_pool.delete();
      if (chance(60)) begin
        repeat (1 + random_below(24)) random_pool.push_back(random_below(DESTINATIONS));
      end
      for (int step = 0; step < 6; step++) begin
        wait_cycles(40 + random_below(120));
        case (random_below(8))
          0: clear_context(9'(random_below(DESTINATIONS)), 0);
          1: clear_context(9'(random_below(4)), 1);
          2: if (random_pool.size() != 0) clear_context(9'(pool_destination()), 0);
          3: cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(random_below(8)));
          4: cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'(ft_model), "FLUSH_TIMEOUT");
          5: cfg_expect(ADDRESS_ID, ID_VALUE, "ID");
          default: begin
          end
        endcase
      end
      if (phase % 8 == 5) begin
        core_reset(CORE_RESET_CYCLES + random_below(8));
      end
      if (phase % 8 == 7) begin
        cfg_reset(RESET_CFG, CFG_RESET_CYCLES);
      end
    end
    traffic_mode = TRAFFIC_QUEUED;
    ready_mode = READY_ALWAYS;
    wait_drained();
    finish_run();
  endtask

  // Workload groups, then random traffic with context clears written back to back. Egress stays
  // ready throughout, so every record is held to the latency limit.
  task automatic test_soak();
    int all [$];
    int workload_cycles;
    int clear_cycles;
    int workload_worst;
    int clears_single;
    int clears_all;
    int lane;
    longint stop;
    longint phase_end;

    workload_cycles = 4000;
    if ($value$plusargs("soak_workload_cycles=%d", workload_cycles)) begin
    end
    clear_cycles = 60000;
    if ($value$plusargs("soak_clear_cycles=%d", clear_cycles)) begin
    end

    first_reset();
    for (int d = 0; d < DESTINATIONS; d++) begin
      all.push_back(d);
    end
    warm_destinations(all);

    // workload groups
    start_phase();
    group_pattern = GROUPS_WORKLOAD;
    traffic_mode = TRAFFIC_GROUPS;
    wait_cycles(workload_cycles);
    traffic_mode = TRAFFIC_QUEUED;
    wait_drained();
    workload_worst = phase_worst_latency;

    // random traffic under clears
    start_phase();
    clears_single = 0;
    clears_all = 0;
    traffic_mode = TRAFFIC_RANDOM;
    stop = cycle + clear_cycles;
    while (cycle < stop) begin
      offer_percent = 40 + random_below(61);
      random_pool.delete();
      case (random_below(4))
        0: begin
        end
        1: begin
          repeat (2 + random_below(23)) random_pool.push_back(random_below(DESTINATIONS));
        end
        default: begin
          // one lane takes most of the traffic, so descriptors queue for its grants
          lane = random_below(4);
          repeat (12 + random_below(12)) random_pool.push_back(4 * random_below(128) + lane);
          repeat (random_below(12)) random_pool.push_back(random_below(DESTINATIONS));
        end
      endcase
      phase_end = cycle + 500 + random_below(1500);
      while (cycle < phase_end && cycle < stop) begin
        wait_cycles(random_below(40));
        case (random_below(10))
          0, 1, 2: begin
            clear_context(9'(random64()), 1);
            clears_all++;
          end
          3: cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(random_below(8)));
          default: begin
            clear_context(pool_destination(), 0);
            clears_single++;
          end
        endcase
      end
    end
    traffic_mode = TRAFFIC_QUEUED;
    random_pool.delete();
    wait_drained();
    $display("NOTE soak: workload groups worst latency %0d; random traffic with %0d single and %0d all clears written, worst latency %0d",
             workload_worst, clears_single, clears_all, phase_worst_latency);
    finish_run();
  endtask

  // Workload groups on pool, then at once four full headers per cycle, with each lane taking its
  // destinations in unused first. With by_clear the workload fields go on through a clear of all, and
  // the clear alone turns the records into full headers.
  task automatic workload_switch(string what, int pool [$], int unused [$], bit by_clear);
    longint violations_before;
    longint accepts_before;
    longint switch_accepts;
    longint switch_start;
    longint switch_cycles;
    real bytes_mean;

    start_phase();
    violations_before = latency_violations;
    random_pool = pool;
    group_pattern = GROUPS_WORKLOAD;
    measured_accepts = 0;
    measured_records = 0;
    measured_units = 0;
    measure_on = 1;
    traffic_mode = TRAFFIC_GROUPS;
    wait_cycles(3000);

    // switch
    measure_on = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      switch_unused[lane].delete();
    end
    foreach (unused[i]) begin
      switch_unused[lane_of(9'(unused[i]))].push_back(unused[i]);
    end
    switch_by_clear = by_clear;
    group_pattern = GROUPS_SWITCH;
    switch_start = cycle;
    accepts_before = accepts_total;
    if (by_clear) begin
      clear_context(9'(random_below(DESTINATIONS)), 1);
    end
    wait_cycles(300);
    traffic_mode = TRAFFIC_QUEUED;
    switch_accepts = accepts_total - accepts_before;
    switch_cycles = cycle - switch_start;
    wait_drained();
    group_pattern = GROUPS_WORKLOAD;
    switch_by_clear = 0;
    random_pool.delete();

    bytes_mean = measured_records == 0 ? 0.0 : 4.0 * real'(measured_units) / real'(measured_records);
    $display("NOTE %s: workload at %0.3f bytes per record, then %0d descriptors in %0d cycles, worst latency %0d, %0d records over %0d cycles",
             what, bytes_mean, switch_accepts, switch_cycles, phase_worst_latency, latency_violations - violations_before,
             LATENCY_TARGET);
    if (bytes_mean < 15.0 || bytes_mean > 15.5) begin
      fail($sformatf("%s: workload record mean %0.3f bytes outside 15 to 15.5", what, bytes_mean));
    end
  endtask

  // Full headers right after workload traffic take more than 16 cycles on the current design. The
  // limit stays at 16, so this test fails until the admission limit covers the switch.
  task automatic test_burst();
    int pool [$];
    int fresh [$];
    int all [$];

    first_reset();
    for (int d = 0; d < DESTINATIONS; d++) begin
      all.push_back(d);
      if (d < DESTINATIONS / 2) begin
        pool.push_back(d);
      end else begin
        fresh.push_back(d);
      end
    end
    warm_destinations(pool);
    workload_switch("switch to first use", pool, fresh, 0);

    warm_destinations(fresh);
    workload_switch("switch by a clear of all", all, all, 1);
    finish_run();
  endtask

  // drawn record sizes
  function automatic void set_size_weights(int weights [5]);
    int total;
    total = 0;
    foreach (weights[s]) begin
      total += weights[s];
    end
    if (total <= 0) begin
      fatal($sformatf("bench: size weights add up to %0d", total));
    end
    size_weights = weights;
    size_weight_total = total;
  endfunction

  function automatic real weights_mean_bytes(int weights [5]);
    int units;
    int total;
    units = 0;
    total = 0;
    foreach (weights[s]) begin
      units += (s + 2) * weights[s];
      total += weights[s];
    end
    return 4.0 * real'(units) / real'(total);
  endfunction

  function automatic string weights_text(int weights [5]);
    string text;
    int total;
    text = "";
    total = 0;
    foreach (weights[s]) begin
      if (weights[s] != 0) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%0d of %0d units", weights[s], s + 2)};
      end
      total += weights[s];
    end
    return {text, $sformatf(" in %0d", total)};
  endfunction

  // Records accepted in [from, to) with units units (0 for any). With after_return a record counts when
  // egr_tready was high from the cycle before its acceptance and it was accepted after the cycle in which
  // egr_tready returned high, else when the bench's own latency rule took it.
  function automatic void judge_log(longint from, longint to, int units, bit after_return, output int records, output int over,
                                    output record_note_t worst);
    records = 0;
    over = 0;
    worst = '0;
    foreach (record_log[i]) begin
      if (record_log[i].accept_cycle < from || record_log[i].accept_cycle >= to) begin
        continue;
      end
      if (units != 0 && record_log[i].units != units) begin
        continue;
      end
      if (after_return ? !record_log[i].ready_before || record_log[i].accept_cycle <= record_log[i].ready_since
                       : !record_log[i].eligible) begin
        continue;
      end
      records++;
      if (record_log[i].latency > LATENCY_TARGET) begin
        over++;
      end
      if (records == 1 || record_log[i].latency > worst.latency) begin
        worst = record_log[i];
      end
    end
  endfunction

  function automatic string describe_note(record_note_t note, longint origin);
    return $sformatf("accepted in cycle %0d, port %0d, destination 0x%03x, %0d units, transferred in cycle %0d", note.accept_cycle - origin,
                     note.port, note.destination, note.units, note.accept_cycle - origin + note.latency);
  endfunction

  task automatic warm_every_destination();
    int all [$];
    for (int d = 0; d < DESTINATIONS; d++) begin
      all.push_back(d);
    end
    warm_destinations(all);
  endtask

  // Four full headers per cycle from an idle block, 128 from each port, every destination used once
  task automatic test_first_use();
    longint first;
    longint last;
    int per_cycle [24];
    int early;
    string profile;
    string frames;
    int records;
    int over;
    record_note_t worst;
    record_note_t first_over;

    first_reset();
    start_phase();
    record_logging = 1;
    group_count = 0;
    group_pattern = GROUPS_FIRST_USE;
    traffic_mode = TRAFFIC_GROUPS;
    while (group_count < 128) begin
      @(cycle_done);
    end
    traffic_mode = TRAFFIC_QUEUED;
    wait_drained();
    record_logging = 0;

    first = record_log.size() == 0 ? cycle : record_log[0].accept_cycle;
    last = first;
    foreach (record_log[i]) begin
      first = record_log[i].accept_cycle < first ? record_log[i].accept_cycle : first;
      last = record_log[i].accept_cycle > last ? record_log[i].accept_cycle : last;
    end
    per_cycle = '{default: 0};
    early = 0;
    foreach (record_log[i]) begin
      if (record_log[i].accept_cycle - first < 24) begin
        per_cycle[record_log[i].accept_cycle - first]++;
      end
      early += record_log[i].accept_cycle - first < 100 ? 1 : 0;
    end
    profile = "";
    foreach (per_cycle[c]) begin
      profile = {profile, $sformatf(" %0d", per_cycle[c])};
    end
    frames = "";
    foreach (frame_log[i]) begin
      if (i < 8) begin
        frames = {frames, $sformatf(" %0d", frame_log[i])};
      end
    end
    judge_log(first, last + 1, 0, 0, records, over, worst);
    first_over = '0;
    foreach (record_log[i]) begin
      if (record_log[i].latency > LATENCY_TARGET && (first_over.latency == 0 || record_log[i].accept_cycle < first_over.accept_cycle)) begin
        first_over = record_log[i];
      end
    end

    $display("NOTE first_use: %0d full headers accepted in %0d cycles (%0.3f per cycle), per cycle from the first acceptance:%s",
             record_log.size(), last - first + 1, real'(record_log.size()) / real'(last - first + 1), profile);
    $display("NOTE first_use: %0.3f per cycle in the first 100 cycles, %0.3f after them", real'(early) / 100.0,
             last - first < 100 ? 0.0 : real'(record_log.size() - early) / real'(last - first - 99));
    $display("NOTE first_use: %0d frames, the first of%s units", frame_log.size(), frames);
    $display("NOTE first_use: %0d of %0d records over %0d cycles, worst latency %0d (%s)", over, records, LATENCY_TARGET,
             worst.latency, describe_note(worst, first));
    if (over != 0) begin
      $display("NOTE first_use: the first record over %0d cycles was %s", LATENCY_TARGET, describe_note(first_over, first));
    end
    if (records != 4 * 128) begin
      fail($sformatf("first use: %0d of %0d full headers were judged for latency", records, 4 * 128));
    end
    if (over != 0) begin
      fail($sformatf("first use: %0d of %0d full headers offered at four per cycle from an idle block took more than %0d cycles from acceptance to the transfer of their last unit, the worst %0d",
                     over, records, LATENCY_TARGET, worst.latency));
    end
    finish_run();
  endtask

  // 2-unit records at four per cycle, then 5-unit records (three groups and a difference). The first
  // step follows 300 cycles of 2-unit records, and seven more follow 316 to 412 cycles of them, so that
  // the steps fall at different points of the frames, which take about 128 cycles at 8 units per cycle.
  task automatic test_size_step();
    longint start;
    longint step;
    int small_records;
    int small_over;
    int large_records;
    int large_over;
    int total;
    int total_over;
    string worst_text;
    string failed;
    record_note_t small_worst;
    record_note_t large_worst;
    record_note_t overall;
    longint overall_step;

    first_reset();
    warm_every_destination();
    start_phase();
    record_logging = 1;
    group_pattern = GROUPS_DRAWN;
    traffic_mode = TRAFFIC_GROUPS;
    worst_text = "";
    failed = "";
    total = 0;
    total_over = 0;
    overall = '0;
    overall_step = 0;
    for (int round = 0; round < 8; round++) begin
      drawn_full_address = -1;
      set_size_weights('{16, 0, 0, 0, 0});
      start = cycle;
      wait_cycles(round == 0 ? 300 : 300 + 16 * round);
      step = cycle;
      drawn_full_address = 0;
      set_size_weights('{0, 0, 0, 16, 0});
      wait_cycles(200);

      // groups planned before the step are told apart by size
      judge_log(start, cycle, 2, 0, small_records, small_over, small_worst);
      wait_cycles(40);
      judge_log(start, cycle, 5, 0, large_records, large_over, large_worst);
      worst_text = {worst_text, $sformatf(" %0d/%0d", small_worst.latency, large_worst.latency)};
      total += large_records;
      total_over += large_over;
      if (large_over != 0) begin
        failed = {failed, $sformatf(" %0d", step - start)};
      end
      if (large_worst.latency > overall.latency) begin
        overall = large_worst;
        overall_step = step;
      end
      if (small_records == 0 || large_records == 0) begin
        fail($sformatf("size step %0d: no record of one of the two sizes was judged for latency", round));
      end
    end
    traffic_mode = TRAFFIC_QUEUED;
    wait_drained();
    record_logging = 0;
    drawn_full_address = -1;

    $display("NOTE size_step: worst latency of 2-unit and then 5-unit records at each of 8 steps:%s", worst_text);
    $display("NOTE size_step: %0d of %0d 5-unit records over %0d cycles, the worst %0d, %s, counted from its step", total_over, total,
             LATENCY_TARGET, overall.latency, describe_note(overall, overall_step));
    if (total_over != 0) begin
      fail($sformatf("size step: %0d of %0d 5-unit records that followed 2-unit records at four per cycle took more than %0d cycles from acceptance to the transfer of their last unit, the worst %0d, at the steps after%s cycles of 2-unit records",
                     total_over, total, LATENCY_TARGET, overall.latency, failed));
    end
    finish_run();
  endtask

  // Stalls of 1 to 40 cycles under 3- and 4-unit records at four per cycle. Each stall is followed by
  // traffic until its backlog has long gone, and the records accepted after egr_tready had returned high
  // for a cycle are held to the latency limit, also those that the bench's own rule leaves out.
  task automatic test_stall_return();
    longint start;
    longint steady_end;
    longint stalls_before;
    longint returned [$];
    longint ends [$];
    int records;
    int over;
    int total_over;
    int first_cycle_records;
    int first_cycle_worst;
    string worst_text;
    string over_text;
    string failed;
    record_note_t worst;
    record_note_t overall;
    int overall_stall;

    first_reset();
    warm_every_destination();
    start_phase();
    record_logging = 1;
    set_size_weights('{0, 4, 12, 0, 0});
    group_pattern = GROUPS_DRAWN;
    traffic_mode = TRAFFIC_GROUPS;
    start = cycle;
    wait_cycles(300);
    steady_end = cycle;
    for (int stall = 1; stall <= 40; stall++) begin
      stalls_before = stall_count;
      ready_mode = READY_STALL;
      wait_cycles(stall);
      ready_mode = READY_ALWAYS;
      wait_cycles(100 + 2 * stall);
      if (stall_count - stalls_before != stall) begin
        fatal($sformatf("bench: a stall of %0d cycles held egr_tready low for %0d", stall, stall_count - stalls_before));
      end
      returned.push_back(last_stall_edge + 1);
      ends.push_back(cycle);
    end
    traffic_mode = TRAFFIC_QUEUED;
    wait_drained();
    record_logging = 0;

    judge_log(start, steady_end, 0, 1, records, over, worst);
    $display("NOTE stall_return: %s at four per cycle, worst latency %0d over %0d records before the first stall",
             weights_text(size_weights), worst.latency, records);
    worst_text = "";
    over_text = "";
    failed = "";
    total_over = 0;
    overall = '0;
    overall_stall = 0;
    first_cycle_records = 0;
    first_cycle_worst = 0;
    foreach (returned[i]) begin
      judge_log(returned[i] + 1, ends[i], 0, 1, records, over, worst);
      worst_text = {worst_text, $sformatf(" %0d", worst.latency)};
      over_text = {over_text, $sformatf(" %0d/%0d", over, records)};
      total_over += over;
      if (over != 0) begin
        failed = {failed, $sformatf(" %0d", i + 1)};
      end
      if (worst.latency > overall.latency) begin
        overall = worst;
        overall_stall = i + 1;
      end
      judge_log(returned[i] + 1, returned[i] + 2, 0, 1, records, over, worst);
      first_cycle_records += records;
      if (records != 0 && worst.latency > first_cycle_worst) begin
        first_cycle_worst = worst.latency;
      end
    end
    $display("NOTE stall_return: worst latency after stalls of 1 to 40 cycles, records accepted after egr_tready had been high for a cycle:%s",
             worst_text);
    $display("NOTE stall_return: records over %0d cycles of those judged, stalls of 1 to 40 cycles:%s", LATENCY_TARGET, over_text);
    $display("NOTE stall_return: %0d records accepted in the first cycle after a return, worst latency %0d; the worst record followed a stall of %0d cycles and was %s, counted from the return",
             first_cycle_records, first_cycle_worst, overall_stall, describe_note(overall, returned[overall_stall > 0 ? overall_stall - 1 : 0]));
    if (total_over != 0) begin
      fail($sformatf("stall return: %0d records accepted after egr_tready had been high for a cycle took more than %0d cycles, after stalls of%s cycles, the worst %0d after a stall of %0d",
                     total_over, LATENCY_TARGET, failed, overall.latency, overall_stall));
    end
    finish_run();
  endtask

  // lead cycles of the running traffic, then the measured window, then the queued traffic drains
  task automatic measure_window(input longint cycles, output longint window, output real rate, input longint lead = 400);
    longint start;

    wait_cycles(lead);
    measured_accepts = 0;
    measured_records = 0;
    measured_units = 0;
    refused_cycles = 0;
    measure_on = 1;
    start = cycle;
    wait_cycles(cycles);
    measure_on = 0;
    window = cycle - start;
    rate = real'(measured_accepts) / real'(window);
    traffic_mode = TRAFFIC_QUEUED;
    wait_drained();
  endtask

  // Throughput of independently drawn record sizes, four lanes in every cycle, egress always ready. Below 16
  // bytes a mean must sustain four per cycle, which over 6,000 cycles after 400 of the same traffic is taken
  // as 3.99, a loss of 60 descriptors for the start-up excess and any hold. At 16 bytes the frames close on
  // vector boundaries, and records of exactly 16 bytes leave 252 in 64 word cycles, 3.9375 per cycle (Jamalpur-HCP
  // specification, Throughput). A spread of sizes ends frames nearer to 1,024 units on average, so 3.9375 is
  // the floor for every mix of 16 bytes, and 3.93 leaves 45 descriptors for the window's edges.
  task automatic test_size_mix();
    int mixes [5][5] = '{'{9, 0, 0, 0, 7}, '{8, 0, 0, 0, 8}, '{0, 8, 0, 8, 0}, '{3, 3, 4, 3, 3}, '{4, 3, 4, 3, 2}};
    longint window;
    real rate;
    real offered;
    real bytes_mean;
    real threshold;
    string failed;

    first_reset();
    warm_every_destination();
    failed = "";
    foreach (mixes[m]) begin
      start_phase();
      set_size_weights(mixes[m]);
      offered = weights_mean_bytes(mixes[m]);
      group_pattern = GROUPS_DRAWN;
      traffic_mode = TRAFFIC_GROUPS;
      measure_window(6000, window, rate);

      bytes_mean = measured_records == 0 ? 0.0 : 4.0 * real'(measured_units) / real'(measured_records);
      threshold = offered < 16.0 ? 3.99 : 3.93;
      $display("NOTE size_mix: %s, mean %0.2f bytes (%0.3f measured): %0.4f descriptors per cycle over %0d cycles, %0d cycles with a descriptor refused, worst latency %0d",
               weights_text(mixes[m]), offered, bytes_mean, rate, window, refused_cycles, phase_worst_latency);
      if (m == 0) begin
        $display("NOTE size_mix_descriptors_per_cycle %0.4f", rate);
      end
      if (measured_records != measured_accepts || bytes_mean < offered - 0.25 || bytes_mean > offered + 0.25) begin
        fail($sformatf("size mix: %0d of %0d measured descriptors came out at %0.3f bytes, drawn for %0.2f", measured_records,
                       measured_accepts, bytes_mean, offered));
      end
      if (rate < threshold) begin
        failed = {failed, failed == "" ? "" : "; ", $sformatf("%s (%0.2f bytes) %0.4f against %0.2f", weights_text(mixes[m]), offered,
                                                              rate, threshold)};
      end
    end
    if (failed != "") begin
      fail($sformatf("size mix: four ports to four lanes with drawn record sizes sustained fewer descriptors per cycle than the mean allows: %s",
                     failed));
    end
    finish_run();
  endtask

  // One record size per group, four groups of 5 units (three groups and a difference) and then four of 2
  // units, a mean of 14 bytes, four lanes in every cycle and egress always ready. The rate must be four per
  // cycle, taken as 3.99 over 3,000 cycles after 400 of the same traffic, a loss of 30 descriptors.
  task automatic test_size_groups();
    longint window;
    longint violations_before;
    int over;
    real rate;
    real bytes_mean;

    first_reset();
    warm_every_destination();
    start_phase();
    violations_before = latency_violations;
    drawn_full_address = 0;
    group_count = 0;
    group_pattern = GROUPS_ALTERNATING;
    traffic_mode = TRAFFIC_GROUPS;
    measure_window(3000, window, rate);
    drawn_full_address = -1;

    bytes_mean = measured_records == 0 ? 0.0 : 4.0 * real'(measured_units) / real'(measured_records);
    over = int'(latency_violations - violations_before);
    $display("NOTE size_groups: four groups of 5 units, then four of 2 units, mean 14.00 bytes (%0.3f measured): %0.4f descriptors per cycle over %0d cycles, %0d cycles with a descriptor refused, worst latency %0d, %0d records over %0d cycles",
             bytes_mean, rate, window, refused_cycles, phase_worst_latency, over, LATENCY_TARGET);
    if (measured_records != measured_accepts || bytes_mean < 13.75 || bytes_mean > 14.25) begin
      fail($sformatf("size groups: %0d of %0d measured descriptors came out at %0.3f bytes, sent for 14.00", measured_records,
                     measured_accepts, bytes_mean));
    end
    if (rate < 3.99) begin
      fail($sformatf("size groups: four ports to four lanes with alternating groups of 5- and 2-unit records (14.00 bytes) sustained %0.4f descriptors per cycle against 3.99",
                     rate));
    end
    if (over != 0) begin
      fail($sformatf("size groups: %0d records of alternating groups of 5- and 2-unit records took more than %0d cycles from acceptance to the transfer of their last unit, the worst %0d",
                     over, LATENCY_TARGET, phase_worst_latency));
    end
    finish_run();
  endtask

  // fixed groups of one size per cycle
  function automatic string runs_text();
    return $sformatf("%0d groups of %0d units, then %0d of %0d units", run_groups[0], run_units[0], run_groups[1], run_units[1]);
  endfunction

  function automatic real runs_mean_bytes();
    return 4.0 * real'(run_groups[0] * run_units[0] + run_groups[1] * run_units[1]) / real'(run_groups[0] + run_groups[1]);
  endfunction

  // One phase of the group traffic already set up, measured as measure_window does. Every record of the
  // phase is judged for latency, also those of the lead cycles.
  task automatic measured_phase(input string part, input string traffic, input real offered, input longint lead,
                                input longint cycles, output real rate, output longint records, output longint over);
    longint window;
    longint violations_before;
    longint eligible_before;
    real bytes_mean;

    start_phase();
    violations_before = latency_violations;
    eligible_before = eligible_records;
    traffic_mode = TRAFFIC_GROUPS;
    measure_window(cycles, window, rate, lead);
    records = eligible_records - eligible_before;
    over = latency_violations - violations_before;

    bytes_mean = measured_records == 0 ? 0.0 : 4.0 * real'(measured_units) / real'(measured_records);
    $display("NOTE %s: %s, mean %0.2f bytes (%0.3f measured): %0.4f descriptors per cycle over %0d cycles, %0d cycles with a descriptor refused, worst latency %0d, %0d of %0d records over %0d cycles",
             part, traffic, offered, bytes_mean, rate, window, refused_cycles, phase_worst_latency, over, records, LATENCY_TARGET);
    if (measured_records != measured_accepts || bytes_mean < offered - 0.25 || bytes_mean > offered + 0.25) begin
      fail($sformatf("%s: %s: %0d of %0d measured descriptors came out at %0.3f bytes, sent for %0.2f", part, traffic,
                     measured_records, measured_accepts, bytes_mean, offered));
    end
    if (records == 0) begin
      fail($sformatf("%s: %s: no record was judged for latency", part, traffic));
    end
  endtask

  // Record sizes that vary, warm contexts, four lanes in every cycle and egress always ready: drawn at 20,
  // 17.33 and 16 bytes, then six groups of 6-unit records and six of 2-unit records. Every record is held to
  // 16 cycles. Above 16 bytes the admission limit may hold the ports, but the records that it admits must
  // still meet the latency. The drawn mixes run 18,000 cycles before their 6,000-cycle window, because
  // their late records come from rare runs of large records, which 6,400 cycles at 16 bytes miss on some seeds.
  task automatic test_size_latency();
    int mixes [3][5] = '{'{4, 0, 0, 0, 12}, '{1, 1, 1, 1, 2}, '{8, 0, 0, 0, 8}};
    real rate;
    real offered;
    longint records;
    longint over;
    string failed;

    first_reset();
    warm_every_destination();
    failed = "";

    // drawn sizes
    foreach (mixes[m]) begin
      set_size_weights(mixes[m]);
      offered = weights_mean_bytes(mixes[m]);
      group_pattern = GROUPS_DRAWN;
      measured_phase("size_latency", weights_text(mixes[m]), offered, 18400, 6000, rate, records, over);
      if (over != 0) begin
        failed = {failed, failed == "" ? "" : "; ", $sformatf("drawn %s (%0.2f bytes) %0d of %0d, the worst %0d",
                                                              weights_text(mixes[m]), offered, over, records, phase_worst_latency)};
      end
    end

    // fixed groups
    run_groups = '{6, 6};
    run_units = '{6, 2};
    group_count = 0;
    group_pattern = GROUPS_RUNS;
    measured_phase("size_latency", runs_text(), runs_mean_bytes(), 400, 3000, rate, records, over);
    if (over != 0) begin
      failed = {failed, failed == "" ? "" : "; ", $sformatf("%s (%0.2f bytes) %0d of %0d, the worst %0d", runs_text(),
                                                            runs_mean_bytes(), over, records, phase_worst_latency)};
    end

    if (failed != "") begin
      fail($sformatf("size latency: records of varied sizes from four ports to four lanes took more than %0d cycles from acceptance to the transfer of their last unit: %s",
                     LATENCY_TARGET, failed));
    end
    finish_run();
  endtask

  // rates at the first two values below the rate at the third less the tolerance
  function automatic string short_rates(real rates [3], int values [3], real tolerance);
    string text;
    text = "";
    for (int v = 0; v < 2; v++) begin
      if (rates[v] < rates[2] - tolerance) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%0.4f at %0d", rates[v], values[v])};
      end
    end
    return text;
  endfunction

  // FLUSH_TIMEOUT at 1 and 2 against 5, four ports offering to four lanes in every cycle, egress always
  // ready, every record held to 16 cycles. Under load the timer waits for the records on their way
  // (Jamalpur-HCP specification, Flush), so a short one must neither make records late nor cost
  // descriptors per cycle.
  // - 128 full headers per port from an idle block, every destination used once, as in first_use, at 1
  //   and 2.
  // - On warm contexts, 6-unit records for 3,000 cycles from the first offer, at 1, 2 and 5. The rate at 1
  //   and 2 must reach the rate at 5 less 0.01.
  // - On warm contexts, 4-unit records for 6,016 cycles after 400, at 1 and 2, held to 3.9375 per cycle,
  //   the rate that the specification's Throughput section gives for records of exactly 16 bytes. A frame
  //   then takes 64 word cycles, so the window holds 94 whole frames and a frame end more or less at its
  //   edges cannot move the rate, as it could in 6,000 cycles (93.75 frames).
  // - On warm contexts, drawn 2- and 6-unit records at 15 bytes (9 to 7, as in size_mix) for 6,000 cycles
  //   after 400, at 1, 2 and 5, every value drawing the same sizes in the same order. The rate at 1 and 2
  //   must reach the rate at 5 less 0.01.
  // The tolerance of 0.01 is 30 descriptors over 3,000 cycles and 60 over 6,000. With the same sizes at
  // both values, a window's edges can move the count by at most the backlog at each edge, the 80 units of
  // the latency budget and a frame end of 17 units: 16 records of 6 units at the end alone for the
  // 6-unit records, which start from a drained block (0.0054 per cycle), and 52 records of the mix's mean
  // 3.75 units at both edges for the drawn sizes (0.0086 per cycle).
  task automatic test_flush_short();
    int values [3] = '{1, 2, 5};
    int six [5] = '{0, 0, 0, 0, 16};
    int exact [5] = '{0, 0, 16, 0, 0};
    int mixed [5] = '{9, 0, 0, 0, 7};
    real tolerance = 0.01;
    real six_rate [3];
    real mixed_rate [3];
    longint unsigned sizes_start;
    real rate;
    longint records;
    longint over;
    longint violations_before;
    longint eligible_before;
    string failed;
    string slow;

    first_reset();
    failed = "";

    // first use from an idle block
    for (int value = 1; value <= 2; value++) begin
      if (value != 1) begin
        core_reset(CORE_RESET_CYCLES);
        wait_core_ready();
      end
      cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(value));
      cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'(value), "FLUSH_TIMEOUT before the full headers");

      start_phase();
      violations_before = latency_violations;
      eligible_before = eligible_records;
      group_count = 0;
      group_pattern = GROUPS_FIRST_USE;
      traffic_mode = TRAFFIC_GROUPS;
      while (group_count < 128) begin
        @(cycle_done);
      end
      traffic_mode = TRAFFIC_QUEUED;
      wait_drained();
      records = eligible_records - eligible_before;
      over = latency_violations - violations_before;

      $display("NOTE flush_short: FLUSH_TIMEOUT %0d, 128 full headers per port from an idle block, every destination used once: worst latency %0d, %0d of %0d records over %0d cycles",
               value, phase_worst_latency, over, records, LATENCY_TARGET);
      if (records != 4 * 128) begin
        fail($sformatf("flush short: FLUSH_TIMEOUT %0d: %0d of %0d full headers from an idle block were judged for latency", value,
                       records, 4 * 128));
      end
      if (over != 0) begin
        failed = {failed, failed == "" ? "" : "; ",
                  $sformatf("first use with FLUSH_TIMEOUT %0d, %0d of %0d, the worst %0d", value, over, records, phase_worst_latency)};
      end
    end

    // warm contexts, 6-unit records
    cfg_write(ADDRESS_FLUSH_TIMEOUT, 5);
    warm_every_destination();
    set_size_weights(six);
    foreach (values[v]) begin
      cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(values[v]));
      cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'(values[v]), "FLUSH_TIMEOUT before the 6-unit records");
      group_pattern = GROUPS_DRAWN;
      measured_phase("flush_short", $sformatf("FLUSH_TIMEOUT %0d, warm, %s", values[v], weights_text(six)), 24.0, 0, 3000,
                     six_rate[v], records, over);
      if (over != 0) begin
        failed = {failed, failed == "" ? "" : "; ", $sformatf("6-unit records on warm contexts with FLUSH_TIMEOUT %0d, %0d of %0d, the worst %0d",
                                                              values[v], over, records, phase_worst_latency)};
      end
    end
    slow = short_rates(six_rate, values, tolerance);
    if (slow != "") begin
      fail($sformatf("flush short: 6-unit records from four ports to four lanes on warm contexts sustained fewer descriptors per cycle with a short FLUSH_TIMEOUT than %0.4f at 5 less %0.2f: %s",
                     six_rate[2], tolerance, slow));
    end

    // warm contexts, 4-unit records
    set_size_weights(exact);
    slow = "";
    for (int value = 1; value <= 2; value++) begin
      cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(value));
      cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'(value), "FLUSH_TIMEOUT before the 4-unit records");
      group_pattern = GROUPS_DRAWN;
      measured_phase("flush_short", $sformatf("FLUSH_TIMEOUT %0d, warm, %s", value, weights_text(exact)), 16.0, 400, 6016, rate,
                     records, over);
      if (rate < 3.9375) begin
        slow = {slow, slow == "" ? "" : ", ", $sformatf("%0.4f at %0d", rate, value)};
      end
      if (over != 0) begin
        failed = {failed, failed == "" ? "" : "; ", $sformatf("4-unit records on warm contexts with FLUSH_TIMEOUT %0d, %0d of %0d, the worst %0d",
                                                              value, over, records, phase_worst_latency)};
      end
    end
    if (slow != "") begin
      fail($sformatf("flush short: 4-unit records (16.00 bytes) from four ports to four lanes on warm contexts with a short FLUSH_TIMEOUT sustained fewer than 3.9375 descriptors per cycle: %s",
                     slow));
    end

    // warm contexts, drawn 2- and 6-unit records at 15 bytes, the same sizes at every value
    set_size_weights(mixed);
    sizes_start = random64() | 64'd1;
    foreach (values[v]) begin
      cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(values[v]));
      cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'(values[v]), "FLUSH_TIMEOUT before the drawn 2- and 6-unit records");
      size_state = sizes_start;
      group_pattern = GROUPS_DRAWN;
      measured_phase("flush_short", $sformatf("FLUSH_TIMEOUT %0d, warm, %s", values[v], weights_text(mixed)),
                     weights_mean_bytes(mixed), 400, 6000, mixed_rate[v], records, over);
      if (over != 0) begin
        failed = {failed, failed == "" ? "" : "; ", $sformatf("drawn %s (%0.2f bytes) on warm contexts with FLUSH_TIMEOUT %0d, %0d of %0d, the worst %0d",
                                                              weights_text(mixed), weights_mean_bytes(mixed), values[v], over, records,
                                                              phase_worst_latency)};
      end
    end
    size_state = 0;
    slow = short_rates(mixed_rate, values, tolerance);
    if (slow != "") begin
      fail($sformatf("flush short: drawn %s (%0.2f bytes) from four ports to four lanes on warm contexts, the same sizes at every value, sustained fewer descriptors per cycle with a short FLUSH_TIMEOUT than %0.4f at 5 less %0.2f: %s",
                     weights_text(mixed), weights_mean_bytes(mixed), mixed_rate[2], tolerance, slow));
    end

    cfg_write(ADDRESS_FLUSH_TIMEOUT, 5);
    cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'd5, "FLUSH_TIMEOUT restored");

    if (failed != "") begin
      fail($sformatf("flush short: records offered at four per cycle took more than %0d cycles from acceptance to the transfer of their last unit: %s",
                     LATENCY_TARGET, failed));
    end
    finish_run();
  endtask

  // Fixed groups of one record size per cycle, a run of 6-unit groups and then a run of 2-unit groups,
  // at 14.15, 14.86 and 15.27 bytes, four lanes in every cycle and egress always ready. The rate must be four
  // per cycle, taken as 3.99 over 3,000 cycles after 400 of the same traffic, a loss of 30 descriptors, and
  // every record is held to 16 cycles.
  task automatic test_size_runs();
    int runs [3][2] = '{'{5, 8}, '{6, 8}, '{5, 6}};
    real rate;
    longint records;
    longint over;
    string slow;
    string late;

    first_reset();
    warm_every_destination();
    slow = "";
    late = "";
    foreach (runs[r]) begin
      run_groups = runs[r];
      run_units = '{6, 2};
      group_count = 0;
      group_pattern = GROUPS_RUNS;
      measured_phase("size_runs", runs_text(), runs_mean_bytes(), 400, 3000, rate, records, over);
      if (rate < 3.99) begin
        slow = {slow, slow == "" ? "" : "; ", $sformatf("%s (%0.2f bytes) %0.4f", runs_text(), runs_mean_bytes(), rate)};
      end
      if (over != 0) begin
        late = {late, late == "" ? "" : "; ", $sformatf("%s (%0.2f bytes) %0d of %0d, the worst %0d", runs_text(), runs_mean_bytes(),
                                                        over, records, phase_worst_latency)};
      end
    end

    if (slow != "") begin
      fail($sformatf("size runs: four ports to four lanes with fixed groups below 16 bytes sustained fewer than 3.99 descriptors per cycle: %s",
                     slow));
    end
    if (late != "") begin
      fail($sformatf("size runs: records of fixed groups below 16 bytes took more than %0d cycles from acceptance to the transfer of their last unit: %s",
                     LATENCY_TARGET, late));
    end
    finish_run();
  endtask

  // Drawn record sizes at four lanes in every cycle and egress always ready. First 3- and 4-unit records at
  // 15 bytes, held to 3.999 per cycle over 6,000 cycles after 400: the egress has close to a unit per cycle
  // left after records, link headers and frame ends, so only the window's edges may cost descriptors, six
  // at most. Then 4-unit records from an idle block, and 2,000 cycles of 2- to 5-unit records at 14 bytes
  // followed at once by 4-unit records, each held over 6,016 cycles after 400 (from the switch for the
  // second) to 3.9375 per cycle, the rate that the specification's Throughput section gives for exactly
  // 16-byte records. A frame then takes 64 word cycles, so the window holds 94 whole frames and a frame end
  // more or less at its edges cannot move the rate, as it could in 6,000 cycles (93.75 frames). Last, 3-unit
  // records with probability 1/8, else 4 units, at 15.5 bytes, held to 3.999 per cycle over 6,000 cycles
  // after 400 like the 15-byte records: a frame closes before a vector of at most 16 units that would take it
  // past 1,024, so its 64 word cycles carry at least 1,007 units of records, nearly 65 cycles of the offered
  // 15.5 units, and again only the window's edges may cost descriptors.
  task automatic test_size_return();
    int steady [5] = '{0, 4, 12, 0, 0};
    int smaller [5] = '{4, 4, 4, 4, 0};
    int exact [5] = '{0, 0, 16, 0, 0};
    int nearer [5] = '{0, 2, 14, 0, 0};
    real rate;
    real idle_rate;
    longint records;
    longint over;

    first_reset();
    warm_every_destination();

    // steady 15 bytes
    set_size_weights(steady);
    group_pattern = GROUPS_DRAWN;
    measured_phase("size_return", weights_text(steady), weights_mean_bytes(steady), 400, 6000, rate, records, over);
    if (rate < 3.999) begin
      fail($sformatf("size return: four ports to four lanes with drawn %s (%0.2f bytes) sustained %0.4f descriptors per cycle against 3.999",
                     weights_text(steady), weights_mean_bytes(steady), rate));
    end

    // idle 4-unit records
    set_size_weights(exact);
    measured_phase("size_return", {weights_text(exact), " from an idle block"}, 16.0, 400, 6016, idle_rate, records, over);
    if (idle_rate < 3.9375) begin
      fail($sformatf("size return: four ports to four lanes with 4-unit records (16.00 bytes) from an idle block sustained %0.4f descriptors per cycle from 400 cycles after the start against 3.9375",
                     idle_rate));
    end

    // 4-unit records after smaller ones
    set_size_weights(smaller);
    traffic_mode = TRAFFIC_GROUPS;
    wait_cycles(2000);
    set_size_weights(exact);
    measured_phase("size_return", $sformatf("%s for 2000 cycles, then %s", weights_text(smaller), weights_text(exact)), 16.0, 400,
                   6016, rate, records, over);
    if (rate < 3.9375) begin
      fail($sformatf("size return: 4-unit records after 2000 cycles of drawn %s (%0.2f bytes) sustained %0.4f descriptors per cycle from 400 cycles after the switch against 3.9375, and %0.4f from an idle block",
                     weights_text(smaller), weights_mean_bytes(smaller), rate, idle_rate));
    end

    // steady 15.5 bytes
    set_size_weights(nearer);
    measured_phase("size_return", weights_text(nearer), weights_mean_bytes(nearer), 400, 6000, rate, records, over);
    if (rate < 3.999) begin
      fail($sformatf("size return: four ports to four lanes with drawn %s (%0.2f bytes) sustained %0.4f descriptors per cycle against 3.999",
                     weights_text(nearer), weights_mean_bytes(nearer), rate));
    end
    finish_run();
  endtask

  // Warm contexts and 6-unit records from four ports to four lanes, and in each cycle in which every port is
  // free the four offer together or, with probability 1/5, none offers. Every record is held to 16 cycles
  // at every FLUSH_TIMEOUT value.
  task automatic test_close_pause();
    int six [5] = '{0, 0, 0, 0, 16};
    real rate;
    longint records;
    longint over;
    string late;

    first_reset();
    warm_every_destination();
    set_size_weights(six);
    late = "";
    for (int value = 1; value <= 5; value++) begin
      cfg_write(ADDRESS_FLUSH_TIMEOUT, 32'(value));
      cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'(value), "FLUSH_TIMEOUT before the 6-unit records with pauses");
      group_pattern = GROUPS_DRAWN;
      group_pause_percent = 20;
      measured_phase("close_pause", $sformatf("FLUSH_TIMEOUT %0d, warm, %s, no offer in 1 of 5 free cycles", value, weights_text(six)),
                     24.0, 400, 4000, rate, records, over);
      group_pause_percent = 0;
      if (over != 0) begin
        late = {late, late == "" ? "" : "; ", $sformatf("FLUSH_TIMEOUT %0d, %0d of %0d, the worst %0d", value, over, records,
                                                      phase_worst_latency)};
      end
    end

    cfg_write(ADDRESS_FLUSH_TIMEOUT, 5);
    cfg_expect(ADDRESS_FLUSH_TIMEOUT, 32'd5, "FLUSH_TIMEOUT restored");
    if (late != "") begin
      fail($sformatf("close pause: 6-unit records with pauses in the offer took more than %0d cycles from acceptance to the transfer of their last unit: %s",
                     LATENCY_TARGET, late));
    end
    finish_run();
  endtask

  // start
  initial begin
    errors = 0;
    stopped = 0;
    cycle = 0;
    checking = 0;
    reset_pin_high = 1;
    ready_checking = 0;
    reset_low_edge = -1;
    reset_high_edge = -1;
    core_in_reset = 0;
    core_resets = 0;
    core_reset_left = 0;
    next_core_reset_n = 1'b1;
    core_reset_request = 0;
    core_reset_at_transfer = 0;
    transfer_edges = 0;
    release_ready_cycle = -1;
    release_ready_earliest = -1;
    release_ready_latest = -1;
    check_release_quiet = 0;
    release_quiet_edge = -1;
    release_count = 0;
    reset_pin_high_before = 1;
    traffic_mode = TRAFFIC_QUEUED;
    group_pattern = GROUPS_WORKLOAD;
    group_count = 0;
    offer_percent = 0;
    next_valid = '0;
    for (int p = 0; p < 4; p++) begin
      next_data[p] = '0;
      desc_data[p] = '0;
      presented_edge[p] = 0;
      presented_mark[p] = 0;
      presented_expect[p] = 0;
      last_accept_edge[p] = 0;
      port_accepts[p] = 0;
      port_max_wait[p] = 0;
      port_waiting_min[p] = 0;
      stall_ring[p] = 0;
    end
    desc_valid = '0;
    accepts_total = 0;
    next_id = 1;
    random_full = 0;
    switch_by_clear = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_waiting_min[lane] = 0;
    end
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    burst_left = 0;
    burst_high = 0;
    next_ready = 1'b1;
    egr_tready = 1'b1;
    stall_count = 0;
    last_stall_edge = 0;
    axi_hold = 0;
    held_data = '0;
    held_keep = '0;
    held_last = 0;
    words_transferred = 0;
    expected_sequence = 0;
    frame_units = 0;
    frame_records = 0;
    frames_seen = 0;
    record_position = 0;
    current_record = '0;
    frame_words = 0;
    check_frame_size = 0;
    check_single_record_frames = 0;
    frame_size_flag = 0;
    frame_single_flag = 0;
    frames_size_checked = 0;
    clear_records_seen = 0;
    worst_latency = 0;
    phase_worst_latency = 0;
    latency_violations = 0;
    eligible_records = 0;
    records_seen = 0;
    measure_on = 0;
    measured_accepts = 0;
    measured_records = 0;
    measured_units = 0;
    refused_cycles = 0;
    record_logging = 0;
    size_weights = '{0, 0, 16, 0, 0};
    size_weight_total = 16;
    size_state = 0;
    run_groups = '{4, 4};
    run_units = '{5, 2};
    drawn_full_address = -1;
    stuck_cycles = 0;
    progress = 0;
    cfg_state = CFG_IDLE;
    cfg_busy = 0;
    cfg_checking = 0;
    cfg_cycle = 0;
    cfg_transfer_cycles = 0;
    cfg_hold_left = 0;
    cfg_hold_min = 0;
    cfg_last_transfer_cycles = 0;
    cfg_command_valid = 0;
    cfg_command_we = 0;
    cfg_command_address = '0;
    cfg_command_data = '0;
    cfg_command_done = 0;
    cfg_command_interrupted = 0;
    cfg_command_acked = 0;
    cfg_command_result = '0;
    cfg_command_clear_id = 0;
    cfg_request_in_core_reset = 0;
    cfg_ack_time = 0.0;
    cfg_reset_request = 0;
    cfg_reset_kind = RESET_BOTH;
    cfg_reset_at_transfer = -1;
    cfg_request_time = 0.0;
    cfg_hold_for_release = 0;
    cfg_clk_reset_request = 0;
    cfg_clk_reset_left = 0;
    next_cfg_reset_by_clk_n = 1'b1;
    cfg_clk_reset_seen = 0;
    cfg_pin_low_edges = 0;
    cfg_pin_high_edges = 0;
    cfg_pin_last_low = 0;
    ghost_armed = 0;
    ghost_address = '0;
    ghost_data = '0;
    ghost_requests = 0;
    plan_step = 0;
    plan_armed = 0;
    plan_running = 0;
    plan_clock = 0;
    plan_core_delay = -1;
    plan_core_length = CORE_RESET_CYCLES;
    plan_cfg_delay = -1;
    plan_cfg_length = 0;
    core_reset_fall_time = 0.0;
    offer_on_release = 0;
    release_offer_edge = -1;
    release_offers = 0;
    release_held = 0;
    release_accept_wait = 0;
    clear_ids = 0;
    sweep_clears = 0;
    ft_model = 5;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    reference = new();
    partner = new();

    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    run_tests = split_list(test_name);
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    seed_text = $sformatf("%0d", seed);
    if ($value$plusargs("seeds=%s", seed_text)) begin
    end
    seed_names = split_list(seed_text);
    foreach (seed_names[i]) begin
      run_seeds.push_back(seed_names[i].atoi());
    end
    max_cycles = 400000;
    if ($value$plusargs("max_cycles=%d", max_cycles)) begin
    end
    part_start_cycle = 0;
    parts_done = 0;
    part_test = test_name;

    // the reset pipeline powers up random and can arm the rtl assertions' checking flag early, so they
    // are judged only once the first core reset has held for its minimum length
    $assertoff;

    // both resets from time zero, unless a reset test starts the run from an unknown state
    core_reset_by_core_n = 1'b1;
    cfg_reset_by_clk_n = 1'b1;
    power_up = run_tests.size() != 0
               && (run_tests[0] == "reset_core" || run_tests[0] == "reset_cfg" || run_tests[0] == "reset_both");
    if (power_up) begin
      core_reset_by_cfg_n = 1'b1;
      cfg_reset_by_cfg_n = 1'b1;
      cfg_reset_left = 0;
    end else begin
      core_reset_by_cfg_n = 1'b0;
      cfg_reset_by_cfg_n = 1'b0;
      cfg_reset_left = 2 * CFG_RESET_CYCLES;
    end

    foreach (run_seeds[s]) begin
      foreach (run_tests[t]) begin
        if (s != 0 || t != 0) begin
          power_up = 0;
          restart_part();
        end
        begin_part(run_tests[t], run_seeds[s]);
        case (run_tests[t])
          "workload": test_workload();
          "compress": test_compress();
          "latency": test_latency();
          "order": test_order();
          "merge": test_merge();
          "stall": test_stall();
          "clear": test_clear();
          "config": test_config();
          "reset_core": test_reset_core();
          "reset_cfg": test_reset_cfg();
          "reset_both": test_reset_both();
          "random": test_random();
          "soak": test_soak();
          "burst": test_burst();
          "first_use": test_first_use();
          "size_step": test_size_step();
          "stall_return": test_stall_return();
          "size_mix": test_size_mix();
          "size_groups": test_size_groups();
          "size_latency": test_size_latency();
          "flush_short": test_flush_short();
          "size_runs": test_size_runs();
          "size_return": test_size_return();
          "close_pause": test_close_pause();
          default: fatal($sformatf("unknown test %s", run_tests[t]));
        endcase
      end
    end
    end_run();
  end

endmodule
