// Scan shift testbench of cqi_top

`timescale 1ns/1ps

module shift_tb;

  localparam int CHAINS = 54;
  localparam int MARKER = 24;
  localparam int EXTRA = 64;
  localparam int MAX_PERIODS = 4096;
  localparam logic [MARKER-1:0] MARKER_BITS = 24'b1111_0000_1100_1010_0011_0101;

  // Ports
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic [3:0]   scan_clk = 4'b0;
  logic         scan_enable = 1'b0;
  logic         scan_mode = 1'b1;
  logic [53:0]  scan_in = '0;
  wire  [53:0]  scan_out;
  wire          ce_credit;
  wire          csi_valid;
  wire  [63:0]  csi_data;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          ahb_irq;

  cqi_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ce_valid      (1'b0),
    .ce_tag        (16'h0),
    .ce_data       (128'h0),
    .ce_credit     (ce_credit),
    .csi_valid     (csi_valid),
    .csi_data      (csi_data),
    .csi_ready     (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'h0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_clk0     (scan_clk[0]),
    .scan_clk1     (scan_clk[1]),
    .scan_clk2     (scan_clk[2]),
    .scan_clk3     (scan_clk[3])
  );

  // Chain lengths, lockup monitors and SRAM preload, written from the chain tables
  int chain_length [CHAINS];
  int chain_lockups [CHAINS];
  `include "scan_setup.svh"

  // Bits sent and seen in each pass
  logic [CHAINS-1:0] sent [2][MAX_PERIODS];
  logic [CHAINS-1:0] seen [2][MAX_PERIODS + 1];
  int periods;
  int random_state;
  int mismatches [2][CHAINS];
  int unknowns [2][CHAINS];
  int captured_unknowns [CHAINS];
  int captured_changes [CHAINS];
  int found_length [2][CHAINS];
  logic found_inverted [2][CHAINS];

  // Slices 0 and 7 shift on phase 0, 1 and 6 on phase 1, 2 and 5 on phase 2, 3 and 4 on phase 3
  function automatic int phase_of(int chain);
    return chain >= 48 ? 0 : chain / 6 < 4 ? chain / 6 : 7 - chain / 6;
  endfunction

  // Fill a pass with the marker and random bits
  task automatic make_pattern(int pass);
    for (int k = 0; k < periods; k++)
      for (int chain = 0; chain < CHAINS; chain++)
        sent[pass][k][chain] = k < MARKER ? MARKER_BITS[MARKER - 1 - k] : 1'($random(random_state));
  endtask

  // Shift one pass on the four phases, 1.25 ns apart in a 5 ns period
  // Each phase stays high for 2.5 ns, so phases 2 and 3 fall in the next period. The chains are
  // sampled and scan_in changes 0.625 ns after the edge of phase 3, away from every edge.
  task automatic shift_pass(int pass);
    for (int k = 0; k <= periods; k++) begin
      seen[pass][k] = scan_out;
      if (k == periods)
        break;
      scan_in = sent[pass][k];
      if (k % 250 == 0) begin
        $display("pass %0d: period %0d of %0d, time %0t", pass + 1, k, periods, $time);
        $fflush();
      end
      #0.625 scan_clk[0] = 1'b1;
      scan_clk[2] = 1'b0;
      #1.25 scan_clk[1] = 1'b1;
      scan_clk[3] = 1'b0;
      #1.25 scan_clk[2] = 1'b1;
      scan_clk[0] = 1'b0;
      #1.25 scan_clk[3] = 1'b1;
      scan_clk[1] = 1'b0;
      #0.625;
    end
    #0.625 scan_clk[2] = 1'b0;
    #1.25 scan_clk[3] = 1'b0;
    #5;
  endtask

  // Compare the bits that left each chain with those sent a chain length earlier
  task automatic check_pass(int pass);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = chain_length[chain];
      logic inverted = 1'(length % 2);
      mismatches[pass][chain] = 0;
      unknowns[pass][chain] = 0;
      for (int k = length; k <= periods; k++) begin
        logic bit_seen = seen[pass][k][chain];
        if ($isunknown(bit_seen))
          unknowns[pass][chain]++;
        else if (bit_seen !== (sent[pass][k - length][chain] ^ inverted))
          mismatches[pass][chain]++;
      end
      found_length[pass][chain] = -1;
      for (int offset = 0; offset + MARKER <= periods + 1 && found_length[pass][chain] < 0; offset++)
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match = 1'b1;
          for (int k = 0; k < MARKER; k++)
            match &= seen[pass][offset + k][chain] === (sent[pass][k][chain] ^ 1'(polarity));
          if (match && found_length[pass][chain] < 0) begin
            found_length[pass][chain] = offset;
            found_inverted[pass][chain] = 1'(polarity);
          end
        end
    end
  endtask

  // Count the unknown and the changed bits unloaded after the capture
  // Without a capture the unload would continue the first pattern where the first pass stopped.
  task automatic check_capture();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = chain_length[chain];
      logic inverted = 1'(length % 2);
      captured_unknowns[chain] = 0;
      captured_changes[chain] = 0;
      for (int k = 0; k < length; k++)
        if ($isunknown(seen[1][k][chain]))
          captured_unknowns[chain]++;
        else if (seen[1][k][chain] !== (sent[0][periods + k - length][chain] ^ inverted))
          captured_changes[chain]++;
    end
  endtask

  initial begin
    int longest;
    int failed_chains;
    int held;
    int lockup_faults;

    if (!$value$plusargs("seed=%d", random_state))
      random_state = 1;
    set_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    periods = longest + EXTRA;
    if (periods > MAX_PERIODS)
      $fatal(1, "shift_sim: %0d periods exceed the testbench's %0d", periods, MAX_PERIODS);
    $display("shift_sim: 54 chains, longest %0d flops, %0d periods a pass, seed %0d", longest, periods, random_state);

    // Enter shift with every clock low
    #20 scan_enable = 1'b1;
    #20;

    // Load the first pattern
    make_pattern(0);
    shift_pass(0);
    check_pass(0);

    // Give the SRAMs known contents
    // The fakeram models start unknown and were written from unknown flops early in the load. A
    // tester would initialize them or mask their outputs, so only the logic's own unknowns count.
    if ($test$plusargs("no_preload"))
      $display("capture: SRAM contents left as loaded");
    else
      preload_srams();

    // Capture one cycle on the functional clocks
    $display("capture: scan_enable low, one pulse of core_clk and fab_clk, time %0t", $time);
    #10 scan_enable = 1'b0;
    #20 core_clk = 1'b1;
    fab_clk = 1'b1;
    #2 core_clk = 1'b0;
    fab_clk = 1'b0;
    #20 scan_enable = 1'b1;
    #20;

    // Unload the capture while loading a second pattern
    make_pattern(1);
    shift_pass(1);
    check_pass(1);
    check_capture();

    // Report each chain
    $display("");
    $display("bit  level      phase  flops  lockups  marker out 1   marker out 2   pass 1 bad/X  captured X/changed  pass 2 bad/X  result");
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string marker [2];
      string level;
      bit ok;
      if (chain >= 48)
        level = $sformatf("top %0d", chain - 48);
      else
        level = $sformatf("slice %0d.%0d", chain / 6, chain % 6);
      for (int pass = 0; pass < 2; pass++)
        if (found_length[pass][chain] < 0)
          marker[pass] = "not found";
        else if (found_inverted[pass][chain])
          marker[pass] = $sformatf("%0d inverted", found_length[pass][chain]);
        else
          marker[pass] = $sformatf("%0d", found_length[pass][chain]);
      ok = mismatches[0][chain] == 0 && unknowns[0][chain] == 0 && captured_unknowns[chain] == 0 &&
           mismatches[1][chain] == 0 && unknowns[1][chain] == 0;
      if (!ok)
        failed_chains++;
      $display("%3d  %-9s  %5d  %5d  %7d  %-13s  %-13s  %6d/%-5d  %10d/%-7d  %6d/%-5d  %s",
               chain, level, phase_of(chain), chain_length[chain], chain_lockups[chain], marker[0], marker[1],
               mismatches[0][chain], unknowns[0][chain], captured_unknowns[chain], captured_changes[chain],
               mismatches[1][chain], unknowns[1][chain], ok ? "pass" : "FAIL");
    end
    $display("");

    count_lockups(held, lockup_faults);
    $display("lockup latches: %0d, input changes held off in the high phase: %0d, faults: %0d",
             LOCKUPS, held, lockup_faults);
    if (failed_chains == 0 && lockup_faults == 0) begin
      $display("shift_sim: PASS, 54 of 54 chains, time %0t", $time);
      $finish;
    end
    $display("shift_sim: FAIL, %0d of 54 chains failed, %0d lockup faults", failed_chains, lockup_faults);
    $fatal(1, "shift_sim: FAIL");
  end

endmodule
