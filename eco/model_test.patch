Release 1.1 model self-test: OCCUPANCY after every update outcome, above and below
the entries stored after injected errors, across its wrap at 2^16, and after a clear
and a core reset.

--- a/tb/hlu_model_test.sv
+++ b/tb/hlu_model_test.sv
@@ -105,6 +105,7 @@
     status = model.update(OP_INSERT, 46'd116, 16'hBEEF);
     expect_status("seventeenth insert", status, ST_FULL);
     expect_equal("FULL counter", model.full, 1);
+    expect_equal("OCCUPANCY after FULL", model.read_register(REG_OCCUPANCY), 16);
     for (int i = 0; i < 16; i++)
       expect_hit(46'(i + 100), 16'(i + 1));
     expect_miss(46'd116);
@@ -113,9 +114,11 @@
     status = model.update(OP_INSERT, 46'd105, 16'h5555);
     expect_status("replace", status, ST_REPLACED);
     expect_hit(46'd105, 16'h5555);
+    expect_equal("OCCUPANCY after REPLACED", model.entries, 16);
     status = model.update(OP_DELETE, 46'd105, 16'h0);
     expect_status("delete", status, ST_DELETED);
     expect_miss(46'd105);
+    expect_equal("OCCUPANCY after DELETED", model.entries, 15);
     expect_equal("deleted slot is zero", model.table_data[1][0][127:64], 64'h0);
     status = model.update(OP_DELETE, 46'd105, 16'h0);
     expect_status("delete again", status, ST_NOT_FOUND);
@@ -125,11 +128,14 @@
     expect_status("op 3", status, ST_BAD_OP);
     expect_hit(46'd100, 16'd1);
     expect_miss(46'd999);
+    expect_equal("OCCUPANCY after NOT_FOUND and BAD_OP", model.entries, 15);
     status = model.update(OP_INSERT, 46'd116, 16'hBEEF);
     expect_status("insert into the freed slot", status, ST_INSERTED);
     expect_equal("freed slot subtable", model.last_subtable, 1);
     expect_equal("freed slot", model.last_slot, 1);
     expect_equal("UPDATES counter", model.updates, 23);
+    expect_equal("OCCUPANCY", model.read_register(REG_OCCUPANCY), 16);
+    expect_equal("entries stored", model.stored_entries(), 16);
 
     // injection: an error stays visible through a later write to the bucket, and the
     // slot in error counts as free
@@ -155,6 +161,44 @@
     expect_equal("error gone", model.lookup(46'd300).errors, 0);
     expect_equal("PARITY counter", model.parity_low, 2);
 
+    // OCCUPANCY after errors: a flip that makes a valid entry with even parity, deleted
+    // twice below zero, then a flip that frees a stored entry, inserted again
+    write_all_seeds(0);
+    expect_equal("OCCUPANCY after a clear", model.entries, 0);
+    void'(model.write_register(REG_ERRINJ, 32'h100 | (64 + 62)));
+    status = model.update(OP_INSERT, 46'd400, 16'h400);
+    expect_status("insert with a flip of the valid bit of slot 1", status, ST_INSERTED);
+    expect_equal("slot 1 in error", model.lookup(46'd400).errors, 1);
+    void'(model.write_register(REG_ERRINJ, 32'h100 | (64 + 63)));
+    status = model.update(OP_INSERT, 46'd400, 16'h401);
+    expect_status("replace with a flip of the parity bit of slot 1", status, ST_REPLACED);
+    expect_hit(46'd0, 16'h0);
+    expect_equal("entries stored after the repair", model.stored_entries(), 2);
+    expect_equal("OCCUPANCY after the repair", model.entries, 1);
+    status = model.update(OP_DELETE, 46'd0, 16'h0);
+    expect_status("delete of the entry that no insert stored", status, ST_DELETED);
+    expect_equal("OCCUPANCY 0 with a key stored", model.read_register(REG_OCCUPANCY), 0);
+    expect_hit(46'd400, 16'h401);
+    status = model.update(OP_DELETE, 46'd400, 16'h0);
+    expect_status("delete of the last key", status, ST_DELETED);
+    expect_equal("OCCUPANCY below zero", model.read_register(REG_OCCUPANCY), 32'hFFFF);
+    status = model.update(OP_INSERT, 46'd401, 16'h1);
+    expect_equal("OCCUPANCY wraps up to zero", model.read_register(REG_OCCUPANCY), 0);
+    write_all_seeds(0);
+    status = model.update(OP_INSERT, 46'd401, 16'h1);
+    void'(model.write_register(REG_ERRINJ, 32'h100 | 62));
+    status = model.update(OP_INSERT, 46'd401, 16'h2);
+    expect_status("replace with a flip of its own valid bit", status, ST_REPLACED);
+    expect_miss(46'd401);
+    expect_equal("entries stored after the flip", model.stored_entries(), 0);
+    status = model.update(OP_INSERT, 46'd401, 16'h3);
+    expect_status("insert of the freed key", status, ST_INSERTED);
+    expect_equal("insert over the slot in error", model.lookup(46'd401).errors, 0);
+    expect_equal("OCCUPANCY above the entries stored", model.entries, 2);
+    expect_equal("entries stored after the freed key", model.stored_entries(), 1);
+    write_all_seeds(0);
+    expect_equal("OCCUPANCY after the clear", model.read_register(REG_OCCUPANCY), 0);
+
     // two equal keys after stored errors: lowest subtable, then lowest slot
     write_all_seeds(0);
     model.table_data[2][0][63:0] = make_slot(46'd7, 16'h2222);
@@ -200,6 +244,7 @@
     expect_equal("seed after reset", model.read_register(seed_address(1, 3)), 0);
     expect_miss(keys[0]);
     expect_equal("UPDATES after reset", model.updates, 0);
+    expect_equal("OCCUPANCY after reset", model.entries, 0);
 
     if (errors == 0)
       $display("MODEL PASS");
