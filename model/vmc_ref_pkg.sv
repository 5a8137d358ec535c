// ----------------------------------------------------------------------------
// vmc_ref_pkg.sv : reference model of codec, memory, vote and scrubber
// ----------------------------------------------------------------------------
package vmc_ref_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int WORDS     = 2048;
  localparam int DEPTH     = 16;
  localparam int SKEW_MAX  = (DEPTH - 1) * 8;
  localparam int LOG_SLOTS = 16;

  // ==========================================================================
  // Response status
  // ==========================================================================
  localparam logic [7:0] RSP_CLEAN         = 8'h01;
  localparam logic [7:0] RSP_CORRECTED     = 8'h03;
  localparam logic [7:0] RSP_UNCORRECTABLE = 8'h05;
  localparam logic [7:0] RSP_DROPPED       = 8'h08;
  localparam logic [7:0] RSP_REGISTER      = 8'h11;

  // ==========================================================================
  // Command bytes
  // ==========================================================================
  localparam logic [1:0] OPCODE_READ  = 2'b01;
  localparam logic [1:0] OPCODE_WRITE = 2'b10;

  function automatic logic [7:0] read_command();
    return 8'h40;
  endfunction

  function automatic logic [7:0] write_command(logic [3:0] byte_enables);
    return {4'h8, byte_enables};
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] REG_ID                = 16'h8000;
  localparam logic [15:0] REG_CTRL              = 16'h8001;
  localparam logic [15:0] REG_INTERVAL          = 16'h8002;
  localparam logic [15:0] REG_SKEW              = 16'h8003;
  localparam logic [15:0] REG_STATUS            = 16'h8004;
  localparam logic [15:0] REG_IRQ_EN            = 16'h8005;
  localparam logic [15:0] REG_VOTE_STATE        = 16'h8006;
  localparam logic [15:0] REG_CNT_CORRECTED     = 16'h8008;
  localparam logic [15:0] REG_CNT_UNCORRECTABLE = 16'h8009;
  localparam logic [15:0] REG_CNT_REPEAT        = 16'h800A;
  localparam logic [15:0] REG_LOG_STATE         = 16'h800B;
  localparam logic [15:0] REG_EINJ_DATA         = 16'h800C;
  localparam logic [15:0] REG_EINJ_CHECK        = 16'h800D;
  localparam logic [15:0] REG_LOG0              = 16'h8010;
  localparam logic [15:0] REG_RESYNC_A          = 16'h8020;
  localparam logic [15:0] REG_RESYNC_B          = 16'h8021;
  localparam logic [15:0] REG_RESYNC_C          = 16'h8022;

  localparam logic [31:0] ID_VALUE              = 32'h564D_4301;
  localparam logic [31:0] CTRL_RESET            = 32'h0000_00F0;
  localparam logic [31:0] INTERVAL_RESET        = 32'h0000_FFFF;
  localparam logic [31:0] SKEW_RESET            = 32'd120;
  localparam logic [31:0] IRQ_EN_RESET          = 32'h0006_03C0;

  // STATUS bits
  localparam int ST_DISAGREE      = 0;
  localparam int ST_LATE          = 3;
  localparam int ST_FAILED        = 6;
  localparam int ST_VOTE_FAIL     = 9;
  localparam int ST_CORRECTED     = 16;
  localparam int ST_UNCORRECTABLE = 17;
  localparam int ST_RMW_ABORT     = 18;
  localparam int ST_INTERVAL      = 19;
  localparam logic [31:0] STATUS_MASK = 32'h000F_03FF;

  // ==========================================================================
  // TAP
  // ==========================================================================
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_DOMAIN_RESET = 4'b1010;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h6056_4001;

  // ==========================================================================
  // GF(16), x^4 + x + 1, alpha = 2
  // ==========================================================================
  function automatic logic [3:0] gf_exp(int n);
    case (((n % 15) + 15) % 15)
      0:       return 4'h1;
      1:       return 4'h2;
      2:       return 4'h4;
      3:       return 4'h8;
      4:       return 4'h3;
      5:       return 4'h6;
      6:       return 4'hC;
      7:       return 4'hB;
      8:       return 4'h5;
      9:       return 4'hA;
      10:      return 4'h7;
      11:      return 4'hE;
      12:      return 4'hF;
      13:      return 4'hD;
      default: return 4'h9;
    endcase
  endfunction

  // 15 for zero, so a zero locator never passes the position test
  function automatic int gf_log(logic [3:0] x);
    case (x)
      4'h1:    return 0;
      4'h2:    return 1;
      4'h4:    return 2;
      4'h8:    return 3;
      4'h3:    return 4;
      4'h6:    return 5;
      4'hC:    return 6;
      4'hB:    return 7;
      4'h5:    return 8;
      4'hA:    return 9;
      4'h7:    return 10;
      4'hE:    return 11;
      4'hF:    return 12;
      4'hD:    return 13;
      4'h9:    return 14;
      default: return 15;
    endcase
  endfunction

  // carry-less product, then x^4 = x + 1, x^5 = x^2 + x, x^6 = x^3 + x^2
  function automatic logic [3:0] gf_mul(logic [3:0] a, logic [3:0] b);
    logic [6:0] product;
    product = ({3'b000, a} & {7{b[0]}}) ^ ({2'b00, a, 1'b0} & {7{b[1]}}) ^
              ({1'b0, a, 2'b00} & {7{b[2]}}) ^ ({a, 3'b000} & {7{b[3]}});
    return product[3:0] ^ (product[4] ? 4'b0011 : 4'b0000) ^ (product[5] ? 4'b0110 : 4'b0000) ^
           (product[6] ? 4'b1100 : 4'b0000);
  endfunction

  function automatic logic [3:0] gf_inv(logic [3:0] a);
    return gf_exp(15 - gf_log(a));
  endfunction

  function automatic logic [3:0] gf_div(logic [3:0] a, logic [3:0] b);
    return gf_mul(a, gf_inv(b));
  endfunction

  // ==========================================================================
  // RS(12,8) codec
  // ==========================================================================
  // The larger functions stay out of line, so that the bench's many call sites compile small.
  // Only functions that call no other out-of-line function are marked; Verilator miscompiles
  // an out-of-line function that calls another one twice in one expression.
  typedef logic [3:0] symbols_t [12];

  // g(x) = x^4 + 15 x^3 + 3 x^2 + x + 12
  localparam logic [3:0] G0 = 4'd12;
  localparam logic [3:0] G1 = 4'd1;
  localparam logic [3:0] G2 = 4'd3;
  localparam logic [3:0] G3 = 4'd15;

  function automatic logic [15:0] rs_check(logic [31:0] data);
    /* verilator no_inline_task */
    logic [3:0] r0, r1, r2, r3, feedback;
    r0 = 0;
    r1 = 0;
    r2 = 0;
    r3 = 0;
    for (int k = 7; k >= 0; k--) begin
      feedback = data[4*k +: 4] ^ r3;
      r3 = r2 ^ gf_mul(feedback, G3);
      r2 = r1 ^ gf_mul(feedback, G2);
      r1 = r0 ^ gf_mul(feedback, G1);
      r0 = gf_mul(feedback, G0);
    end
    return {r3, r2, r1, r0};
  endfunction

  function automatic logic [47:0] rs_encode(logic [31:0] data);
    return {rs_check(data), data};
  endfunction

  function automatic symbols_t word_symbols(logic [47:0] word);
    symbols_t s;
    for (int j = 0; j < 4; j++) s[j] = word[32 + 4*j +: 4];
    for (int k = 0; k < 8; k++) s[4 + k] = word[4*k +: 4];
    return s;
  endfunction

  function automatic logic [47:0] symbols_word(symbols_t s);
    logic [47:0] word;
    for (int j = 0; j < 4; j++) word[32 + 4*j +: 4] = s[j];
    for (int k = 0; k < 8; k++) word[4*k +: 4] = s[4 + k];
    return word;
  endfunction

  typedef enum logic [1:0] {
    DECODE_CLEAN         = 2'd0,
    DECODE_CORRECTED     = 2'd1,
    DECODE_UNCORRECTABLE = 2'd2
  } decode_kind_t;

  typedef struct packed {
    decode_kind_t kind;
    logic [31:0]  data;
    logic [47:0]  corrected_word;
  } decode_t;

  function automatic decode_t rs_decode(logic [47:0] word);
    /* verilator no_inline_task */
    decode_t    result;
    symbols_t   r;
    logic [3:0] s [4];
    logic [3:0] d, sigma1, sigma2, x1, x2, y1, y2, sum, inverse;
    int         roots [2];
    int         found;
    int         position;

    r = word_symbols(word);
    for (int i = 0; i < 4; i++) begin
      s[i] = 0;
      for (int p = 0; p < 12; p++) s[i] ^= gf_mul(r[p], gf_exp(i * p));
    end

    result.kind           = DECODE_UNCORRECTABLE;
    result.data           = word[31:0];
    result.corrected_word = word;

    if (s[0] == 0 && s[1] == 0 && s[2] == 0 && s[3] == 0) begin
      result.kind = DECODE_CLEAN;
      return result;
    end

    // single symbol
    if (s[0] != 0 && gf_mul(s[1], s[1]) == gf_mul(s[0], s[2]) && gf_mul(s[2], s[2]) == gf_mul(s[1], s[3])) begin
      position = gf_log(gf_div(s[1], s[0]));
      if (s[1] != 0 && position <= 11) begin
        r[position] ^= s[0];
        result.kind           = DECODE_CORRECTED;
        result.corrected_word = symbols_word(r);
        result.data           = result.corrected_word[31:0];
      end
      return result;
    end

    // two symbols
    d = gf_mul(s[0], s[2]) ^ gf_mul(s[1], s[1]);
    if (d == 0) return result;
    sigma1 = gf_div(gf_mul(s[0], s[3]) ^ gf_mul(s[1], s[2]), d);
    sigma2 = gf_div(gf_mul(s[1], s[3]) ^ gf_mul(s[2], s[2]), d);
    found = 0;
    for (int p = 0; p < 12; p++) begin
      inverse = gf_exp(15 - p);
      sum = 4'd1 ^ gf_mul(sigma1, inverse) ^ gf_mul(sigma2, gf_mul(inverse, inverse));
      if (sum == 0) begin
        if (found < 2) roots[found] = p;
        found++;
      end
    end
    if (found != 2) return result;
    x1 = gf_exp(roots[0]);
    x2 = gf_exp(roots[1]);
    y1 = gf_div(s[1] ^ gf_mul(s[0], x2), x1 ^ x2);
    y2 = s[0] ^ y1;
    r[roots[0]] ^= y1;
    r[roots[1]] ^= y2;
    result.kind           = DECODE_CORRECTED;
    result.corrected_word = symbols_word(r);
    result.data           = result.corrected_word[31:0];
    return result;
  endfunction

  function automatic logic [7:0] decode_status(decode_kind_t kind);
    case (kind)
      DECODE_CLEAN:     return RSP_CLEAN;
      DECODE_CORRECTED: return RSP_CORRECTED;
      default:          return RSP_UNCORRECTABLE;
    endcase
  endfunction

  // mask of one symbol error at position p (check symbols 0..3, data 4..11)
  function automatic logic [47:0] symbol_error(int position, logic [3:0] value);
    symbols_t s;
    for (int p = 0; p < 12; p++) s[p] = 0;
    s[position] = value;
    return symbols_word(s);
  endfunction

  // ==========================================================================
  // Memory
  // ==========================================================================
  logic [47:0] memory_word  [WORDS];
  bit          memory_known [WORDS];

  // events of one memory access, for STATUS
  typedef struct packed {
    logic       done;
    logic       corrected;
    logic       uncorrectable;
    logic       rmw_abort;
  } access_t;

  function automatic void memory_forget();
    for (int a = 0; a < WORDS; a++) begin
      memory_word[a]  = '0;
      memory_known[a] = 0;
    end
  endfunction

  // the word every MBIST run leaves behind
  function automatic void memory_after_mbist();
    for (int a = 0; a < WORDS; a++) begin
      memory_word[a]  = '0;
      memory_known[a] = 1;
    end
  endfunction

  function automatic int word_index(logic [15:0] address);
    return int'(address[10:0]);
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_data, logic [31:0] new_data, logic [3:0] byte_enables);
    logic [31:0] mask;
    mask = {{8{byte_enables[3]}}, {8{byte_enables[2]}}, {8{byte_enables[1]}}, {8{byte_enables[0]}}};
    return (new_data & mask) | (old_data & ~mask);
  endfunction

  // Host write. inject_mask is applied only to a four-byte write and only when armed.
  function automatic access_t memory_write(logic [15:0] address, logic [31:0] data, logic [3:0] byte_enables,
                                           logic inject_armed, logic [47:0] inject_mask);
    access_t event_flags;
    decode_t old_word;
    int      a;
    a = word_index(address);
    event_flags = '0;
    if (byte_enables == 4'b0000) return event_flags;
    if (byte_enables == 4'b1111) begin
      memory_word[a]  = rs_encode(data) ^ (inject_armed ? inject_mask : 48'h0);
      memory_known[a] = 1;
      event_flags.done = 1;
      return event_flags;
    end
    old_word = rs_decode(memory_word[a]);
    if (old_word.kind == DECODE_UNCORRECTABLE) begin
      event_flags.uncorrectable = 1;
      event_flags.rmw_abort     = 1;
      return event_flags;
    end
    event_flags.corrected = (old_word.kind == DECODE_CORRECTED);
    memory_word[a]   = rs_encode(merge_bytes(old_word.data, data, byte_enables));
    event_flags.done = 1;
    return event_flags;
  endfunction

  function automatic decode_t memory_read(logic [15:0] address);
    return rs_decode(memory_word[word_index(address)]);
  endfunction

  // ==========================================================================
  // Scrubber statistics and log
  // ==========================================================================
  int          count_corrected;
  int          count_uncorrectable;
  int          count_repeat;
  logic [10:0] log_address [LOG_SLOTS];
  bit          log_valid   [LOG_SLOTS];
  int          log_entries;
  int          log_next;

  function automatic void scrub_reset();
    count_corrected     = 0;
    count_uncorrectable = 0;
    count_repeat        = 0;
    log_entries         = 0;
    log_next            = 0;
    for (int i = 0; i < LOG_SLOTS; i++) begin
      log_address[i] = '0;
      log_valid[i]   = 0;
    end
  endfunction

  // One scrub step at address a: counts, log and the corrected writeback.
  function automatic decode_kind_t scrub_visit(int a);
    decode_t word;
    bit      seen;
    word = rs_decode(memory_word[a]);
    if (word.kind == DECODE_UNCORRECTABLE) begin
      count_uncorrectable++;
    end else if (word.kind == DECODE_CORRECTED) begin
      count_corrected++;
      memory_word[a] = word.corrected_word;
      seen = 0;
      for (int i = 0; i < LOG_SLOTS; i++) begin
        if (log_valid[i] && log_address[i] == a[10:0]) seen = 1;
      end
      if (seen) begin
        count_repeat++;
      end else begin
        log_address[log_next] = a[10:0];
        log_valid[log_next]   = 1;
        log_next              = (log_next + 1) % LOG_SLOTS;
        if (log_entries < LOG_SLOTS) log_entries++;
      end
    end
    return word.kind;
  endfunction

  function automatic logic [31:0] log_state_value();
    return {20'h0, 4'(log_next), 3'h0, 5'(log_entries)};
  endfunction

  function automatic logic [31:0] log_slot_value(int i);
    return log_valid[i] ? {1'b1, 20'h0, log_address[i]} : 32'h0;
  endfunction

  function automatic logic [31:0] saturate16(int count);
    return (count > 32'hFFFF) ? 32'h0000_FFFF : 32'(count);
  endfunction

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic [31:0] reg_ctrl;
  logic [31:0] reg_interval;
  logic [31:0] reg_skew;
  logic [31:0] reg_irq_en;
  logic [31:0] reg_einj_data;
  logic [31:0] reg_einj_check;

  function automatic void registers_reset();
    reg_ctrl       = CTRL_RESET;
    reg_interval   = INTERVAL_RESET;
    reg_skew       = SKEW_RESET;
    reg_irq_en     = IRQ_EN_RESET;
    reg_einj_data  = 32'h0;
    reg_einj_check = 32'h0;
  endfunction

  function automatic logic [31:0] clamp_skew(logic [6:0] value);
    if (value < 7'd8) return 32'd8;
    if (value > 7'(SKEW_MAX)) return 32'(SKEW_MAX);
    return {25'h0, value};
  endfunction

  // Writes of the read/write registers; STATUS, RESYNC and read-only ones are the bench's.
  function automatic void register_write(logic [15:0] address, logic [31:0] data, logic [3:0] byte_enables);
    logic [31:0] merged;
    case (address[14:0])
      REG_CTRL[14:0]: begin
        merged   = merge_bytes(reg_ctrl, data, byte_enables);
        reg_ctrl = merged & 32'h0000_00F1;
      end
      REG_INTERVAL[14:0]: begin
        merged       = merge_bytes(reg_interval, data, byte_enables);
        reg_interval = merged & 32'h0000_FFFF;
      end
      REG_SKEW[14:0]: begin
        if (byte_enables[0]) reg_skew = clamp_skew(data[6:0]);
      end
      REG_IRQ_EN[14:0]: begin
        reg_irq_en = merge_bytes(reg_irq_en, data, byte_enables);
      end
      REG_EINJ_DATA[14:0]: begin
        reg_einj_data = merge_bytes(reg_einj_data, data, byte_enables);
      end
      REG_EINJ_CHECK[14:0]: begin
        merged         = merge_bytes(reg_einj_check, data, byte_enables);
        reg_einj_check = merged & 32'h8000_FFFF;
      end
      default: ;
    endcase
  endfunction

  function automatic logic [47:0] inject_mask();
    return {reg_einj_check[15:0], reg_einj_data};
  endfunction

  function automatic logic inject_armed();
    return reg_einj_check[31];
  endfunction

  // ==========================================================================
  // Alignment entries and the vote at one position
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic [7:0]  command;
    logic [15:0] address;
    logic [31:0] data;
  } entry_t;

  function automatic entry_t frame_entry(logic [15:0][7:0] bytes, int length);
    /* verilator no_inline_task */
    entry_t entry;
    logic   read, write;
    entry.command = bytes[0];
    entry.address = {(length >= 2) ? bytes[1] : 8'h00, (length >= 3) ? bytes[2] : 8'h00};
    entry.data    = '0;
    read  = (bytes[0][7:6] == OPCODE_READ)  && (bytes[0][5:4] == 2'b00);
    write = (bytes[0][7:6] == OPCODE_WRITE) && (bytes[0][5:4] == 2'b00);
    entry.valid = (read && length == 3) || (write && length == 7);
    if (entry.valid && write) entry.data = {bytes[6], bytes[5], bytes[4], bytes[3]};
    return entry;
  endfunction

  function automatic logic entry_is_read(entry_t entry);
    return entry.command[7:6] == OPCODE_READ;
  endfunction

  typedef struct packed {
    logic       voted;
    entry_t     result;
    logic [2:0] disagree;
    logic       vote_fail;
    logic [2:0] late;
    logic [2:0] answered;
    logic [2:0] refused;
  } vote_t;

  function automatic entry_t entry_majority(entry_t heads [3]);
    return (heads[0] & heads[1]) | (heads[0] & heads[2]) | (heads[1] & heads[2]);
  endfunction

  // Vote of the heads of copies A, B, C (index 0, 1, 2), with present and active as masks. With
  // all active copies present this is rule 1 (or the two-copy vote), otherwise the vote at the skew
  // limit. answered lists the copies that get the voted read's data, refused those answered 0x08.
  function automatic vote_t vote_position(entry_t heads [3], logic [2:0] present, logic [2:0] active);
    /* verilator no_inline_task */
    vote_t      vote;
    entry_t     majority;
    logic [2:0] taking_part, valid_mask;
    int         active_count, present_count, valid_count;
    int         first, second;

    vote = '0;
    taking_part = present & active;
    active_count = $countones(active);
    present_count = $countones(taking_part);
    valid_mask = '0;
    for (int x = 0; x < 3; x++) valid_mask[x] = taking_part[x] && heads[x].valid;
    valid_count = $countones(valid_mask);

    if (active_count < 2) begin
      vote.vote_fail = 1;
    end else if (active_count == 3 && present_count == 3) begin
      if (valid_count == 3) begin
        majority = entry_majority(heads);
        // copies that match none of the others are out of step, which flags no single copy
        if (majority == heads[0] || majority == heads[1] || majority == heads[2]) begin
          vote.voted  = 1;
          vote.result = majority;
          for (int x = 0; x < 3; x++) vote.disagree[x] = (heads[x] != majority);
        end else begin
          vote.vote_fail = 1;
        end
      end else if (valid_count == 2) begin
        first  = valid_mask[0] ? 0 : 1;
        second = valid_mask[2] ? 2 : 1;
        if (heads[first] == heads[second]) begin
          vote.voted  = 1;
          vote.result = heads[first];
        end else begin
          vote.vote_fail = 1;
        end
        vote.disagree = ~valid_mask;
      end else begin
        // fewer than two valid entries: dropped, flags as the majority of the whole entries
        majority = entry_majority(heads);
        vote.vote_fail = 1;
        if (majority == heads[0] || majority == heads[1] || majority == heads[2]) begin
          for (int x = 0; x < 3; x++) vote.disagree[x] = (heads[x] != majority);
        end
      end
    end else if (present_count == 2) begin
      first  = taking_part[0] ? 0 : 1;
      second = taking_part[2] ? 2 : 1;
      if (valid_count == 2 && heads[first] == heads[second]) begin
        vote.voted  = 1;
        vote.result = heads[first];
      end else begin
        vote.vote_fail = 1;
      end
      vote.late = active & ~taking_part;
    end else if (present_count == 1) begin
      vote.vote_fail = 1;
      vote.disagree  = taking_part;
    end

    // a malformed entry with the read opcode is answered 0x08 even when the others' read is voted
    for (int x = 0; x < 3; x++) begin
      if (taking_part[x] && entry_is_read(heads[x])) begin
        if (vote.voted && entry_is_read(vote.result) && heads[x].valid) vote.answered[x] = 1;
        else vote.refused[x] = 1;
      end
    end
    return vote;
  endfunction

  // ==========================================================================
  // Rejoin of a failed copy
  // ==========================================================================
  localparam int REJOIN_LAPSED = -1;

  // Requests owed by failed copy X whose own RESYNC_X write comes after the voted one and reaches
  // its head at age, the age of the voted position from its earliest stamp, with positions decided
  // since the vote (that cycle included).
  function automatic int rejoin_owed(int age, int positions, int skew_limit, int depth = DEPTH);
    if (age > skew_limit || positions >= depth) return REJOIN_LAPSED;
    return positions;
  endfunction

  // ==========================================================================
  // Held RESYNC_X entry of a failed copy
  // ==========================================================================
  typedef enum int {HELD_REJOINED, HELD_AGED, HELD_FULL} held_end_t;

  typedef struct packed {
    held_end_t how;
    int        cycle;
  } held_t;

  // How and in which cycle failed copy X's own RESYNC_X, held at its head with the given stamp,
  // leaves it. arrivals lists the cycle from which each entry behind it is in the buffer, which is
  // the cycle after its last byte, or two after for a malformed frame. voted is the cycle of the
  // others' voted RESYNC_X, or -1 for none, and wins over a lapse in the same cycle. When the age and
  // a full buffer lapse it together, the age is named.
  function automatic held_t held_resync(int stamp, int arrivals [], int skew_limit, int voted, int depth = DEPTH);
    /* verilator no_inline_task */
    held_t held;
    int    count;
    held.how   = HELD_AGED;
    held.cycle = stamp + skew_limit;
    for (int cycle = stamp + 1; cycle < stamp + skew_limit; cycle++) begin
      count = 1;
      foreach (arrivals[i]) if (arrivals[i] <= cycle) count++;
      if (cycle == voted || count >= depth) begin
        held.how   = (cycle == voted) ? HELD_REJOINED : HELD_FULL;
        held.cycle = cycle;
        return held;
      end
    end
    if (held.cycle == voted) held.how = HELD_REJOINED;
    return held;
  endfunction

endpackage
