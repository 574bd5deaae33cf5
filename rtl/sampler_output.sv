// Output skid buffer and advance control

module sampler_output
  import sampler_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 pixel_valid,
  input  logic [STORED_PIXEL_WIDTH-1:0] pixel_data,
  output logic                 advance,
  output logic                 pix_valid,
  input  logic                 pix_ready,
  output logic [STORED_PIXEL_WIDTH-1:0] pix_data
);

  localparam int ENTRIES = 6;
  localparam int SLOTS = ENTRIES + 1;

  // The advance register loads at edge D from the occupancy of the cycle
  // before D. Each consumer holds the advance of one edge earlier, so two
  // more pixels arrive, at D and at D+1, after the advance register has
  // fallen, and a third arrives if it stays high. Keep advance high only
  // while three of the seven slots (six entries and the output register)
  // are free. The six entries then fill exactly and never overflow.
  localparam int ARRIVALS_AFTER_DECISION = 3;
  localparam int ADVANCE_LIMIT = SLOTS - ARRIVALS_AFTER_DECISION;

  logic                 advance_q;
  logic                 capture_advance;
  logic                 output_valid;
  logic [STORED_PIXEL_WIDTH-1:0] output_data;
  logic [STORED_PIXEL_WIDTH-1:0] entry_data [ENTRIES];
  logic [ENTRIES-1:0]   write_select;
  logic [ENTRIES-1:0]   read_select;
  logic [2:0]           count;
  logic [3:0]           occupancy;
  logic                 arrival;
  logic                 output_free;
  logic                 buffer_empty;
  logic                 buffer_filled;
  logic                 output_load;
  logic                 push;
  logic                 pop;
  logic [2:0]           count_up;
  logic [2:0]           count_down;
  logic [2:0]           count_next;
  logic [STORED_PIXEL_WIDTH-1:0] oldest_data;
  logic [STORED_PIXEL_WIDTH-1:0] output_next;
  logic                 output_clk;
  logic [ENTRIES-1:0]   entry_load;
  logic [ENTRIES-1:0]   entry_clk;

  // Compute advance from the registered occupancy
  assign occupancy = {1'b0, count} + {3'b000, output_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= 1'b1;
    end else begin
      advance_q <= occupancy <= 4'(ADVANCE_LIMIT);
    end
  end

  assign advance = advance_q;

  // Take a filter pixel only at the edges where the filter advances
  always_ff @(posedge clk) begin
    capture_advance <= advance_q;
  end

  assign arrival = pixel_valid & capture_advance;

  // Decide the moves of this cycle
  assign output_free = ~output_valid | pix_ready;
  assign buffer_empty = count == 3'd0;
  assign output_load = output_free & (arrival | ~buffer_empty);
  assign pop = output_free & ~buffer_empty;
  assign push = arrival & ~(output_free & buffer_empty);

  // Select the next count late with pix_ready, from candidates built early
  assign count_up = count + 3'd1;
  assign count_down = count - 3'd1;

  always_comb begin
    if (output_free) begin
      count_next = (arrival | buffer_empty) ? count : count_down;
    end else begin
      count_next = arrival ? count_up : count;
    end
  end

  // Keep the pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      count <= '0;
      output_valid <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      count <= count_next;
      if (output_free) begin
        output_valid <= arrival | ~buffer_empty;
      end
    end
  end

  // Write the buffer entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [STORED_PIXEL_WIDTH-1:0] data_q;

    assign entry_load[index] = push & write_select[index];

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_load[index]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      data_q <= pixel_data;
    end

    assign entry_data[index] = data_q;
  end

  // Select the oldest entry
  always_comb begin
    oldest_data = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      oldest_data = oldest_data | (entry_data[index] & {STORED_PIXEL_WIDTH{read_select[index]}});
    end
  end

  // Keep a copy of the count's empty flag for the wide output multiplexer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_filled <= 1'b0;
    end else begin
      buffer_filled <= count_next != 3'd0;
    end
  end

  // Load the output register from the oldest entry, or straight from the filter
  assign output_next = buffer_filled ? oldest_data : pixel_data;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= output_next;
  end

  assign pix_valid = output_valid;
  assign pix_data = output_data;

endmodule
