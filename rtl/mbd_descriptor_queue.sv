// Descriptor queue in flops, each entry behind its own clock gate. The head is a register
// copy of the oldest entry and a second register holds a copy of the entry after it, so a pop
// only selects between registers. The next entry is refilled from registered reads of the
// entries two and three places behind the head, which no pop of the same cycle reaches. A
// descriptor pushed at one edge is at the head at the next.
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
  logic [IndexWidth-1:0] pointer_base [4];
  logic [IndexWidth-1:0] read_pointer [4];
  logic [CountWidth-1:0] count_base;
  logic [CountWidth-1:0] count;
  logic [CountWidth-1:0] count_pushed;
  logic                  push_accept;
  logic [24:0]           push_value;
  logic [24:0]           entry_value [DESC_DEPTH];
  logic [24:0]           read_value [2:3];
  logic                  popped;
  logic [24:0]           next_value;
  logic [24:0]           next_current;
  logic [24:0]           last_push_value;
  logic                  head_written;
  logic                  next_written;

  function automatic logic [IndexWidth-1:0] advance(input logic [IndexWidth-1:0] index);
    return (index == LastIndex) ? '0 : index + 1'b1;
  endfunction

  assign push_ready  = popped | (count_base != FullCount);
  assign push_accept = push_valid & push_ready;
  assign push_value  = {push_start, push_length};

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
        value <= push_value;
      end
    end

    assign entry_value[index] = value;
  end

  // Pointers and count
  // read_pointer[k] is the entry k places behind the head. The registers lag a pop by one
  // cycle (popped), and the current pointers and count are taken from them, so a pop drives
  // only the head and next entry registers.
  always_comb begin
    for (int place = 0; place < 3; place++) begin
      read_pointer[place] = popped ? pointer_base[place + 1] : pointer_base[place];
    end
    read_pointer[3] = popped ? advance(pointer_base[3]) : pointer_base[3];
  end

  assign count        = count_base - CountWidth'(popped);
  assign count_pushed = count + CountWidth'(push_accept);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      for (int place = 0; place < 4; place++) begin
        pointer_base[place] <= IndexWidth'(place);
      end
      count_base <= '0;
      popped     <= 1'b0;
    end else begin
      if (push_accept) begin
        write_pointer <= advance(write_pointer);
      end
      pointer_base <= read_pointer;
      count_base   <= count_pushed;
      popped       <= pop;
    end
  end

  // Entries two and three places behind the head. With a depth that is not a power of two an
  // index past the last entry never occurs, and it reads zeros rather than an unknown value.
  logic [24:0] entry_read [2:3];

  always_comb begin
    for (int place = 2; place < 4; place++) begin
      entry_read[place] = (read_pointer[place] <= LastIndex) ? entry_value[read_pointer[place]] : '0;
    end
  end

  // Reads two and three places behind the head
  // Each holds its entry as it reads after the edge that loads it, the push of that edge
  // included. After a pop the entry two places behind the head is the one that was three
  // places behind it.
  always_ff @(posedge clock) begin
    if (reset) begin
      read_value[2] <= '0;
      read_value[3] <= '0;
    end else begin
      for (int place = 2; place < 4; place++) begin
        if (push_accept && write_pointer == read_pointer[place]) begin
          read_value[place] <= push_value;
        end else begin
          read_value[place] <= entry_read[place];
        end
      end
    end
  end

  // Head and next entry registers
  // Both show their entry as it read before this edge, so a push into their slot at the last
  // edge shows up from last_push_value, and their inputs are all registers. A pop selects the
  // next entry for the head, and the read two places behind the old head for the next entry.
  always_ff @(posedge clock) begin
    if (reset) begin
      head_written    <= 1'b0;
      next_written    <= 1'b0;
      last_push_value <= '0;
    end else begin
      if (pop) begin
        head_written <= push_accept & (write_pointer == read_pointer[1]);
        next_written <= push_accept & (write_pointer == read_pointer[2]);
      end else begin
        head_written <= push_accept & (write_pointer == read_pointer[0]);
        next_written <= push_accept & (write_pointer == read_pointer[1]);
      end
      last_push_value <= push_value;
    end
  end

  assign next_current = next_written ? last_push_value : next_value;

  always_ff @(posedge clock) begin
    if (reset) begin
      next_value <= '0;
    end else if (pop) begin
      next_value <= popped ? read_value[3] : read_value[2];
    end else begin
      next_value <= next_current;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid  <= 1'b0;
      head_start  <= '0;
      head_length <= '0;
    end else begin
      if (pop) begin
        head_valid                <= (count > CountWidth'(1));
        {head_start, head_length} <= next_current;
      end else begin
        head_valid <= (count != '0);
        if (head_written) begin
          {head_start, head_length} <= last_push_value;
        end
      end
    end
  end

  // Checks, which start once the reset has been held for 16 cycles. From a random start
  // state the reset synchronizers give random pulses for up to seven cycles, so a shorter
  // pulse must not enable the checks.
`ifndef SYNTHESIS
  logic [4:0] reset_run = '0;
  logic       checking = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset) begin
      reset_run <= '0;
    end else if (!reset_run[4]) begin
      reset_run <= reset_run + 5'd1;
    end
    if (reset_run[4]) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (checking && !reset) begin
      assert (!pop || head_valid)
        else $error("descriptor queue popped while empty");
      assert (count <= FullCount)
        else $error("descriptor queue count above depth");
      assert (!head_valid || count != '0)
        else $error("descriptor head valid with an empty queue");
    end
  end
`endif

endmodule
