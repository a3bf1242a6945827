// One way RAM with its BIST collar, read data registered at the collar.
module hpt_way_ram (
  input  logic        clk,
  input  logic        rst_n,

  // functional ports
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,        // registered at the collar
  output logic        read_parity_bad,  // registered with read_data
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  // BIST, registered copies
  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_invert,
  output logic        bist_fail
);

  logic        ram_read_enable;
  logic [6:0]  ram_read_address;
  logic [63:0] ram_read_data;
  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;

  // BIST operation registered at the collar
  logic       test_write;
  logic       test_read;
  logic [6:0] test_address;
  logic [1:0] test_pair;

  // read check
  logic       check_valid;
  logic       check_valid_late;
  logic [1:0] check_pair;
  logic [1:0] check_pair_late;
  logic       check_odd_fail;
  logic       check_even_fail;

  // BACKGROUND
  // Every background repeats a two-bit pair (odd bit, even bit) over the word.
  function automatic logic [1:0] background_pair(input logic [1:0] pattern, input logic odd_address,
                                                 input logic invert);
    logic [1:0] pair;
    case (pattern)
      2'd0:    pair = 2'b00;
      2'd1:    pair = odd_address ? 2'b01 : 2'b10;
      2'd2:    pair = odd_address ? 2'b11 : 2'b00;
      default: pair = 2'b10;
    endcase
    return pair ^ {2{invert}};
  endfunction

  // BIST OPERATION
  // The operation is registered once more at the macro, so that in BIST mode every RAM input comes from a
  // register through the collar mux alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_write <= 1'b0;
      test_read  <= 1'b0;
    end else begin
      test_write <= bist_write;
      test_read  <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    test_address <= bist_address;
    test_pair    <= background_pair(bist_pattern, bist_address[0], bist_invert);
  end

  // COLLAR MUX
  assign ram_read_enable   = bist_mode ? test_read : read_enable;
  assign ram_read_address  = bist_mode ? test_address : read_address;
  assign ram_write_enable  = bist_mode ? test_write : write_enable;
  assign ram_write_address = bist_mode ? test_address : write_address;
  assign ram_write_data    = bist_mode ? {32{test_pair}} : write_data;

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (ram_read_enable),
    .raddr_in  (ram_read_address),
    .rdata_out (ram_read_data),
    .wclk      (clk),
    .wen_in    (ram_write_enable),
    .waddr_in  (ram_write_address),
    .wdata_in  (ram_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_data       <= ram_read_data;
    read_parity_bad <= ^ram_read_data;
  end

  // BIST COMPARE
  // The word read at edge n leaves the RAM after n and is in read_data from n+1, so the expected pair
  // follows the read by two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid      <= 1'b0;
      check_valid_late <= 1'b0;
    end else begin
      check_valid      <= bist_mode & test_read;
      check_valid_late <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_pair      <= test_pair;
    check_pair_late <= check_pair;
  end

  always_comb begin
    check_odd_fail  = 1'b0;
    check_even_fail = 1'b0;
    for (int i = 0; i < 32; i++) begin
      check_odd_fail  = check_odd_fail | (read_data[2*i+1] ^ check_pair_late[1]);
      check_even_fail = check_even_fail | (read_data[2*i] ^ check_pair_late[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_valid_late & (check_odd_fail | check_even_fail)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
