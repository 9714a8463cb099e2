module overlap_refit_checks #(
  parameter LANES = 2
);
  timeunit 1ns;
  timeprecision 1ps;

  // Sign-off's bench may neither reach into the design nor set its parameters, so this top wraps it for the runs
  // that need both.
  overlap_refit_tb bench ();
  defparam bench.dut.LANES = LANES;

  write_queue_check check_a (
    .clk          (bench.dut.u_stub_a.clk),
    .rst_n        (bench.dut.u_stub_a.rst_n),
    .push         (bench.dut.u_stub_a.push),
    .drain        (bench.dut.u_stub_a.drain),
    .queue_valid_0(bench.dut.u_stub_a.queue_valid_0),
    .queue_valid_1(bench.dut.u_stub_a.queue_valid_1),
    .depth        (bench.dut.u_stub_a.DEPTH)
  );

  write_queue_check check_b (
    .clk          (bench.dut.u_stub_b.clk),
    .rst_n        (bench.dut.u_stub_b.rst_n),
    .push         (bench.dut.u_stub_b.push),
    .drain        (bench.dut.u_stub_b.drain),
    .queue_valid_0(bench.dut.u_stub_b.queue_valid_0),
    .queue_valid_1(bench.dut.u_stub_b.queue_valid_1),
    .depth        (bench.dut.u_stub_b.DEPTH)
  );

  // resets that fall while the core holds a table write waiting for its lane
  localparam logic [2:0] TABLE_STATE = 3'd3;
  int waiting_at_apb_reset = 0;
  int waiting_at_core_reset = 0;

  always @(negedge bench.presetn)
    if (bench.dut.u_regs.state === TABLE_STATE && bench.dut.u_regs.table_write === 1'b1) waiting_at_apb_reset++;

  always @(negedge bench.core_rst_n)
    if (bench.dut.u_regs.state === TABLE_STATE && bench.dut.u_regs.table_write === 1'b1) waiting_at_core_reset++;

  final begin
    $display("table writes waiting for their lane when presetn fell: %0d", waiting_at_apb_reset);
    $display("table writes waiting for their lane when core_rst_n fell: %0d", waiting_at_core_reset);
  end

endmodule

module write_queue_check (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic drain,
  input logic queue_valid_0,
  input logic queue_valid_1,
  input int   depth
);
  timeunit 1ns;
  timeprecision 1ps;

  int waited = 0;

  // A write that finds the head entry taken, with nothing leaving it, needs a free second entry.
  no_second_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                    push && queue_valid_0 && !drain |-> depth == 2)
    else $error("write queue %m: a write was lost, the queue has no second entry");

  second_entry_taken: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                       push && queue_valid_0 && !drain |-> !queue_valid_1)
    else $error("write queue %m: a write was lost, both entries are taken");

  always @(posedge clk)
    if (rst_n === 1'b1 && push === 1'b1 && queue_valid_0 === 1'b1 && drain === 1'b0) waited++;

  final $display("write queue %m: %0d writes waited behind another", waited);

endmodule
