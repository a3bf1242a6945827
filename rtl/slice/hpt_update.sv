// Update pipeline of the counter cache, from the read address to the write at edge 5.
module hpt_update #(
  parameter int VICTIM_DEPTH = 28
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              bist_mode,

  // S1 snoop
  input  logic                              s1_valid,
  input  logic [25:0]                       s1_page,
  input  logic [3:0]                        s1_segment,
  input  logic [6:0]                        s1_set,

  // invalidation and sweep operations
  input  logic                              clear_valid,
  input  logic [6:0]                        clear_set,
  input  logic                              sweep_request,
  input  logic [6:0]                        sweep_set,
  output logic                              sweep_grant,
  input  logic [3:0]                        epoch,
  input  logic [3:0]                        epoch_next,
  input  logic                              harvest,
  input  logic                              parity_inject,

  // way RAMs
  output logic                              way_read_enable,
  output logic [6:0]                        way_read_address,
  input  logic [3:0][63:0]                  way_read_data,
  input  logic [3:0]                        way_read_parity_bad,
  output logic [3:0]                        way_write_enable,
  output logic [6:0]                        way_write_address,
  output logic [3:0][63:0]                  way_write_data,

  // sweep marks
  output logic                              mark_valid,
  output logic [6:0]                        mark_set,
  output logic                              sweep_busy,       // a sweep operation is in S2 or S3

  // victim queue
  input  logic [$clog2(VICTIM_DEPTH+1)-1:0] queue_count,
  output logic                              record_valid,
  output logic [63:0]                       record_data,

  // status
  output logic [1:0]                        lost,
  output logic                              parity_error
);

  import hpt_pkg::TAG_W;
  import hpt_pkg::EPOCH_W;
  import hpt_pkg::COUNT_W;
  import hpt_pkg::DIRTY_W;

  localparam int OCCUPANCY_W = $clog2(VICTIM_DEPTH + 3);

  // Entry bits 63:6, since parity is checked in S3 and bits 5:1 are always zero.
  typedef struct packed {
    logic               valid;
    logic [TAG_W-1:0]   tag;
    logic [EPOCH_W-1:0] epoch;
    logic [COUNT_W-1:0] count;
    logic [DIRTY_W-1:0] dirty;
  } entry_t;

  // S2 entry
  logic                   merge;
  logic                   s1_enter;
  logic [OCCUPANCY_W-1:0] occupancy;
  logic                   sweep_room;
  logic                   entry_valid;
  logic [6:0]             entry_set;

  // S2
  logic        s2_valid;
  logic        s2_snoop;
  logic        s2_clear;
  logic [25:0] s2_page;
  logic [3:0]  s2_segment;
  logic [6:0]  s2_set;

  // S3 inputs
  logic [TAG_W-1:0]   next_tag;
  logic [EPOCH_W-1:0] next_epoch;
  logic [DIRTY_W-1:0] next_segments;
  logic [1:0]         next_increment;
  logic               next_upper_parity;

  // S3
  logic               s3_valid;
  logic               s3_snoop;
  logic               s3_clear;
  logic [6:0]         s3_set;
  logic [TAG_W-1:0]   s3_tag;
  logic [EPOCH_W-1:0] s3_epoch;
  logic [DIRTY_W-1:0] s3_segments;
  logic [1:0]         s3_increment;
  logic               s3_upper_parity;
  logic               s3_base_parity;
  logic [3:0]         s3_match_ahead1;    // one copy per way
  logic [3:0]         s3_match_ahead2;

  // forwarding registers
  logic               ahead1_valid;
  logic [6:0]         ahead1_set;
  entry_t [3:0]       ahead1_entry;
  logic [3:0]         ahead1_bad;
  entry_t [3:0]       ahead2_entry;
  logic [3:0]         ahead2_bad;

  // S4
  logic               operation;
  logic               inject;
  entry_t [3:0]       way_entry;
  logic [3:0]         way_bad;
  logic [3:0]         live;
  logic [3:0]         same_tag;
  logic [3:0]         old;
  logic [3:0]         hit;
  logic               hit_any;
  logic [3:0]         carry;
  logic [3:0][COUNT_W-1:0] sum;
  logic [3:0][DIRTY_W-1:0] dirty_merged;
  logic [3:0]         update_parity;
  logic [3:0]         first_bad;
  logic [3:0]         first_invalid;
  logic [3:0]         first_old;
  logic [3:0]         smallest;
  logic [3:0]         victim;
  logic [3:0]         target;
  logic               need_record;
  logic               room;
  logic               drop;
  logic [3:0]         take;
  logic [3:0]         scrub;
  logic [3:0]         update_select;
  logic [3:0]         write;
  logic               push;
  entry_t             evicted;
  logic               inject_pending;

  // S4 record
  logic [TAG_W-1:0]   record_tag;
  logic [6:0]         record_set;
  logic [COUNT_W-1:0] record_count;
  logic [DIRTY_W-1:0] record_dirty;
  logic [EPOCH_W-1:0] record_epoch;

  // lowest set flag
  function automatic logic [3:0] lowest(input logic [3:0] flags);
    return flags & ~{flags[2:0] | {flags[1:0], 1'b0} | {flags[0], 2'b00}, 1'b0};
  endfunction

  // S2 ENTRY
  // Merges, snoops, invalidation and sweep share the slot that reads the way RAMs at the next edge.
  assign merge       = s1_valid & s2_valid & s2_snoop & (s1_page == s2_page);
  assign s1_enter    = s1_valid & ~merge;
  assign occupancy   = OCCUPANCY_W'(queue_count) + OCCUPANCY_W'(record_valid) + OCCUPANCY_W'(s2_valid)
                       + OCCUPANCY_W'(s3_valid);
  assign sweep_room  = occupancy < OCCUPANCY_W'(VICTIM_DEPTH);
  assign sweep_grant = sweep_request & ~s1_enter & ~clear_valid & sweep_room & ~bist_mode;
  assign entry_valid = (s1_enter | clear_valid | sweep_grant) & ~bist_mode;
  assign entry_set   = s1_enter ? s1_set : (clear_valid ? clear_set : sweep_set);

  assign way_read_enable  = s1_enter | sweep_grant;
  assign way_read_address = entry_set;

  // A sweep operation left in flight when the marker goes could act under the next harvest without the
  // queue room that it was let in with, so the marker waits for it.
  assign sweep_busy = (s2_valid & ~s2_snoop & ~s2_clear) | (s3_valid & ~s3_snoop & ~s3_clear);

  // S2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_snoop   <= s1_enter;
    s2_clear   <= clear_valid;
    s2_page    <= s1_page;
    s2_segment <= s1_segment;
    s2_set     <= entry_set;
  end

  // S3 INPUTS
  // Sweep and invalidation operations carry an all-zero entry, which is also what they write.
  assign next_tag          = s2_snoop ? s2_page[25:7] : '0;
  assign next_epoch        = s2_snoop ? epoch_next : '0;
  assign next_segments     = s2_snoop ? ((DIRTY_W'(1) << s2_segment) | (merge ? DIRTY_W'(1) << s1_segment : '0))
                                      : '0;
  assign next_increment    = s2_snoop ? (merge ? 2'd2 : 2'd1) : 2'd0;
  assign next_upper_parity = s2_snoop ^ (^next_tag) ^ (^next_epoch);

  // S3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~bist_mode;
    end
  end

  always_ff @(posedge clk) begin
    s3_snoop        <= s2_snoop;
    s3_clear        <= s2_clear;
    s3_set          <= s2_set;
    s3_tag          <= next_tag;
    s3_epoch        <= next_epoch;
    s3_segments     <= next_segments;
    s3_increment    <= next_increment;
    s3_upper_parity <= next_upper_parity;
    s3_base_parity  <= next_upper_parity ^ (^next_increment) ^ (^next_segments);
    s3_match_ahead1 <= {4{s3_valid & (s2_set == s3_set)}};
    s3_match_ahead2 <= {4{ahead1_valid & (s2_set == ahead1_set)}};
  end

  // S4 FORWARDING
  // The operation one ahead wrote after this read and the one two ahead wrote at the same edge, so their
  // results replace the RAM data when the set matches.
  for (genvar w = 0; w < 4; w++) begin : g_forward
    assign way_entry[w] = s3_match_ahead1[w] ? ahead1_entry[w] :
                          (s3_match_ahead2[w] ? ahead2_entry[w] : entry_t'(way_read_data[w][63:6]));
    assign way_bad[w]   = ~s3_clear & (s3_match_ahead1[w] ? ahead1_bad[w] :
                                       (s3_match_ahead2[w] ? ahead2_bad[w] : way_read_parity_bad[w]));
  end

  // S4 WAY STATE
  // The four increments run beside the tag compare, so the hit select comes last.
  for (genvar w = 0; w < 4; w++) begin : g_state
    assign live[w]          = way_entry[w].valid & ~way_bad[w];
    assign same_tag[w]      = way_entry[w].tag == s3_tag;
    assign old[w]           = live[w] & (way_entry[w].epoch != epoch);
    assign hit[w]           = s3_snoop & live[w] & same_tag[w];
    assign {carry[w], sum[w]} = {1'b0, way_entry[w].count} + (COUNT_W + 1)'(s3_increment);
    assign dirty_merged[w]  = way_entry[w].dirty | s3_segments;
    assign update_parity[w] = s3_upper_parity ^ (^sum[w]) ^ (^dirty_merged[w]);
    assign update_select[w] = hit[w] & ~old[w] & ~carry[w];
  end

  assign hit_any = |hit;

  // S4 VICTIM
  // Bad parity first, then an invalid way, then an old epoch, then the lowest count, lowest index on ties.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      smallest[w] = 1'b1;
      for (int v = 0; v < 4; v++) begin
        if (v < w) begin
          smallest[w] = smallest[w] & (way_entry[w].count < way_entry[v].count);
        end else if (v > w) begin
          smallest[w] = smallest[w] & (way_entry[w].count <= way_entry[v].count);
        end
      end
    end
  end

  assign first_bad     = lowest(way_bad);
  assign first_invalid = lowest(~{way_entry[3].valid, way_entry[2].valid, way_entry[1].valid, way_entry[0].valid});
  assign first_old     = lowest(old);
  assign victim        = (|way_bad) ? first_bad :
                         ((|first_invalid) ? first_invalid : ((|old) ? first_old : smallest));

  // S4 TARGET
  // A sweep operation flushes the first old-epoch way. Every lookup also clears each way with bad parity.
  assign target      = s3_snoop ? (hit_any ? hit : victim) : first_old;
  assign need_record = s3_snoop ? (hit_any ? |(hit & (old | carry)) : &live) : (~s3_clear & (|old));
  assign room        = OCCUPANCY_W'(queue_count) + OCCUPANCY_W'(record_valid) < OCCUPANCY_W'(VICTIM_DEPTH);
  assign drop        = need_record & ~room;
  assign operation   = s3_valid & ~bist_mode;
  assign take        = target & {4{~drop}};
  assign scrub       = way_bad & ~target;
  assign write       = {4{operation}} & (take | way_bad | {4{s3_clear}});
  assign inject      = inject_pending & ~s3_clear;
  assign push        = operation & need_record & ~drop;

  // S4 WRITE
  assign way_write_enable  = write;
  assign way_write_address = s3_set;

  for (genvar w = 0; w < 4; w++) begin : g_write
    assign way_write_data[w] = {
      s3_snoop & ~scrub[w],
      s3_tag,
      s3_epoch,
      update_select[w] ? sum[w] : COUNT_W'(s3_increment),
      update_select[w] ? dirty_merged[w] : s3_segments,
      5'b00000,
      update_select[w] ? (update_parity[w] ^ inject) : (s3_base_parity ^ (scrub[w] ? s3_snoop : inject))
    };
  end

  // FORWARDING REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead1_valid <= 1'b0;
    end else begin
      ahead1_valid <= operation;
    end
  end

  always_ff @(posedge clk) begin
    ahead1_set <= s3_set;
    for (int w = 0; w < 4; w++) begin
      ahead1_entry[w] <= write[w] ? entry_t'(way_write_data[w][63:6]) : way_entry[w];
      ahead1_bad[w]   <= take[w] & inject;
    end
    ahead2_entry <= ahead1_entry;
    ahead2_bad   <= ahead1_bad;
  end

  // PARITY INJECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
    end else begin
      inject_pending <= parity_inject | (inject_pending & ~(operation & ~s3_clear & (|take)));
    end
  end

  // SWEEP MARK
  // A set is swept once an operation leaves it without an old-epoch way. A harvest voids the mark in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= operation & ~harvest & ~(|(old & ~write));
    end
  end

  always_ff @(posedge clk) begin
    mark_set <= s3_set;
  end

  // RECORD REGISTER
  always_comb begin
    evicted = '0;
    for (int w = 0; w < 4; w++) begin
      evicted = evicted | (way_entry[w] & {$bits(entry_t){target[w]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    record_tag   <= evicted.tag;
    record_set   <= s3_set;
    record_count <= evicted.count;
    record_dirty <= evicted.dirty;
    record_epoch <= evicted.epoch;
  end

  // The set stands in the place of the low page bits until the link rebuilds the page.
  assign record_data = {record_tag, record_set, record_count, record_dirty, record_epoch};

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost         <= 2'd0;
      parity_error <= 1'b0;
    end else begin
      lost         <= (operation & drop) ? s3_increment : 2'd0;
      parity_error <= operation & (|way_bad);
    end
  end

endmodule
