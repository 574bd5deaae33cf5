// Core configuration

module sampler_config
  import sampler_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         request,
  input  logic                         request_write,
  input  logic [7:0]                   request_address,
  input  logic [31:0]                  request_data,
  output logic                         acknowledge,
  output logic [31:0]                  acknowledge_data,
  input  logic                         pipeline_busy,
  output logic                         drain,
  output logic [3:0]                   config_valid,
  output logic [1:0]                   config_command,
  output logic [6:0]                   config_address,
  output logic [1:0]                   config_select,
  output logic [COEFFICIENT_WIDTH-1:0] config_data,
  input  logic [COEFFICIENT_WIDTH-1:0] lane0_read_data,
  input  logic [COEFFICIENT_WIDTH-1:0] lane1_read_data,
  input  logic [COEFFICIENT_WIDTH-1:0] lane2_read_data,
  input  logic [COEFFICIENT_WIDTH-1:0] lane3_read_data,
  input  logic [2:0]                   lane0_status,
  input  logic [2:0]                   lane1_status,
  input  logic [2:0]                   lane2_status,
  input  logic [2:0]                   lane3_status
);

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_MATRIX = 8'h04;
  localparam logic [7:0] ADDRESS_OFFSET = 8'h0D;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h10;
  localparam logic [7:0] ADDRESS_COEF_ADDRESS = 8'h11;
  localparam logic [7:0] ADDRESS_COEF_DATA_LOW = 8'h12;
  localparam logic [7:0] ADDRESS_COEF_DATA_HIGH = 8'h13;
  localparam logic [7:0] ADDRESS_COEF_WRITE = 8'h14;
  localparam logic [7:0] ADDRESS_COEF_READ = 8'h15;
  localparam logic [7:0] ADDRESS_COEF_READ_LOW = 8'h16;
  localparam logic [7:0] ADDRESS_COEF_READ_HIGH = 8'h17;
  localparam logic [31:0] IDENTIFIER = 32'h43545331;

  // BT.2020 in register order
  localparam logic [MATRIX_WIDTH-1:0] MATRIX_RESET [9] = '{
    18'sd16384, 18'sd0, 18'sd24160,
    18'sd16384, -18'sd2696, -18'sd9361,
    18'sd16384, 18'sd30825, 18'sd0
  };

  // Commands of a commit and of a status clear
  localparam logic [3:0] COMMIT_LAST = 4'd11;
  localparam logic [3:0] STATUS_CLEAR_LAST = 4'd3;

  // Trust the busy flag from the third drain cycle. tex_ready falls one
  // edge after drain rises, so a quad can still be taken at that edge, and
  // the busy flag shows it one edge later.
  localparam logic [3:0] DRAIN_SETTLE = 4'd2;

  // Wait four cycles after the last command of every action. A lane holds
  // the read word from the fourth edge after the edge that presents
  // config_valid, counting that edge, and has applied any other command by
  // then, so the capture and the release of tex_ready come at the next edge.
  localparam logic [3:0] LANE_SETTLE_LAST = 4'd3;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    DRAIN,
    ISSUE,
    SETTLE,
    ACKNOWLEDGE
  } state_t;

  state_t                       state;
  logic                         request_synchronized;
  logic                         start;
  logic                         copy_clk;
  logic                         copy_write;
  logic [7:0]                   copy_address;
  logic [31:0]                  copy_data;
  logic                         live;
  logic                         write_access;
  logic                         read_access;
  logic                         drain_action;
  logic                         status_clear;
  logic [1:0]                   action_next;
  logic [1:0]                   action;
  logic [3:0]                   step;
  logic [3:0]                   last_step_next;
  logic [3:0]                   last_step;
  logic                         drained;
  logic                         issue_done;
  logic                         settled;
  logic                         ack_q;
  logic                         drain_q;
  logic [MATRIX_WIDTH-1:0]      shadow_matrix [9];
  logic [OFFSET_WIDTH-1:0]      shadow_offset [3];
  logic [11:0]                  shadow_write;
  logic [11:0]                  shadow_enable;
  logic [11:0]                  shadow_clk;
  logic [6:0]                   coef_word;
  logic [1:0]                   coef_lane;
  logic [1:0]                   coef_channel;
  logic [31:0]                  coef_data_low;
  logic [31:0]                  coef_data_high;
  logic [31:0]                  coef_read_low;
  logic [31:0]                  coef_read_high;
  logic [2:0]                   staging_write;
  logic [2:0]                   staging_clk;
  logic                         read_capture;
  logic                         read_capture_clk;
  logic [COEFFICIENT_WIDTH-1:0] read_word;
  logic                         hold_load;
  logic                         hold_clk;
  logic [31:0]                  read_value;
  logic [31:0]                  hold_data;
  logic                         issue;
  logic                         bus_clk;
  logic [3:0]                   lane_mask;
  logic [COEFFICIENT_WIDTH-1:0] shadow_value;
  logic [2:0]                   clear_mask;
  logic [COEFFICIENT_WIDTH-1:0] bus_data_next;
  logic [1:0]                   bus_command;
  logic [6:0]                   bus_address;
  logic [1:0]                   bus_select;
  logic [COEFFICIENT_WIDTH-1:0] bus_data;
  logic [3:0]                   bus_valid;

  // Synchronize the request
  synchronizer #(.WIDTH(1)) u_request_synchronizer (
    .clk(clk),
    .in (request),
    .out(request_synchronized)
  );

  // Copy the held operands at the synchronized rise of the request
  assign start = (state == IDLE) & request_synchronized;

  clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_write <= request_write;
    copy_address <= request_address;
    copy_data <= request_data;
  end

  // Decode the copied access
  assign live = (state == DECODE) & request_synchronized;
  assign write_access = live & copy_write;
  assign read_access = live & ~copy_write;
  assign drain_action = (copy_address == ADDRESS_COMMIT) | (copy_address == ADDRESS_COEF_WRITE) | (copy_address == ADDRESS_COEF_READ);
  assign status_clear = copy_address == ADDRESS_STATUS;

  always_comb begin
    case (copy_address)
      ADDRESS_COEF_WRITE: action_next = CONFIG_COEFFICIENT_WRITE;
      ADDRESS_COEF_READ: action_next = CONFIG_COEFFICIENT_READ;
      ADDRESS_STATUS: action_next = CONFIG_STATUS_CLEAR;
      default: action_next = CONFIG_MATRIX_WRITE;
    endcase
  end

  always_comb begin
    case (action_next)
      CONFIG_MATRIX_WRITE: last_step_next = COMMIT_LAST;
      CONFIG_STATUS_CLEAR: last_step_next = STATUS_CLEAR_LAST;
      default: last_step_next = 4'd0;
    endcase
  end

  assign drained = (step == DRAIN_SETTLE) & ~pipeline_busy;
  assign issue_done = step == last_step;
  assign settled = step == LANE_SETTLE_LAST;

  // Step the action, abandoning it if the request falls before it is issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_q <= 1'b0;
      drain_q <= 1'b0;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!request_synchronized) begin
            state <= IDLE;
          end else if (copy_write && drain_action) begin
            drain_q <= 1'b1;
            state <= DRAIN;
          end else if (copy_write && status_clear) begin
            state <= ISSUE;
          end else begin
            ack_q <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        DRAIN: begin
          if (!request_synchronized) begin
            drain_q <= 1'b0;
            state <= IDLE;
          end else if (drained) begin
            step <= '0;
            state <= ISSUE;
          end else if (step != DRAIN_SETTLE) begin
            step <= step + 4'd1;
          end
        end
        ISSUE: begin
          if (issue_done) begin
            step <= '0;
            state <= SETTLE;
          end else begin
            step <= step + 4'd1;
          end
        end
        SETTLE: begin
          step <= step + 4'd1;
          if (settled) begin
            drain_q <= 1'b0;
            ack_q <= request_synchronized;
            state <= request_synchronized ? ACKNOWLEDGE : IDLE;
          end
        end
        default: begin
          if (!request_synchronized) begin
            ack_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Register the command and the number of commands of the action
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      action <= action_next;
      last_step <= last_step_next;
    end
  end

  assign acknowledge = ack_q;
  assign drain = drain_q;

  // Write the shadow matrix and offsets
  for (genvar index = 0; index < 12; index++) begin : g_shadow_write
    assign shadow_write[index] = write_access & (copy_address == ADDRESS_MATRIX + 8'(index));
    assign shadow_enable[index] = shadow_write[index] | ~rst_n;

    clock_gate u_shadow_gate (
      .clk        (clk),
      .enable     (shadow_enable[index]),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk[index])
    );
  end

  for (genvar index = 0; index < 9; index++) begin : g_shadow_matrix
    logic [MATRIX_WIDTH-1:0] value_q;

    always_ff @(posedge shadow_clk[index]) begin
      if (!rst_n) begin
        value_q <= MATRIX_RESET[index];
      end else begin
        value_q <= copy_data[MATRIX_WIDTH-1:0];
      end
    end

    assign shadow_matrix[index] = value_q;
  end

  for (genvar index = 0; index < 3; index++) begin : g_shadow_offset
    logic [OFFSET_WIDTH-1:0] value_q;

    always_ff @(posedge shadow_clk[9+index]) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= copy_data[OFFSET_WIDTH-1:0];
      end
    end

    assign shadow_offset[index] = value_q;
  end

  // Write the coefficient staging registers, which keep their value through a reset
  assign staging_write[0] = write_access & (copy_address == ADDRESS_COEF_ADDRESS);
  assign staging_write[1] = write_access & (copy_address == ADDRESS_COEF_DATA_LOW);
  assign staging_write[2] = write_access & (copy_address == ADDRESS_COEF_DATA_HIGH);

  for (genvar index = 0; index < 3; index++) begin : g_staging_gate
    clock_gate u_staging_gate (
      .clk        (clk),
      .enable     (staging_write[index]),
      .test_enable(scan_en),
      .gated_clk  (staging_clk[index])
    );
  end

  always_ff @(posedge staging_clk[0]) begin
    coef_word <= copy_data[6:0];
    coef_lane <= copy_data[9:8];
    coef_channel <= copy_data[13:12];
  end

  always_ff @(posedge staging_clk[1]) begin
    coef_data_low <= copy_data;
  end

  always_ff @(posedge staging_clk[2]) begin
    coef_data_high <= copy_data;
  end

  // Capture the word of a coefficient read from the selected lane
  assign read_capture = (state == SETTLE) & settled & (action == CONFIG_COEFFICIENT_READ);

  always_comb begin
    case (coef_lane)
      2'd0: read_word = lane0_read_data;
      2'd1: read_word = lane1_read_data;
      2'd2: read_word = lane2_read_data;
      default: read_word = lane3_read_data;
    endcase
  end

  clock_gate u_read_capture_gate (
    .clk        (clk),
    .enable     (read_capture),
    .test_enable(scan_en),
    .gated_clk  (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    coef_read_low <= read_word[31:0];
    coef_read_high <= read_word[63:32];
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (copy_address)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_STATUS: read_value = {20'd0, lane3_status, lane2_status, lane1_status, lane0_status};
      ADDRESS_COEF_ADDRESS: read_value = {18'd0, coef_channel, 2'd0, coef_lane, 1'b0, coef_word};
      ADDRESS_COEF_DATA_LOW: read_value = coef_data_low;
      ADDRESS_COEF_DATA_HIGH: read_value = coef_data_high;
      ADDRESS_COEF_READ_LOW: read_value = coef_read_low;
      ADDRESS_COEF_READ_HIGH: read_value = coef_read_high;
      default: begin
        for (int index = 0; index < 9; index++) begin
          if (copy_address == ADDRESS_MATRIX + 8'(index)) begin
            read_value = 32'(signed'(shadow_matrix[index]));
          end
        end
        for (int index = 0; index < 3; index++) begin
          if (copy_address == ADDRESS_OFFSET + 8'(index)) begin
            read_value = 32'(signed'(shadow_offset[index]));
          end
        end
      end
    endcase
  end

  // Hold the read value for the register block, with no reset
  assign hold_load = read_access;

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= read_value;
  end

  assign acknowledge_data = hold_data;

  // Build the configuration command of this step
  assign issue = state == ISSUE;

  always_comb begin
    case (action)
      CONFIG_COEFFICIENT_READ: lane_mask = 4'b0001 << coef_lane;
      CONFIG_STATUS_CLEAR: lane_mask = 4'b0001 << step[1:0];
      default: lane_mask = 4'b1111;
    endcase
  end

  always_comb begin
    shadow_value = '0;
    for (int index = 0; index < 9; index++) begin
      if (step == 4'(index)) begin
        shadow_value = COEFFICIENT_WIDTH'(signed'(shadow_matrix[index]));
      end
    end
    for (int index = 0; index < 3; index++) begin
      if (step == 4'(9 + index)) begin
        shadow_value = COEFFICIENT_WIDTH'(signed'(shadow_offset[index]));
      end
    end
  end

  always_comb begin
    case (step[1:0])
      2'd0: clear_mask = copy_data[2:0];
      2'd1: clear_mask = copy_data[5:3];
      2'd2: clear_mask = copy_data[8:6];
      default: clear_mask = copy_data[11:9];
    endcase
  end

  always_comb begin
    case (action)
      CONFIG_MATRIX_WRITE: bus_data_next = shadow_value;
      CONFIG_STATUS_CLEAR: bus_data_next = {61'd0, clear_mask};
      default: bus_data_next = {coef_data_high, coef_data_low};
    endcase
  end

  // Register the configuration bus, one valid bit per lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= issue ? lane_mask : 4'b0000;
    end
  end

  clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_command <= action;
    bus_address <= (action == CONFIG_MATRIX_WRITE) ? {3'd0, step} : coef_word;
    bus_select <= coef_channel;
    bus_data <= bus_data_next;
  end

  assign config_valid = bus_valid;
  assign config_command = bus_command;
  assign config_address = bus_address;
  assign config_select = bus_select;
  assign config_data = bus_data;

endmodule
