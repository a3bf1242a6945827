// Register ring stop, ring-clock register bank and its crossings to the core clock.
module hpt_regs
  import hpt_pkg::*;
(
  // RING DOMAIN
  input  logic             ring_clk,
  input  logic             ring_rst_n,           // synchronized ring reset
  input  logic             ring_in_valid,
  input  logic             ring_in_write,
  input  logic [15:0]      ring_in_addr,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic             ring_out_write,
  output logic [15:0]      ring_out_addr,
  output logic [31:0]      ring_out_data,

  // CORE DOMAIN
  input  logic             clk,
  input  logic             rst_n,                // synchronized core reset
  output logic             ring_in_reset,
  output logic             cfg_valid,
  output logic             cfg_enable,
  output logic [63:6]      cfg_base,
  output logic [24:0]      cfg_size,
  output logic [23:0]      cfg_tail,
  output logic [23:0]      cfg_head,
  output logic             cmd_harvest,
  output logic             cmd_parity_inject,
  output logic             cmd_error_clear,
  input  logic             st_ready,
  input  logic             st_harvest_busy,
  input  logic             st_harvest_done,
  input  logic             st_harvest_refused,
  input  logic             st_harvest_error,
  input  logic             st_axi_error,
  input  logic             st_bist_active,
  input  logic [3:0]       st_epoch,
  input  logic [23:0]      st_head,
  input  logic             st_head_valid,
  input  logic [3:0][15:0] st_lost_count,
  input  logic [3:0][15:0] st_parity_count,
  input  logic [23:0]      st_lost_lines,
  input  logic [19:0]      st_bist_status
);

  localparam int CMD_W    = 4;
  localparam int CONFIG_W = 1 + 58 + 25 + 24 + 24 + 3 * CMD_W;
  localparam int STATUS_W = 7 + 4 + 24 + 1 + 64 + 64 + 24 + 20;

  // LINK STATE
  // A reset of either side closes the link on both sides through a reset
  // handshake. The notice flop stays set until the other side has echoed
  // it, so even a short reset is seen there, and a side reopens only after
  // the other side has seen the release.
  logic core_down;
  logic core_down_ring;
  logic core_down_echo;
  logic core_down_prev;
  logic ring_down;
  logic ring_down_core;
  logic ring_down_echo;
  logic core_closed;
  logic ring_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_down <= 1'b1;
    end else if (core_down_echo) begin
      core_down <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_down <= 1'b1;
    end else if (ring_down_echo) begin
      ring_down <= 1'b0;
    end
  end

  hpt_sync u_core_down_sync (
    .clk      (ring_clk),
    .data_in  (core_down),
    .data_out (core_down_ring)
  );

  hpt_sync u_core_echo_sync (
    .clk      (clk),
    .data_in  (core_down_ring),
    .data_out (core_down_echo)
  );

  hpt_sync u_ring_down_sync (
    .clk      (clk),
    .data_in  (ring_down),
    .data_out (ring_down_core)
  );

  hpt_sync u_ring_echo_sync (
    .clk      (ring_clk),
    .data_in  (ring_down_core),
    .data_out (ring_down_echo)
  );

  assign core_closed   = !rst_n || core_down || core_down_echo || ring_down_core;
  assign ring_closed   = !ring_rst_n || ring_down || ring_down_echo || core_down_ring;
  assign ring_in_reset = ring_down_core;

  // RING STOP
  logic        stage1_valid;
  logic        stage1_write;
  logic [15:0] stage1_addr;
  logic [31:0] stage1_data;
  logic        stage2_valid;
  logic        stage1_own;
  logic [5:0]  reg_index;
  logic        bank_write;
  logic [31:0] read_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= ring_in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    stage1_write   <= ring_in_write;
    stage1_addr    <= ring_in_addr;
    stage1_data    <= ring_in_data;
    ring_out_write <= stage1_write;
    ring_out_addr  <= stage1_addr;
    ring_out_data  <= (stage1_own && !stage1_write) ? read_data : stage1_data;
  end

  assign stage1_own     = stage1_addr[15:6] == RING_STOP;
  assign reg_index      = stage1_addr[5:0];
  assign bank_write     = stage1_valid && stage1_write && stage1_own;
  assign ring_out_valid = stage2_valid && ring_rst_n;

  // BANK
  logic              enable;
  logic [31:6]       base_lo;
  logic [31:0]       base_hi;
  logic [24:0]       size;
  logic [23:0]       tail;
  logic [23:0]       head;
  logic [CMD_W-1:0]  pending_harvest;
  logic [CMD_W-1:0]  pending_parity;
  logic [CMD_W-1:0]  pending_error_clear;
  logic              core_reset_seen;
  logic              ctrl_write;
  logic              core_reset_start;

  assign ctrl_write       = bank_write && reg_index == REG_CTRL;
  assign core_reset_start = core_down_ring && !core_down_prev;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable  <= 1'b0;
      base_lo <= '0;
      base_hi <= '0;
      size    <= '0;
      tail    <= '0;
    end else if (bank_write) begin
      case (reg_index)
        REG_CTRL:    enable  <= stage1_data[0];
        REG_BASE_LO: base_lo <= stage1_data[31:6];
        REG_BASE_HI: base_hi <= stage1_data;
        REG_SIZE:    size    <= (stage1_data[31:24] != '0) ? 25'h100_0000 : {1'b0, stage1_data[23:0]};
        REG_TAIL:    tail    <= stage1_data[23:0];
        default:     ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    core_down_prev <= core_down_ring;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_reset_seen <= 1'b0;
    end else if (core_reset_start) begin
      core_reset_seen <= 1'b1;
    end else if (ctrl_write && stage1_data[3]) begin
      core_reset_seen <= 1'b0;
    end
  end

  // COMMANDS
  // Each ring write of a command bit adds one to its pending count. A
  // transfer carries the counts, and its acknowledge takes them off, so
  // every write gives exactly one pulse in the core domain. Commands are
  // dropped while the core side is in reset or reconnecting.
  logic                config_done;
  logic [CONFIG_W-1:0] config_data;
  logic [CONFIG_W-1:0] config_held;
  logic [CMD_W-1:0]    carried_harvest;
  logic [CMD_W-1:0]    carried_parity;
  logic [CMD_W-1:0]    carried_error_clear;
  logic [23:0]         held_head;
  logic [23:0]         held_tail;
  logic [24:0]         held_size;
  logic [63:6]         held_base;
  logic                held_enable;

  assign {carried_error_clear, carried_parity, carried_harvest,
          held_head, held_tail, held_size, held_base, held_enable} = config_held;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || core_down_ring) begin
      pending_harvest     <= '0;
      pending_parity      <= '0;
      pending_error_clear <= '0;
    end else begin
      pending_harvest     <= pending_harvest - (config_done ? carried_harvest : '0)
                             + CMD_W'(ctrl_write && stage1_data[1]);
      pending_parity      <= pending_parity - (config_done ? carried_parity : '0)
                             + CMD_W'(ctrl_write && stage1_data[2]);
      pending_error_clear <= pending_error_clear - (config_done ? carried_error_clear : '0)
                             + CMD_W'(ctrl_write && stage1_data[3]);
    end
  end

  // CONFIGURATION CROSSING
  logic config_update;

  assign config_data = {pending_error_clear, pending_parity, pending_harvest,
                        head, tail, size, base_hi, base_lo, enable};

  hpt_cdc_handshake #(
    .WIDTH (CONFIG_W)
  ) u_config_xfer (
    .src_clk    (ring_clk),
    .src_clear  (ring_closed),
    .src_data   (config_data),
    .src_done   (config_done),
    .held_data  (config_held),
    .dst_clk    (clk),
    .dst_clear  (core_closed),
    .dst_update (config_update)
  );

  // CORE COPIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_base   <= '0;
      cfg_size   <= '0;
      cfg_tail   <= '0;
      cfg_head   <= '0;
    end else if (config_update) begin
      cfg_enable <= held_enable;
      cfg_base   <= held_base;
      cfg_size   <= held_size;
      cfg_tail   <= held_tail;
      cfg_head   <= held_head;
    end
  end

  always_ff @(posedge clk) begin
    if (core_closed) begin
      cfg_valid <= 1'b0;
    end else if (config_update) begin
      cfg_valid <= 1'b1;
    end
  end

  // COMMAND PULSES
  // Pulses of one command are a cycle apart, so each is a single-cycle
  // pulse. Different commands can pulse in the same cycle.
  logic [CMD_W-1:0] count_harvest;
  logic [CMD_W-1:0] count_parity;
  logic [CMD_W-1:0] count_error_clear;
  logic             fire_harvest;
  logic             fire_parity;
  logic             fire_error_clear;

  assign fire_harvest     = count_harvest != '0 && !cmd_harvest;
  assign fire_parity      = count_parity != '0 && !cmd_parity_inject;
  assign fire_error_clear = count_error_clear != '0 && !cmd_error_clear;

  always_ff @(posedge clk) begin
    if (core_closed) begin
      count_harvest     <= '0;
      count_parity      <= '0;
      count_error_clear <= '0;
      cmd_harvest       <= 1'b0;
      cmd_parity_inject <= 1'b0;
      cmd_error_clear   <= 1'b0;
    end else begin
      count_harvest     <= count_harvest - CMD_W'(fire_harvest)
                           + (config_update ? carried_harvest : '0);
      count_parity      <= count_parity - CMD_W'(fire_parity)
                           + (config_update ? carried_parity : '0);
      count_error_clear <= count_error_clear - CMD_W'(fire_error_clear)
                           + (config_update ? carried_error_clear : '0);
      cmd_harvest       <= fire_harvest;
      cmd_parity_inject <= fire_parity;
      cmd_error_clear   <= fire_error_clear;
    end
  end

  // STATUS CROSSING
  // The bank takes a head only from a core side that has reloaded its
  // copies since the last reset of either side.
  logic [STATUS_W-1:0] status_data;
  logic [STATUS_W-1:0] status_held;
  logic                status_update;
  logic [19:0]         held_bist_status;
  logic [23:0]         held_lost_lines;
  logic [3:0][15:0]    held_parity;
  logic [3:0][15:0]    held_lost;
  logic                held_head_valid;
  logic [23:0]         held_status_head;
  logic [3:0]          held_epoch;
  logic [5:0]          held_flags;
  logic                held_ready;

  assign status_data = {st_bist_status, st_lost_lines, st_parity_count, st_lost_count,
                        st_head_valid && cfg_valid, st_head, st_epoch,
                        st_bist_active, st_axi_error, st_harvest_error, st_harvest_refused,
                        st_harvest_done, st_harvest_busy, st_ready};

  hpt_cdc_handshake #(
    .WIDTH (STATUS_W)
  ) u_status_xfer (
    .src_clk    (clk),
    .src_clear  (core_closed),
    .src_data   (status_data),
    .src_done   (),
    .held_data  (status_held),
    .dst_clk    (ring_clk),
    .dst_clear  (ring_closed),
    .dst_update (status_update)
  );

  assign {held_bist_status, held_lost_lines, held_parity, held_lost, held_head_valid,
          held_status_head, held_epoch, held_flags, held_ready} = status_held;

  // RING COPIES
  logic             copy_ready;
  logic [5:0]       copy_flags;
  logic [3:0]       copy_epoch;
  logic [3:0][15:0] copy_lost;
  logic [3:0][15:0] copy_parity;
  logic [23:0]      copy_lost_lines;
  logic [19:0]      copy_bist_status;

  always_ff @(posedge ring_clk) begin
    if (ring_closed) begin
      copy_ready <= 1'b0;
    end else if (status_update) begin
      copy_ready <= held_ready;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_flags       <= '0;
      copy_epoch       <= '0;
      copy_lost        <= '0;
      copy_parity      <= '0;
      copy_lost_lines  <= '0;
      copy_bist_status <= '0;
    end else if (status_update) begin
      copy_flags       <= held_flags;
      copy_epoch       <= held_epoch;
      copy_lost        <= held_lost;
      copy_parity      <= held_parity;
      copy_lost_lines  <= held_lost_lines;
      copy_bist_status <= held_bist_status;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      head <= '0;
    end else if (status_update && held_head_valid) begin
      head <= held_status_head;
    end
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    case (reg_index)
      REG_CTRL:        read_data[0]    = enable;
      REG_STATUS:      read_data[7:0]  = {copy_flags[5], core_reset_seen, copy_flags[4:0], copy_ready};
      REG_EPOCH:       read_data[3:0]  = copy_epoch;
      REG_BASE_LO:     read_data[31:6] = base_lo;
      REG_BASE_HI:     read_data       = base_hi;
      REG_SIZE:        read_data[24:0] = size;
      REG_HEAD:        read_data[23:0] = head;
      REG_TAIL:        read_data[23:0] = tail;
      REG_LOST0:       read_data[15:0] = copy_lost[0];
      REG_LOST0 + 1:   read_data[15:0] = copy_lost[1];
      REG_LOST0 + 2:   read_data[15:0] = copy_lost[2];
      REG_LOST0 + 3:   read_data[15:0] = copy_lost[3];
      REG_PARITY0:     read_data[15:0] = copy_parity[0];
      REG_PARITY0 + 1: read_data[15:0] = copy_parity[1];
      REG_PARITY0 + 2: read_data[15:0] = copy_parity[2];
      REG_PARITY0 + 3: read_data[15:0] = copy_parity[3];
      REG_LOST_LINES:  read_data[23:0] = copy_lost_lines;
      REG_BIST_STATUS: read_data[19:0] = copy_bist_status;
      default:         ;
    endcase
  end

endmodule
