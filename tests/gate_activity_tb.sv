module gate_activity_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 10;

  localparam int BEAMS = 8;
  localparam int QUADS = (LANES + 3) / 4;
  localparam int KINDS = 2;  // 0 accumulator gate, 1 drain gate
  localparam int MAX_SHOWN = 10;

  danube_acq_tb bench ();

  // COUNTS
  // Every rising edge of each gate's gclk is counted. A lane quad gate's edge in a cycle in which its tile's
  // enable was low is counted as shut, and as masked too when the tile's beam_enable was low. Reset and scan
  // shift open every gate by design (acq_clock_gate), so edges in those cycles are counted apart and judged by
  // neither rule.
  longint cycles;
  longint masked_cycles [BEAMS];
  longint shut_cycles [BEAMS];
  longint tile_edges [BEAMS];
  longint tile_open_edges [BEAMS];
  longint tile_unexpected [BEAMS];
  longint quad_edges [BEAMS][QUADS][KINDS];
  longint quad_open_edges [BEAMS][QUADS][KINDS];
  longint quad_shut_edges [BEAMS][QUADS][KINDS];
  longint quad_masked_edges [BEAMS][QUADS][KINDS];
  int shown = 0;

  // The enables as each gate's latch takes them, sampled at the falling clock edge, since every register that
  // drives them changes at the rising edge.
  logic opened [BEAMS];
  logic tile_on [BEAMS];
  logic beam_on [BEAMS];

  function automatic string quad_name(input int b, input int q, input int kind);
    string gate;
    if (kind == 0) gate = "u_accumulator_gate";
    else gate = "u_drain_gate";
    return $sformatf("u_beam[%0d].u_quad[%0d].%s", b, q, gate);
  endfunction

  function automatic void count_quad(input int b, input int q, input int kind, input logic reset_now);
    quad_edges[b][q][kind]++;
    if (opened[b] || reset_now) begin
      quad_open_edges[b][q][kind]++;
    end else if (!tile_on[b]) begin
      quad_shut_edges[b][q][kind]++;
      if (!beam_on[b]) begin
        quad_masked_edges[b][q][kind]++;
      end
      if (shown < MAX_SHOWN) begin
        shown++;
        $display("GATE EDGE %s at %0t, clk_smp cycle %0d, with tile_enable 0 and beam_enable %0d", quad_name(b, q, kind),
                 $realtime, cycles, beam_on[b]);
      end
    end
  endfunction

  always @(posedge bench.clk_smp) begin
    cycles++;
  end

  // FORCED GATE
  // +open_accumulator_gate holds one accumulator gate's latch input at 1, the sign-off's mutant of that pin (the
  // gate's enable stuck at 1 in u_beam[3].u_quad[1]), which no port shows.
  initial begin
    if ($test$plusargs("open_accumulator_gate")) begin
      force bench.dut.u_beam[3].u_quad[1].u_accumulator_gate.gate_enable = 1'b1;
      $display("GATE NOTE u_beam[3].u_quad[1].u_accumulator_gate.gate_enable forced to 1");
    end
  end

  for (genvar b = 0; b < BEAMS; b++) begin : u_tile
    always @(negedge bench.clk_smp) begin
      opened[b] = bench.dut.u_beam[b].rst | bench.dut.u_beam[b].scan_en;
      tile_on[b] = bench.dut.u_beam[b].tile_enable;
      beam_on[b] = bench.dut.u_beam[b].beam_enable;
      if (!opened[b] && !beam_on[b]) masked_cycles[b]++;
      if (!opened[b] && !tile_on[b]) shut_cycles[b]++;
    end

    // The tile's own checks of the enables stop the run at their first failure. +tile_checks_off turns them off,
    // so that a planted fault is counted to the end.
    initial begin
      if ($test$plusargs("tile_checks_off")) begin
        $assertoff(0, bench.dut.u_beam[b]);
        $display("GATE NOTE the checks of u_beam[%0d] are off", b);
      end
    end

    // A tile gate edge against a low sampled enable means that the sampling is out of step with the gates.
    always @(posedge bench.dut.u_beam[b].u_clock_gate.gclk) begin
      tile_edges[b]++;
      if (opened[b] || bench.dut.u_beam[b].rst) tile_open_edges[b]++;
      else if (!tile_on[b]) tile_unexpected[b]++;
    end

    for (genvar q = 0; q < QUADS; q++) begin : u_quad
      always @(posedge bench.dut.u_beam[b].u_quad[q].u_accumulator_gate.gclk) begin
        count_quad(b, q, 0, bench.dut.u_beam[b].rst);
      end

      always @(posedge bench.dut.u_beam[b].u_quad[q].u_drain_gate.gclk) begin
        count_quad(b, q, 1, bench.dut.u_beam[b].rst);
      end
    end
  end

  initial begin
    cycles = 0;
    for (int b = 0; b < BEAMS; b++) begin
      masked_cycles[b] = 0;
      shut_cycles[b] = 0;
      tile_edges[b] = 0;
      tile_open_edges[b] = 0;
      tile_unexpected[b] = 0;
      opened[b] = 1'b1;
      tile_on[b] = 1'b0;
      beam_on[b] = 1'b0;
      for (int q = 0; q < QUADS; q++) begin
        for (int kind = 0; kind < KINDS; kind++) begin
          quad_edges[b][q][kind] = 0;
          quad_open_edges[b][q][kind] = 0;
          quad_shut_edges[b][q][kind] = 0;
          quad_masked_edges[b][q][kind] = 0;
        end
      end
    end
    if (bench.LANES != LANES) begin
      $display("GATE FAIL the wrapper counts for LANES = %0d, the bench has %0d", LANES, bench.LANES);
    end
  end

  // REPORT
  // One line per gate for checks/gate_activity.py, which judges them.
  final begin
    for (int b = 0; b < BEAMS; b++) begin
      $display("GATE TILE u_beam[%0d].u_clock_gate edges %0d open %0d unexpected %0d masked_cycles %0d shut_cycles %0d",
               b, tile_edges[b], tile_open_edges[b], tile_unexpected[b], masked_cycles[b], shut_cycles[b]);
      for (int q = 0; q < QUADS; q++) begin
        for (int kind = 0; kind < KINDS; kind++) begin
          $display("GATE QUAD %s edges %0d open %0d shut %0d masked %0d", quad_name(b, q, kind), quad_edges[b][q][kind],
                   quad_open_edges[b][q][kind], quad_shut_edges[b][q][kind], quad_masked_edges[b][q][kind]);
        end
      end
    end
    $display("GATE END lanes %0d cycles %0d at %0t", LANES, cycles, $realtime);
  end

endmodule
