// One staging RAM with its BIST collar and registered read data.
module hpt_staging_ram (
  input  logic         clk,
  input  logic         rst_n,

  // FUNCTIONAL, FROM REGISTERS
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [5:0]   func_addr,
  input  logic [255:0] func_wdata,
  input  logic         func_load,        // take the data of last cycle's read
  output logic [255:0] rdata,            // collar register

  // BIST
  input  logic         bist_mode,
  input  logic         bist_clear,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [5:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_invert,
  output logic         bist_fail
);

  // BIST INPUT REGISTERS
  // The background is reduced to the values of the even and the odd bits
  // before it is registered.
  logic       test_mode;
  logic       test_clear;
  logic       test_write;
  logic       test_read;
  logic [5:0] test_addr;
  logic       even_bit;
  logic       odd_bit;
  logic       even_next;
  logic       odd_next;

  always_comb begin
    case (bist_pattern)
      2'd0:    even_next = 1'b0;
      2'd1:    even_next = bist_addr[0];
      2'd2:    even_next = bist_addr[0];
      default: even_next = 1'b0;
    endcase
    case (bist_pattern)
      2'd0:    odd_next = 1'b0;
      2'd1:    odd_next = !bist_addr[0];
      2'd2:    odd_next = bist_addr[0];
      default: odd_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_mode  <= 1'b0;
      test_clear <= 1'b0;
      test_write <= 1'b0;
      test_read  <= 1'b0;
    end else begin
      test_mode  <= bist_mode;
      test_clear <= bist_clear;
      test_write <= bist_write;
      test_read  <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= bist_addr;
    even_bit  <= even_next ^ bist_invert;
    odd_bit   <= odd_next ^ bist_invert;
  end

  // COLLAR MUX
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  assign ram_ce    = test_mode ? (test_write || test_read) : func_ce;
  assign ram_we    = test_mode ? test_write : func_we;
  assign ram_addr  = test_mode ? test_addr : func_addr;
  assign ram_wdata = test_mode ? {128{odd_bit, even_bit}} : func_wdata;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // READ DATA REGISTER
  logic read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= ram_ce && !ram_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done && (test_mode || func_load)) begin
      rdata <= ram_rdata;
    end
  end

  // COMPARE
  // The expected bits follow the read through the RAM and the collar
  // register, two cycles.
  logic       check;
  logic       check_read;
  logic [1:0] expect_ram;
  logic [1:0] expect_check;
  logic       mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check      <= 1'b0;
    end else begin
      check_read <= test_mode && test_read;
      check      <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_ram   <= {odd_bit, even_bit};
    expect_check <= expect_ram;
  end

  assign mismatch = (rdata ^ {128{expect_check}}) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || test_clear) begin
      bist_fail <= 1'b0;
    end else if (check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
