// Slice input register (S1) for the snoop and the page-to-set hash.
module hpt_slice_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        snoop_valid,
  input  logic [31:2] snoop_address,
  input  logic        ready,

  output logic        s1_valid,
  output logic [25:0] s1_page,
  output logic [3:0]  s1_segment,
  output logic [6:0]  s1_set
);

  logic        valid_q;
  logic [31:2] address_q;
  logic [18:0] tag;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= snoop_address;
  end

  // HASH
  // The set folds the whole tag into the low page bits, so the page can be rebuilt from set and tag.
  assign s1_valid   = valid_q & ready;
  assign s1_page    = address_q[31:6];
  assign s1_segment = address_q[5:2];
  assign tag        = address_q[31:13];
  assign s1_set     = address_q[12:6] ^ tag[6:0] ^ tag[13:7] ^ {2'b00, tag[18:14]};

endmodule
