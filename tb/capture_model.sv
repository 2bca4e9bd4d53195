// Capture engine reference model

`timescale 1ns/1ps

package capture_model_pkg;

  localparam int PATTERNS = 6;

  // Rows per stripe and revision of the level, the capture engine or its deep-memory derivative
`ifdef CAPTURE_ENGINE_DEEP
  localparam int ROWS = 1024;
  localparam logic [15:0] REVISION = 16'h0003;
`else
  localparam int ROWS = 512;
  localparam logic [15:0] REVISION = 16'h0001;
`endif
  localparam int LINES = 3 * ROWS;

  // The post-trigger depth takes 11 bits, or 12 in the derivative, whose bit 11 is register bit 15
  localparam int DEPTH_BITS = $clog2(LINES);
  localparam logic [15:0] DEPTH_MASK = ROWS == 1024 ? 16'h87ff : 16'h07ff;
  localparam int DEPTH_MAX = (1 << DEPTH_BITS) - 1;
  localparam longint DELTA_LIMIT = 64'hff_ffff;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_ARM = 4'd3;
  localparam logic [3:0] OP_STOP = 4'd4;
  localparam logic [3:0] OP_READOUT = 4'd5;
  localparam logic [3:0] OP_MEMTEST = 4'd6;

  localparam logic [3:0] KIND_ACK = 4'd1;
  localparam logic [3:0] KIND_READ = 4'd2;
  localparam logic [3:0] KIND_ERROR = 4'd3;
  localparam logic [3:0] KIND_LINE = 4'd4;
  localparam logic [3:0] KIND_END = 4'd5;
  localparam logic [3:0] KIND_MEMTEST = 4'd6;

  localparam logic [3:0] RECORD_CHANGE = 4'b0001;
  localparam logic [3:0] RECORD_OVERFLOW = 4'b0010;
  localparam logic [3:0] RECORD_START = 4'b0100;
  localparam logic [3:0] RECORD_TRIGGER = 4'b1000;

  // Capture cycles from a command word taken at the port to ARM or STOP in the capture domain
  localparam int EFFECT_MIN_CYCLES = 4;
  localparam int EFFECT_MAX_CYCLES = 12;

  // Capture cycles from a command word taken at the port to the fall of host_rst_n: a WRITE, ARM, STOP or
  // MEMTEST cut off below the first is discarded, and one cut off from the second on is carried out
  localparam real CUT_DISCARDED_BELOW = 4.0;
  localparam real CUT_CARRIED_FROM = 6.0;

  typedef enum int {ABSENT, READ_ONLY, READ_WRITE} access_t;
  typedef enum int {STOP_DISCARDED, STOP_EITHER, STOP_CARRIED_OUT} stop_fate_t;

  class capture_model;

    // configuration registers, held as read back
    logic [15:0] registers[4096];

    // configuration decoded for speed
    logic [63:0] pattern_value[PATTERNS];
    logic [63:0] pattern_care[PATTERNS];
    logic [63:0] pattern_edge[PATTERNS];
    logic [31:0] counter_limit[4];

    // sequencer
    int unsigned level;
    logic [31:0] count[4];
    logic [15:0] count_holding;
    bit triggered;

    // capture state
    bit armed;
    bit started;
    bit wrapped;
    longint cycle;
    longint last_record_cycle;
    logic [63:0] previous_sample;
    logic [63:0] last_stored;

    // open line
    logic [15:0] open_line[16];
    int fill;
    bit open_has_trigger;

    // ring
    logic [255:0] ring[LINES];
    int write_position;
    bit trigger_in_ring;
    int trigger_address;
    int post_index;

    // SRAMs that the memory test finds failing, as bit 4*stripe+bank
    logic [11:0] failing_srams = '0;

    // statistics for the testbench
    int records;
    int overflow_records;
    int trigger_samples;
    int captures_ended_by_count;
    int captures_ended_by_full_ring;

    function new();
      cycle = 0;
      last_record_cycle = 0;
      records = 0;
      overflow_records = 0;
      trigger_samples = 0;
      captures_ended_by_count = 0;
      captures_ended_by_full_ring = 0;
      post_index = 0;
      trigger_address = 0;
      capture_reset();
    endfunction

    // Register map

    function access_t access(logic [11:0] address);
      if (address == 12'h000 || address == 12'h001) return READ_ONLY;
      if (address == 12'h002) return READ_WRITE;
      if (address >= 12'h100 && address < 12'h100 + 12'(16 * PATTERNS))
        return address[3:0] < 4'd12 ? READ_WRITE : ABSENT;
      if (address >= 12'h200 && address < 12'h210)
        return address[1:0] == 2'd3 ? ABSENT : READ_WRITE;
      if (address >= 12'h280 && address < 12'h290)
        return address[1] ? READ_ONLY : READ_WRITE;
      if (address >= 12'h300 && address < 12'h380)
        return address[3:0] < 4'd9 ? READ_WRITE : ABSENT;
      return ABSENT;
    endfunction

    function logic [15:0] write_mask(logic [11:0] address);
      if (address == 12'h002) return DEPTH_MASK;
      if (address >= 12'h200 && address < 12'h210 && address[1:0] == 2'd0) return 16'h0003;
      if (address >= 12'h300 && address < 12'h380) begin
        case (address[3:0])
          4'd0, 4'd3, 4'd6: return 16'((1 << PATTERNS) - 1);
          4'd2, 4'd5: return 16'hff1f;
          4'd8: return 16'h0001;
          default: return 16'h00ff;
        endcase
      end
      return 16'hffff;
    endfunction

    function logic [15:0] status();
      return {5'd0, 3'(level), 5'd0, wrapped, triggered, armed};
    endfunction

    function logic [15:0] read_value(logic [11:0] address);
      int c;
      if (address == 12'h000) return REVISION;
      if (address == 12'h001) return status();
      if (address >= 12'h280 && address < 12'h290 && address[1]) begin
        c = int'(address[3:2]);
        if (!address[0]) begin
          count_holding = count[c][31:16];
          return count[c][15:0];
        end
        return count_holding;
      end
      return registers[address];
    endfunction

    // Field access

    function logic [63:0] pattern_word(int k, int field);
      logic [63:0] word;
      for (int i = 0; i < 4; i++)
        word[16*i +: 16] = registers['h100 + 16 * k + 4 * field + i];
      return word;
    endfunction

    function logic [31:0] limit(int c);
      return counter_limit[c];
    endfunction

    function void decode();
      for (int k = 0; k < PATTERNS; k++) begin
        pattern_value[k] = pattern_word(k, 0);
        pattern_care[k] = pattern_word(k, 1);
        pattern_edge[k] = pattern_word(k, 2);
      end
      for (int c = 0; c < 4; c++)
        counter_limit[c] = {registers['h281 + 4 * c], registers['h280 + 4 * c]};
    endfunction

    function logic [DEPTH_BITS-1:0] post_depth();
      return DEPTH_BITS'({registers[12'h002][15], registers[12'h002][10:0]});
    endfunction

    // Flags of one sample

    function logic [7:0] pattern_flags(logic [63:0] sample);
      logic [7:0] flags = '0;
      for (int k = 0; k < PATTERNS; k++) begin
        flags[k] = (((sample ^ pattern_value[k]) & pattern_care[k]) == 64'd0) &&
                   (pattern_edge[k] == 64'd0 || ((sample ^ previous_sample) & pattern_edge[k]) != 64'd0);
      end
      return flags;
    endfunction

    function logic [7:0] other_flags(logic [63:0] sample);
      logic [7:0] flags;
      for (int r = 0; r < 4; r++) begin
        logic [1:0] group = registers['h200 + 4 * r][1:0];
        logic [15:0] channels = sample[16 * group +: 16];
        flags[r] = channels >= registers['h201 + 4 * r] && channels <= registers['h202 + 4 * r];
      end
      for (int c = 0; c < 4; c++)
        flags[4 + c] = count[c] == limit(c);
      return flags;
    endfunction

    function bit condition(logic [15:0] pattern_mask, logic [15:0] other_mask, logic [15:0] control,
                           logic [7:0] patterns, logic [7:0] others);
      logic [15:0] selected = {other_mask[7:0], pattern_mask[7:0]};
      logic [15:0] flags = {others, patterns};
      if (control[0]) return (flags & selected) == selected;
      return (flags & selected) != 16'd0;
    endfunction

    // Line packing

    function void write_line();
      logic [255:0] line = '0;
      for (int h = 0; h < fill; h++) line[16*h +: 16] = open_line[h];
      ring[write_position] = line;

      // Track the post-trigger count
      if (open_has_trigger) begin
        trigger_in_ring = 1;
        trigger_address = write_position;
        post_index = 0;
      end else if (trigger_in_ring) begin
        post_index++;
      end

      // Advance the write position
      write_position = (write_position + 1) % LINES;
      if (write_position == 0) wrapped = 1;
      fill = 0;
      open_has_trigger = 0;

      // End the capture on the count or on the full ring
      if (trigger_in_ring && post_index == int'(post_depth())) begin
        captures_ended_by_count++;
        end_capture();
      end else if (trigger_in_ring && write_position == trigger_address) begin
        captures_ended_by_full_ring++;
        end_capture();
      end
    endfunction

    function void end_capture();
      armed = 0;
    endfunction

    function void emit(logic [3:0] kind, logic [3:0] groups, longint delta, logic [63:0] sample,
                       bit capture_trigger);
      logic [31:0] header;
      int size = 2 + $countones(groups);

      // Close a line that cannot take the record
      if (fill != 0 && fill + size > 16) begin
        write_line();
        if (!armed) return;
      end

      // Open a line with every group
      if (fill == 0) groups = 4'hf;
      header = {delta[23:0], groups, kind};
      open_line[fill++] = header[15:0];
      open_line[fill++] = header[31:16];
      for (int g = 0; g < 4; g++)
        if (groups[g]) open_line[fill++] = sample[16*g +: 16];
      records++;
      if (capture_trigger) open_has_trigger = 1;

      // Write a full line, or the trigger line at depth zero
      if (fill == 16 || (capture_trigger && post_depth() == 0)) write_line();
    endfunction

    function logic [3:0] changed_groups(logic [63:0] sample);
      logic [3:0] groups;
      for (int g = 0; g < 4; g++) groups[g] = sample[16*g +: 16] != last_stored[16*g +: 16];
      return groups;
    endfunction

    // Sequencer for one valid sample: take a branch, and tell whether the sample is qualified and a trigger

    function bit take_branch(logic [63:0] sample, output bit qualified, output bit capture_trigger);
      logic [7:0] patterns = pattern_flags(sample);
      logic [7:0] others = other_flags(sample);
      logic [11:0] base = 12'h300 + 12'(16 * level);
      int taken = -1;
      bit trigger = 0;

      // Pick a branch, branch 0 first
      if (condition(registers[base], registers[base + 1], registers[base + 2], patterns, others))
        taken = 0;
      else if (condition(registers[base + 3], registers[base + 4], registers[base + 5], patterns, others))
        taken = 1;
      qualified = condition(registers[base + 6], registers[base + 7], registers[base + 8], patterns, others);

      // Apply the taken branch
      if (taken >= 0) begin
        logic [15:0] control = registers[base + 2 + 12'(3 * taken)];
        level = int'(control[3:1]);
        trigger = control[4];
        for (int c = 0; c < 4; c++) begin
          case (control[8 + 2*c +: 2])
            2'd1: if (count[c] != limit(c)) count[c] = count[c] + 1;
            2'd2: count[c] = '0;
            default: ;
          endcase
        end
      end
      capture_trigger = trigger && !triggered;
      if (trigger) begin
        triggered = 1;
        trigger_samples++;
      end
      return trigger;
    endfunction

    // Sequencer and records for one valid sample while armed

    function bit evaluate(logic [63:0] sample);
      bit qualified;
      bit capture_trigger;
      bit trigger;
      trigger = take_branch(sample, qualified, capture_trigger);

      // Emit the start, change or trigger record
      if (!started) begin
        if (qualified || capture_trigger) begin
          emit(RECORD_START | RECORD_CHANGE | (capture_trigger ? RECORD_TRIGGER : 4'd0), 4'hf, 0,
               sample, capture_trigger);
          started = 1;
          last_stored = sample;
          last_record_cycle = cycle;
        end
      end else if (capture_trigger || (qualified && sample != last_stored)) begin
        emit(RECORD_CHANGE | (capture_trigger ? RECORD_TRIGGER : 4'd0), changed_groups(sample),
             cycle - last_record_cycle, sample, capture_trigger);
        last_stored = sample;
        last_record_cycle = cycle;
      end
      return trigger;
    endfunction

    // One capture cycle; returns whether trigger_out must pulse four cycles later

    function bit step(bit valid, logic [63:0] sample);
      bit trigger = 0;
      cycle++;
      if (valid) begin
        if (armed) trigger = evaluate(sample);
        previous_sample = sample;
      end

      // Emit an overflow record when the delta runs out
      if (armed && started && cycle - last_record_cycle == DELTA_LIMIT) begin
        emit(RECORD_OVERFLOW | RECORD_CHANGE, 4'h0, DELTA_LIMIT, last_stored, 0);
        overflow_records++;
        last_record_cycle = cycle;
      end
      return trigger;
    endfunction

    // Capture control

    function void arm();
      armed = 1;
      started = 0;
      wrapped = 0;
      level = 0;
      triggered = 0;
      for (int c = 0; c < 4; c++) count[c] = '0;
      fill = 0;
      open_has_trigger = 0;
      write_position = 0;
      trigger_in_ring = 0;
      post_index = 0;
      records = 0;
      overflow_records = 0;
      trigger_samples = 0;
    endfunction

    function void stop();
      if (!armed) return;
      if (fill != 0) write_line();
      end_capture();
    endfunction

    function void empty_ring();
      write_position = 0;
      wrapped = 0;
      trigger_in_ring = 0;
    endfunction

    function int lines_held();
      return wrapped ? LINES : write_position;
    endfunction

    function void capture_reset();
      for (int a = 0; a < 4096; a++) registers[a] = '0;
      for (int L = 0; L < 8; L++) registers['h308 + 16 * L] = 16'h0001;
      decode();
      level = 0;
      for (int c = 0; c < 4; c++) count[c] = '0;
      count_holding = '0;
      triggered = 0;
      armed = 0;
      started = 0;
      previous_sample = '0;
      last_stored = '0;
      fill = 0;
      open_has_trigger = 0;
      empty_ring();
    endfunction

    // Resets of the streams

    // Rising edge of host_clk, counted from the later reset release, at which command_ready rises
    function int ready_edge(bit capture_edge_first);
      return capture_edge_first ? 5 : 6;
    endfunction

    // Fate of a STOP in flight when host_rst_n falls the given number of capture cycles after its word
    function stop_fate_t stop_fate(real cycles);
      if (cycles < CUT_DISCARDED_BELOW) return STOP_DISCARDED;
      if (cycles >= CUT_CARRIED_FROM) return STOP_CARRIED_OUT;
      return STOP_EITHER;
    endfunction

    // Commands and their replies

    function logic [63:0] header(logic [3:0] kind, logic [31:0] word, logic [31:0] payload);
      return {kind, word[31:28], word[27:16], 12'd0, payload};
    endfunction

    function void command(logic [31:0] word, ref logic [63:0] replies[$]);
      logic [3:0] opcode = word[31:28];
      logic [11:0] address = word[27:16];
      case (opcode)
        OP_WRITE: begin
          if (access(address) != READ_WRITE) replies.push_back(header(KIND_ERROR, word, 32'd2));
          else if (armed) replies.push_back(header(KIND_ERROR, word, 32'd3));
          else begin
            registers[address] = word[15:0] & write_mask(address);
            decode();
            replies.push_back(header(KIND_ACK, word, 32'd0));
          end
        end
        OP_READ: begin
          if (access(address) == ABSENT) replies.push_back(header(KIND_ERROR, word, 32'd2));
          else replies.push_back(header(KIND_READ, word, {16'd0, read_value(address)}));
        end
        OP_ARM: begin
          if (armed) replies.push_back(header(KIND_ERROR, word, 32'd3));
          else begin
            arm();
            replies.push_back(header(KIND_ACK, word, 32'd0));
          end
        end
        OP_STOP: begin
          stop();
          replies.push_back(header(KIND_ACK, word, 32'd0));
        end
        OP_READOUT: begin
          if (armed) replies.push_back(header(KIND_ERROR, word, 32'd3));
          else begin
            int first = wrapped ? write_position : 0;
            int total = lines_held();
            for (int i = 0; i < total; i++) begin
              int line_address = (first + i) % LINES;
              replies.push_back({KIND_LINE, 60'(line_address)});
              for (int b = 0; b < 4; b++) replies.push_back(ring[line_address][64*b +: 64]);
            end
            replies.push_back(header(KIND_END, word, 32'(total)));
          end
        end
        OP_MEMTEST: begin
          if (armed) replies.push_back(header(KIND_ERROR, word, 32'd3));
          else begin
            empty_ring();
            replies.push_back(header(KIND_MEMTEST, word, 32'(failing_srams)));
          end
        end
        default: replies.push_back(header(KIND_ERROR, word, 32'd1));
      endcase
    endfunction

  endclass

endpackage
