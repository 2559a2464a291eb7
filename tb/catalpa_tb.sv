`timescale 1ns / 1ps

module catalpa_tb;

  localparam int RECORD_BITS = 592;
  localparam int RECORDS = 32768;
  localparam int LABELS = 512;
  localparam int WINDOWS = 64;
  localparam int MAX_ERRORS = 10;
  localparam int LATENCY = 80;

  localparam logic [7:0] RECORD_BEAT = 8'h01;
  localparam logic [7:0] RECORD_RESET = 8'h02;
  localparam logic [7:0] RECORD_EXPECT = 8'h03;
  localparam logic [7:0] RECORD_MASK = 8'h04;
  localparam logic [7:0] RECORD_FREE = 8'h05;
  localparam logic [7:0] RECORD_END = 8'h06;
  localparam logic [7:0] RECORD_CORES = 8'h07;
  localparam logic [7:0] RECORD_FIGURES = 8'h08;
  localparam logic [7:0] RECORD_LABEL = 8'h09;
  localparam logic [7:0] RECORD_QUIET = 8'h0a;

  // ports
  logic clk;
  logic scan_clk;
  logic rst_n;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic s_axis_tvalid;
  logic [511:0] s_axis_tdata;
  logic s_axis_tlast;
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

  // case file
  logic [RECORD_BITS-1:0] records [RECORDS];
  int record_count;
  int end_cycle;
  int case_cores;

  int free_first [WINDOWS];
  int free_last [WINDOWS];
  int free_count;

  int label_cycle [LABELS];
  logic [511:0] label_text [LABELS];
  int label_count;

  int figure_first;
  int figure_last;
  bit figures_wanted;
  bit quiet_idle;

  // results
  int errors = 0;
  int beats_checked = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int interval_max = 0;
  int figure_beats = 0;
  int figure_expected = 0;
  int last_figure_beat = -1;
  int figure_pointer = 0;
  real workload_start_ns = 0.0;
  real workload_end_ns = 0.0;

  real period_ns;
  string test_name;
  string case_path;
  int seed;
  bit ready = 1'b0;

  function automatic logic [7:0] kind_of(int index);
    return records[index][591:584];
  endfunction

  function automatic int cycle_of(int index);
    return int'(records[index][583:552]);
  endfunction

  function automatic int aux_of(int index);
    return int'(records[index][551:520]);
  endfunction

  function automatic logic [7:0] flags_of(int index);
    return records[index][519:512];
  endfunction

  function automatic logic [511:0] data_of(int index);
    return records[index][511:0];
  endfunction

  function automatic string text_of(logic [511:0] data);
    string text;
    text = "";
    for (int index = 0; index < 64; index++) begin
      if (data[8*index +: 8] != 8'h00) begin
        text = {text, string'(data[8*index +: 8])};
      end
    end
    return text;
  endfunction

  function automatic string label_at(int cycle);
    string text;
    text = "(no label)";
    for (int index = 0; index < label_count; index++) begin
      if (label_cycle[index] <= cycle) begin
        text = text_of(label_text[index]);
      end
    end
    return text;
  endfunction

  function automatic bit is_free(int cycle);
    for (int index = 0; index < free_count; index++) begin
      if (cycle >= free_first[index] && cycle <= free_last[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void fail(string reason);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %s", reason);
    end
  endfunction

  // clocks
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // watchdog
  initial begin
    wait (ready);
    #((end_cycle + 2000) * period_ns);
    $display("ERROR watchdog: the run did not finish within %0d cycles", end_cycle + 2000);
    $display("BENCH FAIL");
    $finish;
  end

  // case loading
  task automatic load_case();
    int file;
    string reason;
    for (int index = 0; index < RECORDS; index++) begin
      records[index] = '0;
    end
    file = $fopen(case_path, "r");
    if (file == 0) begin
      $display("ERROR cannot open case file %s", case_path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(file);
    $readmemh(case_path, records);

    record_count = 0;
    end_cycle = -1;
    case_cores = 0;
    free_count = 0;
    label_count = 0;
    figures_wanted = 1'b0;
    quiet_idle = 1'b0;
    while (record_count < RECORDS && kind_of(record_count) != 8'h00) begin
      case (kind_of(record_count))
        RECORD_END: end_cycle = cycle_of(record_count);
        RECORD_CORES: case_cores = aux_of(record_count);
        RECORD_FREE: begin
          if (free_count < WINDOWS) begin
            free_first[free_count] = cycle_of(record_count);
            free_last[free_count] = aux_of(record_count);
            free_count++;
          end
        end
        RECORD_LABEL: begin
          if (label_count < LABELS) begin
            label_cycle[label_count] = cycle_of(record_count);
            label_text[label_count] = data_of(record_count);
            label_count++;
          end
        end
        RECORD_QUIET: quiet_idle = 1'b1;
        RECORD_FIGURES: begin
          figures_wanted = 1'b1;
          figure_first = cycle_of(record_count);
          figure_last = aux_of(record_count);
        end
        default: ;
      endcase
      record_count++;
    end

    for (int index = 0; index < record_count; index++) begin
      if (figures_wanted && kind_of(index) == RECORD_EXPECT && !flags_of(index)[0]
          && cycle_of(index) >= figure_first && cycle_of(index) <= figure_last) begin
        figure_expected++;
      end
    end

    reason = "";
    if (record_count == RECORDS) begin
      reason = $sformatf("the case file has more than %0d records", RECORDS - 1);
    end else if (end_cycle < 0) begin
      reason = "the case file has no end record";
    end else if (case_cores != catalpa_pkg::CORES) begin
      reason = $sformatf("the case file was made for %0d cores, the design has %0d",
                         case_cores, catalpa_pkg::CORES);
    end
    if (reason != "") begin
      $display("ERROR %s (%s)", reason, case_path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: %0d records, %0d cycles", case_path, record_count, end_cycle + 1);
  endtask

  // output check for one cycle
  int expect_pointer = 0;

  task automatic check_output(int cycle);
    logic [511:0] expected;
    logic [511:0] mask;
    logic [511:0] difference;
    bit expected_last;
    bit due;
    int source;

    while (expect_pointer < record_count
           && (kind_of(expect_pointer) != RECORD_EXPECT || cycle_of(expect_pointer) < cycle)) begin
      if (kind_of(expect_pointer) == RECORD_EXPECT && !is_free(cycle_of(expect_pointer))) begin
        fail($sformatf("cycle %0d: expected beat never checked", cycle_of(expect_pointer)));
      end
      expect_pointer++;
    end
    due = expect_pointer < record_count && cycle_of(expect_pointer) == cycle;

    if (is_free(cycle)) begin
      return;
    end

    if (!due) begin
      if (m_axis_tvalid !== 1'b0) begin
        fail($sformatf("cycle %0d: m_axis_tvalid is %b where no beat is due [%s]",
                       cycle, m_axis_tvalid, label_at(cycle - LATENCY)));
      end else if (m_axis_tlast !== 1'b0 || m_axis_tdata !== '0) begin
        fail($sformatf("cycle %0d: m_axis_tlast %b and m_axis_tdata %0s while m_axis_tvalid is low [%s]",
                       cycle, m_axis_tlast, m_axis_tdata === '0 ? "zero" : "not zero",
                       label_at(cycle - LATENCY)));
      end
      return;
    end

    expected = data_of(expect_pointer);
    expected_last = flags_of(expect_pointer)[0];
    source = aux_of(expect_pointer);
    mask = '1;
    if (expect_pointer + 1 < record_count && kind_of(expect_pointer + 1) == RECORD_MASK) begin
      mask = data_of(expect_pointer + 1);
    end
    expect_pointer++;
    beats_checked++;

    if (m_axis_tvalid !== 1'b1) begin
      fail($sformatf("cycle %0d: beat %0d of the header of cycle %0d is missing (m_axis_tvalid %b) [%s]",
                     cycle, expected_last, source, m_axis_tvalid, label_at(source)));
      return;
    end
    if (m_axis_tlast !== expected_last) begin
      fail($sformatf("cycle %0d: m_axis_tlast is %b, expected %b, header of cycle %0d [%s]",
                     cycle, m_axis_tlast, expected_last, source, label_at(source)));
    end
    difference = (m_axis_tdata ^ expected) & mask;
    if ($isunknown(m_axis_tdata & mask) || difference != '0) begin
      fail($sformatf("cycle %0d: beat %0d of the header of cycle %0d differs [%s]",
                     cycle, expected_last, source, label_at(source)));
      if (errors <= MAX_ERRORS) begin
        for (int word = 0; word < 8; word++) begin
          if (difference[64*word +: 64] != 64'd0 || $isunknown(m_axis_tdata[64*word +: 64])) begin
            $display("      context word %2d: expected %016h got %016h mask %016h",
                     8 * expected_last + word, expected[64*word +: 64],
                     m_axis_tdata[64*word +: 64], mask[64*word +: 64]);
          end
        end
      end
    end
  endtask

  // figures come from the beats as they are seen, so a late or missing beat shows in them
  task automatic measure(int cycle);
    if (!figures_wanted || is_free(cycle) || cycle < figure_first || cycle > figure_last) begin
      return;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b0) begin
      while (figure_pointer < record_count
             && !(kind_of(figure_pointer) == RECORD_EXPECT && flags_of(figure_pointer)[0] == 1'b0
                  && cycle_of(figure_pointer) >= figure_first)) begin
        figure_pointer++;
      end
      if (figure_pointer < record_count) begin
        figure_beats++;
        if (cycle - aux_of(figure_pointer) < latency_min) latency_min = cycle - aux_of(figure_pointer);
        if (cycle - aux_of(figure_pointer) > latency_max) latency_max = cycle - aux_of(figure_pointer);
        figure_pointer++;
      end
      if (last_figure_beat >= 0 && cycle - last_figure_beat > interval_max) begin
        interval_max = cycle - last_figure_beat;
      end
      last_figure_beat = cycle;
    end
  endtask

  // input drive for one cycle
  int input_pointer = 0;

  // idle cycles carry random data, except where the case asks for a quiet
  // line (the workload, whose activity is used for power)
  task automatic drive_input(int cycle);
    s_axis_tvalid = 1'b0;
    if (!quiet_idle) begin
      s_axis_tlast = 1'($urandom);
      for (int word = 0; word < 16; word++) begin
        s_axis_tdata[32*word +: 32] = $urandom;
      end
    end
    while (input_pointer < record_count && cycle_of(input_pointer) <= cycle) begin
      if (cycle_of(input_pointer) == cycle) begin
        if (kind_of(input_pointer) == RECORD_BEAT) begin
          s_axis_tvalid = 1'b1;
          s_axis_tlast = flags_of(input_pointer)[0];
          s_axis_tdata = data_of(input_pointer);
        end else if (kind_of(input_pointer) == RECORD_RESET) begin
          rst_n = flags_of(input_pointer)[0];
        end
      end
      input_pointer++;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      case_path = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
    end else begin
      seed = 1;
      case_path = $sformatf("tests/cases/%s.hex", test_name);
    end
    void'($urandom(seed));
    load_case();
    ready = 1'b1;

    for (int cycle = 0; cycle <= end_cycle; cycle++) begin
      @(negedge clk);
      measure(cycle);
      check_output(cycle);
      drive_input(cycle);
      // first and last header of the measured stream, as their first beats come in
      if (figures_wanted && cycle == figure_first - LATENCY) workload_start_ns = $realtime;
      if (figures_wanted && cycle == figure_last - LATENCY - 1) workload_end_ns = $realtime;
      if (errors > MAX_ERRORS) begin
        $display("ERROR more than %0d errors, stopped in cycle %0d", MAX_ERRORS, cycle);
        break;
      end
    end

    if (figures_wanted) begin
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE header_interval_cycles %0d", interval_max);
      if (test_name == "workload") begin
        $display("FIGURE workload_start_ns %0.3f", workload_start_ns);
        $display("FIGURE workload_end_ns %0.3f", workload_end_ns);
      end
      if (latency_min != LATENCY || latency_max != LATENCY) begin
        fail($sformatf("latency from %0d to %0d cycles, not %0d", latency_min, latency_max, LATENCY));
      end
      if (figure_beats != figure_expected) begin
        fail($sformatf("%0d headers left in the measured stretch, %0d expected", figure_beats, figure_expected));
      end
    end
    if (errors == 0 && beats_checked == 0) begin
      fail("no output beat was checked");
    end
    $display("%0d beats checked, %0d errors", beats_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
