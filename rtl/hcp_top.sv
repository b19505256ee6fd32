module hcp_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc0_valid,
  output logic         desc0_ready,
  input  logic [127:0] desc0_data,
  input  logic         desc1_valid,
  output logic         desc1_ready,
  input  logic [127:0] desc1_data,
  input  logic         desc2_valid,
  output logic         desc2_ready,
  input  logic [127:0] desc2_data,
  input  logic         desc3_valid,
  output logic         desc3_ready,
  input  logic [127:0] desc3_data,

  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic [511:0] egr_tdata,
  output logic [63:0]  egr_tkeep,
  output logic         egr_tlast,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_ack,

  input  logic         scan_en,
  input  logic [87:0]  scan_in,
  output logic [87:0]  scan_out
);

  logic              core_reset_n;
  logic              cfg_reset_n;
  logic              lane_reset_n;

  logic [3:0]        port_valid;
  logic [3:0]        port_ready;
  logic [3:0][127:0] port_data;
  logic [4:0]        stamp;
  logic              admit;
  logic [3:0]        accept;
  logic [3:0][1:0]   accept_lane;
  logic [7:0]        grant;
  logic [7:0]        entry_valid;
  logic [7:0]        entry_write;
  logic [7:0][1:0]   entry_lane;
  logic [7:0][127:0] entry_data;
  logic [7:0][4:0]   entry_stamp;

  logic [3:0]        lane_desc_valid;
  logic [3:0]        lane_desc_ready;
  logic [3:0]        lane_ready;
  logic [3:0][127:0] lane_desc_data;
  logic [3:0][4:0]   lane_desc_stamp;
  logic [3:0]        rec_valid;
  logic [3:0]        rec_ready;
  logic [767:0]      rec_data;
  logic [11:0]       rec_units;
  logic [19:0]       rec_stamp;
  logic [3:0][191:0] lane_rec_data;
  logic [3:0]        taken_valid;
  logic [11:0]       taken_units;
  logic [3:0]        taken_clear;

  logic [2:0]        flush_timeout;
  logic [15:0]       frame_sequence;
  logic [3:0]        ctx_clear;
  logic              ctx_clear_all;
  logic [6:0]        ctx_clear_index;
  logic [3:0]        lane_clear;
  logic              lane_clear_all;

  logic              vector_valid;
  logic [767:0]      vector_data;
  logic [4:0]        vector_units;
  logic [3:0]        vector_record_valid;
  logic [19:0]       vector_record_end;
  logic [19:0]       vector_suffix_age;
  logic [4:0]        tail_units;
  logic [1:0]        rotate_words;
  logic [2:0]        queue_words;
  logic              fifo_room;
  logic              fifo_busy;
  logic              word0_valid;
  logic [511:0]      word0_data;
  logic [4:0]        word0_units;
  logic              word0_last;
  logic              word1_valid;
  logic [511:0]      word1_data;
  logic [4:0]        word1_units;
  logic              word1_last;
  logic              out_valid;
  logic [511:0]      out_data;
  logic [4:0]        out_units;
  logic              out_last;
  logic              out_ready;
  logic [4:0]        waste_units;
  logic              frame_ending;
  logic              records_pending;

  // reset synchronizers
  hcp_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_n)
  );

  hcp_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .data_in  (cfg_rst_n),
    .data_out (cfg_reset_n)
  );

  // the lane resets leave the top's reset tree through a register of their own
  always_ff @(posedge clk) begin
    lane_reset_n <= core_reset_n;
  end

  // descriptor ports
  assign port_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign port_data = {desc3_data, desc2_data, desc1_data, desc0_data};
  assign desc0_ready = port_ready[0];
  assign desc1_ready = port_ready[1];
  assign desc2_ready = port_ready[2];
  assign desc3_ready = port_ready[3];

  hcp_ingress u_ingress0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .desc_valid  (port_valid[0]),
    .desc_ready  (port_ready[0]),
    .desc_data   (port_data[0]),
    .stamp       (stamp),
    .admit       (admit),
    .grant       (grant[1:0]),
    .accept      (accept[0]),
    .accept_lane (accept_lane[0]),
    .entry_valid (entry_valid[1:0]),
    .entry_write (entry_write[1:0]),
    .entry_lane  (entry_lane[1:0]),
    .entry_data  (entry_data[1:0]),
    .entry_stamp (entry_stamp[1:0])
  );

  hcp_ingress u_ingress1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .desc_valid  (port_valid[1]),
    .desc_ready  (port_ready[1]),
    .desc_data   (port_data[1]),
    .stamp       (stamp),
    .admit       (admit),
    .grant       (grant[3:2]),
    .accept      (accept[1]),
    .accept_lane (accept_lane[1]),
    .entry_valid (entry_valid[3:2]),
    .entry_write (entry_write[3:2]),
    .entry_lane  (entry_lane[3:2]),
    .entry_data  (entry_data[3:2]),
    .entry_stamp (entry_stamp[3:2])
  );

  hcp_ingress u_ingress2 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .desc_valid  (port_valid[2]),
    .desc_ready  (port_ready[2]),
    .desc_data   (port_data[2]),
    .stamp       (stamp),
    .admit       (admit),
    .grant       (grant[5:4]),
    .accept      (accept[2]),
    .accept_lane (accept_lane[2]),
    .entry_valid (entry_valid[5:4]),
    .entry_write (entry_write[5:4]),
    .entry_lane  (entry_lane[5:4]),
    .entry_data  (entry_data[5:4]),
    .entry_stamp (entry_stamp[5:4])
  );

  hcp_ingress u_ingress3 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .desc_valid  (port_valid[3]),
    .desc_ready  (port_ready[3]),
    .desc_data   (port_data[3]),
    .stamp       (stamp),
    .admit       (admit),
    .grant       (grant[7:6]),
    .accept      (accept[3]),
    .accept_lane (accept_lane[3]),
    .entry_valid (entry_valid[7:6]),
    .entry_write (entry_write[7:6]),
    .entry_lane  (entry_lane[7:6]),
    .entry_data  (entry_data[7:6]),
    .entry_stamp (entry_stamp[7:6])
  );

  // A wire from a northern lane takes most of a cycle, so the arbiters use a registered copy of
  // each lane's ready. The lane counts the descriptor that this lets through after its ready falls.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lane_ready <= '0;
    end else begin
      lane_ready <= lane_desc_ready;
    end
  end

  hcp_steer u_steer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .stamp          (stamp),
    .port_open      (port_ready),
    .accept         (accept),
    .accept_lane    (accept_lane),
    .entry_valid    (entry_valid),
    .entry_write    (entry_write),
    .entry_lane     (entry_lane),
    .entry_data     (entry_data),
    .entry_stamp    (entry_stamp),
    .grant          (grant),
    .admit          (admit),
    .lane_ready     (lane_ready),
    .lane_valid     (lane_desc_valid),
    .lane_data      (lane_desc_data),
    .lane_stamp     (lane_desc_stamp),
    .ctx_clear      (ctx_clear),
    .ctx_clear_all  (ctx_clear_all),
    .lane_clear     (lane_clear),
    .lane_clear_all (lane_clear_all),
    .taken_valid    (taken_valid),
    .taken_units    (taken_units),
    .taken_clear    (taken_clear),
    .waste_units    (waste_units),
    .frame_ending   (frame_ending),
    .records_pending (records_pending),
    .fifo_busy      (fifo_busy),
    .egr_tready     (egr_tready)
  );

  // lanes
  hcp_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_reset_n),
    .desc_valid      (lane_desc_valid[0]),
    .desc_ready      (lane_desc_ready[0]),
    .desc_data       (lane_desc_data[0]),
    .desc_stamp      (lane_desc_stamp[0]),
    .rec_valid       (rec_valid[0]),
    .rec_ready       (rec_ready[0]),
    .rec_data        (lane_rec_data[0]),
    .rec_units       (rec_units[2:0]),
    .rec_stamp       (rec_stamp[4:0]),
    .ctx_clear       (lane_clear[0]),
    .ctx_clear_all   (lane_clear_all),
    .ctx_clear_index (ctx_clear_index),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:24]),
    .scan_out        (scan_out[39:24])
  );

  hcp_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_reset_n),
    .desc_valid      (lane_desc_valid[1]),
    .desc_ready      (lane_desc_ready[1]),
    .desc_data       (lane_desc_data[1]),
    .desc_stamp      (lane_desc_stamp[1]),
    .rec_valid       (rec_valid[1]),
    .rec_ready       (rec_ready[1]),
    .rec_data        (lane_rec_data[1]),
    .rec_units       (rec_units[5:3]),
    .rec_stamp       (rec_stamp[9:5]),
    .ctx_clear       (lane_clear[1]),
    .ctx_clear_all   (lane_clear_all),
    .ctx_clear_index (ctx_clear_index),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:40]),
    .scan_out        (scan_out[55:40])
  );

  hcp_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_reset_n),
    .desc_valid      (lane_desc_valid[2]),
    .desc_ready      (lane_desc_ready[2]),
    .desc_data       (lane_desc_data[2]),
    .desc_stamp      (lane_desc_stamp[2]),
    .rec_valid       (rec_valid[2]),
    .rec_ready       (rec_ready[2]),
    .rec_data        (lane_rec_data[2]),
    .rec_units       (rec_units[8:6]),
    .rec_stamp       (rec_stamp[14:10]),
    .ctx_clear       (lane_clear[2]),
    .ctx_clear_all   (lane_clear_all),
    .ctx_clear_index (ctx_clear_index),
    .scan_en         (scan_en),
    .scan_in         (scan_in[71:56]),
    .scan_out        (scan_out[71:56])
  );

  hcp_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_reset_n),
    .desc_valid      (lane_desc_valid[3]),
    .desc_ready      (lane_desc_ready[3]),
    .desc_data       (lane_desc_data[3]),
    .desc_stamp      (lane_desc_stamp[3]),
    .rec_valid       (rec_valid[3]),
    .rec_ready       (rec_ready[3]),
    .rec_data        (lane_rec_data[3]),
    .rec_units       (rec_units[11:9]),
    .rec_stamp       (rec_stamp[19:15]),
    .ctx_clear       (lane_clear[3]),
    .ctx_clear_all   (lane_clear_all),
    .ctx_clear_index (ctx_clear_index),
    .scan_en         (scan_en),
    .scan_in         (scan_in[87:72]),
    .scan_out        (scan_out[87:72])
  );

  // A clear record leaves the lane with zero lane bits in its destination. The lane bits of
  // every record equal the lane number, so they are tied here instead of taken from the lane.
  for (genvar k = 0; k < 4; k++) begin : g_record
    assign rec_data[192 * k +: 192] = {lane_rec_data[k][191:2], 2'(k)};
  end

  // top chains are stitched after placement
  assign scan_out[23:0] = '0;

  // egress
  hcp_merge u_merge (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .rec_valid           (rec_valid),
    .rec_data            (rec_data),
    .rec_units           (rec_units),
    .rec_stamp           (rec_stamp),
    .rec_ready           (rec_ready),
    .stamp               (stamp),
    .tail_units          (tail_units),
    .rotate_words        (rotate_words),
    .queue_words         (queue_words),
    .fifo_room           (fifo_room),
    .vector_valid        (vector_valid),
    .vector_data         (vector_data),
    .vector_units        (vector_units),
    .vector_record_valid (vector_record_valid),
    .vector_record_end   (vector_record_end),
    .vector_suffix_age   (vector_suffix_age),
    .taken_valid         (taken_valid),
    .taken_units         (taken_units),
    .taken_clear         (taken_clear)
  );

  hcp_packer u_packer (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .flush_timeout       (flush_timeout),
    .frame_sequence      (frame_sequence),
    .vector_valid        (vector_valid),
    .vector_data         (vector_data),
    .vector_units        (vector_units),
    .vector_record_valid (vector_record_valid),
    .vector_record_end   (vector_record_end),
    .vector_suffix_age   (vector_suffix_age),
    .records_pending     (records_pending),
    .queue_words         (queue_words),
    .word0_valid         (word0_valid),
    .word0_data          (word0_data),
    .word0_units         (word0_units),
    .word0_last          (word0_last),
    .word1_valid         (word1_valid),
    .word1_data          (word1_data),
    .word1_units         (word1_units),
    .word1_last          (word1_last),
    .tail_units          (tail_units),
    .rotate_words        (rotate_words),
    .waste_units         (waste_units),
    .frame_ending        (frame_ending)
  );

  hcp_framebuf u_framebuf (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .word0_valid (word0_valid),
    .word0_data  (word0_data),
    .word0_units (word0_units),
    .word0_last  (word0_last),
    .word1_valid (word1_valid),
    .word1_data  (word1_data),
    .word1_units (word1_units),
    .word1_last  (word1_last),
    .queue_words (queue_words),
    .fifo_room   (fifo_room),
    .fifo_busy   (fifo_busy),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_units   (out_units),
    .out_last    (out_last),
    .out_ready   (out_ready)
  );

  hcp_egress u_egress (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .load_valid (out_valid),
    .load_data  (out_data),
    .load_units (out_units),
    .load_last  (out_last),
    .load_ready (out_ready),
    .egr_tvalid (egr_tvalid),
    .egr_tready (egr_tready),
    .egr_tdata  (egr_tdata),
    .egr_tkeep  (egr_tkeep),
    .egr_tlast  (egr_tlast)
  );

  // configuration
  hcp_cfg u_cfg (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_reset_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cfg_ack         (cfg_ack),
    .flush_timeout   (flush_timeout),
    .frame_sequence  (frame_sequence),
    .ctx_clear       (ctx_clear),
    .ctx_clear_all   (ctx_clear_all),
    .ctx_clear_index (ctx_clear_index)
  );

endmodule
