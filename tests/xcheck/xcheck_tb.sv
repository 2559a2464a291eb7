`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD_NS = 0.833;
  localparam int RESET_CYCLES = 16;
  localparam int FIRST_CHECKED = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 120;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic s_axis_tvalid = 1'b0;
  logic [511:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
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
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycle = 0;
  int faults = 0;
  int beats = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fault(string text);
    faults++;
    if (faults <= MAX_REPORTS) begin
      $display("XCHECK fault at cycle %0d: %s", cycle, text);
    end
  endfunction

  // outputs are judged half a period after each edge, once the reset has acted
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(m_axis_tvalid)) begin
        fault("m_axis_tvalid is unknown");
      end
      if ($isunknown(m_axis_tlast)) begin
        fault("m_axis_tlast is unknown");
      end
      if ($isunknown(scan_out)) begin
        fault($sformatf("scan_out is %b", scan_out));
      end
      if (m_axis_tvalid === 1'b0 && m_axis_tdata !== '0) begin
        fault($sformatf("m_axis_tdata is not 0 while m_axis_tvalid is low (%0d unknown bits)", unknown_bits(m_axis_tdata)));
      end
      if (m_axis_tvalid === 1'b0 && m_axis_tlast !== 1'b0) begin
        fault("m_axis_tlast is not 0 while m_axis_tvalid is low");
      end
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tdata)) begin
          fault($sformatf("a beat holds %0d unknown bits", unknown_bits(m_axis_tdata)));
        end
        if (m_axis_tlast !== (beats == 1)) begin
          fault($sformatf("beat %0d has m_axis_tlast %b", beats, m_axis_tlast));
        end
        beats++;
      end
    end
  end

  function automatic int unknown_bits(logic [511:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(PERIOD_NS / 4);
  endtask

  // an ordinary packet for program 0, whose bytes count up
  function automatic logic [511:0] header_beat(int beat);
    logic [511:0] data;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      data[8 * byte_index +: 8] = 8'(64 * beat + byte_index + 8'h11);
    end
    if (beat == 0) begin
      data[63:0] = 64'h0000_0000_0000_0000;
    end
    return data;
  endfunction

  initial begin
    // reset asserts from the start and acts by its third edge
    wait_cycles(FIRST_CHECKED);
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - FIRST_CHECKED);
    rst_n = 1'b1;

    // idle input
    wait_cycles(IDLE_CYCLES);
    if (beats != 0) begin
      fault($sformatf("%0d beats left while the input was idle", beats));
    end

    // one header
    for (int beat = 0; beat < 2; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = header_beat(beat);
      s_axis_tlast = 1'(beat);
      wait_cycles(1);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    wait_cycles(DRAIN_CYCLES);

    if (beats != 2) begin
      fault($sformatf("the header left as %0d beats, not 2", beats));
    end
    if (faults > 0) begin
      $error("XCHECK FAIL: %0d faults", faults);
    end else begin
      $display("XCHECK PASS: %0d cycles, 2 beats out", cycle);
    end
    $finish;
  end

endmodule
