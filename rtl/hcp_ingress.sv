module hcp_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [127:0]      desc_data,
  input  logic [4:0]        stamp,

  input  logic              admit,
  input  logic [1:0]        grant,

  output logic              accept,
  output logic [1:0]        accept_lane,
  output logic [1:0]        entry_valid,
  output logic [1:0]        entry_write,
  output logic [1:0][1:0]   entry_lane,
  output logic [1:0][127:0] entry_data,
  output logic [1:0][4:0]   entry_stamp
);

  // assertions start at the first reset, because the state before it is arbitrary; the flag has no
  // load outside them, so synthesis removes it
  logic checking;
  initial checking = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checking <= 1'b1;

  logic       ready_q;
  logic [1:0] remaining;
  // kept as a net, so that the admission, which arrives late, meets it in the last gate before ready_q
  (* keep *) logic port_free;

  // the synchronized reset closes the port in its first cycle
  assign desc_ready = ready_q & rst_n;
  assign accept = desc_valid & desc_ready;
  assign accept_lane = desc_data[101:100];

  // The entries leave in any order, oldest first per lane. The port is ready only while at most one
  // entry is valid at the start of the cycle, so a new descriptor takes the entry that is free then.
  assign entry_write[0] = accept & !entry_valid[0];
  assign entry_write[1] = accept & entry_valid[0];

  // entry storage
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;
    logic [4:0]   data_stamp;

    hcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= desc_data;
      data_stamp <= stamp;
    end

    assign entry_data[i] = data;
    assign entry_stamp[i] = data_stamp;
    assign entry_lane[i] = data[101:100];
  end

  // entry state
  assign remaining = entry_valid & ~grant;
  assign port_free = !(remaining[0] & remaining[1]) & !((remaining[0] | remaining[1]) & accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      ready_q <= 1'b0;
    end else begin
      entry_valid <= remaining | entry_write;
      ready_q <= port_free & admit;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checking) !accept || !(entry_valid[0] & entry_valid[1]));
  assert property (@(posedge clk) disable iff (!rst_n || !checking) (entry_write & entry_valid & ~grant) == 2'b00);

endmodule
