// Scan shift bench

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int STREAM = 8192;

  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverting [CHAINS];
  bit stream [CHAINS][STREAM];
  int longest = 0;
  int errors = 0;

  // Design with its functional inputs left open
`ifdef SCAN_CONFIG_CLOCK
  `SCAN_TOP dut (
    .clk      (clock),
    .cfg_clk  (clock),
    .rst_n    (1'b1),
    .cfg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en  (scan_enable),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_TOP dut (
    .clk     (clock),
    .rst_n   (1'b1),
    .scan_en (scan_enable),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  // Shift clock of 100 MHz
  always #5 clock = ~clock;

  task automatic stop_with_failure(string message);
    $display("SCAN FAIL: %s", message);
    $error("scan shift failed");
    $finish;
  endtask

  initial begin
    string chain_file;
    int file;
    int chain;
    int flops;
    int polarity;
    int pattern_end;
    int walking_one;
    int walking_zero;
    int cycles;

    // Read the chain lengths and polarities traced from the netlist
    if (!$value$plusargs("chains=%s", chain_file)) begin
      stop_with_failure("no +chains=FILE");
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      stop_with_failure($sformatf("cannot open %s", chain_file));
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, polarity) == 3) begin
      length[chain] = flops;
      inverting[chain] = polarity[0];
      if (flops > longest) longest = flops;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 0) begin
        stop_with_failure($sformatf("no length for chain %0d", i));
      end
    end

    // Build each chain's stream: 0011 repeated, a walking one, a walking zero, then zeros
    pattern_end = longest + 64;
    walking_one = pattern_end + 16;
    walking_zero = walking_one + 32;
    cycles = walking_zero + longest + 24;
    if (cycles > STREAM) begin
      stop_with_failure($sformatf("chains of %0d flops exceed the bench's stream", longest));
    end
    for (int i = 0; i < CHAINS; i++) begin
      for (int t = 0; t < cycles; t++) begin
        if (t < pattern_end) stream[i][t] = ((t + i) % 4) >= 2;
        else if (t < walking_one + 16) stream[i][t] = (t == walking_one + i % 8);
        else if (t < walking_zero + 16) stream[i][t] = (t != walking_zero + i % 8);
        else stream[i][t] = 1'b0;
      end
    end
    $display("Shifting %0d cycles through %0d chains, longest %0d flops", cycles, CHAINS, longest);

    // Drive each bit before its edge and compare the output with the bit shifted in a chain length earlier
    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i]) begin
          logic expected;
          expected = stream[i][t - length[i]] ^ inverting[i];
          if (scan_out[i] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("Chain %0d, cycle %0d: scan_out %b, expected %b", i, t, scan_out[i], expected);
            end
          end
          if (t - length[i] >= pattern_end + 4 && t - length[i] < walking_one + 16 && (scan_out[i] ^ inverting[i]) === 1'b1) begin
            $display("Chain %0d: walking one out after %0d edges, %0d flops, %s", i, t - (walking_one + i % 8),
                     length[i], inverting[i] ? "inverted" : "true");
          end
        end
        scan_in[i] = stream[i][t];
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d mismatches", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
