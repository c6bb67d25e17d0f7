--- a/model/tcb_model.py
+++ b/model/tcb_model.py
@@ -18,6 +18,16 @@
 OP_WRITE = 1
 OP_READ_CLEAR = 2
 
+REVISION = 4
+ID_VALUE = 0x5443
+ADDRESS_ID = 0x000
+ADDRESS_STATUS = 0x004
+ADDRESS_COMMAND = 0x008
+ADDRESS_INDEX = 0x00C
+ADDRESS_DATA = 0x040
+ADDRESS_READ = 0x080
+STAGING_WORDS = 8
+
 TABLE_INDEX_BITS = {0: 9, 1: 6, 2: 6, 3: 8, 4: 11, 5: 11, 6: 7, 7: 0}
 TABLE_WORD_BITS = {0: 32, 1: 256, 2: 256, 3: 32, 4: 128, 5: 64, 6: 64, 7: 1}
 TABLE_ENTRIES = {t: 1 << b for t, b in TABLE_INDEX_BITS.items()}
@@ -318,3 +328,111 @@
         if op == OP_READ_CLEAR:
             self.set_word(table, index, 0)
         return old
+
+
+class ApbStatus:
+    """The APB side's registers and STATUS, one event at a time."""
+
+    def __init__(self, rules_per_template=8):
+        self.rules_per_template = rules_per_template
+        self.table = 0
+        self.op = 0
+        self.replace = 0
+        self.index = 0
+        self.data = [0] * STAGING_WORDS
+        self.read = [0] * STAGING_WORDS
+        self.core_running = True
+        self.core_side_busy = False
+        self.apb_reset()
+
+    def status(self):
+        return (int(self.busy) | int(self.done) << 1 | int(self.error) << 2 | int(self.core_reset) << 3
+                | int(self.refused) << 4)
+
+    def refuses(self, value):
+        table = bits(value, 0, 3)
+        op = bits(value, 4, 2)
+        if self.busy or self.core_reset or self.core_side_busy:
+            return True
+        if op == 3:
+            return True
+        if op == OP_READ_CLEAR and table != TABLE_COUNTER:
+            return True
+        return table == TABLE_TEMPLATE_HIGH and self.rules_per_template <= 4
+
+    def register(self, address):
+        """The value that a read of a defined address returns, or None for an undefined one."""
+        if address == ADDRESS_ID:
+            return ID_VALUE << 16 | self.rules_per_template << 8 | REVISION
+        if address == ADDRESS_STATUS:
+            return self.status()
+        if address == ADDRESS_COMMAND:
+            return self.table | self.op << 4 | self.replace << 8
+        if address == ADDRESS_INDEX:
+            return self.index
+        for base, words in ((ADDRESS_DATA, self.data), (ADDRESS_READ, self.read)):
+            offset = address - base
+            if 0 <= offset < 4 * STAGING_WORDS and offset % 4 == 0:
+                return words[offset // 4]
+        return None
+
+    def access(self, address, write=False, data=0):
+        """One APB transfer; returns (pslverr, read data)."""
+        value = self.register(address)
+        if value is None or (write and address == ADDRESS_COMMAND and self.refuses(data)):
+            self.refused = True
+            return True, 0
+        if not write:
+            return False, value
+        if address == ADDRESS_COMMAND:
+            self.command_start(data)
+        elif address == ADDRESS_INDEX:
+            self.index = bits(data, 0, 11)
+        elif ADDRESS_DATA <= address < ADDRESS_READ:
+            self.data[(address - ADDRESS_DATA) // 4] = bits(data, 0, 32)
+        return False, 0
+
+    def command_start(self, value):
+        self.table = bits(value, 0, 3)
+        self.op = bits(value, 4, 2)
+        self.replace = bits(value, 8, 1)
+        self.busy = True
+        self.done = False
+        self.error = False
+        self.refused = False
+        self.core_side_busy = True
+
+    def command_end(self, word=0):
+        """The core finishes the command that it took; word is a read's result."""
+        if not self.core_side_busy:
+            raise ValueError("no command has been taken by the core")
+        self.core_side_busy = False
+
+        # after an APB reset the result is dropped
+        if not self.busy:
+            return
+        self.busy = False
+        self.done = True
+        if self.op != OP_WRITE:
+            self.read = [bits(word, 32 * position, 32) for position in range(STAGING_WORDS)]
+
+    def core_reset_start(self):
+        self.core_running = False
+        self.core_reset = True
+        self.core_side_busy = False
+        if self.busy:
+            self.busy = False
+            self.error = True
+
+    def core_reset_end(self):
+        self.core_running = True
+        self.core_reset = False
+
+    # core_reset follows the core at once here. After an APB reset the hardware shows it set for
+    # two more pclk cycles, which refuses a COMMAND write there as well.
+    def apb_reset(self):
+        self.busy = False
+        self.done = False
+        self.error = False
+        self.refused = False
+        self.core_reset = not self.core_running
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,7 +11,9 @@
     GREEN, RED, YELLOW, Slice, burst_units, meter_descriptor, meter_write, new_dscp, pack_counter,
     pack_descriptor, pack_meter, pack_profile, pack_rate, pack_rewrite, pack_rule, pack_template_half,
     rate_units, refill, unpack_meter, TABLE_BAMAP, TABLE_COUNTER, TABLE_METER, TABLE_PROFILE,
-    TABLE_REWRITE, TABLE_TEMPLATE_HIGH, TABLE_TEMPLATE_LOW, pack_bamap, bits,
+    TABLE_REWRITE, TABLE_TEMPLATE_HIGH, TABLE_TEMPLATE_LOW, pack_bamap, bits, ApbStatus, ADDRESS_COMMAND,
+    ADDRESS_DATA, ADDRESS_ID, ADDRESS_INDEX, ADDRESS_READ, ADDRESS_STATUS, OP_READ, OP_READ_CLEAR, OP_WRITE,
+    TABLE_CONTROL,
 )
 
 # figures typed in from the interface description
@@ -254,6 +256,192 @@
         self.assertEqual(pack_profile(0, 0, 0, 0, 0, spare=1), 1 << 11)
 
 
+class CoreResetClears(ApbStatus):
+    def core_reset_start(self):
+        super().core_reset_start()
+        self.refused = False
+
+
+# --wrong lets a core reset clear refused, which the tests below must catch
+Status = CoreResetClears if WRONG else ApbStatus
+
+UNDEFINED = [0x001, 0x010, 0x03C, 0x042, 0x060, 0x07C, 0x0A0, 0x0C0, 0xFFC]
+DEFINED = [ADDRESS_ID, ADDRESS_STATUS, ADDRESS_COMMAND, ADDRESS_INDEX] + [
+    base + 4 * word for base in (ADDRESS_DATA, ADDRESS_READ) for word in range(8)]
+
+
+def command_word(table, op, replace=0):
+    return table | op << 4 | replace << 8
+
+
+class Refused(unittest.TestCase):
+    def setUp(self):
+        self.apb = Status()
+
+    def status(self):
+        self.assertEqual(self.apb.access(ADDRESS_STATUS), (False, self.apb.status()))
+        return self.apb.status()
+
+    def start(self, table=TABLE_PROFILE, op=OP_WRITE):
+        self.assertEqual(self.apb.access(ADDRESS_COMMAND, True, command_word(table, op)), (False, 0))
+
+    def refuse(self, value=command_word(TABLE_PROFILE, 3)):
+        self.assertEqual(self.apb.access(ADDRESS_COMMAND, True, value), (True, 0))
+
+    # registers and refusal rules
+
+    def test_id_reads_revision_4(self):
+        self.assertEqual(self.apb.access(ADDRESS_ID), (False, 0x54430804))
+        self.assertEqual(Status(rules_per_template=4).access(ADDRESS_ID), (False, 0x54430404))
+        self.assertEqual(self.apb.access(ADDRESS_ID, True, 0), (False, 0))
+        self.assertEqual(self.apb.access(ADDRESS_ID), (False, 0x54430804))
+        self.assertEqual(self.status(), 0)
+
+    def test_undefined_address_sets_refused(self):
+        for address in UNDEFINED:
+            for write in (False, True):
+                self.apb.apb_reset()
+                self.assertEqual(self.apb.access(address, write, 0xFFFFFFFF), (True, 0), hex(address))
+                self.assertEqual(self.status(), 0x10, hex(address))
+
+    def test_refusal_rules(self):
+        refused = [command_word(table, 3) for table in range(8)]
+        refused += [command_word(table, OP_READ_CLEAR) for table in range(8) if table != TABLE_COUNTER]
+        for value in refused:
+            self.apb.apb_reset()
+            self.refuse(value)
+            self.assertEqual(self.status(), 0x10, hex(value))
+            self.assertEqual(self.apb.access(ADDRESS_COMMAND), (False, 0), hex(value))
+        for rules_per_template in range(4, 9):
+            apb = Status(rules_per_template)
+            error = apb.access(ADDRESS_COMMAND, True, command_word(TABLE_TEMPLATE_HIGH, OP_READ))[0]
+            self.assertEqual((error, apb.status()), (True, 0x10) if rules_per_template <= 4 else (False, 0x01))
+            apb = Status(rules_per_template)
+            self.assertEqual(apb.access(ADDRESS_COMMAND, True, command_word(TABLE_TEMPLATE_LOW, OP_READ)), (False, 0))
+
+        self.apb.apb_reset()
+        self.start(TABLE_COUNTER, OP_READ_CLEAR)
+        self.refuse(command_word(TABLE_PROFILE, OP_READ))
+        self.assertEqual(self.status(), 0x11)
+
+        # core side still on a command taken before an APB reset
+        self.apb.apb_reset()
+        self.refuse(command_word(TABLE_PROFILE, OP_READ))
+        self.apb.command_end(0x1234)
+        self.assertEqual(self.status(), 0x10)
+        self.start()
+
+        self.apb.command_end()
+        self.apb.core_reset_start()
+        self.refuse(command_word(TABLE_PROFILE, OP_READ))
+        self.apb.core_reset_end()
+        self.start()
+
+    def test_refused_write_changes_no_register(self):
+        self.start(TABLE_REWRITE, OP_READ)
+        self.apb.access(ADDRESS_INDEX, True, 0xFFFFF)
+        self.apb.command_end(0xABCD)
+        before = [self.apb.access(address)[1] for address in DEFINED if address != ADDRESS_STATUS]
+        self.refuse(command_word(TABLE_METER, 3, 1))
+        after = [self.apb.access(address)[1] for address in DEFINED if address != ADDRESS_STATUS]
+        self.assertEqual(after, before)
+        self.assertEqual(self.apb.access(ADDRESS_COMMAND), (False, 0x06))
+        self.assertEqual(self.apb.access(ADDRESS_INDEX), (False, 0x7FF))
+        self.assertEqual(self.apb.access(ADDRESS_READ), (False, 0xABCD))
+
+    def test_read_registers(self):
+        self.start(TABLE_METER, OP_READ)
+        self.apb.command_end(0x4444 << 96 | 0x3333 << 64 | 0x2222 << 32 | 0x1111)
+        self.start(TABLE_METER, OP_WRITE)
+        self.apb.command_end(0x9999)
+        self.start(TABLE_COUNTER, OP_READ)
+        self.apb.apb_reset()
+        self.apb.command_end(0x8888)
+        words = [self.apb.access(ADDRESS_READ + 4 * word)[1] for word in range(8)]
+        self.assertEqual(words, [0x1111, 0x2222, 0x3333, 0x4444, 0, 0, 0, 0])
+
+    # case table of revision 4
+
+    def test_refused_while_busy_then_end_reads_0x12(self):
+        self.start()
+        self.refuse(command_word(TABLE_PROFILE, OP_READ))
+        self.assertEqual(self.status(), 0x11)
+        self.apb.command_end()
+        self.assertEqual(self.status(), 0x12)
+
+    def test_undefined_access_first_after_apb_reset(self):
+        self.start()
+        self.assertTrue(self.apb.access(0x010)[0])
+        self.assertEqual(self.status(), 0x11)
+        self.apb.apb_reset()
+        self.assertEqual(self.apb.access(0x200), (True, 0))
+        self.assertEqual(self.status(), 0x10)
+        self.apb.command_end()
+        self.assertEqual(self.status(), 0x10)
+
+    def test_core_reset_keeps_refused(self):
+        self.start()
+        self.assertTrue(self.apb.access(0x010, True, 1)[0])
+        self.apb.core_reset_start()
+        self.assertEqual(self.status(), 0x1C)
+        self.refuse(command_word(TABLE_PROFILE, OP_WRITE))
+        self.assertEqual(self.status(), 0x1C)
+        self.apb.core_reset_end()
+        self.assertEqual(self.status(), 0x14)
+
+    def test_command_start_clears_refused(self):
+        self.start()
+        self.apb.command_end()
+        self.refuse()
+        self.assertEqual(self.status(), 0x12)
+        self.start()
+        self.assertEqual(self.status(), 0x01)
+
+    def test_both_resets_together_clear(self):
+        for core_first in (True, False):
+            self.apb = Status()
+            self.refuse()
+            if core_first:
+                self.apb.core_reset_start()
+                self.apb.apb_reset()
+            else:
+                self.apb.apb_reset()
+                self.apb.core_reset_start()
+            self.assertEqual(self.status(), 0x08)
+
+            # a COMMAND write in the core reset sets it again
+            self.refuse(command_word(TABLE_PROFILE, OP_WRITE))
+            self.assertEqual(self.status(), 0x18)
+            self.apb.core_reset_end()
+            self.assertEqual(self.status(), 0x10)
+            self.start()
+            self.assertEqual(self.status(), 0x01)
+
+    def test_access_without_error_keeps_refused(self):
+        self.start()
+        self.apb.command_end()
+        self.refuse()
+        for address in DEFINED:
+            self.assertFalse(self.apb.access(address)[0], hex(address))
+            if address != ADDRESS_COMMAND:
+                self.assertEqual(self.apb.access(address, True, 0), (False, 0), hex(address))
+            self.assertEqual(self.status(), 0x12, hex(address))
+
+    def test_status_write_neither_clears_nor_errs(self):
+        self.refuse()
+        for value in (0, 0x10, 0xFFFFFFFF):
+            self.assertEqual(self.apb.access(ADDRESS_STATUS, True, value), (False, 0))
+            self.assertEqual(self.status(), 0x10)
+
+    def test_apb_reset_clears_refused(self):
+        self.start()
+        self.refuse()
+        self.apb.command_end()
+        self.assertEqual(self.status(), 0x12)
+        self.apb.apb_reset()
+        self.assertEqual(self.status(), 0x00)
+
+
 class Cases(unittest.TestCase):
     def test_cases_check_and_a_corrupted_one_fails(self):
         program = cases.case_rates(3)
