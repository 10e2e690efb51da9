// Latur-SC two-lane conflict bench

`timescale 1ns/1ps

module latur_sc_two_lane_tb #(
  parameter int LANES = 2
);

  localparam int MESSAGE_LIMIT = 12;

  latur_sc_tb #(
    .LANES(LANES)
  ) bench ();

  // Address stage as the bench sees it
  logic                        clk;
  logic                        in_reset;
  logic [LANES-1:0]            lane_valid;
  logic [LANES-1:0][7:0]       lane_need;
  logic [LANES-1:0][7:0][7:0]  lane_address;
  logic [LANES-1:0][LANES-1:0] lane_conflict;
  logic [LANES-1:0]            issue;
  logic [LANES-1:0]            blocked;
  logic                        stall;
  logic                        credit_ok;
  logic [7:0]                  forced;

  assign clk           = bench.clk;
  assign in_reset      = !bench.rst_n || bench.dut.reset;
  assign lane_valid    = bench.dut.u_address_stage.lane_valid;
  assign lane_need     = bench.dut.u_address_stage.lane_need;
  assign lane_address  = bench.dut.u_address_stage.lane_address;
  assign lane_conflict = bench.dut.u_address_stage.lane_conflict;
  assign issue         = bench.dut.u_address_stage.issue;
  assign blocked       = bench.dut.u_address_stage.blocked;
  assign stall         = bench.dut.u_address_stage.stall;
  assign credit_ok     = bench.dut.u_address_stage.credit_ok;
  assign forced        = bench.dut.u_address_stage.forced;

  // Banks on which a later lane needs another word than an earlier lane
  logic [LANES-1:0][LANES-1:0][7:0] clash;

  always_comb begin
    clash = '0;
    for (int i = 0; i < LANES; i++)
      for (int j = 0; j < i; j++)
        for (int k = 0; k < 8; k++)
          clash[i][j][k] = lane_valid[i] && lane_valid[j] && lane_need[i][k] && lane_need[j][k]
                        && lane_address[i][k] != lane_address[j][k];
  end

  // Figures that the model expects
  int expect_pixels = -1;
  int expect_groups = -1;
  int expect_conflicts = -1;
  int expect_back_to_back = -1;
  int expect_banks [8];
  bit banks_given = 1'b0;
  bit require_every_bank;
  bit require_back_to_back;
  bit require_credit;
  bit require_forced_conflict;
  bit require_forced_order;
  bit require_shared;

  // Figures seen at the address stage
  int issued_pixels = 0;
  int group_count = 0;
  int conflict_count = 0;
  int back_to_back_count = 0;
  int bank_conflicts [8];
  int stall_cycles = 0;
  int credit_cycles = 0;
  int output_held_conflicts = 0;
  int forced_cycles = 0;
  int forced_order_cycles = 0;
  int shared_count = 0;
  bit group_conflicted = 1'b0;
  bit previous_conflicted = 1'b0;
  bit summary_done = 1'b0;

  // Lanes of the previous cycle
  logic [LANES-1:0]           held_before = '0;
  logic [LANES-1:0]           issued_before = '0;
  logic                       stall_before = 1'b0;
  logic [LANES-1:0][7:0]      need_before;
  logic [LANES-1:0][7:0][7:0] address_before;

  // Count an error in the bench's verdict, printing only the first few
  int printed_errors = 0;

  task automatic fail(string message);
    bench.error_count++;
    printed_errors++;
    if (printed_errors <= MESSAGE_LIMIT)
      $display("BENCH FAIL cycle %0d: two lanes: %s", bench.cycle, message);
    if (printed_errors == MESSAGE_LIMIT)
      $display("two lanes: further errors are counted but not printed");
  endtask

  // Read the expected figures
  initial begin
    string text;
    for (int k = 0; k < 8; k++) begin
      expect_banks[k] = 0;
      bank_conflicts[k] = 0;
    end
    void'($value$plusargs("expect_pixels=%d", expect_pixels));
    void'($value$plusargs("expect_groups=%d", expect_groups));
    void'($value$plusargs("expect_conflicts=%d", expect_conflicts));
    void'($value$plusargs("expect_back_to_back=%d", expect_back_to_back));
    if ($value$plusargs("expect_banks=%s", text))
      banks_given = $sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d", expect_banks[0], expect_banks[1], expect_banks[2],
                            expect_banks[3], expect_banks[4], expect_banks[5], expect_banks[6],
                            expect_banks[7]) == 8;
    require_every_bank = $test$plusargs("require_every_bank");
    require_back_to_back = $test$plusargs("require_back_to_back");
    require_credit = $test$plusargs("require_credit");
    require_forced_conflict = $test$plusargs("require_forced_conflict");
    require_forced_order = $test$plusargs("require_forced_order");
    require_shared = $test$plusargs("require_shared");
    $display("two lanes: LANES %0d, model expects %0d pixels, %0d groups, %0d conflicting groups, %0d back to back",
             LANES, expect_pixels, expect_groups, expect_conflicts, expect_back_to_back);
    if (LANES < 2)
      fail($sformatf("LANES is %0d, and a lane conflict needs two lanes", LANES));
    if (bench.dut.LANES != LANES)
      fail($sformatf("the DUT has %0d lanes, not %0d", bench.dut.LANES, LANES));
    if (expect_pixels < 0 || expect_groups < 0 || expect_conflicts < 0 || expect_back_to_back < 0 || !banks_given)
      fail("missing or unreadable model figures, give +expect_pixels, +expect_groups, +expect_conflicts, +expect_back_to_back and +expect_banks");
  end

  // Check the conflict decision and the prefix rule in every cycle
  always @(posedge clk) begin
    if (!in_reset) begin
      bit earlier_clear;
      bit split;
      logic [7:0] split_banks;
      split = 1'b0;
      split_banks = '0;

      // A waiting lane keeps its place and its record, and an issued lane leaves
      for (int i = 0; i < LANES; i++) begin
        if (held_before[i] && !lane_valid[i])
          fail($sformatf("lane %0d was dropped while it waited", i));
        else if (held_before[i] && (lane_need[i] != need_before[i] || lane_address[i] != address_before[i]))
          fail($sformatf("lane %0d changed while it waited", i));
        if (issued_before[i] && stall_before && lane_valid[i])
          fail($sformatf("lane %0d issued twice", i));
      end
      if (|(lane_valid & ~issue) && !stall)
        fail("a waiting lane was not stalled");

      for (int i = 0; i < LANES; i++) begin
        earlier_clear = 1'b1;
        for (int j = 0; j < i; j++) begin

          // Compare the conflict flag with the bank addresses
          if (lane_valid[i] && lane_valid[j] && lane_conflict[i][j] != |clash[i][j])
            fail($sformatf("conflict flag of lanes %0d and %0d is %b, the bank addresses give %b",
                           j, i, lane_conflict[i][j], |clash[i][j]));

          // Check that no two words of one bank issue together, and that lanes issue in order
          if (issue[i] && issue[j] && |clash[i][j])
            fail($sformatf("lanes %0d and %0d issued together with different words of banks %b", j, i, clash[i][j]));
          if (issue[i] && lane_valid[j] && !issue[j])
            fail($sformatf("lane %0d issued while the earlier lane %0d waited", i, j));
          if (lane_valid[j] && !(issue[j] && !(|clash[i][j])))
            earlier_clear = 1'b0;
          if (!split && lane_valid[i] && !issue[i] && issue[j] && |clash[i][j]) begin
            split = 1'b1;
            split_banks = clash[i][j];
          end
        end

        // Check that a lane waits only for a conflict, a forced write or credits
        if (lane_valid[i] && !issue[i] && earlier_clear && credit_ok && !blocked[i])
          fail($sformatf("lane %0d waited without a conflict, a forced write or a lack of credits", i));
      end

      // Count conflicts, and what else holds the group while it conflicts
      if (split) begin
        conflict_count++;
        group_conflicted = 1'b1;
        for (int k = 0; k < 8; k++)
          bank_conflicts[k] += int'(split_banks[k]);
        if (bench.m_axis_tvalid && !bench.m_axis_tready)
          output_held_conflicts++;
      end
      if (|clash && !credit_ok)
        credit_cycles++;
      if (|clash && |forced)
        forced_cycles++;
      for (int i = 1; i < LANES; i++)
        if (lane_valid[i] && !blocked[i] && !(|clash[i]) && lane_valid[0] && blocked[0]) begin
          forced_order_cycles++;
          break;
        end
      if (|lane_valid && stall)
        stall_cycles++;
      for (int i = 0; i < LANES; i++)
        for (int j = 0; j < i; j++)
          for (int k = 0; k < 8; k++)
            if (issue[i] && issue[j] && lane_need[i][k] && lane_need[j][k] && lane_address[i][k] == lane_address[j][k]) begin
              shared_count++;
              break;
            end
      for (int i = 0; i < LANES; i++)
        issued_pixels += int'(issue[i]);

      // Close a group when its last lane issues
      if (|lane_valid && !stall) begin
        group_count++;
        if (group_conflicted && previous_conflicted)
          back_to_back_count++;
        previous_conflicted = group_conflicted;
        group_conflicted = 1'b0;
      end

      held_before = lane_valid & ~issue;
      issued_before = issue;
      stall_before = stall;
      need_before = lane_need;
      address_before = lane_address;
    end
    else begin
      held_before = '0;
      issued_before = '0;
      stall_before = 1'b0;
    end

    // Judge the counts once every expected output beat has left
    if (bench.draining && !summary_done)
      judge();
  end

  // Print the counts
  task automatic report();
    string banks;
    banks = "";
    for (int k = 0; k < 8; k++)
      banks = {banks, $sformatf(" %0d", bank_conflicts[k])};
    $display("two lanes: %0d pixels issued in %0d groups, %0d stall cycles", issued_pixels, group_count, stall_cycles);
    $display("two lanes: %0d conflicting groups, %0d back to back, %0d groups with shared reads", conflict_count,
             back_to_back_count, shared_count);
    $display("two lanes: conflicts by bank 0 to 7:%s", banks);
    $display("two lanes: conflict cycles without credits %0d, with forced writes %0d, conflicts with the output held %0d",
             credit_cycles, forced_cycles, output_held_conflicts);
    $display("two lanes: cycles in which a free lane waits behind lane 0 held by a forced write %0d",
             forced_order_cycles);
    $display("CONFLICTS %0d", conflict_count);
  endtask

  // Compare the counts with the model's
  task automatic judge();
    summary_done = 1'b1;
    report();
    if (expect_pixels >= 0 && issued_pixels != expect_pixels)
      fail($sformatf("%0d pixels issued, the model has %0d", issued_pixels, expect_pixels));
    if (expect_groups >= 0 && group_count != expect_groups)
      fail($sformatf("%0d groups issued, the model has %0d", group_count, expect_groups));
    if (expect_conflicts > 0 && conflict_count == 0)
      fail("the case is meant to conflict, but no group conflicted");
    else if (expect_conflicts >= 0 && conflict_count != expect_conflicts)
      fail($sformatf("%0d conflicting groups, the model has %0d", conflict_count, expect_conflicts));
    if (expect_back_to_back >= 0 && back_to_back_count != expect_back_to_back)
      fail($sformatf("%0d back-to-back conflicts, the model has %0d", back_to_back_count, expect_back_to_back));
    for (int k = 0; k < 8; k++) begin
      if (banks_given && bank_conflicts[k] != expect_banks[k])
        fail($sformatf("%0d conflicts on bank %0d, the model has %0d", bank_conflicts[k], k, expect_banks[k]));
      if (require_every_bank && bank_conflicts[k] == 0)
        fail($sformatf("no conflict on bank %0d", k));
    end
    if (require_back_to_back && back_to_back_count == 0)
      fail("no back-to-back conflict");
    if (require_credit && credit_cycles == 0)
      fail("no conflict waited for output credits");
    if (require_forced_conflict && forced_cycles == 0)
      fail("no conflict met a forced write");
    if (require_forced_order && forced_order_cycles == 0)
      fail("no free lane waited behind lane 0 held by a forced write");
    if (require_shared && shared_count == 0)
      fail("no two lanes shared a read");
  endtask

  // Report a run that ended before its output was complete
  final begin
    if (!summary_done)
      report();
  end

endmodule
