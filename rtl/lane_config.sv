// Lane configuration

module lane_config
  import sampler_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic                                 config_valid,
  input  logic [1:0]                           config_command,
  input  logic [6:0]                           config_address,
  input  logic [1:0]                           config_select,
  input  logic [COEFFICIENT_WIDTH-1:0]         config_data,
  input  logic [2:0]                           flag_set,
  input  logic [2:0][COEFFICIENT_WIDTH-1:0]    read_word,
  output logic [8:0][MATRIX_WIDTH-1:0]         matrix,
  output logic [2:0][OFFSET_WIDTH-1:0]         offset,
  output logic                                 coefficient_access,
  output logic                                 coefficient_write,
  output logic [6:0]                           coefficient_address,
  output logic [COEFFICIENT_WIDTH-1:0]         coefficient_data,
  output logic [COEFFICIENT_WIDTH-1:0]         config_read_data,
  output logic [2:0]                           config_status
);

  // BT.2020 matrix in register order
  localparam logic [MATRIX_WIDTH-1:0] MATRIX_RESET [9] = '{
    18'sd16384, 18'sd0,     18'sd24160,
    18'sd16384, -18'sd2696, -18'sd9361,
    18'sd16384, 18'sd30825, 18'sd0
  };

  logic                         command_valid;
  logic [1:0]                   command;
  logic [1:0]                   command_select;
  logic [6:0]                   command_address;
  logic [COEFFICIENT_WIDTH-1:0] command_data;
  logic                         command_clk;
  logic                         matrix_write;
  logic                         status_clear;
  logic [2:0]                   clear_mask;
  logic                         read_pending;
  logic [1:0]                   read_select;
  logic                         read_clk;
  logic [COEFFICIENT_WIDTH-1:0] selected_word;

  // Register the command at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      coefficient_access <= 1'b0;
      coefficient_write <= 1'b0;
    end else begin
      command_valid <= config_valid;
      coefficient_access <= config_valid & ((config_command == CONFIG_COEFFICIENT_WRITE) | (config_command == CONFIG_COEFFICIENT_READ));
      coefficient_write <= config_valid & (config_command == CONFIG_COEFFICIENT_WRITE);
    end
  end

  clock_gate u_command_gate (
    .clk        (clk),
    .enable     (config_valid),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= config_command;
    command_address <= config_address;
    command_select <= config_select;
    command_data <= config_data;
  end

  assign coefficient_address = command_address;
  assign coefficient_data = command_data;

  // Decode the command in the next cycle
  assign matrix_write = command_valid & (command == CONFIG_MATRIX_WRITE);
  assign status_clear = command_valid & (command == CONFIG_STATUS_CLEAR);
  assign clear_mask = status_clear ? command_data[2:0] : 3'b000;

  // Working matrix, one clock gate per register
  for (genvar k = 0; k < 12; k++) begin : g_register
    logic register_enable;
    logic register_clk;

    assign register_enable = ~reset_n | (matrix_write & (command_address == 7'(k)));

    clock_gate u_register_gate (
      .clk        (clk),
      .enable     (register_enable),
      .test_enable(scan_en),
      .gated_clk  (register_clk)
    );

    if (k < 9) begin : g_coefficient
      logic [MATRIX_WIDTH-1:0] coefficient;

      always_ff @(posedge register_clk) begin
        if (!reset_n) begin
          coefficient <= MATRIX_RESET[k];
        end else begin
          coefficient <= command_data[MATRIX_WIDTH-1:0];
        end
      end

      assign matrix[k] = coefficient;
    end else begin : g_offset
      logic [OFFSET_WIDTH-1:0] value;

      always_ff @(posedge register_clk) begin
        if (!reset_n) begin
          value <= '0;
        end else begin
          value <= command_data[OFFSET_WIDTH-1:0];
        end
      end

      assign offset[k-9] = value;
    end
  end

  // Sticky out-of-range flags, where a set wins over a clear at the same edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_status <= 3'b000;
    end else begin
      config_status <= flag_set | (config_status & ~clear_mask);
    end
  end

  // Select the channel one edge after the SRAM read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= command_valid & (command == CONFIG_COEFFICIENT_READ);
    end
  end

  always_ff @(posedge clk) begin
    read_select <= command_select;
  end

  always_comb begin
    case (read_select)
      2'd0:    selected_word = read_word[0];
      2'd1:    selected_word = read_word[1];
      default: selected_word = read_word[2];
    endcase
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    config_read_data <= selected_word;
  end

endmodule
