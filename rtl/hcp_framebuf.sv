module hcp_framebuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word0_valid,
  input  logic [511:0] word0_data,
  input  logic [4:0]   word0_units,
  input  logic         word0_last,
  input  logic         word1_valid,
  input  logic [511:0] word1_data,
  input  logic [4:0]   word1_units,
  input  logic         word1_last,

  output logic [2:0]   queue_words,
  output logic         fifo_room,
  output logic         fifo_busy,

  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [4:0]   out_units,
  output logic         out_last,
  input  logic         out_ready
);

  // assertions start at the first reset, because the state before it is arbitrary; the flag has no
  // load outside them, so synthesis removes it
  logic checking;
  initial checking = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checking <= 1'b1;

  localparam int QUEUE_DEPTH = 6;
  localparam int FIFO_DEPTH = 128;
  localparam int ROOM_WORDS = 6;

  logic [QUEUE_DEPTH-1:0][511:0] entry_data;
  logic [QUEUE_DEPTH-1:0][4:0]   entry_units;
  logic [QUEUE_DEPTH-1:0]        entry_last;
  logic [2:0]                    queue_write;
  logic [2:0]                    queue_write_second;
  logic [2:0]                    queue_read;
  logic [2:0]                    queue_read_next;
  logic [7:0][2:0]               slice_read;
  logic [1:0]                    push_count;
  logic [1:0][511:0]             bank_data;
  logic [1:0][4:0]               bank_units;
  logic [1:0]                    bank_last;
  logic [511:0]                  head_data;
  logic [4:0]                    head_units;
  logic                          head_last;
  logic                          queue_busy;
  logic                          queue_low;
  logic                          pop;

  logic [6:0]                    fifo_write_address;
  logic [6:0]                    fifo_read_address;
  logic [7:0]                    stored_words;
  logic [7:0]                    stored_next;
  logic                          ahead_valid;
  logic                          ahead_next;
  logic [511:0]                  ahead_data;
  logic [3:0]                    ahead_code;
  logic                          ahead_last;
  logic [FIFO_DEPTH-1:0][4:0]    side_entry;
  logic [4:0]                    side_read;
  logic                          side_write;
  logic                          fifo_empty;
  logic                          hold;
  logic                          bypass;
  logic                          head_taken;
  logic                          fifo_push;
  logic                          ahead_taken;
  logic                          sram_read;

  function automatic logic [2:0] queue_step(logic [2:0] position, logic [1:0] count);
    logic [3:0] sum;
    sum = 4'(position) + 4'(count);
    return sum >= 4'(QUEUE_DEPTH) ? 3'(sum - 4'(QUEUE_DEPTH)) : 3'(sum);
  endfunction

  // word queue
  assign push_count = 2'(word0_valid) + 2'(word1_valid);
  assign queue_write_second = queue_step(queue_write, 2'd1);

  // even and odd entries form two banks, and the two words of a cycle always go to different banks
  assign bank_data[0] = queue_write[0] ? word1_data : word0_data;
  assign bank_data[1] = queue_write[0] ? word0_data : word1_data;
  assign bank_units[0] = queue_write[0] ? word1_units : word0_units;
  assign bank_units[1] = queue_write[0] ? word0_units : word1_units;
  assign bank_last[0] = queue_write[0] ? word1_last : word0_last;
  assign bank_last[1] = queue_write[0] ? word0_last : word1_last;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic         first_write;
    logic         second_write;
    logic         entry_clk;
    logic [511:0] data;
    logic [4:0]   units;
    logic         last;

    assign first_write = word0_valid & queue_write == 3'(i);
    assign second_write = word1_valid & queue_write_second == 3'(i);

    hcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_write | second_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= bank_data[i % 2];
      units <= bank_units[i % 2];
      last <= bank_last[i % 2];
    end

    assign entry_data[i] = data;
    assign entry_units[i] = units;
    assign entry_last[i] = last;
  end

  // Eight copies of the read pointer, one for each 64-bit slice of the head word. A single register
  // drove the 512-bit select through eight buffer stages and set the top's worst setup path into
  // the frame-buffer SRAMs (top-r2). The keep attribute on a block of its own stops synthesis from
  // merging the copies.
  for (genvar slice = 0; slice < 8; slice++) begin : g_read
    logic [QUEUE_DEPTH-1:0][63:0] entry_slice;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_read[slice] <= '0;
      end else begin
        slice_read[slice] <= queue_read_next;
      end
    end

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry_slice
      assign entry_slice[entry] = entry_data[entry][slice * 64 +: 64];
    end

    assign head_data[slice * 64 +: 64] = entry_slice[slice_read[slice]];

    assert property (@(posedge clk) disable iff (!rst_n || !checking) slice_read[slice] == queue_read);
  end

  assign head_units = entry_units[queue_read];
  assign head_last = entry_last[queue_read];
  assign queue_busy = queue_words != 3'd0;

  // the head goes straight to egress only while the SRAM FIFO is empty, to keep order
  assign fifo_empty = stored_words == 8'd0 & !ahead_valid;
  assign bypass = queue_busy & fifo_empty;
  assign head_taken = bypass & out_ready;

  // The head waits in the queue for the bypass when the last word of the SRAM FIFO leaves, to avoid
  // the two cycles of the SRAM path. It waits only while the queue and its arrivals hold at most two
  // words, so the reservation in hcp_merge, which counts one word leaving per cycle, still holds.
  assign queue_low = 4'(queue_words) + 4'(push_count) <= 4'd2;
  assign hold = stored_words == 8'd0 & ahead_taken & queue_low;
  assign fifo_push = queue_busy & !head_taken & !hold & stored_words != 8'(FIFO_DEPTH);
  assign pop = head_taken | fifo_push;
  assign queue_read_next = queue_step(queue_read, {1'b0, pop});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_words <= '0;
    end else begin
      queue_write <= queue_step(queue_write, push_count);
      queue_read <= queue_read_next;
      queue_words <= queue_words + 3'(push_count) - 3'(pop);
    end
  end

  // SRAM FIFO, the SRAM output register holds the read-ahead word
  assign ahead_taken = ahead_valid & out_ready;
  assign sram_read = stored_words != 8'd0 & (!ahead_valid | ahead_taken);
  assign stored_next = stored_words + 8'(fifo_push) - 8'(sram_read);
  assign ahead_next = sram_read | (ahead_valid & !ahead_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_address <= '0;
      fifo_read_address <= '0;
      stored_words <= '0;
      ahead_valid <= 1'b0;
      fifo_room <= 1'b0;
      fifo_busy <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write_address <= fifo_write_address + 7'd1;
      end
      if (sram_read) begin
        fifo_read_address <= fifo_read_address + 7'd1;
      end
      stored_words <= stored_next;
      ahead_valid <= ahead_next;
      // room for the six words that the reservation in hcp_merge counts on leaving the queue
      fifo_room <= stored_next + 8'(ahead_next) <= 8'(FIFO_DEPTH - ROOM_WORDS);
      fifo_busy <= stored_next != 8'd0 | ahead_next;
    end
  end

  hcp_sram_128x64 u_slice0 (
    .clk           (clk),
    .read_enable   (sram_read),
    .read_address  (fifo_read_address),
    .read_data     (ahead_data[63:0]),
    .write_enable  (fifo_push),
    .write_address (fifo_write_address),
    .write_data    (head_data[63:0])
  );

  hcp_sram_128x64 u_slice1 (
    .clk           (clk),
    .read_enable   (sram_read),
    .read_address  (fifo_read_address),
    .read_data     (ahead_data[127:64]),
    .write_enable  (fifo_push),
    .write_address (fifo_write_address),
    .write_data    (head_data[127:64])
  );

  hcp_sram_128x64 u_slice2 (
    .clk           (clk),
    .read_enable   (sram_read),
    .read_address  (fifo_read_address),
    .read_data     (ahead_data[191:128]),
    .write_enable  (fifo_push),
    .write_address (fifo_write_address),
    .write_data    (head_data[191:128])
  );

  hcp_sram_128x64 u_slice3 (
    .clk           (clk),
    .read_enable   (sram_read),
    .read_address  (fifo_read_address),
    .read_data     (ahead_data[255:192]),
    .write_enable  (fifo_push),
    .write_address (fifo_write_address),
    .write_data    (head_data[255:192])
  );

  hcp_sram_128x64 u_slice4 (
    .clk           (clk),
    .read_enable   (sram_read),
    .read_address  (fifo_read_address),
    .read_data     (ahead_data[319:256]),
    .write_enable  (fifo_push),
    .write_address (fifo_write_address),
    .write_data    (head_data[319:256])
  );

  hcp_sram_128x64 u_slice5 (
    .clk           (clk),
    .read_enable   (sram_read),
    .read_address  (fifo_read_address),
    .read_data     (ahead_data[383:320]),
    .write_enable  (fifo_push),
    .write_address (fifo_write_address),
    .write_data    (head_data[383:320])
  );

  hcp_sram_128x64 u_slice6 (
    .clk           (clk),
    .read_enable   (sram_read),
    .read_address  (fifo_read_address),
    .read_data     (ahead_data[447:384]),
    .write_enable  (fifo_push),
    .write_address (fifo_write_address),
    .write_data    (head_data[447:384])
  );

  hcp_sram_128x64 u_slice7 (
    .clk           (clk),
    .read_enable   (sram_read),
    .read_address  (fifo_read_address),
    .read_data     (ahead_data[511:448]),
    .write_enable  (fifo_push),
    .write_address (fifo_write_address),
    .write_data    (head_data[511:448])
  );

  // side FIFO, units are kept less one so that 16 fits in four bits
  // The free entry at the write address is written whenever the queue has a head, pushed or not, so
  // that egr_tready reaches only the address counters and not the enables of all 128 entries.
  assign side_write = queue_busy & stored_words != 8'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (side_write) begin
      side_entry[fifo_write_address] <= {head_last, 4'(head_units - 5'd1)};
    end
  end

  assign side_read = side_entry[fifo_read_address];

  always_ff @(posedge clk) begin
    if (sram_read) begin
      ahead_last <= side_read[4];
      ahead_code <= side_read[3:0];
    end
  end

  // output to the egress register
  assign out_valid = ahead_valid | bypass;
  assign out_data = ahead_valid ? ahead_data : head_data;
  assign out_units = ahead_valid ? 5'(ahead_code) + 5'd1 : head_units;
  assign out_last = ahead_valid ? ahead_last : head_last;

  assert property (@(posedge clk) disable iff (!rst_n || !checking) 4'(queue_words) + 4'(push_count) - 4'(pop) <= 4'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !word1_valid || word0_valid);

endmodule
