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

  // BIST, FROM REGISTERS SHARED BY BOTH RAMS
  input  logic         test_mode,
  input  logic         test_clear,
  input  logic         test_write,
  input  logic         test_read,
  input  logic [5:0]   test_addr,
  input  logic [1:0]   test_bits,        // background of the odd and the even bits
  input  logic         check,            // compare the collar register in this cycle
  input  logic [1:0]   check_bits,
  output logic         bist_fail
);

  // COLLAR MUX
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  assign ram_ce    = test_mode ? (test_write || test_read) : func_ce;
  assign ram_we    = test_mode ? test_write : func_we;
  assign ram_addr  = test_mode ? test_addr : func_addr;
  assign ram_wdata = test_mode ? {128{test_bits}} : func_wdata;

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
  logic mismatch;

  assign mismatch = (rdata ^ {128{check_bits}}) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || test_clear) begin
      bist_fail <= 1'b0;
    end else if (check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
