module start_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FAULT_DELAY = 20;  // clk_smp cycles after the reset is released
  localparam int FAULT_CYCLES = 2;

  danube_acq_tb bench ();

  // START STATE
  // +start=1 or +start=0 is the value that every register and memory bit must hold before the first clock edge.
  int start_value = -1;
  int wrong = 0;

  function automatic void show(input string name, input logic [127:0] value, input int width, input int fill);
    logic [127:0] mask;
    logic [127:0] expected;
    mask = {128{1'b1}} >> (128 - width);
    expected = fill == 1 ? mask : '0;
    $display("START %s = %0d'h%0h", name, width, value & mask);
    if ((value & mask) !== expected) begin
      wrong++;
    end
  endfunction

  initial begin
    if (!$value$plusargs("start=%d", start_value)) start_value = -1;
    #0.1;
    if (start_value != 0 && start_value != 1) begin
      $error("START STATE FAIL no +start=0 or +start=1");
    end
    show("clk_smp u_rst_smp.stage2", bench.dut.u_rst_smp.stage2, 1, start_value);
    show("clk_smp u_seq.corr_active", bench.dut.u_seq.corr_active, 1, start_value);
    show("clk_smp u_seq.fill_buffer", bench.dut.u_seq.fill_buffer, 1, start_value);
    show("clk_smp u_power.magnitude_valid", bench.dut.u_power.magnitude_valid, 1, start_value);
    show("clk_smp u_power.write_pointer", bench.dut.u_power.write_pointer, 5, start_value);
    show("clk_smp u_cfar.state", bench.dut.u_cfar.state, 2, start_value);
    show("clk_smp u_cfar.step_count", bench.dut.u_cfar.step_count, 10, start_value);
    show("clk_smp u_fold.u_fold_ram0.u_ram.memory[0]", bench.dut.u_fold.u_fold_ram0.u_ram.memory[0], 64,
         start_value);
    show("clk_smp u_power.u_power_ram1.u_ram.mem[255]", bench.dut.u_power.u_power_ram1.u_ram.mem[255], 128, start_value);
    show("clk_reg u_rst_reg.stage2", bench.dut.u_rst_reg.stage2, 1, start_value);
    show("clk_reg u_regport.pin_addr", bench.dut.u_regport.pin_addr, 12, start_value);
    show("clk_reg u_regport.ack_level", bench.dut.u_regport.ack_level, 1, start_value);
    if (wrong != 0) begin
      $error("START STATE FAIL %0d of the values above are not all %0d", wrong, start_value);
    end

    // The flags that hold the checks back must start clear whatever the start.
    wrong = 0;
    show("u_seq.reset_seen", bench.dut.u_seq.reset_seen, 1, 0);
    show("u_power.reset_seen", bench.dut.u_power.reset_seen, 1, 0);
    show("u_cfar.reset_seen", bench.dut.u_cfar.reset_seen, 1, 0);
    if (wrong != 0) begin
      $error("START STATE FAIL a reset_seen flag starts set");
    end
  end

  // PLANTED FAULTS
  // +fault=NAME forces the condition of one RTL check true for FAULT_CYCLES clk_smp cycles, FAULT_DELAY
  // cycles after the clk_smp reset is released. With +fault_early=1 it is forced from before the first clock
  // edge, once the start state is shown, until the reset is asserted, and the checks must stay silent.
  string fault = "";
  int fault_early = 0;
  logic fault_forced = 1'b0;
  int early_edges = 0;

  always @(posedge bench.clk_smp) begin
    if (fault_forced && bench.dut.rst_smp !== 1'b1) begin
      early_edges++;
    end
  end

  // The reset as the checks see it, at a clk_smp edge: its wire can read 1 at time 0 before the logic settles.
  task automatic wait_reset(input logic level);
    do begin
      @(posedge bench.clk_smp);
    end while (bench.dut.rst_smp !== level);
  endtask

  task automatic force_fault();
    case (fault)
      "seq": begin
        force bench.dut.u_seq.group_folded = 1'b1;
        force bench.dut.u_seq.corr_active = 1'b1;
      end
      "power_full": begin
        force bench.dut.u_power.magnitude_valid = 1'b1;
        force bench.dut.u_power.occupancy = 5'(bench.dut.u_power.DEPTH);
      end
      "power_order": begin
        force bench.dut.u_power.cfar_step = 1'b1;
        force bench.dut.u_power.head_valid = 1'b1;
      end
      "cfar": begin
        force bench.dut.u_cfar.surface_done = 1'b1;
        force bench.dut.u_cfar.state = bench.dut.u_cfar.SCAN;
      end
      default: $error("FAULT unknown fault '%s'", fault);
    endcase
  endtask

  task automatic release_fault();
    release bench.dut.u_seq.group_folded;
    release bench.dut.u_seq.corr_active;
    release bench.dut.u_power.magnitude_valid;
    release bench.dut.u_power.occupancy;
    release bench.dut.u_power.cfar_step;
    release bench.dut.u_power.head_valid;
    release bench.dut.u_cfar.surface_done;
    release bench.dut.u_cfar.state;
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (!$value$plusargs("fault_early=%d", fault_early)) fault_early = 0;
    if (fault != "" && fault_early != 0) begin
      #0.2;
      force_fault();
      fault_forced = 1'b1;
      $display("FAULT %s forced at %0t", fault, $realtime);
      wait_reset(1'b1);
      @(negedge bench.clk_smp);
      release_fault();
      fault_forced = 1'b0;
      $display("FAULT %s released at %0t, after %0d clk_smp edges before the reset", fault, $realtime, early_edges);
    end else if (fault != "") begin
      wait_reset(1'b1);
      wait_reset(1'b0);
      repeat (FAULT_DELAY) @(posedge bench.clk_smp);
      @(negedge bench.clk_smp);
      force_fault();
      $display("FAULT %s forced at %0t", fault, $realtime);
      repeat (FAULT_CYCLES) @(negedge bench.clk_smp);
      release_fault();
      $display("FAULT %s released at %0t", fault, $realtime);
    end
  end

endmodule
