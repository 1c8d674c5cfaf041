// Scan shift test

`timescale 1ns/1ps

module scan_tb;

  import scan_config_pkg::*;
  import scan_schedule_pkg::*;

  localparam real PERIOD = 10.0;
  localparam int SHIFT_CYCLES = 2 * MAX_LENGTH;
  localparam int MIN_OVERLAP = 64;
  localparam int WATCHDOG_CYCLES = 3 * SHIFT_CYCLES + LEAD_CYCLES + TAIL_CYCLES;
  localparam int SCAN_EN_HOLD = 10;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit   stimulus [2][CHAINS][SHIFT_CYCLES];
  logic response [2][CHAINS][SHIFT_CYCLES];
  int   length [CHAINS];
  bit   inversion [CHAINS];
  int   faults = 0;
  string first_fault = "";

  scan_dut dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Hold scan_en for ten cycles around each change
  // The flow mode gives the paths from and to the scan ports ten cycles, so a change
  // of scan_en closer than that to another, or to the start or end, is a fault.
  logic scan_en_sampled = 1'b0;
  int   scan_en_age = 0;
  int   scan_en_faults = 0;

  always @(posedge clk) begin
    if (scan_en !== scan_en_sampled) begin
      if (scan_en_age < SCAN_EN_HOLD) begin
        fault($sformatf("scan_en changed to %b after %0d cycles, under %0d", scan_en, scan_en_age, SCAN_EN_HOLD));
        scan_en_faults++;
      end
      scan_en_age = 1;
    end else
      scan_en_age++;
    scan_en_sampled = scan_en;
  end

  function automatic bit [31:0] next_random(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void fault(string reason);
    $display("scan: fault: %s", reason);
    if (faults == 0)
      first_fault = reason;
    faults++;
  endfunction

  // Drive one pseudo-random stream into every chain and record what comes out.
  // The outputs are sampled a quarter period after the inputs change, so a
  // chain without flops shows up with length 0.
  task automatic shift(int phase, bit [31:0] seed);
    bit [31:0] state [CHAINS];
    for (int k = 0; k < CHAINS; k++)
      state[k] = (seed ^ (32'h9e3779b9 * (k + 1))) | 32'h1;
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = next_random(state[k]);
        stimulus[phase][k][t] = state[k][0];
        scan_in[k] = state[k][0];
      end
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++)
        response[phase][k][t] = scan_out[k];
      if (t % 200 == 199)
        $display("scan: pattern %0d, %0d of %0d cycles", phase + 1, t + 1, SHIFT_CYCLES);
    end
  endtask

  // Find the delay and polarity under which the output repeats the input
  function automatic bit measure(int k);
    for (int delay = 0; delay <= SHIFT_CYCLES - MIN_OVERLAP; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int t = delay; t < SHIFT_CYCLES && match; t++)
          match = response[0][k][t] === (stimulus[0][k][t - delay] ^ polarity[0]);
        if (match) begin
          length[k] = delay;
          inversion[k] = polarity[0];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Compare the second pattern bit by bit, including the first pattern's tail
  function automatic int compare(int k);
    int errors = 0;
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      bit expected;
      if (t >= length[k])
        expected = stimulus[1][k][t - length[k]] ^ inversion[k];
      else
        expected = stimulus[0][k][SHIFT_CYCLES + t - length[k]] ^ inversion[k];
      if (response[1][k][t] !== expected) begin
        if (errors < 3)
          $display("scan: chain %0d cycle %0d: expected %b, got %b", k, t, expected, response[1][k][t]);
        errors++;
      end
    end
    return errors;
  endfunction

  initial begin
    int total;
    int longest;

    $display("scan: %s, %0d chains, %0d scan flops, shift period %0.1f ns", DESIGN, CHAINS, SCAN_FLOPS,
             PERIOD);

    // Enter shift after the functional lead-in
    repeat (LEAD_CYCLES) @(negedge clk);
    scan_en = 1'b1;
    $display("scan: scan_en raised after %0d cycles", LEAD_CYCLES);

    // Measure every chain
    $display("scan: shifting the first pattern for %0d cycles", SHIFT_CYCLES);
    shift(0, 32'h5eed_0001);
    total = 0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!measure(k)) begin
        fault($sformatf("chain %0d passes no data", k));
        length[k] = -1;
        continue;
      end
      $display("scan: chain %0d: %0d flops, inversion %0d (flop count parity %0d)", k, length[k],
               inversion[k], length[k] % 2);
      if (length[k] == 0)
        fault($sformatf("chain %0d holds no flop", k));
      if (length[k] > MAX_LENGTH)
        fault($sformatf("chain %0d has %0d flops, over %0d", k, length[k], MAX_LENGTH));
      total += length[k];
      if (length[k] > longest)
        longest = length[k];
    end

    // Check the chains against the netlist
    $display("scan: chains hold %0d flops, longest %0d, netlist has %0d", total, longest, SCAN_FLOPS);
    if (faults == 0 && total != SCAN_FLOPS)
      fault($sformatf("chains hold %0d flops, netlist has %0d", total, SCAN_FLOPS));

    // Shift the second pattern and compare it with the measured chains
    if (faults == 0) begin
      $display("scan: shifting the second pattern for %0d cycles", SHIFT_CYCLES);
      shift(1, 32'hc0de_0002);
      for (int k = 0; k < CHAINS; k++) begin
        int errors;
        errors = compare(k);
        if (errors != 0)
          fault($sformatf("chain %0d: %0d of %0d bits differ in the second pattern", k, errors,
                          SHIFT_CYCLES));
      end
      if (faults == 0)
        $display("scan: second pattern matched on all %0d chains", CHAINS);
    end

    // Leave shift and hold scan_en low to the end
    @(negedge clk);
    scan_en = 1'b0;
    repeat (TAIL_CYCLES) @(posedge clk);
    if (scan_en_age < SCAN_EN_HOLD) begin
      fault($sformatf("scan_en held for %0d cycles after its last change, under %0d", scan_en_age, SCAN_EN_HOLD));
      scan_en_faults++;
    end
    if (scan_en_faults == 0)
      $display("scan: scan_en held for %0d cycles or more around each change", SCAN_EN_HOLD);

    if (faults != 0) begin
      $display("SCAN FAIL %s%s", first_fault, faults > 1 ? $sformatf(" (%0d faults)", faults) : "");
      $fatal(1, "scan test failed");
    end
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("SCAN FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "scan test timed out");
  end

endmodule
