// Register port timing bench

module register_timing_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import sampler_pkg::*;

  localparam int CFG_PERIOD = 5000;
  localparam int CFG_HALF = 2500;
  localparam int DRIVE_POINT = 1000;
  localparam int SAMPLE_POINT = 4000;
  localparam int CFG_RESET_POINT = 2000;
  localparam int CORE_RESET_POINT = 400;
  localparam int RESET_LOW = 40000;
  localparam int LEAD = 2;
  localparam int ACK_TIMEOUT = 60;
  localparam longint NEVER = 64'd1 << 40;
  localparam int ERRORS_SHOWN = 30;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h10;
  localparam logic [7:0] ADDRESS_COEF_DATA_LOW = 8'h12;
  localparam logic [31:0] ID_VALUE = 32'h4354_5332;
  localparam logic [31:0] PATTERN = 32'h5A3C_96E1;

  // Figures of the interface, as cycles from the cycle that raises reg_req to the reg_ack cycle, or as the
  // cfg_clk edge after cfg_rst_n rises at which reg_ack comes
  localparam int STATED_ACCESS = 4;
  localparam int STATED_STATUS = 8;
  localparam int STATED_WITHDRAWN = 9;
  localparam int STATED_RESET_EDGE = 6;

  localparam int FIGURE_READ = 0;
  localparam int FIGURE_WRITE = 1;
  localparam int FIGURE_BACK_TO_BACK = 2;
  localparam int FIGURE_STATUS = 3;
  localparam int FIGURE_WITHDRAWN = 4;
  localparam int FIGURE_COMMIT = 5;
  localparam int FIGURE_CFG_HELD = 6;
  localparam int FIGURE_CFG_HELD_SHORT = 7;
  localparam int FIGURE_CFG_DROPPED = 8;
  localparam int FIGURE_CFG_DROPPED_SHORT = 9;
  localparam int FIGURE_CFG_HELD_STATUS = 10;
  localparam int FIGURE_CORE = 11;
  localparam int FIGURE_CORE_SHORT = 12;
  localparam int FIGURES = 13;

  // Design ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   cfg_clk = 1'b0;
  logic                   cfg_rst_n = 1'b0;
  logic                   tex_valid = 1'b0;
  logic                   tex_ready;
  logic [TEX_WIDTH-1:0]   tex_data = '0;
  logic                   pix_valid;
  logic                   pix_ready = 1'b1;
  logic [PIX_WIDTH-1:0]   pix_data;
  logic                   reg_req = 1'b0;
  logic                   reg_ack;
  logic                   reg_write = 1'b0;
  logic [7:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic [31:0]            reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  // Run settings
  int    clk_period = 833;
  int    phases = 84;
  int    cfg_short_ps = RESET_LOW - CFG_PERIOD;
  int    core_short_ps = 0;
  int    margin_ps = 0;
  string copy_name = "sources";

  // Clock state
  longint cfg_edges = 0;
  longint clk_edges = 0;
  longint cfg_edge_time = 0;
  bit     align_pending = 0;
  int     align_phase = 0;

  // Reset state
  longint cfg_fall_edge = NEVER;
  longint cfg_rise_edge = NEVER;
  longint core_fall_edge = NEVER;
  longint core_rise_edge = NEVER;
  longint core_rise_cfg_edge = NEVER;
  bit     core_watch = 0;

  // Acknowledge edges at the crossing, and the time from each to the cfg_clk edge that first samples it
  longint acknowledge_rise_time = 0;
  longint acknowledge_fall_time = 0;
  bit     rise_open = 0;
  bit     fall_open = 0;
  int     rise_margin = -1;
  int     fall_margin = -1;
  longint fall_capture_time = -1;

  // Results
  string figure_name [FIGURES];
  string figure_stated [FIGURES];
  bit    figure_enforced [FIGURES];
  int    figure_best [FIGURES];
  int    figure_worst [FIGURES];
  int    figure_worst_phase [FIGURES];
  int    figure_trials [FIGURES];
  int    figure_breaks [FIGURES];
  int    figure_skipped [FIGURES];
  int    figure_margin [FIGURES];
  int    error_count = 0;
  int    note_count = 0;
  int    current_figure = -1;
  int    current_phase = 0;
  bit    trial_broke = 0;

  // Report a break of the interface, as an error where the figure is enforced
  function automatic void broken(string message);
    string text;
    text = $sformatf("phase %0d ps, %s: %s", current_phase,
                     current_figure < 0 ? "set-up" : figure_name[current_figure], message);
    trial_broke = 1;
    if (current_figure < 0 || figure_enforced[current_figure]) begin
      error_count++;
      if (error_count <= ERRORS_SHOWN)
        $error("%s", text);
    end else begin
      note_count++;
      if (note_count <= ERRORS_SHOWN)
        $display("note, no stated figure: %s", text);
    end
  endfunction

  function automatic void record(int figure, int value, int margin);
    if (margin >= 0 && (figure_margin[figure] < 0 || margin < figure_margin[figure]))
      figure_margin[figure] = margin;
    if (margin >= 0 && margin < margin_ps && figure_stated[figure] != "-")
      broken($sformatf("the figure %0d rests on an acknowledge edge %0d ps ahead of cfg_clk, under the %0d ps asked",
                       value, margin, margin_ps));
    figure_trials[figure]++;
    if (figure_trials[figure] == 1 || value < figure_best[figure])
      figure_best[figure] = value;
    if (figure_trials[figure] == 1 || value > figure_worst[figure]) begin
      figure_worst[figure] = value;
      figure_worst_phase[figure] = current_phase;
    end
    if (trial_broke)
      figure_breaks[figure]++;
  endfunction

  function automatic string nanoseconds(int picoseconds);
    if (picoseconds % 1000 == 0)
      return $sformatf("%0d", picoseconds / 1000);
    return $sformatf("%0d.%03d", picoseconds / 1000, picoseconds % 1000);
  endfunction

  function automatic void name_figure(int figure, string name, string stated, bit enforced);
    figure_name[figure] = name;
    figure_stated[figure] = stated;
    figure_enforced[figure] = enforced;
  endfunction

  // Clocks. The low half of a cfg_clk cycle stretches once on request, so that the edge after the next lies
  // at the phase asked for.
  always @(posedge cfg_clk) begin
    cfg_edges++;
    cfg_edge_time = $time;
  end

  always @(posedge clk)
    clk_edges++;

  always @(posedge dut.acknowledge) begin
    acknowledge_rise_time = $time;
    rise_open = 1;
  end

  always @(negedge dut.acknowledge) begin
    acknowledge_fall_time = $time;
    fall_open = 1;
  end

  always @(posedge cfg_clk) begin
    if (rise_open)
      rise_margin = int'($time - acknowledge_rise_time);
    if (fall_open) begin
      fall_margin = int'($time - acknowledge_fall_time);
      fall_capture_time = $time;
    end
    rise_open = 0;
    fall_open = 0;
  end

  task automatic run_clk();
    forever begin
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
      #(clk_period - clk_period / 2);
    end
  endtask

  task automatic run_cfg_clk();
    int low;
    #(CFG_HALF + 300);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF);
      cfg_clk = 1'b0;
      low = CFG_HALF;
      if (align_pending) begin
        low += int'(((longint'(align_phase) - longint'(($time + CFG_HALF) % clk_period)) % clk_period
                     + clk_period) % clk_period);
        align_pending = 0;
      end
      #(low);
    end
  endtask

  // Port steps
  task automatic to_drive();
    @(posedge cfg_clk);
    #(DRIVE_POINT);
  endtask

  task automatic to_sample(output bit ack, output logic [31:0] rdata);
    #(SAMPLE_POINT - DRIVE_POINT);
    if ($isunknown(reg_ack))
      broken("reg_ack unknown");
    ack = reg_ack === 1'b1;
    rdata = reg_rdata;
  endtask

  function automatic void raise(bit write, logic [7:0] address, logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endfunction

  // Lower the request and scramble the operands, which the block must no longer use
  function automatic void lower();
    reg_req = 1'b0;
    reg_write = ~reg_write;
    reg_addr = 8'hFF;
    reg_wdata = ~reg_wdata;
  endfunction

  task automatic quiet_sample();
    bit ack;
    logic [31:0] rdata;
    to_sample(ack, rdata);
    if (ack)
      broken($sformatf("reg_ack in cycle %0d with no request outstanding", cfg_edges));
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      to_drive();
      quiet_sample();
    end
  endtask

  // Lead into a trial: settle, align and stop at the drive point of the cycle that raises the request. A
  // configuration reset, if any, falls in the cycle given relative to that one.
  task automatic start_trial(input int figure, input int reset_cycle, input int reset_low, input bit drop);
    current_figure = figure;
    trial_broke = 0;
    cfg_fall_edge = NEVER;
    cfg_rise_edge = NEVER;
    idle(3);
    to_drive();
    align_phase = int'(((longint'(current_phase) - LEAD * (CFG_PERIOD % clk_period)) % clk_period + clk_period)
                       % clk_period);
    align_pending = 1;
    quiet_sample();
    to_drive();
    if (reset_low > 0)
      fork
        pulse_cfg_reset((reset_cycle + LEAD) * CFG_PERIOD + CFG_RESET_POINT - DRIVE_POINT, reset_low, drop);
      join_none
    quiet_sample();
    repeat (LEAD - 1) begin
      to_drive();
      quiet_sample();
    end
    to_drive();
    if (cfg_edge_time % clk_period != current_phase)
      $fatal(1, "bench: cfg_clk edge at phase %0d ps, aimed at %0d ps", cfg_edge_time % clk_period,
             current_phase);
  endtask

  task automatic pulse_cfg_reset(input int delay, input int low, input bit drop);
    #(delay);
    cfg_rst_n = 1'b0;
    cfg_fall_edge = cfg_edges;
    if (drop)
      lower();
    #(low);
    cfg_rst_n = 1'b1;
    cfg_rise_edge = cfg_edges;
  endtask

  task automatic pulse_core_reset(input int delay, input int low);
    #(delay);
    rst_n = 1'b0;
    core_fall_edge = clk_edges;
    core_rise_edge = NEVER;
    core_watch = 1;
    #(low);
    rst_n = 1'b1;
    core_rise_edge = clk_edges;
    core_rise_cfg_edge = cfg_edges;
    wait (clk_edges >= core_rise_edge + 7);
    core_watch = 0;
  endtask

  // Check tex_ready in the middle of each clk cycle around a core reset
  always @(posedge clk) begin
    longint edge_number;
    bit expect_low;
    #(clk_period / 2);
    edge_number = clk_edges;
    if (core_watch && edge_number > core_fall_edge) begin
      expect_low = edge_number >= core_fall_edge + 2 && edge_number < core_rise_edge + 3;
      if (tex_ready !== !expect_low)
        broken($sformatf("tex_ready %b after edge %0d after rst_n fell%s", tex_ready, edge_number - core_fall_edge,
                         core_rise_edge == NEVER ? "" : $sformatf(" (edge %0d after it rose)",
                                                                   edge_number - core_rise_edge)));
    end
  end

  // Hold an access raised at this drive point until reg_ack, then lower it in the next cycle
  task automatic hold_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             input logic [31:0] expected, output int latency, output int margin);
    longint raised;
    bit ack;
    logic [31:0] rdata;
    raise(write, address, data);
    raised = cfg_edges;
    latency = -1;
    margin = -1;
    for (int cycle = 0; cycle <= ACK_TIMEOUT; cycle++) begin
      if (cycle > 0)
        to_drive();
      to_sample(ack, rdata);
      if (ack) begin
        latency = int'(cfg_edges - raised);
        margin = rise_margin;
        break;
      end
    end
    if (latency < 0) begin
      broken($sformatf("no reg_ack within %0d cycles for the access to %h", ACK_TIMEOUT, address));
      latency = ACK_TIMEOUT + 1;
    end else if (!write && rdata !== expected)
      broken($sformatf("the read of %h returned %h, expected %h", address, rdata, expected));
    to_drive();
    lower();
    to_sample(ack, rdata);
    if (ack)
      broken("reg_ack high for a second cycle");
  endtask

  // Accesses that need no drain, STATUS writes and commits
  task automatic access_trial(input int figure, input bit write, input logic [7:0] address,
                              input logic [31:0] data, input logic [31:0] expected, output int latency);
    int margin;
    start_trial(figure, 0, 0, 0);
    hold_access(write, address, data, expected, latency, margin);
    if (figure == FIGURE_STATUS) begin
      if (latency > STATED_STATUS)
        broken($sformatf("reg_ack in cycle c+%0d, the interface states at most %0d cycles", latency,
                         STATED_STATUS));
    end else if (figure != FIGURE_COMMIT && latency != STATED_ACCESS)
      broken($sformatf("reg_ack in cycle c+%0d, the interface states c+%0d", latency, STATED_ACCESS));
    record(figure, latency, margin);
  endtask

  task automatic back_to_back_trial();
    int first;
    int latency;
    int margin;
    start_trial(FIGURE_BACK_TO_BACK, 0, 0, 0);
    hold_access(0, ADDRESS_ID, '0, ID_VALUE, first, margin);
    to_drive();
    hold_access(0, ADDRESS_COEF_DATA_LOW, '0, PATTERN, latency, margin);
    if (latency != STATED_ACCESS)
      broken($sformatf("reg_ack in cycle c+%0d, the interface states c+%0d", latency, STATED_ACCESS));
    record(FIGURE_BACK_TO_BACK, latency, margin);
  endtask

  // Withdraw a read in cycle c+withdraw_cycle and raise another read in the next cycle
  task automatic withdrawn_trial(input int withdraw_cycle, output int latency);
    bit ack;
    logic [31:0] rdata;
    int margin;
    longint withdrawn_at;
    latency = -1;
    start_trial(FIGURE_WITHDRAWN, 0, 0, 0);
    raise(0, ADDRESS_ID, '0);
    for (int cycle = 0; cycle <= withdraw_cycle; cycle++) begin
      if (cycle > 0)
        to_drive();
      if (cycle == withdraw_cycle) begin
        lower();
        withdrawn_at = $time;
      end
      to_sample(ack, rdata);
      if (ack) begin
        if (cycle < withdraw_cycle) begin
          to_drive();
          lower();
          #(SAMPLE_POINT - DRIVE_POINT);
        end
        figure_skipped[FIGURE_WITHDRAWN]++;
        return;
      end
    end
    to_drive();
    hold_access(0, ADDRESS_COEF_DATA_LOW, '0, PATTERN, latency, margin);
    if (fall_capture_time > withdrawn_at && fall_margin < margin)
      margin = fall_margin;
    if (latency > STATED_WITHDRAWN)
      broken($sformatf("withdrawn in c+%0d, the next read took %0d cycles, the interface states at most %0d",
                       withdraw_cycle, latency, STATED_WITHDRAWN));
    record(FIGURE_WITHDRAWN, latency, margin);
  endtask

  // An access held through a configuration reset that falls in cycle c+reset_cycle
  task automatic cfg_held_trial(input int figure, input int reset_cycle, input int reset_low, input bit write,
                                input logic [7:0] address, input logic [31:0] data, input logic [31:0] expected);
    bit ack;
    logic [31:0] rdata;
    longint now;
    int reset_edge;
    int margin;
    bit served;
    start_trial(figure, reset_cycle, reset_low, 0);
    raise(write, address, data);
    served = 0;
    reset_edge = -1;
    margin = -1;
    for (int cycle = 0; !served; cycle++) begin
      if (cycle > 0)
        to_drive();
      to_sample(ack, rdata);
      now = cfg_edges;
      if (ack) begin
        if (now < cfg_fall_edge + 2) begin
          figure_skipped[figure]++;
          to_drive();
          lower();
          #(SAMPLE_POINT - DRIVE_POINT);
          wait (cfg_rise_edge != NEVER);
          return;
        end else if (cfg_rise_edge == NEVER || now <= cfg_rise_edge) begin
          broken($sformatf("reg_ack after edge %0d after cfg_rst_n fell, while it is low", now - cfg_fall_edge));
        end else begin
          served = 1;
          reset_edge = int'(now - cfg_rise_edge);
          margin = rise_margin;
          if (figure != FIGURE_CFG_HELD_STATUS && reset_edge != STATED_RESET_EDGE)
            broken($sformatf("reset in c%s%0d, reg_ack at edge %0d after cfg_rst_n rose, the interface states the sixth",
                             reset_cycle < 0 ? "-" : "+", reset_cycle < 0 ? -reset_cycle : reset_cycle, reset_edge));
          if (write && rdata !== '0)
            broken($sformatf("reg_rdata %h on the write acknowledge after the reset, not cleared", rdata));
          if (!write && rdata !== expected)
            broken($sformatf("the held read returned %h, expected %h", rdata, expected));
        end
      end else if (now >= cfg_fall_edge + 3 && rdata !== '0)
        broken($sformatf("reg_rdata %h after edge %0d after cfg_rst_n fell, not cleared", rdata,
                         now - cfg_fall_edge));
      if (!served && cfg_rise_edge != NEVER && now - cfg_rise_edge > ACK_TIMEOUT) begin
        broken($sformatf("no reg_ack within %0d cycles after cfg_rst_n rose", ACK_TIMEOUT));
        reset_edge = ACK_TIMEOUT + 1;
        break;
      end
    end
    to_drive();
    lower();
    to_sample(ack, rdata);
    if (ack)
      broken("reg_ack high for a second cycle");
    idle(6);
    record(figure, reset_edge, margin);
  endtask

  // A commit dropped when a configuration reset falls in cycle c+reset_cycle, then a read raised in the first
  // cycle after the reset
  task automatic cfg_dropped_trial(input int figure, input int reset_cycle, input int reset_low);
    bit ack;
    logic [31:0] rdata;
    longint now;
    int reset_edge;
    int margin;
    bit next_raised;
    bit served;
    start_trial(figure, reset_cycle, reset_low, 1);
    raise(1, ADDRESS_COMMIT, 32'h1);
    next_raised = 0;
    served = 0;
    reset_edge = -1;
    margin = -1;
    for (int cycle = 0; !served; cycle++) begin
      if (cycle > 0)
        to_drive();
      now = cfg_edges;
      if (!next_raised && cfg_rise_edge != NEVER && now > cfg_rise_edge) begin
        raise(0, ADDRESS_COEF_DATA_LOW, '0);
        next_raised = 1;
      end
      to_sample(ack, rdata);
      if (ack) begin
        if (now <= cfg_fall_edge) begin
          figure_skipped[figure]++;
          wait (cfg_rise_edge != NEVER);
          idle(8);
          return;
        end else if (!next_raised) begin
          broken($sformatf("reg_ack after edge %0d after cfg_rst_n fell, for the dropped commit",
                           now - cfg_fall_edge));
        end else begin
          served = 1;
          reset_edge = int'(now - cfg_rise_edge);
          margin = rise_margin;
          if (rdata !== PATTERN)
            broken($sformatf("the read after the reset returned %h, expected %h", rdata, PATTERN));
        end
      end else if (now >= cfg_fall_edge + 3 && rdata !== '0)
        broken($sformatf("reg_rdata %h after edge %0d after cfg_rst_n fell, not cleared", rdata,
                         now - cfg_fall_edge));
      if (!served && cfg_rise_edge != NEVER && now - cfg_rise_edge > ACK_TIMEOUT) begin
        broken($sformatf("no reg_ack within %0d cycles after cfg_rst_n rose", ACK_TIMEOUT));
        reset_edge = ACK_TIMEOUT + 1;
        break;
      end
    end
    to_drive();
    lower();
    to_sample(ack, rdata);
    if (ack)
      broken("reg_ack high for a second cycle");
    idle(8);
    record(figure, reset_edge, margin);
  endtask

  // A read held through a core reset that falls clk cycle reset_cycle after the request is raised. A second read
  // follows in the cycle after the first is lowered, as the handshake allows, so that a stale acknowledge from
  // the core would answer it.
  task automatic core_trial(input int figure, input int reset_cycle, input int reset_low);
    bit ack;
    logic [31:0] rdata;
    longint raised;
    int latency;
    int offset;
    int step;
    bit lower_next;
    start_trial(figure, 0, 0, 0);
    raise(0, ADDRESS_ID, '0);
    raised = cfg_edges;
    offset = int'(((CORE_RESET_POINT - longint'($time % clk_period)) % clk_period + clk_period) % clk_period);
    core_rise_edge = NEVER;
    core_rise_cfg_edge = NEVER;
    fork
      pulse_core_reset(offset + reset_cycle * clk_period, reset_low);
    join_none
    latency = -1;
    step = 0;
    lower_next = 0;
    for (int cycle = 0; ; cycle++) begin
      if (cycle > 0)
        to_drive();
      if (lower_next) begin
        lower();
        lower_next = 0;
        step++;
      end else if (step == 1) begin
        raise(0, ADDRESS_COEF_DATA_LOW, '0);
        raised = cfg_edges;
        step = 2;
      end
      to_sample(ack, rdata);
      if (ack) begin
        if (step == 0) begin
          latency = int'(cfg_edges - raised);
          lower_next = 1;
          if (rdata !== ID_VALUE)
            broken($sformatf("the held read returned %h, expected %h", rdata, ID_VALUE));
        end else if (step == 2) begin
          lower_next = 1;
          if (rdata !== PATTERN)
            broken($sformatf("the read after the held one returned %h, expected %h", rdata, PATTERN));
        end else
          broken($sformatf("reg_ack in cycle %0d with no request outstanding", cfg_edges));
      end
      if (step == 3 && !core_watch && core_rise_cfg_edge != NEVER && cfg_edges >= core_rise_cfg_edge + 10)
        break;
      if ((step == 0 || step == 2) && cfg_edges - raised > 4 * ACK_TIMEOUT) begin
        broken($sformatf("no reg_ack within %0d cycles, with a core reset in clk cycle %0d", 4 * ACK_TIMEOUT,
                         reset_cycle));
        if (latency < 0)
          latency = 4 * ACK_TIMEOUT;
        to_drive();
        lower();
        wait (!core_watch);
        break;
      end
    end
    idle(4);
    record(figure, latency, -1);
  endtask

  // Every measurement at one phase
  task automatic sweep_phase(input int phase);
    int read;
    int latency;
    int status;
    int commit;
    int withdrawn_worst;
    int withdrawn_cycle;
    int core_cycles;
    current_phase = phase;
    access_trial(FIGURE_READ, 0, ADDRESS_ID, '0, ID_VALUE, read);
    access_trial(FIGURE_WRITE, 1, ADDRESS_COEF_DATA_LOW, PATTERN, '0, latency);
    back_to_back_trial();
    access_trial(FIGURE_STATUS, 1, ADDRESS_STATUS, 32'hFFF, '0, status);
    access_trial(FIGURE_COMMIT, 1, ADDRESS_COMMIT, 32'h1, '0, commit);
    withdrawn_worst = -1;
    withdrawn_cycle = 0;
    for (int cycle = 1; cycle < read; cycle++) begin
      withdrawn_trial(cycle, latency);
      if (latency > withdrawn_worst) begin
        withdrawn_worst = latency;
        withdrawn_cycle = cycle;
      end
    end
    for (int cycle = -LEAD; cycle <= read - 2; cycle++) begin
      cfg_held_trial(FIGURE_CFG_HELD, cycle, RESET_LOW, 0, ADDRESS_ID, '0, ID_VALUE);
      cfg_held_trial(FIGURE_CFG_HELD_SHORT, cycle, cfg_short_ps, 0, ADDRESS_ID, '0, ID_VALUE);
    end
    for (int cycle = -LEAD; cycle <= status - 2; cycle++)
      cfg_held_trial(FIGURE_CFG_HELD_STATUS, cycle, RESET_LOW, 1, ADDRESS_STATUS, 32'hFFF, '0);
    for (int cycle = 0; cycle < commit; cycle++) begin
      cfg_dropped_trial(FIGURE_CFG_DROPPED, cycle, RESET_LOW);
      cfg_dropped_trial(FIGURE_CFG_DROPPED_SHORT, cycle, cfg_short_ps);
    end
    core_cycles = (read + 1) * CFG_PERIOD / clk_period;
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      core_trial(FIGURE_CORE, cycle, RESET_LOW);
      core_trial(FIGURE_CORE_SHORT, cycle, core_short_ps);
    end
    current_figure = -1;
    $display("phase %3d ps: read c+%0d, STATUS c+%0d, commit c+%0d, after a withdrawal in c+%0d %0d cycles, %0d breaks",
             phase, read, status, commit, withdrawn_cycle, withdrawn_worst, error_count);
  endtask

  function automatic string figure_value(int figure, int value);
    if (figure_trials[figure] == 0)
      return "-";
    return $sformatf("%0d", value);
  endfunction

  // Pad a table cell to its width, text to the left and numbers to the right
  function automatic string table_cell(string text, int width, bit right);
    string padding;
    padding = "";
    for (int count = text.len(); count < width; count++)
      padding = {padding, " "};
    return right ? {" ", padding, text, " |"} : {" ", text, padding, " |"};
  endfunction

  function automatic string rule(int width);
    string line;
    line = "";
    for (int count = 0; count < width + 2; count++)
      line = {line, "-"};
    return {line, "|"};
  endfunction

  function automatic void print_table();
    string verdict;
    string worst_at;
    $display("");
    $display("Register port timing of %s at clk %0d ps and cfg_clk %0d ps, %0d phases", copy_name, clk_period,
             CFG_PERIOD, phases);
    $display("Cycles count from the cycle that raises reg_req to the reg_ack cycle, and the rows marked edge give the");
    $display("cfg_clk edge after cfg_rst_n rises at which reg_ack comes. Worst at is the first phase with the worst");
    $display("figure. Margin is the least time from the acknowledge edge that a figure rests on to the cfg_clk edge");
    $display("that first samples it, so that a figure with a small margin grows by a cycle once the flip-flops'");
    $display("delays are added. The reset rows also check that reg_ack stays low while the reset acts, that");
    $display("reg_rdata is cleared by cfg_rst_n, that the held or next request is answered once with its own data,");
    $display("and for rst_n that a read raised right after the held one gets its own data and that tex_ready is low");
    $display("from the second edge after rst_n falls to the third edge after it rises.");
    if (margin_ps > 0)
      $display("A stated figure whose margin is under %0d ps counts as broken.", margin_ps);
    $display("");
    $display({"|", table_cell("Figure", 58, 0), table_cell("Stated", 9, 0), table_cell("Best", 4, 1),
              table_cell("Worst", 5, 1), table_cell("Worst at", 8, 1), table_cell("Trials", 6, 1),
              table_cell("Breaks", 6, 1), table_cell("Margin", 7, 1), table_cell("Result", 8, 0)});
    $display({"|", rule(58), rule(9), rule(4), rule(5), rule(8), rule(6), rule(6), rule(7), rule(8)});
    for (int figure = 0; figure < FIGURES; figure++) begin
      if (figure_trials[figure] == 0)
        verdict = "NO TRIAL";
      else if (figure_breaks[figure] == 0)
        verdict = "meets";
      else
        verdict = figure_enforced[figure] ? "BREAKS" : "breaks";
      worst_at = figure_trials[figure] == 0 ? "-" : $sformatf("%0d ps", figure_worst_phase[figure]);
      $display({"|", table_cell(figure_name[figure], 58, 0), table_cell(figure_stated[figure], 9, 0),
                table_cell(figure_value(figure, figure_best[figure]), 4, 1),
                table_cell(figure_value(figure, figure_worst[figure]), 5, 1), table_cell(worst_at, 8, 1),
                table_cell($sformatf("%0d", figure_trials[figure]), 6, 1),
                table_cell($sformatf("%0d", figure_breaks[figure]), 6, 1),
                table_cell(figure_margin[figure] < 0 ? "-" : $sformatf("%0d ps", figure_margin[figure]), 7, 1),
                table_cell(verdict, 8, 0)});
    end
    $display("");
    for (int figure = 0; figure < FIGURES; figure++)
      if (figure_skipped[figure] > 0)
        $display("%s: %0d trials left out, answered before the reset or withdrawal took hold", figure_name[figure],
                 figure_skipped[figure]);
  endfunction

  initial begin
    int latency;
    int margin;
    void'($value$plusargs("clk_ps=%d", clk_period));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("copy=%s", copy_name));
    void'($value$plusargs("cfg_short_ps=%d", cfg_short_ps));
    core_short_ps = RESET_LOW - clk_period;
    void'($value$plusargs("core_short_ps=%d", core_short_ps));
    void'($value$plusargs("margin_ps=%d", margin_ps));
    if (clk_period < 200 || phases < 1 || cfg_short_ps < 1 || core_short_ps < 1)
      $fatal(1, "bench: clk period %0d ps, %0d phases or reset lengths out of range", clk_period, phases);

    for (int figure = 0; figure < FIGURES; figure++)
      figure_margin[figure] = -1;
    name_figure(FIGURE_READ, "read", "c+4", 1);
    name_figure(FIGURE_WRITE, "write without drain", "c+4", 1);
    name_figure(FIGURE_BACK_TO_BACK, "read raised in the cycle after the last lowered", "c+4", 1);
    name_figure(FIGURE_STATUS, "STATUS write", "at most 8", 1);
    name_figure(FIGURE_WITHDRAWN, "read raised right after a withdrawn one", "at most 9", 1);
    name_figure(FIGURE_COMMIT, "commit, idle datapath", "-", 1);
    name_figure(FIGURE_CFG_HELD, "read held through a 40 ns cfg_rst_n (edge)", "6th edge", 1);
    name_figure(FIGURE_CFG_HELD_SHORT, $sformatf("read held through a %0s ns cfg_rst_n (edge)",
                                                 nanoseconds(cfg_short_ps)), "6th edge", 0);
    name_figure(FIGURE_CFG_DROPPED, "read after a 40 ns cfg_rst_n that drops a commit (edge)", "-", 1);
    name_figure(FIGURE_CFG_DROPPED_SHORT, $sformatf("read after a %0s ns cfg_rst_n that drops a commit (edge)",
                                                    nanoseconds(cfg_short_ps)), "-", 0);
    name_figure(FIGURE_CFG_HELD_STATUS, "STATUS write held through a 40 ns cfg_rst_n (edge)", "-", 0);
    name_figure(FIGURE_CORE, "read held through a 40 ns rst_n", "-", 1);
    name_figure(FIGURE_CORE_SHORT, $sformatf("read held through a %0s ns rst_n", nanoseconds(core_short_ps)), "-",
                0);

    $display("register timing of %s: clk %0d ps, cfg_clk %0d ps, %0d phases", copy_name, clk_period, CFG_PERIOD,
             phases);
    fork
      run_clk();
      run_cfg_clk();
      begin
        #(longint'(phases) * 400_000_000 + 10_000_000);
        $fatal(1, "bench: watchdog at %0t", $time);
      end
    join_none

    // Power up with both resets held for the minimum time, then stage a known word and check ID
    #(RESET_LOW + 300);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    idle(12);
    to_drive();
    hold_access(1, ADDRESS_COEF_DATA_LOW, PATTERN, '0, latency, margin);
    to_drive();
    hold_access(0, ADDRESS_ID, '0, ID_VALUE, latency, margin);
    to_drive();
    hold_access(0, ADDRESS_COEF_DATA_LOW, '0, PATTERN, latency, margin);
    $display("reset done, ID and COEF_DATA_LOW read back");

    // Sweep the phase of cfg_clk against clk, on odd picoseconds so that no edges meet at the start of a trial
    for (int index = 0; index < phases; index++)
      sweep_phase(((index * clk_period) / phases) | 1);

    print_table();
    for (int figure = 0; figure < FIGURES; figure++)
      if (figure_trials[figure] == 0)
        broken($sformatf("no trial of %s", figure_name[figure]));
    if (error_count > 0) begin
      $display("REGISTER TIMING FAIL: %0d breaks of the interface's figures", error_count);
      $fatal(1, "%0d breaks", error_count);
    end
    $display("REGISTER TIMING PASS");
    $finish;
  end

endmodule
