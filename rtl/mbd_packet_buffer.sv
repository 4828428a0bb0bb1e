// Packet buffer of four single-port banks, interleaved by word address bits [1:0]. The
// parser's write always takes its bank. Each lane reads one word per cycle when its bank is
// free. When both lanes want the same bank the lane without priority waits, and priority
// passes to it after each such collision. Read data goes through the DOUT register beside
// the bank and the return register in the east gap, so it is valid two cycles after the grant.
module mbd_packet_buffer (
    input  logic             clock,
    input  logic             reset,

    input  logic             write_valid,
    input  logic [10:0]      write_address,
    input  logic [63:0]      write_data,

    input  logic [1:0]       read_request,
    input  logic [1:0][10:0] read_address,
    output logic [1:0]       read_grant,
    output logic [1:0]       read_valid,
    output logic [1:0][63:0] read_data
);

  logic [1:0]       write_bank;
  logic [1:0][1:0]  read_bank;
  logic [1:0]       read_blocked;
  logic             collision;
  logic             priority_lane;

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][8:0]  bank_address;
  logic [3:0][1:0]  bank_wanted;
  logic [3:0][63:0] bank_read_data;
  logic [3:0][63:0] bank_output;

  logic [1:0]       sample_valid;
  logic [1:0][1:0]  sample_bank;
  logic [1:0]       capture_valid;
  logic [1:0][1:0]  capture_bank;

  // Arbitration
  assign write_bank = write_address[1:0];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      read_bank[lane]    = read_address[lane][1:0];
      read_blocked[lane] = write_valid & (write_bank == read_bank[lane]);
    end
    collision = (&read_request) & ~(|read_blocked) & (read_bank[0] == read_bank[1]);
    read_grant[0] = read_request[0] & ~read_blocked[0] & ~(collision & priority_lane);
    read_grant[1] = read_request[1] & ~read_blocked[1] & ~(collision & ~priority_lane);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      priority_lane <= 1'b0;
    end else if (collision) begin
      priority_lane <= ~priority_lane;
    end
  end

  // Bank ports
  // A bank that the parser does not write is read by lane 0 when lane 0 asks for it, unless
  // lane 1 asks for it too and has priority. That is where the grant goes, but the address
  // select need not wait for the grant, which also looks at the write.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank]   = write_valid & (write_bank == 2'(bank));
      bank_enable[bank]  = bank_write[bank]
                         | (read_grant[0] & (read_bank[0] == 2'(bank)))
                         | (read_grant[1] & (read_bank[1] == 2'(bank)));
      for (int lane = 0; lane < 2; lane++) begin
        bank_wanted[bank][lane] = read_request[lane] & (read_bank[lane] == 2'(bank));
      end
      if (bank_write[bank]) begin
        bank_address[bank] = write_address[10:2];
      end else if (bank_wanted[bank][0] & ~(bank_wanted[bank][1] & priority_lane)) begin
        bank_address[bank] = read_address[0][10:2];
      end else begin
        bank_address[bank] = read_address[1][10:2];
      end
    end
  end

  mbd_sram_1p_512x64 u_bank0 (
      .clock      (clock),
      .enable     (bank_enable[0]),
      .write      (bank_write[0]),
      .address    (bank_address[0]),
      .write_data (write_data),
      .read_data  (bank_read_data[0])
  );

  mbd_sram_1p_512x64 u_bank1 (
      .clock      (clock),
      .enable     (bank_enable[1]),
      .write      (bank_write[1]),
      .address    (bank_address[1]),
      .write_data (write_data),
      .read_data  (bank_read_data[1])
  );

  mbd_sram_1p_512x64 u_bank2 (
      .clock      (clock),
      .enable     (bank_enable[2]),
      .write      (bank_write[2]),
      .address    (bank_address[2]),
      .write_data (write_data),
      .read_data  (bank_read_data[2])
  );

  mbd_sram_1p_512x64 u_bank3 (
      .clock      (clock),
      .enable     (bank_enable[3]),
      .write      (bank_write[3]),
      .address    (bank_address[3]),
      .write_data (write_data),
      .read_data  (bank_read_data[3])
  );

  // DOUT registers
  // These take no reset, because a reset gate in front of them would eat into the 1 ns left
  // after the macro's clock to DOUT. Their contents are only used under a valid bit that is reset.
  always_ff @(posedge clock) begin
    bank_output <= bank_read_data;
  end

  // Read pipeline
  always_ff @(posedge clock) begin
    if (reset) begin
      sample_valid  <= '0;
      sample_bank   <= '0;
      capture_valid <= '0;
      capture_bank  <= '0;
      read_valid    <= '0;
    end else begin
      sample_valid  <= read_grant;
      sample_bank   <= read_bank;
      capture_valid <= sample_valid;
      capture_bank  <= sample_bank;
      read_valid    <= capture_valid;
    end
  end

  // Return registers
  always_ff @(posedge clock) begin
    if (reset) begin
      read_data <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (capture_valid[lane]) begin
          read_data[lane] <= bank_output[capture_bank[lane]];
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
      assert (!(read_grant[0] && read_grant[1] && read_bank[0] == read_bank[1]))
        else $error("both lanes granted one bank");
      assert ((read_grant & ~read_request) == 2'b00)
        else $error("read granted without a request");
      assert (!(read_grant[0] && read_blocked[0]) && !(read_grant[1] && read_blocked[1]))
        else $error("read granted on the bank being written");
    end
  end
`endif

endmodule
