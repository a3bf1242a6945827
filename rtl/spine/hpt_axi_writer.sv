// AXI4 writer of staged lines into the host ring, with REC_HEAD, error stop and restart.
module hpt_axi_writer (
  input  logic         clk,
  input  logic         rst_n,

  // REGISTER COPIES
  input  logic         cfg_valid,
  input  logic [63:6]  cfg_base,
  input  logic [24:0]  cfg_size,
  input  logic [23:0]  cfg_tail,
  input  logic [23:0]  cfg_head,

  // CONTROL
  input  logic         stop,                 // BIST mode: issue nothing new
  input  logic         error_clear,
  input  logic         flush,
  input  logic         open_half,
  output logic [6:0]   flush_lines,          // lines discarded by a flush
  output logic         line_lost,            // a response counted in REC_LOST_LINES
  output logic         idle,

  // STAGING
  input  logic [6:0]   write_line,           // lines before it are complete
  output logic [6:0]   issue_line,           // next line to issue

  // HARVEST
  input  logic         harvest_busy,
  input  logic         close_valid,
  input  logic [6:0]   close_line,           // held until the next harvest closes
  output logic         harvest_line_done,
  output logic         harvest_abort,        // the running harvest ends with harvest_error

  // AXI AW AND B
  output logic         axi_awvalid,
  output logic [63:0]  axi_awaddr,
  input  logic         axi_awready,
  input  logic         axi_bvalid,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_bready,

  // STATUS
  output logic         axi_error,
  output logic [23:0]  head,
  output logic         head_valid
);

  // RESPONSE REGISTER
  logic response;
  logic response_okay;

  assign axi_bready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= 1'b0;
    end else begin
      response <= axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    response_okay <= axi_bresp == 2'b00 && axi_bid == 4'd0;
  end

  // WRITER STATE
  // Drain holds the writer from a ring reset, a core reset or an error
  // until every issued burst has its response. Those responses never
  // move REC_HEAD and are counted as lost lines. The writer then starts
  // again at REC_HEAD, taken from the bank after a reset.
  logic        drain;
  logic        reload;
  logic        restart;
  logic        fault;
  logic [23:0] outstanding;                  // bursts issued a cycle ago or earlier, without a response
  logic [23:0] start_head;
  logic        awvalid;

  assign restart    = drain && !axi_error && cfg_valid && outstanding == '0 && !awvalid;
  assign fault      = response && !drain && !response_okay;
  assign line_lost  = response && (drain || !response_okay);
  assign start_head = reload ? cfg_head : head;
  assign head_valid = !reload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain     <= 1'b1;
      reload    <= 1'b1;
      axi_error <= 1'b0;
    end else begin
      drain     <= !cfg_valid || fault || (drain && !restart);
      reload    <= !cfg_valid || (reload && !restart);
      axi_error <= fault || (axi_error && !error_clear);
    end
  end

  // ISSUE
  logic [63:6] awaddr;
  logic [23:0] index;
  logic [23:0] index_next;
  logic        can_issue;
  logic        issue;
  logic        issued;

  assign index_next  = step(index, cfg_size[23:0]);
  assign can_issue   = !drain && !stop && cfg_size != '0 && cfg_valid
                       && index_next != cfg_tail && issue_line != write_line;
  assign issue       = can_issue && (!awvalid || axi_awready);
  assign axi_awvalid = awvalid && rst_n;
  assign axi_awaddr  = {awaddr, 6'd0};
  assign idle        = !awvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid     <= 1'b0;
      issued      <= 1'b0;
      outstanding <= '0;
      issue_line  <= '0;
    end else begin
      awvalid     <= issue || (awvalid && !axi_awready);
      issued      <= issue;
      outstanding <= outstanding + 24'(issued) - 24'(response);
      if (flush) begin
        issue_line <= write_line;
      end else begin
        issue_line <= issue_line + 7'(issue);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      index <= start_head;
    end else if (issue) begin
      index <= index_next;
    end
    if (issue) begin
      awaddr <= cfg_base + 58'(index);
    end
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (restart) begin
      head <= start_head;
    end else if (response && !drain && response_okay) begin
      head <= step(head, cfg_size[23:0]);
    end
  end

  // HARVEST END
  // The closing line is found by the number of responses due ahead of it,
  // loaded from the outstanding count a cycle after its address is issued.
  // Its own response ends the harvest, with harvest_error if it comes in a
  // drain. Other responses in a drain leave the harvest running, and an
  // error response ends it at once.
  logic        target_wait;
  logic        target_load;
  logic        target_sent;
  logic [23:0] target_ahead;                 // responses due before the closing line's, counting response_late
  logic        target_response;
  logic        response_late;
  logic        capture;

  assign capture           = issue && (close_valid || target_wait) && issue_line == close_line;
  assign target_response   = response && target_sent && target_ahead == 24'(response_late);
  assign harvest_line_done = target_response && !drain && response_okay;
  assign harvest_abort     = fault || (target_response && drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_wait   <= 1'b0;
      target_load   <= 1'b0;
      target_sent   <= 1'b0;
      response_late <= 1'b0;
    end else begin
      target_wait   <= harvest_busy && !capture && (close_valid || target_wait);
      target_load   <= harvest_busy && capture;
      target_sent   <= harvest_busy && !target_response && (target_load || target_sent);
      response_late <= response;
    end
  end

  // The count takes each response a cycle late, from a register of its
  // own, so the response flop and the outstanding adder keep their load.
  always_ff @(posedge clk) begin
    if (target_load) begin
      target_ahead <= outstanding;
    end else begin
      target_ahead <= target_ahead - 24'(response_late);
    end
  end

  // BIST FLUSH
  assign flush_lines = flush ? write_line - issue_line + 7'(open_half) : '0;

  // A size of 2^24 has zero low bits and wraps through the adder's own
  // overflow.
  function automatic logic [23:0] step(logic [23:0] value, logic [23:0] size);
    logic [23:0] sum;
    sum = value + 24'd1;
    return (sum == size) ? 24'd0 : sum;
  endfunction

endmodule
