// ============================================================================
// load_enables_datapath.sv    load probes of the datapath register groups
// ============================================================================

// Each probe counts the edges of its unit's clock on which the group loads
// in release 1.3. Groups that load on every edge of the unit's clock count
// every edge that their regional gate passes.

// Front end
bind front_end load_counter #(.GROUP("u_front_end.port"))    load_port    (.clk(clk), .load(1'b1));
bind front_end load_counter #(.GROUP("u_front_end.held"))    load_held    (.clk(clk), .load(1'b1));
bind front_end load_counter #(.GROUP("u_front_end.product")) load_product (.clk(clk), .load(1'b1));
bind front_end load_counter #(.GROUP("u_front_end.diff"))    load_diff    (.clk(clk), .load(1'b1));
bind front_end load_counter #(.GROUP("u_front_end.power"))   load_power   (.clk(clk), .load(1'b1));

// Correlator delay line, adder tree stages and magnitudes
bind correlator load_counter #(.GROUP("u_correlator.history")) load_history (.clk(clk), .load(1'b1));
bind correlator load_counter #(.GROUP("u_correlator.group"))   load_group   (.clk(clk), .load(1'b1));
bind correlator load_counter #(.GROUP("u_correlator.pair"))    load_pair    (.clk(clk), .load(1'b1));
bind correlator load_counter #(.GROUP("u_correlator.sum"))     load_sum     (.clk(clk), .load(1'b1));
bind correlator load_counter #(.GROUP("u_correlator.mag"))     load_mag     (.clk(clk), .load(1'b1));

// Meter line, header sums, running totals and payload end
bind power_meter load_counter #(.GROUP("u_meter.line"))           load_line           (.clk(clk), .load(1'b1));
bind power_meter load_counter #(.GROUP("u_meter.leave_prefix"))   load_leave_prefix   (.clk(clk), .load(1'b1));
bind power_meter load_counter #(.GROUP("u_meter.lane_energy"))    load_lane_energy    (.clk(clk), .load(1'b1));
bind power_meter load_counter #(.GROUP("u_meter.lane_total"))     load_lane_total     (.clk(clk), .load(1'b1));
bind power_meter load_counter #(.GROUP("u_meter.payload_prefix")) load_payload_prefix (.clk(clk), .load(1'b1));
bind power_meter load_counter #(.GROUP("u_meter.payload_total"))  load_payload_total  (.clk(clk), .load(payload_match));

// Ring entries of the meter's leaving samples, each part of the line in 1.3
module load_ring_probes #(
  parameter int ENTRIES = 1
) (
  input logic clk
);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_ring
    load_counter #(.GROUP($sformatf("u_meter.g_ring[%0d].ring", entry))) load_ring (.clk(clk), .load(1'b1));
  end

endmodule

bind power_meter load_ring_probes #(.ENTRIES(dwelltrack_pkg::CORR_LENGTH / 2 - 1)) load_ring (.clk(clk));
