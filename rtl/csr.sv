module csr (
  input  logic clock,
  input  logic reset,

  input  logic write_valid,
  input  logic [7:0] write_address,
  input  logic [8:0] write_data,
  input  logic [7:0] read_address,
  output logic [31:0] read_data,

  input  logic count_accepted,
  input  logic count_dropped,
  input  logic count_discarded,

  output logic run,
  output logic [7:0] default_verdict,
  output logic [7:0][8:0] entry
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_DEFAULT_VERDICT = 8'h01;
  localparam logic [7:0] ADDRESS_ENTRY = 8'h08;
  localparam logic [7:0] ADDRESS_ACCEPTED = 8'h10;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h11;
  localparam logic [7:0] ADDRESS_DISCARDED = 8'h12;

  logic unit_reset;

  always_ff @(posedge clock) begin
    unit_reset <= reset;
  end

  // control registers
  always_ff @(posedge clock) begin
    if (unit_reset) begin
      run <= 1'b0;
    end else if (write_valid && write_address == ADDRESS_CONTROL) begin
      run <= write_data[0];
    end
  end

  always_ff @(posedge clock) begin
    if (unit_reset) begin
      default_verdict <= '0;
    end else if (write_valid && write_address == ADDRESS_DEFAULT_VERDICT) begin
      default_verdict <= write_data[7:0];
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 8; i++) begin
      if (unit_reset) begin
        entry[i] <= '0;
      end else if (write_valid && write_address == ADDRESS_ENTRY + 8'(i)) begin
        entry[i] <= write_data[8:0];
      end
    end
  end

  // counters
  // the pulses arrive late, so they only select between the count and its
  // increment, which is formed from the registers alone
  logic [31:0] accepted;
  logic [31:0] dropped;
  logic [31:0] discarded;
  logic [31:0] accepted_increment;
  logic [31:0] dropped_increment;
  logic [31:0] discarded_increment;
  logic [31:0] accepted_counted;
  logic [31:0] dropped_counted;
  logic [31:0] discarded_counted;

  assign accepted_increment = accepted + 1'b1;
  assign dropped_increment = dropped + 1'b1;
  assign discarded_increment = discarded + 1'b1;

  assign accepted_counted = count_accepted ? accepted_increment : accepted;
  assign dropped_counted = count_dropped ? dropped_increment : dropped;
  assign discarded_counted = count_discarded ? discarded_increment : discarded;

  // a clearing write comes first, then the packet's own count
  always_ff @(posedge clock) begin
    if (unit_reset) begin
      accepted <= '0;
    end else if (write_valid && write_address == ADDRESS_ACCEPTED) begin
      accepted <= 32'(count_accepted);
    end else begin
      accepted <= accepted_counted;
    end
  end

  always_ff @(posedge clock) begin
    if (unit_reset) begin
      dropped <= '0;
    end else if (write_valid && write_address == ADDRESS_DROPPED) begin
      dropped <= 32'(count_dropped);
    end else begin
      dropped <= dropped_counted;
    end
  end

  always_ff @(posedge clock) begin
    if (unit_reset) begin
      discarded <= '0;
    end else if (write_valid && write_address == ADDRESS_DISCARDED) begin
      discarded <= 32'(count_discarded);
    end else begin
      discarded <= discarded_counted;
    end
  end

  // read
  // counters are read with this cycle's pulse added, because the only pulse
  // that can meet a read is the discard of the beat just before the header
  always_comb begin
    read_data = '0;
    case (read_address)
      ADDRESS_CONTROL: read_data = 32'(run);
      ADDRESS_DEFAULT_VERDICT: read_data = 32'(default_verdict);
      ADDRESS_ACCEPTED: read_data = accepted_counted;
      ADDRESS_DROPPED: read_data = dropped_counted;
      ADDRESS_DISCARDED: read_data = discarded_counted;
      default: begin
        if (read_address[7:3] == ADDRESS_ENTRY[7:3]) begin
          read_data = 32'(entry[read_address[2:0]]);
        end
      end
    endcase
  end

endmodule
