`timescale 1ns / 1ps

module tb_flywheel;

  import tsf_pkg::*;

  localparam int BASE = 100;                // first locking candidate
  localparam int SLOT = EVENT_CYCLES;
  localparam int SHIFT = 10;                // marks moved for good after the slot loss
  localparam int MARK_TO_START = 3;         // fabric register and edge detect

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        ready = 1'b0;
  logic        mark = 1'b0;
  logic        header_valid = 1'b0;
  logic [23:0] header_event = '0;

  event_ctrl_t ctrl;
  logic [15:0] out_of_slot_marks, missing_marks, slot_losses;
  logic        slot_locked;

  flywheel dut (
    .clk_core(clk), .rst_core(rst), .ready(ready), .mark(mark), .replay_mode(1'b0),
    .header_valid(header_valid), .header_event(header_event), .ctrl(ctrl),
    .out_of_slot_marks(out_of_slot_marks), .missing_marks(missing_marks), .slot_losses(slot_losses),
    .slot_locked(slot_locked)
  );

  always #(25.0 / 6.0) clk = ~clk;

  int cycle = 0;
  int errors = 0;
  string fault = "none";

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("cycle %0d ERROR %s", cycle, message);
    end
  endfunction

  // STIMULUS
  // Marks are three core cycles wide, as a 40 MHz reference cycle is.
  int mark_at[$];
  int header_at[$];
  int header_number[$];

  always @(posedge clk) begin
    mark <= 1'b0;
    foreach (mark_at[i])
      if (cycle >= mark_at[i] && cycle < mark_at[i] + 3) mark <= 1'b1;
    header_valid <= 1'b0;
    foreach (header_at[i])
      if (cycle == header_at[i]) begin
        header_valid <= 1'b1;
        header_event <= 24'(header_number[i]);
      end
  end

  // SLOT MONITOR
  int start_cycle[$];
  int start_no_mark[$];
  int start_number[$];
  int start_resync[$];
  int last_start = -1;

  always @(posedge clk)
    if (!rst && ctrl.start) begin
      start_cycle.push_back(cycle);
      start_no_mark.push_back(ctrl.no_mark);
      start_number.push_back(ctrl.event_number);
      start_resync.push_back(ctrl.resync);
      check(ctrl.cycle == 0, "slot cycle is not zero at its start");
      last_start = cycle;
    end else if (!rst && ctrl.active && last_start >= 0)
      check(ctrl.cycle == 11'(cycle - last_start),
            $sformatf("slot cycle %0d, expected %0d", ctrl.cycle, cycle - last_start));

  // Number taken from the first header of a slot when the lock had none
  int search_number[$];
  int search_resync[$];

  always @(posedge clk)
    if (!rst && ctrl.active && ctrl.cycle == 11'(SEARCH_START)) begin
      search_number.push_back(ctrl.event_number);
      search_resync.push_back(ctrl.resync);
    end

  function automatic int mark_slot(int k, int shift = 0);
    return BASE + SLOT * k + shift;
  endfunction

  function automatic void check_start(int i, int expected_cycle, int expected_no_mark);
    if (i >= start_cycle.size()) begin
      check(0, $sformatf("slot %0d never started", i));
      return;
    end
    check(start_cycle[i] == expected_cycle,
          $sformatf("slot %0d started at %0d, expected %0d", i, start_cycle[i], expected_cycle));
    check(start_no_mark[i] == expected_no_mark, $sformatf("slot %0d missing-mark flag %0d", i, start_no_mark[i]));
  endfunction

  initial begin
    void'($value$plusargs("fault=%s", fault));

    repeat (5) @(posedge clk);
    rst = 1'b0;

    // Marks before the stores are clear are ignored
    mark_at.push_back(30);
    repeat (40) @(posedge clk);
    ready = 1'b1;

    // Lock with a header in the candidate slot, one extra mark, two missing marks
    for (int k = 0; k < 6; k++) mark_at.push_back(mark_slot(k));
    header_at.push_back(mark_slot(0) + 40);
    header_number.push_back('h100);
    mark_at.push_back(mark_slot(3) + 360);
    mark_at.push_back(mark_slot(8));

    // Three missing marks lose the slot, then the marks return moved
    for (int k = 12; k < 16; k++) mark_at.push_back(mark_slot(k, SHIFT));
    header_at.push_back(mark_slot(12, SHIFT) + 30);
    header_number.push_back('h200);

    // Second loss, and a lock without a header in the candidate slot
    for (int k = 19; k < 23; k++) mark_at.push_back(mark_slot(k, 2 * SHIFT));
    header_at.push_back(mark_slot(20, 2 * SHIFT) + 60);
    header_number.push_back('h300);

    if (fault == "late_mark") mark_at[2] += 1;

    while (cycle < mark_slot(24)) @(posedge clk);

    // CHECKS
    for (int k = 1; k <= 10; k++)
      check_start(k - 1, mark_slot(k) + MARK_TO_START, k == 6 || k == 7 || k == 9 || k == 10);
    for (int k = 13; k <= 17; k++)
      check_start(k - 3, mark_slot(k, SHIFT) + MARK_TO_START, k >= 16);
    for (int k = 20; k <= 23; k++)
      check_start(k - 5, mark_slot(k, 2 * SHIFT) + MARK_TO_START, k == 23);
    check(start_cycle.size() == 19 && search_number.size() == 19, $sformatf("%0d slot starts, expected 19", start_cycle.size()));

    if (start_cycle.size() == 19) begin
      check(start_number[0] == 'h101 && start_resync[0] == 1,
            $sformatf("first slot number %0h resync %0d", start_number[0], start_resync[0]));
      check(start_number[1] == 'h102 && start_resync[1] == 0, "second slot number");
      check(start_number[9] == 'h10a, $sformatf("tenth slot number %0h", start_number[9]));
      check(start_number[10] == 'h201 && start_resync[10] == 1,
            $sformatf("relocked slot number %0h resync %0d", start_number[10], start_resync[10]));

      // The header arrives inside the first slot after the lock, so the number changes there
      check(search_number[15] == 'h300 && search_resync[15] == 1,
            $sformatf("first slot without a candidate header has number %0h resync %0d at the search start",
                      search_number[15], search_resync[15]));
      check(start_number[16] == 'h301 && start_resync[16] == 0,
            $sformatf("slot after the header has number %0h resync %0d", start_number[16], start_resync[16]));
    end

    check(out_of_slot_marks == 1, $sformatf("%0d out-of-slot marks, expected 1", out_of_slot_marks));
    check(missing_marks == 9, $sformatf("%0d missing marks, expected 9", missing_marks));
    check(slot_losses == 2, $sformatf("%0d slot losses, expected 2", slot_losses));

    if (errors == 0) $display("tb_flywheel: PASSED, %0d slot starts", start_cycle.size());
    else $display("tb_flywheel: FAILED with %0d errors", errors);
    $finish;
  end

endmodule
