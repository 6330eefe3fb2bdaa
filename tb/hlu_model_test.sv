`timescale 1ns/1ps

module hlu_model_test;

  import hlu_model::*;

  hlu_reference model;
  int errors = 0;

  task automatic expect_equal(string what, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected) begin
      $display("MODEL FAIL %s: expected 0x%0h, seen 0x%0h", what, expected, seen);
      errors++;
    end
  endtask

  task automatic expect_status(string what, logic [2:0] seen, logic [2:0] expected);
    if (seen !== expected) begin
      $display("MODEL FAIL %s: expected %s, seen %s", what, status_name(expected), status_name(seen));
      errors++;
    end
  endtask

  task automatic expect_hit(key_t key, result_t result);
    probe_t probe = model.lookup(key);
    if (!probe.hit || probe.result !== result) begin
      $display("MODEL FAIL lookup 0x%0h: expected hit 0x%0h, seen hit %0d 0x%0h",
               key, result, probe.hit, probe.result);
      errors++;
    end
  endtask

  task automatic expect_miss(key_t key);
    probe_t probe = model.lookup(key);
    if (probe.hit) begin
      $display("MODEL FAIL lookup 0x%0h: expected miss, seen hit 0x%0h", key, probe.result);
      errors++;
    end
  endtask

  function automatic void write_all_seeds(logic [9:0] value);
    void'(model.write_register(REG_CTRL, 0));
    for (int s = 0; s < SUBTABLES; s++)
      for (int k = 0; k < KEY_BITS; k++)
        void'(model.write_register(seed_address(s, k), 32'(value)));
    model.clear();
  endfunction

  initial begin
    key_t keys [$];
    key_t key;
    probe_t probe;
    logic [2:0] status;

    model = new();

    // hash: rows by key bit, linear in the key
    void'(model.write_register(seed_address(0, 0), 32'h001));
    void'(model.write_register(seed_address(0, 1), 32'h3FF));
    void'(model.write_register(seed_address(0, 45), 32'h2A5));
    void'(model.write_register(seed_address(2, 7), 32'h123));
    model.clear();
    expect_equal("hash bit 0", model.hash(0, 46'h1), 10'h001);
    expect_equal("hash bits 0 and 1", model.hash(0, 46'h3), 10'h3FE);
    expect_equal("hash bit 45", model.hash(0, 46'h2000_0000_0000), 10'h2A5);
    expect_equal("hash of other subtable", model.hash(0, 46'h80), 10'h000);
    expect_equal("hash subtable 2", model.hash(2, 46'h80), 10'h123);
    expect_equal("hash zero key", model.hash(0, 46'h0), 10'h000);
    expect_equal("hash all ones", model.hash(0, {46{1'b1}}), 10'h001 ^ 10'h3FF ^ 10'h2A5);
    expect_equal("seed readback", model.read_register(seed_address(0, 45)), 32'h2A5);
    expect_equal("seed readback, byte offset ignored", model.read_register(seed_address(2, 7) | 12'h3), 32'h123);
    expect_equal("unmapped seed row", model.read_register(seed_address(0, 46)), 32'h0);

    // seed write carried out only while disabled, and held until the clear
    void'(model.write_register(REG_CTRL, 1));
    expect_equal("ignored seed write", model.write_register(seed_address(1, 3), 32'h155), 0);
    expect_equal("seed unchanged", model.read_register(seed_address(1, 3)), 0);
    expect_equal("ignored clear", model.write_register(REG_CLEAR, 1), 0);
    void'(model.write_register(REG_CTRL, 0));
    expect_equal("seed write requests a clear", model.write_register(seed_address(1, 3), 32'hFFFF_F155), 1);
    expect_equal("seed unused bits", model.read_register(seed_address(1, 3)), 32'h155);
    expect_equal("seed held until the clear", model.hash(1, 46'h8), 10'h000);
    expect_equal("clear write requests a clear", model.write_register(REG_CLEAR, 1), 1);
    expect_equal("clear bit 0 only", model.write_register(REG_CLEAR, 2), 0);
    model.clear();
    expect_equal("seed after the clear", model.hash(1, 46'h8), 10'h155);

    // registers
    expect_equal("ID", model.read_register(REG_ID), 32'h484C5501);
    void'(model.write_register(REG_CTRL, 32'hFFFF_FFFE));
    expect_equal("CTRL unused bits", model.read_register(REG_CTRL), 0);
    void'(model.write_register(REG_ERRINJ, 32'hFFFF_FFFF));
    expect_equal("ERRINJ", model.read_register(REG_ERRINJ), 32'h1FF);
    void'(model.write_register(REG_ERRINJ, 0));
    expect_equal("unmapped", model.read_register(12'h018), 0);

    // seventeen keys on one set of buckets: round robin over the subtables, then full
    write_all_seeds(0);
    for (int i = 0; i < 16; i++) begin
      status = model.update(OP_INSERT, 46'(i + 100), 16'(i + 1));
      expect_status($sformatf("insert %0d", i), status, ST_INSERTED);
      expect_equal($sformatf("insert %0d subtable", i), model.last_subtable, i % 4);
      expect_equal($sformatf("insert %0d slot", i), model.last_slot, i / 4);
    end
    status = model.update(OP_INSERT, 46'd116, 16'hBEEF);
    expect_status("seventeenth insert", status, ST_FULL);
    expect_equal("FULL counter", model.full, 1);
    expect_equal("OCCUPANCY after FULL", model.read_register(REG_OCCUPANCY), 16);
    for (int i = 0; i < 16; i++)
      expect_hit(46'(i + 100), 16'(i + 1));
    expect_miss(46'd116);

    // replace, delete, not found, reserved operations
    status = model.update(OP_INSERT, 46'd105, 16'h5555);
    expect_status("replace", status, ST_REPLACED);
    expect_hit(46'd105, 16'h5555);
    expect_equal("OCCUPANCY after REPLACED", model.entries, 16);
    status = model.update(OP_DELETE, 46'd105, 16'h0);
    expect_status("delete", status, ST_DELETED);
    expect_miss(46'd105);
    expect_equal("OCCUPANCY after DELETED", model.entries, 15);
    expect_equal("deleted slot is zero", model.table_data[1][0][127:64], 64'h0);
    status = model.update(OP_DELETE, 46'd105, 16'h0);
    expect_status("delete again", status, ST_NOT_FOUND);
    status = model.update(2'd2, 46'd999, 16'h1);
    expect_status("op 2", status, ST_BAD_OP);
    status = model.update(2'd3, 46'd100, 16'h1);
    expect_status("op 3", status, ST_BAD_OP);
    expect_hit(46'd100, 16'd1);
    expect_miss(46'd999);
    expect_equal("OCCUPANCY after NOT_FOUND and BAD_OP", model.entries, 15);
    status = model.update(OP_INSERT, 46'd116, 16'hBEEF);
    expect_status("insert into the freed slot", status, ST_INSERTED);
    expect_equal("freed slot subtable", model.last_subtable, 1);
    expect_equal("freed slot", model.last_slot, 1);
    expect_equal("UPDATES counter", model.updates, 23);
    expect_equal("OCCUPANCY", model.read_register(REG_OCCUPANCY), 16);
    expect_equal("entries stored", model.stored_entries(), 16);

    // injection: an error stays visible through a later write to the bucket, and the
    // slot in error counts as free
    write_all_seeds(0);
    for (int i = 0; i < 8; i++)
      void'(model.update(OP_INSERT, 46'(i + 200), 16'(i + 10)));
    void'(model.write_register(REG_ERRINJ, 32'h100 | (64 + 50)));
    status = model.update(OP_DELETE, 46'd200, 16'h0);
    expect_status("delete with injection", status, ST_DELETED);
    expect_equal("arm returns to 0", model.read_register(REG_ERRINJ), 64 + 50);
    expect_miss(46'd204);
    probe = model.lookup(46'd201);
    expect_equal("errors seen by a probe", probe.errors, 1);
    expect_equal("occupancy with a slot in error", model.occupancy(0, 46'd0), 0);
    status = model.update(OP_INSERT, 46'd300, 16'h300);
    expect_equal("insert beside the error, subtable", model.last_subtable, 0);
    expect_equal("insert beside the error, slot", model.last_slot, 0);
    expect_miss(46'd204);
    expect_equal("error still visible", model.lookup(46'd300).errors, 1);
    status = model.update(OP_INSERT, 46'd301, 16'h301);
    expect_equal("insert into the slot in error", model.last_slot, 1);
    expect_hit(46'd301, 16'h301);
    expect_equal("error gone", model.lookup(46'd300).errors, 0);
    expect_equal("PARITY counter", model.parity_low, 2);

    // OCCUPANCY after errors: a flip that makes a valid entry with even parity, deleted
    // twice below zero, then a flip that frees a stored entry, inserted again
    write_all_seeds(0);
    expect_equal("OCCUPANCY after a clear", model.entries, 0);
    void'(model.write_register(REG_ERRINJ, 32'h100 | (64 + 62)));
    status = model.update(OP_INSERT, 46'd400, 16'h400);
    expect_status("insert with a flip of the valid bit of slot 1", status, ST_INSERTED);
    expect_equal("slot 1 in error", model.lookup(46'd400).errors, 1);
    void'(model.write_register(REG_ERRINJ, 32'h100 | (64 + 63)));
    status = model.update(OP_INSERT, 46'd400, 16'h401);
    expect_status("replace with a flip of the parity bit of slot 1", status, ST_REPLACED);
    expect_hit(46'd0, 16'h0);
    expect_equal("entries stored after the repair", model.stored_entries(), 2);
    expect_equal("OCCUPANCY after the repair", model.entries, 1);
    status = model.update(OP_DELETE, 46'd0, 16'h0);
    expect_status("delete of the entry that no insert stored", status, ST_DELETED);
    expect_equal("OCCUPANCY 0 with a key stored", model.read_register(REG_OCCUPANCY), 0);
    expect_hit(46'd400, 16'h401);
    status = model.update(OP_DELETE, 46'd400, 16'h0);
    expect_status("delete of the last key", status, ST_DELETED);
    expect_equal("OCCUPANCY below zero", model.read_register(REG_OCCUPANCY), 32'hFFFF);
    status = model.update(OP_INSERT, 46'd401, 16'h1);
    expect_equal("OCCUPANCY wraps up to zero", model.read_register(REG_OCCUPANCY), 0);
    write_all_seeds(0);
    status = model.update(OP_INSERT, 46'd401, 16'h1);
    void'(model.write_register(REG_ERRINJ, 32'h100 | 62));
    status = model.update(OP_INSERT, 46'd401, 16'h2);
    expect_status("replace with a flip of its own valid bit", status, ST_REPLACED);
    expect_miss(46'd401);
    expect_equal("entries stored after the flip", model.stored_entries(), 0);
    status = model.update(OP_INSERT, 46'd401, 16'h3);
    expect_status("insert of the freed key", status, ST_INSERTED);
    expect_equal("insert over the slot in error", model.lookup(46'd401).errors, 0);
    expect_equal("OCCUPANCY above the entries stored", model.entries, 2);
    expect_equal("entries stored after the freed key", model.stored_entries(), 1);
    write_all_seeds(0);
    expect_equal("OCCUPANCY after the clear", model.read_register(REG_OCCUPANCY), 0);

    // two equal keys after stored errors: lowest subtable, then lowest slot
    write_all_seeds(0);
    model.table_data[2][0][63:0] = make_slot(46'd7, 16'h2222);
    model.table_data[1][0][191:128] = make_slot(46'd7, 16'h1111);
    model.table_data[1][0][127:64] = make_slot(46'd7, 16'h1010);
    expect_hit(46'd7, 16'h1010);

    // colliding keys under random seeds
    void'(model.write_register(REG_CTRL, 0));
    for (int s = 0; s < SUBTABLES; s++)
      for (int k = 0; k < KEY_BITS; k++)
        void'(model.write_register(seed_address(s, k), $urandom));
    model.clear();
    model.colliding_keys(46'h1234_5678_9ABC, 17, keys);
    expect_equal("colliding keys", keys.size(), 17);
    for (int i = 0; i < 17; i++) begin
      for (int s = 0; s < SUBTABLES; s++)
        expect_equal("colliding bucket", model.hash(s, keys[i]), model.hash(s, keys[0]));
      for (int j = 0; j < i; j++)
        if (keys[i] == keys[j])
          expect_equal("distinct colliding keys", i, j + 1000);
      status = model.update(OP_INSERT, keys[i], 16'(i));
      expect_status("colliding insert", status, i < 16 ? ST_INSERTED : ST_FULL);
    end

    // keys sharing buckets in chosen subtables only
    for (int mask = 1; mask < 16; mask++) begin
      key = model.sharing_key(keys[0], 4'(mask), {$urandom, $urandom});
      if (key == keys[0])
        expect_equal("sharing key differs", mask, 100);
      for (int s = 0; s < SUBTABLES; s++)
        if (mask[s])
          expect_equal($sformatf("shared bucket, mask %0d", mask), model.hash(s, key), model.hash(s, keys[0]));
    end

    // counters wrap
    model.lookups = 32'hFFFF_FFFF;
    model.count_result(1);
    expect_equal("LOOKUPS wraps", model.lookups, 0);

    // core reset
    model.reset();
    expect_equal("seed after reset", model.read_register(seed_address(1, 3)), 0);
    expect_miss(keys[0]);
    expect_equal("UPDATES after reset", model.updates, 0);
    expect_equal("OCCUPANCY after reset", model.entries, 0);

    if (errors == 0)
      $display("MODEL PASS");
    else
      $fatal(1, "MODEL FAIL %0d errors", errors);
    $finish;
  end

endmodule
