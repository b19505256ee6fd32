module hcp_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   rec_valid,
  input  logic [767:0] rec_data,
  input  logic [11:0]  rec_units,
  input  logic [19:0]  rec_stamp,
  output logic [3:0]   rec_ready,
  input  logic [4:0]   stamp,

  input  logic [4:0]   tail_units,
  input  logic [1:0]   rotate_words,
  input  logic [2:0]   queue_words,
  input  logic         fifo_room,

  output logic         vector_valid,
  output logic [767:0] vector_data,
  output logic [4:0]   vector_units,
  output logic [3:0]   vector_record_valid,
  output logic [19:0]  vector_record_end,
  output logic [19:0]  vector_suffix_age,

  output logic [3:0]   taken_valid,
  output logic [11:0]  taken_units,
  output logic [3:0]   taken_clear
);

  logic [3:0]             take;
  logic                   input_load;
  logic [3:0]             input_valid;
  logic [3:0][2:0]        input_units;
  logic [3:0][4:0]        input_age;
  logic [4:0]             input_total;
  logic [3:0][5:0][31:0]  input_data;

  logic [11:0][31:0]      low_moved;
  logic [11:0][31:0]      high_moved;
  logic [11:0][31:0]      low_pair;
  logic [11:0][31:0]      high_pair;
  logic [23:0][31:0]      upper_moved;
  logic [23:0][31:0]      compacted;
  logic [3:0]             low_units;
  logic [3:0]             high_units;
  logic [3:0][4:0]        record_end;
  logic [3:0][4:0]        suffix_age;
  logic                   vector_load;
  logic                   vector_clk;

  logic [1:0]             vector_words;
  logic [1:0]             input_words;
  logic [3:0]             queue_need;
  logic [3:0]             ready_limit;
  logic                   room_idle;
  logic                   room_taken;
  logic                   ready_next;

  function automatic logic [4:0] older(logic [4:0] first, logic [4:0] second);
    return first > second ? first : second;
  endfunction

  // merge input register
  // The lane side arrives late, so records, sizes and stamps are registered as they come, and only
  // the take reaches the valid flops and the clock gates.
  assign take = rec_ready & rec_valid;
  assign input_load = |take;

  // a lane that was not taken keeps its old record, which the valid bit masks
  for (genvar k = 0; k < 4; k++) begin : g_input
    logic             lane_clk;
    logic [5:0][31:0] data;
    logic [2:0]       units;
    logic [4:0]       record_stamp;

    hcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (take[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= rec_data[192*k +: 192];
      units <= rec_units[3*k +: 3];
      record_stamp <= rec_stamp[5*k +: 5];
    end

    assign input_data[k] = input_valid[k] ? data : '0;
    assign input_units[k] = input_valid[k] ? units : 3'd0;
    assign taken_clear[k] = input_valid[k] & data[0][16];

    // ages are taken as they will be when the record reaches the tail, two cycles on
    assign input_age[k] = input_valid[k] ? stamp + 5'd2 - record_stamp : 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= take;
    end
  end

  assign taken_valid = input_valid;
  assign taken_units = input_units;

  // compaction, pairs first
  always_comb begin
    low_moved = {192'b0, input_data[1]};
    high_moved = {192'b0, input_data[3]};
    for (int s = 0; s < 3; s++) begin
      if (input_units[0][s]) begin
        low_moved = low_moved << (32 << s);
      end
      if (input_units[2][s]) begin
        high_moved = high_moved << (32 << s);
      end
    end
  end

  assign low_pair = {192'b0, input_data[0]} | low_moved;
  assign high_pair = {192'b0, input_data[2]} | high_moved;
  assign low_units = input_units[0] + input_units[1];
  assign high_units = input_units[2] + input_units[3];

  always_comb begin
    upper_moved = {384'b0, high_pair};
    for (int s = 0; s < 4; s++) begin
      if (low_units[s]) begin
        upper_moved = upper_moved << (32 << s);
      end
    end
  end

  assign compacted = {384'b0, low_pair} | upper_moved;

  // record ends and oldest age from each record on
  assign record_end[0] = {2'b0, input_units[0]};
  assign record_end[1] = {1'b0, low_units};
  assign record_end[2] = low_units + 5'(input_units[2]);
  assign record_end[3] = low_units + high_units;
  assign input_total = record_end[3];

  assign suffix_age[3] = input_age[3];
  assign suffix_age[2] = older(input_age[2], input_age[3]);
  assign suffix_age[1] = older(input_age[1], suffix_age[2]);
  assign suffix_age[0] = older(older(input_age[0], input_age[1]), suffix_age[2]);

  // compacted-vector register
  assign vector_load = |input_valid;

  hcp_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_load),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector_data <= compacted;
  end

  always_ff @(posedge clk) begin
    vector_record_end <= record_end;
    vector_suffix_age <= suffix_age;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      vector_units <= '0;
      vector_record_valid <= '0;
    end else begin
      vector_valid <= vector_load;
      vector_units <= input_total;
      vector_record_valid <= input_valid;
    end
  end

  // word queue reservation
  // A vector can start at most two words, and one when it has 14 units or fewer. The tail holds one
  // more, and the vector that rec_ready would admit next is counted as full. While the SRAM FIFO has
  // room, six words leave the queue in the next six cycles, which gives the limit of 10, else 4.
  // The size of a vector taken in this cycle arrives too late, so it is counted as two words until
  // the input register holds it.
  assign input_words = !(|input_valid) ? 2'd0 : input_total >= 5'd15 ? 2'd2 : 2'd1;
  assign queue_need = 4'(queue_words) + 4'(rotate_words) + 4'(tail_units != 5'd0) + 4'(vector_words) + 4'(input_words);
  assign ready_limit = fifo_room ? 4'd10 : 4'd4;

  // the lane side arrives last, so it selects between two comparisons made beforehand
  assign room_idle = queue_need <= ready_limit;
  assign room_taken = queue_need + 4'd2 <= ready_limit;
  assign ready_next = input_load ? room_taken : room_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_words <= '0;
      rec_ready <= '0;
    end else begin
      vector_words <= input_words;
      rec_ready <= {4{ready_next}};
    end
  end

endmodule
