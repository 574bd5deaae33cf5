// Register block

module sampler_register_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ack_reset_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    RELEASE,
    WITHDRAW
  } state_t;

  state_t      state;
  logic        acknowledge_synchronized;
  logic        request_q;
  logic        ack_q;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [31:0] read_data;
  logic        start;
  logic        answer;
  logic [1:0]  quiet;

  // Synchronize the core acknowledge
  synchronizer #(.WIDTH(1)) u_acknowledge_synchronizer (
    .clk(clk),
    .in (acknowledge),
    .out(acknowledge_synchronized)
  );

  // Start a transfer only once the previous acknowledge has fallen
  assign start = (state == IDLE) & reg_req & ~acknowledge_synchronized;

  // Answer a held request when its acknowledge arrives
  assign answer = (state == PENDING) & reg_req & acknowledge_synchronized;

  // Step the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      ack_q <= answer;
      case (state)
        IDLE: begin
          if (start) begin
            request_q <= 1'b1;
            state <= PENDING;
          end
        end
        PENDING: begin
          if (answer) begin
            request_q <= 1'b0;
            state <= RELEASE;
          end else if (!reg_req) begin
            request_q <= 1'b0;
            quiet <= 2'd0;
            state <= WITHDRAW;
          end
        end
        RELEASE: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end
        default: begin
          // Wait until the acknowledge has been low for three edges, so that an acknowledge the core raised
          // just before it saw the withdrawal can no longer answer the next request
          if (acknowledge_synchronized) begin
            quiet <= 2'd0;
          end else if (quiet == 2'd2) begin
            state <= IDLE;
          end else begin
            quiet <= quiet + 2'd1;
          end
        end
      endcase
    end
  end

  // Hold the operands for the core while the request is up
  always_ff @(posedge clk) begin
    if (start) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_data <= reg_wdata;
    end
  end

  // Load the read data when the acknowledge of a read arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (answer && !held_write) begin
      read_data <= acknowledge_data;
    end
  end

  assign request = request_q;
  assign request_write = held_write;
  assign request_address = held_address;
  assign request_data = held_data;
  // Gate with the synchronized reset alone, so that no path runs from a pin to reg_ack
  assign reg_ack = ack_q & ack_reset_n;
  assign reg_rdata = read_data;

endmodule
