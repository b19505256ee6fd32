module hcp_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [2:0]   flush_timeout,
  output logic [15:0]  frame_sequence,

  input  logic         vector_valid,
  input  logic [767:0] vector_data,
  input  logic [4:0]   vector_units,
  input  logic [3:0]   vector_record_valid,
  input  logic [19:0]  vector_record_end,
  input  logic [19:0]  vector_suffix_age,
  input  logic         records_pending,

  input  logic [2:0]   queue_words,

  output logic         word0_valid,
  output logic [511:0] word0_data,
  output logic [4:0]   word0_units,
  output logic         word0_last,
  output logic         word1_valid,
  output logic [511:0] word1_data,
  output logic [4:0]   word1_units,
  output logic         word1_last,

  output logic [4:0]   tail_units,
  output logic [1:0]   rotate_words,
  output logic [4:0]   waste_units,
  output logic         frame_ending
);

  // assertions start at the first reset, because the state before it is arbitrary; the flag has no
  // load outside them, so synthesis removes it
  logic checking;
  initial checking = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checking <= 1'b1;

  localparam logic [15:0] LINK_MARK = 16'h4843;
  localparam int FRAME_REACH = 240;

  logic [15:0][31:0] tail_data;
  logic [3:0]        tail_shift;
  logic [4:0]        tail_age;
  logic [2:0]        flush_timer;
  logic              timer_due;
  logic [9:0]        frame_room;

  logic              tail_busy;
  logic              tail_full;
  logic [3:0]        ahead;
  logic              old_due;
  logic              vector_due;
  logic              size_close;
  logic              new_frame;
  logic              lead;
  logic              old_kept;
  logic              single_word;
  logic              timer_flush;
  logic              flush;

  logic [39:0][31:0] append_moved;
  logic [39:0][31:0] append_stream;
  logic [5:0]        append_total;
  logic [1:0]        append_words;
  logic [15:0][31:0] append_tail;
  logic [4:0]        append_tail_units;
  logic [31:0][31:0] frame_stream;
  logic [5:0]        frame_total;
  logic              frame_words;
  logic [15:0][31:0] frame_tail;
  logic [4:0]        frame_tail_units;

  logic [1:0]        stream_words;
  logic [15:0][31:0] stream_first;
  logic [15:0][31:0] stream_second;
  logic [4:0]        stream_tail_units;
  logic              word0_load;
  logic              word1_load;
  logic              word0_clk;
  logic              word1_clk;
  logic              tail_clk;
  logic [4:0]        word0_units_next;
  logic [4:0]        spare_units;
  logic [4:0]        spare_framed;

  logic [3:0][4:0]   record_end;
  logic [3:0][4:0]   suffix_age;
  logic [3:0]        append_reach;
  logic [3:0]        frame_reach;
  logic [4:0]        append_age;
  logic [4:0]        frame_age;
  logic              tail_kept;
  logic [4:0]        next_tail_age;
  logic              new_word;
  logic              next_tail_busy;
  logic [2:0]        next_timer;
  logic              continue_due;

  function automatic logic [4:0] older(logic [4:0] first, logic [4:0] second);
    return first > second ? first : second;
  endfunction

  function automatic logic [4:0] first_age(logic [3:0] reach, logic [3:0][4:0] age);
    return reach[0] ? age[0] : reach[1] ? age[1] : reach[2] ? age[2] : reach[3] ? age[3] : 5'd0;
  endfunction

  assign record_end = vector_record_end;
  assign suffix_age = vector_suffix_age;
  assign tail_busy = tail_units != 5'd0;
  assign tail_full = tail_units[4];

  // frame start and size close
  assign size_close = tail_busy & vector_valid & frame_room[9:5] == 5'd0 & vector_units > frame_room[4:0];
  assign new_frame = vector_valid & (size_close | !tail_busy);
  assign lead = tail_busy & vector_valid & (size_close | tail_full);

  // deadline of the next tail
  // A tail sent now reaches the pins three cycles on, after the words in the rotate register and the
  // word queue less the two that leave meanwhile. Ages here are those of the next cycle, so the rule
  // fires at the last age that still meets 16 cycles.
  assign ahead = 4'(queue_words) + 4'(rotate_words);
  assign old_due = tail_age >= 5'd13 || 6'(tail_age) + 6'(ahead) >= 6'd15;
  assign vector_due = suffix_age[0] >= 5'd14 || 6'(suffix_age[0]) + 6'(ahead) >= 6'd16;

  // rotation behind the tail
  always_comb begin
    append_moved = {512'b0, vector_data};
    for (int s = 0; s < 4; s++) begin
      if (tail_shift[s]) begin
        append_moved = append_moved << (32 << s);
      end
    end
  end

  assign append_stream = append_moved | {768'b0, tail_full ? 512'b0 : tail_data};
  assign append_total = 6'(tail_units[3:0]) + 6'(vector_units);
  assign append_words = append_total > 6'd32 ? 2'd2 : append_total > 6'd16 ? 2'd1 : 2'd0;
  assign append_tail = append_words == 2'd0 ? append_stream[15:0]
                     : append_words == 2'd1 ? append_stream[31:16]
                     : {256'b0, append_stream[39:32]};
  assign append_tail_units = 5'(append_total - {append_words, 4'b0});

  // new frame behind the link header
  assign frame_stream = {192'b0, vector_data, 32'b0, LINK_MARK, frame_sequence};
  assign frame_total = 6'(vector_units) + 6'd2;
  assign frame_words = vector_units >= 5'd15;
  assign frame_tail = frame_words ? frame_stream[31:16] : frame_stream[15:0];
  assign frame_tail_units = 5'(frame_total - {1'b0, frame_words, 4'b0});

  assign stream_words = new_frame ? {1'b0, frame_words} : append_words;
  assign stream_first = new_frame ? frame_stream[15:0] : append_stream[15:0];
  assign stream_second = new_frame ? frame_stream[31:16] : append_stream[31:16];
  assign stream_tail_units = new_frame ? frame_tail_units : append_tail_units;

  // flush
  // The next tail is sent now, with tlast, when its timer or its oldest record is due in the next cycle.
  // Only a tail that leaves alone is sent, so at most two words leave in a cycle and the tail of the last
  // vector that rec_ready admitted never reaches the word queue before the next cycle.
  // The timer waits while an accepted descriptor's record is still on its way. Under load every hold of
  // the ports leaves cycles without a vector, and a short timer would close the frame there with a partly
  // filled word, whose unused units and the next link header reach the admission count only as it leaves.
  assign old_kept = tail_busy & !new_frame;
  assign single_word = !lead & (!vector_valid | stream_words == 2'd0);
  assign timer_flush = (old_kept ? timer_due : flush_timeout <= 3'd1) & !records_pending;
  assign flush = (tail_busy | vector_valid) & single_word
               & (timer_flush | (vector_valid & vector_due) | (old_kept & old_due));

  // rotate register
  assign word0_load = lead | flush | (vector_valid & stream_words != 2'd0);
  assign word1_load = vector_valid & (lead ? stream_words != 2'd0 : stream_words == 2'd2);

  hcp_clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (word0_load),
    .test_enable (scan_en),
    .gated_clk   (word0_clk)
  );

  hcp_clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (word1_load),
    .test_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  always_ff @(posedge word0_clk) begin
    word0_data <= lead | !vector_valid ? tail_data : stream_first;
  end

  always_ff @(posedge word1_clk) begin
    word1_data <= lead ? stream_first : stream_second;
  end

  assign word0_units_next = lead | !vector_valid ? tail_units : stream_words == 2'd0 ? stream_tail_units : 5'd16;

  always_ff @(posedge clk) begin
    word0_units <= word0_units_next;
    word0_last <= (lead & size_close) | flush;
  end

  assign word1_units = 5'd16;
  assign word1_last = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word0_valid <= 1'b0;
      word1_valid <= 1'b0;
      rotate_words <= '0;
    end else begin
      word0_valid <= word0_load;
      word1_valid <= word1_load;
      rotate_words <= 2'(word0_load) + 2'(word1_load);
    end
  end

  // tail
  hcp_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (vector_valid),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  // The rotation takes its amount from a copy of the tail count, to keep its fanout off the control
  // logic. The copy is not cleared, as an empty tail never uses it.
  always_ff @(posedge tail_clk) begin
    tail_data <= new_frame ? frame_tail : append_tail;
    tail_shift <= stream_tail_units[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_units <= '0;
    end else if (flush) begin
      tail_units <= '0;
    end else if (vector_valid) begin
      tail_units <= stream_tail_units;
    end
  end

  // frame size and sequence number
  always_ff @(posedge clk) begin
    if (vector_valid) begin
      frame_room <= new_frame ? 10'd1022 - 10'(vector_units) : frame_room - 10'(vector_units);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sequence <= '0;
    end else if (new_frame) begin
      frame_sequence <= frame_sequence + 16'd1;
    end
  end

  // oldest record with a unit in the next tail
  for (genvar k = 0; k < 4; k++) begin : g_reach
    assign append_reach[k] = vector_record_valid[k] & (6'(tail_units[3:0]) + 6'(record_end[k]) > {append_words, 4'b0});
    assign frame_reach[k] = vector_record_valid[k] & (!frame_words | record_end[k] >= 5'd15);
  end

  assign tail_kept = tail_busy & !tail_full & append_words == 2'd0;
  assign append_age = tail_kept ? older(tail_age + 5'd1, suffix_age[0]) : first_age(append_reach, suffix_age);
  assign frame_age = first_age(frame_reach, suffix_age);
  assign next_tail_age = !vector_valid ? tail_age + 5'd1 : new_frame ? frame_age : append_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_age <= '0;
    end else begin
      tail_age <= next_tail_age;
    end
  end

  // flush timer
  assign new_word = lead | new_frame | stream_words != 2'd0;
  assign next_tail_busy = !flush & (vector_valid | tail_busy);
  assign next_timer = !next_tail_busy ? 3'd0
                    : vector_valid & new_word ? 3'd1
                    : flush_timer == 3'd7 ? 3'd7
                    : flush_timer + 3'd1;

  // due in the next cycle, for a new tail word and for the present one
  assign continue_due = 4'(flush_timer) + 4'd2 >= 4'(flush_timeout);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_timer <= '0;
      timer_due <= 1'b0;
    end else begin
      flush_timer <= next_timer;
      timer_due <= next_tail_busy & (vector_valid & new_word ? flush_timeout <= 3'd2 : continue_due);
    end
  end

  // units without records, for the admission limit
  // Only word0 can leave partly filled. The sums are prepared ahead of the late load and frame selects.
  assign spare_units = 5'd16 - word0_units_next;
  assign spare_framed = spare_units + 5'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waste_units <= '0;
    end else begin
      waste_units <= word0_load ? (new_frame ? spare_framed : spare_units) : (new_frame ? 5'd2 : 5'd0);
    end
  end

  // frame end ahead
  // A frame that closes on its size leaves the rest of its last word unused and starts the next behind
  // a link header. Those units reach the admission count only as the word leaves, after the records
  // behind them were accepted, so the steer lowers its bound while the frame has less room than the
  // records of eight cycles of acceptances and the merge stages can fill.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_ending <= 1'b0;
    end else begin
      frame_ending <= tail_busy & frame_room < 10'(FRAME_REACH);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(lead && stream_words == 2'd2));

endmodule
