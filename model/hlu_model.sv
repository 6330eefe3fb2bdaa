`timescale 1ns/1ps

package hlu_model;

  localparam int SUBTABLES = 4;
  localparam int BUCKETS = 1024;
  localparam int SLOTS = 4;
  localparam int KEY_BITS = 46;
  localparam int INDEX_BITS = 10;

  typedef logic [45:0] key_t;
  typedef logic [15:0] result_t;
  typedef logic [63:0] slot_t;
  typedef logic [255:0] bucket_t;
  typedef logic [9:0] index_t;

  // update operations and outcomes
  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_DELETE = 2'd1;

  localparam logic [2:0] ST_INSERTED = 3'd0;
  localparam logic [2:0] ST_REPLACED = 3'd1;
  localparam logic [2:0] ST_DELETED = 3'd2;
  localparam logic [2:0] ST_NOT_FOUND = 3'd3;
  localparam logic [2:0] ST_FULL = 3'd4;
  localparam logic [2:0] ST_BAD_OP = 3'd5;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CLEAR = 12'h00C;
  localparam logic [11:0] REG_ERRINJ = 12'h010;
  localparam logic [11:0] REG_LOOKUPS = 12'h020;
  localparam logic [11:0] REG_HITS = 12'h024;
  localparam logic [11:0] REG_UPDATES = 12'h028;
  localparam logic [11:0] REG_FULL = 12'h02C;
  localparam logic [11:0] REG_PARITY = 12'h030;
  localparam logic [11:0] REG_DEFERRALS = 12'h034;
  localparam logic [11:0] REG_OCCUPANCY = 12'h038;
  localparam logic [11:0] REG_SEED = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h484C_5501;

  localparam int STATUS_CLEAR_BUSY = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_OPEN = 2;

  function automatic logic [11:0] seed_address(int s, int k);
    return REG_SEED + 12'(s * 'h100) + 12'(4 * k);
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      ST_INSERTED: return "INSERTED";
      ST_REPLACED: return "REPLACED";
      ST_DELETED: return "DELETED";
      ST_NOT_FOUND: return "NOT_FOUND";
      ST_FULL: return "FULL";
      ST_BAD_OP: return "BAD_OP";
      default: return $sformatf("unused(%0d)", status);
    endcase
  endfunction

  // slot fields
  function automatic key_t slot_key(slot_t slot);
    return slot[45:0];
  endfunction

  function automatic result_t slot_result(slot_t slot);
    return slot[61:46];
  endfunction

  function automatic bit slot_in_error(slot_t slot);
    return ^slot;
  endfunction

  function automatic bit slot_occupied(slot_t slot);
    return slot[62] && !slot_in_error(slot);
  endfunction

  function automatic slot_t make_slot(key_t key, result_t result);
    slot_t slot;
    slot = {1'b0, 1'b1, result, key};
    slot[63] = ^slot[62:0];
    return slot;
  endfunction

  typedef struct packed {
    logic hit;
    result_t result;
    logic [4:0] errors;
  } probe_t;

  class hlu_reference;

    logic [9:0] seed [SUBTABLES][KEY_BITS];
    logic [9:0] seed_written [SUBTABLES][KEY_BITS];
    bucket_t table_data [SUBTABLES][BUCKETS];

    bit enable;
    bit inject_arm;
    logic [7:0] inject_bit;

    logic [31:0] lookups;
    logic [31:0] hits;
    logic [31:0] updates;
    logic [31:0] full;
    logic [31:0] parity_low;
    logic [31:0] parity_high;

    // OCCUPANCY follows the statuses, not the valid bits
    logic [15:0] entries;

    // bucket written by the last update, for tests that aim an injection
    int last_subtable;
    int last_slot;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SUBTABLES; s++)
        for (int k = 0; k < KEY_BITS; k++)
          seed_written[s][k] = '0;
      enable = 0;
      inject_arm = 0;
      inject_bit = '0;
      lookups = '0;
      hits = '0;
      updates = '0;
      full = '0;
      parity_low = '0;
      parity_high = '0;
      last_subtable = -1;
      last_slot = -1;
      clear();
    endfunction

    // the seeds written since the last clear take effect with the clear, which no
    // key can overtake, so keys already accepted keep the old ones
    function void clear();
      entries = '0;
      for (int s = 0; s < SUBTABLES; s++) begin
        for (int k = 0; k < KEY_BITS; k++)
          seed[s][k] = seed_written[s][k];
        for (int b = 0; b < BUCKETS; b++)
          table_data[s][b] = '0;
      end
    endfunction

    function index_t hash(int s, key_t key);
      index_t index = '0;
      for (int k = 0; k < KEY_BITS; k++)
        if (key[k])
          index ^= seed[s][k];
      return index;
    endfunction

    function slot_t read_slot(int s, key_t key, int n);
      bucket_t bucket = table_data[s][hash(s, key)];
      return bucket[64*n +: 64];
    endfunction

    function int occupancy(int s, key_t key);
      int count = 0;
      for (int n = 0; n < SLOTS; n++)
        if (slot_occupied(read_slot(s, key, n)))
          count++;
      return count;
    endfunction

    // slots valid and not in error, which OCCUPANCY matches only while no slot
    // has been in error since the last clear
    function int stored_entries();
      int count = 0;
      for (int s = 0; s < SUBTABLES; s++)
        for (int b = 0; b < BUCKETS; b++)
          for (int n = 0; n < SLOTS; n++)
            if (slot_occupied(table_data[s][b][64*n +: 64]))
              count++;
      return count;
    endfunction

    function probe_t lookup(key_t key);
      probe_t probe = '0;
      for (int s = 0; s < SUBTABLES; s++)
        for (int n = 0; n < SLOTS; n++) begin
          slot_t slot = read_slot(s, key, n);
          if (slot_in_error(slot))
            probe.errors++;
          else if (slot[62] && slot_key(slot) == key && !probe.hit) begin
            probe.hit = 1;
            probe.result = slot_result(slot);
          end
        end
      return probe;
    endfunction

    function void count_result(bit hit);
      lookups++;
      if (hit)
        hits++;
    endfunction

    function void count_parity(int low, int high);
      parity_low += 32'(low);
      parity_high += 32'(high);
    endfunction

    // a write stores the whole bucket with new parity in the written slot only
    function void write_slot(int s, key_t key, int n, slot_t slot);
      index_t index = hash(s, key);
      bucket_t bucket = table_data[s][index];
      bucket[64*n +: 64] = slot;
      if (inject_arm) begin
        bucket[inject_bit] = ~bucket[inject_bit];
        inject_arm = 0;
      end
      table_data[s][index] = bucket;
      last_subtable = s;
      last_slot = n;
    endfunction

    function logic [2:0] update(logic [1:0] op, key_t key, result_t result);
      probe_t probe;
      int found_subtable = -1;
      int found_slot = -1;

      updates++;
      last_subtable = -1;
      last_slot = -1;

      // reserved operations may or may not probe the table
      probe = lookup(key);
      if (op != OP_INSERT && op != OP_DELETE) begin
        count_parity(0, probe.errors);
        return ST_BAD_OP;
      end
      count_parity(probe.errors, probe.errors);

      for (int s = 0; s < SUBTABLES && found_subtable < 0; s++)
        for (int n = 0; n < SLOTS && found_subtable < 0; n++) begin
          slot_t slot = read_slot(s, key, n);
          if (slot_occupied(slot) && slot_key(slot) == key) begin
            found_subtable = s;
            found_slot = n;
          end
        end

      if (op == OP_DELETE) begin
        if (found_subtable < 0)
          return ST_NOT_FOUND;
        write_slot(found_subtable, key, found_slot, '0);
        entries--;
        return ST_DELETED;
      end

      if (found_subtable >= 0) begin
        write_slot(found_subtable, key, found_slot, make_slot(key, result));
        return ST_REPLACED;
      end

      // least occupied bucket, lowest subtable on ties, lowest free slot
      begin
        int best = -1;
        int best_count = SLOTS;
        for (int s = 0; s < SUBTABLES; s++) begin
          int count = occupancy(s, key);
          if (count < best_count) begin
            best = s;
            best_count = count;
          end
        end
        if (best < 0) begin
          full++;
          return ST_FULL;
        end
        for (int n = 0; n < SLOTS; n++)
          if (!slot_occupied(read_slot(best, key, n))) begin
            write_slot(best, key, n, make_slot(key, result));
            break;
          end
      end
      entries++;
      return ST_INSERTED;
    endfunction

    // register view; STATUS and DEFERRALS follow the engine's timing and are left
    // to the testbench
    function logic [31:0] read_register(logic [11:0] address);
      logic [11:0] word = {address[11:2], 2'b00};
      if (word >= REG_SEED) begin
        int s = (int'(word) - int'(REG_SEED)) / 'h100;
        int k = ((int'(word) - int'(REG_SEED)) % 'h100) / 4;
        if (s < SUBTABLES && k < KEY_BITS)
          return {22'd0, seed_written[s][k]};
        return '0;
      end
      case (word)
        REG_ID: return ID_VALUE;
        REG_CTRL: return {31'd0, enable};
        REG_ERRINJ: return {23'd0, inject_arm, inject_bit};
        REG_LOOKUPS: return lookups;
        REG_HITS: return hits;
        REG_UPDATES: return updates;
        REG_FULL: return full;
        REG_OCCUPANCY: return {16'd0, entries};
        default: return '0;
      endcase
    endfunction

    // returns 1 when the write requests a table clear
    function bit write_register(logic [11:0] address, logic [31:0] data);
      logic [11:0] word = {address[11:2], 2'b00};
      if (word >= REG_SEED) begin
        int s = (int'(word) - int'(REG_SEED)) / 'h100;
        int k = ((int'(word) - int'(REG_SEED)) % 'h100) / 4;
        if (s < SUBTABLES && k < KEY_BITS && !enable) begin
          seed_written[s][k] = data[9:0];
          return 1;
        end
        return 0;
      end
      case (word)
        REG_CTRL: enable = data[0];
        REG_CLEAR: return data[0] && !enable;
        REG_ERRINJ: begin
          inject_arm = data[8];
          inject_bit = data[7:0];
        end
        default: ;
      endcase
      return 0;
    endfunction

    // Keys that share buckets under the written seeds differ by a vector of the
    // null space of the hash matrix of those subtables (10 rows each, 46 columns).
    function void null_space(logic [3:0] subtables, ref logic [45:0] vectors [$]);
      logic [39:0] basis_vector [$];
      logic [45:0] basis_combination [$];

      vectors.delete();
      for (int k = 0; k < KEY_BITS; k++) begin
        logic [39:0] vector = '0;
        logic [45:0] combination = 46'd1 << k;
        for (int s = 0; s < SUBTABLES; s++)
          if (subtables[s])
            vector[10*s +: 10] = seed_written[s][k];
        for (int i = 0; i < basis_vector.size(); i++)
          if ((vector ^ basis_vector[i]) < vector) begin
            vector ^= basis_vector[i];
            combination ^= basis_combination[i];
          end
        if (vector == '0)
          vectors.push_back(combination);
        else begin
          // keep the basis sorted by leading bit, highest first
          int position = 0;
          while (position < basis_vector.size() && basis_vector[position] > vector)
            position++;
          basis_vector.insert(position, vector);
          basis_combination.insert(position, combination);
        end
      end
    endfunction

    // the four subtables leave at least six dimensions, so 64 keys share all buckets
    function void colliding_keys(key_t base, int count, ref key_t keys [$]);
      logic [45:0] vectors [$];
      null_space(4'hF, vectors);
      keys.delete();
      for (int i = 0; i < count && i < (1 << vectors.size()); i++) begin
        key_t key = base;
        for (int j = 0; j < vectors.size(); j++)
          if (i[j])
            key ^= vectors[j];
        keys.push_back(key);
      end
    endfunction

    // another key with the same bucket as base in the chosen subtables
    function key_t sharing_key(key_t base, logic [3:0] subtables, logic [63:0] choice);
      logic [45:0] vectors [$];
      key_t key = base;
      null_space(subtables, vectors);
      foreach (vectors[j])
        if (choice[j])
          key ^= vectors[j];
      if (key == base)
        key ^= vectors[0];
      return key;
    endfunction

  endclass

endpackage
