// ============================================================================
// power_checks.sv : clock-gate assertions and open-edge counts
// ============================================================================

// A name of the bind lists that the RTL lacks must stop the build, not
// become an implicit net.
`default_nettype none

// ============================================================================
// Gate names
// ============================================================================
// The KEEP scope names in front of the bound instance u_power_check. Some
// simulators add unnamed blocks to %m, so the path is not counted from its
// end.
package power_checks_names;

  function automatic string bound_scope(string path, int keep);
    int ends [$];
    int last;
    ends.push_back(-1);
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == ".") ends.push_back(index);
    end
    ends.push_back(path.len());
    last = 0;
    for (int index = 1; index < ends.size(); index++) begin
      if (path.substr(ends[index - 1] + 1, ends[index] - 1) == "u_power_check") last = index - 1;
    end
    if (last < keep) return path;
    return path.substr(ends[last - keep] + 1, ends[last] - 1);
  endfunction

endpackage

// ============================================================================
// Macro gates
// ============================================================================
// The macro acts at an edge of its clock at which csb0 is low, and the read
// register loads at an edge at which read_done is high (capture_ram and
// metric_ram). The rule opens the gate at exactly those edges. A read in
// flight when the core reset lands leaves read_done high behind a closed
// gate until the next access. Nothing reads that load, so it is excused
// from the reset to the next open edge.
module macro_gate_check #(
  parameter int KEEP = 1
) (
  input wire clk,
  input wire gclk,
  input wire rst_n,
  input wire scan_en,
  input wire csb_macro,
  input wire read_done
);

  localparam int MESSAGES = 5;

  string name;
  bit    armed     = 1'b0;
  bit    opened    = 1'b0;
  bit    selected  = 1'b0;
  bit    loads     = 1'b0;
  bit    allowed   = 1'b0;
  bit    in_reset  = 1'b0;
  bit    stale     = 1'b0;
  int    edges     = 0;
  int    open      = 0;
  int    permitted = 0;
  int    outside   = 0;
  int    errors    = 0;

  initial name = power_checks_names::bound_scope($sformatf("%m"), KEEP);

  always @(posedge gclk) opened = 1'b1;

  // Values at the edge
  always @(posedge clk) begin
    selected = (csb_macro !== 1'b1);
    loads    = (read_done === 1'b1);
    allowed  = selected | loads | (scan_en === 1'b1);
    in_reset = (rst_n !== 1'b1);
    if (in_reset && loads) stale = 1'b1;
  end

  // Judged half a cycle later, once the gated clock has had its edge
  always @(negedge clk) begin
    if (armed) begin
      edges++;
      if (opened) open++;
      if (allowed) permitted++;
      if (opened && !allowed) outside++;
      if (!opened && selected) begin
        errors++;
        if (errors <= MESSAGES) begin
          $error("power check %s: clock gated off at an edge where the macro is selected (csb0 low)", name);
        end
      end
      if (!opened && loads && !in_reset && !stale) begin
        errors++;
        if (errors <= MESSAGES) begin
          $error("power check %s: clock gated off at an edge where the read register loads (read_done high)", name);
        end
      end
    end
    if (opened) stale = 1'b0;
    if (rst_n === 1'b0) armed = 1'b1;
    opened = 1'b0;
  end

  final begin
    $display("GATE_COUNT %s open %0d allowed %0d outside %0d edges %0d", name, open, permitted, outside, edges);
    if (errors > MESSAGES) $error("power check %s: %0d edges failed in all", name, errors);
  end

endmodule

// ============================================================================
// Binds
// ============================================================================
// The reset is the core domain's internal reset, as search_ctrl takes it.
bind capture_ram macro_gate_check #(
  .KEEP (2)
) u_power_check (
  .clk       (clk),
  .gclk      (gclk),
  .rst_n     (acq.core_rst_sync_n),
  .scan_en   (scan_en),
  .csb_macro (csb_macro),
  .read_done (read_done)
);

bind metric_ram macro_gate_check #(
  .KEEP (1)
) u_power_check (
  .clk       (clk),
  .gclk      (gclk),
  .rst_n     (acq.core_rst_sync_n),
  .scan_en   (scan_en),
  .csb_macro (csb_macro),
  .read_done (read_done)
);

`default_nettype wire
