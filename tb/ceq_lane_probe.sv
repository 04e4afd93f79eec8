// ==============================================================================
// ceq_lane_probe.sv  Gated lane clock counter for the testbench
// ==============================================================================

`timescale 1ns / 1ps

// The probe is bound into the kit's clock gate cell, which keeps its name in
// the RTL and in a flattened copy of it. The lane number is read from the
// instance path (g_lane[k]).
module ceq_lane_probe (
  input logic gated_clock
);

  int lane = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[") begin
        lane = path.substr(i + 7, i + 7).atoi();
        break;
      end
    end
    if (lane >= 0 && lane < 4) begin
      ceq_tb.lane_clock_probed[lane] = 1'b1;
    end else begin
      ceq_tb.lane_probe_strays++;
      lane = -1;
    end
  end

  always @(posedge gated_clock) begin
    if (lane >= 0) begin
      ceq_tb.lane_clock_edges[lane]++;
    end
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 ceq_lane_probe lane_probe (.gated_clock(GCLK));
