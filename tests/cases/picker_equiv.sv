// Replay picker before or after the early drop matches, for the equivalence check.
module picker_wrap #(
  parameter int PRIORITIES = 3,
  parameter bit REFERENCE  = 0
) (
  input  logic       clk, rst, issue_mark, issue_value, event_mark, credit_mark, level_write, pick_take,
  input  logic [8:0] issue_next, event_queue, credit_queue, level_queue,
  input  logic [1:0] issue_level, event_level, credit_level, level_value,
  output logic       pick_valid,
  output logic [8:0] pick_index
);

  // The older picker takes issue_queue from a register, as the scheduler had it.
  if (REFERENCE) begin : g_picker
    logic [8:0] issue_queue;

    always_ff @(posedge clk) issue_queue <= issue_next;

    sched_picker_reference #(.PRIORITIES(PRIORITIES)) u_picker (.*);
  end else begin : g_picker
    sched_picker #(.PRIORITIES(PRIORITIES)) u_picker (.*);
  end

endmodule
