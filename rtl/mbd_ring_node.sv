// Register ring node with the payload tables and the block counters.
// Frames of three words (command, data high, data low) for other nodes pass
// with one cycle of delay. A frame for this node is answered in place with
// done set, except a counter read: the node holds that frame, fetches a
// snapshot of the counter from clk_core by handshake and then sends the frame
// on. Any frame that arrives while a frame is held is dropped.
module mbd_ring_node #(
  parameter logic [4:0] NODE = 5'h0B
) (
  input  logic              ring_clock,
  input  logic              ring_reset,
  input  logic              clock,
  input  logic              reset,
  input  logic              test_enable,

  // Ring
  input  logic [15:0]       ring_in_data,
  input  logic              ring_in_valid,
  output logic [15:0]       ring_out_data,
  output logic              ring_out_valid,

  // Payload tables, quasi-static in clk_core
  output logic [15:0][19:0] eb_table,
  output logic [15:0][19:0] s6_table,

  // Counter events in clk_core, index 0 is the E-band
  input  logic [1:0]        fragment_cut,
  input  logic [1:0][13:0]  fragment_bytes,
  input  logic              packet_accepted,
  input  logic              packet_dropped_error,
  input  logic              packet_dropped_length,
  input  logic              packet_dropped_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4D42_4401;

  // ---------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------

  // Words of a run that began while the node was in reset are dropped up to
  // the next gap, so that the node never starts a frame in its middle.
  logic resync;
  logic word_valid;

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      resync <= 1'b1;
    end else if (~ring_in_valid) begin
      resync <= 1'b0;
    end
  end

  assign word_valid = ring_in_valid & ~resync;

  // Frame position
  logic [1:0] position;
  logic       first_word;

  assign first_word = word_valid & (position == 2'd0);

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      position <= '0;
    end else if (~word_valid | (position == 2'd2)) begin
      position <= '0;
    end else begin
      position <= position + 2'd1;
    end
  end

  // Command decode
  logic       command_write;
  logic [7:0] command_register;
  logic       for_node;
  logic       is_id;
  logic       is_eb_table;
  logic       is_s6_table;
  logic       is_counter;
  logic       command_error;
  logic       counter_read;

  assign command_write    = ring_in_data[15];
  assign command_register = ring_in_data[7:0];
  assign for_node         = (ring_in_data[12:8] == NODE) & ~ring_in_data[14];
  assign is_id            = command_register == 8'h00;
  assign is_eb_table      = command_register[7:4] == 4'h1;
  assign is_s6_table      = command_register[7:4] == 4'h2;
  assign is_counter       = command_register[7:3] == 5'b00110;
  assign command_error    = ~(is_id | is_eb_table | is_s6_table | is_counter) |
                            (command_write & (is_id | is_counter));
  assign counter_read     = is_counter & ~command_write;

  // Frame handling
  typedef enum logic [1:0] {
    MODE_PASS,
    MODE_OWN,
    MODE_DROP
  } mode_t;

  typedef enum logic [2:0] {
    HOLD_NONE,
    HOLD_COLLECT,
    HOLD_REQUEST,
    HOLD_WAIT,
    HOLD_EMIT
  } hold_t;

  mode_t       mode;
  hold_t       hold;
  logic        own_write;
  logic        own_error;
  logic [7:0]  own_register;
  logic [3:0]  data_high;
  logic [13:0] held_command;
  logic [15:0] held_high;
  logic [15:0] held_low;
  logic        held_error;
  logic [1:0]  emit_index;
  logic [31:0] snapshot;

  // Read value of a ring-domain register
  logic [31:0] read_value;

  always_comb begin
    if (own_register[7:4] == 4'h1) begin
      read_value = {12'd0, eb_table[own_register[3:0]]};
    end else if (own_register[7:4] == 4'h2) begin
      read_value = {12'd0, s6_table[own_register[3:0]]};
    end else begin
      read_value = ID_VALUE;
    end
  end

  // Table write strobe on the last word of a write frame
  logic        table_write;
  logic [19:0] table_data;

  assign table_write = word_valid & (position == 2'd2) & (mode == MODE_OWN) & own_write & ~own_error;
  assign table_data  = {data_high, ring_in_data};

  // Counter snapshot handshakes
  logic        request_send;
  logic        request_ready;
  logic        request_core_down;
  logic        response_valid;
  logic [31:0] response_data;
  logic        response_core_down;
  logic        core_down;

  // The two handshakes see the core leave reset a cycle or so apart, so a
  // request goes out only when both see it up, and its answer can't be lost.
  assign core_down    = request_core_down | response_core_down;
  assign request_send = (hold == HOLD_REQUEST) & ~core_down;

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      mode         <= MODE_PASS;
      own_write    <= 1'b0;
      own_error    <= 1'b0;
      own_register <= '0;
      data_high    <= '0;
    end else if (first_word) begin
      if (hold != HOLD_NONE) begin
        mode <= MODE_DROP;
      end else if (for_node & ~counter_read) begin
        mode <= MODE_OWN;
      end else if (for_node) begin
        mode <= MODE_DROP;
      end else begin
        mode <= MODE_PASS;
      end
      own_write    <= command_write;
      own_error    <= command_error;
      own_register <= command_register;
    end else if (word_valid & (position == 2'd1)) begin
      data_high <= ring_in_data[3:0];
    end
  end

  // Held counter read
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      hold         <= HOLD_NONE;
      held_command <= '0;
      held_high    <= '0;
      held_low     <= '0;
      held_error   <= 1'b0;
      emit_index   <= '0;
      snapshot     <= '0;
    end else begin
      case (hold)
        HOLD_NONE: begin
          if (first_word & for_node & counter_read) begin
            hold         <= HOLD_COLLECT;
            held_command <= {ring_in_data[15], ring_in_data[12:0]};
          end
        end
        HOLD_COLLECT: begin
          if (word_valid & (position == 2'd1)) begin
            held_high <= ring_in_data;
          end
          if (word_valid & (position == 2'd2)) begin
            held_low <= ring_in_data;
          end
          if (~word_valid) begin
            hold <= HOLD_NONE;
          end else if (position == 2'd2) begin
            hold <= HOLD_REQUEST;
          end
        end
        HOLD_REQUEST: begin
          if (core_down) begin
            hold       <= HOLD_EMIT;
            held_error <= 1'b1;
          end else if (request_ready) begin
            hold <= HOLD_WAIT;
          end
        end
        HOLD_WAIT: begin
          if (response_valid) begin
            hold       <= HOLD_EMIT;
            held_error <= 1'b0;
            snapshot   <= response_data;
          end else if (response_core_down) begin
            hold       <= HOLD_EMIT;
            held_error <= 1'b1;
          end
        end
        default: begin
          emit_index <= emit_index + 2'd1;
          if (emit_index == 2'd2) begin
            hold       <= HOLD_NONE;
            emit_index <= '0;
          end
        end
      endcase
    end
  end

  // Output register
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (hold == HOLD_EMIT) begin
      ring_out_valid <= 1'b1;
      case (emit_index)
        2'd0:    ring_out_data <= {held_command[13], 1'b1, held_error, held_command[12:0]};
        2'd1:    ring_out_data <= held_error ? held_high : snapshot[31:16];
        default: ring_out_data <= held_error ? held_low : snapshot[15:0];
      endcase
    end else if (first_word) begin
      ring_out_valid <= (hold == HOLD_NONE) & ~(for_node & counter_read);
      if (for_node) begin
        ring_out_data <= {command_write, 1'b1, command_error, ring_in_data[12:0]};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end else begin
      ring_out_valid <= word_valid & (mode != MODE_DROP);
      if (word_valid & (mode == MODE_OWN) & ~own_write & ~own_error) begin
        ring_out_data <= (position == 2'd1) ? read_value[31:16] : read_value[15:0];
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // Payload tables, one clock gate per entry.
  // Crossing: the scheduler reads these quasi-static registers in clk_core
  // without synchronization.
  for (genvar i = 0; i < 16; i++) begin : g_table
    logic        eb_clock_gated;
    logic        s6_clock_gated;
    logic        eb_enable;
    logic        s6_enable;
    logic [19:0] eb_entry;
    logic [19:0] s6_entry;

    assign eb_enable = ring_reset | (table_write & (own_register == 8'h10 + 8'(i)));
    assign s6_enable = ring_reset | (table_write & (own_register == 8'h20 + 8'(i)));

    mbd_clock_gate u_eb_gate (
      .clock       (ring_clock),
      .enable      (eb_enable),
      .test_enable (test_enable),
      .gated_clock (eb_clock_gated)
    );

    mbd_clock_gate u_s6_gate (
      .clock       (ring_clock),
      .enable      (s6_enable),
      .test_enable (test_enable),
      .gated_clock (s6_clock_gated)
    );

    always_ff @(posedge eb_clock_gated) begin
      if (ring_reset) begin
        eb_entry <= '0;
      end else begin
        eb_entry <= table_data;
      end
    end

    always_ff @(posedge s6_clock_gated) begin
      if (ring_reset) begin
        s6_entry <= '0;
      end else begin
        s6_entry <= table_data;
      end
    end

    assign eb_table[i] = eb_entry;
    assign s6_table[i] = s6_entry;
  end

  // Crossing: counter index into clk_core, toggle handshake with held bundle
  logic       request_valid;
  logic [2:0] request_index;
  logic       request_in_reset;

  /* verilator lint_off UNUSEDSIGNAL */
  logic       request_ring_clear;
  logic       request_core_clear;
  /* verilator lint_on UNUSEDSIGNAL */

  mbd_handshake #(
    .WIDTH (3)
  ) u_request_handshake (
    .source_clock         (ring_clock),
    .source_reset         (ring_reset),
    .send_valid           (request_send),
    .send_ready           (request_ready),
    .send_data            (held_command[2:0]),
    .source_in_reset      (request_core_down),
    .source_clear         (request_ring_clear),
    .destination_clock    (clock),
    .destination_reset    (reset),
    .receive_valid        (request_valid),
    .receive_data         (request_index),
    .destination_in_reset (request_in_reset),
    .destination_clear    (request_core_clear)
  );

  // ---------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------

  // Event registers
  logic [1:0]       cut;
  logic [1:0][13:0] cut_bytes;
  logic             accepted;
  logic             dropped_error;
  logic             dropped_length;
  logic             dropped_reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      cut            <= '0;
      cut_bytes      <= '0;
      accepted       <= 1'b0;
      dropped_error  <= 1'b0;
      dropped_length <= 1'b0;
      dropped_reset  <= 1'b0;
    end else begin
      cut            <= fragment_cut;
      cut_bytes      <= fragment_bytes;
      accepted       <= packet_accepted;
      dropped_error  <= packet_dropped_error;
      dropped_length <= packet_dropped_length;
      dropped_reset  <= packet_dropped_reset;
    end
  end

  // Counters, 0x30 to 0x37. Each is split into halves with the carry
  // between them registered, to keep the adders short, so a snapshot adds
  // the pending carry to the high half.
  logic [7:0][13:0] increment;
  logic [7:0][15:0] count_low;
  logic [7:0][15:0] count_high;
  logic [7:0]       count_carry;

  assign increment[0] = {13'd0, cut[0]};
  assign increment[1] = cut[0] ? cut_bytes[0] : 14'd0;
  assign increment[2] = {13'd0, cut[1]};
  assign increment[3] = cut[1] ? cut_bytes[1] : 14'd0;
  assign increment[4] = {13'd0, accepted};
  assign increment[5] = {13'd0, dropped_error};
  assign increment[6] = {13'd0, dropped_length};
  assign increment[7] = {13'd0, dropped_reset};

  for (genvar k = 0; k < 8; k++) begin : g_counter
    always_ff @(posedge clock) begin
      if (reset) begin
        count_low[k]   <= '0;
        count_high[k]  <= '0;
        count_carry[k] <= 1'b0;
      end else begin
        {count_carry[k], count_low[k]} <= {1'b0, count_low[k]} + {3'd0, increment[k]};
        count_high[k]                  <= count_high[k] + {15'd0, count_carry[k]};
      end
    end
  end

  // Snapshot request
  logic request_pending;
  logic response_send;
  logic response_ready;
  logic [2:0] pending_index;

  assign response_send = request_pending & response_ready;

  logic [31:0] snapshot_value;

  assign snapshot_value = {count_high[pending_index] + {15'd0, count_carry[pending_index]}, count_low[pending_index]};

  always_ff @(posedge clock) begin
    if (request_in_reset) begin
      request_pending <= 1'b0;
      pending_index   <= '0;
    end else if (request_valid) begin
      request_pending <= 1'b1;
      pending_index   <= request_index;
    end else if (response_send) begin
      request_pending <= 1'b0;
    end
  end

  // Crossing: counter snapshot into clk_ring, toggle handshake with held bundle
  /* verilator lint_off UNUSEDSIGNAL */
  logic response_in_reset;
  logic response_core_clear;
  logic response_ring_clear;
  /* verilator lint_on UNUSEDSIGNAL */

  mbd_handshake #(
    .WIDTH (32)
  ) u_response_handshake (
    .source_clock         (clock),
    .source_reset         (reset),
    .send_valid           (response_send),
    .send_ready           (response_ready),
    .send_data            (snapshot_value),
    .source_in_reset      (response_in_reset),
    .source_clear         (response_core_clear),
    .destination_clock    (ring_clock),
    .destination_reset    (ring_reset),
    .receive_valid        (response_valid),
    .receive_data         (response_data),
    .destination_in_reset (response_core_down),
    .destination_clear    (response_ring_clear)
  );

endmodule
