`timescale 1ns / 1ps

module scanshift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_SHIFTS = 64;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 10.0;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic m_axis_tvalid;
  logic [511:0] m_axis_tdata;
  logic m_axis_tlast;

  catalpa dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tvalid(1'b0),
    .s_axis_tdata(512'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast)
  );

  // length times 2 plus the polarity at scan_out, one line a chain
  logic [31:0] chains [CHAINS];
  int length [CHAINS];
  bit polarity [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_SHIFTS];

  int faults = 0;
  int shifts = 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= MAX_REPORTS) begin
      $display("SCANSHIFT fault: %s", text);
    end
  endfunction

  initial begin
    string path;
    int longest;
    int seed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCANSHIFT FAIL: no +chains=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chains[chain] = '0;
    end
    $readmemh(path, chains);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chains[chain] >> 1);
      polarity[chain] = chains[chain][0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCANSHIFT FAIL: chain %0d has length %0d in %s", chain, length[chain], path);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    shifts = longest + EXTRA_SHIFTS;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < shifts; shift++) begin
        pattern[chain][shift] = 1'($urandom);
      end
    end

    // bit t enters before edge t, and the output shows bit t - length + 1 after that edge
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      #(PERIOD_NS / 2);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, shift);
      end
    end

    if (faults > 0) begin
      $error("SCANSHIFT FAIL: %0d faults in %0d shifts", faults, shifts);
    end else begin
      $display("SCANSHIFT PASS: %0d chains of %0d to %0d registers, %0d shifts", CHAINS,
               min_length(), longest, shifts);
    end
    $finish;
  end

  task automatic check(int chain, int shift);
    int first = length[chain] - 1;
    logic expected;
    if (shift == first - 1 && !$isunknown(scan_out[chain])) begin
      fault($sformatf("chain %0d shows %b after %0d shifts, before the first bit can arrive",
                      chain, scan_out[chain], shift + 1));
    end
    if (shift >= first) begin
      expected = pattern[chain][shift - first] ^ polarity[chain];
      if (scan_out[chain] !== expected) begin
        fault($sformatf("chain %0d shows %b after %0d shifts, %b expected (length %0d, polarity %0d)",
                        chain, scan_out[chain], shift + 1, expected, length[chain], polarity[chain]));
      end
    end
  endtask

  function automatic int min_length();
    int shortest = MAX_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shortest = length[chain] < shortest ? length[chain] : shortest;
    end
    return shortest;
  endfunction

endmodule
