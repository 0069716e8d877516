// ----------------------------------------------------------------------------
// pme_gate_tb.sv    idle lane clock check around the block testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Lane clock edges
// ----------------------------------------------------------------------------

package pme_gate_pkg;

  localparam int LANES = 4;

  int unsigned lane_edges [LANES];
  int          lane_gates = 0;
  int          stray_gates = 0;

endpackage

// The probe sits on the kit's clock gate cell and takes its lane from its own
// instance name, because the mutants are simulated on a flattened netlist in
// which the lane clock nets keep no name.
module pme_gate_probe (
  input logic gated_clk
);

  localparam string GATE_NAME = "g_lane_gate[";

  int lane = -1;

  initial begin
    string path;
    int    found;
    path  = $sformatf("%m");
    found = -1;
    for (int c = 0; c + GATE_NAME.len() <= path.len(); c++)
      if (path.substr(c, c + GATE_NAME.len() - 1) == GATE_NAME)
        found = c + GATE_NAME.len();
    if (found >= 0) begin
      lane = 0;
      while (found < path.len() && path[found] >= "0" && path[found] <= "9") begin
        lane  = 10 * lane + (path[found] - "0");
        found++;
      end
      if (lane < pme_gate_pkg::LANES) begin
        pme_gate_pkg::lane_gates++;
      end else begin
        pme_gate_pkg::stray_gates++;
        lane = -1;
      end
    end
  end

  always @(posedge gated_clk)
    if (lane >= 0)
      pme_gate_pkg::lane_edges[lane]++;

endmodule

bind ICGx2_ASAP7_75t_R pme_gate_probe u_gate_probe (.gated_clk(GCLK));

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

module pme_gate_tb;

  localparam int LANES = pme_gate_pkg::LANES;

  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_LOAD_COMMIT = 12'h030;

  // A lane counts as idle once a STATUS read shows it idle that was accepted
  // more than MARGIN cycles after its last beat, commit or reset, so that a
  // beat still in the ingress register is seen in STATUS. Its clock may still
  // pass the edge after its busy flag falls and the one that clears its last
  // credit pulse, so the check starts SETTLE cycles after the read data is
  // taken.
  localparam int SETTLE       = 4;
  localparam int MARGIN       = 2;
  localparam int REPORT_LIMIT = 10;

  pme_tb bench ();

  // --------------------------------------------------------------------------
  // Idle windows
  // --------------------------------------------------------------------------

  longint      cycle = 0;
  longint      woken      [LANES];
  longint      quiet_from [LANES];
  bit          watched    [LANES];
  int unsigned seen_edges [LANES];
  longint      idle_cycles [LANES];
  int          windows     [LANES];
  int          misses      = 0;
  bit          commit_open = 1'b0;

  logic [11:0] read_address [$];
  longint      read_cycle   [$];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      woken[l]       = 0;
      quiet_from[l]  = -1;
      watched[l]     = 1'b0;
      seen_edges[l]  = 0;
      idle_cycles[l] = 0;
      windows[l]     = 0;
    end
  end

  task automatic wake(int l);
    woken[l]      = cycle;
    quiet_from[l] = -1;
  endtask

  // Ports are judged a quarter period after the falling edge, where the
  // bench's inputs and the design's outputs have settled. The fabric clock
  // is low there when ctrl_clk rises at the next clk edge.
  always @(negedge bench.clk) begin
    bit ctrl_edge;

    #(bench.period_ns / 4.0);
    cycle++;
    ctrl_edge = !bench.fabric_clk;

    // edges of the cycle just ended
    for (int l = 0; l < LANES; l++) begin
      if (watched[l]) begin
        idle_cycles[l]++;
        if (pme_gate_pkg::lane_edges[l] != seen_edges[l]) begin
          misses++;
          if (misses <= REPORT_LIMIT)
            $display("BENCH FAIL cycle %0d: lane %0d clock rose %0d times while idle since cycle %0d",
                     cycle, l, pme_gate_pkg::lane_edges[l] - seen_edges[l], quiet_from[l]);
        end
      end
      seen_edges[l] = pme_gate_pkg::lane_edges[l];
    end

    // reasons for a lane clock
    if (bench.csr_awvalid && bench.csr_awaddr == ADDR_LOAD_COMMIT)
      commit_open = 1'b1;

    // A control-port reset can cut a commit short, so it ends every window.
    if (!bench.csr_rst_n) begin
      commit_open = 1'b0;
      read_address.delete();
      read_cycle.delete();
    end
    for (int l = 0; l < LANES; l++)
      if (!bench.rst_n || !bench.csr_rst_n || bench.test_mode || commit_open)
        wake(l);
    if (bench.ing_valid)
      wake(int'(bench.ing_lane));

    // control port handshakes at this ctrl_clk edge
    if (ctrl_edge && bench.csr_rst_n) begin
      if (bench.csr_bvalid && bench.csr_bready)
        commit_open = 1'b0;
      if (bench.csr_arvalid && bench.csr_arready) begin
        read_address.push_back(bench.csr_araddr);
        read_cycle.push_back(cycle);
      end
      if (bench.csr_rvalid && bench.csr_rready && read_address.size() > 0) begin
        logic [11:0] address;
        longint      accepted;
        address  = read_address.pop_front();
        accepted = read_cycle.pop_front();
        if (address == ADDR_STATUS && bench.csr_rresp == 2'b00 && !bench.csr_rdata[0])
          for (int l = 0; l < LANES; l++)
            if (!bench.csr_rdata[8 + l] && woken[l] + MARGIN < accepted && quiet_from[l] < 0) begin
              quiet_from[l] = cycle + SETTLE;
              windows[l]++;
            end
      end
    end

    for (int l = 0; l < LANES; l++)
      watched[l] = quiet_from[l] >= 0 && cycle >= quiet_from[l];
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // The inner bench prints its verdict before $finish, so this one follows it
  // and is the last line of the run.
  final begin
    string counts = "";
    bit    empty  = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      counts = {counts, $sformatf(" lane %0d %0d/%0d", l, windows[l], idle_cycles[l])};
      empty |= idle_cycles[l] == 0;
    end
    $display("note: idle windows/cycles checked:%s, %0d idle cycles with a lane clock edge", counts, misses);
    if (pme_gate_pkg::lane_gates != LANES || pme_gate_pkg::stray_gates != 0)
      $display("BENCH FAIL %0d lane clock gates found, expected %0d", pme_gate_pkg::lane_gates, LANES);
    else if (empty)
      $display("BENCH FAIL a lane was never seen idle, so its clock was not judged");
    else if (misses != 0 || bench.errors != 0)
      $display("BENCH FAIL %s", bench.test_name);
    else
      $display("BENCH PASS");
  end

endmodule
