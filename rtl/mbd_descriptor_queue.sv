// Descriptor queue in flops, each entry behind its own clock gate. The head is a register
// copy of the oldest entry, reloaded every cycle from the entry at the read pointer, or from
// the one after it on a pop, so a descriptor pushed at one edge is at the head at the next.
module mbd_descriptor_queue #(
    parameter int DESC_DEPTH = 32
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        test_enable,

    input  logic        push_valid,
    output logic        push_ready,
    input  logic [10:0] push_start,
    input  logic [13:0] push_length,

    output logic        head_valid,
    output logic [10:0] head_start,
    output logic [13:0] head_length,
    input  logic        pop
);

  localparam int IndexWidth = $clog2(DESC_DEPTH);
  localparam int CountWidth = $clog2(DESC_DEPTH + 1);
  localparam logic [IndexWidth-1:0] LastIndex = IndexWidth'(DESC_DEPTH - 1);
  localparam logic [CountWidth-1:0] FullCount = CountWidth'(DESC_DEPTH);

  logic [IndexWidth-1:0] write_pointer;
  logic [IndexWidth-1:0] read_pointer;
  logic [IndexWidth-1:0] read_pointer_after;
  logic [CountWidth-1:0] count;
  logic                  push_accept;
  logic [24:0]           entry_value [DESC_DEPTH];

  function automatic logic [IndexWidth-1:0] advance(input logic [IndexWidth-1:0] index);
    return (index == LastIndex) ? '0 : index + 1'b1;
  endfunction

  assign push_ready  = (count != FullCount);
  assign push_accept = push_valid & push_ready;

  // Entries
  for (genvar index = 0; index < DESC_DEPTH; index++) begin : g_entry
    logic        entry_clock;
    logic [24:0] value;

    mbd_clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (reset | (push_accept & (write_pointer == IndexWidth'(index)))),
        .test_enable (test_enable),
        .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= {push_start, push_length};
      end
    end

    assign entry_value[index] = value;
  end

  // Pointers and count
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer      <= '0;
      read_pointer       <= '0;
      read_pointer_after <= IndexWidth'(1);
      count              <= '0;
    end else begin
      if (push_accept) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer       <= read_pointer_after;
        read_pointer_after <= advance(read_pointer_after);
      end
      count <= count + CountWidth'(push_accept) - CountWidth'(pop);
    end
  end

  // Head register
  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid  <= 1'b0;
      head_start  <= '0;
      head_length <= '0;
    end else begin
      if (pop) begin
        head_valid                <= (count > CountWidth'(1));
        {head_start, head_length} <= entry_value[read_pointer_after];
      end else begin
        head_valid                <= (count != '0);
        {head_start, head_length} <= entry_value[read_pointer];
      end
    end
  end

  // Invariants
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!pop || head_valid)
        else $error("descriptor queue popped while empty");
      assert (count <= FullCount)
        else $error("descriptor queue count above depth");
      assert (!head_valid || count != '0)
        else $error("descriptor head valid with an empty queue");
    end
  end

endmodule
