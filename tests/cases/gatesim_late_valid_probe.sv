// one cycle of desc_valid on lane 0 while ready_previous is low, well after the first reset; bound into
// the gate-level bench, the lane input assertion must stop the run
module neg_probe;
  int waited;
  initial begin
    @(posedge hcp_tb.clk);
    wait (!hcp_tb.rst_n);
    wait (hcp_tb.rst_n);
    repeat (200) @(posedge hcp_tb.clk);
    waited = 0;
    forever begin
      @(posedge hcp_tb.clk);
      #0.1;
      waited++;
      if (hcp_tb.dut.u_u_lane0.reset_n && !hcp_tb.dut.u_u_lane0.u_lane_in.ready_previous) begin
        $display("NEG natural ready_previous=0 at %0t, forcing desc_valid=1 (ready_previous not forced)", $realtime);
        break;
      end
      if (waited == 3000) begin
        $display("NEG no natural window, forcing ready_previous=0 and desc_valid=1 at %0t", $realtime);
        force hcp_tb.dut.u_u_lane0.u_lane_in.ready_previous = 1'b0;
        break;
      end
    end
    force hcp_tb.dut.u_u_lane0.u_lane_in.desc_valid = 1'b1;
    @(posedge hcp_tb.clk);
    #0.1;
    release hcp_tb.dut.u_u_lane0.u_lane_in.desc_valid;
    release hcp_tb.dut.u_u_lane0.u_lane_in.ready_previous;
    $display("NEG released at %0t", $realtime);
  end
endmodule
bind hcp_tb neg_probe neg_probe_i();
