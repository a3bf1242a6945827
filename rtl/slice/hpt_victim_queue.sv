// Victim queue of records in flops, first in first out.
module hpt_victim_queue #(
  parameter int DEPTH = 24
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           push,
  input  logic [63:0]                    push_data,
  input  logic                           pop,
  output logic [63:0]                    head_data,
  output logic [$clog2(DEPTH+1)-1:0]     count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [63:0]          entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // STORAGE
  // Each entry has its own clock gate in place of a load multiplexer on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;

    hpt_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // The read pointer never passes DEPTH - 1, so the head is an AND-OR over the entries.
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {64{read_pointer == POINTER_W'(i)}});
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push & ~pop) begin
      count <= count + 1'b1;
    end else if (pop & ~push) begin
      count <= count - 1'b1;
    end
  end

endmodule
