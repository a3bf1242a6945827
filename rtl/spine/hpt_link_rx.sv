// Six-entry receive buffer of one slice link with its credit return.
module hpt_link_rx #(
  parameter int SLICE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_valid,
  input  logic [63:0] link_data,
  output logic        link_credit,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop
);

  localparam int DEPTH = hpt_pkg::LINK_CREDITS;

  logic [DEPTH-1:0][63:0] entry;
  logic [2:0]             write_slot;
  logic [2:0]             read_slot;
  logic [2:0]             count;

  // MARKER PAGE
  // The slices are copies of one block and send every marker with page 0,
  // so the slice number goes into the page's low bits here. A record of
  // count 0 is always a marker.
  logic        marker;
  logic [63:0] record;

  assign marker = link_data[hpt_pkg::REC_COUNT_LSB +: hpt_pkg::COUNT_W] == '0;

  always_comb begin
    record = link_data;
    record[hpt_pkg::REC_PAGE_LSB +: 2] = link_data[hpt_pkg::REC_PAGE_LSB +: 2] | (2'(SLICE) & {2{marker}});
  end

  // The record lands straight in the entry that the write pointer names,
  // so the entry is the spine's input register and an empty buffer adds no
  // cycle to the credit loop.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (link_valid && write_slot == 3'(i)) begin
        entry[i] <= record;
      end
    end
  end

  // POINTERS
  // The head valid is a register of its own, so the packer's selects start
  // one gate after a flop.
  logic [2:0] count_next;

  assign count_next = count + 3'(link_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      if (link_valid) begin
        write_slot <= (write_slot == 3'(DEPTH - 1)) ? 3'd0 : write_slot + 3'd1;
      end
      if (pop) begin
        read_slot <= (read_slot == 3'(DEPTH - 1)) ? 3'd0 : read_slot + 3'd1;
      end
      count      <= count_next;
      head_valid <= count_next != '0;
    end
  end

  // HEAD
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {64{read_slot == 3'(i)}});
    end
  end

  // CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= 1'b0;
    end else begin
      link_credit <= pop;
    end
  end

  // The slice holds at most six credits, so a record never meets a full
  // buffer.
  always_ff @(posedge clk) begin
    if (rst_n && link_valid) begin
      assert (count != 3'(DEPTH));
    end
  end

endmodule
