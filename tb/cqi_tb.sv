// Figueres-CQI top-level testbench
`timescale 1ns/1ps

module cqi_tb;

  // Register map
  localparam logic [31:0] ID = 32'h000;
  localparam logic [31:0] CONTROL = 32'h004;
  localparam logic [31:0] STATUS = 32'h008;
  localparam logic [31:0] IRQ_ENABLE = 32'h00C;
  localparam logic [31:0] REPORT_0 = 32'h010;
  localparam logic [31:0] PERF_RESULTS = 32'h020;
  localparam logic [31:0] PERF_SPAN = 32'h024;
  localparam logic [31:0] SWEEP_TOTAL = 32'h028;
  localparam logic [31:0] SUBBAND_TOTAL = 32'h02C;
  localparam logic [31:0] MI_CURVE = 32'h100;
  localparam logic [31:0] INVERSE_CURVE = 32'h200;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] CORE_READY = 32'h4;

  // Transfer outcomes
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  // Job geometry and limits
  localparam int BEATS = 959;
  localparam int SWEEP_RESULTS = 1152;
  localparam int CORE_RESET_MIN = 16;
  localparam int FAB_RESET_MIN = 4;
  localparam int BRIDGE_WAITS_MAX = 12;
  localparam int CORE_READY_LAG = 3;

  // The buffer output register is the last stage of ce_link, and the spine register the first of
  // ce_distribute, so a beat taken at edge 1 leaves the buffer at edge 3 and its credit is seen at edge 4.
  localparam int CREDIT_EDGES = 3;
  localparam int SLOTS = 1024;
  localparam int CREDITS = 6;

  // Scan shift: four phases of a 5 ns clock, 1,250 ps apart, and chains of up to about 1,100 stages
  localparam int SHIFT_PERIOD_PS = 5000;
  localparam int SHIFT_PHASE_PS = 1250;
  localparam int SHIFT_FILL_CYCLES = 1200;
  localparam int SHIFT_WINDOW_CYCLES = 200;

  // States of a bus request
  localparam int REQUEST_DONE = 3;
  localparam int REQUEST_ABANDONED = 4;

  // Clocks and resets
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  real period_ns;
  int core_period_ps;
  int fab_offset_ps;
  longint core_cycle;
  longint last_core_reset_cycle;
  longint core_reset_fab_edge;

  // Link
  logic         ce_valid;
  logic [15:0]  ce_tag;
  logic [127:0] ce_data;
  logic         ce_credit;

  // Report
  logic         csi_valid;
  logic [63:0]  csi_data;
  logic         csi_ready;

  // Bus
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;

  // Test
  logic [53:0]  scan_in;
  logic [53:0]  scan_out;
  logic         scan_enable;
  logic         scan_mode;
  logic         scan_clk0;
  logic         scan_clk1;
  logic         scan_clk2;
  logic         scan_clk3;
  bit           clocks_held;
  longint       scan_out_toggles;

  cqi_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ce_valid      (ce_valid),
    .ce_tag        (ce_tag),
    .ce_data       (ce_data),
    .ce_credit     (ce_credit),
    .csi_valid     (csi_valid),
    .csi_data      (csi_data),
    .csi_ready     (csi_ready),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_clk0     (scan_clk0),
    .scan_clk1     (scan_clk1),
    .scan_clk2     (scan_clk2),
    .scan_clk3     (scan_clk3)
  );

  link_estimator u_estimator (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .ce_valid  (ce_valid),
    .ce_tag    (ce_tag),
    .ce_data   (ce_data),
    .ce_credit (ce_credit)
  );

  csi_monitor u_monitor (
    .clock      (core_clk),
    .reset_n    (core_rst_n),
    .core_cycle (core_cycle),
    .csi_valid  (csi_valid),
    .csi_data   (csi_data),
    .csi_ready  (csi_ready)
  );

  ahb_master u_bus (
    .clock      (fab_clk),
    .reset_n    (fab_rst_n),
    .core_cycle (core_cycle),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hburst     (ahb_hburst),
    .hprot      (ahb_hprot),
    .hmastlock  (ahb_hmastlock),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hrdata     (ahb_hrdata),
    .hresp      (ahb_hresp),
    .irq        (ahb_irq)
  );

  // Run state
  string test_name;
  int seed;
  int errors;
  int mac_columns;
  int interval;
  int job_budget;
  real watchdog_ns;

  // Case data
  string case_name;
  int job_count;
  int job_half [0:3];
  int job_set [0:3];
  logic [27:0]  mi_curve [0:1][0:63];
  logic [23:0]  inverse_curve [0:1][0:63];
  logic [143:0] beats [0:3][0:BEATS-1];
  logic [63:0]  report [0:3][0:1];
  logic [31:0]  totals [0:3][0:1];

  // File buffers
  logic [7:0]   job_file [0:7];
  logic [31:0]  curve_file [0:79];
  logic [143:0] beat_file [0:1023];
  logic [63:0]  report_file [0:3];
  logic [31:0]  totals_file [0:3];

  // Job state
  int job_number;
  int loaded_set;
  longint job_start_cycle;
  longint job_response_cycle;
  logic [63:0] last_beats [0:1];
  longint last_accept_cycle;
  int last_interval_span;
  int last_interval_results;
  longint worst_job_cycles;

  // Clock generation
  initial begin
    core_clk = 0;
    fab_clk = 0;
    clocks_held = 0;
    scan_clk0 = 0;
    scan_clk1 = 0;
    scan_clk2 = 0;
    scan_clk3 = 0;
    scan_enable = 0;
    scan_mode = 0;
    scan_in = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("fab_offset_ps=%d", fab_offset_ps))
      fab_offset_ps = 2 * $urandom_range(1249) + 1;
    fork
      forever begin
        #((core_period_ps - core_period_ps / 2) * 1ps) core_clk = !clocks_held;
        #((core_period_ps / 2) * 1ps) core_clk = 0;
      end
      begin
        #(fab_offset_ps * 1ps);
        forever begin
          fab_clk = !clocks_held;
          #1250ps fab_clk = 0;
          #1250ps;
        end
      end
    join_none
  end

  initial core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  initial last_core_reset_cycle = 0;
  always @(posedge core_clk) if (!core_rst_n) last_core_reset_cycle <= core_cycle;

  // Keep the procedures in a class, because Verilator inlines module tasks into the test process
  // at every call and the bench then takes many minutes to compile.
  class procedures;

    // Reporting
    static function automatic void fail(string text);
      errors++;
      $display("%10.1f ns ERROR %s", $realtime, text);
    endfunction

    static function automatic int all_errors();
      return errors + u_estimator.errors + u_monitor.errors + u_bus.errors;
    endfunction

    static function automatic void note(string text);
      $display("%10.1f ns %s: %s", $realtime, test_name, text);
    endfunction

    static task automatic finish_run();
      if (u_monitor.beats.size() != 0)
        fail($sformatf("%0d report beats nobody expected", u_monitor.beats.size()));
      $display("%10.1f ns %s: %0d errors (bench %0d, link %0d, report %0d, bus %0d)", $realtime, test_name, all_errors(),
               errors, u_estimator.errors, u_monitor.errors, u_bus.errors);
      if (all_errors() == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    static task automatic core_cycles(input int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task automatic fab_cycles(input int count);
      repeat (count) @(posedge fab_clk);
    endtask

    // Bus transfers

    static function automatic bit bus_side(input logic [31:0] addr);
      return addr[11:0] == ID || addr[11:0] == STATUS || addr[11:0] == IRQ_ENABLE;
    endfunction

    static function automatic bit mapped(input logic [31:0] addr);
      logic [11:0] offset;
      offset = addr[11:0];
      return offset[1:0] == 0 && (offset <= SUBBAND_TOTAL || (offset >= MI_CURVE && offset < INVERSE_CURVE + 32'h100));
    endfunction

    static function automatic int outcome_of(input int id);
      if (u_bus.result_state[id % SLOTS] == REQUEST_ABANDONED)
        return ABANDONED;
      return u_bus.result_error[id % SLOTS] ? ERROR : OKAY;
    endfunction

    // Check the response time against the register's side
    static function automatic void check_waits(input int id);
      int slot;
      logic [31:0] addr;
      int waits;
      slot = id % SLOTS;
      addr = u_bus.request_addr[slot];
      waits = u_bus.result_waits[slot];
      if (u_bus.result_state[slot] != REQUEST_DONE || !u_bus.request_select[slot] || !u_bus.request_trans[slot][1])
        return;
      if (!mapped(addr) || u_bus.request_size[slot] != 2) begin
        if (!u_bus.result_error[slot])
          fail($sformatf("transfer to 0x%03h size %0d answered OKAY, expected ERROR", addr[11:0], u_bus.request_size[slot]));
        else if (waits != 1)
          fail($sformatf("ERROR to 0x%03h took %0d cycles, expected 2", addr[11:0], waits + 1));
      end else if (bus_side(addr)) begin
        if (waits != 0)
          fail($sformatf("bus-side register 0x%03h answered with %0d wait states", addr[11:0], waits));
      end else if (u_bus.result_accept_cycle[slot] > last_core_reset_cycle + 64) begin
        if (waits - u_bus.result_error[slot] > BRIDGE_WAITS_MAX)
          fail($sformatf("core-side register 0x%03h answered after %0d wait states, at most %0d", addr[11:0],
                         waits - u_bus.result_error[slot], BRIDGE_WAITS_MAX));
      end
    endfunction

    static task automatic issue(output int id, input logic [31:0] addr, input bit write, input logic [31:0] wdata);
      u_bus.issue(id, addr, write, wdata, 3'd2, 2'b10, 1'b1);
    endtask

    static task automatic finish_transfer(input int id, output logic [31:0] rdata, output int outcome);
      u_bus.wait_for(id);
      check_waits(id);
      rdata = u_bus.result_rdata[id % SLOTS];
      outcome = outcome_of(id);
    endtask

    static task automatic transfer(input logic [31:0] addr, input bit write, input logic [31:0] wdata,
                                   output logic [31:0] rdata, output int outcome);
      int id;
      issue(id, addr, write, wdata);
      finish_transfer(id, rdata, outcome);
    endtask

    static function automatic string outcome_name(input int outcome);
      return outcome == OKAY ? "OKAY" : outcome == ERROR ? "ERROR" : "abandoned";
    endfunction

    static task automatic write_expect(input logic [31:0] addr, input logic [31:0] data, input int expected, input string what);
      logic [31:0] rdata;
      int outcome;
      transfer(addr, 1, data, rdata, outcome);
      if (outcome != expected)
        fail($sformatf("%s: write 0x%03h answered %s, expected %s", what, addr[11:0], outcome_name(outcome), outcome_name(expected)));
    endtask

    static task automatic read_okay(input logic [31:0] addr, output logic [31:0] data, input string what);
      int outcome;
      transfer(addr, 0, 0, data, outcome);
      if (outcome != OKAY)
        fail($sformatf("%s: read 0x%03h answered %s, expected OKAY", what, addr[11:0], outcome_name(outcome)));
    endtask

    static task automatic read_expect(input logic [31:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
      logic [31:0] data;
      read_okay(addr, data, what);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr[11:0], data, expected, mask));
    endtask

    static task automatic read_status(output logic [31:0] status);
      read_okay(STATUS, status, "STATUS");
    endtask

    // Case files

    static task automatic load_case(input string name);
      string folder;
      bit seen [0:1][0:7][0:17][0:3];
      folder = {"tests/cases/", name, "/"};
      case_name = name;

      // Jobs
      foreach (job_file[i])
        job_file[i] = 8'hff;
      $readmemh({folder, "jobs.hex"}, job_file);
      job_count = job_file[0];
      if (job_count < 1 || job_count > 4) begin
        fail($sformatf("case %s: jobs.hex gives %0d jobs", name, job_count));
        finish_run();
      end
      for (int j = 0; j < job_count; j++) begin
        job_half[j] = job_file[j + 1][3:0];
        job_set[j] = job_file[j + 1][7:4];
        if (job_half[j] > 1 || job_set[j] > 1)
          fail($sformatf("case %s: job %0d line 0x%02h", name, j, job_file[j + 1]));
      end

      // Curves
      for (int set = 0; set < 2; set++) begin
        foreach (curve_file[i])
          curve_file[i] = '1;
        $readmemh($sformatf("%smi_curve_%0d.hex", folder, set), curve_file);
        for (int i = 0; i < 64; i++) begin
          if (curve_file[i][31:28] != 0)
            fail($sformatf("case %s: mi_curve_%0d.hex line %0d missing or wide", name, set, i));
          mi_curve[set][i] = curve_file[i][27:0];
        end
        if (curve_file[64] != '1)
          fail($sformatf("case %s: mi_curve_%0d.hex has more than 64 lines", name, set));
        foreach (curve_file[i])
          curve_file[i] = '1;
        $readmemh($sformatf("%sinverse_curve_%0d.hex", folder, set), curve_file);
        for (int i = 0; i < 64; i++) begin
          if (curve_file[i][31:24] != 0 || curve_file[i][11])
            fail($sformatf("case %s: inverse_curve_%0d.hex line %0d missing or malformed", name, set, i));
          inverse_curve[set][i] = curve_file[i][23:0];
        end
        if (curve_file[64] != '1)
          fail($sformatf("case %s: inverse_curve_%0d.hex has more than 64 lines", name, set));
      end

      // Beats, reports and totals
      for (int j = 0; j < job_count; j++) begin
        foreach (seen[k, s, p, w])
          seen[k][s][p][w] = 0;
        foreach (beat_file[i])
          beat_file[i] = '1;
        $readmemh($sformatf("%sbeats_%0d.hex", folder, j), beat_file);
        for (int i = 0; i < BEATS; i++) begin
          logic [15:0] tag;
          tag = beat_file[i][143:128];
          if (tag[3:0] != 0 || tag[10:6] > 17 || (tag[13:11] != 7 && tag[10:6] > 16) || (tag[15] && tag[5:4] == 3) ||
              tag[14] != job_half[j] || seen[tag[15]][tag[13:11]][tag[10:6]][tag[5:4]])
            fail($sformatf("case %s: beats_%0d.hex line %0d has tag %04h", name, j, i, tag));
          else
            seen[tag[15]][tag[13:11]][tag[10:6]][tag[5:4]] = 1;
          beats[j][i] = beat_file[i];
        end
        if (beat_file[BEATS] != '1)
          fail($sformatf("case %s: beats_%0d.hex has more than %0d lines", name, j, BEATS));
        foreach (report_file[i])
          report_file[i] = '1;
        $readmemh($sformatf("%sreport_%0d.hex", folder, j), report_file);
        if (report_file[0][63:48] != 0 || report_file[0][47:32] != j || report_file[1][63:36] != 0 || report_file[2] != '1)
          fail($sformatf("case %s: report_%0d.hex is malformed", name, j));
        report[j][0] = report_file[0];
        report[j][1] = report_file[1];
        foreach (totals_file[i])
          totals_file[i] = '1;
        $readmemh($sformatf("%stotals_%0d.hex", folder, j), totals_file);
        if (totals_file[2] != '1)
          fail($sformatf("case %s: totals_%0d.hex is malformed", name, j));
        totals[j][0] = totals_file[0];
        totals[j][1] = totals_file[1];
      end
      note($sformatf("case %s: %0d jobs loaded", name, job_count));
    endtask

    // Curves over the bus, issued back to back
    static task automatic load_curves(input int set);
      int ids [$];
      int id;
      logic [31:0] rdata;
      int outcome;
      for (int i = 0; i < 64; i++) begin
        issue(id, MI_CURVE + 4 * i, 1, {4'b0, mi_curve[set][i]});
        ids.push_back(id);
      end
      for (int i = 0; i < 64; i++) begin
        issue(id, INVERSE_CURVE + 4 * i, 1, {8'b0, inverse_curve[set][i]});
        ids.push_back(id);
      end
      foreach (ids[i]) begin
        finish_transfer(ids[i], rdata, outcome);
        if (outcome != OKAY)
          fail($sformatf("curve write 0x%03h answered %s", u_bus.request_addr[ids[i] % SLOTS] & 32'hfff, outcome_name(outcome)));
      end
      loaded_set = set;
      note($sformatf("curve set %0d loaded", set));
    endtask

    // Link traffic

    static function automatic logic [143:0] beat_for(input int j, input int i, input bit half);
      logic [143:0] beat;
      beat = beats[j][i];
      beat[142] = half;
      return beat;
    endfunction

    static task automatic stream_job(input int j, input bit half);
      for (int i = 0; i < BEATS; i++)
        u_estimator.queue.push_back(beat_for(j, i, half));
      note($sformatf("streaming the %0d beats of job %0d into half %0d", BEATS, j, half));
    endtask

    static task automatic wait_link_idle(input string what);
      int waited;
      waited = 0;
      while ((u_estimator.queue.size() != 0 || u_estimator.credits != CREDITS) && waited < 40000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 40000)
        fail($sformatf("%s: link not idle, %0d beats queued, %0d credits held, expected %0d", what, u_estimator.queue.size(),
                       u_estimator.credits, CREDITS));
    endtask

    // Jobs

    static task automatic start_job(input bit half);
      int id;
      logic [31:0] rdata;
      int outcome;
      issue(id, CONTROL, 1, {30'b0, half, 1'b1});
      finish_transfer(id, rdata, outcome);
      if (outcome != OKAY)
        fail($sformatf("START of a job on half %0d answered %s", half, outcome_name(outcome)));
      job_start_cycle = u_bus.result_data_cycle[id % SLOTS];
      job_response_cycle = u_bus.result_done_cycle[id % SLOTS];
      note($sformatf("job %0d started on half %0d", job_number, half));
    endtask

    // Wait for the two report beats of case job j and compare them
    static task automatic take_report(input int j);
      longint limit;
      logic [63:0] expected;
      limit = core_cycle + 2 * job_budget + 20000;
      while (u_monitor.beats.size() < 2 && core_cycle < limit)
        @(posedge core_clk);
      if (u_monitor.beats.size() < 2) begin
        fail($sformatf("no report for job %0d within %0d cycles", job_number, 2 * job_budget + 20000));
        finish_run();
      end
      last_beats[0] = u_monitor.beats.pop_front();
      last_beats[1] = u_monitor.beats.pop_front();
      void'(u_monitor.beat_cycles.pop_front());
      last_accept_cycle = u_monitor.beat_cycles.pop_front();
      expected = report[j][0];
      expected[47:32] = job_number;
      if (last_beats[0] !== expected)
        fail($sformatf("job %0d report beat 0 is %016h, expected %016h (case %s job %0d)", job_number, last_beats[0], expected, case_name, j));
      if (last_beats[1] !== report[j][1])
        fail($sformatf("job %0d report beat 1 is %016h, expected %016h (case %s job %0d)", job_number, last_beats[1], report[j][1], case_name, j));
      note($sformatf("job %0d report %016h %016h, rank %0d, h* %0d, wideband CQI %0d", job_number, last_beats[0], last_beats[1],
                     last_beats[0][4] + 1, last_beats[0][16:11], last_beats[0][3:0]));
      job_number++;
    endtask

    static task automatic wait_done();
      logic [31:0] status;
      int polls;
      polls = 0;
      status = 0;
      while (!(status & DONE) && polls < 100) begin
        read_status(status);
        polls++;
      end
      if (!(status & DONE))
        fail("DONE not set after the report");
      fab_cycles(CORE_READY_LAG + 1);
      read_status(status);
      if (status & BUSY)
        fail($sformatf("BUSY still set %0d cycles after DONE", CORE_READY_LAG + 1));
    endtask

    // Registers of a finished job, then clear DONE
    static task automatic check_job_registers(input int j);
      logic [31:0] value;
      read_expect(REPORT_0, last_beats[0][31:0], '1, "REPORT_0");
      read_expect(REPORT_0 + 4, last_beats[0][63:32], '1, "REPORT_1");
      read_expect(REPORT_0 + 8, last_beats[1][31:0], '1, "REPORT_2");
      read_expect(REPORT_0 + 12, last_beats[1][63:32], '1, "REPORT_3");
      read_expect(SWEEP_TOTAL, totals[j][0], '1, $sformatf("SWEEP_TOTAL of case %s job %0d", case_name, j));
      read_expect(SUBBAND_TOTAL, totals[j][1], '1, $sformatf("SUBBAND_TOTAL of case %s job %0d", case_name, j));
      read_okay(PERF_RESULTS, value, "PERF_RESULTS");
      last_interval_results = value;
      if (value != SWEEP_RESULTS)
        fail($sformatf("PERF_RESULTS is %0d, expected %0d", value, SWEEP_RESULTS));
      read_okay(PERF_SPAN, value, "PERF_SPAN");
      last_interval_span = value;
      if (last_interval_results > 1 && real'(last_interval_span) / (last_interval_results - 1) * mac_columns > 48.0)
        fail($sformatf("interval %0.3f cycles at %0d columns exceeds 48 / MAC_COLUMNS", real'(last_interval_span) / (last_interval_results - 1), mac_columns));
      write_expect(STATUS, DONE, OKAY, "clear DONE");
      read_expect(STATUS, 0, DONE, "DONE after clearing");
    endtask

    static task automatic run_job(input int j, input bit half);
      start_job(half);
      take_report(j);
      wait_done();
      check_job_registers(j);
    endtask

    // Resets

    // Assert core_rst_n at a random point of a cycle and release it after exactly count edges
    static task automatic core_reset(input int count, input bit garbage);
      int offset;
      offset = $urandom_range(core_period_ps * 9 / 10, core_period_ps / 10);
      @(posedge core_clk);
      #(offset * 1ps);
      core_rst_n = 0;
      core_reset_fab_edge = u_bus.fab_edge;
      u_estimator.queue.delete();
      for (int i = 1; i <= count; i++) begin
        @(posedge core_clk);
        if (garbage && i == 5)
          u_estimator.garbage = 1;
        if (i == count - 2)
          u_estimator.garbage = 0;
      end
      #(offset * 1ps);
      core_rst_n = 1;
      u_monitor.beats.delete();
      u_monitor.beat_cycles.delete();
      job_number = 0;
    endtask

    // Hold fab_rst_n for exactly count edges, and queue a transfer for the first cycle after it
    static task automatic fab_reset(input int count, input bit first, input logic [31:0] addr, input bit write,
                                    input logic [31:0] wdata, output int id);
      @(posedge fab_clk);
      #50ps;
      fab_rst_n = 0;
      repeat (count) @(posedge fab_clk);
      id = -1;
      if (first)
        issue(id, addr, write, wdata);
      #50ps;
      fab_rst_n = 1;
    endtask

    static task automatic wait_core_ready(input string what);
      logic [31:0] status;
      int polls;
      polls = 0;
      status = 0;
      while (!(status & CORE_READY) && polls < 200) begin
        read_status(status);
        polls++;
      end
      if (!(status & CORE_READY))
        fail($sformatf("%s: CORE_READY not set again", what));
    endtask

    static task automatic wait_core_not_ready(input string what);
      logic [31:0] status;
      int polls;
      polls = 0;
      status = CORE_READY;
      while ((status & CORE_READY) && polls < 8) begin
        read_status(status);
        polls++;
      end
      if (status & CORE_READY)
        fail($sformatf("%s: CORE_READY still set during core_rst_n", what));
    endtask

    // Power-up: both resets, then the identity
    static task automatic power_up();
      logic [31:0] id_value;
      core_rst_n = 0;
      fab_rst_n = 0;
      job_number = 0;
      loaded_set = -1;
      worst_job_cycles = 0;
      core_cycles(8);
      fab_cycles(8);
      @(posedge fab_clk);
      #50ps;
      fab_rst_n = 1;
      core_cycles(24);
      #(core_period_ps / 3 * 1ps);
      core_rst_n = 1;
      wait_core_ready("power-up");
      read_okay(ID, id_value, "ID");
      mac_columns = id_value[15:0];
      if (id_value[31:16] != 16'hC051 || mac_columns < 1 || mac_columns > 4) begin
        fail($sformatf("ID is 0x%08h, expected 0xC051000N with N from 1 to 4", id_value));
        finish_run();
      end
      interval = 48 / mac_columns;
      job_budget = 1195 * interval + 800;
      $display("FIGURE mac_columns %0d", mac_columns);
      note($sformatf("ID 0x%08h: %0d columns, interval %0d cycles, job budget %0d cycles, fab_clk offset %0d ps",
                     id_value, mac_columns, interval, job_budget, fab_offset_ps));
      wait_link_idle("power-up");
    endtask

    static function automatic void set_watchdog(input int jobs);
      watchdog_ns = $realtime + (real'(jobs) * (job_budget + 8000) + 150000.0) * core_period_ps / 1000.0;
    endfunction

    // Random bus traffic that leaves the curves as loaded
    static task automatic bus_traffic(input int count);
      int ids [$];
      int id;
      logic [31:0] rdata;
      int outcome;
      int entry;
      for (int i = 0; i < count; i++) begin
        if (!fab_rst_n)
          break;
        entry = $urandom_range(63);
        case ($urandom_range(7))
          0: issue(id, ID, 0, 0);
          1: issue(id, STATUS, 0, 0);
          2: issue(id, IRQ_ENABLE, 1, $urandom);
          3: issue(id, REPORT_0 + 4 * $urandom_range(3), 0, 0);
          4: issue(id, INVERSE_CURVE + 4 * entry, 0, 0);
          5: issue(id, INVERSE_CURVE + 4 * entry, 1, {8'b0, inverse_curve[loaded_set][entry]});
          6: issue(id, MI_CURVE + 4 * entry, 1, {4'b0, mi_curve[loaded_set][entry]});
          default: issue(id, CONTROL, 1, $urandom & 32'hfffffffe);
        endcase
        ids.push_back(id);
        if ($urandom_range(3) == 0)
          fab_cycles($urandom_range(6));
      end
      foreach (ids[i]) begin
        finish_transfer(ids[i], rdata, outcome);
        if (outcome == OKAY) begin
          logic [31:0] addr;
          addr = u_bus.request_addr[ids[i] % SLOTS];
          if (addr == ID && rdata != {16'hC051, 16'(mac_columns)})
            fail($sformatf("ID read 0x%08h during traffic", rdata));
          if (addr >= INVERSE_CURVE && !u_bus.request_write[ids[i] % SLOTS] &&
              rdata != {8'b0, inverse_curve[loaded_set][(addr - INVERSE_CURVE) / 4]})
            fail($sformatf("INVERSE_CURVE[%0d] read 0x%08h during traffic", (addr - INVERSE_CURVE) / 4, rdata));
        end
      end
    endtask

    // Sustained full load: each next job streamed into the other half while a job runs
    static task automatic test_workload();
      longint cycles;
      longint after_response;
      set_watchdog(3);
      load_case("workload");
      load_curves(job_set[0]);
      stream_job(0, job_half[0]);
      wait_link_idle("job 0 beats");
      for (int j = 0; j < job_count; j++) begin
        int delay;
        if (job_set[j] != loaded_set)
          load_curves(job_set[j]);
        start_job(job_half[j]);
        if (j == 0)
          $display("FIGURE load_start_ns %0.1f", $realtime);

        // Stream the next job, the second time across the end of the sweep
        delay = j == 0 ? $urandom_range(12000, 500) : 1168 * interval - 700;
        if (j + 1 < job_count) begin
          if (job_half[j + 1] == job_half[j])
            fail("case workload streams into the half of the running job");
          fork
            begin
              int next;
              next = j + 1;
              core_cycles(delay);
              stream_job(next, job_half[next]);
            end
          join_none
        end

        take_report(j);
        if (j == job_count - 1)
          $display("FIGURE load_end_ns %0.1f", $realtime);
        cycles = last_accept_cycle - job_start_cycle;
        after_response = last_accept_cycle - job_response_cycle;
        note($sformatf("job cycles %0d from the CONTROL data phase, %0d from its response, budget %0d", cycles, after_response, job_budget));
        if (cycles > worst_job_cycles)
          worst_job_cycles = cycles;
        if (cycles > job_budget)
          fail($sformatf("job %0d took %0d cycles, budget 1195 I + 800 = %0d", j, cycles, job_budget));
        wait_done();
        check_job_registers(j);
        wait_link_idle("streaming during the job");
      end
      $display("FIGURE interval_cycles %0.3f", real'(last_interval_span) / (last_interval_results - 1));
      $display("FIGURE job_cycles %0d", worst_job_cycles);
    endtask

    // Credit return and data arrival of single beats on an idle block
    static task automatic test_latency();
      int chosen [$];
      set_watchdog(1);
      load_case("workload");
      load_curves(job_set[0]);

      // Pick estimate and factor beats, and send wrong words for them first
      while (chosen.size() < 12) begin
        int i;
        bit unique_pick;
        i = $urandom_range(BEATS - 1);
        unique_pick = 1;
        foreach (chosen[k])
          if (chosen[k] == i)
            unique_pick = 0;
        if (unique_pick && beats[0][i][143] == (chosen.size() % 2))
          chosen.push_back(i);
      end
      for (int i = 0; i < BEATS; i++) begin
        logic [143:0] beat;
        beat = beat_for(0, i, job_half[0]);
        foreach (chosen[k])
          if (chosen[k] == i)
            beat[63:0] = ~beat[63:0];
        u_estimator.queue.push_back(beat);
      end

      // Words outside the job: pair 17 of the short slices
      for (int slice = 0; slice < 7; slice++)
        u_estimator.queue.push_back({1'b0, job_half[0][0], 3'(slice), 5'd17, 2'($urandom_range(3)), 4'b0,
                                     {$urandom, $urandom, $urandom, $urandom}});

      // Beats to be dropped: factor word 3, and pairs above 17
      for (int k = 0; k < 8; k++) begin
        u_estimator.queue.push_back({1'b1, job_half[0][0], 3'($urandom_range(7)), 5'($urandom_range(16)), 2'd3, 4'b0,
                                     {$urandom, $urandom, $urandom, $urandom}});
        u_estimator.queue.push_back({1'($urandom_range(1)), 1'($urandom_range(1)), 3'($urandom_range(7)), 5'($urandom_range(31, 18)),
                                     2'($urandom_range(2)), 4'b0, {$urandom, $urandom, $urandom, $urandom}});
      end
      wait_link_idle("background beats");
      note("background beats sent, twelve of them with wrong words");

      // Single beats, each on an idle link
      foreach (chosen[k]) begin
        int taken;
        core_cycles(10 + $urandom_range(10));
        u_estimator.credit_edges.delete();
        u_estimator.record = 1;
        u_estimator.queue.push_back(beat_for(0, chosen[k], job_half[0]));
        while (u_estimator.queue.size() != 0)
          @(posedge core_clk);
        core_cycles(12);
        u_estimator.record = 0;
        taken = u_estimator.last_taken_edge;
        if (u_estimator.credit_edges.size() != 1 || u_estimator.credit_edges[0] != taken + CREDIT_EDGES)
          fail($sformatf("%s beat taken at edge %0d: credits seen at %p, expected one at edge %0d",
                         beats[0][chosen[k]][143] ? "factor" : "estimate", taken, u_estimator.credit_edges, taken + CREDIT_EDGES));
        else
          note($sformatf("%s beat %0d taken at edge %0d, credit seen at edge %0d", beats[0][chosen[k]][143] ? "factor" : "estimate",
                         chosen[k], taken, u_estimator.credit_edges[0]));
      end
      wait_link_idle("single beats");

      // The corrected words must have reached the stores
      run_job(0, job_half[0]);
    endtask

    // core_rst_n alone, during a sweep and during link traffic
    static task automatic test_core_reset();
      int delay;
      set_watchdog(3);
      load_case("workload");
      load_curves(job_set[0]);
      u_monitor.ready_percent = 70;
      stream_job(0, 0);
      stream_job(1, 1);
      wait_link_idle("job data");

      // Reset during the sweep, with the bus checked while the core side is in reset
      start_job(0);
      delay = $urandom_range(1100 * interval, 2000);
      core_cycles(delay);
      note($sformatf("core_rst_n during the sweep, %0d cycles after START", delay));
      fork
        core_reset($urandom_range(100, 60), 0);
        begin
          wait_core_not_ready("sweep reset");
          write_expect(CONTROL, 32'h1, ERROR, "START during core reset");
          write_expect(MI_CURVE, {4'b0, mi_curve[loaded_set][0]}, ERROR, "MI_CURVE during core reset");
          read_expect(ID, {16'hC051, 16'(mac_columns)}, '1, "ID during core reset");
        end
      join

      // The first core-side access once CORE_READY is back, and the job is gone
      wait_core_ready("after the sweep reset");
      read_expect(REPORT_0, 0, '1, "REPORT_0 cleared by core reset");
      read_expect(STATUS, CORE_READY, '1, "STATUS after the sweep reset");
      wait_link_idle("credits after the sweep reset");
      start_job(1);

      // Reset during link traffic into the other half, with beats offered while in reset
      stream_job(0, 0);
      core_cycles($urandom_range(700, 20));
      note($sformatf("core_rst_n during the job and link traffic, %0d beats sent", u_estimator.total_sent));
      u_estimator.garbage_half = 1;
      core_reset($urandom_range(40, CORE_RESET_MIN), 1);

      // First link access as soon as credits return
      stream_job(0, 0);
      wait_core_ready("after the link reset");
      read_expect(REPORT_0 + 4, 0, '1, "REPORT_1 after core reset");
      wait_link_idle("credits after the link reset");

      // Reload half 1, which the aborted sweep whitened in part
      stream_job(1, 1);
      wait_link_idle("reload of half 1");

      // Check that the curves are kept and that no beat in reset was written
      run_job(0, 0);
      run_job(1, 1);
    endtask

    // fab_rst_n alone, during bus traffic and during a job
    static task automatic test_fab_reset();
      int id;
      logic [31:0] value;
      logic [31:0] status;
      int outcome;
      set_watchdog(2);
      load_case("workload");
      load_curves(job_set[0]);
      stream_job(0, 0);
      wait_link_idle("job data");

      // Resets in mid-traffic, each followed by a transfer in the first cycle
      for (int round = 0; round < 8; round++) begin
        int entry;
        entry = $urandom_range(63);
        write_expect(IRQ_ENABLE, 1, OKAY, "IRQ_ENABLE");
        fork
          bus_traffic(24);
          begin
            fab_cycles($urandom_range(40, 1));
            case (round % 4)
              0: fab_reset($urandom_range(10, FAB_RESET_MIN), 1, IRQ_ENABLE, 0, 0, id);
              1: fab_reset($urandom_range(10, FAB_RESET_MIN), 1, INVERSE_CURVE + 4 * entry, 0, 0, id);
              2: fab_reset($urandom_range(10, FAB_RESET_MIN), 1, IRQ_ENABLE, 1, 1, id);
              default: fab_reset($urandom_range(10, FAB_RESET_MIN), 1, REPORT_0, 0, 0, id);
            endcase
          end
        join
        finish_transfer(id, value, outcome);
        if (outcome != OKAY)
          fail($sformatf("first transfer after fab_rst_n (round %0d) answered %s", round, outcome_name(outcome)));
        else if (round % 4 == 0 && value != 0)
          fail($sformatf("IRQ_ENABLE reads %0d in the first cycle after fab_rst_n", value));
        else if (round % 4 == 1 && value != {8'b0, inverse_curve[loaded_set][entry]})
          fail($sformatf("INVERSE_CURVE[%0d] reads 0x%08h in the first cycle after fab_rst_n", entry, value));
        if (round % 4 == 2)
          read_expect(IRQ_ENABLE, 1, '1, "IRQ_ENABLE written in the first cycle after fab_rst_n");
      end
      note("eight bus resets in mid-traffic done");

      // Reset during a job: the job goes on, its DONE is set, and IRQ_ENABLE is cleared
      write_expect(IRQ_ENABLE, 1, OKAY, "IRQ_ENABLE");
      start_job(0);
      core_cycles($urandom_range(20000, 1000));
      note("fab_rst_n during the job");
      fab_reset($urandom_range(20, FAB_RESET_MIN), 1, IRQ_ENABLE, 0, 0, id);
      finish_transfer(id, value, outcome);
      if (outcome != OKAY || value != 0)
        fail($sformatf("IRQ_ENABLE after fab_rst_n: %s 0x%08h, expected OKAY 0", outcome_name(outcome), value));
      fab_cycles(CORE_READY_LAG + 1);
      read_expect(STATUS, BUSY | CORE_READY, '1, "STATUS during the job after fab_rst_n");
      take_report(0);
      wait_done();
      if (ahb_irq)
        fail("ahb_irq high with IRQ_ENABLE cleared");
      write_expect(IRQ_ENABLE, 1, OKAY, "IRQ_ENABLE");
      fab_cycles(2);
      if (!ahb_irq)
        fail("ahb_irq low with DONE and IRQ_ENABLE set");

      // fab_rst_n clears DONE and drops ahb_irq
      fab_reset(FAB_RESET_MIN, 1, STATUS, 0, 0, id);
      finish_transfer(id, value, outcome);
      if (outcome != OKAY || (value & DONE))
        fail($sformatf("STATUS after fab_rst_n: %s 0x%08h, expected DONE clear", outcome_name(outcome), value));
      if (ahb_irq)
        fail("ahb_irq high after fab_rst_n");
      check_job_registers(0);

      // A job that ends while the bus side is in reset sets no DONE
      u_monitor.stall = 1;
      u_monitor.valid_cycle = -1;
      start_job(0);
      while (u_monitor.valid_cycle < 0)
        @(posedge core_clk);
      note("report waiting, fab_rst_n held across the end of the job");
      @(posedge fab_clk);
      #50ps;
      fab_rst_n = 0;
      fab_cycles(4);
      u_monitor.stall = 0;
      take_report(0);
      fab_cycles(30);
      #50ps;
      fab_rst_n = 1;
      for (int poll = 0; poll < 10; poll++) begin
        read_status(status);
        if (status & (DONE | BUSY))
          fail($sformatf("STATUS 0x%08h after a job that ended in fab_rst_n", status));
      end
      if (ahb_irq)
        fail("ahb_irq high after a job that ended in fab_rst_n");
    endtask

    // Resets at their minimum lengths: random start states, then every cycle of a bridge transfer
    static task automatic test_reset_min();
      int steps;
      int tally [0:2][0:2];
      longint latest_okay;
      logic [31:0] value;
      int outcome;
      set_watchdog(2);
      load_case("workload");
      load_curves(job_set[0]);
      stream_job(0, 0);
      stream_job(1, 1);
      wait_link_idle("job data");

      // Random start states
      for (int round = 0; round < 12; round++) begin
        int kind;
        bit job;
        bit link;
        bit bus;
        int entry;
        int id;
        kind = round % 3;
        job = kind != 1 && $urandom_range(1);
        link = $urandom_range(1);
        bus = $urandom_range(1);
        note($sformatf("round %0d: %s reset at minimum length, job %0d link %0d bus %0d", round,
                       kind == 0 ? "core" : kind == 1 ? "fab" : "core and fab", job, link, bus));
        if (job)
          start_job(0);
        if (link)
          for (int i = 0; i < 300; i++)
            u_estimator.queue.push_back(beat_for(1, $urandom_range(BEATS - 1), 1));
        fork
          if (bus)
            bus_traffic(30);
          begin
            core_cycles($urandom_range(job ? 4000 : 400, 20));
            case (kind)
              0: core_reset(CORE_RESET_MIN, 0);
              1: fab_reset(FAB_RESET_MIN, 1, IRQ_ENABLE, 0, 0, id);
              default: fork
                core_reset(CORE_RESET_MIN, 0);
                begin
                  fab_cycles($urandom_range(2));
                  fab_reset(FAB_RESET_MIN, 0, 0, 0, 0, id);
                end
              join
            endcase
          end
        join
        if (kind == 1) begin
          finish_transfer(id, value, outcome);
          if (outcome != OKAY || value != 0)
            fail($sformatf("IRQ_ENABLE in the first cycle after fab_rst_n: %s 0x%08h", outcome_name(outcome), value));
        end
        wait_core_ready("after the reset");
        wait_link_idle("after the reset");
        entry = $urandom_range(63);
        read_expect(INVERSE_CURVE + 4 * entry, {8'b0, inverse_curve[loaded_set][entry]}, '1, "INVERSE_CURVE after the reset");
        write_expect(IRQ_ENABLE, 1, OKAY, "IRQ_ENABLE after the reset");
        read_expect(IRQ_ENABLE, 1, '1, "IRQ_ENABLE after the reset");
        write_expect(IRQ_ENABLE, 0, OKAY, "IRQ_ENABLE after the reset");
        if (kind != 1) begin
          core_cycles(300);
          read_expect(STATUS, CORE_READY, '1, "STATUS after a core reset");
          if (u_monitor.beats.size() != 0)
            fail("report after a core reset");
        end
      end

      // Measure a bridge transfer, then step each reset over its cycles
      begin
        int id;
        issue(id, INVERSE_CURVE, 0, 0);
        finish_transfer(id, value, outcome);
        steps = u_bus.result_waits[id % SLOTS] + 3;
        note($sformatf("a core-side read takes %0d wait states; stepping resets over %0d cycles", steps - 3, steps));
      end
      foreach (tally[k, o])
        tally[k][o] = 0;
      latest_okay = 0;
      for (int kind = 0; kind < 3; kind++)
        for (int step = 0; step < steps; step++)
          for (int write = 0; write < 2; write++) begin
            int entry;
            logic [23:0] old_value;
            logic [23:0] new_value;
            int id;
            int first_id;
            entry = $urandom_range(63);
            old_value = inverse_curve[loaded_set][entry];
            new_value = ~old_value;
            @(posedge fab_clk);
            issue(id, INVERSE_CURVE + 4 * entry, write, {8'b0, new_value});
            fab_cycles(step);
            first_id = -1;
            case (kind)
              0: core_reset(CORE_RESET_MIN, 0);
              1: fab_reset(FAB_RESET_MIN, 1, INVERSE_CURVE + 4 * entry, 0, 0, first_id);
              default: fork
                core_reset(CORE_RESET_MIN, 0);
                fab_reset(FAB_RESET_MIN, 1, INVERSE_CURVE + 4 * entry, 0, 0, first_id);
              join
            endcase
            finish_transfer(id, value, outcome);
            tally[kind][outcome]++;
            if (kind == 0 && outcome == OKAY && u_bus.result_done_edge[id % SLOTS] - core_reset_fab_edge > latest_okay)
              latest_okay = u_bus.result_done_edge[id % SLOTS] - core_reset_fab_edge;

            // Outcome of the stepped transfer
            if (kind == 0) begin
              if (outcome == ABANDONED)
                fail("transfer abandoned without a bus reset");
              else if (outcome == OKAY && u_bus.result_done_edge[id % SLOTS] > core_reset_fab_edge + CORE_READY_LAG + 1)
                fail($sformatf("core-side %s in progress at core_rst_n answered OKAY at fab_clk edge %0d after the assertion (step %0d)",
                               write ? "write" : "read", u_bus.result_done_edge[id % SLOTS] - core_reset_fab_edge, step));
              else if (outcome == OKAY && !write && value != {8'b0, old_value})
                fail($sformatf("core-side read during core_rst_n returned 0x%08h", value));
            end

            // The first transfer after fab_rst_n
            if (first_id >= 0) begin
              logic [31:0] first_value;
              int first_outcome;
              finish_transfer(first_id, first_value, first_outcome);
              if (kind == 1 && first_outcome != OKAY)
                fail($sformatf("read in the first cycle after fab_rst_n answered %s", outcome_name(first_outcome)));
              if (first_outcome == OKAY && first_value != {8'b0, old_value} && first_value != {8'b0, new_value})
                fail($sformatf("INVERSE_CURVE[%0d] reads 0x%08h after an interrupted write", entry, first_value));
              if (first_outcome == OKAY && !write && first_value != {8'b0, old_value})
                fail($sformatf("INVERSE_CURVE[%0d] reads 0x%08h after an interrupted read", entry, first_value));
            end

            // The block answers again and holds the old or the new word
            wait_core_ready("after the stepped reset");
            read_okay(INVERSE_CURVE + 4 * entry, value, "INVERSE_CURVE after the stepped reset");
            if (!write && value != {8'b0, old_value})
              fail($sformatf("INVERSE_CURVE[%0d] is 0x%08h after an interrupted read", entry, value));
            else if (write && outcome == OKAY && value != {8'b0, new_value})
              fail($sformatf("INVERSE_CURVE[%0d] is 0x%08h after a write answered OKAY", entry, value));
            else if (write && value != {8'b0, old_value} && value != {8'b0, new_value})
              fail($sformatf("INVERSE_CURVE[%0d] is 0x%08h, neither old nor new word", entry, value));
            write_expect(INVERSE_CURVE + 4 * entry, {8'b0, old_value}, OKAY, "restore INVERSE_CURVE");
          end
      for (int kind = 0; kind < 3; kind++)
        note($sformatf("stepped %s: %0d answered OKAY, %0d refused, %0d abandoned", kind == 0 ? "core_rst_n" : kind == 1 ? "fab_rst_n" : "both resets",
                       tally[kind][OKAY], tally[kind][ERROR], tally[kind][ABANDONED]));
      note($sformatf("latest OKAY after core_rst_n at fab_clk edge %0d after the assertion", latest_okay));
      wait_link_idle("after the stepped resets");

      // The block still computes
      stream_job(0, 0);
      wait_link_idle("job data again");
      run_job(0, 0);
    endtask

    // Credits after core_rst_n in mid-traffic, with the estimator at both limits of its release
    static task automatic test_credits();
      set_watchdog(3);
      load_case("workload");
      load_curves(job_set[0]);
      u_monitor.ready_percent = 60;

      // Estimator released on the same edge
      u_estimator.count_from = 1;
      stream_job(0, 0);
      core_cycles($urandom_range(400, 30));
      note($sformatf("core_rst_n in mid-traffic after %0d beats, estimator counts from edge 1", u_estimator.total_sent));
      core_reset($urandom_range(40, CORE_RESET_MIN), 0);
      stream_job(0, 0);
      wait_link_idle("full-rate traffic after reset");
      note($sformatf("first credit at edge %0d after the release", u_estimator.first_credit));
      run_job(0, 0);

      // Estimator counting from the 12th edge, reset while beats wait for a running job
      u_estimator.count_from = 12;
      start_job(0);
      core_cycles($urandom_range(5000, 100));
      stream_job(1, 1);
      core_cycles($urandom_range(600, 100));
      note($sformatf("core_rst_n during a job with %0d beats sent, estimator counts from edge 12", u_estimator.total_sent));
      core_reset($urandom_range(40, CORE_RESET_MIN), 0);
      stream_job(1, 1);
      wait_link_idle("full-rate traffic after reset");
      note($sformatf("first credit at edge %0d after the release", u_estimator.first_credit));
      run_job(1, 1);
      u_estimator.count_from = 1;
    endtask

    // New curves between jobs, refused curve writes and START during a job
    static task automatic test_curves();
      int ids [$];
      int order [$];
      int id;
      logic [31:0] value;
      int outcome;
      set_watchdog(2);
      load_case("curves");
      u_monitor.ready_percent = 50;
      load_curves(job_set[0]);
      stream_job(0, job_half[0]);
      wait_link_idle("job 0 beats");
      write_expect(IRQ_ENABLE, 1, OKAY, "IRQ_ENABLE");
      start_job(job_half[0]);
      fork
        begin
          core_cycles($urandom_range(5000, 200));
          stream_job(1, job_half[1]);
        end
      join_none

      // Refused during the sweep, between the phases and in the subband phase
      for (int round = 0; round < 3; round++) begin
        int entry;
        int target;
        entry = $urandom_range(63);
        target = round == 0 ? $urandom_range(20000, 2000) : round == 1 ? 1172 * interval + 40 : 1172 * interval + 12 * interval;
        while (core_cycle < job_start_cycle + target)
          @(posedge core_clk);
        write_expect(MI_CURVE + 4 * entry, $urandom, ERROR, "MI_CURVE during a job");
        write_expect(INVERSE_CURVE + 4 * entry, $urandom, ERROR, "INVERSE_CURVE during a job");
        write_expect(CONTROL, {30'b0, 1'($urandom_range(1)), 1'b1}, ERROR, "START during a job");
        read_expect(INVERSE_CURVE + 4 * entry, {8'b0, inverse_curve[loaded_set][entry]}, '1, "INVERSE_CURVE during a job");
        read_expect(STATUS, BUSY | CORE_READY, '1, "STATUS during a job");
      end
      take_report(0);
      wait_link_idle("job 1 beats");

      // New curves right after DONE, START right after the last of them
      while (!ahb_irq)
        @(posedge fab_clk);
      for (int i = 0; i < 128; i++)
        order.push_back(i);
      order.shuffle();
      foreach (order[i]) begin
        if (order[i] < 64)
          issue(id, MI_CURVE + 4 * order[i], 1, {4'b0, mi_curve[job_set[1]][order[i]]});
        else
          issue(id, INVERSE_CURVE + 4 * (order[i] - 64), 1, {8'b0, inverse_curve[job_set[1]][order[i] - 64]});
        ids.push_back(id);
      end
      issue(id, CONTROL, 1, {30'b0, 1'(job_half[1]), 1'b1});
      note($sformatf("curve set %0d written after DONE, START issued right behind it", job_set[1]));
      foreach (ids[i]) begin
        finish_transfer(ids[i], value, outcome);
        if (outcome != OKAY)
          fail($sformatf("curve write 0x%03h after DONE answered %s", u_bus.request_addr[ids[i] % SLOTS] & 32'hfff, outcome_name(outcome)));
      end
      finish_transfer(id, value, outcome);
      if (outcome != OKAY)
        fail($sformatf("START behind the curve writes answered %s", outcome_name(outcome)));
      job_start_cycle = u_bus.result_data_cycle[id % SLOTS];
      loaded_set = job_set[1];
      write_expect(STATUS, DONE, OKAY, "clear DONE");
      take_report(1);
      wait_done();
      check_job_registers(1);
      wait_link_idle("job 1 beats");

      // The new inverse curves read back, and forward curves read as 0
      for (int i = 0; i < 64; i++)
        read_expect(INVERSE_CURVE + 4 * i, {8'b0, inverse_curve[loaded_set][i]}, '1, "INVERSE_CURVE after the jobs");
      read_expect(MI_CURVE + 4 * $urandom_range(63), 0, '1, "MI_CURVE read");
    endtask

    // Long and random stalls of csi_ready, with case corner
    static task automatic test_backpressure();
      logic [31:0] status;
      set_watchdog(1);
      load_case("corner");
      load_curves(job_set[0]);
      stream_job(0, job_half[0]);
      wait_link_idle("job 0 beats");
      u_monitor.stall = 1;
      u_monitor.valid_cycle = -1;
      start_job(job_half[0]);
      while (u_monitor.valid_cycle < 0)
        @(posedge core_clk);
      note("report offered, csi_ready held low");
      fab_cycles(10);
      read_expect(STATUS, BUSY | CORE_READY, '1, "STATUS with the report waiting");
      write_expect(CONTROL, {30'b0, 1'(job_half[0]), 1'b1}, ERROR, "START with the report waiting");
      core_cycles(3000);
      note("csi_ready released at random, 20% of cycles");
      u_monitor.ready_percent = 20;
      u_monitor.stall = 0;
      take_report(0);
      wait_done();
      check_job_registers(0);
    endtask

    // Low SINR, with sums on the rounding edge of the effective channel in u_slice_5
    static task automatic test_low_sinr();
      set_watchdog(1);
      load_case("low_sinr");
      load_curves(job_set[0]);
      stream_job(0, job_half[0]);
      wait_link_idle("job 0 beats");
      run_job(0, job_half[0]);
      if (last_beats[0][3:0] > 3)
        fail($sformatf("case low_sinr gives wideband CQI %0d, expected at most 3", last_beats[0][3:0]));
    endtask

    // Register map, responses, IRQ and STATUS
    static task automatic test_registers();
      int id;
      int ids [$];
      logic [31:0] value;
      int outcome;
      logic [31:0] holes [$];
      set_watchdog(1);
      load_case("workload");
      load_curves(job_set[2]);

      // Identity, with the upper address bits ignored
      read_expect(ID, {16'hC051, 16'(mac_columns)}, '1, "ID");
      read_expect(32'hABCD_E000, {16'hC051, 16'(mac_columns)}, '1, "ID at an alias");
      write_expect(ID, 32'h1234_5678, OKAY, "write of ID");
      read_expect(ID, {16'hC051, 16'(mac_columns)}, '1, "ID after a write");

      // STATUS and IRQ_ENABLE
      read_expect(STATUS, CORE_READY, '1, "STATUS when idle");
      write_expect(STATUS, '1, OKAY, "STATUS write");
      read_expect(STATUS, CORE_READY, '1, "STATUS after writing ones");
      read_expect(IRQ_ENABLE, 0, '1, "IRQ_ENABLE after reset");
      write_expect(IRQ_ENABLE, '1, OKAY, "IRQ_ENABLE");
      read_expect(IRQ_ENABLE, 1, '1, "IRQ_ENABLE written with ones");
      if (ahb_irq)
        fail("ahb_irq high without DONE");

      // A read right behind a write sees the new value
      issue(id, IRQ_ENABLE, 1, 0);
      ids.push_back(id);
      issue(id, IRQ_ENABLE, 0, 0);
      ids.push_back(id);
      issue(id, INVERSE_CURVE + 4 * 5, 1, 32'h00AB_C123);
      ids.push_back(id);
      issue(id, INVERSE_CURVE + 4 * 5, 0, 0);
      ids.push_back(id);
      issue(id, INVERSE_CURVE + 4 * 5, 1, {8'b0, inverse_curve[loaded_set][5]});
      ids.push_back(id);
      foreach (ids[i])
        finish_transfer(ids[i], value, outcome);
      if (u_bus.result_rdata[ids[1] % SLOTS] != 0 || u_bus.result_rdata[ids[3] % SLOTS] != 32'h00AB_C123)
        fail($sformatf("reads right behind writes returned 0x%08h and 0x%08h", u_bus.result_rdata[ids[1] % SLOTS],
                       u_bus.result_rdata[ids[3] % SLOTS]));
      ids.delete();

      // Unmapped offsets, other sizes and unaligned addresses
      holes = '{32'h030, 32'h034, 32'h0A0, 32'h0FC, 32'h300, 32'h7F0, 32'hFFC};
      foreach (holes[i]) begin
        write_expect(holes[i], $urandom, ERROR, "unmapped write");
        transfer(holes[i], 0, 0, value, outcome);
        if (outcome != ERROR)
          fail($sformatf("read of unmapped 0x%03h answered %s", holes[i], outcome_name(outcome)));
      end
      for (int size = 0; size < 4; size++) begin
        if (size == 2)
          continue;
        u_bus.issue(id, ID, 0, 0, 3'(size), 2'b10, 1);
        ids.push_back(id);
        u_bus.issue(id, IRQ_ENABLE, 1, 1, 3'(size), 2'b10, 1);
        ids.push_back(id);
        u_bus.issue(id, REPORT_0, 0, 0, 3'(size), 2'b10, 1);
        ids.push_back(id);
        u_bus.issue(id, INVERSE_CURVE + 8, 1, 0, 3'(size), 2'b11, 1);
        ids.push_back(id);
      end
      issue(id, ID + 1, 0, 0);
      ids.push_back(id);
      issue(id, STATUS + 2, 0, 0);
      ids.push_back(id);
      issue(id, IRQ_ENABLE + 3, 1, 1);
      ids.push_back(id);
      issue(id, INVERSE_CURVE + 6, 1, 0);
      ids.push_back(id);
      foreach (ids[i]) begin
        finish_transfer(ids[i], value, outcome);
        if (outcome != ERROR)
          fail($sformatf("transfer to 0x%03h size %0d answered %s, expected ERROR", u_bus.request_addr[ids[i] % SLOTS] & 32'hfff,
                         u_bus.request_size[ids[i] % SLOTS], outcome_name(outcome)));
      end
      ids.delete();
      read_expect(IRQ_ENABLE, 0, '1, "IRQ_ENABLE after refused writes");

      // IDLE and BUSY transfers, and transfers to another slave that inserts wait states
      u_bus.other_wait_percent = 60;
      for (int i = 0; i < 16; i++) begin
        u_bus.issue(id, IRQ_ENABLE, 1, 1, 3'd2, 2'($urandom_range(1)), 1);
        u_bus.issue(id, IRQ_ENABLE, 1, 1, 3'd2, 2'b10, 0);
        u_bus.issue(id, INVERSE_CURVE + 4 * i, 1, 32'h00FF_FFFF, 3'd2, 2'b10, 0);
      end
      u_bus.wait_for(id);
      u_bus.other_wait_percent = 0;
      read_expect(IRQ_ENABLE, 0, '1, "IRQ_ENABLE after IDLE, BUSY and unselected transfers");
      for (int i = 0; i < 16; i++)
        read_expect(INVERSE_CURVE + 4 * i, {8'b0, inverse_curve[loaded_set][i]}, '1, "INVERSE_CURVE after unselected writes");

      // Core-side registers when idle
      read_expect(CONTROL, 0, '1, "CONTROL read");
      write_expect(CONTROL, 0, OKAY, "CONTROL without START");
      write_expect(CONTROL, 2, OKAY, "CONTROL without START, HALF set");
      read_expect(MI_CURVE + 4 * 9, 0, '1, "MI_CURVE read");
      for (int i = 0; i < 4; i++)
        read_expect(REPORT_0 + 4 * i, 0, '1, "REPORT before any job");
      read_okay(PERF_RESULTS, value, "PERF_RESULTS");
      read_okay(PERF_SPAN, value, "PERF_SPAN");
      read_okay(SWEEP_TOTAL, value, "SWEEP_TOTAL");
      read_okay(SUBBAND_TOTAL, value, "SUBBAND_TOTAL");
      write_expect(INVERSE_CURVE + 4 * 63, '1, OKAY, "INVERSE_CURVE with ones");
      read_expect(INVERSE_CURVE + 4 * 63, 32'h00FF_FFFF, '1, "INVERSE_CURVE upper bits");
      write_expect(INVERSE_CURVE + 4 * 63, {8'b0, inverse_curve[loaded_set][63]}, OKAY, "restore INVERSE_CURVE");
      core_cycles(400);
      read_expect(STATUS, CORE_READY, '1, "STATUS after CONTROL without START");
      if (u_monitor.beats.size() != 0)
        fail("report after CONTROL without START");

      // A job with the interrupt disabled
      stream_job(2, job_half[2]);
      wait_link_idle("job 2 beats");
      start_job(job_half[2]);
      fab_cycles(CORE_READY_LAG + 1);
      read_expect(STATUS, BUSY | CORE_READY, '1, "STATUS during the job");
      write_expect(CONTROL, 1, ERROR, "START during the job");
      write_expect(CONTROL, 0, OKAY, "CONTROL without START during the job");
      write_expect(MI_CURVE + 4 * 7, $urandom, ERROR, "MI_CURVE during the job");
      write_expect(INVERSE_CURVE + 4 * 7, $urandom, ERROR, "INVERSE_CURVE during the job");
      read_expect(INVERSE_CURVE + 4 * 7, {8'b0, inverse_curve[loaded_set][7]}, '1, "INVERSE_CURVE during the job");
      read_expect(REPORT_0, 0, '1, "REPORT_0 during the first job");
      write_expect(32'h040, 0, ERROR, "unmapped write during the job");
      take_report(2);
      wait_done();
      if (ahb_irq)
        fail("ahb_irq high with IRQ_ENABLE clear");

      // The interrupt follows DONE and IRQ_ENABLE
      write_expect(IRQ_ENABLE, 1, OKAY, "IRQ_ENABLE");
      fab_cycles(2);
      if (!ahb_irq)
        fail("ahb_irq low with DONE and IRQ_ENABLE set");
      write_expect(STATUS, BUSY | CORE_READY, OKAY, "STATUS write without DONE");
      read_expect(STATUS, DONE | CORE_READY, '1, "STATUS keeps DONE");
      fab_cycles(2);
      if (!ahb_irq)
        fail("ahb_irq fell without clearing DONE");
      write_expect(IRQ_ENABLE, 0, OKAY, "IRQ_ENABLE off");
      fab_cycles(2);
      if (ahb_irq)
        fail("ahb_irq high with IRQ_ENABLE clear");
      write_expect(IRQ_ENABLE, 1, OKAY, "IRQ_ENABLE on");
      fab_cycles(2);
      if (!ahb_irq)
        fail("ahb_irq low with DONE and IRQ_ENABLE set again");
      check_job_registers(2);
      fab_cycles(2);
      if (ahb_irq)
        fail("ahb_irq high after DONE was cleared");
      read_expect(IRQ_ENABLE, 1, '1, "IRQ_ENABLE kept");
    endtask

    // Shift phase of each scan_in bit: slices k and 7 - k share phase k, the top's chains take phase 0
    static function automatic int shift_phase_of(input int bit_index);
      int slice;
      slice = bit_index / 6;
      if (slice > 7)
        return 0;
      return slice < 4 ? slice : 7 - slice;
    endfunction

    // Write the shift clocks and scan_in only as whole variables
    // A single bit written from this class never reaches the ports that parts of the vector drive.
    static function automatic void set_shift_clock(input int phase, input logic level);
      case (phase)
        0: scan_clk0 = level;
        1: scan_clk1 = level;
        2: scan_clk2 = level;
        default: scan_clk3 = level;
      endcase
    endfunction

    // Clock one shift phase and give its chains the next stream bit after each falling edge
    static task automatic shift_phase(input int phase, input int cycles);
      logic [53:0] chains;
      logic [53:0] last_out;
      for (int b = 0; b < 54; b++)
        chains[b] = shift_phase_of(b) == phase;
      #((phase * SHIFT_PHASE_PS) * 1ps);
      last_out = scan_out;
      for (int n = 0; n < cycles; n++) begin
        set_shift_clock(phase, 1);
        #((SHIFT_PERIOD_PS / 2) * 1ps);
        set_shift_clock(phase, 0);
        scan_in = (n + 1) % 4 >= 2 ? scan_in | chains : scan_in & ~chains;
        if (n >= SHIFT_FILL_CYCLES)
          scan_out_toggles += $countones((scan_out ^ last_out) & chains);
        last_out = scan_out;
        #((SHIFT_PERIOD_PS / 2) * 1ps);
      end
    endtask

    // Scan shift with half the flops toggling, for power
    // Every scan_in bit carries 0, 0, 1, 1, ... Each SDFH stage inverts, but a flop still toggles
    // exactly when consecutive bits differ, so half of them toggle in every shift cycle.
    static task automatic test_shift();
      int cycles;
      set_watchdog(0);
      cycles = SHIFT_FILL_CYCLES + SHIFT_WINDOW_CYCLES;

      // Stop the functional clocks, then enter shift with every clock low
      clocks_held = 1;
      wait (!core_clk && !fab_clk);
      #10ns;
      scan_mode = 1;
      scan_enable = 1;
      #10ns;
      note($sformatf("shifting %0d cycles on four phases, window after cycle %0d", cycles, SHIFT_FILL_CYCLES));

      // Fill the longest chain, then shift through the measured window
      scan_out_toggles = 0;
      fork
        shift_phase(0, cycles);
        shift_phase(1, cycles);
        shift_phase(2, cycles);
        shift_phase(3, cycles);
        begin
          #((SHIFT_FILL_CYCLES * SHIFT_PERIOD_PS) * 1ps);
          $display("FIGURE shift_start_ns %0.1f", $realtime);
          #((SHIFT_WINDOW_CYCLES * SHIFT_PERIOD_PS) * 1ps);
          $display("FIGURE shift_end_ns %0.1f", $realtime);
        end
      join
      note($sformatf("scan_out toggled %0d times in the window on 54 chains", scan_out_toggles));

      // Leave shift with every clock low, and reset before the functional clocks run again
      #10ns;
      scan_enable = 0;
      #10ns;
      core_rst_n = 0;
      fab_rst_n = 0;
      #10ns;
      scan_mode = 0;
      clocks_held = 0;
      power_up();
    endtask

  endclass

  // Watchdog
  initial begin
    watchdog_ns = 400000.0;
    forever begin
      #1us;
      if ($realtime > watchdog_ns) begin
        procedures::fail($sformatf("watchdog: the run passed %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
      if (procedures::all_errors() > 40) begin
        procedures::fail("too many errors, run stopped");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Run one test
  initial begin
    errors = 0;
    core_rst_n = 0;
    fab_rst_n = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #1ps;
    $display("%10.1f ns %s: seed %0d, core_clk %0d ps, fab_clk 2500 ps", $realtime, test_name, seed, core_period_ps);
    procedures::power_up();
    case (test_name)
      "workload": procedures::test_workload();
      "latency": procedures::test_latency();
      "core_reset": procedures::test_core_reset();
      "fab_reset": procedures::test_fab_reset();
      "reset_min": procedures::test_reset_min();
      "credits": procedures::test_credits();
      "curves": procedures::test_curves();
      "backpressure": procedures::test_backpressure();
      "registers": procedures::test_registers();
      "low_sinr": procedures::test_low_sinr();
      "shift": procedures::test_shift();
      default: procedures::fail($sformatf("unknown test %s", test_name));
    endcase
    procedures::core_cycles(50);
    procedures::wait_link_idle("end of run");
    procedures::finish_run();
  end

endmodule
