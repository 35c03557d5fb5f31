`timescale 1ns/1ps

// Register file read against a split core reset

module lme_regfile_reset_tb;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_TIME_SCALE = 16'h0008;
  localparam logic [15:0] ADDRESS_TILES_IN = 16'h0010;
  localparam logic [31:0] BLOCK_ID = 32'h4C4D4501;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int ACK_TIMEOUT = 64;

  // Group that the falling edge of rst_n reaches after the capture edge
  localparam int LATE_DONE = 0;
  localparam int LATE_READ_DATA = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic xreq = 1'b0;
  logic write = 1'b0;
  logic [15:0] address = '0;
  logic [31:0] write_data = '0;
  wire xack;
  wire [31:0] read_data;
  logic tile_in = 1'b0;
  logic tile_out = 1'b0;
  logic [3:0] errors = '0;
  logic [15:0] fit_last = '0;
  wire enable;
  wire [15:0] time_scale;

  lme_regfile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .xreq       (xreq),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .xack       (xack),
    .read_data  (read_data),
    .tile_in    (tile_in),
    .tile_out   (tile_out),
    .errors     (errors),
    .fit_last   (fit_last),
    .enable     (enable),
    .time_scale (time_scale)
  );

  always #0.5 clk = ~clk;

  int failures = 0;
  int access_pulses = 0;
  int offsets [3] = '{10, 30, 60};
  logic [15:0] targets [2] = '{ADDRESS_TILES_IN, ADDRESS_TIME_SCALE};

  // Values forced into the late group
  logic done_late;
  logic [31:0] read_data_late;

  // Count the pulses of access for each request
  always @(posedge dut.access)
    access_pulses++;

  function automatic string register_name(input logic [15:0] target);
    case (target)
      ADDRESS_ID:         return "ID";
      ADDRESS_TIME_SCALE: return "TIME_SCALE";
      ADDRESS_TILES_IN:   return "TILES_IN";
      default:            return $sformatf("0x%04h", target);
    endcase
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("reset-split: ERROR %s", message);
  endfunction

  // Raise xreq at a falling edge, as the register port does after its own edge
  task automatic start_request(input bit is_write, input logic [15:0] target, input logic [31:0] data);
    @(negedge clk);
    write = is_write;
    address = target;
    write_data = data;
    access_pulses = 0;
    xreq = 1'b1;
  endtask

  // Wait for xack, take the read data and complete the handshake
  task automatic finish_request(output logic [31:0] value, output bit acknowledged);
    int waited;
    waited = 0;
    while (xack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    acknowledged = (xack === 1'b1);
    value = read_data;
    if (!acknowledged)
      fail($sformatf("no xack for the access to %s", register_name(address)));
    @(negedge clk);
    xreq = 1'b0;
    waited = 0;
    while (xack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (xack !== 1'b0)
      fail($sformatf("xack stayed high after the request to %s fell", register_name(address)));
  endtask

  task automatic access_register(input bit is_write, input logic [15:0] target, input logic [31:0] data,
                                 output logic [31:0] value);
    bit acknowledged;
    start_request(is_write, target, data);
    finish_request(value, acknowledged);
    if (access_pulses != 1)
      fail($sformatf("access was high %0d times for one request to %s", access_pulses, register_name(target)));
  endtask

  task automatic expect_register(input logic [15:0] target, input logic [31:0] expected);
    logic [31:0] value;
    access_register(1'b0, target, '0, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", register_name(target), value, expected));
  endtask

  task automatic count_tiles(input int count);
    repeat (count) begin
      @(negedge clk);
      tile_in = 1'b1;
      @(negedge clk);
      tile_in = 1'b0;
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Read a register whose value is not its reset value, with rst_n falling
  // offset ps before the edge that captures the read. After that edge the
  // late group takes the value that its inputs had before the fall, as a
  // reset edge that reaches it after the clk edge would leave it.
  task automatic split_read(input logic [15:0] target, input int offset, input int late);
    logic [31:0] held;
    logic [31:0] value;
    logic access_before;
    logic done_before;
    logic [31:0] read_value_before;
    logic [31:0] read_data_before;
    bit acknowledged;
    string group;
    string action;
    group = (late == LATE_DONE) ? "done" : "read_data";

    // Give the register a value other than its reset value
    if (target == ADDRESS_TILES_IN)
      count_tiles(3 + offset % 7);
    else
      access_register(1'b1, target, {16'h0, 16'h1000 + 16'(offset)}, value);
    access_register(1'b0, target, '0, held);

    // Leave other data in read_data, so that a lost load shows
    expect_register(ADDRESS_ID, BLOCK_ID);

    // Wait for the falling edge before the capture edge
    start_request(1'b0, target, '0);
    while (!(dut.request === 1'b1 && dut.done === 1'b0))
      @(negedge clk);

    // Lower rst_n offset ps before the capture edge
    #(0.5 - real'(offset) / 1000.0);
    access_before = dut.access;
    done_before = dut.done;
    read_value_before = dut.read_value;
    read_data_before = read_data;
    rst_n = 1'b0;

    // Give the late group what it would have captured at the edge
    @(posedge clk);
    #0.005;
    done_late = access_before ? 1'b1 : done_before;
    read_data_late = access_before ? read_value_before : read_data_before;
    action = "nothing forced";
    if (late == LATE_DONE && dut.done !== done_late) begin
      force dut.done = done_late;
      action = $sformatf("done forced to %b", done_late);
    end
    if (late == LATE_READ_DATA && dut.read_data !== read_data_late) begin
      force dut.read_data = read_data_late;
      action = $sformatf("read_data forced to %h", read_data_late);
    end

    // Release the force before the next edge, so that the flop keeps the value
    @(negedge clk);
    release dut.done;
    release dut.read_data;

    // Hold the reset for its minimum length and release it between edges
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;

    // Complete the handshake, with xreq high through the reset
    finish_request(value, acknowledged);
    $display("reset-split: %s read, rst_n %0d ps before the capture edge, %s late: %s, acknowledged %h, %0d access pulses",
             register_name(target), offset, group, action, value, access_pulses);
    if (acknowledged && value !== held)
      fail($sformatf("%s read with %s late acknowledged %h, the register held %h before the reset",
                     register_name(target), group, value, held));
    if (access_pulses > 1)
      fail($sformatf("%s read with %s late was performed %0d times", register_name(target), group, access_pulses));
    repeat (4) @(negedge clk);
  endtask

  initial begin
    logic [31:0] value;
    $display("reset-split: core reset for %0d clk cycles", CORE_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Plain accesses with no reset
    expect_register(ADDRESS_ID, BLOCK_ID);
    count_tiles(5);
    expect_register(ADDRESS_TILES_IN, 32'd5);
    access_register(1'b1, ADDRESS_TIME_SCALE, 32'hA5A5_1234, value);
    expect_register(ADDRESS_TIME_SCALE, 32'h0000_1234);
    $display("reset-split: plain reads of ID, TILES_IN and TIME_SCALE, %0d failures", failures);
    core_reset();
    expect_register(ADDRESS_TILES_IN, 32'd0);
    expect_register(ADDRESS_TIME_SCALE, 32'h0000_8000);
    $display("reset-split: reads after a core reset, %0d failures", failures);

    // Split reads
    foreach (targets[target_index])
      foreach (offsets[offset_index])
        for (int late = LATE_DONE; late <= LATE_READ_DATA; late++)
          split_read(targets[target_index], offsets[offset_index], late);

    if (failures == 0) begin
      $display("reset-split: PASS");
      $finish;
    end
    $display("reset-split: FAIL, %0d failures", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("reset-split: FAIL, still running at 20 us");
    $finish;
  end

endmodule
