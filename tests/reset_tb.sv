// Power-up reset bench

`timescale 1ns / 1ps

module reset_tb;
  import sampler_pkg::*;

  localparam real CLK_PERIOD = 0.941;
  localparam real CFG_PERIOD = 5.0;
  localparam real RESET_LOW = 40.0;
  localparam logic [31:0] ID_VALUE = 32'h43545331;
  localparam int QUADS = 16;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic tex_valid = 1'b0;
  logic [TEX_WIDTH-1:0] tex_data = 'x;
  logic pix_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'bx;
  logic [7:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire tex_ready;
  wire pix_valid;
  wire [PIX_WIDTH-1:0] pix_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  int core_edges_after_fall = -1;
  int core_edges_after_rise = -1;
  int config_edges_after_fall = -1;
  int pixels = 0;
  bit core_reset_seen = 0;
  bit config_reset_seen = 0;

  sampler dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .cfg_clk  (cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .tex_valid(tex_valid),
    .tex_ready(tex_ready),
    .tex_data (tex_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data (pix_data),
    .reg_req  (reg_req),
    .reg_ack  (reg_ack),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Clocks, the configuration clock offset from the core clock
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("%t: %s", $realtime, message);
  endfunction

  // Count edges from each reset edge
  always @(posedge clk) begin
    if (core_edges_after_fall >= 0) core_edges_after_fall++;
    if (core_edges_after_rise >= 0) core_edges_after_rise++;
  end

  always @(posedge cfg_clk) begin
    if (config_edges_after_fall >= 0) config_edges_after_fall++;
  end

  // Check the core outputs in the middle of every cycle
  always @(negedge clk) begin
    if (core_edges_after_fall >= 2 && core_edges_after_rise < 3 && tex_ready !== 1'b0) begin
      fail($sformatf("tex_ready is %b during the core reset", tex_ready));
    end
    if (core_edges_after_fall >= 3 && core_edges_after_rise < 3 && pix_valid !== 1'b0) begin
      fail($sformatf("pix_valid is %b during the core reset", pix_valid));
    end
    if (core_edges_after_rise == 3 && tex_ready !== 1'b1) begin
      fail($sformatf("tex_ready is %b at the third edge after the core reset", tex_ready));
    end
    if (core_edges_after_rise >= 3) begin
      if ($isunknown(tex_ready)) fail("tex_ready is unknown after the core reset");
      if ($isunknown(pix_valid)) fail("pix_valid is unknown after the core reset");
      if (pix_valid === 1'b1 && $isunknown(pix_data)) fail($sformatf("pix_data %h is unknown while pix_valid is high", pix_data));
    end
    if (pix_valid === 1'b1 && pix_ready) pixels++;
  end

  // Check the register port outputs in the middle of every configuration cycle
  always @(negedge cfg_clk) begin
    if (config_edges_after_fall >= 2 && $isunknown(reg_ack)) begin
      fail("reg_ack is unknown after the configuration reset");
    end
    if (config_edges_after_fall >= 2 && !config_reset_seen && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b during the configuration reset", reg_ack));
    end
    if (config_edges_after_fall >= 3 && $isunknown(reg_rdata)) begin
      fail($sformatf("reg_rdata %h is unknown after the configuration reset", reg_rdata));
    end
  end

  // Make one register access and return the read data
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    int cycles;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 2000);
    if (cycles >= 2000) fail($sformatf("no acknowledge for address %h", address));
    result = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  initial begin
    logic [63:0] table_words [128];
    logic [TEX_WIDTH-1:0] quads [QUADS];
    logic [31:0] result;
    logic [71:0] expected;
    logic [11:0] flags;
    int file;
    int count;

    $timeformat(-9, 3, " ns", 12);
    $display("Starting from unknown state with both clocks running");
    $readmemh("tests/cases/coefficient_table.hex", table_words);
    file = $fopen("tests/cases/sampler_random.hex", "r");
    if (file == 0) begin
      $display("RESET FAIL: cannot open tests/cases/sampler_random.hex");
      $error("missing vectors");
      $finish;
    end
    for (int i = 0; i < QUADS; i++) begin
      count = $fscanf(file, "%h %h %h", quads[i], expected, flags);
      if (count != 3) begin
        $display("RESET FAIL: short vector file");
        $error("missing vectors");
        $finish;
      end
    end
    $fclose(file);

    // Apply both resets together for their minimum low time
    #20.2;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_edges_after_fall = 0;
    config_edges_after_fall = 0;
    $display("Both resets low at %t for %0.1f ns", $realtime, RESET_LOW);
    #(RESET_LOW);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_edges_after_rise = 0;
    $display("Both resets high at %t", $realtime);

    // Let the configuration reset end, then read ID
    repeat (3) @(posedge cfg_clk);
    config_reset_seen = 1;
    access(1'b0, 8'h00, 32'h0, result);
    $display("ID reads %h", result);
    if (result !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", result, ID_VALUE));

    // Load the coefficient table, so that pixels carry known data
    $display("Loading %0d coefficient words", 128);
    for (int word = 0; word < 128; word++) begin
      access(1'b1, 8'h11, 32'(word), result);
      access(1'b1, 8'h12, table_words[word][31:0], result);
      access(1'b1, 8'h13, table_words[word][63:32], result);
      access(1'b1, 8'h14, 32'h1, result);
    end

    // Send quads and wait for their pixels
    $display("Sending %0d quads at %t", QUADS, $realtime);
    pixels = 0;
    for (int i = 0; i < QUADS; i++) begin
      @(negedge clk);
      tex_valid = 1'b1;
      tex_data = quads[i];
      count = 0;
      while (tex_ready !== 1'b1 && count < 1000) begin
        @(negedge clk);
        count++;
      end
      if (count >= 1000) fail($sformatf("quad %0d not taken", i));
      @(posedge clk);
    end
    @(negedge clk);
    tex_valid = 1'b0;
    tex_data = 'x;
    repeat (4 * SAMPLER_LATENCY) @(negedge clk);
    $display("%0d pixels received", pixels);
    if (pixels != QUADS) fail($sformatf("%0d pixels for %0d quads", pixels, QUADS));

    if (errors == 0) begin
      $display("RESET PASS: no control output unknown after both resets");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
