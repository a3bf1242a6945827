// Simulation model of the single-port 256x256 staging RAM macro.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam int WORDS = 256;
  localparam int BITS = 256;

  logic [255:0] mem [256];

  // FAULT LIST
  // A run names a list with +ram_faults=NAME, read from tests/cases/NAME.faults. Each line gives a window in
  // rising edges of clk counted from time 0, a pattern of the instance path, the kind, the word and the
  // bit, and for a coupling fault the aggressor's word and bit. A fault acts at an edge while the count of
  // earlier edges lies in its window, so a window holds the same cycles at any clock period. Lines of other
  // instances are skipped. The model has no fault without the plusarg.
  localparam int FAULTS = 8;

  typedef enum int {
    STUCK0,       // the cell holds 0
    STUCK1,       // the cell holds 1
    NO_RISE,      // a write cannot take the cell from 0 to 1
    NO_FALL,      // a write cannot take the cell from 1 to 0
    RISE_SETS0,   // a rise of the aggressor cell writes 0 into the cell
    RISE_SETS1,
    FALL_SETS0,
    FALL_SETS1,
    CHECKER,      // reads inverted while both word neighbours and the next bit hold the inverse
    STRIPE        // reads inverted while both word neighbours hold the inverse and the next bit the same
  } fault_kind_t;

  int          fault_count = 0;
  fault_kind_t fault_kind [FAULTS];
  longint      fault_from [FAULTS];
  longint      fault_to [FAULTS];
  int          fault_word [FAULTS];
  int          fault_bit [FAULTS];
  int          aggressor_word [FAULTS];
  int          aggressor_bit [FAULTS];

  // The parts of the pattern between stars must appear in the path in their order. The netlists prefix
  // flattened instance names (u_g_way[0] for g_way[0]), so a pattern spans them with a star.
  function automatic bit path_has(string path, string pattern);
    int from;
    int first;
    string part;
    from = 0;
    first = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern.getc(i) == "*") begin
        part = pattern.substr(first, i - 1);
        first = i + 1;
        if (part.len() == 0)
          continue;
        while (from + part.len() <= path.len() && path.substr(from, from + part.len() - 1) != part)
          from++;
        if (from + part.len() > path.len())
          return 1'b0;
        from += part.len();
      end
    end
    return 1'b1;
  endfunction

  function automatic bit kind_of(string name, output fault_kind_t kind);
    kind_of = 1'b1;
    case (name)
      "sa0":        kind = STUCK0;
      "sa1":        kind = STUCK1;
      "no_rise":    kind = NO_RISE;
      "no_fall":    kind = NO_FALL;
      "rise_sets0": kind = RISE_SETS0;
      "rise_sets1": kind = RISE_SETS1;
      "fall_sets0": kind = FALL_SETS0;
      "fall_sets1": kind = FALL_SETS1;
      "checker":    kind = CHECKER;
      "stripe":     kind = STRIPE;
      default:      kind_of = 1'b0;
    endcase
  endfunction

  initial begin
    string list_name;
    string path;
    string text;
    string part;
    string name;
    int    file;
    int    fields;
    int    from_cycle;
    int    to_cycle;
    int    word;
    int    bit_index;
    int    from_word;
    int    from_bit;
    fault_kind_t kind;
    path = $sformatf("%m");
    if ($value$plusargs("ram_faults=%s", list_name)) begin
      file = $fopen({"tests/cases/", list_name, ".faults"}, "r");
      if (file == 0)
        $fatal(1, "%m: cannot read tests/cases/%s.faults", list_name);
      while ($fgets(text, file) != 0) begin
        if (text.len() < 2 || text.getc(0) == "#")
          continue;
        from_word = -1;
        from_bit = -1;
        fields = $sscanf(text, "%d %d %s %s %d %d", from_cycle, to_cycle, part, name, word, bit_index);
        if (fields != 6 || !kind_of(name, kind))
          $fatal(1, "%m: cannot read the fault line '%s'", text);
        if (kind inside {RISE_SETS0, RISE_SETS1, FALL_SETS0, FALL_SETS1})
          fields = $sscanf(text, "%d %d %s %s %d %d %d %d", from_cycle, to_cycle, part, name, word, bit_index,
                           from_word, from_bit);
        if (!path_has(path, part))
          continue;
        if (word < 0 || word >= WORDS || bit_index < 0 || bit_index >= BITS || fault_count == FAULTS)
          $fatal(1, "%m: fault out of range or too many faults: '%s'", text);
        if (kind inside {RISE_SETS0, RISE_SETS1, FALL_SETS0, FALL_SETS1} &&
            (fields != 8 || from_word < 0 || from_word >= WORDS || from_bit < 0 || from_bit >= BITS))
          $fatal(1, "%m: a coupling fault needs the aggressor's word and bit: '%s'", text);
        if (kind inside {CHECKER, STRIPE} && (word == 0 || word == WORDS - 1 || bit_index == BITS - 1))
          $fatal(1, "%m: a pattern fault needs both word neighbours and the next bit: '%s'", text);
        fault_kind[fault_count] = kind;
        fault_from[fault_count] = longint'(from_cycle);
        fault_to[fault_count] = longint'(to_cycle);
        fault_word[fault_count] = word;
        fault_bit[fault_count] = bit_index;
        aggressor_word[fault_count] = from_word;
        aggressor_bit[fault_count] = from_bit;
        fault_count++;
        $display("%m: fault %s at word %0d bit %0d from cycle %0d to %0d", name, word, bit_index, from_cycle,
                 to_cycle);
      end
      $fclose(file);
    end
  end

  // EDGE COUNT
  longint clk_edges = 0;

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  function automatic bit fault_on(int index);
    return clk_edges >= fault_from[index] && clk_edges < fault_to[index];
  endfunction

  // A write leaves the read data as it was.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      logic [255:0] old_word;
      logic [255:0] new_word;
      old_word = mem[addr_in];
      new_word = wd_in;
      for (int i = 0; i < fault_count; i++) begin
        if (fault_on(i) && fault_word[i] == int'(addr_in)) begin
          case (fault_kind[i])
            STUCK0:  new_word[fault_bit[i]] = 1'b0;
            STUCK1:  new_word[fault_bit[i]] = 1'b1;
            NO_RISE: if (!old_word[fault_bit[i]]) new_word[fault_bit[i]] = 1'b0;
            NO_FALL: if (old_word[fault_bit[i]]) new_word[fault_bit[i]] = 1'b1;
            default: ;
          endcase
        end
      end
      mem[addr_in] <= new_word;

      // a coupling fault acts after the aggressor's word is written, so it overrides a victim in the same word
      for (int i = 0; i < fault_count; i++) begin
        if (fault_on(i) && aggressor_word[i] == int'(addr_in)) begin
          case (fault_kind[i])
            RISE_SETS0: if (!old_word[aggressor_bit[i]] && new_word[aggressor_bit[i]])
                          mem[fault_word[i]][fault_bit[i]] <= 1'b0;
            RISE_SETS1: if (!old_word[aggressor_bit[i]] && new_word[aggressor_bit[i]])
                          mem[fault_word[i]][fault_bit[i]] <= 1'b1;
            FALL_SETS0: if (old_word[aggressor_bit[i]] && !new_word[aggressor_bit[i]])
                          mem[fault_word[i]][fault_bit[i]] <= 1'b0;
            FALL_SETS1: if (old_word[aggressor_bit[i]] && !new_word[aggressor_bit[i]])
                          mem[fault_word[i]][fault_bit[i]] <= 1'b1;
            default: ;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      logic [255:0] word;
      word = mem[addr_in];
      for (int i = 0; i < fault_count; i++) begin
        if (fault_on(i) && fault_word[i] == int'(addr_in)) begin
          case (fault_kind[i])
            STUCK0:  word[fault_bit[i]] = 1'b0;
            STUCK1:  word[fault_bit[i]] = 1'b1;
            CHECKER: if (mem[fault_word[i] - 1][fault_bit[i]] != word[fault_bit[i]] &&
                         mem[fault_word[i] + 1][fault_bit[i]] != word[fault_bit[i]] &&
                         word[fault_bit[i] + 1] != word[fault_bit[i]])
                       word[fault_bit[i]] = !word[fault_bit[i]];
            STRIPE:  if (mem[fault_word[i] - 1][fault_bit[i]] != word[fault_bit[i]] &&
                         mem[fault_word[i] + 1][fault_bit[i]] != word[fault_bit[i]] &&
                         word[fault_bit[i] + 1] == word[fault_bit[i]])
                       word[fault_bit[i]] = !word[fault_bit[i]];
            default: ;
          endcase
        end
      end
      rd_out <= word;
    end
  end

endmodule
