module hcp_steer #(
  parameter int ADMIT_LIMIT = 56
) (
  input  logic              clk,
  input  logic              rst_n,

  output logic [4:0]        stamp,

  input  logic [3:0]        port_open,
  input  logic [3:0]        accept,
  input  logic [3:0][1:0]   accept_lane,
  input  logic [7:0]        entry_valid,
  input  logic [7:0]        entry_write,
  input  logic [7:0][1:0]   entry_lane,
  input  logic [7:0][127:0] entry_data,
  input  logic [7:0][4:0]   entry_stamp,
  output logic [7:0]        grant,
  output logic              admit,

  input  logic [3:0]        lane_ready,
  output logic [3:0]        lane_valid,
  output logic [3:0][127:0] lane_data,
  output logic [3:0][4:0]   lane_stamp,

  input  logic [3:0]        ctx_clear,
  input  logic              ctx_clear_all,
  output logic [3:0]        lane_clear,
  output logic              lane_clear_all,

  input  logic [3:0]        taken_valid,
  input  logic [11:0]       taken_units,
  input  logic [3:0]        taken_clear,
  input  logic [4:0]        waste_units,
  input  logic              frame_ending,
  output logic              records_pending,
  input  logic              fifo_busy,
  input  logic              egr_tready
);

  // assertions start at the first reset, because the state before it is arbitrary; the flag has no
  // load outside them, so synthesis removes it
  logic checking;
  initial checking = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checking <= 1'b1;

  localparam int ITEM_UNITS = 6;
  localparam int WORD_UNITS = 16;
  localparam int QUEUE_WIDTH = 12;
  localparam int CORRECTION_WIDTH = 7;
  localparam int FIFO_UNITS = 32;
  localparam int FRAME_END_UNITS = 17;
  localparam int KNOWN_DELAY = 7;
  localparam int SIZE_HISTORY = 5;
  localparam int CLEAR_UNITS = 2;
  localparam int CLEAR_DELAY = 3;
  localparam int CLEAR_WINDOW = 6;
  localparam int WAIT_HOLD = 2;

  logic [27:0]                      pair_order;
  logic [7:0][7:0]                  older;
  logic [7:0]                       candidate;
  logic [3:0][7:0]                  select;
  // Kept as nets so that synthesis ends each lane's count at its own signal and does not merge the four
  // lanes' terms into one chain behind the descriptor pins.
  (* keep *) logic [3:0]            lane_open;
  logic [3:0]                       clear_in;
  logic                             clear_all_in;
  logic [CLEAR_DELAY-1:0][3:0]      clear_stage;
  logic [CLEAR_DELAY-1:0]           clear_stage_all;
  logic [3:0]                       clear_seen;
  logic [3:0]                       clear_pending;
  logic [QUEUE_WIDTH:0]             clear_units;
  logic [3:0][CORRECTION_WIDTH-1:0] record_correction;
  logic [3:0]                       known;
  logic [4:0]                       known_units;
  logic [QUEUE_WIDTH-1:0]           known_queue;
  logic [QUEUE_WIDTH:0]             known_sum;
  logic [KNOWN_DELAY-1:0][3:0]      recent_accept;
  logic [KNOWN_DELAY-1:0]           recent_drain;
  logic [4:0]                       recent_count;
  logic [2:0]                       recent_drains;
  logic [2:0]                       known_smallest;
  logic [SIZE_HISTORY-1:0][2:0]     size_history;
  logic [SIZE_HISTORY-1:0][2:0]     history_next;
  logic [2:0]                       smallest_next;
  logic [2:0]                       smallest_size;
  logic [2:0]                       known_largest;
  logic [SIZE_HISTORY-1:0][2:0]     largest_history;
  logic [SIZE_HISTORY-1:0][2:0]     largest_history_next;
  logic [2:0]                       largest_next;
  logic [2:0]                       largest_size;
  logic [QUEUE_WIDTH-1:0]           known_next;
  logic [4:0]                       count_kept;
  (* keep *) logic [4:0][4:0]       recent_sum;
  logic [4:0]                       recent_next;
  logic [2:0]                       drains_kept;
  logic [7:0]                       floor_units;
  logic signed [QUEUE_WIDTH:0]      floor_base;
  logic [CORRECTION_WIDTH-1:0]      correction;
  logic [QUEUE_WIDTH:0]             correction_wide;
  logic [QUEUE_WIDTH-1:0]           virtual_queue;
  logic signed [QUEUE_WIDTH:0]      queue_base;
  logic [4:0][QUEUE_WIDTH:0]        queue_sum;
  logic [4:0][QUEUE_WIDTH-1:0]      queue_next;
  logic [4:0]                       queue_over;
  // The acceptances arrive late. Their count, the prepared sums that it selects and the limit are kept
  // as nets, so that synthesis ends the descriptor pins in a selection and does not fold the sums and
  // the limit's comparisons back behind them.
  (* keep *) logic [3:0]            accepted;
  logic [3:0]                       opened;
  (* keep *) logic [4:0]            accept_exact;
  logic [QUEUE_WIDTH-1:0]           queue_selected;
  (* keep *) logic                  limit;
  logic                             lanes_started;
  logic [7:0][4:0]                  entry_age;
  logic [3:0][4:0]                  pair_age;
  logic [1:0][4:0]                  half_age;
  logic [4:0]                       oldest_age;
  logic [4:0]                       next_wait_age;
  logic [4:0]                       wait_age;
  logic signed [QUEUE_WIDTH:0]      wait_charge;
  logic [6:0]                       flight_count;
  logic [6:0]                       flight_base;
  (* keep *) logic [4:0][6:0]       flight_sum;
  logic [6:0]                       flight_next;

  // acceptance stamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= 5'd0;
    end else begin
      stamp <= stamp + 5'd1;
    end
  end

  // age matrix
  // Bit (s, t) of pair_order, for s < t, is set when entry s is older than entry t. A write of
  // t sets it and a write of s alone clears it, so entries accepted in one cycle order by port.
  for (genvar s = 0; s < 8; s++) begin : g_row
    assign older[s][s] = 1'b0;

    for (genvar t = s + 1; t < 8; t++) begin : g_pair
      localparam int PAIR = 7 * s - s * (s - 1) / 2 + t - s - 1;

      always_ff @(posedge clk) begin
        if (entry_write[t]) begin
          pair_order[PAIR] <= 1'b1;
        end else if (entry_write[s]) begin
          pair_order[PAIR] <= 1'b0;
        end
      end

      assign older[s][t] = !pair_order[PAIR];
      assign older[t][s] = pair_order[PAIR];
    end
  end

  // oldest-first arbitration
  // An entry is a candidate when no older entry for its lane is valid. Either entry of a port can
  // leave first, so an entry behind another lane's descriptor never holds up its own lane.
  for (genvar s = 0; s < 8; s++) begin : g_arbiter
    logic [7:0] conflict;

    for (genvar t = 0; t < 8; t++) begin : g_conflict
      assign conflict[t] = entry_valid[t] & (entry_lane[t] == entry_lane[s]) & older[s][t];
    end

    assign candidate[s] = entry_valid[s] & !(|conflict);
    assign grant[s] = candidate[s] & lane_ready[entry_lane[s]];
  end

  // crossbar
  for (genvar lane = 0; lane < 4; lane++) begin : g_crossbar
    logic [127:0] data;
    logic [4:0]   data_stamp;

    for (genvar s = 0; s < 8; s++) begin : g_select
      assign select[lane][s] = candidate[s] & (entry_lane[s] == 2'(lane));
    end

    assign lane_valid[lane] = |select[lane] & lane_ready[lane];

    assert property (@(posedge clk) disable iff (!rst_n || !checking) (select[lane] & (select[lane] - 8'd1)) == 8'd0);

    always_comb begin
      data = '0;
      data_stamp = '0;
      for (int s = 0; s < 8; s++) begin
        data = data | ({128{select[lane][s]}} & entry_data[s]);
        data_stamp = data_stamp | ({5{select[lane][s]}} & entry_stamp[s]);
      end
    end

    assign lane_data[lane] = data;
    assign lane_stamp[lane] = data_stamp;
  end

  // context clears
  // The clear pulses come from the configuration unit at the east edge and feed the admission count, so
  // they are registered where they enter, and the wire from hcp_cfg is not on the path through the count
  // to the ingress ready flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_in <= 4'b0000;
      clear_all_in <= 1'b0;
    end else begin
      clear_in <= ctx_clear;
      clear_all_in <= ctx_clear_all;
    end
  end

  // A clear reaches the lanes three cycles after the steer sees it, so the descriptors accepted before
  // then are granted before the lane's ready falls for it. Until that fall it counts as one descriptor
  // waiting for each lane it clears, so a descriptor that meets the fall has at most three ahead of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_stage <= '0;
      clear_stage_all <= '0;
    end else begin
      clear_stage <= {clear_stage[CLEAR_DELAY-2:0], clear_in};
      clear_stage_all <= {clear_stage_all[CLEAR_DELAY-2:0], clear_all_in};
    end
  end

  assign lane_clear = clear_stage[CLEAR_DELAY-1];
  assign lane_clear_all = clear_stage_all[CLEAR_DELAY-1];
  assign clear_seen = clear_in | {4{clear_all_in}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_clear
    logic [2:0] window;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window <= '0;
      end else if (clear_seen[lane]) begin
        window <= 3'(CLEAR_WINDOW - 1);
      end else if (window != 3'd0) begin
        window <= window - 3'd1;
      end
    end

    assign clear_pending[lane] = clear_seen[lane] | (window != 3'd0);
  end

  assign clear_units = clear_all_in ? (QUEUE_WIDTH + 1)'(4 * CLEAR_UNITS)
                     : |clear_in ? (QUEUE_WIDTH + 1)'(CLEAR_UNITS)
                     : '0;

  // descriptors held after the cycle
  // The limit of two applies to each lane, because the four descriptors that one cycle accepts for four
  // lanes all leave in the next. A total across the ports would close every port in every other cycle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_held
    logic [3:0] present;
    logic [3:0] present_fits;
    logic [3:0] arriving;
    // Kept as nets, with lane_open, so that synthesis builds each lane's count of arrivals and its room
    // apart. The room comes from registers and the lane valid, and is ready before the late count.
    (* keep *) logic [3:0] arrivals;
    (* keep *) logic [3:0] allowed;

    always_comb begin
      present = 4'(clear_pending[lane]);
      for (int s = 0; s < 8; s++) begin
        present = present + 4'(entry_valid[s] & (entry_lane[s] == 2'(lane)));
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_fits
      assign present_fits[k] = present <= 4'(k);
    end

    // acceptances arrive late, so their count is kept as a thermometer code
    for (genvar p = 0; p < 4; p++) begin : g_arriving
      assign arriving[p] = accept[p] & (accept_lane[p] == 2'(lane));
    end

    assign arrivals[0] = |arriving;
    assign arrivals[1] = (arriving[0] & arriving[1]) | (arriving[0] & arriving[2]) | (arriving[0] & arriving[3])
                       | (arriving[1] & arriving[2]) | (arriving[1] & arriving[3]) | (arriving[2] & arriving[3]);
    assign arrivals[2] = (arriving[0] & arriving[1] & arriving[2]) | (arriving[0] & arriving[1] & arriving[3])
                       | (arriving[0] & arriving[2] & arriving[3]) | (arriving[1] & arriving[2] & arriving[3]);
    assign arrivals[3] = &arriving;

    // at most one entry of a lane leaves per cycle; allowed[j] is set when j more fit
    assign allowed[0] = lane_valid[lane] ? present_fits[3] : present_fits[2];
    assign allowed[1] = lane_valid[lane] ? present_fits[2] : present_fits[1];
    assign allowed[2] = lane_valid[lane] ? present_fits[1] : present_fits[0];
    assign allowed[3] = lane_valid[lane] & present_fits[0];
    assign lane_open[lane] = allowed[0]
                           & (!arrivals[0] | allowed[1])
                           & (!arrivals[1] | allowed[2])
                           & (!arrivals[2] | allowed[3])
                           & !arrivals[3];
  end

  // record size corrections
  // A record in the merge input register replaces the 6 units counted at its acceptance by its own
  // size. A clear record was counted in full when the steer saw it.
  for (genvar k = 0; k < 4; k++) begin : g_correction
    logic [CORRECTION_WIDTH-1:0] units;

    assign units = CORRECTION_WIDTH'(taken_units[3 * k +: 3]);
    assign record_correction[k] = !taken_valid[k] | taken_clear[k] ? '0
                                : units - CORRECTION_WIDTH'(ITEM_UNITS);
  end

  // Record corrections and the egress drain reach the queue a cycle late. They are refunds, which are
  // safe to delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correction <= '0;
    end else begin
      correction <= record_correction[0] + record_correction[1] + record_correction[2] + record_correction[3]
                  - (egr_tready ? CORRECTION_WIDTH'(WORD_UNITS) : '0);
    end
  end

  // virtual egress queue
  assign correction_wide = {{(QUEUE_WIDTH + 1 - CORRECTION_WIDTH){correction[CORRECTION_WIDTH-1]}}, correction};
  assign queue_base = (QUEUE_WIDTH + 1)'(virtual_queue) + correction_wide + (QUEUE_WIDTH + 1)'(waste_units)
                    + clear_units;

  // descriptors waiting for their lane
  // Descriptors accepted while one waits can pass it on other lanes, so the bound is lowered by one word
  // for each cycle since the acceptance of the oldest descriptor in the entries, granted in the cycle or
  // not. The age is prepared a cycle ahead from the entries that stay, so that neither the arbitration
  // nor the eight stamps stand in front of the admission sum.
  for (genvar s = 0; s < 8; s++) begin : g_waiting
    assign entry_age[s] = entry_valid[s] & !grant[s] ? stamp - entry_stamp[s] + 5'd1 : 5'd0;
  end

  // a tree of pairwise maxima; the acceptances arrive late, so they only fill an empty result
  for (genvar s = 0; s < 4; s++) begin : g_age_pair
    assign pair_age[s] = entry_age[2 * s] > entry_age[2 * s + 1] ? entry_age[2 * s] : entry_age[2 * s + 1];
  end

  assign half_age[0] = pair_age[0] > pair_age[1] ? pair_age[0] : pair_age[1];
  assign half_age[1] = pair_age[2] > pair_age[3] ? pair_age[2] : pair_age[3];
  assign oldest_age = half_age[0] > half_age[1] ? half_age[0] : half_age[1];
  assign next_wait_age = oldest_age != 5'd0 ? oldest_age : 5'(|accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_age <= '0;
    end else begin
      wait_age <= next_wait_age;
    end
  end

  assign wait_charge = (QUEUE_WIDTH + 1)'({wait_age, 4'b0});

  // floor of the queue from known sizes
  // A refund that reaches the queue while it sits at 0 is lost, and the refunds of the records then in
  // flight later hold the queue below the backlog that it models, after a switch to larger records by
  // the growth of eight cycles and after a stall by the refunds in flight when it began. The known
  // queue is the same model with every record counted at its own size, which the merge input register
  // shows seven cycles after the acceptance, and with the drain of seven cycles ago. The last seven
  // cycles of acceptances are added at the smallest size among the records of the last five cycles in
  // which the merge input register held records, less their drain, and the ports are also held when
  // that floor exceeds the bound. It follows the backlog once sizes have risen for five such cycles,
  // and stays below the queue while they vary within every five.
  for (genvar k = 0; k < 4; k++) begin : g_known
    assign known[k] = taken_valid[k] & !taken_clear[k];
  end

  always_comb begin
    known_units = '0;
    known_smallest = 3'd7;
    known_largest = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (known[k]) begin
        known_units = known_units + 5'(taken_units[3 * k +: 3]);
        if (taken_units[3 * k +: 3] < known_smallest) begin
          known_smallest = taken_units[3 * k +: 3];
        end
        if (taken_units[3 * k +: 3] > known_largest) begin
          known_largest = taken_units[3 * k +: 3];
        end
      end
    end
  end

  assign known_sum = (QUEUE_WIDTH + 1)'(known_queue) + (QUEUE_WIDTH + 1)'(known_units) + (QUEUE_WIDTH + 1)'(waste_units)
                   - (recent_drain[KNOWN_DELAY-1] ? (QUEUE_WIDTH + 1)'(WORD_UNITS) : '0);
  assign known_next = known_sum[QUEUE_WIDTH] ? '0 : known_sum[QUEUE_WIDTH-1:0];

  // a cycle without records leaves the history as it is
  assign history_next = |known ? {size_history[SIZE_HISTORY-2:0], known_smallest} : size_history;
  assign largest_history_next = |known ? {largest_history[SIZE_HISTORY-2:0], known_largest} : largest_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known_queue <= '0;
      recent_accept <= '0;
      recent_drain <= '0;
      recent_count <= '0;
      recent_drains <= '0;
      size_history <= '1;
      largest_history <= '0;
    end else begin
      known_queue <= known_next;
      recent_accept <= {recent_accept[KNOWN_DELAY-2:0], accept};
      recent_drain <= {recent_drain[KNOWN_DELAY-2:0], egr_tready};
      recent_count <= recent_next;
      recent_drains <= drains_kept + 3'(egr_tready);
      size_history <= history_next;
      largest_history <= largest_history_next;
    end
  end

  // the counts of the last seven cycles, less the cycle that leaves the window
  assign count_kept = recent_count - 5'(recent_accept[KNOWN_DELAY-1][0]) - 5'(recent_accept[KNOWN_DELAY-1][1])
                    - 5'(recent_accept[KNOWN_DELAY-1][2]) - 5'(recent_accept[KNOWN_DELAY-1][3]);
  assign drains_kept = recent_drains - 3'(recent_drain[KNOWN_DELAY-1]);

  // the acceptances arrive late, so they select one of five prepared counts
  for (genvar k = 0; k < 5; k++) begin : g_recent_sum
    assign recent_sum[k] = count_kept + 5'(k);
  end

  always_comb begin
    recent_next = '0;
    for (int k = 0; k < 5; k++) begin
      recent_next = recent_next | ({5{accept_exact[k]}} & recent_sum[k]);
    end
  end

  // 2 units while no record is known since reset
  always_comb begin
    smallest_next = 3'd7;
    for (int h = 0; h < SIZE_HISTORY; h++) begin
      if (history_next[h] < smallest_next) begin
        smallest_next = history_next[h];
      end
    end
    if (smallest_next > 3'(ITEM_UNITS) || smallest_next < 3'd2) begin
      smallest_next = 3'd2;
    end
  end

  // The floor is taken from registers alone: the known queue, the smallest size and the counts of the
  // last seven cycles, so that the minimum over the merge input register is not in the same cycle as
  // the product and the comparison.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smallest_size <= 3'd2;
    end else begin
      smallest_size <= smallest_next;
    end
  end

  // 6 units while no record is known since reset
  always_comb begin
    largest_next = 3'd0;
    for (int h = 0; h < SIZE_HISTORY; h++) begin
      if (largest_history_next[h] > largest_next) begin
        largest_next = largest_history_next[h];
      end
    end
    if (largest_next > 3'(ITEM_UNITS) || largest_next < 3'd2) begin
      largest_next = 3'(ITEM_UNITS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      largest_size <= 3'(ITEM_UNITS);
    end else begin
      largest_size <= largest_next;
    end
  end

  assign floor_units = 8'(smallest_size) * 8'(recent_count);
  assign floor_base = (QUEUE_WIDTH + 1)'(known_queue) + (QUEUE_WIDTH + 1)'(floor_units)
                    - (QUEUE_WIDTH + 1)'({recent_drains, 4'b0});

  // The acceptances arrive late in the cycle, so they select one of five prepared sums. While the SRAM
  // FIFO holds words, each word passes its write and read, so the bound is two words lower. While the
  // frame is near its end, the floor's bound also leaves room for the unused units and the link header
  // of a close on its size, which reach both sums only as the last word leaves. The queue keeps its
  // bound there: it counts the records in flight at 6 units, and a bound lowered for it held the
  // bursts of 24- and 8-byte records in the merge test below four per cycle. The floor counts each open
  // port at the largest size of the last five cycles of known records rather than at 6 units. With 4-unit
  // records F equals K, and ports counted at 6 units were closed at every frame end while K was 0.
  for (genvar k = 0; k < 5; k++) begin : g_queue_sum
    localparam logic signed [QUEUE_WIDTH:0] OVER_BOUND = (QUEUE_WIDTH + 1)'(ADMIT_LIMIT - ITEM_UNITS * k);
    localparam logic signed [QUEUE_WIDTH:0] FIFO_BOUND = (QUEUE_WIDTH + 1)'(ADMIT_LIMIT - FIFO_UNITS - ITEM_UNITS * k);
    localparam logic signed [QUEUE_WIDTH:0] FLOOR_OVER_BOUND = (QUEUE_WIDTH + 1)'(ADMIT_LIMIT);
    localparam logic signed [QUEUE_WIDTH:0] FLOOR_FIFO_BOUND = (QUEUE_WIDTH + 1)'(ADMIT_LIMIT - FIFO_UNITS);

    logic signed [QUEUE_WIDTH:0] bound;
    logic signed [QUEUE_WIDTH:0] floor_bound;

    assign bound = fifo_busy ? FIFO_BOUND : OVER_BOUND;
    assign floor_bound = (fifo_busy ? FLOOR_FIFO_BOUND : FLOOR_OVER_BOUND) - (QUEUE_WIDTH + 1)'(8'(largest_size) * 8'(k))
                       - (frame_ending ? (QUEUE_WIDTH + 1)'(FRAME_END_UNITS) : '0);
    assign queue_sum[k] = queue_base + (QUEUE_WIDTH + 1)'(ITEM_UNITS * k);
    assign queue_next[k] = queue_sum[k][QUEUE_WIDTH] ? '0 : queue_sum[k][QUEUE_WIDTH-1:0];
    assign queue_over[k] = queue_base + wait_charge > bound | floor_base + wait_charge > floor_bound;
  end

  // acceptance count as a thermometer code, bit k set for more than k
  assign accepted[0] = |accept;
  assign accepted[1] = (accept[0] & accept[1]) | (accept[0] & accept[2]) | (accept[0] & accept[3])
                     | (accept[1] & accept[2]) | (accept[1] & accept[3]) | (accept[2] & accept[3]);
  assign accepted[2] = (accept[0] & accept[1] & accept[2]) | (accept[0] & accept[1] & accept[3])
                     | (accept[0] & accept[2] & accept[3]) | (accept[1] & accept[2] & accept[3]);
  assign accepted[3] = &accept;

  assign accept_exact = {accepted, 1'b1} & ~{1'b0, accepted};

  // open ports as a thermometer code, from the ready flops
  assign opened[0] = |port_open;
  assign opened[1] = (port_open[0] & port_open[1]) | (port_open[0] & port_open[2]) | (port_open[0] & port_open[3])
                   | (port_open[1] & port_open[2]) | (port_open[1] & port_open[3]) | (port_open[2] & port_open[3]);
  assign opened[2] = (port_open[0] & port_open[1] & port_open[2]) | (port_open[0] & port_open[1] & port_open[3])
                   | (port_open[0] & port_open[2] & port_open[3]) | (port_open[1] & port_open[2] & port_open[3]);
  assign opened[3] = &port_open;

  always_comb begin
    queue_selected = '0;
    for (int k = 0; k < 5; k++) begin
      queue_selected = queue_selected | ({QUEUE_WIDTH{accept_exact[k]}} & queue_next[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      virtual_queue <= '0;
    end else begin
      virtual_queue <= queue_selected;
    end
  end

  // descriptors whose records have not reached the packer, for its flush timer
  // A record leaves the count as it enters the merge input register, a cycle before its vector reaches
  // the packer. Clear records are not counted. The count less the known records comes from registers,
  // and the acceptances, which arrive late, select one of five prepared sums, as for the queue. The
  // base neither falls below 0 nor comes near the top of its range (the assertions below), so a sum
  // with an acceptance is never 0.
  assign flight_base = flight_count - 7'(known[0]) - 7'(known[1]) - 7'(known[2]) - 7'(known[3]);

  for (genvar k = 0; k < 5; k++) begin : g_flight_sum
    assign flight_sum[k] = flight_base + 7'(k);
  end

  always_comb begin
    flight_next = '0;
    for (int k = 0; k < 5; k++) begin
      flight_next = flight_next | ({7{accept_exact[k]}} & flight_sum[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_count <= '0;
      records_pending <= 1'b0;
    end else begin
      flight_count <= flight_next;
      records_pending <= accepted[0] | flight_base != 7'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checking)
                   7'(known[0]) + 7'(known[1]) + 7'(known[2]) + 7'(known[3]) <= flight_count);
  assert property (@(posedge clk) disable iff (!rst_n || !checking) flight_count < 7'd124);

  // The lanes leave reset a few cycles after the top, so the ports stay closed until every lane's ready
  // has been seen. A descriptor accepted earlier would wait for its lane on top of its ingress wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_started <= 1'b0;
    end else if (&lane_ready) begin
      lanes_started <= 1'b1;
    end
  end

  // admission limit
  // Every open port is counted as accepting, so the limit comes from registers alone and the
  // descriptor pins do not pass through it to the ready flops.
  // The bound falls as more descriptors are counted, so each comparison needs only its own
  // thermometer bit. The ports also close once the oldest waiting descriptor is two cycles old, so
  // that only the acceptances of the two cycles after its own can pass it. A descriptor that waits
  // four grants then shares its vector with none of them.
  assign limit = egr_tready
               & (wait_age >= 5'(WAIT_HOLD)
                  | queue_over[0]
                  | (opened[0] & queue_over[1])
                  | (opened[1] & queue_over[2])
                  | (opened[2] & queue_over[3])
                  | (opened[3] & queue_over[4]));
  assign admit = &lane_open & !limit & lanes_started;

  // the buffers bound the queue well below 3,072 units, so the sums never wrap
  assert property (@(posedge clk) disable iff (!rst_n || !checking) virtual_queue < QUEUE_WIDTH'(3072));

endmodule
