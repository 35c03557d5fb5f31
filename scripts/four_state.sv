`timescale 1ns/1ps

// Four-state reset check

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 256;
  localparam int REG_TIMEOUT = 64;
  localparam logic [31:0] ID_VALUE = 32'h4C4D4501;
  localparam int SIGNALS = 17;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic reg_req = 1'b0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire s_axis_tready;
  wire m_axis_tvalid;
  wire [127:0] m_axis_tdata;
  wire m_axis_tlast;
  wire [16:0] m_axis_tuser;
  wire [53:0] scan_out;

  basenji_lme dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (256'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (17'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (16'h0000),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (54'd0),
    .scan_out      (scan_out)
  );

  // Run the core at 1 GHz and the register port at 100 MHz, off the core edges
  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #5 reg_clk = ~reg_clk;
  end

  // Control outputs of the core clock
  // Name each partition port by its full path, because the converted design is flat.
  wire [SIGNALS-1:0] control = {
    s_axis_tready,
    m_axis_tvalid,
    m_axis_tlast,
    m_axis_tuser[0],
    dut.\u_lane0.ing_free ,
    dut.\u_lane0.out_valid ,
    dut.\u_lane0.out_last ,
    dut.\u_lane1.ing_free ,
    dut.\u_lane1.out_valid ,
    dut.\u_lane1.out_last ,
    dut.\u_lane2.ing_free ,
    dut.\u_lane2.out_valid ,
    dut.\u_lane2.out_last ,
    dut.\u_lane3.ing_free ,
    dut.\u_lane3.out_valid ,
    dut.\u_lane3.out_last ,
    dut.\u_fitter.par_valid
  };

  function automatic string control_name(int index);
    case (SIGNALS - 1 - index)
      0:  return "s_axis_tready";
      1:  return "m_axis_tvalid";
      2:  return "m_axis_tlast";
      3:  return "m_axis_tuser[0]";
      4:  return "u_lane0.ing_free";
      5:  return "u_lane0.out_valid";
      6:  return "u_lane0.out_last";
      7:  return "u_lane1.ing_free";
      8:  return "u_lane1.out_valid";
      9:  return "u_lane1.out_last";
      10: return "u_lane2.ing_free";
      11: return "u_lane2.out_valid";
      12: return "u_lane2.out_last";
      13: return "u_lane3.ing_free";
      14: return "u_lane3.out_valid";
      15: return "u_lane3.out_last";
      default: return "u_fitter.par_valid";
    endcase
  endfunction

  logic core_checking = 1'b0;
  logic reg_checking = 1'b0;
  logic [SIGNALS-1:0] unknown = '0;
  logic reg_ack_unknown = 1'b0;
  int failures = 0;
  int core_samples = 0;

  // Sample the core outputs between edges
  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(control[index]) && !unknown[index]) begin
          $display("four-state: %s is %b at %0.1f ns", control_name(index), control[index], $realtime);
          unknown[index] = 1'b1;
          failures++;
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking && $isunknown(reg_ack) && !reg_ack_unknown) begin
      $display("four-state: reg_ack is %b at %0.1f ns", reg_ack, $realtime);
      reg_ack_unknown = 1'b1;
      failures++;
    end
  end

  // Hold both resets for their minimum lengths
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("four-state: both resets asserted, every register starts unknown");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("four-state: rst_n released at %0.1f ns after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_checking = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_checking = 1'b1;
        $display("four-state: reg_rst_n released at %0.1f ns after %0d reg_clk cycles", $realtime, REG_RESET_CYCLES);
        read_id();
      end
    join

    repeat (CHECK_CYCLES) @(posedge clk);
    if (failures == 0) begin
      $display("four-state: %0d control outputs and reg_ack known for %0d clk cycles", SIGNALS, core_samples);
      $display("four-state: PASS");
      $finish;
    end
    $fatal(1, "four-state: FAIL, %0d unknown signals", failures);
  end

  // Read ID in the first cycle after the register port reset ends
  task automatic read_id();
    int cycles;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < REG_TIMEOUT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $display("four-state: no reg_ack within %0d reg_clk cycles", REG_TIMEOUT);
      failures++;
      reg_req = 1'b0;
      return;
    end
    if ($isunknown(reg_rdata)) begin
      $display("four-state: reg_rdata is %h on the ID read", reg_rdata);
      failures++;
    end
    else if (reg_rdata !== ID_VALUE) begin
      $display("four-state: ID reads %h, %h expected", reg_rdata, ID_VALUE);
      failures++;
    end
    else begin
      $display("four-state: ID reads %h after %0d reg_clk cycles", reg_rdata, cycles);
    end
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < REG_TIMEOUT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      $display("four-state: reg_ack stays high after the request ends");
      failures++;
    end
  endtask

endmodule
